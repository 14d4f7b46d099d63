// FPGA top level of the CXL.mem expander controller on the LFE5U-85F
module cx_top (
    input  logic        osc_125,
    input  logic        board_reset_n,
    output logic [3:0]  led,

    input  logic        link_rx_clk,
    input  logic        link_rx_frame,
    input  logic [15:0] link_rx_data,
    output logic        link_tx_clk,
    output logic        link_tx_frame,
    output logic [15:0] link_tx_data,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    input  logic        eth_rxc,
    input  logic        eth_rx_ctl,
    input  logic [3:0]  eth_rxd,
    output logic        eth_txc,
    output logic        eth_tx_ctl,
    output logic [3:0]  eth_txd,
    output logic        eth_mdc,
    inout  wire         eth_mdio,
    output logic        eth_reset_n
);

  logic eth_clk, host_reset_n;
  logic eth_rx_reset_n;
  logic rx_eclk, rx_sclk, rx_gear_reset, rx_reset_n;
  logic tx_eclk_upper, tx_eclk_lower, tx_sclk, tx_gear_reset, tx_reset_n;
  logic core_clk, core_reset_n;
  logic sdram_clock, sdram_pin_clock, sdram_reset_n;
  logic link_pll_locked, core_on_local_clock, link_clock_ready, clock_loss;

  // Clocks and resets
  // The SDRAM pin clock runs 6 ns (three VCO cycles) behind sdram_clock, which with SDRAM_CAPTURE_DELAY below
  // puts the read capture inside the part's data window, see the SDRAM I/O timing budget.
  cx_clocking #(
      .SDRAM_PIN_CPHASE(3)
  ) clocks (
      .osc_clk(osc_125),
      .board_reset_n(board_reset_n),
      .link_rx_clock(link_rx_clk),
      .eth_rx_clk(eth_rxc),
      .eth_clk(eth_clk),
      .eth_reset_n(host_reset_n),
      .eth_rx_reset_n(eth_rx_reset_n),
      .rx_eclk(rx_eclk),
      .rx_sclk(rx_sclk),
      .rx_gear_reset(rx_gear_reset),
      .rx_reset_n(rx_reset_n),
      .tx_eclk_upper(tx_eclk_upper),
      .tx_eclk_lower(tx_eclk_lower),
      .tx_sclk(tx_sclk),
      .tx_gear_reset(tx_gear_reset),
      .tx_reset_n(tx_reset_n),
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .sdram_clk(sdram_clock),
      .sdram_pin_clk(sdram_pin_clock),
      .sdram_reset_n(sdram_reset_n),
      .link_pll_locked(link_pll_locked),
      .core_on_local_clock(core_on_local_clock),
      .link_clock_ready(link_clock_ready),
      .clock_loss(clock_loss)
  );

  // Link
  logic [63:0] rx_word, tx_word;
  logic [3:0] rx_frame, tx_frame;
  logic [16:0] rx_delay_load_n, rx_delay_move, rx_delay_direction, rx_delay_limit;

  cx_link_io link_io (
      .rx_eclk(rx_eclk),
      .rx_sclk(rx_sclk),
      .rx_gear_reset(rx_gear_reset),
      .rx_data_pin(link_rx_data),
      .rx_frame_pin(link_rx_frame),
      .rx_word(rx_word),
      .rx_frame(rx_frame),
      .rx_delay_load_n(rx_delay_load_n),
      .rx_delay_move(rx_delay_move),
      .rx_delay_direction(rx_delay_direction),
      .rx_delay_limit(rx_delay_limit),
      .tx_eclk_upper(tx_eclk_upper),
      .tx_eclk_lower(tx_eclk_lower),
      .tx_sclk(tx_sclk),
      .tx_gear_reset(tx_gear_reset),
      .tx_word(tx_word),
      .tx_frame(tx_frame),
      .tx_data_pin(link_tx_data),
      .tx_frame_pin(link_tx_frame),
      .tx_clock_pin(link_tx_clk)
  );

  // SDRAM pins
  // Every output, output enable and input has its register in the I/O cell. The enable register is active
  // low, one per pin, so it drives the buffer's tristate input with nothing in between.
  logic memory_cke, memory_cs_n, memory_ras_n, memory_cas_n, memory_we_n;
  logic [1:0] memory_ba;
  logic [12:0] memory_a;
  logic [3:0] memory_dqm;
  logic [31:0] memory_dq_out, memory_dq_in;
  logic memory_dq_drive;

  // Configuration sets these to their reset values before the SDRAM clock runs, so the pins never show a command
  // before the power-up delay
  (* syn_useioff *) logic sdram_cke_q = 1'b0;
  (* syn_useioff *) logic sdram_cs_n_q = 1'b1, sdram_ras_n_q = 1'b1, sdram_cas_n_q = 1'b1, sdram_we_n_q = 1'b1;
  (* syn_useioff *) logic [1:0] sdram_ba_q = '0;
  (* syn_useioff *) logic [12:0] sdram_a_q = '0;
  (* syn_useioff *) logic [3:0] sdram_dqm_q = '1;

  always_ff @(posedge sdram_clock or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      sdram_cke_q <= 1'b0;
      sdram_cs_n_q <= 1'b1;
      sdram_ras_n_q <= 1'b1;
      sdram_cas_n_q <= 1'b1;
      sdram_we_n_q <= 1'b1;
      sdram_ba_q <= '0;
      sdram_a_q <= '0;
      sdram_dqm_q <= '1;
    end else begin
      sdram_cke_q <= memory_cke;
      sdram_cs_n_q <= memory_cs_n;
      sdram_ras_n_q <= memory_ras_n;
      sdram_cas_n_q <= memory_cas_n;
      sdram_we_n_q <= memory_we_n;
      sdram_ba_q <= memory_ba;
      sdram_a_q <= memory_a;
      sdram_dqm_q <= memory_dqm;
    end
  end

  assign sdram_cke = sdram_cke_q;
  assign sdram_cs_n = sdram_cs_n_q;
  assign sdram_ras_n = sdram_ras_n_q;
  assign sdram_cas_n = sdram_cas_n_q;
  assign sdram_we_n = sdram_we_n_q;
  assign sdram_ba = sdram_ba_q;
  assign sdram_a = sdram_a_q;
  assign sdram_dqm = sdram_dqm_q;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : sdram_dq_pins
    (* syn_useioff *) logic out_q = 1'b0;
    (* syn_useioff *) logic off_q = 1'b1;
    (* syn_useioff *) logic in_q = 1'b0;

    always_ff @(posedge sdram_clock or negedge sdram_reset_n) begin
      if (!sdram_reset_n) begin
        out_q <= 1'b0;
        off_q <= 1'b1;
        in_q <= 1'b0;
      end else begin
        out_q <= memory_dq_out[bit_index];
        off_q <= !memory_dq_drive;
        in_q <= sdram_dq[bit_index];
      end
    end

    assign sdram_dq[bit_index] = off_q ? 1'bz : out_q;
    assign memory_dq_in[bit_index] = in_q;
  end

  // Pin clock, a copy of the shifted PLL output
  ODDRX1F sdram_clock_out (
      .SCLK(sdram_pin_clock),
      .RST(1'b0),
      .D0(1'b1),
      .D1(1'b0),
      .Q(sdram_clk)
  );

  // RGMII, low nibble on the rising edge
  logic [7:0] rgmii_rx_data, rgmii_tx_data;
  logic [1:0] rgmii_rx_control, rgmii_tx_control;
  logic mdio_clock, mdio_out, mdio_drive, phy_reset_n;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : rgmii_data
    IDDRX1F receive (
        .D(eth_rxd[bit_index]),
        .SCLK(eth_rxc),
        .RST(!eth_rx_reset_n),
        .Q0(rgmii_rx_data[bit_index]),
        .Q1(rgmii_rx_data[bit_index+4])
    );

    ODDRX1F transmit (
        .SCLK(eth_clk),
        .RST(!host_reset_n),
        .D0(rgmii_tx_data[bit_index]),
        .D1(rgmii_tx_data[bit_index+4]),
        .Q(eth_txd[bit_index])
    );
  end

  IDDRX1F rgmii_rx_control_in (
      .D(eth_rx_ctl),
      .SCLK(eth_rxc),
      .RST(!eth_rx_reset_n),
      .Q0(rgmii_rx_control[0]),
      .Q1(rgmii_rx_control[1])
  );

  ODDRX1F rgmii_tx_control_out (
      .SCLK(eth_clk),
      .RST(!host_reset_n),
      .D0(rgmii_tx_control[0]),
      .D1(rgmii_tx_control[1]),
      .Q(eth_tx_ctl)
  );

  // The PHY is assumed to delay its TX clock internally (RGMII-ID), so the clock leaves edge-aligned
  ODDRX1F rgmii_tx_clock_out (
      .SCLK(eth_clk),
      .RST(!host_reset_n),
      .D0(1'b1),
      .D1(1'b0),
      .Q(eth_txc)
  );

  assign eth_mdc = mdio_clock;
  assign eth_mdio = mdio_drive ? mdio_out : 1'bz;
  assign eth_reset_n = phy_reset_n;

  // Core
  // The I/O cells take six UI beyond the word hand-over that the link assumes, from the RX pins through
  // DELAYF and IDDRX2F and from ODDRX2F to the TX pins, for a first bit taken on the forwarded-clock edge where
  // its flit starts. This is the link's one fixed trim of the 64 UI offset, taken from the primitive models
  // that the top-level testbench runs. The link adds the capture lag that its eye search finds.
  // READ leaves the controller at edge 0 and its I/O register at edge 1, and the SDRAM takes it 6 ns later.
  // The word is valid from 5.4 ns after the SDRAM's second edge after that to 2.5 ns after its third, 35.4 to
  // 40.5 ns after edge 0 with no board delay, so the input register takes it at edge 5 and the controller at
  // edge 6.
  cx_core #(
      .LINK_IO_LATENCY_UI(6),
      .SDRAM_CAPTURE_DELAY(6)
  ) core (
      .core_clk(core_clk),
      .core_reset_n(core_reset_n),
      .rx_sclk(rx_sclk),
      .rx_reset_n(rx_reset_n),
      .tx_sclk(tx_sclk),
      .tx_reset_n(tx_reset_n),
      .sdram_clk(sdram_clock),
      .sdram_reset_n(sdram_reset_n),
      .eth_clk(eth_clk),
      .eth_reset_n(host_reset_n),
      .eth_rx_clk(eth_rxc),
      .eth_rx_reset_n(eth_rx_reset_n),
      .link_pll_locked(link_pll_locked),
      .core_on_local_clock(core_on_local_clock),
      .link_clock_ready(link_clock_ready),
      .clock_loss(clock_loss),
      .rx_word(rx_word),
      .rx_frame(rx_frame),
      .rx_delay_load_n(rx_delay_load_n),
      .rx_delay_move(rx_delay_move),
      .rx_delay_direction(rx_delay_direction),
      .rx_delay_limit(rx_delay_limit),
      .tx_word(tx_word),
      .tx_frame(tx_frame),
      .sdram_cke(memory_cke),
      .sdram_cs_n(memory_cs_n),
      .sdram_ras_n(memory_ras_n),
      .sdram_cas_n(memory_cas_n),
      .sdram_we_n(memory_we_n),
      .sdram_ba(memory_ba),
      .sdram_a(memory_a),
      .sdram_dqm(memory_dqm),
      .sdram_dq_out(memory_dq_out),
      .sdram_dq_drive(memory_dq_drive),
      .sdram_dq_in(memory_dq_in),
      .rgmii_rx_data(rgmii_rx_data),
      .rgmii_rx_control(rgmii_rx_control),
      .rgmii_tx_data(rgmii_tx_data),
      .rgmii_tx_control(rgmii_tx_control),
      .mdio_clock(mdio_clock),
      .mdio_out(mdio_out),
      .mdio_drive(mdio_drive),
      .mdio_in(eth_mdio),
      .phy_reset_n(phy_reset_n),
      .led(led)
  );

endmodule
