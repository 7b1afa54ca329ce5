Core, SRAM clock pins
=====================

The first sign-off run on the routed core (``--only logic,timing,layout,decks``,
commit 7335f25 with a 95.04 um outline and three chains) failed three checks
that came from one cause.

::

  FAIL  equiv   fail macros: 1 of 600 macro inputs differ from the synthesised
                netlist: u_banks.g_bank[7].u_sram.u_ram/clk
  FAIL  rtl     fail macros: 1 of 600 macro inputs differ from the RTL:
                u_banks.g_bank[7].u_sram.u_ram/clk
  FAIL  clocks  fail slew/func/TT: 133.51 ps (at most 60),
                u_picker.table_addr[15]$_DFF_P_/CLK; 110 of 5913 pins over

The flow takes the SRAM clock pins off the clock before the tree is built,
so that the tree builder does not give them a macro tree of their own, and
hung each one back on the nearest leaf net afterwards. The nearest leaf of
bank 7 was the output of a clock gate, so bank 7 was clocked only when that
gate was enabled. Banks 0 and 1 landed on one leaf net, whose 25 fF pins
pushed its slew to 133 ps at typical.

Fix (commit 40de308): each SRAM gets a buffer of its own, fed from the input
of the nearest leaf buffer whose tree leads back to the ungated clock, so it
sits at the flops' depth and loads no leaf net.

The rerun passed equiv, rtl and clocks, and every other check of the four
groups except one:

::

  FAIL  electrical  fail port_buffers: 3 ports meet logic with no buffer or
                    pad between: scan_out[0], scan_out[1], scan_out[2]

The chain stitcher connected the last flop of each chain straight to its
port. It now inserts a buffer before every scan output it connects.
