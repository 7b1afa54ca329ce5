Release 1.6
===========

Runs 46 and 47 are the release runs of release 1.6: each speed grade's
base 1.4 and register map revision 2, built and judged in one ``make
signoff`` from a clean checkout of commit 21fc962. Release 1.6 changes no
RTL, constraint, limit, testbench or mask. It changes where the hand-off
views and flat timing take the cluster's parasitics from, the order in
which three flow sessions read their parasitics and SDC, and adds checks
of the views and of the ports (*Design review*, K1 to K3). Run 45 is the
probing of release 1.5's build folders (runs 43 and 44) with this release's
scripts before they were committed; run 48 timed, on the builds of runs 46
and 47, the cluster views that the flow itself writes, as release 1.5 had
handed them off.

How it was run
--------------

Two clean clones of commit 21fc962 beside the lock, each with an empty
build folder, in an environment holding only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and an empty ``HOME``, at eight threads each, side by side:

* run 46: ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, from 05:32 UTC;
* run 47: ``make GRADE=1g0 signoff SIGNOFF_FLAGS=--record THREADS=8``, from
  05:33 UTC.

Each run built both levels from RTL to GDS, ran sign-off on the core and
the cluster, wrote the cluster's timing views again from sign-off's
extraction (``make handoff``) and ran the grade's own checks, then made
revision 2 on the routed cluster of the same build and ran sign-off, the
hand-off step and the revision's own checks on it.

Verdicts::

  SIGNOFF PASS core: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, record
  SIGNOFF PASS core_1g0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS cluster_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, record
  SIGNOFF PASS cluster_1g0_eco: 31 passed; not applicable: antenna, rebuilt, record

Run 46 exited 0 at 07:24 UTC: every own check of the 937.5 MHz grade
passed on the build that sign-off judged, with none mended or run again:
the base's (four-state reset check, queue latency, bank activity and its
fault case; floorplan and scan checks of both levels, scan shift through
all 28 chains, flat timing and its budget fault case, the targets, the
views check (84 passed) and its fault case, the views' timing and its
fault case, the hold comparison and its fault cases, the reference
offsets) and the revision's (the same layout checks on its cluster, the
layout comparison and the timing of its new paths with their fault cases,
the core's views unchanged, ``eco-base-unchanged`` and its fault case, and
the four-state check of the patched RTL).

Run 47 exited 2 at 07:27 UTC. One own check failed, in base and
revision: ``make GRADE=1g0 targets``, on the clock's insertion delay
(601.6 ps in the base, 601.8 ps in revision 2, against 595 ps), which it
now reads from flat timing with the cluster on sign-off's extraction (K3
below). Every other own check of the grade passed, the views' timing and
the hold comparison with their fault cases among them. The failing check
stays as it is; the item is open.

The layouts are release 1.5's
-----------------------------

Every file of both levels' results folders and of revision 2's, at both
grades, was compared with release 1.5's (runs 43 and 44, whose sums were
kept), and every view with copies of release 1.5's four views folders:
with ``sha256sum``, and GDS files with ``scripts/gds_sum.py``, which blanks
the time stamps that a GDS stream records when it is written and hashes
the rest.

===========================  =================  ======================================
files                        937.5 MHz          1.0 GHz
===========================  =================  ======================================
core, results (52 files)     the same           the same
cluster, results (56)        the same           the same
revision 2, results (18)     the same           the same
GDS, blanked (6_final.gds)   core 277ca30a,     core 0d298157, cluster 772b190d,
                             cluster 5e07508a,  revision 49eb74c5
                             revision f2b1d635
===========================  =================  ======================================

"The same" is every file byte for byte (DEF, netlist, databases, SPEF,
the flow's Liberty views, clock tables, reports of the results folders),
but for the GDS files, whose time stamps alone differ; their blanked sums
(first eight digits above) equal release 1.5's. The final DEF and netlist
of each layout, release 1.5 and 1.6 alike (sha256, first 16 digits):

===================  ===================================  ===================================
layout               937.5 MHz, DEF / netlist             1.0 GHz, DEF / netlist
===================  ===================================  ===================================
core                 33b13088df31dd1e / 0eb29e631e089007  92a1a83227cced65 / b13f145ca02a734c
cluster, base        0dac03f2bc7ae387 / e4040bf32241d0ae  ba9408e2f945f33c / db119504935420c0
cluster, revision 2  776fc6fc276b1e55 / e8d06888f8915962  f86353fc946d07d9 / 33f40dc485987cd8
===================  ===================================  ===================================

The core's hand-off views are release 1.5's at both grades, in the base's
and the revision's views folders (sha256, first 16 digits; the GDS by its
blanked sum):

==========================  ================  ================
core view                   937.5 MHz         1.0 GHz
==========================  ================  ================
``mti_core.lef``            1e3712e79bec8bea  1e3712e79bec8bea
``mti_core.gds`` (blanked)  277ca30a6691b938  0d29815763a0533d
``mti_core.v``              bb25f5f0d08e1427  3aed315a615ae65c
``mti_core_slow.lib``       f253d38e81caf990  06709500f43fa150
``mti_core_typical.lib``    729a09d0a745443e  229bb27a89d26423
``mti_core_fast.lib``       be89042b519dad44  75f3e96a90e231b8
``mti_core_*.spef``         4087ea4a9580b4d7  858160d51383b253
``mti_core_func.sdc``       9c99fc75e7e948bd  0e5b29445a55745f
``mti_core_shift.sdc``      f607f807ff887cab  1d3991b54108ef2c
==========================  ================  ================

``scripts/gds_sum.py`` fails on a stream that ends inside a record or has
no end record, as it did on a truncated copy of the core's GDS.

The flow's own Liberty views of the cluster (``mti_cluster_*.lib`` in its
results), written now with the parasitics read before the SDC, are
release 1.5's byte for byte, and so are the core's: the order of those
sessions changes no view. Of the hand-off views only the cluster's Liberty
views, its SPEF and its two resolved SDC files changed:

===========================  ===================================  ===================================
file, revision 2 (released)  937.5 MHz, 1.5 / 1.6                 1.0 GHz, 1.5 / 1.6
===========================  ===================================  ===================================
``mti_cluster_slow.lib``     89268227e6f2578a / 0e486fb25dc416ab  9c0dde7ec3aeb297 / af0e3d63efa07d4c
``mti_cluster_typical.lib``  fb636596f9a0cc89 / 11422b20921eb206  8d73a858f7024db9 / 22dc34ef25475b3d
``mti_cluster_fast.lib``     a160ae16100c5b7f / 2f3afc69cc294bed  c30977d8e13f9f5d / 771ba67e3f323de8
``mti_cluster_*.spef``       ef283dbe787c8504 / dfbf8216eaa42a13  6e7499446f89e0aa / 9c1ab2cee2ff4cc0
``mti_cluster_func.sdc``     0510fd9fc82b5878 / e759227d4491e3a6  75ea91e0e7b579cb / 242125b76f86fb1c
``mti_cluster_shift.sdc``    870c62412644235e / e69b6abb77653114  1f08b610fef97e26 / 8c293b3df2750a2f
===========================  ===================================  ===================================

Sums are the first 16 digits of sha256. The base's cluster views
(``build/views``) changed the same files: at
937.5 MHz the Liberty views to b510fa762527f36f (slow), 20ff8e4bfe890ccb
(typical) and 607a747209e59724 (fast), the SPEF to 77d11ba0c6d05cdc and the
resolved SDC to e9cc1c556d02c230 and 3d8ef38a9d137cda; at 1.0 GHz to
c9d2d074fc2efc1a, 505bb53792e792a0, b8ed6108c15e4d8f, 496f3fc506decfe8,
a92a7f7e2252ac15 and 8c293b3df2750a2f. The cluster's LEF, GDS and
netlist views are release 1.5's. Each views folder's ``manifest.tsv``
gives every file's sum and source.

K1: the reference register of each flow session
------------------------------------------------

``make reference-offsets`` probes each flow session that reads the SDC on
the database it was given, at each of its corners: the register that the
constraint helper picks with the SDC read before any parasitics (release
1.5's order in every session), the one it picks with the parasitics read
first, and how far each lies, wired, from the wired mean clock arrival.
The same figures came from runs 46 and 47 as from run 45 on release 1.5's
layouts (ps; a session with two corners picks one register for both):

The ``clk`` registers picked at 937.5 MHz, with the SDC first and with the
wires first (``reference_offsets/*.tsv`` of run 46; clock pins left out;
the 1.0 GHz grade's picks are other registers of the same kinds)::

  core     hold repair      g_lane[1].u_lane.g_slot[0].slot_class[0]           u_queues.g_queue[2].g_entry[1].word[18]
  core     abstract, SS     g_lane[2].u_lane.g_slot[0].slot_class[0]           u_queues.g_queue[0].g_entry[4].word[31]
  core     abstract, TT     u_desc_table.desc_done[0]                          g_lane[3].u_lane.g_slot[3].slot_sum[28]
  core     abstract, FF     u_desc_table.g_fields[4].a_bank_q[0]               u_result.u_res_fifo.g_entry[4].word[34]
  cluster  clock balance    spare_dff_25                                       u_spine.u_merge.g_cascade[1].u_fifo.g_entry[2].value[30]
  cluster  port pads        u_spine.g_column[3].u_station.result_word[41]      u_spine.u_merge.g_result[1].u_fifo.g_entry[1].value[5]
  cluster  hold repair      spare_dff_3                                        u_spine.g_column[0].u_station.result_word[11]
  cluster  abstract, SS     u_spine.g_column[3].u_station.result_word[41]      u_spine.u_merge.g_result[1].u_fifo.g_entry[1].value[5]
  cluster  abstract, TT     u_spine.g_column[0].u_station.g_core[0].g_word[2].value[0]
                                                                               u_spine.g_column[1].u_station.queue_word[5]
  cluster  abstract, FF     u_spine.g_channel[1].u_ingress.u_buffer.g_entry[6].value[32]
                                                                               u_spine.g_column[2].u_station.g_core[0].g_word[2].value[8]

The ``clk`` reference register's wired arrival less the wired mean, with
the SDC read first (release 1.5's order) and with the wires read first:

=====================  ==========  ====================  ============  ====================  ============  ===========
session                corners     937.5 MHz, SDC first  wires first   1.0 GHz, SDC first    wires first   order now
=====================  ==========  ====================  ============  ====================  ============  ===========
core hold repair       SS, FF      -1.03, -0.59          +0.01, 0.00   -0.15, +0.61          -0.14, +0.12  SDC first
core abstract          SS, TT, FF  +3.18, +2.44, -0.67   0.00          -0.15, +0.57, -2.10   0.00          wires first
cluster clock balance  SS          -15.06                0.00          -13.14                +0.01         wires first
cluster port pads      SS          -9.62                 0.00          -8.74                 0.00          wires first
cluster hold repair    SS, FF      -7.55, -2.80          -0.02, +0.04  -8.75, -5.97          +1.00, -0.02  SDC first
cluster abstract       SS, TT, FF  -9.62, -8.23, +19.45  0.00          -8.75, +18.04, -0.32  0.00          wires first
=====================  ==========  ====================  ============  ====================  ============  ===========

A session with two corners picks one register for both, which is why the
hold repair's wired pick lies up to 1.00 ps from one corner's mean.
``pclk`` clocks 69 registers: its SDC-first picks lie -1.77 to +3.84 ps
from its mean at 937.5 MHz and +2.97 to +4.03 ps at 1.0 GHz, its
wires-first picks -0.44 to +0.50 ps and +2.52 to +3.30 ps, the nearest
register there being that far. Revision 2's abstract gave the same
figures within 0.08 ps (``make ECO=1 reference-offsets``).

Rerun on release 1.5's stage inputs in run 45 with the parasitics read
first, the clock balance and the port pads gave the same DEF at both
grades (the port pads' database differed in five bytes of its own, not in
the layout), and the abstract of both levels the same Liberty views; the
hold repair gave another result at the cluster at 937.5 MHz and at the core
at 1.0 GHz. The abstract, clock balance and port pad sessions now read the
parasitics first, and the release runs show their layouts and views
unchanged (above). The hold repair keeps release 1.5's order; its offsets
are listed in the integration notes' *Known limitations* as the first
change of the next base.

K2: the views' port timing against sign-off
-------------------------------------------

The cause. The flow extracts with the router's own extraction, sign-off
with OpenROAD's and the kit's rules, with the cut resistances that its
folder names (``parasitics/SS.tcl``: 17.2 ohm for V1 to V3, 11.8 for V4
and V5, 8.2 for V6 and V7, 6.3 for V8 and V9). Read side by side on the
same layout, the two give the wires almost the same resistance (H-tree
root net 6,098 and 6,162 ohm) but the long clock nets less coupling in the
flow's extraction (root net 56.7 against 61.6 fF in all, 21.1 against
27.4 fF of coupling; ``clknet_0_pclk`` 19.7 against 22.6 fF). The mean
clock arrival at the cluster's registers is 333.5 ps in the flow's
extraction and 355.7 ps in sign-off's at FF, 503.3 and 531.4 ps at SS
(runs 46 and 45 alike). Over all signal nets the flow's extraction reads
more capacitance (71.7 against 66.3 pF). At ``scan_out[27]``, release
1.5's largest output gap, both extractions pick the same ``pclk`` reference
register; the flow's puts its clock, and so the hold requirement, 8.5 ps
earlier, and the data at the port 3.2 ps later, although the launching
register's clock is 8.7 ps earlier too: the 15 buffers from that register
to the port are 11.9 ps slower on the flow's extraction, 11.66 ps of gap in
all (run 45). The core's clock differs by 0.2 ps between the two.

The views before. A Liberty view carries its extraction's clock in every
arc. Timed as one instance against the layout on sign-off's parasitics,
every outside delay counted from the mean clock arrival in both, the views
that the flow writes (run 48, on the layouts of runs 46 and 47) differ from
sign-off, view less sign-off, by:

=========  =======  ===================================  ===================================
corner     ports    937.5 MHz, base / revision           1.0 GHz, base / revision
=========  =======  ===================================  ===================================
FF, hold   outputs  -26.34 to +3.63 / -26.32 to +3.43    -27.39 to +3.88 / -27.44 to +3.84
FF, hold   inputs   +6.34 to +28.74 / -1.51 to +28.94    +4.76 to +28.36 / -2.81 to +28.41
SS, setup  outputs  -23.47 to +36.03 / -23.00 to +35.99  -18.43 to +35.84 / -18.35 to +35.91
SS, setup  inputs   -41.64 to -6.12 / -41.83 to +4.29    -45.17 to -3.23 / -45.27 to +4.10
=========  =======  ===================================  ===================================

Figures are in ps. A positive figure is a view that reads more slack than
sign-off: inputs'
hold, whose capturing registers the flow's extraction clocks early, and
outputs' setup, whose launching registers it clocks early. The resets'
setup is left out (below).

Counted from the SDC's reference registers, as sign-off counts, and each
extraction picking its own, the gap at the outputs' hold was up to
11.66 ps (``scan_out[27]``), 11.90 ps in revision 2 and 8.34 ps at 1.0 GHz
(release 1.5's ``make hold-compare``, 35 outputs); over every port it was
up to 13.31 ps at 937.5 MHz and 35.51 ps at revision 2's ``fin1_credit``,
where the flow's extraction picks another reference register, which shares
38.2 ps of reconvergence credit with the port's register against 18.0 ps
for sign-off's (run 45).

The fix. After each cluster sign-off, ``make handoff`` writes the cluster's
Liberty views again from sign-off's SS, TT and FF parasitics and hands off
sign-off's SPEF and the SDC resolved on it. The views after, from the same
check (``make views-timing``, runs 46 and 47):

=========  ===============================  ===============================
corner     937.5 MHz, base / revision       1.0 GHz, base / revision
=========  ===============================  ===============================
FF, hold   -0.42 to +0.00 / -0.42 to +0.01  -0.45 to +0.01 / -0.45 to +0.00
SS, setup  -1.24 to +0.01 / -1.22 to +0.01  -1.46 to +0.01 / -1.46 to +0.00
=========  ===============================  ===============================

``VIEWS TIMING PASS`` in all four configurations: 270 ports at SS and 272
at FF (271 and 273 in the revision, which reads ``apb_wdata[11]``), the
resets' setup listed (``rst_n``, ``presetn``: a ``set_max_delay
-ignore_clock_latency`` that no Liberty view carries) and 24 ports untimed
in every session (23 in the revision; ``scan_en`` and the unused APB
bits). The core's views,
which come from the flow's extraction and are not written again, passed
within their allowance (2.0 ps and the two extractions' difference at each
port): hold up to 4.12 ps better than sign-off (937.5 MHz,
``qcredit[6]``) and 4.68 ps (1.0 GHz, ``qin1_data[20]``), setup up to
1.71 ps better.

The allowance of 2.0 ps covers the Liberty model: views timed against the
extraction they were written from differed by at most 1.46 ps at any port
of either level. ``make views-timing-fault`` (the fast view's hold
constraint at ``fin0_data[3]`` 5 ps lower) failed at that port alone in
every configuration.

``make hold-compare`` now times every port on both extractions from
sign-off's reference registers and judges the cluster's port hold within
14 ps, the largest gap measured on release 1.5's layouts (13.88 ps,
revision 2, ``fin1_credit``, run 45) rounded up:

=========================  ====================================  ======================================================
cluster ports, hold at FF  937.5 MHz, base / revision            1.0 GHz, base / revision
=========================  ====================================  ======================================================
outputs, largest gap       +13.53 / +13.88 ps (``fin1_credit``)  +8.72 / +8.36 ps (``fin1_credit``)
inputs, largest gap        +7.34 / +7.01 ps (``fin0_data[16]``)  +11.23 / +11.42 ps (``fin0_data[19]``)
worst port at sign-off     +13.73 / +13.88 ps (``scan_in[0]``)   +26.51 / +26.32 ps (``apb_addr[10]``, ``scan_in[12]``)
=========================  ====================================  ======================================================

``PORT HOLD MARGIN PASS`` in all four. At the core's ports, compared and
not judged, the gap is at most 4.40 ps (937.5 MHz) and 5.54 ps (1.0 GHz).

Its fault case, one port 1 ps beyond the bound, failed at that port alone.

Flat timing on sign-off's extraction
------------------------------------

Flat timing, its budget fault case and the timing summaries now read the
cluster's parasitics from sign-off's extraction (the cores' stay the
flow's). The figures that changed, release 1.5 (runs 43 and 44, the flow's
extraction) against release 1.6:

===================================  =====================  =====================
figure                               937.5 MHz, 1.5 / 1.6   1.0 GHz, 1.5 / 1.6
===================================  =====================  =====================
setup at SS, flat (base)             +29.5 / +29.5 ps       +14.7 / +22.7 ps
hold at FF, flat (base)              +8.4 / +8.4 ps         +5.8 / +5.8 ps
insertion delay, SS                  566.9 / 592.5 ps       573.3 / 601.6 ps
insertion delay, SS, revision 2      567.2 / 593.1 ps       573.4 / 601.8 ps
skew, SS                             46.8 / 43.9 ps         48.2 / 51.6 ps
tap spread (``make targets``)        5.3 / 7.1 ps           4.9 / 3.3 ps
taps, SS                             333.6-338.9 /          347.2-352.1 /
                                     361.1-368.2 ps         371.0-374.3 ps
SRAM clock pins, SS                  534.4-545.5 /          528.5-569.6 /
                                     561.7-576.0 ps         552.2-591.8 ps
core-to-core and spine-to-core hold  +50.2 / +49.4 ps       +44.5 / +44.1 ps
smallest core port budget margin     +10.5 / +10.4 ps       +13.8 / +13.6 ps
same, revision 2                     +10.4 / +10.0 ps       +13.8 / +13.6 ps
abutting clusters' clock window      165.4 / 153.3 ps       86.7 / 72.1 ps
same, revision 2                     165.5 / 152.4 ps       86.7 / 72.1 ps
===================================  =====================  =====================

The window's binding pairs: at 937.5 MHz the words' setup at SS moved from
``fout1_data[5]`` to ``fout1_data[11]`` (-153.3 ps) and the words' hold at
FF stays ``fout0_data[17]`` (+180.6 ps); at 1.0 GHz they stay
``fout0_data[7]`` (-72.1 ps) and ``fout1_data[24]`` (+178.1 ps). The chip
top's bound on the ``clk`` arrivals of two abutting clusters is now
153.3 ps at 937.5 MHz (152.4 ps in revision 2) and 72.1 ps at 1.0 GHz. The
*Timing summary of the neighbour paths* of each grade was generated again
from the base's layouts of runs 46 and 47 (``make timing-summary``).

Found through it (K3): the 1.0 GHz grade's insertion delay, 601.6 ps, lies
over the specification's 595 ps, and ``make GRADE=1g0 targets`` fails in
base and revision. It is open. The 937.5 MHz grade's, 592.5 ps, is within.

Figures that did not change
---------------------------

With the same layouts sign-off gave the same figures: ``--record`` rewrote
no row of ``runs/signoff.csv`` (``git diff`` of it was empty in both clones). Setup and hold of each
level in sign-off, the hold buffers, the drops, power, SLVT, spares,
chains, the scan shift, the H-tree and clock balance reports (which are
the flow's extraction's), the register hold comparison (1.57 and 5.84 ps
at 937.5 MHz, 1.41 and 4.67 ps at 1.0 GHz) and every bench and mutant
figure equal release 1.5's.

Release bars
------------

After both runs, on the same build folders and with ``runs/signoff.csv``
as the runs recorded it (no row changed), each grade ran ``make -j2
THREADS=4 release-bars`` beside ``make ECO=1 THREADS=4
release-bars-cluster``, both grades at once, from 07:32 UTC::

  SIGNOFF PASS core: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS core_1g0: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS cluster_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS cluster_1g0_eco: 32 passed; not applicable: antenna, rebuilt
  SIGNOFF PASS cluster: 31 passed; not applicable: frozen, antenna, rebuilt
  SIGNOFF PASS cluster_1g0: 31 passed; not applicable: frozen, antenna, rebuilt

The last two ended at 09:03 and 09:04 UTC. Six sign-offs at once held up
to 45 GB of the machine's 47 GB; none was stopped.

Not run
-------

In the release runs: ``make peak-power`` (not an own check; the layouts
are release 1.4's, whose figures stand: the 1.0 GHz core 44.3 mW against
44 mW, an estimate), the formal reset proof (its RTL is release 1.5's,
which it proved, record *Release 1.5*), and any check of two abutting
clusters.

CI (``.ci/run``) passed on a clean clone of commit 0b51793 with an empty
``HOME``, from 08:24 to 08:48 UTC beside the release bars. Its flow and
check files are 21fc962's; the commits between changed documents and the
tools notes and added ``scripts/gds_sum.py``.
