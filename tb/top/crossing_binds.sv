`timescale 1ns / 1ps
// Crossing checks bound into the FPGA top level

// Phase-locked crossings between core_clk and the link clocks. The link edges fall one eclk after a core edge, so
// each source moves a fixed time before and after the destination edge that captures it. Every window below is
// that time less the specification's PLL phase error of 0.5 ns.
// The phase lock holds only while the link PLL follows the forwarded clock. From a stop of that clock until the
// clock-loss sequence resets the link domains the crossings have no phase relation and their words are dropped, so
// a change is judged only while the tester's clock runs.
bind cx_link crossing_hold_check #(
  .WIDTH    (1 + 5 + 256 + 1 + 1 + 1 + 1 + 1 + 4 + 2),
  .BEFORE_NS(16.667 - 0.5),
  .AFTER_NS (3.333 - 0.5)
) rx_crossing_check (
  .destination_clock(core_clk),
  .enable           (link_core_reset_n),
  .judge            (rx.reset_n && cx_top_harness.tester.clock_enable),
  .source           ({cross_valid, cross_index, cross_data, cross_framed, cross_failed, cross_crc_good, cross_loss,
                      cross_epoch, cross_align_delay, cross_capture_lag})
);

// The core beat is sampled on every link edge
bind cx_link crossing_hold_check #(.BEFORE_NS(3.333 - 0.5), .AFTER_NS(3.333 - 0.5)) rx_beat_check (
  .destination_clock(rx_sclk), .enable(rx.reset_n), .judge(link_core_reset_n && cx_top_harness.tester.clock_enable), .source(core_beat)
);
bind cx_link crossing_hold_check #(.BEFORE_NS(3.333 - 0.5), .AFTER_NS(3.333 - 0.5)) tx_beat_check (
  .destination_clock(tx_sclk), .enable(!tx.reset), .judge(link_core_reset_n && cx_top_harness.tester.clock_enable), .source(core_beat)
);

bind cx_link crossing_hold_check #(
  .BEFORE_NS(10.0 - 0.5),
  .AFTER_NS (10.0 - 0.5)
) rx_epoch_check (
  .destination_clock(rx_sclk),
  .enable           (rx.reset_n && rx.phase_valid && rx.phase == 2'd0),
  .judge            (link_core_reset_n && cx_top_harness.tester.clock_enable),
  .source           (train_epoch)
);

// TX control is taken on the second link edge after a core edge, the words on the third
bind cx_link crossing_hold_check #(
  .WIDTH    (1 + 5 + 2 + 5 + 1 + 2 + 6),
  .BEFORE_NS(10.0 - 0.5),
  .AFTER_NS (10.0 - 0.5)
) tx_control_check (
  .destination_clock(tx_sclk),
  .enable           (!tx.reset && tx.take),
  .judge            (link_core_reset_n && cx_top_harness.tester.clock_enable),
  .source           ({t_valid, t_index, t_kind, t_slot, t_frame_start, t_mode, t_delay})
);

bind cx_link crossing_hold_check #(
  .WIDTH    (256),
  .BEFORE_NS(16.667 - 0.5),
  .AFTER_NS (3.333 - 0.5)
) tx_data_check (
  .destination_clock(tx_sclk),
  .enable           (!tx.reset && tx.hold_load != 2'd0),
  .judge            (link_core_reset_n && cx_top_harness.tester.clock_enable),
  .source           (t_data)
);

// Planted fault for the checks above, with +crossing_fault_late_load: the RX crossing register loads one link
// cycle late, one eclk before the core edge that takes it
module crossing_fault_late_load (
  input logic       rx_sclk,
  input logic       phase_valid,
  input logic [1:0] phase
);

  logic late_load = 1'b0;

  always @(posedge rx_sclk)
    late_load <= phase_valid && phase == 2'd2;

  initial
    if ($test$plusargs("crossing_fault_late_load")) begin
      $display("crossing_fault_late_load: the RX crossing register loads one link cycle late");
      force cx_top_harness.dut.core.link.rx.load = late_load;
    end

endmodule

bind cx_link_rx crossing_fault_late_load late_load_fault (
  .rx_sclk    (rx_sclk),
  .phase_valid(phase_valid),
  .phase      (phase)
);

// Level synchronizers, each judged while its source is out of reset. A toggle or a Gray pointer holds by
// construction and is not checked here.
bind cx_core synchronizer_hold_check core_reset_hold_check (
  .clock(core_clk), .judge(eth_reset_n), .data(core_reset_hold_synchronizer.data_in)
);
bind cx_core synchronizer_hold_check core_reset_acknowledge_check (
  .clock(eth_clk), .judge(eth_reset_n), .data(core_reset_acknowledge_synchronizer.data_in)
);
bind cx_core synchronizer_hold_check core_in_reset_check (
  .clock(eth_clk), .judge(core_logic_reset_n), .data(core_in_reset_synchronizer.data_in)
);
bind cx_host_registers synchronizer_hold_check #(.WIDTH(2)) status_check (
  .clock(clock), .judge(cx_top_harness.dut.core.power_reset_n), .data(status_sync.data_in)
);
bind cx_host_registers synchronizer_hold_check acknowledge_check (
  .clock(clock), .judge(cx_top_harness.dut.core.register_bridge.reset_n), .data(acknowledge_sync.data_in)
);
bind cx_register_bridge_core synchronizer_hold_check request_check (
  .clock(clock), .judge(cx_top_harness.dut.core.host_port.registers.reset_n), .data(request_sync.data_in)
);
bind cx_sdram_bridge synchronizer_hold_check #(.WIDTH(2)) core_to_sdram_check (
  .clock(sdram_clk), .judge(bridge_reset_n), .data(u_core_to_sdram.data_in)
);
bind cx_sdram_bridge synchronizer_hold_check #(.WIDTH(3)) sdram_to_core_check (
  .clock(core_clk), .judge(sdram_reset_n), .data(u_sdram_to_core.data_in)
);
bind cx_clocking synchronizer_hold_check #(.WIDTH(2)) lock_check (
  .clock(eth_clk), .judge(1'b1), .data(lock_sync.data_in)
);
bind cx_clocking synchronizer_hold_check #(.WIDTH(4)) phase_check (
  .clock(eth_clk), .judge(1'b1), .data(phase_sync.data_in)
);
