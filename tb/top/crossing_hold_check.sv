`timescale 1ns / 1ps
// Hold-window checks for the clock crossings of the top-level testbench
//
// crossing_hold_check is bound to the source register of a phase-locked crossing, with enable high on the
// destination edges that capture it and judge high while the source register is out of reset. The register must
// not change for before_ns ahead of such an edge and after_ns behind it. A change while judge is low comes from
// the register's own asynchronous reset or a stopped forwarded clock and is judged against neither edge. synchronizer_hold_check is bound to the input of a
// level synchronizer and requires every change out of reset to hold for two destination edges, so that no pulse
// can slip between them. Violations of both are counted in crossing_check_pkg::violations, which the testbench reads at
// the end of every test.
package crossing_check_pkg;
  int violations = 0;
endpackage

module crossing_hold_check #(
  parameter int WIDTH = 1,
  parameter real BEFORE_NS = 6.667,
  parameter real AFTER_NS = 6.667
) (
  input logic             destination_clock,
  input logic             enable,
  input logic             judge,
  input logic [WIDTH-1:0] source
);

  real last_change_ns;
  real last_capture_ns;

  initial begin
    last_change_ns = -1.0e9;
    last_capture_ns = -1.0e9;
  end

  // A change that is not judged is not held against the next capture edge either
  always @(source)
    if (judge) begin
      if ($realtime - last_capture_ns < AFTER_NS) begin
        crossing_check_pkg::violations++;
        $display("%.3f ns %m: source changed %.3f ns after a capture edge", $realtime, $realtime - last_capture_ns);
      end
      last_change_ns = $realtime;
    end

  always @(posedge destination_clock)
    if (enable) begin
      if ($realtime - last_change_ns < BEFORE_NS) begin
        crossing_check_pkg::violations++;
        $display("%.3f ns %m: source changed %.3f ns before a capture edge", $realtime, $realtime - last_change_ns);
      end
      last_capture_ns = $realtime;
    end

endmodule

module synchronizer_hold_check #(
  parameter int WIDTH = 1
) (
  input logic             clock,
  input logic             judge,
  input logic [WIDTH-1:0] data
);

  logic [WIDTH-1:0] level;
  logic [WIDTH-1:0] judged = '0;
  int edges [WIDTH];

  initial
    for (int i = 0; i < WIDTH; i++)
      edges[i] = 2;

  always @(posedge clock)
    for (int i = 0; i < WIDTH; i++)
      if (edges[i] < 2)
        edges[i]++;

  // A change and the one before it must both come while the source is out of reset to be judged
  always @(data) begin
    for (int i = 0; i < WIDTH; i++)
      if (data[i] !== level[i]) begin
        if (judge && judged[i] && edges[i] < 2) begin
          crossing_check_pkg::violations++;
          $display("%.3f ns %m: bit %0d changed again after %0d destination edge(s), a level synchronizer needs two",
                   $realtime, i, edges[i]);
        end
        edges[i] = 0;
        judged[i] = judge;
      end
    level = data;
  end

endmodule
