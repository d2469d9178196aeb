// Wrapper for one fakeram_256x64 single-port SRAM macro.
module trc_sram_256x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Read data is valid only in the cycle after an enabled read and is not held
  // beyond it, because the platform model drives it to X when enable is low.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
