// ============================================================================
// hayle_strip_buffer.sv
// Results of one strip pass, written by lane
// ============================================================================
module hayle_strip_buffer
  import hayle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [1:0]   write_lane,
  input  logic [319:0] write_data,

  input  logic [3:0]   read_pair,
  output logic [79:0]  read_data
);

  logic [LANES-1:0]     lane_clock;
  logic [ACC_WIDTH-1:0] entries [ROWS_PER_STRIP];

  // ---- one gate per lane, eight tiles a cycle
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hayle_clock_gate u_gate (
      .clk         (clk),
      .enable      ((write & (write_lane == 2'(l))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (lane_clock[l])
    );

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      logic [ACC_WIDTH-1:0] entry;

      always_ff @(posedge lane_clock[l]) begin
        if (!rst_n) begin
          entry <= '0;
        end else begin
          entry <= write_data[ACC_WIDTH*t +: ACC_WIDTH];
        end
      end

      assign entries[LANES*t+l] = entry;
    end
  end

  // ---- rows 2m and 2m+1
  assign read_data = {entries[{read_pair, 1'b1}], entries[{read_pair, 1'b0}]};

endmodule
