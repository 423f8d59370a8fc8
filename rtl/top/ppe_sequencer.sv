// ===========================================================================
// ppe_sequencer.sv  Block, accumulation and gather sequencing
// ===========================================================================

module ppe_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        enable,
  input  logic [15:0] blocks_setting,

  input  logic        block_captured,
  input  logic        capture_buffer,
  output logic [1:0]  buffer_full,

  output logic        replay_start,
  output logic        replay_buffer,
  input  logic        replay_done,

  input  logic [3:0]  tile_load_req,
  input  logic [3:0]  tile_fft_done,
  input  logic [3:0]  tile_acc_done,
  input  logic        solve_busy,
  input  logic        hub_valid,
  input  logic        profile_stored,

  output logic        seq_block_start,
  output logic        seq_block_first,
  output logic        seq_acc_start,
  output logic        seq_gather_start,
  output logic        seq_solve_start,

  output logic        estimate_running,
  output logic        solve_running,
  output logic [31:0] estimates,
  output logic [15:0] blocks_done,
  output logic [31:0] block_cycles,
  output logic [31:0] solve_cycles
);

  localparam logic [10:0] GATHER_LAST_WORD = 11'd1087;

  logic [3:0]  load_req_q;
  logic [3:0]  fft_done_q;
  logic [3:0]  acc_done_q;
  logic        solve_busy_q;

  logic [3:0]  load_pending;
  logic [3:0]  acc_pending;
  logic [3:0]  replay_count;
  logic [1:0]  buffer_stale;
  logic        block_fresh;
  logic        tiles_busy;
  logic        acc_started;
  logic        block_counted;
  logic        estimate_open;
  logic [15:0] blocks_target;
  logic        gather_pending;
  logic        gather_running;
  logic [10:0] gather_words;
  logic        block_timing;
  logic [31:0] block_counter;
  logic        solve_timing;
  logic [31:0] solve_counter;

  logic [3:0]  load_seen;
  logic [3:0]  acc_seen;
  logic        load_all;
  logic        acc_all;
  logic        block_start;
  logic        acc_start;
  logic        gather_start;
  logic        buffer_release;
  logic        estimate_complete;

  // Tile and solver status registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_req_q   <= 4'd0;
      fft_done_q   <= 4'd0;
      acc_done_q   <= 4'd0;
      solve_busy_q <= 1'b0;
    end else begin
      load_req_q   <= tile_load_req;
      fft_done_q   <= tile_fft_done;
      acc_done_q   <= tile_acc_done;
      solve_busy_q <= solve_busy;
    end
  end

  // Pulses from all four tiles
  assign load_seen = load_pending | load_req_q;
  assign acc_seen  = acc_pending | acc_done_q;
  assign load_all  = &load_seen;
  assign acc_all   = &acc_seen;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_pending <= 4'd0;
      acc_pending  <= 4'd0;
    end else begin
      load_pending <= load_all ? 4'd0 : load_seen;
      acc_pending  <= acc_all ? 4'd0 : acc_seen;
    end
  end

  // Block buffers in turn
  assign buffer_release = replay_done & (replay_count == 4'd8);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_full   <= 2'b00;
      replay_buffer <= 1'b0;
      replay_count  <= 4'd0;
      replay_start  <= 1'b0;
    end else begin
      replay_start <= load_all;
      if (block_captured) begin
        buffer_full[capture_buffer] <= 1'b1;
      end
      if (replay_done) begin
        replay_count <= buffer_release ? 4'd0 : replay_count + 4'd1;
      end
      if (buffer_release) begin
        buffer_full[replay_buffer] <= 1'b0;
        replay_buffer              <= ~replay_buffer;
      end
    end
  end

  // A block held in a buffer while ENABLE is low is processed, but joins no
  // estimate, since the host has dropped it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_stale <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (block_captured & (capture_buffer == 1'(buffer))) begin
          buffer_stale[buffer] <= 1'b0;
        end else if (buffer_full[buffer] & ~enable) begin
          buffer_stale[buffer] <= 1'b1;
        end
      end
    end
  end

  assign block_fresh = enable & ~buffer_stale[replay_buffer];

  // Block and accumulation starts
  assign block_start = buffer_full[replay_buffer] & ~tiles_busy;
  assign acc_start   = tiles_busy & ~acc_started & (&fft_done_q) & ~gather_pending & ~gather_running;

  assign estimate_complete = acc_all & block_counted & estimate_open & (blocks_done + 16'd1 == blocks_target);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_block_start <= 1'b0;
      seq_block_first <= 1'b0;
      seq_acc_start   <= 1'b0;
      tiles_busy      <= 1'b0;
      acc_started     <= 1'b0;
      block_counted   <= 1'b0;
      estimate_open   <= 1'b0;
      blocks_target   <= 16'd1;
      blocks_done     <= 16'd0;
    end else begin
      seq_block_start <= block_start;
      seq_block_first <= block_start & block_fresh & ~estimate_open;
      seq_acc_start   <= acc_start;

      if (block_start) begin
        tiles_busy    <= 1'b1;
        acc_started   <= 1'b0;
        block_counted <= block_fresh;
      end else if (acc_all) begin
        tiles_busy <= 1'b0;
      end
      if (acc_start) begin
        acc_started <= 1'b1;
      end

      // Clearing ENABLE drops the open estimate
      if (block_start & block_fresh & ~estimate_open) begin
        estimate_open <= 1'b1;
        blocks_target <= (blocks_setting == 16'd0) ? 16'd1 : blocks_setting;
        blocks_done   <= 16'd0;
      end else if (acc_all & block_counted & estimate_open) begin
        blocks_done <= blocks_done + 16'd1;
        if (estimate_complete) begin
          estimate_open <= 1'b0;
        end
      end
      if (!enable) begin
        estimate_open <= 1'b0;
      end
    end
  end

  // Gather into the solver
  assign gather_start = gather_pending & ~gather_running & ~solve_busy_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_gather_start <= 1'b0;
      seq_solve_start  <= 1'b0;
      gather_pending   <= 1'b0;
      gather_running   <= 1'b0;
      gather_words     <= 11'd0;
      estimates        <= 32'd0;
    end else begin
      seq_gather_start <= gather_start;
      seq_solve_start  <= gather_start;
      if (estimate_complete) begin
        gather_pending <= 1'b1;
      end else if (gather_start) begin
        gather_pending <= 1'b0;
      end
      if (gather_start) begin
        gather_running <= 1'b1;
        gather_words   <= 11'd0;
        estimates      <= estimates + 32'd1;
      end else if (gather_running & hub_valid) begin
        gather_words <= gather_words + 11'd1;
        if (gather_words == GATHER_LAST_WORD) begin
          gather_running <= 1'b0;
        end
      end
    end
  end

  // Cycle measurements
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_timing  <= 1'b0;
      block_counter <= 32'd0;
      block_cycles  <= 32'd0;
      solve_timing  <= 1'b0;
      solve_counter <= 32'd0;
      solve_cycles  <= 32'd0;
    end else begin
      if (block_start) begin
        block_timing  <= 1'b1;
        block_counter <= 32'd1;
      end else if (block_timing & acc_all) begin
        block_timing <= 1'b0;
        block_cycles <= block_counter;
      end else if (block_timing) begin
        block_counter <= block_counter + 32'd1;
      end
      if (gather_start) begin
        solve_timing  <= 1'b1;
        solve_counter <= 32'd1;
      end else if (solve_timing & profile_stored) begin
        solve_timing <= 1'b0;
        solve_cycles <= solve_counter;
      end else if (solve_timing) begin
        solve_counter <= solve_counter + 32'd1;
      end
    end
  end

  assign estimate_running = estimate_open;
  assign solve_running    = gather_running | solve_busy_q;

endmodule
