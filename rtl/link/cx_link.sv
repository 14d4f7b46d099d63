// Flit link: receive and transmit on the link clocks, flit handling and link state on core_clk
module cx_link
  import cx_link_pkg::*;
#(
  parameter bit         TIMING_MASTER      = 1'b0,
  parameter int         IO_LATENCY_UI      = 0,
  parameter int         PACKER_LEAD        = 4,
  parameter logic [7:0] INITIAL_CREDIT0    = 8'd64,
  parameter logic [7:0] INITIAL_CREDIT1    = 8'd32,
  parameter logic [7:0] INITIAL_CREDIT2    = 8'd32,
  parameter int         EYE_SEARCH_CYCLES  = 131072,
  parameter int         EYE_GUARD_CYCLES   = 4096,
  parameter int         TAPS               = 128,
  parameter int         TAP_PS             = 25,
  parameter int         TAP_SETTLE_CYCLES  = 32,
  parameter int         TAP_CHECK_CYCLES   = 768,
  parameter int         TRAIN_SUPERFRAMES  = 1408,
  parameter int         REPLAY_TIMEOUT     = 400,
  parameter int         FLIT_TRAIN_TIMEOUT = 65536,
  parameter int         TRAIN_TIMEOUT      = 262144
) (
  input  logic            rx_sclk,
  input  logic            rx_reset_n,
  input  logic            tx_sclk,
  input  logic            tx_reset_n,
  input  logic            core_clk,
  input  logic            core_reset_n,

  // I/O cells, lane l in bits 4l+3 to 4l, bit 4l first in time, frame lane as lane 16
  input  logic [63:0]     rx_word,
  input  logic [3:0]      rx_frame,
  output logic [16:0]     rx_delay_load_n,
  output logic [16:0]     rx_delay_move,
  output logic [16:0]     rx_delay_direction,
  output logic [63:0]     tx_word,
  output logic [3:0]      tx_frame,

  // control and status
  input  logic            link_retrain,
  input  logic            link_hold,
  output logic            link_active,
  output logic [1:0]      link_state,
  output logic [3:0]      link_align_delay,
  output logic            link_rx_framed,
  output logic            event_link_reset,
  output logic            event_crc_error,
  output logic            event_replay_sent,
  output logic            event_replay_requested,
  input  logic [2:0]      counter_clear,
  output logic [31:0]     crc_error_count,
  output logic [31:0]     replay_sent_count,
  output logic [31:0]     replay_requested_count,

  // received flits to the unpacker
  output logic            rx_word_valid,
  output logic [2:0]      rx_word_index,
  output logic [255:0]    rx_word_data,
  output logic [11:0]     rx_word_flit,
  output logic            rx_flit_good,
  output logic            rx_flit_drop,
  output logic [11:0]     rx_flit_number,

  // transmitted flits from the packer
  output logic            tx_flit_announce,
  output logic [11:0]     tx_flit_number,
  output logic            tx_flit_open,
  output logic            tx_word_request,
  output logic [2:0]      tx_word_index,
  output logic [11:0]     tx_word_flit,
  input  logic [255:0]    tx_word_data,
  input  logic            tx_flit_messages,

  // credits
  input  logic [2:0]      credit_return,
  output logic [2:0][7:0] peer_credit
);

  // Pin offset. The transmitter runs TX_ADVANCE UI ahead of an ideal pipeline, as 12 UI a core cycle on the
  // TX grid less a delay of 13 to 24 UI that leaves room for every RX alignment delay and capture lag. The
  // 96 UI hold for I/O cells that hand over the four UI before an sclk edge at that edge and send a word in
  // the four UI after the edge that takes it, and IO_LATENCY_UI adds what the real cells take beyond that
  // for a first bit taken on the forwarded-clock edge where its flit starts at the pins.
  localparam int TX_ADVANCE  = 96 + IO_LATENCY_UI;
  localparam int GRID_PRESET = (TX_ADVANCE + 11 + 2 + 11) / 12;
  localparam int DELAY_BASE  = TIMING_MASTER ? 0 : 12 * GRID_PRESET - TX_ADVANCE;

  if (GRID_PRESET > 31) begin : advance_check
    $error("IO_LATENCY_UI moves the TX grid by more than a superframe");
  end

  // Core-side reset. The link state and flit handling on core_clk are held in reset with the link domains, so a
  // training starts only once the link clocks run. Left running through a clock loss, the training would time its
  // stages on the local clock, and the transmitter would leave its reset in the flit stage with no eye search
  // before it. The counters keep the core's reset. Each source has a synchronizer of its own and only their
  // outputs are combined, so no logic sits in front of a first stage.
  logic          core_reset_synchronized_n;
  logic          rx_reset_synchronized_n;
  logic          tx_reset_synchronized_n;
  logic          link_core_reset_n;

  cx_reset_sync core_reset_synchronizer (
    .clock       (core_clk),
    .reset_in_n  (core_reset_n),
    .reset_out_n (core_reset_synchronized_n)
  );

  cx_reset_sync rx_reset_synchronizer (
    .clock       (core_clk),
    .reset_in_n  (rx_reset_n),
    .reset_out_n (rx_reset_synchronized_n)
  );

  cx_reset_sync tx_reset_synchronizer (
    .clock       (core_clk),
    .reset_in_n  (tx_reset_n),
    .reset_out_n (tx_reset_synchronized_n)
  );

  assign link_core_reset_n = core_reset_synchronized_n && rx_reset_synchronized_n && tx_reset_synchronized_n;

  // Phase-locked crossings
  logic          core_beat;
  logic          train_epoch;

  logic          cross_valid;
  logic [4:0]    cross_index;
  logic [255:0]  cross_data;
  logic          cross_framed;
  logic          cross_failed;
  logic          cross_crc_good;
  logic          cross_loss;
  logic          cross_epoch;
  logic [3:0]    cross_align_delay;
  logic [1:0]    cross_capture_lag;
  logic [1:0]    rx_capture_lag;

  logic          t_valid;
  logic [4:0]    t_index;
  logic [255:0]  t_data;
  logic [1:0]    t_kind;
  logic [4:0]    t_slot;
  logic          t_frame_start;
  logic [1:0]    t_mode;
  logic [5:0]    t_delay;

  // Core side
  logic          rx_superframe;
  logic [11:0]   rx_superframe_number;
  logic          rx_failed;
  logic          rx_loss;
  logic          rx_epoch;
  logic          flit_done;
  logic          flit_crc_good;
  logic [1:0]    flit_type;
  logic          flit_locked;
  logic          flit_hold;
  logic [7:0]    ack_value;
  logic [3:0]    replay_request_value;
  logic          peer_header_valid;
  logic [7:0]    peer_ack;
  logic [3:0]    peer_replay_request;
  logic          active_start;
  logic          train_restart;
  logic          flit_stage;
  logic          training_locked;
  logic          training_sent;
  logic          training_sent_locked;
  logic          grid_slip;

  cx_link_rx #(
    .EYE_GUARD_CYCLES  (EYE_GUARD_CYCLES),
    .TAPS              (TAPS),
    .TAP_PS            (TAP_PS),
    .TAP_SETTLE_CYCLES (TAP_SETTLE_CYCLES),
    .TAP_CHECK_CYCLES  (TAP_CHECK_CYCLES)
  ) rx (
    .rx_sclk            (rx_sclk),
    .rx_reset_n         (rx_reset_n),
    .rx_word            (rx_word),
    .rx_frame           (rx_frame),
    .rx_delay_load_n    (rx_delay_load_n),
    .rx_delay_move      (rx_delay_move),
    .rx_delay_direction (rx_delay_direction),
    .core_beat          (core_beat),
    .train_epoch        (train_epoch),
    .cross_valid        (cross_valid),
    .cross_index        (cross_index),
    .cross_data         (cross_data),
    .cross_framed       (cross_framed),
    .cross_failed       (cross_failed),
    .cross_crc_good     (cross_crc_good),
    .cross_loss         (cross_loss),
    .cross_epoch        (cross_epoch),
    .cross_align_delay  (cross_align_delay),
    .cross_capture_lag  (cross_capture_lag)
  );

  cx_link_rx_core rx_core (
    .core_clk             (core_clk),
    .core_reset_n         (link_core_reset_n),
    .cross_valid          (cross_valid),
    .cross_index          (cross_index),
    .cross_data           (cross_data),
    .cross_framed         (cross_framed),
    .cross_failed         (cross_failed),
    .cross_crc_good       (cross_crc_good),
    .cross_loss           (cross_loss),
    .cross_epoch          (cross_epoch),
    .cross_align_delay    (cross_align_delay),
    .cross_capture_lag    (cross_capture_lag),
    .link_active          (link_active),
    .active_start         (active_start),
    .rx_word_valid        (rx_word_valid),
    .rx_word_index        (rx_word_index),
    .rx_word_data         (rx_word_data),
    .rx_word_flit         (rx_word_flit),
    .rx_flit_good         (rx_flit_good),
    .rx_flit_drop         (rx_flit_drop),
    .rx_flit_number       (rx_flit_number),
    .rx_superframe        (rx_superframe),
    .rx_superframe_number (rx_superframe_number),
    .rx_framed            (link_rx_framed),
    .rx_failed            (rx_failed),
    .rx_loss              (rx_loss),
    .rx_epoch             (rx_epoch),
    .rx_align_delay       (link_align_delay),
    .rx_capture_lag       (rx_capture_lag),
    .flit_done            (flit_done),
    .flit_crc_good        (flit_crc_good),
    .flit_type            (flit_type),
    .flit_locked          (flit_locked),
    .flit_hold            (flit_hold),
    .ack_value            (ack_value),
    .replay_request_value (replay_request_value),
    .peer_header_valid    (peer_header_valid),
    .peer_ack             (peer_ack),
    .peer_replay_request  (peer_replay_request),
    .peer_credit          (peer_credit),
    .crc_error            (event_crc_error),
    .replay_requested     (event_replay_requested)
  );

  cx_link_control #(
    .TRAIN_TIMEOUT      (TRAIN_TIMEOUT),
    .FLIT_TRAIN_TIMEOUT (FLIT_TRAIN_TIMEOUT)
  ) control (
    .core_clk             (core_clk),
    .core_reset_n         (link_core_reset_n),
    .retrain              (link_retrain),
    .hold                 (link_hold),
    .core_beat            (core_beat),
    .train_epoch          (train_epoch),
    .train_restart        (train_restart),
    .flit_stage           (flit_stage),
    .rx_framed            (link_rx_framed),
    .rx_failed            (rx_failed),
    .rx_loss              (rx_loss),
    .rx_epoch             (rx_epoch),
    .flit_done            (flit_done),
    .flit_crc_good        (flit_crc_good),
    .flit_type            (flit_type),
    .flit_locked          (flit_locked),
    .flit_hold            (flit_hold),
    .training_sent        (training_sent),
    .training_sent_locked (training_sent_locked),
    .grid_slip            (grid_slip),
    .link_active          (link_active),
    .active_start         (active_start),
    .training_locked      (training_locked),
    .link_state           (link_state),
    .link_restart         (event_link_reset)
  );

  cx_link_tx_core #(
    .TIMING_MASTER     (TIMING_MASTER),
    .GRID_PRESET       (GRID_PRESET),
    .SUPERFRAMES_AHEAD (0),
    .DELAY_BASE        (DELAY_BASE),
    .PACKER_LEAD       (PACKER_LEAD),
    .TRAIN_SUPERFRAMES (TRAIN_SUPERFRAMES),
    .REPLAY_TIMEOUT    (REPLAY_TIMEOUT),
    .INITIAL_CREDIT0   (INITIAL_CREDIT0),
    .INITIAL_CREDIT1   (INITIAL_CREDIT1),
    .INITIAL_CREDIT2   (INITIAL_CREDIT2)
  ) tx_core (
    .core_clk             (core_clk),
    .core_reset_n         (link_core_reset_n),
    .train_restart        (train_restart),
    .flit_stage           (flit_stage),
    .link_active          (link_active),
    .active_start         (active_start),
    .training_locked      (training_locked),
    .training_hold        (link_hold),
    .training_sent        (training_sent),
    .training_sent_locked (training_sent_locked),
    .grid_slip            (grid_slip),
    .rx_superframe        (rx_superframe),
    .rx_superframe_number (rx_superframe_number),
    .rx_align_delay       (link_align_delay),
    .rx_capture_lag       (rx_capture_lag),
    .ack_value            (ack_value),
    .replay_request_value (replay_request_value),
    .peer_header_valid    (peer_header_valid),
    .peer_ack             (peer_ack),
    .peer_replay_request  (peer_replay_request),
    .credit_return        (credit_return),
    .tx_flit_announce     (tx_flit_announce),
    .tx_flit_number       (tx_flit_number),
    .tx_flit_open         (tx_flit_open),
    .tx_word_request      (tx_word_request),
    .tx_word_index        (tx_word_index),
    .tx_word_flit         (tx_word_flit),
    .tx_word_data         (tx_word_data),
    .tx_flit_messages     (tx_flit_messages),
    .t_valid              (t_valid),
    .t_index              (t_index),
    .t_data               (t_data),
    .t_kind               (t_kind),
    .t_slot               (t_slot),
    .t_frame_start        (t_frame_start),
    .t_mode               (t_mode),
    .t_delay              (t_delay),
    .replay_started       (event_replay_sent)
  );

  cx_link_tx #(
    .EYE_SEARCH_CYCLES (EYE_SEARCH_CYCLES)
  ) tx (
    .tx_sclk       (tx_sclk),
    .tx_reset_n    (tx_reset_n),
    .core_beat     (core_beat),
    .t_valid       (t_valid),
    .t_index       (t_index),
    .t_data        (t_data),
    .t_kind        (t_kind),
    .t_slot        (t_slot),
    .t_frame_start (t_frame_start),
    .t_mode        (t_mode),
    .t_delay       (t_delay),
    .tx_word       (tx_word),
    .tx_frame      (tx_frame)
  );

  // Counters, saturating
  logic [2:0]       count_event;
  logic [2:0][31:0] count;

  assign count_event = {event_replay_requested, event_replay_sent, event_crc_error};

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n)
      count <= '0;
    else
      for (int i = 0; i < 3; i++)
        if (counter_clear[i])
          count[i] <= '0;
        else if (count_event[i] && count[i] != '1)
          count[i] <= count[i] + 32'd1;

  assign crc_error_count        = count[0];
  assign replay_sent_count      = count[1];
  assign replay_requested_count = count[2];

endmodule
