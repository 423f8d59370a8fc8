// ===========================================================================
// ppe_capture_tb.sv  Unit testbench of capture, block buffers and replay
// ===========================================================================

`timescale 1ns/1ps

module ppe_capture_tb;

  localparam int WATCHDOG_CYCLES = 600000;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;

  logic [175:0] tap_in_data = 176'd0;
  logic         tap_in_valid = 1'b0;
  logic         tap_in_first = 1'b0;
  logic [175:0] west_data;
  logic         west_valid;
  logic         west_first;
  logic [175:0] middle_data;
  logic         middle_valid;
  logic         middle_first;
  logic [175:0] tap_out_data;
  logic         tap_out_valid;
  logic         tap_out_first;

  logic         enable = 1'b0;
  logic         block_captured;
  logic         capture_buffer;
  logic [31:0]  blocks_lost;
  logic         write_enable;
  logic         write_buffer;
  logic [5:0]   write_address;
  logic [175:0] write_data;
  logic [1:0]   buffer_full;

  logic         buffer0_chip_enable;
  logic         buffer0_write_enable;
  logic [5:0]   buffer0_address;
  logic [255:0] buffer0_read_data;
  logic         buffer1_chip_enable;
  logic         buffer1_write_enable;
  logic [5:0]   buffer1_address;
  logic [255:0] buffer1_read_data;
  logic [255:0] buffer_write_data;

  logic         replay_start;
  logic         replay_buffer;
  logic         replay_done;
  logic         blk_valid;
  logic [5:0]   blk_index;
  logic [175:0] blk_data;

  logic         seq_block_start;
  logic         seq_block_first;
  logic         seq_acc_start;
  logic         seq_gather_start;
  logic         seq_solve_start;
  logic [3:0]   tile_load_req = 4'd0;
  logic [3:0]   tile_fft_done = 4'd0;
  logic [3:0]   tile_acc_done = 4'd0;
  logic         estimate_running;
  logic         solve_running;
  logic [31:0]  estimates;
  logic [15:0]  blocks_done;
  logic [31:0]  block_cycles;
  logic [31:0]  solve_cycles;

  always #5 clk = ~clk;

  ppe_tap_stage u_tap_west_stage (
    .clk            (clk),
    .beat_data_in   (tap_in_data),
    .beat_valid_in  (tap_in_valid),
    .beat_first_in  (tap_in_first),
    .beat_data_out  (west_data),
    .beat_valid_out (west_valid),
    .beat_first_out (west_first)
  );

  ppe_tap_stage u_tap_middle_stage (
    .clk            (clk),
    .beat_data_in   (west_data),
    .beat_valid_in  (west_valid),
    .beat_first_in  (west_first),
    .beat_data_out  (middle_data),
    .beat_valid_out (middle_valid),
    .beat_first_out (middle_first)
  );

  ppe_tap_stage u_tap_east_stage (
    .clk            (clk),
    .beat_data_in   (middle_data),
    .beat_valid_in  (middle_valid),
    .beat_first_in  (middle_first),
    .beat_data_out  (tap_out_data),
    .beat_valid_out (tap_out_valid),
    .beat_first_out (tap_out_first)
  );

  ppe_capture u_capture (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .beat_data      (west_data),
    .beat_valid     (west_valid),
    .beat_first     (west_first),
    .enable         (enable),
    .buffer_full    (buffer_full),
    .block_captured (block_captured),
    .capture_buffer (capture_buffer),
    .blocks_lost    (blocks_lost),
    .write_enable   (write_enable),
    .write_buffer   (write_buffer),
    .write_address  (write_address),
    .write_data     (write_data)
  );

  ppe_sram_64x256 u_block_buffer0 (
    .clk          (clk),
    .chip_enable  (buffer0_chip_enable),
    .write_enable (buffer0_write_enable),
    .address      (buffer0_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer0_read_data)
  );

  ppe_sram_64x256 u_block_buffer1 (
    .clk          (clk),
    .chip_enable  (buffer1_chip_enable),
    .write_enable (buffer1_write_enable),
    .address      (buffer1_address),
    .write_data   (buffer_write_data),
    .read_data    (buffer1_read_data)
  );

  ppe_replay u_replay (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (1'b0),
    .replay_start         (replay_start),
    .replay_buffer        (replay_buffer),
    .replay_done          (replay_done),
    .write_enable         (write_enable),
    .write_buffer         (write_buffer),
    .write_address        (write_address),
    .write_data           (write_data),
    .buffer0_chip_enable  (buffer0_chip_enable),
    .buffer0_write_enable (buffer0_write_enable),
    .buffer0_address      (buffer0_address),
    .buffer0_read_data    (buffer0_read_data),
    .buffer1_chip_enable  (buffer1_chip_enable),
    .buffer1_write_enable (buffer1_write_enable),
    .buffer1_address      (buffer1_address),
    .buffer1_read_data    (buffer1_read_data),
    .buffer_write_data    (buffer_write_data),
    .blk_valid            (blk_valid),
    .blk_index            (blk_index),
    .blk_data             (blk_data)
  );

  ppe_sequencer u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .enable           (enable),
    .blocks_setting   (16'd60000),
    .block_captured   (block_captured),
    .capture_buffer   (capture_buffer),
    .buffer_full      (buffer_full),
    .replay_start     (replay_start),
    .replay_buffer    (replay_buffer),
    .replay_done      (replay_done),
    .tile_load_req    (tile_load_req),
    .tile_fft_done    (tile_fft_done),
    .tile_acc_done    (tile_acc_done),
    .solve_busy       (1'b0),
    .hub_valid        (1'b0),
    .profile_stored   (1'b0),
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
  // Tap forwarding latency
  // ------------------------------------------------------------------------

  logic [177:0] tap_history [3];
  int           tap_checks = 0;

  always @(posedge clk) begin
    if (cycle >= 3) begin
      tap_checks++;
      if ({tap_out_valid, tap_out_first, tap_out_data} !== tap_history[2]) begin
        fail("tap output is not the input of three cycles before");
      end
    end
    tap_history[2] <= tap_history[1];
    tap_history[1] <= tap_history[0];
    tap_history[0] <= {tap_in_valid, tap_in_first, tap_in_data};
  end

  // ------------------------------------------------------------------------
  // Capture reference, applied to the beats at the west stage output
  // ------------------------------------------------------------------------

  bit           model_in_burst = 1'b0;
  int           model_count = 0;
  bit           model_capturing = 1'b0;
  int           model_lost = 0;
  int           model_blocks = 0;
  int           model_skipped = 0;
  logic [175:0] model_block [$];
  logic [175:0] expected_beats [$];

  always @(posedge clk) begin
    int position;
    bit burst_beat;
    if (!reset_n) begin
      model_in_burst  = 1'b0;
      model_count     = 0;
      model_capturing = 1'b0;
    end else begin
      burst_beat = west_valid && (west_first || model_in_burst);
      position   = west_first ? 0 : model_count;
      // A first beat abandons a block and may start the next one at once
      if (model_capturing && (!west_valid || west_first)) begin
        model_lost++;
        model_capturing = 1'b0;
      end else if (model_capturing && !enable) begin
        model_capturing = 1'b0;
      end else if (model_capturing) begin
        model_block.push_back(west_data);
        if (position == 63) begin
          foreach (model_block[i]) begin
            expected_beats.push_back(model_block[i]);
          end
          model_blocks++;
          model_capturing = 1'b0;
        end
      end
      if (!model_capturing && burst_beat && position == 0 && enable) begin
        if (buffer_full[u_capture.capture_buffer]) begin
          model_skipped++;
        end else begin
          model_capturing = 1'b1;
          model_block.delete();
          model_block.push_back(west_data);
        end
      end
      model_in_burst = burst_beat;
      if (burst_beat) begin
        model_count = (position + 1) % 64;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tile model, four tiles in lockstep
  // ------------------------------------------------------------------------

  int tile_delay_max = 4;
  bit tile_active = 1'b0;
  int replays_checked = 0;
  int blocks_replayed = 0;

  task automatic tile_block();
    logic [175:0] block [$];
    int           beat;
    int           last_beat_cycle;
    if (expected_beats.size() < 64) begin
      fail("block start without a captured block");
      return;
    end
    for (int i = 0; i < 64; i++) begin
      block.push_back(expected_beats.pop_front());
    end
    for (int replay = 0; replay < 9; replay++) begin
      repeat (1 + $urandom_range(tile_delay_max)) @(negedge clk);
      tile_load_req = 4'hF;
      @(negedge clk);
      tile_load_req = 4'h0;
      beat = 0;
      last_beat_cycle = cycle;
      while (beat < 64) begin
        @(posedge clk);
        if (blk_valid) begin
          if (blk_index != 6'(beat)) begin
            fail($sformatf("replay beat %0d carries index %0d", beat, blk_index));
          end
          if (blk_data !== block[beat]) begin
            fail($sformatf("replay %0d beat %0d data differs", replay, beat));
          end
          if (beat > 0 && cycle - last_beat_cycle != 2) begin
            fail($sformatf("replay beat %0d after %0d cycles", beat, cycle - last_beat_cycle));
          end
          last_beat_cycle = cycle;
          beat++;
        end
        if (cycle - last_beat_cycle > 200) begin
          fail("replay stalled");
          return;
        end
      end
      replays_checked++;
      @(posedge clk);
      if (blk_valid) begin
        fail("block bus beat after the 64th");
      end
    end
    repeat ($urandom_range(tile_delay_max * 20)) @(negedge clk);
    tile_fft_done = 4'hF;
    while (!seq_acc_start) begin
      @(negedge clk);
    end
    tile_fft_done = 4'h0;
    repeat (2 + $urandom_range(tile_delay_max * 10)) @(negedge clk);
    tile_acc_done = 4'hF;
    @(negedge clk);
    tile_acc_done = 4'h0;
    blocks_replayed++;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (seq_block_start) begin
        tile_active = 1'b1;
        tile_block();
        tile_active = 1'b0;
      end
    end
  end

  // Spare bits of a block buffer word are written as zero
  always @(posedge clk) begin
    if (buffer0_write_enable && buffer_write_data[255:176] != 80'd0) begin
      fail("buffer 0 written with nonzero spare bits");
    end
    if (buffer1_write_enable && buffer_write_data[255:176] != 80'd0) begin
      fail("buffer 1 written with nonzero spare bits");
    end
    if (buffer0_write_enable && buffer1_write_enable) begin
      fail("both buffers written in one cycle");
    end
  end

  // ------------------------------------------------------------------------
  // Tap stimulus
  // ------------------------------------------------------------------------

  int beat_serial = 0;

  function automatic logic [175:0] beat_value();
    beat_serial++;
    return {$urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom), 32'(beat_serial)};
  endfunction

  task automatic drive_beat(input bit valid, input bit first);
    @(negedge clk);
    tap_in_valid = valid;
    tap_in_first = first;
    tap_in_data  = beat_value();
  endtask

  task automatic burst(input int length);
    for (int i = 0; i < length; i++) begin
      drive_beat(1'b1, i == 0);
    end
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      drive_beat(1'b0, $urandom_range(1));
    end
  endtask

  task automatic drain();
    idle(20);
    while (expected_beats.size() > 0 || buffer_full != 2'b00 || tile_active) begin
      idle(1);
    end
    idle(20);
  endtask

  task automatic check_counts(input string name);
    drain();
    if (blocks_lost != 32'(model_lost)) begin
      fail($sformatf("%s: BLOCKS_LOST %0d, expected %0d", name, blocks_lost, model_lost));
    end
    if (blocks_replayed != model_blocks) begin
      fail($sformatf("%s: %0d blocks replayed, %0d captured", name, blocks_replayed, model_blocks));
    end
    $display("INFO %s: %0d blocks, %0d lost, %0d boundaries skipped, %0d replays checked", name, model_blocks,
             model_lost, model_skipped, replays_checked);
  endtask

  // ------------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------------

  task automatic test_long_burst();
    int blocks_before;
    tile_delay_max = 2;
    blocks_before  = model_blocks;
    burst(64 * 12 + 17);
    idle(3);
    check_counts("long burst");
    if (model_blocks - blocks_before < 2) begin
      fail("a long burst gave fewer than two blocks");
    end
  endtask

  task automatic test_long_burst_slow_tiles();
    int skipped_before;
    tile_delay_max = 60;
    skipped_before = model_skipped;
    burst(64 * 40);
    idle(3);
    check_counts("long burst, slow tiles");
    if (model_skipped == skipped_before) begin
      fail("no block boundary met two full buffers");
    end
  endtask

  task automatic test_short_bursts();
    int lost_before;
    tile_delay_max = 3;
    lost_before    = model_lost;
    for (int i = 0; i < 40; i++) begin
      burst(1 + $urandom_range(62));
      idle(1 + $urandom_range(3));
    end
    check_counts("short bursts");
    if (model_lost - lost_before < 20) begin
      fail("short bursts lost too few blocks");
    end
  endtask

  // Burst B follows burst A of 96 beats with valid staying high
  task automatic test_back_to_back();
    int blocks_before;
    int lost_before;
    tile_delay_max = 2;
    for (int length = 64; length <= 192; length += 32) begin
      drain();
      blocks_before = model_blocks;
      lost_before   = model_lost;
      burst(96);
      burst(length);
      idle(2);
      check_counts($sformatf("bursts of 96 and %0d beats back to back", length));
      if (model_blocks - blocks_before < 2) begin
        fail($sformatf("back to back: %0d blocks, the first block of burst B is missing",
                       model_blocks - blocks_before));
      end
      if (model_lost - lost_before < 1) begin
        fail("back to back: the second block of burst A was not abandoned");
      end
    end
  endtask

  task automatic test_no_first();
    int blocks_before;
    blocks_before = model_blocks;
    for (int i = 0; i < 200; i++) begin
      drive_beat(1'b1, 1'b0);
    end
    idle(2);
    check_counts("valid beats without a first beat");
    if (model_blocks != blocks_before) begin
      fail("beats outside a burst were captured");
    end
  endtask

  task automatic test_enable();
    int blocks_before;
    int lost_before;
    blocks_before = model_blocks;
    lost_before   = model_lost;
    enable        = 1'b0;
    burst(200);
    idle(2);
    check_counts("capture disabled");
    if (model_blocks != blocks_before) begin
      fail("a block was captured while disabled");
    end
    enable = 1'b1;
    fork
      burst(100);
      begin
        repeat (30) @(negedge clk);
        enable = 1'b0;
      end
    join
    enable = 1'b1;
    idle(2);
    check_counts("capture disabled inside a block");
    if (model_blocks != blocks_before || model_lost != lost_before) begin
      fail("disabling inside a block captured or lost a block");
    end
  endtask

  task automatic test_random();
    tile_delay_max = 20;
    for (int i = 0; i < 300; i++) begin
      case ($urandom_range(5))
        0:       burst(1 + $urandom_range(300));
        1:       idle(1 + $urandom_range(5));
        2:       burst(64 * (1 + $urandom_range(3)));
        3:       drive_beat(1'b1, 1'b0);
        default: burst(60 + $urandom_range(10));
      endcase
    end
    idle(2);
    check_counts("random bursts");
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
    enable  = 1'b1;
    idle(5);

    test_long_burst();
    test_short_bursts();
    test_back_to_back();
    test_no_first();
    test_enable();
    test_long_burst_slow_tiles();
    test_random();

    if (tap_checks < 1000) begin
      fail("tap latency was hardly checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
