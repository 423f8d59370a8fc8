// ===========================================================================
// ppe_tile_complex_multiplier.sv  Exact complex product over two stages
// ===========================================================================

module ppe_tile_complex_multiplier (
  input  logic               clk,
  input  logic signed [15:0] real_in,
  input  logic signed [15:0] imag_in,
  input  logic signed [16:0] cosine,
  input  logic signed [16:0] sine,
  output logic signed [34:0] real_out,
  output logic signed [34:0] imag_out
);

  // Split of the second operand, low byte unsigned
  logic signed [8:0] cosine_low;
  logic signed [8:0] cosine_high;
  logic signed [8:0] sine_low;
  logic signed [8:0] sine_high;

  logic signed [23:0] real_cosine_low;
  logic signed [23:0] imag_sine_low;
  logic signed [23:0] real_sine_low;
  logic signed [23:0] imag_cosine_low;
  logic signed [24:0] real_cosine_high;
  logic signed [24:0] imag_sine_high;
  logic signed [24:0] real_sine_high;
  logic signed [24:0] imag_cosine_high;

  assign cosine_low  = signed'({1'b0, cosine[7:0]});
  assign cosine_high = cosine[16:8];
  assign sine_low    = signed'({1'b0, sine[7:0]});
  assign sine_high   = sine[16:8];

  // First stage: the eight partial products, each registered alone
  always_ff @(posedge clk) begin
    real_cosine_low  <= 24'(real_in) * 24'(cosine_low);
    imag_sine_low    <= 24'(imag_in) * 24'(sine_low);
    real_sine_low    <= 24'(real_in) * 24'(sine_low);
    imag_cosine_low  <= 24'(imag_in) * 24'(cosine_low);
    real_cosine_high <= 25'(real_in) * 25'(cosine_high);
    imag_sine_high   <= 25'(imag_in) * 25'(sine_high);
    real_sine_high   <= 25'(real_in) * 25'(sine_high);
    imag_cosine_high <= 25'(imag_in) * 25'(cosine_high);
  end

  // Second stage: recombine
  assign real_out = ((35'(real_cosine_high) - 35'(imag_sine_high)) <<< 8) +
                    35'(real_cosine_low) - 35'(imag_sine_low);
  assign imag_out = ((35'(real_sine_high) + 35'(imag_cosine_high)) <<< 8) +
                    35'(real_sine_low) + 35'(imag_cosine_low);

endmodule
