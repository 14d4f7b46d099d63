// Unit testbench of the memory arbiter: eight random bank streams and their write data into a stalling bridge port
`timescale 1ns/1ps

module tb_memory_arbiter;
  import cx_pkg::*;

  logic                    clock = 1'b0;
  logic                    reset_n;
  logic [BANKS-1:0]        bank_valid;
  logic [BANKS-1:0]        bank_ready;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][30:0]  bank_line;
  logic [BANKS-1:0][15:0]  bank_id;
  logic [BANKS-1:0]        bank_write_taken;
  logic [BANKS-1:0]        write_take;
  logic                    write_partial;
  logic [63:0]             write_byte_enable;
  logic [511:0]            write_data;
  logic                    request_valid;
  logic                    request_ready;
  logic [1:0]              request_opcode;
  logic [30:0]             request_line;
  logic [511:0]            request_data;
  logic [63:0]             request_byte_enable;
  logic [15:0]             request_id;
  logic                    response_valid;
  logic [15:0]             response_id;
  logic [511:0]            response_data;
  logic                    response_poison;
  logic                    read_valid;
  logic [15:0]             read_id;
  logic [511:0]            read_data;
  logic                    read_poison;

  always #5 clock = !clock;

  cx_memory_arbiter dut (.*);

  typedef struct {
    bit           write;
    bit           partial;
    bit           taken;
    int           taken_at;
    int           offer_at;
    logic [30:0]  line;
    logic [511:0] data;
    logic [63:0]  byte_enable;
    logic [15:0]  id;
  } command_t;

  command_t planned [BANKS][$];
  command_t sent [BANKS][$];
  bit       write_open [BANKS];
  int       last_write_accept [BANKS];
  int       sequence_number [BANKS];
  int       waiting [BANKS];
  int       cycle;
  int       errors;
  int       accepted;
  int       worst_wait;

  int count_writes, count_partial, count_partial_all_ones, count_take_after_accept, count_take_with_grant;
  int count_offer_next;

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [511:0] random_data();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t: %s", $time, text);
  endtask

  // Full writes carry random byte enables as well, because the arbiter must replace them with ones.
  function automatic command_t new_command(input int bank);
    command_t value;
    value.write       = chance(50);
    value.partial     = value.write && chance(50);
    value.taken       = 1'b0;
    value.taken_at    = 0;
    value.offer_at    = chance(70) ? cycle : cycle + $urandom_range(3, 1);
    value.line        = {16'($urandom), 12'(sequence_number[bank]), 3'(bank)};
    value.data        = random_data();
    value.byte_enable = {$urandom, $urandom};
    if (value.partial && chance(20)) value.byte_enable = '1;
    value.id          = {3'(bank), 13'(sequence_number[bank])};
    sequence_number[bank]++;
    return value;
  endfunction

  function automatic logic [1:0] opcode_of(input command_t value);
    if (!value.write) return 2'd0;
    return (value.partial && value.byte_enable != '1) ? 2'd2 : 2'd1;
  endfunction

  // the first write a bank has not yet taken, or -1
  function automatic int untaken_write(input int bank);
    foreach (planned[bank][k])
      if (planned[bank][k].write) return planned[bank][k].taken ? -1 : k;
    return -1;
  endfunction

  logic [BANKS-1:0] granted;
  int               take_bank;
  int               candidates [$];
  bit               double_take;
  int               double_take_at;

  initial begin
    int unsigned seed;
    int          cycles;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 200000;
    double_take = $test$plusargs("double_take");
    void'($urandom(seed));
    double_take_at = double_take ? $urandom_range(2000, 500) : -1;
    errors = 0;
    accepted = 0;
    worst_wait = 0;
    cycle = 0;
    for (int b = 0; b < BANKS; b++) begin
      sequence_number[b] = 0;
      waiting[b] = 0;
      write_open[b] = 1'b0;
      last_write_accept[b] = -10;
    end
    reset_n = 1'b0;
    bank_valid = '0;
    write_take = '0;
    request_ready = 1'b0;
    response_valid = 1'b0;
    repeat (4) @(posedge clock);
    #1;
    reset_n = 1'b1;

    repeat (cycles) begin
      // new commands, bank 0 nearly always busy so that it competes for every grant
      for (int b = 0; b < BANKS; b++)
        if (planned[b].size() < 3 && chance(b == 0 ? 90 : 30))
          planned[b].push_back(new_command(b));

      // Write data are taken for one bank at a time, and only when that bank's previous write has left.
      // The buses carry random values in every other cycle.
      write_take        = '0;
      write_partial     = 1'($urandom);
      write_byte_enable = {$urandom, $urandom};
      write_data        = random_data();
      take_bank         = -1;
      candidates.delete();
      if (chance(50)) begin
        for (int b = 0; b < BANKS; b++)
          if (!write_open[b] && untaken_write(b) >= 0) candidates.push_back(b);
        if (candidates.size() != 0) take_bank = candidates[$urandom_range(candidates.size() - 1)];
      end
      if (take_bank >= 0) begin
        int k;
        k = untaken_write(take_bank);
        planned[take_bank][k].taken    = 1'b1;
        planned[take_bank][k].taken_at = cycle;
        planned[take_bank][k].offer_at = chance(50) ? cycle + 1 : cycle + $urandom_range(5, 2);
        write_open[take_bank]          = 1'b1;
        write_take[take_bank]          = 1'b1;
        write_partial                  = planned[take_bank][k].partial;
        write_byte_enable              = planned[take_bank][k].byte_enable;
        write_data                     = planned[take_bank][k].data;
        if (last_write_accept[take_bank] == cycle - 1) count_take_after_accept++;
      end
      if (double_take && cycle == double_take_at) begin
        int first, second;
        first  = $urandom_range(BANKS - 1);
        second = (first + $urandom_range(BANKS - 1, 1)) % BANKS;
        write_take = '0;
        write_take[first]  = 1'b1;
        write_take[second] = 1'b1;
        $display("driving write_take %b at cycle %0d", write_take, cycle);
      end

      // banks keep a command offered until it is taken; a write only after its data
      for (int b = 0; b < BANKS; b++) begin
        if (!bank_valid[b] && planned[b].size() != 0 && cycle >= planned[b][0].offer_at &&
            (!planned[b][0].write || planned[b][0].taken)) begin
          bank_valid[b] = 1'b1;
          if (planned[b][0].write && planned[b][0].taken_at == cycle - 1) count_offer_next++;
        end
        if (bank_valid[b]) begin
          bank_write[b] = planned[b][0].write;
          bank_line[b]  = planned[b][0].line;
          bank_id[b]    = planned[b][0].id;
        end else begin
          bank_write[b] = 1'($urandom);
          bank_line[b]  = 31'($urandom);
          bank_id[b]    = 16'($urandom);
        end
      end

      // the bridge stalls at random
      request_ready   = chance(50);
      response_valid  = chance(20);
      response_id     = 16'($urandom);
      response_data   = {16{$urandom}};
      response_poison = 1'($urandom);

      @(negedge clock);
      if (response_valid != read_valid || response_id != read_id || response_data != read_data ||
          response_poison != read_poison)
        fail("read data not passed to the banks unchanged");
      if ($countones(bank_ready) > 1 || (bank_ready & ~bank_valid) != '0)
        fail($sformatf("ready %b for valid %b", bank_ready, bank_valid));

      // the bank whose write the bridge takes is told, and no other
      if (bank_write_taken != ((request_valid && request_ready && request_opcode != 2'd0) ?
                               BANKS'(1) << request_id[15:13] : '0))
        fail($sformatf("write taken %b with valid %0d ready %0d opcode %0d id %h", bank_write_taken, request_valid,
                       request_ready, request_opcode, request_id));

      // bridge side
      if (request_valid && request_ready) begin
        command_t expected;
        int       bank;
        bank = request_id[15:13];
        if (sent[bank].size() == 0) begin
          fail($sformatf("command from bank %0d that the bank did not send", bank));
        end else begin
          expected = sent[bank].pop_front();
          if (opcode_of(expected) != request_opcode || expected.line != request_line || expected.id != request_id ||
              (expected.write && (request_data != expected.data ||
                                  request_byte_enable != (expected.partial ? expected.byte_enable : '1))))
            fail($sformatf("bank %0d command out of order or changed: opcode %0d line %h id %h, expected %0d %h %h",
                           bank, request_opcode, request_line, request_id, opcode_of(expected), expected.line,
                           expected.id));
        end
        accepted++;
      end

      // grants
      granted = bank_valid & bank_ready;
      if (take_bank >= 0 && (granted & ~write_take) != '0) count_take_with_grant++;
      for (int b = 0; b < BANKS; b++) begin
        if (granted[b]) begin
          command_t taken;
          taken = planned[b].pop_front();
          sent[b].push_back(taken);
          if (taken.write) begin
            write_open[b] = 1'b0;
            last_write_accept[b] = cycle;
            count_writes++;
            if (taken.partial) count_partial++;
            if (taken.partial && taken.byte_enable == '1) count_partial_all_ones++;
          end
          waiting[b] = 0;
        end else if (bank_valid[b] && dut.load) begin
          // a waiting bank is passed over at most once by each other bank
          waiting[b]++;
          if (waiting[b] > worst_wait) worst_wait = waiting[b];
        end
      end
      @(posedge clock);
      #1;
      if (double_take && cycle == double_take_at + 3) begin
        fail("two banks took write data in one cycle and the arbiter did not flag it");
        break;
      end
      bank_valid = bank_valid & ~granted;
      cycle++;
    end

    if (worst_wait > BANKS - 1)
      fail($sformatf("a bank waited through %0d grants", worst_wait));
    if (count_take_after_accept == 0 || count_take_with_grant == 0 || count_offer_next == 0 ||
        count_partial_all_ones == 0 || count_partial == count_partial_all_ones)
      fail("the streams reached no take right after a write left, take beside a grant, write offered right after its take or partial write of each kind");
    $display("%0d commands through, %0d writes, %0d partial, %0d partial with every byte enabled, %0d takes right after the bank's last write left, %0d beside another grant, %0d writes offered right after their take, longest wait %0d grants",
             accepted, count_writes, count_partial, count_partial_all_ones, count_take_after_accept,
             count_take_with_grant, count_offer_next, worst_wait);
    if (errors == 0) $display("PASS memory arbiter seed %0d", seed);
    else             $display("FAIL memory arbiter seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
