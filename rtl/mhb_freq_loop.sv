// ============================================================================
// mhb_freq_loop.sv : fill-steered PLL frequency word
// ============================================================================

module mhb_freq_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [23:0] nominal_word,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  input  logic [9:0]  set_point,
  input  logic [15:0] settle_time,
  input  logic        load,
  input  logic        locked,
  input  logic        line_tick,
  input  logic        fill_valid,
  input  logic [10:0] fill,
  output logic        settled,
  output logic [23:0] pll_freq_word,
  output logic        pll_freq_toggle
);

  import mhb_pkg::*;

  localparam logic [23:0] DEFAULT_WORD = 24'(PLL_DEFAULT_WORD);
  localparam logic [23:0] WORD_MAX     = 24'hFF_FFFF;
  localparam logic [23:0] INTEGRAL_MAX = 24'h7F_FFFF;
  localparam logic [23:0] INTEGRAL_MIN = 24'h80_0000;

  // ==========================================================================
  // Settle timer
  // ==========================================================================
  logic [23:0] settle_count;
  logic        settle_enable;
  logic        settle_clk;

  assign settle_enable = load || (settle_count != 24'd0) || !rst_n;

  mhb_clock_gate u_settle_gate (
    .clk         (clk),
    .enable      (settle_enable),
    .scan_enable (scan_enable),
    .gated_clk   (settle_clk)
  );

  always_ff @(posedge settle_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 24'd0;
    end else if (load) begin
      settle_count <= {settle_time, 8'd0};
    end else begin
      settle_count <= settle_count - 24'd1;
    end
  end

  // Stays low from reset until the first load and its settle time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 1'b0;
    end else if (load) begin
      settled <= (settle_time == 16'd0);
    end else if (settle_count == 24'd1) begin
      settled <= 1'b1;
    end
  end

  logic run;

  assign run = locked && settled && !load;

  // ==========================================================================
  // Stage 1: fill error
  // ==========================================================================
  logic               sample;
  logic               error_clk;
  logic signed [11:0] error;
  logic               error_valid;

  assign sample = fill_valid && run;

  mhb_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (sample),
    .scan_enable (scan_enable),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error <= {1'b0, fill} - {2'b00, set_point};
  end

  // ==========================================================================
  // Stage 2: integral term
  // ==========================================================================
  logic               integrate;
  logic               integral_enable;
  logic               integral_clk;
  logic signed [23:0] integral;
  logic signed [24:0] integral_sum;
  logic        [23:0] integral_next;
  logic               integral_valid;

  assign integrate       = error_valid && run;
  assign integral_enable = load || integrate;
  assign integral_sum    = 25'(integral) + 25'(error);

  // saturation at the 24-bit signed limits
  always_comb begin
    if (integral_sum[24] != integral_sum[23]) begin
      integral_next = integral_sum[24] ? INTEGRAL_MIN : INTEGRAL_MAX;
    end else begin
      integral_next = integral_sum[23:0];
    end
  end

  mhb_clock_gate u_integral_gate (
    .clk         (clk),
    .enable      (integral_enable),
    .scan_enable (scan_enable),
    .gated_clk   (integral_clk)
  );

  always_ff @(posedge integral_clk) begin
    if (load) begin
      integral <= 24'sd0;
    end else begin
      integral <= integral_next;
    end
  end

  // ==========================================================================
  // Stage 3: word from nominal, proportional and integral terms
  // ==========================================================================
  logic               compute;
  logic               result_clk;
  logic signed [27:0] nominal_term;
  logic signed [26:0] proportional_term;
  logic signed [23:0] integral_term;
  logic signed [27:0] word_sum;
  logic        [23:0] word_next;
  logic        [23:0] computed_word;

  assign compute           = integral_valid && run;
  assign nominal_term      = {4'd0, nominal_word};
  assign proportional_term = 27'(error) <<< kp_shift;
  assign integral_term     = integral >>> ki_shift;
  assign word_sum          = nominal_term + 28'(proportional_term) + 28'(integral_term);

  // saturation to the word range
  always_comb begin
    if (word_sum[27]) begin
      word_next = 24'd0;
    end else if (word_sum[26:24] != 3'd0) begin
      word_next = WORD_MAX;
    end else begin
      word_next = word_sum[23:0];
    end
  end

  mhb_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (compute),
    .scan_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    computed_word <= word_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid    <= 1'b0;
      integral_valid <= 1'b0;
    end else begin
      error_valid    <= sample;
      integral_valid <= integrate;
    end
  end

  // ==========================================================================
  // Requests and toggle spacing
  // ==========================================================================
  // A toggle at each output line's start while running, at least 64 clocks
  // after the last one: with the newest computed word if a fill sample gave
  // one since the last toggle, and with the held word otherwise. The reset announcement goes first and
  // a load next, whether locked or not. The reset counts as a toggle for the
  // 64-clock spacing.

  logic [5:0] quiet_count;
  logic       ready;
  logic       reset_pending;
  logic       load_pending;
  logic       line_pending;
  logic       word_pending;
  logic       send_load;
  logic       send_line;
  logic       send;

  assign ready     = (quiet_count == 6'd63);
  assign send_load = ready && !reset_pending && load_pending;
  assign send_line = ready && !reset_pending && !load_pending && run && line_pending;
  assign send      = ready && (reset_pending || load_pending || (run && line_pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= 6'd0;
    end else if (send) begin
      quiet_count <= 6'd0;
    end else if (!ready) begin
      quiet_count <= quiet_count + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b1;
      load_pending  <= 1'b0;
      line_pending  <= 1'b0;
      word_pending  <= 1'b0;
    end else begin
      reset_pending <= reset_pending && !ready;
      load_pending  <= load || (load_pending && !send_load);
      line_pending  <= run && (line_tick || (line_pending && !send_line));
      word_pending  <= run && (compute || (word_pending && !send_line));
    end
  end

  // ==========================================================================
  // Output word and toggle
  // ==========================================================================
  logic word_enable;
  logic word_clk;

  // The gate also opens during reset, so that a reset held low from power-up
  // reaches these flops on a clock edge, as it does the ungated ones.
  assign word_enable = send_load || (send_line && word_pending) || !rst_n;

  mhb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .scan_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_freq_word <= DEFAULT_WORD;
    end else if (send_load) begin
      pll_freq_word <= nominal_word;
    end else begin
      pll_freq_word <= computed_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pll_freq_toggle <= 1'b0;
    end else if (send) begin
      pll_freq_toggle <= !pll_freq_toggle;
    end
  end

endmodule
