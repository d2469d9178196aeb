// schorl_trc with a free-running clk and scan_en held low.
module gain_shift_check (
  input          rst_n,
  input          cl_valid,
  input  [127:0] cl_data,
  input          out_ready,
  input  [287:0] pt_in,
  input          pclk,
  input          presetn,
  input          psel,
  input          penable,
  input          pwrite,
  input  [11:0]  paddr,
  input  [31:0]  pwdata,
  input  [16:0]  scan_in
);

  reg clk = 1'b0;

  always @($global_clock)
    clk <= !clk;

  schorl_trc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cl_valid  (cl_valid),
    .cl_ready  (),
    .cl_data   (cl_data),
    .out_valid (),
    .out_ready (out_ready),
    .out_data  (),
    .pt_in     (pt_in),
    .pt_out    (),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (),
    .pready    (),
    .pslverr   (),
    .scan_en   (1'b0),
    .scan_in   (scan_in),
    .scan_out  ()
  );

endmodule
