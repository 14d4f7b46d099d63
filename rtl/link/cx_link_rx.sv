// Receive side on rx_sclk. A new training epoch sweeps every lane's DELAYF with the PRBS-7 checkers running
// and sets it to the centre of the widest clean window, then aligns bits and words on the 1110 markers and
// delays each lane to the latest one. On the frame lane the superframe marker then decides a common delay of
// up to 11 UI (the alignment delay), so that each superframe starts in the link cycle after a core edge, and
// a marker split across two words, which the peer's own retiming causes, is pulled whole first. Each flit's
// CRC-32C is checked here a link word a cycle, and the verdict crosses to core_clk with the flit's word 7.
// The eye centres also tell how many edges after the flit's start at the pins the latest lane's bits are
// captured, and that capture lag goes to the transmitter with the alignment delay.
module cx_link_rx
  import cx_link_pkg::*;
#(
  parameter int EYE_GUARD_CYCLES   = 4096,
  parameter int TAPS               = 128,
  parameter int TAP_PS             = 25,
  parameter int EDGE_GUARD_TAPS    = 2,
  parameter int TAP_SETTLE_CYCLES  = 32,
  parameter int TAP_CHECK_CYCLES   = 768,
  parameter int MIN_EYE_TAPS       = 8,
  parameter int ALIGN_WINDOW       = 64,
  parameter int ALIGN_TIMEOUT_LOG2 = 19,
  parameter int FRAME_TIMEOUT_LOG2 = 14,
  parameter int PRBS_DETECT_CYCLES = 256
) (
  input  logic          rx_sclk,
  input  logic          rx_reset_n,

  // I/O cells
  input  logic [63:0]   rx_word,
  input  logic [3:0]    rx_frame,
  output logic [16:0]   rx_delay_load_n,
  output logic [16:0]   rx_delay_move,
  output logic [16:0]   rx_delay_direction,

  // from core_clk, phase-locked
  input  logic          core_beat,
  input  logic          train_epoch,

  // to core_clk, phase-locked
  output logic          cross_valid,
  output logic [4:0]    cross_index,
  output logic [255:0]  cross_data,
  output logic          cross_framed,
  output logic          cross_failed,
  output logic          cross_crc_good,
  output logic          cross_loss,
  output logic          cross_epoch,
  output logic [3:0]    cross_align_delay,
  output logic [1:0]    cross_capture_lag
);

  // Capture lag thresholds. With its eye centred, a lane's bit is taken k edges after the edge at or after its
  // start at the pins when the centre tap lies between k - 1/2 and k + 1/2 UI. Each threshold sits
  // EDGE_GUARD_TAPS below its half UI, so a bit that starts exactly on an edge, where the tap steps leave the
  // measured centre a fraction of a tap short, counts as starting at that edge.
  localparam int UI_FS       = 1_666_667;
  localparam int LAG_ONE_TAP = (UI_FS / 2 + TAP_PS * 500) / (TAP_PS * 1000) - EDGE_GUARD_TAPS;
  localparam int LAG_TWO_TAP = (3 * UI_FS / 2 + TAP_PS * 500) / (TAP_PS * 1000) - EDGE_GUARD_TAPS;

  typedef enum logic [3:0] {
    RX_IDLE,
    RX_GUARD,
    RX_SWEEP_SETTLE,
    RX_SWEEP_CHECK,
    RX_CENTRE_LOAD,
    RX_CENTRE_STEP,
    RX_ALIGN,
    RX_DESKEW_LATEST,
    RX_DESKEW_WRITE,
    RX_SETTLE,
    RX_SEARCH,
    RX_FRAMED,
    RX_FAILED
  } rx_state_t;

  rx_state_t state;

  // Local reset. The lanes take their own copies from rx_reset_n, so every release is one short hop, and the
  // beat sampler takes an active-high one, which releases on the same edge as the receiver's.
  logic reset_n;
  logic beat_reset;

  cx_reset_sync reset_synchronizer (
    .clock       (rx_sclk),
    .reset_in_n  (rx_reset_n),
    .reset_out_n (reset_n)
  );

  cx_reset_sync_high beat_reset_synchronizer (
    .clock       (rx_sclk),
    .reset_in_n  (rx_reset_n),
    .reset_out   (beat_reset)
  );

  // Core phase
  logic [1:0] phase;
  logic       phase_valid;
  logic       phase_slip;
  logic       phase_missed;

  /* verilator lint_off PINCONNECTEMPTY */
  cx_link_beat beat (
    .clock        (rx_sclk),
    .reset        (beat_reset),
    .core_beat    (core_beat),
    .phase        (phase),
    .phase_valid  (phase_valid),
    .last_phase   (),
    .phase_slip   (phase_slip),
    .phase_missed (phase_missed)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Control from core_clk, taken on the second link edge after a core edge. After its own reset the
  // receiver trains at once, whatever the epoch, because the core may have restarted the link meanwhile.
  logic epoch_sample;
  logic epoch;
  logic epoch_valid;
  logic epoch_first;
  logic restart;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      epoch_sample <= 1'b0;
      epoch        <= 1'b0;
      epoch_valid  <= 1'b0;
      epoch_first  <= 1'b0;
      restart      <= 1'b0;
    end else begin
      if (phase_valid && phase == 2'd0) begin
        epoch_sample <= train_epoch;
        epoch_valid  <= 1'b1;
      end
      epoch       <= epoch_sample;
      epoch_first <= epoch_valid;
      restart     <= epoch_sample != epoch || (epoch_valid && !epoch_first);
    end

  // Training sequence state
  logic [15:0] timer;
  logic [19:0] timeout;
  logic [4:0]  lane_index;
  logic [5:0]  latest;
  logic [1:0]  bit_offset;
  logic [1:0]  capture_lag;
  logic [8:0]  prbs_run;
  logic        prbs_seen;
  logic [6:0]  position;
  logic        flit_missed;
  logic        loss_event;
  logic [5:0]  lane_skew;
  logic [1:0]  superframe_shift;
  logic [2:0]  extra_sum;
  logic        superframe_found;
  logic [7:0]  frame_window;
  logic [3:0]  frame_previous;
  logic [1:0]  marker_shift;
  logic        marker_early;
  logic [2:0]  bits_sum;
  logic        framing;
  logic [6:0]  word_position;

  // Lanes
  logic [16:0][3:0]  lane_in;
  logic [16:0][3:0]  lane_out;
  logic [16:0]       lane_centre_move;
  logic [16:0]       lane_eye_found;
  logic [16:0]       lane_prbs_clean;
  logic [16:0]       lane_aligned;
  logic [16:0][5:0]  lane_arrival;
  logic [16:0][1:0]  lane_capture_lag;
  logic [16:0]       lane_delay_write;

  logic       eye_start;
  logic       tap_start;
  logic       tap_check;
  logic       tap_commit;
  logic [6:0] tap;
  logic [6:0] centre_step;
  logic       align_start;
  logic       align_check;
  logic [5:0] delay_value;
  logic [1:0] delay_extra;

  assign lane_in = {rx_frame, rx_word};

  // The lanes register their controls themselves, a cycle late, and the tap goes with them
  logic [6:0] lane_tap;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n)
      lane_tap <= '0;
    else
      lane_tap <= tap;

  for (genvar l = 0; l < 17; l++) begin : lanes
    cx_link_rx_lane #(
      .MIN_EYE_TAPS (MIN_EYE_TAPS),
      .LAG_ONE_TAP  (LAG_ONE_TAP),
      .LAG_TWO_TAP  (LAG_TWO_TAP)
    ) lane (
      .clock               (rx_sclk),
      .reset_n             (rx_reset_n),
      .lane_data           (lane_in[l]),
      .eye_request         (eye_start),
      .tap_start_request   (tap_start),
      .tap_check_request   (tap_check),
      .tap_commit_request  (tap_commit),
      .tap                 (lane_tap),
      .centre_step         (centre_step),
      .centre_move         (lane_centre_move[l]),
      .eye_found           (lane_eye_found[l]),
      .prbs_clean          (lane_prbs_clean[l]),
      .capture_lag         (lane_capture_lag[l]),
      .align_start_request (align_start),
      .align_check_request (align_check),
      .aligned             (lane_aligned[l]),
      .arrival             (lane_arrival[l]),
      .delay_write         (lane_delay_write[l]),
      .delay_value         (delay_value),
      .delay_common        ({delay_extra, bit_offset}),
      .lane_out            (lane_out[l])
    );
  end

  // Skew of the indexed lane against the frame lane, as a signed 6-bit value, through four registers. Beside
  // it, the same skew less the lane's capture lag, which is where its first bit began at the pins.
  logic [5:0]      arrival_frame;
  logic [4:0][5:0] arrival_group;
  logic [5:0]      arrival_selected;
  logic            skew_later;
  logic [4:0][1:0] lag_group;
  logic [1:0]      lag_selected;
  logic [5:0]      pin_skew;
  logic [5:0]      pin_latest;
  logic            pin_later;

  always_ff @(posedge rx_sclk) begin
    arrival_frame    <= lane_arrival[FRAME_LANE];
    for (int g = 0; g < 5; g++) begin
      arrival_group[g] <= g == 4 ? lane_arrival[FRAME_LANE] : lane_arrival[4 * g + int'(lane_index[1:0])];
      lag_group[g]     <= g == 4 ? lane_capture_lag[FRAME_LANE] :
                                   lane_capture_lag[4 * g + int'(lane_index[1:0])];
    end
    arrival_selected <= arrival_group[lane_index[4:2]];
    lag_selected     <= lag_group[lane_index[4:2]];
    lane_skew        <= arrival_selected - arrival_frame;
    pin_skew         <= arrival_selected - arrival_frame - {4'd0, lag_selected};
    skew_later       <= $signed(lane_skew) > $signed(latest);
    pin_later        <= $signed(pin_skew) > $signed(pin_latest);
    delay_value      <= latest - lane_skew;
  end

  // Frame lane observations, registered, so each describes the word held one cycle in link_word
  logic       seen_superframe;
  logic       seen_early;
  logic [1:0] seen_shift;
  logic [1:0] seen_phase;
  logic       seen_flit_ok;
  logic       seen_superframe_ok;

  always_ff @(posedge rx_sclk)
    frame_previous <= lane_out[FRAME_LANE];

  assign frame_window = {lane_out[FRAME_LANE], frame_previous};

  // A superframe marker that straddles two words, after the peer moved its lanes by part of a word
  always_comb begin
    marker_early = 1'b0;
    marker_shift = 2'd0;
    for (int q = 1; q < 4; q++)
      if (frame_window[q +: 4] == FRAME_SUPERFRAME && frame_window[q - 1] == 1'b0) begin
        marker_early = 1'b1;
        marker_shift = 2'(4 - q);
      end
  end

  assign superframe_found = phase_valid && lane_out[FRAME_LANE] == FRAME_SUPERFRAME;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      seen_superframe    <= 1'b0;
      seen_early         <= 1'b0;
      seen_shift         <= '0;
      seen_phase         <= '0;
      seen_flit_ok       <= 1'b0;
      seen_superframe_ok <= 1'b0;
    end else begin
      seen_superframe    <= superframe_found;
      seen_early         <= phase_valid && marker_early && !superframe_found;
      seen_shift         <= marker_shift;
      seen_phase         <= phase;
      seen_flit_ok       <= lane_out[FRAME_LANE] == FRAME_FLIT;
      seen_superframe_ok <= lane_out[FRAME_LANE] == FRAME_SUPERFRAME;
    end

  assign superframe_shift = seen_phase == 2'd1 ? 2'd2 : 2'd1;
  assign extra_sum = {1'b0, delay_extra} + {1'b0, superframe_shift};
  assign bits_sum = {1'b0, bit_offset} + {1'b0, seen_shift};

  // The word in link_word belongs to the superframe at word_position
  assign framing = state == RX_FRAMED || (state == RX_SEARCH && seen_superframe && seen_phase == 2'd0 &&
                   !prbs_seen && !timeout[FRAME_TIMEOUT_LOG2]);
  assign word_position = state == RX_FRAMED ? position : 7'd0;

  // The timer restarts one cycle after the state machine asks, to keep its reset shallow
  logic timer_restart;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n)
      timer <= '0;
    else
      timer <= timer_restart ? 16'd0 : timer + 16'd1;

  // The timeout runs only in the two states that wait on the peer, from zero at their entry
  logic timeout_restart;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n)
      timeout_restart <= 1'b1;
    else
      timeout_restart <= state != RX_ALIGN && state != RX_SEARCH;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n)
      timeout <= '0;
    else if (timeout_restart)
      timeout <= '0;
    else if (!timeout[19])
      timeout <= timeout + 20'd1;

  // End-of-count flags, registered one cycle ahead. A flag can be stale for one cycle after an early state
  // change, which at most shortens one settling time.
  logic guard_end;
  logic settle_end;
  logic check_end;
  logic load_end;
  logic window_end;
  logic refill_end;
  logic all_eye_found;
  logic all_aligned;
  logic window_first;

  logic tap_last;
  logic centre_last;
  logic lane_last;
  logic [16:0] lane_select;

  always_ff @(posedge rx_sclk) begin
    tap_last      <= tap == 7'(TAPS - 1);
    centre_last   <= centre_step == 7'(TAPS - 2);
    lane_last     <= lane_index == 5'd16;
    lane_select   <= 17'(1) << lane_index;
    guard_end     <= timer == 16'(EYE_GUARD_CYCLES - 2);
    settle_end    <= timer == 16'(TAP_SETTLE_CYCLES - 2);
    check_end     <= timer == 16'(TAP_CHECK_CYCLES - 2);
    load_end      <= timer == 16'd14;
    window_end    <= timer == 16'(ALIGN_WINDOW - 2);
    refill_end    <= timer == 16'd30;
    all_eye_found <= &lane_eye_found;
    all_aligned   <= &lane_aligned;
  end

  // The partner's eye search usually outlasts ours, so in the alignment state its PRBS-7 marks a new training
  // only after the frame lane has carried something else for 63 cycles in a row. A partner that restarts
  // from reset or from its alignment stage shows a gap of zeros or patterns well beyond that, and a bit
  // error in its eye search spoils at most three cycles.
  logic [5:0] prbs_gap;
  logic       partner_left;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      prbs_gap     <= '0;
      partner_left <= 1'b0;
    end else begin
      if (state != RX_ALIGN || lane_prbs_clean[FRAME_LANE])
        prbs_gap <= '0;
      else if (prbs_gap != '1)
        prbs_gap <= prbs_gap + 6'd1;
      partner_left <= state == RX_ALIGN && (partner_left || prbs_gap == '1);
    end

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      prbs_run  <= '0;
      prbs_seen <= 1'b0;
    end else begin
      if (!lane_prbs_clean[FRAME_LANE])
        prbs_run <= '0;
      else if (!prbs_seen)
        prbs_run <= prbs_run + 9'd1;
      prbs_seen <= prbs_run == 9'(PRBS_DETECT_CYCLES);
    end

  // Position flags for the next cycle
  logic flit_start;
  logic superframe_start;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      flit_start       <= 1'b0;
      superframe_start <= 1'b0;
    end else begin
      flit_start       <= state == RX_FRAMED && position[4:0] == 5'd31;
      superframe_start <= state == RX_FRAMED && position == 7'd95;
    end

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      state         <= RX_IDLE;
      timer_restart <= 1'b0;
      bit_offset    <= '0;
      capture_lag   <= '0;
      delay_extra   <= '0;
      flit_missed   <= 1'b0;
      loss_event    <= 1'b0;
      eye_start     <= 1'b0;
      tap_start     <= 1'b0;
      window_first  <= 1'b0;
    end else begin
      eye_start     <= 1'b0;
      tap_start     <= 1'b0;
      window_first  <= 1'b0;
      loss_event    <= 1'b0;
      timer_restart <= 1'b0;

      if (restart) begin
        state         <= RX_GUARD;
        timer_restart <= 1'b1;
        delay_extra   <= '0;
      end else
        unique case (state)
          RX_IDLE: ;

          RX_GUARD:
            if (guard_end) begin
              state         <= RX_SWEEP_SETTLE;
              timer_restart <= 1'b1;
              eye_start     <= 1'b1;
            end

          RX_SWEEP_SETTLE:
            if (settle_end) begin
              state         <= RX_SWEEP_CHECK;
              timer_restart <= 1'b1;
              tap_start     <= 1'b1;
            end

          RX_SWEEP_CHECK:
            if (check_end) begin
              timer_restart <= 1'b1;
              if (tap_last)
                state <= RX_CENTRE_LOAD;
              else
                state <= RX_SWEEP_SETTLE;
            end

          RX_CENTRE_LOAD:
            if (load_end) begin
              state         <= RX_CENTRE_STEP;
              timer_restart <= 1'b1;
            end

          RX_CENTRE_STEP:
            if (timer[2:0] == 3'd7) begin
              if (centre_last) begin
                state         <= all_eye_found ? RX_ALIGN : RX_FAILED;
                timer_restart <= 1'b1;
                window_first  <= 1'b1;
              end
            end

          // A window is one cycle of clearing and ALIGN_WINDOW - 1 of checking
          RX_ALIGN:
            if (prbs_seen && partner_left)
              state <= RX_FAILED;
            else if (window_end) begin
              timer_restart <= 1'b1;
              if (all_aligned) begin
                state      <= RX_DESKEW_LATEST;
              end else if (timeout[ALIGN_TIMEOUT_LOG2])
                state <= RX_FAILED;
              else
                window_first <= 1'b1;
            end

          // Eight cycles a lane, for the registers on the way
          RX_DESKEW_LATEST:
            if (prbs_seen)
              state <= RX_FAILED;
            else if (timer[2:0] == 3'd7) begin
              if (lane_last)
                state <= RX_DESKEW_WRITE;
            end

          RX_DESKEW_WRITE: begin
            bit_offset  <= 2'(-(arrival_frame + latest));
            capture_lag <= 2'(latest - pin_latest);
            if (prbs_seen)
              state <= RX_FAILED;
            else if (timer[2:0] == 3'd7) begin
              if (lane_last) begin
                state         <= RX_SETTLE;
                timer_restart <= 1'b1;
              end
            end
          end

          RX_SETTLE:
            if (prbs_seen)
              state <= RX_FAILED;
            else if (refill_end)
              state <= RX_SEARCH;

          // Shift the superframe onto phase 0 by whole words
          RX_SEARCH:
            if (prbs_seen || timeout[FRAME_TIMEOUT_LOG2])
              state <= RX_FAILED;
            else if (seen_early) begin
              state         <= RX_SETTLE;
              timer_restart <= 1'b1;
              bit_offset    <= bits_sum[1:0];
              if (bits_sum[2])
                delay_extra <= delay_extra == 2'd2 ? 2'd0 : delay_extra + 2'd1;
            end else if (seen_superframe) begin
              if (seen_phase == 2'd0) begin
                state       <= RX_FRAMED;
                flit_missed <= 1'b0;
              end else begin
                state         <= RX_SETTLE;
                timer_restart <= 1'b1;
                delay_extra   <= extra_sum >= 3'd3 ? 2'(extra_sum - 3'd3) : extra_sum[1:0];
              end
            end

          RX_FRAMED: begin
            if (prbs_seen)
              state <= RX_FAILED;
            else if (phase_slip || !phase_valid) begin
              state      <= RX_SEARCH;
              loss_event <= 1'b1;
            end else if (flit_start) begin
              if (superframe_start ? seen_superframe_ok : seen_flit_ok)
                flit_missed <= 1'b0;
              else if (flit_missed) begin
                state      <= RX_SEARCH;
                loss_event <= 1'b1;
              end else
                flit_missed <= 1'b1;
            end
          end

          RX_FAILED: ;

          default: state <= RX_IDLE;
        endcase
    end

  // Counters and positions of the sequence, kept apart from the state register's restart priority
  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      tap         <= '0;
      centre_step <= '0;
      lane_index  <= '0;
      latest      <= '0;
      pin_latest  <= 6'h20;
      position    <= '0;
    end else begin
      if (state == RX_GUARD)
        tap <= '0;
      else if (state == RX_SWEEP_CHECK && check_end && !tap_last)
        tap <= tap + 7'd1;

      if (state == RX_CENTRE_LOAD)
        centre_step <= '0;
      else if (state == RX_CENTRE_STEP && timer[2:0] == 3'd7)
        centre_step <= centre_step + 7'd1;

      if (state == RX_ALIGN) begin
        lane_index <= '0;
        latest     <= '0;
        pin_latest <= 6'h20;
      end else if ((state == RX_DESKEW_LATEST || state == RX_DESKEW_WRITE) && timer[2:0] == 3'd7) begin
        if (state == RX_DESKEW_LATEST && skew_later)
          latest <= lane_skew;
        if (state == RX_DESKEW_LATEST && pin_later)
          pin_latest <= pin_skew;
        lane_index <= lane_last ? 5'd0 : lane_index + 5'd1;
      end

      // The first framed word after the superframe's word 0 is position 1
      if (state == RX_FRAMED)
        position <= position == 7'd95 ? 7'd0 : position + 7'd1;
      else
        position <= 7'd1;
    end

  assign tap_check = state == RX_SWEEP_CHECK;
  assign tap_commit = state == RX_SWEEP_CHECK && check_end;
  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n)
      lane_delay_write <= '0;
    else
      lane_delay_write <= state == RX_DESKEW_WRITE && timer[2:0] == 3'd7 ? lane_select : '0;

  assign align_check = state == RX_ALIGN && !window_first;
  assign align_start = state == RX_ALIGN && window_first;

  // DELAYF controls, through two registers
  logic sweep_move;
  logic centre_move;

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      sweep_move         <= 1'b0;
      centre_move        <= 1'b0;
      rx_delay_load_n    <= '1;
      rx_delay_move      <= '0;
      rx_delay_direction <= '0;
    end else begin
      sweep_move         <= state == RX_SWEEP_SETTLE && tap != 7'd0 && timer[15:1] == 15'd0;
      centre_move        <= state == RX_CENTRE_STEP && timer[2:1] == 2'd1;
      rx_delay_load_n    <= {17{!(state == RX_GUARD || state == RX_CENTRE_LOAD)}};
      rx_delay_move      <= {17{sweep_move}} | ({17{centre_move}} & lane_centre_move);
      rx_delay_direction <= '0;
    end

  // Word assembly, two core words in turn, two cycles behind the lanes
  logic [1:0][3:0][63:0] gather;
  logic [63:0]           link_word;
  logic [63:0]           gather_word;
  logic                  gather_write;
  logic [7:0]            gather_slot;
  logic [6:0]            gather_position;
  logic                  word_ready;
  logic [4:0]            ready_index;
  logic                  loss_pending;
  logic                  load;
  logic                  load_word;

  always_ff @(posedge rx_sclk) begin
    for (int l = 0; l < 16; l++)
      link_word[4 * l +: 4] <= lane_out[l];
    gather_word     <= link_word;
    gather_position <= word_position;
  end

  // The slot enables are decoded a cycle early, since each drives 64 flops
  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      gather_write <= 1'b0;
      gather_slot  <= '0;
    end else begin
      gather_write <= framing;
      gather_slot  <= framing ? 8'(1) << word_position[2:0] : 8'd0;
    end

  for (genvar g = 0; g < 8; g++) begin : gather_slots
    always_ff @(posedge rx_sclk)
      if (gather_slot[g])
        gather[g / 4][g % 4] <= gather_word;
  end

  // Flit CRC, one link word a cycle beside the word assembly. The register starts again on every word that
  // could open a flit, and its verdict after word 31 is held for the crossing until the next flit's.
  logic [31:0] crc_data;
  logic [31:0] crc_state;
  logic        crc_first;
  logic        crc_last;
  logic        crc_good;

  // The data part of the step is taken from the lanes beside link_word, which leaves the register's own loop
  // three levels of logic. The flag for a flit's first word is set a cycle ahead, and outside framing it only
  // restarts a register that nothing reads.
  logic [31:0] crc_lanes;

  cx_link_crc_data #(
    .AHEAD (1'b0)
  ) crc_data_tree (
    .data (lane_out[15:0]),
    .part (crc_lanes)
  );

  always_ff @(posedge rx_sclk) begin
    crc_data  <= crc_lanes;
    crc_first <= !(framing && word_position[4:0] != 5'd31);
    crc_state <= crc_step_64(crc_first ? CRC_INIT : crc_state, 64'd0) ^ crc_data;
  end

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      crc_last <= 1'b0;
      crc_good <= 1'b0;
    end else begin
      crc_last <= state == RX_FRAMED && position[4:0] == 5'd31;
      if (crc_last)
        crc_good <= crc_state == CRC_RESIDUE;
    end

  // Crossing register, loaded at the end of phase 2 by enables registered in phase 1. A core edge that never
  // came is sent as a loss, so that the core side restarts the link once a stopped core clock runs again.
  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      load      <= 1'b0;
      load_word <= 1'b0;
    end else begin
      load      <= phase_valid && phase == 2'd1;
      load_word <= phase_valid && phase == 2'd1 && (word_ready || (gather_write && gather_position[1:0] == 2'd3));
    end

  always_ff @(posedge rx_sclk or negedge reset_n)
    if (!reset_n) begin
      word_ready        <= 1'b0;
      ready_index       <= '0;
      loss_pending      <= 1'b0;
      cross_valid       <= 1'b0;
      cross_index       <= '0;
      cross_framed      <= 1'b0;
      cross_failed      <= 1'b0;
      cross_crc_good    <= 1'b0;
      cross_loss        <= 1'b0;
      cross_epoch       <= 1'b0;
      cross_align_delay <= '0;
      cross_capture_lag <= '0;
    end else begin
      if (load) begin
        cross_valid       <= word_ready && state == RX_FRAMED;
        cross_index       <= ready_index;
        cross_framed      <= state == RX_FRAMED;
        cross_failed      <= state == RX_FAILED;
        cross_crc_good    <= crc_good;
        cross_loss        <= loss_pending || loss_event;
        cross_epoch       <= epoch;
        cross_align_delay <= {delay_extra, bit_offset};
        cross_capture_lag <= capture_lag;
        loss_pending      <= 1'b0;
        word_ready        <= 1'b0;
      end else if (loss_event || phase_missed)
        loss_pending <= 1'b1;

      if (gather_write && gather_position[1:0] == 2'd3) begin
        word_ready  <= 1'b1;
        ready_index <= gather_position[6:2];
      end
    end

  always_ff @(posedge rx_sclk)
    if (load_word)
      cross_data <= gather[ready_index[0]];

endmodule
