// ============================================================================
// hayle_code_memory.sv
// Ping-pong code banks and per-tile code slices
// ============================================================================
module hayle_code_memory (
  input  logic         clk,
  input  logic         rst_n,

  // layer
  input  logic         layer_start,
  input  logic         layer_running,
  input  logic [9:0]   layer_groups,
  input  logic [15:0]  layer_strips,
  input  logic [2:0]   layer_code_bits,

  // code words from the ingest
  input  logic         code_valid,
  output logic         code_ready,
  input  logic [255:0] code_data,

  // reads from the sequencer
  output logic [1:0]   bank_ready,
  input  logic         code_read,
  input  logic         code_bank,
  input  logic [7:0]   code_address,
  input  logic         code_release,
  input  logic         pair_odd,

  // codes of all tiles, two 4-bit codes a lane
  output logic [255:0] tile_codes,

  // BIST
  input  logic         bist_select,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic [127:0] bist_write_data,
  output logic [511:0] bist_read_data
);

  // ==========================================================================
  // Writes, four groups a bank
  // ==========================================================================

  // The groups and strips still to come are counted down, which keeps the
  // configuration arithmetic out of the ready path. The word, slot and
  // layer ends are kept as flags, so that code_valid reaches the bank
  // state through two gates.
  logic        write_bank;
  logic [1:0]  write_slot;
  logic [5:0]  write_word;
  logic [9:0]  groups_left;
  logic [15:0] strips_left;
  logic        write_done;
  logic        word_last;
  logic        slot_last;
  logic        final_group;
  logic        write_fire;
  logic [5:0]  last_word;
  logic        group_written;
  logic        layer_written;
  logic        bank_written;
  logic        release_write_bank;
  logic        release_other_bank;
  logic        stay_blocked;
  logic        swap_blocked;
  logic        code_ready_next;

  assign last_word     = (layer_code_bits == 3'd2) ? 6'd31 : 6'd63;
  assign write_fire    = code_valid & code_ready;
  assign group_written = write_fire & word_last;
  assign layer_written = group_written & final_group;
  assign bank_written  = group_written & (slot_last | final_group);

  // ---- ready for the next word
  // Both outcomes of the bank swap are formed from flops first.
  assign release_write_bank = code_release & (code_bank == write_bank);
  assign release_other_bank = code_release & (code_bank != write_bank);
  assign stay_blocked       = bank_ready[write_bank] & ~release_write_bank;
  assign swap_blocked       = bank_ready[~write_bank] & ~release_other_bank;
  assign code_ready_next    = layer_running & ~write_done
                            & (bank_written ? (~final_group & ~swap_blocked) : ~stay_blocked);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank  <= 1'b0;
      write_slot  <= '0;
      write_word  <= '0;
      groups_left <= '0;
      strips_left <= '0;
      write_done  <= 1'b0;
      word_last   <= 1'b0;
      slot_last   <= 1'b0;
      final_group <= 1'b1;
      bank_ready  <= '0;
      code_ready  <= 1'b0;
    end else if (layer_start) begin
      write_bank  <= 1'b0;
      write_slot  <= '0;
      write_word  <= '0;
      groups_left <= layer_groups - 10'd1;
      strips_left <= layer_strips - 16'd1;
      write_done  <= 1'b0;
      word_last   <= 1'b0;
      slot_last   <= 1'b0;
      final_group <= (layer_groups == 10'd1) & (layer_strips == 16'd1);
      bank_ready  <= '0;
      code_ready  <= 1'b0;
    end else begin
      code_ready <= code_ready_next;
      if (code_release) begin
        bank_ready[code_bank] <= 1'b0;
      end
      if (bank_written) begin
        bank_ready[write_bank] <= 1'b1;
        write_bank             <= ~write_bank;
      end
      if (layer_written) begin
        write_done <= 1'b1;
      end
      if (write_fire) begin
        write_word <= write_word + 6'd1;
        word_last  <= ~word_last & (write_word == last_word - 6'd1);
      end
      if (group_written) begin
        write_word <= '0;
        write_slot <= bank_written ? 2'd0 : write_slot + 2'd1;
        slot_last  <= ~bank_written & (write_slot == 2'd2);
        if (groups_left == 10'd0) begin
          groups_left <= layer_groups - 10'd1;
          strips_left <= strips_left - 16'd1;
          final_group <= (layer_groups == 10'd1) & (strips_left == 16'd1);
        end else begin
          groups_left <= groups_left - 10'd1;
          final_group <= (groups_left == 10'd1) & (strips_left == 16'd0);
        end
      end
    end
  end

  // ==========================================================================
  // SRAMs, two banks of two
  // ==========================================================================

  // SRAM 0 of a bank holds lanes 0 to 15, SRAM 1 lanes 16 to 31
  logic [3:0]        ram_enable;
  logic [3:0]        ram_write;
  logic [3:0][7:0]   ram_address;
  logic [3:0][127:0] ram_write_data;
  logic [3:0][127:0] ram_read_data;

  for (genvar i = 0; i < 4; i++) begin : g_ram
    localparam logic BANK = (i >= 2);

    logic reading;
    logic writing;

    assign reading           = code_read & (code_bank == BANK);
    assign writing           = write_fire & (write_bank == BANK);
    assign ram_enable[i]     = reading | writing;
    assign ram_write[i]      = writing;
    assign ram_address[i]    = reading ? code_address : {write_slot, write_word};
    assign ram_write_data[i] = code_data[128*(i%2) +: 128];

    hayle_sram_256x128 u_ram (
      .clk             (clk),
      .rst_n           (rst_n),
      .enable          (ram_enable[i]),
      .write           (ram_write[i]),
      .address         (ram_address[i]),
      .write_data      (ram_write_data[i]),
      .read_data       (ram_read_data[i]),
      .bist_select     (bist_select),
      .bist_enable     (bist_enable),
      .bist_write      (bist_write),
      .bist_address    (bist_address),
      .bist_write_data (bist_write_data)
    );
  end

  assign bist_read_data = ram_read_data;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  logic         read_e0;
  logic         bank_e0;
  logic         odd_e0;
  logic         odd_e1;
  logic [255:0] word_e1;
  logic [255:0] split;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_e0 <= 1'b0;
      bank_e0 <= 1'b0;
      odd_e0  <= 1'b0;
      odd_e1  <= 1'b0;
    end else begin
      read_e0 <= code_read;
      bank_e0 <= code_bank;
      odd_e0  <= pair_odd;
      odd_e1  <= odd_e0;
    end
  end

  // At 2 bits the word stays here for the second pair of its cycle pair.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_e1 <= '0;
    end else if (read_e0) begin
      if (bank_e0) begin
        word_e1 <= {ram_read_data[3], ram_read_data[2]};
      end else begin
        word_e1 <= {ram_read_data[1], ram_read_data[0]};
      end
    end
  end

  // odd-channel code in the high nibble, even-channel code in the low one
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      case (layer_code_bits)
        3'd2: begin
          if (odd_e1) begin
            split[8*j +: 8] = {2'b00, word_e1[8*j+6 +: 2], 2'b00, word_e1[8*j+4 +: 2]};
          end else begin
            split[8*j +: 8] = {2'b00, word_e1[8*j+2 +: 2], 2'b00, word_e1[8*j +: 2]};
          end
        end
        3'd3: begin
          split[8*j +: 8] = {1'b0, word_e1[8*j+4 +: 3], 1'b0, word_e1[8*j +: 3]};
        end
        default: begin
          split[8*j +: 8] = word_e1[8*j +: 8];
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_codes <= '0;
    end else begin
      tile_codes <= split;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (code_read) begin
        assert (bank_ready[code_bank]);
      end
      if (code_read && write_fire) begin
        assert (code_bank != write_bank);
      end
      if (layer_running) begin
        assert (word_last == (write_word == last_word));
      end
      assert (slot_last == (write_slot == 2'd3));
      assert (final_group == ((groups_left == 10'd0) && (strips_left == 16'd0)));
    end
  end

endmodule
