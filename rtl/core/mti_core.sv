// Compute core: eight operation slots, eight SRAM banks and the BF16 lanes.
module mti_core
  import mti_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // QUEUE WRITES
  input  logic         qin0_valid,
  input  logic [1:0]   qin0_queue,
  input  logic [31:0]  qin0_data,
  input  logic         qin1_valid,
  input  logic [1:0]   qin1_queue,
  input  logic [31:0]  qin1_data,
  output logic [7:0]   qcredit,

  // DESCRIPTORS
  input  logic         desc_valid,
  input  logic [2:0]   desc_slot,
  input  logic [127:0] desc_data,
  output logic [7:0]   desc_done,

  // RESULTS
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic [4:0]   res_tag,
  output logic         res_chan,
  input  logic         res_credit,

  // STATUS
  output logic [7:0]   stat_busy,
  output logic         stat_issue,
  output logic         stat_err_busy,
  output logic         stat_err_bad,

  // CASCADE
  input  logic         cin_valid,
  input  logic [31:0]  cin_data,
  output logic         cin_credit,
  output logic         cout_valid,
  output logic [31:0]  cout_data,
  input  logic         cout_credit
);

endmodule
