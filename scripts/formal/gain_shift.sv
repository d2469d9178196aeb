// Row 3 of gain store k20 against the value that a shift enable stuck at 1 would give it.
module gain_shift_props (
  input logic        clk,
  input logic        reset_n,
  input logic [2:0]  grid_phase,
  input logic        cl_ready,
  input logic        accept,
  input logic [7:0]  phase_q,
  input logic [4:0]  valid_q,
  input logic        load_enable,
  input logic        shift_enable,
  input logic [19:0] row_q [4]
);

  // MUTANT ROW 3
  // With its enable stuck at 1, row 3 takes row 2 at every edge.
  logic [19:0] mutant_row3;

  always_ff @(posedge clk) begin
    mutant_row3 <= row_q[2];
  end

  // START
`ifdef AFTER_RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      started <= 1'b1;
    end
  end
`else
  logic started;

  assign started = 1'b1;
`endif

  // PHASE AND GRID
  always_comb begin
    if (started) begin
      assert ((phase_q & (phase_q - 8'd1)) == 8'd0);
      assert (phase_q != 8'd0 || valid_q == 5'd0);
      assert (phase_q == 8'd0 || phase_q == 8'd1 << grid_phase);
      assert (!cl_ready || grid_phase == 3'd7);
      assert (!accept || grid_phase == 3'd0);
      assert (load_enable == phase_q[6]);
      assert (shift_enable == phase_q[7]);
    end
  end

  // ROW 3 OF A VALID CLUSTER
  always_comb begin
    if (started) begin
      assert (!valid_q[3] || phase_q[7] || row_q[3] == row_q[2]);
      assert (!valid_q[3] || row_q[3] == mutant_row3);
    end
  end


`ifdef COVER
  // REACHABILITY
  always_comb begin
    cover (valid_q[3] && phase_q[7] && row_q[3] != row_q[2]);
    cover (valid_q[3] && phase_q[0]);
  end
`endif

endmodule

bind schorl_trc gain_shift_props u_gain_shift_props (
  .clk,
  .reset_n      (core_reset_n),
  .grid_phase   (u_sched.phase_q),
  .cl_ready     (u_ingest.cl_ready),
  .accept       (u_prop.accept),
  .phase_q      (u_prop.phase_q),
  .valid_q      (u_prop.valid_q),
  .load_enable  (u_prop.g_gain[0].u_store.load_enable_q),
  .shift_enable (u_prop.g_gain[0].u_store.shift_enable_q),
  .row_q        (u_prop.gain_row[0])
);
