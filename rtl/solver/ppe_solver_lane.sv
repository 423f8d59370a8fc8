// ===========================================================================
// ppe_solver_lane.sv  FMA lane with operand select and local registers
// ===========================================================================

module ppe_solver_lane
  import ppe_solver_pkg::*;
(
  input  logic        clk,

  // Operand sources
  input  logic [31:0] matrix_element,
  input  logic [31:0] hold_element,
  input  logic [31:0] word_element,
  input  logic [31:0] column_element,
  input  logic [31:0] scalar_a,
  input  logic [31:0] scalar_b,
  input  logic [31:0] scalar_c,
  input  logic [31:0] other_result,
  // Held by the sequencer for the whole reciprocal
  input  logic [31:0] divisor,

  // Control
  input  logic        load,
  input  logic [2:0]  a_select,
  input  logic [2:0]  b_select,
  input  logic [2:0]  c_select,
  input  logic        save,
  input  logic        seed,
  input  logic        estimate_capture,

  output logic [31:0] result,
  output logic [31:0] estimate
);

  // -------------------------------------------------------------------------
  // Local registers
  // -------------------------------------------------------------------------

  logic [31:0] saved;
  logic [31:0] loop_1;
  logic [31:0] loop_2;
  logic [31:0] seed_value;

  // Reciprocal seed
  logic [7:0] seed_exponent;

  assign seed_exponent = 8'd253 - divisor[30:23];

  always_comb begin
    if (divisor[30:23] == 8'd0 || divisor[30:23] > 8'd252) begin
      seed_value = FP_ZERO;
    end else begin
      seed_value = {divisor[31], seed_exponent, ppe_tables_pkg::recip_seed(divisor[22:16]), 15'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (save) begin
      saved <= result;
    end
    if (seed) begin
      estimate <= seed_value;
    end else if (estimate_capture) begin
      estimate <= result;
    end
  end

  // Accumulator chains close over eight cycles: operand load, five FMA
  // stages and these two registers.
  always_ff @(posedge clk) begin
    loop_1 <= result;
    loop_2 <= loop_1;
  end

  // -------------------------------------------------------------------------
  // Operand select
  // -------------------------------------------------------------------------

  logic [31:0] a_next;
  logic [31:0] b_next;
  logic [31:0] c_next;

  always_comb begin
    case (a_select)
      A_MATRIX:          a_next = matrix_element;
      A_HOLD:            a_next = hold_element;
      A_WORD:            a_next = word_element;
      A_RESULT:          a_next = result;
      A_SAVED:           a_next = saved;
      A_SCALAR:          a_next = scalar_a;
      A_DIVISOR_NEGATED: a_next = {~divisor[31], divisor[30:0]};
      default:           a_next = estimate;
    endcase
  end

  always_comb begin
    case (b_select)
      B_ONE:      b_next = FP_ONE;
      B_COLUMN:   b_next = column_element;
      B_WORD:     b_next = word_element;
      B_HOLD:     b_next = hold_element;
      B_RESULT:   b_next = result;
      B_ESTIMATE: b_next = estimate;
      B_SAVED:    b_next = saved;
      default:    b_next = scalar_b;
    endcase
  end

  always_comb begin
    case (c_select)
      C_ZERO:     c_next = FP_ZERO;
      C_ONE:      c_next = FP_ONE;
      C_WORD:     c_next = word_element;
      C_LOOP:     c_next = loop_2;
      C_RESULT:   c_next = result;
      C_OTHER:    c_next = other_result;
      C_ESTIMATE: c_next = estimate;
      default:    c_next = scalar_c;
    endcase
  end

  // The operand registers are inside the FMA
  ppe_solver_fma u_fma (
    .clk       (clk),
    .load      (load),
    .operand_a (a_next),
    .operand_b (b_next),
    .operand_c (c_next),
    .result    (result)
  );

endmodule
