// ============================================================================
// hayle_crossing.sv
// Start, end and status handshakes between fabric and core
// ============================================================================
module hayle_crossing (
  // fabric domain
  input  logic         fabric_clk,
  input  logic         fabric_reset_n,
  input  logic         core_reset_fabric_n,

  input  logic         layer_request,
  input  logic         bist_request,
  output logic         capture_busy,
  output logic         bist_start_busy,

  input  logic [9:0]   config_groups,
  input  logic [15:0]  config_strips,
  input  logic [2:0]   config_code_bits,
  input  logic [3:0]   config_outlier_count,
  input  logic [127:0] config_outlier_index,

  output logic         fabric_layer_end,
  output logic         fabric_layer_aborted,
  output logic         fabric_order_error,
  output logic         fabric_frame_error,
  output logic         fabric_bist_end,
  output logic [8:0]   fabric_bist_failed,
  output logic         fabric_layer_active,
  output logic         fabric_bist_active,

  // core domain
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         fabric_reset_core_n,

  output logic         layer_start,
  output logic [9:0]   layer_groups,
  output logic [15:0]  layer_strips,
  output logic [2:0]   layer_code_bits,
  output logic [3:0]   layer_outlier_count,
  output logic [127:0] layer_outlier_index,
  output logic         bist_start,

  input  logic         layer_active,
  input  logic         layer_end,
  input  logic         layer_end_aborted,
  input  logic         layer_end_order_error,
  input  logic         layer_end_frame_error,
  input  logic         bist_active,
  input  logic         bist_end,
  input  logic [8:0]   bist_failed
);

  // ==========================================================================
  // Handshake resets
  // ==========================================================================

  // Both halves of every end handshake are held clear while either
  // domain's reset is asserted, so no end event crosses after a reset. The
  // start handshakes are cleared by the core reset alone: a start that the
  // fabric has accepted reaches the core through a fabric reset, and the
  // core then aborts the layer it starts or stops the BIST, so no accepted
  // start is lost.
  logic fabric_handshake_reset_n;
  logic core_handshake_reset_n;

  assign fabric_handshake_reset_n = fabric_reset_n & core_reset_fabric_n;
  assign core_handshake_reset_n   = core_reset_n & fabric_reset_core_n;

  // ==========================================================================
  // Layer start and configuration capture
  // ==========================================================================

  logic start_request;
  logic start_request_sync;
  logic start_ack;
  logic start_ack_sync;
  logic start_capture;

  // ---- fabric request
  always_ff @(posedge fabric_clk) begin
    if (!core_reset_fabric_n) begin
      start_request <= 1'b0;
    end else if (layer_request) begin
      start_request <= 1'b1;
    end else if (start_ack_sync) begin
      start_request <= 1'b0;
    end
  end

  hayle_sync u_start_ack_sync (
    .clk      (fabric_clk),
    .rst_n    (core_reset_fabric_n),
    .async_in (start_ack),
    .sync_out (start_ack_sync)
  );

  // The configuration registers refuse writes until the whole exchange has
  // returned to zero.
  assign capture_busy = start_request | start_ack_sync;

  // ---- core acknowledge
  hayle_sync u_start_request_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (start_request),
    .sync_out (start_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_ack   <= 1'b0;
      layer_start <= 1'b0;
    end else begin
      start_ack   <= start_request_sync;
      layer_start <= start_capture;
    end
  end

  assign start_capture = start_request_sync & ~start_ack;

  // ---- configuration capture
  // The fabric holds the configuration static while the request is up, so
  // it is taken here as qualified data.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      layer_groups        <= 10'd1;
      layer_strips        <= 16'd1;
      layer_code_bits     <= 3'd4;
      layer_outlier_count <= 4'd0;
      layer_outlier_index <= '0;
    end else if (start_capture) begin
      layer_groups        <= config_groups;
      layer_strips        <= config_strips;
      layer_code_bits     <= config_code_bits;
      layer_outlier_count <= config_outlier_count;
      layer_outlier_index <= config_outlier_index;
    end
  end

  // ==========================================================================
  // BIST start
  // ==========================================================================

  logic bist_start_request;
  logic bist_start_request_sync;
  logic bist_start_ack;
  logic bist_start_ack_sync;
  logic bist_capture;

  // ---- fabric request
  always_ff @(posedge fabric_clk) begin
    if (!core_reset_fabric_n) begin
      bist_start_request <= 1'b0;
    end else if (bist_request) begin
      bist_start_request <= 1'b1;
    end else if (bist_start_ack_sync) begin
      bist_start_request <= 1'b0;
    end
  end

  hayle_sync u_bist_start_ack_sync (
    .clk      (fabric_clk),
    .rst_n    (core_reset_fabric_n),
    .async_in (bist_start_ack),
    .sync_out (bist_start_ack_sync)
  );

  // A fabric reset keeps BIST_BUSY set until this exchange has returned
  // to zero.
  assign bist_start_busy = bist_start_request | bist_start_ack_sync;

  // ---- core acknowledge
  hayle_sync u_bist_start_request_sync (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (bist_start_request),
    .sync_out (bist_start_request_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      bist_start_ack <= 1'b0;
      bist_start     <= 1'b0;
    end else begin
      bist_start_ack <= bist_start_request_sync;
      bist_start     <= bist_capture;
    end
  end

  assign bist_capture = bist_start_request_sync & ~bist_start_ack;

  // ==========================================================================
  // Ownership of core runs
  // ==========================================================================

  // A run is reported back only if its start crossed since the last reset
  // of either domain. An abort that finishes after a fabric reset therefore
  // sends no end event.
  logic layer_owned;
  logic bist_owned;
  logic layer_end_event;
  logic bist_end_event;

  always_ff @(posedge core_clk) begin
    if (!core_handshake_reset_n) begin
      layer_owned <= 1'b0;
    end else if (start_capture) begin
      layer_owned <= 1'b1;
    end else if (layer_end) begin
      layer_owned <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_handshake_reset_n) begin
      bist_owned <= 1'b0;
    end else if (bist_capture) begin
      bist_owned <= 1'b1;
    end else if (bist_end) begin
      bist_owned <= 1'b0;
    end
  end

  assign layer_end_event = layer_end & layer_owned;
  assign bist_end_event  = bist_end & bist_owned;

  // ==========================================================================
  // Layer end event
  // ==========================================================================

  logic end_pending;
  logic pending_aborted;
  logic pending_order_error;
  logic pending_frame_error;
  logic end_launch;
  logic end_request;
  logic end_request_sync;
  logic end_ack;
  logic end_ack_sync;
  logic end_aborted;
  logic end_order_error;
  logic end_frame_error;

  // ---- core pending event
  // An end can arrive while the previous exchange is still returning to
  // zero, so it waits here until the request is free.
  always_ff @(posedge core_clk) begin
    if (!core_handshake_reset_n) begin
      end_pending         <= 1'b0;
      pending_aborted     <= 1'b0;
      pending_order_error <= 1'b0;
      pending_frame_error <= 1'b0;
    end else if (layer_end_event) begin
      end_pending         <= 1'b1;
      pending_aborted     <= layer_end_aborted;
      pending_order_error <= layer_end_order_error;
      pending_frame_error <= layer_end_frame_error;
    end else if (end_launch) begin
      end_pending         <= 1'b0;
    end
  end

  assign end_launch = end_pending & ~end_request & ~end_ack_sync;

  // ---- core request
  always_ff @(posedge core_clk) begin
    if (!core_handshake_reset_n) begin
      end_request <= 1'b0;
    end else if (end_launch) begin
      end_request <= 1'b1;
    end else if (end_ack_sync) begin
      end_request <= 1'b0;
    end
  end

  // The outcome is the data of the end handshake and has no reset: a core
  // reset clears the request at once, while the fabric may still take the
  // request through its synchronizer, so the outcome stays as launched. A
  // run that a core reset cuts is reported by the fabric's own view of that
  // reset. The fabric reads the outcome only with an end event, which
  // follows a launch.
  always_ff @(posedge core_clk) begin
    if (end_launch) begin
      end_aborted     <= pending_aborted;
      end_order_error <= pending_order_error;
      end_frame_error <= pending_frame_error;
    end
  end

  hayle_sync u_end_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_handshake_reset_n),
    .async_in (end_ack),
    .sync_out (end_ack_sync)
  );

  // ---- fabric acknowledge
  hayle_sync u_end_request_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_handshake_reset_n),
    .async_in (end_request),
    .sync_out (end_request_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_handshake_reset_n) begin
      end_ack <= 1'b0;
    end else begin
      end_ack <= end_request_sync;
    end
  end

  assign fabric_layer_end     = end_request_sync & ~end_ack;
  assign fabric_layer_aborted = end_aborted;
  assign fabric_order_error   = end_order_error;
  assign fabric_frame_error   = end_frame_error;

  // ==========================================================================
  // BIST end event
  // ==========================================================================

  logic       bist_pending;
  logic [8:0] pending_failed;
  logic       bist_launch;
  logic       bist_end_request;
  logic       bist_end_request_sync;
  logic       bist_end_ack;
  logic       bist_end_ack_sync;
  logic [8:0] end_failed;

  // ---- core pending event
  always_ff @(posedge core_clk) begin
    if (!core_handshake_reset_n) begin
      bist_pending   <= 1'b0;
      pending_failed <= '0;
    end else if (bist_end_event) begin
      bist_pending   <= 1'b1;
      pending_failed <= bist_failed;
    end else if (bist_launch) begin
      bist_pending   <= 1'b0;
    end
  end

  assign bist_launch = bist_pending & ~bist_end_request & ~bist_end_ack_sync;

  // ---- core request
  always_ff @(posedge core_clk) begin
    if (!core_handshake_reset_n) begin
      bist_end_request <= 1'b0;
    end else if (bist_launch) begin
      bist_end_request <= 1'b1;
    end else if (bist_end_ack_sync) begin
      bist_end_request <= 1'b0;
    end
  end

  // No reset, for the same reason as the layer outcome.
  always_ff @(posedge core_clk) begin
    if (bist_launch) begin
      end_failed <= pending_failed;
    end
  end

  hayle_sync u_bist_end_ack_sync (
    .clk      (core_clk),
    .rst_n    (core_handshake_reset_n),
    .async_in (bist_end_ack),
    .sync_out (bist_end_ack_sync)
  );

  // ---- fabric acknowledge
  hayle_sync u_bist_end_request_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_handshake_reset_n),
    .async_in (bist_end_request),
    .sync_out (bist_end_request_sync)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_handshake_reset_n) begin
      bist_end_ack <= 1'b0;
    end else begin
      bist_end_ack <= bist_end_request_sync;
    end
  end

  assign fabric_bist_end    = bist_end_request_sync & ~bist_end_ack;
  assign fabric_bist_failed = end_failed;

  // ==========================================================================
  // Status levels
  // ==========================================================================

  logic layer_active_held;
  logic bist_active_held;

  // ---- core source registers
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      layer_active_held <= 1'b0;
      bist_active_held  <= 1'b0;
    end else begin
      layer_active_held <= layer_active;
      bist_active_held  <= bist_active;
    end
  end

  // ---- fabric synchronizers
  // These follow the core through a fabric reset, so the fabric can show
  // BUSY until an abort that the reset started has finished.
  hayle_sync u_layer_active_sync (
    .clk      (fabric_clk),
    .rst_n    (core_reset_fabric_n),
    .async_in (layer_active_held),
    .sync_out (fabric_layer_active)
  );

  hayle_sync u_bist_active_sync (
    .clk      (fabric_clk),
    .rst_n    (core_reset_fabric_n),
    .async_in (bist_active_held),
    .sync_out (fabric_bist_active)
  );

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // ---- core
  always_ff @(posedge core_clk) begin
    if (core_handshake_reset_n) begin
      assert (!start_capture || (!layer_active && !bist_active));
      assert (!bist_capture || (!layer_active && !bist_active && !start_capture));
      assert (!(layer_end_event && end_pending));
      assert (!(bist_end_event && bist_pending));
    end
  end

  // ---- fabric
  always_ff @(posedge fabric_clk) begin
    if (fabric_handshake_reset_n) begin
      assert (!(layer_request && (capture_busy || bist_request)));
    end
  end

endmodule
