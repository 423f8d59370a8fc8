// ===========================================================================
// ppe_tile_pkg.sv  Step tile types and index functions
// ===========================================================================

package ppe_tile_pkg;

  // ---------------------------------------------------------------------------
  // Butterfly kinds
  // ---------------------------------------------------------------------------

  // Twiddle stage, one butterfly every 2 cycles
  localparam logic [1:0] KIND_TWIDDLE    = 2'd0;
  // Stage 3 with the dispersion rotation, every 3 cycles
  localparam logic [1:0] KIND_DISPERSION = 2'd1;
  // Stage 3 with the Kerr term, every 8 cycles
  localparam logic [1:0] KIND_KERR       = 2'd2;

  // Passes
  localparam logic [1:0] PASS_DECIDED = 2'd0;
  localparam logic [1:0] PASS_KERR    = 2'd1;
  localparam logic [1:0] PASS_COLUMN  = 2'd2;
  localparam logic [1:0] PASS_ERROR   = 2'd3;

  // ---------------------------------------------------------------------------
  // Butterfly descriptor
  // ---------------------------------------------------------------------------

  // In stage 3 the index field holds the output bin k0 instead of the
  // group, so the dispersion phase can be stepped bin by bin.
  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic [1:0] pass;
    logic [1:0] stage;
    logic [5:0] index;
  } butterfly_t;

  // ---------------------------------------------------------------------------
  // Index functions
  // ---------------------------------------------------------------------------

  function automatic logic [5:0] reverse3(input logic [5:0] value);
    return {value[1:0], value[3:2], value[5:4]};
  endfunction

  function automatic logic [7:0] reverse4(input logic [7:0] value);
    return {value[1:0], value[3:2], value[5:4], value[7:6]};
  endfunction

  // Parity of the base-4 digit sum selects the bank
  function automatic logic digit_parity(input logic [7:0] value);
    return value[0] ^ value[2] ^ value[4] ^ value[6];
  endfunction

  // Group or bin index of the butterfly
  function automatic logic [5:0] group_index(input butterfly_t butterfly);
    if (butterfly.stage == 2'd3) begin
      return reverse3(butterfly.index);
    end
    return butterfly.index;
  endfunction

  // Logical sample position of operand m
  function automatic logic [7:0] position(input butterfly_t butterfly, input logic [1:0] m);
    logic [5:0] group;
    group = group_index(butterfly);
    case (butterfly.stage)
      2'd0:    return {m, group};
      2'd1:    return {group[5:4], m, group[3:0]};
      2'd2:    return {group[5:2], m, group[1:0]};
      default: return {group, m};
    endcase
  endfunction

  // Storage word of operand m. The Kerr pass finds its input in digit-reversed
  // order, as the decided pass leaves it.
  function automatic logic [7:0] storage(input butterfly_t butterfly, input logic [1:0] m);
    if (butterfly.pass == PASS_KERR) begin
      return reverse4(position(butterfly, m));
    end
    return position(butterfly, m);
  endfunction

  // Bank holding operands 0 and 2
  function automatic logic even_bank(input butterfly_t butterfly);
    return digit_parity(storage(butterfly, 2'd0));
  endfunction

  // Twiddle exponent of operand m in stages 0 to 2
  function automatic logic [9:0] twiddle_exponent(input butterfly_t butterfly, input logic [1:0] m);
    logic [7:0] base;
    logic [9:0] angle;
    case (butterfly.stage)
      2'd0:    base = {butterfly.index[5:0], 2'b00};
      2'd1:    base = {butterfly.index[3:0], 4'b0000};
      2'd2:    base = {butterfly.index[1:0], 6'b000000};
      default: base = 8'd0;
    endcase
    angle = 10'(base) * 10'(m);
    if (butterfly.pass == PASS_KERR) begin
      return angle;
    end
    return 10'd0 - angle;
  endfunction

endpackage
