`timescale 1ns / 1ps
// Behavioural model of the ECP5 EHXPLLL
//
// Written from the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide
// and the yosys and nextpnr primitive lists. We measure the phase detector
// input at every edge, lock after a run of stable periods, and place every
// output edge on a VCO half-cycle grid that each reference edge restarts, so
// the outputs follow a drifting input. Each lock slips the outputs by a whole
// number of reference periods drawn from +ecp5_seed, so an output slower than
// the reference can sit at any of its phases against the input, while the
// outputs keep the phases between them that CPHASE and FPHASE set. A lost or
// jumping reference drops LOCK and leaves the outputs free-running until the
// reference is stable again. LOCK falls at a jump, or within one and a half
// reference periods of a stop, unless lock_hold_ns (+ecp5_pll_lock_hold_ns) is
// set, in which case it stays high that long, as a slower lock detector would.
// Dynamic phase steps, standby and REFCLK are not modelled.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  `include "ecp5_model_random.svh"

  localparam integer IDLE = 0;
  localparam integer TRACKING = 1;
  localparam integer FREE_RUNNING = 2;

  // Reference cycles of settled output before LOCK rises
  localparam integer SETTLE_CYCLES = 8;

  function automatic integer output_divide(integer index);
    case (index)
      0:       return CLKOP_DIV;
      1:       return CLKOS_DIV;
      2:       return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // CPHASE and FPHASE are taken as delays in VCO cycles and eighths of one,
  // counted from a common start of the output dividers, so equal settings
  // align the outputs as ecppll writes them.
  function automatic integer output_eighths(integer index);
    case (index)
      0:       return 8 * CLKOP_CPHASE + CLKOP_FPHASE;
      1:       return 8 * CLKOS_CPHASE + CLKOS_FPHASE;
      2:       return 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
      default: return 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
    endcase
  endfunction

  // Icarus cannot compare string parameters of unequal length as constants,
  // so the feedback path and output enables are decoded once at run time.
  integer     feedback;
  integer     vco_per_reference;
  bit         external_feedback;
  logic [3:0] enabled;

  initial begin
    string path;
    string enable_text [4];
    path = string'(FEEDBK_PATH);
    enable_text[0] = string'(CLKOP_ENABLE);
    enable_text[1] = string'(CLKOS_ENABLE);
    enable_text[2] = string'(CLKOS2_ENABLE);
    enable_text[3] = string'(CLKOS3_ENABLE);
    for (int i = 0; i < 4; i++)
      enabled[i] = enable_text[i] == "ENABLED";
    external_feedback = path == "CLKOP" || path == "CLKOS" || path == "CLKOS2" || path == "CLKOS3";
    if (path == "CLKOP" || path == "INT_OP")
      feedback = 0;
    else if (path == "CLKOS" || path == "INT_OS")
      feedback = 1;
    else if (path == "CLKOS2" || path == "INT_OS2")
      feedback = 2;
    else if (path == "CLKOS3" || path == "INT_OS3")
      feedback = 3;
    else
      $fatal(1, "%m: FEEDBK_PATH %s is not modelled", path);
    vco_per_reference = CLKFB_DIV * output_divide(feedback);

    if (CLKI_DIV < 1 || CLKI_DIV > 128 || CLKFB_DIV < 1 || CLKFB_DIV > 128)
      $fatal(1, "%m: CLKI_DIV and CLKFB_DIV must be 1 to 128");
    for (int i = 0; i < 4; i++)
      if (output_divide(i) < 1 || output_divide(i) > 128)
        $fatal(1, "%m: output dividers must be 1 to 128");
    if (!enabled[feedback])
      $fatal(1, "%m: the feedback output %s is disabled", path);
  end

  // Lock state
  integer      mode;
  integer      lock_cycles;
  integer      input_count;
  integer      stable_periods;
  integer      settled_periods;
  int unsigned reference_edges;
  realtime     last_tick_time;
  realtime     reference_time;
  realtime     reference_period;
  realtime     half_period;
  logic        lock_level;
  logic        feedback_seen;
  logic        feedback_warned;
  int          lock_hold_ns /*verilator public_flat_rw*/;
  bit          lock_holding;
  realtime     lock_release_time;

  // Output grid
  integer      position [4];
  integer      start_position [4];
  realtime     output_delay [4];
  logic [3:0]  grid;
  logic [3:0]  delayed;
  event        period_start;

  initial begin
    model_random_start($sformatf("%m"));
    lock_cycles = 64;
    void'($value$plusargs("ecp5_pll_lock_cycles=%d", lock_cycles));
    lock_hold_ns = 0;
    void'($value$plusargs("ecp5_pll_lock_hold_ns=%d", lock_hold_ns));
    lock_holding = 1'b0;
    lock_release_time = 0.0;
    mode = IDLE;
    input_count = model_random_below(CLKI_DIV);
    stable_periods = 0;
    settled_periods = 0;
    reference_edges = 0;
    last_tick_time = 0.0;
    reference_time = -1.0;
    reference_period = 0.0;
    half_period = 1.0;
    lock_level = 1'b0;
    feedback_seen = 1'b0;
    feedback_warned = 1'b0;
    grid = 4'b0000;
  end

  function automatic integer greatest_common(integer a, integer b);
    integer remainder;
    while (b != 0) begin
      remainder = a % b;
      a = b;
      b = remainder;
    end
    return a;
  endfunction

  // Phases for a new lock, slipped by a random whole number of reference
  // periods so that the feedback output stays on the reference edges
  task automatic choose_phases();
    integer least_common, shift, eighths, divide, feedback_eighths;
    least_common = vco_per_reference;
    for (int i = 0; i < 4; i++)
      if (enabled[i])
        least_common = least_common / greatest_common(least_common, output_divide(i)) * output_divide(i);
    shift = vco_per_reference * model_random_below(least_common / vco_per_reference);
    feedback_eighths = output_eighths(feedback);
    for (int i = 0; i < 4; i++) begin
      divide = output_divide(i);
      eighths = output_eighths(i) - feedback_eighths + 8 * (shift % divide);
      eighths = ((eighths % (8 * divide)) + 8 * divide) % (8 * divide);
      start_position[i] = (2 * divide - eighths / 4) % (2 * divide);
      output_delay[i] = (eighths % 4) / 8.0;
    end
  endtask

  // Reference edges
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      mode = IDLE;
      lock_level = 1'b0;
      lock_holding = 1'b0;
      stable_periods = 0;
      reference_time = -1.0;
      input_count = model_random_below(CLKI_DIV);
    end else begin
      input_count = input_count + 1;
      if (input_count >= CLKI_DIV) begin
        input_count = 0;
        reference_edge();
      end
    end
  end

  task automatic reference_edge();
    realtime now, period;
    bit stable;
    now = $realtime;
    stable = 1'b0;
    if (reference_time >= 0.0) begin
      period = now - reference_time;
      stable = reference_period > 0.0 &&
               period > 0.99 * reference_period && period < 1.01 * reference_period;
      reference_period = period;
    end
    reference_time = now;
    stable_periods = stable ? stable_periods + 1 : 0;

    if (mode == TRACKING && !stable) begin
      lose_reference();
    end else if (mode == TRACKING) begin
      half_period = reference_period / (2 * vco_per_reference);
      reference_edges = reference_edges + 1;
      check_feedback();
      if (settled_periods < SETTLE_CYCLES)
        settled_periods = settled_periods + 1;
      else
        lock_level = 1'b1;
      half_tick();
      -> period_start;
    end else if (stable_periods >= lock_cycles) begin
      // A new lock restarts the grid on this edge at a fresh phase.
      half_period = reference_period / (2 * vco_per_reference);
      check_vco();
      choose_phases();
      mode = TRACKING;
      settled_periods = 0;
      lock_holding = 1'b0;
      reference_edges = reference_edges + 1;
      grid = 4'b0000;
      for (int i = 0; i < 4; i++)
        position[i] = start_position[i];
      half_tick();
      -> period_start;
    end
  endtask

  // One VCO half cycle on every output
  task automatic half_tick();
    for (int i = 0; i < 4; i++) begin
      if (position[i] == 0)
        grid[i] = enabled[i];
      else if (position[i] == output_divide(i))
        grid[i] = 1'b0;
      position[i] = (position[i] + 1) % (2 * output_divide(i));
    end
    last_tick_time = $realtime;
  endtask

  task automatic check_vco();
    realtime vco_frequency;
    vco_frequency = 1000.0 / (2.0 * half_period);
    if (vco_frequency < 400.0 || vco_frequency > 800.0)
      $error("%m: VCO at %0.1f MHz is outside 400 MHz to 800 MHz", vco_frequency);
  endtask

  // An external feedback path must actually carry the feedback clock.
  always @(posedge CLKFB)
    feedback_seen = 1'b1;

  task automatic check_feedback();
    if (external_feedback && lock_level && !feedback_seen && !feedback_warned) begin
      $error("%m: CLKFB has no edges, connect it to %s", string'(FEEDBK_PATH));
      feedback_warned = 1'b1;
    end
    feedback_seen = 1'b0;
  endtask

  // The rest of each reference period, timed from its first edge
  /* verilator lint_off ZERODLY */
  initial forever begin
    int unsigned edges;
    @(period_start);
    edges = reference_edges;
    for (int tick = 1; tick < 2 * vco_per_reference; tick++) begin
      #(half_period);
      if (mode != TRACKING || reference_edges != edges)
        break;
      half_tick();
    end
  end

  // A reference that stops is noticed within one and a half periods.
  initial forever begin
    int unsigned edges;
    if (mode == TRACKING) begin
      edges = reference_edges;
      #(1.5 * reference_period);
      if (mode == TRACKING && reference_edges == edges)
        lose_reference();
    end else
      wait (mode == TRACKING);
  end

  // A stopped or jumping reference leaves the outputs free-running, and LOCK falls at once or after the hold
  task automatic lose_reference();
    mode = FREE_RUNNING;
    if (lock_hold_ns > 0 && lock_level && !lock_holding) begin
      lock_release_time = $realtime + lock_hold_ns;
      lock_holding = 1'b1;
    end else if (lock_hold_ns <= 0) begin
      lock_level = 1'b0;
    end
  endtask

  // Held LOCK after a loss
  initial forever begin
    wait (lock_holding);
    while (lock_holding && $realtime < lock_release_time)
      #(lock_release_time - $realtime);
    if (lock_holding) begin
      lock_holding = 1'b0;
      lock_level = 1'b0;
    end
  end

  // Free running, the grid carries on at the last VCO period
  initial forever begin
    realtime next_tick;
    wait (mode == FREE_RUNNING);
    next_tick = last_tick_time + half_period;
    while (next_tick <= $realtime)
      next_tick = next_tick + half_period;
    #(next_tick - $realtime);
    while (mode == FREE_RUNNING) begin
      half_tick();
      #(half_period);
    end
  end

  // Fine phase as a transport delay on each output
  for (genvar i = 0; i < 4; i++) begin : outputs
    always @(grid[i])
      delayed[i] <= #(output_delay[i] * 2.0 * half_period) grid[i];
  end
  /* verilator lint_on ZERODLY */

  wire running = mode != IDLE && !RST;

  assign CLKOP    = delayed[0] & running;
  assign CLKOS    = delayed[1] & running;
  assign CLKOS2   = delayed[2] & running;
  assign CLKOS3   = delayed[3] & running;
  assign CLKINTFB = delayed[feedback] & running;
  assign LOCK     = lock_level;
  assign INTLOCK  = lock_level;
  assign REFCLK   = 1'b0;

endmodule
