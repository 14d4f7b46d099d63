// The unpacker and packer behind a real link: a tester-side link and the device's link back to back
`timescale 1ps / 1ps

module tb_link_loop;

  localparam int UI = 1668;
  localparam int EYE_SEARCH_CYCLES = 8192;
  localparam int TRAIN_SUPERFRAMES = (EYE_SEARCH_CYCLES + 4096) / 96;
  localparam int EYE_GUARD_CYCLES  = 512;
  localparam int TAP_SETTLE_CYCLES = 8;
  localparam int TAP_CHECK_CYCLES  = 32;

  import cx_pkg::*;

  int seed;
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("%0t FAIL %s", $time, message);
  endtask

  // Clocks, every link edge one eclk after a core edge
  logic a_core_clk = 0, a_sclk = 0, b_core_clk, b_sclk = 0;
  int   a_offset;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    a_offset = $urandom_range(11);
  end

  initial begin #1; #((24 + a_offset) * UI); forever begin a_core_clk = 1; #(6 * UI); a_core_clk = 0; #(6 * UI); end end
  initial begin #1; #((26 + a_offset) * UI); forever begin a_sclk = 1; #(2 * UI); a_sclk = 0; #(2 * UI); end end
  initial begin #1; #(26 * UI); forever begin b_sclk = 1; #(2 * UI); b_sclk = 0; #(2 * UI); end end

  // The device's core clock can be stopped
  tb_stoppable_clock #(.START(24 * UI + 1), .HALF(6 * UI)) b_core_clock (.clock(b_core_clk));

  logic a_reset_n = 0, b_reset_n = 0;

  // Links
  logic [63:0]  a_rx_word, b_rx_word, a_tx_word, b_tx_word;
  logic [3:0]   a_rx_frame, b_rx_frame, a_tx_frame, b_tx_frame;
  logic [16:0]  a_load_n, a_move, a_direction, b_load_n, b_move, b_direction;
  logic         a_active, b_active;
  logic         a_rx_word_valid, b_rx_word_valid, a_rx_flit_good, b_rx_flit_good, a_rx_flit_drop, b_rx_flit_drop;
  logic [2:0]   a_rx_word_index, b_rx_word_index;
  logic [255:0] a_rx_word_data, b_rx_word_data;
  logic [11:0]  a_rx_word_flit, b_rx_word_flit, a_rx_flit_number, b_rx_flit_number;
  logic         a_announce, b_announce, a_open, b_open, a_request, b_request;
  logic [11:0]  a_announce_number, b_announce_number, a_request_flit, b_request_flit;
  logic [2:0]   a_request_index, b_request_index;
  logic [255:0] a_packer_data, b_packer_data;
  logic         a_packer_messages, b_packer_messages;
  logic [2:0]   a_credit_return, b_credit_return;
  logic [2:0][7:0] a_peer_credit, b_peer_credit;
  logic [31:0]  a_crc_count, b_crc_count, a_replays, b_replays, unused_count [2];

  cx_link #(
    .TIMING_MASTER (1'b1),
    .INITIAL_CREDIT0 (8'd24), .INITIAL_CREDIT1 (8'd12), .INITIAL_CREDIT2 (8'd8),
    .EYE_SEARCH_CYCLES (EYE_SEARCH_CYCLES), .EYE_GUARD_CYCLES (EYE_GUARD_CYCLES),
    .TAP_SETTLE_CYCLES (TAP_SETTLE_CYCLES), .TAP_CHECK_CYCLES (TAP_CHECK_CYCLES),
    .TRAIN_SUPERFRAMES (TRAIN_SUPERFRAMES)
  ) a_link (
    .rx_sclk (a_sclk), .rx_reset_n (a_reset_n), .tx_sclk (a_sclk), .tx_reset_n (a_reset_n),
    .core_clk (a_core_clk), .core_reset_n (a_reset_n),
    .rx_word (a_rx_word), .rx_frame (a_rx_frame),
    .rx_delay_load_n (a_load_n), .rx_delay_move (a_move), .rx_delay_direction (a_direction),
    .tx_word (a_tx_word), .tx_frame (a_tx_frame),
    .link_retrain (1'b0), .link_hold (1'b0), .link_active (a_active), .link_state (), .link_align_delay (),
    .event_link_reset (), .event_crc_error (), .event_replay_sent (), .event_replay_requested (),
    .counter_clear (3'b0), .crc_error_count (a_crc_count), .replay_sent_count (a_replays),
    .replay_requested_count (unused_count[0]),
    .rx_word_valid (a_rx_word_valid), .rx_word_index (a_rx_word_index), .rx_word_data (a_rx_word_data),
    .rx_word_flit (a_rx_word_flit), .rx_flit_good (a_rx_flit_good), .rx_flit_drop (a_rx_flit_drop),
    .rx_flit_number (a_rx_flit_number),
    .tx_flit_announce (a_announce), .tx_flit_number (a_announce_number), .tx_flit_open (a_open),
    .tx_word_request (a_request), .tx_word_index (a_request_index), .tx_word_flit (a_request_flit),
    .tx_word_data (a_packer_data), .tx_flit_messages (a_packer_messages),
    .credit_return (a_credit_return), .peer_credit (a_peer_credit)
  );

  cx_link #(
    .EYE_SEARCH_CYCLES (EYE_SEARCH_CYCLES), .EYE_GUARD_CYCLES (EYE_GUARD_CYCLES),
    .TAP_SETTLE_CYCLES (TAP_SETTLE_CYCLES), .TAP_CHECK_CYCLES (TAP_CHECK_CYCLES),
    .TRAIN_SUPERFRAMES (TRAIN_SUPERFRAMES)
  ) b_link (
    .rx_sclk (b_sclk), .rx_reset_n (b_reset_n), .tx_sclk (b_sclk), .tx_reset_n (b_reset_n),
    .core_clk (b_core_clk), .core_reset_n (b_reset_n),
    .rx_word (b_rx_word), .rx_frame (b_rx_frame),
    .rx_delay_load_n (b_load_n), .rx_delay_move (b_move), .rx_delay_direction (b_direction),
    .tx_word (b_tx_word), .tx_frame (b_tx_frame),
    .link_retrain (1'b0), .link_hold (1'b0), .link_active (b_active), .link_state (), .link_align_delay (),
    .event_link_reset (), .event_crc_error (), .event_replay_sent (), .event_replay_requested (),
    .counter_clear (3'b0), .crc_error_count (b_crc_count), .replay_sent_count (b_replays),
    .replay_requested_count (unused_count[1]),
    .rx_word_valid (b_rx_word_valid), .rx_word_index (b_rx_word_index), .rx_word_data (b_rx_word_data),
    .rx_word_flit (b_rx_word_flit), .rx_flit_good (b_rx_flit_good), .rx_flit_drop (b_rx_flit_drop),
    .rx_flit_number (b_rx_flit_number),
    .tx_flit_announce (b_announce), .tx_flit_number (b_announce_number), .tx_flit_open (b_open),
    .tx_word_request (b_request), .tx_word_index (b_request_index), .tx_word_flit (b_request_flit),
    .tx_word_data (b_packer_data), .tx_flit_messages (b_packer_messages),
    .credit_return (b_credit_return), .peer_credit (b_peer_credit)
  );

  tb_link_channel #(.UI(UI)) a_to_b (
    .tx_sclk (a_sclk), .tx_word (a_tx_word), .tx_frame (a_tx_frame),
    .rx_sclk (b_sclk), .rx_word (b_rx_word), .rx_frame (b_rx_frame),
    .delay_load_n (b_load_n), .delay_move (b_move), .delay_direction (b_direction)
  );

  tb_link_channel #(.UI(UI)) b_to_a (
    .tx_sclk (b_sclk), .tx_word (b_tx_word), .tx_frame (b_tx_frame),
    .rx_sclk (a_sclk), .rx_word (a_rx_word), .rx_frame (a_rx_frame),
    .delay_load_n (a_load_n), .delay_move (a_move), .delay_direction (a_direction)
  );

  // Device side: the units under test
  logic         req_valid, rwd_valid, birsp_valid, req_pop, rwd_pop, birsp_pop;
  cx_message_t  req_message, rwd_message, birsp_message;
  logic [511:0] rwd_data;
  logic         event_malformed, event_flush;
  logic [7:0]   flushed_messages;

  cx_unpacker unpacker (
    .clock (b_core_clk), .reset_n (b_reset_n), .link_active (b_active),
    .rx_word_valid (b_rx_word_valid), .rx_word_index (b_rx_word_index), .rx_word_data (b_rx_word_data),
    .rx_word_flit (b_rx_word_flit), .rx_flit_good (b_rx_flit_good), .rx_flit_drop (b_rx_flit_drop),
    .rx_flit_number (b_rx_flit_number), .credit_return (b_credit_return),
    .req_valid (req_valid), .req_message (req_message), .req_pop (req_pop),
    .rwd_valid (rwd_valid), .rwd_message (rwd_message), .rwd_data (rwd_data), .rwd_pop (rwd_pop),
    .birsp_valid (birsp_valid), .birsp_message (birsp_message), .birsp_pop (birsp_pop),
    .event_malformed (event_malformed), .event_flush (event_flush), .flushed_messages (flushed_messages)
  );

  logic [3:0]        offer_valid, offer_present, offer_has_data, offer_take;
  cx_message_t [3:0] offer_message;
  logic [3:0][4:0]   offer_data_line;
  logic [3:0]        offer_data_zero;
  logic              buffer_read_enable;
  logic [7:0]        buffer_read_address;
  logic [255:0]      buffer_read_data;
  logic [3:0][8:0]   offer_tracker;
  logic [3:0]        skid_valid, skid_has_data, offer_snoop_valid, snoop_take;
  logic [3:0][9:0]   skid_deadline;
  cx_message_t [3:0] offer_snoop_message;
  logic [3:0][1:0]   offer_room;
  logic [9:0]        tx_slot, tx_slot_ahead;
  logic              tx_slot_start, tx_slot_start_ahead, release_valid, event_sent, event_late;
  logic [8:0]        release_index;
  cx_message_t       event_message;

  cx_packer packer (
    .clock (b_core_clk), .reset_n (b_reset_n), .link_active (b_active),
    .tx_flit_announce (b_announce), .tx_flit_number (b_announce_number), .tx_flit_open (b_open),
    .tx_word_request (b_request), .tx_word_index (b_request_index), .tx_word_flit (b_request_flit),
    .tx_word_data (b_packer_data), .tx_flit_messages (b_packer_messages), .peer_credit (b_peer_credit),
    .offer_valid (offer_valid), .offer_present (offer_present), .offer_message (offer_message),
    .offer_has_data (offer_has_data), .offer_data_line (offer_data_line), .offer_data_zero (offer_data_zero),
    .offer_tracker (offer_tracker),
    .skid_valid (skid_valid), .skid_deadline (skid_deadline), .skid_has_data (skid_has_data),
    .offer_snoop_valid (offer_snoop_valid), .offer_snoop_message (offer_snoop_message), .offer_room (offer_room),
    .offer_take (offer_take), .snoop_take (snoop_take), .tx_slot (tx_slot), .tx_slot_start (tx_slot_start),
    .tx_slot_ahead (tx_slot_ahead), .tx_slot_start_ahead (tx_slot_start_ahead),
    .buffer_read_enable (buffer_read_enable), .buffer_read_address (buffer_read_address),
    .buffer_read_data (buffer_read_data),
    .tracker_release_valid (release_valid), .tracker_release_index (release_index),
    .event_sent (event_sent), .event_late (event_late), .event_message (event_message)
  );

  // Stimulus from the model
  typedef struct {
    int           counts [3];
    logic [255:0] words [8];
  } host_flit_t;

  typedef struct {
    int           delay;
    cx_message_t  message;
    logic [511:0] data;
    logic [8:0]   tracker;
  } item_t;

  host_flit_t host_flits [$];
  item_t      items [4][$];
  int         item_count [4];
  int         out_unpacked, out_received, out_taken;

  string STIMULUS;

  initial begin
    int file;
    host_flit_t flit;
    item_t item;
    int code, meta, poison, tag, line, tracker, delay;
    logic [511:0] data;
    if (!$value$plusargs("stimulus=%s", STIMULUS))
      STIMULUS = "build/unpack/loop/seed_1";
    file = $fopen({STIMULUS, "/host_flits.hex"}, "r");
    if (file == 0) begin
      $display("FAIL no stimulus in %s", STIMULUS);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %h %h %h %h %h %h %h %h", flit.counts[0], flit.counts[1], flit.counts[2],
                   flit.words[0], flit.words[1], flit.words[2], flit.words[3], flit.words[4], flit.words[5],
                   flit.words[6], flit.words[7]) == 11)
      host_flits.push_back(flit);
    $fclose(file);
    for (int i = 0; i < 4; i++) begin
      file = $fopen($sformatf("%s/scheduler_%0d.hex", STIMULUS, i), "r");
      while ($fscanf(file, "%d %h %d %d %h %h %h %h", delay, code, meta, poison, tag, line, tracker, data) == 8) begin
        item.delay = delay;
        item.message = '0;
        item.message.code = 6'(code);
        item.message.meta = 2'(meta);
        item.message.poison = 1'(poison);
        item.message.tag = 16'(tag);
        item.message.line = 31'(line);
        item.data = data;
        item.tracker = 9'(tracker);
        items[i].push_back(item);
      end
      item_count[i] = items[i].size();
      $fclose(file);
    end
    out_unpacked = $fopen({STIMULUS, "/unpacked.txt"}, "w");
    out_received = $fopen({STIMULUS, "/received.txt"}, "w");
    out_taken    = $fopen({STIMULUS, "/taken.txt"}, "w");
    $display("stimulus: %0d host flits, %0d %0d %0d %0d scheduler items", host_flits.size(), items[0].size(),
             items[1].size(), items[2].size(), items[3].size());
  end

  // Tester TX: the next host flit when B's credits cover it, an idle flit otherwise
  bit       traffic = 0;
  int       host_sent = 0;
  int       a_used [3];
  bit       a_was_active = 0;
  host_flit_t a_flit;
  bit       a_flit_real;

  always @(posedge a_core_clk) begin
    if (a_active && !a_was_active)
      a_used = '{0, 0, 0};
    a_was_active <= a_active;
    if (a_request) begin
      if (a_request_index == 3'd0) begin
        a_flit_real = 0;
        if (a_active && traffic && host_flits.size() > 0) begin
          bit room;
          room = 1;
          for (int c = 0; c < 3; c++)
            if (8'(a_peer_credit[c] - 8'(a_used[c])) < 8'(host_flits[0].counts[c]))
              room = 0;
          if (room) begin
            a_flit = host_flits.pop_front();
            a_flit_real = 1;
            host_sent++;
            for (int c = 0; c < 3; c++)
              a_used[c] = (a_used[c] + a_flit.counts[c]) % 256;
          end
        end
        a_packer_messages <= a_flit_real;
      end
      a_packer_data <= a_flit_real ? a_flit.words[a_request_index] : '0;
    end
  end

  // Tester RX: every good flit is logged, and its messages give their credits back one a cycle
  logic [255:0] a_words [8];
  int           a_returns [3] = '{0, 0, 0};
  int           received = 0;

  always @(posedge a_core_clk) begin
    if (a_rx_flit_good) begin
      int slot;
      logic [127:0] value;
      logic [2047:0] bits;
      for (int c = 0; c < 8; c++)
        bits[256 * c +: 256] = a_words[c];
      $fdisplay(out_received, "%h %h %h %h %h %h %h %h", a_words[0], a_words[1], a_words[2], a_words[3],
                a_words[4], a_words[5], a_words[6], a_words[7]);
      received++;
      slot = 0;
      while (slot < 15) begin
        value = bits[64 + 128 * slot +: 128];
        if (value[5:0] == CODE_MEM_DATA) begin
          a_returns[1]++;
          slot += 5;
        end else begin
          if (value[5:3] == CLASS_NDR)
            a_returns[0]++;
          else if (value[5:3] == CLASS_BISNP)
            a_returns[2]++;
          slot++;
        end
      end
    end
    if (a_rx_word_valid)
      a_words[a_rx_word_index] = a_rx_word_data;
    for (int c = 0; c < 3; c++) begin
      a_credit_return[c] <= a_returns[c] > 0;
      if (a_returns[c] > 0)
        a_returns[c]--;
    end
  end

  // Device tracker: pops the heads at random and logs each message
  int unpacked = 0;

  always @(negedge b_core_clk) begin
    req_pop   <= req_valid && $urandom_range(3) != 0;
    rwd_pop   <= rwd_valid && $urandom_range(3) != 0;
    birsp_pop <= birsp_valid && $urandom_range(3) != 0;
  end

  always @(posedge b_core_clk) begin
    if (req_pop && req_valid) begin
      $fdisplay(out_unpacked, "Req %h %0d %h %h %h %0d 0", req_message.code, req_message.meta, req_message.tag,
                req_message.line, req_message.byte_enable, req_message.arrival);
      unpacked++;
    end
    if (rwd_pop && rwd_valid) begin
      $fdisplay(out_unpacked, "RwD %h %0d %h %h %h %0d %h", rwd_message.code, rwd_message.meta, rwd_message.tag,
                rwd_message.line, rwd_message.byte_enable, rwd_message.arrival,
                rwd_message.code == CODE_BI_CONFLICT ? 512'd0 : rwd_data);
      unpacked++;
    end
    if (birsp_pop && birsp_valid) begin
      $fdisplay(out_unpacked, "BIRsp %h %0d %h %h %h %0d 0", birsp_message.code, birsp_message.meta,
                birsp_message.tag, birsp_message.line, birsp_message.byte_enable, birsp_message.arrival);
      unpacked++;
    end
    if (event_malformed)
      $fdisplay(out_unpacked, "malformed");
    if (b_rx_flit_good)
      $fdisplay(out_unpacked, "good %0d", b_rx_flit_number);
  end

  // Device schedulers: item k of scheduler i is due delay slots after the first slot, and offered in order. A take
  // is seen a cycle after the packer decides it, so the item taken is still shown then, and a response behind a
  // response is shown as the skid. Item k's data wait in read buffer line k modulo 32 of its scheduler, which no
  // later item takes before the packer has read it.
  logic [255:0] buffer_lines [256];

  always @(posedge b_core_clk)
    if (buffer_read_enable)
      buffer_read_data <= buffer_lines[buffer_read_address];

  int  base_slot [4];
  bit  based = 0;
  int  next_item [4] = '{0, 0, 0, 0};
  int  taken = 0;

  always @(negedge b_core_clk) begin
    if (!based && traffic && b_active && tx_slot_start) begin
      based = 1;
      for (int i = 0; i < 4; i++)
        base_slot[i] = int'(tx_slot);
    end
    for (int i = 0; i < 4; i++) begin
      offer_valid[i] = 0;
      offer_present[i] = 0;
      offer_message[i] = '0;
      offer_has_data[i] = 0;
      offer_data_line[i] = '0;
      offer_data_zero[i] = 0;
      offer_tracker[i] = '0;
      skid_valid[i] = 0;
      skid_deadline[i] = '0;
      skid_has_data[i] = 0;
      offer_snoop_valid[i] = 0;
      offer_snoop_message[i] = '0;
      offer_room[i] = 2'b11;
      if (based && b_active && items[i].size() > 0) begin
        int deadline;
        int age;
        deadline = (base_slot[i] + items[i][0].delay) % 1024;
        age = (int'(tx_slot) - deadline + 1024) % 1024;
        if (age < 512 && items[i][0].message.code[5:3] == CLASS_BISNP) begin
          offer_snoop_valid[i] = 1;
          offer_snoop_message[i] = items[i][0].message;
          offer_snoop_message[i].arrival = 10'(deadline);
        end else if (age < 512) begin
          offer_valid[i] = 1;
          offer_present[i] = 1;
          offer_message[i] = items[i][0].message;
          offer_message[i].arrival = 10'(deadline);
          offer_has_data[i] = items[i][0].message.code == CODE_MEM_DATA;
          offer_data_line[i] = 5'(item_count[i] - items[i].size());
          buffer_lines[{2'(i), offer_data_line[i], 1'b0}] = items[i][0].data[255:0];
          buffer_lines[{2'(i), offer_data_line[i], 1'b1}] = items[i][0].data[511:256];
          offer_tracker[i] = items[i][0].tracker;
          if (items[i].size() > 1 && items[i][1].message.code[5:3] != CLASS_BISNP) begin
            deadline = (base_slot[i] + items[i][1].delay) % 1024;
            age = (int'(tx_slot) - deadline + 1024) % 1024;
            skid_valid[i] = age < 512;
            skid_deadline[i] = 10'(deadline);
            skid_has_data[i] = items[i][1].message.code == CODE_MEM_DATA;
          end
        end
      end
    end
  end

  always @(posedge b_core_clk)
    for (int i = 0; i < 4; i++)
      if (offer_take[i] || snoop_take[i]) begin
        if (!(offer_take[i] ? offer_valid[i] : offer_snoop_valid[i]))
          fail($sformatf("scheduler %0d taken without an offer", i));
        else begin
          $fdisplay(out_taken, "%0d %0d", i, item_count[i] - items[i].size());
          void'(items[i].pop_front());
          taken++;
        end
      end

  // Sequence
  int total_items;
  int lane_base;
  int core_stops [6] = '{1, 7, 45, 32, 64, 150};

  initial begin
    #2;
    lane_base = 20 + $urandom_range(200);
    for (int l = 0; l < 17; l++) begin
      a_to_b.lane_delay[l] = lane_base + $urandom_range(3) + 4 * $urandom_range(7);
      b_to_a.lane_delay[l] = lane_base + $urandom_range(3) + 4 * $urandom_range(7);
      a_to_b.eye_centre[l] = 30 + $urandom_range(60);
      b_to_a.eye_centre[l] = 30 + $urandom_range(60);
      a_to_b.eye_half[l] = 18 + $urandom_range(10);
      b_to_a.eye_half[l] = 18 + $urandom_range(10);
    end
    #((200 + $urandom_range(3000)) * UI);
    a_reset_n = 1;
    #((200 + $urandom_range(3000)) * UI);
    b_reset_n = 1;
    total_items = item_count[0] + item_count[1] + item_count[2] + item_count[3];

    wait (a_active && b_active);
    $display("%0t both ends active", $time);

    // The device's core clock stopped and restarted without a reset, on an idle link so that the flits lost
    // to the retrain carry no messages. The link must train again each time.
    foreach (core_stops[k]) begin
      repeat (32 + $urandom_range(200)) @(posedge b_sclk);
      b_core_clock.stop_for(core_stops[k]);
      $display("%0t device core clock stopped for %0d cycles", $time, core_stops[k]);
      fork
        wait (!b_active);
        repeat (200 * 32) @(posedge b_sclk);
      join_any
      disable fork;
      if (b_active)
        fail($sformatf("the link stayed active over a core clock stop of %0d cycles", core_stops[k]));
      wait (a_active && b_active);
    end
    traffic = 1;

    // Bad CRCs both ways, so that each side replays while the units keep working. The tester's flits are
    // corrupted one at a time, the device's by bit errors, because its rotated words hide the flit start.
    b_to_a.error_ppm = 6;
    for (int k = 0; k < 10; k++) begin
      repeat (50 * 32) @(posedge b_sclk);
      a_to_b.corrupt_seq = (int'(a_link.tx_core.next_seq) + 4) % 256;
      a_to_b.corrupt_count = 1;
    end
    repeat (500 * 32) @(posedge b_sclk);
    b_to_a.error_ppm = 0;

    fork
      wait (host_flits.size() == 0 && taken == total_items && received > 0 && unpacked > 0);
      repeat (20000 * 32) @(posedge b_sclk);
    join_any
    repeat (600 * 32) @(posedge b_sclk);

    if (!(a_active && b_active))
      fail("the link left the active state");
    if (host_flits.size() != 0 || taken != total_items)
      fail($sformatf("not finished: %0d host flits left, %0d of %0d scheduler items taken", host_flits.size(),
                     taken, total_items));
    $write("summary: host flits sent %0d, messages unpacked %0d, scheduler items taken %0d, ", host_sent, unpacked,
           taken);
    $display("flits received %0d, CRC errors A %0d B %0d, replays sent A %0d B %0d", received,
             a_crc_count, b_crc_count, a_replays, b_replays);
    $fclose(out_unpacked);
    $fclose(out_received);
    $fclose(out_taken);
    $display("%s", failures == 0 ? "simulation done" : "simulation FAILED");
    $finish;
  end

endmodule
