// APB slave in pclk, passing each transfer into clk by a four-phase request and acknowledge.
module spine_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,

  // APB PORT
  // Byte lanes and the write data above bit 11 address or hold nothing.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_n,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_addr,     // word address
  output logic [11:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_slverr
);

  logic        sel_q;
  logic        enable_q;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [11:0] wdata_q;
  logic        hold_clk;
  logic        request;
  logic        served;          // the access phase on the bus has had its ready
  logic        start;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        request_sync;
  logic [31:0] hold_rdata;
  logic        hold_slverr;

  // INPUT REGISTERS
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      sel_q <= 1'b0;
      enable_q <= 1'b0;
    end else begin
      sel_q <= apb_sel;
      enable_q <= apb_enable;
    end
  end

  // Address, data and direction are frozen while the request is up, because
  // the clk side samples them directly once it sees the request. presetn does
  // not open the gate, because the clk side can still take the request for
  // two cycles after the edge that clears it. The register has no reset.
  mti_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (!request),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write_q <= apb_write;
    addr_q <= apb_addr[11:2];
    wdata_q <= apb_wdata[11:0];
  end

  // PCLK HALF OF THE HANDSHAKE
  // A transfer starts on any selected cycle that has not been served, so that an
  // access already in its access phase when presetn ends is still taken.
  assign start = !request && sel_q && (!served || !enable_q) && !acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      served <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= 1'b0;
      if (start) begin
        request <= 1'b1;
        served <= 1'b0;
      end
      if (request && acknowledge_sync) begin
        request <= 1'b0;
        served <= 1'b1;
        apb_ready <= 1'b1;
        apb_slverr <= hold_slverr;
        apb_rdata <= hold_rdata;
      end
    end
  end

  mti_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // CLK HALF OF THE HANDSHAKE
  mti_sync u_request_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign access = rst_n && request_sync && !acknowledge;
  assign access_write = write_q;
  assign access_addr = addr_q;
  assign access_wdata = wdata_q;

  // The acknowledge has no clk reset, so that a request served before rst_n is
  // not served again after it. It falls with the request, which presetn clears.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Read data is not reset, so that a read already acknowledged survives a clk reset.
  always_ff @(posedge clk) begin
    if (access) begin
      hold_rdata <= access_rdata;
      hold_slverr <= access_slverr;
    end
  end

endmodule
