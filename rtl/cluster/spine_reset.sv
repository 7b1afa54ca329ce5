// Reset synchronizers, the registered reset tree and the credit grant timing.
module spine_reset
  import mti_pkg::*;
(
  input  logic       clk,
  input  logic       pclk,
  input  logic       rst_n,              // pin, asynchronous
  input  logic       presetn,            // pin, asynchronous

  // CLK DOMAIN
  output logic       west_rst_n,
  output logic [3:0] station_rst_n,
  output logic       merge_rst_n,
  output logic [7:0] core_rst_n,
  output logic       presetn_clk_n,      // presetn seen in clk

  // PCLK DOMAIN
  output logic       apb_rst_n,

  // CREDIT GRANTS
  output logic       assembly_grant,     // spine cycle 8
  output logic       result_grant,       // spine cycles 8 to 11
  output logic       pass_grant,         // spine cycles 8 to 15
  output logic       fabric_grant        // cycle 62, so fin credit is on the port in cycle 64
);

  logic       rst_sync_n;
  logic       root_rst_n;
  logic       presetn_sync_clk;
  logic       presetn_sync_pclk;
  logic [6:0] cycle_count;

  // grants are registered once more before they act, and the fin credit twice
  localparam logic [6:0] SPINE_FIRST = 7'(SPINE_GRANT_DELAY - 1);
  localparam logic [6:0] FABRIC_FIRST = 7'(FABRIC_GRANT_DELAY - 3);

  // CLK RESET TREE
  mti_sync u_rst_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    root_rst_n <= rst_sync_n;
    west_rst_n <= root_rst_n;
    station_rst_n <= {4{root_rst_n}};
    merge_rst_n <= root_rst_n;
  end

  // The cores leave reset one cycle after the spine that feeds them.
  always_ff @(posedge clk) begin
    core_rst_n <= {station_rst_n, station_rst_n};
  end

  // PRESETN INTO CLK
  mti_sync u_presetn_clk_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (presetn_sync_clk)
  );

  always_ff @(posedge clk) begin
    presetn_clk_n <= presetn_sync_clk;
  end

  // PCLK RESET
  mti_sync u_presetn_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (presetn),
    .sync_out (presetn_sync_pclk)
  );

  always_ff @(posedge pclk) begin
    apb_rst_n <= presetn_sync_pclk;
  end

  // GRANT TIMING
  // cycle_count is N in the N-th cycle after west_rst_n rises and stops at 127.
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      cycle_count <= 7'd0;
    end else if (cycle_count != 7'd127) begin
      cycle_count <= cycle_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      assembly_grant <= 1'b0;
      result_grant <= 1'b0;
      pass_grant <= 1'b0;
      fabric_grant <= 1'b0;
    end else begin
      assembly_grant <= cycle_count == SPINE_FIRST;
      result_grant <= (cycle_count >= SPINE_FIRST) && (cycle_count < SPINE_FIRST + 7'd4);
      pass_grant <= (cycle_count >= SPINE_FIRST) && (cycle_count < SPINE_FIRST + 7'd8);
      fabric_grant <= cycle_count == FABRIC_FIRST;
    end
  end

endmodule
