// Propagation, residuals and update of the clusters in flight, placed by the static array schedule.
module trc_prop
  import trc_schedule_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,

  // ACCEPTED CLUSTER, CYCLE 0
  input  logic               accept,
  input  logic [8:0]         accept_track,
  input  logic [7:0]         accept_row,
  input  logic               accept_first,
  input  logic               accept_track_valid,
  input  logic [19:0]        accept_y,
  input  logic [19:0]        accept_z,

  // TRACK WORD, CYCLE 2
  // Bits 447:416 of the word are reserved and written as zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [447:0]       read_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // CONFIGURATION
  input  logic [3:0]         cfg_ry,
  input  logic [3:0]         cfg_rz,
  input  logic [3:0]         cfg_qshift,
  input  logic [19:0]        cfg_init_p22,
  input  logic [19:0]        cfg_init_p33,
  input  logic [19:0]        cfg_init_p44,

  // MULTIPLIER ARRAY
  output logic signed [19:0] lane_a       [LANES],
  output logic signed [19:0] lane_b       [LANES],
  input  logic signed [39:0] lane_product [LANES],

  // RECORD, CYCLE_RECORD_READY
  output logic               record_valid,
  output logic [8:0]         record_track,
  output logic [7:0]         record_row,
  output logic [1:0]         record_kind,
  output logic [7:0]         record_sym_y,
  output logic [7:0]         record_sym_z,
  output logic [19:0]        record_y,
  output logic [19:0]        record_z,

  // WRITE-BACK, CYCLE_UPDATE_READY
  output logic               write_enable,
  output logic [8:0]         write_track,
  output logic [447:0]       write_word
);

  import trc_arith_pkg::*;

  localparam int ROWS    = (CYCLE_UPDATE_READY - 1) / II + 1;
  localparam int CHAINS  = 20;
  localparam int STAGE_A = RETURN_LATENCY - 2;   // issue offset of the pair sum
  localparam int STAGE_B = RETURN_LATENCY - 1;   // issue offset of the accumulate

  localparam int QUANT_ROW   = CYCLE_QUANT_START / II;
  localparam int RECIP_ROW   = (CYCLE_DET_READY + RECIP_LATENCY - 2) / II;
  localparam int SIDE_ROW    = CYCLE_SIDE_START / II;
  localparam int SCALE_ROW   = (CYCLE_UPDATE_READY - 2) / II;
  localparam int RECORD_ROW  = (CYCLE_RECORD_READY - 1) / II;
  localparam int WRITE_ROW   = (CYCLE_UPDATE_READY - 1) / II;
  localparam int RECORD_PHASE = (CYCLE_RECORD_READY - 1) % II;
  localparam int WRITE_PHASE  = (CYCLE_UPDATE_READY - 1) % II;

  if (RETURN_LATENCY != 5) begin : g_return_latency
    $error("the return path is three lane stages, the pair sum and the accumulate");
  end

  if (CYCLE_RY_HAT_READY != CYCLE_QUANT_START + 3 || QUANT_LATENCY != 3) begin : g_quant_latency
    $error("the quantizer has three stages");
  end

  if (RECORD_LATENCY != 1 || COEFF_READY != 3) begin : g_record_latency
    $error("the record register and the coefficients take one cycle each");
  end

  // SCHEDULE LOOKUP
  // A register of row r at phase f loads at cluster edge r*II+f+1, or at r*II from row r-1.
  function automatic int edge_into(input int row, input int phase);
    if (phase == II - 1) begin
      return row * II;
    end
    return row * II + phase + 1;
  endfunction

  // The term whose first product uses this lane, offset cycles after its issue at this phase.
  function automatic int slot_term(input int slot, input int phase, input int offset);
    for (int k = 0; k < TERMS; k++) begin
      if (TERM_LANE0[k] == slot && (TERM_ISSUE[k] + offset) % II == phase) begin
        return k;
      end
    end
    return -1;
  endfunction

  // The product issued on a lane at a phase, as 2*term + product, or -1.
  function automatic int lane_issue(input int lane, input int phase);
    for (int k = 0; k < TERMS; k++) begin
      if (TERM_ISSUE[k] % II == phase && TERM_LANE0[k] == lane) begin
        return 2 * k;
      end
      if (TERM_ISSUE[k] % II == phase && TERM_COUNT[k] == 2 && TERM_LANE1[k] == lane) begin
        return 2 * k + 1;
      end
    end
    return -1;
  endfunction

  function automatic int issue_operand(input int issue, input bit second);
    if (issue % 2 == 0) begin
      return second ? TERM_B0[issue / 2] : TERM_A0[issue / 2];
    end
    return second ? TERM_B1[issue / 2] : TERM_A1[issue / 2];
  endfunction

  // The term that lands in a chain at an edge, or -1.
  function automatic int chain_term(input int chain, input int edge_number);
    for (int k = 0; k < TERMS; k++) begin
      if (VALUE_CHAIN[TERM_DST[k]] == chain && TERM_ISSUE[k] + RETURN_LATENCY == edge_number) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int value_term(input int value);
    for (int k = 0; k < TERMS; k++) begin
      if (TERM_DST[k] == value) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Rounding half of a term's shift plus the ones that turn complemented products into negated ones.
  function automatic logic signed [40:0] term_bias(input int shift, input int negations);
    if (shift > 0) begin
      return (41'sd1 <<< (shift - 1)) + 41'(negations);
    end
    return 41'(negations);
  endfunction

  // Quantizer step from the predicted variance.
  function automatic logic [3:0] quant_step(input logic signed [23:0] variance, input logic signed [3:0] qshift);
    logic signed [19:0] clipped;
    int top;
    int step;
    clipped = saturate20(48'(variance));
    top = 0;
    for (int b = 0; b < 19; b++) begin
      if (clipped[b]) begin
        top = b;
      end
    end
    step = ((top + 2) >> 1) + int'(qshift);
    if (step < 0) begin
      return 4'd0;
    end
    if (step > 12) begin
      return 4'd12;
    end
    return 4'(step);
  endfunction

  // PHASE
  // The counter restarts from every accept, so it follows the scheduler's grid.
  logic [PHASE_BITS-1:0] phase_q;
  logic [PHASE_BITS-1:0] phase_next;

  assign phase_next = (phase_q == PHASE_BITS'(II - 1)) ? '0 : phase_q + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= '0;
    end else if (accept) begin
      phase_q <= PHASE_BITS'(1 % II);
    end else begin
      phase_q <= phase_next;
    end
  end

  // VALID ROWS
  logic [ROWS-1:0] valid_q;

  for (genvar r = 0; r < ROWS; r++) begin : g_valid
    if (r == 0) begin : g_first
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid_q[r] <= 1'b0;
        end else if (accept) begin
          valid_q[r] <= 1'b1;
        end else if (phase_q == PHASE_BITS'(II - 1)) begin
          valid_q[r] <= 1'b0;
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid_q[r] <= 1'b0;
        end else if (phase_q == PHASE_BITS'(II - 1)) begin
          valid_q[r] <= valid_q[r-1];
        end
      end
    end
  end

  // CLUSTER FIELDS
  // The ingest input register holds the cluster until the next accept, so it serves as row 0.
  logic [56:0] cluster_row [ROWS];
  logic [56:0] cluster_store [ROWS];

  trc_row_store #(.WIDTH(57), .ROWS(ROWS), .LOAD_EDGE(II)) u_cluster_store (
    .clk       (clk),
    .phase     (phase_q),
    .load_data ({accept_track, accept_row, accept_z, accept_y}),
    .row_q     (cluster_store)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_cluster
    if (r == 0) begin : g_input
      assign cluster_row[r] = {accept_track, accept_row, accept_z, accept_y};
    end else begin : g_store
      assign cluster_row[r] = cluster_store[r];
    end
  end

  // ROW STEP AND COEFFICIENTS, CYCLE 2
  // Only steps of at most 15 rows are coded, so a and a^2 are kept in 5 and 8 bits.
  logic [7:0]        last_row;
  logic [7:0]        hits;
  logic signed [8:0] row_step;
  logic signed [4:0] step_short;
  logic [7:0]        step_square;
  logic [7:0]        hits_next;
  logic              step_escape;
  logic [20:0]       coeff_row [ROWS];

  assign last_row    = read_word[407:400];
  assign hits        = read_word[415:408];
  assign row_step    = $signed({1'b0, accept_row}) - $signed({1'b0, last_row});
  assign step_short  = row_step[4:0];
  assign step_square = 8'(10'(step_short * step_short));
  assign hits_next   = (hits == 8'hFF) ? hits : hits + 8'd1;
  assign step_escape = (row_step > 9'sd15) || (row_step < -9'sd15);

  trc_row_store #(.WIDTH(21), .ROWS(ROWS), .LOAD_EDGE(COEFF_READY)) u_coeff_store (
    .clk       (clk),
    .phase     (phase_q),
    .load_data ({hits_next, step_square, step_short}),
    .row_q     (coeff_row)
  );

  // ACCUMULATOR PRESETS
  logic signed [23:0] chain_preset [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_preset
    logic signed [19:0] stored;

    assign stored = read_word[20*c +: 20];

    if (c == V_P00) begin : g_noise_y
      assign chain_preset[c] = 24'(stored) + (24'sd1 <<< (5'(cfg_ry) + 5'd2));
    end else if (c == V_P11) begin : g_noise_z
      assign chain_preset[c] = 24'(stored) + (24'sd1 <<< (5'(cfg_rz) + 5'd2));
    end else begin : g_plain
      assign chain_preset[c] = 24'(stored);
    end
  end

  // REGISTER CHAINS
  // Each word value and the accumulators preset from it share one 24-bit register per row.
  logic signed [23:0] chain_q   [ROWS][CHAINS];
  logic signed [23:0] slot_sum  [LANES];
  logic signed [19:0] slot_gain [LANES];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic signed [23:0] next [II];

      for (genvar f = 0; f < II; f++) begin : g_phase
        localparam int EDGE = edge_into(r, f);
        localparam int TERM = chain_term(c, EDGE);
        localparam int SOURCE_ROW = (f == II - 1 && r > 0) ? r - 1 : r;

        if (EDGE == COEFF_READY) begin : g_load
          assign next[f] = chain_preset[c];
        end else if (TERM >= 0) begin : g_land
          assign next[f] = slot_sum[TERM_LANE0[TERM]];
        end else if (EDGE == CHAIN_CLIP_EDGE[c]) begin : g_clip
          assign next[f] = 24'(saturate20(48'(chain_q[SOURCE_ROW][c])));
        end else begin : g_move
          assign next[f] = chain_q[SOURCE_ROW][c];
        end
      end

      always_ff @(posedge clk) begin
        chain_q[r][c] <= next[phase_q];
      end
    end
  end

  // OTHER WORKING-SET VALUES
  logic [23:0]        quant_row [ROWS];
  logic [59:0]        inverse_row [ROWS];
  logic [19:0]        gain_row [6][ROWS];
  logic signed [7:0]  q_y;
  logic signed [7:0]  q_z;
  logic [3:0]         step_y3;
  logic [3:0]         step_z3;
  logic signed [19:0] si00;
  logic signed [19:0] si01;
  logic signed [19:0] si11;

  trc_row_store #(.WIDTH(24), .ROWS(ROWS), .LOAD_EDGE(CYCLE_RY_HAT_READY)) u_quant_store (
    .clk       (clk),
    .phase     (phase_q),
    .load_data ({step_z3, q_z, step_y3, q_y}),
    .row_q     (quant_row)
  );

  trc_row_store #(.WIDTH(60), .ROWS(ROWS), .LOAD_EDGE(CYCLE_SI_READY)) u_inverse_store (
    .clk       (clk),
    .phase     (phase_q),
    .load_data ({si11, si01, si00}),
    .row_q     (inverse_row)
  );

  for (genvar g = 0; g < 6; g++) begin : g_gain
    localparam int TERM = value_term(V_K20 + g);

    trc_row_store #(.WIDTH(20), .ROWS(ROWS), .LOAD_EDGE(TERM_ISSUE[TERM] + RETURN_LATENCY)) u_store (
      .clk       (clk),
      .phase     (phase_q),
      .load_data (slot_gain[TERM_LANE0[TERM]]),
      .row_q     (gain_row[g])
    );
  end

  // OPERAND VIEWS
  // Accumulated values are saturated to 20 bits when read; the stored word values never need it.
  // Only the views that the schedule reads are used, the rest are removed by synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] view [ROWS][VALUES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar r = 0; r < ROWS; r++) begin : g_view_row
    for (genvar v = 0; v < VALUES; v++) begin : g_view
      if (v < CHAINS) begin : g_word
        assign view[r][v] = chain_q[r][v][19:0];
      end else if (VALUE_CHAIN[v] >= 0) begin : g_accumulator
        assign view[r][v] = saturate20(48'(chain_q[r][VALUE_CHAIN[v]]));
      end else if (v == V_A) begin : g_a
        assign view[r][v] = 20'($signed(coeff_row[r][4:0]));
      end else if (v == V_A2X) begin : g_a2x
        assign view[r][v] = 20'($signed(coeff_row[r][4:0])) <<< 1;
      end else if (v == V_ASQ) begin : g_asq
        assign view[r][v] = 20'(coeff_row[r][12:5]);
      end else if (v == V_RY_HAT) begin : g_ry_hat
        assign view[r][v] = 20'($signed(quant_row[r][7:0])) <<< quant_row[r][11:8];
      end else if (v == V_RZ_HAT) begin : g_rz_hat
        assign view[r][v] = 20'($signed(quant_row[r][19:12])) <<< quant_row[r][23:20];
      end else if (v >= V_SI00 && v <= V_SI11) begin : g_inverse
        assign view[r][v] = inverse_row[r][20*(v-V_SI00) +: 20];
      end else if (v >= V_K20 && v <= V_K41) begin : g_gain
        assign view[r][v] = $signed(gain_row[v-V_K20][r]);
      end else begin : g_none
        assign view[r][v] = '0;
      end
    end
  end

  // OPERAND CROSSBAR
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic signed [19:0] a_by_phase [II];
    logic signed [19:0] b_by_phase [II];

    for (genvar f = 0; f < II; f++) begin : g_phase
      localparam int ISSUE = lane_issue(k, f);

      if (ISSUE >= 0) begin : g_issue
        localparam int ROW = TERM_ISSUE[ISSUE/2] / II;
        assign a_by_phase[f] = view[ROW][issue_operand(ISSUE, 1'b0)];
        assign b_by_phase[f] = view[ROW][issue_operand(ISSUE, 1'b1)];
      end else begin : g_idle
        assign a_by_phase[f] = '0;
        assign b_by_phase[f] = '0;
      end
    end

    assign lane_a[k] = a_by_phase[phase_q];
    assign lane_b[k] = b_by_phase[phase_q];
  end

  // RETURN PATH: PAIR SUM
  // A term's products come from its first lane and the lane of its second product.
  logic signed [40:0] pair_sum_q [LANES];

  for (genvar s = 0; s < LANES; s++) begin : g_pair
    logic [II-1:0]      negate_first;
    logic [II-1:0]      negate_second;
    logic signed [40:0] second_by_phase [II];
    logic signed [40:0] bias_by_phase [II];
    logic signed [40:0] first;
    logic signed [40:0] second;

    for (genvar f = 0; f < II; f++) begin : g_phase
      localparam int TERM = slot_term(s, f, STAGE_A);

      if (TERM >= 0 && TERM_COUNT[TERM] == 2) begin : g_two
        assign negate_first[f]    = TERM_NEG0[TERM] != 0;
        assign negate_second[f]   = TERM_NEG1[TERM] != 0;
        assign second_by_phase[f] = 41'(lane_product[TERM_LANE1[TERM]]);
        assign bias_by_phase[f]   = term_bias(TERM_SHIFT[TERM], TERM_NEG0[TERM] + TERM_NEG1[TERM]);
      end else if (TERM >= 0) begin : g_one
        assign negate_first[f]    = TERM_NEG0[TERM] != 0;
        assign negate_second[f]   = 1'b0;
        assign second_by_phase[f] = '0;
        assign bias_by_phase[f]   = term_bias(TERM_SHIFT[TERM], TERM_NEG0[TERM]);
      end else begin : g_idle
        assign negate_first[f]    = 1'b0;
        assign negate_second[f]   = 1'b0;
        assign second_by_phase[f] = '0;
        assign bias_by_phase[f]   = '0;
      end
    end

    assign first  = negate_first[phase_q] ? ~41'(lane_product[s]) : 41'(lane_product[s]);
    assign second = negate_second[phase_q] ? ~second_by_phase[phase_q] : second_by_phase[phase_q];

    always_ff @(posedge clk) begin
      pair_sum_q[s] <= first + second + bias_by_phase[phase_q];
    end
  end

  // RETURN PATH: SHIFT AND ACCUMULATE
  // A term beyond 23 bits saturates the 24-bit sum: with a 20-bit preset that gives the same
  // 20-bit result, and only prediction terms share a destination, which stay below 2^20
  // whenever the cluster is coded.
  for (genvar s = 0; s < LANES; s++) begin : g_accumulate
    logic signed [40:0] shifted_by_phase [II];
    logic signed [23:0] acc_by_phase [II];
    logic signed [40:0] shifted;
    logic signed [23:0] acc;
    logic               overflow;

    for (genvar f = 0; f < II; f++) begin : g_phase
      localparam int TERM = slot_term(s, f, STAGE_B);

      if (TERM >= 0) begin : g_term
        assign shifted_by_phase[f] = pair_sum_q[s] >>> TERM_SHIFT[TERM];

        if (VALUE_CHAIN[TERM_DST[TERM]] >= 0) begin : g_chain
          assign acc_by_phase[f] = chain_q[(TERM_ISSUE[TERM] + STAGE_B) / II][VALUE_CHAIN[TERM_DST[TERM]]];
        end else begin : g_fresh
          assign acc_by_phase[f] = '0;
        end
      end else begin : g_idle
        assign shifted_by_phase[f] = '0;
        assign acc_by_phase[f]     = '0;
      end
    end

    assign shifted  = shifted_by_phase[phase_q];
    assign acc      = acc_by_phase[phase_q];
    assign overflow = (shifted > 41'sh3FFFFF) || (shifted < -41'sh400000);

    always_comb begin
      if (overflow) begin
        slot_sum[s] = shifted[40] ? 24'sh800000 : 24'sh7FFFFF;
      end else begin
        slot_sum[s] = acc + 24'($signed(shifted[22:0]));
      end
    end

    assign slot_gain[s] = saturate20(48'(shifted));
  end

  // QUANTIZER
  logic signed [19:0] quant_y;
  logic signed [19:0] quant_z;
  logic signed [23:0] variance_y;
  logic signed [23:0] variance_z;
  logic signed [22:0] residual_y1_q;
  logic signed [22:0] residual_z1_q;
  logic [3:0]         step_y1_q;
  logic [3:0]         step_z1_q;
  logic               escape1_q;

  assign quant_y    = cluster_row[QUANT_ROW][19:0];
  assign quant_z    = cluster_row[QUANT_ROW][39:20];
  assign variance_y = chain_q[QUANT_ROW][V_P00];
  assign variance_z = chain_q[QUANT_ROW][V_P11];

  always_ff @(posedge clk) begin
    residual_y1_q <= (23'(quant_y) <<< 2) - 23'(view[QUANT_ROW][V_XP0]);
    residual_z1_q <= (23'(quant_z) <<< 2) - 23'(view[QUANT_ROW][V_XP1]);
    step_y1_q     <= quant_step(variance_y, $signed(cfg_qshift));
    step_z1_q     <= quant_step(variance_z, $signed(cfg_qshift));
    escape1_q     <= (variance_y <= 24'sd0) || (variance_z <= 24'sd0);
  end

  logic signed [23:0] rounded_y2_q;
  logic signed [23:0] rounded_z2_q;
  logic [3:0]         step_y2_q;
  logic [3:0]         step_z2_q;
  logic               escape2_q;

  always_ff @(posedge clk) begin
    rounded_y2_q <= 24'(residual_y1_q) + ((step_y1_q != 4'd0) ? 24'sd1 <<< (step_y1_q - 4'd1) : 24'sd0);
    rounded_z2_q <= 24'(residual_z1_q) + ((step_z1_q != 4'd0) ? 24'sd1 <<< (step_z1_q - 4'd1) : 24'sd0);
    step_y2_q    <= step_y1_q;
    step_z2_q    <= step_z1_q;
    escape2_q    <= escape1_q;
  end

  logic signed [23:0] symbol_y;
  logic signed [23:0] symbol_z;
  logic               quant_escape;

  assign symbol_y     = rounded_y2_q >>> step_y2_q;
  assign symbol_z     = rounded_z2_q >>> step_z2_q;
  assign q_y          = symbol_y[7:0];
  assign q_z          = symbol_z[7:0];
  assign step_y3      = step_y2_q;
  assign step_z3      = step_z2_q;
  assign quant_escape = escape2_q || (symbol_y > 24'sd127) || (symbol_y < -24'sd127) ||
                        (symbol_z > 24'sd127) || (symbol_z < -24'sd127);

  // RECIPROCAL AND SIDE UPDATE
  localparam int DET_TERM = value_term(V_DET);

  logic               det_escape;
  logic signed [19:0] new_x0;
  logic signed [19:0] new_x1;
  logic signed [19:0] new_p00;
  logic signed [19:0] new_p01;
  logic signed [19:0] new_p11;
  logic signed [19:0] new_cross [6];
  logic signed [19:0] scale_gain [6];

  assign det_escape = pair_sum_q[TERM_LANE0[DET_TERM]] <= 41'sd0;

  for (genvar g = 0; g < 6; g++) begin : g_scale_gain
    assign scale_gain[g] = $signed(gain_row[g][SCALE_ROW]);
  end

  trc_recip u_recip (
    .clk         (clk),
    .cfg_ry      (cfg_ry),
    .cfg_rz      (cfg_rz),
    .det         (pair_sum_q[TERM_LANE0[DET_TERM]]),
    .s00         (view[RECIP_ROW][V_PP00]),
    .s01         (view[RECIP_ROW][V_PP01]),
    .s11         (view[RECIP_ROW][V_PP11]),
    .si00        (si00),
    .si01        (si01),
    .si11        (si11),
    .side_si00   (view[SIDE_ROW][V_SI00]),
    .side_si01   (view[SIDE_ROW][V_SI01]),
    .side_si11   (view[SIDE_ROW][V_SI11]),
    .side_q_y    ($signed(quant_row[SIDE_ROW][7:0])),
    .side_q_z    ($signed(quant_row[SIDE_ROW][19:12])),
    .side_step_y (quant_row[SIDE_ROW][11:8]),
    .side_step_z (quant_row[SIDE_ROW][23:20]),
    .side_xp0    (view[SIDE_ROW][V_XP0]),
    .side_xp1    (view[SIDE_ROW][V_XP1]),
    .scale_si00  (view[SCALE_ROW][V_SI00]),
    .scale_si01  (view[SCALE_ROW][V_SI01]),
    .scale_si11  (view[SCALE_ROW][V_SI11]),
    .scale_gain  (scale_gain),
    .new_x0      (new_x0),
    .new_x1      (new_x1),
    .new_p00     (new_p00),
    .new_p01     (new_p01),
    .new_p11     (new_p11),
    .new_cross   (new_cross)
  );

  // ESCAPE DECISION
  logic [ROWS-1:0] escape_q;

  for (genvar r = 0; r < ROWS; r++) begin : g_escape
    logic [II-1:0] at_coeff;
    logic [II-1:0] at_quant;
    logic [II-1:0] at_det;
    logic          found;
    logic          source;

    for (genvar f = 0; f < II; f++) begin : g_phase
      assign at_coeff[f] = edge_into(r, f) == COEFF_READY;
      assign at_quant[f] = edge_into(r, f) == CYCLE_RY_HAT_READY;
      assign at_det[f]   = edge_into(r, f) == CYCLE_DET_READY;
    end

    assign found = (at_coeff[phase_q] && step_escape) || (at_quant[phase_q] && quant_escape) ||
                   (at_det[phase_q] && det_escape);

    if (r == 0) begin : g_first
      assign source = escape_q[r];

      always_ff @(posedge clk) begin
        if (accept) begin
          escape_q[r] <= accept_first || !accept_track_valid;
        end else begin
          escape_q[r] <= source || found;
        end
      end
    end else begin : g_next
      assign source = (phase_q == PHASE_BITS'(II - 1)) ? escape_q[r-1] : escape_q[r];

      always_ff @(posedge clk) begin
        escape_q[r] <= source || found;
      end
    end
  end

  // RECORD
  logic [56:0] record_cluster;
  logic [7:0]  record_q_y;
  logic [7:0]  record_q_z;
  logic        record_escape;

  assign record_cluster = cluster_row[RECORD_ROW];
  assign record_q_y     = quant_row[RECORD_ROW][7:0];
  assign record_q_z     = quant_row[RECORD_ROW][19:12];
  assign record_escape  = escape_q[RECORD_ROW];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= valid_q[RECORD_ROW] && (phase_q == PHASE_BITS'(RECORD_PHASE));
    end
  end

  always_ff @(posedge clk) begin
    record_track <= record_cluster[56:48];
    record_row   <= record_cluster[47:40];
    record_z     <= record_cluster[39:20];
    record_y     <= record_cluster[19:0];
    record_kind  <= {1'b0, record_escape};
    record_sym_y <= record_escape ? 8'd0 : {~record_q_y[7], record_q_y[6:0]};
    record_sym_z <= record_escape ? 8'd0 : {~record_q_z[7], record_q_z[6:0]};
  end

  // WRITE-BACK WORD
  // An escaped cluster writes the initial state from its raw coordinates.
  logic [56:0]        write_cluster;
  logic               write_escape;
  logic signed [19:0] updated [CHAINS];
  logic signed [19:0] initial_value [CHAINS];
  logic [7:0]         write_hits;

  assign write_cluster = cluster_row[WRITE_ROW];
  assign write_escape  = escape_q[WRITE_ROW];
  assign write_hits    = write_escape ? 8'd1 : coeff_row[WRITE_ROW][20:13];

  assign updated[V_X0]  = new_x0;
  assign updated[V_X1]  = new_x1;
  assign updated[V_X2]  = view[WRITE_ROW][V_XN2];
  assign updated[V_X3]  = view[WRITE_ROW][V_XN3];
  assign updated[V_X4]  = view[WRITE_ROW][V_XN4];
  assign updated[V_P00] = new_p00;
  assign updated[V_P01] = new_p01;
  assign updated[V_P02] = new_cross[0];
  assign updated[V_P03] = new_cross[2];
  assign updated[V_P04] = new_cross[4];
  assign updated[V_P11] = new_p11;
  assign updated[V_P12] = new_cross[1];
  assign updated[V_P13] = new_cross[3];
  assign updated[V_P14] = new_cross[5];
  assign updated[V_P22] = view[WRITE_ROW][V_PN22];
  assign updated[V_P23] = view[WRITE_ROW][V_PN23];
  assign updated[V_P24] = view[WRITE_ROW][V_PN24];
  assign updated[V_P33] = view[WRITE_ROW][V_PN33];
  assign updated[V_P34] = view[WRITE_ROW][V_PN34];
  assign updated[V_P44] = view[WRITE_ROW][V_PN44];

  for (genvar c = 0; c < CHAINS; c++) begin : g_initial
    if (c == V_X0) begin : g_y
      assign initial_value[c] = saturate20(48'($signed(write_cluster[19:0])) <<< 2);
    end else if (c == V_X1) begin : g_z
      assign initial_value[c] = saturate20(48'($signed(write_cluster[39:20])) <<< 2);
    end else if (c == V_P00) begin : g_p00
      assign initial_value[c] = 20'sd1 <<< (5'(cfg_ry) + 5'd2);
    end else if (c == V_P11) begin : g_p11
      assign initial_value[c] = 20'sd1 <<< (5'(cfg_rz) + 5'd2);
    end else if (c == V_P22) begin : g_p22
      assign initial_value[c] = cfg_init_p22;
    end else if (c == V_P33) begin : g_p33
      assign initial_value[c] = cfg_init_p33;
    end else if (c == V_P44) begin : g_p44
      assign initial_value[c] = cfg_init_p44;
    end else begin : g_zero
      assign initial_value[c] = '0;
    end

    always_ff @(posedge clk) begin
      write_word[20*c +: 20] <= write_escape ? initial_value[c] : updated[c];
    end
  end

  always_ff @(posedge clk) begin
    write_word[407:400] <= write_cluster[47:40];
    write_word[415:408] <= write_hits;
    write_track         <= write_cluster[56:48];
  end

  assign write_word[447:416] = '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= valid_q[WRITE_ROW] && (phase_q == PHASE_BITS'(WRITE_PHASE));
    end
  end

endmodule
