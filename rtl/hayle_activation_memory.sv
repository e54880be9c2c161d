// ============================================================================
// hayle_activation_memory.sv
// Activation SRAM, pair select and outlier handling
// ============================================================================
module hayle_activation_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // layer
  input  logic         layer_start,
  input  logic         layer_running,
  input  logic [9:0]   layer_groups,
  input  logic [3:0]   layer_outlier_count,
  input  logic [127:0] layer_outlier_index,

  // activations from the ingest
  input  logic         activation_valid,
  output logic         activation_ready,
  input  logic [127:0] activation_data,

  // sequencer
  output logic         pass_ready,
  input  logic         pass_done,
  input  logic         pair_valid,
  input  logic [2:0]   pair_position,
  input  logic [15:0]  pair_channel,
  input  logic         activation_read_next,
  input  logic         activation_read,
  input  logic [7:0]   activation_address,
  input  logic         outlier_step,
  input  logic [2:0]   outlier_step_slot,

  // tile activations, aligned with the code slices
  output logic [7:0]   tile_act_even,
  output logic [7:0]   tile_act_odd,
  output logic         tile_outlier_act_valid,
  output logic [2:0]   tile_outlier_act_index,
  output logic [7:0]   tile_outlier_act,

  // BIST
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data,
  output logic [127:0] bist_read_data
);

  // ==========================================================================
  // Layer shape
  // ==========================================================================

  logic        long_layer;
  logic [8:0]  groups_minus_one;
  logic [7:0]  outlier_slot_active;
  logic [15:0] outlier_index [8];

  assign long_layer       = layer_groups > 10'd32;
  assign groups_minus_one = 9'(layer_groups - 10'd1);

  for (genvar i = 0; i < 8; i++) begin : g_slot
    assign outlier_slot_active[i] = layer_outlier_count > 4'(i);
    assign outlier_index[i]       = layer_outlier_index[16*i +: 16];
  end

  // ==========================================================================
  // Writes in free cycles
  // ==========================================================================

  logic        write_half;
  logic [7:0]  write_word;
  logic [7:0]  words_left;
  logic [4:0]  write_pass;
  logic [4:0]  next_write_pass;
  logic [1:0]  passes_written;
  logic [1:0]  passes_written_next;
  logic [7:0]  first_pass_last_word;
  logic [7:0]  next_pass_last_word;
  logic        write_fire;
  logic        pass_written;
  logic [7:0]  write_address;
  logic [11:0] write_channel_word;

  // Pass q+1 goes to the half of pass q-1, so a long layer holds back its
  // writes while two passes are written and the older has not finished.
  // The words of a pass are counted down to keep the layer shape out of the
  // ready path.
  assign first_pass_last_word = long_layer ? 8'd127 : {groups_minus_one[4:0], 3'b111};
  assign next_write_pass      = (write_pass == groups_minus_one[8:4]) ? 5'd0 : write_pass + 5'd1;
  assign next_pass_last_word  = (long_layer && next_write_pass == groups_minus_one[8:4])
                              ? {1'b0, groups_minus_one[3:0], 3'b111}
                              : first_pass_last_word;
  assign write_fire           = activation_valid & activation_ready;
  assign pass_written         = write_fire & (words_left == 8'd0);
  assign write_address        = long_layer ? {write_half, write_word[6:0]} : write_word;
  assign write_channel_word   = long_layer ? {write_pass, write_word[6:0]} : {4'd0, write_word};
  assign passes_written_next  = passes_written + {1'b0, pass_written} - {1'b0, pass_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_half       <= 1'b0;
      write_word       <= '0;
      words_left       <= '0;
      write_pass       <= '0;
      passes_written   <= '0;
      activation_ready <= 1'b0;
    end else if (layer_start) begin
      write_half       <= 1'b0;
      write_word       <= '0;
      words_left       <= first_pass_last_word;
      write_pass       <= '0;
      passes_written   <= '0;
      activation_ready <= 1'b0;
    end else begin
      passes_written   <= passes_written_next;
      activation_ready <= layer_running & (passes_written_next < 2'd2) & ~activation_read_next;
      if (pass_written) begin
        write_word <= '0;
        words_left <= next_pass_last_word;
        write_half <= ~write_half;
        write_pass <= next_write_pass;
      end else if (write_fire) begin
        write_word <= write_word + 8'd1;
        words_left <= words_left - 8'd1;
      end
    end
  end

  assign pass_ready = passes_written != 2'd0;

  // ==========================================================================
  // Outlier activation capture
  // ==========================================================================

  logic            capture_clk;
  logic [7:0]      capture_hit;
  logic [7:0][7:0] outlier_act;

  for (genvar i = 0; i < 8; i++) begin : g_hit
    assign capture_hit[i] = write_fire
                          & outlier_slot_active[i]
                          & (outlier_index[i][15:4] == write_channel_word);
  end

  hayle_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      ((|capture_hit) | layer_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n || layer_start) begin
        outlier_act[i] <= '0;
      end else if (capture_hit[i]) begin
        outlier_act[i] <= activation_data[8*outlier_index[i][3:0] +: 8];
      end
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  logic [127:0] read_data;

  hayle_sram_256x128 u_ram (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (activation_read | write_fire),
    .write           (~activation_read),
    .address         (activation_read ? activation_address : write_address),
    .write_data      (activation_data),
    .read_data       (read_data),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign bist_read_data = read_data;

  // ==========================================================================
  // Pair select and outlier zeroing
  // ==========================================================================

  logic        pair_valid_e0;
  logic [2:0]  position_e0;
  logic [15:0] channel_e0;
  logic [2:0]  position_e1;
  logic [1:0]  zero_e1;
  logic [7:0]  even_hit;
  logic [7:0]  odd_hit;
  logic [15:0] pair_data;

  for (genvar i = 0; i < 8; i++) begin : g_zero
    assign even_hit[i] = outlier_slot_active[i] & (outlier_index[i] == channel_e0);
    assign odd_hit[i]  = outlier_slot_active[i] & (outlier_index[i] == {channel_e0[15:1], 1'b1});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_e0 <= 1'b0;
      position_e0   <= '0;
      channel_e0    <= '0;
      position_e1   <= '0;
      zero_e1       <= '0;
    end else begin
      pair_valid_e0 <= pair_valid;
      position_e0   <= pair_position;
      channel_e0    <= pair_channel;
      position_e1   <= position_e0;
      zero_e1       <= {|odd_hit, |even_hit} & {2{pair_valid_e0}};
    end
  end

  // The second pair of a read comes from the wrapper's held data.
  assign pair_data = read_data[16*position_e1 +: 16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_act_even <= '0;
      tile_act_odd  <= '0;
    end else begin
      tile_act_even <= zero_e1[0] ? 8'd0 : pair_data[7:0];
      tile_act_odd  <= zero_e1[1] ? 8'd0 : pair_data[15:8];
    end
  end

  // ==========================================================================
  // Outlier steps
  // ==========================================================================

  logic       step_e0;
  logic [2:0] step_slot_e0;
  logic       step_e1;
  logic [2:0] step_slot_e1;
  logic [7:0] step_act_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_e0                <= 1'b0;
      step_slot_e0           <= '0;
      step_e1                <= 1'b0;
      step_slot_e1           <= '0;
      step_act_e1            <= '0;
      tile_outlier_act_valid <= 1'b0;
      tile_outlier_act_index <= '0;
      tile_outlier_act       <= '0;
    end else begin
      step_e0                <= outlier_step;
      step_slot_e0           <= outlier_step_slot;
      step_e1                <= step_e0;
      step_slot_e1           <= step_slot_e0;
      step_act_e1            <= outlier_act[step_slot_e0];
      tile_outlier_act_valid <= step_e1;
      tile_outlier_act_index <= step_slot_e1;
      tile_outlier_act       <= step_act_e1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (activation_read) begin
        assert (!write_fire);
        assert (passes_written != 2'd0);
      end
      if (pass_done) begin
        assert (passes_written != 2'd0);
      end
    end
  end

endmodule
