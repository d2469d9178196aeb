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
  // The shift distance is registered in three copies, one per third of the shifter.
  logic signed [22:0] biased_q;
  logic [5:0]         distance_q [3];

  always_ff @(posedge clk) begin
    biased_q <= (invert ? ~23'(value) : 23'(value)) + 23'(bias);
  end

  for (genvar g = 0; g < 3; g++) begin : g_distance
    (* keep *) always_ff @(posedge clk) begin
      distance_q[g] <= 6'(shift + 6'sd15);
    end
  end

  // SHIFT AND SATURATE
  // Shifting left by 15 first turns both directions into one right shift.
  logic signed [37:0] widened;
  logic signed [37:0] shifted [3];

  assign widened = {biased_q, 15'd0};

  for (genvar g = 0; g < 3; g++) begin : g_shift
    assign shifted[g] = widened >>> distance_q[g];
  end

  assign result = saturate20(48'($signed({shifted[2][37:26], shifted[1][25:13], shifted[0][12:0]})));

endmodule
