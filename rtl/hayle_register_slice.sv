// ============================================================================
// hayle_register_slice.sv
// Full register slice: registered valid, data and ready
// ============================================================================
// The slice cuts a valid-ready link that is too long for one core cycle in
// both directions. The output register feeds the consumer, and a second
// register catches the beat that was already accepted when the consumer
// stalls, so that in_ready can be a flop and the link keeps full rate.
// A flush empties both registers and refuses the beat on the input.
module hayle_register_slice #(
  parameter int WIDTH = 130
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic             spare_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;
  logic             main_free;
  logic             take;
  logic             load_main;
  logic             load_spare;
  logic             main_clock;
  logic             spare_clock;

  assign in_ready  = ~spare_valid;
  assign take      = in_valid & in_ready & ~flush;
  assign main_free = ~main_valid | out_ready;

  // The output register loads from the spare register first, so that beats
  // leave in order, and from the input otherwise. The spare register loads
  // only when a beat is taken while the output register stays full.
  assign load_main  = main_free & (spare_valid | take);
  assign load_spare = ~main_free & take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (flush) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid  <= spare_valid | take;
        spare_valid <= 1'b0;
      end else if (take) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // ---- data registers
  hayle_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (!rst_n) begin
      main_data <= '0;
    end else begin
      main_data <= spare_valid ? spare_data : in_data;
    end
  end

  hayle_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    if (!rst_n) begin
      spare_data <= '0;
    end else begin
      spare_data <= in_data;
    end
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;

  // ---- checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(spare_valid && !main_valid));
      assert (!(load_spare && spare_valid));
    end
  end

endmodule
