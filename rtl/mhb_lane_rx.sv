// ============================================================================
// mhb_lane_rx.sv : lane character alignment and 8b/10b decoding
// ============================================================================

module mhb_lane_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [49:0] lane_word,
  output logic [39:0] char_data,
  output logic [4:0]  char_k,
  output logic [4:0]  char_error,
  output logic        aligned
);

  import mhb_pkg::*;

  // COM code groups, bit a in bit 0
  localparam logic [9:0] COM_MINUS = 10'b0101111100;
  localparam logic [9:0] COM_PLUS  = 10'b1010000011;

  typedef struct packed {
    logic [7:0] value;
    logic       k;
    logic       bad_minus;
    logic       bad_plus;
    logic       sets_disparity;
    logic       disparity_after;
  } decoded_t;

  // --------------------------------------------------------------------------
  // 8b/10b code group decoder
  // --------------------------------------------------------------------------
  // bad_minus and bad_plus flag a code group that is not in the negative or
  // positive running-disparity column, or that is an unlisted K code.
  // sets_disparity and disparity_after give the running disparity after the
  // group by the sub-block rules of IEEE 802.3 clause 36, for any input.
  function automatic decoded_t decode_group(input logic [9:0] group);
    logic [5:0] six;
    logic [3:0] four;
    logic [4:0] x;
    logic [2:0] y;
    logic       legal_minus;
    logic       legal_plus;
    logic       k28;
    logic       k_alternate;
    logic       alternate_minus;
    logic       alternate_plus;
    logic       flips;
    logic [2:0] six_weight;
    logic [2:0] four_weight;
    logic       six_sets;
    logic       six_after;
    logic       four_sets;
    logic       four_after;
    logic [3:0] four_minus;
    logic [3:0] four_plus;
    logic [3:0] four_k;
    logic       legal4_minus;
    logic       legal4_plus;
    logic       in_minus;
    logic       in_plus;
    logic       is_k;
    logic       listed;
    decoded_t   result;

    six  = {group[0], group[1], group[2], group[3], group[4], group[5]};
    four = {group[6], group[7], group[8], group[9]};

    // 5b/6b sub-block, abcdei with a first
    x           = 5'd0;
    legal_minus = 1'b0;
    legal_plus  = 1'b0;
    unique case (six)
      6'b100111: begin x = 5'd0;  legal_minus = 1'b1; end
      6'b011000: begin x = 5'd0;  legal_plus  = 1'b1; end
      6'b011101: begin x = 5'd1;  legal_minus = 1'b1; end
      6'b100010: begin x = 5'd1;  legal_plus  = 1'b1; end
      6'b101101: begin x = 5'd2;  legal_minus = 1'b1; end
      6'b010010: begin x = 5'd2;  legal_plus  = 1'b1; end
      6'b110001: begin x = 5'd3;  legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b110101: begin x = 5'd4;  legal_minus = 1'b1; end
      6'b001010: begin x = 5'd4;  legal_plus  = 1'b1; end
      6'b101001: begin x = 5'd5;  legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b011001: begin x = 5'd6;  legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b111000: begin x = 5'd7;  legal_minus = 1'b1; end
      6'b000111: begin x = 5'd7;  legal_plus  = 1'b1; end
      6'b111001: begin x = 5'd8;  legal_minus = 1'b1; end
      6'b000110: begin x = 5'd8;  legal_plus  = 1'b1; end
      6'b100101: begin x = 5'd9;  legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b010101: begin x = 5'd10; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b110100: begin x = 5'd11; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b001101: begin x = 5'd12; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b101100: begin x = 5'd13; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b011100: begin x = 5'd14; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b010111: begin x = 5'd15; legal_minus = 1'b1; end
      6'b101000: begin x = 5'd15; legal_plus  = 1'b1; end
      6'b011011: begin x = 5'd16; legal_minus = 1'b1; end
      6'b100100: begin x = 5'd16; legal_plus  = 1'b1; end
      6'b100011: begin x = 5'd17; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b010011: begin x = 5'd18; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b110010: begin x = 5'd19; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b001011: begin x = 5'd20; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b101010: begin x = 5'd21; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b011010: begin x = 5'd22; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b111010: begin x = 5'd23; legal_minus = 1'b1; end
      6'b000101: begin x = 5'd23; legal_plus  = 1'b1; end
      6'b110011: begin x = 5'd24; legal_minus = 1'b1; end
      6'b001100: begin x = 5'd24; legal_plus  = 1'b1; end
      6'b100110: begin x = 5'd25; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b010110: begin x = 5'd26; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b110110: begin x = 5'd27; legal_minus = 1'b1; end
      6'b001001: begin x = 5'd27; legal_plus  = 1'b1; end
      6'b001110: begin x = 5'd28; legal_minus = 1'b1; legal_plus = 1'b1; end
      6'b001111: begin x = 5'd28; legal_minus = 1'b1; end
      6'b110000: begin x = 5'd28; legal_plus  = 1'b1; end
      6'b101110: begin x = 5'd29; legal_minus = 1'b1; end
      6'b010001: begin x = 5'd29; legal_plus  = 1'b1; end
      6'b011110: begin x = 5'd30; legal_minus = 1'b1; end
      6'b100001: begin x = 5'd30; legal_plus  = 1'b1; end
      6'b101011: begin x = 5'd31; legal_minus = 1'b1; end
      6'b010100: begin x = 5'd31; legal_plus  = 1'b1; end
      default:   begin x = 5'd0; end
    endcase

    k28         = (six == 6'b001111) || (six == 6'b110000);
    k_alternate = (six == 6'b111010) || (six == 6'b000101)
               || (six == 6'b110110) || (six == 6'b001001)
               || (six == 6'b101110) || (six == 6'b010001)
               || (six == 6'b011110) || (six == 6'b100001);

    // D.x.A7 is legal after 17, 18, 20 (negative) and 11, 13, 14 (positive)
    alternate_minus = (six == 6'b100011) || (six == 6'b010011) || (six == 6'b001011);
    alternate_plus  = (six == 6'b110100) || (six == 6'b101100) || (six == 6'b011100);

    // sub-block disparity rules
    six_weight  = 3'(group[0]) + 3'(group[1]) + 3'(group[2])
                + 3'(group[3]) + 3'(group[4]) + 3'(group[5]);
    four_weight = 3'(group[6]) + 3'(group[7]) + 3'(group[8]) + 3'(group[9]);
    flips       = (six_weight != 3'd3);
    six_sets    = flips || (six == 6'b000111) || (six == 6'b111000);
    six_after   = (six_weight > 3'd3) || (six == 6'b000111);
    four_sets   = (four_weight != 3'd2) || (four == 4'b0011) || (four == 4'b1100);
    four_after  = (four_weight > 3'd2) || (four == 4'b0011);

    // 3b/4b sub-block seen from a negative start
    // A group of the negative column starts its 4b sub-block positive when the
    // 6b sub-block flips the disparity; the positive column is the mirror.
    four_minus   = flips ? ~four : four;
    four_plus    = flips ? four : ~four;
    legal4_minus = (four_minus != 4'b0011) && (four_minus != 4'b0000) && (four_minus != 4'b1111)
                && (four_minus != 4'b0001) && (four_minus != 4'b0010)
                && (four_minus != 4'b0100) && (four_minus != 4'b1000);
    legal4_plus  = (four_plus != 4'b0011) && (four_plus != 4'b0000) && (four_plus != 4'b1111)
                && (four_plus != 4'b0001) && (four_plus != 4'b0010)
                && (four_plus != 4'b0100) && (four_plus != 4'b1000);

    in_minus = legal_minus && legal4_minus
            && ((four_minus != 4'b0111) || k28 || k_alternate || alternate_minus)
            && ((four_minus != 4'b1110) || (!k28 && !alternate_minus));
    in_plus  = legal_plus && legal4_plus
            && ((four_plus != 4'b0111) || k28 || k_alternate || alternate_plus)
            && ((four_plus != 4'b1110) || (!k28 && !alternate_plus));

    // K28 of the positive column is the complement of the negative one
    four_k = (six == 6'b110000) ? ~four : four;
    unique case (four_k)
      4'b1011: y = 3'd0;
      4'b0100: y = 3'd0;
      4'b1001: y = 3'd1;
      4'b0101: y = 3'd2;
      4'b1100: y = 3'd3;
      4'b0011: y = 3'd3;
      4'b1101: y = 3'd4;
      4'b0010: y = 3'd4;
      4'b1010: y = 3'd5;
      4'b0110: y = 3'd6;
      default: y = 3'd7;
    endcase

    is_k   = k28
          || (k_alternate && legal_minus && (four == 4'b1000))
          || (k_alternate && legal_plus && (four == 4'b0111));
    listed = ({y, x} == K_COM) || ({y, x} == K_AM) || ({y, x} == K_SOP)
          || ({y, x} == K_EOP) || ({y, x} == K_SKP);

    result.value           = {y, x};
    result.k               = is_k;
    result.bad_minus       = !in_minus || (is_k && !listed);
    result.bad_plus        = !in_plus || (is_k && !listed);
    result.sets_disparity  = four_sets || six_sets;
    result.disparity_after = four_sets ? four_after : six_after;
    return result;
  endfunction

  // ==========================================================================
  // Stage 1: capture
  // ==========================================================================
  logic [49:0] word_q;
  logic [8:0]  tail_q;
  logic [58:0] window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
      tail_q <= '0;
    end else begin
      word_q <= lane_word;
      tail_q <= word_q[49:41];
    end
  end

  // the last nine bits of the previous word come first
  assign window = {word_q, tail_q};

  // ==========================================================================
  // Stage 2: comma search
  // ==========================================================================
  // A code group is searched at every start position of the window whose last
  // bit lies in the new word, so each group is seen exactly once.
  logic [49:0] comma_hit;
  logic [4:0]  slot_hit;
  logic [49:0] last_hit;
  logic [9:0]  last_offset;

  for (genvar p = 0; p < 50; p++) begin : g_comma
    assign comma_hit[p] = (window[p +: 10] == COM_MINUS) || (window[p +: 10] == COM_PLUS);
  end

  // latest comma, slot by slot
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      slot_hit[i] = |comma_hit[10*i +: 10];
    end
    for (int i = 0; i < 5; i++) begin
      for (int o = 0; o < 10; o++) begin
        last_hit[10*i + o] = comma_hit[10*i + o]
                          && !(|(comma_hit[10*i +: 10] & (10'h3FE << o)))
                          && !(|(slot_hit & (5'h1E << i)));
      end
    end
    for (int o = 0; o < 10; o++) begin
      last_offset[o] = last_hit[o] || last_hit[10 + o] || last_hit[20 + o]
                    || last_hit[30 + o] || last_hit[40 + o];
    end
  end

  // slot summaries for stage 3
  // The comma positions are reduced here to what stage 3 reads, to avoid
  // clocking 50 register bits that hold through every idle word.
  logic [9:0]  after_last;
  logic [4:0]  same_slot_next;
  logic [4:0]  foreign_slot_next;
  logic [4:0]  late_foreign_slot_next;

  always_comb begin
    for (int o = 0; o < 10; o++) begin
      after_last[o] = |(last_offset & ((10'd1 << o) - 10'd1));
    end

    for (int i = 0; i < 5; i++) begin
      same_slot_next[i]         = |(comma_hit[10*i +: 10] & last_offset);
      foreign_slot_next[i]      = |(comma_hit[10*i +: 10] & ~last_offset);
      late_foreign_slot_next[i] = |(comma_hit[10*i +: 10] & after_last);
    end
  end

  logic [9:0]  last_offset_q;
  logic [4:0]  same_slot;
  logic [4:0]  foreign_slot;
  logic [4:0]  late_foreign_slot;
  logic [58:0] window_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_offset_q     <= '0;
      same_slot         <= '0;
      foreign_slot      <= '0;
      late_foreign_slot <= '0;
    end else begin
      last_offset_q     <= last_offset;
      same_slot         <= same_slot_next;
      foreign_slot      <= foreign_slot_next;
      late_foreign_slot <= late_foreign_slot_next;
    end
  end

  always_ff @(posedge clk) begin
    window_q <= window;
  end

  // ==========================================================================
  // Stage 3: candidate offset and barrel shift
  // ==========================================================================
  // The commas of one word are taken in the order received. A restart means
  // that the candidate offset changed at some comma of the word, and
  // final_twice that the last two commas lie at the final offset with no
  // comma at another offset between them.
  logic [3:0]  offset;
  logic [3:0]  last_number;
  logic        comma_found;
  logic [4:0]  final_run;
  logic        final_twice;
  logic        uniform;
  logic        restart;
  logic        extend;
  logic [3:0]  offset_next;
  logic [49:0] shifted;

  always_comb begin
    last_number = 4'd0;
    for (int o = 0; o < 10; o++) begin
      last_number = last_number | (last_offset_q[o] ? 4'(o) : 4'd0);
    end
    comma_found = |last_offset_q;

    for (int i = 0; i < 5; i++) begin
      final_run[i] = same_slot[i] && !late_foreign_slot[i] && !(|(foreign_slot & (5'h1E << i)));
    end

    final_twice = 1'b0;
    for (int i = 0; i < 5; i++) begin
      for (int j = i + 1; j < 5; j++) begin
        final_twice = final_twice || (final_run[i] && final_run[j]);
      end
    end

    uniform     = !(|foreign_slot);
    restart     = comma_found && (!uniform || (last_number != offset));
    extend      = comma_found && uniform && (last_number == offset);
    offset_next = comma_found ? last_number : offset;
    shifted     = 50'(window_q >> offset_next);
  end

  logic        restart_s4;
  logic        extend_s4;
  logic        twice_s4;
  logic        idle_s4;
  logic [49:0] shifted_q;

  // The shift comes from the last comma, so a comma at that offset in every
  // slot means that the shifted word holds five COM characters.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset     <= '0;
      restart_s4 <= 1'b0;
      extend_s4  <= 1'b0;
      twice_s4   <= 1'b0;
      idle_s4    <= 1'b0;
    end else begin
      offset     <= offset_next;
      restart_s4 <= restart;
      extend_s4  <= extend;
      twice_s4   <= final_twice;
      idle_s4    <= &same_slot;
    end
  end

  always_ff @(posedge clk) begin
    shifted_q <= shifted;
  end

  // ==========================================================================
  // Stage 4: decode
  // ==========================================================================
  decoded_t decoded [5];
  decoded_t decoded_q [5];

  logic [7:0] value_q           [5];
  logic       k_q               [5];
  logic       sets_disparity_q  [5];
  logic       bad_minus_q       [5];
  logic       bad_plus_q        [5];
  logic       disparity_after_q [5];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      decoded[i] = decode_group(shifted_q[10*i +: 10]);
    end
  end

  logic restart_s5;
  logic extend_s5;
  logic twice_s5;
  logic idle_s5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_s5 <= 1'b0;
      extend_s5  <= 1'b0;
      twice_s5   <= 1'b0;
      idle_s5    <= 1'b0;
    end else begin
      restart_s5 <= restart_s4;
      extend_s5  <= extend_s4;
      twice_s5   <= twice_s4;
      idle_s5    <= idle_s4;
    end
  end

  // value, K flag and disparity step
  // These are the same for both COM code groups, so they hold from one idle
  // word to the next. The disparity checks alternate and load every clock.
  logic decode_clk;

  mhb_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (!(idle_s4 && idle_s5)),
    .scan_enable (scan_enable),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int i = 0; i < 5; i++) begin
      value_q[i]          <= decoded[i].value;
      k_q[i]              <= decoded[i].k;
      sets_disparity_q[i] <= decoded[i].sets_disparity;
    end
  end

  // disparity checks
  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      bad_minus_q[i]       <= decoded[i].bad_minus;
      bad_plus_q[i]        <= decoded[i].bad_plus;
      disparity_after_q[i] <= decoded[i].disparity_after;
    end
  end

  // decoded characters for stage 5
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      decoded_q[i].value           = value_q[i];
      decoded_q[i].k               = k_q[i];
      decoded_q[i].bad_minus       = bad_minus_q[i];
      decoded_q[i].bad_plus        = bad_plus_q[i];
      decoded_q[i].sets_disparity  = sets_disparity_q[i];
      decoded_q[i].disparity_after = disparity_after_q[i];
    end
  end

  // ==========================================================================
  // Stage 5: disparity, alignment state and outputs
  // ==========================================================================
  // The disparity is checked only once it is known at the current offset:
  // from the first group that sets it after the lane became aligned. A word
  // that moves the offset is never aligned, so the chain needs no restart.
  logic [1:0] comma_count;
  logic [1:0] error_count;
  logic       disparity;
  logic       disparity_known;

  logic       running_disparity;
  logic       running_known;
  logic       final_disparity;
  logic       final_known;
  logic [4:0] word_error;
  logic [1:0] count_after_commas;
  logic       word_aligned;
  logic       word_failed;
  logic [1:0] comma_count_next;
  logic [1:0] error_count_next;

  always_comb begin
    running_disparity = disparity;
    running_known     = aligned && disparity_known;
    for (int i = 0; i < 5; i++) begin
      if (running_known) begin
        word_error[i] = running_disparity ? decoded_q[i].bad_plus : decoded_q[i].bad_minus;
      end else begin
        word_error[i] = decoded_q[i].bad_plus && decoded_q[i].bad_minus;
      end
      if (decoded_q[i].sets_disparity) begin
        running_disparity = decoded_q[i].disparity_after;
        running_known     = 1'b1;
      end
    end
    final_disparity = running_disparity;
    final_known     = running_known;

    // comma count: 0 none, 1 candidate, 2 aligned
    if (restart_s5) begin
      count_after_commas = twice_s5 ? 2'd2 : 2'd1;
    end else if (extend_s5) begin
      count_after_commas = (twice_s5 || (comma_count != 2'd0)) ? 2'd2 : 2'd1;
    end else begin
      count_after_commas = comma_count;
    end
    // A word whose commas moved the offset is never aligned, even when it
    // confirms the new offset, so the deskew unit sees every realignment.
    word_aligned = (count_after_commas == 2'd2) && !restart_s5;
    word_failed  = word_aligned && (|word_error);

    // four errored words in a row drop the alignment and the candidate
    comma_count_next = count_after_commas;
    error_count_next = 2'd0;
    if (word_failed) begin
      if (error_count == 2'd3) begin
        comma_count_next = 2'd0;
      end else begin
        error_count_next = error_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comma_count     <= 2'd0;
      error_count     <= 2'd0;
      disparity       <= 1'b0;
      disparity_known <= 1'b0;
      aligned         <= 1'b0;
      char_k          <= '0;
      char_error      <= '0;
    end else begin
      comma_count     <= comma_count_next;
      error_count     <= error_count_next;
      disparity       <= final_disparity;
      disparity_known <= final_known;
      aligned         <= word_aligned;
      for (int i = 0; i < 5; i++) begin
        char_k[i]     <= word_aligned && decoded_q[i].k;
        char_error[i] <= word_aligned && word_error[i];
      end
    end
  end

  // character values
  logic char_idle;
  logic char_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      char_idle <= 1'b0;
    end else begin
      char_idle <= idle_s5;
    end
  end

  mhb_clock_gate u_char_gate (
    .clk         (clk),
    .enable      (!(idle_s5 && char_idle)),
    .scan_enable (scan_enable),
    .gated_clk   (char_clk)
  );

  always_ff @(posedge char_clk) begin
    for (int i = 0; i < 5; i++) begin
      char_data[8*i +: 8] <= decoded_q[i].value;
    end
  end

endmodule
