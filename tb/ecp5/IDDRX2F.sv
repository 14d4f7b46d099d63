`timescale 1ns / 1ps
// Behavioural model of the ECP5 IDDRX2F
//
// Written from the ECP5 and ECP5-5G High-Speed I/O Interface technical note
// and the yosys and nextpnr primitive lists. D is sampled on both ECLK edges,
// and each SCLK rising edge presents the four bits taken before the last ECLK
// falling edge, the first of them in time on Q0. The word boundary follows the
// SCLK phase, so word alignment is done by slipping the CLKDIVF, and ALIGNWD
// is not modelled. A D change less than SETUP_NS before or HOLD_NS after an
// ECLK edge leaves that sample random, drawn from +ecp5_seed.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  `include "ecp5_model_random.svh"

  // Sampling window, assumed: the 0.32 ns of setup and of hold that the ECP5 and ECP5-5G High-Speed I/O
  // Interface technical note gives for a centred GDDRX2 receive interface at 400 MHz, taken here for the cell
  // itself.
  localparam real SETUP_NS = 0.32;
  localparam real HOLD_NS = 0.32;

  // Samples with the newest in bit 0
  logic [3:0] history;
  logic [3:0] snapshot;
  logic [3:0] word;
  realtime    data_time;
  realtime    edge_time;
  logic       edge_falling;

  initial begin
    model_random_start($sformatf("%m"));
    history = 4'b0000;
    snapshot = 4'b0000;
    word = 4'b0000;
    data_time = -1.0e6;
    edge_time = -1.0e6;
    edge_falling = 1'b0;
  end

  function automatic logic sample();
    if ($realtime - data_time < SETUP_NS)
      return 1'(model_random_below(2));
    return D;
  endfunction

  always @(ECLK or posedge RST) begin
    if (RST) begin
      history = 4'b0000;
      snapshot = 4'b0000;
    end else if (ECLK === 1'b1) begin
      history = {history[2:0], sample()};
      edge_time = $realtime;
      edge_falling = 1'b0;
    end else if (ECLK === 1'b0) begin
      history = {history[2:0], sample()};
      snapshot = history;
      edge_time = $realtime;
      edge_falling = 1'b1;
    end
  end

  // A change inside the hold time spoils the sample already taken
  always @(D) begin
    data_time = $realtime;
    if ($realtime - edge_time < HOLD_NS && !RST) begin
      history[0] = 1'(model_random_below(2));
      if (edge_falling)
        snapshot[0] = history[0];
    end
  end

  always @(posedge SCLK or posedge RST)
    if (RST)
      word <= 4'b0000;
    else begin
      if (ECLK !== 1'b1)
        $error("%m: SCLK must rise with ECLK");
      word <= snapshot;
    end

  assign Q0 = word[3];
  assign Q1 = word[2];
  assign Q2 = word[1];
  assign Q3 = word[0];

endmodule
