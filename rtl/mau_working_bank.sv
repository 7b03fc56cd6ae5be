// ==========================================================================
// mau_working_bank.sv
// Working bank, one read and one write port
// ==========================================================================

module mau_working_bank (
  input  logic        clk,
  input  logic        scan_en,

  // Read port
  input  logic [6:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,

  // Write port
  input  logic [6:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  // Each clock pin draws power on every edge, enabled or not
  mau_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  mau_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Rows 0 to 63 are slot 0, rows 64 to 127 slot 1
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (read_clk),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wen_in    (wen),
    .wclk      (write_clk),
    .wmask_in  ({64{1'b1}})
  );

endmodule
