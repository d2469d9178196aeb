// Cluster input port, offer register and input register on the west edge.
module trc_ingest (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_next_n,

  input  logic         cl_valid,
  output logic         cl_ready,
  // Bits [127:58] are reserved and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] cl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         offer_valid,
  output logic [8:0]   offer_track,
  input  logic         grant,

  output logic         accept,
  output logic [8:0]   accept_track,
  output logic [7:0]   accept_row,
  output logic         accept_first,
  output logic [19:0]  accept_y,
  output logic [19:0]  accept_z
);

  // OFFER REGISTER
  logic [57:0] offer_q;

  always_ff @(posedge clk) begin
    offer_valid <= cl_valid;
    offer_q     <= cl_data[57:0];
  end

  assign offer_track = offer_q[8:0];

  // READY
  // Ready takes the reset one edge early, so no cluster is accepted on the edge at which the logic enters reset.
  always_ff @(posedge clk) begin
    cl_ready <= reset_next_n & reset_n & grant;
  end

  // INPUT REGISTER
  // cl_ready is low in every cycle in which reset_n is, so accept needs no reset term of its own.
  always_ff @(posedge clk) begin
    accept <= cl_ready & cl_valid;
  end

  // The finder holds cl_data from the offer until the accept, so the offer register already holds the accepted cluster.
  always_ff @(posedge clk) begin
    if (cl_ready) begin
      accept_track <= offer_q[8:0];
      accept_row   <= offer_q[16:9];
      accept_first <= offer_q[17];
      accept_y     <= offer_q[37:18];
      accept_z     <= offer_q[57:38];
    end
  end

endmodule
