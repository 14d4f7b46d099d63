// SDRAM subsystem testbench: bridge and controller against the SDRAM model and a line-level reference
`timescale 1ns / 1ps

module tb_sdram #(
  parameter int T_RCD_PS             = 18000,
  parameter int T_RP_PS              = 18000,
  parameter int T_RAS_PS             = 42000,
  parameter int T_RC_PS              = 60000,
  parameter int T_RRD_PS             = 12000,
  parameter int T_WR_PS              = 12000,
  parameter int T_RFC_PS             = 66000,
  parameter int T_MRD_CYCLES         = 2,
  parameter int T_REFI_PS            = 7800000,
  parameter int INIT_REFRESHES       = 8,
  parameter int CAPTURE_DELAY        = 4,
  parameter int TURNAROUND_CYCLES    = 5,
  parameter int REFRESH_SLACK_CYCLES = 160,
  parameter int POWER_UP_PS          = 2000000,
  parameter int POWER_UP_SHORTFALL_PS = 0,
  parameter int ID_WIDTH             = 9
);


  localparam int COUNTER_WIDTH = 16;
  localparam int DEVICE_LINES  = 917504;

  localparam logic [1:0] OPCODE_READ    = 2'd0;
  localparam logic [1:0] OPCODE_WRITE   = 2'd1;
  localparam logic [1:0] OPCODE_PARTIAL = 2'd2;

  // check columns typed from the interface document
  localparam logic [7:0] COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19, 8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49, 8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A, 8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0, 8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};

  // ------------------------------------------------------------------------------------------------
  // clocks and resets
  logic core_clk  = 1'b0;
  logic sdram_clk = 1'b0;
  logic power_reset_n = 1'b0;
  logic core_reset_n  = 1'b0;
  real  core_half;
  real  sdram_phase;

  initial begin
    int drift_ppm;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("drift_ppm=%d", drift_ppm)) drift_ppm = 100;
    core_half   = 10.0 * (1.0 + drift_ppm * 1.0e-6);
    sdram_phase = ($urandom % 8000) / 1000.0;
    fork
      forever #(core_half) core_clk = ~core_clk;
      begin
        #(sdram_phase);
        forever #4.0 sdram_clk = ~sdram_clk;
      end
    join_none
  end

  // ------------------------------------------------------------------------------------------------
  // device under test and SDRAM model
  logic                     request_valid = 1'b0;
  logic                     request_ready;
  logic [1:0]               request_opcode = '0;
  logic [30:0]              request_line = '0;
  logic [ID_WIDTH-1:0]      request_id = '0;
  logic [511:0]             request_data = '0;
  logic [63:0]              request_byte_enable = '0;
  logic                     response_valid;
  logic [ID_WIDTH-1:0]      response_id;
  logic [511:0]             response_data;
  logic                     response_poison;
  logic                     sdram_reset_request = 1'b0;
  logic                     sdram_ready;
  logic [COUNTER_WIDTH-1:0] corrected_increment;
  logic [COUNTER_WIDTH-1:0] uncorrectable_increment;
  logic [COUNTER_WIDTH-1:0] out_of_range_increment;
  logic [COUNTER_WIDTH-1:0] poisoned_increment;

  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_oe;
  logic [31:0] sdram_dq_in;
  wire  [31:0] sdram_dq;

  assign sdram_dq    = sdram_dq_oe ? sdram_dq_out : 'z;
  assign sdram_dq_in = sdram_dq;

  cx_sdram #(
    .ID_WIDTH             (ID_WIDTH),
    .COUNTER_WIDTH        (COUNTER_WIDTH),
    .T_RCD_PS             (T_RCD_PS),
    .T_RP_PS              (T_RP_PS),
    .T_RAS_PS             (T_RAS_PS),
    .T_RC_PS              (T_RC_PS),
    .T_RRD_PS             (T_RRD_PS),
    .T_WR_PS              (T_WR_PS),
    .T_RFC_PS             (T_RFC_PS),
    .T_MRD_CYCLES         (T_MRD_CYCLES),
    .T_REFI_PS            (T_REFI_PS),
    .POWER_UP_PS          (POWER_UP_PS - POWER_UP_SHORTFALL_PS),
    .INIT_REFRESHES       (INIT_REFRESHES),
    .CAPTURE_DELAY        (CAPTURE_DELAY),
    .TURNAROUND_CYCLES    (TURNAROUND_CYCLES),
    .REFRESH_SLACK_CYCLES (REFRESH_SLACK_CYCLES)
  ) dut (
    .power_reset_n           (power_reset_n),
    .core_clk                (core_clk),
    .core_reset_n            (core_reset_n),
    .request_valid           (request_valid),
    .request_ready           (request_ready),
    .request_opcode          (request_opcode),
    .request_line            (request_line),
    .request_id              (request_id),
    .request_data            (request_data),
    .request_byte_enable     (request_byte_enable),
    .response_valid          (response_valid),
    .response_id             (response_id),
    .response_data           (response_data),
    .response_poison         (response_poison),
    .sdram_reset_request     (sdram_reset_request),
    .sdram_ready             (sdram_ready),
    .corrected_increment     (corrected_increment),
    .uncorrectable_increment (uncorrectable_increment),
    .out_of_range_increment  (out_of_range_increment),
    .poisoned_increment      (poisoned_increment),
    .sdram_clk               (sdram_clk),
    .sdram_cke               (sdram_cke),
    .sdram_cs_n              (sdram_cs_n),
    .sdram_ras_n             (sdram_ras_n),
    .sdram_cas_n             (sdram_cas_n),
    .sdram_we_n              (sdram_we_n),
    .sdram_ba                (sdram_ba),
    .sdram_a                 (sdram_a),
    .sdram_dqm               (sdram_dqm),
    .sdram_dq_out            (sdram_dq_out),
    .sdram_dq_oe             (sdram_dq_oe),
    .sdram_dq_in             (sdram_dq_in)
  );

  sdram_model #(
    .POWER_UP_NS (POWER_UP_PS / 1000.0)
  ) memory (
    .clk   (sdram_clk),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  // ------------------------------------------------------------------------------------------------
  // failures
  int failures = 0;
  int checks   = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t FAIL %s", $realtime, message);
      if (failures >= 20) $fatal(1, "tb_sdram: too many failures");
    end
  endtask

  // ------------------------------------------------------------------------------------------------
  // reference: line contents, words holding the poison pattern or a double error, words with one flipped bit
  logic [511:0] reference   [int];
  logic [7:0]   poison_mask [int];
  logic [7:0]   single_mask [int];

  typedef struct {
    int           line;
    logic [511:0] data;
    logic [7:0]   poison;
    bit           out_of_range;
    bit           loose;
    bit           unknown;
    realtime      accepted;
  } expect_t;

  expect_t expected [int];
  bit      dropped  [int];
  bit      loose_window = 1'b0;
  bit      trace = 1'b0;
  initial trace = $test$plusargs("trace");

  longint expected_corrected     = 0;
  longint expected_uncorrectable = 0;
  longint expected_out_of_range  = 0;
  longint seen_corrected         = 0;
  longint seen_uncorrectable     = 0;
  longint seen_out_of_range      = 0;
  longint seen_poisoned          = 0;
  longint drained_responses      = 0;
  longint responses              = 0;
  longint accepted_requests      = 0;
  realtime last_latency;

  function automatic logic [7:0] encode(input logic [63:0] data);
    logic [7:0] check_byte = '0;
    for (int i = 0; i < 64; i++) if (data[i]) check_byte ^= COLUMN[i];
    return check_byte;
  endfunction

  task automatic locate(input int line, output int bank, output int row, output int first_column);
    int r;
    bank         = line % 4;
    r            = line / 4;
    row          = r / 28;
    first_column = 18 * (r % 28);
  endtask

  // the stored image of a line, as the interface document lays it out
  function automatic logic [31:0] image_column(input logic [511:0] data, input logic [7:0] poison, input int c);
    logic [63:0] check_bytes;
    for (int k = 0; k < 8; k++) begin
      check_bytes[8*k +: 8] = encode(data[64*k +: 64]) ^ (poison[k] ? 8'hFF : 8'h00);
    end
    if (c < 16) return data[32*c +: 32];
    return check_bytes[32*(c-16) +: 32];
  endfunction

  task automatic backdoor_write(input int line, input logic [511:0] data);
    int bank, row, first_column;
    locate(line, bank, row, first_column);
    for (int c = 0; c < 18; c++) memory.poke(bank, row, first_column + c, image_column(data, '0, c));
    reference[line]   = data;
    poison_mask[line] = '0;
    single_mask[line] = '0;
  endtask

  // compare the model's array with the reference, word by word, where the word carries no injected error
  task automatic check_image(input int line);
    int bank, row, first_column;
    logic [511:0] data;
    logic [7:0] skip;
    locate(line, bank, row, first_column);
    data = reference[line];
    skip = poison_mask[line] | single_mask[line];
    for (int c = 0; c < 16; c++) begin
      if (!skip[c/2]) begin
        check(memory.peek(bank, row, first_column + c) === data[32*c +: 32],
              $sformatf("image of line %0d column %0d", line, c));
      end
    end
    for (int c = 16; c < 18; c++) begin
      logic [31:0] stored;
      logic [31:0] wanted;
      stored = memory.peek(bank, row, first_column + c);
      wanted = image_column(data, '0, c);
      for (int b = 0; b < 4; b++) begin
        if (!skip[4*(c-16)+b]) begin
          check(stored[8*b +: 8] === wanted[8*b +: 8], $sformatf("check byte %0d of line %0d", 4*(c-16)+b, line));
        end
      end
    end
  endtask

  // flip one bit of word k: data bits 0..63, check bits 64..71
  task automatic inject(input int line, input int word, input int position);
    int bank, row, first_column;
    locate(line, bank, row, first_column);
    if (position < 64) memory.flip(bank, row, first_column + 2*word + position/32, position % 32);
    else memory.flip(bank, row, first_column + 16 + word/4, 8*(word % 4) + position - 64);
  endtask

  // ------------------------------------------------------------------------------------------------
  // requests
  function automatic int pick_id();
    int id;
    do id = $urandom % (1 << ID_WIDTH); while (expected.exists(id) || dropped.exists(id));
    return id;
  endfunction

  task automatic on_accept(input logic [1:0] opcode, input int line, input int id, input logic [511:0] data,
                           input logic [63:0] enable);
    bit beyond;
    beyond = (line >= DEVICE_LINES) || (line < 0);
    accepted_requests++;
    if (trace) $display("%t accept op %0d line %0d id %0d loose %0b", $realtime, opcode, line, id, loose_window);
    if (opcode == OPCODE_WRITE || opcode == OPCODE_PARTIAL) begin
      if (beyond) begin
        expected_out_of_range++;
      end else if (opcode == OPCODE_WRITE) begin
        reference[line]   = data;
        poison_mask[line] = '0;
        single_mask[line] = '0;
      end else if (reference.exists(line)) begin
        expected_corrected     += $countones(single_mask[line]);
        expected_uncorrectable += $countones(poison_mask[line]);
        single_mask[line] = '0;
        for (int b = 0; b < 64; b++) if (enable[b]) reference[line][8*b +: 8] = data[8*b +: 8];
        for (int k = 0; k < 8; k++) if (enable[8*k +: 8] == 8'hFF) poison_mask[line][k] = 1'b0;
      end
    end else begin
      expect_t e;
      e.line         = line;
      e.out_of_range = beyond;
      e.loose        = loose_window;
      e.unknown      = !beyond && !reference.exists(line);
      e.accepted     = $realtime;
      if (beyond) begin
        expected_out_of_range++;
        e.data   = '0;
        e.poison = '1;
      end else if (!e.unknown) begin
        e.data   = reference[line];
        e.poison = poison_mask[line];
        if (!loose_window) begin
          expected_corrected     += $countones(single_mask[line]);
          expected_uncorrectable += $countones(poison_mask[line]);
        end
      end
      expected[id] = e;
    end
  endtask

  task automatic issue(input logic [1:0] opcode, input int line, input logic [511:0] data = '0,
                       input logic [63:0] enable = '1);
    int id;
    if (opcode == OPCODE_READ) wait (expected.size() + dropped.size() < 480);
    id = (opcode == OPCODE_READ) ? pick_id() : int'($urandom % (1 << ID_WIDTH));
    request_opcode      = opcode;
    request_line        = 31'(line);
    request_id          = ID_WIDTH'(id);
    request_data        = data;
    request_byte_enable = enable;
    request_valid       = 1'b1;
    do @(posedge core_clk); while (!request_ready);
    on_accept(opcode, line, id, data, enable);
    #1;
    request_valid = 1'b0;
  endtask

  // ------------------------------------------------------------------------------------------------
  // responses and counters
  always @(posedge core_clk) begin
    seen_corrected     += corrected_increment;
    seen_uncorrectable += uncorrectable_increment;
    seen_out_of_range  += out_of_range_increment;
    seen_poisoned      += poisoned_increment;
    if (response_valid) begin
      int id;
      id = int'(response_id);
      responses++;
      if (trace) $display("%t response id %0d poison %0b", $realtime, id, response_poison);
      if (!expected.exists(id)) begin
        check(1'b0, $sformatf("response with id %0d that is not outstanding", id));
      end else begin
        expect_t e;
        e = expected[id];
        last_latency = $realtime - e.accepted;
        if (e.out_of_range) begin
          check(response_poison === 1'b1 && response_data === '0, $sformatf("line %0d beyond the device", e.line));
        end else if (e.unknown) begin
        end else if (e.loose && response_poison && e.poison == '0) begin
          drained_responses++;
          check(response_data === '0, "drained read carries zero data");
        end else begin
          check(response_poison === (e.poison != '0),
                $sformatf("poison %0b for line %0d, expected %0b", response_poison, e.line, e.poison != '0));
          for (int k = 0; k < 8; k++) begin
            if (!e.poison[k]) begin
              check(response_data[64*k +: 64] === e.data[64*k +: 64],
                    $sformatf("data word %0d of line %0d: %h, expected %h", k, e.line, response_data[64*k +: 64],
                              e.data[64*k +: 64]));
            end
          end
        end
        expected.delete(id);
      end
    end
  end

  // ------------------------------------------------------------------------------------------------
  // port rules: nothing moves while the logic behind a port is in reset
  logic sdram_ready_before = 1'b0;
  int   first_cycle_accepts = 0;

  always @(posedge core_clk) begin
    if (request_valid && request_ready) begin
      check(core_reset_n && sdram_ready, "request accepted while the bridge is closed or in reset");
    end
    if (response_valid) check(core_reset_n, "response presented during a core reset");
    if (sdram_ready && !sdram_ready_before && request_valid) begin
      check(request_ready, "a waiting request was not accepted in the first cycle after reopening");
      first_cycle_accepts++;
    end
    sdram_ready_before <= sdram_ready;
  end

  always @(posedge sdram_clk) begin
    if (dut.u_bridge.sdram_clear) begin
      check(!(dut.command_valid && dut.command_ready), "command popped while the FIFO side is cleared");
      check(!dut.word_valid, "read data pushed while the FIFO side is cleared");
    end
    if (dut.command_ready) check(dut.initialized, "controller took a command before initialization");
    // a partial write column never goes out before its merged word
    if (dut.u_controller.column_issue && dut.u_controller.cur_is_partial && dut.u_controller.cur_write_phase) begin
      int index;
      index = dut.u_controller.cur_index;
      if (index < 16) check(dut.u_controller.merge_ready[index / 2], $sformatf("partial write column %0d before its merge", index));
      else if (index == 16) check(dut.u_controller.merge_ready[3:0] == 4'hF, "check column 16 before its merges");
      else check(dut.u_controller.merge_ready[7:4] == 4'hF, "check column 17 before its merges");
    end
  end

  // ------------------------------------------------------------------------------------------------
  // stage coverage of reads when a drain starts
  localparam int STAGES = 9;
  string stage_name [STAGES] = '{"command FIFO", "address map", "next, row closed", "next, row open",
                                  "current, columns", "read return", "response FIFO", "core assembly",
                                  "delivered before drain"};
  int  stage_hits [STAGES];
  bit  drain_before = 1'b0;

  always @(posedge sdram_clk) begin
    if (dut.drain && !drain_before) begin
      bit any;
      any = 1'b0;
      if (dut.command_valid && dut.command_opcode == 0) begin stage_hits[0]++; any = 1'b1; end
      if ((dut.u_controller.u_map.valid_0 && dut.u_controller.u_map.payload_0[ID_WIDTH +: 2] == 0) ||
          (dut.u_controller.u_map.valid_1 && dut.u_controller.u_map.payload_1[ID_WIDTH +: 2] == 0) ||
          (dut.u_controller.u_map.valid_2 && dut.u_controller.u_map.payload_2[ID_WIDTH +: 2] == 0) ||
          (dut.u_controller.u_map.out_valid && dut.u_controller.u_map.out_payload[ID_WIDTH +: 2] == 0)) begin
        stage_hits[1]++; any = 1'b1;
      end
      if (dut.u_controller.next_valid && dut.u_controller.next_kind == 0 && !dut.u_controller.next_active) begin
        stage_hits[2]++; any = 1'b1;
      end
      if (dut.u_controller.next_valid && dut.u_controller.next_kind == 0 && dut.u_controller.next_active) begin
        stage_hits[3]++; any = 1'b1;
      end
      if (dut.u_controller.cur_valid && dut.u_controller.cur_is_read) begin stage_hits[4]++; any = 1'b1; end
      if ((dut.u_controller.tag_out.valid && !dut.u_controller.tag_out.partial) ||
          (dut.u_controller.fixed_valid && !dut.u_controller.fixed_partial) ||
          (dut.u_controller.syndrome_valid && !dut.u_controller.syndrome_partial)) begin
        stage_hits[5]++; any = 1'b1;
      end
      if (dut.response_free != 10'd512) begin stage_hits[6]++; any = 1'b1; end
      if (dut.u_bridge.assembly_index != 0 || dut.u_bridge.read_count != 0) begin stage_hits[7]++; any = 1'b1; end
      if (!any) stage_hits[8]++;
    end
    drain_before <= dut.drain;
  end

  // ------------------------------------------------------------------------------------------------
  // helpers
  function automatic logic [511:0] random_line();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [63:0] random_enable();
    logic [63:0] value;
    int first, last;
    case ($urandom % 6)
      0: value = {$urandom, $urandom};
      1: begin
        first = $urandom % 64;
        last  = first + $urandom % (64 - first);
        value = '0;
        for (int b = first; b <= last; b++) value[b] = 1'b1;
      end
      2: value = 64'hFF << (8 * ($urandom % 8));
      3: value = 64'h1 << ($urandom % 64);
      4: value = '1;
      default: value = '0;
    endcase
    return value;
  endfunction

  // a read to a known line finishes only after every earlier command, so it fences the controller
  task automatic quiesce(input int fence_line);
    issue(OPCODE_READ, fence_line);
    wait (expected.size() == 0);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_ready();
    wait (sdram_ready === 1'b1);
    @(posedge core_clk);
    #1;
  endtask

  int pool [$];

  task automatic build_pool(input int size);
    int candidates [$] = '{0, 1, 2, 3, 4, 111, 112, 113, 917500, 917501, 917502, 917503, 917391, 229376, 8191 * 112};
    pool.delete();
    foreach (candidates[i]) pool.push_back(candidates[i]);
    while (pool.size() < size) pool.push_back($urandom % DEVICE_LINES);
    foreach (pool[i]) backdoor_write(pool[i], random_line());
  endtask

  function automatic int pool_line();
    return pool[$urandom % pool.size()];
  endfunction

  task automatic check_counters(input string stage);
    repeat (12) @(posedge core_clk);
    check(seen_corrected == expected_corrected,
          $sformatf("%s: corrected words %0d, expected %0d", stage, seen_corrected, expected_corrected));
    check(seen_uncorrectable == expected_uncorrectable,
          $sformatf("%s: uncorrectable words %0d, expected %0d", stage, seen_uncorrectable, expected_uncorrectable));
    check(seen_out_of_range == expected_out_of_range,
          $sformatf("%s: out-of-range accesses %0d, expected %0d", stage, seen_out_of_range, expected_out_of_range));
  endtask

  // ------------------------------------------------------------------------------------------------
  // random traffic with error injection at quiet points
  task automatic test_random(input int operations);
    int recent [$];
    int read_share, partial_share;
    if (!$value$plusargs("read_share=%d", read_share)) read_share = 40;
    if (!$value$plusargs("partial_share=%d", partial_share)) partial_share = 30;
    build_pool(160);
    for (int n = 0; n < operations; n++) begin
      int line;
      int choice;
      choice = $urandom % 100;
      line = (recent.size() > 0 && $urandom % 100 < 30) ? recent[$urandom % recent.size()] : pool_line();
      if ($urandom % 100 < 2) line = DEVICE_LINES + ($urandom % 1000);
      if ($urandom % 200 == 0) line = 32'h7FFF_FFFF;
      if (choice < read_share) issue(OPCODE_READ, line);
      else if (choice < read_share + partial_share) issue(OPCODE_PARTIAL, line, random_line(), random_enable());
      else issue(OPCODE_WRITE, line, random_line());
      recent.push_back(line);
      if (recent.size() > 4) void'(recent.pop_front());
      if ($urandom % 4 == 0) repeat ($urandom % 6) @(posedge core_clk);

      if (n % 400 == 399) begin
        quiesce(pool[0]);
        for (int i = 0; i < 6; i++) check_image(pool_line());
        for (int i = 0; i < 4; i++) begin
          int target, word;
          target = pool[1 + $urandom % (pool.size() - 1)];
          word   = $urandom % 8;
          if (!poison_mask[target][word] && !single_mask[target][word]) begin
            if ($urandom % 3 == 0) begin
              int first, second;
              first  = $urandom % 72;
              second = (first + 1 + $urandom % 71) % 72;
              inject(target, word, first);
              inject(target, word, second);
              poison_mask[target][word] = 1'b1;
            end else begin
              inject(target, word, $urandom % 72);
              single_mask[target][word] = 1'b1;
            end
          end
        end
      end
    end
    quiesce(pool[0]);
    foreach (pool[i]) check_image(pool[i]);
    check_counters("random");
  endtask

  // ------------------------------------------------------------------------------------------------
  // directed error cases
  task automatic test_errors();
    logic [511:0] data;
    logic [63:0] enable;
    int bank, row, first_column;
    int line;
    logic [31:0] stored;
    longint unwritten_before;

    build_pool(24);

    // single errors in data and check bits are corrected and counted
    for (int position = 0; position < 72; position += 5) begin
      line = pool[position % pool.size()];
      inject(line, position % 8, position);
      single_mask[line][position % 8] = 1'b1;
      issue(OPCODE_READ, line);
      quiesce(pool[0]);
      inject(line, position % 8, position);
      single_mask[line][position % 8] = 1'b0;
    end
    check_counters("single errors");

    // a double error poisons the read, the other words stay correct
    line = pool[5];
    inject(line, 6, 3);
    inject(line, 6, 40);
    poison_mask[line][6] = 1'b1;
    issue(OPCODE_READ, line);
    quiesce(pool[0]);
    check_counters("double error");

    // double error in word 3, a partial write enabling only word 0, then a read must be poisoned
    line = pool[6];
    inject(line, 3, 10);
    inject(line, 3, 65);
    poison_mask[line][3] = 1'b1;
    data   = random_line();
    enable = 64'h0000_0000_0000_00FF;
    issue(OPCODE_PARTIAL, line, data, enable);
    issue(OPCODE_READ, line);
    quiesce(pool[0]);
    locate(line, bank, row, first_column);
    stored = memory.peek(bank, row, first_column + 16);
    check(stored[31:24] === (encode({memory.peek(bank, row, first_column + 7), memory.peek(bank, row, first_column + 6)})
                             ^ 8'hFF), "word 3 written back with the poison check pattern");
    check(poison_mask[line][3] == 1'b1, "reference keeps word 3 poisoned");
    check_counters("poison kept by a partial write elsewhere");

    // a partial write covering part of the poisoned word keeps it poisoned
    enable = 64'h0000_0000_0700_0000;
    issue(OPCODE_PARTIAL, line, random_line(), enable);
    issue(OPCODE_READ, line);
    quiesce(pool[0]);
    check_counters("poison kept by a partial write into the word");

    // a partial write covering all of the word clears it
    enable = 64'h0000_0000_FF00_0000;
    issue(OPCODE_PARTIAL, line, random_line(), enable);
    issue(OPCODE_READ, line);
    quiesce(pool[0]);
    check(poison_mask[line] == '0, "reference clears word 3");
    check_image(line);
    check_counters("poison cleared by a covering partial write");

    // a single error is scrubbed by a partial write
    line = pool[7];
    inject(line, 2, 17);
    single_mask[line][2] = 1'b1;
    issue(OPCODE_PARTIAL, line, random_line(), 64'h8000_0000_0000_0000);
    quiesce(pool[0]);
    check_image(line);
    check_counters("single error scrubbed");

    // a full write over a double error clears it
    line = pool[8];
    inject(line, 0, 0);
    inject(line, 0, 1);
    poison_mask[line][0] = 1'b1;
    issue(OPCODE_WRITE, line, random_line());
    issue(OPCODE_READ, line);
    quiesce(pool[0]);
    check_image(line);

    // read after write to one line, back to back, in every combination
    for (int n = 0; n < 40; n++) begin
      line = pool[$urandom % pool.size()];
      case (n % 4)
        0: issue(OPCODE_WRITE, line, random_line());
        1: issue(OPCODE_PARTIAL, line, random_line(), random_enable());
        2: issue(OPCODE_PARTIAL, line, random_line(), '1);
        default: issue(OPCODE_WRITE, line ^ 4, random_line());
      endcase
      issue(OPCODE_READ, line);
    end
    quiesce(pool[0]);

    // beyond the device: reads poisoned, writes dropped and counted
    begin
      longint writes_before;
      writes_before = memory.count_write;
      issue(OPCODE_READ, DEVICE_LINES);
      issue(OPCODE_WRITE, DEVICE_LINES, random_line());
      issue(OPCODE_PARTIAL, DEVICE_LINES + 7, random_line(), random_enable());
      issue(OPCODE_READ, 32'h7FFF_FFFF);
      issue(OPCODE_WRITE, 32'h4000_0000, random_line());
      issue(OPCODE_READ, DEVICE_LINES - 1);
      quiesce(pool[0]);
      check(memory.count_write == writes_before, "writes beyond the device reached the SDRAM");
    end

    // unwritten locations read back as X, and we decode the model's pattern to know what the counters see
    unwritten_before = memory.count_unwritten;
    line = 3 * 4 + 4 * 28 * 5000;
    while (reference.exists(line)) line += 4;
    locate(line, bank, row, first_column);
    for (int k = 0; k < 8; k++) begin
      logic [63:0] word;
      logic [7:0]  syndrome;
      logic [63:0] checks_read;
      word        = {memory.peek(bank, row, first_column + 2*k + 1), memory.peek(bank, row, first_column + 2*k)};
      checks_read = {memory.peek(bank, row, first_column + 17), memory.peek(bank, row, first_column + 16)};
      syndrome    = checks_read[8*k +: 8] ^ encode(word);
      if (syndrome != 0) begin
        bit column_hit;
        column_hit = ($countones(syndrome) == 1);
        for (int i = 0; i < 64; i++) if (syndrome == COLUMN[i]) column_hit = 1'b1;
        if (column_hit) expected_corrected++;
        else expected_uncorrectable++;
      end
    end
    issue(OPCODE_READ, line);
    quiesce(pool[0]);
    check(memory.count_unwritten - unwritten_before == 18, "read of an unwritten line seen by the model");

    check_counters("errors");
  endtask

  // ------------------------------------------------------------------------------------------------
  // SDRAM reset and core reset with a read at every stage
  int closings = 0;

  always @(negedge sdram_ready) begin
    closings++;
    loose_window = 1'b0;
  end

  task automatic test_resets(input bit core_reset, input int sweep);
    int line;
    int closings_before;
    longint modes_before;
    build_pool(32);
    for (int delay = 0; delay < sweep; delay++) begin
      line = pool_line();
      issue(OPCODE_WRITE, line, random_line());
      if (delay % 3 == 1) issue(OPCODE_PARTIAL, line, random_line(), random_enable());
      modes_before    = memory.count_mode;
      closings_before = closings;
      loose_window    = 1'b1;
      fork
        begin
          issue(OPCODE_READ, line);
          issue(OPCODE_READ, pool_line());
          if (delay % 2 == 0) issue(OPCODE_WRITE, pool_line(), random_line());
          issue(OPCODE_READ, line);
          issue(OPCODE_READ, pool_line());
        end
        begin
          repeat (delay) @(posedge core_clk);
          #2;
          if (core_reset) begin
            core_reset_n = 1'b0;
            if (trace) $display("%t core reset asserted", $realtime);
            // every read not answered by now is dropped with the core reset
            foreach (expected[id]) dropped[id] = 1'b1;
            expected.delete();
            repeat (1 + $urandom % 12) @(posedge core_clk);
            #2;
            core_reset_n = 1'b1;
          end else begin
            sdram_reset_request = 1'b1;
            @(posedge core_clk);
            #2;
            sdram_reset_request = 1'b0;
          end
        end
      join
      loose_window = 1'b0;
      wait (closings > closings_before && sdram_ready === 1'b1);
      wait (expected.size() == 0);
      dropped.delete();
      check(memory.count_mode > modes_before, $sformatf("SDRAM initialized again after reset at %0d", delay));
      // every write accepted before the reset is in the SDRAM
      issue(OPCODE_READ, line);
      quiesce(pool[0]);
    end
    foreach (pool[i]) check_image(pool[i]);
    repeat (12) @(posedge core_clk);
    if (!core_reset) begin
      check(seen_poisoned == drained_responses,
            $sformatf("reads poisoned on reset %0d, drained responses seen %0d", seen_poisoned, drained_responses));
    end
  endtask

  // ------------------------------------------------------------------------------------------------
  // idle latency, alone and behind a write or a partial write
  task automatic test_latency();
    realtime low, high;
    build_pool(16);
    for (int mode = 0; mode < 3; mode++) begin
      low  = 1.0e9;
      high = 0.0;
      for (int n = 0; n < 60; n++) begin
        int line;
        quiesce(pool[0]);
        repeat ($urandom % 400) @(posedge core_clk);
        #($urandom % 20);
        line = pool_line();
        if (mode == 1) issue(OPCODE_WRITE, line ^ 1, random_line());
        if (mode == 2) issue(OPCODE_PARTIAL, line ^ 1, random_line(), random_enable());
        issue(OPCODE_READ, line);
        wait (expected.size() == 0);
        if (last_latency < low) low = last_latency;
        if (last_latency > high) high = last_latency;
      end
      $display("tb_sdram: read latency from acceptance to response %s: %.1f to %.1f ns",
               mode == 0 ? "idle" : mode == 1 ? "behind a write" : "behind a partial write", low, high);
    end
  endtask

  // ------------------------------------------------------------------------------------------------
  // sustained throughput with every line spread over the device
  task automatic test_throughput(input int operations);
    int partial_share;
    int required;
    realtime start, finish;
    longint start_activations;
    real rate;
    real sdram_rate;
    if (!$value$plusargs("share=%d", partial_share)) partial_share = 0;
    if (!$value$plusargs("require=%d", required)) required = 0;
    for (int n = 0; n < operations; n++) begin
      int choice;
      int line;
      if (n == operations / 10) begin
        start             = $realtime;
        start_activations = memory.count_activate;
      end
      line   = $urandom % DEVICE_LINES;
      choice = $urandom % 100;
      if (choice < 50) issue(OPCODE_READ, line);
      else if (choice < 50 + partial_share) issue(OPCODE_PARTIAL, line, random_line(), random_enable());
      else issue(OPCODE_WRITE, line, random_line());
    end
    finish     = $realtime;
    rate       = (operations - operations / 10) / ((finish - start) * 1.0e-9);
    sdram_rate = (memory.count_activate - start_activations) / ((finish - start) * 1.0e-9);
    $display("tb_sdram: throughput with %0d %% partial writes: %.3f M lines/s accepted, %.3f M activations/s",
             partial_share, rate / 1.0e6, sdram_rate / 1.0e6);
    check(rate >= required, $sformatf("throughput %.0f lines/s below the required %0d", rate, required));
    wait (expected.size() == 0);
  endtask

  // ------------------------------------------------------------------------------------------------
  initial begin
    string test;
    int operations;
    int sweep;
    $timeformat(-9, 1, " ns", 14);
    if (!$value$plusargs("test=%s", test)) test = "all";
    if (!$value$plusargs("operations=%d", operations)) operations = 4000;

    #100;
    power_reset_n = 1'b1;
    repeat (20) @(posedge core_clk);
    #1;
    core_reset_n = 1'b1;
    wait_ready();

    if (test == "all" || test == "errors") test_errors();
    if (test == "all" || test == "random") test_random(operations);
    if (!$value$plusargs("sweep=%d", sweep)) sweep = 48;
    if (test == "all" || test == "sdram_reset") test_resets(1'b0, sweep);
    if (test == "all" || test == "core_reset") test_resets(1'b1, sweep);
    if (test == "all" || test == "latency") test_latency();
    if (test == "throughput") test_throughput(operations);

    if (test == "all" || test == "sdram_reset" || test == "core_reset") begin
      for (int s = 0; s < STAGES; s++) begin
        $display("tb_sdram: drain started with a read in %-24s %0d times", stage_name[s], stage_hits[s]);
        if (s < 8) check(stage_hits[s] > 0, $sformatf("no drain started with a read in %s", stage_name[s]));
      end
      check(first_cycle_accepts > 0, "no request was waiting when the port reopened");
      $display("tb_sdram: %0d requests accepted in the first cycle after a reset, %0d drained reads",
               first_cycle_accepts, drained_responses);
    end

    check(expected.size() == 0, "reads still outstanding at the end");
    check(memory.errors == 0, "SDRAM model reported errors");
    $display("tb_sdram: %0d requests, %0d responses, %0d checks, %0d failures, longest refresh gap %.1f ns",
             accepted_requests, responses, checks, failures, memory.max_refresh_gap);
    $display("tb_sdram: SDRAM saw %0d activations, %0d reads, %0d writes, %0d refreshes, %0d mode loads",
             memory.count_activate, memory.count_read, memory.count_write, memory.count_refresh, memory.count_mode);
    if (failures != 0) $fatal(1, "tb_sdram FAILED");
    $display("tb_sdram PASSED");
    $finish;
  end

  initial begin
    int limit_us;
    if (!$value$plusargs("timeout_us=%d", limit_us)) limit_us = 200000;
    #(limit_us * 1000.0);
    $fatal(1, "tb_sdram: timeout after %0d us", limit_us);
  end

endmodule
