// ===========================================================================
// ppe_tile_row_update.sv  Row-sum read-modify-write and error correlations
// ===========================================================================

module ppe_tile_row_update (
  input  logic         clk,
  input  logic         block_first,
  input  logic         row_capture,
  input  logic [63:0]  row_read_data,
  input  logic         add_row,
  input  logic [2:0]   add_column,
  input  logic [207:0] column_sums,
  input  logic         add_error,
  input  logic [2:0]   error_column,
  input  logic [33:0]  error_sum,
  output logic [63:0]  row_write_data,
  output logic [511:0] error_correlations
);

  logic [63:0] row_word;
  logic [63:0] stored;
  logic [63:0] increment;
  logic [63:0] total;
  logic [63:0] correlation [8];

  always_ff @(posedge clk) begin
    if (row_capture) begin
      row_word <= row_read_data;
    end
  end

  // One adder serves the row sums and the error correlations
  always_comb begin
    if (add_error) begin
      stored    = correlation[error_column];
      increment = 64'(signed'(error_sum));
    end else begin
      stored    = row_word;
      increment = 64'(signed'(column_sums[26*add_column +: 26]));
    end
  end

  // Increments are at most 34 bits wide, so the upper 30 bits of the sum
  // only step up or down by one and take an incrementer, not an adder
  logic [34:0] low_sum;
  logic [29:0] high_sum;

  assign low_sum = 35'(stored[33:0]) + 35'(increment[33:0]);

  always_comb begin
    if (low_sum[34] && !increment[63]) begin
      high_sum = stored[63:34] + 30'd1;
    end else if (!low_sum[34] && increment[63]) begin
      high_sum = stored[63:34] - 30'd1;
    end else begin
      high_sum = stored[63:34];
    end
  end

  // The first block of an estimate writes instead of adding
  assign total = block_first ? increment : {high_sum, low_sum[33:0]};

  always_ff @(posedge clk) begin
    if (add_row) begin
      row_write_data <= total;
    end
    if (add_error) begin
      correlation[error_column] <= total;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      error_correlations[64*k +: 64] = correlation[k];
    end
  end

endmodule
