// Response scheduler: holds the responses of banks 2 INDEX and 2 INDEX + 1 until their TX slot, and their snoops
// until their fences clear
//
// A response takes one of 512 entries when its bank serves the request, and is linked into the calendar row of its
// slot, the request's RX flit number plus the class latency. Ahead of each TX slot we splice that row onto the due
// list, and the offer pipeline reads the entries of the due and late lists one at a time and hands the ready ones
// to the packer, earliest deadline first. An entry that is not ready goes to the late list and is read again on
// the next pass. A snoop waits in its own slot until the entry that its fence names no longer holds a response
// for its line with the named generation, and until every older response of its line has left.
//
// The packer registers our offers and tells us a cycle after its choice what it took, so it chooses from what we
// showed two cycles earlier. The entry behind the offer is shown too, as a skid, which the packer judges in the
// offer's place while its last take from us is still to be released. An entry the packer takes is always in the
// offer stage in the cycle after the take, and we release it then. A MemData offers the read buffer line that
// holds its data, and the packer reads the line itself.
module cx_scheduler
  import cx_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic                link_reset,
  input  logic                link_active,

  input  logic [9:0]          latency_ndr,
  input  logic [9:0]          latency_drs,

  // banks 2 INDEX and 2 INDEX + 1
  output logic [1:0]          alloc_ready,
  output logic [1:0]          alloc_room,
  output logic [1:0][8:0]     alloc_entry,
  output logic [1:0]          alloc_generation,
  input  logic [1:0]          alloc_valid,
  input  cx_message_t [1:0]   alloc_message,
  input  logic [1:0][8:0]     alloc_tracker,
  input  logic [1:0]          alloc_ready_now,
  input  logic [1:0]          alloc_overdue,
  input  logic [1:0]          alloc_fence_valid,
  input  logic [1:0][8:0]     alloc_fence_entry,
  input  logic [1:0]          alloc_fence_generation,
  input  logic [1:0]          fill_valid,
  input  logic [1:0][8:0]     fill_entry,
  input  logic [1:0]          snoop_valid,
  output logic [1:0]          snoop_ready,
  input  cx_message_t [1:0]   snoop_message,
  input  logic [1:0]          snoop_fence_valid,
  input  logic [1:0][8:0]     snoop_fence_entry,
  input  logic [1:0]          snoop_fence_generation,

  // read data from the memory arbiter
  input  logic                read_valid,
  input  logic [15:0]         read_id,
  input  logic                read_poison,

  // shared read buffer
  output logic                buffer_write_accept,
  output logic [4:0]          buffer_write_line,

  // packer: the slot a cycle ahead, the offers from registers, and the takes of the previous cycle
  input  logic [9:0]          tx_slot_ahead,
  input  logic                tx_slot_start_ahead,
  output logic                offer_valid,
  output logic                offer_present,
  output cx_message_t         offer_message,
  output logic                offer_has_data,
  output logic [4:0]          offer_data_line,
  output logic                offer_data_zero,
  output logic [8:0]          offer_tracker,
  output logic                skid_valid,
  output logic [9:0]          skid_deadline,
  output logic                skid_has_data,
  output logic                offer_snoop_valid,
  output cx_message_t         offer_snoop_message,
  output logic [1:0]          offer_room,
  input  logic                offer_take,
  input  logic                snoop_take,

  // events
  output logic                event_dropped,
  output logic [9:0]          dropped_count,
  output logic                event_early_snoop
);

  localparam logic [1:0] SCHEDULER    = 2'(INDEX);
  localparam logic [8:0] NIL          = 9'h1FF;
  localparam int         ROOM_ENTRIES = 12;
  localparam int         ROOM_LINES   = 10;

  // entry kinds, the response code and meta folded into three bits
  localparam logic [2:0] KIND_CMP    = 3'd0;
  localparam logic [2:0] KIND_CMP_S  = 3'd1;
  localparam logic [2:0] KIND_CMP_E  = 3'd2;
  localparam logic [2:0] KIND_ACK    = 3'd3;
  localparam logic [2:0] KIND_DATA_I = 3'd4;
  localparam logic [2:0] KIND_DATA_S = 3'd5;
  localparam logic [2:0] KIND_DATA_A = 3'd6;
  localparam logic [2:0] KIND_FREE   = 3'd7;

  localparam logic [1:0] SNOOP_EMPTY  = 2'd0;
  localparam logic [1:0] SNOOP_WAIT   = 2'd1;
  localparam logic [1:0] SNOOP_QUEUED = 2'd2;

  typedef enum logic [2:0] {OP_NONE, OP_ALLOC, OP_SPLICE, OP_ROTATE, OP_FREE} op_t;

  // An entry is two words of the entry memory. The status word is all that a fence check reads.
  typedef struct packed {
    logic [1:0]  spare;
    logic        wait_fill;
    logic        generation;
    logic [2:0]  kind;
    logic [28:0] line;
  } entry_status_t;

  // aux: the read buffer line of a MemData, the fill slot of a write's Cmp, or the fence of a BIConflictAck
  typedef struct packed {
    logic [10:0] aux;
    logic [8:0]  tracker;
    logic [15:0] tag;
  } entry_payload_t;

  function automatic logic [2:0] kind_of(input logic [5:0] code, input logic [1:0] meta);
    case (code)
      CODE_MEM_DATA:        return meta == STATE_I ? KIND_DATA_I : meta == STATE_S ? KIND_DATA_S : KIND_DATA_A;
      CODE_CMP_S:           return KIND_CMP_S;
      CODE_CMP_E:           return KIND_CMP_E;
      CODE_BI_CONFLICT_ACK: return KIND_ACK;
      default:              return KIND_CMP;
    endcase
  endfunction

  function automatic logic is_data(input logic [2:0] kind);
    return kind[2] && kind != KIND_FREE;
  endfunction

  function automatic logic served(input logic [2:0] kind);
    return kind != KIND_ACK && kind != KIND_FREE;
  endfunction

  // line[2:1] is the scheduler number, so an entry keeps 29 bits of the line
  function automatic logic [28:0] pack_line(input logic [30:0] line);
    return {line[30:3], line[0]};
  endfunction

  function automatic logic [30:0] unpack_line(input logic [28:0] line);
    return {line[28:1], SCHEDULER, line[0]};
  endfunction

  // ----------------------------------------------------------------------------------------------------------
  // resets, calendar sweep and TX slot

  logic       flush;
  logic       sweeping;
  logic [9:0] sweep_row;
  logic       synced;
  logic       active;
  logic [9:0] tx_slot;
  logic       tx_slot_start;
  logic [9:0] slot_next;
  logic [9:0] walked;

  // The packer sends its slot a cycle early, so our copy matches the slot it builds, except at the first flit after
  // the link comes up, which we see a cycle late
  always_ff @(posedge clock) begin
    tx_slot       <= tx_slot_ahead;
    tx_slot_start <= reset_n && tx_slot_start_ahead;
  end

  assign flush     = link_reset;
  assign active    = synced && link_active && !sweeping;
  assign slot_next = tx_slot + 10'd1;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 10'd1;
      if (sweep_row == 10'd1023)
        sweeping <= 1'b0;
    end
  end

  // The walker starts at the packer's first flit after the sweep. The calendar is still empty then, and the packer
  // may move to the next slot in the cycle after we see the first one.
  logic splice_done;

  always_ff @(posedge clock) begin
    if (!reset_n || flush || !link_active) begin
      synced <= 1'b0;
    end else if (!synced && !sweeping && tx_slot_start) begin
      synced <= 1'b1;
      walked <= tx_slot;
    end else if (splice_done) begin
      walked <= walked + 10'd1;
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // class latency at arrival: a change applies to arrivals from the RX flit before the slot being built

  logic [1:0][9:0] latency_input;
  logic [1:0][9:0] latency_now;
  logic [1:0][9:0] latency_before;
  logic [1:0][9:0] latency_change;
  logic [1:0]      latency_history;

  assign latency_input = {latency_drs, latency_ndr};

  always_ff @(posedge clock) begin
    for (int c = 0; c < 2; c++) begin
      if (!reset_n || flush) begin
        latency_now[c]     <= latency_input[c];
        latency_history[c] <= 1'b0;
      end else if (latency_input[c] != latency_now[c]) begin
        latency_before[c]  <= latency_now[c];
        latency_now[c]     <= latency_input[c];
        latency_change[c]  <= tx_slot - 10'd1;
        latency_history[c] <= active;
      end else if (tx_slot - latency_change[c] == 10'd256) begin
        latency_history[c] <= 1'b0;
      end
    end
  end

  function automatic logic [9:0] latency_at(input logic data, input logic [9:0] arrival);
    logic [9:0] since;
    since = latency_change[data] - arrival;
    if (latency_history[data] && since != '0 && !since[9])
      return latency_before[data];
    return latency_now[data];
  endfunction

  // ----------------------------------------------------------------------------------------------------------
  // memories

  // calendar: head and tail of each TX slot's list, {NIL, NIL} when empty
  logic        calendar_write;
  logic [9:0]  calendar_write_row;
  logic [17:0] calendar_write_data;
  logic        calendar_read;
  logic [9:0]  calendar_read_row;
  logic [17:0] calendar_read_data;

  cx_sram_1r1w #(
    .WIDTH (18),
    .DEPTH (CALENDAR_SLOTS)
  ) u_calendar (
    .clock         (clock),
    .write_enable  (calendar_write),
    .write_address (calendar_write_row),
    .write_data    (calendar_write_data),
    .read_enable   (calendar_read),
    .read_address  (calendar_read_row),
    .read_data     (calendar_read_data)
  );

  // entries: {entry, 1} is the status word, {entry, 0} the payload word
  logic        entry_write;
  logic [9:0]  entry_write_address;
  logic [35:0] entry_write_data;
  logic        entry_read;
  logic [9:0]  entry_read_address;
  logic [35:0] entry_read_data;

  cx_sram_1r1w #(
    .WIDTH (36),
    .DEPTH (2 * SCHEDULER_ENTRIES)
  ) u_entries (
    .clock         (clock),
    .write_enable  (entry_write),
    .write_address (entry_write_address),
    .write_data    (entry_write_data),
    .read_enable   (entry_read),
    .read_address  (entry_read_address),
    .read_data     (entry_read_data)
  );

  // links: {successor, deadline[8:0]} in a list, {next free, generation} in the free stack
  logic        link_write;
  logic [8:0]  link_write_address;
  logic [17:0] link_write_data;
  logic        link_read;
  logic [8:0]  link_read_address;
  logic [17:0] link_read_data;

  cx_sram_1r1w #(
    .WIDTH (18),
    .DEPTH (SCHEDULER_ENTRIES)
  ) u_links (
    .clock         (clock),
    .write_enable  (link_write),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .read_enable   (link_read),
    .read_address  (link_read_address),
    .read_data     (link_read_data)
  );

  // ----------------------------------------------------------------------------------------------------------
  // engine: one allocation, splice, rotation or free a cycle, read in stage A and linked in stage B

  op_t        op;
  logic       op_port;
  logic [8:0] op_entry;
  logic [9:0] op_deadline;
  logic       op_generation;
  op_t        grant;
  logic       grant_port;

  op_t        b_op;
  logic [8:0] b_entry;
  logic [9:0] b_deadline;
  logic [9:0] b_reference;
  logic signed [11:0] b_ahead;
  logic       b_generation;
  logic       b_payload_pending;
  logic [9:0] b_payload_address;
  entry_payload_t b_payload;

  // free entries
  logic       present_valid;
  logic [8:0] present_entry;
  logic       present_generation;
  logic       present_valid_next;
  logic [9:0] fresh;
  logic [8:0] stack_top;
  logic [9:0] stack_count;
  logic       popping;
  logic       pop_request;
  logic       pop_grant;
  logic       free_to_present;
  logic [10:0] available;
  logic [9:0] busy_count;

  // released entries whose status word is not yet marked free
  logic [3:0]      freeing_valid;
  logic [3:0][8:0] freeing_entry;
  logic [3:0]      freeing_generation;
  logic [1:0]      freeing_write;
  logic [1:0]      freeing_read;
  logic [2:0]      freeing_count;
  logic [2:0]      freeing_count_next;
  logic            release_response;

  // read buffer lines: the unused ones since the reset, then those returned, in a queue
  logic [31:0] line_filled;
  logic [31:0] line_poison;
  logic [5:0]  lines_fresh;
  logic [4:0]  line_store [32];
  logic [5:0]  line_store_write;
  logic [5:0]  line_store_read;
  logic [5:0]  lines_free;
  logic [4:0]  line_pick;
  logic        line_any;
  logic        line_release;
  logic [4:0]  line_release_index;

  // writes waiting for acceptance, and reads waiting for data, in bank order
  logic [8:0]      await_entries_0 [16];
  logic [8:0]      await_entries_1 [16];
  logic [1:0][4:0] await_write;
  logic [1:0][4:0] await_read;
  logic [1:0][4:0] await_count;
  logic [13:0]     order_entries_0 [16];
  logic [13:0]     order_entries_1 [16];
  logic [1:0][4:0] order_write;
  logic [1:0][4:0] order_read;
  logic [1:0][4:0] order_count;

  // Stage A of an allocation
  logic           alloc_fire;
  cx_message_t    a_message;
  logic [2:0]     a_kind;
  logic           a_data;
  logic           a_write;
  logic           a_ack;
  logic           a_ready_now;
  logic           a_overdue;
  logic           a_line;
  logic [9:0]     a_latency;
  logic [9:0]     a_deadline;
  logic signed [11:0] a_ahead;
  logic [10:0]    a_aux;
  entry_status_t  a_status;

  // Stage B of an allocation: the line's response named before this one, and the groups below
  logic           b_served;
  logic [28:0]    b_line;
  logic [9:0]     b_previous;
  logic           b_previous_gone;
  logic           b_previous_holds;
  logic           b_member;
  logic [30:0]    occupancy_data;
  logic           audit_issue;
  logic [8:0]     audit_named;
  logic           epoch;

  // An allocation is granted only to a port that asked in the cycle before and got no answer, so its bank
  // has held its decision since and still asks. The fire therefore leaves out alloc_valid, which comes
  // late out of the bank's decision logic; an assertion below checks that it is set.
  assign alloc_fire = op == OP_ALLOC && !flush;

  always_comb begin
    a_message   = alloc_message[op_port];
    a_ready_now = alloc_ready_now[op_port];
    a_overdue   = alloc_overdue[op_port];
    a_kind      = kind_of(a_message.code, a_message.meta);
    a_data      = is_data(a_kind);
    a_write     = a_kind == KIND_CMP && !a_ready_now;
    a_line      = a_data && !a_ready_now;
    a_ack       = a_kind == KIND_ACK;
    a_latency   = latency_at(a_data, a_message.arrival);
    a_deadline  = a_message.arrival + a_latency;
    a_ahead     = 12'(signed'({2'b00, a_latency})) - 12'(signed'({2'b00, tx_slot - a_message.arrival}));
    // A request that its bank held for most of a turn of the calendar is late whatever its arrival says. It is
    // given the slot before this one as its deadline, so the packer sees it late.
    if (a_overdue)
      a_ahead = -12'sd1024;
    // a MemData that is ready at allocation has zero data and needs no line
    if (a_data)
      a_aux = {4'd0, a_message.poison, a_ready_now, line_pick};
    else if (a_write)
      a_aux = {7'd0, await_write[op_port][3:0]};
    else if (a_ack)
      a_aux = {alloc_fence_valid[op_port], alloc_fence_entry[op_port], alloc_fence_generation[op_port]};
    else
      a_aux = '0;
    a_status = '{spare: {1'b0, epoch}, wait_fill: a_write, generation: present_generation, kind: a_kind,
                 line: pack_line(a_message.line)};
  end

  assign alloc_ready[0] = op == OP_ALLOC && !op_port;
  assign alloc_ready[1] = op == OP_ALLOC && op_port;
  assign alloc_entry      = {present_entry, present_entry};
  assign alloc_generation = {present_generation, present_generation};

  // Stage B: the calendar row read in stage A, or the one written in that cycle
  logic        calendar_written;
  logic [9:0]  calendar_written_row;
  logic [17:0] calendar_written_data;
  logic [17:0] b_row;
  logic [8:0]  b_row_head;
  logic [8:0]  b_row_tail;
  logic        b_row_empty;
  logic        solo_valid;
  logic [9:0]  solo_row;
  logic signed [11:0] b_walked;
  logic signed [11:0] b_lead;
  logic        b_future;
  logic        b_now;
  logic        b_past;

  always_ff @(posedge clock) begin
    calendar_written      <= calendar_write;
    calendar_written_row  <= calendar_write_row;
    calendar_written_data <= calendar_write_data;
  end

  always_comb begin
    b_row       = calendar_written && calendar_written_row == b_deadline ? calendar_written_data : calendar_read_data;
    b_row_head  = b_row[17:9];
    b_row_tail  = b_row[8:0];
    // entry 511 is also the empty mark, so a row whose only entry is 511 is remembered apart
    b_row_empty = b_row_head == NIL && b_row_tail == NIL && !(solo_valid && solo_row == b_deadline);

    // where the walker stands against the slot seen in stage A: up to two ahead, or behind
    b_walked = (walked - b_reference == 10'd1 || walked - b_reference == 10'd2) ?
               12'(signed'({2'b00, walked - b_reference})) :
               12'(signed'({2'b00, walked - b_reference})) - 12'sd1024;
    if (walked == b_reference)
      b_walked = '0;
    b_lead   = b_ahead - b_walked;
    b_future = b_lead > 0;
    b_now    = b_lead == 0;
    b_past   = b_lead < 0;
  end

  assign splice_done = b_op == OP_SPLICE;

  // ----------------------------------------------------------------------------------------------------------
  // due and late lists

  logic        due_append;
  logic [8:0]  due_first;
  logic [8:0]  due_last;
  logic        due_chain;
  logic [9:0]  due_deadline_in;
  logic        due_link_write;
  logic [8:0]  due_link_address;
  logic [17:0] due_link_data;
  logic        due_pop;
  logic        due_poppable;
  logic [8:0]  due_head;
  logic [9:0]  due_head_deadline;
  logic        due_fetch_request;
  logic [8:0]  due_fetch_address;
  logic        due_fetch_grant;

  logic        late_append;
  logic [8:0]  late_entry_in;
  logic [9:0]  late_deadline_in;
  logic        late_link_write;
  logic [8:0]  late_link_address;
  logic [17:0] late_link_data;
  logic        late_pop;
  logic        late_poppable;
  logic [8:0]  late_head;
  logic [9:0]  late_head_deadline;
  logic        late_fetch_request;
  logic [8:0]  late_fetch_address;
  logic        late_fetch_grant;

  logic        link_spoiled;

  always_comb begin
    due_append      = 1'b0;
    due_first       = b_entry;
    due_last        = b_entry;
    due_deadline_in = b_deadline;
    late_append      = 1'b0;
    late_entry_in    = b_entry;
    late_deadline_in = b_deadline;
    if (b_op == OP_ALLOC && b_now)
      due_append = 1'b1;
    if (b_op == OP_SPLICE && !b_row_empty) begin
      due_append = 1'b1;
      due_first  = b_row_head;
      due_last   = b_row_tail;
    end
    if ((b_op == OP_ALLOC && b_past) || b_op == OP_ROTATE)
      late_append = 1'b1;
  end

  // Only a spliced row can hold more than one entry. Its head and tail differ then, and both are NIL when it is
  // empty, so the test leaves out the empty check that the append waits for.
  assign due_chain = b_op == OP_SPLICE && b_row_head != b_row_tail;

  cx_scheduler_list u_due (
    .clock           (clock),
    .reset_n         (reset_n),
    .clear           (flush),
    .now_slot        (slot_next),
    .append          (due_append),
    .append_first    (due_first),
    .append_last     (due_last),
    .append_chain    (due_chain),
    .append_deadline (due_deadline_in),
    .link_write      (due_link_write),
    .link_address    (due_link_address),
    .link_data       (due_link_data),
    .pop             (due_pop),
    .poppable        (due_poppable),
    .head            (due_head),
    .head_deadline   (due_head_deadline),
    .fetch_request   (due_fetch_request),
    .fetch_address   (due_fetch_address),
    .fetch_grant     (due_fetch_grant),
    .fetch_data      (link_read_data),
    .fetch_spoiled   (link_spoiled)
  );

  cx_scheduler_list u_late (
    .clock           (clock),
    .reset_n         (reset_n),
    .clear           (flush),
    .now_slot        (slot_next),
    .append          (late_append),
    .append_first    (late_entry_in),
    .append_last     (late_entry_in),
    .append_chain    (1'b0),
    .append_deadline (late_deadline_in),
    .link_write      (late_link_write),
    .link_address    (late_link_address),
    .link_data       (late_link_data),
    .pop             (late_pop),
    .poppable        (late_poppable),
    .head            (late_head),
    .head_deadline   (late_head_deadline),
    .fetch_request   (late_fetch_request),
    .fetch_address   (late_fetch_address),
    .fetch_grant     (late_fetch_grant),
    .fetch_data      (link_read_data),
    .fetch_spoiled   (link_spoiled)
  );

  // Link reads: a stack pop first, then the heads of the lists
  always_comb begin
    pop_grant        = pop_request;
    due_fetch_grant  = !pop_request && due_fetch_request;
    late_fetch_grant = !pop_request && !due_fetch_request && late_fetch_request;
    link_read         = pop_request || due_fetch_request || late_fetch_request;
    link_read_address = pop_request ? stack_top : due_fetch_request ? due_fetch_address : late_fetch_address;
  end

  // A read that met a write to its word returns stale data. The addresses are compared a cycle later, off the
  // stage-B path that forms them.
  logic       link_read_seen;
  logic       link_write_seen;
  logic [8:0] link_read_seen_address;
  logic [8:0] link_write_seen_address;

  always_ff @(posedge clock) begin
    link_read_seen          <= link_read;
    link_write_seen         <= link_write;
    link_read_seen_address  <= link_read_address;
    link_write_seen_address <= link_write_address;
  end

  assign link_spoiled = link_read_seen && link_write_seen && link_read_seen_address == link_write_seen_address;

  // Link writes all come from stage B
  always_comb begin
    link_write         = 1'b0;
    link_write_address = b_row_tail;
    link_write_data    = {b_entry, b_deadline[8:0]};
    if (b_op == OP_ALLOC && b_future && !b_row_empty) begin
      link_write = 1'b1;
    end else if (due_link_write) begin
      link_write         = 1'b1;
      link_write_address = due_link_address;
      link_write_data    = due_link_data;
    end else if (late_link_write) begin
      link_write         = 1'b1;
      link_write_address = late_link_address;
      link_write_data    = late_link_data;
    end else if (b_op == OP_FREE && !free_to_present) begin
      link_write         = 1'b1;
      link_write_address = b_entry;
      link_write_data    = {stack_top, 8'd0, !b_generation};
    end
  end

  // Calendar writes: the sweep, an insertion, or the row just spliced
  always_comb begin
    calendar_write      = 1'b0;
    calendar_write_row  = b_deadline;
    calendar_write_data = {NIL, NIL};
    if (sweeping) begin
      calendar_write     = 1'b1;
      calendar_write_row = sweep_row;
    end else if (b_op == OP_ALLOC && b_future) begin
      calendar_write      = 1'b1;
      calendar_write_data = b_row_empty ? {b_entry, b_entry} : {b_row_head, b_entry};
    end else if (b_op == OP_SPLICE) begin
      calendar_write = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      solo_valid <= 1'b0;
    end else if (b_op == OP_ALLOC && b_future) begin
      if (b_row_empty && b_entry == NIL) begin
        solo_valid <= 1'b1;
        solo_row   <= b_deadline;
      end else if (solo_valid && solo_row == b_deadline) begin
        solo_valid <= 1'b0;
      end
    end else if (b_op == OP_SPLICE && solo_valid && solo_row == b_deadline) begin
      solo_valid <= 1'b0;
    end
  end

  // Calendar reads in stage A
  assign calendar_read     = op == OP_ALLOC || op == OP_SPLICE;
  assign calendar_read_row = op == OP_ALLOC ? a_deadline : walked + 10'd1;

  // Entry memory: stage A status writes, and the payload word of an allocation one cycle later
  always_comb begin
    entry_write         = 1'b0;
    entry_write_address = {present_entry, 1'b1};
    entry_write_data    = a_status;
    if (alloc_fire) begin
      entry_write = 1'b1;
    end else if (op == OP_FREE) begin
      entry_write         = 1'b1;
      entry_write_address = {op_entry, 1'b1};
      entry_write_data    = entry_status_t'{spare: 2'd0, wait_fill: 1'b0, generation: op_generation,
                                             kind: KIND_FREE, line: '0};
    end else if (b_payload_pending) begin
      entry_write         = 1'b1;
      entry_write_address = b_payload_address;
      entry_write_data    = b_payload;
      if (b_served)
        entry_write_data[35] = b_member;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      b_op              <= OP_NONE;
      b_payload_pending <= 1'b0;
    end else begin
      b_op              <= op == OP_ALLOC && !alloc_fire ? OP_NONE : op;
      b_payload_pending <= alloc_fire;
    end
    b_payload_address <= {present_entry, 1'b0};
    b_payload         <= '{aux: a_aux, tracker: alloc_tracker[op_port], tag: a_message.tag};
    b_entry           <= op == OP_ALLOC ? present_entry : op_entry;
    b_deadline        <= op == OP_ALLOC ? (a_overdue ? tx_slot - 10'd1 : a_deadline) :
                         op == OP_SPLICE ? walked + 10'd1 : op_deadline;
    b_reference       <= tx_slot;
    b_ahead           <= a_ahead;
    b_generation      <= op_generation;
  end

  // ----------------------------------------------------------------------------------------------------------
  // free entries: never used since the reset, then the present one, then a stack through the link memory

  assign free_to_present = b_op == OP_FREE && !(present_valid && !alloc_fire) && !popping;
  assign pop_request     = !(present_valid && !alloc_fire) && fresh == 10'd512 && stack_count != '0 &&
                           !popping && op != OP_FREE && b_op != OP_FREE && active;
  assign available       = 11'(present_valid) + 11'(10'd512 - fresh) + 11'(stack_count);

  always_comb begin
    present_valid_next = present_valid && !alloc_fire;
    if (!present_valid_next)
      present_valid_next = free_to_present || popping || fresh != 10'd512;
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      present_valid <= 1'b0;
      fresh         <= '0;
      stack_count   <= '0;
      popping       <= 1'b0;
    end else begin
      popping <= pop_grant;
      if (present_valid && !alloc_fire) begin
        present_valid      <= 1'b1;  // held until taken
      end else if (free_to_present) begin
        present_valid      <= 1'b1;
        present_entry      <= b_entry;
        present_generation <= !b_generation;
      end else if (popping) begin
        present_valid      <= 1'b1;
        present_entry      <= stack_top;
        present_generation <= link_read_data[0];
      end else if (fresh != 10'd512) begin
        present_valid      <= 1'b1;
        present_entry      <= fresh[8:0];
        present_generation <= 1'b1;
        fresh              <= fresh + 10'd1;
      end else begin
        present_valid <= 1'b0;
      end

      if (popping) begin
        stack_top   <= link_read_data[17:9];
        stack_count <= stack_count - 10'd1;
      end else if (b_op == OP_FREE && !free_to_present) begin
        stack_top   <= b_entry;
        stack_count <= stack_count + 10'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      busy_count <= '0;
    else
      busy_count <= busy_count + 10'(alloc_fire) - 10'(release_response);
  end

  // Released entries, until the engine marks their status words free
  always_comb begin
    freeing_count = '0;
    for (int i = 0; i < 4; i++)
      freeing_count = freeing_count + 3'(freeing_valid[i]);
  end

  function automatic logic freeing_holds(input logic [8:0] entry);
    for (int i = 0; i < 4; i++)
      if (freeing_valid[i] && freeing_entry[i] == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  // ----------------------------------------------------------------------------------------------------------
  // read buffer lines and read data

  logic        read_mine;
  logic        read_port;
  logic [13:0] order_head;
  logic        read_expected;
  logic        filling;
  logic [1:0]  filling_count;
  logic [4:0]  filling_line;
  logic        filling_poison;

  assign line_pick = lines_fresh != 6'd32 ? lines_fresh[4:0] : line_store[line_store_read[4:0]];
  assign line_any  = lines_free != '0;

  always_comb begin
    read_mine     = read_valid && read_id[15:14] == SCHEDULER;
    read_port     = read_id[13];
    order_head    = read_port ? order_entries_1[order_read[1][3:0]] : order_entries_0[order_read[0][3:0]];
    read_expected = order_count[read_port] != '0 && order_head[8:0] == read_id[8:0];
  end

  assign buffer_write_accept = read_mine && read_expected && !sweeping && !flush;
  assign buffer_write_line   = order_head[13:9];

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      lines_fresh      <= '0;
      line_store_write <= '0;
      line_store_read  <= '0;
      lines_free       <= 6'd32;
      filling          <= 1'b0;
    end else begin
      if (alloc_fire && a_line) begin
        line_filled[line_pick] <= 1'b0;
        if (lines_fresh != 6'd32)
          lines_fresh <= lines_fresh + 6'd1;
        else
          line_store_read <= line_store_read + 6'd1;
      end
      if (line_release)
        line_store_write <= line_store_write + 6'd1;
      lines_free <= lines_free - 6'(alloc_fire && a_line) + 6'(line_release);

      // the buffer writes the quarters in this cycle and the next three
      if (buffer_write_accept) begin
        filling        <= 1'b1;
        filling_count  <= '0;
        filling_line   <= order_head[13:9];
        filling_poison <= read_poison;
      end else if (filling) begin
        filling_count <= filling_count + 2'd1;
        if (filling_count == 2'd2) begin
          filling                   <= 1'b0;
          line_filled[filling_line] <= 1'b1;
          line_poison[filling_line] <= filling_poison;
        end
      end
    end
  end

  // Per-port queues in bank order
  always_ff @(posedge clock) begin
    if (line_release)
      line_store[line_store_write[4:0]] <= line_release_index;
    if (alloc_fire && a_write && !op_port)
      await_entries_0[await_write[0][3:0]] <= present_entry;
    if (alloc_fire && a_write && op_port)
      await_entries_1[await_write[1][3:0]] <= present_entry;
    if (alloc_fire && a_line && !op_port)
      order_entries_0[order_write[0][3:0]] <= {line_pick, present_entry};
    if (alloc_fire && a_line && op_port)
      order_entries_1[order_write[1][3:0]] <= {line_pick, present_entry};
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++) begin
      if (!reset_n || flush) begin
        await_write[p] <= '0;
        await_read[p]  <= '0;
        order_write[p] <= '0;
        order_read[p]  <= '0;
      end else begin
        if (alloc_fire && a_write && op_port == 1'(p))
          await_write[p] <= await_write[p] + 5'd1;
        if (fill_valid[p] && await_count[p] != '0)
          await_read[p] <= await_read[p] + 5'd1;
        if (alloc_fire && a_line && op_port == 1'(p))
          order_write[p] <= order_write[p] + 5'd1;
        if (buffer_write_accept && read_port == 1'(p))
          order_read[p] <= order_read[p] + 5'd1;
      end
    end
  end

  always_comb
    for (int p = 0; p < 2; p++) begin
      await_count[p] = await_write[p] - await_read[p];
      order_count[p] = order_write[p] - order_read[p];
    end

  // A write's Cmp waits while its fill slot is still queued with the same entry
  function automatic logic fill_pending(input logic port, input logic [3:0] slot, input logic [8:0] entry);
    logic [3:0] offset;
    offset = slot - await_read[port][3:0];
    return 5'(offset) < await_count[port] && (port ? await_entries_1[slot] : await_entries_0[slot]) == entry;
  endfunction

  // ----------------------------------------------------------------------------------------------------------
  // fence check: the named entry holds, with the named generation, a served response for the line

  // An entry is free when it has not been used since the reset, is the one offered to the banks, or has left and
  // waits to be marked free. One that leaves after the read holds its snoop until the next check. The entry offered
  // to the banks is not free in the cycle it is allocated, whose status write the check reads through the bypass.
  function automatic logic entry_free(input logic [8:0] entry);
    return 10'(entry) >= fresh || (present_valid && !alloc_fire && present_entry == entry) || freeing_holds(entry);
  endfunction

  // Judgement's check reads the entry that its acknowledgement's fence names, and a snoop's check the entry that
  // its own fence names. Each has its own free test and bypass compare from that entry, registered with the read,
  // so neither waits for the choice of the read address.
  logic           check_bypass_event;
  logic           check_bypass_snoop;
  entry_status_t  check_bypass_status;
  logic           check_free_event;
  logic           check_free_snoop;

  function automatic logic fence_holds(input entry_status_t status, input logic free, input logic generation,
                                       input logic [28:0] line);
    if (free)
      return 1'b0;
    return served(status.kind) && status.generation == generation && status.line == line;
  endfunction

  // a status word written in the cycle it is read replaces the read data
  function automatic entry_status_t checked_status(input logic bypass);
    return bypass ? check_bypass_status : entry_status_t'(entry_read_data);
  endfunction

  // ----------------------------------------------------------------------------------------------------------
  // offer pipeline: pick a list head, read its two words, judge it, then stage it for the packer

  logic        pick;
  logic        pick_late;
  // status word asked for, status word held while judgement is busy, payload word asked for
  logic          asked_valid;
  logic [8:0]    asked_entry;
  logic [9:0]    asked_deadline;
  logic          held_valid;
  logic [8:0]    held_entry;
  logic [9:0]    held_deadline;
  entry_status_t held_status;
  logic          payload_valid;
  logic [8:0]    payload_entry;
  logic [9:0]    payload_deadline;
  entry_status_t payload_status;
  logic          payload_issue;
  logic [2:0]    pipe_count;

  logic           ev_valid;
  logic [8:0]     ev_entry;
  logic [9:0]     ev_deadline;
  entry_status_t  ev_status;
  entry_payload_t ev_payload;
  logic           ev_fenced;
  logic           ev_checked;
  logic           ev_holds;
  logic           ev_checking;
  logic           ev_check_issue;
  logic           ev_decided;
  logic           ev_ready;
  logic           ev_to_next;
  logic           ev_to_rotate;
  logic           ev_leaving;

  logic        rotate_pending;
  logic [8:0]  rotate_entry;
  logic [9:0]  rotate_deadline;

  // An acknowledgement whose named response is allocated anew after its check goes back to the late list
  logic        refence_ev;
  logic        refence_n;
  logic        n_fenced;
  logic [9:0]  n_fence;
  logic        n_blocked;
  logic        n_to_rotate;
  logic        o_fenced;
  logic [9:0]  o_fence;
  logic        o_blocked;
  logic        o_to_rotate;

  logic        n_valid;
  logic [8:0]  n_entry;
  logic        n_generation;
  logic [9:0]  n_deadline;
  logic [2:0]  n_kind;
  logic [15:0] n_tag;
  logic [28:0] n_line;
  logic [8:0]  n_tracker;
  logic        n_poison;
  logic        n_member;
  logic        n_epoch;
  logic        n_data;
  logic [4:0]  n_line_index;
  logic        n_zero;
  logic        n_to_o;

  logic        o_valid;
  logic [8:0]  o_entry;
  logic        o_generation;
  logic [9:0]  o_deadline;
  logic [2:0]  o_kind;
  logic [15:0] o_tag;
  logic [28:0] o_line;
  logic [8:0]  o_tracker;
  logic        o_poison;
  logic        o_member;
  logic        o_epoch;
  logic        o_data;
  logic [4:0]  o_line_index;
  logic        o_zero;

  logic        late_pass_left;
  logic [9:0]  late_count;
  logic [9:0]  late_pass;

  logic        verify_issue;
  logic        poll_issue;
  logic        poll_wanted;

  // A pass reads each late entry once, and starts at a slot boundary when the previous one has ended. What is due
  // is read next, then the next slot's first entries into the offer stages, and in the remaining cycles the late
  // list again, after any waiting snoop.
  logic due_now;
  logic due_early;
  logic pipe_room;

  assign due_now        = due_poppable && due_head_deadline != slot_next;
  assign due_early      = due_poppable && due_head_deadline == slot_next;
  assign late_pass_left = late_pass != '0;
  assign pipe_count     = 3'(n_valid) + 3'(ev_valid) + 3'(asked_valid) + 3'(held_valid) + 3'(payload_valid);
  assign pipe_room      = active && !asked_valid && (!held_valid || payload_issue) && !payload_issue &&
                          !ev_check_issue && !verify_issue;

  // While both a pass over the late list and due entries wait, the two take turns, so that late entries whose data
  // have not come never hold back responses that are due.
  logic late_turn;

  always_comb begin
    pick      = 1'b0;
    pick_late = 1'b0;
    if (pipe_room) begin
      if (late_poppable && late_pass_left && (!due_now || late_turn)) begin
        pick      = 1'b1;
        pick_late = 1'b1;
      end else if (due_now) begin
        pick = 1'b1;
      end else if (due_early && pipe_count <= 3'd1) begin
        pick = 1'b1;
      end else if (late_poppable && !poll_wanted) begin
        pick      = 1'b1;
        pick_late = 1'b1;
      end
    end
  end

  assign due_pop  = pick && !pick_late;
  assign late_pop = pick && pick_late;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      late_count <= '0;
      late_pass  <= '0;
      late_turn  <= 1'b0;
    end else begin
      late_count <= late_count + 10'(late_append) - 10'(late_pop);
      if (tx_slot_start && !late_pass_left)
        late_pass <= late_count - 10'(late_pop);
      else
        late_pass <= late_pass - 10'(late_pop && late_pass_left) + 10'(b_op == OP_ALLOC && b_past);
      if (pick)
        late_turn <= !pick_late;
    end
  end

  // Judgement
  logic [10:0] ev_aux;
  logic        ev_port;
  logic        ev_filled;
  logic        ev_fill_waits;
  entry_payload_t read_payload;

  always_comb begin
    ev_aux    = ev_payload.aux;
    ev_port   = ev_status.line[0];
    ev_fenced = ev_status.kind == KIND_ACK && ev_aux[10];
    if (is_data(ev_status.kind))
      ev_ready = ev_aux[5] || ev_filled;
    else if (ev_status.wait_fill)
      ev_ready = !ev_fill_waits;
    else if (ev_fenced)
      ev_ready = ev_checked && !ev_holds;
    else
      ev_ready = 1'b1;
    ev_decided     = ev_valid && (!ev_fenced || ev_checked);
    ev_to_next     = ev_decided && ev_ready && (!n_valid || (!n_blocked && !o_valid));
    ev_to_rotate   = ev_decided && !ev_ready && !rotate_pending && !o_to_rotate && !n_to_rotate;
    ev_leaving     = ev_to_next || ev_to_rotate;
  end

  // The payload word is asked for only when judgement will have room for it in the cycle it arrives
  assign payload_issue = active && (asked_valid || held_valid) && !payload_valid && (!ev_valid || ev_leaving);

  // Entry memory reads: the second word of the entry being read, an acknowledgement's fence, a snoop about to be
  // offered, a new list head, and in the remaining cycles a waiting snoop.
  logic [8:0]  snoop_fence_read;

  always_comb begin
    entry_read         = 1'b1;
    entry_read_address = {snoop_fence_read, 1'b1};
    if (payload_issue)
      entry_read_address = {held_valid ? held_entry : asked_entry, 1'b0};
    else if (ev_check_issue)
      entry_read_address = {ev_aux[9:1], 1'b1};
    else if (verify_issue)
      entry_read_address = {snoop_fence_read, 1'b1};
    else if (pick)
      entry_read_address = {pick_late ? late_head : due_head, 1'b1};
    else if (!poll_issue)
      entry_read = 1'b0;
  end

  always_ff @(posedge clock) begin
    check_bypass_event  <= entry_write && entry_write_address == {ev_aux[9:1], 1'b1};
    check_bypass_snoop  <= entry_write && entry_write_address == {snoop_fence_read, 1'b1};
    check_bypass_status <= entry_write_data;
    check_free_event    <= entry_free(ev_aux[9:1]);
    check_free_snoop    <= entry_free(snoop_fence_read);
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      asked_valid    <= 1'b0;
      held_valid     <= 1'b0;
      payload_valid  <= 1'b0;
      ev_valid       <= 1'b0;
      ev_checking    <= 1'b0;
      ev_check_issue <= 1'b0;
    end else begin
      asked_valid   <= pick;
      held_valid    <= (held_valid || asked_valid) && !payload_issue;
      payload_valid <= payload_issue;
      if (payload_valid)
        ev_valid <= 1'b1;
      else if (ev_leaving)
        ev_valid <= 1'b0;
      ev_checking <= ev_check_issue;
      // an acknowledgement's fence is read in its first cycle in judgement, so the read is decided at the load
      ev_check_issue <= payload_valid && payload_status.kind == KIND_ACK && read_payload.aux[10];
      if (payload_valid)
        ev_checked <= 1'b0;
      else if (ev_checking) begin
        ev_checked <= 1'b1;
        ev_holds   <= fence_holds(checked_status(check_bypass_event), check_free_event, ev_aux[0], ev_status.line) ||
                      refence_ev;
      end else if (refence_ev) begin
        ev_holds <= 1'b1;
      end
    end
    if (pick) begin
      asked_entry    <= pick_late ? late_head : due_head;
      asked_deadline <= pick_late ? late_head_deadline : due_head_deadline;
    end
    if (asked_valid && !payload_issue) begin
      held_entry    <= asked_entry;
      held_deadline <= asked_deadline;
      held_status   <= entry_read_data;
    end
    if (payload_issue) begin
      payload_entry    <= held_valid ? held_entry : asked_entry;
      payload_deadline <= held_valid ? held_deadline : asked_deadline;
      payload_status   <= held_valid ? held_status : entry_status_t'(entry_read_data);
    end
    if (payload_valid) begin
      ev_entry    <= payload_entry;
      ev_deadline <= payload_deadline;
      ev_status   <= payload_status;
      ev_payload  <= entry_read_data;
    end
  end

  // The line's fill and the write's fill slot are looked up a cycle ahead, for the entry that judgement will hold
  // then, so that its decision waits for no look-up. An allocation never takes the line or the fill slot of an entry
  // that is still held, so only a fill can change either flag in the cycle between.
  logic [10:0]    ev_aux_next;
  logic           ev_port_next;
  logic [8:0]     ev_entry_next;
  logic           line_fill_done;

  assign read_payload   = entry_read_data;
  assign ev_aux_next    = payload_valid ? read_payload.aux : ev_aux;
  assign ev_port_next   = payload_valid ? payload_status.line[0] : ev_port;
  assign ev_entry_next  = payload_valid ? payload_entry : ev_entry;
  assign line_fill_done = filling && !buffer_write_accept && filling_count == 2'd2;

  always_ff @(posedge clock) begin
    ev_filled     <= line_filled[ev_aux_next[4:0]] || (line_fill_done && filling_line == ev_aux_next[4:0]);
    ev_fill_waits <= fill_pending(ev_port_next, ev_aux_next[3:0], ev_entry_next) &&
                     !(fill_valid[ev_port_next] && await_read[ev_port_next][3:0] == ev_aux_next[3:0]);
  end

  function automatic logic renamed(input logic [9:0] fence, input logic [28:0] line);
    return alloc_fire && present_entry == fence[9:1] && present_generation == fence[0] &&
           pack_line(a_message.line) == line && served(a_kind);
  endfunction

  assign refence_ev  = ev_valid && ev_fenced && (ev_checking || ev_checked) && renamed(ev_aux[9:0], ev_status.line);
  assign refence_n   = n_valid && n_fenced && renamed(n_fence, n_line);
  assign o_to_rotate = o_valid && o_blocked && !rotate_pending && !release_response;
  assign n_to_rotate = n_valid && n_blocked && !rotate_pending && !o_to_rotate;

  // Not ready: back to the tail of the late list through the engine
  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      rotate_pending <= 1'b0;
    else if (ev_to_rotate || n_to_rotate || o_to_rotate)
      rotate_pending <= 1'b1;
    else if (grant == OP_ROTATE)
      rotate_pending <= 1'b0;
    if (o_to_rotate) begin
      rotate_entry    <= o_entry;
      rotate_deadline <= o_deadline;
    end else if (n_to_rotate) begin
      rotate_entry    <= n_entry;
      rotate_deadline <= n_deadline;
    end else if (ev_to_rotate) begin
      rotate_entry    <= ev_entry;
      rotate_deadline <= ev_deadline;
    end
  end

  // Next offer. A MemData offers its read buffer line, and the packer reads the line in the cycle we release the
  // take and in the next. A line given back then reaches an allocation two cycles later at the earliest, and its
  // new data come after that, so the reads always end first.
  assign n_to_o             = n_valid && !n_blocked && (!o_valid || release_response);
  assign line_release       = release_response && o_data && !o_zero;
  assign line_release_index = o_line_index;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      n_valid <= 1'b0;
    end else begin
      if (ev_to_next)
        n_valid <= 1'b1;
      else if (n_to_o || n_to_rotate)
        n_valid <= 1'b0;
      if (ev_to_next)
        n_blocked <= refence_ev;
      else if (refence_n)
        n_blocked <= 1'b1;
    end
    if (ev_to_next) begin
      n_entry      <= ev_entry;
      n_generation <= ev_status.generation;
      n_deadline   <= ev_deadline;
      n_kind       <= ev_status.kind;
      n_tag        <= ev_payload.tag;
      n_line       <= ev_status.line;
      n_tracker    <= ev_payload.tracker;
      n_data       <= is_data(ev_status.kind);
      n_poison     <= is_data(ev_status.kind) && (ev_aux[5] ? ev_aux[6] : line_poison[ev_aux[4:0]]);
      n_line_index <= ev_aux[4:0];
      n_zero       <= ev_aux[5];
      n_fenced     <= ev_fenced;
      n_fence      <= ev_aux[9:0];
      n_member     <= ev_status.kind != KIND_ACK && ev_aux[10];
      n_epoch      <= ev_status.spare[0];
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      o_valid <= 1'b0;
    end else begin
      if (n_to_o)
        o_valid <= 1'b1;
      else if (release_response || o_to_rotate)
        o_valid <= 1'b0;
      if (n_to_o)
        o_blocked <= refence_n;
      else if (o_valid && o_fenced && renamed(o_fence, o_line))
        o_blocked <= 1'b1;
    end
    if (n_to_o) begin
      o_fenced     <= n_fenced;
      o_fence      <= n_fence;
      o_entry      <= n_entry;
      o_generation <= n_generation;
      o_deadline   <= n_deadline;
      o_kind       <= n_kind;
      o_tag        <= n_tag;
      o_line       <= n_line;
      o_tracker    <= n_tracker;
      o_poison     <= n_poison;
      o_member     <= n_member;
      o_epoch      <= n_epoch;
      o_data       <= n_data;
      o_line_index <= n_line_index;
      o_zero       <= n_zero;
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // lines with more than one response outstanding

  // The fence names only a line's last served response, which need not be the last to leave: a latency decrease,
  // a Cmp-E behind a MemData, or late data can put it ahead of an older one. A response whose predecessor (the
  // entry that the directory named when it was served) is still outstanding opens a group for its line, and every
  // later response of that line joins it. A fenced snoop waits until its line's group has drained.
  localparam int GROUPS = 4;

  logic [GROUPS-1:0]       group_valid;
  logic [GROUPS-1:0][28:0] group_line;
  logic [GROUPS-1:0]       group_first_held;
  logic [GROUPS-1:0][9:0]  group_first;
  logic [GROUPS-1:0][9:0]  group_count;
  logic [GROUPS-1:0]       group_hit;
  logic [2:0]              group_free;
  logic [1:0]              group_open;

  function automatic logic group_holds(input logic [28:0] line);
    for (int g = 0; g < GROUPS; g++)
      if (group_valid[g] && group_line[g] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // Whether each entry holds a served response, with its generation and line, for the predecessor check of an
  // allocation and the early-snoop check. An acknowledgement is never a predecessor, because it may itself wait
  // for the group.
  logic        occupancy_write;
  logic [8:0]  occupancy_write_entry;
  logic [30:0] occupancy_write_data;

  assign occupancy_write       = alloc_fire || op == OP_FREE;
  assign occupancy_write_entry = alloc_fire ? present_entry : op_entry;
  assign occupancy_write_data  = alloc_fire ? {served(a_kind), present_generation, pack_line(a_message.line)} :
                                              {1'b0, op_generation, 29'd0};

  cx_sram_1r1w #(
    .WIDTH (31),
    .DEPTH (SCHEDULER_ENTRIES)
  ) u_occupancy (
    .clock         (clock),
    .write_enable  (occupancy_write),
    .write_address (occupancy_write_entry),
    .write_data    (occupancy_write_data),
    .read_enable   (op == OP_ALLOC || audit_issue),
    .read_address  (op == OP_ALLOC ? alloc_fence_entry[op_port] : audit_named),
    .read_data     (occupancy_data)
  );

  // Groups count a release a cycle after it, because the take comes from the far side of the die
  logic        left_valid;
  logic [9:0]  left_entry;
  logic        left_member;
  logic        left_served;
  logic        left_epoch;
  logic [28:0] left_line;

  always_ff @(posedge clock) begin
    left_valid  <= release_response && reset_n && !flush;
    left_entry  <= {o_entry, o_generation};
    left_member <= o_member;
    left_served <= served(o_kind);
    left_epoch  <= o_epoch;
    left_line   <= o_line;
  end

  // A predecessor that is free, is this very entry, or left in stage A does not count. One that leaves in stage B
  // is counted, and its release is counted a cycle later.
  always_ff @(posedge clock) begin
    b_served        <= alloc_fire && served(a_kind);
    b_line          <= pack_line(a_message.line);
    b_previous      <= {alloc_fence_entry[op_port], alloc_fence_generation[op_port]};
    b_previous_gone <= entry_free(alloc_fence_entry[op_port]) || alloc_fence_entry[op_port] == present_entry;
  end

  always_comb begin
    b_previous_holds = b_served && occupancy_data[30] && occupancy_data[29] == b_previous[0] && !b_previous_gone &&
                       !(left_valid && left_entry == b_previous);
    group_free = '0;
    group_open = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_hit[g] = b_served && group_valid[g] && group_line[g] == b_line;
      group_free   = group_free + 3'(!group_valid[g]);
    end
    for (int g = GROUPS - 1; g >= 0; g--)
      if (!group_valid[g])
        group_open = 2'(g);
    b_member = group_hit != '0 || (b_previous_holds && group_free != '0);
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      group_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic       first_leaving;
        logic       leaving;
        logic [9:0] count;
        // the first is forgotten once it leaves, because its entry can come back with the same generation
        first_leaving = left_valid && group_first_held[g] && group_first[g] == left_entry;
        leaving       = left_valid && group_valid[g] && ((left_member && group_line[g] == left_line) || first_leaving);
        count         = group_count[g] + 10'(group_hit[g]) - 10'(leaving);
        if (group_valid[g]) begin
          group_count[g] <= count;
          if (count == '0)
            group_valid[g] <= 1'b0;
          if (first_leaving)
            group_first_held[g] <= 1'b0;
        end else if (group_hit == '0 && b_previous_holds && group_open == 2'(g)) begin
          group_valid[g]      <= 1'b1;
          group_line[g]       <= b_line;
          group_first_held[g] <= 1'b1;
          group_first[g]      <= b_previous;
          group_count[g]      <= 10'd2;
        end
      end
    end
  end

  // With every group in use, a response whose predecessor is outstanding starts a drain: every snoop accepted by
  // then waits until all responses outstanding at that moment have left. Each entry records the epoch of its
  // allocation, and the epoch turns when a drain starts. A second overflow during a drain starts another when the
  // first ends. Each snoop counts down the drains it must still see finish, so it never waits for later ones.
  logic       draining;
  logic       drain_again;
  logic [9:0] drain_count;
  logic [9:0] drain_start;
  logic       drain_empty;
  logic       overflow;
  logic       drain_leaving;
  logic       drain_finishing;
  logic       drain_starting;
  logic [3:0] drains_started;
  logic [3:0] drains_finished;
  logic [3:0] drain_target;
  logic [1:0] drains_ending;
  logic [1:0] drains_owed;

  assign overflow        = b_previous_holds && group_hit == '0 && group_free == '0;
  assign drain_leaving   = left_valid && draining && left_epoch != epoch;
  assign drain_finishing = drain_leaving && drain_count == 10'd1;
  assign drain_starting  = (overflow || drain_again) && (!draining || drain_finishing);
  // every entry allocated by now, the one released in this cycle too, whose release is counted in the next
  assign drain_start     = busy_count + 10'(alloc_fire);
  assign drain_target    = drains_started + 4'(overflow || drain_again);
  // an empty drain: busy_count holds at most 512 entries, so the sum is zero only when both terms are, and the
  // allocation need not pass the adder on its way to the snoops' countdowns
  assign drain_empty     = busy_count == '0 && !alloc_fire;
  assign drains_ending   = 2'(drain_finishing) + 2'(drain_starting && drain_empty);
  // what a snoop accepted now must see finish: the drain under way and the one queued, less those ending now
  assign drains_owed     = 2'(drain_target - drains_finished) - drains_ending;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      epoch           <= 1'b0;
      draining        <= 1'b0;
      drain_again     <= 1'b0;
      drains_started  <= '0;
      drains_finished <= '0;
    end else begin
      drains_finished <= drains_finished + 4'(drains_ending);
      if (drain_starting) begin
        epoch          <= !epoch;
        draining       <= !drain_empty;
        drain_again    <= 1'b0;
        drain_count    <= drain_start;
        drains_started <= drains_started + 4'd1;
      end else begin
        if (overflow)
          drain_again <= 1'b1;
        if (drain_leaving) begin
          drain_count <= drain_count - 10'd1;
          if (drain_finishing)
            draining <= 1'b0;
        end
      end
    end
  end

  function automatic logic order_holds(input logic [28:0] line, input logic [1:0] drains);
    return group_holds(line) || drains != '0;
  endfunction

  // ----------------------------------------------------------------------------------------------------------
  // snoops

  typedef struct packed {
    logic        fenced;
    logic [8:0]  named;
    logic        named_generation;
    logic        data;
    logic [7:0]  tag;
    logic [28:0] line;
  } snoop_record_t;

  logic [7:0][1:0] snoop_state;
  logic [7:0][1:0] snoop_drains;
  snoop_record_t   snoop_store [8];
  logic [2:0]      snoop_free_slot;
  logic [3:0]      snoop_empty_count;
  logic [1:0]      snoop_accept;
  logic            snoop_port;
  logic            snoop_token;
  cx_message_t     snoop_in;

  logic [12:0]     queue_store [8];
  logic [3:0]      queue_write;
  logic [3:0]      queue_read;
  logic            queue_nonempty;
  logic [2:0]      queue_slot;
  logic [9:0]      queue_key;
  logic            queue_push_accept;
  logic            queue_push_poll;
  logic            head_turn;

  logic            verify_checking;
  logic [2:0]      verify_held_slot;
  logic [9:0]      verify_held_key;
  snoop_record_t   verify_held;
  logic [2:0]      poll_slot;
  logic            poll_checking;
  logic [2:0]      poll_held_slot;
  snoop_record_t   poll_held;
  logic [2:0]      store_index;
  snoop_record_t   store_read;

  logic            snoop_offer_valid;
  logic [2:0]      snoop_offer_slot;
  logic [9:0]      snoop_offer_key;
  snoop_record_t   snoop_offer;
  logic            snoop_refenced;

  always_comb begin
    snoop_empty_count = '0;
    for (int s = 0; s < 8; s++)
      snoop_empty_count = snoop_empty_count + 4'(snoop_state[s] == SNOOP_EMPTY);
    snoop_free_slot = '0;
    for (int s = 7; s >= 0; s--)
      if (snoop_state[s] == SNOOP_EMPTY)
        snoop_free_slot = 3'(s);
    snoop_accept = snoop_valid & snoop_ready;
    snoop_port   = snoop_accept[1];
    snoop_in     = snoop_message[snoop_port];
  end

  assign queue_nonempty    = queue_write != queue_read;
  assign queue_slot        = queue_store[queue_read[2:0]][12:10];
  assign queue_key         = queue_store[queue_read[2:0]][9:0];
  assign queue_push_accept = |snoop_accept && !snoop_fence_valid[snoop_port];
  assign head_turn         = queue_nonempty && !snoop_offer_valid && !verify_checking;
  assign store_index       = head_turn ? queue_slot : poll_slot;
  assign store_read        = snoop_store[store_index];
  assign snoop_fence_read  = store_read.named;

  // The snoop at the head of the queue is checked once more just before it is offered, and a waiting one is
  // checked in the cycles that nothing else reads the entry memory.
  assign verify_issue = active && head_turn && store_read.fenced && !payload_issue && !ev_check_issue;
  assign poll_wanted  = active && !head_turn && snoop_state[poll_slot] == SNOOP_WAIT && !poll_checking;
  assign poll_issue   = poll_wanted && !payload_issue && !ev_check_issue && !pick;

  // an allocation that recreates the named response holds the snoop again
  assign snoop_refenced = snoop_offer_valid && snoop_offer.fenced && alloc_fire &&
                          present_entry == snoop_offer.named && present_generation == snoop_offer.named_generation &&
                          pack_line(a_message.line) == snoop_offer.line && served(a_kind);

  logic verify_holds;
  logic poll_clear;
  logic verify_allocation;
  logic checked_ordered;

  // verify and poll never check in the same cycle, so they share one look-up of the groups
  assign checked_ordered = verify_checking ? order_holds(verify_held.line, snoop_drains[verify_held_slot]) :
                                             order_holds(poll_held.line, snoop_drains[poll_held_slot]);

  assign verify_allocation = alloc_fire && present_entry == verify_held.named &&
                             present_generation == verify_held.named_generation &&
                             pack_line(a_message.line) == verify_held.line && served(a_kind);
  assign verify_holds = fence_holds(checked_status(check_bypass_snoop), check_free_snoop, verify_held.named_generation,
                                    verify_held.line) || verify_allocation || checked_ordered;
  assign poll_clear   = poll_checking && snoop_state[poll_held_slot] == SNOOP_WAIT && !queue_push_accept &&
                        !fence_holds(checked_status(check_bypass_snoop), check_free_snoop, poll_held.named_generation,
                                     poll_held.line) &&
                        !checked_ordered;
  assign queue_push_poll = poll_clear;

  always_ff @(posedge clock) begin
    if (|snoop_accept)
      snoop_store[snoop_free_slot] <= '{fenced: snoop_fence_valid[snoop_port], named: snoop_fence_entry[snoop_port],
                                        named_generation: snoop_fence_generation[snoop_port],
                                        data: snoop_in.code[0], tag: snoop_in.tag[7:0],
                                        line: pack_line(snoop_in.line)};
    for (int s = 0; s < 8; s++)
      if (|snoop_accept && snoop_free_slot == 3'(s))
        snoop_drains[s] <= drains_owed;
      else
        snoop_drains[s] <= snoop_drains[s] > drains_ending ? snoop_drains[s] - drains_ending : 2'd0;
    if (queue_push_accept)
      queue_store[queue_write[2:0]] <= {snoop_free_slot, tx_slot};
    else if (queue_push_poll)
      queue_store[queue_write[2:0]] <= {poll_held_slot, tx_slot};
  end

  logic snoop_offer_load;
  logic snoop_taken;

  assign snoop_offer_load = active && !snoop_offer_valid &&
                            ((verify_checking && !verify_holds) || (head_turn && !store_read.fenced));
  assign snoop_taken      = snoop_take;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      snoop_state       <= '0;
      snoop_ready       <= '0;
      snoop_token       <= 1'b0;
      queue_write       <= '0;
      queue_read        <= '0;
      verify_checking   <= 1'b0;
      poll_checking     <= 1'b0;
      poll_slot         <= '0;
      snoop_offer_valid <= 1'b0;
    end else begin
      // one snoop a cycle, alternating between the banks that present one
      begin
        logic [1:0] asking;
        logic       room;
        asking = snoop_valid & ~snoop_accept;
        room   = snoop_empty_count > 4'(|snoop_accept) && active;
        snoop_ready <= '0;
        if (room) begin
          if (asking == 2'b11)
            snoop_ready[snoop_token] <= 1'b1;
          else if (asking != '0)
            snoop_ready <= asking;
          else
            snoop_ready[snoop_token] <= 1'b1;
        end
        if (|snoop_accept)
          snoop_token <= !snoop_port;
      end

      if (|snoop_accept)
        snoop_state[snoop_free_slot] <= snoop_fence_valid[snoop_port] ? SNOOP_WAIT : SNOOP_QUEUED;
      if (queue_push_accept || queue_push_poll)
        queue_write <= queue_write + 4'd1;

      // polling of waiting snoops
      poll_checking <= poll_issue;
      if (poll_issue) begin
        poll_held_slot <= poll_slot;
        poll_held      <= store_read;
      end
      // the pointer waits on a snoop until it has been checked, so that a busy read port skips none
      if (!poll_wanted && !(head_turn && snoop_state[poll_slot] == SNOOP_WAIT && !poll_checking))
        poll_slot <= poll_slot + 3'd1;
      if (poll_clear)
        snoop_state[poll_held_slot] <= SNOOP_QUEUED;

      // the head of the queue, checked again
      verify_checking <= verify_issue;
      if (verify_issue) begin
        verify_held_slot <= queue_slot;
        verify_held_key  <= queue_key;
        verify_held      <= store_read;
      end
      if (verify_checking && verify_holds) begin
        snoop_state[verify_held_slot] <= SNOOP_WAIT;
        queue_read                    <= queue_read + 4'd1;
      end
      if (snoop_offer_load) begin
        snoop_offer_valid <= 1'b1;
        snoop_offer_slot  <= verify_checking ? verify_held_slot : queue_slot;
        snoop_offer_key   <= verify_checking ? verify_held_key : queue_key;
        snoop_offer       <= verify_checking ? verify_held : store_read;
        queue_read        <= queue_read + 4'd1;
      end

      // A snoop held again in the cycle the packer took it still leaves, as it would have with the take in that
      // cycle, and the offer may already hold the next snoop by then. The take goes to few registers only,
      // because it comes from the far side of the die.
      if (snoop_taken) begin
        if (!snoop_offer_load)
          snoop_offer_valid           <= 1'b0;
        snoop_state[snoop_offer_slot] <= SNOOP_EMPTY;
      end else if (snoop_refenced) begin
        snoop_offer_valid             <= 1'b0;
        snoop_state[snoop_offer_slot] <= SNOOP_WAIT;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // offers

  // A fenced message is hidden in a cycle that may allocate the entry its fence names. The allocation would hold it
  // again, and the packer chooses from what we showed a cycle before.
  function automatic logic named_present(input logic [9:0] fence);
    return op == OP_ALLOC && present_entry == fence[9:1] && present_generation == fence[0];
  endfunction

  logic offering;

  assign offering          = synced && !sweeping;
  assign offer_valid       = offering && o_valid && !o_blocked && !(o_fenced && named_present(o_fence));
  assign offer_present     = o_valid;
  assign skid_valid        = offering && n_valid && !n_blocked &&
                             !(n_fenced && named_present(n_fence));
  assign skid_deadline     = n_deadline;
  assign skid_has_data     = n_data;
  assign offer_snoop_valid = offering && snoop_offer_valid &&
                             !(snoop_offer.fenced && named_present({snoop_offer.named, snoop_offer.named_generation}));
  assign release_response  = offer_take;

  always_comb begin
    offer_message         = '0;
    offer_message.code    = is_data(o_kind) ? CODE_MEM_DATA : {4'b1000, o_kind[1:0]};
    offer_message.meta    = o_kind == KIND_ACK ? STATE_I : o_kind[1:0];
    offer_message.poison  = o_poison;
    offer_message.tag     = o_tag;
    offer_message.line    = unpack_line(o_line);
    offer_message.arrival = o_deadline;
    offer_has_data        = o_data;
    offer_tracker         = o_tracker;
    offer_data_line       = o_line_index;
    offer_data_zero       = o_zero;

    offer_snoop_message         = '0;
    offer_snoop_message.code    = snoop_offer.data ? CODE_BI_SNP_DATA : CODE_BI_SNP_INV;
    offer_snoop_message.tag     = {8'd0, snoop_offer.tag};
    offer_snoop_message.line    = unpack_line(snoop_offer.line);
    offer_snoop_message.arrival = snoop_offer_key;
  end

  // Room for the releases of the takes to come: bit 1 with up to two entries waiting to be marked free, bit 0 with
  // up to three. The packer sees these a cycle late, and needs bit 1 when the release of its take before is still
  // to come.
  assign freeing_count_next = freeing_count + 3'(release_response) - 3'(grant == OP_FREE);

  always_ff @(posedge clock)
    if (!reset_n || flush)
      offer_room <= 2'b11;
    else
      offer_room <= {freeing_count_next <= 3'd2, freeing_count_next <= 3'd3};

  // Released entries wait here for the engine to mark them free
  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      freeing_valid <= '0;
      freeing_write <= '0;
      freeing_read  <= '0;
    end else begin
      if (release_response) begin
        freeing_valid[freeing_write]      <= 1'b1;
        freeing_entry[freeing_write]      <= o_entry;
        freeing_generation[freeing_write] <= o_generation;
        freeing_write                     <= freeing_write + 2'd1;
      end
      if (grant == OP_FREE) begin
        freeing_valid[freeing_read] <= 1'b0;
        freeing_read                <= freeing_read + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // engine grant, one cycle ahead

  logic [1:0] asking_alloc;
  logic [1:0] alloc_fits;
  logic       park_port;
  logic       after_alloc;
  logic       splice_busy;
  logic       want_splice;
  logic       urgent_splice;
  logic       want_free;
  logic       urgent_free;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [2:0] kind;
      logic       data;
      logic       write;
      logic       request;
      kind    = kind_of(alloc_message[p].code, alloc_message[p].meta);
      data    = is_data(kind);
      write   = kind == KIND_CMP && !alloc_ready_now[p];
      request = !write && kind != KIND_ACK;
      asking_alloc[p] = alloc_valid[p] && !(alloc_fire && op_port == 1'(p));
      // a Req response leaves one entry for the writes and acknowledgements that a snooped host needs
      alloc_fits[p] = present_valid_next && available >= (request ? 11'd2 : 11'd1) &&
                      (!data || alloc_ready_now[p] || (line_any && order_count[p] != 5'd16)) &&
                      (!write || await_count[p] != 5'd16);
    end

    after_alloc   = op == OP_ALLOC;
    splice_busy   = op == OP_SPLICE || b_op == OP_SPLICE;
    want_splice   = active && walked != slot_next && !splice_busy;
    urgent_splice = want_splice && walked != tx_slot;
    want_free     = freeing_count != '0 && !after_alloc && !popping && !pop_request && active;
    urgent_free   = want_free && (freeing_count >= 3'd3 || !present_valid_next);

    grant      = OP_NONE;
    grant_port = park_port;
    if (!active || flush) begin
      grant = OP_NONE;
    end else if (urgent_splice) begin
      grant = OP_SPLICE;
    end else if (rotate_pending && op != OP_ROTATE) begin
      grant = OP_ROTATE;
    end else if (urgent_free) begin
      grant = OP_FREE;
    end else if (want_splice) begin
      grant = OP_SPLICE;
    end else if (!after_alloc && (asking_alloc & alloc_fits) != '0) begin
      grant      = OP_ALLOC;
      grant_port = (asking_alloc & alloc_fits) == 2'b11 ? park_port : (asking_alloc & alloc_fits) == 2'b10;
    end else if (want_free) begin
      grant = OP_FREE;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      op        <= OP_NONE;
      op_port   <= 1'b0;
      park_port <= 1'b0;
    end else begin
      op      <= grant;
      op_port <= grant_port;
      if (alloc_fire)
        park_port <= !op_port;
    end
    op_entry      <= grant == OP_FREE ? freeing_entry[freeing_read] : rotate_entry;
    op_generation <= freeing_generation[freeing_read];
    op_deadline   <= rotate_deadline;
  end

  always_ff @(posedge clock) begin
    for (int p = 0; p < 2; p++)
      alloc_room[p] <= active && available >= 11'(ROOM_ENTRIES) && lines_free >= 6'(ROOM_LINES);
  end

  // ----------------------------------------------------------------------------------------------------------
  // early-snoop report for the ordering checker

  // After a fenced snoop leaves, its named entry is looked up once more. The snoop left early if the entry still
  // holds the named response then, or released it after the snoop's take. An allocation of the named entry from
  // the cycle before the take on means the response had already left, so the check is dropped.
  logic        audit_pending;
  logic        audit_fresh;
  logic        audit_checking;
  logic        audit_free;
  logic        audit_bypass;
  logic [30:0] audit_bypass_data;
  logic [30:0] audit_status;
  logic        audit_released;
  logic        audit_generation;
  logic [28:0] audit_line;
  logic        audit_reallocated;
  logic        allocated_before;
  logic [8:0]  allocated_entry;

  // the look-up takes the occupancy memory in any cycle without an allocation
  assign audit_issue       = active && audit_pending && !audit_checking && op != OP_ALLOC;
  assign audit_reallocated = alloc_fire && present_entry == audit_named;
  assign audit_status      = audit_bypass ? audit_bypass_data : occupancy_data;

  always_ff @(posedge clock) begin
    allocated_before  <= alloc_fire;
    allocated_entry   <= present_entry;
    audit_free        <= entry_free(audit_named);
    audit_bypass      <= occupancy_write && occupancy_write_entry == audit_named;
    audit_bypass_data <= occupancy_write_data;
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      audit_pending     <= 1'b0;
      audit_checking    <= 1'b0;
      event_early_snoop <= 1'b0;
    end else begin
      event_early_snoop <= 1'b0;
      audit_fresh       <= 1'b0;
      audit_checking    <= audit_issue;
      if (snoop_taken && snoop_offer.fenced) begin
        audit_pending    <= !(alloc_fire && present_entry == snoop_offer.named) &&
                            !(allocated_before && allocated_entry == snoop_offer.named);
        audit_fresh      <= 1'b1;
        audit_released   <= 1'b0;
        audit_named      <= snoop_offer.named;
        audit_generation <= snoop_offer.named_generation;
        audit_line       <= snoop_offer.line;
      end else if (audit_pending) begin
        // a release seen in the first cycle was taken before the snoop
        if (left_valid && !audit_fresh && left_served && left_entry == {audit_named, audit_generation} &&
            left_line == audit_line)
          audit_released <= 1'b1;
        if (audit_reallocated)
          audit_pending <= 1'b0;
        if (audit_checking) begin
          audit_pending     <= 1'b0;
          event_early_snoop <= !audit_reallocated &&
                               (audit_released || (!audit_free && audit_status[30] &&
                                                   audit_status[29] == audit_generation &&
                                                   audit_status[28:0] == audit_line));
        end
      end
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // events

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_dropped <= 1'b0;
      dropped_count <= '0;
    end else begin
      event_dropped <= flush && !sweeping;
      // the takes of the cycle before the flush have left, although we release them only now
      if (flush)
        dropped_count <= busy_count - 10'(release_response) + 10'(4'd8 - snoop_empty_count) - 10'(snoop_taken);
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // checks against a shadow of every entry and list

`ifndef SYNTHESIS
  typedef int entry_queue_t[$];

  logic [511:0]      shadow_busy;
  logic [511:0]      shadow_generation;
  logic [28:0]       shadow_line [512];
  logic [2:0]        shadow_kind [512];
  entry_queue_t      shadow_row [1024];
  entry_queue_t      shadow_due;
  entry_queue_t      shadow_late;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      shadow_busy <= '0;
      foreach (shadow_row[r])
        shadow_row[r].delete();
      shadow_due.delete();
      shadow_late.delete();
    end else begin
      if (alloc_fire) begin
        assert (!shadow_busy[present_entry])
          else $error("cx_scheduler %0d: entry %0d allocated twice", INDEX, present_entry);
        shadow_busy[present_entry]       <= 1'b1;
        shadow_generation[present_entry] <= present_generation;
        shadow_line[present_entry]       <= pack_line(a_message.line);
        shadow_kind[present_entry]       <= a_kind;
      end
      if (release_response) begin
        assert (shadow_busy[o_entry])
          else $error("cx_scheduler %0d: entry %0d released while free", INDEX, o_entry);
        shadow_busy[o_entry] <= 1'b0;
      end

      // lists, in the order the hardware changes them: pops, then stage B
      if (due_pop) begin
        assert (shadow_due.size() != 0 && shadow_due[0] == int'(due_head))
          else $error("cx_scheduler %0d: due list head %0d, expected %0d", INDEX, due_head,
                      shadow_due.size() != 0 ? shadow_due[0] : -1);
        if (shadow_due.size() != 0)
          void'(shadow_due.pop_front());
      end
      if (late_pop) begin
        assert (shadow_late.size() != 0 && shadow_late[0] == int'(late_head))
          else $error("cx_scheduler %0d: late list head %0d, expected %0d", INDEX, late_head,
                      shadow_late.size() != 0 ? shadow_late[0] : -1);
        if (shadow_late.size() != 0)
          void'(shadow_late.pop_front());
      end
      // an allocation reads its row only to link into it
      if ((b_op == OP_ALLOC && b_future) || b_op == OP_SPLICE) begin
        automatic int row = int'(b_deadline);
        assert (b_row_empty == (shadow_row[row].size() == 0))
          else $error("cx_scheduler %0d: calendar row %0d reads %s, holds %0d entries", INDEX, row,
                      b_row_empty ? "empty" : "full", shadow_row[row].size());
        if (!b_row_empty && shadow_row[row].size() != 0)
          assert (int'(b_row_head) == shadow_row[row][0] && int'(b_row_tail) == shadow_row[row][$])
            else $error("cx_scheduler %0d: calendar row %0d is %0d..%0d, expected %0d..%0d", INDEX, row,
                        b_row_head, b_row_tail, shadow_row[row][0], shadow_row[row][$]);
      end
      if (b_op == OP_ALLOC) begin
        assert (b_lead < 12'sd1024)
          else $error("cx_scheduler %0d: deadline %0d is a calendar lap ahead of the walker", INDEX, b_deadline);
        if (b_future)
          shadow_row[int'(b_deadline)].push_back(int'(b_entry));
        else if (b_now)
          shadow_due.push_back(int'(b_entry));
        else
          shadow_late.push_back(int'(b_entry));
      end
      if (b_op == OP_SPLICE) begin
        foreach (shadow_row[int'(b_deadline)][i])
          shadow_due.push_back(shadow_row[int'(b_deadline)][i]);
        shadow_row[int'(b_deadline)].delete();
      end
      if (b_op == OP_ROTATE)
        shadow_late.push_back(int'(b_entry));
    end
  end

  // The walker keeps the lists in step with the slot, and nothing leaves before its slot. A take is released a
  // cycle after it, so it is judged against the slot and the fences of that cycle.
  logic [9:0] slot_taken;
  logic       snoop_fence_clear;

  always_ff @(posedge clock) begin
    slot_taken        <= tx_slot;
    snoop_fence_clear <= !(snoop_offer.fenced && shadow_busy[snoop_offer.named] &&
                           shadow_generation[snoop_offer.named] == snoop_offer.named_generation &&
                           shadow_line[snoop_offer.named] == snoop_offer.line &&
                           served(shadow_kind[snoop_offer.named]));
  end

  always_ff @(posedge clock)
    if (reset_n && !flush && active) begin
      assert (walked == tx_slot || walked == slot_next || walked + 10'd1 == tx_slot || splice_busy)
        else $error("cx_scheduler %0d: walker at %0d while the packer builds %0d", INDEX, walked, tx_slot);
      // A BIConflictAck waits for its fence, so it can leave more than half a calendar lap late. The packer reads
      // every deadline but the next slot's as past.
      if (release_response)
        assert (o_valid && o_deadline != slot_taken + 10'd1)
          else $error("cx_scheduler %0d: entry %0d taken for slot %0d while %0d is built", INDEX, o_entry,
                      o_deadline, slot_taken);
    end

  // A snoop leaves only once the entry that its fence names holds no served response for its line
  always_ff @(posedge clock)
    if (reset_n && !flush && snoop_taken)
      assert (snoop_fence_clear)
        else $error("cx_scheduler %0d: snoop for line %08x offered while entry %0d still holds its response", INDEX,
                    unpack_line(snoop_offer.line), snoop_offer.named);

  // Judgement's flags, decided a cycle ahead, agree with the look-ups in the cycle they are used, and each fence
  // check reads the entry whose free test and bypass compare it uses
  always_ff @(posedge clock) begin
    if (ev_check_issue)
      assert (entry_read_address == {ev_aux[9:1], 1'b1})
        else $error("cx_scheduler %0d: fence check of entry %0d reads %0d", INDEX, ev_entry, entry_read_address);
    if (verify_issue || poll_issue)
      assert (entry_read_address == {snoop_fence_read, 1'b1})
        else $error("cx_scheduler %0d: snoop check reads %0d", INDEX, entry_read_address);
    assert (!reset_n || ev_check_issue == (ev_valid && ev_fenced && !ev_checked && !ev_checking))
      else $error("cx_scheduler %0d: fence read of entry %0d issued %0b", INDEX, ev_entry, ev_check_issue);
    if (reset_n && ev_valid) begin
      if (is_data(ev_status.kind) && !ev_aux[5])
        assert (ev_filled == line_filled[ev_aux[4:0]])
          else $error("cx_scheduler %0d: entry %0d judged with line %0d filled %0b, the line reads %0b", INDEX,
                      ev_entry, ev_aux[4:0], ev_filled, line_filled[ev_aux[4:0]]);
      if (ev_status.wait_fill)
        assert (ev_fill_waits == fill_pending(ev_port, ev_aux[3:0], ev_entry))
          else $error("cx_scheduler %0d: entry %0d judged with its fill pending %0b, the queue says %0b", INDEX,
                      ev_entry, ev_fill_waits, fill_pending(ev_port, ev_aux[3:0], ev_entry));
    end
  end

  // Read data and write acceptances come back in the order of their allocations
  always_ff @(posedge clock)
    if (reset_n && !flush && !sweeping) begin
      if (read_mine && order_count[read_port] != '0)
        assert (order_head[8:0] == read_id[8:0])
          else $error("cx_scheduler %0d: read data for entry %0d, expected %0d", INDEX, read_id[8:0], order_head[8:0]);
      for (int p = 0; p < 2; p++)
        if (fill_valid[p])
          assert (await_count[p] != '0 &&
                  (p != 0 ? await_entries_1[await_read[1][3:0]] : await_entries_0[await_read[0][3:0]]) == fill_entry[p])
            else $error("cx_scheduler %0d: fill of entry %0d from port %0d out of order", INDEX, fill_entry[p], p);
      assert (!alloc_fire || alloc_valid[op_port])
        else $error("cx_scheduler %0d: allocation granted to port %0d, which no longer asks", INDEX, op_port);
      assert (!(alloc_fire && a_line && !line_any))
        else $error("cx_scheduler %0d: MemData allocated with no read buffer line", INDEX);
      // drain_empty relies on it
      assert (busy_count <= 10'd512)
        else $error("cx_scheduler %0d: %0d entries counted busy", INDEX, busy_count);
    end
`endif

endmodule
