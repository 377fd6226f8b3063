// ============================================================================
// mhb_delay.sv : gated delay line of the encoder inputs
// ============================================================================

module mhb_delay #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  // stage gate
  // The line shifts while a new value enters and until it has reached the
  // end; with no change for that long every stage holds the input already.
  logic              changed;
  logic [STAGES-2:0] change_delayed;
  logic              stage_clk;

  assign changed = data_in != stage[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_delayed <= '0;
    end else begin
      change_delayed <= {change_delayed[STAGES-3:0], changed};
    end
  end

  mhb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (changed || (change_delayed != '0)),
    .scan_enable (scan_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        stage[i] <= '0;
      end
    end else begin
      stage[0] <= data_in;
      for (int i = 1; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
