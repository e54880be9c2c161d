// ============================================================================
// hayle_registers.sv
// AHB-Lite slave and control registers
// ============================================================================
module hayle_registers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_n,

  // ---- AHB-Lite
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic         htrans_active,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [15:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // ---- crossing, fabric side
  output logic         layer_request,
  output logic         bist_request,
  input  logic         capture_busy,
  input  logic         bist_start_busy,
  input  logic         layer_end,
  input  logic         layer_end_aborted,
  input  logic         layer_end_order_error,
  input  logic         layer_end_frame_error,
  input  logic         bist_end,
  input  logic [8:0]   bist_end_failed,
  input  logic         layer_active,
  input  logic         bist_active,

  // ---- layer configuration
  output logic [9:0]   config_groups,
  output logic [15:0]  config_strips,
  output logic [2:0]   config_code_bits,
  output logic [3:0]   config_outlier_count,
  output logic [127:0] config_outlier_index
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] IDENTITY = 32'h4847_0001;

  localparam logic [9:0] OFFSET_ID            = 10'h000;
  localparam logic [9:0] OFFSET_CTRL          = 10'h001;
  localparam logic [9:0] OFFSET_STATUS        = 10'h002;
  localparam logic [9:0] OFFSET_IRQ_STATUS    = 10'h003;
  localparam logic [9:0] OFFSET_IRQ_ENABLE    = 10'h004;
  localparam logic [9:0] OFFSET_BIST_RESULT   = 10'h005;
  localparam logic [9:0] OFFSET_GROUPS        = 10'h008;
  localparam logic [9:0] OFFSET_STRIPS        = 10'h009;
  localparam logic [9:0] OFFSET_CODE_BITS     = 10'h00A;
  localparam logic [9:0] OFFSET_OUTLIER_COUNT = 10'h00B;
  localparam logic [6:0] OFFSET_OUTLIER_INDEX = 7'h02;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  // ==========================================================================
  // Address phase capture
  // ==========================================================================

  // These flops keep running through the fabric reset, because an address
  // phase that completes during the reset must be held and served after it.
  logic        phase_write;
  logic [11:0] phase_address;
  logic [2:0]  phase_size;
  logic        pending;
  logic        pending_next;
  logic        bus_transfer;

  assign bus_transfer = hsel & hready & htrans_active;

  always_ff @(posedge clk) begin
    if (hready) begin
      phase_write   <= hwrite;
      phase_address <= haddr;
      phase_size    <= hsize;
    end
  end

  always_comb begin
    if (rst_n) begin
      pending_next = 1'b0;
    end else if (hready) begin
      pending_next = hsel & htrans_active;
    end else begin
      pending_next = pending;
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
  end

  // ==========================================================================
  // Transfer decode
  // ==========================================================================

  // A held transfer is served in the first cycle out of reset, otherwise
  // the bus address phase of this cycle.
  logic        service;
  logic        service_write;
  logic [11:0] service_address;
  logic [2:0]  service_size;
  logic [9:0]  service_word;
  logic        service_mapped;
  logic        service_read_only;
  logic        service_config;
  logic        service_ctrl;
  logic        service_error;

  assign service         = pending | bus_transfer;
  assign service_write   = pending ? phase_write   : hwrite;
  assign service_address = pending ? phase_address : haddr;
  assign service_size    = pending ? phase_size    : hsize;
  assign service_word    = service_address[11:2];

  always_comb begin
    service_mapped    = 1'b0;
    service_read_only = 1'b0;
    service_config    = 1'b0;
    case (service_word)
      OFFSET_ID: begin
        service_mapped    = 1'b1;
        service_read_only = 1'b1;
      end
      OFFSET_CTRL,
      OFFSET_IRQ_STATUS,
      OFFSET_IRQ_ENABLE: begin
        service_mapped    = 1'b1;
      end
      OFFSET_STATUS,
      OFFSET_BIST_RESULT: begin
        service_mapped    = 1'b1;
        service_read_only = 1'b1;
      end
      OFFSET_GROUPS,
      OFFSET_STRIPS,
      OFFSET_CODE_BITS,
      OFFSET_OUTLIER_COUNT: begin
        service_mapped    = 1'b1;
        service_config    = 1'b1;
      end
      default: begin
        if (service_word[9:3] == OFFSET_OUTLIER_INDEX) begin
          service_mapped  = 1'b1;
          service_config  = 1'b1;
        end
      end
    endcase
  end

  assign service_ctrl  = service_word == OFFSET_CTRL;

  // Configuration writes are refused while a START waits for capture.
  assign service_error = (service_size != SIZE_WORD)
                       | (service_address[1:0] != 2'b00)
                       | ~service_mapped
                       | (service_write & service_read_only)
                       | (service_write & service_config & capture_busy);

  // ==========================================================================
  // Response
  // ==========================================================================

  // A CTRL write takes one wait state, because its response depends on
  // hwdata, which arrives only in the data phase.
  //
  // A response that has begun finishes through the entry into a fabric
  // reset: the second cycle of an ERROR comes before the reset branch, and
  // a CTRL write whose wait state ends in reset is refused with an ERROR,
  // so a START or BIST_START that gets OKAY has been accepted. The response
  // flops therefore take their reset values from the reset branch below,
  // not from a reset of their own.
  logic        error_first;
  logic        ctrl_wait;
  logic        write_active;
  logic        ctrl_error;
  logic        layer_accept;
  logic        bist_accept;
  logic        hreadyout_next;
  logic        hresp_next;
  logic        error_first_next;
  logic        ctrl_wait_next;
  logic        write_active_next;
  logic        read_load;
  logic [31:0] read_value;

  always_comb begin
    hreadyout_next    = 1'b1;
    hresp_next        = 1'b0;
    error_first_next  = 1'b0;
    ctrl_wait_next    = 1'b0;
    write_active_next = 1'b0;
    read_load         = 1'b0;

    if (error_first) begin
      hresp_next        = 1'b1;
    end else if (!rst_n) begin
      if (ctrl_wait) begin
        hreadyout_next   = 1'b0;
        hresp_next       = 1'b1;
        error_first_next = 1'b1;
      end else begin
        hreadyout_next   = ~pending_next;
      end
    end else if (ctrl_wait) begin
      if (ctrl_error) begin
        hreadyout_next   = 1'b0;
        hresp_next       = 1'b1;
        error_first_next = 1'b1;
      end
    end else if (service) begin
      if (service_error) begin
        hreadyout_next    = 1'b0;
        hresp_next        = 1'b1;
        error_first_next  = 1'b1;
      end else if (service_write & service_ctrl) begin
        hreadyout_next    = 1'b0;
        ctrl_wait_next    = 1'b1;
      end else if (service_write) begin
        write_active_next = 1'b1;
      end else begin
        read_load         = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    hreadyout <= hreadyout_next;
  end

  always_ff @(posedge clk) begin
    hresp        <= hresp_next;
    error_first  <= error_first_next;
    ctrl_wait    <= ctrl_wait_next;
    write_active <= write_active_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hrdata <= '0;
    end else if (read_load) begin
      hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  // The data phase of an accepted write uses the captured address phase.
  logic [9:0] write_word;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_groups;
  logic       write_strips;
  logic       write_code_bits;
  logic       write_outlier_count;
  logic [7:0] write_outlier_index;

  assign write_word          = phase_address[11:2];
  assign write_irq_status    = write_active & (write_word == OFFSET_IRQ_STATUS);
  assign write_irq_enable    = write_active & (write_word == OFFSET_IRQ_ENABLE);
  assign write_groups        = write_active & (write_word == OFFSET_GROUPS);
  assign write_strips        = write_active & (write_word == OFFSET_STRIPS);
  assign write_code_bits     = write_active & (write_word == OFFSET_CODE_BITS);
  assign write_outlier_count = write_active & (write_word == OFFSET_OUTLIER_COUNT);

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      write_outlier_index[slot] = write_active
                                & (write_word[9:3] == OFFSET_OUTLIER_INDEX)
                                & (write_word[2:0] == slot[2:0]);
    end
  end

  // ---- configuration
  logic [9:0]   groups_next;
  logic [15:0]  strips_next;
  logic [2:0]   code_bits_next;
  logic [3:0]   outlier_count_next;
  logic [127:0] outlier_index_next;

  assign groups_next        = write_groups        ? hwdata[9:0]  : config_groups;
  assign strips_next        = write_strips        ? hwdata[15:0] : config_strips;
  assign code_bits_next     = write_code_bits     ? hwdata[2:0]  : config_code_bits;
  assign outlier_count_next = write_outlier_count ? hwdata[3:0]  : config_outlier_count;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      if (write_outlier_index[slot]) begin
        outlier_index_next[16*slot +: 16] = hwdata[15:0];
      end else begin
        outlier_index_next[16*slot +: 16] = config_outlier_index[16*slot +: 16];
      end
    end
  end

  // The configuration stays still while a start exchange is in flight,
  // because the core captures it as qualified data, also when the start
  // crosses through a fabric reset. It takes its reset values once the
  // exchange has returned to zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!capture_busy) begin
        config_groups        <= 10'd1;
        config_strips        <= 16'd1;
        config_code_bits     <= 3'd4;
        config_outlier_count <= 4'd0;
        config_outlier_index <= '0;
      end
    end else begin
      config_groups        <= groups_next;
      config_strips        <= strips_next;
      config_code_bits     <= code_bits_next;
      config_outlier_count <= outlier_count_next;
      config_outlier_index <= outlier_index_next;
    end
  end

  // ==========================================================================
  // Start requests
  // ==========================================================================

  logic layer_busy;
  logic layer_orphan;
  logic bist_busy;
  logic bist_orphan;
  logic status_busy;
  logic status_bist_busy;
  logic start_blocked;
  logic config_invalid;
  logic request_layer;
  logic request_bist;

  // A fabric reset leaves the core to finish its own abort, so BUSY and
  // BIST_BUSY follow the synchronized core levels, and the start exchanges
  // that cross through the reset, until those first read low. In normal
  // operation the flags alone are used, so BUSY falls in the cycle that
  // LAYER_END is set.
  logic layer_level;
  logic bist_level;

  assign layer_level = layer_active | capture_busy;
  assign bist_level  = bist_active | bist_start_busy;

  assign status_busy      = layer_busy | (layer_orphan & layer_level);
  assign status_bist_busy = bist_busy  | (bist_orphan  & bist_level);

  assign start_blocked = status_busy
                       | status_bist_busy
                       | capture_busy
                       | ~core_reset_n;

  assign config_invalid = (config_groups == 10'd0)
                        | (config_groups > 10'd512)
                        | (config_strips == 16'd0)
                        | (config_code_bits < 3'd2)
                        | (config_code_bits > 3'd4)
                        | (config_outlier_count > 4'd8);

  assign request_layer = hwdata[0];
  assign request_bist  = hwdata[1];

  assign ctrl_error = (request_layer & request_bist)
                    | (request_layer & (start_blocked | config_invalid))
                    | (request_bist & start_blocked);

  assign layer_accept = ctrl_wait & rst_n & request_layer & ~ctrl_error;
  assign bist_accept  = ctrl_wait & rst_n & request_bist  & ~ctrl_error;

  assign layer_request = layer_accept;
  assign bist_request  = bist_accept;

  // ==========================================================================
  // Layer and BIST state
  // ==========================================================================

  logic layer_finish;
  logic layer_cut;
  logic bist_finish;
  logic bist_cut;

  // A core reset ends a running layer as aborted and a running BIST as
  // failed. The crossing is held clear meanwhile, so no end event competes.
  assign layer_finish = layer_end & layer_busy;
  assign layer_cut    = ~core_reset_n & layer_busy;
  assign bist_finish  = bist_end & bist_busy;
  assign bist_cut     = ~core_reset_n & bist_busy;

  logic       layer_busy_next;
  logic       layer_orphan_next;
  logic       layer_done;
  logic       layer_done_next;
  logic       layer_aborted;
  logic       layer_aborted_next;
  logic       order_error;
  logic       order_error_next;
  logic       frame_error;
  logic       frame_error_next;

  always_comb begin
    layer_busy_next    = layer_busy;
    layer_done_next    = layer_done;
    layer_aborted_next = layer_aborted;
    order_error_next   = order_error;
    frame_error_next   = frame_error;
    if (layer_accept) begin
      layer_busy_next    = 1'b1;
      layer_done_next    = 1'b0;
      layer_aborted_next = 1'b0;
      order_error_next   = 1'b0;
      frame_error_next   = 1'b0;
    end else if (layer_finish) begin
      layer_busy_next    = 1'b0;
      layer_done_next    = ~layer_end_aborted;
      layer_aborted_next = layer_end_aborted;
      order_error_next   = layer_end_order_error;
      frame_error_next   = layer_end_frame_error;
    end else if (layer_cut) begin
      layer_busy_next    = 1'b0;
      layer_done_next    = 1'b0;
      layer_aborted_next = 1'b1;
    end
  end

  assign layer_orphan_next = layer_orphan & layer_level;

  logic       bist_busy_next;
  logic       bist_orphan_next;
  logic       bist_done;
  logic       bist_done_next;
  logic       bist_fail;
  logic       bist_fail_next;
  logic [8:0] bist_result;
  logic [8:0] bist_result_next;

  always_comb begin
    bist_busy_next   = bist_busy;
    bist_done_next   = bist_done;
    bist_fail_next   = bist_fail;
    bist_result_next = bist_result;
    if (bist_accept) begin
      bist_busy_next   = 1'b1;
      bist_done_next   = 1'b0;
      bist_fail_next   = 1'b0;
    end else if (bist_finish) begin
      bist_busy_next   = 1'b0;
      bist_done_next   = 1'b1;
      bist_fail_next   = |bist_end_failed;
      bist_result_next = bist_end_failed;
    end else if (bist_cut) begin
      bist_busy_next   = 1'b0;
      bist_done_next   = 1'b0;
      bist_fail_next   = 1'b1;
    end
  end

  assign bist_orphan_next = bist_orphan & bist_level;

  // The orphan flags reset to 1 and clear once the core level reads low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_busy    <= 1'b0;
      layer_orphan  <= 1'b1;
      layer_done    <= 1'b0;
      layer_aborted <= 1'b0;
      order_error   <= 1'b0;
      frame_error   <= 1'b0;
      bist_busy     <= 1'b0;
      bist_orphan   <= 1'b1;
      bist_done     <= 1'b0;
      bist_fail     <= 1'b0;
      bist_result   <= '0;
    end else begin
      layer_busy    <= layer_busy_next;
      layer_orphan  <= layer_orphan_next;
      layer_done    <= layer_done_next;
      layer_aborted <= layer_aborted_next;
      order_error   <= order_error_next;
      frame_error   <= frame_error_next;
      bist_busy     <= bist_busy_next;
      bist_orphan   <= bist_orphan_next;
      bist_done     <= bist_done_next;
      bist_fail     <= bist_fail_next;
      bist_result   <= bist_result_next;
    end
  end

  // ==========================================================================
  // Interrupts
  // ==========================================================================

  // An event sets its bit even when a write of 1 clears it in that cycle.
  logic [1:0] irq_status;
  logic [1:0] irq_status_next;
  logic [1:0] irq_enable;
  logic [1:0] irq_enable_next;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;

  assign irq_set[0] = layer_finish | layer_cut;
  assign irq_set[1] = bist_finish | bist_cut;
  assign irq_clear  = write_irq_status ? hwdata[1:0] : 2'b00;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
  assign irq_enable_next = write_irq_enable ? hwdata[1:0] : irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Reads return the state at the start of the data phase, which takes in
  // a write that completes in the same cycle as the address phase.
  logic [31:0] status_next;
  logic        status_busy_next;
  logic        status_bist_busy_next;

  assign status_busy_next      = layer_busy_next | (layer_orphan_next & layer_level);
  assign status_bist_busy_next = bist_busy_next  | (bist_orphan_next  & bist_level);

  always_comb begin
    status_next     = '0;
    status_next[0]  = status_busy_next;
    status_next[1]  = status_bist_busy_next;
    status_next[2]  = ~core_reset_n;
    status_next[3]  = capture_busy;
    status_next[8]  = layer_done_next;
    status_next[9]  = layer_aborted_next;
    status_next[10] = order_error_next;
    status_next[11] = frame_error_next;
    status_next[12] = bist_done_next;
    status_next[13] = bist_fail_next;
  end

  always_comb begin
    read_value = '0;
    case (service_word)
      OFFSET_ID:            read_value        = IDENTITY;
      OFFSET_STATUS:        read_value        = status_next;
      OFFSET_IRQ_STATUS:    read_value[1:0]   = irq_status_next;
      OFFSET_IRQ_ENABLE:    read_value[1:0]   = irq_enable_next;
      OFFSET_BIST_RESULT:   read_value[8:0]   = bist_result_next;
      OFFSET_GROUPS:        read_value[9:0]   = groups_next;
      OFFSET_STRIPS:        read_value[15:0]  = strips_next;
      OFFSET_CODE_BITS:     read_value[2:0]   = code_bits_next;
      OFFSET_OUTLIER_COUNT: read_value[3:0]   = outlier_count_next;
      default: begin
        if (service_word[9:3] == OFFSET_OUTLIER_INDEX) begin
          read_value[15:0] = outlier_index_next[16*service_word[2:0] +: 16];
        end
      end
    endcase
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The configuration must not change while the core may be capturing it.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!capture_busy || !(write_groups || write_strips || write_code_bits
                                 || write_outlier_count || (|write_outlier_index)));
    end
  end

endmodule
