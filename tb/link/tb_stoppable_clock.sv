// Clock that a testbench can stop low for whole cycles
`timescale 1ps / 1ps

module tb_stoppable_clock #(
  parameter longint START = 0,
  parameter longint HALF  = 1
) (
  output logic clock
);

  // The clock stops and restarts at a falling edge of the running clock, so it comes back at its old phase and
  // without a short pulse
  bit stop = 0;
  bit held = 0;
  int missed = 0;

  initial begin
    clock = 1'b0;
    #(START);
    forever begin
      if (held)
        missed++;
      else
        clock = 1'b1;
      #(HALF);
      clock = 1'b0;
      held = stop;
      #(HALF);
    end
  end

  task automatic stop_for(input int cycles);
    int first;
    stop = 1;
    wait (held);
    first = missed;
    wait (missed == first + cycles);
    stop = 0;
  endtask

endmodule
