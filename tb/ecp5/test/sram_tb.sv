`timescale 1ns / 1ps
// Memory cell test, built once on the generic cells and once on the ECP5
// wrappers with the DP16KD and PDPW16KD models (define ECP5_MAPPING)
//
// Each sram_check instance drives one memory with random traffic checked word
// by word against a reference array, and planted collisions must return
// scrambled data unless the generic cell is asked for old data. TWO_CLOCKS
// selects cx_sram_2p_2clk with a 50 MHz write clock and a 125 MHz read clock.
// SHORT_SUITE leaves out the largest memory.
module sram_tb;

  localparam int CHECKS = 11;

  bit [CHECKS-1:0] done;
  int              passes [CHECKS];
  int              failures [CHECKS];

  sram_check #(.NAME ("1r1w_4096x36"),     .WIDTH (36), .DEPTH (4096))
    directory (.done (done[0]), .passes (passes[0]), .failures (failures[0]));
  sram_check #(.NAME ("1r1w_1024x64_reg"), .WIDTH (64), .DEPTH (1024), .OUTPUT_REGISTER (1'b1))
    replay (.done (done[1]), .passes (passes[1]), .failures (failures[1]));
  sram_check #(.NAME ("1r1w_4096x29_old"), .WIDTH (29), .DEPTH (4096), .SCRAMBLE (1'b0))
    payload (.done (done[2]), .passes (passes[2]), .failures (failures[2]));
  sram_check #(.NAME ("1r1w_100x5"),       .WIDTH (5), .DEPTH (100))
    narrow (.done (done[3]), .passes (passes[3]), .failures (failures[3]));
  sram_check #(.NAME ("2p_2048x72"),       .WIDTH (72), .DEPTH (2048), .TWO_CLOCKS (1'b1))
    trace (.done (done[4]), .passes (passes[4]), .failures (failures[4]));
  sram_check #(.NAME ("2p_1024x18_reg_old"), .WIDTH (18), .DEPTH (1024), .OUTPUT_REGISTER (1'b1),
               .SCRAMBLE (1'b0), .TWO_CLOCKS (1'b1))
    bridge (.done (done[5]), .passes (passes[5]), .failures (failures[5]));
  sram_check #(.NAME ("1r1w_4096x18_reg"), .WIDTH (18), .DEPTH (4096), .OUTPUT_REGISTER (1'b1))
    calendar (.done (done[7]), .passes (passes[7]), .failures (failures[7]));
  sram_check #(.NAME ("1r1w_64x256"),      .WIDTH (256), .DEPTH (64))
    rwd_store (.done (done[8]), .passes (passes[8]), .failures (failures[8]));
  sram_check #(.NAME ("1r1w_512x128_reg"), .WIDTH (128), .DEPTH (512), .OUTPUT_REGISTER (1'b1))
    read_lines (.done (done[9]), .passes (passes[9]), .failures (failures[9]));
  sram_check #(.NAME ("2p_512x72"),        .WIDTH (72), .DEPTH (512), .TWO_CLOCKS (1'b1))
    responses (.done (done[10]), .passes (passes[10]), .failures (failures[10]));
`ifndef SHORT_SUITE
  sram_check #(.NAME ("2p_8192x72"),       .WIDTH (72), .DEPTH (8192), .TWO_CLOCKS (1'b1))
    trace_full (.done (done[6]), .passes (passes[6]), .failures (failures[6]));
`else
  // The full trace size takes a minute in Icarus and is left to Verilator.
  assign done[6] = 1'b1;
  assign passes[6] = 0;
  assign failures[6] = 0;
`endif

  // A test that stops making progress fails.
  initial begin
    #20000000;
    $display("FAIL timeout at %0t", $time);
    $fatal(1, "sram_tb: timeout");
  end

  initial begin
    int passed, failed;
    wait (&done);
    passed = 0;
    failed = 0;
    for (int i = 0; i < CHECKS; i++) begin
      passed += passes[i];
      failed += failures[i];
    end
    $display("sram_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sram_tb: %0d checks failed", failed);
    $finish;
  end

endmodule

// A synthesized netlist has its sizes built in, so the netlist test drives a
// single memory whose shape the build gives in NETLIST_WIDTH, NETLIST_DEPTH,
// NETLIST_OUTPUT_REGISTER and NETLIST_TWO_CLOCKS.
`ifdef NETLIST
module sram_netlist_tb;

  bit done;
  int passes;
  int failures;

  sram_check #(
    .NAME ("netlist"), .WIDTH (`NETLIST_WIDTH), .DEPTH (`NETLIST_DEPTH),
    .OUTPUT_REGISTER (`NETLIST_OUTPUT_REGISTER), .TWO_CLOCKS (`NETLIST_TWO_CLOCKS)
  ) netlist (.done (done), .passes (passes), .failures (failures));

  initial begin
    wait (done);
    $display("sram_netlist_tb: %0d passed, %0d failed", passes, failures);
    if (failures != 0)
      $fatal(1, "sram_netlist_tb: %0d checks failed", failures);
    $finish;
  end

endmodule
`endif

module sram_check #(
  parameter string NAME = "memory",
  parameter int WIDTH = 36,
  parameter int DEPTH = 4096,
  parameter bit OUTPUT_REGISTER = 1'b0,
  parameter bit SCRAMBLE = 1'b1,
  parameter bit TWO_CLOCKS = 1'b0
) (
  output bit done,
  output int passes,
  output int failures
);

  localparam int ADDRESS_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int LATENCY = OUTPUT_REGISTER ? 2 : 1;
`ifdef ECP5_MAPPING
  // The block RAM gives undefined data on every collision.
  localparam bit EXPECT_SCRAMBLE = 1'b1;
`else
  localparam bit EXPECT_SCRAMBLE = SCRAMBLE;
`endif

  int errors = 0;

  initial begin
    done = 1'b0;
    passes = 0;
    failures = 0;
  end

  task automatic check(input bit ok, input string name, input string detail);
    if (ok) begin
      passes++;
      $display("PASS %s %s", NAME, name);
    end else begin
      failures++;
      $display("FAIL %s %s: %s", NAME, name, detail);
    end
  endtask

  logic                     write_clock = 1'b0;
  logic                     read_clock = 1'b0;
  logic                     write_enable = 1'b0;
  logic [ADDRESS_WIDTH-1:0] write_address = '0;
  logic [WIDTH-1:0]         write_data = '0;
  logic                     read_enable = 1'b0;
  logic [ADDRESS_WIDTH-1:0] read_address = '0;
  logic [WIDTH-1:0]         read_data;

  if (TWO_CLOCKS) begin : two_clocks
    initial forever #10.0 write_clock = !write_clock;
    initial forever #4.0 read_clock = !read_clock;

    cx_sram_2p_2clk
`ifndef NETLIST
      #(.WIDTH (WIDTH), .DEPTH (DEPTH), .OUTPUT_REGISTER (OUTPUT_REGISTER), .SCRAMBLE_ON_COLLISION (SCRAMBLE))
`endif
    memory (
      .write_clock (write_clock), .write_enable (write_enable), .write_address (write_address),
      .write_data (write_data), .read_clock (read_clock), .read_enable (read_enable),
      .read_address (read_address), .read_data (read_data)
    );
  end else begin : one_clock
    initial forever begin
      #5.0 write_clock = !write_clock;
      read_clock = write_clock;
    end

    cx_sram_1r1w
`ifndef NETLIST
      #(.WIDTH (WIDTH), .DEPTH (DEPTH), .OUTPUT_REGISTER (OUTPUT_REGISTER), .SCRAMBLE_ON_COLLISION (SCRAMBLE))
`endif
    memory (
      .clock (write_clock), .write_enable (write_enable), .write_address (write_address),
      .write_data (write_data), .read_enable (read_enable), .read_address (read_address),
      .read_data (read_data)
    );
  end

  // Reference array and expected read pipeline
  logic [WIDTH-1:0] reference [DEPTH];
  logic [WIDTH-1:0] expected [LATENCY];
  bit               expected_valid [LATENCY];
  bit               expected_scrambled [LATENCY];
  bit               read_enable_delayed = 1'b0;
  bit               output_fresh = 1'b0;
  bit               checking = 1'b0;
  int               reads_checked = 0;
  int               collisions = 0;
  int               collisions_scrambled = 0;

  function automatic logic [WIDTH-1:0] random_word();
    logic [((WIDTH + 31) / 32) * 32 - 1:0] value;
    for (int i = 0; i < (WIDTH + 31) / 32; i++)
      value[i*32 +: 32] = $urandom;
    return value[WIDTH-1:0];
  endfunction

  initial
    for (int i = 0; i < LATENCY; i++) begin
      expected_valid[i] = 1'b0;
      expected_scrambled[i] = 1'b0;
    end

  // One clock: every read is checked, a same-cycle collision against the old word
  if (!TWO_CLOCKS) begin : one_clock_checker
    always @(posedge write_clock) begin
      logic [WIDTH-1:0] old_word;
      bit collision;

      // Outputs after the previous edge, each collision counted once
      if (checking && expected_valid[LATENCY-1]) begin
        if (expected_scrambled[LATENCY-1]) begin
          if (output_fresh) begin
            collisions++;
            if (read_data !== expected[LATENCY-1])
              collisions_scrambled++;
          end
        end else begin
          reads_checked++;
          if (read_data !== expected[LATENCY-1]) begin
            errors++;
            if (errors <= 5)
              $display("%s mismatch at %0t: read %h, expected %h", NAME, $time, read_data, expected[LATENCY-1]);
          end
        end
      end

      old_word = reference[read_address];
      collision = write_enable && read_enable && write_address == read_address;
      if (collision && !EXPECT_SCRAMBLE)
        collisions++;
      output_fresh = OUTPUT_REGISTER ? read_enable_delayed : read_enable;

      if (OUTPUT_REGISTER && read_enable_delayed) begin
        expected[LATENCY-1] = expected[0];
        expected_valid[LATENCY-1] = expected_valid[0];
        expected_scrambled[LATENCY-1] = expected_scrambled[0];
      end
      if (read_enable) begin
        expected[0] = old_word;
        expected_valid[0] = 1'b1;
        expected_scrambled[0] = collision && EXPECT_SCRAMBLE;
      end
      read_enable_delayed = read_enable;

      if (write_enable)
        reference[write_address] = write_data;
    end
  end

  // Stimulus
  initial begin
    int trials;

    // Fill, then random traffic with frequent collisions
    for (int i = 0; i < DEPTH; i++) begin
      @(negedge write_clock);
      write_enable = 1'b1;
      write_address = ADDRESS_WIDTH'(i);
      write_data = random_word();
      if (TWO_CLOCKS)
        reference[i] = write_data;
    end
    @(negedge write_clock);
    write_enable = 1'b0;
    repeat (4) @(negedge write_clock);

    if (!TWO_CLOCKS) begin
      checking = 1'b1;
      for (int cycle = 0; cycle < 20000; cycle++) begin
        @(negedge write_clock);
        write_enable = 1'($urandom_range(1));
        write_address = ADDRESS_WIDTH'($urandom_range(DEPTH - 1));
        write_data = random_word();
        read_enable = $urandom_range(3) != 0;
        read_address = $urandom_range(7) == 0 ? write_address : ADDRESS_WIDTH'($urandom_range(DEPTH - 1));
      end
      @(negedge write_clock);
      write_enable = 1'b0;
      read_enable = 1'b0;
      repeat (4) @(negedge write_clock);
      checking = 1'b0;
      check(errors == 0 && reads_checked > 10000, "sram_random_traffic",
            $sformatf("%0d mismatches in %0d reads", errors, reads_checked));
      if (EXPECT_SCRAMBLE)
        check(collisions > 100 && collisions_scrambled == collisions, "sram_collision_scrambled",
              $sformatf("%0d of %0d collisions scrambled", collisions_scrambled, collisions));
      else
        check(collisions > 100, "sram_collision_old_data", $sformatf("%0d collisions", collisions));
    end else
      two_clock_sequence();
    done = 1'b1;
  end

  // Two clocks: the writer fills one half while the reader checks the other,
  // then collisions are planted in both orders.
  task automatic two_clock_sequence();
    logic [WIDTH-1:0] word, old_word;
    int address, scrambled_early, scrambled_late, trials;
    realtime write_edge;

    errors = 0;
    reads_checked = 0;
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          for (int i = 0; i < DEPTH / 2; i++) begin
            @(negedge write_clock);
            write_enable = 1'b1;
            write_address = ADDRESS_WIDTH'((round % 2) * (DEPTH / 2) + i);
            write_data = random_word();
            reference[write_address] = write_data;
          end
          @(negedge write_clock);
          write_enable = 1'b0;
        end
        begin
          for (int i = 0; i < DEPTH; i++) begin
            @(negedge read_clock);
            read_enable = 1'b1;
            read_address = ADDRESS_WIDTH'(((round + 1) % 2) * (DEPTH / 2) + $urandom_range(DEPTH / 2 - 1));
            word = reference[read_address];
            repeat (LATENCY) @(negedge read_clock) read_enable = 1'b0;
            reads_checked++;
            if (read_data !== word) begin
              errors++;
              if (errors <= 5)
                $display("%s mismatch at %0t: read %h, expected %h", NAME, $time, read_data, word);
            end
          end
        end
      join
      repeat (4) @(negedge write_clock);
    end
    check(errors == 0 && reads_checked > 1000, "sram_two_clock_traffic",
          $sformatf("%0d mismatches in %0d reads", errors, reads_checked));

    // A read on the first read edge after a write of the same word
    scrambled_early = 0;
    trials = 50;
    for (int trial = 0; trial < trials; trial++) begin
      address = $urandom_range(DEPTH - 1);
      word = random_word();
      @(negedge write_clock);
      write_enable = 1'b1;
      write_address = ADDRESS_WIDTH'(address);
      write_data = word;
      reference[address] = word;
      @(posedge write_clock);
      #0.5 write_enable = 1'b0;
      read_enable = 1'b1;
      read_address = ADDRESS_WIDTH'(address);
      @(posedge read_clock);
      #0.5 read_enable = 1'b0;
      repeat (LATENCY) @(posedge read_clock);
      #0.5;
      if (read_data !== word)
        scrambled_early++;
      repeat (3) @(negedge write_clock);
    end

    // A write on the first write edge after a read of the same word, with
    // the read placed in the last read period before that write edge
    scrambled_late = 0;
    for (int trial = 0; trial < trials; trial++) begin
      address = $urandom_range(DEPTH - 1);
      old_word = reference[address];
      word = random_word();
      @(posedge write_clock);
      write_edge = $realtime;
      do
        @(posedge read_clock);
      while ($realtime - write_edge < 4.0);
      #0.5 read_enable = 1'b1;
      read_address = ADDRESS_WIDTH'(address);
      write_enable = 1'b1;
      write_address = ADDRESS_WIDTH'(address);
      write_data = word;
      reference[address] = word;
      @(posedge read_clock);
      #0.5 read_enable = 1'b0;
      @(posedge write_clock);
      #0.5 write_enable = 1'b0;
      repeat (LATENCY) @(posedge read_clock);
      #0.5;
      if (read_data !== old_word)
        scrambled_late++;
      repeat (3) @(negedge write_clock);
    end

    if (EXPECT_SCRAMBLE) begin
      check(scrambled_early == trials, "sram_write_then_read_scrambled",
            $sformatf("%0d of %0d scrambled", scrambled_early, trials));
      check(scrambled_late == trials, "sram_read_then_write_scrambled",
            $sformatf("%0d of %0d scrambled", scrambled_late, trials));
    end else begin
      check(scrambled_early == 0, "sram_write_then_read_new_data",
            $sformatf("%0d of %0d differ", scrambled_early, trials));
      check(scrambled_late == 0, "sram_read_then_write_old_data",
            $sformatf("%0d of %0d differ", scrambled_late, trials));
    end
  endtask

endmodule
