// ============================================================================
// mhb_ecbus.sv : eCBUS slot demultiplexer and register-write parsers
// ============================================================================

module mhb_ecbus (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_enable,
  input  logic [7:0] ecbus_data,
  input  logic       ecbus_k,
  input  logic       ecbus_valid,
  output logic       write_enable,
  output logic [7:0] write_address,
  output logic [7:0] write_data
);

  import mhb_pkg::*;

  localparam logic [4:0] LAST_SLOT  = 5'(ECBUS_SLOTS - 1);
  localparam int         FIFO_DEPTH = BURST_BYTES_MAX;

  typedef enum logic [1:0] {
    COMMAND_OPCODE,
    COMMAND_ADDRESS,
    COMMAND_DATA
  } command_state_t;

  typedef enum logic [2:0] {
    BURST_IDLE,
    BURST_ADDRESS,
    BURST_COUNT,
    BURST_DATA,
    BURST_CHECK
  } burst_state_t;

  // ==========================================================================
  // Pin capture
  // ==========================================================================
  logic [7:0] pin_data;
  logic       pin_k;
  logic       pin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= ecbus_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= ecbus_data;
    pin_k    <= ecbus_k;
  end

  // ==========================================================================
  // Slot lock
  // ==========================================================================
  // slot holds the slot number of the next valid character
  logic       locked;
  logic [4:0] slot;
  logic       sync_char;
  logic       slot_zero;

  logic       command_char;
  logic       burst_char;
  logic       sync_lost;
  logic [7:0] char_data;
  logic       char_is_data;
  logic       char_is_empty;
  logic       char_is_start;

  assign sync_char = pin_k && (pin_data == E_SYNC);
  assign slot_zero = (slot == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      slot   <= 5'd0;
    end else if (pin_valid) begin
      if (sync_char) begin
        locked <= 1'b1;
        slot   <= 5'd1;
      end else if (locked && slot_zero) begin
        locked <= 1'b0;
      end else if (locked) begin
        slot <= (slot == LAST_SLOT) ? 5'd0 : slot + 5'd1;
      end
    end
  end

  // character classes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_char <= 1'b0;
      burst_char   <= 1'b0;
      sync_lost    <= 1'b0;
    end else begin
      command_char <= pin_valid && locked && !sync_char && (slot == 5'd1);
      burst_char   <= pin_valid && locked && !sync_char && !slot_zero && (slot != 5'd1);
      sync_lost    <= pin_valid && locked && (sync_char != slot_zero);
    end
  end

  // character gate
  // The character registers are read only behind command_char and
  // burst_char, which follow a valid pin character.
  logic char_clk;

  mhb_clock_gate u_char_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .scan_enable (scan_enable),
    .gated_clk   (char_clk)
  );

  always_ff @(posedge char_clk) begin
    char_data     <= pin_data;
    char_is_data  <= !pin_k;
    char_is_empty <= pin_k && (pin_data == E_IDLE);
    char_is_start <= pin_k && (pin_data == E_SOB);
  end

  // ==========================================================================
  // Command channel
  // ==========================================================================
  command_state_t command_state;
  logic [7:0]     command_address;
  logic           command_write;

  assign command_write = command_char && char_is_data && (command_state == COMMAND_DATA);

  // parser gate, shared with the burst channel
  logic parser_clk;

  mhb_clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (command_char || burst_char || sync_lost),
    .scan_enable (scan_enable),
    .gated_clk   (parser_clk)
  );

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_state <= COMMAND_OPCODE;
    end else if (sync_lost) begin
      command_state <= COMMAND_OPCODE;
    end else if (command_char) begin
      if (char_is_data) begin
        case (command_state)
          COMMAND_OPCODE: begin
            if (char_data == E_WRITE_OPCODE) begin
              command_state <= COMMAND_ADDRESS;
            end
          end
          COMMAND_ADDRESS: begin
            command_state <= COMMAND_DATA;
          end
          default: begin
            command_state <= COMMAND_OPCODE;
          end
        endcase
      end else if (!char_is_empty) begin
        command_state <= COMMAND_OPCODE;
      end
    end
  end

  always_ff @(posedge parser_clk) begin
    if (command_char && char_is_data && (command_state == COMMAND_ADDRESS)) begin
      command_address <= char_data;
    end
  end

  // ==========================================================================
  // Burst channel
  // ==========================================================================
  // The FIFO holds the received bytes of the open burst behind those of
  // checked bursts still being written. It never overflows: while a checked
  // burst is pending the writer drains one entry in every clock without a
  // command write, and a command write takes a command slot in which no
  // burst byte arrives.
  burst_state_t burst_state;
  logic [7:0]   burst_address;
  logic [4:0]   burst_remaining;
  logic [7:0]   burst_sum;
  logic [7:0]   sum_next;
  logic         count_valid;
  logic         burst_discard;
  logic         fifo_write;
  logic         check_good;

  logic [4:0]   write_pointer;
  logic [4:0]   commit_pointer;
  logic [4:0]   read_pointer;

  assign sum_next    = burst_sum + char_data;
  assign count_valid = (char_data != 8'd0) && (char_data <= 8'(BURST_BYTES_MAX));

  assign fifo_write = burst_char && char_is_data && (burst_state == BURST_DATA);
  assign check_good = burst_char && char_is_data && (burst_state == BURST_CHECK) && (sum_next == 8'd0);

  // sync loss, protocol error, new start or wrong check
  assign burst_discard = sync_lost
                      || (burst_char && !char_is_data && !char_is_empty)
                      || (burst_char && char_is_data && (burst_state == BURST_CHECK) && !check_good);

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_state <= BURST_IDLE;
    end else if (sync_lost) begin
      burst_state <= BURST_IDLE;
    end else if (burst_char) begin
      if (char_is_start) begin
        burst_state <= BURST_ADDRESS;
      end else if (char_is_data) begin
        case (burst_state)
          BURST_ADDRESS: begin
            burst_state <= BURST_COUNT;
          end
          BURST_COUNT: begin
            burst_state <= count_valid ? BURST_DATA : BURST_IDLE;
          end
          BURST_DATA: begin
            if (burst_remaining == 5'd1) begin
              burst_state <= BURST_CHECK;
            end
          end
          default: begin
            burst_state <= BURST_IDLE;
          end
        endcase
      end else if (!char_is_empty) begin
        burst_state <= BURST_IDLE;
      end
    end
  end

  // address, count and running sum
  always_ff @(posedge parser_clk) begin
    if (burst_char && char_is_start) begin
      burst_sum <= 8'd0;
    end else if (burst_char && char_is_data) begin
      burst_sum <= sum_next;
    end

    if (burst_char && char_is_data && (burst_state == BURST_ADDRESS)) begin
      burst_address <= char_data;
    end else if (fifo_write) begin
      burst_address <= burst_address + 8'd1;
    end

    if (burst_char && char_is_data && (burst_state == BURST_COUNT)) begin
      burst_remaining <= char_data[4:0];
    end else if (fifo_write) begin
      burst_remaining <= burst_remaining - 5'd1;
    end
  end

  // FIFO pointers
  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer  <= 5'd0;
      commit_pointer <= 5'd0;
    end else if (burst_discard) begin
      write_pointer <= commit_pointer;
    end else if (fifo_write) begin
      write_pointer <= write_pointer + 5'd1;
    end else if (check_good) begin
      commit_pointer <= write_pointer;
    end
  end

  // FIFO entries, one clock gate each
  logic [7:0] fifo_address [FIFO_DEPTH];
  logic [7:0] fifo_data    [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic       entry_clk;
    logic [7:0] entry_address;
    logic [7:0] entry_data;

    mhb_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_write && (write_pointer[3:0] == 4'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_address <= burst_address;
      entry_data    <= char_data;
    end

    assign fifo_address[i] = entry_address;
    assign fifo_data[i]    = entry_data;
  end

  // ==========================================================================
  // Register write arbitration
  // ==========================================================================
  // A command write goes out in the clock it completes and holds the burst
  // writer for that clock.
  logic burst_pending;

  assign burst_pending = (read_pointer != commit_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= command_write || burst_pending;
    end
  end

  // writer gate
  // The write address and data are read only while write_enable is high.
  logic writer_clk;

  mhb_clock_gate u_writer_gate (
    .clk         (clk),
    .enable      (command_write || burst_pending),
    .scan_enable (scan_enable),
    .gated_clk   (writer_clk)
  );

  always_ff @(posedge writer_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 5'd0;
    end else begin
      if (burst_pending && !command_write) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  always_ff @(posedge writer_clk) begin
    if (command_write) begin
      write_address <= command_address;
      write_data    <= char_data;
    end else begin
      write_address <= fifo_address[read_pointer[3:0]];
      write_data    <= fifo_data[read_pointer[3:0]];
    end
  end

  // FIFO bound
  // The occupancy argument above is checked here rather than guarded in
  // logic.
  always_ff @(posedge clk) begin
    if (fifo_write) begin
      assert (5'(write_pointer - read_pointer) < 5'(FIFO_DEPTH));
    end
  end

endmodule
