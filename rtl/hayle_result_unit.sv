// ============================================================================
// hayle_result_unit.sv
// Strip results, partial sums and the result stream
// ============================================================================
module hayle_result_unit
  import hayle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic [127:0] m_res_tdata,
  output logic         m_res_tlast,

  input  logic         layer_start,
  input  logic [9:0]   layer_groups,
  input  logic [15:0]  layer_strips,
  input  logic         abort,

  input  logic [7:0]   tile_result_valid,
  input  logic [15:0]  tile_result_lane,
  input  logic [319:0] tile_result_data,

  output logic         result_credit,
  input  logic         result_claim,
  output logic         results_ended,

  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  output logic [127:0] bist_read_data
);

  // Three strip buffers, because a claim comes when the closing group
  // starts and its results land up to about 140 cycles later. With one
  // group a pass, three claims are then open at once.
  localparam int STRIP_BUFFERS = 3;
  localparam int BEAT_QUEUE    = 4;

  logic         config_clock;
  logic [9:0]   groups;
  logic [15:0]  strips;
  logic         starting;
  logic         clear;
  logic         running;
  logic         aborting;

  logic [7:0]   result_valid;
  logic [15:0]  result_lane;
  logic [319:0] result_data;
  logic         arrive;
  logic         arrive_done;
  logic [1:0]   arrive_buffer;
  logic [1:0]   arrive_lane;
  logic [2:0]   buffer_full;
  logic [79:0]  buffer_data [STRIP_BUFFERS];
  logic [79:0]  buffer_pair;

  logic [1:0]   claimed;
  logic [1:0]   unarrived;
  logic [1:0]   unissued;
  logic         free;

  logic         long_layer;
  logic [5:0]   passes_less;
  logic [15:0]  strip_left;
  logic [3:0]   row_strips_less;
  logic [15:0]  later_strips;
  logic [5:0]   pass_left;
  logic         first_pass;
  logic [3:0]   strip_index;
  logic         strip_last;
  logic         pass_last;
  logic         later_none;
  logic         later_many;
  logic [15:0]  next_strip_left;
  logic [3:0]   next_row_strips_less;
  logic [15:0]  next_later_strips;
  logic [5:0]   next_pass_left;
  logic         next_first_pass;
  logic [3:0]   next_strip_index;
  logic         next_strip_last;
  logic         next_pass_last;
  logic         next_later_none;
  logic [1:0]   process_buffer;
  logic [3:0]   process_pair;
  logic         operation_read;
  logic         operation_write;
  logic         operation_emit;
  logic         final_pass;
  logic         issue_open;
  logic         issue;
  logic         pass_end;

  logic         stage1_valid;
  logic         stage1_read;
  logic         stage1_write;
  logic         stage1_emit;
  logic         stage1_last;
  logic [1:0]   stage1_buffer;
  logic [3:0]   stage1_pair;
  logic [7:0]   stage1_address;
  logic         stage2_valid;
  logic         stage2_read;
  logic         stage2_write;
  logic         stage2_emit;
  logic         stage2_last;
  logic [1:0]   stage2_buffer;
  logic [3:0]   stage2_pair;
  logic [7:0]   stage2_address;
  logic         stage3_valid;
  logic         stage3_write;
  logic         stage3_emit;
  logic         stage3_last;
  logic [7:0]   stage3_address;
  logic         stage4_valid;
  logic         stage4_emit;
  logic         stage4_last;

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [79:0]  memory_read_data;
  logic [79:0]  partial;
  logic [79:0]  pair;
  logic [79:0]  sum;

  logic [2:0]   emit_pending;
  logic         beat_room;
  logic         beat_valid;
  logic         beat_ready;
  logic [80:0]  beat_data;

  logic         out_valid;
  logic [79:0]  out_data;
  logic         out_last;
  logic         out_free;
  logic         load_beat;
  logic         load_close;
  logic         packet_started;
  logic         packet_closed;
  logic         finish;

  // ---- layer configuration
  hayle_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (layer_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      groups     <= 10'd1;
      strips     <= 16'd1;
      long_layer <= 1'b0;
    end else begin
      groups     <= layer_groups;
      strips     <= layer_strips;
      long_layer <= (layer_groups[9:6] != 4'd0) | (layer_groups[5] & (layer_groups[4:0] != 5'd0));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= layer_start;
    end
  end

  assign clear = layer_start | abort;

  // ==========================================================================
  // Tile results
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 8'd0;
      result_lane  <= 16'd0;
      result_data  <= '0;
    end else begin
      result_valid <= tile_result_valid;
      result_lane  <= tile_result_lane;
      result_data  <= tile_result_data;
    end
  end

  // ---- arrival
  // All eight tiles report in the same cycles, lane 0 first, so tile 0
  // stands for the rest.
  assign arrive      = running & ~aborting & ~abort & result_valid[0];
  assign arrive_done = arrive & (result_lane[1:0] == 2'd3);

  for (genvar b = 0; b < STRIP_BUFFERS; b++) begin : g_buffer
    hayle_strip_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (arrive & (arrive_buffer == 2'(b))),
      .write_lane (result_lane[1:0]),
      .write_data (result_data),
      .read       (issue & (process_buffer == 2'(b))),
      .read_pair  (process_pair),
      .read_data  (buffer_data[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_buffer <= 2'd0;
      arrive_lane   <= 2'd0;
    end else if (clear) begin
      arrive_buffer <= 2'd0;
      arrive_lane   <= 2'd0;
    end else if (arrive) begin
      arrive_lane <= arrive_lane + 2'd1;
      if (arrive_done) begin
        arrive_buffer <= (arrive_buffer == 2'(STRIP_BUFFERS - 1)) ? 2'd0 : arrive_buffer + 2'd1;
      end
    end
  end

  // ---- credits
  assign free = stage2_valid & (stage2_pair == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed       <= 2'd0;
      unarrived     <= 2'd0;
      unissued      <= 2'd0;
      buffer_full   <= 3'd0;
      result_credit <= 1'b1;
    end else if (clear) begin
      claimed       <= 2'd0;
      unarrived     <= 2'd0;
      unissued      <= 2'd0;
      buffer_full   <= 3'd0;
      result_credit <= 1'b1;
    end else begin
      claimed       <= claimed + 2'(result_claim) - 2'(free);
      unarrived     <= unarrived + 2'(result_claim) - 2'(arrive_done);
      unissued      <= unissued + 2'(arrive_done) - 2'(issue & (process_pair == 4'd15));
      result_credit <= (claimed + 2'(result_claim) - 2'(free)) != 2'(STRIP_BUFFERS);
      for (int b = 0; b < STRIP_BUFFERS; b++) begin
        if (arrive_done && arrive_buffer == 2'(b)) begin
          buffer_full[b] <= 1'b1;
        end else if (free && stage2_buffer == 2'(b)) begin
          buffer_full[b] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Layer order
  // ==========================================================================

  // Short layers emit every strip pass. Long layers write partials in the
  // first pass, add and write back in the middle passes, and add and emit
  // in the last pass.
  assign passes_less     = groups[9:4] - {5'd0, groups[3:0] == 4'd0};
  assign operation_read  = long_layer & ~first_pass;
  assign operation_write = long_layer & ~pass_last;
  assign operation_emit  = ~long_layer | pass_last;
  assign final_pass      = strip_last & pass_last & later_none;

  // A read is held back when a write takes the memory in the same cycle.
  assign issue_open = running & ~aborting
                    & (unissued != 2'd0)
                    & ~(operation_read & stage3_valid & stage3_write)
                    & ~(operation_emit & (emit_pending == 3'(BEAT_QUEUE)));
  assign issue      = issue_open & ~abort;
  assign pass_end   = issue_open & (process_pair == 4'd15);

  // ---- position after a strip pass
  // The zero tests of the counters are kept as flags, so that the issue
  // only enables a position that is formed from flops. The position
  // ignores abort, because an aborted layer is set up again from its
  // start, and the late abort input then stays out of these counters.
  assign later_many = (later_strips > 16'd16);

  always_comb begin
    next_strip_left      = strip_left;
    next_row_strips_less = row_strips_less;
    next_later_strips    = later_strips;
    next_pass_left       = pass_left;
    next_first_pass      = first_pass;
    next_strip_index     = strip_index;
    next_strip_last      = strip_last;
    next_pass_last       = pass_last;
    next_later_none      = later_none;
    if (!strip_last) begin
      next_strip_left  = strip_left - 16'd1;
      next_strip_index = strip_index + 4'd1;
      next_strip_last  = (strip_left == 16'd1);
    end else if (!pass_last) begin
      next_pass_left   = pass_left - 6'd1;
      next_first_pass  = 1'b0;
      next_strip_left  = {12'd0, row_strips_less};
      next_strip_index = 4'd0;
      next_strip_last  = (row_strips_less == 4'd0);
      next_pass_last   = (pass_left == 6'd1);
    end else if (!later_none) begin
      next_strip_left      = later_many ? 16'd15 : later_strips - 16'd1;
      next_row_strips_less = later_many ? 4'd15 : later_strips[3:0] - 4'd1;
      next_later_strips    = later_many ? later_strips - 16'd16 : 16'd0;
      next_pass_left       = passes_less;
      next_first_pass      = 1'b1;
      next_strip_index     = 4'd0;
      next_strip_last      = (later_strips == 16'd1);
      next_pass_last       = (passes_less == 6'd0);
      next_later_none      = ~later_many;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_left      <= 16'd0;
      row_strips_less <= 4'd0;
      later_strips    <= 16'd0;
      pass_left       <= 6'd0;
      first_pass      <= 1'b1;
      strip_index     <= 4'd0;
      strip_last      <= 1'b1;
      pass_last       <= 1'b1;
      later_none      <= 1'b1;
    end else if (starting) begin
      first_pass  <= 1'b1;
      strip_index <= 4'd0;
      strip_last  <= (strips == 16'd1);
      if (long_layer) begin
        strip_left      <= (strips > 16'd16) ? 16'd15 : strips - 16'd1;
        row_strips_less <= (strips > 16'd16) ? 4'd15 : strips[3:0] - 4'd1;
        later_strips    <= (strips > 16'd16) ? strips - 16'd16 : 16'd0;
        pass_left       <= passes_less;
        pass_last       <= (passes_less == 6'd0);
        later_none      <= (strips <= 16'd16);
      end else begin
        strip_left      <= strips - 16'd1;
        row_strips_less <= 4'd0;
        later_strips    <= 16'd0;
        pass_left       <= 6'd0;
        pass_last       <= 1'b1;
        later_none      <= 1'b1;
      end
    end else if (pass_end) begin
      strip_left      <= next_strip_left;
      row_strips_less <= next_row_strips_less;
      later_strips    <= next_later_strips;
      pass_left       <= next_pass_left;
      first_pass      <= next_first_pass;
      strip_index     <= next_strip_index;
      strip_last      <= next_strip_last;
      pass_last       <= next_pass_last;
      later_none      <= next_later_none;
    end
  end

  // ---- pair and buffer being issued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      process_buffer <= 2'd0;
      process_pair   <= 4'd0;
    end else if (starting | clear) begin
      process_buffer <= 2'd0;
      process_pair   <= 4'd0;
    end else if (issue) begin
      process_pair <= process_pair + 4'd1;
      if (process_pair == 4'd15) begin
        process_buffer <= (process_buffer == 2'(STRIP_BUFFERS - 1)) ? 2'd0 : process_buffer + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Pipeline
  // ==========================================================================

  // ---- issue and memory read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid   <= 1'b0;
      stage1_read    <= 1'b0;
      stage1_write   <= 1'b0;
      stage1_emit    <= 1'b0;
      stage1_last    <= 1'b0;
      stage1_buffer  <= 2'd0;
      stage1_pair    <= 4'd0;
      stage1_address <= 8'd0;
    end else begin
      stage1_valid   <= issue;
      stage1_read    <= operation_read;
      stage1_write   <= operation_write;
      stage1_emit    <= operation_emit;
      stage1_last    <= operation_emit & final_pass & (process_pair == 4'd15);
      stage1_buffer  <= process_buffer;
      stage1_pair    <= process_pair;
      stage1_address <= {strip_index, process_pair};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid   <= 1'b0;
      stage2_read    <= 1'b0;
      stage2_write   <= 1'b0;
      stage2_emit    <= 1'b0;
      stage2_last    <= 1'b0;
      stage2_buffer  <= 2'd0;
      stage2_pair    <= 4'd0;
      stage2_address <= 8'd0;
    end else begin
      stage2_valid   <= stage1_valid & ~clear;
      stage2_read    <= stage1_read;
      stage2_write   <= stage1_write;
      stage2_emit    <= stage1_emit;
      stage2_last    <= stage1_last;
      stage2_buffer  <= stage1_buffer;
      stage2_pair    <= stage1_pair;
      stage2_address <= stage1_address;
    end
  end

  // ---- partial and buffer pair
  // Each buffer registers its selected pair one stage after the issue and
  // holds zero otherwise, so the buffers are merged with a plain OR here.
  always_comb begin
    buffer_pair = '0;
    for (int b = 0; b < STRIP_BUFFERS; b++) begin
      buffer_pair = buffer_pair | buffer_data[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial        <= '0;
      pair           <= '0;
      stage3_valid   <= 1'b0;
      stage3_write   <= 1'b0;
      stage3_emit    <= 1'b0;
      stage3_last    <= 1'b0;
      stage3_address <= 8'd0;
    end else begin
      stage3_valid   <= stage2_valid & ~clear;
      stage3_write   <= stage2_write;
      stage3_emit    <= stage2_emit;
      stage3_last    <= stage2_last;
      stage3_address <= stage2_address;
      if (stage2_valid) begin
        partial <= stage2_read ? memory_read_data : 80'd0;
        pair    <= buffer_pair;
      end
    end
  end

  // ---- add
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum          <= '0;
      stage4_valid <= 1'b0;
      stage4_emit  <= 1'b0;
      stage4_last  <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid & ~clear;
      stage4_emit  <= stage3_emit;
      stage4_last  <= stage3_last;
      if (stage3_valid) begin
        sum[39:0]  <= partial[39:0] + pair[39:0];
        sum[79:40] <= partial[79:40] + pair[79:40];
      end
    end
  end

  // ---- memory command
  // Reads are issued from the process counters and writes from the add
  // stage, which the issue check keeps apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= 8'd0;
    end else if (issue & operation_read) begin
      memory_enable  <= 1'b1;
      memory_write   <= 1'b0;
      memory_address <= {strip_index, process_pair};
    end else if (stage3_valid & stage3_write & ~clear) begin
      memory_enable  <= 1'b1;
      memory_write   <= 1'b1;
      memory_address <= stage3_address;
    end else begin
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
    end
  end

  hayle_partial_memory u_partial (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (memory_enable),
    .write           (memory_write),
    .address         (memory_address),
    .write_data      (sum),
    .read_data       (memory_read_data),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (bist_read_data)
  );

  // ==========================================================================
  // Result stream
  // ==========================================================================

  // ---- beat queue
  // Every emitting issue reserves a queue entry, so the pipeline never
  // has to stop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_pending <= 3'd0;
    end else if (clear) begin
      emit_pending <= 3'd0;
    end else begin
      emit_pending <= emit_pending + 3'(issue & operation_emit) - 3'(load_beat);
    end
  end

  hayle_queue #(
    .WIDTH (81),
    .DEPTH (BEAT_QUEUE)
  ) u_beat_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (clear),
    .push_valid (stage4_valid & stage4_emit),
    .push_ready (beat_room),
    .push_data  ({stage4_last, sum}),
    .pop_valid  (beat_valid),
    .pop_ready  (beat_ready),
    .pop_data   (beat_data)
  );

  // ---- output register
  // A beat that is shown stays until it is taken, through an abort too.
  assign out_free   = ~out_valid | m_res_tready;
  assign load_beat  = out_free & beat_valid & ~aborting & ~abort;
  assign load_close = out_free & aborting & packet_started & ~packet_closed;
  assign beat_ready = load_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
      out_last  <= 1'b0;
    end else if (load_beat) begin
      out_valid <= 1'b1;
      out_data  <= beat_data[79:0];
      out_last  <= beat_data[80];
    end else if (load_close) begin
      out_valid <= 1'b1;
      out_data  <= '0;
      out_last  <= 1'b1;
    end else if (out_free) begin
      out_valid <= 1'b0;
    end
  end

  assign m_res_tvalid = out_valid & rst_n;
  assign m_res_tlast  = out_last;
  assign m_res_tdata  = {{24{out_data[79]}}, out_data[79:40], {24{out_data[39]}}, out_data[39:0]};

  // ---- packet and layer state
  assign finish = running
                & ((out_valid & m_res_tready & out_last)
                 | (aborting & ~out_valid & (packet_closed | ~packet_started)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running        <= 1'b0;
      aborting       <= 1'b0;
      packet_started <= 1'b0;
      packet_closed  <= 1'b0;
    end else if (layer_start) begin
      running        <= 1'b1;
      aborting       <= 1'b0;
      packet_started <= 1'b0;
      packet_closed  <= 1'b0;
    end else begin
      if (finish) begin
        running  <= 1'b0;
        aborting <= 1'b0;
      end else if (abort & running) begin
        aborting <= 1'b1;
      end
      if (load_beat) begin
        packet_started <= 1'b1;
      end
      if ((load_beat & beat_data[80]) | load_close) begin
        packet_closed <= 1'b1;
      end
    end
  end

  assign results_ended = ~running;

  // ---- checks
  // Results come only for claimed strip passes, into a free buffer, with
  // all eight tiles in step and lanes in order. Only the buffer being
  // read may show a pair, and the counter flags follow their counters.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!result_claim || result_credit);
      assert (!arrive || unarrived != 2'd0);
      assert (!arrive || !buffer_full[arrive_buffer]);
      assert (!arrive || result_lane[1:0] == arrive_lane);
      assert (result_valid == 8'd0 || result_valid == 8'hff);
      assert (!(stage4_valid && stage4_emit) || beat_room);
      assert (!arrive || result_lane == {8{result_lane[1:0]}});
      for (int b = 0; b < STRIP_BUFFERS; b++) begin
        assert (!stage2_valid || stage2_buffer == 2'(b) || buffer_data[b] == '0);
      end
      assert (strip_last == (strip_left == 16'd0));
      assert (pass_last == (pass_left == 6'd0));
      assert (later_none == (later_strips == 16'd0));
      assert (!(layer_start && running));
    end
  end

endmodule
