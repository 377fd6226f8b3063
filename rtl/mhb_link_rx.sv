// ============================================================================
// mhb_link_rx.sv : link packet framing, video unpacking, island capture
// ============================================================================

module mhb_link_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [79:0] link_data,
  input  logic [9:0]  link_k,
  input  logic [9:0]  link_error,
  input  logic        link_valid,
  input  logic        accept,
  input  logic        pix_running,
  output logic [95:0] video_word,
  output logic        video_word_valid,
  output logic        video_word_first,
  output logic        video_word_frame,
  output logic        pkt_write_enable,
  output logic [8:0]  pkt_write_address,
  output logic [31:0] pkt_write_data,
  output logic [6:0]  pkt_wptr_gray,
  output logic        pkt_rebase,
  input  logic        pkt_rebase_ack,
  input  logic [6:0]  pkt_rptr_gray
);

  import mhb_pkg::*;

  // ==========================================================================
  // Tokens and packet modes
  // ==========================================================================
  // An end token with value bit 0 set is an EOP, with value 0 an abort.
  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_SOP  = 2'd2;
  localparam logic [1:0] KIND_END  = 2'd3;

  localparam logic [1:0] MODE_NONE    = 2'd0;
  localparam logic [1:0] MODE_VIDEO24 = 2'd1;
  localparam logic [1:0] MODE_PACKED  = 2'd2;
  localparam logic [1:0] MODE_ISLAND  = 2'd3;

  // A packet that completes in a clock has at most nine bytes in that clock.
  localparam int TAIL_FIRST_BYTE = DATA_PAYLOAD_BYTES - 9;

  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] value;
  } token_t;

  function automatic logic [3:0] count_ones(input logic [9:0] bits);
    logic [3:0] total;
    total = '0;
    for (int b = 0; b < 10; b++) begin
      total = total + {3'b000, bits[b]};
    end
    return total;
  endfunction

  function automatic logic [2:0] modulo_six(input logic [4:0] value);
    logic [4:0] reduced;
    reduced = value;
    if (reduced >= 5'd12) begin
      reduced = reduced - 5'd12;
    end else if (reduced >= 5'd6) begin
      reduced = reduced - 5'd6;
    end
    return reduced[2:0];
  endfunction

  // CRC-8, polynomial 07h, initial value 0, H0 first, most significant bit first
  function automatic logic [7:0] header_crc(input logic [7:0] first, input logic [7:0] second);
    logic [7:0]  crc;
    logic [15:0] message;
    logic        feedback;
    crc     = 8'h00;
    message = {first, second};
    for (int b = 15; b >= 0; b--) begin
      feedback = crc[7] ^ message[b];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  // ==========================================================================
  // Stage 1: character classes
  // ==========================================================================
  token_t     char_token   [10];
  logic [9:0] char_keep;
  logic [3:0] char_removed [10];

  // Errors and unlisted K codes become end tokens that abort a packet. A clock
  // without deskew lock is one abort, so no packet survives across it.
  always_comb begin
    for (int c = 0; c < 10; c++) begin
      char_token[c].kind  = KIND_END;
      char_token[c].value = 8'h00;
      char_keep[c]        = link_valid || (c == 0);
      if (link_valid && !link_error[c]) begin
        if (!link_k[c]) begin
          char_token[c].kind  = KIND_DATA;
          char_token[c].value = link_data[8*c +: 8];
        end else if (link_data[8*c +: 8] == K_SKP) begin
          char_keep[c] = 1'b0;
        end else if (link_data[8*c +: 8] == K_SOP) begin
          char_token[c].kind = KIND_SOP;
        end else if (link_data[8*c +: 8] == K_EOP) begin
          char_token[c].value = 8'h01;
        end
      end
    end
  end

  // removed characters ahead of each position
  always_comb begin
    for (int c = 0; c < 10; c++) begin
      char_removed[c] = count_ones(~char_keep & ((10'd1 << c) - 10'd1));
    end
  end

  // Compaction moves each character down by the count of removed ones ahead
  // of it, one shift level per bit of that count: level 0 here, levels 1 to 3
  // in stage 2.
  token_t     level_token  [10];
  logic       level_valid  [10];
  logic [3:1] level_amount [10];

  // A character moves down here only past a removed one, whose count is one
  // lower and even, so both leave the same higher count bits at this position.
  always_comb begin
    for (int p = 0; p < 10; p++) begin
      level_token[p]  = char_token[p];
      level_valid[p]  = char_keep[p] && !char_removed[p][0];
      level_amount[p] = char_removed[p][3:1];
      if ((p < 9) && char_keep[(p + 1) % 10] && char_removed[(p + 1) % 10][0]) begin
        level_token[p] = char_token[(p + 1) % 10];
        level_valid[p] = 1'b1;
      end
    end
  end

  // Stage enables. A clock whose ten characters are all K codes with bit 0
  // clear (COM, AM, coding errors) gives ten kept END tokens of value 0. A
  // stage is clocked only while it or the stage ahead of it holds another
  // clock, because reloading one idle clock over another changes nothing.
  logic [9:0] char_idle;
  logic       class_active;
  logic       class_loaded;
  logic       class_enable;
  logic       checked_enable;
  logic       framed_enable;

  always_comb begin
    for (int c = 0; c < 10; c++) begin
      char_idle[c] = link_k[c] && !link_data[8*c];
    end
  end

  assign class_active = !(link_valid && (char_idle == '1));
  assign class_enable = class_active || class_loaded;

  // Reset opens every stage, so that the registers without reset load as before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_loaded   <= 1'b1;
      checked_enable <= 1'b1;
      framed_enable  <= 1'b1;
    end else begin
      class_loaded   <= class_active;
      checked_enable <= class_enable;
      framed_enable  <= checked_enable;
    end
  end

  // class stage clock
  logic class_clk;

  mhb_clock_gate u_class_gate (
    .clk         (clk),
    .enable      (class_enable),
    .scan_enable (scan_enable),
    .gated_clk   (class_clk)
  );

  logic [1:0] class_kind   [10];
  logic [7:0] class_value  [10];
  logic [3:1] class_amount [10];
  logic [3:0] class_count;

  always_ff @(posedge class_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 10; p++) begin
        class_kind[p]   <= KIND_NONE;
        class_amount[p] <= '0;
      end
      class_count <= '0;
    end else begin
      for (int p = 0; p < 10; p++) begin
        class_kind[p]   <= level_valid[p] ? level_token[p].kind : KIND_NONE;
        class_amount[p] <= level_amount[p];
      end
      class_count <= count_ones(char_keep);
    end
  end

  always_ff @(posedge class_clk) begin
    for (int p = 0; p < 10; p++) begin
      class_value[p] <= level_token[p].value;
    end
  end

  // ==========================================================================
  // Stage 2: filler removal, header search and check
  // ==========================================================================
  logic       late_valid  [4][10];
  logic [1:0] late_kind   [4][10];
  logic [7:0] late_value  [4][10];
  logic [3:1] late_amount [4][10];
  logic [1:0] compact_kind  [10];
  logic [7:0] compact_value [10];

  always_comb begin
    for (int p = 0; p < 10; p++) begin
      late_valid[0][p]  = (class_kind[p] != KIND_NONE);
      late_kind[0][p]   = class_kind[p];
      late_value[0][p]  = class_value[p];
      late_amount[0][p] = class_amount[p];
    end
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 10; p++) begin
        late_valid[s+1][p]  = late_valid[s][p] && !late_amount[s][p][s+1];
        late_kind[s+1][p]   = late_kind[s][p];
        late_value[s+1][p]  = late_value[s][p];
        late_amount[s+1][p] = late_amount[s][p];
        if (p + (2 << s) < 10) begin
          if (late_valid[s][p + (2 << s)] && late_amount[s][p + (2 << s)][s+1]) begin
            late_valid[s+1][p]  = 1'b1;
            late_kind[s+1][p]   = late_kind[s][p + (2 << s)];
            late_value[s+1][p]  = late_value[s][p + (2 << s)];
            late_amount[s+1][p] = late_amount[s][p + (2 << s)];
          end
        end
      end
    end
    for (int p = 0; p < 10; p++) begin
      compact_kind[p]  = late_valid[3][p] ? late_kind[3][p] : KIND_NONE;
      compact_value[p] = late_value[3][p];
    end
  end

  // The three latest tokens of earlier clocks make a header that crosses a
  // clock boundary visible at its H2.
  logic [1:0] window_kind  [3];
  logic [7:0] window_value [3];
  token_t     recent       [16];
  logic [9:0] header_found;
  logic [1:0] header_mode  [10];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      recent[j].kind  = window_kind[j];
      recent[j].value = window_value[j];
    end
    for (int p = 0; p < 10; p++) begin
      recent[p+3].kind  = compact_kind[p];
      recent[p+3].value = compact_value[p];
    end
    for (int p = 13; p < 16; p++) begin
      recent[p].kind  = KIND_NONE;
      recent[p].value = 8'h00;
    end
    for (int p = 0; p < 10; p++) begin
      header_found[p] = (recent[p].kind == KIND_SOP) && (recent[p+1].kind == KIND_DATA)
                     && (recent[p+2].kind == KIND_DATA) && (recent[p+3].kind == KIND_DATA);
      if (header_crc(recent[p+1].value, recent[p+2].value) != recent[p+3].value) begin
        header_mode[p] = MODE_NONE;
      end else if (recent[p+1].value == PKT_VIDEO_24) begin
        header_mode[p] = MODE_VIDEO24;
      end else if (recent[p+1].value == PKT_VIDEO_422) begin
        header_mode[p] = MODE_PACKED;
      end else if (recent[p+1].value == PKT_DATA) begin
        header_mode[p] = MODE_ISLAND;
      end else begin
        header_mode[p] = MODE_NONE;
      end
    end
  end

  logic [1:0] checked_kind     [10];
  logic [7:0] checked_value    [10];
  logic [3:0] checked_count;
  logic [9:0] checked_header;
  logic [1:0] checked_mode     [10];
  logic [7:0] checked_previous [2];

  // check stage clock
  logic checked_clk;

  mhb_clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (checked_enable),
    .scan_enable (scan_enable),
    .gated_clk   (checked_clk)
  );

  // checked_previous and checked_mode can keep older values while the stage
  // holds. A header of this stage reads them, and the framing stage copies
  // checked_previous only after a load here, so an older value is never used.
  always_ff @(posedge checked_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < 3; j++) begin
        window_kind[j] <= KIND_NONE;
      end
      for (int p = 0; p < 10; p++) begin
        checked_kind[p] <= KIND_NONE;
        checked_mode[p] <= MODE_NONE;
      end
      checked_count  <= '0;
      checked_header <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        window_kind[j] <= recent[class_count + 4'(j)].kind;
      end
      for (int p = 0; p < 10; p++) begin
        checked_kind[p] <= compact_kind[p];
        checked_mode[p] <= header_mode[p];
      end
      checked_count  <= class_count;
      checked_header <= header_found;
    end
  end

  always_ff @(posedge checked_clk) begin
    for (int j = 0; j < 3; j++) begin
      window_value[j] <= recent[class_count + 4'(j)].value;
    end
    for (int p = 0; p < 10; p++) begin
      checked_value[p] <= compact_value[p];
    end
    checked_previous[0] <= recent[1].value;
    checked_previous[1] <= recent[2].value;
  end

  // ==========================================================================
  // Stage 3: packet framing
  // ==========================================================================
  // Framing stage clock, for the frame state and the framed registers.
  // framed_previous, framed_wide, framed_rotate and framed_tail_first can keep
  // older values while the stage holds. They are read only with a pixel, an
  // island byte write or a store, and an idle stage holds none of these.
  logic framed_clk;

  mhb_clock_gate u_framed_gate (
    .clk         (clk),
    .enable      (framed_enable),
    .scan_enable (scan_enable),
    .gated_clk   (framed_clk)
  );

  // frame_count holds the payload bytes of an open island packet, saturated
  // at 32, or the byte phase of an open video packet modulo 6.
  logic [1:0] frame_mode;
  logic [5:0] frame_count;
  logic       line_overflow;

  logic [1:0] mode_at       [11];
  logic [2:0] origin_at     [11];
  logic       fresh_at      [11];
  logic [3:0] opened_at     [11];
  logic       overflow_at   [11];
  logic [2:0] phase         [10];
  logic [9:0] payload;
  logic [9:0] packed_char;
  logic [9:0] complete;
  logic [9:0] dropped;
  logic [9:0] line_start;
  logic [7:0] header_flags  [10];
  logic [9:0] pixel_valid;
  logic [9:0] pixel_wide;

  always_comb begin
    mode_at[0]   = frame_mode;
    origin_at[0] = frame_count[2:0];
    fresh_at[0]  = 1'b0;
    opened_at[0] = '0;
    for (int i = 0; i < 10; i++) begin
      mode_at[i+1]   = mode_at[i];
      origin_at[i+1] = origin_at[i];
      fresh_at[i+1]  = fresh_at[i];
      opened_at[i+1] = opened_at[i];
      if (checked_header[i]) begin
        mode_at[i+1]   = checked_mode[i];
        origin_at[i+1] = 3'((11 - i) % 6);
        fresh_at[i+1]  = 1'b1;
        opened_at[i+1] = 4'(i);
      end else if ((checked_kind[i] == KIND_SOP) || (checked_kind[i] == KIND_END)) begin
        mode_at[i+1]  = MODE_NONE;
        fresh_at[i+1] = 1'b0;
      end
    end
  end

  // H1 sits one token before H2, in this clock or among the carried bytes
  always_comb begin
    header_flags[0] = checked_previous[1];
    for (int i = 1; i < 10; i++) begin
      header_flags[i] = checked_value[i-1];
    end
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      payload[i]     = (checked_kind[i] == KIND_DATA) && (mode_at[i] != MODE_NONE);
      phase[i]       = modulo_six({2'b00, origin_at[i]} + 5'(i));
      packed_char[i] = payload[i] && (mode_at[i] == MODE_PACKED);
      complete[i]    = payload[i] && (((mode_at[i] == MODE_VIDEO24) && ((phase[i] == 3'd2) || (phase[i] == 3'd5)))
                                   || ((mode_at[i] == MODE_PACKED) && phase[i][0]));
      pixel_wide[i]  = (mode_at[i] == MODE_VIDEO24);
      line_start[i]  = checked_header[i] && (header_flags[i][FLAG_LINE_START] || header_flags[i][FLAG_FRAME_START])
                    && ((checked_mode[i] == MODE_VIDEO24) || (checked_mode[i] == MODE_PACKED));
    end
  end

  // characters beyond the eighth packed one in this clock overflow the line
  always_comb begin
    overflow_at[0] = line_overflow;
    for (int i = 0; i < 10; i++) begin
      dropped[i]       = overflow_at[i]
                      || ((i >= PACKED_CHARS_MAX) && packed_char[i]
                          && (count_ones(packed_char & ((10'd1 << i) - 10'd1)) >= 4'(PACKED_CHARS_MAX)));
      pixel_valid[i]   = complete[i] && !dropped[i];
      overflow_at[i+1] = line_start[i] ? 1'b0 : dropped[i];
    end
  end

  // first and last line start of the clock, and the pixels ahead of each
  logic [9:0] ahead_of_first;
  logic [9:0] ahead_of_last;
  logic       line_any;
  logic       line_frame;

  // A line start is at an H2, never at a pixel, so a pixel is ahead of a
  // line start when none is at or before its own position.
  always_comb begin
    line_any   = (line_start != '0);
    line_frame = 1'b0;
    for (int i = 0; i < 10; i++) begin
      ahead_of_first[i] = ((line_start & ((10'd2 << i) - 10'd1)) == '0);
      ahead_of_last[i]  = ((line_start >> i) != '0);
      if (line_start[i]) begin
        line_frame = header_flags[i][FLAG_FRAME_START];
      end
    end
  end

  // at most four pixels complete in one clock, so no word slot is filled twice
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_ones(pixel_valid) <= 4'd4);

  // carried packet state
  logic [3:0] opened_tokens;
  logic [5:0] carried_total;
  logic [5:0] count_next;

  assign opened_tokens = checked_count - opened_at[10] - 4'd1;
  assign carried_total = frame_count + {2'b00, checked_count};

  always_comb begin
    if (mode_at[10] == MODE_NONE) begin
      count_next = '0;
    end else if (fresh_at[10] && (mode_at[10] == MODE_ISLAND)) begin
      count_next = {2'b00, opened_tokens};
    end else if (fresh_at[10]) begin
      count_next = {3'b000, modulo_six({1'b0, opened_tokens})};
    end else if (mode_at[10] == MODE_ISLAND) begin
      count_next = (carried_total > 6'd32) ? 6'd32 : carried_total;
    end else begin
      count_next = {3'b000, modulo_six(5'(frame_count[2:0]) + 5'(checked_count))};
    end
  end

  always_ff @(posedge framed_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_mode    <= MODE_NONE;
      frame_count   <= '0;
      line_overflow <= 1'b0;
    end else begin
      frame_mode    <= mode_at[10];
      frame_count   <= count_next;
      line_overflow <= overflow_at[10];
    end
  end

  // island packets: the tail of the one carried in, the head of a new one
  logic [3:0] tail_length;
  logic       tail_eop;
  logic       tail_open;
  logic       tail_complete;
  logic       tail_write;
  logic       tail_dual;
  logic       head_open;
  logic       head_write;
  logic [3:0] island_rotate;

  always_comb begin
    tail_length = 4'd10;
    tail_eop    = 1'b0;
    for (int i = 9; i >= 0; i--) begin
      if (checked_kind[i] != KIND_DATA) begin
        tail_length = 4'(i);
        tail_eop    = (checked_kind[i] == KIND_END) && checked_value[i][0];
      end
    end
  end

  assign tail_open     = (frame_mode == MODE_ISLAND);
  assign tail_complete = tail_open && tail_eop
                      && ((frame_count + {2'b00, tail_length}) == 6'(DATA_PAYLOAD_BYTES));
  assign head_open     = fresh_at[10] && (mode_at[10] == MODE_ISLAND);
  assign head_write    = head_open && (opened_tokens != '0);
  assign tail_write    = tail_open && (tail_length != '0) && !head_write;

  // When a packet ends and the next one's bytes begin in the same clock, the
  // rotator places the new head and the tail goes straight to the store.
  assign tail_dual     = tail_complete && (tail_length != '0) && head_write;
  assign island_rotate = head_write ? 4'((19 - 32'(opened_at[10])) % 10) : 4'(32'(frame_count) % 10);

  logic [7:0] framed_value    [10];
  logic [7:0] framed_previous [2];
  logic [9:0] framed_pixel;
  logic [2:0] framed_before [10];
  logic [2:0] framed_total;
  logic [9:0] framed_wide;
  logic       framed_line;
  logic [2:0] framed_first_before;
  logic [2:0] framed_last_before;
  logic       framed_frame;
  logic [3:0] framed_rotate;
  logic       framed_tail_write;
  logic [5:0] framed_tail_first;
  logic [3:0] framed_tail_length;
  logic       framed_complete;
  logic       framed_dual;
  logic       framed_head_open;
  logic       framed_head_write;
  logic [3:0] framed_head_count;

  always_ff @(posedge framed_clk or negedge rst_n) begin
    if (!rst_n) begin
      framed_pixel       <= '0;
      for (int p = 0; p < 10; p++) begin
        framed_before[p] <= '0;
      end
      framed_total       <= '0;
      framed_wide         <= '0;
      framed_line         <= 1'b0;
      framed_first_before <= '0;
      framed_last_before  <= '0;
      framed_frame        <= 1'b0;
      framed_rotate      <= '0;
      framed_tail_write  <= 1'b0;
      framed_tail_first  <= '0;
      framed_tail_length <= '0;
      framed_complete    <= 1'b0;
      framed_dual        <= 1'b0;
      framed_head_open   <= 1'b0;
      framed_head_write  <= 1'b0;
      framed_head_count  <= '0;
    end else begin
      framed_pixel       <= pixel_valid;
      for (int p = 0; p < 10; p++) begin
        framed_before[p] <= 3'(count_ones(pixel_valid & ((10'd1 << p) - 10'd1)));
      end
      framed_total       <= 3'(count_ones(pixel_valid));
      framed_wide         <= pixel_wide;
      framed_line         <= line_any;
      framed_first_before <= 3'(count_ones(pixel_valid & ahead_of_first));
      framed_last_before  <= 3'(count_ones(pixel_valid & ahead_of_last));
      framed_frame        <= line_frame;
      framed_rotate      <= island_rotate;
      framed_tail_write  <= tail_write;
      framed_tail_first  <= frame_count;
      framed_tail_length <= tail_length;
      framed_complete    <= tail_complete;
      framed_dual        <= tail_dual;
      framed_head_open   <= head_open;
      framed_head_write  <= head_write;
      framed_head_count  <= opened_tokens;
    end
  end

  always_ff @(posedge framed_clk) begin
    for (int p = 0; p < 10; p++) begin
      framed_value[p] <= checked_value[p];
    end
    framed_previous <= checked_previous;
  end

  // ==========================================================================
  // Stage 4: pixels into line-buffer words
  // ==========================================================================
  // Each pixel goes straight to its slot of the open word, the running pixel
  // count of the line modulo 4, and a word leaves when slot 3 is filled.
  logic [23:0] slot_pixel    [4];
  logic [1:0]  held_count;
  logic        first_pending;
  logic        frame_pending;

  logic [7:0]  pixel_byte    [12];
  logic [9:0]  pixel_old;
  logic [9:0]  pixel_new;
  logic [1:0]  pixel_slot    [10];
  logic [9:0]  slot_select   [4];
  logic [3:0]  slot_fill;
  logic [23:0] slot_raw      [4];
  logic        slot_wide     [4];
  logic [23:0] slot_next     [4];
  logic [3:0]  old_total;
  logic [2:0]  new_count;
  logic        emit_old;
  logic        emit_new;
  logic        word_emit;
  logic [1:0]  word_lead;
  logic [23:0] word_pixel    [4];

  always_comb begin
    pixel_byte[0] = framed_previous[0];
    pixel_byte[1] = framed_previous[1];
    for (int p = 0; p < 10; p++) begin
      pixel_byte[p+2] = framed_value[p];
    end

    old_total = {2'b00, held_count} + {1'b0, (framed_line ? framed_first_before : framed_total)};
    new_count = framed_total - framed_last_before;
    emit_old  = (old_total >= 4'd4);
    emit_new  = framed_line && (new_count == 3'd4);
    word_emit = emit_old || emit_new;
    word_lead = emit_new ? 2'd0 : held_count;

    // A line start keeps older pixels only where they finish the open word.
    // Pixels between two line starts of one clock land in slots that the new
    // line fills again before its first word leaves, as a clock holds at most
    // four pixels.
    for (int p = 0; p < 10; p++) begin
      pixel_old[p] = framed_pixel[p] && (!framed_line || (emit_old && (framed_before[p] < framed_first_before)
                                          && (({2'b00, held_count} + {1'b0, framed_before[p]}) < 4'd4)));
      pixel_new[p] = framed_pixel[p] && framed_line && (framed_before[p] >= framed_first_before);
      if (pixel_new[p]) begin
        pixel_slot[p] = 2'(framed_before[p] - framed_last_before);
      end else begin
        pixel_slot[p] = 2'(framed_before[p]) + held_count;
      end
    end

    for (int w = 0; w < 4; w++) begin
      slot_fill[w] = 1'b0;
      slot_raw[w]  = '0;
      slot_wide[w] = 1'b0;
      for (int p = 0; p < 10; p++) begin
        slot_select[w][p] = (pixel_old[p] || pixel_new[p]) && (pixel_slot[p] == 2'(w));
        slot_fill[w]      = slot_fill[w] || slot_select[w][p];
        slot_raw[w]       = slot_raw[w] | ({24{slot_select[w][p]}} & {pixel_byte[p+2], pixel_byte[p+1], pixel_byte[p]});
        slot_wide[w]      = slot_wide[w] || (slot_select[w][p] && framed_wide[p]);
      end
      if (slot_wide[w]) begin
        slot_next[w] = slot_raw[w];
      end else begin
        slot_next[w] = {slot_raw[w][15:8], slot_raw[w][23:16], 8'h00};
      end
      word_pixel[w] = (2'(w) < word_lead) ? slot_pixel[w] : slot_next[w];
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_slot
    logic slot_clk;

    mhb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_fill[w]),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    logic [23:0] slot_register;

    always_ff @(posedge slot_clk) begin
      slot_register <= slot_next[w];
    end

    assign slot_pixel[w] = slot_register;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count    <= '0;
      first_pending <= 1'b0;
      frame_pending <= 1'b0;
    end else if (framed_line) begin
      held_count    <= new_count[1:0];
      first_pending <= !emit_new;
      frame_pending <= !emit_new && framed_frame;
    end else begin
      held_count <= old_total[1:0];
      if (emit_old) begin
        first_pending <= 1'b0;
        frame_pending <= 1'b0;
      end
    end
  end

  // video word registers
  logic word_clk;

  mhb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_emit),
    .scan_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    video_word <= {word_pixel[3], word_pixel[2], word_pixel[1], word_pixel[0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_word_valid <= 1'b0;
      video_word_first <= 1'b0;
      video_word_frame <= 1'b0;
    end else begin
      video_word_valid <= word_emit;
      video_word_first <= word_emit && (emit_new || first_pending);
      video_word_frame <= word_emit && (emit_new ? framed_frame : frame_pending);
    end
  end

  // ==========================================================================
  // Stage 4: island packet assembly
  // ==========================================================================
  // Payload byte b of the packet being received sits in lane b mod 10, and
  // ten lanes hold every byte of a clock.
  logic [7:0] rotated [5][10];
  logic [7:0] lane    [10];

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      rotated[0][j] = framed_value[j];
    end
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 10; j++) begin
        rotated[s+1][j] = framed_rotate[s] ? rotated[s][(j + 10 - ((1 << s) % 10)) % 10] : rotated[s][j];
      end
    end
    for (int j = 0; j < 10; j++) begin
      lane[j] = rotated[4][j];
    end
  end

  logic [7:0] assembly    [DATA_PAYLOAD_BYTES];
  logic [7:0] merged      [DATA_PAYLOAD_BYTES];
  logic [DATA_PAYLOAD_BYTES-1:0] tail_enable;
  logic [DATA_PAYLOAD_BYTES-1:0] head_enable;
  logic [DATA_PAYLOAD_BYTES-1:0] assembly_enable;
  logic [6:0]  tail_end;
  logic [63:0] from_first;
  logic [63:0] below_end;
  logic [15:0] below_head;

  // byte ranges as thermometer codes
  assign tail_end   = {1'b0, framed_tail_first} + {3'b000, framed_tail_length};
  assign from_first = ~((64'd1 << framed_tail_first) - 64'd1);
  assign below_end  = (tail_end[6] ? 64'd0 : (64'd1 << tail_end[5:0])) - 64'd1;
  assign below_head = (16'd1 << framed_head_count) - 16'd1;

  always_comb begin
    for (int k = 0; k < DATA_PAYLOAD_BYTES; k++) begin
      tail_enable[k]     = framed_tail_write && from_first[k] && below_end[k];
      head_enable[k]     = framed_head_write && (k < 10) && below_head[k % 16];
      assembly_enable[k] = tail_enable[k] || head_enable[k];
    end
  end

  for (genvar k = 0; k < DATA_PAYLOAD_BYTES; k++) begin : g_assembly
    logic byte_clk;

    mhb_clock_gate u_byte_gate (
      .clk         (clk),
      .enable      (assembly_enable[k]),
      .scan_enable (scan_enable),
      .gated_clk   (byte_clk)
    );

    logic [7:0] byte_register;

    always_ff @(posedge byte_clk) begin
      byte_register <= lane[k % 10];
    end

    assign assembly[k] = byte_register;
  end

  // The stored copy takes the bytes of the completing clock directly, from
  // the tail's first byte to byte 30. A tail that shares its clock with the
  // next head is at most four bytes, tokens 0 to 3, because EOP, SOP and the
  // header come between them.
  always_comb begin
    for (int k = 0; k < DATA_PAYLOAD_BYTES; k++) begin
      merged[k] = assembly[k];
      if (k >= TAIL_FIRST_BYTE) begin
        if (from_first[k]) begin
          merged[k] = lane[k % 10];
        end
      end
      if (k >= DATA_PAYLOAD_BYTES - 4) begin
        for (int t = 0; t < 4; t++) begin
          if (framed_dual && (32'(framed_tail_length) == DATA_PAYLOAD_BYTES - k + t)) begin
            merged[k] = framed_value[t];
          end
        end
      end
    end
  end

  // a packet is taken only if accept held from its header to its store
  logic       packet_accepted;
  logic       store;
  logic [2:0] stage_count;
  logic [1:0] stage_head;
  logic [1:0] stage_tail;

  assign store = framed_complete && packet_accepted && accept && (stage_count != 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_accepted <= 1'b0;
    end else if (framed_head_open) begin
      packet_accepted <= accept;
    end else begin
      packet_accepted <= packet_accepted && accept;
    end
  end

  // ==========================================================================
  // Staging FIFO of complete packets
  // ==========================================================================
  logic [7:0] stage_slot [4][DATA_PAYLOAD_BYTES];

  for (genvar s = 0; s < 4; s++) begin : g_stage
    logic slot_clk;

    mhb_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (store && (stage_tail == 2'(s))),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    logic [7:0] slot_register [DATA_PAYLOAD_BYTES];

    always_ff @(posedge slot_clk) begin
      slot_register <= merged;
    end

    assign stage_slot[s] = slot_register;
  end

  // drain to the packet SRAM, one word per clock
  logic [2:0]  word_index;
  logic [6:0]  drain_slot;
  logic [6:0]  read_gray_sync;
  logic [6:0]  read_binary;
  logic [6:0]  read_pointer;
  logic [6:0]  fill;
  logic        rebase;
  logic        sram_space;
  logic        issue;
  logic        pop;
  logic [7:0]  head_byte [DATA_PAYLOAD_BYTES + 1];
  logic [31:0] drain_word;

  for (genvar b = 0; b < 7; b++) begin : g_read_sync
    mhb_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (pkt_rptr_gray[b]),
      .data_out (read_gray_sync[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      read_binary[b] = ^(read_gray_sync >> b);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_binary;
    end
  end

  // word 0 is {00h, HB2, HB1, HB0}, word w is payload bytes 4w-1 to 4w+2
  always_comb begin
    head_byte[0] = 8'h00;
    for (int k = 0; k < DATA_PAYLOAD_BYTES; k++) begin
      head_byte[k+1] = stage_slot[stage_head][k];
    end
    if (word_index == '0) begin
      drain_word = {head_byte[0], head_byte[3], head_byte[2], head_byte[1]};
    end else begin
      drain_word = {head_byte[4*word_index + 3], head_byte[4*word_index + 2],
                    head_byte[4*word_index + 1], head_byte[4*word_index]};
    end
  end

  // drain_slot counts the packets sent to the SRAM, the one being written included
  assign fill       = drain_slot - read_pointer;
  assign sram_space = !fill[6];
  assign issue      = pix_running && (stage_count != '0) && ((word_index != '0) || sram_space);
  assign pop        = issue && (word_index == 3'd7);

  // The staging FIFO keeps draining through a stop of the link side, so
  // that its packets are neither lost nor left to block new ones when the
  // link side runs again. Only a pixel reset empties it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_count <= '0;
      stage_head  <= '0;
      stage_tail  <= '0;
      word_index  <= '0;
    end else if (!pix_running) begin
      stage_count <= '0;
      stage_head  <= '0;
      stage_tail  <= '0;
      word_index  <= '0;
    end else begin
      stage_count <= stage_count + {2'b00, store} - {2'b00, pop};
      stage_head  <= stage_head + {1'b0, pop};
      stage_tail  <= stage_tail + {1'b0, store};
      word_index  <= word_index + {2'b00, issue};
    end
  end

  // A link reset or a pixel reset empties the buffer. The rebase flag is set
  // from either until the pixel side acknowledges it, and meanwhile
  // drain_slot follows the read pointer that the pixel side sends. The pixel
  // side sends, before it acknowledges, a read pointer past every packet
  // that it may still fetch, so the buffer starts empty there. The
  // acknowledge has one synchronizer stage more than the read pointer, so
  // the pointer taken in the last rebase clock is the acknowledged one. The
  // link side does not run while the flag is set (mhb_lb_wr).
  logic rebase_ack_sync;

  mhb_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_rebase_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pkt_rebase_ack),
    .data_out (rebase_ack_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase <= 1'b1;
    end else if (!pix_running) begin
      rebase <= 1'b1;
    end else if (rebase_ack_sync) begin
      rebase <= 1'b0;
    end
  end

  assign pkt_rebase = rebase;

  // The Gray pointer follows drain_slot a clock later, at the edge at which
  // the SRAM captures the packet's last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_slot       <= '0;
      pkt_wptr_gray    <= '0;
      pkt_write_enable <= 1'b0;
    end else begin
      drain_slot       <= rebase ? read_pointer : drain_slot + {6'b000000, pop};
      pkt_wptr_gray    <= drain_slot ^ (drain_slot >> 1);
      pkt_write_enable <= issue;
    end
  end

  logic sram_clk;

  // The gate opens in reset so that the address register, reset from
  // power-up, takes its reset value in simulation too.
  mhb_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge sram_clk or negedge rst_n) begin
    if (!rst_n) begin
      pkt_write_address <= '0;
    end else begin
      pkt_write_address <= {drain_slot[5:0], word_index};
    end
  end

  always_ff @(posedge sram_clk) begin
    pkt_write_data <= drain_word;
  end

endmodule
