// ============================================================================
// hayle_control.sv
// Register block and clock-domain crossings
// ============================================================================
module hayle_control (
  // ---- fabric domain
  input  logic         fabric_clk,
  input  logic         fabric_reset_n,
  input  logic         core_reset_fabric_n,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   htrans,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // ---- core domain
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

  logic         layer_request;
  logic         bist_request;
  logic         capture_busy;
  logic         bist_start_busy;
  logic [9:0]   config_groups;
  logic [15:0]  config_strips;
  logic [2:0]   config_code_bits;
  logic [3:0]   config_outlier_count;
  logic [127:0] config_outlier_index;
  logic         fabric_layer_end;
  logic         fabric_layer_aborted;
  logic         fabric_order_error;
  logic         fabric_frame_error;
  logic         fabric_bist_end;
  logic [8:0]   fabric_bist_failed;
  logic         fabric_layer_active;
  logic         fabric_bist_active;

  // hburst, hprot and hmastlock are ignored, so a burst is a series of
  // single transfers. IDLE and BUSY differ only in htrans[0], and hwdata
  // bits above 15 belong to no register field.

  // ---- registers, fabric domain
  hayle_registers u_registers (
    .clk                   (fabric_clk),
    .rst_n                 (fabric_reset_n),
    .core_reset_n          (core_reset_fabric_n),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans_active         (htrans[1]),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata[15:0]),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .irq                   (irq),
    .layer_request         (layer_request),
    .bist_request          (bist_request),
    .capture_busy          (capture_busy),
    .bist_start_busy       (bist_start_busy),
    .layer_end             (fabric_layer_end),
    .layer_end_aborted     (fabric_layer_aborted),
    .layer_end_order_error (fabric_order_error),
    .layer_end_frame_error (fabric_frame_error),
    .bist_end              (fabric_bist_end),
    .bist_end_failed       (fabric_bist_failed),
    .layer_active          (fabric_layer_active),
    .bist_active           (fabric_bist_active),
    .config_groups         (config_groups),
    .config_strips         (config_strips),
    .config_code_bits      (config_code_bits),
    .config_outlier_count  (config_outlier_count),
    .config_outlier_index  (config_outlier_index)
  );

  // ---- handshakes, both domains
  hayle_crossing u_crossing (
    .fabric_clk            (fabric_clk),
    .fabric_reset_n        (fabric_reset_n),
    .core_reset_fabric_n   (core_reset_fabric_n),
    .layer_request         (layer_request),
    .bist_request          (bist_request),
    .capture_busy          (capture_busy),
    .bist_start_busy       (bist_start_busy),
    .config_groups         (config_groups),
    .config_strips         (config_strips),
    .config_code_bits      (config_code_bits),
    .config_outlier_count  (config_outlier_count),
    .config_outlier_index  (config_outlier_index),
    .fabric_layer_end      (fabric_layer_end),
    .fabric_layer_aborted  (fabric_layer_aborted),
    .fabric_order_error    (fabric_order_error),
    .fabric_frame_error    (fabric_frame_error),
    .fabric_bist_end       (fabric_bist_end),
    .fabric_bist_failed    (fabric_bist_failed),
    .fabric_layer_active   (fabric_layer_active),
    .fabric_bist_active    (fabric_bist_active),
    .core_clk              (core_clk),
    .core_reset_n          (core_reset_n),
    .fabric_reset_core_n   (fabric_reset_core_n),
    .layer_start           (layer_start),
    .layer_groups          (layer_groups),
    .layer_strips          (layer_strips),
    .layer_code_bits       (layer_code_bits),
    .layer_outlier_count   (layer_outlier_count),
    .layer_outlier_index   (layer_outlier_index),
    .bist_start            (bist_start),
    .layer_active          (layer_active),
    .layer_end             (layer_end),
    .layer_end_aborted     (layer_end_aborted),
    .layer_end_order_error (layer_end_order_error),
    .layer_end_frame_error (layer_end_frame_error),
    .bist_active           (bist_active),
    .bist_end              (bist_end),
    .bist_failed           (bist_failed)
  );

endmodule
