// Core clock phase seen from a link clock
// The link clocks run three cycles to one core cycle, with their edges one eclk after a core edge. The core
// toggles core_beat on every edge, and the first link edge that sees the new level starts phase 0. The sample
// is a phase-locked capture, not a synchronizer, and relies on the toggle reaching it within one eclk. Its reset
// is active high, as the FPGA's flops take it, so it comes straight from a synchronizer's register. A phase 0
// without a toggle is a core edge that never came (phase_missed), and the count goes on through it. last_phase is
// phase_valid && phase == 2 from a register of its own, so that a user far from the sampler can register it
// again without a long path from the count.
module cx_link_beat (
  input  logic       clock,
  input  logic       reset,
  input  logic       core_beat,
  output logic [1:0] phase,
  output logic       phase_valid,
  output logic       last_phase,
  output logic       phase_slip,
  output logic       phase_missed
);

  logic beat_sample;
  logic beat_last;
  logic [1:0] seen;
  logic changed;

  assign changed = beat_sample != beat_last;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      beat_sample  <= 1'b0;
      beat_last    <= 1'b0;
      phase        <= 2'd0;
      seen         <= 2'd0;
      phase_valid  <= 1'b0;
      last_phase   <= 1'b0;
      phase_slip   <= 1'b0;
      phase_missed <= 1'b0;
    end else begin
      beat_sample  <= core_beat;
      beat_last    <= beat_sample;
      phase_slip   <= 1'b0;
      phase_missed <= phase_valid && phase == 2'd0 && !changed;
      // Phase 2 follows phase 1 when no change is seen, and the phase stays valid then
      last_phase   <= phase_valid && phase == 2'd1 && !changed;

      // The cycle after the change is phase 1
      if (changed) begin
        phase <= 2'd1;
        if (phase != 2'd0) begin
          seen <= 2'd0;
          phase_valid <= 1'b0;
          phase_slip <= phase_valid;
        end else if (seen != 2'd3)
          seen <= seen + 2'd1;
        else
          phase_valid <= 1'b1;
      end else
        phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
    end

endmodule
