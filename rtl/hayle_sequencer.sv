// ============================================================================
// hayle_sequencer.sv
// Layer state machine, group order and tile control
// ============================================================================
module hayle_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fabric_reset_n,

  // layer configuration and status
  input  logic        layer_start,
  input  logic [9:0]  layer_groups,
  input  logic [15:0] layer_strips,
  input  logic [2:0]  layer_code_bits,
  input  logic [3:0]  layer_outlier_count,
  output logic        layer_active,
  output logic        layer_running,
  output logic        layer_end,
  output logic        layer_end_aborted,
  output logic        layer_end_order_error,
  output logic        layer_end_frame_error,

  // memory BIST
  input  logic        bist_active,
  output logic        hold,

  // ingest and result unit
  input  logic        order_error,
  input  logic        frame_error,
  input  logic        inputs_ended,
  input  logic        results_ended,
  input  logic        result_credit,
  output logic        result_claim,
  output logic        layer_abort,

  // readiness of the next group
  input  logic [1:0]  bank_ready,
  input  logic        slot_ready,
  input  logic        pass_ready,
  input  logic        shadow_ready,

  // code reads
  output logic        code_read,
  output logic        code_bank,
  output logic [7:0]  code_address,
  output logic        code_release,

  // activation reads
  output logic        pair_valid,
  output logic [2:0]  pair_position,
  output logic [15:0] pair_channel,
  output logic        activation_read_next,
  output logic        activation_read,
  output logic [7:0]  activation_address,
  output logic        pass_done,

  // group timing for the table reads
  output logic        group_binning,
  output logic [5:0]  group_pair,

  // outlier steps
  output logic        outlier_step,
  output logic [2:0]  outlier_step_slot,

  // tile control, aligned with the data slices
  output logic        tile_bin_valid,
  output logic        tile_group_swap,
  output logic        tile_group_first,
  output logic        tile_group_last,
  output logic        tile_group_outlier_seed,
  output logic        tile_clear
);

  // ==========================================================================
  // Layer configuration
  // ==========================================================================

  localparam logic [6:0] SWAP_CYCLE = 7'd64;

  logic        config_clk;
  logic        config_long;
  logic        config_code2;
  logic        config_outliers;
  logic [4:0]  config_last_pass;
  logic [4:0]  config_last_pass_groups;
  logic [11:0] config_last_row_group;
  logic [15:0] config_last_group_strips;
  logic [8:0]  groups_minus_one;
  logic [15:0] strips_minus_one;
  logic        long_layer;

  assign groups_minus_one = 9'(layer_groups - 10'd1);
  assign strips_minus_one = layer_strips - 16'd1;
  assign long_layer       = layer_groups > 10'd32;

  hayle_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (layer_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Passes of 16 groups and row groups of 16 strips in long layers. A short
  // layer is one pass over one row group holding every strip.
  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      config_long              <= 1'b0;
      config_code2             <= 1'b0;
      config_outliers          <= 1'b0;
      config_last_pass         <= '0;
      config_last_pass_groups  <= '0;
      config_last_row_group    <= '0;
      config_last_group_strips <= '0;
    end else begin
      config_long     <= long_layer;
      config_code2    <= layer_code_bits == 3'd2;
      config_outliers <= layer_outlier_count != 4'd0;
      if (long_layer) begin
        config_last_pass         <= groups_minus_one[8:4];
        config_last_pass_groups  <= {1'b0, groups_minus_one[3:0]};
        config_last_row_group    <= strips_minus_one[15:4];
        config_last_group_strips <= {12'd0, strips_minus_one[3:0]};
      end else begin
        config_last_pass         <= '0;
        config_last_pass_groups  <= groups_minus_one[4:0];
        config_last_row_group    <= '0;
        config_last_group_strips <= strips_minus_one;
      end
    end
  end

  // ==========================================================================
  // Layer state
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_RUN,
    STATE_DRAIN,
    STATE_ABORT
  } state_t;

  state_t      state;
  logic        order_error_seen;
  logic        order_error_reg;
  logic        frame_error_reg;
  logic        inputs_ended_reg;
  logic        results_ended_reg;
  logic        credit_reg;
  logic [2:0]  abort_wait;
  logic        abort_request;
  logic        ended;
  logic        last_swap;

  // Far-end status inputs are retimed here before use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_error_reg   <= 1'b0;
      frame_error_reg   <= 1'b0;
      inputs_ended_reg  <= 1'b0;
      results_ended_reg <= 1'b0;
      credit_reg        <= 1'b0;
      hold              <= 1'b0;
    end else begin
      order_error_reg   <= order_error;
      frame_error_reg   <= frame_error;
      inputs_ended_reg  <= inputs_ended;
      results_ended_reg <= results_ended;
      credit_reg        <= result_credit;
      hold              <= bist_active;
    end
  end

  assign abort_request = (state == STATE_LOAD || state == STATE_RUN || state == STATE_DRAIN)
                       & (order_error_reg | ~fabric_reset_n);
  assign ended         = inputs_ended_reg & results_ended_reg;

  // The ended levels of the ingest and result unit may still show the
  // previous layer for a few cycles after a start, so an abort waits at least
  // four cycles before it trusts them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state                 <= STATE_IDLE;
      abort_wait            <= '0;
      layer_abort           <= 1'b0;
      order_error_seen      <= 1'b0;
      layer_end             <= 1'b0;
      layer_end_aborted     <= 1'b0;
      layer_end_order_error <= 1'b0;
      layer_end_frame_error <= 1'b0;
    end else begin
      layer_abort <= 1'b0;
      layer_end   <= 1'b0;
      if (order_error_reg) begin
        order_error_seen <= 1'b1;
      end
      case (state)
        STATE_IDLE: begin
          if (layer_start) begin
            state            <= STATE_LOAD;
            order_error_seen <= 1'b0;
          end
        end
        STATE_LOAD: begin
          if (abort_request) begin
            state      <= STATE_ABORT;
            layer_abort <= 1'b1;
            abort_wait <= '0;
          end else if (pass_ready) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (abort_request) begin
            state      <= STATE_ABORT;
            layer_abort <= 1'b1;
            abort_wait <= '0;
          end else if (last_swap) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (abort_request) begin
            state      <= STATE_ABORT;
            layer_abort <= 1'b1;
            abort_wait <= '0;
          end else if (ended) begin
            state                 <= STATE_IDLE;
            layer_end             <= 1'b1;
            layer_end_aborted     <= 1'b0;
            layer_end_order_error <= order_error_seen;
            layer_end_frame_error <= frame_error_reg;
          end
        end
        STATE_ABORT: begin
          if (abort_wait != 3'd4) begin
            abort_wait <= abort_wait + 3'd1;
          end else if (ended) begin
            state                 <= STATE_IDLE;
            layer_end             <= 1'b1;
            layer_end_aborted     <= 1'b1;
            layer_end_order_error <= order_error_seen | order_error_reg;
            layer_end_frame_error <= frame_error_reg;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign layer_active  = state != STATE_IDLE;
  assign layer_running = state == STATE_LOAD || state == STATE_RUN || state == STATE_DRAIN;

  // ==========================================================================
  // Next group in layer order
  // ==========================================================================

  logic        next_valid;
  logic [4:0]  next_group;
  logic [15:0] next_strip;
  logic [4:0]  next_pass;
  logic [11:0] next_row_group;
  logic        next_code_bank;
  logic [1:0]  next_code_slot;
  logic        next_half;

  logic [4:0]  pass_last_group;
  logic [15:0] row_group_last_strip;
  logic        next_first;
  logic        next_last;
  logic        next_last_pass;
  logic        next_strip_last;
  logic        next_row_group_last;
  logic        next_outlier;
  logic        next_pass_last;
  logic        next_layer_last;

  assign pass_last_group      = (next_pass == config_last_pass) ? config_last_pass_groups : 5'd15;
  assign row_group_last_strip = (next_row_group == config_last_row_group) ? config_last_group_strips : 16'd15;

  // The flags of the next group trail its counters by one cycle. Starts are
  // at least 65 cycles apart, and the first one comes two cycles after the
  // layer start at the earliest, so a start never sees stale flags.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_first          <= 1'b0;
      next_last           <= 1'b0;
      next_last_pass      <= 1'b0;
      next_strip_last     <= 1'b0;
      next_row_group_last <= 1'b0;
    end else begin
      next_first          <= next_group == 5'd0;
      next_last           <= next_group == pass_last_group;
      next_last_pass      <= next_pass == config_last_pass;
      next_strip_last     <= next_strip == row_group_last_strip;
      next_row_group_last <= next_row_group == config_last_row_group;
    end
  end

  assign next_outlier         = next_first & next_last_pass & config_outliers;
  assign next_pass_last       = next_last & next_strip_last;
  assign next_layer_last      = next_pass_last & next_last_pass & next_row_group_last;

  // ==========================================================================
  // Group start
  // ==========================================================================

  logic        group_active;
  logic [6:0]  group_cycle;
  logic        group_open;
  logic        start;
  logic        binning;
  logic        swapping;

  logic        current_first;
  logic        current_last;
  logic        current_outlier;
  logic        current_pass_last;
  logic        current_layer_last;
  logic [4:0]  current_group;
  logic [4:0]  current_pass;
  logic        current_half;
  logic        current_code_bank;
  logic [1:0]  current_code_slot;
  logic [8:0]  current_channel_group;

  // A group may start in the swap cycle of the one before or in any idle
  // cycle, so back-to-back groups leave no gap.
  assign group_open = ~group_active | (group_cycle == SWAP_CYCLE);
  assign start      = (state == STATE_RUN)
                    & ~abort_request
                    & group_open
                    & next_valid
                    & bank_ready[next_code_bank]
                    & slot_ready
                    & pass_ready
                    & (~next_outlier | shadow_ready)
                    & (~next_last | credit_reg);

  assign binning    = group_active & ~group_cycle[6];
  assign swapping   = group_active & (group_cycle == SWAP_CYCLE);
  assign last_swap  = swapping & current_layer_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active <= 1'b0;
      group_cycle  <= '0;
    end else if (state != STATE_RUN || abort_request) begin
      group_active <= 1'b0;
      group_cycle  <= '0;
    end else if (group_active && group_cycle != SWAP_CYCLE) begin
      group_cycle <= group_cycle + 7'd1;
    end else if (start) begin
      group_active <= 1'b1;
      group_cycle  <= '0;
    end else begin
      group_active <= 1'b0;
      group_cycle  <= '0;
    end
  end

  // counters of the next group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid     <= 1'b0;
      next_group     <= '0;
      next_strip     <= '0;
      next_pass      <= '0;
      next_row_group <= '0;
      next_code_bank <= 1'b0;
      next_code_slot <= '0;
      next_half      <= 1'b0;
    end else if (state == STATE_IDLE) begin
      next_valid     <= layer_start;
      next_group     <= '0;
      next_strip     <= '0;
      next_pass      <= '0;
      next_row_group <= '0;
      next_code_bank <= 1'b0;
      next_code_slot <= '0;
      next_half      <= 1'b0;
    end else if (start) begin
      next_code_slot <= next_code_slot + 2'd1;
      if (next_code_slot == 2'd3) begin
        next_code_bank <= ~next_code_bank;
      end
      if (next_pass_last) begin
        next_half <= ~next_half;
      end
      if (!next_last) begin
        next_group <= next_group + 5'd1;
      end else begin
        next_group <= '0;
        if (!next_strip_last) begin
          next_strip <= next_strip + 16'd1;
        end else begin
          next_strip <= '0;
          if (!next_last_pass) begin
            next_pass <= next_pass + 5'd1;
          end else begin
            next_pass <= '0;
            if (!next_row_group_last) begin
              next_row_group <= next_row_group + 12'd1;
            end else begin
              next_valid <= 1'b0;
            end
          end
        end
      end
    end
  end

  // description of the running group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_first      <= 1'b0;
      current_last       <= 1'b0;
      current_outlier    <= 1'b0;
      current_pass_last  <= 1'b0;
      current_layer_last <= 1'b0;
      current_group      <= '0;
      current_pass       <= '0;
      current_half       <= 1'b0;
      current_code_bank  <= 1'b0;
      current_code_slot  <= '0;
      result_claim       <= 1'b0;
    end else begin
      result_claim <= start & next_last;
      if (start) begin
        current_first      <= next_first;
        current_last       <= next_last;
        current_outlier    <= next_outlier;
        current_pass_last  <= next_pass_last;
        current_layer_last <= next_layer_last;
        current_group      <= next_group;
        current_pass       <= next_pass;
        current_half       <= next_half;
        current_code_bank  <= next_code_bank;
        current_code_slot  <= next_code_slot;
      end
    end
  end

  assign current_channel_group = config_long ? {current_pass, current_group[3:0]} : {4'd0, current_group};

  // ==========================================================================
  // Memory reads of the running group
  // ==========================================================================

  logic [5:0] pair;

  assign pair = group_cycle[5:0];

  // codes: one word a cycle, or one word every second cycle at 2 bits
  assign code_read    = binning & (~config_code2 | ~pair[0]);
  assign code_bank    = current_code_bank;
  assign code_address = config_code2 ? {current_code_slot, 1'b0, pair[5:1]} : {current_code_slot, pair};
  assign code_release = code_read & (current_code_slot == 2'd3) & (pair[5:1] == 5'd31) & (pair[0] | config_code2);

  // activations: one read every second cycle, one cycle after the code read
  assign pair_valid           = binning;
  assign pair_position        = pair[2:0];
  assign pair_channel         = {current_channel_group, pair, 1'b0};
  assign activation_read_next = binning & ~pair[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activation_read    <= 1'b0;
      activation_address <= '0;
      pass_done          <= 1'b0;
    end else begin
      activation_read <= activation_read_next;
      if (config_long) begin
        activation_address <= {current_half, current_group[3:0], pair[5:3]};
      end else begin
        activation_address <= {current_group, pair[5:3]};
      end
      pass_done <= binning & current_pass_last & (pair == 6'd62);
    end
  end

  // The table memory places its own 32 reads inside the binning cycles.
  assign group_binning = binning;
  assign group_pair    = pair;

  // outlier steps in the first eight cycles of a strip's last pass
  assign outlier_step      = binning & current_outlier & (group_cycle < 7'd8);
  assign outlier_step_slot = group_cycle[2:0];

  // ==========================================================================
  // Tile control pipeline
  // ==========================================================================

  logic [5:0] control_e0;
  logic [5:0] control_e1;
  logic [5:0] control_e2;
  logic [5:0] control_issue;

  // bin_valid, swap, first, last, seed, clear
  assign control_issue = {binning,
                          swapping,
                          swapping & current_first,
                          swapping & current_last,
                          swapping & current_outlier,
                          layer_abort};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_e0 <= '0;
      control_e1 <= '0;
      control_e2 <= '0;
    end else begin
      control_e0 <= control_issue;
      control_e1 <= control_e0;
      control_e2 <= control_e1;
    end
  end

  assign tile_bin_valid          = control_e2[5];
  assign tile_group_swap         = control_e2[4];
  assign tile_group_first        = control_e2[3];
  assign tile_group_last         = control_e2[2];
  assign tile_group_outlier_seed = control_e2[1];
  assign tile_clear              = control_e2[0];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (result_claim) begin
        assert ($past(credit_reg));
      end
      if (swapping) begin
        assert ($past(binning) && $past(group_cycle) == 7'd63);
      end
      if (start) begin
        assert (!$past(start) && !$past(layer_start));
      end
    end
  end

endmodule
