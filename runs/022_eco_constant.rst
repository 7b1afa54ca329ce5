Revision 2's constant
=====================

Revision 2 sets ``ID`` bit 0 to 0 by holding one pin of the read mux's
cone at 1 (``_22698_/E`` at 937.5 MHz, ``_23392_/D`` at 1.0 GHz). Release
1.4 took that 1 from a spare tie cell, and sign-off's frozen figures then
counted one cell added at each grade, which left both revisions on a
``tool:`` row. Release 1.5 takes the constant from a cell that the base
already connects, and sign-off's own count judges the revision.

Cause
-----

The base's netlist lists each spare tie cell with no pin on a net
(``TIEHIx1_ASAP7_75t_R spare_tiehi_16 ();``). Sign-off's frozen figures
take a cell with no connected pin as absent from the base, so the revision,
in which that cell drives ``eco_tie_11``, counted ``cells_added`` 1, while
its frozen check found every cell of the base in its place (``base_layers``
0 changes) and the layout comparison found none added, removed, resized or
moved. The count itself is sign-off's rule, not a fault: a cell that nothing
uses is not part of the base's function. The tie cells were drawn that
way, so the fix is in what the revision takes.

Rule
----

The patch finder takes a constant 1 from, in this order:

1. a net of the base driven by a tie-high cell, where that cell is nearer
   the pin than the group that serves the revision. The revision adds a
   load to the net;
2. a spare ``inv``, then ``nor2``, then ``nand2`` of that group, the
   lowest-numbered free one. Its inputs stay on the group's tie net, as the
   base left them, so its output is high, and only its output pin is
   connected anew.

Both have connected pins in the base's netlist, so neither counts as added.
A constant 1 costs a spare gate, so the finder offers it to the sticky
bit's networks only where they can't be built without it (as release 1.4's
finder did once the tie cell was spent). A constant 0 stays the group's own
tie net.

Base 1.4 has no connected tie-high cell at the cluster level (its 24
``TIEHI`` cells are all spares), so both grades take the second source:

=========  ===========  ==============================  ==================
grade      pin          release 1.4                     release 1.5
=========  ===========  ==============================  ==================
937.5 MHz  ``_22698_/E``  ``spare_tiehi_16`` (group 18)  ``spare_inv_37``
                                                        (group 18)
1.0 GHz    ``_23392_/D``  ``spare_tiehi_3`` (group 3)    ``spare_inv_6``
                                                        (group 3)
=========  ===========  ==============================  ==================

Every other edit is release 1.4's: 40 connections and 14 spares at each
grade, the patch's own check 0 faults in 4,096 patterns on 6,059 registers
and 140 outputs. The inverter's output net is a constant, so it carries no
timed path; its slew and load are those of one short net from an ``INVx1``.

First try
---------

The rule held at the first attempt. On release 1.4's routed layouts, before
the release run, the revision was made again and sign-off's structure,
frozen, electrical and slack checks run on it
(``--only frozen,goals,structure,slack,electrical``; the goals that need
other checks' figures had none)::

  937.5 MHz  cells_added 0, removed 0, resized 0, moved 0, nets_rerouted 29
             PASS structure 7/7, frozen 14/14, electrical 13/13, slack 36/36
             setup SS +61.8 ps, hold FF +11.2 ps
  1.0 GHz    cells_added 0, removed 0, resized 0, moved 0, nets_rerouted 29
             PASS structure 7/7, frozen 14/14, electrical 13/13, slack 36/36
             setup SS +22.9 ps, hold FF +9.3 ps

The ``tool:`` rows then went from ``signoff/pending``. The release run's
figures of each revision are in *Release 1.5* (record 023).

For a later base, the specification's *Spare cells* connects each group's
spare tie cells to a spare gate's input, so that a revision may take their
nets. Base 1.4 is not rebuilt for it.
