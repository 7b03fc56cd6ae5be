// ==========================================================================
// mau_digit_stage.sv
// Montgomery digit stage, 16 x 64 bits
// ==========================================================================

module mau_digit_stage #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [15:0]          digit,
  input  logic [15:0]          quotient,

  input  logic                 in_valid,
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic                 in_add,
  input  logic                 in_carry,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [63:0]          in_t,
  input  logic [63:0]          in_a,
  input  logic [63:0]          in_n,

  output logic                 out_valid,
  output logic                 out_first,
  output logic                 out_last,
  output logic                 out_add,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [63:0]          out_t,
  output logic [63:0]          out_a,
  output logic [63:0]          out_n,

  output logic                 sum_valid,
  output logic                 sum_first,
  output logic                 sum_last,
  output logic                 sum_add,
  output logic [15:0]          sum_digit,
  output logic                 sum_carry
);

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  logic save_valid;
  logic data_clk;

  mau_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (in_valid | save_valid | sum_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // ------------------------------------------------------------------------
  // Product cycle
  // ------------------------------------------------------------------------

  localparam int ROWS   = 33;
  localparam int LEVELS = level_count(ROWS);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int count;
    int levels;
    count  = rows;
    levels = 0;
    while (count > 2) begin
      count  = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic logic [81:0] majority(input logic [81:0] x, input logic [81:0] y, input logic [81:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  logic [81:0] tree [LEVELS + 1][ROWS];

  // Partial products of a b and n m, and t
  for (genvar i = 0; i < 16; i++) begin : g_row
    assign tree[0][i]      = 82'(in_a & {64{digit[i]}}) << i;
    assign tree[0][16 + i] = 82'(in_n & {64{quotient[i]}}) << i;
  end

  assign tree[0][32] = 82'(in_t);

  // 3:2 reduction to carry-save form
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT   = rows_at(level);
    localparam int TRIPLES = COUNT / 3;

    for (genvar k = 0; k < TRIPLES; k++) begin : g_compress
      assign tree[level + 1][2 * k]     = tree[level][3 * k] ^ tree[level][3 * k + 1] ^ tree[level][3 * k + 2];
      assign tree[level + 1][2 * k + 1] = majority(tree[level][3 * k], tree[level][3 * k + 1], tree[level][3 * k + 2]) << 1;
    end

    for (genvar k = 3 * TRIPLES; k < COUNT; k++) begin : g_pass
      assign tree[level + 1][k - TRIPLES] = tree[level][k];
    end
  end

  // Bit 0 of the carry row is free, and takes the carry into word 0 of an
  // add or subtract pass.
  logic [81:0] save_sum_next;
  logic [81:0] save_carry_next;

  assign save_sum_next   = tree[LEVELS][0];
  assign save_carry_next = tree[LEVELS][1] | 82'(in_first & in_carry);

  logic [81:0]          save_sum;
  logic [81:0]          save_carry;
  logic                 save_first;
  logic                 save_last;
  logic                 save_add;
  logic [TAG_WIDTH-1:0] save_tag;
  logic [63:0]          save_a;
  logic [63:0]          save_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= in_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    save_sum   <= save_sum_next;
    save_carry <= save_carry_next;
    save_first <= in_first;
    save_last  <= in_last;
    save_add   <= in_add;
    save_tag   <= in_tag;
    save_a     <= in_a;
    save_n     <= in_n;
  end

  // ------------------------------------------------------------------------
  // Word-carry loop
  // ------------------------------------------------------------------------

  logic [17:0] word_carry;
  logic [81:0] carry_term;
  logic [81:0] loop_sum;
  logic [81:0] loop_carry;
  logic [81:0] total;

  assign carry_term = {64'd0, word_carry};

  assign loop_sum   = save_sum ^ save_carry ^ carry_term;
  assign loop_carry = majority(save_sum, save_carry, carry_term) << 1;

  assign total = loop_sum + loop_carry;

  logic [79:0]          word_sum;
  logic [TAG_WIDTH-1:0] sum_tag;
  logic [63:0]          sum_a;
  logic [63:0]          sum_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= save_valid;
    end
  end

  // The carry clears after the last word of a pass, so that word 0 of the
  // next pass starts from zero whatever lies between the passes.
  always_ff @(posedge data_clk) begin
    word_carry <= (save_valid && !save_last) ? total[81:64] : 18'd0;
    word_sum   <= total[79:0];
    sum_first  <= save_first;
    sum_last   <= save_last;
    sum_add    <= save_add;
    sum_tag    <= save_tag;
    sum_a      <= save_a;
    sum_n      <= save_n;
  end

  // Low digit of the next stage's word 0, and the final carry of a pass
  assign sum_digit = word_sum[31:16];
  assign sum_carry = word_sum[64];

  // ------------------------------------------------------------------------
  // Output word
  // ------------------------------------------------------------------------

  // A Montgomery pass shifts by one digit: word j-1 takes the low digit of
  // word j, and the last word takes the top bits of its own sum.
  logic [63:0] out_t_next;

  always_comb begin
    if (sum_add) begin
      out_t_next = word_sum[63:0];
    end else if (sum_last) begin
      out_t_next = word_sum[79:16];
    end else begin
      out_t_next = {total[15:0], word_sum[63:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    out_first <= sum_first;
    out_last  <= sum_last;
    out_add   <= sum_add;
    out_tag   <= sum_tag;
    out_t     <= out_t_next;
    out_a     <= sum_a;
    out_n     <= sum_n;
  end

endmodule
