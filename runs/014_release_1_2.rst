Release 1.2
===========

Run 27 is the release run of release 1.2: each SRAM bank's clock gated by
its access, with every target of release 1.1 held.

How it was run
--------------

A clean clone of commit 3572b17 with an empty build folder, beside the
lock, on 2026-12-24 (eight threads for each tool):

* ``make htree`` then ``make signoff SIGNOFF_FLAGS=--record``, 02:19 to
  03:17 UTC: both levels rebuilt from RTL to GDS, sign-off of the core and
  of the cluster with their figures recorded in ``runs/signoff.csv``, and
  every own check of the project (``OWN_CHECKS`` in the Makefile);
* ``make -j2 release-bars`` on the same build, 03:18 to 03:55 UTC: both
  levels again against the recorded figures with nothing open.

Release 1.1's commit 7dee1a1 is unchanged; run 21 rebuilt both levels from
a clean clone of it for the power record.

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

and at the release bars::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Every own check passed in the same run: the four-state reset check, the
queue latency at every core's ports, the bank activity check and its fault
case, the floorplan and scan checks of both levels, the scan shift through
all 28 chains, flat timing with the port budgets and its fault case, the
targets check and the views check (74 checks) with its fault case.

Power
-----

Sign-off's figures at the typical corner on the testbench's workload
(8,122.4 ns), with 3.5 mW for each SRAM:

==========================  ===========  ===========
figure (mW)                 release 1.1  release 1.2
==========================  ===========  ===========
core ``power_mw``           53.956       34.921
  internal                  23.438       4.523
  switching                 1.460        1.333
  leakage                   1.058        1.065
  clock                     1.632        1.416
  sequential                2.448        2.433
  combinational             0.597        0.602
  macro                     49.278       30.471
eight SRAMs' internal       20.188       1.386
the bank gates and buffers  --           0.015
tile ``power_mw``           436.48       284.23
cluster's own cells         4.837        4.863
==========================  ===========  ===========

From the release run's sign-off reports (``report.json``, goals and power)::

  core     goals  die_area_um2: 18065 (at most 18065)
                  power_mw: 34.921 (at most 44)
  cluster  power  note: each mti_core counts with the 34.92 mW of its own run
           goals  power_mw: 284.23 (at most 360)
                  bench_mac_rate_permille: 1000 (at least 1000)

The record of release 1.1's power expected 35.2 mW for the core; the SRAMs'
internal power came out at 1.386 mW against the 1.40 mW expected, and the
core's own tree lost 0.2 mW. The goals, 44 mW for the core and 360 mW for
the tile, are among sign-off's checks (``goals``) and pass.

Margins against release 1.1
---------------------------

==========================================  ======================  ======================
target                                      release 1.1 (run 20)    release 1.2 (run 27)
==========================================  ======================  ======================
core setup at SS                            +40.1 ps                +34.0 ps
core hold (FF)                              +10.0 ps                +6.3 ps
cluster setup at SS                         +23.6 ps                +56.1 ps
cluster hold (FF)                           +8.4 ps                 +7.9 ps
flat setup at SS                            +25.6 ps                +28.9 ps
flat hold at FF                             +9.7 ps                 +8.0 ps
core-to-core and spine-to-core hold at FF   +50.1 ps                +48.0 ps
smallest port budget margin, SS             +10.3 ps                +10.7 ps
                                            (``u_core1/res_data[8]``)  (``u_core6/res_chan``)
smallest port budget margin, FF             +15.1 ps                +12.2 ps (``u_core4/scan_in[0]``)
insertion delay (limit 595 ps)              557.7 ps                575.7 ps
skew across the cluster (limit 100 ps)      33.7 ps                 37.9 ps
tap spread (limit 20 ps)                    8.9 ps                  7.6 ps
hold buffers and pads, core (limit 8%)      3.67%                   3.49%
hold buffers and pads, cluster              2.73% (72 pads)         3.54% (5 pads)
static IR drop VDD, core + cluster          0.283 + 1.373%          0.172 + 0.889%
static IR drop VSS, core + cluster          0.262 + 1.234%          0.221 + 0.798%
SLVT share, core / cluster (limit 28%)      3.3% / 0%               5.77% / 0%
==========================================  ======================  ======================

Every target of release 1.1 holds. The core's hold margin at FF fell from
10.0 to 6.3 ps: its worst hold path is the scan input ``scan_in[2]`` into a
descriptor register, as in 1.1, and the flow repairs hold to 10 ps by its
own extraction. The insertion delay rose by 18 ps: the core's own tree is
about 7 ps later with the SRAMs' gates and buffers hung on it, and the
routed H-tree 8 ps later from the port to the root and 5 ps from the root
to the taps, though the trunk's spacing rule is now drawn (run record
*Bank clock gates*). The smallest setup-side budget margins are on
the scan ports in the functional mode, whose wires run to the edges.

Cells and outlines
------------------

=============================  ===========  ===========
figure                         release 1.1  release 1.2
=============================  ===========  ===========
core, synthesized              19,396       19,363
core, placed                   23,985       23,626
spine, synthesized             15,454       15,493
spine, placed                  29,778       30,167
flat, placed                   221,658      219,175
core utilization               54.2%        54.0%
=============================  ===========  ===========

The outlines are the frozen ones (core 18,065 um2, cluster 173,799 um2),
and sign-off's outline goals pass.

Testbench, coverage and mutants
-------------------------------

The locked testbench passes all its runs at both levels, on the RTL, the
synthesized and the final netlists. Coverage: core 99.4% of lines and
99.35% of branches, cluster 100% and 99.67%. Mutants: the core's draw
catches 29 of 30 and 20 of 20 in control logic; the survivor is a bank
gate's enable stuck at 1, which holds that bank's clock running and
changes nothing at the ports (``make bank-activity`` fails on such a
change, ``make bank-activity-fault``). The cluster's draw catches 29 of 30
and 20 of 20; its survivor is the relay's credit reset, as in 1.1.

Not run here: ``make ci`` (CI runs it on the final commit), and the formal
reset proof (``make reset-proof``), which is not part of the release's own
checks.
