// ===========================================================================
// ppe_tile.sv  Step tile partition
// ===========================================================================

module ppe_tile
  import ppe_tile_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [1:0]   seq_tile_index,
  input  logic         seq_block_start,
  input  logic         seq_block_first,
  output logic         seq_load_req,
  output logic         seq_fft_done,
  input  logic         seq_acc_start,
  output logic         seq_acc_done,
  input  logic         seq_gather_start,
  input  logic         blk_valid,
  input  logic [5:0]   blk_index,
  input  logic [175:0] blk_data,
  output logic         col_out_valid,
  output logic [63:0]  col_out_data,
  input  logic         col_in_valid,
  input  logic [63:0]  col_in_data,
  input  logic         reg_wr,
  input  logic         reg_rd,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata
);

  localparam int SLOTS     = 16 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PER_LANE  = 8 / LANES;

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Reset and input registers
  // ---------------------------------------------------------------------------

  logic         reset_n;
  logic         block_start;
  logic         block_first_in;
  logic         acc_start;
  logic         gather_start;
  logic         beat_valid;
  logic [5:0]   beat_index;
  logic [175:0] beat_data;
  logic         broadcast_valid;
  logic [63:0]  broadcast_data;
  logic         register_write;
  logic         register_read;
  logic [9:0]   register_address;
  logic [31:0]  register_write_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_start     <= 1'b0;
      block_first_in  <= 1'b0;
      acc_start       <= 1'b0;
      gather_start    <= 1'b0;
      beat_valid      <= 1'b0;
      broadcast_valid <= 1'b0;
      register_write  <= 1'b0;
      register_read   <= 1'b0;
    end else begin
      block_start     <= seq_block_start;
      block_first_in  <= seq_block_first;
      acc_start       <= seq_acc_start;
      gather_start    <= seq_gather_start;
      beat_valid      <= blk_valid;
      broadcast_valid <= col_in_valid;
      register_write  <= reg_wr;
      register_read   <= reg_rd;
    end
  end

  always_ff @(posedge clk) begin
    beat_index          <= blk_index;
    beat_data           <= blk_data;
    broadcast_data      <= col_in_data;
    register_address    <= reg_addr;
    register_write_data <= reg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic fft_clk;
  logic lane_clk;
  logic fft_enable;
  logic lane_enable;
  logic fft_busy;
  logic acc_active;

  butterfly_t issue;

  assign fft_enable  = !reset_n || issue.valid || fft_busy || beat_valid;
  assign lane_enable = !reset_n || acc_active;

  ppe_clock_gate u_fft_clock_gate (
    .clk       (clk),
    .enable    (fft_enable),
    .scan_en   (scan_en),
    .gated_clk (fft_clk)
  );

  ppe_clock_gate u_lane_clock_gate (
    .clk       (clk),
    .enable    (lane_enable),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Register window
  // ---------------------------------------------------------------------------

  logic [31:0] disp_coeff;
  logic [31:0] tile_status;
  logic        fft_running;
  logic        fft_done;
  logic        gather_active;
  logic [3:0]  step;

  assign tile_status = {24'd0, step, 1'b0, gather_active, acc_active, fft_running};

  ppe_tile_registers #(
    .LANES (LANES)
  ) u_registers (
    .clk        (clk),
    .rst_n      (reset_n),
    .tile_index (seq_tile_index),
    .write      (register_write),
    .read       (register_read),
    .address    (register_address),
    .write_data (register_write_data),
    .status     (tile_status),
    .disp_coeff (disp_coeff),
    .read_valid (reg_rvalid),
    .read_data  (reg_rdata)
  );

  // First-block flag of the running block
  logic block_first;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_first <= 1'b0;
    end else if (block_start && !fft_running && !fft_done) begin
      block_first <= block_first_in;
    end
  end

  // ---------------------------------------------------------------------------
  // FFT sequencer and datapath
  // ---------------------------------------------------------------------------

  logic        fft_read0_enable;
  logic [6:0]  fft_read0_address;
  logic        fft_read1_enable;
  logic [6:0]  fft_read1_address;
  logic        load_request;
  logic        error_pass;
  logic [31:0] step_coeff;
  logic [2:0]  fft_column;
  logic [63:0] fft_bank0_read_data;
  logic [63:0] fft_bank1_read_data;
  logic        fft_bank0_write_enable;
  logic [6:0]  fft_bank0_write_address;
  logic [63:0] fft_bank0_write_data;
  logic        fft_bank1_write_enable;
  logic [6:0]  fft_bank1_write_address;
  logic [63:0] fft_bank1_write_data;
  logic        column_write_enable;
  logic [1:0]  column_write_bank;
  logic [7:0]  column_write_address;
  logic [63:0] column_write_data;

  ppe_tile_fft_sequencer u_fft_sequencer (
    .clk           (clk),
    .rst_n         (reset_n),
    .tile_index    (seq_tile_index),
    .block_start   (block_start),
    .disp_coeff    (disp_coeff),
    .acc_start     (acc_start),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .issue         (issue),
    .read0_enable  (fft_read0_enable),
    .read0_address (fft_read0_address),
    .read1_enable  (fft_read1_enable),
    .read1_address (fft_read1_address),
    .load_request  (load_request),
    .error_pass    (error_pass),
    .step_coeff    (step_coeff),
    .column        (fft_column),
    .step          (step),
    .running       (fft_running),
    .done          (fft_done)
  );

  ppe_tile_fft_datapath u_fft_datapath (
    .clk                  (fft_clk),
    .rst_n                (reset_n),
    .issue                (issue),
    .bank0_read_data      (fft_bank0_read_data),
    .bank1_read_data      (fft_bank1_read_data),
    .step_coeff           (step_coeff),
    .column               (fft_column),
    .beat_valid           (beat_valid),
    .beat_index           (beat_index),
    .beat_data            (beat_data),
    .error_pass           (error_pass),
    .bank0_write_enable   (fft_bank0_write_enable),
    .bank0_write_address  (fft_bank0_write_address),
    .bank0_write_data     (fft_bank0_write_data),
    .bank1_write_enable   (fft_bank1_write_enable),
    .bank1_write_address  (fft_bank1_write_address),
    .bank1_write_data     (fft_bank1_write_data),
    .column_write_enable  (column_write_enable),
    .column_write_bank    (column_write_bank),
    .column_write_address (column_write_address),
    .column_write_data    (column_write_data),
    .busy                 (fft_busy)
  );

  // ---------------------------------------------------------------------------
  // Accumulation schedule
  // ---------------------------------------------------------------------------

  logic [3:0]           column_read_enable;
  logic [31:0]          column_read_address;
  logic [3:0]           local_read;
  logic                 broadcast_read;
  logic [1:0]           broadcast_bank;
  logic                 op_valid;
  logic [SLOT_BITS-1:0] op_slot;
  logic                 op_first_word;
  logic                 error_read_enable;
  logic                 error_read_bank;
  logic [6:0]           error_read_address;
  logic                 error_op_valid;
  logic [1:0]           error_op_part;
  logic                 error_copy;
  logic                 error_op_first_word;
  logic [1:0]           error_bank;
  logic                 acc_row_read_enable;
  logic                 acc_row_write_enable;
  logic [7:0]           acc_row_address;
  logic                 row_capture;
  logic                 add_row;
  logic [2:0]           add_column;
  logic                 add_error;
  logic [2:0]           error_target;
  logic                 acc_done;

  ppe_tile_accumulation_control #(
    .LANES (LANES)
  ) u_accumulation_control (
    .clk                 (clk),
    .rst_n               (reset_n),
    .tile_index          (seq_tile_index),
    .acc_start           (acc_start),
    .column_read_enable  (column_read_enable),
    .column_read_address (column_read_address),
    .local_read          (local_read),
    .broadcast_read      (broadcast_read),
    .broadcast_bank      (broadcast_bank),
    .op_valid            (op_valid),
    .op_slot             (op_slot),
    .op_first_word       (op_first_word),
    .error_read_enable   (error_read_enable),
    .error_read_bank     (error_read_bank),
    .error_read_address  (error_read_address),
    .error_op_valid      (error_op_valid),
    .error_op_part       (error_op_part),
    .error_copy          (error_copy),
    .error_op_first_word (error_op_first_word),
    .error_bank          (error_bank),
    .row_read_enable     (acc_row_read_enable),
    .row_write_enable    (acc_row_write_enable),
    .row_address         (acc_row_address),
    .row_capture         (row_capture),
    .add_row             (add_row),
    .add_column          (add_column),
    .add_error           (add_error),
    .error_target        (error_target),
    .active              (acc_active),
    .done                (acc_done)
  );

  // ---------------------------------------------------------------------------
  // Column banks
  // ---------------------------------------------------------------------------

  logic [63:0] column_read_data [4];
  logic [63:0] local_word [4];
  logic [3:0]  local_capture;

  for (genvar bank = 0; bank < 4; bank++) begin : g_column_port
    logic       write_here;
    logic       enable;
    logic [7:0] address;

    assign write_here = column_write_enable && (column_write_bank == 2'(bank));
    assign enable     = write_here || column_read_enable[bank];
    assign address    = write_here ? column_write_address : column_read_address[8*bank +: 8];
  end

  ppe_sram_256x64 u_column_bank0 (
    .clk          (clk),
    .chip_enable  (g_column_port[0].enable),
    .write_enable (g_column_port[0].write_here),
    .address      (g_column_port[0].address),
    .write_data   (column_write_data),
    .read_data    (column_read_data[0])
  );

  ppe_sram_256x64 u_column_bank1 (
    .clk          (clk),
    .chip_enable  (g_column_port[1].enable),
    .write_enable (g_column_port[1].write_here),
    .address      (g_column_port[1].address),
    .write_data   (column_write_data),
    .read_data    (column_read_data[1])
  );

  ppe_sram_256x64 u_column_bank2 (
    .clk          (clk),
    .chip_enable  (g_column_port[2].enable),
    .write_enable (g_column_port[2].write_here),
    .address      (g_column_port[2].address),
    .write_data   (column_write_data),
    .read_data    (column_read_data[2])
  );

  ppe_sram_256x64 u_column_bank3 (
    .clk          (clk),
    .chip_enable  (g_column_port[3].enable),
    .write_enable (g_column_port[3].write_here),
    .address      (g_column_port[3].address),
    .write_data   (column_write_data),
    .read_data    (column_read_data[3])
  );

  // Local column words, registered before the lanes
  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      local_capture <= 4'd0;
    end else begin
      local_capture <= local_read;
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (local_capture[bank]) begin
        local_word[bank] <= column_read_data[bank];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // FFT banks
  // ---------------------------------------------------------------------------

  logic       fft_bank0_read_enable;
  logic [6:0] fft_bank0_read_address;
  logic       fft_bank1_read_enable;
  logic [6:0] fft_bank1_read_address;

  // The error lane reads the error spectrum only after the FFT phase
  assign fft_bank0_read_enable  = fft_read0_enable || (error_read_enable && !error_read_bank);
  assign fft_bank1_read_enable  = fft_read1_enable || (error_read_enable && error_read_bank);
  assign fft_bank0_read_address = error_read_enable ? error_read_address : fft_read0_address;
  assign fft_bank1_read_address = error_read_enable ? error_read_address : fft_read1_address;

  ppe_regfile_128x64 u_fft_bank0 (
    .clk           (clk),
    .write_enable  (fft_bank0_write_enable),
    .write_address (fft_bank0_write_address),
    .write_data    (fft_bank0_write_data),
    .read_enable   (fft_bank0_read_enable),
    .read_address  (fft_bank0_read_address),
    .read_data     (fft_bank0_read_data)
  );

  ppe_regfile_128x64 u_fft_bank1 (
    .clk           (clk),
    .write_enable  (fft_bank1_write_enable),
    .write_address (fft_bank1_write_address),
    .write_data    (fft_bank1_write_data),
    .read_enable   (fft_bank1_read_enable),
    .read_address  (fft_bank1_read_address),
    .read_data     (fft_bank1_read_data)
  );

  // ---------------------------------------------------------------------------
  // Gram lanes
  // ---------------------------------------------------------------------------

  logic [63:0]  broadcast_word;
  logic [207:0] column_sums;

  always_ff @(posedge lane_clk) begin
    if (broadcast_valid) begin
      broadcast_word <= broadcast_data;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] lane_word;

    // Column lane * PER_LANE + slot / 2 sits in bank column / 2
    always_comb begin
      lane_word = local_word[(lane * PER_LANE) / 2];
      for (int slot = 0; slot < SLOTS; slot += 2) begin
        if (int'(op_slot) == slot || int'(op_slot) == slot + 1) begin
          lane_word = local_word[(lane * PER_LANE + slot / 2) / 2];
        end
      end
    end

    ppe_tile_mac_lane #(
      .COLUMNS   (PER_LANE),
      .SLOT_BITS (SLOT_BITS)
    ) u_mac_lane (
      .clk            (lane_clk),
      .rst_n          (reset_n),
      .op_valid       (op_valid),
      .op_slot        (op_slot),
      .op_first_word  (op_first_word),
      .local_word     (lane_word),
      .broadcast_word (broadcast_word),
      .sums           (column_sums[26*PER_LANE*lane +: 26*PER_LANE])
    );
  end

  // ---------------------------------------------------------------------------
  // Error lane and row update
  // ---------------------------------------------------------------------------

  logic         error_capture;
  logic         error_capture_bank;
  logic [33:0]  error_sum;
  logic [63:0]  row_read_data;
  logic [63:0]  row_write_data;
  logic [511:0] error_correlations;

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      error_capture <= 1'b0;
    end else begin
      error_capture <= error_read_enable;
    end
  end

  always_ff @(posedge lane_clk) begin
    error_capture_bank <= error_read_bank;
  end

  ppe_tile_error_lane u_error_lane (
    .clk           (lane_clk),
    .rst_n         (reset_n),
    .copy          (error_copy),
    .local_word    (local_word[error_bank]),
    .capture       (error_capture),
    .error_word    (error_capture_bank ? fft_bank1_read_data : fft_bank0_read_data),
    .op_valid      (error_op_valid),
    .op_part       (error_op_part),
    .op_first_word (error_op_first_word),
    .sum           (error_sum)
  );

  ppe_tile_row_update u_row_update (
    .clk                (lane_clk),
    .block_first        (block_first),
    .row_capture        (row_capture),
    .row_read_data      (row_read_data),
    .add_row            (add_row),
    .add_column         (add_column),
    .column_sums        (column_sums),
    .add_error          (add_error),
    .error_column       (error_target),
    .error_sum          (error_sum),
    .row_write_data     (row_write_data),
    .error_correlations (error_correlations)
  );

  // ---------------------------------------------------------------------------
  // Gather and row-sum bank
  // ---------------------------------------------------------------------------

  logic       gather_row_read;
  logic [7:0] gather_row_address;
  logic       gather_error_select;
  logic [2:0] gather_error_index;

  ppe_tile_gather u_gather (
    .clk             (clk),
    .rst_n           (reset_n),
    .tile_index      (seq_tile_index),
    .gather_start    (gather_start),
    .row_read_enable (gather_row_read),
    .row_address     (gather_row_address),
    .error_select    (gather_error_select),
    .error_index     (gather_error_index),
    .active          (gather_active)
  );

  ppe_sram_256x64 u_rowsum_bank (
    .clk          (clk),
    .chip_enable  (acc_row_read_enable || acc_row_write_enable || gather_row_read),
    .write_enable (acc_row_write_enable),
    .address      (gather_row_read ? gather_row_address : acc_row_address),
    .write_data   (row_write_data),
    .read_data    (row_read_data)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  logic       broadcast_capture;
  logic [1:0] broadcast_capture_bank;
  logic       gather_row_capture;
  logic       gather_error_capture;
  logic [2:0] gather_error_capture_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      broadcast_capture    <= 1'b0;
      gather_row_capture   <= 1'b0;
      gather_error_capture <= 1'b0;
    end else begin
      broadcast_capture    <= broadcast_read;
      gather_row_capture   <= gather_row_read;
      gather_error_capture <= gather_error_select;
    end
  end

  always_ff @(posedge clk) begin
    broadcast_capture_bank     <= broadcast_bank;
    gather_error_capture_index <= gather_error_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      col_out_valid <= 1'b0;
      col_out_data  <= 64'd0;
    end else begin
      col_out_valid <= broadcast_capture || gather_row_capture || gather_error_capture;
      if (broadcast_capture) begin
        col_out_data <= column_read_data[broadcast_capture_bank];
      end else if (gather_row_capture) begin
        col_out_data <= row_read_data;
      end else if (gather_error_capture) begin
        col_out_data <= error_correlations[64*gather_error_capture_index +: 64];
      end else begin
        col_out_data <= 64'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seq_load_req  <= 1'b0;
      seq_fft_done  <= 1'b0;
      seq_acc_done  <= 1'b0;
    end else begin
      seq_load_req  <= load_request;
      seq_fft_done  <= fft_done;
      seq_acc_done  <= acc_done;
    end
  end

endmodule
