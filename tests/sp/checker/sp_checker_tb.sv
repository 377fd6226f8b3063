// ============================================================================
// sp_checker_tb.sv : odd-length lines for the port engine's holding register
// ============================================================================

`timescale 1ns/1ps

module sp_checker_tb;

  import mhb_tb_pkg::*;

  localparam int LINK_PERIOD_PS = 8333;
  localparam int PIX_PERIOD_PS  = 13468;
  localparam int BYP_PERIOD_PS  = 6734;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic link_clk = 1'b0;
  logic pix_clk  = 1'b0;
  logic byp_clk  = 1'b0;

  always #((LINK_PERIOD_PS / 2) * 1ps) link_clk = ~link_clk;
  always #((PIX_PERIOD_PS / 2) * 1ps) pix_clk = ~pix_clk;
  always #((BYP_PERIOD_PS / 2) * 1ps) byp_clk = ~byp_clk;

  // ==========================================================================
  // Design and sources
  // ==========================================================================
  logic         link_rst_n = 1'b0;
  logic         pix_rst_n  = 1'b0;
  logic         byp_rst_n  = 1'b0;
  logic [49:0]  lane0_word;
  logic [49:0]  lane1_word;
  logic [7:0]   ecbus_data;
  logic         ecbus_k;
  logic         ecbus_valid;
  logic [119:0] byp_out_data;
  logic         byp_out_valid;
  logic [39:0]  tmds_ch0;
  logic [39:0]  tmds_ch1;
  logic [39:0]  tmds_ch2;
  logic [23:0]  pll_freq_word;
  logic         pll_freq_toggle;
  logic [7:0]   scan_out;

  mhb_core dut (
    .link_clk        (link_clk),
    .pix_clk         (pix_clk),
    .byp_clk         (byp_clk),
    .link_rst_n      (link_rst_n),
    .pix_rst_n       (pix_rst_n),
    .byp_rst_n       (byp_rst_n),
    .lane0_word      (lane0_word),
    .lane1_word      (lane1_word),
    .ecbus_data      (ecbus_data),
    .ecbus_k         (ecbus_k),
    .ecbus_valid     (ecbus_valid),
    .byp_in_data     (120'd0),
    .byp_in_valid    (1'b0),
    .byp_out_data    (byp_out_data),
    .byp_out_valid   (byp_out_valid),
    .tmds_ch0        (tmds_ch0),
    .tmds_ch1        (tmds_ch1),
    .tmds_ch2        (tmds_ch2),
    .pll_freq_word   (pll_freq_word),
    .pll_freq_toggle (pll_freq_toggle),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  mhb_link_source u_link (
    .clk        (link_clk),
    .lane0_word (lane0_word),
    .lane1_word (lane1_word)
  );

  mhb_ecbus_source u_ecbus (
    .clk         (link_clk),
    .ecbus_data  (ecbus_data),
    .ecbus_k     (ecbus_k),
    .ecbus_valid (ecbus_valid)
  );

  // ==========================================================================
  // Format
  // ==========================================================================
  // 17 words a line, so that every second line ends in an even word that
  // waits in the holding register and the next line starts with its partner.
  tb_config_t cfg;

  function automatic tb_config_t odd_format();
    tb_config_t c;
    c.island_enable = 1'b0;
    c.hsync_high    = 1'b1;
    c.vsync_high    = 1'b0;
    c.h_active      = 68;
    c.h_front       = 16;
    c.h_sync        = 16;
    c.h_back        = 48;
    c.v_active      = 4;
    c.v_front       = 1;
    c.v_sync        = 1;
    c.v_back        = 2;
    c.fill          = 24'h9C55A3;
    c.nominal       = 24'd7425000;
    c.set_point     = 0;
    c.kp_shift      = 0;
    c.ki_shift      = 15;
    c.settle        = 1;
    c.acq_lag       = 0;
    c.island_pos    = 4;
    c.island_max    = 2;
    return c;
  endfunction

  // ==========================================================================
  // Configuration over eCBUS
  // ==========================================================================
  task automatic write_config(tb_config_t c);
    logic [7:0] data [$];
    for (int base = 8'h01; base <= 8'h21; base += 16) begin
      data.delete();
      for (int a = base; a <= 8'h21 && a < base + 16; a++) data.push_back(register_byte(c, a));
      u_ecbus.burst(8'(base), data);
      u_ecbus.burst_gap(20);
    end
    u_ecbus.frames();
    u_ecbus.command(8'h00, 8'h01);
    u_ecbus.frames();
    while (!u_ecbus.idle()) @(posedge link_clk);
    repeat (4) @(posedge link_clk);
  endtask

  // ==========================================================================
  // Lines
  // ==========================================================================
  // Packed pixels with two SKP characters after each, so that a word takes
  // about one pixel clock and the reader can follow right behind the writer.
  int serial = 1;

  function automatic void send_line(int line, int width);
    logic [23:0] value;
    u_link.push(CH_SOP);
    u_link.push({4'd0, 8'h02});
    u_link.push({4'd0, line == 0 ? 8'h03 : 8'h02});
    u_link.push({4'd0, crc8(8'h02, line == 0 ? 8'h03 : 8'h02)});
    for (int x = 0; x < width; x++) begin
      value = pixel_value(serial, x, 1'b1);
      u_link.push({4'd0, value[23:16]});
      u_link.push({4'd0, value[15:8]});
      u_link.push(CH_SKP);
      u_link.push(CH_SKP);
    end
    u_link.push(CH_EOP);
    serial++;
  endfunction

  longint line_period_ps;
  int     lines_sent = 0;

  task automatic run_source(int line_count);
    realtime start = $realtime;
    line_period_ps = longint'(h_total(cfg)) * PIX_PERIOD_PS / 4;
    for (int count = 0; count < line_count; count++) begin
      while ($realtime < start + real'(count * line_period_ps) / 1000.0) @(posedge link_clk);
      if (count % v_total(cfg) < cfg.v_active) begin
        send_line(count % v_total(cfg), cfg.h_active);
        lines_sent++;
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // hold: the reader right behind the writer, so the last word of a line is
  // requested while it is held. kept: the reader further behind, so that word
  // is read from its macro row after its flush and before its partner is
  // written there, and the partner is requested from the same row next.
  string scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "hold";
    cfg = odd_format();
    case (scenario)
      "hold": cfg.acq_lag = 0;
      "kept": cfg.acq_lag = 200;
      default: $fatal(1, "sp_checker_tb: no scenario %s", scenario);
    endcase
    void'($value$plusargs("acq_lag=%d", cfg.acq_lag));
    void'($value$plusargs("set_point=%d", cfg.set_point));

    #200ns;
    @(negedge byp_clk) byp_rst_n = 1'b1;
    @(negedge link_clk) link_rst_n = 1'b1;
    @(negedge pix_clk) pix_rst_n = 1'b1;
    repeat (20) @(posedge link_clk);
    u_link.am_request = 1'b1;
    repeat (60) @(posedge link_clk);
    write_config(cfg);
    #(real'((cfg.settle * 256 + 80) * PIX_PERIOD_PS) / 1000.0 * 1ns);

    run_source(12 * v_total(cfg));
    $display("sp_checker_tb: %s done at %0t, %0d lines sent", scenario, $realtime, lines_sent);
    $finish;
  end

endmodule
