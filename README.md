# Albany-MTI tensor-op interleaver cluster

The cluster is one tile of a wafer-scale training processor, in ASAP7 at
937.5 MHz. Fabric words enter on the west edge, are steered by a 5-bit tag to
one of eight compute cores or passed straight through, and leave on the east
edge with the cores' results. Each core runs up to eight tensor operations out
of eight 256x64 SRAM banks with four BF16 multiply-add lanes and an FP32-range
sum. The core is hardened once and placed eight times, in two rows on a
fabric spine, under a scripted clock H-tree on M6 and M7.

![Routed cluster: two rows of four cores on the spine](doc/layout.png)

Status: **not signed off.** Every level has been built from RTL to GDS, and
the sign-off runs are open on the items in `signoff/pending`. The RTL is
frozen at commit e117d61; the frozen outlines are the core's 190.08 x 95.04 um
(18,065 um2) and the cluster's 784.998 x 221.4 um (173,799 um2).

## Targets and results

Figures come from the runs named in the last column; `runs/README.rst` lists
every run and `runs/` holds a record of each that decided something.

| target | limit | measured | source |
|---|---|---|---|
| clock, setup at SS, 5% OCV, 32 ps | 1.0667 ns, slack >= 0 | core +40.1 ps, cluster +20.3 ps; flat +16.8 ps | sign-off runs A and B, flat run C |
| hold at SS and FF, 8 ps | slack >= 0 | core +10.0 ps, cluster +4.6 ps; flat +9.3 ps at FF | A, B, C |
| every core-to-core and spine-to-core hold, both corners | slack >= 0 | worst +47.7 ps (FF) | C, `doc/timing_summary.rst` |
| core port budgets, all eight placements | each pin within its share | 2,388 of 2,388 timed pins | C |
| fabric 430 ps, APB 5.0 ns port delays | specification's | met, sdc check | B |
| throughput | 1000 per mille | 1000 | bench, workload run (A, B) |
| west port to east port | at most 5 cycles | 5 | bench |
| west port to a core's queue | at most 4 cycles | 4 | bench |
| core utilization | 54% | 54.2% | A |
| channels between cores | at most 10 um | 6.05 um | floorplan check on the layout of A and B |
| layers | core M1-M5, cluster M1-M7, M8/M9 power | held | floorplan checks, sign-off routing |
| SLVT share | at most 28% a level | core 3.3%, cluster 0% | targets check on run C's layouts |
| hold buffers | under 8% of cell area | core 3.7%, cluster 3.2% | targets check |
| insertion delay | at most 595 ps | 553.4 ps | C |
| skew across the cluster | at most 100 ps | 41.4 ps | C |
| tap arrivals | within 20 ps | 5.0 ps | C |
| static IR drop per rail | 2.5% (core 0.7%, cluster 1.8%) | core 0.28%; cluster 2.27% VDD, 2.22% VSS: **missed** | A, B |
| cells | core about 26,000; spine about 15,000; flat about 223,000 | core 19,396 synthesized, 23,985 placed; spine 15,454 and 29,628; flat 221,508 placed | A, B |
| scan | chains of at most 2,500 flops | 24 core chains of 1,971, spine 1,989, 1,989, 1,988 and 67 | scan shift through all 28 chains |
| coverage, mutants | 90%; 26 of 30 and 14 of 20 | core 99.4% / 99.4%, 29 and 19; cluster 100% / 99.7%, 28 and 20 | A, B |

Runs: A and B are the whole sign-off runs of the core and of the cluster on
the layouts of commit d288f3a (core: SIGNOFF PASS, 28 checks; cluster: every check passed but the drop check, open, see `runs/007_final_signoff.rst`); C is flat timing of the same routed
layouts (commit f38acf3 built them; `doc/timing_summary.rst`); D is the drop
trials of `runs/006_cluster_ir_drop.rst`. SRAM figures rest on the typical-only `fakeram_256x64`
model with a 10% derate, and are estimates.

## What is closed and open

Closed:

* the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
  the review table with every finding and its covering run
  (`doc/design_review.rst`) and the integration notes;
* the Python reference model, the full RTL at four lanes, the self-checking
  testbench (eleven runs, 12.9 s) and the core's own bench at two and three
  lanes;
* constraints by level and mode, the flow of both levels to GDS with the
  scripted H-tree (`make htree` rebuilds it and writes its report), the
  hand-off views, flat timing of all eight placements and the timing summary
  of the neighbour paths (`doc/timing_summary.rst`);
* the core: SIGNOFF PASS on every check;
* the project's own checks: scan shift through all 28 chains, the four-state
  reset check, the floorplan and scan checks of both levels, flat timing and
  the targets that sign-off does not measure.

Open (`signoff/pending`):

* the cluster's static IR drop, 2.27% on VDD and 2.22% on VSS against its
  1.8% share, worst where each core's current enters its 0.12 um M5 pins.
  Three strap densities took it from 4.12% to 2.27%; 0.312 um core straps
  reached 1.19% on a trial layout but unbalanced the cluster's clock tree,
  which this session had no time to mend. With the core's 0.28% the rails
  reach 2.55% against 2.5%;
* so the cluster, and the design, are not signed off; every other check of
  the cluster passes, DRC, LVS, timing and mutants included.

Known weaknesses: four mutants survive the testbench (two abort races that a
bench cannot time from the APB side, `apb_rdata` between transfers, which
the interface leaves free, and the relay's credit reset); the scan shift
simulation is not followed by a reset; and the queue latency is measured
through the specified 12 cycles from issue to the east port, since the
bench may not look inside the core.

## Building and testing

The test command, which CI runs on a clean checkout through `.ci/run`, is

    make ci

It runs sign-off's lock, design, bench and mutant checks at both levels, the
reference model's tests, the 2- and 3-lane core bench, the four-state reset
check, the core's flow through placement with its constraint, macro and
supply checks, the equivalence of the placed core to the RTL, sign-off's
early run on both levels, and the floorplan and scan check of the placed core.
`make` rebuilds every result from the committed files: both levels to GDS and
the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in
`build/views`. `make signoff` does that, then runs the sign-off command on the
core and on the cluster and the project's own checks (scan shift through every
chain of both levels, the floorplan checks, flat timing across both levels and
the targets that sign-off does not measure). `make htree` rebuilds the
H-tree and writes its report of tap arrivals, insertion delay and skew.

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
| `tests/` | project-written inputs (`cases/`), the four-state, 2-lane, scan and floorplan checks and their fault cases |
| `constraints/` | SDC by level and mode, and the layout constraints |
| `flow/` | floorplan, grid, scan, clock-tree, H-tree and view scripts of both levels |
| `scripts/` | flat timing, target checks, floorplan check, scan shift, views and pictures |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
| `designs/` | the design descriptions that sign-off reads |
