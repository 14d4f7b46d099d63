// Directory bank: one of the eight direct-mapped snoop filters, with its in-flight table and conflict queue
//
// An operation reads its directory entry, is corrected and compared with the in-flight table and the conflict
// queue in the next cycle, and is decided and written back in the third, so the bank takes one operation a cycle.
// Every decision is forwarded to the younger operations for the same entry, because a block RAM read of an entry
// in the cycle it is written returns undefined data. A request that needs an entry held by another cached line
// sends BISnpInv and parks, and the parked requests of an entry are replayed in parking order after its BIRsp.
module cx_dir_bank
  import cx_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clock,
  input  logic         reset_n,

  // resets
  input  logic         link_reset,
  input  logic         link_active,
  output logic         sweep_done,

  // the TX slot that the packer builds next
  input  logic [9:0]   tx_slot,

  // from the tracker
  input  cx_message_t  message,
  input  logic         message_overdue,
  input  logic [8:0]   tracker,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         rwd_valid,
  output logic         rwd_ready,
  input  logic         birsp_valid,
  output logic         birsp_ready,

  // to the response scheduler
  input  logic         alloc_ready,
  input  logic [8:0]   alloc_entry,
  input  logic         alloc_generation,
  input  logic         alloc_room,
  output logic         alloc_valid,
  output cx_message_t  alloc_message,
  output logic [8:0]   alloc_tracker,
  output logic         alloc_ready_now,
  output logic         alloc_overdue,
  output logic         alloc_fence_valid,
  output logic [8:0]   alloc_fence_entry,
  output logic         alloc_fence_generation,
  output logic         fill_valid,
  output logic [8:0]   fill_entry,
  output logic         snoop_valid,
  input  logic         snoop_ready,
  output cx_message_t  snoop_message,
  output logic         snoop_fence_valid,
  output logic [8:0]   snoop_fence_entry,
  output logic         snoop_fence_generation,

  // to the memory arbiter
  output logic         mem_valid,
  input  logic         mem_ready,
  output logic         mem_write,
  output logic [30:0]  mem_line,
  output logic [15:0]  mem_id,
  input  logic         read_valid,
  input  logic [15:0]  read_id,
  input  logic         write_taken,

  // events
  output logic         event_parked,
  output logic         event_birsp_matched,
  output logic         event_unexpected_birsp,
  output logic         event_unparked_snooped,
  output logic         event_directory_corrected,
  output logic         event_directory_uncorrectable,
  output logic         event_out_of_range,
  output logic         event_dropped,
  output logic [5:0]   dropped_count,
  output cx_message_t  event_message,
  output logic [30:0]  event_entry_line
);

  localparam logic [2:0]  BANK_NUMBER  = 3'(BANK);
  localparam int          SLOTS        = INFLIGHT_ENTRIES;
  localparam int          PARK_SLOTS   = CONFLICT_ENTRIES;
  localparam logic [30:0] FIRST_BEYOND = 31'(DEVICE_LINES);
  localparam int          OVERDUE_AGE  = 960;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_SNOOP = 2'd2;

  // line[30:3] is kept, [11:0] being the directory index and [27:12] the tag, because line[2:0] is the bank
  typedef struct packed {
    logic        read;
    logic        invalidate;
    logic        write;
    logic        partial;
    logic        conflict;
    logic        response;
    logic        shared_response;
    logic        replay;
    logic        overdue;
    logic        beyond;
    logic [1:0]  meta;
    logic [15:0] tag;
    logic [27:0] line;
    logic [9:0]  arrival;
    logic [8:0]  tracker;
  } operation_t;

  typedef struct packed {
    logic        invalidate;
    logic        beyond;
    logic [1:0]  meta;
    logic [15:0] tag;
    logic [27:0] line;
    logic [9:0]  arrival;
    logic [8:0]  tracker;
  } parked_t;

  typedef struct packed {
    logic        write;
    logic [27:0] line;
    logic [3:0]  slot;
    logic [8:0]  entry;
  } command_t;

  typedef struct packed {
    logic [27:0] line;
    logic [8:0]  fence_entry;
    logic        fence_generation;
  } snoop_record_t;

  function automatic logic [3:0] lowest(input logic [15:0] bits);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--)
      if (bits[i]) index = 4'(i);
    return index;
  endfunction

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++)
      total = total + 5'(bits[i]);
    return total;
  endfunction

  function automatic logic [5:0] request_code(input operation_t op);
    if (op.read)       return CODE_MEM_RD;
    if (op.invalidate) return CODE_MEM_INV;
    if (op.write)      return op.partial ? CODE_MEM_WR_PTL : CODE_MEM_WR;
    if (op.conflict)   return CODE_BI_CONFLICT;
    return op.shared_response ? CODE_BI_RSP_S : CODE_BI_RSP_I;
  endfunction

  // ----------------------------------------------------------------------------------------------------------
  // declarations shared by the stages

  logic                sweeping;
  logic                sweeping_next;
  logic [11:0]         sweep_index;
  logic                flush;

  logic                stall;
  logic                advance;
  logic                decide_fire;

  logic                held_valid;
  operation_t          held_op;

  logic                replay_go;
  logic                replay_go_next;
  logic                replaying;
  logic                replay_enter;
  operation_t          replay_op;

  logic                lookup_valid;
  operation_t          lookup_op;
  logic                lookup_forward_decide;
  logic                lookup_forward_write;
  cx_directory_entry_t lookup_written;

  logic                check_valid;
  operation_t          check_op;
  logic [35:0]         check_raw;
  logic                check_forward_valid;
  cx_directory_entry_t check_forward_entry;
  logic                check_use_last;

  logic                decide_valid;
  logic                allocate_scheduler;
  operation_t          decide_op;
  cx_directory_entry_t decide_entry;
  logic                decide_tag_equal;
  logic                decide_entry_hit;
  logic                decide_entry_hit_other;
  logic [15:0]         decide_park_match;
  logic                decide_line_hit;
  logic                decide_line_hit_other;
  logic                decide_snooped;
  logic                decide_response_match;
  logic                decide_corrected;
  logic                decide_uncorrectable;
  (* keep *) logic     decide_use_last;
  (* keep *) logic     decide_same_line;

  // the last decision, forwarded to the stages behind it and written to the directory one cycle later
  logic                write_pending;
  cx_directory_entry_t last_entry;
  logic [11:0]         last_index;
  logic                last_took_line;
  logic                last_parked_new;
  logic                last_popped;
  logic                last_snoop_created;
  logic                last_snoop_released;

  // in-flight table
  logic [SLOTS-1:0]    slot_valid;
  logic [SLOTS-1:0]    slot_stale;
  logic [SLOTS-1:0]    slot_generation;
  logic [SLOTS-1:0]    slot_to_send;
  logic [SLOTS-1:0]    slot_resend;
  logic [SLOTS-1:0]    slot_fence_valid;
  logic [1:0]          slot_kind        [SLOTS];
  logic [27:0]         slot_line        [SLOTS];
  logic [3:0]          free_slot;
  logic [SLOTS-1:0]    free_select;
  logic                stale_any;

  // conflict queue
  logic [PARK_SLOTS-1:0] queue_valid;
  logic [PARK_SLOTS-1:0] queue_ready;
  logic [27:0]           queue_line [PARK_SLOTS];
  parked_t               queue_storage [PARK_SLOTS];
  parked_t               head_parked;
  logic [PARK_SLOTS-1:0] queue_overdue;
  logic                  head_overdue;
  logic [3:0]            queue_head;
  logic [3:0]            queue_tail;
  logic [4:0]            queue_count;

  // admission counters
  logic [4:0]          committed;
  logic [4:0]          committed_next;
  logic [1:0]          committed_release;
  logic [4:0]          parked_committed;
  logic [4:0]          parked_committed_next;
  logic                parked_release;

  // write data, held for the bank in the memory arbiter's write buffer
  logic                write_busy;
  logic                write_busy_next;
  logic                write_queued;

  // memory commands
  command_t            command_head;
  logic                command_empty;
  logic                command_pop;
  command_t            mem_command;
  logic                write_accept;
  logic                read_release;
  logic [3:0]          read_slot;

  // ----------------------------------------------------------------------------------------------------------
  // core reset sweep

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (&sweep_index) sweeping <= 1'b0;
    end
  end

  assign sweep_done    = !sweeping;
  assign sweeping_next = sweeping && !(&sweep_index);
  assign flush         = link_reset && !sweeping;

  // ----------------------------------------------------------------------------------------------------------
  // inputs

  logic       request_take;
  logic       rwd_take;
  logic       response_take;
  logic       input_take;
  logic       incoming_claim;
  operation_t incoming;

  assign request_take  = req_valid && req_ready;
  assign rwd_take      = rwd_valid && rwd_ready;
  assign response_take = birsp_valid && birsp_ready;
  assign input_take    = request_take || rwd_take || response_take;

  always_comb begin
    incoming                 = '0;
    incoming.read            = request_take && !message.code[0];
    incoming.invalidate      = request_take && message.code[0];
    incoming.write           = rwd_take && !message.code[1];
    incoming.partial         = rwd_take && !message.code[1] && message.code[0];
    incoming.conflict        = rwd_take && message.code[1];
    incoming.response        = response_take;
    incoming.shared_response = response_take && message.code[0];
    incoming.beyond          = message.line >= FIRST_BEYOND;
    incoming.meta            = (message.meta == 2'd3) ? STATE_A : message.meta;
    incoming.tag             = message.tag;
    incoming.line            = message.line[30:3];
    incoming.arrival         = message.arrival;
    incoming.overdue         = message_overdue;
    incoming.tracker         = tracker;
  end

  // every request may need an in-flight entry, a write only when it reaches the memory
  assign incoming_claim = request_take || (rwd_take && !message.code[1] && !incoming.beyond);

  // Stage 3 holds while its allocation has no scheduler entry. A message accepted in that cycle waits in the
  // held register, because the readies were registered a cycle earlier.
  // Only an operation that offers the scheduler an allocation waits for it; an eviction or a parked request
  // asks for none, so the scheduler never answers it
  assign stall       = decide_valid && allocate_scheduler && !alloc_ready;
  assign advance     = !stall;
  assign decide_fire = decide_valid && advance && !flush;

  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      held_valid <= 1'b0;
    else if (advance)
      held_valid <= 1'b0;
    else if (input_take)
      held_valid <= 1'b1;
    if (!advance && input_take)
      held_op <= incoming;
  end

  // ----------------------------------------------------------------------------------------------------------
  // entry into stage 1, the held message first, then a new message, then a replay

  logic       enter_valid;
  operation_t enter_op;

  assign replay_enter = replay_go && !held_valid && !input_take && advance && !flush;
  assign enter_valid  = advance && !flush && (held_valid || input_take || replay_go);

  always_comb begin
    replay_op            = '0;
    replay_op.read       = !head_parked.invalidate;
    replay_op.invalidate = head_parked.invalidate;
    replay_op.replay     = 1'b1;
    replay_op.overdue    = head_overdue;
    replay_op.beyond     = head_parked.beyond;
    replay_op.meta       = head_parked.meta;
    replay_op.tag        = head_parked.tag;
    replay_op.line       = head_parked.line;
    replay_op.arrival    = head_parked.arrival;
    replay_op.tracker    = head_parked.tracker;

    if (held_valid)      enter_op = held_op;
    else if (input_take) enter_op = incoming;
    else                 enter_op = replay_op;
  end

  // ----------------------------------------------------------------------------------------------------------
  // directory memory

  logic [35:0] ram_read_data;
  logic [6:0]  last_check;

  cx_secded36_encoder u_encoder (
    .data   (last_entry),
    .poison (1'b0),
    .check  (last_check)
  );

  cx_sram_1r1w #(
    .WIDTH (36),
    .DEPTH (DIRECTORY_ENTRIES)
  ) u_directory (
    .clock         (clock),
    .write_enable  (sweeping || write_pending),
    .write_address (sweeping ? sweep_index : last_index),
    .write_data    (sweeping ? 36'd0 : {last_check, last_entry}),
    .read_enable   (enter_valid),
    .read_address  (enter_op.line[11:0]),
    .read_data     (ram_read_data)
  );

  // ----------------------------------------------------------------------------------------------------------
  // Stage 1 reads the entry. The decision made in this cycle and the memory write under way are noted when they
  // hit the same entry, because the read cannot see either of them.

  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      lookup_valid <= 1'b0;
    else if (advance)
      lookup_valid <= enter_valid;

    if (advance) begin
      lookup_op             <= enter_op;
      lookup_forward_decide <= decide_valid && decide_op.line[11:0] == enter_op.line[11:0];
      lookup_forward_write  <= write_pending && last_index == enter_op.line[11:0];
      lookup_written        <= last_entry;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      check_valid <= 1'b0;
    else if (advance)
      check_valid <= lookup_valid;

    if (advance) begin
      check_op            <= lookup_op;
      check_raw           <= ram_read_data;
      check_forward_valid <= lookup_forward_decide || lookup_forward_write;
      check_forward_entry <= lookup_forward_decide ? last_entry : lookup_written;
      check_use_last      <= decide_valid && decide_op.line[11:0] == lookup_op.line[11:0];
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // stage 2, correct, forward and compare

  logic [28:0]         decoded;
  logic                decoded_corrected;
  logic                decoded_uncorrectable;
  logic                check_ecc_used;
  cx_directory_entry_t check_entry;

  cx_secded36_decoder u_decoder (
    .data           (check_raw[28:0]),
    .check          (check_raw[35:29]),
    .corrected_data (decoded),
    .corrected      (decoded_corrected),
    .uncorrectable  (decoded_uncorrectable),
    .syndrome_out   ()
  );

  assign check_ecc_used = !check_use_last && !check_forward_valid;

  always_comb begin
    if (check_use_last)           check_entry = last_entry;
    else if (check_forward_valid) check_entry = check_forward_entry;
    else if (decoded_uncorrectable) check_entry = '0;
    else                          check_entry = cx_directory_entry_t'(decoded);
  end

  // conflict queue and in-flight table compares
  logic [PARK_SLOTS-1:0] park_index_match;
  logic [PARK_SLOTS-1:0] park_line_match;
  logic [PARK_SLOTS-1:0] head_mask;
  logic [SLOTS-1:0]      snoop_line_match;
  logic [3:0]            response_slot;
  logic                  check_response_match;

  always_comb begin
    for (int i = 0; i < PARK_SLOTS; i++) begin
      park_index_match[i] = queue_valid[i] && queue_line[i][11:0] == check_op.line[11:0];
      park_line_match[i]  = park_index_match[i] && queue_line[i][27:12] == check_op.line[27:12];
    end
    head_mask = PARK_SLOTS'(1) << queue_head;

    for (int i = 0; i < SLOTS; i++)
      snoop_line_match[i] = slot_valid[i] && slot_kind[i] == KIND_SNOOP && slot_line[i] == check_op.line;

    response_slot        = check_op.tag[6:3];
    check_response_match = check_op.response && check_op.tag[15:8] == 8'd0 && check_op.tag[2:0] == BANK_NUMBER &&
                           snoop_line_match[response_slot] && slot_generation[response_slot] == check_op.tag[7];
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      decide_valid <= 1'b0;
    else if (advance)
      decide_valid <= check_valid;

    if (advance) begin
      decide_op              <= check_op;
      decide_entry           <= check_entry;
      decide_tag_equal       <= check_entry.tag == check_op.line[27:12];
      decide_entry_hit       <= |park_index_match;
      decide_park_match      <= park_index_match;
      decide_entry_hit_other <= |(park_index_match & ~head_mask);
      decide_line_hit        <= |park_line_match;
      decide_line_hit_other  <= |(park_line_match & ~head_mask);
      decide_snooped         <= |snoop_line_match;
      decide_response_match  <= check_response_match;
      decide_corrected       <= check_ecc_used && decoded_corrected;
      decide_uncorrectable   <= check_ecc_used && decoded_uncorrectable;
    end
  end

  // Forward selects. Each group of in-flight slots loads its own copies, so that no select drives the whole
  // table, and every copy and the original are kept registers, so that synthesis does not merge them again.
  localparam int SLOT_GROUPS = 4;
  localparam int GROUP_SLOTS = SLOTS / SLOT_GROUPS;

  logic [SLOT_GROUPS-1:0] slot_use_last;
  logic [SLOT_GROUPS-1:0] slot_same_line;

  (* keep *) always_ff @(posedge clock)
    if (advance) begin
      decide_use_last  <= decide_valid && decide_op.line[11:0] == check_op.line[11:0];
      decide_same_line <= decide_valid && decide_op.line == check_op.line;
    end

  for (genvar g = 0; g < SLOT_GROUPS; g++) begin : slot_group
    (* keep *) logic use_last;
    (* keep *) logic same_line;

    (* keep *) always_ff @(posedge clock)
      if (advance) begin
        use_last  <= decide_valid && decide_op.line[11:0] == check_op.line[11:0];
        same_line <= decide_valid && decide_op.line == check_op.line;
      end

    assign slot_use_last[g]  = use_last;
    assign slot_same_line[g] = same_line;
  end

  // ----------------------------------------------------------------------------------------------------------
  // Stage 3 decides and writes back. Values that the previous decision changed for the same entry are taken
  // from its summary registers instead of the copies made in stage 2.
  //
  // decide_use_last and decide_same_line fan out over the whole bank, so the verdict is worked out for each of
  // the three views they can pick (the entry as read, the last decision's entry for another line, and for the
  // same line), and they only select one at the end.

  localparam int VIEWS = 3;

  typedef struct packed {
    cx_directory_entry_t entry;
    logic                tag_equal;
    logic                entry_hit;
    logic                line_hit;
    logic                snooped;
    logic                response_match;
  } view_t;

  typedef struct packed {
    logic holds;
    logic mine;
    logic park;
    logic evict;
    logic serve;
    logic allocate_inflight;
    logic allocate_scheduler;
    logic released;
  } verdict_t;

  function automatic logic [1:0] view_pick(input logic use_last, input logic same_line);
    return use_last ? (same_line ? 2'd2 : 2'd1) : 2'd0;
  endfunction

  function automatic verdict_t judge(input operation_t op, input view_t view);
    verdict_t verdict;
    logic     is_request;
    logic     passive;
    is_request    = op.read || op.invalidate;
    verdict.holds = view.entry.state != STATE_I || view.entry.pending;
    verdict.mine  = verdict.holds && view.tag_equal;
    passive       = op.meta == STATE_I && !verdict.mine;

    // A request parks behind every parked request for its line, and, unless the host will not cache the line,
    // behind an outstanding snoop and every parked request for its entry. A replay comes from the queue head.
    verdict.park  = is_request && ((view.line_hit && !op.replay) ||
                                   (!passive && (view.entry.pending || (view.entry_hit && !op.replay))));
    verdict.evict = is_request && !verdict.park && !passive && verdict.holds && !view.tag_equal;
    verdict.serve = is_request && !verdict.park && !verdict.evict;

    verdict.allocate_inflight  = (verdict.serve && op.read && !op.beyond) || (op.write && !op.beyond) ||
                                 verdict.evict;
    verdict.allocate_scheduler = verdict.serve || op.write || op.conflict;
    verdict.released           = op.response && view.response_match;
    return verdict;
  endfunction

  view_t    views    [VIEWS];
  verdict_t verdicts [VIEWS];

  always_comb
    for (int v = 0; v < VIEWS; v++) begin : view_loop
      logic  use_last;
      logic  same_line;
      view_t view;
      use_last            = v != 0;
      same_line           = v == 2;
      view.entry          = use_last ? last_entry : decide_entry;
      view.tag_equal      = (use_last && last_took_line) ? same_line : decide_tag_equal;
      view.entry_hit      = decide_entry_hit;
      view.line_hit       = decide_line_hit;
      view.snooped        = decide_snooped;
      view.response_match = decide_response_match;
      if (use_last) begin
        if (last_parked_new) begin
          view.entry_hit = 1'b1;
          view.line_hit  = decide_line_hit || same_line;
        end else if (last_popped) begin
          view.entry_hit = decide_entry_hit_other;
          view.line_hit  = decide_line_hit_other;
        end
        if (last_snoop_released && same_line) begin
          view.snooped        = 1'b0;
          view.response_match = 1'b0;
        end
        if (last_snoop_created && decide_tag_equal)
          view.snooped = 1'b1;
      end
      views[v]    = view;
      verdicts[v] = judge(decide_op, view);
    end

  view_t               view_now;
  verdict_t            verdict;
  cx_directory_entry_t entry_now;
  logic                tag_equal;
  logic                snooped;
  logic                response_match;
  logic                mine;
  logic                is_request;
  logic                park;
  logic                evict;
  logic                serve;
  logic                park_ready;
  logic                memory_read;
  logic                memory_write;
  logic                allocate_inflight;
  logic                released;
  logic                took_line;
  logic                claimer;
  cx_directory_entry_t next_entry;

  always_comb begin
    view_now       = views[view_pick(decide_use_last, decide_same_line)];
    verdict        = verdicts[view_pick(decide_use_last, decide_same_line)];
    entry_now      = view_now.entry;
    tag_equal      = view_now.tag_equal;
    snooped        = view_now.snooped;
    response_match = view_now.response_match;

    mine         = verdict.mine;
    is_request   = decide_op.read || decide_op.invalidate;
    park         = verdict.park;
    evict        = verdict.evict;
    serve        = verdict.serve;
    park_ready   = park && !entry_now.pending;

    memory_read        = serve && decide_op.read && !decide_op.beyond;
    memory_write       = decide_op.write && !decide_op.beyond;
    allocate_scheduler = verdict.allocate_scheduler;
    allocate_inflight  = verdict.allocate_inflight;
    released           = verdict.released;
    claimer            = is_request || memory_write;

    next_entry = entry_now;
    took_line  = 1'b0;
    if (serve && decide_op.meta != STATE_I) begin
      next_entry.tag             = decide_op.line[27:12];
      next_entry.state           = decide_op.meta;
      next_entry.pending         = 1'b0;
      next_entry.scheduler_entry = alloc_entry;
      next_entry.generation      = alloc_generation;
      took_line                  = 1'b1;
    end else if (serve && mine) begin
      if (decide_op.invalidate) begin
        next_entry.state = STATE_I;
      end else begin
        next_entry.scheduler_entry = alloc_entry;
        next_entry.generation      = alloc_generation;
      end
    end
    if (evict)
      next_entry.pending = 1'b1;
    if (decide_op.write && mine) begin
      next_entry.state           = decide_op.meta;
      next_entry.scheduler_entry = alloc_entry;
      next_entry.generation      = alloc_generation;
    end
    // An entry that a lost pending flag let another line take is left alone by the BIRsp.
    if (released && tag_equal) begin
      next_entry.state   = STATE_I;
      next_entry.pending = 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n)
      write_pending <= 1'b0;
    else
      write_pending <= decide_fire;

    if (decide_fire) begin
      last_entry          <= next_entry;
      last_index          <= decide_op.line[11:0];
      last_took_line      <= took_line;
      last_parked_new     <= (park || evict) && !decide_op.replay;
      last_popped         <= serve && decide_op.replay;
      last_snoop_created  <= evict;
      last_snoop_released <= released;
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // scheduler allocation

  always_comb begin
    alloc_valid                 = decide_valid && !flush && allocate_scheduler;
    alloc_message               = '0;
    alloc_message.tag           = decide_op.tag;
    alloc_message.line          = {decide_op.line, BANK_NUMBER};
    alloc_message.arrival       = decide_op.arrival;
    alloc_message.poison        = decide_op.read && decide_op.beyond;
    if (decide_op.read) begin
      alloc_message.code = CODE_MEM_DATA;
      alloc_message.meta = decide_op.meta;
    end else if (decide_op.invalidate) begin
      alloc_message.meta = decide_op.meta;
      case (decide_op.meta)
        STATE_S: alloc_message.code = CODE_CMP_S;
        STATE_A: alloc_message.code = CODE_CMP_E;
        default: alloc_message.code = CODE_CMP;
      endcase
    end else if (decide_op.write) begin
      alloc_message.code = CODE_CMP;
    end else begin
      alloc_message.code = CODE_BI_CONFLICT_ACK;
    end
    alloc_tracker          = decide_op.tracker;
    alloc_ready_now        = decide_op.invalidate || decide_op.conflict || decide_op.beyond;
    alloc_overdue          = decide_op.overdue;
    alloc_fence_valid      = decide_op.conflict && mine;
    alloc_fence_entry      = entry_now.scheduler_entry;
    alloc_fence_generation = entry_now.generation;
  end

  // ----------------------------------------------------------------------------------------------------------
  // in-flight table

  typedef enum logic [1:0] {
    RESEND_IDLE,
    RESEND_WAIT_DOWN,
    RESEND_WAIT_UP
  } resend_state_t;

  resend_state_t resend_state;
  logic          resend_now;
  logic          response_release;
  logic [3:0]    response_release_slot;
  logic          snoop_load;
  logic [3:0]    snoop_pick;

  assign read_slot             = read_id[12:9];
  assign read_release          = read_valid && read_id[15:13] == BANK_NUMBER && slot_valid[read_slot] &&
                                 slot_kind[read_slot] == KIND_READ;
  assign write_accept          = mem_valid && mem_ready && mem_command.write;
  assign response_release      = decide_fire && released;
  assign response_release_slot = decide_op.tag[6:3];
  assign resend_now            = resend_state == RESEND_WAIT_UP && link_active && !flush;
  assign stale_any             = |(slot_valid & slot_stale);

  // A link reset is a pulse as the link leaves the active state. Snoops go out again once it is back.
  always_ff @(posedge clock) begin
    if (!reset_n)
      resend_state <= RESEND_IDLE;
    else if (flush)
      resend_state <= link_active ? RESEND_WAIT_DOWN : RESEND_WAIT_UP;
    else if (resend_state == RESEND_WAIT_DOWN && !link_active)
      resend_state <= RESEND_WAIT_UP;
    else if (resend_now)
      resend_state <= RESEND_IDLE;
  end

  // per group, the decision as its own copies of the selects see it
  logic [SLOT_GROUPS-1:0] group_allocate;
  logic [SLOT_GROUPS-1:0] group_release;
  logic [SLOT_GROUPS-1:0] group_evict;
  logic [15:0]            group_tag [SLOT_GROUPS];
  logic [SLOTS-1:0]       slot_allocate;
  logic [SLOTS-1:0]       slot_release;
  logic [SLOTS-1:0]       slot_evict;

  always_comb begin
    for (int g = 0; g < SLOT_GROUPS; g++) begin : group_loop
      verdict_t group_verdict;
      logic     group_fire;
      group_verdict     = verdicts[view_pick(slot_use_last[g], slot_same_line[g])];
      group_fire        = decide_valid && (!group_verdict.allocate_scheduler || alloc_ready) && !flush;
      group_allocate[g] = group_fire && group_verdict.allocate_inflight;
      group_release[g]  = group_fire && group_verdict.released;
      group_evict[g]    = group_verdict.evict;
      group_tag[g]      = views[view_pick(slot_use_last[g], slot_same_line[g])].entry.tag;
    end
    for (int i = 0; i < SLOTS; i++) begin
      slot_allocate[i] = group_allocate[i / GROUP_SLOTS] && free_select[i];
      slot_release[i]  = group_release[i / GROUP_SLOTS] && response_release_slot == 4'(i);
      slot_evict[i]    = group_evict[i / GROUP_SLOTS];
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!reset_n) begin
        slot_valid[i]       <= 1'b0;
        slot_stale[i]       <= 1'b0;
        slot_generation[i]  <= 1'b0;
        slot_to_send[i]     <= 1'b0;
        slot_resend[i]      <= 1'b0;
        slot_fence_valid[i] <= 1'b0;
      end else begin
        if (read_release && read_slot == 4'(i))
          slot_valid[i] <= 1'b0;
        if (write_accept && mem_command.slot == 4'(i))
          slot_valid[i] <= 1'b0;
        if (slot_release[i]) begin
          slot_valid[i]   <= 1'b0;
          slot_to_send[i] <= 1'b0;
          slot_resend[i]  <= 1'b0;
        end
        if (snoop_load && snoop_pick == 4'(i))
          slot_to_send[i] <= 1'b0;

        if (slot_allocate[i]) begin
          slot_valid[i]   <= 1'b1;
          slot_stale[i]   <= 1'b0;
          slot_to_send[i] <= slot_evict[i];
          slot_resend[i]  <= 1'b0;
          if (slot_evict[i]) begin
            slot_generation[i]  <= !slot_generation[i];
            slot_fence_valid[i] <= 1'b1;
          end
        end

        // reads and writes under way finish without a response; snoops get a new generation and no fence
        if (flush) begin
          slot_stale[i] <= slot_kind[i] != KIND_SNOOP;
          if (slot_valid[i] && slot_kind[i] == KIND_SNOOP) begin
            slot_generation[i]  <= !slot_generation[i];
            slot_fence_valid[i] <= 1'b0;
            slot_to_send[i]     <= 1'b0;
            slot_resend[i]      <= 1'b1;
          end
        end

        if (resend_now && slot_resend[i]) begin
          slot_to_send[i] <= 1'b1;
          slot_resend[i]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock)
    for (int i = 0; i < SLOTS; i++)
      if (slot_allocate[i]) begin
        slot_kind[i] <= slot_evict[i] ? KIND_SNOOP : memory_write ? KIND_WRITE : KIND_READ;
        slot_line[i] <= slot_evict[i] ? {group_tag[i / GROUP_SLOTS], decide_op.line[11:0]} : decide_op.line;
      end

  // the fields of the snoop message, read by slot without a wide multiplexer
  snoop_record_t snoop_records [SLOTS];
  snoop_record_t snoop_record;

  always_ff @(posedge clock)
    if (decide_fire && evict)
      snoop_records[free_slot] <= '{line: {entry_now.tag, decide_op.line[11:0]},
                                    fence_entry: entry_now.scheduler_entry,
                                    fence_generation: entry_now.generation};

  // The admission counters keep a free entry for every operation on its way, so the next free slot is taken
  // from the table as it stood, leaving out only the slot taken in this cycle. free_select holds the same slot
  // decoded, for the slot enables.
  logic [3:0] free_slot_next;

  assign free_slot_next = (decide_fire && allocate_inflight) ? lowest(~slot_valid & ~(SLOTS'(1) << free_slot)) :
                                                               lowest(~slot_valid);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      free_slot   <= '0;
      free_select <= SLOTS'(1);
    end else begin
      free_slot   <= free_slot_next;
      free_select <= SLOTS'(1) << free_slot_next;
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // snoops to the scheduler

  logic [SLOTS-1:0] snoop_candidates;

  assign snoop_candidates = slot_to_send & slot_valid;
  assign snoop_pick       = lowest(snoop_candidates);
  assign snoop_record     = snoop_records[snoop_pick];
  assign snoop_load       = (!snoop_valid || snoop_ready) && |snoop_candidates && !flush;

  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      snoop_valid <= 1'b0;
    else if (!snoop_valid || snoop_ready)
      snoop_valid <= |snoop_candidates;

    if (snoop_load) begin
      snoop_message          <= '0;
      snoop_message.code     <= CODE_BI_SNP_INV;
      snoop_message.tag      <= {8'd0, slot_generation[snoop_pick], snoop_pick, BANK_NUMBER};
      snoop_message.line     <= {snoop_record.line, BANK_NUMBER};
      snoop_fence_valid      <= slot_fence_valid[snoop_pick];
      snoop_fence_entry      <= snoop_record.fence_entry;
      snoop_fence_generation <= snoop_record.fence_generation;
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // conflict queue

  logic                  queue_push;
  logic                  queue_pop;
  logic                  queue_repark;
  logic                  head_ready;
  logic [PARK_SLOTS-1:0] release_mask;

  assign queue_push   = decide_fire && (park || evict) && !decide_op.replay;
  assign queue_repark = decide_fire && (park || evict) && decide_op.replay;
  assign queue_pop    = decide_fire && serve && decide_op.replay;
  assign head_ready   = queue_ready[queue_head];

  // parked requests of the released entry, as stage 2 found them, and the one parked just ahead of the BIRsp
  assign release_mask = decide_park_match |
                        ((decide_use_last && last_parked_new) ? PARK_SLOTS'(1) << (queue_tail - 1'b1) : '0);

  always_ff @(posedge clock)
    if (queue_push) begin
      queue_storage[queue_tail] <= '{invalidate: decide_op.invalidate, beyond: decide_op.beyond,
                                     meta: decide_op.meta, tag: decide_op.tag, line: decide_op.line,
                                     arrival: decide_op.arrival, tracker: decide_op.tracker};
      queue_line[queue_tail]    <= decide_op.line;
    end

  always_ff @(posedge clock) begin
    head_parked  <= queue_storage[queue_head];
    head_overdue <= queue_overdue[queue_head];
  end

  // The arrival is only ten bits, so a request parked for a whole turn of the TX slots would look on time again.
  // A request that was already overdue in its class queue parks with the mark. We visit one parked request a
  // cycle, each about every one and a half slots, and mark it overdue once it is OVERDUE_AGE slots old, which is
  // beyond every class latency and comes well before the turn is over. The ages at the end of the turn are left
  // out, so that an arrival a slot or two ahead of the TX slot never looks old.
  logic [9:0] age;
  logic [3:0] age_scan;
  logic [3:0] age_index;
  logic       age_valid;
  logic [9:0] age_arrival;
  logic [9:0] age_slot;
  logic [9:0] queue_arrival [PARK_SLOTS];

  always_ff @(posedge clock)
    if (queue_push)
      queue_arrival[queue_tail] <= decide_op.arrival;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      age_scan  <= '0;
      age_valid <= 1'b0;
    end else begin
      age_scan  <= age_scan + 1'b1;
      age_valid <= queue_valid[age_scan] && !(queue_push && queue_tail == age_scan);
    end
    age_index   <= age_scan;
    age_arrival <= queue_arrival[age_scan];
    age_slot    <= tx_slot;
  end

  assign age = age_slot - age_arrival;

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      queue_overdue <= '0;
    end else begin
      if (age_valid && age >= 10'(OVERDUE_AGE) && age < 10'(OVERDUE_AGE + 48))
        queue_overdue[age_index] <= 1'b1;
      if (queue_push)
        queue_overdue[queue_tail] <= decide_op.overdue;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || flush) begin
      queue_valid <= '0;
      queue_ready <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (response_release)
        queue_ready <= queue_ready | release_mask;
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_ready[queue_tail] <= park_ready;
        queue_tail              <= queue_tail + 1'b1;
      end
      if (queue_repark)
        queue_ready[queue_head] <= park_ready;
      if (queue_pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= queue_head + 1'b1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
    end
  end

  // one replay at a time, so that a replay that parks again keeps the requests behind it in order
  always_ff @(posedge clock) begin
    if (!reset_n || flush)
      replaying <= 1'b0;
    else if (replay_enter)
      replaying <= 1'b1;
    else if (decide_fire && decide_op.replay)
      replaying <= 1'b0;
  end

  // ----------------------------------------------------------------------------------------------------------
  // Admission is counted ahead of the stages, as in-flight entries in use or claimed by an operation on its way,
  // and as parked requests with the new requests on their way. Releases are applied a cycle late, which is safe.
  //
  // The take reaches us late over the shared bus, from a choice that reads every bank's ready. Each count and
  // ready below is therefore worked out for every way the cycle can go (nothing taken, a message taken that
  // claims no in-flight entry, one that claims an entry, a request), and the take only picks one at the end.

  function automatic logic room_for_request(input logic [4:0] count);
    return count <= 5'(SLOTS - 2);
  endfunction

  function automatic logic room_for_write(input logic [4:0] count);
    return count <= 5'(SLOTS - 1);
  endfunction

  function automatic logic room_to_park(input logic [4:0] count);
    return count <= 5'(PARK_SLOTS - 1);
  endfunction

  logic [1:0] release_count;
  logic       rwd_write_take;
  logic       replay_idle;
  logic [4:0] committed_left;
  logic [4:0] committed_idle;
  logic [4:0] committed_taken;
  logic [4:0] committed_claimed;
  logic [4:0] parked_left;
  logic [4:0] parked_requested;
  logic       parked_room;
  logic       parked_room_requested;
  logic       held_idle;
  logic       held_taken;
  logic       write_busy_kept;
  logic       replay_waiting;
  logic       replay_go_idle;
  logic       replay_go_taken;
  logic       replay_go_claimed;
  logic       ready_common;
  logic       request_open;
  logic       write_open;
  logic       req_ready_idle;
  logic       req_ready_taken;
  logic       req_ready_claimed;
  logic       req_ready_requested;
  logic       rwd_ready_idle;
  logic       rwd_ready_taken;
  logic       rwd_ready_claimed;
  logic       birsp_ready_idle;
  logic       birsp_ready_taken;

  assign rwd_write_take = rwd_take && !message.code[1];

  always_comb begin
    release_count = 2'(read_release) + 2'(write_accept);

    // counts after this cycle, for each way the take can go
    replay_idle       = replay_go && !held_valid && advance && !flush;
    committed_left    = committed - 5'(committed_release);
    committed_idle    = flush ? ones(slot_valid) : committed_left + 5'(replay_idle);
    committed_taken   = flush ? ones(slot_valid) : committed_left;
    committed_claimed = flush ? ones(slot_valid) : committed_left + 5'd1;
    parked_left       = parked_committed - 5'(parked_release);
    parked_requested  = parked_left + 5'd1;

    parked_room           = flush || room_to_park(parked_left);
    parked_room_requested = flush || room_to_park(parked_requested);

    held_idle  = !flush && !advance && held_valid;
    held_taken = !flush && !advance;

    write_busy_kept = write_busy;
    if (write_accept || (decide_fire && decide_op.write && decide_op.beyond) || (flush && !write_queued))
      write_busy_kept = 1'b0;

    replay_waiting    = !flush && !sweeping_next && queue_count != 5'd0 && head_ready && !replaying;
    replay_go_idle    = replay_waiting && !replay_idle && !held_idle && room_for_request(committed_idle);
    replay_go_taken   = replay_waiting && !held_taken && room_for_request(committed_taken);
    replay_go_claimed = replay_waiting && !held_taken && room_for_request(committed_claimed);

    // readies after this cycle, for each way the take can go
    ready_common        = !flush && !sweeping_next;
    request_open        = ready_common && alloc_room && !stale_any;
    write_open          = ready_common && !stale_any;
    req_ready_idle      = request_open && !held_idle && !replay_go_idle && room_for_request(committed_idle) &&
                          parked_room;
    req_ready_taken     = request_open && !held_taken && !replay_go_taken && room_for_request(committed_taken) &&
                          parked_room;
    req_ready_claimed   = request_open && !held_taken && !replay_go_claimed &&
                          room_for_request(committed_claimed) && parked_room;
    req_ready_requested = request_open && !held_taken && !replay_go_claimed &&
                          room_for_request(committed_claimed) && parked_room_requested;
    rwd_ready_idle      = write_open && !held_idle && !write_busy_kept && room_for_write(committed_idle);
    rwd_ready_taken     = write_open && !held_taken && !write_busy_kept && room_for_write(committed_taken);
    rwd_ready_claimed   = write_open && !held_taken && !write_busy_kept && room_for_write(committed_claimed);
    birsp_ready_idle    = ready_common && !held_idle;
    birsp_ready_taken   = ready_common && !held_taken;

    // the take's pick
    committed_next        = !input_take ? committed_idle : incoming_claim ? committed_claimed : committed_taken;
    parked_committed_next = flush ? 5'd0 : request_take ? parked_requested : parked_left;
    write_busy_next       = rwd_write_take && !flush ? 1'b1 : write_busy_kept;
    replay_go_next        = !input_take ? replay_go_idle : incoming_claim ? replay_go_claimed : replay_go_taken;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      committed         <= '0;
      committed_release <= '0;
      parked_committed  <= '0;
      parked_release    <= 1'b0;
      replay_go         <= 1'b0;
      req_ready         <= 1'b0;
      rwd_ready         <= 1'b0;
      birsp_ready       <= 1'b0;
    end else begin
      committed         <= committed_next;
      committed_release <= flush ? release_count :
                           release_count + 2'(response_release) + 2'(decide_fire && claimer && !allocate_inflight);
      parked_committed  <= parked_committed_next;
      parked_release    <= decide_fire && serve;
      replay_go         <= replay_go_next;
      req_ready         <= request_take ? req_ready_requested : incoming_claim ? req_ready_claimed :
                           input_take ? req_ready_taken : req_ready_idle;
      rwd_ready         <= rwd_write_take ? 1'b0 : incoming_claim ? rwd_ready_claimed :
                           input_take ? rwd_ready_taken : rwd_ready_idle;
      birsp_ready       <= input_take ? birsp_ready_taken : birsp_ready_idle;
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // write data, one write at a time between the tracker and the memory port
  //
  // The data and byte enables of the write go to the memory arbiter's write buffer, written there when the bank
  // takes the RwD; write_busy keeps the next RwD out until the arbiter has taken this one's command.

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      write_busy   <= 1'b0;
      write_queued <= 1'b0;
    end else begin
      write_busy <= write_busy_next;
      if (write_accept)
        write_queued <= 1'b0;
      else if (decide_fire && memory_write)
        write_queued <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // memory commands, in decision order

  cx_dir_fifo #(
    .WIDTH ($bits(command_t)),
    .DEPTH (SLOTS)
  ) u_commands (
    .clock     (clock),
    .reset_n   (reset_n),
    .clear     (1'b0),
    .push      (decide_fire && (memory_read || memory_write)),
    .push_data ({memory_write, decide_op.line, free_slot, alloc_entry}),
    .pop       (command_pop),
    .head      (command_head),
    .empty     (command_empty),
    .count     ()
  );

  assign command_pop = !command_empty && (!mem_valid || mem_ready);

  always_ff @(posedge clock) begin
    if (!reset_n)
      mem_valid <= 1'b0;
    else if (!mem_valid || mem_ready)
      mem_valid <= !command_empty;
    if (command_pop)
      mem_command <= command_head;
  end

  assign mem_write       = mem_command.write;
  assign mem_line        = {mem_command.line, BANK_NUMBER};
  assign mem_id          = {BANK_NUMBER, mem_command.slot, mem_command.entry};

  // A write's Cmp waits until the bridge has taken the write from the arbiter, because a core reset clears the
  // arbiter but never a write that the bridge has taken. A link reset in between keeps the fill from an entry
  // that the scheduler may have given to another response.
  logic       taken_stale;
  logic [8:0] taken_entry;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      fill_valid  <= 1'b0;
      taken_stale <= 1'b0;
    end else begin
      fill_valid <= write_taken && !taken_stale && !flush;
      if (write_accept)
        taken_stale <= slot_stale[mem_command.slot] || flush;
      else if (flush)
        taken_stale <= 1'b1;
    end
    fill_entry <= taken_entry;
    if (write_accept)
      taken_entry <= mem_command.entry;
  end

  // ----------------------------------------------------------------------------------------------------------
  // events

  logic [2:0] pipeline_drops;

  always_comb
    pipeline_drops = 3'(held_valid && !held_op.response && !held_op.replay) +
                     3'(lookup_valid && !lookup_op.response && !lookup_op.replay) +
                     3'(check_valid && !check_op.response && !check_op.replay) +
                     3'(decide_valid && !decide_op.response && !decide_op.replay) +
                     3'(input_take && !response_take);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      event_parked                  <= 1'b0;
      event_birsp_matched           <= 1'b0;
      event_unexpected_birsp        <= 1'b0;
      event_unparked_snooped        <= 1'b0;
      event_directory_corrected     <= 1'b0;
      event_directory_uncorrectable <= 1'b0;
      event_out_of_range            <= 1'b0;
      event_dropped                 <= 1'b0;
      dropped_count                 <= '0;
    end else begin
      event_parked                  <= decide_fire && (park || evict);
      event_birsp_matched           <= response_release;
      event_unexpected_birsp        <= decide_fire && decide_op.response &&
                                       (!response_match || decide_op.shared_response);
      event_unparked_snooped        <= decide_fire && serve && snooped;
      event_directory_corrected     <= decide_fire && decide_corrected && !decide_use_last;
      event_directory_uncorrectable <= decide_fire && decide_uncorrectable && !decide_use_last;
      event_out_of_range            <= decide_fire && decide_op.beyond && ((serve && decide_op.read) ||
                                                                           decide_op.write);
      event_dropped                 <= flush && (queue_count != '0 || pipeline_drops != '0);
      dropped_count                 <= flush ? 6'(queue_count) + 6'(pipeline_drops) : 6'd0;
    end

    if (decide_fire) begin
      event_message         <= '0;
      event_message.code    <= request_code(decide_op);
      event_message.meta    <= decide_op.meta;
      event_message.tag     <= decide_op.tag;
      event_message.line    <= {decide_op.line, BANK_NUMBER};
      event_message.arrival <= decide_op.arrival;
      event_entry_line      <= {16'd0, decide_op.line[11:0], BANK_NUMBER};
    end
  end

  // ----------------------------------------------------------------------------------------------------------
  // invariants

`ifndef SYNTHESIS
  // the arbiter holds at most one write, so a bank has at most one waiting for the bridge
  logic write_held;

  always_ff @(posedge clock) begin
    if (!reset_n)
      write_held <= 1'b0;
    else if (write_accept)
      write_held <= 1'b1;
    else if (write_taken)
      write_held <= 1'b0;
    if (reset_n)
      assert (!write_taken || write_held)
        else $error("bank %0d: the bridge took a write that the arbiter did not hold", BANK);
  end

  cx_directory_entry_t shadow [DIRECTORY_ENTRIES];
  logic                lost_entry_seen;

  always_ff @(posedge clock) begin
    if (sweeping)
      shadow[sweep_index] <= '0;
    else if (decide_fire)
      shadow[decide_op.line[11:0]] <= next_entry;

    if (!reset_n)
      lost_entry_seen <= 1'b0;
    else if (decide_fire && decide_uncorrectable && !decide_use_last)
      lost_entry_seen <= 1'b1;
  end

  always_ff @(posedge clock) begin
    if (reset_n) begin
      assert (32'(req_valid) + 32'(rwd_valid) + 32'(birsp_valid) <= 1)
        else $error("cx_dir_bank %0d: more than one input valid", BANK);

      if (decide_fire && !(decide_uncorrectable && !decide_use_last))
        assert (entry_now == shadow[decide_op.line[11:0]])
          else $error("cx_dir_bank %0d: stage 3 sees entry %h as %h, the directory holds %h", BANK,
                      decide_op.line[11:0], entry_now, shadow[decide_op.line[11:0]]);

      if (decide_fire && !lost_entry_seen && !(decide_uncorrectable && !decide_use_last)) begin : pending_check
        logic snoop_out;
        snoop_out = 1'b0;
        for (int i = 0; i < SLOTS; i++)
          if (slot_valid[i] && slot_kind[i] == KIND_SNOOP && slot_line[i][11:0] == decide_op.line[11:0])
            snoop_out = 1'b1;
        assert (entry_now.pending == snoop_out)
          else $error("cx_dir_bank %0d: pending flag of entry %h disagrees with the in-flight table", BANK,
                      decide_op.line[11:0]);
      end

      assert (!(queue_push && queue_count == 5'(PARK_SLOTS)))
        else $error("cx_dir_bank %0d: conflict queue overflow", BANK);
      assert (!(decide_fire && allocate_inflight && slot_valid[free_slot]))
        else $error("cx_dir_bank %0d: in-flight table overflow", BANK);
      assert (!(queue_pop && queue_count == '0))
        else $error("cx_dir_bank %0d: replay without a parked request", BANK);

      for (int i = 0; i < SLOTS; i++)
        for (int j = i + 1; j < SLOTS; j++)
          assert (!(slot_valid[i] && slot_valid[j] && slot_kind[i] == KIND_SNOOP && slot_kind[j] == KIND_SNOOP &&
                    slot_line[i][11:0] == slot_line[j][11:0]))
            else $error("cx_dir_bank %0d: two in-flight snoops for entry %h", BANK, slot_line[i][11:0]);

      assert (committed >= ones(slot_valid))
        else $error("cx_dir_bank %0d: admission count %0d below the %0d entries in use (flush %b, sweeping %b)",
                    BANK, committed, ones(slot_valid), flush, sweeping);
    end
  end
`endif

endmodule
