// ============================================================================
// hayle_outlier_bus.sv
// Outlier weight records to the lanes' shadow registers
// ============================================================================
module hayle_outlier_bus (
  input  logic         clk,
  input  logic         rst_n,

  // layer
  input  logic         layer_start,
  input  logic         layer_running,

  // outlier records from the ingest, two rows each
  input  logic         outlier_valid,
  output logic         outlier_ready,
  input  logic [127:0] outlier_data,

  // sequencer
  output logic         shadow_ready,
  input  logic         outlier_step,
  input  logic [2:0]   outlier_step_slot,

  // outlier weight bus, aligned with the code slices
  output logic [7:0]   tile_weight_valid,
  output logic [1:0]   tile_weight_lane,
  output logic [63:0]  tile_weights
);

  // ==========================================================================
  // Record to rows
  // ==========================================================================

  logic       second_row;
  logic [3:0] record;
  logic       shadow_full;
  logic       send;
  logic [4:0] row;

  // The record stays at the head of the ingest queue until its second row
  // goes out, so the ready is simply the second-row flag.
  assign send          = second_row | (outlier_valid & layer_running & ~shadow_full);
  assign row           = {record, second_row};
  assign outlier_ready = second_row;
  assign shadow_ready  = shadow_full;

  // The shadow holds one strip. It is free again once the slot 0 step has
  // been issued, since that step makes the shadow active in every lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_row  <= 1'b0;
      record      <= '0;
      shadow_full <= 1'b0;
    end else if (layer_start) begin
      second_row  <= 1'b0;
      record      <= '0;
      shadow_full <= 1'b0;
    end else begin
      if (send) begin
        second_row <= ~second_row;
      end
      if (send && second_row) begin
        record <= record + 4'd1;
      end
      if (send && second_row && record == 4'd15) begin
        shadow_full <= 1'b1;
      end else if (outlier_step && outlier_step_slot == 3'd0) begin
        shadow_full <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bus pipeline
  // ==========================================================================

  logic        valid_e0;
  logic [4:0]  row_e0;
  logic [63:0] weights_e0;
  logic        valid_e1;
  logic [4:0]  row_e1;
  logic [63:0] weights_e1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e0   <= 1'b0;
      row_e0     <= '0;
      weights_e0 <= '0;
      valid_e1   <= 1'b0;
      row_e1     <= '0;
      weights_e1 <= '0;
    end else begin
      valid_e0   <= send;
      row_e0     <= row;
      weights_e0 <= second_row ? outlier_data[127:64] : outlier_data[63:0];
      valid_e1   <= valid_e0;
      row_e1     <= row_e0;
      weights_e1 <= weights_e0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_weight_valid <= '0;
      tile_weight_lane  <= '0;
      tile_weights      <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        tile_weight_valid[t] <= valid_e1 & (row_e1[4:2] == 3'(t));
      end
      tile_weight_lane <= row_e1[1:0];
      tile_weights     <= weights_e1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (second_row) begin
        assert (outlier_valid || !layer_running);
      end
      if (outlier_step && outlier_step_slot == 3'd0) begin
        assert (shadow_full);
      end
    end
  end

endmodule
