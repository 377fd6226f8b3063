// ============================================================================
// mhb_lb_take.sv : line-buffer requests and the fixed-delay take
// ============================================================================

module mhb_lb_take #(
  parameter int DELAY = 13
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // reader
  input  logic        issue_valid,
  input  logic [10:0] issue_pointer,
  input  logic        issue_first,
  input  logic        issue_phase,
  output logic        oldest_valid,
  output logic [10:0] oldest,

  // request and return FIFOs
  output logic        request_push,
  output logic [9:0]  request_address,
  input  logic        return_empty,
  input  logic [95:0] return_data,
  output logic        return_pop,

  // video path
  output logic [95:0] word,
  output logic        word_ok,
  output logic        word_first,
  output logic        word_phase
);

  assign request_push    = issue_valid;
  assign request_address = issue_pointer[9:0];

  // ==========================================================================
  // Issue pipeline
  // ==========================================================================
  // Stage k holds the issue of k clocks ago. The last one pops the return
  // FIFO, so the video path sees each word DELAY clocks after its issue.
  localparam int LAST = DELAY - 1;

  logic [LAST:1] stage_valid;
  logic [LAST:1] stage_first;
  logic [LAST:1] stage_phase;
  logic [10:0]   stage_pointer [LAST:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_phase <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST-1:1], issue_valid};
      stage_first <= {stage_first[LAST-1:1], issue_first};
      stage_phase <= {stage_phase[LAST-1:1], issue_phase};
    end
  end

  logic pointer_clk;

  mhb_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (issue_valid | (|stage_valid[LAST-1:1])),
    .scan_enable (scan_enable),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    stage_pointer[1] <= issue_pointer;
    for (int k = 2; k <= LAST; k++) begin
      stage_pointer[k] <= stage_pointer[k-1];
    end
  end

  // oldest outstanding request
  always_comb begin
    oldest = stage_pointer[1];
    for (int k = 2; k <= LAST; k++) begin
      if (stage_valid[k]) begin
        oldest = stage_pointer[k];
      end
    end
  end

  assign oldest_valid = |stage_valid;

  // ==========================================================================
  // Take
  // ==========================================================================
  // A word that has not returned is never taken: the slot then shows no word.
  assign return_pop = stage_valid[LAST] & ~return_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_ok    <= 1'b0;
      word_first <= 1'b0;
      word_phase <= 1'b0;
    end else begin
      word_ok    <= return_pop;
      word_first <= stage_first[LAST];
      word_phase <= stage_phase[LAST];
    end
  end

  logic word_clk;

  mhb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (return_pop),
    .scan_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= return_data;
  end

endmodule
