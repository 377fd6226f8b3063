// ============================================================================
// mhb_lb_rd.sv : line-buffer reader, pointers and fill level
// ============================================================================

module mhb_lb_rd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // link side, unsynchronized
  input  logic [10:0] wptr_gray,
  input  logic [10:0] marker_pointer,
  input  logic        line_toggle,
  input  logic        frame_toggle,
  input  logic        link_run,

  // link side, from registers
  output logic [10:0] rptr_gray,
  output logic        link_run_echo,
  output logic        pix_ready,

  // timing generator
  output logic        link_running,
  output logic        frame_marker,
  input  logic [10:0] line_words,
  input  logic        locked,
  input  logic        line_start,
  input  logic        line_phase,

  // line-buffer macros
  output logic [5:0]  read_enable,
  output logic [8:0]  read_address [6],
  input  logic [31:0] read_data [6],

  // video path
  output logic [95:0] word,
  output logic        word_ok,
  output logic        word_first,
  output logic        word_phase,

  // frequency loop
  output logic [10:0] fill,
  output logic        fill_valid
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  logic [10:0] wptr_gray_sync;
  logic        line_toggle_sync;
  logic        frame_toggle_sync;

  for (genvar i = 0; i < 11; i++) begin : g_wptr_sync
    mhb_sync #(
      .STAGES      (3),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (wptr_gray[i]),
      .data_out (wptr_gray_sync[i])
    );
  end

  mhb_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_line_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (line_toggle),
    .data_out (line_toggle_sync)
  );

  mhb_sync #(
    .STAGES      (3),
    .RESET_VALUE (1'b0)
  ) u_frame_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (frame_toggle),
    .data_out (frame_toggle_sync)
  );

  mhb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (link_run),
    .data_out (link_run_echo)
  );

  // ==========================================================================
  // Link state and markers
  // ==========================================================================
  // After a pixel reset the deeper pointer and toggle synchronizers still
  // show their reset values for two clocks, so a rising link state is taken
  // two clocks late. A falling one is taken at once.
  logic [1:0]  run_delayed;
  logic        running_now;
  logic [10:0] wptr_decoded;
  logic [10:0] wptr;
  logic        line_toggle_seen;
  logic        frame_toggle_seen;
  logic        marker_event;
  logic [10:0] marker;
  logic        marker_pending;

  assign running_now  = link_run_echo & run_delayed[0] & run_delayed[1];
  assign marker_event = running_now & ((line_toggle_sync ^ line_toggle_seen) | (frame_toggle_sync ^ frame_toggle_seen));

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      wptr_decoded[i] = ^(wptr_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delayed       <= '0;
      link_running      <= 1'b0;
      pix_ready         <= 1'b0;
      wptr              <= '0;
      line_toggle_seen  <= 1'b0;
      frame_toggle_seen <= 1'b0;
      frame_marker      <= 1'b0;
      marker_pending    <= 1'b0;
    end else begin
      run_delayed       <= {run_delayed[0], link_run_echo};
      link_running      <= running_now;
      pix_ready         <= 1'b1;
      wptr              <= wptr_decoded;
      line_toggle_seen  <= line_toggle_sync;
      frame_toggle_seen <= frame_toggle_sync;
      frame_marker      <= running_now & (frame_toggle_sync ^ frame_toggle_seen);
      if (!running_now) begin
        marker_pending <= 1'b0;
      end else if (marker_event) begin
        marker_pending <= 1'b1;
      end else if (line_start && locked) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // marker gate, shared with the fill level
  logic marker_clk;

  mhb_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_event || (line_start && locked && running_now && marker_pending)),
    .scan_enable (scan_enable),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker <= '0;
    end else begin
      if (marker_event) begin
        marker <= marker_pointer;
      end
    end
  end

  // ==========================================================================
  // Read sequencing
  // ==========================================================================
  logic        reading;
  logic [10:0] words_left;
  logic [10:0] read_pointer;
  logic [10:0] issue_pointer;
  logic [10:0] written;
  logic        issue_want;
  logic        issue_ok;
  logic [10:0] next_pointer;

  assign issue_pointer = line_start ? marker : read_pointer;
  assign issue_want    = locked & running_now & (line_start ? marker_pending : (reading & (words_left != 11'd0)));
  assign written       = wptr - issue_pointer;
  assign issue_ok      = issue_want & (written != 11'd0) & (!written[10] | (written[9:0] == 10'd0));
  assign next_pointer  = issue_pointer + {10'd0, issue_ok};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading      <= 1'b0;
      words_left   <= '0;
      read_pointer <= '0;
    end else begin
      if (!locked) begin
        reading      <= 1'b0;
        read_pointer <= wptr;
      end else if (line_start) begin
        reading      <= issue_ok;
        words_left   <= line_words - 11'd1;
        read_pointer <= marker_pending ? next_pointer : read_pointer;
      end else if (reading) begin
        reading      <= issue_ok;
        words_left   <= words_left - 11'd1;
        read_pointer <= next_pointer;
      end
    end
  end

  // ==========================================================================
  // Read pointer to the writer
  // ==========================================================================
  // The pointer seen by the link side moves one word per clock towards the
  // reader's position, so its Gray code never changes in more than one bit.
  logic [10:0] released;
  logic [10:0] release_gap;

  assign release_gap = read_pointer - released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released  <= '0;
      rptr_gray <= '0;
    end else begin
      if (release_gap != 11'd0) begin
        released <= release_gap[10] ? released - 11'd1 : released + 11'd1;
      end
      rptr_gray <= released ^ {1'b0, released[10:1]};
    end
  end

  // ==========================================================================
  // Macro read ports
  // ==========================================================================
  logic [8:0] address;
  logic       issued_ok;
  logic       issued_bank;
  logic       issued_first;
  logic       issued_phase;
  logic       output_ok;
  logic       output_bank;
  logic       output_first;
  logic       output_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable  <= '0;
      address      <= '0;
      issued_ok    <= 1'b0;
      issued_bank  <= 1'b0;
      issued_first <= 1'b0;
      issued_phase <= 1'b0;
      output_ok    <= 1'b0;
      output_bank  <= 1'b0;
      output_first <= 1'b0;
      output_phase <= 1'b0;
      word_ok      <= 1'b0;
      word_first   <= 1'b0;
      word_phase   <= 1'b0;
    end else begin
      read_enable  <= {{3{issue_ok & issue_pointer[9]}}, {3{issue_ok & !issue_pointer[9]}}};
      if (issue_ok) begin
        address <= issue_pointer[8:0];
      end
      issued_ok    <= issue_ok;
      issued_bank  <= issue_pointer[9];
      issued_first <= line_start;
      issued_phase <= line_phase;
      output_ok    <= issued_ok;
      output_bank  <= issued_bank;
      output_first <= issued_first;
      output_phase <= issued_phase;
      word_ok      <= output_ok;
      word_first   <= output_first;
      word_phase   <= output_phase;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_address
    assign read_address[k] = address;
  end

  // read register beside the macros, bank multiplexer only
  logic word_clk;

  mhb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (output_ok),
    .scan_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int s = 0; s < 3; s++) begin
      word[32*s +: 32] <= output_bank ? read_data[3+s] : read_data[s];
    end
  end

  // ==========================================================================
  // Fill level
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= line_start & locked & running_now & marker_pending;
    end
  end

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else begin
      if (line_start && locked && running_now && marker_pending) begin
        fill <= wptr - marker;
      end
    end
  end

endmodule
