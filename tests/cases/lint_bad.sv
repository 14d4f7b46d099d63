// Planted lint fault: a 9-bit sum truncated into 8 bits, which flow/lint.sh must reject (WIDTHTRUNC)
module lint_bad (
    input  logic [7:0] a,
    input  logic [7:0] b,
    output logic [7:0] sum
);
  logic [8:0] full;
  assign full = a + b;
  assign sum = full;
endmodule
