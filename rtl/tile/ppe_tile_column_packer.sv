// ===========================================================================
// ppe_tile_column_packer.sv  Column rounding and bin pairing
// ===========================================================================

module ppe_tile_column_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] unit_sample,
  input  logic [63:0] half_sample,
  input  logic        even_first,
  input  logic        even_second,
  input  logic        even_third,
  input  logic        odd_first,
  input  logic        odd_second,
  input  logic        odd_third,
  input  logic        odd_fourth,
  input  logic [4:0]  word_base,
  input  logic [2:0]  column,
  output logic        write_enable,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  logic [31:0] unit_bin;
  logic [31:0] half_bin;
  logic [31:0] even_bins [4];
  logic [31:0] odd_bin_two;
  logic [31:0] odd_bin_zero;

  // Factor j, then 8-bit rounding: (re, im) becomes (-im, re)
  function automatic logic [7:0] narrow(input logic signed [16:0] value);
    logic signed [16:0] rounded;
    rounded = (value + 17'sd32) >>> 6;
    if (rounded > 17'sd127) begin
      return 8'h7f;
    end
    if (rounded < -17'sd128) begin
      return 8'h80;
    end
    return rounded[7:0];
  endfunction

  function automatic logic [31:0] to_bin(input logic [63:0] sample);
    logic [31:0] result;
    for (int p = 0; p < 2; p++) begin
      result[16*p +: 8]     = narrow(-17'(signed'(sample[32*p + 16 +: 16])));
      result[16*p + 8 +: 8] = narrow(17'(signed'(sample[32*p +: 16])));
    end
    return result;
  endfunction

  assign unit_bin = to_bin(unit_sample);
  assign half_bin = to_bin(half_sample);

  // ---------------------------------------------------------------------------
  // Bin buffers
  // ---------------------------------------------------------------------------

  // Bins of an even k0 wait for the odd partner of the next butterfly
  always_ff @(posedge clk) begin
    if (even_first) begin
      even_bins[1] <= unit_bin;
    end
    if (even_second) begin
      even_bins[3] <= unit_bin;
      even_bins[2] <= half_bin;
    end
    if (even_third) begin
      even_bins[0] <= unit_bin;
    end
    if (odd_second) begin
      odd_bin_two <= half_bin;
    end
    if (odd_third) begin
      odd_bin_zero <= unit_bin;
    end
  end

  // ---------------------------------------------------------------------------
  // Column word register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= odd_first || odd_second || odd_third || odd_fourth;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= column[2:1];
    if (odd_first) begin
      write_address <= {column[0], 2'd1, word_base};
      write_data    <= {unit_bin, even_bins[1]};
    end else if (odd_second) begin
      write_address <= {column[0], 2'd3, word_base};
      write_data    <= {unit_bin, even_bins[3]};
    end else if (odd_third) begin
      write_address <= {column[0], 2'd2, word_base};
      write_data    <= {odd_bin_two, even_bins[2]};
    end else begin
      write_address <= {column[0], 2'd0, word_base};
      write_data    <= {odd_bin_zero, even_bins[0]};
    end
  end

endmodule
