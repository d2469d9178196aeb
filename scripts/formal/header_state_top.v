// trc_rans with a free-running clock and its register-driven inputs changing only at rising edges.
module header_state_check (
  input         reset_n,
  input         record_valid,
  input  [8:0]  record_track,
  input  [7:0]  record_row,
  input  [1:0]  record_kind,
  input  [7:0]  record_sym_y,
  input  [7:0]  record_sym_z,
  input  [19:0] record_y,
  input  [19:0] record_z,
  input         out_ready,
  input  [7:0]  cfg_frame_clusters,
  input  [15:0] cfg_idle_limit,
  input         swap_request,
  input         flush_request,
  input         table_request,
  input         table_write,
  input         table_context,
  input  [7:0]  table_index,
  input  [31:0] table_write_data
);

  reg clk = 1'b0;
  reg past_valid = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
    past_valid <= 1'b1;
  end

  // INPUT TIMING
  // Every input but out_ready comes from a register of the top, so it holds from one rising edge
  // to the next. out_ready is a port and may change at any time.
  wire [145:0] registered = {reset_n, record_valid, record_track, record_row, record_kind, record_sym_y,
                             record_sym_z, record_y, record_z, cfg_frame_clusters, cfg_idle_limit,
                             swap_request, flush_request, table_request, table_write, table_context,
                             table_index, table_write_data};

  always @($global_clock)
    if (past_valid && !clk)
      assume (registered == $past(registered));

  trc_rans dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .record_valid       (record_valid),
    .record_track       (record_track),
    .record_row         (record_row),
    .record_kind        (record_kind),
    .record_sym_y       (record_sym_y),
    .record_sym_z       (record_sym_z),
    .record_y           (record_y),
    .record_z           (record_z),
    .record_pop         (),
    .out_valid          (),
    .out_ready          (out_ready),
    .out_data           (),
    .cfg_frame_clusters (cfg_frame_clusters),
    .cfg_idle_limit     (cfg_idle_limit),
    .swap_request       (swap_request),
    .flush_request      (flush_request),
    .swap_pending       (),
    .active_set         (),
    .frame_open         (),
    .encoder_idle       (),
    .frame_count        (),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_context      (table_context),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_read_data    (),
    .table_done         ()
  );

endmodule
