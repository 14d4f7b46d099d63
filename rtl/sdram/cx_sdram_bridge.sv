// Core-side bridge to the SDRAM controller, core_clk to sdram_clk
//
// Requests cross in two dual-clock FIFOs, one for commands and one for write data as sixteen 36-bit half-words a
// line, and read data come back in a third as eight 72-bit words a line, which the core side assembles into one
// 64-byte response. The widths fit 1K x 18 block RAMs, two, two and four of them. A core reset or an SDRAM reset
// closes the request port and drains the controller: every accepted write is carried out, and reads that the
// controller has not started return poisoned. Both sides of every FIFO are then cleared together through a
// request and acknowledge handshake, the controller initializes the SDRAM again, and the port reopens.
module cx_sdram_bridge #(
  parameter int ID_WIDTH      = 9,
  parameter int ADDRESS_WIDTH = 9,
  parameter int COUNTER_WIDTH = 16,
  parameter int SETTLE_CYCLES = 4,
  // sdram_clk cycles per step of a pointer or counter published to core_clk, longer than a core_clk period
  parameter int PUBLISH_STEP  = 3
) (
  // core side
  input  logic                       core_clk,
  input  logic                       bridge_reset_n,
  input  logic                       core_reset_n,

  input  logic                       request_valid,
  output logic                       request_ready,
  input  logic [1:0]                 request_opcode,
  input  logic [30:0]                request_line,
  input  logic [ID_WIDTH-1:0]        request_id,
  input  logic [511:0]               request_data,
  input  logic [63:0]                request_byte_enable,

  output logic                       response_valid,
  output logic [ID_WIDTH-1:0]        response_id,
  output logic [511:0]               response_data,
  output logic                       response_poison,

  input  logic                       sdram_reset_request,
  output logic                       sdram_ready,
  output logic [COUNTER_WIDTH-1:0]   corrected_increment,
  output logic [COUNTER_WIDTH-1:0]   uncorrectable_increment,
  output logic [COUNTER_WIDTH-1:0]   out_of_range_increment,
  output logic [COUNTER_WIDTH-1:0]   poisoned_increment,

  // controller side
  input  logic                       sdram_clk,
  input  logic                       sdram_reset_n,

  output logic                       controller_command_valid,
  input  logic                       controller_command_ready,
  output logic [1:0]                 controller_command_opcode,
  output logic [30:0]                controller_command_line,
  output logic [ID_WIDTH-1:0]        controller_command_id,

  output logic                       controller_write_valid_if_pop,
  output logic                       controller_write_valid_if_hold,
  input  logic                       controller_write_pop,
  output logic [63:0]                controller_write_data,
  output logic [7:0]                 controller_write_byte_enable,
  output logic [ADDRESS_WIDTH:0]     controller_write_count,

  input  logic                       controller_response_valid,
  input  logic [ID_WIDTH-1:0]        controller_response_id,
  input  logic [63:0]                controller_response_data,
  input  logic                       controller_response_poison,
  output logic [ADDRESS_WIDTH:0]     controller_response_free,

  output logic                       controller_drain,
  output logic                       controller_restart,
  input  logic                       controller_initialized,
  input  logic                       controller_idle,
  input  logic [COUNTER_WIDTH-1:0]   controller_corrected,
  input  logic [COUNTER_WIDTH-1:0]   controller_uncorrectable,
  input  logic [COUNTER_WIDTH-1:0]   controller_out_of_range,
  input  logic [COUNTER_WIDTH-1:0]   controller_poisoned
);

  // A command carries 20 line bits, and a line beyond the device travels as 0xFFFFF, which is beyond it too,
  // so ids of up to 14 bits keep the command FIFO two block RAMs wide. A read word carries its poison bit and
  // seven spare bits, and the spare bits of the first words of a line carry the request id.
  localparam int COMMAND_WIDTH  = 2 + ID_WIDTH + 20;
  localparam int RESPONSE_WIDTH = 72;
  localparam int ID_WORDS       = (ID_WIDTH + 6) / 7;
  localparam logic [30:0] DEVICE_LINES = 31'd917504;
  localparam int SETTLE_WIDTH   = $clog2(SETTLE_CYCLES + 1);

  localparam logic [1:0] OPCODE_WRITE   = 2'd1;
  localparam logic [1:0] OPCODE_PARTIAL = 2'd2;

  typedef enum logic [2:0] {
    CORE_HOLD,
    CORE_RELEASE,
    CORE_OPENING,
    CORE_OPEN,
    CORE_CLOSING,
    CORE_DRAIN,
    CORE_FLUSH
  } core_state_t;

  // ------------------------------------------------------------------------------------------------
  // handshake crossings
  logic hold_request;
  logic drain_request;
  logic hold_acknowledge;
  logic drain_done;
  logic initialized_flag;

  logic hold_request_sdram;
  logic drain_request_sdram;
  logic hold_acknowledge_core;
  logic drain_done_core;
  logic initialized_core;

  cx_sync #(.WIDTH(2), .STAGES(2)) u_core_to_sdram (
    .clock    (sdram_clk),
    .data_in  ({hold_request, drain_request}),
    .data_out ({hold_request_sdram, drain_request_sdram})
  );

  cx_sync #(.WIDTH(3), .STAGES(2)) u_sdram_to_core (
    .clock    (core_clk),
    .data_in  ({hold_acknowledge, drain_done, initialized_flag}),
    .data_out ({hold_acknowledge_core, drain_done_core, initialized_core})
  );

  // ------------------------------------------------------------------------------------------------
  // FIFOs
  logic                      core_clear;
  logic                      sdram_clear;

  logic                      command_push;
  logic [COMMAND_WIDTH-1:0]  command_word;
  logic [ADDRESS_WIDTH:0]    command_free;
  logic [COMMAND_WIDTH-1:0]  command_head;
  logic [ADDRESS_WIDTH:0]    command_count;
  logic [19:0]               command_low;

  logic                      half_push;
  logic [35:0]               half_word;
  logic [ADDRESS_WIDTH:0]    half_free;
  logic                      half_valid;
  logic                      half_pop;
  logic [35:0]               half_head;
  logic [ADDRESS_WIDTH:0]    half_count;

  logic                      read_pop;
  logic                      read_valid;
  logic [RESPONSE_WIDTH-1:0] read_word;
  logic [ADDRESS_WIDTH:0]    read_count;
  logic [RESPONSE_WIDTH-1:0] response_word;
  logic [ADDRESS_WIDTH:0]    response_free;

  logic                      unused_full_command;
  logic                      unused_full_data;
  logic                      unused_full_response;

  cx_sdram_fifo #(
    .WIDTH         (COMMAND_WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH),
    .READ_STEP     (PUBLISH_STEP),
    .READ_REGISTER (1'b1)
  ) u_command_fifo (
    .write_clock   (core_clk),
    .write_reset_n (bridge_reset_n),
    .write_clear   (core_clear),
    .write_enable  (command_push),
    .write_data    (command_word),
    .write_full    (unused_full_command),
    .write_free    (command_free),
    .read_clock    (sdram_clk),
    .read_reset_n  (sdram_reset_n),
    .read_clear    (sdram_clear),
    .read_pop      (controller_command_ready),
    .read_valid    (controller_command_valid),
    .read_data     (command_head),
    .read_count    (command_count)
  );

  assign {controller_command_opcode, controller_command_id, command_low} = command_head;
  assign controller_command_line = {11'd0, command_low};

  cx_sdram_fifo #(
    .WIDTH         (36),
    .ADDRESS_WIDTH (ADDRESS_WIDTH),
    .READ_STEP     (PUBLISH_STEP),
    .READ_REGISTER (1'b1)
  ) u_data_fifo (
    .write_clock   (core_clk),
    .write_reset_n (bridge_reset_n),
    .write_clear   (core_clear),
    .write_enable  (half_push),
    .write_data    (half_word),
    .write_full    (unused_full_data),
    .write_free    (half_free),
    .read_clock    (sdram_clk),
    .read_reset_n  (sdram_reset_n),
    .read_clear    (sdram_clear),
    .read_pop      (half_pop),
    .read_valid    (half_valid),
    .read_data     (half_head),
    .read_count    (half_count)
  );

  // The two FIFOs read on sdram_clk use the block RAM's output register. Read words come every other cycle at
  // best, faster than core_clk, so the response FIFO's pointer is published in pairs.
  cx_sdram_fifo #(
    .WIDTH         (RESPONSE_WIDTH),
    .ADDRESS_WIDTH (ADDRESS_WIDTH),
    .WRITE_STEP    (PUBLISH_STEP),
    .WRITE_GRANULE (1)
  ) u_response_fifo (
    .write_clock   (sdram_clk),
    .write_reset_n (sdram_reset_n),
    .write_clear   (sdram_clear),
    .write_enable  (controller_response_valid),
    .write_data    (response_word),
    .write_full    (unused_full_response),
    .write_free    (response_free),
    .read_clock    (core_clk),
    .read_reset_n  (bridge_reset_n),
    .read_clear    (core_clear),
    .read_pop      (read_pop),
    .read_valid    (read_valid),
    .read_data     (read_word),
    .read_count    (read_count)
  );

  // ------------------------------------------------------------------------------------------------
  // core side sequencing
  core_state_t             core_state;
  logic [SETTLE_WIDTH-1:0] core_settle;
  logic                    serializer_busy;
  logic                    discard;
  logic [2:0]              assembly_index;

  always_ff @(posedge core_clk or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      core_state    <= CORE_HOLD;
      core_settle   <= SETTLE_WIDTH'(SETTLE_CYCLES);
      hold_request  <= 1'b1;
      drain_request <= 1'b0;
      core_clear    <= 1'b1;
    end else begin
      if (core_settle != '0) core_settle <= core_settle - 1'b1;

      case (core_state)
        // sync outputs are trusted only after they have settled
        CORE_HOLD: if (core_settle == '0 && hold_acknowledge_core) begin
          core_state    <= CORE_RELEASE;
          core_clear    <= 1'b1;
          hold_request  <= 1'b0;
          drain_request <= 1'b0;
        end
        CORE_RELEASE: if (!hold_acknowledge_core) begin
          core_state <= CORE_OPENING;
          core_clear <= 1'b0;
        end
        CORE_OPENING: if (initialized_core && core_reset_n) begin
          core_state <= CORE_OPEN;
        end
        CORE_OPEN: if (sdram_reset_request || !core_reset_n) begin
          core_state  <= CORE_CLOSING;
          core_settle <= SETTLE_WIDTH'(SETTLE_CYCLES);
        end
        // the last FIFO pointer must be on its way before the drain request overtakes it
        CORE_CLOSING: if (!serializer_busy && core_settle == '0) begin
          core_state    <= CORE_DRAIN;
          drain_request <= 1'b1;
          core_settle   <= SETTLE_WIDTH'(SETTLE_CYCLES);
        end
        CORE_DRAIN: begin
          if (!drain_done_core) core_settle <= SETTLE_WIDTH'(SETTLE_CYCLES);
          if (drain_done_core && core_settle == '0 && read_count == '0 && assembly_index == '0) begin
            core_state   <= CORE_FLUSH;
            hold_request <= 1'b1;
          end
        end
        default: if (hold_acknowledge_core) begin
          core_state    <= CORE_RELEASE;
          core_clear    <= 1'b1;
          hold_request  <= 1'b0;
          drain_request <= 1'b0;
        end
      endcase
    end
  end

  assign sdram_ready = (core_state == CORE_OPEN);

  always_ff @(posedge core_clk or negedge bridge_reset_n) begin
    if (!bridge_reset_n) discard <= 1'b1;
    else if (!core_reset_n) discard <= 1'b1;
    else if (core_state == CORE_OPENING) discard <= 1'b0;
  end

  // ------------------------------------------------------------------------------------------------
  // requests: a read goes straight into the command FIFO, a write is serialized into sixteen half-words first
  logic                accept;
  logic                accept_write;
  logic [3:0]          half_index;
  logic [511:0]        held_data;
  logic [63:0]         held_enable;
  logic [1:0]          held_opcode;
  logic [30:0]         held_line;
  logic [ID_WIDTH-1:0] held_id;

  // The room flags are a cycle old, so each asks for one more entry than a request needs: at most one entry of
  // each FIFO is written per cycle. This keeps the FIFOs' free-count arithmetic out of the request handshake.
  logic command_room;
  logic half_room;

  always_ff @(posedge core_clk or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      command_room <= 1'b0;
      half_room    <= 1'b0;
    end else begin
      command_room <= (command_free >= 'd2);
      half_room    <= (half_free >= 'd17);
    end
  end

  assign request_ready = (core_state == CORE_OPEN) && core_reset_n && !serializer_busy && command_room && half_room;
  assign accept        = request_valid && request_ready;
  assign accept_write  = accept && (request_opcode == OPCODE_WRITE || request_opcode == OPCODE_PARTIAL);

  // the serializer runs on the bridge reset, so a write accepted just before a core reset still completes
  always_ff @(posedge core_clk or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      serializer_busy <= 1'b0;
      half_index      <= '0;
    end else if (accept_write) begin
      serializer_busy <= 1'b1;
      half_index      <= '0;
    end else if (serializer_busy) begin
      half_index <= half_index + 1'b1;
      if (half_index == 4'd15) serializer_busy <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept_write) begin
      held_data   <= request_data;
      held_enable <= request_byte_enable;
      held_opcode <= request_opcode;
      held_line   <= request_line;
      held_id     <= request_id;
    end
  end

  assign half_push    = serializer_busy;
  assign half_word    = {held_enable[4*half_index +: 4], held_data[32*half_index +: 32]};
  assign command_push = (accept && !accept_write) || (serializer_busy && half_index == 4'd15);
  assign command_word = serializer_busy ?
                        {held_opcode, held_id, (held_line >= DEVICE_LINES) ? 20'hFFFFF : held_line[19:0]} :
                        {request_opcode, request_id, (request_line >= DEVICE_LINES) ? 20'hFFFFF : request_line[19:0]};

  // ------------------------------------------------------------------------------------------------
  // responses: eight words make a line, any poisoned word poisons it, and the first words carry the id
  logic [447:0]          assembly_data;
  logic                  assembly_poison;
  logic [7*ID_WORDS-1:0] assembly_id;
  logic [63:0]           read_data_word;
  logic [6:0]            read_spare;
  logic                  read_poison;
  logic                  assembled;

  assign read_pop = read_valid;
  assign {read_poison, read_spare, read_data_word} = read_word;

  always_ff @(posedge core_clk or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      assembly_index  <= '0;
      assembly_poison <= 1'b0;
      assembled       <= 1'b0;
    end else if (core_clear) begin
      assembly_index  <= '0;
      assembly_poison <= 1'b0;
      assembled       <= 1'b0;
    end else begin
      assembled <= 1'b0;
      if (read_valid) begin
        assembly_index <= assembly_index + 1'b1;
        if (assembly_index == 3'd7) begin
          assembly_poison <= 1'b0;
          assembled       <= !discard && core_reset_n;
        end else begin
          assembly_poison <= assembly_poison || read_poison;
        end
      end
    end
  end

  // a response never leaves in a cycle with the core reset asserted
  assign response_valid = assembled && core_reset_n;

  always_ff @(posedge core_clk) begin
    if (read_valid) begin
      assembly_data[64*assembly_index +: 64] <= read_data_word;
      for (int k = 0; k < ID_WORDS; k++) begin
        if (assembly_index == 3'(k)) assembly_id[7*k +: 7] <= read_spare;
      end
      if (assembly_index == 3'd7) begin
        response_data   <= {read_data_word, assembly_data};
        response_id     <= assembly_id[ID_WIDTH-1:0];
        response_poison <= assembly_poison || read_poison;
      end
    end
  end

  // ------------------------------------------------------------------------------------------------
  // read words: the spare bits of word k carry id bits 7k to 7k+6
  logic [2:0]            response_index;
  logic [7*ID_WORDS+6:0] response_id_padded;
  logic [6:0]            response_spare;

  assign response_id_padded = {7'd0, {(7*ID_WORDS-ID_WIDTH){1'b0}}, controller_response_id};
  assign response_spare     = (response_index < 3'(ID_WORDS)) ? response_id_padded[7*response_index +: 7] : 7'd0;
  assign response_word      = {controller_response_poison, response_spare, controller_response_data};

  always_ff @(posedge sdram_clk or negedge sdram_reset_n) begin
    if (!sdram_reset_n) response_index <= '0;
    else if (sdram_clear) response_index <= '0;
    else if (controller_response_valid) response_index <= response_index + 1'b1;
  end

  // ------------------------------------------------------------------------------------------------
  // write words for the controller, formed from pairs of half-words into a two-word queue
  logic [35:0]       low_half;
  logic              low_held;
  logic [1:0][71:0]  word_queue;
  logic              word_head;
  logic              word_tail;
  logic [1:0]        words_held;
  logic              word_complete;

  // Taking a half never waits for this cycle's pop, so the queue refills one word every two cycles, which is
  // the fastest the controller uses them.
  assign half_pop      = half_valid && (!low_held || words_held != 2'd2);
  assign word_complete = half_pop && low_held;

  always_ff @(posedge sdram_clk or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      low_held   <= 1'b0;
      word_head  <= 1'b0;
      word_tail  <= 1'b0;
      words_held <= '0;
    end else if (sdram_clear) begin
      low_held   <= 1'b0;
      word_head  <= 1'b0;
      word_tail  <= 1'b0;
      words_held <= '0;
    end else begin
      if (half_pop) low_held <= !low_held;
      if (word_complete) word_tail <= !word_tail;
      if (controller_write_pop && words_held != '0) word_head <= !word_head;
      words_held <= words_held + {1'b0, word_complete} - {1'b0, controller_write_pop && words_held != '0};
    end
  end

  always_ff @(posedge sdram_clk) begin
    if (half_pop && !low_held) low_half <= half_head;
    if (word_complete) word_queue[word_tail] <= {half_head[35:32], low_half[35:32], half_head[31:0], low_half[31:0]};
  end

  // Whether a word is at the head in the next cycle, with and without a pop in this one. The controller picks
  // one with its own pop and registers it, so the pop never travels here and back within a cycle.
  logic [1:0] words_coming;

  assign words_coming                   = words_held + {1'b0, word_complete};
  assign controller_write_valid_if_pop  = !sdram_clear && (words_coming >= 2'd2);
  assign controller_write_valid_if_hold = !sdram_clear && (words_coming != 2'd0);
  assign {controller_write_byte_enable, controller_write_data} = word_queue[word_head];

  // Whole words available, counted from the FIFO, the held half and the queue, and the free read words. The
  // word count takes two registered steps from one snapshot and the free count one, and the controller releases
  // a write claim two cycles after its pop and a reservation one cycle after its push, so that each count has
  // moved by the time its claim goes.
  logic [ADDRESS_WIDTH+1:0] halves_available;
  logic [ADDRESS_WIDTH+1:0] halves_seen;
  logic [1:0]               words_seen;

  assign halves_available = {1'b0, half_count} + {{(ADDRESS_WIDTH+1){1'b0}}, low_held};

  always_ff @(posedge sdram_clk or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      halves_seen              <= '0;
      words_seen               <= '0;
      controller_write_count   <= '0;
      controller_response_free <= '0;
    end else begin
      halves_seen              <= halves_available;
      words_seen               <= words_held;
      controller_write_count   <= halves_seen[ADDRESS_WIDTH+1:1] + {{(ADDRESS_WIDTH-1){1'b0}}, words_seen};
      controller_response_free <= response_free;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // controller side sequencing
  logic [SETTLE_WIDTH-1:0] sdram_settle;
  logic [SETTLE_WIDTH-1:0] drain_settle;
  logic                    hold_seen;

  always_ff @(posedge sdram_clk or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      sdram_clear        <= 1'b1;
      hold_acknowledge   <= 1'b0;
      hold_seen          <= 1'b0;
      sdram_settle       <= '0;
      controller_restart <= 1'b0;
    end else begin
      controller_restart <= 1'b0;
      if (hold_request_sdram) begin
        sdram_clear        <= 1'b1;
        hold_acknowledge   <= 1'b1;
        hold_seen          <= 1'b1;
        sdram_settle       <= SETTLE_WIDTH'(SETTLE_CYCLES);
        controller_restart <= !hold_seen;
      end else if (hold_seen) begin
        // the core side's cleared pointers reach us no later than its released request, give them margin
        if (sdram_settle != '0) begin
          sdram_settle <= sdram_settle - 1'b1;
        end else begin
          sdram_clear      <= 1'b0;
          hold_acknowledge <= 1'b0;
          hold_seen        <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge sdram_clk or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      drain_settle     <= SETTLE_WIDTH'(SETTLE_CYCLES);
      drain_done       <= 1'b0;
      initialized_flag <= 1'b0;
    end else begin
      if (!drain_request_sdram) drain_settle <= SETTLE_WIDTH'(SETTLE_CYCLES);
      else if (drain_settle != '0) drain_settle <= drain_settle - 1'b1;
      drain_done       <= drain_request_sdram && (drain_settle == '0) && (command_count == '0) && controller_idle;
      initialized_flag <= controller_initialized && !sdram_clear;
    end
  end

  assign controller_drain = drain_request_sdram;

  // ------------------------------------------------------------------------------------------------
  // event counters: the core side asks for a snapshot, the controller side holds it until the next request, and
  // the core side turns the difference between snapshots into increments
  logic                     snapshot_request;
  logic                     snapshot_request_sdram;
  logic                     snapshot_taken;
  logic                     snapshot_taken_core;
  logic [COUNTER_WIDTH-1:0] snapshot [4];
  logic [COUNTER_WIDTH-1:0] snapshot_seen [4];
  logic [COUNTER_WIDTH-1:0] snapshot_step [4];
  logic                     snapshot_started;

  cx_sync #(.WIDTH(1), .STAGES(2)) u_snapshot_request (
    .clock    (sdram_clk),
    .data_in  (snapshot_request),
    .data_out (snapshot_request_sdram)
  );

  cx_sync #(.WIDTH(1), .STAGES(2)) u_snapshot_taken (
    .clock    (core_clk),
    .data_in  (snapshot_taken),
    .data_out (snapshot_taken_core)
  );

  always_ff @(posedge sdram_clk or negedge sdram_reset_n) begin
    if (!sdram_reset_n) begin
      snapshot_taken <= 1'b0;
      for (int c = 0; c < 4; c++) snapshot[c] <= '0;
    end else if (snapshot_request_sdram != snapshot_taken) begin
      snapshot_taken <= snapshot_request_sdram;
      snapshot[0]    <= controller_corrected;
      snapshot[1]    <= controller_uncorrectable;
      snapshot[2]    <= controller_out_of_range;
      snapshot[3]    <= controller_poisoned;
    end
  end

  // the snapshot has been still for two core cycles when its acknowledge arrives
  always_ff @(posedge core_clk or negedge bridge_reset_n) begin
    if (!bridge_reset_n) begin
      snapshot_request <= 1'b0;
      snapshot_started <= 1'b0;
      for (int c = 0; c < 4; c++) begin
        snapshot_seen[c] <= '0;
        snapshot_step[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) snapshot_step[c] <= '0;
      if (snapshot_taken_core == snapshot_request) begin
        snapshot_request <= !snapshot_request;
        snapshot_started <= 1'b1;
        for (int c = 0; c < 4; c++) begin
          snapshot_seen[c] <= snapshot[c];
          if (snapshot_started) snapshot_step[c] <= snapshot[c] - snapshot_seen[c];
        end
      end
    end
  end

  assign corrected_increment     = snapshot_step[0];
  assign uncorrectable_increment = snapshot_step[1];
  assign out_of_range_increment  = snapshot_step[2];
  assign poisoned_increment      = snapshot_step[3];

endmodule
