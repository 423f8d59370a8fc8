// ===========================================================================
// ppe_tile_load_format.sv  Tap symbol to FFT input sample
// ===========================================================================

module ppe_tile_load_format (
  input  logic [43:0] symbol,
  input  logic        error_pass,
  output logic [63:0] sample
);

  // Field p holds polarization p: rx_i, rx_q, dec_i, dec_q
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        logic signed [7:0] received;
        logic        [2:0] code;
        logic signed [4:0] level;
        logic signed [9:0] error;
        received = signed'(symbol[22*p + 8*q +: 8]);
        code     = symbol[22*p + 16 + 3*q +: 3];
        level    = signed'({1'b0, code, 1'b0}) - 5'sd7;
        error    = 10'(received) - 10'(level) * 10'sd8;
        if (error_pass) begin
          sample[32*p + 16*q +: 16] = 16'(error) << 6;
        end else begin
          sample[32*p + 16*q +: 16] = 16'(level) << 9;
        end
      end
    end
  end

endmodule
