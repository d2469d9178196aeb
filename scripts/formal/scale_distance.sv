// Second scale unit of trc_recip against the copy with bit 4 of the third distance inverted.
module scale_distance_check
  import trc_schedule_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic [II-1:0]      phase_next,
  input  logic [3:0]         side_ry,
  input  logic [3:0]         side_rz,
  input  logic [3:0]         result_rz,
  input  logic signed [40:0] det,
  input  logic signed [19:0] s00,
  input  logic signed [19:0] s01,
  input  logic signed [19:0] s11,
  input  logic signed [19:0] side_si00,
  input  logic signed [19:0] side_si01,
  input  logic signed [19:0] side_si11,
  input  logic signed [7:0]  side_q_y,
  input  logic signed [7:0]  side_q_z,
  input  logic [3:0]         side_step_y,
  input  logic [3:0]         side_step_z,
  input  logic signed [19:0] side_xp0,
  input  logic signed [19:0] side_xp1,
  input  logic signed [19:0] side_gain [6]
);

  // Placement of the unit in trc_prop: SIDE_ROW 3 gives SIDE_START 24 and SCALE_START 27.
  localparam int SIDE_START  = 24;
  localparam int SCALE_START = 27;

  logic signed [19:0] design_result;
  logic signed [19:0] mutant_result;

  trc_recip #(.SIDE_START(SIDE_START), .SCALE_START(SCALE_START)) u_design (
    .clk, .reset_n, .phase_next, .side_ry, .side_rz, .result_rz, .det, .s00, .s01, .s11,
    .si00 (), .si01 (), .si11 (),
    .side_si00, .side_si01, .side_si11, .side_q_y, .side_q_z, .side_step_y, .side_step_z,
    .side_xp0, .side_xp1, .side_gain,
    .new_x (), .scale_first (), .scale_second (design_result)
  );

  trc_recip_mutant #(.SIDE_START(SIDE_START), .SCALE_START(SCALE_START)) u_mutant (
    .clk, .reset_n, .phase_next, .side_ry, .side_rz, .result_rz, .det, .s00, .s01, .s11,
    .si00 (), .si01 (), .si11 (),
    .side_si00, .side_si01, .side_si11, .side_q_y, .side_q_z, .side_step_y, .side_step_z,
    .side_xp0, .side_xp1, .side_gain,
    .new_x (), .scale_first (), .scale_second (mutant_result)
  );

  // The result depends on the inputs of the last two cycles only, so the two copies are
  // compared from the third cycle on, whatever state they start in.
  logic [1:0] cycles = 2'd0;

  always_ff @(posedge clk) begin
    if (cycles != 2'd2) begin
      cycles <= cycles + 2'd1;
    end
  end

  always_comb begin
    if (cycles == 2'd2) begin
      assert (design_result == mutant_result);
    end
  end

endmodule
