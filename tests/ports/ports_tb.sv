// ==========================================================================
// ports_tb.sv
// Hand-over bound, reset edges and test-mode exit at the ports
// ==========================================================================

`timescale 1ns/1ps

module ports_tb #(
  parameter int STAGES = 2
);

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CTX_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_CTX_STATUS = 12'h020;
  localparam logic [31:0] ID_VALUE       = 32'h4D41_5501;
  localparam logic [9:0]  IRQ_ENABLE_WORD = 10'h003;

  localparam int  THREADS        = 8;
  localparam int  SLOT_WORDS     = 34;
  localparam int  PORT_WORDS     = 238;
  localparam int  ADDR_COMMAND   = 255;

  localparam int  OP_MUL         = 0;
  localparam int  OP_ADD         = 2;
  localparam int  OP_READ        = 4;

  localparam real CLK_PERIOD_NS  = 1.25;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_OFFSET_NS = 3.37;
  localparam real RST_HOLD_NS    = 70.0;
  localparam real PRESET_HOLD_NS = 50.0;

  // Outputs are sampled this long before each rising clk edge
  localparam real SAMPLE_LEAD_NS = 0.01;

  // Source rule: contexts w and u stream MULs, t waits with an ADD
  localparam int  CTX_W          = 5;
  localparam int  CTX_U          = 6;
  localparam int  CTX_T          = 1;
  localparam int  STREAM_SIZE    = 8;
  localparam int  ADD_SIZE       = 6;
  localparam int  SOURCE_TRIALS  = 4;
  localparam int  QUEUE_DEPTH    = 4;
  localparam int  POLL_LIMIT     = 400;

  // No deadlock: contexts 2 and 3 take sources from each other
  localparam int  CTX_P          = 2;
  localparam int  CTX_Q          = 3;
  localparam int  MUTUAL_TARGET  = 12;
  localparam int  RUN_AFTER_DISABLE = 8;
  localparam int  DISABLE_TRIES  = 4;

  // Core reset edges (section 7.1) and the exit reset (section 7.5)
  localparam int  RESET_PHASES   = 16;
  localparam int  EXIT_PHASES    = 16;
  localparam int  RST_LOW_CYCLES = 64;
  localparam int  ENTRY_CYCLES   = 8;
  localparam int  EXIT_CORE_EDGES = 48;
  localparam int  READY_LIMIT    = 8;
  localparam int  EXIT_READY_EDGE = 52;

  // APB over the end of the exit reset after a shift
  localparam int  SHIFT_CYCLES   = 20;
  localparam int  APB_PHASES     = 24;
  localparam int  FIRST_START    = 4;
  localparam int  LAST_START     = 7;

  // READ cut by a reset: falls after edge h + offset, h the hand-over edge
  localparam int  READ_SIZE      = 32;
  localparam int  CUT_TRIALS     = 25;

  localparam int  PORT_TIMEOUT   = 2000;
  localparam int  APB_TIMEOUT    = 200;
  localparam real WATCHDOG_NS    = 500000.0;

  // ========================================================================
  // Clocks
  // ========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_OFFSET_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  int unsigned cycle      = 0;
  int unsigned pclk_count = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge pclk)
    pclk_count = pclk_count + 1;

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

  mau #(
    .STAGES (STAGES)
  ) dut (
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

  string case_name   = "";
  string phase       = "power-up";
  int    error_count = 0;
  string first_error = "";
  bit    finished    = 1'b0;

  function automatic void fail(input string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= 20)
      $display("ERROR  %t  %s", $realtime, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $finish;
  endfunction

  function automatic void abort(input string text);
    fail(text);
    finish_run();
  endfunction

  final begin
    if (!finished)
      $display("CASE FAIL: run ended without a verdict, in %s", phase);
    else if (error_count == 0)
      $display("CASE PASS");
    else
      $display("CASE FAIL: %s (%0d checks failed)", first_error, error_count);
  end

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

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    do
      word = random64();
    while (word == '0);
    return word;
  endfunction

  // ========================================================================
  // Samples before each clk edge
  // ========================================================================

  // An edge takes what the outputs show just before it. edge_number counts
  // the rising edges, so the sample belongs to edge edge_number.
  event        pre_edge;
  int unsigned edge_number = 0;
  logic        ready_at;
  logic        valid_at;
  logic        rsp_valid_at;
  logic [2:0]  rsp_thread_at;
  logic [63:0] rsp_data_at;

  initial begin
    #(CLK_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
    forever begin
      edge_number   = cycle + 1;
      ready_at      = req_ready;
      valid_at      = req_valid;
      rsp_valid_at  = rsp_valid;
      rsp_thread_at = rsp_thread;
      rsp_data_at   = rsp_data;
      -> pre_edge;
      #(CLK_PERIOD_NS);
    end
  end

  // Waits for the sample of the given edge
  task automatic sample_edge(input int unsigned number);
    do
      @(pre_edge);
    while (edge_number < number);
  endtask

  // ========================================================================
  // Core port
  // ========================================================================

  // The word is held until an edge takes it and withdrawn after that edge.
  // accept_edge is the edge that took it.
  int unsigned accept_edge = 0;

  task automatic send(input int thread, input int addr, input logic [63:0] data);
    int waited = 0;
    @(negedge clk);
    req_valid  = 1'b1;
    req_thread = 3'(thread);
    req_addr   = 8'(addr);
    req_data   = data;
    forever begin
      sample_edge(cycle + 1);
      if (ready_at === 1'b1)
        break;
      if (++waited > PORT_TIMEOUT)
        abort($sformatf("%s: port word to thread %0d address %0d not taken in %0d cycles", phase, thread,
                        addr, PORT_TIMEOUT));
    end
    accept_edge = edge_number;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  function automatic logic [63:0] command_word(input int op, input int size, input int dst,
                                               input int a_context, input int a_slot,
                                               input int b_context, input int b_slot,
                                               input int n_context, input int n_slot);
    logic [63:0] command = '0;
    command[2:0]   = 3'(op);
    command[9:4]   = 6'(size);
    command[12:10] = 3'(dst);
    command[15:13] = 3'(a_context);
    command[18:16] = 3'(a_slot);
    command[21:19] = 3'(b_context);
    command[24:22] = 3'(b_slot);
    command[27:25] = 3'(n_context);
    command[30:28] = 3'(n_slot);
    return command;
  endfunction

  task automatic wait_ready(input int limit = 400);
    int waited = 0;
    while (req_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > limit)
        abort($sformatf("%s: req_ready not high %0d cycles after reset", phase, limit));
    end
  endtask

  // Operand words offered in every cycle, a new one after each edge
  bit feeding = 1'b0;
  int feed_thread = 0;
  int feed_addr = 0;

  always @(negedge clk) begin
    if (feeding) begin
      req_valid  = 1'b1;
      req_thread = 3'(feed_thread);
      req_addr   = 8'(feed_addr);
      req_data   = random_word();
      feed_addr  = (feed_addr + 1) % PORT_WORDS;
    end
  end

  task automatic stop_feeding();
    feeding = 1'b0;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // ========================================================================
  // APB master
  // ========================================================================

  // pready, pslverr and prdata are read in the low phase before the edge
  // that completes the access
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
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
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      abort($sformatf("%s: APB write of %h answered PSLVERR", phase, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      abort($sformatf("%s: APB read of %h answered PSLVERR", phase, address));
  endtask

  // Polls ID until the APB side has seen the core leave reset
  task automatic wait_apb_ready();
    logic [31:0] data;
    logic        error;
    for (int tries = 0; tries < 40; tries++) begin
      apb_access(1'b0, REG_ID, '0, data, error);
      if (error === 1'b0) begin
        if (data !== ID_VALUE)
          abort($sformatf("%s: ID reads %h", phase, data));
        return;
      end
    end
    abort($sformatf("%s: APB still answers PSLVERR after 40 accesses", phase));
  endtask

  // ========================================================================
  // Resets
  // ========================================================================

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

  task automatic reset_unit();
    @(negedge clk);
    req_valid = 1'b0;
    psel      = 1'b0;
    penable   = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    release_resets();
    wait_ready();
    wait_apb_ready();
  endtask

  // Entry steps of section 7.4: both resets low, test_mode raised with
  // scan_en low, the resets released
  task automatic enter_test_mode();
    @(negedge clk);
    req_valid = 1'b0;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    presetn   = 1'b0;
    repeat (ENTRY_CYCLES) @(negedge clk);
    test_mode = 1'b1;
    release_resets();
  endtask

  // ========================================================================
  // Context status and command streams
  // ========================================================================

  int written   [THREADS];
  int completed [THREADS];
  int last_raw  [THREADS];
  int level     [THREADS];
  bit busy      [THREADS];
  bit streaming [THREADS];
  logic [63:0] stream_command [THREADS];

  function automatic void clear_streams();
    for (int c = 0; c < THREADS; c++) begin
      written[c]   = 0;
      completed[c] = 0;
      last_raw[c]  = 0;
      level[c]     = 0;
      busy[c]      = 1'b0;
      streaming[c] = 1'b0;
    end
  endfunction

  // CTX_STATUS of one context. A streaming context then gets a command
  // whenever it has written at most three more than it has completed and
  // has in flight, so that four stay queued.
  task automatic poll(input int c);
    logic [31:0] data;
    apb_read(REG_CTX_STATUS + 12'(4 * c), data);
    completed[c] += (int'(data[15:8]) - last_raw[c]) & 255;
    last_raw[c]   = int'(data[15:8]);
    level[c]      = int'(data[2:0]);
    busy[c]       = data[3];
    while (streaming[c] && written[c] - completed[c] - int'(busy[c]) <= QUEUE_DEPTH - 1) begin
      send(c, ADDR_COMMAND, stream_command[c]);
      written[c]++;
    end
  endtask

  task automatic start_stream(input int c, input logic [63:0] command);
    stream_command[c] = command;
    streaming[c]      = 1'b1;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      send(c, ADDR_COMMAND, command);
      written[c]++;
    end
  endtask

  // Streams stop, and every written command must complete
  task automatic drain(input int first, input int second);
    int polls = 0;
    streaming[first]  = 1'b0;
    streaming[second] = 1'b0;
    do begin
      poll(first);
      poll(second);
      if (++polls > POLL_LIMIT)
        abort($sformatf("%s: contexts %0d and %0d have %0d and %0d of %0d and %0d commands completed after %0d polls",
                        phase, first, second, completed[first], completed[second], written[first],
                        written[second], POLL_LIMIT));
    end while (completed[first] != written[first] || completed[second] != written[second]);
  endtask

  // A streaming context that completes nothing for limit cycles is stuck
  int last_completed [THREADS];
  int last_progress  [THREADS];

  function automatic void mark_progress(input int c);
    last_completed[c] = completed[c];
    last_progress[c]  = int'(cycle);
  endfunction

  function automatic bit stalled(input int c, input int limit);
    if (completed[c] != last_completed[c])
      mark_progress(c);
    return int'(cycle) - last_progress[c] > limit;
  endfunction

  // ========================================================================
  // Operands
  // ========================================================================

  // Modulus in slot 6, odd with its top bit set, and values below it in
  // slots 0 to 4
  task automatic put_operands(input int c, input int size);
    logic [63:0] word;
    for (int slot = 0; slot <= 6; slot++) begin
      if (slot == 5)
        continue;
      for (int w = 0; w <= size; w++) begin
        word = (w == size) ? 64'd0 : random64();
        if (slot == 6 && w == 0)
          word[0] = 1'b1;
        if (w == size - 1)
          word[63] = (slot == 6);
        send(c, SLOT_WORDS * slot + w, word);
      end
    end
  endtask

  // Section 5 cycle count of a MUL
  function automatic int mul_cycles(input int size);
    int e      = size + 1;
    int digits = (4 * size + 1 + STAGES - 1) / STAGES * STAGES;
    int passes = digits / STAGES;
    int pace   = (e > 3 * STAGES + 3) ? e : 3 * STAGES + 3;
    return 3 * ((e + 1) / 2) + 5 + (passes - 1) * pace + e + 3 * STAGES + 4;
  endfunction

  // ========================================================================
  // Source rule: a command waiting on a streaming context
  // ========================================================================

  localparam int SOURCE_A    = 0;
  localparam int SOURCE_B    = 1;
  localparam int SOURCE_N    = 2;
  localparam int SOURCE_BOTH = 3;

  function automatic string source_text(input int variant);
    case (variant)
      SOURCE_A: return "A in context 6";
      SOURCE_B: return "B in context 6";
      SOURCE_N: return "N in context 6";
      default:  return "A in context 6 and B in context 5";
    endcase
  endfunction

  function automatic logic [63:0] own_mul(input int c);
    return command_word(OP_MUL, STREAM_SIZE, 5, c, 3, c, 4, c, 6);
  endfunction

  task automatic setup_streams();
    phase = {case_name, ", operands"};
    put_operands(CTX_W, STREAM_SIZE);
    put_operands(CTX_U, STREAM_SIZE);
    put_operands(CTX_T, ADD_SIZE);
    phase = {case_name, ", streams"};
    start_stream(CTX_U, own_mul(CTX_U));
    start_stream(CTX_W, own_mul(CTX_W));
    do begin
      poll(CTX_W);
      poll(CTX_U);
    end while (completed[CTX_U] < 2);
  endtask

  // Each trial writes one ADD of context t while w and u stream MULs. At
  // the first status read of a source context after the ADD is taken, that
  // context has at most one command in flight. The ADD must be handed over
  // before a source context is handed over twice more, so once a read shows
  // a source context two completions further on, a later read of t must
  // show the ADD out of its queue.
  task automatic source_case(input int variant);
    logic [63:0] add;
    bit          source [THREADS];
    int          base   [THREADS];
    int          stream [2] = '{CTX_W, CTX_U};
    int          base_t;
    int          polls;
    string       late;
    int          waited_ops;
    int          most_ops = 0;

    setup_streams();
    foreach (source[c])
      source[c] = 1'b0;
    case (variant)
      SOURCE_A: add = command_word(OP_ADD, ADD_SIZE, 1, CTX_U, 0, CTX_T, 2, CTX_T, 6);
      SOURCE_B: add = command_word(OP_ADD, ADD_SIZE, 1, CTX_T, 0, CTX_U, 2, CTX_T, 6);
      SOURCE_N: add = command_word(OP_ADD, ADD_SIZE, 1, CTX_T, 0, CTX_T, 2, CTX_U, 6);
      default:  add = command_word(OP_ADD, ADD_SIZE, 1, CTX_U, 0, CTX_W, 2, CTX_T, 6);
    endcase
    source[CTX_U] = 1'b1;
    source[CTX_W] = variant == SOURCE_BOTH;

    for (int trial = 1; trial <= SOURCE_TRIALS; trial++) begin
      phase = $sformatf("%s, trial %0d", case_name, trial);
      for (int k = 1; k < trial; k++) begin
        poll(CTX_W);
        poll(CTX_U);
      end

      // ADD and the first reads
      foreach (base[c])
        base[c] = completed[c];
      base_t = completed[CTX_T];
      send(CTX_T, ADDR_COMMAND, add);
      written[CTX_T]++;
      foreach (source[c])
        if (source[c]) begin
          poll(c);
          base[c] = completed[c];
        end

      // Hand-over bound
      polls = 0;
      forever begin
        late = "";
        foreach (stream[k]) begin
          poll(stream[k]);
          if (source[stream[k]] && completed[stream[k]] - base[stream[k]] >= 2 && late == "")
            late = $sformatf("context %0d completed %0d MULs", stream[k], completed[stream[k]] - base[stream[k]]);
        end
        poll(CTX_T);
        if (level[CTX_T] == 0 || busy[CTX_T] || completed[CTX_T] != base_t)
          break;
        if (late != "") begin
          abort($sformatf("starved: %s, the ADD of context 1 (%s) is still queued after %s from the first read after the ADD was taken (context 5 at %0d, context 6 at %0d)",
                          phase, source_text(variant), late, completed[CTX_W] - base[CTX_W],
                          completed[CTX_U] - base[CTX_U]));
          return;
        end
        if (++polls > POLL_LIMIT) begin
          abort($sformatf("%s: ADD of context 1 still queued after %0d polls", phase, POLL_LIMIT));
          return;
        end
      end
      waited_ops = completed[CTX_U] - base[CTX_U];
      if (variant == SOURCE_BOTH)
        waited_ops += completed[CTX_W] - base[CTX_W];
      if (waited_ops > most_ops)
        most_ops = waited_ops;

      // ADD completes
      polls = 0;
      while (completed[CTX_T] == base_t) begin
        poll(CTX_W);
        poll(CTX_U);
        poll(CTX_T);
        if (++polls > POLL_LIMIT)
          abort($sformatf("%s: ADD of context 1 handed over but not completed", phase));
      end
    end

    phase = {case_name, ", drain"};
    drain(CTX_W, CTX_U);
    $display("SOURCE %s: %0d ADDs handed over, at most %0d source MULs completed from the first read to the hand-over, %0d and %0d MULs in contexts 5 and 6",
             source_text(variant), SOURCE_TRIALS, most_ops, completed[CTX_W], completed[CTX_U]);
  endtask

  // ========================================================================
  // No deadlock
  // ========================================================================

  // Contexts 2 and 3 stream MULs whose A lies in the other context, so each
  // head waits on the other's MUL in flight. Both queues are filled while
  // the two contexts are disabled and enabled by one write, so that both
  // heads first wait with neither in flight. Each must keep completing.
  task automatic mutual_case();
    int stall_limit = 8 * mul_cycles(STREAM_SIZE) + 400;
    int stream_pair [2] = '{CTX_P, CTX_Q};

    phase = {case_name, ", operands"};
    put_operands(CTX_P, STREAM_SIZE);
    put_operands(CTX_Q, STREAM_SIZE);
    phase = {case_name, ", queued while disabled"};
    apb_write(REG_CTX_ENABLE, 32'hFF & ~((32'd1 << CTX_P) | (32'd1 << CTX_Q)));
    start_stream(CTX_P, command_word(OP_MUL, STREAM_SIZE, 5, CTX_Q, 0, CTX_P, 1, CTX_P, 6));
    start_stream(CTX_Q, command_word(OP_MUL, STREAM_SIZE, 5, CTX_P, 0, CTX_Q, 1, CTX_Q, 6));
    apb_write(REG_CTX_ENABLE, 32'hFF);
    mark_progress(CTX_P);
    mark_progress(CTX_Q);

    phase = case_name;
    while (completed[CTX_P] < MUTUAL_TARGET || completed[CTX_Q] < MUTUAL_TARGET) begin
      poll(CTX_P);
      poll(CTX_Q);
      foreach (stream_pair[k])
        if (stalled(stream_pair[k], stall_limit)) begin
          abort($sformatf("deadlock: %s, no MUL of context %0d completed in %0d cycles, with %0d and %0d completed in contexts 2 and 3",
                          phase, stream_pair[k], stall_limit, completed[CTX_P], completed[CTX_Q]));
          return;
        end
    end
    phase = {case_name, ", drain"};
    drain(CTX_P, CTX_Q);
    $display("MUTUAL %0d and %0d MULs completed in contexts 2 and 3", completed[CTX_P], completed[CTX_Q]);
  endtask

  // An ADD of context 1 with A in context 6 is written just after a MUL of
  // context 6 is handed over, and context 1 is disabled while the ADD
  // waits. Contexts 5 and 6 must go on, the ADD must stay queued while its
  // context is disabled, and it must complete once enabled again.
  task automatic disabled_case();
    logic [63:0] add = command_word(OP_ADD, ADD_SIZE, 1, CTX_U, 0, CTX_T, 2, CTX_T, 6);
    int          stall_limit = 6 * mul_cycles(STREAM_SIZE) + 400;
    int          stream [2] = '{CTX_W, CTX_U};
    int          from_w;
    int          from_u;
    int          held_count;
    bit          waiting = 1'b0;
    int          polls;

    setup_streams();
    for (int attempt = 1; attempt <= DISABLE_TRIES && !waiting; attempt++) begin
      phase = $sformatf("%s, attempt %0d", case_name, attempt);
      held_count = completed[CTX_U];
      do
        poll(CTX_U);
      while (completed[CTX_U] == held_count || !busy[CTX_U]);
      held_count = completed[CTX_T];
      send(CTX_T, ADDR_COMMAND, add);
      written[CTX_T]++;
      apb_write(REG_CTX_ENABLE, 32'hFF & ~(32'd1 << CTX_T));
      poll(CTX_T);
      waiting = level[CTX_T] == 1 && !busy[CTX_T] && completed[CTX_T] == held_count;
      if (!waiting) begin
        apb_write(REG_CTX_ENABLE, 32'hFF);
        polls = 0;
        while (completed[CTX_T] == held_count) begin
          poll(CTX_W);
          poll(CTX_U);
          poll(CTX_T);
          if (++polls > POLL_LIMIT)
            abort($sformatf("%s: ADD of context 1 not completed", phase));
        end
      end
    end
    if (!waiting) begin
      abort($sformatf("%s: the ADD of context 1 was handed over before the disable in every attempt", phase));
      return;
    end

    // Streams go on with context 1 disabled
    phase       = {case_name, ", context 1 disabled"};
    held_count  = completed[CTX_T];
    from_w      = completed[CTX_W];
    from_u      = completed[CTX_U];
    mark_progress(CTX_W);
    mark_progress(CTX_U);
    while (completed[CTX_W] - from_w < RUN_AFTER_DISABLE || completed[CTX_U] - from_u < RUN_AFTER_DISABLE) begin
      poll(CTX_W);
      poll(CTX_U);
      poll(CTX_T);
      if (level[CTX_T] != 1 || busy[CTX_T] || completed[CTX_T] != held_count) begin
        abort($sformatf("%s: context 1 shows level %0d, in flight %b and %0d completed while disabled", phase,
                        level[CTX_T], busy[CTX_T], completed[CTX_T] - held_count));
        return;
      end
      foreach (stream[k])
        if (stalled(stream[k], stall_limit)) begin
          abort($sformatf("deadlock: %s, no MUL of context %0d completed in %0d cycles, with %0d and %0d completed in contexts 5 and 6 since the disable",
                          phase, stream[k], stall_limit, completed[CTX_W] - from_w, completed[CTX_U] - from_u));
          return;
        end
    end

    // Enabled again once the streams have drained
    phase = {case_name, ", drain"};
    drain(CTX_W, CTX_U);
    phase = {case_name, ", context 1 enabled"};
    apb_write(REG_CTX_ENABLE, 32'hFF);
    polls = 0;
    while (completed[CTX_T] == held_count) begin
      poll(CTX_T);
      if (++polls > 20) begin
        abort($sformatf("%s: ADD of context 1 not completed after it was enabled again", phase));
        return;
      end
    end
    $display("DISABLED %0d and %0d MULs in contexts 5 and 6 while context 1 waited disabled, its ADD completed once enabled",
             completed[CTX_W] - from_w, completed[CTX_U] - from_u);
  endtask

  // ========================================================================
  // req_ready at the edges of a core reset
  // ========================================================================

  // req_ready must be 0 at every edge from low_from to low_to
  int unsigned low_from   = 0;
  int unsigned low_to     = 0;
  int unsigned fall_edge  = 0;
  bit          low_watch  = 1'b0;
  bit          low_seen   = 1'b0;
  int          low_taken  = 0;

  always @(pre_edge) begin
    if (low_watch && edge_number >= low_from && edge_number <= low_to && ready_at !== 1'b0) begin
      if (ready_at === 1'b1 && valid_at === 1'b1)
        low_taken++;
      if (!low_seen)
        fail($sformatf("ready: %s, req_ready %b with req_valid %b at clk edge %0d after the fall, where the core reset acts",
                       phase, ready_at, valid_at, edge_number - fall_edge));
      low_seen = 1'b1;
    end
  end

  // rst_n falls between two edges at RESET_PHASES phases, with a word
  // offered in every cycle. The core reset acts from the third edge after
  // the fall to the second after the rise.
  task automatic ready_reset_case();
    real offset;
    int  failed = 0;
    int  taken  = 0;
    for (int p = 0; p < RESET_PHASES; p++) begin
      phase  = $sformatf("rst_n falling at phase %0d of %0d of clk", p, RESET_PHASES);
      offset = (p + 0.5) / RESET_PHASES * CLK_PERIOD_NS;
      wait_ready();
      feed_thread = p % THREADS;
      feeding     = 1'b1;
      repeat (6) @(posedge clk);
      #(offset);
      rst_n     = 1'b0;
      fall_edge = cycle;
      low_from  = fall_edge + 3;
      low_to    = '1;
      low_seen  = 1'b0;
      low_taken = 0;
      low_watch = 1'b1;

      repeat (RST_LOW_CYCLES) @(posedge clk);
      #(offset);
      rst_n  = 1'b1;
      low_to = cycle + 2;
      sample_edge(low_to);
      low_watch = 1'b0;
      for (int e = 1; e <= READY_LIMIT && ready_at !== 1'b1; e++)
        sample_edge(low_to + e);
      if (ready_at !== 1'b1)
        fail($sformatf("%s: req_ready still %b %0d edges after the core reset released", phase, ready_at,
                       READY_LIMIT));
      stop_feeding();
      if (low_seen)
        failed++;
      taken += low_taken;
    end
    $display("READY RESET %0d of %0d phases with req_ready 0 at every edge of the core reset, %0d words taken where it acts",
             RESET_PHASES - failed, RESET_PHASES, taken);
  endtask

  // Test mode entered and left with no shift, rst_n and presetn high, and
  // a word offered in every cycle. The exit reset acts at the first 48
  // edges after test_mode falls.
  task automatic ready_exit_case();
    real offset;
    int  failed = 0;
    int  taken  = 0;
    bit  risen;
    for (int p = 0; p < EXIT_PHASES; p++) begin
      phase  = $sformatf("test_mode falling at phase %0d of %0d of clk", p, EXIT_PHASES);
      offset = (p + 0.5) / EXIT_PHASES * CLK_PERIOD_NS;
      enter_test_mode();
      wait_ready();
      feed_thread = p % THREADS;
      feeding     = 1'b1;
      repeat (6) @(posedge clk);
      #(offset);
      test_mode = 1'b0;
      fall_edge = cycle;
      low_from  = fall_edge + 1;
      low_to    = fall_edge + EXIT_CORE_EDGES;
      low_seen  = 1'b0;
      low_taken = 0;
      low_watch = 1'b1;

      sample_edge(low_to);
      low_watch = 1'b0;
      risen = 1'b0;
      for (int e = EXIT_CORE_EDGES + 1; e <= EXIT_READY_EDGE && !risen; e++) begin
        sample_edge(fall_edge + e);
        risen = ready_at === 1'b1;
      end
      if (!risen)
        fail($sformatf("%s: req_ready not 1 by clk edge %0d after test_mode fell", phase, EXIT_READY_EDGE));
      stop_feeding();
      if (low_seen)
        failed++;
      taken += low_taken;
    end
    $display("READY EXIT %0d of %0d phases with req_ready 0 at every edge of the exit reset, %0d words taken where it acts",
             EXIT_PHASES - failed, EXIT_PHASES, taken);
  endtask

  // ========================================================================
  // APB over the end of the exit reset after a shift
  // ========================================================================

  // Register writes taken by the register file, counted while
  // count_writes is set. A duplicate of a write cannot be told at the ports,
  // so the bench looks inside the design here.
  bit count_writes = 1'b0;
  int writes_seen  = 0;

  always @(negedge clk)
    if (count_writes && dut.u_regfile.write_access === 1'b1 && dut.u_regfile.access_word == IRQ_ENABLE_WORD)
      writes_seen++;

  // Order of the bridge's two synchronizers
  localparam int ORDER_SAME        = 0;
  localparam int ORDER_SHIFT_FIRST = 1;
  localparam int ORDER_RESET_FIRST = 2;

  int          order      = ORDER_SAME;
  bit          hold_armed = 1'b0;
  int unsigned shift_fell = 0;
  int unsigned reset_fell = 0;

  function automatic string order_text();
    case (order)
      ORDER_SHIFT_FIRST: return ", shift flag seen first";
      ORDER_RESET_FIRST: return ", core reset seen first";
      default:           return "";
    endcase
  endfunction

  // pclk edges at which the two copies fall
  always @(negedge dut.u_apb_bridge.u_shifted_sync.q)
    shift_fell = pclk_count;

  always @(negedge dut.u_apb_bridge.u_core_rst_sync.q)
    reset_fell = pclk_count;

  // In zero-delay simulation both synchronizers see their inputs fall at
  // the same pclk edge. To get either order, the first stage of one of them
  // is forced to keep its 1 over the first pclk edge after its input falls,
  // as a flop that resolved late would, so its output falls one edge later.
  always @(negedge dut.u_apb_bridge.u_core_rst_sync.d)
    if (hold_armed && order == ORDER_SHIFT_FIRST) begin
      force dut.u_apb_bridge.u_core_rst_sync.stage1 = 1'b1;
      @(posedge pclk);
      @(negedge pclk);
      release dut.u_apb_bridge.u_core_rst_sync.stage1;
    end

  always @(negedge dut.u_apb_bridge.u_shifted_sync.d)
    if (hold_armed && order == ORDER_RESET_FIRST) begin
      force dut.u_apb_bridge.u_shifted_sync.stage1 = 1'b1;
      @(posedge pclk);
      @(negedge pclk);
      release dut.u_apb_bridge.u_shifted_sync.stage1;
    end

  // Test mode by the entry steps, 20 shift cycles, a capture, and test_mode
  // falling at the given phase of pclk with both resets high. The access
  // starts in the low pclk phase after the given pclk edge from the fall,
  // or with start 0 in the low phase before the fall.
  task automatic exit_after_shift(input int p, input int start, input bit write, input logic [31:0] value,
                                  output logic [31:0] rdata, output logic error, output int ended);
    int unsigned fall_pclk;
    int          waited = 0;

    enter_test_mode();
    repeat (10) @(negedge clk);
    for (int k = 0; k < SHIFT_CYCLES; k++) begin
      scan_en = 1'b1;
      scan_in = 9'(random64());
      @(negedge clk);
    end
    scan_en = 1'b0;
    scan_in = '0;
    @(posedge clk);

    count_writes = 1'b1;
    writes_seen  = 0;
    @(negedge pclk);
    if (start == 0) begin
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = write ? REG_IRQ_ENABLE : REG_ID;
      pwdata  = value;
    end
    @(posedge pclk);
    #((p + 0.5) / APB_PHASES * PCLK_PERIOD_NS);
    shift_fell = 0;
    reset_fell = 0;
    hold_armed = 1'b1;
    test_mode  = 1'b0;
    fall_pclk  = pclk_count;

    if (start > 0) begin
      do
        @(negedge pclk);
      while (pclk_count < fall_pclk + start);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = write ? REG_IRQ_ENABLE : REG_ID;
      pwdata  = value;
    end
    @(negedge pclk);
    penable = 1'b1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      if (++waited > APB_TIMEOUT)
        abort($sformatf("%s: access not completed in %0d pclk cycles", phase, APB_TIMEOUT));
    end
    rdata = prdata;
    error = pslverr;
    ended = int'(pclk_count) + 1 - int'(fall_pclk);
    @(negedge pclk);
    psel    = 1'b0;
    penable = 1'b0;
    repeat (8) @(negedge pclk);
    count_writes = 1'b0;
    hold_armed   = 1'b0;

    // Forced order seen
    if (order == ORDER_SHIFT_FIRST && (shift_fell == 0 || reset_fell != shift_fell + 1)
        || order == ORDER_RESET_FIRST && (reset_fell == 0 || shift_fell != reset_fell + 1))
      fail($sformatf("%s: shift flag copy fell at pclk edge %0d and core reset copy at %0d, not one edge apart in the forced order",
                     phase, int'(shift_fell) - int'(fall_pclk), int'(reset_fell) - int'(fall_pclk)));
  endtask

  // A read of ID held until pready must end OKAY with the ID
  task automatic apb_exit_read_case();
    logic [31:0] data;
    logic        error;
    int          ended;
    int          refused = 0;
    for (int p = 0; p < APB_PHASES; p++)
      for (int start = FIRST_START; start <= LAST_START; start++) begin
        phase = $sformatf("read after shift%s: fall at phase %0d of %0d of pclk, read from pclk edge %0d",
                          order_text(), p, APB_PHASES, start);
        exit_after_shift(p, start, 1'b0, '0, data, error, ended);
        if (error !== 1'b0 || data !== ID_VALUE) begin
          refused++;
          fail($sformatf("refused: %s, ended at pclk edge %0d after the fall with pslverr %b and prdata %h",
                         phase, ended, error, data));
        end
      end
    $display("APB EXIT READ %0d of %0d reads of ID ended OKAY with the ID", APB_PHASES * 4 - refused,
             APB_PHASES * 4);
  endtask

  // A write of IRQ_ENABLE held until pready must end OKAY, leave its value,
  // which the exit reset would have cleared, and be taken exactly once
  task automatic apb_exit_write_case();
    logic [31:0] data;
    logic [31:0] value;
    logic        error;
    int          ended;
    int          refused = 0;
    int          repeated = 0;
    int          trials = 0;
    for (int p = 0; p < APB_PHASES; p++)
      for (int start = 0; start <= LAST_START; start++) begin
        if (start > 0 && start < FIRST_START)
          continue;
        trials++;
        phase = (start == 0)
              ? $sformatf("write after shift%s: fall at phase %0d of %0d of pclk, write started before the fall",
                          order_text(), p, APB_PHASES)
              : $sformatf("write after shift%s: fall at phase %0d of %0d of pclk, write from pclk edge %0d",
                          order_text(), p, APB_PHASES, start);
        value = {24'h0, 8'(1 + (p * 5 + start) % 255)};
        exit_after_shift(p, start, 1'b1, value, data, error, ended);
        if (error !== 1'b0) begin
          refused++;
          fail($sformatf("refused: %s, ended at pclk edge %0d after the fall with pslverr %b", phase, ended,
                         error));
          continue;
        end
        wait_ready();
        wait_apb_ready();
        apb_read(REG_IRQ_ENABLE, data);
        if (data[7:0] !== value[7:0] || writes_seen != 1) begin
          repeated++;
          fail($sformatf("taken %0d times: %s, IRQ_ENABLE reads %h after the write of %h", writes_seen, phase,
                         data[7:0], value[7:0]));
        end
      end
    $display("APB EXIT WRITE %0d of %0d writes of IRQ_ENABLE ended OKAY and were taken once, %0d refused, %0d not taken once",
             trials - refused - repeated, trials, refused, repeated);
  endtask

  // Test mode by the entry steps, then a shift of 20 cycles with both
  // resets held low, and presetn released while rst_n stays low. The resets
  // have cleared both shift flags, so the outputs are no longer held, and a
  // read of ID must be refused at once because the core is in reset.
  task automatic apb_reset_after_shift_case();
    int waited;

    for (int trial = 1; trial <= 4; trial++) begin
      phase = $sformatf("reset after shift, trial %0d", trial);
      enter_test_mode();
      repeat (10) @(negedge clk);
      rst_n   = 1'b0;
      presetn = 1'b0;
      repeat (4) @(negedge clk);
      for (int k = 0; k < SHIFT_CYCLES + trial; k++) begin
        scan_en = 1'b1;
        scan_in = 9'(random64());
        @(negedge clk);
      end
      scan_en = 1'b0;
      scan_in = '0;
      repeat (8) @(negedge pclk);
      presetn = 1'b1;
      repeat (6) @(negedge pclk);

      @(negedge pclk);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = 1'b0;
      paddr   = REG_ID;
      @(negedge pclk);
      penable = 1'b1;
      waited  = 0;
      while (pready !== 1'b1 && waited < 16) begin
        @(negedge pclk);
        waited++;
      end
      if (pready !== 1'b1)
        fail($sformatf("held: %s, pready still 0 after 16 pclk cycles with rst_n low", phase));
      else if (pslverr !== 1'b1)
        fail($sformatf("served: %s, read of ID ended with pslverr %b while rst_n is low", phase, pslverr));
      while (pready !== 1'b1) begin
        @(negedge pclk);
        if (++waited > APB_TIMEOUT) begin
          abort($sformatf("%s: access not completed in %0d pclk cycles", phase, APB_TIMEOUT));
          return;
        end
      end
      @(negedge pclk);
      psel    = 1'b0;
      penable = 1'b0;

      rst_n = 1'b1;
      repeat (8) @(negedge clk);
      test_mode = 1'b0;
      repeat (60) @(negedge clk);
      wait_ready();
      wait_apb_ready();
    end
  endtask

  // ========================================================================
  // rsp_data and rsp_thread through a reset
  // ========================================================================

  logic [63:0] slot_word [THREADS][READ_SIZE + 1];
  int          expect_thread [$];
  int          expect_index  [$];
  bit          hold_watch = 1'b0;
  bit          hold_known = 1'b0;
  logic [63:0] last_word;
  logic [2:0]  last_thread;
  int          returned   = 0;
  int          hold_errors = 0;

  // Words must come in order, and with rsp_valid 0 both outputs must keep
  // the last word returned and its thread
  always @(pre_edge) begin
    if (rsp_valid_at === 1'b1) begin
      if (expect_thread.size() == 0) begin
        fail($sformatf("%s: rsp_valid 1 at clk edge %0d with no READ word outstanding", phase, edge_number));
      end else begin
        if (rsp_thread_at !== 3'(expect_thread[0])
            || rsp_data_at !== slot_word[expect_thread[0]][expect_index[0]])
          fail($sformatf("%s: rsp word thread %0d %h at clk edge %0d, expected word %0d of thread %0d, %h", phase,
                         rsp_thread_at, rsp_data_at, edge_number, expect_index[0], expect_thread[0],
                         slot_word[expect_thread[0]][expect_index[0]]));
        void'(expect_thread.pop_front());
        void'(expect_index.pop_front());
        returned++;
      end
      last_word   = rsp_data_at;
      last_thread = rsp_thread_at;
      hold_known  = 1'b1;
    end else if (hold_watch && hold_known && (rsp_data_at !== last_word || rsp_thread_at !== last_thread)) begin
      if (hold_errors == 0)
        fail($sformatf("loaded: %s, rsp_data %h rsp_thread %0d with rsp_valid 0 in the cycle after clk edge %0d from the fall, not the last word returned, %h of thread %0d",
                       phase, rsp_data_at, rsp_thread_at, edge_number - 1 - fall_edge, last_word, last_thread));
      hold_errors++;
    end
  end

  task automatic read_slot(input int thread);
    send(thread, ADDR_COMMAND, command_word(OP_READ, READ_SIZE, 0, thread, 0, 0, 0, 0, 0));
    for (int w = 0; w <= READ_SIZE; w++) begin
      expect_thread.push_back(thread);
      expect_index.push_back(w);
    end
  endtask

  // A READ of 33 words written on an idle unit is handed over in the cycle
  // after edge h = a + 3, a the edge that took it (section 5), and its words
  // come at edges h + 6 to h + 38. rst_n falls after edge h + offset.
  task automatic rsp_hold_case();
    int  offset;
    int  thread;
    int  waited;
    real fall_delay;
    int  cut = 0;

    phase = {case_name, ", slots"};
    for (int t = 0; t < THREADS; t++)
      for (int w = 0; w <= READ_SIZE; w++) begin
        slot_word[t][w] = random_word();
        send(t, w, slot_word[t][w]);
      end

    for (int trial = 0; trial < CUT_TRIALS; trial++) begin
      offset = (trial < 10) ? trial : 10 + 2 * (trial - 10);
      thread = (3 * trial + 1) % THREADS;
      fall_delay = ((7 * trial) % 16 + 0.5) / 16.0 * CLK_PERIOD_NS;
      phase  = $sformatf("READ cut by rst_n falling after edge h + %0d", offset);

      // Earlier READ of another thread, then the READ that is cut
      read_slot((thread + 3) % THREADS);
      waited = 0;
      while (expect_thread.size() != 0) begin
        @(negedge clk);
        if (++waited > PORT_TIMEOUT)
          abort($sformatf("%s: earlier READ not returned", phase));
      end
      repeat (10) @(negedge clk);
      hold_watch  = 1'b1;
      hold_errors = 0;
      returned    = 0;
      read_slot(thread);
      sample_edge(accept_edge + 3 + offset);
      #(SAMPLE_LEAD_NS + fall_delay);
      rst_n     = 1'b0;
      fall_edge = cycle;

      repeat (RST_LOW_CYCLES) @(posedge clk);
      #(fall_delay);
      rst_n = 1'b1;
      expect_thread.delete();
      expect_index.delete();
      wait_ready();
      wait_apb_ready();
      apb_write(REG_CTX_ENABLE, 32'hFF);
      repeat (20) @(negedge clk);
      hold_watch = 1'b0;
      if (hold_errors != 0)
        cut++;
      $display("CUT offset %2d: %2d words returned, %0d edges with rsp_data or rsp_thread changed", offset, returned,
               hold_errors);
    end
    $display("RSP HOLD %0d of %0d READs cut by a reset kept rsp_data and rsp_thread", CUT_TRIALS - cut,
             CUT_TRIALS);
  endtask

  // ========================================================================
  // Main
  // ========================================================================

  initial begin
    logic [31:0] data;
    $timeformat(-9, 3, " ns", 14);
    if (!$value$plusargs("case=%s", case_name))
      abort("no +case given");
    clear_streams();

    release_resets();
    wait_ready();
    wait_apb_ready();
    apb_read(REG_CONFIG, data);
    if (int'(data[1:0]) != STAGES)
      abort($sformatf("CONFIG reads digit stages %0d, the bench was built for %0d", data[1:0], STAGES));
    $display("RUN ports %s, S = %0d", case_name, STAGES);

    apb_write(REG_CTX_ENABLE, 32'hFF);
    case (case_name)
      "source_a":       source_case(SOURCE_A);
      "source_b":       source_case(SOURCE_B);
      "source_n":       source_case(SOURCE_N);
      "source_both":    source_case(SOURCE_BOTH);
      "mutual_sources": mutual_case();
      "disabled_waiter": disabled_case();
      "ready_reset":    ready_reset_case();
      "ready_exit":     ready_exit_case();
      "apb_exit_read":  apb_exit_read_case();
      "apb_exit_write": apb_exit_write_case();
      "apb_exit_shift_first": begin
        order = ORDER_SHIFT_FIRST;
        apb_exit_read_case();
        apb_exit_write_case();
      end
      "apb_exit_reset_first": begin
        order = ORDER_RESET_FIRST;
        apb_exit_read_case();
        apb_exit_write_case();
      end
      "apb_reset_after_shift": apb_reset_after_shift_case();
      "rsp_hold":       rsp_hold_case();
      default:          abort($sformatf("unknown case %s", case_name));
    endcase
    finish_run();
  end

endmodule
