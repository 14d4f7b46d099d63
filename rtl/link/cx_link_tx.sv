// Transmit side on tx_sclk. Core words are taken from core_clk into two alternating holding registers and
// read out a link word a cycle by a position counter that the core's superframe start sets. Each flit's CRC is
// computed a link word a cycle as the words are read and goes out in word 31. Protocol flits are stored in the
// replay buffer with their CRC, and a replayed flit is read back with the core's fresh header in word 0 and its
// CRC corrected for the header change in word 31. Every lane, frame lane included, then passes a delay line
// that applies the complement of the RX alignment delay.
module cx_link_tx
  import cx_link_pkg::*;
#(
  parameter int EYE_SEARCH_CYCLES = 131072
) (
  input  logic          tx_sclk,
  input  logic          tx_reset_n,

  // from core_clk, phase-locked
  input  logic          core_beat,
  input  logic          t_valid,
  input  logic [4:0]    t_index,
  input  logic [255:0]  t_data,
  input  logic [1:0]    t_kind,
  input  logic [4:0]    t_slot,
  input  logic          t_frame_start,
  input  logic [1:0]    t_mode,
  input  logic [5:0]    t_delay,

  // I/O cells
  output logic [63:0]   tx_word,
  output logic [3:0]    tx_frame
);

  // Local reset, active high as the FPGA's flops take it, so that it goes from the synchronizer's register to
  // their reset pins with no inverter between. The synchronizer sits among the TX registers, and the lanes' delay
  // lines and output registers beside the pins take copies of their own from it. The beat sampler has a
  // synchronizer of its own, which can sit beside it near the core clock's toggle, and both release on the same
  // edge because tx_reset_n is already synchronous to tx_sclk.
  logic reset;
  logic beat_reset;

  cx_reset_sync_high reset_synchronizer (
    .clock       (tx_sclk),
    .reset_in_n  (tx_reset_n),
    .reset_out   (reset)
  );

  cx_reset_sync_high beat_reset_synchronizer (
    .clock       (tx_sclk),
    .reset_in_n  (tx_reset_n),
    .reset_out   (beat_reset)
  );

  // Core phase
  logic       last_phase;
  logic       take;

  /* verilator lint_off PINCONNECTEMPTY */
  cx_link_beat beat (
    .clock        (tx_sclk),
    .reset        (beat_reset),
    .core_beat    (core_beat),
    .phase        (),
    .phase_valid  (),
    .last_phase   (last_phase),
    .phase_slip   (),
    .phase_missed ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Crossing capture. Control is taken on the second link edge after a core edge, and the enables it gives
  // load the data on the third, which is still one eclk ahead of the next core edge.
  logic [1:0][255:0] hold;
  logic [1:0][4:0]   hold_index;
  logic [1:0]        hold_load;
  logic [2:0][1:0]   flit_kind;
  logic [2:0][4:0]   flit_slot;
  logic [1:0]        mode_pending;
  logic [6:0]        position;

  always_ff @(posedge tx_sclk or posedge reset)
    if (reset) begin
      take      <= 1'b0;
      hold_load <= '0;
    end else begin
      take      <= last_phase;
      hold_load <= take && t_valid ? 2'(1) << t_index[0] : 2'd0;
    end

  // Each holding register keeps the index it was loaded with, so that the CRC can tell a flit read out of
  // step with the core's words. The reset value is no index at all.
  for (genvar h = 0; h < 2; h++) begin : holds
    always_ff @(posedge tx_sclk)
      if (hold_load[h])
        hold[h] <= t_data;

    always_ff @(posedge tx_sclk or posedge reset)
      if (reset)
        hold_index[h] <= '1;
      else if (hold_load[h])
        hold_index[h] <= t_index;
  end

  always_ff @(posedge tx_sclk or posedge reset)
    if (reset) begin
      flit_kind    <= '0;
      flit_slot    <= '0;
      mode_pending <= MODE_OFF;
      position     <= '0;
    end else begin
      if (take && t_valid && t_index[2:0] == 3'd0) begin
        flit_kind[t_index[4:3]] <= t_kind;
        flit_slot[t_index[4:3]] <= t_slot;
      end
      if (take) begin
        mode_pending <= t_mode;
      end

      // Word 0 of the superframe is read two cycles after the capture that carries its start
      if (take && t_frame_start)
        position <= 7'd94;
      else
        position <= position == 7'd95 ? 7'd0 : position + 7'd1;
    end

  // Line stage, changed at superframe starts
  typedef enum logic [1:0] {
    LINE_OFF,
    LINE_PRBS,
    LINE_ALIGN,
    LINE_FLITS
  } line_t;

  line_t       line;
  logic [17:0] line_timer;
  line_t       line_next;
  logic        sequence_start;
  logic        superframe_end;
  logic        prbs_done;
  logic        prbs_start;

  // A new pattern sequence starts at the eye search from any stage, with its timer and generators reset
  always_comb begin
    line_next = line;
    sequence_start = 1'b0;
    if (superframe_end)
      unique case (mode_pending)
        MODE_START:   sequence_start = 1'b1;
        MODE_PATTERN: sequence_start = line == LINE_OFF || line == LINE_FLITS;
        MODE_FLITS:   line_next = LINE_FLITS;
        default:      line_next = LINE_OFF;
      endcase
    if (prbs_done)
      line_next = LINE_ALIGN;
    if (sequence_start)
      line_next = LINE_PRBS;
  end

  // Flags registered a cycle ahead of their use
  always_ff @(posedge tx_sclk or posedge reset)
    if (reset) begin
      line           <= LINE_OFF;
      line_timer     <= '0;
      superframe_end <= 1'b0;
      prbs_done      <= 1'b0;
      prbs_start     <= 1'b0;
    end else begin
      line           <= line_next;
      line_timer     <= line_next != line || sequence_start ? '0 : line_timer + 18'd1;
      superframe_end <= take && t_frame_start ? 1'b0 : position == 7'd94;
      prbs_done      <= line == LINE_PRBS && line_next == LINE_PRBS && !sequence_start &&
                        line_timer == 18'(EYE_SEARCH_CYCLES - 2);
      prbs_start     <= sequence_start;
    end

  // Read stage
  logic [63:0] r1_word;
  logic [6:0]  r1_position;
  logic [1:0]  r1_kind;
  logic [4:0]  r1_slot;
  line_t       r1_line;
  logic        r1_restart;
  logic        r1_first;
  logic        r1_last;
  logic        r1_in_step;
  logic [1:0]  position_flit;
  logic        replay_read;

  assign position_flit = position[6:5];
  assign replay_read = line == LINE_FLITS && flit_kind[position_flit] == KIND_REPLAY;

  always_ff @(posedge tx_sclk)
    r1_word <= hold[position[2]][position[1:0] * 64 +: 64];

  always_ff @(posedge tx_sclk or posedge reset)
    if (reset) begin
      r1_position <= '0;
      r1_kind     <= KIND_IDLE;
      r1_slot     <= '0;
      r1_line     <= LINE_OFF;
      r1_restart  <= 1'b0;
      r1_first    <= 1'b0;
      r1_last     <= 1'b0;
      r1_in_step  <= 1'b0;
    end else begin
      r1_position <= position;
      r1_kind     <= flit_kind[position_flit];
      r1_slot     <= flit_slot[position_flit];
      r1_line     <= line;
      r1_restart  <= prbs_start;
      r1_first    <= position[4:0] == 5'd0;
      r1_last     <= position[4:0] == 5'd31;
      r1_in_step  <= hold_index[position[2]] == position[6:2];
    end

  // Second stage, level with the buffer's output register
  logic [63:0] r2_word;
  logic [6:0]  r2_position;
  logic [1:0]  r2_kind;
  logic [4:0]  r2_slot;
  line_t       r2_line;
  logic        r2_restart;
  logic        r2_first;
  logic        r2_last;
  logic        r2_in_step;
  logic [63:0] stored;

  always_ff @(posedge tx_sclk)
    r2_word <= r1_word;

  always_ff @(posedge tx_sclk or posedge reset)
    if (reset) begin
      r2_position <= '0;
      r2_kind     <= KIND_IDLE;
      r2_slot     <= '0;
      r2_line     <= LINE_OFF;
      r2_restart  <= 1'b0;
      r2_first    <= 1'b0;
      r2_last     <= 1'b0;
      r2_in_step  <= 1'b0;
    end else begin
      r2_position <= r1_position;
      r2_kind     <= r1_kind;
      r2_slot     <= r1_slot;
      r2_line     <= r1_line;
      r2_restart  <= r1_restart;
      r2_first    <= r1_first;
      r2_last     <= r1_last;
      r2_in_step  <= r1_in_step;
    end

  // Flit CRC over words 0 to 30. The data part of each word's step is taken in the read stage and the register
  // follows in the second. The register runs 32 zero bits ahead, for the lower half of word 31 that the core
  // sends as zero, so after word 30 its complement is the CRC of bytes 0 to 251. A flit that was not read
  // wholly in step with the core's words, after a core reset or a grid jump, leaves with its CRC
  // complemented, so that the peer drops it rather than take words the core never put in it.
  logic [31:0] crc_data;
  logic [31:0] crc_state;
  logic        crc_in_step;
  logic [31:0] crc_value;

  logic [31:0] crc_word;

  cx_link_crc_data #(
    .AHEAD (1'b1)
  ) crc_data_tree (
    .data (r1_word),
    .part (crc_word)
  );

  always_ff @(posedge tx_sclk)
    crc_data <= crc_word;

  always_ff @(posedge tx_sclk) begin
    crc_state   <= crc_step_64(r2_first ? CRC_INIT_AHEAD : crc_state, 64'd0) ^ crc_data;
    crc_in_step <= r2_in_step && (r2_first || crc_in_step);
  end

  assign crc_value = crc_state ^ {32{r2_in_step && crc_in_step}};

  // Replayed flits: new header in word 0, CRC corrected in word 31
  logic [63:0] header_change;
  logic [31:0] crc_change;
  logic [4:0]  r2_word_number;
  logic        r2_replay;

  assign r2_word_number = r2_position[4:0];
  assign r2_replay = r2_line == LINE_FLITS && r2_kind == KIND_REPLAY;

  // Two register stages, since the correction is needed only 31 words later
  logic [3:0][31:0] crc_part;

  always_ff @(posedge tx_sclk) begin
    if (r2_replay && r2_word_number == 5'd0)
      header_change <= stored ^ r2_word;
    for (int g = 0; g < 4; g++)
      crc_part[g] <= crc_header_change(header_change & (64'hFFFF << (16 * g)));
    crc_change <= crc_part[0] ^ crc_part[1] ^ crc_part[2] ^ crc_part[3];
  end

  // Line word
  logic [6:0]        prbs_state [17];
  logic [16:0][3:0]  prbs_bits;
  logic [3:0]        align_count;
  logic [63:0]       line_word;
  logic [3:0]        line_frame;

  // Each generator starts from l + 1, and its first advance gives the first bits sent
  always_ff @(posedge tx_sclk or posedge reset)
    if (reset) begin
      for (int l = 0; l < 17; l++)
        prbs_state[l] <= 7'(l + 1);
      align_count <= '0;
    end else begin
      for (int l = 0; l < 17; l++)
        prbs_state[l] <= prbs7_advance(r2_restart ? 7'(l + 1) : prbs_state[l])[6:0];
      align_count <= r2_line == LINE_ALIGN ? align_count + 4'd1 : '0;
    end

  always_comb
    for (int l = 0; l < 17; l++)
      prbs_bits[l] = prbs7_advance(r2_restart ? 7'(l + 1) : prbs_state[l])[10:7];

  always_comb begin
    line_word  = '0;
    line_frame = '0;
    unique case (r2_line)
      LINE_PRBS: begin
        line_word  = prbs_bits[15:0];
        line_frame = prbs_bits[FRAME_LANE];
      end
      LINE_ALIGN: begin
        for (int l = 0; l < 16; l++)
          line_word[4 * l +: 4] = align_count == 4'd0 ? ALIGN_MARKER : ALIGN_FILL;
        line_frame = align_count == 4'd0 ? ALIGN_MARKER : ALIGN_FILL;
      end
      LINE_FLITS: begin
        if (r2_kind != KIND_REPLAY || r2_word_number == 5'd0)
          line_word = r2_word;
        else if (r2_word_number == 5'd31)
          line_word = stored ^ {crc_change, 32'd0};
        else
          line_word = stored;
        if (r2_last && r2_kind != KIND_REPLAY)
          line_word[63:32] = crc_value;
        if (r2_word_number == 5'd0)
          line_frame = r2_position == 7'd0 ? FRAME_SUPERFRAME : FRAME_FLIT;
      end
      default: ;
    endcase
  end

  // Complement delay and output registers
  logic [16:0][3:0] lane_word;
  logic [16:0][3:0] lane_previous;
  logic [16:0][3:0] lane_out;

  always_ff @(posedge tx_sclk) begin
    lane_word     <= {line_frame, line_word};
    lane_previous <= lane_word;
  end

  // Replay buffer, 32 flits of 32 link words. Protocol flits are stored from the line stage, where word 31 has
  // its CRC, and a flit is read back no sooner than 29 words after its own writing.
  logic [6:0] r3_position;
  logic [1:0] r3_kind;
  logic [4:0] r3_slot;
  line_t      r3_line;
  logic       store_write;

  always_ff @(posedge tx_sclk or posedge reset)
    if (reset) begin
      r3_position <= '0;
      r3_kind     <= KIND_IDLE;
      r3_slot     <= '0;
      r3_line     <= LINE_OFF;
    end else begin
      r3_position <= r2_position;
      r3_kind     <= r2_kind;
      r3_slot     <= r2_slot;
      r3_line     <= r2_line;
    end

  assign store_write = r3_line == LINE_FLITS && r3_kind == KIND_PROTOCOL;

  cx_sram_1r1w #(
    .WIDTH           (64),
    .DEPTH           (1024),
    .OUTPUT_REGISTER (1'b1)
  ) replay_buffer (
    .clock         (tx_sclk),
    .write_enable  (store_write),
    .write_address ({r3_slot, r3_position[4:0]}),
    .write_data    (lane_word[15:0]),
    .read_enable   (replay_read),
    .read_address  ({flit_slot[position_flit], position[4:0]}),
    .read_data     (stored)
  );

  // Each lane keeps its own reset copy and its own copy of the delay, taken with the crossing capture, so that
  // neither reaches the pins from a register with a fanout of 17 lanes
  for (genvar l = 0; l < 17; l++) begin : lanes
    logic       lane_reset;
    logic [5:0] delay;
    logic [3:0] pin_word;

    cx_reset_copy lane_reset_copy (
      .clock     (tx_sclk),
      .reset_in  (reset),
      .reset_out (lane_reset)
    );

    always_ff @(posedge tx_sclk or posedge lane_reset)
      if (lane_reset)
        delay <= '0;
      else if (take)
        delay <= t_delay;

    cx_link_delay_line delay_line (
      .clock         (tx_sclk),
      .reset_n       (!lane_reset),
      .data_in       (lane_word[l]),
      .previous_in   (lane_previous[l]),
      .delay         (delay),
      .data_out      (lane_out[l])
    );

    always_ff @(posedge tx_sclk or posedge lane_reset)
      if (lane_reset)
        pin_word <= '0;
      else
        pin_word <= lane_out[l];

    if (l == FRAME_LANE) begin : frame
      assign tx_frame = pin_word;
    end else begin : data
      assign tx_word[4 * l +: 4] = pin_word;
    end
  end

endmodule
