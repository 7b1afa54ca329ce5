Cluster, first placement and H-tree
===================================

The cluster flow on the complete RTL and the routed core abstract (commit
17393dc), through synthesis, floorplan, placement, the H-tree and global
route.

The spine synthesized to 15,578 cells (6,033 registers) and the placed
cluster holds 29,893 cells of its own after repair. The outline is
784.998 x 221.400 um, with 6.048 um channels between cores and a 24.3 um
spine strip.

=====================  =============  =======  ==========
stage                  worst setup    TNS      worst hold
=====================  =============  =======  ==========
placed, ideal clocks   -0.53 ps       -1.05    not timed
after the tree         +61.2 ps       0        +10.0 ps
global route           +54.3 ps       0        not timed
=====================  =============  =======  ==========

Global route ended with 101 tracks over capacity on 100 gcell edges, none
of the die above 100%.

The H-tree met its own budget: port to root 172.5 ps, root to taps 108.1 ps,
the eight taps within 0.7 ps of each other, insertion delay 554.6 ps against
595. Skew across the cluster was 106.7 ps against 100 ps, and 106 ps of it
lies inside the core, whose timing view gives internal clock latencies from
167.6 to 273.6 ps. The next step is to balance the gated branches of the
core's own tree.

Placing the south row mirrored with ``place_macro`` left all 1,080
spine-facing pins of those cores off the routing tracks (DRT-0073); both rows
are now placed at positions that put the pins on tracks.
