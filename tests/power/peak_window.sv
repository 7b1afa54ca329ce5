// Times of the performance counter snapshots, bound into the spine's
// registers: the workload's steady window lies between the last two.

`timescale 1ns / 1ps

module peak_window_probe (
  input logic [31:0] snapshot_cycles
);

  always @(snapshot_cycles)
    $display("PEAK WINDOW snapshot %0d at %0d ps", snapshot_cycles, longint'($realtime * 1000.0));

endmodule

bind spine_regs peak_window_probe u_peak_window (
  .snapshot_cycles (snapshot_cycles)
);
