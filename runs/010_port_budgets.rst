Core port budgets and the skew figure
=====================================

Release 1.0 left four outputs of ``u_core6`` outside their 0 ps minimum
output budget at SS in flat timing, and its check printed PASS over them.
These runs found the cause in the capturing side, changed the measure to the
core's pin, made the check fail on such a pin, and padded the spine's side
in the flow. They also gave the cluster's skew one definition.

Cause
-----

The worst of the four, ``res_data[2]``, from flat timing of the release 1.0
layouts (func, SS)::

  u_core6/u_result.u_res_fifo.out_data[2]$_DFFE_PP_/CLK       477.90
  u_core6/output287/Y (BUFx2_ASAP7_75t_R)                      614.83 v
  u_spine.g_column[2].u_station.result_word[40]$_DFF_P_/D     615.03 v
  capture: clk_column_2 -> clk_spine_2 -> 5 tree levels        547.36 ^ (late)
  clock reconvergence pessimism                                -42.12
  library hold time                                              7.31
  slack (MET)                                                   94.48

The capturing register belongs to spine column 2, whose registers' mean late
arrival was 547.5 ps against the balance target of 531.0 ps (column 1:
539.9 ps). The clock balance stage can only slow a column (its spine tap is
already LVT), so columns 1 and 2 stayed late, and their result registers
capture the outputs of cores 1, 2, 5 and 6. The wire from the core's output
buffer to the register is 0.2 ps, and no cell lies outside the core on that
path. The pending row's "u_core6 has the latest tap" was wrong: the taps
ran from 333.2 ps (``u_core4``) to 342.1 ps (``u_core1``), and core 6's
mean register arrival (512.1 ps) is below cores 1 and 5 (513.4 ps). Of the
2,388 timed pins, 76 had less than 10 ps of margin at SS, all result outputs
of cores 1, 2, 5 and 6; at FF the smallest margin was 10.5 ps.

Measure
-------

The old measure read an output's hold requirement at its loads outside the
core. It already saw a pad there, since the timer's requirement at a pad's
input carries the pad's delay; what it left out was the wire from the core's
pin to its first load. The new measure reads the requirement at the core's
pin, where the timer carries it back across the outside path, as the setup
side already did (its figures are unchanged). The timer places a
hierarchical pin at its net's driver, so the short wire inside the core is
credited to the outside too; the budgets table gives the share at the loads
and the wire beside it.

Pins outside their budget now fail the check. On the release 1.0 layouts it
failed as it must::

  * func_SS: port_pins_over 3 (see build/flat_r10/func_SS/budgets.tsv)
  * shift_SS: port_pins_over 3 (see build/flat_r10/shift_SS/budgets.tsv)
  The smallest margin to a budget is -0.3 ps, at ``u_core6/res_data[2]``

and ``make flat-budget-fault`` fails on a core SDC whose minimum output
delay is raised to 15 ps.

==============  ===============  ===============  ================
pin of core 6   1.0, at loads    1.0, at the pin  1.1, at the pin
==============  ===============  ===============  ================
res_data[0]     -0.3 ps          -0.1 ps          +24.9 ps
res_data[1]     -0.3 ps          -0.1 ps          +25.0 ps
res_data[2]     -0.5 ps          -0.3 ps          +25.3 ps
res_data[5]     -0.0 ps          +0.3 ps          +25.4 ps
==============  ===============  ===============  ================

Fix
---

A first trial padded before global routing, on the placement estimate
(``port_pads.tcl`` after the H-tree, 152 pads at a 10 ps margin). The
budgets came out right, but the spine's rerouted signals pushed the trunk off
M6: the root net went from 89 to 233 vias and ``clk_trunk_1_net`` from 70 to
112, the taps moved from 333 to 376-417 ps before the balance stage, and
the columns' target rose to 609.2 ps, past the 595 ps insertion limit. The
trial was dropped.

The stage now runs after the clock balance, on the routed and extracted
design, and routes only the touched nets again, so no other wire moves:
every core output whose outside hold share is under 10 ps at SS gets a
``BUFx2_ASAP7_75t_R`` before its spine loads (``5_5_port_pads.rpt``)::

  758 core outputs timed, 72 pads, on 144 nets
  smallest share after routing: 10.0 ps at u_core1/res_data[24]
  setup WNS 25.6 ps, hold WNS 29.5 ps

The pads are all on result outputs (66 ``res_data``, 6 ``res_tag``) of cores
1 (5), 2 (14), 5 (21) and 6 (32). The trunk's wires, the taps and the
columns are those of release 1.0. Flat timing of the padded layouts put
every timed pin inside its budget in all four sessions, with the smallest
margin +10.3 ps at SS (``u_core1/res_data[8]``) and +15.1 ps at FF; the
pads count with the hold buffers (cluster 2.62% to 2.73% of cell area).
Sign-off of the cluster on these layouts passed (31 checks), setup
+23.6 ps and hold +8.4 ps.

Skew
----

The tree's final report gave 44.8 ps, because it took the core's spread
from the Liberty view's early minimum and late maximum clock tree paths;
flat timing gave 33.7 ps over the late arrivals. The specification now
defines the skew as the spread of the late arrivals at SS over the
registers of both levels, SRAMs and clock gates left out. The core's views
carry a table of its own clock arrivals at its registers and SRAMs for a
range of slews (``mti_core_slow_clock.tsv``), which the tree's report now
adds to each tap:

==================================  ===========  ===========  ===========
figure                              H-tree       final        flat timing
==================================  ===========  ===========  ===========
skew across the cluster, before     48.3         44.8         33.7
skew across the cluster, after      41.6         33.7         33.7
SRAM clock pins, after              491.0-503.3  544.0-559.1  543.7-559.0
spread with the SRAMs, after        41.6         35.0         35.0
==================================  ===========  ===========  ===========

Not checked
-----------

* The pads stage estimates a core's mean register arrival from its tap and
  the core's table, not from the core's registers; flat timing, which reads
  them, agreed within 0.3 ps on the smallest share.
* The fast corner gets no pads of its own; flat timing at FF judges it.
