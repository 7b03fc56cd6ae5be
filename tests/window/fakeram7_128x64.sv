// ==========================================================================
// fakeram7_128x64.sv
// Operand bank model with read data valid for one cycle
// ==========================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [128];
  longint      last_edge;

  // Read returns the old word when the same row is written. The output is
  // inverted half a cycle after the edge that follows an enabled edge,
  // unless another enabled edge came first, so a register that takes it
  // later than the cycle after its read fails the bench.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      last_edge = $time;
      fork
        begin
          automatic longint read_time = $time;
          #(`MAU_WINDOW_PS);
          if (last_edge == read_time) begin
            rd_out = ~rd_out;
          end
        end
      join_none
    end
  end

  // Write trace
  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mau_bank_trace_pkg::write_time[{addr_in, wd_in}] = $time;
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
