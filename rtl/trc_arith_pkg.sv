// Saturation shared by the filter datapath.
package trc_arith_pkg;

  localparam logic signed [19:0] STATE_MAX = 20'sh7FFFF;
  localparam logic signed [19:0] STATE_MIN = 20'sh80000;

  // Clamp to the 20-bit state range.  Callers sign-extend narrower values to 48 bits.
  function automatic logic signed [19:0] saturate20(input logic signed [47:0] value);
    if (value > 48'sh7FFFF) begin
      return STATE_MAX;
    end
    if (value < -48'sh80000) begin
      return STATE_MIN;
    end
    return value[19:0];
  endfunction

  // Three addends to two, modulo 2^32, as {carry, sum}.
  function automatic logic [63:0] compress3(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Twelve addends to two in five compressor levels, as {carry, sum}.
  function automatic logic [63:0] compress12(input logic [383:0] rows);
    logic [31:0] t [8];
    logic [31:0] u [6];
    logic [31:0] v [4];
    logic [31:0] w [3];
    for (int k = 0; k < 4; k++) begin
      {t[2*k+1], t[2*k]} = compress3(rows[96*k +: 32], rows[96*k+32 +: 32], rows[96*k+64 +: 32]);
    end
    {u[1], u[0]} = compress3(t[0], t[1], t[2]);
    {u[3], u[2]} = compress3(t[3], t[4], t[5]);
    u[4] = t[6];
    u[5] = t[7];
    {v[1], v[0]} = compress3(u[0], u[1], u[2]);
    {v[3], v[2]} = compress3(u[3], u[4], u[5]);
    {w[1], w[0]} = compress3(v[0], v[1], v[2]);
    w[2] = v[3];
    return compress3(w[0], w[1], w[2]);
  endfunction

endpackage
