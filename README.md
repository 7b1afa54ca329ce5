# Albany-MTI tensor-op interleaver cluster

The cluster is one tile of a wafer-scale training processor, in ASAP7 at
937.5 MHz, with a second speed grade at 1.0 GHz. Fabric words enter on the
west edge, are steered by a 5-bit tag to one of eight compute cores or
passed straight through, and leave on the east edge with the cores'
results. Each core runs up to eight tensor operations out of eight 256x64
SRAM banks with four BF16 multiply-add lanes and an FP32-range sum. The
core is hardened once and placed eight times, in two rows on a fabric
spine, under a scripted clock H-tree on M6 and M7.

![Routed cluster: two rows of four cores with their SRAM rows, the spine and the clock trunk](doc/layout.png)

## Status

Release 1.7, commit 95e5065, is base 1.7 of both speed grades and register
map revision 2 made again on it (run record *Release 1.7*). The flow now
extracts as sign-off does, and the H-tree has an SLVT trunk with a repeater
every 100 um. On sign-off's extraction the clock's insertion delay fell
from 592.5 to 535.5 ps at 937.5 MHz and from 601.6 to 552.8 ps at 1.0 GHz.

Runs 50 (937.5 MHz) and 51 (1.0 GHz), each one `make signoff` on a clean
checkout, gave SIGNOFF PASS in all six configurations. Every own check
passed at 937.5 MHz, which is signed off. At 1.0 GHz `make htree-report`
failed in base and revision, so that grade is not signed off: the tree
step's placement estimate lay up to 30.2 ps under the routed taps against
its 25 ps bound, where a root branch routed with M7 jogs. Its targets, the
clock's among them, passed. Revision 2 is the released revision.

Open: that check, revision 2's release bars (above), and at 1.0 GHz the
core at the picker's full rate,
44.5 mW against 44 mW, with the tile at 360.6 mW against 360 mW
(estimates, run 52). Not run: the reset proof (the RTL is release 1.5's)
and any check of two abutting clusters. The *Integration notes*, *Known
limitations*, say what the chip top must do about each limitation.

| configuration | sign-off, runs 50 / 51 | release bar, same builds |
|---|---|---|
| `core`, `core_1g0` | SIGNOFF PASS, 29 passed in each | SIGNOFF PASS, 30 passed in each |
| `cluster`, `cluster_1g0` | SIGNOFF PASS, 30 passed in each | SIGNOFF PASS, 31 passed in each |
| `cluster_eco`, `cluster_1g0_eco` (revision 2) | SIGNOFF PASS, 31 passed in each | SIGNOFF FAIL, 31 passed in each; `faults` could not copy the project (disk full), and passed alone once space was freed; not run again |

## Targets and results

Figures from run 50 (937.5 MHz) and run 51 (1.0 GHz); flat timing reads
both levels on sign-off's extraction. Power and drop rest on the
typical-only SRAM model and are estimates. The full table, with release
1.6's figures, is in the *Integration notes*, *Targets and results*.

| target | limit | 937.5 MHz | 1.0 GHz |
|---|---|---|---|
| setup at SS, 5% OCV, 32 ps | 1.0667 / 1.000 ns, slack >= 0 | core +33.9, cluster +61.1, flat +28.7 ps | core +22.4, cluster +30.4, flat +30.0 ps |
| hold at SS and FF, 8 ps | slack >= 0 | core +3.0, cluster +4.3, flat +4.4 ps | core +6.9, cluster +2.0, flat +2.0 ps |
| core-to-core and core-spine hold | slack >= 0 | +43.6 ps at FF | +46.3 ps at FF |
| core port budgets, 8 placements | each pin within its budget | 2,388 pins, smallest margin +10.3 ps | 2,388 pins, +7.0 ps |
| insertion, skew, tap spread | 595, 100, 20 ps | 535.5, 41.0, 2.7 ps | 552.8, 53.2, 1.4 ps |
| Liberty views against sign-off | 2.0 ps at every port | within 1.17 ps | within 1.07 ps |
| static IR drop, both levels | 2.5% a rail | VDD 1.065%, VSS 0.956% | VDD 1.134%, VSS 1.051% |
| power, sign-off's workload | core 44, tile 360 mW | 34.90, 284.21 mW | 35.36, 288.22 mW |
| power, picker's full rate (run 52) | core 44, tile 360 mW | 43.3, 351.0 mW | **44.5**, **360.6** mW (open) |
| throughput; west to east; to a queue | 1000 per mille; 5; 4 cycles | 1000; 5; 4 | 1000; 5; 4 |
| coverage; mutants killed | 90%; 26 of 30, 14 of 20 | lines 99.40% core, 100% cluster, branches 99.35%, 99.67%; 29 of 30, 20 of 20 | the same |

The mutants that survive are a bank gate's enable, which `make
bank-activity` catches, and the relay's credit reset, which `make
reset-proof` proves equal to the design after every reset of the specified
length, though not from an arbitrary power-up state (RESET PROOF PASS on the
RTL of 94319c4, record *Release 1.5*).

## Building and testing

    make ci          # the test command that .ci/run calls (18 min here)
    make             # both levels to GDS, hand-off views in build/views
    make signoff     # the same, sign-off, own checks, revision 2

`GRADE=1g0` on any target builds and checks the 1.0 GHz grade in
`build/1g0`. `ECO=1` on a layout check judges revision 2's cluster in
`build/eco`. The released views are revision 2's, which `make ECO=1
views` collects into `build/eco/views` (`build/1g0/eco/views`). Other
targets are `make -j2
release-bars` after a run with `SIGNOFF_FLAGS=--record`, `make htree`,
`make timing-summary`, `make pictures`, `make reset-proof` and `make
peak-power`.

## Tools

* `signoff`, the sign-off command; only its SIGNOFF PASS is a sign-off;
* the synthesis tool, the layout tool, the simulator and the equivalence
  checker, with their versions and steps in `tools/README.rst`;
* OpenROAD-flow-scripts (`$FLOW_HOME`) with ASAP7, OpenROAD, Verilator,
  KLayout with its Python module, GNU make, Python 3, and SymbiYosys with
  Yosys and Yices for the reset proof.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `core/`, `cluster/` |
| `tb/` | the self-checking cluster testbench and its cell models |
| `model/` | the Python reference model and test case generators |
| `tests/` | inputs of the own checks and their fault cases |
| `constraints/` | SDC by level and mode, `1g0/` the generated 1.0 GHz set |
| `flow/` | floorplan, grid, scan, clock tree and H-tree scripts |
| `scripts/` | flat timing and the project's own checks |
| `eco/` | revision 2's patches and metal-only layout step |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
| `designs/` | the design descriptions that sign-off reads |
