// Fabric spine of the cluster: ingress, admission, stations, merge, registers and resets.
module mti_spine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pclk,
  input  logic               presetn,
  input  logic               scan_en,

  // FABRIC IN
  input  logic [1:0][31:0]   fin_data,
  input  logic [1:0][4:0]    fin_tag,
  input  logic [1:0]         fin_valid,
  output logic [1:0]         fin_credit,

  // APB
  input  logic [11:0]        apb_addr,
  input  logic               apb_sel,
  input  logic               apb_enable,
  input  logic               apb_write,
  input  logic [31:0]        apb_wdata,
  output logic [31:0]        apb_rdata,
  output logic               apb_ready,
  output logic               apb_slverr,

  // FABRIC OUT
  output logic [1:0][31:0]   fout_data,
  output logic [1:0][4:0]    fout_tag,
  output logic [1:0]         fout_valid,
  input  logic [1:0]         fout_credit,

  // CORES
  output logic [7:0]         core_rst_n,
  output logic [7:0]         qin0_valid,
  output logic [7:0][1:0]    qin0_queue,
  output logic [7:0][31:0]   qin0_data,
  output logic [7:0]         qin1_valid,
  output logic [7:0][1:0]    qin1_queue,
  output logic [7:0][31:0]   qin1_data,
  input  logic [7:0][7:0]    qcredit,
  output logic [7:0]         desc_valid,
  output logic [7:0][2:0]    desc_slot,
  output logic [7:0][127:0]  desc_data,
  input  logic [7:0][7:0]    desc_done,
  input  logic [7:0]         res_valid,
  input  logic [7:0][31:0]   res_data,
  input  logic [7:0][4:0]    res_tag,
  input  logic [7:0]         res_chan,
  output logic [7:0]         res_credit,
  input  logic [7:0]         stat_issue,
  input  logic [7:0]         stat_err_busy,
  input  logic [7:0]         stat_err_bad,

  // CASCADE EXITS OF CORES 3 AND 7
  input  logic [1:0]         cascade_valid,
  input  logic [1:0][31:0]   cascade_data,
  output logic [1:0]         cascade_credit
);

  // RESETS AND GRANTS
  logic        west_rst_n;
  logic [3:0]  station_rst_n;
  logic        merge_rst_n;
  logic        presetn_clk_n;
  logic        apb_rst_n;
  logic        assembly_grant;
  logic        result_grant;
  logic        pass_grant;
  logic        fabric_grant;

  // WEST END
  logic [1:0][4:0]  head_tag;
  logic [1:0][7:0]  head_route;
  logic [1:0]       head_valid;
  logic [1:0]       admit;
  logic [1:0]       lookup_valid;
  logic [1:0][1:0]  lookup_kind;
  logic [1:0][2:0]  lookup_core;
  logic [1:0][1:0]  lookup_queue;
  logic [1:0]       lookup_out;
  logic [1:0][4:0]  lookup_tag;
  logic [1:0][31:0] lookup_data;
  logic [1:0]       route_drop;
  logic [1:0]       reset_drop;
  logic [1:0][6:0]  blocked;

  // REGISTERS
  logic             access;
  logic             access_write;
  logic [9:0]       access_addr;
  logic [11:0]      access_wdata;
  logic [31:0]      access_rdata;
  logic             access_slverr;
  logic [1:0]       route_write;
  logic [4:0]       route_index;
  logic [7:0]       route_data;
  logic [1:0][7:0]  route_rdata;
  logic [1:0][4:0]  cascade_tag;
  logic [1:0]       cascade_chan;
  logic             cmd_valid;
  logic [2:0]       cmd_core;
  logic [1:0]       cmd_kind;
  logic [1:0]       cmd_queue;
  logic [2:0]       cmd_slot;

  // STATIONS
  logic [7:0][7:0]  queue_credit;
  logic [7:0]       assembly_free;
  logic [7:0][7:0]  busy;
  logic [7:0]       step_issue;
  logic [7:0]       refused;
  logic [3:0]       column_station_refused;
  logic [7:0]       result_valid;
  logic [7:0][37:0] result_word;

  // MID-SPINE
  logic [1:0]       pass_valid;
  logic [1:0]       pass_out;
  logic [1:0][4:0]  pass_tag;
  logic [1:0][31:0] pass_data;
  logic [1:0]       merge_pass_credit;
  logic [1:0]       pass_credit;

  spine_reset u_reset (
    .clk            (clk),
    .pclk           (pclk),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .west_rst_n     (west_rst_n),
    .station_rst_n  (station_rst_n),
    .merge_rst_n    (merge_rst_n),
    .core_rst_n     (core_rst_n),
    .presetn_clk_n  (presetn_clk_n),
    .apb_rst_n      (apb_rst_n),
    .assembly_grant (assembly_grant),
    .result_grant   (result_grant),
    .pass_grant     (pass_grant),
    .fabric_grant   (fabric_grant)
  );

  // INGRESS AND ROUTES
  for (genvar c = 0; c < 2; c++) begin : g_channel
    spine_ingress u_ingress (
      .clk          (clk),
      .rst_n        (west_rst_n),
      .scan_en      (scan_en),
      .fabric_grant (fabric_grant),
      .fin_data     (fin_data[c]),
      .fin_tag      (fin_tag[c]),
      .fin_valid    (fin_valid[c]),
      .fin_credit   (fin_credit[c]),
      .head_tag     (head_tag[c]),
      .head_route   (head_route[c]),
      .head_valid   (head_valid[c]),
      .admit        (admit[c]),
      .lookup_valid (lookup_valid[c]),
      .lookup_kind  (lookup_kind[c]),
      .lookup_core  (lookup_core[c]),
      .lookup_queue (lookup_queue[c]),
      .lookup_out   (lookup_out[c]),
      .lookup_tag   (lookup_tag[c]),
      .lookup_data  (lookup_data[c]),
      .route_drop   (route_drop[c]),
      .reset_drop   (reset_drop[c]),
      .blocked      (blocked[c])
    );

    spine_route_table u_route_table (
      .clk          (clk),
      .rst_n        (west_rst_n),
      .scan_en      (scan_en),
      .write        (route_write[c]),
      .index        (route_index),
      .write_data   (route_data),
      .read_data    (route_rdata[c]),
      .lookup_tag   (head_tag[c]),
      .lookup_entry (head_route[c])
    );
  end

  spine_admit u_admit (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .head_valid    (head_valid),
    .head_route    (head_route),
    .admit         (admit),
    .queue_credit  (queue_credit),
    .assembly_free (assembly_free),
    .pass_credit   (pass_credit)
  );

  // APB AND REGISTERS
  spine_apb u_apb (
    .pclk          (pclk),
    .apb_rst_n     (apb_rst_n),
    .scan_en       (scan_en),
    .apb_addr      (apb_addr),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .clk           (clk),
    .rst_n         (west_rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .access_slverr (access_slverr)
  );

  spine_regs u_regs (
    .clk             (clk),
    .rst_n           (west_rst_n),
    .presetn_clk_n   (presetn_clk_n),
    .access          (access),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .access_slverr   (access_slverr),
    .route_write     (route_write),
    .route_index     (route_index),
    .route_data      (route_data),
    .route_rdata     (route_rdata),
    .cascade_tag     (cascade_tag),
    .cascade_chan    (cascade_chan),
    .cmd_valid       (cmd_valid),
    .cmd_core        (cmd_core),
    .cmd_kind        (cmd_kind),
    .cmd_queue       (cmd_queue),
    .cmd_slot        (cmd_slot),
    .blocked         (blocked),
    .busy            (busy),
    .refused         (refused),
    .station_refused (|column_station_refused),
    .route_drop      (route_drop),
    .reset_drop      (reset_drop),
    .step_issue      (step_issue)
  );

  // STATIONS
  for (genvar col = 0; col < 4; col++) begin : g_column
    logic [1:0]        column_qin0_valid;
    logic [1:0]        column_qin0_queue;
    logic [31:0]       column_qin0_data;
    logic [1:0]        column_qin1_valid;
    logic [1:0]        column_qin1_queue;
    logic [31:0]       column_qin1_data;
    logic [1:0]        column_desc_valid;
    logic [1:0][2:0]   column_desc_slot;
    logic [1:0][127:0] column_desc_data;
    logic [1:0][7:0]   column_queue_credit;
    logic [1:0]        column_assembly_free;
    logic [1:0][7:0]   column_busy;
    logic [1:0]        column_step_issue;
    logic [1:0]        column_refused;
    logic [1:0]        column_result_valid;
    logic [1:0][37:0]  column_result_word;

    spine_station #(
      .COLUMN (col)
    ) u_station (
      .clk             (clk),
      .rst_n           (station_rst_n[col]),
      .scan_en         (scan_en),
      .assembly_grant  (assembly_grant),
      .lookup_valid    (lookup_valid),
      .lookup_kind     (lookup_kind),
      .lookup_core     (lookup_core),
      .lookup_queue    (lookup_queue),
      .lookup_data     (lookup_data),
      .cmd_valid       (cmd_valid),
      .cmd_core        (cmd_core),
      .cmd_kind        (cmd_kind),
      .cmd_queue       (cmd_queue),
      .cmd_slot        (cmd_slot),
      .qin0_valid      (column_qin0_valid),
      .qin0_queue      (column_qin0_queue),
      .qin0_data       (column_qin0_data),
      .qin1_valid      (column_qin1_valid),
      .qin1_queue      (column_qin1_queue),
      .qin1_data       (column_qin1_data),
      .qcredit         ({qcredit[col + 4], qcredit[col]}),
      .desc_valid      (column_desc_valid),
      .desc_slot       (column_desc_slot),
      .desc_data       (column_desc_data),
      .desc_done       ({desc_done[col + 4], desc_done[col]}),
      .res_valid       ({res_valid[col + 4], res_valid[col]}),
      .res_data        ({res_data[col + 4], res_data[col]}),
      .res_tag         ({res_tag[col + 4], res_tag[col]}),
      .res_chan        ({res_chan[col + 4], res_chan[col]}),
      .stat_issue      ({stat_issue[col + 4], stat_issue[col]}),
      .stat_err_busy   ({stat_err_busy[col + 4], stat_err_busy[col]}),
      .stat_err_bad    ({stat_err_bad[col + 4], stat_err_bad[col]}),
      .queue_credit    (column_queue_credit),
      .assembly_free   (column_assembly_free),
      .busy            (column_busy),
      .step_issue      (column_step_issue),
      .refused         (column_refused),
      .station_refused (column_station_refused[col]),
      .result_valid    (column_result_valid),
      .result_word     (column_result_word)
    );

    for (genvar r = 0; r < 2; r++) begin : g_row
      assign qin0_valid[col + 4 * r] = column_qin0_valid[r];
      assign qin0_queue[col + 4 * r] = column_qin0_queue;
      assign qin0_data[col + 4 * r] = column_qin0_data;
      assign qin1_valid[col + 4 * r] = column_qin1_valid[r];
      assign qin1_queue[col + 4 * r] = column_qin1_queue;
      assign qin1_data[col + 4 * r] = column_qin1_data;
      assign desc_valid[col + 4 * r] = column_desc_valid[r];
      assign desc_slot[col + 4 * r] = column_desc_slot[r];
      assign desc_data[col + 4 * r] = column_desc_data[r];
      assign queue_credit[col + 4 * r] = column_queue_credit[r];
      assign assembly_free[col + 4 * r] = column_assembly_free[r];
      assign busy[col + 4 * r] = column_busy[r];
      assign step_issue[col + 4 * r] = column_step_issue[r];
      assign refused[col + 4 * r] = column_refused[r];
      assign result_valid[col + 4 * r] = column_result_valid[r];
      assign result_word[col + 4 * r] = column_result_word[r];
    end
  end

  // MID-SPINE AND MERGE
  spine_relay u_relay (
    .clk          (clk),
    .rst_n        (merge_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_kind  (lookup_kind),
    .lookup_out   (lookup_out),
    .lookup_tag   (lookup_tag),
    .lookup_data  (lookup_data),
    .pass_valid   (pass_valid),
    .pass_out     (pass_out),
    .pass_tag     (pass_tag),
    .pass_data    (pass_data),
    .merge_credit (merge_pass_credit),
    .pass_credit  (pass_credit)
  );

  spine_merge u_merge (
    .clk            (clk),
    .rst_n          (merge_rst_n),
    .scan_en        (scan_en),
    .result_grant   (result_grant),
    .pass_grant     (pass_grant),
    .pass_valid     (pass_valid),
    .pass_out       (pass_out),
    .pass_tag       (pass_tag),
    .pass_data      (pass_data),
    .pass_credit    (merge_pass_credit),
    .result_valid   (result_valid),
    .result_word    (result_word),
    .result_credit  (res_credit),
    .cascade_valid  (cascade_valid),
    .cascade_data   (cascade_data),
    .cascade_credit (cascade_credit),
    .cascade_tag    (cascade_tag),
    .cascade_chan   (cascade_chan),
    .fout_data      (fout_data),
    .fout_tag       (fout_tag),
    .fout_valid     (fout_valid),
    .fout_credit    (fout_credit)
  );

endmodule
