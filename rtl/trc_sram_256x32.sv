// Wrapper for one fakeram7_256x32 single-port SRAM macro.
module trc_sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // Read data is valid only in the cycle after an enabled read and is not held
  // beyond it, because the platform model drives it to X when enable is low.
  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
