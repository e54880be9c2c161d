// ============================================================================
// hayle_lane.sv
// Bins, drain bank, tables and outliers of one lane
// ============================================================================
module hayle_lane
  import hayle_pkg::*;
#(
  localparam int OUTLIER_SUM_WIDTH = 16 + $clog2(OUTLIERS)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         clear,

  input  logic [BINS-1:0]              hit_even,
  input  logic [BINS-1:0]              hit_odd,
  input  logic [7:0]                   act_even,
  input  logic [7:0]                   act_odd,
  input  logic [8:0]                   act_sum,
  input  logic                         swap,

  input  logic                         table_write,
  input  logic [BINS-1:0][7:0]         table_levels,
  input  logic [2:0]                   table_scale,

  input  logic                         weight_write,
  input  logic [OUTLIERS-1:0][7:0]     weights,
  input  logic                         step_valid,
  input  logic                         step_first,
  input  logic [7:0]                   step_act,
  input  logic                         sum_valid,
  input  logic                         sum_first,
  input  logic                         sum_last,

  input  logic [3:0]                   drain_index,
  output logic [BIN_WIDTH-1:0]         drain_bin,
  output logic [7:0]                   drain_level,
  output logic [2:0]                   drain_scale,

  input  logic                         seed_take,
  output logic [OUTLIER_SUM_WIDTH-1:0] seed_sum
);

  logic [BIN_WIDTH-1:0]                 even_term;
  logic [BIN_WIDTH-1:0]                 odd_term;
  logic [BIN_WIDTH-1:0]                 pair_term;
  logic [BINS-1:0][BIN_WIDTH-1:0]       addends;
  logic [BINS-1:0][BIN_WIDTH-1:0]       bin_sums;
  logic                                 drain_clk;
  logic                                 drain_load;
  logic [BINS-1:0][BIN_WIDTH-1:0]       drain_bank;
  logic                                 shadow_clk;
  logic                                 shadow_load;
  logic [BINS-1:0][7:0]                 shadow_levels;
  logic [2:0]                           shadow_scale;
  logic                                 active_clk;
  logic                                 active_load;
  logic [BINS-1:0][7:0]                 active_levels;
  logic [2:0]                           active_scale;

  // ---- bin addends
  assign even_term = {{(BIN_WIDTH - 8){act_even[7]}}, act_even};
  assign odd_term  = {{(BIN_WIDTH - 8){act_odd[7]}}, act_odd};
  assign pair_term = {{(BIN_WIDTH - 9){act_sum[8]}}, act_sum};

  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      case ({hit_odd[bin], hit_even[bin]})
        2'b01:   addends[bin] = even_term;
        2'b10:   addends[bin] = odd_term;
        2'b11:   addends[bin] = pair_term;
        default: addends[bin] = '0;
      endcase
    end
  end

  // ---- bins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_sums <= '0;
    end else if (clear || swap) begin
      bin_sums <= '0;
    end else begin
      for (int bin = 0; bin < BINS; bin++) begin
        bin_sums[bin] <= bin_sums[bin] + addends[bin];
      end
    end
  end

  // ---- drain bank
  assign drain_load = swap | clear | ~rst_n;

  hayle_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (drain_load),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain_bank <= '0;
    end else if (clear) begin
      drain_bank <= '0;
    end else begin
      drain_bank <= bin_sums;
    end
  end

  // ---- shadow table
  assign shadow_load = table_write | ~rst_n;

  hayle_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_levels <= '0;
      shadow_scale  <= '0;
    end else begin
      shadow_levels <= table_levels;
      shadow_scale  <= table_scale;
    end
  end

  // ---- active table
  assign active_load = swap | ~rst_n;

  hayle_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_levels <= '0;
      active_scale  <= '0;
    end else begin
      active_levels <= shadow_levels;
      active_scale  <= shadow_scale;
    end
  end

  // ---- drain select
  assign drain_bin   = drain_bank[drain_index];
  assign drain_level = active_levels[drain_index];
  assign drain_scale = active_scale;

  // ---- outliers
  hayle_outlier_mac u_outlier (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .weight_write (weight_write),
    .weights      (weights),
    .step_valid   (step_valid),
    .step_first   (step_first),
    .step_act     (step_act),
    .sum_valid    (sum_valid),
    .sum_first    (sum_first),
    .sum_last     (sum_last),
    .seed_take    (seed_take),
    .seed_sum     (seed_sum)
  );

endmodule
