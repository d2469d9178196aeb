// Cluster scheduler with issue grid, same-track hazard, record credits and track-valid bits.
module trc_sched
  import trc_schedule_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  // The ready flop in trc_ingest takes the early reset, so the grant needs no reset term.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        reset_next_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,

  input  logic        offer_valid,
  input  logic [8:0]  offer_track,
  input  logic        cl_ready,
  output logic        grant,

  input  logic        accept,
  input  logic [8:0]  accept_track,
  output logic        accept_track_valid,

  output logic        read_enable,
  output logic [8:0]  read_track,

  input  logic        hold,
  input  logic        record_pop,
  output logic        drained,
  output logic [31:0] cluster_count
);

  localparam int RECORD_CREDITS = 8;                // record FIFO entries in trc_rans
  localparam int HAZARD_SLOTS = LOOP_CYCLES / II;   // earlier grid slots still ahead of their write-back
  localparam int FLIGHT_CYCLES = LOOP_CYCLES + 2;   // from the grant to one cycle after the SRAM write
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = 512 / GROUP_BITS;

  // A write-back on a grid edge would meet a read on the single-port macros, so refuse such a schedule.
  if (LOOP_CYCLES % II == 0) begin : g_write_on_grid
    $error("LOOP_CYCLES is a multiple of II, so write-back and read meet on the track store");
  end

  // ISSUE GRID
  // Phase 0 is cycle 0 of a cluster accepted on this grid, so the grant is formed in phase II-2.
  logic [$clog2(II)-1:0] phase_q;

  always_ff @(posedge clk) begin
    if (!reset_n || phase_q == ($clog2(II))'(II - 1)) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 1'b1;
    end
  end

  // CLUSTERS BEFORE THEIR WRITE-BACK
  logic [HAZARD_SLOTS-1:0] slot_valid_q;
  logic [8:0]              slot_track_q [HAZARD_SLOTS];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid_q <= '0;
    end else if (phase_q == '0) begin
      slot_valid_q <= {slot_valid_q[HAZARD_SLOTS-2:0], accept};
    end
  end

  always_ff @(posedge clk) begin
    if (phase_q == '0) begin
      slot_track_q[0] <= accept_track;
      for (int k = 1; k < HAZARD_SLOTS; k++) begin
        slot_track_q[k] <= slot_track_q[k-1];
      end
    end
  end

  logic hazard;

  always_comb begin
    hazard = 1'b0;
    for (int k = 0; k < HAZARD_SLOTS; k++) begin
      hazard = hazard | (slot_valid_q[k] & (slot_track_q[k] == offer_track));
    end
  end

  // RECORD CREDITS
  logic [3:0] credit_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_q <= 4'(RECORD_CREDITS);
    end else begin
      credit_q <= credit_q + 4'(record_pop) - 4'(accept);
    end
  end

  // GRANT
  assign grant = offer_valid
               & ~hold
               & (phase_q == ($clog2(II))'(II - 2))
               & (credit_q != '0)
               & ~hazard;

  // TRACK STORE READ
  // The offer register holds the cluster being accepted, so its track addresses the read.
  assign read_enable = cl_ready;
  assign read_track  = offer_track;

  // TRACK-VALID BITS
  // Each group of 32 bits is clocked only on an accept into the group and during reset.
  logic [GROUP_BITS-1:0] valid_set;
  logic [511:0]          track_valid;

  always_comb begin
    valid_set = '0;
    valid_set[accept_track[4:0]] = 1'b1;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  group_enable;
    logic                  group_clk;
    logic [GROUP_BITS-1:0] valid_q;

    assign group_enable = ~reset_n | (accept & (accept_track[8:5] == 4'(g)));

    trc_clock_gate u_gate (
      .clk       (clk),
      .enable    (group_enable),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!reset_n) begin
        valid_q <= '0;
      end else begin
        valid_q <= valid_q | valid_set;
      end
    end

    assign track_valid[g*GROUP_BITS +: GROUP_BITS] = valid_q;
  end

  always_ff @(posedge clk) begin
    accept_track_valid <= track_valid[offer_track];
  end

  // DRAIN
  logic [$clog2(FLIGHT_CYCLES+1)-1:0] flight_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flight_q <= '0;
    end else if (grant) begin
      flight_q <= ($clog2(FLIGHT_CYCLES+1))'(FLIGHT_CYCLES);
    end else if (flight_q != '0) begin
      flight_q <= flight_q - 1'b1;
    end
  end

  assign drained = (flight_q == '0);

  // CLUSTER COUNT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cluster_count <= '0;
    end else if (accept) begin
      cluster_count <= cluster_count + 1'b1;
    end
  end

endmodule
