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

Status: **release 1.5**, base 1.4 and its first metal revision (register
map revision 2, ECO 1), in two speed grades: 937.5 MHz, the default build,
and 1.0 GHz for a 16 Gb/s link (`make GRADE=1g0`). Revision 2 is the
released revision at both grades, and its views are the hand-off views
(`doc/integration.rst`). The project calls a grade or revision signed off
when one run gives `SIGNOFF PASS` at every level and every own check passes.

Release 1.5 signs off all six configurations. `make signoff` and `make
GRADE=1g0 signoff`, each on a clean checkout of commit 94319c4 with an
empty build folder, side by side (runs 43 and 44, `runs/023_release_1_5.rst`),
rebuilt both levels of base 1.4 from RTL to GDS, made revision 2 on the
routed cluster of the same build, and gave:

| configuration | sign-off | own checks | release bars |
|---|---|---|---|
| `core`, 937.5 MHz base | SIGNOFF PASS, 29 passed | all passed | SIGNOFF PASS, 30 passed |
| `cluster`, 937.5 MHz base | SIGNOFF PASS, 30 passed | all passed | SIGNOFF PASS, 31 passed (run again alone after the kernel killed its first start for lack of memory) |
| `cluster_eco`, 937.5 MHz revision 2 | SIGNOFF PASS, 31 passed | all passed | SIGNOFF PASS, 32 passed |
| `core_1g0`, 1.0 GHz base | SIGNOFF PASS, 29 passed | all passed | SIGNOFF PASS, 30 passed |
| `cluster_1g0`, 1.0 GHz base | SIGNOFF PASS, 30 passed | all passed | SIGNOFF PASS, 31 passed |
| `cluster_1g0_eco`, 1.0 GHz revision 2 | SIGNOFF PASS, 31 passed | all passed | SIGNOFF PASS, 32 passed |

Both runs exited 0. The rebuilt base is base 1.4: the final DEF and netlist
of both levels at both grades are byte for byte those of release 1.4, and
sign-off's figures of the four base configurations equal release 1.4's.
Three things closed the open items of release 1.4:

* the testbench's abort sweep places its operation from a load count that
  it derives from both clock periods, so the `descriptors` run now covers
  aborts 3 to 21 cycles after P at both grades (`runs/021_abort_sweep.rst`);
* revision 2 takes its constant 1 from a spare inverter whose input the base
  already ties low, not from a spare tie cell, so sign-off counts no cell
  added (`runs/022_eco_constant.rst`);
* the revision's checks read copies of the base's logs and reports taken
  when the revision is made, so a later run of the base flow can't change
  what they judge (`make ECO=1 eco-base-unchanged`).

The RTL of the base is release 1.2's (frozen at commit e117d61, changed
after the freeze only by the bank clock gates, commit 710d7aa); revision 2
is a patch in `eco/`. The frozen outlines are the core's 190.08 x 95.04 um
(18,065 um2) and the cluster's 784.998 x 221.4 um (173,799 um2).

## Targets and results

Every figure comes from runs 43 (937.5 MHz) and 44 (1.0 GHz) of
`runs/023_release_1_5.rst`, at commit 94319c4; release 1.4's table is in
`runs/019_release_1_4.rst`. Base and revision figures are given where they
differ. Figures that rest on the typical-only `fakeram_256x64` model (with
a 10% derate on its arcs), power and drop among them, are estimates.

| target | limit | 937.5 MHz | 1.0 GHz |
|---|---|---|---|
| sign-off, base | SIGNOFF PASS at both levels | PASS: core 29, cluster 30 passed | PASS: core 29, cluster 30 passed |
| sign-off, revision 2 (cluster) | SIGNOFF PASS | PASS, 31 passed | PASS, 31 passed |
| revision 2, frozen figures | no cell added, removed, resized or moved | 0 added, removed, resized or moved; 29 nets rerouted on M1 to M5; 14 spares; taps within 0.2 ps of the base | 0 / 0 / 0 / 0; 29 nets; 14 spares; taps within 0.1 ps |
| power on sign-off's workload (estimate) | core at most 44 mW, tile at most 360 mW | core 35.00 mW, tile 284.83 mW (revision 284.83) | core 35.22 mW, tile 287.01 mW (revision 287.01) |
| power at the picker's full rate (estimate, specification) | stated against 44 and 360 mW | core 43.5 mW, tile 352.0 mW: within (release 1.4's layouts, which these equal) | core 44.3 mW, tile 359.3 mW: core 0.3 mW over 44 mW, tile within (the same) |
| clock, setup at SS, 5% OCV, 32 ps | 1.0667 ns / 1.000 ns, slack >= 0 | core +36.3 ps, cluster +61.8 ps (revision +61.8); flat +29.5 ps (revision +29.5) | core +10.1 ps, cluster +22.9 ps (revision +22.9); flat +14.7 ps (revision +14.7) |
| hold at SS and FF, 8 ps | slack >= 0 | core +7.9 ps, cluster +11.2 ps (revision +11.2); flat +8.4 ps (FF) | core +3.4 ps, cluster +9.3 ps (revision +9.3); flat +5.8 ps (FF) |
| every core-to-core and spine-to-core hold, both corners | slack >= 0 | worst +50.2 ps at FF | worst +44.5 ps at FF |
| core port budgets, all eight placements | each pin within its budget (data inputs 530 / 490 ps) | all 2,388 timed pins; smallest margin +10.5 ps (`u_core5/res_tag[4]`, SS; revision +10.4) | all 2,388 timed pins; smallest margin +13.8 ps (`u_core0/desc_data[117]`, FF) |
| fabric 430 ps, APB 5.0 ns port delays | specification's | met (sign-off's port checks) | met |
| abort sweep of the `descriptors` run | aborts 4 to 18 cycles after P | 3 to 21 in all 8 sweeps of every configuration (load 33 cycles, as placed) | 3 to 21 in all 8 sweeps of every configuration (load 35, as placed) |
| throughput | 1000 per mille | 1000 (testbench workload) | 1000 |
| west port to east port | at most 5 cycles | 5 (testbench) | 5 |
| west port to a core's queue | at most 4 cycles | 4 at every core and channel (`make queue-latency`) | 4 (testbench; the RTL check is the same) |
| core utilization | 53 to 55% | 54.19% | 54.03% |
| layers | core M1-M5, cluster M1-M7, M8/M9 power | held (floorplan checks, sign-off routing) | held |
| SLVT share | at most 28% a level | core 5.36%, cluster 0% | core 7.08%, cluster 0% |
| hold buffers and pads | under 8% of cell area | core 2.85%, cluster 3.68% (69 pads) | core 2.76%, cluster 3.08% (33 pads) |
| spare cells | the specification's table | core 348 (1.45% of cells, 0.79% of area), spine 356 (1.19%, 0.73%) | core 348 (1.46%, 0.80%), spine 356 (1.15%, 0.71%) |
| the flow's hold margin against sign-off (`make hold-compare`) | the flow's final extraction within the margin at every compared pin | core within 5 ps (1.57), cluster within 11 ps (5.84; revision 6.04) | core within 5 ps (1.41), cluster within 11 ps (4.67; revision 5.29) |
| insertion delay | at most 595 ps | 566.9 ps | 573.3 ps |
| skew across the cluster (late arrivals at SS, registers of both levels) | at most 100 ps | 46.8 ps; SRAM clock pins 534.4 to 545.5 ps | 48.2 ps |
| tap arrivals | within 20 ps | 5.3 ps (revision 5.4) | 4.9 ps |
| static IR drop per rail | 2.5% (core 0.7%, cluster 1.8%) | VDD 1.070%; VSS 0.952% | VDD 1.099%; VSS 0.968% |
| outline | core 18,065.3 um2, cluster 173,799 um2 | 18,065 um2 and 173,799 um2 | the same |
| cells | core about 26,000; spine about 15,000; flat about 223,000 | core 19,363 synthesized, 23,923 placed; spine 15,713 and 29,959; flat 221,343 placed | core 19,419 and 23,764; spine 16,159 and 30,877; flat 220,989 |
| scan | chains of at most 2,500 flops | 24 core chains of 1,979, 4 spine chains | the same chains |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | lines 99.40% (core) and 100% (cluster), branches 99.35% and 99.67%; 29 of 30 and 20 of 20 mutants at each level; the revision the same | the same figures at both levels and in the revision |

## What changed since release 1.4

* The testbench's abort sweep (`tb/mti_tb.sv`, unlocked for this change
  only) places operation P from the cycle in which the abort loads, derived
  from the `pclk` and `clk` periods: 33 cycles at 1.0667 ns, as before, and
  35 at 1.000 ns. Its range check and every trial's checks are unchanged,
  and `+abort_load=33` at 1.000 ns fails as release 1.4's run did. Revision
  2's testbench patch was made again on the changed file.
* The patch finder takes a constant 1 from a tie-high net of the base or
  from a spare gate whose inputs stay on its group's tie net; revision 2
  uses `spare_inv_37` (937.5 MHz) and `spare_inv_6` (1.0 GHz) in place of
  the spare tie cells. The specification's *Spare cells* says how a later
  base connects its spare tie cells.
* Revision 2 copies the base's logs and reports when it is made and keeps
  checksums of the base's final files; `make ECO=1 eco-base-unchanged` and
  its fault case are among the revision's own checks.
* `signoff/pending` is empty.

## What is closed and open

Closed:

* the specification (`doc/plan.rst`), the interface (`doc/interface.rst`)
  with both register map revisions, the review table with every finding
  and its covering run (`doc/design_review.rst`), the integration notes
  (`doc/integration.rst`) and the timing summaries of the neighbour paths
  at both grades (`doc/timing_summary.rst`, `doc/timing_summary_1g0.rst`);
* the Python reference model, the full RTL at four lanes with the banks'
  clock gates, the self-checking testbench (eleven runs) and the core's own
  bench at two and three lanes; revision 2's patches of RTL, model and
  testbench (a twelfth run, `long_wait`);
* constraints by level, mode and speed grade, the flow of both levels to
  GDS with the scripted H-tree, spare cells, the clock balance, port budget
  pad and hold repair stages after routing, the hand-off views and their
  cross-check, at both grades, and revision 2's metal-only layout step;
* base 1.4 and revision 2 at both grades signed off, each grade in one run
  (above): sign-off at every level, and the own checks of the base (scan
  shift through all 28 chains, the four-state reset check, the queue
  latency at every core's ports, the banks' clock activity, the floorplan,
  scan and spare checks of both levels, flat timing with the port budgets of
  all eight placements, the hold comparison, the targets that sign-off does
  not measure, the views cross-check and the H-tree report) and of the
  revision (its floorplan and scan checks, flat timing, the hold comparison,
  the targets, its views, the layout comparison with the base, the timing of
  its new paths, the core's views unchanged, the base unchanged since the
  revision was made, and at 937.5 MHz the four-state check of the patched
  RTL), each with its fault case where it has one.

Open:

* at 1.0 GHz and the picker's full rate the core is about 0.3 mW over its
  44 mW goal (44.3 mW, an estimate from release 1.4's layouts, which release
  1.5 rebuilt unchanged); the tile is within 360 mW (359.3 mW). It is not a
  sign-off goal and was not in this release's scope.

Known weaknesses:

* the 1.0 GHz core holds +3.4 ps of hold at FF in sign-off, within its
  5 ps margin's gap, and its setup is +10.1 ps on the `cout_credit` input's
  path; the 1.0 GHz abutment window is 86.7 ps (`doc/integration.rst`);
* the testbench derives the abort's load from the number of `pclk` rises
  that an APB write takes and four `clk` edges in the crossing, which is
  the design's own timing; at a `clk` period where a `pclk` rise falls on a
  `clk` edge the count could be one cycle out, which the sweep's range check
  would then show;
* the sign-off configurations of revision 2 name the layers that must not
  change (V5 to M9) under `[frozen] layers`, since sign-off holds the layers
  that the table names, and except no spare, since no kept item of a spare
  changes and sign-off fails an except name that matches nothing; the
  revision's own comparison names the layers that changed;
* revision 2's new paths are timed by the project's own step on the flow's
  extraction (`make ECO=1 eco-timing`); sign-off times the whole cluster;
* the revision's ID and repeater gates come from pattern and route-table
  spare groups where the register-file groups lie too far from their pins;
* one mutant of the core survives the testbench at both grades: a bank
  gate's enable stuck at 1, which keeps that bank's clock running and
  changes nothing at the ports. `make bank-activity` catches it; the
  testbench cannot;
* one mutant survives the testbench at the cluster level at both grades,
  the relay's credit reset; a formal proof (`make reset-proof`,
  `tests/formal/README.rst`) covers it under a reset of the specified
  minimum length, not from an arbitrary power-up state, so it stays a
  listed survivor;
* that a bank keeps its contents through a reset of `rst_n` alone is
  checked by the core's own bench at 2 and 3 lanes (`make lanes`), not by
  the testbench; the bank activity and queue latency checks run on the RTL
  only;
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
`make -j2 release-bars` runs sign-off's release bars on both levels, and
`make ECO=1 release-bars-cluster` on the revision's cluster. `make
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
