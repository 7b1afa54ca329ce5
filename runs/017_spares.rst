Spare cells
===========

Run 36 built both grades from RTL to GDS with the spare stage of commit
bae874d, whose placement script differs from the one built only in its
opening comment, on top of release 1.3's flow (commit cc5dbc9).
The core without spares was built from cc5dbc9 beside it.

Cause and change
----------------

The base layers of base 1.4 are to be fixed, and the first metal revision
(``ERROR`` bit 11, ``ID`` 02) needs gates, ties, buffers and two flops that
the base does not have. The placement stage now creates spare cells from a
table for each level, ties their inputs low, and hangs each spare flop on
the clock and scan enable of the flop beside it before the chains are
stitched.

The first build cut the control areas into slices by height instead of from
west to east, so that the descriptor table's groups all stood within 7 um
of one another. With that fixed, the core's utilization fell from 54.86%
to 54.62% at 937.5 MHz and from 54.82% to 54.40% at 1.0 GHz, with the same
spares. The difference lies in the clock tree and repair, not in the
spares:

===============================  ===========  ===========  ===========
core at 937.5 MHz                no spares    first build  run 36
===============================  ===========  ===========  ===========
utilization                      54.45%       54.86%       54.62%
clock tree cells (um2)           366 (61.5)   574 (93.1)   n/r
repair buffers (um2)             1895 (154)   2160 (177)   n/r
hold buffers (um2)               2821 (219)   2664 (207)   2622 (205)
spares (um2)                     --           348 (32.5)   348 (32.5)
===============================  ===========  ===========  ===========

Repair resized one spine spare flop to ``SDFHx2`` (spare flops are left
free for the tree builder), so the floorplan check takes any ``SDFH`` drive
for a spare flop.

Results
-------

Own checks on run 36's layouts::

  FLOORPLAN CHECK PASS   (core placed and final, cluster; both grades)
  PASS  spare cells      356 spares, nand2 34, nor2 32, inv 54, ao21 34, oa21 24, ao22 24, buf 54, dff 26, tiehi 24, tielo 24, tie 26
  PASS  spare flop clocks  24 on clk, 2 on pclk, SE on scan_en
  Verdict: EQUIVALENT (exit 0)   (placed core, both grades)
  SCAN SHIFT PASS        (core and cluster, both grades)
  XCHECK PASS

Flat timing of the 937.5 MHz layouts: setup +22.4 ps at SS, hold +13.3 ps
at FF, insertion 574.0 ps, skew 38.5 ps, taps within 8.9 ps. The targets
check passes every target but the static IR drop, for which no sign-off
report with an ``ir`` check exists in this run (``FAIL``, not measured).

Sign-off on the 937.5 MHz layouts, ``--only logic``::

  SIGNOFF PARTIAL core (not signed off): 5 passed; not applicable: frozen
  SIGNOFF PARTIAL cluster (not signed off): 5 passed; not applicable: frozen

and ``--only placement``: ``PASS  placement`` at both levels (cell area
4,180.6 um2 in the core, 4,601.4 um2 in the cluster).

``tests/floorplan_faults.py`` passed 18 cases at the core and 24 at the
cluster, six of them spare faults.

Not run: sign-off's other checks (timing, routing, DRC, LVS, power and
the rest), any sign-off of the 1.0 GHz layouts, flat timing and the
targets check at 1.0 GHz, and the scan fault cases (``make scan-faults``).
The 1.0 GHz checks were run by their scripts' own command lines, not
through make, because make would have placed both grades again after the
comment change.
