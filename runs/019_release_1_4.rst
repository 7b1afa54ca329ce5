Release 1.4, base
=================

Runs 39 and 40 are the release runs of base 1.4: the 937.5 MHz grade and
the 1.0 GHz grade, each rebuilt from RTL to GDS with spare cells, the hold
repair after routing and the margins of 5 and 11 ps, and signed off at
both levels. Revision 2 on these builds is in *ECO 1* (record 020).

How it was run
--------------

Clean clones with empty build folders, beside the lock, in an environment
holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and an empty ``HOME``, at
eight threads, side by side:

* run 39, commit c661436: ``make htree`` then ``make signoff
  SIGNOFF_FLAGS=--record``, 16:32 to 17:51 UTC;
* run 40, commit a0e85a9 (c661436 with eight more rows in
  ``signoff/pending``): ``make GRADE=1g0 signoff SIGNOFF_FLAGS=--record`` in
  a build folder of its own, from 16:58 UTC.

A first start of both at commit 969dd3f was stopped after ``core_1g0``
failed its bench: with the grade's own design description sign-off ran the
locked testbench at 1.000 ns for the first time, and its ``descriptors``
run failed. The second start of run 40 at c661436 showed that the same run
also fails both gate simulations and stops coverage and the mutant runs,
so run 40 was started a third time with those rows listed.

Run 40's sign-off of ``cluster_1g0`` then stopped on a full disk (its DRC
deck and its fault copies), at 18:07 UTC. We cleared old build folders and
ran ``signoff run -j 8 --record signoff/cluster_1g0.toml`` again on the
same build, then the grade's own checks (``make GRADE=1g0 -k``, the list of
``OWN_CHECKS``), 18:37 to 19:37 UTC. Two of those failed for reasons
outside the design and were run again on the same build:

* the cluster's floorplan check read the core's LEF from
  ``build/cluster/core_views``, the 937.5 MHz folder, which a grade built in
  a folder of its own lacks. Commit f68950b passes the grade's core views;
  the check then passed. Release 1.3's 1.0 GHz check had read the
  937.5 MHz core's LEF, whose outline and pins are the same;
* the flat budget fault case raised the core outputs' minimum output delay
  by 15 ps, and every output of this build kept more, so flat timing
  passed where it must fail. From commit 8ceec53 the case raises it to
  60 ps; it then failed as it must at both grades (257 pins over at FF at
  1.0 GHz).

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF OPEN core_1g0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF OPEN cluster_1g0 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, record

The open items at 1.0 GHz are one run of the locked testbench::

  fail run/test=descriptors: BENCH ERROR descriptors cycle 11620: abort sweep,
    core 0 slot 0: aborts cover 5 to 23 cycles after P, 4 to 18 needed

The sweep moves each abort across descriptor P by the phase of ``pclk``
(10 ns) against ``clk``. At 1.0667 ns the phase walks and the aborts land 4
to 18 cycles after P; at 1.000 ns ``pclk`` is exactly ten ``clk`` cycles,
an APB transfer takes whole ``clk`` cycles more, and the aborts land one
cycle later. Every abort it made gave the results the bench expects. The
testbench is locked, so the run stays as it is, the 1.0 GHz grade is not
signed off, and coverage and mutants were not measured at that grade (the
RTL is the 937.5 MHz grade's, where both pass).

Own checks. Run 39: every own check passed (``make signoff`` exited 0): the
four-state reset check, the queue latency, the bank activity check and its
fault case, the floorplan, scan and spare checks of both levels, the scan
shift through all 28 chains, flat timing and its fault case, the targets,
the views check (84 passed) and its fault case, and the hold comparison and
its fault case. Run 40: the same layout checks, the H-tree report and the
hold comparison passed, with the two repeats above.

Results
-------

Each figure beside release 1.3's (runs 34 and 35):

========================================  ====================  ====================
figure                                    937.5 MHz, 1.3 / 1.4  1.0 GHz, 1.3 / 1.4
========================================  ====================  ====================
setup at SS, core                         +21.9 / +36.3 ps      +37.1 / +10.1 ps
setup at SS, cluster                      +70.3 / +61.8 ps      +53.2 / +22.9 ps
setup at SS, flat                         +16.1 / +29.5 ps      +32.9 / +14.7 ps
hold at FF, core                          +11.4 / +7.9 ps       +7.9 / +3.4 ps
hold at FF, cluster                       +10.6 / +11.2 ps      +13.6 / +9.3 ps
hold at FF, flat                          +12.2 / +8.4 ps       +13.4 / +5.8 ps
core-to-core and spine-to-core hold, FF   +50.4 / +50.2 ps      +46.6 / +44.5 ps
smallest core port budget margin          +10.4 / +10.5 ps      +14.4 / +13.8 ps
insertion delay                           559.7 / 566.9 ps      578.3 / 573.3 ps
skew                                      37.1 / 46.8 ps        50.8 / 48.2 ps
tap spread                                8.3 / 5.3 ps          7.1 / 4.9 ps
hold buffers, core                        5.26 / 2.85%          4.51 / 2.76%
hold buffers, cluster                     5.15 / 3.68%          4.48 / 3.08%
largest hold gap, core / cluster          -- / 1.57, 5.84 ps    -- / 1.41, 4.67 ps
IR drop VDD, VSS                          1.079, 1.021 /        1.097, 1.016 /
                                          1.070, 0.952%         1.099, 0.968%
SLVT, core                                5.17 / 5.36%          5.55 / 7.08%
core utilization                          54.45 / 54.19%        54.55 / 54.03%
abutting clusters' clock window           150.1 / 165.4 ps      163.3 / 86.7 ps
power, core / tile                        34.93, 284.24 /       35.32, 287.93 /
                                          35.00, 284.83 mW      35.22, 287.01 mW
placed cells, core / spine / flat         24,689, 30,918,       24,754, 31,229,
                                          228,430 /             229,261 /
                                          23,923, 29,959,       23,764, 30,877,
                                          221,343               220,989
========================================  ====================  ====================

The hold stage added no buffer at the core and 16 (937.5 MHz) and 11
(1.0 GHz) at the cluster; the earlier stages at the smaller margins left
far fewer hold buffers than 1.3's. The 937.5 MHz grade took back most of
the setup that 1.3's margins had cost. At 1.0 GHz the core's worst setup
path now starts at the ``cout_credit`` input, inside its budget, and the
abutment window narrowed from 163.3 to 86.7 ps, now bound by the fabric
words' setup at SS (``fout0_data[7]`` to ``fin0_data[7]``); both are
figures, not limits. The 1.0 GHz core's
hold of +3.4 ps lies within what the 5 ps margin and the measured gap
allow. Spare cells take 348 of the core's cells (0.79% of its cell area)
and 356 of the spine's (0.73%).

Power at the picker's full rate (``make peak-power``, sign-off's power over
the workload's steady window, plus a bank write a cycle by arithmetic) is
given in the specification's *Speed grades*: at 937.5 MHz the core 43.5 mW
and the tile 352.0 mW.

Release bars: after the disk was cleared, ``make -j2 THREADS=4
release-bars`` on run 39's build (20:00 to 21:27 UTC) gave::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt

The bars of ``core_1g0`` and ``cluster_1g0`` were not run: both have open
items, and the bars admit none. Not run either: a check of two abutting
clusters.

Figures as released
-------------------

The README's table of release 1.4, from runs 39 to 42 (base at commits
c661436 and a0e85a9, revision 2 from e833681), as it stood until release
1.5.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - target
     - limit
     - 937.5 MHz
     - 1.0 GHz
   * - sign-off, base
     - SIGNOFF PASS at both levels
     - PASS: core 29, cluster 30 passed
     - OPEN: core 25, cluster 25 passed; the locked bench's ``descriptors`` run (above)
   * - sign-off, revision 2 (cluster)
     - SIGNOFF PASS
     - FAIL, 30 passed; ``cells_added`` 1 (tool: a connected spare tie cell, pending)
     - FAIL, 25 passed; ``cells_added`` 1 (tool, pending); open: the ``descriptors`` run
   * - revision 2, frozen figures
     - no cell added, removed, resized or moved
     - 0 removed, resized or moved; sign-off counts 1 added (the tie, above), the layout comparison 0; 29 nets rerouted on M1 to M5; 14 spares; taps within 0.1 ps of the base
     - the same: 0 / 1 (tie) / 0 / 0, 29 nets, 14 spares, taps within 0.1 ps
   * - power on sign-off's workload (estimate)
     - core at most 44 mW, tile at most 360 mW
     - core 35.00 mW, tile 284.8 mW
     - core 35.22 mW, tile 287.0 mW
   * - power at the picker's full rate (estimate, specification)
     - stated against 44 and 360 mW
     - core 43.5 mW, tile 352.0 mW: within
     - core 44.3 mW, tile 359.3 mW: core 0.3 mW over 44 mW, tile within
   * - clock, setup at SS, 5% OCV, 32 ps
     - 1.0667 ns / 1.000 ns, slack >= 0
     - core +36.3 ps, cluster +61.8 ps; flat +29.5 ps
     - core +10.1 ps, cluster +22.9 ps; flat +14.7 ps
   * - hold at SS and FF, 8 ps
     - slack >= 0
     - core +7.9 ps, cluster +11.2 ps; flat +8.4 ps (FF)
     - core +3.4 ps, cluster +9.3 ps; flat +5.8 ps (FF)
   * - every core-to-core and spine-to-core hold, both corners
     - slack >= 0
     - worst +50.2 ps at FF
     - worst +44.5 ps at FF
   * - core port budgets, all eight placements
     - each pin within its budget (data inputs 530 / 490 ps)
     - all 2,388 timed pins; smallest margin +10.5 ps (``u_core5/res_tag[4]``, SS)
     - all 2,388 timed pins; smallest margin +13.8 ps (``u_core0/desc_data[117]``, FF)
   * - fabric 430 ps, APB 5.0 ns port delays
     - specification's
     - met (sign-off's port checks)
     - met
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
     - the flow's final extraction within the margin at every compared pin
     - core within 5 ps (1.57), cluster within 11 ps (5.84)
     - core within 5 ps (1.41), cluster within 11 ps (4.67)
   * - insertion delay
     - at most 595 ps
     - 566.9 ps
     - 573.3 ps
   * - skew across the cluster (late arrivals at SS, registers of both levels)
     - at most 100 ps
     - 46.8 ps; SRAM clock pins 534.4 to 545.5 ps
     - 48.2 ps
   * - tap arrivals
     - within 20 ps
     - 5.3 ps
     - 4.9 ps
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
     - core and cluster pass (96.7% of mutants killed)
     - not run: the ``descriptors`` run fails at 1.000 ns (pending)
