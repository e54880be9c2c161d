// ============================================================================
// hayle_reset_sync.sv
// Reset synchronizer with two retiming stages
// ============================================================================
module hayle_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic test_mode,
  output logic reset_n,
  output logic retime_n
);

  logic first_reset;
  logic second_n;
  logic retime_first_n;
  logic retime_second_n;

  // ---- asynchronous assertion, synchronous release
  // QN of the kit flop is the inverted D. The pin presets the first stage
  // (QN = 1) and clears the second (QN = 0), so second_n is the active-low
  // synchronized reset with no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_pin_n),
    .SETN   (1'b1),
    .QN     (first_reset)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_reset),
    .RESETN (1'b1),
    .SETN   (reset_pin_n),
    .QN     (second_n)
  );

  // ---- retiming
  // Two plain stages put assertion on a clock edge as well, so the ports and
  // the logic behind them enter and leave reset on the same edge.
  always_ff @(posedge clk) begin
    retime_first_n  <= second_n;
    retime_second_n <= retime_first_n;
  end

  assign reset_n = test_mode ? reset_pin_n : retime_second_n;

  // The first retiming stage feeds the registered copies of a reset that
  // spans several regions (hayle_reset_copy). Each copy stands in parallel
  // with the second stage, so it changes on the same edge as reset_n.
  assign retime_n = retime_first_n;

endmodule
