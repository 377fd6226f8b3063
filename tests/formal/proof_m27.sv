// ============================================================================
// proof_m27.sv : shadow proof of mutant 27 in the packet drain
// ============================================================================

// Mutant 27 takes pop as word_index == 7 without issue. The shadow slot
// counts as the mutant would. The proof shows that the mutant's pop
// differs only while the pixel domain is not running, that the slot then
// differs only while the rebase flag is set, which the mutant's own slot
// leaves at once, and that no word is written meanwhile. The link side's
// run state holds accept low while the flag is set (mhb_lb_wr); the
// parameter ACCEPT_RULE=0 leaves accept free, and that proof fails.
module proof_m27 #(
  parameter bit ACCEPT_RULE = 1
) (
  input logic       clk,
  input logic       rst_n,
  input logic       accept,
  input logic       pix_running,
  input logic       rebase,
  input logic       issue,
  input logic       pop,
  input logic [2:0] word_index,
  input logic [6:0] read_pointer,
  input logic [6:0] drain_slot,
  input logic [6:0] pkt_wptr_gray
);
  logic [6:0] shadow_slot;
  logic [6:0] shadow_gray;
  logic       rebase_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_slot   <= '0;
      shadow_gray   <= '0;
      rebase_before <= 1'b1;
    end else begin
      shadow_slot   <= rebase ? read_pointer : shadow_slot + {6'd0, word_index == 3'd7};
      shadow_gray   <= shadow_slot ^ (shadow_slot >> 1);
      rebase_before <= rebase;
    end
  end

  always @* begin
    if (ACCEPT_RULE) assume (!(accept && rebase));
    if (rst_n) begin
      assert (((word_index == 3'd7) == pop) || !pix_running);
      assert (rebase || shadow_slot == drain_slot);
      assert (rebase_before || shadow_gray == pkt_wptr_gray);
      assert (!(rebase && issue));
    end
  end
endmodule

bind mhb_link_rx proof_m27 #(.ACCEPT_RULE(`M27_ACCEPT_RULE)) u_proof_m27 (
  .clk(clk), .rst_n(rst_n), .accept(accept), .pix_running(pix_running), .rebase(rebase),
  .issue(issue), .pop(pop), .word_index(word_index), .read_pointer(read_pointer),
  .drain_slot(drain_slot), .pkt_wptr_gray(pkt_wptr_gray));
