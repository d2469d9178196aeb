// Propagation, residuals and update of the clusters in flight, placed by the static array schedule.
module trc_prop
  import trc_schedule_pkg::*;
(
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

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
  localparam int RECIP_READ  = CYCLE_DET_READY;
  localparam int RECIP_ROW   = RECIP_READ / II;
  localparam int RECORD_ROW  = (CYCLE_RECORD_READY - 1) / II;
  localparam int RECORD_PHASE = (CYCLE_RECORD_READY - 1) % II;
  localparam int WRITE_ROW   = (CYCLE_UPDATE_READY - 1) / II;
  localparam int WRITE_PHASE  = (CYCLE_UPDATE_READY - 1) % II;

  // The side products and the covariance scaling read row SIDE_ROW, and every field of the
  // write register loads between FIELD_FIRST and CYCLE_UPDATE_READY, after the previous
  // cluster's word has gone.
  localparam int SIDE_ROW    = WRITE_ROW - 1;
  localparam int SIDE_START  = SIDE_ROW * II;
  localparam int SCALE_START = SIDE_START + 3;
  localparam int FIELD_FIRST = CYCLE_UPDATE_READY - II + 1;
  localparam int LATE_EDGE   = SIDE_START + II;   // fields taken from row SIDE_ROW at its last edge

  if (RETURN_LATENCY != 5) begin : g_return_latency
    $error("the return path is three lane stages, the pair sum and the accumulate");
  end

  if (CYCLE_RY_HAT_READY != CYCLE_QUANT_START + 3 || QUANT_LATENCY != 3) begin : g_quant_latency
    $error("the quantizer has three stages");
  end

  if (RECORD_LATENCY != 1 || COEFF_READY != 3) begin : g_record_latency
    $error("the record register and the coefficients take one cycle each");
  end

  if (CYCLE_SI_READY > SIDE_START || SCALE_START + 2 < FIELD_FIRST || SIDE_START + 9 > CYCLE_UPDATE_READY ||
      LATE_EDGE > CYCLE_UPDATE_READY || LATE_EDGE < FIELD_FIRST) begin : g_side_window
    $error("the side products and the scaling must fit the row before the write row");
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

  // The last landing edge of a chain, or -1.
  function automatic int chain_last_landing(input int chain);
    int last;
    last = -1;
    for (int k = 0; k < TERMS; k++) begin
      if (VALUE_CHAIN[TERM_DST[k]] == chain && TERM_ISSUE[k] + RETURN_LATENCY > last) begin
        last = TERM_ISSUE[k] + RETURN_LATENCY;
      end
    end
    return last;
  endfunction

  // A chain row holds a partial sum wider than 20 bits when a term lands in it.
  function automatic bit chain_wide(input int chain, input int row);
    for (int k = 0; k < TERMS; k++) begin
      if (VALUE_CHAIN[TERM_DST[k]] == chain && (TERM_ISSUE[k] + RETURN_LATENCY) / II == row) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Rows are clipped to 20 bits when they move on, which needs every term of one value in one row.
  function automatic bit landings_split();
    for (int k = 0; k < TERMS; k++) begin
      for (int m = 0; m < TERMS; m++) begin
        if (TERM_DST[k] == TERM_DST[m] && (TERM_ISSUE[k] + RETURN_LATENCY) / II != (TERM_ISSUE[m] + RETURN_LATENCY) / II) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Chains that end in an array result are copied to the write register from the row of their last landing.
  function automatic int field_row(input int chain);
    if (chain_last_landing(chain) < SIDE_START) begin
      return -1;
    end
    return (chain_last_landing(chain) < LATE_EDGE) ? SIDE_ROW : WRITE_ROW;
  endfunction

  // The last row in which a chain is read.
  function automatic int chain_last_row(input int chain);
    int last;
    last = 0;
    for (int k = 0; k < TERMS; k++) begin
      for (int n = 0; n < 2 * TERM_COUNT[k]; n++) begin
        int value;
        value = (n == 0) ? TERM_A0[k] : (n == 1) ? TERM_B0[k] : (n == 2) ? TERM_A1[k] : TERM_B1[k];
        if ((value == chain || VALUE_CHAIN[value] == chain) && TERM_ISSUE[k] / II > last) begin
          last = TERM_ISSUE[k] / II;
        end
      end
      if (VALUE_CHAIN[TERM_DST[k]] == chain && (TERM_ISSUE[k] + STAGE_B) / II > last) begin
        last = (TERM_ISSUE[k] + STAGE_B) / II;
      end
    end
    if ((chain == V_X0 || chain == V_X1 || chain == V_P00 || chain == V_P11) && QUANT_ROW > last) begin
      last = QUANT_ROW;
    end
    if ((chain == V_P00 || chain == V_P01 || chain == V_P11) && RECIP_ROW > last) begin
      last = RECIP_ROW;
    end
    if ((chain == V_X0 || chain == V_X1) && SIDE_ROW > last) begin
      last = SIDE_ROW;
    end
    if (field_row(chain) > last) begin
      last = field_row(chain);
    end
    return last;
  endfunction

  function automatic int chain_width(input int chain, input int row);
    if (chain_wide(chain, row)) begin
      return 24;
    end
    if (row == 0 && (chain == V_P00 || chain == V_P11)) begin
      return 21;
    end
    return 20;
  endfunction

  // 0 none, 1 preset, 2 landing, 3 shift from the row before.
  function automatic int chain_source(input int chain, input int row, input int phase);
    int edge_number;
    edge_number = edge_into(row, phase);
    if (row == 0 && phase == II - 1) begin
      return 0;
    end
    if (edge_number == COEFF_READY) begin
      return 1;
    end
    if (chain_term(chain, edge_number) >= 0) begin
      return 2;
    end
    if (phase == II - 1) begin
      return 3;
    end
    return 0;
  endfunction

  function automatic logic [II-1:0] chain_mask(input int chain, input int row);
    logic [II-1:0] mask;
    mask = '0;
    for (int f = 0; f < II; f++) begin
      mask[f] = chain_source(chain, row, f) != 0;
    end
    return mask;
  endfunction

  // The first chain of a row with the same load phases shares its clock gate.
  function automatic int chain_leader(input int chain, input int row);
    for (int c = 0; c < CHAINS; c++) begin
      if (row <= chain_last_row(c) && chain_mask(c, row) == chain_mask(chain, row)) begin
        return c;
      end
    end
    return chain;
  endfunction

  // Phases at which a return slot's stage serves a term with the given shift.
  function automatic logic [II-1:0] shift_mask(input int slot, input int shift);
    logic [II-1:0] mask;
    mask = '0;
    for (int f = 0; f < II; f++) begin
      int k;
      k = slot_term(slot, f, STAGE_B);
      mask[f] = k >= 0 && TERM_SHIFT[k] == shift;
    end
    return mask;
  endfunction

  // Phases at which a return slot adds into the given chain row.
  function automatic logic [II-1:0] target_mask(input int slot, input int chain, input int row);
    logic [II-1:0] mask;
    mask = '0;
    for (int f = 0; f < II; f++) begin
      int k;
      k = slot_term(slot, f, STAGE_B);
      mask[f] = k >= 0 && VALUE_CHAIN[TERM_DST[k]] == chain && (TERM_ISSUE[k] + STAGE_B) / II == row;
    end
    return mask;
  endfunction

  function automatic logic [II-1:0] issue_mask(input int lane);
    logic [II-1:0] mask;
    for (int f = 0; f < II; f++) begin
      mask[f] = lane_issue(lane, f) >= 0;
    end
    return mask;
  endfunction

  function automatic logic [II-1:0] negate_mask(input int slot);
    logic [II-1:0] mask;
    for (int f = 0; f < II; f++) begin
      int k;
      k = slot_term(slot, f, STAGE_A);
      mask[f] = k >= 0 && TERM_NEG0[k] != 0;
    end
    return mask;
  endfunction

  function automatic logic [II-1:0] stage_mask(input int slot, input int offset);
    logic [II-1:0] mask;
    for (int f = 0; f < II; f++) begin
      mask[f] = slot_term(slot, f, offset) >= 0;
    end
    return mask;
  endfunction

  // The reciprocal unit registers s00, s01 and s11 in cycle RECIP_READ, which is early enough
  // for its split multiply and late enough only while the last prediction term lands before it.
  if (chain_last_landing(V_P00) > RECIP_READ || chain_last_landing(V_P01) > RECIP_READ ||
      chain_last_landing(V_P11) > RECIP_READ) begin : g_recip_read
    $error("the reciprocal unit reads s00, s01 and s11 before their last term lands");
  end

  if (landings_split()) begin : g_split
    $error("every term of one accumulated value must land in one row");
  end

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
  // The one-hot phase restarts from every accept, so it follows the scheduler's grid.  Each
  // group of registers takes its own registered copy of phase_next, which bounds the load on
  // any phase flop; the copies are kept apart in synthesis.
  logic [II-1:0] phase_q;
  logic [II-1:0] phase_next;

  assign phase_next = accept ? II'(1) << (1 % II) : {phase_q[II-2:0], phase_q[II-1]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase_q <= II'(1);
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
        end else if (phase_q[II-1]) begin
          valid_q[r] <= 1'b0;
        end
      end
    end else begin : g_next
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          valid_q[r] <= 1'b0;
        end else if (phase_q[II-1]) begin
          valid_q[r] <= valid_q[r-1];
        end
      end
    end
  end

  // CLUSTER FIELDS
  // The ingest input register holds the cluster until the next accept, so it serves as row 0.
  logic [56:0] cluster_row [SIDE_ROW+1];
  logic [56:0] cluster_store [SIDE_ROW+1];

  trc_row_store #(.WIDTH(57), .ROWS(SIDE_ROW + 1), .LOAD_EDGE(II)) u_cluster_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  ({accept_track, accept_row, accept_z, accept_y}),
    .row_q      (cluster_store)
  );

  for (genvar r = 0; r <= SIDE_ROW; r++) begin : g_cluster
    if (r == 0) begin : g_input
      assign cluster_row[r] = {accept_track, accept_row, accept_z, accept_y};
    end else begin : g_store
      assign cluster_row[r] = cluster_store[r];
    end
  end

  // FILTER COPIES
  // Each cluster takes one copy of FILTER in its cycle 0 and carries it with its rows, so a
  // write during the pass changes none of its reads.  A row keeps only the fields that it or a
  // later row reads: qshift up to the quantizer, ry up to the side row and rz one row further.
  logic [11:0] filter_row [QUANT_ROW+1];   // qshift, rz, ry
  logic [7:0]  noise_row [SIDE_ROW+1];     // rz, ry
  logic [3:0]  noise_z_row [WRITE_ROW+1];

  if (QUANT_ROW + 1 > SIDE_ROW || WRITE_ROW != SIDE_ROW + 1) begin : g_filter_rows
    $error("the FILTER copies assume the quantizer before the side row and the write row after it");
  end

  trc_row_store #(.WIDTH(12), .ROWS(QUANT_ROW + 1), .LOAD_EDGE(1)) u_filter_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  ({cfg_qshift, cfg_rz, cfg_ry}),
    .row_q      (filter_row)
  );

  trc_row_store #(.WIDTH(8), .ROWS(SIDE_ROW + 1), .LOAD_EDGE((QUANT_ROW + 1) * II)) u_noise_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  (filter_row[QUANT_ROW][7:0]),
    .row_q      (noise_row)
  );

  trc_row_store #(.WIDTH(4), .ROWS(WRITE_ROW + 1), .LOAD_EDGE(WRITE_ROW * II)) u_noise_z_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  (noise_row[SIDE_ROW][7:4]),
    .row_q      (noise_z_row)
  );

  // ROW STEP AND COEFFICIENTS, CYCLE 2
  // Only steps of at most 15 rows are coded, so a and a^2 are kept in 5 and 8 bits.
  logic [7:0]        last_row;
  logic [7:0]        hits;
  logic signed [8:0] row_step;
  logic signed [4:0] step_short;
  logic [7:0]        step_square;
  logic [7:0]        hits_next;
  logic              step_escape;
  logic [12:0]       coeff_row [1];
  logic [7:0]        hits_row [SIDE_ROW+1];

  assign last_row    = read_word[407:400];
  assign hits        = read_word[415:408];
  assign row_step    = $signed({1'b0, accept_row}) - $signed({1'b0, last_row});
  assign step_short  = row_step[4:0];
  assign step_square = 8'(10'(step_short * step_short));
  assign hits_next   = (hits == 8'hFF) ? hits : hits + 8'd1;
  assign step_escape = (row_step > 9'sd15) || (row_step < -9'sd15);

  trc_row_store #(.WIDTH(13), .ROWS(1), .LOAD_EDGE(COEFF_READY)) u_coeff_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  ({step_square, step_short}),
    .row_q      (coeff_row)
  );

  trc_row_store #(.WIDTH(8), .ROWS(SIDE_ROW + 1), .LOAD_EDGE(COEFF_READY)) u_hits_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  (hits_next),
    .row_q      (hits_row)
  );

  // ACCUMULATOR PRESETS
  logic signed [23:0] chain_preset [CHAINS];

  for (genvar c = 0; c < CHAINS; c++) begin : g_preset
    logic signed [19:0] stored;

    assign stored = read_word[20*c +: 20];

    if (c == V_P00) begin : g_noise_y
      assign chain_preset[c] = 24'(stored) + (24'sd1 <<< (5'(filter_row[0][3:0]) + 5'd2));
    end else if (c == V_P11) begin : g_noise_z
      assign chain_preset[c] = 24'(stored) + (24'sd1 <<< (5'(filter_row[0][7:4]) + 5'd2));
    end else begin : g_plain
      assign chain_preset[c] = 24'(stored);
    end
  end

  // REGISTER CHAINS
  // Each word value and the accumulators preset from it share one register per row.  A row
  // that takes a landing is 24 bits wide; the move to the next row clips it to 20 bits, which
  // is how every later reader sees it.  Rows of a chain with the same load phases share a clock gate.
  logic signed [23:0] chain_q   [ROWS][CHAINS];
  logic signed [19:0] chain_sat [ROWS][CHAINS];
  logic               leader_clk [ROWS][CHAINS];
  logic signed [23:0] slot_sum  [LANES];
  logic signed [19:0] slot_gain [LANES];

  for (genvar c = 0; c < CHAINS; c++) begin : g_chain
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      localparam int WIDTH = chain_width(c, r);
      localparam logic [II-1:0] MASK = chain_mask(c, r);
      localparam int LEADER = chain_leader(c, r);
      localparam int SOURCES = $countones(MASK);

      if (r > chain_last_row(c)) begin : g_unused
        assign chain_q[r][c]    = '0;
        assign chain_sat[r][c]  = '0;
        assign leader_clk[r][c] = 1'b0;
      end else begin : g_stored
        logic signed [WIDTH-1:0] value_q;
        logic signed [WIDTH-1:0] next;
        logic signed [WIDTH-1:0] by_phase [II];
        // A row that shares another row's gate and takes a single source needs no phase copy.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [II-1:0]           select_q;
        logic [II-1:0]           select_high_q;   // copy for bits 12 and up
        /* verilator lint_on UNUSEDSIGNAL */

        for (genvar f = 0; f < II; f++) begin : g_phase
          localparam int SOURCE = chain_source(c, r, f);

          if (SOURCE == 1) begin : g_preset
            assign by_phase[f] = WIDTH'(chain_preset[c]);
          end else if (SOURCE == 2) begin : g_land
            assign by_phase[f] = WIDTH'(slot_sum[TERM_LANE0[chain_term(c, edge_into(r, f))]]);
          end else if (SOURCE == 3 && WIDTH == 20) begin : g_clip
            assign by_phase[f] = saturate20(48'(chain_q[r-1][c]));
          end else if (SOURCE == 3) begin : g_move
            assign by_phase[f] = WIDTH'(chain_q[r-1][c]);
          end else begin : g_none
            assign by_phase[f] = '0;
          end

          if (MASK[f] && (LEADER == c || SOURCES > 1)) begin : g_select
            (* keep *) always_ff @(posedge clk) begin
              select_q[f] <= reset_n & phase_next[f];
            end
          end else begin : g_fixed
            assign select_q[f] = 1'b0;
          end

          if (MASK[f] && SOURCES > 1) begin : g_high
            (* keep *) always_ff @(posedge clk) begin
              select_high_q[f] <= reset_n & phase_next[f];
            end
          end else begin : g_no_high
            assign select_high_q[f] = 1'b0;
          end
        end

        if (SOURCES == 1) begin : g_single
          always_comb begin
            next = '0;
            for (int f = 0; f < II; f++) begin
              if (MASK[f]) begin
                next = by_phase[f];
              end
            end
          end
        end else begin : g_multiple
          always_comb begin
            next = '0;
            for (int f = 0; f < II; f++) begin
              if (MASK[f]) begin
                for (int b = 0; b < WIDTH; b++) begin
                  next[b] = next[b] | ((b < 12 ? select_q[f] : select_high_q[f]) & by_phase[f][b]);
                end
              end
            end
          end
        end

        if (LEADER == c) begin : g_gate
          trc_clock_gate u_gate (
            .clk       (clk),
            .enable    (|select_q),
            .scan_en   (scan_en),
            .gated_clk (leader_clk[r][c])
          );
        end else begin : g_shared
          assign leader_clk[r][c] = 1'b0;
        end

        always_ff @(posedge leader_clk[r][LEADER]) begin
          value_q <= next;
        end

        assign chain_q[r][c] = 24'(value_q);

        if (WIDTH == 20) begin : g_narrow
          assign chain_sat[r][c] = value_q;
        end else begin : g_wide
          assign chain_sat[r][c] = saturate20(48'(value_q));
        end
      end
    end
  end

  // OTHER WORKING-SET VALUES
  logic [23:0]        quant_row [SIDE_ROW+1];
  logic [59:0]        inverse_row [SIDE_ROW+1];
  logic [19:0]        gain_row [6][SIDE_ROW+1];
  logic signed [7:0]  q_y;
  logic signed [7:0]  q_z;
  logic [3:0]         step_y3;
  logic [3:0]         step_z3;
  logic signed [19:0] si00;
  logic signed [19:0] si01;
  logic signed [19:0] si11;

  trc_row_store #(.WIDTH(24), .ROWS(SIDE_ROW + 1), .LOAD_EDGE(CYCLE_RY_HAT_READY)) u_quant_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  ({step_z3, q_z, step_y3, q_y}),
    .row_q      (quant_row)
  );

  trc_row_store #(.WIDTH(60), .ROWS(SIDE_ROW + 1), .LOAD_EDGE(CYCLE_SI_READY)) u_inverse_store (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .phase_next (phase_next),
    .load_data  ({si11, si01, si00}),
    .row_q      (inverse_row)
  );

  for (genvar g = 0; g < 6; g++) begin : g_gain
    localparam int TERM = value_term(V_K20 + g);

    trc_row_store #(.WIDTH(20), .ROWS(SIDE_ROW + 1), .LOAD_EDGE(TERM_ISSUE[TERM] + RETURN_LATENCY)) u_store (
      .clk        (clk),
      .reset_n    (reset_n),
      .scan_en    (scan_en),
      .phase_next (phase_next),
      .load_data  (slot_gain[TERM_LANE0[TERM]]),
      .row_q      (gain_row[g])
    );
  end

  // OPERAND VIEWS
  // Only the views that the schedule reads are used, the rest are removed by synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] view [ROWS][VALUES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar r = 0; r < ROWS; r++) begin : g_view_row
    for (genvar v = 0; v < VALUES; v++) begin : g_view
      if (v < CHAINS) begin : g_word
        assign view[r][v] = chain_q[r][v][19:0];
      end else if (VALUE_CHAIN[v] >= 0) begin : g_accumulator
        assign view[r][v] = chain_sat[r][VALUE_CHAIN[v]];
      end else if (v == V_A && r == 0) begin : g_a
        assign view[r][v] = 20'($signed(coeff_row[r][4:0]));
      end else if (v == V_A2X && r == 0) begin : g_a2x
        assign view[r][v] = 20'($signed(coeff_row[r][4:0])) <<< 1;
      end else if (v == V_ASQ && r == 0) begin : g_asq
        assign view[r][v] = 20'(coeff_row[r][12:5]);
      end else if (v == V_RY_HAT && r <= SIDE_ROW) begin : g_ry_hat
        assign view[r][v] = 20'($signed(quant_row[r][7:0])) <<< quant_row[r][11:8];
      end else if (v == V_RZ_HAT && r <= SIDE_ROW) begin : g_rz_hat
        assign view[r][v] = 20'($signed(quant_row[r][19:12])) <<< quant_row[r][23:20];
      end else if (v >= V_SI00 && v <= V_SI11 && r <= SIDE_ROW) begin : g_inverse
        assign view[r][v] = inverse_row[r][20*(v-V_SI00) +: 20];
      end else if (v >= V_K20 && v <= V_K41 && r <= SIDE_ROW) begin : g_gain
        assign view[r][v] = $signed(gain_row[v-V_K20][r]);
      end else begin : g_none
        assign view[r][v] = '0;
      end
    end
  end

  // OPERAND CROSSBAR
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    localparam logic [II-1:0] MASK = issue_mask(k);
    logic [II-1:0]      select_q;
    logic signed [19:0] a_by_phase [II];
    logic signed [19:0] b_by_phase [II];

    for (genvar f = 0; f < II; f++) begin : g_phase
      localparam int ISSUE = lane_issue(k, f);

      if (ISSUE >= 0) begin : g_issue
        localparam int ROW = TERM_ISSUE[ISSUE/2] / II;

        (* keep *) always_ff @(posedge clk) begin
          select_q[f] <= reset_n & phase_next[f];
        end

        assign a_by_phase[f] = view[ROW][issue_operand(ISSUE, 1'b0)];
        assign b_by_phase[f] = view[ROW][issue_operand(ISSUE, 1'b1)];
      end else begin : g_idle
        assign select_q[f]   = 1'b0;
        assign a_by_phase[f] = '0;
        assign b_by_phase[f] = '0;
      end
    end

    always_comb begin
      lane_a[k] = '0;
      lane_b[k] = '0;
      for (int f = 0; f < II; f++) begin
        if (MASK[f]) begin
          lane_a[k] = lane_a[k] | ({20{select_q[f]}} & a_by_phase[f]);
          lane_b[k] = lane_b[k] | ({20{select_q[f]}} & b_by_phase[f]);
        end
      end
    end
  end

  // RETURN PATH: PAIR SUM
  // A term's products come from its first lane and the lane of its second product.  Each
  // select is registered one-hot per phase and kept in one copy per 14-bit group of the sum,
  // so no select flop drives more than about 16 gates.
  localparam int PAIR_GROUP = 14;
  localparam int PAIR_COPIES = (41 + PAIR_GROUP - 1) / PAIR_GROUP;

  logic signed [40:0] pair_sum_q [LANES];

  for (genvar s = 0; s < LANES; s++) begin : g_pair
    localparam logic [II-1:0] MASK = stage_mask(s, STAGE_A);
    localparam logic [II-1:0] NEGATE = negate_mask(s);
    logic [II-1:0]          select_q [PAIR_COPIES];
    logic [PAIR_COPIES-1:0] negate_q;
    logic signed [40:0]     second_by_phase [II];
    logic signed [40:0]     bias_by_phase [II];
    logic signed [40:0]     first;
    logic signed [40:0]     second;
    logic signed [40:0]     bias;

    for (genvar f = 0; f < II; f++) begin : g_phase
      localparam int TERM = slot_term(s, f, STAGE_A);

      if (TERM >= 0 && TERM_COUNT[TERM] == 2) begin : g_two
        assign second_by_phase[f] = (TERM_NEG1[TERM] != 0) ? ~41'(lane_product[TERM_LANE1[TERM]]) :
                                                              41'(lane_product[TERM_LANE1[TERM]]);
        assign bias_by_phase[f]   = term_bias(TERM_SHIFT[TERM], TERM_NEG0[TERM] + TERM_NEG1[TERM]);
      end else if (TERM >= 0) begin : g_one
        assign second_by_phase[f] = '0;
        assign bias_by_phase[f]   = term_bias(TERM_SHIFT[TERM], TERM_NEG0[TERM]);
      end else begin : g_idle
        assign second_by_phase[f] = '0;
        assign bias_by_phase[f]   = '0;
      end

      for (genvar g = 0; g < PAIR_COPIES; g++) begin : g_copy
        if (MASK[f]) begin : g_select
          (* keep *) always_ff @(posedge clk) begin
            select_q[g][f] <= reset_n & phase_next[f];
          end
        end else begin : g_fixed
          assign select_q[g][f] = 1'b0;
        end
      end
    end

    for (genvar g = 0; g < PAIR_COPIES; g++) begin : g_negate
      if (NEGATE != '0) begin : g_used
        (* keep *) always_ff @(posedge clk) begin
          negate_q[g] <= reset_n & |(phase_next & NEGATE);
        end
      end else begin : g_unused
        assign negate_q[g] = 1'b0;
      end
    end

    always_comb begin
      second = '0;
      bias   = '0;
      first  = '0;
      for (int b = 0; b < 41; b++) begin
        for (int f = 0; f < II; f++) begin
          if (MASK[f]) begin
            second[b] = second[b] | (select_q[b / PAIR_GROUP][f] & second_by_phase[f][b]);
            bias[b]   = bias[b] | (select_q[b / PAIR_GROUP][f] & bias_by_phase[f][b]);
          end
        end
        first[b] = negate_q[b / PAIR_GROUP] ^ lane_product[s][(b < 40) ? b : 39];
      end
    end

    always_ff @(posedge clk) begin
      pair_sum_q[s] <= first + second + bias;
    end
  end

  // RETURN PATH: SHIFT AND ACCUMULATE
  // A term beyond 23 bits saturates the 24-bit sum: with a 20-bit preset that gives the same
  // 20-bit result, and only prediction terms share a destination, which stay below 2^20
  // whenever the cluster is coded.  The shift and the target selects are registered per
  // source, one copy for each group of the bits they steer.
  localparam int SHIFT_GROUP = 14;
  localparam int SHIFT_COPIES = (41 + SHIFT_GROUP - 1) / SHIFT_GROUP;
  localparam int TARGET_GROUP = 12;
  localparam int TARGET_COPIES = 24 / TARGET_GROUP;

  for (genvar s = 0; s < LANES; s++) begin : g_accumulate
    logic signed [40:0] shifted;
    logic signed [23:0] acc;
    logic               overflow;
    logic [15:0]        shift_q [SHIFT_COPIES];
    logic signed [40:0] shifted_by [16];
    logic [ROWS*CHAINS-1:0] target_q [TARGET_COPIES];

    for (genvar shift = 0; shift < 16; shift++) begin : g_shift
      localparam logic [II-1:0] SHIFT_MASK = shift_mask(s, shift);

      assign shifted_by[shift] = pair_sum_q[s] >>> shift;

      for (genvar g = 0; g < SHIFT_COPIES; g++) begin : g_copy
        if (SHIFT_MASK != '0) begin : g_used
          (* keep *) always_ff @(posedge clk) begin
            shift_q[g][shift] <= reset_n & |(phase_next & SHIFT_MASK);
          end
        end else begin : g_unused
          assign shift_q[g][shift] = 1'b0;
        end
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      for (genvar c = 0; c < CHAINS; c++) begin : g_target
        localparam logic [II-1:0] TARGET_MASK = target_mask(s, c, row);

        for (genvar g = 0; g < TARGET_COPIES; g++) begin : g_copy
          if (TARGET_MASK != '0) begin : g_used
            (* keep *) always_ff @(posedge clk) begin
              target_q[g][row*CHAINS+c] <= reset_n & |(phase_next & TARGET_MASK);
            end
          end else begin : g_unused
            assign target_q[g][row*CHAINS+c] = 1'b0;
          end
        end
      end
    end

    always_comb begin
      shifted = '0;
      for (int b = 0; b < 41; b++) begin
        for (int shift = 0; shift < 16; shift++) begin
          shifted[b] = shifted[b] | (shift_q[b / SHIFT_GROUP][shift] & shifted_by[shift][b]);
        end
      end
    end

    always_comb begin
      acc = '0;
      for (int b = 0; b < 24; b++) begin
        for (int row = 0; row < ROWS; row++) begin
          for (int c = 0; c < CHAINS; c++) begin
            acc[b] = acc[b] | (target_q[b / TARGET_GROUP][row*CHAINS+c] & chain_q[row][c][b]);
          end
        end
      end
    end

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
    step_y1_q     <= quant_step(variance_y, $signed(filter_row[QUANT_ROW][11:8]));
    step_z1_q     <= quant_step(variance_z, $signed(filter_row[QUANT_ROW][11:8]));
    escape1_q     <= (variance_y <= 24'sd0) || (variance_z <= 24'sd0);
  end

  logic signed [23:0] rounded_y2_q;
  logic signed [23:0] rounded_z2_q;
  logic [3:0]         step_y2_q [2];
  logic [3:0]         step_z2_q [2];
  logic               escape2_q;

  always_ff @(posedge clk) begin
    rounded_y2_q <= 24'(residual_y1_q) + ((step_y1_q != 4'd0) ? 24'sd1 <<< (step_y1_q - 4'd1) : 24'sd0);
    rounded_z2_q <= 24'(residual_z1_q) + ((step_z1_q != 4'd0) ? 24'sd1 <<< (step_z1_q - 4'd1) : 24'sd0);
    escape2_q    <= escape1_q;
  end

  // one step copy for the symbol shift and one for the escape test and the stored step
  for (genvar g = 0; g < 2; g++) begin : g_step
    (* keep *) always_ff @(posedge clk) begin
      step_y2_q[g] <= step_y1_q;
      step_z2_q[g] <= step_z1_q;
    end
  end

  logic signed [7:0]  symbol_y;
  logic signed [7:0]  symbol_z;
  logic signed [23:0] range_y;
  logic signed [23:0] range_z;
  logic               quant_escape;

  assign symbol_y     = 8'(rounded_y2_q >>> step_y2_q[0]);
  assign symbol_z     = 8'(rounded_z2_q >>> step_z2_q[0]);
  assign range_y      = rounded_y2_q >>> step_y2_q[1];
  assign range_z      = rounded_z2_q >>> step_z2_q[1];
  assign q_y          = symbol_y[7:0];
  assign q_z          = symbol_z[7:0];
  assign step_y3      = step_y2_q[1];
  assign step_z3      = step_z2_q[1];
  assign quant_escape = escape2_q || (range_y > 24'sd127) || (range_y < -24'sd127) ||
                        (range_z > 24'sd127) || (range_z < -24'sd127);

  // RECIPROCAL, SIDE PRODUCTS AND SCALING
  localparam int DET_TERM = value_term(V_DET);

  logic               det_escape;
  logic signed [19:0] new_x;
  logic signed [19:0] scale_first;
  logic signed [19:0] scale_second;
  logic signed [19:0] side_gain [6];

  assign det_escape = pair_sum_q[TERM_LANE0[DET_TERM]] <= 41'sd0;

  for (genvar g = 0; g < 6; g++) begin : g_side_gain
    assign side_gain[g] = $signed(gain_row[g][SIDE_ROW]);
  end

  trc_recip #(.SIDE_START(SIDE_START), .SCALE_START(SCALE_START)) u_recip (
    .clk          (clk),
    .reset_n      (reset_n),
    .phase_next   (phase_next),
    .side_ry      (noise_row[SIDE_ROW][3:0]),
    .side_rz      (noise_row[SIDE_ROW][7:4]),
    .result_rz    (noise_z_row[WRITE_ROW]),
    .det          (pair_sum_q[TERM_LANE0[DET_TERM]]),
    .s00          (chain_sat[RECIP_ROW][V_P00]),
    .s01          (chain_sat[RECIP_ROW][V_P01]),
    .s11          (chain_sat[RECIP_ROW][V_P11]),
    .si00         (si00),
    .si01         (si01),
    .si11         (si11),
    .side_si00    (view[SIDE_ROW][V_SI00]),
    .side_si01    (view[SIDE_ROW][V_SI01]),
    .side_si11    (view[SIDE_ROW][V_SI11]),
    .side_q_y     ($signed(quant_row[SIDE_ROW][7:0])),
    .side_q_z     ($signed(quant_row[SIDE_ROW][19:12])),
    .side_step_y  (quant_row[SIDE_ROW][11:8]),
    .side_step_z  (quant_row[SIDE_ROW][23:20]),
    .side_xp0     (chain_sat[SIDE_ROW][V_X0]),
    .side_xp1     (chain_sat[SIDE_ROW][V_X1]),
    .side_gain    (side_gain),
    .new_x        (new_x),
    .scale_first  (scale_first),
    .scale_second (scale_second)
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

    assign found = (|(at_coeff & phase_q) && step_escape) || (|(at_quant & phase_q) && quant_escape) ||
                   (|(at_det & phase_q) && det_escape);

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
      assign source = phase_q[II-1] ? escape_q[r-1] : escape_q[r];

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
      record_valid <= valid_q[RECORD_ROW] && phase_q[RECORD_PHASE];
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
  // Each field loads at its own edge once the previous cluster's word has been taken, straight
  // from the array row, the scaling units or the side products.  An escaped cluster writes the
  // initial state from its raw coordinates; x0 and x1 take it at LATE_EDGE instead of their result.
  function automatic int field_edge(input int chain);
    case (chain)
      V_X0:    return SIDE_START + 6;
      V_X1:    return SIDE_START + 9;
      V_P00:   return SCALE_START + 2;
      V_P01:   return SCALE_START + 3;
      V_P11:   return SCALE_START + 4;
      V_P02:   return SCALE_START + 5;
      V_P12:   return SCALE_START + 6;
      V_P03:   return SCALE_START + 2;
      V_P13:   return SCALE_START + 3;
      V_P04:   return SCALE_START + 4;
      V_P14:   return SCALE_START + 5;
      default: return (field_row(chain) == SIDE_ROW) ? LATE_EDGE : CYCLE_UPDATE_READY;
    endcase
  endfunction

  logic signed [19:0] updated [CHAINS];
  logic signed [19:0] initial_value [CHAINS];
  logic [56:0]        late_cluster;

  assign late_cluster = cluster_row[SIDE_ROW];

  for (genvar c = 0; c < CHAINS; c++) begin : g_field
    localparam int EDGE = field_edge(c);
    localparam int ROW = (EDGE - 1) / II;
    localparam int PHASE = (EDGE - 1) % II;
    localparam int LATE_PHASE = (LATE_EDGE - 1) % II;
    logic               field_clk;
    logic               take_q;
    logic signed [19:0] field_q;

    if (EDGE < FIELD_FIRST || EDGE > CYCLE_UPDATE_READY) begin : g_window
      $error("a write field loads outside the window of its cluster");
    end

    if (c == V_X0 || c == V_X1) begin : g_result
      assign updated[c] = new_x;
    end else if (c == V_P00 || c == V_P01 || c == V_P11 || c == V_P02 || c == V_P12) begin : g_first
      assign updated[c] = scale_first;
    end else if (c == V_P03 || c == V_P13 || c == V_P04 || c == V_P14) begin : g_second
      assign updated[c] = scale_second;
    end else if (field_row(c) >= 0) begin : g_array
      assign updated[c] = chain_sat[ROW][c];
    end else begin : g_missing
      $error("a word value has no source");
    end

    // Each INIT value is read only at its own field's edge, so unlike FILTER it takes no copy.
    if (c == V_X0) begin : g_y
      assign initial_value[c] = saturate20(48'($signed(late_cluster[19:0])) <<< 2);
    end else if (c == V_X1) begin : g_z
      assign initial_value[c] = saturate20(48'($signed(late_cluster[39:20])) <<< 2);
    end else if (c == V_P00) begin : g_p00
      assign initial_value[c] = 20'sd1 <<< (5'(noise_row[SIDE_ROW][3:0]) + 5'd2);
    end else if (c == V_P11) begin : g_p11
      assign initial_value[c] = 20'sd1 <<< (5'(noise_row[SIDE_ROW][7:4]) + 5'd2);
    end else if (c == V_P22) begin : g_p22
      assign initial_value[c] = cfg_init_p22;
    end else if (c == V_P33) begin : g_p33
      assign initial_value[c] = cfg_init_p33;
    end else if (c == V_P44) begin : g_p44
      assign initial_value[c] = cfg_init_p44;
    end else begin : g_zero
      assign initial_value[c] = '0;
    end

    if (c == V_X0 || c == V_X1) begin : g_two_edges
      logic late_q;

      (* keep *) always_ff @(posedge clk) begin
        take_q <= reset_n & phase_next[PHASE];
        late_q <= reset_n & phase_next[LATE_PHASE];
      end

      trc_clock_gate u_gate (
        .clk       (clk),
        .enable    ((take_q && !escape_q[ROW]) || (late_q && escape_q[SIDE_ROW])),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
      );

      always_ff @(posedge field_clk) begin
        field_q <= late_q ? initial_value[c] : updated[c];
      end
    end else begin : g_one_edge
      // A local copy of the escape bit, taken a cycle early, keeps the row's escape flop off every field.
      logic escape_copy_q;

      if (EDGE - 2 < CYCLE_DET_READY) begin : g_escape_final
        $error("a write field copies the escape bit before it is final");
      end

      (* keep *) always_ff @(posedge clk) begin
        escape_copy_q <= escape_q[(EDGE - 2) / II];
      end

      (* keep *) always_ff @(posedge clk) begin
        take_q <= reset_n & phase_next[PHASE];
      end

      trc_clock_gate u_gate (
        .clk       (clk),
        .enable    (take_q),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
      );

      always_ff @(posedge field_clk) begin
        field_q <= escape_copy_q ? initial_value[c] : updated[c];
      end
    end

    assign write_word[20*c +: 20] = field_q;
  end

  logic tail_clk;
  logic tail_take_q;

  (* keep *) always_ff @(posedge clk) begin
    tail_take_q <= reset_n & phase_next[(LATE_EDGE - 1) % II];
  end

  trc_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_take_q),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  logic [7:0] write_row_q;
  logic [7:0] write_hits_q;

  always_ff @(posedge tail_clk) begin
    write_row_q  <= late_cluster[47:40];
    write_hits_q <= escape_q[SIDE_ROW] ? 8'd1 : hits_row[SIDE_ROW];
    write_track  <= late_cluster[56:48];
  end

  assign write_word[407:400] = write_row_q;
  assign write_word[415:408] = write_hits_q;

  assign write_word[447:416] = '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= valid_q[WRITE_ROW] && phase_q[WRITE_PHASE];
    end
  end

endmodule
