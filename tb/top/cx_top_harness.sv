`timescale 1ns / 1fs
// Top-level testbench: the FPGA top level with the tester link, the SDRAM and the RGMII PHY at its pins
module cx_top_harness;

  // Board oscillator and reset
  logic [31:0] oscillator_ppb /*verilator public_flat_rw*/;
  logic        board_reset_request /*verilator public_flat_rw*/;
  logic        osc_125, board_reset_n;

  initial begin
    oscillator_ppb = '0;
    board_reset_request = 1'b0;
    osc_125 = 1'b0;
    board_reset_n = 1'b0;
    #200 board_reset_n = 1'b1;
  end

  always begin
    #(4.0 * (1.0 + real'($signed(oscillator_ppb)) * 1.0e-9));
    osc_125 = ~osc_125;
  end

  always @(board_reset_request) begin
    board_reset_n = 1'b0;
    #200 board_reset_n = 1'b1;
  end

  // Pins
  logic [3:0]  led;
  logic        link_rx_clk, link_rx_frame, link_tx_clk, link_tx_frame;
  logic [15:0] link_rx_data, link_tx_data;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl, eth_mdc, eth_reset_n;
  logic [3:0]  eth_rxd, eth_txd;
  wire         eth_mdio;
  logic        tester_tick;

  cx_top dut (
      .osc_125(osc_125),
      .board_reset_n(board_reset_n),
      .led(led),
      .link_rx_clk(link_rx_clk),
      .link_rx_frame(link_rx_frame),
      .link_rx_data(link_rx_data),
      .link_tx_clk(link_tx_clk),
      .link_tx_frame(link_tx_frame),
      .link_tx_data(link_tx_data),
      .sdram_clk(sdram_clk),
      .sdram_cke(sdram_cke),
      .sdram_cs_n(sdram_cs_n),
      .sdram_ras_n(sdram_ras_n),
      .sdram_cas_n(sdram_cas_n),
      .sdram_we_n(sdram_we_n),
      .sdram_ba(sdram_ba),
      .sdram_a(sdram_a),
      .sdram_dqm(sdram_dqm),
      .sdram_dq(sdram_dq),
      .eth_rxc(eth_rxc),
      .eth_rx_ctl(eth_rx_ctl),
      .eth_rxd(eth_rxd),
      .eth_txc(eth_txc),
      .eth_tx_ctl(eth_tx_ctl),
      .eth_txd(eth_txd),
      .eth_mdc(eth_mdc),
      .eth_mdio(eth_mdio),
      .eth_reset_n(eth_reset_n)
  );

  tester_link tester (
      .tx_clk(link_rx_clk),
      .tx_frame(link_rx_frame),
      .tx_data(link_rx_data),
      .rx_clk(link_tx_clk),
      .rx_frame(link_tx_frame),
      .rx_data(link_tx_data),
      .ui_tick(tester_tick),
      .ui_reference(1'b0)
  );

  rgmii_phy phy (
      .rxc(eth_rxc),
      .rx_ctl(eth_rx_ctl),
      .rxd(eth_rxd),
      .txc(eth_txc),
      .tx_ctl(eth_tx_ctl),
      .txd(eth_txd)
  );

  // SDRAM, reading zero data with zero check bytes wherever nothing was written
  logic        sdram_present /*verilator public_flat_rw*/;
  logic [31:0] sdram_errors /*verilator public_flat_rw*/;

`ifdef TOP_SDRAM_MODEL
  sdram_model #(.STOP_ON_ERROR(1'b0), .UNWRITTEN_ZERO(1'b1)) sdram (
      .clk(sdram_clk),
      .cke(sdram_cke),
      .cs_n(sdram_cs_n),
      .ras_n(sdram_ras_n),
      .cas_n(sdram_cas_n),
      .we_n(sdram_we_n),
      .ba(sdram_ba),
      .a(sdram_a),
      .dqm(sdram_dqm),
      .dq(sdram_dq)
  );

  assign sdram_present = 1'b1;
  assign sdram_errors = 32'(sdram.errors);

`else
  assign sdram_present = 1'b0;
  assign sdram_errors = '0;
`endif

  // core_clk edges, counted for the clock-loss tests
  logic [31:0] core_clock_edges /*verilator public_flat_rw*/ = '0;
  always @(posedge dut.core.core_clk) core_clock_edges <= core_clock_edges + 32'd1;

  // The device's link state in the log: 0 restart, 1 eye search and alignment, 2 flit stage, 3 active. The flit
  // stage can begin only after the eye search and alignment of the same training (901 us).
  realtime training_started = 0.0;
  logic [1:0] link_state_before = 2'd0;

  always @(dut.core.link.control.state) begin
    $display("%0.3f ns device link state %0d (framed %0d, hold %0d)", $realtime, dut.core.link.control.state,
             dut.core.link.control.rx_framed, dut.core.link.control.hold);
    if (dut.core.link.control.state == 2'd1)
      training_started = $realtime;
    else if (dut.core.link.control.state == 2'd2 && link_state_before == 2'd1
             && $realtime - training_started < 900_000.0)
      $error("device link entered the flit stage %0.3f us after its training began",
             ($realtime - training_started) / 1000.0);
    link_state_before = dut.core.link.control.state;
  end

  // Scheduler allocations with +scheduler_debug: arrival, latency and deadline of every response
  bit scheduler_debug = $test$plusargs("scheduler_debug");

  for (genvar index = 0; index < 4; index++) begin : scheduler_trace
    always @(posedge dut.core.core_clk)
      if (scheduler_debug && dut.core.schedulers[index].scheduler.alloc_fire)
        $display("%0.3f ns scheduler %0d alloc code %h tag %h line %h arrival %0d latency %0d deadline %0d slot %0d (now %0d/%0d before %0d/%0d change %0d/%0d history %b)",
                 $realtime, index, dut.core.schedulers[index].scheduler.a_message.code,
                 dut.core.schedulers[index].scheduler.a_message.tag, dut.core.schedulers[index].scheduler.a_message.line,
                 dut.core.schedulers[index].scheduler.a_message.arrival, dut.core.schedulers[index].scheduler.a_latency,
                 dut.core.schedulers[index].scheduler.a_deadline, dut.core.schedulers[index].scheduler.tx_slot,
                 dut.core.schedulers[index].scheduler.latency_now[0], dut.core.schedulers[index].scheduler.latency_now[1],
                 dut.core.schedulers[index].scheduler.latency_before[0],
                 dut.core.schedulers[index].scheduler.latency_before[1],
                 dut.core.schedulers[index].scheduler.latency_change[0],
                 dut.core.schedulers[index].scheduler.latency_change[1],
                 dut.core.schedulers[index].scheduler.latency_history);
  end

  // Core trace with +core_debug: snoops leaving the banks, bank 0's inputs and decisions, and the messages the
  // packer takes
  bit core_debug = $test$plusargs("core_debug");

  always @(posedge dut.core.core_clk) begin
    if (core_debug) begin
      for (int bank = 0; bank < 8; bank++)
        if (dut.core.snoop_valid[bank] && dut.core.snoop_ready[bank])
          $display("%0.3f ns bank %0d snoop code %h line %h tag %h", $realtime, bank,
                   dut.core.snoop_message[bank].code, dut.core.snoop_message[bank].line,
                   dut.core.snoop_message[bank].tag);
      begin
        if (dut.core.banks[0].directory.req_valid && dut.core.banks[0].directory.req_ready ||
            dut.core.banks[0].directory.rwd_valid && dut.core.banks[0].directory.rwd_ready)
          $display("%0.3f ns bank 0 takes %s code %h line %h tag %h", $realtime,
                   dut.core.banks[0].directory.req_valid ? "Req" : "RwD", dut.core.banks[0].directory.message.code,
                   dut.core.banks[0].directory.message.line, dut.core.banks[0].directory.message.tag);
        if (dut.core.banks[0].directory.alloc_valid)
          $display("%0.3f ns bank 0 alloc code %h line %h (ready %b room %b)", $realtime,
                   dut.core.banks[0].directory.alloc_message.code, dut.core.banks[0].directory.alloc_message.line,
                   dut.core.banks[0].directory.alloc_ready, dut.core.banks[0].directory.alloc_room);
        if (dut.core.banks[0].directory.mem_valid && dut.core.banks[0].directory.mem_ready)
          $display("%0.3f ns bank 0 memory write %0d line %h", $realtime, dut.core.banks[0].directory.mem_write,
                   dut.core.banks[0].directory.mem_line);
        if (dut.core.banks[0].directory.decide_valid)
          $display("%0.3f ns bank 0 decide line %h fire %b park %b evict %b serve %b entry state %0d pending %b tag %h",
                   $realtime, dut.core.banks[0].directory.decide_op.line, dut.core.banks[0].directory.decide_fire,
                   dut.core.banks[0].directory.park, dut.core.banks[0].directory.evict,
                   dut.core.banks[0].directory.serve, dut.core.banks[0].directory.entry_now.state,
                   dut.core.banks[0].directory.entry_now.pending, dut.core.banks[0].directory.entry_now.tag);
        if (dut.core.banks[0].directory.snoop_valid && !dut.core.banks[0].directory.snoop_ready)
          $display("%0.3f ns bank 0 snoop waits", $realtime);
      end
      for (int index = 0; index < 4; index++)
        if (dut.core.offer_take[index])
          $display("%0.3f ns scheduler %0d offer code %h line %h tag %h", $realtime, index,
                   dut.core.offer_message[index].code, dut.core.offer_message[index].line,
                   dut.core.offer_message[index].tag);
        else if (dut.core.snoop_take[index])
          $display("%0.3f ns scheduler %0d offer code %h line %h tag %h", $realtime, index,
                   dut.core.offer_snoop_message[index].code, dut.core.offer_snoop_message[index].line,
                   dut.core.offer_snoop_message[index].tag);
    end
  end

  // +late_debug: the packer's takes, slot closes and late events, and each TX flit's plan as it leaves the core
  bit late_debug = $test$plusargs("late_debug");
  logic late_debug_active_before = 1'b0;

  always @(posedge dut.core.core_clk)
    if (late_debug) begin
      if (dut.core.packer.link_active != late_debug_active_before)
        $display("%0.3f ns late_debug link_active %b LATE_RESPONSES %0d", $realtime, dut.core.packer.link_active,
                 dut.core.registers.count[4]);
      late_debug_active_before = dut.core.packer.link_active;
      if (dut.core.packer.take)
        $display("%0.3f ns late_debug take slot %0d late %b snoop %b used %0d", $realtime, dut.core.packer.slot_flit,
                 dut.core.packer.chosen_late, dut.core.packer.chosen_snoop, dut.core.packer.used);
      if (dut.core.packer.offer_take != 4'd0 || dut.core.packer.snoop_take != 4'd0)
        $display("%0.3f ns late_debug taken code %h tag %h line %h deadline %0d", $realtime,
                 dut.core.packer.taken_message.code, dut.core.packer.taken_message.tag,
                 dut.core.packer.taken_message.line, dut.core.packer.taken_message.arrival);
      if (dut.core.packer.closing)
        $display("%0.3f ns late_debug close slot %0d flit %0d open %b used %0d on_time %0d backlog %0d",
                 $realtime, dut.core.packer.slot_flit, dut.core.packer.announced_number,
                 dut.core.packer.announced_open, dut.core.packer.used_after, dut.core.packer.on_time_after,
                 dut.core.packer.late_backlog);
      if (dut.core.packer.event_late)
        $display("%0.3f ns late_debug event_late backlog %0d link_active %b", $realtime,
                 dut.core.packer.late_backlog, dut.core.packer.link_active);
      if (dut.core.packer.tx_word_request && dut.core.packer.tx_word_index == 3'd0)
        $display("%0.3f ns late_debug word0 flit %0d send_flit %0d send_used %0d", $realtime,
                 dut.core.packer.tx_word_flit, dut.core.packer.send_flit, dut.core.packer.send_used);
      if (dut.core.link.tx_core.p_valid && dut.core.link.tx_core.p_word == 3'd0)
        $display("%0.3f ns late_debug tx plan %0d protocol %b seq %0d link_active %b", $realtime,
                 dut.core.link.tx_core.p_plan, dut.core.link.tx_core.protocol_now,
                 dut.core.link.tx_core.header_seq, dut.core.link.tx_core.link_active);
    end

  // +crc_debug: every received flit's CRC, sequence and verdict, and the messages the unpacker queues with
  // their arrival
  bit crc_debug = $test$plusargs("crc_debug");

  always @(posedge dut.core.core_clk)
    if (crc_debug) begin
      if (dut.core.link.rx_core.flit_end)
        $display("%0.3f ns crc_debug flit %0d present %b active %b crc %b type %0d seq %0d ack %0d replay %0d expected %0d waiting %b request %b",
                 $realtime, dut.core.link.rx_core.flit_number, dut.core.link.rx_core.present,
                 dut.core.link.rx_core.link_active, dut.core.link.rx_core.crc_good,
                 dut.core.link.rx_core.header_type, dut.core.link.rx_core.header_seq,
                 dut.core.link.rx_core.header_ack, dut.core.link.rx_core.header_replay,
                 dut.core.link.rx_core.expected, dut.core.link.rx_core.waiting, dut.core.link.rx_core.request);
      if (dut.core.unpacker.w_valid && dut.core.unpacker.w_index == 3'd0)
        $display("%0.3f ns crc_debug unpacker word 0 flit %0d", $realtime, dut.core.unpacker.w_flit);
      if (dut.core.unpacker.a_take)
        $display("%0.3f ns crc_debug unpacker queue %b slot %0d code %h tag %h arrival %0d", $realtime,
                 dut.core.unpacker.a_class, 2 * dut.core.unpacker.w_index - 1, dut.core.unpacker.slot_a[5:0],
                 dut.core.unpacker.slot_a[31:16], dut.core.unpacker.arrival_now);
      if (dut.core.unpacker.b_take)
        $display("%0.3f ns crc_debug unpacker queue %b slot %0d code %h tag %h arrival %0d", $realtime,
                 dut.core.unpacker.b_class, 2 * dut.core.unpacker.w_index, dut.core.unpacker.slot_b[5:0],
                 dut.core.unpacker.slot_b[31:16], dut.core.unpacker.arrival_now);
      if (dut.core.unpacker.f_good || dut.core.unpacker.f_drop)
        $display("%0.3f ns crc_debug unpacker %s flit %0d", $realtime, dut.core.unpacker.f_good ? "commit" : "drop",
                 dut.core.unpacker.f_number);
      if (dut.core.rwd_valid && dut.core.rwd_pop)
        $display("%0.3f ns crc_debug rwd pop code %h tag %h arrival %0d", $realtime, dut.core.rwd_message.code,
                 dut.core.rwd_message.tag, dut.core.rwd_message.arrival);
    end

  // +sdram_reset_debug: the bridge's state, memory commands and read data around an SDRAM reset, and the
  // responses the packer takes
  bit sdram_reset_debug = $test$plusargs("sdram_reset_debug");
  logic [2:0] sdram_reset_debug_state = 3'd0;

  always @(posedge dut.core.core_clk)
    if (sdram_reset_debug) begin
      if (dut.core.sdram.u_bridge.core_state != sdram_reset_debug_state)
        $display("%0.3f ns sdram_reset_debug bridge state %0d slot %0d", $realtime,
                 dut.core.sdram.u_bridge.core_state, dut.core.tx_slot);
      sdram_reset_debug_state = dut.core.sdram.u_bridge.core_state;
      if (dut.core.memory_request_valid && dut.core.memory_request_ready)
        $display("%0.3f ns sdram_reset_debug request opcode %0d id %h line %h slot %0d", $realtime,
                 dut.core.memory_request_opcode, dut.core.memory_request_id, dut.core.memory_request_line,
                 dut.core.tx_slot);
      if (dut.core.memory_response_valid)
        $display("%0.3f ns sdram_reset_debug response id %h poison %b slot %0d", $realtime,
                 dut.core.memory_response_id, dut.core.memory_response_poison, dut.core.tx_slot);
      if (dut.core.packer.take && !dut.core.packer.chosen_snoop)
        $display("%0.3f ns sdram_reset_debug take slot %0d late %b", $realtime, dut.core.packer.slot_flit,
                 dut.core.packer.chosen_late);
      if (dut.core.packer.offer_take != 4'd0)
        $display("%0.3f ns sdram_reset_debug taken code %h tag %h line %h deadline %0d", $realtime,
                 dut.core.packer.taken_message.code, dut.core.packer.taken_message.tag,
                 dut.core.packer.taken_message.line, dut.core.packer.taken_message.arrival);
    end

  // +core_reset_debug: the core reset and the register requests as the core sees them, and every restart of
  // the device's link with the condition that fired. The count of the device's trainings is kept without the
  // plusarg, because the core reset test reads it.
  bit core_reset_debug = $test$plusargs("core_reset_debug");
  logic [31:0] device_trainings /*verilator public_flat_rw*/;
  logic core_reset_debug_logic_reset_n = 1'b1;
  int   core_reset_debug_window = 0;

  initial device_trainings = '0;

  always @(posedge dut.core.core_clk) begin
    if (dut.core.link.control.train_restart)
      device_trainings <= device_trainings + 32'd1;
    if (core_reset_debug) begin
      if (dut.core.core_logic_reset_n != core_reset_debug_logic_reset_n)
        $display("%0.3f ns core_reset_debug core logic reset_n %b hold %b toggles %b last %b", $realtime,
                 dut.core.core_logic_reset_n, dut.core.link_hold, dut.core.request_toggle_core,
                 dut.core.request_toggle_last);
      core_reset_debug_logic_reset_n = dut.core.core_logic_reset_n;
      if (!dut.core.core_logic_reset_n)
        core_reset_debug_window = 96;
      else if (core_reset_debug_window != 0)
        core_reset_debug_window--;
      if (core_reset_debug_window != 0 && dut.core.tx_word_request)
        $display("%0.3f ns core_reset_debug word request flit %0d word %0d core logic reset_n %b link active %b read_used %0d send_used %0d messages %b",
                 $realtime, dut.core.tx_word_flit, dut.core.tx_word_index, dut.core.core_logic_reset_n,
                 dut.core.link_active, dut.core.packer.read_used, dut.core.packer.send_used,
                 dut.core.tx_flit_messages);
      if (dut.core.link.control.restart)
        $display("%0.3f ns core_reset_debug link restart in state %0d: retrain %b (register %b) rx_failed %b (current %b) rx_loss %b rx_framed %b grid_slip %b crc_failures %0d timer %0d hold %b core logic reset_n %b toggles %b last %b",
                 $realtime, dut.core.link.control.state, dut.core.link.control.retrain, dut.core.link_retrain,
                 dut.core.link.control.rx_failed, dut.core.link.control.rx_current,
                 dut.core.link.control.rx_loss, dut.core.link.control.rx_framed, dut.core.link.control.grid_slip,
                 dut.core.link.control.crc_failures, dut.core.link.control.timer, dut.core.link.control.hold,
                 dut.core.core_logic_reset_n, dut.core.request_toggle_core, dut.core.request_toggle_last);
    end
  end

  // Device timing for the scoreboard: each scheduler's allocations, the cycle its read data land in the read
  // buffer and its write acceptances, and the latency register writes. probe_count moves in every core cycle that
  // has an event, and the scoreboard reads the vectors on each move.
  //
  // Per scheduler, 160 bits: [0] allocation, [1] read data filled, [3:2] write accepted on port 0 and 1, [4] flush
  // or reset, [5] ready at allocation, [6] data poisoned, [7] write, [8] read, [17:9] allocated entry, [18]
  // generation, [27:19] filled entry, [36:28] and [45:37] accepted entries, [55:46] TX slot, [65:56] arrival,
  // [75:66] latency, [81:76] code, [83:82] meta, [99:84] tag, [130:100] line.
  //
  // Latency: [0] write, [1] DRS, [11:2] value held, [21:12] TX slot in the scheduler's cycle after the write,
  // [31:22] last RX flit whose CRC passed before the write's cycle, [32] whether one has, [33] whether another
  // flit's CRC passed in the write's cycle.
  //
  // Packer: [0] a slot closed while a response it could see was not taken, [10:1] that slot.
  logic [31:0]        probe_count /*verilator public_flat_rw*/;
  logic [3:0][159:0]  probe_schedulers /*verilator public_flat_rw*/;
  logic [63:0]        probe_latency /*verilator public_flat_rw*/;
  logic [15:0]        probe_packer /*verilator public_flat_rw*/;
  logic [15:0]        probe_packer_now;

  logic [3:0][8:0]    probe_filling_entry;
  logic [3:0]         probe_filling_poison;
  logic [3:0]         probe_flushed = '0;
  logic [3:0]         probe_running;
  logic [3:0][159:0]  probe_now;
  logic [63:0]        probe_latency_now;
  logic               probe_write_before = 1'b0;
  logic               probe_write_seen = 1'b0;
  logic               probe_write_drs;
  logic [9:0]         probe_write_value;
  logic [9:0]         probe_crc_last = '0;
  logic               probe_crc_seen = 1'b0;
  logic [9:0]         probe_write_crc_last;
  logic               probe_write_crc_seen;
  logic               probe_write_crc_tie;

  initial probe_count = '0;

  for (genvar index = 0; index < 4; index++) begin : scheduler_probe
    logic [159:0] word;

    assign probe_now[index] = word;

    // Nothing counts in a cycle whose state the scheduler's reset or flush discards
    assign probe_running[index] = dut.core.schedulers[index].scheduler.reset_n &&
                                  !dut.core.schedulers[index].scheduler.flush;

    always_comb begin
      word          = '0;
      word[0]       = dut.core.schedulers[index].scheduler.alloc_fire && probe_running[index];
      word[1]       = dut.core.schedulers[index].scheduler.filling &&
                      dut.core.schedulers[index].scheduler.filling_count == 2'd2 && probe_running[index];
      word[2]       = dut.core.schedulers[index].scheduler.fill_valid[0] &&
                      dut.core.schedulers[index].scheduler.await_count[0] != '0 && probe_running[index];
      word[3]       = dut.core.schedulers[index].scheduler.fill_valid[1] &&
                      dut.core.schedulers[index].scheduler.await_count[1] != '0 && probe_running[index];
      word[4]       = !probe_running[index] && !probe_flushed[index];
      word[5]       = dut.core.schedulers[index].scheduler.a_ready_now;
      word[6]       = probe_filling_poison[index];
      word[7]       = dut.core.schedulers[index].scheduler.a_write;
      word[8]       = dut.core.schedulers[index].scheduler.a_line;
      word[17:9]    = dut.core.schedulers[index].scheduler.present_entry;
      word[18]      = dut.core.schedulers[index].scheduler.present_generation;
      word[27:19]   = probe_filling_entry[index];
      word[36:28]   = dut.core.schedulers[index].scheduler.fill_entry[0];
      word[45:37]   = dut.core.schedulers[index].scheduler.fill_entry[1];
      word[55:46]   = dut.core.schedulers[index].scheduler.tx_slot;
      word[65:56]   = dut.core.schedulers[index].scheduler.a_message.arrival;
      word[75:66]   = dut.core.schedulers[index].scheduler.a_latency;
      word[81:76]   = dut.core.schedulers[index].scheduler.a_message.code;
      word[83:82]   = dut.core.schedulers[index].scheduler.a_message.meta;
      word[99:84]   = dut.core.schedulers[index].scheduler.a_message.tag;
      word[130:100] = dut.core.schedulers[index].scheduler.a_message.line;
    end

    // The read buffer takes a line's quarters in the cycle of the acceptance and the next three
    always @(posedge dut.core.core_clk) begin
      if (dut.core.schedulers[index].scheduler.buffer_write_accept) begin
        probe_filling_entry[index]  <= dut.core.schedulers[index].scheduler.order_head[8:0];
        probe_filling_poison[index] <= dut.core.schedulers[index].scheduler.read_poison;
      end
      probe_flushed[index] <= !probe_running[index];
    end
  end

  // The scheduler takes a new latency a cycle after the register, so the write is reported with the slot of
  // that cycle
  always_comb begin
    probe_latency_now        = '0;
    probe_latency_now[0]     = probe_write_seen;
    probe_latency_now[1]     = probe_write_drs;
    probe_latency_now[11:2]  = probe_write_drs ? dut.core.latency_drs : dut.core.latency_ndr;
    probe_latency_now[21:12] = dut.core.schedulers[0].scheduler.tx_slot;
    probe_latency_now[31:22] = probe_write_crc_last;
    probe_latency_now[32]    = probe_write_crc_seen;
    probe_latency_now[33]    = probe_write_crc_tie;
  end

  always_comb begin
    probe_packer_now       = '0;
    probe_packer_now[0]    = dut.core.packer.closing &&
                             (dut.core.packer.show_response &
                              ~(dut.core.packer.take ? dut.core.packer.chosen : 4'd0)) != 4'd0;
    probe_packer_now[10:1] = dut.core.packer.slot_flit[9:0];
  end

  always @(posedge dut.core.core_clk) begin
    automatic logic write_now = dut.core.registers.write &&
                                (dut.core.registers.register_address == 16'h1004 ||
                                 dut.core.registers.register_address == 16'h1008);
    automatic logic crc_now = dut.core.link.rx_core.flit_end && dut.core.link.rx_core.crc_good &&
                              dut.core.link.rx_core.present;

    probe_write_seen <= write_now && !probe_write_before;
    probe_write_before <= write_now;
    if (write_now && !probe_write_before) begin
      probe_write_drs      <= dut.core.registers.register_address == 16'h1008;
      probe_write_crc_last <= probe_crc_last;
      probe_write_crc_seen <= probe_crc_seen;
      probe_write_crc_tie  <= crc_now;
    end
    if (crc_now) begin
      probe_crc_last <= dut.core.link.rx_core.flit_number[9:0];
      probe_crc_seen <= 1'b1;
    end
    if (!dut.core.core_logic_reset_n)
      probe_crc_seen <= 1'b0;

    if (probe_latency_now[0] || probe_packer_now[0] || probe_now[0][4:0] != '0 || probe_now[1][4:0] != '0 || probe_now[2][4:0] != '0 ||
        probe_now[3][4:0] != '0) begin
      probe_schedulers <= probe_now;
      probe_latency    <= probe_latency_now;
      probe_packer     <= probe_packer_now;
      probe_count      <= probe_count + 32'd1;
    end
  end

  // Phase-locked crossing checks, bound into the RTL by the files in CROSSING_BINDS
  logic [31:0] crossing_violations /*verilator public_flat_rw*/;
  initial crossing_violations = '0;
  always begin
    #1000;
    crossing_violations = 32'(crossing_check_pkg::violations);
  end

endmodule
