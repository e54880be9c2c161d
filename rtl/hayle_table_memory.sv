// ============================================================================
// hayle_table_memory.sv
// Level table ring, scale buffer and table bus
// ============================================================================
module hayle_table_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // layer
  input  logic         layer_start,
  input  logic         layer_running,

  // tables and scales from the ingest
  input  logic         table_valid,
  output logic         table_ready,
  input  logic [127:0] table_data,
  input  logic         scale_valid,
  output logic         scale_ready,
  input  logic [95:0]  scale_data,

  // sequencer
  output logic         slot_ready,
  input  logic         group_binning,
  input  logic [5:0]   group_pair,

  // table bus, aligned with the code slices
  output logic [7:0]   tile_table_valid,
  output logic [1:0]   tile_table_lane,
  output logic [127:0] tile_table_levels,
  output logic [2:0]   tile_table_scale,

  // BIST
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [63:0]  bist_write_data,
  output logic [127:0] bist_read_data
);

  // ==========================================================================
  // Ring of eight group slots
  // ==========================================================================

  logic [2:0] write_slot;
  logic [4:0] write_row;
  logic [2:0] read_slot;
  logic [2:0] scale_slot;
  logic [3:0] tables_filled;
  logic [3:0] scales_filled;
  logic [3:0] tables_filled_next;
  logic [3:0] scales_filled_next;
  logic       table_fire;
  logic       scale_fire;
  logic       slot_written;
  logic       slot_released;

  logic [5:0] reads_done;
  logic [5:0] reads_done_next;
  logic [5:0] reads_left;
  logic [5:0] cycles_left;
  logic       read_pending;
  logic       forced_after_read;
  logic       forced_after_write;
  logic       read_forced_next;
  logic       table_read;
  logic [4:0] table_row;

  // A group's 32 reads go anywhere in binning cycles 0 to 62, after the swap
  // of the group before and ahead of its own swap at the tiles. Writes take
  // priority, so the ingest is never held by a fixed read window. The reads
  // are forced only once the remaining ones just fit before cycle 63.
  assign read_pending     = group_binning & (group_pair != 6'd63) & (reads_done != 6'd32);
  assign table_fire       = table_valid & table_ready;
  assign table_read       = read_pending & ~table_fire;
  assign table_row        = reads_done[4:0];
  assign reads_done_next  = (group_binning & (group_pair != 6'd63)) ? reads_done + {5'd0, table_read} : 6'd0;

  // Both outcomes of this cycle are worked out from registers, so the late
  // table_valid only selects between them.
  assign reads_left         = 6'd32 - reads_done;
  assign cycles_left        = 6'd62 - group_pair;
  assign forced_after_read  = (reads_left > 6'd1) & (reads_left - 6'd1 >= cycles_left);
  assign forced_after_write = (reads_left != 6'd0) & (reads_left >= cycles_left);
  assign read_forced_next   = group_binning
                            & (group_pair < 6'd62)
                            & (table_read ? forced_after_read : forced_after_write);

  assign scale_fire         = scale_valid & scale_ready;
  assign slot_written       = table_fire & (write_row == 5'd31);
  assign slot_released      = table_read & (table_row == 5'd31);
  assign tables_filled_next = tables_filled + {3'd0, slot_written} - {3'd0, slot_released};
  assign scales_filled_next = scales_filled + {3'd0, scale_fire} - {3'd0, slot_released};

  // A slot is refilled once its 32 reads are done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot    <= '0;
      write_row     <= '0;
      read_slot     <= '0;
      scale_slot    <= '0;
      tables_filled <= '0;
      scales_filled <= '0;
      reads_done    <= '0;
      table_ready   <= 1'b0;
      scale_ready   <= 1'b0;
    end else if (layer_start) begin
      write_slot    <= '0;
      write_row     <= '0;
      read_slot     <= '0;
      scale_slot    <= '0;
      tables_filled <= '0;
      scales_filled <= '0;
      reads_done    <= '0;
      table_ready   <= 1'b0;
      scale_ready   <= 1'b0;
    end else begin
      tables_filled <= tables_filled_next;
      scales_filled <= scales_filled_next;
      reads_done    <= reads_done_next;
      table_ready   <= layer_running & (tables_filled_next != 4'd8) & ~read_forced_next;
      scale_ready   <= layer_running & (scales_filled_next != 4'd8);
      if (table_fire) begin
        write_row <= write_row + 5'd1;
      end
      if (slot_written) begin
        write_slot <= write_slot + 3'd1;
      end
      if (scale_fire) begin
        scale_slot <= scale_slot + 3'd1;
      end
      if (slot_released) begin
        read_slot <= read_slot + 3'd1;
      end
    end
  end

  assign slot_ready = (tables_filled != 4'd0) & (scales_filled != 4'd0);

  // ==========================================================================
  // Scale buffer
  // ==========================================================================

  logic [95:0] scale_entry [8];

  for (genvar k = 0; k < 8; k++) begin : g_scale
    logic        entry_clk;
    logic        entry_load;
    logic [95:0] entry;

    assign entry_load = scale_fire & (scale_slot == 3'(k));

    hayle_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (entry_load) begin
        entry <= scale_data;
      end
    end

    assign scale_entry[k] = entry;
  end

  // ==========================================================================
  // SRAMs, one 128-bit table a word
  // ==========================================================================

  logic [7:0]   ram_address;
  logic [127:0] read_data;

  assign ram_address = table_read ? {read_slot, table_row} : {write_slot, write_row};

  hayle_sram_256x64 u_ram_low (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (table_read | table_fire),
    .write           (~table_read),
    .address         (ram_address),
    .write_data      (table_data[63:0]),
    .read_data       (read_data[63:0]),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  hayle_sram_256x64 u_ram_high (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (table_read | table_fire),
    .write           (~table_read),
    .address         (ram_address),
    .write_data      (table_data[127:64]),
    .read_data       (read_data[127:64]),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  assign bist_read_data = read_data;

  // ==========================================================================
  // Table bus pipeline
  // ==========================================================================

  logic       read_e0;
  logic [4:0] row_e0;
  logic [2:0] scale_e0;
  logic       read_e1;
  logic [4:0] row_e1;
  logic [2:0] scale_e1;
  logic [127:0] levels_e1;
  logic [95:0]  read_scales;

  assign read_scales = scale_entry[read_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e0   <= 1'b0;
      row_e0    <= '0;
      scale_e0  <= '0;
      read_e1   <= 1'b0;
      row_e1    <= '0;
      scale_e1  <= '0;
      levels_e1 <= '0;
    end else begin
      read_e0   <= table_read;
      row_e0    <= table_row;
      scale_e0  <= read_scales[3*table_row +: 3];
      read_e1   <= read_e0;
      row_e1    <= row_e0;
      scale_e1  <= scale_e0;
      levels_e1 <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_table_valid  <= '0;
      tile_table_lane   <= '0;
      tile_table_levels <= '0;
      tile_table_scale  <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        tile_table_valid[t] <= read_e1 & (row_e1[4:2] == 3'(t));
      end
      tile_table_lane   <= row_e1[1:0];
      tile_table_levels <= levels_e1;
      tile_table_scale  <= scale_e1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (table_read) begin
        assert (tables_filled != 4'd0 && scales_filled != 4'd0);
      end
      if (group_binning && group_pair == 6'd63) begin
        assert (reads_done == 6'd32);
      end
    end
  end

endmodule
