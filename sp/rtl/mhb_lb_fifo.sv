// ============================================================================
// mhb_lb_fifo.sv : dual-clock FIFO with Gray pointers
// ============================================================================

module mhb_lb_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  scan_enable,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic [DEPTH_LOG2:0]   write_level,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  pop,
  output logic [WIDTH-1:0]      pop_data,
  output logic                  empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int BITS  = DEPTH_LOG2 + 1;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [BITS-1:0] write_pointer;
  logic [BITS-1:0] write_next;
  logic [BITS-1:0] write_gray;
  logic [BITS-1:0] read_gray;
  logic [BITS-1:0] read_gray_sync;
  logic [BITS-1:0] read_seen;
  logic            push_ok;

  for (genvar b = 0; b < BITS; b++) begin : g_read_sync
    mhb_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[b]),
      .data_out (read_gray_sync[b])
    );
  end

  always_comb begin
    for (int b = 0; b < BITS; b++) begin
      read_seen[b] = ^(read_gray_sync >> b);
    end
  end

  assign write_level = write_pointer - read_seen;
  assign push_ok     = push & (write_level != BITS'(DEPTH));
  assign write_next  = write_pointer + BITS'(push_ok);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // entries, one clock gate each
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    mhb_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push_ok && (write_pointer[DEPTH_LOG2-1:0] == DEPTH_LOG2'(k))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[k] = data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================
  logic [BITS-1:0] read_pointer;
  logic [BITS-1:0] read_next;
  logic [BITS-1:0] write_gray_sync;

  for (genvar b = 0; b < BITS; b++) begin : g_write_sync
    mhb_sync #(
      .STAGES      (2),
      .RESET_VALUE (1'b0)
    ) u_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[b]),
      .data_out (write_gray_sync[b])
    );
  end

  assign empty     = read_gray == write_gray_sync;
  assign read_next = read_pointer + BITS'(pop && !empty);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // The entry is read across the domains: it was written before the Gray
  // write pointer that shows it had crossed.
  assign pop_data = entry[read_pointer[DEPTH_LOG2-1:0]];

endmodule
