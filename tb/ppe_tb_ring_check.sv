// ===========================================================================
// ppe_tb_ring_check.sv  Ring port rules around transfers and resets
// ===========================================================================

module ppe_tb_ring_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_in_tready,
  input  logic [63:0] cfg_out_tdata,
  input  logic        cfg_out_tvalid,
  input  logic        cfg_out_tlast,
  input  logic        cfg_out_tready,
  output int          errors
);

  int          low_run = 0;
  int          high_run = 0;
  bit          armed = 0;
  logic        held = 0;
  logic [64:0] held_word;
  bit          previous_low = 0;

  initial errors = 0;

  function automatic void report(string text);
    errors++;
    $display("ERROR ring port at %0t: %s", $time, text);
  endfunction

  // Reset quiet windows and the hold rule on cfg_out
  always @(posedge clk) begin
    if (!rst_n) begin
      low_run++;
      high_run = 0;
      armed = 1;
    end else begin
      high_run++;
      if (high_run == 1) low_run = 0;
    end

    // The top registers rst_n twice, so a port flop may still be out of
    // reset for 3 cycles after rst_n falls. From the fourth cycle on, and
    // while the two registered copies are still low, nothing may move.
    if (armed && !rst_n && low_run >= 4 && (cfg_in_tready || cfg_out_tvalid))
      report($sformatf("cfg_in_tready %0b, cfg_out_tvalid %0b in cycle %0d of reset", cfg_in_tready, cfg_out_tvalid, low_run));
    if (armed && rst_n && high_run <= 2 && (cfg_in_tready || cfg_out_tvalid))
      report($sformatf("cfg_in_tready %0b, cfg_out_tvalid %0b in cycle %0d after reset", cfg_in_tready, cfg_out_tvalid, high_run));

    if (armed && held && rst_n && !previous_low) begin
      if (!cfg_out_tvalid)
        report("cfg_out_tvalid fell before its word was taken");
      else if ({cfg_out_tlast, cfg_out_tdata} != held_word)
        report($sformatf("cfg_out word changed from %h to %h before it was taken", held_word, {cfg_out_tlast, cfg_out_tdata}));
    end
    held = cfg_out_tvalid && !cfg_out_tready;
    held_word = {cfg_out_tlast, cfg_out_tdata};
    previous_low = !rst_n;
  end

endmodule
