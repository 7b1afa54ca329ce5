Runs
====

One row for each layout run that decided something. Slack is the worst of
the run at SS (setup) and at FF (hold), in ps; overflow is global route's
tracks over capacity; DRC is router violations; area is standard-cell area
without fill. A record (``NNN_*.rst``) gives the paths, the diagnosis and the
fix.

===  =======  =======  ================  =====  =====  =====  ========  ===  ========  ======
run  commit   level    stage reached     WNS    TNS    hold   overflow  DRC  area um2  record
===  =======  =======  ================  =====  =====  =====  ========  ===  ========  ======
1    7335f25  core     GDS, views        +29.4  0      +6.7   26        0    3,142     001
2    7335f25  core     sign-off, layout  +25.5  0      +6.8   n/r       0    4,040     002
3    17393dc  cluster  global route      +54.3  0      +10.0  101       --   n/r       003
4    527d24b  cluster  GDS, views        +67.7  0      +7.4   n/r       0    n/r       003
5    527d24b  both     flat timing       +51.5  0      +10.0  --        --   --        004
6    8412318  core     sign-off, all     +22.6  0      +10.7  90        0    4,098     005
7    faa7b1e  cluster  GDS, flat timing  -85.7  -2464  +5.4   n/r       0    n/r       005
8    17e3f2c  cluster  GDS, flat timing  +19.8  0      +8.1   n/r       0    n/r       005
9    e10dfa8  both     GDS, flat timing  +33.3  0      +10.2  n/r       0    4,088     004
10   83cd631  core     sign-off, PASS    +40.1  0      +10.0  n/r       0    4,110     --
11   83cd631  cluster  sign-off, FAIL    +34.3  0      +5.5   n/r       0    4,560     006
12   f695a81  cluster  drop trials       n/r    n/r    n/r    n/r       0    n/r       006
13   ec3884d  both     GDS, flat timing  +16.8  0      +9.3   n/r       0    4,586     007
14   d288f3a  both     sign-off          +20.3  0      +4.6   n/r       0    4,586     007
15   b891a6a  cluster  drop and tree     n/r    n/r    n/r    n/r       0    n/r       008
16   9132a93  both     GDS, flat timing  +25.6  0      +9.7   n/r       0    n/r       008
17   5d9612a  both     release sign-off  +23.6  0      +8.4   n/r       0    4,614     009
18   a05735f  cluster  pads before GR    n/r    n/r    n/r    n/r       0    n/r       010
19   0492443  both     pads after route  +25.6  0      +9.7   n/r       0    4,620     010
20   7dee1a1  both     release sign-off  +23.6  0      +8.4   n/r       0    4,620     011
21   7dee1a1  both     power, 1.1        n/r    n/r    n/r    n/r       --   n/r       012
22   a41b0a2  core     SRAM gate trials  +28.9  0      n/r    n/r       0    n/r       013
23   a41b0a2  core     sign-off, FAIL    +34.0  0      +6.3   n/r       0    4,076     013
24   a41b0a2  cluster  GDS               +57.2  0      n/r    n/r       0    n/r       013
25   90ccf8d  both     GDS, flat timing  +28.9  0      +4.7   n/r       0    n/r       013
26   f1bcf45  both     GDS, flat timing  +28.9  0      +8.0   n/r       0    4,624     013
27   3572b17  both     release sign-off  +34.0  0      +6.3   n/r       0    4,624     014
28   3572b17  both G   1.2 at 1.000 ns   -37.8  -9224  +6.3   --        --   --        015
29   232d641  both G   GDS, flat timing  +20.3  0      +6.6   n/r       0    n/r       015
30   3572b17  both     hold comparison   n/r    n/r    +6.3   --        --   --        015
31   94dcff1  both 2   GDS, flat timing  +16.1  0      -1.0   n/r       0    n/r       015
32   9e0077e  both 2   GDS, flat, core   +16.1  0      +7.9   n/r       0    4,151     015
33   9e0077e  both 2   peak power        --     --     --     --        --   --        016
34   358e9a8  both     release sign-off  +16.1  0      +10.6  n/r       0    4,656     016
35   358e9a8  both G   release sign-off  +32.9  0      +7.9   n/r       0    4,690     016
36   bae874d  both 2   GDS, spares       +13.9  0      n/r    n/r       n/r  4,601     017
37   79e8e10  both     hold stage tries  +26.1  0      +7.3   n/r       0    n/r       018
38   988e5eb  both 2   GDS and timing    +14.7  0      +3.4   n/r       0    n/r       018
39   c661436  both     release sign-off  +29.5  0      +7.9   n/r       0    4,595     019
40   a0e85a9  both G   release sign-off  +14.7  0      +3.4   n/r       0    4,670     019
41   e833681  both     ECO 1 sign-off    +29.5  0      +8.4   --        0    4,595     020
42   e833681  both G   ECO 1 sign-off    +14.7  0      +5.8   --        0    4,670     020
43   94319c4  both     release, base+2   +29.5  0      +7.9   n/r       0    4,595     023
44   94319c4  both G   release, base+2   +14.7  0      +3.4   n/r       0    4,670     023
45   43c66aa  both 2   probes of 43, 44  --     --     --     --        --   --        024
46   21fc962  both     release, base+2   +29.5  0      +7.9   n/r       0    4,595     024
47   21fc962  both G   release, base+2   +22.7  0      +3.4   n/r       0    4,670     024
48   21fc962  both 2   flow's views      --     --     --     --        --   --        024
49   b0db4b3  both 2   tree trials       +28.7  0      +2.0   n/r       0    4,625     025
50   95e5065  both     release, base+2   +28.7  0      +4.4   n/r       0    4,625     025
51   95e5065  both G   release, base+2   +30.0  0      +2.0   n/r       0    4,567     025
52   95e5065  both 2   peak power        --     --     --     --        --   --        025
53   207d6cb  both 2   new base, trial   n/r    0      n/r    n/r       0    n/r       026
54   16ef818  both     release, base     +23.3  0      +2.4   n/r       0    4,565     026
55   16ef818  both G   release, base     +25.5  0      +3.9   n/r       0    4,580     026
56   4876572  both     release, base     +23.3  0      +2.4   n/r       0    4,565     027
57   4876572  both G   release, base     +25.5  0      +3.9   n/r       0    4,580     027
58   4876572  both 2   peak power        --     --     --     --        --   --        027
===  =======  =======  ================  =====  =====  =====  ========  ===  ========  ======

"n/r" is a figure the run did not report; "--" does not apply. Run 2 is the
core's first sign-off run, with SS setup and FF hold from its report; run 5
and runs 7 to 9 give flat timing across both levels, with the cluster's
routed netlist and the core's read once for each copy. Runs 18 and 19 were
built from the working tree on top of the named commit, before the pad stage
was committed (run 19's files are those of commit 0492443). Run 21 measured
power alone on release 1.1's layouts. Runs 22 to 26 were built from the
working tree while the named commit was the latest; the files of each are
those of the next commit that changed the flow. Run 23's only failure is the
record check, which holds the power figure to release 1.1's.
In the level column, "G" marks a run of the 1.0 GHz grade and "2" one of
both grades, whose WNS and hold are the worse of the two. Run 28 timed
release 1.2's layouts at 1.000 ns; run 30 compared the flow's hold views
with sign-off's on release 1.2's layouts; run 31's hold figure is a port
budget's hold share at FF, the failure that the pad rounds mended; run 33
measured power over the workload's steady window on run 32's layouts, which
runs 34 and 35 rebuilt unchanged. Runs 34 and 35 are the two grades of
release 1.3's run; their area is the cluster's. Run 36 added spare cells
at both grades; its WNS is the flow's final estimate and its area the
cluster's at 937.5 MHz.
Run 37 tried the post-route hold stage on copies of release 1.3's routed
layouts and rebuilt the 937.5 MHz grade with it at margins of 5 and 8 ps
(WNS and hold from sign-off's timing of the core). Run 38 built both grades
with spares, the stage and the margins of 5 and 11 ps; its WNS is flat
timing's at the 1.0 GHz grade and its hold the 1.0 GHz core's at sign-off.
Runs 39 and 40 are the two grades of base 1.4's release run; their WNS is
flat timing's, their hold the worst of sign-off's levels and flat timing,
and their area the cluster's.
Runs 41 and 42 are revision 2 (ECO 1) on those builds, with flat timing's
WNS and hold.
Runs 43 and 44 are the two grades of release 1.5's run, each building base
1.4 and revision 2 in one ``make signoff``; their figures are the base's
as in runs 39 and 40, whose layouts they equal.
Run 45 probed the build folders of runs 43 and 44 with release 1.6's
scripts from the working tree on top of commit 43c66aa, before they were
committed as 6dc18d8 and 21fc962; it built no layout, and reran single
flow stages on copies of their stage inputs. Runs 46 and 47 are the two grades of release 1.6's
run, whose layouts equal runs 43 and 44's; their WNS is flat timing's with
the cluster on sign-off's extraction. Run 48 timed, on the builds of runs
46 and 47, the cluster views that the flow itself writes.
Run 49 built both grades five times from the working tree on top of
commit b0db4b3 while the tree, the extraction and the margins of release
1.7 were tried, and once more with the core's old hold margin, with
sign-off's slack, clock and parasitics checks on the third pair; its
figures are those of its fifth pair, whose files are commit 95e5065's. Runs 50 and 51 are the two grades of release 1.7's run;
their WNS and hold are flat timing's, their area the cluster's. Run 52
measured power at the picker's full rate on the builds of runs 50 and 51.
Run 53 built both grades of base 1.8 from the working tree, whose RTL, flow
and constraints were those of commit 207d6cb, and judged the tree step's
report by hand; its layouts are those of runs 54 and 55. Runs 54 and 55 are
the two grades of release 1.8's run; their WNS and hold are flat timing's,
their area the cluster's.
Runs 56 and 57 are the two grades of release 1.9's run, with the flow's
routed two-corner sessions in a mode a corner; they built the layouts of
runs 54 and 55 again, equal to them but for the DEF header lines, and their
figures are flat timing's and the cluster's as before. Run 58 measured power
at the picker's full rate on the builds of runs 56 and 57, and probed the
tree stage's port reference registers on those layouts.
