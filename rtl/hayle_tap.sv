// ============================================================================
// hayle_tap.sv
// Spine tap registers of one tile column
// ============================================================================
module hayle_tap (
  input  logic         clk,
  input  logic         rst_n,

  // from the spine, one cycle ahead of the tile ports
  input  logic         bin_valid,
  input  logic [63:0]  bin_codes,
  input  logic [7:0]   bin_act_even,
  input  logic [7:0]   bin_act_odd,
  input  logic         group_swap,
  input  logic         group_first,
  input  logic         group_last,
  input  logic         group_outlier_seed,
  input  logic [1:0]   table_valid,
  input  logic [1:0]   table_lane,
  input  logic [127:0] table_levels,
  input  logic [2:0]   table_scale,
  input  logic [1:0]   outlier_weight_valid,
  input  logic [1:0]   outlier_weight_lane,
  input  logic [63:0]  outlier_weights,
  input  logic         outlier_act_valid,
  input  logic [2:0]   outlier_act_index,
  input  logic [7:0]   outlier_act,
  input  logic         clear,

  // to the south tile (index 0) and the north tile (index 1)
  output logic         tile_rst_n,
  output logic         tile_bin_valid,
  output logic [63:0]  tile_bin_codes,
  output logic [7:0]   tile_bin_act_even,
  output logic [7:0]   tile_bin_act_odd,
  output logic         tile_group_swap,
  output logic         tile_group_first,
  output logic         tile_group_last,
  output logic         tile_group_outlier_seed,
  output logic [1:0]   tile_table_valid,
  output logic [1:0]   tile_table_lane,
  output logic [127:0] tile_table_levels,
  output logic [2:0]   tile_table_scale,
  output logic [1:0]   tile_outlier_weight_valid,
  output logic [1:0]   tile_outlier_weight_lane,
  output logic [63:0]  tile_outlier_weights,
  output logic         tile_outlier_act_valid,
  output logic [2:0]   tile_outlier_act_index,
  output logic [7:0]   tile_outlier_act,
  output logic         tile_clear
);

  // tile reset, retimed with the other tile inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_rst_n <= 1'b0;
    end else begin
      tile_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_bin_valid            <= 1'b0;
      tile_bin_codes            <= '0;
      tile_bin_act_even         <= '0;
      tile_bin_act_odd          <= '0;
      tile_group_swap           <= 1'b0;
      tile_group_first          <= 1'b0;
      tile_group_last           <= 1'b0;
      tile_group_outlier_seed   <= 1'b0;
      tile_table_valid          <= '0;
      tile_table_lane           <= '0;
      tile_table_levels         <= '0;
      tile_table_scale          <= '0;
      tile_outlier_weight_valid <= '0;
      tile_outlier_weight_lane  <= '0;
      tile_outlier_weights      <= '0;
      tile_outlier_act_valid    <= 1'b0;
      tile_outlier_act_index    <= '0;
      tile_outlier_act          <= '0;
      tile_clear                <= 1'b0;
    end else begin
      tile_bin_valid            <= bin_valid;
      tile_bin_codes            <= bin_codes;
      tile_bin_act_even         <= bin_act_even;
      tile_bin_act_odd          <= bin_act_odd;
      tile_group_swap           <= group_swap;
      tile_group_first          <= group_first;
      tile_group_last           <= group_last;
      tile_group_outlier_seed   <= group_outlier_seed;
      tile_table_valid          <= table_valid;
      tile_table_lane           <= table_lane;
      tile_table_levels         <= table_levels;
      tile_table_scale          <= table_scale;
      tile_outlier_weight_valid <= outlier_weight_valid;
      tile_outlier_weight_lane  <= outlier_weight_lane;
      tile_outlier_weights      <= outlier_weights;
      tile_outlier_act_valid    <= outlier_act_valid;
      tile_outlier_act_index    <= outlier_act_index;
      tile_outlier_act          <= outlier_act;
      tile_clear                <= clear;
    end
  end

endmodule
