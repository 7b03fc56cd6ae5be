// ==========================================================================
// mau_bank_trace_pkg.sv
// Operand bank write times for the testbench
// ==========================================================================

package mau_bank_trace_pkg;

  timeunit 1ps;
  timeprecision 1ps;

  // Time in picoseconds of the latest write of each {row, data} pair
  time write_time [logic [70:0]];

endpackage
