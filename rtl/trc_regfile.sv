// Configuration and status registers in clk, reached from APB through a request and acknowledge handshake.
module trc_regfile (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_reset_next_n,
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_reset_next_n,
  input  logic        scan_en,

  // APB
  input  logic        psel,
  // A transfer is taken up from psel in its setup phase, so penable carries no extra information.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CONFIGURATION
  output logic        cfg_hold,
  output logic [7:0]  cfg_frame_clusters,
  output logic [15:0] cfg_idle_limit,
  output logic [3:0]  cfg_ry,
  output logic [3:0]  cfg_rz,
  output logic [3:0]  cfg_qshift,
  output logic [19:0] cfg_init_p22,
  output logic [19:0] cfg_init_p33,
  output logic [19:0] cfg_init_p44,

  // ENCODER CONTROL AND STATUS
  output logic        swap_request,
  output logic        flush_request,
  input  logic        swap_pending,
  input  logic        active_set,
  input  logic        frame_open,
  input  logic        encoder_idle,
  input  logic        drained,
  input  logic [31:0] cluster_count,
  input  logic [31:0] frame_count,

  // TRACK-STORE ACCESS
  output logic        ts_request,
  output logic        ts_write,
  output logic [8:0]  ts_track,
  output logic [2:0]  ts_column,
  output logic [63:0] ts_write_data,
  input  logic [63:0] ts_read_data,
  input  logic        ts_done,
  input  logic        ts_sram_write,

  // TABLE ACCESS
  output logic        table_request,
  output logic        table_write,
  output logic        table_context,
  output logic [7:0]  table_index,
  output logic [31:0] table_write_data,
  input  logic [31:0] table_read_data,
  input  logic        table_done,
  input  logic        table_sram_write
);

  // REGISTER WORD ADDRESSES
  localparam logic [3:0] WORD_CTRL        = 4'd1;
  localparam logic [3:0] WORD_STATUS      = 4'd2;
  localparam logic [3:0] WORD_FRAME       = 4'd3;
  localparam logic [3:0] WORD_FILTER      = 4'd4;
  localparam logic [3:0] WORD_INIT_P22    = 4'd5;
  localparam logic [3:0] WORD_INIT_P33    = 4'd6;
  localparam logic [3:0] WORD_INIT_P44    = 4'd7;
  localparam logic [3:0] WORD_TS_ADDR     = 4'd8;
  localparam logic [3:0] WORD_TS_WDATA_LO = 4'd9;
  localparam logic [3:0] WORD_TS_WDATA_HI = 4'd10;
  localparam logic [3:0] WORD_TS_CMD      = 4'd11;
  localparam logic [3:0] WORD_TS_RDATA_LO = 4'd12;
  localparam logic [3:0] WORD_TS_RDATA_HI = 4'd13;
  localparam logic [3:0] WORD_CLUSTERS    = 4'd14;
  localparam logic [3:0] WORD_FRAMES      = 4'd15;

  // APB SIDE
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_q;
  logic        response_error_q;
  logic [31:0] response_data_q;
  logic        write_kept_q;

  trc_apb_if u_apb_if (
    .pclk             (pclk),
    .apb_reset_n      (apb_reset_n),
    .apb_reset_next_n (apb_reset_next_n),
    .psel             (psel),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .core_reset_n     (core_reset_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .acknowledge      (acknowledge_q),
    .response_error   (response_error_q),
    .response_data    (response_data_q),
    .response_kept    (write_kept_q)
  );

  // REQUEST SYNCHRONIZER
  logic request_seen;

  trc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // ARMING
  // A request already high when the core leaves reset belongs to an access that APB ends with pslverr or to
  // a kept write that is already acknowledged, so it is served only after it has been seen low. This holds
  // for rst_n of at least two pclk plus four clk periods.
  logic armed_q;

  always_ff @(posedge clk) begin
    armed_q <= core_reset_n && (armed_q || !request_seen);
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_WAIT,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        dropped_q;   // request seen low since capture
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] data_q;
  logic        capture;
  logic        dropped;
  logic        table_access;
  logic [3:0]  word;
  logic        ts_command;
  logic        ts_command_valid;
  logic        table_refused;
  logic        go_wait;
  logic        done;
  logic        respond;
  logic        refused;
  logic [31:0] read_value;

  assign capture      = state_q == STATE_IDLE && request_seen && armed_q;
  assign dropped      = dropped_q || !request_seen;
  assign table_access = address_q[9];
  assign word         = address_q[3:0];

  // Track-store access needs the filter held and drained, and a command of exactly 1 or 2 on a column that exists.
  assign ts_command       = !table_access && word == WORD_TS_CMD && write_q;
  assign ts_command_valid = (data_q == 32'd1 || data_q == 32'd2) && ts_column != 3'd7 && cfg_hold && drained;

  // The shadow table is about to become active, so it is not written while a swap is pending.
  assign table_refused = table_access && write_q && swap_pending;

  assign refused = (ts_command && !ts_command_valid) || table_refused;
  assign go_wait = state_q == STATE_EXECUTE && ((ts_command && ts_command_valid) || (table_access && !table_refused));
  assign done    = state_q == STATE_WAIT && (table_access ? table_done : ts_done);
  assign respond = (state_q == STATE_EXECUTE && !go_wait) || done;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (capture) begin
            state_q <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (go_wait) begin
            state_q <= STATE_WAIT;
          end else if (dropped) begin
            state_q <= STATE_IDLE;
          end else begin
            state_q <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_WAIT: begin
          if (done && dropped) begin
            state_q <= STATE_IDLE;
          end else if (done) begin
            state_q <= STATE_ACKNOWLEDGE;
          end
        end
        default: begin
          if (!request_seen) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    dropped_q <= state_q != STATE_IDLE && dropped;
  end

  // KEPT WRITE
  // The SRAMs keep their contents through the core reset, so a write is marked at the edge at which its SRAM
  // takes it. The mark has no reset and lasts until the request falls.
  logic sram_write;

  assign sram_write = table_sram_write || ts_sram_write;

  always_ff @(posedge clk) begin
    write_kept_q <= request_seen && (write_kept_q || sram_write);
  end

  // ACKNOWLEDGE
  // A kept write is acknowledged no later than the edge at which core_reset_n falls, because core_reset_n is
  // also the source of the reset copy in pclk. The acknowledge then stays high through the reset until the
  // request falls. An access whose request fell while it was served is finished without an acknowledge.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      acknowledge_q <= request_seen && write_kept_q;
    end else if (!core_reset_next_n && (write_kept_q || sram_write)) begin
      acknowledge_q <= request_seen;
    end else if (respond) begin
      acknowledge_q <= !dropped;
    end else if (!request_seen) begin
      acknowledge_q <= 1'b0;
    end
  end

  // ACCESS REGISTERS
  // Captured from the crossing registers once the request is seen, and held until the next access.
  logic access_clk;

  trc_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (capture || respond),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (capture) begin
      write_q   <= request_write;
      address_q <= request_address;
      data_q    <= request_data;
    end
  end

  always_ff @(posedge access_clk) begin
    if (respond) begin
      response_error_q <= refused;
      response_data_q  <= done ? table_read_data : read_value;
    end
  end

  // CONTROL REGISTER AND PULSES
  logic register_write;
  logic ctrl_write;
  logic swap_request_q;
  logic flush_request_q;
  logic ts_request_q;
  logic ts_write_q;
  logic table_request_q;
  logic hold_q;

  assign register_write = state_q == STATE_EXECUTE && write_q && !table_access;
  assign ctrl_write     = register_write && word == WORD_CTRL;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hold_q <= 1'b1;
    end else if (ctrl_write) begin
      hold_q <= data_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      swap_request_q  <= 1'b0;
      flush_request_q <= 1'b0;
      ts_request_q    <= 1'b0;
      table_request_q <= 1'b0;
    end else begin
      swap_request_q  <= ctrl_write && data_q[1];
      flush_request_q <= ctrl_write && data_q[2];
      ts_request_q    <= go_wait && !table_access;
      table_request_q <= go_wait && table_access;
    end
  end

  always_ff @(posedge clk) begin
    if (go_wait && !table_access) begin
      ts_write_q <= data_q[1];
    end
  end

  // CONFIGURATION BANK
  logic        config_clk;
  logic        config_write;
  logic        ts_read_load;
  logic [7:0]  frame_clusters_q;
  logic [15:0] idle_limit_q;
  logic [3:0]  ry_q;
  logic [3:0]  rz_q;
  logic [3:0]  qshift_q;
  logic [19:0] init_p22_q;
  logic [19:0] init_p33_q;
  logic [19:0] init_p44_q;
  logic [8:0]  ts_track_q;
  logic [2:0]  ts_column_q;
  logic [63:0] ts_write_data_q;
  logic [63:0] ts_read_data_q;

  assign config_write = register_write && word >= WORD_FRAME && word <= WORD_TS_WDATA_HI;
  assign ts_read_load = done && !table_access && !ts_write_q;

  // The bank is clocked only in reset, on a register write and when track-store read data arrive.
  trc_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (!core_reset_n || config_write || ts_read_load),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!core_reset_n) begin
      frame_clusters_q <= 8'd32;
      idle_limit_q     <= 16'd0;
      ry_q             <= 4'd4;
      rz_q             <= 4'd4;
      qshift_q         <= 4'd0;
      init_p22_q       <= 20'h01000;
      init_p33_q       <= 20'h01000;
      init_p44_q       <= 20'h01000;
      ts_track_q       <= 9'd0;
      ts_column_q      <= 3'd0;
      ts_write_data_q  <= 64'd0;
      ts_read_data_q   <= 64'd0;
    end else begin
      if (config_write && word == WORD_FRAME) begin
        frame_clusters_q <= data_q[7:0];
        idle_limit_q     <= data_q[23:8];
      end
      if (config_write && word == WORD_FILTER) begin
        ry_q     <= data_q[3:0];
        rz_q     <= data_q[7:4];
        qshift_q <= data_q[11:8];
      end
      if (config_write && word == WORD_INIT_P22) begin
        init_p22_q <= data_q[19:0];
      end
      if (config_write && word == WORD_INIT_P33) begin
        init_p33_q <= data_q[19:0];
      end
      if (config_write && word == WORD_INIT_P44) begin
        init_p44_q <= data_q[19:0];
      end
      if (config_write && word == WORD_TS_ADDR) begin
        ts_track_q  <= data_q[8:0];
        ts_column_q <= data_q[18:16];
      end
      if (config_write && word == WORD_TS_WDATA_LO) begin
        ts_write_data_q[31:0] <= data_q;
      end
      if (config_write && word == WORD_TS_WDATA_HI) begin
        ts_write_data_q[63:32] <= data_q;
      end
      if (ts_read_load) begin
        ts_read_data_q <= ts_read_data;
      end
    end
  end

  // READ MULTIPLEXER
  always_comb begin
    case (word)
      WORD_CTRL:        read_value = {30'd0, swap_pending, hold_q};
      WORD_STATUS:      read_value = {26'd0, hold_q, encoder_idle, frame_open, active_set, swap_pending, drained};
      WORD_FRAME:       read_value = {8'd0, idle_limit_q, frame_clusters_q};
      WORD_FILTER:      read_value = {20'd0, qshift_q, rz_q, ry_q};
      WORD_INIT_P22:    read_value = {12'd0, init_p22_q};
      WORD_INIT_P33:    read_value = {12'd0, init_p33_q};
      WORD_INIT_P44:    read_value = {12'd0, init_p44_q};
      WORD_TS_ADDR:     read_value = {13'd0, ts_column_q, 7'd0, ts_track_q};
      WORD_TS_WDATA_LO: read_value = ts_write_data_q[31:0];
      WORD_TS_WDATA_HI: read_value = ts_write_data_q[63:32];
      WORD_TS_RDATA_LO: read_value = ts_read_data_q[31:0];
      WORD_TS_RDATA_HI: read_value = ts_read_data_q[63:32];
      WORD_CLUSTERS:    read_value = cluster_count;
      WORD_FRAMES:      read_value = frame_count;
      default:          read_value = 32'd0;
    endcase
  end

  // OUTPUTS
  assign cfg_hold           = hold_q;
  assign cfg_frame_clusters = frame_clusters_q;
  assign cfg_idle_limit     = idle_limit_q;
  assign cfg_ry             = ry_q;
  assign cfg_rz             = rz_q;
  assign cfg_qshift         = qshift_q;
  assign cfg_init_p22       = init_p22_q;
  assign cfg_init_p33       = init_p33_q;
  assign cfg_init_p44       = init_p44_q;
  assign swap_request       = swap_request_q;
  assign flush_request      = flush_request_q;
  assign ts_request         = ts_request_q;
  assign ts_write           = ts_write_q;
  assign ts_track           = ts_track_q;
  assign ts_column          = ts_column_q;
  assign ts_write_data      = ts_write_data_q;
  assign table_request      = table_request_q;
  assign table_write        = write_q;
  assign table_context      = address_q[8];
  assign table_index        = address_q[7:0];
  assign table_write_data   = data_q;

endmodule
