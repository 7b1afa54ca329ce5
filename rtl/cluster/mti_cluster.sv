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

endmodule
