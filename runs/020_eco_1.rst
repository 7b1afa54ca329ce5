ECO 1: register map revision 2 on spare cells
=============================================

This run takes register map revision 2 (*Albany-MTI interface*, Register
map revisions) into a development build of base 1.4 at 937.5 MHz and into
the 1.0 GHz base, both routed with spare cells from main's commit 6bbc4c7.
Every step ran with ``make eco-sources eco-synth eco-layout eco-compare
eco-compare-fault eco-timing eco-timing-fault`` (``GRADE=1g0`` for the
1.0 GHz grade) and sign-off's logic checks on ``signoff/cluster_eco.toml``.

Cause and change
----------------

The patch finder had been tried only on release 1.3 with spares modelled
beside the logic. On the first base with real spares it picked the nearest
spare of each kind, which took gates from a pattern group and a route table
group, and it used three ``oa21`` cells where a register-file group holds
one. It now takes the holding flop (and any hold buffers) from the APB
slave's first group and everything else from the first register-file group
whose stock holds the whole patch, lowest number first, so that the names
do not depend on placement. Gates are synthesized from that group's stock,
and a constant 0 is the group's own tie net.

The detailed router had the flow's top layer (M7), and it took M6 and M7
for new wiring of six nets despite guides on M2 to M5. Both routers now keep
to M2 to M5. The detailed router routes anew a net that has wire above its
top layer, so the finder no longer picks a base net wired above M5 (the
``ID`` select net ``net3418`` reaches M7), and the edit step refuses one.

Sign-off's equivalence found ``hold_rdata[1]`` wrong three times:

* the first patch changed ``ID`` bit 1 at a pin of the read mux that agreed
  with the wanted term on the finder's 4,096 random patterns only;
* while looking for that fault we set bit 1 on a write to ``ID`` as well.
  A write to ``ID`` is a slave error and reads 0, so bit 1 is set on a read
  alone, as the finder first had it;
* a second retie, found once half the patterns took every address in turn,
  was still wrong, because a random access there read only about half the
  addresses.

Half the patterns now read every address once and write it once. A net
stands for a function only if it also agrees on a second pattern set, and
a register's output only if it is in that register's own buffer tree (a
clock gate's enable had passed as the reset and differed on a third set).
A gate may also stand in front of a register's ``D`` pin.

Sign-off's electrical check then failed on 13 pins over the slew limit
(``spare_ao21_16/A1`` at 0.541 ns against 0.32 ns at SS) and on a port
without a buffer (``apb_wdata[11]``). Both ``BLOCKED`` flags, driven by a
flop and an ``INVx1``, had reached about 115 um west to group 18. The flags
are now ORed and buffered in the register-file group nearest their wait
counters (group 19), and one spare buffer of the APB group always stands
between ``apb_wdata[11]`` and its holding flop.

Patch at 937.5 MHz
------------------

Groups 16 (APB slave), 19 and 18 (register file) and pattern group 5,
fourteen spares:

===============  ======  =====  =================================================
spare            kind    group  role
===============  ======  =====  =================================================
spare_buf_32     buf     16     buffer of ``apb_wdata[11]``
spare_dff_16     dff     16     write data bit 11 (``wdata_q[11]``), gated ``pclk``
spare_nand2_20   nand2   19     ``BLOCKED`` bit 6 or 22
spare_buf_41     buf     19     drives the flags' OR towards group 18
spare_buf_10     buf     5      repeats the flags' OR halfway to group 18
spare_dff_18     dff     18     ``ERROR`` bit 11, ``clk``
spare_inv_36     inv     18     the bit in true polarity
spare_ao22_16    ao22    18     kept unless a write of 1 to ``ERROR`` clears it
spare_nand2_18   nand2   18     kept and not in reset
spare_nor2_18    nor2    18     kept, not in reset and no flag
spare_ao21_16    ao21    18     next state
spare_oa21_16    oa21    18     read data bit 11
spare_ao21_17    ao21    18     ``ID`` bit 0 cleared on an access to ``ID``
spare_ao21_18    ao21    18     ``ID`` bit 1 set on a read of ``ID``
===============  ======  =====  =================================================

The finder's own check of every register and output on 4,096 new patterns
found none differing.

The layout comparison against the base's final DEF::

  cells added: 0, removed: 0, resized: 0, moved: 0
  nets: 31295 in the base, 31306 in the ECO; 31278 held nets with the base's connections and wiring
  layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
  LAYOUT COMPARISON PASS

Of the 28 nets rerouted, eleven are new and 17 are base nets that gained or
lost a pin. The longest new wire is the buffered OR of the flags from group
19 to group 18 (221 wire and via shapes). The round took 51 s (find 21,
edit 1, route 6, import 1, final report 6, GDS 13, comparison 4).

Timing of the new paths
-----------------------

``make eco-timing`` times each new path in its own session for each corner
and mode, on the flow's extraction of the ECO layout (``6_final.spef``).
Slack in ps, functional mode. The shift mode gives the same hold and a
period of 10 ns:

========================================  ========  ========  =======  =======
path                                      setup SS  setup FF  hold SS  hold FF
========================================  ========  ========  =======  =======
``apb_wdata[11]`` to the holding bit        4774.6    4871.7     63.6     25.2
crossing into ``clk`` (bound 1066.7)         645.1     860.5    false    false
``BLOCKED`` flags to the sticky bit          433.0     728.4    332.6    181.3
clear decode to the sticky bit               487.8     777.8    372.1    174.6
reset to the sticky bit                      536.2     790.1    324.9    154.6
sticky bit to itself                         720.1     886.1    198.0     87.3
sticky bit to read data bit 11               766.2     907.4    154.9     65.1
read data bit 11, base term                  248.2     630.0    154.9     65.1
read data bit 0, base term                   150.0     601.3    257.6    120.6
read data bit 1, base term                    63.4     535.1    248.8    121.6
scan hop out of ``spare_dff_16``            9721.0    9862.5    151.8     64.6
scan hop into ``spare_dff_16``              9844.7    9909.7     63.0     21.7
scan hop out of ``spare_dff_18``             892.3     969.5     77.1     28.5
scan hop into ``spare_dff_18``               860.0     951.8     95.8     37.4
========================================  ========  ========  =======  =======

``false`` is a hold path between ``pclk`` and ``clk``, which the SDC makes
false. The scan hops' setup is against ``clk`` in the functional mode and
10 ns in shift. Write data bit 11 meets hold by 25.2 ps at FF through its
one spare buffer (7.9 ps without it), above the cluster's 18 ps hold
margin, so no further buffer went in.

Every tap arrival of the clock report is the base's within 0.1 ps
(``u_core4`` 350.9 to 351.0 ps), with the insertion delay at 573.6 ps, the
tap spread at 8.9 ps and the skew at 38.1 ps.

Sign-off
--------

``signoff run signoff/cluster_eco.toml --only logic``, on the first patch::

  PASS  size, structure, crossings
  FAIL  frozen   fail listed: 9 frozen.except names that match no change
  FAIL  equiv    1 of 6056 registers' next states differ: u_spine.u_apb.hold_rdata[1]
  FAIL  rtl      1 of 6056 registers' next states differ: u_spine.u_apb.hold_rdata[1]

The frozen table had listed M1 to M5 under ``layers`` and the spares under
``except``. Sign-off holds the listed layers unchanged and fails an except
name that matches no change, so the table now lists V5 to M9 and excepts
nothing. With that, ``frozen`` passes all 14 items. The second and third
runs failed ``equiv`` and ``rtl`` again on ``hold_rdata[1]`` (above). On
the patch of this record::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  frozen       14 of 14 items passed
  SIGNOFF PARTIAL cluster_eco (not signed off): 6 passed

``--only timing,layout`` on the patch before the flags were buffered::

  FAIL  electrical   8 of 13 items passed
        fail slew/func/SS: 13 pins over; worst spare_ao21_16/A1 0.5411 ns (at most 0.32)
        fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_wdata[11]

and on the patch of this record::

  PASS  placement, grid, macros, parasitics, corners, slack (36 items), routing,
        constrained, exceptions, clocks, sdc
  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 2 pins over; worst spare_nor2_18/B 0.3652 ns (at most 0.32), spare_ao21_16/A2 0.3652 ns
        fail slew/shift/SS: the same 2 pins
  ERROR power, ir    there is no file build/signoff/core/report.json
  figures: setup_slack_ns=0.076171 hold_slack_ns=0.01559

``--only decks`` on the same layout::

  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 364 of the die's 1817 windows; --seed draws others

The two pins are the loads of the flags' OR, which ``spare_buf_41`` drives
about 140 um from group 19 to group 18. No spare of the two control areas
lies between them. ``power`` and ``ir`` read the core's sign-off report,
which this build folder does not have, since the core was copied without
its sign-off run.

1.0 GHz grade
-------------

The same rule takes the same three groups and the same thirteen spares.
Its first rounds reties ``ID`` bit 1 onto another net of the read mux,
which sign-off's equivalence failed at ``hold_rdata[1]`` as at 937.5 MHz,
so the finder no longer reties a read data pin onto a net. An earlier round
stopped in the router (DRT-0073, no access point for the rewired pin
``_23748_/C``). On the last patch::

  cells added: 0, removed: 0, resized: 0, moved: 0
  nets: 32153 in the base, 32164 in the ECO; 32136 held nets with the base's connections and wiring
  layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
  LAYOUT COMPARISON PASS

  PASS  size, structure, crossings, equiv (6 of 6), rtl (6 of 6), frozen (14 of 14)
  SIGNOFF PARTIAL cluster_1g0_eco (not signed off): 6 passed

The taps are the base's within 0.1 ps (insertion 564.2 ps, spread 5.1 ps,
skew 50.9 ps), ``apb_wdata[11]`` holds by 16.7 ps at FF through its buffer
and every hold of a new path is met. Setup fails at SS on the read mux,
which is bounded to one ``clk`` period from ``addr_q``:

=================================  ========  ========  =======  =======
path                               setup SS  setup FF  hold SS  hold FF
=================================  ========  ========  =======  =======
read data bit 0, base term            -89.0     440.6    386.5    198.8
read data bit 1, base term           -132.2     389.4    423.3    208.2
read data bit 11, base term           169.5     560.7    241.7    105.8
=================================  ========  ========  =======  =======

The gates of bits 0 and 1 stand in group 18, about 45 um east of the
holding register, and the APB slave's groups beside it have no ``ao21``
or ``oa21``.

Repeater and read data gates
----------------------------

The flags' OR now passes ``spare_buf_10`` of pattern group 5, the group
with a free buffer nearest halfway between the tie cells of groups 19 and
18. Since the rule reads only the base's places of the groups, every build
of a base gives the same name. Slew at the OR's loads at SS, on the flow's
extraction (sign-off's electrical check now passes 13 of 13 at both grades
and prints no figure):

==================================  ===========  ==========
pin                                 937.5 MHz    1.0 GHz
==================================  ===========  ==========
``spare_buf_10/A`` (repeater)       142.5 ps     126.4 ps
``spare_nor2_18/B``                 218.4 ps     138.2 ps
``spare_ao21_16/A2``                218.3 ps     138.1 ps
==================================  ===========  ==========

Before the repeater, sign-off gave 0.365 ns at both loads at 937.5 MHz.

At 1.0 GHz the misses on read data bits 0 and 1 came from wire, not from
logic. The base's ``INVx1`` at each mux pin drove about 45 um east to the
``ao21`` in group 18 (13.6 fF, 174 ps slew), and the ``ao21x1`` drove as
far back (221 ps slew). The base had 175.1 and 142.1 ps of setup on these
paths, and the round trip took about 265 ps. With ``--read-gates-near-pin``,
which the layout step sets at 1.0 GHz, the gates of both bits come from the
group nearest their mux pins that holds them, route-table group 20, about
10 um away. The logic and the pins are as before. Setup at SS, functional
mode, in ps:

========================  ===========  ==========  ==========
path                      937.5 MHz    1.0 GHz     1.0 GHz
                                       before      after
========================  ===========  ==========  ==========
read data bit 0             151.6        -89.0        82.4
read data bit 1              62.0       -132.2        53.6
read data bit 11            244.5        169.5       169.6
========================  ===========  ==========  ==========

Hold of both bits is 261.8 and 261.2 ps at SS and 116.2 and 122.5 ps at FF.
The first try took the same rule at 937.5 MHz, where it picked
``spare_ao21_3`` of pattern group 3 for bit 0. The detailed router left
three end-of-line violations on M2 beside that cell, so at 937.5 MHz both
gates stay in group 18, which meets setup. The 1.0 GHz patch uses
``spare_ao21_22`` and ``spare_ao21_23`` in place of ``spare_ao21_17`` and
``spare_ao21_18``. Both layouts pass the comparison with no cell added,
removed, resized or moved. Neither the NAND2, NOR2 and INV spares of the
APB groups (32 and 61 um west of the holding register) nor a change
earlier in the mux was tried, since the first attempt met setup.

``signoff run ... --only logic,timing`` on both grades' patches::

  937.5 MHz
  PASS  size, structure, crossings, frozen (14 of 14), equiv (6 of 6), rtl (6 of 6),
        parasitics, electrical (13 of 13), slack (36 of 36), corners, exceptions,
        constrained, clocks, sdc
  figures: setup_slack_ns=0.075714 hold_slack_ns=0.01559
  SIGNOFF PARTIAL cluster_eco (not signed off): 14 passed

  1.0 GHz
  PASS  the same 14 checks
  figures: period_ns=1 setup_slack_ns=0.054292 hold_slack_ns=0.013249
  SIGNOFF PARTIAL cluster_1g0_eco (not signed off): 14 passed

Release runs 41 and 42
----------------------

The revision of the release bases (runs 39 and 40) ran from commit e833681
(8ceec53 and f4f2926 for the checks that were run again, below) on each
grade's release build folder: ``make ECO=1 signoff-eco
SIGNOFF_FLAGS=--record`` and ``make GRADE=1g0 ECO=1 signoff-eco
SIGNOFF_FLAGS=--record``, 19:21 to 20:23 UTC, then the revision's own
checks. Neither base stage ran again; the revision read each base's final
layout.

On the release base the development patch failed sign-off at 937.5 MHz:
the gate of ``ID`` bit 1 in register-file group 18 drove its mux pin at
0.383 ns of slew (0.32 ns allowed) and missed setup at ``hold_rdata[1]`` by
155.7 ps. Taking the gate from the nearest group (pattern group 3) left the
router 48 violations; taking it from the nearest control group (route table
group 20) met setup by +81.6 ps, and sign-off then found write data bit 11
at 0.355 ns of slew on its way from the APB group to group 18, which a
spare buffer of the APB group now drives. With both (commit e833681) a trial
passed sign-off's electrical, slack, equivalence, frozen and structure
checks, and the release runs used it. Each grade took 14 spares:

=================  ======================================  ====================================
role               937.5 MHz                               1.0 GHz
=================  ======================================  ====================================
write data bit 11  spare_buf_32, spare_dff_16,              the same
                   spare_buf_33 (group 16)
flags' OR          spare_nand2_20, spare_buf_41 (19),      spare_nand2_20, spare_buf_41 (19),
                   spare_buf_10 (pattern 5)                spare_buf_8 (pattern 4)
``ERROR`` bit 11   spare_dff_18, spare_inv_36,             the same
                   spare_ao22_16, spare_ao21_16,
                   spare_ao21_17, spare_oa21_16 (18)
``ID`` bit 0       spare_tiehi_16 (18)                     spare_tiehi_3 (pattern 3)
``ID`` bit 1       spare_ao21_22 (route table 20)          spare_ao21_3 (pattern 3)
=================  ======================================  ====================================

Each round took about a minute (find 33 s, edit 1 s, route 5 s, import 1 s,
final report 7 s, GDS 13 s at 937.5 MHz). The layout comparison against each
base::

  cells added: 0, removed: 0, resized: 0, moved: 0 (93,775 and 95,488 cells,
  fill, decap and taps included)
  LAYOUT COMPARISON PASS

Sign-off::

  SIGNOFF FAIL cluster_eco (not signed off): 30 passed; failed: goals
  SIGNOFF FAIL cluster_1g0_eco (not signed off): 25 passed; failed: goals;
    open: bench, coverage, mutants, gatesim, levels

with ``fail cells_added: 1 (at most 0)`` at each grade, while its frozen
check passed all 14 items (``base_layers: 0 changes``) and its figures gave
0 cells removed, resized or moved and 29 nets rerouted. The one is the spare
tie cell that the revision connects for ``ID`` bit 0: in the base's netlist
it has no pin on a net (``TIEHIx1_ASAP7_75t_R spare_tiehi_16 ();``), and
sign-off's count takes it as absent there. This is listed with a ``tool:``
reason in ``signoff/pending``, and the layout comparison stands in. The
1.0 GHz revision's open items are the locked testbench's ``descriptors``
run at 1.000 ns, as at the base; its own run ``long_wait`` passed at both
grades. Sign-off's timing of the whole cluster: setup +61.7 ps and hold
+11.2 ps at 937.5 MHz, +22.9 and +9.3 ps at 1.0 GHz, as the bases.

New paths, slack in ps at SS and FF in the functional mode
(``make ECO=1 eco-timing`` on the revision's extraction; every path met in
both modes):

==================================  =========================  =========================
path                                937.5 MHz setup / hold FF  1.0 GHz setup / hold FF
==================================  =========================  =========================
``apb_wdata[11]`` to its flop       +4772.2 / +30.8            +4757.2 / +41.4
crossing into ``clk``               +614.4 / false path        +658.5 / false path
``BLOCKED`` flags to the OR         +643.9 / +96.1             +432.4 / +144.1
sticky bit to itself                +722.2 / +83.6             +677.3 / +76.8
read data bit 11                    +175.0 / +139.8            +248.3 / +68.3
read data bit 1                     +81.6 / +117.9             +75.3 / +115.3
scan hops of the two flops          +847.9 / +19.0 (least)     +818.5 / +23.0 (least)
==================================  =========================  =========================

Read data bit 0 is a constant now and is not timed. Every tap arrival of
the revision's clock report is its base's within 0.1 ps.

Own checks of each revision: the floorplan and spare check, the scan shift
through the base's chains, the views check (84 passed) and its fault case,
the H-tree report, the layout comparison and its fault case, the timing of
the new paths and its fault case, the check that the core's views are the
base's, and at 937.5 MHz the four-state check of the patched RTL passed.
Flat timing and the hold comparison failed on their first run for reasons
of the checks, not of the layout: flat timing looked for the revision's
hold buffers in the revision's own logs, which hold only its steps, and
the hold comparison stopped at ``spare_dff_16/D``, which the base's router
estimate leaves untimed. Commit f4f2926 reads the base's logs and marks
such a pin n/r in the estimate's column, which is not judged; both were
then run again (below).

Run again with commit f4f2926: at 937.5 MHz flat timing passed (setup
+29.5 ps at SS, hold +8.4 ps at FF, every core port within its budget), its
fault case, the targets and the hold comparison (largest gap 6.04 ps within
11 ps) and its fault case passed, so every own check of the 937.5 MHz
revision passed. At 1.0 GHz the same passed (flat setup +14.7 ps, hold
+5.8 ps; largest gap 5.29 ps) but for flat timing's count of hold buffers:
2,071 named against 2,039 in the base's repair logs, which the mistaken
rerun below had rewritten; the timing figures themselves passed.

Open items
----------

* ``cells_added`` (tool, above): the revisions are not signed off, and their
  release bars, which admit no open item, were not run.
* The 1.0 GHz revision, as its base, is not signed off: the locked
  testbench's ``descriptors`` run at 1.000 ns.
* The repeaters and ``ID`` gates take spares outside the two control areas
  (pattern groups 3, 4 and 5 and route-table group 20).
* On the 1.0 GHz release build, a check command started by mistake at
  20:31 UTC ran the base's cluster flow again from synthesis to the pad
  stage before it was stopped. It rewrote the base's intermediate databases
  and logs and the synthesized netlist from the same inputs; the final
  layout (``6_final.*``) and every result made before it were untouched.
  The revision's flat timing reads that build's repair logs.
* The new paths were timed on the flow's extraction; sign-off times the
  whole cluster. The finder's own check is by random simulation; sign-off's
  equivalence proved each grade's patch.
