// Trace capture: 8K entries of 72 bits, written on core_clk and read on eth_clk
//
// While the capture is armed, each event that the filter keeps or that matches the trigger waits in its source's
// queue (distributed RAM for the first DEEP_SOURCES sources, one register for the others), and one that finds
// the queue full is counted on event_lost. A round-robin picker moves one waiting event a cycle to the store
// stage, which writes it at the write pointer. The first stored event that matches the trigger writes a trigger
// entry ahead of itself and starts the post-trigger count, whose end stops the capture.
module cx_trace #(
  parameter int SOURCES      = 14,
  parameter int DEEP_SOURCES = 4,
  parameter int DEEP_DEPTH   = 16,
  parameter logic [31:0] TIME_START = 32'd0,
  localparam int SOURCE_BITS = $clog2(SOURCES)
) (
  input  logic                      clock,
  input  logic                      reset_n,

  // events, one per source and cycle
  input  logic [SOURCES-1:0]        event_valid,
  input  logic [SOURCES-1:0][5:0]   event_type,
  input  logic [SOURCES-1:0][5:0]   event_code,
  input  logic [SOURCES-1:0][11:0]  event_tag,
  input  logic [SOURCES-1:0][30:0]  event_line,
  output logic [SOURCE_BITS:0]      event_lost,

  // settings from the register block
  input  logic [2:0]                control,
  input  logic                      control_write,
  input  logic [31:0]               filter,
  input  logic [31:0]               trigger_code,
  input  logic [30:0]               trigger_line,
  input  logic [30:0]               trigger_mask,
  input  logic [12:0]               post_count,
  output logic [2:0]                status,
  output logic [12:0]               write_pointer,

  // host port side
  input  logic                      read_clock,
  input  logic                      read_reset_n,
  input  logic                      read_enable,
  input  logic [12:0]               read_address,
  output logic [71:0]               read_data,
  output logic [12:0]               read_write_pointer,
  output logic                      read_clear_toggle
);

  localparam int         DEPTH         = 8192;
  localparam int         AGE_BITS      = 10;
  localparam logic [5:0] EVENT_TRIGGER = 6'd16;

  if (SOURCES < 2) begin : sources_check
    $error("cx_trace needs at least two sources");
  end
  if (DEEP_DEPTH < 2 || (DEEP_DEPTH & (DEEP_DEPTH - 1)) != 0 || DEEP_SOURCES > SOURCES) begin : depth_check
    $error("cx_trace needs a power-of-two queue depth from 2 up and at most SOURCES deep sources");
  end
  if ((DEEP_DEPTH + 2) * SOURCES >= 1 << AGE_BITS) begin : age_check
    $error("cx_trace queues can hold an event longer than its time stamp's low bits cover");
  end

  typedef struct packed {
    logic [15:0] line;
    logic [11:0] tag;
    logic [5:0]  code;
    logic [5:0]  kind;
    logic [31:0] time_stamp;
  } entry_t;

  function automatic logic kept(input logic [31:0] mask, input logic [5:0] kind);
    return !kind[5] && mask[kind[4:0]];
  endfunction

  // Capture state
  logic        triggered;
  logic        done;
  logic        counting;
  logic [12:0] remaining;
  logic        armed;
  logic [31:0] time_now;

  assign armed  = control[0] && !control[1] && !done;
  assign status = {done || control[1], triggered, armed};

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      time_now <= TIME_START;
    else
      time_now <= time_now + 32'd1;

  // Filter and trigger match at the input
  logic [SOURCES-1:0] match;
  logic [SOURCES-1:0] wanted;

  always_comb
    for (int s = 0; s < SOURCES; s++) begin
      match[s]  = trigger_code[31] && !triggered && event_type[s] == trigger_code[13:8] &&
                  event_code[s] == trigger_code[5:0] && ((event_line[s] ^ trigger_line) & trigger_mask) == 31'd0;
      wanted[s] = event_valid[s] && armed && (kept(filter, event_type[s]) || match[s]);
    end

  // Source queues. An event keeps only the low bits of its time stamp while it waits, and the store stage
  // rebuilds the rest from the running counter, because no event waits as long as those bits wrap. A stop, the
  // end of the capture or a clear empties the queues, since what they hold belongs to the capture that ended.
  typedef struct packed {
    logic                match;
    logic [15:0]         line;
    logic [11:0]         tag;
    logic [5:0]          code;
    logic [5:0]          kind;
    logic [AGE_BITS-1:0] time_low;
  } queued_t;

  queued_t [SOURCES-1:0] incoming;
  queued_t [SOURCES-1:0] queue_head;
  logic    [SOURCES-1:0] queue_ready;
  logic    [SOURCES-1:0] queue_full;
  logic    [SOURCES-1:0] push;
  logic    [SOURCES-1:0] drain;
  logic    [SOURCES-1:0] lost;
  logic                  flush;

  always_comb
    for (int s = 0; s < SOURCES; s++)
      incoming[s] = {match[s], 16'(event_line[s]), event_tag[s], event_code[s], event_type[s],
                     time_now[AGE_BITS-1:0]};

  assign flush = !armed || (control_write && control[2]);
  assign push  = wanted & (~queue_full | drain);
  assign lost  = wanted & queue_full & ~drain;

  for (genvar s = 0; s < SOURCES; s++) begin : queues
    if (s < DEEP_SOURCES) begin : deep
      localparam int BITS = $clog2(DEEP_DEPTH);

      queued_t         memory [DEEP_DEPTH];
      logic [BITS-1:0] head;
      logic [BITS-1:0] tail;
      logic [BITS:0]   count;
      logic [BITS:0]   count_next;

      always_ff @(posedge clock)
        if (push[s])
          memory[tail] <= incoming[s];

      assign count_next = count + (BITS + 1)'(push[s]) - (BITS + 1)'(drain[s]);

      always_ff @(posedge clock or negedge reset_n)
        if (!reset_n) begin
          head           <= '0;
          tail           <= '0;
          count          <= '0;
          queue_ready[s] <= 1'b0;
          queue_full[s]  <= 1'b0;
        end else if (flush) begin
          head           <= '0;
          tail           <= '0;
          count          <= '0;
          queue_ready[s] <= 1'b0;
          queue_full[s]  <= 1'b0;
        end else begin
          if (push[s])
            tail <= tail + BITS'(1);
          if (drain[s])
            head <= head + BITS'(1);
          count          <= count_next;
          queue_ready[s] <= count_next != '0;
          queue_full[s]  <= count_next == (BITS + 1)'(DEEP_DEPTH);
        end

      assign queue_head[s] = memory[head];
    end else begin : single
      queued_t held;

      always_ff @(posedge clock)
        if (push[s])
          held <= incoming[s];

      always_ff @(posedge clock or negedge reset_n)
        if (!reset_n)
          queue_ready[s] <= 1'b0;
        else if (flush)
          queue_ready[s] <= 1'b0;
        else
          queue_ready[s] <= push[s] || (queue_ready[s] && !drain[s]);

      assign queue_full[s] = queue_ready[s];
      assign queue_head[s] = held;
    end
  end

  // The lost count is registered twice on its way out, to keep the adder off the picker's path
  logic [SOURCES-1:0] lost_seen;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      lost_seen  <= '0;
      event_lost <= '0;
    end else begin
      lost_seen  <= lost;
      event_lost <= (SOURCE_BITS + 1)'($countones(lost_seen));
    end

  // Round-robin pick: the lowest ready source above the last one picked, else the lowest ready source
  logic [SOURCES-1:0] above_last;
  logic [SOURCES-1:0] ready_above;
  logic [SOURCES-1:0] pick;
  logic               advance;
  logic               skid_valid;

  assign ready_above = queue_ready & above_last;
  assign pick        = ready_above != '0 ? ready_above & (~ready_above + SOURCES'(1))
                                         : queue_ready & (~queue_ready + SOURCES'(1));
  assign advance     = queue_ready != '0 && !skid_valid;
  assign drain       = advance ? pick : '0;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      above_last <= '0;
    else if (advance)
      above_last <= ~(pick | (pick - SOURCES'(1)));

  queued_t picked;

  always_comb begin
    picked = '0;
    for (int s = 0; s < SOURCES; s++)
      if (pick[s])
        picked = picked | queue_head[s];
  end

  // Store stage. A trigger takes the store for one extra cycle, and the event picked in that cycle waits in the
  // skid register, so that the picker never waits on the trigger decision.
  logic    stage_valid;
  queued_t stage;
  logic    stage_match;
  logic    stage_hold;
  queued_t skid;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_match <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (flush) begin
      stage_valid <= 1'b0;
      stage_match <= 1'b0;
      skid_valid  <= 1'b0;
    end else if (stage_hold) begin
      stage_match <= 1'b0;
      skid_valid  <= advance;
    end else if (skid_valid) begin
      stage_valid <= 1'b1;
      stage_match <= skid.match;
      skid_valid  <= 1'b0;
    end else begin
      stage_valid <= advance;
      stage_match <= advance && picked.match;
    end

  always_ff @(posedge clock) begin
    if (stage_hold && advance)
      skid <= picked;
    if (!stage_hold)
      stage <= skid_valid ? skid : picked;
  end

  // A trigger writes its own entry first and keeps the event for the next cycle
  logic                fire;
  logic                write_event;
  logic                write_enable;
  logic [AGE_BITS-1:0] age;
  entry_t              write_entry;

  always_comb begin
    fire         = stage_valid && armed && stage_match && trigger_code[31] && !triggered;
    write_event  = stage_valid && armed && !fire && kept(filter, stage.kind);
    stage_hold   = fire && post_count != 13'd0;
    write_enable = fire ? kept(filter, EVENT_TRIGGER) : write_event;
    age          = time_now[AGE_BITS-1:0] - stage.time_low;
    write_entry  = {stage.line, stage.tag, stage.code, fire ? EVENT_TRIGGER : stage.kind, time_now - 32'(age)};
  end

  // Pointer, trigger and post-trigger count. A control write takes effect over the store of the same cycle.
  logic [12:0] pointer;
  logic        clear_toggle;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n) begin
      pointer      <= '0;
      clear_toggle <= 1'b0;
      triggered    <= 1'b0;
      done         <= 1'b0;
      counting     <= 1'b0;
      remaining    <= '0;
    end else begin
      pointer <= pointer + 13'(write_enable);
      if (fire) begin
        triggered <= 1'b1;
        counting  <= 1'b1;
        remaining <= post_count;
        if (post_count == 13'd0)
          done <= 1'b1;
      end else if (write_event && counting) begin
        remaining <= remaining - 13'd1;
        if (remaining == 13'd1)
          done <= 1'b1;
      end

      if (control_write && control[2]) begin
        pointer      <= '0;
        clear_toggle <= !clear_toggle;
      end
      if (control_write && (control[2] || (control[0] && !control[1]))) begin
        triggered <= 1'b0;
        done      <= 1'b0;
        counting  <= 1'b0;
      end
    end

  assign write_pointer = pointer;

  // Entry memory, eight 2K x 9 blocks wide and four deep
  cx_sram_2p_2clk #(.WIDTH(72), .DEPTH(DEPTH), .OUTPUT_REGISTER(1'b1)) entries (
    .write_clock   (clock),
    .write_enable  (write_enable),
    .write_address (pointer),
    .write_data    (write_entry),
    .read_clock    (read_clock),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Pointer to eth_clk. The Gray copy follows the pointer a cycle later, so an entry is always written before
  // its pointer step can be seen. A clear moves the pointer by more than one step, and the toggle tells the
  // reader to let the synchronized value settle. The reset itself goes along as the running flag. It is low from
  // power-on, while in simulation the registers behind it keep their random power-up values until the core clock
  // first runs, which is after the read side has left its own reset.
  logic [12:0] pointer_gray;
  logic [14:0] read_side;

  always_ff @(posedge clock or negedge reset_n)
    if (!reset_n)
      pointer_gray <= '0;
    else
      pointer_gray <= pointer ^ (pointer >> 1);

  cx_sync #(.WIDTH(15)) pointer_sync (
    .clock    (read_clock),
    .data_in  ({reset_n, clear_toggle, pointer_gray}),
    .data_out (read_side)
  );

  // A reset of the write side changes many bits of the Gray copy at once and may leave the toggle where it was.
  // The reader therefore gets the start of a reset as one more step of the toggle and a zero pointer until the
  // reset is over. The Gray copy and the toggle are taken two cycles behind the running flag, so no value caught
  // in the reset gets through, and a toggle change seen while the flag is low is the reset's own and no clear.
  logic [1:0][13:0] late;
  logic [2:0]       stopped_history;
  logic             stopped;
  logic             toggle_last;
  logic             reported_toggle;

  assign stopped = !read_side[14];

  always_ff @(posedge read_clock)
    late <= {late[0], read_side[13:0]};

  always_ff @(posedge read_clock or negedge read_reset_n)
    if (!read_reset_n) begin
      stopped_history <= '1;
      toggle_last     <= 1'b0;
      reported_toggle <= 1'b0;
    end else begin
      stopped_history <= {stopped_history[1:0], stopped};
      toggle_last     <= late[1][13];
      if ((late[1][13] != toggle_last && !stopped) || (stopped && !stopped_history[0]))
        reported_toggle <= !reported_toggle;
    end

  always_comb
    for (int i = 0; i < 13; i++)
      read_write_pointer[i] = stopped_history != '0 ? 1'b0 : ^(late[1][12:0] >> i);

  assign read_clear_toggle = reported_toggle;

`ifndef SYNTHESIS
  always_ff @(posedge clock)
    if (reset_n)
      assert (!(stage_hold && !stage_valid))
        else $error("cx_trace: trigger held an empty store stage");
`endif

endmodule
