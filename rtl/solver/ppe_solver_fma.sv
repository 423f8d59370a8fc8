// ===========================================================================
// ppe_solver_fma.sv  FP32 fused multiply-add with operand registers
// ===========================================================================

// Operands are taken in a cycle with load high. The result is a flop output
// six cycles later: the operand registers and five pipeline stages.
module ppe_solver_fma (
  input  logic        clk,
  input  logic        load,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_c,
  output logic [31:0] result
);

  // -------------------------------------------------------------------------
  // Operand registers: zero test and significand gating
  // -------------------------------------------------------------------------

  // Subnormal operands count as zero. The significand is cleared before it
  // is registered, because the exponent test and its fanout to every partial
  // product leave too little of stage 1 for the multiplier.
  logic        sign_a;
  logic        sign_b;
  logic        sign_c;
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic [7:0]  exponent_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;

  always_ff @(posedge clk) begin
    if (load) begin
      sign_a <= operand_a[31];
      sign_b <= operand_b[31];
      sign_c <= operand_c[31];
      exponent_a <= operand_a[30:23];
      exponent_b <= operand_b[30:23];
      exponent_c <= operand_c[30:23];
      mantissa_a <= (operand_a[30:23] == 8'd0) ? 24'd0 : {1'b1, operand_a[22:0]};
      mantissa_b <= (operand_b[30:23] == 8'd0) ? 24'd0 : {1'b1, operand_b[22:0]};
      mantissa_c <= (operand_c[30:23] == 8'd0) ? 24'd0 : {1'b1, operand_c[22:0]};
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: special cases, partial products, alignment amount
  // -------------------------------------------------------------------------

  logic zero_a;
  logic zero_b;
  logic zero_c;
  logic nan_a;
  logic nan_b;
  logic nan_c;
  logic infinite_a;
  logic infinite_b;
  logic infinite_c;
  logic sign_product;
  logic sign_addend;

  // Only a zero exponent clears the fraction, so the NaN and infinity tests
  // still read the operand's own fraction.
  assign zero_a = !mantissa_a[23];
  assign zero_b = !mantissa_b[23];
  assign zero_c = !mantissa_c[23];

  assign nan_a = (exponent_a == 8'hFF) && (mantissa_a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (mantissa_b[22:0] != 23'd0);
  assign nan_c = (exponent_c == 8'hFF) && (mantissa_c[22:0] != 23'd0);
  assign infinite_a = (exponent_a == 8'hFF) && (mantissa_a[22:0] == 23'd0);
  assign infinite_b = (exponent_b == 8'hFF) && (mantissa_b[22:0] == 23'd0);
  assign infinite_c = (exponent_c == 8'hFF) && (mantissa_c[22:0] == 23'd0);

  assign sign_product = sign_a ^ sign_b;
  assign sign_addend = sign_c;

  // Special results
  logic infinite_product;
  logic invalid;
  logic infinite;
  logic infinite_sign;

  assign infinite_product = infinite_a | infinite_b;
  assign invalid = nan_a | nan_b | nan_c
                 | (infinite_a & zero_b)
                 | (infinite_b & zero_a)
                 | (infinite_product & infinite_c & (sign_product != sign_addend));
  assign infinite = infinite_product | infinite_c;
  assign infinite_sign = infinite_product ? sign_product : sign_addend;

  // Partial products
  logic [29:0] product_0;
  logic [29:0] product_1;
  logic [29:0] product_2;
  logic [29:0] product_3;

  assign product_0 = mantissa_a * mantissa_b[5:0];
  assign product_1 = mantissa_a * mantissa_b[11:6];
  assign product_2 = mantissa_a * mantissa_b[17:12];
  assign product_3 = mantissa_a * mantissa_b[23:18];

  // Alignment amount. The window holds the product at bits [48:1] and the
  // addend at bits [74:51] before its right shift, and bit 0 collects every
  // addend bit shifted below it.
  logic signed [10:0] shift_signed;
  logic               product_zero;
  logic               addend_leads;
  logic [6:0]         shift;
  logic signed [10:0] exponent_bias;
  logic [4:0]         trailing_zeros;

  assign shift_signed = $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b})
                      - $signed({3'b000, exponent_c}) - 11'sd100;
  assign product_zero = zero_a | zero_b;
  assign addend_leads = !zero_c && (product_zero || shift_signed < 0);

  always_comb begin
    if (addend_leads) begin
      shift = 7'd0;
    end else if (shift_signed > 11'sd75) begin
      shift = 7'd75;
    end else begin
      shift = shift_signed[6:0];
    end
  end

  // Biased exponent of window bit 74
  assign exponent_bias = addend_leads ? $signed({3'b000, exponent_c})
                                      : $signed({3'b000, exponent_a}) + $signed({3'b000, exponent_b}) - 11'sd100;

  always_comb begin
    trailing_zeros = 5'd23;
    for (int i = 22; i >= 0; i--) begin
      if (mantissa_c[i]) begin
        trailing_zeros = 5'(i);
      end
    end
  end

  logic [29:0]        product_0_1;
  logic [29:0]        product_1_1;
  logic [29:0]        product_2_1;
  logic [29:0]        product_3_1;
  logic [23:0]        mantissa_c_1;
  logic [6:0]         shift_1;
  logic               shifted_out_1;
  logic               subtract_1;
  logic               sign_product_1;
  logic               sign_addend_1;
  logic signed [10:0] exponent_1;
  logic               invalid_1;
  logic               infinite_1;
  logic               infinite_sign_1;

  always_ff @(posedge clk) begin
    product_0_1 <= product_0;
    product_1_1 <= product_1;
    product_2_1 <= product_2;
    product_3_1 <= product_3;
    mantissa_c_1 <= mantissa_c;
    shift_1 <= shift;
    shifted_out_1 <= !zero_c && ({1'b0, shift} > 8'd51 + {3'b000, trailing_zeros});
    subtract_1 <= sign_product ^ sign_addend;
    sign_product_1 <= sign_product;
    sign_addend_1 <= sign_addend;
    exponent_1 <= exponent_bias;
    invalid_1 <= invalid;
    infinite_1 <= infinite;
    infinite_sign_1 <= infinite_sign;
  end

  // -------------------------------------------------------------------------
  // Stage 2: product sum and addend alignment
  // -------------------------------------------------------------------------

  // Two carry-save steps ahead of one carry-propagate adder
  logic [47:0] row_0;
  logic [47:0] row_1;
  logic [47:0] row_2;
  logic [47:0] row_3;
  logic [47:0] first_sum;
  logic [47:0] first_carry;
  logic [47:0] save_sum;
  logic [47:0] save_carry;
  logic [47:0] product;
  logic [74:0] aligned;

  assign row_0 = {18'd0, product_0_1};
  assign row_1 = {12'd0, product_1_1, 6'd0};
  assign row_2 = {6'd0, product_2_1, 12'd0};
  assign row_3 = {product_3_1, 18'd0};
  assign first_sum = row_0 ^ row_1 ^ row_2;
  assign first_carry = {(row_0[46:0] & row_1[46:0]) | (row_0[46:0] & row_2[46:0]) | (row_1[46:0] & row_2[46:0]), 1'b0};
  assign save_sum = first_sum ^ first_carry ^ row_3;
  assign save_carry = {(first_sum[46:0] & first_carry[46:0]) | (first_sum[46:0] & row_3[46:0])
                       | (first_carry[46:0] & row_3[46:0]), 1'b0};
  assign product = save_sum + save_carry;
  assign aligned = {mantissa_c_1, 51'd0} >> shift_1;

  logic [47:0]        product_2q;
  logic [74:0]        addend_2;
  logic               subtract_2;
  logic               sign_product_2;
  logic               sign_addend_2;
  logic signed [10:0] exponent_2;
  logic               invalid_2;
  logic               infinite_2;
  logic               infinite_sign_2;

  always_ff @(posedge clk) begin
    product_2q <= product;
    addend_2 <= {aligned[74:1], aligned[0] | shifted_out_1};
    subtract_2 <= subtract_1;
    sign_product_2 <= sign_product_1;
    sign_addend_2 <= sign_addend_1;
    exponent_2 <= exponent_1;
    invalid_2 <= invalid_1;
    infinite_2 <= infinite_1;
    infinite_sign_2 <= infinite_sign_1;
  end

  // -------------------------------------------------------------------------
  // Stage 3: magnitude and sign of the sum
  // -------------------------------------------------------------------------

  logic [74:0] product_window;
  logic [74:0] sum;
  logic [75:0] difference;
  logic [74:0] reverse_difference;
  logic [74:0] magnitude;
  logic        sign;

  assign product_window = {26'd0, product_2q, 1'b0};
  assign sum = product_window + addend_2;
  assign difference = {1'b0, product_window} - {1'b0, addend_2};
  assign reverse_difference = addend_2 - product_window;

  always_comb begin
    if (!subtract_2) begin
      magnitude = sum;
      sign = sign_product_2;
    end else if (difference[75]) begin
      magnitude = reverse_difference;
      sign = sign_addend_2;
    end else begin
      magnitude = difference[74:0];
      sign = sign_product_2;
    end
  end

  logic [74:0]        magnitude_3;
  logic               sign_3;
  logic signed [10:0] exponent_3;
  logic               invalid_3;
  logic               infinite_3;
  logic               infinite_sign_3;

  always_ff @(posedge clk) begin
    magnitude_3 <= magnitude;
    sign_3 <= sign;
    exponent_3 <= exponent_2;
    invalid_3 <= invalid_2;
    infinite_3 <= infinite_2;
    infinite_sign_3 <= infinite_sign_2;
  end

  // -------------------------------------------------------------------------
  // Stage 4: leading-zero count and normalization
  // -------------------------------------------------------------------------

  logic [6:0]         leading_zeros;
  logic [74:0]        normalized;
  logic signed [10:0] exponent_normalized;

  always_comb begin
    leading_zeros = 7'd74;
    for (int i = 0; i <= 74; i++) begin
      if (magnitude_3[i]) begin
        leading_zeros = 7'(74 - i);
      end
    end
  end

  assign normalized = magnitude_3 << leading_zeros;
  assign exponent_normalized = exponent_3 - $signed({4'b0000, leading_zeros});

  // A zero magnitude is the only one left without a leading one
  logic [22:0]  fraction_4;
  logic         guard_4;
  logic         sticky_4;
  logic         exact_zero_4;
  logic         sign_4;
  logic [7:0]   exponent_4;
  logic         exponent_high_4;
  logic         exponent_top_4;
  logic         exponent_low_4;
  logic         exponent_floor_4;
  logic         invalid_4;
  logic         infinite_4;
  logic         infinite_sign_4;

  always_ff @(posedge clk) begin
    fraction_4 <= normalized[73:51];
    guard_4 <= normalized[50];
    sticky_4 <= normalized[49:0] != 50'd0;
    exact_zero_4 <= !normalized[74];
    sign_4 <= sign_3;
    exponent_4 <= exponent_normalized[7:0];
    exponent_high_4 <= exponent_normalized >= 11'sd255;
    exponent_top_4 <= exponent_normalized == 11'sd254;
    exponent_low_4 <= exponent_normalized < 11'sd0;
    exponent_floor_4 <= exponent_normalized == 11'sd0;
    invalid_4 <= invalid_3;
    infinite_4 <= infinite_3;
    infinite_sign_4 <= infinite_sign_3;
  end

  // -------------------------------------------------------------------------
  // Stage 5: rounding to nearest even and packing
  // -------------------------------------------------------------------------

  // A carry out of the fraction leaves it zero and raises the exponent
  logic        round_up;
  logic [23:0] rounded;
  logic        carry;
  logic        overflow;
  logic        underflow;
  logic [31:0] packed_result;

  assign round_up = guard_4 & (sticky_4 | fraction_4[0]);
  assign rounded = {1'b0, fraction_4} + {23'd0, round_up};
  assign carry = rounded[23];
  assign overflow = exponent_high_4 | (exponent_top_4 & carry);
  assign underflow = exponent_low_4 | (exponent_floor_4 & !carry);

  always_comb begin
    if (invalid_4) begin
      packed_result = 32'h7FC0_0000;
    end else if (infinite_4) begin
      packed_result = {infinite_sign_4, 8'hFF, 23'd0};
    end else if (exact_zero_4 || underflow) begin
      packed_result = 32'd0;
    end else if (overflow) begin
      packed_result = {sign_4, 8'hFF, 23'd0};
    end else begin
      packed_result = {sign_4, exponent_4 + {7'd0, carry}, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
