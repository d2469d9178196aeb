// Two-flop synchronizer for one bit.
module trc_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
