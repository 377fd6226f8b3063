// ============================================================================
// proof_m103.sv : shadow-register proof of mutant 103
// ============================================================================

// Mutant 103 as a shadow register: framed_tail_write without its reset,
// loaded from the same tail_write at every clock edge. The mutant changes
// nothing while the tail enables it gives equal those of the design.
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
    shadow <= tail_write;
  end

  always @* begin
    assert (tail_enable == ({31{shadow}} & from_first[30:0] & below_end[30:0]));
  end
endmodule

bind mhb_link_rx proof_m103 u_proof_m103 (.clk(clk), .tail_write(tail_write), .framed_tail_write(framed_tail_write),
                                          .from_first(from_first), .below_end(below_end), .tail_enable(tail_enable));
