// ==========================================================================
// mau_load_store.sv
// Operand load, n' derivation, result store, read return
// ==========================================================================

module mau_load_store (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // Hand-over
  input  logic              handover,
  input  logic [2:0]        handover_context,
  input  logic [30:0]       handover_command,
  output logic              load_busy,
  output logic              start_pending,

  // Operand banks
  output logic [15:0]       load_read,
  output logic [6:0]        even_row,
  output logic [6:0]        odd_row,
  output logic [15:0]       store_write,
  output logic [6:0]        store_row,
  output logic [63:0]       store_data,
  output logic [15:0]       bank_busy,
  input  logic [1023:0]     bank_read_data,

  // Working banks A, B, N
  output logic [6:0]        a_waddr,
  output logic              a_wen,
  output logic [63:0]       a_wdata,
  output logic [6:0]        b_waddr,
  output logic              b_wen,
  output logic [63:0]       b_wdata,
  output logic [6:0]        n_waddr,
  output logic              n_wen,
  output logic [63:0]       n_wdata,

  // Array
  output logic              start,
  output logic [2:0]        start_op,
  output logic [5:0]        start_size,
  output logic              start_slot,
  output logic [15:0]       start_nprime,
  input  logic              result_valid,
  input  logic [5:0]        result_word,
  input  logic [63:0]       result_data,
  input  logic              result_last,

  // Completion and read return
  output logic [7:0]        complete,
  output logic [7:0]        complete_irq,
  output logic              rsp_valid,
  output logic [2:0]        rsp_thread,
  output logic [63:0]       rsp_data
);

  localparam logic [2:0] OP_SQR  = 3'd1;
  localparam logic [2:0] OP_READ = 3'd4;

  // ------------------------------------------------------------------------
  // Command fields
  // ------------------------------------------------------------------------

  logic [2:0] op;
  logic       irq_request;
  logic [5:0] size;
  logic [2:0] destination;
  logic [2:0] a_context;
  logic [2:0] a_slot;
  logic [2:0] b_context;
  logic [2:0] b_slot;
  logic [2:0] n_context;
  logic [2:0] n_slot;
  logic       is_read;

  assign op          = handover_command[2:0];
  assign irq_request = handover_command[3];
  assign size        = handover_command[9:4];
  assign destination = handover_command[12:10];
  assign a_context   = handover_command[15:13];
  assign a_slot      = handover_command[18:16];
  assign n_context   = handover_command[27:25];
  assign n_slot      = handover_command[30:28];
  assign is_read     = op == OP_READ;

  // SQR reads A again in place of B
  assign b_context = (op == OP_SQR) ? a_context : handover_command[21:19];
  assign b_slot    = (op == OP_SQR) ? a_slot    : handover_command[24:22];

  // ------------------------------------------------------------------------
  // Read sequencer
  // ------------------------------------------------------------------------

  // An operation reads group g in three phases, one even and one odd word
  // per phase, each lane to a different working bank:
  //   phase 0: N[2g] and A[2g+1]
  //   phase 1: A[2g] and B[2g+1]
  //   phase 2: B[2g] and N[2g+1]
  // READ takes word 2g in phase 0 and word 2g+1 in phase 1.

  logic       reading;
  logic       active;
  logic [1:0] phase;
  logic [4:0] group;
  logic       last_group;
  logic       phase_wrap;
  logic       last_read;
  logic       even_valid;
  logic       odd_valid;
  logic [2:0] even_context;
  logic [2:0] even_slot;
  logic [2:0] odd_context;
  logic [2:0] odd_slot;

  // Reads start in the hand-over cycle, from the scheduler's register
  assign active    = handover || reading;
  assign load_busy = active;

  assign last_group = group == size[5:1];
  assign phase_wrap = is_read ? phase[0] : phase[1];
  assign last_read  = last_group && (is_read ? (phase[0] == size[0]) : phase[1]);

  always_comb begin
    even_context = a_context;
    even_slot    = a_slot;
    odd_context  = a_context;
    odd_slot     = a_slot;
    if (!is_read) begin
      case (phase)
        2'd0: begin
          even_context = n_context;
          even_slot    = n_slot;
        end
        2'd1: begin
          even_context = a_context;
          even_slot    = a_slot;
          odd_context  = b_context;
          odd_slot     = b_slot;
        end
        default: begin
          even_context = b_context;
          even_slot    = b_slot;
          odd_context  = n_context;
          odd_slot     = n_slot;
        end
      endcase
    end
  end

  // The odd word of the last group is absent when e is odd
  assign even_valid = active && (!is_read || !phase[0]);
  assign odd_valid  = active && (is_read ? phase[0] : !(last_group && !size[0]));

  // Word w of slot s is at row 17 s + w / 2
  assign even_row = {even_slot, 4'd0} + {4'd0, even_slot} + {2'd0, group};
  assign odd_row  = {odd_slot, 4'd0} + {4'd0, odd_slot} + {2'd0, group};

  assign load_read = (even_valid ? (16'd1 << {even_context, 1'b0}) : 16'd0)
                   | (odd_valid  ? (16'd1 << {odd_context, 1'b1})  : 16'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      phase   <= 2'd0;
      group   <= 5'd0;
    end else if (active) begin
      if (last_read) begin
        reading <= 1'b0;
        phase   <= 2'd0;
        group   <= 5'd0;
      end else begin
        reading <= 1'b1;
        if (phase_wrap) begin
          phase <= 2'd0;
          group <= group + 5'd1;
        end else begin
          phase <= phase + 2'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read pipeline tags
  // ------------------------------------------------------------------------

  // Stage 1 is the bank pin register, 2 the macro read, 3 the bank read
  // register, 4 the lane register.
  typedef struct packed {
    logic [1:0] phase;
    logic [4:0] group;
    logic       last;
    logic [2:0] context_id;
    logic       irq_request;
  } tag_t;

  tag_t       issue_tag;
  logic [4:1] operand_stage;
  logic [4:1] return_stage;
  logic [3:1] odd_stage;
  tag_t       tag_stage_1;
  tag_t       tag_stage_2;
  tag_t       tag_stage_3;
  tag_t       tag_stage_4;

  assign issue_tag.phase       = phase;
  assign issue_tag.group       = group;
  assign issue_tag.last        = last_read;
  assign issue_tag.context_id  = handover_context;
  assign issue_tag.irq_request = irq_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_stage <= 4'd0;
      return_stage  <= 4'd0;
    end else begin
      operand_stage <= {operand_stage[3:1], active && !is_read};
      return_stage  <= {return_stage[3:1], active && is_read};
    end
  end

  always_ff @(posedge clk) begin
    odd_stage <= {odd_stage[2:1], odd_valid};
  end

  always_ff @(posedge clk) begin
    tag_stage_1 <= issue_tag;
    tag_stage_2 <= tag_stage_1;
    tag_stage_3 <= tag_stage_2;
    tag_stage_4 <= tag_stage_3;
  end

  // ------------------------------------------------------------------------
  // Read lanes
  // ------------------------------------------------------------------------

  // Every bank read register outside the current read holds zero
  logic [63:0] even_lane_next;
  logic [63:0] odd_lane_next;
  logic [63:0] even_lane;
  logic [63:0] odd_lane;

  always_comb begin
    even_lane_next = 64'd0;
    odd_lane_next  = 64'd0;
    for (int pair = 0; pair < 8; pair++) begin
      even_lane_next = even_lane_next | bank_read_data[128*pair +: 64];
      odd_lane_next  = odd_lane_next  | bank_read_data[128*pair + 64 +: 64];
    end
  end

  always_ff @(posedge clk) begin
    even_lane <= even_lane_next;
    odd_lane  <= odd_lane_next;
  end

  // ------------------------------------------------------------------------
  // Working bank writes
  // ------------------------------------------------------------------------

  logic       load_slot;
  logic [4:0] write_group;
  logic       a_odd;
  logic       b_odd;
  logic       n_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_wen <= 1'b0;
      b_wen <= 1'b0;
      n_wen <= 1'b0;
    end else begin
      a_wen <= operand_stage[3] && ((tag_stage_3.phase == 2'd1) || ((tag_stage_3.phase == 2'd0) && odd_stage[3]));
      b_wen <= operand_stage[3] && ((tag_stage_3.phase == 2'd2) || ((tag_stage_3.phase == 2'd1) && odd_stage[3]));
      n_wen <= operand_stage[3] && ((tag_stage_3.phase == 2'd0) || ((tag_stage_3.phase == 2'd2) && odd_stage[3]));
    end
  end

  always_ff @(posedge clk) begin
    write_group <= tag_stage_3.group;
    a_odd       <= tag_stage_3.phase == 2'd0;
    b_odd       <= tag_stage_3.phase == 2'd1;
    n_odd       <= tag_stage_3.phase == 2'd2;
  end

  assign a_waddr = {load_slot, write_group, a_odd};
  assign b_waddr = {load_slot, write_group, b_odd};
  assign n_waddr = {load_slot, write_group, n_odd};

  assign a_wdata = a_odd ? odd_lane : even_lane;
  assign b_wdata = b_odd ? odd_lane : even_lane;
  assign n_wdata = n_odd ? odd_lane : even_lane;

  // ------------------------------------------------------------------------
  // Derivation of n'
  // ------------------------------------------------------------------------

  // Three Newton steps on y = -N^-1 mod 2^16, from y = -N0 (N0 is its own
  // inverse to three bits): t = 2 + N0 y, then y = y t. One multiplier takes
  // the six steps, which end at least one cycle before the array start.
  logic        newton_capture;
  logic        newton_busy;
  logic [2:0]  newton_step;
  logic [15:0] newton_n0;
  logic [15:0] newton_t;
  logic [15:0] newton_product;

  assign newton_capture = operand_stage[4] && (tag_stage_4.group == 5'd0) && (tag_stage_4.phase == 2'd0);
  assign newton_product = start_nprime * (newton_step[0] ? newton_t : newton_n0)
                        + (newton_step[0] ? 16'd0 : 16'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      newton_busy <= 1'b0;
    end else if (newton_capture) begin
      newton_busy <= 1'b1;
    end else if (newton_step == 3'd5) begin
      newton_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (newton_capture) begin
      newton_step  <= 3'd0;
      newton_n0    <= even_lane[15:0];
      start_nprime <= 16'd0 - even_lane[15:0];
    end else if (newton_busy) begin
      newton_step <= newton_step + 3'd1;
      if (newton_step[0]) begin
        start_nprime <= newton_product;
      end else begin
        newton_t <= newton_product;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Array start
  // ------------------------------------------------------------------------

  // The start goes out with the last working bank write, so the array
  // takes it at the edge that writes that word.
  logic [2:0] array_context;
  logic [2:0] array_destination;
  logic       array_irq_request;
  logic       start_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      start         <= 1'b0;
      start_waiting <= 1'b0;
      load_slot     <= 1'b0;
    end else begin
      start <= operand_stage[3] && tag_stage_3.last;
      if (handover && !is_read) begin
        start_waiting <= 1'b1;
      end else if (start) begin
        start_waiting <= 1'b0;
      end
      if (start) begin
        load_slot <= !load_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handover && !is_read) begin
      start_op          <= op;
      start_size        <= size;
      array_context     <= handover_context;
      array_destination <= destination;
      array_irq_request <= irq_request;
    end
  end

  assign start_pending = start_waiting || (handover && !is_read);
  assign start_slot    = load_slot;

  // ------------------------------------------------------------------------
  // Result store
  // ------------------------------------------------------------------------

  // Results leave the array in start order, but the last words of one
  // operation can leave after later operations have started. Destinations
  // therefore wait in a four-entry queue rather than by working slot.
  logic [2:0] store_context [4];
  logic [2:0] store_destination [4];
  logic       store_irq_request [4];
  logic [1:0] store_push_pointer;
  logic [1:0] store_pop_pointer;
  logic [2:0] result_context;
  logic [2:0] result_destination;
  logic       result_irq_request;

  always_ff @(posedge clk) begin
    if (start) begin
      store_context[store_push_pointer]     <= array_context;
      store_destination[store_push_pointer] <= array_destination;
      store_irq_request[store_push_pointer] <= array_irq_request;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_push_pointer <= 2'd0;
      store_pop_pointer  <= 2'd0;
    end else begin
      if (start) begin
        store_push_pointer <= store_push_pointer + 2'd1;
      end
      if (result_valid && result_last) begin
        store_pop_pointer <= store_pop_pointer + 2'd1;
      end
    end
  end

  assign result_context     = store_context[store_pop_pointer];
  assign result_destination = store_destination[store_pop_pointer];
  assign result_irq_request = store_irq_request[store_pop_pointer];

  assign store_write = result_valid ? (16'd1 << {result_context, result_word[0]}) : 16'd0;
  assign store_row   = {result_destination, 4'd0} + {4'd0, result_destination} + {2'd0, result_word[5:1]};
  assign store_data  = result_data;

  assign bank_busy = store_write | load_read;

  // ------------------------------------------------------------------------
  // Completion
  // ------------------------------------------------------------------------

  // The pulse of an operation falls in the cycle of its last bank write, and
  // that of a READ in the cycle of its last word on rsp_data.
  logic [7:0] store_done;
  logic [7:0] read_done;

  assign store_done = (result_valid && result_last) ? (8'd1 << result_context) : 8'd0;
  assign read_done  = (return_stage[4] && tag_stage_4.last) ? (8'd1 << tag_stage_4.context_id) : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete     <= 8'd0;
      complete_irq <= 8'd0;
    end else begin
      complete     <= store_done | read_done;
      complete_irq <= (result_irq_request ? store_done : 8'd0)
                    | (tag_stage_4.irq_request ? read_done : 8'd0);
    end
  end

  // ------------------------------------------------------------------------
  // Read return
  // ------------------------------------------------------------------------

  logic return_clk;

  mau_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (return_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= return_stage[4];
    end
  end

  always_ff @(posedge return_clk) begin
    rsp_thread <= tag_stage_4.context_id;
    rsp_data   <= even_lane | odd_lane;
  end

endmodule
