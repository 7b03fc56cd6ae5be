// ==========================================================================
// mau_working_bank.sv
// Working bank, one read and one write port
// ==========================================================================

module mau_working_bank (
  input  logic        clk,

  // Read port
  input  logic [6:0]  raddr,
  input  logic        ren,
  output logic [63:0] rdata,

  // Write port
  input  logic [6:0]  waddr,
  input  logic        wen,
  input  logic [63:0] wdata
);

  // Rows 0 to 63 are slot 0, rows 64 to 127 slot 1
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wen_in    (wen),
    .wclk      (clk),
    .wmask_in  ({64{1'b1}})
  );

endmodule
