# Albany-MTI tensor-op interleaver cluster

The cluster is one tile of a wafer-scale training processor, in ASAP7 at
937.5 MHz, with a second speed grade at 1.0 GHz. Fabric words enter on the
west edge, are steered by a 5-bit tag to one of eight compute cores or
passed straight through, and leave on the east edge with the cores'
results. Each core runs up to eight tensor operations out
of eight 256x64 SRAM banks with four BF16 multiply-add lanes and an FP32-range
sum. The core is hardened once and placed eight times, in two rows on a
fabric spine, under a scripted clock H-tree on M6 and M7.

![Routed cluster: two rows of four cores with their SRAM rows, the spine and the clock trunk](doc/layout.png)

Status: **release 1.4**, base 1.4 and its first metal revision (register
map revision 2, ECO 1), in two speed grades: 937.5 MHz, the released design
and the default build, and 1.0 GHz for a 16 Gb/s link (`make GRADE=1g0`).
The project calls a grade or revision signed off when one run gives
`SIGNOFF PASS` at every level and every own check passes.

* **937.5 MHz, base 1.4: signed off.** `make signoff` on a clean checkout
  of commit c661436 with an empty build folder rebuilt both levels from RTL
  to GDS and gave `SIGNOFF PASS` for the core (29 passed) and the cluster
  (30 passed), and every own check passed; sign-off's release bars on the
  same build passed (core 30, cluster 31) (`runs/019_release_1_4.rst`).
* **937.5 MHz, revision 2: not signed off.** The ECO on the release build
  (from commit e833681) changed metal and via layers only and passed every
  own check (flat timing and the hold comparison after a fix to the checks,
  run again on the same build), but sign-off of the revised cluster gives `SIGNOFF FAIL` (30
  passed) on one goal, `cells_added` 1: it counts the spare tie cell that
  the revision connects for `ID` bit 0 as added, although its own frozen
  check finds every base cell in its place. That row stands in
  `signoff/pending` with a `tool:` reason, and the layout comparison (0
  cells added, removed, resized or moved) stands in for it
  (`runs/020_eco_1.rst`).
* **1.0 GHz, base 1.4: not signed off.** Sign-off gives `SIGNOFF OPEN` at
  both levels (core 25 passed, cluster 25 passed): the locked testbench's
  `descriptors` run cannot reach an abort 4 cycles after P at 1.000 ns,
  where `pclk` is exactly ten `clk` cycles, so that run fails in the bench
  and the gate simulations and stops coverage and the mutant runs
  (`signoff/pending`). Every target is met, and every own check passed
  (two after a fix to the checks, `runs/019_release_1_4.rst`).
* **1.0 GHz, revision 2: not signed off**, for the same reason: the locked testbench's `descriptors` run at 1.000 ns, and
  the same `cells_added` count. Its own checks passed but flat timing's
  count of hold buffers against the base's logs, which a mistaken rerun of
  the base flow had rewritten (`runs/020_eco_1.rst`).

Release 1.3 signed off the 937.5 MHz grade only; its README said both
grades, but the 1.0 GHz grade's `make signoff` failed on the hold
comparison (`runs/016_release_1_3.rst`). The RTL of the base is release
1.2's (frozen at commit e117d61, changed after the freeze only by the bank
clock gates, commit 710d7aa); revision 2 is a patch in `eco/`. The frozen
outlines are the core's 190.08 x 95.04 um (18,065 um2) and the cluster's
784.998 x 221.4 um (173,799 um2).

## Targets and results

Every figure comes from the release runs of `runs/019_release_1_4.rst`:
runs 39 (937.5 MHz) and 40 (1.0 GHz) for the base, on clean checkouts of
commits c661436 and a0e85a9 (the same design with four more rows in
`signoff/pending`), and runs 41 and 42 for revision 2, from commit
e833681 on the same build folders (`runs/020_eco_1.rst`). Release 1.3's
figures stand beside them in the records. Figures that rest on the
typical-only `fakeram_256x64` model (with a 10% derate on its arcs), power
and drop among them, are estimates.

| target | limit | 937.5 MHz | 1.0 GHz |
|---|---|---|---|
| sign-off, base | SIGNOFF PASS at both levels | PASS: core 29, cluster 30 passed | OPEN: core 25, cluster 25 passed; the locked bench's `descriptors` run (above) |
| sign-off, revision 2 (cluster) | SIGNOFF PASS | FAIL, 30 passed; `cells_added` 1 (tool: a connected spare tie cell, pending) | FAIL, 25 passed; `cells_added` 1 (tool, pending); open: the `descriptors` run |
| revision 2, frozen figures | no cell added, removed, resized or moved | 0 removed, resized or moved; sign-off counts 1 added (the tie, above), the layout comparison 0; 29 nets rerouted on M1 to M5; 14 spares; taps within 0.1 ps of the base | the same: 0 / 1 (tie) / 0 / 0, 29 nets, 14 spares, taps within 0.1 ps |
| power on sign-off's workload (estimate) | core at most 44 mW, tile at most 360 mW | core 35.00 mW, tile 284.8 mW | core 35.22 mW, tile 287.0 mW |
| power at the picker's full rate (estimate, specification) | stated against 44 and 360 mW | core 43.5 mW, tile 352.0 mW: within | core 44.3 mW, tile 359.3 mW: core 0.3 mW over 44 mW, tile within |
| clock, setup at SS, 5% OCV, 32 ps | 1.0667 ns / 1.000 ns, slack >= 0 | core +36.3 ps, cluster +61.8 ps; flat +29.5 ps | core +10.1 ps, cluster +22.9 ps; flat +14.7 ps |
| hold at SS and FF, 8 ps | slack >= 0 | core +7.9 ps, cluster +11.2 ps; flat +8.4 ps (FF) | core +3.4 ps, cluster +9.3 ps; flat +5.8 ps (FF) |
| every core-to-core and spine-to-core hold, both corners | slack >= 0 | worst +50.2 ps at FF | worst +44.5 ps at FF |
| core port budgets, all eight placements | each pin within its budget (data inputs 530 / 490 ps) | all 2,388 timed pins; smallest margin +10.5 ps (`u_core5/res_tag[4]`, SS) | all 2,388 timed pins; smallest margin +13.8 ps (`u_core0/desc_data[117]`, FF) |
| fabric 430 ps, APB 5.0 ns port delays | specification's | met (sign-off's port checks) | met |
| throughput | 1000 per mille | 1000 (testbench workload) | 1000 |
| west port to east port | at most 5 cycles | 5 (testbench) | 5 |
| west port to a core's queue | at most 4 cycles | 4 at every core and channel (`make queue-latency`) | 4 (testbench; the RTL check is the same) |
| core utilization | 53 to 55% | 54.19% | 54.03% |
| layers | core M1-M5, cluster M1-M7, M8/M9 power | held (floorplan checks, sign-off routing) | held |
| SLVT share | at most 28% a level | core 5.36%, cluster 0% | core 7.08%, cluster 0% |
| hold buffers and pads | under 8% of cell area | core 2.85%, cluster 3.68% (69 pads) | core 2.76%, cluster 3.08% (33 pads) |
| spare cells | the specification's table | core 348 (1.45% of cells, 0.79% of area), spine 356 (1.19%, 0.73%) | core 348 (1.46%, 0.80%), spine 356 (1.15%, 0.71%) |
| the flow's hold margin against sign-off (`make hold-compare`) | the flow's final extraction within the margin at every compared pin | core within 5 ps (1.57), cluster within 11 ps (5.84) | core within 5 ps (1.41), cluster within 11 ps (4.67) |
| insertion delay | at most 595 ps | 566.9 ps | 573.3 ps |
| skew across the cluster (late arrivals at SS, registers of both levels) | at most 100 ps | 46.8 ps; SRAM clock pins 534.4 to 545.5 ps | 48.2 ps |
| tap arrivals | within 20 ps | 5.3 ps | 4.9 ps |
| static IR drop per rail | 2.5% (core 0.7%, cluster 1.8%) | VDD 1.070%; VSS 0.952% | VDD 1.099%; VSS 0.968% |
| outline | core 18,065.3 um2, cluster 173,799 um2 | 18,065 um2 and 173,799 um2 | the same |
| cells | core about 26,000; spine about 15,000; flat about 223,000 | core 19,363 synthesized, 23,923 placed; spine 15,713 and 29,959; flat 221,343 placed | core 19,419 and 23,764; spine 16,159 and 30,877; flat 220,989 |
| scan | chains of at most 2,500 flops | 24 core chains of 1,979, 4 spine chains | the same chains |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | core and cluster pass (96.7% of mutants killed) | not run: the `descriptors` run fails at 1.000 ns (pending) |

## What changed since release 1.3

* Hold is repaired last after routing, on the flow's own extraction of the
  routed design read for both corners (`flow/common/hold_repair.tcl`, after
  fill at the core and after the port budget pads at the cluster). The
  stage pads only endpoints under the margin, places the new cells with
  every other cell locked and routes only their nets again. The margins
  come from the gap that `make hold-compare` now measures at that stage: 5
  ps at the core and 11 ps at the cluster, the largest gap over four builds
  of both grades plus its drift (specification, *Hold margins*;
  `runs/018_hold_stage.rst`). They were 15 and 18 ps. What they gave back
  at 937.5 MHz: flat setup +16.1 to +29.5 ps, the core's setup +21.9 to
  +36.3 ps, and hold buffers 5.26% to 2.85% (core) and 5.15% to 3.68%
  (cluster) of cell area; the core's hold at FF went from +11.4 to +7.9 ps.
* Spare cells in the base layers of both levels (specification, *Spare
  cells*): 348 in the core and 356 in the spine, in groups over the
  standard-cell area and beside the control logic, created after global
  placement from a table (`flow/*/spares.tsv`), with the spare flops on the
  clock tree and scan chain of the logic beside them (`runs/017_spares.rst`).
* The 1.0 GHz configurations name design descriptions of their own
  (`designs/core_1g0.json`, `designs/cluster_1g0.json`, `clk` at 1.000 ns),
  written by the grade generator.
* Register map revision 2 (`doc/interface.rst`, *Register map revisions*;
  specification, *Metal revisions*) as the first metal-only ECO of base
  1.4: `eco/` holds the patches of the RTL, model and testbench, the patch
  finder, the layout step on the base's routed cluster, its comparison with
  the base and the timing of its new paths; each grade's revision has its
  own design description and sign-off configuration with a `[frozen]`
  table.

## What is closed and open

Closed:

* the specification (`doc/plan.rst`), the interface (`doc/interface.rst`)
  with both register map revisions, the review table with every finding
  and its covering run (`doc/design_review.rst`), the integration notes
  (`doc/integration.rst`) and the timing summaries of the neighbour paths
  at both grades (`doc/timing_summary.rst`, `doc/timing_summary_1g0.rst`);
* the Python reference model, the full RTL at four lanes with the banks'
  clock gates, the self-checking testbench (eleven runs, part of the
  specification's lock) and the core's own bench at two and three lanes;
  revision 2's patches of RTL, model and testbench (a twelfth run,
  `long_wait`);
* constraints by level, mode and speed grade, the flow of both levels to
  GDS with the scripted H-tree, spare cells, the clock balance, port budget
  pad and hold repair stages after routing, the hand-off views and their
  cross-check, at both grades, and revision 2's metal-only layout step;
* base 1.4 at 937.5 MHz signed off (both levels at `SIGNOFF PASS` and every
  own check passing in one run): scan shift through all 28 chains, the
  four-state reset check, the queue latency at every core's ports, the
  banks' clock activity, the floorplan, scan and spare checks of both
  levels, flat timing with the port budgets of all eight placements, the
  hold comparison, the targets that sign-off does not measure and the views
  cross-check, each with its fault case where it has one.

Open:

* the 1.0 GHz grade is not signed off, base or revision: at 1.000 ns the
  locked testbench's abort sweep covers aborts 5 to 23 cycles after P and
  never 4 (it asks for 4 to 18), so its `descriptors` run fails in the bench
  and both gate simulations, and coverage and the mutant runs, which need
  every run to pass, do not run (`signoff/pending`, ten rows for the grade's
  three configurations). The run passes at 1.0667 ns, and every abort that
  it makes at 1.000 ns gives the results it expects. The testbench is
  locked, so only its owner can change the sweep;
* revision 2 is not signed off at either grade: sign-off's `cells_added`
  counts the connected spare tie cell (a `tool:` row in `signoff/pending`),
  and at 1.0 GHz the `descriptors` run also stands open;
* at 1.0 GHz and the picker's full rate the core is about 0.3 mW over its
  44 mW goal (44.3 mW, an estimate); the tile is within 360 mW (359.3 mW).

Known weaknesses:

* three checks of the 1.0 GHz release run failed for reasons outside the
  design and were run again on its build: the cluster's sign-off stopped
  on a full disk in its DRC and fault copies (run again in full on the same
  build), the cluster's floorplan check read the core's LEF from the
  937.5 MHz build folder, which a grade built alone lacks (the Makefile
  now names the grade's core views; release 1.3's 1.0 GHz check had read
  the 937.5 MHz core LEF, whose outline and pins are the same), and the
  flat budget fault case raised the outputs' minimum delay by 15 ps, which
  every output of this build kept (now 60 ps, run again at both grades);
* the 1.0 GHz core holds +3.4 ps of hold at FF in sign-off, within its
  5 ps margin's gap, and its setup fell from +37.1 to +10.1 ps on the
  `cout_credit` input's path; the 1.0 GHz abutment window narrowed from
  163.3 to 86.7 ps (`doc/integration.rst`);
* the sign-off configurations of revision 2 name the layers that must not
  change (V5 to M9) under `[frozen] layers`, since sign-off holds the layers
  that the table names, and except no spare, since no kept item of a spare
  changes and sign-off fails an except name that matches nothing; the
  revision's own comparison names the layers that changed;
* revision 2's new paths are timed by the project's own step on the flow's
  extraction (`make ECO=1 eco-timing`); sign-off times the whole cluster;
* one mutant of the core survives the locked testbench: a bank gate's
  enable stuck at 1, which keeps that bank's clock running and changes
  nothing at the ports. `make bank-activity` catches it, but the testbench,
  which is locked, cannot;
* one mutant survives the testbench at the cluster level, the relay's credit
  reset; a formal proof (`make reset-proof`, `tests/formal/README.rst`)
  covers it under a reset of the specified minimum length, not from an
  arbitrary power-up state, so it stays a listed survivor;
* that a bank keeps its contents through a reset of `rst_n` alone is
  checked by the core's own bench at 2 and 3 lanes (`make lanes`), not by
  the locked testbench; the bank activity and queue latency checks run on
  the RTL only;
* the four-state check runs on the RTL, which has no spares, so it does not
  exercise them;
* the abort sweep covers slots 0 to 4 on core 0 and slots 5 to 7 on core 3,
  not every slot of every core (`tb/README.rst`);
* the scan follow-on simulation is zero-delay and cycle-based;
* the drop analysis feeds each core's current into the middle of its M5
  pins, a concentrated load;
* the fabric ports face each other pin for pin, but the west edge also takes
  the chip's own pins, so abutting clusters need a channel for those
  (`doc/integration.rst`);
* the trunk of the H-tree keeps to M6 and M7 but steps off the spine's
  centre line in places; the clock balance stage can only slow a spine
  column, so early columns stay after the balance target;
* the cluster's flow times the core ports at their budgets from the core's
  mean clock arrival at a 20 ps tap slew, an estimate; flat timing, which
  reads every register, is the check;
* flat timing credits the short wire inside a core (0.2 to 0.3 ps) to the
  outside, because the timer places a hierarchical pin at its driver.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both
levels, the reference model's tests, the 2- and 3-lane core bench, the
four-state reset check, the queue latency check, the bank activity check and
its fault case, the core's flow through
placement with its constraint, macro and supply checks, the equivalence of
the placed core to the RTL, sign-off's early run on both levels, and the
floorplan and scan check of the placed core, and checks that the grade's
generated constraints and the revision's generated configurations match,
and runs the patched model's tests (17 to 31 minutes on this machine).
`make` rebuilds every result from the committed files: both levels to GDS and
the hand-off views in `build/views`. `make signoff` does that, then runs the
sign-off command on the core and on the cluster and the project's own checks.
`make htree` rebuilds the H-tree and writes its report of tap arrivals,
insertion delay and skew. After a recording run (`SIGNOFF_FLAGS=--record`),
`make -j2 release-bars` runs sign-off's release bars on both levels. `make
timing-summary` and `make pictures` regenerate `doc/timing_summary.rst` and
the pictures from the layouts.

`make signoff` then builds revision 2 on the base's routed cluster (`make
eco-sources eco-synth eco-layout`, `eco/`) and runs sign-off and the
revision's own checks on it; `ECO=1` on a layout check (`make ECO=1
floorplan-check-cluster`, `make ECO=1 views`, `make ECO=1 eco-compare`)
judges the revision's cluster instead, in `build/eco`.

`GRADE=1g0` on any of these targets builds and checks the 1.0 GHz grade
instead, in `build/1g0` with `constraints/1g0` and the configurations
`signoff/core_1g0.toml` and `signoff/cluster_1g0.toml` (its timing summary
is `doc/timing_summary_1g0.rst`). `make grade-constraints`, part of `make
ci`, checks that the grade's generated files match the released ones.
`make hold-compare` times each level's worst hold endpoints in the flow's
views against sign-off's, and `make peak-power` runs sign-off's power over
the workload's steady window (`signoff/*_peak.toml`) after `make
peak-window` has found that window again in the simulator.

Tools the project needs, all on the build machine:

* `signoff`, the sign-off command (only its SIGNOFF PASS is a sign-off);
* the synthesis tool, the layout tool, the simulator and the equivalence
  checker, named with their versions and the steps they run in
  `tools/README.rst`;
* OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD,
  Verilator, KLayout with its Python module, GNU make and Python 3.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `core/`, `cluster/` |
| `tb/` | the self-checking cluster testbench and its cell models |
| `model/` | the Python reference model and the generators of `tests/cases/` |
| `tests/` | project-written inputs (`cases/`), the four-state, 2-lane, queue latency, bank activity, scan, floorplan and view checks and their fault cases |
| `constraints/` | SDC by level and mode, and the layout constraints; `1g0/` the 1.0 GHz grade's, generated |
| `flow/` | floorplan, grid, scan, clock-tree, H-tree and view scripts of both levels |
| `scripts/` | flat timing, hold comparison, cell breakdown, target checks, floorplan check, scan shift, views, pictures and the grade generator |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations and the locked limits (and the pending list, when something is open) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
| `designs/` | the design descriptions that sign-off reads |
