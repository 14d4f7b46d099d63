package tb_link_pkg;
  typedef struct {
    longint        start;
    logic [2047:0] bits;
    bit            framed;
  } flit_t;
endpackage

// One direction of the link at UI level: ODDRX2F, board skew per lane, DELAYF with an eye, IDDRX2F
// Time is in ps and every clock edge falls on a UI boundary, so a UI is addressed by time / UI. A lane's bits
// start at the pins shortly before the edge of their UI, and the eye centre sets on which edge they are taken.
module tb_link_channel #(
  parameter int UI = 1668,
  parameter int TAP_PS = 25,
  parameter int TX_EXTRA_UI = 0,
  parameter int RX_EXTRA_UI = 0
) (
  input  logic        tx_sclk,
  input  logic [63:0] tx_word,
  input  logic [3:0]  tx_frame,
  input  logic        rx_sclk,
  output logic [63:0] rx_word,
  output logic [3:0]  rx_frame,
  input  logic [16:0] delay_load_n,
  input  logic [16:0] delay_move,
  input  logic [16:0] delay_direction
);

  localparam int BUFFER = 16384;

  // Board and receiver, set by the test
  int  lane_delay [17];
  int  eye_centre [17];
  int  eye_half   [17];
  int  error_ppm  = 0;

  // Sender-side flit corruption: the next `corrupt_count` sends of protocol flit `corrupt_seq`
  int  corrupt_seq   = -1;
  int  corrupt_count = 0;
  int  corrupted     = 0;
  int  bit_errors    = 0;

  bit   pin [17][BUFFER];
  int   tap [17];
  logic [16:0] move_last;

  // Flits seen at the sender's pins
  tb_link_pkg::flit_t sent [$];

  // Sender: ODDRX2F takes D0..D3 at its SCLK edge and sends D0 first. The word is read half a cycle early.
  int       word_in_flit = 99;
  logic [7:0] flit_seq;
  logic [1:0] flit_type;

  always @(negedge tx_sclk) begin
    longint first;
    logic [63:0] word;
    word = tx_word;
    first = ($time + 2 * UI) / UI + TX_EXTRA_UI;

    if (tx_frame != 4'd0) begin
      word_in_flit = 0;
      flit_type = word[1:0];
      flit_seq  = word[15:8];
    end else if (word_in_flit < 99)
      word_in_flit++;
    if (word_in_flit == 31 && flit_type == 2'd1 && int'(flit_seq) == corrupt_seq && corrupt_count > 0) begin
      word[40] = !word[40];
      corrupt_count--;
      corrupted++;
    end

    for (int k = 0; k < 4; k++) begin
      for (int l = 0; l < 16; l++)
        pin[l][(first + k) % BUFFER] = word[4 * l + k];
      pin[16][(first + k) % BUFFER] = tx_frame[k];
      monitor(first + k);
    end
  end

  // Flit decoder on the sender's pins
  int      collecting = -1;
  longint  collect_start;
  logic [2047:0] collect_bits;
  logic [127:0]  collect_frame;
  logic [31:0] frame_history = '0;

  task automatic monitor(input longint u);
    bit frame_bit;
    frame_bit = pin[16][u % BUFFER];
    if (collecting < 0 && frame_bit && frame_history[27:0] == '0) begin
      collecting = 0;
      collect_start = u;
    end
    if (collecting >= 0) begin
      for (int l = 0; l < 16; l++)
        collect_bits[(collecting / 4) * 64 + 4 * l + collecting % 4] = pin[l][u % BUFFER];
      collect_frame[collecting] = frame_bit;
      collecting++;
      if (collecting == 128) begin
        tb_link_pkg::flit_t f;
        f.start = collect_start;
        f.bits = collect_bits;
        f.framed = collect_frame[127:2] == '0 && collect_frame[0];
        sent.push_back(f);
        if (sent.size() > 4096)
          void'(sent.pop_front());
        collecting = -1;
      end
    end
    frame_history = {frame_history[30:0], frame_bit};
  endtask

  // Capture lag: with the eye centred, a bit is taken on its own edge for a centre below half a UI of delay
  // and one edge later up to 1.5 UI
  function automatic int capture_lag(input int l);
    return (2 * eye_centre[l] * TAP_PS + UI) / (2 * UI);
  endfunction

  // Receiver: DELAYF taps with an eye, IDDRX2F gives Q0..Q3 for the four UIs before its SCLK edge
  initial
    for (int l = 0; l < 17; l++)
      tap[l] = 0;

  always @(posedge rx_sclk) begin
    for (int l = 0; l < 17; l++) begin
      if (!delay_load_n[l])
        tap[l] = 0;
      else if (delay_move[l] && !move_last[l])
        tap[l] = delay_direction[l] ? (tap[l] > 0 ? tap[l] - 1 : 0) : (tap[l] < 127 ? tap[l] + 1 : 127);
    end
    move_last = delay_move;
  end

  always @(negedge rx_sclk) begin
    longint last;
    bit b;
    last = ($time + 2 * UI) / UI - 1 - RX_EXTRA_UI;
    for (int l = 0; l < 17; l++)
      for (int k = 0; k < 4; k++) begin
        longint u;
        u = last - 3 + k - lane_delay[l] - capture_lag(l);
        b = u >= 0 ? pin[l][u % BUFFER] : 1'b0;
        if (tap[l] < eye_centre[l] - eye_half[l] || tap[l] > eye_centre[l] + eye_half[l])
          b = $urandom_range(1) == 1 ? b : !b;
        else if (error_ppm > 0 && $urandom_range(999999) < error_ppm) begin
          b = !b;
          bit_errors++;
        end
        if (l < 16)
          rx_word[4 * l + k] = b;
        else
          rx_frame[k] = b;
      end
  end

endmodule
