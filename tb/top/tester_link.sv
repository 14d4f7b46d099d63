`timescale 1ns / 1fs
// Pin-level model of the protocol tester's link PHY
//
// The transmitter sends the training stages of the interface document and then the flits that Python places in
// tx_flit_next, on a forwarded DDR clock whose edges line up with the data transitions, as the interface
// document has it. Lane skew is a whole number of
// UIs, taken from the lane's bit history, plus a fraction, sent by a single process that updates the lanes in
// groups of equal fraction, because a delayed assignment per bit is far too slow in Verilator. The receiver
// centres a sampling point in each lane's eye from the lane's transition times, aligns and deskews the lanes on
// the alignment pattern, finds flits on the frame lane and hands each one to Python with its start time at the
// pins. With DEVICE_SIDE set, the transmitter's UI grid follows ui_reference and its flit grid is set from
// Python, which lets a second instance stand in for the device in loopback tests.
module tester_link #(
  parameter bit DEVICE_SIDE = 1'b0
) (
  output logic        tx_clk,
  output logic        tx_frame,
  output logic [15:0] tx_data,
  input  logic        rx_clk,
  input  logic        rx_frame,
  input  logic [15:0] rx_data,
  output logic        ui_tick,
  input  logic        ui_reference
);

  localparam int LANES = 17;
  localparam int FRAME_LANE = 16;
  localparam real NOMINAL_UI_NS = 1.0 / 0.6;
  localparam int HISTORY = 512;
  localparam logic [63:0] ALIGN_PATTERN = 64'hE888_8888_8888_8888;

  typedef enum logic [2:0] {
    STAGE_OFF = 3'd0,
    STAGE_EYE_SEARCH = 3'd1,
    STAGE_ALIGNMENT = 3'd2,
    STAGE_FLITS = 3'd3
  } stage_t;

  // Controls written by Python
  logic [31:0] drift_ppb /*verilator public_flat_rw*/;
  logic [16:0][31:0] lane_skew_fs /*verilator public_flat_rw*/;
  logic [31:0] eye_search_cycles /*verilator public_flat_rw*/;
  logic [31:0] alignment_cycles /*verilator public_flat_rw*/;
  logic [31:0] tx_restart_count /*verilator public_flat_rw*/;
  logic        clock_enable /*verilator public_flat_rw*/;
  logic        tx_grid_valid /*verilator public_flat_rw*/;
  logic [63:0] tx_grid_ui /*verilator public_flat_rw*/;
  logic [31:0] tx_grid_number /*verilator public_flat_rw*/;
  logic [2047:0] tx_flit_next /*verilator public_flat_rw*/;
  logic [31:0] tx_flit_next_number /*verilator public_flat_rw*/;
  logic [31:0] rx_restart_count /*verilator public_flat_rw*/;

  // Transmit status read by Python
  logic [2:0]  tx_stage /*verilator public_flat_rw*/;
  logic [31:0] tx_flit_wanted /*verilator public_flat_rw*/;
  logic [31:0] tx_flit_sent /*verilator public_flat_rw*/;
  logic [63:0] tx_flit_sent_ui /*verilator public_flat_rw*/;
  logic [63:0] tx_flit_sent_fs /*verilator public_flat_rw*/;
  logic [31:0] tx_underruns /*verilator public_flat_rw*/;
  logic [63:0] tx_ui_index /*verilator public_flat_rw*/;
  logic [63:0] tx_ui_start_fs /*verilator public_flat_rw*/;
  logic [63:0] tx_ui_length_as /*verilator public_flat_rw*/;

  // Receive status read by Python
  logic [31:0] rx_flit_count /*verilator public_flat_rw*/;
  logic [2047:0] rx_flit_data /*verilator public_flat_rw*/;
  logic [63:0] rx_flit_start_fs /*verilator public_flat_rw*/;
  logic [63:0] rx_flit_start_mui /*verilator public_flat_rw*/;
  logic [3:0]  rx_flit_frame_nibble /*verilator public_flat_rw*/;
  logic [2:0]  rx_state /*verilator public_flat_rw*/;
  logic [31:0] rx_align_count /*verilator public_flat_rw*/;
  logic [31:0] rx_retrain_seen /*verilator public_flat_rw*/;
  logic [31:0] rx_prbs_starts /*verilator public_flat_rw*/;
  logic [16:0] rx_prbs_lanes /*verilator public_flat_rw*/;
  logic [31:0] rx_prbs_errors /*verilator public_flat_rw*/;
  logic [31:0] rx_frame_errors /*verilator public_flat_rw*/;
  logic [31:0] rx_lane_delay_bits [LANES] /*verilator public_flat_rw*/;

  localparam logic [2:0] RX_SEARCH = 3'd0;
  localparam logic [2:0] RX_HUNT = 3'd2;
  localparam logic [2:0] RX_FRAMED = 3'd3;

  initial begin
    drift_ppb = '0;
    lane_skew_fs = '0;
    eye_search_cycles = 32'd131072;
    alignment_cycles = 32'd4096;
    tx_restart_count = '0;
    clock_enable = 1'b1;
    tx_grid_valid = 1'b0;
    tx_grid_ui = '0;
    tx_grid_number = '0;
    tx_flit_next = '0;
    tx_flit_next_number = '1;
    rx_restart_count = '0;
  end

  // ------------------------------------------------------------------------------------------------------------
  // Transmitter

  logic [16:0] tx_pins;
  logic        tx_clock_level;
  logic [16:0] tx_generated;
  logic [6:0]  prbs_state [LANES];
  logic [HISTORY-1:0] generated_history [LANES];
  logic [2047:0] tx_flit_current;

  stage_t stage;
  longint stage_word;
  longint word_phase;
  int     bit_in_word;
  logic [63:0] current_word;
  logic [3:0]  current_frame;
  longint flit_start_ui;
  longint flit_first_number;
  logic   flit_stage_planned;
  longint flit_number;
  int     flit_word;
  int     restarts_seen;
  real    ui_ns;
  real    boundary_ns;
  real    previous_tick_ns;

  // Skew groups: lanes that share a fractional skew change together
  int     whole_skew [LANES];
  real    group_offset [LANES + 1];
  logic [16:0] group_mask [LANES + 1];
  int     group_count;
  int     clock_group;

  assign tx_data = tx_pins[15:0];
  assign tx_frame = tx_pins[FRAME_LANE];
  assign tx_clk = tx_clock_level;

  initial begin
    tx_pins = '0;
    tx_clock_level = 1'b0;
    tx_generated = '0;
    ui_tick = 1'b0;
    stage = STAGE_OFF;
    tx_stage = STAGE_OFF;
    stage_word = 0;
    word_phase = 0;
    bit_in_word = 0;
    current_word = '0;
    current_frame = '0;
    flit_stage_planned = 1'b0;
    flit_start_ui = 0;
    flit_first_number = 0;
    flit_number = 0;
    flit_word = 0;
    restarts_seen = 0;
    tx_flit_wanted = '1;
    tx_flit_sent = '1;
    tx_flit_sent_ui = '0;
    tx_flit_sent_fs = '0;
    tx_flit_current = '0;
    tx_underruns = '0;
    tx_ui_index = '0;
    tx_ui_start_fs = '0;
    ui_ns = NOMINAL_UI_NS;
    tx_ui_length_as = 64'(longint'(NOMINAL_UI_NS * 1.0e9));
    boundary_ns = 0.0;
    previous_tick_ns = 0.0;
    for (int lane = 0; lane < LANES; lane++) begin
      prbs_state[lane] = 7'(lane + 1);
      generated_history[lane] = '0;
    end
    plan_skew();
  end

  // The simulator folds $realtime * 1.0e6 into whole nanoseconds, so the time goes through a variable first
  function automatic real time_ns();
    real value;
    value = $realtime;
    return value;
  endfunction

  function automatic real ui_length();
    return NOMINAL_UI_NS * (1.0 + real'($signed(drift_ppb)) * 1.0e-9);
  endfunction

  // Sort the lanes into groups by fractional skew, with the clock edge as one more group at the UI boundary
  task automatic plan_skew();
    real fraction [LANES];
    logic [16:0] placed;
    real skew_ns;
    placed = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      skew_ns = real'(lane_skew_fs[lane]) * 1.0e-6;
      whole_skew[lane] = int'($floor(skew_ns / NOMINAL_UI_NS));
      if (whole_skew[lane] > HISTORY - 8)
        $fatal(1, "%m: lane %0d skew of %0d fs is beyond the model's history", lane, lane_skew_fs[lane]);
      fraction[lane] = skew_ns - real'(whole_skew[lane]) * NOMINAL_UI_NS;
    end
    group_count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!placed[lane]) begin
        group_offset[group_count] = fraction[lane];
        group_mask[group_count] = '0;
        for (int other = lane; other < LANES; other++)
          if (!placed[other] && fraction[other] == fraction[lane]) begin
            group_mask[group_count][other] = 1'b1;
            placed[other] = 1'b1;
          end
        group_count++;
      end
    end
    group_offset[group_count] = 0.0;
    group_mask[group_count] = '0;
    clock_group = group_count;
    group_count++;
    for (int i = 1; i < group_count; i++)
      for (int j = i; j > 0 && group_offset[j] < group_offset[j-1]; j--) begin
        real swap_offset;
        logic [16:0] swap_mask;
        swap_offset = group_offset[j];
        group_offset[j] = group_offset[j-1];
        group_offset[j-1] = swap_offset;
        swap_mask = group_mask[j];
        group_mask[j] = group_mask[j-1];
        group_mask[j-1] = swap_mask;
        if (clock_group == j) clock_group = j - 1;
        else if (clock_group == j - 1) clock_group = j;
      end
  endtask

  task automatic start_stage(stage_t next);
    stage = next;
    tx_stage = next;
    stage_word = 0;
    if (next == STAGE_EYE_SEARCH)
      for (int lane = 0; lane < LANES; lane++) prbs_state[lane] = 7'(lane + 1);
  endtask

  task automatic restart_training();
    plan_skew();
    flit_stage_planned = 1'b0;
    tx_flit_wanted = '1;
    word_phase = longint'(tx_ui_index) % 4;
    bit_in_word = 0;
    start_stage(STAGE_EYE_SEARCH);
  endtask

  // Flit stage timing: the request for a flit goes out one flit ahead of its first bit
  task automatic plan_flit_stage(longint start_ui, longint first_number);
    flit_stage_planned = 1'b1;
    flit_start_ui = start_ui;
    flit_first_number = first_number;
  endtask

  task automatic load_word(longint ui);
    longint flit_offset;
    case (stage)
      STAGE_ALIGNMENT: begin
        for (int lane = 0; lane < 16; lane++)
          current_word[4*lane +: 4] = (stage_word % 16 == 0) ? 4'h7 : 4'h1;
        current_frame = (stage_word % 16 == 0) ? 4'h7 : 4'h1;
      end
      STAGE_FLITS: begin
        flit_offset = ui - flit_start_ui;
        flit_word = int'((flit_offset / 4) % 32);
        if (flit_word == 0) begin
          flit_number = flit_first_number + flit_offset / 128;
          if (tx_flit_next_number == 32'(flit_number))
            tx_flit_current = tx_flit_next;
          else begin
            tx_flit_current = '0;
            tx_underruns = tx_underruns + 1;
          end
          tx_flit_sent_ui = 64'(ui);
          tx_flit_sent_fs = 64'(longint'(time_ns() * 1.0e6));
          tx_flit_sent = 32'(flit_number);
          tx_flit_wanted = 32'(flit_number + 1);
        end
        current_word = tx_flit_current[64*flit_word +: 64];
        current_frame = flit_word != 0 ? 4'h0 : (flit_number % 3 == 0 ? 4'h3 : 4'h1);
      end
      default: begin
        current_word = '0;
        current_frame = '0;
      end
    endcase
  endtask

  // One UI: move the stage machine at word boundaries and generate every lane's bit
  task automatic ui_boundary();
    longint ui;
    tx_ui_index = tx_ui_index + 1;
    ui = longint'(tx_ui_index);
    tx_ui_start_fs = 64'(longint'(time_ns() * 1.0e6));

    if (tx_restart_count != 32'(restarts_seen)) begin
      restarts_seen = int'(tx_restart_count);
      restart_training();
    end

    bit_in_word = int'(((ui - word_phase) % 4 + 4) % 4);
    if (bit_in_word == 0) begin
      if (stage == STAGE_EYE_SEARCH && stage_word >= longint'(eye_search_cycles))
        start_stage(STAGE_ALIGNMENT);
      if (stage == STAGE_ALIGNMENT) begin
        if (!DEVICE_SIDE && !flit_stage_planned && stage_word + 32 >= longint'(alignment_cycles))
          plan_flit_stage(ui + 4 * (longint'(alignment_cycles) - stage_word), 0);
        if (DEVICE_SIDE && tx_grid_valid && !flit_stage_planned
            && stage_word + 64 >= longint'(alignment_cycles)) begin
          longint start;
          start = longint'(tx_grid_ui);
          while (start < ui + 384) start = start + 128;
          plan_flit_stage(start, longint'(tx_grid_number) + (start - longint'(tx_grid_ui)) / 128);
          word_phase = start % 4;
        end
        if (flit_stage_planned && ui == flit_start_ui)
          start_stage(STAGE_FLITS);
      end
      load_word(ui);
      stage_word = stage_word + 1;
    end

    if (flit_stage_planned && stage != STAGE_FLITS && ui == flit_start_ui - 128)
      tx_flit_wanted = 32'(flit_first_number);

    for (int lane = 0; lane < LANES; lane++) begin
      logic bit_value;
      case (stage)
        STAGE_EYE_SEARCH: begin
          prbs_state[lane] = {prbs_state[lane][5:0], prbs_state[lane][6] ^ prbs_state[lane][5]};
          bit_value = prbs_state[lane][0];
        end
        STAGE_ALIGNMENT, STAGE_FLITS:
          bit_value = lane == FRAME_LANE ? current_frame[bit_in_word] : current_word[4*lane + bit_in_word];
        default: bit_value = 1'b0;
      endcase
      generated_history[lane] = {generated_history[lane][HISTORY-2:0], bit_value};
      tx_generated[lane] = generated_history[lane][whole_skew[lane]];
    end
    if (!clock_enable) tx_generated = '0;
  endtask

  // Drive the groups in time order within the UI. A group due less than half a femtosecond from now is driven
  // now: Verilator rounds such a delay to zero and resumes the process only at the next event of the whole
  // simulation, which held back the pins of some UIs by up to a nanosecond.
  task automatic drive_groups(real start_ns, real length_ns);
    for (int group = 0; group < group_count; group++) begin
      real at;
      at = start_ns + group_offset[group] * length_ns / NOMINAL_UI_NS;
      if (at - $realtime > 0.5e-6) #(at - $realtime);
      if (group == clock_group) begin
        if (clock_enable) tx_clock_level = ~tx_clock_level;
      end else
        tx_pins = (tx_pins & ~group_mask[group]) | (tx_generated & group_mask[group]);
    end
  endtask

  if (!DEVICE_SIDE) begin : own_grid
    initial begin
      #1;
      boundary_ns = $realtime;
      forever begin
        ui_ns = ui_length();
        tx_ui_length_as = 64'(longint'(ui_ns * 1.0e9));
        ui_boundary();
        ui_tick = ~ui_tick;
        drive_groups(boundary_ns, ui_ns);
        boundary_ns = boundary_ns + ui_ns;
        #(boundary_ns - $realtime);
      end
    end
  end else begin : reference_grid
    always @(ui_reference) begin
      real start;
      start = $realtime;
      if (previous_tick_ns > 0.0) ui_ns = start - previous_tick_ns;
      previous_tick_ns = start;
      tx_ui_length_as = 64'(longint'(ui_ns * 1.0e9));
      ui_boundary();
      ui_tick = ~ui_tick;
      drive_groups(start, ui_ns * 0.999);
    end
  end

  // ------------------------------------------------------------------------------------------------------------
  // Receiver

  logic [16:0] rx_pins;
  assign rx_pins = {rx_frame, rx_data};

  // Lane transitions and the eye centre found from them
  real    last_change_ns [LANES];
  logic   value_before [LANES];
  real    transition_phase [LANES];
  int     phase_agreement [LANES];
  real    sample_offset_ns [LANES];
  logic [16:0] eye_found;
  logic   eye_frozen;
  real    last_edge_ns;
  real    edge_before_ns;
  real    rx_ui_ns;
  longint rx_edges;

  for (genvar lane = 0; lane < LANES; lane++) begin : rx_lanes
    always @(rx_pins[lane]) begin
      real phase, difference;
      value_before[lane] = ~rx_pins[lane];
      last_change_ns[lane] = $realtime;
      if (!eye_frozen && rx_edges > 16) begin
        phase = $realtime - last_edge_ns;
        while (phase >= rx_ui_ns) phase = phase - rx_ui_ns;
        if (phase < 0.0) phase = 0.0;
        difference = phase - transition_phase[lane];
        if (difference > rx_ui_ns / 2.0) difference = difference - rx_ui_ns;
        if (difference < -rx_ui_ns / 2.0) difference = difference + rx_ui_ns;
        if (difference < 0.1 * rx_ui_ns && difference > -0.1 * rx_ui_ns) begin
          if (phase_agreement[lane] < 1000) phase_agreement[lane]++;
        end else begin
          phase_agreement[lane] = 0;
          eye_found[lane] = 1'b0;
        end
        transition_phase[lane] = phase;
        if (phase_agreement[lane] >= 32 && !eye_found[lane]) begin
          sample_offset_ns[lane] = phase + rx_ui_ns / 2.0;
          if (sample_offset_ns[lane] >= rx_ui_ns) sample_offset_ns[lane] = sample_offset_ns[lane] - rx_ui_ns;
          eye_found[lane] = 1'b1;
        end
      end
    end
  end

  // Per-lane bit histories in receive order, the frame lane's sample times with them
  logic [HISTORY-1:0] lane_bits [LANES];
  real    frame_sample_ns [HISTORY];
  logic [63:0] lane_window [LANES];
  longint marker_at [LANES];
  int     marker_repeats [LANES];
  logic [6:0] prbs_history [LANES];
  int     prbs_run [LANES];
  int     restarts_taken;

  // Alignment result, in edge counts
  longint lane_delay [LANES];
  longint aligned_marker;
  longint next_aligned;
  logic   aligned;
  logic [63:0] word_bits;
  logic [3:0]  word_frame;
  logic [2047:0] flit_words;
  int     word_in_flit;
  longint flit_first_edge;
  int     bad_word_zero_run;
  int     hunt_zero_run;
  logic   hunt_bitwise;
  bit     hunt_debug = $test$plusargs("tester_hunt_debug");
  longint hunt_index;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      last_change_ns[lane] = 0.0;
      value_before[lane] = 1'b0;
      transition_phase[lane] = 0.0;
      phase_agreement[lane] = 0;
      sample_offset_ns[lane] = 0.0;
      lane_bits[lane] = '0;
      lane_window[lane] = '0;
      marker_at[lane] = -1000;
      marker_repeats[lane] = 0;
      prbs_history[lane] = '0;
      prbs_run[lane] = 0;
      lane_delay[lane] = 0;
      rx_lane_delay_bits[lane] = '0;
    end
    eye_found = '0;
    eye_frozen = 1'b0;
    last_edge_ns = 0.0;
    edge_before_ns = 0.0;
    rx_ui_ns = NOMINAL_UI_NS;
    rx_edges = 0;
    restarts_taken = 0;
    aligned = 1'b0;
    aligned_marker = 0;
    next_aligned = 0;
    word_in_flit = -1;
    flit_first_edge = 0;
    bad_word_zero_run = 0;
    hunt_zero_run = 0;
    hunt_bitwise = 1'b0;
    hunt_index = 0;
    rx_state = RX_SEARCH;
    rx_flit_count = '0;
    rx_flit_data = '0;
    rx_flit_start_fs = '0;
    rx_flit_start_mui = '0;
    rx_flit_frame_nibble = '0;
    rx_align_count = '0;
    rx_retrain_seen = '0;
    rx_prbs_starts = '0;
    rx_prbs_lanes = '0;
    rx_prbs_errors = '0;
    rx_frame_errors = '0;
  end

  task automatic back_to_search();
    rx_state = RX_SEARCH;
    aligned = 1'b0;
    hunt_bitwise = 1'b0;
    eye_frozen = 1'b0;
    eye_found = '0;
    word_in_flit = -1;
    for (int lane = 0; lane < LANES; lane++) phase_agreement[lane] = 0;
  endtask

  // Deskew against the frame lane's marker, assuming less than 32 UI between lanes
  task automatic align_lanes();
    longint delta [LANES];
    longint latest;
    latest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      delta[lane] = ((marker_at[lane] - marker_at[FRAME_LANE]) % 64 + 64 + 32) % 64 - 32;
      if (delta[lane] > latest) latest = delta[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_delay[lane] = latest - delta[lane];
      rx_lane_delay_bits[lane] = 32'(lane_delay[lane]);
    end
    // Aligned index a reads lane l at edge a - lane_delay[l]; markers land on aligned_marker
    aligned_marker = marker_at[FRAME_LANE] + lane_delay[FRAME_LANE];
    next_aligned = aligned_marker;
    aligned = 1'b1;
    eye_frozen = 1'b1;
    word_in_flit = -1;
    hunt_zero_run = 0;
    bad_word_zero_run = 0;
    hunt_bitwise = 1'b1;
    hunt_index = aligned_marker;
    rx_state = RX_HUNT;
    rx_align_count = rx_align_count + 1;
  endtask

  // A flit start at any bit offset: the frame lane shows a marker at index - 128, 126 zeros after it, and the
  // next marker's first bit at index. The partner may move its flit grid by whole words and a bit shift.
  function automatic logic flit_start_at(longint index);
    if (aligned_bit(FRAME_LANE, index) != 1'b1 || aligned_bit(FRAME_LANE, index - 128) != 1'b1) return 1'b0;
    for (longint position = index - 126; position < index; position++)
      if (aligned_bit(FRAME_LANE, position) != 1'b0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic aligned_bit(int lane, longint index);
    return lane_bits[lane][int'((index - lane_delay[lane]) % HISTORY)];
  endfunction

  task automatic deliver_flit();
    real start_ns;
    longint first;
    first = flit_first_edge - lane_delay[FRAME_LANE];
    start_ns = frame_sample_ns[int'(first % HISTORY)] - rx_ui_ns / 2.0;
    rx_flit_data = flit_words;
    rx_flit_start_fs = 64'(longint'(start_ns * 1.0e6));
    rx_flit_start_mui = 64'(longint'((real'(tx_ui_index) + (start_ns - real'(tx_ui_start_fs) * 1.0e-6) / ui_ns)
                                     * 1000.0));
    rx_flit_count = rx_flit_count + 1;
  endtask

  // One link word after alignment
  task automatic take_word(longint first_index);
    for (int lane = 0; lane < 16; lane++)
      for (int position = 0; position < 4; position++)
        word_bits[4*lane + position] = aligned_bit(lane, first_index + position);
    for (int position = 0; position < 4; position++)
      word_frame[position] = aligned_bit(FRAME_LANE, first_index + position);

    if (rx_state == RX_HUNT) begin
      // A flit start is a marker nibble followed by 31 zero nibbles on the frame lane
      // Any other word sends the hunt back to bit steps from here, so a partner that moved its flit grid while
      // we hunted is found again
      if (word_frame == 4'h0 && word_in_flit >= 0) begin
        word_in_flit++;
        hunt_zero_run++;
      end else if ((word_frame == 4'h1 || word_frame == 4'h3) && word_in_flit < 0) begin
        word_in_flit = 0;
        flit_first_edge = first_index;
        rx_flit_frame_nibble = word_frame;
        hunt_zero_run = 0;
      end else begin
        if (hunt_debug)
          $display("%0.3f ns %m: hunt goes to bit steps at edge %0d, frame nibble %h, word %0d of a candidate",
                   $realtime, first_index, word_frame, word_in_flit);
        word_in_flit = -1;
        hunt_bitwise = 1'b1;
        hunt_index = first_index;
      end
      if (word_in_flit >= 0) flit_words[64*word_in_flit +: 64] = word_bits;
      if (word_in_flit == 31) begin
        deliver_flit();
        rx_state = RX_FRAMED;
        word_in_flit = -1;
      end
    end else if (rx_state == RX_FRAMED) begin
      word_in_flit++;
      if (word_in_flit == 32) word_in_flit = 0;
      if (word_in_flit == 0) begin
        flit_first_edge = first_index;
        rx_flit_frame_nibble = word_frame;
        if (word_frame != 4'h1 && word_frame != 4'h3) begin
          rx_frame_errors = rx_frame_errors + 1;
          bad_word_zero_run++;
        end else
          bad_word_zero_run = 0;
      end
      flit_words[64*word_in_flit +: 64] = word_bits;
      if (word_in_flit == 31) deliver_flit();
      if (bad_word_zero_run >= 2) begin
        rx_state = RX_HUNT;
        word_in_flit = -1;
        bad_word_zero_run = 0;
        hunt_bitwise = 1'b1;
        hunt_index = first_index;
      end
    end
  endtask

  // Each edge closes the UI that started at the edge before: every lane is read at its eye centre in that UI
  always @(rx_clk) begin
    real now_ns;
    now_ns = $realtime;
    if (rx_edges > 0) begin
      real interval;
      interval = now_ns - last_edge_ns;
      if (interval > 0.5 * NOMINAL_UI_NS && interval < 2.0 * NOMINAL_UI_NS)
        rx_ui_ns = rx_edges < 8 ? interval : 0.875 * rx_ui_ns + 0.125 * interval;
    end
    edge_before_ns = last_edge_ns;
    last_edge_ns = now_ns;
    rx_edges++;

    if (rx_restart_count != 32'(restarts_taken)) begin
      restarts_taken = int'(rx_restart_count);
      back_to_search();
    end

    if (rx_edges > 2) begin
      logic [16:0] prbs_now;
      int locked_lanes;
      prbs_now = '0;
      locked_lanes = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        real sample_ns;
        logic sample;
        sample_ns = edge_before_ns + sample_offset_ns[lane];
        sample = last_change_ns[lane] > sample_ns ? value_before[lane] : rx_pins[lane];
        lane_bits[lane][int'(rx_edges % HISTORY)] = sample;
        if (lane == FRAME_LANE) frame_sample_ns[int'(rx_edges % HISTORY)] = sample_ns;

        // PRBS-7, self-synchronising
        if (prbs_history[lane] != 0 && (prbs_history[lane][6] ^ prbs_history[lane][5]) == sample) begin
          if (prbs_run[lane] < 100000) prbs_run[lane]++;
        end else begin
          if (prbs_run[lane] >= 64) rx_prbs_errors = rx_prbs_errors + 1;
          prbs_run[lane] = 0;
        end
        prbs_history[lane] = {prbs_history[lane][5:0], sample};
        prbs_now[lane] = prbs_run[lane] >= 64;

        // Alignment pattern: a full period ending here means a marker started 63 edges ago
        lane_window[lane] = {lane_window[lane][62:0], sample};
        if (lane_window[lane] == ALIGN_PATTERN) begin
          if (rx_edges - 63 - marker_at[lane] == 64) begin
            if (marker_repeats[lane] < 1000) marker_repeats[lane]++;
          end else
            marker_repeats[lane] = 0;
          marker_at[lane] = rx_edges - 63;
        end
        if (rx_edges - marker_at[lane] > 192) marker_repeats[lane] = 0;
        if (marker_repeats[lane] >= 2) locked_lanes++;
      end
      if (prbs_now[FRAME_LANE] && !rx_prbs_lanes[FRAME_LANE]) rx_prbs_starts = rx_prbs_starts + 1;
      rx_prbs_lanes = prbs_now;

      // A framed receiver that sees training patterns again has a partner that restarted
      if (rx_state != RX_SEARCH && (prbs_now[FRAME_LANE] || (locked_lanes == LANES && rx_state == RX_FRAMED))) begin
        rx_retrain_seen = rx_retrain_seen + 1;
        back_to_search();
      end

      if (locked_lanes == LANES && rx_state != RX_FRAMED) begin
        longint expected;
        expected = aligned_marker - lane_delay[FRAME_LANE];
        if (!aligned || (marker_at[FRAME_LANE] - expected) % 64 != 0) align_lanes();
      end

      // Words after alignment, four edges behind the receive side so every lane has its bits
      if (aligned && hunt_bitwise) begin
        // The marker 128 edges back must still be in every lane's history
        if (hunt_index < rx_edges - HISTORY + 160) hunt_index = rx_edges - HISTORY + 160;
        while (hunt_bitwise && hunt_index <= rx_edges - 4) begin
          if (flit_start_at(hunt_index)) begin
            if (hunt_debug) $display("%0.3f ns %m: flit start found at edge %0d", $realtime, hunt_index);
            // Words now follow the new grid; the word-level hunt takes this flit from its marker
            hunt_bitwise = 1'b0;
            next_aligned = hunt_index;
            word_in_flit = -1;
          end else
            hunt_index++;
        end
      end
      if (aligned && !hunt_bitwise) begin
        while (!hunt_bitwise && next_aligned + 3 <= rx_edges - 4) begin
          take_word(next_aligned);
          next_aligned = next_aligned + 4;
        end
      end
    end
  end

endmodule
