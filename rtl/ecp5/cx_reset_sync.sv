// ECP5 mapping of cx_reset_sync, plain flops kept apart from their neighbours
module cx_reset_sync #(
  parameter int STAGES        = 2,
  parameter bit ASSERTED_HIGH = 1'b0
) (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  if (STAGES < 2) begin : stages_check
    $error("cx_reset_sync needs at least two stages");
  end

  // Configuration loads these flops with their reset value, so every domain starts in reset even before its clock
  // runs
  (* keep, async_reg = "true" *) logic [STAGES-1:0] stage = {STAGES{ASSERTED_HIGH}};

  (* keep, async_reg = "true" *) always_ff @(posedge clock or negedge reset_in_n)
    if (!reset_in_n)
      stage <= {STAGES{ASSERTED_HIGH}};
    else
      stage <= {stage[STAGES-2:0], !ASSERTED_HIGH};

  assign reset_out_n = stage[STAGES-1];

endmodule

// Active-high output, for flops whose reset pin takes that polarity. The chain is set rather than cleared, so no
// inverter sits between it and the reset pins it drives.
module cx_reset_sync_high #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out
);

  cx_reset_sync #(
    .STAGES        (STAGES),
    .ASSERTED_HIGH (1'b1)
  ) chain (
    .clock       (clock),
    .reset_in_n  (reset_in_n),
    .reset_out_n (reset_out)
  );

endmodule

// Local copy of a reset that is already active high and synchronous to the clock, for flops far from its
// synchronizer: it asserts with its input and releases STAGES cycles after it, and its input drives the chain's
// reset pins with no inverter between.
module cx_reset_copy #(
  parameter int STAGES = 2
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  if (STAGES < 2) begin : stages_check
    $error("cx_reset_copy needs at least two stages");
  end

  (* keep, async_reg = "true" *) logic [STAGES-1:0] stage = '1;

  (* keep, async_reg = "true" *) always_ff @(posedge clock or posedge reset_in)
    if (reset_in)
      stage <= '1;
    else
      stage <= {stage[STAGES-2:0], 1'b0};

  assign reset_out = stage[STAGES-1];

endmodule
