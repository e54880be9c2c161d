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

  input  logic         read,
  input  logic [3:0]   read_pair,
  output logic [79:0]  read_data
);

  localparam int PAIRS = ROWS_PER_STRIP / 2;

  logic [LANES-1:0]     lane_clock;
  logic [ACC_WIDTH-1:0] entries [ROWS_PER_STRIP];
  logic [PAIRS-1:0]     select;
  logic                 reading;
  logic                 read_held;
  logic                 read_clock;
  logic [79:0]          selected;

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

  // ---- pair select, decoded a cycle ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select    <= '0;
      reading   <= 1'b0;
      read_held <= 1'b0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        select[p] <= read & (read_pair == 4'(p));
      end
      reading   <= read;
      read_held <= reading;
    end
  end

  // ---- rows 2m and 2m+1
  always_comb begin
    selected = '0;
    for (int p = 0; p < PAIRS; p++) begin
      selected = selected | ({80{select[p]}} & {entries[2*p+1], entries[2*p]});
    end
  end

  // ---- read register
  // The register loads zero in the cycle after a read, so it is zero
  // whenever it holds no fresh pair and the owner can OR the buffers.
  hayle_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading | read_held | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= selected;
    end
  end

endmodule
