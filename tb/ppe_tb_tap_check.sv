// ===========================================================================
// ppe_tb_tap_check.sv  Tap forwarding latency assertion
// ===========================================================================

module ppe_tb_tap_check (
  input  logic         clk,
  input  logic [175:0] in_data,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [175:0] out_data,
  input  logic         out_valid,
  input  logic         out_first
);

  logic [177:0] history [0:2];
  int           filled = 0;
  longint       checked = 0;

  // Every beat, valid or not, leaves exactly 3 cycles after it entered.
  // The forwarding path has no reset, so the check also runs through resets.
  always @(posedge clk) begin
    if (filled >= 3) begin
      assert ({out_valid, out_first, out_data} == history[2])
        else $error("tap_out %h differs from tap_in of 3 cycles before %h", {out_valid, out_first, out_data}, history[2]);
      checked++;
    end else begin
      filled++;
    end
    history[2] = history[1];
    history[1] = history[0];
    history[0] = {in_valid, in_first, in_data};
  end

endmodule
