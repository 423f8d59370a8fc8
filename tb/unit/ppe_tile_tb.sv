// ===========================================================================
// ppe_tile_tb.sv  Four-tile unit testbench against model vectors
// ===========================================================================

`timescale 1ns / 1ps

module ppe_tile_tb;

  parameter int LANES          = 4;
  parameter int MAX_BLOCKS     = 16;
  parameter int WATCHDOG       = 2_000_000;
  parameter int GATHER_WORDS   = 1088;
  parameter int GATHER_LIMIT   = 1200;
  parameter int BLOCK_LIMIT    = 40000;

  // ---------------------------------------------------------------------------
  // Clock, reset and hub
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic         seq_block_start;
  logic         seq_block_first;
  logic         seq_acc_start;
  logic         seq_gather_start;
  logic         blk_valid;
  logic [5:0]   blk_index;
  logic [175:0] blk_data;
  logic         reg_wr;
  logic         reg_rd;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;

  logic [3:0]   load_req;
  logic [3:0]   fft_done;
  logic [3:0]   acc_done;
  logic [3:0]   out_valid;
  logic [63:0]  out_data [4];
  logic [3:0]   rvalid;
  logic [31:0]  rdata [4];
  logic         hub_valid;
  logic [63:0]  hub_data;
  logic [15:0]  scan_out [4];

  for (genvar t = 0; t < 4; t++) begin : g_tile
    ppe_tile #(
      .LANES (LANES)
    ) u_tile (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .scan_in          (16'd0),
      .scan_out         (scan_out[t]),
      .seq_tile_index   (2'(t)),
      .seq_block_start  (seq_block_start),
      .seq_block_first  (seq_block_first),
      .seq_load_req     (load_req[t]),
      .seq_fft_done     (fft_done[t]),
      .seq_acc_start    (seq_acc_start),
      .seq_acc_done     (acc_done[t]),
      .seq_gather_start (seq_gather_start),
      .blk_valid        (blk_valid),
      .blk_index        (blk_index),
      .blk_data         (blk_data),
      .col_out_valid    (out_valid[t]),
      .col_out_data     (out_data[t]),
      .col_in_valid     (hub_valid),
      .col_in_data      (hub_data),
      .reg_wr           (reg_wr),
      .reg_rd           (reg_rd),
      .reg_addr         (reg_addr),
      .reg_wdata        (reg_wdata),
      .reg_rvalid       (rvalid[t]),
      .reg_rdata        (rdata[t])
    );
  end

  // One-register OR hub
  always @(posedge clk) begin
    hub_valid <= |out_valid;
    hub_data  <= out_data[0] | out_data[1] | out_data[2] | out_data[3];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  int errors = 0;
  int monitor_errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Slot rule of the hub and lockstep of the tiles
  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(out_valid) > 1) begin
        $display("ERROR cycle %0d: %0d tiles drive the hub", cycle, $countones(out_valid));
        monitor_errors <= monitor_errors + 1;
      end
      for (int t = 0; t < 4; t++) begin
        if (!out_valid[t] && out_data[t] != 64'd0) begin
          $display("ERROR cycle %0d: tile %0d drives data outside its slot", cycle, t);
          monitor_errors <= monitor_errors + 1;
        end
      end
      if (load_req != 4'd0 && load_req != 4'hf) begin
        $display("ERROR cycle %0d: load requests out of lockstep %b", cycle, load_req);
        monitor_errors <= monitor_errors + 1;
      end
      if (acc_done != 4'd0 && acc_done != 4'hf) begin
        $display("ERROR cycle %0d: accumulation done out of lockstep %b", cycle, acc_done);
        monitor_errors <= monitor_errors + 1;
      end
    end
    if ((rst_n === 1'b1) && (^{load_req, fft_done, acc_done, out_valid, rvalid, scan_out[0],
                               out_data[0], out_data[1], out_data[2], out_data[3],
                               rdata[0], rdata[1], rdata[2], rdata[3]} === 1'bx)) begin
      $display("ERROR cycle %0d: unknown output", cycle);
      monitor_errors <= monitor_errors + 1;
    end
  end

  // Clock gates follow the units: no FFT clock while accumulating, no lane
  // clock during the FFT phase
  logic phase_fft = 1'b0;
  logic phase_acc = 1'b0;
  int   fft_clock_cycles = 0;
  int   lane_clock_cycles = 0;
  logic [3:0] fft_enables;
  logic [3:0] lane_enables;

  for (genvar t = 0; t < 4; t++) begin : g_enable
    assign fft_enables[t]  = g_tile[t].u_tile.fft_enable;
    assign lane_enables[t] = g_tile[t].u_tile.lane_enable;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (phase_acc && (fft_enables != 4'd0)) begin
        $display("ERROR cycle %0d: FFT clock enabled during accumulation", cycle);
        monitor_errors <= monitor_errors + 1;
      end
      if (phase_fft && (lane_enables != 4'd0)) begin
        $display("ERROR cycle %0d: lane clock enabled during the FFT phase", cycle);
        monitor_errors <= monitor_errors + 1;
      end
      fft_clock_cycles  <= fft_clock_cycles + int'(fft_enables[0]);
      lane_clock_cycles <= lane_clock_cycles + int'(lane_enables[0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  string       case_dir;
  logic [175:0] beats [64*MAX_BLOCKS];
  logic [63:0] expected_gather [GATHER_WORDS];
  logic [63:0] expected_columns [4*1024];
  logic [63:0] expected_error [4*256];
  logic [31:0] disp [4];
  int          block_count;

  task automatic read_config();
    int     fd;
    int     code;
    string  line;
    string  key;
    int     tile;
    longint value;
    fd = $fopen({case_dir, "/config.txt"}, "r");
    if (fd == 0) begin
      $display("ERROR cannot open %s/config.txt", case_dir);
      $display("BENCH FAIL");
      $finish;
      return;
    end
    block_count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      code = $sscanf(line, "%s", key);
      if (code != 1) begin
        continue;
      end
      if (key == "disp_coeff") begin
        code = $sscanf(line, "%s %d %d", key, tile, value);
        disp[tile] = 32'(value);
      end else if (key == "blocks") begin
        code = $sscanf(line, "%s %d", key, block_count);
      end
    end
    $fclose(fd);
    if (block_count < 1 || block_count > MAX_BLOCKS) begin
      $display("ERROR block count %0d outside 1 to %0d", block_count, MAX_BLOCKS);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register bus
  // ---------------------------------------------------------------------------

  task automatic register_write(input logic [9:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_wr = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(negedge clk);
    reg_wr = 1'b0;
  endtask

  task automatic register_read(input logic [9:0] address, input int owner, input logic [31:0] expected,
                               input logic [31:0] mask);
    int answers;
    @(negedge clk);
    reg_rd = 1'b1;
    reg_addr = address;
    @(negedge clk);
    reg_rd = 1'b0;
    answers = 0;
    for (int wait_cycle = 0; wait_cycle < 8; wait_cycle++) begin
      @(negedge clk);
      for (int t = 0; t < 4; t++) begin
        if (rvalid[t]) begin
          answers++;
          if (t != owner) begin
            $display("ERROR read of 0x%03h answered by tile %0d", address, t);
            errors++;
          end else if ((rdata[t] & mask) != (expected & mask)) begin
            $display("ERROR read of 0x%03h gave %08h, expected %08h", address, rdata[t], expected);
            errors++;
          end
        end else if (rdata[t] != 32'd0) begin
          $display("ERROR tile %0d read data not zero without valid", t);
          errors++;
        end
      end
    end
    if (answers != (owner >= 0 ? 1 : 0)) begin
      $display("ERROR read of 0x%03h answered %0d times", address, answers);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Block bus: one replay per request from all four tiles
  // ---------------------------------------------------------------------------

  int current_block;
  int replays;
  int seed = 1;

  initial begin
    blk_valid = 1'b0;
    blk_index = '0;
    blk_data  = '0;
    replays   = 0;
    forever begin
      @(negedge clk);
      if (load_req == 4'hf) begin
        int latency;
        latency = 1 + ($urandom(seed) % 6);
        seed++;
        repeat (latency - 1) @(negedge clk);
        for (int beat = 0; beat < 64; beat++) begin
          blk_valid = 1'b1;
          blk_index = 6'(beat);
          blk_data = beats[64*current_block + beat];
          @(negedge clk);
          blk_valid = 1'b0;
          blk_data = {176{1'b1}};
          @(negedge clk);
        end
        blk_data = '0;
        replays++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Debug comparison of column banks and error spectrum
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] reverse4(input logic [7:0] value);
    return {value[1:0], value[3:2], value[5:4], value[7:6]};
  endfunction

  task automatic compare_memories();
    int column_errors;
    int error_errors;
    logic [63:0] word;
    logic [7:0]  place;
    column_errors = 0;
    error_errors  = 0;
    for (int t = 0; t < 4; t++) begin
      for (int i = 0; i < 1024; i++) begin
        case (t)
          0: word = bank_word0(i);
          1: word = bank_word1(i);
          2: word = bank_word2(i);
          default: word = bank_word3(i);
        endcase
        if (word !== expected_columns[1024 * t + i]) begin
          if (column_errors < 8) begin
            $display("ERROR tile %0d column word %0d: %016h, expected %016h", t, i, word, expected_columns[1024 * t + i]);
          end
          column_errors++;
        end
      end
      for (int k = 0; k < 256; k++) begin
        place = reverse4(8'(k));
        case (t)
          0: word = error_word0(place);
          1: word = error_word1(place);
          2: word = error_word2(place);
          default: word = error_word3(place);
        endcase
        if (word !== expected_error[256 * t + k]) begin
          if (error_errors < 8) begin
            $display("ERROR tile %0d error bin %0d: %016h, expected %016h", t, k, word, expected_error[256 * t + k]);
          end
          error_errors++;
        end
      end
    end
    $display("INFO column word mismatches %0d, error bin mismatches %0d", column_errors, error_errors);
    errors += column_errors + error_errors;
  endtask

  `define PPE_BANK_WORD(name, t) \
    function automatic logic [63:0] name(input int i); \
      case (i / 256) \
        0: return g_tile[t].u_tile.u_column_bank0.u_ram.mem[i % 256]; \
        1: return g_tile[t].u_tile.u_column_bank1.u_ram.mem[i % 256]; \
        2: return g_tile[t].u_tile.u_column_bank2.u_ram.mem[i % 256]; \
        default: return g_tile[t].u_tile.u_column_bank3.u_ram.mem[i % 256]; \
      endcase \
    endfunction

  `define PPE_ERROR_WORD(name, t) \
    function automatic logic [63:0] name(input logic [7:0] place); \
      if (place[0] ^ place[2] ^ place[4] ^ place[6]) begin \
        return g_tile[t].u_tile.u_fft_bank1.u_regfile.mem[place[7:1]]; \
      end \
      return g_tile[t].u_tile.u_fft_bank0.u_regfile.mem[place[7:1]]; \
    endfunction

  `PPE_BANK_WORD(bank_word0, 0)
  `PPE_BANK_WORD(bank_word1, 1)
  `PPE_BANK_WORD(bank_word2, 2)
  `PPE_BANK_WORD(bank_word3, 3)
  `PPE_ERROR_WORD(error_word0, 0)
  `PPE_ERROR_WORD(error_word1, 1)
  `PPE_ERROR_WORD(error_word2, 2)
  `PPE_ERROR_WORD(error_word3, 3)

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    int block_cycles;
    int start_cycle;
    int gather_count;
    int gather_errors;
    int gather_start_cycle;
    int last_block_cycles;

    seq_block_start  = 1'b0;
    seq_block_first  = 1'b0;
    seq_acc_start    = 1'b0;
    seq_gather_start = 1'b0;
    reg_wr           = 1'b0;
    reg_rd           = 1'b0;
    reg_addr         = '0;
    reg_wdata        = '0;
    current_block    = 0;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case=DIR given");
      $display("BENCH FAIL");
      $finish;
    end
    read_config();
    $readmemh({case_dir, "/blocks.hex"}, beats, 0, 64 * block_count - 1);
    $readmemh({case_dir, "/expected_gather.hex"}, expected_gather);
    for (int t = 0; t < 4; t++) begin
      $readmemh($sformatf("%s/columns_t%0d.hex", case_dir, t), expected_columns, 1024 * t, 1024 * t + 1023);
      $readmemh($sformatf("%s/error_t%0d.hex", case_dir, t), expected_error, 256 * t, 256 * t + 255);
    end
    if ((^expected_gather[GATHER_WORDS-1] === 1'bx) || (^beats[64 * block_count - 1] === 1'bx)) begin
      $display("ERROR vector files of %s incomplete", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    $display("INFO case %s, %0d blocks, LANES %0d", case_dir, block_count, LANES);

    // Minimum-length reset
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Registers: information, window decode and coefficients
    for (int t = 0; t < 4; t++) begin
      register_read(10'h100 + 10'(32 * t), t, {21'd0, 3'(LANES), 6'd0, 2'(t)}, 32'hffffffff);
      register_write(10'h102 + 10'(32 * t), disp[t]);
    end
    for (int t = 0; t < 4; t++) begin
      register_read(10'h102 + 10'(32 * t), t, disp[t], 32'hffffffff);
      register_read(10'h101 + 10'(32 * t), t, 32'd0, 32'hffffffff);
    end
    register_read(10'h103, -1, 32'd0, 32'd0);
    register_read(10'h180, -1, 32'd0, 32'd0);

    // Blocks
    for (int b = 0; b < block_count; b++) begin
      current_block = b;
      @(negedge clk);
      seq_block_start = 1'b1;
      seq_block_first = (b == 0);
      start_cycle = cycle;
      @(negedge clk);
      seq_block_start = 1'b0;
      seq_block_first = 1'b0;
      repeat (2) @(negedge clk);
      phase_fft = 1'b1;
      wait (fft_done == 4'hf);
      phase_fft = 1'b0;
      @(negedge clk);
      register_read(10'h101, 0, 32'd0, 32'h00000007);
      seq_acc_start = 1'b1;
      @(negedge clk);
      seq_acc_start = 1'b0;
      repeat (2) @(negedge clk);
      phase_acc = 1'b1;
      wait (acc_done == 4'hf);
      phase_acc = 1'b0;
      block_cycles = cycle - start_cycle;
      last_block_cycles = block_cycles;
      $display("INFO block %0d done in %0d cycles, %0d replays, tile 0 clock enables: FFT %0d, lanes %0d",
               b, block_cycles, replays, fft_clock_cycles, lane_clock_cycles);
      fft_clock_cycles  = 0;
      lane_clock_cycles = 0;
      // Fewer than four lanes miss the budget by design
      if (LANES >= 4 && block_cycles > BLOCK_LIMIT) begin
        $display("ERROR block %0d took %0d cycles, limit %0d", b, block_cycles, BLOCK_LIMIT);
        errors++;
      end
      @(negedge clk);
    end
    if (replays != 9 * block_count) begin
      $display("ERROR %0d replays for %0d blocks", replays, block_count);
      errors++;
    end
    compare_memories();

    // Gather while the tiles run the FFT phase of one more block
    @(negedge clk);
    current_block = 0;
    seq_block_start = 1'b1;
    @(negedge clk);
    seq_block_start = 1'b0;
    repeat (5) @(negedge clk);
    seq_gather_start = 1'b1;
    gather_start_cycle = cycle;
    @(negedge clk);
    seq_gather_start = 1'b0;
    gather_count  = 0;
    gather_errors = 0;
    while (gather_count < GATHER_WORDS && cycle - gather_start_cycle < GATHER_LIMIT + 8) begin
      @(negedge clk);
      if (hub_valid) begin
        if (hub_data !== expected_gather[gather_count]) begin
          if (gather_errors < 10) begin
            $display("ERROR gather word %0d: %016h, expected %016h", gather_count, hub_data,
                     expected_gather[gather_count]);
          end
          gather_errors++;
        end
        gather_count++;
      end
    end
    if (gather_count != GATHER_WORDS) begin
      $display("ERROR gather gave %0d words", gather_count);
      errors++;
    end
    if (cycle - gather_start_cycle > GATHER_LIMIT) begin
      $display("ERROR gather took %0d cycles", cycle - gather_start_cycle);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (hub_valid) begin
      $display("ERROR hub words after the gather");
      errors++;
    end
    $display("INFO gather mismatches %0d of %0d words, %0d cycles", gather_errors, GATHER_WORDS,
             cycle - gather_start_cycle);
    errors += gather_errors;
    wait (fft_done == 4'hf);
    register_read(10'h121, 1, 32'h00000080, 32'h000000f7);

    errors += monitor_errors;
    $display("FIGURE tile_block_cycles %0d", last_block_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("ERROR count %0d", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
