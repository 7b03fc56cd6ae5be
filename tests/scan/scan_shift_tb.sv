// ==========================================================================
// scan_shift_tb.sv
// Shift test of every scan chain of the netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam int  CHAINS        = 9;
  localparam int  CORE_CHAINS   = 8;
  localparam int  EXTRA_CYCLES  = 200;
  localparam int  MAX_CYCLES    = 4096;
  localparam real CLK_PERIOD    = 1.25;
  localparam real PCLK_PERIOD   = 10.0;
  localparam int  REPORT_LIMIT  = 5;

  // ========================================================================
  // Design under test
  // ========================================================================

  logic        clk       = 1'b0;
  logic        pclk      = 1'b0;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in   = '0;
  logic [8:0]  scan_out;
  logic        req_ready;
  logic        rsp_valid;
  logic [2:0]  rsp_thread;
  logic [63:0] rsp_data;
  logic [7:0]  irq;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // Resets stay released. The synchronizers are bypassed in test mode, and
  // scan_en keeps every clock gate open.
  mau dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .req_valid  (1'b0),
    .req_thread (3'd0),
    .req_addr   (8'd0),
    .req_data   (64'd0),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_thread (rsp_thread),
    .rsp_data   (rsp_data),
    .irq        (irq),
    .pclk       (pclk),
    .presetn    (1'b1),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (12'd0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ========================================================================
  // Chain table
  // ========================================================================

  int chain_length   [CHAINS];
  bit chain_inverts  [CHAINS];
  int compared       [CHAINS];
  int mismatches     [CHAINS];
  int held_changes   [CHAINS];

  bit pattern [CHAINS][MAX_CYCLES];

  task automatic read_chains();
    string path;
    int    file;
    int    index;
    int    length;
    int    inverts;
    int    count = 0;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT FAIL no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", index, length, inverts) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1 || length + EXTRA_CYCLES > MAX_CYCLES)
        $fatal(1, "SCAN SHIFT FAIL bad line in %s: %0d %0d %0d", path, index, length, inverts);
      chain_length[index]  = length;
      chain_inverts[index] = inverts[0];
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "SCAN SHIFT FAIL %s gives %0d chains, expected %0d", path, count, CHAINS);
  endtask

  // One xorshift stream per chain, so that no two chains carry the same bits
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endtask

  // ========================================================================
  // Shift
  // ========================================================================

  // Shifts the chains of one clock while the other clock stands low. Bits
  // change on the falling edge, and scan_out is sampled there too, one
  // rising edge after the previous bit went in. The bit of cycle t leaves
  // chain c after chain_length[c] edges, inverted if the chain inverts.
  task automatic shift(input bit core_clock);
    int          first    = core_clock ? 0 : CORE_CHAINS;
    int          last     = core_clock ? CORE_CHAINS - 1 : CHAINS - 1;
    real         half     = (core_clock ? CLK_PERIOD : PCLK_PERIOD) / 2.0;
    int          cycles   = 0;
    logic [8:0]  held;
    bit          expected;

    for (int chain = first; chain <= last; chain++)
      cycles = (chain_length[chain] + EXTRA_CYCLES > cycles) ? chain_length[chain] + EXTRA_CYCLES : cycles;

    for (int chain = first; chain <= last; chain++)
      scan_in[chain] = pattern[chain][0];
    #(half);
    held = scan_out;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (core_clock)
        clk = 1'b1;
      else
        pclk = 1'b1;
      #(half);
      if (core_clock)
        clk = 1'b0;
      else
        pclk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain < first || chain > last) begin
          if (scan_out[chain] !== held[chain])
            held_changes[chain]++;
          held[chain] = scan_out[chain];
        end else if (cycle >= chain_length[chain] - 1) begin
          expected = pattern[chain][cycle - chain_length[chain] + 1] ^ chain_inverts[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT)
              $display("ERROR  chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
      end

      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = pattern[chain][cycle + 1];
      #(half);
    end
  endtask

  // ========================================================================
  // Test
  // ========================================================================

  initial begin
    int failed = 0;
    bit bad;

    read_chains();
    make_patterns();

    shift(1'b1);
    shift(1'b0);

    // Outside test mode the scan_out gates must hold every port low
    test_mode = 1'b0;
    #(CLK_PERIOD);
    if (scan_out !== '0) begin
      $display("ERROR  scan_out %b with test_mode low", scan_out);
      failed++;
    end

    $display("%5s %5s %7s %9s %9s %10s %12s", "chain", "clock", "length", "polarity", "compared",
             "mismatches", "held moves");
    for (int chain = 0; chain < CHAINS; chain++) begin
      bad = mismatches[chain] != 0 || held_changes[chain] != 0 || compared[chain] < EXTRA_CYCLES;
      $display("%5d %5s %7d %9s %9d %10d %12d%s", chain, chain < CORE_CHAINS ? "clk" : "pclk",
               chain_length[chain], chain_inverts[chain] ? "inverting" : "true", compared[chain],
               mismatches[chain], held_changes[chain], bad ? "  FAIL" : "");
      failed += int'(bad);
    end

    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL %0d of %0d checks", failed, CHAINS + 1);
    $display("SCAN SHIFT PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
