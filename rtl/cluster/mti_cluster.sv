// Albany-MTI cluster: the fabric spine and eight compute cores.
module mti_cluster
  import mti_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // FABRIC IN
  input  logic [31:0] fin0_data,
  input  logic [4:0]  fin0_tag,
  input  logic        fin0_valid,
  output logic        fin0_credit,
  input  logic [31:0] fin1_data,
  input  logic [4:0]  fin1_tag,
  input  logic        fin1_valid,
  output logic        fin1_credit,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  // SCAN
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // FABRIC OUT
  output logic [31:0] fout0_data,
  output logic [4:0]  fout0_tag,
  output logic        fout0_valid,
  input  logic        fout0_credit,
  output logic [31:0] fout1_data,
  output logic [4:0]  fout1_tag,
  output logic        fout1_valid,
  input  logic        fout1_credit
);

  logic [7:0]         core_rst_n;
  logic [7:0]         qin0_valid;
  logic [7:0][1:0]    qin0_queue;
  logic [7:0][31:0]   qin0_data;
  logic [7:0]         qin1_valid;
  logic [7:0][1:0]    qin1_queue;
  logic [7:0][31:0]   qin1_data;
  logic [7:0][7:0]    qcredit;
  logic [7:0]         desc_valid;
  logic [7:0][2:0]    desc_slot;
  logic [7:0][127:0]  desc_data;
  logic [7:0][7:0]    desc_done;
  logic [7:0]         res_valid;
  logic [7:0][31:0]   res_data;
  logic [7:0][4:0]    res_tag;
  logic [7:0]         res_chan;
  logic [7:0]         res_credit;
  logic [7:0]         stat_issue;
  logic [7:0]         stat_err_busy;
  logic [7:0]         stat_err_bad;
  logic [7:0]         cout_valid;         // cascade out of core k
  logic [7:0][31:0]   cout_data;
  logic [7:0]         cout_credit;

  // Spine chains are stitched after placement, so their outputs are open here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SPINE_SCAN_CHAINS-1:0] spine_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign spine_scan_in = scan_in[SCAN_CHAINS-1:CORES*CORE_SCAN_CHAINS];
  assign scan_out[SCAN_CHAINS-1:CORES*CORE_SCAN_CHAINS] = '0;

  // SPINE
  mti_spine u_spine (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (scan_en),
    .fin_data       ({fin1_data, fin0_data}),
    .fin_tag        ({fin1_tag, fin0_tag}),
    .fin_valid      ({fin1_valid, fin0_valid}),
    .fin_credit     ({fin1_credit, fin0_credit}),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .fout_data      ({fout1_data, fout0_data}),
    .fout_tag       ({fout1_tag, fout0_tag}),
    .fout_valid     ({fout1_valid, fout0_valid}),
    .fout_credit    ({fout1_credit, fout0_credit}),
    .core_rst_n     (core_rst_n),
    .qin0_valid     (qin0_valid),
    .qin0_queue     (qin0_queue),
    .qin0_data      (qin0_data),
    .qin1_valid     (qin1_valid),
    .qin1_queue     (qin1_queue),
    .qin1_data      (qin1_data),
    .qcredit        (qcredit),
    .desc_valid     (desc_valid),
    .desc_slot      (desc_slot),
    .desc_data      (desc_data),
    .desc_done      (desc_done),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .res_chan       (res_chan),
    .res_credit     (res_credit),
    .stat_issue     (stat_issue),
    .stat_err_busy  (stat_err_busy),
    .stat_err_bad   (stat_err_bad),
    .cascade_valid  ({cout_valid[7], cout_valid[3]}),
    .cascade_data   ({cout_data[7], cout_data[3]}),
    .cascade_credit ({cout_credit[7], cout_credit[3]})
  );

  // CORES
  // stat_busy stays open because the stations keep their own slot masks, and
  // cin_credit of cores 0 and 4 is open because their cascade inputs are tied off.
  /* verilator lint_off PINCONNECTEMPTY */

  // NORTH ROW

  mti_core u_core0 (
    .clk           (clk),
    .rst_n         (core_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2:0]),
    .scan_out      (scan_out[2:0]),
    .qin0_valid    (qin0_valid[0]),
    .qin0_queue    (qin0_queue[0]),
    .qin0_data     (qin0_data[0]),
    .qin1_valid    (qin1_valid[0]),
    .qin1_queue    (qin1_queue[0]),
    .qin1_data     (qin1_data[0]),
    .qcredit       (qcredit[0]),
    .desc_valid    (desc_valid[0]),
    .desc_slot     (desc_slot[0]),
    .desc_data     (desc_data[0]),
    .desc_done     (desc_done[0]),
    .res_valid     (res_valid[0]),
    .res_data      (res_data[0]),
    .res_tag       (res_tag[0]),
    .res_chan      (res_chan[0]),
    .res_credit    (res_credit[0]),
    .stat_busy     (),
    .stat_issue    (stat_issue[0]),
    .stat_err_busy (stat_err_busy[0]),
    .stat_err_bad  (stat_err_bad[0]),
    .cin_valid     (1'b0),
    .cin_data      (32'd0),
    .cin_credit    (),
    .cout_valid    (cout_valid[0]),
    .cout_data     (cout_data[0]),
    .cout_credit   (cout_credit[0])
  );

  mti_core u_core1 (
    .clk           (clk),
    .rst_n         (core_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:3]),
    .scan_out      (scan_out[5:3]),
    .qin0_valid    (qin0_valid[1]),
    .qin0_queue    (qin0_queue[1]),
    .qin0_data     (qin0_data[1]),
    .qin1_valid    (qin1_valid[1]),
    .qin1_queue    (qin1_queue[1]),
    .qin1_data     (qin1_data[1]),
    .qcredit       (qcredit[1]),
    .desc_valid    (desc_valid[1]),
    .desc_slot     (desc_slot[1]),
    .desc_data     (desc_data[1]),
    .desc_done     (desc_done[1]),
    .res_valid     (res_valid[1]),
    .res_data      (res_data[1]),
    .res_tag       (res_tag[1]),
    .res_chan      (res_chan[1]),
    .res_credit    (res_credit[1]),
    .stat_busy     (),
    .stat_issue    (stat_issue[1]),
    .stat_err_busy (stat_err_busy[1]),
    .stat_err_bad  (stat_err_bad[1]),
    .cin_valid     (cout_valid[0]),
    .cin_data      (cout_data[0]),
    .cin_credit    (cout_credit[0]),
    .cout_valid    (cout_valid[1]),
    .cout_data     (cout_data[1]),
    .cout_credit   (cout_credit[1])
  );

  mti_core u_core2 (
    .clk           (clk),
    .rst_n         (core_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8:6]),
    .scan_out      (scan_out[8:6]),
    .qin0_valid    (qin0_valid[2]),
    .qin0_queue    (qin0_queue[2]),
    .qin0_data     (qin0_data[2]),
    .qin1_valid    (qin1_valid[2]),
    .qin1_queue    (qin1_queue[2]),
    .qin1_data     (qin1_data[2]),
    .qcredit       (qcredit[2]),
    .desc_valid    (desc_valid[2]),
    .desc_slot     (desc_slot[2]),
    .desc_data     (desc_data[2]),
    .desc_done     (desc_done[2]),
    .res_valid     (res_valid[2]),
    .res_data      (res_data[2]),
    .res_tag       (res_tag[2]),
    .res_chan      (res_chan[2]),
    .res_credit    (res_credit[2]),
    .stat_busy     (),
    .stat_issue    (stat_issue[2]),
    .stat_err_busy (stat_err_busy[2]),
    .stat_err_bad  (stat_err_bad[2]),
    .cin_valid     (cout_valid[1]),
    .cin_data      (cout_data[1]),
    .cin_credit    (cout_credit[1]),
    .cout_valid    (cout_valid[2]),
    .cout_data     (cout_data[2]),
    .cout_credit   (cout_credit[2])
  );

  mti_core u_core3 (
    .clk           (clk),
    .rst_n         (core_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:9]),
    .scan_out      (scan_out[11:9]),
    .qin0_valid    (qin0_valid[3]),
    .qin0_queue    (qin0_queue[3]),
    .qin0_data     (qin0_data[3]),
    .qin1_valid    (qin1_valid[3]),
    .qin1_queue    (qin1_queue[3]),
    .qin1_data     (qin1_data[3]),
    .qcredit       (qcredit[3]),
    .desc_valid    (desc_valid[3]),
    .desc_slot     (desc_slot[3]),
    .desc_data     (desc_data[3]),
    .desc_done     (desc_done[3]),
    .res_valid     (res_valid[3]),
    .res_data      (res_data[3]),
    .res_tag       (res_tag[3]),
    .res_chan      (res_chan[3]),
    .res_credit    (res_credit[3]),
    .stat_busy     (),
    .stat_issue    (stat_issue[3]),
    .stat_err_busy (stat_err_busy[3]),
    .stat_err_bad  (stat_err_bad[3]),
    .cin_valid     (cout_valid[2]),
    .cin_data      (cout_data[2]),
    .cin_credit    (cout_credit[2]),
    .cout_valid    (cout_valid[3]),
    .cout_data     (cout_data[3]),
    .cout_credit   (cout_credit[3])
  );

  // SOUTH ROW

  mti_core u_core4 (
    .clk           (clk),
    .rst_n         (core_rst_n[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[14:12]),
    .scan_out      (scan_out[14:12]),
    .qin0_valid    (qin0_valid[4]),
    .qin0_queue    (qin0_queue[4]),
    .qin0_data     (qin0_data[4]),
    .qin1_valid    (qin1_valid[4]),
    .qin1_queue    (qin1_queue[4]),
    .qin1_data     (qin1_data[4]),
    .qcredit       (qcredit[4]),
    .desc_valid    (desc_valid[4]),
    .desc_slot     (desc_slot[4]),
    .desc_data     (desc_data[4]),
    .desc_done     (desc_done[4]),
    .res_valid     (res_valid[4]),
    .res_data      (res_data[4]),
    .res_tag       (res_tag[4]),
    .res_chan      (res_chan[4]),
    .res_credit    (res_credit[4]),
    .stat_busy     (),
    .stat_issue    (stat_issue[4]),
    .stat_err_busy (stat_err_busy[4]),
    .stat_err_bad  (stat_err_bad[4]),
    .cin_valid     (1'b0),
    .cin_data      (32'd0),
    .cin_credit    (),
    .cout_valid    (cout_valid[4]),
    .cout_data     (cout_data[4]),
    .cout_credit   (cout_credit[4])
  );

  mti_core u_core5 (
    .clk           (clk),
    .rst_n         (core_rst_n[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[17:15]),
    .scan_out      (scan_out[17:15]),
    .qin0_valid    (qin0_valid[5]),
    .qin0_queue    (qin0_queue[5]),
    .qin0_data     (qin0_data[5]),
    .qin1_valid    (qin1_valid[5]),
    .qin1_queue    (qin1_queue[5]),
    .qin1_data     (qin1_data[5]),
    .qcredit       (qcredit[5]),
    .desc_valid    (desc_valid[5]),
    .desc_slot     (desc_slot[5]),
    .desc_data     (desc_data[5]),
    .desc_done     (desc_done[5]),
    .res_valid     (res_valid[5]),
    .res_data      (res_data[5]),
    .res_tag       (res_tag[5]),
    .res_chan      (res_chan[5]),
    .res_credit    (res_credit[5]),
    .stat_busy     (),
    .stat_issue    (stat_issue[5]),
    .stat_err_busy (stat_err_busy[5]),
    .stat_err_bad  (stat_err_bad[5]),
    .cin_valid     (cout_valid[4]),
    .cin_data      (cout_data[4]),
    .cin_credit    (cout_credit[4]),
    .cout_valid    (cout_valid[5]),
    .cout_data     (cout_data[5]),
    .cout_credit   (cout_credit[5])
  );

  mti_core u_core6 (
    .clk           (clk),
    .rst_n         (core_rst_n[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20:18]),
    .scan_out      (scan_out[20:18]),
    .qin0_valid    (qin0_valid[6]),
    .qin0_queue    (qin0_queue[6]),
    .qin0_data     (qin0_data[6]),
    .qin1_valid    (qin1_valid[6]),
    .qin1_queue    (qin1_queue[6]),
    .qin1_data     (qin1_data[6]),
    .qcredit       (qcredit[6]),
    .desc_valid    (desc_valid[6]),
    .desc_slot     (desc_slot[6]),
    .desc_data     (desc_data[6]),
    .desc_done     (desc_done[6]),
    .res_valid     (res_valid[6]),
    .res_data      (res_data[6]),
    .res_tag       (res_tag[6]),
    .res_chan      (res_chan[6]),
    .res_credit    (res_credit[6]),
    .stat_busy     (),
    .stat_issue    (stat_issue[6]),
    .stat_err_busy (stat_err_busy[6]),
    .stat_err_bad  (stat_err_bad[6]),
    .cin_valid     (cout_valid[5]),
    .cin_data      (cout_data[5]),
    .cin_credit    (cout_credit[5]),
    .cout_valid    (cout_valid[6]),
    .cout_data     (cout_data[6]),
    .cout_credit   (cout_credit[6])
  );

  mti_core u_core7 (
    .clk           (clk),
    .rst_n         (core_rst_n[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:21]),
    .scan_out      (scan_out[23:21]),
    .qin0_valid    (qin0_valid[7]),
    .qin0_queue    (qin0_queue[7]),
    .qin0_data     (qin0_data[7]),
    .qin1_valid    (qin1_valid[7]),
    .qin1_queue    (qin1_queue[7]),
    .qin1_data     (qin1_data[7]),
    .qcredit       (qcredit[7]),
    .desc_valid    (desc_valid[7]),
    .desc_slot     (desc_slot[7]),
    .desc_data     (desc_data[7]),
    .desc_done     (desc_done[7]),
    .res_valid     (res_valid[7]),
    .res_data      (res_data[7]),
    .res_tag       (res_tag[7]),
    .res_chan      (res_chan[7]),
    .res_credit    (res_credit[7]),
    .stat_busy     (),
    .stat_issue    (stat_issue[7]),
    .stat_err_busy (stat_err_busy[7]),
    .stat_err_bad  (stat_err_bad[7]),
    .cin_valid     (cout_valid[6]),
    .cin_data      (cout_data[6]),
    .cin_credit    (cout_credit[6]),
    .cout_valid    (cout_valid[7]),
    .cout_data     (cout_data[7]),
    .cout_credit   (cout_credit[7])
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
