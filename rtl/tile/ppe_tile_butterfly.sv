// ===========================================================================
// ppe_tile_butterfly.sv  Radix-4 butterfly adders and operand registers
// ===========================================================================

module ppe_tile_butterfly (
  input  logic        clk,
  input  logic [63:0] bank0_data,
  input  logic [63:0] bank1_data,
  input  logic        capture_first,
  input  logic        capture_second,
  input  logic        capture_sums,
  input  logic        even_bank,
  input  logic        odd_plus_j,
  output logic [63:0] even_sum,
  output logic [63:0] even_difference,
  output logic [63:0] odd_result
);

  // Operands 0 and 2 come from the even bank, 1 and 3 from the other
  logic [63:0] even_read;
  logic [63:0] odd_read;
  logic [63:0] even_hold;
  logic [63:0] odd_hold;

  logic signed [16:0] t0 [4];
  logic signed [16:0] t1 [4];
  logic signed [16:0] t2 [4];
  logic signed [16:0] t3 [4];

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture_first || capture_second) begin
      even_read <= even_bank ? bank1_data : bank0_data;
      odd_read  <= even_bank ? bank0_data : bank1_data;
    end
    if (capture_second) begin
      even_hold <= even_read;
      odd_hold  <= odd_read;
    end
  end

  // ---------------------------------------------------------------------------
  // First adder level
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (capture_sums) begin
      for (int c = 0; c < 4; c++) begin
        t0[c] <= 17'(signed'(even_hold[16*c +: 16])) + 17'(signed'(even_read[16*c +: 16]));
        t1[c] <= 17'(signed'(even_hold[16*c +: 16])) - 17'(signed'(even_read[16*c +: 16]));
        t2[c] <= 17'(signed'(odd_hold[16*c +: 16])) + 17'(signed'(odd_read[16*c +: 16]));
        t3[c] <= 17'(signed'(odd_hold[16*c +: 16])) - 17'(signed'(odd_read[16*c +: 16]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Second adder level with rounding by one bit
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] halve(input logic signed [17:0] value);
    logic signed [17:0] rounded;
    rounded = (value + 18'sd1) >>> 1;
    if (rounded > 18'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -18'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Component order is x_i, x_q, y_i, y_q, so c^1 is the partner of c.
  // The sign of j t3 is applied to its operand, so one adder serves both
  // directions.
  logic signed [17:0] j_term [4];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      even_sum[16*c +: 16]        = halve(18'(t0[c]) + 18'(t2[c]));
      even_difference[16*c +: 16] = halve(18'(t0[c]) - 18'(t2[c]));
    end
    for (int p = 0; p < 2; p++) begin
      j_term[2*p]   = odd_plus_j ? -18'(t3[2*p+1]) : 18'(t3[2*p+1]);
      j_term[2*p+1] = odd_plus_j ? 18'(t3[2*p]) : -18'(t3[2*p]);
      odd_result[32*p +: 16]      = halve(18'(t1[2*p]) + j_term[2*p]);
      odd_result[32*p + 16 +: 16] = halve(18'(t1[2*p+1]) + j_term[2*p+1]);
    end
  end

endmodule
