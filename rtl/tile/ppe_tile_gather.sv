// ===========================================================================
// ppe_tile_gather.sv  Row-sum and error correlation gather schedule
// ===========================================================================

module ppe_tile_gather (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] tile_index,
  input  logic       gather_start,
  output logic       row_read_enable,
  output logic [7:0] row_address,
  output logic       error_select,
  output logic [2:0] error_index,
  output logic       active
);

  // 32 diagonal words, then 264 words from each tile in turn
  logic        diagonal;
  logic [4:0]  diagonal_count;
  logic        rows;
  logic [1:0]  slot;
  logic [8:0]  item;
  logic        own_diagonal;
  logic        own_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diagonal       <= 1'b0;
      diagonal_count <= 5'd0;
      rows           <= 1'b0;
      slot           <= 2'd0;
      item           <= 9'd0;
    end else if (gather_start && !active) begin
      diagonal       <= 1'b1;
      diagonal_count <= 5'd0;
    end else if (diagonal) begin
      diagonal_count <= diagonal_count + 5'd1;
      if (diagonal_count == 5'd31) begin
        diagonal <= 1'b0;
        rows     <= 1'b1;
        slot     <= 2'd0;
        item     <= 9'd0;
      end
    end else if (rows) begin
      if (item == 9'd263) begin
        item <= 9'd0;
        slot <= slot + 2'd1;
        if (slot == 2'd3) begin
          rows <= 1'b0;
        end
      end else begin
        item <= item + 9'd1;
      end
    end
  end

  assign own_diagonal = diagonal && (diagonal_count[4:3] == tile_index);
  assign own_rows     = rows && (slot == tile_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_read_enable <= 1'b0;
      error_select    <= 1'b0;
      active          <= 1'b0;
    end else begin
      row_read_enable <= own_diagonal || (own_rows && !item[8]);
      error_select    <= own_rows && item[8];
      active          <= (gather_start && !active) || diagonal || rows || row_read_enable || error_select;
    end
  end

  // Diagonal word of local column k is row-sum word 32 k + 8 t + k
  always_ff @(posedge clk) begin
    if (diagonal) begin
      row_address <= {diagonal_count[2:0], tile_index, diagonal_count[2:0]};
    end else begin
      row_address <= item[7:0];
    end
    error_index <= item[2:0];
  end

endmodule
