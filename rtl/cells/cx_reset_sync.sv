// Reset synchronizer, asynchronous assertion and synchronous release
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

  // Powers up in reset, as the FPGA's configuration and a power-on reset make it, so a domain whose clock
  // starts only when its reset input is released still sees its reset
  (* keep *) logic [STAGES-1:0] stage = '0;

  (* keep *) always_ff @(posedge clock or negedge reset_in_n)
    if (!reset_in_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], 1'b1};

  assign reset_out_n = stage[STAGES-1];

endmodule
