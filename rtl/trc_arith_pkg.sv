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

endpackage
