Integration notes
=================

The cluster is one tile of a row that streams fabric words from west to
east. Each cluster takes its clocks, resets, APB and scan inputs on its west
edge and passes the fabric on to its east neighbour. These notes give what
the chip top must provide and what it can rely on when it places the tile.
Ports and registers are in the *Albany-MTI interface*, behaviour in the
*Albany-MTI cluster specification*.

Unless a section says otherwise, the figures are those of the 937.5 MHz
grade from run 56, and those of the 1.0 GHz grade from run 57: the two
release runs of release 1.9 at commit 4876572 (record *Release 1.9*). Each
built base 1.8 of its grade again, both levels from the RTL, and no metal
revision is delivered on it. Base 1.8 mends three defects of release 1.7 in
the RTL (record *Release 1.8*):

* a flush of fabric queue 0 also emptied the core's cascade queue;
* an APB transfer met by ``rst_n`` could be served twice, or answered with
  the value from before the reset;
* after ``presetn`` the ``clk`` side could write an address that was never
  a transfer.

It also carries register map revision 2 (``ID`` 4D544902, ``ERROR`` bit 11)
in its RTL, which release 1.7 delivered as a metal revision. The ports,
outline, floorplan, sign-off constraints and limits are release 1.7's, and so
is the H-tree, whose step reports the tree on global routes.

Release 1.9 changes the flow alone: its last hold repair and the hold
comparison, which time both corners in one session, give each corner a mode
of its own, which counts the port budgets from that corner's own reference
register, as sign-off does (record *Release 1.9*). Runs 56 and 57 built the
same layouts as release 1.8's runs 54 and 55 (the final DEF files equal but
for their header lines, and every recorded sign-off figure the same), since
the repair's reads at the pins that it pads did not change.
The figures come from the level's views (``scripts/collect_views.sh``, as
``make views`` runs it), the checks of those views (``make views-check``,
``make views-timing``), flat timing across both levels
(``scripts/flat_timing.sh``), the flow's reports and each level's sign-off,
which gave SIGNOFF PASS at both levels and both grades. Every own check of
both runs passed, ``make hold-compare`` among them, so both grades are
signed off.
Figures that rest on the typical-only ``fakeram_256x64`` SRAM model are
estimates and are marked so. The RTL was frozen at commit e117d61 (release
1.2) and has changed since by the banks' clock gates (commit 710d7aa),
revision 2 (commit 34c613e) and the three repairs (commit 207d6cb).

Outline
-------

=====================  ==============================================================
item                   value
=====================  ==============================================================
outline                784.998 x 221.4 um (173,799 um2), origin at the lower left
orientation            R0, so that the fabric runs west to east
routing layers         M1 to M7 for signals, M8 and M9 for power
obstructions           M1 to M9 over the whole outline (LEF), so no chip wire crosses
                       the tile
supply pins            M9 straps from y 3.231 to 218.169 um (see *Power*)
=====================  ==============================================================

The eight cores sit in two rows, one on each side of a 24.552 um spine strip.

=============  =================  ===========  ===================================
cores          x of lower left    y            orientation
=============  =================  ===========  ===================================
0 to 3         3.264, 199.392,    122.928      R0, clock and fabric pins face the
(north row)    395.52, 591.648                 spine
4 to 7         same               3.336        MX, mirrored about the spine
(south row)
=============  =================  ===========  ===================================

Cores are 190.08 x 95.04 um and 6.048 um apart.
``doc/layout.png`` shows the routed tile: SRAM rows at the north and south
edges, each core's logic band, the spine's cells in the strip, and the clock
trunk on M6 and M7, drawn by ``make pictures`` from the release layouts.

Pins
----

Every signal pin is on the west or east edge, on M4 at a 0.096 um pitch
(each pin 0.084 um deep and 0.024 um tall), except ``clk``, which is on M6
(0.070 x 0.032 um), the layer of the H-tree's trunk.
Bit 0 of a bus is its highest pin. The positions are pin centres, and the
LEF and the final DEF give the same ones.

=====  ======================================================  =====  ==================
edge   ports, from south to north                              layer  y (um)
=====  ======================================================  =====  ==================
west   ``scan_in[27:0]``                                       M4     101.580 - 104.172
west   ``apb_slverr``, ``apb_ready``, ``apb_rdata[31:0]``      M4     104.268 - 107.436
west   ``apb_wdata[31:0]``, ``apb_write``, ``apb_enable``,     M4     107.532 - 111.948
       ``apb_sel``, ``apb_addr[11:0]``
west   ``clk``                                                 M6     110.672
west   ``scan_en``, ``presetn``, ``pclk``, ``rst_n``           M4     112.044 - 112.332
west   ``fin1_credit``, ``fin1_valid``, ``fin1_tag[4:0]``,     M4     112.428 - 116.076
       ``fin1_data[31:0]``
west   ``fin0_credit``, ``fin0_valid``, ``fin0_tag[4:0]``,     M4     116.172 - 119.820
       ``fin0_data[31:0]``
east   ``scan_out[27:0]``                                      M4     109.740 - 112.332
east   ``fout1_credit``, ``fout1_valid``, ``fout1_tag[4:0]``,  M4     112.428 - 116.076
       ``fout1_data[31:0]``
east   ``fout0_credit``, ``fout0_valid``, ``fout0_tag[4:0]``,  M4     116.172 - 119.820
       ``fout0_data[31:0]``
=====  ======================================================  =====  ==================

Abutment of the fabric ports
----------------------------

The fabric links join the east ports of one cluster to the west ports of
the next, channel for channel and bit for bit. Both edges count their pins
from the same top place, so each east fabric pin lies at exactly the y of
the west pin at the other end of its link, on M4 at the same pitch.
``make views-check`` holds all 78 pairs to this in the LEF, whose pin
rectangles it also compares with the DEF's.

==============================  =============================  ==========  ===================
east port of cluster n          west port of cluster n + 1     direction   y (um), both ends
==============================  =============================  ==========  ===================
``fout0_data``, ``fout0_tag``,  ``fin0_data``, ``fin0_tag``,   eastward    116.268 - 119.820
``fout0_valid``                 ``fin0_valid``
``fout0_credit``                ``fin0_credit``                westward    116.172
``fout1_data``, ``fout1_tag``,  ``fin1_data``, ``fin1_tag``,   eastward    112.524 - 116.076
``fout1_valid``                 ``fin1_valid``
``fout1_credit``                ``fin1_credit``                westward    112.428
==============================  =============================  ==========  ===================

Two clusters still cannot abut edge to edge. The west edge also carries the
114 pins of the chip's own signals (``clk``, ``rst_n``, ``presetn``,
``pclk``, ``scan_en``, APB and ``scan_in``), which the neighbour's east edge
does not serve. Each of the 28 ``scan_out`` pins on the east edge lies on M4
at the y of one of those west pins (``scan_out[0]`` at ``rst_n``,
``scan_out[27]`` at ``apb_wdata[8]``), so abutment would short them. The
chip top must provide, between every two neighbouring clusters of a row:

* a routing channel, in which it brings its own signals to the west edge
  (``clk`` on M6, the rest on M4) and takes ``scan_out`` from the east edge;
* each of the 78 fabric links as a straight M4 wire across the channel, at
  the y of its two pins, with no jog.

Every chip pin of both edges lies at or below 112.332 um and every fabric
pin at or above 112.428 um. The channel's width is the chip's choice, and
these notes do not derive it.

The rules for each link:

* ``fout0`` drives ``fin0`` and ``fout1`` drives ``fin1``; tags and channels
  are passed unchanged.
* Both ends are registered at the cluster's edge. The specification budgets
  430 ps outside each end, counted from the mean clock arrival at the
  cluster's port registers, for the sender's output and for the receiver's
  input.
* Credits are owned by the receiver. The west cluster's ``foutC`` counter
  starts at 0 and counts the ``finC_credit`` pulses of its east neighbour.
* The east ports of the last cluster of a row and the west ports of the first
  are the chip's: ``foutC_credit`` must be driven (0 stops the channel) and
  ``finC_valid`` held at 0 where no sender exists.

The ``clk`` arrivals of two abutting clusters may differ by up to 180.5 ps,
either one first (86.4 ps in release 1.7). The timing summary of the
neighbour paths (*Abutment clock budget*) derives the window from the port
paths of both edges, and flat timing of these layouts gives it as follows
(run 56), with D the arrival at the east cluster's ``clk`` port less the
arrival at the west cluster's:

=================  ======  ======  ======================================
bound              D (ps)  corner  binding pair
=================  ======  ======  ======================================
lower, word setup  -180.5  SS      ``fout1_data[20]``, ``fin1_data[20]``
upper, word hold   +181.4  FF      ``fout0_data[22]``, ``fin0_data[22]``
=================  ======  ======  ======================================

The 1.0 GHz grade's window is 139.3 ps (*The 1.0 GHz grade*).

Both pairs are new. Release 1.7's were ``fout1_tag[1]`` (-86.4 ps) and
``fout0_data[16]`` (+209.1 ps). The lower bound is set by a data output
whose launching register takes its clock 63.8 ps after the capturing
register at the other end of the link (511.7 ps late against 447.9 ps
early at SS). The credits' bounds (D <= +241.2 ps for setup at SS,
D >= -216.5 ps for hold at FF) lie outside this window. The window takes
no wire between the two pins. Each link's wire across the channel adds to
its delay, so the chip top must time every fabric link with its own channel
wire. No such timing has been run, because no channel has been drawn.

Clock
-----

``clk`` (937.5 MHz) enters on M6 at the west edge and runs along the spine's
centre line to the root buffer in the middle of the tile, then through the
H-tree on M6 and M7 to one tap at each core's clock pin. The trunk holds 13
buffers, all built SLVT: the port buffer, three repeaters before the root
(``clk_trunk_1`` to ``clk_trunk_3``), the root, one repeater on each root
branch (``clk_branch_0_1``, ``clk_branch_1_1``), two half-row and four
column buffers. The repeaters keep every branch of a trunk net within 100 um
of its driver. The trunk's nets are held to M6 and M7 and routed ahead of
the signals, and each has only its pin access below M6. The spine's
registers hang off a tap buffer beside each column point, fed from the
half-row net ahead of the column buffer, and are delayed to meet the cores'
register arrivals. Figures are late arrivals at SS, in ps, from run 56.

========================  ===================  ===================  ========
figure                    tree step, global    routed, balanced     limit
                          routes
========================  ===================  ===================  ========
port to root              191.0                194.8
root to taps, mean        133.0                135.7
tap spread                10.6                 3.4                  20
core latency, min / max   209.8 / 219.9        209.9 / 219.9
spine registers           505.4 to 540.5       505.6 to 542.8
insertion delay           549.5                552.2                595
skew across the cluster   44.1                 46.6                 100
SRAM clock pins           501.4 to 534.7       511.3 to 537.4
========================  ===================  ===================  ========

The first column is the H-tree step's own report (``4_htree.rpt``), timed
on a global route of the finished tree with the resistance and capacitance
per micron that sign-off's extraction gave the routed trunk and spine clock
nets. The second is the routed tree (``6_clock.rpt``) after the clock
balance stage, on the flow's final extraction, which is sign-off's (*Hand-off
views*). Both give the skew as the specification defines it: the spread of
the late arrivals at the registers of both levels, SRAMs and clock gates
left out. A core's registers count as its tap's arrival plus the core's own
late latencies (the core latency row), which come from the table of clock
arrivals that the core's views carry (``mti_core_slow_clock.tsv``). The
SRAMs' clock pins are reported beside it, and with them the routed spread is
also 46.6 ps. Inside the core each SRAM is clocked through its bank's clock
gate and a clock buffer beside it, about 20 ps before the mean of the core's
registers (13 ps at 1.0 GHz) at a 20 ps tap slew. The latest register is a
core's (core 1, 552.2 ps) and the earliest a spine register of column 2
(505.6 ps). The cores' registers lie between 538.7 and 552.2 ps.

The tree step's report lies within 10.2 ps of the routed tree at every tap
(core 0, 319.0 against 329.2 ps) and 2.7 ps in the insertion delay (run 56),
and at 1.0 GHz from 6.4 ps after to 2.0 ps before the routed taps and
6.4 ps after it in the insertion delay (run 57). ``make htree-report``
holds it to 25 ps at every tap and in the insertion delay, and no goal is
judged on it. Release 1.7's
report was timed on placement parasitics, which cannot see the router's
detours round the spine's own wiring. On the same layouts (run 53) it lay
up to 35.4 ps before the routed taps at 937.5 MHz, where the stage from
``clk_trunk_2`` to ``clk_trunk_3`` alone routed 45.6 ps against 35.7 ps
placed, and up to 32.3 ps at 1.0 GHz.

The clock balance stage (``flow/cluster/clock_balance.tcl``) runs after
detailed routing on the extracted design and moves no wire. It may take
each of the six half-row and column buffers one step slower in threshold
voltage (SLVT to LVT) at the same size, and give each spine tap with its
delay stages the SLVT, LVT or RVT cells that bring its registers' mean
nearest the middle of the cores' registers, so it can speed a late column
as well as slow an early one. Its report (``5_4_clock_balance.rpt``, run
56) shows that it gave ``clk_column_0`` and ``clk_column_1`` LVT, which
brought the taps from 8.7 to 3.6 ps apart, and spine columns 2 and 3 SLVT,
which brought them from 527.1 and 525.7 ps to 521.2 and 519.9 ps against a
target of 519.7 ps. Columns 0 and 1 keep LVT, at 516.8 and 525.7 ps. The
port budget pads that follow leave the taps within 3.4 ps. At the 1.0 GHz
grade (run 57) the stage slowed ``clk_column_0``, ``clk_column_2`` and
``clk_column_3`` (tap spread 6.8 to 0.9 ps) and gave spine column 1 SLVT,
from 535.1 to 521.6 ps against a target of 527.2 ps. Columns 0, 2 and 3
keep LVT, at 523.8, 526.0 and 518.2 ps.

Flat timing of these layouts over the 53,486 registers of both levels, on
sign-off's extraction, measured an insertion delay of 552.3 ps, a skew of
46.7 ps and taps from 329.1 to 332.5 ps (within 3.4 ps) at SS (385.0 and
43.5 ps at FF), and the SRAMs' clock pins at 511.1 to 537.5 ps (run 56). It
agrees with the routed report within 0.1 ps. Release 1.7 gave 535.5 ps,
41.0 ps and taps within 2.7 ps on the same extraction (run 50), so the
latest register now comes 16.8 ps later, 14.7 ps of it before the taps
(port to root 194.8 against 186.2 ps, root to taps 135.7 against 129.6 ps
in the routed reports). The specification's 595 ps still leaves 42.7 ps.

``pclk`` (100 MHz, asynchronous to ``clk``) enters on M4 at the west edge and
clocks only the APB slave, the ``pclk`` side of the reset block and the
spare flops beside them, which together form scan chain 27. The chip must
deliver both clocks to every cluster of a row, and keep them running while
a reset is asserted, because every reset inside the design is synchronous.

Resets
------

=============  ======  ==================  =================================================
reset          clock   minimum length      clears
=============  ======  ==================  =================================================
``rst_n``      clk     16 ``clk`` cycles   every ``clk`` register: route tables (all
                                           *drop*), credits, queues, slots and counters
                                           except ``RESET_DROPS``
``presetn``    pclk    8 ``pclk`` cycles   the APB slave and its half of the handshake,
                                           and ``RESET_DROPS``
=============  ======  ==================  =================================================

* Both are asynchronous at the pins, low active, and pass two-flop
  synchronizers in the spine.
* Their order is free. Either may be asserted at any time, in any cycle of a
  transfer, and they may overlap.
* ``rst_n`` is applied to a whole row together. Its release at two
  neighbouring clusters must lie within 48 ``clk`` cycles of each other,
  because a receiver grants its first credit 64 cycles after its own internal
  reset ends, and a sender released later than that loses the grants; its
  link then stays idle until the next reset.
* After every ``rst_n`` software writes the route tables and the cascade exit
  registers again.
* ``presetn`` alone does not disturb fabric traffic. ``apb_ready`` stays low
  while ``presetn`` is asserted.
* Every APB transfer is made once on the ``clk`` side, whatever ``rst_n``
  does. A transfer whose access was made before a ``clk`` reset completes
  with the value that it read, also while the reset is asserted. One that
  was not yet made waits with ``apb_ready`` low and is made after the reset,
  on the freshly reset registers (*Albany-MTI interface*, *Where requests
  meet*).

APB
---

The APB slave runs on ``pclk`` and passes each transfer to ``clk`` by a
four-phase request and acknowledge handshake through two-flop synchronizers,
so ``pclk`` needs no phase relation to ``clk``. A transfer completes 3 to 6
``pclk`` cycles after its access phase starts. The address is a 12-bit byte
address with bits 1:0 ignored, and an unmapped address or a write to a
read-only register completes with ``apb_slverr``. The slave holds the
address, data and direction in a register without reset whose clock gate
opens only after a ``pclk`` cycle with the request low, and ``presetn`` does
not open it. A ``presetn`` during a write lets the write take effect or
drops it, and makes no other write (*Where requests meet*). The port budgets
are 5.0 ns outside on inputs and outputs, from the mean ``pclk`` arrival.

Modes and scan
--------------

========  =============  ============  ===========  ==================================
mode      ``clk``        ``pclk``      ``scan_en``  constraints
========  =============  ============  ===========  ==================================
func      1.0667 ns      10 ns         0            ``cluster_func.sdc``
shift     10 ns          10 ns         1            ``cluster_shift.sdc``
========  =============  ============  ===========  ==================================

Both clocks come from their own ports in both modes; there is no clock mux.
Every flop is a mux-D scan flop with an inverting output, and each chain
stays in one clock domain.

=========  ======================  =========================  ==============
chains     ports                   content                    flops a chain
=========  ======================  =========================  ==============
0 to 23    ``scan_in[3k+j]`` to    core ``k``, chain ``j``    1,979
           ``scan_out[3k+j]``
24 to 26   ``scan_in[24..26]``     spine, ``clk``             1,997, 1,997,
                                                              1,996
27         ``scan_in[27]``         spine, ``pclk``            69
=========  ======================  =========================  ==============

The chain lengths include the spare flops (scan shift check, run 56). At
1.0 GHz chain 26 holds 1,997 flops and chain 27 holds 68 (run 57), because
each spare flop takes the clock of the nearest flop beside it, and at
937.5 MHz the pattern group at x = 146 um lies nearest the ``presetn``
synchronizer, so its flop (``spare_dff_2``) is on ``pclk``. Release 1.7 had
1,997, 1,997, 1,996 and 69 at both grades.

``scan_in`` enters on the west edge and ``scan_out`` leaves on the east edge.
In shift the tester has 4.0 ns outside each scan port (40% of the period);
in the functional mode the scan ports have 100 ps. ``scan_en`` changes only
between shift and capture, both at the shift clock. The chain order is in
``build/cluster/reports/asap7/cluster/base/scan_chains.txt`` and the core's
chains in its own report.

Power
-----

=======  ======  ==========================================================
pin      layer   straps
=======  ======  ==========================================================
VDD      M9      51 straps 1.6 um wide, centres at x = 18.24 + 15 k um
                 (k = 0 to 50), y from 3.231 to 218.169 um
VSS      M9      52 straps 1.6 um wide, centres at x = 10.74 + 15 k um
                 (k = 0 to 51), y from 3.231 to 218.169 um
=======  ======  ==========================================================

The cluster's grid runs from these straps through an M8 mesh and M6 and M7
straps to the cores' M5 supply pins. Over the cores, M6 crosses the M5 pins
of each rail every 2.7 um and M7 runs every 5.4 um.
``flow/cluster/bumps.tcl`` places a bump site every 30 um along each M9
strap, VSS half a pitch from VDD, and writes them to ``bumps.toml`` beside
the layout; the drop analysis feeds each 16 um pad at five points along its
strap.

=======  =====  ===============  ================================
rail     sites  sites a strap    site centres, y (um)
=======  =====  ===============  ================================
VDD      357    7                26.231 + 30 j (j = 0 to 6)
VSS      364    7                11.231 + 30 j (j = 0 to 6)
=======  =====  ===============  ================================

The specification limits static IR drop to 2.5% per rail and shares it out:
0.7% inside each core and 1.8% in the cluster above the cores' pins. The
chip grid's drop comes on top and is the chip's to budget.

=========================  =====  ===================  ===================
figure                     share  937.5 MHz, run 56    1.0 GHz, run 57
=========================  =====  ===================  ===================
core drop, VDD             0.7%   0.170%               0.185%
core drop, VSS             0.7%   0.176%               0.186%
cluster drop, VDD          1.8%   0.894%               0.900%
cluster drop, VSS          1.8%   0.803%               0.808%
both levels, VDD           2.5%   1.064%               1.085%
both levels, VSS           2.5%   0.979%               0.995%
power of one core          --     35.13 mW             35.36 mW
current of one core        --     50.2 mA              50.5 mA
power of the tile          --     285.98 mW            288.14 mW
current of the tile        --     409 mA               412 mA
=========================  =====  ===================  ===================

The drops come from sign-off's drop analysis of each level and their sums
from the project's target check. Every drop is static, with the supplies
held ideal at the core's M5 pins or at the cluster's bump points, and stays
inside its share. The sums stay 1.436% (VDD) and 1.521% (VSS) below the
2.5% limit at 937.5 MHz, and 1.415% and 1.505% at 1.0 GHz. The worst cluster
points are inside the south row, at (686.683, 70.600) um in ``u_core7`` for
VDD and at (98.283, 70.619) um in ``u_core4`` for VSS, at both grades. The
worst core points are an inverter (``_26066_``, VDD) and the leaf clock
buffer ``clkbuf_leaf_12_clk`` (VSS) at 937.5 MHz, and the leaf clock
buffers ``clkbuf_leaf_47_clk`` and ``clkbuf_leaf_4_clk`` at 1.0 GHz.
Release 1.7 gave the core 0.176% and 0.158% at 937.5 MHz and 0.234% and
0.242% at 1.0 GHz (runs 50 and 51). With the banks' clocks gated (release
1.2), the drops are about a third lower than in release 1.1 (record
*Release 1.2*).

Currents are at 0.7 V, the supply of the drop analysis and of the power
figures (TT). The cluster's power counts each core at the power of its own
run, so the spine and its tree take the rest of the tile's current, about
7.1 mA (4.98 mW) at 937.5 MHz and 7.5 mA (5.28 mW) at 1.0 GHz. The power
counts each SRAM at 3.5 mW from the typical-only ``fakeram_256x64`` model
and takes the activity of the testbench's sustained workload, so the
currents and the drops are estimates.

Core port budgets
-----------------

The core is hardened once and placed eight times, so one set of port budgets
serves every placement. Each budget is the port's delay outside the core,
counted from the mean clock arrival at the core's registers. The
specification derives them (*Core port budgets*).

==================  =========================================  ======  =======  =======
link                core ports                                 side    max      min
==================  =========================================  ======  =======  =======
spine to core       ``rst_n``, ``qin*``, ``desc_valid``,       input   530 ps   -20 ps
                    ``desc_slot``, ``desc_data``
credits             ``res_credit``, ``cout_credit``            input   700 ps   -20 ps
cascade in          ``cin_valid``, ``cin_data``                input   530 ps   -20 ps
outputs             ``qcredit``, ``desc_done``, ``res_*``,     output  700 ps   0 ps
                    ``stat_*``, ``cout_*``, ``cin_credit``
scan, functional    ``scan_in``, ``scan_out``                  both    700 ps   -20 ps, 0
scan, shift         ``scan_in``, ``scan_out``                  both    5000 ps  -20 ps, 0
==================  =========================================  ======  =======  =======

Flat timing across both levels of the same layouts (as in the timing summary
of the neighbour paths: the routed cluster on sign-off's extraction with the
routed core's netlist and parasitics read for each of the eight copies, 5%
OCV) timed 2,388 core port pins of the eight placements in every mode and
corner, and every one lies inside its budget. The smallest margin is +10.8
ps at SS (``u_core2/res_data[20]``, the hold share of an output) and +8.4 ps
at FF (``u_core2/qin1_data[12]``, an input's hold budget) in run 56, and
+8.1 ps at 1.0 GHz (``u_core7/desc_data[50]``, an input's hold budget at
FF, run 57). Release 1.7 gave +10.3, +12.6 and +7.0 ps. An output's share
is read at the core's pin, where the timer carries the requirement of its
loads back across the outside path.

Where a spine register that captures a core's result output is clocked
late enough that the output's outside share of hold lies under 10 ps, the
cluster's flow pads that output on the spine's side with a ``BUFx2`` pad
named ``budget_pad<N>``, placed before the spine's loads after the clock
balance and routed on its own net. Run 56 placed 59 pads on 118 nets, at
result outputs of cores 2 and 6, in one round, and run 57 placed 7 on
14 nets, at result outputs of cores 1 and 5 (``5_5_port_pads.rpt``;
release 1.7 placed 7 and none). The cluster's flow also times every core
port at its budget rather than at the core's own timing, so that the
spine's placement and repair keep every capturing and launching register
within the budget's reach. A core placed in another cluster keeps the same
budgets, so any spine must do the same. The worst paths between neighbours
in flat timing are:

==================  ============  ============  ============  ============
class               setup at SS   hold at FF    setup at SS   hold at FF
                    937.5 MHz     937.5 MHz     1.0 GHz       1.0 GHz
==================  ============  ============  ============  ============
whole design        +23.3 ps      +2.4 ps       +25.5 ps      +3.9 ps
cascade             +482.4 ps     +92.6 ps      +474.1 ps     +76.2 ps
core to spine       +254.4 ps     +48.8 ps      +194.3 ps     +46.7 ps
spine to core       +209.9 ps     +41.4 ps      +147.2 ps     +48.2 ps
==================  ============  ============  ============  ============

The timing summaries of the neighbour paths (one a grade, from the layouts
of runs 56 and 57, the cluster on sign-off's extraction) give each link.
The whole design's worst hold at FF is a scan hop inside the spine at both
grades, from a pass FIFO entry to ``fout_tag[3]`` at 937.5 MHz and to
another pass FIFO entry at 1.0 GHz, with the cluster's hold margin at
1 ps. These slacks rest on the typical-only SRAM model.

The 1.0 GHz grade
-----------------

The tile is also delivered in a 1.0 GHz grade for a 16 Gb/s link (the
specification's *Speed grades*): the same RTL, outline, pins, floorplan,
H-tree and supply, laid out again at a 1.000 ns ``clk``. Its views are in
``build/1g0/views``, the released views (``make GRADE=1g0 views``), with the
resolved SDC of each level at 1.000 ns. Everything in these notes holds for
it except what this section gives and the figures that other sections give
for each grade. The figures come from run 57.

* Fabric: each channel carries one 32-bit word a cycle, 32 Gb/s a channel.
  The fabric ports keep their 430 ps budgets at both ends.
* Abutment: flat timing of the grade's layouts places the east cluster's
  ``clk`` arrival D, less the west cluster's, within -168.9 ps <= D <=
  +139.3 ps (lower bound the words' setup at SS, ``fout1_data[21]`` to
  ``fin1_data[21]``; upper bound the words' hold at FF, ``fout0_data[18]``
  to ``fin0_data[18]``; run 57), so two abutting clusters may take ``clk``
  up to 139.3 ps apart, either one first, again without the channel's
  wire, which the chip top must time. Release 1.7 gave 159.0 ps
  (``fout1_data[9]`` and ``fout0_data[8]``).
* Core port budgets at 1.000 ns: data inputs (``rst_n``, ``qin*``,
  ``desc_*``, ``cin_*``) take 490 ps outside instead of 530 ps; credits,
  outputs and scan keep 700 ps and the hold budgets are unchanged. A spine
  built for this grade must deliver the data inputs 40 ps sooner. Flat
  timing of the grade's layouts held every one of the 2,388 timed pins,
  with a smallest margin of +8.1 ps (``u_core7/desc_data[50]``, an input's
  hold budget at FF).
* Clock: insertion 553.8 ps, within the specification's 595 ps, skew
  41.8 ps and taps within 2.0 ps at SS (flat timing, run 57; release 1.7
  552.8, 53.2 and 1.4 ps), and ``make GRADE=1g0 targets`` passes. The
  grade's H-tree report is ``make GRADE=1g0 htree-report``, which passes:
  the tree step's report lies within 6.4 ps of the routed tree.
* Power on sign-off's workload at 1.000 ns: the core 35.36 mW and the tile
  288.14 mW (estimates), so the supply current and drop change little from
  the 937.5 MHz figures. At the picker's full rate the 1.0 GHz core is
  44.5 mW, 0.5 mW over its goal of 44 mW, and the tile 360.5 mW, 0.5 mW
  over 360 mW (``make peak-power``, run 58, estimates; base 1.7 gave 44.5
  and 360.6 mW).

Spare cells and metal revisions
-------------------------------

From release 1.4 both levels carry spare cells in their base layers (the
specification's *Spare cells*): 348 in each core and 356 in the spine, in
groups over the standard-cell area and beside the control logic. Their
inputs are held on their group's tie cells and their outputs are open.
From base 1.7 each group's ``tiehi`` spare drives input ``B`` of the
group's first ``ao21`` and its ``tielo`` spare input ``A`` of its second
``inv``, so that both tie cells have a connected pin and a revision takes
its constants from their nets (the specification's *Constants in a
revision*). Spare flops are on the clock tree and a scan chain of the
logic beside them. They are ordinary placed cells to the chip top: they
appear in the netlists, the LEF's obstructions and the GDS, draw leakage
only, and their flops shift with the chains they sit on.

A metal revision changes metal and via layers only, on M1 to M5, and the
low byte of ``ID`` tells the register map revisions apart (*Albany-MTI
interface*, *Register map revisions*). Base 1.8 has no metal revision. It
carries register map revision 2 in its RTL: ``ERROR`` bit 11 records that a
channel's head waited 64 cycles or more, until software writes 1 to it or
``rst_n`` resets it, and ``ID`` reads 4D544902. Software that reads
``ERROR`` should expect bit 11, and a handler that clears ``ERROR`` with
all ones clears it too. Every spare of the base is unused, with its inputs
on its group's tie cells as built.

Release 1.7 delivered revision 2 as a metal revision of base 1.7, and
software reads ``ID`` as 4D544902 on both, so only the release documents and
the checksums in the release record tell the two apart. The revision's
metal flow (``eco/``: patches, patch finder, layout step and sign-off
configurations) is outside the build and runs at commit d2ef18a only.

Hand-off views
--------------

``make views`` runs ``scripts/collect_views.sh``, which puts every view
into ``build/views`` and lists the source, commit and checksum of each file
in ``build/views/manifest.tsv`` (``build/1g0/views`` for the 1.0 GHz
grade). The flow's abstract step writes the LEF, the netlist and the SPEF,
and one Liberty view a corner, each corner in a session of its own and from
the SDC without its driving cells. Each level's GDS is the flow's final
GDS, the file that sign-off reads, copied unchanged.

Every routed stage of both levels extracts its layout as sign-off does, with
OpenROAD's extraction, the kit's rules and sign-off's cut resistances, so
the flow's final SPEF is sign-off's but for its date line (runs 56 and 57,
both levels), and the abstract writes the Liberty views on it. The views of
both levels thus come from the extraction that sign-off times, and release
1.6's hand-off step, which wrote the cluster's timing views again after
sign-off, is gone. For these notes runs 56 and 57 wrote the views from the
layouts of commit 16ef818, and each manifest names its commit. ``make
views-check`` also holds every delivered core view to the copy that the
cluster's flow read, byte for byte but for the Liberty cell's area, so that
the cores in the tile's views are the ones that the cluster was built and
signed on. One kind of view differs from the flow's files:

* Liberty. The abstract gives the area of the cells inside the level (core
  9,614.293 um2 and cluster 81,479.156 um2 in run 56, 9,604.466 and
  81,415.527 um2 in run 57). The views give the area of the
  outline instead, the LEF's SIZE, at all three corners: 18,065.203 um2 for
  the core (190.08 x 95.04 um) and 173,798.557 um2 for the cluster
  (784.998 x 221.4 um). This is the footprint that the chip's floorplan
  must reserve for each level. The flow's own copies keep the abstract's
  figure.

The views model the functional mode only: each Liberty view is written with
``scan_en`` held at 0 by the functional SDC. The chip top times scan shift
at the cluster's ports from the netlist and SPEF views with the resolved
shift-mode SDC (``mti_cluster_shift.sdc``), whose scan ports carry the
tester's 4.0 ns at the 10 ns shift clock (*Modes and scan*).

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - file
     - content
     - made by
   * - ``mti_cluster.gds``
     - the tile, with the eight ``mti_core`` cells merged from the core's GDS,
       the kit's layers only
     - final step, GDS merge
   * - ``mti_cluster.lef``
     - outline, pins, obstructions M1 to M9, M9 supply pins
     - abstract
   * - ``mti_cluster_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF in the functional mode (estimate: SRAM
       arcs), area of the outline
     - abstract on the final extraction, one corner a session; area from
       the LEF
   * - ``mti_cluster.v``
     - routed netlist with tap, fill and decap cells
     - abstract
   * - ``mti_cluster_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the tile's own nets
     - final step, extraction as sign-off's
   * - ``mti_cluster_func.sdc``, ``_shift.sdc``
     - each mode's constraints, resolved
     - timer on the routed netlist and the final extraction
   * - ``sdc/cluster_func.sdc``, ``_shift.sdc``
     - each mode's constraints as committed
     - constraints
   * - ``mti_core.gds``
     - the core, the kit's layers only
     - final step, GDS merge
   * - ``mti_core.lef``
     - outline, pins, obstructions M1 to M5, M5 supply pins
     - abstract
   * - ``mti_core_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at SS, TT and FF in the functional mode (estimate: SRAM
       arcs), area of the outline
     - abstract on the final extraction, one corner a session; area from
       the LEF
   * - ``mti_core.v``
     - routed netlist with tap, fill and decap cells
     - abstract
   * - ``mti_core_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the core's nets
     - final step, extraction as sign-off's
   * - ``mti_core_func.sdc``, ``_shift.sdc``
     - each mode's constraints, resolved
     - timer on the routed netlist and the final extraction
   * - ``sdc/core_func.sdc``, ``_shift.sdc``, ``core_common.tcl``
     - each mode's constraints as committed, with their shared part
     - constraints

Notes on the views:

* Every Liberty view times the SRAMs from ``fakeram_256x64``, whose model has
  a typical view only, at all three corners, and so does every slack, power
  and drop figure above.
* ASAP7's extraction rules hold one process corner, so the SS, TT and FF
  SPEF files of a level are one extraction under three names; the corners
  differ in their Liberty views only. The flow and sign-off both extract
  with OpenROAD's extraction and the kit's rules, with the cut resistances
  that sign-off's folder names (17.2 ohm for V1 to V3, 11.8 for V4 and V5,
  8.2 for V6 and V7, 6.3 for V8 and V9). Up to release 1.6 the flow used
  the router's own extraction, which gave the long clock nets less
  coupling (the H-tree's root net 56.7 against 61.6 fF) and put the mean
  clock arrival at the cluster's registers 22.2 ps early at FF and 28.1 ps
  at SS (run 46).
* ``make views-timing`` times each released Liberty view as one instance
  against the layout on sign-off's parasitics, port by port, slow for
  setup and fast for hold, with every outside delay counted from the
  layout's mean clock arrival (*What was checked*). The views of both
  levels agree with sign-off within 1.15 ps at every port of the cluster
  and 0.45 ps of the core at 937.5 MHz, and within 1.08 and 0.33 ps at
  1.0 GHz (runs 56 and 57; the resets' setup is listed, not judged, see
  below). Release 1.7 gave 1.17 and 0.38 ps, and 1.07 and 0.39 ps.
* Counted from sign-off's reference registers, the flow's final extraction
  reads hold at every port of both levels exactly as sign-off does (0.00 ps,
  runs 56 and 57), and ``make hold-compare`` holds the cluster's ports to
  the cluster's margin of 1 ps. Timed with both corners loaded, each in a
  mode of its own with its own reference register, as the flow's last hold
  repair times them, it also reads 0.00 ps more slack than sign-off at every
  compared register pin and output port: the core's 200 worst hold
  endpoints and the cluster's 335 (334 at 1.0 GHz), within the margins of
  2 and 1 ps.
* ``rst_n`` and ``presetn`` are bounded at setup by a
  ``set_max_delay -ignore_clock_latency`` of one ``clk`` period, which no
  Liberty view carries: the views give them setup against the clock
  instead. The chip top keeps the SDC's bound on them.
* The committed SDC files source the sign-off command's helper
  (``/opt/signoff/sdc.tcl``), and the core's read ``core_common.tcl`` by its
  path from the project root. The resolved files need neither: every port
  delay names its reference register, and the timer wrote them from the
  routed netlist with the tree built. On the layouts of commit 5d9612a
  (run 17, record *Release 1.0 run*; not repeated since) both forms gave
  the same worst setup and hold slack in the functional mode at SS (core
  +34.50 and +25.89 ps, cluster +26.70 and +29.47 ps, slow libraries and
  the flow's SPEF only).
* The ``fakeram_256x64`` cells are empty in both GDS files.
* The kit's layers of the core reach up to 0.023 um beyond its south and
  north edges: the rails of the edge rows, their vias, the cells' own
  layers and the ends of the M5 straps. The LEF's pins and obstructions
  cover that reach (-0.023 to 95.063 um in y). Nothing of the cluster lies
  beyond its outline. The outline itself is the LEF's SIZE and the die-area
  layer 235/0 of the GDS.
* The LEF files carry no antenna areas.
* The netlists hold the physical cells, which have no Liberty view; a timer
  links them as black boxes.

Placement blockages and the GDS
-------------------------------

The GDS merge reads the final DEF with the kit's KLayout technology, which
would draw the DEF's placement blockages on a layer of their own
(``PLACEMENT_BLK``, given the free number 31/0 in release 1.1). No mask uses
that layer, and the core's halo blockages reach 1 um beyond its outline.
The flow gives the merge a copy of that technology, made in the build folder,
with placement blockages turned off, so the final GDS of each level holds
the kit's layers only, and sign-off's GDS and the delivered one are one file.

What was checked
----------------

``make views-check`` (``scripts/check_views.py``) reads the LEF and each
Liberty view in OpenROAD, the GDS in KLayout, the netlist, and the final DEF
and final GDS of each level, and compares them. It fails on any difference
and on any file that it cannot read. ``make views-check-fault`` shows it
failing on damaged copies. The core's have a LEF one row too tall with
``cout_valid`` turned into an input, a slow Liberty view that lost
``stat_issue``, a typical one with the abstract's cell area, and a GDS with
a shape on layer 31/0 and an M2 wire 0.5 um beyond the east edge, which
also makes it differ from sign-off's GDS, and a functional SDC view at a
1.2 ns clock. The cluster's have a LEF with ``fout0_data[3]`` one pitch
below its west partner. It also holds every delivered core view to the
copy that the cluster's flow read (``scripts/views_match.sh``), byte for
byte but for the Liberty cell's area, and its fault case changes one
capacitance in the read copy of the fast view, which must fail. On the
views of runs 56 and 57 all 84 checks passed at each grade, and each
damaged set failed on every line that its fault list names:

* outline: LEF SIZE, DEF die area and the GDS die-area layer are equal at
  both levels;
* layers: every layer of each GDS is in the kit's layer table (its layer
  properties and its LEF and DEF layer map, which holds 235/0), with nothing
  above M5 in the core; no shape or label lies beyond the outline except
  inside a LEF pin or obstruction rectangle on its own layer, or on any LEF
  rectangle for a layer that the LEF does not name;
* sign-off layout: each GDS view is the level's final GDS, the file that
  sign-off reads, byte for byte (equal checksums);
* pins: the same 346 core and 298 cluster signal pins, with the same
  directions, in the LEF, the DEF, the GDS labels, the netlist and the three
  Liberty views; every pin on an edge and on a permitted layer; every LEF
  pin rectangle equal to the DEF's and to a GDS pin shape under its label,
  on every layer; at the cluster, each of the 78 east fabric pins on the
  layer and at the y of its west partner;
* supplies: VDD and VSS are power and ground pins with the same straps in
  LEF, DEF and GDS (36 and 36 M5 straps in the core, 51 and 52 M9 straps in
  the cluster), each labelled on its own strap;
* Liberty: each view's written area equals the LEF's width times height
  within 0.001 um2, and the timer reads the same figure to single
  precision; each view's nominal voltage and temperature match the kit's
  corner (0.63 V and 100 C at SS, 0.7 V and 25 C at TT, 0.77 V and 0 C at
  FF), and ``clk`` (and ``pclk`` at the cluster) are clocks at every corner;
* merge: the cluster's GDS holds eight ``mti_core`` cells at the DEF's
  locations and orientations, each equal in shapes and instances to the
  core's own GDS view;
* timing views: each level's resolved SDC sets ``clk`` at the grade's
  period in the functional mode (1066.7 or 1000 ps) and at 10 ns in shift,
  and each corner's SPEF names its design.

``make views-timing`` (``scripts/views_timing.sh``) checks the timing of the
Liberty views. It times each released view of each level, slow for setup and
fast for hold, as one instance in the functional mode with the SDC that the
views were written from, and the same ports of the layout on sign-off's
parasitics, in sessions of their own; in both, every outside delay counts
from the layout's mean clock arrival at that corner, since a view has no
register to refer to. It fails where a port's slack differs by more than 2.0
ps, the allowance for the Liberty model (views written from an extraction
differed from the layout timed on it by at most 1.46 ps at any port of
either level, release record *Release 1.6*), plus the difference between the
view's extraction and sign-off's at that port, which is now nil, and where a
level's views name another extraction than the flow's. It also fails on a
port timed in one session only and on any table it cannot read. ``make
views-timing-fault`` lowers the hold constraint of ``fin0_data[3]`` in the
cluster's fast view by 5 ps, which must fail at that port alone, and did in
runs 56 and 57. In those runs it judged 271 ports at SS and 273 at FF of the
cluster (270 and 272 in release 1.7, whose base did not read
``apb_wdata[11]``; the resets' setup listed) and 315 of the core at each
corner, all within their allowance.

Not checked here: the Liberty views at TT and in the shift mode, the content
of the SPEF files and netlists beyond their ports, the pin table of these
notes against the LEF, DRC and LVS of two neighbouring clusters with a
channel between them (no such layout was built), the timing of a fabric link
across such a channel, and antenna rules at the tile's edge. DRC and LVS are
sign-off's and run on each level's final GDS, which is the view, the DRC on
a fifth of its windows (*Known limitations*).

Build targets
-------------

The test command, which CI runs on a clean checkout through ``.ci/run``, is
``make ci``. It runs sign-off's lock, design, bench, mutant and coverage
checks at both levels, the reference model's tests, the 2- and 3-lane core
bench, the four-state reset check, the queue latency check, the bank
activity check and its fault case, the core's flow through placement with
its constraint, macro and supply checks, the equivalence of the placed core
to the RTL, sign-off's early run on both levels, and the floorplan and scan
check of the placed core, and checks that the grade's generated constraints
match (18 minutes on this machine unloaded when last timed, record *Release
1.5*). ``make`` rebuilds every result from the committed files: both levels
to GDS and the hand-off views in ``build/views``. ``make signoff`` does
that, then runs the sign-off command on the core and on the cluster and the
project's own checks, among them ``make views-timing``, ``make
hold-compare`` and ``make reference-offsets`` (each flow session's port
budget reference). Flat timing, its fault case and ``make timing-summary``
read the cluster's parasitics from sign-off's extraction, so they run after
the cluster's sign-off. ``make htree`` rebuilds the H-tree and writes its
report of tap arrivals, insertion delay and skew, timed on a global route of
the finished tree, and ``make htree-report`` sets that report beside the
routed tree's and fails where a tap or the insertion delay differs by more
than 25 ps. ``make clock-balance-fault`` shows the balance stage stopping on
a column buffer made RVT, which it cannot slow. After a recording run
(``SIGNOFF_FLAGS=--record``), ``make -j2 release-bars`` runs sign-off's
release bars on both levels. ``make timing-summary`` and ``make pictures``
regenerate the *Timing summary of the neighbour paths* and the pictures from
the layouts.

No target builds or checks a metal revision. Revision 2's flow in ``eco/``
runs at commit d2ef18a (*Spare cells and metal revisions*).

``GRADE=1g0`` on any of these targets builds and checks the 1.0 GHz grade
instead, in ``build/1g0`` with ``constraints/1g0`` and the configurations
``signoff/core_1g0.toml`` and ``signoff/cluster_1g0.toml``, with a timing
summary of its own. ``make grade-constraints``, part of ``make ci``, checks
that the grade's generated files match the released ones. ``make
hold-compare`` times each level's worst hold endpoints and every port in the
flow's final extraction against sign-off's, and ``make peak-power`` runs
sign-off's power over the workload's steady window (``signoff/*_peak.toml``)
after ``make peak-window`` has found that window again in the simulator.
``make reset-proof`` and its fault case ``make reset-proof-fault`` run the
formal proof of the relay's credit-reset mutant (*Reset proof of the relay
credit mutant*).

Targets and results
-------------------

The specification's targets against release 1.9's figures, from run 56
(937.5 MHz) and run 57 (1.0 GHz) at commit 4876572 (record *Release 1.9*),
which built release 1.8's layouts again and gave the same figures but for
the hold comparison,
beside release 1.7's (runs 50 and 51, record *Release 1.7*), except where a
row names another run. Figures that rest on the typical-only
``fakeram_256x64`` model (with a 10% derate on its arcs), power and drop
among them, are estimates. The README carries the main rows of this table.

.. list-table::
   :header-rows: 1
   :widths: 17 17 25 25 16

   * - target
     - limit
     - 937.5 MHz, run 56
     - 1.0 GHz, run 57
     - release 1.7, 937.5 MHz / 1.0 GHz
   * - sign-off
     - SIGNOFF PASS at both levels
     - PASS: core 29, cluster 30 passed
     - PASS: core 29, cluster 30 passed
     - the same, and revision 2's cluster 31 passed
   * - power on sign-off's workload (estimate)
     - core at most 44 mW, tile at most 360 mW
     - core 35.13 mW, tile 285.98 mW
     - core 35.36 mW, tile 288.14 mW
     - core 34.90 / 35.36 mW, tile 284.21 / 288.22 mW
   * - power at the picker's full rate (estimate, specification's *Speed grades*)
     - stated against 44 and 360 mW
     - core 43.6 mW, tile 353.1 mW (run 58)
     - **core 44.5 mW, tile 360.5 mW** (run 58, open)
     - run 52 on base 1.7: core 43.3 / 44.5 mW, tile 351.0 / 360.6 mW
   * - clock, setup at SS, 5% OCV, 32 ps
     - 1.0667 ns / 1.000 ns, slack >= 0
     - core +24.2 ps, cluster +75.9 ps; flat +23.3 ps
     - core +25.6 ps, cluster +49.4 ps; flat +25.5 ps
     - core +33.9 / +22.4 ps, cluster +61.1 / +30.4 ps, flat +28.7 / +30.0 ps
   * - hold at SS and FF, 8 ps
     - slack >= 0
     - core +7.5 ps, cluster +2.4 ps; flat +2.4 ps (FF)
     - core +7.6 ps, cluster +3.9 ps; flat +3.9 ps (FF)
     - core +3.0 / +6.9 ps, cluster +4.3 / +2.0 ps, flat +4.4 / +2.0 ps
   * - every core-to-core and spine-to-core hold, both corners
     - slack >= 0
     - worst +41.4 ps at FF
     - worst +46.7 ps at FF
     - +43.6 / +46.3 ps
   * - core port budgets, all eight placements
     - each pin within its budget (data inputs 530 / 490 ps)
     - all 2,388 timed pins; smallest margin +8.4 ps (``u_core2/qin1_data[12]``, FF)
     - all 2,388 timed pins; smallest margin +8.1 ps (``u_core7/desc_data[50]``, FF)
     - +10.3 / +7.0 ps
   * - fabric 430 ps, APB 5.0 ns port delays
     - specification's
     - met (sign-off's port checks)
     - met
     - met
   * - abort sweep of the ``descriptors`` run
     - aborts 4 to 18 cycles after P
     - 3 to 21 in all 8 sweeps of every configuration (load 33 cycles, as placed)
     - 3 to 21 in all 8 sweeps of every configuration (load 35, as placed)
     - the same
   * - throughput
     - 1000 per mille
     - 1000 (testbench workload)
     - 1000
     - 1000
   * - west port to east port
     - at most 5 cycles
     - 5 (testbench)
     - 5
     - 5
   * - west port to a core's queue
     - at most 4 cycles
     - 4 at every core and channel (``make queue-latency``)
     - 4 (testbench; the RTL check is the same)
     - 4
   * - core utilization
     - 53 to 55%
     - 54.23%
     - 54.18%
     - 54.19 / 54.13%
   * - layers
     - core M1-M5, cluster M1-M7, M8/M9 power
     - held (floorplan checks, sign-off routing)
     - held
     - held
   * - SLVT share
     - at most 28% a level
     - core 5.54%, cluster 0.04% (13 cells of the clock tree)
     - core 6.84%, cluster 0.04% (12)
     - core 3.50 / 8.07%, cluster 0.05 / 0.04%
   * - hold buffers and pads
     - under 8% of cell area
     - core 2.58%, cluster 2.07% (59 pads)
     - core 2.37%, cluster 1.59% (7 pads)
     - core 3.31 / 2.92%, cluster 1.33 / 2.24% (7 / no pads)
   * - spare cells
     - the specification's table
     - core 348 (1.46% of cells, 0.79% of area), spine 356 (1.22%, 0.73%), all unused
     - core 348 (1.46%, 0.79%), spine 356 (1.23%, 0.73%), all unused
     - the same counts; revision 2 used 15 of the spine's
   * - the flow's hold margin against sign-off (``make hold-compare``)
     - the flow's final extraction within the level's margin (core 2 ps, cluster 1 ps) at every compared pin, and within 1 ps at every cluster port
     - core 0.00 ps, cluster 0.00 ps; cluster ports 0.00 ps
     - core 0.00 ps, cluster 0.00 ps; cluster ports 0.00 ps
     - core 0.00 / 0.00 ps, cluster 0.58 / 0.03 ps, ports 0.00 ps
   * - Liberty views against sign-off at every port (``make views-timing``)
     - within 2.0 ps
     - cluster within 1.15 ps, core within 0.45 ps
     - cluster within 1.08 ps, core within 0.33 ps
     - cluster 1.17 / 1.07 ps, core 0.38 / 0.39 ps
   * - insertion delay (flat timing)
     - at most 595 ps
     - 552.3 ps
     - 553.8 ps
     - 535.5 / 552.8 ps
   * - skew across the cluster (late arrivals at SS, registers of both levels)
     - at most 100 ps
     - 46.7 ps; SRAM clock pins 511.1 to 537.5 ps
     - 41.8 ps; SRAM clock pins 527.1 to 539.1 ps
     - 41.0 / 53.2 ps
   * - tap arrivals
     - within 20 ps
     - 3.4 ps
     - 2.0 ps
     - 2.7 / 1.4 ps
   * - the tree step's report against the routed tree (``make htree-report``)
     - within 25 ps at every tap and in the insertion delay (the project's bound)
     - routed less the report +2.6 to +10.2 ps at the taps, +2.7 ps in the insertion delay (global routes)
     - -6.4 to +2.0 ps at the taps, -6.4 ps in the insertion delay (global routes)
     - +11.7 to +19.0 ps / **+22.3 to +30.2 ps, failed** (placement estimate)
   * - static IR drop per rail
     - 2.5% (core 0.7%, cluster 1.8%)
     - VDD 1.064%; VSS 0.979%
     - VDD 1.085%; VSS 0.995%
     - VDD 1.065 / 1.134%; VSS 0.956 / 1.051%
   * - outline
     - core 18,065.3 um2, cluster 173,799 um2
     - 18,065 um2 and 173,799 um2
     - the same
     - the same
   * - cells
     - core about 26,000; spine about 15,000; flat about 223,000
     - core 19,398 synthesized, 23,895 placed; spine 15,564 and 29,107; flat 220,267 placed
     - core 19,468 and 23,821; spine 15,662 and 29,061; flat 219,629
     - flat 220,282 / 220,716 placed
   * - scan
     - chains of at most 2,500 flops
     - 24 core chains of 1,979, 4 spine chains (1,997, 1,997, 1,996, 69)
     - the same core chains; spine 1,997, 1,997, 1,997, 68
     - 1,997, 1,997, 1,996, 69 at both grades
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - lines 99.40% (core) and 100% (cluster), branches 99.35% and 99.67%; 29 of 30 and 20 of 20 mutants at each level. Survivors: a bank gate's enable (``make bank-activity`` catches it) and the relay's credit reset (``make reset-proof``: RESET PROOF PASS on base 1.8's RTL, record *Release 1.8*)
     - the same figures at both levels
     - the same

Known limitations
-----------------

``make hold-compare`` and ``make htree-report`` pass at both grades (runs
56 and 57).
One item is open.

* At the picker's full rate the core is estimated at 44.5 mW against its
  goal of 44 mW at 1.0 GHz, and the tile at 360.5 mW against 360 mW
  (``make peak-power``, run 58, on the delivered base). The eight SRAMs
  take 34.64 mW of the core's 41.68 mW in the workload's steady window and
  a bank write a cycle 2.79 mW more; the spine's own cells take 4.73 mW
  there. Base 1.7 gave 44.5 and 360.6 mW (run 52). At 937.5 MHz the core
  holds at 43.6 mW and the tile at 353.1 mW. On sign-off's workload the
  1.0 GHz core draws 35.36 mW and the tile 288.14 mW. It is not a sign-off
  goal. A chip that runs the 1.0 GHz grade at the full rate must budget
  the core at 44.5 mW and the tile at 360.5 mW.

The limitations below were found by the checks, by probes or by reasoning.
Each gives its figure, the run or check that shows it, and what the chip top
must do about it, where anything. Runs 56 and 57 are release 1.9's runs of
the 937.5 MHz and 1.0 GHz grades (record *Release 1.9*), which built the
layouts of release 1.8's runs 54 and 55 again; run 53 is the trial build of
base 1.8 (record *Release 1.8*). Runs 49 to 52 are release 1.7's (record
*Release 1.7*).

#. **Thin margins.** Some figures of base 1.8 are small, though all are
   met.

   * The core's hold at FF is +7.5 ps in sign-off at 937.5 MHz (run 56,
     ``core``) and +7.6 ps at 1.0 GHz (run 57, ``core_1g0``), on scan hops
     inside the core (release 1.7: +3.0 and +6.9 ps). Its inputs, timed at
     their hold budget of -20 ps with 8 ps of hold uncertainty, hold by
     +10.5 ps at least (``qin1_data[29]``) and +8.8 ps at 1.0 GHz
     (``cout_credit``). The flow's last hold repair pads to a 2 ps margin
     on sign-off's own extraction, and ``make hold-compare`` finds the flow
     at most 0.08 ps more optimistic than sign-off at the core's 200 worst
     hold endpoints (0.05 ps at 1.0 GHz). Placed in the cluster, the worst
     cascade path holds +92.6 ps at FF (+76.2 ps at 1.0 GHz). The chip top
     must bring no more hold uncertainty into the tile than the 8 ps that
     the constraints assume. A spine that places the core elsewhere must
     keep every core input within its hold budget.
   * The cluster's hold at FF is +2.4 ps at 937.5 MHz and +3.9 ps at
     1.0 GHz in sign-off (runs 56 and 57), on scan hops inside the spine,
     with the cluster's hold margin at 1 ps. Flat timing gives the tile the
     same +2.4 and +3.9 ps. Nothing is asked of the chip top.
   * Two abutting clusters may take ``clk`` at most 180.5 ps apart at
     937.5 MHz and 139.3 ps at 1.0 GHz (flat timing, runs 56 and 57,
     *Abutment of the fabric ports* and *The 1.0 GHz grade*). Release 1.7
     gave 86.4 and 159.0 ps. The lower bound is the fabric words' setup at
     SS at both grades, and the upper bound the words' hold at FF, and the
     window takes no channel wire. The chip top must deliver ``clk`` to
     neighbouring clusters within this window, less the delay of each
     link's wire across the channel, and time every link.

#. **The testbench's abort count rests on the design's timing.** The
   testbench derives the abort's load from the ``pclk`` rises that an APB
   write takes and four ``clk`` edges in the crossing: 33 cycles at
   1.0667 ns and 35 at 1.000 ns, which covered aborts 3 to 21 cycles after
   P against 4 to 18 needed in every sweep (runs 56 and 57, ``descriptors``
   run; record *Abort sweep at any clock period*). At a ``clk`` period where
   a ``pclk`` rise falls on a ``clk`` edge the count could be one cycle out,
   and the sweep's range check would then fail. Nothing is asked of the
   chip top.

#. **The testbench's checks of the APB repairs have limits.** Under
   ``rst_n`` a write to ``ROUTE0[5]`` is judged by the value that it returns
   and the entry after the reset, so two accesses on the same side of the
   reset, which write the same data, show only when the value returned is
   the second one's. The ``presetn`` trials of the ``reset_sweep`` run meet
   ``clk`` and ``pclk`` at whatever phase they have reached, which is not
   pinned, so the trials that meet the race can move when an earlier part
   of the run changes length. Both runs failed on release 1.7's RTL and pass
   on base 1.8's (record *Release 1.8*). Nothing is asked of the chip top.

#. **A core mutant survives the testbench.** A bank gate's enable stuck at 1
   (``u_banks.g_bank[7].u_gate.enable``) keeps that bank's clock running and
   changes nothing at the ports, so sign-off's mutant check kills 29 of 30
   at both grades (runs 56 and 57). ``make bank-activity`` catches it: all
   64 banks are clocked only in their accesses, and the check fails on the
   patched RTL as it must (run 56, on the RTL, which both grades share). The
   testbench cannot see it. Nothing is asked of the chip top, but the power
   figures assume gated banks.

#. **A cluster mutant survives the testbench.** The relay's credit reset
   (``spine_relay``) survives at both grades (29 of 30, runs 56 and 57). The
   formal proof ``make reset-proof`` shows the mutant equal to the design at
   every output of the spine and every register but the mutated one, among
   them the three ``clk`` registers that the ``pclk`` half reads, after any
   reset of ``rst_n`` of the specified 16 cycles or more, and its fault
   case fails as it must (both run on base 1.8's RTL, record *Release
   1.8*). From an arbitrary power-up state with ``rst_n`` alone the mutant
   could be told from the design on ``apb_rdata``, through an APB read that
   the slave completes from its own power-up state (``make
   reset-proof-power-up`` failed on release 1.5's RTL, *Reset proof of the
   relay credit mutant*, and has not been run on base 1.8's, whose APB
   slave changed), so the mutant stays a listed survivor. The chip top must
   assert ``presetn`` and ``rst_n`` at power-up for their minimum lengths
   before the first APB transfer. That this also hides the mutant has not
   been proved, since power-up with ``presetn`` applied is not among the
   proof's cases.

#. **Some behaviour is checked outside the testbench.** That a bank keeps
   its contents through a reset of ``rst_n`` alone is checked by the core's
   own bench at two and three lanes (``make lanes``, in CI), not by the
   cluster testbench at four lanes. The bank activity check and the queue
   latency check (4 cycles at every core and channel, 192 of 192 words, run
   56) run on the RTL only. Software that keeps bank contents across
   ``rst_n`` relies on the two- and three-lane check. Nothing is asked of
   the chip top.

#. **The four-state check does not exercise the spares.** It runs on the
   RTL, which has no spare cells (run 56, every control output known from
   the sixth ``pclk`` cycle of reset to 400 cycles after it). Nothing is
   asked of the chip top.

#. **The abort sweep covers eight slots.** It aborts in slots 0 to 4 of core
   0 and slots 5 to 7 of core 3, not every slot of every core
   (*Cluster testbench*, runs 56 and 57). Nothing is asked of the chip top.

#. **The scan follow-on simulation is zero-delay.** The scan shift check
   flushes all 28 chains (1,979 flops in each core chain, and 1,997, 1,997,
   1,996 and 69 in the spine's at 937.5 MHz, 1,997, 1,997, 1,997 and 68 at
   1.0 GHz) and then runs a reset and a transfer, in a cycle-based
   simulation without delays (runs 56 and 57). Shift timing is sign-off's
   and flat timing's (shift mode at SS and FF). The tester must keep to the
   4.0 ns outside each scan port at the 10 ns shift clock (*Modes and
   scan*).

#. **The drop analysis concentrates each core's current.** Sign-off's drop
   analysis of the cluster feeds each core's current into the middle of its
   M5 pins. Run 56 gives VDD 0.170% in the core and 0.894% in the cluster
   (1.064% of 2.5%), run 57 0.185% and 0.900% (1.085%), each inside its
   share (*Power*). The real spread of a core's current is not modelled.
   The chip top must budget its own grid's drop on top of these, with the
   bump sites of ``bumps.toml``.

#. **Sign-off's DRC reads a sample of each layout.** On ASAP7 sign-off runs
   the flow's deck on a fifth of a level's 10 um windows: 40 of the core's
   200 and 364 of the cluster's 1,817 in runs 56 and 57 (its ``--seed``
   draws others). The rest of each layout was not checked against the deck in
   this release. Markers in rules that stock blocks break too are counted
   and not judged (14,032 in the core and 293,384 in the cluster at
   937.5 MHz). The chip's own DRC must cover the whole tile.

#. **Abutting clusters need a channel.** The fabric ports face each other
   pin for pin (``make views-check``, all 78 pairs, runs 56 and 57), but the
   west edge also takes the chip's 114 pins, and the 28 ``scan_out`` pins
   on the east edge lie at the y of some of them (*Abutment of the fabric
   ports*). The chip top must leave a routing channel between neighbouring
   clusters, bring its own signals through it, route each fabric link as a
   straight M4 wire across it, and time every link with its wire. No DRC,
   LVS or timing of two clusters with a channel has been run.

#. **The tree step's report is an estimate.** The H-tree step times the
   finished tree on a global route with the per-micron figures of
   sign-off's extraction of the routed tree. Its taps lie 2.6 to 10.2 ps
   before the routed tree's at 937.5 MHz (run 56), and from 6.4 ps after to
   2.0 ps before them at 1.0 GHz (run 57), within the 25 ps that ``make
   htree-report`` allows. On placement parasitics, as release 1.7 reported
   it, the same layouts gave up to 35.4 and 32.3 ps (run 53), since
   placement cannot see the router's detours round the spine's own wiring.
   The detailed routes can still differ from the global route, and the
   balance stage evens the taps only after routing: at 937.5 MHz it slowed
   two column buffers and brought the taps from 8.7 to 3.6 ps apart. No goal is judged on the estimate: insertion delay, skew
   and tap spread are judged on the routed tree. Nothing is asked of the
   chip top.

#. **The estimate stages count both corners from one port reference.**
   The last hold repair and the hold comparison give each corner a mode of
   its own, so that each counts the port budgets from its own reference
   register, as sign-off does. The tree stages and the stock stages after
   them up to routing time both corners in one mode, since the stock
   flow's sessions define both corners in one, and the SDC that passes
   from stage to stage names one register an input, picked by the tree
   stage. Timed on the routed layout with sign-off's parasitics, that
   register's clock arrives 3.4 ps after the fast corner's own register at
   FF and 1.3 ps after the slow corner's at SS at 937.5 MHz, and 2.1 and
   5.3 ps after them at 1.0 GHz (``clk``; ``pclk`` within 1.9 ps; run 58,
   record *Release 1.9*). Those stages time on placement and global-route
   estimates, which read the cluster's hold up to 26.6 ps and its output
   ports up to 36.4 ps away from sign-off at 937.5 MHz (25.0 and 47.9 ps
   at 1.0 GHz, ``make hold-compare``, not judged), and the last repair
   mends hold on the extraction. Nothing is asked of the chip top.

#. **The cluster's flow estimates the core ports' timing.** It times each
   core port at its budget from the core's mean clock arrival at a 20 ps
   tap slew. Flat timing, which reads every register of both levels, is the
   check: every one of the 2,388 timed pins lies within its budget, the
   smallest margin +8.4 ps at 937.5 MHz and +8.1 ps at 1.0 GHz (runs 56
   and 57). Nothing is asked of the chip top; a spine built for another
   cluster must be checked the same way.

#. **Flat timing credits a core's inner wire to the outside.** The timer
   places a hierarchical pin at its net's driver, so the short wire inside
   a core counts to the outside share in flat timing's budget check. The
   specification gives it as 0.2 to 0.3 ps on the result outputs (*Core
   port budgets*); runs 56 and 57 did not measure it apart, since their
   budget tables give the whole wire from the core's pin to its loads. It is
   far below the smallest budget margin (+8.4 and +8.1 ps, runs 56 and
   57). Nothing is asked of the chip top.

#. **The cluster's result rests on the draw of its synthesis and
   placement.** In run 49 a trial build whose core views had changed had
   the cluster synthesized again, and at 1.0 GHz that netlist placed at
   -551.9 ps with ideal clocks (release 1.6's: -145.6 ps) and missed setup
   after routing by 70.3 ps. Another trial's port budget pads left one
   routing violation, which stops the flow. Run 57 met setup (cluster
   +49.4 ps in sign-off) and routed clean, but a rebuild of the grade from
   other core views can land on either outcome. The pads move with the
   draw too: run 56 placed 59 at 937.5 MHz, where run 50 placed 7. Nothing
   is asked of the chip top, which takes the views of runs 56 and 57.

#. **The views do not carry the resets' bound.** ``rst_n`` and ``presetn``
   are asynchronous and bounded at setup by a ``set_max_delay
   -ignore_clock_latency`` of one ``clk`` period, which no Liberty view
   holds; ``make views-timing`` lists their setup and judges their hold.
   The chip top must keep that bound on both resets, as the resolved SDC
   gives it.

The SRAM model has a typical view only, so every slack, power and drop
figure that rests on it is an estimate (*Hand-off views*). Not run in
release 1.9: the reset proof's power-up case, and any check of two abutting
clusters. The reset proof and its fault case ran on base 1.8's RTL outside
the release runs (record *Release 1.8*); the RTL has not changed since.
