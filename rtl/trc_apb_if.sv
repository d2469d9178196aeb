// APB3 slave on pclk that answers the ID register and hands every core access across to clk.
module trc_apb_if (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_reset_next_n,

  // APB
  input  logic        psel,
  input  logic        pwrite,
  // Byte address of a word register, so the two low bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE WITH THE CORE
  input  logic        core_reset_n,       // clk domain
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,    // word address
  output logic [31:0] request_data,
  input  logic        acknowledge,        // clk domain
  input  logic        response_error,     // clk domain, stable while acknowledge is seen
  input  logic [31:0] response_data,      // clk domain, stable while acknowledge is seen
  input  logic        response_kept       // clk domain, stable while acknowledge is seen
);

  localparam logic [31:0] ID_VALUE = 32'h7C35_0001;

  // SYNCHRONIZERS
  logic acknowledge_seen;
  logic core_running;   // core reset copy, low while the core is in reset

  trc_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  trc_sync u_core_reset_sync (
    .clk      (pclk),
    .data_in  (core_reset_n),
    .data_out (core_running)
  );

  // ADDRESS DECODE
  logic [9:0] word_address;
  logic       id_hit;
  logic       core_hit;

  assign word_address = paddr[11:2];
  assign id_hit       = word_address == 10'd0;
  assign core_hit     = word_address[9] | (word_address[8:4] == 5'd0 && !id_hit);

  // TRANSFER CONTROL
  logic        request_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        reset_seen_q;   // core reset seen while the request is high
  logic        start;
  logic        answer_here;
  logic        raise;
  logic        stopped;
  logic        abort;
  logic        complete;

  assign start       = psel && !pready_q && !request_q;
  assign answer_here = start && (!core_hit || !core_running);

  // A new request waits until the previous acknowledge has been seen low. An acknowledge still on its way
  // for an access cut short by presetn has gone by then if presetn lasts three pclk plus four clk periods.
  assign raise = start && core_hit && core_running && !acknowledge_seen;

  // A write that its SRAM has taken is kept through a core reset and completes without an error. Its
  // acknowledge rises no later than the source of the reset copy falls, so it is seen at most one edge after
  // the reset copy. An access is therefore aborted one edge after the reset copy is first seen, or at once
  // when the acknowledge seen belongs to an access that the reset undoes.
  assign stopped  = !core_running || reset_seen_q;
  assign abort    = request_q && stopped && (acknowledge_seen ? !response_kept : reset_seen_q);
  assign complete = request_q && acknowledge_seen && (response_kept || !stopped);

  always_ff @(posedge pclk) begin
    reset_seen_q <= request_q && stopped;
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      request_q <= 1'b0;
    end else if (raise) begin
      request_q <= 1'b1;
    end else if (abort || complete) begin
      request_q <= 1'b0;
    end
  end

  // pready falls one edge ahead of the reset, so no transfer completes into logic being reset.
  always_ff @(posedge pclk) begin
    pready_q <= apb_reset_next_n && apb_reset_n && (answer_here || abort || complete);
  end

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      pslverr_q <= 1'b0;
    end else begin
      pslverr_q <= (answer_here && !id_hit) || abort || (complete && response_error && !response_kept);
    end
  end

  always_ff @(posedge pclk) begin
    if (answer_here && id_hit && !pwrite) begin
      prdata_q <= ID_VALUE;
    end else if (complete && !request_write && !response_error) begin
      prdata_q <= response_data;
    end else begin
      prdata_q <= 32'd0;
    end
  end

  // CROSSING REGISTERS
  logic        write_q;
  logic [9:0]  address_q;
  logic [31:0] data_q;

  always_ff @(posedge pclk) begin
    if (raise) begin
      write_q   <= pwrite;
      address_q <= word_address;
      data_q    <= pwdata;
    end
  end

  // OUTPUTS
  assign request         = request_q;
  assign request_write   = write_q;
  assign request_address = address_q;
  assign request_data    = data_q;
  assign pready          = pready_q;
  assign pslverr         = pslverr_q;
  assign prdata          = prdata_q;

endmodule
