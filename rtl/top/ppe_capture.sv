// ===========================================================================
// ppe_capture.sv  Block capture from the west tap stage
// ===========================================================================

module ppe_capture (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [175:0] beat_data,
  input  logic         beat_valid,
  input  logic         beat_first,

  input  logic         enable,
  input  logic [1:0]   buffer_full,
  output logic         block_captured,
  output logic         capture_buffer,
  output logic [31:0]  blocks_lost,

  output logic         write_enable,
  output logic         write_buffer,
  output logic [5:0]   write_address,
  output logic [175:0] write_data
);

  logic       in_burst;
  logic [5:0] burst_count;
  logic       capturing;

  logic       burst_beat;
  logic [5:0] beat_position;
  logic       buffer_free;
  logic       capture_start;
  logic       capture_continue;
  logic       capture_write;
  logic       block_lost;
  logic       write_clock;

  // Beat position within the burst
  assign burst_beat    = beat_valid & (beat_first | in_burst);
  assign beat_position = beat_first ? 6'd0 : burst_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_burst    <= 1'b0;
      burst_count <= 6'd0;
    end else begin
      in_burst <= burst_beat;
      if (burst_beat) begin
        burst_count <= beat_position + 6'd1;
      end
    end
  end

  // Capture decision
  assign buffer_free      = ~buffer_full[capture_buffer];
  assign capture_continue = capturing & beat_valid & ~beat_first & enable;
  assign capture_start    = burst_beat & (beat_position == 6'd0) & enable & buffer_free;
  assign capture_write    = capture_start | capture_continue;
  assign block_captured   = capture_continue & (beat_position == 6'd63);
  assign block_lost       = capturing & (~beat_valid | beat_first);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capturing      <= 1'b0;
      capture_buffer <= 1'b0;
      blocks_lost    <= 32'd0;
    end else begin
      capturing <= capture_start | (capture_continue & ~block_captured);
      if (block_captured) begin
        capture_buffer <= ~capture_buffer;
      end
      if (block_lost) begin
        blocks_lost <= blocks_lost + 32'd1;
      end
    end
  end

  // Write pipeline to the block buffers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable  <= 1'b0;
      write_buffer  <= 1'b0;
      write_address <= 6'd0;
    end else begin
      write_enable  <= capture_write;
      write_buffer  <= capture_buffer;
      write_address <= beat_position;
    end
  end

  ppe_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (capture_write | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data <= beat_data;
  end

endmodule
