Integration notes
=================

The cluster is one tile of a row that streams fabric words from west to
east. Each cluster takes its clocks, resets, APB and scan inputs on its west
edge and passes the fabric on to its east neighbour. These notes give what
the chip top must provide and what it can rely on when it places the tile.
Ports and registers are in the *Albany-MTI interface*, behaviour in the
*Albany-MTI cluster specification*.

Unless a section says otherwise, the figures are those of the 937.5 MHz
grade, from the layouts of base 1.4, which the release 1.5 run rebuilt at
commit 94319c4 byte for byte as release 1.4 had built them at commit
c661436 (revision 2 changes only the spine's metal, and its figures are in
the release records *ECO 1* and *Release 1.5*), from their views
(``scripts/collect_views.sh``, as ``make views`` runs it), the cross-check of
those views (``make views-check``), flat timing across both levels
(``scripts/flat_timing.sh``) and the release run's sign-off of each level,
which gave SIGNOFF PASS at both levels.
Figures that rest on the typical-only ``fakeram_256x64`` SRAM model are
estimates and are marked so.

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
supply pins            M9 straps over the full height (see *Power*)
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

The ``clk`` arrivals of two abutting clusters may differ by up to 165.4 ps,
either one first. The timing summary of the neighbour paths (*Abutment clock
budget*) derives the window from the port paths of both edges, and flat
timing of these layouts gives it as follows, with D the arrival at the east
cluster's ``clk`` port less the arrival at the west cluster's:

=================  ======  ======  ======================================
bound              D (ps)  corner  binding pair
=================  ======  ======  ======================================
lower, word setup  -165.4  SS      ``fout1_data[5]``, ``fin1_data[5]``
upper, word hold   +182.9  FF      ``fout0_data[17]``, ``fin0_data[17]``
=================  ======  ======  ======================================

The credits' bounds (D <= +183.5 ps for setup at SS, D >= -240.4 ps for hold
at FF) lie outside this window. The window takes no wire between the two
pins. Each link's wire across the channel adds to its delay, so the chip top
must time every fabric link with its own channel wire. No such timing has
been run, because no channel has been drawn.

Clock
-----

``clk`` (937.5 MHz) enters on M6 at the west edge and runs along the spine's
centre line to the root buffer in the middle of the tile, then through the
H-tree on M6 and M7 to one tap at each core's clock pin. The trunk's nets
are held to M6 and M7 and routed ahead of the signals, and each has only its
pin access below M6 (at most 0.5 um a net). The spine's registers hang off
the four column points and are delayed to meet the cores' register
arrivals. Figures are late arrivals at SS, in ps.

========================  ===================  ===================  ========
figure                    after the H-tree     routed, balanced     limit
========================  ===================  ===================  ========
port to root              208.1                194.4
root to taps, mean        138.0                140.0
tap spread                13.6                 8.3                  20
core latency, min / max   207.7 / 219.8        207.7 / 219.8
insertion delay           574.3                559.7                595
skew across the cluster   47.6                 37.0                 100
SRAM clock pins           539.2 to 561.4       529.8 to 546.7
========================  ===================  ===================  ========

The first column is the H-tree step's own report (``4_htree.rpt``), with
wires estimated after placement; the second is the routed tree with its
extracted wires (``6_clock.rpt``), after the clock balance stage. Both give
the skew as the specification defines it: the spread of the late arrivals
at the registers of both levels, SRAMs and clock gates left out. A core's
registers count as its tap's arrival plus the core's own late latencies
(the core latency row), which come from the table of clock arrivals that
the core's views carry (``mti_core_slow_clock.tsv``). The SRAMs' clock pins
are reported beside it; with them the routed spread is also 37.0 ps.
Inside the core each SRAM is clocked through its bank's clock gate and a
clock buffer beside it, about 13 ps before the core's registers' mean.

The clock balance stage (``flow/cluster/clock_balance.tcl``) runs after
detailed routing on the extracted design and moves no wire. It may give each
of the six half-row and column buffers the slower threshold voltage of the
same size, and each spine tap the one that brings its registers' mean
nearest the middle of the cores' registers. Its report
(``5_4_clock_balance.rpt``) shows that on these layouts it gave the column
buffers of columns 0 and 1 the slower voltage (tap spread 17.9 ps before,
6.1 ps after) and set spine column 0 to the slower voltage, which moved that
column's mean from 548.9 to 557.5 ps against a target of 555.8 ps; columns
1 and 2 stay 11 and 16 ps after the target, and column 3 is at 554.7 ps.
The port budget pads that follow moved the routed taps to within 8.3 ps.
At the 1.0 GHz grade the same stage slowed column 3's buffer (tap spread
10.6 to 7.1 ps), and spine columns 2 and 3 stay 28 and 33 ps after their
target of 535.1 ps, since the stage can only slow a column.

Flat timing of the release 1.4 layouts, over the 53,486 registers of both
levels, measured an insertion delay of 566.9 ps, a skew of 46.8 ps and taps
within 5.3 ps at SS (383.5 and 42.5 ps at FF), and the SRAMs' clock pins at
534.4 to 545.5 ps.

``pclk`` (100 MHz, asynchronous to ``clk``) enters on M4 at the west edge and
clocks only the APB slave, whose flops form scan chain 27. The chip must deliver both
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
0 to 23    ``scan_in[3k+j]`` to    core ``k``, chain ``j``    1,971
           ``scan_out[3k+j]``
24 to 26   ``scan_in[24..26]``     spine, ``clk``             1,989, 1,989,
                                                              1,988
27         ``scan_in[27]``         spine, ``pclk``            67
=========  ======================  =========================  ==============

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

=========================  =====  ===================  =============================
figure                     share  measured             run
=========================  =====  ===================  =============================
core drop, VDD             0.7%   0.190%               release run, core sign-off
core drop, VSS             0.7%   0.223%               release run, core sign-off
cluster drop, VDD          1.8%   0.889%               release run, cluster sign-off
cluster drop, VSS          1.8%   0.799%               release run, cluster sign-off
both levels, VDD           2.5%   1.079%               sum of the two
both levels, VSS           2.5%   1.021%               sum of the two
current of one core        --     49.9 mA (estimate)   core sign-off, 34.93 mW
current of the tile        --     406 mA (estimate)    cluster sign-off, 284.24 mW
=========================  =====  ===================  =============================

Every drop is static, with the supplies held ideal at the core's M5 pins or
at the cluster's bump points, and stays inside its share. The sums stay
1.42% (VDD) and 1.48% (VSS) below the 2.5% limit. The worst
cluster points are inside the south row, at (686.683, 70.600) um in
``u_core7`` for VDD and at (98.283, 70.619) um in ``u_core4`` for VSS. The
worst core points are at a leaf buffer of the clock tree
(``clkbuf_leaf_3_clk``, VDD) and a cell beside it (VSS). With the banks' clocks
gated (release 1.2), the drops are about a third lower than in release 1.1.

Currents are at 0.7 V, the supply of the drop analysis and of the power
figures (TT). The cluster's power counts each core at the 34.93 mW of its own
run, so the spine and its tree take the rest of the tile's current, about
6.9 mA (4.84 mW). The power counts each SRAM at 3.5 mW from the typical-only
``fakeram_256x64`` model and takes the activity of the testbench's sustained
workload, so the currents and the drops are estimates.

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
of the neighbour paths: the routed cluster with the routed core's netlist
and parasitics read for each of the eight copies, 5% OCV) timed 2,388 core
port pins of the eight placements in every mode and corner, and every one
lies inside its budget. The smallest margin is +10.4 ps at SS
(``u_core1/res_tag[2]``, the hold share of an output) and +18.0 ps at FF
(``u_core6/res_tag[1]``).
An output's share is read at the core's pin, where the timer carries the
requirement of its loads back across the outside path.

The spine's registers that capture result outputs of cores 1, 2 and 5 are
clocked late enough that their outside share of hold lay under 10 ps, so
the cluster's flow pads those outputs on the spine's side: 24 ``BUFx2`` pads
named ``budget_pad<N>``, placed before the spine's loads after the clock
balance and routed on their own nets, in three rounds, since routing one
round's nets moved a few neighbours' wires under the margin
(``5_5_port_pads.rpt``; release 1.2 needed 5, release 1.1 72; the 1.0 GHz
grade 1). The cluster's flow also
times every core port at its budget rather than at the core's own timing,
so that the spine's placement and repair keep every capturing and launching
register within the budget's reach. A core placed in another cluster keeps
the same budgets, so any spine must do the same. The worst paths between neighbours are:

==================  ============  ============
class               setup at SS   hold at FF
==================  ============  ============
whole design        +16.1 ps      +12.2 ps
cascade             +481.0 ps     +91.1 ps
core to spine       +266.5 ps     +50.4 ps
spine to core       +186.3 ps     +62.5 ps
==================  ============  ============

The timing summary of the neighbour paths gives each link. These slacks rest
on the typical-only SRAM model.

The 1.0 GHz grade
-----------------

The tile is also delivered in a 1.0 GHz grade for a 16 Gb/s link (the
specification's *Speed grades*): the same RTL, outline, pins, floorplan,
H-tree and supply, laid out again at a 1.000 ns ``clk``. Its views are
``build/1g0/views`` (``make GRADE=1g0 views``), with the resolved SDC of
each level at 1.000 ns, and everything in these notes holds for it except
what this section gives. The figures come from the same release run.

* Fabric: each channel carries one 32-bit word a cycle, 32 Gb/s a channel.
  The fabric ports keep their 430 ps budgets at both ends.
* Abutment: flat timing of the grade's layouts places the east cluster's
  ``clk`` arrival D, less the west cluster's, within
  -86.7 ps <= D <= +180.2 ps (lower bound the words' setup at SS,
  ``fout0_data[7]`` to ``fin0_data[7]``; upper bound the words' hold at FF,
  ``fout1_data[24]`` to ``fin1_data[24]``), so two abutting clusters may
  take ``clk`` up to 86.7 ps apart, either one first, again without the
  channel's wire, which the chip top must time.
* Core port budgets at 1.000 ns: data inputs (``rst_n``, ``qin*``,
  ``desc_*``, ``cin_*``) take 490 ps outside instead of 530 ps; credits,
  outputs and scan keep 700 ps and the hold budgets are unchanged. A spine
  built for this grade must deliver the data inputs 40 ps sooner. Flat
  timing of the grade's layouts held every one of the 2,388 timed pins,
  with a smallest margin of +13.8 ps (``u_core0/desc_data[117]``, FF).
* Clock: insertion 573.3 ps, skew 48.2 ps and taps within 4.9 ps at SS
  (flat timing); the grade's H-tree report is ``make GRADE=1g0
  htree-report``.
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

Release 1.5 hands off revision 2 at both grades: the views of each grade
are revision 2's, in ``build/eco/views`` (``build/1g0/eco/views`` for the
1.0 GHz grade), collected by ``make ECO=1 views``; the base's views stay in
``build/views``. Both revisions were signed off in the release 1.5 runs
(runs 43 and 44), with the base of the same build. The outline, pins,
pin order, supplies and clock tree are the same in both (sign-off's frozen
check of the revision).

Hand-off views
--------------

``make views`` runs ``scripts/collect_views.sh``, which puts every view
into ``build/views`` and lists the source, commit and checksum of each file
in ``build/views/manifest.tsv`` (``build/1g0/views`` for the 1.0 GHz
grade). For these notes the release 1.5 runs collected the views of base
and revision from the layouts of commit 94319c4, and each manifest names
its commit. The flow's abstract step writes the LEF, the netlist and the
SPEF, and one Liberty view a corner, each corner in a session of its own
and from the SDC without its driving cells. Each level's GDS is the flow's
final GDS, the file that sign-off reads, copied unchanged. One kind of view
differs from the flow's files:

* Liberty. The abstract gives the area of the cells inside the level (core
  9,580.205 um2, cluster 81,265.473 um2). The views give the area of the
  outline instead, the LEF's SIZE, at all three corners: 18,065.203 um2 for
  the core (190.08 x 95.04 um) and 173,798.557 um2 for the cluster
  (784.998 x 221.4 um). This is the footprint that the chip's floorplan
  must reserve for each level. The flow's own copies keep the abstract's
  figure.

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
     - timing model at SS, TT and FF (estimate: SRAM arcs), area of the
       outline
     - abstract, one corner a session; area from the LEF
   * - ``mti_cluster.v``
     - routed netlist with tap, fill and decap cells
     - abstract
   * - ``mti_cluster_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the tile's own nets
     - final step, extraction
   * - ``mti_cluster_func.sdc``, ``_shift.sdc``
     - each mode's constraints, resolved
     - timer on the routed netlist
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
     - timing model at SS, TT and FF (estimate: SRAM arcs), area of the
       outline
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
  differ in their Liberty views only. Sign-off extracts its own parasitics in
  OpenROAD with the platform's via resistances. For the core of release
  1.1 that gave 8.5% less capacitance (33.2 against 36.3 pF over all nets)
  and 1.8% more total resistance than the flow's SPEF; this was not measured
  again since. On hold, the flow's final extraction and sign-off's agree
  within 2.3 ps at the core's 200 worst hold endpoints and 6.3 ps at the
  cluster's (``make hold-compare``, release record).
* The committed SDC files source the sign-off command's helper
  (``/opt/signoff/sdc.tcl``), and the core's read ``core_common.tcl`` by its
  path from the project root. The resolved files need neither: every port
  delay names its reference register, and the timer wrote them from the
  routed netlist with the tree built. On the layouts of commit 5d9612a both
  forms gave the same worst setup and hold slack in the functional mode at
  SS (core +34.50 and +25.89 ps, cluster +26.70 and +29.47 ps, slow
  libraries and the flow's SPEF only).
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
also makes it differ from sign-off's GDS. The
cluster's have a LEF with ``fout0_data[3]`` one pitch below its west
partner, and a functional SDC view at a 1.2 ns clock. On the views of the
release 1.5 runs, of base 1.4 and of revision 2 at each grade, all 84 checks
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

Not checked here: the timing arcs of the Liberty views against the layouts
(flat timing stands in for them), the content of the SPEF files and
netlists beyond their ports, the pin table of these notes against the LEF,
DRC and LVS of two neighbouring clusters with a channel between them (no
such layout was built), the timing of a fabric link across such a channel,
and antenna rules at the tile's edge. DRC and LVS are sign-off's and run on
each level's final GDS, which is the view.
