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

Release 1.6, commit 21fc962. Runs 46 (937.5 MHz) and 47 (1.0 GHz), each
one `make signoff` on a clean checkout, rebuilt base 1.4 and its first metal
revision (register map revision 2) byte for byte as release 1.5 had and
gave SIGNOFF PASS in all six configurations (run record *Release 1.6*). The
cluster's Liberty and SPEF views now come from sign-off's extraction and
agree with sign-off within 1.46 ps at every port; the flow's own
extraction reads the cluster's clock 22 ps early at FF. Every own check
passed at 937.5 MHz, which is signed off. At 1.0 GHz one failed, in base
and revision: on sign-off's extraction the clock's insertion delay is
601.6 ps against 595 ps, so that grade is not signed off. Revision 2 is
the released revision at both grades.

Two items are open, both at 1.0 GHz: that insertion delay, and the core at
the picker's full rate, estimated at 44.3 mW against its 44 mW goal. The
rest is closed. Not run in release 1.6: `make peak-power`, the reset proof
(its RTL is release 1.5's) and any check of two abutting clusters. The
known limitations, with what the chip top must do about each, are in the
*Integration notes*, *Known limitations*.

| configuration | sign-off, runs 46 / 47 | release bar, same builds |
|---|---|---|
| `core`, `core_1g0` | SIGNOFF PASS, 29 passed in each | SIGNOFF PASS, 30 passed in each |
| `cluster`, `cluster_1g0` | SIGNOFF PASS, 30 passed in each | SIGNOFF PASS, 31 passed in each |
| `cluster_eco`, `cluster_1g0_eco` (revision 2) | SIGNOFF PASS, 31 passed in each | SIGNOFF PASS, 32 passed in each |

## Targets and results

Figures from run 46 (937.5 MHz) and run 47 (1.0 GHz); flat timing reads the
cluster on sign-off's extraction. Power and drop rest on the typical-only
SRAM model and are estimates. In these rows revision 2's figures differ
from the base's by 0.6 ps at most. The full table is in the *Integration
notes*, *Targets and results*.

| target | limit | 937.5 MHz | 1.0 GHz |
|---|---|---|---|
| setup at SS, 5% OCV, 32 ps | 1.0667 / 1.000 ns, slack >= 0 | core +36.3, cluster +61.8, flat +29.5 ps | core +10.1, cluster +22.9, flat +22.7 ps |
| hold at SS and FF, 8 ps | slack >= 0 | core +7.9, cluster +11.2, flat +8.4 ps | core +3.4, cluster +9.3, flat +5.8 ps |
| core-to-core and core-spine hold | slack >= 0 | +49.4 ps at FF | +44.1 ps at FF |
| core port budgets, 8 placements | each pin within its budget | 2,388 pins, smallest margin +10.4 ps | 2,388 pins, +13.6 ps |
| insertion, skew, tap spread | 595, 100, 20 ps | 592.5, 43.9, 7.1 ps | **601.6** (open), 51.6, 3.3 ps |
| Liberty views against sign-off | 2.0 ps at every port | within 1.24 ps | within 1.46 ps |
| static IR drop, both levels | 2.5% a rail | VDD 1.070%, VSS 0.952% | VDD 1.099%, VSS 0.968% |
| power, sign-off's workload | core 44, tile 360 mW | 35.00, 284.83 mW | 35.22, 287.01 mW |
| power, picker's full rate (record *Release 1.4, base*) | core 44, tile 360 mW | 43.5, 352.0 mW | **44.3** (open), 359.3 mW |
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
    make signoff     # the same, sign-off, hand-off views, own checks, revision 2

`GRADE=1g0` on any target builds and checks the 1.0 GHz grade in
`build/1g0`. `ECO=1` on a layout check judges revision 2's cluster in
`build/eco`. The released views are revision 2's, which `make ECO=1
handoff` writes after its sign-off into `build/eco/views`
(`build/1g0/eco/views`). Other targets are `make -j2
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
