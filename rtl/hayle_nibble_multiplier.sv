// ============================================================================
// hayle_nibble_multiplier.sv
// Signed operand times one four-bit digit
// ============================================================================
module hayle_nibble_multiplier #(
  parameter  int WIDTH         = 15,
  parameter  bit SIGNED_NIBBLE = 1'b0,
  localparam int PRODUCT_WIDTH = WIDTH + 4
) (
  input  logic [WIDTH-1:0]         multiplicand,
  input  logic [3:0]               nibble,
  output logic [PRODUCT_WIDTH-1:0] product
);

  logic [PRODUCT_WIDTH-1:0]        extended;
  logic [3:0][PRODUCT_WIDTH-1:0]   rows;
  logic [PRODUCT_WIDTH-1:0]        sum_first;
  logic [PRODUCT_WIDTH-1:0]        carry_first;
  logic [PRODUCT_WIDTH-1:0]        sum_second;
  logic [PRODUCT_WIDTH-1:0]        carry_second;

  assign extended = {{4{multiplicand[WIDTH-1]}}, multiplicand};

  // ---- partial products
  // A signed digit weighs its top bit -8. That row is inverted, and the +1
  // that completes the negation sits in the free low bit of row 1.
  for (genvar row = 0; row < 4; row++) begin : g_row
    if (SIGNED_NIBBLE && row == 3) begin : g_negative
      assign rows[row] = nibble[row] ? ~(extended << row) : '0;
    end else if (SIGNED_NIBBLE && row == 1) begin : g_correction
      assign rows[row] = (nibble[row] ? extended << row : '0) | PRODUCT_WIDTH'(nibble[3]);
    end else begin : g_positive
      assign rows[row] = nibble[row] ? extended << row : '0;
    end
  end

  // ---- carry-save reduction
  // The rows are compressed explicitly, since synthesis maps a sum of four
  // operands to a chain of adders that misses the period at SS.
  assign sum_first    = rows[0] ^ rows[1] ^ rows[2];
  assign carry_first  = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_second   = sum_first ^ carry_first ^ rows[3];
  assign carry_second = ((sum_first & carry_first) | (sum_first & rows[3]) | (carry_first & rows[3])) << 1;

  assign product = sum_second + carry_second;

endmodule
