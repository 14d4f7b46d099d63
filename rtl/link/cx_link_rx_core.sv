// Receive side on core_clk. The crossing register from rx_sclk is taken on every core edge, and word 7 of
// each flit brings the CRC verdict that the link side reached after link word 31. In the active state the
// words are shown to the unpacker as they arrive and the flit is marked good or dropped one cycle after word 7.
// A flit is shown from its word 0 on and always with all eight word indices. The replay receiver keeps the
// expected sequence number and asks for one replay per error event.
module cx_link_rx_core
  import cx_link_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_reset_n,

  // from rx_sclk, phase-locked
  input  logic          cross_valid,
  input  logic [4:0]    cross_index,
  input  logic [255:0]  cross_data,
  input  logic          cross_framed,
  input  logic          cross_failed,
  input  logic          cross_crc_good,
  input  logic          cross_loss,
  input  logic          cross_epoch,
  input  logic [3:0]    cross_align_delay,
  input  logic [1:0]    cross_capture_lag,

  // link state
  input  logic          link_active,
  input  logic          active_start,

  // to the unpacker
  output logic          rx_word_valid,
  output logic [2:0]    rx_word_index,
  output logic [255:0]  rx_word_data,
  output logic [11:0]   rx_word_flit,
  output logic          rx_flit_good,
  output logic          rx_flit_drop,
  output logic [11:0]   rx_flit_number,

  // framing
  output logic          rx_superframe,
  output logic [11:0]   rx_superframe_number,
  output logic          rx_framed,
  output logic          rx_failed,
  output logic          rx_loss,
  output logic          rx_epoch,
  output logic [3:0]    rx_align_delay,
  output logic [1:0]    rx_capture_lag,

  // flit results for the link state
  output logic          flit_done,
  output logic          flit_crc_good,
  output logic [1:0]    flit_type,
  output logic          flit_locked,
  output logic          flit_hold,

  // headers for the transmitter
  output logic [7:0]    ack_value,
  output logic [3:0]    replay_request_value,
  output logic          peer_header_valid,
  output logic [7:0]    peer_ack,
  output logic [3:0]    peer_replay_request,
  output logic [2:0][7:0] peer_credit,

  // events
  output logic          crc_error,
  output logic          replay_requested
);

  // Crossing capture
  logic          c_valid;
  logic [4:0]    c_index;
  logic [255:0]  c_data;
  logic          c_crc_good;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      c_valid        <= 1'b0;
      c_index        <= '0;
      c_crc_good     <= 1'b0;
      rx_framed      <= 1'b0;
      rx_failed      <= 1'b0;
      rx_loss        <= 1'b0;
      rx_epoch       <= 1'b0;
      rx_align_delay <= '0;
      rx_capture_lag <= '0;
    end else begin
      c_valid        <= cross_valid;
      c_index        <= cross_index;
      c_crc_good     <= cross_crc_good;
      rx_framed      <= cross_framed;
      rx_failed      <= cross_failed;
      rx_loss        <= cross_loss;
      rx_epoch       <= cross_epoch;
      rx_align_delay <= cross_align_delay;
      rx_capture_lag <= cross_capture_lag;
    end

  always_ff @(posedge core_clk)
    c_data <= cross_data;

  // Header
  logic [2:0]  c_word;
  logic [1:0]  header_type;
  logic [7:0]  header_seq;
  logic [7:0]  header_ack;
  logic [3:0]  header_replay;
  logic [23:0] header_credit;
  logic [1:0]  training_status;
  logic        crc_good;
  logic        flit_end;

  assign c_word = c_index[2:0];

  always_ff @(posedge core_clk)
    if (c_valid && c_word == 3'd0) begin
      header_type     <= c_data[1:0];
      header_replay   <= c_data[7:4];
      header_seq      <= c_data[15:8];
      header_ack      <= c_data[23:16];
      header_credit   <= c_data[55:32];
      training_status <= c_data[65:64];
    end

  // Numbering and presentation
  logic        numbering;
  logic [11:0] flit_number;
  logic        present;
  logic        present_now;
  logic        numbered_now;

  assign numbered_now = numbering || c_index == 5'd0;

  // Flit being shown. When the core clock stops while the link clocks run, the crossing index jumps as the
  // clock returns. The words after the jump take over the missing indices, so that the unpacker still sees the
  // flit whole, and the flit ends as a CRC failure.
  logic       flit_open;
  logic       flit_whole;
  logic [2:0] word_next;
  logic [4:0] index_next;
  logic       word_shown;
  logic [2:0] word_index;
  logic       whole_now;

  assign word_shown  = c_valid && numbered_now && (flit_open || c_word == 3'd0);
  assign word_index  = flit_open ? word_next : 3'd0;
  assign whole_now   = !flit_open || (flit_whole && c_index == index_next);
  assign present_now = flit_open ? present : link_active;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      numbering            <= 1'b0;
      flit_number          <= '0;
      present              <= 1'b0;
      crc_good             <= 1'b0;
      flit_end             <= 1'b0;
      rx_word_valid        <= 1'b0;
      rx_word_index        <= '0;
      rx_word_flit         <= '0;
      rx_superframe        <= 1'b0;
      rx_superframe_number <= '0;
      flit_open            <= 1'b0;
      flit_whole           <= 1'b0;
      word_next            <= '0;
      index_next           <= '0;
    end else begin
      rx_superframe <= 1'b0;
      flit_end      <= 1'b0;
      rx_word_valid <= 1'b0;

      if (!rx_framed)
        numbering <= 1'b0;
      else if (c_valid && c_word == 3'd0 && numbered_now) begin
        numbering <= 1'b1;
        if (!numbering)
          flit_number <= '0;
        else
          flit_number <= flit_number == 12'(FLIT_NUMBERS - 1) ? '0 : flit_number + 12'd1;
        if (c_index == 5'd0) begin
          rx_superframe        <= 1'b1;
          rx_superframe_number <= !numbering ? '0 :
                                  flit_number == 12'(FLIT_NUMBERS - 1) ? '0 : flit_number + 12'd1;
        end
      end

      if (c_valid)
        index_next <= c_index == 5'd23 ? '0 : c_index + 5'd1;

      if (!rx_framed)
        flit_open <= 1'b0;
      else if (word_shown) begin
        flit_open  <= word_index != 3'd7;
        flit_whole <= whole_now;
        word_next  <= word_index + 3'd1;
        present    <= present_now;
      end

      if (word_shown) begin
        rx_word_valid <= present_now;
        rx_word_index <= word_index;
        if (word_index == 3'd7) begin
          crc_good <= c_crc_good && whole_now;
          flit_end <= 1'b1;
        end
      end

      if (c_valid && c_word == 3'd0)
        rx_word_flit <= !numbering ? '0 :
                        flit_number == 12'(FLIT_NUMBERS - 1) ? '0 : flit_number + 12'd1;
    end

  always_ff @(posedge core_clk)
    if (c_valid)
      rx_word_data <= c_data;

  // Replay receiver
  logic [7:0] behind;
  logic [7:0] expected;
  logic       waiting;
  logic       in_order;
  logic       duplicate;
  logic       request;

  assign behind      = expected - header_seq;
  assign in_order    = crc_good && header_type == TYPE_PROTOCOL && header_seq == expected;
  assign duplicate   = crc_good && header_type == TYPE_PROTOCOL && behind >= 8'd1 && behind <= 8'd32;
  assign request     = flit_end && link_active && !waiting &&
                       (!crc_good || (header_type == TYPE_PROTOCOL && !in_order && !duplicate));
  assign ack_value   = expected - 8'd1;

  always_ff @(posedge core_clk or negedge core_reset_n)
    if (!core_reset_n) begin
      expected             <= '0;
      waiting              <= 1'b0;
      replay_request_value <= '0;
      rx_flit_good         <= 1'b0;
      rx_flit_drop         <= 1'b0;
      rx_flit_number       <= '0;
      flit_done            <= 1'b0;
      flit_crc_good        <= 1'b0;
      flit_type            <= '0;
      flit_locked          <= 1'b0;
      flit_hold            <= 1'b0;
      peer_header_valid    <= 1'b0;
      peer_ack             <= 8'hFF;
      peer_replay_request  <= '0;
      peer_credit          <= '0;
      crc_error            <= 1'b0;
      replay_requested     <= 1'b0;
    end else begin
      rx_flit_good      <= 1'b0;
      rx_flit_drop      <= 1'b0;
      flit_done         <= flit_end;
      flit_crc_good     <= crc_good;
      flit_type         <= header_type;
      flit_locked       <= training_status[0];
      flit_hold         <= training_status[1];
      peer_header_valid <= 1'b0;
      crc_error         <= flit_end && link_active && !crc_good;
      replay_requested  <= request;

      if (active_start) begin
        expected             <= '0;
        waiting              <= 1'b0;
        replay_request_value <= '0;
        peer_ack             <= 8'hFF;
        peer_replay_request  <= '0;
        peer_credit          <= '0;
      end else if (flit_end) begin
        if (present) begin
          rx_flit_good   <= link_active && in_order;
          rx_flit_drop   <= !(link_active && in_order);
          rx_flit_number <= flit_number;
        end

        if (link_active) begin
          if (in_order) begin
            expected <= expected + 8'd1;
            waiting  <= 1'b0;
          end
          if (request) begin
            replay_request_value <= replay_request_value + 4'd1;
            waiting              <= 1'b1;
          end
          if (crc_good && header_type != TYPE_TRAINING) begin
            peer_header_valid   <= 1'b1;
            peer_ack            <= header_ack;
            peer_replay_request <= header_replay;
            peer_credit         <= header_credit;
          end
        end
      end
    end

endmodule
