// ============================================================================
// proof_m10.sv : miter of the TMDS encoder and its mutant 10
// ============================================================================

module proof_m10 #(
  parameter bit ALLOW_TEST_MODE = 1'b0
) (
  input logic        clk,
  input logic        reset_pin_n,
  input logic        test_mode,
  input logic [11:0] char_kind,
  input logic [31:0] char_data,
  input logic [7:0]  char_ctrl,
  input logic [15:0] char_terc
);
  logic        rst_n;
  logic [39:0] gold_out;
  logic [39:0] mutant_out;

  mhb_reset_sync u_sync (.clk(clk), .reset_in_n(reset_pin_n), .test_mode(test_mode), .reset_out_n(rst_n));

  mhb_tmds_enc #(.CHANNEL(0)) u_gold (.clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .char_kind(char_kind), .char_data(char_data),
                                      .char_ctrl(char_ctrl), .char_terc(char_terc), .tmds_out(gold_out));

  mhb_tmds_enc_m10 #(.CHANNEL(0)) u_mutant (.clk(clk), .rst_n(rst_n), .scan_enable(1'b0), .char_kind(char_kind), .char_data(char_data),
                                            .char_ctrl(char_ctrl), .char_terc(char_terc), .tmds_out(mutant_out));

  always @* begin
    if (!ALLOW_TEST_MODE) assume (!test_mode);
    assert (gold_out == mutant_out);
  end
endmodule
