// ===========================================================================
// ppe_solver_pkg.sv  Operand select codes of the solver lanes
// ===========================================================================

package ppe_solver_pkg;

  // -------------------------------------------------------------------------
  // Operand sources
  // -------------------------------------------------------------------------

  // Multiplier operand a
  localparam logic [2:0] A_MATRIX = 3'd0;
  localparam logic [2:0] A_HOLD   = 3'd1;
  localparam logic [2:0] A_WORD   = 3'd2;
  localparam logic [2:0] A_RESULT = 3'd3;
  localparam logic [2:0] A_SAVED  = 3'd4;
  localparam logic [2:0] A_SCALAR = 3'd5;
  localparam logic [2:0] A_DIVISOR_NEGATED = 3'd6;
  localparam logic [2:0] A_ESTIMATE = 3'd7;

  // Multiplier operand b
  localparam logic [2:0] B_ONE      = 3'd0;
  localparam logic [2:0] B_COLUMN   = 3'd1;
  localparam logic [2:0] B_WORD     = 3'd2;
  localparam logic [2:0] B_HOLD     = 3'd3;
  localparam logic [2:0] B_RESULT   = 3'd4;
  localparam logic [2:0] B_ESTIMATE = 3'd5;
  localparam logic [2:0] B_SAVED    = 3'd6;
  localparam logic [2:0] B_SCALAR   = 3'd7;

  // Addend c
  localparam logic [2:0] C_ZERO     = 3'd0;
  localparam logic [2:0] C_ONE      = 3'd1;
  localparam logic [2:0] C_WORD     = 3'd2;
  localparam logic [2:0] C_LOOP     = 3'd3;
  localparam logic [2:0] C_RESULT   = 3'd4;
  localparam logic [2:0] C_OTHER    = 3'd5;
  localparam logic [2:0] C_ESTIMATE = 3'd6;
  localparam logic [2:0] C_SCALAR   = 3'd7;

  // -------------------------------------------------------------------------
  // Vector bank regions
  // -------------------------------------------------------------------------

  // Sixteen words a vector, element 2k in bits [31:0] of word k
  localparam logic [2:0] REGION_R  = 3'd0;
  localparam logic [2:0] REGION_Q  = 3'd1;
  localparam logic [2:0] REGION_X  = 3'd2;
  localparam logic [2:0] REGION_P0 = 3'd3;
  localparam logic [2:0] REGION_P1 = 3'd4;

  // -------------------------------------------------------------------------
  // Schedule entries
  // -------------------------------------------------------------------------

  // Operations that read their operands from the vector or matrix bank
  localparam logic [1:0] KIND_MATRIX    = 2'd0;
  localparam logic [1:0] KIND_DOT_WORD  = 2'd1;
  localparam logic [1:0] KIND_DOT_HOLD  = 2'd2;
  localparam logic [1:0] KIND_UPDATE    = 2'd3;

  // Scalar factor of an update
  localparam logic [1:0] FACTOR_ALPHA         = 2'd0;
  localparam logic [1:0] FACTOR_ALPHA_NEGATED = 2'd1;
  localparam logic [1:0] FACTOR_BETA          = 2'd2;

  // Strobes of an entry, reset, and its payload, not reset
  typedef struct packed {
    logic read;
    logic matrix;
    logic operation;
    logic write;
    logic spawn;
    logic send;
  } strobe_t;

  typedef struct packed {
    logic [6:0] read_address;
    logic       read_hold;
    logic [7:0] matrix_address;
    logic [1:0] kind;
    logic       first;
    logic       odd;
    logic [1:0] factor;
    logic [6:0] write_address;
    logic       status;
  } entry_t;

  // -------------------------------------------------------------------------
  // FP32 constants
  // -------------------------------------------------------------------------

  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE  = 32'h3F80_0000;

  // -------------------------------------------------------------------------
  // Pipeline offsets
  // -------------------------------------------------------------------------

  // A schedule entry is issued in cycle G. Its read reaches the macro in
  // G+1, the read word is registered in G+2 and usable in G+3, where the
  // operands are loaded. The FMA result is valid in G+9.
  localparam int FMA_STAGES = 5;
  localparam int OPERAND_DELAY = 3;
  localparam int RESULT_DELAY = OPERAND_DELAY + 1 + FMA_STAGES;

endpackage
