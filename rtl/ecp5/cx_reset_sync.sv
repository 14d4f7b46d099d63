// ECP5 mapping of cx_reset_sync, plain flops kept apart from their neighbours
module cx_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  if (STAGES < 2) begin : stages_check
    $error("cx_reset_sync needs at least two stages");
  end

  // Configuration clears these flops, so every domain starts in reset even before its clock runs
  (* keep, async_reg = "true" *) logic [STAGES-1:0] stage = '0;

  (* keep, async_reg = "true" *) always_ff @(posedge clock or negedge reset_in_n)
    if (!reset_in_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], 1'b1};

  assign reset_out_n = stage[STAGES-1];

endmodule
