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

Status: **release 1.3** at commit 358e9a8, in two speed grades: 937.5 MHz,
the released design and the default build, and 1.0 GHz for a 16 Gb/s link
(`make GRADE=1g0`). One `make signoff` for each grade, side by side on a
clean checkout of that commit with an empty build folder, rebuilt both
levels from RTL to GDS and gave `SIGNOFF PASS` for the core and for the
cluster at both grades (`runs/016_release_1_3.rst`). Every check of the
project's own passed at 937.5 MHz; at 1.0 GHz all but one passed, the hold
comparison of the cluster's flow views with sign-off's, which fails at
registers that sign-off holds with 48 ps or more (below). Both grades are
signed off. Sign-off's release bars on the same builds gave `SIGNOFF PASS` for all
four configurations (core 30 and cluster 31 passed at each grade).
The RTL is release 1.2's (frozen at commit e117d61, changed after the freeze
only by the bank clock gates, commit 710d7aa); the 1.0 GHz grade needed no
RTL change. The frozen outlines are the core's 190.08 x 95.04 um
(18,065 um2) and the cluster's 784.998 x 221.4 um (173,799 um2).

## Targets and results

Every figure comes from the release run R on commit 358e9a8 (sign-off of
both levels at both grades, and the project's own checks on the same
layouts). `runs/README.rst` lists every run and `runs/` holds a record of
each that decided something; `runs/016_release_1_3.rst` gives each
937.5 MHz margin beside release 1.2's. Figures that rest on the
typical-only `fakeram_256x64` model (with a 10% derate on its arcs), power
and drop among them, are estimates.

| target | limit | 937.5 MHz (run R) | 1.0 GHz (run R) |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | core 29 passed, cluster 30 passed | core_1g0 29 passed, cluster_1g0 30 passed |
| power on sign-off's workload (estimate) | core at most 44 mW, tile at most 360 mW | core 34.93 mW, tile 284.2 mW | core 35.32 mW, tile 287.9 mW |
| power at the picker's full rate (estimate, specification) | stated against 44 and 360 mW | core 43.4 mW, tile 351.3 mW: within | core 44.4 mW, tile 360.4 mW: about 0.4 mW over both |
| clock, setup at SS, 5% OCV, 32 ps | 1.0667 ns / 1.000 ns, slack >= 0 | core +21.9 ps, cluster +70.3 ps; flat +16.1 ps | core +37.1 ps, cluster +53.2 ps; flat +32.9 ps |
| hold at SS and FF, 8 ps | slack >= 0 | core +11.4 ps, cluster +10.6 ps; flat +12.2 ps (FF) | core +7.9 ps, cluster +13.6 ps; flat +13.4 ps (FF) |
| every core-to-core and spine-to-core hold, both corners | slack >= 0 | worst +50.4 ps at FF (core 6 to spine) | worst +46.6 ps at FF (core 6 to spine) |
| core port budgets, all eight placements | each pin within its budget (data inputs 530 / 490 ps) | all 2,388 timed pins; smallest margin +10.4 ps (`u_core1/res_tag[2]`, SS), +18.0 ps at FF | all 2,388 timed pins; smallest margin +15.0 ps (SS), +14.4 ps at FF (`u_core2/res_data[10]`) |
| fabric 430 ps, APB 5.0 ns port delays | specification's | met (sign-off's port checks) | met |
| throughput | 1000 per mille | 1000 (testbench workload) | 1000 |
| west port to east port | at most 5 cycles | 5 (testbench) | 5 |
| west port to a core's queue | at most 4 cycles | 4 at every core and channel (`make queue-latency`); 4 inferred by the testbench | 4 (testbench; the RTL check is the same) |
| core utilization | 54% | 54.45% | 54.55% |
| channels between cores | at most 10 um | 6.05 um | 6.05 um |
| layers | core M1-M5, cluster M1-M7, M8/M9 power | held (floorplan checks, sign-off routing) | held |
| SLVT share | at most 28% a level | core 5.17%, cluster 0% | core 5.55%, cluster 0% |
| hold buffers and pads | under 8% of cell area | core 5.26%, cluster 5.15% (3,654 hold buffers and 24 pads) | core 4.51%, cluster 4.48% (3,265 and 1 pad) |
| insertion delay | at most 595 ps | 559.7 ps | 578.3 ps |
| skew across the cluster (late arrivals at SS, registers of both levels) | at most 100 ps | 37.1 ps; SRAM clock pins 530.1 to 546.8 ps | 50.8 ps; SRAM clock pins 527.5 to 549.6 ps |
| tap arrivals | within 20 ps | 8.3 ps | 7.1 ps |
| static IR drop per rail | 2.5% (core 0.7%, cluster 1.8%) | VDD 0.190% + 0.889% = 1.079%; VSS 0.223% + 0.799% = 1.021% | VDD 0.198% + 0.899% = 1.097%; VSS 0.208% + 0.808% = 1.016% |
| outline | core 18,065.3 um2, cluster 173,799 um2 | 18,065 um2 and 173,799 um2 | the same |
| cells | core about 26,000; spine about 15,000; flat about 223,000 | core 19,363 synthesized, 24,689 placed; spine 15,479 and 30,918; flat 228,430 placed | core 19,419 and 24,754; spine 16,175 and 31,229; flat 229,261 |
| scan | chains of at most 2,500 flops | 24 core chains of 1,971, spine 1,989, 1,989, 1,988 and 67 | the same chains |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | core 99.4% / 99.35%, 29 and 20; cluster 100% / 99.67%, 29 and 20 | the same |
| the flow's hold margin against sign-off (`make hold-compare`) | router's estimate within the margin at every compared pin | core within 15 ps (12.4), cluster within 18 ps (14.3) | core within 15 ps (12.8); **cluster fails**: 33.2 ps at APB input registers that hold 48 ps or more at sign-off |

Run R is the release run of `runs/016_release_1_3.rst`: `make signoff` and
`make GRADE=1g0 signoff` on a clean checkout of commit 358e9a8, with flat
timing, the targets check and the other own checks on the same layouts
(`doc/timing_summary.rst`, `doc/timing_summary_1g0.rst`).

## What changed since release 1.2

* A second speed grade, 1.0 GHz for a 16 Gb/s link (the specification's
  *Speed grades*): the same RTL, outlines, floorplan and H-tree, built by
  `make GRADE=1g0` into `build/1g0` with its own constraints
  (`constraints/1g0`) and sign-off configurations (`signoff/core_1g0.toml`,
  `signoff/cluster_1g0.toml`), all written from the released files by
  `scripts/grade_constraints.py` and checked by `make grade-constraints`.
  Only the clock period, the bounds of one period and the core's data-input
  budget (490 ps, from 530) differ. `make`, `make signoff` and `make ci`
  build the 937.5 MHz grade as before.
* The reason came first (`runs/015_grade_1g0.rst`): release 1.2's layouts
  timed at 1.000 ns missed by 30.2 ps in the core (the lanes' accumulate)
  and 10.6 ps in the spine, all in paths that synthesis had mapped for
  1.0667 ns. Synthesis for 1.000 ns closed the grade; no RTL and no flow
  setting changed for it.
* Flat timing reports the worst setup and hold path of each class of the
  design (`path_classes.tsv`).
* Hold margins of 15 ps in the core and 18 ps in the cluster, at both
  grades: the router's estimate after global routing, where the flow last
  repairs hold, was up to 12.9 and 17.1 ps better than sign-off's
  extraction on release 1.2's worst endpoints. `make hold-compare` measures
  the gap on every release and fails if it exceeds the margin.
* The port budget pad stage pads again, up to three rounds, when routing the
  pads' nets moves a neighbour's wires under the margin.
* Power at the picker's full rate: sign-off's power over the workload's
  steady window (`make peak-power`, with `make peak-window` checking the
  window in the simulator), and the bank activity check also counts the
  lanes' steps.
* `scripts/cell_breakdown.py` sorts the cells that the flow adds by kind;
  the specification's cell table gives them at both grades.

## What is closed and open

Closed:

* the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table with every finding and its covering run
  (`doc/design_review.rst`), the integration notes (`doc/integration.rst`)
  and the timing summaries of the neighbour paths at both grades
  (`doc/timing_summary.rst`, `doc/timing_summary_1g0.rst`);
* the Python reference model, the full RTL at four lanes with the banks'
  clock gates, the self-checking testbench (eleven runs, now part of the
  specification's lock) and the core's own bench at two and three lanes;
* constraints by level, mode and speed grade, the flow of both levels to
  GDS with the scripted H-tree (`make htree` rebuilds it and writes its
  report), the clock balance and port budget pad stages on the detailed
  routes, the hand-off views (`make views`) and their cross-check (`make
  views-check`), at both grades;
* both levels of both grades at SIGNOFF PASS in one run, the cluster's
  static IR drop and the power goals among them, and the project's own
  checks: scan shift
  through all 28 chains followed by a functional reset and a specified
  transfer at both levels, the four-state reset check, the queue latency at
  every core's ports, the banks' clock activity on the power workload, the
  floorplan and scan checks of both levels, flat timing across
  both levels with the port budgets of all eight placements, the hold
  comparison of the flow's views with sign-off's, the targets that sign-off
  does not measure, and the views cross-check, each with its fault case
  where it has one; the RTL's own checks run once, the layout checks at
  each grade;
* the three exit criteria, on the release run: every level signed off
  against the targets with both latencies measured (the pass-through by the
  testbench, the queue latency at the cores' ports by `make queue-latency`);
  the H-tree script rebuilt the tree on the clean checkout and reported its
  taps, insertion delay and skew; hold is met at SS and FF on every
  core-to-core and spine-to-core path, with hold buffers and pads under 8%
  of cell area at both levels.

Open:

* at the 1.0 GHz grade one own check fails: `make GRADE=1g0 hold-compare`
  at the cluster, where the router's estimate after global routing was up
  to 33.2 ps better than sign-off at 20 registers of the APB slave on
  `pclk`, over the 18 ps hold margin; sign-off holds 48 to 106 ps of hold
  slack on each of them, and on every `clk` register of both levels the
  gap stays within the margin (`runs/016_release_1_3.rst`). The check stays
  as it ran, and `make GRADE=1g0 signoff` exits with its failure;
* at 1.0 GHz and the picker's full rate the core and the tile are about
  0.4 mW over their power goals (below).

Nothing is on sign-off's pending list (`signoff/pending` is gone).

Known weaknesses:

* one mutant of the core survives the locked testbench: a bank gate's
  enable stuck at 1, which keeps that bank's clock running and changes
  nothing at the ports. `make bank-activity` catches it (its fault case holds
  every gate open), but the testbench, which is locked, cannot;
* one mutant survives the testbench at the cluster level, the relay's credit
  reset. A formal proof (`make reset-proof`, `tests/formal/README.rst`)
  shows that the mutant equals the design at every spine output and register
  under any reset of the specified 16-cycle minimum from any state that the
  reset pin can reach; three facts about that start state are argued, not
  proved. From an arbitrary power-up state with `rst_n` alone it shows on
  `apb_rdata` (`make reset-proof-power-up` fails), so the mutant stays a
  listed survivor. The proof was not part of the release run;
* that a bank keeps its contents through a reset of `rst_n` alone is
  checked by the core's own bench at 2 and 3 lanes (`make lanes`, which
  resets the core between phases and has a fault case that writes a bank in
  reset), not by the locked testbench at 4 lanes; the bank activity check
  counts edges on the RTL only, not on a netlist;
* at 1.0 GHz the core at the picker's full rate (two bank reads and one
  write a cycle, four lanes busy) draws about 44.4 mW, over its 44 mW goal,
  and the tile about 360.4 mW, over 360 mW (the specification's *Speed
  grades*); the
  goals are defined and met on sign-off's workload. The figure is sign-off's
  power over the workload's steady window with the write added by
  arithmetic, since the locked testbench never writes a bank every cycle;
* the hold margins cost setup margin at 937.5 MHz: flat setup fell from
  +28.9 to +16.1 ps and the hold buffers rose from 3.5% to about 5.2% of
  cell area; the 1.0 GHz core's hold at FF is +7.9 ps;
* the 1.0 GHz sign-off configurations name the 937.5 MHz design
  description, whose SDC list sign-off notes as not among the grade's modes
  (a note, not a check);
* the views check's SDC period test and its fault line were added after the
  release run and were run on the release builds afterwards
  (`runs/016_release_1_3.rst`);
* the queue latency check watches the cores' queue-write ports on the RTL
  only, from outside the sign-off bench, and not on a netlist;
* the abort sweep covers slots 0 to 4 on core 0 and slots 5 to 7 on core 3,
  not every slot of every core; in slots 5 to 7 the operations send to the
  cascade, not the fabric, and the cycle of `desc_done` after an abort is not
  measured (`tb/README.rst`);
* the scan follow-on simulation is zero-delay and cycle-based;
* the drop analysis feeds each core's current into the middle of its M5
  pins, so the cluster's drop is that of a concentrated load, not of the
  core's spread current; the grid was not aligned to that row;
* the fabric ports face each other pin for pin, but the west edge also takes
  the chip's own pins, so abutting clusters need a channel for those
  (`doc/integration.rst`);
* the trunk of the H-tree keeps to M6 and M7 but still steps off the spine's
  centre line in places where the spine's signals hold its tracks
  (`doc/layout.png`); a change to the spine's routing before detailed
  routing moves it, which is why the pads come after routing;
* the clock balance stage can only slow a spine column, so columns that
  arrive early stay after the balance target (the release record gives
  each column at both grades);
* the cluster's flow times the core ports at their budgets from the core's
  mean clock arrival at a 20 ps tap slew, an estimate; flat timing, which
  reads every register, is the check;
* the pad stage takes a core's mean register arrival from its tap and the
  core's clock table, not from its registers; flat timing, which reads them,
  is the check;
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
generated constraints match (17 to 31 minutes on this machine).
`make` rebuilds every result from the committed files: both levels to GDS and
the hand-off views in `build/views`. `make signoff` does that, then runs the
sign-off command on the core and on the cluster and the project's own checks.
`make htree` rebuilds the H-tree and writes its report of tap arrivals,
insertion delay and skew. After a recording run (`SIGNOFF_FLAGS=--record`),
`make -j2 release-bars` runs sign-off's release bars on both levels. `make
timing-summary` and `make pictures` regenerate `doc/timing_summary.rst` and
the pictures from the layouts.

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
