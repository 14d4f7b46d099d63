`timescale 1ns / 1fs
// Faults of one clock domain that the board cannot cause on its own, bound into the top-level testbench
module domain_faults;

  // Controls from Python
  logic        core_reset_hold /*verilator public_flat_rw*/;
  logic        core_clock_stop /*verilator public_flat_rw*/;
  logic [31:0] host_reset_count /*verilator public_flat_rw*/;
  logic [31:0] host_reset_cycles /*verilator public_flat_rw*/;
  logic        host_reset_until_frame /*verilator public_flat_rw*/;
  logic [31:0] host_reset_done /*verilator public_flat_rw*/;
  logic        host_reset_active /*verilator public_flat_rw*/;
  logic        host_reset_waiting /*verilator public_flat_rw*/;
  logic [63:0] host_reset_end_fs /*verilator public_flat_rw*/;

  initial begin
    core_reset_hold = 1'b0;
    core_clock_stop = 1'b0;
    host_reset_count = '0;
    host_reset_cycles = 32'd16;
    host_reset_until_frame = 1'b0;
    host_reset_done = '0;
    host_reset_active = 1'b0;
    host_reset_waiting = 1'b0;
    host_reset_end_fs = '0;
  end

  // Core held in reset: the core's own reset input, which its registers and trace take as well
  always @(core_reset_hold)
    if (core_reset_hold)
      force cx_top_harness.dut.core.core_reset_n = 1'b0;
    else
      release cx_top_harness.dut.core.core_reset_n;

  // Core clock stopped low. It stops after a falling edge and restarts after a falling edge of the running clock,
  // so no short pulse reaches the core.
  always @(core_clock_stop) begin
    @(negedge cx_top_harness.dut.core_clk);
    if (core_clock_stop)
      force cx_top_harness.dut.core.core_clk = 1'b0;
    else
      release cx_top_harness.dut.core.core_clk;
  end

  // Host-port reset alone: both of the port's resets, asserted after an eth_clk edge. With
  // host_reset_until_frame set, the reset holds until the PHY drives the first preamble nibble of its next frame
  // and ends just before the receive clock edge that samples it, which is then the port's first cycle out of reset.
  int host_reset_taken = 0;

  always @(host_reset_count) begin
    if (host_reset_count != 32'(host_reset_taken)) begin
      host_reset_taken = int'(host_reset_count);
      @(posedge cx_top_harness.dut.eth_clk);
      #1;
      host_reset_active = 1'b1;
      force cx_top_harness.dut.core.eth_reset_n = 1'b0;
      force cx_top_harness.dut.core.eth_rx_reset_n = 1'b0;
      repeat (host_reset_cycles) @(posedge cx_top_harness.dut.eth_clk);
      if (host_reset_until_frame) begin
        host_reset_waiting = 1'b1;
        @(posedge cx_top_harness.eth_rx_ctl);
        host_reset_waiting = 1'b0;
      end else
        #1;
      release cx_top_harness.dut.core.eth_reset_n;
      release cx_top_harness.dut.core.eth_rx_reset_n;
      host_reset_end_fs = 64'($realtime * 1.0e6);
      host_reset_active = 1'b0;
      host_reset_done = host_reset_done + 32'd1;
    end
  end

endmodule

bind cx_top_harness domain_faults faults ();
