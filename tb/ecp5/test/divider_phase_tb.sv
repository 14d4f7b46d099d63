`timescale 1ns / 1ps
// Test of the divider phase detector over the lag sweep, and of the probe phase that cx_clocking sets
module divider_phase_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  localparam realtime CORE_PERIOD = 20.0;
  localparam realtime EDGE_PERIOD = CORE_PERIOD / 6.0;
  localparam realtime DIVIDED_PERIOD = CORE_PERIOD / 3.0;
  localparam realtime PROBE_OFFSET = 2.5;

  // Probe clock on the core grid
  // Every edge is placed at an absolute time on the 20 ns grid, so rounding to the picosecond never accumulates.
  realtime probe_phase;
  int      settle_probe_cycles;
  logic    probe_clk = 1'b0;

  initial begin
    int phase_ps;
    phase_ps = 2500;
    void'($value$plusargs("probe_phase_ps=%d", phase_ps));
    settle_probe_cycles = 16;
    void'($value$plusargs("settle_probe_cycles=%d", settle_probe_cycles));
    probe_phase = phase_ps / 1000.0;
    $display("probe_phase_ns %0.3f", probe_phase);
    for (int n = 1; ; n++) begin
      #(n * CORE_PERIOD + probe_phase - $realtime) probe_clk = 1'b1;
      #(n * CORE_PERIOD + probe_phase + CORE_PERIOD / 2.0 - $realtime) probe_clk = 1'b0;
    end
  end

  // Detector under test
  logic divided_clk = 1'b0;
  logic phase_good;
  logic phase_bad;

  cx_divider_phase detector (
    .divided_clk (divided_clk),
    .probe_clk   (probe_clk),
    .phase_good  (phase_good),
    .phase_bad   (phase_bad)
  );

  // Verdict edges
  int good_rises = 0;
  int good_falls = 0;
  int bad_rises = 0;
  int bad_falls = 0;
  int both_high = 0;

  always @(posedge phase_good) good_rises++;
  always @(negedge phase_good) good_falls++;
  always @(posedge phase_bad) bad_rises++;
  always @(negedge phase_bad) bad_falls++;
  always @(phase_good or phase_bad) if (phase_good && phase_bad) both_high++;

  task automatic drive_divided(input realtime first_edge, input int edges);
    for (int i = 0; i < edges; i++) begin
      #(first_edge + i * DIVIDED_PERIOD - $realtime) divided_clk = 1'b1;
      #(first_edge + (i + 0.5) * DIVIDED_PERIOD - $realtime) divided_clk = 1'b0;
    end
  endtask

  function automatic realtime next_probe_rise(input realtime after);
    realtime rise;
    rise = $floor((after - probe_phase) / CORE_PERIOD) * CORE_PERIOD + probe_phase;
    while (rise <= after)
      rise = rise + CORE_PERIOD;
    return rise;
  endfunction

  // One run of the divided clock after a stop shorter than a verdict
  // The clock starts on edge start_edge (0 to 2) of its phase in a core cycle, lag_ns late, and the verdict is due
  // settle_probe_cycles (16) probe cycles after the next probe rising edge. The verdict of the other phase may
  // linger from the run before but must never rise.
  localparam int STOP_PROBE_CYCLES = 6;
  localparam int RUN_PROBE_CYCLES = 48;

  task automatic run_phase(input bit accepted, input realtime lag_ns, input int start_edge, output string error);
    realtime grid, first_edge, deadline, finish;
    int wrong_rises_start, right_falls_deadline;
    bit right, wrong;

    error = "";
    grid = $ceil(($realtime + STOP_PROBE_CYCLES * CORE_PERIOD) / CORE_PERIOD) * CORE_PERIOD;
    first_edge = grid + (accepted ? EDGE_PERIOD : 0.0) + start_edge * DIVIDED_PERIOD + lag_ns;
    deadline = next_probe_rise(first_edge) + settle_probe_cycles * CORE_PERIOD;
    finish = first_edge + RUN_PROBE_CYCLES * CORE_PERIOD;

    #(first_edge - $realtime);
    wrong_rises_start = accepted ? bad_rises : good_rises;
    fork
      drive_divided(first_edge, 3 * RUN_PROBE_CYCLES);
      begin
        #(deadline + 0.1 - $realtime);
        right = accepted ? phase_good : phase_bad;
        wrong = accepted ? phase_bad : phase_good;
        right_falls_deadline = accepted ? good_falls : bad_falls;
        if (!right || wrong)
          error = $sformatf("start edge %0d: good %b bad %b %0.1f ns after the divided clock started",
                            start_edge, phase_good, phase_bad, deadline + 0.1 - first_edge);
        #(finish - $realtime);
        if (error == "" && (accepted ? good_falls : bad_falls) != right_falls_deadline)
          error = $sformatf("start edge %0d: the %s verdict fell after it had settled", start_edge,
                            accepted ? "good" : "bad");
        if (error == "" && (accepted ? bad_rises : good_rises) != wrong_rises_start)
          error = $sformatf("start edge %0d: the %s verdict rose during the run", start_edge,
                            accepted ? "bad" : "good");
      end
    join
  endtask

  // Lag sweep
  // The lags cover the windows of the probe samplers, -0.83 ns to 2.5 ns, with -0.8 ns and 0.8 ns for the
  // primary clock skew and the PLL phase error around a path of no delay.
  localparam int LAGS = 9;
  localparam int LAG_PS [LAGS] = '{-800, -750, -500, 0, 500, 800, 1000, 2000, 2400};

  bit sweep_done = 1'b0;

  initial begin
    string error, first_error [2];
    int runs_failed [2];

    #(CORE_PERIOD);
    for (int lag = 0; lag < LAGS; lag++) begin
      runs_failed = '{0, 0};
      first_error = '{"", ""};

      // Accepted and rejected runs alternate, so each verdict must also replace the other one
      for (int start_edge = 0; start_edge < 3; start_edge++)
        for (int phase = 0; phase < 2; phase++) begin
          run_phase(phase == 0, LAG_PS[lag] / 1000.0, start_edge, error);
          if (error != "") begin
            runs_failed[phase]++;
            if (first_error[phase] == "")
              first_error[phase] = error;
          end
        end

      for (int phase = 0; phase < 2; phase++)
        check(runs_failed[phase] == 0, $sformatf("%s_lag_%0dps", phase == 0 ? "accepted" : "rejected", LAG_PS[lag]),
              $sformatf("%0d of 3 runs wrong, %s", runs_failed[phase], first_error[phase]));
    end
    check(both_high == 0, "verdicts_exclusive", $sformatf("good and bad both high %0d times", both_high));

    // Stopped divided clock, reported only
    // Its samples always agree, so phase_good rises. cx_divider_align reads the verdict only with the edge clock
    // running again.
    #(40 * CORE_PERIOD);
    $display("NOTE divided clock stopped for 40 probe cycles: phase_good %b phase_bad %b", phase_good, phase_bad);
    sweep_done = 1'b1;
  end

  // Probe phase in cx_clocking, measured on the EHXPLLL model, and the divider alignment loop around it
  logic osc_clk = 1'b0;
  logic link_rx_clock = 1'b0;
  logic board_reset_n = 1'b0;
  logic rx_sclk, tx_sclk, core_clk, link_clock_ready;

  initial forever #4.0 osc_clk = !osc_clk;

  initial begin
    for (int n = 1; ; n++)
      #(n * EDGE_PERIOD / 2.0 - $realtime) link_rx_clock = !link_rx_clock;
  end

  initial #100.0 board_reset_n = 1'b1;

  cx_clocking #(
    .LOCK_CYCLES (64)
  ) clocks (
    .osc_clk             (osc_clk),
    .board_reset_n       (board_reset_n),
    .link_rx_clock       (link_rx_clock),
    .eth_rx_clk          (osc_clk),
    .eth_clk             (),
    .eth_reset_n         (),
    .eth_rx_reset_n      (),
    .rx_eclk             (),
    .rx_sclk             (rx_sclk),
    .rx_gear_reset       (),
    .rx_reset_n          (),
    .tx_eclk_upper       (),
    .tx_eclk_lower       (),
    .tx_sclk             (tx_sclk),
    .tx_gear_reset       (),
    .tx_reset_n          (),
    .core_clk            (core_clk),
    .core_reset_n        (),
    .sdram_clk           (),
    .sdram_pin_clk       (),
    .sdram_reset_n       (),
    .link_pll_locked     (),
    .core_on_local_clock (),
    .link_clock_ready    (link_clock_ready),
    .clock_loss          ()
  );

  realtime core_pll_rise = -1.0;
  realtime core_rise = -1.0;

  always @(posedge clocks.link_core_clk) core_pll_rise = $realtime;
  always @(posedge core_clk) core_rise = $realtime;

  // Offset of each edge from the latest edge of a reference, worst values over a window
  realtime probe_pll_low = 1.0e9, probe_pll_high = -1.0e9;
  realtime probe_core_low = 1.0e9, probe_core_high = -1.0e9;
  realtime rx_low = 1.0e9, rx_high = -1.0e9, tx_low = 1.0e9, tx_high = -1.0e9;
  bit measuring = 1'b0;

  // Divided-clock offsets are taken modulo one divided period
  function automatic realtime divided_offset(input realtime edge_time);
    realtime offset;
    offset = edge_time - core_rise;
    return offset - $floor(offset / DIVIDED_PERIOD) * DIVIDED_PERIOD;
  endfunction

  always @(posedge clocks.probe_clk)
    if (measuring) begin
      realtime offset;
      offset = $realtime - core_pll_rise;
      if (offset < probe_pll_low) probe_pll_low = offset;
      if (offset > probe_pll_high) probe_pll_high = offset;
      offset = $realtime - core_rise;
      if (offset < probe_core_low) probe_core_low = offset;
      if (offset > probe_core_high) probe_core_high = offset;
    end

  always @(posedge rx_sclk)
    if (measuring) begin
      realtime offset;
      offset = divided_offset($realtime);
      if (offset < rx_low) rx_low = offset;
      if (offset > rx_high) rx_high = offset;
    end

  always @(posedge tx_sclk)
    if (measuring) begin
      realtime offset;
      offset = divided_offset($realtime);
      if (offset < tx_low) tx_low = offset;
      if (offset > tx_high) tx_high = offset;
    end

  // No edge seen leaves low above high
  function automatic bit near(input realtime low, input realtime high, input realtime target);
    return low <= high && low > target - 0.005 && high < target + 0.005;
  endfunction

  // Each try of the alignment loop pulses the divider reset
  int rx_tries = 0;
  int tx_tries = 0;

  always @(negedge clocks.rx_gear_reset) rx_tries++;
  always @(negedge clocks.tx_gear_reset) tx_tries++;

  bit clocking_done = 1'b0;

  initial begin
    realtime ready_time;
    ready_time = 0.0;
    fork
      begin
        wait (link_clock_ready);
        ready_time = $realtime;
      end
      #(40_000.0);
    join_any
    check(link_clock_ready, "link_clock_ready",
          "the link clocks were not aligned and switched in within 40 us");
    $display("link_clock_ready_ns %0.1f", ready_time);
    $display("alignment_tries rx %0d tx %0d", rx_tries, tx_tries);

    // Without a link clock nothing is measured and the checks below fail
    #(10 * CORE_PERIOD);
    measuring = link_clock_ready;
    #(50 * CORE_PERIOD);
    measuring = 1'b0;
    $display("probe_after_clkos2_ns %0.3f %0.3f", probe_pll_low, probe_pll_high);
    $display("probe_after_core_ns %0.3f %0.3f", probe_core_low, probe_core_high);
    $display("rx_sclk_after_core_ns %0.3f %0.3f", rx_low, rx_high);
    $display("tx_sclk_after_core_ns %0.3f %0.3f", tx_low, tx_high);
    check(near(probe_pll_low, probe_pll_high, PROBE_OFFSET), "probe_pll_offset",
          $sformatf("CLKOS3 rises %0.3f to %0.3f ns after CLKOS2, not %0.3f ns", probe_pll_low, probe_pll_high,
                    PROBE_OFFSET));
    check(near(probe_core_low, probe_core_high, PROBE_OFFSET), "probe_core_offset",
          $sformatf("the probe rises %0.3f to %0.3f ns after core_clk, not %0.3f ns", probe_core_low,
                    probe_core_high, PROBE_OFFSET));
    check(near(rx_low, rx_high, EDGE_PERIOD), "rx_sclk_aligned",
          $sformatf("rx_sclk rises %0.3f to %0.3f ns after a core edge, not one eclk", rx_low, rx_high));
    check(near(tx_low, tx_high, EDGE_PERIOD), "tx_sclk_aligned",
          $sformatf("tx_sclk rises %0.3f to %0.3f ns after a core edge, not one eclk", tx_low, tx_high));
    clocking_done = 1'b1;
  end

  initial begin
    wait (sweep_done && clocking_done);
    $display("divider_phase_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "%0d checks failed", failed);
    $finish;
  end

endmodule
