// ==========================================================================
// mau_scheduler.sv
// Round-robin hand-over of queued commands
// ==========================================================================

module mau_scheduler (
  input  logic             clk,
  input  logic             rst,

  // Contexts
  input  logic [7:0]       ctx_enable,
  input  logic [7:0]       head_valid,
  input  logic [247:0]     head_command,
  input  logic [7:0]       in_flight,
  input  logic [7:0]       store_pending,

  // Load engine and array
  input  logic             load_busy,
  input  logic             start_pending,
  input  logic [11:0]      free_in,

  // Hand-over
  output logic [7:0]       pop,
  output logic             handover,
  output logic [2:0]       handover_context,
  output logic [30:0]      handover_command
);

  // ------------------------------------------------------------------------
  // Eligibility
  // ------------------------------------------------------------------------

  logic [7:0] eligible;
  logic [7:0] eligible_next;
  logic [7:0] ready;
  logic [7:0] uses_array;
  logic [7:0] array_fits;
  logic       array_free;

  // Checked two cycles before the hand-over, so the array must be free
  // within the load latency plus those two cycles. A READ needs only the
  // load engine.
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [2:0] op;
      logic [4:0] half_size;
      logic [2:0] a_context;
      logic [2:0] b_context;
      logic [2:0] n_context;
      logic       uses_b;
      logic       sources_clear;
      logic [6:0] start_lead;

      // Fields of each 31-bit head command
      op        = head_command[31*index      +: 3];
      half_size = head_command[31*index + 5  +: 5];
      a_context = head_command[31*index + 13 +: 3];
      b_context = head_command[31*index + 19 +: 3];
      n_context = head_command[31*index + 25 +: 3];

      uses_array[index] = op != 3'd4;
      uses_b            = uses_array[index] && (op != 3'd1);

      sources_clear = !store_pending[a_context]
                   && !(uses_b && store_pending[b_context])
                   && !(uses_array[index] && store_pending[n_context]);

      ready[index] = ctx_enable[index]
                  && head_valid[index]
                  && !in_flight[index]
                  && sources_clear
                  && !load_busy;

      start_lead        = 7'(3 * half_size) + 7'd8;
      array_fits[index] = !start_pending && (free_in <= {5'd0, start_lead});
    end
  end

  // A larger operation has a longer load, so it would fit first as free_in
  // counts down and could hold the array forever. Every waiting operation
  // therefore qualifies in the same cycle, once the one with the shortest
  // load fits.
  assign array_free    = &(~(ready & uses_array) | array_fits);
  assign eligible_next = ready & (~uses_array | {8{array_free}});

  always_ff @(posedge clk) begin
    if (rst) begin
      eligible <= 8'd0;
    end else begin
      eligible <= eligible_next;
    end
  end

  // ------------------------------------------------------------------------
  // Round-robin pick
  // ------------------------------------------------------------------------

  logic [2:0] last_context;
  logic       pick_valid;
  logic [2:0] pick_context;

  // No pick in the hand-over cycle, because that eligibility predates it.
  // CTX_ENABLE is applied here, so that no command leaves a queue after its
  // context is disabled.
  always_comb begin
    pick_valid   = 1'b0;
    pick_context = 3'd0;
    for (int offset = 1; offset <= 8; offset++) begin
      logic [2:0] candidate;
      candidate = last_context + 3'(offset);
      if (!pick_valid && eligible[candidate] && ctx_enable[candidate]) begin
        pick_valid   = 1'b1;
        pick_context = candidate;
      end
    end
    if (handover) begin
      pick_valid = 1'b0;
    end
  end

  assign pop = pick_valid ? (8'd1 << pick_context) : 8'd0;

  // ------------------------------------------------------------------------
  // Hand-over register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      handover     <= 1'b0;
      last_context <= 3'd7;
    end else begin
      handover <= pick_valid;
      if (pick_valid) begin
        last_context <= pick_context;
      end
    end
  end

  // Held until the next hand-over, so the load engine reads it throughout
  always_ff @(posedge clk) begin
    if (pick_valid) begin
      handover_context <= pick_context;
      handover_command <= head_command[31*pick_context +: 31];
    end
  end

endmodule
