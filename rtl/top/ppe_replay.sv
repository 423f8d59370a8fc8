// ===========================================================================
// ppe_replay.sv  Block buffer ports and block bus replay
// ===========================================================================

module ppe_replay (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         replay_start,
  input  logic         replay_buffer,
  output logic         replay_done,

  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [5:0]   write_address,
  input  logic [175:0] write_data,

  output logic         buffer0_chip_enable,
  output logic         buffer0_write_enable,
  output logic [5:0]   buffer0_address,
  input  logic [255:0] buffer0_read_data,
  output logic         buffer1_chip_enable,
  output logic         buffer1_write_enable,
  output logic [5:0]   buffer1_address,
  input  logic [255:0] buffer1_read_data,
  output logic [255:0] buffer_write_data,

  output logic         blk_valid,
  output logic [5:0]   blk_index,
  output logic [175:0] blk_data
);

  logic       replaying;
  logic       read_gap;
  logic [5:0] read_index;
  logic       read_buffer;
  logic       read_enable;
  logic [5:0] read_address;
  logic       read_returned;
  logic [5:0] read_returned_index;
  logic       data_clock;

  // Read sequence, one beat every second cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replaying    <= 1'b0;
      read_gap     <= 1'b0;
      read_index   <= 6'd0;
      read_buffer  <= 1'b0;
      read_enable  <= 1'b0;
      read_address <= 6'd0;
    end else begin
      read_enable <= 1'b0;
      if (replay_start) begin
        replaying   <= 1'b1;
        read_gap    <= 1'b0;
        read_index  <= 6'd0;
        read_buffer <= replay_buffer;
      end else if (replaying) begin
        read_gap <= ~read_gap;
        if (!read_gap) begin
          read_enable  <= 1'b1;
          read_address <= read_index;
          read_index   <= read_index + 6'd1;
          if (read_index == 6'd63) begin
            replaying <= 1'b0;
          end
        end
      end
    end
  end

  // Buffer ports, capture writes and replay reads never meet on one buffer
  assign buffer0_write_enable = write_enable & ~write_buffer;
  assign buffer0_chip_enable  = buffer0_write_enable | (read_enable & ~read_buffer);
  assign buffer0_address      = buffer0_write_enable ? write_address : read_address;
  assign buffer1_write_enable = write_enable & write_buffer;
  assign buffer1_chip_enable  = buffer1_write_enable | (read_enable & read_buffer);
  assign buffer1_address      = buffer1_write_enable ? write_address : read_address;
  assign buffer_write_data    = {80'd0, write_data};

  // Block bus registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_returned       <= 1'b0;
      read_returned_index <= 6'd0;
      blk_valid           <= 1'b0;
      blk_index           <= 6'd0;
      replay_done         <= 1'b0;
    end else begin
      read_returned       <= read_enable;
      read_returned_index <= read_address;
      blk_valid           <= read_returned;
      blk_index           <= read_returned_index;
      replay_done         <= read_returned & (read_returned_index == 6'd63);
    end
  end

  ppe_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_returned | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  // SRAM read data is only valid in the cycle after the read
  always_ff @(posedge data_clock) begin
    if (read_buffer) begin
      blk_data <= buffer1_read_data[175:0];
    end else begin
      blk_data <= buffer0_read_data[175:0];
    end
  end

endmodule
