Release 1.2 at 1.000 ns, and the 1.0 GHz grade's first builds
===============================================================

Runs 28 to 31 opened the 1.0 GHz speed grade (specification, *Speed
grades*): the same RTL, outlines, floorplan and H-tree closed at a 1.000 ns
``clk``. Run 28 timed release 1.2's layouts at 1.000 ns before anything
changed, and its path classes gave the plan. Run 29 was the grade's first
build; run 30 compared the flow's hold repair with sign-off on release 1.2's
layouts, for the review's finding; run 31 rebuilt both grades with the hold
margins that followed.

Release 1.2 at 1.000 ns (run 28)
--------------------------------

A clean clone of commit 3572b17 (release 1.2) with the build of its release
run, and the 1.0 GHz constraints and sign-off configurations of commit
232d641 copied beside it (``constraints/1g0``, ``signoff/core_1g0.toml``,
``signoff/cluster_1g0.toml``); 2026-12-24, 05:21 to 05:31 UTC:

* sign-off's timing alone at each level,
  ``signoff run -j 4 signoff/core_1g0.toml --only timing --out build/signoff/r12_core_1g0``
  and the same for the cluster;
* the project's flat timing across both levels with the grade's
  constraints, ``scripts/flat_timing.sh --constraints constraints/1g0``
  (four sessions, one thread each), which writes the worst path of each
  class of the design (``path_classes.tsv``).

Sign-off's timing, at SS for setup and FF for hold:

=======  ==========================================================  ===========
level    setup                                                       hold
=======  ==========================================================  ===========
core     -30.2 ps, 55 of 12,531 endpoints, -451.3 ps in all;         +6.3 ps
         ``g_lane[2].u_lane.p5_sum_shift[4]`` to
         ``p5_work_sum[25]``
cluster  -10.6 ps, one endpoint:                                     +7.9 ps
         ``u_spine.g_channel[0].u_ingress.u_buffer.read_ptr[1]``
         to ``u_spine.u_admit.queue_count[35]``; and the eight
         cores' minimum period, 1.0379 ns in their views, 37.9 ps
         over the 1.000 ns clock
=======  ==========================================================  ===========

Every other timing check passed at both levels (electrical, corners,
exceptions, constrained, clocks, sdc).
Flat timing: setup -37.8 ps at SS (-9,224 ps in all), hold +8.0 ps at FF;
every one of the 2,388 timed core port pins of the eight placements lay
within the 1.000 ns budgets (490 ps for data inputs), the smallest margin
+10.7 ps at ``u_core6/res_chan`` (SS) and +12.2 ps at FF; insertion 575.7 ps,
skew 37.9 ps, taps within 7.6 ps.

The worst path of each class in flat timing, with the endpoints that miss
at 1.000 ns. "over 100" is a class whose every path has more than 100 ps of
slack; the APB class holds the crossing bounds of one ``clk`` period:

====================  =========  =======  =========================================================
class                 setup SS   missing  worst path
====================  =========  =======  =========================================================
lanes, accumulate     -37.8      232      ``u_core4/g_lane[2].u_lane.p5_sum_shift[4]`` to
                                          ``p5_work_sum[25]`` (P5 alignment and add)
lanes, other          -22.7      584      ``u_core4/g_lane[0].u_lane.p7_shift[5]`` to ``result[3]``
                                          (P7 normalisation)
spine steering        -22.2      17       ``u_spine.g_channel[0].u_ingress.u_buffer.read_ptr[1]`` to
                                          ``u_spine.u_admit.queue_count[35]``
spine merge           -4.5       3        ``u_spine.u_merge.g_result[1].u_fifo.read_ptr[2]`` to
                                          ``u_spine.u_merge.fout_data[61]``
spine, other          +11.5      0        ``g_channel[1].u_ingress.u_buffer.write_ptr[0]`` to
                                          ``u_spine.u_regs.drops[1]``
cluster ports         +26.8      0        ``u_spine.u_merge.fout_data[21]`` to ``fout0_data[21]``
register clock gates  +38.0      0        ``u_core2/g_lane[0].u_lane.result_slot[0]`` to a result
                                          FIFO entry's gate
APB crossing bounds   +45.4      0        ``u_spine.u_apb.addr_q[7]`` to ``hold_rdata[5]``
core, other           +59.9      0        descriptor fields to ``result_count``
picker                +63.6      0        ``u_core7/u_picker.iss_valid`` to ``u_queues.qcredit[4]``
core ports            +69.3      0        spine station to ``u_core7/u_picker.unclaimed[3]``
bank reads, writes    over 100   0
SRAM gate enables     over 100   0
pass-through          over 100   0
====================  =========  =======  =========================================================

Hold at FF: no class below +8.0 ps (the merge's scan path); every
core-to-core and spine-to-core path held.

What each needs. Every missing class misses by less than 40 ps in a
968 ps stage, and every one of them was mapped by synthesis for 1.0667 ns,
where the lanes' P5 path had 36.5 ps and the ingress path 56.1 ps to spare,
so synthesis had no reason to make them faster. The core port budgets
already hold at the 1.000 ns figures. The cores' minimum period is the
core's own worst path, so it follows the core's closure.

Plan, written before any change:

1. Synthesize both levels for 1.000 ns: the grade's SDC sets the period
   for synthesis as for layout. This is the cause for all four missing
   classes.
2. Port budgets at 1.000 ns (specification, *Core port budgets at 1.000
   ns*): data inputs give the outside 490 ps, 40 ps of the 66.7 ps, since
   the core's worst port path is a data input and the spine's data inputs
   arrived at 476 ps at most; credits and outputs keep 700 ps.
3. Flow settings unchanged at first: SLVT is open to synthesis and repair
   and the core used 5.8% of the 28% allowed; placement density and the
   tree stay. A setting changes only for a class that the first build
   misses.
4. No RTL change: no path report shows a stage that synthesis and the flow
   cannot close.

The grade's first build (run 29)
--------------------------------

``make GRADE=1g0 core cluster`` at commit 232d641 (eight threads, 05:23 to
05:35 UTC), then sign-off's timing alone at each level and ``make GRADE=1g0
flat-timing``:

==================  ============  ============  ==========================
figure              core          cluster       flat
==================  ============  ============  ==========================
flow, worst setup   +16.5         +68.9         --
sign-off setup SS   +17.7         +78.3         +20.3
sign-off hold FF    +10.5         +6.6          +7.4
==================  ============  ============  ==========================

Flat timing passed: the smallest port budget margin +11.9 ps
(``u_core1/res_tag[0]``), insertion 565.2 ps, skew 41.8 ps, taps within
4.2 ps, hold buffers 3.52% (core) and 2.73% (cluster) of cell area. The
classes that missed in run 28 now lead by +22.4 ps (lanes, accumulate),
+20.3 ps (lanes, other) and +68.9 ps (spine steering); the merge left the
100 ps window. The core's worst path in sign-off is the ``res_credit``
input, with three hold buffers between its port buffer and its register.
Synthesis for 1.000 ns alone closed the grade; plan items 3 and 4 were not
needed.

Hold: the flow against sign-off (run 30)
----------------------------------------

Release 1.2 held +6.3 ps in the core at FF in sign-off, while the flow
repairs hold to 10 ps beyond the 8 ps uncertainty. ``scripts/hold_compare.sh``
times each level's worst hold endpoints of sign-off's extraction (200 of
each path group) at FF with the fast corner alone, in three views, each in a
session of its own: sign-off's parasitics, the flow's extraction of the
final layout, and the router's estimate after global routing, the last
stage that repairs hold. On release 1.2's layouts (05:31 to 05:34 UTC):

=========================  ===================  ========================  =========================
level, endpoints           worst at sign-off    final extraction less     router's estimate less
                                                sign-off, mean / largest  sign-off, mean / largest
=========================  ===================  ========================  =========================
core, 200 register pins    +6.27 ps             +0.56 / +2.04 ps          +1.65 / +12.87 ps
cluster, 333 register and  +7.81 ps             +0.60 / +5.48 ps          +2.19 / +17.09 ps
clock gate pins
cluster, 35 output ports   +118.00 ps           +3.28 / +9.61 ps          +18.58 / +41.07 ps
=========================  ===================  ========================  =========================

The session reproduces sign-off's worst hold slack (+6.27 against +6.3 ps).
The flow's final extraction is close to sign-off's; the difference is the
router's estimate, which repair works on: at the core's worst endpoint,
``u_desc_table.g_fields[6].b_addr_q[0]``'s scan input, it read 19.14 ps
where the routed core has 6.27 ps. The margin of 10 ps did not cover it.
The core's margin is now 15 ps and the cluster's 18 ps, each above the
largest gap at its level's registers; the output ports hold with over
100 ps at sign-off.

Both grades on the new margins (runs 31 and 32)
-----------------------------------------------

Run 31: ``make core cluster`` and ``make GRADE=1g0 core cluster`` side by
side at commit 94dcff1 (eight threads each, 05:35 to 05:45 UTC), then the
project's layout checks on each. Every check passed at 1.0 GHz; at 937.5 MHz
flat timing failed on one pin: ``u_core1/res_data[9]`` held -1.0 ps of its
hold share at FF (+3.4 ps at SS). The pad stage had given it no pad, with
over 10 ps before the stage, and routing the other pads' nets had moved its
wires; the stage's report gave 2.2 ps after routing. The stage now pads in
rounds while an output stays under the margin (commits 5cf5154 and 9e0077e,
the second because a pad must be free to take another pad in front of it).

Run 32: both clusters rebuilt from global routing on those commits (05:49 to
05:56 UTC); the 937.5 MHz pad stage took three rounds (10, 12 and 2 pads)
and left the smallest share at 10.2 ps, the 1.0 GHz one a single pad. Then
sign-off of the cores (``signoff run -j 4``, 05:40 to 06:10 UTC) and flat
timing of both grades:

====================================  ===============  ===============
figure                                937.5 MHz        1.0 GHz
====================================  ===============  ===============
core sign-off                         SIGNOFF PASS,    29 passed; only
                                      30 passed        ``record``
                                                       failed: no row
                                                       for ``core_1g0``
                                                       until a recording
                                                       run
core setup SS / hold FF               +21.9 / +11.4    +37.1 / +7.9
core power on the workload            34.93 mW         35.32 mW
flat setup SS / hold FF               +16.1 / +12.2    +32.9 / +13.4
smallest port budget margin           +10.4            +14.4
insertion / skew / taps (SS)          559.7 / 37.1 /   578.3 / 50.8 /
                                      8.3              7.1
hold buffers and pads, core /         5.26% / 5.15%    4.51% / 4.47%
cluster
abutting clusters' clock window       150.1 ps         163.3 ps
====================================  ===============  ===============

The hold margins cost 937.5 MHz setup margin: flat setup fell from +28.9 to
+16.1 ps (its worst path is the lanes' P7 normalisation, in a core
placed and repaired around 1,000 more hold buffers) and the hold buffers rose from 3.5% to 5.3% of the
core's cell area; the core's hold at FF rose from +6.3 to +11.4 ps.
``make hold-compare`` on the new cores: the router's estimate at most
12.36 ps (937.5 MHz) and 12.84 ps (1.0 GHz) better than sign-off at the
200 worst register pins, within the 15 ps margin at both grades.
