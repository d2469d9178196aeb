// Cluster-to-track residual compressor with Kalman refit, one TPC sector.
module schorl_trc (
  input  logic         clk,
  input  logic         rst_n,

  // CLUSTER INPUT, WEST
  input  logic         cl_valid,
  output logic         cl_ready,
  input  logic [127:0] cl_data,

  // COMPRESSED OUTPUT, EAST
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,

  // PASS-THROUGH, NORTH TO SOUTH
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out,

  // APB, SOUTH
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  import trc_schedule_pkg::*;

  // RESETS
  logic core_reset_n;
  logic core_reset_next_n;
  logic apb_reset_n;
  logic apb_reset_next_n;

  trc_reset_sync u_core_reset (
    .clk          (clk),
    .reset_in_n   (rst_n),
    .reset_out_n  (core_reset_n),
    .reset_next_n (core_reset_next_n)
  );

  trc_reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_in_n   (presetn),
    .reset_out_n  (apb_reset_n),
    .reset_next_n (apb_reset_next_n)
  );

  // CONFIGURATION AND STATUS
  logic        cfg_hold;
  logic [7:0]  cfg_frame_clusters;
  logic [15:0] cfg_idle_limit;
  logic [3:0]  cfg_ry;
  logic [3:0]  cfg_rz;
  logic [3:0]  cfg_qshift;
  logic [19:0] cfg_init_p22;
  logic [19:0] cfg_init_p33;
  logic [19:0] cfg_init_p44;
  logic        swap_request;
  logic        flush_request;
  logic        swap_pending;
  logic        active_set;
  logic        frame_open;
  logic        encoder_idle;
  logic        drained;
  logic [31:0] cluster_count;
  logic [31:0] frame_count;

  // TRACK-STORE ACCESS FROM APB
  logic        ts_request;
  logic        ts_write;
  logic [8:0]  ts_track;
  logic [2:0]  ts_column;
  logic [63:0] ts_write_data;
  logic [63:0] ts_read_data;
  logic        ts_done;
  logic        ts_sram_write;

  // TABLE ACCESS FROM APB
  logic        table_request;
  logic        table_write;
  logic        table_context;
  logic [7:0]  table_index;
  logic [31:0] table_write_data;
  logic [31:0] table_read_data;
  logic        table_done;
  logic        table_sram_write;

  // CLUSTER PATH
  logic        offer_valid;
  logic [8:0]  offer_track;
  logic        grant;
  logic        accept;
  logic [8:0]  accept_track;
  logic [7:0]  accept_row;
  logic        accept_first;
  logic [19:0] accept_y;
  logic [19:0] accept_z;
  logic        accept_track_valid;
  logic        read_enable;
  logic [8:0]  read_track;
  logic [447:0] read_word;
  logic        write_enable;
  logic [8:0]  write_track;
  logic [447:0] write_word;
  logic        record_pop;

  // RECORDS TO THE ENCODER
  logic        record_valid;
  logic [8:0]  record_track;
  logic [7:0]  record_row;
  logic [1:0]  record_kind;
  logic [7:0]  record_sym_y;
  logic [7:0]  record_sym_z;
  logic [19:0] record_y;
  logic [19:0] record_z;

  // LANE INTERFACE
  logic signed [19:0] lane_a       [LANES];
  logic signed [19:0] lane_b       [LANES];
  logic signed [39:0] lane_product [LANES];

  // CLUSTER INGEST
  trc_ingest u_ingest (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .reset_next_n      (core_reset_next_n),
    .cl_valid          (cl_valid),
    .cl_ready          (cl_ready),
    .cl_data           (cl_data),
    .offer_valid       (offer_valid),
    .offer_track       (offer_track),
    .grant             (grant),
    .accept            (accept),
    .accept_track      (accept_track),
    .accept_row        (accept_row),
    .accept_first      (accept_first),
    .accept_y          (accept_y),
    .accept_z          (accept_z)
  );

  // TRACK SCHEDULER
  trc_sched u_sched (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .reset_next_n       (core_reset_next_n),
    .scan_en            (scan_en),
    .offer_valid        (offer_valid),
    .offer_track        (offer_track),
    .cl_ready           (cl_ready),
    .grant              (grant),
    .accept             (accept),
    .accept_track       (accept_track),
    .accept_track_valid (accept_track_valid),
    .read_enable        (read_enable),
    .read_track         (read_track),
    .hold               (cfg_hold),
    .record_pop         (record_pop),
    .drained            (drained),
    .cluster_count      (cluster_count)
  );

  // TRACK STORE
  trc_track_store u_track_store (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .reset_next_n     (core_reset_next_n),
    .read_enable      (read_enable),
    .read_track       (read_track),
    .read_word        (read_word),
    .write_enable     (write_enable),
    .write_track      (write_track),
    .write_word       (write_word),
    .access_request   (ts_request),
    .access_write     (ts_write),
    .access_track     (ts_track),
    .access_column    (ts_column),
    .access_write_data(ts_write_data),
    .access_read_data (ts_read_data),
    .access_done      (ts_done),
    .access_sram_write(ts_sram_write)
  );

  // PROPAGATION, RESIDUALS AND UPDATE
  trc_prop u_prop (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .accept             (accept),
    .accept_track       (accept_track),
    .accept_row         (accept_row),
    .accept_first       (accept_first),
    .accept_track_valid (accept_track_valid),
    .accept_y           (accept_y),
    .accept_z           (accept_z),
    .read_word          (read_word),
    .cfg_ry             (cfg_ry),
    .cfg_rz             (cfg_rz),
    .cfg_qshift         (cfg_qshift),
    .cfg_init_p22       (cfg_init_p22),
    .cfg_init_p33       (cfg_init_p33),
    .cfg_init_p44       (cfg_init_p44),
    .lane_a             (lane_a),
    .lane_b             (lane_b),
    .lane_product       (lane_product),
    .record_valid       (record_valid),
    .record_track       (record_track),
    .record_row         (record_row),
    .record_kind        (record_kind),
    .record_sym_y       (record_sym_y),
    .record_sym_z       (record_sym_z),
    .record_y           (record_y),
    .record_z           (record_z),
    .write_enable       (write_enable),
    .write_track        (write_track),
    .write_word         (write_word)
  );

  // MULTIPLIER ARRAY
  trc_mac_array u_array (
    .clk          (clk),
    .lane_a       (lane_a),
    .lane_b       (lane_b),
    .lane_product (lane_product),
    .scan_en      (scan_en),
    .scan_in      (scan_in[LANES-1:0])
  );

  // rANS ENCODER AND PACKER
  trc_rans u_rans (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .reset_next_n       (core_reset_next_n),
    .scan_en            (scan_en),
    .record_valid       (record_valid),
    .record_track       (record_track),
    .record_row         (record_row),
    .record_kind        (record_kind),
    .record_sym_y       (record_sym_y),
    .record_sym_z       (record_sym_z),
    .record_y           (record_y),
    .record_z           (record_z),
    .record_pop         (record_pop),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .cfg_frame_clusters (cfg_frame_clusters),
    .cfg_idle_limit     (cfg_idle_limit),
    .swap_request       (swap_request),
    .flush_request      (flush_request),
    .swap_pending       (swap_pending),
    .active_set         (active_set),
    .frame_open         (frame_open),
    .encoder_idle       (encoder_idle),
    .frame_count        (frame_count),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_context      (table_context),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .table_done         (table_done),
    .table_sram_write   (table_sram_write)
  );

  // REGISTER FILE AND APB
  trc_regfile u_regfile (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .core_reset_next_n  (core_reset_next_n),
    .pclk               (pclk),
    .apb_reset_n        (apb_reset_n),
    .apb_reset_next_n   (apb_reset_next_n),
    .scan_en            (scan_en),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .cfg_hold           (cfg_hold),
    .cfg_frame_clusters (cfg_frame_clusters),
    .cfg_idle_limit     (cfg_idle_limit),
    .cfg_ry             (cfg_ry),
    .cfg_rz             (cfg_rz),
    .cfg_qshift         (cfg_qshift),
    .cfg_init_p22       (cfg_init_p22),
    .cfg_init_p33       (cfg_init_p33),
    .cfg_init_p44       (cfg_init_p44),
    .swap_request       (swap_request),
    .flush_request      (flush_request),
    .swap_pending       (swap_pending),
    .active_set         (active_set),
    .frame_open         (frame_open),
    .encoder_idle       (encoder_idle),
    .drained            (drained),
    .cluster_count      (cluster_count),
    .frame_count        (frame_count),
    .ts_request         (ts_request),
    .ts_write           (ts_write),
    .ts_track           (ts_track),
    .ts_column          (ts_column),
    .ts_write_data      (ts_write_data),
    .ts_read_data       (ts_read_data),
    .ts_done            (ts_done),
    .ts_sram_write      (ts_sram_write),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_context      (table_context),
    .table_index        (table_index),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .table_done         (table_done),
    .table_sram_write   (table_sram_write)
  );

  // PASS-THROUGH
  trc_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // SCAN OUTPUTS
  // Chains are stitched after synthesis, so the RTL outputs are tied low.
  assign scan_out = '0;

endmodule
