// Multiplier array: LANES hardened multiply lanes side by side.
module trc_mac_array
  import trc_schedule_pkg::*;
(
  input  logic               clk,
  input  logic signed [19:0] lane_a       [LANES],
  input  logic signed [19:0] lane_b       [LANES],
  output logic signed [39:0] lane_product [LANES],
  input  logic               scan_en,
  input  logic [LANES-1:0]   scan_in
);

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    // Chains are stitched after synthesis, so the lane's scan output is left open here.
    /* verilator lint_off PINCONNECTEMPTY */
    trc_mac_lane u_lane (
      .clk      (clk),
      .op_a     (lane_a[k]),
      .op_b     (lane_b[k]),
      .product  (lane_product[k]),
      .scan_en  (scan_en),
      .scan_in  (scan_in[k]),
      .scan_out ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

endmodule
