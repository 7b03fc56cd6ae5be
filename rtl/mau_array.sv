// ==========================================================================
// mau_array.sv
// Montgomery array: pass sequencer and digit-stage chain
// ==========================================================================

module mau_array #(
  parameter int STAGES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        start,
  input  logic [2:0]  start_op,
  input  logic [5:0]  start_size,
  input  logic        start_slot,
  input  logic [15:0] start_nprime,
  output logic [11:0] free_in,

  output logic [6:0]  a_raddr,
  output logic [6:0]  b_raddr,
  output logic [6:0]  n_raddr,
  output logic [6:0]  t_raddr,
  output logic        a_ren,
  output logic        b_ren,
  output logic        n_ren,
  output logic        t_ren,
  input  logic [63:0] a_rdata,
  input  logic [63:0] b_rdata,
  input  logic [63:0] n_rdata,
  input  logic [63:0] t_rdata,

  output logic [6:0]  t_waddr,
  output logic        t_wen,
  output logic [63:0] t_wdata,

  output logic        result_valid,
  output logic [5:0]  result_word,
  output logic [63:0] result_data,
  output logic        result_last
);

  // ------------------------------------------------------------------------
  // Timing constants
  // ------------------------------------------------------------------------

  // CHAIN is the spacing at which a pass can read a T word that the previous
  // pass wrote: 2 cycles to the stage 1 input, 3 per stage, 1 to the write.
  localparam int CHAIN      = 3 * STAGES + 3;
  localparam int DIGIT_READ = 3 * STAGES - 2;
  localparam int TAG_WIDTH  = 3;
  localparam int TAG_SLOT   = 2;
  localparam int TAG_T      = 1;
  localparam int TAG_RESULT = 0;

  function automatic int passes_for(input int size);
    return (4 * size + STAGES) / STAGES;
  endfunction

  function automatic int spacing_for(input int size);
    return (size + 1 > CHAIN) ? size + 1 : CHAIN;
  endfunction

  // ------------------------------------------------------------------------
  // Operation decode
  // ------------------------------------------------------------------------

  logic        start_add;
  logic        start_sub;
  logic [5:0]  start_words;
  logic [5:0]  start_spacing;
  logic [7:0]  start_passes;
  logic [12:0] start_busy;

  // ADD and SUB both run add passes
  assign start_add   = start_op[1];
  assign start_sub   = start_op[1] & start_op[0];
  assign start_words = start_size + 6'd1;

  // The busy count covers the pre-read, the lead cycle and every pass
  always_comb begin
    start_spacing = start_words + 6'd3;
    start_passes  = 8'd2;
    start_busy    = (13'(start_spacing) << 1) + 13'd1;
    if (!start_add) begin
      start_spacing = '0;
      start_passes  = '0;
      start_busy    = '0;
      for (int size = 4; size <= 32; size++) begin
        if (start_size == 6'(size)) begin
          start_spacing = 6'(spacing_for(size));
          start_passes  = 8'(passes_for(size));
          start_busy    = 13'(passes_for(size) * spacing_for(size) + 1);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pass sequencer
  // ------------------------------------------------------------------------

  logic        op_add;
  logic        op_sub;
  logic        op_slot;
  logic [5:0]  op_words;
  logic [5:0]  op_spacing;
  logic [15:0] op_nprime;

  logic        seq_active;
  logic        seq_lead;
  logic [5:0]  seq_timer;
  logic [7:0]  seq_passes_left;
  logic        seq_first_pass;
  logic [7:0]  digit_base;
  logic [12:0] busy_count;

  logic        issue_word;
  logic        issue_first;
  logic        issue_last;
  logic        issue_first_pass;
  logic        issue_final;
  logic        issue_add;
  logic        issue_sub;
  logic        issue_slot;
  logic        issue_pre;
  logic        issue_digit_low;
  logic        issue_digit_high;
  logic [1:0]  issue_offset;

  logic        seq_final;
  logic        seq_word;

  assign seq_final = (seq_passes_left == 8'd1);
  assign seq_word  = (seq_timer < op_words);

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_active       <= 1'b0;
      seq_lead         <= 1'b0;
      busy_count       <= '0;
      a_ren            <= 1'b0;
      b_ren            <= 1'b0;
      n_ren            <= 1'b0;
      t_ren            <= 1'b0;
      issue_word       <= 1'b0;
      issue_pre        <= 1'b0;
      issue_digit_low  <= 1'b0;
      issue_digit_high <= 1'b0;
    end else begin
      a_ren            <= 1'b0;
      b_ren            <= 1'b0;
      n_ren            <= 1'b0;
      t_ren            <= 1'b0;
      issue_word       <= 1'b0;
      issue_pre        <= 1'b0;
      issue_digit_low  <= 1'b0;
      issue_digit_high <= 1'b0;

      if (busy_count != '0) begin
        busy_count <= busy_count - 13'd1;
      end

      if (start) begin
        seq_active      <= 1'b1;
        seq_lead        <= 1'b1;
        busy_count      <= start_busy;
        seq_timer       <= '0;
        seq_passes_left <= start_passes;
        seq_first_pass  <= 1'b1;
        digit_base      <= 8'(STAGES);

        // Word 0 of A and B two cycles ahead of pass 0, for its quotient digit
        a_ren     <= 1'b1;
        b_ren     <= 1'b1;
        a_raddr   <= {start_slot, 6'd0};
        b_raddr   <= {start_slot, 6'd0};
        issue_pre <= 1'b1;
      end else if (seq_lead) begin
        seq_lead <= 1'b0;
      end else if (seq_active) begin
        if (seq_word) begin
          a_ren            <= 1'b1;
          n_ren            <= 1'b1;
          t_ren            <= !op_add && !seq_first_pass;
          b_ren            <= op_add;
          a_raddr          <= {op_slot, seq_timer};
          b_raddr          <= {op_slot, seq_timer};
          n_raddr          <= {op_slot, seq_timer};
          t_raddr          <= {op_slot, seq_timer};
          issue_word       <= 1'b1;
          issue_first      <= (seq_timer == '0);
          issue_last       <= (seq_timer == op_words - 6'd1);
          issue_first_pass <= seq_first_pass;
          issue_final      <= seq_final;
          issue_add        <= op_add;
          issue_sub        <= op_sub;
          issue_slot       <= op_slot;
        end

        // Digit words of the next pass, two reads because a pass of three
        // digits can straddle a word
        if (!op_add && !seq_final) begin
          if (seq_timer == 6'(DIGIT_READ)) begin
            b_ren           <= 1'b1;
            b_raddr         <= {op_slot, digit_base[7:2]};
            issue_digit_low <= 1'b1;
          end
          if (seq_timer == 6'(DIGIT_READ + 1)) begin
            b_ren            <= 1'b1;
            b_raddr          <= {op_slot, digit_base[7:2] + 6'd1};
            issue_digit_high <= 1'b1;
            issue_offset     <= digit_base[1:0];
          end
        end

        if (seq_timer == op_spacing - 6'd1) begin
          seq_timer       <= '0;
          seq_passes_left <= seq_passes_left - 8'd1;
          seq_first_pass  <= 1'b0;
          digit_base      <= digit_base + 8'(STAGES);
          if (seq_final) begin
            seq_active <= 1'b0;
          end
        end else begin
          seq_timer <= seq_timer + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_add     <= start_add;
      op_sub     <= start_sub;
      op_slot    <= start_slot;
      op_words   <= start_words;
      op_spacing <= start_spacing;
      op_nprime  <= start_add ? 16'd0 : start_nprime;
    end
  end

  // The count exceeds 12 bits only at one stage and 32 words, and saturates
  assign free_in = busy_count[12] ? 12'hFFF : busy_count[11:0];

  // ------------------------------------------------------------------------
  // Fetch cycle
  // ------------------------------------------------------------------------

  logic        fetch_word;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_first_pass;
  logic        fetch_final;
  logic        fetch_add;
  logic        fetch_sub;
  logic        fetch_slot;
  logic        fetch_pre;
  logic        fetch_digit_low;
  logic        fetch_digit_high;
  logic [1:0]  fetch_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_word       <= 1'b0;
      fetch_pre        <= 1'b0;
      fetch_digit_low  <= 1'b0;
      fetch_digit_high <= 1'b0;
    end else begin
      fetch_word       <= issue_word;
      fetch_pre        <= issue_pre;
      fetch_digit_low  <= issue_digit_low;
      fetch_digit_high <= issue_digit_high;
    end
  end

  always_ff @(posedge clk) begin
    fetch_first      <= issue_first;
    fetch_last       <= issue_last;
    fetch_first_pass <= issue_first_pass;
    fetch_final      <= issue_final;
    fetch_add        <= issue_add;
    fetch_sub        <= issue_sub;
    fetch_slot       <= issue_slot;
    fetch_offset     <= issue_offset;
  end

  // ------------------------------------------------------------------------
  // Chain signals
  // ------------------------------------------------------------------------

  wire  [STAGES:0]                      chain_valid;
  wire  [STAGES:0]                      chain_first;
  wire  [STAGES:0]                      chain_last;
  wire  [STAGES:0]                      chain_add;
  wire  [STAGES:0][TAG_WIDTH-1:0]       chain_tag;
  wire  [STAGES:0][63:0]                chain_t;
  wire  [STAGES:0][63:0]                chain_a;
  wire  [STAGES:0][63:0]                chain_n;

  wire  [STAGES-1:0]                    sum_valid;
  wire  [STAGES-1:0]                    sum_first;
  wire  [STAGES-1:0]                    sum_last;
  wire  [STAGES-1:0]                    sum_add;
  wire  [STAGES-1:0][15:0]              sum_digit;
  wire  [STAGES-1:0]                    sum_carry;

  logic [15:0]                          low_next;

  // ------------------------------------------------------------------------
  // Digits and word 0 of A
  // ------------------------------------------------------------------------

  logic [63:0]            digit_word;
  logic [127:0]           digit_window;
  logic [2:0]             digit_shift;
  logic [127:0]           digit_aligned;
  logic [STAGES-1:0][15:0] pass_digit;
  logic [15:0]            a_low;

  assign digit_window  = {b_rdata, digit_word};
  assign digit_shift   = fetch_pre ? 3'd4 : {1'b0, fetch_offset};
  assign digit_aligned = digit_window >> (16 * digit_shift);

  always_ff @(posedge clk) begin
    if (fetch_digit_low) begin
      digit_word <= b_rdata;
    end
    if (fetch_pre || fetch_digit_high) begin
      pass_digit <= digit_aligned[16 * STAGES - 1:0];
    end
    if (fetch_pre) begin
      a_low <= a_rdata[15:0];
    end
  end

  // ------------------------------------------------------------------------
  // Digit products and quotient digits
  // ------------------------------------------------------------------------

  // One multiplier forms a0 b for each stage in turn, starting the cycle
  // after the digits arrive.
  logic [STAGES-1:0]       product_step;
  logic [15:0]             product_digit;
  logic [15:0]             product_next;
  logic [STAGES-1:0][15:0] digit_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_step <= '0;
    end else begin
      product_step <= (product_step << 1) | STAGES'(fetch_pre || fetch_digit_high);
    end
  end

  always_comb begin
    product_digit = pass_digit[0];
    for (int s = 1; s < STAGES; s++) begin
      if (product_step[s]) begin
        product_digit = pass_digit[s];
      end
    end
  end

  assign product_next = a_low * product_digit;

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      if (product_step[s]) begin
        digit_product[s] <= product_next;
      end
    end
  end

  // One quotient unit serves every stage, because each stage takes its
  // digit in a different cycle: stage 1 as word 0 leaves the bank, a later
  // stage as the stage before it sums word 0.
  logic [15:0] quotient_low;
  logic [15:0] quotient_product;
  logic [15:0] next_quotient;

  always_comb begin
    quotient_low     = fetch_first_pass ? 16'd0 : low_next;
    quotient_product = digit_product[0];
    for (int s = 1; s < STAGES; s++) begin
      if (sum_valid[s - 1] && sum_first[s - 1]) begin
        quotient_low     = sum_digit[s - 1];
        quotient_product = digit_product[s];
      end
    end
  end

  mau_array_quotient u_quotient (
    .word_low      (quotient_low),
    .digit_product (quotient_product),
    .nprime        (op_nprime),
    .quotient      (next_quotient)
  );

  // ------------------------------------------------------------------------
  // Chain entry registers
  // ------------------------------------------------------------------------

  logic                 entry_clk;
  logic                 entry_valid;
  logic                 entry_first;
  logic                 entry_last;
  logic                 entry_add;
  logic                 entry_carry;
  logic [TAG_WIDTH-1:0] entry_tag;
  logic [63:0]          entry_t;
  logic [63:0]          entry_a;
  logic [63:0]          entry_n;

  logic                 n_high;
  logic [63:0]          n_double;
  logic                 borrow;
  logic                 with_double;

  mau_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (fetch_word),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  // An add pass runs A through the digit 1 and puts B, or ~B for SUB, on
  // the T input. The quotient digit 1 adds the 2N word, or ~2N for ADD, and
  // the carry into word 0 completes each complement. The second pass drops
  // the 2N term where the first pass settled that it must.
  assign n_double = {n_rdata[62:0], fetch_first ? 1'b0 : n_high};

  assign with_double = fetch_sub ? (!fetch_first_pass && borrow) : (fetch_first_pass || !borrow);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= fetch_word;
    end
  end

  always_ff @(posedge entry_clk) begin
    n_high      <= n_rdata[63];
    entry_first <= fetch_first;
    entry_last  <= fetch_last;
    entry_add   <= fetch_add;
    entry_carry <= fetch_add && (fetch_sub || with_double);
    entry_tag   <= {fetch_slot, !fetch_add && !fetch_final, fetch_final};
    entry_a     <= a_rdata;

    if (!fetch_add) begin
      entry_t <= fetch_first_pass ? 64'd0 : t_rdata;
      entry_n <= n_rdata;
    end else if (fetch_sub) begin
      entry_t <= ~b_rdata;
      entry_n <= n_double;
    end else begin
      entry_t <= b_rdata;
      entry_n <= ~n_double;
    end
  end

  // ------------------------------------------------------------------------
  // Digit-stage chain
  // ------------------------------------------------------------------------

  assign chain_valid[0] = entry_valid;
  assign chain_first[0] = entry_first;
  assign chain_last[0]  = entry_last;
  assign chain_add[0]   = entry_add;
  assign chain_tag[0]   = entry_tag;
  assign chain_t[0]     = entry_t;
  assign chain_a[0]     = entry_a;
  assign chain_n[0]     = entry_n;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage

    // Icarus reads a genvar select in a port connection as unknown, so the
    // connections use these copies.
    localparam int THIS = s;
    localparam int NEXT = s + 1;

    // Digit and quotient digit, held from word 0 of each pass
    logic [15:0] digit;
    logic [15:0] quotient;

    if (s == 0) begin : g_head
      always_ff @(posedge clk) begin
        if (fetch_word && fetch_first) begin
          digit    <= fetch_add ? 16'd1 : pass_digit[s];
          quotient <= fetch_add ? 16'(with_double) : next_quotient;
        end
      end
    end else begin : g_tail
      always_ff @(posedge clk) begin
        if (sum_valid[s - 1] && sum_first[s - 1]) begin
          digit    <= sum_add[s - 1] ? 16'd0 : pass_digit[s];
          quotient <= sum_add[s - 1] ? 16'd0 : next_quotient;
        end
      end
    end

    mau_digit_stage #(
      .TAG_WIDTH (TAG_WIDTH)
    ) u_digit_stage (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .digit      (digit),
      .quotient   (quotient),
      .in_valid   (chain_valid[THIS]),
      .in_first   (chain_first[THIS]),
      .in_last    (chain_last[THIS]),
      .in_add     (chain_add[THIS]),
      .in_carry   (THIS == 0 ? entry_carry : 1'b0),
      .in_tag     (chain_tag[THIS]),
      .in_t       (chain_t[THIS]),
      .in_a       (chain_a[THIS]),
      .in_n       (chain_n[THIS]),
      .out_valid  (chain_valid[NEXT]),
      .out_first  (chain_first[NEXT]),
      .out_last   (chain_last[NEXT]),
      .out_add    (chain_add[NEXT]),
      .out_tag    (chain_tag[NEXT]),
      .out_t      (chain_t[NEXT]),
      .out_a      (chain_a[NEXT]),
      .out_n      (chain_n[NEXT]),
      .sum_valid  (sum_valid[THIS]),
      .sum_first  (sum_first[THIS]),
      .sum_last   (sum_last[THIS]),
      .sum_add    (sum_add[THIS]),
      .sum_digit  (sum_digit[THIS]),
      .sum_carry  (sum_carry[THIS])
    );
  end

  // Low digit of T word 0 for the next pass, taken as the last stage forms it
  always_ff @(posedge clk) begin
    if (sum_valid[STAGES - 1] && sum_first[STAGES - 1] && !sum_add[STAGES - 1]) begin
      low_next <= sum_digit[STAGES - 1];
    end
  end

  // Borrow of the first add or subtract pass, from its final carry
  always_ff @(posedge clk) begin
    if (sum_valid[0] && sum_last[0] && sum_add[0]) begin
      borrow <= !sum_carry[0];
    end
  end

  // ------------------------------------------------------------------------
  // T write-back and result stream
  // ------------------------------------------------------------------------

  logic [5:0] out_word;

  always_ff @(posedge clk) begin
    if (sum_valid[STAGES - 1]) begin
      out_word <= sum_first[STAGES - 1] ? 6'd0 : out_word + 6'd1;
    end
  end

  assign t_wen   = chain_valid[STAGES] && chain_tag[STAGES][TAG_T];
  assign t_waddr = {chain_tag[STAGES][TAG_SLOT], out_word};
  assign t_wdata = chain_t[STAGES];

  assign result_valid = chain_valid[STAGES] && chain_tag[STAGES][TAG_RESULT];
  assign result_word  = out_word;
  assign result_data  = chain_t[STAGES];
  assign result_last  = result_valid && chain_last[STAGES];

endmodule
