// ============================================================================
// proof_m99.sv : miter of the video unit for mutant 99
// ============================================================================

// Mutant 99 as a shadow register: word_first without its reset, loaded from
// the same output_first at every clock edge. The line-buffer reader is shared,
// and a second video unit takes the shadow in place of word_first.
//
// Two settings make the miter fail on purpose. EARLY_SHADOW loads the shadow
// from issued_first, one clock too early. UNIT_PORT compares word_first with
// the shadow, where the mutant does differ while the reset is asserted.
module proof_m99 #(
  parameter bit EARLY_SHADOW = 1'b0,
  parameter bit UNIT_PORT    = 1'b0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_enable,
  input logic [10:0] wptr_gray,
  input logic [10:0] marker_pointer,
  input logic        line_toggle,
  input logic        frame_toggle,
  input logic        link_run,
  input logic [10:0] line_words,
  input logic        locked,
  input logic        line_start,
  input logic        line_phase,
  input logic [31:0] read_data [6],
  input logic [23:0] fill_color
);
  logic [95:0] word;
  logic        word_ok;
  logic        word_first;
  logic        word_phase;
  logic        mutant_first;
  logic [31:0] gold_data [3];
  logic [31:0] mutant_data [3];

  mhb_lb_rd u_lb_rd (.clk(clk), .rst_n(rst_n), .scan_enable(scan_enable), .wptr_gray(wptr_gray),
                     .marker_pointer(marker_pointer), .line_toggle(line_toggle), .frame_toggle(frame_toggle),
                     .link_run(link_run), .rptr_gray(), .link_run_echo(), .pix_ready(), .link_running(),
                     .frame_marker(), .line_words(line_words), .locked(locked), .line_start(line_start),
                     .line_phase(line_phase), .read_enable(), .read_address(), .read_data(read_data),
                     .word(word), .word_ok(word_ok), .word_first(word_first), .word_phase(word_phase),
                     .fill(), .fill_valid());

  always_ff @(posedge clk) begin
    mutant_first <= EARLY_SHADOW ? u_lb_rd.issued_first : u_lb_rd.output_first;
  end

  mhb_video u_gold (.clk(clk), .rst_n(rst_n), .scan_enable(scan_enable), .word(word), .word_ok(word_ok),
                    .word_first(word_first), .word_phase(word_phase), .fill_color(fill_color),
                    .char_data0(gold_data[0]), .char_data1(gold_data[1]), .char_data2(gold_data[2]));

  mhb_video u_mutant (.clk(clk), .rst_n(rst_n), .scan_enable(scan_enable), .word(word), .word_ok(word_ok),
                      .word_first(mutant_first), .word_phase(word_phase), .fill_color(fill_color),
                      .char_data0(mutant_data[0]), .char_data1(mutant_data[1]), .char_data2(mutant_data[2]));

  always @* begin
    if (UNIT_PORT) assert (word_first == mutant_first);
    else assert (gold_data == mutant_data);
  end
endmodule
