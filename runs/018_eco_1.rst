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

Patch at 937.5 MHz
------------------

Groups 16 (APB slave) and 18 (register file), ten spares:

===============  ======  =====================================================
spare            kind    role
===============  ======  =====================================================
spare_dff_16     dff     write data bit 11 (``wdata_q[11]``), gated ``pclk``
spare_dff_18     dff     ``ERROR`` bit 11, ``clk``
spare_inv_36     inv     the bit in true polarity
spare_ao22_16    ao22    kept unless a write of 1 to ``ERROR`` clears it
spare_nor2_18    nor2    neither kept nor ``BLOCKED`` bit 6
spare_ao21_16    ao21    nor bit 22, or in reset
spare_inv_37     inv     next state
spare_oa21_16    oa21    read data bit 11
spare_ao21_17    ao21    ``ID`` bit 0 cleared on an access to ``ID``
spare_ao21_18    ao21    ``ID`` bit 1 set on a read of ``ID``
===============  ======  =====================================================

The finder's own check of every register and output on 4,096 new patterns
found none differing. No hold buffer was needed.

The layout comparison against the base's final DEF::

  cells added: 0, removed: 0, resized: 0, moved: 0
  nets: 31295 in the base, 31303 in the ECO; 31279 held nets with the base's connections and wiring
  layers changed: M1 V1 M2 V2 M3 V3 M4 V4 M5
  LAYOUT COMPARISON PASS

Of the 24 nets rerouted, eight are new and 16 are base nets that gained or
lost a pin. The two ``BLOCKED`` flags cross the spine from the ingress
registers (249 and 149 wire and via shapes). The round took 53 s (find 20,
edit 1, route 8, import 1, final report 5, GDS 13, comparison 4).

Timing of the new paths
-----------------------

``make eco-timing`` times each new path in its own session for each corner
and mode, on the flow's extraction of the ECO layout (``6_final.spef``).
Slack in ps, functional mode. The shift mode gives the same hold and a
period of 10 ns:

========================================  ========  ========  =======  =======
path                                      setup SS  setup FF  hold SS  hold FF
========================================  ========  ========  =======  =======
``apb_wdata[11]`` to the holding bit        4810.4    4888.6     22.3      7.9
crossing into ``clk`` (bound 1066.7)         632.5     868.3    false    false
``BLOCKED`` flags to the sticky bit          446.9     761.9    287.9    146.5
clear decode to the sticky bit               502.1     787.5    366.8    168.7
reset to the sticky bit                      697.3     867.0    219.7    102.1
sticky bit to itself                         707.8     883.7    190.8     82.9
sticky bit to read data bit 11               764.7     906.6    156.6     65.8
read data bit 11, base term                  246.6     629.2    198.1     87.0
read data bit 0, base term                   152.0     602.0    256.2    120.0
read data bit 1, base term                    63.1     535.0    248.6    121.5
scan hop out of ``spare_dff_16``            9721.0    9862.5    151.8     64.6
scan hop into ``spare_dff_16``              9844.7    9909.7     63.0     21.7
scan hop out of ``spare_dff_18``             890.8     968.9     78.4     29.1
scan hop into ``spare_dff_18``               860.0     951.8     95.8     37.4
========================================  ========  ========  =======  =======

``false`` is a hold path between ``pclk`` and ``clk``, which the SDC makes
false. The scan hops' setup is against ``clk`` in the functional mode and
10 ns in shift. Write data bit 11 meets hold by 7.9 ps at FF with no
buffer, where bits 0 to 10 took two to four each in the base flow. That is
less than the cluster's 18 ps hold margin, so sign-off's own timing of the
path decides whether spare buffers go in (``ECO_INPUT_BUFFERS``).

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
runs failed ``equiv`` and ``rtl`` again on ``hold_rdata[1]`` (above). The
fourth, on the patch of this record::

  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    8 of 8 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  frozen       14 of 14 items passed
  SIGNOFF PARTIAL cluster_eco (not signed off): 6 passed

1.0 GHz grade
-------------

The same rule takes the same two groups and nine spares. ``ID`` bit 1 is a
retie onto the ``ID`` select there, found with the patterns that read and
write every address, and not yet proved. The layout comparison passes
(no cell added, removed, resized or moved, layers M1 to M5), and
``apb_wdata[11]`` meets hold by 15.6 ps at FF. The timing of the new paths
fails setup at SS on read data bit 0 (-94.1 ps), which is bounded to one
``clk`` period from ``addr_q``. The register-file group stands about
100 um east of the holding register, and the APB slave's groups beside it
have no ``ao21`` or ``oa21``. An earlier round at this grade stopped in the
router (DRT-0073, no access point for the rewired pin ``_23748_/C``).

Open items
----------

* ``--only timing,layout`` at 937.5 MHz had not finished when this record
  was written, and ``--only decks`` was not run at either grade.
* The 1.0 GHz patch was not signed off, and its read data bit 0 misses
  setup by 94.1 ps. The read data gates must come from a group beside the
  holding register, or the bits must be rewired earlier in their cones.
* The new paths were timed on the flow's extraction, not on sign-off's.
  Write data bit 11 holds by 7.9 ps at FF at 937.5 MHz, under the
  cluster's 18 ps hold margin.
* The finder's check is by random simulation. Only sign-off's equivalence
  proves the patch.
