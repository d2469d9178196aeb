// Header-state register of half 1, coder 3 beside a copy clocked as the inverted-clock mutant.
module header_state_props (
  input logic        clk,
  input logic        reset_n,
  input logic [3:0]  capture [2],
  input logic [23:0] capture_value [2][4],
  input logic [23:0] state,
  input logic [1:0]  header_ready,
  input logic        frame_open,
  input logic        fill_half,
  input logic [1:0]  in_use,
  input logic [1:0]  closed,
  input logic [3:0]  coder_pending,
  input logic [3:0]  coder_pending_half,
  input logic        drain_done,
  input logic        drain_half,
  input logic        header_go,
  input logic        header_sent,
  input logic        out_valid,
  input logic        out_last,
  input logic        read_pending
);

  // MUTANT COPY
  // The copy's gate takes the inverted clock, so it loads at the falling edge of the cycle that
  // asserts capture, half a cycle before the real register.
  logic        inverted_clk;
  logic        mutant_clk;
  logic [23:0] mutant_state;

  assign inverted_clk = ~clk;

  trc_clock_gate u_mutant_gate (
    .clk       (inverted_clk),
    .enable    (capture[1][3]),
    .scan_en   (1'b0),
    .gated_clk (mutant_clk)
  );

  always_ff @(posedge mutant_clk) begin
    mutant_state <= capture_value[1][3];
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

  // FRAME AND DRAIN INVARIANTS
  always_comb begin
    if (started) begin
      for (int half = 0; half < 2; half++) begin
        assert (capture[half] == 4'd0 || !header_ready[half]);
        assert (!closed[half] || in_use[half]);
      end
      assert (!frame_open || (in_use[fill_half] && !closed[fill_half]));
      assert (!drain_done || closed[!drain_half]);
      assert (!header_sent || closed[drain_half]);
      assert (!(out_valid && out_last) || header_sent);
      assert (!read_pending || (header_sent && !out_valid));
    end
  end

  // MUTANT AGAINST DESIGN
  // The packer loads a header of half 1 only while the two registers agree.
  always_comb begin
    if (started) begin
      assert (!closed[1] || (coder_pending[3] && coder_pending_half[3]) || mutant_state == state);
      assert (!(header_go && drain_half) || mutant_state == state);
    end
  end


`ifdef COVER
  // REACHABILITY
  always_comb begin
    cover (capture[1][3]);
    cover (header_go && drain_half);
    cover (capture[1][3] && closed[1]);
  end
`endif

endmodule

bind trc_rans header_state_props u_header_state_props (
  .clk,
  .reset_n,
  .capture,
  .capture_value,
  .state              (header_state[1][3]),
  .header_ready,
  .frame_open,
  .fill_half,
  .in_use,
  .closed,
  .coder_pending,
  .coder_pending_half,
  .drain_done,
  .drain_half,
  .header_go          (u_packer.header_go),
  .header_sent        (u_packer.header_sent),
  .out_valid,
  .out_last           (u_packer.out_last),
  .read_pending       (u_packer.read_pending)
);
