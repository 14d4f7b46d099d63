// Clock generation for the FPGA top level: three PLLs, the edge clocks and dividers of the link, the core clock
// switch and a reset synchronizer for every domain. The core starts on the local PLL's 50 MHz, moves to the link
// PLL once the RX forwarded clock has been locked for LOCK_CYCLES and both CLKDIVFs sit at the right phase, and
// falls back to the local clock when the forwarded clock stops for LOSS_CYCLES oscillator cycles. The DCSC is
// only switched while both of its inputs run, which relies on the link PLL running on for a few hundred
// nanoseconds after its reference stops.
module cx_clocking #(
    parameter int LOCK_CYCLES = 125_000,
    parameter int LOSS_CYCLES = 16,
    parameter int SETTLE_CYCLES = 128,
    parameter int PROBE_CPHASE = 1,
    parameter int PROBE_FPHASE = 4,
    parameter int SDRAM_PIN_CPHASE = 3,
    parameter int SDRAM_PIN_FPHASE = 0
) (
    input  logic osc_clk,
    input  logic board_reset_n,
    input  logic link_rx_clock,
    input  logic eth_rx_clk,

    output logic eth_clk,
    output logic eth_reset_n,
    output logic eth_rx_reset_n,

    output logic rx_eclk,
    output logic rx_sclk,
    output logic rx_gear_reset,
    output logic rx_reset_n,

    output logic tx_eclk_upper,
    output logic tx_eclk_lower,
    output logic tx_sclk,
    output logic tx_gear_reset,
    output logic tx_reset_n,

    output logic core_clk,
    output logic core_reset_n,

    output logic sdram_clk,
    output logic sdram_pin_clk,
    output logic sdram_reset_n,

    output logic link_pll_locked,
    output logic core_on_local_clock,
    output logic link_clock_ready,
    output logic clock_loss
);

  localparam int LOCK_WIDTH = $clog2(LOCK_CYCLES + 1);
  localparam int LOSS_WIDTH = $clog2(LOSS_CYCLES + 1);

  logic local_core_clk;
  logic local_pll_lock;
  logic link_eclk_source;
  logic tx_pll_reference;
  logic link_core_clk;
  logic probe_clk;
  logic link_pll_lock;
  logic link_pll_reset;
  logic tx_eclk_source;
  logic tx_pll_lock;
  logic tx_reference_global, tx_feedback_global;
  logic select_link = 1'b0;
  logic link_clock_enable;
  logic link_up;
  logic rx_stop, tx_stop;
  logic rx_aligned, tx_aligned;
  logic align_start;

  // Oscillator domain
  assign eth_clk = osc_clk;

  cx_reset_sync eth_reset_sync (
      .clock(eth_clk),
      .reset_in_n(board_reset_n),
      .reset_out_n(eth_reset_n)
  );

  cx_reset_sync eth_rx_reset_sync (
      .clock(eth_rx_clk),
      .reset_in_n(board_reset_n),
      .reset_out_n(eth_rx_reset_n)
  );

  // Local PLL, VCO 500 MHz from the oscillator through the clock network
  (* BEL = "X1/Y4/EHXPLL_UL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(1),
      .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(4),
      .CLKOP_CPHASE(3),
      .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS_DIV(4),
      .CLKOS_CPHASE(3 + SDRAM_PIN_CPHASE),
      .CLKOS_FPHASE(SDRAM_PIN_FPHASE),
      .CLKOS2_ENABLE("ENABLED"),
      .CLKOS2_DIV(10),
      .CLKOS2_CPHASE(3),
      .CLKOS2_FPHASE(0)
  ) local_pll (
      .CLKI(eth_clk),
      .CLKFB(sdram_clk),
      .PHASESEL1(1'b0),
      .PHASESEL0(1'b0),
      .PHASEDIR(1'b0),
      .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(~board_reset_n),
      .ENCLKOP(1'b0),
      .ENCLKOS(1'b0),
      .ENCLKOS2(1'b0),
      .ENCLKOS3(1'b0),
      .CLKOP(sdram_clk),
      .CLKOS(sdram_pin_clk),
      .CLKOS2(local_core_clk),
      .CLKOS3(),
      .LOCK(local_pll_lock),
      .INTLOCK(),
      .REFCLK(),
      .CLKINTFB()
  );

  // Link PLL, VCO 600 MHz, locked to the forwarded clock on its dedicated input. CLKOS3 is the divider probe,
  // 50 MHz, PROBE_CPHASE VCO cycles and PROBE_FPHASE eighths of one after CLKOS2, see cx_divider_phase. The
  // default of one and four (2.5 ns, half a VCO cycle less than one eclk period) assumes that equal CPHASE values
  // align outputs of different dividers, as ecppll writes them.
  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(1),
      .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(2),
      .CLKOP_CPHASE(1),
      .CLKOP_FPHASE(0),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS_DIV(2),
      .CLKOS_CPHASE(1),
      .CLKOS_FPHASE(0),
      .CLKOS2_ENABLE("ENABLED"),
      .CLKOS2_DIV(12),
      .CLKOS2_CPHASE(1),
      .CLKOS2_FPHASE(0),
      .CLKOS3_ENABLE("ENABLED"),
      .CLKOS3_DIV(12),
      .CLKOS3_CPHASE(1 + PROBE_CPHASE),
      .CLKOS3_FPHASE(PROBE_FPHASE)
  ) link_pll (
      .CLKI(link_rx_clock),
      .CLKFB(link_eclk_source),
      .PHASESEL1(1'b0),
      .PHASESEL0(1'b0),
      .PHASEDIR(1'b0),
      .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(link_pll_reset),
      .ENCLKOP(1'b0),
      .ENCLKOS(1'b0),
      .ENCLKOS2(1'b0),
      .ENCLKOS3(1'b0),
      .CLKOP(link_eclk_source),
      .CLKOS(tx_pll_reference),
      .CLKOS2(link_core_clk),
      .CLKOS3(probe_clk),
      .LOCK(link_pll_lock),
      .INTLOCK(),
      .REFCLK(),
      .CLKINTFB()
  );

  // TX PLL at 1:1. Its reference and its feedback both travel on the primary clock network, so the two
  // insertion delays cancel and tx_eclk keeps the phase of the link PLL. Left to itself, nextpnr routes the
  // reference across the fabric (about 5 ns) and the feedback straight from the PLL output.
  DCCA tx_reference_buffer (
      .CLKI(tx_pll_reference),
      .CE(1'b1),
      .CLKO(tx_reference_global)
  );

  DCCA tx_feedback_buffer (
      .CLKI(tx_eclk_source),
      .CE(1'b1),
      .CLKO(tx_feedback_global)
  );

  (* BEL = "X124/Y94/EHXPLL_LR", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(1),
      .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(2),
      .CLKOP_CPHASE(1),
      .CLKOP_FPHASE(0)
  ) tx_pll (
      .CLKI(tx_reference_global),
      .CLKFB(tx_feedback_global),
      .PHASESEL1(1'b0),
      .PHASESEL0(1'b0),
      .PHASEDIR(1'b0),
      .PHASESTEP(1'b0),
      .PHASELOADREG(1'b0),
      .STDBY(1'b0),
      .PLLWAKESYNC(1'b0),
      .RST(~link_pll_lock),
      .ENCLKOP(1'b0),
      .ENCLKOS(1'b0),
      .ENCLKOS2(1'b0),
      .ENCLKOS3(1'b0),
      .CLKOP(tx_eclk_source),
      .CLKOS(),
      .CLKOS2(),
      .CLKOS3(),
      .LOCK(tx_pll_lock),
      .INTLOCK(),
      .REFCLK(),
      .CLKINTFB()
  );

  // Edge clocks, one ECLKSYNCB per bank and net
  ECLKSYNCB rx_eclk_sync (
      .ECLKI(link_eclk_source),
      .STOP(rx_stop),
      .ECLKO(rx_eclk)
  );

  ECLKSYNCB tx_eclk_upper_sync (
      .ECLKI(tx_eclk_source),
      .STOP(tx_stop),
      .ECLKO(tx_eclk_upper)
  );

  ECLKSYNCB tx_eclk_lower_sync (
      .ECLKI(tx_eclk_source),
      .STOP(tx_stop),
      .ECLKO(tx_eclk_lower)
  );

  // Divided clocks
  CLKDIVF #(
      .DIV("2.0")
  ) rx_divider (
      .CLKI(rx_eclk),
      .RST(rx_gear_reset),
      .ALIGNWD(1'b0),
      .CDIVX(rx_sclk)
  );

  CLKDIVF #(
      .DIV("2.0")
  ) tx_divider (
      .CLKI(tx_eclk_lower),
      .RST(tx_gear_reset),
      .ALIGNWD(1'b0),
      .CDIVX(tx_sclk)
  );

  // Core clock switch
  // The DCSC drives the primary clock network directly and nextpnr cannot route it into a DCCA, so the gate
  // sits on the link input. It is opened before every switch to the link and closed after every switch away.
  logic link_core_gated, local_core_gated;

  DCCA link_gate (
      .CLKI(link_core_clk),
      .CE(link_clock_enable),
      .CLKO(link_core_gated)
  );

  DCCA local_gate (
      .CLKI(local_core_clk),
      .CE(1'b1),
      .CLKO(local_core_gated)
  );

  DCSC #(
      .DCSMODE("NEG")
  ) core_select (
      .CLK0(local_core_gated),
      .CLK1(link_core_gated),
      .SEL0(~select_link),
      .SEL1(select_link),
      .MODESEL(1'b0),
      .DCSOUT(core_clk)
  );

  // Forwarded clock activity
  // A three-bit count on the forwarded clock gives a 37.5 MHz square wave, slow enough for the oscillator to
  // see every level, so the detector needs no help from the link PLL, which runs on for a while after its
  // reference stops.
  logic [2:0] activity_count = '0;
  logic activity_seen, activity_last;
  logic [LOSS_WIDTH-1:0] idle_count;
  logic rx_clock_present;

  always_ff @(posedge link_rx_clock) activity_count <= activity_count + 1'b1;

  cx_sync #(
      .WIDTH(1),
      .STAGES(2)
  ) activity_sync (
      .clock(eth_clk),
      .data_in(activity_count[2]),
      .data_out(activity_seen)
  );

  always_ff @(posedge eth_clk or negedge eth_reset_n) begin
    if (!eth_reset_n) begin
      activity_last <= 1'b0;
      idle_count <= LOSS_WIDTH'(LOSS_CYCLES);
    end else begin
      activity_last <= activity_seen;
      if (activity_seen != activity_last) idle_count <= '0;
      else if (idle_count != LOSS_WIDTH'(LOSS_CYCLES)) idle_count <= idle_count + 1'b1;
    end
  end

  assign rx_clock_present = idle_count != LOSS_WIDTH'(LOSS_CYCLES);

  // PLL locks
  logic link_lock_seen, tx_lock_seen;
  logic [LOCK_WIDTH-1:0] lock_count;
  logic lock_stable;

  cx_sync #(
      .WIDTH(2),
      .STAGES(2)
  ) lock_sync (
      .clock(eth_clk),
      .data_in({tx_pll_lock, link_pll_lock}),
      .data_out({tx_lock_seen, link_lock_seen})
  );

  always_ff @(posedge eth_clk or negedge eth_reset_n) begin
    if (!eth_reset_n) lock_count <= '0;
    else if (!(rx_clock_present && link_lock_seen && tx_lock_seen)) lock_count <= '0;
    else if (!lock_stable) lock_count <= lock_count + 1'b1;
  end

  assign lock_stable = lock_count == LOCK_WIDTH'(LOCK_CYCLES);

  // Divider phase
  logic rx_phase_good, rx_phase_bad, tx_phase_good, tx_phase_bad;
  logic rx_good_seen, rx_bad_seen, tx_good_seen, tx_bad_seen;

  cx_divider_phase rx_phase (
      .divided_clk(rx_sclk),
      .probe_clk(probe_clk),
      .phase_good(rx_phase_good),
      .phase_bad(rx_phase_bad)
  );

  cx_divider_phase tx_phase (
      .divided_clk(tx_sclk),
      .probe_clk(probe_clk),
      .phase_good(tx_phase_good),
      .phase_bad(tx_phase_bad)
  );

  cx_sync #(
      .WIDTH(4),
      .STAGES(2)
  ) phase_sync (
      .clock(eth_clk),
      .data_in({tx_phase_bad, tx_phase_good, rx_phase_bad, rx_phase_good}),
      .data_out({tx_bad_seen, tx_good_seen, rx_bad_seen, rx_good_seen})
  );

  // Each aligner sits by its ECLKSYNCB at a die edge, far from the Ethernet reset's synchronizer, so it takes the
  // reset through two registers of its own that the placer can spread along the way. Its reset follows
  // eth_reset_n two cycles late both ways, which costs nothing: the clock sequence, reset with eth_reset_n, starts
  // an alignment only after the PLLs have locked.
  (* keep *) logic [1:0] rx_align_reset_n = '0;
  (* keep *) logic [1:0] tx_align_reset_n = '0;

  (* keep *) always_ff @(posedge eth_clk) rx_align_reset_n <= {rx_align_reset_n[0], eth_reset_n};

  (* keep *) always_ff @(posedge eth_clk) tx_align_reset_n <= {tx_align_reset_n[0], eth_reset_n};

  cx_divider_align #(
      .SETTLE_CYCLES(SETTLE_CYCLES)
  ) rx_align (
      .clock(eth_clk),
      .reset_n(rx_align_reset_n[1]),
      .start(align_start),
      .phase_good(rx_good_seen),
      .phase_bad(rx_bad_seen),
      .eclk_stop(rx_stop),
      .divider_reset(rx_gear_reset),
      .aligned(rx_aligned)
  );

  cx_divider_align #(
      .SETTLE_CYCLES(SETTLE_CYCLES)
  ) tx_align (
      .clock(eth_clk),
      .reset_n(tx_align_reset_n[1]),
      .start(align_start),
      .phase_good(tx_good_seen),
      .phase_bad(tx_bad_seen),
      .eclk_stop(tx_stop),
      .divider_reset(tx_gear_reset),
      .aligned(tx_aligned)
  );

  // Clock control
  typedef enum logic [2:0] {
    LOCAL,
    ALIGN,
    TO_LINK,
    LINK,
    TO_LOCAL
  } control_state_t;

  control_state_t state;
  logic [4:0] step;
  logic link_healthy;

  assign link_healthy = rx_clock_present && link_lock_seen && tx_lock_seen;

  always_ff @(posedge eth_clk or negedge eth_reset_n) begin
    if (!eth_reset_n) begin
      state <= LOCAL;
      step <= '0;
      select_link <= 1'b0;
      link_clock_enable <= 1'b0;
      align_start <= 1'b0;
      link_up <= 1'b0;
      clock_loss <= 1'b0;
      link_pll_reset <= 1'b1;
    end else begin
      clock_loss <= 1'b0;
      step <= step + 1'b1;

      // Hold the link PLL in reset while there is nothing to lock to, so it restarts cleanly on the next edge,
      // but only in LOCAL, where core_clk has left it and its DCCA is closed. A glitchless DCSC cannot leave an
      // input that has stopped.
      link_pll_reset <= state == LOCAL && !rx_clock_present;

      case (state)
        LOCAL: begin
          step <= '0;
          if (lock_stable) begin
            align_start <= 1'b1;
            state <= ALIGN;
          end
        end

        ALIGN: begin
          step <= '0;
          if (!link_healthy) begin
            align_start <= 1'b0;
            state <= LOCAL;
          end else if (rx_aligned && tx_aligned) begin
            state <= TO_LINK;
          end
        end

        // Open the link input, switch, wait out the DCSC
        TO_LINK: begin
          if (step == 5'd0) link_clock_enable <= 1'b1;
          if (step == 5'd8) select_link <= 1'b1;
          if (step == 5'd24) begin
            link_up <= 1'b1;
            state <= LINK;
          end
        end

        LINK: begin
          step <= '0;
          if (!link_healthy) begin
            link_up <= 1'b0;
            clock_loss <= 1'b1;
            state <= TO_LOCAL;
          end
        end

        // The link resets first, so the core no longer takes RX words when core_clk moves off the coasting link
        // PLL. Then switch, wait out the DCSC, close the link input and stop the edge clocks.
        TO_LOCAL: begin
          if (step == 5'd2) select_link <= 1'b0;
          if (step == 5'd16) link_clock_enable <= 1'b0;
          if (step == 5'd24) begin
            align_start <= 1'b0;
            state <= LOCAL;
          end
        end

        default: state <= LOCAL;
      endcase
    end
  end

  assign link_pll_locked = link_lock_seen;
  assign core_on_local_clock = !select_link;
  assign link_clock_ready = link_up;

  // Domain resets
  cx_reset_sync core_reset_sync (
      .clock(core_clk),
      .reset_in_n(board_reset_n && local_pll_lock),
      .reset_out_n(core_reset_n)
  );

  cx_reset_sync sdram_reset_sync (
      .clock(sdram_clk),
      .reset_in_n(board_reset_n && local_pll_lock),
      .reset_out_n(sdram_reset_n)
  );

  cx_reset_sync rx_reset_sync (
      .clock(rx_sclk),
      .reset_in_n(link_up),
      .reset_out_n(rx_reset_n)
  );

  cx_reset_sync tx_reset_sync (
      .clock(tx_sclk),
      .reset_in_n(link_up),
      .reset_out_n(tx_reset_n)
  );

endmodule


// Phase of a CLKDIVF output against the core clock grid. A toggle on the divided clock is sampled on both edges
// of the probe clock, half a core period apart, starting 2.5 ns (one eclk period less 0.83 ns) after a core_clk
// edge. The samples agree when the divided edges fall one eclk after a core edge and differ when they fall on
// one, for any lag from -0.83 ns to 2.5 ns between the divided clock's edge and the toggle at the samplers. No
// probe edge falls on a divided-clock edge, so neither sample relies on the sampler's hold time alone.
module cx_divider_phase (
    input  logic divided_clk,
    input  logic probe_clk,
    output logic phase_good = 1'b0,
    output logic phase_bad = 1'b0
);

  logic toggle = 1'b0;
  logic sample_rise = 1'b0;
  logic sample_fall = 1'b0;
  logic [3:0] agree_count = '0;
  logic [3:0] differ_count = '0;

  always_ff @(posedge divided_clk) toggle <= ~toggle;

  always_ff @(negedge probe_clk) sample_fall <= toggle;

  // Compare the rising sample of the previous probe cycle with the falling sample between
  always_ff @(posedge probe_clk) begin
    sample_rise <= toggle;
    if (sample_rise == sample_fall) begin
      differ_count <= '0;
      if (agree_count != 4'd15) agree_count <= agree_count + 1'b1;
    end else begin
      agree_count <= '0;
      if (differ_count != 4'd15) differ_count <= differ_count + 1'b1;
    end
    phase_good <= agree_count == 4'd15;
    phase_bad <= differ_count == 4'd15;
  end

endmodule


// Restart a CLKDIVF and its gearing until the phase detector accepts it. Each try stops the edge clock, pulses
// the divider and gearing resets, restarts the edge clock and waits SETTLE_CYCLES for a verdict.
module cx_divider_align #(
    parameter int SETTLE_CYCLES = 128
) (
    input  logic clock,
    input  logic reset_n,
    input  logic start,
    input  logic phase_good,
    input  logic phase_bad,
    output logic eclk_stop,
    output logic divider_reset,
    output logic aligned
);

  localparam int WAIT_WIDTH = $clog2(SETTLE_CYCLES + 1);

  typedef enum logic [2:0] {
    IDLE,
    RESET,
    RELEASE,
    SETTLE,
    DONE
  } align_state_t;

  align_state_t state;
  logic [WAIT_WIDTH-1:0] wait_count;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      wait_count <= '0;
      eclk_stop <= 1'b1;
      divider_reset <= 1'b1;
      aligned <= 1'b0;
    end else if (!start) begin
      state <= IDLE;
      wait_count <= '0;
      eclk_stop <= 1'b1;
      divider_reset <= 1'b1;
      aligned <= 1'b0;
    end else begin
      wait_count <= wait_count + 1'b1;

      case (state)
        IDLE: begin
          wait_count <= '0;
          state <= RESET;
        end

        RESET: begin
          eclk_stop <= 1'b1;
          divider_reset <= 1'b1;
          if (wait_count == WAIT_WIDTH'(7)) begin
            divider_reset <= 1'b0;
            wait_count <= '0;
            state <= RELEASE;
          end
        end

        RELEASE: begin
          if (wait_count == WAIT_WIDTH'(7)) begin
            eclk_stop <= 1'b0;
            wait_count <= '0;
            state <= SETTLE;
          end
        end

        // A verdict needs 16 probe cycles in a row, 320 ns
        SETTLE: begin
          if (wait_count == WAIT_WIDTH'(SETTLE_CYCLES)) begin
            wait_count <= '0;
            if (phase_good && !phase_bad) begin
              aligned <= 1'b1;
              state <= DONE;
            end else begin
              state <= RESET;
            end
          end
        end

        DONE: wait_count <= '0;

        default: state <= IDLE;
      endcase
    end
  end

endmodule
