// Bias add, then a shift in either direction saturated to 20 bits.
module trc_scale (
  input  logic               clk,
  input  logic signed [19:0] value,
  input  logic               invert,
  input  logic signed [21:0] bias,
  input  logic signed [5:0]  shift,   // right shift, left when negative
  output logic signed [19:0] result   // combinational, one cycle after value
);

  import trc_arith_pkg::*;

  // BIAS ADD
  logic signed [22:0] biased_q;
  logic signed [5:0]  shift_q;

  always_ff @(posedge clk) begin
    biased_q <= (invert ? ~23'(value) : 23'(value)) + 23'(bias);
    shift_q  <= shift;
  end

  // SHIFT AND SATURATE
  // Shifting left by 15 first turns both directions into one right shift.
  logic signed [37:0] widened;
  logic signed [37:0] shifted;
  logic [5:0]         distance;

  assign widened  = {biased_q, 15'd0};
  assign distance = 6'(shift_q + 6'sd15);
  assign shifted  = widened >>> distance;
  assign result   = saturate20(48'(shifted));

endmodule
