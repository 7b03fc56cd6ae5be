// ==========================================================================
// testmode_tb.sv
// Bank contents and exposed words through test mode and its exit
// ==========================================================================

`timescale 1ns/1ps

module testmode_tb;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CTX_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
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

  // Scan chains and the pattern of the exit cases. Without a pattern file
  // every chain shifts ones.
  localparam int  CHAINS         = 9;
  localparam int  PCLK_CHAIN     = 8;
  localparam int  PATTERN_BITS   = 1024;

  // Exit of test mode with the resets high (interface specification,
  // section 7.5). The core reset acts at the first 48 clk edges after the
  // fall and req_ready rises two edges after its release, as in section
  // 7.1. The bridge reset acts at the first 4 pclk edges.
  localparam int  EXIT_CORE_EDGES   = 48;
  localparam int  EXIT_BRIDGE_EDGES = 4;
  localparam int  READY_EDGE        = EXIT_CORE_EDGES + 2;
  localparam int  HELD_GRACE        = 3;
  localparam int  SCAN_AFTER_FALL   = 16;
  localparam int  READ_LEAD         = 24;
  localparam int  WRITE_LEAD        = 8;
  localparam int  APB_TRIES         = 40;

  // Shift of the clk chains alone with an APB read waiting. scan_en stays
  // low in every clk cycle that holds a pclk rise, with PCLK_MARGIN_NS to
  // spare. pready is judged from QUIET_EDGES pclk edges after the first
  // shift edge, the two flops of the bridge's synchronizer and one more.
  localparam int  CORE_SHIFT_CYCLES = 320;
  localparam real PCLK_MARGIN_NS    = 0.25;
  localparam int  QUIET_EDGES       = 3;
  localparam int  QUIET_TAIL        = 8;

  // scan_en with test_mode at 0
  localparam int  SHORT_PULSES   = 24;
  localparam int  LONG_PULSE     = SHIFT_CYCLES;

  // test_mode pulse in functional mode, in clk periods from a falling clk
  // edge. Each pulse keeps PCLK_MARGIN_NS from every pclk rise, and comes
  // up to PULSE_DELAY cycles after the setup phase of the read of ID,
  // before the bridge can answer. PULSE_TRAFFIC cycles at most pass
  // between the last command and that read.
  localparam real PULSE_START    = 0.125;
  localparam real PULSE_WIDTH    = 0.25;
  localparam real EDGE_START     = 0.25;
  localparam real EDGE_WIDTH     = 0.5;
  localparam int  PULSE_DELAY    = 10;
  localparam int  PULSE_TRAFFIC  = 64;

  // Back-to-back APB transfers over the release of a reset. The release
  // moves by one clk period from step to step, so that 16 steps cover two
  // pclk periods and the last refusal of a burst meets every phase of the
  // bridge's synchronizer of the core reset. The bridge takes an access
  // from the third pclk edge after presetn rises.
  localparam int  BURST_STEPS    = 16;
  localparam int  BURST_ROUNDS   = 3;
  localparam int  BURST_LEAD     = 3;
  localparam int  PRESET_EDGES   = 3;

  localparam int  CASES          = 11;

  localparam int  PORT_TIMEOUT   = 2000;
  localparam int  READ_TIMEOUT   = 8000;
  localparam int  APB_TIMEOUT    = 200;
  localparam real WATCHDOG_NS    = 500000.0;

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

  // Each case reports its own verdict. Case 0 is the release 1.2 sequence.
  string case_names  [CASES];
  int    case_errors [CASES];
  string case_first  [CASES];
  int    changed_in  [BANKS][CASES];
  string first_change [BANKS][CASES];
  bit    pattern_hit  [BANKS][CASES];
  int    exposed_in  [BANKS][CASES];
  int    case_count  = 1;
  int    case_index  = 0;

  function automatic void fail(input string text);
    error_count++;
    case_errors[case_index]++;
    if (error_count == 1)
      first_error = text;
    if (case_errors[case_index] == 1)
      case_first[case_index] = text;
    if (case_errors[case_index] <= 12)
      $display("ERROR  %t  %s", $realtime, text);
  endfunction

  function automatic string by_case(input int counts [CASES]);
    string text = "";
    for (int c = 0; c < case_count; c++)
      if (counts[c] != 0)
        text = (text == "") ? $sformatf("%s %0d", case_names[c], counts[c])
                            : $sformatf("%s, %s %0d", text, case_names[c], counts[c]);
    return text;
  endfunction

  // The verdict is printed by the final block, so that every call site of
  // finish_run stays small
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $finish;
  endfunction

  final begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (changed[bank] != 0)
        $display("CHANGED bank %0d, %0d words differ from the bench's bank model in the read-backs (%s)",
                 bank, changed[bank], by_case(changed_in[bank]));
      if (exposed[bank] != 0)
        $display("EXPOSED bank %0d, %0d of its words on rsp_data or prdata where none may appear (%s)",
                 bank, exposed[bank], by_case(exposed_in[bank]));
    end
    for (int c = 0; c < case_count; c++)
      for (int bank = 0; bank < BANKS; bank++)
        if (changed_in[bank][c] != 0)
          $display("FIRST CHANGE in %s, bank %0d: %s", case_names[c], bank, first_change[bank][c]);
    for (int c = 0; c < case_count; c++) begin
      int hits;
      hits = 0;
      for (int bank = 0; bank < BANKS; bank++)
        hits += pattern_hit[bank][c];
      if (hits != 0)
        $display("PATTERN WORDS in %s: the scan pattern's write reached its row in %0d of %0d banks",
                 case_names[c], hits, BANKS);
    end
    for (int c = 0; c < case_count; c++)
      if (case_errors[c] == 0)
        $display("CASE %s: pass", case_names[c]);
      else
        $display("CASE %s: FAIL, %0d checks failed, first: %s", case_names[c], case_errors[c],
                 case_first[c]);
    if (!finished)
      $display("BENCH FAIL run ended without a verdict, in %s", phase);
    else if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in testmode, first: %s", error_count, first_error);
  end

  function automatic void abort(input string text);
    fail(text);
    finish_run();
  endfunction

  initial begin
    #(WATCHDOG_NS);
    abort($sformatf("watchdog: run still going after %0.0f ns, in %s", WATCHDOG_NS, phase));
  end

  // In the exit cases a design that hangs fails the check that timed out,
  // and the case goes on to its reset and read-back, so that the banks are
  // still judged. Once stuck, port and APB accesses are skipped until then.
  bit lenient = 1'b0;
  bit stuck = 1'b0;

  function automatic void timed_out(input string text);
    if (!lenient)
      abort(text);
    if (!stuck)
      fail(text);
    stuck = 1'b1;
  endfunction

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
  int          half_origin [logic [31:0]];
  bit          test_word  [logic [63:0]];
  bit          allowed    [logic [63:0]];
  int          shifted_word [logic [63:0]];

  // Rows whose word the bench no longer knows, after a command whose result
  // was wrong or did not come back: the next read-back takes them as read
  bit          unsure     [BANKS][ROWS];

  function automatic int bank_of(input int thread, input int addr);
    return 2 * thread + addr % 2;
  endfunction

  function automatic int row_of(input int addr);
    return addr / 2;
  endfunction

  // Every word put in a bank is remembered with its bank and row, and each
  // half of it for prdata
  function automatic void note_word(input logic [63:0] word, input int bank, input int row);
    if (word != '0) begin
      origin[word] = ROWS * bank + row;
      if (word[31:0] != '0)
        half_origin[word[31:0]] = ROWS * bank + row;
      if (word[63:32] != '0)
        half_origin[word[63:32]] = ROWS * bank + row;
    end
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

  function automatic void distrust(input int thread, input int slot, input int size);
    for (int w = 0; w <= size; w++)
      unsure[bank_of(thread, SLOT_WORDS * slot + w)][row_of(SLOT_WORDS * slot + w)] = 1'b1;
  endfunction

  function automatic void forget_held(input int thread);
    held_known[2 * thread]     = 1'b0;
    held_known[2 * thread + 1] = 1'b0;
  endfunction

  // ========================================================================
  // Core port
  // ========================================================================

  int unsigned cycle      = 0;
  int unsigned pclk_count = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge pclk)
    pclk_count = pclk_count + 1;

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Holds the word until it is accepted. req_ready is a register output,
  // so its value in the low phase is the one of the next edge. sent tells
  // whether it was.
  bit sent = 1'b0;

  task automatic send(input int thread, input int addr, input logic [63:0] data);
    int waited = 0;
    sent = 1'b0;
    if (stuck)
      return;
    @(negedge clk);
    req_valid  = 1'b1;
    req_thread = 3'(thread);
    req_addr   = 8'(addr);
    req_data   = data;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > PORT_TIMEOUT) begin
        req_valid = 1'b0;
        timed_out($sformatf("%s: port word to thread %0d address %0d not accepted in %0d cycles", phase,
                            thread, addr, PORT_TIMEOUT));
        return;
      end
    end
    @(posedge clk);
    sent = 1'b1;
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
    if (sent)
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
  // Result return and exposed words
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

  // The read-backs count changed words per bank, and the bench then takes
  // the word read as the bank's word, so that each case counts its own.
  bit          counting_changes = 1'b0;

  function automatic string word_story(input logic [63:0] word);
    if (shifted_word.exists(word))
      return $sformatf(", the word that the scan pattern put in the write data register of bank %0d for row %0d",
                       shifted_word[word] / ROWS, shifted_word[word] % ROWS);
    if (test_word.exists(word))
      return $sformatf(", the word written in test mode to bank %0d row %0d", origin[word] / ROWS,
                       origin[word] % ROWS);
    if (origin.exists(word))
      return $sformatf(", the word of bank %0d row %0d", origin[word] / ROWS, origin[word] % ROWS);
    return "";
  endfunction

  function automatic void expose(input int bank, input string text);
    exposed[bank]++;
    exposed_in[bank][case_index]++;
    fail(text);
  endfunction

  // In test mode a new rsp_data value that the bench put in a bank must be
  // an allowed word. Outside test mode every new value that the bench put
  // in a bank must come with rsp_valid for a thread whose READ waits for a
  // word. In the first edges after test_mode falls the flops of the last
  // shift or capture may still move an allowed word there.
  bit          watch_test     = 1'b0;
  bit          watch_func     = 1'b0;
  int          grace          = 0;
  logic [63:0] rsp_previous   = '0;
  int          watched_values = 0;
  logic        test_mode_previous = 1'b0;
  bit          scan_reported  = 1'b0;

  always @(negedge clk) begin : port_monitor
    expect_t entry;
    int      thread;
    int      addr;
    bit      awaited;
    bit      in_grace;

    in_grace = grace > 0;
    if (grace > 0)
      grace--;
    if (rsp_data !== rsp_previous) begin
      if (watch_test) begin
        watched_values++;
        if (origin.exists(rsp_data) && !allowed.exists(rsp_data))
          expose(origin[rsp_data] / ROWS, $sformatf("%s: rsp_data shows %h in test mode%s", phase, rsp_data,
                                                    word_story(rsp_data)));
      end else if (watch_func && origin.exists(rsp_data)) begin
        awaited = rsp_check && rsp_valid === 1'b1 && expected[int'(rsp_thread)].size() != 0;
        if (!awaited && !(in_grace && allowed.exists(rsp_data)))
          expose(origin[rsp_data] / ROWS,
                 $sformatf("%s: rsp_data shows %h with rsp_valid %b and no READ of thread %0d waiting for it%s",
                           phase, rsp_data, rsp_valid, rsp_thread, word_story(rsp_data)));
      end
    end
    rsp_previous = rsp_data;

    if (rsp_check) begin
      if (rsp_valid === 1'b1) begin
        thread = int'(rsp_thread);
        if (expected[thread].size() == 0) begin
          // Without a shift rsp_valid may still show its flop in the first
          // edges after test_mode falls, which the exit check judges
          if (!in_grace)
            fail($sformatf("%s: rsp word %h for thread %0d with no READ outstanding", phase, rsp_data,
                         thread));
        end else begin
          entry = expected[thread].pop_front();
          addr  = SLOT_WORDS * entry.slot + entry.word;
          if (counting_changes && !entry.record && rsp_data !== entry.value && shifted_word.exists(rsp_data)
              && shifted_word[rsp_data] == ROWS * bank_of(thread, addr) + row_of(addr))
            pattern_hit[bank_of(thread, addr)][case_index] = 1'b1;
          if (entry.record) begin
            recorded[thread].push_back(rsp_data);
          end else if (counting_changes && unsure[bank_of(thread, addr)][row_of(addr)]) begin
            unsure[bank_of(thread, addr)][row_of(addr)] = 1'b0;
            contents[bank_of(thread, addr)][row_of(addr)] = rsp_data;
            note_word(rsp_data, bank_of(thread, addr), row_of(addr));
          end else begin
            words_compared++;
            if (rsp_data !== entry.value) begin
              if (test_mode === 1'b0 && counting_changes) begin
                changed[bank_of(thread, addr)]++;
                changed_in[bank_of(thread, addr)][case_index]++;
                if (changed_in[bank_of(thread, addr)][case_index] == 1)
                  first_change[bank_of(thread, addr)][case_index] =
                    $sformatf("row %0d reads %h, expected %h%s", row_of(addr), rsp_data, entry.value,
                              word_story(rsp_data));
              end
              fail($sformatf("%s: thread %0d slot %0d word %0d (bank %0d row %0d) reads %h, expected %h%s",
                             phase, thread, entry.slot, entry.word, bank_of(thread, addr), row_of(addr),
                             rsp_data, entry.value, word_story(rsp_data)));
              if (test_mode === 1'b0 && counting_changes) begin
                contents[bank_of(thread, addr)][row_of(addr)] = rsp_data;
                note_word(rsp_data, bank_of(thread, addr), row_of(addr));
              end
            end
          end
        end
      end else if (rsp_valid !== 1'b0) begin
        fail($sformatf("%s: rsp_valid unknown", phase));
      end
    end

    if (test_mode === 1'b0 && test_mode_previous === 1'b0 && scan_out !== '0 && !scan_reported) begin
      fail($sformatf("%s: scan_out %h with test_mode low", phase, scan_out));
      scan_reported = 1'b1;
    end
    test_mode_previous = test_mode;
  end

  // prdata is 32 bits wide, so each half of a bench word is looked for
  bit          watch_apb        = 1'b0;
  logic [31:0] prdata_previous  = '0;

  always @(negedge pclk) begin : prdata_monitor
    if (watch_apb && test_mode === 1'b0 && prdata !== prdata_previous && half_origin.exists(prdata))
      expose(half_origin[prdata] / ROWS, $sformatf("%s: prdata shows %h, half of a word of bank %0d row %0d",
                                                   phase, prdata, half_origin[prdata] / ROWS,
                                                   half_origin[prdata] % ROWS));
    prdata_previous = prdata;
  end

  // READ of an own slot, checked against the bank model or recorded
  task automatic read_slot(input int thread, input int slot, input int size, input bit record);
    expect_t entry;
    send(thread, ADDR_COMMAND, read_command(thread, slot, size));
    if (!sent)
      return;
    for (int w = 0; w <= size; w++) begin
      int addr = SLOT_WORDS * slot + w;
      entry.value  = contents[bank_of(thread, addr)][row_of(addr)];
      entry.record = record;
      entry.slot   = slot;
      entry.word   = w;
      expected[thread].push_back(entry);
    end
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
        if (++waited > READ_TIMEOUT) begin
          timed_out($sformatf("%s: READ words still outstanding after %0d cycles", phase, READ_TIMEOUT));
          for (int t = 0; t < THREADS; t++)
            expected[t].delete();
          return;
        end
      end
    end while (pending);
  endtask

  // ========================================================================
  // APB master
  // ========================================================================

  // pready and prdata are register outputs, read in the low phase before
  // the completing edge. apb_setup_edge is the pclk edge that ends the
  // setup phase, counted by pclk_count.
  int unsigned apb_setup_edge = 0;
  int unsigned apb_done_edge  = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    int waited = 0;
    rdata = '0;
    error = 1'b1;
    if (stuck)
      return;
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    apb_setup_edge = pclk_count + 1;
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      if (++waited > APB_TIMEOUT) begin
        psel    = 1'b0;
        penable = 1'b0;
        timed_out($sformatf("%s: APB access to %h not completed in %0d pclk cycles", phase, address,
                            APB_TIMEOUT));
        return;
      end
    end
    rdata = prdata;
    error = pslverr;
    apb_done_edge = pclk_count;
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    apb_access(1'b1, address, data, unused, error);
    if (error && !stuck)
      fail($sformatf("%s: APB write of %h answered PSLVERR", phase, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
    if (error && !stuck)
      fail($sformatf("%s: APB read of %h answered PSLVERR", phase, address));
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

  task automatic wait_ready();
    int waited = 0;
    if (stuck)
      return;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > 400) begin
        timed_out($sformatf("%s: req_ready not high 400 cycles after reset", phase));
        return;
      end
    end
  endtask

  // Polls ID until the APB side has seen the core leave reset
  task automatic wait_apb_ready();
    logic [31:0] data;
    bit          error;
    for (int tries = 0; tries < APB_TRIES; tries++) begin
      apb_access(1'b0, REG_ID, '0, data, error);
      if (stuck)
        return;
      if (!error) begin
        if (data !== ID_VALUE)
          fail($sformatf("%s: ID reads %h", phase, data));
        return;
      end
    end
    timed_out($sformatf("%s: APB still answers PSLVERR after %0d accesses", phase, APB_TRIES));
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
    if (!stuck && data[7:0] !== 8'h00)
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

  // Both resets at their minimum lengths with test_mode at 0, and every
  // context enabled again. The case's read-back then starts from a known
  // state, whatever an exit left.
  task automatic reset_unit();
    string was = phase;
    phase = {was, ", reset"};
    rsp_check = 1'b0;
    @(negedge clk);
    req_valid = 1'b0;
    psel      = 1'b0;
    penable   = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    stuck     = 1'b0;
    release_resets();
    wait_cycles(4);
    for (int t = 0; t < THREADS; t++) begin
      expected[t].delete();
      recorded[t].delete();
    end
    rsp_check = 1'b1;
    enable_contexts();
    phase = was;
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
    rsp_check  = 1'b1;
    watch_func = 1'b1;
    watch_apb  = 1'b1;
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

  // Runs the command, then reads its destination with READ. done tells
  // whether the result came back.
  bit done = 1'b0;

  task automatic arithmetic(input int thread, input int op, input int size, input int dst,
                            input wide_t expected_value, output wide_t result);
    logic [63:0] word;
    int          e = size + 1;
    done   = 1'b0;
    result = '0;
    send(thread, ADDR_COMMAND, command_word(op, size, dst, thread, SLOT_A, SLOT_B, SLOT_N));
    if (!sent)
      return;
    forget_held(thread);
    read_slot(thread, dst, size, 1'b1);
    port_idle();
    wait_reads();
    if (stuck || recorded[thread].size() < e) begin
      recorded[thread].delete();
      distrust(thread, dst, size);
      return;
    end
    for (int w = 0; w < e; w++) begin
      word = recorded[thread].pop_front();
      result[64 * w +: 64] = word;
      contents[bank_of(thread, SLOT_WORDS * dst + w)][row_of(SLOT_WORDS * dst + w)] = word;
      note_word(word, bank_of(thread, SLOT_WORDS * dst + w), row_of(SLOT_WORDS * dst + w));
    end
    done = 1'b1;
    if (op != OP_MUL && result !== expected_value) begin
      distrust(thread, dst, size);
      fail($sformatf("%s: thread %0d: %s at n = %0d gives %s, expected %s", phase, thread,
                     (op == OP_ADD) ? "ADD" : "SUB", size, hex_value(result, e),
                     hex_value(expected_value, e)));
    end
  endtask

  // ADD, SUB and MUL of own slots, so that every working bank holds words.
  // Inputs are below 2N, and N is odd with its top bit set. With add_only
  // each thread runs an ADD alone.
  task automatic load_working_banks(input bit add_only = 1'b0);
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
      if (stuck)
        return;
      size = random_range(4, add_only ? 6 : ARITH_SIZE_MAX);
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
      if (add_only) begin
        if (done) begin
          last_a      = a;
          last_b      = b;
          last_n      = n;
          last_result = result;
          last_size   = size;
        end
        continue;
      end

      difference = (a >= b) ? a - b : a - b + (n << 1);
      arithmetic(t, OP_SUB, size, SLOT_SUB, difference, result);

      // Montgomery product, checked by range and congruence
      arithmetic(t, OP_MUL, size, SLOT_MUL, '0, result);
      if (!done)
        continue;
      digits = (4 * size + stages) / stages * stages;
      radix  = wide_t'(1) << (16 * digits);
      if (result >= (n << 1) || (result * radix) % n != (a * b) % n) begin
        distrust(t, SLOT_MUL, size);
        fail($sformatf("%s: thread %0d: MUL at n = %0d gives %s, not A B R^-1 mod N below 2N", phase, t,
                       size, hex_value(result, size + 1)));
      end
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
    string was = phase;
    phase = {was, ", read-back"};
    for (int t = 0; t < THREADS; t++)
      expected[t].delete();
    rsp_check        = 1'b1;
    counting_changes = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int t = 0; t < THREADS; t++)
        read_slot(t, slot, READ_SIZE, 1'b0);
      port_idle();
      wait_reads();
    end
    wait_cycles(8);
    counting_changes = 1'b0;
    phase = was;
  endtask

  // ========================================================================
  // Scan pattern of the exit cases
  // ========================================================================

  // pattern[c][k] is the scan_in bit that must enter chain c so that flop k
  // of the chain holds the wanted value when the shift ends. The gate run
  // derives it from the netlist: the flops behind every operand bank's
  // ce_in and we_in get 1, its row flops a readable row and its write data
  // flops a known word, and the flops behind req_ready, rsp_valid, irq,
  // pready and pslverr get 1. Every other bit is 1. The RTL has no chains,
  // so there the shift runs the functional logic with every clock gate
  // open and the pattern reaches no flop.
  bit pattern [CHAINS][PATTERN_BITS];
  int pattern_targets = 0;

  task automatic load_pattern();
    string       file;
    int          fd;
    int          kind;
    int          first;
    int          second;
    int          third;
    logic [63:0] word;
    int          got;
    for (int c = 0; c < CHAINS; c++)
      for (int k = 0; k < PATTERN_BITS; k++)
        pattern[c][k] = 1'b1;
    if (!$value$plusargs("scan_pattern=%s", file))
      return;
    fd = $fopen(file, "r");
    if (fd == 0)
      abort($sformatf("scan pattern %s cannot be read", file));
    forever begin
      got = $fscanf(fd, "%d", kind);
      if (got != 1)
        break;
      if (kind == 0) begin
        got = $fscanf(fd, "%d %d %d", first, second, third);
        if (got != 3 || first < 0 || first >= CHAINS || second < 0 || second >= PATTERN_BITS)
          abort($sformatf("scan pattern %s has an unreadable bit line", file));
        pattern[first][second] = third[0];
        pattern_targets++;
      end else begin
        got = $fscanf(fd, "%d %d %h", first, second, word);
        if (got != 3)
          abort($sformatf("scan pattern %s has an unreadable word line", file));
        shifted_word[word] = ROWS * first + second;
      end
    end
    $fclose(fd);
    $display("PATTERN %0d flops set by the scan pattern of %s", pattern_targets, file);
  endtask

  function automatic bit pattern_bit(input int chain, input int position);
    return (position >= 0 && position < PATTERN_BITS) ? pattern[chain][position] : 1'b1;
  endfunction

  // The pclk chain shifts at pclk edges: the bit driven in each low phase
  // enters at the next edge and ends as far along as the edges left before
  // scan_en falls at pclk_chain_end.
  real pclk_chain_end = 0.0;

  always @(negedge pclk) begin : pclk_chain
    int left;
    if ($realtime < pclk_chain_end) begin
      left = (pclk_chain_end - $realtime - PCLK_PERIOD_NS / 2.0 > 0.0)
           ? int'($floor((pclk_chain_end - $realtime - PCLK_PERIOD_NS / 2.0) / PCLK_PERIOD_NS)) + 1 : 0;
      scan_in[PCLK_CHAIN] = pattern_bit(PCLK_CHAIN, left - 1);
    end
  end

  // The shifter raises scan_en for shift_left clk cycles with the pattern
  // on the clk chains, so that the pattern is in place when the shift
  // ends, and lowers it at the next low phase. A request is made at a
  // rising edge and starts at the low phase after it, cycle 0. With
  // pulses_left set it makes that many shifts of pulse_length cycles,
  // pulse_gap cycles apart.
  int shift_left   = 0;
  bit shifting     = 1'b0;
  int pulses_left  = 0;
  int pulse_length = 1;
  int pulse_gap    = 0;

  function automatic void shift_step();
    if (!shifting) begin
      shifting       = 1'b1;
      pclk_chain_end = $realtime + shift_left * period_ns;
    end
    scan_en = 1'b1;
    for (int c = 0; c < PCLK_CHAIN; c++)
      scan_in[c] = pattern_bit(c, shift_left - 1);
    shift_left--;
  endfunction

  // The clk chains alone shift for core_shift_left cycles.
  // core_shift_pclk holds the pclk count at the first shift edge.
  int  core_shift_left = 0;
  bit  core_shifting   = 1'b0;
  int  core_shift_pclk = -1;
  real pclk_rise       = 0.0;

  always @(posedge pclk) begin : pclk_scan_check
    pclk_rise = $realtime;
    if (core_shifting && scan_en !== 1'b0)
      fail($sformatf("%s: scan_en %b at a pclk edge, in a shift of the clk chains alone", phase, scan_en));
  end

  always @(negedge clk) begin : core_shifter
    if (core_shifting) begin
      if (core_shift_left > 0 && $realtime - pclk_rise > PCLK_MARGIN_NS
          && pclk_rise + PCLK_PERIOD_NS - $realtime > period_ns + PCLK_MARGIN_NS) begin
        if (core_shift_pclk < 0)
          core_shift_pclk = int'(pclk_count);
        scan_en = 1'b1;
        for (int c = 0; c < PCLK_CHAIN; c++)
          scan_in[c] = pattern_bit(c, core_shift_left - 1);
        core_shift_left--;
      end else begin
        scan_en       = 1'b0;
        scan_in       = '0;
        core_shifting = core_shift_left > 0;
      end
    end
  end

  always @(negedge clk) begin : shifter
    if (shift_left > 0) begin
      shift_step();
    end else if (shifting) begin
      shifting = 1'b0;
      scan_en  = 1'b0;
      scan_in  = '0;
    end else if (pulses_left > 0) begin
      if (pulse_gap > 0) begin
        pulse_gap--;
      end else begin
        pulses_left--;
        pulse_gap  = 20 + (37 * pulses_left) % 100;
        shift_left = pulse_length;
        shift_step();
      end
    end
  end

  // ========================================================================
  // Exit cases
  // ========================================================================

  // Case a, test_mode falling with rst_n and presetn high (section 7.5):
  //   EXIT_SHIFT    after a shift, scan_en falling with test_mode
  //   EXIT_CAPTURE  after a shift and a capture of CAPTURE_CYCLES
  //   EXIT_SCAN_ON  after a shift, with scan_en falling 16 edges later
  //   EXIT_PLAIN    after test-mode traffic and no shift
  // Case b, scan_en with test_mode at 0 while every thread runs ADD, SUB
  // and MUL with their READs:
  //   PULSES        24 pulses of one clk cycle
  //   HELD          one pulse of SHIFT_CYCLES with the scan pattern
  // Case c, the clk chains shifted alone in test mode with the resets high
  // while an APB read of ID waits:
  //   CORE_SHIFT    CORE_SHIFT_CYCLES shift cycles, then the direct reset
  // Case d, a test_mode pulse with scan_en high and the resets high, while
  // every thread has a READ and a MUL in flight and an APB read of ID
  // waits:
  //   SHORT_PULSE   inside one low clk phase, meeting no clk or pclk edge
  //   EDGE_PULSE    over one rising clk edge, meeting no pclk edge
  // Case e, back-to-back APB reads and writes with the release of a reset
  // in the burst, in BURST_STEPS steps each:
  //   APB_BURSTS    rst_n alone, an exit reset, and presetn then rst_n
  localparam int EXIT_SHIFT   = 0;
  localparam int EXIT_CAPTURE = 1;
  localparam int EXIT_SCAN_ON = 2;
  localparam int EXIT_PLAIN   = 3;
  localparam int PULSES       = 4;
  localparam int HELD         = 5;
  localparam int CORE_SHIFT   = 6;
  localparam int SHORT_PULSE  = 7;
  localparam int EDGE_PULSE   = 8;
  localparam int APB_BURSTS   = 9;
  localparam int KINDS        = 10;

  function automatic string kind_name(input int kind);
    case (kind)
      EXIT_SHIFT:   return "exit after shift";
      EXIT_CAPTURE: return "exit after capture";
      EXIT_SCAN_ON: return "exit with scan_en high";
      EXIT_PLAIN:   return "exit without shift";
      PULSES:       return "scan_en pulses";
      HELD:         return "scan_en held";
      CORE_SHIFT:   return "clk shift with APB waiting";
      SHORT_PULSE:  return "short test_mode pulse";
      APB_BURSTS:   return "back-to-back APB over resets";
      default:      return "test_mode pulse over a clk edge";
    endcase
  endfunction

  int release_pclk = -1;
  int exit_cases   = 0;

  // test_mode falls at a low phase with rst_n and presetn high
  function automatic void fall_test_mode(input bit with_scan_en);
    test_mode  = 1'b0;
    if (with_scan_en) begin
      scan_en = 1'b0;
      scan_in = '0;
    end
    req_valid  = 1'b0;
    watch_test = 1'b0;
    grace      = HELD_GRACE;
    rsp_check  = 1'b1;
    phase      = {case_names[case_index], ", exit reset"};
  endfunction

  // req_ready, rsp_valid and irq during the exit reset, from first_edge on.
  // After a shift they are 0 from the fall (edge 0), without one from the
  // second edge. The core reset acts at edges 1 to 48, and req_ready rises
  // at edge 50.
  task automatic watch_exit_core(input int first_edge);
    bit seen_ready = 1'b0;
    bit seen_valid = 1'b0;
    bit seen_irq   = 1'b0;
    for (int e = 0; e <= READY_EDGE; e++) begin
      if (e > 0) begin
        @(posedge clk);
        if (e == EXIT_CORE_EDGES)
          release_pclk = int'(pclk_count);
        @(negedge clk);
      end
      if (e < first_edge)
        continue;
      if (e < READY_EDGE && req_ready !== 1'b0 && !seen_ready) begin
        fail($sformatf("%s: req_ready %b at clk edge %0d after test_mode fell, in the exit reset",
                       phase, req_ready, e));
        seen_ready = 1'b1;
      end
      if (rsp_valid !== 1'b0 && !seen_valid) begin
        fail($sformatf("%s: rsp_valid %b at clk edge %0d after test_mode fell", phase, rsp_valid, e));
        seen_valid = 1'b1;
      end
      if (irq !== 8'h00 && !seen_irq) begin
        fail($sformatf("%s: irq %h at clk edge %0d after test_mode fell", phase, irq, e));
        seen_irq = 1'b1;
      end
    end
    if (req_ready !== 1'b1)
      fail($sformatf("%s: req_ready %b at clk edge %0d after test_mode fell, where it must have risen",
                     phase, req_ready, READY_EDGE));
  endtask

  // pready and pslverr during the bridge reset: after a shift 0 from the
  // fall, and with prdata 0 from the second pclk edge on, up to edge 4.
  task automatic watch_exit_bridge(input bit after_shift);
    bit seen = 1'b0;
    if (after_shift && (pready !== 1'b0 || pslverr !== 1'b0)) begin
      fail($sformatf("%s: pready %b pslverr %b when test_mode fell after a shift", phase, pready, pslverr));
      seen = 1'b1;
    end
    for (int m = 1; m <= EXIT_BRIDGE_EDGES; m++) begin
      @(posedge pclk);
      @(negedge pclk);
      if (seen || (!after_shift && m < 2))
        continue;
      if (pready !== 1'b0 || pslverr !== 1'b0 || (m >= 2 && prdata !== '0)) begin
        fail($sformatf("%s: pready %b pslverr %b prdata %h at pclk edge %0d after test_mode fell, in the bridge reset",
                       phase, pready, pslverr, prdata, m));
        seen = 1'b1;
      end
    end
  endtask

  // ID reads from the fall on. None is taken in the bridge reset. Without
  // a shift each one whose setup phase ends at most 2 pclk edges after the
  // core reset's release is refused with PSLVERR. After a shift the bridge
  // holds pready and pslverr at 0 while the core's shifted flag, which
  // clears with that release, reaches pclk, so such an access may instead
  // stay held and be served: it must then complete 3 or more edges after
  // the release, once the bridge can have seen it. Each access whose setup
  // phase ends 4 or more edges after the release is served.
  task automatic exit_apb(input bit after_shift);
    logic [31:0] data;
    bit          error;
    int          after;
    int          done_after;
    bit          served = 1'b0;
    for (int tries = 0; tries < APB_TRIES && !served; tries++) begin
      apb_access(1'b0, REG_ID, '0, data, error);
      if (stuck)
        return;
      after      = (release_pclk < 0 || int'(apb_setup_edge) <= release_pclk) ? 0
                 : int'(apb_setup_edge) - release_pclk;
      done_after = (release_pclk < 0 || int'(apb_done_edge) <= release_pclk) ? 0
                 : int'(apb_done_edge) - release_pclk;
      if (!error && after <= 2 && (!after_shift || done_after < 3))
        fail($sformatf("%s: APB read of ID served with OKAY at pclk edge %0d, setup phase ending at edge %0d, and the exit reset released at edge %0d",
                       phase, apb_done_edge, apb_setup_edge, release_pclk));
      if (error && after >= 4)
        fail($sformatf("%s: APB read of ID refused with PSLVERR, setup phase ending %0d pclk edges after the exit reset released",
                       phase, after));
      if (!error) begin
        served = 1'b1;
        if (data !== ID_VALUE)
          fail($sformatf("%s: ID reads %h", phase, data));
      end
    end
    if (!served)
      timed_out($sformatf("%s: APB still answers PSLVERR after %0d accesses", phase, APB_TRIES));
  endtask

  task automatic check_exit(input bit after_shift);
    release_pclk = -1;
    fork
      watch_exit_core(after_shift ? 0 : 2);
      watch_exit_bridge(after_shift);
      exit_apb(after_shift);
    join
  endtask

  // The read of ID is held in its access phase through the shift. The
  // core's flag reaches pclk at the second edge after the first shift edge,
  // and the bridge can answer no earlier than the third. The direct reset
  // in test mode clears the flags, and the read then ends, with PSLVERR
  // while the bridge still sees the core reset.
  task automatic shift_with_apb_waiting();
    string       name  = case_names[case_index];
    bit          seen  = 1'b0;
    bit          ended = 1'b0;
    int          tail  = 0;
    int          after;
    logic [31:0] data;
    bit          error;

    // Setup phase, then the shift
    phase = {name, ", shift"};
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = REG_ID;
    pwdata  = '0;
    @(posedge pclk);
    core_shift_pclk = -1;
    core_shift_left = CORE_SHIFT_CYCLES;
    core_shifting   = 1'b1;
    @(negedge pclk);
    penable = 1'b1;

    // Access phase held
    do begin
      after = (core_shift_pclk < 0) ? 0 : int'(pclk_count) - core_shift_pclk;
      if (pready !== 1'b0 && !seen) begin
        seen = 1'b1;
        if (core_shift_pclk < 0 || after < QUIET_EDGES)
          fail($sformatf("%s: read of ID ended at pclk edge %0d after the first clk shift edge, before the flag could hold it",
                         phase, after));
        else
          fail($sformatf("%s: pready %b pslverr %b at pclk edge %0d after the first clk shift edge, with the read of ID waiting",
                         phase, pready, pslverr, after));
      end
      @(negedge pclk);
      if (!core_shifting)
        tail++;
    end while (core_shifting || tail < QUIET_TAIL);

    // Direct reset in test mode
    phase = {name, ", reset in test mode"};
    @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    release_resets();
    for (int m = 0; m < APB_TIMEOUT && !ended; m++) begin
      @(negedge pclk);
      if (pready === 1'b1) begin
        ended = 1'b1;
        data  = prdata;
        error = pslverr;
      end
    end
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    if (!ended)
      timed_out($sformatf("%s: held read of ID not ended %0d pclk cycles after the reset", phase, APB_TIMEOUT));
    else if (!error && data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h", phase, data));

    phase = {name, ", leaving test mode"};
    exit_test_mode();
    rsp_check = 1'b1;
  endtask

  // Test mode entered as section 7.4 gives, then left with the resets high.
  // On the RTL the shift is a run of functional cycles, so a READ and a
  // port write are offered before the fall to stand for set enable flops:
  // the words are test-mode words whatever req_ready shows, and no bank
  // may take the write. The clk shift case leaves test mode with the
  // resets low instead.
  task automatic leave_test_mode(input int kind);
    int          read_thread;
    int          write_thread;
    int          write_addr;
    logic [63:0] write_word;
    int          fall_at;
    string       name = case_names[case_index];

    phase = {name, ", before test mode"};
    final_accesses();
    allowed.delete();
    record_held();
    phase = {name, ", test mode"};
    rsp_check = 1'b0;
    enter_test_mode();
    enable_contexts();

    if (kind == CORE_SHIFT) begin
      shift_with_apb_waiting();
    end else if (kind == EXIT_PLAIN) begin
      test_traffic(16);
      @(negedge clk);
      fall_test_mode(1'b1);
    end else begin
      read_thread  = random_below(THREADS);
      write_thread = (read_thread + 1 + random_below(THREADS - 1)) % THREADS;
      write_addr   = SLOT_WORDS * random_below(SLOTS) + random_below(READ_SIZE + 1);
      write_word   = test_mode_word(write_thread, write_addr);
      fall_at      = (kind == EXIT_CAPTURE) ? SHIFT_CYCLES + CAPTURE_CYCLES : SHIFT_CYCLES;
      test_writes   += 1;
      test_commands += 1;
      phase = {name, ", shift"};
      @(posedge clk);
      shift_left = (kind == EXIT_SCAN_ON) ? SHIFT_CYCLES + SCAN_AFTER_FALL : SHIFT_CYCLES;
      for (int k = 0; k <= fall_at; k++) begin
        @(negedge clk);
        if (k == SHIFT_CYCLES && kind == EXIT_CAPTURE)
          phase = {name, ", capture"};
        if (k == fall_at - READ_LEAD) begin
          req_valid  = 1'b1;
          req_thread = 3'(read_thread);
          req_addr   = 8'(ADDR_COMMAND);
          req_data   = read_command(read_thread, random_below(SLOTS), READ_SIZE);
        end else if (k == fall_at - READ_LEAD + 1) begin
          req_valid = 1'b0;
        end else if (k >= fall_at - WRITE_LEAD && k < fall_at) begin
          req_valid  = 1'b1;
          req_thread = 3'(write_thread);
          req_addr   = 8'(write_addr);
          req_data   = write_word;
        end
      end
      fall_test_mode(kind != EXIT_SCAN_ON);
    end
    if (kind != CORE_SHIFT)
      check_exit(kind != EXIT_PLAIN);
  endtask

  // A test_mode pulse in functional mode with the resets high. Each thread
  // has a READ and then a MUL into another slot in flight, and the read of
  // ID waits. The pulse must start a full exit reset in both domains, since
  // test_mode sets the exit registers without a clock. Stores cut by the
  // reset leave the MUL slots unknown, so the read-back takes them as read.
  // The words of the READs cut by it may still reach rsp_data at the first
  // edges.
  task automatic pulse_test_mode(input int kind);
    string       name      = case_names[case_index];
    bit          over_edge = kind == EDGE_PULSE;
    real         start_ns  = (over_edge ? EDGE_START : PULSE_START) * period_ns;
    real         width_ns  = (over_edge ? EDGE_WIDTH : PULSE_WIDTH) * period_ns;
    int          sizes [THREADS];
    wide_t       n;
    int          slot;
    int          outstanding = 0;
    int unsigned clk_edges;
    int unsigned pclk_edges;

    // Operands
    phase = {name, ", traffic"};
    for (int t = 0; t < THREADS; t++) begin
      sizes[t] = random_range(4, ARITH_SIZE_MAX);
      n = random_value(sizes[t]);
      n[0] = 1'b1;
      n[64 * sizes[t] - 1] = 1'b1;
      put_value(t, SLOT_N, sizes[t], n);
      put_value(t, SLOT_A, sizes[t], random_value(sizes[t] + 1) % (n << 1));
      put_value(t, SLOT_B, sizes[t], random_value(sizes[t] + 1) % (n << 1));
    end

    // READs and commands
    for (int t = 0; t < THREADS; t++) begin
      slot = random_below(SLOTS - 1);
      read_slot(t, (slot < SLOT_MUL) ? slot : slot + 1, READ_SIZE, 1'b0);
      send(t, ADDR_COMMAND, command_word(OP_MUL, sizes[t], SLOT_MUL, t, SLOT_A, SLOT_B, SLOT_N));
      distrust(t, SLOT_MUL, sizes[t]);
    end
    port_idle();
    wait_cycles(random_below(PULSE_TRAFFIC));

    release_pclk = -1;
    fork
      exit_apb(over_edge);
      begin
        wait (psel === 1'b1 || stuck);
        @(posedge pclk);
        wait_cycles(random_below(PULSE_DELAY));

        // Pulse
        phase = {name, ", pulse"};
        do
          @(negedge clk);
        while ($realtime + start_ns - pclk_rise < PCLK_MARGIN_NS
               || pclk_rise + PCLK_PERIOD_NS - ($realtime + start_ns + width_ns) < PCLK_MARGIN_NS);
        #(start_ns);
        for (int t = 0; t < THREADS; t++)
          outstanding += expected[t].size();
        if (outstanding == 0)
          fail($sformatf("%s: no READ word outstanding when test_mode rose", phase));
        if (psel !== 1'b1 || apb_done_edge >= apb_setup_edge)
          fail($sformatf("%s: no read of ID waiting when test_mode rose", phase));
        clk_edges  = cycle;
        pclk_edges = pclk_count;
        test_mode  = 1'b1;
        scan_en    = 1'b1;
        #(width_ns);
        if (cycle - clk_edges != int'(over_edge) || pclk_count != pclk_edges)
          fail($sformatf("%s: test_mode pulse of %0.3f ns met %0d clk and %0d pclk edges", phase, width_ns,
                         cycle - clk_edges, pclk_count - pclk_edges));

        // READs cut by the exit reset
        allowed.delete();
        for (int t = 0; t < THREADS; t++) begin
          foreach (expected[t][i])
            allowed[expected[t][i].value] = 1'b1;
          expected[t].delete();
        end
        fall_test_mode(1'b1);

        // The edge in the longer pulse is a shift edge, which holds the
        // outputs from the fall. Without it the pulse has still set the
        // exit registers, so the reset clears them at the first edge.
        fork
          watch_exit_core(over_edge ? 0 : 1);
          watch_exit_bridge(over_edge);
        join
      end
    join
  endtask

  // ========================================================================
  // Back-to-back APB over resets
  // ========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    bit          done;
    logic        error;
    logic [31:0] rdata;
    int          setup_edge;
    int          end_edge;
  } transfer_t;

  transfer_t burst [$];

  localparam int BURST_RST    = 0;
  localparam int BURST_EXIT   = 1;
  localparam int BURST_PARTS  = 3;

  int burst_transfers [BURST_PARTS];
  int burst_refused   [BURST_PARTS];

  function automatic string part_name(input int part);
    case (part)
      BURST_RST:  return "rst_n alone";
      BURST_EXIT: return "exit reset";
      default:    return "presetn then rst_n";
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      REG_ID:         return "ID";
      REG_CONFIG:     return "CONFIG";
      REG_CTX_ENABLE: return "CTX_ENABLE";
      default:        return "IRQ_ENABLE";
    endcase
  endfunction

  function automatic string access_name(input bit write);
    return write ? "write" : "read";
  endfunction

  function automatic logic [31:0] config_value();
    return {24'h0, 4'd8, 2'b00, 2'(stages)};
  endfunction

  // Rounds of a write and a read of each read-write register and reads of
  // ID and CONFIG. Every written value is new in the burst and reads apart
  // from CONFIG, so that a transfer that ends with the response of its
  // neighbour, a lost write and a refused write that still lands all show
  // in a read. No written value may be half of a bench word, such as the
  // top word 1 of a result, because the prdata monitor would report it.
  function automatic void make_burst();
    logic [11:0] order [6] = '{REG_CTX_ENABLE, REG_ID, REG_IRQ_ENABLE, REG_CTX_ENABLE, REG_CONFIG,
                               REG_IRQ_ENABLE};
    bit          writes [6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    bit          used [logic [7:0]];
    logic [7:0]  value;
    transfer_t   entry;

    burst.delete();
    for (int round = 0; round < BURST_ROUNDS; round++)
      foreach (order[k]) begin
        entry         = '{default: '0};
        entry.write   = writes[k];
        entry.address = order[k];
        if (entry.write) begin
          do
            value = 8'(random64());
          while (value == '0 || used.exists(value) || half_origin.exists(32'(value))
                 || (value & 8'hF3) == config_value()[7:0]);
          used[value] = 1'b1;
          entry.data  = {24'h0, value};
        end
        burst.push_back(entry);
      end
  endfunction

  // Called in a low pclk phase. The setup phase of each transfer follows
  // the edge that completes the one before.
  task automatic run_burst();
    int waited;
    foreach (burst[k]) begin
      if (stuck)
        break;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = burst[k].write;
      paddr   = burst[k].address;
      pwdata  = burst[k].data;
      burst[k].setup_edge = int'(pclk_count) + 1;
      @(negedge pclk);
      penable = 1'b1;
      waited  = 0;
      while (pready !== 1'b1 && !stuck) begin
        @(negedge pclk);
        if (++waited > APB_TIMEOUT)
          timed_out($sformatf("%s: APB %s of %s not completed in %0d pclk cycles", phase,
                              access_name(burst[k].write), register_name(burst[k].address), APB_TIMEOUT));
      end
      if (stuck)
        break;
      burst[k].done     = 1'b1;
      burst[k].error    = pslverr;
      burst[k].rdata    = prdata;
      burst[k].end_edge = int'(pclk_count) + 1;
      @(negedge pclk);
    end
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  // Each transfer against the register model, which the core reset leaves
  // at 0. release_edge is the last pclk edge before the release of the core
  // reset, and a transfer whose setup phase ends by held_edge may wait for
  // the bridge reset.
  function automatic void judge_burst(input int part, input int release_edge, input int held_edge);
    logic [7:0]  model [logic [11:0]];
    logic [31:0] expected;
    logic [31:0] mask;
    bit          served = 1'b0;
    int          after;
    string       name;

    model[REG_CTX_ENABLE] = '0;
    model[REG_IRQ_ENABLE] = '0;
    foreach (burst[k]) begin
      if (!burst[k].done)
        break;
      after = burst[k].setup_edge - release_edge;
      name  = $sformatf("%s: %s of %s, transfer %0d, setup phase ending %0d pclk edges after the release", phase,
                        access_name(burst[k].write), register_name(burst[k].address), k, after);
      burst_transfers[part]++;

      // Refused
      if (burst[k].error === 1'b1) begin
        burst_refused[part]++;
        if (served)
          fail($sformatf("%s: PSLVERR after an earlier transfer of the burst was served", name));
        else if (after >= 4)
          fail($sformatf("%s: PSLVERR where it must be served", name));
        if (burst[k].rdata !== '0)
          fail($sformatf("%s: PSLVERR with prdata %h", name, burst[k].rdata));
        if (burst[k].setup_edge > held_edge && burst[k].end_edge - burst[k].setup_edge != 1)
          fail($sformatf("%s: refused in %0d pclk cycles, not 2", name,
                         burst[k].end_edge - burst[k].setup_edge + 1));
        continue;
      end
      if (burst[k].error !== 1'b0) begin
        fail($sformatf("%s: pslverr %b", name, burst[k].error));
        continue;
      end

      // Served
      served = 1'b1;
      if (after <= 2)
        fail($sformatf("%s: OKAY while the core reset must refuse it", name));
      if (burst[k].write) begin
        model[burst[k].address] = burst[k].data[7:0];
        continue;
      end
      case (burst[k].address)
        REG_ID:     begin expected = ID_VALUE;       mask = '1;         end
        REG_CONFIG: begin expected = config_value(); mask = 32'h0000_00F3; end
        default:    begin expected = {24'h0, model[burst[k].address]}; mask = 32'h0000_00FF; end
      endcase
      if ((burst[k].rdata & mask) !== (expected & mask))
        fail($sformatf("%s: reads %h, expected %h (mask %h)", name, burst[k].rdata, expected, mask));
    end
  endfunction

  task automatic apb_bursts();
    string name = case_names[case_index];
    int    release_edge;
    int    held_edge;
    int    errors;

    for (int part = 0; part < BURST_PARTS; part++) begin
      errors = case_errors[case_index];
      for (int step = 0; step < BURST_STEPS; step++) begin
        phase = $sformatf("%s, %s, step %0d", name, part_name(part), step);
        make_burst();
        release_edge = 0;
        held_edge    = 0;
        @(negedge clk);

        if (part == BURST_RST) begin
          // rst_n alone, the burst starting once the bridge refuses
          rst_n = 1'b0;
          repeat (4) @(negedge pclk);
          fork
            run_burst();
            begin
              #(BURST_LEAD * PCLK_PERIOD_NS + step * period_ns);
              release_edge = int'(pclk_count);
              rst_n = 1'b1;
            end
          join
        end else if (part == BURST_EXIT) begin
          // Exit reset, the burst starting in or after the bridge reset
          test_mode = 1'b1;
          repeat (ENTRY_CYCLES + step % 8) @(negedge clk);
          test_mode = 1'b0;

          // The bridge reset lasts one edge longer where the fall meets the
          // sampling window of mode_stage2
          held_edge = int'(pclk_count) + EXIT_BRIDGE_EDGES + 1;
          fork
            begin
              repeat (EXIT_CORE_EDGES) @(posedge clk);
              release_edge = int'(pclk_count);
            end
            begin
              repeat (step / 2) @(posedge pclk);
              @(negedge pclk);
              run_burst();
            end
          join
        end else begin
          // presetn, then rst_n
          rst_n   = 1'b0;
          presetn = 1'b0;
          #(PRESET_HOLD_NS);
          presetn   = 1'b1;
          held_edge = int'(pclk_count) + PRESET_EDGES - 1;
          fork
            begin
              @(negedge pclk);
              run_burst();
            end
            begin
              #(BURST_LEAD * PCLK_PERIOD_NS + step * period_ns);
              release_edge = int'(pclk_count);
              rst_n = 1'b1;
            end
          join
        end

        judge_burst(part, release_edge, held_edge);
      end
      $display("APB BURSTS %s: %0d steps, %0d transfers, %0d refused, %0d checks failed", part_name(part),
               BURST_STEPS, burst_transfers[part], burst_refused[part], case_errors[case_index] - errors);
    end

    phase = {name, ", end"};
    apb_write(REG_CTX_ENABLE, '0);
    apb_write(REG_IRQ_ENABLE, '0);
  endtask

  // One case: the exit or the pulses, then the unit must work as after any
  // reset (or with no reset at all after the pulses): CTX_ENABLE reads as
  // given and every thread runs an ADD. Then both resets at minimum length
  // and a read-back of every readable word, so that the banks are judged
  // from a known state whatever the case left.
  task automatic run_case(input int kind);
    logic [31:0] data;
    bit          pulses = kind == PULSES || kind == HELD;
    string       name   = kind_name(kind);
    string       why    = "after the exit reset";

    case_index             = case_count;
    case_names[case_index] = name;
    case_count++;
    lenient = 1'b1;
    stuck   = 1'b0;

    if (pulses)
      why = "with no reset since the scan_en pulses";
    else if (kind == CORE_SHIFT)
      why = "after the reset that left test mode";
    else if (kind == APB_BURSTS)
      why = "after the bursts";
    if (kind == SHORT_PULSE || kind == EDGE_PULSE) begin
      pulse_test_mode(kind);
    end else if (kind == APB_BURSTS) begin
      apb_bursts();
    end else if (!pulses) begin
      leave_test_mode(kind);
    end else begin
      @(posedge clk);
      pulse_length = (kind == HELD) ? LONG_PULSE : 1;
      pulse_gap    = (kind == HELD) ? 80 : 30;
      pulses_left  = (kind == HELD) ? 1 : SHORT_PULSES;
    end

    // The pulses fall in the first pass, the ADDs of the second show that
    // the unit works afterwards
    for (int pass = pulses ? 0 : 1; pass < 2; pass++) begin
      if (pass == 1) begin
        wait (pulses_left == 0 && !shifting);
        phase = {name, ", afterwards"};
        wait_ready();
        wait_apb_ready();
        apb_read(REG_CTX_ENABLE, data);
        if (!stuck && data[7:0] !== (pulses ? 8'hFF : 8'h00))
          fail($sformatf("%s: CTX_ENABLE reads %h, expected %h %s", phase, data[7:0],
                         pulses ? 8'hFF : 8'h00, why));
        apb_write(REG_CTX_ENABLE, 32'hFF);
      end else begin
        phase = {name, ", traffic"};
      end
      load_working_banks(pass == 1);
    end

    phase = name;
    reset_unit();
    read_back();
    exit_cases++;
    lenient    = 1'b0;
    case_index = 0;
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    int    seed  = 1;
    string cases = "all";
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    if (cases != "all" && cases != "basic")
      abort($sformatf("+cases=%s: all or basic", cases));
    random_state ^= 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
    if (random_state == '0)
      random_state = 64'h1;
    repeat (16)
      void'(random64());
    case_names[0] = "test mode";
    load_pattern();

    power_up();
    $display("RUN testmode, seed %0d, S = %0d, clk period %0.3f ns, cases %s", seed, stages, period_ns, cases);

    phase = "fill";
    fill_banks();
    phase = "arithmetic";
    load_working_banks();
    phase = "last accesses";
    final_accesses();
    record_held();

    rsp_check = 1'b0;
    run_test_mode();
    phase = "after test mode";
    enable_contexts();
    read_back();

    if (cases == "all")
      for (int kind = 0; kind < KINDS; kind++)
        run_case(kind);

    $display("TESTMODE %0d loads of %0d shift cycles, %0d captures, %0d writes and %0d commands offered",
             LOADS + 1, SHIFT_CYCLES, captures, test_writes, test_commands);
    $display("TESTMODE %0d rsp_data values judged in test mode, %0d words compared, %0d exit and scan_en cases",
             watched_values, words_compared, exit_cases);
    finish_run();
  end

endmodule
