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

Release 1.9, commit 4876572, signs off base 1.8 of both speed grades
again. Base 1.8 is the run of the core and the cluster from RTL that mends
three defects of release 1.7 and carries register map revision 2 (record
*Release 1.8*):

* a flush of fabric queue 0 also emptied the core's cascade queue;
* an APB transfer met by `rst_n` could be served twice, or answered with
  the value from before the reset;
* after `presetn` the clk side could write an address that was never a
  transfer.

The flow's last hold repair and its hold comparison load both corners in
one session; each corner there is a mode of its own and counts the port
budgets from its own reference register, as sign-off does with one corner
a session (record *Release 1.9*).

Runs 56 (937.5 MHz) and 57 (1.0 GHz), each one `make signoff` on a clean
checkout, gave SIGNOFF PASS in all four configurations, and every own
check passed at both grades, `make hold-compare` among them (0.00 ps at
every compared pin and port of both levels), so both grades are signed
off. They built the same layouts as runs 54 and 55 (final DEF files equal
but for their header lines), so every other figure is release 1.8's.
The release bars passed on the same builds.

Open: at 1.0 GHz the core and tile at the picker's full rate, measured on
the delivered base at 44.5 and 360.5 mW against 44 and 360 mW (`make
peak-power`, run 58), which is no sign-off goal; at 937.5 MHz they hold at
43.6 and 353.1 mW.

The tree stages and the stock stages up to routing still count both
corners' port budgets from one register, on placement and global-route
estimates (*Integration notes*, *Known limitations*). Not run: the reset
proof from an arbitrary power-up state, and any check of two abutting
clusters. The *Integration notes*, *Known limitations*, say what the chip
top must do about each limitation. Revision 2's metal-only flow (`eco/`)
is outside the build; it runs at commit d2ef18a, whose `make signoff`
makes the revision on base 1.7.

| configuration | sign-off, runs 56 / 57 | release bar, same builds |
|---|---|---|
| `core`, `core_1g0` | SIGNOFF PASS, 29 passed in each | SIGNOFF PASS, 30 passed in each |
| `cluster`, `cluster_1g0` | SIGNOFF PASS, 30 passed in each | SIGNOFF PASS, 31 passed in each |

## Targets and results

Figures from run 56 (937.5 MHz) and run 57 (1.0 GHz), equal to those of
runs 54 and 55 but for the flow's hold against sign-off; flat timing reads
both levels on sign-off's extraction. Power and drop rest on the
typical-only SRAM model and are estimates. The full table, with release
1.7's figures, is in the *Integration notes*, *Targets and results*.

| target | limit | 937.5 MHz | 1.0 GHz |
|---|---|---|---|
| setup at SS, 5% OCV, 32 ps | 1.0667 / 1.000 ns, slack >= 0 | core +24.2, cluster +75.9, flat +23.3 ps | core +25.6, cluster +49.4, flat +25.5 ps |
| hold at SS and FF, 8 ps | slack >= 0 | core +7.5, cluster +2.4, flat +2.4 ps | core +7.6, cluster +3.9, flat +3.9 ps |
| core-to-core and core-spine hold | slack >= 0 | +41.4 ps at FF | +46.7 ps at FF |
| core port budgets, 8 placements | each pin within its budget | 2,388 pins, smallest margin +8.4 ps | 2,388 pins, +8.1 ps |
| insertion, skew, tap spread | 595, 100, 20 ps | 552.3, 46.7, 3.4 ps | 553.8, 41.8, 2.0 ps |
| tree step against the routed tree | 25 ps | within 10.2 ps | within 6.4 ps |
| flow's hold against sign-off | core 2, cluster 1 ps | core 0.00, cluster 0.00 ps | core 0.00, cluster 0.00 ps |
| Liberty views against sign-off | 2.0 ps at every port | within 1.15 ps | within 1.08 ps |
| static IR drop, both levels | 2.5% a rail | VDD 1.064%, VSS 0.979% | VDD 1.085%, VSS 0.995% |
| power, sign-off's workload | core 44, tile 360 mW | 35.13, 285.98 mW | 35.36, 288.14 mW |
| power, picker's full rate (run 58) | core 44, tile 360 mW | 43.6, 353.1 mW | **44.5**, **360.5** mW (open) |
| throughput; west to east; to a queue | 1000 per mille; 5; 4 cycles | 1000; 5; 4 | 1000; 5; 4 |
| coverage; mutants killed | 90%; 26 of 30, 14 of 20 | lines 99.40% core, 100% cluster, branches 99.35%, 99.67%; 29 of 30, 20 of 20 | the same |

The mutants that survive are a bank gate's enable, which `make
bank-activity` catches, and the relay's credit reset, which `make
reset-proof` proves equal to the design after every reset of the specified
length, though not from an arbitrary power-up state (RESET PROOF PASS on
base 1.8's RTL, record *Release 1.8*).

## Building and testing

    make ci          # the test command that .ci/run calls (about 25 min here)
    make             # both levels to GDS, hand-off views in build/views
    make signoff     # the same, sign-off and the own checks

`GRADE=1g0` on any target builds and checks the 1.0 GHz grade in
`build/1g0`. Other targets are `make -j2 release-bars` after a run with
`SIGNOFF_FLAGS=--record`, `make htree`, `make timing-summary`, `make
pictures`, `make reset-proof` and `make peak-power`.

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
| `eco/` | revision 2's metal-only flow on base 1.7, outside the build |
| `tools/` | everything that names the four tools |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
| `designs/` | the design descriptions that sign-off reads |
