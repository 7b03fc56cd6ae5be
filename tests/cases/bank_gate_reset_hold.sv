// Generated: rtl/mau_operand_bank.sv of commit 3a3def5 with its declarations
// in order, a bad input of make bank-gate-fails (hold flag reset with rst)
// ==========================================================================
// mau_operand_bank.sv
// Thread operand bank with write multiplexer and read register
// ==========================================================================

module mau_operand_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Store write
  input  logic        store_write,
  input  logic [6:0]  store_row,
  input  logic [63:0] store_data,

  // Load read
  input  logic        load_read,
  input  logic [6:0]  load_row,

  // Core port write
  input  logic        port_write,
  input  logic [6:0]  port_row,
  input  logic [63:0] port_data,

  // Read register, ORed into its lane
  output logic [63:0] read_data
);

  // ------------------------------------------------------------------------
  // Macro pin registers
  // ------------------------------------------------------------------------

  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_row;
  logic row_clk; logic access;
  logic [63:0] macro_data;
  logic [63:0] macro_read_data;
  logic        data_clk;

  // Store, then load, then the port
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write  <= 1'b0;
    end else begin
      macro_enable <= access;
      macro_write  <= store_write || port_write;
    end
  end




  assign access = store_write || load_read || port_write;

  mau_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (store_write) begin
      macro_row <= store_row;
    end else if (load_read) begin
      macro_row <= load_row;
    end else begin
      macro_row <= port_row;
    end
  end

  mau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (store_write || port_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    macro_data <= store_write ? store_data : port_data;
  end

  // ------------------------------------------------------------------------
  // Macro
  // ------------------------------------------------------------------------

  // A word accepted in the first cycle after rst_n falls reaches these pins
  // before the core reset asserts, so the write is cancelled here while the
  // reset is high. Such words must be dropped.
  logic macro_write_enable;
  logic macro_clk;

  assign macro_write_enable = macro_write && !rst;

  // The macro draws clock power on every edge, enabled or not
  mau_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (macro_read_data),
    .addr_in (macro_row),
    .we_in   (macro_write_enable),
    .wd_in   (macro_data),
    .clk     (macro_clk),
    .ce_in   (macro_enable)
  );

  // ------------------------------------------------------------------------
  // Read register
  // ------------------------------------------------------------------------

  logic read_enable;
  logic read_held;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable <= 1'b0;
      read_held   <= 1'b0;
    end else begin
      read_enable <= macro_enable && !macro_write;
      read_held   <= read_enable;
    end
  end

  // Clocked to load a word, to clear it the cycle after, and in reset,
  // because the register has no reset of its own and must start at zero.
  mau_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || read_held || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Zero unless this bank was read, so the lane OR passes one bank only
  always_ff @(posedge read_clk) begin
    if (read_enable) begin
      read_data <= macro_read_data;
    end else begin
      read_data <= 64'd0;
    end
  end

endmodule
