// One PLL with 50 MHz and 150 MHz outputs, a slow path from the 50 MHz register through a kept chain of gates
// into the 150 MHz clock and a direct path back. A register pair on one clock gives the hold check its own
// clock to judge.
module phase_locked_two_clocks (
    input  wire        clock_pin,
    input  wire [11:0] mix,
    output wire        slow_out,
    output wire        direct_out
);
  wire core_source, link_source, core_clock, link_clock;

  EHXPLLL #(
      .CLKI_DIV(1),
      .CLKFB_DIV(3),
      .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"),
      .CLKOP_DIV(4),
      .CLKOP_CPHASE(3),
      .CLKOS_ENABLE("ENABLED"),
      .CLKOS_DIV(12),
      .CLKOS_CPHASE(11)
  ) pll (
      .CLKI(clock_pin),
      .CLKFB(link_source),
      .CLKOP(link_source),
      .CLKOS(core_source)
  );

  DCCA core_buffer (.CLKI(core_source), .CE(1'b1), .CLKO(core_clock));
  DCCA link_buffer (.CLKI(link_source), .CE(1'b1), .CLKO(link_clock));

  // Slow path: each gate is kept, so the chain stays twelve LUTs long
  reg core_register;
  always @(posedge core_clock) core_register <= mix[0];

  (* keep *) wire [12:0] chain;
  assign chain[0] = core_register;
  genvar i;
  for (i = 0; i < 12; i = i + 1) begin : gates
    (* keep *) LUT4 #(.INIT(16'h6666)) gate (.A(chain[i]), .B(mix[i]), .C(1'b0), .D(1'b0), .Z(chain[i+1]));
  end

  reg slow_capture, slow_register;
  always @(posedge link_clock) begin
    slow_capture <= chain[12];
    slow_register <= slow_capture;
  end
  assign slow_out = slow_register;

  // Direct path
  reg link_register;
  always @(posedge link_clock) link_register <= mix[1];

  reg direct_capture;
  always @(posedge core_clock) direct_capture <= link_register;
  assign direct_out = direct_capture;
endmodule
