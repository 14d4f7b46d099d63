// Unit testbench of one response scheduler with the shared read buffer
//
// Two bank models allocate random responses and snoops, a memory model returns read data and write acceptances in
// bank order, and a packer model walks the TX slots, takes offers with the registered handshake of the packer and
// reads each MemData's line from the buffer as the packer does. A shadow of every response and snoop judges each
// take: its fields and data, its slot and late flag, the deadline order, and the fences.
`timescale 1ns/1ps

module tb_scheduler;
  import cx_pkg::*;

  localparam int         INDEX     = 1;
  localparam logic [1:0] SCHEDULER = 2'(INDEX);

  // ------------------------------------------------------------------------------------------------------------
  // configuration

  string test_name;
  int    seed;
  int    cycles;
  int    alloc_percent;
  int    data_percent;
  int    write_percent;
  int    ack_percent;
  int    beyond_percent;
  int    old_percent;
  int    overdue_percent;
  int    snoop_percent;
  int    take_percent;
  int    snoop_take_percent;
  int    line_reuse_percent;
  int    slot_capacity;
  int    latency_low;
  int    latency_high;
  int    latency_period;
  int    memory_min;
  int    memory_max;
  int    fill_max;
  int    link_reset_period;
  int    core_reset_at;
  int    foreign_percent;
  bit    light;
  bit    honour_room;
  bit    bad_fill_order;
  bit    bad_expect_late;
  bit    bad_stray_read;
  int    snoop_grace;
  int    directory_percent;
  int    hot_lines;
  bit    buffer_run;
  int    lines_peak;
  longint lines_sum;
  longint lines_samples;
  int    reads_settled;
  int    late_grace;
  longint trace_from;
  longint trace_to;

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  int    errors;
  int    check_count [string];
  int    fail_count [string];
  int    cover_count [string];

  task automatic count_case(input string name, input bit condition);
    if (condition)
      cover_count[name] = cover_count.exists(name) ? cover_count[name] + 1 : 1;
  endtask

  task automatic check(input string name, input bit condition, input string text);
    check_count[name] = check_count.exists(name) ? check_count[name] + 1 : 1;
    if (!condition) begin
      fail_count[name] = fail_count.exists(name) ? fail_count[name] + 1 : 1;
      errors++;
      if (errors <= 25 || fail_count[name] == 1)
        $display("ERROR %0t %s: %s", $time, name, text);
    end
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // device under test

  logic                clock = 1'b0;
  logic                reset_n;
  logic                link_reset;
  logic                link_active;
  logic [9:0]          latency_ndr;
  logic [9:0]          latency_drs;

  logic [1:0]          alloc_ready;
  logic [1:0]          alloc_room;
  logic [1:0][8:0]     alloc_entry;
  logic [1:0]          alloc_generation;
  logic [1:0]          alloc_valid;
  cx_message_t [1:0]   alloc_message;
  logic [1:0][8:0]     alloc_tracker;
  logic [1:0]          alloc_ready_now;
  logic [1:0]          alloc_overdue;
  logic [1:0]          alloc_fence_valid;
  logic [1:0][8:0]     alloc_fence_entry;
  logic [1:0]          alloc_fence_generation;
  logic [1:0]          fill_valid;
  logic [1:0][8:0]     fill_entry;
  logic [1:0]          snoop_valid;
  logic [1:0]          snoop_ready;
  cx_message_t [1:0]   snoop_message;
  logic [1:0]          snoop_fence_valid;
  logic [1:0][8:0]     snoop_fence_entry;
  logic [1:0]          snoop_fence_generation;

  logic                read_valid;
  logic [15:0]         read_id;
  logic [511:0]        read_data;
  logic                read_poison;

  logic [3:0]          write_accept;
  logic [3:0][4:0]     write_line;
  logic                packer_read_enable;
  logic [7:0]          packer_read_address;
  logic [255:0]        packer_read_data;

  logic [9:0]          tx_slot;
  logic                tx_slot_start;
  logic [9:0]          tx_slot_ahead;
  logic                tx_slot_start_ahead;
  logic                offer_valid;
  logic                offer_present;
  cx_message_t         offer_message;
  logic                offer_has_data;
  logic [4:0]          offer_data_line;
  logic                offer_data_zero;
  logic [8:0]          offer_tracker;
  logic                skid_valid;
  logic [9:0]          skid_deadline;
  logic                skid_has_data;
  logic                offer_snoop_valid;
  cx_message_t         offer_snoop_message;
  logic [1:0]          offer_room;
  logic                offer_take;
  logic                snoop_take;
  logic                event_dropped;
  logic [9:0]          dropped_count;
  logic                event_early_snoop;

  always #10 clock = ~clock;

  cx_scheduler #(.INDEX(INDEX)) dut (
    .clock                  (clock),
    .reset_n                (reset_n),
    .link_reset             (link_reset),
    .link_active            (link_active),
    .latency_ndr            (latency_ndr),
    .latency_drs            (latency_drs),
    .alloc_ready            (alloc_ready),
    .alloc_room             (alloc_room),
    .alloc_entry            (alloc_entry),
    .alloc_generation       (alloc_generation),
    .alloc_valid            (alloc_valid),
    .alloc_message          (alloc_message),
    .alloc_tracker          (alloc_tracker),
    .alloc_ready_now        (alloc_ready_now),
    .alloc_overdue          (alloc_overdue),
    .alloc_fence_valid      (alloc_fence_valid),
    .alloc_fence_entry      (alloc_fence_entry),
    .alloc_fence_generation (alloc_fence_generation),
    .fill_valid             (fill_valid),
    .fill_entry             (fill_entry),
    .snoop_valid            (snoop_valid),
    .snoop_ready            (snoop_ready),
    .snoop_message          (snoop_message),
    .snoop_fence_valid      (snoop_fence_valid),
    .snoop_fence_entry      (snoop_fence_entry),
    .snoop_fence_generation (snoop_fence_generation),
    .read_valid             (read_valid),
    .read_id                (read_id),
    .read_poison            (read_poison),
    .buffer_write_accept    (write_accept[INDEX]),
    .buffer_write_line      (write_line[INDEX]),
    .tx_slot_ahead          (tx_slot_ahead),
    .tx_slot_start_ahead    (tx_slot_start_ahead),
    .offer_valid            (offer_valid),
    .offer_present          (offer_present),
    .offer_message          (offer_message),
    .offer_has_data         (offer_has_data),
    .offer_data_line        (offer_data_line),
    .offer_data_zero        (offer_data_zero),
    .offer_tracker          (offer_tracker),
    .skid_valid             (skid_valid),
    .skid_deadline          (skid_deadline),
    .skid_has_data          (skid_has_data),
    .offer_snoop_valid      (offer_snoop_valid),
    .offer_snoop_message    (offer_snoop_message),
    .offer_room             (offer_room),
    .offer_take             (offer_take),
    .snoop_take             (snoop_take),
    .event_dropped          (event_dropped),
`ifdef SINGLE_ENTRY_FENCE
    .dropped_count          (dropped_count)
  );

  assign event_early_snoop = 1'b0;
`else
    .dropped_count          (dropped_count),
    .event_early_snoop      (event_early_snoop)
  );
`endif

  for (genvar s = 0; s < 4; s++) begin : others
    if (s != INDEX) begin : other
      assign write_accept[s] = 1'b0;
      assign write_line[s]   = '0;
    end
  end

  // The packer reads half 0 of a taken MemData's line in the cycle after the take and half 1 in the next, and
  // writes zeros for a line flagged zero. The bad input reads the line that the buffer is writing.
  logic         read_second;
  logic [4:0]   read_second_line;
  logic         reading_first;

  assign reading_first       = offer_take && offer_has_data && !offer_data_zero;
  assign packer_read_enable  = reading_first || read_second || (bad_stray_read && write_accept[INDEX]);
  assign packer_read_address = bad_stray_read && write_accept[INDEX] ? {SCHEDULER, write_line[INDEX], 1'b0} :
                               reading_first ? {SCHEDULER, offer_data_line, 1'b0} :
                               {SCHEDULER, read_second_line, 1'b1};

  always @(posedge clock) begin
    read_second      <= reading_first && reset_n;
    read_second_line <= offer_data_line;
  end

  cx_scheduler_buffer u_buffer (
    .clock        (clock),
    .reset_n      (reset_n),
    .read_valid   (read_valid),
    .read_id      (read_id),
    .read_data    (read_data),
    .write_accept (write_accept),
    .write_line   (write_line),
    .packer_read_enable  (packer_read_enable),
    .packer_read_address (packer_read_address),
    .packer_read_data    (packer_read_data)
  );

  // ------------------------------------------------------------------------------------------------------------
  // shadow of responses, by scheduler entry, and of snoops, by tag

  typedef struct {
    int          serial;
    int          port;
    int          entry;
    bit          generation;
    logic [5:0]  code;
    logic [1:0]  meta;
    logic [15:0] tag;
    logic [30:0] line;
    logic [8:0]  tracker;
    bit          data;
    bit          beyond;
    bit          write;
    bit          ack;
    bit          fenced;
    int          fence_entry;
    bit          fence_generation;
    logic [30:0] fence_line;
    int          deadline;
    longint      deadline_absolute;
    longint      allocated;
    longint      ready;
    logic [511:0] bits;
    bit          poison;
    bit          offered;
    longint      first_offer;
    longint      first_offer_slot;
    longint      fence_clear;
    int          idle_wait;
  } response_t;

  response_t   responses [512];
  bit          live [512];
  bit          shadow_generation [512];
  logic [30:0] shadow_line [512];
  bit          shadow_served [512];
  int          live_count;
  int          serial;
  int          tracker_owner [512];

  typedef struct {
    bit          held;
    logic [30:0] line;
    logic [5:0]  code;
    bit          fenced;
    int          named;
    bit          named_generation;
    longint      accepted;
    longint      clear_since;
    int          clear_wait;
    bit          offered;
    bit          directory;
    longint      created;
  } snoop_t;

  snoop_t      snoops [256];

  // the directory's name of each line: the entry and generation of its last response that was not a BIConflictAck
  int          name_entry [logic [30:0]];
  bit          name_generation [logic [30:0]];
  int          snoops_held;
  int          snoop_tag_next;

  // fence of the interface document: the named entry holds, with the named generation, a served response for the line
  function automatic bit fence_holds(input int named, input bit generation, input logic [30:0] line);
    return live[named] && shadow_generation[named] == generation && shadow_line[named] == line && shadow_served[named];
  endfunction

  // The scheduler also holds fenced messages of a line while the line has more than one response outstanding
  function automatic bit group_holds(input logic [30:0] line);
`ifdef SINGLE_ENTRY_FENCE
    return 1'b0;
`else
    return dut.group_holds({line[30:3], line[0]}) || dut.draining || dut.drain_again;
`endif
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // TX slots, as the packer numbers them: 32 cycles a superframe of three flits

  longint cycle;
  longint slot_absolute;
  int     slot_left;
  int     slot_phase;
  longint slot_started [1024];
  int     slot_load [longint];
  int     slot_data_load [longint];
  int     slot_backlog [longint];


  // ------------------------------------------------------------------------------------------------------------
  // packer: takes what fits in the flit, with a data message keeping it busy for two more cycles. Like the packer
  // it chooses from the offers of the previous cycle, registers the take, waits a cycle after a take of a response
  // and then judges the skid in the offer's place.

  bit  take_enable;
  int  flit_room;
  int  busy_after_data;

  bit  snoop_take_enable;

  // the take of the previous cycle, judged when the offer stage shows it
  longint take_cycle;
  longint take_slot_absolute;
  int     take_slot;
  bit     take_late;
  bit     take_from_skid;
  bit     fence_held_at_take [512];
  bit     snoop_fence_held_at_take;
  bit     showing_response;
  bit     offer_take_before;
  bit     snoop_take_before;
  bit         seen_valid;
  bit         seen_present;
  logic [9:0] seen_deadline;
  bit         seen_data;
  bit         seen_skid_valid;
  logic [9:0] seen_skid_deadline;
  bit         seen_skid_data;
  bit         seen_snoop_valid;
  logic [1:0] seen_room;
  longint on_time_slot;
  int     on_time_in_slot;

  // the MemData taken last, whose line halves come from the buffer at the next two edges
  int           data_pending;
  int           data_entry;
  bit           data_zero;
  logic [511:0] data_bits;

  // ------------------------------------------------------------------------------------------------------------
  // memory: reads and writes of each bank complete in order, one line every four cycles or more

  typedef struct {
    int     entry;
    longint due;
    bit     stale;
  } pending_t;

  pending_t reads [2][$];
  pending_t fills [2][$];
  longint   last_read;
  int       read_gap;

  // ------------------------------------------------------------------------------------------------------------
  // latency registers and their history

  bit     latency_pending [2];
  int     latency_pending_value [2];
  int     latency_now [2];
  int     latency_before [2];
  int     latency_change [2];
  bit     latency_history [2];
  longint latency_history_end [2];
  longint latency_changed_at [2];

  function automatic int latency_for(input bit data, input int arrival);
    int since;
    since = (latency_change[data] - arrival + 1024) % 1024;
    // like the scheduler, the value before a change is kept for 256 slots
    if (latency_history[data] && slot_absolute < latency_history_end[data] && since != 0 && since < 512)
      return latency_before[data];
    return latency_now[data];
  endfunction

  // ------------------------------------------------------------------------------------------------------------
  // bank models

  bit          op_valid [2];
  int          order_last;
  longint      order_last_deadline;
  int          order_last_serial;

  function automatic int free_tracker();
    int start;
    start = $urandom_range(511);
    for (int i = 0; i < 512; i++)
      if (tracker_owner[(start + i) % 512] < 0)
        return (start + i) % 512;
    return -1;
  endfunction

  function automatic logic [30:0] random_line(input int port);
    logic [30:0] line;
    line = {$urandom, $urandom};
    // a few lines often, so that fences meet the same lines
    if (chance(line_reuse_percent))
      line[30:3] = 28'($urandom_range(hot_lines - 1));
    line[2:0] = {SCHEDULER, 1'(port)};
    return line;
  endfunction

  // a live response of the port, for a fence to name
  function automatic int live_of(input int port);
    int start;
    start = $urandom_range(511);
    for (int i = 0; i < 512; i++)
      if (live[(start + i) % 512] && responses[(start + i) % 512].port == port)
        return (start + i) % 512;
    return -1;
  endfunction

  task automatic new_operation(input int port);
    int          kind;
    int          tracker;
    int          arrival;
    cx_message_t message;
    int          named;
    tracker = free_tracker();
    if (tracker < 0)
      return;
    message         = '0;
    message.tag     = 16'($urandom);
    message.line    = random_line(port);
    arrival         = int'(tx_slot) - 1 - $urandom_range(2);
    if (chance(old_percent))
      arrival = int'(tx_slot) - 4 - $urandom_range(56);
    // a request its bank held parked for over a turn of the calendar, whose arrival looks recent or ahead
    alloc_overdue[port] <= 1'b0;
    if (overdue_percent != 0 && chance(overdue_percent)) begin
      arrival = int'(tx_slot) - 1 + $urandom_range(40);
      alloc_overdue[port] <= 1'b1;
    end
    message.arrival = 10'((arrival + 1024) % 1024);
    alloc_ready_now[port]        <= 1'b0;
    alloc_fence_valid[port]      <= 1'b0;
    alloc_fence_entry[port]      <= 9'($urandom);
    alloc_fence_generation[port] <= 1'($urandom);
    kind = $urandom_range(99);
    if (kind < data_percent) begin
      message.code = CODE_MEM_DATA;
      message.meta = 2'($urandom_range(2));
      if (chance(beyond_percent)) begin
        message.poison = 1'b1;
        alloc_ready_now[port] <= 1'b1;
      end
    end else if (kind < data_percent + write_percent) begin
      message.code = CODE_CMP;
      message.meta = 2'($urandom_range(2));
      alloc_ready_now[port] <= chance(beyond_percent);
    end else if (kind < data_percent + write_percent + ack_percent) begin
      message.code = CODE_BI_CONFLICT_ACK;
      alloc_ready_now[port] <= 1'b1;
      // name a live response, of the same line or of another, or a free or wrong entry
      named = live_of(port);
      if (named >= 0 && chance(80)) begin
        alloc_fence_valid[port]      <= 1'b1;
        alloc_fence_entry[port]      <= 9'(named);
        alloc_fence_generation[port] <= chance(85) ? shadow_generation[named] : !shadow_generation[named];
        if (chance(60))
          message.line = responses[named].line;
      end else if (chance(50)) begin
        alloc_fence_valid[port] <= 1'b1;
      end
    end else begin
      automatic int which = $urandom_range(2);
      message.code = which == 0 ? CODE_CMP : which == 1 ? CODE_CMP_S : CODE_CMP_E;
      message.meta = which == 0 ? STATE_I : which == 1 ? STATE_S : STATE_A;
      alloc_ready_now[port] <= 1'b1;
    end
    if (message.code != CODE_BI_CONFLICT_ACK && name_entry.exists(message.line)) begin
      alloc_fence_entry[port]      <= 9'(name_entry[message.line]);
      alloc_fence_generation[port] <= name_generation[message.line];
    end
    tracker_owner[tracker] = 1000;
    op_valid[port]       = 1'b1;
    alloc_valid[port]   <= 1'b1;
    alloc_message[port] <= message;
    alloc_tracker[port] <= 9'(tracker);
  endtask

  task automatic record_allocation(input int port);
    response_t r;
    int        latency;
    int        entry;
    entry = int'(alloc_entry[port]);
    check("allocation", !live[entry], $sformatf("entry %0d handed out while live", entry));
    // a Req response leaves one entry for the writes and acknowledgements a snooped host needs
    if (alloc_message[port].code != CODE_BI_CONFLICT_ACK &&
        !(alloc_message[port].code == CODE_CMP && !alloc_ready_now[port]))
      check("reserve", dut.available >= 2,
            $sformatf("Req response took entry %0d with %0d entries left", entry, dut.available));
    r.serial           = serial++;
    r.port             = port;
    r.entry            = entry;
    r.generation       = alloc_generation[port];
    r.code             = alloc_message[port].code;
    r.meta             = alloc_message[port].code inside {CODE_CMP, CODE_BI_CONFLICT_ACK} ? STATE_I :
                         alloc_message[port].code == CODE_CMP_S ? STATE_S :
                         alloc_message[port].code == CODE_CMP_E ? STATE_A : alloc_message[port].meta;
    r.tag              = alloc_message[port].tag;
    r.line             = alloc_message[port].line;
    r.tracker          = alloc_tracker[port];
    r.data             = alloc_message[port].code == CODE_MEM_DATA;
    r.beyond           = r.data && alloc_ready_now[port];
    r.write            = alloc_message[port].code == CODE_CMP && !alloc_ready_now[port];
    r.ack              = alloc_message[port].code == CODE_BI_CONFLICT_ACK;
    r.fenced           = r.ack && alloc_fence_valid[port];
    r.fence_entry      = int'(alloc_fence_entry[port]);
    r.fence_generation = alloc_fence_generation[port];
    r.fence_line       = alloc_message[port].line;
    latency            = latency_for(r.data, int'(alloc_message[port].arrival));
    r.deadline         = (int'(alloc_message[port].arrival) + latency) % 1024;
    r.deadline_absolute = slot_absolute - (int'(tx_slot) - int'(alloc_message[port].arrival) + 1024) % 1024 + latency;
    if (alloc_overdue[port]) begin
      r.deadline          = (int'(tx_slot) + 1023) % 1024;
      r.deadline_absolute = slot_absolute - 1;
    end
    r.allocated        = cycle;
    r.ready            = (r.data && !r.beyond) || r.write ? -1 : cycle;
    r.bits             = '0;
    r.poison           = r.beyond;
    r.offered          = 1'b0;
    r.fence_clear      = r.fenced ? -1 : cycle;
    r.idle_wait        = 0;
    if ($test$plusargs("debug_deadline") && int'(dut.a_deadline) != r.deadline)
      $display("%0d DEBUG deadline entry %0d dut %0d tb %0d arrival %0d latency tb %0d dut %0d hist %0d change %0d before %0d inputs %0d %0d tb now %0d %0d pending %0d %0d",
               cycle, entry, dut.a_deadline, r.deadline, alloc_message[port].arrival, latency, dut.a_latency,
               dut.latency_history[r.data], dut.latency_change[r.data], dut.latency_before[r.data], latency_ndr,
               latency_drs, latency_now[0], latency_now[1], latency_pending[0], latency_pending[1]);
    if (tracing())
      $display("%0d alloc port %0d entry %0d gen %0d code %02x line %08x deadline %0d arrival %0d slot %0d ready %0d fence %0d/%0d/%0d",
               cycle, port, entry, r.generation, r.code, r.line, r.deadline, alloc_message[port].arrival, tx_slot,
               r.ready, r.fenced, r.fence_entry, r.fence_generation);
    // a response due before the older one its line named, after a latency decrease or across the classes
    if (!r.ack && name_entry.exists(r.line) && live[name_entry[r.line]] &&
        responses[name_entry[r.line]].line == r.line && !responses[name_entry[r.line]].ack &&
        responses[name_entry[r.line]].deadline_absolute > r.deadline_absolute) begin
      count_case("read due before an older read of its line, after a latency decrease",
                 r.data && responses[name_entry[r.line]].data);
      count_case("response due before an older one of its line in the other class",
                 r.data != responses[name_entry[r.line]].data);
    end
    responses[entry]         = r;
    live[entry]              = 1'b1;
    shadow_generation[entry] = r.generation;
    shadow_line[entry]       = r.line;
    shadow_served[entry]     = !r.ack;
    if (!r.ack) begin
      name_entry[r.line]      = entry;
      name_generation[r.line] = r.generation;
    end
    live_count++;
    tracker_owner[r.tracker] = entry;
    slot_load[r.deadline_absolute] = slot_load.exists(r.deadline_absolute) ? slot_load[r.deadline_absolute] + 1 : 1;
    if (r.data)
      slot_data_load[r.deadline_absolute] =
        slot_data_load.exists(r.deadline_absolute) ? slot_data_load[r.deadline_absolute] + 1 : 1;
    if (r.data && !r.beyond)
      reads[port].push_back('{entry: entry, due: cycle + $urandom_range(memory_max, memory_min), stale: 1'b0});
    if (r.write)
      fills[port].push_back('{entry: entry, due: cycle + 1 + $urandom_range(fill_max), stale: 1'b0});
  endtask

  task automatic new_snoop(input int port);
    int          tag;
    int          named;
    logic [30:0] line;
    cx_message_t message;
    tag = -1;
    for (int i = 0; i < 256; i++)
      if (!snoops[(snoop_tag_next + i) % 256].held) begin
        tag = (snoop_tag_next + i) % 256;
        break;
      end
    if (tag < 0)
      return;
    snoop_tag_next = (tag + 1) % 256;
    line  = random_line(port);
    named = live_of(port);
    snoop_fence_valid[port]      <= 1'b0;
    snoop_fence_entry[port]      <= 9'($urandom);
    snoop_fence_generation[port] <= 1'($urandom);
    snoops[tag].fenced    = 1'b0;
    snoops[tag].directory = 1'b0;
    snoops[tag].created   = cycle;
    if (directory_percent > 0 && name_entry.exists(line) && chance(directory_percent)) begin
      snoops[tag].fenced           = 1'b1;
      snoops[tag].directory        = 1'b1;
      snoops[tag].named            = name_entry[line];
      snoops[tag].named_generation = name_generation[line];
    end else if (named >= 0 && chance(85)) begin
      // the line's response, or a reused entry with the same generation holding another line, or a stale name
      snoops[tag].fenced           = 1'b1;
      snoops[tag].named            = named;
      snoops[tag].named_generation = chance(85) ? shadow_generation[named] : !shadow_generation[named];
      if (chance(60))
        line = responses[named].line;
    end else if (chance(50)) begin
      snoops[tag].fenced           = 1'b1;
      snoops[tag].named            = $urandom_range(511);
      snoops[tag].named_generation = 1'($urandom);
    end
    if (snoops[tag].fenced) begin
      snoop_fence_valid[port]      <= 1'b1;
      snoop_fence_entry[port]      <= 9'(snoops[tag].named);
      snoop_fence_generation[port] <= snoops[tag].named_generation;
    end
    snoops[tag].line    = line;
    snoops[tag].code    = chance(90) ? CODE_BI_SNP_INV : CODE_BI_SNP_DATA;
    snoops[tag].held    = 1'b0;
    snoops[tag].offered = 1'b0;
    message      = '0;
    message.code = snoops[tag].code;
    message.tag  = {8'd0, 8'(tag)};
    message.line = line;
    snoop_valid[port]   <= 1'b1;
    snoop_message[port] <= message;
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // judging an offer

  function automatic logic [5:0] expected_code(input response_t r);
    return r.code;
  endfunction

  task automatic judge_response();
    int        entry;
    response_t r;
    entry = offer_tracker < 512 ? tracker_owner[offer_tracker] : -1;
    check("lost", entry >= 0 && entry < 512 && live[entry],
          $sformatf("offer of tracker %0d matches no live response", offer_tracker));
    if (!(entry >= 0 && entry < 512 && live[entry]))
      return;
    r = responses[entry];
    if (tracing())
      $display("%0d take entry %0d deadline %0d slot %0d late %0d skid %0d", take_cycle, entry, r.deadline, take_slot,
               take_late, take_from_skid);
    check("fields", offer_message.code == r.code && offer_message.meta == r.meta && offer_message.tag == r.tag &&
          offer_message.line == r.line && offer_has_data == r.data && offer_message.poison == (r.data && r.poison) &&
          offer_message.arrival == 10'(r.deadline),
          {$sformatf("entry %0d offered as code %02x meta %0d tag %04x line %08x data %0d poison %0d key %0d, ",
                     entry, offer_message.code, offer_message.meta, offer_message.tag, offer_message.line,
                     offer_has_data, offer_message.poison, offer_message.arrival),
           $sformatf("expected %02x %0d %04x %08x %0d %0d %0d", r.code, r.meta, r.tag, r.line, r.data,
                     r.data && r.poison, r.deadline)});
    if (r.data) begin
      check("zero line", offer_data_zero == r.beyond,
            $sformatf("entry %0d offered with zero line flag %0d", entry, offer_data_zero));
      data_pending = 2;
      data_entry   = entry;
      data_zero    = offer_data_zero;
      data_bits    = r.bits;
    end
    check("early", take_slot_absolute >= r.deadline_absolute,
          $sformatf("entry %0d taken in slot %0d before its slot %0d", entry, take_slot, r.deadline));
    check("late flag", take_late == (bad_expect_late ? 1'b1 : take_slot_absolute != r.deadline_absolute),
          $sformatf("entry %0d taken in slot %0d for slot %0d with late %0d", entry, take_slot, r.deadline, take_late));
    check("ready", r.ready >= 0 && r.ready <= take_cycle,
          $sformatf("entry %0d offered before it is ready", entry));
    if (r.fenced)
      check("acknowledgement fence", !fence_held_at_take[entry],
            $sformatf("BIConflictAck of entry %0d offered while entry %0d holds line %08x", entry, r.fence_entry,
                      r.fence_line));
    count_case("MemData with zero data", r.data && offer_message.poison && offer_data_zero);
    count_case("response taken from the skid", take_from_skid);
    if (!take_late) begin
      on_time_in_slot = on_time_slot == take_slot_absolute ? on_time_in_slot + 1 : 1;
      on_time_slot    = take_slot_absolute;
      count_case("two responses offered in one slot", on_time_in_slot == 2);
    end
    if (!r.offered) begin
      longint ready_by;
      responses[entry].offered     = 1'b1;
      responses[entry].first_offer = take_cycle;
      // Entries ready and allocated before the slot ahead of theirs began leave the calendar in deadline order,
      // and in allocation order within a slot.
      ready_by = slot_started[(r.deadline + 1023) % 1024];
      if (r.ready >= 0 && r.ready < ready_by && r.allocated < ready_by && !r.fenced &&
          slot_absolute - r.deadline_absolute < 400) begin
        check("deadline order", order_last < 0 || r.deadline_absolute > order_last_deadline ||
              (r.deadline_absolute == order_last_deadline && r.serial > order_last_serial),
              $sformatf("entry %0d (slot %0d, serial %0d) offered after one for slot +%0d serial %0d", entry,
                        r.deadline, r.serial, order_last_deadline - r.deadline_absolute, order_last_serial));
        order_last          = entry;
        order_last_deadline = r.deadline_absolute;
        order_last_serial   = r.serial;
        // with at most two responses of the slot, one of them with data, and nothing older still waiting
        if (light && slot_load[r.deadline_absolute] <= 2 && slot_data_load[r.deadline_absolute] <= 1 &&
            slot_backlog.exists(r.deadline_absolute) && slot_backlog[r.deadline_absolute] == 0)
          check("exact slot", take_slot_absolute == r.deadline_absolute,
                $sformatf("entry %0d, ready before its slot %0d, first offered %0d slots later", entry,
                          r.deadline, take_slot_absolute - r.deadline_absolute));
      end
    end
  endtask

  task automatic take_response();
    int entry;
    entry = offer_tracker < 512 ? tracker_owner[offer_tracker] : -1;
    if (!(entry >= 0 && entry < 512 && live[entry]))
      return;
    live[entry] = 1'b0;
    live_count--;
    tracker_owner[responses[entry].tracker] = -1;
  endtask

  task automatic judge_snoop();
    int tag;
    tag = int'(offer_snoop_message.tag[7:0]);
    check("snoop", snoops[tag].held && offer_snoop_message.line == snoops[tag].line &&
          offer_snoop_message.tag[15:8] == 0 && offer_snoop_message.code == snoops[tag].code &&
          offer_snoop_message.code[5:3] == CLASS_BISNP,
          $sformatf("snoop offer tag %0d code %0d line %08x matches no held snoop", tag, offer_snoop_message.code,
                    offer_snoop_message.line));
    if (snoops[tag].held && snoops[tag].fenced)
      early_seen += int'(snoop_fence_held_at_take);
    if (snoops[tag].held && snoops[tag].fenced)
      check("fence hold", !snoop_fence_held_at_take,
            $sformatf("snoop %0d for line %08x offered while entry %0d holds its response", tag, snoops[tag].line,
                      snoops[tag].named));
    if (snoops[tag].held && snoops[tag].directory)
      for (int entry = 0; entry < 512; entry++)
        if (live[entry] && !responses[entry].ack && responses[entry].line == snoops[tag].line &&
            responses[entry].allocated <= snoops[tag].created)
          check("line order", 1'b0,
                $sformatf("snoop %0d for line %08x offered while entry %0d (slot %0d), allocated before it, is still held",
                          tag, snoops[tag].line, entry, responses[entry].deadline));
    check("snoop key", (take_slot - int'(offer_snoop_message.arrival) + 1024) % 1024 < 512,
          $sformatf("snoop %0d offered with key %0d in slot %0d", tag, offer_snoop_message.arrival, take_slot));
    snoops[tag].offered = 1'b1;
  endtask

  // The packer's choice: the skid after a response take or in place of an empty offer stage, nothing for the slot
  // after the one being built, the snoop only when no response is shown
  task automatic decide_take();
    bit         skid;
    bit         response;
    bit         data;
    logic [9:0] deadline;
    bit         room;
    bit         take_response_now;
    bit         take_snoop_now;
    skid     = offer_take_before || !seen_present;
    response = !offer_take && (skid ? seen_skid_valid : seen_valid);
    data     = skid ? seen_skid_data : seen_data;
    deadline = skid ? seen_skid_deadline : seen_deadline;
    room     = seen_room[1] || (seen_room[0] && !offer_take_before);
    showing_response = response && room && deadline != tx_slot + 10'd1 && link_active;
    take_response_now = showing_response && take_enable && (data ? flit_room >= 5 : flit_room >= 1);
    take_snoop_now    = !showing_response && seen_snoop_valid && !snoop_take && !snoop_take_before && link_active &&
                        take_enable && snoop_take_enable && flit_room >= 1;
    offer_take_before <= offer_take;
    snoop_take_before <= snoop_take;
    offer_take <= take_response_now;
    snoop_take <= take_snoop_now;
    seen_valid         <= offer_valid;
    seen_present       <= offer_present;
    seen_deadline      <= offer_message.arrival;
    seen_data          <= offer_has_data;
    seen_skid_valid    <= skid_valid;
    seen_skid_deadline <= skid_deadline;
    seen_skid_data     <= skid_has_data;
    seen_snoop_valid   <= offer_snoop_valid;
    seen_room          <= offer_room;
    if (take_response_now || take_snoop_now) begin
      take_cycle         = cycle;
      take_slot_absolute = slot_absolute;
      take_slot          = int'(tx_slot);
      take_late          = take_response_now && deadline != tx_slot;
      take_from_skid     = take_response_now && skid;
      flit_room         -= take_response_now && data ? 5 : 1;
      busy_after_data    = take_response_now && data ? 2 : 0;
      count_case("take in consecutive cycles", offer_take || snoop_take);
    end
    if (take_response_now)
      for (int entry = 0; entry < 512; entry++)
        fence_held_at_take[entry] = live[entry] && responses[entry].fenced &&
                                    fence_holds(responses[entry].fence_entry, responses[entry].fence_generation,
                                                responses[entry].fence_line);
    if (take_snoop_now) begin
      automatic int tag = int'(offer_snoop_message.tag[7:0]);
      snoop_fence_held_at_take = snoops[tag].held && snoops[tag].fenced &&
                                 fence_holds(snoops[tag].named, snoops[tag].named_generation, snoops[tag].line);
    end
  endtask

  // A snoop whose fence has cleared must leave soon, counting only cycles in which no response is offered because
  // responses go first, and a late response must be found within one pass over the late responses that wait.
  task automatic watch();
    bit responding;
    int waiting;
    int queued;
    responding = showing_response;
    for (int tag = 0; tag < 256; tag++)
      if (snoops[tag].held) begin
        if (snoops[tag].fenced && (fence_holds(snoops[tag].named, snoops[tag].named_generation, snoops[tag].line) ||
                                   group_holds(snoops[tag].line))) begin
          snoops[tag].clear_since = -1;
          snoops[tag].clear_wait  = 0;
        end else if (snoops[tag].clear_since < 0) begin
          snoops[tag].clear_since = cycle;
          snoops[tag].clear_wait  = 0;
        end else if (!responding) begin
          snoops[tag].clear_wait++;
        end
        if (snoop_grace > 0 && snoops[tag].clear_since >= 0)
          // snoops leave one at a time in the order their fences cleared, each checked once more on the way
          check("fence clear", snoops[tag].clear_wait < snoop_grace + 8 * snoops_held || snoops[tag].offered,
                $sformatf("snoop %0d for line %08x waits %0d free cycles after its fence cleared", tag,
                          snoops[tag].line, snoops[tag].clear_wait));
      end
    waiting = 0;
    queued  = 0;
    for (int entry = 0; entry < 512; entry++)
      if (live[entry]) begin
        if (responses[entry].fenced) begin
          if (fence_holds(responses[entry].fence_entry, responses[entry].fence_generation,
                          responses[entry].fence_line))
            responses[entry].fence_clear = -1;
          else if (responses[entry].fence_clear < 0)
            responses[entry].fence_clear = cycle;
        end
        if (slot_absolute >= responses[entry].deadline_absolute) begin
          if (responses[entry].ready < 0 || responses[entry].fence_clear < 0)
            waiting++;
          else if (!responses[entry].offered)
            queued++;
        end
      end
    // each late entry that is not ready costs a read in a pass that takes turns with due work, and each ready one
    // ahead of this one an offer
    if (late_grace > 0)
      for (int entry = 0; entry < 512; entry++)
        if (live[entry] && !responses[entry].offered && responses[entry].ready >= 0 &&
            responses[entry].fence_clear >= 0 && slot_absolute >= responses[entry].deadline_absolute) begin
          longint since;
          since = responses[entry].ready > responses[entry].fence_clear ? responses[entry].ready :
                  responses[entry].fence_clear;
          if (slot_started[responses[entry].deadline] > since)
            since = slot_started[responses[entry].deadline];
          responses[entry].idle_wait = int'(cycle - since);
          check("late bound", responses[entry].idle_wait < late_grace + 8 * waiting + 16 * queued,
                $sformatf("entry %0d for slot %0d not offered %0d cycles after it was due and ready, %0d not ready, %0d queued",
                          entry, responses[entry].deadline, responses[entry].idle_wait, waiting, queued));
        end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // sequence

  bit     traffic;
  bit     resetting;
  longint link_down_until;
  int     expected_dropped;
  bit     dropped_expected;
  int     link_resets;
  bit     restart_pending;
  bit     slot_stepped;
  bit     slot_advanced;
  int     offers_taken;
  int     snoops_taken;
  int     late_taken;
  int     allocations;
  int     early_seen;
  int     early_reported;

  task automatic clear_shadow();
    for (int entry = 0; entry < 512; entry++)
      live[entry] = 1'b0;
    for (int t = 0; t < 512; t++)
      tracker_owner[t] = -1;
    for (int tag = 0; tag < 256; tag++)
      snoops[tag].held = 1'b0;
    live_count  = 0;
    snoops_held = 0;
    order_last  = -1;
    latency_history = '{0, 0};
    for (int p = 0; p < 2; p++) begin
      foreach (reads[p][i])
        reads[p][i].stale = 1'b1;
      fills[p].delete();
      op_valid[p] = 1'b0;
    end
    alloc_valid <= '0;
    snoop_valid <= '0;
  endtask

  always @(posedge clock) begin
    cycle++;

    if (!reset_n || resetting) begin
      // nothing is judged while a reset is held
      offer_take        <= 1'b0;
      snoop_take        <= 1'b0;
      offer_take_before <= 1'b0;
      snoop_take_before <= 1'b0;
      seen_valid        <= 1'b0;
      seen_present      <= 1'b0;
      seen_skid_valid   <= 1'b0;
      seen_snoop_valid  <= 1'b0;
      data_pending      = 0;
    end else begin
      // the line of the MemData taken before, half 0 at the first edge after its judgement and half 1 at the next
      if (data_pending != 0) begin
        automatic int           half = 2 - data_pending;
        automatic logic [255:0] value = data_zero ? 256'd0 : packer_read_data;
        check("data", value == data_bits[256*half +: 256],
              $sformatf("entry %0d: half %0d of its line reads %064x, expected %064x", data_entry, half, value,
                        data_bits[256*half +: 256]));
        data_pending--;
      end

      // -------- what happened at this edge: the take of the previous cycle first, which the offer stage shows now,
      // then this cycle's take, judged against the state before this edge's allocations
      if (snoop_take) begin
        judge_snoop();
        snoops[int'(offer_snoop_message.tag[7:0])].held = 1'b0;
        snoops_held--;
        snoops_taken++;
      end
      if (offer_take) begin
        judge_response();
        take_response();
        offers_taken++;
        if (take_late)
          late_taken++;
      end

      // a link reset drops what the scheduler holds, apart from the take that it releases in the reset cycle
      if (link_reset) begin
        expected_dropped = live_count + snoops_held;
        dropped_expected = 1'b1;
      end

      decide_take();

      for (int p = 0; p < 2; p++) begin
        if (alloc_valid[p] && alloc_ready[p] && link_active) begin
          record_allocation(p);
          allocations++;
          op_valid[p] = 1'b0;
          alloc_valid[p] <= 1'b0;
        end
        if (snoop_valid[p] && snoop_ready[p]) begin
          automatic int tag = int'(snoop_message[p].tag[7:0]);
          if (tracing())
            $display("%0d snoop %0d accepted port %0d fenced %0d named %0d/%0d line %08x", cycle, tag, p,
                     snoops[tag].fenced, snoops[tag].named, snoops[tag].named_generation, snoops[tag].line);
          count_case("snoop naming a live response of its line", snoops[tag].fenced &&
                fence_holds(snoops[tag].named, snoops[tag].named_generation, snoops[tag].line));
          count_case("snoop naming a reused entry, same generation, other line", snoops[tag].fenced &&
                live[snoops[tag].named] && shadow_generation[snoops[tag].named] == snoops[tag].named_generation &&
                shadow_line[snoops[tag].named] != snoops[tag].line);
          count_case("snoop naming a free entry or another generation", snoops[tag].fenced &&
                (!live[snoops[tag].named] || shadow_generation[snoops[tag].named] != snoops[tag].named_generation));
          snoops[tag].held        = 1'b1;
          snoops[tag].accepted    = cycle;
          snoops[tag].clear_since = -1;
          snoops_held++;
          snoop_valid[p] <= 1'b0;
        end
      end

      // the reset cancels the accepts of its own cycle too
      if (link_reset)
        clear_shadow();

      if (event_dropped) begin
        check("dropped count", dropped_expected && int'(dropped_count) == expected_dropped,
              $sformatf("link reset dropped %0d messages, %0d were held", dropped_count, expected_dropped));
        dropped_expected = 1'b0;
      end

      watch();

      if (event_early_snoop) begin
        early_reported++;
`ifndef SINGLE_ENTRY_FENCE
        if ($test$plusargs("trace_early"))
          $display("%0d early snoop reported: entry %0d/%0d line %07x released %0d live %0d gen %0d line %08x",
                   cycle, dut.audit_named, dut.audit_generation, dut.audit_line, dut.audit_released,
                   live[dut.audit_named], shadow_generation[dut.audit_named], shadow_line[dut.audit_named]);
`endif
      end

      // paths inside the scheduler that the checks above rely on being exercised
      count_case("snoop held again by a new allocation", dut.snoop_refenced);
      count_case("snoop found held when checked before its offer", dut.verify_checking && dut.verify_holds);
      count_case("acknowledgement held by its fence", dut.ev_checking &&
                 dut.fence_holds(dut.checked_status(dut.check_bypass_event), dut.check_free_event, dut.ev_aux[0],
                                 dut.ev_status.line));
      count_case("acknowledgement held again after its check", dut.refence_ev || dut.refence_n ||
            (dut.o_valid && dut.o_fenced && dut.renamed(dut.o_fence, dut.o_line)));
      count_case("row whose only entry is 511", dut.b_op == 1 && dut.b_future && dut.b_row_empty && dut.b_entry == 511);
      count_case("allocation into the due list at the walker", dut.b_op == 1 && dut.b_now);
      count_case("allocation past the walker, to the late list", dut.b_op == 1 && dut.b_past);
      count_case("entry reused from the free stack", dut.popping);
      count_case("entry freed straight to the banks", dut.free_to_present);
      count_case("allocation held for want of entries", |(alloc_valid & ~alloc_ready) && dut.available < 2);
      count_case("allocation held for want of read buffer lines", |(alloc_valid & ~alloc_ready) && !dut.line_any);
      count_case("admission closed", alloc_room != 2'b11 && dut.active);

      // read buffer lines in use, over the second half of the run
      if (buffer_run && traffic && cycle > cycles / 2) begin
        if (32 - int'(dut.lines_free) > lines_peak)
          lines_peak = 32 - int'(dut.lines_free);
        lines_sum += 32 - int'(dut.lines_free);
        lines_samples++;
      end
      count_case("late entry not ready, rotated", dut.ev_to_rotate);
`ifndef SINGLE_ENTRY_FENCE
      count_case("line group opened", dut.b_previous_holds && dut.group_hit == '0 && dut.group_free != '0);
      count_case("response joined its line's group", dut.group_hit != '0);
      count_case("drain started, every group in use", dut.overflow);
      count_case("snoop held by its line's group alone", (dut.verify_checking || dut.poll_checking) &&
                 dut.checked_ordered && !dut.fence_holds(dut.checked_status(dut.check_bypass_snoop),
                 dut.check_free_snoop, dut.verify_checking ?
                 dut.verify_held.named_generation : dut.poll_held.named_generation, dut.verify_checking ?
                 dut.verify_held.line : dut.poll_held.line));
`endif
      count_case("read data for another scheduler", read_valid && read_id[15:14] != SCHEDULER);
      count_case("read data after a reset, dropped", read_valid && read_id[15:14] == SCHEDULER && !write_accept[INDEX]);
    end

`ifndef SINGLE_ENTRY_FENCE
    if (tracing() && $test$plusargs("trace_group") && (dut.b_served || dut.release_response))
      $display("%0d   group: b_served %0d line %07x previous %0d/%0d holds %0d gone %0d occupancy %0d hit %02x free %0d member %0d release %0d/%0d member %0d line %07x valid %02x",
               cycle, dut.b_served, dut.b_line, dut.b_previous[9:1], dut.b_previous[0], dut.b_previous_holds,
               dut.b_previous_gone, dut.occupancy_data, dut.group_hit, dut.group_free, dut.b_member,
               dut.o_entry, dut.o_generation, dut.o_member && dut.release_response, dut.o_line, dut.group_valid);
    if (tracing() && $test$plusargs("trace_group"))
      for (int g = 0; g < 4; g++)
        if (dut.group_valid[g] && $test$plusargs("trace_group_all"))
          $display("%0d     group %0d line %07x first %0d/%0d count %0d", cycle, g, dut.group_line[g],
                   dut.group_first[g][9:1], dut.group_first[g][0], dut.group_count[g]);
`endif
    if (tracing() && $test$plusargs("trace_ev") && dut.ev_valid)
      $display("%0d   ev entry %0d kind %0d fenced %0d checked %0d checking %0d holds %0d aux %03x ready %0d decided %0d rotate %0d pending %0d late %0d/%0d pass %0d",
               cycle, dut.ev_entry, dut.ev_status.kind, dut.ev_fenced, dut.ev_checked, dut.ev_checking, dut.ev_holds,
               dut.ev_aux, dut.ev_ready, dut.ev_decided, dut.ev_to_rotate, dut.rotate_pending, dut.u_late.valid,
               dut.u_late.head, dut.late_pass);
    if (tracing() && $test$plusargs("trace_ev") && dut.ev_checking)
      $display("%0d   check status %09x bypass %0d free %0d shadow gen %0d line %08x", cycle, dut.checked_status(dut.check_bypass_event),
               dut.check_bypass_event, dut.check_free_event, dut.shadow_generation[dut.ev_aux[9:1]],
               dut.shadow_line[dut.ev_aux[9:1]]);
    if (tracing() && $test$plusargs("trace_snoop"))
      $display("%0d   snoops %04x queue %0d/%0d head %0d turn %0d verify %0d/%0d poll %0d/%0d slot %0d offer %0d/%0d show %0d/%0d o %0d due %0d free %0d",
               cycle, dut.snoop_state, dut.queue_write, dut.queue_read, dut.queue_slot, dut.head_turn,
               dut.verify_issue, dut.verify_checking, dut.poll_issue, dut.poll_checking, dut.poll_slot,
               dut.snoop_offer_valid, dut.snoop_offer_slot, offer_valid, offer_snoop_valid, dut.o_valid, showing_response,
               dut.freeing_count);
    if (tracing() && $test$plusargs("trace_poll") && dut.poll_checking)
      $display("%0d   poll result slot %0d clear %0d status %09x free %0d bypass %0d want gen %0d line %07x state %0d push_accept %0d",
               cycle, dut.poll_held_slot, dut.poll_clear, dut.checked_status(dut.check_bypass_snoop), dut.check_free_snoop,
               dut.check_bypass_snoop,
               dut.poll_held.named_generation, dut.poll_held.line, dut.snoop_state[dut.poll_held_slot],
               dut.queue_push_accept);
    if (tracing() && $test$plusargs("trace_inside"))
      $display("%0d   op %0d walked %0d slot_now %0d due %0d/%0d/%0d late %0d/%0d pick %0d rd %0d%0d ev %0d/%0d n %0d/%0d/%0d/%0d o %0d/%0d release %0d/%0d read %0d filled %08x",
               cycle, dut.op, dut.walked, dut.tx_slot, dut.u_due.valid, dut.u_due.head, dut.due_head_deadline,
               dut.u_late.valid, dut.u_late.head, dut.pick, dut.asked_valid | dut.held_valid, dut.payload_valid, dut.ev_valid, dut.ev_entry,
               dut.n_valid, dut.n_entry, dut.n_zero, dut.n_line_index, dut.o_valid, dut.o_entry,
               dut.line_release, dut.line_release_index, packer_read_enable, dut.line_filled);

    for (int c = 0; c < 2; c++)
      if (latency_pending[c] && cycle > latency_changed_at[c]) begin
        latency_pending[c] = 1'b0;
        latency_before[c]  = latency_now[c];
        latency_now[c]     = latency_pending_value[c];
        latency_change[c]  = (int'(tx_slot) - 1 + 1024) % 1024;
        latency_history[c] = 1'b1;
        latency_history_end[c] = slot_absolute + 255;
      end

    // -------- packer: TX slots, sent to the scheduler a cycle ahead
    tx_slot             <= tx_slot_ahead;
    tx_slot_start       <= tx_slot_start_ahead;
    tx_slot_start_ahead <= 1'b0;
    slot_advanced = slot_stepped;
    slot_stepped  = 1'b0;
    if (restart_pending) begin
      // like the packer, the first slot after the link comes up starts with its new number
      restart_pending = 1'b0;
      slot_left       = 11;
      slot_stepped    = 1'b1;
      link_active         <= 1'b1;
      tx_slot_ahead       <= 10'($urandom);
      tx_slot_start_ahead <= 1'b1;
    end else if (--slot_left <= 0) begin
      // no slot starts while the link is down
      slot_phase   = (slot_phase + 1) % 3;
      slot_left    = slot_phase == 1 ? 10 : 11;
      slot_stepped = 1'b1;
      tx_slot_ahead       <= tx_slot_ahead + 10'd1;
      tx_slot_start_ahead <= link_active;
    end
    // the slot stepped at the previous edge is the packer's from this one
    if (slot_advanced) begin
      slot_absolute++;
      slot_started[int'(tx_slot_ahead)] = cycle + 1;
      begin
        automatic int older = 0;
        for (int entry = 0; entry < 512; entry++)
          if (live[entry] && responses[entry].deadline_absolute < slot_absolute)
            older++;
        slot_backlog[slot_absolute] = older;
      end
      if (tracing())
        $display("%0d slot %0d starts", cycle + 1, tx_slot_ahead);
      flit_room = slot_capacity;
    end
    if (busy_after_data > 0) begin
      busy_after_data--;
      take_enable <= 1'b0;
    end else begin
      take_enable <= chance(take_percent);
    end
    snoop_take_enable <= chance(snoop_take_percent);

    // -------- memory: read data in bank order, and other schedulers' reads between them
    read_valid <= 1'b0;
    if (cycle - last_read >= read_gap) begin
      automatic int port = $urandom_range(1);
      if (reads[port].size() == 0 || reads[port][0].due > cycle)
        port = 1 - port;
      if (reads[port].size() != 0 && reads[port][0].due <= cycle) begin
        automatic pending_t     head = reads[port].pop_front();
        automatic logic [511:0] bits;
        automatic logic         poison = chance(5);
        for (int i = 0; i < 16; i++)
          bits[32*i +: 32] = $urandom;
        read_valid  <= 1'b1;
        read_id     <= {SCHEDULER, 1'(port), 4'($urandom), 9'(head.entry)};
        read_data   <= bits;
        read_poison <= poison;
        if (!head.stale && live[head.entry]) begin
          responses[head.entry].bits   = bits;
          responses[head.entry].poison = poison;
          // the sampling edge is the next one, and the buffer takes four cycles
          responses[head.entry].ready  = cycle + 6;
        end
        last_read = cycle;
        read_gap  = 4 + $urandom_range(4);
      end else if (chance(foreign_percent)) begin
        automatic logic [1:0] other = 2'($urandom_range(3));
        if (other != SCHEDULER) begin
          for (int i = 0; i < 16; i++)
            read_data[32*i +: 32] <= $urandom;
          read_valid  <= 1'b1;
          read_id     <= {other, 5'($urandom), 9'($urandom)};
          read_poison <= 1'b0;
          last_read   = cycle;
          read_gap    = 4 + $urandom_range(4);
        end
      end
    end

    // -------- memory: write acceptances in bank order, one a cycle a bank
    fill_valid <= '0;
    for (int p = 0; p < 2; p++)
      if (fills[p].size() != 0 && fills[p][0].due <= cycle && chance(70)) begin
        automatic int which = 0;
        if (bad_fill_order && fills[p].size() > 1)
          which = 1;
        fill_valid[p] <= 1'b1;
        fill_entry[p] <= 9'(fills[p][which].entry);
        if (live[fills[p][which].entry])
          responses[fills[p][which].entry].ready = cycle + 1;
        fills[p].delete(which);
      end

    // -------- banks: new allocations and snoops, held until taken
    if (reset_n && !resetting && traffic && link_active) begin
      for (int p = 0; p < 2; p++) begin
        if (!op_valid[p] && chance(alloc_percent) && (!honour_room || alloc_room[p]))
          new_operation(p);
        if (!snoop_valid[p] && chance(snoop_percent))
          new_snoop(p);
      end

      // latency changes, in the middle of a flit so that the RX flit they apply from is certain
      if (latency_period > 0 && $urandom_range(latency_period - 1) == 0 && slot_left >= 4 && slot_left <= 8 &&
          cycle > link_down_until) begin
        for (int c = 0; c < 2; c++)
          if (chance(60)) begin
            automatic int value = $urandom_range(latency_high, c ? FLOOR_DRS : FLOOR_NDR);
            if (value < latency_low)
              value = latency_low;
            if (value != latency_now[c] && cycle - latency_changed_at[c] > 64 * 11 && !latency_pending[c]) begin
              // the scheduler sees the new value at the next edge and uses it from the one after
              latency_pending[c]       = 1'b1;
              latency_pending_value[c] = value;
              latency_changed_at[c]    = cycle;
              if (c == 0)
                latency_ndr <= 10'(value);
              else
                latency_drs <= 10'(value);
            end
          end
      end
    end
  end

  // ------------------------------------------------------------------------------------------------------------
  // main sequence

  task automatic link_restart();
    // the link leaves the active state, then trains again and the packer numbers TX flits afresh
    link_reset <= 1'b1;
    link_active <= 1'b0;
    @(posedge clock);
    link_reset <= 1'b0;
    repeat ($urandom_range(1100, 1300)) @(posedge clock);
    restart_pending = 1'b1;
    // the scheduler takes up the new flit numbers at the first slot start, and latency changes wait for that
    link_down_until = cycle + 40;
    link_resets++;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("trace_from=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_to=%d", trace_to)) trace_to = -1;
    void'($urandom(seed));

    alloc_percent      = 10;
    data_percent       = 45;
    write_percent      = 25;
    ack_percent        = 8;
    beyond_percent     = 5;
    old_percent        = 5;
    overdue_percent    = 0;
    snoop_percent      = 3;
    take_percent       = 85;
    snoop_take_percent = 100;
    line_reuse_percent = 50;
    slot_capacity      = 15;
    latency_low        = FLOOR_NDR;
    latency_high       = 40;
    latency_period     = 600;
    memory_min         = 20;
    memory_max         = 120;
    fill_max           = 20;
    link_reset_period  = 0;
    core_reset_at      = 0;
    foreign_percent    = 10;
    light              = 1'b0;
    buffer_run         = 1'b0;
    honour_room        = 1'b1;
    snoop_grace        = 0;
    directory_percent  = 0;
    hot_lines          = 8;
    late_grace         = 0;
    bad_fill_order     = $test$plusargs("bad_fill_order");
    bad_expect_late    = $test$plusargs("bad_expect_late");
    bad_stray_read     = $test$plusargs("bad_stray_read");

    case (test_name)
      "light": begin
        // few responses a slot and a packer that takes everything: each one is offered in its own slot
        alloc_percent  = 3;
        snoop_percent  = 1;
        take_percent   = 100;
        old_percent    = 0;
        memory_max     = 40;
        fill_max       = 10;
        latency_low    = 10;
        light          = 1'b1;
        snoop_grace    = 60;
        late_grace     = 60;
      end
      "random": ;
      "fence": begin
        // snoops and acknowledgements naming live, reused and free entries of a few lines
        alloc_percent = 8;
        ack_percent   = 25;
        snoop_percent = 4;
        take_percent  = 100;
        snoop_grace   = 60;
      end
      "pressure": begin
        // long latencies fill the entries and the read buffer lines
        alloc_percent = 60;
        latency_low   = 300;
        latency_high  = 937;
        memory_max    = 400;
        take_percent  = 60;
        slot_capacity = 8;
      end
      "full": begin
        // the banks ignore admission, so allocations wait for entries and read buffer lines
        alloc_percent = 60;
        data_percent  = 10;
        latency_low   = 200;
        latency_high  = 600;
        memory_max    = 300;
        honour_room   = 1'b0;
        directory_percent = 50;
      end
      "refence": begin
        // snoops wait long in the offer stage while their named entries are used again for the same lines
        alloc_percent      = 10;
        ack_percent        = 20;
        snoop_percent      = 4;
        snoop_take_percent = 10;
        line_reuse_percent = 95;
        latency_high       = 12;
        take_percent       = 100;
      end
      "order": begin
        // snoops name their line's last response while latency changes and the two classes put an older
        // response of the line behind a newer one
        alloc_percent      = 10;
        data_percent       = 55;
        write_percent      = 15;
        ack_percent        = 10;
        snoop_percent      = 4;
        line_reuse_percent = 95;
        latency_high       = 60;
        latency_period     = 150;
        take_percent       = 100;
        directory_percent  = 80;
        snoop_grace        = 60;
      end
      "order_groups": begin
        // the same on one line a bank, so that the groups never run out and no drain covers for them
        alloc_percent      = 2;
        data_percent       = 55;
        write_percent      = 15;
        ack_percent        = 10;
        snoop_percent      = 3;
        line_reuse_percent = 90;
        hot_lines          = 1;
        latency_high       = 30;
        latency_period     = 150;
        take_percent       = 100;
        directory_percent  = 80;
        snoop_grace        = 60;
      end
      "overdue": begin
        // responses of requests held over a turn of the calendar, among late and on-time ones
        overdue_percent = 20;
        old_percent     = 20;
        take_percent    = 100;
        late_grace      = 40;
      end
      "late": begin
        // slow memory and old arrivals: most responses are late
        alloc_percent = 25;
        old_percent   = 40;
        memory_min    = 100;
        memory_max    = 600;
        fill_max      = 200;
        take_percent  = 100;
        late_grace    = 40;
      end
      "link_reset": begin
        link_reset_period = 6000;
        snoop_percent     = 10;
      end
      "buffer": begin
        // reads only at 300 slots (64 us), as fast as admission allows: the lines in use settle where the room
        // closes, 22 of 32
        alloc_percent      = 60;
        data_percent       = 100;
        write_percent      = 0;
        ack_percent        = 0;
        beyond_percent     = 0;
        old_percent        = 0;
        snoop_percent      = 0;
        latency_low        = 300;
        latency_high       = 300;
        latency_period     = 0;
        memory_min         = 20;
        memory_max         = 60;
        take_percent       = 100;
        buffer_run         = 1'b1;
      end
      "core_reset": begin
        core_reset_at = cycles / 2;
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $finish;
      end
    endcase

    // reset state
    reset_n       = 1'b0;
    link_reset    = 1'b0;
    link_active   = 1'b1;
    latency_now[0] = latency_low > FLOOR_NDR ? latency_low : FLOOR_NDR;
    latency_now[1] = latency_low > FLOOR_DRS ? latency_low : FLOOR_DRS;
    latency_ndr   = 10'(latency_now[0]);
    latency_drs   = 10'(latency_now[1]);
    latency_history = '{0, 0};
    latency_changed_at = '{0, 0};
    alloc_valid   = '0;
    alloc_message = '0;
    alloc_tracker = '0;
    alloc_ready_now = '0;
    alloc_overdue   = '0;
    alloc_fence_valid = '0;
    alloc_fence_entry = '0;
    alloc_fence_generation = '0;
    fill_valid    = '0;
    fill_entry    = '0;
    snoop_valid   = '0;
    snoop_message = '0;
    snoop_fence_valid = '0;
    snoop_fence_entry = '0;
    snoop_fence_generation = '0;
    read_valid    = 1'b0;
    read_id       = '0;
    read_data     = '0;
    read_poison   = 1'b0;
    data_pending  = 0;
    tx_slot       = 10'($urandom);
    tx_slot_start = 1'b0;
    tx_slot_ahead = tx_slot;
    tx_slot_start_ahead = 1'b0;
    offer_take    = 1'b0;
    snoop_take    = 1'b0;
    offer_take_before = 1'b0;
    snoop_take_before = 1'b0;
    seen_valid    = 1'b0;
    seen_present  = 1'b0;
    seen_skid_valid = 1'b0;
    seen_snoop_valid = 1'b0;
    seen_room     = 2'b11;
    on_time_slot  = -1;
    slot_left     = 11;
    slot_phase    = 0;
    flit_room     = slot_capacity;
    take_enable   = 1'b0;
    traffic       = 1'b0;
    resetting     = 1'b0;
    restart_pending = 1'b0;
    slot_stepped  = 1'b0;
    last_read     = 0;
    read_gap      = 4;
    foreach (slot_started[s])
      slot_started[s] = 0;
    for (int s = 0; s < 256; s++)
      snoops[s].held = 1'b0;
    clear_shadow();
    repeat (5) @(posedge clock);
    reset_n = 1'b1;

    // an allocation presented in the first cycle after the reset waits for the sweep, and latency changes wait for
    // the first slot after it
    @(posedge clock);
    traffic = 1'b1;
    link_down_until = cycle + 1100;

    for (int c = 0; c < cycles; c++) begin
      @(posedge clock);
      if (link_reset_period > 0 && c % link_reset_period == link_reset_period - 1)
        link_restart();
      if (core_reset_at > 0 && c == core_reset_at) begin
        resetting = 1'b1;
        reset_n <= 1'b0;
        repeat (3) @(posedge clock);
        clear_shadow();
        reset_n <= 1'b1;
        resetting = 1'b0;
        link_down_until = cycle + 1100;
      end
    end

    // drain: no new work, and every response and snoop must leave
    traffic = 1'b0;
    take_percent = 100;
    snoop_take_percent = 100;
    slot_capacity = 15;
    begin
      automatic int waited = 0;
      while ((live_count != 0 || snoops_held != 0) && waited < 1200 * 11) begin
        @(posedge clock);
        waited++;
      end
    end
    check("drain", live_count == 0 && snoops_held == 0,
          $sformatf("%0d responses and %0d snoops never left", live_count, snoops_held));
`ifndef SINGLE_ENTRY_FENCE
    if (live_count != 0 || snoops_held != 0)
      for (int g = 0; g < 4; g++)
        if (dut.group_valid[g])
          $display("  group %0d line %07x first %0d/%0d count %0d", g, dut.group_line[g], dut.group_first[g][9:1],
                   dut.group_first[g][0], dut.group_count[g]);
`endif
    for (int entry = 0; entry < 512; entry++)
      if (live[entry])
        $display("  held entry %0d code %02x line %08x slot %0d ready %0d fenced %0d", entry, responses[entry].code,
                 responses[entry].line, responses[entry].deadline, responses[entry].ready, responses[entry].fenced);

    // every snoop that left while its named entry held the response is reported once, and no other
    check("early report", early_reported == early_seen,
          $sformatf("%0d early snoops reported, %0d seen", early_reported, early_seen));

    $display("%s seed %0d: %0d allocations, %0d responses taken (%0d late), %0d snoops, %0d link resets",
             test_name, seed, allocations, offers_taken, late_taken, snoops_taken, link_resets);
    $display("%s seed %0d: %0d early snoops seen, %0d reported", test_name, seed, early_seen, early_reported);
    if (buffer_run) begin
      // the derived figure: at most ten reads are admitted after the room closes, so 22 lines stay in use
      check("read buffer lines", lines_samples > 0 && lines_peak >= 22 && lines_sum >= 22 * lines_samples,
            $sformatf("read buffer lines in use: peak %0d, mean %0.1f, expected 22 or more", lines_peak,
                      real'(lines_sum) / real'(lines_samples)));
      $display("%s seed %0d: read buffer lines in use peak %0d, mean %0.2f, %0d reads in %0d cycles", test_name,
               seed, lines_peak, real'(lines_sum) / real'(lines_samples), allocations, cycles);
    end
    foreach (check_count[name])
      $display("  check %-22s %8d%s", name, check_count[name],
               fail_count.exists(name) ? $sformatf("  FAILED %0d", fail_count[name]) : "");
    foreach (cover_count[name])
      $display("  cover %-58s %8d", name, cover_count[name]);
    if (errors == 0 && allocations > 0)
      $display("PASS %s seed %0d", test_name, seed);
    else
      $display("FAIL %s seed %0d: %0d errors", test_name, seed, errors);
    $finish;
  end

endmodule
