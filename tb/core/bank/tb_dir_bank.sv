// Unit testbench of one directory bank against a reference of the interface document's directory rules
//
// A CXL 3 host model issues requests on a few colliding lines and random others and answers snoops. A tracker
// driver feeds the bank, and models of the response scheduler and the memory return allocations, fills and
// read data. Every stage-3 decision is replayed on an atomic reference of the directory, the in-flight snoops
// and the conflict queue, and every port is scored against it. The host checks ownership and data end to end.
`timescale 1ns/1ps

module tb_dir_bank;
  import cx_pkg::*;

  localparam int          BANK      = 5;
  localparam logic [2:0]  BANK_BITS = 3'(BANK);
  localparam logic [30:0] BEYOND    = 31'(DEVICE_LINES);

  // ------------------------------------------------------------------------------------------------------------
  // configuration

  string test_name;
  int    cycles;
  int    scheduler_size;
  int    room_threshold;
  int    alloc_stall_percent;
  int    snoop_delay_min;
  int    slot_count;
  int    snoop_delay_max;
  int    memory_latency_max;
  int    request_percent;
  int    write_percent;
  int    colliding_lines;
  int    link_reset_period;
  int    core_reset_at;
  int    ecc_single_percent;
  bit    lifo_free_list;
  int    memory_pause_percent;
  int    stray_conflict_percent;
  int    snoop_hold_until;
  bit    hold_valid;
  int    drain_limit;
  int    overdue_percent;
  bit    mark_overdue;

  int    errors;
  int    checks;
  bit    verbose;
  string plant;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [30:0] make_line(input logic [15:0] tag, input logic [11:0] index);
    return {tag, index, BANK_BITS};
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // device under test

  logic         clock = 1'b0;
  logic         reset_n;
  logic         link_reset;
  logic         link_active;
  logic         sweep_done;

  cx_message_t  message;
  logic         message_overdue;
  logic [8:0]   tracker;
  logic         req_valid, req_ready;
  logic         rwd_valid, rwd_ready;
  logic         birsp_valid, birsp_ready;

  logic         alloc_ready;
  logic         alloc_offer;
  logic [8:0]   alloc_entry;
  logic         alloc_generation;
  logic         alloc_room;
  logic         alloc_valid;
  cx_message_t  alloc_message;
  logic [8:0]   alloc_tracker;
  logic         alloc_ready_now;
  logic         alloc_overdue;
  logic         alloc_fence_valid;
  logic [8:0]   alloc_fence_entry;
  logic         alloc_fence_generation;
  logic         fill_valid;
  logic [8:0]   fill_entry;
  logic         snoop_valid, snoop_ready;
  cx_message_t  snoop_message;
  logic         snoop_fence_valid;
  logic [8:0]   snoop_fence_entry;
  logic         snoop_fence_generation;

  logic         mem_valid, mem_ready;
  logic         mem_write;
  logic [30:0]  mem_line;
  logic [15:0]  mem_id;
  logic         read_valid;
  logic [15:0]  read_id;
  logic         write_taken;
  logic [9:0]   tx_slot;

  logic         event_parked, event_birsp_matched, event_unexpected_birsp, event_unparked_snooped;
  logic         event_directory_corrected, event_directory_uncorrectable, event_out_of_range, event_dropped;
  logic [5:0]   dropped_count;
  cx_message_t  event_message;
  logic [30:0]  event_entry_line;

  always #5 clock = !clock;

  cx_dir_bank #(.BANK(BANK)) dut (.*);

  // ------------------------------------------------------------------------------------------------------------
  // messages between the host model and the bank

  typedef struct {
    logic [5:0]   code;
    logic [1:0]   meta;
    logic [15:0]  tag;
    logic [30:0]  line;
    logic [9:0]   arrival;
    logic [8:0]   tracker;
    logic [511:0] data;
    logic [63:0]  byte_enable;
    bit           overdue;
  } host_message_t;

  function automatic bit is_request_code(input logic [5:0] code);
    return code == CODE_MEM_RD || code == CODE_MEM_INV;
  endfunction

  function automatic bit is_write_code(input logic [5:0] code);
    return code == CODE_MEM_WR || code == CODE_MEM_WR_PTL;
  endfunction

  function automatic bit is_response_code(input logic [5:0] code);
    return code == CODE_BI_RSP_I || code == CODE_BI_RSP_S;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // reference of the directory rules

  typedef struct {
    logic [5:0]   code;
    logic [1:0]   meta;
    logic [15:0]  tag;
    logic [30:0]  line;
    logic [9:0]   arrival;
    logic [8:0]   tracker;
    bit           ready;
    int           age;
    int           parked_slot;
    bit           overdue;
  } parked_t;

  typedef struct {
    logic [30:0]  line;
    bit           fence_valid;
    logic [8:0]   fence_entry;
    logic         fence_generation;
    bit           sent;
    logic [15:0]  tag;
  } snoop_t;

  typedef struct {
    bit           write;
    bit           stale;
    logic [30:0]  line;
    logic [8:0]   entry;
    logic [511:0] data;
    logic [63:0]  byte_enable;
  } command_t;

  cx_directory_entry_t reference_directory [logic [11:0]];
  parked_t             reference_queue [$];
  snoop_t              reference_snoops [$];
  host_message_t       accepted [$];
  command_t            expected_commands [$];
  int                  injected [logic [11:0]];

  // expected registered events, set by a decision and checked a cycle later
  typedef struct {
    bit parked;
    bit matched;
    bit unexpected;
    bit unparked;
    bit corrected;
    bit uncorrectable;
    bit out_of_range;
    bit dropped;
    int dropped_count;
  } events_t;

  events_t expected_events;
  events_t next_events;

  function automatic cx_directory_entry_t reference_entry(input logic [11:0] index);
    if (reference_directory.exists(index)) return reference_directory[index];
    return '0;
  endfunction

  function automatic bit entry_holds(input cx_directory_entry_t entry, input logic [30:0] line);
    return entry.tag == line[30:15] && (entry.state != STATE_I || entry.pending);
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // host model

  typedef enum int { SNOOP_WAIT_WRITE, SNOOP_CONFLICT, SNOOP_WAIT_ACK, SNOOP_GIVE_UP, SNOOP_WAIT_WRITEBACK,
                     SNOOP_ANSWER } snoop_phase_t;

  typedef struct {
    snoop_phase_t phase;
    logic [15:0]  tag;
    int           timer;
    bit           request_done;
  } host_snoop_t;

  logic [1:0]    host_state   [logic [30:0]];
  bit            host_dirty   [logic [30:0]];
  logic [511:0]  memory_expect [logic [30:0]];
  int            line_busy    [logic [30:0]];
  bit            lost_line    [logic [30:0]];
  host_snoop_t   host_snoops  [logic [30:0]];
  host_message_t outstanding  [logic [15:0]];
  host_message_t unanswered_writes [logic [15:0]];
  host_message_t request_out [$];
  host_message_t rwd_out [$];
  host_message_t response_out [$];
  logic [30:0]   colliding [$];
  logic [15:0]   next_tag;
  logic [8:0]    next_tracker;
  bit            host_sending;
  logic [15:0]   last_snoop_tag;
  logic [30:0]   last_snoop_line;
  bit            last_snoop_known;
  bit            stale_response_due;
  logic [15:0]   stale_tag;
  logic [30:0]   stale_line;

  function automatic logic [1:0] state_of(input logic [30:0] line);
    if (host_state.exists(line)) return host_state[line];
    return STATE_I;
  endfunction

  function automatic bit busy(input logic [30:0] line);
    return (line_busy.exists(line) && line_busy[line] != 0) || host_snoops.exists(line);
  endfunction

  function automatic logic [15:0] take_tag();
    do next_tag = next_tag + 1'b1; while (outstanding.exists(next_tag) || unanswered_writes.exists(next_tag));
    return next_tag;
  endfunction

  function automatic host_message_t new_message(input logic [5:0] code, input logic [1:0] meta,
                                                input logic [30:0] line);
    host_message_t value;
    value.code        = code;
    value.meta        = meta;
    value.tag         = '0;
    value.line        = line;
    value.arrival     = 10'(slot_count - int'($urandom % 32));
    value.tracker     = '0;
    value.data        = '0;
    value.byte_enable = '0;
    // a request that waited a whole turn in its class queue comes marked
    value.overdue     = mark_overdue || chance(overdue_percent);
    return value;
  endfunction

  task automatic host_send(input host_message_t value);
    host_message_t sent;
    sent         = value;
    sent.tag     = take_tag();
    next_tracker = next_tracker + 1'b1;
    sent.tracker = next_tracker;
    outstanding[sent.tag] = sent;
    if (!line_busy.exists(sent.line)) line_busy[sent.line] = 0;
    line_busy[sent.line]++;
    if (is_write_code(sent.code)) begin
      unanswered_writes[sent.tag] = sent;
      rwd_out.push_back(sent);
    end else if (sent.code == CODE_BI_CONFLICT) begin
      rwd_out.push_back(sent);
    end else begin
      request_out.push_back(sent);
    end
  endtask

  // a request sent outside the random generator, with the state change a host makes as it sends
  task automatic host_request(input logic [5:0] code, input logic [1:0] meta, input logic [30:0] line);
    if (code == CODE_MEM_INV && meta == STATE_I) host_state[line] = STATE_I;
    if (code == CODE_MEM_INV && meta == STATE_S && state_of(line) == STATE_A) host_state[line] = STATE_S;
    host_send(new_message(code, meta, line));
  endtask

  task automatic host_write(input logic [30:0] line, input logic [1:0] meta, input bit partial);
    host_message_t value;
    value      = new_message(partial ? CODE_MEM_WR_PTL : CODE_MEM_WR, meta, line);
    value.data = random_data();
    value.byte_enable = partial ? {$urandom, $urandom} : '1;
    if (partial && chance(20)) value.byte_enable = '1;
    host_send(value);
  endtask

  // one new transaction on a line that has none
  task automatic host_generate();
    logic [30:0] line;
    logic [1:0]  state;
    int          choice;
    if (request_out.size() > 24 || rwd_out.size() > 8) return;

    choice = $urandom_range(99);
    if (choice < 75 && colliding.size() != 0)
      line = colliding[$urandom_range(colliding.size() - 1)];
    else if (choice < 95)
      line = make_line(16'($urandom_range(27)), 12'($urandom));
    else
      line = make_line(16'($urandom_range(65535, 28)), 12'($urandom_range(7)));
    if (busy(line) || lost_line.exists(line)) return;

    state = state_of(line);
    if (chance(stray_conflict_percent)) begin
      host_send(new_message(CODE_BI_CONFLICT, STATE_I, line));
      return;
    end
    if (chance(write_percent)) begin
      if (state == STATE_A) begin
        // a writeback, keeping S or A or giving the line up
        choice = $urandom_range(2);
        host_write(line, choice == 0 ? STATE_I : choice == 1 ? STATE_S : STATE_A, chance(30));
        host_state[line] = choice == 0 ? STATE_I : choice == 1 ? STATE_S : STATE_A;
        host_dirty[line] = 1'b0;
      end else if (state == STATE_I) begin
        host_write(line, STATE_I, chance(50));
      end
      return;
    end

    case (state)
      STATE_I: begin
        choice = $urandom_range(99);
        if (choice < 60)      host_send(new_message(CODE_MEM_RD, 2'($urandom_range(2)), line));
        else if (choice < 90) host_send(new_message(CODE_MEM_INV, choice < 75 ? STATE_A : STATE_S, line));
        else                  host_send(new_message(CODE_MEM_INV, STATE_I, line));
      end
      STATE_S: begin
        choice = $urandom_range(99);
        if (choice < 40) begin
          host_send(new_message(CODE_MEM_INV, STATE_A, line));
        end else if (choice < 60) begin
          host_send(new_message(CODE_MEM_RD, STATE_A, line));
        end else if (choice < 80) begin
          host_state[line] = STATE_I;
          host_send(new_message(CODE_MEM_INV, STATE_I, line));
        end else begin
          host_send(new_message(CODE_MEM_INV, STATE_S, line));
        end
      end
      default: begin
        if (!host_dirty[line] && chance(30)) begin
          host_state[line] = chance(50) ? STATE_I : STATE_S;
          host_send(new_message(CODE_MEM_INV, host_state[line], line));
        end else begin
          host_dirty[line] = 1'b1;
        end
      end
    endcase
  endtask

  // a response left the scheduler
  task automatic host_receive(input cx_message_t value, input logic [511:0] value_data);
    host_message_t request;
    logic [30:0]   line;
    line = value.line;
    if (!outstanding.exists(value.tag)) begin
      fail($sformatf("response %h for tag %h with nothing outstanding", value.code, value.tag));
      return;
    end
    request = outstanding[value.tag];
    outstanding.delete(value.tag);
    line_busy[request.line]--;
    if (request.line != line)
      fail($sformatf("response for tag %h carries line %h, the request was for %h", value.tag, line, request.line));

    case (request.code)
      CODE_MEM_RD: begin
        if (value.code != CODE_MEM_DATA || value.meta != request.meta)
          fail($sformatf("MemRd %h meta %0d answered with %h meta %0d", line, request.meta, value.code,
                         value.meta));
        if (value.poison != (line >= BEYOND))
          fail($sformatf("MemData %h poison %0d", line, value.poison));
        if (!value.poison && !lost_line.exists(line)) begin
          if (value_data != (memory_expect.exists(line) ? memory_expect[line] : '0))
            fail($sformatf("MemData %h returned stale data", line));
        end
        if (request.meta != STATE_I) begin
          host_state[line] = request.meta;
          host_dirty[line] = 1'b0;
        end
      end
      CODE_MEM_INV: begin
        if (value.code != (request.meta == STATE_I ? CODE_CMP : request.meta == STATE_S ? CODE_CMP_S : CODE_CMP_E))
          fail($sformatf("MemInv %h meta %0d answered with %h", line, request.meta, value.code));
        if (request.meta != STATE_I) begin
          if (request.meta == STATE_A || state_of(line) == STATE_I) host_dirty[line] = 1'b0;
          host_state[line] = request.meta;
        end
      end
      CODE_MEM_WR, CODE_MEM_WR_PTL: begin
        if (value.code != CODE_CMP) fail($sformatf("write %h answered with %h", line, value.code));
        unanswered_writes.delete(value.tag);
        if (line < BEYOND) begin
          logic [511:0] merged;
          merged = memory_expect.exists(line) ? memory_expect[line] : '0;
          for (int b = 0; b < 64; b++)
            if (request.byte_enable[b]) merged[8*b +: 8] = request.data[8*b +: 8];
          memory_expect[line] = merged;
        end
        if (host_snoops.exists(line) && host_snoops[line].phase == SNOOP_WAIT_WRITE)
          host_snoops[line].phase = SNOOP_GIVE_UP;
        if (host_snoops.exists(line) && host_snoops[line].phase == SNOOP_WAIT_WRITEBACK) begin
          host_snoops[line].phase = SNOOP_ANSWER;
          host_snoops[line].timer = $urandom_range(snoop_delay_max, snoop_delay_min);
        end
      end
      CODE_BI_CONFLICT: begin
        if (value.code != CODE_BI_CONFLICT_ACK) fail($sformatf("BIConflict %h answered with %h", line, value.code));
        if (host_snoops.exists(line) && host_snoops[line].phase == SNOOP_WAIT_ACK)
          host_snoops[line].phase = SNOOP_GIVE_UP;
      end
      default: fail("response to an unknown request");
    endcase

    // A grant must be covered by the directory, because the snoop that takes it away is fenced behind it.
    if (host_state.exists(line) && host_state[line] != STATE_I && !lost_line.exists(line)) begin
      if (!entry_holds(reference_entry(line[14:3]), line))
        fail($sformatf("host holds %h but the reference directory does not", line));
      if (!entry_holds(dut.shadow[line[14:3]], line))
        fail($sformatf("host holds %h but the bank's directory does not", line));
    end
  endtask

  task automatic host_snooped(input cx_message_t value);
    host_snoop_t work;
    logic [30:0] line;
    line = value.line;
    if (host_snoops.exists(line)) begin
      fail($sformatf("second BISnpInv for %h", line));
      return;
    end
    work.tag          = value.tag;
    work.timer        = 0;
    work.request_done = 1'b0;
    work.phase        = SNOOP_GIVE_UP;
    foreach (outstanding[tag]) begin
      if (outstanding[tag].line == line) begin
        if (is_write_code(outstanding[tag].code)) work.phase = SNOOP_WAIT_WRITE;
        else if (is_request_code(outstanding[tag].code) && work.phase != SNOOP_WAIT_WRITE)
          work.phase = SNOOP_CONFLICT;
      end
    end
    host_snoops[line] = work;
  endtask

  task automatic host_snoop_step();
    logic [30:0] lines [$];
    foreach (host_snoops[line]) lines.push_back(line);
    foreach (lines[k]) begin
      logic [30:0] line;
      line = lines[k];
      case (host_snoops[line].phase)
        SNOOP_CONFLICT: if (rwd_out.size() < 8) begin
          bit open;
          open = 1'b0;
          foreach (outstanding[tag])
            if (outstanding[tag].line == line && is_request_code(outstanding[tag].code)) open = 1'b1;
          if (open) begin
            host_send(new_message(CODE_BI_CONFLICT, STATE_I, line));
            host_snoops[line].phase = SNOOP_WAIT_ACK;
          end else begin
            host_snoops[line].phase = SNOOP_GIVE_UP;
          end
        end
        SNOOP_GIVE_UP: begin
          if (state_of(line) == STATE_A && host_dirty.exists(line) && host_dirty[line]) begin
            host_write(line, STATE_I, 1'b0);
            host_snoops[line].phase = SNOOP_WAIT_WRITEBACK;
          end else begin
            host_snoops[line].phase = SNOOP_ANSWER;
            host_snoops[line].timer = $urandom_range(snoop_delay_max, snoop_delay_min);
          end
          if (plant != "host_keeps") host_state[line] = STATE_I;
          host_dirty[line] = 1'b0;
        end
        SNOOP_ANSWER: begin
          if (host_snoops[line].timer > 0) begin
            host_snoops[line].timer--;
          end else begin
            host_message_t answer;
            answer     = new_message(chance(5) ? CODE_BI_RSP_S : CODE_BI_RSP_I, STATE_I, line);
            answer.tag = host_snoops[line].tag;
            response_out.push_back(answer);
            last_snoop_tag   = answer.tag;
            last_snoop_line  = line;
            last_snoop_known = 1'b1;
            if (plant != "host_keeps") host_state[line] = STATE_I;
            host_snoops.delete(line);
          end
        end
        default: ;
      endcase
    end

    // a BIRsp sent twice, and one for a line that was never snooped
    if (last_snoop_known && $urandom_range(999) < 3) begin
      host_message_t again;
      again     = new_message(CODE_BI_RSP_I, STATE_I, last_snoop_line);
      again.tag = last_snoop_tag;
      response_out.push_back(again);
      last_snoop_known = 1'b0;
    end
    if ($urandom_range(999) < 3 && response_out.size() < 4) begin
      host_message_t stray;
      stray     = new_message(CODE_BI_RSP_I, STATE_I, make_line(16'($urandom), 12'($urandom)));
      stray.tag = 16'($urandom);
      response_out.push_back(stray);
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // tracker driver: one message a cycle on the shared bus

  host_message_t presented;
  int            presented_class;   // 0 none, 1 Req, 2 RwD, 3 BIRsp

  task automatic tracker_drive();
    if (presented_class == 0 && reset_n && !link_reset) begin
      if (response_out.size() != 0 && (birsp_ready || (hold_valid && chance(30)))) begin
        presented = response_out.pop_front();
        presented_class = 3;
      end else if (rwd_out.size() != 0 && (rwd_ready || (hold_valid && chance(30)))) begin
        presented = rwd_out.pop_front();
        presented_class = 2;
      end else if (request_out.size() != 0 && req_ready && (first_cycle_check || !chance(10))) begin
        presented = request_out.pop_front();
        presented_class = 1;
      end
    end
    req_valid   = presented_class == 1;
    rwd_valid   = presented_class == 2;
    birsp_valid = presented_class == 3;
    message             = '0;
    message.code        = presented.code;
    message.meta        = presented.meta;
    message.tag         = presented.tag;
    message.line        = presented.line;
    message.arrival     = presented.arrival;
    message.byte_enable = presented.code == CODE_MEM_WR_PTL ? presented.byte_enable : '0;
    message_overdue     = presented_class != 0 ? presented.overdue : 1'($urandom);
    tracker             = presented.tracker;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // scheduler model

  typedef struct {
    bit           busy;
    logic         generation;
    cx_message_t  response;
    logic [511:0] response_data;
    bit           ready;
    bit           await_fill;
    bit           await_data;
    bit           issued;
    int           token;
    bit           fence_valid;
    logic [8:0]   fence_entry;
    logic         fence_generation;
    int           allocated;
  } scheduler_entry_t;

  typedef struct {
    cx_message_t  snoop;
    bit           fence_valid;
    logic [8:0]   fence_entry;
    logic         fence_generation;
  } held_snoop_t;

  scheduler_entry_t scheduler [512];
  int               free_entries [$];
  held_snoop_t      held_snoops [$];
  int               expected_fill;

  function automatic bit fence_holds(input bit valid, input logic [8:0] entry, input logic generation,
                                     input logic [30:0] line);
    return valid && scheduler[entry].busy && scheduler[entry].generation == generation &&
           scheduler[entry].response.line == line && scheduler[entry].response.code != CODE_BI_CONFLICT_ACK;
  endfunction

  task automatic scheduler_reset();
    free_entries.delete();
    for (int i = 0; i < scheduler_size; i++) begin
      scheduler[i].busy = 1'b0;
      free_entries.push_back(i);
    end
    held_snoops.delete();
  endtask

  task automatic scheduler_release(input int entry);
    scheduler[entry].busy = 1'b0;
    if (lifo_free_list) free_entries.push_front(entry);
    else                free_entries.push_back(entry);
  endtask

  // Like the scheduler, the model answers only a bank that asks for an entry
  assign alloc_ready = alloc_offer && alloc_valid;

  task automatic scheduler_drive();
    alloc_offer      = free_entries.size() != 0 && !chance(alloc_stall_percent);
    alloc_entry      = free_entries.size() != 0 ? 9'(free_entries[0]) : 9'd0;
    alloc_generation = free_entries.size() != 0 ? !scheduler[free_entries[0]].generation : 1'b0;
    alloc_room       = free_entries.size() >= room_threshold;
    snoop_ready      = chance(70);
  endtask

  task automatic scheduler_step();
    int entries [$];
    // responses leave in any order once ready; a BIConflictAck waits for its fence
    for (int i = 0; i < scheduler_size; i++)
      if (scheduler[i].busy && scheduler[i].ready && scheduler[i].allocated != cycle && chance(25))
        if (!fence_holds(scheduler[i].fence_valid, scheduler[i].fence_entry, scheduler[i].fence_generation,
                         scheduler[i].response.line))
          entries.push_back(i);
    entries.shuffle();
    foreach (entries[k]) begin
      cx_message_t  response;
      logic [511:0] response_data;
      response      = scheduler[entries[k]].response;
      response_data = scheduler[entries[k]].response_data;
      scheduler_release(entries[k]);
      host_receive(response, response_data);
    end

    // snoops leave once their fence clears
    for (int k = 0; k < held_snoops.size() && cycle >= snoop_hold_until; k++) begin
      if (!fence_holds(held_snoops[k].fence_valid, held_snoops[k].fence_entry, held_snoops[k].fence_generation,
                       held_snoops[k].snoop.line) && chance(40)) begin
        host_snooped(held_snoops[k].snoop);
        held_snoops.delete(k);
        k--;
      end
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // memory model: commands in order, read data in order after a random latency

  typedef struct {
    logic [15:0]  id;
    logic [511:0] value;
    int           due;
    int           token;
  } read_return_t;

  logic [511:0] memory_content [logic [30:0]];
  read_return_t read_returns [$];
  logic [511:0] buffer_data;
  logic [63:0]  buffer_byte_enable;
  int           cycle;
  int           next_token;
  int           read_token;

  int memory_paused_until;

  // The arbiter holds one command, so while the bridge has not taken a write the bank's next command waits,
  // and it may move up in the cycle in which the bridge takes the write.
  bit take_pending;
  bit take_stale;
  int take_entry;

  task automatic memory_drive();
    if (memory_pause_percent != 0 && cycle >= memory_paused_until && $urandom_range(999) < 10 * memory_pause_percent)
      memory_paused_until = cycle + $urandom_range(80, 20);
    write_taken = take_pending && cycle >= memory_paused_until && chance(50);
    mem_ready   = cycle >= memory_paused_until && chance(60) && (!take_pending || write_taken);
    read_valid = 1'b0;
    read_id    = '0;
    read_token = 0;
    if (read_returns.size() != 0 && read_returns[0].due <= cycle) begin
      read_valid = 1'b1;
      read_id    = read_returns[0].id;
      read_token = read_returns[0].token;
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // stage-3 decisions against the reference

  int count_fire, count_park, count_evict, count_replay, count_forward, count_stall, count_full_queue_response;
  int count_max_queue, count_held, count_corrected, count_uncorrectable, count_unexpected, count_drop_events;
  int count_same_line_back_to_back;
  int count_unparked;
  int count_forward_lookup, count_forward_check;
  int count_overdue;
  int count_carried;

  task automatic reference_fire();
    host_message_t       expected;
    logic [30:0]         line;
    logic [11:0]         index;
    logic [5:0]          code;
    logic [1:0]          meta;
    bit                  replay, is_read, is_invalidate, is_write, is_conflict, is_response, beyond;
    cx_directory_entry_t entry, next_entry;
    bit                  holds, mine, passive, park, evict, serve, line_hit, entry_hit, matched, snooped;
    int                  matched_index;
    int                  ecc;
    bit                  allocate;
    int                  replay_age;

    replay        = dut.decide_op.replay;
    replay_age    = 0;
    line          = {dut.decide_op.line, BANK_BITS};
    index         = line[14:3];
    is_read       = dut.decide_op.read;
    is_invalidate = dut.decide_op.invalidate;
    is_write      = dut.decide_op.write;
    is_conflict   = dut.decide_op.conflict;
    is_response   = dut.decide_op.response;
    meta          = dut.decide_op.meta;
    beyond        = line >= BEYOND;
    count_fire++;
    if (dut.decide_use_last) count_forward++;
    if (dut.decide_same_line) count_same_line_back_to_back++;

    // which message this is
    if (!replay) begin
      if (accepted.size() == 0) begin
        fail("stage 3 decided a message that was never accepted");
        return;
      end
      expected = accepted.pop_front();
      code = expected.code;
      if (expected.line != line || expected.tag != dut.decide_op.tag || expected.arrival != dut.decide_op.arrival ||
          (!is_response_code(code) && expected.tracker != dut.decide_op.tracker) ||
          is_read != (code == CODE_MEM_RD) || is_invalidate != (code == CODE_MEM_INV) ||
          is_write != is_write_code(code) || is_conflict != (code == CODE_BI_CONFLICT) ||
          is_response != is_response_code(code) ||
          (is_request_code(code) || is_write_code(code)) && meta != (expected.meta == 2'd3 ? STATE_A : expected.meta))
        fail($sformatf("stage 3 decided %h %h tag %h, the next accepted message was %h %h tag %h",
                       request_code_of(), line, dut.decide_op.tag, code, expected.line, expected.tag));
    end else begin
      count_replay++;
      if (reference_queue.size() == 0) begin
        fail("replay with an empty conflict queue");
        return;
      end
      if (!reference_queue[0].ready)
        fail($sformatf("replay of %h before its entry was released", reference_queue[0].line));
      if (reference_queue[0].line != line || reference_queue[0].tag != dut.decide_op.tag ||
          reference_queue[0].tracker != dut.decide_op.tracker || reference_queue[0].meta != meta ||
          reference_queue[0].arrival != dut.decide_op.arrival ||
          (reference_queue[0].code == CODE_MEM_INV) != is_invalidate)
        fail($sformatf("replay of %h tag %h is not the queue head %h tag %h", line, dut.decide_op.tag,
                       reference_queue[0].line, reference_queue[0].tag));
      replay_age           = reference_queue[0].age + slot_count - reference_queue[0].parked_slot;
      expected.overdue     = reference_queue[0].overdue;
      expected.code        = reference_queue[0].code;
      expected.tag         = reference_queue[0].tag;
      expected.line        = reference_queue[0].line;
      expected.meta        = reference_queue[0].meta;
      expected.arrival     = reference_queue[0].arrival;
      expected.tracker     = reference_queue[0].tracker;
      expected.data        = '0;
      expected.byte_enable = '0;
      code                 = expected.code;
    end

    if (verbose)
      $display("%0t decide %h %h tag %h replay %0d use_last %0d", $time, code, line, dut.decide_op.tag, replay,
               dut.decide_use_last);
    entry = reference_entry(index);
    ecc   = injected.exists(index) ? injected[index] : 0;
    if (ecc != 0) injected.delete(index);
    if (ecc == 2) entry = '0;
    next_events.corrected     = ecc == 1;
    next_events.uncorrectable = ecc == 2;

    holds     = entry.state != STATE_I || entry.pending;
    mine      = holds && entry.tag == line[30:15];
    passive   = meta == STATE_I && !mine;
    line_hit  = 1'b0;
    entry_hit = 1'b0;
    foreach (reference_queue[k]) begin
      if (reference_queue[k].line == line) line_hit = 1'b1;
      if (reference_queue[k].line[14:3] == index) entry_hit = 1'b1;
    end
    snooped = 1'b0;
    foreach (reference_snoops[k])
      if (reference_snoops[k].line == line) snooped = 1'b1;

    park  = (is_read || is_invalidate) &&
            ((line_hit && !replay) || (!passive && (entry.pending || (entry_hit && !replay))));
    evict = (is_read || is_invalidate) && !park && !passive && holds && !mine;
    serve = (is_read || is_invalidate) && !park && !evict;
    allocate = serve || is_write || is_conflict;

    // BIRsp against the snoops the host was sent
    matched       = 1'b0;
    matched_index = -1;
    if (is_response)
      foreach (reference_snoops[k])
        if (reference_snoops[k].sent && reference_snoops[k].tag == dut.decide_op.tag &&
            reference_snoops[k].line == line) begin
          matched       = 1'b1;
          matched_index = k;
        end

    // scheduler allocation
    checks++;
    if (alloc_valid != allocate)
      fail($sformatf("%h for %h: alloc_valid %0d, expected %0d", code, line, alloc_valid, allocate));
    if (allocate && alloc_valid) begin
      cx_message_t want;
      bit          want_now;
      want         = '0;
      want.tag     = expected.tag;
      want.line    = line;
      want.arrival = expected.arrival;
      if (is_read) begin
        want.code   = CODE_MEM_DATA;
        want.meta   = meta;
        want.poison = beyond;
      end else if (is_invalidate) begin
        want.code = meta == STATE_I ? CODE_CMP : meta == STATE_S ? CODE_CMP_S : CODE_CMP_E;
        want.meta = meta;
      end else if (is_write) begin
        want.code = CODE_CMP;
      end else begin
        want.code = CODE_BI_CONFLICT_ACK;
      end
      want_now = is_invalidate || is_conflict || beyond;
      if (alloc_message != want || alloc_tracker != expected.tracker || alloc_ready_now != want_now)
        fail($sformatf("allocation for %h %h: %p now %0d, expected %p now %0d", code, line, alloc_message,
                       alloc_ready_now, want, want_now));
      // A request marked in its class queue stays overdue, parked or not. An unmarked replay is overdue from 960
      // slots after its arrival, a few slots later at most.
      if (alloc_overdue && !expected.overdue) count_overdue++;
      if (alloc_overdue && expected.overdue && replay) count_carried++;
      if (expected.overdue ? !alloc_overdue : alloc_overdue ? replay_age < 960 : replay_age >= 965)
        fail($sformatf("allocation for %h %h %0d slots after its arrival, marked %0d: overdue %0d", code, line,
                       replay_age, expected.overdue, alloc_overdue));
      if (alloc_fence_valid != (is_conflict && mine) ||
          (alloc_fence_valid && (alloc_fence_entry != entry.scheduler_entry ||
                                 alloc_fence_generation != entry.generation)))
        fail($sformatf("BIConflictAck fence for %h: %0d %h %0d, expected %0d %h %0d", line, alloc_fence_valid,
                       alloc_fence_entry, alloc_fence_generation, is_conflict && mine, entry.scheduler_entry,
                       entry.generation));
      if (!alloc_ready) fail("stage 3 went ahead without a scheduler entry");

      // the scheduler takes the entry it presented
      scheduler[alloc_entry].busy             = 1'b1;
      scheduler[alloc_entry].generation       = alloc_generation;
      scheduler[alloc_entry].response         = alloc_message;
      scheduler[alloc_entry].response_data    = '0;
      scheduler[alloc_entry].ready            = alloc_ready_now;
      scheduler[alloc_entry].await_fill       = is_write && !beyond;
      scheduler[alloc_entry].await_data       = is_read && !beyond;
      scheduler[alloc_entry].issued           = 1'b0;
      scheduler[alloc_entry].token            = 0;
      scheduler[alloc_entry].fence_valid      = alloc_fence_valid;
      scheduler[alloc_entry].fence_entry      = alloc_fence_entry;
      scheduler[alloc_entry].fence_generation = alloc_fence_generation;
      scheduler[alloc_entry].allocated        = cycle;
      if (free_entries.size() == 0 || free_entries[0] != int'(alloc_entry)) fail("allocation of a busy entry");
      else void'(free_entries.pop_front());
    end

    // directory update
    next_entry = entry;
    if (serve && meta != STATE_I) begin
      next_entry.tag             = line[30:15];
      next_entry.state           = meta;
      next_entry.pending         = 1'b0;
      next_entry.scheduler_entry = alloc_entry;
      next_entry.generation      = alloc_generation;
    end else if (serve && mine) begin
      if (is_invalidate) next_entry.state = STATE_I;
      else begin
        next_entry.scheduler_entry = alloc_entry;
        next_entry.generation      = alloc_generation;
      end
    end
    if (evict) next_entry.pending = 1'b1;
    if (is_write && mine) begin
      next_entry.state           = meta;
      next_entry.scheduler_entry = alloc_entry;
      next_entry.generation      = alloc_generation;
    end
    if (matched && entry.tag == line[30:15]) begin
      next_entry.state   = STATE_I;
      next_entry.pending = 1'b0;
    end
    reference_directory[index] = next_entry;

    // memory commands
    if ((serve && is_read && !beyond) || (is_write && !beyond)) begin
      command_t command;
      command.write = is_write;
      command.stale = 1'b0;
      command.line  = line;
      command.entry = alloc_entry;
      command.data  = '0;
      command.byte_enable = '0;
      if (is_write) begin
        command.data        = expected.data;
        command.byte_enable = code == CODE_MEM_WR_PTL ? expected.byte_enable : '1;
      end
      expected_commands.push_back(command);
    end

    // snoops and the conflict queue
    if (evict) begin
      snoop_t snoop;
      snoop.line             = {entry.tag, index, BANK_BITS};
      snoop.fence_valid      = 1'b1;
      snoop.fence_entry      = entry.scheduler_entry;
      snoop.fence_generation = entry.generation;
      snoop.sent             = 1'b0;
      snoop.tag              = '0;
      reference_snoops.push_back(snoop);
      if (verbose) $display("%0t evict %h", $time, snoop.line);
      count_evict++;
    end
    if (park || evict) begin
      count_park++;
      if (replay) begin
        reference_queue[0].ready = park && !entry.pending;
      end else begin
        parked_t parked;
        parked.code    = code;
        parked.meta    = meta;
        parked.tag     = expected.tag;
        parked.line    = line;
        parked.arrival = expected.arrival;
        parked.tracker = expected.tracker;
        parked.overdue = expected.overdue;
        parked.ready   = park && !entry.pending;
        parked.age     = int'(10'(slot_count - int'(expected.arrival)));
        parked.parked_slot = slot_count;
        reference_queue.push_back(parked);
        if (reference_queue.size() > 16) fail("more than 16 requests parked");
        if (reference_queue.size() > count_max_queue) count_max_queue = reference_queue.size();
      end
    end
    if (serve && replay) void'(reference_queue.pop_front());
    if (matched) begin
      reference_snoops.delete(matched_index);
      foreach (reference_queue[k])
        if (reference_queue[k].line[14:3] == index) reference_queue[k].ready = 1'b1;
      if (reference_queue.size() == 16) count_full_queue_response++;
    end

    next_events.parked       = park || evict;
    next_events.matched      = matched;
    next_events.unexpected   = is_response && (!matched || code == CODE_BI_RSP_S);
    next_events.unparked     = serve && snooped;
    next_events.out_of_range = beyond && ((serve && is_read) || is_write);

    // ownership after every change of an entry
    foreach (host_state[held_line])
      if (host_state[held_line] != STATE_I && held_line[14:3] == index && !lost_line.exists(held_line) &&
          !entry_holds(next_entry, held_line))
        fail($sformatf("entry %h no longer covers %h, which the host holds", index, held_line));
  endtask

  function automatic logic [5:0] request_code_of();
    if (dut.decide_op.read) return CODE_MEM_RD;
    if (dut.decide_op.invalidate) return CODE_MEM_INV;
    if (dut.decide_op.write) return dut.decide_op.partial ? CODE_MEM_WR_PTL : CODE_MEM_WR;
    if (dut.decide_op.conflict) return CODE_BI_CONFLICT;
    return dut.decide_op.shared_response ? CODE_BI_RSP_S : CODE_BI_RSP_I;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // port checks at the end of each cycle

  int slot_snoop_line [16];

  task automatic check_snoop_port();
    int found;
    logic [3:0] slot;
    if (!(snoop_valid && snoop_ready)) return;
    checks++;
    slot = snoop_message.tag[6:3];
    if (snoop_message.code != CODE_BI_SNP_INV || snoop_message.tag[15:8] != 0 || snoop_message.tag[2:0] != BANK_BITS)
      fail($sformatf("snoop message %p", snoop_message));
    found = -1;
    foreach (reference_snoops[k])
      if (!reference_snoops[k].sent && reference_snoops[k].line == snoop_message.line && found < 0) found = k;
    if (found < 0) begin
      fail($sformatf("BISnpInv for %h that the directory did not decide", snoop_message.line));
      return;
    end
    foreach (reference_snoops[k])
      if (reference_snoops[k].sent && reference_snoops[k].tag[6:3] == slot)
        fail($sformatf("snoop tag %h reuses the slot of an outstanding snoop", snoop_message.tag));
    if (snoop_fence_valid != reference_snoops[found].fence_valid ||
        (snoop_fence_valid && (snoop_fence_entry != reference_snoops[found].fence_entry ||
                               snoop_fence_generation != reference_snoops[found].fence_generation)))
      fail($sformatf("snoop for %h fenced %0d %h %0d, expected %0d %h %0d", snoop_message.line, snoop_fence_valid,
                     snoop_fence_entry, snoop_fence_generation, reference_snoops[found].fence_valid,
                     reference_snoops[found].fence_entry, reference_snoops[found].fence_generation));
    reference_snoops[found].sent = 1'b1;
    reference_snoops[found].tag  = snoop_message.tag;
    if (verbose) $display("%0t snoop %h tag %h fence %0d", $time, snoop_message.line, snoop_message.tag,
                          snoop_fence_valid);
    held_snoops.push_back('{snoop: snoop_message, fence_valid: snoop_fence_valid, fence_entry: snoop_fence_entry,
                            fence_generation: snoop_fence_generation});
  endtask

  task automatic check_memory_port();
    command_t expected;
    if (write_taken) begin
      if (!take_pending) fail("the bridge took a write that the bank never sent");
      else if (!take_stale) expected_fill = take_entry;
      take_pending = 1'b0;
    end
    if (!(mem_valid && mem_ready)) return;
    checks++;
    if (expected_commands.size() == 0) begin
      fail($sformatf("memory command for %h that the directory did not decide", mem_line));
      return;
    end
    expected = expected_commands.pop_front();
    if (mem_line != expected.line || mem_id[15:13] != BANK_BITS || mem_id[8:0] != expected.entry ||
        mem_write != expected.write)
      fail($sformatf("memory command write %0d %h id %h, expected write %0d %h entry %h", mem_write, mem_line,
                     mem_id, expected.write, expected.line, expected.entry));

    // The arbiter sends the buffer word it holds for the bank, so a second RwD taken before this command
    // would have replaced the data.
    if (expected.write) begin
      logic [511:0] merged;
      if (buffer_data !== expected.data || buffer_byte_enable !== expected.byte_enable)
        fail($sformatf("write to %h entry %h finds its write buffer word overwritten by a later RwD", mem_line,
                       expected.entry));
      merged = memory_content.exists(mem_line) ? memory_content[mem_line] : '0;
      for (int b = 0; b < 64; b++)
        if (expected.byte_enable[b]) merged[8*b +: 8] = expected.data[8*b +: 8];
      memory_content[mem_line] = merged;
      if (!expected.stale) begin
        if (!scheduler[expected.entry].busy || !scheduler[expected.entry].await_fill)
          fail($sformatf("write to %h accepted for scheduler entry %h that waits for no write", mem_line,
                         expected.entry));
      end
      take_pending = 1'b1;
      take_stale   = expected.stale;
      take_entry   = expected.entry;
    end else begin
      read_return_t item;
      next_token++;
      item.id    = mem_id;
      item.value = memory_content.exists(mem_line) ? memory_content[mem_line] : '0;
      if (plant == "stale_data" && chance(10)) item.value = '0;
      item.due   = cycle + $urandom_range(memory_latency_max, 2);
      if (read_returns.size() != 0 && item.due < read_returns[$].due) item.due = read_returns[$].due;
      item.token = next_token;
      read_returns.push_back(item);
      if (!expected.stale) begin
        if (!scheduler[expected.entry].busy || !scheduler[expected.entry].await_data ||
            scheduler[expected.entry].issued)
          fail($sformatf("read of %h issued for scheduler entry %h that waits for no read", mem_line,
                         expected.entry));
        scheduler[expected.entry].issued = 1'b1;
        scheduler[expected.entry].token  = next_token;
      end
    end
  endtask

  task automatic check_read_return();
    int entry;
    if (!read_valid) return;
    entry = read_id[8:0];
    if (scheduler[entry].busy && scheduler[entry].await_data) begin
      if (!scheduler[entry].issued || scheduler[entry].token != read_token)
        fail($sformatf("read data of another access reach scheduler entry %h", entry));
      scheduler[entry].response_data = read_returns[0].value;
      scheduler[entry].ready         = 1'b1;
      scheduler[entry].await_data    = 1'b0;
    end
    void'(read_returns.pop_front());
  endtask

  task automatic check_fill();
    checks++;
    if (fill_valid != (expected_fill >= 0) || (fill_valid && fill_entry != 9'(expected_fill)))
      fail($sformatf("fill %0d %h, expected %0d", fill_valid, fill_entry, expected_fill));
    if (fill_valid && scheduler[fill_entry].busy && scheduler[fill_entry].await_fill) begin
      scheduler[fill_entry].ready      = 1'b1;
      scheduler[fill_entry].await_fill = 1'b0;
    end
    expected_fill = -1;
  endtask

  task automatic check_events();
    checks++;
    if (event_parked != expected_events.parked || event_birsp_matched != expected_events.matched ||
        event_unexpected_birsp != expected_events.unexpected || event_unparked_snooped != expected_events.unparked ||
        event_directory_corrected != expected_events.corrected ||
        event_directory_uncorrectable != expected_events.uncorrectable ||
        event_out_of_range != expected_events.out_of_range || event_dropped != expected_events.dropped ||
        (event_dropped && dropped_count != 6'(expected_events.dropped_count)))
      fail($sformatf("events %b%b%b%b%b%b%b%b %0d, expected %b%b%b%b%b%b%b%b %0d", event_parked, event_birsp_matched,
                     event_unexpected_birsp, event_unparked_snooped, event_directory_corrected,
                     event_directory_uncorrectable, event_out_of_range, event_dropped, dropped_count,
                     expected_events.parked, expected_events.matched, expected_events.unexpected,
                     expected_events.unparked, expected_events.corrected, expected_events.uncorrectable,
                     expected_events.out_of_range, expected_events.dropped, expected_events.dropped_count));
    if (event_directory_corrected) count_corrected++;
    if (event_directory_uncorrectable) count_uncorrectable++;
    if (event_unexpected_birsp) count_unexpected++;
    if (event_unparked_snooped) count_unparked++;
    if (event_dropped) count_drop_events++;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // resets

  task automatic reference_link_reset(input bit taken);
    int drops;
    if (verbose) $display("%0t link reset", $time);
    drops = reference_queue.size() + int'(taken);
    foreach (accepted[k]) if (!is_response_code(accepted[k].code)) drops++;
    next_events.dropped       = drops != 0;
    next_events.dropped_count = drops;
    accepted.delete();
    reference_queue.delete();
    foreach (reference_snoops[k]) begin
      if (reference_snoops[k].sent) begin
        stale_response_due = 1'b1;
        stale_tag          = reference_snoops[k].tag;
        stale_line         = reference_snoops[k].line;
      end
      reference_snoops[k].sent        = 1'b0;
      reference_snoops[k].fence_valid = 1'b0;
    end
    foreach (expected_commands[k]) expected_commands[k].stale = 1'b1;
    take_stale    = 1'b1;
    expected_fill = -1;
    for (int i = 0; i < 512; i++) scheduler[i].busy = 1'b0;
    scheduler_reset();

    // the host cancels its requests and snoops and sends its unanswered writes again once the link is up
    outstanding.delete();
    line_busy.delete();
    host_snoops.delete();
    request_out.delete();
    rwd_out.delete();
    response_out.delete();
    presented_class = 0;
    last_snoop_known = 1'b0;
  endtask

  task automatic host_resend_writes();
    foreach (unanswered_writes[tag]) begin
      host_message_t again;
      again = unanswered_writes[tag];
      outstanding[tag] = again;
      if (!line_busy.exists(again.line)) line_busy[again.line] = 0;
      line_busy[again.line]++;
      rwd_out.push_back(again);
    end
  endtask

  task automatic everything_reset();
    reference_directory.delete();
    reference_queue.delete();
    reference_snoops.delete();
    accepted.delete();
    expected_commands.delete();
    injected.delete();
    read_returns.delete();
    host_state.delete();
    host_dirty.delete();
    line_busy.delete();
    host_snoops.delete();
    outstanding.delete();
    unanswered_writes.delete();
    request_out.delete();
    rwd_out.delete();
    response_out.delete();
    lost_line.delete();
    presented_class = 0;
    expected_fill = -1;
    take_pending = 1'b0;
    expected_events = '{default: 0};
    next_events = '{default: 0};
    last_snoop_known = 1'b0;
    stale_response_due = 1'b0;
    for (int i = 0; i < 512; i++) begin
      scheduler[i].busy = 1'b0;
      scheduler[i].generation = 1'b0;
    end
    scheduler_reset();
    // the device memory keeps its content, and the host's expectation follows what was accepted
    foreach (memory_content[line]) memory_expect[line] = memory_content[line];
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // directory bit errors, only into entries with no operation on its way, so the next reader sees them

  function automatic bit entry_quiet(input logic [11:0] index);
    if (dut.held_valid && dut.held_op.line[11:0] == index) return 1'b0;
    if (dut.lookup_valid && dut.lookup_op.line[11:0] == index) return 1'b0;
    if (dut.check_valid && dut.check_op.line[11:0] == index) return 1'b0;
    if (dut.decide_valid && dut.decide_op.line[11:0] == index) return 1'b0;
    if (dut.write_pending && dut.last_index == index) return 1'b0;
    if (injected.exists(index)) return 1'b0;
    return 1'b1;
  endfunction

  task automatic inject(input logic [11:0] index, input int bits);
    int first, second;
    first = $urandom_range(35);
    dut.u_directory.memory[index][first] = !dut.u_directory.memory[index][first];
    if (bits == 2) begin
      do second = $urandom_range(35); while (second == first);
      dut.u_directory.memory[index][second] = !dut.u_directory.memory[index][second];
    end
    injected[index] = bits;
    if (verbose) $display("%0t inject %0d bits into entry %h", $time, bits, index);
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // one cycle

  bit link_down;
  int link_down_until;
  int next_link_reset;

  task automatic drive_cycle();
    link_reset = 1'b0;
    if (cycle % 11 == 0) slot_count++;
    tx_slot = 10'(slot_count);
    if (link_down && cycle >= link_down_until) begin
      link_down   = 1'b0;
      link_active = 1'b1;
      host_resend_writes();
    end
    if (link_reset_period != 0 && cycle >= next_link_reset && !link_down && sweep_done) begin
      link_reset      = 1'b1;
      link_active     = 1'b0;
      link_down       = 1'b1;
      link_down_until = cycle + (chance(50) ? $urandom_range(6, 2) : $urandom_range(60, 5));
      next_link_reset = cycle + $urandom_range(2 * link_reset_period, link_reset_period / 2);
    end

    if (host_sending && !link_down && sweep_done && chance(request_percent)) host_generate();
    if (!link_down) host_snoop_step();
    if (stale_response_due && !link_down && chance(20)) begin
      // a BIRsp carrying a tag from before the link reset must match nothing
      host_message_t stale;
      stale     = new_message(CODE_BI_RSP_I, STATE_I, stale_line);
      stale.tag = stale_tag;
      response_out.push_back(stale);
      stale_response_due = 1'b0;
    end

    if (!link_down) tracker_drive();
    else begin
      req_valid = 1'b0;
      rwd_valid = 1'b0;
      birsp_valid = 1'b0;
    end
    scheduler_drive();
    memory_drive();
  endtask

  task automatic sample_cycle();
    check_events();
    check_fill();

    if (dut.stall) count_stall++;
    if (dut.lookup_valid && (dut.lookup_forward_decide || dut.lookup_forward_write) && !dut.stall)
      count_forward_lookup++;
    if (dut.check_valid && dut.check_use_last && !dut.stall) count_forward_check++;
    if (dut.held_valid) count_held++;

    if (dut.decide_fire) reference_fire();

    // inputs taken at this edge
    if (link_reset) begin
      reference_link_reset((req_valid && req_ready) || (rwd_valid && rwd_ready));
    end else if ((req_valid && req_ready) || (rwd_valid && rwd_ready) || (birsp_valid && birsp_ready)) begin
      accepted.push_back(presented);
      presented_class = 0;
    end

    // a snoop handed over as the link resets is dropped by the scheduler and sent again later
    if (!link_reset) check_snoop_port();
    check_memory_port();
    check_read_return();
    scheduler_step();

    // write buffer word, written at the same edge as the arbiter's
    if (rwd_valid && rwd_ready && !message.code[1]) begin
      buffer_data        = presented.data;
      buffer_byte_enable = message.code[0] ? message.byte_enable : '1;
    end

    expected_events = next_events;
    next_events     = '{default: 0};

    if (ecc_single_percent != 0 && sweep_done && chance(ecc_single_percent)) begin
      logic [11:0] index;
      index = colliding.size() != 0 && chance(70) ? colliding[$urandom_range(colliding.size() - 1)][14:3]
                                                  : 12'($urandom);
      if (entry_quiet(index)) inject(index, 1);
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // scenarios

  // The cycle work runs in one process, so that the simulator builds it once.
  bit   running;
  bit   first_cycle_check;
  event cycle_done;

  always begin
    @(posedge clock);
    #2;
    if (running) begin
      drive_cycle();
      if (first_cycle_check) begin
        checks++;
        if (!(req_valid && req_ready) && !(rwd_valid && rwd_ready) && !(birsp_valid && birsp_ready) &&
            request_out.size() + rwd_out.size() + response_out.size() != 0)
          fail("no message taken in the first cycle after the sweep");
        first_cycle_check = 1'b0;
      end
    end
    @(negedge clock);
    if (running) begin
      sample_cycle();
      cycle++;
    end
    ->cycle_done;
  end

  task automatic run_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic choose_colliding(input int count);
    logic [11:0] first_index, second_index;
    colliding.delete();
    first_index  = 12'($urandom);
    second_index = first_index ^ 12'h001;
    for (int k = 0; k < count; k++) begin
      logic [15:0] tag;
      tag = 16'($urandom_range(27));
      if (k == count - 1 && count >= 3) tag = 16'($urandom_range(65535, 28));
      colliding.push_back(make_line(tag, (k % 2 == 1 && count == 4) ? second_index : first_index));
    end
  endtask

  // Drain: the host stops sending and answers every snoop, and the bank must end idle.
  task automatic drain();
    int waited;
    host_sending = 1'b0;
    waited = 0;
    while (waited < drain_limit) begin
      if (accepted.size() == 0 && reference_queue.size() == 0 && reference_snoops.size() == 0 &&
          outstanding.size() == 0 && request_out.size() == 0 && rwd_out.size() == 0 &&
          response_out.size() == 0 && host_snoops.size() == 0 && expected_commands.size() == 0 &&
          read_returns.size() == 0 && presented_class == 0 && !link_down && dut.slot_valid == '0 &&
          free_entries.size() == scheduler_size)
        break;
      run_cycles(1);
      waited++;
    end
    checks++;
    if (waited >= drain_limit)
      fail($sformatf("not idle %0d cycles after the host stopped: %0d accepted, %0d parked, %0d snoops, %0d outstanding, in-flight %b",
                     drain_limit, accepted.size(), reference_queue.size(), reference_snoops.size(),
                     outstanding.size(), dut.slot_valid));
  endtask

  task automatic check_sweep();
    int waited;
    waited = 1;
    forever begin
      @(posedge clock);
      #1;
      scheduler_drive();
      if (sweep_done || waited > 5000) break;
      if (req_ready || rwd_ready || birsp_ready) fail("an input is ready during the sweep");
      waited++;
    end
    checks++;
    if (waited != DIRECTORY_ENTRIES) fail($sformatf("sweep took %0d cycles", waited));
    if (!(req_ready && rwd_ready && birsp_ready)) fail("inputs not ready in the first cycle after the sweep");
    for (int i = 0; i < DIRECTORY_ENTRIES; i++)
      if (dut.u_directory.memory[i] != '0) begin
        fail($sformatf("directory entry %h not cleared by the sweep", i));
        break;
      end

    // the first cycle after the sweep carries a message when one is waiting
    first_cycle_check = 1'b1;
    running           = 1'b1;
  endtask

  task automatic core_reset();
    @(cycle_done);
    running = 1'b0;
    @(posedge clock);
    #1;
    reset_n     = 1'b0;
    req_valid   = 1'b0;
    rwd_valid   = 1'b0;
    birsp_valid = 1'b0;
    read_valid  = 1'b0;
    write_taken = 1'b0;
    everything_reset();
    if (colliding.size() != 0) host_request(CODE_MEM_RD, STATE_S, colliding[0]);
    repeat (5) @(posedge clock);
    #1;
    reset_n = 1'b1;
    check_sweep();
  endtask

  // 17 and more requests on one entry, with the BIRsp held until the queue is full
  task automatic scenario_park();
    logic [11:0] index;
    logic [30:0] owner;
    index = 12'($urandom);
    owner = make_line(16'd1, index);
    host_request(CODE_MEM_RD, STATE_A, owner);
    run_cycles(200);
    snoop_delay_min = 150;
    snoop_delay_max = 200;
    for (int k = 0; k < 20; k++)
      host_request(k % 3 == 2 ? CODE_MEM_INV : CODE_MEM_RD, k % 2 == 0 ? STATE_A : STATE_S,
                   make_line(16'(k + 2), index));
    run_cycles(120);
    checks++;
    if (count_max_queue < 16) fail($sformatf("the conflict queue reached only %0d", count_max_queue));
    if (req_ready || request_out.size() == 0)
      fail("the requests beyond the sixteenth do not wait for the conflict queue");
    while (count_full_queue_response == 0 && cycle < 20000) run_cycles(1);
    snoop_delay_min = 0;
    snoop_delay_max = 40;
  endtask

  // A MemInv that takes the entry of a cached line, whose BIRsp comes snoop_slots later, and a request for a
  // third line of the entry that parks behind it gap cycles after it
  task automatic park_behind_eviction(input int snoop_slots, input int gap, input bit marked);
    logic [11:0] index;
    index = 12'($urandom);
    host_request(CODE_MEM_RD, STATE_A, make_line(16'd1, index));
    run_cycles(200);
    snoop_delay_min = 11 * snoop_slots;
    snoop_delay_max = 11 * snoop_slots;
    host_request(CODE_MEM_INV, STATE_A, make_line(16'd2, index));
    run_cycles(gap);
    mark_overdue = marked;
    host_request(CODE_MEM_RD, STATE_S, make_line(16'd3, index));
    mark_overdue = 1'b0;
  endtask

  // A request parked for a whole turn of the TX slots, and one behind it for only part of it. The first must
  // reach the scheduler overdue although its arrival modulo 1,024 looks on time.
  task automatic scenario_overdue();
    park_behind_eviction(1030, 11 * 500, 1'b0);
    while (count_overdue == 0 && cycle < 11 * 1200) run_cycles(1);
    snoop_delay_min = 0;
    snoop_delay_max = 40;
  endtask

  // A request that waited a whole turn in its class queue, so that its arrival looks recent, parks behind another
  // for a few hundred slots. It comes marked overdue and must reach the scheduler overdue.
  task automatic scenario_late_park();
    park_behind_eviction(300, 50, 1'b1);
    while (count_carried == 0 && cycle < 11 * 600) run_cycles(1);
    snoop_delay_min = 0;
    snoop_delay_max = 40;
  endtask

  // back-to-back operations on one line, and on two lines of one entry, every cycle
  task automatic scenario_burst();
    logic [11:0] index;
    logic [30:0] first, second, owner;

    // Reads of one line in arrival order, the later ones parked behind the first for its line. A read with
    // meta I for a line the entry does not hold would otherwise be served at once.
    for (int round = 0; round < 8; round++) begin
      index = 12'($urandom);
      owner = make_line(16'd12, index);
      first = make_line(16'd13, index);
      host_request(CODE_MEM_RD, STATE_A, owner);
      for (int waited = 0; waited < 2000 && outstanding.size() != 0; waited++) run_cycles(1);
      host_request(CODE_MEM_RD, STATE_A, first);
      host_request(CODE_MEM_RD, STATE_I, first);
      host_request(CODE_MEM_RD, STATE_S, first);
      host_request(CODE_MEM_RD, STATE_I, first);
      for (int waited = 0; waited < 5000 && (outstanding.size() != 0 || host_snoops.size() != 0); waited++)
        run_cycles(1);
    end

    index  = 12'($urandom);
    first  = make_line(16'd3, index);
    second = make_line(16'd40, index);
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 40; k++)
        case (round % 3)
          0:       host_request(CODE_MEM_INV, STATE_S, first);
          1:       host_request(k % 2 == 0 ? CODE_MEM_INV : CODE_MEM_RD, STATE_I, k % 2 == 0 ? first : second);
          default: host_request(CODE_MEM_RD, k % 2 == 0 ? STATE_S : STATE_I, second);
        endcase
      // a host keeps one transaction per line, so each round waits for the last
      for (int waited = 0; waited < 5000 && (outstanding.size() != 0 || host_snoops.size() != 0); waited++)
        run_cycles(1);
    end
  endtask

  // every entry of the in-flight table taken by a snoop whose answer needs a writeback
  task automatic scenario_reserve();
    logic [11:0] base;
    base = 12'($urandom) & 12'hFE0;
    for (int k = 0; k < 18; k++)
      host_request(CODE_MEM_RD, STATE_A, make_line(16'd5, base + 12'(k)));
    run_cycles(400);
    foreach (host_state[line]) if (host_state[line] == STATE_A) host_dirty[line] = 1'b1;
    snoop_delay_max  = 20;
    snoop_hold_until = cycle + 150;
    for (int k = 0; k < 18; k++)
      host_request(CODE_MEM_RD, STATE_S, make_line(16'd6, base + 12'(k)));
    run_cycles(600);
  endtask

  // Entries read back uncorrectable. A pending entry lost this way lets a request reach its snooped line
  // unparked, which the ordering checker must count, and an entry holding a cached line is taken without a snoop.
  task automatic scenario_lost_entry();
    logic [11:0] index;
    logic [30:0] owner, other, held, taker;
    int          snoops_before;
    index = 12'($urandom);
    owner = make_line(16'd7, index);
    other = make_line(16'd8, index);
    host_request(CODE_MEM_RD, STATE_A, owner);
    run_cycles(200);
    snoop_delay_min = 300;
    snoop_delay_max = 320;
    host_request(CODE_MEM_RD, STATE_S, other);
    run_cycles(60);
    while (!entry_quiet(index)) run_cycles(1);
    inject(index, 2);
    lost_line[owner] = 1'b1;
    lost_line[other] = 1'b1;
    host_send(new_message(CODE_MEM_RD, STATE_I, owner));
    run_cycles(60);
    checks++;
    if (count_uncorrectable != 1 || count_unparked != 1)
      fail($sformatf("lost pending entry: %0d uncorrectable, %0d unparked", count_uncorrectable, count_unparked));
    snoop_delay_min = 0;
    snoop_delay_max = 40;

    index = index ^ 12'h800;
    held  = make_line(16'd10, index);
    taker = make_line(16'd11, index);
    host_request(CODE_MEM_RD, STATE_S, held);
    run_cycles(200);
    while (!entry_quiet(index)) run_cycles(1);
    inject(index, 2);
    lost_line[held]  = 1'b1;
    lost_line[taker] = 1'b1;
    snoops_before = count_evict;
    host_request(CODE_MEM_RD, STATE_A, taker);
    run_cycles(100);
    checks++;
    if (count_uncorrectable != 2 || count_evict != snoops_before)
      fail($sformatf("lost held entry: %0d uncorrectable, %0d snoops", count_uncorrectable,
                     count_evict - snoops_before));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // main

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    void'($urandom(seed));

    scheduler_size      = 512;
    room_threshold      = 16;
    alloc_stall_percent = 5;
    snoop_delay_min     = 0;
    snoop_delay_max     = 40;
    memory_latency_max  = 30;
    request_percent     = 60;
    write_percent       = 20;
    colliding_lines     = 2 + seed % 3;
    link_reset_period   = 0;
    core_reset_at       = 0;
    ecc_single_percent  = 1;
    lifo_free_list      = 1'b0;
    memory_pause_percent   = 0;
    memory_paused_until    = 0;
    stray_conflict_percent = 1;
    snoop_hold_until       = 0;
    hold_valid          = 1'b1;
    drain_limit         = 20000;
    overdue_percent     = 5;
    mark_overdue        = 1'b0;

    case (test_name)
      "random": ;
      "pressure": begin
        scheduler_size       = 40;
        alloc_stall_percent  = 20;
        memory_latency_max   = 80;
        request_percent      = 90;
        memory_pause_percent = 1;
      end
      "link_reset": begin
        link_reset_period    = 1500;
        scheduler_size       = 32;
        lifo_free_list       = 1'b1;
        memory_latency_max   = 200;
        memory_pause_percent = 1;
      end
      "core_reset": core_reset_at = cycles / 2;
      "park", "burst", "reserve", "lost_entry", "overdue", "late_park": begin
        request_percent = 0;
        ecc_single_percent = 0;
        overdue_percent = 0;
      end
      default: begin
        $display("FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    errors = 0;
    checks = 0;
    cycle = 0;
    running = 1'b0;
    first_cycle_check = 1'b0;
    next_tag = 16'($urandom);
    next_tracker = '0;
    next_token = 0;
    next_link_reset = link_reset_period;
    link_down = 1'b0;
    host_sending = 1'b1;
    presented_class = 0;
    expected_fill = -1;
    count_max_queue = 0;
    choose_colliding(colliding_lines);

    reset_n     = 1'b0;
    link_reset  = 1'b0;
    link_active = 1'b1;
    req_valid   = 1'b0;
    rwd_valid   = 1'b0;
    birsp_valid = 1'b0;
    read_valid  = 1'b0;
    mem_ready   = 1'b0;
    write_taken = 1'b0;
    slot_count  = 0;
    tx_slot     = '0;
    snoop_ready = 1'b0;
    alloc_offer = 1'b0;
    alloc_room  = 1'b0;
    message     = '0;
    tracker     = '0;
    buffer_data        = '0;
    buffer_byte_enable = '0;
    everything_reset();
    repeat (5) @(posedge clock);
    #1;
    reset_n = 1'b1;
    check_sweep();

    case (test_name)
      "park":       scenario_park();
      "burst":      scenario_burst();
      "reserve":    scenario_reserve();
      "lost_entry": scenario_lost_entry();
      "overdue":    scenario_overdue();
      "late_park":  scenario_late_park();
      default: begin
        if (core_reset_at != 0) begin
          run_cycles(core_reset_at);
          core_reset();
          host_sending = 1'b1;
          run_cycles(cycles - core_reset_at);
        end else begin
          run_cycles(cycles);
        end
      end
    endcase
    drain();

    // reach of the scenario
    checks++;
    case (test_name)
      "random", "pressure", "core_reset":
        if (count_evict == 0 || count_replay == 0 || count_forward == 0 || count_corrected == 0)
          fail("random traffic reached no eviction, replay, forward or corrected entry");
      "link_reset":
        if (count_drop_events == 0) fail("no link reset dropped a parked request");
      "park":
        if (count_full_queue_response == 0) fail("no BIRsp arrived with the conflict queue full");
      "overdue":
        if (count_overdue == 0) fail("no replay was overdue");
      "late_park":
        if (count_carried == 0) fail("no marked replay was overdue");
      "burst":
        if (count_same_line_back_to_back < 100) fail("too few same-line operations back to back");
      default: ;
    endcase

    $display("%s seed %0d: %0d cycles, %0d decisions, %0d parked, %0d snoops, %0d replays, forwarded %0d/%0d/%0d, %0d same line back to back, %0d stalled, %0d held, queue up to %0d, %0d BIRsp with the queue full, %0d corrected, %0d uncorrectable, %0d unexpected BIRsp, %0d drop events, %0d checks",
             test_name, seed, cycle, count_fire, count_park, count_evict, count_replay, count_forward_lookup,
             count_forward_check, count_forward,
             count_same_line_back_to_back, count_stall, count_held, count_max_queue, count_full_queue_response,
             count_corrected, count_uncorrectable, count_unexpected, count_drop_events, checks);
    if (errors == 0) $display("PASS %s seed %0d", test_name, seed);
    else             $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  end

endmodule
