// ===========================================================================
// ppe_tile_mac_lane.sv  Gram lane: four 8x8 products into column sums
// ===========================================================================

module ppe_tile_mac_lane #(
  parameter int COLUMNS   = 2,
  parameter int SLOT_BITS = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    op_valid,
  input  logic [SLOT_BITS-1:0]    op_slot,
  input  logic                    op_first_word,
  input  logic [63:0]             local_word,
  input  logic [63:0]             broadcast_word,
  output logic [COLUMNS*26-1:0]   sums
);

  localparam int COLUMN_BITS = (COLUMNS > 1) ? $clog2(COLUMNS) : 1;

  logic [31:0]               local_bin;
  logic [31:0]               broadcast_bin;
  logic                      bin_valid;
  logic                      bin_clear;
  logic [COLUMN_BITS-1:0]    bin_column;
  logic signed [16:0]        x_product;
  logic signed [16:0]        y_product;
  logic                      product_valid;
  logic                      product_clear;
  logic [COLUMN_BITS-1:0]    product_column;
  logic signed [17:0]        product_sum;
  logic                      sum_valid;
  logic                      sum_clear;
  logic [COLUMN_BITS-1:0]    sum_column;
  logic signed [25:0]        accumulator [COLUMNS];

  // ---------------------------------------------------------------------------
  // Operand bins
  // ---------------------------------------------------------------------------

  // Registered ahead of the multiplies, so the slot decode has its own cycle.
  // A column restarts at bin 0 of word 0.
  always_ff @(posedge clk) begin
    local_bin     <= op_slot[0] ? local_word[63:32] : local_word[31:0];
    broadcast_bin <= op_slot[0] ? broadcast_word[63:32] : broadcast_word[31:0];
    bin_clear     <= op_first_word && !op_slot[0];
    bin_column    <= COLUMN_BITS'(op_slot >> 1);
  end

  // ---------------------------------------------------------------------------
  // Products of one bin, one polarization each, then their sum
  // ---------------------------------------------------------------------------

  // Sum of two signed 8 x 8 products, taken as unsigned products less the
  // sign terms, which maps to a smaller tree than signed products. The sum
  // is exact modulo 2^17.
  function automatic logic signed [16:0] pair_product(input logic [15:0] first,
                                                      input logic [15:0] second);
    return signed'(17'(first[7:0]) * 17'(second[7:0]) + 17'(first[15:8]) * 17'(second[15:8]) -
                   ((17'(first[7] ? second[7:0] : 8'd0) + 17'(second[7] ? first[7:0] : 8'd0) +
                     17'(first[15] ? second[15:8] : 8'd0) + 17'(second[15] ? first[15:8] : 8'd0)) << 8) +
                   ((17'(first[7] & second[7]) + 17'(first[15] & second[15])) << 16));
  endfunction

  always_ff @(posedge clk) begin
    x_product      <= pair_product(local_bin[15:0], broadcast_bin[15:0]);
    y_product      <= pair_product(local_bin[31:16], broadcast_bin[31:16]);
    product_clear  <= bin_clear;
    product_column <= bin_column;
  end

  always_ff @(posedge clk) begin
    product_sum <= 18'(x_product) + 18'(y_product);
    sum_clear   <= product_clear;
    sum_column  <= product_column;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_valid     <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      bin_valid     <= op_valid;
      product_valid <= bin_valid;
      sum_valid     <= product_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate, the single-cycle loop of the lane
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_clear) begin
        accumulator[sum_column] <= 26'(product_sum);
      end else begin
        accumulator[sum_column] <= accumulator[sum_column] + 26'(product_sum);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < COLUMNS; k++) begin
      sums[26*k +: 26] = accumulator[k];
    end
  end

endmodule
