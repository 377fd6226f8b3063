// ============================================================================
// mhb_lb_wr.sv : line-buffer write port and link run state
// ============================================================================

module mhb_lb_wr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        link_valid,
  input  logic        pkt_rebase,
  input  logic [95:0] video_word,
  input  logic        video_word_valid,
  input  logic        video_word_first,
  input  logic        video_word_frame,
  output logic [5:0]  write_enable,
  output logic [8:0]  write_address,
  output logic [95:0] write_data,
  output logic [10:0] wptr_gray,
  input  logic [10:0] rptr_gray,
  output logic [10:0] marker_pointer,
  output logic        line_toggle,
  output logic        frame_toggle,
  output logic        link_run,
  input  logic        link_run_echo,
  input  logic        pix_ready,
  output logic        pix_running,
  output logic        accept
);

  // ==========================================================================
  // Crossings from the pixel domain
  // ==========================================================================
  logic [10:0] read_gray_sync;
  logic        echo_sync;

  for (genvar b = 0; b < 11; b++) begin : g_read_sync
    mhb_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (rptr_gray[b]),
      .data_out (read_gray_sync[b])
    );
  end

  // A link reset must not let the run state rise before the pixel side has
  // been seen to record the stop, so the echo resets to 1.
  mhb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_echo_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (link_run_echo),
    .data_out (echo_sync)
  );

  mhb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pix_ready),
    .data_out (pix_running)
  );

  // read pointer in binary
  logic [10:0] read_pointer;
  logic [10:0] read_binary;

  always_comb begin
    for (int b = 0; b < 11; b++) begin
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

  // ==========================================================================
  // Link run state
  // ==========================================================================
  // After a link reset the link side also waits for the packet buffer's
  // rebase to be acknowledged (mhb_link_rx).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_run <= 1'b0;
      accept   <= 1'b0;
    end else begin
      link_run <= link_valid && !pkt_rebase && (link_run || !echo_sync);
      accept   <= link_run && pix_running;
    end
  end

  // ==========================================================================
  // Write decision
  // ==========================================================================
  logic [10:0] write_pointer;
  logic [10:0] fill;
  logic        buffer_full;
  logic        frame_seen;
  logic        line_dropped;
  logic        word_taken;
  logic        word_write;

  assign fill        = write_pointer - read_pointer;
  assign buffer_full = fill[10] && (fill[9:0] == '0);

  // words count only after a frame start written since accept rose
  assign word_taken = video_word_valid && accept && (frame_seen || video_word_frame);

  // a full buffer drops the word and the rest of its line
  assign word_write = word_taken && !buffer_full && (video_word_first || !line_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
    end else if (!accept) begin
      frame_seen <= 1'b0;
    end else if (word_write && video_word_frame) begin
      frame_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_dropped <= 1'b0;
    end else if (word_taken && video_word_first) begin
      line_dropped <= buffer_full;
    end else if (word_taken && buffer_full) begin
      line_dropped <= 1'b1;
    end
  end

  // ==========================================================================
  // Write pointer and markers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= '0;
      marker_pointer <= '0;
      line_toggle    <= 1'b0;
      frame_toggle   <= 1'b0;
    end else if (word_write) begin
      write_pointer <= write_pointer + 11'd1;
      if (video_word_first) begin
        marker_pointer <= write_pointer;
        line_toggle    <= !line_toggle;
        frame_toggle   <= frame_toggle ^ video_word_frame;
      end
    end
  end

  // The Gray pointer follows the binary one by a clock, which is the edge at
  // which the SRAM captures the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr_gray <= '0;
    end else begin
      wptr_gray <= write_pointer ^ (write_pointer >> 1);
    end
  end

  // ==========================================================================
  // SRAM write registers
  // ==========================================================================
  logic write_clk;

  // The gate opens in reset so that the address register, reset from
  // power-up, takes its reset value in simulation too.
  mhb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (word_write || !rst_n),
    .scan_enable (scan_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (!word_write) begin
      write_enable <= '0;
    end else if (write_pointer[9]) begin
      write_enable <= 6'b111000;
    end else begin
      write_enable <= 6'b000111;
    end
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_pointer[8:0];
    end
  end

  always_ff @(posedge write_clk) begin
    write_data <= video_word;
  end

endmodule
