// North-to-south pass-through of the neighbouring slice's stream.
module trc_passthru (
  input  logic         clk,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  logic [287:0] station1_q;  // north
  logic [287:0] station2_q;  // south

  always_ff @(posedge clk) begin
    station1_q <= pt_in;
    station2_q <= station1_q;
  end

  assign pt_out = station2_q;

endmodule
