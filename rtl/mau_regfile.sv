// ==========================================================================
// mau_regfile.sv
// Control and status registers, clk side of the crossing
// ==========================================================================

module mau_regfile #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        xreq,
  input  logic        xwrite,
  input  logic [9:0]  xaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] xwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        xack,
  output logic [31:0] xrdata,
  output logic        xerr,
  output logic [7:0]  ctx_enable,
  input  logic [7:0]  ctx_in_flight,
  input  logic [23:0] ctx_level,
  input  logic [7:0]  complete,
  input  logic [7:0]  complete_irq,
  input  logic [7:0]  error_overflow,
  input  logic [7:0]  error_illegal,
  input  logic [7:0]  error_reserved,
  output logic [7:0]  irq
);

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
  localparam logic [6:0]  CTX_STATUS_BLOCK = 7'h01;

  localparam logic [31:0] ID_VALUE         = 32'h4D41_5501;
  localparam logic [31:0] CONFIG_VALUE     = {24'h0, 4'd8, 2'b00, 2'(STAGES)};

  // ------------------------------------------------------------------------
  // Request handshake
  // ------------------------------------------------------------------------

  logic request_sync;
  logic request_was_low;
  logic capture;
  logic access;

  // Not reset, so that after rst it still shows a request held high from
  // before the reset.
  mau_sync u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (xreq),
    .q   (request_sync)
  );

  // request_was_low clears on rst, so a request still high from before the
  // reset is taken only after it has gone low and risen again.
  assign capture = request_sync && request_was_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_was_low <= 1'b0;
      access          <= 1'b0;
      xack            <= 1'b0;
    end else begin
      request_was_low <= !request_sync;
      access          <= capture;
      if (access)
        xack <= 1'b1;
      else if (!request_sync)
        xack <= 1'b0;
    end
  end

  // Request bus, taken once under the synchronized request. No register
  // holds bits 31:24, so they are not taken.
  logic        access_write;
  logic [9:0]  access_word;
  logic [23:0] access_data;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= xwrite;
      access_word  <= xaddr;
      access_data  <= xwdata[23:0];
    end
  end

  // ------------------------------------------------------------------------
  // Write decode
  // ------------------------------------------------------------------------

  logic        write_access;
  logic [7:0]  pending_clear;
  logic [23:0] error_clear;

  assign write_access  = access && access_write;
  assign pending_clear = write_access && access_word == IRQ_PENDING_WORD ? access_data[7:0] : '0;
  assign error_clear   = write_access && access_word == ERROR_WORD ? access_data[23:0] : '0;

  // ------------------------------------------------------------------------
  // Control and status registers
  // ------------------------------------------------------------------------

  logic [7:0]  irq_enable;
  logic [7:0]  irq_pending;
  logic [23:0] error;

  // A set in the cycle of a W1C clear wins
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_enable  <= '0;
      irq_enable  <= '0;
      irq_pending <= '0;
      error       <= '0;
      irq         <= '0;
    end else begin
      if (write_access && access_word == CTX_ENABLE_WORD)
        ctx_enable <= access_data[7:0];
      if (write_access && access_word == IRQ_ENABLE_WORD)
        irq_enable <= access_data[7:0];
      irq_pending <= irq_pending & ~pending_clear | complete_irq;
      error       <= error & ~error_clear | {error_reserved, error_illegal, error_overflow};
      irq         <= irq_pending & irq_enable;
    end
  end

  // Completed commands per context, modulo 256
  logic [7:0][7:0] completed;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (rst)
        completed[t] <= '0;
      else if (complete[t])
        completed[t] <= completed[t] + 8'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Read response
  // ------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        mapped;
  logic [2:0]  context_index;

  assign context_index = access_word[2:0];

  always_comb begin
    read_data = '0;
    mapped    = 1'b1;
    case (access_word)
      ID_WORD:          read_data = ID_VALUE;
      CONFIG_WORD:      read_data = CONFIG_VALUE;
      CTX_ENABLE_WORD:  read_data[7:0] = ctx_enable;
      IRQ_ENABLE_WORD:  read_data[7:0] = irq_enable;
      IRQ_PENDING_WORD: read_data[7:0] = irq_pending;
      ERROR_WORD:       read_data[23:0] = error;
      BUSY_WORD:        read_data[7:0] = ctx_in_flight;
      default: begin
        if (access_word[9:3] == CTX_STATUS_BLOCK) begin
          read_data[2:0]  = ctx_level[3*context_index +: 3];
          read_data[3]    = ctx_in_flight[context_index];
          read_data[15:8] = completed[context_index];
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  // Kept through rst, so that a read acknowledged before a core reset keeps its data
  always_ff @(posedge clk) begin
    if (access) begin
      xrdata <= access_write ? '0 : read_data;
      xerr   <= !mapped;
    end
  end

endmodule
