// ==========================================================================
// reset_xprop_tb.sv
// Unknown outputs after minimum-length resets
// ==========================================================================

`timescale 1ns/1ps

module reset_xprop_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam real CLK_PERIOD     = 1.25;
  localparam real PCLK_PERIOD    = 10.0;
  localparam real PCLK_OFFSET    = 3.37;
  localparam real RST_LENGTH     = 6 * PCLK_PERIOD;
  localparam real PRESET_LENGTH  = 4 * PCLK_PERIOD;
  localparam int  SYNC_EDGES     = 2;
  localparam real WATCHDOG       = 20000.0;
  localparam int  APB_TIMEOUT    = 100;
  localparam int  REPORT_LIMIT   = 10;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_CTX_ENABLE  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_IRQ_PENDING = 12'h010;
  localparam logic [11:0] REG_ERROR       = 12'h014;
  localparam logic [11:0] REG_BUSY        = 12'h018;
  localparam logic [11:0] REG_CTX_STATUS  = 12'h020;
  localparam logic [11:0] REG_UNMAPPED    = 12'h100;

  localparam logic [7:0]  ADDR_COMMAND    = 8'd255;
  localparam int          SLOT_WORDS      = 34;

  // ========================================================================
  // Clocks
  // ========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // pclk is asynchronous to clk, so it starts at a fractional offset
  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // ========================================================================
  // Design under test
  // ========================================================================

  logic        rst_n      = 1'b0;
  logic        req_valid  = 1'b0;
  logic [2:0]  req_thread = '0;
  logic [7:0]  req_addr   = '0;
  logic [63:0] req_data   = '0;
  logic        req_ready;
  logic        rsp_valid;
  logic [2:0]  rsp_thread;
  logic [63:0] rsp_data;
  logic [7:0]  irq;
  logic        presetn    = 1'b0;
  logic        psel       = 1'b0;
  logic        penable    = 1'b0;
  logic        pwrite     = 1'b0;
  logic [11:0] paddr      = '0;
  logic [31:0] pwdata     = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [8:0]  scan_in    = '0;
  logic [8:0]  scan_out;

  mau dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_thread (req_thread),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_thread (rsp_thread),
    .rsp_data   (rsp_data),
    .irq        (irq),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ========================================================================
  // Output monitors
  // ========================================================================

  typedef enum int {
    REQ_READY, RSP_VALID, IRQ, SCAN_OUT, RSP_DATA, RSP_THREAD, PREADY, PSLVERR, PRDATA, OUTPUTS
  } output_t;

  string output_names [OUTPUTS] = '{"req_ready", "rsp_valid", "irq", "scan_out", "rsp_data",
                                     "rsp_thread", "pready", "pslverr", "prdata"};
  int    unknown_count [OUTPUTS];
  real   first_unknown [OUTPUTS];

  int  errors          = 0;
  int  core_cycles     = 0;
  int  apb_cycles      = 0;
  int  rsp_words       = 0;
  int  apb_completions = 0;
  bit  core_armed      = 1'b0;
  bit  apb_armed       = 1'b0;
  bit  irq_seen        = 1'b0;

  function automatic void sample(input output_t port, input logic [63:0] value);
    if (!$isunknown(value))
      return;
    if (unknown_count[port] == 0)
      first_unknown[port] = $realtime;
    unknown_count[port]++;
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR  %0.3f ns  %s is %0h", $realtime, output_names[port], value);
  endfunction

  // Outputs come from registers, so each is sampled mid-cycle of its clock.
  always @(negedge clk) begin
    if (core_armed) begin
      core_cycles++;
      sample(REQ_READY, {63'd0, req_ready});
      sample(RSP_VALID, {63'd0, rsp_valid});
      sample(IRQ,       {56'd0, irq});
      sample(SCAN_OUT,  {55'd0, scan_out});
      if (rsp_valid === 1'b1) begin
        rsp_words++;
        sample(RSP_DATA,   rsp_data);
        sample(RSP_THREAD, {61'd0, rsp_thread});
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      apb_cycles++;
      sample(PREADY,  {63'd0, pready});
      sample(PSLVERR, {63'd0, pslverr});
      if (pready === 1'b1)
        sample(PRDATA, {32'd0, prdata});
    end
  end

  // ========================================================================
  // Resets
  // ========================================================================

  // Both resets are low from power-up for their minimum lengths. Checking
  // starts once each release has passed its two-flop synchronizer.
  initial begin
    fork
      begin
        #(PRESET_LENGTH);
        presetn = 1'b1;
        repeat (SYNC_EDGES) @(posedge pclk);
        apb_armed = 1'b1;
      end
      begin
        #(RST_LENGTH);
        rst_n = 1'b1;
        repeat (SYNC_EDGES) @(posedge clk);
        core_armed = 1'b1;
      end
    join
  end

  // ========================================================================
  // Traffic
  // ========================================================================

  // Called at a falling edge of clk. The word is taken at the rising edge
  // after the falling edge at which req_ready is seen high.
  task automatic port_write(input logic [2:0] thread, input logic [7:0] address, input logic [63:0] data);
    req_valid  = 1'b1;
    req_thread = thread;
    req_addr   = address;
    req_data   = data;
    while (req_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waited = 0;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      if (++waited > APB_TIMEOUT) begin
        $display("ERROR  APB access to %h not completed in %0d pclk cycles", address, APB_TIMEOUT);
        errors++;
        break;
      end
    end
    read_data = prdata;
    error     = pslverr;
    if (pready === 1'b1)
      apb_completions++;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b0, address, '0, read_data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
  endtask

  // Thread 0 computes a 256-bit Montgomery product and reads it back, so
  // that the result port and the interrupt carry data.
  task automatic run_traffic();
    logic [31:0] read_data;
    logic        error = 1'b1;
    int          tries = 0;
    int          waited = 0;

    while (error !== 1'b0 && tries < 40) begin
      apb_access(1'b0, REG_ID, '0, read_data, error);
      tries++;
    end
    if (error !== 1'b0) begin
      $display("ERROR  APB still answers PSLVERR after %0d reads of ID", tries);
      errors++;
    end
    apb_read(REG_CONFIG);
    apb_write(REG_CTX_ENABLE, 32'h01);
    apb_write(REG_IRQ_ENABLE, 32'h01);

    @(negedge clk);
    for (int slot = 0; slot < 3; slot++)
      for (int word = 0; word < 5; word++)
        port_write(3'd0, 8'(slot * SLOT_WORDS + word),
                   word == 0 ? 64'h0123_4567_89AB_CDEF + 64'(slot) : word == 3 && slot == 2 ? 64'd1 : 64'd0);
    // MUL, IRQ, n = 4, DST 3, A slot 0, B slot 1, N slot 2, all of context 0
    port_write(3'd0, ADDR_COMMAND, 64'(0) | (64'(1) << 3) | (64'(4) << 4) | (64'(3) << 10) |
                                   (64'(0) << 16) | (64'(1) << 22) | (64'(2) << 28));
    // READ of slot 3, n = 4
    port_write(3'd0, ADDR_COMMAND, 64'(4) | (64'(4) << 4) | (64'(3) << 16));

    while (irq[0] !== 1'b1 && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    irq_seen = irq[0] === 1'b1;
    repeat (20) @(negedge clk);

    apb_read(REG_IRQ_PENDING);
    apb_write(REG_IRQ_PENDING, 32'h01);
    apb_read(REG_ERROR);
    apb_read(REG_BUSY);
    apb_read(REG_CTX_STATUS);
    apb_read(REG_UNMAPPED);
    repeat (10) @(negedge pclk);
  endtask

  // ========================================================================
  // Test
  // ========================================================================

  initial begin
    wait (core_armed && apb_armed);
    run_traffic();

    $display("%-10s %8s %12s", "output", "unknown", "first at ns");
    for (int port = 0; port < OUTPUTS; port++) begin
      if (unknown_count[port] == 0)
        $display("%-10s %8d %12s", output_names[port], 0, "-");
      else
        $display("%-10s %8d %12.3f", output_names[port], unknown_count[port], first_unknown[port]);
    end
    $display("checked %0d clk and %0d pclk cycles, %0d result words, %0d APB completions, irq[0] raised %b",
             core_cycles, apb_cycles, rsp_words, apb_completions, irq_seen);
    if (rsp_words < 5) begin
      $display("ERROR  only %0d result words, so rsp_data was hardly checked", rsp_words);
      errors++;
    end
    if (errors != 0) begin
      $display("RESET XPROP FAIL %0d errors", errors);
      $fatal(1);
    end
    $display("RESET XPROP PASS");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("RESET XPROP FAIL watchdog at %0.1f ns", $realtime);
    $fatal(1);
  end

endmodule
