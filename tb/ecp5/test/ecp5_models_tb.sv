`timescale 1ns / 1ps
// Self-test of the ECP5 primitive models
//
// A 150 MHz link clock drives an EHXPLLL (300 MHz and 50 MHz outputs), whose
// 300 MHz output feeds an ECLKSYNCB, a CLKDIVF and an ODDRX2F to IDDRX2F
// loopback through a DELAYF. Two DCSCs switch between the 50 MHz output and a
// free-running 47.3 MHz clock. A second DELAYF checks the transport delay and a
// second IDDRX2F the sampling window. Each check prints PASS or FAIL, the phase lines
// are compared across seeds by the runner, and +fault= plants a bad input:
// no_reference, input_jump, output_skew, oddr_order, eclk_ungated, dcsc_mux,
// dcca_and, delay_direction or lock_hold_unset.
module ecp5_models_tb;

  int    passed = 0;
  int    failed = 0;
  string fault;
  bit    fault_no_reference = 1'b0;
  bit    fault_input_jump = 1'b0;
  bit    fault_output_skew = 1'b0;
  bit    fault_oddr_order = 1'b0;
  bit    fault_eclk_ungated = 1'b0;
  bit    fault_dcsc_mux = 1'b0;
  bit    fault_dcca_and = 1'b0;
  bit    fault_delay_direction = 1'b0;
  bit    fault_lock_hold_unset = 1'b0;

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    fault_no_reference = fault == "no_reference";
    fault_input_jump = fault == "input_jump";
    fault_output_skew = fault == "output_skew";
    fault_oddr_order = fault == "oddr_order";
    fault_eclk_ungated = fault == "eclk_ungated";
    fault_dcsc_mux = fault == "dcsc_mux";
    fault_dcca_and = fault == "dcca_and";
    fault_delay_direction = fault == "delay_direction";
    fault_lock_hold_unset = fault == "lock_hold_unset";
    if (fault != "none" && !fault_no_reference && !fault_input_jump && !fault_output_skew && !fault_oddr_order &&
        !fault_eclk_ungated && !fault_dcsc_mux && !fault_dcca_and && !fault_delay_direction &&
        !fault_lock_hold_unset)
      $fatal(1, "unknown fault %s", fault);
  end

  // Link clock with drift and loss
  realtime link_half_period = 3.333;
  bit      link_running = 1'b1;
  logic    link_clock = 1'b0;

  initial forever begin
    #(link_half_period);
    link_clock = link_running && !fault_no_reference ? !link_clock : 1'b0;
  end

  // PLL under test
  logic pll_reset = 1'b1;
  logic clock_300;
  logic clock_50;
  logic pll_lock;
  int   edges_300;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (2),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (0),
    .CLKOS_DIV     (12),
    .CLKOS_CPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .FEEDBK_PATH   ("CLKOP"),
    .PLLRST_ENA    ("ENABLED")
  ) pll (
    .CLKI (link_clock), .CLKFB (clock_300),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (pll_reset),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (clock_300), .CLKOS (clock_50), .CLKOS2 (), .CLKOS3 (),
    .LOCK (pll_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // Edge clock, divider and loopback
  logic edge_stop = 1'b0;
  logic edge_clock;
  logic divider_reset = 1'b1;
  logic system_clock;

  logic divider_align = 1'b0;
  logic synced_clock;

  // The planted fault bypasses the ECLKSYNCB.
  ECLKSYNCB edge_sync (.ECLKI (clock_300), .STOP (edge_stop), .ECLKO (synced_clock));
  assign edge_clock = fault_eclk_ungated ? clock_300 : synced_clock;
  CLKDIVF #(.DIV ("2.0")) divider (.CLKI (edge_clock), .RST (divider_reset), .ALIGNWD (divider_align),
                                   .CDIVX (system_clock));

  logic [15:0] pattern = 16'hace1;
  logic [3:0]  transmit_word;
  logic [3:0]  oddr_inputs;
  logic       line_out;
  logic       line_in;
  logic [3:0] receive_word;

  // The planted fault feeds the ODDRX2F with its inputs reversed.
  assign transmit_word = pattern[3:0];
  assign oddr_inputs = fault_oddr_order ? {transmit_word[0], transmit_word[1], transmit_word[2], transmit_word[3]}
                                        : transmit_word;

  ODDRX2F transmitter (
    .SCLK (system_clock), .ECLK (edge_clock), .RST (divider_reset),
    .D3 (oddr_inputs[3]), .D2 (oddr_inputs[2]), .D1 (oddr_inputs[1]), .D0 (oddr_inputs[0]),
    .Q (line_out)
  );

  // Half a UI of delay puts the IDDRX2F sample in the middle of each bit.
  DELAYF #(.DEL_VALUE (33)) line_delay (
    .A (line_out), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0), .Z (line_in), .CFLAG ()
  );

  IDDRX2F receiver (
    .D (line_in), .SCLK (system_clock), .ECLK (edge_clock), .RST (divider_reset), .ALIGNWD (1'b0),
    .Q3 (receive_word[3]), .Q2 (receive_word[2]), .Q1 (receive_word[1]), .Q0 (receive_word[0])
  );

  // Stand-alone delay line for the tap checks
  logic probe_in = 1'b0;
  logic probe_out;
  logic probe_loadn = 1'b1;
  logic probe_move = 1'b0;
  logic probe_direction = 1'b0;
  logic probe_flag;

  // The planted fault inverts DIRECTION on its way to the DELAYF.
  DELAYF #(.DEL_VALUE (10)) probe_delay (
    .A (probe_in), .LOADN (probe_loadn), .MOVE (probe_move), .DIRECTION (probe_direction ^ fault_delay_direction),
    .Z (probe_out), .CFLAG (probe_flag)
  );

  // Transport delay check: a tap of 2.5 ns with input edges 0.8 ns to 2 ns apart
  logic    transport_in = 1'b0;
  logic    transport_out;
  bit      transport_watch = 1'b0;
  realtime transport_sent [$];
  int      transport_landed = 0;
  int      transport_wrong = 0;

  DELAYF #(.DEL_VALUE (100)) transport_delay (
    .A (transport_in), .LOADN (1'b1), .MOVE (1'b0), .DIRECTION (1'b0), .Z (transport_out), .CFLAG ()
  );

  always @(transport_out)
    if (transport_watch) begin
      if (transport_sent.size() == 0)
        transport_wrong++;
      else begin
        realtime error;
        error = $realtime - transport_sent.pop_front() - 2.5;
        if (error > 0.001 || error < -0.001)
          transport_wrong++;
        transport_landed++;
      end
    end

  // Sampling window check: a second IDDRX2F whose data change a set time after every edge clock edge
  localparam int WINDOW_STREAM = 512;
  logic        window_data = 1'b0;
  logic [3:0]  window_word;
  logic [15:0] window_pattern = 16'h1d0f;
  realtime     window_offset = 0.833;
  bit          window_recording = 1'b0;
  bit          window_sent [WINDOW_STREAM];
  bit          window_received [WINDOW_STREAM];
  int          window_sent_count = 0;
  int          window_received_count = 0;

  IDDRX2F window_receiver (
    .D (window_data), .SCLK (system_clock), .ECLK (edge_clock), .RST (divider_reset), .ALIGNWD (1'b0),
    .Q3 (window_word[3]), .Q2 (window_word[2]), .Q1 (window_word[1]), .Q0 (window_word[0])
  );

  always @(edge_clock)
    if (window_recording) begin
      #(window_offset);
      window_pattern = {window_pattern[14:0],
                        window_pattern[15] ^ window_pattern[13] ^ window_pattern[12] ^ window_pattern[10]};
      window_data = window_pattern[0];
      if (window_sent_count < WINDOW_STREAM) begin
        window_sent[window_sent_count] = window_data;
        window_sent_count++;
      end
    end

  always @(posedge system_clock)
    if (window_recording && window_received_count + 4 <= WINDOW_STREAM) begin
      for (int i = 0; i < 4; i++)
        window_received[window_received_count + i] = window_word[i];
      window_received_count += 4;
    end

  // Fewest wrong bits over the lags that the receiver can add
  function automatic int window_errors();
    int fewest, wrong;
    fewest = WINDOW_STREAM;
    for (int lag = 0; lag < 16; lag++) begin
      wrong = 0;
      for (int i = 0; i + lag < window_received_count && i < window_sent_count - 16; i++)
        if (window_received[i + lag] != window_sent[i])
          wrong++;
      if (wrong < fewest)
        fewest = wrong;
    end
    return fewest;
  endfunction

  // Clock switches and gate
  logic other_clock = 1'b0;
  logic select_other = 1'b0;
  logic switched_low;
  logic switched_high;
  logic gate_enable = 1'b0;
  logic gated_clock;

  initial forever #10.57 other_clock = !other_clock;

  DCSC #(.DCSMODE ("NEG")) switch_low (
    .CLK0 (clock_50), .CLK1 (other_clock), .SEL0 (!select_other), .SEL1 (select_other), .MODESEL (1'b0),
    .DCSOUT (switched_low)
  );
  DCSC #(.DCSMODE ("POS")) switch_high (
    .CLK0 (clock_50), .CLK1 (other_clock), .SEL0 (!select_other), .SEL1 (select_other), .MODESEL (1'b0),
    .DCSOUT (switched_high)
  );
  DCCA gate (.CLKI (other_clock), .CE (gate_enable), .CLKO (gated_clock));

  // The planted faults watch a plain multiplexer instead of each DCSC, and a
  // plain AND gate instead of the DCCA.
  wire watched_low = fault_dcsc_mux ? (select_other ? other_clock : clock_50) : switched_low;
  wire watched_high = fault_dcsc_mux ? (select_other ? other_clock : clock_50) : switched_high;
  wire watched_gate = fault_dcca_and ? other_clock & gate_enable : gated_clock;

  // Pulse width monitors
  realtime shortest [4];
  realtime last_change [4];
  bit      watching = 1'b0;

  task automatic pulse(input int index);
    realtime width;
    width = $realtime - last_change[index];
    if (watching && last_change[index] >= 0.0 && width < shortest[index])
      shortest[index] = width;
    last_change[index] = $realtime;
  endtask

  always @(watched_low)  pulse(0);
  always @(watched_high) pulse(1);
  always @(watched_gate) pulse(2);
  always @(edge_clock)   pulse(3);

  task automatic clear_pulses();
    for (int i = 0; i < 4; i++) begin
      shortest[i] = 1.0e9;
      last_change[i] = -1.0;
    end
  endtask

  // PLL alignment monitor
  realtime last_link_edge = -1.0;
  realtime worst_alignment = 0.0;
  bit      alignment_watch = 1'b0;

  always @(posedge link_clock)
    last_link_edge = $realtime;

  // Every 300 MHz edge sits on a link edge or halfway to the next one.
  always @(posedge clock_300)
    if (alignment_watch) begin
      realtime offset, error;
      offset = $realtime - last_link_edge;
      error = offset < link_half_period / 2.0 ? offset : offset - 2.0 * link_half_period / 2.0;
      if (error < 0.0)
        error = -error;
      if (error > worst_alignment)
        worst_alignment = error;
    end

  // With equal CPHASE every 50 MHz edge sits on a 300 MHz edge. The planted
  // fault compares against a copy of the 300 MHz output delayed by 1 ns.
  realtime last_fast_edge = -1.0;
  realtime worst_output_offset = 0.0;
  logic    skewed_300 = 1'b0;

  always @(clock_300)
    skewed_300 <= #1.0 clock_300;

  always @(posedge clock_300)
    if (!fault_output_skew)
      last_fast_edge = $realtime;

  always @(posedge skewed_300)
    if (fault_output_skew)
      last_fast_edge = $realtime;

  always @(posedge clock_50)
    if (alignment_watch && $realtime - last_fast_edge > worst_output_offset)
      worst_output_offset = $realtime - last_fast_edge;

  // Loopback streams in time order
  localparam int STREAM = 2048;
  bit sent [STREAM];
  bit seen [STREAM];
  bit received [STREAM];
  int sent_count = 0;
  int seen_count = 0;
  int received_count = 0;
  bit recording = 1'b0;

  function automatic logic [15:0] advance_pattern(input logic [15:0] value);
    for (int i = 0; i < 4; i++)
      value = {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    return value;
  endfunction

  always @(posedge system_clock) begin
    if (recording && sent_count + 4 <= STREAM && received_count + 4 <= STREAM) begin
      for (int i = 0; i < 4; i++) begin
        sent[sent_count + i] = transmit_word[i];
        received[received_count + i] = receive_word[i];
      end
      sent_count += 4;
      received_count += 4;
    end
    pattern <= advance_pattern(pattern);
  end

  // An independent sampler on both edge clock edges
  always @(edge_clock)
    if (recording && seen_count < STREAM) begin
      seen[seen_count] = line_in;
      seen_count++;
    end

  // Lag in bits at which a stream repeats the sent one, or -1. Icarus needs
  // the loop to run out rather than return from inside it.
  function automatic int stream_lag(input bit from_receiver);
    int count, found;
    bit ok;
    count = from_receiver ? received_count : seen_count;
    found = -1;
    for (int lag = 0; lag < 64 && found < 0; lag++) begin
      ok = 1'b1;
      for (int i = 0; i + lag < count && i < sent_count; i++)
        if ((from_receiver ? received[i + lag] : seen[i + lag]) != sent[i])
          ok = 1'b0;
      if (ok)
        found = lag;
    end
    return found;
  endfunction

  // A test that stops making progress fails.
  initial begin
    #1000000;
    $display("FAIL timeout at %0t", $time);
    $display("ecp5_models: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "ecp5_models: timeout");
  end

  // Test sequence
  initial begin
    realtime lock_time, phase, edge_time, measured, period;
    int edges, phase_zero, phase_one, lag_seen, lag_received;

    clear_pulses();

    // Lock
    #50 pll_reset = 1'b0;
    wait_lock();
    check(pll_lock === 1'b1, "pll_lock", "LOCK did not rise within 3 us");
    lock_time = $realtime;
    @(posedge clock_50);
    phase = $realtime - lock_time;
    $display("pll_phase_ns %0.3f", phase);

    // Follow a drifting input, 0.3 % over 6 us
    alignment_watch = 1'b1;
    for (int step = 0; step < 300; step++) begin
      #20 link_half_period = link_half_period * 0.99999;
      if (fault_input_jump && step == 150)
        link_half_period = link_half_period * 0.97;
    end
    #200;
    alignment_watch = 1'b0;
    check(pll_lock === 1'b1 && worst_alignment < 0.010, "pll_follows_drift",
          $sformatf("LOCK %b, worst alignment %0.4f ns", pll_lock, worst_alignment));
    check(worst_output_offset < 0.002, "pll_outputs_aligned",
          $sformatf("50 MHz edges up to %0.4f ns after a 300 MHz edge", worst_output_offset));
    @(posedge clock_300);
    edge_time = $realtime;
    edges = 0;
    repeat (300) @(posedge clock_300) edges++;
    measured = ($realtime - edge_time) / edges;
    check(measured > link_half_period * 0.999 && measured < link_half_period * 1.001, "pll_output_period",
          $sformatf("300 MHz period %0.4f ns against %0.4f ns", measured, link_half_period));

    // Loss of the reference leaves the outputs running with LOCK low.
    link_running = 1'b0;
    #200;
    count_edges_300();
    check(pll_lock === 1'b0 && edges_300 == 20, "pll_loses_lock",
          $sformatf("LOCK %b with %0d output edges", pll_lock, edges_300));
    link_running = 1'b1;
    wait_lock();
    check(pll_lock === 1'b1, "pll_relock", "LOCK did not return");

    // A slow lock detector keeps LOCK high for 1 us after a stop, with the outputs running on
    pll.lock_hold_ns = fault_lock_hold_unset ? 0 : 1000;
    link_running = 1'b0;
    #900;
    count_edges_300();
    check(pll_lock === 1'b1 && edges_300 == 20, "pll_lock_held",
          $sformatf("LOCK %b with %0d output edges 900 ns after the stop", pll_lock, edges_300));
    #200;
    check(pll_lock === 1'b0, "pll_lock_hold_ends", "LOCK still high 1.2 us after the stop");
    pll.lock_hold_ns = 0;
    link_running = 1'b1;
    wait_lock();
    check(pll_lock === 1'b1, "pll_relock_after_hold", "LOCK did not return");

    // Divider start phase after each reset
    phase_zero = 0;
    phase_one = 0;
    for (int trial = 0; trial < 16; trial++) begin
      divider_reset = 1'b1;
      #20;
      @(negedge edge_clock);
      divider_reset = 1'b0;
      edges = 0;
      fork
        forever @(posedge edge_clock) edges++;
        @(posedge system_clock);
      join_any
      disable fork;
      if (trial == 0)
        $display("clkdivf_phase %0d", edges % 2);
      if (edges % 2 == 0)
        phase_zero++;
      else
        phase_one++;
    end
    check(phase_zero > 0 && phase_one > 0, "clkdivf_random_start",
          $sformatf("%0d resets started in phase 0 and %0d in phase 1", phase_zero, phase_one));

    // Loopback in the documented order
    repeat (8) @(posedge system_clock);
    recording = 1'b1;
    wait (sent_count >= STREAM - 16 && seen_count >= STREAM - 64);
    recording = 1'b0;
    lag_seen = stream_lag(1'b0);
    lag_received = stream_lag(1'b1);
    check(lag_seen >= 0, "oddr_d0_first", "the line does not carry D0 first in time");
    check(lag_received >= 0, "iddr_q0_first", "Q0 to Q3 do not hold the bits in time order");
    if (lag_seen >= 0 && lag_received >= 0)
      $display("loopback lag %0d bits on the line, %0d bits to the IDDRX2F output", lag_seen, lag_received);

    // Samples clean outside the setup and hold window and random inside it, the UI being 1.667 ns
    for (int trial = 0; trial < 5; trial++) begin
      int wrong;
      window_offset = trial == 0 ? 0.1 : trial == 1 ? 0.4 : trial == 2 ? 0.833 : trial == 3 ? 1.267 : 1.567;
      window_sent_count = 0;
      window_received_count = 0;
      @(posedge system_clock);
      window_recording = 1'b1;
      wait (window_sent_count >= WINDOW_STREAM && window_received_count + 4 > WINDOW_STREAM);
      window_recording = 1'b0;
      #5;
      wrong = window_errors();
      $display("iddr_window offset %0.3f ns: %0d of %0d bits wrong", window_offset, wrong, WINDOW_STREAM - 16);
      if (trial == 0 || trial == 4)
        check(wrong > WINDOW_STREAM / 10, "iddr_setup_hold_window",
              $sformatf("data changing %0.3f ns after the edges gave %0d wrong bits", window_offset, wrong));
      else
        check(wrong == 0, "iddr_clean_outside_window",
              $sformatf("data changing %0.3f ns after the edges gave %0d wrong bits", window_offset, wrong));
    end

    // One ALIGNWD pulse moves the divided clock by one edge clock cycle.
    @(posedge system_clock);
    edge_time = $realtime;
    @(negedge edge_clock);
    divider_align = 1'b1;
    @(negedge edge_clock);
    divider_align = 1'b0;
    repeat (4) @(posedge system_clock);
    measured = $realtime - edge_time;
    period = 2.0 * link_half_period;
    edges = $rtoi(measured / (period / 2.0) + 0.5);
    check(edges % 2 == 1, "clkdivf_alignwd_slip",
          $sformatf("four divided cycles took %0d edge clock cycles", edges));

    // Edge clock stop and restart
    clear_pulses();
    watching = 1'b1;
    #37 edge_stop = 1'b1;
    #50;
    edges = 0;
    fork
      forever @(posedge edge_clock) edges++;
      #30;
    join_any
    disable fork;
    #13 edge_stop = 1'b0;
    #50;
    watching = 1'b0;
    check(edges == 0 && shortest[3] > 1.6, "eclksyncb_stop",
          $sformatf("%0d edges while stopped, shortest pulse %0.3f ns", edges, shortest[3]));

    // Glitch-free clock switching and gating at random times
    clear_pulses();
    watching = 1'b1;
    for (int change = 0; change < 24; change++) begin
      #($urandom_range(400, 100) + $urandom_range(999) / 1000.0);
      select_other = !select_other;
      gate_enable = !gate_enable;
    end
    #200;
    watching = 1'b0;
    check(shortest[0] > 9.9, "dcsc_neg_no_runt", $sformatf("shortest pulse %0.3f ns", shortest[0]));
    check(shortest[1] > 9.9, "dcsc_pos_no_runt", $sformatf("shortest pulse %0.3f ns", shortest[1]));
    check(shortest[2] > 10.5, "dcca_no_runt", $sformatf("shortest pulse %0.3f ns", shortest[2]));
    select_other = 1'b1;
    #200;
    edge_time = $realtime;
    @(posedge switched_low);
    edge_time = $realtime;
    @(posedge switched_low);
    measured = $realtime - edge_time;
    check(measured > 21.1 && measured < 21.2, "dcsc_selects_clk1", $sformatf("period %0.3f ns", measured));

    // Delay taps
    probe_move_steps(1'b0, 5);
    measure_probe(measured);
    check(measured > 0.374 && measured < 0.376, "delayf_move_up", $sformatf("%0.4f ns at tap 15", measured));
    probe_move_steps(1'b1, 12);
    measure_probe(measured);
    check(measured > 0.074 && measured < 0.076, "delayf_move_down", $sformatf("%0.4f ns at tap 3", measured));
    probe_loadn = 1'b0;
    #5 probe_loadn = 1'b1;
    measure_probe(measured);
    check(measured > 0.249 && measured < 0.251, "delayf_load", $sformatf("%0.4f ns after LOADN", measured));
    probe_move_steps(1'b0, 130);
    measure_probe(measured);
    check(probe_flag === 1'b1 && measured > 3.174 && measured < 3.176, "delayf_top_flag",
          $sformatf("CFLAG %b at %0.4f ns", probe_flag, measured));

    // Transport delay with up to three edges in flight
    transport_watch = 1'b1;
    for (int i = 0; i < 200; i++) begin
      #(0.8 + $urandom_range(1200) / 1000.0);
      transport_sent.push_back($realtime);
      transport_in = !transport_in;
    end
    #5;
    transport_watch = 1'b0;
    check(transport_landed == 200 && transport_wrong == 0, "delayf_transport",
          $sformatf("%0d of 200 edges landed, %0d at the wrong time", transport_landed, transport_wrong));

    $display("ecp5_models: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "ecp5_models: %0d checks failed", failed);
    $finish;
  end

  // Edges of the 300 MHz output in 100 ns, up to 20
  task automatic count_edges_300();
    edges_300 = 0;
    fork
      repeat (20) @(posedge clock_300) edges_300++;
      #100;
    join_any
    disable fork;
  endtask

  task automatic wait_lock();
    fork
      @(posedge pll_lock);
      #3000;
    join_any
    disable fork;
  endtask

  task automatic probe_move_steps(input logic direction, input int steps);
    probe_direction = direction;
    repeat (steps) begin
      #2 probe_move = 1'b1;
      #2 probe_move = 1'b0;
    end
    #2;
  endtask

  task automatic measure_probe(output realtime delay);
    realtime start;
    #5;
    start = $realtime;
    probe_in = !probe_in;
    @(probe_out);
    delay = $realtime - start;
    #5;
  endtask

endmodule
