// ============================================================================
// mhb_sp_checker.sv : assertions on the derivative's line buffer
// ============================================================================

`timescale 1ns/1ps

// Instance of mhb_core that the checker observes
`ifndef SP_CHECK_DUT
`define SP_CHECK_DUT sp_compare_tb.dut
`endif

module mhb_sp_checker #(
  parameter int DELAY        = 13,
  parameter int DEPTH        = 16,
  parameter int REPORT_LIMIT = 5
);

  localparam int LAST = DELAY - 1;

  // ==========================================================================
  // Assertions and their counts
  // ==========================================================================
  typedef enum int {
    GRAY_REQ_WRITE,
    GRAY_REQ_READ,
    GRAY_RET_WRITE,
    GRAY_RET_READ,
    GRAY_RPTR,
    GRAY_WPTR,
    REQ_OVERFLOW,
    RET_OVERFLOW,
    REQ_POP_EMPTY,
    RET_POP_EMPTY,
    TAKE_LATE,
    WRITE_OUTSTANDING,
    SERVED_KEPT,
    SERVED_MACRO,
    SERVED_HOLD,
    SERVED_ORDER,
    RELEASE_READ,
    RELEASE_OLDEST,
    TAKE_DATA,
    CHECKS
  } check_t;

  string names [CHECKS] = '{
    "gray_req_write", "gray_req_read", "gray_ret_write", "gray_ret_read", "gray_rptr", "gray_wptr",
    "req_overflow", "ret_overflow", "req_pop_empty", "ret_pop_empty", "take_late",
    "write_outstanding",
    "served_kept", "served_macro", "served_hold", "served_order",
    "release_read", "release_oldest",
    "take_data"
  };

  longint armed  [CHECKS];
  longint failed [CHECKS];
  longint link_cycle        = 0;
  longint pix_cycle         = 0;
  longint low_writes        = 0;
  longint high_writes       = 0;
  longint covering_writes   = 0;
  longint same_lap_rewrites = 0;
  string  scenario;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "none";
    for (int id = 0; id < CHECKS; id++) begin
      armed[id]  = 0;
      failed[id] = 0;
    end
  end

  function automatic void report(check_t id, string text);
    failed[id]++;
    if (failed[id] <= REPORT_LIMIT) begin
      $error("SP ASSERT %s: %s (link clock %0d, pixel clock %0d, %s)", names[id], text, link_cycle, pix_cycle,
             scenario);
    end else if (failed[id] == REPORT_LIMIT + 1) begin
      $display("SP CHECK %s: further violations are counted only", names[id]);
    end
  endfunction

  // A Gray pointer may change in one bit per clock of its own domain.
  function automatic void gray_step(check_t id, bit on, logic [10:0] previous, logic [10:0] now);
    if (on && now !== previous) begin
      armed[id]++;
      if ($countones(now ^ previous) != 1) begin
        report(id, $sformatf("pointer went from %b to %b", previous, now));
      end
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Every check needs both domains and both combined resets released, at
  // this sample and at the previous one of its own clock.
  function automatic bit resets_out();
    return `SP_CHECK_DUT.link_reset_n === 1'b1 && `SP_CHECK_DUT.pix_reset_n === 1'b1 &&
           `SP_CHECK_DUT.lb_link_reset_n === 1'b1 && `SP_CHECK_DUT.lb_pix_reset_n === 1'b1;
  endfunction

  bit     link_out_before = 1'b0;
  bit     link_armed      = 1'b0;
  bit     pix_out_before  = 1'b0;
  bit     pix_armed       = 1'b0;
  longint pix_since_reset = 0;

  // ==========================================================================
  // Shadows
  // ==========================================================================
  // writer's words by 11-bit address, and the latest by 10-bit address
  logic [95:0] writer_word   [2048];
  bit          writer_known  [2048];
  logic [95:0] writer_latest [1024];
  bit          latest_known  [1024];

  // macro contents, slice s in macro s, with a known bit per data bit
  logic [63:0] memory       [3][512];
  logic [63:0] memory_known [3][512];

  // 11-bit addresses of the words in the holding and pending registers
  logic [10:0] hold_tag;
  bit          hold_tag_known  = 1'b0;

  // Issues of the last LAST + 1 pixel clocks, entry k issued k clocks
  // before the current sample. Entry LAST + 1 was taken at the last rising
  // edge and still counts as outstanding for the macro writes until the next
  // sample, half a pixel clock on the safe side.
  bit          issue_valid   [LAST+1:1];
  logic [10:0] issue_address [LAST+1:1];
  longint      issue_cycle   [LAST+1:1];

  initial begin
    for (int a = 0; a < 2048; a++) writer_known[a] = 1'b0;
    for (int a = 0; a < 1024; a++) latest_known[a] = 1'b0;
    for (int s = 0; s < 3; s++) begin
      for (int r = 0; r < 512; r++) memory_known[s][r] = '0;
    end
    for (int k = 1; k <= LAST + 1; k++) issue_valid[k] = 1'b0;
  end

  function automatic bit memory_word(logic [9:0] address, output logic [95:0] data);
    bit known = 1'b1;
    for (int s = 0; s < 3; s++) begin
      data[32*s +: 32] = memory[s][address[9:1]][32*address[0] +: 32];
      if (memory_known[s][address[9:1]][32*address[0] +: 32] != 32'hFFFF_FFFF) known = 1'b0;
    end
    return known;
  endfunction

  // served requests in order, waiting for their return push
  typedef enum int {FROM_HOLD, FROM_KEPT, FROM_MACRO} source_t;

  typedef struct {
    longint      cycle;
    source_t     source;
    logic [9:0]  address;
    logic [95:0] expected;
    bit          known;
  } served_t;

  served_t served [$];

  // ==========================================================================
  // Link domain
  // ==========================================================================
  // Each domain is sampled at its falling edges, where its registers have
  // settled and the values seen are those that the next rising edge acts on.
  logic [10:0] req_read_gray_before;
  logic [10:0] ret_write_gray_before;
  logic [10:0] wptr_gray_before;

  always @(negedge `SP_CHECK_DUT.link_clk) begin
    bit          out_now;
    logic [10:0] word_tag;
    logic [8:0]  row;
    logic [63:0] mask;
    logic [9:0]  address;
    logic [10:0] tag;
    bit          tag_known;
    served_t     entry;
    logic [95:0] data;
    check_t      id;

    link_cycle++;
    out_now         = resets_out();
    link_armed      = out_now && link_out_before;
    link_out_before = out_now;

    // Gray pointers
    gray_step(GRAY_REQ_READ, link_armed, req_read_gray_before, 11'(`SP_CHECK_DUT.u_lb_req.read_gray));
    gray_step(GRAY_RET_WRITE, link_armed, ret_write_gray_before, 11'(`SP_CHECK_DUT.u_lb_ret.write_gray));
    gray_step(GRAY_WPTR, link_armed, wptr_gray_before, `SP_CHECK_DUT.u_lb_wr.wptr_gray);
    req_read_gray_before  = 11'(`SP_CHECK_DUT.u_lb_req.read_gray);
    ret_write_gray_before = 11'(`SP_CHECK_DUT.u_lb_ret.write_gray);
    wptr_gray_before      = `SP_CHECK_DUT.u_lb_wr.wptr_gray;

    // FIFO sides on this clock
    if (link_armed && `SP_CHECK_DUT.u_lb_ret.push === 1'b1) begin
      armed[RET_OVERFLOW]++;
      if (`SP_CHECK_DUT.u_lb_ret.write_level >= DEPTH ||
          5'(`SP_CHECK_DUT.u_lb_ret.write_pointer - `SP_CHECK_DUT.u_lb_ret.read_pointer) >= DEPTH) begin
        report(RET_OVERFLOW, $sformatf("push with write_level %0d", `SP_CHECK_DUT.u_lb_ret.write_level));
      end
    end

    if (link_armed && `SP_CHECK_DUT.u_lb_req.pop === 1'b1) begin
      armed[REQ_POP_EMPTY]++;
      if (`SP_CHECK_DUT.u_lb_req.empty !== 1'b0 ||
          `SP_CHECK_DUT.u_lb_req.write_pointer == `SP_CHECK_DUT.u_lb_req.read_pointer) begin
        report(REQ_POP_EMPTY, $sformatf("pop with empty %b, %0d entries written and not read",
                                        `SP_CHECK_DUT.u_lb_req.empty,
                                        5'(`SP_CHECK_DUT.u_lb_req.write_pointer - `SP_CHECK_DUT.u_lb_req.read_pointer)));
      end
    end

    // Returns, two clocks after their request was served
    if (`SP_CHECK_DUT.lb_link_reset_n !== 1'b1) begin
      served.delete();
    end else if (`SP_CHECK_DUT.u_lb_port.return_push === 1'b1) begin
      if (served.size() == 0) begin
        if (link_armed) begin
          armed[SERVED_ORDER]++;
          report(SERVED_ORDER, "return push with no request served");
        end
      end else begin
        entry = served.pop_front();
        if (link_armed) begin
          armed[SERVED_ORDER]++;
          if (entry.cycle != link_cycle - 2) begin
            report(SERVED_ORDER, $sformatf("word %0d served at link clock %0d pushed %0d clocks later", entry.address,
                                           entry.cycle, link_cycle - entry.cycle));
          end
          id = entry.source == FROM_HOLD ? SERVED_HOLD : entry.source == FROM_KEPT ? SERVED_KEPT : SERVED_MACRO;
          armed[id]++;
          if (!entry.known) begin
            report(id, $sformatf("word %0d served at link clock %0d was never written", entry.address, entry.cycle));
          end else if (`SP_CHECK_DUT.u_lb_port.return_data !== entry.expected) begin
            report(id, $sformatf("word %0d served at link clock %0d returned %h, expected %h", entry.address,
                                 entry.cycle, `SP_CHECK_DUT.u_lb_port.return_data, entry.expected));
          end
        end
      end
    end

    // Requests served on this clock, with the word that they must return
    if (`SP_CHECK_DUT.lb_link_reset_n === 1'b1 && `SP_CHECK_DUT.u_lb_port.request_pop === 1'b1) begin
      entry.cycle   = link_cycle;
      entry.address = `SP_CHECK_DUT.u_lb_port.request_address;
      if (`SP_CHECK_DUT.u_lb_port.hold_hit === 1'b1) begin
        entry.source   = FROM_HOLD;
        entry.expected = writer_latest[entry.address];
        entry.known    = latest_known[entry.address];
      end else begin
        entry.source   = `SP_CHECK_DUT.u_lb_port.kept_hit === 1'b1 ? FROM_KEPT : FROM_MACRO;
        entry.known    = memory_word(entry.address, data);
        entry.expected = data;
      end
      served.push_back(entry);
    end

    // Macro writes against the outstanding requests, then the shadow. A
    // row write takes its low half from the holding register and its high
    // half from the writer's word register in the same clock.
    word_tag = `SP_CHECK_DUT.u_lb_wr.write_pointer - 11'd1;
    if (`SP_CHECK_DUT.u_lb_port.mem_enable === 1'b1 && `SP_CHECK_DUT.u_lb_port.mem_write === 1'b1) begin
      row  = `SP_CHECK_DUT.u_lb_port.mem_address;
      mask = `SP_CHECK_DUT.u_lb_port.mem_write_mask;
      if ({mask[32], mask[0]} == 2'b01) low_writes++;
      if ({mask[32], mask[0]} == 2'b10) high_writes++;
      if (link_armed && pix_armed) begin
        for (int half = 0; half < 2; half++) begin
          if (mask[32*half] !== 1'b1) continue;
          address   = {row, 1'(half)};
          tag       = half == 0 ? hold_tag : word_tag;
          tag_known = half == 0 ? hold_tag_known : `SP_CHECK_DUT.u_lb_wr.word_valid === 1'b1;
          armed[WRITE_OUTSTANDING]++;
          for (int k = 1; k <= LAST + 1; k++) begin
            if (!issue_valid[k] || issue_address[k][9:0] != address) continue;
            covering_writes++;
            if (!tag_known || tag != issue_address[k]) begin
              report(WRITE_OUTSTANDING, $sformatf({"write of row %0d mask %b covers word %0d, requested at ",
                                                   "pixel clock %0d, with the word of address %0s (a rewrite ",
                                                   "with the same lap's word would be allowed)"},
                                                  row, {mask[32], mask[0]}, issue_address[k], issue_cycle[k],
                                                  tag_known ? $sformatf("%0d", tag) : "unknown"));
            end else if (writer_known[tag] && memory_word(address, data) && data === writer_word[tag]) begin
              same_lap_rewrites++;
            end
          end
        end
      end
      for (int s = 0; s < 3; s++) begin
        memory[s][row] = (memory[s][row] & ~mask) | (`SP_CHECK_DUT.u_lb_port.mem_write_data[s] & mask);
        memory_known[s][row] = memory_known[s][row] | mask;
      end
    end

    // The holding register's tag follows the port's own load enable.
    if (`SP_CHECK_DUT.u_lb_port.u_hold_gate.enable === 1'b1) begin
      hold_tag       = word_tag;
      hold_tag_known = `SP_CHECK_DUT.u_lb_wr.word_valid === 1'b1;
    end

    // writer's word, taken by the port at the next edge
    if (`SP_CHECK_DUT.u_lb_wr.word_valid === 1'b1) begin
      writer_word[word_tag]        = `SP_CHECK_DUT.u_lb_wr.word_data;
      writer_known[word_tag]       = 1'b1;
      writer_latest[word_tag[9:0]] = `SP_CHECK_DUT.u_lb_wr.word_data;
      latest_known[word_tag[9:0]]  = 1'b1;
    end
  end

  // ==========================================================================
  // Pixel domain
  // ==========================================================================
  logic [10:0] req_write_gray_before;
  logic [10:0] ret_read_gray_before;
  logic [10:0] rptr_gray_before;
  logic [10:0] released_before;
  logic [10:0] read_pointer_before;

  always @(negedge `SP_CHECK_DUT.pix_clk) begin
    bit          out_now;
    bit          last_valid;
    logic [10:0] released;
    logic [10:0] gap;
    logic [10:0] address;

    pix_cycle++;
    out_now         = resets_out();
    pix_armed       = out_now && pix_out_before;
    pix_out_before  = out_now;
    pix_since_reset = out_now ? pix_since_reset + 1 : 0;

    // Gray pointers
    gray_step(GRAY_REQ_WRITE, pix_armed, req_write_gray_before, 11'(`SP_CHECK_DUT.u_lb_req.write_gray));
    gray_step(GRAY_RET_READ, pix_armed, ret_read_gray_before, 11'(`SP_CHECK_DUT.u_lb_ret.read_gray));
    gray_step(GRAY_RPTR, pix_armed, rptr_gray_before, `SP_CHECK_DUT.u_lb_rd.rptr_gray);
    req_write_gray_before = 11'(`SP_CHECK_DUT.u_lb_req.write_gray);
    ret_read_gray_before  = 11'(`SP_CHECK_DUT.u_lb_ret.read_gray);
    rptr_gray_before      = `SP_CHECK_DUT.u_lb_rd.rptr_gray;

    // FIFO sides on this clock
    if (pix_armed && `SP_CHECK_DUT.u_lb_req.push === 1'b1) begin
      armed[REQ_OVERFLOW]++;
      if (`SP_CHECK_DUT.u_lb_req.write_level >= DEPTH ||
          5'(`SP_CHECK_DUT.u_lb_req.write_pointer - `SP_CHECK_DUT.u_lb_req.read_pointer) >= DEPTH) begin
        report(REQ_OVERFLOW, $sformatf("push of word %0d with write_level %0d", `SP_CHECK_DUT.u_lb_req.push_data,
                                       `SP_CHECK_DUT.u_lb_req.write_level));
      end
    end

    if (pix_armed && `SP_CHECK_DUT.u_lb_ret.pop === 1'b1) begin
      armed[RET_POP_EMPTY]++;
      if (`SP_CHECK_DUT.u_lb_ret.empty !== 1'b0 ||
          `SP_CHECK_DUT.u_lb_ret.write_pointer == `SP_CHECK_DUT.u_lb_ret.read_pointer) begin
        report(RET_POP_EMPTY, $sformatf("pop with empty %b, %0d entries written and not read",
                                        `SP_CHECK_DUT.u_lb_ret.empty,
                                        5'(`SP_CHECK_DUT.u_lb_ret.write_pointer - `SP_CHECK_DUT.u_lb_ret.read_pointer)));
      end
    end

    // Take at the last stage
    last_valid = `SP_CHECK_DUT.u_lb_take.stage_valid[`SP_CHECK_DUT.u_lb_take.LAST] === 1'b1;

    if (pix_armed && last_valid) begin
      armed[TAKE_LATE]++;
      if (`SP_CHECK_DUT.u_lb_take.return_empty !== 1'b0) begin
        report(TAKE_LATE, $sformatf("word %0d due with the return FIFO empty",
                                    issue_address[LAST]));
      end
    end

    // The take must fall LAST clocks after the issue, and carry the
    // writer's word of that address.
    if (pix_armed && (last_valid || issue_valid[LAST])) begin
      armed[TAKE_DATA]++;
      address = issue_address[LAST];
      if (!issue_valid[LAST]) begin
        report(TAKE_DATA, $sformatf("take with no issue %0d clocks before", LAST));
      end else if (!last_valid) begin
        report(TAKE_DATA, $sformatf("word %0d issued at pixel clock %0d has no take %0d clocks later", address,
                                    issue_cycle[LAST], LAST));
      end else if (`SP_CHECK_DUT.u_lb_take.return_pop === 1'b1 && `SP_CHECK_DUT.u_lb_take.return_empty === 1'b0) begin
        if (!writer_known[address]) begin
          report(TAKE_DATA, $sformatf("word %0d taken but never written", address));
        end else if (`SP_CHECK_DUT.u_lb_take.return_data !== writer_word[address]) begin
          report(TAKE_DATA, $sformatf("word %0d taken as %h, written as %h", address,
                                      `SP_CHECK_DUT.u_lb_take.return_data, writer_word[address]));
        end
      end
    end

    // Released pointer, counted forward from itself. A step forward must not
    // take it past the read pointer that the step was decided on; after a
    // link reset the read pointer follows the restarted write pointer back,
    // and the released pointer walks back to it, which passes nothing.
    released = `SP_CHECK_DUT.u_lb_rd.released;
    if (pix_armed && released == 11'(released_before + 11'd1)) begin
      armed[RELEASE_READ]++;
      gap = read_pointer_before - released;
      if (gap > 11'd1024) begin
        report(RELEASE_READ, $sformatf("released %0d is past read pointer %0d, reader locked %b, %0d clocks after reset",
                                       released, read_pointer_before, `SP_CHECK_DUT.u_lb_rd.locked,
                                       pix_since_reset));
      end
    end
    released_before     = released;
    read_pointer_before = `SP_CHECK_DUT.u_lb_rd.read_pointer;
    if (pix_armed && `SP_CHECK_DUT.u_lb_take.oldest_valid === 1'b1) begin
      armed[RELEASE_OLDEST]++;
      gap = `SP_CHECK_DUT.u_lb_take.oldest - released;
      if (gap > 11'd1024) begin
        report(RELEASE_OLDEST, $sformatf("released %0d is past oldest request %0d, reader locked %b, %0d clocks after reset",
                                         released, `SP_CHECK_DUT.u_lb_take.oldest, `SP_CHECK_DUT.u_lb_rd.locked,
                                         pix_since_reset));
      end
    end

    // issue record, cleared with the take's pipeline
    for (int k = LAST + 1; k > 1; k--) begin
      issue_valid[k]   = issue_valid[k-1];
      issue_address[k] = issue_address[k-1];
      issue_cycle[k]   = issue_cycle[k-1];
    end
    issue_valid[1]   = `SP_CHECK_DUT.u_lb_rd.issue_valid === 1'b1;
    issue_address[1] = `SP_CHECK_DUT.u_lb_rd.issue_pointer;
    issue_cycle[1]   = pix_cycle;
    if (`SP_CHECK_DUT.lb_pix_reset_n !== 1'b1) begin
      for (int k = 1; k <= LAST + 1; k++) issue_valid[k] = 1'b0;
    end
  end

  // ==========================================================================
  // Counts
  // ==========================================================================
  final begin
    for (int id = 0; id < CHECKS; id++) begin
      $display("SP CHECK COUNT %s %s armed %0d violations %0d", scenario, names[id], armed[id], failed[id]);
    end
    $display("SP CHECK EVENTS %s low_writes %0d high_writes %0d covering_writes %0d same_lap_rewrites %0d", scenario,
             low_writes, high_writes, covering_writes, same_lap_rewrites);
    $display("SP CHECK END %s link %0d pixel %0d", scenario, link_cycle, pix_cycle);
  end

endmodule
