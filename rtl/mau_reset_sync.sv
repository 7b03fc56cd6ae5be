// ==========================================================================
// mau_reset_sync.sv
// Reset synchronizer with test bypass
// ==========================================================================

module mau_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges pass through the two flops, so that assertion reaches every
  // register on the same edge. No scan flop of the kit has an asynchronous
  // reset.
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // Tester drives the reset directly
  assign rst = test_mode ? !reset_n : !stage2;

endmodule
