// ============================================================================
// hayle_sync.sv
// Two-flop synchronizer for one bit
// ============================================================================
module hayle_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic first_stage;
  logic second_stage;

  // The first stage feeds the second stage and nothing else.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= async_in;
      second_stage <= first_stage;
    end
  end

  assign sync_out = second_stage;

endmodule
