Release 1.7
===========

Release 1.7 is base 1.7 of both speed grades, a timing re-spin of the core
and the cluster on every layer with the same function, and register map
revision 2 made again on it by the project's ECO flow. The RTL, the
testbench, the reference model, the constraints and the limits are release
1.6's. Three things change in the flow: every routed stage now extracts as
sign-off does, the cluster's clock tree is faster, and the spare tie cells
are wired as the specification sets for the next base (*Constants in a
revision*). Run 49 is the trial builds that chose the tree and derived the
margins; runs 50 and 51 are the release runs.

The flow's extraction
---------------------

Up to release 1.6 the routed stages timed the layout on the layout tool's
own extraction, while sign-off runs OpenRCX with the platform's rules
(``rcx_patterns.rules``, first model), a coupling threshold of 0.1 fF, a
merge resistance of 50 ohm and the cut resistances of the platform's
``setRC.tcl`` (17.2, 11.8, 8.2 and 6.3 ohm from V1 to V8). On release 1.6's
routed cluster (run 46) the two read the H-tree's nets as follows (fF, net
by net from the two SPEF files):

=====================  ===========  ===============  ==============  ==================
net                    total, flow  total, sign-off  coupling, flow  coupling, sign-off
=====================  ===========  ===============  ==============  ==================
``clk_port_net``       22.36        26.11            5.78            7.48
``clk_trunk_1_net``    27.05        28.92            8.42            11.45
``clk_root_net``       56.69        61.60            21.14           27.44
``clk_half_0_net``     29.46        31.49            8.12            12.11
whole cluster          74,460       68,810           29,070          38,310
=====================  ===========  ===============  ==============  ==================

The layout tool's engine keeps less as coupling and more to ground (45.4
against 30.5 pF over the cluster), and more in all; on a long clock net,
whose neighbours are signals, that comes out as less capacitance and an
earlier clock. None of its settings closes the gap: ``-cc_model`` 10 and
12, ``-context_depth`` 5, ``-coupling_threshold`` 0.1 and ``-max_res`` 50
wrote the same SPEF byte for byte, and the older engines of
``set_extraction_version`` moved the root net to 56.29 fF (21.60 fF
coupling). The cut resistances were already set as sign-off sets them.

So every routed stage (clock balance, port budget pads, hold repair and the
final report, at both levels) now writes its database as DEF and has
OpenROAD extract it with sign-off's settings (``flow/common/rcx.tcl``,
about 20 s on the cluster against 2 s), and reads that SPEF before its SDC
and again after it. In the trial builds of run 49 and in runs 50 and 51 the
flow's final SPEF is sign-off's byte for byte but for its date line, at
both levels and both grades, so the flow's mean clock arrival is sign-off's
to the femtosecond, and ``make hold-compare`` finds 0.00 ps at every
compared register, clock gate pin and port. The cluster's hand-off step of
release 1.6 is gone: the flow's own views now come from this extraction.

The clock tree
--------------

On sign-off's extraction release 1.6's latest register at 937.5 MHz was a
spine flop behind a clock gate in column 1, at 592.5 ps (run 46). Its
clock path:

==========================================  =======  =======
stage output (release 1.6, 937.5 MHz)       arrival  stage
==========================================  =======  =======
``clk`` port, with its driving cell         11.0     11.0
``clk_port`` (BUFx16f, LVT)                 38.7     27.7
``clk_trunk_1`` (200 um of M6)              113.1    74.4
``clk_root`` (200 um, 66 fF)                206.9    93.8
``clk_half_0`` (200 um branch)              306.6    99.7
``clk_column_1`` (100 um)                   361.6    55.0
spine tap, delay stage, four tree levels    576.7    215.1
clock gate and two levels to the flop       592.5    15.8
==========================================  =======  =======

The three long trunk stages cost most: a 200 um stage of M6 is mostly wire
delay at SS, and the cores' registers followed the same trunk (589.3 ps in
core 3). At 1.0 GHz the latest was a spine flop of column 3 at 601.6 ps,
with the cores' latest at 595.5 ps (run 47).

Base 1.7's trunk has a repeater every 100 um of branch (three between port
and root, one on each root branch) and SLVT buffers, about 6 ps a stage
faster than LVT at these loads, and the spine's taps hang off the half-row
nets, one stage ahead of the column buffers, so that each column starts
early and is slowed to its target at placement. After routing the balance
stage may take a half-row or column buffer one step slower and a spine
column to SLVT, LVT or RVT. Routed, on sign-off's extraction (run 50,
937.5 MHz, ``6_clock.rpt``):

==========================================  =======  =======
stage output (base 1.7, 937.5 MHz)          arrival  stage
==========================================  =======  =======
``clk_port`` (BUFx16f, SLVT)                33.6     33.6
``clk_trunk_1`` (100 um)                    67.2     33.6
``clk_trunk_2``                             103.1    35.9
``clk_trunk_3``                             149.1    46.0
``clk_root``                                186.2    37.2
``clk_branch_1_1``                          225.9    39.7
``clk_half_1`` (BUFx24)                     273.0    47.1
``clk_column_2`` (BUFx12f, now LVT)         316.6    43.6
core 2's latest register                    535.7    218.1
==========================================  =======  =======

The clock reaches the taps about 45 ps earlier than release 1.6's. The
latest register is now a core's, at the end of the core's own 198 to 218 ps
tree.

What was tried, each judged routed on the trial builds of run 49 (flow on
sign-off's extraction, late arrivals at SS, ps):

=============================================  ==========  ==========
step                                           937.5 MHz   1.0 GHz
=============================================  ==========  ==========
release 1.6's tree (run 46 and 47, sign-off)   592.5       601.6
old tree, new extraction (trial)               570.7       --
SLVT trunk, 100 um repeaters                   529.0       552.6
and spine taps on the half-row nets            542.1       539.8
and fitted clock wire estimates                539.5       543.5
and tie wiring, margins 2 and 1 ps (release)   535.7       553.1
=============================================  ==========  ==========

Two trials failed on their own. The fourth pair's core, built with a
hold margin of 2 ps before the tie wiring, gave the cluster new core views,
so the cluster was synthesized again; at 1.0 GHz that netlist placed at
-551.9 ps with ideal clocks (release 1.6's: -145.6 ps) and missed setup
after routing by 70.3 ps, on the ingress read pointers. A sixth build, with
the tie wiring and the core's old margin of 5 ps, stopped at 937.5 MHz in
the port pad stage, whose reroute left one routing violation. The fifth
pair, with both, met setup and routed clean, and the release runs rebuilt
it byte for byte. Both failures are listed in the integration notes'
*Known limitations*.

The spine taps on the column nets left the 1.0 GHz grade's column 3 at a
mean of 545.0 ps against a target of 503.8 ps, which the balance stage
could not mend; fed from the half-row nets, every column's mean lay at or
below its target at placement. The first trials also showed two faults of
the flow (L7 and L8 in the *Design review*): the balance stage read every
SLVT buffer as LVT and swapped it back to LVT, which moved the taps 14 ps
later while its report named no buffer slowed, and the tree step's own
repairs, which set no dont-use list, took SLVT clock gates once the trunk's
library was read.

The tree step estimates clock wires at placement with the routed figures of
sign-off's extraction at both grades (trunk 15.3 ohm and 0.135 fF per um,
spine trees 39.7 ohm and 0.141 fF, vias included); it had estimated the
spine's clock nets as M6 wire (11.9 ohm). The estimate still runs early.
``make htree-report`` passed at 937.5 MHz, the taps and insertion delay 11.7
to 19.0 ps after the estimate (run 50), and failed at 1.0 GHz, up to 30.2 ps
at cores 1 and 5 against the 25 ps bound (run 51). There the west root
branch (``clk_branch_0_1_net``) routed 126.8 um against the 104 um that its
trunk rule allows, 27 um of it M7 jogs (the east one 99.5 um), and before
the balance stage the west taps came 14 ps after the east ones (326.4
against 312.0 ps); the balance then slowed the east half-row and two column
buffers to LVT. The estimate cannot see a jog, and the router did not keep
the net to its bound. The check stays as it is, and the 1.0 GHz grade is not
signed off in this release; its fault case failed too, since the real
figures already break the bound.

The specification's clocking section was written from run 49's trials and
reviewed before runs 50 and 51 (M1 to M10 in the *Design review*).

Hold margins
------------

With the flow on sign-off's extraction, the hold repair's margin only has
to cover how its own two-corner session reads hold against sign-off's
one-corner one. In run 49 that gap was 0.82 ps at the 1.0 GHz core and
0.07 ps at the cluster, so the margins fell from 5 to 2 ps (core) and from
11 to 1 ps (cluster) by release 1.4's rule (*Hold margins* in the
specification). ``make hold-compare`` now times the flow's side as the
repair does; in runs 50 and 51 it found at most +0.00 ps at the core's 200
worst endpoints and +0.58 ps at the cluster's 335, and 0.00 ps at every
port, within the margins and the 1 ps port bound.

What the smaller margins gave back (``make targets``, sign-off):

=================================  ==============  ==============  ==============  ==============
figure                             run 46          run 50          run 47          run 51
                                   937.5 MHz, 1.6  937.5 MHz, 1.7  1.0 GHz, 1.6    1.0 GHz, 1.7
=================================  ==============  ==============  ==============  ==============
cluster hold buffers and pads      3.68% (2,402)   1.33% (803)     3.08% (2,072)   2.24% (1,330)
core hold buffers                  2.85% (1,442)   3.31% (1,657)   2.76% (1,364)   2.92% (1,450)
cluster setup at SS, sign-off      +61.8 ps        +61.1 ps        +22.9 ps        +30.4 ps
cluster hold at FF, sign-off       +11.2 ps        +4.3 ps         +9.3 ps         +2.0 ps
core setup at SS, sign-off         +36.3 ps        +33.9 ps        +10.1 ps        +22.4 ps
core hold at FF, sign-off          +7.9 ps         +3.0 ps         +3.4 ps         +6.9 ps
=================================  ==============  ==============  ==============  ==============

At the cluster the margin took two thirds of the hold buffers and nearly all
the port pads away (69 to 7 at 937.5 MHz). At the core the buffers did not
fall: base 1.7's core tree came out with 17.8 ps of skew against release
1.6's 5.9 ps (``CTS-0901``), which asks for more hold buffers than the
3 ps of margin saved. The setup slack of both levels moved with the new
layouts rather than with the margins.

Peak power
----------

``make peak-power`` (run 52) on the builds of runs 50 and 51, over the
workload's steady window (5,646 to 7,126 ns at 937.5 MHz, 5,566 to 6,976 ns
at 1.0 GHz), with a bank write a cycle and its data pins added as the
specification does (*Power at the picker's full rate*):

=================================  ==========  ==========  ==========  ==========
figure (mW)                        937.5, 1.4  937.5, 1.7  1.0, 1.4    1.0, 1.7
=================================  ==========  ==========  ==========  ==========
core, the steady window            40.84       40.70       41.54       41.69
- eight SRAMs                      34.29       34.29       34.64       34.64
- clock tree and gates             1.52        1.48        1.73        1.73
- registers                        3.11        3.14        3.32        3.35
- logic                            1.83        1.79        1.97        1.97
core at the picker's full rate     43.5        43.3        44.3        44.5
spine's own cells, the window      4.33        4.47        4.70        4.77
tile at the picker's full rate     352.0       351.0       359.3       360.6
=================================  ==========  ==========  ==========  ==========

The H-tree is the cluster's, so it does not reach the core's figure, and the
core's own tree costs what it did. The 1.0 GHz core stays 0.5 mW over its
44 mW goal, and the tile now 0.6 mW over 360 mW: the eight SRAMs take 34.6
of the core's 41.7 mW in the window, as in base 1.4, and a write a cycle
2.7 mW more, while the core's clock tree, registers and logic changed by
0.15 mW together. Both are estimates on the typical-only SRAM model and no
sign-off goal; the item stays open.

Revision 2 on base 1.7
----------------------

The spare stage now wires each group's tiehi spare to ``B`` of its first
``ao21`` and its tielo spare to ``A`` of its second ``inv`` (*Constants in
a revision*), and the patch finder takes a constant 1 from the group's
tiehi net and a constant 0 from its tielo net. Revision 2's patches are
release 1.6's; the ECO flow made it again on each grade's routed base in
runs 50 and 51, with 45 connections on 15 spares each:

=================  ==============================================  ==============================================
                   937.5 MHz (run 50)                              1.0 GHz (run 51)
=================  ==============================================  ==============================================
spares             ``ao21`` 17, 22, 23; ``ao22`` 16; ``buf`` 10,   ``ao21`` 17, 18, 23; ``ao22`` 16; ``buf`` 8,
                   32, 33, 41; ``dff`` 16, 18; ``inv`` 36;         32, 33, 41; ``dff`` 16, 18; ``inv`` 36;
                   ``nand2`` 18, 20; ``nor2`` 18; ``oa21`` 16      ``nand2`` 18, 20; ``nor2`` 18; ``oa21`` 16
``ID`` bits 0, 1   two ``ao21`` of group 20 on the read mux; the   one ``ao21`` of group 18 with its ``B`` on group
                   second's ``B`` freed from ``spare_tiehi_18``    18's tielo net (``spare_tielo_16_net``), one
                                                                   of group 20
rerouted nets      33, among them ``spare_tiehi_18_net``           32, among them ``spare_tielo_16_net``
frozen             no cell added, removed, resized or moved;       the same
                   M1 to M5 and V1 to V4 changed
new paths          ``make ECO=1 eco-timing`` PASS; taps moved      PASS; taps moved 0.7 ps at most
                   0.6 ps at most
sign-off           ``cluster_eco`` SIGNOFF PASS, 31 passed;        ``cluster_1g0_eco`` SIGNOFF PASS, 31 passed;
                   frozen 14 of 14                                 frozen 14 of 14
=================  ==============================================  ==============================================

At 937.5 MHz the revision no longer spends an inverter on a constant: the
finder took bit 1's ``ao21`` from the tiehi net and freed its ``B``, which
leaves ``spare_tiehi_18``'s net without a load; sign-off's structure and
frozen checks passed on it. ``ID`` reads ``4D544902`` in revision 2 and
``4D544901`` on either base, as on base 1.4 (*Albany-MTI interface*).

Release runs
------------

Two clean clones of commit 95e5065, each with an empty build folder, in an
environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and an empty
``HOME``, at eight threads each, side by side from 10:57 UTC:

* run 50: ``make signoff SIGNOFF_FLAGS=--record``;
* run 51: ``make GRADE=1g0 signoff SIGNOFF_FLAGS=--record``.

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS core_1g0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cluster_1g0_eco: 31 passed; not applicable: antenna, rebuilt, record

Run 50 exited 0 at 13:06 UTC: every own check of the 937.5 MHz grade passed
on the build that sign-off judged, the base's and the revision's, with none
mended or run again, among them the new ones (``htree-report`` and its
fault case, ``clock-balance-fault``, the views match in ``views-check``
and its fault case, and ``eco-patch-fault``). The 937.5 MHz grade is signed
off.

Release bars on the same builds, from 13:10 UTC, the base's two levels of
each grade side by side (``make -j2 release-bars``) beside the revision's
(``make ECO=1 release-bars-cluster``)::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS core_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster_1g0: 31 passed; not applicable: frozen, antenna, rebuilt

The revision's two bars were killed by the kernel for want of memory two
minutes in, with six sign-off runs and CI on the machine, and were started
again alone at 14:20 UTC. Both ended::

  SIGNOFF FAIL cluster_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt
  SIGNOFF FAIL cluster_1g0_eco (not signed off): 31 passed; failed: faults; not applicable: antenna, rebuilt

The ``faults`` check could not copy the project for its planted faults (no
space left on the device, the build folders of release 1.6 and three CI
clones filling it). With those deleted, ``signoff run --only faults`` on the
same builds passed 2 of 2 at both grades (a partial run, not a bar). The
revision's bars were not run again before this release landed, so they are
open.

Run 51 exited 2 at 13:05 UTC. ``make GRADE=1g0 htree-report`` failed in base
and revision (the estimate, *The clock tree* above), and its fault case in
the base, whose expected line names the insertion delay while the real
taps already lie beyond the bound. Every other own check of the grade
passed, its targets among them: K3 is closed, and the 1.0 GHz grade is not
signed off in this release for the estimate's check alone.

Targets against release 1.6 (flat timing, ``make targets`` and sign-off):

=================================  =============  =============  =============  =============
figure                             run 46         run 50         run 47         run 51
=================================  =============  =============  =============  =============
insertion delay at SS              592.5          535.5          601.6          552.8
skew                               43.9           41.0           51.6           53.2
tap spread                         7.1            2.7            3.3            1.4
insertion delay at FF              402.9          368.4          n/r            385.9
flat setup at SS                   +29.5          +28.7          +22.7          +30.0
flat hold at FF                    +8.4           +4.4           +5.8           +2.0
core-to-core and spine hold, FF    +49.4          +43.6          +44.1          +46.3
core-to-core and spine hold, SS    n/r            +91.6          n/r            +86.6
smallest core port budget margin   +10.4          +10.3          +13.6          +7.0
abutment window                    153.3          86.4           72.1           159.0
SLVT, core / cluster               5.36 / 0       3.50 / 0.05    7.08 / 0       8.07 / 0.04
hold buffers, core / cluster       2.85 / 3.68    3.31 / 1.33    2.76 / 3.08    2.92 / 2.24
IR drop VDD / VSS, both levels     1.070 / 0.952  1.065 / 0.956  1.099 / 0.968  1.134 / 1.051
power on the workload, tile        284.83         284.21         287.01         288.22
Liberty views against sign-off     1.24           1.17           1.46           1.07
=================================  =============  =============  =============  =============

Times in ps, shares in per cent, power in mW. The abutment window narrowed
at 937.5 MHz, where the lower bound is now the fabric tag's setup
(``fout1_tag[1]``), and widened at 1.0 GHz; the integration notes give the
binding pairs. The flow's final SPEF equalled sign-off's but for its date at
both levels, base and revision, at both grades, and ``make hold-compare``
found the flow's two-corner session at most +0.00 ps (core) and +0.58 ps
(cluster, +0.03 ps at 1.0 GHz) better than sign-off at the registers, and
0.00 ps at every judged port. Its sign-off side, timed by the layout tool,
read the 937.5 MHz core's worst hold 0.36 ps above sign-off's own report
(3.39 against 3.03 ps), and the hold repair's session read the cluster's 35
output ports, which it does not pad, up to 3.92 ps better than sign-off
(``apb_slverr``); neither is judged.

The release run's ``make reference-offsets`` still probed the routed
sessions on the layout tool's extraction and labelled the hold repair as
reading the SDC first. Commit b19d9c5 mends both; probed with it on run
50's cluster, every session's ``clk`` reference lies within 0.07 ps of the
wired mean (``pclk``, 69 registers, within 2.91 ps).

Not run, and open
-----------------

* Open: revision 2's release bars at both grades (31 passed, ``faults``
  failed for a full disk and passed alone afterwards).
* Open: ``make GRADE=1g0 htree-report`` (the tree step's estimate up to
  30.2 ps early against a 25 ps bound), so the 1.0 GHz grade is not signed
  off; the 1.0 GHz core at the picker's full rate, 44.5 mW against 44 mW,
  and the tile 360.6 mW against 360 mW (estimates, run 52).
* Listed: the cluster's 1.0 GHz result rests on the draw of its synthesis
  and placement, and the port pad stage's reroute can leave a routing
  violation (both seen in run 49 only).
* Not run: the reset proof (the RTL is release 1.5's, whose proof stands),
  and any check of two abutting clusters with a channel between them.
* No limit misstates the requirements; ``signoff/pending`` is empty.
