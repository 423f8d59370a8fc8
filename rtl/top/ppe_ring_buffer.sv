// ===========================================================================
// ppe_ring_buffer.sv  Two-entry ring word buffer, all outputs from flops
// ===========================================================================

module ppe_ring_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        hold,

  input  logic        in_valid,
  input  logic [64:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [64:0] out_data,
  input  logic        out_ready
);

  logic [1:0]  level;
  logic [64:0] second_data;

  logic        push;
  logic        pop;
  logic [1:0]  level_next;
  logic        load_head;
  logic        load_second;

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  always_comb begin
    level_next = level;
    if (push & ~pop) begin
      level_next = level + 2'd1;
    end else if (pop & ~push) begin
      level_next = level - 2'd1;
    end
  end

  // Head is the output register, the second entry takes the overflow
  assign load_head   = (push & (level == 2'd0)) | (push & pop & (level == 2'd1)) | (pop & (level == 2'd2));
  assign load_second = push & ~pop & (level == 2'd1);

  // Ready and valid come from flops, and hold blocks both while a reset is on its way
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      level     <= 2'd0;
      in_ready  <= 1'b0;
      out_valid <= 1'b0;
      out_data  <= 65'd0;
    end else begin
      level     <= level_next;
      in_ready  <= (level_next != 2'd2) & ~hold;
      out_valid <= (level_next != 2'd0) & ~hold;
      if (load_head) begin
        out_data <= (level == 2'd2) ? second_data : in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      second_data <= in_data;
    end
  end

endmodule
