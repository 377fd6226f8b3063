// ============================================================================
// mhb_lb_port.sv : line-buffer port engine of the single-port macros
// ============================================================================

module mhb_lb_port #(
  parameter int HOLD_WAIT = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // writer
  input  logic        word_valid,
  input  logic [9:0]  word_address,
  input  logic [95:0] word_data,

  // request FIFO
  input  logic        request_empty,
  input  logic [9:0]  request_address,
  output logic        request_pop,

  // return FIFO
  input  logic [4:0]  return_level,
  output logic        return_push,
  output logic [95:0] return_data,

  // macros, slice s in macro s
  output logic        mem_enable,
  output logic        mem_write,
  output logic [8:0]  mem_address,
  output logic [63:0] mem_write_data [3],
  output logic [63:0] mem_write_mask,
  input  logic [63:0] mem_read_data  [3]
);

  // ==========================================================================
  // Holding register and row write
  // ==========================================================================
  // An even word waits for its odd partner, so that a row is written once.
  // The row write is pending at the port in the clock in which the odd word
  // arrives, or the wait of a lone even word ends, and goes to the macros at
  // that clock's edge.
  logic        hold_valid;
  logic [8:0]  hold_row;
  logic [95:0] hold_data;
  logic [3:0]  hold_age;
  logic        pend_valid;
  logic [8:0]  pend_row;
  logic [1:0]  pend_mask;
  logic [95:0] pend_low;
  logic [95:0] pend_high;
  logic        even_in;
  logic        odd_in;
  logic        paired;
  logic        flush;

  assign even_in = word_valid & ~word_address[0];
  assign odd_in  = word_valid & word_address[0];
  assign paired  = odd_in & hold_valid & (hold_row == word_address[9:1]);
  assign flush   = ~word_valid & hold_valid & (hold_age == 4'(HOLD_WAIT - 1));

  assign pend_valid = odd_in | flush;
  assign pend_row   = odd_in ? word_address[9:1] : hold_row;
  assign pend_mask  = {odd_in, paired | flush};
  assign pend_low   = hold_data;
  assign pend_high  = word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_age   <= '0;
    end else begin
      hold_valid <= even_in | (hold_valid & ~paired & ~flush);
      hold_age   <= even_in ? 4'd0 : hold_age + 4'd1;
    end
  end

  logic hold_clk;

  mhb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (even_in),
    .scan_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row  <= word_address[9:1];
    hold_data <= word_data;
  end

  // ==========================================================================
  // Access
  // ==========================================================================
  // One macro access per clock, the pending write first. The kept row is the
  // row of the last macro read, still in read_q, and a write to it clears
  // it. Requests that need no access are served beside a write, because the
  // port is not fast enough for a write and a request in every clock.
  logic       kept_valid;
  logic       kept_usable;
  logic [8:0] kept_row;
  logic [8:0] request_row;
  logic [6:0] level_ahead;
  logic       room;
  logic       serve;
  logic       hold_hit;
  logic       kept_hit;
  logic       mem_read;

  assign request_row = request_address[9:1];
  assign room        = level_ahead < 7'd16;
  assign kept_usable = kept_valid & ~(pend_valid & (pend_row == kept_row));
  assign hold_hit    = hold_valid & ~request_address[0] & (hold_row == request_row);
  assign kept_hit    = kept_usable & (kept_row == request_row);
  assign serve       = ~request_empty & room & (hold_hit | kept_hit | ~pend_valid);
  assign mem_read    = serve & ~hold_hit & ~kept_hit;
  assign request_pop = serve;

  assign mem_enable     = pend_valid | mem_read;
  assign mem_write      = pend_valid;
  assign mem_address    = pend_valid ? pend_row : request_row;
  assign mem_write_mask = {{32{pend_mask[1]}}, {32{pend_mask[0]}}};

  for (genvar s = 0; s < 3; s++) begin : g_slice
    assign mem_write_data[s] = {pend_high[32*s +: 32], pend_low[32*s +: 32]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
    end else begin
      kept_valid <= mem_read | kept_usable;
    end
  end

  logic kept_clk;

  mhb_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (mem_read),
    .scan_enable (scan_enable),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_row <= request_row;
  end

  // ==========================================================================
  // Read stages
  // ==========================================================================
  // Each served request is pushed two clocks after it is served, whatever
  // its source, so that words return in request order. Hold hits for two
  // words are at least two clocks apart, because the holding register is
  // empty for a clock after a pair leaves it, so one copy is enough.
  logic        read_valid;
  logic        read_half;
  logic        read_hold;
  logic        read_macro;
  logic        out_valid;
  logic        out_half;
  logic        out_hold;
  logic [95:0] hold_copy;
  logic [63:0] read_q [3];

  assign level_ahead = 7'(return_level) + 7'(read_valid) + 7'(out_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_half  <= 1'b0;
      read_hold  <= 1'b0;
      read_macro <= 1'b0;
      out_valid  <= 1'b0;
      out_half   <= 1'b0;
      out_hold   <= 1'b0;
    end else begin
      read_valid <= serve;
      read_half  <= request_address[0];
      read_hold  <= hold_hit;
      read_macro <= mem_read;
      out_valid  <= read_valid;
      out_half   <= read_half;
      out_hold   <= read_hold;
    end
  end

  logic copy_clk;
  logic read_clk;

  mhb_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (serve & hold_hit),
    .scan_enable (scan_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    hold_copy <= hold_data;
  end

  // read register in the macros' channel, no logic before it
  mhb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_macro),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int s = 0; s < 3; s++) begin
      read_q[s] <= mem_read_data[s];
    end
  end

  assign return_push = out_valid;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      return_data[32*s +: 32] = out_hold ? hold_copy[32*s +: 32] : (out_half ? read_q[s][63:32] : read_q[s][31:0]);
    end
  end

endmodule
