// ==========================================================================
// fakeregfile_128x64.sv
// Working bank model with read data valid for one cycle
// ==========================================================================

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wmask_in
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [128];
  longint      last_edge;

  // Read port, old word when the row is written at the same edge. The
  // output is inverted as in the operand bank model.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      last_edge = $time;
      fork
        begin
          automatic longint read_time = $time;
          #(`MAU_WINDOW_PS);
          if (last_edge == read_time) begin
            rdata_out = ~rdata_out;
          end
        end
      join_none
    end
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
