Release 1.1 run
===============

One ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
7dee1a1 with an empty build folder, after ``make htree`` on the same clone
(21:59 to 22:57 UTC, eight threads). It rebuilt the core and the cluster
from RTL to GDS, collected the views, signed off both levels and ran the
project's own checks. The clone stood beside the specification's lock, so
sign-off's lock check ran. ``make -j2 release-bars`` then ran sign-off's
release bars on the same build (22:57 to 23:37 UTC, seven threads a
level, the two levels side by side). Both levels passed every bar, with
``record`` now comparing the run with the recorded figures and ``faults``
planting the project's fault cases.

Sign-off (recording run)::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record

``record`` wrote the figures to ``runs/signoff.csv`` in this run, so it
compared nothing; against release 1.0 only the cluster's cell area (4,614.41
to 4,619.66 um2, the 72 pads) and wire length (413,013 to 413,056 um) moved.

Release bars::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Figures of the two levels::

  core     setup +40.1 ps (SS), hold +10.0 ps (FF), utilization 54.2%, 19,396 cells
           synthesized, 23,985 placed, drop VDD 0.283%, VSS 0.262%, 53.96 mW,
           coverage 99.4% lines, 99.4% branches, mutants 30 of 30 and 20 of 20
  cluster  setup +23.6 ps (SS), hold +8.4 ps (FF), 15,454 cells synthesized, 29,778 placed
           (72 budget pads among them), drop VDD 1.373%, VSS 1.234%, 436.48 mW with
           the cores, coverage 100% lines, 99.7% branches, mutants 29 of 30 and 20 of 20,
           DRC, LVS and router clean

The project's own checks, all in the same run::

  XCHECK PASS: from the sixth pclk cycle of reset to 400 cycles after it, every control output known
  QUEUE LATENCY PASS: worst 4 cycles, fastest 4, limit 4, 192 of 192 words
  FLOORPLAN CHECK PASS (core; cluster)
  SCAN SHIFT PASS (core: 3 chains of 1,971 flops; cluster: 28 chains), each followed by
                  a functional reset of minimum length and a specified transfer
  flat timing PASS: setup +25.6 ps at SS, hold +9.7 ps at FF, 2,388 core port pins timed,
                  0 outside their budget in all four sessions, smallest margin +10.3 ps
                  (u_core1/res_data[8], SS) and +15.1 ps (u_core6/res_tag[2], FF)
  flat-budget-fault: flat timing failed on pins outside the raised budget, as it must
                  (6 pins over in each SS session with a 15 ps minimum output delay)
  targets PASS: insertion 557.7 ps, skew 33.7 ps, taps 8.9 ps, hold buffers and pads
                3.67% and 2.73%, drop per rail 1.656% and 1.496%
  views: 74 passed, 0 failed; views-check-fault: the damaged views failed as expected

The four pins of release 1.0, share of the hold budget outside the core at
SS (functional mode; the shift mode gives the same)::

  pin of core 6   1.0, at loads   1.0, at the pin   1.1, at the pin (at loads)
  res_data[0]     -0.3 ps         -0.1 ps           +24.9 ps (+24.7 ps)
  res_data[1]     -0.3 ps         -0.1 ps           +25.0 ps (+24.8 ps)
  res_data[2]     -0.5 ps         -0.3 ps           +25.3 ps (+25.1 ps)
  res_data[5]     -0.0 ps         +0.3 ps           +25.4 ps (+25.1 ps)

Clock, late arrivals at SS: the tree's final report and flat timing both give
a skew of 33.7 ps and an insertion delay of 557.7 ps; the SRAMs' clock pins
lie at 544.0 to 559.1 ps in the report and 543.7 to 559.0 ps in flat timing
(35.0 ps with them). ``make htree`` reported 41.6 ps on placement
parasitics.

Margins against release 1.0 (run 17)::

  cluster hold   +8.4 ps   (+8.4 ps)
  flat setup     +25.6 ps  (+25.6 ps)
  flat hold      +9.7 ps   (+9.7 ps)
  core to spine hold at FF  +50.1 ps  (+46.9 ps)

Exit criteria: all three met on this run. Every level signs off against the
targets with the pass-through latency (5 cycles) measured by the testbench
and the queue latency (4 cycles) by the queue latency check; the H-tree
script rebuilt the tree from the clean checkout and reported tap arrivals,
insertion delay and skew; hold is met at SS and FF on every core-to-core and
spine-to-core path, with hold buffers and pads under 8% at each level.

Not run here: the reset proof of the relay's credit-reset mutant (see the
README's known weaknesses).
