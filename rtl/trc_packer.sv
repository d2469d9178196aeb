// Byte packer, staging memory and output register of the rANS encoder.
module trc_packer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // BYTE GROUPS AND FRAME CLOSE
  input  logic         group_valid,
  input  logic [63:0]  group_data,
  input  logic [3:0]   group_count,
  input  logic         close,

  // HEADERS
  input  logic [1:0]   header_ready,
  input  logic [255:0] header_word,
  output logic         drain_half,
  output logic         drain_done,
  output logic         idle,

  // OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [31:0]  frame_count
);

  // FILL STATE
  logic [4:0]   offset;
  logic [4:0]   word_index;
  logic         fill_half;
  logic [255:0] current;
  logic [5:0]   word_total [2];
  logic [1:0]   half_full;

  // WRITE REGISTER
  logic         write_pending;
  logic [5:0]   write_address;
  logic [255:0] write_word;

  // DRAIN STATE
  logic         header_sent;
  logic [5:0]   read_index;
  logic         read_pending;
  logic         read_last;
  logic         out_last;
  logic         read_go;
  logic         header_go;
  logic         pop;
  logic [255:0] read_data;

  // BYTE MERGE
  // Group bytes above group_count are zero, so the current word is zero at and
  // above the offset, a group merges by an OR, and a closed frame's last word
  // is already padded. The current word is neither reset nor cleared at a
  // close, so it is masked at offset 0, where it holds nothing.
  logic [63:0]  group_bytes;
  logic [319:0] shifted;
  logic [319:0] merged;
  logic [5:0]   filled;
  logic         word_complete;

  assign group_bytes   = group_valid ? group_data : 64'd0;
  assign shifted       = {256'd0, group_bytes} << {offset, 3'b000};
  assign merged        = {64'd0, offset == 5'd0 ? 256'd0 : current} | shifted;
  assign filled        = {1'b0, offset} + {2'b00, group_count};
  assign word_complete = group_valid && filled[5];

  // FILL CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset        <= 5'd0;
      word_index    <= 5'd0;
      fill_half     <= 1'b0;
      write_pending <= 1'b0;
    end else if (close) begin
      offset        <= 5'd0;
      word_index    <= 5'd0;
      fill_half     <= ~fill_half;
      write_pending <= offset != 5'd0;
    end else begin
      write_pending <= word_complete;
      if (group_valid) begin
        offset <= filled[4:0];
      end
      if (word_complete) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close || word_complete) begin
      write_address <= {fill_half, word_index};
    end
    if (close) begin
      word_total[fill_half] <= {1'b0, word_index} + {5'd0, offset != 5'd0};
    end
  end

  // CURRENT WORD AND WRITE REGISTER
  logic current_clk;
  logic write_clk;

  trc_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (group_valid),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (filled[5]) begin
      current <= {192'd0, merged[319:256]};
    end else begin
      current <= merged[255:0];
    end
  end

  trc_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (close || word_complete),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_word <= merged[255:0];
  end

  // STAGING MEMORY
  // A fill write takes the port first, because the write register holds only one word.
  trc_sram_64x256 u_staging (
    .clk        (clk),
    .enable     (write_pending || read_go),
    .write      (write_pending),
    .address    (write_pending ? write_address : {drain_half, read_index[4:0]}),
    .write_data (write_word),
    .read_data  (read_data)
  );

  // DRAIN CONTROL
  // A read starts only into an empty output register, so the data find room
  // in the cycle after the read, when the macro presents them.
  assign pop       = out_valid && out_ready;
  assign header_go = half_full[drain_half] && header_ready[drain_half] && !header_sent && !out_valid;
  assign read_go   = header_sent && read_index != word_total[drain_half] && !out_valid && !read_pending && !write_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_full       <= 2'b00;
      drain_half   <= 1'b0;
      header_sent  <= 1'b0;
      read_index   <= 6'd0;
      read_pending <= 1'b0;
      read_last    <= 1'b0;
      out_valid    <= 1'b0;
      out_last     <= 1'b0;
      drain_done   <= 1'b0;
      frame_count  <= 32'd0;
    end else begin
      if (close) begin
        half_full[fill_half] <= 1'b1;
      end

      read_pending <= read_go;
      if (read_go) begin
        read_index <= read_index + 6'd1;
        read_last  <= read_index + 6'd1 == word_total[drain_half];
      end

      if (header_go) begin
        header_sent <= 1'b1;
        out_valid   <= 1'b1;
        out_last    <= 1'b0;
      end else if (read_pending) begin
        out_valid   <= 1'b1;
        out_last    <= read_last;
      end else if (pop) begin
        out_valid   <= 1'b0;
      end

      drain_done <= pop && out_last;
      if (pop && out_last) begin
        half_full[drain_half] <= 1'b0;
        drain_half         <= ~drain_half;
        header_sent        <= 1'b0;
        read_index         <= 6'd0;
        frame_count        <= frame_count + 32'd1;
      end
    end
  end

  // OUTPUT REGISTER
  logic out_clk;

  trc_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (header_go || read_pending),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (read_pending) begin
      out_data <= read_data;
    end else begin
      out_data <= header_word;
    end
  end

  assign idle = !write_pending && half_full == 2'b00 && !read_pending && !out_valid;

endmodule
