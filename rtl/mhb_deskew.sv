// ============================================================================
// mhb_deskew.sv : lane deskew and character realignment
// ============================================================================

module mhb_deskew #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [39:0] lane0_data,
  input  logic [4:0]  lane0_k,
  input  logic [4:0]  lane0_error,
  input  logic        lane0_aligned,
  input  logic [39:0] lane1_data,
  input  logic [4:0]  lane1_k,
  input  logic [4:0]  lane1_error,
  input  logic        lane1_aligned,
  output logic [79:0] link_data,
  output logic [9:0]  link_k,
  output logic [9:0]  link_error,
  output logic        link_valid
);

  import mhb_pkg::*;

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRIES      = 2 ** POINTER_BITS;
  localparam int AGE_BITS     = $clog2(DEPTH - 1);

  // A marker waits at most DEPTH - 2 words for its partner, which bounds the
  // skew at 5 x (DEPTH - 2) characters.
  localparam logic [AGE_BITS-1:0]     AGE_LAST   = AGE_BITS'(DEPTH - 2);
  localparam logic [POINTER_BITS-1:0] ENTRY_LAST = POINTER_BITS'(DEPTH - 1);

  // five COM characters, as an aligned lane sends them through blanking
  localparam logic [49:0] IDLE_WORD = {5{1'b0, 1'b1, K_COM}};

  typedef logic [POINTER_BITS-1:0] entry_t;

  function automatic entry_t next_entry(input entry_t entry);
    return (entry == ENTRY_LAST) ? '0 : entry + 1'b1;
  endfunction

  // characters as {error, k, data}, character 0 in bits 9:0
  function automatic logic [49:0] pack_lane(input logic [39:0] data,
                                            input logic [4:0]  k,
                                            input logic [4:0]  error);
    logic [49:0] chars;
    for (int i = 0; i < 5; i++) begin
      chars[10*i +: 10] = {error[i], k[i], data[8*i +: 8]};
    end
    return chars;
  endfunction

  function automatic logic [4:0] find_markers(input logic [49:0] chars);
    logic [4:0] marker;
    for (int i = 0; i < 5; i++) begin
      marker[i] = !chars[10*i + 9] && chars[10*i + 8] && (chars[10*i +: 8] == K_AM);
    end
    return marker;
  endfunction

  function automatic logic [2:0] first_marker(input logic [4:0] marker);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (marker[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // output slot s takes character s - shift of the current word, and the
  // previous word gives its last characters 1 to 4
  function automatic logic [49:0] realign(input logic [49:0] current,
                                          input logic [39:0] previous,
                                          input logic [2:0]  shift);
    logic [49:0] chars;
    unique case (shift)
      3'd1:    chars = {current[39:0], previous[39:30]};
      3'd2:    chars = {current[29:0], previous[39:20]};
      3'd3:    chars = {current[19:0], previous[39:10]};
      3'd4:    chars = {current[9:0], previous};
      default: chars = current;
    endcase
    return chars;
  endfunction

  // characters from the target slot back to the marker, modulo 5
  function automatic logic [2:0] slot_shift(input logic [2:0] target,
                                            input logic [2:0] marker);
    return (target >= marker) ? (target - marker) : (target + 3'd5 - marker);
  endfunction

  logic [49:0] lane0_chars;
  logic [49:0] lane1_chars;
  logic        both_aligned;
  logic        lane0_idle;
  logic        lane1_idle;

  assign lane0_chars  = pack_lane(lane0_data, lane0_k, lane0_error);
  assign lane1_chars  = pack_lane(lane1_data, lane1_k, lane1_error);
  assign both_aligned = lane0_aligned && lane1_aligned;
  assign lane0_idle   = (lane0_chars == IDLE_WORD);
  assign lane1_idle   = (lane1_chars == IDLE_WORD);

  // ==========================================================================
  // Word buffer
  // ==========================================================================
  // Every entry is written once in DEPTH clocks, so each has its own gate.
  // The read side sees a power-of-two array whose spare entries are zero.
  entry_t      write_entry;
  entry_t      write_before;
  logic [49:0] buffer0 [ENTRIES];
  logic [49:0] buffer1 [ENTRIES];
  logic        buffer0_idle [ENTRIES];
  logic        buffer1_idle [ENTRIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry  <= '0;
      write_before <= ENTRY_LAST;
    end else begin
      write_entry  <= next_entry(write_entry);
      write_before <= write_entry;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic entry_clk;

    mhb_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_entry == POINTER_BITS'(e)),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    logic [49:0] stored0;
    logic [49:0] stored1;
    logic        stored0_idle;
    logic        stored1_idle;

    always_ff @(posedge entry_clk) begin
      stored0 <= lane0_chars;
      stored1 <= lane1_chars;
    end

    // Reset clears the idle flags, so that an entry not yet written since
    // power-up never stops the clock of a read register.
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored0_idle <= 1'b0;
        stored1_idle <= 1'b0;
      end else begin
        stored0_idle <= lane0_idle;
        stored1_idle <= lane1_idle;
      end
    end

    assign buffer0[e] = stored0;
    assign buffer1[e] = stored1;
    assign buffer0_idle[e] = stored0_idle;
    assign buffer1_idle[e] = stored1_idle;
  end

  for (genvar e = DEPTH; e < ENTRIES; e++) begin : g_spare
    assign buffer0[e] = '0;
    assign buffer1[e] = '0;
    assign buffer0_idle[e] = 1'b0;
    assign buffer1_idle[e] = 1'b0;
  end

  // ==========================================================================
  // Marker search
  // ==========================================================================
  // Markers are paired only while both lanes are aligned in this word and the
  // last, so the word before a marker is valid too. A marker with no partner
  // waits as pending; a pair in one word wins over a pending marker.
  logic [4:0]          marker0;
  logic [4:0]          marker1;
  logic                found0;
  logic                found1;
  logic [2:0]          position0;
  logic [2:0]          position1;
  logic                both_aligned_q;
  logic                locked;
  logic                search;

  logic                pending0;
  logic [AGE_BITS-1:0] pending0_age;
  logic [2:0]          pending0_slot;
  entry_t              pending0_entry;
  entry_t              pending0_before;
  logic                pending1;
  logic [AGE_BITS-1:0] pending1_age;
  logic [2:0]          pending1_slot;
  entry_t              pending1_entry;
  entry_t              pending1_before;

  logic                reach0;
  logic                reach1;
  logic                pair_same;
  logic                pair_lane0_first;
  logic                pair_lane1_first;
  logic                gain;
  logic [2:0]          target;
  entry_t              mark0_entry;
  entry_t              mark0_before;
  logic [2:0]          mark0_slot;
  entry_t              mark1_entry;
  entry_t              mark1_before;
  logic [2:0]          mark1_slot;
  entry_t              start0;
  entry_t              start1;

  always_comb begin
    marker0   = find_markers(lane0_chars);
    marker1   = find_markers(lane1_chars);
    found0    = |marker0;
    found1    = |marker1;
    position0 = first_marker(marker0);
    position1 = first_marker(marker1);
    search    = !locked && both_aligned && both_aligned_q;

    // a pending marker still within the skew of this word's marker
    reach0 = pending0 && ((pending0_age != AGE_LAST) || (position1 <= pending0_slot));
    reach1 = pending1 && ((pending1_age != AGE_LAST) || (position0 <= pending1_slot));

    pair_same        = found0 && found1;
    pair_lane0_first = found1 && !found0 && reach0;
    pair_lane1_first = found0 && !found1 && reach1;
    gain             = search && (pair_same || pair_lane0_first || pair_lane1_first);

    // the later marker sets the output slot of the pair
    if (pair_same) begin
      target = (position0 > position1) ? position0 : position1;
    end else if (pair_lane0_first) begin
      target = position1;
    end else begin
      target = position0;
    end

    if (pair_lane0_first) begin
      mark0_entry  = pending0_entry;
      mark0_before = pending0_before;
      mark0_slot   = pending0_slot;
    end else begin
      mark0_entry  = write_entry;
      mark0_before = write_before;
      mark0_slot   = position0;
    end
    if (pair_lane1_first) begin
      mark1_entry  = pending1_entry;
      mark1_before = pending1_before;
      mark1_slot   = pending1_slot;
    end else begin
      mark1_entry  = write_entry;
      mark1_before = write_before;
      mark1_slot   = position1;
    end

    // A marker ahead of the target slot is taken from the word before; the
    // read starts one word earlier still, to fill the previous-word register.
    start0 = (target >= mark0_slot) ? mark0_before : mark0_entry;
    start1 = (target >= mark1_slot) ? mark1_before : mark1_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      both_aligned_q <= 1'b0;
      pending0       <= 1'b0;
      pending1       <= 1'b0;
    end else begin
      both_aligned_q <= both_aligned;
      pending0       <= search && !gain && (found0 || (pending0 && (pending0_age != AGE_LAST)));
      pending1       <= search && !gain && (found1 || (pending1 && (pending1_age != AGE_LAST)));
    end
  end

  // pending markers
  // The age is read only while its marker is pending, and a marker becomes
  // pending only in a clock that finds it, which also restarts the age.
  logic pending0_clk;
  logic pending1_clk;

  mhb_clock_gate u_pending0_gate (
    .clk         (clk),
    .enable      (found0 || pending0),
    .scan_enable (scan_enable),
    .gated_clk   (pending0_clk)
  );

  mhb_clock_gate u_pending1_gate (
    .clk         (clk),
    .enable      (found1 || pending1),
    .scan_enable (scan_enable),
    .gated_clk   (pending1_clk)
  );

  always_ff @(posedge pending0_clk) begin
    if (found0) begin
      pending0_age    <= AGE_BITS'(1);
      pending0_slot   <= position0;
      pending0_entry  <= write_entry;
      pending0_before <= write_before;
    end else begin
      pending0_age    <= pending0_age + 1'b1;
    end
  end

  always_ff @(posedge pending1_clk) begin
    if (found1) begin
      pending1_age    <= AGE_BITS'(1);
      pending1_slot   <= position1;
      pending1_entry  <= write_entry;
      pending1_before <= write_before;
    end else begin
      pending1_age    <= pending1_age + 1'b1;
    end
  end

  // ==========================================================================
  // Lock state
  // ==========================================================================
  // After a gain the read registers need two clocks to fill.
  logic [1:0] settle;
  logic       ready;
  logic       mismatch;
  logic       lose;
  logic       valid_next;

  assign ready      = locked && (settle == 2'd0);
  assign lose       = !both_aligned || (ready && mismatch);
  assign valid_next = ready && !lose;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      settle <= 2'd0;
    end else begin
      locked <= gain || (locked && !lose);
      if (gain) begin
        settle <= 2'd2;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Read and realignment
  // ==========================================================================
  entry_t      read0;
  entry_t      read1;
  logic [2:0]  shift0;
  logic [2:0]  shift1;
  logic [49:0] current0;
  logic [49:0] current1;
  logic [39:0] previous0;
  logic [39:0] previous1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read0  <= '0;
      read1  <= '0;
      shift0 <= 3'd0;
      shift1 <= 3'd0;
    end else if (gain) begin
      read0  <= start0;
      read1  <= start1;
      shift0 <= slot_shift(target, mark0_slot);
      shift1 <= slot_shift(target, mark1_slot);
    end else begin
      read0  <= next_entry(read0);
      read1  <= next_entry(read1);
    end
  end

  // idle flags of the read registers
  // Each flag is set while its register holds COM characters only. A
  // register holding them keeps its clock stopped while COM characters
  // arrive, so it reads the same in every clock as if it had loaded them.
  logic current0_idle;
  logic current1_idle;
  logic previous0_idle;
  logic previous1_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current0_idle  <= 1'b0;
      current1_idle  <= 1'b0;
      previous0_idle <= 1'b0;
      previous1_idle <= 1'b0;
    end else begin
      current0_idle  <= buffer0_idle[read0];
      current1_idle  <= buffer1_idle[read1];
      previous0_idle <= current0_idle;
      previous1_idle <= current1_idle;
    end
  end

  // read registers
  logic current0_clk;
  logic current1_clk;
  logic previous0_clk;
  logic previous1_clk;

  mhb_clock_gate u_current0_gate (
    .clk         (clk),
    .enable      (!(buffer0_idle[read0] && current0_idle)),
    .scan_enable (scan_enable),
    .gated_clk   (current0_clk)
  );

  mhb_clock_gate u_current1_gate (
    .clk         (clk),
    .enable      (!(buffer1_idle[read1] && current1_idle)),
    .scan_enable (scan_enable),
    .gated_clk   (current1_clk)
  );

  mhb_clock_gate u_previous0_gate (
    .clk         (clk),
    .enable      (!(current0_idle && previous0_idle)),
    .scan_enable (scan_enable),
    .gated_clk   (previous0_clk)
  );

  mhb_clock_gate u_previous1_gate (
    .clk         (clk),
    .enable      (!(current1_idle && previous1_idle)),
    .scan_enable (scan_enable),
    .gated_clk   (previous1_clk)
  );

  always_ff @(posedge current0_clk) begin
    current0  <= buffer0[read0];
  end

  always_ff @(posedge current1_clk) begin
    current1  <= buffer1[read1];
  end

  always_ff @(posedge previous0_clk) begin
    previous0 <= current0[49:10];
  end

  always_ff @(posedge previous1_clk) begin
    previous1 <= current1[49:10];
  end

  logic [49:0] out0;
  logic [49:0] out1;

  always_comb begin
    out0     = realign(current0, previous0, shift0);
    out1     = realign(current1, previous1, shift1);
    mismatch = |(find_markers(out0) ^ find_markers(out1));
  end

  // ==========================================================================
  // Link outputs
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
      link_k     <= '0;
      link_error <= '0;
    end else begin
      link_valid <= valid_next;
      for (int s = 0; s < 5; s++) begin
        link_k[2*s]         <= valid_next && out0[10*s + 8];
        link_k[2*s + 1]     <= valid_next && out1[10*s + 8];
        link_error[2*s]     <= valid_next && out0[10*s + 9];
        link_error[2*s + 1] <= valid_next && out1[10*s + 9];
      end
    end
  end

  // link data
  // With every read register idle, the realigned words are COM characters
  // at any shift.
  logic read_idle;
  logic link_idle;
  logic link_clk;

  assign read_idle = current0_idle && previous0_idle && current1_idle && previous1_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_idle <= 1'b0;
    end else begin
      link_idle <= read_idle;
    end
  end

  mhb_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (!(read_idle && link_idle)),
    .scan_enable (scan_enable),
    .gated_clk   (link_clk)
  );

  always_ff @(posedge link_clk) begin
    for (int s = 0; s < 5; s++) begin
      link_data[16*s +: 8]     <= out0[10*s +: 8];
      link_data[16*s + 8 +: 8] <= out1[10*s +: 8];
    end
  end

endmodule
