// Track store of 512 448-bit words in seven columns of two SRAM banks, with its channel registers.
module trc_track_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_next_n,

  input  logic         read_enable,
  input  logic [8:0]   read_track,
  output logic [447:0] read_word,

  input  logic         write_enable,
  input  logic [8:0]   write_track,
  input  logic [447:0] write_word,

  input  logic         access_request,
  input  logic         access_write,
  input  logic [8:0]   access_track,
  input  logic [2:0]   access_column,
  input  logic [63:0]  access_write_data,
  output logic [63:0]  access_read_data,
  output logic         access_done,
  output logic         access_sram_write   // an SRAM takes the APB column write at the next edge
);

  localparam int COLUMNS = 7;
  localparam int BANKS = 2;

  logic [3:0] access_stage_q;

  // TRANSPORT BACK
  // An APB access enters where a filter write-back would, which is free while the filter is drained.
  logic [COLUMNS-1:0] back_columns_q;
  logic               back_write_q;
  logic [8:0]         back_track_q;
  logic [447:0]       back_word_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      back_columns_q <= '0;
    end else if (write_enable) begin
      back_columns_q <= '1;
    end else if (access_request) begin
      back_columns_q <= COLUMNS'(1) << access_column;
    end else begin
      back_columns_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (access_request) begin
      back_write_q <= access_write;
      back_track_q <= access_track;
      back_word_q  <= {COLUMNS{access_write_data}};
    end else begin
      back_write_q <= write_enable;
      back_track_q <= write_track;
      back_word_q  <= write_word;
    end
  end

  // COMMAND REGISTER
  logic       command_active_q;
  logic       command_write_q;
  logic [8:0] command_track_q;

  always_ff @(posedge clk) begin
    command_active_q <= |back_columns_q;
    command_write_q  <= back_write_q;
    command_track_q  <= back_track_q;
  end

  // SRAM ADDRESS
  // A filter read and a write-back never share a cycle, because the schedule's write edge is never a grid edge.
  logic [8:0]       ram_track;
  logic [BANKS-1:0] read_select;
  logic             read_bank_q;

  assign ram_track = command_active_q ? command_track_q : read_track;

  for (genvar b = 0; b < BANKS; b++) begin : g_read_select
    assign read_select[b] = read_enable & (read_track[8] == 1'(b));
  end

  always_ff @(posedge clk) begin
    read_bank_q <= ram_track[8];
  end

  // COLUMNS
  // An APB access is not started into an SRAM at the edge at which the core reset falls. Every APB write
  // then reaches its SRAM no later than that edge, where the register file can still acknowledge it.
  logic [63:0]        slice_word [COLUMNS];
  logic [COLUMNS-1:0] column_enabled;
  logic               column_start;

  assign column_start = reset_next_n || !access_stage_q[0];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic [BANKS-1:0] column_enable_q;
    logic [63:0]      column_write_q;
    logic [63:0]      column_read_q;
    logic [63:0]      bank_read_data [BANKS];

    // Write register in the channel
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        column_enable_q <= '0;
      end else begin
        column_enable_q[0] <= back_columns_q[c] & ~back_track_q[8] & column_start;
        column_enable_q[1] <= back_columns_q[c] & back_track_q[8] & column_start;
      end
    end

    assign column_enabled[c] = |column_enable_q;

    always_ff @(posedge clk) begin
      column_write_q <= back_word_q[64*c +: 64];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      trc_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (read_select[b] | column_enable_q[b]),
        .write      (command_write_q),
        .address    (ram_track[7:0]),
        .write_data (column_write_q),
        .read_data  (bank_read_data[b])
      );
    end

    // Slice register in the channel
    always_ff @(posedge clk) begin
      column_read_q <= read_bank_q ? bank_read_data[1] : bank_read_data[0];
    end

    assign slice_word[c] = column_read_q;
  end

  // TRANSPORT
  always_ff @(posedge clk) begin
    for (int c = 0; c < COLUMNS; c++) begin
      read_word[64*c +: 64] <= slice_word[c];
    end
  end

  // APB ACCESS
  // Both kinds take five cycles, and a read takes its column from the slice register.
  logic       access_read_q;
  logic [2:0] access_column_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_stage_q <= '0;
      access_done    <= 1'b0;
    end else begin
      access_stage_q <= {access_stage_q[2:0], access_request};
      access_done    <= access_stage_q[3];
    end
  end

  always_ff @(posedge clk) begin
    if (access_request) begin
      access_read_q   <= ~access_write;
      access_column_q <= access_column;
    end
  end

  always_ff @(posedge clk) begin
    if (access_stage_q[3] && access_read_q) begin
      access_read_data <= slice_word[access_column_q];
    end
  end

  assign access_sram_write = access_stage_q[1] && command_write_q && |column_enabled;

endmodule
