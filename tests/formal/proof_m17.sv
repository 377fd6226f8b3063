// ============================================================================
// proof_m17.sv : miter of the video unit and its mutant 17
// ============================================================================

// The line-buffer reader resets word_ok and word_first with the same
// pix_reset_n, so both are low while the unit is in reset. READER_RESET at 0
// drops that guarantee, and the miter must then fail.
module proof_m17 #(
  parameter bit READER_RESET = 1'b1
) (
  input logic        clk,
  input logic        reset_pin_n,
  input logic        test_mode,
  input logic [95:0] word,
  input logic        word_ok,
  input logic        word_first,
  input logic        word_phase,
  input logic [23:0] fill_color
);
  logic        rst_n;
  logic [31:0] gold_data   [3];
  logic [31:0] mutant_data [3];

  mhb_reset_sync u_sync (.clk(clk), .reset_in_n(reset_pin_n), .test_mode(test_mode), .reset_out_n(rst_n));

  mhb_video u_gold (.clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .word(word), .word_ok(word_ok),
                    .word_first(word_first), .word_phase(word_phase), .fill_color(fill_color),
                    .char_data0(gold_data[0]), .char_data1(gold_data[1]), .char_data2(gold_data[2]));

  mhb_video_m17 u_mutant (.clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .word(word), .word_ok(word_ok),
                          .word_first(word_first), .word_phase(word_phase), .fill_color(fill_color),
                          .char_data0(mutant_data[0]), .char_data1(mutant_data[1]), .char_data2(mutant_data[2]));

  always @* begin
    assume (!test_mode);
    if (READER_RESET) assume (rst_n || (!word_ok && !word_first));
    assert (gold_data[0] == mutant_data[0]);
    assert (gold_data[1] == mutant_data[1]);
    assert (gold_data[2] == mutant_data[2]);
  end
endmodule
