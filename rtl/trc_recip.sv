// Inverse of the innovation covariance, and the narrow updates beside the array.
module trc_recip
  import trc_schedule_pkg::*;
#(
  parameter int SIDE_START  = 0,   // cycle of the first narrow product
  parameter int SCALE_START = 0    // cycle of the first covariance scaling
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic [II-1:0]      phase_next,   // one-hot phase of the next cycle
  input  logic [3:0]         side_ry,      // the cluster's own copy, SIDE_START to SIDE_START+II-1
  input  logic [3:0]         side_rz,
  input  logic [3:0]         result_rz,    // the same rz, one row later

  // INVERSE
  input  logic signed [40:0] det,          // cycle CYCLE_DET_READY-1
  input  logic signed [19:0] s00,          // cycle CYCLE_DET_READY
  input  logic signed [19:0] s01,
  input  logic signed [19:0] s11,
  output logic signed [19:0] si00,         // cycle CYCLE_SI_READY-1
  output logic signed [19:0] si01,
  output logic signed [19:0] si11,

  // SIDE INPUTS, FROM SIDE_START TO SCALE_START+4
  input  logic signed [19:0] side_si00,
  input  logic signed [19:0] side_si01,
  input  logic signed [19:0] side_si11,
  input  logic signed [7:0]  side_q_y,
  input  logic signed [7:0]  side_q_z,
  input  logic [3:0]         side_step_y,
  input  logic [3:0]         side_step_z,
  input  logic signed [19:0] side_xp0,
  input  logic signed [19:0] side_xp1,
  input  logic signed [19:0] side_gain [6],    // k20, k21, k30, k31, k40, k41

  // RESULTS
  output logic signed [19:0] new_x,            // x0 in cycle SIDE_START+5, x1 in cycle SIDE_START+8
  output logic signed [19:0] scale_first,      // p00, p01, p11, p02, p12 from cycle SCALE_START+1
  output logic signed [19:0] scale_second      // p03, p13, p04, p14 from cycle SCALE_START+1
);

  import trc_arith_pkg::*;

  if (RECIP_LATENCY != 4) begin : g_recip_latency
    $error("trc_recip has five stages from the pair sum of det, RECIP_LATENCY must be 4");
  end

  if (SIDE_START % II != 0 || SCALE_START + 4 >= SIDE_START + II) begin : g_side_row
    $error("the side products and the scaling must read ry and rz within the row from SIDE_START");
  end

  // PHASE COPIES
  // Copies of the one-hot phase for the side products, the position offset and the four
  // select groups of the scale units, so that no phase flop drives far.
  logic [II-1:0] side_phase_q;
  logic [II-1:0] offset_phase_q;
  logic [II-1:0] scale_phase_q [4];   // first value, first bias and shift, second value, second bias and shift

  (* keep *) always_ff @(posedge clk) begin
    side_phase_q <= reset_n ? phase_next : '0;
  end

  (* keep *) always_ff @(posedge clk) begin
    offset_phase_q <= reset_n ? phase_next : '0;
  end

  for (genvar g = 0; g < 4; g++) begin : g_scale_phase
    (* keep *) always_ff @(posedge clk) begin
      scale_phase_q[g] <= reset_n ? phase_next : '0;
    end
  end

  function automatic int at(input int cycle);
    return cycle % II;
  endfunction

  // NORMALIZE
  // det is below 2^38 whenever it is positive; other values escape and are not used.  The
  // leading one is found by a log-depth suffix OR, so the exponent and the eight bits below
  // the leading one, which index the table, come out of one stage.
  logic [37:0] above [7];
  logic [37:0] leading;
  logic [7:0]  index;
  logic [5:0]  exponent;
  logic [7:0]  index1_q;
  logic [5:0]  exponent1_q;

  always_comb begin
    above[0] = det[37:0];
    for (int k = 0; k < 6; k++) begin
      above[k+1] = above[k];
      for (int b = 0; b + (1 << k) < 38; b++) begin
        above[k+1][b] = above[k][b] | above[k][b + (1 << k)];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 38; b++) begin
      leading[b] = det[b] && (b == 37 || !above[6][(b + 1) % 38]);
    end
  end

  always_comb begin
    index    = '0;
    exponent = '0;
    for (int b = 0; b < 38; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (b - 8 + i >= 0) begin
          index[i] = index[i] | (leading[b] & det[(b - 8 + i + 38) % 38]);
        end
      end
      exponent = exponent | ({6{leading[b]}} & 6'(b));
    end
  end

  always_ff @(posedge clk) begin
    index1_q    <= index;
    exponent1_q <= exponent;
  end

  // RECIPROCAL TABLE
  // Entry i is round(2^18 / (256 + i)), from 513 to 1024.
  logic [10:0] mantissa;
  logic [5:0]  exponent2_q;

  always_comb begin
    case (index1_q)
      8'd0: mantissa = 11'd1024;
      8'd1: mantissa = 11'd1020;
      8'd2: mantissa = 11'd1016;
      8'd3: mantissa = 11'd1012;
      8'd4: mantissa = 11'd1008;
      8'd5: mantissa = 11'd1004;
      8'd6: mantissa = 11'd1001;
      8'd7: mantissa = 11'd997;
      8'd8: mantissa = 11'd993;
      8'd9: mantissa = 11'd989;
      8'd10: mantissa = 11'd986;
      8'd11: mantissa = 11'd982;
      8'd12: mantissa = 11'd978;
      8'd13: mantissa = 11'd975;
      8'd14: mantissa = 11'd971;
      8'd15: mantissa = 11'd967;
      8'd16: mantissa = 11'd964;
      8'd17: mantissa = 11'd960;
      8'd18: mantissa = 11'd957;
      8'd19: mantissa = 11'd953;
      8'd20: mantissa = 11'd950;
      8'd21: mantissa = 11'd946;
      8'd22: mantissa = 11'd943;
      8'd23: mantissa = 11'd940;
      8'd24: mantissa = 11'd936;
      8'd25: mantissa = 11'd933;
      8'd26: mantissa = 11'd930;
      8'd27: mantissa = 11'd926;
      8'd28: mantissa = 11'd923;
      8'd29: mantissa = 11'd920;
      8'd30: mantissa = 11'd917;
      8'd31: mantissa = 11'd913;
      8'd32: mantissa = 11'd910;
      8'd33: mantissa = 11'd907;
      8'd34: mantissa = 11'd904;
      8'd35: mantissa = 11'd901;
      8'd36: mantissa = 11'd898;
      8'd37: mantissa = 11'd895;
      8'd38: mantissa = 11'd892;
      8'd39: mantissa = 11'd889;
      8'd40: mantissa = 11'd886;
      8'd41: mantissa = 11'd883;
      8'd42: mantissa = 11'd880;
      8'd43: mantissa = 11'd877;
      8'd44: mantissa = 11'd874;
      8'd45: mantissa = 11'd871;
      8'd46: mantissa = 11'd868;
      8'd47: mantissa = 11'd865;
      8'd48: mantissa = 11'd862;
      8'd49: mantissa = 11'd859;
      8'd50: mantissa = 11'd857;
      8'd51: mantissa = 11'd854;
      8'd52: mantissa = 11'd851;
      8'd53: mantissa = 11'd848;
      8'd54: mantissa = 11'd846;
      8'd55: mantissa = 11'd843;
      8'd56: mantissa = 11'd840;
      8'd57: mantissa = 11'd838;
      8'd58: mantissa = 11'd835;
      8'd59: mantissa = 11'd832;
      8'd60: mantissa = 11'd830;
      8'd61: mantissa = 11'd827;
      8'd62: mantissa = 11'd824;
      8'd63: mantissa = 11'd822;
      8'd64: mantissa = 11'd819;
      8'd65: mantissa = 11'd817;
      8'd66: mantissa = 11'd814;
      8'd67: mantissa = 11'd812;
      8'd68: mantissa = 11'd809;
      8'd69: mantissa = 11'd807;
      8'd70: mantissa = 11'd804;
      8'd71: mantissa = 11'd802;
      8'd72: mantissa = 11'd799;
      8'd73: mantissa = 11'd797;
      8'd74: mantissa = 11'd794;
      8'd75: mantissa = 11'd792;
      8'd76: mantissa = 11'd790;
      8'd77: mantissa = 11'd787;
      8'd78: mantissa = 11'd785;
      8'd79: mantissa = 11'd783;
      8'd80: mantissa = 11'd780;
      8'd81: mantissa = 11'd778;
      8'd82: mantissa = 11'd776;
      8'd83: mantissa = 11'd773;
      8'd84: mantissa = 11'd771;
      8'd85: mantissa = 11'd769;
      8'd86: mantissa = 11'd767;
      8'd87: mantissa = 11'd764;
      8'd88: mantissa = 11'd762;
      8'd89: mantissa = 11'd760;
      8'd90: mantissa = 11'd758;
      8'd91: mantissa = 11'd755;
      8'd92: mantissa = 11'd753;
      8'd93: mantissa = 11'd751;
      8'd94: mantissa = 11'd749;
      8'd95: mantissa = 11'd747;
      8'd96: mantissa = 11'd745;
      8'd97: mantissa = 11'd743;
      8'd98: mantissa = 11'd741;
      8'd99: mantissa = 11'd738;
      8'd100: mantissa = 11'd736;
      8'd101: mantissa = 11'd734;
      8'd102: mantissa = 11'd732;
      8'd103: mantissa = 11'd730;
      8'd104: mantissa = 11'd728;
      8'd105: mantissa = 11'd726;
      8'd106: mantissa = 11'd724;
      8'd107: mantissa = 11'd722;
      8'd108: mantissa = 11'd720;
      8'd109: mantissa = 11'd718;
      8'd110: mantissa = 11'd716;
      8'd111: mantissa = 11'd714;
      8'd112: mantissa = 11'd712;
      8'd113: mantissa = 11'd710;
      8'd114: mantissa = 11'd708;
      8'd115: mantissa = 11'd707;
      8'd116: mantissa = 11'd705;
      8'd117: mantissa = 11'd703;
      8'd118: mantissa = 11'd701;
      8'd119: mantissa = 11'd699;
      8'd120: mantissa = 11'd697;
      8'd121: mantissa = 11'd695;
      8'd122: mantissa = 11'd694;
      8'd123: mantissa = 11'd692;
      8'd124: mantissa = 11'd690;
      8'd125: mantissa = 11'd688;
      8'd126: mantissa = 11'd686;
      8'd127: mantissa = 11'd684;
      8'd128: mantissa = 11'd683;
      8'd129: mantissa = 11'd681;
      8'd130: mantissa = 11'd679;
      8'd131: mantissa = 11'd677;
      8'd132: mantissa = 11'd676;
      8'd133: mantissa = 11'd674;
      8'd134: mantissa = 11'd672;
      8'd135: mantissa = 11'd670;
      8'd136: mantissa = 11'd669;
      8'd137: mantissa = 11'd667;
      8'd138: mantissa = 11'd665;
      8'd139: mantissa = 11'd664;
      8'd140: mantissa = 11'd662;
      8'd141: mantissa = 11'd660;
      8'd142: mantissa = 11'd659;
      8'd143: mantissa = 11'd657;
      8'd144: mantissa = 11'd655;
      8'd145: mantissa = 11'd654;
      8'd146: mantissa = 11'd652;
      8'd147: mantissa = 11'd650;
      8'd148: mantissa = 11'd649;
      8'd149: mantissa = 11'd647;
      8'd150: mantissa = 11'd646;
      8'd151: mantissa = 11'd644;
      8'd152: mantissa = 11'd643;
      8'd153: mantissa = 11'd641;
      8'd154: mantissa = 11'd639;
      8'd155: mantissa = 11'd638;
      8'd156: mantissa = 11'd636;
      8'd157: mantissa = 11'd635;
      8'd158: mantissa = 11'd633;
      8'd159: mantissa = 11'd632;
      8'd160: mantissa = 11'd630;
      8'd161: mantissa = 11'd629;
      8'd162: mantissa = 11'd627;
      8'd163: mantissa = 11'd626;
      8'd164: mantissa = 11'd624;
      8'd165: mantissa = 11'd623;
      8'd166: mantissa = 11'd621;
      8'd167: mantissa = 11'd620;
      8'd168: mantissa = 11'd618;
      8'd169: mantissa = 11'd617;
      8'd170: mantissa = 11'd615;
      8'd171: mantissa = 11'd614;
      8'd172: mantissa = 11'd612;
      8'd173: mantissa = 11'd611;
      8'd174: mantissa = 11'd610;
      8'd175: mantissa = 11'd608;
      8'd176: mantissa = 11'd607;
      8'd177: mantissa = 11'd605;
      8'd178: mantissa = 11'd604;
      8'd179: mantissa = 11'd603;
      8'd180: mantissa = 11'd601;
      8'd181: mantissa = 11'd600;
      8'd182: mantissa = 11'd599;
      8'd183: mantissa = 11'd597;
      8'd184: mantissa = 11'd596;
      8'd185: mantissa = 11'd594;
      8'd186: mantissa = 11'd593;
      8'd187: mantissa = 11'd592;
      8'd188: mantissa = 11'd590;
      8'd189: mantissa = 11'd589;
      8'd190: mantissa = 11'd588;
      8'd191: mantissa = 11'd586;
      8'd192: mantissa = 11'd585;
      8'd193: mantissa = 11'd584;
      8'd194: mantissa = 11'd583;
      8'd195: mantissa = 11'd581;
      8'd196: mantissa = 11'd580;
      8'd197: mantissa = 11'd579;
      8'd198: mantissa = 11'd577;
      8'd199: mantissa = 11'd576;
      8'd200: mantissa = 11'd575;
      8'd201: mantissa = 11'd574;
      8'd202: mantissa = 11'd572;
      8'd203: mantissa = 11'd571;
      8'd204: mantissa = 11'd570;
      8'd205: mantissa = 11'd569;
      8'd206: mantissa = 11'd567;
      8'd207: mantissa = 11'd566;
      8'd208: mantissa = 11'd565;
      8'd209: mantissa = 11'd564;
      8'd210: mantissa = 11'd563;
      8'd211: mantissa = 11'd561;
      8'd212: mantissa = 11'd560;
      8'd213: mantissa = 11'd559;
      8'd214: mantissa = 11'd558;
      8'd215: mantissa = 11'd557;
      8'd216: mantissa = 11'd555;
      8'd217: mantissa = 11'd554;
      8'd218: mantissa = 11'd553;
      8'd219: mantissa = 11'd552;
      8'd220: mantissa = 11'd551;
      8'd221: mantissa = 11'd550;
      8'd222: mantissa = 11'd548;
      8'd223: mantissa = 11'd547;
      8'd224: mantissa = 11'd546;
      8'd225: mantissa = 11'd545;
      8'd226: mantissa = 11'd544;
      8'd227: mantissa = 11'd543;
      8'd228: mantissa = 11'd542;
      8'd229: mantissa = 11'd541;
      8'd230: mantissa = 11'd539;
      8'd231: mantissa = 11'd538;
      8'd232: mantissa = 11'd537;
      8'd233: mantissa = 11'd536;
      8'd234: mantissa = 11'd535;
      8'd235: mantissa = 11'd534;
      8'd236: mantissa = 11'd533;
      8'd237: mantissa = 11'd532;
      8'd238: mantissa = 11'd531;
      8'd239: mantissa = 11'd530;
      8'd240: mantissa = 11'd529;
      8'd241: mantissa = 11'd527;
      8'd242: mantissa = 11'd526;
      8'd243: mantissa = 11'd525;
      8'd244: mantissa = 11'd524;
      8'd245: mantissa = 11'd523;
      8'd246: mantissa = 11'd522;
      8'd247: mantissa = 11'd521;
      8'd248: mantissa = 11'd520;
      8'd249: mantissa = 11'd519;
      8'd250: mantissa = 11'd518;
      8'd251: mantissa = 11'd517;
      8'd252: mantissa = 11'd516;
      8'd253: mantissa = 11'd515;
      8'd254: mantissa = 11'd514;
      8'd255: mantissa = 11'd513;
      default: mantissa = 11'd1024;
    endcase
  end

  always_ff @(posedge clk) begin
    exponent2_q <= exponent1_q;
  end

  // ADJUGATE OPERANDS
  // s01 is negated here, and the rounding half of the final shift rides on the low partial product.
  logic signed [20:0] operand2_q [3];    // s11, -s01, s00
  logic signed [31:0] round_half2_q;

  always_ff @(posedge clk) begin
    operand2_q[0] <= 21'(s11);
    operand2_q[1] <= -21'(s01);
    operand2_q[2] <= 21'(s00);
  end

  always_ff @(posedge clk) begin
    round_half2_q <= (exponent1_q > 6'd10) ? 32'sd1 <<< (exponent1_q - 6'd11) : 32'sd0;
  end

  // ADJUGATE PRODUCTS
  // Each product takes its own copy of the mantissa and of the exponent, which keeps the load
  // on those flops low.  The eleven mantissa rows and the rounding half are reduced to carry-save
  // form in one stage, and the carry-propagate add is the next.
  logic [31:0]        sum3_q   [3];
  logic [31:0]        carry3_q [3];
  logic signed [31:0] product4_q [3];
  logic signed [19:0] inverse    [3];

  for (genvar p = 0; p < 3; p++) begin : g_product
    logic [10:0]  mantissa_q;
    logic [383:0] rows;
    logic [5:0]   exponent3_q;
    logic [5:0]   exponent4_q [3];

    (* keep *) always_ff @(posedge clk) begin
      mantissa_q <= mantissa;
    end

    always_comb begin
      for (int j = 0; j < 11; j++) begin
        rows[32*j +: 32] = mantissa_q[j] ? 32'(operand2_q[p]) << j : '0;
      end
      rows[352 +: 32] = round_half2_q;
    end

    always_ff @(posedge clk) begin
      {carry3_q[p], sum3_q[p]} <= compress12(rows);
    end

    always_ff @(posedge clk) begin
      product4_q[p] <= sum3_q[p] + carry3_q[p];
    end

    // INVERSE SHIFT
    // Appending ten zero bits turns the shift by exponent-10 into a right shift by exponent.
    // Three exponent copies each steer one third of the shifter.
    (* keep *) always_ff @(posedge clk) begin
      exponent3_q <= exponent2_q;
    end

    for (genvar g = 0; g < 3; g++) begin : g_exponent
      (* keep *) always_ff @(posedge clk) begin
        exponent4_q[g] <= exponent3_q;
      end
    end

    logic signed [41:0] widened;
    logic signed [41:0] shifted [3];

    assign widened = {product4_q[p], 10'd0};

    for (genvar g = 0; g < 3; g++) begin : g_shift
      assign shifted[g] = widened >>> exponent4_q[g];
    end

    assign inverse[p] = saturate20(48'($signed({shifted[2][41:28], shifted[1][27:14], shifted[0][13:0]})));
  end

  assign si00 = inverse[0];
  assign si01 = inverse[1];
  assign si11 = inverse[2];

  // POSITION UPDATE
  // x0 = xp0 + ry_hat - round((si00*ry_hat + si01*rz_hat) / 2^(18-ry)), with ry_hat = q_y << step_y,
  // and x1 likewise.  One narrow multiplier takes the four products in turn, y then z.  With
  // W = xp0 + ry_hat and s = 18-ry, the result is floor((W*2^s + 2^(s-1) - 1 - M) / 2^s), so the
  // accumulator is preset to the first three terms and each shifted product is subtracted.
  logic [II-1:0]      first_y;
  logic [II-1:0]      first_z;
  logic               symbol_y;
  logic               use_y;
  logic signed [19:0] side_inverse;
  logic signed [19:0] operand_si1_q;
  logic signed [7:0]  operand_q1_q;
  logic [3:0]         operand_step1_q;
  logic [31:0]        sum2_q;
  logic [31:0]        carry2_q;
  logic [3:0]         step2_q [2];
  logic signed [39:0] shifted3_q;
  logic signed [20:0] offset_q;
  logic signed [40:0] preset;
  logic signed [40:0] total_q;
  logic [4:0]         shift_y;
  logic [4:0]         shift_z;
  logic [4:0]         shift_w;
  logic [4:0]         shift_out;

  assign first_y  = II'(1) << at(SIDE_START);
  assign first_z  = II'(1) << at(SIDE_START + 3);
  assign symbol_y = |(side_phase_q & (first_y | first_z));
  assign use_y    = offset_phase_q[at(SIDE_START + 1)];

  assign side_inverse = ({20{side_phase_q[at(SIDE_START)]}} & side_si00) |
                        ({20{side_phase_q[at(SIDE_START + 1)] | side_phase_q[at(SIDE_START + 3)]}} & side_si01) |
                        ({20{side_phase_q[at(SIDE_START + 4)]}} & side_si11);

  // operand register
  always_ff @(posedge clk) begin
    operand_si1_q   <= side_inverse;
    operand_q1_q    <= symbol_y ? side_q_y : side_q_z;
    operand_step1_q <= symbol_y ? side_step_y : side_step_z;
  end

  // narrow product in carry-save form, the sign row of q subtracted as its complement plus one
  logic [383:0] side_rows;

  always_comb begin
    side_rows = '0;
    for (int j = 0; j < 7; j++) begin
      side_rows[32*j +: 32] = operand_q1_q[j] ? 32'(operand_si1_q) << j : '0;
    end
    side_rows[224 +: 32] = operand_q1_q[7] ? ~(32'(operand_si1_q) << 7) : '0;
    side_rows[256 +: 32] = 32'(operand_q1_q[7]);
  end

  always_ff @(posedge clk) begin
    {carry2_q, sum2_q} <= compress12(side_rows);
  end

  for (genvar g = 0; g < 2; g++) begin : g_step
    (* keep *) always_ff @(posedge clk) begin
      step2_q[g] <= operand_step1_q;
    end
  end

  // final add and alignment by the symbol step, one step copy per half
  logic signed [39:0] product2;
  logic [19:0]        aligned_low;
  logic [19:0]        aligned_high;

  assign product2     = 40'($signed(28'(sum2_q + carry2_q)));
  assign aligned_low  = 20'(product2 <<< step2_q[0]);
  assign aligned_high = 20'((product2 <<< step2_q[1]) >>> 20);

  always_ff @(posedge clk) begin
    shifted3_q <= {aligned_high, aligned_low};
  end

  // W for y in cycle SIDE_START+1 and for z in cycle SIDE_START+4
  always_ff @(posedge clk) begin
    if (use_y) begin
      offset_q <= 21'(side_xp0) + (21'(side_q_y) <<< side_step_y);
    end else begin
      offset_q <= 21'(side_xp1) + (21'(side_q_z) <<< side_step_z);
    end
  end

  // The x1 result is read in the first cycle of the next row, so it takes rz from that row.
  assign shift_y   = 5'd18 - 5'(side_ry);
  assign shift_z   = 5'd18 - 5'(side_rz);
  assign shift_w   = side_phase_q[at(SIDE_START + 2)] ? shift_y : shift_z;
  assign shift_out = side_phase_q[at(SIDE_START + 5)] ? shift_y : 5'd18 - 5'(result_rz);
  assign preset    = (41'(offset_q) <<< shift_w) | ((41'sd1 <<< (shift_w - 5'd1)) - 41'sd1);

  // accumulate: preset at SIDE_START+3 and +6, subtract at +4, +5, +7 and +8
  logic [2:0]         preset_q;     // one copy per 14-bit group of the total
  logic signed [40:0] remaining;

  for (genvar g = 0; g < 3; g++) begin : g_preset
    (* keep *) always_ff @(posedge clk) begin
      preset_q[g] <= reset_n & (phase_next[at(SIDE_START + 2)] | phase_next[at(SIDE_START + 5)]);
    end
  end

  assign remaining = total_q - 41'(shifted3_q);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 41; b++) begin
      total_q[b] <= preset_q[b / 14] ? preset[b] : remaining[b];
    end
  end

  assign new_x = saturate20(48'(total_q >>> shift_out));

  // COVARIANCE SCALING
  // R - round(si / 2^s) is floor((R*2^s + ~si + 2^(s-1)) / 2^s) for s > 0, and
  // (R/2^-s + ~si + 1) * 2^-s otherwise; R*2^s is 2^(18-ry) in both cases.  The first unit
  // takes p00, p01, p11, p02, p12 and the second p03, p13, p04, p14, one per cycle.
  logic signed [5:0]  shift_p00;
  logic signed [5:0]  shift_p01;
  logic signed [5:0]  shift_p11;
  logic signed [21:0] bias_p00;
  logic signed [21:0] bias_p01;
  logic signed [21:0] bias_p11;
  logic signed [5:0]  shift_cross [6];
  logic signed [21:0] bias_cross [6];

  assign shift_p00 = 6'sd16 - 6'(2 * side_ry);
  assign shift_p11 = 6'sd16 - 6'(2 * side_rz);
  assign shift_p01 = 6'sd16 - 6'(side_ry) - 6'(side_rz);
  assign bias_p00  = (22'sd1 <<< (5'd18 - 5'(side_ry))) + round_bias(shift_p00, 1'b1);
  assign bias_p11  = (22'sd1 <<< (5'd18 - 5'(side_rz))) + round_bias(shift_p11, 1'b1);
  assign bias_p01  = round_bias(shift_p01, 1'b1);

  for (genvar g = 0; g < 6; g++) begin : g_cross
    assign shift_cross[g] = 6'(CROSS_SHIFT_BASE[g/2]) - 6'((g % 2 == 0) ? side_ry : side_rz);
    assign bias_cross[g]  = round_bias(shift_cross[g], 1'b0);
  end

  logic [4:0]         first_at;
  logic [3:0]         second_at;
  logic signed [19:0] first_value;
  logic signed [19:0] second_value;
  logic               first_invert;
  logic signed [21:0] first_bias;
  logic signed [21:0] second_bias;
  logic signed [5:0]  first_shift;
  logic signed [5:0]  second_shift;

  logic [4:0]         first_param_at;
  logic [3:0]         second_param_at;

  for (genvar j = 0; j < 5; j++) begin : g_first_at
    assign first_at[j]       = scale_phase_q[0][at(SCALE_START + j)];
    assign first_param_at[j] = scale_phase_q[1][at(SCALE_START + j)];
  end

  for (genvar j = 0; j < 4; j++) begin : g_second_at
    assign second_at[j]       = scale_phase_q[2][at(SCALE_START + j)];
    assign second_param_at[j] = scale_phase_q[3][at(SCALE_START + j)];
  end

  assign first_value  = ({20{first_at[0]}} & side_si00) | ({20{first_at[1]}} & side_si01) |
                        ({20{first_at[2]}} & side_si11) | ({20{first_at[3]}} & side_gain[0]) |
                        ({20{first_at[4]}} & side_gain[1]);
  assign first_invert = |first_at[2:0];
  assign first_bias   = ({22{first_param_at[0]}} & bias_p00) | ({22{first_param_at[1]}} & bias_p01) |
                        ({22{first_param_at[2]}} & bias_p11) | ({22{first_param_at[3]}} & bias_cross[0]) |
                        ({22{first_param_at[4]}} & bias_cross[1]);
  assign first_shift  = ({6{first_param_at[0]}} & shift_p00) | ({6{first_param_at[1]}} & shift_p01) |
                        ({6{first_param_at[2]}} & shift_p11) | ({6{first_param_at[3]}} & shift_cross[0]) |
                        ({6{first_param_at[4]}} & shift_cross[1]);

  assign second_value = ({20{second_at[0]}} & side_gain[2]) | ({20{second_at[1]}} & side_gain[3]) |
                        ({20{second_at[2]}} & side_gain[4]) | ({20{second_at[3]}} & side_gain[5]);
  assign second_bias  = ({22{second_param_at[0]}} & bias_cross[2]) | ({22{second_param_at[1]}} & bias_cross[3]) |
                        ({22{second_param_at[2]}} & bias_cross[4]) | ({22{second_param_at[3]}} & bias_cross[5]);
  assign second_shift = ({6{second_param_at[0]}} & shift_cross[2]) | ({6{second_param_at[1]}} & shift_cross[3]) |
                        ({6{second_param_at[2]}} & shift_cross[4]) | ({6{second_param_at[3]}} & shift_cross[5]);

  trc_scale u_scale_first (
    .clk    (clk),
    .value  (first_value),
    .invert (first_invert),
    .bias   (first_bias),
    .shift  (first_shift),
    .result (scale_first)
  );

  trc_scale u_scale_second (
    .clk    (clk),
    .value  (second_value),
    .invert (1'b0),
    .bias   (second_bias),
    .shift  (second_shift),
    .result (scale_second)
  );

  // Rounding half for a right shift; a negated value needs one more when shifted left.
  function automatic logic signed [21:0] round_bias(input logic signed [5:0] shift, input logic negate);
    if (shift > 6'sd0) begin
      return 22'sd1 <<< (shift - 6'sd1);
    end
    return negate ? 22'sd1 : 22'sd0;
  endfunction

endmodule
