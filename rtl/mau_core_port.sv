// ==========================================================================
// mau_core_port.sv
// Core port input register, skid buffer and decode
// ==========================================================================

module mau_core_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Request port
  input  logic        req_valid,
  input  logic [2:0]  req_thread,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // Operand writes
  input  logic [15:0] bank_busy,
  output logic [15:0] port_write,
  output logic [6:0]  port_row,
  output logic [63:0] port_data,

  // Command append
  input  logic [23:0] ctx_level,
  output logic [7:0]  command_push,
  output logic [30:0] command_word,

  // Discarded words
  output logic [7:0]  error_overflow,
  output logic [7:0]  error_illegal,
  output logic [7:0]  error_reserved
);

  localparam int WORD_BITS = 75;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  logic                 in_valid;
  logic [WORD_BITS-1:0] in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid && req_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= {req_thread, req_addr, req_data};
  end

  // ------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------

  logic [WORD_BITS-1:0] skid_word [2];
  logic [1:0]           skid_count;
  logic [1:0]           skid_count_next;
  logic                 skid_read_pointer;
  logic                 skid_write_pointer;
  logic                 skid_push;
  logic                 skid_pop;
  logic                 head_valid;
  logic [WORD_BITS-1:0] head_word;
  logic                 head_taken;

  // Head is the oldest word, from the skid buffer before the input register
  assign head_valid = (skid_count != 2'd0) || in_valid;
  assign head_word  = (skid_count != 2'd0) ? skid_word[skid_read_pointer] : in_word;

  assign skid_push       = in_valid && ((skid_count != 2'd0) || !head_taken);
  assign skid_pop        = (skid_count != 2'd0) && head_taken;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                 entry_clk;
    logic [WORD_BITS-1:0] entry_word;

    mau_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && (skid_write_pointer == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= in_word;
    end

    assign skid_word[entry] = entry_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count         <= 2'd0;
      skid_read_pointer  <= 1'b0;
      skid_write_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Ready
  // ------------------------------------------------------------------------

  // req_ready is registered, so one more word can arrive after it falls. It
  // is raised only while the skid buffer has room for that word and the
  // next, and rises at the second edge after the core reset ends.
  logic port_alive;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_alive <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      port_alive <= 1'b1;
      req_ready  <= port_alive && ((skid_count_next == 2'd0) || ((skid_count_next == 2'd1) && !req_ready));
    end
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------

  logic [2:0]  head_thread;
  logic [7:0]  head_addr;
  logic [63:0] head_data;
  logic        is_operand;
  logic        is_command;
  logic        is_reserved;
  logic [3:0]  head_bank;
  logic        bank_free;

  assign head_thread = head_word[74:72];
  assign head_addr   = head_word[71:64];
  assign head_data   = head_word[63:0];

  assign is_operand  = head_addr <= 8'd237;
  assign is_command  = head_addr == 8'd255;
  assign is_reserved = !is_operand && !is_command;

  // Store, then load, then the port
  assign head_bank  = {head_thread, head_addr[0]};
  assign bank_free  = !bank_busy[head_bank];
  assign head_taken = head_valid && (!is_operand || bank_free);

  // ------------------------------------------------------------------------
  // Operand write
  // ------------------------------------------------------------------------

  assign port_write = (head_valid && is_operand && bank_free) ? (16'd1 << head_bank) : 16'd0;
  assign port_row   = head_addr[7:1];
  assign port_data  = head_data;

  // ------------------------------------------------------------------------
  // Command check
  // ------------------------------------------------------------------------

  logic [2:0] command_op;
  logic [5:0] command_size;
  logic       command_read;
  logic       command_square;
  logic       command_illegal;
  logic       queue_full;

  assign command_op     = head_data[2:0];
  assign command_size   = head_data[9:4];
  assign command_read   = command_op == 3'd4;
  assign command_square = command_op == 3'd1;

  // Slot 7 is checked only in the fields that the opcode uses
  assign command_illegal = (command_op > 3'd4)
                        || (command_size < 6'd4)
                        || (command_size > 6'd32)
                        || (head_data[18:16] == 3'd7)
                        || (!command_read && (head_data[12:10] == 3'd7))
                        || (!command_read && (head_data[30:28] == 3'd7))
                        || (!command_read && !command_square && (head_data[24:22] == 3'd7));

  // Level 4 is the only level with bit 2 set
  assign queue_full = ctx_level[3*head_thread + 2];

  assign command_push = (head_valid && is_command && !command_illegal && !queue_full) ? (8'd1 << head_thread) : 8'd0;
  assign command_word = head_data[30:0];

  // ------------------------------------------------------------------------
  // Error events
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      error_overflow <= 8'd0;
      error_illegal  <= 8'd0;
      error_reserved <= 8'd0;
    end else begin
      error_overflow <= (head_valid && is_command && queue_full)      ? (8'd1 << head_thread) : 8'd0;
      error_illegal  <= (head_valid && is_command && command_illegal) ? (8'd1 << head_thread) : 8'd0;
      error_reserved <= (head_valid && is_reserved)                   ? (8'd1 << head_thread) : 8'd0;
    end
  end

endmodule
