Release 1.8
===========

Release 1.8 is base 1.8 of both speed grades: a new run of the core and the
cluster from RTL that mends three defects found on release 1.7 at its
ports, with register map revision 2 now in the RTL. Run 53 is the trial
build of both grades, and runs 54 and 55 are the release runs.

A new run, not a second metal revision
--------------------------------------

The first repair changes the core, which is hardened once and placed eight
times, and the second removes a flop's reset and a synchronizer in the APB
slave. A metal revision would have needed core spares and a core revision
flow besides the spine's, and nothing is taped out, so we built both levels
again from the RTL, as a chip team does before tape-out. Revision 2's
patches went into the RTL, testbench and model as they stood (``ID``
4D544902, ``ERROR`` bit 11, the ``long_wait`` run). Its metal flow in
``eco/`` (patches, patch finder, layout step, configurations) stays in the
tree outside the build and CI, and runs at commit d2ef18a.

The three defects
-----------------

**A flush of fabric queue 0 also emptied the cascade queue.** The core's
flush decode compared the queue field with ``2'(q)`` over ``q`` = 0 to 4,
and ``2'(4)`` is 0, so a flush of fabric queue 0 also set ``flushing[4]``:
the cascade queue's unclaimed words were thrown away and their credits
returned. In the cluster, core 1's cascade words from core 0 were lost and
the east port carried wrong results for tag 9. The fabric arm now holds for
``q < 4`` only; the other loops over the five queues use ``2'(q)`` only for
``q < 4``.

**An APB transfer met by ``rst_n`` was served twice, or answered from
before the reset.** The ``clk`` reset cleared the acknowledge while the
request stayed up, so a served request was served again after the reset.
The ``pclk`` side completed on the acknowledge and on ``clk_active``, a
second synchronizer of ``root_rst_n`` that lags the reset by 2 to 3
``pclk`` cycles, longer than the 16-cycle minimum, so it could answer with
the first access's value (0x83) while the second access had written 0x39.
The acknowledge now has no ``clk`` reset and falls only with the request,
the ``pclk`` side completes on the acknowledge alone, and ``clk_active`` and
its synchronizer are gone, with the sign-off crossing entry that named
them. During a ``clk`` reset ``apb_ready`` can now rise for an access made
before it; the specification had said that it stays low, which the design
never met, and now says what it does.

**After ``presetn`` the ``clk`` side could write an address that was never a
transfer.** The holding register's clock gate was enabled by
``!request || !apb_rst_n``, so at the ``pclk`` edge at which ``presetn``
cleared the request the register also loaded what the reset bus master had
left (``ROUTE1[9]``, 0x5A), while the ``clk`` side, leaving its own reset,
still saw the request for two cycles. The gate now opens on ``!request``
alone; the register has no reset.

The testbench has a check for each (commit 69264a0), written from the
specification by another author than the RTL's. With the bench of this
release on release 1.7's RTL:

==================  =========================================================================
run                 release 1.7's RTL
==================  =========================================================================
``cascade``         BENCH FAIL, 19 errors: words for tag 9 wrong, 24 expected words missing
``reset_sweep``     BENCH FAIL, 8 errors: ``rst_n`` 17 and 18 cycles into the access phase
                    returned 0x83 and left 0x39; ``ROUTE1[9]`` read 0x5A in 6 of 40
                    ``presetn`` trials (``rst_n`` released 34.5 to 36.5 ns after it)
==================  =========================================================================

On the repaired RTL every run of the bench list ends BENCH PASS. The reset
proof of the relay credit mutant, whose model takes the ``clk`` registers
that the ``pclk`` half reads, was run again on the new RTL::

  RESET PROOF PASS: relay_credit_reset.patch, task proof
  RESET PROOF FAULT SEEN: relay_credit_hold.patch

The four-state reset check passes: the acknowledge, now without a reset,
settles from the request, which ``presetn`` clears.

The tree step's report
----------------------

Run 53 built both grades from the repaired RTL (``make all``, then the
flow's reports). Judged on its reports, ``make htree-report`` failed at both
grades: the tree step's report, timed on placement parasitics, lay up to 35.4 ps
(937.5 MHz) and 32.3 ps (1.0 GHz) below the routed taps, against the 25 ps
bound. At 937.5 MHz the stage from ``clk_trunk_2`` to ``clk_trunk_3`` routed
45.6 ps against 35.7 ps placed, round the spine's own wiring, and the
balance stage then slowed the west column buffers to LVT to even the taps
(tap spread 13.0 ps placed, 3.4 ps routed). Release 1.7 failed at 1.0 GHz for
the same kind of detour. The tree step already timed its taps on global
routes for its tap balance, and found 325.7 to 337.5 ps there against
328.9 to 332.3 ps routed. It now writes its report from a global route of
the finished tree (commit 337a053), with the same clock wire figures:

=====================  ==============  ==============  ==============  ==============
figure, ps             run 53, placed  run 54, GR      run 53 1.0 GHz  run 55, GR
=====================  ==============  ==============  ==============  ==============
insertion delay        +22.4           +2.7            +25.7           -6.4
worst tap              +35.4           +10.2           +32.3           -6.4
check                  FAIL            PASS            FAIL            PASS
=====================  ==============  ==============  ==============  ==============

Each figure is the routed report's less the estimate's, placed or on global
routes (GR). Run 53's final DEF files equal those of runs 54 and 55 at both
levels and grades but for their header lines, so the report's global route
does not change the design.

Release runs
------------

Two clean clones of commit 16ef818, each with an empty build folder, in an
environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and an empty
``HOME``, at eight threads each, side by side from 23:56 UTC:

* run 54: ``make signoff SIGNOFF_FLAGS=--record``;
* run 55: ``make GRADE=1g0 signoff SIGNOFF_FLAGS=--record``.

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS core_1g0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, record

Run 55 exited 0 at 02:05 UTC: every own check of the 1.0 GHz grade passed,
``htree-report`` and its fault case among them, so the 1.0 GHz grade is
signed off. Run 54 exited 2 at 02:05 UTC on one own check,
``make hold-compare``::

  HOLD MARGIN PASS: at all 200 pins the flow's final extraction was within the 2 ps margin of sign-off
  PORT HOLD MARGIN PASS: at all 273 ports the flow's final extraction read at most 1 ps more hold slack than sign-off
  HOLD MARGIN FAIL: at 5 of 335 pins the flow's final extraction was better than sign-off by more than the 1 ps margin, most by 2.61 ps at u_core0/scan_in[2]

The five pins are the scan inputs of cores 0 and 4 (``u_core0/scan_in[0]``
to ``[2]``, ``u_core4/scan_in[0]`` and ``[1]``), fed from the cluster's
``scan_in`` ports through one input buffer, all 2.61 ps better in the
flow's session. That session times the flow's final extraction, which is
sign-off's but for its date line, with both corners loaded, as the hold
repair does. The same path timed both ways on run 54's build:

=====================================  ==========================  ==========================
                                       fast corner alone           both corners, at FF
=====================================  ==========================  ==========================
port reference register                ``u_merge.g_pass[0]``       ``g_column[3].u_station``
                                       entry 0, bit 11             ``result_word[20]``
its clock at FF                        304.43 ps                   307.04 ps
data at ``u_core0/scan_in[2]``         327.49 ps                   330.10 ps
=====================================  ==========================  ==========================

The constraints count input delays from the arrival at a reference
register nearest the mean, and the two-corner session takes one register
for both corners, whose FF arrival lies 2.61 ps after the one that the
fast corner alone gives. Every path from an input port therefore starts
2.61 ps later in the flow's session; the port tables, which both sides time
from sign-off's reference registers, agree to 0.00 ps. At 1.0 GHz the check
passed (0.00 ps); in release 1.7 the largest gap
was 0.58 ps. Sign-off holds the five pins by +4.37 to +8.32 ps, so no path
fails, but the flow's hold repair reads input paths up to 2.61 ps
optimistic where its margin is 1 ps. The check stays as it is and is listed
in ``signoff/pending``; the 937.5 MHz grade is not signed off in this
release. The mend, a reference register for each corner in the flow's
sessions, needs a new run. Every other own check of run 54 passed.

Release bars on the same builds, from 02:06 UTC, both levels of each grade
side by side (``make -j2 release-bars``)::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS core_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 937.5 MHz cluster's bar was killed by the kernel for want of memory
five minutes in, with four sign-off runs on the machine, and was started
again at 02:51 UTC beside the 1.0 GHz cluster's bar. Both ended::

  SIGNOFF PASS cluster_1g0: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt

Targets against release 1.7 (flat timing, ``make targets`` and sign-off):

=================================  =============  =============  =============  =============
figure                             run 50         run 54         run 51         run 55
=================================  =============  =============  =============  =============
insertion delay at SS              535.5          552.3          552.8          553.8
skew                               41.0           46.7           53.2           41.8
tap spread                         2.7            3.4            1.4            2.0
flat setup at SS                   +28.7          +23.3          +30.0          +25.5
flat hold at FF                    +4.4           +2.4           +2.0           +3.9
core-to-core and spine hold, FF    +43.6          +41.4          +46.3          +46.7
smallest core port budget margin   +10.3          +8.4           +7.0           +8.1
core setup, sign-off               +33.9          +24.2          +22.4          +25.6
cluster setup, sign-off            +61.1          +75.9          +30.4          +49.4
hold buffers, core / cluster       3.31 / 1.33    2.58 / 2.07    2.92 / 2.24    2.37 / 1.59
IR drop VDD / VSS, both levels     1.065 / 0.956  1.064 / 0.979  1.134 / 1.051  1.085 / 0.995
power on the workload, tile        284.21         285.98         288.22         288.14
Liberty views against sign-off     1.17           1.15           1.07           1.08
=================================  =============  =============  =============  =============

Times in ps, shares in per cent, power in mW. At 937.5 MHz the insertion
delay rose 16.8 ps with the new placement, within the 595 ps limit.

CI (``.ci/run`` on a clean clone, empty ``HOME``) passed on 16ef818 in
1,687 s beside the two release runs, and on 8a00308 in 1,949 s beside the
cluster bars.

Not run, and open
-----------------

* Open: ``make hold-compare`` at 937.5 MHz (above), so that grade is not
  signed off; the 1.0 GHz core and tile at the picker's full rate, last
  measured on base 1.7 (44.5 and 360.6 mW against 44 and 360 mW, run 52),
  not measured on base 1.8.
* Listed: the new checks' limits in the testbench's notes (a write that
  acts twice on one side of the reset shows only by its returned value; the
  ``presetn`` trials' phase is not pinned).
* Not run: ``make peak-power`` on base 1.8, the reset proof from an
  arbitrary power-up state, and any check of two abutting clusters.
* No limit misstates the requirements.
