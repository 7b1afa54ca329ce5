Hold repair after routing
=========================

Runs 37 and 38 moved the last hold repair of both levels from the router's
estimate after global routing to a stage after routing that reads the
flow's own extraction, and set the hold margins from the gap that stage
leaves against sign-off.

Cause
-----

Release 1.3 repaired hold last after global routing, on the router's
estimate of the wires. At the worst hold endpoints that estimate was up to
12.9 ps (core) and 17.1 ps (cluster) better than sign-off's extraction of
the routed layout, and 33.2 ps at the APB inputs of the 1.0 GHz cluster, so
the margins grew to 15 and 18 ps. They cost setup (flat timing at 937.5 MHz
went from +28.9 to +16.1 ps) and raised the hold buffers to 5.3% of cell
area, and the 1.0 GHz cluster still failed ``make hold-compare``.
The flow's own extraction of the final layout was within 2.3 ps (core) and
6.3 ps (cluster) of sign-off's at the same endpoints.

Change
------

``flow/common/hold_repair.tcl`` runs after routing (the core after fill, the
cluster after the port budget pads). It extracts the routed design, reads
the parasitics for the slow and the fast corner, repairs hold at FF under
the level's margin without taking setup below the worst slack it started
with, places only the new and resized cells with every other cell locked,
routes their nets again and extracts again, three rounds at most. It fails
on a routing violation or a hold miss. The router's default hold repair
also padded endpoints that already met the margin, so the stage asks it to
repair only the endpoints under the margin (1,055 buffers fell to 47 on
release 1.3's core at 15 ps).
``make hold-compare`` now judges the flow's final extraction, the layout of
the stage, against sign-off at every register and clock gate pin.

Run 37, the stage on copies of release 1.3's routed layouts at their own
margins::

  build, margin         pins under  cells added  hold FF before, after  time
  core 937.5, 15 ps     48          47           12.18, 16.61 ps        11 s
  cluster 937.5, 18 ps  43          47           12.44, 20.20 ps        19 s
  core 1.0, 15 ps       73          43           7.00, 6.95 ps          10 s
  cluster 1.0, 18 ps    94          94           14.67, 19.94 ps        22 s

Two 1.0 GHz core pins stayed under the margin, since padding them would have
cost setup on the worst setup path; hold stayed positive. The same build at
937.5 MHz rebuilt with margins of 5 and 8 ps held +7.3 ps (core) and +10.0 ps
(cluster) at sign-off, but the cluster's largest gap was 7.96 ps, 0.04 ps
inside 8 ps, at a station register's scan input.

Margins
-------

=======  ==========================================  =====  ======
level    largest gap, build by build                 drift  margin
=======  ==========================================  =====  ======
core     2.3 (1.2), 2.31 (34), 1.51 (35), 1.73 (37)  0.8    5 ps
cluster  6.3 (1.2), 5.70 (34), 6.31 (35), 7.96 (37)  2.3    11 ps
=======  ==========================================  =====  ======

Each margin is the largest gap plus the drift of the largest gap over the
builds, rounded up. Every stage that repairs hold uses it.

Run 38
------

Both grades with spare cells, the stage and the new margins (commit
988e5eb), each level's timing by sign-off (``--only timing``), flat timing
and the hold comparison:

==========================  ===========  ===========  ===========  ===========
figure                      core 937.5   core 1.0     cluster 937.5 cluster 1.0
==========================  ===========  ===========  ===========  ===========
cells added by the stage    0            0            16           11
setup at SS, sign-off       +36.3 ps     +10.1 ps     +61.8 ps     +22.9 ps
hold at FF, sign-off        +7.9 ps      +3.4 ps      +11.2 ps     +9.3 ps
hold buffers, share of area 2.85%        2.76%        3.68%        3.08%
largest gap, judged         1.57 ps      1.41 ps      5.84 ps      4.67 ps
==========================  ===========  ===========  ===========  ===========

Flat timing held setup by +29.5 ps (937.5 MHz) and +14.7 ps (1.0 GHz) at SS
and hold by +8.4 and +5.8 ps at FF. ``make hold-compare`` passed at both
levels of both grades. The 1.0 GHz core's setup fell from +37.1 ps in
release 1.3 to +10.1 ps; its worst path now starts at the ``cout_credit``
input, inside the port's budget, and ends at the cascade FIFO's credit
register, a path of the port's own placement rather than of hold padding.
Not run on run 38: the rest of sign-off, which the release run gives.
