// ============================================================================
// hayle_model.sv
// Layer reference model and stream generator
// ============================================================================
package hayle_model;

  // ---- layer geometry
  localparam int STRIP_ROWS       = 32;
  localparam int GROUP_CHANNELS   = 128;
  localparam int PASS_GROUPS      = 16;
  localparam int SHORT_MAX_GROUPS = 32;
  localparam int ROW_GROUP_STRIPS = 16;
  localparam int HALF_CHANNELS    = 2048;
  localparam int MEMORY_CHANNELS  = 4096;
  localparam int OUTLIER_SLOTS    = 8;
  localparam int LEVELS           = 16;

  // ---- record types
  localparam bit [1:0] RECORD_ACTIVATION = 2'd0;
  localparam bit [1:0] RECORD_TABLE      = 2'd1;
  localparam bit [1:0] RECORD_SCALE      = 2'd2;
  localparam bit [1:0] RECORD_OUTLIER    = 2'd3;

  // ---- beat marks
  // Each beat carries the boundaries that it opens, so that the testbench can
  // place gaps and back-pressure there.
  localparam byte unsigned MARK_GROUP     = 8'h01;
  localparam byte unsigned MARK_BLOCK     = 8'h02;
  localparam byte unsigned MARK_STRIP     = 8'h04;
  localparam byte unsigned MARK_PASS      = 8'h08;
  localparam byte unsigned MARK_ROW_GROUP = 8'h10;

  // ---- data styles
  localparam int STYLE_RANDOM  = 0;
  localparam int STYLE_VIRUS   = 1;
  localparam int STYLE_EXTREME = 2;

  // ---- random numbers
  // One generator for the whole run, seeded from +seed, so that every draw
  // of a run, in any process, follows from its seed alone.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random_next();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void random_seed(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 64'h1;
    void'(random_next());
  endfunction

  // A number from minimum to maximum, arguments in the order of $urandom_range.
  function automatic int random_range(int maximum, int minimum = 0);
    longint span;
    span = longint'(maximum) - longint'(minimum) + 1;
    return minimum + int'(longint'(random_next()) % span);
  endfunction

  class hayle_layer;

    // ---- configuration
    int groups;
    int strips;
    int code_bits;
    int outlier_count;
    int outlier_index [OUTLIER_SLOTS];

    // ---- derived shape
    int channels;
    int rows;
    bit long_layer;
    int passes;
    int row_groups;

    // ---- layer data
    byte          activation [];
    byte unsigned code       [];
    byte          level      [];
    byte unsigned scale      [];
    byte          weight     [];

    // ---- loop bounds
    // Loops run to these members rather than to constants, so Verilator
    // keeps them as loops instead of unrolling the wide-vector bodies.
    int lane_total;
    int lane_pairs;
    int level_total;
    int slot_total;
    int beat_channels;
    int code_slots;
    int pair_halves;
    int group_pairs;

    // ---- streams and results
    bit [256:0]   code_beat   [$];
    byte unsigned code_mark   [$];
    bit [130:0]   param_beat  [$];
    byte unsigned param_mark  [$];
    bit [128:0]   result_beat [$];
    longint       direct_result [];
    longint       model_result  [];
    int           model_faults;

    function new(int groups, int strips, int code_bits, int outlier_count);
      this.groups        = groups;
      this.strips        = strips;
      this.code_bits     = code_bits;
      this.outlier_count = outlier_count;
      foreach (outlier_index[i]) outlier_index[i] = 0;
      channels   = groups * GROUP_CHANNELS;
      rows       = strips * STRIP_ROWS;
      long_layer = groups > SHORT_MAX_GROUPS;
      passes     = long_layer ? (groups + PASS_GROUPS - 1) / PASS_GROUPS : 1;
      row_groups = long_layer ? (strips + ROW_GROUP_STRIPS - 1) / ROW_GROUP_STRIPS : 1;
      activation = new[channels];
      code       = new[rows * channels];
      level      = new[rows * groups * LEVELS];
      scale      = new[rows * groups];
      weight     = new[rows * OUTLIER_SLOTS];
      model_faults = 0;
      lane_total    = STRIP_ROWS;
      lane_pairs    = STRIP_ROWS / 2;
      level_total   = LEVELS;
      slot_total    = OUTLIER_SLOTS;
      beat_channels = 16;
      code_slots    = 4;
      pair_halves   = 2;
      group_pairs   = GROUP_CHANNELS / 2;
    endfunction

    // ---- shape helpers
    function int pass_groups(int pass);
      if (!long_layer) return groups;
      return (groups - PASS_GROUPS * pass) < PASS_GROUPS ? groups - PASS_GROUPS * pass : PASS_GROUPS;
    endfunction

    function int pass_first_group(int pass);
      return long_layer ? PASS_GROUPS * pass : 0;
    endfunction

    function int row_group_first_strip(int row_group);
      return long_layer ? ROW_GROUP_STRIPS * row_group : 0;
    endfunction

    function int row_group_strips(int row_group);
      int first;
      if (!long_layer) return strips;
      first = ROW_GROUP_STRIPS * row_group;
      return (strips - first) < ROW_GROUP_STRIPS ? strips - first : ROW_GROUP_STRIPS;
    endfunction

    function int words_per_group();
      return code_bits == 2 ? GROUP_CHANNELS / 4 : GROUP_CHANNELS / 2;
    endfunction

    function int weights_per_word();
      return code_bits == 2 ? 4 * STRIP_ROWS : 2 * STRIP_ROWS;
    endfunction

    function bit is_outlier(int channel);
      for (int slot = 0; slot < outlier_count; slot++) begin
        if (outlier_index[slot] == channel) return 1'b1;
      end
      return 1'b0;
    endfunction

    function int code_limit();
      return 1 << code_bits;
    endfunction

    // ---- data
    function void fill(int style);
      int limit;
      limit = code_limit();
      if (style == STYLE_VIRUS) begin
        fill_virus();
        return;
      end
      foreach (activation[k]) begin
        activation[k] = style == STYLE_EXTREME ? -8'sd128 : byte'(random_next());
      end
      // Extreme data gives every channel of a row's group one code, which fills
      // a single bin to the limit of its width.
      foreach (code[i]) begin
        code[i] = style == STYLE_EXTREME ? byte'((i / GROUP_CHANNELS) % limit) : byte'(random_range(limit - 1, 0));
      end
      foreach (level[i]) begin
        level[i] = style == STYLE_EXTREME ? -8'sd128 : byte'(random_next());
      end
      foreach (scale[i]) scale[i] = style == STYLE_EXTREME ? 8'd7 : byte'(random_range(7, 0));
      foreach (weight[i]) begin
        weight[i] = style == STYLE_EXTREME ? -8'sd128 : byte'(random_next());
      end
    endfunction

    // Full-swing power virus. The pair of activations of binning cycle m swaps
    // between near -128 and near 127 every cycle, and every lane's two codes
    // move to another bin in every code word of the stream.
    function void fill_virus();
      byte unsigned previous [STRIP_ROWS][2];
      int limit;
      limit = code_limit();
      foreach (activation[k]) begin
        if (((k / 2) % 2) == (k % 2)) activation[k] = byte'(-128 + random_range(3, 0));
        else activation[k] = byte'(127 - random_range(3, 0));
      end
      foreach (level[i]) level[i] = byte'(random_next());
      foreach (scale[i]) scale[i] = byte'(random_range(7, 0));
      foreach (weight[i]) weight[i] = (i % 2) == 0 ? byte'(-128 + random_range(3, 0)) : byte'(127 - random_range(3, 0));
      for (int lane = 0; lane < lane_total; lane++) begin
        previous[lane][0] = 0;
        previous[lane][1] = 0;
      end
      for (int row_group = 0; row_group < row_groups; row_group++) begin
        for (int pass = 0; pass < passes; pass++) begin
          for (int strip_index = 0; strip_index < row_group_strips(row_group); strip_index++) begin
            int strip;
            strip = row_group_first_strip(row_group) + strip_index;
            for (int group_index = 0; group_index < pass_groups(pass); group_index++) begin
              int group_base;
              group_base = (pass_first_group(pass) + group_index) * GROUP_CHANNELS;
              for (int pair = 0; pair < group_pairs; pair++) begin
                for (int lane = 0; lane < lane_total; lane++) begin
                  int row;
                  row = strip * STRIP_ROWS + lane;
                  for (int half = 0; half < pair_halves; half++) begin
                    byte unsigned next;
                    next = byte'((previous[lane][half] + random_range(limit - 1, 1)) % limit);
                    code[row * channels + group_base + 2 * pair + half] = next;
                    previous[lane][half] = next;
                  end
                end
              end
            end
          end
        end
      end
    endfunction

    // Outlier slots at random: some duplicated, some at or above K.
    function void random_outliers();
      for (int slot = 0; slot < slot_total; slot++) begin
        int choice;
        choice = random_range(9, 0);
        if (slot > 0 && choice < 2) outlier_index[slot] = outlier_index[random_range(slot - 1, 0)];
        else if (choice < 4) outlier_index[slot] = random_range(65535, channels);
        else outlier_index[slot] = random_range(channels - 1, 0);
      end
    endfunction

    // Distinct outlier channels spread over the layer.
    function void spread_outliers();
      for (int slot = 0; slot < slot_total; slot++) begin
        int span;
        int candidate;
        bit taken;
        span = channels / OUTLIER_SLOTS;
        do begin
          candidate = slot * span + random_range(span - 1, 0);
          taken = 1'b0;
          for (int other = 0; other < slot; other++) begin
            if (outlier_index[other] == candidate) taken = 1'b1;
          end
        end while (taken);
        outlier_index[slot] = candidate;
      end
    endfunction

    // ---- code stream
    function bit [255:0] code_word(int strip, int group, int word);
      bit [255:0] data;
      data = '0;
      for (int lane = 0; lane < lane_total; lane++) begin
        int base;
        base = (strip * STRIP_ROWS + lane) * channels + group * GROUP_CHANNELS;
        if (code_bits == 2) begin
          for (int slot = 0; slot < code_slots; slot++) begin
            data[8 * lane + 2 * slot +: 2] = code[base + 4 * word + slot][1:0];
          end
        end else begin
          bit [3:0] even;
          bit [3:0] odd;
          even = code[base + 2 * word][3:0];
          odd  = code[base + 2 * word + 1][3:0];
          // The unused top bit of a 3-bit code is random, so the block must mask it.
          if (code_bits == 3) begin
            even[3] = 1'(random_next());
            odd[3]  = 1'(random_next());
          end
          data[8 * lane +: 8] = {odd, even};
        end
      end
      return data;
    endfunction

    // ---- parameter stream
    function bit [127:0] activation_beat(int first_channel);
      bit [127:0] data;
      for (int i = 0; i < beat_channels; i++) data[8 * i +: 8] = activation[first_channel + i];
      return data;
    endfunction

    function bit [127:0] table_beat(int row, int group);
      bit [127:0] data;
      for (int v = 0; v < level_total; v++) data[8 * v +: 8] = level[(row * groups + group) * LEVELS + v];
      return data;
    endfunction

    function bit [127:0] scale_beat(int strip, int group);
      bit [127:0] data;
      data = '0;
      for (int lane = 0; lane < lane_total; lane++) begin
        data[3 * lane +: 3] = scale[(strip * STRIP_ROWS + lane) * groups + group][2:0];
      end
      return data;
    endfunction

    function bit [127:0] outlier_beat(int strip, int pair);
      bit [127:0] data;
      for (int slot = 0; slot < slot_total; slot++) begin
        data[8 * slot +: 8]      = weight[(strip * STRIP_ROWS + 2 * pair) * OUTLIER_SLOTS + slot];
        data[64 + 8 * slot +: 8] = weight[(strip * STRIP_ROWS + 2 * pair + 1) * OUTLIER_SLOTS + slot];
      end
      return data;
    endfunction

    // ---- streams in layer order
    function void build();
      int group_sequence;
      int first_beats;

      code_beat.delete();
      code_mark.delete();
      param_beat.delete();
      param_mark.delete();

      // activations of pass 0
      first_beats = long_layer ? HALF_CHANNELS / 16 : channels / 16;
      for (int beat = 0; beat < first_beats; beat++) begin
        param_beat.push_back({1'b0, RECORD_ACTIVATION, activation_beat(16 * beat)});
        param_mark.push_back(beat == 0 ? MARK_PASS | MARK_ROW_GROUP : 8'h00);
      end

      group_sequence = 0;
      for (int row_group = 0; row_group < row_groups; row_group++) begin
        for (int pass = 0; pass < passes; pass++) begin
          int next_pass;
          int next_beats;
          int next_sent;
          bit last_pass;

          // the next pass in layer order, which may open the next row group
          last_pass = pass == passes - 1;
          next_beats = 0;
          next_pass = 0;
          if (long_layer && !(last_pass && row_group == row_groups - 1)) begin
            next_pass  = last_pass ? 0 : pass + 1;
            next_beats = pass_groups(next_pass) * GROUP_CHANNELS / 16;
          end
          next_sent = 0;

          for (int strip_index = 0; strip_index < row_group_strips(row_group); strip_index++) begin
            int strip;
            byte unsigned strip_mark;
            strip = row_group_first_strip(row_group) + strip_index;
            strip_mark = MARK_STRIP | MARK_GROUP;
            if (strip_index == 0) strip_mark |= MARK_PASS;
            if (strip_index == 0 && pass == 0) strip_mark |= MARK_ROW_GROUP;

            if (last_pass && outlier_count > 0) begin
              for (int pair = 0; pair < lane_pairs; pair++) begin
                param_beat.push_back({1'b0, RECORD_OUTLIER, outlier_beat(strip, pair)});
                param_mark.push_back(pair == 0 ? strip_mark : 8'h00);
              end
            end

            for (int group_index = 0; group_index < pass_groups(pass); group_index++) begin
              int group;
              byte unsigned group_mark;
              group = pass_first_group(pass) + group_index;
              group_mark = group_index == 0 ? strip_mark : MARK_GROUP;
              if (group_sequence % 4 == 0) group_mark |= MARK_BLOCK;

              for (int lane = 0; lane < lane_total; lane++) begin
                param_beat.push_back({1'b0, RECORD_TABLE, table_beat(strip * STRIP_ROWS + lane, group)});
                param_mark.push_back(lane == 0 && !(last_pass && outlier_count > 0 && group_index == 0) ? group_mark : 8'h00);
              end
              param_beat.push_back({1'b0, RECORD_SCALE, scale_beat(strip, group)});
              param_mark.push_back(8'h00);
              for (int beat = 0; beat < 8 && next_sent < next_beats; beat++) begin
                param_beat.push_back({1'b0, RECORD_ACTIVATION, activation_beat(next_pass * HALF_CHANNELS + 16 * next_sent)});
                param_mark.push_back(8'h00);
                next_sent++;
              end

              for (int word = 0; word < words_per_group(); word++) begin
                code_beat.push_back({1'b0, code_word(strip, group, word)});
                code_mark.push_back(word == 0 ? group_mark : 8'h00);
              end
              group_sequence++;
            end
          end
          if (next_sent != next_beats) begin
            $display("MODEL: pass %0d of row group %0d sent %0d of %0d activation beats", pass, row_group, next_sent, next_beats);
            model_faults++;
          end
        end
      end

      code_beat[code_beat.size() - 1][256]   = 1'b1;
      param_beat[param_beat.size() - 1][130] = 1'b1;

      compute_direct();
      compute_model();
      check_model();
      build_results();
    endfunction

    // ---- direct formula
    function void compute_direct();
      direct_result = new[rows];
      for (int row = 0; row < rows; row++) begin
        longint sum;
        sum = 0;
        for (int k = 0; k < channels; k++) begin
          int group;
          longint term;
          if (is_outlier(k)) continue;
          group = k / GROUP_CHANNELS;
          term = longint'(activation[k]) * longint'(level[(row * groups + group) * LEVELS + code[row * channels + k]]);
          sum += term * (longint'(1) << scale[row * groups + group]);
        end
        for (int slot = 0; slot < outlier_count; slot++) begin
          if (outlier_index[slot] < channels) begin
            sum += longint'(activation[outlier_index[slot]]) * longint'(weight[row * OUTLIER_SLOTS + slot]);
          end
        end
        direct_result[row] = sum;
      end
    endfunction

    // ---- model that reads the streams as the block does
    // State lives in locals of compute_model, and helpers have no side
    // effects, because Verilator can mis-order member updates made in callees.
    function bit [127:0] record_data(int position);
      return param_beat[position][127:0];
    endfunction

    function bit record_fits(int position, bit [1:0] kind);
      if (position >= param_beat.size()) return 1'b0;
      return param_beat[position][129:128] == kind;
    endfunction

    function void compute_model();
      longint     partial [];
      longint     accumulator [STRIP_ROWS];
      longint     outlier_sum [STRIP_ROWS];
      int         bin_total [STRIP_ROWS][LEVELS];
      byte        table_levels [STRIP_ROWS][LEVELS];
      int         table_scale [STRIP_ROWS];
      byte        lane_weight [STRIP_ROWS][OUTLIER_SLOTS];
      byte        memory [MEMORY_CHANNELS];
      byte        outlier_activation [OUTLIER_SLOTS];
      bit         outlier_seen [OUTLIER_SLOTS];
      int         position;
      int         code_position;
      int         faults;
      int         first_beats;
      int         half;
      int         load_count;
      int         load_pass [$];
      int         load_half [$];
      int         load_offset [$];
      int         load_position [$];

      model_result = new[rows];
      partial = new[ROW_GROUP_STRIPS * STRIP_ROWS];
      position = 0;
      code_position = 0;
      faults = 0;
      foreach (memory[i]) memory[i] = 0;
      for (int slot = 0; slot < slot_total; slot++) begin
        outlier_activation[slot] = 0;
        outlier_seen[slot]       = 1'b0;
      end

      first_beats = long_layer ? HALF_CHANNELS / 16 : channels / 16;
      for (int beat = 0; beat < first_beats; beat++) begin
        bit [127:0] data;
        if (!record_fits(position, RECORD_ACTIVATION)) faults++;
        data = record_data(position);
        position++;
        for (int i = 0; i < beat_channels; i++) begin
          int channel;
          channel = 16 * beat + i;
          memory[channel] = data[8 * i +: 8];
          for (int slot = 0; slot < outlier_count; slot++) begin
            if (outlier_index[slot] == channel) begin
              outlier_activation[slot] = data[8 * i +: 8];
              outlier_seen[slot]       = 1'b1;
            end
          end
        end
      end

      for (int row_group = 0; row_group < row_groups; row_group++) begin
        for (int pass = 0; pass < passes; pass++) begin
          int pass_number;
          int next_pass;
          int next_beats;
          int next_sent;
          bit last_pass;

          pass_number = row_group * passes + pass;
          half = pass_number % 2;
          last_pass = pass == passes - 1;
          next_beats = 0;
          next_pass = 0;
          if (long_layer && !(last_pass && row_group == row_groups - 1)) begin
            next_pass  = last_pass ? 0 : pass + 1;
            next_beats = pass_groups(next_pass) * GROUP_CHANNELS / 16;
          end
          next_sent = 0;

          for (int strip_index = 0; strip_index < row_group_strips(row_group); strip_index++) begin
            int strip;
            strip = row_group_first_strip(row_group) + strip_index;

            // outlier weights and sums of a last pass
            for (int lane = 0; lane < lane_total; lane++) outlier_sum[lane] = 0;
            if (last_pass && outlier_count > 0) begin
              for (int pair = 0; pair < lane_pairs; pair++) begin
                bit [127:0] data;
                if (!record_fits(position, RECORD_OUTLIER)) faults++;
                data = record_data(position);
                position++;
                for (int slot = 0; slot < slot_total; slot++) begin
                  lane_weight[2 * pair][slot]     = data[8 * slot +: 8];
                  lane_weight[2 * pair + 1][slot] = data[64 + 8 * slot +: 8];
                end
              end
              for (int lane = 0; lane < lane_total; lane++) begin
                for (int slot = 0; slot < outlier_count; slot++) begin
                  byte value;
                  value = 0;
                  if (outlier_index[slot] < channels) begin
                    value = outlier_activation[slot];
                    if (!outlier_seen[slot]) faults++;
                  end
                  outlier_sum[lane] += longint'(value) * longint'(lane_weight[lane][slot]);
                end
              end
            end

            for (int lane = 0; lane < lane_total; lane++) accumulator[lane] = 0;

            for (int group_index = 0; group_index < pass_groups(pass); group_index++) begin
              int pass_channel_base;
              int group_channel_base;
              bit [127:0] data;

              for (int lane = 0; lane < lane_total; lane++) begin
                if (!record_fits(position, RECORD_TABLE)) faults++;
                data = record_data(position);
                position++;
                for (int v = 0; v < level_total; v++) table_levels[lane][v] = data[8 * v +: 8];
              end
              if (!record_fits(position, RECORD_SCALE)) faults++;
              data = record_data(position);
              position++;
              for (int lane = 0; lane < lane_total; lane++) table_scale[lane] = data[3 * lane +: 3];
              if (data[127:96] != 0) faults++;

              // next pass activations go to the other half
              for (int beat = 0; beat < 8 && next_sent < next_beats; beat++) begin
                if (!record_fits(position, RECORD_ACTIVATION)) faults++;
                data = record_data(position);
                position++;
                for (int i = 0; i < beat_channels; i++) begin
                  int channel;
                  channel = next_pass * HALF_CHANNELS + 16 * next_sent + i;
                  memory[(1 - half) * HALF_CHANNELS + 16 * next_sent + i] = data[8 * i +: 8];
                  for (int slot = 0; slot < outlier_count; slot++) begin
                    if (outlier_index[slot] == channel) begin
                      outlier_activation[slot] = data[8 * i +: 8];
                      outlier_seen[slot]       = 1'b1;
                    end
                  end
                end
                next_sent++;
              end

              // binning
              for (int lane = 0; lane < lane_total; lane++) begin
                for (int v = 0; v < level_total; v++) bin_total[lane][v] = 0;
              end
              pass_channel_base  = long_layer ? pass * HALF_CHANNELS : 0;
              group_channel_base = (pass_first_group(pass) + group_index) * GROUP_CHANNELS;
              for (int word = 0; word < words_per_group(); word++) begin
                bit [256:0] beat;
                int per_word;
                beat = code_beat[code_position];
                code_position++;
                per_word = code_bits == 2 ? 4 : 2;
                for (int slot = 0; slot < per_word; slot++) begin
                  int channel;
                  int address;
                  byte value;
                  channel = group_channel_base + per_word * word + slot;
                  address = (long_layer ? half * HALF_CHANNELS : 0) + channel - pass_channel_base;
                  value = is_outlier(channel) ? 8'sd0 : memory[address];
                  for (int lane = 0; lane < lane_total; lane++) begin
                    int field;
                    if (code_bits == 2) field = beat[8 * lane + 2 * slot +: 2];
                    else if (code_bits == 3) field = beat[8 * lane + 4 * slot +: 3];
                    else field = beat[8 * lane + 4 * slot +: 4];
                    bin_total[lane][field] += value;
                  end
                end
              end

              // drain
              for (int lane = 0; lane < lane_total; lane++) begin
                for (int v = 0; v < level_total; v++) begin
                  if (bin_total[lane][v] > 16383 || bin_total[lane][v] < -16384) faults++;
                  accumulator[lane] += (longint'(bin_total[lane][v]) * longint'(table_levels[lane][v])) << table_scale[lane];
                end
              end
            end

            // strip pass end
            for (int lane = 0; lane < lane_total; lane++) begin
              int local_row;
              int row;
              local_row = strip_index * STRIP_ROWS + lane;
              row = strip * STRIP_ROWS + lane;
              if (!last_pass) begin
                partial[local_row] = pass == 0 ? accumulator[lane] : partial[local_row] + accumulator[lane];
              end else begin
                model_result[row] = (pass == 0 ? 0 : partial[local_row]) + accumulator[lane] + outlier_sum[lane];
              end
            end
          end
          if (next_sent != next_beats) faults++;
        end
      end

      if (position != param_beat.size()) faults++;
      if (code_position != code_beat.size()) faults++;
      if (faults != 0) $display("MODEL: %0d faults in the streams of %s", faults, describe());
      model_faults += faults;
    endfunction

    function void check_model();
      int shown;
      shown = 0;
      for (int row = 0; row < rows; row++) begin
        if (model_result[row] != direct_result[row]) begin
          if (shown < 8) $display("MODEL: row %0d model %0d direct %0d", row, model_result[row], direct_result[row]);
          shown++;
          model_faults++;
        end
        if (direct_result[row] >= (longint'(1) << 39) || direct_result[row] < -(longint'(1) << 39)) begin
          $display("MODEL: row %0d result %0d exceeds 40 bits", row, direct_result[row]);
          model_faults++;
        end
      end
    endfunction

    // ---- result beats, 40 bits sign-extended to 64
    function void build_results();
      result_beat.delete();
      for (int pair = 0; pair < rows / 2; pair++) begin
        bit [63:0] even;
        bit [63:0] odd;
        even = 64'(signed'(model_result[2 * pair][39:0]));
        odd  = 64'(signed'(model_result[2 * pair + 1][39:0]));
        result_beat.push_back({pair == rows / 2 - 1, odd, even});
      end
    endfunction

    function int result_beats();
      return rows / 2;
    endfunction

    function string describe();
      return $sformatf("K=%0d N=%0d bits=%0d outliers=%0d (%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d)", channels, rows, code_bits,
                       outlier_count, outlier_index[0], outlier_index[1], outlier_index[2], outlier_index[3],
                       outlier_index[4], outlier_index[5], outlier_index[6], outlier_index[7]);
    endfunction

  endclass

endpackage
