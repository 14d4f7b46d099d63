`timescale 1ns / 1ps
// Behavioural model of the ECP5 DELAYF
//
// Written from the ECP5 and ECP5-5G High-Speed I/O Interface technical note
// and the yosys and nextpnr primitive lists. The delay is 128 taps of 25 ps
// (an assumed tap size) as a transport delay. LOADN low loads DEL_VALUE, and each falling edge of
// MOVE steps one tap up with DIRECTION low or down with it high. CFLAG shows
// that the last step hit the end of the range.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  localparam real TAP_NS = 0.025;

  integer load_value;
  integer tap;
  logic   direction_taken;
  logic   delayed;

  // The calibrated modes start at tap 0 in this model.
  initial begin
    string text;
    text = string'(DEL_MODE);
    if (DEL_VALUE < 0 || DEL_VALUE > 127)
      $fatal(1, "%m: DEL_VALUE must be 0 to 127");
    load_value = text == "USER_DEFINED" ? DEL_VALUE : 0;
    tap = load_value;
    direction_taken = 1'b0;
    delayed = 1'b0;
  end

  always @(negedge MOVE or negedge LOADN)
    if (LOADN !== 1'b1) begin
      tap = load_value;
      direction_taken = 1'b0;
    end else begin
      direction_taken = DIRECTION;
      if (DIRECTION === 1'b0 && tap < 127)
        tap = tap + 1;
      else if (DIRECTION === 1'b1 && tap > 0)
        tap = tap - 1;
    end

  // Transport delay. The edges wait in a queue for one process that lands them, because Verilator evaluates
  // the right-hand side of "delayed <= #d A" only when the delay has run out, which loses every edge still in
  // flight. An edge never overtakes an earlier one, so after a step down it lands with the one before it.
  realtime landing_time[$];
  logic    landing_value[$];
  event    launched;

  always @(A) begin
    realtime landing;
    landing = $realtime + tap * TAP_NS;
    if (landing_time.size() != 0 && landing < landing_time[landing_time.size() - 1])
      landing = landing_time[landing_time.size() - 1];
    landing_time.push_back(landing);
    landing_value.push_back(A);
    -> launched;
  end

  /* verilator lint_off ZERODLY */
  // An edge due within half a picosecond lands at once, because Verilator resumes a process whose delay
  // rounds to zero only at the next event elsewhere.
  initial forever begin
    if (landing_time.size() == 0)
      @(launched);
    else begin
      if (landing_time[0] - $realtime >= 0.0005)
        #(landing_time[0] - $realtime);
      delayed = landing_value.pop_front();
      void'(landing_time.pop_front());
    end
  end
  /* verilator lint_on ZERODLY */

  assign Z = delayed;
  assign CFLAG = direction_taken ? tap == 0 : tap == 127;

endmodule
