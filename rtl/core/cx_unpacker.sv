// Flit unpacker and the three host-to-device class queues
//
// We parse each received word as it arrives, two slots a cycle, and write the messages found into the class
// queues behind their committed tails. rx_flit_good then commits the flit's messages and rx_flit_drop takes them
// back, so the tracker sees a message only after its flit's CRC has passed. A malformed slot stops the parse of
// its flit and the messages before it stand. Each pop of a head returns one credit to the link. The Req and RwD
// heads are marked overdue once they are 961 RX flits old, which their 10-bit arrival cannot show.
module cx_unpacker
  import cx_pkg::*;
(
  input  logic         clock,
  input  logic         reset_n,
  input  logic         link_active,

  // received flits from the link
  input  logic         rx_word_valid,
  input  logic [2:0]   rx_word_index,
  input  logic [255:0] rx_word_data,
  input  logic [11:0]  rx_word_flit,
  input  logic         rx_flit_good,
  input  logic         rx_flit_drop,
  input  logic [11:0]  rx_flit_number,
  output logic [2:0]   credit_return,

  // class queue heads to the tracker
  output logic         req_valid,
  output cx_message_t  req_message,
  output logic         req_overdue,
  input  logic         req_pop,
  output logic         rwd_valid,
  output cx_message_t  rwd_message,
  output logic         rwd_overdue,
  output logic [511:0] rwd_data,
  input  logic         rwd_pop,
  output logic         birsp_valid,
  output cx_message_t  birsp_message,
  input  logic         birsp_pop,

  // events
  output logic         event_malformed,
  output logic         event_flush,
  output logic [7:0]   flushed_messages
);

  localparam int REQ_DEPTH   = 64;
  localparam int RWD_DEPTH   = 32;
  localparam int BIRSP_DEPTH = 32;

  localparam int REQ_WIDTH   = 60;
  localparam int RWD_WIDTH   = 125;
  localparam int BIRSP_WIDTH = 60;

  typedef enum logic [2:0] {
    SLOT_SKIP,
    SLOT_DATA,
    SLOT_REQ,
    SLOT_RWD,
    SLOT_BIRSP,
    SLOT_BAD
  } slot_kind_t;

  typedef struct packed {
    slot_kind_t kind;
    logic       data_header;
    logic [1:0] quarter;
    logic [2:0] left;
    logic       stop;
  } slot_result_t;

  // Slot classification. A slot that follows a stop is skipped, data slots come next, then code 0 is empty.
  function automatic slot_result_t parse_slot(input logic [127:0] slot, input logic [3:0] index,
                                              input logic [2:0] left, input logic stop);
    slot_result_t result;
    logic [5:0] code;
    logic       known;
    logic       with_data;

    code      = slot[5:0];
    known     = code inside {CODE_MEM_RD, CODE_MEM_INV, CODE_MEM_WR, CODE_MEM_WR_PTL, CODE_BI_CONFLICT,
                             CODE_BI_RSP_I, CODE_BI_RSP_S};
    with_data = code == CODE_MEM_WR || code == CODE_MEM_WR_PTL;

    result.kind        = SLOT_SKIP;
    result.data_header = 1'b0;
    result.quarter     = 2'(3'd4 - left);
    result.left        = left;
    result.stop        = stop;

    if (stop)
      result.kind = SLOT_SKIP;
    else if (left != 3'd0) begin
      result.kind = SLOT_DATA;
      result.left = left - 3'd1;
    end else if (code == 6'd0)
      result.kind = SLOT_SKIP;
    else if (!known || slot[7:6] == 2'd3 || (with_data && index > 4'd10)) begin
      result.kind = SLOT_BAD;
      result.stop = 1'b1;
    end else begin
      unique case (code[5:3])
        CLASS_REQ: result.kind = SLOT_REQ;
        CLASS_RWD: result.kind = SLOT_RWD;
        default:   result.kind = SLOT_BIRSP;
      endcase
      result.data_header = with_data;
      if (with_data)
        result.left = 3'd4;
    end
    return result;
  endfunction

  // Queue entries without the constant parts of the code
  function automatic logic [REQ_WIDTH-1:0] header_entry(input logic [127:0] slot, input logic [9:0] arrival);
    return {arrival, slot[62:32], slot[31:16], slot[7:6], slot[0]};
  endfunction

  function automatic logic [RWD_WIDTH-1:0] write_entry(input logic [127:0] slot, input logic [9:0] arrival);
    logic [63:0] byte_enable;
    byte_enable = slot[5:0] == CODE_MEM_WR_PTL ? slot[127:64] : 64'd0;
    return {arrival, byte_enable, slot[62:32], slot[31:16], slot[7:6], slot[1:0]};
  endfunction

  // Input register
  logic         active;
  logic         active_last;
  logic         w_valid;
  logic [2:0]   w_index;
  logic [255:0] w_data;
  logic [11:0]  w_flit;
  logic         f_good;
  logic         f_drop;
  logic [11:0]  f_number;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      active      <= 1'b0;
      active_last <= 1'b0;
      w_valid     <= 1'b0;
      w_index     <= '0;
      w_flit      <= '0;
      f_good      <= 1'b0;
      f_drop      <= 1'b0;
      f_number    <= '0;
    end else begin
      active      <= link_active;
      active_last <= active;
      w_valid     <= rx_word_valid;
      w_index     <= rx_word_index;
      w_flit      <= rx_word_flit;
      f_good      <= rx_flit_good;
      f_drop      <= rx_flit_drop;
      f_number    <= rx_flit_number;
    end

  always_ff @(posedge clock)
    w_data <= rx_word_data;

  // Parse state of the flit in progress
  logic [63:0] previous_top;
  logic [2:0]  data_left;
  logic        stopped;
  logic        malformed;
  logic        overflow;
  logic [9:0]  arrival;
  logic [4:0]  data_entry;

  // Word c holds the last 8 bytes of slot 2c-1 in its low 64 bits and slot 2c above them
  logic         first_word;
  logic [127:0] slot_a;
  logic [127:0] slot_b;
  logic [9:0]   arrival_now;
  slot_result_t result_a;
  slot_result_t result_b;

  assign first_word  = w_index == 3'd0;
  assign slot_a      = {w_data[63:0], previous_top};
  assign slot_b      = w_data[191:64];
  assign arrival_now = first_word ? w_flit[9:0] : arrival;

  always_comb begin
    slot_result_t skipped;
    skipped.kind        = SLOT_SKIP;
    skipped.data_header = 1'b0;
    skipped.quarter     = 2'd0;
    skipped.left        = first_word ? 3'd0 : data_left;
    skipped.stop        = first_word ? 1'b0 : stopped;

    result_a = first_word ? skipped : parse_slot(slot_a, {w_index, 1'b0} - 4'd1, data_left, stopped);
    result_b = parse_slot(slot_b, {w_index, 1'b0}, result_a.left, result_a.stop);
  end

  // Queue writes in slot order, with room checked against the uncommitted tail
  logic [2:0] room_one;
  logic [2:0] room_two;
  logic       a_message;
  logic       b_message;
  logic [2:0] a_class;
  logic [2:0] b_class;
  logic       a_over;
  logic       b_over;
  logic       a_take;
  logic       b_take;
  logic [2:0] a_write;
  logic [2:0] b_write;
  logic       rebase;
  logic       commit;
  logic       clear;

  assign rebase = f_drop;
  assign commit = f_good;
  assign clear  = !active;

  always_comb begin
    a_message = w_valid && result_a.kind inside {SLOT_REQ, SLOT_RWD, SLOT_BIRSP};
    b_message = w_valid && result_b.kind inside {SLOT_REQ, SLOT_RWD, SLOT_BIRSP};
    a_class   = {result_a.kind == SLOT_BIRSP, result_a.kind == SLOT_RWD, result_a.kind == SLOT_REQ};
    b_class   = {result_b.kind == SLOT_BIRSP, result_b.kind == SLOT_RWD, result_b.kind == SLOT_REQ};

    a_over = a_message && (a_class & room_one) == 3'd0;
    a_take = a_message && !a_over;
    b_over = b_message && !a_over &&
             (a_take && a_class == b_class ? (b_class & room_two) == 3'd0 : (b_class & room_one) == 3'd0);
    b_take = b_message && !a_over && !b_over;

    a_write = a_take ? a_class : 3'd0;
    b_write = b_take ? b_class : 3'd0;
  end

  // Class queues
  logic [REQ_WIDTH-1:0]   req_head;
  logic [RWD_WIDTH-1:0]   rwd_head;
  logic [BIRSP_WIDTH-1:0] birsp_head;
  logic                   rwd_queue_valid;
  logic                   rwd_advance;
  logic [4:0]             rwd_a_position;
  logic [4:0]             rwd_b_position;
  logic [4:0]             rwd_head_position;
  logic [6:0]             req_count;
  logic [5:0]             rwd_count;
  logic [15:0]            req_written;
  logic [15:0]            req_read;
  logic [15:0]            rwd_written;
  logic [15:0]            rwd_read;

  cx_unpacker_queue #(.WIDTH(REQ_WIDTH), .DEPTH(REQ_DEPTH), .COUNT_WIDTH(16)) req_queue (
    .clock           (clock),
    .reset_n         (reset_n),
    .clear           (clear),
    .rebase          (rebase),
    .commit          (commit),
    .a_write         (a_write[0]),
    .a_entry         (header_entry(slot_a, arrival_now)),
    .b_write         (b_write[0]),
    .b_entry         (header_entry(slot_b, arrival_now)),
    .a_position      (),
    .b_position      (),
    .room_one        (room_one[0]),
    .room_two        (room_two[0]),
    .head_valid      (req_valid),
    .head_entry      (req_head),
    .head_position   (),
    .pop             (req_pop),
    .committed_count (req_count),
    .write_count     (req_written),
    .read_count      (req_read)
  );

  cx_unpacker_queue #(.WIDTH(RWD_WIDTH), .DEPTH(RWD_DEPTH), .COUNT_WIDTH(16)) rwd_queue (
    .clock           (clock),
    .reset_n         (reset_n),
    .clear           (clear),
    .rebase          (rebase),
    .commit          (commit),
    .a_write         (a_write[1]),
    .a_entry         (write_entry(slot_a, arrival_now)),
    .b_write         (b_write[1]),
    .b_entry         (write_entry(slot_b, arrival_now)),
    .a_position      (rwd_a_position),
    .b_position      (rwd_b_position),
    .room_one        (room_one[1]),
    .room_two        (room_two[1]),
    .head_valid      (rwd_queue_valid),
    .head_entry      (rwd_head),
    .head_position   (rwd_head_position),
    .pop             (rwd_advance),
    .committed_count (rwd_count),
    .write_count     (rwd_written),
    .read_count      (rwd_read)
  );

  cx_unpacker_queue #(.WIDTH(BIRSP_WIDTH), .DEPTH(BIRSP_DEPTH)) birsp_queue (
    .clock           (clock),
    .reset_n         (reset_n),
    .clear           (clear),
    .rebase          (rebase),
    .commit          (commit),
    .a_write         (a_write[2]),
    .a_entry         (header_entry(slot_a, arrival_now)),
    .b_write         (b_write[2]),
    .b_entry         (header_entry(slot_b, arrival_now)),
    .a_position      (),
    .b_position      (),
    .room_one        (room_one[2]),
    .room_two        (room_two[2]),
    .head_valid      (birsp_valid),
    .head_entry      (birsp_head),
    .head_position   (),
    .pop             (birsp_pop),
    .committed_count (),
    .write_count     (),
    .read_count      ()
  );

  // Write data. Row 2e of the data memory holds quarters 1 and 0 of RwD entry e, row 2e+1 quarters 3 and 2.
  // A row is written when its odd quarter arrives. An odd quarter in slot B has its partner in slot A, and one in
  // slot A has it in slot B of the word before, which waits in held_slot.
  logic [4:0]   a_data_entry;
  logic [4:0]   b_data_entry;
  logic [4:0]   data_entry_next;
  logic         a_data;
  logic         b_data;
  logic [127:0] held_slot;
  logic         row_write;
  logic [5:0]   row_write_address;
  logic [255:0] row_write_data;

  assign a_data_entry = data_entry;
  assign b_data_entry = a_take && result_a.data_header ? rwd_a_position : data_entry;
  assign a_data       = w_valid && result_a.kind == SLOT_DATA && !a_over;
  assign b_data       = w_valid && result_b.kind == SLOT_DATA && !a_over;

  always_comb begin
    data_entry_next = data_entry;
    if (a_take && result_a.data_header)
      data_entry_next = rwd_a_position;
    if (b_take && result_b.data_header)
      data_entry_next = rwd_b_position;

    row_write         = 1'b0;
    row_write_address = {a_data_entry, result_a.quarter[1]};
    row_write_data    = {slot_a, held_slot};
    if (a_data && result_a.quarter[0])
      row_write = 1'b1;
    else if (b_data && result_b.quarter[0]) begin
      row_write         = 1'b1;
      row_write_address = {b_data_entry, result_b.quarter[1]};
      row_write_data    = {slot_b, slot_a};
    end
  end

  always_ff @(posedge clock)
    if (b_data && !result_b.quarter[0])
      held_slot <= slot_b;

  // The fetch reads both rows of a message, which never share a cycle with a write of the same rows: rows are
  // written only for uncommitted entries, and fetched only for committed ones.
  logic         row_read;
  logic [5:0]   row_read_address;
  logic [255:0] row_read_data;

  cx_sram_1r1w #(
    .WIDTH           (256),
    .DEPTH           (2 * RWD_DEPTH),
    .OUTPUT_REGISTER (1'b0)
  ) rwd_data_memory (
    .clock         (clock),
    .write_enable  (row_write),
    .write_address (row_write_address),
    .write_data    (row_write_data),
    .read_enable   (row_read),
    .read_address  (row_read_address),
    .read_data     (row_read_data)
  );

  // RwD head register. A message with data is fetched in three cycles: row 0 is read, row 1 is read once the
  // head register is free, then the message is loaded. BIConflict loads in one.
  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_LOW,
    FETCH_HIGH
  } fetch_t;

  fetch_t                 fetch;
  logic                   head_free;
  logic                   head_with_data;
  logic [255:0]           low_half;
  logic [RWD_WIDTH-1:0]   rwd_entry_held;

  assign head_free      = !rwd_valid || rwd_pop;
  assign head_with_data = !rwd_head[1];

  always_comb begin
    row_read         = 1'b0;
    row_read_address = {rwd_head_position, 1'b0};
    rwd_advance      = 1'b0;
    unique case (fetch)
      FETCH_IDLE:
        if (rwd_queue_valid && head_with_data)
          row_read = 1'b1;
        else if (rwd_queue_valid && head_free)
          rwd_advance = 1'b1;
      FETCH_LOW: begin
        row_read_address = {rwd_head_position, 1'b1};
        row_read         = head_free;
      end
      default:
        rwd_advance = 1'b1;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      fetch     <= FETCH_IDLE;
      rwd_valid <= 1'b0;
    end else if (clear) begin
      fetch     <= FETCH_IDLE;
      rwd_valid <= 1'b0;
    end else begin
      if (rwd_pop)
        rwd_valid <= 1'b0;
      if (rwd_advance)
        rwd_valid <= 1'b1;
      unique case (fetch)
        FETCH_IDLE: if (row_read) fetch <= FETCH_LOW;
        FETCH_LOW:  if (row_read) fetch <= FETCH_HIGH;
        default:    fetch <= FETCH_IDLE;
      endcase
    end

  always_ff @(posedge clock) begin
    if (fetch == FETCH_LOW && row_read)
      low_half <= row_read_data;
    if (rwd_advance) begin
      rwd_entry_held <= rwd_head;
      rwd_data       <= {row_read_data, low_half};
    end
  end

  // Parse state update
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      previous_top <= '0;
      data_left    <= '0;
      stopped      <= 1'b0;
      malformed    <= 1'b0;
      overflow     <= 1'b0;
      arrival      <= '0;
      data_entry   <= '0;
    end else if (clear) begin
      data_left  <= '0;
      stopped    <= 1'b0;
      malformed  <= 1'b0;
      overflow   <= 1'b0;
    end else if (w_valid) begin
      previous_top <= w_data[255:192];
      data_left    <= result_b.left;
      stopped      <= result_b.stop || a_over || b_over;
      malformed    <= (first_word ? 1'b0 : malformed) || result_a.kind == SLOT_BAD ||
                      (!a_over && result_b.kind == SLOT_BAD);
      overflow     <= (first_word ? 1'b0 : overflow) || a_over || b_over;
      arrival      <= arrival_now;
      data_entry   <= data_entry_next;
    end

  // Credits, events and the count of messages a link reset drops
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      credit_return    <= '0;
      event_malformed  <= 1'b0;
      event_flush      <= 1'b0;
      flushed_messages <= '0;
    end else begin
      credit_return    <= active ? {birsp_pop && birsp_valid, rwd_pop && rwd_valid, req_pop && req_valid} : 3'd0;
      event_malformed  <= active && f_good && malformed;
      event_flush      <= active_last && !active;
      if (active_last && !active)
        flushed_messages <= 8'(req_count) + 8'(rwd_count) + 8'(rwd_valid);
    end

  // Heads
  always_comb begin
    req_message             = '0;
    req_message.code        = {CLASS_REQ, 2'b00, req_head[0]};
    req_message.meta        = req_head[2:1];
    req_message.tag         = req_head[18:3];
    req_message.line        = req_head[49:19];
    req_message.arrival     = req_head[59:50];

    rwd_message             = '0;
    rwd_message.code        = {CLASS_RWD, 1'b0, rwd_entry_held[1:0]};
    rwd_message.meta        = rwd_entry_held[3:2];
    rwd_message.tag         = rwd_entry_held[19:4];
    rwd_message.line        = rwd_entry_held[50:20];
    rwd_message.byte_enable = rwd_entry_held[114:51];
    rwd_message.arrival     = rwd_entry_held[124:115];

    birsp_message           = '0;
    birsp_message.code      = {CLASS_BIRSP, 2'b00, birsp_head[0]};
    birsp_message.meta      = birsp_head[2:1];
    birsp_message.tag       = birsp_head[18:3];
    birsp_message.line      = birsp_head[49:19];
    birsp_message.arrival   = birsp_head[59:50];
  end

  // Age notes. At each RX flit number that crosses a multiple of 32 we note how many entries the Req and RwD
  // queues have committed, and a head whose entry number is below the note of 30 crossings before is overdue.
  // The link's number is compared with our registered copy, so that the note counts exactly the earlier flits.
  logic        tick;
  logic [4:0]  tick_last;
  logic [4:0]  ticks;
  logic [31:0] notes [32];
  logic [15:0] req_limit;
  logic [15:0] rwd_limit;
  logic [15:0] req_margin;
  logic [15:0] rwd_margin;

  assign tick = rx_flit_number[9:5] != f_number[9:5];

  always_ff @(posedge clock)
    if (tick)
      notes[tick_last + 5'd1] <= {rwd_written, req_written};

  // The limits stay zero for 31 crossings after a clear, because the older notes describe traffic that is gone
  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      tick_last <= '0;
      ticks     <= '0;
      req_limit <= '0;
      rwd_limit <= '0;
    end else if (clear) begin
      ticks     <= '0;
      req_limit <= '0;
      rwd_limit <= '0;
    end else if (tick) begin
      tick_last <= tick_last + 5'd1;
      if (ticks != 5'd31)
        ticks <= ticks + 5'd1;
      if (ticks >= 5'd30)
        {rwd_limit, req_limit} <= notes[tick_last + 5'd3];
    end

  // The held RwD message has already left its queue, so its entry number is one below the queue's read count
  assign req_margin  = req_read - req_limit;
  assign rwd_margin  = rwd_limit - rwd_read;
  assign req_overdue = req_margin[15];
  assign rwd_overdue = !rwd_margin[15];

`ifndef SYNTHESIS
  // A host that keeps to its credits never finds a queue full
  logic [2:0] next_index;

  always_ff @(posedge clock)
    if (reset_n && active) begin
      assert (!(f_good && overflow))
        else $error("cx_unpacker: class queue overflow in RX flit %0d, the host exceeded its credits", f_number);
      assert (!(f_good && f_number[9:0] != arrival))
        else $error("cx_unpacker: flit number %0d at rx_flit_good, words carried %0d", f_number, arrival);
      assert (!(w_valid && w_index != next_index))
        else $error("cx_unpacker: word %0d follows word %0d", w_index, next_index - 3'd1);
      assert (!(req_pop && !req_valid) && !(rwd_pop && !rwd_valid) && !(birsp_pop && !birsp_valid))
        else $error("cx_unpacker: pop of an empty queue");
    end

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      next_index <= '0;
    else if (clear)
      next_index <= '0;
    else if (w_valid)
      next_index <= w_index + 3'd1;
`endif

endmodule

// One class queue with two writes and one pop a cycle, written ahead of its committed tail
module cx_unpacker_queue #(
  parameter int WIDTH = 60,
  parameter int DEPTH = 64,
  parameter int COUNT_WIDTH = $clog2(DEPTH) + 1,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     clear,
  input  logic                     rebase,
  input  logic                     commit,
  input  logic                     a_write,
  input  logic [WIDTH-1:0]         a_entry,
  input  logic                     b_write,
  input  logic [WIDTH-1:0]         b_entry,
  output logic [ADDRESS_WIDTH-1:0] a_position,
  output logic [ADDRESS_WIDTH-1:0] b_position,
  output logic                     room_one,
  output logic                     room_two,
  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_entry,
  output logic [ADDRESS_WIDTH-1:0] head_position,
  input  logic                     pop,
  output logic [ADDRESS_WIDTH:0]   committed_count,
  output logic [COUNT_WIDTH-1:0]   write_count,
  output logic [COUNT_WIDTH-1:0]   read_count
);

  // The pointers count entries since the last clear, and their low ADDRESS_WIDTH + 1 bits do the queue's work
  logic [COUNT_WIDTH-1:0]   head;
  logic [COUNT_WIDTH-1:0]   tail;
  logic [COUNT_WIDTH-1:0]   committed;
  logic [COUNT_WIDTH-1:0]   base;
  logic [ADDRESS_WIDTH:0]   used;

  // A dropped flit gives its entries back before the next flit's first word writes
  assign base            = rebase ? committed : tail;
  assign used            = base[ADDRESS_WIDTH:0] - head[ADDRESS_WIDTH:0];
  assign room_one        = used < (ADDRESS_WIDTH + 1)'(DEPTH);
  assign room_two        = used < (ADDRESS_WIDTH + 1)'(DEPTH - 1);
  assign a_position      = base[ADDRESS_WIDTH-1:0];
  assign b_position      = a_position + ADDRESS_WIDTH'(a_write);
  assign head_valid      = head[ADDRESS_WIDTH:0] != committed[ADDRESS_WIDTH:0];
  assign head_position   = head[ADDRESS_WIDTH-1:0];
  assign committed_count = committed[ADDRESS_WIDTH:0] - head[ADDRESS_WIDTH:0];
  assign write_count     = committed;
  assign read_count      = head;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      head      <= '0;
      tail      <= '0;
      committed <= '0;
    end else if (clear) begin
      head      <= '0;
      tail      <= '0;
      committed <= '0;
    end else begin
      tail <= base + COUNT_WIDTH'(a_write) + COUNT_WIDTH'(b_write);
      if (commit)
        committed <= tail;
      if (pop && head_valid)
        head <= head + 1'b1;
    end

  // Even and odd positions in two memories, so that two consecutive entries can be written together
  logic [1:0][WIDTH-1:0] bank_read;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    logic [WIDTH-1:0] memory [DEPTH / 2];
    logic             a_here;
    logic             b_here;

    assign a_here = a_write && a_position[0] == 1'(bank);
    assign b_here = b_write && b_position[0] == 1'(bank);

    always_ff @(posedge clock)
      if (a_here)
        memory[a_position[ADDRESS_WIDTH-1:1]] <= a_entry;
      else if (b_here)
        memory[b_position[ADDRESS_WIDTH-1:1]] <= b_entry;

    assign bank_read[bank] = memory[head_position[ADDRESS_WIDTH-1:1]];
  end

  assign head_entry = bank_read[head_position[0]];

endmodule
