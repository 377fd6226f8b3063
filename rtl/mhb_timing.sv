// ============================================================================
// mhb_timing.sv : output timing, frame lock and character windows
// ============================================================================

module mhb_timing
  import mhb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // configuration
  input  logic        config_valid,
  input  logic        config_applied,
  input  logic        hsync_positive,
  input  logic        vsync_positive,
  input  logic [12:0] h_active,
  input  logic [12:0] h_front,
  input  logic [12:0] h_sync,
  input  logic [12:0] h_back,
  input  logic [12:0] v_active,
  input  logic [12:0] v_front,
  input  logic [12:0] v_sync,
  input  logic [12:0] v_back,
  input  logic [12:0] acq_lag,
  input  logic [12:0] island_position,
  output logic        apply_allowed,

  // frame lock
  input  logic        settled,
  input  logic        link_running,
  input  logic        frame_marker,
  output logic        locked,

  // line events
  output logic        line_tick,
  output logic        line_start,
  output logic        line_phase,

  // data islands
  input  logic [1:0]  island_ready,
  output logic        island_start,
  output logic        island_stop,
  output logic        island_align,
  output logic [1:0]  island_count,
  output logic [3:0]  island_sync,

  // encoder inputs
  output logic [11:0] char_kind,
  output logic [7:0]  char_ctrl0,
  output logic [7:0]  char_ctrl1,
  output logic [7:0]  char_ctrl2
);

  // one pair of characters: slots 0 and 1, or slots 2 and 3
  typedef struct packed {
    logic       vsync;
    logic       hsync;
    logic       ctl2;
    logic       ctl0;
    logic [2:0] kind;
  } pair_t;

  // ==========================================================================
  // Format constants
  // ==========================================================================
  logic        applied_delayed;
  logic        format_load;
  logic        format_clk;

  logic [12:0] h_sync_start_next;
  logic [12:0] h_sync_end_next;
  logic [12:0] h_total_next;
  logic [12:0] v_sync_start_next;
  logic [12:0] v_sync_end_next;

  logic [12:0] h_sync_start;
  logic [12:0] h_sync_end;
  logic [12:0] h_total;
  logic [12:0] island_preamble;
  logic [13:0] acquire_position;
  logic [12:0] v_sync_start;
  logic [12:0] v_sync_end;
  logic [12:0] v_last;

  always_comb begin
    h_sync_start_next = h_active + h_front;
    h_sync_end_next   = h_sync_start_next + h_sync;
    h_total_next      = h_sync_end_next + h_back;
    v_sync_start_next = v_active + v_front;
    v_sync_end_next   = v_sync_start_next + v_sync;
  end

  // The shadow changes with the apply pulse. Loading on the following clock
  // as well keeps the constants right if it settles one clock later.
  assign format_load = config_applied | applied_delayed;

  mhb_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (format_load || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (format_clk)
  );

  always_ff @(posedge format_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_sync_start     <= '0;
      h_sync_end       <= '0;
      h_total          <= '0;
      island_preamble  <= '0;
      acquire_position <= '0;
      v_sync_start     <= '0;
      v_sync_end       <= '0;
      v_last           <= '0;
    end else begin
      h_sync_start     <= h_sync_start_next;
      h_sync_end       <= h_sync_end_next;
      h_total          <= h_total_next;
      island_preamble  <= h_active + (island_position & 13'h1FFE);
      acquire_position <= {1'b0, h_total_next} - {1'b0, acq_lag};
      v_sync_start     <= v_sync_start_next;
      v_sync_end       <= v_sync_end_next;
      v_last           <= v_sync_end_next + v_back - 13'd1;
    end
  end

  // ==========================================================================
  // Position of slot 0
  // ==========================================================================
  // h_count is the character of slot 0 within line v_count. After an
  // acquisition it can start negative (bit 13 set), which lengthens the last
  // line of the frame by the part of ACQ_LAG beyond one line. An applied
  // configuration starts on the frame's last blanking line, so that the
  // first active line gets its preamble and guard band. That line begins
  // right after the old frame's last character, in the first restart clock
  // or at its slot 2, and counting resumes at its character 8 or 6.
  logic        restart;
  logic        counting;
  logic        acquire;
  logic        acquired;
  logic        lag_zero;
  logic [13:0] h_count;
  logic [12:0] v_count;
  logic [12:0] v_next;

  logic [13:0] remaining;
  logic        before_line;
  logic        line_wrap;
  logic        wrap_b;
  logic        frame_end_near;
  logic        apply_split;
  logic        applied_split;
  logic [13:0] h_count_b;

  assign restart     = !config_valid | config_applied | applied_delayed;
  assign counting    = !restart;
  assign lag_zero    = acq_lag == 13'd0;
  assign acquire     = counting & !locked & settled & link_running & frame_marker;

  assign remaining   = {1'b0, h_total} - h_count;
  assign before_line = h_count[13];
  assign line_wrap   = !before_line & (remaining < 14'd5);
  assign wrap_b      = !before_line & (remaining == 14'd2);
  assign h_count_b   = h_count + 14'd2;

  // apply_allowed is set for the clock before the one that holds the
  // frame's last characters and the next line's first, or for that clock
  // itself where the frame ends at a clock edge.
  assign frame_end_near = !before_line & (v_next == 13'd0) & ((remaining == 14'd8) | (remaining == 14'd10));
  assign apply_split    = config_applied & wrap_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_count <= '0;
      v_count <= '0;
      v_next  <= 13'd1;
    end else if (restart) begin
      h_count <= applied_split ? 14'd6 : 14'd8;
      v_count <= v_last;
      v_next  <= '0;
    end else if (acquire && lag_zero) begin
      h_count <= '0;
      v_count <= '0;
      v_next  <= 13'd1;
    end else if (acquire) begin
      h_count <= acquire_position;
      v_count <= v_last;
      v_next  <= '0;
    end else if (line_wrap) begin
      h_count <= {11'd0, 3'd4 - remaining[2:0]};
      v_count <= v_next;
      v_next  <= (v_next == v_last) ? 13'd0 : v_next + 13'd1;
    end else begin
      h_count <= h_count + 14'd4;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_delayed <= 1'b0;
      applied_split   <= 1'b0;
      acquired        <= 1'b0;
      locked          <= 1'b0;
      apply_allowed   <= 1'b1;
    end else begin
      applied_delayed <= config_applied;
      applied_split   <= apply_split;
      acquired        <= acquire;
      apply_allowed   <= !config_valid | (counting & !acquire & frame_end_near);
      if (restart || !link_running) begin
        locked <= 1'b0;
      end else if (acquire) begin
        locked <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Line attributes
  // ==========================================================================
  logic active_now;
  logic active_next;
  logic vsync_now;
  logic vsync_next;

  assign active_now  = v_count < v_active;
  assign active_next = v_next < v_active;
  assign vsync_now   = (v_count >= v_sync_start) & (v_count < v_sync_end);
  assign vsync_next  = (v_next >= v_sync_start) & (v_next < v_sync_end);

  // ==========================================================================
  // Data-island window
  // ==========================================================================
  // Offsets are counted from the island preamble, which starts on an even
  // character like every other window (ISLAND_POS bit 0 is not used). The
  // packet count is taken one clock before the clock that holds the
  // preamble start. Where that clock is the first of a line, the count is
  // taken in the wrap clock from the next line's offset.
  logic [1:0]  island_packets;
  logic [13:0] offset_a;
  logic [13:0] offset_b;
  logic [13:0] offset_wrap;
  logic [6:0]  island_end;
  logic        island_on;
  logic        count_point;

  assign offset_a    = h_count - {1'b0, island_preamble};
  assign offset_b    = offset_a + 14'd2;
  assign offset_wrap = {11'd0, 3'd4 - remaining[2:0]} - {1'b0, island_preamble};
  assign island_end  = {island_packets, 5'd0} + 7'd10;
  assign island_on   = island_packets != 2'd0;
  assign count_point = (offset_a == 14'h3FFC) | (offset_a == 14'h3FFA) |
                       (line_wrap & ((offset_wrap == 14'h0000) | (offset_wrap == 14'h3FFE)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      island_packets <= '0;
    end else if (restart || acquire) begin
      island_packets <= '0;
    end else if (count_point) begin
      island_packets <= island_ready;
    end
  end

  // ==========================================================================
  // Pair decode
  // ==========================================================================
  function automatic pair_t encode_pair(
    input logic video,
    input logic video_guard,
    input logic video_preamble,
    input logic island_data,
    input logic island_guard,
    input logic island_preamble_pair,
    input logic hsync_level,
    input logic vsync_level
  );
    pair_t pair;
    pair       = '0;
    pair.hsync = hsync_level;
    pair.vsync = vsync_level;
    if (video) begin
      pair.kind = CHAR_VIDEO;
    end else if (video_guard) begin
      pair.kind = CHAR_VIDEO_GUARD;
    end else if (video_preamble) begin
      pair.ctl0 = 1'b1;
    end else if (island_data) begin
      pair.kind = CHAR_TERC4;
    end else if (island_guard) begin
      pair.kind = CHAR_ISLAND_GUARD;
    end else if (island_preamble_pair) begin
      pair.ctl0 = 1'b1;
      pair.ctl2 = 1'b1;
    end
    return pair;
  endfunction

  logic  in_a;
  logic  in_b;
  logic  line_end_near;
  logic  near_a;
  logic  near_b;
  logic  video_a;
  logic  video_b;
  logic  hsync_a;
  logic  hsync_b;
  logic  vsync_b;
  logic  video_guard_a;
  logic  video_guard_b;
  logic  video_preamble_a;
  logic  video_preamble_b;
  logic  island_preamble_a;
  logic  island_preamble_b;
  logic  island_guard_a;
  logic  island_guard_b;
  logic  island_data_a;
  logic  island_data_b;
  pair_t pair_a;
  pair_t pair_b;

  always_comb begin
    in_a          = !before_line;
    in_b          = !h_count_b[13] & !wrap_b;
    line_end_near = remaining[13:4] == 10'd0;
    near_a        = island_on & (offset_a[13:7] == 7'd0);
    near_b        = island_on & (offset_b[13:7] == 7'd0);

    // active video and sync
    video_a = in_a & active_now & (h_count[12:0] < h_active);
    video_b = wrap_b ? active_next : (in_b & active_now & (h_count_b[12:0] < h_active));
    hsync_a = in_a & (h_count[12:0] >= h_sync_start) & (h_count[12:0] < h_sync_end);
    hsync_b = in_b & (h_count_b[12:0] >= h_sync_start) & (h_count_b[12:0] < h_sync_end);
    vsync_b = wrap_b ? vsync_next : vsync_now;

    // video preamble and guard band at the end of a line before an active one
    video_guard_a    = in_a & active_next & line_end_near & (remaining[3:0] == 4'd2);
    video_guard_b    = in_b & active_next & line_end_near & (remaining[3:0] == 4'd4);
    video_preamble_a = in_a & active_next & line_end_near & (remaining[3:0] >= 4'd4) & (remaining[3:0] <= 4'd10);
    video_preamble_b = in_b & active_next & line_end_near & (remaining[3:0] >= 4'd6) & (remaining[3:0] <= 4'd12);

    // data island
    island_preamble_a = in_a & near_a & (offset_a[6:0] < 7'd8);
    island_preamble_b = in_b & near_b & (offset_b[6:0] < 7'd8);
    island_guard_a    = in_a & near_a & ((offset_a[6:0] == 7'd8) | (offset_a[6:0] == island_end));
    island_guard_b    = in_b & near_b & ((offset_b[6:0] == 7'd8) | (offset_b[6:0] == island_end));
    island_data_a     = in_a & near_a & (offset_a[6:0] >= 7'd10) & (offset_a[6:0] < island_end);
    island_data_b     = in_b & near_b & (offset_b[6:0] >= 7'd10) & (offset_b[6:0] < island_end);

    pair_a = encode_pair(video_a, video_guard_a, video_preamble_a, island_data_a, island_guard_a,
                         island_preamble_a, hsync_a ~^ hsync_positive, vsync_now ~^ vsync_positive);
    pair_b = encode_pair(video_b, video_guard_b, video_preamble_b, island_data_b, island_guard_b,
                         island_preamble_b, hsync_b ~^ hsync_positive, vsync_b ~^ vsync_positive);
  end

  // restart pairs
  // The restart clocks carry characters 0 to 7 of the applied timing's last
  // blanking line (0 to 5 after a split), decoded from the applied values
  // as counting would: HSYNC where it falls, VSYNC where V_BACK is 0, and
  // the video preamble and guard band of a short line. Where the old frame
  // ends in mid-clock, slots 0 and 1 of the first restart clock still hold
  // its guard band. Until a configuration is applied every pair is 0.
  logic [12:0] restart_position_a;
  logic [12:0] restart_position_b;
  logic [12:0] restart_remaining_a;
  logic [12:0] restart_remaining_b;
  logic        restart_vsync;
  pair_t       restart_pair_a;
  pair_t       restart_pair_b;

  always_comb begin
    if (applied_delayed) begin
      restart_position_a = applied_split ? 13'd2 : 13'd4;
    end else begin
      restart_position_a = 13'd0;
    end
    restart_position_b  = apply_split ? 13'd0 : restart_position_a + 13'd2;
    restart_remaining_a = h_total_next - restart_position_a;
    restart_remaining_b = h_total_next - restart_position_b;
    restart_vsync       = (v_back == 13'd0) & (v_sync != 13'd0);

    restart_pair_a = encode_pair(1'b0,
                                 (v_active != 13'd0) & (restart_remaining_a == 13'd2),
                                 (v_active != 13'd0) & (restart_remaining_a >= 13'd4) & (restart_remaining_a <= 13'd10),
                                 1'b0, 1'b0, 1'b0,
                                 ((restart_position_a >= h_sync_start_next) & (restart_position_a < h_sync_end_next)) ~^ hsync_positive,
                                 restart_vsync ~^ vsync_positive);
    restart_pair_b = encode_pair(1'b0,
                                 (v_active != 13'd0) & (restart_remaining_b == 13'd2),
                                 (v_active != 13'd0) & (restart_remaining_b >= 13'd4) & (restart_remaining_b <= 13'd10),
                                 1'b0, 1'b0, 1'b0,
                                 ((restart_position_b >= h_sync_start_next) & (restart_position_b < h_sync_end_next)) ~^ hsync_positive,
                                 restart_vsync ~^ vsync_positive);
    if (!config_valid) begin
      restart_pair_a = '0;
      restart_pair_b = '0;
    end
    if (apply_split) begin
      restart_pair_a      = '0;
      restart_pair_a.kind = CHAR_VIDEO_GUARD;
    end
  end

  // ==========================================================================
  // Decode register and events
  // ==========================================================================
  // island_stop marks a clock whose position does not follow from the one
  // before (restart or acquisition): an island in flight is cut there, and
  // its unfinished packet goes out again in a later island.
  //
  // No line event comes from the acquisition clock. Its count still belongs
  // to the free-running timing, but the event would arrive with locked set,
  // and the reader and the frequency loop would act on that line.
  pair_t pair_a_decoded;
  pair_t pair_b_decoded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a_decoded <= '0;
      pair_b_decoded <= '0;
      line_tick      <= 1'b0;
      line_start     <= 1'b0;
      line_phase     <= 1'b0;
      island_start   <= 1'b0;
      island_stop    <= 1'b0;
      island_align   <= 1'b0;
    end else begin
      pair_a_decoded <= counting ? pair_a : restart_pair_a;
      pair_b_decoded <= counting ? pair_b : restart_pair_b;
      line_tick      <= counting & !acquire & ((h_count == 14'd0) | wrap_b);
      line_start     <= counting & !acquire & (((h_count == 14'd0) & active_now) | (wrap_b & active_next));
      line_phase     <= wrap_b;
      island_start   <= counting & in_a & island_on & ((offset_a == 14'd10) | (offset_a == 14'd8));
      island_stop    <= !counting | acquired;
      island_align   <= offset_a == 14'd8;
    end
  end

  assign island_count = island_packets;

  // ==========================================================================
  // Alignment with the line-buffer read and the encoder inputs
  // ==========================================================================
  // Three stages match the read address, macro and read register of the
  // video path. The fourth drives the encoders.
  pair_t pair_a_stage [4];
  pair_t pair_b_stage [4];

  // stage gate
  // The pairs change only at window edges, so the stages shift while a new
  // decode enters stage 0 and for three clocks after it. The compare at
  // stage 0 stands in for an enable, because the decode has none.
  logic       pair_changed;
  logic [2:0] change_delayed;
  logic       stage_clk;

  assign pair_changed = (pair_a_decoded != pair_a_stage[0]) || (pair_b_decoded != pair_b_stage[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_delayed <= '0;
    end else begin
      change_delayed <= {change_delayed[1:0], pair_changed};
    end
  end

  mhb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pair_changed || (change_delayed != 3'd0)),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        pair_a_stage[i] <= '0;
        pair_b_stage[i] <= '0;
      end
    end else begin
      pair_a_stage[0] <= pair_a_decoded;
      pair_b_stage[0] <= pair_b_decoded;
      for (int i = 1; i < 4; i++) begin
        pair_a_stage[i] <= pair_a_stage[i-1];
        pair_b_stage[i] <= pair_b_stage[i-1];
      end
    end
  end

  assign island_sync = {pair_b_stage[2].vsync, pair_b_stage[2].hsync,
                        pair_a_stage[2].vsync, pair_a_stage[2].hsync};

  assign char_kind  = {pair_b_stage[3].kind, pair_b_stage[3].kind, pair_a_stage[3].kind, pair_a_stage[3].kind};
  assign char_ctrl0 = {pair_b_stage[3].vsync, pair_b_stage[3].hsync, pair_b_stage[3].vsync, pair_b_stage[3].hsync,
                       pair_a_stage[3].vsync, pair_a_stage[3].hsync, pair_a_stage[3].vsync, pair_a_stage[3].hsync};
  assign char_ctrl1 = {1'b0, pair_b_stage[3].ctl0, 1'b0, pair_b_stage[3].ctl0,
                       1'b0, pair_a_stage[3].ctl0, 1'b0, pair_a_stage[3].ctl0};
  assign char_ctrl2 = {1'b0, pair_b_stage[3].ctl2, 1'b0, pair_b_stage[3].ctl2,
                       1'b0, pair_a_stage[3].ctl2, 1'b0, pair_a_stage[3].ctl2};

endmodule
