// Transmit side on core_clk. A 32-cycle grid, one superframe long, requests the 24 core words of each
// superframe three cycles before they cross to tx_sclk, and on a timing slave the grid is set from the RX
// superframe, so that TX flit k leaves a fixed time after RX flit k arrived. Each flit is planned
// PACKER_LEAD cycles before its first word as a replay, a flit open to the packer, an idle flit when 32 are
// unacknowledged, or a training flit, and gets its header in word 0 on the way out. The CRC is added on tx_sclk.
module cx_link_tx_core
  import cx_link_pkg::*;
#(
  parameter bit         TIMING_MASTER     = 1'b0,
  parameter int         GRID_PRESET       = 0,
  parameter int         SUPERFRAMES_AHEAD = 1,
  parameter int         DELAY_BASE        = 11,
  parameter int         PACKER_LEAD       = 4,
  parameter int         TRAIN_SUPERFRAMES = 1408,
  parameter int         REPLAY_TIMEOUT    = 400,
  parameter logic [7:0] INITIAL_CREDIT0   = 8'd64,
  parameter logic [7:0] INITIAL_CREDIT1   = 8'd32,
  parameter logic [7:0] INITIAL_CREDIT2   = 8'd32
) (
  input  logic          core_clk,
  input  logic          core_reset_n,

  // link state
  input  logic          train_restart,
  output logic          flit_stage,
  input  logic          link_active,
  input  logic          active_start,
  input  logic          training_locked,
  input  logic          training_hold,
  output logic          training_sent,
  output logic          training_sent_locked,
  output logic          grid_slip,

  // from the receive side
  input  logic          rx_superframe,
  input  logic [11:0]   rx_superframe_number,
  input  logic [3:0]    rx_align_delay,
  input  logic [1:0]    rx_capture_lag,
  input  logic [7:0]    ack_value,
  input  logic [3:0]    replay_request_value,
  input  logic          peer_header_valid,
  input  logic [7:0]    peer_ack,
  input  logic [3:0]    peer_replay_request,

  // credits freed by the core, one per class and cycle
  input  logic [2:0]    credit_return,

  // packer
  output logic          tx_flit_announce,
  output logic [11:0]   tx_flit_number,
  output logic          tx_flit_open,
  output logic          tx_word_request,
  output logic [2:0]    tx_word_index,
  output logic [11:0]   tx_word_flit,
  input  logic [255:0]  tx_word_data,
  input  logic          tx_flit_messages,

  // to tx_sclk, phase-locked
  output logic          t_valid,
  output logic [4:0]    t_index,
  output logic [255:0]  t_data,
  output logic [1:0]    t_kind,
  output logic [4:0]    t_slot,
  output logic          t_frame_start,
  output logic [1:0]    t_mode,
  output logic [5:0]    t_delay,

  // events
  output logic          replay_started
);

  localparam int ANNOUNCE_0 = (32 - PACKER_LEAD) % 32;
  localparam int ANNOUNCE_1 = 11 - PACKER_LEAD;
  localparam int ANNOUNCE_2 = 21 - PACKER_LEAD;
  localparam int DECIDE_AT  = 31 - PACKER_LEAD;

  if (PACKER_LEAD < 1 || PACKER_LEAD > 9) begin : lead_check
    $error("PACKER_LEAD must leave each flit's plan after the previous flit's first word");
  end

  typedef enum logic [2:0] {
    PLAN_NONE,
    PLAN_OPEN,
    PLAN_IDLE,
    PLAN_TRAINING,
    PLAN_REPLAY
  } plan_t;

  function automatic logic [11:0] flit_add(input logic [11:0] number, input logic [11:0] add);
    logic [12:0] sum;
    sum = {1'b0, number} + {1'b0, add};
    return sum >= 13'(FLIT_NUMBERS) ? 12'(sum - 13'(FLIT_NUMBERS)) : sum[11:0];
  endfunction

  // Grid
  logic [4:0]  grid;
  logic [11:0] grid_base;
  logic [4:0]  grid_following;
  logic [11:0] base_following;
  logic [11:0] base_wanted;
  logic        grid_in_step;

  assign grid_following = grid + 5'd1;
  assign base_following = grid == 5'd31 ? flit_add(grid_base, 12'd3) : grid_base;
  assign base_wanted    = flit_add(rx_superframe_number, 12'(3 * SUPERFRAMES_AHEAD));
  assign grid_in_step   = grid_following == 5'(GRID_PRESET) && base_following == base_wanted;

  // The grid and the TX delay move only from the second superframe of the flit stage on. The line takes
  // each superframe's mode a few cycles after the core grid, so a move in the first one would still cut or
  // stretch the last alignment pattern.
  logic grid_free;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n)
      grid_free <= 1'b0;
    else if (train_restart)
      grid_free <= 1'b0;
    else if (grid == 5'd31 && flit_stage)
      grid_free <= 1'b1;

  // An active link only reports a slip and its grid runs on, because a grid that held for a cycle would
  // announce a flit to the packer twice.
  logic grid_out_of_step;

  assign grid_out_of_step = !TIMING_MASTER && rx_superframe && !grid_in_step && grid_free;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      grid      <= '0;
      grid_base <= '0;
      grid_slip <= 1'b0;
      t_delay   <= 6'(DELAY_BASE);
    end else begin
      grid_slip <= grid_out_of_step && link_active;
      if (grid_out_of_step && !link_active) begin
        grid      <= 5'(GRID_PRESET);
        grid_base <= base_wanted;
        t_delay   <= 6'(DELAY_BASE) - {2'b0, rx_align_delay} - {4'b0, rx_capture_lag};
      end else begin
        grid      <= grid_following;
        grid_base <= base_following;
      end
    end

  // Line mode per superframe: a training pattern for TRAIN_SUPERFRAMES, then flits
  logic [1:0]  mode_current;
  logic [1:0]  mode_next;
  logic [10:0] pattern_count;
  logic        restart_pending;
  logic        pattern_mode;

  assign pattern_mode = mode_current == MODE_START || mode_current == MODE_PATTERN;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      mode_current    <= MODE_OFF;
      mode_next       <= MODE_OFF;
      pattern_count   <= '0;
      restart_pending <= 1'b0;
    end else begin
      if (train_restart)
        restart_pending <= 1'b1;

      if (grid == 5'(DECIDE_AT)) begin
        if (restart_pending || train_restart) begin
          mode_next       <= MODE_START;
          pattern_count   <= 11'd1;
          restart_pending <= 1'b0;
        end else if (pattern_mode) begin
          if (pattern_count == 11'(TRAIN_SUPERFRAMES))
            mode_next <= MODE_FLITS;
          else begin
            mode_next     <= MODE_PATTERN;
            pattern_count <= pattern_count + 11'd1;
          end
        end else
          mode_next <= mode_current;
      end

      if (grid == 5'd31)
        mode_current <= mode_next;
    end

  // The flit stage begins when a training pattern gives way to flits, never straight after a restart
  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n)
      flit_stage <= 1'b0;
    else if (train_restart)
      flit_stage <= 1'b0;
    else if (grid == 5'd31 && pattern_mode && mode_next == MODE_FLITS)
      flit_stage <= 1'b1;

  // Credits granted to the peer, cumulative
  logic [2:0][7:0] credit_count;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n)
      credit_count <= '0;
    else if (active_start)
      credit_count <= {INITIAL_CREDIT2, INITIAL_CREDIT1, INITIAL_CREDIT0};
    else if (link_active)
      for (int i = 0; i < 3; i++)
        if (credit_return[i])
          credit_count[i] <= credit_count[i] + 8'd1;

  // Flit plans
  logic        announce;
  logic [1:0]  announce_flit;
  logic [11:0] announce_number;
  logic [1:0]  announce_mode;
  plan_t       announce_plan;

  plan_t [2:0]       plan_kind;
  logic [2:0][7:0]   plan_seq;
  logic [2:0][11:0]  plan_number;

  // Replay sender state
  logic [7:0]  next_seq;
  logic [7:0]  acked;
  logic [7:0]  outstanding;
  logic        replay_active;
  logic [7:0]  replay_next;
  logic [8:0]  replay_timer;
  logic [3:0]  peer_replay_seen;
  logic        replay_due;

  assign outstanding = next_seq - acked - 8'd1;
  assign replay_due = replay_active && replay_next != next_seq;

  always_comb begin
    announce        = 1'b0;
    announce_flit   = 2'd0;
    announce_number = grid_base;
    announce_mode   = mode_current;
    if (grid == 5'(ANNOUNCE_0)) begin
      announce        = 1'b1;
      announce_flit   = 2'd0;
      announce_number = flit_add(grid_base, 12'd3);
      announce_mode   = mode_next;
    end else if (grid == 5'(ANNOUNCE_1)) begin
      announce        = 1'b1;
      announce_flit   = 2'd1;
      announce_number = flit_add(grid_base, 12'd1);
    end else if (grid == 5'(ANNOUNCE_2)) begin
      announce        = 1'b1;
      announce_flit   = 2'd2;
      announce_number = flit_add(grid_base, 12'd2);
    end

    if (announce_mode != MODE_FLITS)
      announce_plan = PLAN_NONE;
    else if (!link_active)
      announce_plan = PLAN_TRAINING;
    else if (replay_due)
      announce_plan = PLAN_REPLAY;
    else if (outstanding < 8'd32)
      announce_plan = PLAN_OPEN;
    else
      announce_plan = PLAN_IDLE;
  end

  assign tx_flit_announce = announce && announce_mode == MODE_FLITS;
  assign tx_flit_number   = announce_number;
  assign tx_flit_open     = announce_plan == PLAN_OPEN;

  // Word requests, three cycles ahead of the crossing
  logic [5:0] word_slot;
  logic [4:0] word_j;
  logic [1:0] word_flit;
  logic [2:0] word_c;

  assign word_slot = tx_word_at(grid);
  assign word_j    = word_slot[4:0];
  assign word_flit = word_j[4:3];
  assign word_c    = word_j[2:0];

  assign tx_word_request = word_slot[5] && mode_current == MODE_FLITS && plan_kind[word_flit] == PLAN_OPEN;
  assign tx_word_index   = word_c;
  assign tx_word_flit    = plan_number[word_flit];

  // Request stage
  logic        p_valid;
  logic [4:0]  p_index;
  plan_t       p_plan;
  logic [7:0]  p_seq;
  logic        p_frame_start;
  logic [1:0]  p_mode;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      p_valid       <= 1'b0;
      p_index       <= '0;
      p_plan        <= PLAN_NONE;
      p_seq         <= '0;
      p_frame_start <= 1'b0;
      p_mode        <= MODE_OFF;
    end else begin
      p_valid       <= word_slot[5] && mode_current == MODE_FLITS && plan_kind[word_flit] != PLAN_NONE;
      p_index       <= word_j;
      p_plan        <= plan_kind[word_flit];
      p_seq         <= plan_seq[word_flit];
      p_frame_start <= grid == 5'd0;
      p_mode        <= mode_current;
    end

  // Header and payload stage
  logic [2:0]   p_word;
  logic [1:0]   p_flit;
  logic [2:0]   flit_protocol;
  logic         protocol_now;
  logic [1:0]   word_type;
  logic [7:0]   header_seq;
  logic [63:0]  header;
  logic [255:0] payload;

  assign p_word = p_index[2:0];
  assign p_flit = p_index[4:3];
  assign protocol_now = p_plan == PLAN_OPEN && (p_word == 3'd0 ? tx_flit_messages : flit_protocol[p_flit]);

  always_comb begin
    unique case (p_plan)
      PLAN_OPEN:     word_type = protocol_now ? TYPE_PROTOCOL : TYPE_IDLE;
      PLAN_REPLAY:   word_type = TYPE_PROTOCOL;
      PLAN_TRAINING: word_type = TYPE_TRAINING;
      default:       word_type = TYPE_IDLE;
    endcase

    header_seq = p_plan == PLAN_REPLAY ? p_seq : next_seq;

    if (p_plan == PLAN_TRAINING)
      header = {62'd0, word_type};
    else
      header = {8'd0, credit_count[2], credit_count[1], credit_count[0], 8'd0, ack_value, header_seq,
                replay_request_value, 2'b00, word_type};

    payload = protocol_now ? tx_word_data : '0;
    if (p_word == 3'd0) begin
      payload[63:0] = header;
      if (p_plan == PLAN_TRAINING)
        payload[71:64] = {6'd0, training_hold, training_locked};
    end
    if (p_word == 3'd7)
      payload[255:192] = '0;
  end

  logic         a_valid;
  logic [4:0]   a_index;
  logic [1:0]   a_kind;
  logic [4:0]   a_slot;
  logic [255:0] a_data;
  logic         a_frame_start;
  logic [1:0]   a_mode;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      a_valid              <= 1'b0;
      a_index              <= '0;
      a_kind               <= KIND_IDLE;
      a_slot               <= '0;
      a_frame_start        <= 1'b0;
      a_mode               <= MODE_OFF;
      flit_protocol        <= '0;
      training_sent        <= 1'b0;
      training_sent_locked <= 1'b0;
    end else begin
      a_valid              <= p_valid;
      a_index              <= p_index;
      a_kind               <= p_plan == PLAN_REPLAY ? KIND_REPLAY : word_type;
      a_slot               <= header_seq[4:0];
      a_frame_start        <= p_frame_start;
      a_mode               <= p_mode;
      training_sent        <= p_valid && p_plan == PLAN_TRAINING && p_word == 3'd0;
      training_sent_locked <= training_locked && !training_hold;
      if (p_valid && p_word == 3'd0)
        flit_protocol[p_flit] <= protocol_now;
    end

  always_ff @(posedge core_clk)
    a_data <= payload;

  // Crossing register, a stage of its own so that the TX pipeline keeps its length
  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      t_valid       <= 1'b0;
      t_index       <= '0;
      t_kind        <= KIND_IDLE;
      t_slot        <= '0;
      t_frame_start <= 1'b0;
      t_mode        <= MODE_OFF;
    end else begin
      t_valid       <= a_valid;
      t_index       <= a_index;
      t_kind        <= a_kind;
      t_slot        <= a_slot;
      t_frame_start <= a_frame_start;
      if (a_frame_start)
        t_mode <= a_mode;
    end

  always_ff @(posedge core_clk)
    t_data <= a_data;

  // Plans and the replay sender
  logic [7:0] ack_progress;
  logic       ack_moves;
  logic [7:0] acked_now;
  logic       replay_start;

  assign ack_progress = peer_ack - acked;
  assign ack_moves    = link_active && peer_header_valid && ack_progress != 8'd0 && ack_progress <= outstanding;
  assign acked_now    = ack_moves ? peer_ack : acked;
  assign replay_start = link_active && ((peer_header_valid && peer_replay_request != peer_replay_seen) ||
                        (outstanding != 8'd0 && replay_timer == 9'(REPLAY_TIMEOUT - 1)));

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      plan_kind        <= {PLAN_NONE, PLAN_NONE, PLAN_NONE};
      plan_seq         <= '0;
      plan_number      <= '0;
      next_seq         <= '0;
      acked            <= 8'hFF;
      replay_active    <= 1'b0;
      replay_next      <= '0;
      replay_timer     <= '0;
      peer_replay_seen <= '0;
      replay_started   <= 1'b0;
    end else begin
      replay_started <= replay_start;

      if (announce) begin
        plan_kind[announce_flit]   <= announce_plan;
        plan_seq[announce_flit]    <= replay_next;
        plan_number[announce_flit] <= announce_number;
      end

      if (active_start) begin
        next_seq         <= '0;
        acked            <= 8'hFF;
        replay_active    <= 1'b0;
        replay_next      <= '0;
        replay_timer     <= '0;
        peer_replay_seen <= '0;
      end else begin
        if (p_valid && p_word == 3'd0 && protocol_now)
          next_seq <= next_seq + 8'd1;

        acked <= acked_now;
        if (peer_header_valid && link_active)
          peer_replay_seen <= peer_replay_request;

        if (ack_moves || replay_start || outstanding == 8'd0)
          replay_timer <= '0;
        else
          replay_timer <= replay_timer + 9'd1;

        // Replays restart from the first unacknowledged flit and skip what an acknowledgement covers
        if (replay_start) begin
          replay_active <= 1'b1;
          replay_next   <= acked_now + 8'd1;
        end else if (replay_active) begin
          if (8'(acked_now - replay_next) < 8'd32 && acked_now != replay_next - 8'd1)
            replay_next <= acked_now + 8'd1;
          else if (announce && announce_plan == PLAN_REPLAY)
            replay_next <= replay_next + 8'd1;
          if (!replay_due)
            replay_active <= 1'b0;
        end
      end
    end

endmodule
