// ===========================================================================
// ppe_solver_registers.sv  Solver register window at 0x0200
// ===========================================================================

module ppe_solver_registers (
  input  logic        clk,
  input  logic        reset,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  address,
  input  logic [31:0] write_data,
  input  logic        busy,
  input  logic [7:0]  last_iterations,
  input  logic [3:0]  last_reason,
  output logic [31:0] iterations_setting,
  output logic [31:0] loading_setting,
  output logic        read_valid,
  output logic [31:0] read_data
);

  localparam logic [4:0]  WINDOW          = 5'b10000;
  localparam logic [4:0]  SOLVER_INFO     = 5'h00;
  localparam logic [4:0]  SOLVER_STATUS   = 5'h01;
  localparam logic [4:0]  ITERATIONS      = 5'h02;
  localparam logic [4:0]  LOADING         = 5'h03;
  localparam logic [31:0] FMA_LANES       = 32'd2;
  localparam logic [31:0] ITERATIONS_INIT = 32'd32;
  localparam logic [31:0] LOADING_INIT    = 32'h3C23_D70A;

  logic       selected;
  logic [4:0] offset;
  logic       mapped;

  assign selected = address[9:5] == WINDOW;
  assign offset = address[4:0];
  assign mapped = selected & (offset <= LOADING);

  // Settings
  always_ff @(posedge clk) begin
    if (reset) begin
      iterations_setting <= ITERATIONS_INIT;
      loading_setting <= LOADING_INIT;
    end else if (write && selected) begin
      if (offset == ITERATIONS) begin
        iterations_setting <= write_data;
      end
      if (offset == LOADING) begin
        loading_setting <= write_data;
      end
    end
  end

  // Offsets 0x04 to 0x1F stay silent, so the top reports them as unmapped
  assign read_valid = read && mapped;

  always_comb begin
    read_data = 32'd0;
    if (read_valid) begin
      case (offset)
        SOLVER_INFO:   read_data = FMA_LANES;
        SOLVER_STATUS: read_data = {12'd0, last_reason, last_iterations, 7'd0, busy};
        ITERATIONS:    read_data = iterations_setting;
        LOADING:       read_data = loading_setting;
        default:       read_data = 32'd0;
      endcase
    end
  end

endmodule
