// ============================================================================
// mhb_cfg_sync.sv : configuration transfer from link to pixel domain
// ============================================================================

module mhb_cfg_sync (
  input  logic             link_clk,
  input  logic             link_rst_n,
  input  logic             pix_clk,
  input  logic             pix_rst_n,
  input  logic             scan_enable,
  input  mhb_pkg::config_t config_in,
  input  logic             commit,
  input  logic             pix_running,
  input  logic             apply_allowed,
  output mhb_pkg::config_t shadow,
  output logic             shadow_valid,
  output logic             shadow_applied
);

  import mhb_pkg::*;

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // ==========================================================================
  // Link side
  // ==========================================================================
  logic    hold_valid;
  logic    commit_pending;
  logic    resend_pending;
  logic    running_last;
  logic    resend;
  logic    link_idle;
  logic    start;
  logic    start_copy;
  logic    queue_copy;
  logic    hold_clk;
  logic    queued_clk;
  config_t hold;
  config_t queued;

  assign link_idle  = !request && !acknowledge_sync;
  assign resend     = pix_running && !running_last && hold_valid;
  assign start_copy = link_idle && (commit || commit_pending);
  assign queue_copy = !link_idle && commit;
  assign start      = start_copy || (link_idle && (resend || resend_pending));

  always_ff @(posedge link_clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      running_last   <= 1'b0;
      hold_valid     <= 1'b0;
      commit_pending <= 1'b0;
      resend_pending <= 1'b0;
      request        <= 1'b0;
    end else begin
      running_last <= pix_running;

      if (commit) begin
        hold_valid <= 1'b1;
      end

      if (start) begin
        commit_pending <= 1'b0;
      end else if (commit) begin
        commit_pending <= 1'b1;
      end

      if (start) begin
        resend_pending <= 1'b0;
      end else if (resend) begin
        resend_pending <= 1'b1;
      end

      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // queued copy, no reset
  // A commit made while a transfer is open copies the registers here at
  // once, because hold must stay stable until the acknowledge. A later
  // commit in the same wait replaces the copy, and the copy goes to hold
  // when the link side is idle again.
  mhb_clock_gate u_queued_gate (
    .clk         (link_clk),
    .enable      (queue_copy),
    .scan_enable (scan_enable),
    .gated_clk   (queued_clk)
  );

  always_ff @(posedge queued_clk) begin
    queued <= config_in;
  end

  // hold register, no reset
  mhb_clock_gate u_hold_gate (
    .clk         (link_clk),
    .enable      (start_copy),
    .scan_enable (scan_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= commit ? config_in : queued;
  end

  // Resets to 1, so that after a link reset the link side stays busy until
  // it has seen the pixel side's real acknowledge.
  mhb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (link_clk),
    .rst_n    (link_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Pixel side
  // ==========================================================================
  logic take;
  logic shadow_clk;
  logic request_sync_rst_n;

  // request synchronizer, also cleared by a link reset
  // A request open at a link reset may already sit in this synchronizer,
  // and must be neither taken nor left to meet a new write of hold. The
  // link reset's release needs no synchronizing here: the request is 0
  // then, the same as the reset value.
  assign request_sync_rst_n = pix_rst_n && link_rst_n;

  mhb_sync #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk      (pix_clk),
    .rst_n    (request_sync_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign take = request_sync && !acknowledge && (apply_allowed || !shadow_valid);

  always_ff @(posedge pix_clk or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      acknowledge    <= 1'b0;
      shadow_valid   <= 1'b0;
      shadow_applied <= 1'b0;
    end else begin
      shadow_applied <= take;

      if (take) begin
        shadow_valid <= 1'b1;
      end

      if (take) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // shadow register, no reset
  // hold is stable whenever request_sync can be 1, so this crossing is
  // qualified by the synchronized request.
  mhb_clock_gate u_shadow_gate (
    .clk         (pix_clk),
    .enable      (take),
    .scan_enable (scan_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= hold;
  end

endmodule
