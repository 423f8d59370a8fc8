// ===========================================================================
// ppe_tile_error_lane.sv  Error correlation lane: 16x8 products
// ===========================================================================

module ppe_tile_error_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        copy,
  input  logic [63:0] local_word,
  input  logic        capture,
  input  logic [63:0] error_word,
  input  logic        op_valid,
  input  logic [1:0]  op_part,
  input  logic        op_first_word,
  output logic [33:0] sum
);

  logic [63:0]        column_word;
  logic [63:0]        error_bin;
  logic [15:0]        column_pair;
  logic [31:0]        error_pair;
  logic               pair_valid;
  logic               pair_clear;
  logic signed [24:0] product_sum;
  logic               sum_valid;
  logic               sum_clear;
  logic signed [33:0] accumulator;

  // Column word of the word period and error bin from the FFT banks
  always_ff @(posedge clk) begin
    if (copy) begin
      column_word <= local_word;
    end
    if (capture) begin
      error_bin <= error_word;
    end
  end

  // One polarization of one bin a cycle: part is {bin, polarization}.
  // The pair is registered before the multiply.
  always_ff @(posedge clk) begin
    column_pair <= column_word[32*op_part[1] + 16*op_part[0] +: 16];
    error_pair  <= error_bin[32*op_part[0] +: 32];
    pair_clear  <= op_first_word && (op_part == 2'd0);
  end

  always_ff @(posedge clk) begin
    product_sum <= 25'(signed'(column_pair[7:0]))  * 25'(signed'(error_pair[15:0])) +
                   25'(signed'(column_pair[15:8])) * 25'(signed'(error_pair[31:16]));
    sum_clear   <= pair_clear;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      pair_valid <= op_valid;
      sum_valid  <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_clear) begin
        accumulator <= 34'(product_sum);
      end else begin
        accumulator <= accumulator + 34'(product_sum);
      end
    end
  end

  assign sum = accumulator;

endmodule
