// Design and mutant spines on shared inputs, from one arbitrary state through the specified reset.
module reset_miter;

  localparam RESET_CYCLES = 16;
  localparam LEMMAS_FROM = 5;

  // RESET PIN
  // One step is one clk cycle, and rst_n is the value that the synchronizer
  // takes at the end of it. A low run ends only after RESET_CYCLES samples.
  (* anyseq *) wire rst_n_next;
  reg rst_n = 1'b0;
  reg [4:0] low_cycles = 5'd0;
  reg [5:0] cycle = 6'd0;

  always @($global_clock) begin
    low_cycles <= rst_n ? 5'd0 : ((low_cycles == RESET_CYCLES) ? low_cycles : low_cycles + 5'd1);
    rst_n <= (rst_n || (low_cycles >= RESET_CYCLES - 1)) ? rst_n_next : 1'b0;
    cycle <= (cycle == 6'd63) ? cycle : cycle + 6'd1;
  end

  // Every flop steps with the global clock, and the clock pin is tied low
  // once the miter is flat, so that the clock gates give their enables.
  wire clk;
  wire start = cycle == 6'd0;
  wire compare = 1'b1;

  // TWO COPIES
  `include "spine_pair.vh"

  // RESET TREE AT THE START
  // Every other register starts in one arbitrary state common to both copies.
  // The reset tree starts in a state that a pin obeying the minimum length
  // can leave: the copies of root_rst_n agree, the tree holds no internal
  // reset of one or two cycles, and the merge has no credit return left from
  // a reset that ends in this cycle.
  wire [3:0] tree = {\gold.u_reset.merge_rst_n , \gold.u_reset.root_rst_n , \gold.u_reset.u_rst_sync.stage2 , \gold.u_reset.u_rst_sync.stage1 };
  wire tree_pulse = (tree[3:1] == 3'b101) || (tree[2:0] == 3'b101) || (tree == 4'b1001);
  wire copies_agree = (\gold.u_reset.west_rst_n  == \gold.u_reset.merge_rst_n ) && (\gold.u_reset.station_rst_n  == {4{\gold.u_reset.merge_rst_n }});
  wire credit_left = !\gold.u_reset.merge_rst_n  && \gold.u_reset.root_rst_n  && (\gold.u_merge.pass_credit  != 2'b00);

  always @($global_clock) begin
    if (start) begin
      assume (copies_agree);
      assume (!tree_pulse);
      assume (!credit_left);
    end
  end

  // LEMMAS
  // They hold in the design alone or between the copies, and let the
  // induction close. The fault run leaves them out, so that its first
  // failure is at an output.
`ifndef OUTPUTS_ONLY
  // pin monitor
  always @($global_clock) begin
    pin_start: assert ((cycle >= RESET_CYCLES) || (!rst_n && (low_cycles == cycle)));
    pin_high: assert (!rst_n || (low_cycles == 5'd0) || (low_cycles == RESET_CYCLES));
    pin_count: assert (low_cycles <= RESET_CYCLES);
  end

  // reset tree
  always @($global_clock) begin
    if (cycle >= LEMMAS_FROM) begin
      tree_copies: assert (copies_agree);
      tree_no_pulse: assert (!tree_pulse);
      tree_no_credit: assert (!credit_left);
      tree_sample: assert (\gold.u_reset.u_rst_sync.stage1  == (low_cycles == 5'd0));
      tree_low2: assert ((low_cycles < 5'd2) || !\gold.u_reset.u_rst_sync.stage2 );
      tree_low3: assert ((low_cycles < 5'd3) || !\gold.u_reset.root_rst_n );
      tree_low4: assert ((low_cycles < 5'd4) || !\gold.u_reset.merge_rst_n );
    end
  end

  // The relay may differ only while admission, which alone reads it, is in reset.
  always @($global_clock) begin
    relay_credit: assert ((\gold.u_relay.pass_credit  == \gate.u_relay.pass_credit ) || !\gold.u_reset.west_rst_n );
  end
`endif

`ifdef REACH
  // Traffic leaves on fabric out after the reset, so the assumptions leave
  // room for normal operation. This check must fail.
  always @($global_clock) begin
    reach_traffic: assert (!((cycle >= 6'd24) && rst_n && (\gold.fout_valid  != 2'b00)));
  end
`endif

endmodule
