module acf_readout (
  input  logic           core_clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [1:0]     beat_index,
  input  logic           aligned,
  input  logic           realign,
  input  logic [11:0]    crossing,
  input  logic           accept,
  input  logic [8:0]     latency,
  input  logic [2:0]     width,
  input  logic [6*64-1:0] record_word,
  input  logic [8:0]     record_address,
  input  logic           record_ready,
  input  logic [9:0]     crossings_seen,
  output logic           ro_valid,
  output logic [63:0]    ro_data,
  output logic           ro_last,
  input  logic           ro_ready,
  output logic [2:0]     occupancy,
  output logic           busy,
  output logic [15:0]    accepts_taken,
  output logic [15:0]    accepts_dropped
);

  logic        crossing_start;
  logic        engine_enable;
  logic        engine_clk;
  logic        capture_load;
  logic        capture_clk;

  // engine state
  logic        active;
  logic        header_due;
  logic [3:0]  rows;
  logic [3:0]  read_row;
  logic [11:0] row_crossing;
  logic [9:0]  row_offset;
  logic        flight_read;
  logic        flight_capture;
  logic        flight_ok;
  logic [5:0]  unsent;
  logic        pending_clear;
  logic        few_left;
  logic        merge_due;
  logic [47:0] lost_mask;

  // capture registers
  logic [63:0] capture_word [6];
  logic [11:0] capture_crossing;
  logic [2:0]  capture_row;
  logic        capture_ok;

  // sram port
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [63:0] sram_read [6];

  // queue
  logic [11:0] head_crossing;
  logic [9:0]  head_age;
  logic [11:0] next_crossing;
  logic [9:0]  next_age;

  // stream
  logic        room;
  logic        push;
  logic        header_push;
  logic        data_push;
  logic        trailer_push;
  logic        trailer_ready;
  logic [63:0] push_data;
  logic [15:0] head_number;
  logic [15:0] head_dropped;
  logic [11:0] first_crossing;

  assign crossing_start = aligned && beat_index == 2'd0;

  // word checks on the captured row
  logic [5:0] word_kept;
  logic [5:0] word_ok;
  logic [5:0] pending;
  logic [5:0] push_select;
  logic [5:0] remaining;

  always_comb begin
    for (int layer = 0; layer < 6; layer++) begin
      word_kept[layer] = capture_ok && capture_word[layer][27:16] == capture_crossing;
      word_ok[layer] = word_kept[layer] && capture_word[layer][31];
    end
  end

  assign pending = unsent & word_ok;

  always_comb begin
    push_select = '0;
    for (int layer = 5; layer >= 0; layer--) begin
      if (pending[layer]) begin
        push_select = 6'b1 << layer;
      end
    end
  end

  // push order: header, data words, trailer
  assign trailer_ready = active && !header_due && read_row == rows && !flight_read && !flight_capture && pending_clear && !merge_due;
  assign push = room && active && (header_due || pending != '0 || trailer_ready);
  assign header_push = push && header_due;
  assign data_push = push && !header_due && pending != '0;
  assign trailer_push = room && active && !header_due && trailer_ready;

  assign remaining = data_push ? pending & ~push_select : pending;

  logic [2:0] remaining_count;
  logic       few_words;

  function automatic logic [2:0] word_count(input logic [5:0] words);
    word_count = '0;
    for (int layer = 0; layer < 6; layer++) begin
      word_count = word_count + 3'(words[layer]);
    end
  endfunction

  assign remaining_count = word_count(remaining);

  // the cycle after a capture counts the new row, and the register counts from the next cycle on
  assign few_words = merge_due ? word_count(word_ok) <= 3'd3 : few_left;

  // start of an accept, back to back after a trailer
  logic        start_idle;
  logic        start_next;
  logic        start;

  assign start_idle = !active && occupancy != 3'd0;
  assign start_next = trailer_push && occupancy > 3'd1;
  assign start = start_idle || start_next;

  // next row to read
  logic        first_slot;
  logic [11:0] head_start_crossing;
  logic [11:0] next_start_crossing;
  logic [11:0] target_crossing;
  logic [9:0]  target_offset;
  logic        target_valid;
  logic        head_start_ok;
  logic        next_start_ok;
  logic        row_ok;
  logic        distance_ok;
  logic        read_issue;
  logic        write_issue;

  // ages step after a beat 0 cycle, so a read decided there sees one crossing more
  function automatic logic row_check(logic [9:0] age, logic [9:0] offset, logic first, logic [9:0] seen);
    logic [11:0] base;
    logic [11:0] distance;
    base = {2'd0, age} + {{2{offset[9]}}, offset};
    distance = base + 12'(first);
    return !distance[11] && distance >= 12'd2 && distance <= 12'd513 && base < {2'd0, seen};
  endfunction

  assign first_slot = beat_index == 2'd0;
  assign head_start_crossing = head_crossing - {3'd0, latency};
  assign next_start_crossing = next_crossing - {3'd0, latency};
  assign head_start_ok = row_check(head_age, {1'b0, latency}, first_slot, crossings_seen);
  assign next_start_ok = row_check(next_age, {1'b0, latency}, first_slot, crossings_seen);
  assign row_ok = row_check(head_age, row_offset, first_slot, crossings_seen);

  // start checks run beside the row check, so the late start signal only selects
  always_comb begin
    if (start_next) begin
      target_crossing = next_start_crossing;
      distance_ok = next_start_ok;
    end else if (start_idle) begin
      target_crossing = head_start_crossing;
      distance_ok = head_start_ok;
    end else begin
      target_crossing = row_crossing;
      distance_ok = row_ok;
    end
  end

  assign target_offset = start ? {1'b0, latency} : row_offset;
  assign target_valid = start || (active && read_row != rows);

  // a realigning beat writes the word of the crossing before the cut one in place of a read, and
  // takes no read even when no word is due in the first crossings after the alignment
  assign write_issue = aligned && (beat_index == 2'd2 || realign) && record_ready;
  assign read_issue = aligned && beat_index != 2'd2 && !realign && target_valid && !flight_read && !flight_capture
                      && few_words;

  // a read whose row is still being sent is dropped and repeated
  assign capture_load = flight_capture && remaining == '0;

  // sram port registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else begin
      sram_enable <= write_issue || read_issue;
      sram_write <= write_issue;
      sram_address <= write_issue ? record_address : target_crossing[8:0];
    end
  end

  acf_sram u_sram_0 (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(record_word[0 +: 64]),
    .read_data (sram_read[0])
  );

  acf_sram u_sram_1 (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(record_word[64 +: 64]),
    .read_data (sram_read[1])
  );

  acf_sram u_sram_2 (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(record_word[128 +: 64]),
    .read_data (sram_read[2])
  );

  acf_sram u_sram_3 (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(record_word[192 +: 64]),
    .read_data (sram_read[3])
  );

  acf_sram u_sram_4 (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(record_word[256 +: 64]),
    .read_data (sram_read[4])
  );

  acf_sram u_sram_5 (
    .clk       (core_clk),
    .enable    (sram_enable),
    .write     (sram_write),
    .address   (sram_address),
    .write_data(record_word[320 +: 64]),
    .read_data (sram_read[5])
  );

  // capture registers
  acf_clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (capture_load),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int layer = 0; layer < 6; layer++) begin
        capture_word[layer] <= '0;
      end
      capture_crossing <= '0;
      capture_row <= '0;
      capture_ok <= 1'b0;
    end else begin
      for (int layer = 0; layer < 6; layer++) begin
        capture_word[layer] <= sram_read[layer];
      end
      capture_crossing <= row_crossing;
      capture_row <= read_row[2:0];
      capture_ok <= flight_ok;
    end
  end

  // engine
  assign engine_enable = active || occupancy != 3'd0 || accept || flight_read || flight_capture || merge_due;

  acf_clock_gate u_engine_gate (
    .clk        (core_clk),
    .enable     (engine_enable),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  acf_accept_queue u_queue (
    .clk            (engine_clk),
    .rst_n          (rst_n),
    .accept         (accept),
    .crossing       (crossing),
    .crossing_start (crossing_start),
    .pop            (trailer_push),
    .head_crossing  (head_crossing),
    .head_age       (head_age),
    .head_dropped   (head_dropped),
    .next_crossing  (next_crossing),
    .next_age       (next_age),
    .occupancy      (occupancy),
    .accepts_taken  (accepts_taken),
    .accepts_dropped(accepts_dropped)
  );

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      header_due <= 1'b0;
      rows <= '0;
    end else if (start) begin
      active <= 1'b1;
      header_due <= 1'b1;
      rows <= {1'b0, width} + 4'd1;
    end else begin
      if (trailer_push) begin
        active <= 1'b0;
      end
      if (header_push) begin
        header_due <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row <= '0;
      row_crossing <= '0;
      row_offset <= '0;
    end else if (start) begin
      read_row <= '0;
      row_crossing <= target_crossing;
      row_offset <= target_offset;
    end else if (capture_load) begin
      read_row <= read_row + 4'd1;
      row_crossing <= row_crossing + 12'd1;
      row_offset <= row_offset - 10'd1;
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_read <= 1'b0;
      flight_capture <= 1'b0;
      flight_ok <= 1'b0;
    end else begin
      flight_read <= read_issue;
      flight_capture <= flight_read;
      if (read_issue) begin
        flight_ok <= distance_ok;
      end
    end
  end

  // row state for the next cycle
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent <= '0;
      pending_clear <= 1'b1;
      few_left <= 1'b1;
      merge_due <= 1'b0;
    end else begin
      if (capture_load) begin
        unsent <= '1;
      end else if (data_push) begin
        unsent <= unsent & ~push_select;
      end
      pending_clear <= !capture_load && remaining == '0;
      few_left <= !capture_load && remaining_count <= 3'd3;
      merge_due <= capture_load;
    end
  end

  // lost words of each row, merged the cycle after its capture
  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_mask <= '0;
    end else if (start) begin
      lost_mask <= '0;
    end else begin
      for (int row = 0; row < 8; row++) begin
        if (merge_due && capture_row == 3'(row)) begin
          lost_mask[6*row+:6] <= ~word_kept;
        end
      end
    end
  end

  // words
  always_comb begin
    push_data = '0;
    for (int layer = 0; layer < 6; layer++) begin
      if (push_select[layer]) begin
        push_data = push_data | capture_word[layer];
      end
    end
    if (header_due) begin
      push_data = {4'hA, head_crossing, first_crossing, rows, head_number, head_dropped};
    end else if (pending == '0) begin
      push_data = {4'hE, head_crossing, lost_mask};
    end
  end

  assign head_number = accepts_taken - {13'd0, occupancy};
  assign first_crossing = row_crossing - {8'd0, read_row};

  acf_skid_buffer u_skid (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .push     (push),
    .push_data(push_data),
    .push_last(trailer_push),
    .room     (room),
    .ro_valid (ro_valid),
    .ro_data  (ro_data),
    .ro_last  (ro_last),
    .ro_ready (ro_ready)
  );

  assign busy = active;

endmodule
