// Clock edge and access counters bound into the cores, their SRAM models and
// their lanes.

`timescale 1ns / 1ps

module bank_activity_core_probe (
  input logic clk,
  input logic reset_n
);

  longint unsigned cycles = 0;
  longint unsigned reset_cycles = 0;
  longint unsigned last_reset_ps = 0;

  // A cycle of reset is one whose edge finds the core's reset register low.
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (reset_n !== 1'b1) begin
      reset_cycles <= reset_cycles + 1;
      last_reset_ps <= longint'($realtime * 1000.0);
    end
  end

  final
    $display("BANK ACTIVITY core %m cycles %0d reset %0d last_reset_ps %0d", cycles, reset_cycles,
             last_reset_ps);

endmodule

module bank_activity_sram_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint unsigned edges = 0;
  longint unsigned reads = 0;
  longint unsigned writes = 0;
  longint unsigned last_idle_ps = 0;

  // An edge with the enable low or unknown is an idle edge.
  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce_in === 1'b1 && we_in === 1'b1)
      writes <= writes + 1;
    else if (ce_in === 1'b1)
      reads <= reads + 1;
    else
      last_idle_ps <= longint'($realtime * 1000.0);
  end

  final
    $display("BANK ACTIVITY bank %m edges %0d reads %0d writes %0d last_idle_ps %0d", edges, reads, writes,
             last_idle_ps);

endmodule

module bank_activity_lane_probe (
  input logic clk,
  input logic step_valid
);

  longint unsigned steps = 0;

  // A busy cycle is one whose edge takes a step into the lane.
  always @(posedge clk)
    if (step_valid === 1'b1)
      steps <= steps + 1;

  final
    $display("LANE ACTIVITY lane %m steps %0d", steps);

endmodule

bind core_lane bank_activity_lane_probe u_lane_activity (
  .clk        (clk),
  .step_valid (step_valid)
);

bind mti_core bank_activity_core_probe u_bank_activity (
  .clk     (clk),
  .reset_n (reset_n)
);

bind fakeram_256x64 bank_activity_sram_probe u_bank_activity (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
