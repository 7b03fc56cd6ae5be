// ==========================================================================
// mau_array_tb.sv
// Self-checking unit testbench of the Montgomery array
// ==========================================================================

`timescale 1ns / 1ps

module mau_array_tb;

  parameter int    STAGES  = 2;
  parameter string VECTORS = "tests/cases/array_vectors.hex";
  parameter int    SEED    = 1;

  localparam int VECTOR_WORDS = 1 << 17;
  localparam int MAX_CASES    = 4096;
  localparam int CHAIN        = 3 * STAGES + 3;

  // ------------------------------------------------------------------------
  // Clock, reset and device
  // ------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        scan_en = 1'b0;

  logic        start = 1'b0;
  logic [2:0]  start_op = '0;
  logic [5:0]  start_size = '0;
  logic        start_slot = 1'b0;
  logic [15:0] start_nprime = '0;
  logic [11:0] free_in;

  logic [6:0]  a_raddr;
  logic [6:0]  b_raddr;
  logic [6:0]  n_raddr;
  logic [6:0]  t_raddr;
  logic        a_ren;
  logic        b_ren;
  logic        n_ren;
  logic        t_ren;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic [63:0] n_rdata;
  logic [63:0] t_rdata;
  logic [6:0]  t_waddr;
  logic        t_wen;
  logic [63:0] t_wdata;

  logic        result_valid;
  logic [5:0]  result_word;
  logic [63:0] result_data;
  logic        result_last;

  always #0.625 clk = !clk;

  mau_array #(
    .STAGES (STAGES)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (start),
    .start_op     (start_op),
    .start_size   (start_size),
    .start_slot   (start_slot),
    .start_nprime (start_nprime),
    .free_in      (free_in),
    .a_raddr      (a_raddr),
    .b_raddr      (b_raddr),
    .n_raddr      (n_raddr),
    .t_raddr      (t_raddr),
    .a_ren        (a_ren),
    .b_ren        (b_ren),
    .n_ren        (n_ren),
    .t_ren        (t_ren),
    .a_rdata      (a_rdata),
    .b_rdata      (b_rdata),
    .n_rdata      (n_rdata),
    .t_rdata      (t_rdata),
    .t_waddr      (t_waddr),
    .t_wen        (t_wen),
    .t_wdata      (t_wdata),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_data  (result_data),
    .result_last  (result_last)
  );

  int errors = 0;
  int cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [63:0] noise();
    return {$urandom, $urandom};
  endfunction

  // ------------------------------------------------------------------------
  // Working banks
  // ------------------------------------------------------------------------

  // Unread cycles and a T row read at the edge that writes it return noise,
  // so that a result never rests on data the array did not ask for.
  logic [63:0] bank_a [128];
  logic [63:0] bank_b [128];
  logic [63:0] bank_n [128];
  logic [63:0] bank_t [128];

  always @(posedge clk) begin
    a_rdata <= a_ren ? bank_a[a_raddr] : noise();
    b_rdata <= b_ren ? bank_b[b_raddr] : noise();
    n_rdata <= n_ren ? bank_n[n_raddr] : noise();
    t_rdata <= t_ren ? bank_t[t_raddr] : noise();
    if (t_ren && t_wen && t_raddr == t_waddr) begin
      t_rdata <= noise();
      errors  <= errors + 1;
      $display("ERROR cycle %0d: T row %0d read and written at one edge", cycle, t_raddr);
    end
    if (t_wen) begin
      bank_t[t_waddr] <= t_wdata;
    end
  end

  // ------------------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------------------

  logic [63:0] vectors [VECTOR_WORDS];
  int          case_count;
  int          case_base [MAX_CASES];

  function automatic int op_of(int index);
    return int'(vectors[case_base[index]][2:0]);
  endfunction

  function automatic int size_of(int index);
    return int'(vectors[case_base[index]][13:8]);
  endfunction

  function automatic logic [63:0] operand_word(int index, int operand, int word);
    int words;
    words = size_of(index) + 1;
    return vectors[case_base[index] + 2 + operand * words + word];
  endfunction

  function automatic logic [63:0] result_word_of(int index, int word);
    int words;
    int column;
    words  = size_of(index) + 1;
    column = (op_of(index) < 2) ? STAGES - 1 : 0;
    return vectors[case_base[index] + 2 + (3 + column) * words + word];
  endfunction

  initial begin
    int base;
    int limit;
    $readmemh(VECTORS, vectors);
    case_count = int'(vectors[0]);
    if (case_count <= 0 || case_count > MAX_CASES) begin
      $fatal(1, "cannot read %s", VECTORS);
    end
    if ($value$plusargs("cases=%d", limit) && limit < case_count) begin
      case_count = limit;
    end
    base = 1;
    for (int i = 0; i < case_count; i++) begin
      int words;
      case_base[i] = base;
      words = int'(vectors[base][13:8]) + 1;
      base = base + 2 + 3 * words + ((vectors[base][2:0] < 2) ? 3 * words : words);
    end
  end

  // ------------------------------------------------------------------------
  // Cycle counts
  // ------------------------------------------------------------------------

  function automatic int passes_of(int op, int size);
    return (op < 2) ? (4 * size + STAGES) / STAGES : 2;
  endfunction

  function automatic int spacing_of(int op, int size);
    if (op >= 2) begin
      return size + 4;
    end
    return (size + 1 > CHAIN) ? size + 1 : CHAIN;
  endfunction

  // Cycles from the start pulse to the last result word
  function automatic int latency_of(int op, int size);
    return (passes_of(op, size) - 1) * spacing_of(op, size) + size + 1 + 3 * STAGES + 4;
  endfunction

  // free_in in the cycle after the start pulse, before saturation
  function automatic int busy_of(int op, int size);
    return passes_of(op, size) * spacing_of(op, size) + 1;
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  task automatic load_case(int index, logic slot);
    int words;
    words = size_of(index) + 1;
    for (int row = 0; row < 64; row++) begin
      bank_a[{slot, 6'(row)}] = noise();
      bank_b[{slot, 6'(row)}] = noise();
      bank_n[{slot, 6'(row)}] = noise();
      bank_t[{slot, 6'(row)}] = noise();
    end
    for (int word = 0; word < words; word++) begin
      bank_a[{slot, 6'(word)}] = operand_word(index, 0, word);
      bank_b[{slot, 6'(word)}] = operand_word(index, 1, word);
      bank_n[{slot, 6'(word)}] = operand_word(index, 2, word);
    end
  endtask

  initial begin
    int seed;
    seed = SEED;
    void'($urandom(seed));
    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int index = 0; index < case_count; index++) begin
      logic slot;
      slot = 1'(index);

      // Half the starts come at the first free cycle, under the drain of the
      // operation before
      @(negedge clk);
      while (free_in != '0) begin
        @(negedge clk);
      end
      if ($urandom_range(1, 0) == 1) begin
        repeat ($urandom_range(20, 1)) @(negedge clk);
      end

      load_case(index, slot);
      start        = 1'b1;
      start_op     = 3'(op_of(index));
      start_size   = 6'(size_of(index));
      start_slot   = slot;
      start_nprime = vectors[case_base[index] + 1][15:0];
      @(negedge clk);
      start = 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------------

  int          done = 0;
  int          expect_word = 0;
  int          latency [4][64];
  int          free_left = 0;
  int          start_edge [MAX_CASES];
  int          start_total = 0;

  initial begin
    for (int op = 0; op < 4; op++) begin
      for (int size = 0; size < 64; size++) begin
        latency[op][size] = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst) begin

      // Start protocol and free_in countdown, saturated at 12 bits
      if (int'(free_in) != ((free_left > 4095) ? 4095 : free_left)) begin
        errors <= errors + 1;
        $display("ERROR cycle %0d: free_in %0d, expected %0d", cycle, free_in, free_left);
      end
      if (free_left > 0) begin
        free_left = free_left - 1;
      end
      if (start) begin
        if (free_in != '0) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: start while free_in = %0d", cycle, free_in);
        end
        start_edge[start_total] = cycle;
        free_left = busy_of(op_of(start_total), size_of(start_total));
        start_total = start_total + 1;
      end

      // Result stream
      if (result_valid) begin
        int words;
        int op;
        int size;
        if (done >= start_total) begin
          errors <= errors + 1;
          $display("ERROR cycle %0d: result word with no operation started", cycle);
        end else begin
          op    = op_of(done);
          size  = size_of(done);
          words = size + 1;
          if (int'(result_word) != expect_word) begin
            errors <= errors + 1;
            $display("ERROR cycle %0d: case %0d result word %0d, expected %0d", cycle, done, result_word, expect_word);
          end
          if (result_data !== result_word_of(done, expect_word)) begin
            errors <= errors + 1;
            $display("ERROR cycle %0d: case %0d op %0d n %0d word %0d is %h, expected %h", cycle, done, op, size,
                     expect_word, result_data, result_word_of(done, expect_word));
          end
          if (result_last != (expect_word == words - 1)) begin
            errors <= errors + 1;
            $display("ERROR cycle %0d: case %0d result_last %0d at word %0d", cycle, done, result_last, expect_word);
          end
          if (expect_word == words - 1) begin
            int count;
            count = cycle - start_edge[done];
            if (latency[op][size] < 0) begin
              latency[op][size] = count;
            end
            if (count != latency[op][size] || count != latency_of(op, size)) begin
              errors <= errors + 1;
              $display("ERROR case %0d op %0d n %0d: %0d cycles, %0d before, formula %0d", done, op, size, count,
                       latency[op][size], latency_of(op, size));
            end
            expect_word = 0;
            done = done + 1;
          end else begin
            expect_word = expect_word + 1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // End of test
  // ------------------------------------------------------------------------

  initial begin
    wait (case_count > 0);
    wait (done == case_count || errors > 20);
    repeat (4) @(posedge clk);
    $display("STAGES %0d: %0d of %0d cases checked, %0d errors, %0d cycles", STAGES, done, case_count, errors, cycle);
    for (int op = 0; op < 4; op++) begin
      string line;
      line = $sformatf("cycles op %0d:", op);
      for (int size = 4; size <= 32; size++) begin
        line = {line, $sformatf(" %0d", latency[op][size])};
      end
      $display("%s", line);
    end
    if (errors != 0 || done != case_count) begin
      $display("FAIL");
      $fatal(1, "mau_array_tb failed");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #(1.25 * 20000000);
    $fatal(1, "timeout");
  end

endmodule

// --------------------------------------------------------------------------
// Clock gate cell, behavioural
// --------------------------------------------------------------------------

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
