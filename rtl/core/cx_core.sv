// Controller core: the flit link, the core data path, the SDRAM subsystem and the host port
//
// Received flits are unpacked into class queues, and the tracker hands one message a cycle to the bank that its
// line selects. The banks send memory accesses through one arbiter to the SDRAM bridge and their responses and
// snoops to the scheduler of their pair, which holds each until its TX slot. The packer fills TX flits from the
// four schedulers. The host port runs on its own clock and reset and reaches the core registers by a handshake.
module cx_core
  import cx_pkg::*;
#(
  parameter int LINK_IO_LATENCY_UI  = 0,
  parameter int SDRAM_CAPTURE_DELAY = 4
) (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        rx_sclk,
    input  logic        rx_reset_n,
    input  logic        tx_sclk,
    input  logic        tx_reset_n,
    input  logic        sdram_clk,
    input  logic        sdram_reset_n,
    input  logic        eth_clk,
    input  logic        eth_reset_n,
    input  logic        eth_rx_clk,
    input  logic        eth_rx_reset_n,

    input  logic        link_pll_locked,
    input  logic        core_on_local_clock,
    input  logic        link_clock_ready,
    input  logic        clock_loss,

    input  logic [63:0] rx_word,
    input  logic [3:0]  rx_frame,
    output logic [16:0] rx_delay_load_n,
    output logic [16:0] rx_delay_move,
    output logic [16:0] rx_delay_direction,
    input  logic [16:0] rx_delay_limit,

    output logic [63:0] tx_word,
    output logic [3:0]  tx_frame,

    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    output logic [31:0] sdram_dq_out,
    output logic        sdram_dq_drive,
    input  logic [31:0] sdram_dq_in,

    input  logic [7:0]  rgmii_rx_data,
    input  logic [1:0]  rgmii_rx_control,
    output logic [7:0]  rgmii_tx_data,
    output logic [1:0]  rgmii_tx_control,
    output logic        mdio_clock,
    output logic        mdio_out,
    output logic        mdio_drive,
    input  logic        mdio_in,
    output logic        phy_reset_n,

    output logic [3:0]  led
);

  // Host-port requests
  logic core_reset_request;
  logic link_retrain_request;
  logic sdram_reset_request;

  // Core reset: the board reset or a register request. The request crosses as a four-phase handshake: the hold
  // stays high until the core's copy of it comes back, so it is seen even if core_clk is stopped, and the core
  // leaves reset only after the hold has fallen. A request while the copy is still returning waits for it.
  logic core_reset_hold;
  logic core_reset_pending;
  logic core_reset_acknowledge;
  logic core_reset_seen;
  logic core_reset_hold_sync;
  logic core_logic_reset_n;
  logic core_in_reset;
  logic core_in_reset_eth;

  always_ff @(posedge eth_clk or negedge eth_reset_n) begin
    if (!eth_reset_n) begin
      core_reset_hold    <= 1'b0;
      core_reset_pending <= 1'b0;
    end else if (core_reset_hold) begin
      if (core_reset_acknowledge) core_reset_hold <= 1'b0;
    end else if (core_reset_acknowledge) begin
      if (core_reset_request) core_reset_pending <= 1'b1;
    end else if (core_reset_request || core_reset_pending) begin
      core_reset_hold    <= 1'b1;
      core_reset_pending <= 1'b0;
    end
  end

  cx_sync #(.WIDTH(1)) core_reset_hold_synchronizer (
      .clock   (core_clk),
      .data_in (core_reset_hold),
      .data_out(core_reset_hold_sync)
  );

  cx_sync #(.WIDTH(1)) core_reset_acknowledge_synchronizer (
      .clock   (eth_clk),
      .data_in (core_reset_hold_sync),
      .data_out(core_reset_acknowledge)
  );

  assign core_reset_seen = core_reset_n && !core_reset_hold_sync;

  // Registers, trace and the tracker's tag bitmaps keep their state over a core reset, so they take only the
  // power-on reset, and the tracker sees the core reset as a pulse.
  logic power_reset_n;
  logic core_logic_reset_last_n;
  logic core_reset_pulse;

  cx_reset_sync power_reset_synchronizer (
      .clock      (core_clk),
      .reset_in_n (core_reset_n),
      .reset_out_n(power_reset_n)
  );

  always_ff @(posedge core_clk or negedge power_reset_n) begin
    if (!power_reset_n) core_logic_reset_last_n <= 1'b0;
    else core_logic_reset_last_n <= core_logic_reset_n;
  end

  assign core_reset_pulse = core_logic_reset_last_n && !core_logic_reset_n;

  cx_reset_sync core_reset_synchronizer (
      .clock      (core_clk),
      .reset_in_n (core_reset_seen),
      .reset_out_n(core_logic_reset_n)
  );

  cx_sync #(.WIDTH(1)) core_in_reset_synchronizer (
      .clock   (eth_clk),
      .data_in (core_in_reset),
      .data_out(core_in_reset_eth)
  );

  // Link retrain and SDRAM reset, as toggles so that a single eth_clk pulse crosses
  logic       retrain_toggle;
  logic       sdram_reset_toggle;
  logic [1:0] request_toggle_core;
  logic [1:0] request_toggle_last;
  logic       link_retrain;
  logic       sdram_reset_pulse;

  always_ff @(posedge eth_clk or negedge eth_reset_n) begin
    if (!eth_reset_n) begin
      retrain_toggle     <= 1'b0;
      sdram_reset_toggle <= 1'b0;
    end else begin
      retrain_toggle     <= retrain_toggle ^ link_retrain_request;
      sdram_reset_toggle <= sdram_reset_toggle ^ sdram_reset_request;
    end
  end

  cx_sync #(.WIDTH(2)) request_synchronizer (
      .clock   (core_clk),
      .data_in ({sdram_reset_toggle, retrain_toggle}),
      .data_out(request_toggle_core)
  );

  // The edge detector loads the toggles in its first cycle out of reset. A core reset must not clear it, or every
  // toggle left at 1 by an earlier request would read as a new one and a retrain there would start an eye search
  // in place of the held flit stage. A host-port reset clears the toggles, so it restarts the detector too.
  logic request_armed;
  logic host_reset_core_n;
  logic request_reset_n;

  cx_reset_sync host_reset_synchronizer (
      .clock      (core_clk),
      .reset_in_n (eth_reset_n),
      .reset_out_n(host_reset_core_n)
  );

  assign request_reset_n = power_reset_n && host_reset_core_n;

  always_ff @(posedge core_clk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request_toggle_last <= 2'b00;
      request_armed       <= 1'b0;
    end else begin
      request_toggle_last <= request_toggle_core;
      request_armed       <= 1'b1;
    end
  end

  assign link_retrain      = request_armed && (request_toggle_core[0] ^ request_toggle_last[0]);
  assign sdram_reset_pulse = request_armed && (request_toggle_core[1] ^ request_toggle_last[1]);

  // Link
  logic            link_active;
  logic            link_active_last;
  logic            link_reset;
  logic            link_hold;
  logic [1:0]      link_state;
  logic [3:0]      link_align_delay;
  logic            event_link_reset;
  logic            event_crc_error;
  logic            event_replay_sent;
  logic            event_replay_requested;

  logic            rx_word_valid;
  logic [2:0]      rx_word_index;
  logic [255:0]    rx_word_data;
  logic [11:0]     rx_word_flit;
  logic            rx_flit_good;
  logic            rx_flit_drop;
  logic [11:0]     rx_flit_number;

  logic            tx_flit_announce;
  logic [11:0]     tx_flit_number;
  logic            tx_flit_open;
  logic            tx_word_request;
  logic [2:0]      tx_word_index;
  logic [11:0]     tx_word_flit;
  logic [255:0]    tx_word_data;
  logic            tx_flit_messages;

  logic [2:0]      credit_return;
  logic [2:0][7:0] peer_credit;

  // A core reset holds the link through the directory sweep but keeps its training, so the link takes only the
  // power-on reset
  cx_link #(
      .IO_LATENCY_UI(LINK_IO_LATENCY_UI)
  ) link (
      .rx_sclk               (rx_sclk),
      .rx_reset_n            (rx_reset_n),
      .tx_sclk               (tx_sclk),
      .tx_reset_n            (tx_reset_n),
      .core_clk              (core_clk),
      .core_reset_n          (power_reset_n),
      .rx_word               (rx_word),
      .rx_frame              (rx_frame),
      .rx_delay_load_n       (rx_delay_load_n),
      .rx_delay_move         (rx_delay_move),
      .rx_delay_direction    (rx_delay_direction),
      .tx_word               (tx_word),
      .tx_frame              (tx_frame),
      .link_retrain          (link_retrain),
      .link_hold             (link_hold),
      .link_active           (link_active),
      .link_rx_framed        (),
      .link_state            (link_state),
      .link_align_delay      (link_align_delay),
      .event_link_reset      (event_link_reset),
      .event_crc_error       (event_crc_error),
      .event_replay_sent     (event_replay_sent),
      .event_replay_requested(event_replay_requested),
      .counter_clear         (3'b000),
      .crc_error_count       (),
      .replay_sent_count     (),
      .replay_requested_count(),
      .rx_word_valid         (rx_word_valid),
      .rx_word_index         (rx_word_index),
      .rx_word_data          (rx_word_data),
      .rx_word_flit          (rx_word_flit),
      .rx_flit_good          (rx_flit_good),
      .rx_flit_drop          (rx_flit_drop),
      .rx_flit_number        (rx_flit_number),
      .tx_flit_announce      (tx_flit_announce),
      .tx_flit_number        (tx_flit_number),
      .tx_flit_open          (tx_flit_open),
      .tx_word_request       (tx_word_request),
      .tx_word_index         (tx_word_index),
      .tx_word_flit          (tx_word_flit),
      .tx_word_data          (tx_word_data),
      .tx_flit_messages      (tx_flit_messages),
      .credit_return         (credit_return),
      .peer_credit           (peer_credit)
  );

  always_ff @(posedge core_clk or negedge core_logic_reset_n) begin
    if (!core_logic_reset_n) link_active_last <= 1'b0;
    else link_active_last <= link_active;
  end

  assign link_reset = link_active_last && !link_active;

  // Unpacker and class queues
  logic        req_valid, req_pop;
  logic        rwd_valid, rwd_pop;
  logic        birsp_valid, birsp_pop;
  cx_message_t req_message, rwd_message, birsp_message;
  logic        req_overdue, rwd_overdue;
  logic [511:0] rwd_data;
  logic        event_malformed;
  logic        event_flush;
  logic [7:0]  flushed_messages;

  cx_unpacker unpacker (
      .clock           (core_clk),
      .reset_n         (core_logic_reset_n),
      .link_active     (link_active),
      .rx_word_valid   (rx_word_valid),
      .rx_word_index   (rx_word_index),
      .rx_word_data    (rx_word_data),
      .rx_word_flit    (rx_word_flit),
      .rx_flit_good    (rx_flit_good),
      .rx_flit_drop    (rx_flit_drop),
      .rx_flit_number  (rx_flit_number),
      .credit_return   (credit_return),
      .req_valid       (req_valid),
      .req_message     (req_message),
      .req_overdue     (req_overdue),
      .req_pop         (req_pop),
      .rwd_valid       (rwd_valid),
      .rwd_message     (rwd_message),
      .rwd_overdue     (rwd_overdue),
      .rwd_data        (rwd_data),
      .rwd_pop         (rwd_pop),
      .birsp_valid     (birsp_valid),
      .birsp_message   (birsp_message),
      .birsp_pop       (birsp_pop),
      .event_malformed (event_malformed),
      .event_flush     (event_flush),
      .flushed_messages(flushed_messages)
  );

  // Tracker
  cx_message_t bank_message;
  logic        bank_overdue;
  logic [511:0] bank_data;
  logic [8:0]  bank_tracker;
  logic [7:0]  bank_req_valid, bank_req_ready;
  logic [7:0]  bank_rwd_valid, bank_rwd_ready;
  logic [7:0]  bank_birsp_valid, bank_birsp_ready;
  logic        tracker_release_valid;
  logic [8:0]  tracker_release_index;
  logic        tracker_release_next;
  logic [7:0]  unparked_snooped;
  logic        early_snoop;
  logic [2:0]  order_set;
  logic        tracker_event_dropped;
  logic [9:0]  tracker_dropped_count;
  logic        event_received;
  cx_message_t received_message;
  logic        event_tag_reuse;
  cx_message_t tag_reuse_message;

  cx_tracker tracker (
      .clock                (core_clk),
      .reset_n              (power_reset_n),
      .link_active          (link_active),
      .link_reset           (link_reset),
      .core_reset           (core_reset_pulse),
      .req_valid            (req_valid),
      .req_message          (req_message),
      .req_overdue          (req_overdue),
      .req_pop              (req_pop),
      .rwd_valid            (rwd_valid),
      .rwd_message          (rwd_message),
      .rwd_overdue          (rwd_overdue),
      .rwd_data             (rwd_data),
      .rwd_pop              (rwd_pop),
      .birsp_valid          (birsp_valid),
      .birsp_message        (birsp_message),
      .birsp_pop            (birsp_pop),
      .bank_message         (bank_message),
      .bank_overdue         (bank_overdue),
      .bank_data            (bank_data),
      .bank_tracker         (bank_tracker),
      .bank_req_valid       (bank_req_valid),
      .bank_req_ready       (bank_req_ready),
      .bank_rwd_valid       (bank_rwd_valid),
      .bank_rwd_ready       (bank_rwd_ready),
      .bank_birsp_valid     (bank_birsp_valid),
      .bank_birsp_ready     (bank_birsp_ready),
      .tracker_release_valid(tracker_release_valid),
      .tracker_release_index(tracker_release_index),
      .tracker_release_next (tracker_release_next),
      .unparked_snooped     (unparked_snooped),
      .early_snoop          (early_snoop),
      .busy                 (),
      .entries_used         (),
      .order_set            (order_set),
      .order_count          (),
      .event_dropped        (tracker_event_dropped),
      .dropped_count        (tracker_dropped_count),
      .event_received       (event_received),
      .received_message     (received_message),
      .event_tag_reuse      (event_tag_reuse),
      .tag_reuse_message    (tag_reuse_message)
  );

  // Directory banks, and their ports to the schedulers
  logic [7:0]        sweep_done;
  logic [9:0]        tx_slot, tx_slot_ahead;
  logic [7:0]        alloc_ready, alloc_room, alloc_generation;
  logic [7:0][8:0]   alloc_entry;
  logic [7:0]        alloc_valid, alloc_ready_now, alloc_overdue;
  cx_message_t [7:0] alloc_message;
  logic [7:0][8:0]   alloc_tracker;
  logic [7:0]        alloc_fence_valid, alloc_fence_generation;
  logic [7:0][8:0]   alloc_fence_entry;
  logic [7:0]        fill_valid;
  logic [7:0][8:0]   fill_entry;
  logic [7:0]        snoop_valid, snoop_ready;
  cx_message_t [7:0] snoop_message;
  logic [7:0]        snoop_fence_valid, snoop_fence_generation;
  logic [7:0][8:0]   snoop_fence_entry;

  logic [7:0]        mem_valid, mem_ready, mem_write_taken;
  logic [7:0]        mem_write;
  logic [7:0][30:0]  mem_line;
  logic [7:0][15:0]  mem_id;

  logic              read_valid;
  logic [15:0]       read_id;
  logic [511:0]      read_data;
  logic              read_poison;

  logic [7:0]        bank_parked, bank_birsp_matched, bank_unexpected_birsp;
  logic [7:0]        bank_directory_corrected, bank_directory_uncorrectable, bank_out_of_range;
  logic [7:0]        bank_dropped;
  logic [7:0][5:0]   bank_dropped_count;
  cx_message_t [7:0] bank_event_message;
  logic [7:0][30:0]  bank_event_entry_line;

  for (genvar bank = 0; bank < BANKS; bank++) begin : banks
    cx_dir_bank #(.BANK(bank)) directory (
        .clock                        (core_clk),
        .reset_n                      (core_logic_reset_n),
        .link_reset                   (link_reset),
        .link_active                  (link_active),
        .sweep_done                   (sweep_done[bank]),
        .tx_slot                      (tx_slot_ahead),
        .message                      (bank_message),
        .message_overdue              (bank_overdue),
        .tracker                      (bank_tracker),
        .req_valid                    (bank_req_valid[bank]),
        .req_ready                    (bank_req_ready[bank]),
        .rwd_valid                    (bank_rwd_valid[bank]),
        .rwd_ready                    (bank_rwd_ready[bank]),
        .birsp_valid                  (bank_birsp_valid[bank]),
        .birsp_ready                  (bank_birsp_ready[bank]),
        .alloc_ready                  (alloc_ready[bank]),
        .alloc_entry                  (alloc_entry[bank]),
        .alloc_generation             (alloc_generation[bank]),
        .alloc_room                   (alloc_room[bank]),
        .alloc_valid                  (alloc_valid[bank]),
        .alloc_message                (alloc_message[bank]),
        .alloc_tracker                (alloc_tracker[bank]),
        .alloc_ready_now              (alloc_ready_now[bank]),
        .alloc_overdue                (alloc_overdue[bank]),
        .alloc_fence_valid            (alloc_fence_valid[bank]),
        .alloc_fence_entry            (alloc_fence_entry[bank]),
        .alloc_fence_generation       (alloc_fence_generation[bank]),
        .fill_valid                   (fill_valid[bank]),
        .fill_entry                   (fill_entry[bank]),
        .snoop_valid                  (snoop_valid[bank]),
        .snoop_ready                  (snoop_ready[bank]),
        .snoop_message                (snoop_message[bank]),
        .snoop_fence_valid            (snoop_fence_valid[bank]),
        .snoop_fence_entry            (snoop_fence_entry[bank]),
        .snoop_fence_generation       (snoop_fence_generation[bank]),
        .mem_valid                    (mem_valid[bank]),
        .mem_ready                    (mem_ready[bank]),
        .mem_write                    (mem_write[bank]),
        .mem_line                     (mem_line[bank]),
        .mem_id                       (mem_id[bank]),
        .read_valid                   (read_valid),
        .read_id                      (read_id),
        .write_taken                  (mem_write_taken[bank]),
        .event_parked                 (bank_parked[bank]),
        .event_birsp_matched          (bank_birsp_matched[bank]),
        .event_unexpected_birsp       (bank_unexpected_birsp[bank]),
        .event_unparked_snooped       (unparked_snooped[bank]),
        .event_directory_corrected    (bank_directory_corrected[bank]),
        .event_directory_uncorrectable(bank_directory_uncorrectable[bank]),
        .event_out_of_range           (bank_out_of_range[bank]),
        .event_dropped                (bank_dropped[bank]),
        .dropped_count                (bank_dropped_count[bank]),
        .event_message                (bank_event_message[bank]),
        .event_entry_line             (bank_event_entry_line[bank])
    );
  end

  // The link partner sees training flits with hold set until every bank has swept its directory
  assign link_hold = !(&sweep_done);

  // Registered before it crosses to eth_clk, so the synchronizer never samples a glitch of the sweep logic
  always_ff @(posedge core_clk or negedge core_logic_reset_n)
    if (!core_logic_reset_n) core_in_reset <= 1'b1;
    else core_in_reset <= link_hold;

  // Memory arbiter and SDRAM
  logic              memory_request_valid, memory_request_ready;
  logic [1:0]        memory_request_opcode;
  logic [30:0]       memory_request_line;
  logic [511:0]      memory_request_data;
  logic [63:0]       memory_request_byte_enable;
  logic [15:0]       memory_request_id;
  logic              memory_response_valid;
  logic [15:0]       memory_response_id;
  logic [511:0]      memory_response_data;
  logic              memory_response_poison;
  logic              sdram_ready;
  logic [15:0]       sdram_corrected, sdram_uncorrectable, sdram_out_of_range, sdram_poisoned;

  cx_memory_arbiter memory_arbiter (
      .clock               (core_clk),
      .reset_n             (core_logic_reset_n),
      .bank_valid          (mem_valid),
      .bank_ready          (mem_ready),
      .bank_write          (mem_write),
      .bank_line           (mem_line),
      .write_take          (bank_rwd_valid & bank_rwd_ready & {BANKS{!bank_message.code[1]}}),
      .write_partial       (bank_message.code[0]),
      .write_byte_enable   (bank_message.byte_enable),
      .write_data          (bank_data),
      .bank_id             (mem_id),
      .bank_write_taken    (mem_write_taken),
      .request_valid       (memory_request_valid),
      .request_ready       (memory_request_ready),
      .request_opcode      (memory_request_opcode),
      .request_line        (memory_request_line),
      .request_data        (memory_request_data),
      .request_byte_enable (memory_request_byte_enable),
      .request_id          (memory_request_id),
      .response_valid      (memory_response_valid),
      .response_id         (memory_response_id),
      .response_data       (memory_response_data),
      .response_poison     (memory_response_poison),
      .read_valid          (read_valid),
      .read_id             (read_id),
      .read_data           (read_data),
      .read_poison         (read_poison)
  );

  cx_sdram #(
      .ID_WIDTH(16),
      .CAPTURE_DELAY(SDRAM_CAPTURE_DELAY)
  ) sdram (
      .power_reset_n          (sdram_reset_n),
      .core_clk               (core_clk),
      .core_reset_n           (core_logic_reset_n),
      .request_valid          (memory_request_valid),
      .request_ready          (memory_request_ready),
      .request_opcode         (memory_request_opcode),
      .request_line           (memory_request_line),
      .request_id             (memory_request_id),
      .request_data           (memory_request_data),
      .request_byte_enable    (memory_request_byte_enable),
      .response_valid         (memory_response_valid),
      .response_id            (memory_response_id),
      .response_data          (memory_response_data),
      .response_poison        (memory_response_poison),
      .sdram_reset_request    (sdram_reset_pulse),
      .sdram_ready            (sdram_ready),
      .corrected_increment    (sdram_corrected),
      .uncorrectable_increment(sdram_uncorrectable),
      .out_of_range_increment (sdram_out_of_range),
      .poisoned_increment     (sdram_poisoned),
      .sdram_clk              (sdram_clk),
      .sdram_cke              (sdram_cke),
      .sdram_cs_n             (sdram_cs_n),
      .sdram_ras_n            (sdram_ras_n),
      .sdram_cas_n            (sdram_cas_n),
      .sdram_we_n             (sdram_we_n),
      .sdram_ba               (sdram_ba),
      .sdram_a                (sdram_a),
      .sdram_dqm              (sdram_dqm),
      .sdram_dq_out           (sdram_dq_out),
      .sdram_dq_oe            (sdram_dq_drive),
      .sdram_dq_in            (sdram_dq_in)
  );

  // Response schedulers, with the read buffer they share
  logic [9:0]          latency_ndr, latency_drs;
  logic                tx_slot_start, tx_slot_start_ahead;
  logic [3:0]          offer_valid, offer_present, offer_has_data, offer_take;
  cx_message_t [3:0]   offer_message;
  logic [3:0][4:0]     offer_data_line;
  logic [3:0]          offer_data_zero;
  logic [3:0][8:0]     offer_tracker;
  logic [3:0]          skid_valid, skid_has_data;
  logic [3:0][9:0]     skid_deadline;
  logic [3:0]          offer_snoop_valid, snoop_take;
  cx_message_t [3:0]   offer_snoop_message;
  logic [3:0][1:0]     offer_room;
  logic [3:0]          buffer_write_accept;
  logic [3:0][4:0]     buffer_write_line;
  logic                buffer_read_enable;
  logic [7:0]          buffer_read_address;
  logic [255:0]        buffer_read_data;
  logic [3:0]          scheduler_dropped;
  logic [3:0][9:0]     scheduler_dropped_count;
  logic [3:0]          scheduler_early_snoop;

  // the packer releases the tracker entry of each response a cycle after the take
  assign tracker_release_next = offer_take != 4'd0;

  for (genvar index = 0; index < SCHEDULERS; index++) begin : schedulers
    cx_scheduler #(.INDEX(index)) scheduler (
        .clock                 (core_clk),
        .reset_n               (core_logic_reset_n),
        .link_reset            (link_reset),
        .link_active           (link_active),
        .latency_ndr           (latency_ndr),
        .latency_drs           (latency_drs),
        .alloc_ready           (alloc_ready[2*index +: 2]),
        .alloc_room            (alloc_room[2*index +: 2]),
        .alloc_entry           (alloc_entry[2*index +: 2]),
        .alloc_generation      (alloc_generation[2*index +: 2]),
        .alloc_valid           (alloc_valid[2*index +: 2]),
        .alloc_message         (alloc_message[2*index +: 2]),
        .alloc_tracker         (alloc_tracker[2*index +: 2]),
        .alloc_ready_now       (alloc_ready_now[2*index +: 2]),
        .alloc_overdue         (alloc_overdue[2*index +: 2]),
        .alloc_fence_valid     (alloc_fence_valid[2*index +: 2]),
        .alloc_fence_entry     (alloc_fence_entry[2*index +: 2]),
        .alloc_fence_generation(alloc_fence_generation[2*index +: 2]),
        .fill_valid            (fill_valid[2*index +: 2]),
        .fill_entry            (fill_entry[2*index +: 2]),
        .snoop_valid           (snoop_valid[2*index +: 2]),
        .snoop_ready           (snoop_ready[2*index +: 2]),
        .snoop_message         (snoop_message[2*index +: 2]),
        .snoop_fence_valid     (snoop_fence_valid[2*index +: 2]),
        .snoop_fence_entry     (snoop_fence_entry[2*index +: 2]),
        .snoop_fence_generation(snoop_fence_generation[2*index +: 2]),
        .read_valid            (read_valid),
        .read_id               (read_id),
        .read_poison           (read_poison),
        .buffer_write_accept   (buffer_write_accept[index]),
        .buffer_write_line     (buffer_write_line[index]),
        .tx_slot_ahead         (tx_slot_ahead),
        .tx_slot_start_ahead   (tx_slot_start_ahead),
        .offer_valid           (offer_valid[index]),
        .offer_present         (offer_present[index]),
        .offer_message         (offer_message[index]),
        .offer_has_data        (offer_has_data[index]),
        .offer_data_line       (offer_data_line[index]),
        .offer_data_zero       (offer_data_zero[index]),
        .offer_tracker         (offer_tracker[index]),
        .skid_valid            (skid_valid[index]),
        .skid_deadline         (skid_deadline[index]),
        .skid_has_data         (skid_has_data[index]),
        .offer_snoop_valid     (offer_snoop_valid[index]),
        .offer_snoop_message   (offer_snoop_message[index]),
        .offer_room            (offer_room[index]),
        .offer_take            (offer_take[index]),
        .snoop_take            (snoop_take[index]),
        .event_dropped         (scheduler_dropped[index]),
        .dropped_count         (scheduler_dropped_count[index]),
        .event_early_snoop     (scheduler_early_snoop[index])
    );
  end

  cx_scheduler_buffer read_buffer (
      .clock              (core_clk),
      .reset_n            (core_logic_reset_n),
      .read_valid         (read_valid),
      .read_id            (read_id),
      .read_data          (read_data),
      .write_accept       (buffer_write_accept),
      .write_line         (buffer_write_line),
      .packer_read_enable (buffer_read_enable),
      .packer_read_address(buffer_read_address),
      .packer_read_data   (buffer_read_data)
  );

  // Packer
  logic        event_sent;
  logic        event_late;
  logic        packer_dropped;
  logic [3:0]  packer_dropped_count;
  cx_message_t sent_message;

  // A core reset that cleared the packer would zero the rest of a flit the link is already sending, under a
  // good CRC. The packer therefore takes only the power-on reset and sees the core reset as a link drop, which
  // stops its takes and lets the flit in progress leave whole.
  cx_packer packer (
      .clock                (core_clk),
      .reset_n              (power_reset_n),
      .link_active          (link_active && core_logic_reset_n),
      .tx_flit_announce     (tx_flit_announce),
      .tx_flit_number       (tx_flit_number),
      .tx_flit_open         (tx_flit_open),
      .tx_word_request      (tx_word_request),
      .tx_word_index        (tx_word_index),
      .tx_word_flit         (tx_word_flit),
      .tx_word_data         (tx_word_data),
      .tx_flit_messages     (tx_flit_messages),
      .peer_credit          (peer_credit),
      .offer_valid          (offer_valid),
      .offer_present        (offer_present),
      .offer_message        (offer_message),
      .offer_has_data       (offer_has_data),
      .offer_data_line      (offer_data_line),
      .offer_data_zero      (offer_data_zero),
      .offer_tracker        (offer_tracker),
      .skid_valid           (skid_valid),
      .skid_deadline        (skid_deadline),
      .skid_has_data        (skid_has_data),
      .offer_snoop_valid    (offer_snoop_valid),
      .offer_snoop_message  (offer_snoop_message),
      .offer_room           (offer_room),
      .offer_take           (offer_take),
      .snoop_take           (snoop_take),
      .tx_slot              (tx_slot),
      .tx_slot_start        (tx_slot_start),
      .tx_slot_ahead        (tx_slot_ahead),
      .tx_slot_start_ahead  (tx_slot_start_ahead),
      .buffer_read_enable   (buffer_read_enable),
      .buffer_read_address  (buffer_read_address),
      .buffer_read_data     (buffer_read_data),
      .tracker_release_valid(tracker_release_valid),
      .tracker_release_index(tracker_release_index),
      .event_sent           (event_sent),
      .event_late           (event_late),
      .event_message        (sent_message),
      .event_dropped        (packer_dropped),
      .dropped_count        (packer_dropped_count)
  );

  // Each scheduler reports its own snoops that left ahead of the responses their entries name. The checker's
  // status bit takes any of them, and the counter counts each.
  assign early_snoop = scheduler_early_snoop != 4'd0;

  // Counters, in the order of the register table from CRC_ERRORS on
  logic [16:0][9:0] counter_increment;
  logic [5:0]       trace_lost_total;
  logic [9:0]       dropped_total;

  // A reset drops the messages in the class queues, every request that holds a tracker entry (parked, in a bank
  // or answered by a scheduler's response), and the responses the packer took but could not send. The banks and
  // schedulers hold only requests that the tracker counts already, and their counts stay out of the sum. Each
  // count holds its value after its event, so it is added in the event's cycle only.
  always_comb
    dropped_total = (event_flush ? 10'(flushed_messages) : 10'd0) +
                    (tracker_event_dropped ? tracker_dropped_count : 10'd0) +
                    (packer_dropped ? 10'(packer_dropped_count) : 10'd0);

  always_comb begin
    counter_increment     = '0;
    counter_increment[0]  = 10'(event_crc_error);
    counter_increment[1]  = 10'(event_replay_sent);
    counter_increment[2]  = 10'(event_replay_requested);
    counter_increment[3]  = 10'(event_malformed);
    counter_increment[4]  = 10'(event_late);
    counter_increment[5]  = 10'(event_tag_reuse);
    counter_increment[6]  = 10'($countones(unparked_snooped));
    counter_increment[7]  = 10'($countones(scheduler_early_snoop));
    counter_increment[8]  = 10'(sdram_corrected);
    counter_increment[9]  = 10'(sdram_uncorrectable);
    counter_increment[10] = 10'($countones(bank_directory_corrected));
    counter_increment[11] = 10'($countones(bank_directory_uncorrectable));
    counter_increment[12] = 10'($countones(bank_out_of_range)) + 10'(sdram_out_of_range);
    counter_increment[13] = dropped_total;
    counter_increment[14] = 10'(sdram_poisoned);
    counter_increment[15] = 10'($countones(bank_unexpected_birsp));
    counter_increment[16] = 10'(trace_lost_total);
  end

  // Core registers, reached from the host port by a four-phase handshake
  logic        bridge_request, bridge_write, bridge_acknowledge;
  logic [15:0] bridge_address;
  logic [31:0] bridge_write_data, bridge_read_data;
  logic [1:0]  bridge_status;
  logic        register_request_valid, register_request_write, register_response_valid;
  logic [15:0] register_address;
  logic [31:0] register_write_data, register_read_data;
  logic [1:0]  register_status;

  logic [2:0]  trace_control;
  logic        trace_control_write;
  logic [31:0] trace_filter, trace_trigger_code;
  logic [30:0] trace_trigger_line, trace_trigger_mask;
  logic [12:0] trace_post_count, trace_write_pointer;
  logic [2:0]  trace_status;

  cx_register_bridge_core register_bridge (
      .clock                  (core_clk),
      .reset_n                (power_reset_n),
      .bridge_request         (bridge_request),
      .bridge_write           (bridge_write),
      .bridge_address         (bridge_address),
      .bridge_write_data      (bridge_write_data),
      .bridge_acknowledge     (bridge_acknowledge),
      .bridge_read_data       (bridge_read_data),
      .bridge_status          (bridge_status),
      .register_request_valid (register_request_valid),
      .register_request_write (register_request_write),
      .register_address       (register_address),
      .register_write_data    (register_write_data),
      .register_response_valid(register_response_valid),
      .register_read_data     (register_read_data),
      .register_status        (register_status)
  );

  cx_core_registers registers (
      .clock                  (core_clk),
      .reset_n                (power_reset_n),
      .register_request_valid (register_request_valid),
      .register_request_write (register_request_write),
      .register_address       (register_address),
      .register_write_data    (register_write_data),
      .register_response_valid(register_response_valid),
      .register_read_data     (register_read_data),
      .register_status        (register_status),
      .sweep_done             (&sweep_done),
      .link_active            (link_active),
      .sdram_ready            (sdram_ready),
      .order_set              (order_set),
      .counter_increment      (counter_increment),
      .latency_ndr            (latency_ndr),
      .latency_drs            (latency_drs),
      .trace_control          (trace_control),
      .trace_control_write    (trace_control_write),
      .trace_filter           (trace_filter),
      .trace_trigger_code     (trace_trigger_code),
      .trace_trigger_line     (trace_trigger_line),
      .trace_trigger_mask     (trace_trigger_mask),
      .trace_post_count       (trace_post_count),
      .trace_status           (trace_status),
      .trace_write_pointer    (trace_write_pointer)
  );

  // Trace capture: one source for each event that can fall in the same cycle as another, the busy ones first
  localparam int TRACE_SOURCES      = 14;
  localparam int TRACE_DEEP_SOURCES = 4;

  logic [TRACE_SOURCES-1:0]       trace_valid;
  logic [TRACE_SOURCES-1:0][5:0]  trace_type, trace_code;
  logic [TRACE_SOURCES-1:0][11:0] trace_tag;
  logic [TRACE_SOURCES-1:0][30:0] trace_line;
  logic                           trace_read_enable;
  logic [12:0]                    trace_read_address, trace_read_write_pointer;
  logic [71:0]                    trace_read_data;
  logic                           trace_clear_toggle;
  logic [4:0]                     trace_lost;

  // The clock-loss flag is a single eth_clk cycle, too short for core_clk to sample, so it crosses as a toggle
  logic clock_loss_toggle;
  logic clock_loss_toggle_core;
  logic clock_loss_toggle_last;
  logic clock_loss_armed;
  logic clock_loss_event;

  always_ff @(posedge eth_clk or negedge eth_reset_n) begin
    if (!eth_reset_n) clock_loss_toggle <= 1'b0;
    else if (clock_loss) clock_loss_toggle <= !clock_loss_toggle;
  end

  cx_sync #(.WIDTH(1)) clock_loss_toggle_synchronizer (
      .clock   (core_clk),
      .data_in (clock_loss_toggle),
      .data_out(clock_loss_toggle_core)
  );

  always_ff @(posedge core_clk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      clock_loss_toggle_last <= 1'b0;
      clock_loss_armed       <= 1'b0;
    end else begin
      clock_loss_toggle_last <= clock_loss_toggle_core;
      clock_loss_armed       <= 1'b1;
    end
  end

  assign clock_loss_event = clock_loss_armed && (clock_loss_toggle_core ^ clock_loss_toggle_last);

  logic        bank_event_any;
  logic [5:0]  bank_event_type;
  cx_message_t bank_event_chosen;
  logic [30:0] bank_event_line;

  // One bank event a cycle reaches the trace, the lowest bank first
  always_comb begin
    bank_event_any    = 1'b0;
    bank_event_type   = '0;
    bank_event_chosen = '0;
    bank_event_line   = '0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (bank_parked[bank] || bank_birsp_matched[bank] || bank_directory_uncorrectable[bank]) begin
        bank_event_any    = 1'b1;
        bank_event_type   = bank_directory_uncorrectable[bank] ? 6'd15 : bank_parked[bank] ? 6'd3 : 6'd4;
        bank_event_chosen = bank_event_message[bank];
        bank_event_line   = bank_directory_uncorrectable[bank] ? bank_event_entry_line[bank]
                                                               : bank_event_message[bank].line;
      end
    end
  end

  always_comb begin
    trace_valid = '0;
    trace_type  = '0;
    trace_code  = '0;
    trace_tag   = '0;
    trace_line  = '0;

    trace_valid[0] = event_received;
    trace_type[0]  = 6'd1;
    trace_code[0]  = received_message.code;
    trace_tag[0]   = received_message.tag[11:0];
    trace_line[0]  = received_message.line;

    trace_valid[1] = event_sent;
    trace_type[1]  = 6'd2;
    trace_code[1]  = sent_message.code;
    trace_tag[1]   = sent_message.tag[11:0];
    trace_line[1]  = sent_message.line;

    trace_valid[2] = bank_event_any;
    trace_type[2]  = bank_event_type;
    trace_code[2]  = bank_event_chosen.code;
    trace_tag[2]   = bank_event_chosen.tag[11:0];
    trace_line[2]  = bank_event_line;

    trace_valid[3] = event_late;
    trace_type[3]  = 6'd10;

    trace_valid[4] = event_tag_reuse;
    trace_type[4]  = 6'd5;
    trace_code[4]  = tag_reuse_message.code;
    trace_tag[4]   = tag_reuse_message.tag[11:0];
    trace_line[4]  = tag_reuse_message.line;

    trace_valid[5] = event_crc_error;
    trace_type[5]  = 6'd8;

    trace_valid[6] = event_replay_sent;
    trace_type[6]  = 6'd9;

    trace_valid[7] = event_replay_requested;
    trace_type[7]  = 6'd9;

    trace_valid[8] = link_reset;
    trace_type[8]  = 6'd11;

    trace_valid[9] = clock_loss_event;
    trace_type[9]  = 6'd12;

    trace_valid[10] = core_reset_pulse;
    trace_type[10]  = 6'd13;

    trace_valid[11] = |sdram_uncorrectable;
    trace_type[11]  = 6'd14;

    trace_valid[12] = |unparked_snooped;
    trace_type[12]  = 6'd6;

    trace_valid[13] = early_snoop;
    trace_type[13]  = 6'd7;
  end

  // Trace inputs, a cycle late. The bank events come from every corner of the die, so every input of the trace,
  // its settings too, is registered here and the whole capture runs a cycle behind. Its cycle counter starts one
  // behind to match, so every entry still carries the cycle in which its event happened.
  logic [TRACE_SOURCES-1:0]       delayed_valid;
  logic [TRACE_SOURCES-1:0][5:0]  delayed_type, delayed_code;
  logic [TRACE_SOURCES-1:0][11:0] delayed_tag;
  logic [TRACE_SOURCES-1:0][30:0] delayed_line;
  logic [2:0]                     delayed_control;
  logic                           delayed_control_write;
  logic [31:0]                    delayed_filter, delayed_trigger_code;
  logic [30:0]                    delayed_trigger_line, delayed_trigger_mask;
  logic [12:0]                    delayed_post_count;
  logic [7:0]                     delayed_parked, delayed_birsp_matched, delayed_uncorrectable;
  logic [7:0]                     delayed_unparked_snooped;

  always_ff @(posedge core_clk or negedge power_reset_n)
    if (!power_reset_n) begin
      delayed_valid            <= '0;
      delayed_type             <= '0;
      delayed_code             <= '0;
      delayed_tag              <= '0;
      delayed_line             <= '0;
      delayed_control          <= '0;
      delayed_control_write    <= 1'b0;
      delayed_filter           <= '0;
      delayed_trigger_code     <= '0;
      delayed_trigger_line     <= '0;
      delayed_trigger_mask     <= '0;
      delayed_post_count       <= '0;
      delayed_parked           <= '0;
      delayed_birsp_matched    <= '0;
      delayed_uncorrectable    <= '0;
      delayed_unparked_snooped <= '0;
    end else begin
      delayed_valid            <= trace_valid;
      delayed_type             <= trace_type;
      delayed_code             <= trace_code;
      delayed_tag              <= trace_tag;
      delayed_line             <= trace_line;
      delayed_control          <= trace_control;
      delayed_control_write    <= trace_control_write;
      delayed_filter           <= trace_filter;
      delayed_trigger_code     <= trace_trigger_code;
      delayed_trigger_line     <= trace_trigger_line;
      delayed_trigger_mask     <= trace_trigger_mask;
      delayed_post_count       <= trace_post_count;
      delayed_parked           <= bank_parked;
      delayed_birsp_matched    <= bank_birsp_matched;
      delayed_uncorrectable    <= bank_directory_uncorrectable;
      delayed_unparked_snooped <= unparked_snooped;
    end

  // The events that share a source with the one traced in their cycle are counted with the trace's own losses,
  // if the capture is armed and its filter keeps them. Both sides of the sum are a cycle late.
  logic [4:0] trace_merged_kept;

  always_comb begin
    trace_merged_kept = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      trace_merged_kept += 5'(delayed_parked[bank] && delayed_filter[3]);
      trace_merged_kept += 5'(delayed_birsp_matched[bank] && delayed_filter[4]);
      trace_merged_kept += 5'(delayed_uncorrectable[bank] && delayed_filter[15]);
    end
    trace_merged_kept -= 5'(delayed_valid[2] && delayed_filter[delayed_type[2][4:0]]);
    if (|delayed_unparked_snooped && delayed_filter[6])
      trace_merged_kept += 5'($countones(delayed_unparked_snooped) - 1);
    if (!trace_status[0])
      trace_merged_kept = '0;
  end

  assign trace_lost_total = 6'(trace_lost) + 6'(trace_merged_kept);

  cx_trace #(
      .SOURCES     (TRACE_SOURCES),
      .DEEP_SOURCES(TRACE_DEEP_SOURCES),
      .TIME_START  ('1)
  ) trace (
      .clock             (core_clk),
      .reset_n           (power_reset_n),
      .event_valid       (delayed_valid),
      .event_type        (delayed_type),
      .event_code        (delayed_code),
      .event_tag         (delayed_tag),
      .event_line        (delayed_line),
      .event_lost        (trace_lost),
      .control           (delayed_control),
      .control_write     (delayed_control_write),
      .filter            (delayed_filter),
      .trigger_code      (delayed_trigger_code),
      .trigger_line      (delayed_trigger_line),
      .trigger_mask      (delayed_trigger_mask),
      .post_count        (delayed_post_count),
      .status            (trace_status),
      .write_pointer     (trace_write_pointer),
      .read_clock        (eth_clk),
      .read_reset_n      (eth_reset_n),
      .read_enable       (trace_read_enable),
      .read_address      (trace_read_address),
      .read_data         (trace_read_data),
      .read_write_pointer(trace_read_write_pointer),
      .read_clear_toggle (trace_clear_toggle)
  );

  // Host port, on its own clock and reset
  cx_host_port host_port (
      .eth_clk              (eth_clk),
      .eth_reset_n          (eth_reset_n),
      .eth_rx_clk           (eth_rx_clk),
      .eth_rx_reset_n       (eth_rx_reset_n),
      .rgmii_rx_data        (rgmii_rx_data),
      .rgmii_rx_control     (rgmii_rx_control),
      .rgmii_tx_data        (rgmii_tx_data),
      .rgmii_tx_control     (rgmii_tx_control),
      .mdio_clock           (mdio_clock),
      .mdio_out             (mdio_out),
      .mdio_drive           (mdio_drive),
      .mdio_in              (mdio_in),
      .phy_reset_n          (phy_reset_n),
      .link_pll_locked      (link_pll_locked),
      .core_on_local_clock  (core_on_local_clock),
      .clock_loss           (clock_loss),
      .link_active          (link_active),
      .core_in_reset        (core_in_reset_eth),
      .core_reset_request   (core_reset_request),
      .link_retrain_request (link_retrain_request),
      .sdram_reset_request  (sdram_reset_request),
      .bridge_request       (bridge_request),
      .bridge_write         (bridge_write),
      .bridge_address       (bridge_address),
      .bridge_write_data    (bridge_write_data),
      .bridge_acknowledge   (bridge_acknowledge),
      .bridge_read_data     (bridge_read_data),
      .bridge_status        (bridge_status),
      .trace_read_enable    (trace_read_enable),
      .trace_read_address   (trace_read_address),
      .trace_read_data      (trace_read_data),
      .trace_write_pointer  (trace_read_write_pointer),
      .trace_clear_toggle   (trace_clear_toggle),
      .frames_rejected      (),
      .packets_dropped      (),
      .retransmissions      ()
  );

  // Status LEDs: link active, core on the local clock, SDRAM ready, core in reset
  assign led = {core_in_reset, sdram_ready, core_on_local_clock, link_active};

endmodule
