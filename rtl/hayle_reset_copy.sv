// ============================================================================
// hayle_reset_copy.sv
// Local copy of the second retiming stage of a reset synchronizer
// ============================================================================
// The synchronized core reset reaches every register and clock-gate enable
// of the spine. Driven from one register, its tree crosses the spine and
// arrives after the clock gates' early edge. Each spine region therefore
// takes its reset from a copy of the synchronizer's second retiming stage,
// placed among its own loads: the copy registers the first retiming stage,
// so it changes on the same edge as the synchronizer's output, and reset
// entry and release are unchanged. Only the single net from the first
// retiming stage to the copies crosses the spine. Each copy is an instance
// of its own, and synthesis keeps the hierarchy, so equal copies are not
// merged into one register. In test mode the copy is bypassed, as the
// synchronizer is, and the reset pin controls the region directly. The
// bypass takes the pin itself rather than the synchronizer's output, so the
// flow, which leaves test_mode free, sees no path from the synchronizer
// across the spine, and the pin's paths are bounded by the shift period.
module hayle_reset_copy (
  input  logic clk,
  input  logic test_mode,
  input  logic retime_n,
  input  logic bypass_n,
  output logic reset_n
);

  logic copy_n;

  always_ff @(posedge clk) begin
    copy_n <= retime_n;
  end

  assign reset_n = test_mode ? bypass_n : copy_n;

endmodule
