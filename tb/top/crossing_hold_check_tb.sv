`timescale 1ns / 1ps
// Self-test of the crossing checks: sources that hold still pass, ones that move inside the window fail
module crossing_hold_check_tb;

  logic destination = 1'b0;
  logic judge = 1'b1;
  logic [7:0] steady = '0, late = '0;
  logic [1:0] level = '0;
  int counted;

  crossing_hold_check #(.WIDTH(8)) steady_check (
    .destination_clock(destination), .enable(1'b1), .judge(judge), .source(steady)
  );
  crossing_hold_check #(.WIDTH(8)) late_check (
    .destination_clock(destination), .enable(1'b1), .judge(judge), .source(late)
  );
  synchronizer_hold_check #(.WIDTH(2)) level_check (.clock(destination), .judge(judge), .data(level));

  task automatic expect_count(int count, string what);
    if (crossing_check_pkg::violations - counted != count)
      $fatal(1, "%s: %0d violations, expected %0d", what, crossing_check_pkg::violations - counted, count);
    counted = crossing_check_pkg::violations;
  endtask

  // Destination edges every 20 ns
  always #10 destination = ~destination;

  initial begin
    #1000;
    counted = crossing_check_pkg::violations;

    // Moves 10 ns after each edge
    repeat (20) begin
      @(posedge destination);
      #10 steady = steady + 1;
    end
    expect_count(0, "steady source");

    // Moves 3 ns counted each edge
    repeat (5) begin
      @(posedge destination);
      #17 late = late + 1;
    end
    #40;
    expect_count(5, "late source");

    // Reset of the source register 1 ns after an edge
    @(posedge destination);
    #1 judge = 1'b0;
    steady = '0;
    #15 judge = 1'b1;
    #40;
    expect_count(0, "source reset");

    // Reset of the source register 2 ns before an edge, with judge still low at that edge
    @(posedge destination);
    #18 judge = 1'b0;
    steady = 8'h5a;
    #4 judge = 1'b1;
    #40;
    expect_count(0, "source reset before an edge");

    // Levels held for two edges, then a pulse between two edges on bit 0 and one over a single edge on bit 1
    @(posedge destination);
    #5 level = 2'b11;
    repeat (2) @(posedge destination);
    #5 level = 2'b00;
    repeat (2) @(posedge destination);
    expect_count(0, "levels held for two edges");
    #5 level[0] = 1'b1;
    #8 level[0] = 1'b0;
    @(posedge destination);
    #5 level[1] = 1'b1;
    @(posedge destination);
    #5 level[1] = 1'b0;
    #40;
    expect_count(2, "short pulses");

    // A pulse that starts with the source's reset
    @(posedge destination);
    #5 judge = 1'b0;
    level[0] = 1'b1;
    #2 judge = 1'b1;
    #2 level[0] = 1'b0;
    #40;
    expect_count(0, "pulse from a reset");

    $display("crossing checks self-test: pass");
    $finish;
  end

endmodule
