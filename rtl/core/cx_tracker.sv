// Request tracker and ordering checker
//
// We take one message a cycle from the class queue heads, BIRsp first, then RwD, then Req, and put it on the
// shared bank bus only when its bank is ready, so a class that cannot move never blocks another. Req and RwD take
// one of 512 entries, which the packer frees when the response leaves. A host tag is outstanding while its bit in
// the allocation bitmap differs from its bit in the release bitmap, and each bitmap has a single writer.
module cx_tracker
  import cx_pkg::*;
(
  input  logic            clock,
  input  logic            reset_n,
  input  logic            link_active,
  input  logic            link_reset,
  input  logic            core_reset,

  // class queue heads
  input  logic            req_valid,
  input  cx_message_t     req_message,
  input  logic            req_overdue,
  output logic            req_pop,
  input  logic            rwd_valid,
  input  cx_message_t     rwd_message,
  input  logic            rwd_overdue,
  input  logic [511:0]    rwd_data,
  output logic            rwd_pop,
  input  logic            birsp_valid,
  input  cx_message_t     birsp_message,
  output logic            birsp_pop,

  // shared bus to the banks
  output cx_message_t     bank_message,
  output logic            bank_overdue,
  output logic [511:0]    bank_data,
  output logic [8:0]      bank_tracker,
  output logic [7:0]      bank_req_valid,
  input  logic [7:0]      bank_req_ready,
  output logic [7:0]      bank_rwd_valid,
  input  logic [7:0]      bank_rwd_ready,
  output logic [7:0]      bank_birsp_valid,
  input  logic [7:0]      bank_birsp_ready,

  // entries freed by the packer, and a release due in the next cycle
  input  logic            tracker_release_valid,
  input  logic [8:0]      tracker_release_index,
  input  logic            tracker_release_next,

  // checker events found by the banks and the packer
  input  logic [7:0]      unparked_snooped,
  input  logic            early_snoop,

  // status, counters and trace
  output logic            busy,
  output logic [9:0]      entries_used,
  output logic [2:0]      order_set,
  output logic [2:0][3:0] order_count,
  output logic            event_dropped,
  output logic [9:0]      dropped_count,
  output logic            event_received,
  output cx_message_t     received_message,
  output logic            event_tag_reuse,
  output cx_message_t     tag_reuse_message
);

  localparam int ENTRIES      = TRACKER_ENTRIES;
  localparam int BLOCKS       = 4;
  localparam int BLOCK_DEPTH  = 16384;

  // Power-on clear of the bitmaps and the sweep after a link or core reset
  logic        flush;
  logic        clearing;
  logic [13:0] clear_address;
  logic        sweeping;
  logic [8:0]  sweep_index;

  assign flush = link_reset || core_reset;
  assign busy  = clearing || sweeping;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 14'd1;
      if (clear_address == 14'(BLOCK_DEPTH - 1))
        clearing <= 1'b0;
    end

  // Free entry for the next allocation, chosen a cycle ahead
  logic [ENTRIES-1:0] used;
  logic [ENTRIES-1:0] free_now;
  logic [8:0]         candidate;
  logic               candidate_valid;
  logic [8:0]         next_candidate;
  logic               next_found;

  always_comb
    for (int i = 0; i < ENTRIES; i++)
      free_now[i] = !used[i] && !(candidate_valid && candidate == 9'(i));

  cx_tracker_first_one #(.WIDTH(ENTRIES)) first_free (
    .bits  (free_now),
    .found (next_found),
    .index (next_candidate)
  );

  // Choice of the message
  logic [2:0] req_bank;
  logic [2:0] rwd_bank;
  logic [2:0] birsp_bank;
  logic       open;
  logic       birsp_go;
  logic       rwd_go;
  logic       req_go;
  logic       allocate;

  assign req_bank   = req_message.line[2:0];
  assign rwd_bank   = rwd_message.line[2:0];
  assign birsp_bank = birsp_message.line[2:0];
  assign open       = link_active && !flush && !clearing && !sweeping && candidate_valid;

  assign birsp_go = link_active && !flush && birsp_valid && bank_birsp_ready[birsp_bank];
  assign rwd_go   = !birsp_go && open && rwd_valid && bank_rwd_ready[rwd_bank];
  assign req_go   = !birsp_go && !rwd_go && open && req_valid && bank_req_ready[req_bank];
  assign allocate = rwd_go || req_go;

  assign birsp_pop = birsp_go;
  assign rwd_pop   = rwd_go;
  assign req_pop   = req_go;

  // Bank bus, a valid only with its ready
  always_comb begin
    bank_message     = birsp_go ? birsp_message : rwd_go ? rwd_message : req_message;
    bank_overdue     = rwd_go ? rwd_overdue : req_overdue;
    bank_data        = rwd_data;
    bank_tracker     = candidate;
    bank_req_valid   = req_go ? 8'd1 << req_bank : 8'd0;
    bank_rwd_valid   = rwd_go ? 8'd1 << rwd_bank : 8'd0;
    bank_birsp_valid = birsp_go ? 8'd1 << birsp_bank : 8'd0;
  end

  // Releases, from the packer or from the sweep
  logic       release_go;
  logic [8:0] release_index;

  assign release_index = sweeping ? sweep_index : tracker_release_index;
  assign release_go    = sweeping ? used[sweep_index] :
                         tracker_release_valid && used[tracker_release_index] && !flush && !clearing;

  // Entry table
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      used            <= '0;
      candidate       <= '0;
      candidate_valid <= 1'b0;
      entries_used    <= '0;
    end else begin
      if (allocate)
        used[candidate] <= 1'b1;
      if (release_go)
        used[release_index] <= 1'b0;
      if (!candidate_valid || allocate) begin
        candidate       <= next_candidate;
        candidate_valid <= next_found;
      end
      entries_used <= entries_used + 10'(allocate) - 10'(release_go);
    end

  // Sweep: every entry in use is released through the checker, so that its tag reads free again. The packer
  // counts the responses it took in the two cycles before a reset as its own drops, but their releases reach us
  // only in the reset's cycle and the one after, so those entries are left out of our count.
  logic [1:0] releases_in_flight;

  assign releases_in_flight = 2'(tracker_release_valid && used[tracker_release_index]) + 2'(tracker_release_next);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      sweeping      <= 1'b0;
      sweep_index   <= '0;
      event_dropped <= 1'b0;
      dropped_count <= '0;
    end else begin
      event_dropped <= flush && !sweeping && !clearing;
      if (flush && !sweeping && !clearing) begin
        sweeping      <= 1'b1;
        sweep_index   <= '0;
        dropped_count <= entries_used - 10'(releases_in_flight);
      end else if (sweeping) begin
        sweep_index <= sweep_index + 9'd1;
        if (sweep_index == 9'(ENTRIES - 1))
          sweeping <= 1'b0;
      end
    end

  // Checker, allocation side: take, look up, decide
  logic        lookup_valid;
  logic [8:0]  lookup_entry;
  cx_message_t lookup_message;
  logic        decide_valid;
  logic [8:0]  decide_entry;
  cx_message_t decide_message;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      lookup_valid <= allocate;
      decide_valid <= lookup_valid;
    end

  always_ff @(posedge clock) begin
    if (allocate) begin
      lookup_entry                <= candidate;
      lookup_message              <= rwd_go ? rwd_message : req_message;
      lookup_message.poison       <= 1'b0;
      lookup_message.byte_enable  <= '0;
    end
    if (lookup_valid) begin
      decide_entry   <= lookup_entry;
      decide_message <= lookup_message;
    end
  end

  // Entry record: tag, phase written to the release bitmap, tracked. A second holder of an outstanding tag is not
  // tracked, so the bitmaps only ever follow the first holder.
  typedef struct packed {
    logic        tracked;
    logic        phase;
    logic [15:0] tag;
  } entry_record_t;

  // Bitmaps
  logic [BLOCKS-1:0] allocated_bit;
  logic [BLOCKS-1:0] released_bit;
  logic              allocated_write;
  logic [15:0]       allocated_write_tag;
  logic              allocated_write_data;
  logic              released_write;
  logic [15:0]       released_write_tag;
  logic              released_write_data;

  for (genvar block = 0; block < BLOCKS; block++) begin : bitmaps
    logic allocated_enable;
    logic released_enable;

    assign allocated_enable = clearing || (allocated_write && allocated_write_tag[15:14] == 2'(block));
    assign released_enable  = clearing || (released_write && released_write_tag[15:14] == 2'(block));

    cx_sram_1r1w #(.WIDTH(1), .DEPTH(BLOCK_DEPTH)) allocated (
      .clock         (clock),
      .write_enable  (allocated_enable),
      .write_address (clearing ? clear_address : allocated_write_tag[13:0]),
      .write_data    (clearing ? 1'b0 : allocated_write_data),
      .read_enable   (lookup_valid),
      .read_address  (lookup_message.tag[13:0]),
      .read_data     (allocated_bit[block])
    );

    cx_sram_1r1w #(.WIDTH(1), .DEPTH(BLOCK_DEPTH)) released (
      .clock         (clock),
      .write_enable  (released_enable),
      .write_address (clearing ? clear_address : released_write_tag[13:0]),
      .write_data    (clearing ? 1'b0 : released_write_data),
      .read_enable   (lookup_valid),
      .read_address  (lookup_message.tag[13:0]),
      .read_data     (released_bit[block])
    );
  end

  // Writes of the previous cycle, forwarded because the read of that cycle collided with them
  logic        allocated_last;
  logic [15:0] allocated_last_tag;
  logic        allocated_last_data;
  logic        released_last;
  logic [15:0] released_last_tag;
  logic        released_last_data;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      allocated_last <= 1'b0;
      released_last  <= 1'b0;
    end else begin
      allocated_last <= allocated_write;
      released_last  <= released_write;
    end

  always_ff @(posedge clock) begin
    allocated_last_tag  <= allocated_write_tag;
    allocated_last_data <= allocated_write_data;
    released_last_tag   <= released_write_tag;
    released_last_data  <= released_write_data;
  end

  // Decision
  logic          allocated_now;
  logic          released_now;
  logic          outstanding;
  entry_record_t decide_record;

  always_comb begin
    allocated_now = allocated_bit[decide_message.tag[15:14]];
    if (allocated_last && allocated_last_tag == decide_message.tag)
      allocated_now = allocated_last_data;
    released_now = released_bit[decide_message.tag[15:14]];
    if (released_last && released_last_tag == decide_message.tag)
      released_now = released_last_data;
    outstanding = allocated_now != released_now;

    decide_record.tracked = !outstanding;
    decide_record.phase   = !allocated_now;
    decide_record.tag     = decide_message.tag;

    allocated_write      = decide_valid && !outstanding;
    allocated_write_tag  = decide_message.tag;
    allocated_write_data = !allocated_now;
  end

  // Entry memory
  logic          release_read_valid;
  logic [8:0]    release_read_index;
  entry_record_t entry_read;
  entry_record_t entry_last;
  logic          entry_last_valid;
  logic [8:0]    entry_last_index;
  entry_record_t release_record;

  cx_sram_1r1w #(.WIDTH($bits(entry_record_t)), .DEPTH(ENTRIES)) entries (
    .clock         (clock),
    .write_enable  (decide_valid),
    .write_address (decide_entry),
    .write_data    (decide_record),
    .read_enable   (release_go),
    .read_address  (release_index),
    .read_data     (entry_read)
  );

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      release_read_valid <= 1'b0;
      entry_last_valid   <= 1'b0;
    end else begin
      release_read_valid <= release_go;
      entry_last_valid   <= decide_valid;
    end

  always_ff @(posedge clock) begin
    if (release_go)
      release_read_index <= release_index;
    entry_last_index <= decide_entry;
    entry_last       <= decide_record;
  end

  // Checker, release side: the first holder of a tag writes its phase, which makes the two bits equal again
  always_comb begin
    release_record = entry_read;
    if (entry_last_valid && entry_last_index == release_read_index)
      release_record = entry_last;

    released_write      = release_read_valid && release_record.tracked;
    released_write_tag  = release_record.tag;
    released_write_data = release_record.phase;
  end

  // Events
  logic tag_reuse;

  assign tag_reuse = decide_valid && outstanding;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      event_received  <= 1'b0;
      event_tag_reuse <= 1'b0;
      order_set       <= '0;
      order_count     <= '0;
    end else begin
      event_received  <= birsp_go || allocate;
      event_tag_reuse <= tag_reuse;
      order_set       <= {early_snoop, unparked_snooped != 8'd0, tag_reuse};
      order_count[0]  <= 4'(tag_reuse);
      order_count[1]  <= 4'($countones(unparked_snooped));
      order_count[2]  <= 4'(early_snoop);
    end

  always_ff @(posedge clock) begin
    if (birsp_go || allocate)
      received_message <= bank_message;
    if (tag_reuse)
      tag_reuse_message <= decide_message;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (reset_n) begin
      assert (!(allocate && used[candidate]))
        else $error("cx_tracker: entry %0d allocated while in use", candidate);
      assert (!(tracker_release_valid && !used[tracker_release_index] && !sweeping && !flush && !clearing))
        else $error("cx_tracker: release of entry %0d, which is free", tracker_release_index);
      assert (!(release_go && lookup_valid && lookup_entry == release_index))
        else $error("cx_tracker: entry %0d released the cycle after its allocation", release_index);
      assert (entries_used == 10'($countones(used)))
        else $error("cx_tracker: %0d entries counted in use, %0d marked", entries_used, $countones(used));
    end
`endif

endmodule

// Lowest set bit of a vector, as a balanced tree
module cx_tracker_first_one #(
  parameter int WIDTH = 512,
  localparam int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  if (WIDTH == 2) begin : leaf
    assign found = bits[0] || bits[1];
    assign index = !bits[0];
  end else begin : node
    logic                   low_found;
    logic                   high_found;
    logic [INDEX_WIDTH-2:0] low_index;
    logic [INDEX_WIDTH-2:0] high_index;

    cx_tracker_first_one #(.WIDTH(WIDTH / 2)) low (
      .bits  (bits[WIDTH/2-1:0]),
      .found (low_found),
      .index (low_index)
    );

    cx_tracker_first_one #(.WIDTH(WIDTH / 2)) high (
      .bits  (bits[WIDTH-1:WIDTH/2]),
      .found (high_found),
      .index (high_index)
    );

    assign found = low_found || high_found;
    assign index = low_found ? {1'b0, low_index} : {1'b1, high_index};
  end

endmodule
