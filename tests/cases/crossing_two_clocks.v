// Two clocks from pins, each on its own DCCA, with a two-flop synchronizer and a direct path between them
module crossing_two_clocks (
    input  wire clock_a_pin,
    input  wire clock_b_pin,
    input  wire data_in,
    output wire synchronized,
    output wire direct
);
  wire clock_a, clock_b;
  DCCA clock_a_buffer (.CLKI(clock_a_pin), .CE(1'b1), .CLKO(clock_a));
  DCCA clock_b_buffer (.CLKI(clock_b_pin), .CE(1'b1), .CLKO(clock_b));

  reg source;
  always @(posedge clock_a) source <= data_in;

  reg [1:0] sync_stages;
  always @(posedge clock_b) sync_stages <= {sync_stages[0], source};
  assign synchronized = sync_stages[1];

  reg direct_capture;
  always @(posedge clock_b) direct_capture <= source ^ data_in;
  assign direct = direct_capture;
endmodule
