Release 1.5
===========

Runs 43 and 44 are the release runs of release 1.5: each speed grade's
base 1.4 and register map revision 2, built and judged in one ``make
signoff`` from a clean checkout. Release 1.5 changes no RTL, no base layout
script and no limit. It changes the testbench's abort sweep (record 021),
the patch finder's constant (record 022) and the way the revision's checks
read the base's files.

How it was run
--------------

Two clean clones of commit 94319c4 beside the lock, each with an empty
build folder, in an environment holding only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and an empty ``HOME``, at eight threads each, side by side:

* run 43: ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, from 22:39 UTC;
* run 44: ``make GRADE=1g0 signoff SIGNOFF_FLAGS=--record THREADS=8``, from
  22:39 UTC.

Each run built both levels from RTL to GDS, ran sign-off on the core and
the cluster and the grade's own checks, then made revision 2 on the routed
cluster of the same build and ran sign-off and the revision's own checks
on it. A first start at commit 15252b3 was stopped after five minutes,
before any check ran: revision 2's testbench patch no longer applied to the
changed testbench without fuzz, which the revision's source step refuses,
so its ECO half would have failed. Commit 94319c4 made the patch again
(record 021).

CI (``.ci/run``) passed on a clean clone of 94319c4 with an empty ``HOME``
in the same hours (22:39 to 23:56 UTC, slowed by the two release runs), and again on commit 4a6f5df (02:30 to 02:48 UTC).

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS core_1g0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cluster_1g0_eco: 31 passed; not applicable: antenna, rebuilt, record

Both ``make signoff`` runs exited 0 (run 43 at 00:45 UTC, run 44 at 00:48
UTC), so every own check passed on the build that sign-off judged, with no
check mended or run again: the base's (four-state reset check, queue
latency, bank activity and its fault case at 937.5 MHz; floorplan, scan
and spare checks of both levels, scan shift through all 28 chains, flat
timing and its budget fault case, the targets, the views check (84 passed)
and its fault case, the H-tree report, the hold comparison and its fault
case at both grades) and the revision's (the same layout checks on its
cluster, the layout comparison and the timing of its new paths with their
fault cases, the core's views unchanged, ``eco-base-unchanged`` and its
fault case, and the four-state check of the patched RTL at 937.5 MHz).

The abort sweep placed every abort where it loaded, in all eight sweeps of
each configuration's ``descriptors`` run: 33 cycles after the restart at
937.5 MHz and 35 at 1.0 GHz, aborts 3 to 21 cycles after P. Coverage and
mutants passed in every configuration with release 1.4's 937.5 MHz
figures: lines 99.40% (core) and 100% (cluster), branches 99.35% and
99.67%, 29 of 30 mutants and 20 of 20 in control logic at each level, the
survivors a bank gate's enable (core) and the relay's credit reset
(cluster).

The base is base 1.4
--------------------

The final DEF and netlist of the core and the cluster at both grades are
byte for byte those of release 1.4 (runs 39 and 40, compared with ``cmp``
before those build folders were deleted). With the same layouts, sign-off
gave the same figures: ``--record`` rewrote no row of the four base
configurations in ``runs/signoff.csv``, and every own check's figures equal
release 1.4's. The revisions' rows moved as below, by the new constant's
inverter and its wire:

===================================  ==================  ==================
figure                               1.4                 1.5
===================================  ==================  ==================
``cluster_eco`` setup slack          0.061691 ns         0.061806 ns
``cluster_eco`` wire length          416,350 um          416,354 um
``cluster_1g0_eco`` hold slack       0.009319 ns         0.009318 ns
``cluster_1g0_eco`` wire length      431,081 um          431,082 um
===================================  ==================  ==================

Revision 2
----------

Each revision's frozen figures (sign-off): 0 cells added, removed, resized
or moved, 29 nets rerouted, frozen check 14 of 14, layers V5 to M9 held.
The layout comparison found the same (93,775 cells in both, 0 added,
removed, resized or moved), and the changed layers M1 to M5 with their
vias. The constant's net ``eco_tie_11`` now runs from ``spare_inv_37``
(937.5 MHz) and ``spare_inv_6`` (1.0 GHz), whose inputs stay on their
groups' tie nets. The new paths' timing passed at SS and FF in both modes;
the taps moved by 0.2 ps at most (937.5 MHz, ``u_core4``) and 0.1 ps
(1.0 GHz).

Results
-------

Each figure beside release 1.4's (runs 39 to 42); the base's equal them, as
its layouts do:

==========================================  ======================  ======================
figure                                      937.5 MHz, 1.4 / 1.5    1.0 GHz, 1.4 / 1.5
==========================================  ======================  ======================
setup at SS, core                           +36.3 / +36.3 ps        +10.1 / +10.1 ps
setup at SS, cluster                        +61.8 / +61.8 ps        +22.9 / +22.9 ps
setup at SS, revision's cluster             +61.7 / +61.8 ps        +22.9 / +22.9 ps
setup at SS, flat (base, revision)          +29.5, +29.5 /          +14.7, +14.7 /
                                            +29.5, +29.5 ps         +14.7, +14.7 ps
hold at FF, core                            +7.9 / +7.9 ps          +3.4 / +3.4 ps
hold at FF, cluster (base, revision)        +11.2, +11.2 /          +9.3, +9.3 /
                                            +11.2, +11.2 ps         +9.3, +9.3 ps
hold at FF, flat (base, revision)           +8.4, +8.4 /            +5.8, +5.8 /
                                            +8.4, +8.4 ps           +5.8, +5.8 ps
core-to-core and spine-to-core hold, FF     +50.2 / +50.2 ps        +44.5 / +44.5 ps
smallest core port budget margin            +10.5 / +10.5 ps        +13.8 / +13.8 ps
insertion delay                             566.9 / 566.9 ps        573.3 / 573.3 ps
skew                                        46.8 / 46.8 ps          48.2 / 48.2 ps
tap spread                                  5.3 / 5.3 ps            4.9 / 4.9 ps
hold buffers, core / cluster                2.85, 3.68 /            2.76, 3.08 /
                                            2.85, 3.68%             2.76, 3.08%
largest hold gap, core / cluster            1.57, 5.84 /            1.41, 4.67 /
                                            1.57, 5.84 ps           1.41, 4.67 ps
IR drop VDD, VSS                            1.070, 0.952 /          1.099, 0.968 /
                                            1.070, 0.952%           1.099, 0.968%
SLVT, core                                  5.36 / 5.36%            7.08 / 7.08%
abutting clusters' clock window             165.4 / 165.4 ps        86.7 / 86.7 ps
power, core / tile                          35.00, 284.83 /         35.22, 287.01 /
                                            35.00, 284.83 mW        35.22, 287.01 mW
==========================================  ======================  ======================

The revision's own figures beside the base's in this run: flat hold +8.4
and +5.8 ps, the smallest budget margin +10.4 ps (937.5 MHz) and +13.8 ps,
the abutment window 165.5 and 86.7 ps, the cluster's largest hold gap 6.04
and 5.29 ps (within 11 ps).

Power at the picker's full rate was not measured again (``make
peak-power`` is not part of ``make signoff``); the layouts are release
1.4's, so its figures stand: the 1.0 GHz core 44.3 mW against 44 mW, an
estimate, still listed and not in this release's scope.

Not run in the release runs: the formal reset proof (``make reset-proof``),
which is not among the own checks and ran afterwards (below), and a check
of two abutting clusters.

Release bars
------------

After both runs, on the same build folders, with ``runs/signoff.csv`` put
back to release 1.4's rows, so that sign-off's record check held every
configuration to release 1.4's figures (2%; the 1.5 rows were committed
afterwards). Each grade ran ``make -j2 THREADS=4 release-bars`` beside
``make ECO=1 THREADS=4 release-bars-cluster``, from 00:48 UTC::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS core_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster_1g0: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cluster_1g0_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt (01:35 to 02:55 UTC)

The 937.5 MHz cluster's bar was killed by the kernel for lack of memory two
minutes in (four cluster sign-offs and two flat timing runs for the timing
summaries at once; each cluster sign-off holds about 5.5 GB), before any
check had failed. It was started again alone on the same build at 01:35
UTC, with the same configuration and recorded figures.

The layout pictures (``doc/*.png``) are those of commit c661436, whose
layouts these runs rebuilt unchanged. Release 1.4's commit builds as
before: release 1.5 changed nothing that its checkout reads.

Reset proof
-----------

The relay's credit-reset mutant survives the testbench at the cluster level,
and the formal proof (*Reset proof of the relay credit mutant*) shows it
equal to the design after every reset of the specified length. The spine's RTL has not changed since the
proof was last decided (commit 2dfc59a); the later RTL change, the banks'
clock gates, is in the core, which the proof leaves out. After the release,
on a clean clone of commit 94319c4 with an empty ``HOME``, the proof and its
fault case ran side by side at four prover threads each, from 03:29:55 UTC
on 2026-12-25:

=========================  ======================  ======================================  =========
make target                patch                   result                                  wall time
=========================  ======================  ======================================  =========
``reset-proof``            ``relay_credit_reset``  ``RESET PROOF PASS``                    357 s
``reset-proof-fault``      ``relay_credit_hold``   ``out_fin_credit`` fails in step 4,     112 s
                                                   so ``RESET PROOF FAULT SEEN``
=========================  ======================  ======================================  =========

Lines from the proof::

  reset proof: relay_credit_reset.patch, model proof, 16 outputs and 354 registers compared
  base: engine_0 (abc bmc3) returned PASS
  step: engine_0 (smtbmc --induction yices) returned pass for induction
  step: DONE (UNKNOWN, rc=4)
  reach: failed assertion reset_miter.reach_traffic at .../reset_miter.sv:84.5-84.89 step 24
  RESET PROOF PASS: relay_credit_reset.patch, task proof

The step task runs the induction alone, so the prover reports it UNKNOWN by
itself; the script counts it as a proof only because the induction passed
and the base task (24 cycles, passed) is deeper than the step (8 cycles).
The reach task must fail: it finds traffic on the fabric outputs after the
reset, so the assumptions do not exclude normal operation. Both verdicts
equal the proof's first run. The power-up case (``make
reset-proof-power-up``), which fails and keeps the mutant listed, was not
run again.
