// ============================================================================
// sram_256x32.sv : single-port 256x32 SRAM macro wrapper
// ============================================================================

module sram_256x32
  import compactor_pkg::*;
(
  input  logic                         clk,
  input  logic                         enable,
  input  logic                         write,
  input  logic [SRAM_ADDRESS_BITS-1:0] address,
  input  logic [PAIR_BITS-1:0]         write_data,
  output logic [PAIR_BITS-1:0]         read_data
);

  fakeram7_256x32 macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
