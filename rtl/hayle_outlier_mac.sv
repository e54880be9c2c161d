// ============================================================================
// hayle_outlier_mac.sv
// Outlier weights, multiply-accumulate and two-entry sum hold
// ============================================================================
module hayle_outlier_mac
  import hayle_pkg::*;
#(
  localparam int OUTLIER_SUM_WIDTH = 16 + $clog2(OUTLIERS),
  localparam int PART_WIDTH        = 12
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         clear,

  input  logic                         weight_write,
  input  logic [OUTLIERS-1:0][7:0]     weights,

  input  logic                         step_valid,
  input  logic                         step_first,
  input  logic [7:0]                   step_act,
  input  logic                         sum_valid,
  input  logic                         sum_first,
  input  logic                         sum_last,

  input  logic                         seed_take,
  output logic [OUTLIER_SUM_WIDTH-1:0] seed_sum
);

  logic                                 shadow_clk;
  logic                                 shadow_load;
  logic [OUTLIERS-1:0][7:0]             shadow_weights;
  logic                                 active_clk;
  logic                                 active_load;
  logic [OUTLIERS-2:0][7:0]             active_weights;
  logic [7:0]                           step_weight;
  logic [PART_WIDTH-1:0]                low_next;
  logic [PART_WIDTH-1:0]                high_next;
  logic [PART_WIDTH-1:0]                product_low;
  logic [PART_WIDTH-1:0]                product_high;
  logic                                 hold_clk;
  logic                                 hold_load;
  logic [1:0][OUTLIER_SUM_WIDTH-1:0]    held_sums;
  logic [OUTLIER_SUM_WIDTH-1:0]         sum_base;
  logic [OUTLIER_SUM_WIDTH-1:0]         low_term;
  logic [OUTLIER_SUM_WIDTH-1:0]         high_term;
  logic [OUTLIER_SUM_WIDTH-1:0]         sum_partial;
  logic [OUTLIER_SUM_WIDTH-1:0]         carry_partial;
  logic [OUTLIER_SUM_WIDTH-1:0]         sum_next;
  logic                                 take_oldest;
  logic                                 take_newest;
  logic                                 move_newest;
  logic                                 newest_held;
  logic                                 oldest_held;

  // ---- shadow weights
  assign shadow_load = weight_write | ~rst_n;

  hayle_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_weights <= '0;
    end else begin
      shadow_weights <= weights;
    end
  end

  // ---- active weights
  // Slot 0 takes its weight from the shadow side and copies slots 1 to 7.
  // Each later step shifts the copy down, so the weight of the next slot is
  // always in entry 0 and no slot multiplexer sits before the multiply.
  assign active_load = step_valid | ~rst_n;

  hayle_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_weights <= '0;
    end else if (step_first) begin
      active_weights <= shadow_weights[OUTLIERS-1:1];
    end else begin
      active_weights <= {8'd0, active_weights[OUTLIERS-2:1]};
    end
  end

  // ---- product
  assign step_weight = step_first ? shadow_weights[0] : active_weights[0];

  hayle_nibble_multiplier #(
    .WIDTH         (8),
    .SIGNED_NIBBLE (1'b0)
  ) u_low (
    .multiplicand (step_weight),
    .nibble       (step_act[3:0]),
    .product      (low_next)
  );

  hayle_nibble_multiplier #(
    .WIDTH         (8),
    .SIGNED_NIBBLE (1'b1)
  ) u_high (
    .multiplicand (step_weight),
    .nibble       (step_act[7:4]),
    .product      (high_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_low  <= '0;
      product_high <= '0;
    end else begin
      product_low  <= low_next;
      product_high <= high_next;
    end
  end

  // ---- accumulate
  // The sum being formed is always in entry 0, so the adder needs no slot
  // multiplexer. Slot 0 moves an untaken sum from entry 0 to entry 1.
  assign sum_base      = sum_first ? '0 : held_sums[0];
  assign low_term      = {{(OUTLIER_SUM_WIDTH - PART_WIDTH){product_low[PART_WIDTH-1]}}, product_low};
  assign high_term     = {{(OUTLIER_SUM_WIDTH - PART_WIDTH - 4){product_high[PART_WIDTH-1]}}, product_high, 4'd0};
  assign sum_partial   = sum_base ^ low_term ^ high_term;
  assign carry_partial = ((sum_base & low_term) | (sum_base & high_term) | (low_term & high_term)) << 1;
  assign sum_next      = sum_partial + carry_partial;

  // ---- sum hold
  assign take_oldest = seed_take & oldest_held;
  assign take_newest = seed_take & ~oldest_held;
  assign move_newest = sum_valid & sum_first & newest_held & ~take_newest;
  assign hold_load   = sum_valid | clear | ~rst_n;

  hayle_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      held_sums <= '0;
    end else if (clear) begin
      held_sums <= '0;
    end else begin
      held_sums[0] <= sum_next;
      if (move_newest) begin
        held_sums[1] <= held_sums[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newest_held <= 1'b0;
      oldest_held <= 1'b0;
    end else if (clear) begin
      newest_held <= 1'b0;
      oldest_held <= 1'b0;
    end else begin
      newest_held <= (newest_held & ~take_newest & ~(sum_valid & sum_first)) | (sum_valid & sum_last);
      oldest_held <= (oldest_held & ~take_oldest) | move_newest;
    end
  end

  assign seed_sum = oldest_held ? held_sums[1] : held_sums[0];

  // ---- hold rules
  // A new sum needs entry 1 free for the sum it displaces, unless that sum
  // is taken in the same cycle.
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      seed_without_sum: assert (!seed_take || oldest_held || newest_held);
      hold_overrun: assert (!(sum_valid && sum_first) || !oldest_held || take_oldest || !newest_held);
    end
  end

endmodule
