// ============================================================================
// cell_models.sv : clock-gate cell model for the proofs
// ============================================================================

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
