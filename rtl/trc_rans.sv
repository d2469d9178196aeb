// Four-way interleaved rANS encoder with record FIFO, tables and frame control.
module trc_rans (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_next_n,
  input  logic         scan_en,

  // RECORDS
  input  logic         record_valid,
  input  logic [8:0]   record_track,
  input  logic [7:0]   record_row,
  input  logic [1:0]   record_kind,
  input  logic [7:0]   record_sym_y,
  input  logic [7:0]   record_sym_z,
  input  logic [19:0]  record_y,
  input  logic [19:0]  record_z,
  output logic         record_pop,

  // OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,

  // CONTROL AND STATUS
  input  logic [7:0]   cfg_frame_clusters,
  input  logic [15:0]  cfg_idle_limit,
  input  logic         swap_request,
  input  logic         flush_request,
  output logic         swap_pending,
  output logic         active_set,
  output logic         frame_open,
  output logic         encoder_idle,
  output logic [31:0]  frame_count,

  // TABLE ACCESS
  input  logic         table_request,
  input  logic         table_write,
  input  logic         table_context,
  input  logic [7:0]   table_index,
  input  logic [31:0]  table_write_data,
  output logic [31:0]  table_read_data,
  output logic         table_done,
  output logic         table_sram_write   // a shadow table SRAM takes a write at the next edge
);

  localparam logic [23:0] STATE_LOW  = 24'h010000;
  localparam logic [15:0] SYNC       = 16'h5A7C;
  localparam logic [10:0] BYTE_LIMIT = 11'd1012;   // frame bytes less the largest record

  typedef struct packed {
    logic [19:0] z;
    logic [19:0] y;
    logic [7:0]  sym_z;
    logic [7:0]  sym_y;
    logic [1:0]  kind;
    logic [7:0]  row;
    logic [8:0]  track;
  } record_t;

  // RECORD FIFO
  record_t    entry [8];
  logic [7:0] close_mark;
  logic [3:0] write_pointer;
  logic [3:0] prefetch_pointer;
  logic [3:0] commit_pointer;
  logic [3:0] newest_pointer;
  logic       fifo_empty;
  record_t    incoming;

  assign incoming       = '{z: record_z, y: record_y, sym_z: record_sym_z, sym_y: record_sym_y,
                            kind: record_kind, row: record_row, track: record_track};
  assign fifo_empty     = write_pointer == commit_pointer;
  assign newest_pointer = write_pointer - 4'd1;

  for (genvar index = 0; index < 8; index++) begin : g_entry
    logic    entry_clk;
    record_t stored;

    trc_clock_gate u_gate (
      .clk       (clk),
      .enable    (record_valid && write_pointer[2:0] == index),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign entry[index] = stored;
  end

  // CLOSE EVENTS
  // A flush or an idle timeout closes the frame after the newest record that
  // has arrived, so it marks that record while it still waits in the FIFO.
  logic [15:0] idle_count;
  logic        idle_armed;
  logic        idle_fire;
  logic        close_event;
  logic        mark_newest;
  logic        direct_event;

  assign idle_fire    = idle_armed && cfg_idle_limit != 16'd0 && idle_count == cfg_idle_limit && !record_valid;
  assign close_event  = flush_request || idle_fire;
  assign mark_newest  = close_event && !record_valid && !fifo_empty;
  assign direct_event = close_event && !record_valid && fifo_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      idle_count <= 16'd0;
      idle_armed <= 1'b0;
    end else if (record_valid) begin
      idle_count <= 16'd1;
      idle_armed <= 1'b1;
    end else begin
      if (idle_count != 16'hFFFF) begin
        idle_count <= idle_count + 16'd1;
      end
      if (idle_fire) begin
        idle_armed <= 1'b0;
      end
    end
  end

  // FRAME AND SWAP STATE
  logic       issue;
  logic       close_now;
  logic       swap_fire;
  logic       fill_half;
  logic [1:0] in_use;
  logic [1:0] closed;
  logic       drain_half;
  logic       drain_done;
  logic       next_pair;
  logic       pair_base;

  assign swap_fire = swap_pending && !frame_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      swap_pending <= 1'b0;
      active_set   <= 1'b0;
    end else begin
      swap_pending <= swap_request || (swap_pending && !swap_fire);
      if (swap_fire) begin
        active_set <= ~active_set;
      end
    end
  end

  // TABLE MEMORIES
  // Index [context][set]. The active set belongs to the prefetch, the shadow set to APB.
  logic        table_enable  [2][2];
  logic        table_writing [2][2];
  logic [7:0]  table_address [2][2];
  logic [31:0] table_word    [2][2];
  logic [31:0] write_data;
  logic        prefetch_go;
  logic [1:0]  prefetch_kind;
  logic        table_refused;

  assign prefetch_kind = entry[prefetch_pointer[2:0]].kind;
  assign table_refused = table_write && swap_pending;

  // An APB access is not started into an SRAM at the edge at which the core reset falls. Every APB write
  // then reaches its SRAM no later than that edge, where the register file can still acknowledge it.
  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < 2; context_index++) begin
      for (int set = 0; set < 2; set++) begin
        if (!reset_n) begin
          table_enable[context_index][set]  <= 1'b0;
          table_writing[context_index][set] <= 1'b0;
        end else if (set == int'(active_set)) begin
          table_enable[context_index][set]  <= prefetch_go && prefetch_kind == 2'd0;
          table_writing[context_index][set] <= 1'b0;
        end else begin
          table_enable[context_index][set]  <= table_request && int'(table_context) == context_index &&
                                               !table_refused && reset_next_n;
          table_writing[context_index][set] <= table_write;
        end
      end
    end
  end

  assign table_sram_write = (table_enable[0][0] && table_writing[0][0]) || (table_enable[0][1] && table_writing[0][1])
                         || (table_enable[1][0] && table_writing[1][0]) || (table_enable[1][1] && table_writing[1][1]);

  always_ff @(posedge clk) begin
    for (int set = 0; set < 2; set++) begin
      if (set == int'(active_set)) begin
        table_address[0][set] <= entry[prefetch_pointer[2:0]].sym_y;
        table_address[1][set] <= entry[prefetch_pointer[2:0]].sym_z;
      end else begin
        table_address[0][set] <= table_index;
        table_address[1][set] <= table_index;
      end
    end
  end

  logic write_data_clk;

  trc_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (table_request),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= table_write_data;
  end

  for (genvar context_index = 0; context_index < 2; context_index++) begin : g_context
    for (genvar set = 0; set < 2; set++) begin : g_set
      trc_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (table_enable[context_index][set]),
        .write      (table_writing[context_index][set]),
        .address    (table_address[context_index][set]),
        .write_data (write_data),
        .read_data  (table_word[context_index][set])
      );
    end
  end

  // APB TABLE ACCESS
  logic        access_sent;
  logic        access_read;
  logic        access_context;
  logic        access_set;
  logic        access_context_q;
  logic        access_set_q;
  logic        read_data_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_sent <= 1'b0;
      access_read <= 1'b0;
      table_done  <= 1'b0;
    end else begin
      access_sent <= table_request;
      access_read <= access_sent;
      table_done  <= access_read;
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      access_context <= table_context;
      access_set     <= ~active_set;
    end
    access_context_q <= access_context;
    access_set_q     <= access_set;
  end

  trc_clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (access_read),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    table_read_data <= table_word[access_context_q][access_set_q];
  end

  // TABLE PREFETCH
  // Table words are read ahead for the records after the one at the FIFO head.
  // Records stay in the FIFO until they issue, so a swap rewinds the prefetch
  // to the head and reads them again from the new set.
  logic        read_sent;
  logic [1:0]  read_sent_kind;
  logic        read_back;
  logic [1:0]  read_back_kind;
  logic [1:0]  queue_count;
  logic [50:0] arriving;
  logic [12:0] arriving_freq_y;
  logic [12:0] arriving_freq_z;

  assign prefetch_go = prefetch_pointer != write_pointer
                    && {2'd0, read_sent} + {2'd0, read_back} + {1'b0, queue_count} < 3'd2
                    && !swap_fire;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_sent        <= 1'b0;
      read_back        <= 1'b0;
      prefetch_pointer <= 4'd0;
    end else if (swap_fire) begin
      read_sent        <= 1'b0;
      read_back        <= 1'b0;
      prefetch_pointer <= commit_pointer;
    end else begin
      read_sent <= prefetch_go;
      read_back <= read_sent;
      if (prefetch_go) begin
        prefetch_pointer <= prefetch_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_go) begin
      read_sent_kind <= prefetch_kind;
    end
    read_back_kind <= read_sent_kind;
  end

  assign arriving_freq_y = table_word[0][active_set][12:0];
  assign arriving_freq_z = table_word[1][active_set][12:0];
  assign arriving = {read_back_kind == 2'd0 && arriving_freq_y != 13'd0 && arriving_freq_z != 13'd0,
                     arriving_freq_y, table_word[0][active_set][27:16],
                     arriving_freq_z, table_word[1][active_set][27:16]};

  // TABLE WORD QUEUE
  logic        head_valid;
  logic        tail_valid;
  logic [50:0] head;
  logic [50:0] tail;
  logic        queue_write;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;
  logic        head_coded;
  logic [12:0] head_freq_y;
  logic [11:0] head_cum_y;
  logic [12:0] head_freq_z;
  logic [11:0] head_cum_z;

  assign queue_write = read_back && !swap_fire;
  assign head_load   = issue ? (tail_valid || queue_write) : (!head_valid && queue_write);
  assign tail_load   = queue_write && (issue ? tail_valid : head_valid);
  assign queue_count = {1'b0, head_valid} + {1'b0, tail_valid};
  assign {head_coded, head_freq_y, head_cum_y, head_freq_z, head_cum_z} = head;

  always_ff @(posedge clk) begin
    if (!reset_n || swap_fire) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (issue) begin
      head_valid <= tail_valid || queue_write;
      tail_valid <= tail_valid && queue_write;
    end else if (queue_write) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  trc_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= (issue && tail_valid) ? tail : arriving;
  end

  trc_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .scan_en   (scan_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail <= arriving;
  end

  // CODERS
  logic [3:0]  coder_start;
  logic [3:0]  coder_busy;
  logic [3:0]  coder_finish;
  logic [3:0]  coder_fresh;
  logic [3:0]  coder_pending;
  logic [3:0]  coder_pending_half;
  logic [23:0] coder_next_state [4];
  logic [23:0] coder_state      [4];
  logic [1:0]  coder_byte_count [4];
  logic [15:0] coder_byte_data  [4];

  for (genvar coder = 0; coder < 4; coder++) begin : g_coder
    assign coder_start[coder] = issue && head_coded && next_pair == (coder >= 2);

    trc_rans_coder u_coder (
      .clk        (clk),
      .reset_n    (reset_n),
      .start      (coder_start[coder]),
      .fresh      (coder_fresh[coder]),
      .freq       (coder % 2 == 1 ? head_freq_z : head_freq_y),
      .cum        (coder % 2 == 1 ? head_cum_z : head_cum_y),
      .busy       (coder_busy[coder]),
      .finish     (coder_finish[coder]),
      .next_state (coder_next_state[coder]),
      .state      (coder_state[coder]),
      .byte_count (coder_byte_count[coder]),
      .byte_data  (coder_byte_data[coder])
    );
  end

  // ISSUE
  // One record issues at most every third cycle, so the frame counters and the
  // close decision of a record settle before the next record looks at them.
  logic       account_valid;
  logic       account_coded;
  logic       account_pair;
  logic       account_mark;
  logic       account_opening;
  logic [2:0] account_index;
  logic       decide_valid;
  logic       decide_mark;
  logic       close_request;
  logic       pair_idle;

  assign pair_idle = next_pair ? coder_busy[3:2] == 2'b00 : coder_busy[1:0] == 2'b00;
  assign issue     = head_valid && !account_valid && !decide_valid && !swap_fire && !close_request
                  && (frame_open || !in_use[fill_half])
                  && (!head_coded || pair_idle);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer  <= 4'd0;
      commit_pointer <= 4'd0;
      close_mark     <= 8'd0;
      record_pop     <= 1'b0;
      account_valid  <= 1'b0;
      next_pair      <= 1'b0;
    end else begin
      if (record_valid) begin
        write_pointer                   <= write_pointer + 4'd1;
        close_mark[write_pointer[2:0]]  <= flush_request;
      end
      if (mark_newest) begin
        close_mark[newest_pointer[2:0]]  <= 1'b1;
      end
      if (issue) begin
        commit_pointer <= commit_pointer + 4'd1;
      end
      record_pop    <= issue;
      account_valid <= issue;
      if (issue && head_coded) begin
        next_pair <= ~next_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      account_index   <= commit_pointer[2:0];
      account_coded   <= head_coded;
      account_pair    <= next_pair;
      account_opening <= !frame_open;
      account_mark    <= close_mark[commit_pointer[2:0]]
                      || (mark_newest && newest_pointer == commit_pointer);
    end
  end

  // RECORD BYTES
  // The issued entry is read again here. Its credit returns with record_pop,
  // so no new record can reach this entry for many cycles.
  record_t     account_entry;
  logic [1:0]  account_kind;
  logic [1:0]  count_y;
  logic [1:0]  count_z;
  logic [15:0] bytes_y;
  logic [15:0] bytes_z;
  logic [23:0] header_bits;
  logic [39:0] raw_bits;
  logic [3:0]  record_bytes;
  logic [63:0] record_data;

  assign account_entry = entry[account_index];
  assign account_kind  = account_coded ? 2'd0 : (account_entry.kind == 2'd0 ? 2'd2 : account_entry.kind);
  assign count_y       = coder_byte_count[{account_pair, 1'b0}];
  assign count_z       = coder_byte_count[{account_pair, 1'b1}];
  assign bytes_y       = coder_byte_data[{account_pair, 1'b0}];
  assign bytes_z       = coder_byte_data[{account_pair, 1'b1}];
  assign header_bits   = {5'd0, account_kind, account_entry.row, account_entry.track};
  assign raw_bits      = {account_entry.z, account_entry.y};

  always_comb begin
    record_data = 64'd0;
    if (account_coded) begin
      record_bytes = 4'd3 + {2'd0, count_y} + {2'd0, count_z};
      for (int lane = 0; lane < 7; lane++) begin
        if (lane < int'(count_y)) begin
          record_data[8*lane +: 8] = bytes_y[8*lane +: 8];
        end else if (lane < int'(count_y) + int'(count_z)) begin
          record_data[8*lane +: 8] = bytes_z[8*(lane - int'(count_y)) +: 8];
        end else if (lane < int'(count_y) + int'(count_z) + 3) begin
          record_data[8*lane +: 8] = header_bits[8*(lane - int'(count_y) - int'(count_z)) +: 8];
        end
      end
    end else if (account_kind == 2'd2) begin
      record_bytes = 4'd5;
      record_data  = {24'd0, header_bits, account_entry.sym_z, account_entry.sym_y};
    end else begin
      record_bytes = 4'd8;
      record_data  = {header_bits, raw_bits};
    end
  end

  // FRAME COUNTERS
  logic [7:0]  frame_records;
  logic [7:0]  frame_coded;
  logic [10:0] frame_bytes;
  logic        group_valid;
  logic [63:0] group_data;
  logic [3:0]  group_count;
  logic        group_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_records <= 8'd0;
      frame_coded   <= 8'd0;
      frame_bytes   <= 11'd0;
      decide_valid  <= 1'b0;
      decide_mark   <= 1'b0;
      group_valid   <= 1'b0;
    end else begin
      decide_valid <= account_valid;
      decide_mark  <= account_mark;
      group_valid  <= account_valid;
      if (account_valid && account_opening) begin
        frame_records <= 8'd1;
        frame_coded   <= {7'd0, account_coded};
        frame_bytes   <= {7'd0, record_bytes};
      end else if (account_valid) begin
        frame_records <= frame_records + 8'd1;
        frame_coded   <= frame_coded + {7'd0, account_coded};
        frame_bytes   <= frame_bytes + {7'd0, record_bytes};
      end
    end
  end

  trc_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (account_valid),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_data  <= record_data;
    group_count <= record_bytes;
  end

  // FRAME CLOSE
  logic        limit_hit;
  logic        close_want;
  logic        packer_close;
  logic [7:0]  record_limit;
  logic [15:0] sequence_number;
  logic        restart;

  assign record_limit = cfg_frame_clusters == 8'd0 ? 8'd1 : cfg_frame_clusters;
  assign limit_hit    = frame_records >= record_limit || frame_bytes > BYTE_LIMIT;
  assign close_want   = close_request || direct_event;
  assign close_now    = frame_open
                     && ((decide_valid && (limit_hit || decide_mark || close_want))
                      || (!account_valid && !decide_valid && close_want));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_open      <= 1'b0;
      close_request   <= 1'b0;
      packer_close    <= 1'b0;
      fill_half       <= 1'b0;
      in_use          <= 2'b00;
      closed          <= 2'b00;
      pair_base       <= 1'b0;
      sequence_number <= 16'd0;
      restart         <= 1'b1;
    end else begin
      close_request <= frame_open && close_want && !close_now;
      packer_close  <= close_now;

      if (issue && !frame_open) begin
        frame_open        <= 1'b1;
        in_use[fill_half] <= 1'b1;
        pair_base         <= next_pair;
      end

      if (drain_done) begin
        in_use[~drain_half] <= 1'b0;
        closed[~drain_half] <= 1'b0;
      end

      if (close_now) begin
        frame_open        <= 1'b0;
        closed[fill_half] <= 1'b1;
        fill_half         <= ~fill_half;
        sequence_number   <= sequence_number + 16'd1;
        restart           <= 1'b0;
      end
    end
  end

  // CODER STATE CAPTURE
  // A coder still dividing when its frame closes owes the header its final
  // state. It delivers it at finish, and its next symbol then starts from the
  // initial state. A coder that owes an earlier frame was not used in this one.
  logic [3:0]  capture [2];
  logic [23:0] capture_value [2][4];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int coder = 0; coder < 4; coder++) begin
        capture[half][coder] = (close_now && int'(fill_half) == half
                                && !(coder_busy[coder] && !coder_finish[coder] && !coder_pending[coder]))
                            || (coder_finish[coder] && coder_pending[coder] && int'(coder_pending_half[coder]) == half);
        if (coder_pending[coder] && int'(coder_pending_half[coder]) != half) begin
          capture_value[half][coder] = STATE_LOW;
        end else if (coder_busy[coder]) begin
          capture_value[half][coder] = coder_next_state[coder];
        end else if (coder_fresh[coder]) begin
          capture_value[half][coder] = STATE_LOW;
        end else begin
          capture_value[half][coder] = coder_state[coder];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int coder = 0; coder < 4; coder++) begin
      if (!reset_n) begin
        coder_fresh[coder]   <= 1'b1;
        coder_pending[coder] <= 1'b0;
      end else if (close_now && coder_busy[coder] && !coder_finish[coder] && !coder_pending[coder]) begin
        coder_pending[coder]      <= 1'b1;
        coder_pending_half[coder] <= fill_half;
      end else if (close_now || (coder_finish[coder] && coder_pending[coder])) begin
        coder_fresh[coder]   <= 1'b1;
        coder_pending[coder] <= coder_pending[coder] && !coder_finish[coder];
      end else if (coder_finish[coder]) begin
        coder_fresh[coder]   <= 1'b0;
      end
    end
  end

  // HEADER REGISTERS
  logic [7:0]   header_records  [2];
  logic [7:0]   header_coded    [2];
  logic [10:0]  header_bytes    [2];
  logic [15:0]  header_sequence [2];
  logic         header_restart  [2];
  logic         header_set      [2];
  logic         header_base     [2];
  logic [23:0]  header_state    [2][4];
  logic [1:0]   header_ready;
  logic [255:0] header_word;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        fields_clk;
    logic [7:0]  records;
    logic [7:0]  coded;
    logic [10:0] bytes;
    logic [15:0] sequence_value;
    logic        restart_value;
    logic        set;
    logic        base;

    trc_clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (close_now && fill_half == half),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      records        <= frame_records;
      coded          <= frame_coded;
      bytes          <= frame_bytes;
      sequence_value <= sequence_number;
      restart_value  <= restart;
      set            <= active_set;
      base           <= pair_base;
    end

    assign header_records[half]  = records;
    assign header_coded[half]    = coded;
    assign header_bytes[half]    = bytes;
    assign header_sequence[half] = sequence_value;
    assign header_restart[half]  = restart_value;
    assign header_set[half]      = set;
    assign header_base[half]     = base;

    for (genvar coder = 0; coder < 4; coder++) begin : g_state
      logic        state_clk;
      logic [23:0] state;

      trc_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (capture[half][coder]),
        .scan_en   (scan_en),
        .gated_clk (state_clk)
      );

      always_ff @(posedge state_clk) begin
        state <= capture_value[half][coder];
      end

      assign header_state[half][coder] = state;
    end

    assign header_ready[half] = closed[half]
                             && !(|(coder_pending & (half != 0 ? coder_pending_half : ~coder_pending_half)));
  end

  // HEADER WORD
  // Logical coders 0 and 1 of a frame are the physical pair its first coded record used.
  logic [23:0] drain_state [4];

  always_comb begin
    for (int coder = 0; coder < 4; coder++) begin
      drain_state[coder] = header_state[drain_half][coder ^ {30'd0, header_base[drain_half], 1'b0}];
    end
  end

  assign header_word = {80'd0,
                        drain_state[3], drain_state[2], drain_state[1], drain_state[0],
                        header_sequence[drain_half],
                        13'd0, header_bytes[drain_half],
                        header_coded[drain_half],
                        header_records[drain_half],
                        6'd0, header_set[drain_half], header_restart[drain_half],
                        SYNC};

  // PACKER
  logic packer_idle;

  trc_packer u_packer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .group_valid  (group_valid),
    .group_data   (group_data),
    .group_count  (group_count),
    .close        (packer_close),
    .header_ready (header_ready),
    .header_word  (header_word),
    .drain_half   (drain_half),
    .drain_done   (drain_done),
    .idle         (packer_idle),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .frame_count  (frame_count)
  );

  // STATUS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      encoder_idle <= 1'b1;
    end else begin
      encoder_idle <= fifo_empty && !record_valid && !account_valid && !decide_valid
                   && !group_valid && !packer_close && coder_busy == 4'd0 && packer_idle;
    end
  end

endmodule
