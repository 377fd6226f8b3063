// ============================================================================
// mhb_core.sv : MHL-to-HDMI bridge core, top level
// ============================================================================

module mhb_core (
  // clocks and resets
  input  logic          link_clk,
  input  logic          pix_clk,
  input  logic          byp_clk,
  input  logic          link_rst_n,
  input  logic          pix_rst_n,
  input  logic          byp_rst_n,

  // link lanes
  input  logic [49:0]   lane0_word,
  input  logic [49:0]   lane1_word,

  // eCBUS
  input  logic [7:0]    ecbus_data,
  input  logic          ecbus_k,
  input  logic          ecbus_valid,

  // bypass bus
  input  logic [119:0]  byp_in_data,
  input  logic          byp_in_valid,
  output logic [119:0]  byp_out_data,
  output logic          byp_out_valid,

  // TMDS characters
  output logic [39:0]   tmds_ch0,
  output logic [39:0]   tmds_ch1,
  output logic [39:0]   tmds_ch2,

  // PLL frequency word
  output logic [23:0]   pll_freq_word,
  output logic          pll_freq_toggle,

  // test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  import mhb_pkg::*;

  localparam int DESKEW_DEPTH = 24;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic link_reset_n;
  logic pix_reset_n;
  logic byp_reset_n;

  mhb_reset_sync u_link_reset_sync (
    .clk         (link_clk),
    .reset_in_n  (link_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (link_reset_n)
  );

  mhb_reset_sync u_pix_reset_sync (
    .clk         (pix_clk),
    .reset_in_n  (pix_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (pix_reset_n)
  );

  mhb_reset_sync u_byp_reset_sync (
    .clk         (byp_clk),
    .reset_in_n  (byp_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (byp_reset_n)
  );

  // ==========================================================================
  // Link domain: lane receivers and deskew
  // ==========================================================================
  logic [39:0] lane0_data;
  logic [4:0]  lane0_k;
  logic [4:0]  lane0_error;
  logic        lane0_aligned;
  logic [39:0] lane1_data;
  logic [4:0]  lane1_k;
  logic [4:0]  lane1_error;
  logic        lane1_aligned;

  mhb_lane_rx u_lane_rx0 (
    .clk         (link_clk),
    .rst_n       (link_reset_n),
    .scan_enable (scan_en),
    .lane_word   (lane0_word),
    .char_data   (lane0_data),
    .char_k      (lane0_k),
    .char_error  (lane0_error),
    .aligned     (lane0_aligned)
  );

  mhb_lane_rx u_lane_rx1 (
    .clk         (link_clk),
    .rst_n       (link_reset_n),
    .scan_enable (scan_en),
    .lane_word   (lane1_word),
    .char_data   (lane1_data),
    .char_k      (lane1_k),
    .char_error  (lane1_error),
    .aligned     (lane1_aligned)
  );

  logic [79:0] link_data;
  logic [9:0]  link_k;
  logic [9:0]  link_error;
  logic        link_valid;

  mhb_deskew #(
    .DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk           (link_clk),
    .rst_n         (link_reset_n),
    .scan_enable   (scan_en),
    .lane0_data    (lane0_data),
    .lane0_k       (lane0_k),
    .lane0_error   (lane0_error),
    .lane0_aligned (lane0_aligned),
    .lane1_data    (lane1_data),
    .lane1_k       (lane1_k),
    .lane1_error   (lane1_error),
    .lane1_aligned (lane1_aligned),
    .link_data     (link_data),
    .link_k        (link_k),
    .link_error    (link_error),
    .link_valid    (link_valid)
  );

  // ==========================================================================
  // Link domain: link layer and line-buffer writer
  // ==========================================================================
  logic [95:0] video_word;
  logic        video_word_valid;
  logic        video_word_first;
  logic        video_word_frame;
  logic        link_accept;

  logic        pkt_write_enable;
  logic [8:0]  pkt_write_address;
  logic [31:0] pkt_write_data;
  logic [6:0]  pkt_wptr_gray;
  logic [6:0]  pkt_rptr_gray;
  logic        pkt_rebase;
  logic        pkt_rebase_ack;
  logic        pix_running;

  mhb_link_rx u_link_rx (
    .clk               (link_clk),
    .rst_n             (link_reset_n),
    .scan_enable       (scan_en),
    .link_data         (link_data),
    .link_k            (link_k),
    .link_error        (link_error),
    .link_valid        (link_valid),
    .accept            (link_accept),
    .pix_running       (pix_running),
    .video_word        (video_word),
    .video_word_valid  (video_word_valid),
    .video_word_first  (video_word_first),
    .video_word_frame  (video_word_frame),
    .pkt_write_enable  (pkt_write_enable),
    .pkt_write_address (pkt_write_address),
    .pkt_write_data    (pkt_write_data),
    .pkt_wptr_gray     (pkt_wptr_gray),
    .pkt_rebase        (pkt_rebase),
    .pkt_rebase_ack    (pkt_rebase_ack),
    .pkt_rptr_gray     (pkt_rptr_gray)
  );

  logic [5:0]  lb_write_enable;
  logic [8:0]  lb_write_address;
  logic [95:0] lb_write_data;
  logic [10:0] lb_wptr_gray;
  logic [10:0] lb_rptr_gray;
  logic [10:0] marker_pointer;
  logic        line_toggle;
  logic        frame_toggle;
  logic        link_run;
  logic        link_run_echo;
  logic        pix_ready;

  mhb_lb_wr u_lb_wr (
    .clk              (link_clk),
    .rst_n            (link_reset_n),
    .scan_enable      (scan_en),
    .link_valid       (link_valid),
    .pkt_rebase       (pkt_rebase),
    .video_word       (video_word),
    .video_word_valid (video_word_valid),
    .video_word_first (video_word_first),
    .video_word_frame (video_word_frame),
    .write_enable     (lb_write_enable),
    .write_address    (lb_write_address),
    .write_data       (lb_write_data),
    .wptr_gray        (lb_wptr_gray),
    .rptr_gray        (lb_rptr_gray),
    .marker_pointer   (marker_pointer),
    .line_toggle      (line_toggle),
    .frame_toggle     (frame_toggle),
    .link_run         (link_run),
    .link_run_echo    (link_run_echo),
    .pix_ready        (pix_ready),
    .pix_running      (pix_running),
    .accept           (link_accept)
  );

  // ==========================================================================
  // Link domain: eCBUS, registers and configuration transfer
  // ==========================================================================
  logic       reg_write_enable;
  logic [7:0] reg_write_address;
  logic [7:0] reg_write_data;
  config_t    link_config;
  logic       commit;

  mhb_ecbus u_ecbus (
    .clk           (link_clk),
    .rst_n         (link_reset_n),
    .scan_enable   (scan_en),
    .ecbus_data    (ecbus_data),
    .ecbus_k       (ecbus_k),
    .ecbus_valid   (ecbus_valid),
    .write_enable  (reg_write_enable),
    .write_address (reg_write_address),
    .write_data    (reg_write_data)
  );

  mhb_regs u_regs (
    .clk           (link_clk),
    .rst_n         (link_reset_n),
    .scan_enable   (scan_en),
    .write_enable  (reg_write_enable),
    .write_address (reg_write_address),
    .write_data    (reg_write_data),
    .config_out    (link_config),
    .commit        (commit)
  );

  config_t pix_config;
  logic    pix_config_valid;
  logic    pix_config_applied;
  logic    apply_allowed;

  mhb_cfg_sync u_cfg_sync (
    .link_clk       (link_clk),
    .link_rst_n     (link_reset_n),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_reset_n),
    .scan_enable    (scan_en),
    .config_in      (link_config),
    .commit         (commit),
    .pix_running    (pix_running),
    .apply_allowed  (apply_allowed),
    .shadow         (pix_config),
    .shadow_valid   (pix_config_valid),
    .shadow_applied (pix_config_applied)
  );

  // ==========================================================================
  // Line buffer and packet buffer
  // ==========================================================================
  // macro k holds slice k mod 3 of bank k div 3
  logic [5:0]  lb_read_enable;
  logic [8:0]  lb_read_address [6];
  logic [31:0] lb_read_data    [6];

  mhb_sram_2p u_lb_mem_0 (
    .write_clk     (link_clk),
    .write_enable  (lb_write_enable[0]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data[31:0]),
    .read_clk      (pix_clk),
    .read_enable   (lb_read_enable[0]),
    .read_address  (lb_read_address[0]),
    .read_data     (lb_read_data[0])
  );

  mhb_sram_2p u_lb_mem_1 (
    .write_clk     (link_clk),
    .write_enable  (lb_write_enable[1]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data[63:32]),
    .read_clk      (pix_clk),
    .read_enable   (lb_read_enable[1]),
    .read_address  (lb_read_address[1]),
    .read_data     (lb_read_data[1])
  );

  mhb_sram_2p u_lb_mem_2 (
    .write_clk     (link_clk),
    .write_enable  (lb_write_enable[2]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data[95:64]),
    .read_clk      (pix_clk),
    .read_enable   (lb_read_enable[2]),
    .read_address  (lb_read_address[2]),
    .read_data     (lb_read_data[2])
  );

  mhb_sram_2p u_lb_mem_3 (
    .write_clk     (link_clk),
    .write_enable  (lb_write_enable[3]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data[31:0]),
    .read_clk      (pix_clk),
    .read_enable   (lb_read_enable[3]),
    .read_address  (lb_read_address[3]),
    .read_data     (lb_read_data[3])
  );

  mhb_sram_2p u_lb_mem_4 (
    .write_clk     (link_clk),
    .write_enable  (lb_write_enable[4]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data[63:32]),
    .read_clk      (pix_clk),
    .read_enable   (lb_read_enable[4]),
    .read_address  (lb_read_address[4]),
    .read_data     (lb_read_data[4])
  );

  mhb_sram_2p u_lb_mem_5 (
    .write_clk     (link_clk),
    .write_enable  (lb_write_enable[5]),
    .write_address (lb_write_address),
    .write_data    (lb_write_data[95:64]),
    .read_clk      (pix_clk),
    .read_enable   (lb_read_enable[5]),
    .read_address  (lb_read_address[5]),
    .read_data     (lb_read_data[5])
  );

  logic        pkt_read_enable;
  logic [8:0]  pkt_read_address;
  logic [31:0] pkt_read_data;

  mhb_sram_2p u_pkt_mem (
    .write_clk     (link_clk),
    .write_enable  (pkt_write_enable),
    .write_address (pkt_write_address),
    .write_data    (pkt_write_data),
    .read_clk      (pix_clk),
    .read_enable   (pkt_read_enable),
    .read_address  (pkt_read_address),
    .read_data     (pkt_read_data)
  );

  // ==========================================================================
  // Pixel domain
  // ==========================================================================
  logic        pix_link_running;
  logic        pix_frame_marker;
  logic        pix_locked;
  logic        pix_settled;
  logic        pix_line_tick;
  logic        pix_line_start;
  logic        pix_line_phase;
  logic [95:0] pix_word;
  logic        pix_word_ok;
  logic        pix_word_first;
  logic        pix_word_phase;
  logic [10:0] pix_fill;
  logic        pix_fill_valid;
  logic [1:0]  pix_island_ready;
  logic        pix_island_start;
  logic        pix_island_stop;
  logic        pix_island_align;
  logic [1:0]  pix_island_count;
  logic [3:0]  pix_island_sync;
  logic [11:0] pix_char_kind;
  logic [7:0]  pix_char_ctrl   [3];
  logic [31:0] pix_char_data   [3];
  logic [15:0] pix_char_terc   [3];

  mhb_lb_rd u_lb_rd (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_enable    (scan_en),
    .wptr_gray      (lb_wptr_gray),
    .marker_pointer (marker_pointer),
    .line_toggle    (line_toggle),
    .frame_toggle   (frame_toggle),
    .link_run       (link_run),
    .rptr_gray      (lb_rptr_gray),
    .link_run_echo  (link_run_echo),
    .pix_ready      (pix_ready),
    .link_running   (pix_link_running),
    .frame_marker   (pix_frame_marker),
    .line_words     (pix_config.h_active[12:2]),
    .locked         (pix_locked),
    .line_start     (pix_line_start),
    .line_phase     (pix_line_phase),
    .read_enable    (lb_read_enable),
    .read_address   (lb_read_address),
    .read_data      (lb_read_data),
    .word           (pix_word),
    .word_ok        (pix_word_ok),
    .word_first     (pix_word_first),
    .word_phase     (pix_word_phase),
    .fill           (pix_fill),
    .fill_valid     (pix_fill_valid)
  );

  mhb_timing u_timing (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .scan_enable     (scan_en),
    .config_valid    (pix_config_valid),
    .config_applied  (pix_config_applied),
    .hsync_positive  (pix_config.hsync_positive),
    .vsync_positive  (pix_config.vsync_positive),
    .h_active        (pix_config.h_active),
    .h_front         (pix_config.h_front),
    .h_sync          (pix_config.h_sync),
    .h_back          (pix_config.h_back),
    .v_active        (pix_config.v_active),
    .v_front         (pix_config.v_front),
    .v_sync          (pix_config.v_sync),
    .v_back          (pix_config.v_back),
    .acq_lag         (pix_config.acq_lag),
    .island_position (pix_config.island_position),
    .apply_allowed   (apply_allowed),
    .settled         (pix_settled),
    .link_running    (pix_link_running),
    .frame_marker    (pix_frame_marker),
    .locked          (pix_locked),
    .line_tick       (pix_line_tick),
    .line_start      (pix_line_start),
    .line_phase      (pix_line_phase),
    .island_ready    (pix_island_ready),
    .island_start    (pix_island_start),
    .island_stop     (pix_island_stop),
    .island_align    (pix_island_align),
    .island_count    (pix_island_count),
    .island_sync     (pix_island_sync),
    .char_kind       (pix_char_kind),
    .char_ctrl0      (pix_char_ctrl[0]),
    .char_ctrl1      (pix_char_ctrl[1]),
    .char_ctrl2      (pix_char_ctrl[2])
  );

  mhb_island u_island (
    .clk            (pix_clk),
    .rst_n          (pix_reset_n),
    .scan_enable    (scan_en),
    .pkt_wptr_gray  (pkt_wptr_gray),
    .pkt_rptr_gray  (pkt_rptr_gray),
    .pkt_rebase     (pkt_rebase),
    .pkt_rebase_ack (pkt_rebase_ack),
    .link_running   (pix_link_running),
    .island_enable  (pix_config.island_enable),
    .island_max     (pix_config.island_max),
    .island_ready   (pix_island_ready),
    .island_start   (pix_island_start),
    .island_stop    (pix_island_stop),
    .island_align   (pix_island_align),
    .island_count   (pix_island_count),
    .island_sync    (pix_island_sync),
    .read_enable    (pkt_read_enable),
    .read_address   (pkt_read_address),
    .read_data      (pkt_read_data),
    .char_terc0     (pix_char_terc[0]),
    .char_terc1     (pix_char_terc[1]),
    .char_terc2     (pix_char_terc[2])
  );

  mhb_video u_video (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .scan_enable (scan_en),
    .word        (pix_word),
    .word_ok     (pix_word_ok),
    .word_first  (pix_word_first),
    .word_phase  (pix_word_phase),
    .fill_color  (pix_config.fill_color),
    .char_data0  (pix_char_data[0]),
    .char_data1  (pix_char_data[1]),
    .char_data2  (pix_char_data[2])
  );

  // encoders, three clocks from their inputs to the TMDS ports
  mhb_tmds_enc #(
    .CHANNEL (0)
  ) u_tmds_enc0 (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .scan_enable (scan_en),
    .char_kind   (pix_char_kind),
    .char_data   (pix_char_data[0]),
    .char_ctrl   (pix_char_ctrl[0]),
    .char_terc   (pix_char_terc[0]),
    .tmds_out    (tmds_ch0)
  );

  mhb_tmds_enc #(
    .CHANNEL (1)
  ) u_tmds_enc1 (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .scan_enable (scan_en),
    .char_kind   (pix_char_kind),
    .char_data   (pix_char_data[1]),
    .char_ctrl   (pix_char_ctrl[1]),
    .char_terc   (pix_char_terc[1]),
    .tmds_out    (tmds_ch1)
  );

  mhb_tmds_enc #(
    .CHANNEL (2)
  ) u_tmds_enc2 (
    .clk         (pix_clk),
    .rst_n       (pix_reset_n),
    .scan_enable (scan_en),
    .char_kind   (pix_char_kind),
    .char_data   (pix_char_data[2]),
    .char_ctrl   (pix_char_ctrl[2]),
    .char_terc   (pix_char_terc[2]),
    .tmds_out    (tmds_ch2)
  );

  mhb_freq_loop u_freq_loop (
    .clk             (pix_clk),
    .rst_n           (pix_reset_n),
    .scan_enable     (scan_en),
    .nominal_word    (pix_config.pll_nominal),
    .kp_shift        (pix_config.kp_shift),
    .ki_shift        (pix_config.ki_shift),
    .set_point       (pix_config.set_point),
    .settle_time     (pix_config.settle_time),
    .load            (pix_config_applied),
    .locked          (pix_locked),
    .line_tick       (pix_line_tick),
    .fill_valid      (pix_fill_valid),
    .fill            (pix_fill),
    .settled         (pix_settled),
    .pll_freq_word   (pll_freq_word),
    .pll_freq_toggle (pll_freq_toggle)
  );

  // ==========================================================================
  // Bypass pipeline
  // ==========================================================================
  mhb_bypass u_bypass (
    .clk         (byp_clk),
    .rst_n       (byp_reset_n),
    .scan_enable (scan_en),
    .in_data     (byp_in_data),
    .in_valid    (byp_in_valid),
    .out_data    (byp_out_data),
    .out_valid   (byp_out_valid)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
