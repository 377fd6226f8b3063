// ============================================================================
// sp_compare_tb.sv : open-loop port trace of mhb_core for comparison
// ============================================================================

`timescale 1ns/1ps

module sp_compare_tb;

  import mhb_tb_pkg::*;

  localparam int D = 13;

  localparam int LINK_PERIOD_PS = 8333;
  localparam int PIX_PERIOD_PS  = 13468;
  localparam int BYP_PERIOD_PS  = 6734;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================
  logic         link_clk = 1'b0;
  logic         pix_clk  = 1'b0;
  logic         byp_clk  = 1'b0;
  logic         link_rst_n;
  logic         pix_rst_n;
  logic         byp_rst_n;
  logic [49:0]  lane0_word;
  logic [49:0]  lane1_word;
  logic [7:0]   ecbus_data;
  logic         ecbus_k;
  logic         ecbus_valid;
  logic [119:0] byp_in_data;
  logic         byp_in_valid;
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
    .byp_in_data     (byp_in_data),
    .byp_in_valid    (byp_in_valid),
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

  // passive, for the count of whole lines shown
  mhb_tmds_monitor u_mon (
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .tmds_ch0  (tmds_ch0),
    .tmds_ch1  (tmds_ch1),
    .tmds_ch2  (tmds_ch2)
  );

  // ==========================================================================
  // Clocks and cycle counts
  // ==========================================================================
  // Fixed periods, so that the pixel clock never follows the PLL word and
  // both designs see the same edges.
  longint link_cycle = 0;
  longint pix_cycle  = 0;
  longint byp_cycle  = 0;

  always begin
    #((LINK_PERIOD_PS / 2) * 1ps) link_clk = 1'b1;
    link_cycle++;
    #((LINK_PERIOD_PS - LINK_PERIOD_PS / 2) * 1ps) link_clk = 1'b0;
  end

  always begin
    #((PIX_PERIOD_PS / 2) * 1ps) pix_clk = 1'b1;
    pix_cycle++;
    #((PIX_PERIOD_PS - PIX_PERIOD_PS / 2) * 1ps) pix_clk = 1'b0;
  end

  always begin
    #((BYP_PERIOD_PS / 2) * 1ps) byp_clk = 1'b1;
    byp_cycle++;
    #((BYP_PERIOD_PS - BYP_PERIOD_PS / 2) * 1ps) byp_clk = 1'b0;
  end

  // ==========================================================================
  // Trace file
  // ==========================================================================
  string  scenario;
  string  label;
  string  trace_path;
  integer trace_file;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "workload";
    if (!$value$plusargs("label=%s", label)) label = "design";
    if (!$value$plusargs("sp_trace=%s", trace_path)) trace_path = "sp_trace.txt";
    trace_file = $fopen(trace_path, "w");
    if (trace_file == 0) $fatal(1, "cannot open %s", trace_path);
    $fdisplay(trace_file, "# scenario %s label %s D %0d", scenario, label, D);
    $fdisplay(trace_file, "C link %0d %0d", LINK_PERIOD_PS / 2, LINK_PERIOD_PS);
    $fdisplay(trace_file, "C pix %0d %0d", PIX_PERIOD_PS / 2, PIX_PERIOD_PS);
    $fdisplay(trace_file, "C byp %0d %0d", BYP_PERIOD_PS / 2, BYP_PERIOD_PS);
  end

  function automatic void event_mark(string name, string detail = "");
    $fdisplay(trace_file, "E %s %0d %0d %0d %0d %s", name, link_cycle, pix_cycle, byp_cycle,
              longint'($realtime * 1000.0), detail);
  endfunction

  function automatic void info(string text);
    $fdisplay(trace_file, "I %s", text);
  endfunction

  // Outputs are sampled half a period after each rising edge and written
  // only when they changed.
  logic [119:0] last_tmds = 'x;
  logic [24:0]  last_pll  = 'x;
  logic [120:0] last_byp  = 'x;
  logic [7:0]   last_scan = 'x;

  always @(negedge pix_clk) begin
    if ({tmds_ch0, tmds_ch1, tmds_ch2} !== last_tmds) begin
      last_tmds = {tmds_ch0, tmds_ch1, tmds_ch2};
      $fdisplay(trace_file, "T %0d %h %h %h", pix_cycle, tmds_ch0, tmds_ch1, tmds_ch2);
    end
    if ({pll_freq_word, pll_freq_toggle} !== last_pll) begin
      last_pll = {pll_freq_word, pll_freq_toggle};
      $fdisplay(trace_file, "P %0d %h %b", pix_cycle, pll_freq_word, pll_freq_toggle);
    end
  end

  always @(negedge byp_clk) begin
    if ({byp_out_valid, byp_out_data} !== last_byp) begin
      last_byp = {byp_out_valid, byp_out_data};
      $fdisplay(trace_file, "B %0d %b %h", byp_cycle, byp_out_valid, byp_out_data);
    end
  end

  always @(negedge link_clk) begin
    if (scan_out !== last_scan) begin
      last_scan = scan_out;
      $fdisplay(trace_file, "S %0d %h", link_cycle, scan_out);
    end
  end

  // ==========================================================================
  // Writer probes
  // ==========================================================================
  // Each word that the writer takes, written or dropped, with the fill that
  // the decision saw, and every change of the full flag. The decision is
  // made at the next rising edge from the values sampled here.
  bit last_full = 1'b0;

  always @(negedge link_clk) begin
    if (dut.u_lb_wr.word_taken === 1'b1) begin
      $fdisplay(trace_file, "W %0d %s %0d %0d %b", link_cycle + 1, dut.u_lb_wr.word_write ? "w" : "d",
                dut.u_lb_wr.write_pointer, dut.u_lb_wr.fill, dut.u_lb_wr.video_word_first);
    end
    if ((dut.u_lb_wr.buffer_full === 1'b1) != last_full) begin
      last_full = dut.u_lb_wr.buffer_full === 1'b1;
      $fdisplay(trace_file, "Q %0d %b %0d", link_cycle + 1, last_full, dut.u_lb_wr.fill);
    end
  end

  // ==========================================================================
  // Reader probes
  // ==========================================================================
  // Issues of the pixel-side reader, one bit per pixel clock, kept for the
  // count of words in flight at a reset.
  logic issue_now;
  bit   issue_history [$];

`ifdef SP_DERIVATIVE
  assign issue_now = dut.u_lb_rd.issue_valid;
`else
  assign issue_now = dut.u_lb_rd.issue_ok;
`endif

  always @(negedge pix_clk) begin
    issue_history.push_back(issue_now === 1'b1);
    if (issue_history.size() > 64) void'(issue_history.pop_front());
  end

  function automatic int issues_in_last(int clocks);
    int n = 0;
    for (int i = 0; i < clocks && i < issue_history.size(); i++) n += issue_history[issue_history.size() - 1 - i];
    return n;
  endfunction

`ifdef SP_DERIVATIVE
  `include "sp_probes.svh"
`else
  function automatic string inflight_detail();
    return $sformatf("issued=%0d", issues_in_last(D + 3));
  endfunction
`endif

  // ==========================================================================
  // Event probes
  // ==========================================================================
  // The first eCBUS character after a reset, and the writer's fill where
  // the link side stops after a lane error
  bit watch_ecbus = 1'b0;
  bit watch_stop  = 1'b0;

  always @(posedge link_clk) begin
    if (watch_ecbus && ecbus_valid === 1'b1) begin
      info($sformatf("ecbus_first %0d", link_cycle));
      watch_ecbus = 1'b0;
    end
  end

  always @(negedge dut.u_lb_wr.link_run) begin
    if (watch_stop) begin
      event_mark("lockloss", $sformatf("fill=%0d %s", dut.u_lb_wr.fill, inflight_detail()));
      info($sformatf("lockloss_fill %0d", dut.u_lb_wr.fill));
      watch_stop = 1'b0;
    end
  end

  // ==========================================================================
  // Bypass traffic
  // ==========================================================================
  // A fixed xorshift sequence, so that both runs see the same words
  logic [63:0] byp_state = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] byp_next();
    byp_state ^= byp_state << 13;
    byp_state ^= byp_state >> 7;
    byp_state ^= byp_state << 17;
    return byp_state;
  endfunction

  initial begin
    byp_in_data  = '0;
    byp_in_valid = 1'b0;
  end

  always @(negedge byp_clk) begin
    logic [63:0] a;
    logic [63:0] b;
    a = byp_next();
    b = byp_next();
    byp_in_valid <= a[63:57] < 7'd64;
    byp_in_data  <= {a[55:0], b};
  end

  // ==========================================================================
  // Formats
  // ==========================================================================
  tb_config_t cfg;

  function automatic tb_config_t small_format();
    tb_config_t c;
    c.island_enable = 1'b0;
    c.hsync_high    = 1'b1;
    c.vsync_high    = 1'b0;
    c.h_active      = 64;
    c.h_front       = 16;
    c.h_sync        = 16;
    c.h_back        = 48;
    c.v_active      = 4;
    c.v_front       = 1;
    c.v_sync        = 1;
    c.v_back        = 2;
    c.fill          = 24'h9C55A3;
    c.nominal       = 24'd7425000;
    c.set_point     = 8;
    c.kp_shift      = 0;
    c.ki_shift      = 15;
    c.settle        = 1;
    c.acq_lag       = 64;
    c.island_pos    = 4;
    c.island_max    = 2;
    return c;
  endfunction

  // 512 words a line, with a blanking long enough for the pointer that
  // goes back to the writer to catch up with the reader in every line
  function automatic tb_config_t wide_format();
    tb_config_t c = small_format();
    c.h_active  = 2048;
    c.h_back    = 1520;
    c.v_active  = 3;
    c.v_front   = 1;
    c.v_sync    = 1;
    c.v_back    = 1;
    c.set_point = 400;
    c.kp_shift  = 2;
    c.ki_shift  = 12;
    return c;
  endfunction

  // 1,024 words a line: two lines back to back fill the buffer while the
  // first is still read
  function automatic tb_config_t full_format();
    tb_config_t c = wide_format();
    c.h_active = 4096;
    c.h_back   = 400;
    c.v_active = 2;
    return c;
  endfunction

  function automatic longint line_period_ps(tb_config_t c);
    return longint'(h_total(c)) * PIX_PERIOD_PS / 4;
  endfunction

  // ==========================================================================
  // eCBUS writes
  // ==========================================================================
  task automatic write_registers(tb_config_t c, int first, int last);
    logic [7:0] data [$];
    for (int base = first; base <= last; base += 16) begin
      data.delete();
      for (int a = base; a <= last && a < base + 16; a++) data.push_back(register_byte(c, a));
      u_ecbus.burst(8'(base), data);
      u_ecbus.burst_gap(20);
    end
    u_ecbus.frames();
  endtask

  task automatic commit();
    u_ecbus.command(8'h00, 8'h01);
    u_ecbus.frames();
  endtask

  task automatic wait_ecbus_idle();
    while (!u_ecbus.idle()) @(posedge link_clk);
    repeat (4) @(posedge link_clk);
  endtask

  task automatic write_config(tb_config_t c);
    write_registers(c, 8'h01, 8'h21);
    commit();
    wait_ecbus_idle();
    event_mark("commit", $sformatf("fill %06h nominal %0d", c.fill, c.nominal));
    info($sformatf("fill %06h", c.fill));
  endtask

  // ==========================================================================
  // Link stream: lines and data-island packets
  // ==========================================================================
  localparam int PAT_FULL  = 0;   // packed: four pixels a link clock; 24-bit: ten characters a clock
  localparam int PAT_HALF  = 1;   // one SKP after each 24-bit pixel, two after each packed one
  localparam int PAT_GAPS  = 2;   // as PAT_FULL, with pace_skips SKP characters after words 20, 32, 44 and 56

  int next_serial = 1;
  int pace_skips  = 0;

  function automatic void push_header(logic [7:0] packet_type, logic [7:0] flags);
    u_link.push(CH_SOP);
    u_link.push({4'd0, packet_type});
    u_link.push({4'd0, flags});
    u_link.push({4'd0, crc8(packet_type, flags)});
  endfunction

  function automatic void push_pixel(int serial, int x, bit packed_pixel);
    logic [23:0] value = pixel_value(serial, x, packed_pixel);
    if (packed_pixel) begin
      u_link.push({4'd0, value[23:16]});
      u_link.push({4'd0, value[15:8]});
    end else begin
      u_link.push({4'd0, value[7:0]});
      u_link.push({4'd0, value[15:8]});
      u_link.push({4'd0, value[23:16]});
    end
  endfunction

  // One line in one packet. With break_at >= 0, sixty invalid code groups
  // follow pixel break_at, so that both lanes lose alignment in the line.
  function automatic void send_line(bit packed_pixel, int width, int line, int pattern, int break_at = -1);
    int serial = next_serial++;
    u_mon.register_line(serial, packed_pixel, 0, line, 0, width);
    push_header(packed_pixel ? 8'h02 : 8'h01, line == 0 ? 8'h03 : 8'h02);
    for (int x = 0; x < width; x++) begin
      push_pixel(serial, x, packed_pixel);
      if (x == break_at) begin
        repeat (60) u_link.push(12'h200);
        return;
      end
      if (pattern == PAT_HALF) begin
        u_link.push(CH_SKP);
        if (packed_pixel) u_link.push(CH_SKP);
      end else if ((pattern == PAT_FULL || pattern == PAT_GAPS) && packed_pixel && x % 4 == 3) begin
        u_link.push(CH_SKP);
        u_link.push(CH_SKP);
        if (pattern == PAT_GAPS && x / 4 >= 20 && x / 4 % 12 == 8) repeat (pace_skips) u_link.push(CH_SKP);
      end
    end
    u_link.push(CH_EOP);
  endfunction

  int island_sent = 0;

  function automatic void send_island();
    logic [7:0] bytes [31];
    logic [31:0] h;
    for (int i = 0; i < 31; i++) begin
      h = pixel_hash(1000 + island_sent, i);
      bytes[i] = h[7:0];
    end
    bytes[0] = 8'h80 | 8'(island_sent % 16);
    push_header(8'h03, 8'h00);
    for (int i = 0; i < 31; i++) begin
      u_link.push({4'd0, bytes[i]});
      u_mon.island_expect.push_back(bytes[i]);
    end
    u_link.push(CH_EOP);
    island_sent++;
  endfunction

  // ==========================================================================
  // Video source: one line per output line period
  // ==========================================================================
  localparam int LINE_NORMAL = 0;
  localparam int LINE_BREAK  = 1;   // lanes lose alignment after break_pixel
  localparam int LINE_BURST  = 2;   // this line and burst_lines - 1 more, back to back

  bit         src_on         = 1'b0;
  tb_config_t src_cfg;
  realtime    src_base;
  longint     src_count      = 0;
  int         src_pattern    = PAT_FULL;
  int         src_packed     = 1;    // 1 packed, 0 24-bit, 2 alternating by frame
  int         src_islands    = 0;    // one island packet after every n-th line
  int         src_plan [int];        // line count -> kind
  int         break_pixel    = 21;
  int         burst_lines    = 3;
  int         skip_count     = 0;

  task automatic source_start(tb_config_t c, realtime start);
    src_cfg   = c;
    src_base  = start;
    src_count = 0;
    src_on    = 1'b1;
    event_mark("source", $sformatf("line period %0d ps", line_period_ps(c)));
  endtask

  initial begin
    realtime due;
    int      line;
    int      frame;
    int      kind;
    bit      packed_pixel;
    forever begin
      @(posedge link_clk);
      if (!src_on) continue;
      due = src_base + real'(src_count * line_period_ps(src_cfg)) / 1000.0;
      if ($realtime < due) continue;
      line  = int'(src_count % v_total(src_cfg));
      frame = int'(src_count / v_total(src_cfg));
      kind  = src_plan.exists(int'(src_count)) ? src_plan[int'(src_count)] : LINE_NORMAL;
      packed_pixel = src_packed == 2 ? frame % 2 == 0 : src_packed == 1;
      if (line == 0) event_mark("frame", $sformatf("%0d", frame));
      if (skip_count > 0) begin
        skip_count--;
      end else if (line < src_cfg.v_active && kind == LINE_NORMAL) begin
        send_line(packed_pixel, src_cfg.h_active, line, src_pattern);
      end else if (kind == LINE_BREAK) begin
        event_mark("break", $sformatf("line %0d", line));
        watch_stop = 1'b1;
        send_line(packed_pixel, src_cfg.h_active, line, src_pattern, break_pixel);
      end else if (kind == LINE_BURST) begin
        event_mark("burst", $sformatf("%0d lines from line %0d", burst_lines, line));
        for (int n = 0; n < burst_lines; n++) send_line(packed_pixel, src_cfg.h_active, line + n, PAT_FULL);
        skip_count = burst_lines - 1;
      end
      if (src_islands > 0 && src_count % src_islands == 1) send_island();
      src_count++;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================
  initial begin
    link_rst_n = 1'b1;
    pix_rst_n  = 1'b1;
    byp_rst_n  = 1'b1;
    #1ns;
    link_rst_n = 1'b0;
    pix_rst_n  = 1'b0;
    byp_rst_n  = 1'b0;
  end

  task automatic release_resets();
    #200ns;
    @(negedge byp_clk) byp_rst_n = 1'b1;
    @(negedge link_clk) link_rst_n = 1'b1;
    @(negedge pix_clk) pix_rst_n = 1'b1;
    event_mark("released");
    repeat (20) @(posedge link_clk);
    u_link.am_request = 1'b1;
    repeat (60) @(posedge link_clk);
  endtask

  // The pulse starts 1 ns after a falling edge, so one of 1 ns holds no
  // rising edge of link_clk. A link reset may be of any length, and the
  // synchronizer still holds the domain for two edges.
  task automatic link_pulse(realtime length, string name);
    @(negedge link_clk);
    #1ns;
    event_mark({name, "_link_assert"}, inflight_detail());
    info($sformatf("%s issues_in_last_%0d %0d", name, D + 3, issues_in_last(D + 3)));
    link_rst_n = 1'b0;
    #(length);
    link_rst_n = 1'b1;
    event_mark({name, "_link_release"});
  endtask

  task automatic pixel_pulse(realtime length, string name);
    event_mark({name, "_pix_assert"}, inflight_detail());
    info($sformatf("%s issues_in_last_%0d %0d", name, D + 3, issues_in_last(D + 3)));
    pix_rst_n = 1'b0;
    #(length);
    pix_rst_n = 1'b1;
    event_mark({name, "_pix_release"});
  endtask

  // ==========================================================================
  // Common bring-up
  // ==========================================================================
  task automatic bring_up(tb_config_t c, int pattern, int packed_mode);
    cfg = c;
    u_mon.set_config(c);
    u_mon.lenient   = 1'b1;
    u_mon.allow_cut = 1'b1;
    release_resets();
    write_config(c);
    src_pattern = pattern;
    src_packed  = packed_mode;
    source_start(c, $realtime + real'(c.settle * 256 + 80) * real'(PIX_PERIOD_PS) / 1000.0);
  endtask

  task automatic wait_until(realtime t);
    if ($realtime < t) #(t - $realtime);
  endtask

  // time of the given line count of the source, plus an offset
  function automatic realtime line_time(longint count, realtime offset);
    return src_base + real'(count * line_period_ps(src_cfg)) / 1000.0 + offset;
  endfunction

  // ==========================================================================
  // Settings of the scenarios that place an event in a line
  // ==========================================================================
  int link_reset_offset_ns  = 120;
  int pixel_reset_offset_ns = -240;
  int short_reset_offset_ns = -160;
  int near_full_lag         = 900;
  int short_reset_lag       = 0;
  int lockloss_lag          = 850;
  int lockloss_pixel        = 1800;
  int odd_break_pixel       = 33;
  int round_trip_skips      = 150;
  int round_trip_lag        = 120;

  initial begin
    void'($value$plusargs("link_reset_offset_ns=%d", link_reset_offset_ns));
    void'($value$plusargs("pixel_reset_offset_ns=%d", pixel_reset_offset_ns));
    void'($value$plusargs("short_reset_offset_ns=%d", short_reset_offset_ns));
    void'($value$plusargs("near_full_lag=%d", near_full_lag));
    void'($value$plusargs("short_reset_lag=%d", short_reset_lag));
    void'($value$plusargs("lockloss_lag=%d", lockloss_lag));
    void'($value$plusargs("lockloss_pixel=%d", lockloss_pixel));
    void'($value$plusargs("odd_break_pixel=%d", odd_break_pixel));
    void'($value$plusargs("round_trip_skips=%d", round_trip_skips));
    void'($value$plusargs("round_trip_lag=%d", round_trip_lag));
  end

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  realtime stop_at;

  task automatic run_workload();
    tb_config_t next;
    cfg = small_format();
    cfg.island_enable = 1'b1;
    cfg.h_back        = 112;
    src_islands       = 3;
    bring_up(cfg, PAT_FULL, 2);
    // eCBUS traffic that writes the values the registers already hold
    for (int n = 0; n < 6; n++) begin
      wait_until(line_time(12 + 14 * n, 0));
      write_registers(cfg, 8'h12, 8'h14);
      u_ecbus.command(8'h18, register_byte(cfg, 8'h18));
      u_ecbus.frames();
    end
    // a new fill colour, taken at the end of an output frame
    next = cfg;
    next.fill = 24'h3A6C1E;
    write_registers(next, 8'h12, 8'h14);
    commit();
    wait_ecbus_idle();
    cfg = next;
    u_mon.set_config(next);
    event_mark("commit", $sformatf("fill %06h", next.fill));
    info($sformatf("fill %06h", next.fill));
    stop_at = line_time(130, 0);
  endtask

  task automatic run_link_reset();
    tb_config_t next;
    cfg = small_format();
    bring_up(cfg, PAT_FULL, 1);
    // mid-way through the reading of an output line
    wait_until(line_time(26, link_reset_offset_ns * 1ns));
    link_pulse(1ns, "reset");
    // the eCBUS frame whose slot 0 is in the first clock after the reset ends
    next = cfg;
    next.nominal = cfg.nominal + 24'd50;
    @(posedge link_clk);
    @(posedge link_clk);
    event_mark("reset_link_end");
    watch_ecbus = 1'b1;
    write_registers(next, 8'h01, 8'h21);
    commit();
    u_link.am_request = 1'b1;
    wait_ecbus_idle();
    event_mark("commit", $sformatf("fill %06h nominal %0d", next.fill, next.nominal));
    stop_at = line_time(80, 0);
  endtask

  task automatic run_pixel_reset();
    cfg = small_format();
    bring_up(cfg, PAT_HALF, 1);
    // while the writer is inside an input line and the reader inside an output line
    wait_until(line_time(26, pixel_reset_offset_ns * 1ns));
    pixel_pulse(1ns, "reset");
    stop_at = line_time(80, 0);
  endtask

  task automatic run_lag0();
    cfg = small_format();
    cfg.acq_lag   = 0;
    cfg.set_point = 0;
    bring_up(cfg, PAT_HALF, 2);
    stop_at = line_time(64, 0);
  endtask

  task automatic run_near_full();
    cfg = full_format();
    cfg.acq_lag = near_full_lag;
    src_plan[v_total(cfg) + 0] = LINE_BURST;
    burst_lines = 2;
    bring_up(cfg, PAT_FULL, 1);
    stop_at = line_time(3 * v_total(cfg), 0);
  endtask

  task automatic run_odd_lines();
    cfg = small_format();
    cfg.h_back  = 50;
    cfg.acq_lag = 64;
    // lock lost after an odd number of words, so every later line starts odd
    break_pixel = odd_break_pixel;
    src_plan[10] = LINE_BREAK;
    bring_up(cfg, PAT_HALF, 2);
    wait_until(line_time(12, 0));
    u_link.am_request = 1'b1;
    stop_at = line_time(90, 0);
  endtask

  task automatic run_lockloss_400();
    cfg = wide_format();
    cfg.acq_lag = lockloss_lag;
    break_pixel = lockloss_pixel;
    src_plan[v_total(cfg) + 1] = LINE_BREAK;
    bring_up(cfg, PAT_FULL, 1);
    wait_until(line_time(v_total(cfg) + 2, 0));
    u_link.am_request = 1'b1;
    stop_at = line_time(4 * v_total(cfg), 0);
  endtask

  task automatic run_short_reset_inflight();
    cfg = small_format();
    cfg.acq_lag = short_reset_lag;
    bring_up(cfg, PAT_HALF, 1);
    wait_until(line_time(26, short_reset_offset_ns * 1ns));
    link_pulse(20ns, "reset");
    repeat (12) @(posedge link_clk);
    u_link.am_request = 1'b1;
    stop_at = line_time(80, 0);
  endtask

  task automatic run_round_trip();
    cfg = small_format();
    cfg.h_active = 256;
    cfg.h_back   = 200;
    cfg.acq_lag  = round_trip_lag;
    // Lines written at full speed with four pauses after even words, of
    // 15 to 19 link clocks, a new length in every line, around the port
    // engine's hold time: the word is written alone with its mask, and a
    // partner that comes a clock later follows at once. The reader, some
    // words behind, keeps sending requests through each pause.
    bring_up(cfg, PAT_GAPS, 1);
    for (int line = 0; line < 60; line++) begin
      pace_skips = round_trip_skips + 10 * (line % 5);
      wait_until(line_time(line + 1, -100ns));
    end
    stop_at = line_time(62, 0);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    #0;
    fork
      begin
        #(2ms);
        $fdisplay(trace_file, "ABORT watchdog");
        $fclose(trace_file);
        $fatal(1, "sp_compare_tb: watchdog in %s", scenario);
      end
    join_none
    case (scenario)
      "workload":             run_workload();
      "link_reset":           run_link_reset();
      "pixel_reset":          run_pixel_reset();
      "lag0":                 run_lag0();
      "near_full":            run_near_full();
      "odd_lines":            run_odd_lines();
      "lockloss_400":         run_lockloss_400();
      "short_reset_inflight": run_short_reset_inflight();
      "round_trip":           run_round_trip();
      default: begin
        $fdisplay(trace_file, "ABORT no scenario %s", scenario);
        $fclose(trace_file);
        $fatal(1, "sp_compare_tb: no scenario %s", scenario);
      end
    endcase
    wait_until(stop_at);
    info($sformatf("monitor whole %0d fill %0d cut %0d lines %0d packets %0d errors %0d", u_mon.good_lines,
                   u_mon.fill_lines, u_mon.cut_lines, u_mon.video_lines, u_mon.packets_ok, u_mon.errors));
`ifdef SP_DERIVATIVE
    info($sformatf("blocked lone_even %0d lone_odd %0d pair %0d both %0d", blocked[1], blocked[2], blocked[3],
                   blocked_both));
    info($sformatf("writes lone_even %0d lone_odd %0d pair %0d", writes[1], writes[2], writes[3]));
`endif
    $fdisplay(trace_file, "END %0d %0d %0d", link_cycle, pix_cycle, byp_cycle);
    $fclose(trace_file);
    $display("sp_compare_tb: %s done at %0t, %0d pixel clocks", scenario, $realtime, pix_cycle);
    $finish;
  end

endmodule
