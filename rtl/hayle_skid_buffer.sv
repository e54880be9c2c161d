// ============================================================================
// hayle_skid_buffer.sv
// Stream input capture with two hold entries
// ============================================================================
module hayle_skid_buffer #(
  parameter int WIDTH      = 128,
  parameter int LEAD_WIDTH = 0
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
  logic             held;
  logic             show_captured;
  logic             bypass;
  logic             push;
  logic             pop;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_index;
  logic             read_index;
  logic [1:0]       entry_clock;
  logic [WIDTH-1:0] entries [2];
  logic             room_steady;
  logic             room_push;
  logic             room_pop;
  logic             room_taken;
  logic             room_kept;
  logic             room;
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
  // The owner drops a captured beat on a flush, so flush stays out of the
  // valid path.
  assign keep   = captured_valid & ~drop;
  assign bypass = ~held & keep & out_ready;
  assign push   = keep & ~bypass;
  assign pop    = held & out_ready;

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

  // The empty state is kept twice. The held flag steers the control and
  // the show_captured flag the wide data multiplexer, so the control does
  // not wait for the buffering of a net with a fanout of WIDTH.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count         <= 2'd0;
      held          <= 1'b0;
      show_captured <= 1'b1;
      write_index   <= 1'b0;
      read_index    <= 1'b0;
    end else begin
      count         <= count_next;
      held          <= (count_next != 2'd0);
      show_captured <= (count_next == 2'd0);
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
  localparam int BODY_WIDTH = WIDTH - LEAD_WIDTH;

  assign out_valid = held | keep;
  assign out_data[BODY_WIDTH-1:0] = show_captured ? captured_data[BODY_WIDTH-1:0]
                                                  : entries[read_index][BODY_WIDTH-1:0];

  // The owner decides out_ready on the top LEAD_WIDTH bits, so the head
  // entry's copy of them is kept in a small register of its own, and only
  // the held flag steers them.
  if (LEAD_WIDTH > 0) begin : g_lead
    logic [LEAD_WIDTH-1:0] head_lead;
    logic                  next_read_index;

    assign next_read_index = flush ? 1'b0 : read_index ^ pop;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_lead <= '0;
      end else if (push && write_index == next_read_index) begin
        head_lead <= captured_data[WIDTH-1:BODY_WIDTH];
      end else begin
        head_lead <= entries[next_read_index][WIDTH-1:BODY_WIDTH];
      end
    end

    assign out_data[WIDTH-1:BODY_WIDTH] = held ? head_lead : captured_data[WIDTH-1:BODY_WIDTH];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (head_lead == entries[read_index][WIDTH-1:BODY_WIDTH]);
      end
    end
  end

  // ---- ready
  // A beat may be on the port in this cycle and another in the next, and
  // neither can be refused, so ready needs room for both. A beat with
  // tlast drops ready at once, so that the owner decides on it before the
  // next beat is taken. This is the only path from the late inputs to
  // logic, three gates into one flop. The room after each move of the
  // hold count is formed from flops and the captured beat first, and the
  // late out_ready only picks one of them.
  assign room_steady = ~held | ((count == 2'd1) & ~ready);
  assign room_push   = ~held & ~ready;
  assign room_pop    = (count == 2'd1) | ((count == 2'd2) & ~ready);
  assign room_taken  = flush | ((held & ~keep) ? room_pop : room_steady);
  assign room_kept   = flush | (keep ? room_push : room_steady);
  assign room        = out_ready ? room_taken : room_kept;
  assign ready_next  = allow & room & ~(take & in_last);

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
      assert (!(flush && keep));
      assert (held == (count != 2'd0));
      assert (show_captured == (count == 2'd0));
    end
  end

endmodule
