// A directory bank with a register on every port, so that out-of-context timing sees its port paths too
module ooc_dir_bank
  import cx_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic [1:0]   resets_in,
  input  cx_message_t  message_in,
  input  logic         overdue_in,
  input  logic [8:0]   tracker_in,
  input  logic [9:0]   tx_slot_in,
  input  logic [2:0]   valid_in,
  input  logic [11:0]  scheduler_in,
  input  logic [2:0]   memory_in,
  input  logic [15:0]  read_id_in,
  output logic [2:0]   ready_out,
  output logic         sweep_done_out,
  output cx_message_t  alloc_message_out,
  output logic [31:0]  alloc_out,
  output cx_message_t  snoop_message_out,
  output logic [11:0]  snoop_out,
  output logic [1:0]   mem_valid_out,
  output logic [30:0]  mem_line_out,
  output logic [15:0]  mem_id_out,
  output logic [9:0]   fill_out,
  output logic [13:0]  events_out,
  output cx_message_t  event_message_out,
  output logic [30:0]  event_entry_line_out
);

  // inputs
  logic [1:0]   resets;
  cx_message_t  message;
  logic         overdue;
  logic [8:0]   tracker;
  logic [9:0]   tx_slot;
  logic [2:0]   valid;
  logic [11:0]  scheduler;
  logic [2:0]   memory;
  logic [15:0]  read_id;

  always_ff @(posedge clock) begin
    resets    <= resets_in;
    message   <= message_in;
    overdue   <= overdue_in;
    tracker   <= tracker_in;
    tx_slot   <= tx_slot_in;
    valid     <= valid_in;
    scheduler <= scheduler_in;
    memory    <= memory_in;
    read_id   <= read_id_in;
  end

  // bank
  logic         req_ready, rwd_ready, birsp_ready, sweep_done;
  logic         alloc_valid, alloc_ready_now, alloc_overdue, alloc_fence_valid, alloc_fence_generation;
  cx_message_t  alloc_message;
  logic [8:0]   alloc_tracker, alloc_fence_entry;
  logic         fill_valid;
  logic [8:0]   fill_entry;
  logic         snoop_valid, snoop_fence_valid, snoop_fence_generation;
  cx_message_t  snoop_message;
  logic [8:0]   snoop_fence_entry;
  logic         mem_valid;
  logic         mem_write;
  logic [30:0]  mem_line;
  logic [15:0]  mem_id;
  logic [7:0]   events;
  logic [5:0]   dropped_count;
  cx_message_t  event_message;
  logic [30:0]  event_entry_line;

  cx_dir_bank #(.BANK(3)) u_bank (
    .clock                         (clock),
    .reset_n                       (reset_n),
    .link_reset                    (resets[0]),
    .link_active                   (resets[1]),
    .sweep_done                    (sweep_done),
    .tx_slot                       (tx_slot),
    .message                       (message),
    .message_overdue               (overdue),
    .tracker                       (tracker),
    .req_valid                     (valid[0]),
    .req_ready                     (req_ready),
    .rwd_valid                     (valid[1]),
    .rwd_ready                     (rwd_ready),
    .birsp_valid                   (valid[2]),
    .birsp_ready                   (birsp_ready),
    .alloc_ready                   (scheduler[0]),
    .alloc_entry                   (scheduler[9:1]),
    .alloc_generation              (scheduler[10]),
    .alloc_room                    (scheduler[11]),
    .alloc_valid                   (alloc_valid),
    .alloc_message                 (alloc_message),
    .alloc_tracker                 (alloc_tracker),
    .alloc_ready_now               (alloc_ready_now),
    .alloc_overdue                 (alloc_overdue),
    .alloc_fence_valid             (alloc_fence_valid),
    .alloc_fence_entry             (alloc_fence_entry),
    .alloc_fence_generation        (alloc_fence_generation),
    .fill_valid                    (fill_valid),
    .fill_entry                    (fill_entry),
    .snoop_valid                   (snoop_valid),
    .snoop_ready                   (memory[2]),
    .snoop_message                 (snoop_message),
    .snoop_fence_valid             (snoop_fence_valid),
    .snoop_fence_entry             (snoop_fence_entry),
    .snoop_fence_generation        (snoop_fence_generation),
    .mem_valid                     (mem_valid),
    .mem_ready                     (memory[0]),
    .mem_write                     (mem_write),
    .mem_line                      (mem_line),
    .mem_id                        (mem_id),
    .read_valid                    (memory[1]),
    .read_id                       (read_id),
    .event_parked                  (events[0]),
    .event_birsp_matched           (events[1]),
    .event_unexpected_birsp        (events[2]),
    .event_unparked_snooped        (events[3]),
    .event_directory_corrected     (events[4]),
    .event_directory_uncorrectable (events[5]),
    .event_out_of_range            (events[6]),
    .event_dropped                 (events[7]),
    .dropped_count                 (dropped_count),
    .event_message                 (event_message),
    .event_entry_line              (event_entry_line)
  );

  // outputs
  always_ff @(posedge clock) begin
    ready_out            <= {birsp_ready, rwd_ready, req_ready};
    sweep_done_out       <= sweep_done;
    alloc_message_out    <= alloc_message;
    alloc_out            <= {alloc_valid, alloc_ready_now, alloc_fence_valid, alloc_fence_generation,
                             alloc_tracker, alloc_fence_entry, alloc_overdue, 2'd0};
    snoop_message_out    <= snoop_message;
    snoop_out            <= {snoop_valid, snoop_fence_valid, snoop_fence_generation, snoop_fence_entry};
    mem_valid_out        <= {mem_valid, 1'b0};
    mem_line_out         <= mem_line;
    mem_id_out           <= mem_id ^ {15'd0, mem_write};
    fill_out             <= {fill_valid, fill_entry};
    events_out           <= {dropped_count, events};
    event_message_out    <= event_message;
    event_entry_line_out <= event_entry_line;
  end

endmodule
