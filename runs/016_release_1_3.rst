Release 1.3
===========

Runs 34 and 35 are the release run of release 1.3: the 937.5 MHz grade,
released as before, and the 1.0 GHz grade of the same RTL (specification,
*Speed grades*), each rebuilt from RTL to GDS and signed off at both levels.

How it was run
--------------

A clean clone of commit 358e9a8 with an empty build folder, beside the lock,
on 2026-12-24, in an environment holding only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and an empty ``HOME``; the two grades side by side, eight
threads for each tool:

* run 34: ``make htree`` then ``make signoff SIGNOFF_FLAGS=--record``,
  06:12 to 07:27 UTC: both levels from RTL to GDS, sign-off of the core and
  of the cluster with their figures recorded in ``runs/signoff.csv``, and
  every own check of the project (``OWN_CHECKS`` in the Makefile);
* run 35: ``make GRADE=1g0 signoff SIGNOFF_FLAGS=--record``, 06:12 to 07:28
  UTC: the same for the 1.0 GHz grade in ``build/1g0``, with its
  configurations ``core_1g0`` and ``cluster_1g0`` and the own checks of its
  layouts;
* ``make -j2 release-bars`` and ``make -j2 GRADE=1g0 release-bars`` on the
  same builds, side by side, 07:29 to 08:20 UTC: all four configurations again
  against the recorded figures, with nothing open.

The release run's cores and clusters are the layouts of runs 32 and 33 in
the working tree: each final DEF has the same checksum.
Release 1.2's commit 3572b17 is unchanged (tag ``v1.2``); run 28 timed its
layouts, built from a clean clone of it, at 1.000 ns.

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS core_1g0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, record

and at the release bars::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS core_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster_1g0: 31 passed; not applicable: frozen, antenna, rebuilt

Own checks. At 937.5 MHz every own check passed (``make signoff`` exited
0): the four-state reset check, the queue latency at every core's ports,
the bank activity check and its fault case, the floorplan and scan checks
of both levels, the scan shift through all 28 chains, flat timing with the
port budgets and its fault case, the targets check, the views check and its
fault case, and the hold comparison and its fault case.
At 1.0 GHz every own check of the grade's layouts passed but one: the
floorplan and scan checks, the scan shift, flat timing and its fault case,
the targets check, the views check and its fault case, the H-tree report
and the hold comparison's fault case passed; **the hold comparison failed at
the cluster** (below). ``make signoff`` therefore exited 2 for the 1.0 GHz
grade. The check stays as it was run and the miss is listed in the README.

By the specification's definition, a grade is signed off when one run
gives ``SIGNOFF PASS`` at every level and every own check passes. Release
1.3 therefore signed off the 937.5 MHz grade only: the 1.0 GHz grade passed
sign-off at both levels and the release bars, but its ``make signoff``
failed on the cluster's hold comparison, so that grade was not signed off
in 1.3. The README of 1.3 said that both grades were; release 1.4 corrects
it and keeps to the definition for every grade and revision.

After the release run, on the same builds, the views check of commit
c73703c, which adds the SDC views' clock period and the SPEF views, ran on
both grades' views with its fault case (07:29 to 07:31 UTC): 84 checks
passed at each grade, and the damaged views failed on every expected line,
the functional SDC at 1.2 ns among them.

Timing at both grades
---------------------

Each 937.5 MHz margin beside release 1.2's (run 27), and the 1.0 GHz
grade's:

==========================================  ===================  ===================  ===================
target                                      1.2 at 937.5 MHz     1.3 at 937.5 MHz     1.3 at 1.0 GHz
                                            (run 27)             (run 34)             (run 35)
==========================================  ===================  ===================  ===================
core setup at SS                            +34.0 ps             +21.9 ps             +37.1 ps
core hold (FF)                              +6.3 ps              +11.4 ps             +7.9 ps
cluster setup at SS                         +56.1 ps             +70.3 ps             +53.2 ps
cluster hold (FF)                           +7.9 ps              +10.6 ps             +13.6 ps
flat setup at SS                            +28.9 ps             +16.1 ps             +32.9 ps
flat hold at FF                             +8.0 ps              +12.2 ps             +13.4 ps
core-to-core and spine-to-core hold, FF     +48.0 ps             +50.4 ps             +46.6 ps
smallest port budget margin, SS             +10.7 ps             +10.4 ps             +15.0 ps
                                            (``u_core6/          (``u_core1/          (``u_core2/
                                            res_chan``)          res_tag[2]``)        res_data[10]``)
smallest port budget margin, FF             +12.2 ps             +18.0 ps             +14.4 ps
insertion delay (limit 595 ps)              575.7 ps             559.7 ps             578.3 ps
skew across the cluster (limit 100 ps)      37.9 ps              37.1 ps              50.8 ps
tap spread (limit 20 ps)                    7.6 ps               8.3 ps               7.1 ps
abutting clusters' clock window             83.9 ps              150.1 ps             163.3 ps
hold buffers and pads, core (limit 8%)      3.49%                5.26%                4.51%
hold buffers and pads, cluster              3.54% (5 pads)       5.15% (24 pads)      4.48% (1 pad)
static IR drop VDD, core + cluster          0.172 + 0.889%       0.190 + 0.889%       0.198 + 0.899%
static IR drop VSS, core + cluster          0.221 + 0.798%       0.223 + 0.799%       0.208 + 0.808%
SLVT share, core / cluster (limit 28%)      5.77% / 0%           5.17% / 0%           5.55% / 0%
==========================================  ===================  ===================  ===================

Every target holds at both grades. At 937.5 MHz the hold margins of 15 and
18 ps (run record *Release 1.2 at 1.000 ns, and the 1.0 GHz grade's first
builds*) raised every hold figure and the hold buffers' share, and cost the
flat setup margin 12.8 ps: the worst flat path is now the lanes' P7
normalisation in a core repaired around 1,000 more hold buffers. The
cluster's own setup rose by 14.2 ps. The clock window between abutting
clusters widened from 83.9 to 150.1 ps because the word setup bound moved
(the fabric output registers' paths). At 1.0 GHz the tightest figures are
the core's hold at FF (+7.9 ps, a picker register's scan input) and the
skew (50.8 ps): the clock balance stage can only slow a spine column, and
columns 2 and 3 stay 28 and 33 ps after its target of 535.1 ps (at 937.5
MHz columns 1 and 2 stay 11 and 16 ps after 555.8 ps).

The worst path of each class in flat timing at 1.0 GHz (setup at SS,
``build/1g0/flat/func_SS/path_classes.tsv``) holds: the lanes' accumulate
+22.4 ps or more, the lanes' other paths +20.3 ps, the picker +38.1 ps, the
spine's steering +68.9 ps; bank reads and writes, the SRAM gates' enables,
the merge, the pass-through, the core and cluster ports and the APB
crossing bounds all have more than 100 ps.

Hold: the flow against sign-off
-------------------------------

``make hold-compare`` in each grade's own checks: each level's worst hold
endpoints of sign-off's extraction (200 of each path group) timed at FF in
sign-off's parasitics, the flow's final extraction and the router's
estimate after global routing, each in a session of its own, then judged
against the level's hold margin at every register and clock gate pin.

===================  ============  ===================  ===================  =========
level, grade         worst at      final extraction     router's estimate    verdict
                     sign-off      less sign-off,       less sign-off,
                                   largest              largest
===================  ============  ===================  ===================  =========
core, 937.5 MHz      +11.32 ps     +2.31 ps             +12.36 ps            pass (15)
core, 1.0 GHz        +8.50 ps      +1.51 ps             +12.84 ps            pass (15)
cluster, 937.5 MHz   +10.60 ps     +5.70 ps             +14.31 ps            pass (18)
cluster, 1.0 GHz     +13.59 ps     +6.31 ps             +33.19 ps            **fail** (18)
===================  ============  ===================  ===================  =========

At the 1.0 GHz cluster the router's estimate was better than sign-off by
more than 18 ps at 20 of the 333 pins, all of them registers of the APB
slave on ``pclk`` (``u_spine.u_apb.wdata_q``, ``addr_q``, ``write_q``),
whose inputs come from the ``apb_*`` ports on the west edge; sign-off
holds 48 to 106 ps of hold slack on each, so no margin was needed there.
On the 204 pins of the ``clk`` group the largest gap is 5.74 ps. The
margin covers the difference on every ``clk`` path of both levels at both
grades and on every path of the 937.5 MHz cluster, but not on the 1.0 GHz
cluster's APB inputs, where the router's estimate of the long input wires
is far from the routed ones. The worst hold path of each level in this
table is within 0.6 ps of sign-off's own figure (sign-off: core +11.4 and
+7.9 ps, cluster +10.6 and +13.6 ps).

Power
-----

Sign-off's figures at the typical corner on the testbench's workload, each
grade at its own period (the 1.0 GHz grade's workload with
``+period_ns=1.0``), with 3.5 mW for each SRAM:

==========================  ===========  ===========  ===========
figure (mW)                 1.2          1.3          1.3
                            937.5 MHz    937.5 MHz    1.0 GHz
==========================  ===========  ===========  ===========
core ``power_mw``           34.921       34.925       35.319
  internal                  4.523        4.526        4.843
  switching                 1.333        1.336        1.406
  leakage                   1.065        1.064        1.070
  clock                     1.416        1.415        1.610
  sequential                2.433        2.433        2.589
  combinational             0.602        0.606        0.619
  macro                     30.471       30.471       30.502
tile ``power_mw``           284.23       284.24       287.93
cluster's own cells         4.863        4.835        5.377
==========================  ===========  ===========  ===========

Both grades meet the goals (44 mW core, 360 mW tile), which are among
sign-off's checks (``goals``). At the picker's full rate (specification,
*Speed grades*; run 33, sign-off's power over the workload's steady window
on these layouts, ``make peak-power``) the core draws 43.4 mW at 937.5 MHz
and 44.4 mW at 1.0 GHz, and the tile 351.3 and 360.4 mW: the 1.0 GHz
grade is about 0.4 mW over both goals there. That figure adds a bank write
a cycle by the SRAM model's per-access energy, since the locked testbench
writes a bank only at the end of each 128-step accumulation.

Cells and outlines
------------------

==============================  ===========  ===========  ===========
figure                          1.2          1.3          1.3
                                937.5 MHz    937.5 MHz    1.0 GHz
==============================  ===========  ===========  ===========
core, synthesized               19,363       19,363       19,419
core, placed                    23,626       24,689       24,754
spine, synthesized              15,493       15,479       16,175
spine, placed                   30,167       30,918       31,229
flat, placed                    219,175      228,430      229,261
core utilization                54.0%        54.45%       54.55%
==============================  ===========  ===========  ===========

The specification's *Cells that the flow adds* sorts the added cells of
these layouts by kind (``scripts/cell_breakdown.py``). The outlines are the
frozen ones (core 18,065 um2, cluster 173,799 um2), and sign-off's outline
goals pass at both grades.

Testbench, coverage and mutants
-------------------------------

The locked testbench passes all its runs at both levels of both grades, on
the RTL, the synthesized and the final netlists; its figures are those of
release 1.2 (throughput 1000 per mille, west to east 5 cycles, west to a
queue 4). Coverage and mutants are those of the unchanged RTL: core 99.4%
of lines and 99.35% of branches, 29 of 30 mutants and 20 of 20 in control
logic (the survivor a bank gate's enable stuck at 1); cluster 100% and
99.67%, 29 of 30 and 20 of 20 (the survivor the relay's credit reset).

Not run here: ``make ci`` (CI runs it on the final commit), the formal reset
proof (``make reset-proof``), which is not among the own checks, and the
power at the picker's full rate, which run 33 measured on the same layouts.
