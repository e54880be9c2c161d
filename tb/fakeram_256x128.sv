// ============================================================================
// fakeram_256x128.sv
// Four-state simulation model of the 256x128 SRAM macro
// ============================================================================
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Contents are left unknown at time zero, as in the macro.
  logic [127:0] memory [0:255];

  // An enable, write enable or address that is not known may have written
  // any word, so every word is made unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if ($isunknown({ce_in, we_in, addr_in}) && we_in !== 1'b0) begin
      for (int word = 0; word < 256; word++) begin
        memory[word] <= 'x;
      end
      rd_out <= 'x;
    end else if ($isunknown({ce_in, addr_in})) begin
      rd_out <= 'x;
    end else if (we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= 'x;
    end else begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
