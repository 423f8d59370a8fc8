// ===========================================================================
// ppe_top.sv  Power-profile estimator top level
// ===========================================================================

module ppe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [87:0]  scan_in,
  output logic [87:0]  scan_out,

  input  logic [175:0] tap_in_data,
  input  logic         tap_in_valid,
  input  logic         tap_in_first,
  output logic [175:0] tap_out_data,
  output logic         tap_out_valid,
  output logic         tap_out_first,

  input  logic [63:0]  cfg_in_tdata,
  input  logic         cfg_in_tvalid,
  input  logic         cfg_in_tlast,
  output logic         cfg_in_tready,
  output logic [63:0]  cfg_out_tdata,
  output logic         cfg_out_tvalid,
  output logic         cfg_out_tlast,
  input  logic         cfg_out_tready,
  input  logic [5:0]   cfg_node_id
);

  // ------------------------------------------------------------------------
  // Signals
  // ------------------------------------------------------------------------

  logic         reset_n;
  logic         reset_early;

  logic [175:0] west_data;
  logic         west_valid;
  logic         west_first;
  logic [175:0] middle_data;
  logic         middle_valid;
  logic         middle_first;

  logic         enable;
  logic [15:0]  blocks_setting;
  logic [5:0]   profile_dest;
  logic         local_write;
  logic [3:0]   local_address;
  logic [31:0]  local_write_data;
  logic [31:0]  local_read_data;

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
  logic [3:0]   tile_load_req;
  logic [3:0]   tile_fft_done;
  logic [3:0]   tile_acc_done;
  logic         solve_busy;

  logic         estimate_running;
  logic         solve_running;
  logic [31:0]  estimates;
  logic [15:0]  blocks_done;
  logic [31:0]  block_cycles;
  logic [31:0]  solve_cycles;

  logic [3:0]   tile_col_valid;
  logic [63:0]  tile0_col_data;
  logic [63:0]  tile1_col_data;
  logic [63:0]  tile2_col_data;
  logic [63:0]  tile3_col_data;
  logic         hub_valid;
  logic [63:0]  hub_data;

  logic         reg_wr;
  logic         reg_rd;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [4:0]   partition_rvalid;
  logic [31:0]  tile0_rdata;
  logic [31:0]  tile1_rdata;
  logic [31:0]  tile2_rdata;
  logic [31:0]  tile3_rdata;
  logic [31:0]  solver_rdata;
  logic         reg_rvalid_any;
  logic [31:0]  reg_rdata_any;

  logic         res_valid;
  logic         res_last;
  logic [63:0]  res_data;
  logic         res_ready;
  logic         profile_stored;
  logic         profile_pending;

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------

  ppe_reset_control u_reset_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .reset_n     (reset_n),
    .reset_early (reset_early)
  );

  // ------------------------------------------------------------------------
  // Tap forwarding, west edge, mid-die and east edge
  // ------------------------------------------------------------------------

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

  // ------------------------------------------------------------------------
  // Block capture, buffers and replay
  // ------------------------------------------------------------------------

  ppe_capture u_capture (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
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
    .scan_en              (scan_en),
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

  // ------------------------------------------------------------------------
  // Sequencer and column hub
  // ------------------------------------------------------------------------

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

  ppe_hub u_hub (
    .clk         (clk),
    .reset_n     (reset_n),
    .tile0_valid (tile_col_valid[0]),
    .tile0_data  (tile0_col_data),
    .tile1_valid (tile_col_valid[1]),
    .tile1_data  (tile1_col_data),
    .tile2_valid (tile_col_valid[2]),
    .tile2_data  (tile2_col_data),
    .tile3_valid (tile_col_valid[3]),
    .tile3_data  (tile3_col_data),
    .hub_valid   (hub_valid),
    .hub_data    (hub_data)
  );

  // ------------------------------------------------------------------------
  // Ring stop and registers
  // ------------------------------------------------------------------------

  assign reg_rvalid_any = |partition_rvalid;
  assign reg_rdata_any  = tile0_rdata | tile1_rdata | tile2_rdata | tile3_rdata | solver_rdata;

  ppe_ring_stop u_ring_stop (
    .clk              (clk),
    .reset_n          (reset_n),
    .reset_early      (reset_early),
    .scan_en          (scan_en),
    .cfg_node_id      (cfg_node_id),
    .cfg_in_tdata     (cfg_in_tdata),
    .cfg_in_tvalid    (cfg_in_tvalid),
    .cfg_in_tlast     (cfg_in_tlast),
    .cfg_in_tready    (cfg_in_tready),
    .cfg_out_tdata    (cfg_out_tdata),
    .cfg_out_tvalid   (cfg_out_tvalid),
    .cfg_out_tlast    (cfg_out_tlast),
    .cfg_out_tready   (cfg_out_tready),
    .local_write      (local_write),
    .local_address    (local_address),
    .local_write_data (local_write_data),
    .local_read_data  (local_read_data),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (reg_rvalid_any),
    .reg_rdata        (reg_rdata_any),
    .profile_dest     (profile_dest),
    .estimate_number  (estimates[15:0]),
    .res_valid        (res_valid),
    .res_last         (res_last),
    .res_data         (res_data),
    .res_ready        (res_ready),
    .profile_stored   (profile_stored),
    .profile_pending  (profile_pending)
  );

  ppe_registers u_registers (
    .clk              (clk),
    .reset_n          (reset_n),
    .local_write      (local_write),
    .local_address    (local_address),
    .local_write_data (local_write_data),
    .local_read_data  (local_read_data),
    .enable           (enable),
    .blocks_setting   (blocks_setting),
    .profile_dest     (profile_dest),
    .estimate_running (estimate_running),
    .solve_running    (solve_running),
    .buffer_full      (buffer_full),
    .profile_pending  (profile_pending),
    .estimates        (estimates),
    .blocks_done      (blocks_done),
    .blocks_lost      (blocks_lost),
    .block_cycles     (block_cycles),
    .solve_cycles     (solve_cycles)
  );

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------

  ppe_tile u_tile0 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:12]),
    .scan_out         (scan_out[27:12]),
    .seq_tile_index   (2'd0),
    .seq_block_start  (seq_block_start),
    .seq_block_first  (seq_block_first),
    .seq_load_req     (tile_load_req[0]),
    .seq_fft_done     (tile_fft_done[0]),
    .seq_acc_start    (seq_acc_start),
    .seq_acc_done     (tile_acc_done[0]),
    .seq_gather_start (seq_gather_start),
    .blk_valid        (blk_valid),
    .blk_index        (blk_index),
    .blk_data         (blk_data),
    .col_out_valid    (tile_col_valid[0]),
    .col_out_data     (tile0_col_data),
    .col_in_valid     (hub_valid),
    .col_in_data      (hub_data),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (partition_rvalid[0]),
    .reg_rdata        (tile0_rdata)
  );

  ppe_tile u_tile1 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[43:28]),
    .scan_out         (scan_out[43:28]),
    .seq_tile_index   (2'd1),
    .seq_block_start  (seq_block_start),
    .seq_block_first  (seq_block_first),
    .seq_load_req     (tile_load_req[1]),
    .seq_fft_done     (tile_fft_done[1]),
    .seq_acc_start    (seq_acc_start),
    .seq_acc_done     (tile_acc_done[1]),
    .seq_gather_start (seq_gather_start),
    .blk_valid        (blk_valid),
    .blk_index        (blk_index),
    .blk_data         (blk_data),
    .col_out_valid    (tile_col_valid[1]),
    .col_out_data     (tile1_col_data),
    .col_in_valid     (hub_valid),
    .col_in_data      (hub_data),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (partition_rvalid[1]),
    .reg_rdata        (tile1_rdata)
  );

  ppe_tile u_tile2 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[59:44]),
    .scan_out         (scan_out[59:44]),
    .seq_tile_index   (2'd2),
    .seq_block_start  (seq_block_start),
    .seq_block_first  (seq_block_first),
    .seq_load_req     (tile_load_req[2]),
    .seq_fft_done     (tile_fft_done[2]),
    .seq_acc_start    (seq_acc_start),
    .seq_acc_done     (tile_acc_done[2]),
    .seq_gather_start (seq_gather_start),
    .blk_valid        (blk_valid),
    .blk_index        (blk_index),
    .blk_data         (blk_data),
    .col_out_valid    (tile_col_valid[2]),
    .col_out_data     (tile2_col_data),
    .col_in_valid     (hub_valid),
    .col_in_data      (hub_data),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (partition_rvalid[2]),
    .reg_rdata        (tile2_rdata)
  );

  ppe_tile u_tile3 (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[75:60]),
    .scan_out         (scan_out[75:60]),
    .seq_tile_index   (2'd3),
    .seq_block_start  (seq_block_start),
    .seq_block_first  (seq_block_first),
    .seq_load_req     (tile_load_req[3]),
    .seq_fft_done     (tile_fft_done[3]),
    .seq_acc_start    (seq_acc_start),
    .seq_acc_done     (tile_acc_done[3]),
    .seq_gather_start (seq_gather_start),
    .blk_valid        (blk_valid),
    .blk_index        (blk_index),
    .blk_data         (blk_data),
    .col_out_valid    (tile_col_valid[3]),
    .col_out_data     (tile3_col_data),
    .col_in_valid     (hub_valid),
    .col_in_data      (hub_data),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (partition_rvalid[3]),
    .reg_rdata        (tile3_rdata)
  );

  ppe_solver u_solver (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[87:76]),
    .scan_out        (scan_out[87:76]),
    .seq_solve_start (seq_solve_start),
    .seq_solve_busy  (solve_busy),
    .col_in_valid    (hub_valid),
    .col_in_data     (hub_data),
    .res_ready       (res_ready),
    .res_valid       (res_valid),
    .res_last        (res_last),
    .res_data        (res_data),
    .reg_wr          (reg_wr),
    .reg_rd          (reg_rd),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (partition_rvalid[4]),
    .reg_rdata       (solver_rdata)
  );

  // Own chains are stitched after placement
  assign scan_out[11:0] = 12'd0;

endmodule
