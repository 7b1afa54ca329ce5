Abort sweep at any clock period
===============================

The ``descriptors`` run of the testbench failed at the 1.0 GHz grade's
period (1.000 ns) in release 1.4, in the RTL run and both gate simulations
at both levels, which also stopped that grade's coverage and mutant runs.
Release 1.5 derives the sweep's one timing count from both clock periods.

Cause
-----

Each trial of the abort sweep restarts ``pclk`` 0.3 ns after a ``clk`` edge,
posts the abort 5 ns later and sends operation P so that its last word is
on the west port ``k`` cycles before the abort loads, for ``k`` from 3 to 21.
The bench placed P from a fixed count of 33 cycles between the restart and
the abort's load, which was measured at 1.0667 ns.
Most of that time is the APB transfer and the request's path in ``pclk``,
three periods of 10 ns, and only the last stages of the crossing count in
``clk`` cycles. At 1.000 ns the abort loads 35 cycles after the restart, so
every trial's abort came two cycles later than planned::

  BENCH ERROR descriptors cycle 11620: abort sweep, core 0 slot 0: aborts cover 5 to 23 cycles after P, 4 to 18 needed

Every abort gave the results that the bench expects for where it actually
landed; the range check alone failed.

Change
------

``abort_load()`` gives the count from both periods: the request to ``clk``
rises 0.3 + 3 x 10 ns after the reference edge, the first ``clk`` edge
after it sees the request, and the abort loads four ``clk`` edges after
that::

  load = floor(30.3 ns / period) + 1 + 4     33 at 1.0667 ns, 35 at 1.000 ns

The changed lines of ``tb/mti_tb.sv`` (commit d15eccc), beside the new
function and the pclk generator's half periods::

  -  localparam int ABORT_LOAD = 33;
  +  localparam int ABORT_CLK_EDGES = 4;  // request seen to abort loaded, in clk
  +    request_ns = 0.3 + 3 * PCLK_NS;
  +    return int'($floor(request_ns / period_ns)) + 1 + ABORT_CLK_EDGES;
  +    load = abort_load();
  -          send_descriptor_at(p, reference[trials] + ABORT_LOAD - k);
  +          send_descriptor_at(p, reference[trials] + load - k);

The sweep places P, Q and R from that count. The range check (4 to 18
needed), the rule for the expected number of results and every trial's
checks are unchanged, and so is every other run. ``+abort_load=N`` replaces
the derived count. The pclk generator takes its half periods from the same
``PCLK_NS``. At 1.0667 ns the count is 33, as before, so the 937.5 MHz
grade's runs are unchanged cycle for cycle.

Covered range
-------------

The sweep prints the cycle in which each abort loaded, found from the
trials that cut P short, beside the count it was placed for. Both agree at
both periods for every core and slot, on the RTL (the simulator, runs of
the ``descriptors`` test alone)::

  abort sweep, core 0 slot 0: abort loaded 33 cycles after the pclk restart (placed for 33), 3 to 21 cycles after P
  abort sweep, core 0 slot 0: abort loaded 35 cycles after the pclk restart (placed for 35), 3 to 21 cycles after P

=====  ===========  ===========  =================  =================
core   slots        mode         1.0667 ns          1.000 ns
=====  ===========  ===========  =================  =================
0      0 to 4       holders      33, 3 to 21        35, 3 to 21
3      5 to 7       results held 33, 3 to 21        35, 3 to 21
=====  ===========  ===========  =================  =================

Each entry is the load cycle and the range of cycles after P, the same for
every slot of the row. Sign-off's ``descriptors`` runs in release 1.5's runs
43 and 44 printed the same eight lines in each of the six configurations
(RTL, with revision 2's patch for the revisions).

The bad input: at 1.000 ns with ``+abort_load=33``, the old count, the run
fails its range check in every slot, as release 1.4's did::

  abort sweep, core 0 slot 0: abort loaded 35 cycles after the pclk restart (placed for 33), 5 to 23 cycles after P
  BENCH ERROR descriptors cycle 11620: abort sweep, core 0 slot 0: aborts cover 5 to 23 cycles after P, 4 to 18 needed

Sign-off at 1.000 ns
--------------------

Before the release run, sign-off's bench, coverage, mutant and gate
simulation checks ran on release 1.4's 1.0 GHz netlists with the changed
testbench (``--only bench,coverage,mutants,gatesim``). Every run passed at
both levels, on the RTL and on the synthesized and routed netlists, and
each check failed only on its pending row, which then went:

=======  =====================  ========================  ==================
level    coverage (lines, br.)  mutants (all, control)    survivor
=======  =====================  ========================  ==================
core     99.40%, 99.35%         29 of 30, 20 of 20        bank 7 gate enable
                                                          stuck at 1
cluster  100%, 99.67%           29 of 30, 20 of 20        relay credit reset
=======  =====================  ========================  ==================

The survivors are those of the 937.5 MHz grade, listed in the README, so no
mutant needed a better test at 1.000 ns.
The release run's figures are in *Release 1.5* (record 023).

Revision 2's testbench patch touched the lines next to the new
``PCLK_NS``, so its first hunk no longer applied without fuzz, which the
ECO's source step refuses. The patch was made again on the changed
testbench with the same changes.
