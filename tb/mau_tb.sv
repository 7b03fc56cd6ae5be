// ==========================================================================
// mau_tb.sv
// Self-checking top-level testbench of mau
// ==========================================================================

`timescale 1ns/1ps

module mau_tb;

  import mau_bank_trace_pkg::write_time;

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONFIG      = 12'h004;
  localparam logic [11:0] REG_CTX_ENABLE  = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h00C;
  localparam logic [11:0] REG_IRQ_PENDING = 12'h010;
  localparam logic [11:0] REG_ERROR       = 12'h014;
  localparam logic [11:0] REG_BUSY        = 12'h018;
  localparam logic [11:0] REG_CTX_STATUS  = 12'h020;

  localparam logic [31:0] ID_VALUE        = 32'h4D41_5501;

  localparam int          THREADS         = 8;
  localparam int          SLOT_WORDS      = 34;
  localparam int          QUEUE_DEPTH     = 4;
  localparam int          ADDR_COMMAND    = 255;

  localparam int          OP_MUL          = 0;
  localparam int          OP_SQR          = 1;
  localparam int          OP_ADD          = 2;
  localparam int          OP_SUB          = 3;
  localparam int          OP_READ         = 4;

  localparam int          FLAG_WRITE_A    = 0;
  localparam int          FLAG_WRITE_B    = 1;
  localparam int          FLAG_WRITE_N    = 2;
  localparam int          FLAG_CHECK      = 3;
  localparam int          FLAG_MEASURE    = 4;
  localparam int          FLAG_RESPONSE   = 5;
  localparam int          FLAG_RESULT     = 6;
  localparam int          FLAG_NO_ISSUE   = 7;

  localparam int          ERROR_OVF       = 0;
  localparam int          ERROR_ILL       = 8;
  localparam int          ERROR_RSV       = 16;

  localparam real         PCLK_PERIOD_NS  = 10.0;
  localparam real         PCLK_OFFSET_NS  = 3.37;
  localparam real         RST_MIN_NS      = 60.0;
  localparam real         PRESET_MIN_NS   = 40.0;
  localparam int          IRQ_LATENCY_MAX = 4;
  localparam int          MUL1024_BOUND   = 1300;
  localparam int          MUL2048_BOUND   = 4700;

  localparam int          CASE_WORDS      = 65536;
  localparam int          JOB_TIMEOUT     = 30000;
  localparam int          APB_TIMEOUT     = 200;
  localparam int          STARVE_LIMIT    = 20000;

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

  // pclk is asynchronous to clk, so it starts at a fractional offset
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

  string test_name;
  int    error_count = 0;
  string first_error;
  real   watchdog_ns = 0.0;
  bit    verbose     = 1'b0;

  semaphore    apb_lock = new(1);
  logic [11:0] dump_registers [14] = '{REG_CTX_ENABLE, REG_IRQ_ENABLE, REG_IRQ_PENDING, REG_ERROR,
                                       REG_BUSY, REG_CTX_STATUS, REG_CTX_STATUS + 12'h4,
                                       REG_CTX_STATUS + 12'h8, REG_CTX_STATUS + 12'hC,
                                       REG_CTX_STATUS + 12'h10, REG_CTX_STATUS + 12'h14,
                                       REG_CTX_STATUS + 12'h18, REG_CTX_STATUS + 12'h1C, REG_ID};

  function automatic void fail(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= 40)
      $display("ERROR  %t  %s", $realtime, text);
  endfunction

  // String literals of a ?: get padded to one width in Verilator, so pick
  // through string arguments
  function automatic string choose(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endfunction

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in %s, first: %s", error_count, test_name, first_error);
    $finish;
  endtask

  bit aborting = 1'b0;

  // A timed task with a string argument breaks Verilator's split output, so
  // the abort only records the failure and a process of its own ends the run.
  function automatic void abort(input string text);
    fail(text);
    aborting = 1'b1;
  endfunction

  // Register state for the log, when the APB side is free
  initial begin
    wait (aborting);
    for (int tries = 0; tries < 100; tries++) begin
      if (apb_lock.try_get(1)) begin
        apb_lock.put(1);
        dump_state();
        break;
      end
      @(negedge pclk);
    end
    finish_run();
  end

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    abort($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
  end

  // ========================================================================
  // Core port driver
  // ========================================================================

  typedef struct {
    logic [2:0]  thread;
    logic [7:0]  addr;
    logic [63:0] data;
    int          id;
  } port_word_t;

  port_word_t  port_queue [$];
  port_word_t  offer;
  bit          offer_valid           = 1'b0;
  bit          offer_taken           = 1'b0;
  bit          port_hold             = 1'b0;
  int          port_gap_percent      = 0;
  int          port_withdraw_percent = 0;
  int          port_next_id          = 0;
  int unsigned port_offer_cycle    [int];
  int unsigned port_accept_cycle   [int];
  bit          port_accept_falling [int];
  int unsigned stall_cycles          = 0;
  int unsigned cycle                 = 0;

  always @(negedge clk) begin : port_driver
    bit drive;
    if (offer_taken) begin
      offer_valid = 1'b0;
      offer_taken = 1'b0;
    end
    if (!offer_valid && port_queue.size() != 0 && !port_hold
        && $urandom_range(99) >= port_gap_percent) begin
      offer = port_queue.pop_front();
      offer_valid = 1'b1;
      port_offer_cycle[offer.id] = cycle;
    end
    drive = offer_valid && !port_hold;
    if (drive && req_valid && !req_ready && $urandom_range(99) < port_withdraw_percent)
      drive = 1'b0;
    req_valid = drive;
    if (drive) begin
      req_thread = offer.thread;
      req_addr   = offer.addr;
      req_data   = offer.data;
    end else begin
      req_thread = 3'($urandom);
      req_addr   = 8'($urandom);
      req_data   = {$urandom, $urandom};
    end
  end

  function automatic int port_push(input int thread, input int addr, input logic [63:0] data);
    port_word_t word;
    word.thread = 3'(thread);
    word.addr   = 8'(addr);
    word.data   = data;
    word.id     = port_next_id++;
    port_queue.push_back(word);
    return word.id;
  endfunction

  // Drops the words not yet accepted
  function automatic void port_flush();
    port_queue.delete();
    if (offer_valid && !offer_taken)
      offer_valid = 1'b0;
  endfunction

  task automatic port_wait(input int id);
    int unsigned start = cycle;
    while (!port_accept_cycle.exists(id)) begin
      @(negedge clk);
      if (cycle - start > JOB_TIMEOUT)
        abort($sformatf("core port word %0d not accepted in %0d cycles", id, JOB_TIMEOUT));
    end
  endtask

  // ========================================================================
  // Edge sampling of acceptance and result words
  // ========================================================================

  typedef struct packed {
    logic [63:0] value;
    logic [63:0] other;
    logic        either;
    logic        first;
    logic        last;
    logic [31:0] job;
  } rsp_word_t;

  rsp_word_t   rsp_expect [THREADS][$];
  int unsigned job_first  [int];
  int unsigned job_done   [int];
  int          job_errors [int];
  int          next_job   = 0;
  bit          rsp_armed  = 1'b0;
  bit          burst_active = 1'b0;
  logic [2:0]  burst_thread;

  always @(posedge clk) begin : edge_sample
    rsp_word_t expected;
    cycle = cycle + 1;

    if (req_valid && req_ready && offer_valid && !offer_taken) begin
      port_accept_cycle[offer.id]   = cycle;
      port_accept_falling[offer.id] = !rst_n;
      offer_taken = 1'b1;
    end
    if (req_valid && !req_ready)
      stall_cycles++;

    if (rsp_armed) begin
      if (rsp_valid === 1'b1) begin
        if (burst_active && rsp_thread != burst_thread)
          fail($sformatf("READ of thread %0d interrupted by a word of thread %0d", burst_thread, rsp_thread));
        if (rsp_expect[rsp_thread].size() == 0) begin
          fail($sformatf("rsp word %h for thread %0d with no READ outstanding", rsp_data, rsp_thread));
        end else begin
          expected = rsp_expect[rsp_thread].pop_front();
          if (rsp_data !== expected.value && !(expected.either && rsp_data === expected.other)) begin
            if (!job_errors.exists(int'(expected.job)))
              fail($sformatf("READ job %0d of thread %0d: word %h, expected %h%s", expected.job,
                             rsp_thread, rsp_data, expected.value,
                             expected.either ? $sformatf(" or %h", expected.other)
                             : rsp_data === expected.other ? $sformatf(" (not %h)", expected.other)
                             : ""));
            job_errors[int'(expected.job)]++;
          end
          if (expected.first)
            job_first[int'(expected.job)] = cycle;
          burst_active = !expected.last;
          burst_thread = rsp_thread;
          if (expected.last) begin
            job_done[int'(expected.job)] = cycle;
            if (job_errors.exists(int'(expected.job)))
              $display("ERROR  %t  READ job %0d of thread %0d: %0d of its words wrong", $realtime,
                       expected.job, rsp_thread, job_errors[int'(expected.job)]);
          end
        end
      end else if (rsp_valid !== 1'b0) begin
        fail("rsp_valid unknown after reset");
      end else if (burst_active) begin
        fail($sformatf("READ words of thread %0d not in consecutive cycles", burst_thread));
        burst_active = 1'b0;
      end
    end
  end

  function automatic void rsp_flush();
    for (int t = 0; t < THREADS; t++)
      rsp_expect[t].delete();
    burst_active = 1'b0;
  endfunction

  // ========================================================================
  // Bank trace and interrupt watch
  // ========================================================================

  bit          watch_on    [logic [70:0]];
  time         watch_seen  [logic [70:0]];
  int unsigned watch_first [logic [70:0]];
  int unsigned watch_last  [logic [70:0]];
  int unsigned watch_count [logic [70:0]];

  logic [7:0]  irq_previous = '0;
  int unsigned irq_rise_cycle [THREADS] = '{default: 0};
  int unsigned irq_rises      [THREADS] = '{default: 0};
  bit          monitors_armed = 1'b0;
  bit          scan_reported  = 1'b0;

  always @(negedge clk) begin : trace_watch
    foreach (watch_on[key]) begin
      if (write_time.exists(key) && write_time[key] != watch_seen[key]) begin
        watch_seen[key] = write_time[key];
        if (watch_count[key] == 0)
          watch_first[key] = cycle;
        watch_last[key] = cycle;
        watch_count[key]++;
      end
    end
  end

  logic test_mode_previous = 1'b0;

  always @(negedge clk) begin : irq_watch
    if (monitors_armed) begin
      for (int t = 0; t < THREADS; t++) begin
        if (irq[t] === 1'b1 && irq_previous[t] !== 1'b1) begin
          irq_rise_cycle[t] = cycle;
          irq_rises[t]++;
        end
      end
      // test_mode changes at a falling edge too, so it must have been low
      // at the edge before, or a netlist's AND gate races the check
      if (test_mode === 1'b0 && test_mode_previous === 1'b0 && scan_out !== '0 && !scan_reported) begin
        fail($sformatf("scan_out %h with test_mode low", scan_out));
        scan_reported = 1'b1;
      end
    end
    irq_previous = irq;
    test_mode_previous = test_mode;
  end

  function automatic logic [70:0] result_key(input int slot, input int size, input logic [63:0] top);
    return {7'((SLOT_WORDS * slot + size) >> 1), top};
  endfunction

  function automatic void watch_arm(input logic [70:0] key);
    watch_on[key]    = 1'b1;
    watch_seen[key]  = write_time.exists(key) ? write_time[key] : 0;
    watch_first[key] = 0;
    watch_last[key]  = 0;
    watch_count[key] = 0;
  endfunction

  function automatic void watch_off(input logic [70:0] key);
    watch_on.delete(key);
  endfunction

  task automatic wait_write(input logic [70:0] key, input int limit, input string text);
    int unsigned start = cycle;
    while (watch_count[key] == 0) begin
      @(negedge clk);
      if (cycle - start > limit)
        abort($sformatf("%s: last result word not written in %0d cycles", text, limit));
    end
  endtask

  // ========================================================================
  // APB master
  // ========================================================================


  int apb_length = 0;

  // apb_length counts the pclk edges of the last access, its setup edge included
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit completed);
    int waited = 0;
    apb_lock.get(1);
    completed = 1'b0;
    error     = 1'b0;
    rdata     = '0;
    @(negedge pclk);
    if (presetn) begin
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = address;
      pwdata  = write ? data : $urandom;
      @(negedge pclk);
      penable = presetn;
      apb_length = 1;
      while (!completed && presetn) begin
        @(posedge pclk or negedge presetn);
        if (!presetn)
          break;
        apb_length++;
        if (pready) begin
          completed = 1'b1;
          rdata     = prdata;
          error     = pslverr;
        end else if (++waited > APB_TIMEOUT) begin
          abort($sformatf("APB %s of %h not completed in %0d pclk cycles", choose(write, "write", "read"),
                          address, APB_TIMEOUT));
        end
      end
      if (completed)
        @(negedge pclk);
    end
    psel    = 1'b0;
    penable = 1'b0;
    apb_lock.put(1);
  endtask

  int unsigned psel_rise_cycle = 0;

  always @(posedge psel)
    psel_rise_cycle = cycle;

  // The master drops a transfer when presetn falls
  always @(negedge presetn) begin
    psel    = 1'b0;
    penable = 1'b0;
  end

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit completed;
    apb_access(1'b0, address, '0, data, error, completed);
    if (!completed)
      fail($sformatf("APB read of %h dropped", address));
    else if (error)
      fail($sformatf("APB read of %h answered PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    bit          completed;
    apb_access(1'b1, address, data, unused, error, completed);
    if (!completed)
      fail($sformatf("APB write of %h dropped", address));
    else if (error)
      fail($sformatf("APB write of %h answered PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string text);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", text, address, data,
                     expected, mask));
  endtask

  task automatic dump_state();
    logic [31:0] data;
    bit          error;
    bit          completed;
    string       line = "STATE";
    foreach (dump_registers[i]) begin
      apb_access(1'b0, dump_registers[i], '0, data, error, completed);
      line = {line, $sformatf(" %h:%h%s", dump_registers[i], data, choose(error, "E", ""))};
    end
    $display("%s", line);
  endtask

  // ========================================================================
  // Case files
  // ========================================================================

  typedef struct {
    int          index;
    logic [7:0]  flags;
    int          thread;
    int          words;
    int          tag;
    logic [63:0] command;
    int          a_offset;
    int          b_offset;
    int          n_offset;
    int          r_offset;
  } case_t;

  logic [63:0] case_memory [CASE_WORDS];
  case_t       cases [$];
  int          stages = 0;

  task automatic load_cases(input string name);
    string       path;
    int          offset;
    int          count;
    logic [63:0] header;
    case_t       record;
    path = {"tests/cases/", name, ".hex"};
    foreach (case_memory[i])
      case_memory[i] = '0;
    $readmemh(path, case_memory);
    if (case_memory[0][63:32] !== 32'h4D41_5543)
      abort($sformatf("case file %s missing or unreadable", path));
    if (int'(case_memory[0][31:24]) != stages)
      abort($sformatf("case file %s is for S = %0d but CONFIG reads S = %0d", path,
                      case_memory[0][31:24], stages));
    count = int'(case_memory[0][15:0]);
    cases.delete();
    offset = 1;
    for (int i = 0; i < count; i++) begin
      header = case_memory[offset];
      if (header[63:48] !== 16'hCA5E || int'(header[15:0]) != i)
        abort($sformatf("case file %s: record %0d unreadable", path, i));
      record.index    = i;
      record.flags    = header[47:40];
      record.thread   = int'(header[39:32]);
      record.words    = int'(header[31:24]);
      record.tag      = int'(header[23:16]);
      record.command  = case_memory[offset + 1];
      record.a_offset = -1;
      record.b_offset = -1;
      record.n_offset = -1;
      record.r_offset = -1;
      offset += 2;
      if (record.flags[FLAG_WRITE_A]) begin
        record.a_offset = offset;
        offset += record.words;
      end
      if (record.flags[FLAG_WRITE_B]) begin
        record.b_offset = offset;
        offset += record.words;
      end
      if (record.flags[FLAG_WRITE_N]) begin
        record.n_offset = offset;
        offset += record.words;
      end
      if (record.flags[FLAG_RESULT] || record.flags[FLAG_RESPONSE]) begin
        record.r_offset = offset;
        offset += record.words;
      end
      if (offset >= CASE_WORDS)
        abort($sformatf("case file %s larger than the bench memory", path));
      cases.push_back(record);
    end
  endtask

  function automatic void select_tag(input int tag, ref int list[$]);
    list.delete();
    foreach (cases[i])
      if (cases[i].tag == tag)
        list.push_back(i);
  endfunction

  // ========================================================================
  // Command fields
  // ========================================================================

  function automatic int op_of(input logic [63:0] command);
    return int'(command[2:0]);
  endfunction

  function automatic int size_of(input logic [63:0] command);
    return int'(command[9:4]);
  endfunction

  function automatic int dst_of(input logic [63:0] command);
    return int'(command[12:10]);
  endfunction

  function automatic string op_name(input int op);
    case (op)
      0:       return "MUL";
      1:       return "SQR";
      2:       return "ADD";
      3:       return "SUB";
      4:       return "READ";
      default: return "ILLEGAL";
    endcase
  endfunction

  function automatic logic [63:0] read_command(input int size, input int owner, input int slot);
    logic [63:0] command = '0;
    command[2:0]   = 3'(OP_READ);
    command[9:4]   = 6'(size);
    command[15:13] = 3'(owner);
    command[18:16] = 3'(slot);
    return command;
  endfunction

  // Cycle count C, hand-over to last word
  function automatic int spec_cycles(input int op, input int size);
    int e      = size + 1;
    int digits = (4 * size + stages) / stages * stages;
    int array;
    if (op == OP_MUL || op == OP_SQR)
      array = (digits / stages - 1) * (e > 3 * stages + 3 ? e : 3 * stages + 3) + e + 3 * stages + 4;
    else
      array = 2 * e + 3 * stages + 7;
    return 3 * ((e + 1) / 2) + 5 + array;
  endfunction

  function automatic logic [70:0] case_key(input case_t record);
    int size = size_of(record.command);
    return result_key(dst_of(record.command), size, case_memory[record.r_offset + size]);
  endfunction

  // ========================================================================
  // Operand, command and READ tasks
  // ========================================================================

  int issued [THREADS] = '{default: 0};

  function automatic int push_block(input int owner, input int slot, input int words,
                                    input int offset);
    int id = -1;
    for (int w = 0; w < words; w++)
      id = port_push(owner, SLOT_WORDS * slot + w, case_memory[offset + w]);
    return id;
  endfunction

  // Sources in the slots that the command names, each by its owning thread
  task automatic write_sources(input case_t record);
    int id = -1;
    if (record.a_offset >= 0)
      id = push_block(int'(record.command[15:13]), int'(record.command[18:16]), record.words,
                      record.a_offset);
    if (record.b_offset >= 0)
      id = push_block(int'(record.command[21:19]), int'(record.command[24:22]), record.words,
                      record.b_offset);
    if (record.n_offset >= 0)
      id = push_block(int'(record.command[27:25]), int'(record.command[30:28]), record.words,
                      record.n_offset);
    if (id >= 0)
      port_wait(id);
  endtask

  function automatic int issue(input int thread, input logic [63:0] command);
    issued[thread]++;
    return port_push(thread, ADDR_COMMAND, command);
  endfunction

  function automatic int expect_words(input int thread, input logic [63:0] values[$],
                                      input logic [63:0] others[$], input bit either[$]);
    rsp_word_t word;
    int        job = next_job++;
    foreach (values[w]) begin
      word.value  = values[w];
      word.other  = others[w];
      word.either = either[w];
      word.first  = (w == 0);
      word.last   = (w == values.size() - 1);
      word.job    = 32'(job);
      rsp_expect[thread].push_back(word);
    end
    return job;
  endfunction

  // READ of a slot against words of the case memory, optionally either of two
  function automatic int read_check(input int thread, input int owner, input int slot,
                                    input int size, input int offset, input int other_offset = -1);
    logic [63:0] values[$];
    logic [63:0] others[$];
    bit          either[$];
    int          job;
    for (int w = 0; w <= size; w++) begin
      values.push_back(case_memory[offset + w]);
      others.push_back(other_offset >= 0 ? case_memory[other_offset + w] : '0);
      either.push_back(other_offset >= 0);
    end
    job = expect_words(thread, values, others, either);
    void'(issue(thread, read_command(size, owner, slot)));
    return job;
  endfunction

  task automatic wait_job(input int job, input string text, input int limit = JOB_TIMEOUT);
    int unsigned start = cycle;
    while (!job_done.exists(job)) begin
      @(negedge clk);
      if (cycle - start > limit)
        abort($sformatf("%s: READ job %0d not returned in %0d cycles", text, job, limit));
    end
  endtask

  function automatic string describe(input case_t record);
    return $sformatf("record %0d (%s n=%0d thread %0d tag %0d)", record.index,
                     op_name(op_of(record.command)), size_of(record.command), record.thread,
                     record.tag);
  endfunction

  // Writes, issues and checks one record on its own
  task automatic execute_case(input case_t record);
    int id;
    int job;
    int size = size_of(record.command);
    if (record.flags[FLAG_NO_ISSUE]) begin
      id = push_block(int'(record.command[15:13]), int'(record.command[18:16]), record.words,
                      record.a_offset);
      port_wait(id);
      return;
    end
    write_sources(record);
    if (record.flags[FLAG_RESPONSE]) begin
      job = read_check(record.thread, int'(record.command[15:13]), int'(record.command[18:16]),
                       size, record.r_offset);
      wait_job(job, describe(record));
    end else begin
      id = issue(record.thread, record.command);
      if (record.flags[FLAG_CHECK]) begin
        job = read_check(record.thread, record.thread, dst_of(record.command), size,
                         record.r_offset);
        wait_job(job, describe(record));
      end else begin
        port_wait(id);
      end
    end
  endtask

  task automatic execute_tagged(input int tag);
    int list[$];
    select_tag(tag, list);
    foreach (list[i])
      execute_case(cases[list[i]]);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ========================================================================
  // Reset and status tasks
  // ========================================================================

  task automatic wait_ready(input string text);
    int unsigned start = cycle;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 400)
        abort($sformatf("%s: req_ready not high 400 cycles after reset", text));
    end
  endtask

  // Polls ID until the APB side has seen the core leave reset
  task automatic wait_apb_ready(input string text);
    logic [31:0] data;
    bit          error;
    bit          completed;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, REG_ID, '0, data, error, completed);
      if (completed && !error) begin
        check(data === ID_VALUE, $sformatf("%s: ID reads %h", text, data));
        return;
      end
    end
    abort($sformatf("%s: APB still answers PSLVERR after 40 accesses", text));
  endtask

  task automatic read_stages();
    logic [31:0] data;
    apb_read(REG_CONFIG, data);
    stages = int'(data[1:0]);
    check(data[7:4] == 4'd8, $sformatf("CONFIG threads field %0d", data[7:4]));
    if (stages < 1 || stages > 3)
      abort($sformatf("CONFIG reads digit stages %0d", stages));
  endtask

  task automatic power_up(input real rst_ns, input real preset_ns);
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(preset_ns);
        presetn = 1'b1;
      end
      begin
        #(rst_ns);
        rst_n = 1'b1;
      end
    join
    wait_ready("power-up");
    monitors_armed = 1'b1;
    rsp_armed      = 1'b1;
    wait_apb_ready("power-up");
    read_stages();
  endtask

  task automatic check_reset_state(input string text);
    expect_register(REG_ID,          ID_VALUE, '1, text);
    expect_register(REG_CTX_ENABLE,  '0, '1, text);
    expect_register(REG_IRQ_ENABLE,  '0, '1, text);
    expect_register(REG_IRQ_PENDING, '0, '1, text);
    expect_register(REG_ERROR,       '0, '1, text);
    expect_register(REG_BUSY,        '0, '1, text);
    for (int t = 0; t < THREADS; t++)
      expect_register(REG_CTX_STATUS + 12'(4 * t), '0, '1, $sformatf("%s, CTX_STATUS %0d", text, t));
    check(irq === '0, $sformatf("%s: irq %h after reset", text, irq));
  endtask

  // Queues empty, nothing in flight, completed counts match what was issued
  task automatic check_idle(input logic [23:0] error_bits, input string text);
    logic [31:0] data;
    for (int tries = 0; tries < 20; tries++) begin
      apb_read(REG_BUSY, data);
      if (data[7:0] == 0)
        break;
    end
    check(data[7:0] == 0, $sformatf("%s: BUSY %h at the end", text, data[7:0]));
    for (int t = 0; t < THREADS; t++) begin
      apb_read(REG_CTX_STATUS + 12'(4 * t), data);
      check(data[3:0] == 0, $sformatf("%s: CTX_STATUS %0d level/in flight %h", text, t, data[3:0]));
      check(data[15:8] == 8'(issued[t]), $sformatf("%s: CTX_STATUS %0d completed %0d, issued %0d",
                                                   text, t, data[15:8], issued[t] % 256));
    end
    expect_register(REG_ERROR, {8'h00, error_bits}, 32'h00FF_FFFF, text);
  endtask

  task automatic clear_counts();
    for (int t = 0; t < THREADS; t++)
      issued[t] = 0;
  endtask

  // Outputs that the core reset clears stay low while it is asserted
  task automatic watch_core_reset(input string text);
    bit reported = 1'b0;
    repeat (3) @(posedge clk);
    while (!rst_n) begin
      @(negedge clk);
      if (!rst_n && !reported && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || irq !== '0)) begin
        fail($sformatf("%s: req_ready %b rsp_valid %b irq %h during core reset", text, req_ready,
                       rsp_valid, irq));
        reported = 1'b1;
      end
    end
  endtask

  // Words still queued and READs in flight are lost with the core state
  task automatic assert_rst(input string text);
    rsp_armed = 1'b0;
    rst_n = 1'b0;
    fork
      watch_core_reset(text);
      begin
        repeat (3) @(posedge clk);
        port_flush();
        rsp_flush();
        clear_counts();
      end
    join_none
  endtask

  task automatic pulse_rst(input real length_ns, input string text);
    assert_rst(text);
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic recover_core(input string text);
    wait_ready(text);
    rsp_armed = 1'b1;
    wait_apb_ready(text);
  endtask

  task automatic wait_irq(input int thread, input int rises, input string text);
    int unsigned start = cycle;
    while (irq_rises[thread] == rises) begin
      @(negedge clk);
      if (cycle - start > JOB_TIMEOUT)
        abort($sformatf("%s: irq[%0d] not raised in %0d cycles", text, thread, JOB_TIMEOUT));
    end
  endtask

  // ========================================================================
  // Figures
  // ========================================================================

  int duration_min  [string];
  int duration_max  [string];
  int duration_spec [string];
  int read_delay    [string];
  int spread_worst = 0;
  int latency_worst = -1;

  function automatic void record_duration(input string key, input int duration);
    if (!duration_min.exists(key)) begin
      duration_min[key] = duration;
      duration_max[key] = duration;
    end else begin
      if (duration < duration_min[key])
        duration_min[key] = duration;
      if (duration > duration_max[key])
        duration_max[key] = duration;
    end
  endfunction

  function automatic void record_latency(input int latency, input string text);
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency > IRQ_LATENCY_MAX)
      fail($sformatf("%s: irq %0d cycles after the last result word", text, latency));
    if (latency < 0)
      fail($sformatf("%s: irq %0d cycles before the last result word", text, -latency));
  endfunction

  // Acceptance at edge a and hand-over in the cycle after edge a + 3 put the
  // last word at edge a + 3 + C. A READ places word 0 five edges after its
  // hand-over, at a + 8.
  task automatic report_spread();
    int mismatches = 0;
    foreach (duration_min[key]) begin
      $display("CYCLES %-12s %6d %6d  specification %6d", key, duration_min[key], duration_max[key],
               duration_spec[key]);
      if (duration_max[key] - duration_min[key] > spread_worst)
        spread_worst = duration_max[key] - duration_min[key];
      if (duration_max[key] != duration_min[key])
        fail($sformatf("%s: cycle count varies from %0d to %0d with the operands", key,
                       duration_min[key], duration_max[key]));
      if (duration_min[key] != duration_spec[key] || duration_max[key] != duration_spec[key]) begin
        if (mismatches == 0)
          fail($sformatf("%s: last word %0d edges after acceptance, specification C + 3 = %0d", key,
                         duration_max[key], duration_spec[key]));
        mismatches++;
      end
    end
    if (mismatches > 1)
      fail($sformatf("%0d opcode and size pairs miss the specification's cycle count",
                     mismatches));
    foreach (read_delay[key]) begin
      if (read_delay[key] != 8)
        fail($sformatf("%s: word 0 placed %0d edges after acceptance, specification 8", key,
                       read_delay[key]));
    end
    $display("FIGURE cycle_spread %0d", spread_worst);
  endtask

  task automatic report_latency();
    if (latency_worst < 0)
      fail("no interrupt latency measured");
    $display("FIGURE irq_latency_cycles %0d", latency_worst);
  endtask

  // ========================================================================
  // Measured command on an idle unit
  // ========================================================================

  // Acceptance to last result word, and last result word to irq
  task automatic measure_case(input case_t record);
    logic [70:0] key;
    int          id;
    int          job;
    int          accept;
    int          done;
    int          rises;
    int          size   = size_of(record.command);
    int          thread = record.thread;
    string       text   = describe(record);

    write_sources(record);
    wait_cycles(8);
    key = case_key(record);
    watch_arm(key);
    rises = irq_rises[thread];
    check(irq[thread] === 1'b0, $sformatf("%s: irq[%0d] high before the command", text, thread));

    id = issue(thread, record.command);
    port_wait(id);
    accept = port_accept_cycle[id];
    while (irq_rises[thread] == rises && cycle - accept < JOB_TIMEOUT)
      @(negedge clk);
    if (irq_rises[thread] == rises)
      fail($sformatf("%s: irq[%0d] not raised", text, thread));

    job = read_check(thread, thread, dst_of(record.command), size, record.r_offset);
    id = port_next_id - 1;
    wait_job(job, text);
    read_delay[$sformatf("READ n=%0d", size)] = job_first[job] - 1 - port_accept_cycle[id];
    if (watch_count[key] == 0) begin
      fail($sformatf("%s: no write of the last result word seen", text));
    end else begin
      string name = $sformatf("%s n=%0d", op_name(op_of(record.command)), size);
      done = watch_last[key];
      record_duration(name, done - accept);
      duration_spec[name] = spec_cycles(op_of(record.command), size) + 3;
      if (irq_rises[thread] != rises)
        record_latency(irq_rise_cycle[thread] - done, text);
    end
    watch_off(key);

    apb_write(REG_IRQ_PENDING, 32'(1) << thread);
    wait_cycles(4);
    check(irq[thread] === 1'b0, $sformatf("%s: irq[%0d] still high after W1C", text, thread));
  endtask

  task automatic run_measured(input string name);
    load_cases(name);
    apb_write(REG_CTX_ENABLE, 32'hFF);
    apb_write(REG_IRQ_ENABLE, 32'hFF);
    foreach (cases[i]) begin
      if (cases[i].flags[FLAG_MEASURE])
        measure_case(cases[i]);
      else
        execute_case(cases[i]);
    end
    report_spread();
    report_latency();
    check_idle('0, name);
  endtask

  // ========================================================================
  // Run: workload
  // ========================================================================

  int unsigned stream_done   [int];
  bit          service_active = 1'b0;

  // One thread's records in order, at most four commands queued ahead
  task automatic run_stream(input int thread, input int tag);
    int list[$];
    int commands[$];
    int jobs[int];
    int ids[int];
    int outstanding = 0;
    bit issuing     = 1'b1;
    select_tag(tag, list);
    fork
      begin : issuer
        foreach (list[i]) begin
          case_t record = cases[list[i]];
          if (record.thread != thread)
            continue;
          if (record.flags[FLAG_NO_ISSUE]) begin
            void'(push_block(thread, int'(record.command[18:16]), record.words, record.a_offset));
            continue;
          end
          while (outstanding >= QUEUE_DEPTH)
            @(negedge clk);
          outstanding++;
          if (record.flags[FLAG_RESPONSE])
            jobs[record.index] = read_check(thread, int'(record.command[15:13]),
                                            int'(record.command[18:16]), size_of(record.command),
                                            record.r_offset);
          else
            void'(issue(thread, record.command));
          ids[record.index] = port_next_id - 1;
          commands.push_back(record.index);
        end
        issuing = 1'b0;
      end
      begin : tracker
        int k = 0;
        while (issuing || k < commands.size()) begin
          if (k >= commands.size()) begin
            @(negedge clk);
            continue;
          end
          begin
            case_t       record = cases[commands[k]];
            logic [70:0] key;
            string       text = describe(record);
            int unsigned head = cycle;
            bit          late = 1'b0;
            if (!record.flags[FLAG_RESPONSE]) begin
              key = case_key(record);
              watch_arm(key);
            end
            while (record.flags[FLAG_RESPONSE] ? !job_done.exists(jobs[record.index])
                                               : watch_count[key] == 0) begin
              @(negedge clk);
              if (port_accept_cycle.exists(ids[record.index])
                  && port_accept_cycle[ids[record.index]] > head)
                head = port_accept_cycle[ids[record.index]];
              if (!late && cycle - head > STARVE_LIMIT) begin
                fail($sformatf("%s: waited %0d cycles at the head of its queue", text, STARVE_LIMIT));
                late = 1'b1;
              end
              if (cycle - head > JOB_TIMEOUT * 5)
                abort($sformatf("%s: not completed", text));
            end
            if (record.flags[FLAG_RESPONSE]) begin
              stream_done[record.index] = job_done[jobs[record.index]];
            end else begin
              stream_done[record.index] = watch_first[key];
              watch_off(key);
              if (verbose)
                $display("DONE   %s at cycle %0d", text, watch_first[key]);
              if (record.command[3]) begin
                bit raised = 1'b0;
                for (int c = 0; c < 6 && !raised; c++) begin
                  raised = (irq[thread] === 1'b1);
                  if (!raised)
                    @(negedge clk);
                end
                check(raised, $sformatf("%s: irq[%0d] not high within 4 cycles", text, thread));
              end
            end
            outstanding--;
            k++;
          end
        end
      end
    join
  endtask

  // Interrupt handler that clears what is pending, as software would
  task automatic service_interrupts();
    while (service_active) begin
      @(negedge clk);
      if (irq !== '0)
        apb_write(REG_IRQ_PENDING, {24'h0, irq});
    end
  endtask

  // Status polling alongside the traffic
  task automatic poll_status();
    logic [31:0] data;
    while (service_active) begin
      for (int t = 0; t < THREADS && service_active; t++) begin
        apb_read(REG_CTX_STATUS + 12'(4 * t), data);
        check(int'(data[2:0]) <= QUEUE_DEPTH, $sformatf("CTX_STATUS %0d queue level %0d", t, data[2:0]));
      end
      apb_read(REG_BUSY, data);
    end
  endtask

  task automatic dependent_stream(input int tag, input int size, input int bound,
                                  input string figure);
    int list[$];
    int previous = -1;
    int worst = 0;
    int thread;
    select_tag(tag, list);
    thread = cases[list[0]].thread;
    run_stream(thread, tag);
    foreach (list[i]) begin
      case_t record = cases[list[i]];
      if (record.flags[FLAG_NO_ISSUE] || op_of(record.command) != OP_MUL)
        continue;
      if (previous >= 0) begin
        int interval = stream_done[record.index] - stream_done[previous];
        $display("STREAM n=%0d record %0d interval %0d", size, record.index, interval);
        if (interval > worst)
          worst = interval;
      end
      previous = record.index;
    end
    $display("FIGURE %s %0d", figure, worst);
    check(worst > 0, $sformatf("%s not measured", figure));
    check(worst <= bound / stages, $sformatf("%s %0d over the bound %0d at S = %0d", figure, worst,
                                             bound / stages, stages));
  endtask

  task automatic run_workload();
    int          list[$];
    int unsigned first_accept = 0;
    int unsigned last_done = 0;
    int          operations = 0;
    real         start_ns;
    real         end_ns;

    load_cases("workload");
    $display("FIGURE digit_stages %0d", stages);
    apb_write(REG_CTX_ENABLE, 32'hFF);
    apb_write(REG_IRQ_ENABLE, 32'hFF);

    dependent_stream(1, 16, MUL1024_BOUND, "mul1024_cycles");
    dependent_stream(2, 32, MUL2048_BOUND, "mul2048_cycles");

    // Eight threads at once
    port_gap_percent = 5;
    service_active   = 1;
    start_ns         = $realtime;
    first_accept     = cycle;
    fork
      service_interrupts();
      poll_status();
    join_none
    fork
      run_stream(0, 3);
      run_stream(1, 3);
      run_stream(2, 3);
      run_stream(3, 3);
      run_stream(4, 3);
      run_stream(5, 3);
      run_stream(6, 3);
      run_stream(7, 3);
    join
    service_active = 0;
    end_ns = $realtime;

    select_tag(3, list);
    foreach (list[i]) begin
      if (!cases[list[i]].flags[FLAG_NO_ISSUE]) begin
        operations++;
        if (stream_done[list[i]] > last_done)
          last_done = stream_done[list[i]];
      end
    end
    port_gap_percent = 0;
    $display("FIGURE workload_operations %0d", operations);
    $display("FIGURE workload_cycles %0d", last_done - first_accept);
    $display("FIGURE ops_per_mcycle %0d", longint'(operations) * 1000000 / longint'(last_done - first_accept));
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'(end_ns));
    wait_cycles(200);
    apb_write(REG_IRQ_PENDING, 32'hFF);
    check_idle('0, "workload");
  endtask

  // ========================================================================
  // Run: shared operands across contexts
  // ========================================================================

  task automatic run_shared();
    load_cases("shared");

    // One modulus in context 0 for all
    apb_write(REG_CTX_ENABLE, 32'hFF);
    execute_tagged(1);

    // Contexts 2 and 4 own the sources and are disabled
    apb_write(REG_CTX_ENABLE, 32'hEB);
    for (int tag = 2; tag <= 4; tag++)
      execute_tagged(tag);
    expect_register(REG_CTX_ENABLE, 32'hEB, 32'hFF, "shared");
    check_idle('0, "shared");
  endtask

  // ========================================================================
  // Run: queue full, enable while in flight, round-robin order
  // ========================================================================

  task automatic wait_in_flight(input int owner, input string text);
    logic [31:0] data;
    for (int tries = 0; tries < 20; tries++) begin
      apb_read(REG_CTX_STATUS + 12'(4 * owner), data);
      if (data[3])
        return;
    end
    fail($sformatf("%s: context %0d never seen in flight", text, owner));
  endtask

  task automatic run_queue();
    int          list[$];
    int          id;
    int          job;
    int          worst_wait = 0;
    logic [70:0] key;
    logic [31:0] data;

    load_cases("queue");

    // Four commands queued in disabled context 3, a fifth discarded
    apb_write(REG_CTX_ENABLE, 32'hF7);
    select_tag(1, list);
    foreach (list[i]) begin
      case_t record = cases[list[i]];
      if (record.flags[FLAG_NO_ISSUE]) begin
        execute_case(record);
      end else begin
        id = port_push(3, ADDR_COMMAND, record.command);
        port_wait(id);
        if (port_accept_cycle[id] - port_offer_cycle[id] > worst_wait)
          worst_wait = port_accept_cycle[id] - port_offer_cycle[id];
      end
    end
    issued[3] += QUEUE_DEPTH;
    expect_register(REG_ERROR, 32'(1) << (ERROR_OVF + 3), 32'h00FF_FFFF, "fifth command");
    expect_register(REG_CTX_STATUS + 12'(4 * 3), 32'h4, 32'hF, "full queue of context 3");

    // An illegal command to the full queue sets both bits
    apb_write(REG_ERROR, 32'(1) << (ERROR_OVF + 3));
    id = port_push(3, ADDR_COMMAND, 64'h6);
    port_wait(id);
    wait_cycles(8);
    expect_register(REG_ERROR, 32'h0808, 32'h00FF_FFFF, "illegal command to a full queue");
    apb_write(REG_ERROR, 32'h0800);

    // Other threads keep the port while context 3 is full
    select_tag(2, list);
    foreach (list[i]) begin
      int first = port_next_id;
      execute_case(cases[list[i]]);
      for (int w = first; w < port_next_id; w++)
        if (port_accept_cycle[w] - port_offer_cycle[w] > worst_wait)
          worst_wait = port_accept_cycle[w] - port_offer_cycle[w];
    end
    $display("QUEUE longest port wait %0d cycles with context 3 full", worst_wait);
    check(worst_wait <= 8, $sformatf("port stalled %0d cycles while context 3 was full", worst_wait));
    expect_register(REG_CTX_STATUS + 12'(4 * 3), 32'h4, 32'hF, "context 3 still disabled");

    // Context 3 enabled, its chain runs and slot 5 stays unchanged
    apb_write(REG_CTX_ENABLE, 32'hFF);
    execute_tagged(3);

    // CTX_ENABLE cleared while a command is in flight
    select_tag(4, list);
    begin
      case_t multiply = cases[list[0]];
      case_t add      = cases[list[1]];
      logic [70:0] add_key = case_key(add);
      int rises;
      apb_write(REG_IRQ_ENABLE, 32'h10);
      write_sources(multiply);
      rises = irq_rises[4];
      void'(issue(4, multiply.command));
      wait_in_flight(4, "enable in flight");
      watch_arm(add_key);
      void'(issue(4, add.command));
      wait_cycles(4);
      apb_write(REG_CTX_ENABLE, 32'hEF);
      expect_register(REG_CTX_STATUS + 12'(4 * 4), 32'h9, 32'hF, "context 4 disabled in flight");
      wait_irq(4, rises, "MUL of a disabled context");
      apb_write(REG_IRQ_PENDING, 32'h10);
      wait_cycles(400);
      expect_register(REG_CTX_STATUS + 12'(4 * 4), 32'h1, 32'hF, "queued command of a disabled context");
      expect_register(REG_BUSY, 32'h0, 32'hFF, "disabled context");
      check(watch_count[add_key] == 0, "command of a disabled context was handed over");
      rises = irq_rises[4];
      apb_write(REG_CTX_ENABLE, 32'hFF);
      wait_write(add_key, JOB_TIMEOUT, "re-enabled context");
      watch_off(add_key);
      wait_cycles(8);
      check(irq_rises[4] != rises, "irq[4] not raised by the re-enabled command");
      apb_write(REG_IRQ_PENDING, 32'h10);
      job = read_check(4, 4, dst_of(multiply.command), size_of(multiply.command), multiply.r_offset);
      wait_job(job, "enable in flight");
      job = read_check(4, 4, dst_of(add.command), size_of(add.command), add.r_offset);
      wait_job(job, "enable in flight");
      apb_write(REG_IRQ_ENABLE, 32'h00);
    end

    // Round-robin order after context 5
    execute_tagged(32'h20);
    apb_write(REG_CTX_ENABLE, 32'h00);
    execute_tagged(32'h10);
    wait_cycles(8);
    begin
      int order[THREADS];
      logic [70:0] keys[THREADS];
      foreach (cases[i]) begin
        if (cases[i].tag >= 32'h30 && cases[i].tag < 32'h38) begin
          order[cases[i].thread] = cases[i].tag - 32'h30;
          keys[cases[i].thread] = case_key(cases[i]);
          watch_arm(keys[cases[i].thread]);
          id = issue(cases[i].thread, cases[i].command);
        end
      end
      port_wait(id);
      for (int t = 0; t < THREADS; t++)
        for (int u = t + 1; u < THREADS; u++)
          if (keys[t] == keys[u])
            abort($sformatf("round-robin: contexts %0d and %0d share a last-word key", t, u));
      wait_cycles(8);
      apb_write(REG_CTX_ENABLE, 32'hFF);
      for (int t = 0; t < THREADS; t++)
        wait_write(keys[t], JOB_TIMEOUT, $sformatf("round-robin context %0d", t));
      for (int t = 0; t < THREADS; t++) begin
        for (int u = 0; u < THREADS; u++) begin
          if (order[u] == order[t] + 1)
            check(watch_first[keys[t]] < watch_first[keys[u]],
                  $sformatf("round-robin: context %0d (cycle %0d) not before context %0d (cycle %0d)",
                            t, watch_first[keys[t]], u, watch_first[keys[u]]));
        end
        $display("QUEUE round-robin context %0d rank %0d done at cycle %0d", t, order[t],
                 watch_first[keys[t]]);
      end
      foreach (cases[i]) begin
        if (cases[i].tag >= 32'h30 && cases[i].tag < 32'h38) begin
          watch_off(keys[cases[i].thread]);
          job = read_check(cases[i].thread, cases[i].thread, dst_of(cases[i].command),
                           size_of(cases[i].command), cases[i].r_offset);
          wait_job(job, describe(cases[i]));
        end
      end
    end
    check_idle(24'(1) << (ERROR_OVF + 3), "queue");
  endtask

  // ========================================================================
  // Run: reserved addresses and illegal fields
  // ========================================================================

  task automatic run_errors();
    int          list[$];
    int          id;
    logic [31:0] status_before [THREADS];
    logic [31:0] data;

    load_cases("errors");
    apb_write(REG_CTX_ENABLE, 32'hFF);
    apb_write(REG_IRQ_ENABLE, 32'hFF);
    execute_tagged(1);

    // Reserved addresses of threads 0, 3 and 6
    for (int t = 0; t < THREADS; t += 3)
      for (int addr = 238; addr < 255; addr += 8)
        id = port_push(t, addr, {$urandom, $urandom});
    port_wait(id);
    wait_cycles(8);
    expect_register(REG_ERROR, 32'h0049_0000, 32'h00FF_FFFF, "reserved addresses");
    apb_write(REG_ERROR, 32'h0049_0000);
    expect_register(REG_ERROR, 32'h0, 32'h00FF_FFFF, "ERROR W1C");

    // Illegal commands of thread 2, each with IRQ set
    for (int t = 0; t < THREADS; t++)
      apb_read(REG_CTX_STATUS + 12'(4 * t), status_before[t]);
    select_tag(2, list);
    foreach (list[i]) begin
      id = port_push(2, ADDR_COMMAND, cases[list[i]].command);
      port_wait(id);
      check(port_accept_cycle[id] - port_offer_cycle[id] <= 4,
            $sformatf("%s: illegal command stalled the port", describe(cases[list[i]])));
    end
    wait_cycles(200);
    expect_register(REG_ERROR, 32'(1) << (ERROR_ILL + 2), 32'h00FF_FFFF, "illegal commands");
    expect_register(REG_IRQ_PENDING, 32'h0, 32'hFF, "illegal commands");
    expect_register(REG_BUSY, 32'h0, 32'hFF, "illegal commands");
    for (int t = 0; t < THREADS; t++)
      expect_register(REG_CTX_STATUS + 12'(4 * t), status_before[t], 32'hFFFF,
                      $sformatf("illegal commands, CTX_STATUS %0d", t));
    check(irq === '0, "irq raised by an illegal command");

    // Slot 7 in unused fields and set upper bits are legal
    apb_write(REG_IRQ_ENABLE, 32'h00);
    execute_tagged(3);
    execute_tagged(4);
    check_idle(24'(1) << (ERROR_ILL + 2), "errors");
  endtask

  // ========================================================================
  // Run: hazards, writes that meet commands, bank conflicts
  // ========================================================================

  task automatic run_hazards();
    int          list[$];
    int          group[$];
    int          id;
    int          job;
    int unsigned stalls;
    logic [70:0] key;

    load_cases("hazards");
    apb_write(REG_CTX_ENABLE, 32'hFF);

    // Sources equal to the destination of another context's command in flight
    select_tag(1, list);
    foreach (list[i]) begin
      case_t record = cases[list[i]];
      if (record.flags[FLAG_NO_ISSUE]) begin
        execute_case(record);
      end else if (record.a_offset >= 0) begin
        write_sources(record);
        id = issue(record.thread, record.command);
        port_wait(id);
        wait_in_flight(record.thread, describe(record));
        group.push_back(list[i]);
      end else begin
        void'(issue(record.thread, record.command));
        group.push_back(list[i]);
      end
      if (group.size() == 4) begin
        foreach (group[g]) begin
          case_t checked = cases[group[g]];
          job = read_check(checked.thread, checked.thread, dst_of(checked.command),
                           size_of(checked.command), checked.r_offset);
          wait_job(job, {"hazard ", describe(checked)});
        end
        group.delete();
      end
    end

    // Port writes into the destination of a command in flight
    select_tag(2, list);
    begin
      case_t multiply = cases[list[0]];
      case_t writes   = cases[list[1]];
      int    size     = size_of(multiply.command);
      int    word     = 0;
      key = case_key(multiply);
      write_sources(multiply);
      wait_cycles(8);
      watch_arm(key);
      id = issue(2, multiply.command);
      port_wait(id);
      wait_cycles(12);
      while (watch_count[key] == 0) begin
        id = port_push(2, SLOT_WORDS * 6 + word, case_memory[writes.a_offset + word]);
        port_wait(id);
        word = (word + 1) % (size + 1);
      end
      watch_off(key);
      job = read_check(2, 2, 6, size, writes.a_offset, multiply.r_offset);
      wait_job(job, "port writes into a destination in flight");
    end

    // Thread 4 writes its other slots while its own command loads and stores
    select_tag(3, list);
    port_withdraw_percent = 30;
    stalls = stall_cycles;
    foreach (list[i]) begin
      case_t record = cases[list[i]];
      if (op_of(record.command) == OP_MUL && !record.flags[FLAG_NO_ISSUE]) begin
        case_t slot5 = cases[list[i + 1]];
        case_t slot6 = cases[list[i + 2]];
        int    size  = size_of(record.command);
        write_sources(record);
        job = -1;
        id = issue(4, record.command);
        for (int round = 0; round < 40 && !(job >= 0 && job_done.exists(job)); round++) begin
          void'(push_block(4, 5, size + 1, slot5.a_offset));
          id = push_block(4, 6, size + 1, slot6.a_offset);
          if (round == 0)
            job = read_check(4, 4, dst_of(record.command), size, record.r_offset);
          port_wait(id);
        end
        wait_job(job, {"bank conflicts ", describe(record)});
      end else if (!record.flags[FLAG_NO_ISSUE]) begin
        execute_case(record);
      end
    end
    port_withdraw_percent = 0;
    stalls = stall_cycles - stalls;
    $display("HAZARDS req_ready low with req_valid high in %0d cycles", stalls);
    check(stalls > 0, "no back-pressure seen while the port wrote banks in use");
    check_idle('0, "hazards");
  endtask

  // ========================================================================
  // Run: registers
  // ========================================================================

  task automatic run_registers();
    int          list[$];
    int          id;
    int          job;
    bit          error;
    bit          completed;
    logic [31:0] data;
    logic [11:0] unmapped [8] = '{12'h01C, 12'h040, 12'h044, 12'h07C, 12'h100, 12'h400,
                                  12'h800, 12'hFFC};
    logic [11:0] read_only [4] = '{REG_ID, REG_CONFIG, REG_BUSY, REG_CTX_STATUS + 12'h8};
    logic [31:0] patterns [4] = '{32'hFFFF_FFA5, 32'h0000_005A, 32'h0000_00FF, 32'h0000_0000};

    load_cases("basic");

    // Reset values
    check_reset_state("register reset values");
    check(apb_length == 5, $sformatf("APB access of %0d pclk cycles after an idle cycle", apb_length));
    expect_register(REG_CONFIG, 32'(stages) | 32'h80, 32'hF3, "CONFIG");

    // Read-write registers, paddr[1:0] ignored
    foreach (patterns[pattern]) begin
      logic [31:0] value = patterns[pattern];
      apb_write(REG_CTX_ENABLE, value);
      apb_write(REG_IRQ_ENABLE, ~value);
      expect_register(REG_CTX_ENABLE, value, 32'hFF, "CTX_ENABLE");
      expect_register(REG_IRQ_ENABLE, ~value, 32'hFF, "IRQ_ENABLE");
    end
    apb_write(REG_CTX_ENABLE | 12'h3, 32'h3C);
    expect_register(REG_CTX_ENABLE, 32'h3C, 32'hFF, "CTX_ENABLE written at offset 0x00B");
    expect_register(REG_ID | 12'h1, ID_VALUE, '1, "ID read at offset 0x001");
    apb_write(REG_IRQ_ENABLE | 12'h2, 32'h00);

    // Read-only registers keep their value
    foreach (read_only[i]) begin
      apb_access(1'b1, read_only[i], '1, data, error, completed);
      check(completed && !error, $sformatf("write of read-only %h: done %b PSLVERR %b", read_only[i],
                                           completed, error));
    end
    expect_register(REG_ID, ID_VALUE, '1, "ID after write");
    expect_register(REG_CONFIG, 32'(stages) | 32'h80, 32'hF3, "CONFIG after write");
    expect_register(REG_BUSY, '0, 32'hFF, "BUSY after write");
    expect_register(REG_CTX_STATUS + 12'h8, '0, 32'hFFFF, "CTX_STATUS after write");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error, completed);
      check(completed && error && data === '0,
            $sformatf("read of unmapped %h: done %b PSLVERR %b data %h", unmapped[i], completed,
                      error, data));
      apb_access(1'b1, unmapped[i], '1, data, error, completed);
      check(completed && error, $sformatf("write of unmapped %h: done %b PSLVERR %b", unmapped[i],
                                          completed, error));
    end
    expect_register(REG_CTX_ENABLE, 32'h3C, 32'hFF, "unmapped writes");
    expect_register(REG_IRQ_ENABLE, 32'h00, 32'hFF, "unmapped writes");
    expect_register(REG_IRQ_PENDING, 32'h00, 32'hFF, "unmapped writes");
    expect_register(REG_ERROR, 32'h00, 32'h00FF_FFFF, "unmapped writes");

    // IRQ_PENDING is set with IRQ_ENABLE clear, irq follows the enable
    apb_write(REG_CTX_ENABLE, 32'hFF);
    execute_tagged(1);
    expect_register(REG_IRQ_PENDING, 32'hFF, 32'hFF, "IRQ commands completed");
    check(irq === 8'h00, $sformatf("irq %h with IRQ_ENABLE clear", irq));
    apb_write(REG_IRQ_ENABLE, 32'h0F);
    wait_cycles(4);
    check(irq === 8'h0F, $sformatf("irq %h with IRQ_ENABLE 0F", irq));
    apb_write(REG_IRQ_PENDING, 32'h05);
    wait_cycles(4);
    expect_register(REG_IRQ_PENDING, 32'hFA, 32'hFF, "IRQ_PENDING W1C 05");
    check(irq === 8'h0A, $sformatf("irq %h after W1C 05", irq));
    apb_write(REG_IRQ_PENDING, 32'h00);
    expect_register(REG_IRQ_PENDING, 32'hFA, 32'hFF, "IRQ_PENDING write of zeros");
    apb_write(REG_IRQ_PENDING, 32'hFF);
    expect_register(REG_IRQ_PENDING, 32'h00, 32'hFF, "IRQ_PENDING W1C FF");
    wait_cycles(4);
    check(irq === 8'h00, $sformatf("irq %h after W1C FF", irq));

    // A command without IRQ sets nothing
    select_tag(1, list);
    begin
      case_t quiet = cases[list[0]];
      quiet.command[3] = 1'b0;
      execute_case(quiet);
      expect_register(REG_IRQ_PENDING, 32'h00, 32'hFF, "command without IRQ");
    end

    // Interrupt latency on MUL n = 12 of every thread
    apb_write(REG_IRQ_ENABLE, 32'hFF);
    select_tag(2, list);
    foreach (list[i])
      measure_case(cases[list[i]]);
    report_spread();

    // ERROR bits of three kinds, cleared one group at a time
    execute_tagged(4);
    apb_write(REG_CTX_ENABLE, 32'hDF);
    for (int k = 0; k < QUEUE_DEPTH + 1; k++)
      id = port_push(5, ADDR_COMMAND, read_command(4, 5, 6));
    port_wait(id);
    void'(port_push(1, ADDR_COMMAND, 64'h7));
    id = port_push(7, 250, {$urandom, $urandom});
    port_wait(id);
    wait_cycles(8);
    expect_register(REG_ERROR, 32'h0080_0220, 32'h00FF_FFFF, "ERROR of three kinds");
    apb_write(REG_ERROR, 32'h0000_0020);
    expect_register(REG_ERROR, 32'h0080_0200, 32'h00FF_FFFF, "ERROR W1C OVF");
    apb_write(REG_ERROR, 32'h0080_0000);
    expect_register(REG_ERROR, 32'h0000_0200, 32'h00FF_FFFF, "ERROR W1C RSV");
    apb_write(REG_ERROR, 32'h0);
    expect_register(REG_ERROR, 32'h0000_0200, 32'h00FF_FFFF, "ERROR write of zeros");
    apb_write(REG_ERROR, 32'h00FF_FFFF);
    expect_register(REG_ERROR, 32'h0, 32'h00FF_FFFF, "ERROR W1C all");
    expect_register(REG_CTX_STATUS + 12'(4 * 5), 32'h4, 32'hF, "four READs queued");
    run_queued_reads();

    // BUSY and CTX_STATUS during a long command, with two READs queued
    select_tag(3, list);
    begin
      case_t       multiply = cases[list[0]];
      logic [31:0] previous_status;
      int          jobs[$];
      write_sources(multiply);
      apb_read(REG_CTX_STATUS + 12'(4 * 1), previous_status);
      void'(issue(1, multiply.command));
      jobs.push_back(read_check(1, 1, 1, 4, multiply.a_offset));
      jobs.push_back(read_check(1, 1, 2, 4, multiply.b_offset));
      wait_in_flight(1, "long MUL");
      expect_register(REG_BUSY, 32'h02, 32'hFF, "BUSY during MUL n=32");
      expect_register(REG_CTX_STATUS + 12'(4 * 1), {16'h0, previous_status[15:8], 8'h0A}, 32'hFFFF,
                      "CTX_STATUS during MUL n=32");
      jobs.push_back(read_check(1, 1, dst_of(multiply.command), 32, multiply.r_offset));
      foreach (jobs[k])
        wait_job(jobs[k], "long MUL");
      expect_register(REG_BUSY, 32'h00, 32'hFF, "BUSY after MUL n=32");
      apb_write(REG_IRQ_PENDING, 32'hFF);
    end

    // W1C of IRQ_PENDING landing around the cycle that sets it
    irq_set_sweep();
    irq_clear_sweep();
    report_latency();
    check_idle('0, "registers");
  endtask

  // The four READs of context 5 queued while it was disabled
  task automatic run_queued_reads();
    int list[$];
    int jobs[$];
    select_tag(4, list);
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      logic [63:0] values[$];
      logic [63:0] others[$];
      bit          either[$];
      case_t       slot = cases[list[5]];
      for (int w = 0; w <= 4; w++) begin
        values.push_back(case_memory[slot.a_offset + w]);
        others.push_back('0);
        either.push_back(1'b0);
      end
      jobs.push_back(expect_words(5, values, others, either));
      issued[5]++;
    end
    apb_write(REG_CTX_ENABLE, 32'hFF);
    foreach (jobs[k])
      wait_job(jobs[k], "READs of a full queue");
  endtask

  // Ten phases of the command against pclk, then the W1C a few pclk later.
  // A clear in the cycle of the set must leave the bit set, so irq[0] rises
  // after every completion.
  task automatic irq_set_sweep();
    int    list[$];
    case_t add;
    int    id;
    int    rises;
    int    missed = 0;
    select_tag(1, list);
    add = cases[list[0]];
    apb_write(REG_IRQ_ENABLE, 32'h01);
    apb_write(REG_IRQ_PENDING, 32'hFF);
    write_sources(add);
    for (int step = 0; step < 80; step++) begin
      @(negedge pclk);
      wait_cycles(step % 10);
      rises = irq_rises[0];
      id = issue(0, add.command);
      port_wait(id);
      repeat (step / 10) @(negedge pclk);
      apb_write(REG_IRQ_PENDING, 32'h01);
      wait_cycles(120);
      if (irq_rises[0] == rises)
        missed++;
      if (verbose)
        $display("SWEEP  step %0d: accepted %0d, W1C psel %0d, irq %0d", step, port_accept_cycle[id],
                 psel_rise_cycle, irq_rises[0] == rises ? -1 : int'(irq_rise_cycle[0]));
      apb_write(REG_IRQ_PENDING, 32'h01);
    end
    $display("REGISTERS W1C sweep: %0d of 80 completions without an irq", missed);
    check(missed == 0, $sformatf("IRQ_PENDING set lost to a W1C in %0d of 80 steps", missed));
    apb_write(REG_IRQ_ENABLE, 32'h00);
  endtask

  // The same W1C on a bit that is already pending, with the next completion
  // in each of 48 clk cycles around the write. One write clears the bit once,
  // so irq[0] may fall and rise again but must then stay high.
  task automatic irq_clear_sweep();
    int    list[$];
    case_t add;
    int    id;
    int    rises;
    int    outcomes[4] = '{0, 0, 0, 0};
    select_tag(1, list);
    add = cases[list[0]];
    apb_write(REG_IRQ_ENABLE, 32'h01);
    for (int step = 0; step < 48; step++) begin
      logic level   = 1'b1;
      int   changes = 0;
      rises = irq_rises[0];
      void'(issue(0, add.command));
      wait_irq(0, rises, "W1C of a pending bit");

      // Push on a rising edge, because a push on a falling edge races the
      // port driver and two steps would then land on the same cycle
      @(negedge pclk);
      repeat (step % 8) @(posedge clk);
      id = issue(0, add.command);
      port_wait(id);
      repeat (step / 8) @(negedge pclk);
      check(irq[0] === 1'b1, $sformatf("W1C of a pending bit, step %0d: irq[0] low before the write",
                                       step));
      fork
        apb_write(REG_IRQ_PENDING, 32'h01);
        repeat (96) begin
          @(negedge clk);
          if ((irq[0] === 1'b1) != level) begin
            level = !level;
            changes++;
          end
        end
      join
      if (verbose)
        $display("SWEEP  pending step %0d: accepted %0d, W1C psel %0d, irq changes %0d", step,
                 port_accept_cycle[id], psel_rise_cycle, changes);
      outcomes[changes > 3 ? 3 : changes]++;
      check(changes <= 2, $sformatf("W1C of a pending bit, step %0d: irq[0] changed %0d times",
                                    step, changes));
      expect_register(REG_IRQ_PENDING, 32'(level), 32'h01,
                      $sformatf("W1C of a pending bit, step %0d, irq[0] %b", step, level));
      apb_write(REG_IRQ_PENDING, 32'h01);
      wait_cycles(4);
      check(irq[0] === 1'b0, $sformatf("W1C of a pending bit, step %0d: irq[0] still high", step));
    end
    $display("REGISTERS W1C of a pending bit: kept %0d, cleared %0d, set again %0d, cleared twice %0d",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    check(outcomes[1] > 0 && outcomes[2] > 0, "W1C of a pending bit: the sweep missed the write");
    apb_write(REG_IRQ_ENABLE, 32'h00);
  endtask

  // ========================================================================
  // Run: resets alone, together and at minimum length
  // ========================================================================

  // Commands of every thread, left running
  task automatic start_traffic(input int tag);
    int list[$];
    select_tag(tag, list);
    foreach (list[i]) begin
      case_t record = cases[list[i]];
      if (record.a_offset >= 0)
        void'(push_block(int'(record.command[15:13]), int'(record.command[18:16]), record.words,
                         record.a_offset));
      if (record.b_offset >= 0)
        void'(push_block(int'(record.command[21:19]), int'(record.command[24:22]), record.words,
                         record.b_offset));
      if (record.n_offset >= 0)
        void'(push_block(int'(record.command[27:25]), int'(record.command[30:28]), record.words,
                         record.n_offset));
      void'(issue(record.thread, record.command));
      void'(read_check(record.thread, record.thread, dst_of(record.command),
                       size_of(record.command), record.r_offset));
    end
  endtask

  task automatic check_slot6(input string text);
    int list[$];
    int job;
    select_tag(4, list);
    foreach (list[i]) begin
      job = read_check(cases[list[i]].thread, cases[list[i]].thread, 6, 32, cases[list[i]].a_offset);
      wait_job(job, {text, ": operand bank contents"});
    end
  endtask

  task automatic wait_all_jobs(input string text);
    int unsigned start = cycle;
    bit          pending = 1'b1;
    while (pending) begin
      pending = 1'b0;
      for (int t = 0; t < THREADS; t++)
        if (rsp_expect[t].size() != 0)
          pending = 1'b1;
      if (pending)
        @(negedge clk);
      if (cycle - start > 4 * JOB_TIMEOUT)
        abort($sformatf("%s: READ results outstanding", text));
    end
  endtask

  // Core port words and an APB write from the first cycle after rst_n rises
  logic [63:0] first_words [5];

  task automatic first_access_after_rst(input string text);
    int          id;
    int unsigned release_cycle = cycle;
    bit          error;
    bit          completed;
    logic [31:0] unused;
    foreach (first_words[w])
      first_words[w] = {$urandom, $urandom};
    fork
      begin
        @(negedge clk);
        foreach (first_words[w])
          id = port_push(3, SLOT_WORDS * 5 + w, first_words[w]);
        port_wait(id);
        check(port_accept_cycle[id - 4] >= release_cycle + 3,
              $sformatf("%s: word accepted %0d edges after rst_n rose", text,
                        port_accept_cycle[id - 4] - release_cycle));
      end
      apb_access(1'b1, REG_IRQ_ENABLE, 32'h81, unused, error, completed);
    join
    recover_core(text);
    expect_register(REG_IRQ_ENABLE, (completed && !error) ? 32'h81 : 32'h00, 32'hFF,
                    $sformatf("%s: first APB write answered %s", text,
                              choose(!completed, "nothing", choose(error, "PSLVERR", "OKAY"))));
    apb_write(REG_IRQ_ENABLE, 32'h00);
  endtask

  task automatic check_first_words(input string text);
    logic [63:0] values[$];
    logic [63:0] others[$];
    bit          either[$];
    int          job;
    foreach (first_words[w]) begin
      values.push_back(first_words[w]);
      others.push_back('0);
      either.push_back(1'b0);
    end
    job = expect_words(3, values, others, either);
    void'(issue(3, read_command(4, 3, 5)));
    wait_job(job, text);
  endtask

  task automatic run_resets();
    int list[$];
    int job;

    load_cases("basic");
    check_reset_state("both resets at minimum length from power-up");

    // Bank contents for the checks after each reset
    apb_write(REG_CTX_ENABLE, 32'hFF);
    execute_tagged(4);
    execute_tagged(1);

    // rst_n alone at minimum length in mid-traffic
    start_traffic(2);
    wait_cycles($urandom_range(400, 120));
    pulse_rst(RST_MIN_NS, "rst_n alone");
    first_access_after_rst("rst_n alone");
    check_reset_state("rst_n alone at minimum length");
    apb_write(REG_CTX_ENABLE, 32'hFF);
    check_first_words("first port words after rst_n");
    check_slot6("rst_n alone");

    // presetn alone at minimum length in mid-traffic
    apb_write(REG_IRQ_ENABLE, 32'hF0);
    start_traffic(2);
    begin
      bit preset_done = 1'b0;
      fork
        begin
          logic [31:0] data;
          bit          error;
          bit          completed;
          while (!preset_done) begin
            apb_access(1'b0, REG_CTX_ENABLE, '0, data, error, completed);
            if (completed)
              check(!error && data[7:0] == 8'hFF,
                    $sformatf("APB read around presetn: PSLVERR %b data %h", error, data));
          end
        end
        begin
          wait_cycles($urandom_range(400, 150));
          presetn = 1'b0;
          preset_done = 1'b1;
          #(PRESET_MIN_NS);
          presetn = 1'b1;
        end
      join
    end
    fork
      begin
        logic [31:0] data;
        bit          error;
        bit          completed;
        apb_access(1'b0, REG_CTX_ENABLE, '0, data, error, completed);
        check(completed && !error && data[7:0] == 8'hFF,
              $sformatf("first APB read after presetn: done %b PSLVERR %b data %h", completed,
                        error, data));
      end
      begin
        int id;
        @(negedge clk);
        foreach (first_words[w]) begin
          first_words[w] = {$urandom, $urandom};
          id = port_push(3, SLOT_WORDS * 5 + w, first_words[w]);
        end
        port_wait(id);
      end
    join
    wait_all_jobs("presetn alone");
    check_first_words("first port words after presetn");
    expect_register(REG_IRQ_ENABLE, 32'hF0, 32'hFF, "IRQ_ENABLE kept through presetn");
    expect_register(REG_IRQ_PENDING, 32'hFF, 32'hFF, "IRQ_PENDING kept through presetn");
    check(irq === 8'hF0, $sformatf("irq %h after presetn", irq));
    check_idle('0, "presetn alone");
    apb_write(REG_IRQ_PENDING, 32'hFF);

    // Both at minimum length from a running state, in three orders
    for (int order = 0; order < 3; order++) begin
      string text = $sformatf("both resets, order %0d", order);
      apb_write(REG_CTX_ENABLE, 32'hFF);
      apb_write(REG_IRQ_ENABLE, 32'h3C);
      start_traffic(2);
      wait_cycles($urandom_range(500, 100));
      fork
        begin
          if (order == 1)
            #(15.3);
          pulse_rst(RST_MIN_NS, text);
        end
        begin
          if (order == 0)
            #(15.3);
          presetn = 1'b0;
          #(PRESET_MIN_NS);
          presetn = 1'b1;
        end
      join
      recover_core(text);
      check_reset_state(text);
      apb_write(REG_CTX_ENABLE, 32'hFF);
      check_slot6(text);
    end

    // Long core reset with APB accesses during it
    begin
      logic [31:0] data;
      bit          error;
      bit          completed;
      apb_write(REG_CTX_ENABLE, 32'h5A);
      start_traffic(1);
      wait_cycles(40);
      assert_rst("long rst_n");
      #(40.0);
      for (int k = 0; k < 4; k++) begin
        apb_access(1'b0, REG_CTX_ENABLE, '0, data, error, completed);
        check(completed && error && data === '0,
              $sformatf("read during core reset: done %b PSLVERR %b data %h", completed, error, data));
        check(apb_length == 2, $sformatf("refused APB access of %0d pclk cycles", apb_length));
        apb_access(1'b1, REG_IRQ_ENABLE, 32'hFF, data, error, completed);
        check(completed && error, $sformatf("write during core reset: done %b PSLVERR %b", completed, error));
      end
      #(30.0);
      rst_n = 1'b1;
      recover_core("long rst_n");
      check_reset_state("long rst_n with APB accesses");
    end

    // rst_n in test mode, which bypasses the synchronizer
    apb_write(REG_CTX_ENABLE, 32'hA5);
    @(negedge clk);
    test_mode = 1'b1;
    wait_cycles(4);
    @(posedge clk);
    #(period_ns * 0.7);
    rst_n = 1'b0;
    rsp_armed = 1'b0;
    @(negedge clk);
    check(req_ready === 1'b0, "test mode: req_ready high one edge after rst_n fell");
    wait_cycles(2);
    rst_n = 1'b1;
    wait_ready("test mode");

    // Register accesses in test mode, where presetn acts directly
    wait_apb_ready("test mode");
    clear_counts();
    check_reset_state("reset in test mode");
    apb_write(REG_IRQ_ENABLE, 32'h5A);
    expect_register(REG_IRQ_ENABLE, 32'h5A, 32'hFF, "IRQ_ENABLE written in test mode");
    apb_write(REG_IRQ_ENABLE, 32'h00);
    @(negedge clk);
    test_mode = 1'b0;
    wait_cycles(4);
    recover_core("test mode");
    expect_register(REG_IRQ_ENABLE, 32'h00, 32'hFF, "IRQ_ENABLE after test mode");

    // Normal operation afterwards
    apb_write(REG_CTX_ENABLE, 32'hFF);
    execute_tagged(1);
    check_idle('0, "resets");
  endtask

  // ========================================================================
  // Run: rst_n falling in each cycle of a request burst
  // ========================================================================

  task automatic run_reset_core();
    localparam int BURST_WORDS = 8;
    localparam int THREAD      = 5;
    logic [63:0] old_words [7];
    logic [63:0] new_words [7];
    logic [63:0] sentinel  [5];
    logic [63:0] target    [5];
    logic [63:0] command;
    int          ids [BURST_WORDS];
    int          job;

    // Old contents, sentinels in thread 0 slot 0 and thread 5 slots 0 and 3
    foreach (old_words[w]) begin
      old_words[w] = {$urandom, $urandom};
      new_words[w] = {$urandom, $urandom};
    end
    foreach (sentinel[w]) begin
      sentinel[w] = {$urandom, $urandom};
      target[w]   = {$urandom, $urandom};
    end
    command = '0;
    command[2:0]   = 3'(OP_ADD);
    command[9:4]   = 6'd4;
    command[12:10] = 3'd3;
    command[15:13] = 3'(THREAD);
    command[18:16] = 3'd2;
    command[21:19] = 3'(THREAD);
    command[24:22] = 3'd2;
    command[27:25] = 3'(THREAD);
    command[30:28] = 3'd0;

    for (int offset = 0; offset <= BURST_WORDS + 2; offset++) begin
      string text = $sformatf("rst_n falling in cycle %0d of the burst", offset);
      int    id;
      for (int w = 0; w < 5; w++) begin
        void'(port_push(0, w, sentinel[w]));
        void'(port_push(THREAD, w, sentinel[4 - w]));
        id = port_push(THREAD, SLOT_WORDS * 3 + w, target[w]);
      end
      foreach (old_words[w])
        id = port_push(THREAD, SLOT_WORDS * 2 + w, old_words[w]);
      port_wait(id);
      wait_cycles(4);
      apb_write(REG_CTX_ENABLE, 32'hFF);

      // Seven operand words and a command back to back, with rst_n falling
      // while the word of cycle "offset" is on the port
      port_hold = 1'b1;
      for (int w = 0; w < 7; w++)
        ids[w] = port_push(THREAD, SLOT_WORDS * 2 + w, new_words[w]);
      ids[7] = port_push(THREAD, ADDR_COMMAND, command);
      @(posedge clk);
      port_hold = 1'b0;
      repeat (offset) @(posedge clk);
      #(period_ns * 0.7);
      pulse_rst(RST_MIN_NS, text);
      recover_core(text);
      check_reset_state(text);
      apb_write(REG_CTX_ENABLE, 32'hFF);

      // Words taken after the fall are dropped, earlier ones may land
      begin
        logic [63:0] values[$];
        logic [63:0] others[$];
        bit          either[$];
        string       pattern = "";
        for (int w = 0; w < 7; w++) begin
          bit early = port_accept_cycle.exists(ids[w]) && !port_accept_falling[ids[w]];
          values.push_back(old_words[w]);
          others.push_back(new_words[w]);
          either.push_back(early);
          pattern = {pattern, choose(early, "a", choose(port_accept_cycle.exists(ids[w]), "f", "-"))};
        end
        $display("RESET_CORE offset %0d words accepted %s command %s", offset, pattern,
                 choose(port_accept_cycle.exists(ids[7]), choose(port_accept_falling[ids[7]], "f", "a"), "-"));
        job = expect_words(THREAD, values, others, either);
        void'(issue(THREAD, read_command(6, THREAD, 2)));
        wait_job(job, {text, ": burst slot"});
      end
      wait_cycles(100);
      begin
        logic [63:0] values[$];
        logic [63:0] others[$];
        bit          either[$];
        for (int w = 0; w < 5; w++) begin
          values.push_back(target[w]);
          others.push_back('0);
          either.push_back(1'b0);
        end
        job = expect_words(THREAD, values, others, either);
        void'(issue(THREAD, read_command(4, THREAD, 3)));
        wait_job(job, {text, ": destination of the burst command"});
        values.delete();
        others.delete();
        either.delete();
        for (int w = 0; w < 5; w++) begin
          values.push_back(sentinel[w]);
          others.push_back('0);
          either.push_back(1'b0);
        end
        job = expect_words(0, values, others, either);
        void'(issue(0, read_command(4, 0, 0)));
        wait_job(job, {text, ": thread 0 slot 0"});
        for (int w = 0; w < 5; w++)
          values[w] = sentinel[4 - w];
        job = expect_words(THREAD, values, others, either);
        void'(issue(THREAD, read_command(4, THREAD, 0)));
        wait_job(job, {text, ": thread 5 slot 0"});
      end
      check_idle('0, text);
    end
  endtask

  // ========================================================================
  // Run: resets in each cycle of an APB read and write
  // ========================================================================

  // One access with a reset that falls a set time after psel rises
  task automatic apb_reset_step(input bit write, input bit core, input bit bridge,
                                input real delay_ns, input string text, output int outcome);
    logic [31:0] data;
    bit          error;
    bit          completed;
    logic [31:0] after;

    apb_write(REG_IRQ_ENABLE, 32'hA5);
    apb_write(REG_CTX_ENABLE, 32'h66);
    fork
      apb_access(write, REG_IRQ_ENABLE, 32'h3C, data, error, completed);
      begin
        @(posedge psel);
        #(delay_ns);
        fork
          if (core)
            pulse_rst(RST_MIN_NS, text);
          if (bridge) begin
            presetn = 1'b0;
            #(PRESET_MIN_NS);
            presetn = 1'b1;
          end
        join
      end
    join

    if (!write && completed && !error)
      check(data[7:0] == 8'hA5, $sformatf("%s: read OKAY with %h", text, data));
    outcome = !completed ? 2 : error ? 1 : 0;
    if (verbose)
      $display("STEP   %s: %s, data %h", text, choose(!completed, "dropped",
               choose(error, "PSLVERR", "OKAY")), data);

    if (core) begin
      recover_core(text);
      expect_register(REG_IRQ_ENABLE, 32'h00, 32'hFF, $sformatf("%s: after the core reset", text));
    end else begin
      // The first access after presetn must not reuse the old acknowledge
      apb_access(1'b0, REG_CTX_ENABLE, '0, data, error, completed);
      check(completed && !error && data[7:0] == 8'h66,
            $sformatf("%s: first read after presetn: done %b PSLVERR %b data %h", text, completed,
                      error, data));
      apb_read(REG_IRQ_ENABLE, after);
      if (!write)
        check(after[7:0] == 8'hA5, $sformatf("%s: IRQ_ENABLE %h after an interrupted read", text, after));
      else
        check(after[7:0] == 8'hA5 || after[7:0] == 8'h3C,
              $sformatf("%s: IRQ_ENABLE %h after an interrupted write", text, after));
    end
  endtask

  task automatic run_reset_apb();
    int          length;
    int unsigned start;
    logic [31:0] data;

    // Access length in clk cycles, from psel to completion
    start = cycle;
    fork
      apb_read(REG_IRQ_ENABLE, data);
      begin
        @(posedge psel);
        start = cycle;
      end
    join
    length = cycle - start;
    $display("RESET_APB access takes %0d clk cycles", length);

    for (int kind = 0; kind < 6; kind++) begin
      bit    write  = kind[0];
      bit    core   = kind < 2 || kind >= 4;
      bit    bridge = kind >= 2;
      int    outcomes[3] = '{0, 0, 0};
      string name = $sformatf("%s%s%s during an APB %s", choose(core, "rst_n", ""),
                              choose(core && bridge, " and ", ""), choose(bridge, "presetn", ""),
                              choose(write, "write", "read"));
      for (int step = -2; step <= length + 4; step++) begin
        int outcome;
        apb_reset_step(write, core, bridge, step * period_ns + 2.4 * period_ns,
                       $sformatf("%s, clk cycle %0d", name, step), outcome);
        outcomes[outcome]++;
      end
      $display("RESET_APB %-36s OKAY %3d  PSLVERR %3d  dropped %3d", name, outcomes[0], outcomes[1],
               outcomes[2]);
    end

    // presetn just ahead of each pclk edge of an access
    for (int edge_index = 0; edge_index < 6; edge_index++) begin
      for (int write = 0; write < 2; write++) begin
        int outcome;
        apb_reset_step(write != 0, 1'b0, 1'b1, PCLK_PERIOD_NS * (edge_index + 0.5) - 0.1,
                       $sformatf("presetn 0.1 ns before pclk edge %0d of an APB %s", edge_index,
                                 choose(write != 0, "write", "read")), outcome);
      end
    end
    check_idle('0, "reset_apb");
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    case (test_name)
      "workload":   watchdog_ns = 150000.0;
      "sizes":      watchdog_ns = 400000.0;
      "addsub":     watchdog_ns = 200000.0;
      "reset_apb":  watchdog_ns = 400000.0;
      default:      watchdog_ns = 150000.0;
    endcase
    watchdog_ns = watchdog_ns * period_ns / 1.25;

    if (test_name == "resets")
      power_up(RST_MIN_NS, PRESET_MIN_NS);
    else
      power_up(100.0 + 0.37, 50.0 + 0.21);
    $display("RUN %s, S = %0d, clk period %0.3f ns", test_name, stages, period_ns);

    case (test_name)
      "workload":   run_workload();
      "sizes":      run_measured("sizes");
      "addsub":     run_measured("addsub");
      "shared":     run_shared();
      "queue":      run_queue();
      "errors":     run_errors();
      "hazards":    run_hazards();
      "registers":  run_registers();
      "resets":     run_resets();
      "reset_core": begin
                      load_cases("basic");
                      run_reset_core();
                    end
      "reset_apb":  run_reset_apb();
      default:      abort($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
