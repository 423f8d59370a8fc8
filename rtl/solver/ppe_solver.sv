// ===========================================================================
// ppe_solver.sv  Solver partition: gather, conjugate gradient, profile
// ===========================================================================

module ppe_solver
  import ppe_solver_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  input  logic        seq_solve_start,
  output logic        seq_solve_busy,
  input  logic        col_in_valid,
  input  logic [63:0] col_in_data,
  input  logic        res_ready,
  output logic        res_valid,
  output logic        res_last,
  output logic [63:0] res_data,
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata
);

  // Chains are stitched after placement
  assign scan_out = 12'd0;

  // -------------------------------------------------------------------------
  // Reset and clock gate
  // -------------------------------------------------------------------------

  logic rst_n_q;
  logic reset;
  logic busy;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  ppe_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // -------------------------------------------------------------------------
  // Input registers
  // -------------------------------------------------------------------------

  logic        start_q;
  logic        col_valid_q;
  logic [63:0] col_data_q;
  logic        ready_q;
  logic        reg_wr_q;
  logic        reg_rd_q;
  logic [9:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      col_valid_q <= 1'b0;
      ready_q <= 1'b0;
      reg_wr_q <= 1'b0;
      reg_rd_q <= 1'b0;
    end else begin
      start_q <= seq_solve_start;
      col_valid_q <= col_in_valid;
      ready_q <= res_ready;
      reg_wr_q <= reg_wr;
      reg_rd_q <= reg_rd;
    end
  end

  // Hub words are taken only around a solve, the hub broadcasts all the time
  always_ff @(posedge clk) begin
    if (col_in_valid && (start_q || busy)) begin
      col_data_q <= col_in_data;
    end
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  assign gate_enable = busy | start_q | reset;

  // -------------------------------------------------------------------------
  // Registers
  // -------------------------------------------------------------------------

  logic [31:0] iterations_setting;
  logic [31:0] loading_setting;
  logic [7:0]  last_iterations;
  logic [3:0]  last_reason;
  logic        read_valid;
  logic [31:0] read_data;

  ppe_solver_registers u_registers (
    .clk                (clk),
    .reset              (reset),
    .write              (reg_wr_q),
    .read               (reg_rd_q),
    .address            (reg_addr_q),
    .write_data         (reg_wdata_q),
    .busy               (busy),
    .last_iterations    (last_iterations),
    .last_reason        (last_reason),
    .iterations_setting (iterations_setting),
    .loading_setting    (loading_setting),
    .read_valid         (read_valid),
    .read_data          (read_data)
  );

  // -------------------------------------------------------------------------
  // Gather
  // -------------------------------------------------------------------------

  logic        gather_start;
  logic        gather_operation;
  logic        gather_diagonal;
  logic [31:0] gather_converted;
  logic [31:0] gather_mean;
  logic [5:0]  scale_exponent;
  logic        gather_matrix_write;
  logic        gather_matrix_bank;
  logic [7:0]  gather_matrix_address;
  logic [63:0] gather_matrix_data;
  logic        gather_vector_write;
  logic [6:0]  gather_vector_address;
  logic [63:0] gather_vector_data;
  logic        gather_done;
  logic [31:0] result_0;
  logic [31:0] result_1;

  ppe_solver_gather u_gather (
    .clk            (gated_clk),
    .reset          (reset),
    .start          (gather_start),
    .word_valid     (col_valid_q),
    .word_data      (col_data_q),
    .lane_result    (result_0),
    .operation      (gather_operation),
    .diagonal       (gather_diagonal),
    .converted      (gather_converted),
    .mean           (gather_mean),
    .scale_exponent (scale_exponent),
    .matrix_write   (gather_matrix_write),
    .matrix_bank    (gather_matrix_bank),
    .matrix_address (gather_matrix_address),
    .matrix_data    (gather_matrix_data),
    .vector_write   (gather_vector_write),
    .vector_address (gather_vector_address),
    .vector_data    (gather_vector_data),
    .done           (gather_done)
  );

  // -------------------------------------------------------------------------
  // Sequencer
  // -------------------------------------------------------------------------

  logic        vector_read;
  logic [6:0]  vector_read_address;
  logic        capture_word;
  logic        capture_hold;
  logic        vector_write;
  logic [6:0]  vector_write_address;
  logic        matrix_read;
  logic [7:0]  matrix_address;
  logic        capture_matrix;
  logic [1:0]  lane_load;
  logic [2:0]  a_select;
  logic [2:0]  b_select;
  logic [2:0]  c_select;
  logic        column_odd;
  logic [31:0] scalar_a;
  logic [31:0] scalar_b;
  logic        save;
  logic        seed;
  logic        estimate_capture;
  logic [31:0] divisor_0;
  logic [31:0] divisor_1;
  logic [31:0] estimate_1;
  logic        send_word;
  logic        send_status;
  logic [63:0] status_word;

  ppe_solver_control u_control (
    .clk                  (gated_clk),
    .reset                (reset),
    .start                (start_q),
    .iterations_setting   (iterations_setting),
    .loading_setting      (loading_setting),
    .busy                 (busy),
    .gather_start         (gather_start),
    .last_iterations      (last_iterations),
    .last_reason          (last_reason),
    .gather_done          (gather_done),
    .gather_operation     (gather_operation),
    .gather_diagonal      (gather_diagonal),
    .gather_mean          (gather_mean),
    .scale_exponent       (scale_exponent),
    .vector_read          (vector_read),
    .vector_read_address  (vector_read_address),
    .capture_word         (capture_word),
    .capture_hold         (capture_hold),
    .vector_write         (vector_write),
    .vector_write_address (vector_write_address),
    .matrix_read          (matrix_read),
    .matrix_address       (matrix_address),
    .capture_matrix       (capture_matrix),
    .lane_load            (lane_load),
    .a_select             (a_select),
    .b_select             (b_select),
    .c_select             (c_select),
    .column_odd           (column_odd),
    .scalar_a             (scalar_a),
    .scalar_b             (scalar_b),
    .save                 (save),
    .seed                 (seed),
    .estimate_capture     (estimate_capture),
    .divisor_0            (divisor_0),
    .divisor_1            (divisor_1),
    .result_0             (result_0),
    .estimate_1           (estimate_1),
    .send_ready           (ready_q),
    .send_word            (send_word),
    .send_status          (send_status),
    .status_word          (status_word)
  );

  // -------------------------------------------------------------------------
  // Matrix banks: row g in bank g mod 2
  // -------------------------------------------------------------------------

  logic [63:0] matrix_read_data [0:1];
  logic [63:0] matrix_word [0:1];

  ppe_sram_256x64 u_matrix_bank0 (
    .clk          (clk),
    .chip_enable  (matrix_read || (gather_matrix_write && !gather_matrix_bank)),
    .write_enable (gather_matrix_write && !gather_matrix_bank),
    .address      (gather_matrix_write ? gather_matrix_address : matrix_address),
    .write_data   (gather_matrix_data),
    .read_data    (matrix_read_data[0])
  );

  ppe_sram_256x64 u_matrix_bank1 (
    .clk          (clk),
    .chip_enable  (matrix_read || (gather_matrix_write && gather_matrix_bank)),
    .write_enable (gather_matrix_write && gather_matrix_bank),
    .address      (gather_matrix_write ? gather_matrix_address : matrix_address),
    .write_data   (gather_matrix_data),
    .read_data    (matrix_read_data[1])
  );

  // -------------------------------------------------------------------------
  // Vector bank: r, q, x and two p buffers
  // -------------------------------------------------------------------------

  logic [63:0] vector_read_data;

  ppe_regfile_128x64 u_vector_bank (
    .clk           (clk),
    .write_enable  (gather_vector_write || vector_write),
    .write_address (gather_vector_write ? gather_vector_address : vector_write_address),
    .write_data    (gather_vector_write ? gather_vector_data : {result_1, result_0}),
    .read_enable   (vector_read),
    .read_address  (vector_read_address),
    .read_data     (vector_read_data)
  );

  // Read words registered ahead of the lanes
  logic [63:0] vector_word;
  logic [63:0] hold_word;

  always_ff @(posedge gated_clk) begin
    if (capture_word) begin
      vector_word <= vector_read_data;
    end
    if (capture_hold) begin
      hold_word <= vector_read_data;
    end
    if (capture_matrix) begin
      matrix_word[0] <= matrix_read_data[0];
      matrix_word[1] <= matrix_read_data[1];
    end
  end

  // -------------------------------------------------------------------------
  // FMA lanes: lane h takes element 2k + h of a vector word
  // -------------------------------------------------------------------------

  logic [31:0] column_element;

  assign column_element = column_odd ? vector_word[63:32] : vector_word[31:0];

  ppe_solver_lane u_lane0 (
    .clk              (gated_clk),
    .matrix_element   (column_odd ? matrix_word[0][63:32] : matrix_word[0][31:0]),
    .hold_element     (hold_word[31:0]),
    .word_element     (vector_word[31:0]),
    .column_element   (column_element),
    .scalar_a         (scalar_a),
    .scalar_b         (scalar_b),
    .scalar_c         (gather_converted),
    .other_result     (result_1),
    .divisor          (divisor_0),
    .load             (lane_load[0]),
    .a_select         (a_select),
    .b_select         (b_select),
    .c_select         (c_select),
    .save             (save),
    .seed             (seed),
    .estimate_capture (estimate_capture),
    .result           (result_0),
    .estimate         ()
  );

  ppe_solver_lane u_lane1 (
    .clk              (gated_clk),
    .matrix_element   (column_odd ? matrix_word[1][63:32] : matrix_word[1][31:0]),
    .hold_element     (hold_word[63:32]),
    .word_element     (vector_word[63:32]),
    .column_element   (column_element),
    .scalar_a         (scalar_a),
    .scalar_b         (scalar_b),
    .scalar_c         (gather_converted),
    .other_result     (result_0),
    .divisor          (divisor_1),
    .load             (lane_load[1]),
    .a_select         (a_select),
    .b_select         (b_select),
    .c_select         (c_select),
    .save             (save),
    .seed             (seed),
    .estimate_capture (estimate_capture),
    .result           (result_1),
    .estimate         (estimate_1)
  );

  // -------------------------------------------------------------------------
  // Output registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      seq_solve_busy <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= 64'd0;
      reg_rvalid <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      seq_solve_busy <= busy | start_q;
      res_valid <= send_word;
      res_last <= send_word & send_status;
      res_data <= send_word ? (send_status ? status_word : vector_word) : 64'd0;
      reg_rvalid <= read_valid;
      reg_rdata <= read_data;
    end
  end

endmodule
