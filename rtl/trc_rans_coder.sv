// One rANS coder state with renormalization and a sequential divider.
module trc_rans_coder (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        start,
  input  logic        fresh,
  input  logic [12:0] freq,
  input  logic [11:0] cum,
  output logic        busy,
  output logic        finish,
  output logic [23:0] next_state,
  output logic [23:0] state,
  output logic [1:0]  byte_count,
  output logic [15:0] byte_data
);

  localparam logic [23:0] STATE_LOW = 24'h010000;

  logic [3:0]  steps_left;
  logic [23:0] work;                   // remainder above, dividend and quotient below
  logic [12:0] freq_q;
  logic [11:0] cum_q;

  // RENORMALIZATION AND FIRST QUOTIENT BIT
  // The first division step is formed for every shift in parallel with the
  // renormalization compares, so that start needs no cycle of its own.
  logic [23:0] start_state;
  logic        shift_two;
  logic        shift_one;
  // Bit 12 of a trial difference is zero whenever the borrow is clear.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] trial_zero;
  logic [13:0] trial_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] work_zero;
  logic [23:0] work_one;
  logic [23:0] work_two;
  logic [23:0] start_work;

  assign start_state = fresh ? STATE_LOW : state;
  assign shift_two   = {9'd0, start_state[23:20]} >= freq;
  assign shift_one   = {1'b0, start_state[23:12]} >= freq;
  assign trial_zero  = {1'b0, start_state[23:11]} - {1'b0, freq};
  assign trial_one   = {9'd0, start_state[23:19]} - {1'b0, freq};

  always_comb begin
    if (trial_zero[13]) begin
      work_zero = {start_state[22:0], 1'b0};
    end else begin
      work_zero = {trial_zero[11:0], start_state[10:0], 1'b1};
    end

    if (trial_one[13]) begin
      work_one = {7'd0, start_state[23:8], 1'b0};
    end else begin
      work_one = {trial_one[11:0], start_state[18:8], 1'b1};
    end

    work_two = {15'd0, start_state[23:16], 1'b0};

    if (shift_two) begin
      start_work = work_two;
    end else if (shift_one) begin
      start_work = work_one;
    end else begin
      start_work = work_zero;
    end
  end

  // DIVISION STEP
  logic [12:0] partial;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] trial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] step_work;

  assign partial = work[23:11];
  assign trial   = {1'b0, partial} - {1'b0, freq_q};

  always_comb begin
    if (trial[13]) begin
      step_work = {work[22:0], 1'b0};
    end else begin
      step_work = {trial[11:0], work[10:0], 1'b1};
    end
  end

  // NEW STATE
  assign finish     = busy && (steps_left == 4'd0);
  assign next_state = {work[11:0], work[23:12]} + {12'd0, cum_q};

  // CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy       <= 1'b0;
      steps_left <= 4'd0;
    end else if (start) begin
      busy       <= 1'b1;
      steps_left <= 4'd11;
    end else if (finish) begin
      busy       <= 1'b0;
    end else if (busy) begin
      steps_left <= steps_left - 4'd1;
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (start) begin
      work       <= start_work;
      freq_q     <= freq;
      cum_q      <= cum;
      byte_count <= {shift_two, shift_one & ~shift_two};
      byte_data  <= start_state[15:0];
    end else if (busy && !finish) begin
      work       <= step_work;
    end

    if (finish) begin
      state <= next_state;
    end
  end

endmodule
