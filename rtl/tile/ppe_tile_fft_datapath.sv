// ===========================================================================
// ppe_tile_fft_datapath.sv  FFT pipeline, rotations, Kerr term and loads
// ===========================================================================

module ppe_tile_fft_datapath
  import ppe_tile_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  butterfly_t   issue,
  input  logic [63:0]  bank0_read_data,
  input  logic [63:0]  bank1_read_data,
  input  logic [31:0]  step_coeff,
  input  logic [2:0]   column,
  input  logic         beat_valid,
  input  logic [5:0]   beat_index,
  input  logic [175:0] beat_data,
  input  logic         error_pass,
  output logic         bank0_write_enable,
  output logic [6:0]   bank0_write_address,
  output logic [63:0]  bank0_write_data,
  output logic         bank1_write_enable,
  output logic [6:0]   bank1_write_address,
  output logic [63:0]  bank1_write_data,
  output logic         column_write_enable,
  output logic [1:0]   column_write_bank,
  output logic [7:0]   column_write_address,
  output logic [63:0]  column_write_data,
  output logic         busy
);

  localparam int DEPTH = 15;

  localparam logic [1:0] MODE_ROTATE = 2'd0;
  localparam logic [1:0] MODE_POWER  = 2'd1;
  localparam logic [1:0] MODE_SCALE  = 2'd2;

  // ---------------------------------------------------------------------------
  // Descriptor pipeline
  // ---------------------------------------------------------------------------

  // Entry k holds the butterfly whose first read was k cycles ago
  butterfly_t [DEPTH:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= DEPTH; k++) begin
        stage[k] <= '0;
      end
    end else begin
      stage[1] <= issue;
      for (int k = 2; k <= DEPTH; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  function automatic logic rotating(input butterfly_t butterfly);
    return butterfly.valid && (butterfly.kind != KIND_KERR);
  endfunction

  function automatic logic kind_is(input butterfly_t butterfly, input logic [1:0] kind);
    return butterfly.valid && (butterfly.kind == kind);
  endfunction

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------

  logic        operand_even_bank;
  logic [63:0] even_sum;
  logic [63:0] even_difference;
  logic [63:0] odd_result;
  logic        odd_plus_j;
  logic [1:0]  unit_operand;
  logic [1:0]  unit_mode;
  logic        unit_inverse;

  assign operand_even_bank = stage[1].valid ? even_bank(stage[1]) : even_bank(stage[2]);

  // Forward: operand 1 takes t1 - j t3 and operand 3 takes t1 + j t3
  assign odd_plus_j = unit_operand[1] ^ unit_inverse;

  ppe_tile_butterfly u_butterfly (
    .clk             (clk),
    .bank0_data      (bank0_read_data),
    .bank1_data      (bank1_read_data),
    .capture_first   (stage[1].valid),
    .capture_second  (stage[2].valid),
    .capture_sums    (stage[3].valid),
    .even_bank       (operand_even_bank),
    .odd_plus_j      (odd_plus_j),
    .even_sum        (even_sum),
    .even_difference (even_difference),
    .odd_result      (odd_result)
  );

  // ---------------------------------------------------------------------------
  // Unit operand schedule
  // ---------------------------------------------------------------------------

  // Rotation stages feed operands 1 and 3 to the unit, stage 3 also operand 0.
  // The Kerr stage feeds all four twice, first for the power, then to scale.
  always_comb begin
    unit_operand = 2'd0;
    unit_mode    = MODE_ROTATE;
    unit_inverse = 1'b0;
    if (rotating(stage[4])) begin
      unit_operand = 2'd1;
      unit_inverse = (stage[4].pass == PASS_KERR);
    end else if (rotating(stage[5])) begin
      unit_operand = 2'd3;
      unit_inverse = (stage[5].pass == PASS_KERR);
    end else if (kind_is(stage[6], KIND_DISPERSION)) begin
      unit_operand = 2'd0;
    end else if (kind_is(stage[4], KIND_KERR) || kind_is(stage[5], KIND_KERR) ||
                 kind_is(stage[6], KIND_KERR) || kind_is(stage[7], KIND_KERR)) begin
      unit_mode    = MODE_POWER;
      unit_inverse = 1'b1;
      unit_operand = kind_is(stage[5], KIND_KERR) ? 2'd1 :
                     kind_is(stage[6], KIND_KERR) ? 2'd2 :
                     kind_is(stage[7], KIND_KERR) ? 2'd3 : 2'd0;
    end else if (kind_is(stage[8], KIND_KERR) || kind_is(stage[9], KIND_KERR) ||
                 kind_is(stage[10], KIND_KERR) || kind_is(stage[11], KIND_KERR)) begin
      unit_mode    = MODE_SCALE;
      unit_inverse = 1'b1;
      unit_operand = kind_is(stage[9], KIND_KERR) ? 2'd1 :
                     kind_is(stage[10], KIND_KERR) ? 2'd2 :
                     kind_is(stage[11], KIND_KERR) ? 2'd3 : 2'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Rotation exponents
  // ---------------------------------------------------------------------------

  logic [1:0] phase_operand;
  logic       phase_negate;
  logic [9:0] phase_unit_exponent;
  logic [9:0] phase_half_exponent;
  logic [9:0] unit_exponent;
  logic [9:0] half_exponent;

  // Exponents are registered one cycle ahead of the operand they rotate
  always_comb begin
    phase_operand = 2'd0;
    phase_negate  = 1'b0;
    if (rotating(stage[3])) begin
      phase_operand = 2'd1;
      phase_negate  = (stage[3].pass == PASS_COLUMN);
    end else if (rotating(stage[4])) begin
      phase_operand = 2'd3;
      phase_negate  = (stage[4].pass == PASS_COLUMN);
    end else begin
      phase_negate  = (stage[5].pass == PASS_COLUMN);
    end
  end

  logic phase_clear;
  logic phase_advance;

  always_comb begin
    phase_clear   = kind_is(stage[2], KIND_DISPERSION) && (stage[2].index == 6'd0);
    phase_advance = kind_is(stage[5], KIND_DISPERSION);
  end

  ppe_tile_dispersion u_dispersion (
    .clk           (clk),
    .step_coeff    (step_coeff),
    .clear         (phase_clear),
    .advance       (phase_advance),
    .unit_operand  (phase_operand),
    .negate        (phase_negate),
    .unit_exponent (phase_unit_exponent),
    .half_exponent (phase_half_exponent)
  );

  always_ff @(posedge clk) begin
    if (kind_is(stage[3], KIND_TWIDDLE)) begin
      unit_exponent <= twiddle_exponent(stage[3], 2'd1);
      half_exponent <= twiddle_exponent(stage[3], 2'd2);
    end else if (kind_is(stage[3], KIND_DISPERSION)) begin
      unit_exponent <= phase_unit_exponent;
      half_exponent <= phase_half_exponent;
    end else if (kind_is(stage[4], KIND_TWIDDLE)) begin
      unit_exponent <= twiddle_exponent(stage[4], 2'd3);
    end else if (kind_is(stage[4], KIND_DISPERSION) || kind_is(stage[5], KIND_DISPERSION)) begin
      unit_exponent <= phase_unit_exponent;
    end else begin
      unit_exponent <= 10'd0;
    end
  end

  logic signed [16:0] unit_table_cos;
  logic signed [16:0] unit_table_sin;
  logic signed [16:0] half_table_cos;
  logic signed [16:0] half_table_sin;

  ppe_tile_twiddle u_unit_twiddle (
    .exponent (unit_exponent),
    .cosine   (unit_table_cos),
    .sine     (unit_table_sin)
  );

  ppe_tile_twiddle u_half_twiddle (
    .exponent (half_exponent),
    .cosine   (half_table_cos),
    .sine     (half_table_sin)
  );

  // ---------------------------------------------------------------------------
  // Full unit: both polarizations of one sample a cycle
  // ---------------------------------------------------------------------------

  logic [63:0]        unit_sample;
  logic signed [16:0] x_cos;
  logic signed [16:0] x_sin;
  logic signed [16:0] y_cos;
  logic signed [16:0] y_sin;
  logic [1:0]         unit_mode_input;
  logic [1:0]         unit_mode_product;
  logic [1:0]         unit_mode_sum;
  logic [63:0]        unit_selected;
  logic [63:0]        unit_result;

  always_comb begin
    case (unit_operand)
      2'd0:    unit_selected = even_sum;
      2'd2:    unit_selected = even_difference;
      default: unit_selected = odd_result;
    endcase
  end

  // Multiplier inputs by mode
  // Power mode: with cosine b and sine a the imaginary part is a^2 + b^2.
  // Scale mode takes the operand's power from the result register, where it
  // arrives in the cycle that the operand is selected again.
  always_ff @(posedge clk) begin
    unit_sample <= unit_selected;
    case (unit_mode)
      MODE_POWER: begin
        x_cos <= 17'(signed'(unit_selected[31:16]));
        x_sin <= 17'(signed'(unit_selected[15:0]));
        y_cos <= 17'(signed'(unit_selected[63:48]));
        y_sin <= 17'(signed'(unit_selected[47:32]));
      end
      MODE_SCALE: begin
        x_cos <= signed'(unit_result[16:0]);
        x_sin <= 17'sd0;
        y_cos <= signed'(unit_result[16:0]);
        y_sin <= 17'sd0;
      end
      default: begin
        x_cos <= unit_table_cos;
        x_sin <= unit_table_sin;
        y_cos <= unit_table_cos;
        y_sin <= unit_table_sin;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    unit_mode_input   <= unit_mode;
    unit_mode_product <= unit_mode_input;
    unit_mode_sum     <= unit_mode_product;
  end

  logic signed [34:0] x_real;
  logic signed [34:0] x_imag;
  logic signed [34:0] y_real;
  logic signed [34:0] y_imag;

  ppe_tile_complex_multiplier u_unit_x (
    .clk      (clk),
    .real_in  (signed'(unit_sample[15:0])),
    .imag_in  (signed'(unit_sample[31:16])),
    .cosine   (x_cos),
    .sine     (x_sin),
    .real_out (x_real),
    .imag_out (x_imag)
  );

  ppe_tile_complex_multiplier u_unit_y (
    .clk      (clk),
    .real_in  (signed'(unit_sample[47:32])),
    .imag_in  (signed'(unit_sample[63:48])),
    .cosine   (y_cos),
    .sine     (y_sin),
    .real_out (y_real),
    .imag_out (y_imag)
  );

  // Final sums
  // Real parts keep the bits from the scale rounding point up. The power
  // adds both imaginary parts, so they are kept whole.
  logic signed [26:0] x_real_sum;
  logic signed [34:0] x_imag_sum;
  logic signed [26:0] y_real_sum;
  logic signed [34:0] y_imag_sum;

  always_ff @(posedge clk) begin
    x_real_sum <= x_real[34:8];
    x_imag_sum <= x_imag;
    y_real_sum <= y_real[34:8];
    y_imag_sum <= y_imag;
  end

  // Rounding by 15 bits of a sum that is already shifted down by 14
  function automatic logic [15:0] round_rotation(input logic signed [20:0] value);
    logic signed [21:0] rounded;
    rounded = (22'(value) + 22'sd1) >>> 1;
    if (rounded > 22'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -22'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Rounding by 9 bits of a sum that is already shifted down by 8
  function automatic logic [15:0] round_scale(input logic signed [26:0] value);
    logic signed [27:0] rounded;
    rounded = (28'(value) + 28'sd1) >>> 1;
    if (rounded > 28'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -28'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Kerr power rounded to 16 bits, limited to 65535
  logic [35:0] power_sum;
  logic [19:0] power_rounded;
  logic [16:0] power_limited;

  assign power_sum     = 36'(x_imag_sum) + 36'(y_imag_sum);
  assign power_rounded = 20'((power_sum + 36'd32768) >> 16);
  assign power_limited = (power_rounded > 20'd65535) ? 17'd65535 : 17'(power_rounded);

  // Scale and rotation round the same sums at different points, so each
  // sum is aligned first and one rounder serves both modes
  logic signed [26:0] x_real_aligned;
  logic signed [26:0] x_imag_aligned;
  logic signed [26:0] y_real_aligned;
  logic signed [26:0] y_imag_aligned;

  always_comb begin
    if (unit_mode_sum == MODE_SCALE) begin
      x_real_aligned = x_real_sum;
      x_imag_aligned = x_imag_sum[34:8];
      y_real_aligned = y_real_sum;
      y_imag_aligned = y_imag_sum[34:8];
    end else begin
      x_real_aligned = 27'(signed'(x_real_sum[26:6]));
      x_imag_aligned = 27'(signed'(x_imag_sum[34:14]));
      y_real_aligned = 27'(signed'(y_real_sum[26:6]));
      y_imag_aligned = 27'(signed'(y_imag_sum[34:14]));
    end
  end

  always_ff @(posedge clk) begin
    if (unit_mode_sum == MODE_POWER) begin
      unit_result <= {47'd0, power_limited};
    end else begin
      unit_result <= {round_scale(y_imag_aligned), round_scale(y_real_aligned),
                      round_scale(x_imag_aligned), round_scale(x_real_aligned)};
    end
  end

  // ---------------------------------------------------------------------------
  // Half unit: operand 2, one polarization a cycle
  // ---------------------------------------------------------------------------

  logic signed [15:0] half_real;
  logic signed [15:0] half_imag;
  logic signed [16:0] half_cos;
  logic signed [16:0] half_sin;
  logic signed [34:0] half_real_product;
  logic signed [34:0] half_imag_product;
  logic [31:0]        half_x;
  logic [31:0]        half_y;

  always_ff @(posedge clk) begin
    if (rotating(stage[4])) begin
      half_real <= signed'(even_difference[15:0]);
      half_imag <= signed'(even_difference[31:16]);
      half_cos  <= half_table_cos;
      half_sin  <= half_table_sin;
    end else begin
      half_real <= signed'(even_difference[47:32]);
      half_imag <= signed'(even_difference[63:48]);
    end
  end

  ppe_tile_complex_multiplier u_half (
    .clk      (clk),
    .real_in  (half_real),
    .imag_in  (half_imag),
    .cosine   (half_cos),
    .sine     (half_sin),
    .real_out (half_real_product),
    .imag_out (half_imag_product)
  );

  logic signed [20:0] half_real_sum;
  logic signed [20:0] half_imag_sum;

  always_ff @(posedge clk) begin
    half_real_sum <= half_real_product[34:14];
    half_imag_sum <= half_imag_product[34:14];
  end

  always_ff @(posedge clk) begin
    if (rotating(stage[7])) begin
      half_x <= {round_rotation(half_imag_sum), round_rotation(half_real_sum)};
    end
    if (rotating(stage[8])) begin
      half_y <= {round_rotation(half_imag_sum), round_rotation(half_real_sum)};
    end
  end

  // ---------------------------------------------------------------------------
  // Operand 0 bypass in the twiddle stages
  // ---------------------------------------------------------------------------

  logic [63:0] bypass_first;
  logic [63:0] bypass_second;
  logic [63:0] bypass_third;

  always_ff @(posedge clk) begin
    bypass_first  <= even_sum;
    bypass_second <= bypass_first;
    bypass_third  <= bypass_second;
  end

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  logic        even_write;
  logic        odd_write;
  butterfly_t  even_owner;
  butterfly_t  odd_owner;
  logic [1:0]  even_operand;
  logic [1:0]  odd_operand;
  logic [63:0] even_data;
  logic [63:0] odd_data;
  logic [7:0]  even_word;
  logic [7:0]  odd_word;
  logic        even_parity;
  logic        odd_parity;
  logic        even_to_bank0;
  logic        even_to_bank1;

  function automatic logic written(input butterfly_t butterfly);
    return butterfly.valid && (butterfly.pass != PASS_COLUMN || butterfly.stage != 2'd3);
  endfunction

  always_comb begin
    even_write   = 1'b0;
    odd_write    = 1'b0;
    even_owner   = stage[8];
    odd_owner    = stage[8];
    even_operand = 2'd0;
    odd_operand  = 2'd1;
    even_data    = unit_result;
    odd_data     = unit_result;
    if (kind_is(stage[8], KIND_TWIDDLE)) begin
      even_write = 1'b1;
      odd_write  = 1'b1;
      even_data  = bypass_third;
    end else if (kind_is(stage[9], KIND_TWIDDLE)) begin
      even_write   = 1'b1;
      odd_write    = 1'b1;
      even_owner   = stage[9];
      odd_owner    = stage[9];
      even_operand = 2'd2;
      odd_operand  = 2'd3;
      even_data    = {half_y, half_x};
    end else if (kind_is(stage[8], KIND_DISPERSION)) begin
      odd_write = written(stage[8]);
    end else if (kind_is(stage[9], KIND_DISPERSION)) begin
      even_write   = written(stage[9]);
      odd_write    = written(stage[9]);
      even_owner   = stage[9];
      odd_owner    = stage[9];
      even_operand = 2'd2;
      odd_operand  = 2'd3;
      even_data    = {half_y, half_x};
    end else if (kind_is(stage[10], KIND_DISPERSION)) begin
      even_write   = written(stage[10]);
      even_owner   = stage[10];
    end else if (kind_is(stage[12], KIND_KERR)) begin
      even_write   = 1'b1;
      even_owner   = stage[12];
    end else if (kind_is(stage[13], KIND_KERR)) begin
      odd_write    = 1'b1;
      odd_owner    = stage[13];
    end else if (kind_is(stage[14], KIND_KERR)) begin
      even_write   = 1'b1;
      even_owner   = stage[14];
      even_operand = 2'd2;
    end else if (kind_is(stage[15], KIND_KERR)) begin
      odd_write    = 1'b1;
      odd_owner    = stage[15];
      odd_operand  = 2'd3;
    end
  end

  assign even_word   = storage(even_owner, even_operand);
  assign odd_word    = storage(odd_owner, odd_operand);
  assign even_parity   = digit_parity(even_word);
  assign odd_parity    = digit_parity(odd_word);
  assign even_to_bank0 = even_write && !even_parity;
  assign even_to_bank1 = even_write && even_parity;

  // ---------------------------------------------------------------------------
  // Block loads
  // ---------------------------------------------------------------------------

  logic         load_first;
  logic         load_second;
  logic [5:0]   load_index;
  logic [87:0]  load_hold;
  logic [63:0]  load_even;
  logic [63:0]  load_odd;
  logic         load_phase;
  logic [63:0]  format_even;
  logic [63:0]  format_odd;

  // Symbols 0 and 1 are written in the cycle after the beat, 2 and 3 one later
  ppe_tile_load_format u_format_even (
    .symbol     (load_first ? load_hold[43:0] : beat_data[43:0]),
    .error_pass (error_pass),
    .sample     (format_even)
  );

  ppe_tile_load_format u_format_odd (
    .symbol     (load_first ? load_hold[87:44] : beat_data[87:44]),
    .error_pass (error_pass),
    .sample     (format_odd)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_first  <= 1'b0;
      load_second <= 1'b0;
    end else begin
      load_first  <= beat_valid;
      load_second <= load_first;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      load_index <= beat_index;
      load_hold  <= beat_data[175:88];
    end
    if (beat_valid || load_first) begin
      load_even  <= format_even;
      load_odd   <= format_odd;
      load_phase <= load_first;
    end
  end

  logic load_even_bank;

  assign load_even_bank = digit_parity({load_index, 2'b00});

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------

  always_comb begin
    if (load_first || load_second) begin
      bank0_write_enable  = 1'b1;
      bank1_write_enable  = 1'b1;
      bank0_write_address = {load_index, load_phase};
      bank1_write_address = {load_index, load_phase};
      bank0_write_data    = load_even_bank ? load_odd : load_even;
      bank1_write_data    = load_even_bank ? load_even : load_odd;
    end else begin
      bank0_write_enable  = even_to_bank0 || (odd_write && !odd_parity);
      bank1_write_enable  = even_to_bank1 || (odd_write && odd_parity);
      bank0_write_address = even_to_bank0 ? even_word[7:1] : odd_word[7:1];
      bank1_write_address = even_to_bank1 ? even_word[7:1] : odd_word[7:1];
      bank0_write_data    = even_to_bank0 ? even_data : odd_data;
      bank1_write_data    = even_to_bank1 ? even_data : odd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Column output
  // ---------------------------------------------------------------------------

  function automatic logic column_event(input butterfly_t butterfly, input logic odd);
    return kind_is(butterfly, KIND_DISPERSION) && (butterfly.pass == PASS_COLUMN) &&
           (butterfly.index[0] == odd);
  endfunction

  logic [4:0] word_base;
  logic       even_first;
  logic       even_second;
  logic       even_third;
  logic       odd_first;
  logic       odd_second;
  logic       odd_third;
  logic       odd_fourth;

  always_comb begin
    even_first  = column_event(stage[8], 1'b0);
    even_second = column_event(stage[9], 1'b0);
    even_third  = column_event(stage[10], 1'b0);
    odd_first   = column_event(stage[8], 1'b1);
    odd_second  = column_event(stage[9], 1'b1);
    odd_third   = column_event(stage[10], 1'b1);
    odd_fourth  = column_event(stage[11], 1'b1);
  end

  always_comb begin
    if (odd_first) begin
      word_base = stage[8].index[5:1];
    end else if (odd_second) begin
      word_base = stage[9].index[5:1];
    end else if (odd_third) begin
      word_base = stage[10].index[5:1];
    end else begin
      word_base = stage[11].index[5:1];
    end
  end

  ppe_tile_column_packer u_column_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .unit_sample   (unit_result),
    .half_sample   ({half_y, half_x}),
    .even_first    (even_first),
    .even_second   (even_second),
    .even_third    (even_third),
    .odd_first     (odd_first),
    .odd_second    (odd_second),
    .odd_third     (odd_third),
    .odd_fourth    (odd_fourth),
    .word_base     (word_base),
    .column        (column),
    .write_enable  (column_write_enable),
    .write_bank    (column_write_bank),
    .write_address (column_write_address),
    .write_data    (column_write_data)
  );

  // ---------------------------------------------------------------------------
  // Activity
  // ---------------------------------------------------------------------------

  always_comb begin
    busy = load_first || load_second || column_write_enable;
    for (int k = 1; k <= DEPTH; k++) begin
      busy = busy || stage[k].valid;
    end
  end

endmodule
