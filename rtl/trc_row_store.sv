// Working-set rows of one value: loaded at one edge of the cluster, moved one row per grid edge.
module trc_row_store
  import trc_schedule_pkg::*;
#(
  parameter int WIDTH     = 1,
  parameter int ROWS      = 1,
  parameter int LOAD_EDGE = 0
) (
  input  logic                  clk,
  input  logic [PHASE_BITS-1:0] phase,
  input  logic [WIDTH-1:0]      load_data,
  output logic [WIDTH-1:0]      row_q [ROWS]
);

  localparam int LOAD_ROW = LOAD_EDGE / II;

  // A register in row r at phase f loads at cluster edge r*II+f+1, or at r*II from row r-1.
  localparam int LOAD_PHASE = (LOAD_EDGE % II == 0) ? II - 1 : LOAD_EDGE % II - 1;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    if (r < LOAD_ROW) begin : g_empty
      assign row_q[r] = '0;
    end else if (r == LOAD_ROW) begin : g_load
      logic [WIDTH-1:0] value_q;

      always_ff @(posedge clk) begin
        if (phase == PHASE_BITS'(LOAD_PHASE)) begin
          value_q <= load_data;
        end
      end

      assign row_q[r] = value_q;
    end else begin : g_shift
      logic [WIDTH-1:0] value_q;

      always_ff @(posedge clk) begin
        if (phase == PHASE_BITS'(II - 1)) begin
          value_q <= row_q[r-1];
        end
      end

      assign row_q[r] = value_q;
    end
  end

endmodule
