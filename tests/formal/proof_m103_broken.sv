// ============================================================================
// proof_m103_broken.sv : failing copy of the mutant 103 proof
// ============================================================================

// Deliberate test bug: the shadow register of proof_m103.sv loads the
// inverted tail_write, so this proof must fail. It shows that the proof of
// mutant 103 can fail at all.
module proof_m103 (
  input logic        clk,
  input logic        tail_write,
  input logic        framed_tail_write,
  input logic [63:0] from_first,
  input logic [63:0] below_end,
  input logic [30:0] tail_enable
);
  logic shadow;

  always_ff @(posedge clk) begin
    shadow <= !tail_write;
  end

  always @* begin
    assert (tail_enable == ({31{shadow}} & from_first[30:0] & below_end[30:0]));
  end
endmodule

bind mhb_link_rx proof_m103 u_proof_m103 (.clk(clk), .tail_write(tail_write), .framed_tail_write(framed_tail_write),
                                          .from_first(from_first), .below_end(below_end), .tail_enable(tail_enable));
