// ===========================================================================
// ppe_sram_256x64.sv  Single-port 256x64 SRAM wrapper
// ===========================================================================

// Read data is valid in the cycle after a read (chip_enable high, write_enable
// low) and is undefined after any other cycle, so callers register it then.
module ppe_sram_256x64 (
  input  logic        clk,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
