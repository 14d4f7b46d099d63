// Trace stream: copies trace entries into retransmission slots for channel 1
//
// The synchronized 13-bit write pointer of the trace memory is extended to a 32-bit entry index, whose value modulo
// 8,192 is the entry's address, and a clear of the capture moves the index on to the next multiple of 8,192. A
// payload holds the index of its first entry and up to 113 entries, and is started when 113 entries wait or when
// fewer have waited FLUSH_CYCLES. A copy never starts more than LAG_LIMIT entries behind the writer, so the writer
// cannot reach the entries while they are read, and a stream that falls further behind skips to RESUME_LAG entries
// behind and leaves a gap in the index. A new connection starts at the oldest entry held since the last clear.
module cx_host_trace_stream #(
  parameter int FLUSH_CYCLES = 1024,
  parameter int READ_LATENCY = 2
) (
  input  logic        clock,
  input  logic        reset_n,

  // trace memory, read port on eth_clk
  output logic        trace_read_enable,
  output logic [12:0] trace_read_address,
  input  logic [71:0] trace_read_data,
  input  logic [12:0] trace_write_pointer,
  input  logic        trace_clear_toggle,

  // transport
  input  logic        connected,
  input  logic        connection_open,
  input  logic        register_fill,
  input  logic [3:0]  filled_count,
  output logic        busy,
  output logic        fill_write,
  output logic [9:0]  fill_offset,
  output logic [7:0]  fill_data,
  output logic        commit,
  output logic [10:0] commit_length
);

  localparam logic [31:0] LAG_LIMIT     = 32'd7680;
  localparam logic [31:0] RESUME_LAG    = 32'd7424;
  localparam logic [6:0]  ENTRIES_MAX   = 7'd113;
  localparam int          SETTLE_CYCLES = 8;
  localparam int          FLUSH_WIDTH   = $clog2(FLUSH_CYCLES + 1);

  if (READ_LATENCY < 1 || READ_LATENCY > 2) begin : latency_check
    $error("cx_host_trace_stream needs a read latency of one or two cycles");
  end

  // Write index
  logic [31:0] written;
  logic [31:0] origin;
  logic        toggle_seen;
  logic [3:0]  settle;
  logic        settle_done;
  logic        clearing;
  logic        cleared;
  logic        settled;
  logic [18:0] next_lap;
  logic        lap_carry;

  logic [12:0] pointer_in;
  logic        toggle_in;
  logic [12:0] pointer_seen;
  logic        wrapped;

  assign settled = settle == 4'd0;

  // The synchronized pointer and clear toggle are registered together on entry, because the Gray decode in
  // front of them is a path of its own across the device. Both arrive a cycle later and stay in step.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      toggle_in <= 1'b0;
    else
      toggle_in <= trace_clear_toggle;

  always_ff @(posedge clock)
    pointer_in <= trace_write_pointer;

  // The wrap of the pointer is found a cycle before the lap count takes it. The lap after a clear is worked out
  // in two steps while the pointer settles, when the index stands still.
  always_ff @(posedge clock) begin
    pointer_seen <= pointer_in;
    wrapped      <= pointer_in < pointer_seen;
    lap_carry    <= written[12:0] != 13'd0;
    next_lap     <= written[31:13] + 19'(lap_carry);
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      written     <= '0;
      origin      <= '0;
      toggle_seen <= 1'b0;
      settle      <= 4'(SETTLE_CYCLES);
      settle_done <= 1'b0;
      clearing    <= 1'b0;
      cleared     <= 1'b0;
    end else begin
      cleared     <= 1'b0;
      settle_done <= settled;
      if (toggle_seen != toggle_in) begin
        toggle_seen <= toggle_in;
        settle      <= 4'(SETTLE_CYCLES);
        clearing    <= 1'b1;
      end else if (!settled) begin
        settle <= settle - 4'd1;
        if (settle == 4'd1) begin
          if (clearing) begin
            written <= {next_lap, pointer_in};
            origin  <= {next_lap, 13'd0};
          end else
            written <= {19'd0, pointer_in};
          clearing <= 1'b0;
          cleared  <= clearing;
        end
      end else if (settle_done)
        written <= {written[31:13] + 19'(wrapped), pointer_seen};
    end

  // Stream position. The waiting count and its flags are two cycles old and the restart point four. All of them
  // only ever understate what can be sent, and no start is made for three cycles after the position moves.
  logic [31:0]            position;
  logic [6:0]             waiting;
  logic [31:0]            restart_position;
  logic [31:0]            resume_position;
  logic [31:0]            held_count;
  logic                   held_beyond;
  logic [FLUSH_WIDTH-1:0] flush_timer;
  logic                   flush_due;
  logic                   start;
  logic [6:0]             entry_count;
  logic                   restart;
  logic                   moved;
  logic [2:0]             move_history;
  logic                   waiting_none;
  logic                   waiting_full;
  logic                   waiting_over;

  logic move_event;
  logic abort;

  assign restart    = connection_open || cleared;
  assign moved      = move_history != 3'd0;
  assign move_event = restart || (!busy && !moved && waiting_over) || commit;

  // The restart point trails the index by three cycles, so for the first of them after a clear it would still
  // name an entry before the clear. Fewer than RESUME_LAG entries can be held by then, so the origin is used.
  logic [31:0] difference;

  always_ff @(posedge clock) begin
    difference       <= written - position;
    waiting          <= difference[6:0];
    waiting_none     <= difference == 32'd0;
    waiting_full     <= difference >= 32'(ENTRIES_MAX);
    waiting_over     <= difference > LAG_LIMIT;
    resume_position  <= written - RESUME_LAG;
    held_count       <= written - origin;
    held_beyond      <= held_count > RESUME_LAG && !cleared;
    restart_position <= held_beyond && !cleared ? resume_position : origin;
  end
  // The slow conditions are gathered a cycle early, together with the busy flag and the move history as they
  // will stand in the next cycle. A restart and the register channel's claim on the slots still stop a start in
  // their own cycle.
  logic eligible;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      eligible <= 1'b0;
    else
      eligible <= !moved && move_history[1:0] == 2'd0 && !move_event && !start && !(busy && !abort && !commit) &&
                  connected && settled && !register_fill && filled_count < 4'd7 && !waiting_none &&
                  !waiting_over && (waiting_full || flush_due);

  assign start = eligible && !restart && !register_fill;

  // flush_due is set exactly when the timer stands at FLUSH_CYCLES
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      flush_timer <= '0;
      flush_due   <= FLUSH_CYCLES == 0;
    end else if (waiting_none || start) begin
      flush_timer <= '0;
      flush_due   <= FLUSH_CYCLES == 0;
    end else if (!flush_due) begin
      flush_timer <= flush_timer + FLUSH_WIDTH'(1);
      flush_due   <= flush_timer == FLUSH_WIDTH'(FLUSH_CYCLES - 1);
    end

  // Copy engine: four index bytes, then nine bytes an entry, the next entry read during the last bytes. The end
  // of the copy and the position after it are worked out while the bytes go, and the position moves in the cycle
  // of the commit, a cycle after its last byte.
  logic [31:0] index;
  logic [2:0]  index_byte;
  logic [3:0]  entry_byte;
  logic [6:0]  entries_left;
  logic [12:0] read_address;
  logic [31:0] position_after;
  logic [71:0] held;
  logic        in_index;
  logic        finishing;
  logic        stopped;
  logic        issue;

  // A lost connection or an unsettled pointer stops a copy a cycle late, which can only let a harmless byte or
  // commit through. A restart stops it at once and also wins the position.
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      stopped <= 1'b1;
    else
      stopped <= !connected || !settled;

  // The read strobe and address are registered on their way to the trace memory, which sits in the core, so a
  // read is issued a cycle earlier than its latency alone asks
  assign abort = stopped || restart;
  assign issue = busy && !commit && (in_index ? index_byte == 3'(2 - READ_LATENCY) :
                                                entry_byte == 4'(7 - READ_LATENCY) && entries_left != 7'd1);

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      trace_read_enable <= 1'b0;
    else
      trace_read_enable <= issue;

  always_ff @(posedge clock)
    if (issue)
      trace_read_address <= read_address;

  always_ff @(posedge clock) begin
    position_after <= position + 32'(entry_count);
    commit_length  <= 11'd4 + {1'b0, entry_count, 3'd0} + 11'(entry_count);
    finishing      <= busy && !in_index && entry_byte == 4'd7 && entries_left == 7'd1;
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      position      <= '0;
      busy          <= 1'b0;
      commit        <= 1'b0;
      fill_write    <= 1'b0;
      fill_offset   <= '0;
      fill_data     <= '0;
      in_index      <= 1'b0;
      index_byte    <= '0;
      entry_byte    <= '0;
      entries_left  <= '0;
      entry_count   <= '0;
      read_address  <= '0;
      index         <= '0;
      move_history  <= '0;
    end else begin
      fill_write <= 1'b0;
      commit     <= 1'b0;
      if (issue)
        read_address <= read_address + 13'd1;

      move_history <= {move_history[1:0], move_event};
      if (!busy && !moved && waiting_over)
        position <= resume_position;
      if (commit)
        position <= position_after;

      // Only the busy flag, the write strobe and the commit see an abort, and the counters may run on
      if (busy && (abort || commit))
        busy <= 1'b0;
      else if (start)
        busy <= 1'b1;

      if (start) begin
        in_index     <= 1'b1;
        index_byte   <= '0;
        entry_byte   <= '0;
        entry_count  <= waiting_full ? ENTRIES_MAX : waiting;
        entries_left <= waiting_full ? ENTRIES_MAX : waiting;
        read_address <= position[12:0];
        index        <= position;
        fill_offset  <= '1;
      end else if (busy && !commit) begin
        fill_write  <= !abort;
        fill_offset <= fill_offset + 10'd1;
        if (in_index) begin
          fill_data  <= index[31:24];
          index      <= {index[23:0], 8'd0};
          index_byte <= index_byte + 3'd1;
          if (index_byte == 3'd3)
            in_index <= 1'b0;
        end else begin
          fill_data  <= held[71:64];
          entry_byte <= entry_byte + 4'd1;
          if (entry_byte == 4'd8) begin
            entry_byte   <= '0;
            entries_left <= entries_left - 7'd1;
          end
          if (finishing && !abort)
            commit <= 1'b1;
        end
      end

      // A clear starts at its new origin, which is already in place in the cycle of the clear
      if (cleared)
        position <= origin;
      else if (connection_open)
        position <= restart_position;
    end

  // The entry for the next group of nine bytes is taken as its read completes, and is shifted a byte at a time
  // while its bytes go out
  logic [READ_LATENCY-1:0] read_pending;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      read_pending <= '0;
    else
      read_pending <= READ_LATENCY'({read_pending, trace_read_enable});

  always_ff @(posedge clock)
    if (read_pending[READ_LATENCY-1])
      held <= trace_read_data;
    else if (busy && !commit && !in_index)
      held <= {held[63:0], 8'd0};

endmodule
