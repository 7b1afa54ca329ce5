Scan enable tree
================

The core's sign-off run on commit 8412318 failed the electrical check on ten
scan-enable pins::

  FAIL  electrical  fail slew/func/SS: 10 pins over; worst
        u_picker.free_cascade[1]$_DFF_P_/SE 0.4193 ns (at most 0.32)

Both modes' constraints hold ``scan_en`` by case analysis, and the layout
used the functional constraints, so repair saw a constant net and left it
unbuffered. Each level now lays out against its own constraint file, which
sources the functional one and lets ``scan_en`` switch, so that repair
builds the enable's tree and fixes hold on the shift paths; sign-off still
reads the two mode files.

The first cluster run with it (commit faa7b1e, scan_en given the fabric's 430 ps of outside
delay) went wrong: repair chased the cores' ``scan_en`` pins and the routed
cluster ended at -177.6 ps in the flow's report and -85.7 ps in flat timing
at SS, on the spine's admission path
(``u_ingress.u_buffer.read_ptr`` to ``write_ptr``), with insertion delay
599.1 ps. The enable changes only between shift and capture, both at the
shift clock, so its outside delay is now 0 and its delay is left to the tree (commit
17e3f2c).

=========================  ==============  ==============
cluster, routed, SS        scan_en 430 ps  scan_en 0 ps
=========================  ==============  ==============
flat setup WNS             -85.7 ps        +19.8 ps
flat hold WNS (FF)         +5.4 ps         +8.1 ps
insertion delay            599.1 ps        577.8 ps
skew across the cluster    72.9 ps         39.9 ps
=========================  ==============  ==============

The core's rerun passed electrical with every other layout and timing check.
