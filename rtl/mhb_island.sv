// ============================================================================
// mhb_island.sv : data-island packet fetch, BCH parity and TERC4 bits
// ============================================================================

module mhb_island (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // link side
  input  logic [6:0]  pkt_wptr_gray,
  output logic [6:0]  pkt_rptr_gray,
  input  logic        pkt_rebase,
  output logic        pkt_rebase_ack,
  input  logic        link_running,

  // configuration
  input  logic        island_enable,
  input  logic [1:0]  island_max,

  // timing generator
  output logic [1:0]  island_ready,
  input  logic        island_start,
  input  logic        island_stop,
  input  logic        island_align,
  input  logic [1:0]  island_count,
  input  logic [3:0]  island_sync,

  // packet-buffer macro
  output logic        read_enable,
  output logic [8:0]  read_address,
  input  logic [31:0] read_data,

  // encoder inputs
  output logic [15:0] char_terc0,
  output logic [15:0] char_terc1,
  output logic [15:0] char_terc2
);

  // ==========================================================================
  // Write pointer
  // ==========================================================================
  logic [6:0] wptr_gray_sync;
  logic [6:0] write_pointer;
  logic [6:0] pointer_seen;

  for (genvar i = 0; i < 7; i++) begin : g_wptr_sync
    mhb_sync #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (pkt_wptr_gray[i]),
      .data_out (wptr_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      write_pointer[i] = ^(wptr_gray_sync >> i);
    end
  end

  // link reset flag and its acknowledge
  // The acknowledge follows the flag three clocks late, a clock after the
  // read pointer that the reset handling sends.
  logic       rebase_seen;
  logic       rebase_handled;
  logic [1:0] ack_delay;

  mhb_sync u_rebase_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pkt_rebase),
    .data_out (rebase_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebase_handled <= 1'b0;
      ack_delay      <= '0;
    end else begin
      rebase_handled <= rebase_seen;
      ack_delay      <= {ack_delay[0], rebase_handled};
    end
  end

  assign pkt_rebase_ack = ack_delay[1];

  // The running state comes through a register of the line-buffer reader,
  // so the pointer takes one more register to stay a stage behind it. A
  // pointer change made by a link reset then always arrives after the stop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer_seen <= '0;
    end else begin
      pointer_seen <= write_pointer;
    end
  end

  // ==========================================================================
  // Packet fetch
  // ==========================================================================
  // Two entries hold whole packets; packet n uses entry n mod 2. An entry is
  // claimed when its fetch starts and full when the last word has landed.
  //
  // stored_pointer counts the packets known to be in the buffer. It follows
  // the write pointer only while the link side runs and holds through a
  // stop, so the stored packets are fetched and sent during and after it.
  //
  // A link reset or a pixel reset shows as the rebase flag. Its first clock
  // sets stored_pointer past every packet that an island may already have
  // counted (those in the two entries or on their way there, and the next
  // one when both are full), and the read pointer sent to the link side
  // goes there at once: the link side starts its emptied buffer at that
  // slot. No island is offered from then on, and stored_pointer holds. The
  // flush waits 15 clocks, longer than an island that the timing generator
  // had already counted takes to start, and then until no island and no
  // fetch is under way; the packets left behind are dropped by moving the
  // fetch and send pointers to stored_pointer.
  //
  // Words are fetched in the order 0, 1, 2, 4, 6, 3, 5, 7: the five words
  // needed by quad 0 come first. A third packet of an island is fetched into
  // the entry of the first one as soon as that one is sent (after quad 7),
  // and every word then lands before its first use in the third packet.
  function automatic logic [2:0] fetch_word(input logic [2:0] position);
    logic [2:0] word_index;
    case (position)
      3'd3:    word_index = 3'd4;
      3'd4:    word_index = 3'd6;
      3'd5:    word_index = 3'd3;
      3'd6:    word_index = 3'd5;
      default: word_index = position;
    endcase
    return word_index;
  endfunction

  logic [6:0] fetch_pointer;
  logic [6:0] send_pointer;
  logic [6:0] stored_pointer;
  logic [6:0] counted_limit;
  logic [6:0] read_pointer;
  logic       flushing;
  logic [3:0] flush_wait;
  logic       flush_done;
  logic       sequence_idle;
  logic [1:0] entry_claimed;
  logic [1:0] entry_full;
  logic       fetching;
  logic [2:0] fetch_position;
  logic       fetch_begin;
  logic       issue;
  logic [2:0] issue_position;
  logic       release_packet;
  logic       tx_entry;

  logic       issued_valid;
  logic       issued_entry;
  logic [2:0] issued_word;
  logic       issued_last;
  logic       landing_valid;
  logic       landing_entry;
  logic [2:0] landing_word;
  logic       landing_last;

  assign fetch_begin    = !fetching & (stored_pointer != fetch_pointer) & !entry_claimed[fetch_pointer[0]];
  assign issue          = fetch_begin | fetching;
  assign issue_position = fetching ? fetch_position : 3'd0;

  // packets in the entries or being fetched, and a third one if both
  // entries are full
  assign counted_limit  = fetch_pointer + {6'd0, fetching | fetch_begin}
                        + {6'd0, (&entry_full) & (stored_pointer != fetch_pointer)};
  assign flush_done     = flushing & (&flush_wait) & sequence_idle & !issue & !issued_valid & !landing_valid;
  assign read_pointer   = flushing ? stored_pointer : send_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching       <= 1'b0;
      fetch_position <= '0;
      fetch_pointer  <= '0;
      send_pointer   <= '0;
      stored_pointer <= '0;
      flushing       <= 1'b0;
      flush_wait     <= '0;
      entry_claimed  <= '0;
      entry_full     <= '0;
    end else if (flush_done) begin
      fetch_pointer  <= stored_pointer;
      send_pointer   <= stored_pointer;
      flushing       <= 1'b0;
      entry_claimed  <= '0;
      entry_full     <= '0;
    end else begin
      if (rebase_seen && !rebase_handled && !flushing) begin
        stored_pointer <= counted_limit;
        flushing       <= 1'b1;
        flush_wait     <= '0;
      end else if (link_running && !flushing) begin
        stored_pointer <= pointer_seen;
      end
      if (flushing && !(&flush_wait)) begin
        flush_wait <= flush_wait + 4'd1;
      end
      if (issue) begin
        fetching       <= issue_position != 3'd7;
        fetch_position <= issue_position + 3'd1;
      end
      if (issue && issue_position == 3'd7) begin
        fetch_pointer <= fetch_pointer + 7'd1;
      end
      if (release_packet) begin
        send_pointer             <= send_pointer + 7'd1;
        entry_claimed[tx_entry]  <= 1'b0;
        entry_full[tx_entry]     <= 1'b0;
      end
      if (fetch_begin) begin
        entry_claimed[fetch_pointer[0]] <= 1'b1;
      end
      if (landing_valid && landing_last) begin
        entry_full[landing_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable   <= 1'b0;
      issued_valid  <= 1'b0;
      landing_valid <= 1'b0;
      pkt_rptr_gray <= '0;
    end else begin
      read_enable   <= issue;
      issued_valid  <= issue;
      landing_valid <= issued_valid;
      pkt_rptr_gray <= read_pointer ^ {1'b0, read_pointer[6:1]};
    end
  end

  // fetch gate
  // The issued and landing fields are read only beside their valid bits.
  logic fetch_clk;

  mhb_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (issue || issued_valid),
    .scan_enable (scan_enable),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address  <= '0;
      issued_entry  <= 1'b0;
      issued_word   <= '0;
      issued_last   <= 1'b0;
      landing_entry <= 1'b0;
      landing_word  <= '0;
      landing_last  <= 1'b0;
    end else begin
      if (issue) begin
        read_address <= {fetch_pointer[5:0], fetch_word(issue_position)};
      end
      issued_entry  <= fetch_pointer[0];
      issued_word   <= fetch_word(issue_position);
      issued_last   <= issue_position == 3'd7;
      landing_entry <= issued_entry;
      landing_word  <= issued_word;
      landing_last  <= issued_last;
    end
  end

  // ==========================================================================
  // Packet entries
  // ==========================================================================
  // The entry words are the read registers of the macro, one gated bank each.
  logic [23:0] entry_header [2];
  logic [31:0] entry_body   [2][7];

  for (genvar e = 0; e < 2; e++) begin : g_entry
    for (genvar w = 0; w < 8; w++) begin : g_word
      logic word_clk;

      mhb_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (landing_valid && landing_entry == e && landing_word == w),
        .scan_enable (scan_enable),
        .gated_clk   (word_clk)
      );

      if (w == 0) begin : g_header
        logic [23:0] header_word;

        always_ff @(posedge word_clk) begin
          header_word <= read_data[23:0];
        end

        assign entry_header[e] = header_word;
      end else begin : g_body
        logic [31:0] body_word;

        always_ff @(posedge word_clk) begin
          body_word <= read_data;
        end

        assign entry_body[e][w-1] = body_word;
      end
    end
  end

  // ==========================================================================
  // Island sequence
  // ==========================================================================
  logic       start_delayed [2];
  logic       stop_delayed  [2];
  logic       align_delayed [2];
  logic [1:0] count_delayed [2];
  logic       active;
  logic       align;
  logic [4:0] quad;
  logic [1:0] packets;
  logic       tx_valid;
  logic       tx_valid_now;
  logic       held_active;
  logic [2:0] quad_in_packet;
  logic [1:0] packet_index;
  logic       last_quad;

  assign quad_in_packet = quad[2:0];
  assign packet_index   = quad[4:3];
  assign last_quad      = quad == {packets - 2'd1, 3'd7};
  assign sequence_idle  = !island_start & !start_delayed[0] & !start_delayed[1] & !active;
  // With the packets one pair late, the last pair of quad 7 goes out in the
  // next clock, so a cut there keeps the packet for a later island.
  assign release_packet = active & (quad_in_packet == 3'd7) & tx_valid & !(align & stop_delayed[1]);

  // Packets counted for the island were full when it was decided. The third
  // one is fetched during the island, so a claim is enough there.
  assign tx_valid_now = (quad_in_packet == 3'd0)
                      ? (entry_full[tx_entry] | ((packet_index == 2'd2) & entry_claimed[tx_entry]))
                      : tx_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed[0] <= 1'b0;
      start_delayed[1] <= 1'b0;
      stop_delayed[0]  <= 1'b0;
      stop_delayed[1]  <= 1'b0;
      align_delayed[0] <= 1'b0;
      align_delayed[1] <= 1'b0;
      count_delayed[0] <= '0;
      count_delayed[1] <= '0;
      tx_valid         <= 1'b0;
    end else begin
      start_delayed[0] <= island_start;
      start_delayed[1] <= start_delayed[0];
      stop_delayed[0]  <= island_stop;
      stop_delayed[1]  <= stop_delayed[0];
      align_delayed[0] <= island_align;
      align_delayed[1] <= align_delayed[0];
      count_delayed[0] <= island_count;
      count_delayed[1] <= count_delayed[0];
      tx_valid         <= tx_valid_now;
    end
  end

  // sequence gate
  // Between islands the sequence, the parity and the TERC4 bits of channels
  // 1 and 2 hold, because the encoders read those bits only for island data.
  // The clock after an island stays enabled for the pair sent one clock late.
  logic sequence_clk;

  mhb_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (start_delayed[1] || active || held_active),
    .scan_enable (scan_enable),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      active   <= 1'b0;
      align    <= 1'b0;
      quad     <= '0;
      packets  <= '0;
      tx_entry <= 1'b0;
    end else begin
      if (stop_delayed[1]) begin
        active   <= 1'b0;
      end else if (start_delayed[1]) begin
        active   <= 1'b1;
        align    <= align_delayed[1];
        quad     <= '0;
        packets  <= count_delayed[1];
        tx_entry <= send_pointer[0];
      end else if (active) begin
        active <= !last_quad;
        quad   <= quad + 5'd1;
        if (quad_in_packet == 3'd7) begin
          tx_entry <= !tx_entry;
        end
      end
    end
  end

  // ==========================================================================
  // Quad contents and BCH parity
  // ==========================================================================
  // Quad q of a packet carries header nibble q and byte q of each subpacket;
  // the parity follows in quads 6 and 7 (header) and quad 7 (subpackets).
  function automatic logic [7:0] bch_step(input logic [7:0] parity, input logic data_bit);
    return {1'b0, parity[7:1]} ^ ((parity[0] ^ data_bit) ? 8'h83 : 8'h00);
  endfunction

  logic [223:0] body;
  logic [31:0]  header_quads;
  logic [63:0]  subpacket_quads [4];
  logic [3:0]   header_nibble;
  logic [7:0]   subpacket_byte [4];
  logic [7:0]   header_parity;
  logic [7:0]   subpacket_parity [4];
  logic [7:0]   header_parity_next;
  logic [7:0]   subpacket_parity_next [4];

  always_comb begin
    // PB0 to PB27 in order, subpacket k in bits 56k+55:56k
    for (int j = 0; j < 7; j++) begin
      body[32*j +: 32] = entry_body[tx_entry][j];
    end

    // a packet that was not fetched goes out as a null packet
    header_quads  = {header_parity, tx_valid_now ? entry_header[tx_entry] : 24'd0};
    header_nibble = header_quads[4*quad_in_packet +: 4];
    for (int k = 0; k < 4; k++) begin
      subpacket_quads[k] = {subpacket_parity[k], tx_valid_now ? body[56*k +: 56] : 56'd0};
      subpacket_byte[k]  = subpacket_quads[k][8*quad_in_packet +: 8];
    end

    // parity over the bits sent so far
    header_parity_next = (quad_in_packet == 3'd0) ? 8'd0 : header_parity;
    for (int b = 0; b < 4; b++) begin
      header_parity_next = bch_step(header_parity_next, header_nibble[b]);
    end
    for (int k = 0; k < 4; k++) begin
      subpacket_parity_next[k] = (quad_in_packet == 3'd0) ? 8'd0 : subpacket_parity[k];
      for (int b = 0; b < 8; b++) begin
        subpacket_parity_next[k] = bch_step(subpacket_parity_next[k], subpacket_byte[k][b]);
      end
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_parity <= '0;
      for (int k = 0; k < 4; k++) begin
        subpacket_parity[k] <= '0;
      end
    end else begin
      if (active && quad_in_packet < 3'd6) begin
        header_parity <= header_parity_next;
      end
      for (int k = 0; k < 4; k++) begin
        if (active && quad_in_packet < 3'd7) begin
          subpacket_parity[k] <= subpacket_parity_next[k];
        end
      end
    end
  end

  // ==========================================================================
  // TERC4 bits per character
  // ==========================================================================
  // Channel 0 bits 3:2 are {not first character, header bit}; channels 1 and
  // 2 take the even and odd bits of the four subpackets.
  logic [1:0] quad_high [4];
  logic [3:0] quad_ch1  [4];
  logic [3:0] quad_ch2  [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      quad_high[t] = {!((quad_in_packet == 3'd0) && (t == 0)), header_nibble[t]};
      for (int k = 0; k < 4; k++) begin
        quad_ch1[t][k] = subpacket_byte[k][2*t];
        quad_ch2[t][k] = subpacket_byte[k][2*t+1];
      end
    end
  end

  // ==========================================================================
  // Pair alignment and encoder inputs
  // ==========================================================================
  // An island whose packets start at slot 2 is sent one pair late: slots 0
  // and 1 then take characters 2 and 3 of the previous quad.
  logic [1:0] held_high [2];
  logic [3:0] held_ch1  [2];
  logic [3:0] held_ch2  [2];
  logic [1:0] slot_high [4];
  logic [3:0] slot_ch1  [4];
  logic [3:0] slot_ch2  [4];
  logic [3:0] slot_data;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (align && s < 2) begin
        slot_high[s] = held_high[s];
        slot_ch1[s]  = held_ch1[s];
        slot_ch2[s]  = held_ch2[s];
        slot_data[s] = held_active;
      end else if (align) begin
        slot_high[s] = quad_high[s-2];
        slot_ch1[s]  = quad_ch1[s-2];
        slot_ch2[s]  = quad_ch2[s-2];
        slot_data[s] = active;
      end else begin
        slot_high[s] = quad_high[s];
        slot_ch1[s]  = quad_ch1[s];
        slot_ch2[s]  = quad_ch2[s];
        slot_data[s] = active;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_active <= 1'b0;
      char_terc0  <= '0;
    end else begin
      held_active <= active;
      // the guard band needs {1, 1, VSYNC, HSYNC} on channel 0
      for (int s = 0; s < 4; s++) begin
        char_terc0[4*s +: 4] <= {slot_data[s] ? slot_high[s] : 2'b11, island_sync[2*(s/2) +: 2]};
      end
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        held_high[s] <= '0;
        held_ch1[s]  <= '0;
        held_ch2[s]  <= '0;
      end
      char_terc1 <= '0;
      char_terc2 <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        held_high[s] <= quad_high[s+2];
        held_ch1[s]  <= quad_ch1[s+2];
        held_ch2[s]  <= quad_ch2[s+2];
      end
      for (int s = 0; s < 4; s++) begin
        char_terc1[4*s +: 4] <= slot_ch1[s];
        char_terc2[4*s +: 4] <= slot_ch2[s];
      end
    end
  end

  // ==========================================================================
  // Packets ready for the next island
  // ==========================================================================
  logic [1:0] full_count;
  logic [1:0] ready_count;

  always_comb begin
    full_count = {1'b0, entry_full[0]} + {1'b0, entry_full[1]};
    if (&entry_full && stored_pointer != fetch_pointer) begin
      full_count = 2'd3;
    end
    ready_count = (full_count < island_max) ? full_count : island_max;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      island_ready <= '0;
    end else begin
      island_ready <= (island_enable && !flushing) ? ready_count : 2'd0;
    end
  end

endmodule
