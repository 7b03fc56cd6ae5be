// ==========================================================================
// testmode_tb.sv
// Bank contents and exposed words through test mode
// ==========================================================================

`timescale 1ns/1ps

module testmode_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CTX_ENABLE = 12'h008;
  localparam logic [31:0] ID_VALUE       = 32'h4D41_5501;

  localparam int  THREADS        = 8;
  localparam int  BANKS          = 16;
  localparam int  ROWS           = 128;
  localparam int  SLOTS          = 7;
  localparam int  SLOT_WORDS     = 34;
  localparam int  PORT_WORDS     = 238;
  localparam int  ADDR_COMMAND   = 255;
  localparam int  READ_SIZE      = 32;

  localparam int  OP_MUL         = 0;
  localparam int  OP_ADD         = 2;
  localparam int  OP_SUB         = 3;
  localparam int  OP_READ        = 4;

  localparam int  SLOT_ADD       = 0;
  localparam int  SLOT_SUB       = 1;
  localparam int  SLOT_MUL       = 2;
  localparam int  SLOT_A         = 4;
  localparam int  SLOT_B         = 5;
  localparam int  SLOT_N         = 6;
  localparam int  ARITH_SIZE_MAX = 8;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.37;
  localparam real RST_HOLD_NS    = 70.0;
  localparam real PRESET_HOLD_NS = 50.0;

  // The longest chain of the release 1.1 layout holds 771 flops
  localparam int  SHIFT_CYCLES   = 1000;
  localparam int  LOADS          = 6;
  localparam int  CAPTURE_CYCLES = 8;
  localparam int  STRETCH_CYCLES = 400;
  localparam int  ENTRY_CYCLES   = 8;
  localparam int  EXIT_CYCLES    = 4;

  localparam int  PORT_TIMEOUT   = 2000;
  localparam int  READ_TIMEOUT   = 8000;
  localparam int  APB_TIMEOUT    = 200;
  localparam real WATCHDOG_NS    = 150000.0;

  typedef logic [1279:0] wide_t;

  // ========================================================================
  // Clocks
  // ========================================================================

  real  period_ns = 1.25;
  logic clk       = 1'b0;
  logic pclk      = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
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
  // Verdict
  // ========================================================================

  string phase       = "power-up";
  int    error_count = 0;
  string first_error;
  bit    finished    = 1'b0;
  int    changed [BANKS];
  int    exposed [BANKS];

  function automatic void fail(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= 40)
      $display("ERROR  %t  %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (changed[bank] != 0)
        $display("CHANGED bank %0d, %0d words differ from their contents before test mode", bank,
                 changed[bank]);
      if (exposed[bank] != 0)
        $display("EXPOSED bank %0d, %0d of its words on rsp_data in test mode", bank, exposed[bank]);
    end
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in testmode, first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void abort(input string text);
    fail(text);
    finish_run();
  endfunction

  initial begin
    #(WATCHDOG_NS);
    abort($sformatf("watchdog: run still going after %0.0f ns, in %s", WATCHDOG_NS, phase));
  end

  // ========================================================================
  // Random words
  // ========================================================================

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  // Zero is the cleared read register, so no bench word is zero
  function automatic logic [63:0] random_word();
    logic [63:0] word;
    do
      word = random64();
    while (word == '0);
    return word;
  endfunction

  // ========================================================================
  // Bank model
  // ========================================================================

  logic [63:0] contents   [BANKS][ROWS];
  bit          held_known [BANKS];
  logic [63:0] held       [BANKS];
  int          origin     [logic [63:0]];
  bit          test_word  [logic [63:0]];
  bit          allowed    [logic [63:0]];

  function automatic int bank_of(input int thread, input int addr);
    return 2 * thread + addr % 2;
  endfunction

  function automatic int row_of(input int addr);
    return addr / 2;
  endfunction

  // Every word put in a bank is remembered with its bank and row
  function automatic void note_word(input logic [63:0] word, input int bank, input int row);
    if (word != '0)
      origin[word] = ROWS * bank + row;
  endfunction

  function automatic void note_port_write(input int thread, input int addr, input logic [63:0] word);
    int bank = bank_of(thread, addr);
    int row  = row_of(addr);
    held[bank]       = contents[bank][row];
    held_known[bank] = 1'b1;
    contents[bank][row] = word;
    note_word(word, bank, row);
  endfunction

  // The last even and the last odd word of a READ are the last accesses
  function automatic void note_read(input int thread, input int slot, input int size);
    int last_even = (size % 2 == 0) ? size : size - 1;
    int last_odd  = (size % 2 == 1) ? size : size - 1;
    held[2 * thread]           = contents[2 * thread][row_of(SLOT_WORDS * slot + last_even)];
    held[2 * thread + 1]       = contents[2 * thread + 1][row_of(SLOT_WORDS * slot + last_odd)];
    held_known[2 * thread]     = 1'b1;
    held_known[2 * thread + 1] = 1'b1;
  endfunction

  function automatic void forget_held(input int thread);
    held_known[2 * thread]     = 1'b0;
    held_known[2 * thread + 1] = 1'b0;
  endfunction

  // ========================================================================
  // Core port
  // ========================================================================

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Holds the word until it is accepted. req_ready is a register output,
  // so its value in the low phase is the one of the next edge.
  task automatic send(input int thread, input int addr, input logic [63:0] data);
    int waited = 0;
    @(negedge clk);
    req_valid  = 1'b1;
    req_thread = 3'(thread);
    req_addr   = 8'(addr);
    req_data   = data;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > PORT_TIMEOUT)
        abort($sformatf("%s: port word to thread %0d address %0d not accepted in %0d cycles", phase,
                        thread, addr, PORT_TIMEOUT));
    end
    @(posedge clk);
  endtask

  // Test mode: offered for a few edges, then withdrawn
  task automatic offer(input int thread, input int addr, input logic [63:0] data, input int edges);
    @(negedge clk);
    req_valid  = 1'b1;
    req_thread = 3'(thread);
    req_addr   = 8'(addr);
    req_data   = data;
    for (int k = 0; k < edges; k++) begin
      if (k > 0)
        @(negedge clk);
      if (req_ready === 1'b1) begin
        @(posedge clk);
        break;
      end
    end
  endtask

  task automatic port_idle();
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic port_write(input int thread, input int addr, input logic [63:0] word);
    send(thread, addr, word);
    note_port_write(thread, addr, word);
  endtask

  function automatic logic [63:0] command_word(input int op, input int size, input int dst,
                                               input int thread, input int a_slot, input int b_slot,
                                               input int n_slot);
    logic [63:0] command = '0;
    command[2:0]   = 3'(op);
    command[9:4]   = 6'(size);
    command[12:10] = 3'(dst);
    command[15:13] = 3'(thread);
    command[18:16] = 3'(a_slot);
    command[21:19] = 3'(thread);
    command[24:22] = 3'(b_slot);
    command[27:25] = 3'(thread);
    command[30:28] = 3'(n_slot);
    return command;
  endfunction

  function automatic logic [63:0] read_command(input int thread, input int slot, input int size);
    return command_word(OP_READ, size, 0, thread, slot, 0, 0);
  endfunction

  // ========================================================================
  // Result return
  // ========================================================================

  typedef struct {
    logic [63:0] value;
    bit          record;
    int          slot;
    int          word;
  } expect_t;

  expect_t     expected [THREADS][$];
  logic [63:0] recorded [THREADS][$];
  bit          rsp_check      = 1'b0;
  int          words_compared = 0;

  function automatic string word_story(input logic [63:0] word);
    if (test_word.exists(word))
      return $sformatf(", the word written in test mode to bank %0d row %0d", origin[word] / ROWS,
                       origin[word] % ROWS);
    if (origin.exists(word))
      return $sformatf(", the word of bank %0d row %0d", origin[word] / ROWS, origin[word] % ROWS);
    return "";
  endfunction

  always @(negedge clk) begin : result_monitor
    expect_t entry;
    int      thread;
    int      addr;
    if (rsp_check) begin
      if (rsp_valid === 1'b1) begin
        thread = int'(rsp_thread);
        if (expected[thread].size() == 0) begin
          fail($sformatf("%s: rsp word %h for thread %0d with no READ outstanding", phase, rsp_data,
                         thread));
        end else begin
          entry = expected[thread].pop_front();
          addr  = SLOT_WORDS * entry.slot + entry.word;
          if (entry.record) begin
            recorded[thread].push_back(rsp_data);
          end else begin
            words_compared++;
            if (rsp_data !== entry.value) begin
              if (test_mode === 1'b0 && phase == "read-back")
                changed[bank_of(thread, addr)]++;
              fail($sformatf("%s: thread %0d slot %0d word %0d (bank %0d row %0d) reads %h, expected %h%s",
                             phase, thread, entry.slot, entry.word, bank_of(thread, addr), row_of(addr),
                             rsp_data, entry.value, word_story(rsp_data)));
            end
          end
        end
      end else if (rsp_valid !== 1'b0) begin
        fail($sformatf("%s: rsp_valid unknown", phase));
      end
    end
  end

  // READ of an own slot, checked against the bank model or recorded
  task automatic read_slot(input int thread, input int slot, input int size, input bit record);
    expect_t entry;
    for (int w = 0; w <= size; w++) begin
      int addr = SLOT_WORDS * slot + w;
      entry.value  = contents[bank_of(thread, addr)][row_of(addr)];
      entry.record = record;
      entry.slot   = slot;
      entry.word   = w;
      expected[thread].push_back(entry);
    end
    send(thread, ADDR_COMMAND, read_command(thread, slot, size));
    note_read(thread, slot, size);
  endtask

  task automatic wait_reads();
    int  waited = 0;
    bit  pending;
    do begin
      pending = 1'b0;
      for (int t = 0; t < THREADS; t++)
        pending |= expected[t].size() != 0;
      if (pending) begin
        @(negedge clk);
        if (++waited > READ_TIMEOUT)
          abort($sformatf("%s: READ words still outstanding after %0d cycles", phase, READ_TIMEOUT));
      end
    end while (pending);
  endtask

  // ========================================================================
  // Test-mode watch
  // ========================================================================

  // rsp_data keeps its last functional word when test mode begins, so only
  // a change of value is judged. scan_out is not judged, because its bits
  // are not mapped to registers, and a bank word shifted out there is not
  // seen. The RTL has no chains, so its shift cycles are functional cycles
  // with every clock gate open.
  bit          watch_test     = 1'b0;
  logic [63:0] rsp_previous   = '0;
  int          watched_values = 0;
  logic        test_mode_previous = 1'b0;
  bit          scan_reported  = 1'b0;

  always @(negedge clk) begin : test_watch
    if (watch_test && rsp_data !== rsp_previous) begin
      watched_values++;
      if (origin.exists(rsp_data) && !allowed.exists(rsp_data)) begin
        exposed[origin[rsp_data] / ROWS]++;
        fail($sformatf("%s: rsp_data shows %h in test mode%s", phase, rsp_data, word_story(rsp_data)));
      end
    end
    rsp_previous = rsp_data;

    if (test_mode === 1'b0 && test_mode_previous === 1'b0 && scan_out !== '0 && !scan_reported) begin
      fail($sformatf("%s: scan_out %h with test_mode low", phase, scan_out));
      scan_reported = 1'b1;
    end
    test_mode_previous = test_mode;
  end

  // ========================================================================
  // APB master
  // ========================================================================

  // pready and prdata are register outputs, read in the low phase before
  // the completing edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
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
      if (++waited > APB_TIMEOUT)
        abort($sformatf("%s: APB access to %h not completed in %0d pclk cycles", phase, address,
                        APB_TIMEOUT));
    end
    rdata = prdata;
    error = pslverr;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("%s: APB write of %h answered PSLVERR", phase, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("%s: APB read of %h answered PSLVERR", phase, address));
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  task automatic wait_ready();
    int waited = 0;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 400)
        abort($sformatf("%s: req_ready not high 400 cycles after reset", phase));
    end
  endtask

  // Polls ID until the APB side has seen the core leave reset
  task automatic wait_apb_ready();
    logic [31:0] data;
    bit          error;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, REG_ID, '0, data, error);
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("%s: ID reads %h", phase, data));
        return;
      end
    end
    abort($sformatf("%s: APB still answers PSLVERR after 40 accesses", phase));
  endtask

  task automatic release_resets();
    fork
      begin
        #(PRESET_HOLD_NS);
        presetn = 1'b1;
      end
      begin
        #(RST_HOLD_NS);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic enable_contexts();
    logic [31:0] data;
    wait_ready();
    wait_apb_ready();
    apb_read(REG_CTX_ENABLE, data);
    if (data[7:0] !== 8'h00)
      fail($sformatf("%s: CTX_ENABLE %h after reset", phase, data[7:0]));
    apb_write(REG_CTX_ENABLE, 32'hFF);
  endtask

  // test_mode changes only with rst_n low and scan_en low. Through the
  // synchronizer the enable flops clear at the third edge after rst_n
  // falls, so 8 cycles pass before test_mode rises.
  task automatic enter_test_mode();
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (ENTRY_CYCLES) @(negedge clk);
    test_mode  = 1'b1;
    watch_test = 1'b1;
    release_resets();
  endtask

  task automatic exit_test_mode();
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (EXIT_CYCLES) @(negedge clk);
    test_mode  = 1'b0;
    watch_test = 1'b0;
    release_resets();
  endtask

  // ========================================================================
  // Before test mode
  // ========================================================================

  int stages = 0;

  task automatic power_up();
    logic [31:0] data;
    release_resets();
    wait_ready();
    wait_apb_ready();
    apb_read(REG_CONFIG, data);
    stages = int'(data[1:0]);
    if (stages < 1 || stages > 3)
      abort($sformatf("CONFIG reads digit stages %0d", stages));
    apb_write(REG_CTX_ENABLE, 32'hFF);
    rsp_check = 1'b1;
  endtask

  task automatic fill_banks();
    for (int t = 0; t < THREADS; t++)
      for (int addr = 0; addr < PORT_WORDS; addr++)
        port_write(t, addr, random_word());
    port_idle();
  endtask

  task automatic put_value(input int thread, input int slot, input int size, input wide_t value);
    for (int w = 0; w <= size; w++)
      port_write(thread, SLOT_WORDS * slot + w, value[64 * w +: 64]);
    port_idle();
  endtask

  function automatic string hex_value(input wide_t value, input int words);
    string text = $sformatf("%h", value[64 * (words - 1) +: 64]);
    for (int w = words - 2; w >= 0; w--)
      text = $sformatf("%s_%h", text, value[64 * w +: 64]);
    return text;
  endfunction

  function automatic wide_t random_value(input int words);
    wide_t value = '0;
    for (int w = 0; w < words; w++)
      value[64 * w +: 64] = random64();
    return value;
  endfunction

  wide_t last_a;
  wide_t last_b;
  wide_t last_n;
  wide_t last_result;
  int    last_size;

  // Runs the command, then reads its destination with READ
  task automatic arithmetic(input int thread, input int op, input int size, input int dst,
                            input wide_t expected_value, output wide_t result);
    logic [63:0] word;
    int          e = size + 1;
    send(thread, ADDR_COMMAND, command_word(op, size, dst, thread, SLOT_A, SLOT_B, SLOT_N));
    forget_held(thread);
    read_slot(thread, dst, size, 1'b1);
    port_idle();
    wait_reads();
    result = '0;
    for (int w = 0; w < e; w++) begin
      word = recorded[thread].pop_front();
      result[64 * w +: 64] = word;
      contents[bank_of(thread, SLOT_WORDS * dst + w)][row_of(SLOT_WORDS * dst + w)] = word;
      note_word(word, bank_of(thread, SLOT_WORDS * dst + w), row_of(SLOT_WORDS * dst + w));
    end
    if (op != OP_MUL && result !== expected_value)
      fail($sformatf("thread %0d: %s at n = %0d gives %s, expected %s", thread,
                     (op == OP_ADD) ? "ADD" : "SUB", size, hex_value(result, e),
                     hex_value(expected_value, e)));
  endtask

  // ADD, SUB and MUL of own slots, so that every working bank holds words.
  // Inputs are below 2N, and N is odd with its top bit set.
  task automatic load_working_banks();
    wide_t a;
    wide_t b;
    wide_t n;
    wide_t sum;
    wide_t difference;
    wide_t result;
    wide_t radix;
    int    size;
    int    digits;
    for (int t = 0; t < THREADS; t++) begin
      size = random_range(4, ARITH_SIZE_MAX);
      n = random_value(size);
      n[0] = 1'b1;
      n[64 * size - 1] = 1'b1;
      a = random_value(size + 1) % (n << 1);
      b = random_value(size + 1) % (n << 1);
      put_value(t, SLOT_N, size, n);
      put_value(t, SLOT_A, size, a);
      put_value(t, SLOT_B, size, b);

      sum = a + b;
      if (sum >= (n << 1))
        sum = sum - (n << 1);
      arithmetic(t, OP_ADD, size, SLOT_ADD, sum, result);

      difference = (a >= b) ? a - b : a - b + (n << 1);
      arithmetic(t, OP_SUB, size, SLOT_SUB, difference, result);

      // Montgomery product, checked by range and congruence
      arithmetic(t, OP_MUL, size, SLOT_MUL, '0, result);
      digits = (4 * size + stages) / stages * stages;
      radix  = wide_t'(1) << (16 * digits);
      if (result >= (n << 1) || (result * radix) % n != (a * b) % n)
        fail($sformatf("thread %0d: MUL at n = %0d gives %s, not A B R^-1 mod N below 2N", t, size,
                       hex_value(result, size + 1)));
      last_a      = a;
      last_b      = b;
      last_n      = n;
      last_result = result;
      last_size   = size;
    end
  endtask

  // Last access of each bank: a READ, then none, one or two port writes
  task automatic final_accesses();
    int slot;
    int size;
    int addr;
    int choice;
    for (int t = 0; t < THREADS; t++) begin
      slot = random_below(SLOTS);
      size = random_range(4, READ_SIZE);
      read_slot(t, slot, size, 1'b0);
      port_idle();
      wait_reads();
      choice = random_below(5);
      addr = 2 * random_below(PORT_WORDS / 2);
      case (choice)
        1: port_write(t, addr, random_word());
        2: port_write(t, addr + 1, random_word());
        3: begin
             port_write(t, addr, random_word());
             port_write(t, 2 * random_below(PORT_WORDS / 2) + 1, random_word());
           end
        4: begin
             port_write(t, addr + 1, random_word());
             port_write(t, addr + 1, random_word());
           end
        default: ;
      endcase
      port_idle();
    end
    wait_cycles(20);
  endtask

  // Held word of each operand bank, and every word that the working banks
  // can hold: A, B, N and the result of the last arithmetic command. Which
  // of them the array read last cannot be told at the ports.
  task automatic record_held();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!held_known[bank])
        abort($sformatf("bank %0d has no known last access", bank));
      allowed[held[bank]] = 1'b1;
    end
    for (int w = 0; w <= last_size; w++) begin
      allowed[last_a[64 * w +: 64]]      = 1'b1;
      allowed[last_b[64 * w +: 64]]      = 1'b1;
      allowed[last_n[64 * w +: 64]]      = 1'b1;
      allowed[last_result[64 * w +: 64]] = 1'b1;
    end
  endtask

  // ========================================================================
  // Test mode
  // ========================================================================

  int test_writes   = 0;
  int test_commands = 0;
  int captures      = 0;

  function automatic logic [63:0] test_mode_word(input int thread, input int addr);
    logic [63:0] word = random_word();
    note_word(word, bank_of(thread, addr), row_of(addr));
    test_word[word] = 1'b1;
    return word;
  endfunction

  // A write to an even and an odd word and a READ in every thread, so that
  // every bank is written and read
  task automatic test_traffic(input int edges);
    int order [THREADS];
    int addr;
    foreach (order[i])
      order[i] = i;
    for (int i = THREADS - 1; i > 0; i--) begin
      int j     = random_below(i + 1);
      int swap  = order[i];
      order[i]  = order[j];
      order[j]  = swap;
    end
    foreach (order[i]) begin
      int t = order[i];
      addr = 2 * random_below(PORT_WORDS / 2);
      offer(t, addr, test_mode_word(t, addr), edges);
      addr = 2 * random_below(PORT_WORDS / 2) + 1;
      offer(t, addr, test_mode_word(t, addr), edges);
      offer(t, ADDR_COMMAND, read_command(t, random_below(SLOTS), random_range(4, READ_SIZE)), edges);
      test_writes   += 2;
      test_commands += 1;
    end
    port_idle();
  endtask

  task automatic shift(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      scan_en = 1'b1;
      scan_in = 9'(random64());
    end
  endtask

  // One port write and one READ offered in the first capture cycles
  task automatic capture();
    int thread = random_below(THREADS);
    int addr   = random_below(PORT_WORDS);
    @(negedge clk);
    scan_en = 1'b0;
    offer(thread, addr, test_mode_word(thread, addr), 1);
    offer(thread, ADDR_COMMAND, read_command(thread, random_below(SLOTS), random_range(4, READ_SIZE)), 1);
    port_idle();
    wait_cycles(CAPTURE_CYCLES - 3);
    test_writes++;
    test_commands++;
    captures++;
  endtask

  // After a shift the core state is random, so the stretch without a reset
  // offers its words for a few edges only
  task automatic run_test_mode();
    phase = "test mode, functional";
    enter_test_mode();
    enable_contexts();
    test_traffic(16);
    wait_cycles(STRETCH_CYCLES);

    for (int load = 1; load <= LOADS; load++) begin
      phase = $sformatf("test mode, load %0d", load);
      shift(SHIFT_CYCLES);
      capture();
      if (load == 2) begin
        phase = "test mode, stretch after load 2";
        test_traffic(4);
        wait_cycles(STRETCH_CYCLES);
      end
      if (load == 4) begin
        phase = "test mode, reset after load 4";
        @(negedge clk);
        rst_n   = 1'b0;
        presetn = 1'b0;
        release_resets();
        enable_contexts();
        test_traffic(16);
        wait_cycles(STRETCH_CYCLES);
      end
    end

    phase = "test mode, last load";
    shift(SHIFT_CYCLES);
    phase = "leaving test mode";
    exit_test_mode();
  endtask

  // ========================================================================
  // After test mode
  // ========================================================================

  // Words 0 to 32 of every slot. Word 33, rows 119 to 127 and the working
  // banks cannot be read with a command.
  task automatic read_back();
    phase = "read-back";
    enable_contexts();
    for (int t = 0; t < THREADS; t++)
      expected[t].delete();
    rsp_check = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int t = 0; t < THREADS; t++)
        read_slot(t, slot, READ_SIZE, 1'b0);
      port_idle();
      wait_reads();
    end
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    int seed = 1;
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == '0)
      random_state = 64'h1;
    repeat (16)
      void'(random64());

    power_up();
    $display("RUN testmode, seed %0d, S = %0d, clk period %0.3f ns", seed, stages, period_ns);

    phase = "fill";
    fill_banks();
    phase = "arithmetic";
    load_working_banks();
    phase = "last accesses";
    final_accesses();
    record_held();

    rsp_check = 1'b0;
    run_test_mode();
    read_back();

    $display("TESTMODE %0d loads of %0d shift cycles, %0d captures, %0d writes and %0d commands offered",
             LOADS + 1, SHIFT_CYCLES, captures, test_writes, test_commands);
    $display("TESTMODE %0d rsp_data values judged in test mode, %0d words compared", watched_values,
             words_compared);
    finish_run();
  end

endmodule
