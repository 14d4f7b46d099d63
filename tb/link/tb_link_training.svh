// Training cases of the link testbench, included in tb_link

  localparam int DOCUMENT_EYE_SEARCH_CYCLES = 131072;
  localparam int ALIGNMENT_CYCLES = 4096;
  localparam int LOCK_FLITS = 8;

  // A training flit in RX flit k can change TX flit k + 3 at the earliest. Using the pipeline figures of the
  // specification's Latency floors, flit k is whole at the RX pins 128 UI after it starts and checked 64 UI
  // later (RX lanes, deskew, gearing and CRC, 107 ns). A TX flit's kind is fixed when it is planned, 192 UI
  // before it leaves (packer lead and TX pipeline, 320 ns), so the first TX flit that can answer must start
  // 384 UI or more after RX flit k. TX flit k + 2 starts at 64 + 2 * 128 = 320 UI, TX flit k + 3 at 448 UI.
  localparam int TURN_UI = 64 + 3 * 128;

  // Pin recorders, four bits a link cycle with the frame lane as bit 16, each queue starting at UI index *_record_ui
  bit          record_on = 0;
  logic [16:0] a_pin_bits [$];
  logic [16:0] b_pin_bits [$];
  longint      a_record_ui, b_record_ui;

  function automatic logic [16:0] pin_bits(input logic [63:0] word, input logic [3:0] frame, input int k);
    logic [16:0] bits;
    for (int l = 0; l < 16; l++)
      bits[l] = word[4 * l + k];
    bits[16] = frame[k];
    return bits;
  endfunction

  always @(negedge a_sclk)
    if (record_on) begin
      if (a_pin_bits.size() == 0)
        a_record_ui = ($time + 2 * UI) / UI;
      for (int k = 0; k < 4; k++)
        a_pin_bits.push_back(pin_bits(a_tx_word, a_tx_frame, k));
    end

  always @(negedge b_sclk)
    if (record_on) begin
      if (b_pin_bits.size() == 0)
        b_record_ui = ($time + 2 * UI) / UI;
      for (int k = 0; k < 4; k++)
        b_pin_bits.push_back(pin_bits(b_tx_word, b_tx_frame, k));
    end

  task automatic start_recording();
    a_pin_bits.delete();
    b_pin_bits.delete();
    record_on = 1;
  endtask

  // Alignment pattern in time order: 1110, then 1000 fifteen times
  function automatic logic alignment_bit(input int i);
    return i % 64 < 4 ? i % 64 < 3 : i % 4 == 0;
  endfunction

  // First whole alignment pattern on the frame lane at or after bit `from`, or -1
  function automatic int find_alignment(ref logic [16:0] bits [$], input int from);
    for (int p = from; p + 64 <= bits.size(); p++) begin
      int i;
      for (i = 0; i < 64; i++)
        if (bits[p + i][16] !== alignment_bit(i))
          break;
      if (i == 64)
        return p;
    end
    return -1;
  endfunction

  // Whole alignment patterns on every lane from bit p
  function automatic int whole_patterns(ref logic [16:0] bits [$], input int p);
    int n;
    n = 0;
    while (p + 64 * (n + 1) <= bits.size()) begin
      for (int i = 0; i < 64; i++)
        if (bits[p + 64 * n + i] !== {17{alignment_bit(i)}})
          return n;
      n++;
    end
    return n;
  endfunction

  // A flit starts at bit e: a marker nibble 1x00 on the frame lane, 124 zeros, and the next marker
  function automatic logic flit_start_at(ref logic [16:0] bits [$], input int e);
    if (e + 129 > bits.size() || bits[e][16] !== 1'b1 || bits[e + 128][16] !== 1'b1)
      return 1'b0;
    for (int i = 2; i < 128; i++)
      if (bits[e + i][16] !== 1'b0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int next_flit_start(ref logic [16:0] bits [$], input int from);
    for (int e = from; e + 129 <= bits.size(); e++)
      if (flit_start_at(bits, e))
        return e;
    return -1;
  endfunction

  // PRBS-7 of a lane from its start state l + 1 for `length` bits: where it starts, or -1 with the longest run
  function automatic int find_prbs(ref logic [16:0] bits [$], input int lane, input int length, output int longest);
    longest = 0;
    for (int p = 0; p < bits.size(); p++) begin
      logic [6:0] s;
      int n;
      s = 7'(lane + 1);
      n = 0;
      while (n < length && p + n < bits.size()) begin
        s = {s[5:0], s[6] ^ s[5]};
        if (bits[p + n][lane] !== s[0])
          break;
        n++;
      end
      if (n > longest)
        longest = n;
      if (n == length)
        return p;
    end
    return -1;
  endfunction

  // The alignment stage that begins at or after bit `from` of B's pins must be whole and of fixed length, and the
  // flit stage must follow it at once
  task automatic check_alignment_stage(input string what, input int from, input bit exact);
    int p, n, e, next;
    p = find_alignment(b_pin_bits, from);
    if (p < 0 || (exact && p != from)) begin
      fail($sformatf("%s: no alignment pattern at B's TX pins %s UI %0d", what, exact ? "at" : "from",
                     b_record_ui + from));
      return;
    end
    n = whole_patterns(b_pin_bits, p);
    e = p + 64 * n;
    next = next_flit_start(b_pin_bits, p);
    if (n == ALIGNMENT_CYCLES / 16 && flit_start_at(b_pin_bits, e))
      pass($sformatf("%s: B's alignment stage is %0d whole patterns, %0d link cycles, and the flit stage follows",
                     what, n, 16 * n));
    else
      fail($sformatf("%s: B's alignment stage from UI %0d holds %0d whole patterns, then frame lane %b, and its first flit starts %0d link cycles after the stage began (%0d expected)",
                     what, b_record_ui + p, n, {<<{b_pin_bits[e][16], b_pin_bits[e + 1][16], b_pin_bits[e + 2][16],
                     b_pin_bits[e + 3][16], b_pin_bits[e + 4][16], b_pin_bits[e + 5][16], b_pin_bits[e + 6][16],
                     b_pin_bits[e + 7][16]}}, next < 0 ? -1 : (next - p) / 4, ALIGNMENT_CYCLES));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Flit-level reset by a training flit with locked clear

  bit     watch_training = 0;
  longint a_training_arrival = -1, b_training_start = -1;
  int     b_first_seq = -1;

  int a_hold_flits = 0;

  task automatic watch_a_flit(input tb_link_pkg::flit_t f);
    if (watch_training && f.bits[1:0] == 2'd2 && f.bits[65])
      a_hold_flits++;
    if (watch_training && a_training_arrival < 0 && f.bits[1:0] == 2'd2 && f.bits[65:64] == 2'b00 &&
        f.bits[2047:2016] == reference_crc(f.bits, 252))
      a_training_arrival = f.start + max_ab_delay;
  endtask

  task automatic watch_b_flit(input tb_link_pkg::flit_t f);
    if (!watch_training || a_training_arrival < 0 || f.bits[2047:2016] != reference_crc(f.bits, 252))
      return;
    if (b_training_start < 0 && f.bits[1:0] == 2'd2)
      b_training_start = f.start;
    if (b_first_seq < 0 && f.bits[1:0] == 2'd1 && b_training_start >= 0)
      b_first_seq = int'(f.bits[15:8]);
  endtask

  // Evidence of an eye search at B: its transmitter in the PRBS stage, a link reset, its receiver back in the guard
  int b_prbs_cycles = 0, b_link_resets = 0, b_rx_guards = 0;

  always @(posedge b_sclk) begin
    if (b_link.tx.line == 2'd1)
      b_prbs_cycles++;
    if (b_link.rx.state == 4'd1)
      b_rx_guards++;
  end

  always @(posedge b_core_clk)
    if (b_event_reset)
      b_link_resets++;

  task automatic flit_reset_locked_clear();
    int good_a, good_b, prbs_before, resets_before, guards_before, waited;
    logic [2:0][7:0] grant_before;
    longint first_bound_ui, active_bound_ui, active_ui;

    release_ends(200 + $urandom_range(3000), 200 + $urandom_range(3000));
    wait_active("training", train_flits);
    wait_flits(300);
    credits_on = 0;
    wait_flits(20);
    grant_before = b_link.tx_core.credit_count;
    prbs_before = b_prbs_cycles;
    resets_before = b_link_resets;
    guards_before = b_rx_guards;
    good_a = a_good;
    good_b = b_good;

    // The partner's receiver loses lock. A bad flit clears its count of good training flits, so A's locked
    // bit is clear, and a one-cycle hold sends A's link control back to its flit stage. The hold has ended before A
    // plans its first training flit, so every training flit A sends carries locked and hold clear.
    b_to_a.error_ppm = 2000;
    wait_flits(2);
    b_to_a.error_ppm = 0;
    wait_flits(2);
    if (a_link.control.good_training != 4'd0) begin
      fail($sformatf("flit-level reset: A's count of good training flits did not clear, it is %0d",
                     a_link.control.good_training));
      return;
    end
    @(posedge a_core_clk);
    a_hold <= 1;
    @(posedge a_core_clk);
    a_hold <= 0;
    watch_training = 1;

    // Bounds from the first such flit at B's RX pins. Every count of LOCK_FLITS runs after a turn and one board
    // crossing at most: B's lock and A's lock on each other's training flits, and the locked flits each sends.
    waited = 0;
    while (a_training_arrival < 0 && waited < 20) begin
      wait_flits(1);
      waited++;
    end
    if (a_training_arrival < 0) begin
      fail("flit-level reset: A sent no training flit with locked clear");
      return;
    end
    first_bound_ui = a_training_arrival + TURN_UI;
    active_bound_ui = a_training_arrival + 4 * (LOCK_FLITS * 128 + TURN_UI) + 2 * (max_ab_delay + max_ba_delay);
    $display("%0t flit-level reset: A's first training flit with locked clear reaches B's pins at UI %0d", $time,
             a_training_arrival);

    waited = 0;
    while (!(a_active && b_active && b_training_start >= 0) && $time / UI < active_bound_ui + 4 * 128) begin
      wait_flits(1);
      waited++;
    end
    active_ui = $time / UI;

    if (b_training_start < 0)
      fail($sformatf("flit-level reset: B sent no training flit in the %0d flit times after A's first training flit with locked clear, B active %0d, link state %0d",
                     (active_ui - a_training_arrival) / 128, b_active, b_state));
    else if (b_training_start > first_bound_ui)
      fail($sformatf("flit-level reset: B's first training flit starts %0d UI after A's reached B, more than %0d",
                     b_training_start - a_training_arrival, TURN_UI));
    else
      pass($sformatf("flit-level reset: B's first training flit starts %0d UI after A's reached B",
                     b_training_start - a_training_arrival));

    if (a_active && b_active && b_training_start >= 0)
      pass($sformatf("flit-level reset: both ends active again %0d UI after A's first training flit, bound %0d UI",
                     active_ui - a_training_arrival, active_bound_ui - a_training_arrival));
    else begin
      fail($sformatf("flit-level reset: not active again within %0d UI (A active %0d state %0d, B active %0d state %0d)",
                     active_bound_ui - a_training_arrival, a_active, a_state, b_active, b_state));
      return;
    end

    if (a_hold_flits != 0)
      fail($sformatf("flit-level reset: A sent %0d training flits with hold set", a_hold_flits));

    if (b_prbs_cycles == prbs_before && b_link_resets == resets_before && b_rx_guards == guards_before)
      pass("flit-level reset: no eye search at B");
    else
      fail($sformatf("flit-level reset: B made an eye search, %0d PRBS cycles sent, %0d link resets, receiver guard %0d cycles",
                     b_prbs_cycles - prbs_before, b_link_resets - resets_before, b_rx_guards - guards_before));

    // Credits and sequence numbers restart with the active state
    wait_flits(40);
    if (a_peer_credit == {8'd32, 8'd32, 8'd64} && grant_before != a_peer_credit)
      pass($sformatf("flit-level reset: credits restart, A sees %0d %0d %0d (before the reset %0d %0d %0d)",
                     a_peer_credit[0], a_peer_credit[1], a_peer_credit[2], grant_before[0], grant_before[1],
                     grant_before[2]));
    else
      fail($sformatf("flit-level reset: A sees credits %0d %0d %0d, before the reset %0d %0d %0d, initial grant 64 32 32",
                     a_peer_credit[0], a_peer_credit[1], a_peer_credit[2], grant_before[0], grant_before[1],
                     grant_before[2]));
    if (b_first_seq == 0)
      pass("flit-level reset: B's first protocol flit after it carries sequence number 0");
    else
      fail($sformatf("flit-level reset: B's first protocol flit after it carries sequence number %0d", b_first_seq));

    wait_flits(200);
    if (a_good - good_a > 100 && b_good - good_b > 100 && order_errors == 0)
      pass($sformatf("flit-level reset: traffic again, %0d flits to B, %0d to A, in order", b_good - good_b,
                     a_good - good_a));
    else
      fail($sformatf("flit-level reset: %0d flits to B, %0d to A, %0d order errors", b_good - good_b,
                     a_good - good_a, order_errors));
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // Whole alignment stages while the partner's flits arrive, and the TX grid moved only in the flit stage

  bit grid_probe_on = 0;
  int grid_moves = 0, grid_moves_outside = 0;
  logic [4:0] b_grid_last;

  bit b_grid_running = 0;

  always @(posedge b_core_clk) begin
    #1;
    if (grid_probe_on && b_grid_running && b_link.tx_core.grid != b_grid_last + 5'd1) begin
      grid_moves++;
      if (!b_link.tx_core.flit_stage) begin
        grid_moves_outside++;
        $display("%0t B's TX grid moves from %0d to %0d outside the flit stage, line stage %0d", $time, b_grid_last,
                 b_link.tx_core.grid, b_link.tx.line);
      end
    end
    b_grid_last = b_link.tx_core.grid;
    b_grid_running = b_link.link_core_reset_n;
  end

  task automatic alignment_stage_whole();
    int leads [5] = '{0, 250, 1000, 2000, 3000};
    foreach (leads[i]) begin
      string what;
      what = $sformatf("A starts %0d link cycles before B", leads[i]);
      windows_on = 0;
      a_reset_n = 0;
      b_reset_n = 0;
      record_on = 0;
      grid_probe_on = 0;
      #(100 * UI);
      grid_moves = 0;
      grid_moves_outside = 0;
      a_reset_n = 1;
      #(4 * leads[i] * UI);
      start_recording();
      b_reset_n = 1;
      grid_probe_on = 1;
      repeat (64) @(posedge b_sclk);
      windows_on = 1;
      repeat (EYE_SEARCH_CYCLES + ALIGNMENT_CYCLES + 336) @(posedge b_sclk);
      record_on = 0;
      check_alignment_stage(what, 0, 1'b0);
      wait_active(what, train_flits);
      grid_probe_on = 0;
      if (grid_moves_outside == 0)
        pass($sformatf("%s: B's TX grid moved %0d times, only in its flit stage", what, grid_moves));
      else
        fail($sformatf("%s: B's TX grid moved %0d times outside its flit stage", what, grid_moves_outside));
    end
  endtask

  // ------------------------------------------------------------------------------------------------------------
  // The partner restarts at the eye search while B's transmitter is in its alignment stage

  // The partner's receiver gives each of its 128 taps 1,024 link cycles of the eye search, so B's eye search must
  // begin at its pins within one tap's share of the partner's restart reaching them
  localparam int RESTART_BOUND_CYCLES = DOCUMENT_EYE_SEARCH_CYCLES / 128;

  task automatic partner_restart_in_alignment();
    int start_a, longest, b_start, lane_start, b_longest;
    longint arrival_ui, b_start_ui;

    if (EYE_SEARCH_CYCLES != DOCUMENT_EYE_SEARCH_CYCLES) begin
      fail($sformatf("partner restart: the bench runs a %0d-cycle eye search, the test needs %0d (FAST=0)",
                     EYE_SEARCH_CYCLES, DOCUMENT_EYE_SEARCH_CYCLES));
      return;
    end
    release_ends(200, 200);
    wait (b_link.tx.line == 2'd2);
    // A reset restarts A at the eye search from any stage of its own, so the stimulus does not depend on A's
    // transmitter, which is the design under test as well
    start_recording();
    #(UI / 2);
    a_reset_n = 0;
    #(40 * UI);
    a_reset_n = 1;
    $display("%0t partner restart: B's transmitter entered its alignment stage, A restarts", $time);
    repeat (2 * RESTART_BOUND_CYCLES + DOCUMENT_EYE_SEARCH_CYCLES + ALIGNMENT_CYCLES + 64) @(posedge b_sclk);
    record_on = 0;

    start_a = find_prbs(a_pin_bits, 16, 4096, longest);
    if (start_a < 0) begin
      fail("partner restart: A sent no eye search after its restart");
      return;
    end
    arrival_ui = a_record_ui + start_a + max_ab_delay;

    b_start = -2;
    for (int l = 0; l < 17; l++) begin
      lane_start = find_prbs(b_pin_bits, l, 4 * DOCUMENT_EYE_SEARCH_CYCLES, longest);
      if (lane_start < 0) begin
        fail($sformatf("partner restart: B's lane %0d sent no PRBS-7 of %0d link cycles from its start state in the %0d link cycles after A's restart reached B (longest run %0d bits)",
                       l, DOCUMENT_EYE_SEARCH_CYCLES, (b_record_ui + b_pin_bits.size() - arrival_ui) / 4, longest));
        b_start = -1;
      end else if (b_start == -2)
        b_start = lane_start;
      else if (b_start >= 0 && lane_start != b_start) begin
        fail($sformatf("partner restart: B's lane %0d starts its eye search %0d UI from lane 0", l,
                       lane_start - b_start));
        b_start = -1;
      end
    end
    if (b_start < 0) begin
      int p, next;
      p = find_alignment(b_pin_bits, 0);
      next = p < 0 ? -1 : next_flit_start(b_pin_bits, p);
      $display("partner restart: B sent %0d whole alignment patterns from %0d link cycles after A's restart reached it, then flits from %0d link cycles",
               p < 0 ? 0 : whole_patterns(b_pin_bits, p), p < 0 ? -1 : (b_record_ui + p - arrival_ui) / 4,
               next < 0 ? -1 : (b_record_ui + next - arrival_ui) / 4);
      return;
    end

    b_start_ui = b_record_ui + b_start;
    if (b_start_ui - arrival_ui <= 4 * RESTART_BOUND_CYCLES)
      pass($sformatf("partner restart: B's eye search starts %0d link cycles after A's reached B, every lane %0d link cycles of PRBS-7",
                     (b_start_ui - arrival_ui) / 4, DOCUMENT_EYE_SEARCH_CYCLES));
    else
      fail($sformatf("partner restart: B's eye search starts %0d link cycles after A's reached B, more than %0d",
                     (b_start_ui - arrival_ui) / 4, RESTART_BOUND_CYCLES));
    check_alignment_stage("partner restart", b_start + 4 * DOCUMENT_EYE_SEARCH_CYCLES, 1'b1);
    wait_active("after the partner's restart", train_flits);
  endtask
