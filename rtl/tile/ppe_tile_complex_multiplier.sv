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

  assign cosine_low  = signed'({1'b0, cosine[7:0]});
  assign cosine_high = cosine[16:8];
  assign sine_low    = signed'({1'b0, sine[7:0]});
  assign sine_high   = sine[16:8];

  // First stage: low and high halves of both parts
  // Each half is one sum of two products, so it takes a single tree and
  // a single carry adder before its register.
  logic signed [25:0] real_low;
  logic signed [25:0] imag_low;
  logic signed [25:0] real_high;
  logic signed [25:0] imag_high;

  always_ff @(posedge clk) begin
    real_low  <= 26'(real_in) * 26'(cosine_low) - 26'(imag_in) * 26'(sine_low);
    imag_low  <= 26'(real_in) * 26'(sine_low) + 26'(imag_in) * 26'(cosine_low);
    real_high <= 26'(real_in) * 26'(cosine_high) - 26'(imag_in) * 26'(sine_high);
    imag_high <= 26'(real_in) * 26'(sine_high) + 26'(imag_in) * 26'(cosine_high);
  end

  // Second stage: recombine
  assign real_out = (35'(real_high) <<< 8) + 35'(real_low);
  assign imag_out = (35'(imag_high) <<< 8) + 35'(imag_low);

endmodule
