// ==========================================================================
// fakeram7_128x64.sv
// Simulation model of the operand bank macro
// ==========================================================================

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Picosecond unit, so that write times at 1.25 ns are exact
  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [128];

  // Read returns the old word when the same row is written
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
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
