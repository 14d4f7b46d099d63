// SDRAM controller for a 512 Mb x32 SDR SDRAM with inline (72,64) SECDED
//
// Commands run strictly in order on the data bus. Each line is 18 single-column bursts in one row with auto
// precharge on the last, and we open the next command's row in another bank while the current one streams.
// Reads fetch the two check columns first so that each 64-bit word is corrected as soon as it arrives. A partial
// write reads the line, corrects it, merges the enabled bytes, re-encodes and writes the 18 columns back in the
// same activation.
module cx_sdram_ctrl #(
  parameter int ID_WIDTH             = 9,
  parameter int COUNT_WIDTH          = 10,
  parameter int COUNTER_WIDTH        = 16,
  parameter int CLOCK_PS             = 8000,
  // -6 grade datasheet class, assumed figures
  parameter int T_RCD_PS             = 18000,
  parameter int T_RP_PS              = 18000,
  parameter int T_RAS_PS             = 42000,
  parameter int T_RC_PS              = 60000,
  parameter int T_RRD_PS             = 12000,
  parameter int T_WR_PS              = 12000,
  parameter int T_RFC_PS             = 66000,
  parameter int T_MRD_CYCLES         = 2,
  parameter int T_REFI_PS            = 7800000,
  parameter int POWER_UP_PS          = 200000000,
  parameter int INIT_REFRESHES       = 8,
  parameter int CAS_LATENCY          = 3,
  // board and pipeline figures
  parameter int CAPTURE_DELAY        = CAS_LATENCY + 1,
  parameter int TURNAROUND_CYCLES    = CAS_LATENCY + 2,
  parameter int REFRESH_SLACK_CYCLES = 160
) (
  input  logic                     clock,
  input  logic                     reset_n,

  // commands
  input  logic                     command_valid,
  output logic                     command_ready,
  input  logic [1:0]               command_opcode,
  input  logic [30:0]              command_line,
  input  logic [ID_WIDTH-1:0]      command_id,

  // write data, eight words a line
  input  logic                     write_valid_if_pop,
  input  logic                     write_valid_if_hold,
  output logic                     write_pop,
  input  logic [63:0]              write_data,
  input  logic [7:0]               write_byte_enable,
  input  logic [COUNT_WIDTH-1:0]   write_count,

  // read data, eight words a line
  output logic                     response_valid,
  output logic [ID_WIDTH-1:0]      response_id,
  output logic [63:0]              response_data,
  output logic                     response_poison,
  input  logic [COUNT_WIDTH-1:0]   response_free,

  // control and status
  input  logic                     drain,
  input  logic                     restart,
  output logic                     initialized,
  output logic                     idle,
  output logic [COUNTER_WIDTH-1:0] corrected_count,
  output logic [COUNTER_WIDTH-1:0] uncorrectable_count,
  output logic [COUNTER_WIDTH-1:0] out_of_range_count,
  output logic [COUNTER_WIDTH-1:0] poisoned_count,

  // SDRAM pins
  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [12:0]              sdram_a,
  output logic [3:0]               sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic                     sdram_dq_oe,
  input  logic [31:0]              sdram_dq_in
);

  import cx_secded72_pkg::*;

  // The package's encode is written as a chain, which synthesis keeps as up to ten levels of LUTs. Reduction
  // XORs over the code's columns give the same bits as balanced trees. Where the encoder has a stage of its own,
  // it is split into the check bits of each 16-bit quarter, registered, and their XOR.
  function automatic logic [7:0] check_bits(input logic [63:0] data);
    logic [63:0] mask;
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 64; i++) mask[i] = COLUMN[i][k];
      check_bits[k] = ^(data & mask);
    end
  endfunction

  function automatic logic [3:0][7:0] check_quarters(input logic [63:0] data);
    for (int q = 0; q < 4; q++) check_quarters[q] = check_bits({48'd0, data[16*q +: 16]} << (16 * q));
  endfunction

  function automatic logic [7:0] check_of_quarters(input logic [3:0][7:0] quarters);
    return quarters[0] ^ quarters[1] ^ quarters[2] ^ quarters[3];
  endfunction

  // The issue decision signals carry keep: left to itself, logic optimization folds them into every consumer and
  // the cones grow to eight levels, which cost about 25 MHz at the one-third-faster target.

  // The address and command pins and the DQ pins sit at the two ends of the top edge. A decision used at both
  // ends has a second copy (suffix _dq) for the DQ pins, the write pop and the responses, so that each copy is
  // placed by its own users. The same goes for the slot registers that both ends read: the DQ side keeps its own
  // copies, loaded by the _dq decisions, and registers that only the DQ side reads (cur_id, next_id,
  // column_offset) are loaded by the _dq decisions alone. Synthesis merges identical cells with the same inputs,
  // so the register copies carry keep.

  // timing in cycles
  localparam int RCD_CYCLES      = (T_RCD_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RP_CYCLES       = (T_RP_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RAS_CYCLES      = (T_RAS_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RC_CYCLES       = (T_RC_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RRD_CYCLES      = (T_RRD_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int WR_CYCLES       = (T_WR_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int RFC_CYCLES      = (T_RFC_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int POWER_UP_CYCLES = (POWER_UP_PS + CLOCK_PS - 1) / CLOCK_PS;
  localparam int REFRESH_CYCLES  = T_REFI_PS / CLOCK_PS - REFRESH_SLACK_CYCLES;
  localparam int STEAL_COLUMNS   = (RCD_CYCLES > 1) ? RCD_CYCLES - 1 : 1;

  localparam int WAIT_WIDTH      = 5;
  localparam int POWER_WIDTH     = $clog2(POWER_UP_CYCLES + 2);
  localparam int REFRESH_WIDTH   = $clog2(REFRESH_CYCLES + 2);

  // every line keeps its row open for at least RCD + 18 cycles, which must cover tRAS
  if (RCD_CYCLES + 18 < RAS_CYCLES || WR_CYCLES + RP_CYCLES > 31 || RC_CYCLES > 31 || RFC_CYCLES > 31) begin : g_check
    $error("SDRAM timing parameters out of the controller's range");
  end

  // pin commands {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // burst length 1, sequential, write bursts as programmed
  localparam logic [12:0] MODE_VALUE = {6'd0, CAS_LATENCY[2:0], 4'd0};

  localparam logic [1:0] OPCODE_WRITE   = 2'd1;
  localparam logic [1:0] OPCODE_PARTIAL = 2'd2;

  typedef enum logic [2:0] {
    KIND_READ,
    KIND_WRITE,
    KIND_PARTIAL,
    KIND_POISON,
    KIND_DROP
  } kind_t;

  typedef enum logic [2:0] {
    STATE_POWER_UP,
    STATE_PRECHARGE,
    STATE_REFRESH,
    STATE_MODE,
    STATE_RUN
  } state_t;

  // ------------------------------------------------------------------------------------------------
  // address map
  logic                  map_valid;
  logic [1:0]            map_bank;
  logic [12:0]           map_row;
  logic [8:0]            map_column;
  logic                  map_out_of_range;
  logic [1:0]            map_opcode;
  logic [ID_WIDTH-1:0]   map_id;
  logic                  running;
  logic                  map_busy;
  (* keep *) logic next_take;
  (* keep *) logic next_take_dq;

  // One command at a time goes through the map and waits in its output register, so the map never stalls and
  // nothing wide hangs on the entry decision. A command every six cycles is ample against 19 or more cycles a
  // line on the SDRAM.
  logic                  map_out_valid;
  logic [1:0]            map_out_bank;
  logic [12:0]           map_out_row;
  logic [8:0]            map_out_column;
  logic                  map_out_range;
  logic [1:0]            map_out_opcode;
  logic [ID_WIDTH-1:0]   map_out_id;
  logic [3:0]            map_stages;

  assign command_ready = running && (map_stages == '0) && !map_valid;

  cx_sdram_map #(.PAYLOAD_WIDTH(2 + ID_WIDTH)) u_map (
    .clock        (clock),
    .reset_n      (reset_n),
    .advance      (1'b1),
    .in_valid     (command_valid && command_ready),
    .in_line      (command_line),
    .in_payload   ({command_opcode, command_id}),
    .out_valid    (map_out_valid),
    .out_bank     (map_out_bank),
    .out_row      (map_out_row),
    .out_column   (map_out_column),
    .out_of_range (map_out_range),
    .out_payload  ({map_out_opcode, map_out_id})
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      map_stages <= '0;
      map_valid  <= 1'b0;
    end else begin
      map_stages <= {map_stages[2:0], command_valid && command_ready};
      if (map_out_valid) map_valid <= 1'b1;
      else if (next_take) map_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (map_out_valid) begin
      map_bank         <= map_out_bank;
      map_row          <= map_out_row;
      map_column       <= map_out_column;
      map_out_of_range <= map_out_range;
      map_opcode       <= map_out_opcode;
      map_id           <= map_out_id;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // entry into the next slot, with write words claimed and response words reserved
  kind_t                 entry_kind;
  logic                  entry_needs_data;
  logic                  entry_ok;
  logic                  entry_drained;
  logic [COUNT_WIDTH:0]  claimed;
  logic [COUNT_WIDTH:0]  reserved;
  logic                  data_ok;
  logic                  space_ok;

  always_comb begin
    entry_drained = 1'b0;
    if (map_out_of_range) begin
      entry_kind = (map_opcode == OPCODE_WRITE || map_opcode == OPCODE_PARTIAL) ? KIND_DROP : KIND_POISON;
    end else if (map_opcode == OPCODE_WRITE) begin
      entry_kind = KIND_WRITE;
    end else if (map_opcode == OPCODE_PARTIAL) begin
      entry_kind = KIND_PARTIAL;
    end else if (drain) begin
      entry_kind    = KIND_POISON;
      entry_drained = 1'b1;
    end else begin
      entry_kind = KIND_READ;
    end
  end

  assign entry_needs_data = (entry_kind == KIND_WRITE) || (entry_kind == KIND_PARTIAL) || (entry_kind == KIND_DROP);
  assign entry_ok         = entry_needs_data ? data_ok : space_ok;

  // Registered a cycle late, which is safe: counts only grow meanwhile, claims only shrink, and two entries are
  // never taken in consecutive cycles because the next slot is full after each.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_ok  <= 1'b0;
      space_ok <= 1'b0;
    end else begin
      data_ok  <= {1'b0, write_count} >= claimed + 'd8;
      space_ok <= {1'b0, response_free} >= reserved + 'd8;
    end
  end

  logic next_valid;
  logic next_valid_dq;
  assign next_take    = running && map_valid && !next_valid && entry_ok;
  assign next_take_dq = running && map_valid && !next_valid_dq && entry_ok;
  assign map_busy     = (map_stages != '0) || map_valid;

  // ------------------------------------------------------------------------------------------------
  // next and current operations
  kind_t               next_kind;
  logic [1:0]          next_bank;
  logic [12:0]         next_row;
  logic [8:0]          next_column;
  logic [ID_WIDTH-1:0] next_id;
  logic                next_active;

  logic                cur_valid;
  logic [1:0]          cur_bank;
  logic [12:0]         cur_row;
  logic [8:0]          cur_column;
  logic [ID_WIDTH-1:0] cur_id;
  logic                cur_active;
  logic                cur_write_phase;
  logic [4:0]          cur_index;
  logic                cur_valid_dq;
  logic [4:0]          cur_index_dq;
  kind_t               next_kind_dq;
  logic                next_is_write_dq;
  logic                next_reading_dq;
  logic                cur_write_phase_dq;
  logic                cur_reading_dq;
  logic                cur_last_dq;
  logic                cur_steal_window_dq;
  logic                cur_is_write_dq;
  logic                cur_is_read_dq;
  logic                cur_is_partial_dq;
  logic                read_then_write_dq;
  logic                cur_reading;
  logic                cur_last;
  logic                cur_steal_window;
  logic                cur_is_write;
  logic                cur_is_read;
  logic                cur_is_partial;
  logic                next_is_write;
  logic                next_reading;
  logic                read_then_write;

  // tRCD travels with the operation that opened the row, so the column decision reads one flag
  logic [WAIT_WIDTH-1:0] next_rcd_wait;
  logic [WAIT_WIDTH-1:0] cur_rcd_wait;
  logic                  cur_rcd_ready;

  (* keep *) logic cur_finishing;
  (* keep *) logic next_moving;
  (* keep *) logic cur_finishing_dq;
  (* keep *) logic next_moving_dq;

  assign next_moving    = next_valid && (!cur_valid || cur_finishing);
  assign next_moving_dq = next_valid_dq && (!cur_valid_dq || cur_finishing_dq);

  // bank and bus timing
  logic [3:0]                 bank_open;
  logic [WAIT_WIDTH-1:0]      bank_cycle_wait [4];
  logic [WAIT_WIDTH-1:0]      bank_precharge_wait [4];
  logic [WAIT_WIDTH-1:0]      rrd_wait;
  logic [WAIT_WIDTH-1:0]      global_wait;
  logic [WAIT_WIDTH-1:0]      turnaround_wait;
  logic                       global_ready;
  logic                       turnaround_ready;
  logic [WAIT_WIDTH-1:0]      turnaround_wait_dq;
  logic                       turnaround_ready_dq;
  logic                       refresh_pending;
  state_t                     state;

  logic cur_sdram;
  logic cur_sdram_dq;
  logic next_sdram;
  logic cur_is_sdram;
  logic next_is_sdram;
  logic cur_is_sdram_dq;
  logic next_is_sdram_dq;
  assign cur_sdram    = cur_valid && cur_is_sdram;
  assign cur_sdram_dq = cur_valid_dq && cur_is_sdram_dq;
  assign next_sdram   = next_valid && next_is_sdram;

  // Activation permissions are registered a cycle ahead from the counters' values for the next cycle. Any
  // event that could withdraw one (an activation, a refresh, a change of either slot) clears it for a cycle.
  (* keep *) logic can_act_next;
  (* keep *) logic can_act_cur;
  logic act_next_allowed;
  logic act_cur_allowed;
  logic act_events;
  logic refresh_coming;

  // column of the current operation, with its position kept as flags
  logic        column_is_read;
  logic        column_is_last;
  logic        steal_window;
  logic [4:0]  column_offset;
  logic [7:0]  merge_ready;
  logic        write_valid;
  (* keep *) logic write_column_ok;
  (* keep *) logic column_ready;
  (* keep *) logic write_column_ok_dq;
  (* keep *) logic column_ready_dq;

  assign column_is_read = cur_reading;
  assign column_is_last = cur_last;
  assign steal_window   = cur_steal_window;

  logic [8:0] column_address;

  // A partial write needs no wait for its merged words: word k is merged about ten cycles after the read of column
  // 2k+1, and its first write comes at least nineteen cycles after that read (the remaining reads and the bus
  // turnaround). The testbench checks merge_ready on every partial write column.
  assign write_column_ok    = !cur_is_write || cur_index[4] || write_valid;
  assign write_column_ok_dq = !cur_is_write_dq || cur_index_dq[4] || write_valid;

  assign column_ready    = cur_sdram && cur_active && cur_rcd_ready &&
                           (column_is_read || (turnaround_ready && write_column_ok));
  assign column_ready_dq = cur_sdram_dq && cur_active && cur_rcd_ready &&
                           (cur_reading_dq || (turnaround_ready_dq && write_column_ok_dq));

  // Open the next row by taking a column slot only when waiting longer would delay the next command; a
  // read followed by a write always leaves free slots in the bus turnaround.
  // Whether a ready column would be stolen depends on flops alone, so each decision below is one LUT after
  // column_ready.
  logic steal_ok;
  logic steal_ok_dq;
  logic steal;
  (* keep *) logic act_next;
  (* keep *) logic act_cur;
  (* keep *) logic column_issue;
  (* keep *) logic column_issue_dq;

  assign read_then_write    = cur_is_read && next_is_write;
  assign read_then_write_dq = cur_is_read_dq && next_is_write_dq;

  assign steal_ok        = can_act_next && steal_window && !read_then_write;
  assign steal_ok_dq     = can_act_next && cur_steal_window_dq && !read_then_write_dq;
  assign steal           = column_ready && steal_ok;
  assign act_cur         = can_act_cur;
  assign column_issue    = column_ready && !steal_ok;
  assign column_issue_dq = column_ready_dq && !steal_ok_dq;
  assign act_next        = can_act_next && (steal || (!column_ready && !act_cur));

  // poison and drop operations need no SDRAM command
  logic [3:0] side_count;
  logic       cur_is_poison;
  logic       cur_is_drop;
  logic [3:0] side_count_dq;
  logic       cur_is_poison_dq;
  logic       cur_is_drop_dq;
  (* keep *) logic return_busy;
  (* keep *) logic poison_push;
  (* keep *) logic drop_pop;
  (* keep *) logic return_busy_dq;
  (* keep *) logic poison_push_dq;
  (* keep *) logic drop_pop_dq;

  assign poison_push    = cur_valid && cur_is_poison && !side_count[3] && !return_busy;
  assign drop_pop       = cur_valid && cur_is_drop && !side_count[3] && write_valid;
  assign poison_push_dq = cur_valid_dq && cur_is_poison_dq && !side_count_dq[3] && !return_busy_dq;
  assign drop_pop_dq    = cur_valid_dq && cur_is_drop_dq && !side_count_dq[3] && write_valid;

  // The slot is released from flags alone, so the next command's choice never waits for this cycle's column
  // decision. cur_last is set only by the column before the last, and the last column always issues in the next
  // cycle: its operation is open and past tRCD, the turnaround cannot restart within one operation, it needs no
  // write word and it is outside the steal window. A poison or drop operation ends one cycle after its eighth
  // word, which costs nothing on the SDRAM.
  assign cur_finishing    = cur_valid && (cur_last || side_count[3]);
  assign cur_finishing_dq = cur_valid_dq && (cur_last_dq || side_count_dq[3]);

  // Position after this column, from compares and increments only. The steal window never includes the last
  // column, so that the end of an operation does not wait for the activation logic. Reads go 16, 17, 0 .. 15 and
  // writes 0 .. 17, so the address steps by one except where it returns to the line's first column.
  logic [4:0] index_after;
  logic       phase_after;
  logic       reading_after;
  logic       last_after;
  logic       steal_after;
  logic       to_first_column;

  assign index_after     = (cur_index == 5'd17) ? 5'd0 : cur_index + 1'b1;
  assign phase_after     = cur_write_phase || (cur_index == 5'd17);
  assign reading_after   = cur_is_read || (cur_is_partial && !phase_after);
  assign last_after      = (cur_index == 5'd16) && (!cur_is_partial || cur_write_phase);
  assign steal_after     = (cur_index >= 5'(17 - STEAL_COLUMNS)) && (cur_index <= 5'd15) &&
                           !(cur_is_partial && !cur_write_phase);
  assign to_first_column = cur_reading && (cur_index == 5'd1 || cur_index == 5'd17);

  logic phase_after_dq;
  logic reading_after_dq;
  logic last_after_dq;
  logic steal_after_dq;
  logic to_first_column_dq;

  assign phase_after_dq     = cur_write_phase_dq || (cur_index_dq == 5'd17);
  assign reading_after_dq   = cur_is_read_dq || (cur_is_partial_dq && !phase_after_dq);
  assign last_after_dq      = (cur_index_dq == 5'd16) && (!cur_is_partial_dq || cur_write_phase_dq);
  assign steal_after_dq     = (cur_index_dq >= 5'(17 - STEAL_COLUMNS)) && (cur_index_dq <= 5'd15) &&
                              !(cur_is_partial_dq && !cur_write_phase_dq);
  assign to_first_column_dq = cur_reading_dq && (cur_index_dq == 5'd1 || cur_index_dq == 5'd17);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_valid       <= 1'b0;
      next_active      <= 1'b0;
      cur_valid        <= 1'b0;
      cur_active       <= 1'b0;
      cur_write_phase  <= 1'b0;
      cur_index        <= '0;
      cur_reading      <= 1'b0;
      cur_last         <= 1'b0;
      cur_steal_window <= 1'b0;
      column_address   <= '0;
      side_count       <= '0;
    end else begin
      if (next_take) begin
        next_valid  <= 1'b1;
        next_active <= 1'b0;
      end else if (next_moving) begin
        next_valid  <= 1'b0;
        next_active <= 1'b0;
      end else if (act_next) begin
        next_active <= 1'b1;
      end

      if (next_moving) begin
        cur_valid        <= 1'b1;
        cur_active       <= next_active || act_next;
        cur_write_phase  <= 1'b0;
        cur_index        <= '0;
        cur_reading      <= next_reading;
        column_address   <= next_column + (next_reading ? 9'd16 : 9'd0);
        cur_last         <= 1'b0;
        cur_steal_window <= 1'b0;
        side_count       <= '0;
      end else begin
        if (cur_finishing) cur_valid <= 1'b0;
        if (act_cur) cur_active <= 1'b1;
        if (column_issue) begin
          cur_index        <= index_after;
          cur_write_phase  <= phase_after;
          cur_reading      <= reading_after;
          column_address   <= to_first_column ? cur_column : column_address + 1'b1;
          cur_last         <= last_after;
          cur_steal_window <= steal_after;
        end
        if (poison_push || drop_pop) side_count <= side_count + 1'b1;
      end
    end
  end

  // DQ-side copies of the slot flags and the column position, with the read tag's offset, which only the DQ
  // side uses
  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_valid_dq       <= 1'b0;
      cur_valid_dq        <= 1'b0;
      cur_index_dq        <= '0;
      cur_write_phase_dq  <= 1'b0;
      cur_reading_dq      <= 1'b0;
      cur_last_dq         <= 1'b0;
      cur_steal_window_dq <= 1'b0;
      column_offset       <= '0;
      side_count_dq       <= '0;
    end else begin
      if (next_take_dq) next_valid_dq <= 1'b1;
      else if (next_moving_dq) next_valid_dq <= 1'b0;

      if (next_moving_dq) begin
        cur_valid_dq        <= 1'b1;
        cur_index_dq        <= '0;
        cur_write_phase_dq  <= 1'b0;
        cur_reading_dq      <= next_reading_dq;
        cur_last_dq         <= 1'b0;
        cur_steal_window_dq <= 1'b0;
        column_offset       <= next_reading_dq ? 5'd16 : 5'd0;
        side_count_dq       <= '0;
      end else begin
        if (cur_finishing_dq) cur_valid_dq <= 1'b0;
        if (column_issue_dq) begin
          cur_index_dq        <= (cur_index_dq == 5'd17) ? 5'd0 : cur_index_dq + 1'b1;
          cur_write_phase_dq  <= phase_after_dq;
          cur_reading_dq      <= reading_after_dq;
          cur_last_dq         <= last_after_dq;
          cur_steal_window_dq <= steal_after_dq;
          column_offset       <= to_first_column_dq ? 5'd0 : column_offset + 1'b1;
        end
        if (poison_push_dq || drop_pop_dq) side_count_dq <= side_count_dq + 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_rcd_wait  <= '0;
      cur_rcd_wait   <= '0;
      cur_rcd_ready  <= 1'b0;
    end else begin
      if (act_next) next_rcd_wait <= WAIT_WIDTH'(RCD_CYCLES - 1);
      else next_rcd_wait <= (next_rcd_wait == '0) ? '0 : next_rcd_wait - 1'b1;

      if (next_moving) begin
        cur_rcd_wait  <= act_next ? WAIT_WIDTH'(RCD_CYCLES - 1) :
                         (next_rcd_wait == '0) ? '0 : next_rcd_wait - 1'b1;
        cur_rcd_ready <= act_next ? (RCD_CYCLES <= 1) : (next_rcd_wait <= 1);
      end else if (act_cur) begin
        cur_rcd_wait  <= WAIT_WIDTH'(RCD_CYCLES - 1);
        cur_rcd_ready <= (RCD_CYCLES <= 1);
      end else begin
        cur_rcd_wait  <= (cur_rcd_wait == '0) ? '0 : cur_rcd_wait - 1'b1;
        cur_rcd_ready <= (cur_rcd_wait <= 1);
      end
    end
  end

  // kind flags {poison, drop, write, read, partial}
  function automatic logic [4:0] kind_flags(input kind_t kind);
    return {kind == KIND_POISON, kind == KIND_DROP, kind == KIND_WRITE, kind == KIND_READ, kind == KIND_PARTIAL};
  endfunction

  logic entry_is_sdram;
  logic entry_is_write;
  logic entry_reading;

  assign entry_is_sdram = (entry_kind == KIND_READ || entry_kind == KIND_WRITE || entry_kind == KIND_PARTIAL);
  assign entry_is_write = (entry_kind == KIND_WRITE);
  assign entry_reading  = (entry_kind == KIND_READ || entry_kind == KIND_PARTIAL);

  always_ff @(posedge clock) begin
    if (next_take) begin
      next_kind     <= entry_kind;
      next_is_sdram <= entry_is_sdram;
      next_is_write <= entry_is_write;
      next_reading  <= entry_reading;
      next_bank     <= map_bank;
      next_row      <= map_row;
      next_column   <= map_column;
    end
    if (next_moving) begin
      cur_is_sdram   <= next_is_sdram;
      {cur_is_poison, cur_is_drop, cur_is_write, cur_is_read, cur_is_partial} <= kind_flags(next_kind);
      cur_bank       <= next_bank;
      cur_row        <= next_row;
      cur_column     <= next_column;
    end
  end

  // DQ-side copies of the operation kinds, with the command id, which only the DQ side uses
  (* keep *) always_ff @(posedge clock) begin
    if (next_take_dq) begin
      next_kind_dq     <= entry_kind;
      next_is_sdram_dq <= entry_is_sdram;
      next_is_write_dq <= entry_is_write;
      next_reading_dq  <= entry_reading;
      next_id          <= map_id;
    end
    if (next_moving_dq) begin
      cur_is_sdram_dq <= next_is_sdram_dq;
      {cur_is_poison_dq, cur_is_drop_dq, cur_is_write_dq, cur_is_read_dq, cur_is_partial_dq} <=
        kind_flags(next_kind_dq);
      cur_id          <= next_id;
    end
  end

  // ------------------------------------------------------------------------------------------------
  // initialization and refresh
  logic [POWER_WIDTH-1:0]   power_timer;
  logic [REFRESH_WIDTH-1:0] refresh_timer;
  logic                     power_done;
  logic                     restart_pending;
  logic                     refresh_due;
  logic [3:0]               init_refreshes_left;
  logic                     banks_quiet;
  (* keep *) logic          act_any;
  (* keep *) logic          last_issue;
  logic                     mode_issue;
  logic                     precharge_issue;
  logic                     refresh_any;
  logic                     init_command;
  logic [3:0]               init_code;
  (* keep *) logic refresh_issue;

  // Registered from the values that the ready flags take next, with every command that could end the quiet
  // excluded, so it equals the quiet of the banks in the cycle it is used.
  logic [3:0] banks_counted_out;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      banks_counted_out[b] = (bank_cycle_wait[b] <= 1) && (bank_precharge_wait[b] <= 1);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) banks_quiet <= 1'b0;
    else banks_quiet <= (bank_open == '0) && (banks_counted_out == 4'hF) && (global_wait <= 1) &&
                        !act_any && !last_issue && !refresh_any && !precharge_issue && !mode_issue;
  end

  assign refresh_issue = running && refresh_pending && banks_quiet &&
                         !(cur_valid && cur_active) && !(next_valid && next_active);

  always_comb begin
    init_command = 1'b0;
    init_code    = COMMAND_NOP;
    case (state)
      STATE_PRECHARGE: if (power_done && banks_quiet) begin
        init_command = 1'b1;
        init_code    = COMMAND_PRECHARGE;
      end
      STATE_REFRESH: if (global_ready) begin
        init_command = 1'b1;
        init_code    = COMMAND_REFRESH;
      end
      STATE_MODE: if (global_ready) begin
        init_command = 1'b1;
        init_code    = COMMAND_MODE;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state               <= STATE_POWER_UP;
      running             <= 1'b0;
      power_timer         <= POWER_WIDTH'(POWER_UP_CYCLES);
      power_done          <= (POWER_UP_CYCLES == 0);
      refresh_timer       <= REFRESH_WIDTH'(REFRESH_CYCLES);
      refresh_due         <= 1'b0;
      refresh_pending     <= 1'b0;
      restart_pending     <= 1'b0;
      init_refreshes_left <= 4'(INIT_REFRESHES);
    end else begin
      // each flag is set in the cycle in which its counter reads zero, so no decision compares a whole counter
      if (power_timer != '0) power_timer <= power_timer - 1'b1;
      power_done <= (power_timer <= 1);

      case (state)
        STATE_POWER_UP: if (power_done) state <= STATE_PRECHARGE;
        STATE_PRECHARGE: if (init_command) begin
          state               <= STATE_REFRESH;
          init_refreshes_left <= 4'(INIT_REFRESHES);
        end
        STATE_REFRESH: if (init_command) begin
          init_refreshes_left <= init_refreshes_left - 1'b1;
          if (init_refreshes_left == 4'd1) state <= STATE_MODE;
        end
        STATE_MODE: if (init_command) begin
          state           <= STATE_RUN;
          running         <= 1'b1;
          refresh_timer   <= REFRESH_WIDTH'(REFRESH_CYCLES);
          refresh_due     <= 1'b0;
          refresh_pending <= 1'b0;
        end
        default: begin
          // The bridge restarts us only when every command has finished. The request is held until the late idle
          // flag agrees.
          if (restart) restart_pending <= 1'b1;
          if (restart_pending && idle) begin
            state           <= STATE_PRECHARGE;
            running         <= 1'b0;
            restart_pending <= 1'b0;
          end else begin
            if (refresh_timer != '0) begin
              refresh_timer <= refresh_timer - 1'b1;
              refresh_due   <= (refresh_timer == 1);
            end else begin
              refresh_pending <= 1'b1;
            end
            if (refresh_issue) begin
              refresh_pending <= 1'b0;
              refresh_timer   <= REFRESH_WIDTH'(REFRESH_CYCLES);
              refresh_due     <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  assign initialized = running;

  // ------------------------------------------------------------------------------------------------
  // timing counters
  function automatic logic [WAIT_WIDTH-1:0] count_down(input logic [WAIT_WIDTH-1:0] value);
    return (value == '0) ? '0 : value - 1'b1;
  endfunction

  assign act_any         = act_cur || (can_act_next && (steal_ok || !column_ready));

  // activation per bank, one LUT after column_ready: a ready column means a steal, otherwise the current row
  // goes first
  logic [3:0] act_on_bank;
  logic [3:0] act_if_ready;
  logic [3:0] act_if_waiting;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      act_if_ready[b]   = (can_act_cur && cur_bank == 2'(b)) || (steal_ok && next_bank == 2'(b));
      act_if_waiting[b] = can_act_cur ? (cur_bank == 2'(b)) : (can_act_next && next_bank == 2'(b));
      act_on_bank[b]    = column_ready ? act_if_ready[b] : act_if_waiting[b];
    end
  end

  assign last_issue      = cur_valid && cur_last;
  assign precharge_issue = init_command && init_code == COMMAND_PRECHARGE;
  assign refresh_any     = (init_command && init_code == COMMAND_REFRESH) || refresh_issue;
  assign mode_issue      = init_command && init_code == COMMAND_MODE;

  // Each counter carries a flag that is set when the counter will be zero, so that the issue logic tests one
  // flop instead of a five-bit compare.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_open        <= '0;
      rrd_wait         <= '0;
      global_wait      <= '0;
      turnaround_wait  <= '0;
      global_ready     <= 1'b1;
      turnaround_ready <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        bank_cycle_wait[b]     <= '0;
        bank_precharge_wait[b] <= '0;
      end
    end else begin
      if (act_any) rrd_wait <= WAIT_WIDTH'(RRD_CYCLES - 1);
      else rrd_wait <= count_down(rrd_wait);

      if (refresh_any) begin
        global_wait  <= WAIT_WIDTH'(RFC_CYCLES - 1);
        global_ready <= (RFC_CYCLES <= 1);
      end else if (precharge_issue) begin
        global_wait  <= WAIT_WIDTH'(RP_CYCLES - 1);
        global_ready <= (RP_CYCLES <= 1);
      end else if (mode_issue) begin
        global_wait  <= WAIT_WIDTH'(T_MRD_CYCLES - 1);
        global_ready <= (T_MRD_CYCLES <= 1);
      end else begin
        global_wait  <= count_down(global_wait);
        global_ready <= (global_wait <= 1);
      end

      if (column_issue && column_is_read) begin
        turnaround_wait  <= WAIT_WIDTH'(TURNAROUND_CYCLES - 1);
        turnaround_ready <= (TURNAROUND_CYCLES <= 1);
      end else begin
        turnaround_wait  <= count_down(turnaround_wait);
        turnaround_ready <= (turnaround_wait <= 1);
      end

      // A bank may be activated again when both tRC from its activation and its precharge have run out. The
      // precharge counter is loaded from flags alone, so only the activation reaches the counters late.
      for (int b = 0; b < 4; b++) begin
        if (act_on_bank[b]) begin
          bank_open[b]       <= 1'b1;
          bank_cycle_wait[b] <= WAIT_WIDTH'(RC_CYCLES - 1);
        end else begin
          bank_cycle_wait[b] <= count_down(bank_cycle_wait[b]);
        end

        // auto precharge starts one cycle after a read, tWR after a write
        if (last_issue && cur_bank == 2'(b)) begin
          bank_open[b]           <= 1'b0;
          bank_precharge_wait[b] <= column_is_read ? WAIT_WIDTH'(RP_CYCLES) : WAIT_WIDTH'(WR_CYCLES + RP_CYCLES - 1);
        end else begin
          bank_precharge_wait[b] <= count_down(bank_precharge_wait[b]);
        end
      end
    end
  end

  // DQ-side copy of the turnaround timer
  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      turnaround_wait_dq  <= '0;
      turnaround_ready_dq <= 1'b1;
    end else if (column_issue_dq && cur_reading_dq) begin
      turnaround_wait_dq  <= WAIT_WIDTH'(TURNAROUND_CYCLES - 1);
      turnaround_ready_dq <= (TURNAROUND_CYCLES <= 1);
    end else begin
      turnaround_wait_dq  <= count_down(turnaround_wait_dq);
      turnaround_ready_dq <= (turnaround_wait_dq <= 1);
    end
  end

  // ------------------------------------------------------------------------------------------------
  // activation permissions for the next cycle
  assign refresh_coming = refresh_pending || refresh_due;
  assign act_events     = act_any || next_take || next_moving || cur_finishing || refresh_issue || init_command;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      act_next_allowed <= 1'b0;
      act_cur_allowed  <= 1'b0;
    end else begin
      act_next_allowed <= running && !act_events && next_sdram && !next_active && !refresh_coming &&
                          !bank_open[next_bank] && (bank_cycle_wait[next_bank] <= 1) &&
                          (bank_precharge_wait[next_bank] <= 1) &&
                          (rrd_wait <= 1) && (global_wait <= 1) && !(cur_sdram && cur_bank == next_bank);
      // A pending refresh stops new activations, except the current one when the next is already open;
      // otherwise the open next row could never drain and the refresh would wait for ever.
      act_cur_allowed  <= running && !act_events && cur_sdram && !cur_active && (!refresh_coming || next_active) &&
                          !bank_open[cur_bank] && (bank_cycle_wait[cur_bank] <= 1) &&
                          (bank_precharge_wait[cur_bank] <= 1) &&
                          (rrd_wait <= 1) && (global_wait <= 1);
    end
  end

  // A restart waits for both slots to empty, so a permission never outlives running.
  assign can_act_next = act_next_allowed;
  assign can_act_cur  = act_cur_allowed;

  // ------------------------------------------------------------------------------------------------
  // write data for the pins
  logic [7:0][7:0]  check_bytes;
  logic [7:0][63:0] merge_data;
  logic [31:0]      column_data;
  logic             merge_pop;
  logic             encode_valid;
  logic [3:0][7:0]  encode_quarters;
  logic             encode_poison;
  logic [2:0]       encode_word;

  always_comb begin
    if (cur_index_dq >= 5'd16) begin
      column_data = cur_index_dq[0] ? check_bytes[7:4] : check_bytes[3:0];
    end else if (cur_is_write_dq) begin
      column_data = cur_index_dq[0] ? write_data[63:32] : write_data[31:0];
    end else begin
      column_data = cur_index_dq[0] ? merge_data[cur_index_dq[3:1]][63:32] : merge_data[cur_index_dq[3:1]][31:0];
    end
  end

  // ------------------------------------------------------------------------------------------------
  // pin registers
  logic [3:0] command_code;
  logic [1:0] command_bank;
  logic [12:0] command_address;

  // Bank and address matter only with a command, so they are chosen without the column decision. The bank
  // must be zero for a mode load.
  always_comb begin
    command_code = COMMAND_NOP;
    if (init_command) command_code = init_code;
    else if (refresh_issue) command_code = COMMAND_REFRESH;
    else if (act_next || act_cur) command_code = COMMAND_ACTIVE;
    else if (column_issue) command_code = column_is_read ? COMMAND_READ : COMMAND_WRITE;
  end

  always_comb begin
    if (!running) begin
      command_bank    = '0;
      command_address = (init_code == COMMAND_MODE) ? MODE_VALUE : 13'h0400;
    end else if (act_next) begin
      command_bank    = next_bank;
      command_address = next_row;
    end else if (act_cur) begin
      command_bank    = cur_bank;
      command_address = cur_row;
    end else begin
      command_bank    = cur_bank;
      command_address = {2'b00, column_is_last, 1'b0, column_address};
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sdram_cke   <= 1'b0;
      sdram_cs_n  <= 1'b1;
      sdram_ras_n <= 1'b1;
      sdram_cas_n <= 1'b1;
      sdram_we_n  <= 1'b1;
      sdram_dqm   <= 4'hF;
      sdram_dq_oe <= 1'b0;
    end else begin
      sdram_cke <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= command_code;
      sdram_dqm   <= (state == STATE_POWER_UP) ? 4'hF : 4'h0;
      sdram_dq_oe <= column_issue_dq && !cur_reading_dq;
    end
  end

  always_ff @(posedge clock) begin
    sdram_ba     <= command_bank;
    sdram_a      <= command_address;
    sdram_dq_out <= column_data;
  end

  // encode full-write words as they pass
  assign write_pop = (column_issue_dq && cur_is_write_dq && !cur_index_dq[4] && cur_index_dq[0]) ||
                     drop_pop_dq || merge_pop;

  // a word at the bridge's head, registered here from the bridge's two answers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) write_valid <= 1'b0;
    else write_valid <= write_pop ? write_valid_if_pop : write_valid_if_hold;
  end

  // The word stays at the FIFO head until its second column pops it. We copy the head every cycle, take the
  // check bits of its quarters in the next and combine them in the one after, so neither the issue decision nor
  // the bridge's word select reaches the encoder. The last word's check byte is then written just in time for
  // column 17, two cycles after its first column.
  logic            head_capture;
  logic            head_encode;
  logic [2:0]      head_word;
  logic [2:0]      head_encode_word;
  logic [63:0]     head_data;
  logic [3:0][7:0] head_quarters;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_capture <= 1'b0;
      head_encode  <= 1'b0;
    end else begin
      head_capture <= column_issue_dq && cur_is_write_dq && !cur_index_dq[4] && !cur_index_dq[0];
      head_encode  <= head_capture;
    end
  end

  always_ff @(posedge clock) begin
    head_word     <= cur_index_dq[3:1];
    head_data     <= write_data;
    head_quarters <= check_quarters(head_data);
    if (head_capture) head_encode_word <= head_word;
  end

  always_ff @(posedge clock) begin
    if (head_encode) begin
      check_bytes[head_encode_word] <= check_of_quarters(head_quarters);
    end else if (encode_valid) begin
      check_bytes[encode_word] <= check_of_quarters(encode_quarters) ^ (encode_poison ? POISON_PATTERN : 8'h00);
    end
  end

  // ------------------------------------------------------------------------------------------------
  // read return: tags travel with the commands until the data reach the input register
  typedef struct packed {
    logic                valid;
    logic                partial;
    logic [4:0]          offset;
    logic [ID_WIDTH-1:0] id;
  } tag_t;

  tag_t        tag_pipe [CAPTURE_DELAY + 1];
  tag_t        tag_in;
  tag_t        tag_out;
  logic [31:0] dq_captured;

  assign tag_in.valid   = column_issue_dq && cur_reading_dq;
  assign tag_in.partial = cur_is_partial_dq;
  assign tag_in.offset  = column_offset;
  assign tag_in.id      = cur_id;
  assign tag_out        = tag_pipe[CAPTURE_DELAY];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int i = 0; i <= CAPTURE_DELAY; i++) tag_pipe[i] <= '0;
    end else begin
      tag_pipe[0] <= tag_in;
      for (int i = 1; i <= CAPTURE_DELAY; i++) tag_pipe[i] <= tag_pipe[i-1];
    end
  end

  always_ff @(posedge clock) dq_captured <= sdram_dq_in;

  // assemble words, check columns come first
  logic [31:0]         check_low;
  logic [31:0]         check_high;
  logic [31:0]         low_half;
  logic                word_valid;
  logic [63:0]         word_data;
  logic [7:0]          word_syndrome_low;
  logic [7:0]          word_syndrome_high;
  logic [2:0]          word_index;
  logic                word_partial;
  logic [ID_WIDTH-1:0] word_id;
  logic [63:0]         check_pair;

  assign check_pair = {check_high, check_low};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) word_valid <= 1'b0;
    else word_valid <= tag_out.valid && tag_out.offset < 5'd16 && tag_out.offset[0];
  end

  always_ff @(posedge clock) begin
    if (tag_out.valid) begin
      if (tag_out.offset == 5'd16) check_low <= dq_captured;
      if (tag_out.offset == 5'd17) check_high <= dq_captured;
      if (tag_out.offset < 5'd16 && !tag_out.offset[0]) low_half <= dq_captured;
    end
    word_data          <= {dq_captured, low_half};
    word_syndrome_low  <= check_bits({32'd0, low_half}) ^ check_pair[tag_out.offset[3:1] * 8 +: 8];
    word_syndrome_high <= check_bits({dq_captured, 32'd0});
    word_index         <= tag_out.offset[3:1];
    word_partial       <= tag_out.partial;
    word_id            <= tag_out.id;
  end

  // The syndrome is taken in halves as the word is assembled, so each stage here stays short even when synthesis
  // trades depth for area in the XOR trees.
  logic                syndrome_valid;
  logic [63:0]         syndrome_data;
  logic [7:0]          syndrome_value;
  logic [2:0]          syndrome_index;
  logic                syndrome_partial;
  logic [ID_WIDTH-1:0] syndrome_id;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) syndrome_valid <= 1'b0;
    else syndrome_valid <= word_valid;
  end

  always_ff @(posedge clock) begin
    syndrome_data    <= word_data;
    syndrome_value   <= word_syndrome_low ^ word_syndrome_high;
    syndrome_index   <= word_index;
    syndrome_partial <= word_partial;
    syndrome_id      <= word_id;
  end

  // correction
  logic                fixed_valid;
  logic [63:0]         fixed_data;
  logic                fixed_corrected;
  logic                fixed_uncorrectable;
  logic [2:0]          fixed_index;
  logic                fixed_partial;
  logic [ID_WIDTH-1:0] fixed_id;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) fixed_valid <= 1'b0;
    else fixed_valid <= syndrome_valid;
  end

  always_ff @(posedge clock) begin
    fixed_data          <= correct(syndrome_data, syndrome_value);
    fixed_corrected     <= (syndrome_value != '0) && is_correctable(syndrome_value);
    fixed_uncorrectable <= (syndrome_value != '0) && !is_correctable(syndrome_value);
    fixed_index         <= syndrome_index;
    fixed_partial       <= syndrome_partial;
    fixed_id            <= syndrome_id;
  end

  // partial write merge, then encode into the merge buffer
  logic        merge_valid;
  logic [63:0] merge_word;
  logic        merge_poison;
  logic [2:0]  merge_index;

  assign merge_pop = fixed_valid && fixed_partial;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) merge_valid <= 1'b0;
    else merge_valid <= merge_pop;
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 8; b++) begin
      merge_word[8*b +: 8] <= write_byte_enable[b] ? write_data[8*b +: 8] : fixed_data[8*b +: 8];
    end
    merge_poison <= fixed_uncorrectable && (write_byte_enable != 8'hFF);
    merge_index  <= fixed_index;
  end

  // the check byte of a merged word follows a cycle later, well before the partial write's check columns
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) encode_valid <= 1'b0;
    else encode_valid <= merge_valid;
  end

  always_ff @(posedge clock) begin
    encode_quarters <= check_quarters(merge_word);
    encode_poison   <= merge_poison;
    encode_word     <= merge_index;
  end

  always_ff @(posedge clock) begin
    if (merge_valid) merge_data[merge_index] <= merge_word;
  end

`ifndef SYNTHESIS
  // merged words of the current partial write, for the testbench's check on every write column
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      merge_ready <= '0;
    end else begin
      if (column_issue && cur_is_partial && !cur_write_phase && cur_index == '0) merge_ready <= '0;
      else if (encode_valid) merge_ready[encode_word] <= 1'b1;
    end
  end

  // the slot release above relies on this
  always_ff @(posedge clock or negedge reset_n) begin
    if (reset_n && cur_valid && cur_last && !column_issue) begin
      $error("last column of the current operation did not issue");
    end
  end
`endif

  // registered, and counting the column issued this cycle, so it is never late for a poison response
  logic return_busy_next;

  always_comb begin
    return_busy_next = tag_in.valid || word_valid || syndrome_valid || fixed_valid || merge_valid || encode_valid ||
                       response_valid;
    for (int i = 0; i < CAPTURE_DELAY; i++) return_busy_next |= tag_pipe[i].valid;
  end

  // one copy for each poison decision, both kept so that they stay apart
  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) return_busy <= 1'b0;
    else return_busy <= return_busy_next || tag_out.valid;
  end

  (* keep *) always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) return_busy_dq <= 1'b0;
    else return_busy_dq <= return_busy_next || tag_out.valid;
  end

  // ------------------------------------------------------------------------------------------------
  // responses
  // registered, so the bridge's FIFO pointers start from flops
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) response_valid <= 1'b0;
    else response_valid <= (fixed_valid && !fixed_partial) || poison_push_dq;
  end

  always_ff @(posedge clock) begin
    response_id     <= poison_push_dq ? cur_id : fixed_id;
    response_data   <= poison_push_dq ? 64'd0 : fixed_data;
    response_poison <= poison_push_dq || fixed_uncorrectable;
  end

  // claims and reservations, released as late as the bridge's counts see the pop or push
  logic popped;
  logic popped_late;
  logic pushed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      claimed     <= '0;
      reserved    <= '0;
      popped      <= 1'b0;
      popped_late <= 1'b0;
      pushed      <= 1'b0;
    end else begin
      popped      <= write_pop;
      popped_late <= popped;
      pushed      <= response_valid;
      claimed     <= claimed + ((next_take_dq && entry_needs_data) ? 'd8 : 'd0) - {{COUNT_WIDTH{1'b0}}, popped_late};
      reserved    <= reserved + ((next_take_dq && !entry_needs_data) ? 'd8 : 'd0) - {{COUNT_WIDTH{1'b0}}, pushed};
    end
  end

  // Registered with the command taken this cycle excluded: an idle controller starts work only through a new
  // command, so the flag is late but never wrong.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) idle <= 1'b0;
    else idle <= !map_busy && !next_valid && !cur_valid && !return_busy && !(command_valid && command_ready);
  end

  // ------------------------------------------------------------------------------------------------
  // counters
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
      out_of_range_count  <= '0;
      poisoned_count      <= '0;
    end else begin
      if (fixed_valid && fixed_corrected) corrected_count <= corrected_count + 1'b1;
      if (fixed_valid && fixed_uncorrectable) uncorrectable_count <= uncorrectable_count + 1'b1;
      if (next_take_dq && map_out_of_range) out_of_range_count <= out_of_range_count + 1'b1;
      if (next_take_dq && entry_drained) poisoned_count <= poisoned_count + 1'b1;
    end
  end

endmodule
