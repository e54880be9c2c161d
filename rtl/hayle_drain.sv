// ============================================================================
// hayle_drain.sv
// Bin drain, dequantizing multiply and lane accumulators
// ============================================================================
module hayle_drain
  import hayle_pkg::*;
#(
  localparam int OUTLIER_SUM_WIDTH = 16 + $clog2(OUTLIERS),
  localparam int LANE_BITS         = $clog2(LANES),
  localparam int PART_WIDTH        = BIN_WIDTH + 4,
  localparam int PRODUCT_WIDTH     = BIN_WIDTH + 8,
  localparam int TERM_WIDTH        = PRODUCT_WIDTH + 7
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   clear,

  input  logic                                   swap,
  input  logic                                   first,
  input  logic                                   last,
  input  logic                                   seed,

  output logic [3:0]                             drain_index,
  input  logic [LANES-1:0][BIN_WIDTH-1:0]        lane_bin,
  input  logic [LANES-1:0][7:0]                  lane_level,
  input  logic [LANES-1:0][2:0]                  lane_scale,
  input  logic [LANES-1:0][OUTLIER_SUM_WIDTH-1:0] lane_seed,
  output logic [LANES-1:0]                       seed_take,

  output logic                                   result_valid,
  output logic [LANE_BITS-1:0]                   result_lane,
  output logic [ACC_WIDTH-1:0]                   result_data
);

  logic                                 active;
  logic [LANE_BITS-1:0]                 lane_count;
  logic [3:0]                           bin_count;
  logic                                 last_lane;
  logic                                 last_product;
  logic                                 group_first;
  logic                                 group_last;
  logic                                 group_seed;

  logic                                 select_valid;
  logic [LANE_BITS-1:0]                 select_lane;
  logic [BIN_WIDTH-1:0]                 select_bin;
  logic [7:0]                           select_level;
  logic [2:0]                           select_scale;
  logic                                 select_first;
  logic                                 select_last;
  logic                                 select_seed;

  logic                                 product_valid;
  logic [LANE_BITS-1:0]                 product_lane;
  logic [PART_WIDTH-1:0]                low_next;
  logic [PART_WIDTH-1:0]                high_next;
  logic [PART_WIDTH-1:0]                product_low;
  logic [PART_WIDTH-1:0]                product_high;
  logic [PRODUCT_WIDTH-1:0]             product;
  logic [2:0]                           product_scale;
  logic                                 product_first;
  logic                                 product_last;
  logic                                 product_seed;

  logic                                 term_valid;
  logic [LANE_BITS-1:0]                 term_lane;
  logic [TERM_WIDTH-1:0]                term_next;
  logic [TERM_WIDTH-1:0]                term;
  logic                                 term_last;

  logic [LANES-1:0][ACC_WIDTH-1:0]      accumulators;
  logic [OUTLIER_SUM_WIDTH-1:0]         seed_sum;
  logic [ACC_WIDTH-1:0]                 seed_value;
  logic [ACC_WIDTH-1:0]                 ring_next;
  logic [ACC_WIDTH-1:0]                 next_head;
  logic [ACC_WIDTH-1:0]                 total;

  // ---- product order
  // Products are lane-interleaved (bin 0 of lanes 0 to 3, then bin 1), so
  // the last products of the lanes, and their results, come in consecutive
  // cycles.
  assign last_lane    = lane_count == LANE_BITS'(LANES - 1);
  assign last_product = last_lane & (bin_count == 4'(BINS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      lane_count  <= '0;
      bin_count   <= '0;
      group_first <= 1'b0;
      group_last  <= 1'b0;
      group_seed  <= 1'b0;
    end else if (clear) begin
      active      <= 1'b0;
      lane_count  <= '0;
      bin_count   <= '0;
      group_first <= 1'b0;
      group_last  <= 1'b0;
      group_seed  <= 1'b0;
    end else if (swap) begin
      active      <= 1'b1;
      lane_count  <= '0;
      bin_count   <= '0;
      group_first <= first;
      group_last  <= last;
      group_seed  <= first & seed;
    end else if (active) begin
      active      <= ~last_product;
      lane_count  <= last_lane ? '0 : lane_count + 1'b1;
      bin_count   <= last_lane ? bin_count + 4'd1 : bin_count;
    end
  end

  assign drain_index = bin_count;

  // ---- select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_lane  <= '0;
      select_bin   <= '0;
      select_level <= '0;
      select_scale <= '0;
      select_first <= 1'b0;
      select_last  <= 1'b0;
      select_seed  <= 1'b0;
    end else begin
      select_valid <= active & ~clear;
      select_lane  <= lane_count;
      select_bin   <= lane_bin[lane_count];
      select_level <= lane_level[lane_count];
      select_scale <= lane_scale[lane_count];
      select_first <= group_first & (bin_count == 4'd0);
      select_last  <= group_last & (bin_count == 4'(BINS - 1));
      select_seed  <= group_seed;
    end
  end

  // ---- multiply
  // The level is split into two digits whose products are added in the
  // next stage, to keep the multiply within the period at SS.
  hayle_nibble_multiplier #(
    .WIDTH         (BIN_WIDTH),
    .SIGNED_NIBBLE (1'b0)
  ) u_low (
    .multiplicand (select_bin),
    .nibble       (select_level[3:0]),
    .product      (low_next)
  );

  hayle_nibble_multiplier #(
    .WIDTH         (BIN_WIDTH),
    .SIGNED_NIBBLE (1'b1)
  ) u_high (
    .multiplicand (select_bin),
    .nibble       (select_level[7:4]),
    .product      (high_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_lane  <= '0;
      product_low   <= '0;
      product_high  <= '0;
      product_scale <= '0;
      product_first <= 1'b0;
      product_last  <= 1'b0;
      product_seed  <= 1'b0;
    end else begin
      product_valid <= select_valid & ~clear;
      product_lane  <= select_lane;
      product_low   <= low_next;
      product_high  <= high_next;
      product_scale <= select_scale;
      product_first <= select_first;
      product_last  <= select_last;
      product_seed  <= select_seed;
    end
  end

  // ---- scale
  assign product   = {{(PRODUCT_WIDTH - PART_WIDTH){product_low[PART_WIDTH-1]}}, product_low}
                   + {product_high, 4'd0};
  assign term_next = {{(TERM_WIDTH - PRODUCT_WIDTH){product[PRODUCT_WIDTH-1]}}, product} << product_scale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_lane  <= '0;
      term       <= '0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= product_valid & ~clear;
      term_lane  <= product_lane;
      term       <= term_next;
      term_last  <= product_last;
    end
  end

  // ---- accumulate
  // The lane accumulators form a ring that turns once per product. Products
  // come in lane order and every group has a multiple of LANES of them, so
  // entry 0 always belongs to the product in the term register and no lane
  // multiplexer sits in the adder path.
  assign total = accumulators[0] + {{(ACC_WIDTH - TERM_WIDTH){term[TERM_WIDTH-1]}}, term};

  // ---- seed
  // The first product of a strip pass finds its seed already in entry 0.
  // It is written one stage early, over the entry that comes to the head
  // next, which holds a finished result by then. The first products of a
  // pass follow a drain bubble, so the term register holds either that
  // bubble or the previous lane's first product.
  assign seed_sum   = lane_seed[product_lane];
  assign seed_value = product_seed ? {{(ACC_WIDTH - OUTLIER_SUM_WIDTH){seed_sum[OUTLIER_SUM_WIDTH-1]}}, seed_sum} : '0;

  assign ring_next = term_valid ? accumulators[1] : accumulators[0];
  assign next_head = (product_valid && product_first) ? seed_value : ring_next;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_seed
    assign seed_take[lane] = product_valid & product_first & product_seed & (product_lane == LANE_BITS'(lane));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulators <= '0;
    end else if (clear) begin
      accumulators <= '0;
    end else begin
      accumulators[0] <= next_head;
      if (term_valid) begin
        accumulators[LANES-1:1] <= {total, accumulators[LANES-1:2]};
      end
    end
  end

  // ---- result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_lane  <= '0;
      result_data  <= '0;
    end else if (clear) begin
      result_valid <= 1'b0;
      result_lane  <= '0;
      result_data  <= '0;
    end else begin
      result_valid <= term_valid & term_last;
      if (term_valid && term_last) begin
        result_lane <= term_lane;
        result_data <= total;
      end
    end
  end

  // ---- drain rules
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      swap_during_drain: assert (!swap || !active);
      seed_out_of_line: assert (!(product_valid && product_first)
                                || (term_valid ? term_lane == product_lane - 1'b1 : product_lane == '0));
    end
  end

endmodule
