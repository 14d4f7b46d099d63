// A register chain on a global clock feeding a register whose clock is gated in fabric, so that its clock
// arrives nanoseconds late and the short path from the chain breaks hold
module bad_hold_gated_clock (
    input  wire clock_pin,
    input  wire gate,
    input  wire data_in,
    output wire captured,
    output wire chain_out
);
  wire clock;
  DCCA clock_buffer (.CLKI(clock_pin), .CE(1'b1), .CLKO(clock));

  reg [7:0] chain;
  always @(posedge clock) chain <= {chain[6:0], data_in};
  assign chain_out = chain[7];

  wire gated_clock = clock_pin & gate;
  reg late_capture;
  always @(posedge gated_clock) late_capture <= chain[7];
  assign captured = late_capture;
endmodule
