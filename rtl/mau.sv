// ==========================================================================
// mau.sv
// Modular arithmetic unit top level
// ==========================================================================

module mau #(
  parameter int STAGES = 2
) (
  // Core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // Command and operand write
  input  logic        req_valid,
  input  logic [2:0]  req_thread,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_data,
  output logic        req_ready,

  // Result return
  output logic        rsp_valid,
  output logic [2:0]  rsp_thread,
  output logic [63:0] rsp_data,

  // Completion interrupts
  output logic [7:0]  irq,

  // APB3
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Core reset
  // ------------------------------------------------------------------------

  logic rst;

  mau_reset_sync u_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // Chains are stitched by the flow after placement
  assign scan_out = 9'd0;

  // ------------------------------------------------------------------------
  // Core port
  // ------------------------------------------------------------------------

  logic [15:0] bank_busy;
  logic [15:0] port_write;
  logic [6:0]  port_row;
  logic [63:0] port_data;
  logic [23:0] ctx_level;
  logic [7:0]  command_push;
  logic [30:0] command_word;
  logic [7:0]  error_overflow;
  logic [7:0]  error_illegal;
  logic [7:0]  error_reserved;

  mau_core_port u_core_port (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_thread     (req_thread),
    .req_addr       (req_addr),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .bank_busy      (bank_busy),
    .port_write     (port_write),
    .port_row       (port_row),
    .port_data      (port_data),
    .ctx_level      (ctx_level),
    .command_push   (command_push),
    .command_word   (command_word),
    .error_overflow (error_overflow),
    .error_illegal  (error_illegal),
    .error_reserved (error_reserved)
  );

  // ------------------------------------------------------------------------
  // Thread contexts
  // ------------------------------------------------------------------------

  logic [7:0]       ctx_enable;
  logic [7:0]       head_valid;
  logic [247:0]     head_command;
  logic [7:0]       ctx_in_flight;
  logic [7:0]       store_pending;
  logic [7:0]       pop;
  logic [7:0]       complete;
  logic [7:0]       complete_irq;

  for (genvar thread = 0; thread < 8; thread++) begin : g_context
    mau_context u_context (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .push          (command_push[thread]),
      .push_command  (command_word),
      .handover      (pop[thread]),
      .head_valid    (head_valid[thread]),
      .head_command  (head_command[31*thread +: 31]),
      .level         (ctx_level[3*thread +: 3]),
      .complete      (complete[thread]),
      .in_flight     (ctx_in_flight[thread]),
      .store_pending (store_pending[thread])
    );
  end

  // ------------------------------------------------------------------------
  // Scheduler
  // ------------------------------------------------------------------------

  logic        load_busy;
  logic        start_pending;
  logic [11:0] free_in;
  logic        handover;
  logic [2:0]  handover_context;
  logic [30:0] handover_command;

  mau_scheduler u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .ctx_enable       (ctx_enable),
    .head_valid       (head_valid),
    .head_command     (head_command),
    .in_flight        (ctx_in_flight),
    .store_pending    (store_pending),
    .load_busy        (load_busy),
    .start_pending    (start_pending),
    .free_in          (free_in),
    .pop              (pop),
    .handover         (handover),
    .handover_context (handover_context),
    .handover_command (handover_command)
  );

  // ------------------------------------------------------------------------
  // Operand banks
  // ------------------------------------------------------------------------

  logic [15:0]       load_read;
  logic [6:0]        even_row;
  logic [6:0]        odd_row;
  logic [15:0]       store_write;
  logic [6:0]        store_row;
  logic [63:0]       store_data;
  logic [1023:0]     bank_read_data;

  // Bank 2t holds the even words of thread t, bank 2t+1 the odd words
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [6:0]  load_row;
    logic [63:0] read_data;

    assign load_row = (bank % 2 == 1) ? odd_row : even_row;

    mau_operand_bank u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .store_write (store_write[bank]),
      .store_row   (store_row),
      .store_data  (store_data),
      .load_read   (load_read[bank]),
      .load_row    (load_row),
      .port_write  (port_write[bank]),
      .port_row    (port_row),
      .port_data   (port_data),
      .read_data   (read_data)
    );

    assign bank_read_data[64*bank +: 64] = read_data;
  end

  // ------------------------------------------------------------------------
  // Load and store engine
  // ------------------------------------------------------------------------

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
  logic [6:0]  a_waddr;
  logic [6:0]  b_waddr;
  logic [6:0]  n_waddr;
  logic [6:0]  t_waddr;
  logic        a_wen;
  logic        b_wen;
  logic        n_wen;
  logic        t_wen;
  logic [63:0] a_wdata;
  logic [63:0] b_wdata;
  logic [63:0] n_wdata;
  logic [63:0] t_wdata;
  logic        start;
  logic [2:0]  start_op;
  logic [5:0]  start_size;
  logic        start_slot;
  logic [15:0] start_nprime;
  logic        result_valid;
  logic [5:0]  result_word;
  logic [63:0] result_data;
  logic        result_last;

  mau_load_store u_load_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .handover         (handover),
    .handover_context (handover_context),
    .handover_command (handover_command),
    .load_busy        (load_busy),
    .start_pending    (start_pending),
    .load_read        (load_read),
    .even_row         (even_row),
    .odd_row          (odd_row),
    .store_write      (store_write),
    .store_row        (store_row),
    .store_data       (store_data),
    .bank_busy        (bank_busy),
    .bank_read_data   (bank_read_data),
    .a_waddr          (a_waddr),
    .a_wen            (a_wen),
    .a_wdata          (a_wdata),
    .b_waddr          (b_waddr),
    .b_wen            (b_wen),
    .b_wdata          (b_wdata),
    .n_waddr          (n_waddr),
    .n_wen            (n_wen),
    .n_wdata          (n_wdata),
    .start            (start),
    .start_op         (start_op),
    .start_size       (start_size),
    .start_slot       (start_slot),
    .start_nprime     (start_nprime),
    .result_valid     (result_valid),
    .result_word      (result_word),
    .result_data      (result_data),
    .result_last      (result_last),
    .complete         (complete),
    .complete_irq     (complete_irq),
    .rsp_valid        (rsp_valid),
    .rsp_thread       (rsp_thread),
    .rsp_data         (rsp_data)
  );

  // ------------------------------------------------------------------------
  // Working banks
  // ------------------------------------------------------------------------

  mau_working_bank u_working_a (
    .clk     (clk),
    .scan_en (scan_en),
    .raddr   (a_raddr),
    .ren     (a_ren),
    .rdata   (a_rdata),
    .waddr   (a_waddr),
    .wen     (a_wen),
    .wdata   (a_wdata)
  );

  mau_working_bank u_working_b (
    .clk     (clk),
    .scan_en (scan_en),
    .raddr   (b_raddr),
    .ren     (b_ren),
    .rdata   (b_rdata),
    .waddr   (b_waddr),
    .wen     (b_wen),
    .wdata   (b_wdata)
  );

  mau_working_bank u_working_n (
    .clk     (clk),
    .scan_en (scan_en),
    .raddr   (n_raddr),
    .ren     (n_ren),
    .rdata   (n_rdata),
    .waddr   (n_waddr),
    .wen     (n_wen),
    .wdata   (n_wdata)
  );

  mau_working_bank u_working_t (
    .clk     (clk),
    .scan_en (scan_en),
    .raddr   (t_raddr),
    .ren     (t_ren),
    .rdata   (t_rdata),
    .waddr   (t_waddr),
    .wen     (t_wen),
    .wdata   (t_wdata)
  );

  // ------------------------------------------------------------------------
  // Montgomery array
  // ------------------------------------------------------------------------

  mau_array #(
    .STAGES (STAGES)
  ) u_array (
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

  // ------------------------------------------------------------------------
  // APB register file
  // ------------------------------------------------------------------------

  logic        xreq;
  logic        xwrite;
  logic [9:0]  xaddr;
  logic [31:0] xwdata;
  logic        xack;
  logic [31:0] xrdata;
  logic        xerr;

  mau_apb_bridge u_apb_bridge (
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
    .core_rst  (rst)
  );

  mau_regfile #(
    .STAGES (STAGES)
  ) u_regfile (
    .clk            (clk),
    .rst            (rst),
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

endmodule
