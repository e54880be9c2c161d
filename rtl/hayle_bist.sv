// ============================================================================
// hayle_bist.sv
// March C- memory BIST over all nine SRAMs
// ============================================================================
module hayle_bist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic         stop,
  output logic         active,
  output logic         done,
  output logic [8:0]   failed,

  // ---- common drive to every SRAM wrapper
  output logic         bist_select,
  output logic         bist_enable,
  output logic         bist_write,
  output logic [7:0]   bist_address,
  output logic [127:0] bist_write_data,

  // ---- read data
  input  logic [511:0] code_read_data,
  input  logic [127:0] activation_read_data,
  input  logic [127:0] table_read_data,
  input  logic [127:0] partial_read_data
);

  // March C- runs six elements, one operation a cycle:
  //   0  up    w0
  //   1  up    r0 w1
  //   2  up    r1 w0
  //   3  down  r0 w1
  //   4  down  r1 w0
  //   5  up    r0
  // which is 10 x 256 = 2,560 cycles for every SRAM at once.

  logic       running;
  logic [2:0] element;
  logic       write_value;
  logic       last_operation;

  // ==========================================================================
  // Operation sequence
  // ==========================================================================

  logic       running_next;
  logic [2:0] element_next;
  logic [7:0] address_next;
  logic       write_next;
  logic       write_value_next;
  logic       last_next;
  logic       descending;
  logic       element_end;

  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign element_end = descending ? (bist_address == 8'd0) : (bist_address == 8'd255);

  always_comb begin
    running_next     = running;
    element_next     = element;
    address_next     = bist_address;
    write_next       = bist_write;
    write_value_next = write_value;
    last_next        = 1'b0;

    if (!running) begin
      if (start) begin
        running_next     = 1'b1;
        element_next     = 3'd0;
        address_next     = 8'd0;
        write_next       = 1'b1;
        write_value_next = 1'b0;
      end
    end else if (element == 3'd0) begin
      if (element_end) begin
        element_next = 3'd1;
        address_next = 8'd0;
        write_next   = 1'b0;
      end else begin
        address_next = bist_address + 8'd1;
      end
    end else if (element == 3'd5) begin
      if (element_end) begin
        running_next = 1'b0;
        write_next   = 1'b0;
      end else begin
        address_next = bist_address + 8'd1;
        last_next    = bist_address == 8'd254;
      end
    end else if (!bist_write) begin
      write_next       = 1'b1;
      write_value_next = element[0];
    end else if (element_end) begin
      element_next = element + 3'd1;
      write_next   = 1'b0;
      if (element == 3'd2 || element == 3'd3) begin
        address_next = 8'd255;
      end else begin
        address_next = 8'd0;
      end
    end else begin
      write_next = 1'b0;
      if (descending) begin
        address_next = bist_address - 8'd1;
      end else begin
        address_next = bist_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      running        <= 1'b0;
      element        <= 3'd0;
      bist_address   <= 8'd0;
      bist_write     <= 1'b0;
      write_value    <= 1'b0;
      last_operation <= 1'b0;
    end else begin
      running        <= running_next;
      element        <= element_next;
      bist_address   <= address_next;
      bist_write     <= write_next;
      write_value    <= write_value_next;
      last_operation <= last_next;
    end
  end

  assign bist_enable     = running;
  assign bist_write_data = {128{write_value}};

  // ==========================================================================
  // Read check
  // ==========================================================================

  // A read in cycle n returns its word in cycle n + 1. Every read is
  // compared, and each SRAM's mismatch is registered before it is added
  // into the result.
  logic       check_valid;
  logic       check_expect;
  logic       check_last;
  logic [8:0] mismatch;
  logic [8:0] mismatch_next;
  logic       mismatch_last;

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      check_valid  <= 1'b0;
      check_expect <= 1'b0;
      check_last   <= 1'b0;
    end else begin
      check_valid  <= running & ~bist_write;
      check_expect <= ~element[0];
      check_last   <= last_operation;
    end
  end

  // ---- compare against a solid background
  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      mismatch_next[sram] = |(code_read_data[128*sram +: 128] ^ {128{check_expect}});
    end
    mismatch_next[4] = |(activation_read_data ^ {128{check_expect}});
    mismatch_next[5] = |(table_read_data[63:0] ^ {64{check_expect}});
    mismatch_next[6] = |(table_read_data[127:64] ^ {64{check_expect}});
    mismatch_next[7] = |(partial_read_data[63:0] ^ {64{check_expect}});
    mismatch_next[8] = |(partial_read_data[127:64] ^ {64{check_expect}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      mismatch      <= '0;
      mismatch_last <= 1'b0;
    end else begin
      mismatch      <= check_valid ? mismatch_next : 9'd0;
      mismatch_last <= check_last;
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      active <= 1'b0;
      done   <= 1'b0;
    end else begin
      active <= (active | start) & ~mismatch_last;
      done   <= mismatch_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      failed <= '0;
    end else if (start & ~active) begin
      failed <= '0;
    end else begin
      failed <= failed | mismatch;
    end
  end

  assign bist_select = active;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && active));
      assert (!running || active);
    end
  end

endmodule
