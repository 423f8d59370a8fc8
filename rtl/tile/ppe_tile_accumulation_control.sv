// ===========================================================================
// ppe_tile_accumulation_control.sv  Broadcast, lane and row-sum schedule
// ===========================================================================

module ppe_tile_accumulation_control #(
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                tile_index,
  input  logic                      acc_start,
  output logic [3:0]                column_read_enable,
  output logic [31:0]               column_read_address,
  output logic [3:0]                local_read,
  output logic                      broadcast_read,
  output logic [1:0]                broadcast_bank,
  output logic                      op_valid,
  output logic [$clog2(16/LANES)-1:0] op_slot,
  output logic                      op_first_word,
  output logic                      error_read_enable,
  output logic                      error_read_bank,
  output logic [6:0]                error_read_address,
  output logic                      error_op_valid,
  output logic [1:0]                error_op_part,
  output logic                      error_copy,
  output logic                      error_op_first_word,
  output logic [1:0]                error_bank,
  output logic                      row_read_enable,
  output logic                      row_write_enable,
  output logic [7:0]                row_address,
  output logic                      row_capture,
  output logic                      add_row,
  output logic [2:0]                add_column,
  output logic                      add_error,
  output logic [2:0]                error_target,
  output logic                      active,
  output logic                      done
);

  import ppe_tile_pkg::*;

  // Word period, columns per lane and column period
  localparam int SLOTS      = 16 / LANES;
  localparam int SLOT_BITS  = $clog2(SLOTS);
  localparam int PER_LANE   = 8 / LANES;
  localparam int WORDS      = 128 * SLOTS;
  localparam int LEAD       = 6;
  localparam int PERIOD     = WORDS + 16;
  localparam int COUNT_BITS = $clog2(PERIOD);
  localparam int LAST_OP    = LEAD + WORDS - 1;

  logic                  counting;
  logic [COUNT_BITS-1:0] count;
  logic [4:0]            column;
  logic                  updating;
  logic [4:0]            update_count;
  logic [4:0]            update_column;
  logic                  tail;

  // ---------------------------------------------------------------------------
  // Column timeline
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      count    <= '0;
      column   <= 5'd0;
    end else if (acc_start && !active) begin
      counting <= 1'b1;
      count    <= '0;
      column   <= 5'd0;
    end else if (counting) begin
      if (count == COUNT_BITS'(PERIOD - 1)) begin
        count  <= '0;
        column <= column + 5'd1;
        if (column == 5'd31) begin
          counting <= 1'b0;
        end
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // Row-sum update after the last word of a column: reads on even, writes
  // on odd counts, then the error correlation on count 17. It starts in the
  // cycle that decodes the last operation. The lanes take four cycles from
  // an operation to its accumulator, so the first add, four cycles after
  // the start, reads columns that were complete one cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      updating      <= 1'b0;
      update_count  <= 5'd0;
      update_column <= 5'd0;
      done          <= 1'b0;
      tail          <= 1'b0;
    end else begin
      done <= 1'b0;
      tail <= updating || counting;
      if (counting && (count == COUNT_BITS'(LAST_OP))) begin
        updating      <= 1'b1;
        update_count  <= 5'd0;
        update_column <= column;
      end else if (updating) begin
        update_count <= update_count + 5'd1;
        if (update_count == 5'd17) begin
          updating <= 1'b0;
          done     <= (update_column == 5'd31);
        end
      end
    end
  end

  assign active = counting || updating || tail;

  // ---------------------------------------------------------------------------
  // Schedule decode
  // ---------------------------------------------------------------------------

  // Times relative to the first lane operation of the column, in cycles
  localparam logic signed [COUNT_BITS+1:0] BROADCAST_AHEAD = (COUNT_BITS+2)'(LEAD - 5);
  localparam logic signed [COUNT_BITS+1:0] LOCAL_AHEAD     = (COUNT_BITS+2)'(LEAD - 2);
  localparam logic signed [COUNT_BITS+1:0] OP_AHEAD        = (COUNT_BITS+2)'(LEAD);
  localparam logic signed [COUNT_BITS+1:0] WORD_SPAN       = (COUNT_BITS+2)'(WORDS);

  function automatic logic in_words(input logic signed [COUNT_BITS+1:0] value);
    return !value[COUNT_BITS+1] && (value < WORD_SPAN);
  endfunction

  function automatic logic [6:0] word_of(input logic signed [COUNT_BITS+1:0] value);
    return 7'(value >>> SLOT_BITS);
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_of(input logic signed [COUNT_BITS+1:0] value);
    return SLOT_BITS'(value);
  endfunction

  // Lane l reads local column l * PER_LANE + slot / 2
  function automatic int local_bank(input int lane, input logic [SLOT_BITS-1:0] slot);
    return (lane * PER_LANE + (int'(slot) >> 1)) / 2;
  endfunction

  function automatic logic local_half(input int lane, input logic [SLOT_BITS-1:0] slot);
    return 1'((lane * PER_LANE + (int'(slot) >> 1)) % 2);
  endfunction

  logic signed [COUNT_BITS+1:0] now;
  logic signed [COUNT_BITS+1:0] broadcast_time;
  logic signed [COUNT_BITS+1:0] local_time;
  logic signed [COUNT_BITS+1:0] op_time;
  logic signed [COUNT_BITS+1:0] error_copy_time;
  logic signed [COUNT_BITS+1:0] error_read_time;
  logic signed [COUNT_BITS+1:0] error_op_time;
  logic [SLOT_BITS:0]           error_offset;
  logic [SLOT_BITS-1:0]         local_slot;
  logic [SLOT_BITS-1:0]         broadcast_slot;
  logic [SLOT_BITS-1:0]         error_read_slot;
  logic [SLOT_BITS-1:0]         error_op_slot;
  logic [SLOT_BITS-1:0]         error_copy_slot;
  logic                         error_columns;
  logic                         own_column;
  logic                         local_now;
  logic                         broadcast_now;
  logic [7:0]                   error_bin_index;
  logic [7:0]                   error_storage;

  assign now            = signed'((COUNT_BITS+2)'(count));
  assign broadcast_time = now - BROADCAST_AHEAD;
  assign local_time     = now - LOCAL_AHEAD;
  assign op_time        = now - OP_AHEAD;
  assign local_slot     = slot_of(local_time);
  assign broadcast_slot = slot_of(broadcast_time);
  assign own_column     = (column[4:3] == tile_index);
  assign local_now      = counting && in_words(local_time) && !local_slot[0];
  assign broadcast_now  = counting && own_column && in_words(broadcast_time) && (broadcast_slot == '0);

  // The error lane copies column l when its lane reads it, takes the two
  // error bins one cycle before and after, then runs one polarization of
  // one bin a cycle. This needs four slots a word, so LANES is 1, 2 or 4.
  assign error_offset    = (SLOT_BITS+1)'(2 * (int'(column) % PER_LANE));
  assign error_copy_time = op_time - signed'((COUNT_BITS+2)'(error_offset));
  assign error_read_time = error_copy_time + 1;
  assign error_op_time   = error_copy_time - 1;
  assign error_read_slot = slot_of(error_read_time);
  assign error_op_slot   = slot_of(error_op_time);
  assign error_copy_slot = slot_of(error_copy_time);
  assign error_columns   = counting && (column < 5'd8);
  assign error_bin_index = {word_of(error_read_time), error_read_slot[1]};
  assign error_storage   = reverse4(error_bin_index);

  // ---------------------------------------------------------------------------
  // Registered outputs
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_read_enable <= 4'd0;
      local_read         <= 4'd0;
      broadcast_read     <= 1'b0;
      op_valid           <= 1'b0;
      error_read_enable  <= 1'b0;
      error_op_valid     <= 1'b0;
      error_copy         <= 1'b0;
      row_read_enable    <= 1'b0;
      row_write_enable   <= 1'b0;
      row_capture        <= 1'b0;
      add_row            <= 1'b0;
      add_error          <= 1'b0;
    end else begin
      // Local words, one column per lane at even slots
      local_read <= 4'd0;
      if (local_now) begin
        for (int lane = 0; lane < LANES; lane++) begin
          local_read[local_bank(lane, local_slot)] <= 1'b1;
        end
      end

      // Broadcast word of the driving tile at an odd slot
      broadcast_read <= broadcast_now;

      column_read_enable <= 4'd0;
      if (local_now) begin
        for (int lane = 0; lane < LANES; lane++) begin
          column_read_enable[local_bank(lane, local_slot)] <= 1'b1;
        end
      end
      if (broadcast_now) begin
        column_read_enable[column[2:1]] <= 1'b1;
      end

      op_valid          <= counting && in_words(op_time);
      error_read_enable <= error_columns && in_words(error_read_time) &&
                           ((error_read_slot == SLOT_BITS'(0)) || (error_read_slot == SLOT_BITS'(2)));
      error_op_valid    <= error_columns && in_words(error_op_time) && ((error_op_slot >> 2) == '0);
      error_copy        <= error_columns && in_words(error_copy_time) && (error_copy_slot == '0);

      row_read_enable  <= updating && !update_count[0] && (update_count <= 5'd14);
      row_capture      <= updating && update_count[0] && (update_count <= 5'd15);
      add_row          <= updating && !update_count[0] && (update_count >= 5'd2) && (update_count <= 5'd16);
      row_write_enable <= updating && update_count[0] && (update_count >= 5'd3);
      add_error        <= updating && (update_count == 5'd17) && (update_column < 5'd8);
    end
  end

  // Bank addresses use constant part-selects. Yosys writes a variable
  // part-select write as a select with a negative base, which Verilator
  // misreads when it simulates the Yosys output.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (local_bank(lane, local_slot) == bank) begin
          column_read_address[8*bank +: 8] <= {local_half(lane, local_slot), word_of(local_time)};
        end
      end
      if (broadcast_now && (column[2:1] == 2'(bank))) begin
        column_read_address[8*bank +: 8] <= {column[0], word_of(broadcast_time)};
      end
    end
    broadcast_bank      <= column[2:1];
    op_slot             <= slot_of(op_time);
    op_first_word       <= (word_of(op_time) == 7'd0);
    error_read_bank     <= digit_parity(error_bin_index);
    error_read_address  <= error_storage[7:1];
    error_op_part       <= error_op_slot[1:0];
    error_op_first_word <= (word_of(error_op_time) == 7'd0);
    error_bank          <= column[2:1];
    if (update_count[0]) begin
      row_address <= {3'(update_count[4:1] - 4'd1), update_column};
    end else begin
      row_address <= {3'(update_count[4:1]), update_column};
    end
    add_column   <= 3'(update_count[4:1] - 4'd1);
    error_target <= update_column[2:0];
  end

endmodule
