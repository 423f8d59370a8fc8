// ===========================================================================
// ppe_sequencer_tb.sv  Unit testbench of the block and gather sequencer
// ===========================================================================

`timescale 1ns/1ps

module ppe_sequencer_tb;

  localparam int WATCHDOG_CYCLES = 2000000;
  localparam int GATHER_WORDS    = 1088;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        enable = 1'b0;
  logic [15:0] blocks_setting = 16'd1;
  logic        block_captured = 1'b0;
  logic        capture_buffer = 1'b0;
  logic [1:0]  buffer_full;
  logic        replay_start;
  logic        replay_buffer;
  logic        replay_done = 1'b0;
  logic [3:0]  tile_load_req = 4'd0;
  logic [3:0]  tile_fft_done = 4'd0;
  logic [3:0]  tile_acc_done = 4'd0;
  logic        solve_busy = 1'b0;
  logic        hub_valid = 1'b0;
  logic        profile_stored = 1'b0;
  logic        seq_block_start;
  logic        seq_block_first;
  logic        seq_acc_start;
  logic        seq_gather_start;
  logic        seq_solve_start;
  logic        estimate_running;
  logic        solve_running;
  logic [31:0] estimates;
  logic [15:0] blocks_done;
  logic [31:0] block_cycles;
  logic [31:0] solve_cycles;

  always #5 clk = ~clk;

  ppe_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .enable           (enable),
    .blocks_setting   (blocks_setting),
    .block_captured   (block_captured),
    .capture_buffer   (capture_buffer),
    .buffer_full      (buffer_full),
    .replay_start     (replay_start),
    .replay_buffer    (replay_buffer),
    .replay_done      (replay_done),
    .tile_load_req    (tile_load_req),
    .tile_fft_done    (tile_fft_done),
    .tile_acc_done    (tile_acc_done),
    .solve_busy       (solve_busy),
    .hub_valid        (hub_valid),
    .profile_stored   (profile_stored),
    .seq_block_start  (seq_block_start),
    .seq_block_first  (seq_block_first),
    .seq_acc_start    (seq_acc_start),
    .seq_gather_start (seq_gather_start),
    .seq_solve_start  (seq_solve_start),
    .estimate_running (estimate_running),
    .solve_running    (solve_running),
    .estimates        (estimates),
    .blocks_done      (blocks_done),
    .block_cycles     (block_cycles),
    .solve_cycles     (solve_cycles)
  );

  // ------------------------------------------------------------------------
  // Bookkeeping
  // ------------------------------------------------------------------------

  int seed;
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("ERROR watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------------
  // Capture model: blocks are offered in turn whenever a buffer is free
  // ------------------------------------------------------------------------

  int blocks_to_capture = 0;
  int blocks_captured_count = 0;

  always @(negedge clk) begin
    block_captured = 1'b0;
    if (reset_n && blocks_to_capture > 0 && !buffer_full[capture_buffer] && $urandom_range(99) < 5) begin
      block_captured = 1'b1;
      blocks_to_capture--;
      blocks_captured_count++;
    end
  end

  always @(posedge clk) begin
    if (block_captured) begin
      capture_buffer <= ~capture_buffer;
    end
  end

  // ------------------------------------------------------------------------
  // Replay model, 64 beats every second cycle
  // ------------------------------------------------------------------------

  initial begin
    forever begin
      @(posedge clk);
      if (replay_start) begin
        repeat (130) @(negedge clk);
        replay_done = 1'b1;
        @(negedge clk);
        replay_done = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tile model
  // ------------------------------------------------------------------------

  bit tile_active = 1'b0;
  int blocks_processed = 0;
  int first_blocks = 0;
  int acc_waits = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (seq_block_start) begin
        if (tile_active) begin
          fail("block start while the tiles are busy");
        end
        tile_active = 1'b1;
        if (seq_block_first) begin
          first_blocks++;
        end
        for (int replay = 0; replay < 9; replay++) begin
          repeat (2 + $urandom_range(5)) @(negedge clk);
          tile_load_req = 4'hF;
          @(negedge clk);
          tile_load_req = 4'h0;
          repeat (140) @(negedge clk);
        end
        repeat (200 + $urandom_range(300)) @(negedge clk);
        tile_fft_done = 4'hF;
        @(posedge clk);
        while (!seq_acc_start) begin
          acc_waits++;
          @(posedge clk);
        end
        @(negedge clk);
        tile_fft_done = 4'h0;
        repeat (300 + $urandom_range(300)) @(negedge clk);
        tile_acc_done = 4'hF;
        @(negedge clk);
        tile_acc_done = 4'h0;
        blocks_processed++;
        tile_active = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Gather and solver model
  // ------------------------------------------------------------------------

  int  solve_length = 3000;
  int  gathers = 0;
  int  gather_words_seen = 0;
  bit  gather_active = 1'b0;

  always @(posedge clk) begin
    if (seq_gather_start != seq_solve_start) begin
      fail("gather start and solve start differ");
    end
    if (seq_gather_start && (solve_busy || gather_active)) begin
      fail("gather started while the solver is busy");
    end
    if (seq_acc_start && gather_active) begin
      fail("accumulation started during a gather");
    end
    if (seq_acc_start && tile_fft_done != 4'hF) begin
      fail("accumulation started before the FFT phase ended");
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (seq_gather_start) begin
        gathers++;
        @(negedge clk);
        gather_active = 1'b1;
        repeat (3) @(negedge clk);
        solve_busy = 1'b1;
        gather_words_seen = 0;
        while (gather_words_seen < GATHER_WORDS) begin
          hub_valid = ($urandom_range(99) < 95);
          if (hub_valid) begin
            gather_words_seen++;
          end
          @(negedge clk);
        end
        hub_valid     = 1'b0;
        gather_active = 1'b0;
        repeat (solve_length) @(negedge clk);
        profile_stored = 1'b1;
        @(negedge clk);
        profile_stored = 1'b0;
        repeat (3) @(negedge clk);
        solve_busy = 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  task automatic wait_idle();
    while (blocks_to_capture > 0 || buffer_full != 2'b00 || tile_active || solve_busy || gather_active
           || u_sequencer.gather_pending) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic expect_value(input string name, input int value, input int expected);
    if (value != expected) begin
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    end
  endtask

  task automatic test_estimates();
    int gathers_before;
    int firsts_before;
    gathers_before    = gathers;
    firsts_before     = first_blocks;
    blocks_setting    = 16'd3;
    enable            = 1'b1;
    blocks_to_capture = 9;
    wait_idle();
    expect_value("estimates of three blocks", gathers - gathers_before, 3);
    expect_value("first blocks", first_blocks - firsts_before, 3);
    expect_value("ESTIMATES", int'(estimates), gathers);
    expect_value("BLOCKS_DONE", int'(blocks_done), 3);

    // BLOCKS written inside an estimate counts from the next one
    gathers_before    = gathers;
    blocks_setting    = 16'd2;
    blocks_to_capture = 4;
    while (!seq_block_start) begin
      @(posedge clk);
    end
    @(negedge clk);
    blocks_setting = 16'd1;
    wait_idle();
    expect_value("estimates of two, one and one blocks", gathers - gathers_before, 3);

    gathers_before    = gathers;
    blocks_setting    = 16'd0;
    blocks_to_capture = 2;
    wait_idle();
    expect_value("estimates with BLOCKS = 0", gathers - gathers_before, 2);
    expect_value("BLOCKS_DONE", int'(blocks_done), 1);
    if (block_cycles == 32'd0 || solve_cycles < 32'(solve_length)) begin
      fail($sformatf("cycle counts %0d and %0d", block_cycles, solve_cycles));
    end
    $display("INFO BLOCK_CYCLES %0d, SOLVE_CYCLES %0d", block_cycles, solve_cycles);
  endtask

  // Estimates complete while the solver is busy, so the next accumulation waits
  task automatic test_solver_busy();
    int gathers_before;
    int waits_before;
    gathers_before    = gathers;
    waits_before      = acc_waits;
    solve_length      = 20000;
    blocks_setting    = 16'd1;
    blocks_to_capture = 5;
    wait_idle();
    expect_value("estimates of one block with a slow solver", gathers - gathers_before, 5);
    if (acc_waits - waits_before < 1000) begin
      fail("accumulation never waited for the gather");
    end
    solve_length = 3000;
  endtask

  // ENABLE cleared inside an estimate drops it; the next enable starts anew
  task automatic test_disable();
    int gathers_before;
    int firsts_before;
    int processed_before;
    gathers_before    = gathers;
    firsts_before     = first_blocks;
    processed_before  = blocks_processed;
    blocks_setting    = 16'd4;
    blocks_to_capture = 3;
    while (blocks_to_capture > 0 || blocks_processed == processed_before) begin
      @(posedge clk);
    end
    @(negedge clk);
    enable = 1'b0;
    if (estimate_running) begin
      repeat (2) @(posedge clk);
      if (estimate_running) begin
        fail("estimate still running after ENABLE was cleared");
      end
    end
    wait_idle();
    expect_value("blocks processed after disable", blocks_processed - processed_before, 3);
    expect_value("gathers of a dropped estimate", gathers - gathers_before, 0);
    enable            = 1'b1;
    blocks_setting    = 16'd2;
    blocks_to_capture = 2;
    wait_idle();
    expect_value("gathers after enable", gathers - gathers_before, 1);
    expect_value("first blocks after enable", first_blocks - firsts_before, 2);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("INFO seed %0d", seed);
    void'($urandom(seed));
    repeat (10) @(negedge clk);
    reset_n = 1'b1;
    repeat (5) @(negedge clk);

    test_estimates();
    test_solver_busy();
    test_disable();

    $display("INFO %0d blocks, %0d estimates gathered", blocks_processed, gathers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
