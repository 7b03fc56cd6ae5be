// ==========================================================================
// mau_apb_bridge.sv
// APB3 slave and pclk side of the register crossing
// ==========================================================================

module mau_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        xreq,
  output logic        xwrite,
  output logic [9:0]  xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerr,
  input  logic        core_rst
);

  // ------------------------------------------------------------------------
  // Reset and synchronizers
  // ------------------------------------------------------------------------

  logic rst;
  logic ack_sync;
  logic core_rst_sync;

  mau_reset_sync u_reset_sync (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // The handshake synchronizers are left out of presetn, so that the bridge
  // sees the true acknowledge and core reset from its first cycle after
  // release.
  mau_sync u_ack_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (xack),
    .q   (ack_sync)
  );

  mau_sync u_core_rst_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // ------------------------------------------------------------------------
  // Transfer control
  // ------------------------------------------------------------------------

  logic start;
  logic issue;
  logic answer;
  logic refuse;

  // A transfer is open from its setup phase until pready is sampled
  assign start  = psel && !(penable && pready) && !xreq;
  assign issue  = start && !core_rst_sync && !ack_sync;
  assign answer = xreq && ack_sync && !core_rst_sync;
  assign refuse = core_rst_sync && (start || xreq);

  // Request
  always_ff @(posedge pclk) begin
    if (rst)
      xreq <= 1'b0;
    else if (issue)
      xreq <= 1'b1;
    else if (answer || refuse)
      xreq <= 1'b0;
  end

  // Held request bus. It is not reset, so that presetn never changes it
  // under a request that the core may still take.
  always_ff @(posedge pclk) begin
    if (issue) begin
      xwrite <= pwrite;
      xaddr  <= paddr[11:2];
      xwdata <= pwdata;
    end
  end

  // ------------------------------------------------------------------------
  // APB response
  // ------------------------------------------------------------------------

  always_ff @(posedge pclk) begin
    if (rst) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= answer || refuse;
      pslverr <= answer && xerr || refuse;
      prdata  <= answer ? xrdata : '0;
    end
  end

endmodule
