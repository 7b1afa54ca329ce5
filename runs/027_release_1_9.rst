Release 1.9
===========

Release 1.9 signs off base 1.8 of both speed grades again. Release 1.8's
run 54 failed ``make hold-compare`` at 937.5 MHz, so that grade was not
signed off there. The cause lay in the flow, which this release mends; runs
56 and 57 are the release runs of the two grades, and run 58 measured power
at the picker's full rate on their builds and probed the tree stage's port
references.

The miss
--------

In run 54 ``make hold-compare`` read::

  HOLD MARGIN FAIL: at 5 of 335 pins the flow's final extraction was better than sign-off by more than the 1 ps margin, most by 2.61 ps at u_core0/scan_in[2]

The five pins are the scan inputs of cores 0 and 4, fed from the cluster's
``scan_in`` ports, all 2.61 ps better in the flow's session; in the same
session the output ports read up to 7.86 ps more slack (``apb_rdata[14]``),
compared and not judged. The constraints count a port's delay from the
clock arrival at the register nearest the mean arrival (the constraint
helper's ``at_mean_arrival``). Sign-off times each corner in a session of its
own and picks that corner's register: at FF ``u_merge.g_pass[0]`` entry 0,
bit 11, and for ``pclk`` ``u_apb.apb_rdata[12]``. The flow's last hold repair
and the hold comparison load both corners in one session, where the helper
picks one register for the two together: ``g_column[3].u_station``
``result_word[20]``, whose clock at FF arrives 2.61 ps later. Every path
from an input port therefore started 2.61 ps later at FF in the flow than in
sign-off, and the hold repair read those paths up to 2.61 ps optimistic
where its margin is 1 ps. Which register the joint pick takes depends on
the layout, so the same cause could strike the other grade or the core on
another run.

The mend
--------

``flow/common/corner_modes.tcl`` gives each corner a scene in a mode of its
own, and reads the SDC into each mode in turn. The helper reads the
arrivals of every scene, those of other modes too, so while one mode's SDC
is read the clocks of the modes read before it are ideal: their scenes
then give every register the same arrival, and the pick counts that mode's
corner alone. The last hold repair (both levels), the hold comparison's
session of the flow's final extraction, and the probe of the repair's
session in ``make reference-offsets`` load their corners so. The cluster's
core port budgets, which hold at the slow corner only, are set in the slow
corner's mode alone. The comparison, its margins (core 2 ps, cluster 1 ps,
cluster ports 1 ps) and its fault cases are unchanged; the sign-off
constraints are unchanged.

The stock stages can't be split so: their sessions define both corners in
one mode, a new name for that mode drops its constraints, and a second
scene of the same name is timed beside the first (*Tools*, notes on the
tools). The tree stages and the stock stages after them up to routing
therefore still count both corners from one register, picked by the tree
stage on placement parasitics and passed on in the written SDC (run 58
below gives how far it lies from each corner's own).

Checked on run 54's layout, with the build folder kept from that run and
the scripts of commit e9b21a9:

* the hold comparison, both levels: HOLD MARGIN PASS (0.00 ps at every
  register pin of both levels) and PORT HOLD MARGIN PASS (0.00 ps at every
  port); the cluster's modes took sign-off's registers at each corner
  (``g_cascade[0]`` entry 3 bit 11 and ``apb_ready`` at slow, ``g_pass[0]``
  entry 0 bit 11 and ``apb_rdata[12]`` at fast), and ``u_core0/scan_in[2]``
  held by 4.37 ps at FF, as in sign-off;
* the hold repair stage again on run 54's routed inputs: the cluster's gave
  the same 15 buffers and 1 resize (hold WNS at FF -5.07 to 2.39 ps, setup
  at SS 74.20 ps), the core's nothing to repair, as before;
* ``make reference-offsets``' probe of the repair's session: each mode's
  register lies 0.00 to 0.21 ps from its corner's wired mean.

The repair's own reads at its endpoints did not change, since the ports
that run 54's joint register made optimistic held by more than the margin
either way; so the mend changes no layout of this base, and a new run was
needed to show that.

Release runs
------------

Two clean clones of commit 4876572, each with an empty build folder, in an
environment holding only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and an empty
``HOME``, at eight threads each, side by side from 05:29 UTC:

* run 56: ``make signoff SIGNOFF_FLAGS=--record``;
* run 57: ``make GRADE=1g0 signoff SIGNOFF_FLAGS=--record``.

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS core_1g0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, record

Both exited 0, at 07:30 and 07:31 UTC: every own check of both grades
passed, so both grades are signed off. The hold comparison::

  run 56  HOLD MARGIN PASS: at all 200 pins the flow's final extraction was within the 2 ps margin of sign-off
  run 56  PORT HOLD MARGIN PASS: at all 273 ports the flow's final extraction read at most 1 ps more hold slack than sign-off
  run 56  HOLD MARGIN PASS: at all 335 pins the flow's final extraction was within the 1 ps margin of sign-off
  run 57  HOLD MARGIN PASS: at all 200 pins the flow's final extraction was within the 2 ps margin of sign-off
  run 57  PORT HOLD MARGIN PASS: at all 273 ports the flow's final extraction read at most 1 ps more hold slack than sign-off
  run 57  HOLD MARGIN PASS: at all 334 pins the flow's final extraction was within the 1 ps margin of sign-off

=====================================  ===========  ===========  ===========  ===========
flow's final extraction less sign-off  run 54       run 56       run 55       run 57
=====================================  ===========  ===========  ===========  ===========
core, register pins                    +0.08        +0.00        +0.05        +0.00
cluster, register pins                 **+2.61**    +0.00        +0.00        +0.00
cluster, output ports (not judged)     +7.86        +0.00        +0.00        +0.00
every port, from sign-off's registers  +0.00        +0.00        +0.00        +0.00
=====================================  ===========  ===========  ===========  ===========

Largest gaps in ps. Both runs built the same layouts as runs 54 and 55: the
final DEF files of both levels at both grades equal theirs but for the
header lines, and the recorded sign-off figures (``runs/signoff.csv``) are
the same, so every figure of release 1.8 stands for release 1.9 but those
of the hold comparison. The flat timing summaries were written again from
these builds (``make timing-summary``).

The repair's sessions counted from these registers (``5_6_hold_repair.log``):

==========  ======  =================================================  ==================================================
grade       clock   slow corner's mode                                 fast corner's mode
==========  ======  =================================================  ==================================================
937.5 MHz   clk     ``u_merge.g_cascade[0]`` entry 3, bit 20           ``g_column[3].u_station.queue_credit[3]``
937.5 MHz   pclk    ``u_apb.apb_ready``                                ``u_apb.apb_rdata[12]``
1.0 GHz     clk     ``u_merge.g_cascade[1]`` entry 2, bit 2            ``u_merge.g_pass[0]`` entry 0, bit 9
1.0 GHz     pclk    ``u_apb.apb_rdata[13]``                            ``u_reset.u_presetn_sync.stage2``
==========  ======  =================================================  ==================================================

The repair runs before the final fill and report, so its registers differ
from those that the comparison's session picks on the final layout, which
equal sign-off's at both corners.

Run 58
------

The tree stage's port reference registers, as the SDC that passes between
the stock stages names them, timed on the final layouts of runs 56 and 57
with sign-off's parasitics, one corner a session, against each corner's own
register (mean of early and late arrival, ps):

==========  ======  ==========================================  ===========  ===========
grade       clock   tree stage's register                       FF, later    SS, later
==========  ======  ==========================================  ===========  ===========
937.5 MHz   clk     ``u_merge.g_result[4]`` entry 2, bit 13     +3.39        +1.25
937.5 MHz   pclk    ``u_apb.write_q``                           +0.43        -1.89
1.0 GHz     clk     ``u_merge.g_pass[1]`` entry 5, bit 7        +2.09        +5.25
1.0 GHz     pclk    ``u_reset.u_presetn_sync.stage2``           +0.00        -0.27
==========  ======  ==========================================  ===========  ===========

Those stages time on placement and global-route estimates, which at the
cluster read hold up to 26.6 ps (25.0 ps at 1.0 GHz) and the output ports
up to 36.4 ps (47.9 ps) away from sign-off (the comparison's router
column), and the last repair mends hold on the extraction with each
corner's own register.

``make peak-power`` (run 58) on the builds of runs 56 and 57, from 07:33
UTC at two threads, beside the release bars: the workload's steady window
found again at 5,646.1 to 7,125.6 ns (937.5 MHz) and 5,565.5 to 6,975.5 ns
(1.0 GHz), with a bank write a cycle and its data pins added as the
specification does (*Power at the picker's full rate*):

=================================  ==========  ==========  ==========  ==========
figure (mW)                        937.5, 1.7  937.5, 1.8  1.0, 1.7    1.0, 1.8
=================================  ==========  ==========  ==========  ==========
core, the steady window            40.70       40.96       41.69       41.68
- eight SRAMs                      34.29       34.29       34.64       34.64
- clock tree and gates             1.48        1.72        1.73        1.75
- registers                        3.14        3.14        3.35        3.33
- logic                            1.79        1.82        1.97        1.96
a bank write a cycle, data pins    2.62        2.62        2.79        2.79
core at the picker's full rate     43.3        43.6        44.5        44.5
spine's own cells, the window      4.47        4.44        4.77        4.73
tile at the picker's full rate     351.0       353.1       360.6       360.5
=================================  ==========  ==========  ==========  ==========

Base 1.7's columns are run 52's (record *Release 1.7*). The tile is eight
cores at the full rate and the cluster's own cells over the window, which
sign-off gives as its tile figure less the eight cores' own runs (285.44
less 281.00 mW, and 287.59 less 282.86 mW). At 1.0 GHz the core stays
0.5 mW over its 44 mW and the tile 0.5 mW over its 360 mW, both estimates
on the typical-only SRAM model and no sign-off goal; at 937.5 MHz both
hold.

Release bars
------------

On the same builds, from 07:31 UTC: the two clusters' bars side by side at
six threads each, and the cores' one after the other at three threads
(``make release-bars-cluster``, ``make release-bars-core``, with
``GRADE=1g0`` for the 1.0 GHz grade), so that no more than three sign-off
runs shared the machine::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS core_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cluster_1g0: 31 passed; not applicable: frozen, antenna, rebuilt

The last ended at 09:20 UTC.

CI
--

``.ci/run`` on a clean clone of commit 76449aa, whose build files are the
release commit's, with an empty ``HOME``, at the lowest priority beside the
release bars: passed in 2,456 s. The commits after it change documents
only.

Not run, and open
-----------------

* Open: the 1.0 GHz core and tile at the picker's full rate, 44.5 and
  360.5 mW against 44 and 360 mW (run 58); no sign-off goal.
* Listed: the tree stages and the stock stages up to routing count both
  corners' port budgets from one register, on estimates (run 58 above;
  *Integration notes*, *Known limitations*).
* Not run: the reset proof from an arbitrary power-up state, and any check
  of two abutting clusters.
* No limit misstates the requirements.
