// ==========================================================================
// mau_context.sv
// Thread context command queue and in-flight status
// ==========================================================================

module mau_context (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Queue
  input  logic        push,
  input  logic [30:0] push_command,
  input  logic        handover,
  output logic        head_valid,
  output logic [30:0] head_command,
  output logic [2:0]  level,

  // Command in flight
  input  logic        complete,
  output logic        in_flight,
  output logic        store_pending
);

  // ------------------------------------------------------------------------
  // Command queue
  // ------------------------------------------------------------------------

  logic [30:0] entry [4];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [30:0] entry_command;

    mau_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == index[1:0])),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_command <= push_command;
    end

    assign entry[index] = entry_command;
  end

  // A push and a hand-over in one cycle both count
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      level         <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (handover) begin
        read_pointer <= read_pointer + 2'd1;
      end
      level <= level + {2'd0, push} - {2'd0, handover};
    end
  end

  assign head_valid   = level != 3'd0;
  assign head_command = entry[read_pointer];

  // ------------------------------------------------------------------------
  // In-flight status
  // ------------------------------------------------------------------------

  // store_pending marks a command whose result is still to be written into
  // this context's banks. READ writes no bank.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight     <= 1'b0;
      store_pending <= 1'b0;
    end else if (handover) begin
      in_flight     <= 1'b1;
      store_pending <= head_command[2:0] != 3'd4;
    end else if (complete) begin
      in_flight     <= 1'b0;
      store_pending <= 1'b0;
    end
  end

endmodule
