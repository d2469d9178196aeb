`timescale 1ns/1ps

module reset_x_tb;

  // Minimum reset lengths from the specification's clocks and resets section
  localparam real CORE_RESET_NS = 60.0;
  localparam real APB_RESET_NS = 70.0;
  localparam real PCLK_NS = 10.0;
  localparam int RESET_STAGES = 3;  // flops in each reset synchronizer
  localparam real CORE_ALONE_AT_NS = 400.0;
  localparam real APB_ALONE_AT_NS = 800.0;
  localparam real END_NS = 1200.0;
  localparam int REPORT_LIMIT = 20;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cl_valid = 1'b0;
  wire          cl_ready;
  logic [127:0] cl_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b1;
  wire  [255:0] out_data;
  logic [287:0] pt_in = '0;
  wire  [287:0] pt_out;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  schorl_trc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cl_valid  (cl_valid),
    .cl_ready  (cl_ready),
    .cl_data   (cl_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .pt_in     (pt_in),
    .pt_out    (pt_out),
    .pclk      (pclk),
    .presetn   (presetn),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // clk runs at its function period unless +clk_ps= gives another, and pclk is offset so no edges meet.
  integer clk_ps = 1110;
  real clk_half_ns;

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    clk_half_ns = clk_ps / 2000.0;
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  // RESETS
  // Both resets are low from time zero with every flop and SRAM word unknown, then each is applied alone.
  initial begin
    #(CORE_RESET_NS) rst_n = 1'b1;
    #(CORE_ALONE_AT_NS - CORE_RESET_NS) rst_n = 1'b0;
    #(CORE_RESET_NS) rst_n = 1'b1;
  end

  initial begin
    #(APB_RESET_NS) presetn = 1'b1;
    #(APB_ALONE_AT_NS - APB_RESET_NS) presetn = 1'b0;
    #(APB_RESET_NS) presetn = 1'b1;
  end

  // EDGES SINCE EACH RESET FELL
  integer core_edges = 0;
  integer apb_edges = 0;
  logic core_armed = 1'b0;
  logic apb_armed = 1'b0;

  always @(negedge rst_n) core_edges = 0;
  always @(negedge presetn) apb_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) core_edges = core_edges + 1;
    if (core_edges >= RESET_STAGES + 1) core_armed = 1'b1;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_edges = apb_edges + 1;
    if (apb_edges >= RESET_STAGES + 1) apb_armed = 1'b1;
  end

  // CHECKS
  // From the edge after its synchronizer has filled, every control output is 0 or 1 at each falling edge of
  // its clock. From the edge that fills it on, the ready output of that domain is 0. scan_out is not
  // checked: with scan_en low it shows the last flop of each chain, which holds data, and the synthesized
  // netlist still ties it low because the chains are stitched after floorplan.
  integer samples = 0;
  integer violations = 0;

  task automatic violation(input string name, input logic value, input string rule);
    violations = violations + 1;
    if (violations <= REPORT_LIMIT)
      $display("reset_x_tb: %0t ps %s is %b, %s", $time, name, value, rule);
  endtask

  task automatic known(input string name, input logic value);
    samples = samples + 1;
    if (value !== 1'b0 && value !== 1'b1) violation(name, value, "expected 0 or 1");
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      known("cl_ready", cl_ready);
      known("out_valid", out_valid);
    end
    if (!rst_n && core_edges >= RESET_STAGES && cl_ready !== 1'b0) violation("cl_ready", cl_ready, "expected 0 in reset");
  end

  always @(negedge pclk) begin
    if (apb_armed) begin
      known("pready", pready);
      known("pslverr", pslverr);
    end
    if (!presetn && apb_edges >= RESET_STAGES && pready !== 1'b0) violation("pready", pready, "expected 0 in reset");
  end

  // FIRST RISE OF cl_ready AFTER EACH CORE RESET
  realtime released_at = 0;
  logic risen = 1'b0;

  always @(posedge rst_n) begin
    released_at = $realtime;
    risen = 1'b0;
  end

  always @(negedge clk) begin
    if (rst_n && !risen && cl_ready === 1'b1) begin
      risen = 1'b1;
      $display("reset_x_tb: cl_ready high %.1f ns after rst_n rose at %.1f ns", $realtime - released_at, released_at);
    end
  end

  initial begin
    #(END_NS);
    if (!core_armed || !apb_armed) begin
      $display("reset_x_tb: FAIL a reset never filled its synchronizer");
    end else if (violations > 0) begin
      $display("reset_x_tb: FAIL %0d of %0d samples", violations, samples);
    end else begin
      $display("reset_x_tb: PASS %0d samples, clk period %0d ps", samples, clk_ps);
    end
    $finish;
  end

endmodule
