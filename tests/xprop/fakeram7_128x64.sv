// ==========================================================================
// fakeram7_128x64.sv
// Operand bank model for Icarus, without the write trace
// ==========================================================================

// Icarus 13 cannot parse the associative array behind the write trace of
// the testbench's bank model, so this copy leaves the trace out. Ports and
// read behaviour are the same.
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

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
