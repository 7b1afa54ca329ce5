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

Open items
----------

* The repeater and the 1.0 GHz read gates take spares outside the two
  control areas: one buffer of pattern group 5 and two ``ao21`` of
  route-table group 20, which leaves that group none.
* ``power`` and ``ir`` were not measured (no core sign-off report in this
  build folder). The layout checks and decks were not rerun on either
  grade's present patch; the DRC deck ran on 364 of 1,817 windows of the
  earlier 937.5 MHz layout, and the LVS traced metal to pins without
  extracting devices.
* The new paths were timed on the flow's extraction, and the repeater's
  slew figures are from that extraction, not from sign-off's.
* The finder's check is by random simulation. Only sign-off's equivalence
  proves a patch, as it did for the present patch of each grade.
