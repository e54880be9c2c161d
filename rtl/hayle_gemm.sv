// ============================================================================
// hayle_gemm.sv
// Top level of the lookup-dequantization GEMM engine
// ============================================================================
module hayle_gemm (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // code stream
  input  logic         s_code_tvalid,
  output logic         s_code_tready,
  input  logic [255:0] s_code_tdata,
  input  logic         s_code_tlast,

  // parameter stream
  input  logic         s_param_tvalid,
  output logic         s_param_tready,
  input  logic [127:0] s_param_tdata,
  input  logic [1:0]   s_param_tuser,
  input  logic         s_param_tlast,

  // result stream
  output logic         m_res_tvalid,
  input  logic         m_res_tready,
  output logic [127:0] m_res_tdata,
  output logic         m_res_tlast,

  // AHB-Lite slave
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic         hmastlock,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [115:0] scan_in,
  output logic [115:0] scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic core_retime_n;
  logic fabric_reset_n;
  logic core_reset_fabric_n;
  logic fabric_reset_core_n;

  hayle_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n),
    .retime_n    (core_retime_n)
  );

  hayle_reset_sync u_fabric_reset (
    .clk         (fabric_clk),
    .reset_pin_n (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_n     (fabric_reset_n),
    .retime_n    ()
  );

  hayle_reset_sync u_core_reset_fabric (
    .clk         (fabric_clk),
    .reset_pin_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_fabric_n),
    .retime_n    ()
  );

  hayle_reset_sync u_fabric_reset_core (
    .clk         (core_clk),
    .reset_pin_n (fabric_rst_n),
    .test_mode   (test_mode),
    .reset_n     (fabric_reset_core_n),
    .retime_n    ()
  );

  // ---- a copy of the core reset's second retiming stage for each spine
  // region other than the control unit, and one in each tap below
  logic bist_reset_n;
  logic ingest_reset_n;
  logic sequencer_reset_n;
  logic code_memory_reset_n;
  logic activation_memory_reset_n;
  logic table_memory_reset_n;
  logic outlier_bus_reset_n;
  logic result_unit_reset_n;

  hayle_reset_copy u_bist_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (bist_reset_n)
  );

  hayle_reset_copy u_ingest_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (ingest_reset_n)
  );

  hayle_reset_copy u_sequencer_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (sequencer_reset_n)
  );

  hayle_reset_copy u_code_memory_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (code_memory_reset_n)
  );

  hayle_reset_copy u_activation_memory_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (activation_memory_reset_n)
  );

  hayle_reset_copy u_table_memory_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (table_memory_reset_n)
  );

  hayle_reset_copy u_outlier_bus_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (outlier_bus_reset_n)
  );

  hayle_reset_copy u_result_unit_reset (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
    .reset_n    (result_unit_reset_n)
  );

  // ==========================================================================
  // Registers and clock-domain crossings
  // ==========================================================================

  logic         layer_start;
  logic [9:0]   layer_groups;
  logic [15:0]  layer_strips;
  logic [2:0]   layer_code_bits;
  logic [3:0]   layer_outlier_count;
  logic [127:0] layer_outlier_index;
  logic         layer_active;
  logic         layer_running;
  logic         layer_end;
  logic         layer_end_aborted;
  logic         layer_end_order_error;
  logic         layer_end_frame_error;
  logic         bist_start;
  logic         bist_active;
  logic         bist_end;
  logic [8:0]   bist_failed;

  hayle_control u_control (
    .fabric_clk            (fabric_clk),
    .fabric_reset_n        (fabric_reset_n),
    .core_reset_fabric_n   (core_reset_fabric_n),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hburst                (hburst),
    .hprot                 (hprot),
    .hmastlock             (hmastlock),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hresp                 (hresp),
    .hrdata                (hrdata),
    .irq                   (irq),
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

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  logic         bist_select;
  logic         bist_enable;
  logic         bist_write;
  logic [7:0]   bist_address;
  logic [127:0] bist_write_data;
  logic [511:0] code_bist_read_data;
  logic [127:0] activation_bist_read_data;
  logic [127:0] table_bist_read_data;
  logic [127:0] partial_bist_read_data;

  hayle_bist u_bist (
    .clk                  (core_clk),
    .rst_n                (bist_reset_n),
    .start                (bist_start),
    .stop                 (~fabric_reset_core_n),
    .active               (bist_active),
    .done                 (bist_end),
    .failed               (bist_failed),
    .bist_select          (bist_select),
    .bist_enable          (bist_enable),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .code_read_data       (code_bist_read_data),
    .activation_read_data (activation_bist_read_data),
    .table_read_data      (table_bist_read_data),
    .partial_read_data    (partial_bist_read_data)
  );

  // ==========================================================================
  // Stream ingest
  // ==========================================================================

  logic         ingest_hold;
  logic         ingest_abort;
  logic         order_error;
  logic         frame_error;
  logic         inputs_ended;
  logic         code_valid;
  logic         code_ready;
  logic [255:0] code_data;
  logic         activation_valid;
  logic         activation_ready;
  logic [127:0] activation_data;
  logic         table_valid;
  logic         table_ready;
  logic [127:0] table_data;
  logic         scale_valid;
  logic         scale_ready;
  logic [95:0]  scale_data;
  logic         outlier_valid;
  logic         outlier_ready;
  logic [127:0] outlier_data;

  hayle_ingest u_ingest (
    .clk                 (core_clk),
    .rst_n               (ingest_reset_n),
    .scan_en             (scan_en),
    .s_code_tvalid       (s_code_tvalid),
    .s_code_tready       (s_code_tready),
    .s_code_tdata        (s_code_tdata),
    .s_code_tlast        (s_code_tlast),
    .s_param_tvalid      (s_param_tvalid),
    .s_param_tready      (s_param_tready),
    .s_param_tdata       (s_param_tdata),
    .s_param_tuser       (s_param_tuser),
    .s_param_tlast       (s_param_tlast),
    .layer_start         (layer_start),
    .layer_groups        (layer_groups),
    .layer_strips        (layer_strips),
    .layer_code_bits     (layer_code_bits),
    .layer_outlier_count (layer_outlier_count),
    .abort               (ingest_abort),
    .hold                (ingest_hold),
    .order_error         (order_error),
    .frame_error         (frame_error),
    .inputs_ended        (inputs_ended),
    .code_valid          (code_valid),
    .code_ready          (code_ready),
    .code_data           (code_data),
    .activation_valid    (activation_valid),
    .activation_ready    (activation_ready),
    .activation_data     (activation_data),
    .table_valid         (table_valid),
    .table_ready         (table_ready),
    .table_data          (table_data),
    .scale_valid         (scale_valid),
    .scale_ready         (scale_ready),
    .scale_data          (scale_data),
    .outlier_valid       (outlier_valid),
    .outlier_ready       (outlier_ready),
    .outlier_data        (outlier_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic         result_credit;
  logic         result_claim;
  logic         results_ended;
  logic [1:0]   bank_ready;
  logic         slot_ready;
  logic         pass_ready;
  logic         shadow_ready;
  logic         code_read;
  logic         code_bank;
  logic [7:0]   code_address;
  logic         code_release;
  logic         pair_valid;
  logic [2:0]   pair_position;
  logic [15:0]  pair_channel;
  logic         activation_read_next;
  logic         activation_read;
  logic [7:0]   activation_address;
  logic         pass_done;
  logic         group_binning;
  logic [5:0]   group_pair;
  logic         outlier_step;
  logic [2:0]   outlier_step_slot;
  logic         spine_bin_valid;
  logic         spine_group_swap;
  logic         spine_group_first;
  logic         spine_group_last;
  logic         spine_group_outlier_seed;
  logic         spine_clear;

  hayle_sequencer u_sequencer (
    .clk                     (core_clk),
    .rst_n                   (sequencer_reset_n),
    .scan_en                 (scan_en),
    .fabric_reset_n          (fabric_reset_core_n),
    .layer_start             (layer_start),
    .layer_groups            (layer_groups),
    .layer_strips            (layer_strips),
    .layer_code_bits         (layer_code_bits),
    .layer_outlier_count     (layer_outlier_count),
    .layer_active            (layer_active),
    .layer_running           (layer_running),
    .layer_end               (layer_end),
    .layer_end_aborted       (layer_end_aborted),
    .layer_end_order_error   (layer_end_order_error),
    .layer_end_frame_error   (layer_end_frame_error),
    .bist_active             (bist_active),
    .hold                    (ingest_hold),
    .order_error             (order_error),
    .frame_error             (frame_error),
    .inputs_ended            (inputs_ended),
    .results_ended           (results_ended),
    .result_credit           (result_credit),
    .result_claim            (result_claim),
    .layer_abort             (ingest_abort),
    .bank_ready              (bank_ready),
    .slot_ready              (slot_ready),
    .pass_ready              (pass_ready),
    .shadow_ready            (shadow_ready),
    .code_read               (code_read),
    .code_bank               (code_bank),
    .code_address            (code_address),
    .code_release            (code_release),
    .pair_valid              (pair_valid),
    .pair_position           (pair_position),
    .pair_channel            (pair_channel),
    .activation_read_next    (activation_read_next),
    .activation_read         (activation_read),
    .activation_address      (activation_address),
    .pass_done               (pass_done),
    .group_binning           (group_binning),
    .group_pair              (group_pair),
    .outlier_step            (outlier_step),
    .outlier_step_slot       (outlier_step_slot),
    .tile_bin_valid          (spine_bin_valid),
    .tile_group_swap         (spine_group_swap),
    .tile_group_first        (spine_group_first),
    .tile_group_last         (spine_group_last),
    .tile_group_outlier_seed (spine_group_outlier_seed),
    .tile_clear              (spine_clear)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  logic [255:0] spine_codes;
  logic [7:0]   spine_act_even;
  logic [7:0]   spine_act_odd;
  logic         spine_outlier_act_valid;
  logic [2:0]   spine_outlier_act_index;
  logic [7:0]   spine_outlier_act;
  logic [7:0]   spine_table_valid;
  logic [1:0]   spine_table_lane;
  logic [127:0] spine_table_levels;
  logic [2:0]   spine_table_scale;
  logic [7:0]   spine_weight_valid;
  logic [1:0]   spine_weight_lane;
  logic [63:0]  spine_weights;

  hayle_code_memory u_code_memory (
    .clk             (core_clk),
    .rst_n           (code_memory_reset_n),
    .layer_start     (layer_start),
    .layer_running   (layer_running),
    .layer_groups    (layer_groups),
    .layer_strips    (layer_strips),
    .layer_code_bits (layer_code_bits),
    .code_valid      (code_valid),
    .code_ready      (code_ready),
    .code_data       (code_data),
    .bank_ready      (bank_ready),
    .code_read       (code_read),
    .code_bank       (code_bank),
    .code_address    (code_address),
    .code_release    (code_release),
    .pair_odd        (pair_valid & pair_position[0]),
    .tile_codes      (spine_codes),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .bist_read_data  (code_bist_read_data)
  );

  hayle_activation_memory u_activation_memory (
    .clk                    (core_clk),
    .rst_n                  (activation_memory_reset_n),
    .scan_en                (scan_en),
    .layer_start            (layer_start),
    .layer_running          (layer_running),
    .layer_groups           (layer_groups),
    .layer_outlier_count    (layer_outlier_count),
    .layer_outlier_index    (layer_outlier_index),
    .activation_valid       (activation_valid),
    .activation_ready       (activation_ready),
    .activation_data        (activation_data),
    .pass_ready             (pass_ready),
    .pass_done              (pass_done),
    .pair_valid             (pair_valid),
    .pair_position          (pair_position),
    .pair_channel           (pair_channel),
    .activation_read_next   (activation_read_next),
    .activation_read        (activation_read),
    .activation_address     (activation_address),
    .outlier_step           (outlier_step),
    .outlier_step_slot      (outlier_step_slot),
    .tile_act_even          (spine_act_even),
    .tile_act_odd           (spine_act_odd),
    .tile_outlier_act_valid (spine_outlier_act_valid),
    .tile_outlier_act_index (spine_outlier_act_index),
    .tile_outlier_act       (spine_outlier_act),
    .bist_select            (bist_select),
    .bist_enable            (bist_enable),
    .bist_write             (bist_write),
    .bist_address           (bist_address),
    .bist_write_data        (bist_write_data),
    .bist_read_data         (activation_bist_read_data)
  );

  hayle_table_memory u_table_memory (
    .clk               (core_clk),
    .rst_n             (table_memory_reset_n),
    .scan_en           (scan_en),
    .layer_start       (layer_start),
    .layer_running     (layer_running),
    .table_valid       (table_valid),
    .table_ready       (table_ready),
    .table_data        (table_data),
    .scale_valid       (scale_valid),
    .scale_ready       (scale_ready),
    .scale_data        (scale_data),
    .slot_ready        (slot_ready),
    .group_binning     (group_binning),
    .group_pair        (group_pair),
    .tile_table_valid  (spine_table_valid),
    .tile_table_lane   (spine_table_lane),
    .tile_table_levels (spine_table_levels),
    .tile_table_scale  (spine_table_scale),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[63:0]),
    .bist_read_data    (table_bist_read_data)
  );

  hayle_outlier_bus u_outlier_bus (
    .clk               (core_clk),
    .rst_n             (outlier_bus_reset_n),
    .layer_start       (layer_start),
    .layer_running     (layer_running),
    .outlier_valid     (outlier_valid),
    .outlier_ready     (outlier_ready),
    .outlier_data      (outlier_data),
    .shadow_ready      (shadow_ready),
    .outlier_step      (outlier_step),
    .outlier_step_slot (outlier_step_slot),
    .tile_weight_valid (spine_weight_valid),
    .tile_weight_lane  (spine_weight_lane),
    .tile_weights      (spine_weights)
  );

  // ==========================================================================
  // Distribution taps
  // ==========================================================================

  logic [7:0]        tile_rst_n;
  logic [7:0]        tile_bin_valid;
  logic [7:0][31:0]  tile_bin_codes;
  logic [7:0][7:0]   tile_bin_act_even;
  logic [7:0][7:0]   tile_bin_act_odd;
  logic [7:0]        tile_group_swap;
  logic [7:0]        tile_group_first;
  logic [7:0]        tile_group_last;
  logic [7:0]        tile_group_outlier_seed;
  logic [7:0]        tile_table_valid;
  logic [7:0][1:0]   tile_table_lane;
  logic [7:0][127:0] tile_table_levels;
  logic [7:0][2:0]   tile_table_scale;
  logic [7:0]        tile_outlier_weight_valid;
  logic [7:0][1:0]   tile_outlier_weight_lane;
  logic [7:0][63:0]  tile_outlier_weights;
  logic [7:0]        tile_outlier_act_valid;
  logic [7:0][2:0]   tile_outlier_act_index;
  logic [7:0][7:0]   tile_outlier_act;
  logic [7:0]        tile_clear;

  // Tap c feeds the south tile c and the north tile c + 4 of its column.
  for (genvar c = 0; c < 4; c++) begin : g_tap
    logic         column_rst_n;
    logic         column_bin_valid;
    logic [63:0]  column_bin_codes;
    logic [7:0]   column_bin_act_even;
    logic [7:0]   column_bin_act_odd;
    logic         column_group_swap;
    logic         column_group_first;
    logic         column_group_last;
    logic         column_group_outlier_seed;
    logic [1:0]   column_table_valid;
    logic [1:0]   column_table_lane;
    logic [127:0] column_table_levels;
    logic [2:0]   column_table_scale;
    logic [1:0]   column_weight_valid;
    logic [1:0]   column_weight_lane;
    logic [63:0]  column_weights;
    logic         column_outlier_act_valid;
    logic [2:0]   column_outlier_act_index;
    logic [7:0]   column_outlier_act;
    logic         column_clear;
    logic         column_tap_reset_n;

    hayle_reset_copy u_tap_reset (
      .clk        (core_clk),
      .test_mode  (test_mode),
      .retime_n   (core_retime_n),
    .bypass_n   (core_rst_n),
      .reset_n    (column_tap_reset_n)
    );

    hayle_tap u_tap (
      .clk                       (core_clk),
      .rst_n                     (column_tap_reset_n),
      .bin_valid                 (spine_bin_valid),
      .bin_codes                 ({spine_codes[32*(c+4) +: 32], spine_codes[32*c +: 32]}),
      .bin_act_even              (spine_act_even),
      .bin_act_odd               (spine_act_odd),
      .group_swap                (spine_group_swap),
      .group_first               (spine_group_first),
      .group_last                (spine_group_last),
      .group_outlier_seed        (spine_group_outlier_seed),
      .table_valid               ({spine_table_valid[c+4], spine_table_valid[c]}),
      .table_lane                (spine_table_lane),
      .table_levels              (spine_table_levels),
      .table_scale               (spine_table_scale),
      .outlier_weight_valid      ({spine_weight_valid[c+4], spine_weight_valid[c]}),
      .outlier_weight_lane       (spine_weight_lane),
      .outlier_weights           (spine_weights),
      .outlier_act_valid         (spine_outlier_act_valid),
      .outlier_act_index         (spine_outlier_act_index),
      .outlier_act               (spine_outlier_act),
      .clear                     (spine_clear),
      .tile_rst_n                (column_rst_n),
      .tile_bin_valid            (column_bin_valid),
      .tile_bin_codes            (column_bin_codes),
      .tile_bin_act_even         (column_bin_act_even),
      .tile_bin_act_odd          (column_bin_act_odd),
      .tile_group_swap           (column_group_swap),
      .tile_group_first          (column_group_first),
      .tile_group_last           (column_group_last),
      .tile_group_outlier_seed   (column_group_outlier_seed),
      .tile_table_valid          (column_table_valid),
      .tile_table_lane           (column_table_lane),
      .tile_table_levels         (column_table_levels),
      .tile_table_scale          (column_table_scale),
      .tile_outlier_weight_valid (column_weight_valid),
      .tile_outlier_weight_lane  (column_weight_lane),
      .tile_outlier_weights      (column_weights),
      .tile_outlier_act_valid    (column_outlier_act_valid),
      .tile_outlier_act_index    (column_outlier_act_index),
      .tile_outlier_act          (column_outlier_act),
      .tile_clear                (column_clear)
    );

    for (genvar n = 0; n < 2; n++) begin : g_side
      localparam int TILE = c + 4 * n;

      assign tile_rst_n[TILE]                = column_rst_n;
      assign tile_bin_valid[TILE]            = column_bin_valid;
      assign tile_bin_codes[TILE]            = column_bin_codes[32*n +: 32];
      assign tile_bin_act_even[TILE]         = column_bin_act_even;
      assign tile_bin_act_odd[TILE]          = column_bin_act_odd;
      assign tile_group_swap[TILE]           = column_group_swap;
      assign tile_group_first[TILE]          = column_group_first;
      assign tile_group_last[TILE]           = column_group_last;
      assign tile_group_outlier_seed[TILE]   = column_group_outlier_seed;
      assign tile_table_valid[TILE]          = column_table_valid[n];
      assign tile_table_lane[TILE]           = column_table_lane;
      assign tile_table_levels[TILE]         = column_table_levels;
      assign tile_table_scale[TILE]          = column_table_scale;
      assign tile_outlier_weight_valid[TILE] = column_weight_valid[n];
      assign tile_outlier_weight_lane[TILE]  = column_weight_lane;
      assign tile_outlier_weights[TILE]      = column_weights;
      assign tile_outlier_act_valid[TILE]    = column_outlier_act_valid;
      assign tile_outlier_act_index[TILE]    = column_outlier_act_index;
      assign tile_outlier_act[TILE]          = column_outlier_act;
      assign tile_clear[TILE]                = column_clear;
    end
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic [7:0]       tile_result_valid;
  logic [7:0][1:0]  tile_result_lane;
  logic [7:0][39:0] tile_result_data;

  // Tile t owns chains 10t to 10t+9. Chains 80 to 115 belong to the top level
  // and are stitched at scan insertion.
  assign scan_out[115:80] = '0;

  hayle_tile u_tile_0 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[9:0]),
    .scan_out             (scan_out[9:0]),
    .bin_valid            (tile_bin_valid[0]),
    .bin_codes            (tile_bin_codes[0]),
    .bin_act_even         (tile_bin_act_even[0]),
    .bin_act_odd          (tile_bin_act_odd[0]),
    .group_swap           (tile_group_swap[0]),
    .group_first          (tile_group_first[0]),
    .group_last           (tile_group_last[0]),
    .group_outlier_seed   (tile_group_outlier_seed[0]),
    .table_valid          (tile_table_valid[0]),
    .table_lane           (tile_table_lane[0]),
    .table_levels         (tile_table_levels[0]),
    .table_scale          (tile_table_scale[0]),
    .outlier_weight_valid (tile_outlier_weight_valid[0]),
    .outlier_weight_lane  (tile_outlier_weight_lane[0]),
    .outlier_weights      (tile_outlier_weights[0]),
    .outlier_act_valid    (tile_outlier_act_valid[0]),
    .outlier_act_index    (tile_outlier_act_index[0]),
    .outlier_act          (tile_outlier_act[0]),
    .clear                (tile_clear[0]),
    .result_valid         (tile_result_valid[0]),
    .result_lane          (tile_result_lane[0]),
    .result_data          (tile_result_data[0])
  );

  hayle_tile u_tile_1 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[1]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[19:10]),
    .scan_out             (scan_out[19:10]),
    .bin_valid            (tile_bin_valid[1]),
    .bin_codes            (tile_bin_codes[1]),
    .bin_act_even         (tile_bin_act_even[1]),
    .bin_act_odd          (tile_bin_act_odd[1]),
    .group_swap           (tile_group_swap[1]),
    .group_first          (tile_group_first[1]),
    .group_last           (tile_group_last[1]),
    .group_outlier_seed   (tile_group_outlier_seed[1]),
    .table_valid          (tile_table_valid[1]),
    .table_lane           (tile_table_lane[1]),
    .table_levels         (tile_table_levels[1]),
    .table_scale          (tile_table_scale[1]),
    .outlier_weight_valid (tile_outlier_weight_valid[1]),
    .outlier_weight_lane  (tile_outlier_weight_lane[1]),
    .outlier_weights      (tile_outlier_weights[1]),
    .outlier_act_valid    (tile_outlier_act_valid[1]),
    .outlier_act_index    (tile_outlier_act_index[1]),
    .outlier_act          (tile_outlier_act[1]),
    .clear                (tile_clear[1]),
    .result_valid         (tile_result_valid[1]),
    .result_lane          (tile_result_lane[1]),
    .result_data          (tile_result_data[1])
  );

  hayle_tile u_tile_2 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[29:20]),
    .scan_out             (scan_out[29:20]),
    .bin_valid            (tile_bin_valid[2]),
    .bin_codes            (tile_bin_codes[2]),
    .bin_act_even         (tile_bin_act_even[2]),
    .bin_act_odd          (tile_bin_act_odd[2]),
    .group_swap           (tile_group_swap[2]),
    .group_first          (tile_group_first[2]),
    .group_last           (tile_group_last[2]),
    .group_outlier_seed   (tile_group_outlier_seed[2]),
    .table_valid          (tile_table_valid[2]),
    .table_lane           (tile_table_lane[2]),
    .table_levels         (tile_table_levels[2]),
    .table_scale          (tile_table_scale[2]),
    .outlier_weight_valid (tile_outlier_weight_valid[2]),
    .outlier_weight_lane  (tile_outlier_weight_lane[2]),
    .outlier_weights      (tile_outlier_weights[2]),
    .outlier_act_valid    (tile_outlier_act_valid[2]),
    .outlier_act_index    (tile_outlier_act_index[2]),
    .outlier_act          (tile_outlier_act[2]),
    .clear                (tile_clear[2]),
    .result_valid         (tile_result_valid[2]),
    .result_lane          (tile_result_lane[2]),
    .result_data          (tile_result_data[2])
  );

  hayle_tile u_tile_3 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[3]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[39:30]),
    .scan_out             (scan_out[39:30]),
    .bin_valid            (tile_bin_valid[3]),
    .bin_codes            (tile_bin_codes[3]),
    .bin_act_even         (tile_bin_act_even[3]),
    .bin_act_odd          (tile_bin_act_odd[3]),
    .group_swap           (tile_group_swap[3]),
    .group_first          (tile_group_first[3]),
    .group_last           (tile_group_last[3]),
    .group_outlier_seed   (tile_group_outlier_seed[3]),
    .table_valid          (tile_table_valid[3]),
    .table_lane           (tile_table_lane[3]),
    .table_levels         (tile_table_levels[3]),
    .table_scale          (tile_table_scale[3]),
    .outlier_weight_valid (tile_outlier_weight_valid[3]),
    .outlier_weight_lane  (tile_outlier_weight_lane[3]),
    .outlier_weights      (tile_outlier_weights[3]),
    .outlier_act_valid    (tile_outlier_act_valid[3]),
    .outlier_act_index    (tile_outlier_act_index[3]),
    .outlier_act          (tile_outlier_act[3]),
    .clear                (tile_clear[3]),
    .result_valid         (tile_result_valid[3]),
    .result_lane          (tile_result_lane[3]),
    .result_data          (tile_result_data[3])
  );

  hayle_tile u_tile_4 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[4]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[49:40]),
    .scan_out             (scan_out[49:40]),
    .bin_valid            (tile_bin_valid[4]),
    .bin_codes            (tile_bin_codes[4]),
    .bin_act_even         (tile_bin_act_even[4]),
    .bin_act_odd          (tile_bin_act_odd[4]),
    .group_swap           (tile_group_swap[4]),
    .group_first          (tile_group_first[4]),
    .group_last           (tile_group_last[4]),
    .group_outlier_seed   (tile_group_outlier_seed[4]),
    .table_valid          (tile_table_valid[4]),
    .table_lane           (tile_table_lane[4]),
    .table_levels         (tile_table_levels[4]),
    .table_scale          (tile_table_scale[4]),
    .outlier_weight_valid (tile_outlier_weight_valid[4]),
    .outlier_weight_lane  (tile_outlier_weight_lane[4]),
    .outlier_weights      (tile_outlier_weights[4]),
    .outlier_act_valid    (tile_outlier_act_valid[4]),
    .outlier_act_index    (tile_outlier_act_index[4]),
    .outlier_act          (tile_outlier_act[4]),
    .clear                (tile_clear[4]),
    .result_valid         (tile_result_valid[4]),
    .result_lane          (tile_result_lane[4]),
    .result_data          (tile_result_data[4])
  );

  hayle_tile u_tile_5 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[5]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[59:50]),
    .scan_out             (scan_out[59:50]),
    .bin_valid            (tile_bin_valid[5]),
    .bin_codes            (tile_bin_codes[5]),
    .bin_act_even         (tile_bin_act_even[5]),
    .bin_act_odd          (tile_bin_act_odd[5]),
    .group_swap           (tile_group_swap[5]),
    .group_first          (tile_group_first[5]),
    .group_last           (tile_group_last[5]),
    .group_outlier_seed   (tile_group_outlier_seed[5]),
    .table_valid          (tile_table_valid[5]),
    .table_lane           (tile_table_lane[5]),
    .table_levels         (tile_table_levels[5]),
    .table_scale          (tile_table_scale[5]),
    .outlier_weight_valid (tile_outlier_weight_valid[5]),
    .outlier_weight_lane  (tile_outlier_weight_lane[5]),
    .outlier_weights      (tile_outlier_weights[5]),
    .outlier_act_valid    (tile_outlier_act_valid[5]),
    .outlier_act_index    (tile_outlier_act_index[5]),
    .outlier_act          (tile_outlier_act[5]),
    .clear                (tile_clear[5]),
    .result_valid         (tile_result_valid[5]),
    .result_lane          (tile_result_lane[5]),
    .result_data          (tile_result_data[5])
  );

  hayle_tile u_tile_6 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[6]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[69:60]),
    .scan_out             (scan_out[69:60]),
    .bin_valid            (tile_bin_valid[6]),
    .bin_codes            (tile_bin_codes[6]),
    .bin_act_even         (tile_bin_act_even[6]),
    .bin_act_odd          (tile_bin_act_odd[6]),
    .group_swap           (tile_group_swap[6]),
    .group_first          (tile_group_first[6]),
    .group_last           (tile_group_last[6]),
    .group_outlier_seed   (tile_group_outlier_seed[6]),
    .table_valid          (tile_table_valid[6]),
    .table_lane           (tile_table_lane[6]),
    .table_levels         (tile_table_levels[6]),
    .table_scale          (tile_table_scale[6]),
    .outlier_weight_valid (tile_outlier_weight_valid[6]),
    .outlier_weight_lane  (tile_outlier_weight_lane[6]),
    .outlier_weights      (tile_outlier_weights[6]),
    .outlier_act_valid    (tile_outlier_act_valid[6]),
    .outlier_act_index    (tile_outlier_act_index[6]),
    .outlier_act          (tile_outlier_act[6]),
    .clear                (tile_clear[6]),
    .result_valid         (tile_result_valid[6]),
    .result_lane          (tile_result_lane[6]),
    .result_data          (tile_result_data[6])
  );

  hayle_tile u_tile_7 (
    .clk                  (core_clk),
    .rst_n                (tile_rst_n[7]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (scan_in[79:70]),
    .scan_out             (scan_out[79:70]),
    .bin_valid            (tile_bin_valid[7]),
    .bin_codes            (tile_bin_codes[7]),
    .bin_act_even         (tile_bin_act_even[7]),
    .bin_act_odd          (tile_bin_act_odd[7]),
    .group_swap           (tile_group_swap[7]),
    .group_first          (tile_group_first[7]),
    .group_last           (tile_group_last[7]),
    .group_outlier_seed   (tile_group_outlier_seed[7]),
    .table_valid          (tile_table_valid[7]),
    .table_lane           (tile_table_lane[7]),
    .table_levels         (tile_table_levels[7]),
    .table_scale          (tile_table_scale[7]),
    .outlier_weight_valid (tile_outlier_weight_valid[7]),
    .outlier_weight_lane  (tile_outlier_weight_lane[7]),
    .outlier_weights      (tile_outlier_weights[7]),
    .outlier_act_valid    (tile_outlier_act_valid[7]),
    .outlier_act_index    (tile_outlier_act_index[7]),
    .outlier_act          (tile_outlier_act[7]),
    .clear                (tile_clear[7]),
    .result_valid         (tile_result_valid[7]),
    .result_lane          (tile_result_lane[7]),
    .result_data          (tile_result_data[7])
  );
  // ==========================================================================
  // Result unit
  // ==========================================================================

  hayle_result_unit u_result_unit (
    .clk               (core_clk),
    .rst_n             (result_unit_reset_n),
    .scan_en           (scan_en),
    .m_res_tvalid      (m_res_tvalid),
    .m_res_tready      (m_res_tready),
    .m_res_tdata       (m_res_tdata),
    .m_res_tlast       (m_res_tlast),
    .layer_start       (layer_start),
    .layer_groups      (layer_groups),
    .layer_strips      (layer_strips),
    .abort             (ingest_abort),
    .tile_result_valid (tile_result_valid),
    .tile_result_lane  (tile_result_lane),
    .tile_result_data  (tile_result_data),
    .result_credit     (result_credit),
    .result_claim      (result_claim),
    .results_ended     (results_ended),
    .bist_select       (bist_select),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[63:0]),
    .bist_read_data    (partial_bist_read_data)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  // An activation selected from the latest read reaches its bin one edge
  // after it is at the tile port, so that read must lie four or five edges
  // before the bin update.
  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      if (tile_bin_valid[0]) begin
        assert ($past(activation_read, 3) || $past(activation_read, 4));
      end
    end
  end

endmodule
