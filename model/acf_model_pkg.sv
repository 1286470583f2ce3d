package acf_model_pkg;

  localparam int LAYERS = 6;

  // register addresses
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h004;
  localparam int ADDR_CROSSING = 'h008;
  localparam int ADDR_ACCEPTS = 'h00C;
  localparam int ADDR_READOUT = 'h010;
  localparam int ADDR_COLL_THRESH = 'h020;
  localparam int ADDR_ACCEL_THRESH = 'h024;
  localparam int ADDR_ENVELOPE = 'h040;
  localparam int ADDR_OFFSET = 'h060;
  localparam int ADDR_MASK = 'h080;

  // register defaults
  localparam bit [31:0] READOUT_DEFAULT = 32'h0003_01F5;
  localparam bit [31:0] THRESH_DEFAULT = 32'h0000_6544;
  localparam bit [4:0] COLLISION_DEFAULT[LAYERS] = '{5'b00111, 5'b00110, 5'b00100, 5'b01100, 5'b11100, 5'b11100};
  localparam bit [4:0] ACCELERATOR_DEFAULT[LAYERS] = '{5'b00110, 5'b00100, 5'b00100, 5'b00100, 5'b00100, 5'b01100};
  localparam bit [4:0] VOTE_DEFAULT[LAYERS] = '{5'b00111, 5'b00110, 5'b00100, 5'b01100, 5'b11100, 5'b11100};

  localparam int COLLISION = 0;
  localparam int ACCELERATOR = 1;

  class acf_model;

    int key_count;
    int groups;

    // configuration
    bit [8:0] latency;
    bit [2:0] width_minus_one;
    bit [2:0] valid_threshold[2];
    bit [2:0] quality_threshold[2][3];
    bit [4:0] collision_envelope[LAYERS];
    bit [4:0] accelerator_envelope[LAYERS];
    bit [4:0] vote_envelope[LAYERS];
    bit [4:0] offset[LAYERS];
    bit masked[];                     // layer * groups + group

    // hit history, one record per channel (layer * groups + group)
    bit record_valid[];
    bit [1:0] record_age[];
    bit [2:0] record_fine[];

    // results per crossing since alignment
    int pushed;
    bit [15:0] candidates[$];         // window * key_count + key, before the ghost filter
    bit [63:0] buffer[$];             // crossing * LAYERS + layer

    function new(int keys);
      key_count = keys;
      groups = keys + 4;
      masked = new[LAYERS * groups];
      record_valid = new[LAYERS * groups];
      record_age = new[LAYERS * groups];
      record_fine = new[LAYERS * groups];
      reset();
    endfunction

    function void reset();
      latency = READOUT_DEFAULT[8:0];
      width_minus_one = READOUT_DEFAULT[18:16];
      for (int p = 0; p < 2; p++)
        write_thresh(p, THRESH_DEFAULT);
      for (int layer = 0; layer < LAYERS; layer++) begin
        collision_envelope[layer] = COLLISION_DEFAULT[layer];
        accelerator_envelope[layer] = ACCELERATOR_DEFAULT[layer];
        vote_envelope[layer] = VOTE_DEFAULT[layer];
        offset[layer] = 0;
      end
      for (int i = 0; i < LAYERS * groups; i++) begin
        masked[i] = 0;
        record_valid[i] = 0;
        record_age[i] = 0;
        record_fine[i] = 0;
      end
      pushed = 0;
      candidates.delete();
      buffer.delete();
    endfunction

    // registers

    function bit is_mapped(bit [11:0] addr);
      int address = int'(addr);
      if (address % 4 != 0)
        return 0;
      return address == ADDR_ID
          || address == ADDR_STATUS
          || address == ADDR_CROSSING
          || address == ADDR_ACCEPTS
          || address == ADDR_READOUT
          || address == ADDR_COLL_THRESH
          || address == ADDR_ACCEL_THRESH
          || (address >= ADDR_ENVELOPE && address < ADDR_ENVELOPE + 4 * LAYERS)
          || (address >= ADDR_OFFSET && address < ADDR_OFFSET + 4 * LAYERS)
          || (address >= ADDR_MASK && address < ADDR_MASK + 8 * LAYERS);
    endfunction

    function void write_thresh(int pattern, bit [31:0] data);
      valid_threshold[pattern] = data[2:0];
      quality_threshold[pattern][0] = data[6:4];
      quality_threshold[pattern][1] = data[10:8];
      quality_threshold[pattern][2] = data[14:12];
    endfunction

    function bit [31:0] read_thresh(int pattern);
      bit [31:0] value;
      value = 0;
      value[2:0] = valid_threshold[pattern];
      value[6:4] = quality_threshold[pattern][0];
      value[10:8] = quality_threshold[pattern][1];
      value[14:12] = quality_threshold[pattern][2];
      return value;
    endfunction

    // mask word half 0 holds groups 0..31, half 1 groups 32..; groups beyond the last read 0
    function bit [31:0] read_mask(int layer, int half);
      bit [31:0] value;
      value = 0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        int group = 32 * half + bit_index;
        if (group < groups)
          value[bit_index] = masked[layer * groups + group];
      end
      return value;
    endfunction

    function void write_mask(int layer, int half, bit [31:0] data);
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        int group = 32 * half + bit_index;
        if (group < groups)
          masked[layer * groups + group] = data[bit_index];
      end
    endfunction

    function void write_reg(bit [11:0] addr, bit [31:0] data);
      int address = int'(addr);
      int layer;
      if (!is_mapped(addr))
        return;
      if (address == ADDR_READOUT) begin
        latency = data[8:0];
        width_minus_one = data[18:16];
      end else if (address == ADDR_COLL_THRESH) begin
        write_thresh(COLLISION, data);
      end else if (address == ADDR_ACCEL_THRESH) begin
        write_thresh(ACCELERATOR, data);
      end else if (address >= ADDR_ENVELOPE && address < ADDR_OFFSET) begin
        layer = (address - ADDR_ENVELOPE) / 4;
        collision_envelope[layer] = data[4:0];
        accelerator_envelope[layer] = data[12:8];
        vote_envelope[layer] = data[20:16];
      end else if (address >= ADDR_OFFSET && address < ADDR_MASK) begin
        layer = (address - ADDR_OFFSET) / 4;
        offset[layer] = data[4:0];
      end else if (address >= ADDR_MASK) begin
        layer = (address - ADDR_MASK) / 8;
        write_mask(layer, (address - ADDR_MASK) % 8 / 4, data);
      end
    endfunction

    // STATUS, CROSSING and ACCEPTS depend on timing and read 0 here
    function bit [31:0] read_config(bit [11:0] addr);
      int address = int'(addr);
      int layer;
      if (!is_mapped(addr))
        return 0;
      if (address == ADDR_ID)
        return {16'h1ACF, 8'(key_count), 8'h01};
      if (address == ADDR_READOUT)
        return {13'b0, width_minus_one, 7'b0, latency};
      if (address == ADDR_COLL_THRESH)
        return read_thresh(COLLISION);
      if (address == ADDR_ACCEL_THRESH)
        return read_thresh(ACCELERATOR);
      if (address >= ADDR_ENVELOPE && address < ADDR_OFFSET) begin
        layer = (address - ADDR_ENVELOPE) / 4;
        return {11'b0, vote_envelope[layer], 3'b0, accelerator_envelope[layer], 3'b0, collision_envelope[layer]};
      end
      if (address >= ADDR_OFFSET && address < ADDR_MASK) begin
        layer = (address - ADDR_OFFSET) / 4;
        return {27'b0, offset[layer]};
      end
      if (address >= ADDR_MASK) begin
        layer = (address - ADDR_MASK) / 8;
        return read_mask(layer, (address - ADDR_MASK) % 8 / 4);
      end
      return 0;
    endfunction

    // hit bus

    function bit beat_hit(bit [351:0] beat, int group, int upper, output bit [2:0] fine);
      int base = 8 * group + 4 * upper;
      fine = beat[base + 1 +: 3];
      return beat[base];
    endfunction

    // hits of one crossing per channel, masked channels removed
    function void crossing_hits(bit [351:0] beats[3], bit beat_valid[3], ref bit hit[], ref bit [2:0] fine[]);
      for (int layer = 0; layer < LAYERS; layer++)
        for (int group = 0; group < groups; group++) begin
          int channel = layer * groups + group;
          bit [2:0] time_value;
          bit present;
          present = beat_hit(beats[layer / 2], group, layer % 2, time_value);
          hit[channel] = present && beat_valid[layer / 2] && !masked[channel];
          fine[channel] = hit[channel] ? time_value : 3'd0;
        end
    endfunction

    // hit history

    function void age_records();
      for (int channel = 0; channel < LAYERS * groups; channel++)
        if (record_valid[channel]) begin
          if (record_age[channel] == 3)
            record_valid[channel] = 0;
          else
            record_age[channel] = record_age[channel] + 1;
        end
    endfunction

    function void start_records(ref bit hit[], ref bit [2:0] fine[]);
      for (int channel = 0; channel < LAYERS * groups; channel++)
        if (hit[channel] && !record_valid[channel]) begin
          record_valid[channel] = 1;
          record_age[channel] = 0;
          record_fine[channel] = fine[channel];
        end
    endfunction

    function bit live(int layer, int group);
      return record_valid[layer * groups + group];
    endfunction

    // pattern coincidence

    function bit [4:0] pattern_envelope(int pattern, int layer);
      return pattern == COLLISION ? collision_envelope[layer] : accelerator_envelope[layer];
    endfunction

    function int layer_count(int key, int pattern);
      int count = 0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        bit [4:0] envelope = pattern_envelope(pattern, layer);
        bit layer_hit = 0;
        for (int j = 0; j < 5; j++)
          if (envelope[j] && live(layer, key + j))
            layer_hit = 1;
        count += layer_hit;
      end
      return count;
    endfunction

    function int quality(int pattern, int count);
      int result = 0;
      for (int q = 0; q < 3; q++)
        if (count >= quality_threshold[pattern][q])
          result++;
      return result;
    endfunction

    // returns 0 when neither pattern is valid
    function bit choose_pattern(int key, output int chosen_quality, output bit accelerator);
      bit valid[2];
      int pattern_quality[2];
      for (int p = 0; p < 2; p++) begin
        int count = layer_count(key, p);
        valid[p] = count >= valid_threshold[p];
        pattern_quality[p] = quality(p, count);
      end
      accelerator = valid[ACCELERATOR] && (!valid[COLLISION] || pattern_quality[ACCELERATOR] > pattern_quality[COLLISION]);
      chosen_quality = pattern_quality[accelerator ? ACCELERATOR : COLLISION];
      return valid[COLLISION] || valid[ACCELERATOR];
    endfunction

    // time vote

    // earliest window time of the layer within the vote envelope
    function bit layer_time(int key, int layer, output int window_time);
      bit found = 0;
      window_time = 32;
      for (int j = 0; j < 5; j++) begin
        int channel = layer * groups + key + j;
        if (vote_envelope[layer][j] && record_valid[channel]) begin
          int t = (3 - int'(record_age[channel])) * 8 + int'(record_fine[channel]);
          found = 1;
          if (t < window_time)
            window_time = t;
        end
      end
      return found;
    endfunction

    function int corrected_time(int window_time, int layer);
      int u = window_time - int'(offset[layer]);
      return u < 0 ? 0 : u;
    endfunction

    function void count_votes(int key, output int votes[4]);
      bit has_hit[LAYERS];
      bit used[LAYERS];
      int corrected[LAYERS];
      for (int bin = 0; bin < 4; bin++)
        votes[bin] = 0;

      for (int layer = 0; layer < LAYERS; layer++) begin
        int window_time;
        has_hit[layer] = layer_time(key, layer, window_time);
        corrected[layer] = has_hit[layer] ? corrected_time(window_time, layer) : 0;
        used[layer] = 0;
      end

      for (int step = 0; step < 3; step++) begin
        int earliest = -1;
        for (int layer = 0; layer < LAYERS; layer++)
          if (has_hit[layer] && !used[layer] && (earliest < 0 || corrected[layer] < corrected[earliest]))
            earliest = layer;
        if (earliest >= 0) begin
          used[earliest] = 1;
          votes[corrected[earliest] / 8]++;
        end
      end
    endfunction

    // returns -1 when no vote was cast
    function int winning_bin(int votes[4]);
      int winner = -1;
      for (int bin = 0; bin < 4; bin++)
        if (votes[bin] > 0 && (winner < 0 || votes[bin] > votes[winner]))
          winner = bin;
      return winner;
    endfunction

    // candidate word

    function bit [15:0] candidate(int window, int key);
      int chosen_quality;
      bit accelerator;
      bit pattern_valid;
      int votes[4];
      int bin;
      bit [15:0] word;
      pattern_valid = choose_pattern(key, chosen_quality, accelerator);
      count_votes(key, votes);
      bin = winning_bin(votes);
      if (!pattern_valid || bin < 0)
        return 16'h0000;
      word[15] = 1;
      word[14:13] = 2'(chosen_quality);
      word[12] = accelerator;
      word[11:6] = 6'(key);
      word[5:2] = 4'b0;
      word[1:0] = 2'(bin);
      return word;
    endfunction

    // hit buffer

    function bit [31:0] buffer_record(bit valid, int layer, int crossing, int group, bit [2:0] fine, int count);
      bit [31:0] record;
      record = 0;
      record[31] = valid;
      record[30:28] = 3'(layer);
      record[27:16] = 12'(crossing);
      record[15:10] = 6'(group);
      record[9:7] = fine;
      record[6:1] = count > 63 ? 6'd63 : 6'(count);
      return record;
    endfunction

    function bit [63:0] buffer_word_of(int crossing, int layer, ref bit hit[], ref bit [2:0] fine[]);
      int found[2];
      int count = 0;
      bit [31:0] record[2];
      for (int group = 0; group < groups; group++)
        if (hit[layer * groups + group]) begin
          if (count < 2)
            found[count] = group;
          count++;
        end
      for (int r = 0; r < 2; r++)
        if (count > r)
          record[r] = buffer_record(1, layer, crossing, found[r], fine[layer * groups + found[r]], count);
        else
          record[r] = buffer_record(0, layer, crossing, 0, 3'd0, count);
      return {record[1], record[0]};
    endfunction

    // one crossing

    function void push_crossing(bit [351:0] beat0, bit beat0_valid,
                                bit [351:0] beat1, bit beat1_valid,
                                bit [351:0] beat2, bit beat2_valid);
      bit [351:0] beats[3];
      bit beat_valid[3];
      bit hit[];
      bit [2:0] fine[];
      beats = '{beat0, beat1, beat2};
      beat_valid = '{beat0_valid, beat1_valid, beat2_valid};
      hit = new[LAYERS * groups];
      fine = new[LAYERS * groups];
      crossing_hits(beats, beat_valid, hit, fine);

      for (int layer = 0; layer < LAYERS; layer++)
        buffer.push_back(buffer_word_of(pushed, layer, hit, fine));

      age_records();
      start_records(hit, fine);

      for (int key = 0; key < key_count; key++)
        candidates.push_back(candidate(pushed, key));
      pushed++;
    endfunction

    function int crossings_pushed();
      return pushed;
    endfunction

    // ghost filter

    function bit [15:0] window_candidate(int window, int key);
      if (window < 0 || window >= pushed || key < 0 || key >= key_count)
        return 16'h0000;
      return candidates[window * key_count + key];
    endfunction

    function int quality_of(bit [15:0] word);
      return int'(word[14:13]);
    endfunction

    // crossing named by a candidate word of a window, counted since alignment
    function int named_crossing(int window, bit [15:0] word);
      return window - 3 + int'(word[1:0]);
    endfunction

    function bit ghost(int window, int key);
      bit [15:0] own = window_candidate(window, key);
      int own_quality = quality_of(own);
      int own_crossing = named_crossing(window, own);
      for (int other = key - 2; other <= key + 2; other++)
        for (int j = -1; j <= 3; j++) begin
          bit [15:0] word = window_candidate(window + j, other);
          int distance;
          bit near;
          if (!word[15] || (j == 0 && other == key))
            continue;
          distance = named_crossing(window + j, word) - own_crossing;
          near = distance >= -1 && distance <= 1;
          if (j == 0 && near && (quality_of(word) > own_quality || (quality_of(word) == own_quality && other < key)))
            return 1;
          if (j == -1 && quality_of(word) >= own_quality && (near || (other == key && distance >= -3 && distance <= 1)))
            return 1;
          if (j > 0 && near && quality_of(word) > own_quality)
            return 1;
        end
      return 0;
    endfunction

    // best two

    function bit better(bit [15:0] challenger, bit [15:0] holder);
      if (!challenger[15])
        return 0;
      if (!holder[15])
        return 1;
      if (quality_of(challenger) != quality_of(holder))
        return quality_of(challenger) > quality_of(holder);
      return challenger[11:6] < holder[11:6];
    endfunction

    function bit result(int n, output bit [15:0] first, output bit [15:0] second);
      first = 0;
      second = 0;
      if (n < 0 || n + 3 >= pushed)
        return 0;
      for (int key = 0; key < key_count; key++) begin
        bit [15:0] word = window_candidate(n, key);
        if (word[15] && !ghost(n, key)) begin
          if (better(word, first)) begin
            second = first;
            first = word;
          end else if (better(word, second)) begin
            second = word;
          end
        end
      end
      return 1;
    endfunction

    function void key_debug(int n, int key, output bit [15:0] before_filter);
      before_filter = window_candidate(n, key);
    endfunction

    // layer counts and votes of one key in the latest window pushed
    function void key_detail(int key, output int collision_count, output int accelerator_count, output int votes[4]);
      collision_count = layer_count(key, COLLISION);
      accelerator_count = layer_count(key, ACCELERATOR);
      count_votes(key, votes);
    endfunction

    // filtered candidate of one key, zero when dropped or not yet decided
    function bit [15:0] kept_candidate(int n, int key);
      bit [15:0] word = window_candidate(n, key);
      if (n + 3 >= pushed || !word[15] || ghost(n, key))
        return 16'h0000;
      return word;
    endfunction

    // readout

    function bit [63:0] buffer_word(int c, int layer);
      if (c < 0 || c >= pushed || layer < 0 || layer >= LAYERS)
        return 64'h0;
      return buffer[c * LAYERS + layer];
    endfunction

    function int readout_width();
      return int'(width_minus_one) + 1;
    endfunction

    // loss rule for the word of crossing c read in the read slot of crossing n, both counted since alignment
    function bit word_lost(int c, int n);
      return c < 0 || n - c < 2 || n - c > 513;
    endfunction

    // read schedule of a lone accept of crossing a with ro_ready high, in cycles after its l1a (phase 0 of
    // crossing a); reads take phase 2 and phase 0, the read slot of crossing n being phase 2 of n and phase 0
    // of n + 1, and the trailer cycle is returned
    function int read_schedule(int a, output int read_cycle[8], output int sent[8], output bit [47:0] lost_mask);
      int width = readout_width();
      int slot = 3;
      lost_mask = 0;
      for (int i = 0; i < 8; i++) begin
        read_cycle[i] = -1;
        sent[i] = 0;
      end
      for (int i = 0; i < width; i++) begin
        int c = a - int'(latency) + i;
        int n = a + (slot - 2) / 3;
        read_cycle[i] = slot;
        for (int layer = 0; layer < LAYERS; layer++) begin
          bit [63:0] word = buffer_word(c, layer);
          if (word_lost(c, n))
            lost_mask[6 * i + layer] = 1;
          else if (word[31])
            sent[i]++;
        end
        slot += sent[i] > 3 ? sent[i] : 3;
        if (slot % 3 == 1)
          slot++;
      end
      return read_cycle[width - 1] + 4 + (sent[width - 1] > 1 ? sent[width - 1] : 1);
    endfunction

    // call it once every crossing of the window has been pushed, a crossing not yet pushed counts as empty
    function void stream(int a, int accept_number, int dropped, bit [47:0] lost_mask, ref bit [63:0] words[$]);
      int width = readout_width();
      int first_crossing = a - int'(latency);
      bit [63:0] header;
      bit [63:0] trailer;
      words.delete();

      header = 0;
      header[63:60] = 4'hA;
      header[59:48] = 12'(a);
      header[47:36] = 12'(first_crossing);
      header[35:32] = 4'(width);
      header[31:16] = 16'(accept_number);
      header[15:0] = dropped > 65535 ? 16'hFFFF : 16'(dropped);
      words.push_back(header);

      for (int i = 0; i < width; i++)
        for (int layer = 0; layer < LAYERS; layer++) begin
          bit [63:0] word = buffer_word(first_crossing + i, layer);
          if (word[31] && !lost_mask[6 * i + layer])
            words.push_back(word);
        end

      trailer = 0;
      trailer[63:60] = 4'hE;
      trailer[59:48] = 12'(a);
      for (int i = 0; i < 6 * width; i++)
        trailer[i] = lost_mask[i];
      words.push_back(trailer);
    endfunction

  endclass

endpackage
