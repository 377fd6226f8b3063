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

  // issue addresses
  // Slot k of the ring takes the address issued while the ring index is k,
  // so stage j's address is in slot index - j. The ring is longer than the
  // pipeline, so no slot is written again while its stage is valid.
  logic [3:0]  ring_index;
  logic [10:0] ring [16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_index <= '0;
    end else begin
      ring_index <= ring_index + 4'd1;
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_slot
    logic        slot_clk;
    logic [10:0] address;

    mhb_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_valid && (ring_index == 4'(k))),
      .scan_enable (scan_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      address <= issue_pointer;
    end

    assign ring[k] = address;
  end

  // oldest outstanding request
  logic [3:0] oldest_stage;

  always_comb begin
    oldest_stage = 4'd1;
    for (int k = 2; k <= LAST; k++) begin
      if (stage_valid[k]) begin
        oldest_stage = 4'(k);
      end
    end
  end

  assign oldest       = ring[ring_index - oldest_stage];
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
