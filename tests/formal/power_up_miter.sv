// Design and mutant spines with both clocks, from one arbitrary power-up state through rst_n alone.
module power_up_miter;

  localparam RESET_CYCLES = 16;

  // CLK
  // Two steps make one clk cycle, and its rising edge is in the odd step.
  reg clk = 1'b0;
  reg [7:0] step = 8'd0;
  wire start = step == 8'd0;
  wire compare = step >= 2 * RESET_CYCLES;

  always @($global_clock) begin
    clk <= !clk;
    step <= (step == 8'd255) ? step : step + 8'd1;
  end

  // RESET PIN
  // rst_n changes only with the fall of clk, so that each rising edge sees
  // one settled value, and a low run lasts at least RESET_CYCLES edges.
  (* anyseq *) wire rst_n_next;
  reg rst_n = 1'b0;
  reg [4:0] low_edges = 5'd0;

  always @($global_clock) begin
    if (clk) begin
      low_edges <= rst_n ? 5'd0 : ((low_edges == RESET_CYCLES) ? low_edges : low_edges + 5'd1);
      rst_n <= (rst_n || (low_edges >= RESET_CYCLES - 1)) ? rst_n_next : 1'b0;
    end
  end

  // PCLK
  // Each phase of pclk lasts 9 or 10 steps (4.5 or 5 clk cycles, against
  // 4.69 at the specified periods), and the first one starts anywhere.
  (* anyseq *) wire pclk_toggle;
  reg pclk;
  reg [3:0] phase;

  always @($global_clock) begin
    if ((phase >= 4'd9) && (pclk_toggle || (phase == 4'd10))) begin
      pclk <= !pclk;
      phase <= 4'd1;
    end else begin
      phase <= phase + 4'd1;
    end
    if (start)
      assume ((phase >= 4'd1) && (phase <= 4'd10));
  end

  // rst_n alone, in the functional mode
  wire presetn = 1'b1;
  wire scan_en = 1'b0;

  // TWO COPIES
  // Both start in one arbitrary state, the reset tree and the pclk half included.
  `include "spine_pair.vh"

endmodule
