// ============================================================================
// mhb_tmds_enc_m10.sv : TMDS encoder without the disparity reset (mutant 10)
// ============================================================================

module mhb_tmds_enc_m10 #(
  parameter int CHANNEL = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [11:0] char_kind,
  input  logic [31:0] char_data,
  input  logic [7:0]  char_ctrl,
  input  logic [15:0] char_terc,
  output logic [39:0] tmds_out
);

  import mhb_pkg::*;

  // ==========================================================================
  // Character codes
  // ==========================================================================
  // Written q_out[9:0], as in the HDMI 1.4 specification: the rightmost
  // digit is q_out[0], the first bit sent.

  localparam logic [9:0] CONTROL_CODE [4] = '{
    10'b1101010100,  // {C1, C0} = 00
    10'b0010101011,  // 01
    10'b0101010100,  // 10
    10'b1010101011   // 11
  };

  localparam logic [9:0] TERC4_CODE [16] = '{
    10'b1010011100,  // 0000
    10'b1001100011,  // 0001
    10'b1011100100,  // 0010
    10'b1011100010,  // 0011
    10'b0101110001,  // 0100
    10'b0100011110,  // 0101
    10'b0110001110,  // 0110
    10'b0100111100,  // 0111
    10'b1011001100,  // 1000
    10'b0100111001,  // 1001
    10'b0110011100,  // 1010
    10'b1011000110,  // 1011
    10'b1010001110,  // 1100
    10'b1001110001,  // 1101
    10'b0101100011,  // 1110
    10'b1011000011   // 1111
  };

  localparam logic [9:0] GUARD_CODE_EVEN = 10'b1011001100;
  localparam logic [9:0] GUARD_CODE_ODD  = 10'b0100110011;
  localparam logic [9:0] VIDEO_GUARD_CODE = (CHANNEL == 1) ? GUARD_CODE_ODD : GUARD_CODE_EVEN;

  function automatic logic [3:0] ones_count(input logic [7:0] value);
    ones_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones_count = ones_count + {3'd0, value[i]};
    end
  endfunction

  // ==========================================================================
  // Stage 1: input registers
  // ==========================================================================
  logic [11:0] stage1_kind;
  logic [31:0] stage1_data;
  logic [7:0]  stage1_ctrl;
  logic [15:0] stage1_terc;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_kind <= {4{CHAR_CONTROL}};
    end else begin
      stage1_kind <= char_kind;
    end
  end

  always_ff @(posedge clk) begin
    stage1_ctrl <= char_ctrl;
  end

  // input gates by character kind
  // A data byte is read only for a video character and a TERC4 nibble only
  // for a data-island character, so both hold through other periods.
  logic data_load;
  logic terc_load;
  logic data_clk;
  logic terc_clk;

  always_comb begin
    data_load = 1'b0;
    terc_load = 1'b0;
    for (int k = 0; k < 4; k++) begin
      data_load = data_load | (char_kind[3*k +: 3] == CHAR_VIDEO);
      terc_load = terc_load | (char_kind[3*k +: 3] == CHAR_TERC4) | (char_kind[3*k +: 3] == CHAR_ISLAND_GUARD);
    end
  end

  mhb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .scan_enable (scan_enable),
    .gated_clk   (data_clk)
  );

  mhb_clock_gate u_terc_gate (
    .clk         (clk),
    .enable      (terc_load),
    .scan_enable (scan_enable),
    .gated_clk   (terc_clk)
  );

  always_ff @(posedge data_clk) begin
    stage1_data <= char_data;
  end

  always_ff @(posedge terc_clk) begin
    stage1_terc <= char_terc;
  end

  // ==========================================================================
  // Stage 2: per-character precompute
  // ==========================================================================
  // Disparity is kept in units of two bits: every count and step is even,
  // and the running value stays within -4 to +4, so four bits in two's
  // complement hold it. Bit 0 of the invert step is always the complement of
  // bit 0 of the keep step, so it is not stored.

  logic [3:0]       next_video;
  logic [3:0][9:0]  next_word;
  logic [3:0][3:1]  next_step_invert;
  logic [3:0][3:0]  next_step_keep;
  logic [3:0]       next_balanced;
  logic [3:0]       next_negative;
  logic [3:0][9:0]  island_guard_code;

  for (genvar k = 0; k < 4; k++) begin : g_char
    logic [2:0] kind;
    logic [7:0] data_byte;
    logic [3:0] data_ones;
    logic       use_xnor;
    logic [7:0] running_xor;
    logic [8:0] minimized;
    logic [3:0] minimized_ones;
    logic [3:0] balance;
    logic [9:0] terc4_code;
    logic [9:0] char_word;

    assign kind      = stage1_kind[3*k +: 3];
    assign data_byte = stage1_data[8*k +: 8];

    // transition minimizing
    assign data_ones = ones_count(data_byte);
    assign use_xnor  = (data_ones > 4'd4) || (data_ones == 4'd4 && !data_byte[0]);

    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign running_xor[i] = ^data_byte[i:0];
    end

    // An XNOR chain equals the XOR chain with every odd bit inverted.
    assign minimized[7:0] = running_xor ^ ({8{use_xnor}} & 8'b1010_1010);
    assign minimized[8]   = !use_xnor;

    // disparity steps, half units
    assign minimized_ones = ones_count(minimized[7:0]);
    assign balance        = minimized_ones - 4'd4;

    assign next_step_invert[k] = 3'(({3'd0, minimized[8]} - balance) >> 1);
    assign next_step_keep[k]   = balance - {3'd0, !minimized[8]};
    assign next_balanced[k]    = (minimized_ones == 4'd4);
    assign next_negative[k]    = balance[3];

    // fixed characters
    assign terc4_code = TERC4_CODE[stage1_terc[4*k +: 4]];

    if (CHANNEL == 0) begin : g_island_terc4
      assign island_guard_code[k] = terc4_code;
    end else begin : g_island_fixed
      assign island_guard_code[k] = GUARD_CODE_ODD;
    end

    always_comb begin
      case (kind)
        CHAR_VIDEO:        char_word = {1'b0, minimized};
        CHAR_TERC4:        char_word = terc4_code;
        CHAR_VIDEO_GUARD:  char_word = VIDEO_GUARD_CODE;
        CHAR_ISLAND_GUARD: char_word = island_guard_code[k];
        default:           char_word = CONTROL_CODE[stage1_ctrl[2*k +: 2]];
      endcase
    end

    assign next_video[k] = (kind == CHAR_VIDEO);
    assign next_word[k]  = char_word;
  end

  logic [3:0]       stage2_video;
  logic [3:0][9:0]  stage2_word;
  logic [3:0][3:1]  stage2_step_invert;
  logic [3:0][3:0]  stage2_step_keep;
  logic [3:0]       stage2_balanced;
  logic [3:0]       stage2_negative;

  always_ff @(posedge clk) begin
    stage2_video       <= next_video;
    stage2_word        <= next_word;
  end

  // step gate
  // The disparity steps and tests are read only for video characters.
  logic step_clk;

  mhb_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (|next_video),
    .scan_enable (scan_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    stage2_step_invert <= next_step_invert;
    stage2_step_keep   <= next_step_keep;
    stage2_balanced    <= next_balanced;
    stage2_negative    <= next_negative;
  end

  // ==========================================================================
  // Stage 3: disparity loop and output register
  // ==========================================================================
  // The four characters close in series within one clock, so only the zero
  // and sign tests, the step select and a 4-bit add sit in the chain.

  logic [3:0]       disparity;
  logic [3:0]       running_disparity [5];
  logic [3:0][9:0]  encoded;

  assign running_disparity[0] = disparity;

  for (genvar k = 0; k < 4; k++) begin : g_loop
    logic       tie;
    logic       invert;
    logic [3:0] step;

    assign tie    = stage2_balanced[k] || (running_disparity[k] == 4'd0);
    assign invert = stage2_video[k] && (tie ? !stage2_word[k][8] : (running_disparity[k][3] == stage2_negative[k]));
    assign step   = invert ? {stage2_step_invert[k], !stage2_step_keep[k][0]} : stage2_step_keep[k];

    assign running_disparity[k+1] = stage2_video[k] ? running_disparity[k] + step : 4'd0;
    assign encoded[k]             = stage2_word[k] ^ {invert, 1'b0, {8{invert}}};
  end

  // mutant 10: the disparity register has lost its reset
  always_ff @(posedge clk) begin
    disparity <= running_disparity[4];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tmds_out  <= {4{CONTROL_CODE[0]}};
    end else begin
      tmds_out  <= encoded;
    end
  end

endmodule
