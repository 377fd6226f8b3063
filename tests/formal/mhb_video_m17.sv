// ============================================================================
// mhb_video_m17.sv : video unit without the upper_ok reset (mutant 17)
// ============================================================================

module mhb_video_m17 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // line-buffer reader
  input  logic [95:0] word,
  input  logic        word_ok,
  input  logic        word_first,
  input  logic        word_phase,

  // configuration
  input  logic [23:0] fill_color,

  // encoder inputs
  output logic [31:0] char_data0,
  output logic [31:0] char_data1,
  output logic [31:0] char_data2
);

  // ==========================================================================
  // Upper half of the last word
  // ==========================================================================
  // A line in phase 2 starts at slot 2, so slots 0 and 1 carry pixels 2 and 3
  // of the word read one clock earlier.
  logic [47:0] upper_pixels;
  logic        upper_ok;
  logic        phase_two;
  logic        upper_clk;

  mhb_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (word_ok),
    .scan_enable (scan_enable),
    .gated_clk   (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_pixels <= word[95:48];
  end

  // mutant 17: upper_ok has lost its reset
  always_ff @(posedge clk) begin
    upper_ok <= word_ok;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_two <= 1'b0;
    end else begin
      if (word_first) begin
        phase_two <= word_phase;
      end
    end
  end

  // ==========================================================================
  // Rotation and blank fill
  // ==========================================================================
  logic        rotate;
  logic [23:0] pixel [4];

  assign rotate = word_first ? word_phase : phase_two;

  always_comb begin
    if (rotate) begin
      pixel[0] = upper_ok ? upper_pixels[23:0]  : fill_color;
      pixel[1] = upper_ok ? upper_pixels[47:24] : fill_color;
      pixel[2] = word_ok  ? word[23:0]          : fill_color;
      pixel[3] = word_ok  ? word[47:24]         : fill_color;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pixel[i] = word_ok ? word[24*i +: 24] : fill_color;
      end
    end
  end

  // character gate
  // Without a word every slot takes FILL_COLOR, so the registers hold once
  // the fill is loaded. Slot 0 of each channel is compared with FILL_COLOR
  // to catch a new color, because no configuration event reaches this unit.
  logic fill_loaded;
  logic fill_changed;
  logic char_clk;

  assign fill_changed = {char_data2[7:0], char_data1[7:0], char_data0[7:0]} != fill_color;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_loaded <= 1'b0;
    end else begin
      fill_loaded <= !word_ok && !upper_ok;
    end
  end

  mhb_clock_gate u_char_gate (
    .clk         (clk),
    .enable      (word_ok || upper_ok || !fill_loaded || fill_changed),
    .scan_enable (scan_enable),
    .gated_clk   (char_clk)
  );

  // channel c carries bits 8c+7:8c of each pixel
  always_ff @(posedge char_clk) begin
    char_data0 <= {pixel[3][7:0],   pixel[2][7:0],   pixel[1][7:0],   pixel[0][7:0]};
    char_data1 <= {pixel[3][15:8],  pixel[2][15:8],  pixel[1][15:8],  pixel[0][15:8]};
    char_data2 <= {pixel[3][23:16], pixel[2][23:16], pixel[1][23:16], pixel[0][23:16]};
  end

endmodule
