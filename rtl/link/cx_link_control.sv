// Link state on core_clk. A restart starts a new training epoch on both sides of the link: the receiver
// begins its eye search and the transmitter its fixed sequence of patterns. In the flit stage the link
// becomes active once the receiver has taken LOCK_FLITS good training flits in a row, LOCK_FLITS training
// flits with locked set have been sent, and the peer has sent one with locked set and hold clear. A core
// reset in progress (hold) or a peer's training flit with hold set or locked clear returns an active link to
// the flit stage without a new eye search.
module cx_link_control
  import cx_link_pkg::*;
#(
  parameter int LOCK_FLITS         = 8,
  parameter int CRC_FAIL_LIMIT     = 8,
  parameter int TRAIN_TIMEOUT      = 262144,
  parameter int FLIT_TRAIN_TIMEOUT = 65536
) (
  input  logic       core_clk,
  input  logic       core_reset_n,

  input  logic       retrain,
  input  logic       hold,

  // to the link clocks
  output logic       core_beat,
  output logic       train_epoch,
  output logic       train_restart,

  // status of both sides
  input  logic       flit_stage,
  input  logic       rx_framed,
  input  logic       rx_failed,
  input  logic       rx_loss,
  input  logic       rx_epoch,
  input  logic       flit_done,
  input  logic       flit_crc_good,
  input  logic [1:0] flit_type,
  input  logic       flit_locked,
  input  logic       flit_hold,
  input  logic       training_sent,
  input  logic       training_sent_locked,
  input  logic       grid_slip,

  output logic       link_active,
  output logic       active_start,
  output logic       training_locked,
  output logic [1:0] link_state,
  output logic       link_restart
);

  typedef enum logic [1:0] {
    LINK_RESTART,
    LINK_TRAIN,
    LINK_FLIT_TRAIN,
    LINK_ACTIVE
  } link_state_t;

  link_state_t state;
  logic [3:0]  good_training;
  logic [3:0]  locked_sent;
  logic [3:0]  crc_failures;
  logic        peer_ready;
  logic [17:0] timer;
  logic        training_good;
  logic        rx_current;
  logic        restart;

  assign training_good = flit_done && flit_crc_good && flit_type == TYPE_TRAINING;
  assign rx_current = rx_epoch == train_epoch;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n)
      core_beat <= 1'b0;
    else
      core_beat <= !core_beat;

  // Restart conditions
  always_comb begin
    restart = retrain || (rx_current && rx_failed);
    unique case (state)
      LINK_TRAIN:
        if (timer == 18'(TRAIN_TIMEOUT - 1))
          restart = 1'b1;
      LINK_FLIT_TRAIN:
        if (timer == 18'(FLIT_TRAIN_TIMEOUT - 1) || crc_failures == 4'(CRC_FAIL_LIMIT))
          restart = 1'b1;
      LINK_ACTIVE:
        if (rx_loss || !rx_framed || grid_slip || crc_failures == 4'(CRC_FAIL_LIMIT))
          restart = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      state           <= LINK_RESTART;
      train_epoch     <= 1'b0;
      train_restart   <= 1'b0;
      link_restart    <= 1'b0;
      active_start    <= 1'b0;
      good_training   <= '0;
      locked_sent     <= '0;
      crc_failures    <= '0;
      peer_ready      <= 1'b0;
      timer           <= '0;
    end else begin
      train_restart <= 1'b0;
      link_restart  <= 1'b0;
      active_start  <= 1'b0;
      timer         <= timer + 18'd1;

      // Receive counts
      if (flit_done) begin
        if (flit_crc_good)
          crc_failures <= '0;
        else if (crc_failures != 4'(CRC_FAIL_LIMIT))
          crc_failures <= crc_failures + 4'd1;
        if (!training_good)
          good_training <= flit_crc_good ? good_training : '0;
        else if (good_training != 4'(LOCK_FLITS))
          good_training <= good_training + 4'd1;
        if (training_good && flit_locked && !flit_hold)
          peer_ready <= 1'b1;
      end
      if (rx_loss)
        good_training <= '0;
      if (training_sent && training_sent_locked && locked_sent != 4'(LOCK_FLITS))
        locked_sent <= locked_sent + 4'd1;

      if (restart || state == LINK_RESTART) begin
        state         <= LINK_TRAIN;
        train_epoch   <= !train_epoch;
        train_restart <= 1'b1;
        link_restart  <= state != LINK_RESTART;
        timer         <= '0;
        good_training <= '0;
        locked_sent   <= '0;
        crc_failures  <= '0;
        peer_ready    <= 1'b0;
      end else
        unique case (state)
          LINK_TRAIN:
            // flit_stage clears on train_restart, so in that cycle it still shows the epoch before
            if (flit_stage && !train_restart) begin
              state         <= LINK_FLIT_TRAIN;
              timer         <= '0;
              good_training <= '0;
              locked_sent   <= '0;
              crc_failures  <= '0;
              peer_ready    <= 1'b0;
            end

          LINK_FLIT_TRAIN:
            if (good_training == 4'(LOCK_FLITS) && locked_sent == 4'(LOCK_FLITS) && peer_ready && !hold) begin
              state        <= LINK_ACTIVE;
              active_start <= 1'b1;
              crc_failures <= '0;
            end

          LINK_ACTIVE:
            if (hold || (training_good && (flit_hold || !flit_locked))) begin
              state       <= LINK_FLIT_TRAIN;
              timer       <= '0;
              locked_sent <= '0;
              peer_ready  <= 1'b0;
            end

          default: ;
        endcase
    end

  assign link_active = state == LINK_ACTIVE;
  assign training_locked = good_training == 4'(LOCK_FLITS);
  assign link_state = state;

endmodule
