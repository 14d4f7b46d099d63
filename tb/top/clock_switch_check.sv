`timescale 1ns / 1fs
// Clock loss: the link's logic on core_clk must already be in reset when core_clk leaves the link PLL, because the
// RX crossing register is captured asynchronously from then on and a torn capture would keep the previous flit's
// CRC verdict. The reset is checked one eth_clk cycle before the switch, which the asynchronous reset path from
// link_up easily makes.
module clock_switch_check (
  input logic eth_clk,
  input logic select_link,
  input logic link_core_reset_n
);

  logic    select_before = 1'b0;
  logic    reset_before_n = 1'b1;
  logic    started = 1'b0;
  longint  switches = 0;

  always @(posedge eth_clk) begin
    if (started && select_before && !select_link) begin
      switches++;
      if (reset_before_n)
        $error("clock switch: core_clk left the link PLL while the link's core-side logic was out of reset");
    end
    select_before = select_link;
    reset_before_n = link_core_reset_n;
    started <= 1'b1;
  end

  final
    $display("clock switch check: %0d switches from the link PLL to the local PLL", switches);

endmodule

bind cx_top clock_switch_check clock_switch (
    .eth_clk          (eth_clk),
    .select_link      (clocks.select_link),
    .link_core_reset_n(core.link.link_core_reset_n)
);
