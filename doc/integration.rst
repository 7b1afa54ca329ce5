Integration notes
=================

The cluster is one tile of a row that streams fabric words from west to
east. Each cluster takes its clocks, resets, APB and scan inputs on its west
edge and passes the fabric on to its east neighbour. These notes give what
the chip top must provide and what it can rely on when it places the tile.
Ports and registers are in the *Albany-MTI interface*, behaviour in the
*Albany-MTI cluster specification*.

Unless a section says otherwise, the figures are those of the 937.5 MHz
grade from run 46, and those of the 1.0 GHz grade from run 47: the two
release runs of release 1.6 at commit 21fc962 (record *Release 1.6*). They
rebuilt the layouts of base 1.4 and of revision 2 byte for byte as release
1.5 had built them (runs 43 and 44 at commit 94319c4, record *Release
1.5*); revision 2 changes only the spine's metal (record *ECO 1: register
map revision 2 on spare cells*). The figures come from the level's views
(``scripts/collect_views.sh``, as ``make views`` and ``make handoff`` run
it), the checks of those views (``make views-check``, ``make
views-timing``), flat timing across both levels with the cluster on
sign-off's extraction (``scripts/flat_timing.sh``), the flow's reports and
each level's sign-off, which gave SIGNOFF PASS at both levels and in
revision 2. Revision 2's figures are given in *Targets and results*
and where a section names them.
Figures that rest on the typical-only ``fakeram_256x64`` SRAM model are
estimates and are marked so. The RTL of the base is release 1.2's (frozen at
commit e117d61, changed after the freeze only by the banks' clock gates,
commit 710d7aa), and revision 2 is a patch in ``eco/``.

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

The ``clk`` arrivals of two abutting clusters may differ by up to 153.3 ps,
either one first (165.4 ps in release 1.5, whose flat timing read the
cluster on the flow's extraction). The timing summary of the neighbour
paths (*Abutment clock budget*) derives the window from the port paths of
both edges, and flat timing of these layouts, with the cluster on sign-off's
extraction, gives it as follows (run 46), with D the arrival at the east
cluster's ``clk`` port less the arrival at the west cluster's:

=================  ======  ======  ======================================
bound              D (ps)  corner  binding pair
=================  ======  ======  ======================================
lower, word setup  -153.3  SS      ``fout1_data[11]``, ``fin1_data[11]``
upper, word hold   +180.6  FF      ``fout0_data[17]``, ``fin0_data[17]``
=================  ======  ======  ======================================

The lower bound's pair moved from ``fout1_data[5]`` to ``fout1_data[11]``
with the extraction; the upper bound's is release 1.5's. The credits'
bounds (D <= +198.9 ps for setup at SS, D >= -231.6 ps for hold at FF) lie
outside this window. The window takes no wire between the two
pins. Each link's wire across the channel adds to its delay, so the chip top
must time every fabric link with its own channel wire. No such timing has
been run, because no channel has been drawn.

Clock
-----

``clk`` (937.5 MHz) enters on M6 at the west edge and runs along the spine's
centre line to the root buffer in the middle of the tile, then through the
H-tree on M6 and M7 to one tap at each core's clock pin. The trunk's nets
are held to M6 and M7 and routed ahead of the signals, and each has only its
pin access below M6. The spine's registers hang off
the four column points and are delayed to meet the cores' register
arrivals. Figures are late arrivals at SS, in ps, from run 46.

========================  ===================  ===================  ========
figure                    after the H-tree     routed, balanced     limit
========================  ===================  ===================  ========
port to root              208.2                189.9
root to taps, mean        135.9                145.7
tap spread                7.1                  5.3                  20
core latency, min / max   205.9 / 220.7        205.9 / 220.8
insertion delay           568.6                567.0                595
skew across the cluster   25.7                 46.8                 100
SRAM clock pins           541.6 to 555.4       534.3 to 546.2
========================  ===================  ===================  ========

The first column is the H-tree step's own report (``4_htree.rpt``), with
wires estimated after placement; the second is the routed tree with its
extracted wires (``6_clock.rpt``), after the clock balance stage. Both give
the skew as the specification defines it: the spread of the late arrivals
at the registers of both levels, SRAMs and clock gates left out. A core's
registers count as its tap's arrival plus the core's own late latencies
(the core latency row), which come from the table of clock arrivals that
the core's views carry (``mti_core_slow_clock.tsv``). The SRAMs' clock pins
are reported beside it; with them the routed spread is also 46.8 ps.
Inside the core each SRAM is clocked through its bank's clock gate and a
clock buffer beside it, about 13 ps before the core's registers' mean.
The routed skew is set by the spine's registers, which spread further once
routed and repaired for hold: the earliest, in spine column 0, at 520.2 ps
and the latest, in column 1, at 567.0 ps, while the cores' registers lie
between 539.3 and 559.5 ps.

The clock balance stage (``flow/cluster/clock_balance.tcl``) runs after
detailed routing on the extracted design and moves no wire. It may give each
of the six half-row and column buffers the slower threshold voltage of the
same size, and each spine tap the one that brings its registers' mean
nearest the middle of the cores' registers. Its report
(``5_4_clock_balance.rpt``, run 46) shows that on these layouts it gave the
column buffers of columns 2 and 3 the slower voltage (tap spread 16.1 ps
before, 5.3 ps after) and changed no spine tap. Against its target of
533.6 ps, spine column 0 is at 533.4 ps and column 3 at 529.7 ps, and
columns 1 and 2 stay 15.3 and 6.9 ps after the target (548.9 and
540.5 ps), since the stage can only slow a column. The port budget pads
that follow leave the taps within 5.3 ps. At the 1.0 GHz grade (run 47) the
same stage slowed column 0's buffer (tap spread 9.2 to 4.9 ps), and spine
columns 2 and 3 stay 19.3 and 10.2 ps after their target of 538.6 ps.

Both columns of the table come from the flow's own extraction, which reads
the clock tree faster than sign-off's (*Hand-off views*). Flat timing of
these layouts over the 53,486 registers of both levels, with the cluster on
sign-off's extraction and the cores on the flow's, measured an insertion
delay of 592.5 ps, a skew of 43.9 ps and taps from 361.1 to 368.2 ps
(within 7.1 ps) at SS (402.9 and 39.2 ps at FF), and the SRAMs' clock pins
at 561.7 to 576.0 ps (run 46; revision 2 593.1 ps, 44.1 ps and 6.9 ps). On the flow's
extraction the same layouts gave 566.9 ps, 46.8 ps and 5.3 ps (release 1.5,
run 43): on sign-off's extraction the taps arrive 27 to 29 ps later and the
latest register 25.6 ps later.

``pclk`` (100 MHz, asynchronous to ``clk``) enters on M4 at the west edge and
clocks only the APB slave, the ``pclk`` side of the reset block and two
spare flops, which together form scan chain 27. The chip must deliver both
clocks to every cluster of a row, and keep them running while a reset is
asserted, because every reset inside the design is synchronous.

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
  while either domain is in reset.

APB
---

The APB slave runs on ``pclk`` and passes each transfer to ``clk`` by a
four-phase request and acknowledge handshake through two-flop synchronizers,
so ``pclk`` needs no phase relation to ``clk``. A transfer completes 3 to 6
``pclk`` cycles after its access phase starts. The address is a 12-bit byte
address with bits 1:0 ignored, and an unmapped address or a write to a
read-only register completes with ``apb_slverr``. The port budgets are
5.0 ns outside on inputs and outputs, from the mean ``pclk`` arrival.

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

The chain lengths include the spare flops and are the same at both grades
(scan shift check, runs 46 and 47).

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
figure                     share  937.5 MHz, run 46    1.0 GHz, run 47
=========================  =====  ===================  ===================
core drop, VDD             0.7%   0.179%               0.202%
core drop, VSS             0.7%   0.151%               0.163%
cluster drop, VDD          1.8%   0.891%               0.896%
cluster drop, VSS          1.8%   0.800%               0.805%
both levels, VDD           2.5%   1.070%               1.099%
both levels, VSS           2.5%   0.952%               0.968%
power of one core          --     35.00 mW             35.22 mW
current of one core        --     50.0 mA              50.3 mA
power of the tile          --     284.83 mW            287.01 mW
current of the tile        --     407 mA               410 mA
=========================  =====  ===================  ===================

The drops come from sign-off's drop analysis of each level and their sums
from the project's target check. Every drop is static, with the supplies
held ideal at the core's M5 pins or at the cluster's bump points, and stays
inside its share. The sums stay 1.43% (VDD) and 1.55% (VSS) below the 2.5%
limit at 937.5 MHz, and 1.40% and 1.53% at 1.0 GHz. The worst cluster
points are inside the south row, at (686.683, 70.600) um in ``u_core7`` for
VDD and at (98.283, 70.619) um in ``u_core4`` for VSS, at both grades. The
worst core points at 937.5 MHz are a leaf buffer of the clock tree
(``clkbuf_leaf_2_clk``, VDD) and a cell 27 um from it (VSS); at 1.0 GHz both
rails' worst point is the leaf buffer ``clkbuf_leaf_41_clk``. With the banks'
clocks gated (release 1.2), the drops are about a third lower than in
release 1.1 (record *Release 1.2*).

Currents are at 0.7 V, the supply of the drop analysis and of the power
figures (TT). The cluster's power counts each core at the power of its own
run, so the spine and its tree take the rest of the tile's current, about
6.9 mA (4.86 mW) at 937.5 MHz and 7.5 mA (5.26 mW) at 1.0 GHz. The power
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
corner, and every one lies inside its budget. The smallest margin is
+10.4 ps at SS (``u_core5/res_data[11]``, the hold share of an output) and
+10.9 ps at FF (``u_core4/scan_in[1]``, an input's hold budget) in run 46
(revision 2 +10.0 and +11.1 ps at the same pins), and +13.6 ps at 1.0 GHz
(``u_core4/desc_data[106]`` at FF, run 47). On the flow's extraction
release 1.5 gave +10.5, +11.6 and +13.8 ps.
An output's share is read at the core's pin, where the timer carries the
requirement of its loads back across the outside path.

The spine's registers that capture result outputs of cores 1, 2, 5 and 6
are clocked late enough that their outside share of hold lay under 10 ps,
so the cluster's flow pads those outputs on the spine's side with ``BUFx2``
pads named ``budget_pad<N>``, placed before the spine's loads after the
clock balance and routed on their own nets. Run 46 placed 69 pads on 138
nets in two rounds, since routing the first round's nets moved a few
neighbours' wires under the margin, and run 47 placed 33 on 66 nets in one
round (``5_5_port_pads.rpt``; release 1.2 needed 5, release 1.1 72). The
cluster's flow also times every core port at its budget rather than at the
core's own timing, so that the spine's placement and repair keep every
capturing and launching register within the budget's reach. A core placed
in another cluster keeps the same budgets, so any spine must do the same.
The worst paths between neighbours in flat timing are:

==================  ============  ============  ============  ============
class               setup at SS   hold at FF    setup at SS   hold at FF
                    937.5 MHz     937.5 MHz     1.0 GHz       1.0 GHz
==================  ============  ============  ============  ============
whole design        +29.5 ps      +8.4 ps       +22.7 ps      +5.8 ps
cascade             +479.6 ps     +92.8 ps      +466.8 ps     +77.8 ps
core to spine       +282.9 ps     +49.4 ps      +172.1 ps     +44.1 ps
spine to core       +211.3 ps     +51.9 ps      +180.9 ps     +52.1 ps
==================  ============  ============  ============  ============

The timing summaries of the neighbour paths (one a grade, from the layouts
of runs 46 and 47, the cluster on sign-off's extraction) give each link.
These slacks rest on the typical-only SRAM model.

The 1.0 GHz grade
-----------------

The tile is also delivered in a 1.0 GHz grade for a 16 Gb/s link (the
specification's *Speed grades*): the same RTL, outline, pins, floorplan,
H-tree and supply, laid out again at a 1.000 ns ``clk``. Its views are
``build/1g0/views`` for the base and ``build/1g0/eco/views`` for revision
2, the released views (``make GRADE=1g0 views`` and ``make GRADE=1g0
handoff``, the same with ``ECO=1``, each hand-off step after its sign-off),
with the resolved SDC of each level at 1.000 ns. Everything in
these notes holds for it except what this section gives and the figures
that other sections give for each grade. The figures come from run 47.

* Fabric: each channel carries one 32-bit word a cycle, 32 Gb/s a channel.
  The fabric ports keep their 430 ps budgets at both ends.
* Abutment: flat timing of the grade's layouts, the cluster on sign-off's
  extraction, places the east cluster's ``clk`` arrival D, less the west
  cluster's, within -72.1 ps <= D <= +178.1 ps (lower bound the words'
  setup at SS, ``fout0_data[7]`` to ``fin0_data[7]``; upper bound the
  words' hold at FF, ``fout1_data[24]`` to ``fin1_data[24]``; run 47), so
  two abutting clusters may take ``clk`` up to 72.1 ps apart, either one
  first, again without the channel's wire, which the chip top must time.
  Release 1.5 gave 86.7 ps on the flow's extraction, with the same pairs.
* Core port budgets at 1.000 ns: data inputs (``rst_n``, ``qin*``,
  ``desc_*``, ``cin_*``) take 490 ps outside instead of 530 ps; credits,
  outputs and scan keep 700 ps and the hold budgets are unchanged. A spine
  built for this grade must deliver the data inputs 40 ps sooner. Flat
  timing of the grade's layouts held every one of the 2,388 timed pins,
  with a smallest margin of +13.6 ps (``u_core4/desc_data[106]``, FF).
* Clock: insertion 601.6 ps, over the specification's 595 ps, skew 51.6 ps
  and taps within 3.3 ps at SS (flat timing with the cluster on sign-off's
  extraction, run 47; 573.3, 48.2 and 4.9 ps on the flow's extraction in
  release 1.5). The insertion is an open item (*Known limitations*). The
  grade's H-tree report is ``make GRADE=1g0 htree-report``.
* Power on sign-off's workload at 1.000 ns: the core 35.22 mW and the tile
  287.01 mW (estimates), so the supply current and drop change little from
  the 937.5 MHz figures; the specification gives the power at the picker's
  full rate, where the 1.0 GHz core is about 0.3 mW over its goal of
  44 mW (44.3 mW) and the tile within 360 mW (359.3 mW).

Spare cells and metal revisions
-------------------------------

From release 1.4 both levels carry spare cells in their base layers (the
specification's *Spare cells*): 348 in each core and 356 in the spine, in
groups over the standard-cell area and beside the control logic. Their
inputs are held low by their own tie cells and their outputs are open;
spare flops are on the clock tree and a scan chain of the logic beside
them. They are ordinary placed cells to the chip top: they appear in the
netlists, the LEF's obstructions and the GDS, draw leakage only, and their
flops shift with the chains they sit on.

A metal revision changes M1 to M5 of the spine only, and the low byte of
``ID`` tells the revisions apart (*Albany-MTI interface*, *Register map
revisions*). Revision 2 adds ``ERROR`` bit 11, which records that a
channel's head waited 64 cycles or more until software writes 1 to it or
``rst_n`` resets it, and reads ``ID`` as 4D544902. Software that reads
``ERROR`` should expect bit 11, and a handler that clears ``ERROR`` with
all ones clears it too. The revision adds no port, no clock sink, no scan
flop and no chain; ``apb_wdata[11]`` is now read. The core and its views
are the base's, byte for byte.

Release 1.6 hands off revision 2 at both grades: the views of each grade
are revision 2's, in ``build/eco/views`` (``build/1g0/eco/views`` for the
1.0 GHz grade), collected by ``make ECO=1 views`` and written again by
``make ECO=1 handoff`` after the revision's sign-off; the base's views stay
in ``build/views``. Both revisions gave SIGNOFF PASS in the release 1.6 runs
(runs 46 and 47), with the base of the same build; at 1.0 GHz the grade's
targets check fails on the insertion delay (*Known limitations*). The outline, pins,
pin order, supplies and clock tree are the same in both (sign-off's frozen
check of the revision).

Hand-off views
--------------

``make views`` runs ``scripts/collect_views.sh``, which puts every view
into ``build/views`` and lists the source, commit and checksum of each file
in ``build/views/manifest.tsv`` (``build/1g0/views`` for the 1.0 GHz
grade). The flow's abstract step writes the LEF, the netlist and the SPEF,
and one Liberty view a corner, each corner in a session of its own and from
the SDC without its driving cells. Each level's GDS is the flow's final
GDS, the file that sign-off reads, copied unchanged.

After each cluster's sign-off, ``make handoff`` (``scripts/handoff_views.sh``)
writes the cluster's timing views again from sign-off's extraction of that
layout: the abstract script writes the three Liberty views from sign-off's
SS, TT and FF parasitics, each in a session of its own, and the views
folder is written again with them, with sign-off's SPEF and with the
cluster's SDC resolved on it. The flow's extraction reads the cluster's
clock tree 22 ps faster than sign-off's at FF (*Known limitations*), and a
view carries its extraction's clock in every arc, so the cluster's views
come from the extraction that sign-off times. The flow's results are not
touched, and the core's views stay the flow's (its clock differs by 0.2 ps
between the two extractions). For these notes the release 1.6 runs wrote
the views of base and revision from the layouts of commit 21fc962, which
are release 1.5's byte for byte, and each manifest names its commit.
Besides the cluster's timing views, one kind of view differs from the
flow's files:

* Liberty. The abstract gives the area of the cells inside the level (core
  9,607.163 um2 and cluster 81,452.835 um2 in run 46, 9,577.916 and
  81,293.549 um2 in run 47). The views give the area of the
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
     - hand-off step: abstract on sign-off's SS, TT and FF parasitics, one
       corner a session; area from the LEF
   * - ``mti_cluster.v``
     - routed netlist with tap, fill and decap cells
     - abstract
   * - ``mti_cluster_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the tile's own nets
     - sign-off's extraction
   * - ``mti_cluster_func.sdc``, ``_shift.sdc``
     - each mode's constraints, resolved
     - timer on the routed netlist and sign-off's extraction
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
     - abstract, one corner a session; area from the LEF
   * - ``mti_core.v``
     - routed netlist with tap, fill and decap cells
     - abstract
   * - ``mti_core_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the core's nets
     - final step, extraction
   * - ``mti_core_func.sdc``, ``_shift.sdc``
     - each mode's constraints, resolved
     - timer on the routed netlist
   * - ``sdc/core_func.sdc``, ``_shift.sdc``, ``core_common.tcl``
     - each mode's constraints as committed, with their shared part
     - constraints

Notes on the views:

* Every Liberty view times the SRAMs from ``fakeram_256x64``, whose model has
  a typical view only, at all three corners, and so does every slack, power
  and drop figure above.
* ASAP7's extraction rules hold one process corner, so the SS, TT and FF
  SPEF files of a level are one extraction under three names; the corners
  differ in their Liberty views only. The flow extracts with the router's
  own extraction, sign-off with OpenROAD's and the kit's rules, with the
  cut resistances that sign-off's folder names (17.2 ohm for V1 to V3,
  11.8 for V4 and V5, 8.2 for V6 and V7, 6.3 for V8 and V9). On the same
  layout the two differ most on the long clock nets: the root net of the
  H-tree holds 56.7 fF in the flow's extraction and 61.6 fF in sign-off's
  (21.1 and 27.4 fF of it coupling), so the mean clock arrival at the
  cluster's registers is 333.5 ps in the flow's extraction and 355.7 ps in
  sign-off's at FF, 503.3 and 531.4 ps at SS (run 46). The core's clock
  differs by 0.2 ps.
* ``make views-timing`` times each released Liberty view as one instance
  against the layout on sign-off's parasitics, port by port, slow for
  setup and fast for hold, with every outside delay counted from the
  layout's mean clock arrival (*What was checked*). The cluster's views of
  base and revision agree with sign-off within 1.24 ps at every port at
  937.5 MHz and within 1.46 ps at 1.0 GHz (runs 46 and 47; the resets'
  setup is listed, not judged, see below). The views written from the
  flow's extraction, which release 1.5 handed off, read input hold up to
  28.9 ps and output setup up to 36.0 ps better than sign-off, and output
  hold up to 27.4 ps and input setup up to 45.3 ps worse (run 48, on the
  same layouts, base and revision at both grades). The core's views, from the flow's extraction, read hold up
  to 4.1 ps (937.5 MHz, ``qcredit[6]``) and 4.7 ps (1.0 GHz,
  ``qin1_data[20]``) better than sign-off, and setup up to 1.7 ps better.
* Counted from sign-off's reference registers, the flow's final extraction
  reads up to 13.53 ps more hold slack than sign-off at a cluster port
  (``fin1_credit``, run 46; 13.88 ps in revision 2) and 11.23 ps at 1.0 GHz
  (``fin0_data[19]``, run 47); ``make hold-compare`` holds it to 14 ps. On hold at the registers it reads at most 1.57 ps more slack
  than sign-off's at the core's 200 worst hold endpoints and 5.84 ps at the
  cluster's 335 (run 46; 1.41 and 4.67 ps in run 47).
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
below its west partner. On the views of the
release 1.6 runs, of base 1.4 and of revision 2 at each grade, all 84 checks
passed, and each damaged set failed on every line that its fault list
names:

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
Liberty views. It times each released view of each level, slow for setup
and fast for hold, as one instance in the functional mode with the SDC
that the views were written from, and the same ports of the layout on
sign-off's parasitics, in sessions of their own; in both, every outside
delay counts from the layout's mean clock arrival at that corner, since a
view has no register to refer to. It fails where a port's slack differs by
more than 2.0 ps, the allowance for the Liberty model (views written from
an extraction differed from the layout timed on it by at most 1.46 ps at
any port of either level, release record *Release 1.6*), plus, for a view
written from another extraction than sign-off's, the difference between
the two extractions at that port; the cluster's views must come from
sign-off's. It also fails on a port timed in one session only and on any
table it cannot read. ``make views-timing-fault`` lowers the hold
constraint of ``fin0_data[3]`` in the cluster's fast view by 5 ps, which
must fail at that port alone. In runs 46 and 47 it judged 270 ports at SS
and 272 at FF of the cluster (271 and 273 in revision 2, the resets' setup
listed) and 315 of the core at each corner, all within their allowance.

Not checked here: the Liberty views at TT and in the shift mode, the content
of the SPEF files and netlists beyond their ports, the pin table of these notes against the LEF,
DRC and LVS of two neighbouring clusters with a channel between them (no
such layout was built), the timing of a fabric link across such a channel,
and antenna rules at the tile's edge. DRC and LVS are sign-off's and run on
each level's final GDS, which is the view.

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
and the revision's generated configurations match, and runs the patched
model's tests (18 minutes on this machine unloaded, record *Release 1.5*).
``make`` rebuilds every result from the committed files: both levels to GDS
and the hand-off views in ``build/views``. ``make signoff`` does that, then
runs the sign-off command on the core and on the cluster, then ``make
handoff``, which writes the cluster's timing views again from sign-off's
extraction, and the project's own checks, among them ``make views-timing``
and ``make reference-offsets`` (each flow session's port budget reference,
*Known limitations*). Flat timing, its fault case and ``make
timing-summary`` read the cluster's parasitics from sign-off's extraction,
so they run after the cluster's sign-off. ``make htree`` rebuilds the H-tree and writes its report of tap
arrivals, insertion delay and skew. After a recording run
(``SIGNOFF_FLAGS=--record``), ``make -j2 release-bars`` runs sign-off's
release bars on both levels, and ``make ECO=1 release-bars-cluster`` on the
revision's cluster. ``make timing-summary`` and ``make pictures`` regenerate
the *Timing summary of the neighbour paths* and the pictures from the
layouts.

``make signoff`` then builds revision 2 on the base's routed cluster (``make
eco-sources eco-synth eco-layout``, ``eco/``) and runs sign-off and the
revision's own checks on it; ``ECO=1`` on a layout check (``make ECO=1
floorplan-check-cluster``, ``make ECO=1 views``, ``make ECO=1 eco-compare``)
judges the revision's cluster instead, in ``build/eco``.

``GRADE=1g0`` on any of these targets builds and checks the 1.0 GHz grade
instead, in ``build/1g0`` with ``constraints/1g0`` and the configurations
``signoff/core_1g0.toml`` and ``signoff/cluster_1g0.toml``, with a timing
summary of its own. ``make grade-constraints``, part of ``make
ci``, checks that the grade's generated files match the released ones.
``make hold-compare`` times each level's worst hold endpoints and every
port in the flow's final extraction against sign-off's, and ``make peak-power`` runs sign-off's power over
the workload's steady window (``signoff/*_peak.toml``) after ``make
peak-window`` has found that window again in the simulator. ``make
reset-proof`` and its fault case ``make reset-proof-fault`` run the formal
proof of the relay's credit-reset mutant (*Reset proof of the relay credit
mutant*).

Targets and results
-------------------

The specification's targets against release 1.6's figures, from run 46
(937.5 MHz) and run 47 (1.0 GHz) at commit 21fc962 (record *Release 1.6*),
except where a row names another record. Base and revision figures are
given where they differ. Figures that rest on the typical-only
``fakeram_256x64`` model (with a 10% derate on its arcs), power and drop
among them, are estimates. The README carries the main rows of this table.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - target
     - limit
     - 937.5 MHz, run 46
     - 1.0 GHz, run 47
   * - sign-off, base
     - SIGNOFF PASS at both levels
     - PASS: core 29, cluster 30 passed
     - PASS: core 29, cluster 30 passed
   * - sign-off, revision 2 (cluster)
     - SIGNOFF PASS
     - PASS, 31 passed
     - PASS, 31 passed
   * - revision 2, frozen figures
     - no cell added, removed, resized or moved
     - 0 added, removed, resized or moved; 29 nets rerouted on M1 to M5; 14 spares; taps within 0.2 ps of the base
     - 0 / 0 / 0 / 0; 29 nets; 14 spares; taps within 0.1 ps
   * - power on sign-off's workload (estimate)
     - core at most 44 mW, tile at most 360 mW
     - core 35.00 mW, tile 284.83 mW (revision 284.83)
     - core 35.22 mW, tile 287.01 mW (revision 287.01)
   * - power at the picker's full rate (estimate, specification's *Speed grades*; record *Release 1.4, base*)
     - stated against 44 and 360 mW
     - core 43.5 mW, tile 352.0 mW: within (release 1.4's layouts, which these equal)
     - core 44.3 mW, tile 359.3 mW: core 0.3 mW over 44 mW, tile within (the same)
   * - clock, setup at SS, 5% OCV, 32 ps
     - 1.0667 ns / 1.000 ns, slack >= 0
     - core +36.3 ps, cluster +61.8 ps (revision +61.8); flat +29.5 ps (revision +29.5)
     - core +10.1 ps, cluster +22.9 ps (revision +22.9); flat +22.7 ps (revision +22.7)
   * - hold at SS and FF, 8 ps
     - slack >= 0
     - core +7.9 ps, cluster +11.2 ps (revision +11.2); flat +8.4 ps (FF; revision +8.4)
     - core +3.4 ps, cluster +9.3 ps (revision +9.3); flat +5.8 ps (FF; revision +5.8)
   * - every core-to-core and spine-to-core hold, both corners
     - slack >= 0
     - worst +49.4 ps at FF
     - worst +44.1 ps at FF
   * - core port budgets, all eight placements
     - each pin within its budget (data inputs 530 / 490 ps)
     - all 2,388 timed pins; smallest margin +10.4 ps (``u_core5/res_data[11]``, SS; revision +10.0)
     - all 2,388 timed pins; smallest margin +13.6 ps (``u_core4/desc_data[106]``, FF; revision +13.6)
   * - fabric 430 ps, APB 5.0 ns port delays
     - specification's
     - met (sign-off's port checks)
     - met
   * - abort sweep of the ``descriptors`` run
     - aborts 4 to 18 cycles after P
     - 3 to 21 in all 8 sweeps of every configuration (load 33 cycles, as placed)
     - 3 to 21 in all 8 sweeps of every configuration (load 35, as placed)
   * - throughput
     - 1000 per mille
     - 1000 (testbench workload)
     - 1000
   * - west port to east port
     - at most 5 cycles
     - 5 (testbench)
     - 5
   * - west port to a core's queue
     - at most 4 cycles
     - 4 at every core and channel (``make queue-latency``)
     - 4 (testbench; the RTL check is the same)
   * - core utilization
     - 53 to 55%
     - 54.19%
     - 54.03%
   * - layers
     - core M1-M5, cluster M1-M7, M8/M9 power
     - held (floorplan checks, sign-off routing)
     - held
   * - SLVT share
     - at most 28% a level
     - core 5.36%, cluster 0%
     - core 7.08%, cluster 0%
   * - hold buffers and pads
     - under 8% of cell area
     - core 2.85%, cluster 3.68% (69 pads)
     - core 2.76%, cluster 3.08% (33 pads)
   * - spare cells
     - the specification's table
     - core 348 (1.45% of cells, 0.79% of area), spine 356 (1.19%, 0.73%)
     - core 348 (1.46%, 0.80%), spine 356 (1.15%, 0.71%)
   * - the flow's hold margin against sign-off (``make hold-compare``)
     - the flow's final extraction within the margin at every compared pin, and within 14 ps at every cluster port
     - core within 5 ps (1.57), cluster within 11 ps (5.84; revision 6.04); cluster ports 13.53 ps (revision 13.88)
     - core within 5 ps (1.41), cluster within 11 ps (4.67; revision 5.29); cluster ports 11.23 ps (revision 11.42)
   * - Liberty views against sign-off at every port (``make views-timing``)
     - within 2.0 ps, plus the extraction's gap for the core's views
     - cluster within 1.24 ps (revision 1.22); core within its allowance (setup -4.91 against 6.51 ps at ``cin_credit``)
     - cluster within 1.46 ps (revision 1.46); core within its allowance
   * - insertion delay (flat timing, the cluster on sign-off's extraction)
     - at most 595 ps
     - 592.5 ps (revision 593.1 ps); release 1.5 566.9 ps on the flow's extraction
     - **601.6 ps, open** (revision 601.8 ps); release 1.5 573.3 ps on the flow's extraction
   * - skew across the cluster (late arrivals at SS, registers of both levels)
     - at most 100 ps
     - 43.9 ps; SRAM clock pins 561.7 to 576.0 ps (revision 44.1 ps and 561.8 to 576.0 ps)
     - 51.6 ps; SRAM clock pins 552.2 to 591.8 ps (revision 51.6 ps and 552.4 to 592.0 ps)
   * - tap arrivals
     - within 20 ps
     - 7.1 ps (revision 6.9)
     - 3.3 ps (revision 3.2)
   * - static IR drop per rail
     - 2.5% (core 0.7%, cluster 1.8%)
     - VDD 1.070%; VSS 0.952%
     - VDD 1.099%; VSS 0.968%
   * - outline
     - core 18,065.3 um2, cluster 173,799 um2
     - 18,065 um2 and 173,799 um2
     - the same
   * - cells
     - core about 26,000; spine about 15,000; flat about 223,000
     - core 19,363 synthesized, 23,923 placed; spine 15,713 and 29,959; flat 221,343 placed
     - core 19,419 and 23,764; spine 16,159 and 30,877; flat 220,989
   * - scan
     - chains of at most 2,500 flops
     - 24 core chains of 1,979, 4 spine chains
     - the same chains
   * - coverage, mutants
     - 90%; 26 of 30 and 14 of 20
     - lines 99.40% (core) and 100% (cluster), branches 99.35% and 99.67%; 29 of 30 and 20 of 20 mutants at each level; the revision the same. Survivors: a bank gate's enable (``make bank-activity`` catches it) and the relay's credit reset (``make reset-proof``: RESET PROOF PASS on commit 94319c4's RTL, record *Release 1.5*)
     - the same figures at both levels and in the revision

Known limitations
-----------------

Release 1.6 has two open items, both at 1.0 GHz.

* At the picker's full rate the core is estimated at 44.3 mW against its
  goal of 44 mW (the tile 359.3 mW against 360 mW), from ``make
  peak-power`` on release 1.4's layouts (record *Release 1.4, base*), which
  releases 1.5 and 1.6 rebuilt byte for byte. It is not a sign-off goal and
  was not run again. A chip that runs the 1.0 GHz grade at the full rate
  must budget the core at 44.3 mW.
* The clock's insertion delay is 601.6 ps at SS against the specification's
  595 ps, and 601.8 ps in revision 2, from flat timing with the cluster on
  sign-off's extraction, and ``make GRADE=1g0 targets`` fails on it in base
  and revision (run 47). Release 1.5 reported 573.3 ps from the flow's
  extraction, which reads the cluster's clock tree faster than sign-off's
  (item *The flow's extraction reads the cluster's clock faster*). The
  937.5 MHz grade's is 592.5 ps (run 46). Nothing in this release changes
  a mask; a faster trunk is for the next base. The chip top must budget the
  released 1.0 GHz tile's insertion at 601.8 ps at SS (412.8 ps at FF).

The limitations below were found by the checks, by probes or by reasoning.
Each gives its figure, the run or check that shows it, and what the chip top
must do about it, where anything. Runs 46 and 47 are release 1.6's runs of
the 937.5 MHz and 1.0 GHz grades, and run 48 timed on their builds the
views that the flow itself writes (record *Release 1.6*).

#. **The 1.0 GHz grade's thin margins.** Three figures of the 1.0 GHz grade
   are small, though all are met.

   * The core's hold at FF is +3.4 ps in sign-off (run 47, ``core_1g0``),
     on the path from ``cin_data[13]`` to a queue entry, with the cascade
     input at its hold budget (-20 ps) and 8 ps of hold uncertainty. The
     flow's final extraction reads the core's worst hold endpoints at most
     1.41 ps more optimistically than sign-off (``make GRADE=1g0
     hold-compare``, run 47), inside the flow's 5 ps hold margin. Placed in
     the cluster, the worst cascade path holds +77.8 ps at FF, and the tile
     +5.8 ps (flat timing, run 47). The chip top must bring no more hold
     uncertainty into the tile than the 8 ps that the constraints assume. A
     spine that places the core elsewhere must keep every core input within
     its hold budget.
   * The core's setup at SS is +10.1 ps (run 47, ``core_1g0``), on the path
     from ``cout_credit`` to ``u_result.u_cascade_fifo.credit_in``, with the
     input at its 700 ps budget. Nothing is asked of the chip top. A spine
     that places the core elsewhere must deliver ``cout_credit`` within its
     budget.
   * Two abutting clusters may take ``clk`` at most 72.1 ps apart at
     1.0 GHz in base and revision, against 153.3 ps at 937.5 MHz (152.4 ps
     in revision 2; flat timing with the cluster on sign-off's extraction,
     runs 47 and 46, *The 1.0 GHz grade* and *Abutment of the fabric
     ports*). Release 1.5 gave 86.7 and 165.4 ps on the flow's extraction.
     The lower bound is the fabric words' setup at SS (``fout0_data[7]`` to
     ``fin0_data[7]``), and the window takes no channel wire. The chip top
     must deliver ``clk`` to neighbouring clusters within this window, less
     the delay of each link's wire across the channel, and time every link.

#. **The testbench's abort count rests on the design's timing.** The
   testbench derives the abort's load from the ``pclk`` rises that an APB
   write takes and four ``clk`` edges in the crossing: 33 cycles at
   1.0667 ns and 35 at 1.000 ns, which covered aborts 3 to 21 cycles after
   P against 4 to 18 needed in every sweep (runs 46 and 47, ``descriptors``
   run; record *Abort sweep at any clock period*). At a ``clk`` period where
   a ``pclk`` rise falls on a ``clk`` edge the count could be one cycle out,
   and the sweep's range check would then fail. Nothing is asked of the
   chip top.

#. **Revision 2's frozen layers are named, not derived.** The sign-off
   configurations of revision 2 list the layers that must not change (V5 to
   M9) under ``[frozen] layers``, since sign-off holds the layers that the
   table names, and except no spare, since no kept item of a spare changes
   and sign-off fails an except name that matches nothing. Sign-off's
   frozen check passed 14 of 14 items, and the revision's own layout
   comparison found M1 to M5 and their vias changed and no cell added,
   removed, resized or moved (runs 46 and 47). Nothing is asked of the chip
   top.

#. **Revision 2's new paths are timed by the project's step.** The paths
   that the revision adds are timed on the flow's extraction by ``make
   ECO=1 eco-timing``, which passed at SS and FF in both modes (runs 46 and
   47); sign-off times the whole cluster (``cluster_eco`` setup +61.8 and
   +22.9 ps, hold +11.2 and +9.3 ps). Nothing is asked of the chip top.

#. **Revision 2 took spares outside the control areas.** The ``ID`` gates
   and the repeaters come from pattern and route-table spare groups where
   the register-file groups lie too far from their pins: ``spare_buf_10``
   (pattern group 5) and ``spare_ao21_22`` (route-table group 20) at
   937.5 MHz, ``spare_buf_8`` (pattern group 4), ``spare_ao21_3`` and
   ``spare_inv_6`` (pattern group 3) at 1.0 GHz (records *ECO 1: register
   map revision 2 on spare cells* and *Revision 2's constant*; the same
   spares in runs 46 and 47). Each of those groups has one buffer, AO21 or
   inverter fewer for a later revision. Nothing is asked of the chip top.

#. **A core mutant survives the testbench.** A bank gate's enable stuck at 1
   (``u_banks.g_bank[7].u_gate.enable``) keeps that bank's clock running and
   changes nothing at the ports, so sign-off's mutant check kills 29 of 30
   at both grades (runs 46 and 47). ``make bank-activity`` catches it: all
   64 banks are clocked only in their accesses, and the check fails on the
   patched RTL as it must (run 46, on the RTL, which both grades share). The
   testbench cannot see it. Nothing is asked of the chip top, but the power figures
   assume gated banks.

#. **A cluster mutant survives the testbench.** The relay's credit reset
   (``spine_relay``) survives at both grades (29 of 30, runs 46 and 47). The
   formal proof ``make reset-proof`` shows the mutant equal to the design at
   every output of the spine and every register but the mutated one, after
   any reset of ``rst_n`` of the specified 16 cycles or more, and its fault
   case fails as it must (both run on commit 94319c4's RTL, record *Release
   1.5*). From an arbitrary power-up state with ``rst_n`` alone the mutant
   can be told from the design on ``apb_rdata``, through an APB read that
   the slave completes from its own power-up state (``make
   reset-proof-power-up`` fails, *Reset proof of the relay credit mutant*),
   so the mutant stays a listed survivor. The chip top must assert
   ``presetn`` and ``rst_n`` at power-up for their minimum lengths before
   the first APB transfer. That this also hides the mutant has not been
   proved, since power-up with ``presetn`` applied is not among the proof's
   cases.

#. **Some behaviour is checked outside the testbench.** That a bank keeps
   its contents through a reset of ``rst_n`` alone is checked by the core's
   own bench at two and three lanes (``make lanes``, in CI), not by the
   cluster testbench at four lanes. The bank activity check and the queue
   latency check (4 cycles at every core and channel, 192 of 192 words, run
   46) run on the RTL only. Software that keeps bank contents across
   ``rst_n`` relies on the two- and three-lane check. Nothing is asked of
   the chip top.

#. **The four-state check does not exercise the spares.** It runs on the
   RTL, which has no spare cells (run 46, every control output known from
   the sixth ``pclk`` cycle of reset to 400 cycles after it). Nothing is
   asked of the chip top.

#. **The abort sweep covers eight slots.** It aborts in slots 0 to 4 of core
   0 and slots 5 to 7 of core 3, not every slot of every core
   (*Cluster testbench*, runs 46 and 47). Nothing is asked of the chip top.

#. **The scan follow-on simulation is zero-delay.** The scan shift check
   flushes all 28 chains (1,979 flops in each core chain, 1,997, 1,997,
   1,996 and 69 in the spine's) and then runs a reset and a transfer, in a
   cycle-based simulation without delays (runs 46 and 47). Shift timing is
   sign-off's and flat timing's (shift mode at SS and FF). The tester must
   keep to the 4.0 ns outside each scan port at the 10 ns shift clock
   (*Modes and scan*).

#. **The drop analysis concentrates each core's current.** Sign-off's drop
   analysis of the cluster feeds each core's current into the middle of its
   M5 pins. Run 46 gives VDD 0.179% in the core and 0.891% in the cluster
   (1.070% of 2.5%), run 47 0.202% and 0.896% (1.099%), each inside its
   share (*Power*). The real spread of a core's current is not modelled.
   The chip top must budget its own grid's drop on top of these, with the
   bump sites of ``bumps.toml``.

#. **Abutting clusters need a channel.** The fabric ports face each other
   pin for pin (``make views-check``, all 78 pairs, runs 46 and 47), but the
   west edge also takes the chip's 114 pins, and the 28 ``scan_out`` pins
   on the east edge lie at the y of some of them (*Abutment of the fabric
   ports*). The chip top must leave a routing channel between neighbouring
   clusters, bring its own signals through it, route each fabric link as a
   straight M4 wire across it, and time every link with its wire. No DRC,
   LVS or timing of two clusters with a channel has been run.

#. **The balance stage can only slow a spine column.** The H-tree's trunk
   keeps to M6 and M7 but steps off the spine's centre line in places, so
   the spine's columns arrive unevenly. The clock balance stage can only
   slow a column, so a column that arrives late stays after its target: at
   937.5 MHz spine columns 1 and 2 stay at 548.9 and 540.5 ps against a
   target of 533.6 ps, at 1.0 GHz columns 2 and 3 at 557.9 and 548.8 ps
   against 538.6 ps (``5_4_clock_balance.rpt``, runs 46 and 47, on the
   flow's extraction). The skew across the tile stays 43.9 and 51.6 ps
   against 100 ps (flat timing, the cluster on sign-off's extraction).
   Nothing is asked of the chip top.

#. **The cluster's flow estimates the core ports' timing.** It times each
   core port at its budget from the core's mean clock arrival at a 20 ps
   tap slew. Flat timing, which reads every register of both levels, is the
   check: every one of the 2,388 timed pins lies within its budget, the
   smallest margin +10.4 ps at 937.5 MHz and +13.6 ps at 1.0 GHz (runs 46
   and 47). Nothing is asked of the chip top; a spine built for another
   cluster must be checked the same way.

#. **Flat timing credits a core's inner wire to the outside.** The timer
   places a hierarchical pin at its net's driver, so the short wire inside
   a core counts to the outside share in flat timing's budget check. The
   specification gives it as 0.2 to 0.3 ps on the result outputs (*Core
   port budgets*); runs 46 and 47 did not measure it apart, since their
   budget tables give the whole wire from the core's pin to its loads. It is
   far below the smallest budget margin (+10.4 and +13.6 ps, runs 46 and
   47). Nothing is asked of the chip top.

#. **The flow's extraction reads the cluster's clock faster.** The flow
   extracts with the router's own extraction, sign-off with OpenROAD's and
   the kit's rules. On the same layout the flow's gives the long clock nets
   less coupling capacitance (the H-tree's root net 56.7 against 61.6 fF),
   so it puts the mean clock arrival at the cluster's registers 22.2 ps
   earlier at FF (333.5 against 355.7 ps) and 28.1 ps earlier at SS
   (503.3 against 531.4 ps; run 46); the core's clock differs by 0.2 ps.
   The flow repairs, balances the tree and reports on its own extraction,
   so its H-tree and clock balance reports (*Clock*) and its own slacks
   read the clock early. Release 1.5's Liberty views of the cluster were
   written from it and carried that clock in every arc: counted from the
   mean clock arrival they read input hold up to 28.9 ps and output setup
   up to 36.0 ps better than sign-off (run 48). Counted from reference
   registers as sign-off counts, the gap at the outputs' hold was up to
   11.90 ps (J6 in the *Design review*), and up to 35.5 ps at revision 2's
   ``fin1_credit`` where the flow's extraction picked another reference
   register, whose reconvergence credit with the port's register is larger
   (run 45). The cluster's views now come from sign-off's extraction (*Hand-off
   views*) and agree with it within 1.24 ps at every port at 937.5 MHz and
   1.46 ps at 1.0 GHz (``make views-timing``, runs 46 and 47); flat timing,
   the abutment window and the clock targets read the cluster on sign-off's
   extraction too. ``make hold-compare`` holds the flow's final extraction
   to at most 14 ps more hold slack than sign-off at every cluster port,
   counted from sign-off's reference registers (largest 13.53 ps at
   ``fin1_credit``, run 46; 13.88 ps in revision 2; 11.23 ps at 1.0 GHz),
   since the views no longer rest on it. The chip top needs no hold margin
   beyond the constraints' at the cluster's outputs when it times with the
   views.

#. **The hold repair picks its port budget reference without wires.** The
   constraint helper picks the register nearest the mean clock arrival when
   the SDC is read. The flow's hold repair reads the SDC before any
   parasitics, so its port budgets count from a register that lies, wired,
   -7.55 ps (SS) and -2.80 ps (FF) from the cluster's mean at 937.5 MHz and
   -8.75 and -5.97 ps at 1.0 GHz, and -1.03 and -0.59 ps from the core's
   mean at 937.5 MHz (``make reference-offsets``, runs 46 and 47). Read
   after the parasitics, the repair changes (the cluster's at 937.5 MHz,
   the core's at 1.0 GHz, run 45), so its order stays until the next base,
   whose first change it is. The abstract, clock balance and port pad
   sessions read the parasitics first since this release, which changed
   none of their results (*Design review*, K1). The repair mends register
   pins only, and sign-off judges every port at its budget. Nothing is
   asked of the chip top.

#. **The core's views come from the flow's extraction.** Release 1.6 does
   not write them again. At the core's ports they read hold up to 4.1 ps
   (937.5 MHz, ``qcredit[6]``) and 4.7 ps (1.0 GHz, ``qin1_data[20]``)
   better than the core on sign-off's parasitics, and setup up to 1.7 ps
   better (``make views-timing``, runs 46 and 47), which is the two
   extractions' difference at those ports. The cluster's sign-off and flat
   timing time the cores by these views and this extraction; the smallest
   core-to-spine and spine-to-core hold there is +44.1 ps. Nothing is asked
   of the chip top, which sees the cores only inside the tile's views.

#. **The views do not carry the resets' bound.** ``rst_n`` and ``presetn``
   are asynchronous and bounded at setup by a ``set_max_delay
   -ignore_clock_latency`` of one ``clk`` period, which no Liberty view
   holds; ``make views-timing`` lists their setup and judges their hold.
   The chip top must keep that bound on both resets, as the resolved SDC
   gives it.

The SRAM model has a typical view only, so every slack, power and drop
figure that rests on it is an estimate (*Hand-off views*). Not run in
release 1.6: ``make peak-power``, the reset proof (its RTL is release
1.5's, record *Release 1.5*), and any check of two abutting clusters.
