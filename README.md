# Albany-MTI tensor-op interleaver cluster

The cluster is one tile of a wafer-scale training processor, in ASAP7 at
937.5 MHz. Fabric words enter on the west edge, are steered by a 5-bit tag to
one of eight compute cores or passed straight through, and leave on the east
edge with the cores' results. Each core runs up to eight tensor operations out
of eight 256x64 SRAM banks with four BF16 multiply-add lanes and an FP32-range
sum. The core is hardened once and placed eight times, in two rows on a
fabric spine, under a scripted clock H-tree on M6 and M7.

![Routed cluster: two rows of four cores with their SRAM rows, the spine and the clock trunk](doc/layout.png)

Status: **release 1.1** at commit 7dee1a1. One `make signoff` on a clean
checkout of that commit, with an empty build folder, rebuilt both levels from
RTL to GDS and gave `SIGNOFF PASS` for the core and for the cluster, and every
check of the project's own passed, flat timing with its port budget check
among them (`runs/011_release_1_1.rst`). The design is signed off.
Sign-off's release bars, run on the same build after the recording run,
gave `SIGNOFF PASS core: 30 passed` and `SIGNOFF PASS cluster: 31 passed`.
The RTL is frozen at commit e117d61; the frozen outlines are the core's
190.08 x 95.04 um (18,065 um2) and the cluster's 784.998 x 221.4 um
(173,799 um2).

## Targets and results

Every figure comes from the release run R on commit 7dee1a1 (sign-off of the
core and of the cluster, and the project's own checks on the same layouts).
`runs/README.rst` lists every run and `runs/` holds a record of each that
decided something. Figures that rest on the typical-only `fakeram_256x64`
model (with a 10% derate on its arcs), power and drop among them, are
estimates.

| target | limit | measured (run R) |
|---|---|---|
| clock, setup at SS, 5% OCV, 32 ps | 1.0667 ns, slack >= 0 | core +40.1 ps, cluster +23.6 ps; flat +25.6 ps |
| hold at SS and FF, 8 ps | slack >= 0 | core +10.0 ps, cluster +8.4 ps; flat +9.7 ps (FF) |
| every core-to-core and spine-to-core hold, both corners | slack >= 0 | worst +50.1 ps at FF (core 6 to spine) |
| core port budgets, all eight placements | each pin within its budget | all 2,388 timed pins in all four sessions; smallest margin +10.3 ps (`u_core1/res_data[8]`, SS), +15.1 ps at FF |
| fabric 430 ps, APB 5.0 ns port delays | specification's | met (sign-off's port checks) |
| throughput | 1000 per mille | 1000 (testbench workload) |
| west port to east port | at most 5 cycles | 5 (testbench) |
| west port to a core's queue | at most 4 cycles | 4 at every core and channel (`make queue-latency`); 4 inferred by the testbench |
| core utilization | 54% | 54.2% |
| channels between cores | at most 10 um | 6.05 um |
| layers | core M1-M5, cluster M1-M7, M8/M9 power | held (floorplan checks, sign-off routing) |
| SLVT share | at most 28% a level | core 3.3%, cluster 0% |
| hold buffers and pads | under 8% of cell area | core 3.67%, cluster 2.73% (1,698 hold buffers and 72 budget pads) |
| insertion delay | at most 595 ps | 557.7 ps |
| skew across the cluster (late arrivals at SS, registers of both levels) | at most 100 ps | 33.7 ps (flat timing and the tree's final report); SRAM clock pins 543.7 to 559.0 ps, 35.0 ps with them |
| tap arrivals | within 20 ps | 8.9 ps |
| static IR drop per rail | 2.5% (core 0.7%, cluster 1.8%) | VDD 0.283% + 1.373% = 1.656%; VSS 0.262% + 1.234% = 1.496% (estimates) |
| outline | core 18,065.3 um2, cluster 173,799 um2 | 18,065 um2 and 173,799 um2 |
| cells | core about 26,000; spine about 15,000; flat about 223,000 | core 19,396 synthesized, 23,985 placed; spine 15,454 and 29,778; flat 221,658 placed |
| scan | chains of at most 2,500 flops | 24 core chains of 1,971, spine 1,989, 1,989, 1,988 and 67 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | core 99.4% / 99.4%, 30 and 20; cluster 100% / 99.7%, 29 and 20 |
| power (estimate) | -- | core 53.96 mW, tile 436.5 mW |

Run R is the release run of `runs/011_release_1_1.rst`: `make signoff` on a
clean checkout of commit 7dee1a1, giving `SIGNOFF PASS core: 29 passed` and
`SIGNOFF PASS cluster: 30 passed`, with flat timing, the targets check and
the other own checks on the same layouts (`doc/timing_summary.rst`).

## What changed since release 1.0

* The core port budgets are met on every pin. The four outputs of core 6
  that were outside in 1.0 are captured by spine registers of column 2,
  whose tree runs 16.5 ps after the balance target, and the wire to them is
  0.2 ps. The cluster's flow now pads every core output whose outside hold
  share is under 10 ps, after the clock balance, and routes only those nets
  again (72 pads; `runs/010_port_budgets.rst`).
* Flat timing reads an output's hold share at the core's pin, fails on any
  pin outside its budget (seen to fail on the 1.0 layouts and by
  `make flat-budget-fault`) and reports the smallest margin.
* The cluster's skew has one definition in the specification, which flat
  timing, the targets check and the tree's reports share (the tree's final
  report gave 44.8 ps in 1.0 and gives 33.7 ps now); the SRAMs' clock pins
  are reported beside it.
* The abort sweep covers all eight slots.
* The delivered GDS views hold only the kit's layers, the delivered Liberty
  views give the outline's area, and the views check judges both.
* Sign-off's release bars were run on both levels (`make release-bars`).
* The review table and the integration notes say what was done, not who
  did it.

## What is closed and open

Closed:

* the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table with every finding and its covering run
  (`doc/design_review.rst`), the integration notes (`doc/integration.rst`)
  and the timing summary of the neighbour paths (`doc/timing_summary.rst`);
* the Python reference model, the full RTL at four lanes, the self-checking
  testbench (eleven runs) and the core's own bench at two and three lanes;
* constraints by level and mode, the flow of both levels to GDS with the
  scripted H-tree (`make htree` rebuilds it and writes its report), the
  clock balance and port budget pad stages on the detailed routes, the
  hand-off views (`make views`) and their cross-check (`make views-check`);
* both levels at SIGNOFF PASS in one run, the cluster's static IR drop
  among them, and the project's own checks: scan shift through all 28
  chains followed by a functional reset and a specified transfer at both
  levels, the four-state reset check, the queue latency at every core's
  ports, the floorplan and scan checks of both levels, flat timing across
  both levels with the port budgets of all eight placements, the targets
  that sign-off does not measure, and the views cross-check, each with its
  fault case where it has one;
* the three exit criteria, on the release run: every level signed off
  against the targets with both latencies measured (the pass-through by the
  testbench, the queue latency at the cores' ports by `make queue-latency`);
  the H-tree script rebuilt the tree on the clean checkout and reported its
  taps, insertion delay and skew; hold is met at SS and FF on every
  core-to-core and spine-to-core path, with hold buffers and pads under 8%
  of cell area at both levels.

Open: nothing is on the pending list (`signoff/pending` is gone).

Known weaknesses:

* one mutant survives the testbench at the cluster level, the relay's credit
  reset. A formal proof added after the release run (`make reset-proof`,
  `tests/formal/README.rst`) shows that the mutant equals the design at
  every spine output and register under any reset of the specified 16-cycle
  minimum from any state that the reset pin can reach; three facts about
  that start state are argued, not proved. From an arbitrary power-up state
  with `rst_n` alone it shows on `apb_rdata` (`make reset-proof-power-up`
  fails), so the mutant stays a listed survivor;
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
  routing moves it (a trial that padded before routing pushed the insertion
  delay past its limit), which is why the pads come after routing;
* spine columns 1 and 2 are clocked 9 to 16 ps after the balance target,
  since the balance stage can only slow a column; the pads absorb it for
  the port budgets;
* the pad stage takes a core's mean register arrival from its tap and the
  core's clock table, not from its registers; flat timing, which reads them,
  agreed within 0.3 ps;
* the sign-off GDS of both levels still carries the DEF's placement
  blockages on layer 31/0, which the delivered views leave out;
* flat timing credits the short wire inside a core (0.2 to 0.3 ps) to the
  outside, because the timer places a hierarchical pin at its driver.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench, mutant and coverage checks at both
levels, the reference model's tests, the 2- and 3-lane core bench, the
four-state reset check, the queue latency check, the core's flow through
placement with its constraint, macro and supply checks, the equivalence of
the placed core to the RTL, sign-off's early run on both levels, and the
floorplan and scan check of the placed core (17 minutes on this machine).
`make` rebuilds every result from the committed files: both levels to GDS and
the hand-off views in `build/views`. `make signoff` does that, then runs the
sign-off command on the core and on the cluster and the project's own checks.
`make htree` rebuilds the H-tree and writes its report of tap arrivals,
insertion delay and skew. After a recording run (`SIGNOFF_FLAGS=--record`),
`make -j2 release-bars` runs sign-off's release bars on both levels. `make timing-summary` and `make pictures`
regenerate `doc/timing_summary.rst` and the pictures from the layouts.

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
| `tests/` | project-written inputs (`cases/`), the four-state, 2-lane, queue latency, scan, floorplan and view checks and their fault cases |
| `constraints/` | SDC by level and mode, and the layout constraints |
| `flow/` | floorplan, grid, scan, clock-tree, H-tree and view scripts of both levels |
| `scripts/` | flat timing, target checks, floorplan check, scan shift, views and pictures |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations and the locked limits (and the pending list, when something is open) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
| `designs/` | the design descriptions that sign-off reads |
