`timescale 1ns / 1ps
// Unit testbench harness of the host port: clocks, the core side of the register handshake with a simple
// register responder, the trace capture with an event source, and RGMII frame queues for Python
module tb_host_port;

  // Clocks: eth_rx_clk is +rx_ppm fast against eth_clk and starts at a random phase
  logic eth_clk;
  logic eth_rx_clk;
  logic core_clk;
  logic power_on_n /*verilator public_flat_rw*/;
  real  rx_half_period;

  initial begin
    eth_clk    = 1'b0;
    eth_rx_clk = 1'b0;
    core_clk   = 1'b0;
    power_on_n = 1'b1;
    #3 power_on_n = 1'b0;
    #200 power_on_n = 1'b1;
  end

  initial begin
    int ppm;
    if (!$value$plusargs("rx_ppm=%d", ppm)) ppm = 100;
    rx_half_period = 4.0 * (1.0 - real'(ppm) * 1.0e-6);
    #(real'($urandom_range(7999)) / 1000.0);
    forever #(rx_half_period) eth_rx_clk = !eth_rx_clk;
  end

  always #4.0 eth_clk = !eth_clk;
  always #10.0 core_clk = !core_clk;

  logic eth_reset_n;
  logic eth_rx_reset_n;
  logic core_reset_n;

  cx_reset_sync eth_reset_sync (.clock(eth_clk), .reset_in_n(power_on_n), .reset_out_n(eth_reset_n));
  cx_reset_sync eth_rx_reset_sync (.clock(eth_rx_clk), .reset_in_n(power_on_n), .reset_out_n(eth_rx_reset_n));
  cx_reset_sync core_reset_sync (.clock(core_clk), .reset_in_n(power_on_n), .reset_out_n(core_reset_n));

  // Status inputs and CONTROL pulses
  logic        link_pll_locked     /*verilator public_flat_rw*/;
  logic        core_on_local_clock /*verilator public_flat_rw*/;
  logic        link_active         /*verilator public_flat_rw*/;
  logic        core_in_reset       /*verilator public_flat_rw*/;
  logic [31:0] clock_loss_requests /*verilator public_flat_rw*/;
  logic [31:0] clock_loss_sent;
  logic        clock_loss;
  logic        core_reset_request;
  logic        link_retrain_request;
  logic        sdram_reset_request;
  logic [31:0] core_reset_pulses    /*verilator public_flat_rw*/;
  logic [31:0] link_retrain_pulses  /*verilator public_flat_rw*/;
  logic [31:0] sdram_reset_pulses   /*verilator public_flat_rw*/;
  logic [31:0] long_pulses          /*verilator public_flat_rw*/;

  initial begin
    link_pll_locked     = 1'b0;
    core_on_local_clock = 1'b0;
    link_active         = 1'b0;
    core_in_reset       = 1'b0;
    clock_loss_requests = '0;
    clock_loss_sent     = '0;
    clock_loss          = 1'b0;
    core_reset_pulses   = '0;
    link_retrain_pulses = '0;
    sdram_reset_pulses  = '0;
    long_pulses         = '0;
  end

  // A clock loss is a one-cycle pulse on eth_clk, as the clock control makes it
  always @(posedge eth_clk) begin
    clock_loss <= 1'b0;
    if (clock_loss_sent != clock_loss_requests && !clock_loss) begin
      clock_loss      <= 1'b1;
      clock_loss_sent <= clock_loss_sent + 1;
    end
  end

  logic [2:0] control_last;

  always @(posedge eth_clk) begin
    control_last <= eth_reset_n ? {sdram_reset_request, link_retrain_request, core_reset_request} : 3'd0;
    if (eth_reset_n) begin
      if (core_reset_request) core_reset_pulses <= core_reset_pulses + 1;
      if (link_retrain_request) link_retrain_pulses <= link_retrain_pulses + 1;
      if (sdram_reset_request) sdram_reset_pulses <= sdram_reset_pulses + 1;
      if ((control_last & {sdram_reset_request, link_retrain_request, core_reset_request}) != 3'd0)
        long_pulses <= long_pulses + 1;
    end
  end

  // RGMII towards the MAC, as the IDDRX1F cells present it: one byte and its two RX_CTL samples a cycle
  localparam int MAX_FRAME = 1600;

  logic [8*MAX_FRAME-1:0] send_frame        /*verilator public_flat_rw*/;
  logic [31:0]            send_length       /*verilator public_flat_rw*/;
  logic [31:0]            send_count        /*verilator public_flat_rw*/;
  logic [31:0]            send_error_index  /*verilator public_flat_rw*/;
  logic [31:0]            send_preamble     /*verilator public_flat_rw*/;
  logic [31:0]            taken_count       /*verilator public_flat_rw*/;
  logic [31:0]            idle_count        /*verilator public_flat_rw*/;
  logic [7:0]             rgmii_rx_data;
  logic [1:0]             rgmii_rx_control;
  logic [9:0]             byte_queue [$];

  initial begin
    send_frame       = '0;
    send_length      = '0;
    send_count       = '0;
    send_error_index = '1;
    send_preamble    = 32'd7;
    taken_count      = '0;
    idle_count       = '0;
    rgmii_rx_data    = '0;
    rgmii_rx_control = '0;
  end

  // Queue entries are {RX_ER, RX_DV, byte}
  always @(posedge eth_rx_clk) begin
    logic [9:0] entry;
    if (send_count != taken_count) begin
      for (int i = 0; i < int'(send_preamble); i++) byte_queue.push_back(10'h155);
      byte_queue.push_back(10'h1D5);
      for (int i = 0; i < int'(send_length) && i < MAX_FRAME; i++)
        byte_queue.push_back({i == int'(send_error_index), 1'b1, send_frame[8*i +: 8]});
      for (int i = 0; i < 12; i++) byte_queue.push_back(10'h000);
      taken_count <= taken_count + 1;
    end
    entry = byte_queue.size() > 0 ? byte_queue.pop_front() : 10'h000;
    idle_count <= byte_queue.size() > 0 ? 0 : idle_count + 1;
    rgmii_rx_data    <= #1 entry[7:0];
    rgmii_rx_control <= #1 {entry[8] ^ entry[9], entry[8]};
  end

  // RGMII from the MAC: frames collected without preamble, with the gap before each
  logic [7:0]             rgmii_tx_data;
  logic [1:0]             rgmii_tx_control;
  logic [8*MAX_FRAME-1:0] received_frame   /*verilator public_flat_rw*/;
  logic [31:0]            received_length  /*verilator public_flat_rw*/;
  logic [31:0]            received_count   /*verilator public_flat_rw*/;
  logic [31:0]            received_errors  /*verilator public_flat_rw*/;
  logic [31:0]            short_gaps       /*verilator public_flat_rw*/;
  logic [8*MAX_FRAME-1:0] collecting;
  int                     collected;
  int                     gap;

  initial begin
    received_frame  = '0;
    received_length = '0;
    received_count  = '0;
    received_errors = '0;
    short_gaps      = '0;
    collecting      = '0;
    collected       = 0;
    gap             = 100;
  end

  always @(posedge eth_clk) begin
    if (!eth_reset_n) begin
      collected = 0;
      gap = 100;
    end else if (rgmii_tx_control[0]) begin
      if (collected == 0 && gap < 12) short_gaps <= short_gaps + 1;
      if (rgmii_tx_control[1] != rgmii_tx_control[0]) received_errors <= received_errors + 1;
      if (collected < MAX_FRAME) collecting[8*collected +: 8] = rgmii_tx_data;
      collected = collected + 1;
      gap = 0;
    end else begin
      if (collected > 0) begin
        if (collected > 8 && collecting[63:0] == 64'hD555_5555_5555_5555) begin
          received_frame  <= collecting >> 64;
          received_length <= 32'(collected - 8);
          received_count  <= received_count + 1;
        end else
          received_errors <= received_errors + 1;
        collecting = '0;
        collected  = 0;
      end
      if (rgmii_tx_data != 8'd0 || rgmii_tx_control[1]) received_errors <= received_errors + 1;
      gap = gap + 1;
    end
  end

  // Device under test
  logic        bridge_request;
  logic        bridge_write;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_acknowledge;
  logic [31:0] bridge_read_data;
  logic [1:0]  bridge_status;
  logic        trace_read_enable;
  logic [12:0] trace_read_address;
  logic [71:0] trace_read_data;
  logic [12:0] trace_write_pointer;
  logic        trace_clear_toggle;
  logic [15:0] frames_rejected /*verilator public_flat_rw*/;
  logic [15:0] packets_dropped /*verilator public_flat_rw*/;
  logic [15:0] retransmissions /*verilator public_flat_rw*/;
  logic        mdio_clock;
  logic        mdio_out;
  logic        mdio_drive;
  logic        phy_reset_n     /*verilator public_flat_rw*/;

  cx_host_port #(.PHY_RESET_CYCLES(100)) dut (
    .eth_clk              (eth_clk),
    .eth_reset_n          (eth_reset_n),
    .eth_rx_clk           (eth_rx_clk),
    .eth_rx_reset_n       (eth_rx_reset_n),
    .rgmii_rx_data        (rgmii_rx_data),
    .rgmii_rx_control     (rgmii_rx_control),
    .rgmii_tx_data        (rgmii_tx_data),
    .rgmii_tx_control     (rgmii_tx_control),
    .mdio_clock           (mdio_clock),
    .mdio_out             (mdio_out),
    .mdio_drive           (mdio_drive),
    .mdio_in              (1'b1),
    .phy_reset_n          (phy_reset_n),
    .link_pll_locked      (link_pll_locked),
    .core_on_local_clock  (core_on_local_clock),
    .clock_loss           (clock_loss),
    .link_active          (link_active),
    .core_in_reset        (core_in_reset),
    .core_reset_request   (core_reset_request),
    .link_retrain_request (link_retrain_request),
    .sdram_reset_request  (sdram_reset_request),
    .bridge_request       (bridge_request),
    .bridge_write         (bridge_write),
    .bridge_address       (bridge_address),
    .bridge_write_data    (bridge_write_data),
    .bridge_acknowledge   (bridge_acknowledge),
    .bridge_read_data     (bridge_read_data),
    .bridge_status        (bridge_status),
    .trace_read_enable    (trace_read_enable),
    .trace_read_address   (trace_read_address),
    .trace_read_data      (trace_read_data),
    .trace_write_pointer  (trace_write_pointer),
    .trace_clear_toggle   (trace_clear_toggle),
    .frames_rejected      (frames_rejected),
    .packets_dropped      (packets_dropped),
    .retransmissions      (retransmissions)
  );

  // Core side of the register handshake
  logic        register_request_valid;
  logic        register_request_write;
  logic [15:0] register_address;
  logic [31:0] register_write_data;
  logic        register_response_valid;
  logic [31:0] register_read_data;
  logic [1:0]  register_status;

  cx_register_bridge_core bridge (
    .clock                   (core_clk),
    .reset_n                 (core_reset_n),
    .bridge_request          (bridge_request),
    .bridge_write            (bridge_write),
    .bridge_address          (bridge_address),
    .bridge_write_data       (bridge_write_data),
    .bridge_acknowledge      (bridge_acknowledge),
    .bridge_read_data        (bridge_read_data),
    .bridge_status           (bridge_status),
    .register_request_valid  (register_request_valid),
    .register_request_write  (register_request_write),
    .register_address        (register_address),
    .register_write_data     (register_write_data),
    .register_response_valid (register_response_valid),
    .register_read_data      (register_read_data),
    .register_status         (register_status)
  );

  // Core register responder: 0x1000 to 0x1FFC is read-write memory answered after 0 to 15 cycles, 0x2000 to
  // 0x2FFC answers after LATE_CYCLES, everything else (a misaligned address too) is a bad address. While muted it
  // holds its answer.
  localparam int LATE_CYCLES = 750;

  logic [31:0] core_memory [1024];
  logic [31:0] core_requests    /*verilator public_flat_rw*/;
  logic [31:0] core_writes      /*verilator public_flat_rw*/;
  logic [31:0] core_overlaps    /*verilator public_flat_rw*/;
  logic        core_mute        /*verilator public_flat_rw*/;
  logic        responder_busy;
  logic [15:0] responder_delay;
  logic [15:0] responder_lfsr;
  logic [31:0] responder_data;
  logic [1:0]  responder_status;

  initial begin
    for (int i = 0; i < 1024; i++) core_memory[i] = 32'h5A00_0000 | 32'(i);
    core_requests    = '0;
    core_writes      = '0;
    core_overlaps    = '0;
    core_mute        = 1'b0;
    responder_busy   = 1'b0;
    responder_delay  = '0;
    responder_lfsr   = 16'hACE1;
    register_response_valid = 1'b0;
    register_read_data      = '0;
    register_status         = '0;
  end

  always @(posedge core_clk) begin
    register_response_valid <= 1'b0;
    responder_lfsr <= {responder_lfsr[14:0], responder_lfsr[15] ^ responder_lfsr[13] ^ responder_lfsr[12] ^
                                             responder_lfsr[10]};
    if (core_reset_n && register_request_valid) begin
      if (responder_busy) core_overlaps <= core_overlaps + 1;
      core_requests  <= core_requests + 1;
      responder_busy <= 1'b1;
      if (register_address[1:0] != 2'd0) begin
        responder_delay  <= '0;
        responder_status <= 2'd2;
        responder_data   <= '0;
      end else if (register_address[15:12] == 4'h1) begin
        responder_delay  <= 16'(responder_lfsr[3:0]);
        responder_status <= 2'd0;
        responder_data   <= register_request_write ? 32'd0 : core_memory[register_address[11:2]];
        if (register_request_write) begin
          core_memory[register_address[11:2]] <= register_write_data;
          core_writes <= core_writes + 1;
        end
      end else if (register_address[15:12] == 4'h2) begin
        responder_delay  <= 16'(LATE_CYCLES);
        responder_status <= 2'd0;
        responder_data   <= 32'hDEAD_0000 | 32'(register_address);
      end else begin
        responder_delay  <= '0;
        responder_status <= 2'd2;
        responder_data   <= '0;
      end
    end else if (responder_busy && !core_mute) begin
      if (responder_delay == 16'd0) begin
        register_response_valid <= 1'b1;
        register_read_data      <= responder_data;
        register_status         <= responder_status;
        responder_busy          <= 1'b0;
      end else
        responder_delay <= responder_delay - 16'd1;
    end
  end

  // Trace capture with one event source; Python asks for events by raising trace_requested
  logic [31:0] trace_requested /*verilator public_flat_rw*/;
  logic [31:0] trace_generated /*verilator public_flat_rw*/;
  logic [31:0] trace_clears    /*verilator public_flat_rw*/;
  logic [31:0] trace_lost      /*verilator public_flat_rw*/;
  logic [31:0] trace_clears_done;
  logic        trace_started;
  logic [2:0]  trace_control;
  logic        trace_control_write;
  logic [1:0]  event_valid;
  logic [1:0][5:0]  event_type;
  logic [1:0][5:0]  event_code;
  logic [1:0][11:0] event_tag;
  logic [1:0][30:0] event_line;
  logic        event_lost;
  logic [2:0]  trace_status;
  logic [12:0] trace_pointer;

  initial begin
    trace_requested     = '0;
    trace_generated     = '0;
    trace_clears        = '0;
    trace_clears_done   = '0;
    trace_lost          = '0;
    trace_started       = 1'b0;
    trace_control       = 3'b001;
    trace_control_write = 1'b0;
  end

  always @(posedge core_clk) begin
    trace_control_write <= 1'b0;
    trace_control       <= 3'b001;
    if (core_reset_n && !trace_started) begin
      trace_started       <= 1'b1;
      trace_control_write <= 1'b1;
    end else if (trace_clears != trace_clears_done) begin
      trace_clears_done   <= trace_clears_done + 1;
      trace_control       <= 3'b101;
      trace_control_write <= 1'b1;
    end
    if (core_reset_n && event_lost) trace_lost <= trace_lost + 1;
  end

  // Event n carries n in its line and tag fields
  always_comb begin
    event_valid = {1'b0, trace_started && trace_generated != trace_requested};
    event_type  = {6'd1, 6'd1};
    event_code  = {6'd0, 6'(trace_generated)};
    event_tag   = {12'd0, 12'(trace_generated)};
    event_line  = {31'd0, 31'(trace_generated[15:0])};
  end

  always @(posedge core_clk)
    if (event_valid[0]) trace_generated <= trace_generated + 1;

  cx_trace #(.SOURCES(2)) trace (
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .event_valid         (event_valid),
    .event_type          (event_type),
    .event_code          (event_code),
    .event_tag           (event_tag),
    .event_line          (event_line),
    .event_lost          (event_lost),
    .control             (trace_control),
    .control_write       (trace_control_write),
    .filter              (32'hFFFF_FFFF),
    .trigger_code        (32'd0),
    .trigger_line        (31'd0),
    .trigger_mask        (31'd0),
    .post_count          (13'd0),
    .status              (trace_status),
    .write_pointer       (trace_pointer),
    .read_clock          (eth_clk),
    .read_reset_n        (eth_reset_n),
    .read_enable         (trace_read_enable),
    .read_address        (trace_read_address),
    .read_data           (trace_read_data),
    .read_write_pointer  (trace_write_pointer),
    .read_clear_toggle   (trace_clear_toggle)
  );

endmodule
