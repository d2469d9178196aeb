// Three-flop synchronizer that turns an asynchronous reset into a synchronous one.
module trc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n,
  output logic reset_next_n   // low one edge before reset_out_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  always_ff @(posedge clk) begin
    stage1_q <= reset_in_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign reset_out_n = stage3_q;

  // Ready flops take the synchronized reset one edge early, so no handshake completes on the edge at which
  // the reset takes effect. The first stage feeds only the second, as a two-flop synchronizer must.
  assign reset_next_n = stage2_q;

endmodule
