Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change
of function can be made in the metal and via layers alone.
The flow creates them after global placement from a table for each level
(``flow/core/spares.tsv``, ``flow/cluster/spares.tsv``), in groups placed
beside the logic they are meant to serve.
Each group has one tie cell that holds every spare input of the group low.
The outputs are left open.
The same tables serve both speed grades, so each grade carries the same
spares.

Kinds
~~~~~

=========  ============  ====================================================
kind       cell          use in a change
=========  ============  ====================================================
``nand2``  ``NAND2x1``   2-input NAND
``nor2``   ``NOR2x1``    2-input NOR
``inv``    ``INVx1``     inverter, and the select inverter of a 2:1 mux
``ao21``   ``AO21x1``    AND-OR
``oa21``   ``OA21x2``    OR-AND, also an AND of two signals with one input
                         left on the tie (there is no ``x1``)
``ao22``   ``AO22x1``    2:1 mux, with an ``inv`` for the select
``buf``    ``BUFx2``     buffer and hold delay
``dff``    ``SDFHx1``    register, in the scan form of every design flop
``tiehi``  ``TIEHIx1``   new constant 1
``tielo``  ``TIELOx1``   new constant 0
=========  ============  ====================================================

ASAP7 has no 2:1 mux cell, so a mux is an ``ao22`` whose select comes
through an ``inv``.
The kit's delay cells (``HB*xp67``) are on the flow's don't-use list, as
are all ``xp`` and ``x1p`` cells, so hold is mended with ``buf`` spares.
``BUFx2`` is also the buffer that the core's hold repair inserts most often.

Every spare is an RVT cell (``_ASAP7_75t_R``).
RVT is the flavor of nearly every register at both levels and of the
core's hold buffers, and it leaks least of the three.
No spare is SLVT, so spares add cells to the SLVT cap's count without
adding SLVT cells.

Placement
~~~~~~~~~

The standard-cell area of a level is the box between the 1st and 99th
percentile of the placed logic cells in x and in y.
This keeps the pattern off the few cells that stand beside the core's SRAMs
and off the port buffers at the ends of the spine.
A table row is one of two forms:

* a pattern (``6x2``, ``16x1``) puts a group at the centre of each tile of a
  grid of columns by rows over that area;
* an area beside named logic (``u_picker.*``) cuts the flops whose names
  match into as many slices from west to east as the row has groups, and
  puts a group at the median x and median y of each slice.

Each group's cells are put in two rows east of its point and legalized by
the detailed placer, so they stay within a few micrometres of it.
The control areas are those where a change of function is most likely:

=======  ================  ======================================  ======
level    area              beside                                  groups
=======  ================  ======================================  ======
core     pattern           the core's logic band, 6 by 2           12
core     descriptors       ``u_desc_table``                        4
core     picker            ``u_picker``                            3
core     station ports     ``u_queues``, ``u_result``              3, 2
spine    pattern           the spine strip, 16 by 1                16
spine    APB slave         ``u_spine.u_apb.wdata_q``               2
spine    register file     ``u_spine.u_regs``                      2
spine    route tables      ``u_route_table`` of both channels      2
spine    stations          ``u_station`` of the four columns       4
=======  ================  ======================================  ======

The APB slave's groups follow its holding register wherever placement puts
it, which is in the western quarter of the strip, near the APB pins.

Counts
~~~~~~

A pattern group holds 12 spares and a tie cell (1.23 um2).
A control group holds 15 spares and a tie cell (1.49 um2).

==========  =====  =====  ====  =====  =====  =====  ====  ====  ======  ======  ====  =====  =========
level       nand2  nor2   inv   ao21   oa21   ao22   buf   dff   tiehi   tielo   tie   cells  area um2
==========  =====  =====  ====  =====  =====  =====  ====  ====  ======  ======  ====  =====  =========
core        36     36     48    36     24     24     48    24    24      24      24    348    32.5
spine       34     32     54    34     24     24     54    26    24      24      26    356    33.4
==========  =====  =====  ====  =====  =====  =====  ====  ====  ======  ======  ====  =====  =========

The spine's control groups are sized from the first metal change of base
1.4 (register map revision 2 in *Albany-MTI interface*), the smallest patch
we know will be needed:

=================================================  ===================  ==========
patch item                                         cells                beside
=================================================  ===================  ==========
``wdata_q`` bit 11, from ``apb_wdata[11]``          1 ``dff``            APB slave
input path of ``apb_wdata[11]``                    4 ``buf``            APB slave
set: ``BLOCKED`` bit 6 or 22 (both flops give QN)  1 ``nand2``          registers
write data bit 11 and flag in true polarity        2 ``inv``            registers
clear: the ``ERROR`` write decode and bit 11       1 ``nand2``          registers
next state, then the synchronous reset             1 ``ao21``,          registers
                                                   1 ``oa21``
``ERROR`` bit 11 flag                              1 ``dff``            registers
read mux bit 11                                    1 ``ao21``           registers
``ID`` bit 0 to 0, bit 1 to 1 (01 to 02)           1 ``inv``,           registers
                                                   1 ``nor2``,
                                                   1 ``ao21``
new constants in the read mux                      1 ``tiehi``,         registers
                                                   1 ``tielo``
=================================================  ===================  ==========

The input path takes four buffers because bits 0 to 10 of ``apb_wdata``
took two to four each (port buffer, repair and hold) in release 1.3.
The count assumes that the ``ERROR`` write decode, the ``ERROR`` read
select and the ``ID`` select each exist as a net of the base netlist, since
bits 10 to 0 of ``ERROR`` and the slave error of ``ID`` use them.
Where synthesis has merged one away, it is rebuilt from the nearest pattern
group, whose two NAND/NOR gates and two inverters are enough for one
more decode of two existing terms, not for a decode from the address bits.
Each APB group and each register-file group holds one patch, and the spine
has two of each, so it carries the patch twice over.
The register-file groups add an ``ao22`` and a ``buf``, and the APB groups
a ``nand2``, a ``nor2`` and two inverters, for the polarity of the new bit.

The core has no such patch yet.
Its count is set by the utilization band: we keep the spares near 0.2% of
the core area, under half of the room that release 1.3 left below 55%
(54.45% and 54.55%), because repair and the clock tree vary by more than
the spares themselves from one build to the next.
Each core control group holds a sticky flag of the size of the spine's
(a flop and up to eight gates).
A post-route hold stage with smaller margins is planned, which will lower
the hold buffers (about 5.2% of cell area) and leave room for more.

Inputs, outputs and scan
~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate, buffer or flop (``D``) is on its group's tie
net, which only the ``TIELOx1`` named ``spare_tie_<n>`` drives.
Spare outputs are unconnected, apart from the spare flops' ``QN`` in the
scan chain.
Gates, buffers and tie cells are dont_touch, so that repair neither
removes nor resizes them.
Spare flops are left free, because the tree builder stops on a dont_touch
sink.

Each spare flop is clocked and stitched in the base as a register of the
logic it sits beside:

* ``CLK`` is on the clock net of the nearest flop of its area that is
  clocked straight from a clock port, so that it can serve any register of
  that domain. Where no flop of the area is (the APB slave's holding
  register is all behind ``u_spine.u_apb.u_hold_gate``, the route table
  entries behind their own gates), it takes the nearest flop's gated clock.
  The APB groups are therefore on the slave's gated ``pclk``.
* ``SE`` is on that flop's scan enable net and ``D`` on the tie net.
* The chains are stitched after the spares are made, so every spare flop
  is in exactly one chain of its own clock (a spare on ``pclk`` or the
  gated ``pclk`` is in the spine's ``pclk`` chain).

The clock tree at each level (the core's tree builder and the cluster's
H-tree, which takes every sink of ``clk``, ``pclk`` and each clock gate's
output by query) builds the spare flops into the tree.
A change that uses a spare flop moves only its ``D`` and adds loads to its
``QN``, so it adds no clock sink, and the chain through it stays as it is.

No spare flop has a reset pin, as no scan flop does.
When a spare flop is used, its reset is made as every reset of the design:
synchronous, through ``D``, from the reset net of the registers beside it
(an ``oa21`` with ``B`` on that net, as in the patch above).

Names
~~~~~

Spares are named ``spare_<kind>_<n>``, with the kinds of the table above and
``n`` counted from 0 for each kind over the level, in the order of the
table's rows.
The tie cell of group ``n`` is ``spare_tie_<n>`` and its net
``spare_tie_<n>_net``.
A change finds its spares by query (``get_cells spare_dff_*``) and picks the
nearest; the flow's report ``spares.rpt`` lists each group's area, point,
neighbouring flop and clock net.

Cell counts, utilization and targets
------------------------------------

Spares are placed standard cells, so they count among the placed cells of
each level, in the core's utilization, and in the totals against which the
SLVT share and the hold-buffer share of cell area are taken.
Fill, decap and tap cells stay out as before.
``scripts/cell_breakdown.py`` lists them as a kind of their own among the
cells that the flow adds.

Measured in run 36, at both grades (shares of the level's standard cells,
fill, decap and taps left out):

================================  =========  =========  =========  =========
figure                            core       core       spine      spine
                                  937.5      1.0        937.5      1.0
================================  =========  =========  =========  =========
spare cells                       348        348        356        356
spare area                        32.5 um2   32.5 um2   33.4 um2   33.5 um2
share of the level's cells        1.39%      1.41%      1.17%      1.13%
share of the level's cell area    0.78%      0.79%      0.73%      0.72%
core utilization                  54.62%     54.40%     --         --
SLVT cells                        5.43%      6.74%      0.00%      0.00%
hold buffers and pads             4.90%      4.21%      4.49%      4.36%
================================  =========  =========  =========  =========

The same core without spares, built from the same commit, is at 54.45%
(release 1.3: 54.45% and 54.55%).
An earlier version of the stage, which cut the control areas from south
to north, gave 54.86% and 54.82%: there the core's clock tree took 574
cells where it had taken 366, and repair 23 um2 more, while the spares
stayed at 32.5 um2.
The band's top is therefore 0.14 to 0.60 points away with spares, and the
clock tree's step from one build to the next is the larger part of it.

Checks
~~~~~~

* Equivalence of the placed core with the RTL: with ``scan_en`` held at 0,
  a spare flop loads its tie and drives only the next flop's ``SI``, so it
  reaches no compared point. The proof keeps registers free and passes
  with the spares in the candidate.
* Sign-off's structure check needs no entry: the spares have no output
  load and their inputs are driven.
* Scan: the chain report lists the spare flops, the floorplan check holds
  every scan flop to exactly one chain, and the scan shift simulation
  shifts through them.
* The four-state check runs on the RTL, which has no spares. In a netlist
  simulation a spare flop is unknown until its first clock edge, and it
  reaches only the next flop's ``SI``, so no control output depends on it.
* The floorplan check holds each level's spares to its table by kind and
  number, every spare input to a spare tie cell with no spare output
  used, and every spare flop to a clock port's tree and to ``scan_en``.
  ``tests/floorplan_faults.py`` plants one fault of each kind at each level.
* The targets check gives the spares' count, area and share at each level,
  and fails when the count differs from the table.
