// Unit testbench of the flit link: a timing master (the tester's role) and the device back to back
`timescale 1ps / 1ps

module tb_link #(
  parameter bit FAST = 1'b1,
  // I/O cell latency of the device beyond the ideal cells, in UI
  parameter int B_RX_IO_UI = 0,
  parameter int B_TX_IO_UI = 0
);

  localparam int UI = 1668;

  // Training lengths, the specification's or shortened for most seeds
  localparam int EYE_SEARCH_CYCLES = FAST ? 8192 : 131072;
  localparam int TRAIN_SUPERFRAMES = (EYE_SEARCH_CYCLES + 4096) / 96;
  localparam int EYE_GUARD_CYCLES  = FAST ? 512 : 4096;
  localparam int TAP_SETTLE_CYCLES = FAST ? 8 : 32;
  localparam int TAP_CHECK_CYCLES  = FAST ? 32 : 768;

  int seed;
  int failures = 0;
  int checks   = 0;

  task automatic fail(input string message);
    failures++;
    $display("%0t FAIL %s", $time, message);
  endtask

  task automatic pass(input string message);
    checks++;
    $display("%0t pass %s", $time, message);
  endtask

  // Clocks: every link edge one eclk (2 UI) after a core edge, all edges on UI boundaries
  logic a_core_clk = 0, a_sclk = 0, b_core_clk, b_sclk = 0;
  int   a_offset, b_offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    a_offset = $urandom_range(11);
    b_offset = 0;
  end

  initial begin
    #1;
    #((24 + a_offset) * UI);
    forever begin a_core_clk = 1; #(6 * UI); a_core_clk = 0; #(6 * UI); end
  end
  initial begin
    #1;
    #((26 + a_offset) * UI);
    forever begin a_sclk = 1; #(2 * UI); a_sclk = 0; #(2 * UI); end
  end
  // B's core clock can be stopped, and starts at 24 UI because b_offset is 0
  tb_stoppable_clock #(.START(24 * UI + 1), .HALF(6 * UI)) b_core_clock (.clock(b_core_clk));

  initial begin
    #1;
    #((26 + b_offset) * UI);
    forever begin b_sclk = 1; #(2 * UI); b_sclk = 0; #(2 * UI); end
  end

  // Resets, released off the clock edges
  logic a_reset_n = 0, b_reset_n = 0;
  logic b_rx_reset_n = 1, b_tx_reset_n = 1, b_core_reset_n = 1;

  // Link ends
  logic [63:0]  a_rx_word, b_rx_word, a_tx_word, b_tx_word;
  logic [3:0]   a_rx_frame, b_rx_frame, a_tx_frame, b_tx_frame;
  logic [16:0]  a_load_n, a_move, a_direction, b_load_n, b_move, b_direction;
  logic         a_retrain = 0, b_retrain = 0, a_hold = 0, b_hold = 0;
  logic         a_active, b_active;
  logic [1:0]   a_state, b_state;
  logic [3:0]   a_align_delay, b_align_delay;
  logic         a_event_reset, a_event_crc, a_event_replay_sent, a_event_replay_requested;
  logic         b_event_reset, b_event_crc, b_event_replay_sent, b_event_replay_requested;
  logic [31:0]  a_crc_count, a_replay_sent_count, a_replay_requested_count;
  logic [31:0]  b_crc_count, b_replay_sent_count, b_replay_requested_count;

  logic         a_rx_word_valid, b_rx_word_valid, a_rx_flit_good, b_rx_flit_good, a_rx_flit_drop, b_rx_flit_drop;
  logic [2:0]   a_rx_word_index, b_rx_word_index;
  logic [255:0] a_rx_word_data, b_rx_word_data;
  logic [11:0]  a_rx_word_flit, b_rx_word_flit, a_rx_flit_number, b_rx_flit_number;
  logic         a_announce, b_announce, a_open, b_open, a_request, b_request;
  logic [11:0]  a_announce_number, b_announce_number, a_request_flit, b_request_flit;
  logic [2:0]   a_request_index, b_request_index;
  logic [255:0] a_packer_data, b_packer_data;
  logic         a_packer_messages, b_packer_messages;
  logic [2:0]   a_credit_return = 0, b_credit_return = 0;
  logic [2:0][7:0] a_peer_credit, b_peer_credit;

  cx_link #(
    .TIMING_MASTER     (1'b1),
    .INITIAL_CREDIT0   (8'd20),
    .INITIAL_CREDIT1   (8'd21),
    .INITIAL_CREDIT2   (8'd22),
    .EYE_SEARCH_CYCLES (EYE_SEARCH_CYCLES),
    .EYE_GUARD_CYCLES  (EYE_GUARD_CYCLES),
    .TAP_SETTLE_CYCLES (TAP_SETTLE_CYCLES),
    .TAP_CHECK_CYCLES  (TAP_CHECK_CYCLES),
    .TRAIN_SUPERFRAMES (TRAIN_SUPERFRAMES)
  ) a_link (
    .rx_sclk (a_sclk), .rx_reset_n (a_reset_n), .tx_sclk (a_sclk), .tx_reset_n (a_reset_n),
    .core_clk (a_core_clk), .core_reset_n (a_reset_n),
    .rx_word (a_rx_word), .rx_frame (a_rx_frame),
    .rx_delay_load_n (a_load_n), .rx_delay_move (a_move), .rx_delay_direction (a_direction),
    .tx_word (a_tx_word), .tx_frame (a_tx_frame),
    .link_retrain (a_retrain), .link_hold (a_hold), .link_active (a_active), .link_state (a_state),
    .link_align_delay (a_align_delay), .event_link_reset (a_event_reset), .event_crc_error (a_event_crc),
    .event_replay_sent (a_event_replay_sent), .event_replay_requested (a_event_replay_requested),
    .counter_clear (3'b0), .crc_error_count (a_crc_count), .replay_sent_count (a_replay_sent_count),
    .replay_requested_count (a_replay_requested_count),
    .rx_word_valid (a_rx_word_valid), .rx_word_index (a_rx_word_index), .rx_word_data (a_rx_word_data),
    .rx_word_flit (a_rx_word_flit), .rx_flit_good (a_rx_flit_good), .rx_flit_drop (a_rx_flit_drop),
    .rx_flit_number (a_rx_flit_number),
    .tx_flit_announce (a_announce), .tx_flit_number (a_announce_number), .tx_flit_open (a_open),
    .tx_word_request (a_request), .tx_word_index (a_request_index), .tx_word_flit (a_request_flit),
    .tx_word_data (a_packer_data), .tx_flit_messages (a_packer_messages),
    .credit_return (a_credit_return), .peer_credit (a_peer_credit)
  );

  cx_link #(
    .IO_LATENCY_UI     (B_RX_IO_UI + B_TX_IO_UI),
    .EYE_SEARCH_CYCLES (EYE_SEARCH_CYCLES),
    .EYE_GUARD_CYCLES  (EYE_GUARD_CYCLES),
    .TAP_SETTLE_CYCLES (TAP_SETTLE_CYCLES),
    .TAP_CHECK_CYCLES  (TAP_CHECK_CYCLES),
    .TRAIN_SUPERFRAMES (TRAIN_SUPERFRAMES)
  ) b_link (
    .rx_sclk (b_sclk), .rx_reset_n (b_reset_n && b_rx_reset_n), .tx_sclk (b_sclk),
    .tx_reset_n (b_reset_n && b_tx_reset_n), .core_clk (b_core_clk),
    .core_reset_n (b_reset_n && b_core_reset_n),
    .rx_word (b_rx_word), .rx_frame (b_rx_frame),
    .rx_delay_load_n (b_load_n), .rx_delay_move (b_move), .rx_delay_direction (b_direction),
    .tx_word (b_tx_word), .tx_frame (b_tx_frame),
    .link_retrain (b_retrain), .link_hold (b_hold), .link_active (b_active), .link_state (b_state),
    .link_align_delay (b_align_delay), .event_link_reset (b_event_reset), .event_crc_error (b_event_crc),
    .event_replay_sent (b_event_replay_sent), .event_replay_requested (b_event_replay_requested),
    .counter_clear (3'b0), .crc_error_count (b_crc_count), .replay_sent_count (b_replay_sent_count),
    .replay_requested_count (b_replay_requested_count),
    .rx_word_valid (b_rx_word_valid), .rx_word_index (b_rx_word_index), .rx_word_data (b_rx_word_data),
    .rx_word_flit (b_rx_word_flit), .rx_flit_good (b_rx_flit_good), .rx_flit_drop (b_rx_flit_drop),
    .rx_flit_number (b_rx_flit_number),
    .tx_flit_announce (b_announce), .tx_flit_number (b_announce_number), .tx_flit_open (b_open),
    .tx_word_request (b_request), .tx_word_index (b_request_index), .tx_word_flit (b_request_flit),
    .tx_word_data (b_packer_data), .tx_flit_messages (b_packer_messages),
    .credit_return (b_credit_return), .peer_credit (b_peer_credit)
  );

  tb_link_channel #(.UI(UI), .RX_EXTRA_UI(B_RX_IO_UI)) a_to_b (
    .tx_sclk (a_sclk), .tx_word (a_tx_word), .tx_frame (a_tx_frame),
    .rx_sclk (b_sclk), .rx_word (b_rx_word), .rx_frame (b_rx_frame),
    .delay_load_n (b_load_n), .delay_move (b_move), .delay_direction (b_direction)
  );

  tb_link_channel #(.UI(UI), .TX_EXTRA_UI(B_TX_IO_UI)) b_to_a (
    .tx_sclk (b_sclk), .tx_word (b_tx_word), .tx_frame (b_tx_frame),
    .rx_sclk (a_sclk), .rx_word (a_rx_word), .rx_frame (a_rx_frame),
    .delay_load_n (a_load_n), .delay_move (a_move), .delay_direction (a_direction)
  );

  // Payload of a protocol flit: its packer count p in bytes 8 to 11 and its TX flit number in bytes 12, 13
  function automatic logic [255:0] payload(input int unsigned p, input int c, input logic [11:0] number);
    logic [255:0] word;
    int unsigned h;
    h = p * 2654435761 + c * 40503 + 7;
    for (int i = 0; i < 8; i++) begin
      h = h * 1103515245 + 12345;
      word[32 * i +: 32] = h;
    end
    if (c == 0) begin
      word[63:0]   = '0;
      word[95:64]  = p;
      word[111:96] = {4'd0, number};
    end
    if (c == 7)
      word[255:192] = '0;
    return word;
  endfunction

  // Packers: every open flit carries messages
  int unsigned a_packed = 0, b_packed = 0, a_flit_p, b_flit_p;
  logic [11:0] a_flit_k, b_flit_k;

  always @(posedge a_core_clk) begin
    a_packer_messages <= 1'b1;
    if (a_request) begin
      if (a_request_index == 3'd0) begin
        a_flit_p = a_packed;
        a_flit_k = a_request_flit;
        a_packed++;
      end
      a_packer_data <= payload(a_flit_p, int'(a_request_index), a_flit_k);
    end
  end

  always @(posedge b_core_clk) begin
    b_packer_messages <= 1'b1;
    if (b_request) begin
      if (b_request_index == 3'd0) begin
        b_flit_p = b_packed;
        b_flit_k = b_request_flit;
        b_packed++;
      end
      b_packer_data <= payload(b_flit_p, int'(b_request_index), b_flit_k);
    end
  end

  // Unpackers: words arrive in order, a good flit must be the next one sent, whole and unchanged
  logic [255:0] a_words [8], b_words [8];
  int unsigned  a_expected, b_expected;
  bit           a_synced = 0, b_synced = 0;
  int           a_good = 0, b_good = 0, a_drops = 0, b_drops = 0, order_errors = 0;

  // B's received protocol flits by RX flit number, for the pin check, and when they were marked good
  int unsigned  b_rx_p [int];
  longint       b_rx_good_time [int];
  longint       b_announce_time [int];
  longint       lead_min = 64'h7FFFFFFFFFFFFFFF, lead_max = 0, good_min = 64'h7FFFFFFFFFFFFFFF, good_max = 0;

  // Flit numbers restart with every active period, so each period keys its own entries
  int b_period = 0;
  bit b_disturbed = 0;
  always @(posedge b_active) begin
    b_period++;
    b_disturbed = 0;
  end

  // A flit planned before a reset of B's transmitter can leave later as a replay that looks like a first send
  always @(negedge b_tx_reset_n or negedge b_rx_reset_n or negedge b_core_reset_n)
    b_disturbed = 1;

  function automatic int period_key(input int number);
    return b_period * 4096 + number;
  endfunction

  always @(posedge b_core_clk)
    if (b_announce)
      b_announce_time[period_key(int'(b_announce_number))] = $time;

  task automatic check_flit(input string side, ref logic [255:0] words [8], ref int unsigned expected,
                            ref bit synced, output int unsigned p);
    p = words[0][95:64];
    for (int c = 0; c < 8; c++) begin
      logic [255:0] want;
      logic [255:0] mask;
      want = payload(p, c, words[0][107:96]);
      mask = '1;
      if (c == 0) mask[63:0] = '0;
      if (c == 7) mask[255:192] = '0;
      if ((words[c] & mask) != (want & mask)) begin
        order_errors++;
        fail($sformatf("%s flit %0d word %0d corrupted: %h want %h", side, p, c, words[c][63:0], want[63:0]));
      end
    end
    if (synced && p != expected) begin
      order_errors++;
      fail($sformatf("%s received flit %0d, expected %0d", side, p, expected));
    end
    synced = 1;
    expected = p + 1;
  endtask

  always @(posedge a_core_clk) begin
    int unsigned p;
    if (a_rx_flit_good) begin
      check_flit("A", a_words, a_expected, a_synced, p);
      a_good++;
    end
    if (a_rx_flit_drop)
      a_drops++;
    // A flit's strobe can come with the next flit's word 0
    if (a_rx_word_valid)
      a_words[a_rx_word_index] = a_rx_word_data;
    if (!a_active)
      a_synced = 0;
  end

  always @(posedge b_core_clk) begin
    int unsigned p;
    if (b_rx_flit_good) begin
      check_flit("B", b_words, b_expected, b_synced, p);
      b_rx_p[period_key(int'(b_rx_flit_number))] = p;
      b_rx_good_time[period_key(int'(b_rx_flit_number))] = $time;
      b_good++;
    end
    if (b_rx_flit_drop)
      b_drops++;
    // A flit's strobe can come with the next flit's word 0
    if (b_rx_word_valid)
      b_words[b_rx_word_index] = b_rx_word_data;
    if (!b_active)
      b_synced = 0;
  end

  // B's flit streams as the unpacker and packer check them: the words of each flit in order from word 0, and no
  // flit announced within two cycles of the one before (PACKER_LEAD of 4), while the link is active
  logic [2:0] b_word_next = '0;
  int         b_armed = 0;
  int         stream_errors = 0;

  always @(posedge b_core_clk) begin
    if (!b_active)
      b_word_next <= '0;
    else if (b_rx_word_valid) begin
      if (b_rx_word_index != b_word_next) begin
        stream_errors++;
        fail($sformatf("B shows word %0d after word %0d", b_rx_word_index, b_word_next - 3'd1));
      end
      b_word_next <= b_rx_word_index + 3'd1;
    end
    if (!b_active)
      b_armed = 0;
    else begin
      if (b_announce && b_armed > 0) begin
        stream_errors++;
        fail($sformatf("B announces flit %0d before the previous slot closed", b_announce_number));
      end
      b_armed = b_announce ? 2 : b_armed > 0 ? b_armed - 1 : 0;
    end
  end

  // CRC-32C of bytes 0 to 251 as the interface document defines it, one bit at a time
  function automatic logic [31:0] reference_crc(input logic [2047:0] bits, input int bytes);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < 8 * bytes; i++)
      crc = (crc >> 1) ^ (crc[0] ^ bits[i] ? 32'h82F63B78 : 32'h0);
    return ~crc;
  endfunction

  // A flit at the pins with a good CRC must be whole: a protocol flit carries its packer's payload, and the
  // reserved bytes, an idle flit's slots and a training flit's slots beyond its status byte are zero.
  int crc_checks = 0, crc_wrong_ab = 0, crc_wrong_ba = 0, pin_flits_good = 0, pin_flits_broken = 0;

  task automatic pin_check(input string side, input tb_link_pkg::flit_t f, input bit counted, ref int wrong);
    logic [2047:0] want;
    logic [2047:0] mask;
    if (f.bits[2047:2016] != reference_crc(f.bits, 252)) begin
      if (counted)
        wrong++;
      return;
    end
    if (counted)
      crc_checks++;
    pin_flits_good++;
    want = '0;
    mask = '1;
    mask[63:0] = '0;
    mask[2047:2016] = '0;
    if (f.bits[1:0] == 2'd1) begin
      for (int c = 0; c < 8; c++)
        want[256 * c +: 256] = payload(f.bits[95:64], c, f.bits[107:96]);
      want[2047:1984] = '0;
    end else if (f.bits[1:0] == 2'd2)
      mask[71:64] = '0;
    if ((f.bits & mask) != (want & mask) || f.bits[1:0] == 2'd3) begin
      pin_flits_broken++;
      if (pin_flits_broken < 10)
        fail($sformatf("%s sent a flit of type %0d with a good CRC that is not whole, bytes 8 to 15 %h",
                       side, f.bits[1:0], f.bits[127:64]));
    end
  endtask

  // Pin-to-pin offset at B: TX flit k leaves B's pins 64 UI after RX flit k arrived on its latest lane
  longint a_sent_start [int unsigned];
  int     a_sent_times [int unsigned];
  longint b_tx_start [int];
  int     offset_checks = 0, offset_errors = 0, grid_checks = 0, grid_errors = 0;
  int     max_ab_delay;
  longint last_rx_flit_start = -1;
  int     b_last_seq = -1;
  int     a_replay_run = 0, a_longest_replay_run = 0;

  task automatic offset_check(input int k, input longint rx_start, input longint tx_start);
    offset_checks++;
    if (tx_start - rx_start != 64) begin
      offset_errors++;
      if (offset_errors < 10)
        fail($sformatf("flit %0d leaves B %0d UI after it arrived, not 64", k, tx_start - rx_start));
    end
  endtask

  always @(posedge b_core_clk) begin
    // Flits at A's pins: protocol ones by their packer count, every start for the grid check
    while (a_to_b.sent.size() > 0) begin
      tb_link_pkg::flit_t f;
      f = a_to_b.sent.pop_front();
      if (!f.framed)
        continue;
      pin_check("A", f, a_active && b_active, crc_wrong_ab);
      watch_a_flit(f);
      last_rx_flit_start = f.start + max_ab_delay;
      if (f.bits[1:0] == 2'd1) begin
        int unsigned p;
        p = f.bits[95:64];
        a_sent_start[p] = f.start;
        a_sent_times[p] = a_sent_times.exists(p) ? a_sent_times[p] + 1 : 1;
        // Runs of replayed flits
        if (a_sent_times[p] > 1)
          a_replay_run++;
        else
          a_replay_run = 0;
        if (a_replay_run > a_longest_replay_run)
          a_longest_replay_run = a_replay_run;
      end
    end

    // Flits at B's pins
    while (b_to_a.sent.size() > 0) begin
      tb_link_pkg::flit_t f;
      f = b_to_a.sent.pop_front();
      if (!f.framed)
        continue;
      pin_check("B", f, a_active && b_active && !b_disturbed, crc_wrong_ba);
      watch_b_flit(f);
      if (b_active && last_rx_flit_start >= 0) begin
        grid_checks++;
        if ((((f.start - last_rx_flit_start) % 128) + 128) % 128 != 64) begin
          grid_errors++;
          if (grid_errors < 10)
            fail($sformatf("B flit start %0d UI after the last RX flit start", f.start - last_rx_flit_start));
        end
      end
      if (f.bits[1:0] == 2'd1 && b_active && !b_disturbed) begin
        int seq;
        seq = int'(f.bits[15:8]);
        // First sends only: sequence numbers restart at zero in every active period
        if ((b_last_seq < 0 && seq == 0) || (b_last_seq >= 0 && seq == (b_last_seq + 1) % 256)) begin
          b_tx_start[period_key(int'(f.bits[107:96]))] = f.start;
          b_last_seq = seq;
        end
      end
    end

    // Pair them up once both are known
    foreach (b_tx_start[k]) begin
      if (b_rx_p.exists(k)) begin
        int unsigned p;
        p = b_rx_p[k];
        if (a_sent_times.exists(p) && a_sent_times[p] == 1) begin
          offset_check(k, a_sent_start[p] + max_ab_delay, b_tx_start[k]);
          // Pipeline figures in UI: good strobe after the RX flit's first bit, announce before the TX flit's
          if (b_rx_good_time.exists(k)) begin
            longint good;
            good = b_rx_good_time[k] / UI - (a_sent_start[p] + max_ab_delay);
            if (good < good_min) good_min = good;
            if (good > good_max) good_max = good;
          end
          if (b_announce_time.exists(k)) begin
            longint lead;
            lead = b_tx_start[k] - b_announce_time[k] / UI;
            if (lead < lead_min) lead_min = lead;
            if (lead > lead_max) lead_max = lead;
          end
        end
        b_tx_start.delete(k);
        b_rx_p.delete(k);
      end
    end
  end

  always @(negedge b_active) begin
    b_tx_start.delete();
    b_rx_p.delete();
    b_last_seq = -1;
  end

  // The crossing registers must hold still from 10 ns before a capture edge to one eclk after it
  longint h_change = 0, h_capture = 0, t_change = 0, t_capture = 0;
  int     window_errors = 0, window_checks = 0;
  logic [263:0] h_last, t_last, h_now, t_now;

  assign h_now = {b_link.cross_valid, b_link.cross_index, b_link.cross_data, b_link.cross_framed,
                  b_link.cross_crc_good};
  assign t_now = {b_link.t_valid, b_link.t_index, b_link.t_data, b_link.t_kind};

  // A reset of both ends clears the crossing registers off the clock edges, so a test that does one stops the
  // window checks around it
  bit windows_on = 1;

  // Trace of training states
  logic [3:0] a_rx_state_last = 0, b_rx_state_last = 0;
  logic [1:0] a_link_state_last = 0, b_link_state_last = 0;
  bit trace = 0;
  initial trace = $test$plusargs("trace");
  always @(posedge b_core_clk) if (trace) begin
    if (a_link.rx.state != a_rx_state_last || a_link.control.state != a_link_state_last)
      $display("%0t A rx %0d link %0d delay %0d", $time, a_link.rx.state, a_link.control.state, a_align_delay);
    if (b_link.rx.state != b_rx_state_last || b_link.control.state != b_link_state_last)
      $display("%0t B rx %0d link %0d delay %0d", $time, b_link.rx.state, b_link.control.state, b_align_delay);
    if (b_link.rx.state == 9 && b_rx_state_last != 9)
      for (int l = 0; l < 17; l++)
        $display("B lane %0d board %0d arrival %0d tap %0d eye %0d", l, a_to_b.lane_delay[l],
                 b_link.rx.lane_arrival[l], a_to_b.tap[l], a_to_b.eye_centre[l]);
    a_rx_state_last = a_link.rx.state;
    b_rx_state_last = b_link.rx.state;
    a_link_state_last = a_link.control.state;
    b_link_state_last = b_link.control.state;
  end

  always @(posedge b_sclk) begin
    if (b_link.tx.take || b_link.tx.hold_load != 2'd0) begin
      window_checks++;
      if (windows_on && $time - t_change < 6 * UI) begin
        window_errors++;
        fail("TX crossing register captured within 10 ns of its change");
      end
      t_capture = $time;
    end
    #1;
    if (h_now != h_last) begin
      if (windows_on && $time - 1 - h_capture < 3 * UI / 2 && h_capture > 0) begin
        window_errors++;
        fail("RX crossing register changed within one eclk after a core edge");
      end
      h_change = $time - 1;
      h_last = h_now;
    end
  end

  always @(posedge b_core_clk) begin
    window_checks++;
    if (windows_on && $time - h_change < 6 * UI && h_change > 0) begin
      window_errors++;
      fail("RX crossing register captured within 10 ns of its change");
    end
    h_capture = $time;
    #1;
    if (t_now != t_last) begin
      if (windows_on && $time - 1 - t_capture < 2 * UI && t_capture > 0) begin
        window_errors++;
        fail("TX crossing register changed within one eclk after its capture");
      end
      t_change = $time - 1;
      t_last = t_now;
    end
  end

  // Credits: B returns credits at random, A must see B's cumulative counts
  bit credits_on = 1;
  always @(posedge b_core_clk)
    b_credit_return <= b_active && credits_on ? 3'($urandom_range(7)) & {$urandom_range(3) == 0, $urandom_range(3) == 0,
                                                         $urandom_range(3) == 0} : 3'd0;

  // Test sequence
  // Eye centre of a lane in taps of 25 ps. The receiver takes a bit that starts less than two taps after an
  // edge as starting on that edge, so centres up to three taps below half a UI are not drawn.
  function automatic int eye_centre_draw();
    int centre;
    do
      centre = 30 + $urandom_range(60);
    while (2 * 25 * centre < UI && 2 * 25 * centre >= UI - 6 * 25);
    return centre;
  endfunction

  task automatic wait_flits(input int flits);
    repeat (flits * 32) @(posedge b_sclk);
  endtask

  task automatic wait_active(input string what, input int limit_flits);
    int waited;
    waited = 0;
    while (!(a_active && b_active) && waited < limit_flits) begin
      wait_flits(1);
      waited++;
    end
    if (a_active && b_active)
      pass($sformatf("%s: both ends active after %0d flit times, B alignment delay %0d UI", what, waited,
                     b_align_delay));
    else
      fail($sformatf("%s: not active after %0d flit times (A state %0d, B state %0d)", what, limit_flits,
                     a_state, b_state));
  endtask

  int train_flits;
  int max_ba_delay;

  task automatic board_setup();
    int base_ab, base_ba;
    begin
      logic [2047:0] check_string;
      check_string = '0;
      check_string[71:0] = {"9", "8", "7", "6", "5", "4", "3", "2", "1"};
      if (reference_crc(check_string, 9) == 32'hE3069283)
        pass("CRC reference: 123456789 gives E3069283");
      else
        fail($sformatf("CRC reference: 123456789 gives %h", reference_crc(check_string, 9)));
    end
    max_ab_delay = 0;
    max_ba_delay = 0;
    // Board delays: a common part and up to seven words and three UI of skew per lane
    base_ab = 20 + $urandom_range(200);
    base_ba = 20 + $urandom_range(200);
    for (int l = 0; l < 17; l++) begin
      a_to_b.lane_delay[l] = base_ab + $urandom_range(3) + 4 * $urandom_range(7);
      b_to_a.lane_delay[l] = base_ba + $urandom_range(3) + 4 * $urandom_range(7);
      if (a_to_b.lane_delay[l] > max_ab_delay)
        max_ab_delay = a_to_b.lane_delay[l];
      if (b_to_a.lane_delay[l] > max_ba_delay)
        max_ba_delay = b_to_a.lane_delay[l];
      a_to_b.eye_centre[l] = eye_centre_draw();
      b_to_a.eye_centre[l] = eye_centre_draw();
      a_to_b.eye_half[l] = 18 + $urandom_range(10);
      b_to_a.eye_half[l] = 18 + $urandom_range(10);
    end
    $display("seed %0d: A core offset %0d UI, latest A to B lane %0d UI", seed, a_offset, max_ab_delay);
    train_flits = (EYE_SEARCH_CYCLES + 4096) / 32 + 400;
  endtask

  // Both ends out of reset at random times, in link cycles
  task automatic release_ends(input int start_a, input int start_b);
    fork
      begin #(start_a * UI + UI / 2); a_reset_n = 1; end
      begin #(start_b * UI + UI / 2); b_reset_n = 1; end
    join
  endtask

  task automatic regression();
    int drops_before, crc_before, requested_before, sent_before, seq;

    release_ends(200 + $urandom_range(3000), 200 + $urandom_range(3000));

    // Training
    wait_active("training", train_flits);
    wait_flits(200);
    if (b_good > 100 && a_good > 100 && order_errors == 0)
      pass($sformatf("traffic: %0d flits to B, %0d to A, in order", b_good, a_good));
    else
      fail($sformatf("traffic: %0d flits to B, %0d to A, %0d order errors", b_good, a_good, order_errors));

    // Random bit errors both ways
    a_to_b.error_ppm = 3;
    b_to_a.error_ppm = 3;
    wait_flits(1500);
    a_to_b.error_ppm = 0;
    b_to_a.error_ppm = 0;
    wait_flits(100);
    if (a_active && b_active && b_crc_count + a_crc_count > 0 && order_errors == 0)
      pass($sformatf("bit errors: %0d and %0d bits flipped, CRC errors A %0d B %0d, replays sent A %0d B %0d",
                     a_to_b.bit_errors, b_to_a.bit_errors, a_crc_count, b_crc_count, a_replay_sent_count,
                     b_replay_sent_count));
    else
      fail($sformatf("bit errors: active %0d %0d, CRC errors A %0d B %0d, order errors %0d", a_active,
                     b_active, a_crc_count, b_crc_count, order_errors));

    // One bad CRC, one replay
    crc_before = b_crc_count;
    requested_before = b_replay_requested_count;
    sent_before = a_replay_sent_count;
    seq = (int'(a_link.tx_core.next_seq) + 6) % 256;
    a_to_b.corrupt_seq = seq;
    a_to_b.corrupt_count = 1;
    wait_flits(80);
    if (a_to_b.corrupt_count == 0 && b_crc_count == crc_before + 1 && b_replay_requested_count ==
        requested_before + 1 && a_replay_sent_count == sent_before + 1 && order_errors == 0)
      pass($sformatf("bad CRC on flit %0d: one CRC error, one replay requested and sent", seq));
    else
      fail($sformatf("bad CRC on flit %0d: CRC errors +%0d, requested +%0d, sent +%0d", seq,
                     b_crc_count - crc_before, b_replay_requested_count - requested_before,
                     a_replay_sent_count - sent_before));

    // The same flit and its first replay lost: the 8 us timeout replays the whole window
    a_longest_replay_run = 0;
    sent_before = a_replay_sent_count;
    seq = (int'(a_link.tx_core.next_seq) + 6) % 256;
    a_to_b.corrupt_seq = seq;
    a_to_b.corrupt_count = 2;
    wait_flits(150);
    if (a_to_b.corrupt_count == 0 && a_longest_replay_run >= 32 && a_active && b_active && order_errors == 0)
      pass($sformatf("replay of %0d flits after the timeout, %0d replays started", a_longest_replay_run,
                     a_replay_sent_count - sent_before));
    else
      fail($sformatf("window replay: longest replay run %0d, replays started %0d, corrupt left %0d",
                     a_longest_replay_run, a_replay_sent_count - sent_before, a_to_b.corrupt_count));

    // A replay of flits that B already holds: B must drop them as duplicates
    wait_flits(60);
    drops_before = b_drops;
    sent_before = a_replay_sent_count;
    @(posedge a_core_clk);
    force a_link.tx_core.replay_start = 1'b1;
    @(posedge a_core_clk);
    release a_link.tx_core.replay_start;
    wait_flits(40);
    if (b_drops > drops_before && a_replay_sent_count == sent_before + 1 && order_errors == 0)
      pass($sformatf("duplicates: %0d replayed flits dropped by B", b_drops - drops_before));
    else
      fail($sformatf("duplicates: %0d dropped, replays +%0d, order errors %0d", b_drops - drops_before,
                     a_replay_sent_count - sent_before, order_errors));

    // Retrain from the device side in mid-traffic
    @(posedge b_core_clk);
    b_retrain <= 1;
    @(posedge b_core_clk);
    b_retrain <= 0;
    wait_flits(20);
    wait_active("retrain from B", train_flits);
    wait_flits(300);

    // And from the master's side
    @(posedge a_core_clk);
    a_retrain <= 1;
    @(posedge a_core_clk);
    a_retrain <= 0;
    wait_flits(20);
    wait_active("retrain from A", train_flits);
    wait_flits(300);

    // Core reset at the device: training flits with hold, then active again without an eye search
    @(posedge b_core_clk);
    b_hold <= 1;
    wait_flits(20);
    if (!b_active && !a_active)
      pass("hold: both ends left the active state");
    else
      fail($sformatf("hold: active A %0d B %0d", a_active, b_active));
    wait_flits(100);
    @(posedge b_core_clk);
    b_hold <= 0;
    wait_active("hold released", 200);
    wait_flits(300);

    // Each of the device's link resets alone, in mid-traffic
    #(UI / 2);
    b_rx_reset_n = 0;
    #(40 * UI);
    b_rx_reset_n = 1;
    wait_flits(20);
    wait_active("rx_sclk reset alone", train_flits);
    wait_flits(200);
    #(UI / 2);
    b_tx_reset_n = 0;
    #(40 * UI);
    b_tx_reset_n = 1;
    wait_flits(20);
    wait_active("tx_sclk reset alone", train_flits);
    wait_flits(200);
    #(UI / 2);
    b_core_reset_n = 0;
    #(40 * UI);
    b_core_reset_n = 1;
    wait_flits(20);
    wait_active("core_clk reset alone", train_flits);
    wait_flits(300);

    // Credits seen by A equal B's cumulative grant
    credits_on = 0;
    wait_flits(20);
    if (a_peer_credit == b_link.tx_core.credit_count)
      pass($sformatf("credits: A sees %0d %0d %0d", a_peer_credit[0], a_peer_credit[1], a_peer_credit[2]));
    else
      fail("credits: A's view differs from B's cumulative grant");

    if (offset_checks > 200 && offset_errors == 0)
      pass($sformatf("pin offset: %0d flits left B exactly 64 UI after they arrived", offset_checks));
    else
      fail($sformatf("pin offset: %0d checks, %0d wrong", offset_checks, offset_errors));
    $display("B pipeline: flit good %0d to %0d UI after its first bit at the RX pins, TX flit announced %0d to %0d UI before its first bit at the TX pins",
             good_min, good_max, lead_min, lead_max);
    if (grid_checks > 500 && grid_errors == 0)
      pass($sformatf("flit grid: %0d TX flit starts 64 UI after an RX flit start", grid_checks));
    else
      fail($sformatf("flit grid: %0d checks, %0d wrong", grid_checks, grid_errors));
    if (crc_checks > 1000 && crc_wrong_ab == a_to_b.corrupted && crc_wrong_ba == 0 && pin_flits_broken == 0)
      pass($sformatf("CRC at the pins: %0d flits right while active, %0d wrong as planted, %0d whole with a good CRC",
                     crc_checks, crc_wrong_ab, pin_flits_good));
    else
      fail($sformatf("CRC at the pins: %0d right, wrong A to B %0d of %0d planted, wrong B to A %0d, %0d not whole",
                     crc_checks, crc_wrong_ab, a_to_b.corrupted, crc_wrong_ba, pin_flits_broken));
    if (window_errors == 0 && window_checks > 1000)
      pass($sformatf("crossings: %0d captures inside their hold windows", window_checks));
    else
      fail($sformatf("crossings: %0d window violations", window_errors));
    if (order_errors == 0)
      pass($sformatf("scoreboard: %0d flits to B and %0d to A whole and in order, %0d and %0d dropped",
                     b_good, a_good, b_drops, a_drops));
    else
      fail($sformatf("scoreboard: %0d errors", order_errors));
    streams_check();

  endtask

  task automatic streams_check();
    if (stream_errors == 0)
      pass("B's flit streams: every flit's words in order, every announce after the previous slot closed");
    else
      fail($sformatf("B's flit streams: %0d errors", stream_errors));
  endtask

  `include "tb_link_training.svh"
  `include "tb_link_clock_stop.svh"

  string test_name;

  initial begin
    #2;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "regression";
    board_setup();
    case (test_name)
      "regression":                   regression();
      "flit_reset_locked_clear":      flit_reset_locked_clear();
      "alignment_stage_whole":        alignment_stage_whole();
      "partner_restart_in_alignment": partner_restart_in_alignment();
      "core_clock_stop":              core_clock_stop();
      default:                        fail($sformatf("no test named %s", test_name));
    endcase
    $display("seed %0d test %s: %0d passed, %0d failed", seed, test_name, checks, failures);
    $display("%0d passed, %0d failed", checks, failures);
    $finish;
  end

  initial begin
    #(64'd400_000_000_000);
    fail("time limit");
    $display("%0d passed, %0d failed", checks, failures);
    $finish;
  end

endmodule
