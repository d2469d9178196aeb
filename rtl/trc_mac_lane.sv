// One 20x20 signed multiply lane of the multiplier array, two stages after its operand register.
module trc_mac_lane (
  input  logic               clk,
  input  logic signed [19:0] op_a,
  input  logic signed [19:0] op_b,
  output logic signed [39:0] product,
  input  logic               scan_en,
  input  logic               scan_in,
  output logic               scan_out
);

  // OPERAND REGISTER
  logic signed [19:0] a_q;
  logic signed [19:0] b_q;

  always_ff @(posedge clk) begin
    a_q <= op_a;
    b_q <= op_b;
  end

  // STAGE 1: TWO PARTIAL PRODUCTS
  // The low half of b is taken as unsigned, so the upper half carries the sign.
  logic signed [30:0] part_low_q;
  logic signed [30:0] part_high_q;

  always_ff @(posedge clk) begin
    part_low_q  <= a_q * $signed({1'b0, b_q[9:0]});
    part_high_q <= a_q * $signed(b_q[19:10]);
  end

  // STAGE 2: FINAL ADD
  always_ff @(posedge clk) begin
    product <= 40'(part_low_q) + (40'(part_high_q) <<< 10);
  end

  // SCAN
  // The chain is stitched after synthesis, so the RTL output is tied low.
  assign scan_out = 1'b0;

endmodule
