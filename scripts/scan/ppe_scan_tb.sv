// ===========================================================================
// ppe_scan_tb.sv  Scan shift through every chain
// ===========================================================================

`timescale 1ns/1ps

module ppe_scan_tb;

  localparam int CHAINS  = `SCAN_CHAINS;
  localparam int FLUSH   = `SCAN_WINDOW;
  localparam int WINDOW  = `SCAN_WINDOW;
  localparam int PATTERN = 128;
  localparam int CYCLES  = FLUSH + WINDOW + PATTERN;

  // -------------------------------------------------------------------------
  // Design in shift mode
  // -------------------------------------------------------------------------
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Scan clock, 100 MHz
  always #5 clk = ~clk;

  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Every clock gate enable is held low, so a gate passes the shift clock
  // only through its SE pin.
  initial begin
    `include "scan_forces.svh"
  end

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  logic [CHAINS-1:0] applied  [0:CYCLES-1];
  logic [CHAINS-1:0] observed [0:CYCLES-1];
  int                cycle = 0;

  // The chain input changes on the falling edge, and the output is read
  // 1 ns later, so a chain of L flops returns input t at sample t + L.
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    scan_in = value;
    applied[cycle] = value;
    #1;
    observed[cycle] = scan_out;
    cycle++;
  endtask

  int                enable_pins = 0;
  int                enable_lag = 0;

  task automatic expect_enable(input logic pin);
    enable_pins++;
    if (pin !== scan_en) begin
      enable_lag++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Measure and compare
  // -------------------------------------------------------------------------
  initial begin
    logic [CHAINS-1:0] word;
    int                length;
    logic              inverted;
    int                errors;

    // Zeros, then a single one as the first bit of a pseudo-random pattern.
    // The first output change after the flush is that one, because every
    // bit before it was zero.
    for (int t = 0; t < FLUSH; t++) begin
      shift('0);
    end
    shift('1);
    for (int t = 1; t < WINDOW + PATTERN; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        word[c] = $urandom_range(1);
      end
      shift(word);
    end

    for (int c = 0; c < CHAINS; c++) begin
      inverted = observed[FLUSH - 1][c];
      if (inverted !== 1'b0 && inverted !== 1'b1) begin
        $display("CHAIN %0d UNKNOWN after a flush of %0d cycles", c, FLUSH);
        continue;
      end

      // Length from the single one
      length = -1;
      for (int t = FLUSH; t < FLUSH + WINDOW && length < 0; t++) begin
        if (observed[t][c] !== inverted) begin
          length = t - FLUSH;
        end
      end
      if (length < 0) begin
        $display("CHAIN %0d NO_PULSE within %0d cycles", c, WINDOW);
        continue;
      end

      // Pattern returned after exactly that length
      errors = 0;
      for (int t = FLUSH + length; t < CYCLES; t++) begin
        if (observed[t][c] !== (applied[t - length][c] ^ inverted)) begin
          errors++;
        end
      end
      $display("CHAIN %0d LENGTH %0d INVERTED %0d COMPARED %0d ERRORS %0d",
               c, length, inverted, CYCLES - FLUSH - length, errors);
    end

    // Scan enable must reach every SE pin with no flop on the way, so the
    // pins follow it between two clock edges.
    @(negedge clk);
    scan_en = 1'b0;
    #1;
    `include "scan_enables.svh"
    scan_en = 1'b1;
    #1;
    `include "scan_enables.svh"
    $display("SCAN_ENABLE PINS %0d LAGGING %0d", enable_pins / 2, enable_lag);
    $display("SCAN DONE");
    $finish;
  end

endmodule
