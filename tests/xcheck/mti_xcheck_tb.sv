// Four-state check that no control output of the cluster is unknown once reset has acted.
`timescale 1ns/1ps
module mti_xcheck_tb;

  localparam int CHAINS = mti_pkg::SCAN_CHAINS;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [31:0] fin0_data = '0;
  logic [4:0]  fin0_tag = '0;
  logic        fin0_valid = 1'b0;
  logic        fin0_credit;
  logic [31:0] fin1_data = '0;
  logic [4:0]  fin1_tag = '0;
  logic        fin1_valid = 1'b0;
  logic        fin1_credit;
  logic [11:0] apb_addr = '0;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] fout0_data;
  logic [4:0]  fout0_tag;
  logic        fout0_valid;
  logic        fout0_credit = 1'b0;
  logic [31:0] fout1_data;
  logic [4:0]  fout1_tag;
  logic        fout1_valid;
  logic        fout1_credit = 1'b0;

  mti_cluster dut (.*);

  always #0.53335 clk = ~clk;
  always #5.0 pclk = ~pclk;

  // CONTROL OUTPUTS
  // Data outputs (fout*_data, fout*_tag, apb_rdata) may stay unknown until
  // their valid or ready qualifies them, so only the qualifiers are held here.
  function automatic logic unknown_control();
    return $isunknown({fin0_credit, fin1_credit, fout0_valid, fout1_valid,
                       apb_ready, apb_slverr, scan_out});
  endfunction

  int errors = 0;
  bit checking = 1'b0;

  // Both resets are held together for 8 pclk cycles (75 clk cycles, more than
  // the 16 that rst_n needs); the check starts once both synchronizers and the
  // reset tree have acted, still inside reset, and runs on after release.
  always @(negedge clk) begin
    if (checking && unknown_control()) begin
      errors++;
      if (errors <= 5) begin
        $display("XCHECK unknown control output at %0t (rst_n %b presetn %b): credit %b%b valid %b%b ready %b slverr %b",
                 $time, rst_n, presetn, fin1_credit, fin0_credit, fout1_valid, fout0_valid, apb_ready, apb_slverr);
      end
    end
  end

  initial begin
    repeat (5) @(posedge pclk);
    checking = 1'b1;
    repeat (3) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    checking = 1'b0;
    if (errors != 0) begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end else begin
      $display("XCHECK PASS: from the sixth pclk cycle of reset to %0d cycles after it, every control output known", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
