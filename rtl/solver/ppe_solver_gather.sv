// ===========================================================================
// ppe_solver_gather.sv  Gather conversion and matrix load
// ===========================================================================

module ppe_solver_gather
  import ppe_solver_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [31:0] lane_result,

  output logic        operation,
  output logic        diagonal,
  output logic [31:0] converted,
  output logic [31:0] mean,
  output logic [5:0]  scale_exponent,

  output logic        matrix_write,
  output logic        matrix_bank,
  output logic [7:0]  matrix_address,
  output logic [63:0] matrix_data,
  output logic        vector_write,
  output logic [6:0]  vector_address,
  output logic [63:0] vector_data,
  output logic        done
);

  // -------------------------------------------------------------------------
  // Word count
  // -------------------------------------------------------------------------

  logic        active;
  logic        accept;
  logic [10:0] word_count;
  logic        diagonal_phase;
  logic        last_word;

  assign accept = active & word_valid;
  assign diagonal_phase = word_count < 11'd32;
  assign last_word = word_count == 11'd1087;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      word_count <= 11'd0;
    end else if (start) begin
      active <= 1'b1;
      word_count <= 11'd0;
    end else if (accept) begin
      active <= !last_word;
      word_count <= word_count + 11'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Diagonal statistics
  // -------------------------------------------------------------------------

  logic [63:0] largest;
  logic [68:0] total;
  logic        inject;

  always_ff @(posedge clk) begin
    if (accept && diagonal_phase) begin
      if (word_count == 11'd0 || $signed(word_data) > $signed(largest)) begin
        largest <= word_data;
      end
      if (word_count == 11'd0) begin
        total <= {{5{word_data[63]}}, word_data};
      end else begin
        total <= total + {{5{word_data[63]}}, word_data};
      end
    end
  end

  // The mean enters the converter the cycle after the last diagonal word,
  // ahead of the first matrix word, which waits one cycle in the delay
  // register below.
  always_ff @(posedge clk) begin
    if (reset) begin
      inject <= 1'b0;
    end else begin
      inject <= accept && word_count == 11'd31;
    end
  end

  // Scale exponent, taken with the mean
  logic [5:0] largest_position;

  always_comb begin
    largest_position = 6'd0;
    for (int i = 0; i <= 62; i++) begin
      if (largest[i]) begin
        largest_position = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inject) begin
      scale_exponent <= largest[63] ? 6'd0 : largest_position;
    end
  end

  // -------------------------------------------------------------------------
  // Element position on input
  // -------------------------------------------------------------------------

  logic [1:0] input_tile;
  logic [8:0] input_position;
  logic       input_diagonal;

  assign input_diagonal = !input_position[8] && (input_position[4:0] == {input_tile, input_position[7:5]});

  always_ff @(posedge clk) begin
    if (start) begin
      input_tile <= 2'd0;
      input_position <= 9'd0;
    end else if (accept && !diagonal_phase) begin
      if (input_position == 9'd263) begin
        input_tile <= input_tile + 2'd1;
        input_position <= 9'd0;
      end else begin
        input_position <= input_position + 9'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Conversion
  // -------------------------------------------------------------------------

  logic        delay_valid;
  logic [63:0] delay_data;
  logic        delay_diagonal;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_valid <= 1'b0;
    end else begin
      delay_valid <= accept && !diagonal_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      delay_data <= word_data;
      delay_diagonal <= input_diagonal;
    end
  end

  // Floor of the diagonal sum over 32
  logic [63:0] convert_input;

  assign convert_input = inject ? total[68:5] : delay_data;

  ppe_solver_convert u_convert (
    .clk    (clk),
    .value  (convert_input),
    .scale  (scale_exponent),
    .result (converted)
  );

  logic [2:0] convert_valid;
  logic [2:0] convert_mean;
  logic [1:0] convert_diagonal;

  always_ff @(posedge clk) begin
    if (reset) begin
      convert_valid <= 3'd0;
      convert_mean <= 3'd0;
    end else begin
      convert_valid <= {convert_valid[1:0], delay_valid};
      convert_mean <= {convert_mean[1:0], inject};
    end
    convert_diagonal <= {convert_diagonal[0], delay_diagonal};
  end

  always_ff @(posedge clk) begin
    if (convert_mean[2]) begin
      mean <= converted;
    end
  end

  // The lane adds the loading on the diagonal and passes every other
  // element unchanged as fma(+0, +0, c). The sequencer registers its
  // selects, so both flags are given a cycle ahead of the converted value.
  assign operation = convert_valid[1];
  assign diagonal = convert_diagonal[1];

  // -------------------------------------------------------------------------
  // Results to the banks
  // -------------------------------------------------------------------------

  logic [5:0]  result_valid;
  logic [1:0]  output_tile;
  logic [8:0]  output_position;
  logic [31:0] low_element;
  logic        last_element;
  logic [4:0]  output_row;
  logic [3:0]  output_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 6'd0;
    end else begin
      result_valid <= {result_valid[4:0], convert_valid[2]};
    end
  end

  assign output_row = {output_tile, output_position[7:5]};
  assign output_word = {output_tile, output_position[2:1]};
  assign last_element = output_tile == 2'd3 && output_position == 9'd263;

  always_ff @(posedge clk) begin
    if (start) begin
      output_tile <= 2'd0;
      output_position <= 9'd0;
    end else if (result_valid[5]) begin
      if (output_position == 9'd263) begin
        output_tile <= output_tile + 2'd1;
        output_position <= 9'd0;
      end else begin
        output_position <= output_position + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid[5] && !output_position[0]) begin
      low_element <= lane_result;
    end
  end

  // Row g of the matrix goes to bank g mod 2, row g / 2, word l / 2
  assign matrix_write = result_valid[5] && !output_position[8] && output_position[0];
  assign matrix_bank = output_row[0];
  assign matrix_address = {output_row[4:1], output_position[4:1]};
  assign matrix_data = {lane_result, low_element};

  // -------------------------------------------------------------------------
  // Vector writes: x cleared, b written as both r and p
  // -------------------------------------------------------------------------

  logic [4:0]  clear_count;
  logic        clearing;
  logic        b_write;
  logic        copy_pending;
  logic        final_copy;
  logic [3:0]  copy_word;
  logic [63:0] copy_data;

  assign clearing = !clear_count[4];
  assign b_write = result_valid[5] && output_position[8] && output_position[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count <= 5'd16;
    end else if (start) begin
      clear_count <= 5'd0;
    end else if (clearing) begin
      clear_count <= clear_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_pending <= 1'b0;
      final_copy <= 1'b0;
      done <= 1'b0;
    end else begin
      copy_pending <= b_write;
      final_copy <= b_write && last_element;
      done <= final_copy;
    end
    if (b_write) begin
      copy_word <= output_word;
      copy_data <= {lane_result, low_element};
    end
  end

  always_comb begin
    vector_write = 1'b0;
    vector_address = {REGION_X, clear_count[3:0]};
    vector_data = 64'd0;
    if (clearing) begin
      vector_write = 1'b1;
    end else if (b_write) begin
      vector_write = 1'b1;
      vector_address = {REGION_R, output_word};
      vector_data = {lane_result, low_element};
    end else if (copy_pending) begin
      vector_write = 1'b1;
      vector_address = {REGION_P0, copy_word};
      vector_data = copy_data;
    end
  end

endmodule
