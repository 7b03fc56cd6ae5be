// ==========================================================================
// mau_apb_tb.sv
// Unit testbench of the APB bridge and register file
// ==========================================================================

`timescale 1ps / 1ps

module mau_apb_tb;

  // ------------------------------------------------------------------------
  // Clocks and reset lengths
  // ------------------------------------------------------------------------

  localparam int CLK_HALF    = 625;
  // pclk runs 0.06% slow, so that its phase to clk sweeps every offset
  // about once in 200 pclk cycles.
  localparam int PCLK_HALF   = 5003;
  localparam int PCLK_PERIOD = 2 * PCLK_HALF;
  localparam int RST_N_MIN   = 60000;
  localparam int PRESETN_MIN = 40000;
  localparam int RST_N_SHORT = 20000;

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #($urandom_range(1, 2 * CLK_HALF - 1));
    forever #(CLK_HALF) clk = !clk;
  end

  initial forever #(PCLK_HALF) pclk = !pclk;

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [9:0]  ID_WORD          = 10'h000;
  localparam logic [9:0]  CONFIG_WORD      = 10'h001;
  localparam logic [9:0]  CTX_ENABLE_WORD  = 10'h002;
  localparam logic [9:0]  IRQ_ENABLE_WORD  = 10'h003;
  localparam logic [9:0]  IRQ_PENDING_WORD = 10'h004;
  localparam logic [9:0]  ERROR_WORD       = 10'h005;
  localparam logic [9:0]  BUSY_WORD        = 10'h006;
  localparam logic [9:0]  CTX_STATUS_WORD  = 10'h008;

  localparam logic [31:0] ID_VALUE         = 32'h4D41_5501;
  localparam logic [31:0] CONFIG_VALUE     = 32'h0000_0082;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        rst_n     = 1'b0;
  logic        presetn   = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic        core_rst;

  logic        psel      = 1'b0;
  logic        penable   = 1'b0;
  logic        pwrite    = 1'b0;
  logic [11:0] paddr     = '0;
  logic [31:0] pwdata    = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        xreq;
  logic        xwrite;
  logic [9:0]  xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        xerr;

  logic [7:0]  ctx_enable;
  logic [7:0]  ctx_in_flight  = '0;
  logic [23:0] ctx_level      = '0;
  logic [7:0]  complete       = '0;
  logic [7:0]  complete_irq   = '0;
  logic [7:0]  error_overflow = '0;
  logic [7:0]  error_illegal  = '0;
  logic [7:0]  error_reserved = '0;
  logic [7:0]  irq;

  mau_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  mau_apb_bridge u_bridge (
    .pclk      (pclk),
    .presetn   (presetn),
    .test_mode (test_mode),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .xreq      (xreq),
    .xwrite    (xwrite),
    .xaddr     (xaddr),
    .xwdata    (xwdata),
    .xack      (xack),
    .xrdata    (xrdata),
    .xerr      (xerr),
    .core_rst  (core_rst)
  );

  mau_regfile #(
    .STAGES (2)
  ) u_regfile (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .xreq           (xreq),
    .xwrite         (xwrite),
    .xaddr          (xaddr),
    .xwdata         (xwdata),
    .xack           (xack),
    .xrdata         (xrdata),
    .xerr           (xerr),
    .ctx_enable     (ctx_enable),
    .ctx_in_flight  (ctx_in_flight),
    .ctx_level      (ctx_level),
    .complete       (complete),
    .complete_irq   (complete_irq),
    .error_overflow (error_overflow),
    .error_illegal  (error_illegal),
    .error_reserved (error_reserved),
    .irq            (irq)
  );

  // ------------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30)
      $display("%0t ps FAIL %s", $time, message);
  endfunction

  // ------------------------------------------------------------------------
  // Core events
  // ------------------------------------------------------------------------

  // Random events while events_on is set, one-cycle directed events on
  // request, and fixed status inputs otherwise
  logic        events_on          = 1'b0;
  logic        directed_request   = 1'b0;
  logic [7:0]  directed_complete  = '0;
  logic [7:0]  directed_irq       = '0;
  logic [23:0] directed_error     = '0;
  logic [7:0]  quiet_in_flight    = '0;
  logic [23:0] quiet_level        = '0;

  function automatic logic [23:0] random_levels();
    logic [23:0] levels;
    for (int t = 0; t < 8; t++)
      levels[3*t +: 3] = 3'($urandom_range(0, 4));
    return levels;
  endfunction

  always @(posedge clk) begin
    logic [7:0]  done;
    logic [7:0]  done_irq;
    logic [23:0] failed;

    done     = '0;
    done_irq = '0;
    failed   = '0;

    if (events_on) begin
      done     = 8'($urandom & $urandom & $urandom);
      done_irq = done & 8'($urandom);
      failed   = 24'($urandom & $urandom & $urandom & $urandom);
      if ($urandom_range(0, 15) == 0) begin
        ctx_in_flight <= 8'($urandom);
        ctx_level     <= random_levels();
      end
    end else begin
      ctx_in_flight <= quiet_in_flight;
      ctx_level     <= quiet_level;
    end

    if (directed_request) begin
      done     = done | directed_complete;
      done_irq = done_irq | directed_irq;
      failed   = failed | directed_error;
      directed_request = 1'b0;
    end

    complete       <= done;
    complete_irq   <= done_irq;
    error_overflow <= failed[7:0];
    error_illegal  <= failed[15:8];
    error_reserved <= failed[23:16];
  end

  // Directed events for the clk cycle after the call, made at a negedge
  task automatic post_events(input logic [7:0] done, input logic [7:0] done_irq,
                             input logic [23:0] failed);
    directed_complete = done;
    directed_irq      = done_irq;
    directed_error    = failed;
    directed_request  = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Reference model and crossing monitor
  // ------------------------------------------------------------------------

  logic        checking = 1'b0;

  logic        issued_write = 1'b0;
  logic [9:0]  issued_word  = '0;
  logic [31:0] issued_data  = '0;

  logic [7:0]  model_ctx_enable;
  logic [7:0]  model_irq_enable;
  logic [7:0]  model_irq_pending;
  logic [23:0] model_error;
  logic [7:0]  model_irq;
  logic [7:0]  model_completed [8];
  logic [31:0] model_response_data  = '0;
  logic        model_response_error = 1'b0;
  int          access_count  = 0;
  int          request_count = 0;

  function automatic logic mapped_word(input logic [9:0] word);
    return word <= BUSY_WORD || word[9:3] == CTX_STATUS_WORD[9:3];
  endfunction

  function automatic logic [31:0] model_value(input logic [9:0] word);
    logic [31:0] value;
    int          t;

    value = '0;
    t     = int'(word[2:0]);
    case (word)
      ID_WORD:          value = ID_VALUE;
      CONFIG_WORD:      value = CONFIG_VALUE;
      CTX_ENABLE_WORD:  value[7:0] = model_ctx_enable;
      IRQ_ENABLE_WORD:  value[7:0] = model_irq_enable;
      IRQ_PENDING_WORD: value[7:0] = model_irq_pending;
      ERROR_WORD:       value[23:0] = model_error;
      BUSY_WORD:        value[7:0] = ctx_in_flight;
      default:
        if (word[9:3] == CTX_STATUS_WORD[9:3])
          value = {16'h0, model_completed[t], 4'h0, ctx_in_flight[t], ctx_level[3*t +: 3]};
    endcase
    return value;
  endfunction

  logic        request_prev  = 1'b0;
  logic        ack_prev      = 1'b0;
  logic        core_rst_prev = 1'b0;
  logic        request_open  = 1'b0;
  logic [42:0] request_bus_prev;
  logic [32:0] response_prev;

  always @(posedge clk) begin
    logic [7:0]  pending_clear;
    logic [23:0] error_clear;

    pending_clear = '0;
    error_clear   = '0;

    // Four-phase handshake rules
    if (checking) begin
      if (request_prev && xreq && {xwrite, xaddr, xwdata} != request_bus_prev)
        fail("request bus changed while xreq was high");
      if (ack_prev && xack && {xerr, xrdata} != response_prev)
        fail("response changed while xack was high");
      if (!request_prev && xreq && xack)
        fail("xreq rose while xack was high");
      if (!ack_prev && xack && !xreq)
        fail("xack rose while xreq was low");
      if (ack_prev && !xack && xreq && !core_rst_prev)
        fail("xack fell while xreq was high");
    end

    // Each request is taken at most once, and never across a core reset
    if (core_rst)
      request_open = 1'b0;
    if (!request_prev && xreq) begin
      request_open = 1'b1;
      request_count++;
    end

    if (core_rst) begin
      model_ctx_enable  <= '0;
      model_irq_enable  <= '0;
      model_irq_pending <= '0;
      model_error       <= '0;
      model_irq         <= '0;
      for (int t = 0; t < 8; t++)
        model_completed[t] <= '0;
    end else begin
      if (u_regfile.access) begin
        access_count++;
        if (checking && !request_open)
          fail("access without a new request");
        request_open = 1'b0;

        if (checking && (u_regfile.access_write !== issued_write
                         || u_regfile.access_word !== issued_word))
          fail($sformatf("access to word %h write %b, issued word %h write %b",
                         u_regfile.access_word, u_regfile.access_write, issued_word, issued_write));
        if (checking && issued_write && u_regfile.access_data !== issued_data[23:0])
          fail($sformatf("write data %h, issued %h", u_regfile.access_data, issued_data));

        model_response_error = !mapped_word(issued_word);
        model_response_data  = issued_write ? '0 : model_value(issued_word);
        if (issued_write) begin
          case (issued_word)
            CTX_ENABLE_WORD:  model_ctx_enable <= issued_data[7:0];
            IRQ_ENABLE_WORD:  model_irq_enable <= issued_data[7:0];
            IRQ_PENDING_WORD: pending_clear = issued_data[7:0];
            ERROR_WORD:       error_clear = issued_data[23:0];
            default: ;
          endcase
        end
      end
      model_irq_pending <= model_irq_pending & ~pending_clear | complete_irq;
      model_error       <= model_error & ~error_clear
                           | {error_reserved, error_illegal, error_overflow};
      model_irq         <= model_irq_pending & model_irq_enable;
      for (int t = 0; t < 8; t++)
        if (complete[t])
          model_completed[t] <= model_completed[t] + 8'd1;
    end

    request_prev     = xreq;
    ack_prev         = xack;
    core_rst_prev    = core_rst;
    request_bus_prev = {xwrite, xaddr, xwdata};
    response_prev    = {xerr, xrdata};
  end

  // Register outputs against the model
  always @(negedge clk) begin
    if (checking) begin
      if (ctx_enable !== model_ctx_enable)
        fail($sformatf("ctx_enable %h, expected %h", ctx_enable, model_ctx_enable));
      if (irq !== model_irq)
        fail($sformatf("irq %h, expected %h", irq, model_irq));
    end
  end

  // APB outputs
  int presetn_low_edges = 0;

  always @(posedge pclk)
    presetn_low_edges <= presetn ? 0 : presetn_low_edges + 1;

  always @(negedge pclk) begin
    if (checking) begin
      if (!pready && (pslverr || prdata != '0))
        fail("APB outputs not 0 outside a completion");
      if (presetn_low_edges >= 3 && (pready || xreq))
        fail("bridge active while presetn is asserted");
    end
  end

  // ------------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic        aborted;
    logic        error;
    logic [31:0] data;
    logic [7:0]  cycles;
    logic [7:0]  accesses;
  } transfer_result;

  // APB inputs change DRIVE_DELAY after the rising edge of pclk, so that
  // the testbench never races the flops that sample them.
  localparam int DRIVE_DELAY = 100;

  time aligned_time = 0;

  task automatic next_cycle();
    @(posedge pclk);
    #(DRIVE_DELAY);
    aligned_time = $time;
  endtask

  // The setup phase starts at the next rising edge of pclk, or at the
  // current one when called just after it. The master drops the transfer
  // when it sees presetn low.
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output transfer_result result);
    int first_access;

    if ($time != aligned_time)
      next_cycle();
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    issued_write = write;
    issued_word  = address[11:2];
    issued_data  = data;
    first_access = access_count;
    result       = '0;
    result.cycles = 8'd1;

    forever begin
      @(negedge pclk);
      if (!presetn) begin
        result.aborted = 1'b1;
        next_cycle();
        break;
      end
      if (pready) begin
        if (!penable)
          fail("pready in the setup phase");
        result.error = pslverr;
        result.data  = prdata;
        next_cycle();
        break;
      end
      next_cycle();
      penable = 1'b1;
      result.cycles++;
      if (result.cycles > 40) begin
        fail($sformatf("transfer to word %h not answered", address[11:2]));
        break;
      end
    end

    psel    = 1'b0;
    penable = 1'b0;
    result.accesses = 8'(access_count - first_access);
  endtask

  // Latency figures
  time last_end            = 0;
  int  transfers           = 0;
  int  transfer_cycles     = 0;
  int  back_to_back_cycles = 0;
  int  refused_cycles      = 0;
  int  irq_latency         = 0;
  int  first_after_presetn = 0;

  // A transfer with no reset near it, checked against the model
  task automatic apb_check(input logic write, input logic [9:0] word, input logic [31:0] data,
                           output logic [31:0] read_data);
    transfer_result result;
    logic           back_to_back;
    int             expected_cycles;

    back_to_back    = $time == last_end;
    expected_cycles = back_to_back ? 6 : 5;
    apb_transfer(write, {word, 2'($urandom)}, data, result);
    last_end = $time;
    transfers++;

    if (result.aborted)
      fail("transfer aborted");
    if (result.accesses != 1)
      fail($sformatf("word %h taken %0d times", word, result.accesses));
    if (int'(result.cycles) != expected_cycles)
      fail($sformatf("transfer took %0d cycles, expected %0d", result.cycles, expected_cycles));
    if (back_to_back)
      back_to_back_cycles = int'(result.cycles);
    else
      transfer_cycles = int'(result.cycles);

    if (result.error !== model_response_error)
      fail($sformatf("word %h pslverr %b, expected %b", word, result.error, model_response_error));
    if (result.data !== model_response_data)
      fail($sformatf("word %h read %h, expected %h", word, result.data, model_response_data));
    read_data = result.data;
  endtask

  task automatic apb_write(input logic [9:0] word, input logic [31:0] data);
    logic [31:0] unused;
    apb_check(1'b1, word, data, unused);
  endtask

  task automatic apb_read(input logic [9:0] word, output logic [31:0] data);
    apb_check(1'b0, word, 32'($urandom), data);
  endtask

  task automatic expect_read(input logic [9:0] word, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(word, data);
    if (data !== expected)
      fail($sformatf("word %h is %h, expected %h", word, data, expected));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) next_cycle();
  endtask

  // ------------------------------------------------------------------------
  // Reset tasks
  // ------------------------------------------------------------------------

  // Every register at its reset value, with the core events stopped
  task automatic check_reset_state();
    logic [31:0] data;

    idle_cycles(1);
    expect_read(ID_WORD, ID_VALUE);
    expect_read(CONFIG_WORD, CONFIG_VALUE);
    expect_read(CTX_ENABLE_WORD, 32'h0);
    expect_read(IRQ_ENABLE_WORD, 32'h0);
    expect_read(IRQ_PENDING_WORD, 32'h0);
    expect_read(ERROR_WORD, 32'h0);
    expect_read(BUSY_WORD, {24'h0, quiet_in_flight});
    for (int t = 0; t < 8; t++) begin
      apb_read(CTX_STATUS_WORD + 10'(t), data);
      if (data[31:4] !== '0)
        fail($sformatf("CTX_STATUS %0d is %h after reset", t, data));
    end
    if (ctx_enable !== '0 || irq !== '0)
      fail("ctx_enable or irq not 0 after reset");
  endtask

  // Registers to random values, with core events running
  task automatic random_state();
    events_on = 1'b1;
    apb_write(CTX_ENABLE_WORD, 32'($urandom) | 32'h1);
    apb_write(IRQ_ENABLE_WORD, 32'($urandom) | 32'h1);
    idle_cycles($urandom_range(2, 20));
  endtask

  // After a core reset an access is refused until the bridge has seen the
  // release. The transfer that starts at the third pclk edge after rst_n
  // rises must be answered.
  task automatic recover_after_core_reset(input logic [9:0] word);
    transfer_result result;
    int             attempt;

    attempt = 0;
    forever begin
      apb_transfer(1'b0, {word, 2'b00}, 32'h0, result);
      if (result.aborted)
        fail("transfer aborted after reset");
      if (result.error) begin
        if (result.data !== '0)
          fail("refused read returned data");
        if (result.accesses != 0)
          fail("refused read was taken");
      end else begin
        if (result.accesses != 1)
          fail("answered read not taken once");
        if (result.data !== '0)
          fail($sformatf("word %h is %h after reset, expected 0", word, result.data));
        break;
      end
      attempt++;
      if (attempt > 1) begin
        fail("access refused after the core reset was released");
        break;
      end
    end
    last_end = $time;
  endtask

  // ------------------------------------------------------------------------
  // Register tests
  // ------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0]  value;

    $display("registers");
    expect_read(ID_WORD, ID_VALUE);
    expect_read(CONFIG_WORD, CONFIG_VALUE);

    // Read-write registers
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      apb_write(CTX_ENABLE_WORD, 32'hFFFF_FF00 | 32'(1 << bit_index));
      expect_read(CTX_ENABLE_WORD, 32'(1 << bit_index));
      if (ctx_enable !== 8'(1 << bit_index))
        fail("ctx_enable does not follow CTX_ENABLE");
      apb_write(IRQ_ENABLE_WORD, ~32'(1 << bit_index));
      expect_read(IRQ_ENABLE_WORD, 32'hFF & ~32'(1 << bit_index));
    end
    repeat (20) begin
      value = 8'($urandom);
      apb_write(CTX_ENABLE_WORD, {24'($urandom), value});
      expect_read(CTX_ENABLE_WORD, {24'h0, value});
      if (ctx_enable !== value)
        fail("ctx_enable does not follow CTX_ENABLE");
      value = 8'($urandom);
      apb_write(IRQ_ENABLE_WORD, {24'($urandom), value});
      expect_read(IRQ_ENABLE_WORD, {24'h0, value});
    end

    // Read-only registers ignore writes
    apb_write(ID_WORD, 32'($urandom));
    apb_write(CONFIG_WORD, 32'($urandom));
    apb_write(BUSY_WORD, 32'($urandom));
    for (int t = 0; t < 8; t++)
      apb_write(CTX_STATUS_WORD + 10'(t), 32'($urandom));
    expect_read(ID_WORD, ID_VALUE);
    expect_read(CONFIG_WORD, CONFIG_VALUE);

    // IRQ_PENDING and ERROR set by events, cleared by W1C
    apb_write(IRQ_ENABLE_WORD, 32'h0);
    @(negedge clk);
    post_events(8'hFF, 8'hFF, 24'hFF_FFFF);
    idle_cycles(1);
    expect_read(IRQ_PENDING_WORD, 32'hFF);
    expect_read(ERROR_WORD, 32'hFF_FFFF);
    apb_write(IRQ_PENDING_WORD, 32'hFFFF_FF0F);
    expect_read(IRQ_PENDING_WORD, 32'hF0);
    apb_write(IRQ_PENDING_WORD, 32'h0000_0050);
    expect_read(IRQ_PENDING_WORD, 32'hA0);
    apb_write(IRQ_PENDING_WORD, 32'h0000_00FF);
    expect_read(IRQ_PENDING_WORD, 32'h0);
    apb_write(ERROR_WORD, 32'hFF00_00FF);
    expect_read(ERROR_WORD, 32'hFF_FF00);
    apb_write(ERROR_WORD, 32'h0000_5500);
    expect_read(ERROR_WORD, 32'hFF_AA00);
    apb_write(ERROR_WORD, 32'h00FF_0000);
    expect_read(ERROR_WORD, 32'h00_AA00);
    apb_write(ERROR_WORD, 32'hFFFF_FFFF);
    expect_read(ERROR_WORD, 32'h0);
    for (int t = 0; t < 8; t++) begin
      @(negedge clk);
      post_events(8'h0, 8'h0, 24'h01_0101 << t);
      idle_cycles(1);
      expect_read(ERROR_WORD, 32'h01_0101 << t);
      apb_write(ERROR_WORD, 32'h01_0101 << t);
    end
    expect_read(ERROR_WORD, 32'h0);

    // Completed-command counters, past the wrap
    apb_read(CTX_STATUS_WORD, data);
    value = data[15:8] + 8'(300);
    for (int count = 0; count < 300; count++) begin
      @(negedge clk);
      post_events(8'(count * 37 + 1) | 8'h01, 8'h0, 24'h0);
    end
    apb_read(CTX_STATUS_WORD, data);
    if (data[15:8] !== value)
      fail($sformatf("CTX_STATUS 0 counted %0d, expected %0d", data[15:8], value));
    for (int t = 1; t < 8; t++)
      apb_read(CTX_STATUS_WORD + 10'(t), data);
    @(negedge clk);
    post_events(8'h0, 8'hFF, 24'h0);
    idle_cycles(1);
    apb_write(IRQ_PENDING_WORD, 32'hFF);

    // Status inputs
    repeat (16) begin
      quiet_in_flight = 8'($urandom);
      quiet_level     = random_levels();
      idle_cycles(1);
      expect_read(BUSY_WORD, {24'h0, quiet_in_flight});
      for (int t = 0; t < 8; t++) begin
        apb_read(CTX_STATUS_WORD + 10'(t), data);
        if (data[3:0] !== {quiet_in_flight[t], quiet_level[3*t +: 3]})
          fail($sformatf("CTX_STATUS %0d is %h", t, data));
      end
    end
    quiet_in_flight = '0;
    quiet_level     = '0;
  endtask

  // Every word address, written and read, with core events running
  task automatic test_address_space();
    logic [31:0] data;

    $display("address space");
    events_on = 1'b1;
    for (int word = 0; word < 1024; word++) begin
      apb_write(10'(word), 32'($urandom));
      apb_read(10'(word), data);
      if (model_response_error !== !mapped_word(10'(word)))
        fail("model decode");
    end
    events_on = 1'b0;
    idle_cycles(2);
    apb_write(IRQ_PENDING_WORD, 32'hFF);
    apb_write(ERROR_WORD, 32'hFF_FFFF);
  endtask

  // A W1C clear in the cycle of a set leaves the bit set
  task automatic collide(input logic [9:0] word, input logic [7:0] done_irq,
                         input logic [23:0] failed, input logic [31:0] expected);
    fork
      apb_write(word, 32'hFFFF_FFFF);
      begin
        do
          @(negedge clk);
        while (!u_regfile.capture);
        post_events(done_irq, done_irq, failed);
      end
    join
    expect_read(word, expected);
  endtask

  task automatic test_collisions();
    $display("set and clear collisions");
    for (int t = 0; t < 8; t++) begin
      @(negedge clk);
      post_events(8'h0, 8'hFF, 24'hFF_FFFF);
      idle_cycles(1);
      collide(IRQ_PENDING_WORD, 8'(1 << t), 24'h0, 32'(1 << t));
      collide(ERROR_WORD, 8'h0, 24'h01_0000 << t, 32'h01_0000 << t);
      collide(ERROR_WORD, 8'h0, 24'h00_0100 << t, 32'h00_0100 << t);
      collide(ERROR_WORD, 8'h0, 24'h00_0001 << t, 32'h00_0001 << t);
      apb_write(IRQ_PENDING_WORD, 32'hFF);
      apb_write(ERROR_WORD, 32'hFF_FFFF);
    end
  endtask

  // complete_irq high in one clk cycle to irq high, counted in clk cycles
  task automatic test_irq();
    int cycles;

    $display("interrupts");
    apb_write(IRQ_ENABLE_WORD, 32'hFF);
    for (int t = 0; t < 8; t++) begin
      @(negedge clk);
      post_events(8'(1 << t), 8'(1 << t), 24'h0);
      do
        @(negedge clk);
      while (!complete_irq[t]);
      cycles = 0;
      while (!irq[t] && cycles < 10) begin
        @(negedge clk);
        cycles++;
      end
      if (cycles > irq_latency)
        irq_latency = cycles;
      if (cycles != 2)
        fail($sformatf("irq %0d after %0d cycles", t, cycles));
      idle_cycles(1);
      expect_read(IRQ_PENDING_WORD, 32'(1 << t));
      apb_write(IRQ_ENABLE_WORD, 32'hFF & ~32'(1 << t));
      if (irq[t])
        fail("irq not masked by IRQ_ENABLE");
      apb_write(IRQ_ENABLE_WORD, 32'hFF);
      if (!irq[t])
        fail("irq not raised by IRQ_ENABLE");
      apb_write(IRQ_PENDING_WORD, 32'(1 << t));
      if (irq !== '0)
        fail("irq not cleared by IRQ_PENDING");
    end
    apb_write(IRQ_ENABLE_WORD, 32'h0);
  endtask

  // Random reads and writes, gaps of 0 to 3 cycles, core events running
  task automatic test_traffic(input int count);
    logic [9:0]  word;
    logic [31:0] data;

    $display("random traffic");
    events_on = 1'b1;
    repeat (count) begin
      idle_cycles($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 3));
      case ($urandom_range(0, 3))
        0:       word = 10'($urandom);
        1:       word = CTX_STATUS_WORD + 10'($urandom_range(0, 7));
        default: word = 10'($urandom_range(0, 7));
      endcase
      if ($urandom_range(0, 1) == 0)
        apb_write(word, 32'($urandom));
      else
        apb_read(word, data);
    end
    events_on = 1'b0;
    idle_cycles(2);
  endtask

  // ------------------------------------------------------------------------
  // Reset tests
  // ------------------------------------------------------------------------

  function automatic logic [9:0] pick_control_word();
    return $urandom_range(0, 1) == 0 ? CTX_ENABLE_WORD : IRQ_ENABLE_WORD;
  endfunction

  // Outcomes of transfers cut by a reset
  int presetn_taken       = 0;
  int presetn_dropped     = 0;
  int core_reset_answered = 0;
  int core_reset_refused  = 0;

  // presetn falls in pclk cycle offset of a transfer (0 is the setup phase).
  // Below 0 the master starts the setup phase after presetn has fallen but
  // before it has seen it.
  task automatic presetn_in_transfer(input int offset, input logic write);
    transfer_result result;
    logic [9:0]     word;
    logic [31:0]    old_value;
    logic [31:0]    new_value;
    logic [31:0]    data;
    int             start_count;

    word      = pick_control_word();
    old_value = {24'h0, 8'($urandom)};
    new_value = {24'($urandom), ~old_value[7:0]};
    apb_write(word, old_value);
    events_on = 1'b1;
    idle_cycles($urandom_range(1, 3));

    start_count = access_count;
    fork
      begin
        idle_cycles(offset < 0 ? -offset : 0);
        apb_transfer(write, {word, 2'b00}, new_value, result);
      end
      begin
        repeat (offset < 0 ? 0 : offset) @(posedge pclk);
        #($urandom_range(1, PCLK_PERIOD - DRIVE_DELAY - 1));
        presetn = 1'b0;
        #(PRESETN_MIN);
        presetn = 1'b1;
      end
    join

    if (access_count - start_count > 1)
      fail("request taken more than once across presetn");
    if (write && access_count - start_count == 1)
      presetn_taken++;
    else if (write)
      presetn_dropped++;
    if (!result.aborted) begin
      if (access_count - start_count != 1 || result.error)
        fail("transfer answered across presetn without one access");
      if (!write && result.data !== old_value)
        fail("read answered across presetn with wrong data");
    end

    // First cycle after the reset
    apb_transfer(1'b0, {word, 2'b00}, 32'h0, result);
    last_end = $time;
    if (result.aborted || result.error || result.accesses != 1)
      fail("access after presetn not answered once");
    if (int'(result.cycles) > first_after_presetn)
      first_after_presetn = int'(result.cycles);
    data = write && access_count - start_count == 2 ? {24'h0, new_value[7:0]} : old_value;
    if (result.data !== data)
      fail($sformatf("word %h is %h after presetn, expected %h", word, result.data, data));
    events_on = 1'b0;
    idle_cycles(2);
  endtask

  // rst_n falls in pclk cycle offset of a transfer
  task automatic core_reset_in_transfer(input int offset, input logic write, input int length);
    transfer_result result;
    logic [9:0]     word;
    logic [31:0]    old_value;
    logic [31:0]    new_value;
    int             start_count;

    word      = pick_control_word();
    old_value = {24'h0, 8'($urandom) | 8'h01};
    new_value = {24'($urandom), ~old_value[7:0] | 8'h80};
    apb_write(word, old_value);
    events_on = 1'b1;
    idle_cycles($urandom_range(1, 3));

    start_count = access_count;
    fork
      apb_transfer(write, {word, 2'b00}, new_value, result);
      begin
        repeat (offset) @(posedge pclk);
        #($urandom_range(1, PCLK_PERIOD - DRIVE_DELAY - 1));
        rst_n = 1'b0;
        #(length);
        events_on = 1'b0;
        rst_n = 1'b1;
      end
    join

    if (result.aborted)
      fail("transfer aborted by the core reset");
    if (result.error)
      core_reset_refused++;
    else
      core_reset_answered++;
    if (result.error) begin
      if (result.data !== '0)
        fail("refused transfer returned data");
    end else begin
      if (access_count - start_count != 1)
        fail("transfer answered without one access");
      if (result.data !== (write ? 32'h0 : old_value))
        fail($sformatf("read answered %h across the core reset, expected %h",
                       result.data, old_value));
    end

    // First cycle after the reset
    recover_after_core_reset(word);
    check_reset_state();
  endtask

  // Both resets at their minimum lengths, in any order
  task automatic both_resets_in_transfer(input int core_offset, input int apb_offset,
                                         input logic write);
    transfer_result result;
    logic [9:0]     word;
    logic [31:0]    old_value;

    random_state();
    word      = pick_control_word();
    old_value = {24'h0, word == CTX_ENABLE_WORD ? model_ctx_enable : model_irq_enable};
    fork
      apb_transfer(write, {word, 2'b00}, 32'($urandom) | 32'h1, result);
      begin
        repeat (core_offset) @(posedge pclk);
        #($urandom_range(1, PCLK_PERIOD - DRIVE_DELAY - 1));
        rst_n = 1'b0;
        #(RST_N_MIN);
        events_on = 1'b0;
        rst_n = 1'b1;
      end
      begin
        repeat (apb_offset) @(posedge pclk);
        #($urandom_range(1, PCLK_PERIOD - DRIVE_DELAY - 1));
        presetn = 1'b0;
        #(PRESETN_MIN);
        presetn = 1'b1;
      end
    join

    if (!result.aborted && result.error && result.data !== '0)
      fail("refused transfer returned data");
    if (!result.aborted && !result.error && result.data !== (write ? 32'h0 : old_value))
      fail($sformatf("read answered %h across both resets, expected %h", result.data, old_value));

    // First cycle after both resets
    recover_after_core_reset(word);
    check_reset_state();
  endtask

  // Accesses while the core is held in reset are refused at once
  task automatic test_core_reset_hold();
    transfer_result result;
    int             start_count;

    $display("accesses during the core reset");
    apb_write(CTX_ENABLE_WORD, 32'h5A);
    @(posedge pclk);
    rst_n = 1'b0;
    idle_cycles(4);
    start_count = request_count;
    for (int index = 0; index < 16; index++) begin
      apb_transfer(index[0], {pick_control_word(), 2'b00}, 32'hFF, result);
      if (!result.error || result.data !== '0 || result.accesses != 0)
        fail("access during the core reset not refused");
      refused_cycles = int'(result.cycles);
      if (result.cycles != 2)
        fail($sformatf("refusal took %0d cycles", result.cycles));
      idle_cycles(int'(index[1]));
    end
    if (request_count != start_count)
      fail("request raised during the core reset");
    #($urandom_range(1, PCLK_PERIOD - 1));
    rst_n = 1'b1;
    recover_after_core_reset(CTX_ENABLE_WORD);
    check_reset_state();
  endtask

  task automatic test_resets();
    $display("presetn in each cycle of a transfer");
    for (int offset = -2; offset <= 7; offset++)
      repeat (4) begin
        presetn_in_transfer(offset, 1'b1);
        presetn_in_transfer(offset, 1'b0);
      end

    $display("rst_n in each cycle of a transfer");
    for (int offset = 0; offset <= 7; offset++)
      repeat (4) begin
        core_reset_in_transfer(offset, 1'b1, RST_N_MIN);
        core_reset_in_transfer(offset, 1'b0, RST_N_MIN);
      end

    // A reset below the minimum length still ends before the bridge drops
    // its request, so only the core's own rule keeps a refused write out.
    $display("short rst_n in each cycle of a transfer");
    for (int offset = 0; offset <= 7; offset++)
      repeat (4) begin
        core_reset_in_transfer(offset, 1'b1, RST_N_SHORT);
        core_reset_in_transfer(offset, 1'b0, RST_N_SHORT);
      end

    $display("both resets in each cycle of a transfer");
    for (int core_offset = 0; core_offset <= 7; core_offset++)
      for (int apb_offset = 0; apb_offset <= 7; apb_offset++) begin
        both_resets_in_transfer(core_offset, apb_offset, 1'b1);
        both_resets_in_transfer(core_offset, apb_offset, 1'b0);
      end
  endtask

  // Reset synchronizers bypassed, resets straight from the pins
  task automatic test_mode_bypass();
    $display("test mode");
    @(posedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b1;
    #(RST_N_MIN);
    presetn = 1'b1;
    rst_n   = 1'b1;
    recover_after_core_reset(CTX_ENABLE_WORD);
    check_reset_state();
    test_traffic(200);
    @(posedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RST_N_MIN);
    test_mode = 1'b0;
    #(RST_N_MIN);
    presetn = 1'b1;
    rst_n   = 1'b1;
    recover_after_core_reset(CTX_ENABLE_WORD);
    check_reset_state();
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    int seed;

    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);

    // Power-up from a random state, both resets at their minimum length
    fork
      #(RST_N_MIN) rst_n = 1'b1;
      #(PRESETN_MIN) presetn = 1'b1;
    join
    checking = 1'b1;
    recover_after_core_reset(CTX_ENABLE_WORD);
    check_reset_state();

    test_registers();
    test_address_space();
    test_collisions();
    test_irq();
    test_traffic(3000);
    test_core_reset_hold();
    test_resets();
    test_mode_bypass();

    $display("transfers %0d, accesses %0d, requests %0d", transfers, access_count, request_count);
    $display("apb_transfer_cycles %0d", transfer_cycles);
    $display("apb_back_to_back_cycles %0d", back_to_back_cycles);
    $display("apb_refused_cycles %0d", refused_cycles);
    $display("apb_first_after_presetn_cycles %0d", first_after_presetn);
    $display("writes cut by presetn: %0d taken, %0d dropped", presetn_taken, presetn_dropped);
    $display("transfers across rst_n: %0d answered, %0d refused",
             core_reset_answered, core_reset_refused);
    if (presetn_taken == 0 || presetn_dropped == 0 || core_reset_answered == 0
        || core_reset_refused == 0)
      fail("a reset outcome was never reached");
    $display("irq_latency_cycles %0d", irq_latency);
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

  initial begin
    #(64'd20_000_000_000);
    $fatal(1, "FAIL: simulation timeout");
  end

endmodule
