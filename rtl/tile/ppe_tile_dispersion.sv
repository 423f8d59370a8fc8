// ===========================================================================
// ppe_tile_dispersion.sv  Dispersion phase exponents bin by bin
// ===========================================================================

module ppe_tile_dispersion (
  input  logic        clk,
  input  logic [31:0] step_coeff,
  input  logic        clear,
  input  logic        advance,
  input  logic [1:0]  unit_operand,
  input  logic        negate,
  output logic [9:0]  unit_exponent,
  output logic [9:0]  half_exponent
);

  // For bin k0 + 64 m: square_sum = D k0^2 and linear_sum = D k0, modulo 2^32
  logic [31:0] square_sum;
  logic [31:0] linear_sum;
  logic [31:0] unit_phase;
  logic [31:0] half_phase;

  always_ff @(posedge clk) begin
    if (clear) begin
      square_sum <= 32'd0;
      linear_sum <= 32'd0;
    end else if (advance) begin
      square_sum <= square_sum + (linear_sum << 1) + step_coeff;
      linear_sum <= linear_sum + step_coeff;
    end
  end

  // Signed bins k0, k0 + 64, k0 - 128 and k0 - 64
  always_comb begin
    case (unit_operand)
      2'd1:    unit_phase = square_sum + (linear_sum << 7) + (step_coeff << 12);
      2'd3:    unit_phase = square_sum - (linear_sum << 7) + (step_coeff << 12);
      default: unit_phase = square_sum;
    endcase
    half_phase = square_sum - (linear_sum << 8) + (step_coeff << 14);
  end

  assign unit_exponent = negate ? 10'd0 - unit_phase[31:22] : unit_phase[31:22];
  assign half_exponent = negate ? 10'd0 - half_phase[31:22] : half_phase[31:22];

endmodule
