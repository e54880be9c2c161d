// ============================================================================
// hayle_ingest.sv
// Code and parameter stream ingest with record queues
// ============================================================================
module hayle_ingest
  import hayle_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_code_tvalid,
  output logic         s_code_tready,
  input  logic [255:0] s_code_tdata,
  input  logic         s_code_tlast,

  input  logic         s_param_tvalid,
  output logic         s_param_tready,
  input  logic [127:0] s_param_tdata,
  input  logic [1:0]   s_param_tuser,
  input  logic         s_param_tlast,

  input  logic         layer_start,
  input  logic [9:0]   layer_groups,
  input  logic [15:0]  layer_strips,
  input  logic [2:0]   layer_code_bits,
  input  logic [3:0]   layer_outlier_count,
  input  logic         abort,
  input  logic         hold,
  output logic         order_error,
  output logic         frame_error,
  output logic         inputs_ended,

  output logic         code_valid,
  input  logic         code_ready,
  output logic [255:0] code_data,

  output logic         activation_valid,
  input  logic         activation_ready,
  output logic [127:0] activation_data,

  output logic         table_valid,
  input  logic         table_ready,
  output logic [127:0] table_data,

  output logic         scale_valid,
  input  logic         scale_ready,
  output logic [95:0]  scale_data,

  output logic         outlier_valid,
  input  logic         outlier_ready,
  output logic [127:0] outlier_data
);

  logic         config_clock;
  logic [9:0]   groups;
  logic [15:0]  strips;
  logic         two_bit_codes;
  logic         outliers;
  logic         starting;
  logic         flush;

  logic         code_captured_valid;
  logic         code_captured_last;
  logic         code_drop;
  logic         code_allow;
  logic         code_active;
  logic         code_draining;
  logic         code_run;
  logic         code_ends;
  logic         code_active_next;
  logic         code_draining_next;
  logic         code_room;
  logic         code_fault;
  logic [5:0]   code_word_left;
  logic [9:0]   code_group_left;
  logic [15:0]  code_strip_left;
  logic         code_last_group;
  logic         code_final;
  logic         code_two_left;
  logic         code_three_left;

  logic         param_captured_valid;
  logic [1:0]   param_captured_type;
  logic         param_captured_last;
  logic         param_drop;
  logic         param_allow;
  logic         param_active;
  logic         param_draining;
  logic         param_run;
  logic         param_in_turn;
  logic         param_out_of_turn;
  logic         param_ends;
  logic         param_active_next;
  logic         param_draining_next;
  logic         param_room;
  logic         param_fault;
  logic [1:0]   expected_type;
  logic         param_final;
  logic         param_two_left;
  logic         param_three_left;

  logic         skid_valid;
  logic         skid_ready;
  logic [129:0] skid_data;
  logic         record_valid;
  logic         record_ready;
  logic [129:0] record_data;
  logic [1:0]   record_type;
  logic [3:0]   queue_ready;

  // ---- layer configuration
  hayle_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (layer_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (!rst_n) begin
      groups        <= 10'd1;
      strips        <= 16'd1;
      two_bit_codes <= 1'b0;
      outliers      <= 1'b0;
    end else begin
      groups        <= layer_groups;
      strips        <= layer_strips;
      two_bit_codes <= (layer_code_bits == 3'd2);
      outliers      <= (layer_outlier_count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b0;
    end else begin
      starting <= layer_start;
    end
  end

  assign flush = abort | layer_start;

  // ==========================================================================
  // Code stream
  // ==========================================================================

  hayle_skid_buffer #(
    .WIDTH (256)
  ) u_code_skid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (s_code_tvalid),
    .in_ready       (s_code_tready),
    .in_data        (s_code_tdata),
    .in_last        (s_code_tlast),
    .captured_valid (code_captured_valid),
    .captured_last  (code_captured_last),
    .drop           (code_drop),
    .flush          (flush),
    .allow          (code_allow),
    .out_valid      (code_valid),
    .out_ready      (code_ready),
    .out_data       (code_data)
  );

  // ---- word count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_word_left  <= 6'd0;
      code_group_left <= 10'd0;
      code_strip_left <= 16'd0;
    end else if (starting) begin
      code_word_left  <= two_bit_codes ? 6'd31 : 6'd63;
      code_group_left <= groups - 10'd1;
      code_strip_left <= strips - 16'd1;
    end else if (code_run) begin
      if (code_word_left != 6'd0) begin
        code_word_left <= code_word_left - 6'd1;
      end else begin
        code_word_left <= two_bit_codes ? 6'd31 : 6'd63;
        if (code_group_left != 10'd0) begin
          code_group_left <= code_group_left - 10'd1;
        end else begin
          code_group_left <= groups - 10'd1;
          code_strip_left <= code_strip_left - 16'd1;
        end
      end
    end
  end

  assign code_last_group = (code_group_left == 10'd0) & (code_strip_left == 16'd0);
  assign code_final      = code_last_group & (code_word_left == 6'd0);
  assign code_two_left   = ~code_final;
  assign code_three_left = ~(code_last_group & (code_word_left[5:1] == 5'd0));

  // ---- packet state
  // Ready is a flop and a beat may already be on the port, so ready stays
  // high only while the beats still due by count cover the captured beat,
  // the beat on the port and one more.
  assign code_run           = code_captured_valid & code_active & ~code_draining;
  assign code_ends          = code_captured_valid & code_active & (code_draining ? code_captured_last : code_final);
  assign code_active_next   = layer_start | (code_active & ~code_ends);
  assign code_draining_next = ~layer_start & code_active & ~code_ends & (code_draining | abort);
  assign code_drop          = ~code_run | abort;
  assign code_fault         = code_run & (code_final ^ code_captured_last);

  always_comb begin
    if (layer_start | starting) begin
      code_room = 1'b1;
    end else if (code_run) begin
      code_room = s_code_tready ? code_three_left : code_two_left;
    end else begin
      code_room = s_code_tready ? code_two_left : 1'b1;
    end
  end

  assign code_allow = code_active_next & ~hold & (code_draining_next | code_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_active   <= 1'b0;
      code_draining <= 1'b0;
    end else begin
      code_active   <= code_active_next;
      code_draining <= code_draining_next;
    end
  end

  // ==========================================================================
  // Parameter stream
  // ==========================================================================

  hayle_skid_buffer #(
    .WIDTH      (130),
    .LEAD_WIDTH (2)
  ) u_param_skid (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (s_param_tvalid),
    .in_ready       (s_param_tready),
    .in_data        ({s_param_tuser, s_param_tdata}),
    .in_last        (s_param_tlast),
    .captured_valid (param_captured_valid),
    .captured_last  (param_captured_last),
    .drop           (param_drop),
    .flush          (flush),
    .allow          (param_allow),
    .out_valid      (skid_valid),
    .out_ready      (skid_ready),
    .out_data       (skid_data)
  );

  // The parameter pins sit at the west edge of the spine and the record
  // queues by their consumers at the east end, so one core cycle does not
  // cover the queues' ready to the skid buffer's ready flop and its entry
  // clock gates (top-route-2: -148 ps at global route). A register slice
  // takes a cycle each way.
  hayle_register_slice #(
    .WIDTH (130)
  ) u_param_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (flush),
    .in_valid  (skid_valid),
    .in_ready  (skid_ready),
    .in_data   (skid_data),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (record_data)
  );

  hayle_order_tracker u_order (
    .clk          (clk),
    .rst_n        (rst_n),
    .init         (starting),
    .groups       (groups),
    .strips       (strips),
    .outliers     (outliers),
    .advance      (param_in_turn),
    .expected     (expected_type),
    .final_record (param_final),
    .two_left     (param_two_left),
    .three_left   (param_three_left)
  );

  // ---- order check and packet state
  // The record type is captured here as well as in the skid buffer, so the
  // check starts from a flop next to the tracker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_captured_type <= 2'd0;
    end else begin
      param_captured_type <= s_param_tuser;
    end
  end

  // An out-of-turn record starts the drain at once, so its own tlast can
  // end the packet before the abort comes back.
  assign param_run           = param_captured_valid & param_active & ~param_draining;
  assign param_in_turn       = param_run & (param_captured_type == expected_type);
  assign param_out_of_turn   = param_run & (param_captured_type != expected_type);
  assign param_ends          = param_captured_valid & param_active
                             & (param_draining ? param_captured_last
                                               : ((param_in_turn & param_final) | (param_out_of_turn & param_captured_last)));
  assign param_active_next   = layer_start | (param_active & ~param_ends);
  assign param_draining_next = ~layer_start & param_active & ~param_ends & (param_draining | param_out_of_turn | abort);
  assign param_drop          = ~param_in_turn | abort;
  assign param_fault         = param_in_turn & (param_final ^ param_captured_last);

  always_comb begin
    if (layer_start | starting) begin
      param_room = 1'b1;
    end else if (param_in_turn) begin
      param_room = s_param_tready ? param_three_left : param_two_left;
    end else begin
      param_room = s_param_tready ? param_two_left : 1'b1;
    end
  end

  assign param_allow = param_active_next & ~hold & (param_draining_next | param_room);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      param_active   <= 1'b0;
      param_draining <= 1'b0;
    end else begin
      param_active   <= param_active_next;
      param_draining <= param_draining_next;
    end
  end

  // ---- record queues
  assign record_type  = record_data[129:128];
  assign record_ready = queue_ready[record_type];

  hayle_queue #(
    .WIDTH (128),
    .DEPTH (8)
  ) u_activation_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .push_valid (record_valid & (record_type == RECORD_ACTIVATION)),
    .push_ready (queue_ready[RECORD_ACTIVATION]),
    .push_data  (record_data[127:0]),
    .pop_valid  (activation_valid),
    .pop_ready  (activation_ready),
    .pop_data   (activation_data)
  );

  hayle_queue #(
    .WIDTH (128),
    .DEPTH (2)
  ) u_table_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .push_valid (record_valid & (record_type == RECORD_TABLE)),
    .push_ready (queue_ready[RECORD_TABLE]),
    .push_data  (record_data[127:0]),
    .pop_valid  (table_valid),
    .pop_ready  (table_ready),
    .pop_data   (table_data)
  );

  hayle_queue #(
    .WIDTH (96),
    .DEPTH (2)
  ) u_scale_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .push_valid (record_valid & (record_type == RECORD_SCALE)),
    .push_ready (queue_ready[RECORD_SCALE]),
    .push_data  (record_data[95:0]),
    .pop_valid  (scale_valid),
    .pop_ready  (scale_ready),
    .pop_data   (scale_data)
  );

  hayle_queue #(
    .WIDTH (128),
    .DEPTH (16)
  ) u_outlier_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .push_valid (record_valid & (record_type == RECORD_OUTLIER)),
    .push_ready (queue_ready[RECORD_OUTLIER]),
    .push_data  (record_data[127:0]),
    .pop_valid  (outlier_valid),
    .pop_ready  (outlier_ready),
    .pop_data   (outlier_data)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      order_error <= param_out_of_turn;
      if (layer_start) begin
        frame_error <= 1'b0;
      end else if (code_fault | param_fault) begin
        frame_error <= 1'b1;
      end
    end
  end

  assign inputs_ended = ~code_active & ~param_active;

  // ---- checks
  // Ready looks ahead by the count and stops after tlast, so no beat is
  // captured once a packet has ended.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!code_captured_valid || code_active);
      assert (!param_captured_valid || param_active);
      assert (!(layer_start && (code_active || param_active)));
    end
  end

endmodule
