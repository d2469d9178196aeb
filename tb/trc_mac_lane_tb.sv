`timescale 1ns/1ps

module trc_mac_lane_tb;

  localparam int LATENCY = 2;             // edges from the operand register to product
  localparam int RANDOM_COUNT = 4000;

  logic               clk = 1'b0;
  logic signed [19:0] op_a = '0;
  logic signed [19:0] op_b = '0;
  wire  signed [39:0] product;
  logic               scan_en = 1'b0;
  logic               scan_in = 1'b0;
  wire                scan_out;

  trc_mac_lane dut (
    .clk     (clk),
    .op_a    (op_a),
    .op_b    (op_b),
    .product (product),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  string test = "random";
  real   period_ns = 1.111;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.001;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // CHECKER
  // expected[k] is the product of the operands registered k edges ago
  logic signed [39:0] expected [0:LATENCY];
  int  filled = 0;
  int  checked = 0;

  always @(posedge clk) begin
    if (filled > LATENCY && product !== expected[LATENCY]) begin
      $display("BENCH FAIL %s: product %0d, expected %0d, after %0d checks", test, product, expected[LATENCY], checked);
      $finish;
    end
    if (filled > LATENCY)
      checked++;
    for (int k = LATENCY; k > 0; k--)
      expected[k] = expected[k - 1];
    expected[0] = 40'(op_a) * 40'(op_b);
    if (filled <= LATENCY)
      filled++;
  end

  // STIMULUS
  localparam logic signed [19:0] CORNERS [0:9] = '{
    20'sh80000, 20'sh7FFFF, 20'sh00000, 20'sh00001, 20'shFFFFF,
    20'sh003FF, 20'sh00400, 20'shFFC00, 20'sh40000, 20'shC0001
  };

  task automatic apply(input logic signed [19:0] a, input logic signed [19:0] b);
    @(negedge clk);
    op_a = a;
    op_b = b;
  endtask

  initial begin
    #1;
    case (test)
      "corners": begin
        for (int i = 0; i < 10; i++)
          for (int j = 0; j < 10; j++)
            apply(CORNERS[i], CORNERS[j]);
        // one operand from a corner, the other random
        for (int i = 0; i < 400; i++)
          apply(CORNERS[i % 10], 20'($urandom));
      end
      "random": begin
        for (int i = 0; i < RANDOM_COUNT; i++)
          apply(20'($urandom), 20'($urandom));
      end
      default: begin
        $display("BENCH FAIL %s: unknown test", test);
        $finish;
      end
    endcase
    repeat (LATENCY + 2) @(negedge clk);
    if (checked < 100) begin
      $display("BENCH FAIL %s: only %0d products checked", test, checked);
      $finish;
    end
    $display("%0d products checked", checked);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #(20_000.0 * period_ns + 1000.0);
    $display("BENCH FAIL %s: watchdog", test);
    $finish;
  end

endmodule
