// ===========================================================================
// ppe_solver_convert.sv  Scaled int64 to FP32 conversion, three stages
// ===========================================================================

// The result is the FP32 value nearest to value * 2^-scale, ties to even.
// The scale is needed only in the last stage, two cycles after the value.
module ppe_solver_convert (
  input  logic        clk,
  input  logic [63:0] value,
  input  logic [5:0]  scale,
  output logic [31:0] result
);

  // -------------------------------------------------------------------------
  // Stage 1: magnitude
  // -------------------------------------------------------------------------

  logic [63:0] magnitude_1;
  logic        negative_1;

  always_ff @(posedge clk) begin
    magnitude_1 <= value[63] ? 64'd0 - value : value;
    negative_1 <= value[63];
  end

  // -------------------------------------------------------------------------
  // Stage 2: normalization and round decision
  // -------------------------------------------------------------------------

  logic [5:0]  leading_zeros;
  logic [63:0] normalized;

  always_comb begin
    leading_zeros = 6'd63;
    for (int i = 0; i <= 63; i++) begin
      if (magnitude_1[i]) begin
        leading_zeros = 6'(63 - i);
      end
    end
  end

  assign normalized = magnitude_1 << leading_zeros;

  logic [22:0] fraction_2;
  logic        round_up_2;
  logic [5:0]  position_2;
  logic        zero_2;
  logic        negative_2;

  always_ff @(posedge clk) begin
    fraction_2 <= normalized[62:40];
    round_up_2 <= normalized[39] & ((normalized[38:0] != 39'd0) | normalized[40]);
    position_2 <= 6'd63 - leading_zeros;
    zero_2 <= !normalized[63];
    negative_2 <= negative_1;
  end

  // -------------------------------------------------------------------------
  // Stage 3: rounding, scale and packing
  // -------------------------------------------------------------------------

  // The biased exponent position - scale + 127 stays within 65 to 191, so
  // the result is always normal.
  logic [23:0] rounded;
  logic [7:0]  exponent;

  assign rounded = {1'b0, fraction_2} + {23'd0, round_up_2};
  assign exponent = 8'd127 + {2'b00, position_2} - {2'b00, scale} + {7'd0, rounded[23]};

  always_ff @(posedge clk) begin
    if (zero_2) begin
      result <= 32'd0;
    end else begin
      result <= {negative_2, exponent, rounded[22:0]};
    end
  end

endmodule
