Power of release 1.1, and what gating the banks' clocks can remove
==================================================================

Run 21 measured the power that sign-off reports on the release 1.1 layouts
before any RTL change, and counted each SRAM bank's accesses on the same
workload. It is the reason for release 1.2's RTL change: each bank's clock
gated by its access.

How it was run
--------------

A clean clone of commit 7dee1a1 (release 1.1) with an empty build folder:
``make core cluster`` (eight threads), then sign-off's power check alone on
each level, ``signoff run -j 8 signoff/core.toml --only power`` and the same
for ``signoff/cluster.toml`` (2026-12-24, 01:25 to 01:40 UTC). The bank
counts come from ``make bank-activity`` (``tests/power/bank_activity.py``)
on the same commit's RTL: sign-off's power workload (``+test=workload`` of
the cluster testbench) with counters bound into every core and every SRAM
model; the counters drive nothing.

Sign-off's breakdown
--------------------

Both levels at sign-off's typical corner, over the workload's 8,122.4 ns
(7,615 cycles at 1.0667 ns), activity from the final netlist. The core's
figure is that of ``u_core0``, the bench's instance for the core. A power run
alone leaves the cores out of the cluster's figure (its ``macro_power_mw``
is 0); the release run adds each core's own figure, so the tile is the
cluster's figure plus eight cores.

========================  ===========  ============
figure (mW)               core         cluster
========================  ===========  ============
``power_mw``              53.956       4.837
``internal_power_mw``     23.438       3.141
``switching_power_mw``    1.460        1.672
``leakage_power_mw``      1.058        0.024
``clock_power_mw``        1.632        2.334
``sequential_power_mw``   2.448        2.168
``combinational_power_mw`` 0.597       0.336
``macro_power_mw``        49.278       0 (cores left out)
``workload_energy_nj``    438.25       39.29
tile                      --           4.837 + 8 x 53.956 = 436.49
========================  ===========  ============

The tile agrees with release 1.1's recorded 436.48 mW (run 20). The
internal, switching and leakage figures leave out the specification's
3.5 mW for each SRAM (28.0 mW a core), which ``macro_power_mw`` and
``power_mw`` include.

The SRAMs' share, from ``power/instances.tsv`` of the core
----------------------------------------------------------

=====================  =========================================
item                   mW
=====================  =========================================
eight ``fakeram_256x64`` internal    20.188 (2.5235 each)
their switching        0.059
their leakage          1.031 (0.129 each)
specified 3.5 mW each  28.000
SRAMs in all           49.278, 91.3% of the core's 53.956
the rest of the core   4.678: registers 2.448, clock tree 1.591,
                       logic 0.597, register clock gates 0.041
=====================  =========================================

An SRAM's internal power is its clock: the model's Liberty charges 1.345 pJ
on each rising and each falling edge of ``clk``, with no condition on
``ce_in``, so 2.69 pJ a cycle x 7,619 cycles / 8,122.4 ns = 2.523 mW a bank
whether it is accessed or not. Its signal pins (0.013 pJ a transition) add
less than 0.001 mW.

Bank accesses on the workload
-----------------------------

Every core runs the same program, so all eight give the same counts (7,619
cycles, 125 of them with the core's reset register low). Core 0:

====  =====  ======  ===========
bank  reads  writes  idle cycles
====  =====  ======  ===========
0     1,024  16      6,579
1     1,024  16      6,579
2     4      4       7,611
3     1,024  16      6,579
4     1,024  16      6,579
5     4      4       7,611
6     4      4       7,611
7     0      0       7,619
all   4,112  72      56,768 of 60,952 bank-cycles (93.1%)
====  =====  ======  ===========

Expected figure after gating
----------------------------

With each bank's clock passing an edge only in the cycle of its access, a
bank takes 2.69 pJ for each access instead of each cycle. The counters saw
4,184 accesses a core and 7 edges a bank before the issue registers left
their unknown start state, 4,240 edges in all:

* SRAM clock power: 4,240 x 2.69 pJ / 8,122.4 ns = 1.40 mW, for 20.19 mW
  now; 18.79 mW removed a core.
* Added: eight clock gates whose clock runs every cycle and eight clock
  buffers behind them; the core's 105 register clock gates draw 0.041 mW in
  all, so about 0.01 mW.
* Core: 53.96 - 18.79 + 0.01 = 35.2 mW, against the goal of 44 mW.
* Tile: 4.84 + 8 x 35.2 = 286 mW, against the goal of 360 mW.

Other candidates
----------------

All the core's registers together draw 2.45 mW and its clock tree 1.59 mW,
7.5% of the 1.1 figure: stopping every register's clock whenever its value
holds would remove less than a quarter of what the bank gates do. The
largest group, the four lanes' pipeline registers (1.33 mW), holds the
core's worst setup paths. No other gating is taken in release 1.2; the
specification (Power) lists these shares.
