Bank clock gates: the core's tree, the H-tree's trunk and the port budgets
=========================================================================

Runs 22 to 26 built release 1.2's core, with each SRAM bank's clock gated by
its access, and the cluster on it, and closed what the change disturbed.
The record of release 1.1's power gives the reason for the change.

Core tree
---------

The core's tree step took each SRAM's clock pin off the clock before the
tree was built and hung it on a buffer beside the leaf buffer nearest it.
With a gate in front of each bank, the gate's clock pin takes that place,
and the gate drives the SRAM. Three trials on the placed core (run 22):

=====================================  ==========================================
gate                                   SRAM clock against the registers' mean
=====================================  ==========================================
ICGx2 on the leaf buffer's input net   +51 ps after the tree; the gate's edge at
                                       the SRAM pin was 267 ps (25 fF)
the same, moved up the tree while      +4 to +112 ps; each gate moved to the
that helped                            root's nets loaded them, and the registers'
                                       mean rose from 221 to 359 ps
gate and a clock buffer beside the     +31 to +47 ps on the leaf's input net,
SRAM, moved up while that helped       +5 to +16 ps two buffers higher
=====================================  ==========================================

The third is the flow's now. After sizing, the tree's sinks arrive between
219.3 and 229.9 ps at SS (release 1.1: 215.8 to 246.3 ps). On the routed
core the SRAMs' clock pins lie 195 to 201 ps and the registers' 204 to
216 ps, so the SRAMs are clocked about 13 ps before the registers' mean
(release 1.1: about 8 ps after). The gates' enables have 186 to 448 ps of
setup slack at SS.

Sign-off of the core (run 23, commit a41b0a2, working build)::

  SIGNOFF FAIL core (not signed off): 29 passed; failed: record
  fail power_mw: 34.921, recorded as 53.956 (within 1.08)
  PASS  mutants      2 of 2 items passed
    note: survivor 9 (all): rtl/common/mti_clock_gate.sv:9: u_banks.g_bank[7].u_gate.enable stuck at 1

The record check holds later runs to release 1.1's recorded figures, so a
power figure 35% lower fails it until the release run records the new one.
The survivor is the mutant that holds a bank's gate open, which changes
nothing at the ports; ``make bank-activity`` catches it.

================  ============  ============
core, sign-off    release 1.1   run 23
================  ============  ============
power             53.956 mW     34.921 mW
setup at SS       +40.1 ps      +34.0 ps
hold at FF        +10.0 ps      +6.3 ps
clock latency     0.20 ns       0.20 ns
================  ============  ============

The worst hold path at FF is the scan input ``scan_in[2]`` to a descriptor
register (input delay -20 ps), as before; the flow repairs hold to 10 ps by
its own extraction.

H-tree trunk
------------

The cluster on the new core (run 24) reached an insertion delay of 594.9 ps
against the limit of 595 ps, 37 ps more than release 1.1, with 213.0 ps from
the port to the root (192.4 ps). The trunk's nets had the same lengths as in
1.1 but 15 to 20% more delay, and their slews at the root and half-row
buffers were 152 and 177 ps (124 and 159 ps in 1.1). Every M6 and M7 segment
of the trunk was drawn at the default width, so the rule's double width and
double spacing had never applied, and the trunk's delay followed whatever
signals the router laid beside it. With a rule of double spacing alone
(run 25), which the router draws, the port to root is 199.9 ps and the
insertion delay 564.2 ps.

Port budgets
------------

Flat timing of run 25 found 19 pin results outside their budgets in the
functional mode at SS, all on the setup side::

  * func_SS: port_pins_over 13 (see build/flat/func_SS/budgets.tsv)
  * shift_SS: port_pins_over 6 (see build/flat/shift_SS/budgets.tsv)
  The smallest margin to a budget is -27.7 ps, at u_core7/qcredit[7]

``u_core7/qcredit[7]`` is captured by ``u_spine.g_column[3].u_station.queue_credit[15]``,
which the placer had put in column 1, about 400 um west, between core 7 and
the admission counters that the register feeds; 12 buffers carried it there
in 661 ps. The others were four more queue credits of core 7 and one of
core 3, and the scan outputs of cores 0, 1 and 4, whose wires run to the
cluster's east edge (each counted in both modes where its budget is the
same). Every
such path met the cycle with 100 ps or more to spare, so the cluster's
repair had no reason to shorten it: it saw the cores' real outputs, which
leave about 150 ps before the budget allows.

The fix times every core port at its budget in the cluster's layout
(run 26): an output leaves at the core's mean clock arrival plus the
334.7 ps the core keeps inside, an input is needed at that mean plus its
outside budget. Placement and global route read these again, since their
SDCs drop them.

=========================  ===========  ==========  ==========  ==========
cluster                    release 1.1  run 24      run 25      run 26
=========================  ===========  ==========  ==========  ==========
insertion delay            557.7 ps     594.9 ps    564.2 ps    575.7 ps
port to root               192.4 ps     213.0 ps    199.9 ps    200.6 ps
tap spread                 8.9 ps       14.6 ps     6.6 ps      7.6 ps
skew (registers)           33.7 ps      44.1 ps     40.5 ps     37.9 ps
budget pads                72           66          71          5
pin results over budget    0            n/r         19          0
smallest budget margin     +10.3 ps     n/r         -27.7 ps    +10.7 ps
flat setup at SS           +25.6 ps     n/r         +28.9 ps    +28.9 ps
flat hold at FF            +9.7 ps      n/r         +4.7 ps     +8.0 ps
=========================  ===========  ==========  ==========  ==========

In run 26 the spine's columns are clocked at 548.7 to 555.0 ps against the
cores' registers' 553.2 to 573.2 ps, later than in run 25 (529.3 to 546.2 ps),
so only five outputs need a pad. The cluster's hold buffers and pads grew
from 2.37% to 3.54% of its cell area.

Not checked in these runs: sign-off of the cluster on runs 24 and 25 (the
run on 25 was stopped when its layout was replaced); the release run
repeats every check.
