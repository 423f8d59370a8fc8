// ===========================================================================
// ppe_solver_control.sv  Conjugate-gradient sequencer of the solver
// ===========================================================================

module ppe_solver_control
  import ppe_solver_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Solve start and settings
  input  logic        start,
  input  logic [31:0] iterations_setting,
  input  logic [31:0] loading_setting,
  output logic        busy,
  output logic        gather_start,
  output logic [7:0]  last_iterations,
  output logic [3:0]  last_reason,

  // Gather
  input  logic        gather_done,
  input  logic        gather_operation,
  input  logic        gather_diagonal,
  input  logic [31:0] gather_mean,
  input  logic [5:0]  scale_exponent,

  // Vector bank
  output logic        vector_read,
  output logic [6:0]  vector_read_address,
  output logic        capture_word,
  output logic        capture_hold,
  output logic        vector_write,
  output logic [6:0]  vector_write_address,

  // Matrix banks
  output logic        matrix_read,
  output logic [7:0]  matrix_address,
  output logic        capture_matrix,

  // Lanes
  output logic [1:0]  lane_load,
  output logic [2:0]  a_select,
  output logic [2:0]  b_select,
  output logic [2:0]  c_select,
  output logic        column_odd,
  output logic [31:0] scalar_a,
  output logic [31:0] scalar_b,
  output logic        save,
  output logic        seed,
  output logic        estimate_capture,
  output logic [31:0] divisor_0,
  output logic [31:0] divisor_1,
  input  logic [31:0] result_0,
  input  logic [31:0] estimate_1,

  // Profile
  input  logic        send_ready,
  output logic        send_word,
  output logic        send_status,
  output logic [63:0] status_word
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_GATHER,
    S_INIT,
    S_MATRIX,
    S_DOT,
    S_RESIDUAL,
    S_DIRECTION,
    S_SOLUTION,
    S_SEND
  } state_t;

  // Stop reasons
  localparam logic [2:0] REASON_COUNT            = 3'd0;
  localparam logic [2:0] REASON_RR_ZERO          = 3'd1;
  localparam logic [2:0] REASON_RR_NOT_FINITE    = 3'd2;
  localparam logic [2:0] REASON_PQ_ZERO          = 3'd3;
  localparam logic [2:0] REASON_PQ_NOT_FINITE    = 3'd4;
  localparam logic [2:0] REASON_RN_ZERO          = 3'd5;
  localparam logic [2:0] REASON_RN_NOT_FINITE    = 3'd6;

  // Schedule points, in cycles of each state. The slot 0 total of a dot
  // product leaves lane 0 at *_REDUCE, and the dot product 24 cycles later.
  localparam logic [9:0] INIT_REDUCE      = 10'd33;
  localparam logic [9:0] DOT_REDUCE       = 10'd34;
  localparam logic [9:0] DOT_UPDATE_FIRST = 10'd55;
  localparam logic [9:0] DOT_LAST         = 10'd86;
  localparam logic [9:0] DOT_STOP_LAST    = 10'd96;
  localparam logic [9:0] RESIDUAL_REDUCE  = 10'd41;
  localparam logic [9:0] RESIDUAL_LAST    = 10'd67;
  localparam logic [9:0] DIRECTION_BETA   = 10'd3;
  localparam logic [9:0] SOLUTION_LAST    = 10'd40;
  localparam logic [9:0] SEND_LAST        = 10'd19;
  localparam logic [4:0] REDUCE_LAST      = 5'd24;
  localparam logic [4:0] RECIP_LAST       = 5'd31;

  state_t      state;
  logic [9:0]  step;
  logic [5:0]  limit;
  logic [31:0] loading;
  logic [5:0]  iterations;
  logic [2:0]  reason;
  logic        direction;
  logic        stopping;
  logic        sending;
  logic [31:0] rr;
  logic [31:0] pq;
  logic [31:0] alpha;
  logic [31:0] beta;
  logic        reduce_active;
  logic [4:0]  reduce_step;
  logic        recip_active;
  logic [4:0]  recip_step;

  // -------------------------------------------------------------------------
  // Value checks on the dot product leaving lane 0
  // -------------------------------------------------------------------------

  logic value_zero;
  logic value_not_finite;
  logic [5:0] next_iterations;

  assign value_zero = result_0[30:23] == 8'h00;
  assign value_not_finite = result_0[30:23] == 8'hFF;
  assign next_iterations = iterations + 6'd1;

  // -------------------------------------------------------------------------
  // Schedule entry of this cycle
  // -------------------------------------------------------------------------

  logic [2:0] region_direction;
  logic [2:0] region_previous;
  logic [3:0] element;
  logic [4:0] update_step;
  logic [3:0] update_element;

  assign region_direction = direction ? REGION_P1 : REGION_P0;
  assign region_previous = direction ? REGION_P0 : REGION_P1;
  assign element = step[4:1];
  assign update_step = step[4:0] - DOT_UPDATE_FIRST[4:0];
  assign update_element = update_step[4:1];

  strobe_t strobe;
  entry_t  entry;

  always_comb begin
    strobe = '0;
    entry = '0;
    case (state)

      // rr = dot(r, r), one word every second cycle
      S_INIT: begin
        if (step < 10'd32 && !step[0]) begin
          strobe.read = 1'b1;
          entry.read_address = {REGION_R, element};
          strobe.operation = 1'b1;
          entry.kind = KIND_DOT_WORD;
          entry.first = element < 4'd4;
        end
      end

      // q = A p, eight rows of a lane interleaved, row r at bank word 16 r + j / 2
      S_MATRIX: begin
        strobe.matrix = 1'b1;
        entry.matrix_address = {step[8], step[2:0], step[7:4]};
        strobe.read = step[3:0] == 4'd0;
        entry.read_address = {region_direction, step[7:4]};
        strobe.operation = 1'b1;
        entry.kind = KIND_MATRIX;
        entry.first = step[7:3] == 5'd0;
        entry.odd = step[3];
        strobe.write = step[7:3] == 5'd31;
        entry.write_address = {REGION_Q, step[8], step[2:0]};
      end

      // pq = dot(p, q), then the x update of the previous iteration. That
      // update is deferred into the free read and lane cycles of the
      // reciprocal, which is why p is kept in two buffers.
      S_DOT: begin
        if (step < 10'd32) begin
          strobe.read = 1'b1;
          if (!step[0]) begin
            entry.read_address = {region_direction, element};
            entry.read_hold = 1'b1;
          end else begin
            entry.read_address = {REGION_Q, element};
            strobe.operation = 1'b1;
            entry.kind = KIND_DOT_HOLD;
            entry.first = element < 4'd4;
          end
        end else if (iterations != 6'd0 && step >= DOT_UPDATE_FIRST && step <= DOT_LAST) begin
          strobe.read = 1'b1;
          if (!update_step[0]) begin
            entry.read_address = {region_previous, update_element};
            entry.read_hold = 1'b1;
          end else begin
            entry.read_address = {REGION_X, update_element};
            strobe.operation = 1'b1;
            entry.kind = KIND_UPDATE;
            entry.factor = FACTOR_ALPHA;
            strobe.write = 1'b1;
            entry.write_address = {REGION_X, update_element};
          end
        end
      end

      // r = r - alpha q, each new r[i] also squared into rn
      S_RESIDUAL: begin
        if (step < 10'd32) begin
          strobe.read = 1'b1;
          if (!step[0]) begin
            entry.read_address = {REGION_Q, element};
            entry.read_hold = 1'b1;
          end else begin
            entry.read_address = {REGION_R, element};
            strobe.operation = 1'b1;
            entry.kind = KIND_UPDATE;
            entry.factor = FACTOR_ALPHA_NEGATED;
            entry.first = element < 4'd4;
            strobe.write = 1'b1;
            entry.write_address = {REGION_R, element};
            strobe.spawn = 1'b1;
          end
        end
      end

      // p = beta p + r, into the other buffer
      S_DIRECTION: begin
        if (step < 10'd32) begin
          strobe.read = 1'b1;
          if (!step[0]) begin
            entry.read_address = {region_direction, element};
            entry.read_hold = 1'b1;
          end else begin
            entry.read_address = {REGION_R, element};
            strobe.operation = 1'b1;
            entry.kind = KIND_UPDATE;
            entry.factor = FACTOR_BETA;
            strobe.write = 1'b1;
            entry.write_address = {region_previous, element};
          end
        end
      end

      // Final x update with the last alpha and p
      S_SOLUTION: begin
        if (step < 10'd32) begin
          strobe.read = 1'b1;
          if (!step[0]) begin
            entry.read_address = {region_direction, element};
            entry.read_hold = 1'b1;
          end else begin
            entry.read_address = {REGION_X, element};
            strobe.operation = 1'b1;
            entry.kind = KIND_UPDATE;
            entry.factor = FACTOR_ALPHA;
            strobe.write = 1'b1;
            entry.write_address = {REGION_X, element};
          end
        end
      end

      // Sixteen words of x, then the status word
      S_SEND: begin
        if (sending && step < 10'd16) begin
          strobe.read = 1'b1;
          entry.read_address = {REGION_X, step[3:0]};
          strobe.send = 1'b1;
        end else if (sending && step == 10'd16) begin
          strobe.send = 1'b1;
          entry.status = 1'b1;
        end
      end

      default: begin
      end

    endcase
  end

  // -------------------------------------------------------------------------
  // Entry pipeline: read in G+1, operands in G+3, result in G+9
  // -------------------------------------------------------------------------

  strobe_t [RESULT_DELAY:1] strobes;
  entry_t  [RESULT_DELAY:1] entries;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 1; i <= RESULT_DELAY; i++) begin
        strobes[i] <= '0;
      end
    end else begin
      strobes[1] <= strobe;
      for (int i = 2; i <= RESULT_DELAY; i++) begin
        strobes[i] <= strobes[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    entries[1] <= entry;
    for (int i = 2; i <= RESULT_DELAY; i++) begin
      entries[i] <= entries[i - 1];
    end
  end

  assign vector_read = strobes[1].read;
  assign vector_read_address = entries[1].read_address;
  assign matrix_read = strobes[1].matrix;
  assign matrix_address = entries[1].matrix_address;
  assign capture_word = strobes[2].read && !entries[2].read_hold;
  assign capture_hold = strobes[2].read && entries[2].read_hold;
  assign capture_matrix = strobes[2].matrix;
  assign vector_write = strobes[RESULT_DELAY].write;
  assign vector_write_address = entries[RESULT_DELAY].write_address;
  assign send_word = strobes[OPERAND_DELAY].send;
  assign send_status = entries[OPERAND_DELAY].status;

  // -------------------------------------------------------------------------
  // Operand selection, decoded a cycle ahead and registered
  // -------------------------------------------------------------------------

  // Every source is looked at one cycle before its operands are loaded, so
  // the selects leave flops ahead of their fanout into both lanes.
  localparam logic [1:0] SCALAR_NONE = 2'd0;
  localparam logic [1:0] SCALAR_FACTOR = 2'd1;
  localparam logic [1:0] SCALAR_GATHER = 2'd2;
  localparam logic [1:0] SCALAR_RR = 2'd3;

  logic       operand_valid;
  logic       loop_select;
  logic       reduce_add;
  logic       reduce_final;
  logic       recip_first;
  logic       recip_refine;
  logic       recip_next;
  logic       recip_alpha;
  logic       beta_operation;
  logic       gather_active;
  logic       spawn_next;
  logic [1:0] load_next;
  logic [2:0] a_next;
  logic [2:0] b_next;
  logic [2:0] c_next;
  logic [1:0] scalar_next;
  logic       beta_next;

  assign operand_valid = strobes[OPERAND_DELAY - 1].operation;
  assign loop_select = !entries[OPERAND_DELAY - 1].first;
  assign reduce_add = reduce_active && (reduce_step == 5'd1 || reduce_step == 5'd5 || reduce_step == 5'd11);
  assign reduce_final = reduce_active && reduce_step == 5'd17;
  assign recip_first = recip_active && recip_step == 5'd0;
  assign recip_refine = recip_active && (recip_step == 5'd6 || recip_step == 5'd18);
  assign recip_next = recip_active && recip_step == 5'd12;
  assign recip_alpha = recip_active && recip_step == 5'd24;
  assign beta_operation = state == S_RESIDUAL && step == 10'd64;
  assign gather_active = state == S_GATHER && gather_operation;
  assign spawn_next = strobes[RESULT_DELAY].spawn;

  always_comb begin
    load_next = 2'b00;
    a_next = A_SCALAR;
    b_next = B_SCALAR;
    c_next = C_ZERO;
    scalar_next = SCALAR_NONE;
    beta_next = 1'b0;
    if (operand_valid) begin
      load_next = 2'b11;
      case (entries[OPERAND_DELAY - 1].kind)
        KIND_MATRIX: begin
          a_next = A_MATRIX;
          b_next = B_COLUMN;
          c_next = loop_select ? C_LOOP : C_ZERO;
        end
        KIND_DOT_WORD: begin
          a_next = A_WORD;
          b_next = B_WORD;
          c_next = loop_select ? C_LOOP : C_ZERO;
        end
        KIND_DOT_HOLD: begin
          a_next = A_HOLD;
          b_next = B_WORD;
          c_next = loop_select ? C_LOOP : C_ZERO;
        end
        default: begin
          a_next = A_SCALAR;
          b_next = B_HOLD;
          c_next = C_WORD;
          scalar_next = SCALAR_FACTOR;
        end
      endcase
    end else if (gather_active) begin
      load_next = 2'b01;
      a_next = A_SCALAR;
      b_next = B_SCALAR;
      c_next = C_SCALAR;
      scalar_next = SCALAR_GATHER;
    end else if (spawn_next) begin
      load_next = 2'b11;
      a_next = A_SAVED;
      b_next = B_SAVED;
      c_next = entries[RESULT_DELAY].first ? C_ZERO : C_LOOP;
    end else if (reduce_add) begin
      load_next = 2'b11;
      a_next = A_SAVED;
      b_next = B_ONE;
      c_next = C_RESULT;
    end else if (reduce_final) begin
      load_next = 2'b01;
      a_next = A_RESULT;
      b_next = B_ONE;
      c_next = C_OTHER;
    end else if (recip_first) begin
      load_next = 2'b11;
      a_next = A_DIVISOR_NEGATED;
      b_next = B_ESTIMATE;
      c_next = C_ONE;
    end else if (recip_refine) begin
      load_next = 2'b11;
      a_next = A_ESTIMATE;
      b_next = B_RESULT;
      c_next = C_ESTIMATE;
    end else if (recip_next) begin
      load_next = 2'b11;
      a_next = A_DIVISOR_NEGATED;
      b_next = B_RESULT;
      c_next = C_ONE;
    end else if (recip_alpha) begin
      load_next = 2'b01;
      a_next = A_SCALAR;
      b_next = B_RESULT;
      c_next = C_ZERO;
      scalar_next = SCALAR_RR;
    end else if (beta_operation) begin
      load_next = 2'b01;
      a_next = A_RESULT;
      b_next = B_SCALAR;
      c_next = C_ZERO;
      beta_next = 1'b1;
    end
  end

  // Two sources never load the lanes in the same cycle
  logic [9:0] load_sources;

  assign load_sources = {operand_valid, gather_active, spawn_next, reduce_add, reduce_final,
                         recip_first, recip_refine, recip_next, recip_alpha, beta_operation};

  // The check starts at the first reset: before it the state is arbitrary.
  // The flag drives nothing but the assertion, so synthesis removes it.
  logic load_check = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_check <= 1'b1;
    end else if (load_check) begin
      assert ((load_sources & (load_sources - 10'd1)) == 10'd0);
    end
  end

  logic [1:0] scalar_choice;
  logic [1:0] factor;
  logic       beta_choice;
  logic       diagonal;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_load <= 2'b00;
    end else begin
      lane_load <= load_next;
    end
    a_select <= a_next;
    b_select <= b_next;
    c_select <= c_next;
    column_odd <= entries[OPERAND_DELAY - 1].odd;
    scalar_choice <= scalar_next;
    factor <= entries[OPERAND_DELAY - 1].factor;
    beta_choice <= beta_next;
    diagonal <= gather_diagonal;
  end

  always_comb begin
    case (scalar_choice)
      SCALAR_FACTOR: begin
        case (factor)
          FACTOR_ALPHA:         scalar_a = alpha;
          FACTOR_ALPHA_NEGATED: scalar_a = {~alpha[31], alpha[30:0]};
          default:              scalar_a = beta;
        endcase
      end
      SCALAR_GATHER: scalar_a = diagonal ? loading : FP_ZERO;
      SCALAR_RR:     scalar_a = rr;
      default:       scalar_a = FP_ZERO;
    endcase
  end

  always_comb begin
    if (scalar_choice == SCALAR_GATHER) begin
      scalar_b = diagonal ? gather_mean : FP_ZERO;
    end else if (beta_choice) begin
      scalar_b = estimate_1;
    end else begin
      scalar_b = FP_ZERO;
    end
  end

  // -------------------------------------------------------------------------
  // Lane register strobes, registered like the selects
  // -------------------------------------------------------------------------

  logic reduce_trigger;
  logic recip_trigger;

  always_ff @(posedge clk) begin
    if (reset) begin
      save <= 1'b0;
      seed <= 1'b0;
      estimate_capture <= 1'b0;
    end else begin
      save <= strobes[RESULT_DELAY - 1].spawn || reduce_trigger
           || (reduce_active && (reduce_step == 5'd3 || reduce_step == 5'd7));
      seed <= recip_trigger;
      estimate_capture <= recip_active && (recip_step == 5'd12 || recip_step == 5'd24);
    end
  end

  assign divisor_0 = pq;
  assign divisor_1 = rr;

  // -------------------------------------------------------------------------
  // Reduction and reciprocal sequences
  // -------------------------------------------------------------------------

  assign reduce_trigger = (state == S_INIT && step == INIT_REDUCE - 10'd1)
                       || (state == S_DOT && step == DOT_REDUCE - 10'd1)
                       || (state == S_RESIDUAL && step == RESIDUAL_REDUCE - 10'd1);
  assign recip_trigger = state == S_DOT && step == DOT_REDUCE + 10'd24 && !value_zero && !value_not_finite;

  always_ff @(posedge clk) begin
    if (reset) begin
      reduce_active <= 1'b0;
      reduce_step <= 5'd0;
    end else if (reduce_trigger) begin
      reduce_active <= 1'b1;
      reduce_step <= 5'd0;
    end else if (reduce_active) begin
      reduce_active <= reduce_step != REDUCE_LAST;
      reduce_step <= reduce_step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      recip_active <= 1'b0;
      recip_step <= 5'd0;
    end else if (recip_trigger) begin
      recip_active <= 1'b1;
      recip_step <= 5'd0;
    end else if (recip_active) begin
      recip_active <= recip_step != RECIP_LAST;
      recip_step <= recip_step + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (recip_active && recip_step == RECIP_LAST) begin
      alpha <= result_0;
    end
    if (state == S_DIRECTION && step == DIRECTION_BETA) begin
      beta <= result_0;
    end
  end

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------

  assign gather_start = state == S_IDLE && start;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= S_IDLE;
      step <= 10'd0;
      busy <= 1'b0;
      iterations <= 6'd0;
      reason <= REASON_COUNT;
      direction <= 1'b0;
      stopping <= 1'b0;
      sending <= 1'b0;
      last_iterations <= 8'd0;
      last_reason <= 4'd0;
    end else begin
      step <= step + 10'd1;
      case (state)

        S_IDLE: begin
          step <= 10'd0;
          if (start) begin
            state <= S_GATHER;
            busy <= 1'b1;
            iterations <= 6'd0;
            reason <= REASON_COUNT;
            direction <= 1'b0;
            stopping <= 1'b0;
          end
        end

        S_GATHER: begin
          step <= 10'd0;
          if (gather_done) begin
            state <= S_INIT;
          end
        end

        S_INIT: begin
          if (step == INIT_REDUCE + 10'd24) begin
            step <= 10'd0;
            if (value_zero) begin
              reason <= REASON_RR_ZERO;
              state <= S_SEND;
            end else if (value_not_finite) begin
              reason <= REASON_RR_NOT_FINITE;
              state <= S_SEND;
            end else begin
              state <= S_MATRIX;
            end
          end
        end

        S_MATRIX: begin
          if (step == 10'd511) begin
            step <= 10'd0;
            state <= S_DOT;
          end
        end

        // A pq stop still completes the pending x update of the previous
        // iteration, whose reads started before the check.
        S_DOT: begin
          if (step == DOT_REDUCE + 10'd24 && (value_zero || value_not_finite)) begin
            reason <= value_zero ? REASON_PQ_ZERO : REASON_PQ_NOT_FINITE;
            stopping <= 1'b1;
            if (iterations == 6'd0) begin
              step <= 10'd0;
              state <= S_SEND;
            end
          end
          if (step == DOT_LAST && !stopping) begin
            step <= 10'd0;
            state <= S_RESIDUAL;
          end
          if (step == DOT_STOP_LAST) begin
            step <= 10'd0;
            state <= S_SEND;
          end
        end

        S_RESIDUAL: begin
          if (step == RESIDUAL_REDUCE + 10'd24) begin
            iterations <= next_iterations;
            if (value_zero) begin
              reason <= REASON_RN_ZERO;
              step <= 10'd0;
              state <= S_SOLUTION;
            end else if (value_not_finite) begin
              reason <= REASON_RN_NOT_FINITE;
              step <= 10'd0;
              state <= S_SOLUTION;
            end else if (next_iterations == limit) begin
              step <= 10'd0;
              state <= S_SOLUTION;
            end
          end
          if (step == RESIDUAL_LAST) begin
            step <= 10'd0;
            state <= S_DIRECTION;
          end
        end

        S_DIRECTION: begin
          if (step == 10'd31) begin
            step <= 10'd0;
            state <= S_MATRIX;
            direction <= !direction;
          end
        end

        S_SOLUTION: begin
          if (step == SOLUTION_LAST) begin
            step <= 10'd0;
            state <= S_SEND;
          end
        end

        S_SEND: begin
          if (!sending) begin
            step <= 10'd0;
            sending <= send_ready;
          end else if (step == SEND_LAST) begin
            state <= S_IDLE;
            busy <= 1'b0;
            sending <= 1'b0;
            last_iterations <= {2'b00, iterations};
            last_reason <= {1'b0, reason};
          end
        end

        default: begin
          state <= S_IDLE;
        end

      endcase
    end
  end

  // Settings and scalars taken during the solve
  always_ff @(posedge clk) begin
    if (state == S_IDLE && start) begin
      loading <= loading_setting;
      if (iterations_setting == 32'd0) begin
        limit <= 6'd1;
      end else if (iterations_setting > 32'd32) begin
        limit <= 6'd32;
      end else begin
        limit <= iterations_setting[5:0];
      end
    end
    if (state == S_INIT && step == INIT_REDUCE + 10'd24) begin
      rr <= result_0;
    end
    if (state == S_DOT && step == DOT_REDUCE + 10'd24) begin
      pq <= result_0;
    end
    if (state == S_RESIDUAL && step == RESIDUAL_REDUCE + 10'd24) begin
      rr <= result_0;
    end
  end

  assign status_word = {40'd0, 2'b00, scale_exponent, 5'd0, reason, 2'b00, iterations};

endmodule
