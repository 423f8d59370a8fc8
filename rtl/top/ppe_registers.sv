// ===========================================================================
// ppe_registers.sv  Own configuration and status registers
// ===========================================================================

module ppe_registers (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        local_write,
  input  logic [3:0]  local_address,
  input  logic [31:0] local_write_data,
  output logic [31:0] local_read_data,

  output logic        enable,
  output logic [15:0] blocks_setting,
  output logic [5:0]  profile_dest,

  input  logic        estimate_running,
  input  logic        solve_running,
  input  logic [1:0]  buffer_full,
  input  logic        profile_pending,
  input  logic [31:0] estimates,
  input  logic [15:0] blocks_done,
  input  logic [31:0] blocks_lost,
  input  logic [31:0] block_cycles,
  input  logic [31:0] solve_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h5050_4531;

  localparam logic [3:0] ADDRESS_ID           = 4'h0;
  localparam logic [3:0] ADDRESS_CTRL         = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS       = 4'h2;
  localparam logic [3:0] ADDRESS_BLOCKS       = 4'h3;
  localparam logic [3:0] ADDRESS_PROFILE_DEST = 4'h4;
  localparam logic [3:0] ADDRESS_ESTIMATES    = 4'h5;
  localparam logic [3:0] ADDRESS_BLOCKS_DONE  = 4'h6;
  localparam logic [3:0] ADDRESS_BLOCKS_LOST  = 4'h7;
  localparam logic [3:0] ADDRESS_BLOCK_CYCLES = 4'h8;
  localparam logic [3:0] ADDRESS_SOLVE_CYCLES = 4'h9;

  logic [1:0]  full_count;
  logic [31:0] status;

  // Writable registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable         <= 1'b0;
      blocks_setting <= 16'd1;
      profile_dest   <= 6'd0;
    end else if (local_write) begin
      case (local_address)
        ADDRESS_CTRL: begin
          enable <= local_write_data[0];
        end
        ADDRESS_BLOCKS: begin
          blocks_setting <= local_write_data[15:0];
        end
        ADDRESS_PROFILE_DEST: begin
          profile_dest <= local_write_data[5:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Read multiplexer
  assign full_count = {1'b0, buffer_full[0]} + {1'b0, buffer_full[1]};
  assign status     = {27'd0, profile_pending, full_count, solve_running, estimate_running};

  always_comb begin
    case (local_address)
      ADDRESS_ID:           local_read_data = ID_VALUE;
      ADDRESS_CTRL:         local_read_data = {31'd0, enable};
      ADDRESS_STATUS:       local_read_data = status;
      ADDRESS_BLOCKS:       local_read_data = {16'd0, blocks_setting};
      ADDRESS_PROFILE_DEST: local_read_data = {26'd0, profile_dest};
      ADDRESS_ESTIMATES:    local_read_data = estimates;
      ADDRESS_BLOCKS_DONE:  local_read_data = {16'd0, blocks_done};
      ADDRESS_BLOCKS_LOST:  local_read_data = blocks_lost;
      ADDRESS_BLOCK_CYCLES: local_read_data = block_cycles;
      ADDRESS_SOLVE_CYCLES: local_read_data = solve_cycles;
      default:              local_read_data = 32'd0;
    endcase
  end

endmodule
