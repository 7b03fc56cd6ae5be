// ==========================================================================
// bank_gate_tb.sv
// Gated operand bank against an ungated reference
// ==========================================================================

`timescale 1ns/1ps

module bank_gate_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        test_mode = 1'b0;
  logic        macro_hold = 1'b0;
  logic        scan_en = 1'b0;
  logic        store_write;
  logic [6:0]  store_row;
  logic [63:0] store_data;
  logic        load_read;
  logic [6:0]  load_row;
  logic        port_write;
  logic [6:0]  port_row;
  logic [63:0] port_data;
  logic [63:0] read_data;

  // The late change's bank loads its read register only under its grant
`ifdef BANK_READ_GRANT
  logic        read_grant;
  wire         reference_grant = read_grant;
`else
  wire         reference_grant = 1'b1;
`endif

  always #0.625 clk = ~clk;

  mau_operand_bank dut (.*);

  // ------------------------------------------------------------------------
  // Reference without clock gates
  // ------------------------------------------------------------------------

  logic        reference_enable;
  logic        reference_write;
  logic [6:0]  reference_row;
  logic [63:0] reference_in;
  logic [63:0] reference_out;
  logic        reference_read_enable;
  logic [63:0] reference_read_data;
  logic [63:0] reference_memory [128];

  always @(posedge clk) begin
    if (rst) begin
      reference_enable      <= 1'b0;
      reference_write       <= 1'b0;
      reference_read_enable <= 1'b0;
    end else begin
      reference_enable      <= store_write || load_read || port_write;
      reference_write       <= store_write || port_write;
      reference_read_enable <= reference_enable && !reference_write && reference_grant;
    end
    reference_row <= store_write ? store_row : (load_read ? load_row : port_row);
    reference_in  <= store_write ? store_data : port_data;
    if (reference_enable) begin
      reference_out <= reference_memory[reference_row];
      if (reference_write && !rst) begin
        reference_memory[reference_row] <= reference_in;
      end
    end
    reference_read_data <= reference_read_enable ? reference_out : 64'd0;
  end

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  int unsigned seed = 1;
  int          cycles = 20000;
  int          errors = 0;
  int          reset_left = 0;
  int          idle_left = 0;
  int          compared = 0;

  task automatic drive_idle();
    store_write = 1'b0;
    load_read   = 1'b0;
    port_write  = 1'b0;
  endtask

`ifdef BANK_READ_GRANT
  always @(negedge clk) read_grant = ($urandom_range(0, 3) != 0);
`endif

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    drive_idle();
    store_row  = '0;
    load_row   = '0;
    port_row   = '0;
    store_data = '0;
    port_data  = '0;
    rst        = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Every row written first, so that both memories are defined
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      port_write = 1'b1;
      port_row   = 7'(row);
      port_data  = {$urandom, $urandom};
    end
    @(negedge clk);
    drive_idle();

    // Bursts, idle gaps and resets of one to three edges
    repeat (cycles) begin
      @(negedge clk);
      if (reset_left > 0) begin
        reset_left--;
      end else if ($urandom_range(0, 199) == 0) begin
        reset_left = $urandom_range(1, 3);
      end
      rst = (reset_left > 0);
      if (idle_left > 0) begin
        idle_left--;
        drive_idle();
      end else begin
        if ($urandom_range(0, 15) == 0) begin
          idle_left = $urandom_range(1, 20);
        end
        store_write = ($urandom_range(0, 5) == 0);
        load_read   = ($urandom_range(0, 1) == 0);
        port_write  = ($urandom_range(0, 5) == 0);
        store_row   = 7'($urandom);
        load_row    = $urandom_range(0, 3) == 0 ? load_row : 7'($urandom);
        port_row    = 7'($urandom);
        store_data  = {$urandom, $urandom};
        port_data   = {$urandom, $urandom};
      end
    end

    @(negedge clk);
    drive_idle();
    repeat (4) @(negedge clk);
    if (errors == 0 && compared > 0) begin
      $display("BANK GATE PASS: %0d cycles compared", compared);
    end else begin
      $display("BANK GATE FAIL: %0d mismatches in %0d cycles", errors, compared);
    end
    $finish;
  end

  // ------------------------------------------------------------------------
  // Check
  // ------------------------------------------------------------------------

  always @(negedge clk) begin
    if (reference_read_data !== 64'bx) begin
      compared++;
      if (read_data !== reference_read_data) begin
        errors++;
        if (errors <= 10) begin
          $display("mismatch at %0t: read_data %h, ungated %h", $time, read_data, reference_read_data);
        end
      end
    end
  end

endmodule
