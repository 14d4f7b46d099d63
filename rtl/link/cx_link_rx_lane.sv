// One receive lane: PRBS-7 checker and eye window tracking for the tap sweep, bit and word alignment against
// the training pattern, and the lane's delay line. The four rotations of the last two captured words are
// checked in parallel, and the only one that reads 1000 or 1110 throughout a window gives the lane's bit
// offset. The lane reports when its 1110 marker arrived, in UI modulo 64, for the deskew, and from its eye
// centre how many forwarded-clock edges after the bit's start at the pins the bit is captured.
module cx_link_rx_lane
  import cx_link_pkg::*;
#(
  parameter int MIN_EYE_TAPS = 8,
  parameter int LAG_ONE_TAP  = 31,
  parameter int LAG_TWO_TAP  = 98
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic [3:0] lane_data,

  // eye search, controls taken a cycle late in the lane's own registers
  input  logic       eye_request,
  input  logic       tap_start_request,
  input  logic       tap_check_request,
  input  logic       tap_commit_request,
  input  logic [6:0] tap,
  input  logic [6:0] centre_step,
  output logic       centre_move,
  output logic       eye_found,
  output logic       prbs_clean,
  output logic [1:0] capture_lag,

  // alignment, controls taken a cycle late like the eye search's
  input  logic       align_start_request,
  input  logic       align_check_request,
  output logic       aligned,
  output logic [5:0] arrival,

  // delay
  input  logic       delay_write,
  input  logic [5:0] delay_value,
  input  logic [3:0] delay_common,
  output logic [3:0] lane_out
);

  // Local reset and controls. Every lane keeps copies of its own beside its logic, because the lanes are
  // spread along the die's edge and one register cannot be local to all of them. The reset input is already
  // synchronous to the link clock, so every lane's copy lets go on the same edge and the word counts agree.
  logic lane_reset_n;

  cx_reset_sync reset_synchronizer (
    .clock       (clock),
    .reset_in_n  (reset_n),
    .reset_out_n (lane_reset_n)
  );

  logic eye_start;
  logic tap_start;
  logic tap_check;
  logic tap_commit;
  logic align_start;
  logic align_check;

  (* keep *) always_ff @(posedge clock or negedge lane_reset_n)
    if (!lane_reset_n) begin
      eye_start   <= 1'b0;
      tap_start   <= 1'b0;
      tap_check   <= 1'b0;
      tap_commit  <= 1'b0;
      align_start <= 1'b0;
      align_check <= 1'b0;
    end else begin
      eye_start   <= eye_request;
      tap_start   <= tap_start_request;
      tap_check   <= tap_check_request;
      tap_commit  <= tap_commit_request;
      align_start <= align_start_request;
      align_check <= align_check_request;
    end

  logic [3:0] capture;
  logic [3:0] previous;
  logic [7:0] joined;

  always_ff @(posedge clock) begin
    capture  <= lane_data;
    previous <= capture;
  end

  assign joined = {capture, previous};

  // PRBS-7 check, self-synchronising, on the raw bits, through two registers
  logic [6:0]  history;
  logic [10:0] stream;
  logic [3:0]  bit_wrong;
  logic        all_zero;

  always_comb begin
    for (int k = 0; k < 7; k++)
      stream[k] = history[6 - k];
    stream[10:7] = capture;
  end

  always_ff @(posedge clock or negedge lane_reset_n)
    if (!lane_reset_n) begin
      history    <= '0;
      bit_wrong  <= '1;
      all_zero   <= 1'b1;
      prbs_clean <= 1'b0;
    end else begin
      history <= {history[2:0], capture[0], capture[1], capture[2], capture[3]};
      for (int j = 0; j < 4; j++)
        bit_wrong[j] <= stream[7 + j] != (stream[j] ^ stream[j + 1]);
      all_zero   <= stream[10:4] == 7'd0;
      prbs_clean <= bit_wrong == 4'd0 && !all_zero;
    end

  // Eye window tracking
  logic       tap_bad;
  logic       in_run;
  logic [6:0] run_start;
  logic [6:0] best_start;
  logic [7:0] best_length;
  logic [7:0] run_length;
  logic [6:0] centre;

  // The tap holds still for hundreds of cycles around a commit, so these are registered
  logic longer;

  always_ff @(posedge clock) begin
    run_length  <= {1'b0, tap} - {1'b0, in_run ? run_start : tap} + 8'd1;
    longer      <= run_length > best_length;
    centre      <= best_start + 7'((best_length - 8'd1) >> 1);
    centre_move <= centre_step < centre;
    eye_found   <= best_length >= 8'(MIN_EYE_TAPS);
    capture_lag <= 2'(int'(centre) >= LAG_ONE_TAP) + 2'(int'(centre) >= LAG_TWO_TAP);
  end

  always_ff @(posedge clock or negedge lane_reset_n)
    if (!lane_reset_n) begin
      tap_bad     <= 1'b0;
      in_run      <= 1'b0;
      run_start   <= '0;
      best_start  <= '0;
      best_length <= '0;
    end else if (eye_start) begin
      tap_bad     <= 1'b0;
      in_run      <= 1'b0;
      best_start  <= '0;
      best_length <= '0;
    end else begin
      if (tap_start)
        tap_bad <= 1'b0;
      else if (tap_check && !prbs_clean)
        tap_bad <= 1'b1;

      if (tap_commit) begin
        if (tap_bad)
          in_run <= 1'b0;
        else begin
          in_run <= 1'b1;
          if (!in_run)
            run_start <= tap;
          if (longer) begin
            best_length <= run_length;
            best_start  <= in_run ? run_start : tap;
          end
        end
      end
    end

  // Bit and word alignment
  logic [3:0] candidate_bad;
  logic [3:0] candidate_seen;
  logic [3:0][3:0] candidate_marker;
  logic [3:0] candidate_valid;
  logic [1:0] rotation;
  logic [3:0][3:0] candidate;

  always_comb
    for (int r = 0; r < 4; r++)
      candidate[r] = 4'(joined >> (4 - r));

  // Classified a cycle after capture, against a word count of the lane's own that runs in step with the
  // other lanes' counts
  logic [3:0] word_count;
  logic [3:0] is_fill;
  logic [3:0] is_marker;

  always_ff @(posedge clock or negedge lane_reset_n)
    if (!lane_reset_n)
      word_count <= '0;
    else
      word_count <= word_count + 4'd1;

  always_ff @(posedge clock)
    for (int r = 0; r < 4; r++) begin
      is_fill[r]   <= candidate[r] == ALIGN_FILL;
      is_marker[r] <= candidate[r] == ALIGN_MARKER;
    end

  always_ff @(posedge clock or negedge lane_reset_n)
    if (!lane_reset_n) begin
      candidate_bad    <= '1;
      candidate_seen   <= '0;
      candidate_marker <= '0;
    end else if (align_start) begin
      candidate_bad  <= '0;
      candidate_seen <= '0;
    end else if (align_check)
      for (int r = 0; r < 4; r++) begin
        if (!is_fill[r] && !is_marker[r])
          candidate_bad[r] <= 1'b1;
        if (is_marker[r]) begin
          candidate_seen[r] <= 1'b1;
          candidate_marker[r] <= word_count;
          if (candidate_seen[r] && candidate_marker[r] != word_count)
            candidate_bad[r] <= 1'b1;
        end
      end

  // Three register stages from the candidates to the arrival, which is read long after the window
  logic [3:0] marker_selected;
  logic [1:0] rotation_selected;

  always_ff @(posedge clock)
    candidate_valid <= ~candidate_bad & candidate_seen;

  always_comb begin
    rotation = 2'd0;
    for (int r = 3; r >= 0; r--)
      if (candidate_valid[r])
        rotation = 2'(r);
  end

  always_ff @(posedge clock) begin
    aligned           <= candidate_valid != 4'd0 && (candidate_valid & (candidate_valid - 4'd1)) == 4'd0;
    marker_selected   <= candidate_marker[rotation];
    rotation_selected <= rotation;
    arrival           <= {marker_selected, 2'b00} - {4'b0, rotation_selected};
  end

  // Delay line
  logic [5:0] delay;
  logic [5:0] total_delay;

  always_ff @(posedge clock or negedge lane_reset_n)
    if (!lane_reset_n)
      delay <= '0;
    else if (delay_write)
      delay <= delay_value;

  always_ff @(posedge clock)
    total_delay <= delay + {2'b0, delay_common};

  cx_link_delay_line delay_line (
    .clock         (clock),
    .reset_n       (lane_reset_n),
    .data_in       (capture),
    .previous_in   (previous),
    .delay         (total_delay),
    .data_out      (lane_out)
  );

endmodule
