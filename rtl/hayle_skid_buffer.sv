// ============================================================================
// hayle_skid_buffer.sv
// Stream input capture with two hold entries
// ============================================================================
module hayle_skid_buffer #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_last,

  output logic             captured_valid,
  output logic             captured_last,
  input  logic             drop,
  input  logic             flush,
  input  logic             allow,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             ready;
  logic [WIDTH-1:0] captured_data;
  logic             take;
  logic             keep;
  logic             hold_empty;
  logic             bypass;
  logic             push;
  logic             pop;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_index;
  logic             read_index;
  logic [1:0]       entry_clock;
  logic [WIDTH-1:0] entries [2];
  logic             ready_next;

  // ---- port
  assign in_ready = ready & rst_n;
  assign take     = in_valid & in_ready;

  // ---- capture stage
  // The inputs arrive late in the cycle, so they are sampled every cycle
  // with only the reset gate ahead of the flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured_valid <= 1'b0;
      captured_data  <= '0;
      captured_last  <= 1'b0;
    end else begin
      captured_valid <= take;
      captured_data  <= in_data;
      captured_last  <= in_last;
    end
  end

  // ---- hold entries
  assign keep       = captured_valid & ~drop & ~flush;
  assign hold_empty = (count == 2'd0);
  assign bypass     = hold_empty & keep & out_ready;
  assign push       = keep & ~bypass;
  assign pop        = ~hold_empty & out_ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] entry;

    hayle_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_index == 1'(i))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= captured_data;
      end
    end

    assign entries[i] = entry;
  end

  assign count_next = flush ? 2'd0 : count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 2'd0;
      write_index <= 1'b0;
      read_index  <= 1'b0;
    end else begin
      count <= count_next;
      if (flush) begin
        write_index <= 1'b0;
        read_index  <= 1'b0;
      end else begin
        if (push) begin
          write_index <= ~write_index;
        end
        if (pop) begin
          read_index <= ~read_index;
        end
      end
    end
  end

  // ---- consumer side
  assign out_valid = hold_empty ? keep : 1'b1;
  assign out_data  = hold_empty ? captured_data : entries[read_index];

  // ---- ready
  // A beat may be on the port in this cycle and another in the next, and
  // neither can be refused, so ready needs room for both. A beat with
  // tlast drops ready at once, so that the owner decides on it before the
  // next beat is taken. This is the only path from the late inputs to
  // logic, three gates into one flop.
  assign ready_next = allow
                    & ((count_next == 2'd0) | ((count_next == 2'd1) & ~ready))
                    & ~(take & in_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // ---- checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == 2'd2));
    end
  end

endmodule
