// ============================================================================
// hayle_tile.sv
// Hardened tile of four lanes and one drain unit
// ============================================================================
module hayle_tile
  import hayle_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output logic [TILE_SCAN_CHAINS-1:0] scan_out,

  input  logic                        bin_valid,
  input  logic [8*LANES-1:0]          bin_codes,
  input  logic [7:0]                  bin_act_even,
  input  logic [7:0]                  bin_act_odd,

  input  logic                        group_swap,
  input  logic                        group_first,
  input  logic                        group_last,
  input  logic                        group_outlier_seed,

  input  logic                        table_valid,
  input  logic [1:0]                  table_lane,
  input  logic [8*BINS-1:0]           table_levels,
  input  logic [2:0]                  table_scale,

  input  logic                        outlier_weight_valid,
  input  logic [1:0]                  outlier_weight_lane,
  input  logic [8*OUTLIERS-1:0]       outlier_weights,

  input  logic                        outlier_act_valid,
  input  logic [2:0]                  outlier_act_index,
  input  logic [7:0]                  outlier_act,

  input  logic                        clear,

  output logic                        result_valid,
  output logic [1:0]                  result_lane,
  output logic [ACC_WIDTH-1:0]        result_data
);

  localparam int OUTLIER_SUM_WIDTH = 16 + $clog2(OUTLIERS);

  logic [LANES-1:0][BINS-1:0]           hit_even;
  logic [LANES-1:0][BINS-1:0]           hit_odd;
  logic [8:0]                           act_sum;
  logic                                 unused_test;
  logic                                 reset_q;

  logic                                 bin_valid_q;
  logic [LANES-1:0][BINS-1:0]           hit_even_q;
  logic [LANES-1:0][BINS-1:0]           hit_odd_q;
  logic [7:0]                           act_even_q;
  logic [7:0]                           act_odd_q;
  logic [8:0]                           act_sum_q;
  logic                                 swap_q;
  logic                                 first_q;
  logic                                 last_q;
  logic                                 seed_q;
  logic                                 table_valid_q;
  logic [1:0]                           table_lane_q;
  logic [8*BINS-1:0]                    table_levels_q;
  logic [2:0]                           table_scale_q;
  logic                                 weight_valid_q;
  logic [1:0]                           weight_lane_q;
  logic [8*OUTLIERS-1:0]                weights_q;
  logic                                 step_valid_q;
  logic [2:0]                           step_index_q;
  logic                                 step_first_q;
  logic                                 step_last_q;
  logic [7:0]                           step_act_q;
  logic                                 clear_q;

  logic                                 swap_step;
  logic                                 outlier_step;
  logic                                 sum_valid;
  logic [2:0]                           sum_index;
  logic                                 sum_first;
  logic                                 sum_last;
  logic                                 steps_cut;

  logic [3:0]                           drain_index;
  logic [LANES-1:0][BIN_WIDTH-1:0]      lane_bin;
  logic [LANES-1:0][7:0]                lane_level;
  logic [LANES-1:0][2:0]                lane_scale;
  logic [LANES-1:0][OUTLIER_SUM_WIDTH-1:0] lane_seed;
  logic [LANES-1:0]                     seed_take;

  // ---- scan
  // Chains are stitched after synthesis, so the scan ports are placeholders
  // in the RTL and test_mode has no use inside the tile.
  assign scan_out    = '0;
  assign unused_test = ^{scan_in, test_mode};

  // ---- code decode
  // Codes are decoded ahead of the input register, so the bin loop sees a
  // registered select bit for each bin and no comparator.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_decode
    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      assign hit_even[lane][bin] = bin_valid & (bin_codes[8*lane +: 4] == 4'(bin));
      assign hit_odd[lane][bin]  = bin_valid & (bin_codes[8*lane+4 +: 4] == 4'(bin));
    end
  end

  // ---- activation pair sum
  assign act_sum = {bin_act_even[7], bin_act_even} + {bin_act_odd[7], bin_act_odd};

  // ---- tile reset register
  // The reset port has only the spine-port budget of half a period left,
  // too little to reach every flip-flop and clock-gate enable of the tile,
  // so it is registered once more here. The tile enters and leaves reset
  // one cycle after its spine tap, while no input is valid.
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // ---- input registers
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      bin_valid_q    <= 1'b0;
      hit_even_q     <= '0;
      hit_odd_q      <= '0;
      act_even_q     <= '0;
      act_odd_q      <= '0;
      act_sum_q      <= '0;
      swap_q         <= 1'b0;
      first_q        <= 1'b0;
      last_q         <= 1'b0;
      seed_q         <= 1'b0;
      table_valid_q  <= 1'b0;
      table_lane_q   <= '0;
      table_levels_q <= '0;
      table_scale_q  <= '0;
      weight_valid_q <= 1'b0;
      weight_lane_q  <= '0;
      weights_q      <= '0;
      step_valid_q   <= 1'b0;
      step_index_q   <= '0;
      step_first_q   <= 1'b0;
      step_last_q    <= 1'b0;
      step_act_q     <= '0;
      clear_q        <= 1'b0;
    end else begin
      bin_valid_q    <= bin_valid;
      hit_even_q     <= hit_even;
      hit_odd_q      <= hit_odd;
      act_even_q     <= bin_act_even;
      act_odd_q      <= bin_act_odd;
      act_sum_q      <= act_sum;
      swap_q         <= group_swap;
      first_q        <= group_first;
      last_q         <= group_last;
      seed_q         <= group_outlier_seed;
      table_valid_q  <= table_valid;
      table_lane_q   <= table_lane;
      table_levels_q <= table_levels;
      table_scale_q  <= table_scale;
      weight_valid_q <= outlier_weight_valid;
      weight_lane_q  <= outlier_weight_lane;
      weights_q      <= outlier_weights;
      step_valid_q   <= outlier_act_valid;
      step_index_q   <= outlier_act_index;
      step_first_q   <= outlier_act_index == 3'd0;
      step_last_q    <= outlier_act_index == 3'(OUTLIERS - 1);
      step_act_q     <= outlier_act;
      clear_q        <= clear;
    end
  end

  // ---- abort
  // An abort drops the swap and outlier step of its own cycle. The bins
  // clear on it regardless of the binning inputs.
  assign swap_step    = swap_q & ~clear_q;
  assign outlier_step = step_valid_q & ~clear_q;

  // ---- outlier sum stage
  // A step is summed only when it is slot 0 or follows a summed step, so the
  // rest of a sequence cut by an abort cannot leave a partial sum behind.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      sum_valid <= 1'b0;
      sum_index <= '0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= outlier_step & (step_first_q | sum_valid);
      sum_index <= step_index_q;
      sum_first <= step_first_q;
      sum_last  <= step_last_q;
    end
  end

  // ---- lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hayle_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_q),
      .scan_en      (scan_en),
      .clear        (clear_q),
      .hit_even     (hit_even_q[lane]),
      .hit_odd      (hit_odd_q[lane]),
      .act_even     (act_even_q),
      .act_odd      (act_odd_q),
      .act_sum      (act_sum_q),
      .swap         (swap_step),
      .table_write  (table_valid_q & (table_lane_q == 2'(lane))),
      .table_levels (table_levels_q),
      .table_scale  (table_scale_q),
      .weight_write (weight_valid_q & (weight_lane_q == 2'(lane))),
      .weights      (weights_q),
      .step_valid   (outlier_step),
      .step_first   (step_first_q),
      .step_act     (step_act_q),
      .sum_valid    (sum_valid),
      .sum_first    (sum_first),
      .sum_last     (sum_last),
      .drain_index  (drain_index),
      .drain_bin    (lane_bin[lane]),
      .drain_level  (lane_level[lane]),
      .drain_scale  (lane_scale[lane]),
      .seed_take    (seed_take[lane]),
      .seed_sum     (lane_seed[lane])
    );
  end

  // ---- drain
  hayle_drain u_drain (
    .clk          (clk),
    .rst_n        (reset_q),
    .clear        (clear_q),
    .swap         (swap_step),
    .first        (first_q),
    .last         (last_q),
    .seed         (seed_q),
    .drain_index  (drain_index),
    .lane_bin     (lane_bin),
    .lane_level   (lane_level),
    .lane_scale   (lane_scale),
    .lane_seed    (lane_seed),
    .seed_take    (seed_take),
    .result_valid (result_valid),
    .result_lane  (result_lane),
    .result_data  (result_data)
  );

  // ---- input rules
  // Outlier steps must run slot 0 to 7 in consecutive cycles, which the
  // sum stage register shows one cycle behind the input register. After an
  // abort the check waits for the next slot 0.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      steps_cut <= 1'b0;
    end else if (clear_q) begin
      steps_cut <= 1'b1;
    end else if (step_valid_q && step_first_q) begin
      steps_cut <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q && !clear_q) begin
      binning_in_swap: assert (!(bin_valid_q && swap_q));
      seed_without_first: assert (!(swap_q && seed_q && !first_q));
      step_out_of_order: assert (steps_cut || !step_valid_q || step_index_q == 3'd0
                                 || (sum_valid && sum_index == step_index_q - 3'd1));
      step_missing: assert (!sum_valid || sum_index == 3'(OUTLIERS - 1)
                            || (step_valid_q && step_index_q == sum_index + 3'd1));
    end
  end

endmodule
