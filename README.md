# Albany-MTI tensor-op interleaver cluster

The cluster is one tile of a wafer-scale training processor, in ASAP7 at
937.5 MHz. Fabric words enter on the west edge, are steered by a 5-bit tag to
one of eight compute cores or passed straight through, and leave on the east
edge with the cores' results. Each core runs up to eight tensor operations out
of eight 256x64 SRAM banks with four BF16 multiply-add lanes and an FP32-range
sum. The core is hardened once and placed eight times, in two rows on a
fabric spine, under a scripted clock H-tree on M6 and M7.

![Routed cluster: two rows of four cores with their SRAM rows, the spine and the clock trunk](doc/layout.png)

Status: **release 1.2** at commit 3572b17. One `make signoff` on a clean
checkout of that commit, with an empty build folder, rebuilt both levels from
RTL to GDS and gave `SIGNOFF PASS` for the core and for the cluster, and every
check of the project's own passed, flat timing with its port budget check
and the bank activity check among them (`runs/014_release_1_2.rst`). The
design is signed off. Sign-off's release bars, run on the same build after
the recording run, gave `SIGNOFF PASS core: 30 passed` and
`SIGNOFF PASS cluster: 31 passed`.
Release 1.2 gates each SRAM bank's clock by its access: the core draws
34.92 mW on sign-off's workload (53.96 mW in release 1.1) and the tile
284.2 mW (436.5 mW). The RTL was frozen at commit e117d61 and changed after
the freeze only by the bank clock gates (commit 710d7aa), for the reason
that `runs/012_power_1_1.rst` records. The frozen outlines are the core's
190.08 x 95.04 um (18,065 um2) and the cluster's 784.998 x 221.4 um
(173,799 um2).

## Targets and results

Every figure comes from the release run R on commit 3572b17 (sign-off of the
core and of the cluster, and the project's own checks on the same layouts).
`runs/README.rst` lists every run and `runs/` holds a record of each that
decided something; `runs/014_release_1_2.rst` gives each margin beside
release 1.1's. Figures that rest on the typical-only `fakeram_256x64` model
(with a 10% derate on its arcs), power and drop among them, are estimates.

| target | limit | measured (run R) |
|---|---|---|
| power on sign-off's workload (estimate) | core at most 44 mW, tile at most 360 mW | core 34.92 mW, tile 284.2 mW (release 1.1: 53.96 and 436.5 mW) |
| clock, setup at SS, 5% OCV, 32 ps | 1.0667 ns, slack >= 0 | core +34.0 ps, cluster +56.1 ps; flat +28.9 ps |
| hold at SS and FF, 8 ps | slack >= 0 | core +6.3 ps, cluster +7.9 ps; flat +8.0 ps (FF) |
| every core-to-core and spine-to-core hold, both corners | slack >= 0 | worst +48.0 ps at FF (core 2 to spine) |
| core port budgets, all eight placements | each pin within its budget | all 2,388 timed pins in all four sessions; smallest margin +10.7 ps (`u_core6/res_chan`, SS), +12.2 ps at FF |
| fabric 430 ps, APB 5.0 ns port delays | specification's | met (sign-off's port checks) |
| throughput | 1000 per mille | 1000 (testbench workload) |
| west port to east port | at most 5 cycles | 5 (testbench) |
| west port to a core's queue | at most 4 cycles | 4 at every core and channel (`make queue-latency`); 4 inferred by the testbench |
| core utilization | 54% | 54.0% |
| channels between cores | at most 10 um | 6.05 um |
| layers | core M1-M5, cluster M1-M7, M8/M9 power | held (floorplan checks, sign-off routing) |
| SLVT share | at most 28% a level | core 5.8%, cluster 0% |
| hold buffers and pads | under 8% of cell area | core 3.49%, cluster 3.54% (2,313 hold buffers and 5 budget pads) |
| insertion delay | at most 595 ps | 575.7 ps |
| skew across the cluster (late arrivals at SS, registers of both levels) | at most 100 ps | 37.9 ps (flat timing and the tree's final report); SRAM clock pins 544.1 to 557.3 ps, 37.9 ps with them |
| tap arrivals | within 20 ps | 7.6 ps |
| static IR drop per rail | 2.5% (core 0.7%, cluster 1.8%) | VDD 0.172% + 0.889% = 1.060%; VSS 0.221% + 0.798% = 1.019% (estimates) |
| outline | core 18,065.3 um2, cluster 173,799 um2 | 18,065 um2 and 173,799 um2 |
| cells | core about 26,000; spine about 15,000; flat about 223,000 | core 19,363 synthesized, 23,626 placed; spine 15,493 and 30,167; flat 219,175 placed |
| scan | chains of at most 2,500 flops | 24 core chains of 1,971, spine 1,989, 1,989, 1,988 and 67 |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | core 99.4% / 99.35%, 29 and 20; cluster 100% / 99.67%, 29 and 20 |

Run R is the release run of `runs/014_release_1_2.rst`: `make signoff` on a
clean checkout of commit 3572b17, giving `SIGNOFF PASS core: 29 passed` and
`SIGNOFF PASS cluster: 30 passed`, with flat timing, the targets check and
the other own checks on the same layouts (`doc/timing_summary.rst`).

## What changed since release 1.1

* Each SRAM bank's clock passes a clock gate that opens only in the cycle
  of the bank's access (`rtl/core/core_banks.sv`); the SRAMs' free-running
  clocks were 20.19 of the core's 53.96 mW while 93% of bank-cycles on the
  workload are idle (`runs/012_power_1_1.rst`). Each gate stands beside its
  SRAM and drives it through a clock buffer, hung on the core's register
  tree at the depth that clocks the SRAM nearest the registers' mean.
  Sign-off judges the power goals (44 mW core, 360 mW tile).
* `make bank-activity` counts every bank's clock edges and accesses on the
  power workload and fails on an edge outside an access once reset has
  ended; its fault case holds every gate open.
* The flow's GDS holds the kit's layers only (the GDS merge draws no
  placement blockages), so sign-off's GDS and the delivered one are the
  same file, which the views check requires.
* The H-tree trunk's non-default rule asks for double spacing only, which
  the router draws; its double width had never been drawn.
* The cluster's flow times every core port at its budget, which moved a
  far station register back to its core and sped up the scan ports' wires
  (19 pin results were over budget without it, `runs/013_bank_gates.rst`).
* The specification and the interface say what the gated banks do in scan
  shift and reset; the review table has a section for this release. The
  core's own bench resets the core between phases and reads every written
  word back (`make lanes`, added after the release run).

## What is closed and open

Closed:

* the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table with every finding and its covering run
  (`doc/design_review.rst`), the integration notes (`doc/integration.rst`)
  and the timing summary of the neighbour paths (`doc/timing_summary.rst`);
* the Python reference model, the full RTL at four lanes with the banks'
  clock gates, the self-checking testbench (eleven runs, now part of the
  specification's lock) and the core's own bench at two and three lanes;
* constraints by level and mode, the flow of both levels to GDS with the
  scripted H-tree (`make htree` rebuilds it and writes its report), the
  clock balance and port budget pad stages on the detailed routes, the
  hand-off views (`make views`) and their cross-check (`make views-check`);
* both levels at SIGNOFF PASS in one run, the cluster's static IR drop
  and the power goals among them, and the project's own checks: scan shift
  through all 28 chains followed by a functional reset and a specified
  transfer at both levels, the four-state reset check, the queue latency at
  every core's ports, the banks' clock activity on the power workload, the
  floorplan and scan checks of both levels, flat timing across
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
* the core's hold margin at FF fell from 10.0 to 6.3 ps (a scan input into a
  descriptor register), and flat hold at FF from 9.7 to 8.0 ps;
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
* spine columns 0, 1 and 2 are clocked 4 to 10 ps after the balance target,
  since the balance stage can only slow a column;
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
| `tests/` | project-written inputs (`cases/`), the four-state, 2-lane, queue latency, bank activity, scan, floorplan and view checks and their fault cases |
| `constraints/` | SDC by level and mode, and the layout constraints |
| `flow/` | floorplan, grid, scan, clock-tree, H-tree and view scripts of both levels |
| `scripts/` | flat timing, target checks, floorplan check, scan shift, views and pictures |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations and the locked limits (and the pending list, when something is open) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
| `designs/` | the design descriptions that sign-off reads |
