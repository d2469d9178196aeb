// Working-set rows of one value: loaded at one edge of the cluster, moved one row per grid edge.
module trc_row_store
  import trc_schedule_pkg::*;
#(
  parameter int WIDTH     = 1,
  parameter int ROWS      = 1,
  parameter int LOAD_EDGE = 0
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [II-1:0]         phase_next,   // one-hot phase of the next cycle
  input  logic [WIDTH-1:0]      load_data,
  output logic [WIDTH-1:0]      row_q [ROWS]
);

  localparam int LOAD_ROW = LOAD_EDGE / II;

  // A register in row r at phase f loads at cluster edge r*II+f+1, or at r*II from row r-1.
  localparam int LOAD_PHASE = (LOAD_EDGE % II == 0) ? II - 1 : LOAD_EDGE % II - 1;

  if (LOAD_ROW >= ROWS || (LOAD_EDGE % II == 0 && LOAD_ROW == 0)) begin : g_load_row
    $error("the load edge must fall inside the stored rows");
  end

  // ENABLE COPIES
  // Each store keeps its own copies of the two phases it needs, so no phase flop drives far.
  logic load_enable_q;
  logic shift_enable_q;

  (* keep *) always_ff @(posedge clk) begin
    load_enable_q <= reset_n & phase_next[LOAD_PHASE];
  end

  if (ROWS > LOAD_ROW + 1) begin : g_shift_enable
    (* keep *) always_ff @(posedge clk) begin
      shift_enable_q <= reset_n & phase_next[II-1];
    end
  end else begin : g_no_shift
    assign shift_enable_q = 1'b0;
  end

  // ROWS
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (r < LOAD_ROW) begin : g_empty
      assign row_q[r] = '0;
    end else begin : g_stored
      logic             gated_clk;
      logic [WIDTH-1:0] value_q;

      trc_clock_gate u_gate (
        .clk       (clk),
        .enable    ((r == LOAD_ROW) ? load_enable_q : shift_enable_q),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      if (r == LOAD_ROW) begin : g_load
        always_ff @(posedge gated_clk) begin
          value_q <= load_data;
        end
      end else begin : g_shift
        always_ff @(posedge gated_clk) begin
          value_q <= row_q[r-1];
        end
      end

      assign row_q[r] = value_q;
    end
  end

endmodule
