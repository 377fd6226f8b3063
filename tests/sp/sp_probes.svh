// ============================================================================
// sp_probes.svh : probes of the derivative's line-buffer crossing
// ============================================================================

  // ==========================================================================
  // Words in flight
  // ==========================================================================
  function automatic string inflight_detail();
    int request_count;
    int return_count;
    int pipeline_count;
    request_count  = 5'(dut.u_lb_req.write_pointer - dut.u_lb_req.read_pointer);
    return_count   = 5'(dut.u_lb_ret.write_pointer - dut.u_lb_ret.read_pointer);
    pipeline_count = $countones(dut.u_lb_take.stage_valid);
    return $sformatf("request=%0d return=%0d pipeline=%0d hold=%0d pend=%0d port=%0d", request_count, return_count,
                     pipeline_count, dut.u_lb_port.hold_valid, dut.u_lb_port.pend_valid,
                     dut.u_lb_port.read_valid + dut.u_lb_port.out_valid);
  endfunction

  // ==========================================================================
  // Round trip
  // ==========================================================================
  // Issue of each word to the pixel clock whose edge shows it in the return
  // FIFO's synchronized write pointer. Words return in issue order, and a
  // reset of either side empties the crossing, so the queue starts again.
  longint issue_queue [$];
  int     arrived_seen = 0;

  function automatic int gray_to_binary(logic [4:0] gray);
    logic [4:0] binary;
    for (int b = 0; b < 5; b++) binary[b] = ^(gray >> b);
    return binary;
  endfunction

  always @(negedge pix_clk) begin
    int arrived;
    int count;
    longint issued;
    if (dut.lb_pix_reset_n !== 1'b1 || dut.lb_link_reset_n !== 1'b1) begin
      issue_queue.delete();
      arrived_seen = 0;
    end else begin
      arrived = gray_to_binary(dut.u_lb_ret.write_gray_sync);
      count   = 5'(arrived - arrived_seen);
      arrived_seen = arrived;
      repeat (count) begin
        if (issue_queue.size() == 0) begin
          info($sformatf("orphan %0d", pix_cycle));
        end else begin
          issued = issue_queue.pop_front();
          $fdisplay(trace_file, "R %0d %0d %0d", issued, pix_cycle, pix_cycle - issued);
        end
      end
      if (dut.u_lb_take.stage_valid[$left(dut.u_lb_take.stage_valid)] === 1'b1 && dut.u_lb_take.return_empty === 1'b1)
        info($sformatf("late %0d", pix_cycle + 1));
      if (dut.u_lb_take.request_push === 1'b1) issue_queue.push_back(pix_cycle + 1);
    end
  end

  // ==========================================================================
  // Port engine after its reset
  // ==========================================================================
  logic port_reset_seen = 1'b1;

  always @(posedge link_clk) begin
    if (port_reset_seen === 1'b0 && dut.lb_link_reset_n === 1'b1)
      info($sformatf("port_first_clock %0d word %b request %b", link_cycle, dut.u_lb_port.word_valid,
                     !dut.u_lb_port.request_empty));
    port_reset_seen <= dut.lb_link_reset_n;
  end

  // ==========================================================================
  // Requests held back by a write
  // ==========================================================================
  // Requests that wait at the port while a pending write takes the macro,
  // by the write's mask: 1 a lone even word, 2 a lone odd word, 3 a pair.
  // A request held by a lone even word's write and then by its partner's
  // counts once more as both.
  int         blocked [4]  = '{0, 0, 0, 0};
  int         blocked_both = 0;
  logic [1:0] blocked_last = 2'd0;

  always @(posedge link_clk) begin
    if (dut.lb_link_reset_n === 1'b1 && dut.u_lb_port.request_empty === 1'b0 && dut.u_lb_port.room === 1'b1
        && dut.u_lb_port.pend_valid === 1'b1 && dut.u_lb_port.serve === 1'b0) begin
      blocked[dut.u_lb_port.pend_mask]++;
      if (blocked_last == 2'd1 && dut.u_lb_port.pend_mask == 2'd2) blocked_both++;
      blocked_last = dut.u_lb_port.pend_mask;
    end else begin
      blocked_last = 2'd0;
    end
  end

  // macro writes by mask, over the run
  int writes [4] = '{0, 0, 0, 0};

  always @(posedge link_clk) begin
    if (dut.lb_link_reset_n === 1'b1 && dut.u_lb_port.pend_valid === 1'b1) writes[dut.u_lb_port.pend_mask]++;
  end
