// ===========================================================================
// ppe_fourstate_tb.sv  Unknown control outputs after reset
// ===========================================================================

`timescale 1ns/1ps

module ppe_fourstate_tb;

  localparam int          FULL_RESET   = 32;
  localparam int          SHORT_RESET  = 8;
  localparam int          REPORT_LIMIT = 20;
  localparam int          SOLVE_LIMIT  = 60000;
  localparam logic [5:0]  NODE         = 6'h15;
  localparam logic [5:0]  HOST         = 6'h01;
  localparam logic [3:0]  OP_WRITE     = 4'h1;
  localparam logic [3:0]  OP_READ      = 4'h2;
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_CTRL     = 16'h0001;
  localparam logic [15:0] REG_BLOCKS   = 16'h0003;

  // -------------------------------------------------------------------------
  // Design and known inputs
  // -------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [87:0]  scan_in = '0;
  wire  [87:0]  scan_out;
  logic [175:0] tap_in_data = '0;
  logic         tap_in_valid = 1'b0;
  logic         tap_in_first = 1'b0;
  wire  [175:0] tap_out_data;
  wire          tap_out_valid;
  wire          tap_out_first;
  logic [63:0]  cfg_in_tdata = '0;
  logic         cfg_in_tvalid = 1'b0;
  logic         cfg_in_tlast = 1'b0;
  wire          cfg_in_tready;
  wire  [63:0]  cfg_out_tdata;
  wire          cfg_out_tvalid;
  wire          cfg_out_tlast;
  logic         cfg_out_tready = 1'b1;
  logic [5:0]   cfg_node_id = NODE;

  always #5 clk = ~clk;

  ppe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tap_in_data    (tap_in_data),
    .tap_in_valid   (tap_in_valid),
    .tap_in_first   (tap_in_first),
    .tap_out_data   (tap_out_data),
    .tap_out_valid  (tap_out_valid),
    .tap_out_first  (tap_out_first),
    .cfg_in_tdata   (cfg_in_tdata),
    .cfg_in_tvalid  (cfg_in_tvalid),
    .cfg_in_tlast   (cfg_in_tlast),
    .cfg_in_tready  (cfg_in_tready),
    .cfg_out_tdata  (cfg_out_tdata),
    .cfg_out_tvalid (cfg_out_tvalid),
    .cfg_out_tlast  (cfg_out_tlast),
    .cfg_out_tready (cfg_out_tready),
    .cfg_node_id    (cfg_node_id)
  );

  // -------------------------------------------------------------------------
  // Probes
  // -------------------------------------------------------------------------
  int  cycle = 0;
  bit  checking = 1'b0;
  int  samples = 0;
  int  unknown_samples = 0;
  int  reports = 0;
  int  check_cycles = 2000;
  int  load_requests = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic probe(input string name, input logic [87:0] value, input int width);
    string bits = "";
    samples++;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (reports < REPORT_LIMIT) begin
        for (int i = width - 1; i >= 0; i--) begin
          bits = {bits, $sformatf("%b", value[i])};
        end
        $display("UNKNOWN cycle %0d %s = %s", cycle, name, bits);
      end
      reports++;
    end
  endtask

  // Sampled mid-cycle, after every flop and gate has settled
  always @(negedge clk) begin
    if (checking) begin
      probe("cfg_in_tready",                cfg_in_tready,                 1);
      probe("cfg_out_tvalid",               cfg_out_tvalid,                1);
      probe("cfg_out_tlast",                cfg_out_tlast,                 1);
      probe("tap_out_valid",                tap_out_valid,                 1);
      probe("tap_out_first",                tap_out_first,                 1);
      probe("scan_out",                     scan_out,                      88);

      probe("u_tile0.seq_load_req",         dut.u_tile0.seq_load_req,      1);
      probe("u_tile0.seq_fft_done",         dut.u_tile0.seq_fft_done,      1);
      probe("u_tile0.seq_acc_done",         dut.u_tile0.seq_acc_done,      1);
      probe("u_tile0.col_out_valid",        dut.u_tile0.col_out_valid,     1);
      probe("u_tile0.reg_rvalid",           dut.u_tile0.reg_rvalid,        1);
      probe("u_tile1.seq_load_req",         dut.u_tile1.seq_load_req,      1);
      probe("u_tile1.seq_fft_done",         dut.u_tile1.seq_fft_done,      1);
      probe("u_tile1.seq_acc_done",         dut.u_tile1.seq_acc_done,      1);
      probe("u_tile1.col_out_valid",        dut.u_tile1.col_out_valid,     1);
      probe("u_tile1.reg_rvalid",           dut.u_tile1.reg_rvalid,        1);
      probe("u_tile2.seq_load_req",         dut.u_tile2.seq_load_req,      1);
      probe("u_tile2.seq_fft_done",         dut.u_tile2.seq_fft_done,      1);
      probe("u_tile2.seq_acc_done",         dut.u_tile2.seq_acc_done,      1);
      probe("u_tile2.col_out_valid",        dut.u_tile2.col_out_valid,     1);
      probe("u_tile2.reg_rvalid",           dut.u_tile2.reg_rvalid,        1);
      probe("u_tile3.seq_load_req",         dut.u_tile3.seq_load_req,      1);
      probe("u_tile3.seq_fft_done",         dut.u_tile3.seq_fft_done,      1);
      probe("u_tile3.seq_acc_done",         dut.u_tile3.seq_acc_done,      1);
      probe("u_tile3.col_out_valid",        dut.u_tile3.col_out_valid,     1);
      probe("u_tile3.reg_rvalid",           dut.u_tile3.reg_rvalid,        1);

      probe("u_solver.seq_solve_busy",      dut.u_solver.seq_solve_busy,   1);
      probe("u_solver.res_valid",           dut.u_solver.res_valid,        1);
      probe("u_solver.res_last",            dut.u_solver.res_last,         1);
      probe("u_solver.reg_rvalid",          dut.u_solver.reg_rvalid,       1);

      if (dut.u_tile0.seq_load_req === 1'b1) begin
        load_requests++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------
  function automatic logic [63:0] header(logic [3:0] opcode, logic [7:0] tag, logic [7:0] count,
                                         logic [15:0] addr);
    return {NODE, HOST, opcode, tag, count, 16'h0000, addr};
  endfunction

  // Driven on the falling edge, so a word moves at the next rising edge
  // exactly when cfg_in_tready is high in this cycle.
  task automatic ring_word(input logic [63:0] data, input logic last);
    bit taken;
    cfg_in_tdata  = data;
    cfg_in_tlast  = last;
    cfg_in_tvalid = 1'b1;
    do begin
      taken = (cfg_in_tready === 1'b1);
      @(negedge clk);
    end while (!taken);
    cfg_in_tvalid = 1'b0;
    cfg_in_tlast  = 1'b0;
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    ring_word(header(OP_WRITE, 8'h10, 8'd1, addr), 1'b0);
    ring_word({32'h0, value}, 1'b1);
  endtask

  task automatic read_reg(input logic [15:0] addr);
    ring_word(header(OP_READ, 8'h20, 8'd1, addr), 1'b1);
  endtask

  // One burst on the tap, a beat a cycle, with known pseudo-random data
  task automatic tap_burst(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      tap_in_valid = 1'b1;
      tap_in_first = (beat == 0);
      tap_in_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};
      @(negedge clk);
    end
    tap_in_valid = 1'b0;
    tap_in_first = 1'b0;
  endtask

  task automatic wait_load_request(input int limit);
    int waited = 0;
    while (load_requests == 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic wait_solver_busy(input int limit);
    int waited = 0;
    while (dut.u_solver.seq_solve_busy !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic finish(input string verdict);
    $display("FIGURE samples %0d", samples);
    $display("FIGURE unknown_samples %0d", unknown_samples);
    $display("%s", verdict);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("check_cycles=%d", check_cycles));

    // Power-up reset, every register unknown
    repeat (FULL_RESET) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("NOTE cycle %0d power-up reset released", cycle);

    // Traffic: enable, one block and more beats, a register read
    repeat (10) @(negedge clk);
    write_reg(REG_BLOCKS, 32'd1);
    write_reg(REG_CTRL, 32'd1);
    repeat (30) @(negedge clk);
    tap_burst(96);
    wait_load_request(4000);
    repeat (200) @(negedge clk);

    // A read response held on cfg_out and a write cut after its header
    cfg_out_tready = 1'b0;
    read_reg(REG_ID);
    repeat (20) @(negedge clk);
    ring_word(header(OP_WRITE, 8'h30, 8'd2, REG_BLOCKS), 1'b0);
    if (load_requests == 0 || cfg_out_tvalid !== 1'b1) begin
      $display("NOTE load requests %0d, cfg_out_tvalid %b", load_requests, cfg_out_tvalid);
      finish("FOURSTATE FAIL: no activity at the later reset");
    end
    $display("NOTE cycle %0d later reset with %0d load requests seen and a response on cfg_out",
             cycle, load_requests);

    // Later reset in mid-traffic, with the tap still running
    fork
      tap_burst(SHORT_RESET + 40);
      begin
        rst_n = 1'b0;
        repeat (SHORT_RESET) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    cfg_out_tready = 1'b1;

    // One estimate after the later reset, starting with the rest of the
    // cut write
    repeat (10) @(negedge clk);
    ring_word(64'd1, 1'b0);
    ring_word(64'd1, 1'b1);
    write_reg(REG_CTRL, 32'd1);
    read_reg(REG_ID);
    repeat (30) @(negedge clk);
    tap_burst(80);
    if (!$test$plusargs("solve_reset")) begin
      repeat (check_cycles) @(negedge clk);
      finish(unknown_samples == 0 ? "FOURSTATE PASS" : "FOURSTATE FAIL");
    end
    wait_solver_busy(SOLVE_LIMIT);
    if (dut.u_solver.seq_solve_busy !== 1'b1) begin
      finish("FOURSTATE FAIL: no solve started after the first later reset");
    end
    repeat (200) @(negedge clk);
    $display("NOTE cycle %0d later reset in the solve", cycle);

    // Later reset in the solve
    rst_n = 1'b0;
    repeat (SHORT_RESET) @(negedge clk);
    rst_n = 1'b1;
    read_reg(REG_ID);
    repeat (check_cycles) @(negedge clk);
    finish(unknown_samples == 0 ? "FOURSTATE PASS" : "FOURSTATE FAIL");
  end

  // Watchdog
  initial begin
    #(10 * (check_cycles + SOLVE_LIMIT + 20000));
    finish("FOURSTATE FAIL: watchdog");
  end

endmodule
