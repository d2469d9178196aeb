`timescale 1ns/1ps

module schorl_trc_tb;

  localparam int II = 8;                  // issue grid at 8 lanes
  localparam int TRACK_SPACING = 40;      // loop plus one
  localparam int CORE_ACCESS_CYCLES = 5;  // pclk cycles of a core register access, setup included
  localparam int MEMORY_ACCESS_CYCLES = 6; // TS_CMD write
  localparam int LOCAL_ACCESS_CYCLES = 2; // ID, and errors found in pclk
  localparam real RESET_NS = 40.0;        // shortest reset of either domain
  localparam real CORE_RESET_MIN_NS = 60.0; // the specification's minimum low time of rst_n
  localparam real APB_RESET_MIN_NS = 70.0;  // and of presetn
  localparam int RESET_STAGES = 3;        // flops in each reset synchronizer
  localparam real PCLK_NS = 10.0;
  localparam int APB_TIMEOUT = 64;        // pclk cycles
  localparam int DRAIN_POLLS = 200;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] FRAME = 12'h00C;
  localparam logic [11:0] FILTER = 12'h010;
  localparam logic [11:0] INIT_P22 = 12'h014;
  localparam logic [11:0] INIT_P33 = 12'h018;
  localparam logic [11:0] INIT_P44 = 12'h01C;
  localparam logic [11:0] TS_ADDR = 12'h020;
  localparam logic [11:0] TS_WDATA_LO = 12'h024;
  localparam logic [11:0] TS_WDATA_HI = 12'h028;
  localparam logic [11:0] TS_CMD = 12'h02C;
  localparam logic [11:0] TS_RDATA_LO = 12'h030;
  localparam logic [11:0] TS_RDATA_HI = 12'h034;
  localparam logic [11:0] CLUSTERS = 12'h038;
  localparam logic [11:0] FRAMES = 12'h03C;
  localparam logic [11:0] TABLE_Y = 12'h800;
  localparam logic [11:0] TABLE_Z = 12'hC00;
  localparam logic [31:0] ID_VALUE = 32'h7C35_0001;

  localparam int ST_DRAINED = 0;
  localparam int ST_SWAP = 1;
  localparam int ST_ACTIVE = 2;
  localparam int ST_OPEN = 3;
  localparam int ST_IDLE = 4;
  localparam int ST_HOLD = 5;

  // bench control bits of a cluster entry, written by scripts/make_cases.py
  localparam int C_FLUSH = 58;
  localparam int C_SWAP_OPEN = 59;
  localparam int C_SWAP_CLOSED = 60;
  localparam int C_IDLE = 61;
  localparam int C_PAIR = 62;
  localparam int C_POKE = 63;

  localparam logic [31:0] NO_TABLE = 32'hFFFF_FFFF;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cl_valid = 1'b0;
  wire          cl_ready;
  logic [127:0] cl_data = '0;
  wire          out_valid;
  logic         out_ready = 1'b0;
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
    .clk      (clk),
    .rst_n    (rst_n),
    .cl_valid (cl_valid),
    .cl_ready (cl_ready),
    .cl_data  (cl_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .pt_in    (pt_in),
    .pt_out   (pt_out),
    .pclk     (pclk),
    .presetn  (presetn),
    .psel     (psel),
    .penable  (penable),
    .pwrite   (pwrite),
    .paddr    (paddr),
    .pwdata   (pwdata),
    .prdata   (prdata),
    .pready   (pready),
    .pslverr  (pslverr),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // RUN SETTINGS
  string test = "workload";
  real   period_ns = 1.111;
  longint period_ps = 1111;
  longint clk_low_ps = 556;
  longint clk_high_ps = 555;
  localparam longint PCLK_OFFSET_PS = 2300;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = longint'(period_ns * 1000.0 + 0.5);
    clk_high_ps = period_ps / 2;
    clk_low_ps = period_ps - clk_high_ps;
  end

  // CLOCKS
  // Long APB sequences with the core held and drained run clk at 100 MHz, as in scan shift, to
  // keep the runs short.  Traffic and every figure use the period given by +period_ns.
  bit     clk_slow = 1'b0;
  longint clk_rise_ps = 0;
  longint clk_next_rise_ps = 0;

  initial begin
    #0.001;
    forever begin
      clk_next_rise_ps = longint'($realtime * 1000.0 + 0.5) + (clk_slow ? 5000 : clk_low_ps);
      #(real'(clk_slow ? 5000 : clk_low_ps) / 1000.0) clk = 1'b1;
      clk_rise_ps = longint'($realtime * 1000.0 + 0.5);
      clk_next_rise_ps = clk_rise_ps + (clk_slow ? 10000 : period_ps);
      #(real'(clk_slow ? 5000 : clk_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  task automatic slow_clock(input bit slow);
    if (period_ps < 10000)
      clk_slow = slow;
    repeat (2) @(negedge pclk);
  endtask

  initial begin
    #(real'(PCLK_OFFSET_PS) / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      #(PCLK_NS / 2.0);
    end
  end

  // FAILURE
  longint cycle = 0;
  longint pcycle = 0;

  string phase = "start";

  function automatic void fail(string why);
    $display("BENCH FAIL %s: %s, while %s (clk cycle %0d, %0t)", test, why, phase, cycle, $realtime);
    $finish;
  endfunction

  // EXPECTED DATA
  logic [63:0]  clusters [0:2047];
  logic [63:0]  records [0:2047];
  logic [255:0] words [0:1023];
  logic [511:0] store [0:511];
  logic [511:0] pokes [0:15];
  logic [31:0]  setup [0:15];
  logic [63:0]  prefix_clusters [0:2047];
  logic [255:0] prefix_words [0:1023];
  logic [63:0]  prefix_records [0:2047];
  logic [31:0]  table_file [0:1][0:1][0:256];
  logic [31:0]  table_read [0:256];

  task automatic load_case(string name);
    $readmemh({"tests/cases/", name, "_clusters.hex"}, clusters);
    $readmemh({"tests/cases/", name, "_records.hex"}, records);
    $readmemh({"tests/cases/", name, "_words.hex"}, words);
    $readmemh({"tests/cases/", name, "_store.hex"}, store);
    $readmemh({"tests/cases/", name, "_pokes.hex"}, pokes);
    $readmemh({"tests/cases/", name, "_config.hex"}, setup);
    if ($isunknown(clusters[0]) || $isunknown(words[0]) || $isunknown(setup[8]))
      fail({"missing or unreadable case files for ", name});
    if (setup[8] != words[0][31:0])
      fail({"word count of case ", name, " disagrees with its words file"});
  endtask

  task automatic load_prefix(string name);
    $readmemh({"tests/cases/", name, "_clusters.hex"}, prefix_clusters);
    $readmemh({"tests/cases/", name, "_words.hex"}, prefix_words);
    $readmemh({"tests/cases/", name, "_records.hex"}, prefix_records);
    if ($isunknown(prefix_clusters[0]) || $isunknown(prefix_words[0]))
      fail({"missing or unreadable case files for ", name});
  endtask

  task automatic load_tables();
    string names [0:3];
    names = '{"peaked_y", "peaked_z", "sparse_y", "sparse_z"};
    for (int index = 0; index < 4; index++) begin
      table_read[0] = '0;
      $readmemh({"tests/cases/table_", names[index], ".hex"}, table_read);
      if (table_read[0] != 256)
        fail("missing or unreadable table files");
      for (int entry = 0; entry <= 256; entry++)
        table_file[index / 2][index % 2][entry] = table_read[entry];
    end
  endtask

  // BENCH STATE
  bit     armed = 1'b0;
  bit     accepts_barred = 1'b1;
  int     compare_mode = 0;               // 0 collect, 1 against words, 2 against prefix_words
  int     epoch = 0;
  int     epoch_accepts = 0;
  longint accept_count = 0;
  longint grid_ref = -1;
  longint last_accept [0:511];
  int     last_epoch [0:511];
  longint offer_id = 0;
  longint seen_offer_id = 0;
  longint offer_edge = 0;
  longint accepted_offer_id = 0;
  bit     ready_prev = 1'b0;
  bit     latency_check = 1'b0;
  int     latency_max = 0;
  int     loop_max = -1;
  bit     hold_known = 1'b0;
  longint held_cycles = 0;                 // cycles with hold or reset known to bar accepts
  longint held_at_accept [0:511];
  real    accept_time [0:4095];

  logic [255:0] got_words [$];
  logic [255:0] out_prev = '0;
  bit     out_stalled = 1'b0;

  bit     core_in_reset = 1'b0;
  longint core_fall_edge = 0;
  longint core_rise_edge = -100;
  int     core_resets = 0;

  logic [287:0] pt_history [0:1];
  int     pt_samples = 0;
  bit     pt_marker_armed = 1'b0;
  logic [287:0] pt_marker = '0;
  longint pt_marker_edge = 0;
  int     pt_delay = -1;

  initial begin
    for (int t = 0; t < 512; t++) begin
      last_accept[t] = 0;
      last_epoch[t] = -1;
    end
    pt_history[0] = '0;
    pt_history[1] = '0;
  end

  function automatic void new_epoch();
    epoch++;
    epoch_accepts = 0;
    grid_ref = -1;
  endfunction

  // CLK MONITOR
  // Everything is sampled at the rising edge and driven at the falling edge, so the
  // monitor sees the values that the block registers.
  function automatic void watch_core_reset();
    if (!rst_n && !core_in_reset) begin
      core_in_reset = 1'b1;
      core_fall_edge = cycle;
      core_resets++;
    end else if (rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      core_rise_edge = cycle;
    end
    if (core_in_reset && cycle == core_fall_edge + RESET_STAGES) begin
      accepts_barred = 1'b1;
      hold_known = 1'b1;
      new_epoch();
    end
  endfunction

  function automatic bit core_quiet_window();
    return (core_in_reset && cycle >= core_fall_edge + RESET_STAGES + 1) ||
           (!core_in_reset && cycle <= core_rise_edge + RESET_STAGES - 1);
  endfunction

  function automatic void watch_cluster_port();
    logic [8:0] track;
    longint earliest;
    longint bound;
    if (cl_valid && offer_id != seen_offer_id) begin
      seen_offer_id = offer_id;
      offer_edge = cycle;
    end
    if (cl_ready) begin
      if (ready_prev)
        fail("cl_ready high in two successive cycles");
      if (grid_ref >= 0 && (cycle - grid_ref) % II != 0)
        fail($sformatf("cl_ready high for edge %0d, off the issue grid that started at edge %0d", cycle, grid_ref));
    end
    ready_prev = cl_ready;
    if (hold_known)
      held_cycles++;
    if (!(cl_valid && cl_ready))
      return;

    track = cl_data[8:0];
    if (offer_id == accepted_offer_id)
      fail("bench kept offering a cluster after its transfer");
    accepted_offer_id = offer_id;
    if (accepts_barred)
      fail($sformatf("cluster of track %0d accepted while reset or hold should keep cl_ready low", track));
    if (offer_edge >= cycle)
      fail("cluster accepted at the first edge of its offer, before the block could register it");
    if (last_epoch[track] == epoch && cycle - last_accept[track] < TRACK_SPACING)
      fail($sformatf("track %0d accepted %0d cycles after its previous cluster", track, cycle - last_accept[track]));
    if (grid_ref >= 0 && (cycle - grid_ref) % II != 0)
      fail("accept off the issue grid");

    // back-to-back clusters of one track give the loop, unless a hold or reset barred accepts in between
    if (last_epoch[track] == epoch && offer_edge <= last_accept[track] + 2 && held_at_accept[track] == held_cycles) begin
      if (int'(cycle - last_accept[track] - 1) > loop_max)
        loop_max = int'(cycle - last_accept[track] - 1);
    end

    // the accept must come at the first grid edge that the rules allow
    if (latency_check && grid_ref >= 0 && !hold_known) begin
      earliest = offer_edge + 2;
      if (last_epoch[track] == epoch && last_accept[track] + TRACK_SPACING > earliest)
        earliest = last_accept[track] + TRACK_SPACING;
      bound = grid_ref + ((earliest - grid_ref + II - 1) / II) * II;
      if (cycle > bound)
        fail($sformatf("track %0d offered at edge %0d accepted at %0d, later than grid edge %0d", track, offer_edge, cycle, bound));
      if (int'(cycle - offer_edge) > latency_max)
        latency_max = int'(cycle - offer_edge);
    end

    if (grid_ref < 0)
      grid_ref = cycle;
    last_accept[track] = cycle;
    held_at_accept[track] = held_cycles;
    last_epoch[track] = epoch;
    if (epoch_accepts < 4096)
      accept_time[epoch_accepts] = $realtime;
    epoch_accepts++;
    accept_count++;
  endfunction

  function automatic void watch_output_port();
    int index;
    if (armed && out_stalled && !core_in_reset && cycle > core_rise_edge + RESET_STAGES) begin
      if (!out_valid)
        fail("out_valid withdrawn before the word was taken");
      if (out_data != out_prev)
        fail("out_data changed while out_ready was low");
    end
    out_stalled = out_valid && !out_ready;
    out_prev = out_data;
    if (!(out_valid && out_ready) || !armed)
      return;

    if (core_quiet_window())
      fail("output word moved while the core is in reset");
    index = got_words.size();
    got_words.push_back(out_data);
    if (compare_mode == 1) begin
      if (index >= int'(words[0]))
        fail($sformatf("output word %0d beyond the %0d expected", index, words[0]));
      if (out_data !== words[index + 1])
        fail($sformatf("output word %0d is %064x, expected %064x", index, out_data, words[index + 1]));
    end else if (compare_mode == 2) begin
      if (index >= int'(prefix_words[0]))
        fail($sformatf("output word %0d beyond the %0d expected before the reset", index, prefix_words[0]));
      if (out_data !== prefix_words[index + 1])
        fail($sformatf("output word %0d before the reset is %064x, expected %064x", index, out_data, prefix_words[index + 1]));
    end
  endfunction

  function automatic void watch_passthrough();
    if (pt_samples >= 2 && pt_out !== pt_history[1])
      fail($sformatf("pt_out differs from pt_in two edges earlier (%072x, expected %072x)", pt_out, pt_history[1]));
    if (pt_marker_armed && pt_out === pt_marker) begin
      pt_delay = int'(cycle - pt_marker_edge);
      pt_marker_armed = 1'b0;
    end
    if (pt_in === pt_marker && !pt_marker_armed && pt_delay < 0 && pt_marker != '0) begin
      pt_marker_armed = 1'b1;
      pt_marker_edge = cycle;
    end
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    if (pt_samples < 2)
      pt_samples++;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    watch_core_reset();
    if (armed)
      watch_cluster_port();
    watch_output_port();
    watch_passthrough();
  end

  // PCLK MONITOR
  longint apb_done_count = 0;
  logic [31:0] apb_rdata = '0;
  bit     apb_err = 1'b0;
  bit     apb_in_reset = 1'b0;
  longint apb_fall_edge = 0;
  longint apb_rise_edge = -100;
  logic   core_seen_1 = 1'b0;
  logic   core_seen_2 = 1'b0;
  longint core_seen_low_edge = -100;
  longint core_seen_active_edge = -100;  // last edge at which the active APB logic saw the core reset
  longint apb_setup_edge = 0;
  bit     apb_in_transfer = 1'b0;
  int     apb_cycles = 0;
  bit     apb_reset_near = 1'b0;

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    if (!presetn && !apb_in_reset) begin
      apb_in_reset = 1'b1;
      apb_fall_edge = pcycle;
    end else if (presetn && apb_in_reset) begin
      apb_in_reset = 1'b0;
      apb_rise_edge = pcycle;
    end

    // the core reset as the APB side sees it, through two pclk flops
    if (!core_seen_2)
      core_seen_low_edge = pcycle;
    if (!core_seen_2 && !apb_in_reset && pcycle > apb_rise_edge + RESET_STAGES - 1)
      core_seen_active_edge = pcycle;
    core_seen_2 = core_seen_1;
    core_seen_1 = rst_n;

    if (psel && !penable) begin
      apb_setup_edge = pcycle;
      apb_in_transfer = 1'b1;
    end
    if (psel && penable && pready && armed) begin
      if ((apb_in_reset && pcycle >= apb_fall_edge + RESET_STAGES) ||
          (!apb_in_reset && pcycle <= apb_rise_edge + RESET_STAGES - 1))
        fail("APB transfer completed while the APB logic is in reset");
      if (pslverr && !pwrite && prdata != '0)
        fail($sformatf("prdata 0x%08x with pslverr", prdata));
      // A core reset met during the access must end it with an error.  A core reset that ends
      // while the APB logic is itself in reset is not seen by that logic, so an access that
      // starts then is the first access after the APB reset and is served normally.
      if (core_seen_active_edge >= apb_setup_edge && core_seen_active_edge <= pcycle - 3 && !pslverr && paddr[11:2] != 0)
        fail($sformatf("APB access to 0x%03x met a core reset but ended without pslverr", paddr));
      apb_rdata = prdata;
      apb_err = pslverr;
      apb_cycles = int'(pcycle - apb_setup_edge) + 1;
      apb_reset_near = core_seen_low_edge >= apb_setup_edge - 4 || apb_rise_edge >= apb_setup_edge - 4 || !rst_n;
      apb_done_count++;
      apb_in_transfer = 1'b0;
    end
  end

  // APB MASTER
  // One process drives the bus.  Tasks post a request to it and wait for the answer, which
  // keeps the transfer in one place and lets several threads share the bus.
  bit          apb_abort = 1'b0;
  real         presetn_rise_time = 0.0;
  longint      apb_posted = 0;
  longint      apb_served = 0;
  bit          request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic [31:0] answer_rdata = '0;
  bit          answer_err = 1'b0;
  bit          answer_aborted = 1'b0;
  bit          apb_at_once = 1'b0;

  initial begin
    longint done_before;
    int waited;
    real setup_time;
    forever begin
      wait (apb_posted != apb_served);
      answer_aborted = 1'b0;
      // A request marked at once that is posted while pclk is low takes the next rising edge as
      // its setup edge, so an access can start in the first pclk cycle after a reset.
      if (!(apb_at_once && !pclk))
        @(negedge pclk);
      apb_at_once = 1'b0;
      done_before = apb_done_count;
      psel = 1'b1;
      setup_time = $realtime;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_addr;
      pwdata = request_wdata;
      @(negedge pclk);
      penable = 1'b1;
      waited = 0;
      while (apb_done_count == done_before) begin
        @(negedge pclk);
        // only a transfer that an APB reset met is abandoned
        if (apb_abort && (!presetn || setup_time < presetn_rise_time)) begin
          answer_aborted = 1'b1;
          break;
        end
        waited++;
        if (waited > APB_TIMEOUT)
          fail($sformatf("APB %s of 0x%03x did not end in %0d pclk cycles", request_write ? "write" : "read", request_addr, APB_TIMEOUT));
      end
      psel = 1'b0;
      penable = 1'b0;
      answer_rdata = apb_rdata;
      answer_err = apb_err;
      // the access lengths that the interface gives hold with clk at its functional rate
      if (!answer_aborted && !apb_reset_near && !clk_slow && period_ps <= 1200)
        check_access_length(request_addr, request_write, apb_err, apb_cycles);
      apb_served = apb_posted;
    end
  end

  function automatic bit defined_address(logic [11:0] addr);
    return addr[11] || addr[10:2] < 9'd16;
  endfunction

  function automatic void check_access_length(logic [11:0] addr, bit write, bit err, int cycles);
    int expected;
    if ((addr[11:2] == 0 || !defined_address(addr)) && cycles != LOCAL_ACCESS_CYCLES)
      fail($sformatf("access to 0x%03x took %0d pclk cycles, expected %0d", addr, cycles, LOCAL_ACCESS_CYCLES));
    expected = write && addr == TS_CMD ? MEMORY_ACCESS_CYCLES : CORE_ACCESS_CYCLES;
    if (addr[11:2] != 0 && defined_address(addr) && !err && cycles != expected)
      fail($sformatf("access to 0x%03x took %0d pclk cycles, expected %0d", addr, cycles, expected));
  endfunction

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output bit aborted);
    longint ticket;
    wait (apb_posted == apb_served);
    request_write = write;
    request_addr = addr;
    request_wdata = wdata;
    apb_posted++;
    ticket = apb_posted;
    wait (apb_served == ticket);
    rdata = answer_rdata;
    err = answer_err;
    aborted = answer_aborted;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    string how;
    apb_xfer(1'b1, addr, data, rdata, err, aborted);
    how = err ? "with pslverr" : "without the expected pslverr";
    if (err != expect_error)
      fail($sformatf("APB write of 0x%08x to 0x%03x ended %s", data, addr, how));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    bit err;
    bit aborted;
    string how;
    apb_xfer(1'b0, addr, 32'h0, data, err, aborted);
    how = err ? "with pslverr" : "without the expected pslverr";
    if (err != expect_error)
      fail($sformatf("APB read of 0x%03x ended %s", addr, how));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: 0x%03x reads 0x%08x, expected 0x%08x", what, addr, data, value));
  endtask

  // STATUS POLLING
  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < DRAIN_POLLS; poll++) begin
      apb_read(STATUS, status);
      if (status[bit_index] == value)
        return;
    end
    fail({"timed out waiting for ", what});
  endtask

  task automatic hold_and_drain();
    phase = "holding and draining";
    apb_write(CTRL, 32'h1);
    repeat (2) @(negedge clk);
    accepts_barred = 1'b1;
    hold_known = 1'b1;
    wait_status(ST_DRAINED, 1'b1, "drained");
    wait_status(ST_IDLE, 1'b1, "encoder idle");
  endtask

  task automatic flush_frame();
    logic [31:0] ctrl;
    apb_write(CTRL, 32'h5);
    apb_read(CTRL, ctrl);
    if (ctrl[2] !== 1'b0)
      fail("CTRL flush bit does not read 0");
    wait_status(ST_OPEN, 1'b0, "the frame to close after a flush");
    wait_status(ST_IDLE, 1'b1, "encoder idle after a flush");
  endtask

  task automatic release_hold();
    accepts_barred = 1'b0;
    hold_known = 1'b0;
    apb_write(CTRL, 32'h0);
  endtask

  // TABLES
  // tab mirrors the table SRAMs as the bench wrote them; slot maps decode the stream
  logic [31:0] tab [0:1][0:1][0:255];
  logic [7:0]  slot_symbol [0:1][0:1][0:4095];
  bit          tab_valid [0:1];
  int          active_set = 0;

  initial begin
    tab_valid[0] = 1'b0;
    tab_valid[1] = 1'b0;
  end

  task automatic write_table(input int table_id);
    int shadow;
    shadow = 1 - active_set;
    for (int entry = 0; entry < 256; entry++) begin
      apb_write(TABLE_Y + 12'(4 * entry), table_file[table_id][0][entry + 1]);
      apb_write(TABLE_Z + 12'(4 * entry), table_file[table_id][1][entry + 1]);
    end
    for (int c = 0; c < 2; c++) begin
      for (int entry = 0; entry < 256; entry++) begin
        tab[shadow][c][entry] = table_file[table_id][c][entry + 1];
        for (int slot = int'(tab[shadow][c][entry][27:16]); slot < int'(tab[shadow][c][entry][27:16]) + int'(tab[shadow][c][entry][12:0]); slot++)
          slot_symbol[shadow][c][slot] = 8'(entry);
      end
    end
    tab_valid[shadow] = 1'b1;
  endtask

  task automatic swap_now();
    logic [31:0] status;
    apb_write(CTRL, 32'h3);
    apb_read(STATUS, status);
    if (status[ST_SWAP] !== 1'b0)
      fail("a swap while held and drained with no open frame is still pending at the next access");
    active_set = 1 - active_set;
    if (status[ST_ACTIVE] !== active_set[0])
      fail($sformatf("active table set %0d after a swap, expected %0d", status[ST_ACTIVE], active_set));
  endtask

  // CONFIGURATION AFTER A CORE RESET
  task automatic check_reset_values();
    logic [31:0] status;
    apb_expect(ID, ID_VALUE, "first access after reset");
    apb_expect(CTRL, 32'h1, "hold set by the core reset");
    apb_expect(FRAME, 32'h20, "FRAME reset value");
    apb_expect(FILTER, 32'h44, "FILTER reset value");
    apb_expect(INIT_P22, 32'h1000, "INIT_P22 reset value");
    apb_expect(INIT_P33, 32'h1000, "INIT_P33 reset value");
    apb_expect(INIT_P44, 32'h1000, "INIT_P44 reset value");
    apb_expect(CLUSTERS, 32'h0, "CLUSTERS after reset");
    apb_expect(FRAMES, 32'h0, "FRAMES after reset");
    apb_read(STATUS, status);
    if (status[ST_SWAP] || status[ST_ACTIVE] || status[ST_OPEN] || !status[ST_IDLE] || status[31:6] != 0)
      fail($sformatf("STATUS 0x%08x after reset", status));
    if (!status[ST_HOLD] || !status[ST_DRAINED])
      fail($sformatf("STATUS 0x%08x after reset does not show hold and drained", status));
  endtask

  task automatic configure(input bit tables);
    active_set = 0;
    check_reset_values();
    apb_write(FILTER, setup[1]);
    apb_write(INIT_P22, setup[2]);
    apb_write(INIT_P33, setup[3]);
    apb_write(INIT_P44, setup[4]);
    apb_write(FRAME, setup[5]);
    slow_clock(1'b1);
    if (tables)
      write_table(int'(setup[6]));
    swap_now();
    if (tables && setup[7] != NO_TABLE)
      write_table(int'(setup[7]));
    slow_clock(1'b0);
  endtask

  // RESETS
  function automatic bit near_edge(longint now_ps);
    longint pclk_phase;
    pclk_phase = (now_ps - PCLK_OFFSET_PS) % 10000;
    return now_ps - clk_rise_ps < 30 || clk_next_rise_ps - now_ps < 30 || pclk_phase < 30 || pclk_phase > 9970;
  endfunction

  // A reset edge on a clock edge would make the bench's view of the reset differ from the block's.
  task automatic off_edges();
    while (near_edge(longint'($realtime * 1000.0)))
      #0.037;
  endtask

  task automatic pulse_reset(input bit core, input bit apb, input real width_ns, input bit abandon = 1'b1);
    off_edges();
    if (core)
      rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      if (abandon)
        apb_abort = 1'b1;
    end
    #(width_ns);
    off_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    if (apb)
      presetn_rise_time = $realtime;
    if (apb) begin
      @(negedge pclk);
      apb_abort = 1'b1;
      @(negedge pclk);
      @(negedge pclk);
      apb_abort = 1'b0;
    end
  endtask

  function automatic bit clear_of_edges(longint at_ps);
    longint clk_period;
    longint clk_phase;
    longint pclk_phase;
    clk_period = clk_slow ? 10000 : period_ps;
    clk_phase = ((at_ps - clk_next_rise_ps) % clk_period + clk_period) % clk_period;
    pclk_phase = (at_ps - PCLK_OFFSET_PS) % 10000;
    return clk_phase >= 30 && clk_phase <= clk_period - 30 && pclk_phase >= 30 && pclk_phase <= 9970;
  endfunction

  // Resets at exactly the specification's minimum low times.  The start is moved until both of
  // its edges are clear of the clock edges, so the width needs no correction at the release.
  // Returns at the last release, so that the caller can start an access in the next cycle.
  task automatic pulse_minimum(input bit core, input bit apb, input bit abandon = 1'b1);
    longint now_ps;
    now_ps = longint'($realtime * 1000.0 + 0.5);
    while (!clear_of_edges(now_ps) ||
           (core && !clear_of_edges(now_ps + longint'(CORE_RESET_MIN_NS * 1000.0))) ||
           (apb && !clear_of_edges(now_ps + longint'(APB_RESET_MIN_NS * 1000.0)))) begin
      #0.037;
      now_ps = longint'($realtime * 1000.0 + 0.5);
    end
    if (core)
      rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      if (abandon)
        apb_abort = 1'b1;
    end
    if (core) begin
      #(CORE_RESET_MIN_NS);
      rst_n = 1'b1;
    end
    if (apb) begin
      #(core ? APB_RESET_MIN_NS - CORE_RESET_MIN_NS : APB_RESET_MIN_NS);
      presetn = 1'b1;
      presetn_rise_time = $realtime;
      fork
        begin
          @(negedge pclk);
          apb_abort = 1'b1;
          @(negedge pclk);
          @(negedge pclk);
          apb_abort = 1'b0;
        end
      join_none
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    off_edges();
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (4) @(negedge pclk);
    armed = 1'b1;
  endtask

  // BACKGROUND DRIVERS
  int bp_mode = 0;            // 0 ready, 1 random, 2 low
  int bp_percent = 70;

  always @(negedge clk) begin
    pt_in <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    case (bp_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom % 100) < bp_percent;
      default: out_ready <= 1'b0;
    endcase
  end

  // CLUSTER SOURCE
  bit stop_offers = 1'b0;

  // Offers one cluster and returns at the falling edge after its accept, with cl_valid still high.
  task automatic offer(input logic [63:0] entry, output bit stopped);
    longint accepted_earlier;
    longint waited;
    stopped = 1'b0;
    accepted_earlier = accept_count;
    offer_id++;
    cl_data = {$urandom, $urandom, 6'($urandom), entry[57:0]};
    cl_valid = 1'b1;
    waited = 0;
    while (accept_count == accepted_earlier) begin
      @(negedge clk);
      if (stop_offers) begin
        cl_valid = 1'b0;
        stopped = 1'b1;
        return;
      end
      waited++;
      if (waited > 120000)
        fail($sformatf("cluster of track %0d not accepted in 120000 cycles", entry[8:0]));
    end
  endtask

  task automatic idle_input(input int count);
    cl_valid = 1'b0;
    repeat (count) @(negedge clk);
  endtask

  // Gap modes: 0 full rate, 1 random short gaps, 2 a sweep over the grid phases, 3 gaps around the idle limit.
  task automatic drive(input bit prefix, input int first, input int last, input int gap_mode, output bit stopped);
    logic [63:0] entry;
    bit pair;
    pair = 1'b0;
    stopped = 1'b0;
    @(negedge clk);
    for (int i = first; i < last; i++) begin
      entry = prefix ? prefix_clusters[i + 1] : clusters[i + 1];
      if (entry[C_IDLE])
        idle_input(150);
      else if (!pair) begin
        case (gap_mode)
          1: if ($urandom % 4 == 0) idle_input(1 + $urandom % 12);
          2: if (i % (II + 3) != 0) idle_input(i % (II + 3));
          3: if ($urandom % 5 == 0) idle_input(20 + $urandom % 60);
          default: ;
        endcase
      end
      pair = entry[C_PAIR];
      offer(entry, stopped);
      if (stopped)
        return;
      if (entry[C_FLUSH] || entry[C_SWAP_OPEN] || entry[C_SWAP_CLOSED] || entry[C_POKE]) begin
        cl_valid = 1'b0;
        after_marker(entry);
        @(negedge clk);
      end
    end
    cl_valid = 1'b0;
  endtask

  // One process runs the source, so that its steps exist once in the compiled bench.
  longint source_posted = 0;
  longint source_served = 0;
  bit     source_prefix = 1'b0;
  int     source_first = 0;
  int     source_last = 0;
  int     source_gap = 0;
  bit     source_stopped = 1'b0;

  initial begin
    forever begin
      wait (source_posted != source_served);
      drive(source_prefix, source_first, source_last, source_gap, source_stopped);
      source_served = source_posted;
    end
  end

  task automatic run_source(input bit prefix, input int first, input int last, input int gap_mode, output bit stopped);
    longint ticket;
    wait (source_posted == source_served);
    phase = $sformatf("offering clusters %0d to %0d", first, last - 1);
    source_prefix = prefix;
    source_first = first;
    source_last = last;
    source_gap = gap_mode;
    source_posted++;
    ticket = source_posted;
    wait (source_served == ticket);
    stopped = source_stopped;
  endtask

  int poke_index = 0;

  task automatic after_marker(input logic [63:0] entry);
    logic [31:0] status;
    hold_and_drain();
    if (entry[C_SWAP_OPEN]) begin
      apb_read(STATUS, status);
      if (!status[ST_OPEN])
        fail("STATUS shows no open frame before the swap request");
      apb_write(CTRL, 32'h3);
      apb_read(STATUS, status);
      if (!status[ST_SWAP] || status[ST_ACTIVE] !== active_set[0])
        fail($sformatf("STATUS 0x%08x: a swap with an open frame must wait", status));
      apb_read(CTRL, status);
      if (status[1:0] !== 2'b11)
        fail("CTRL does not read the pending swap");
      // a second request while one is pending makes no second swap
      apb_write(CTRL, 32'h3);
      // writes during a pending swap must be refused and leave the shadow table as it is
      apb_write(TABLE_Y + 12'(4 * 128), 32'h0FFF_0FFF, 1'b1);
      apb_write(TABLE_Z + 12'(4 * 127), 32'h0000_0001, 1'b1);
      flush_frame();
      wait_status(ST_SWAP, 1'b0, "the pending swap after the frame closed");
      active_set = 1 - active_set;
      apb_read(STATUS, status);
      if (status[ST_ACTIVE] !== active_set[0])
        fail("the active table set did not change with the swap");
    end else begin
      flush_frame();
      if (entry[C_SWAP_CLOSED])
        swap_now();
      if (entry[C_POKE])
        poke_track();
    end
    release_hold();
  endtask

  // TRACK STORE OVER APB
  task automatic store_read(input logic [8:0] track, input int column, output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(TS_ADDR, {13'h0, 3'(column), 7'h0, track});
    apb_write(TS_CMD, 32'h1);
    apb_read(TS_RDATA_LO, low);
    apb_read(TS_RDATA_HI, high);
    data = {high, low};
  endtask

  task automatic store_write(input logic [8:0] track, input int column, input logic [63:0] data);
    apb_write(TS_ADDR, {13'h0, 3'(column), 7'h0, track});
    apb_write(TS_WDATA_LO, data[31:0]);
    apb_write(TS_WDATA_HI, data[63:32]);
    apb_write(TS_CMD, 32'h2);
  endtask

  task automatic poke_track();
    logic [511:0] entry;
    logic [63:0] data;
    entry = pokes[poke_index + 1];
    poke_index++;
    for (int column = 0; column < 7; column++)
      store_write(entry[456:448], column, entry[64 * column +: 64]);
    for (int column = 0; column < 7; column++) begin
      store_read(entry[456:448], column, data);
      if (data !== entry[64 * column +: 64])
        fail($sformatf("track %0d column %0d reads %016x after writing %016x", entry[456:448], column, data, entry[64 * column +: 64]));
    end
  endtask

  task automatic check_store(input int limit);
    logic [511:0] entry;
    logic [63:0] data;
    int count;
    count = int'(store[0]);
    if (limit < count)
      count = limit;
    slow_clock(1'b1);
    for (int index = 0; index < count; index++) begin
      entry = store[index + 1];
      for (int column = 0; column < 7; column++) begin
        store_read(entry[456:448], column, data);
        if (data !== entry[64 * column +: 64])
          fail($sformatf("track %0d column %0d reads %016x, the model ends with %016x", entry[456:448], column, data, entry[64 * column +: 64]));
      end
    end
    slow_clock(1'b0);
  endtask

  // STREAM DECODER
  // Reads each frame from its end, as the specification's decoder does, and returns the
  // records in stream order in the bench's record format.
  logic [63:0] decoded [$];
  int          decoded_frames = 0;
  int          frame_base = 0;            // frames sent since the core reset before got_words starts
  logic [7:0]  frame_bytes [0:1055];

  task automatic decode_words(input int first_word, input int last_word, input int frame_limit, input bit strict);
    int index;
    logic [255:0] header;
    int records_in;
    int coded;
    int byte_count;
    int data_words;
    int position;
    int set;
    logic [23:0] states [0:3];
    logic [63:0] frame_records [0:255];
    logic [23:0] bits;
    logic [39:0] raw;
    logic [7:0] sym_y;
    logic [7:0] sym_z;

    index = first_word;
    while (index < last_word) begin
      header = got_words[index];
      if (header[15:0] != 16'h5A7C)
        fail($sformatf("word %0d is no frame header: %064x", index, header));
      if (header[16] != (frame_base + decoded_frames == 0))
        fail($sformatf("frame %0d has restart bit %0d", decoded_frames, header[16]));
      if (header[79:64] != 16'(frame_base + decoded_frames))
        fail($sformatf("frame %0d carries sequence number %0d", decoded_frames, header[79:64]));
      set = int'(header[17]);
      if (!tab_valid[set])
        fail($sformatf("frame %0d uses table set %0d, which the bench never loaded", decoded_frames, set));
      records_in = int'(header[31:24]);
      coded = int'(header[39:32]);
      byte_count = int'(header[50:40]);
      data_words = (byte_count + 31) / 32;
      if (records_in == 0)
        fail($sformatf("frame %0d is empty", decoded_frames));
      if (records_in > frame_limit)
        fail($sformatf("frame %0d holds %0d records, over the FRAME setting", decoded_frames, records_in));
      if (byte_count > 1024)
        fail($sformatf("frame %0d holds %0d bytes", decoded_frames, byte_count));
      if (header[23:18] != 0 || header[63:51] != 0 || header[255:176] != 0)
        fail($sformatf("frame %0d header has bits set outside its fields", decoded_frames));
      if (index + data_words >= last_word) begin
        if (strict)
          fail($sformatf("frame %0d is cut short", decoded_frames));
        return;
      end
      for (int w = 0; w < data_words; w++)
        for (int b = 0; b < 32; b++)
          frame_bytes[32 * w + b] = got_words[index + 1 + w][8 * b +: 8];
      for (int b = byte_count; b < 32 * data_words; b++)
        if (frame_bytes[b] != 8'h00)
          fail($sformatf("frame %0d padding byte %0d is not zero", decoded_frames, b));
      for (int c = 0; c < 4; c++)
        states[c] = header[80 + 24 * c +: 24];

      position = byte_count;
      for (int r = 0; r < records_in; r++) begin
        if (position < 3)
          fail($sformatf("frame %0d runs out of bytes at record %0d", decoded_frames, r));
        position -= 3;
        bits = {frame_bytes[position + 2], frame_bytes[position + 1], frame_bytes[position]};
        case (bits[18:17])
          2'd0: begin
            if (coded == 0)
              fail($sformatf("frame %0d has more coded records than its header says", decoded_frames));
            coded--;
            decode_symbol((2 * coded + 1) % 4, set, 1, states, position, sym_z);
            decode_symbol((2 * coded) % 4, set, 0, states, position, sym_y);
            frame_records[r] = {29'h0, sym_z, sym_y, bits[18:0]};
          end
          2'd2: begin
            if (position < 2)
              fail("bypass record runs out of bytes");
            position -= 2;
            frame_records[r] = {29'h0, frame_bytes[position + 1], frame_bytes[position], bits[18:0]};
          end
          2'd1: begin
            if (position < 5)
              fail("raw record runs out of bytes");
            position -= 5;
            raw = {frame_bytes[position + 4], frame_bytes[position + 3], frame_bytes[position + 2],
                   frame_bytes[position + 1], frame_bytes[position]};
            frame_records[r] = {5'h0, raw, bits[18:0]};
          end
          default: fail($sformatf("frame %0d holds a record of the reserved kind", decoded_frames));
        endcase
      end
      if (position != 0 || coded != 0)
        fail($sformatf("frame %0d does not close: %0d bytes and %0d coded records left", decoded_frames, position, coded));
      for (int c = 0; c < 4; c++)
        if (states[c] != 24'h010000)
          fail($sformatf("frame %0d coder %0d ends in state 0x%06x", decoded_frames, c, states[c]));
      for (int r = records_in - 1; r >= 0; r--)
        decoded.push_back(frame_records[r]);
      decoded_frames++;
      index += 1 + data_words;
    end
  endtask

  task automatic decode_symbol(input int coder, input int set, input int side, ref logic [23:0] states [0:3],
                               ref int position, output logic [7:0] symbol);
    logic [11:0] slot;
    logic [12:0] freq;
    logic [11:0] cum;
    logic [31:0] state;
    slot = states[coder][11:0];
    symbol = slot_symbol[set][side][slot];
    freq = tab[set][side][symbol][12:0];
    cum = tab[set][side][symbol][27:16];
    if (freq == 0 || slot < cum || 32'(slot) >= 32'(cum) + 32'(freq))
      fail($sformatf("coder %0d state 0x%06x has no symbol", coder, states[coder]));
    state = 32'(freq) * 32'(states[coder][23:12]) + 32'(slot) - 32'(cum);
    while (state < 32'h10000) begin
      if (position == 0)
        fail("coder reads past the start of its frame");
      position--;
      state = (state << 8) | 32'(frame_bytes[position]);
    end
    states[coder] = state[23:0];
  endtask

  // One process runs the decoder for the same reason.
  longint decode_posted = 0;
  longint decode_served = 0;
  int     decode_limit = 1;
  bit     decode_strict = 1'b0;

  initial begin
    forever begin
      wait (decode_posted != decode_served);
      decoded.delete();
      decoded_frames = 0;
      decode_words(0, got_words.size(), decode_limit, decode_strict);
      decode_served = decode_posted;
    end
  end

  task automatic decode_all(input int frame_limit, input bit strict);
    longint ticket;
    wait (decode_posted == decode_served);
    decode_limit = frame_limit;
    decode_strict = strict;
    decode_posted++;
    ticket = decode_posted;
    wait (decode_served == ticket);
  endtask

  task automatic compare_records(input logic [63:0] list [0:2047], input int first, input int count, input string what);
    if (decoded.size() != count)
      fail($sformatf("%s: %0d records decoded, %0d expected", what, decoded.size(), count));
    for (int r = 0; r < count; r++)
      if (decoded[r] !== list[first + r + 1])
        fail($sformatf("%s: record %0d decodes as %015x, the model sends %015x", what, r, decoded[r], list[first + r + 1]));
  endtask

  // CASE COMPLETION
  task automatic wait_words(input int count, input string what);
    longint waited;
    phase = $sformatf("waiting for %0d output words", count);
    waited = 0;
    while (got_words.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > 50000)
        fail($sformatf("%s: %0d of %0d output words arrived", what, got_words.size(), count));
    end
  endtask

  task automatic finish_case(input string what, input int frame_limit);
    logic [31:0] value;
    hold_and_drain();
    flush_frame();
    wait_words(int'(words[0]), what);
    repeat (200) @(negedge clk);
    if (got_words.size() != int'(words[0]))
      fail($sformatf("%s: %0d output words, %0d expected", what, got_words.size(), words[0]));
    decode_all(frame_limit, 1'b1);
    compare_records(records, 0, int'(records[0]), what);
    apb_read(CLUSTERS, value);
    if (value != epoch_accepts || value != records[0])
      fail($sformatf("%s: CLUSTERS reads %0d, %0d accepted, %0d sent", what, value, epoch_accepts, records[0]));
    apb_read(FRAMES, value);
    if (value != decoded_frames)
      fail($sformatf("%s: FRAMES reads %0d, %0d frames received", what, value, decoded_frames));
  endtask

  function automatic int frame_setting();
    return setup[5][7:0] == 0 ? 1 : int'(setup[5][7:0]);
  endfunction

  // Start of a case: the first cluster is offered at once and must wait for the hold release.
  task automatic start_case(input bit tables, input bit after_core_reset = 1'b0);
    bit stopped;
    got_words.delete();
    frame_base = 0;
    fork
      run_source(1'b0, 0, 1, 0, stopped);
      begin
        if (after_core_reset)
          first_core_access();
        call(tables ? P_CONFIGURE_TABLES : P_CONFIGURE);
        release_hold();
      end
    join
  endtask

  // FIRST ACCESS AFTER A RESET
  // Right after the core reset ends the APB side may still see it, and then ends a core access
  // with pslverr.  The access is repeated until it is served, which must come within a few tries.
  int first_refused = 0;

  task automatic read_after_core_reset(input logic [11:0] addr, output logic [31:0] value);
    bit err;
    bit aborted;
    int refused;
    refused = 0;
    apb_at_once = 1'b1;
    apb_xfer(1'b0, addr, 32'h0, value, err, aborted);
    while (err || aborted) begin
      refused++;
      if (refused > 8)
        fail($sformatf("read of 0x%03x refused %0d times after the core reset ended", addr, refused));
      apb_xfer(1'b0, addr, 32'h0, value, err, aborted);
    end
    first_refused += refused;
  endtask

  task automatic first_core_access();
    logic [31:0] value;
    read_after_core_reset(CTRL, value);
    if (value !== 32'h1)
      fail($sformatf("CTRL reads 0x%08x in the first access served after a core reset, expected hold set", value));
  endtask

  // After an APB reset alone the first access, started in the first pclk cycle, is served normally.
  task automatic first_apb_access(input int round, input logic [31:0] filter_value);
    logic [31:0] value;
    bit err;
    bit aborted;
    apb_at_once = 1'b1;
    case (round % 3)
      0: apb_xfer(1'b0, FILTER, 32'h0, value, err, aborted);
      1: apb_xfer(1'b1, TS_WDATA_LO, 32'h3C3C_0000 + 32'(round), value, err, aborted);
      default: apb_xfer(1'b0, CTRL, 32'h0, value, err, aborted);
    endcase
    if (err || aborted)
      fail($sformatf("first access after an APB reset ended %s", aborted ? "abandoned" : "with pslverr"));
    if (round % 3 == 0 && value !== filter_value)
      fail($sformatf("FILTER reads 0x%08x in the first cycle after an APB reset, expected 0x%08x", value, filter_value));
    if (round % 3 == 1)
      apb_expect(TS_WDATA_LO, 32'h3C3C_0000 + 32'(round), "write in the first cycle after an APB reset");
    if (round % 3 == 2 && value !== 32'h0)
      fail($sformatf("CTRL reads 0x%08x in the first cycle after an APB reset, expected 0", value));
  endtask

  task automatic print_figures();
    if (loop_max >= 0)
      $display("FIGURE loop_cycles %0d", loop_max);
    if (pt_delay >= 0)
      $display("FIGURE passthrough_cycles %0d", pt_delay);
  endtask

  task automatic measure_passthrough();
    @(negedge clk);
    pt_delay = -1;
    pt_marker = {9{32'hC3A5_0F1E}};
    @(negedge clk);
    // the random driver overwrites pt_in at every falling edge, so place the marker after it
    #0.01 pt_in = pt_marker;
    repeat (6) @(negedge clk);
    if (pt_delay < 0)
      fail("pass-through marker never arrived");
  endtask

  // PROCEDURES
  // The longer procedures also run in one process and are called through it.
  localparam int P_CONFIGURE = 0;
  localparam int P_CONFIGURE_TABLES = 1;
  localparam int P_FINISH = 2;
  localparam int P_STORE = 3;
  localparam int P_RESET_VALUES = 4;
  localparam int P_HOLD_FLUSH = 5;

  longint step_posted = 0;
  longint step_served = 0;
  int     step_code = 0;
  int     step_number = 0;
  string  step_text = "";

  initial begin
    forever begin
      wait (step_posted != step_served);
      case (step_code)
        P_CONFIGURE: configure(1'b0);
        P_CONFIGURE_TABLES: configure(1'b1);
        P_FINISH: finish_case(step_text, step_number);
        P_STORE: check_store(step_number);
        P_RESET_VALUES: check_reset_values();
        default: begin
          hold_and_drain();
          flush_frame();
        end
      endcase
      step_served = step_posted;
    end
  end

  task automatic call(input int code, input int number = 0, input string text = "");
    longint ticket;
    wait (step_posted == step_served);
    phase = $sformatf("running procedure %0d %s", code, text);
    step_code = code;
    step_number = number;
    step_text = text;
    step_posted++;
    ticket = step_posted;
    wait (step_served == ticket);
  endtask

  // RUNS
  task automatic run_workload();
    bit stopped;
    int first;
    int last;
    real rate;
    load_case("workload");
    power_up();
    measure_passthrough();
    start_case(1'b1);
    compare_mode = 1;
    bp_mode = 1;
    bp_percent = 85;
    run_source(1'b0, 1, int'(clusters[0]), 0, stopped);
    first = 200;
    last = int'(clusters[0]) - 100;
    rate = real'(last - first) / ((accept_time[last] - accept_time[first]) / 1000.0);
    $display("FIGURE mclusters_per_s %0.1f", rate);
    $display("FIGURE window_start_ns %0.1f", accept_time[first]);
    $display("FIGURE window_end_ns %0.1f", accept_time[last]);
    call(P_FINISH, frame_setting(), "workload");
    print_figures();
  endtask

  // CLUSTERS read while the core counts gives the count at one edge inside the access.
  task automatic read_counters_in_traffic(input int last_count);
    logic [31:0] value;
    logic [31:0] frames_before;
    int low;
    int reads;
    frames_before = 0;
    reads = 0;
    while (epoch_accepts < last_count) begin
      low = epoch_accepts;
      apb_read(CLUSTERS, value);
      if (int'(value) < low || int'(value) > epoch_accepts)
        fail($sformatf("CLUSTERS reads %0d in traffic, outside the %0d to %0d accepted during the access", value, low, epoch_accepts));
      apb_read(FRAMES, value);
      if (value < frames_before)
        fail($sformatf("FRAMES reads %0d after %0d", value, frames_before));
      frames_before = value;
      reads++;
    end
    $display("CLUSTERS and FRAMES read %0d times each in traffic", reads);
  endtask

  task automatic run_roundtrip();
    bit stopped;
    load_case("roundtrip");
    power_up();
    start_case(1'b1);
    compare_mode = 1;
    bp_mode = 1;
    bp_percent = 40;
    fork
      run_source(1'b0, 1, int'(clusters[0]), 1, stopped);
      read_counters_in_traffic(int'(clusters[0]) - 40);
    join
    call(P_FINISH, frame_setting(), "roundtrip");
    call(P_STORE, 512);
  endtask

  task automatic run_backpressure();
    bit stopped;
    longint accepted_earlier;
    longint during;
    load_case("workload");
    power_up();
    start_case(1'b1);
    compare_mode = 1;
    bp_mode = 1;
    bp_percent = 50;
    fork
      run_source(1'b0, 1, int'(clusters[0]), 0, stopped);
      begin
        for (int round = 0; round < 2; round++) begin
          repeat (1500) @(negedge clk);
          bp_mode = 2;
          accepted_earlier = accept_count;
          repeat (3000) @(negedge clk);
          during = accept_count;
          repeat (2000) @(negedge clk);
          if (accept_count != during)
            fail($sformatf("%0d clusters accepted in the last 2000 of 5000 cycles with out_ready low", accept_count - during));
          $display("out_ready low for 5000 cycles: %0d clusters accepted", accept_count - accepted_earlier);
          bp_mode = 1;
        end
      end
    join
    call(P_FINISH, frame_setting(), "backpressure");
  endtask

  task automatic run_grid();
    bit stopped;
    load_case("grid");
    power_up();
    start_case(1'b1);
    compare_mode = 1;
    bp_mode = 0;
    latency_check = 1'b1;
    run_source(1'b0, 1, 60, 2, stopped);
    latency_check = 1'b0;

    // hold set while clusters are offered: a granted cluster completes, then nothing moves
    fork
      run_source(1'b0, 60, int'(clusters[0]), 0, stopped);
      begin
        for (int round = 0; round < 4; round++) begin
          repeat (20 + $urandom % 40) @(negedge clk);
          apb_write(CTRL, 32'h1);
          repeat (2) @(negedge clk);
          accepts_barred = 1'b1;
          hold_known = 1'b1;
          repeat (100 + $urandom % 50) @(negedge clk);
          release_hold();
        end
      end
    join
    $display("longest wait from offer to accept %0d cycles", latency_max);
    call(P_FINISH, frame_setting(), "grid");
    print_figures();
  endtask

  task automatic run_tables();
    bit stopped;
    logic [31:0] value;
    int entry;
    load_case("tables");
    power_up();
    start_case(1'b1);
    apb_write(CTRL, 32'h1);
    accepts_barred = 1'b1;
    for (int probe = 0; probe < 8; probe++) begin
      entry = int'($urandom % 256);
      apb_expect(TABLE_Y + 12'(4 * entry), tab[1 - active_set][0][entry], "shadow table Y read back");
      apb_expect(TABLE_Z + 12'(4 * entry), tab[1 - active_set][1][entry], "shadow table Z read back");
    end
    release_hold();
    compare_mode = 1;
    bp_mode = 1;
    bp_percent = 60;
    run_source(1'b0, 1, int'(clusters[0]), 1, stopped);
    call(P_FINISH, frame_setting(), "tables");

    // the refused writes left the shadow copy as loaded
    slow_clock(1'b1);
    for (entry = 0; entry < 256; entry++) begin
      apb_expect(TABLE_Y + 12'(4 * entry), tab[1 - active_set][0][entry], "shadow table Y after refused writes");
      apb_expect(TABLE_Z + 12'(4 * entry), tab[1 - active_set][1][entry], "shadow table Z after refused writes");
    end
  endtask

  task automatic run_idle();
    bit stopped;
    longint waited;
    load_case("idle");
    power_up();
    start_case(1'b1);
    compare_mode = 0;
    bp_mode = 1;
    bp_percent = 80;
    fork
      run_source(1'b0, 1, int'(clusters[0]), 3, stopped);
      flush_and_frame_in_traffic();
    join

    // the idle limit closes the last frame without a flush
    waited = 0;
    forever begin
      repeat (20) @(negedge clk);
      waited += 20;
      decode_all(frame_setting(), 1'b0);
      if (decoded.size() == int'(records[0]))
        break;
      if (waited > int'(setup[5][23:8]) + 2000)
        fail($sformatf("idle limit: %0d of %0d records arrived without a flush", decoded.size(), records[0]));
    end
    compare_records(records, 0, int'(records[0]), "idle");
    check_short_frames();
    $display("idle limit closed the stream into %0d frames", decoded_frames);

    // a flush with no open frame sends nothing
    call(P_HOLD_FLUSH);
    repeat (300) @(negedge clk);
    decode_all(frame_setting(), 1'b1);
    compare_records(records, 0, int'(records[0]), "idle after an empty flush");
    apb_expect(FRAMES, 32'(decoded_frames), "FRAMES after an empty flush");

    filter_in_traffic();
  endtask

  // Flush requests and a new FRAME setting while records arrive.  Frames are then cut in other
  // places than the model's, so the records are compared instead of the words.
  localparam int SHORT_FRAME = 5;
  int frame_change_word = -1;

  task automatic flush_and_frame_in_traffic();
    logic [31:0] ctrl;
    wait (epoch_accepts >= 30);
    apb_write(CTRL, 32'h4);
    apb_read(CTRL, ctrl);
    if (ctrl !== 32'h0)
      fail($sformatf("CTRL reads 0x%08x after a flush in traffic", ctrl));
    wait (epoch_accepts >= 55);
    apb_write(CTRL, 32'h4);
    wait (epoch_accepts >= 80);
    apb_write(FRAME, {8'h0, setup[5][23:8], 8'(SHORT_FRAME)});
    frame_change_word = got_words.size();
    wait (epoch_accepts >= 100);
    apb_write(CTRL, 32'h4);
  endtask

  // Frames whose header leaves after the FRAME write are cut by the new setting, except the open
  // frame and one that may be waiting in the staging memory.
  task automatic check_short_frames();
    int index;
    int frames;
    logic [255:0] header;
    index = 0;
    frames = 0;
    while (index < got_words.size()) begin
      header = got_words[index];
      if (index >= frame_change_word) begin
        frames++;
        if (frames > 2 && int'(header[31:24]) > SHORT_FRAME)
          fail($sformatf("frame at word %0d holds %0d records after FRAME was set to %0d", index, header[31:24], SHORT_FRAME));
      end
      index += 1 + (int'(header[50:40]) + 31) / 32;
    end
    if (frames < 4)
      fail($sformatf("only %0d frames after the FRAME write", frames));
  endtask

  // FILTER and INIT written while clusters are in the loop: either value may apply to a cluster
  // in flight, so only the order of tracks and rows and the count of records are checked.
  task automatic filter_in_traffic();
    bit stopped;
    int count;
    frame_base = decoded_frames;
    got_words.delete();
    release_hold();
    count = 60;
    fork
      run_source(1'b0, 0, count, 0, stopped);
      begin
        wait (epoch_accepts >= int'(records[0]) + 20);
        apb_write(FILTER, 32'h0000_0135);
        apb_write(INIT_P22, 32'h0000_0400);
        wait (epoch_accepts >= int'(records[0]) + 40);
        apb_write(FILTER, setup[1]);
      end
    join
    call(P_HOLD_FLUSH);
    repeat (300) @(negedge clk);
    decode_all(SHORT_FRAME, 1'b1);
    if (decoded.size() != count)
      fail($sformatf("%0d records after FILTER changed in traffic, %0d clusters sent", decoded.size(), count));
    for (int r = 0; r < count; r++)
      if (decoded[r][16:0] !== clusters[r + 1][16:0])
        fail($sformatf("record %0d after FILTER changed in traffic is for track %0d row %0d, sent track %0d row %0d",
                       r, decoded[r][8:0], decoded[r][16:9], clusters[r + 1][8:0], clusters[r + 1][16:9]));
    apb_expect(CLUSTERS, 32'(epoch_accepts), "CLUSTERS after FILTER changed in traffic");
    apb_expect(FRAMES, 32'(frame_base + decoded_frames), "FRAMES after FILTER changed in traffic");
  endtask

  // FILTER CHANGES IN FLIGHT
  // Settled tracks take one cluster each on successive grid edges while FILTER is written, and
  // every written-back word must be the one that the setting before or after the write gives for
  // the whole pass. The setup edge of the write moves one clk cycle for each pair of changes, so
  // that over the pairs the write lands in every cycle of a pass in both directions.
  localparam int CHANGE_TRACKS = 8;
  localparam int CHANGE_LEAD = 38;        // clk cycles from the first accept to the setup edge

  function automatic string word_fields(logic [447:0] word, logic [447:0] old_word, logic [447:0] new_word);
    string names [0:19];
    string text;
    names = '{"x0", "x1", "x2", "x3", "x4", "p00", "p01", "p02", "p03", "p04",
              "p11", "p12", "p13", "p14", "p22", "p23", "p24", "p33", "p34", "p44"};
    text = "";
    for (int index = 0; index < 20; index++)
      if (word[20 * index +: 20] !== old_word[20 * index +: 20] && word[20 * index +: 20] !== new_word[20 * index +: 20])
        text = {text, $sformatf(" %s %0d (old %0d, new %0d)", names[index], $signed(word[20 * index +: 20]),
                                $signed(old_word[20 * index +: 20]), $signed(new_word[20 * index +: 20]))};
    if (word[447:400] !== old_word[447:400] && word[447:400] !== new_word[447:400])
      text = {text, $sformatf(" row and hits %012x (old %012x, new %012x)", word[447:400], old_word[447:400], new_word[447:400])};
    return text;
  endfunction

  task automatic change_filter_in_flight(input int change, input int first);
    logic [31:0] old_filter;
    logic [31:0] new_filter;
    longint grid_edge;
    longint edge_ps;
    longint setup_ps;
    longint now_ps;
    int lead;
    int tries;
    bit stopped;
    old_filter = 32'(store[1 + 2 * CHANGE_TRACKS * change][475:464]);
    new_filter = 32'(store[2 + 2 * CHANGE_TRACKS * change][475:464]);
    phase = $sformatf("writing FILTER 0x%03x over 0x%03x with clusters in flight", new_filter, old_filter);
    apb_expect(FILTER, old_filter, "FILTER before a change in flight");
    release_hold();
    repeat (16) @(negedge clk);

    // the first grid edge at which a pclk setup edge follows exactly lead cycles later
    lead = CHANGE_LEAD + (change / 2) % 8;
    grid_edge = grid_ref + ((cycle + 5 - grid_ref + II - 1) / II) * II;
    tries = 0;
    forever begin
      edge_ps = clk_rise_ps + (grid_edge - cycle) * period_ps;
      setup_ps = edge_ps + longint'(lead) * period_ps - period_ps / 2 - PCLK_OFFSET_PS;
      setup_ps = PCLK_OFFSET_PS + ((setup_ps + 9999) / 10000) * 10000;
      if ((setup_ps - edge_ps + period_ps / 2) / period_ps == longint'(lead))
        break;
      grid_edge += II;
      tries++;
      if (tries > 20)
        fail($sformatf("no grid edge is followed by a pclk edge %0d cycles later", lead));
    end

    // offered at the falling edge before edge grid_edge - 3, so accepted at grid_edge
    while (cycle < grid_edge - 5)
      @(negedge clk);
    fork
      run_source(1'b0, first, first + CHANGE_TRACKS, 0, stopped);
      begin
        now_ps = longint'($realtime * 1000.0 + 0.5);
        #(real'(setup_ps - 8000 - now_ps) / 1000.0);
        apb_write(FILTER, new_filter);
      end
    join
    if (last_accept[clusters[first + 1][8:0]] != grid_edge)
      fail($sformatf("first cluster of change %0d accepted at edge %0d, expected grid edge %0d",
                     change, last_accept[clusters[first + 1][8:0]], grid_edge));
    hold_and_drain();
  endtask

  task automatic run_filter_change();
    logic [447:0] word;
    logic [447:0] old_word;
    logic [447:0] new_word;
    logic [63:0] data;
    logic [8:0] track;
    int settled;
    int changes;
    int with_old;
    int with_new;
    int with_neither;
    bit stopped;
    load_case("filter_change");
    power_up();
    settled = int'(records[0]);
    changes = (int'(clusters[0]) - settled) / CHANGE_TRACKS;
    start_case(1'b1);
    compare_mode = 1;
    bp_mode = 0;
    run_source(1'b0, 1, settled, 0, stopped);
    call(P_FINISH, frame_setting(), "settling the tracks");
    compare_mode = 0;
    for (int change = 0; change < changes; change++)
      change_filter_in_flight(change, settled + CHANGE_TRACKS * change);

    phase = "reading back the tracks";
    with_old = 0;
    with_new = 0;
    with_neither = 0;
    slow_clock(1'b1);
    for (int index = 0; index < CHANGE_TRACKS * changes; index++) begin
      track = store[1 + 2 * index][456:448];
      old_word = store[1 + 2 * index][447:0];
      new_word = store[2 + 2 * index][447:0];
      for (int column = 0; column < 7; column++) begin
        store_read(track, column, data);
        word[64 * column +: 64] = data;
      end
      if (word === old_word)
        with_old++;
      else if (word === new_word)
        with_new++;
      else begin
        with_neither++;
        $display("track %0d, FILTER 0x%03x to 0x%03x in change %0d: neither setting gives%s", track,
                 store[1 + 2 * index][475:464], store[2 + 2 * index][475:464], index / CHANGE_TRACKS,
                 word_fields(word, old_word, new_word));
      end
    end
    slow_clock(1'b0);
    $display("FILTER written in flight %0d times, %0d to %0d cycles after the first accept: %0d clusters took the old setting, %0d the new, %0d neither",
             changes, CHANGE_LEAD, CHANGE_LEAD + 7, with_old, with_new, with_neither);
    if (with_neither != 0)
      fail($sformatf("%0d of %0d clusters wrote back a word that neither FILTER setting gives", with_neither, with_old + with_new + with_neither));
  endtask

  task automatic register_map();
    logic [31:0] value;
    bit err;
    bit aborted;
    apb_expect(TS_ADDR, 32'h0, "TS_ADDR reset value");
    apb_expect(TS_WDATA_LO, 32'h0, "TS_WDATA_LO reset value");
    apb_expect(TS_WDATA_HI, 32'h0, "TS_WDATA_HI reset value");
    apb_expect(TS_RDATA_LO, 32'h0, "TS_RDATA_LO reset value");
    apb_expect(TS_RDATA_HI, 32'h0, "TS_RDATA_HI reset value");

    // undefined addresses end with an error
    apb_read(12'h040, value, 1'b1);
    apb_write(12'h040, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h400, value, 1'b1);
    apb_read(12'h7FC, value, 1'b1);

    // undefined bits read as zero
    apb_write(FRAME, 32'hFFFF_FFFF);
    apb_expect(FRAME, 32'h00FF_FFFF, "FRAME field mask");
    apb_write(FILTER, 32'hFFFF_FFFF);
    apb_expect(FILTER, 32'h0000_0FFF, "FILTER field mask");
    apb_write(INIT_P22, 32'hFFFF_FFFF);
    apb_expect(INIT_P22, 32'h000F_FFFF, "INIT_P22 field mask");
    apb_write(TS_ADDR, 32'hFFFF_FFFF);
    apb_expect(TS_ADDR, 32'h0007_01FF, "TS_ADDR field mask");
    apb_write(ID, 32'h0);
    apb_expect(ID, ID_VALUE, "ID after a write");
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_write(CLUSTERS, 32'hFFFF_FFFF);
    apb_expect(CLUSTERS, 32'h0, "CLUSTERS after a write");
    apb_write(FRAME, 32'h20);
    apb_write(FILTER, 32'h44);
    apb_write(INIT_P22, 32'h1000);
  endtask

  task automatic run_apb_store();
    bit stopped;
    bit background_done;
    logic [31:0] value;
    logic [63:0] data;
    logic [63:0] pattern [0:6];
    load_case("store");
    power_up();
    got_words.delete();
    call(P_RESET_VALUES);
    register_map();
    call(P_CONFIGURE_TABLES);
    release_hold();
    compare_mode = 1;
    bp_mode = 1;
    bp_percent = 70;

    // track-store access under traffic ends with pslverr and changes nothing
    background_done = 1'b0;
    fork
      run_source(1'b0, 0, 70, 1, stopped);
      begin
        for (int attempt = 0; attempt < 6; attempt++) begin
          apb_write(TS_ADDR, 32'(clusters[1 + attempt][8:0]));
          apb_write(TS_WDATA_LO, $urandom);
          apb_write(TS_CMD, 32'h2, 1'b1);
          apb_write(TS_CMD, 32'h1, 1'b1);
          apb_read(TS_RDATA_LO, value);
          apb_read(CTRL, value);
        end
        background_done = 1'b1;
      end
    join
    if (!background_done)
      fail("background APB thread did not finish");
    run_source(1'b0, 70, int'(clusters[0]), 1, stopped);
    call(P_FINISH, frame_setting(), "store");
    call(P_STORE, 512);

    // commands that the store cannot take
    apb_write(TS_ADDR, 32'h0007_0000 | 32'(store[1][456:448]));
    apb_write(TS_CMD, 32'h1, 1'b1);
    apb_write(TS_CMD, 32'h2, 1'b1);
    apb_write(TS_ADDR, 32'(store[1][456:448]));
    apb_write(TS_CMD, 32'h3, 1'b1);
    apb_write(TS_CMD, 32'h0, 1'b1);
    call(P_STORE, 1);

    // read back what APB wrote on a track that the filter never used
    for (int column = 0; column < 7; column++) begin
      pattern[column] = {$urandom, $urandom};
      store_write(9'd511, column, pattern[column]);
    end
    for (int column = 0; column < 7; column++) begin
      store_read(9'd511, column, data);
      if (data !== pattern[column])
        fail($sformatf("track 511 column %0d reads %016x after writing %016x", column, data, pattern[column]));
    end

    first_flag_in_flight();
  endtask

  // A cluster with the first flag offered while the previous cluster of its track is in the loop
  // waits for the same-track spacing and then re-initializes the track.  Track 511 takes the same
  // cluster with no cluster in flight, and both tracks must end with the same word.
  task automatic first_flag_in_flight();
    bit stopped;
    logic [8:0]  track;
    logic [7:0]  row;
    logic [19:0] y;
    logic [19:0] z;
    logic [63:0] expected;
    logic [63:0] data;
    logic [63:0] reference;
    logic [447:0] word;
    longint previous_accept;
    int sent;
    track = store[1][456:448];
    row = 8'd77;
    y = 20'd291;
    z = -20'sd50;
    sent = int'(records[0]);
    prefix_clusters[1] = {6'h0, 20'($signed(store[1][39:20]) >>> 2), 20'($signed(store[1][19:0]) >>> 2), 1'b0,
                          store[1][407:400] + 8'd1, track};
    prefix_clusters[2] = {6'h0, z, y, 1'b1, row, track};
    prefix_clusters[3] = {6'h0, z, y, 1'b1, row, 9'd511};
    compare_mode = 0;
    release_hold();
    run_source(1'b1, 0, 1, 0, stopped);
    previous_accept = last_accept[track];
    run_source(1'b1, 1, 3, 0, stopped);
    if (last_accept[track] - previous_accept < TRACK_SPACING)
      fail("the cluster with the first flag did not wait for the track in flight");
    $display("cluster with the first flag accepted %0d cycles after the previous cluster of track %0d",
             last_accept[track] - previous_accept, track);
    call(P_HOLD_FLUSH);
    repeat (300) @(negedge clk);

    decode_all(frame_setting(), 1'b1);
    if (decoded.size() != sent + 3)
      fail($sformatf("%0d records after the first-flag clusters, %0d expected", decoded.size(), sent + 3));
    for (int r = 0; r < sent; r++)
      if (decoded[r] !== records[r + 1])
        fail($sformatf("record %0d decodes as %015x, the model sends %015x", r, decoded[r], records[r + 1]));
    if (decoded[sent][16:0] !== prefix_clusters[1][16:0])
      fail($sformatf("record %015x for the cluster in flight", decoded[sent]));
    for (int r = 1; r < 3; r++) begin
      expected = {5'h0, z, y, 2'd1, row, r == 1 ? track : 9'd511};
      if (decoded[sent + r] !== expected)
        fail($sformatf("first-flag record %0d decodes as %015x, expected the raw record %015x", r, decoded[sent + r], expected));
    end

    for (int column = 0; column < 7; column++) begin
      store_read(track, column, data);
      store_read(9'd511, column, reference);
      if (data !== reference)
        fail($sformatf("track %0d column %0d reads %016x, the same cluster on an idle track gives %016x", track, column, data, reference));
      word[64 * column +: 64] = data;
    end
    if (word[19:0] !== 20'(4 * y) || word[39:20] !== 20'(4 * z) || word[99:40] !== 60'h0)
      fail($sformatf("re-initialized state %05x %05x %015x, expected x0 = 4y, x1 = 4z and zero slopes", word[19:0], word[39:20], word[99:40]));
    if (word[407:400] !== row || word[415:408] !== 8'd1 || word[447:416] !== 32'h0)
      fail($sformatf("re-initialized track has row %0d, hit count %0d, top bits %08x", word[407:400], word[415:408], word[447:416]));
  endtask

  task automatic run_passthrough();
    longint start;
    power_up();
    measure_passthrough();
    start = cycle;
    // the two stations ignore resets, hold and the APB side
    for (int round = 0; round < 10; round++) begin
      repeat (50 + $urandom % 100) @(negedge clk);
      pulse_reset(round % 2 == 0, round % 3 == 0, RESET_NS + real'($urandom % 200));
    end
    repeat (200) @(negedge clk);
    $display("pass-through checked over %0d cycles", cycle - start);
    print_figures();
  endtask

  // RESET RUNS
  int sweep_pslverr = 0;
  int sweep_cases = 0;

  // Runs the prefix case and resets the core in mid-traffic; the source is reset with it.
  task automatic reset_in_traffic(input bit apb, input bit minimum = 1'b0);
    bit stopped;
    bit err;
    bit aborted;
    int accepted_before;
    logic [31:0] value;
    compare_mode = 2;
    bp_mode = 1;
    bp_percent = 70;
    stop_offers = 1'b0;
    stopped = 1'b0;
    fork
      run_source(1'b1, 0, int'(prefix_clusters[0]), 0, stopped);
      begin
        wait (epoch_accepts >= 120);
        repeat ($urandom % 7) @(negedge clk);
        if (apb) begin
          fork
            apb_xfer(1'b0, CLUSTERS, 32'h0, value, err, aborted);
          join_none
          repeat (2) @(negedge pclk);
        end
        stop_offers = 1'b1;
        accepted_before = epoch_accepts;
        if (minimum)
          pulse_minimum(1'b1, apb);
        else
          pulse_reset(1'b1, apb, RESET_NS);
      end
    join
    stop_offers = 1'b0;
    if (!stopped)
      fail("the prefix case ran out before the reset");
    // at the minimum the caller starts the next case in the first cycle after the reset
    if (!minimum)
      repeat (8) @(negedge pclk);

    // words before the reset are a prefix of the model's stream
    decode_all(32, 1'b0);
    if (decoded.size() > accepted_before)
      fail("more records before the reset than accepted clusters");
    for (int r = 0; r < decoded.size(); r++)
      if (decoded[r] !== prefix_records[r + 1])
        fail($sformatf("record %0d before the reset decodes as %015x, expected %015x", r, decoded[r], prefix_records[r + 1]));
    $display("core reset%s after %0d accepted clusters, %0d words and %0d records out before it",
             minimum ? string'(" at the minimum length") : string'(""), accepted_before, got_words.size(), decoded.size());
  endtask

  // APB resets in mid-traffic leave the core and the source alone.
  task automatic apb_reset_in_traffic(input bit minimum = 1'b0);
    bit stopped;
    bit err;
    bit aborted;
    logic [31:0] value;
    compare_mode = 1;
    bp_mode = 1;
    bp_percent = 70;
    fork
      run_source(1'b0, 1, int'(clusters[0]), 0, stopped);
      begin
        for (int round = 0; round < 3; round++) begin
          wait (epoch_accepts >= 40 + 60 * round);
          fork
            apb_xfer(1'b1, TS_WDATA_LO, $urandom, value, err, aborted);
          join_none
          repeat (1 + round) @(negedge pclk);
          if (minimum) begin
            pulse_minimum(1'b0, 1'b1);
            first_apb_access(round, setup[1]);
          end else
            pulse_reset(1'b0, 1'b1, RESET_NS + 10.0 * real'(round));
          apb_expect(ID, ID_VALUE, "first access after the APB reset");
          apb_expect(FILTER, setup[1], "FILTER kept through the APB reset");
          apb_expect(CTRL, 32'h0, "hold kept clear through the APB reset");
        end
      end
    join
  endtask

  // Both APB and core outcomes of a reset that meets a transfer in each of its cycles.
  task automatic reset_sweep(input bit core, input bit apb);
    logic [31:0] value;
    logic [31:0] table_before;
    logic [31:0] table_after;
    string outcome;
    bit err;
    bit aborted;
    int kind;
    phase = "sweeping resets over APB transfers";
    for (kind = 0; kind < 4; kind++) begin
      // an APB master shares presetn, so it starts no transfer while that reset is low
      for (int j = apb ? 0 : -5; j < 6; j++) begin
        // make a reference state that a lost or stale access would change
        apb_write(FILTER, 32'h123);
        apb_write(TS_WDATA_LO, 32'h5555_0000 + 32'(j));
        apb_read(TABLE_Y + 12'(4 * (40 + j)), table_before);
        table_after = table_before ^ 32'h0000_0001;
        if (table_after[12:0] == 0)
          table_after = table_before;
        // the reset starts j pclk cycles after the setup phase, or before it when j is negative
        fork
          begin
            repeat (j < 0 ? -j : 0) @(negedge pclk);
            case (kind)
              0: apb_xfer(1'b0, FILTER, 32'h0, value, err, aborted);
              1: apb_xfer(1'b1, CTRL, 32'h0, value, err, aborted);
              2: apb_xfer(1'b1, TS_WDATA_LO, 32'hAAAA_0000 + 32'(j), value, err, aborted);
              default: apb_xfer(1'b1, TABLE_Y + 12'(4 * (40 + j)), table_after, value, err, aborted);
            endcase
          end
          begin
            @(negedge pclk);
            repeat (j > 0 ? j : 0) @(negedge pclk);
            #2.5;
            // some APB resets leave the transfer driven, to show that pready stays low while the slave is in reset
            pulse_reset(core, apb, RESET_NS, !(apb && kind == 0 && j % 2 == 0));
          end
        join
        sweep_cases++;
        if (err)
          sweep_pslverr++;
        // an access that completes reads the value from before the reset or from after it, never zero
        if (kind == 0 && !aborted && !err && value !== 32'h123 && value !== 32'h44)
          fail($sformatf("FILTER read with a reset at cycle %0d ends without error and reads 0x%08x", j, value));
        repeat (6) @(negedge pclk);
        outcome = aborted ? "abandoned" : err ? "ended with pslverr" : "completed";

        // the first access after the reset is served
        apb_expect(ID, ID_VALUE, "first access after the reset");
        apb_read(CTRL, value);
        if (core && value !== 32'h1 && !(kind == 1 && !err && value === 32'h0))
          fail($sformatf("CTRL reads 0x%08x after a core reset met a CTRL write that %s (reset at cycle %0d)", value, outcome, j));
        apb_expect(FILTER, core ? 32'h44 : 32'h123, "FILTER after the reset");
        if (kind == 2) begin
          apb_read(TS_WDATA_LO, value);
          if (core && value !== 32'h0 && !(!err && value === 32'hAAAA_0000 + 32'(j)))
            fail($sformatf("TS_WDATA_LO reads 0x%08x after a core reset met a write that %s (reset at cycle %0d)", value, outcome, j));
          if (!core && value !== 32'h5555_0000 + 32'(j) && value !== 32'hAAAA_0000 + 32'(j))
            fail($sformatf("TS_WDATA_LO reads 0x%08x after an APB reset met its write", value));
        end
        if (kind == 3) begin
          apb_read(TABLE_Y + 12'(4 * (40 + j)), value);
          if (!aborted && !err && value !== table_after)
            fail($sformatf("table write completed at reset cycle %0d but the entry reads 0x%08x", j, value));
          if (core && err && value !== table_before)
            fail($sformatf("table write that ended with pslverr at reset cycle %0d changed the entry to 0x%08x", j, value));
          if (value !== table_after && value !== table_before)
            fail($sformatf("table entry reads 0x%08x after a reset met its write", value));
          apb_write(TABLE_Y + 12'(4 * (40 + j)), table_before);
        end
        if (core)
          accepts_barred = 1'b1;
      end
    end
    $display("reset sweep: %0d transfers, %0d ended with pslverr", sweep_cases, sweep_pslverr);
  endtask

  // The sweep at the minimum lengths.  The reset edge falls in three of the nine clk cycles of
  // every pclk cycle of the transfer, a different three for each of the first three kinds of
  // access, and the first access after the reset starts in its first pclk cycle, where a late
  // acknowledge or a request that was not withdrawn would show.  The minima are set by clk at
  // the scan shift rate, so the sweep also runs with clk at 100 MHz, in two places per cycle.
  task automatic reset_sweep_minimum(input bit core, input bit apb, input bit shift_rate);
    logic [31:0] value;
    logic [31:0] first_value;
    logic [31:0] table_before;
    logic [31:0] table_after;
    logic [11:0] entry;
    string outcome;
    string where;
    bit err;
    bit aborted;
    bit first_err;
    bit first_aborted;
    int lead;
    int steps;
    int clk_step;
    int cases;
    int errors;
    int abandoned;
    real offset_ns;
    phase = shift_rate ? "sweeping minimum resets over APB transfers at the shift rate" : "sweeping minimum resets over APB transfers";
    if (shift_rate)
      slow_clock(1'b1);
    cases = 0;
    errors = 0;
    abandoned = 0;
    first_refused = 0;
    for (int kind = 0; kind < 4; kind++) begin
      // before the setup phase only a core reset can start, once in each pclk cycle
      for (int j = apb ? 0 : -6; j < 6; j++) begin
        // at the functional rate three clk cycles of each pclk cycle, the other six over the other kinds
        steps = j < 0 ? 1 : shift_rate ? 2 : 3;
        for (int step = 0; step < steps; step++) begin
          clk_step = j < 0 ? 4 : (kind % 3) + 3 * step;
          offset_ns = 0.3 + real'(clk_step) * real'(period_ps) / 1000.0;
          if (shift_rate && j >= 0)
            offset_ns = 0.3 + 5.0 * real'(step) + 1.2 * real'(kind);
          lead = j < 0 ? -j : 0;
          where = $sformatf("reset at pclk cycle %0d and %0.2f ns", j, offset_ns);
          entry = TABLE_Y + 12'(4 * (32 + cases % 32));
          if (core || cases == 0)
            apb_write(FILTER, 32'h123);
          if (kind == 2)
            apb_write(TS_WDATA_LO, 32'h5555_0000 + 32'(cases));
          if (kind == 3) begin
            apb_read(entry, table_before);
            table_after = table_before ^ 32'h0000_0001;
            if (table_after[12:0] == 0)
              table_after = table_before;
          end
          fork
            begin
              repeat (lead) @(negedge pclk);
              case (kind)
                0: apb_xfer(1'b0, FILTER, 32'h0, value, err, aborted);
                1: apb_xfer(1'b1, CTRL, 32'h0, value, err, aborted);
                2: apb_xfer(1'b1, TS_WDATA_LO, 32'hAAAA_0000 + 32'(cases), value, err, aborted);
                default: apb_xfer(1'b1, entry, table_after, value, err, aborted);
              endcase
            end
            begin
              @(negedge pclk);
              repeat (j > 0 ? j : 0) @(negedge pclk);
              #(offset_ns);
              pulse_minimum(core, apb, !(apb && kind == 0 && step % 2 == 0));
              if (core)
                read_after_core_reset(FILTER, first_value);
              else begin
                apb_at_once = 1'b1;
                apb_xfer(1'b0, FILTER, 32'h0, first_value, first_err, first_aborted);
                if (first_err || first_aborted)
                  fail($sformatf("first access after a minimum APB reset ended %s (%s)", first_aborted ? "abandoned" : "with pslverr", where));
              end
            end
          join
          cases++;
          if (err)
            errors++;
          if (aborted)
            abandoned++;
          outcome = aborted ? "abandoned" : err ? "ended with pslverr" : "completed";
          if (first_value !== (core ? 32'h44 : 32'h123))
            fail($sformatf("FILTER reads 0x%08x in the first access after the reset, expected 0x%08x (%s, transfer %s)",
                           first_value, core ? 32'h44 : 32'h123, where, outcome));
          if (kind == 0 && !aborted && !err && value !== 32'h123 && value !== 32'h44)
            fail($sformatf("FILTER read met by the reset ends without error and reads 0x%08x (%s)", value, where));

          apb_expect(ID, ID_VALUE, "access after the minimum reset");
          if (core && kind == 1) begin
            apb_read(CTRL, value);
            if (value !== 32'h1 && !(!err && value === 32'h0))
              fail($sformatf("CTRL reads 0x%08x after a core reset met a CTRL write that %s (%s)", value, outcome, where));
          end
          if (kind == 2) begin
            apb_read(TS_WDATA_LO, value);
            if (core && value !== 32'h0 && !(!err && value === 32'hAAAA_0000 + 32'(cases - 1)))
              fail($sformatf("TS_WDATA_LO reads 0x%08x after a core reset met a write that %s (%s)", value, outcome, where));
            if (!core && value !== 32'h5555_0000 + 32'(cases - 1) && value !== 32'hAAAA_0000 + 32'(cases - 1))
              fail($sformatf("TS_WDATA_LO reads 0x%08x after an APB reset met its write (%s)", value, where));
          end
          if (kind == 3) begin
            apb_read(entry, value);
            if (!aborted && !err && value !== table_after)
              fail($sformatf("table write completed but the entry reads 0x%08x (%s)", value, where));
            if (core && err && value !== table_before)
              fail($sformatf("table write that ended with pslverr changed the entry to 0x%08x (%s)", value, where));
            if (value !== table_after && value !== table_before)
              fail($sformatf("table entry reads 0x%08x after a reset met its write (%s)", value, where));
            apb_write(entry, table_before);
          end
          if (core)
            accepts_barred = 1'b1;
        end
      end
    end
    if (shift_rate)
      slow_clock(1'b0);
    $display("minimum reset sweep%s: %0d transfers, %0d ended with pslverr, %0d abandoned, %0d first accesses refused",
             shift_rate ? string'(" at the shift rate") : string'(""), cases, errors, abandoned, first_refused);
  endtask

  // A core reset at its minimum length falls in every clk cycle of a table or TS_CMD write, from two
  // pclk cycles before the setup phase to one after pready. The SRAMs keep their contents through
  // rst_n, so the word read back must be the old one after pslverr and the new one otherwise.
  // TS_CMD goes to track 0 column 0, the reset value of TS_ADDR.
  localparam int WRITE_ENTRY = 200;
  int write_misses = 0;

  task automatic reset_write_sweep(input int kind);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] original;
    logic [31:0] value;
    logic [11:0] entry;
    bit err;
    bit aborted;
    longint window_ps;
    int steps;
    int errors;
    real fall_ns;
    string what;
    phase = "sweeping minimum core resets over memory writes";
    window_ps = 20000 + 10000 * (kind == 2 ? MEMORY_ACCESS_CYCLES : CORE_ACCESS_CYCLES);
    steps = int'((window_ps + period_ps - 1) / period_ps);
    errors = 0;
    entry = (kind == 0 ? TABLE_Y : TABLE_Z) + 12'(4 * WRITE_ENTRY);
    if (kind == 2) begin
      old_word = {32'hC0C0_0000, 32'h0F0F_0000};
      store_write(9'd0, 0, old_word);
      what = "track 0 column 0";
    end else begin
      apb_read(entry, original);
      old_word = {32'h0, original};
      what = $sformatf("%s entry %0d", kind == 0 ? "TABLE_Y" : "TABLE_Z", WRITE_ENTRY);
    end

    for (int step = 0; step < steps; step++) begin
      fall_ns = -20.0 + real'(step) * real'(period_ps) / 1000.0;
      new_word = old_word ^ {32'hA5A5_0000 | 32'(step), 32'h5A5A_0000 | 32'(step)};
      if (kind == 2) begin
        apb_write(TS_WDATA_LO, new_word[31:0]);
        apb_write(TS_WDATA_HI, new_word[63:32]);
      end else
        new_word[63:32] = 32'h0;

      // the setup edge comes 25 ns after this edge, and the reset falls fall_ns from it
      @(negedge pclk);
      fork
        begin
          repeat (2) @(negedge pclk);
          apb_at_once = 1'b1;
          if (kind == 2)
            apb_xfer(1'b1, TS_CMD, 32'h2, value, err, aborted);
          else
            apb_xfer(1'b1, entry, new_word[31:0], value, err, aborted);
        end
        begin
          #(25.0 + fall_ns);
          pulse_minimum(1'b1, 1'b0);
        end
      join
      accepts_barred = 1'b1;
      if (err)
        errors++;

      if (kind == 2) begin
        first_core_access();
        apb_write(TS_CMD, 32'h1);
        apb_read(TS_RDATA_LO, word[31:0]);
        apb_read(TS_RDATA_HI, word[63:32]);
      end else begin
        read_after_core_reset(entry, value);
        word = {32'h0, value};
      end
      if (word !== (err ? old_word : new_word)) begin
        write_misses++;
        $display("%s reads %0x after a write that ended %s with rst_n falling %0.2f ns from its setup edge, expected the %s word %0x",
                 what, word, err ? string'("with pslverr") : string'("without error"), fall_ns,
                 err ? string'("old") : string'("new"), err ? old_word : new_word);
      end
      old_word = word;
    end
    if (kind != 2)
      apb_write(entry, original);
    $display("minimum core reset over %s writes: %0d reset times, %0d writes ended with pslverr",
             kind == 0 ? string'("TABLE_Y") : kind == 1 ? string'("TABLE_Z") : string'("TS_CMD"), steps, errors);
  endtask

  task automatic run_reset(input bit core, input bit apb, input bit random_start, input bit minimum_start);
    logic [31:0] value;
    bit stopped;
    if (random_start) begin
      // no reset yet: the block starts from whatever state it powered up in
      rst_n = 1'b1;
      presetn = 1'b1;
      bp_mode = 1;
      for (int step = 0; step < 60; step++) begin
        @(negedge pclk);
        psel = 1'($urandom);
        penable = 1'($urandom);
        pwrite = 1'($urandom);
        paddr = 12'($urandom);
        pwdata = $urandom;
        cl_valid = 1'($urandom);
        cl_data = {$urandom, $urandom, $urandom, $urandom};
      end
      psel = 1'b0;
      penable = 1'b0;
      cl_valid = 1'b0;
      #($urandom % 7);
      if (minimum_start)
        pulse_minimum(1'b1, 1'b1);
      else
        pulse_reset(1'b1, 1'b1, RESET_NS);
      repeat (4) @(negedge pclk);
      armed = 1'b1;
    end else
      power_up();

    if (core) begin
      load_prefix("reset_a");
      load_case("reset_b");
      got_words.delete();
      call(P_CONFIGURE_TABLES);
      release_hold();
      reset_in_traffic(apb);

      // after a core reset the next case decodes against a fresh model
      start_case(1'b0);
      compare_mode = 1;
      run_source(1'b0, 1, int'(clusters[0]), 1, stopped);
      call(P_FINISH, frame_setting(), "after the reset");
      call(P_STORE, 12);

      // a long core reset ends every access with pslverr
      fork
        pulse_reset(1'b1, 1'b0, 1500.0);
        begin
          repeat (20) @(negedge pclk);
          apb_expect(ID, ID_VALUE, "ID during a core reset");
          apb_read(FILTER, value, 1'b1);
        end
      join
      repeat (6) @(negedge pclk);
    end else begin
      load_case("reset_a");
      start_case(1'b1);
      apb_reset_in_traffic();
      call(P_FINISH, frame_setting(), "through the APB resets");
    end

    reset_sweep(core, apb);

    // the block works after the sweep
    if (core) begin
      start_case(1'b0);
      compare_mode = 1;
      run_source(1'b0, 1, int'(clusters[0]), 0, stopped);
      call(P_FINISH, frame_setting(), "after the reset sweep");
    end

    // MINIMUM LENGTHS
    // The same steps with every reset at exactly its minimum low time, each followed by an
    // access in its first cycle.
    phase = "resets at the minimum lengths";
    pulse_minimum(1'b1, 1'b0);
    if (core) begin
      load_prefix("reset_a");
      load_case("reset_b");
      got_words.delete();
      first_core_access();
      call(P_CONFIGURE);
      release_hold();
      reset_in_traffic(apb, 1'b1);
      start_case(1'b0, 1'b1);
      compare_mode = 1;
      run_source(1'b0, 1, int'(clusters[0]), 1, stopped);
      call(P_FINISH, frame_setting(), "after the minimum reset");
      call(P_STORE, 4);
    end else begin
      load_case("reset_a");
      start_case(1'b0, 1'b1);
      apb_reset_in_traffic(1'b1);
      call(P_FINISH, frame_setting(), "through the minimum APB resets");
    end

    reset_sweep_minimum(core, apb, 1'b0);
    reset_sweep_minimum(core, apb, 1'b1);
    if (core && !apb) begin
      for (int kind = 0; kind < 3; kind++)
        reset_write_sweep(kind);
      if (write_misses != 0)
        fail($sformatf("%0d memory words disagree with the outcome of a write that a core reset met", write_misses));
    end

    if (core) begin
      start_case(1'b0);
      compare_mode = 1;
      run_source(1'b0, 1, int'(clusters[0]), 0, stopped);
      call(P_FINISH, frame_setting(), "after the minimum reset sweep");
    end
  endtask


  // WATCHDOG
  initial begin
    #1;
    #(400_000.0 + 200_000.0 * period_ns);
    fail($sformatf("watchdog, with %0d words out, %0d clusters accepted, bus %0d/%0d, source %0d/%0d, procedure %0d/%0d",
                   got_words.size(), accept_count, apb_served, apb_posted, source_served, source_posted, step_served, step_posted));
  end

  // MAIN
  int reset_kind = 0;

  initial begin
    #1;
    load_tables();
    case (test)
      "workload":     run_workload();
      "roundtrip":    run_roundtrip();
      "backpressure": run_backpressure();
      "grid":         run_grid();
      "tables":       run_tables();
      "idle":         run_idle();
      "apb_store":    run_apb_store();
      "passthrough":  run_passthrough();
      "filter_change": run_filter_change();
      "reset_core":   reset_kind = 1;
      "reset_apb":    reset_kind = 2;
      "reset_both":   reset_kind = 3;
      default:        fail("unknown test");
    endcase
    if (reset_kind != 0)
      run_reset(reset_kind != 2, reset_kind != 1, reset_kind != 1, reset_kind == 2);
    repeat (10) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
