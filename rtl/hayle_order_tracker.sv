// ============================================================================
// hayle_order_tracker.sv
// Expected parameter record type from the layer shape
// ============================================================================
module hayle_order_tracker
  import hayle_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init,
  input  logic [9:0]  groups,
  input  logic [15:0] strips,
  input  logic        outliers,

  input  logic        advance,
  output logic [1:0]  expected,
  output logic        final_record,
  output logic        two_left,
  output logic        three_left
);

  typedef enum logic [2:0] {
    FIRST_ACTIVATIONS,
    OUTLIER_WEIGHTS,
    TABLES,
    SCALES,
    NEXT_ACTIVATIONS,
    DONE
  } phase_t;

  phase_t      phase;
  logic [7:0]  beat_left;
  logic [4:0]  group_left;
  logic [4:0]  pass_groups_less;
  logic [15:0] strip_left;
  logic [15:0] row_strips_less;
  logic [9:0]  later_groups;
  logic [15:0] later_strips;
  logic [7:0]  next_left;
  logic        last_pass;

  phase_t      phase_next;
  logic [7:0]  beat_left_next;
  logic [4:0]  group_left_next;
  logic [4:0]  pass_groups_less_next;
  logic [15:0] strip_left_next;
  logic [15:0] row_strips_less_next;
  logic [9:0]  later_groups_next;
  logic [15:0] later_strips_next;
  logic [7:0]  next_left_next;
  logic        last_pass_next;

  logic        long_layer;
  logic        many_strips;
  logic        last_group;
  logic        more_passes;
  logic        more_after_next_pass;
  logic        next_pass_full;
  logic        end_group;
  logic        open_strip_pass;

  // ---- layer shape
  assign long_layer  = (groups[9:6] != 4'd0) | (groups[5] & (groups[4:0] != 5'd0));
  assign many_strips = (strips[15:5] != 11'd0) | (strips[4] & (strips[3:0] != 4'd0));

  // ---- position flags
  assign last_group = (group_left == 5'd0)
                    & (strip_left == 16'd0)
                    & (later_groups == 10'd0)
                    & (later_strips == 16'd0);

  assign final_record = (phase == SCALES) & (next_left == 8'd0) & last_group;
  assign two_left     = (phase != DONE) & ~final_record;
  assign three_left   = two_left & ~(last_group & (phase == TABLES) & (beat_left == 8'd0));

  always_comb begin
    case (phase)
      OUTLIER_WEIGHTS : expected = RECORD_OUTLIER;
      TABLES          : expected = RECORD_TABLE;
      SCALES          : expected = RECORD_SCALE;
      default         : expected = RECORD_ACTIVATION;
    endcase
  end

  // ---- next pass of the row group
  assign more_passes          = (later_groups != 10'd0);
  assign more_after_next_pass = (later_groups[9:5] != 5'd0) | (later_groups[4] & (later_groups[3:0] != 4'd0));
  assign next_pass_full       = (later_groups[9:5] != 5'd0);

  // ---- advance
  always_comb begin
    phase_next            = phase;
    beat_left_next        = beat_left;
    group_left_next       = group_left;
    pass_groups_less_next = pass_groups_less;
    strip_left_next       = strip_left;
    row_strips_less_next  = row_strips_less;
    later_groups_next     = later_groups;
    later_strips_next     = later_strips;
    next_left_next        = next_left;
    last_pass_next        = last_pass;
    end_group             = 1'b0;
    open_strip_pass       = 1'b0;

    if (init) begin
      phase_next = FIRST_ACTIVATIONS;
      group_left_next = 5'd0;
      if (long_layer) begin
        beat_left_next        = 8'd127;
        pass_groups_less_next = 5'd15;
        group_left_next       = 5'd15;
        row_strips_less_next  = many_strips ? 16'd15 : strips - 16'd1;
        strip_left_next       = many_strips ? 16'd15 : strips - 16'd1;
        later_strips_next     = many_strips ? strips - 16'd16 : 16'd0;
        later_groups_next     = groups - 10'd16;
        next_left_next        = 8'd128;
        last_pass_next        = 1'b0;
      end else begin
        beat_left_next        = {groups[4:0] - 5'd1, 3'b111};
        pass_groups_less_next = groups[4:0] - 5'd1;
        group_left_next       = groups[4:0] - 5'd1;
        row_strips_less_next  = strips - 16'd1;
        strip_left_next       = strips - 16'd1;
        later_strips_next     = 16'd0;
        later_groups_next     = 10'd0;
        next_left_next        = 8'd0;
        last_pass_next        = 1'b1;
      end
    end else if (advance) begin
      beat_left_next = beat_left - 8'd1;

      case (phase)
        FIRST_ACTIVATIONS : begin
          open_strip_pass = (beat_left == 8'd0);
        end
        OUTLIER_WEIGHTS : begin
          if (beat_left == 8'd0) begin
            phase_next     = TABLES;
            beat_left_next = 8'd31;
          end
        end
        TABLES : begin
          if (beat_left == 8'd0) begin
            phase_next     = SCALES;
            beat_left_next = 8'd0;
          end
        end
        SCALES : begin
          if (next_left != 8'd0) begin
            phase_next     = NEXT_ACTIVATIONS;
            beat_left_next = next_left[7:3] != 5'd0 ? 8'd7 : next_left - 8'd1;
          end else begin
            end_group = 1'b1;
          end
        end
        NEXT_ACTIVATIONS : begin
          next_left_next = next_left - 8'd1;
          end_group      = (beat_left == 8'd0);
        end
        default : begin
          beat_left_next = beat_left;
        end
      endcase

      // group, strip, pass and row group boundaries
      if (end_group) begin
        if (group_left != 5'd0) begin
          group_left_next = group_left - 5'd1;
          phase_next      = TABLES;
          beat_left_next  = 8'd31;
        end else if (strip_left != 16'd0) begin
          strip_left_next = strip_left - 16'd1;
          group_left_next = pass_groups_less;
          open_strip_pass = 1'b1;
        end else if (more_passes) begin
          strip_left_next       = row_strips_less;
          pass_groups_less_next = more_after_next_pass ? 5'd15 : later_groups[4:0] - 5'd1;
          group_left_next       = more_after_next_pass ? 5'd15 : later_groups[4:0] - 5'd1;
          later_groups_next     = more_after_next_pass ? later_groups - 10'd16 : 10'd0;
          last_pass_next        = ~more_after_next_pass;
          if (!more_after_next_pass) begin
            next_left_next = (later_strips != 16'd0) ? 8'd128 : 8'd0;
          end else if (next_pass_full) begin
            next_left_next = 8'd128;
          end else begin
            next_left_next = {1'b0, later_groups[3:0], 3'b000};
          end
          open_strip_pass = 1'b1;
        end else if (later_strips != 16'd0) begin
          row_strips_less_next  = (later_strips > 16'd16) ? 16'd15 : later_strips - 16'd1;
          strip_left_next       = (later_strips > 16'd16) ? 16'd15 : later_strips - 16'd1;
          later_strips_next     = (later_strips > 16'd16) ? later_strips - 16'd16 : 16'd0;
          pass_groups_less_next = 5'd15;
          group_left_next       = 5'd15;
          later_groups_next     = groups - 10'd16;
          next_left_next        = 8'd128;
          last_pass_next        = 1'b0;
          open_strip_pass       = 1'b1;
        end else begin
          phase_next = DONE;
        end
      end

      // a strip pass opens with its outlier weights in the last pass
      if (open_strip_pass) begin
        if (last_pass_next & outliers) begin
          phase_next     = OUTLIER_WEIGHTS;
          beat_left_next = 8'd15;
        end else begin
          phase_next     = TABLES;
          beat_left_next = 8'd31;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase            <= DONE;
      beat_left        <= 8'd0;
      group_left       <= 5'd0;
      pass_groups_less <= 5'd0;
      strip_left       <= 16'd0;
      row_strips_less  <= 16'd0;
      later_groups     <= 10'd0;
      later_strips     <= 16'd0;
      next_left        <= 8'd0;
      last_pass        <= 1'b0;
    end else begin
      phase            <= phase_next;
      beat_left        <= beat_left_next;
      group_left       <= group_left_next;
      pass_groups_less <= pass_groups_less_next;
      strip_left       <= strip_left_next;
      row_strips_less  <= row_strips_less_next;
      later_groups     <= later_groups_next;
      later_strips     <= later_strips_next;
      next_left        <= next_left_next;
      last_pass        <= last_pass_next;
    end
  end

endmodule
