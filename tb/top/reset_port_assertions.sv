`timescale 1ns / 1fs
// Ports that must take no transfer while the logic behind them is in reset, bound into cx_core

// One port: a transfer on a clock edge where the logic behind the port is in reset is an error. The counts show
// in the log at the end of a run whether the check ever saw a transfer and a reset.
module reset_port_check #(
  parameter string PORT = ""
) (
  input logic clock,
  input logic in_reset,
  input logic transfer
);

  longint unsigned transfers = 0;
  longint unsigned reset_cycles = 0;
  longint unsigned releases = 0;
  longint unsigned first_cycle_transfers = 0;
  logic            in_reset_before = 1'b1;

  // The simulator's flops start at random values and an asynchronous reset that is already asserted at time
  // zero takes effect on the first clock edge, so that edge is not checked.
  logic started = 1'b0;

  always @(posedge clock) begin
    if (started) begin
      if (transfer) transfers++;
      if (in_reset) reset_cycles++;
      if (in_reset_before && !in_reset) begin
        releases++;
        if (transfer) first_cycle_transfers++;
      end
    end
    in_reset_before = in_reset;
    started <= 1'b1;
  end

  no_transfer_in_reset: assert property (@(posedge clock) disable iff (!started) !(transfer && in_reset))
    else $error("reset port %s: a transfer while the logic behind it is in reset", PORT);

  final
    $display("reset port %s: %0d transfers, %0d cycles in reset, %0d releases, %0d with a transfer in the first cycle",
             PORT, transfers, reset_cycles, releases, first_cycle_transfers);

endmodule

module reset_port_assertions (
  input logic core_clk,
  input logic tx_sclk,
  input logic sdram_clk,
  input logic eth_clk,
  input logic eth_rx_clk,

  // domain resets as the clocking block and the core give them
  input logic power_reset_n,
  input logic core_logic_reset_n,
  input logic tx_reset_n,
  input logic eth_reset_n,
  input logic eth_rx_reset_n,
  input logic sweep_done,

  // link
  input logic link_active,
  input logic rx_flit_good,
  input logic tx_take,
  input logic tx_valid,

  // SDRAM bridge
  input logic bridge_reset_n,
  input logic request_valid,
  input logic request_ready,
  input logic response_valid,
  input logic sdram_ready,
  input logic sdram_side_reset_n,
  input logic sdram_clear,
  input logic controller_initialized,
  input logic controller_drain,
  input logic command_valid,
  input logic command_ready,
  input logic read_word_valid,

  // register bridge
  input logic register_answer,
  input logic register_strobe,

  // trace
  input logic trace_write,
  input logic trace_read,

  // host port
  input logic frame_write,
  input logic frame_read,
  input logic packet_valid,
  input logic transmit_start
);

  // Link RX into the core. A flit that ends while the unpacker is held in reset is dropped there, and the partner
  // cancels it with the core reset, so what counts is the directory sweep that follows, during which the core
  // must take no message.
  reset_port_check #(.PORT("link RX to unpacker")) link_rx (
      .clock   (core_clk),
      .in_reset(core_logic_reset_n && !sweep_done),
      .transfer(rx_flit_good)
  );

  // Core cycles from each activation of the link to its first committed protocol flit, for the power-on test
  int           link_activations /*verilator public_flat_rw*/ = 0;
  int           first_flit_gap /*verilator public_flat_rw*/ = -1;
  logic         link_active_before = 1'b0;
  logic         first_flit_waiting = 1'b0;
  int           active_cycles = 0;
  string        first_flit_gaps = "";

  always @(posedge core_clk) begin
    if (link_active && !link_active_before) begin
      link_activations++;
      first_flit_waiting = 1'b1;
      active_cycles = 0;
    end else if (first_flit_waiting) begin
      active_cycles++;
    end
    if (first_flit_waiting && rx_flit_good) begin
      first_flit_gap = active_cycles;
      first_flit_gaps = {first_flit_gaps, $sformatf(" %0d", active_cycles)};
      first_flit_waiting = 1'b0;
    end
    if (!link_active)
      first_flit_waiting = 1'b0;
    link_active_before = link_active;
  end

  final $display("reset port link: first protocol flit committed%s core cycles after each activation",
                 first_flit_gaps);

  // Link TX taking words from the core, against the domain reset rather than the TX's local copy of it
  reset_port_check #(.PORT("core to link TX")) link_tx (
      .clock   (tx_sclk),
      .in_reset(!tx_reset_n),
      .transfer(tx_take && tx_valid)
  );

  // SDRAM requests from the arbiter. The controller side counts as in reset while it is cleared, initializes
  // or drains, which is the SDRAM reset seen from its own clock.
  reset_port_check #(.PORT("SDRAM bridge core side requests")) sdram_requests (
      .clock   (core_clk),
      .in_reset(!bridge_reset_n || !core_logic_reset_n || !sdram_side_reset_n || sdram_clear ||
                !controller_initialized || controller_drain),
      .transfer(request_valid && request_ready)
  );

  // SDRAM read data to the arbiter. After a core reset, reads the controller still finishes must not reach the
  // core, so the core counts as in reset until the port has closed and opened again.
  logic core_reset_seen = 1'b0;
  logic sdram_ready_before;

  always_ff @(posedge core_clk) begin
    sdram_ready_before <= sdram_ready;
    if (!core_logic_reset_n)
      core_reset_seen <= 1'b1;
    else if (sdram_ready && !sdram_ready_before)
      core_reset_seen <= 1'b0;
  end

  // Requests taken in the first cycle that the port is open again, which the power-on test counts on
  int unsigned sdram_first_cycle_accepts /*verilator public_flat_rw*/ = 0;

  always @(posedge core_clk)
    if (sdram_ready && !sdram_ready_before && request_valid && request_ready)
      sdram_first_cycle_accepts++;

  reset_port_check #(.PORT("SDRAM bridge core side responses")) sdram_responses (
      .clock   (core_clk),
      .in_reset(!core_logic_reset_n || core_reset_seen),
      .transfer(response_valid)
  );

  // Controller side of the SDRAM FIFOs: commands taken and read words pushed
  reset_port_check #(.PORT("SDRAM bridge controller side")) sdram_controller (
      .clock   (sdram_clk),
      .in_reset(!sdram_side_reset_n || sdram_clear),
      .transfer(command_valid && command_ready || read_word_valid)
  );

  // Register bridge. The host port takes an answer only from a core side out of reset, and the core side
  // strobes the register block only out of reset.
  reset_port_check #(.PORT("register bridge eth side")) register_eth (
      .clock   (eth_clk),
      .in_reset(!eth_reset_n || !power_reset_n),
      .transfer(register_answer)
  );

  reset_port_check #(.PORT("register bridge core side")) register_core (
      .clock   (core_clk),
      .in_reset(!power_reset_n),
      .transfer(register_strobe)
  );

  // Trace entries written on core_clk and read by the stream on eth_clk
  reset_port_check #(.PORT("trace capture")) trace_capture (
      .clock   (core_clk),
      .in_reset(!power_reset_n),
      .transfer(trace_write)
  );

  reset_port_check #(.PORT("trace stream")) trace_stream (
      .clock   (eth_clk),
      .in_reset(!eth_reset_n),
      .transfer(trace_read)
  );

  // Host port. Both sides of the frame buffer count, because they must be reset together.
  reset_port_check #(.PORT("RGMII receive to frame buffer")) frame_buffer_write (
      .clock   (eth_rx_clk),
      .in_reset(!eth_rx_reset_n || !eth_reset_n),
      .transfer(frame_write)
  );

  reset_port_check #(.PORT("frame buffer to transport")) frame_buffer_read (
      .clock   (eth_clk),
      .in_reset(!eth_reset_n || !eth_rx_reset_n),
      .transfer(frame_read || packet_valid)
  );

  reset_port_check #(.PORT("transport to RGMII transmit")) transmit (
      .clock   (eth_clk),
      .in_reset(!eth_reset_n),
      .transfer(transmit_start)
  );

endmodule

bind cx_core reset_port_assertions reset_ports (
    .core_clk              (core_clk),
    .tx_sclk               (tx_sclk),
    .sdram_clk             (sdram_clk),
    .eth_clk               (eth_clk),
    .eth_rx_clk            (eth_rx_clk),
    .power_reset_n         (power_reset_n),
    .core_logic_reset_n    (core_logic_reset_n),
    .tx_reset_n            (tx_reset_n),
    .eth_reset_n           (eth_reset_n),
    .eth_rx_reset_n        (eth_rx_reset_n),
    .sweep_done            (&sweep_done),
    .link_active           (link_active),
    .rx_flit_good          (rx_flit_good),
    .tx_take               (link.tx.take),
    .tx_valid              (link.tx.t_valid),
    .bridge_reset_n        (sdram.u_bridge.bridge_reset_n),
    .request_valid         (memory_request_valid),
    .request_ready         (memory_request_ready),
    .response_valid        (memory_response_valid),
    .sdram_ready           (sdram_ready),
    .sdram_side_reset_n    (sdram.u_bridge.sdram_reset_n),
    .sdram_clear           (sdram.u_bridge.sdram_clear),
    .controller_initialized(sdram.u_bridge.controller_initialized),
    .controller_drain      (sdram.u_bridge.controller_drain),
    .command_valid         (sdram.u_bridge.controller_command_valid),
    .command_ready         (sdram.u_bridge.controller_command_ready),
    .read_word_valid       (sdram.u_bridge.controller_response_valid),
    .register_answer       (host_port.registers.answer),
    .register_strobe       (register_request_valid),
    .trace_write           (trace.write_enable),
    .trace_read            (trace_read_enable),
    .frame_write           (host_port.receive.memory_write),
    .frame_read            (host_port.receive.memory_read),
    .packet_valid          (host_port.packet_valid),
    .transmit_start        (host_port.transmit_start)
);
