Design review
=============

The plan was checked against the requirements before any design work, by
working concrete cases through it. A second set of cases came from a later
pass of the plan against the requirements, a third set came up while the
specification was written, and a fourth with the release 1.1 layouts and the
bank clock gates of release 1.2.
Every row below gives the failing case, its severity, the fix now in the
specification (or the reason for none) and the testbench run or flow run that
covers it.
Testbench runs are named by their plusargs (``+test=NAME``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A full core queue: words bypass the empty ingress buffer, a credit goes
       west at once, and later words reach the station with nowhere to go.
       Both channels can take the last credit of one queue in one cycle.
     - high
     - Admission at the west end with one credit counter per destination,
       shared by both channels, channel 0 winning the last credit; a word
       leaves the ingress buffer and returns a credit west only when admitted.
     - ``+test=routing``: a full queue fed from both channels, no loss, credits counted on ``fin*_credit``
   * - R2
     - Full-rate pass-through on one channel, with pass-through first at the
       merge, starves core 5's fabric results and its operation never ends.
     - high
     - Pass-through and results alternate at each outbound channel; results
       rotate among their ten sources.
     - ``+test=credits``: full-rate pass-through and a result stream on one channel, each within two cycles of its last word
   * - R3
     - The cascade output of cores 3 and 7 carries no tag or channel, so the
       merge cannot route the row's result.
     - medium
     - ``CASCADE_EXIT0`` and ``CASCADE_EXIT1`` registers give tag and channel.
     - ``+test=cascade``: four-core cascades in both rows leaving with the programmed tag and channel
   * - R4
     - Occupancy falls only at the operand read, so steps issued on
       consecutive cycles claim the same queue words.
     - medium
     - An unclaimed-word count per queue, lowered by the issuing step in P0.
     - ``+test=descriptors``: a queue holding exactly two steps issued on consecutive cycles; a second slot on one queue refused
   * - R5
     - ``fakeram_256x64`` has no write mask, so a 32-bit result at 2 lanes
       destroys the other half of the word.
     - medium
     - Vectors occupy whole words; at 2 lanes two results share one write,
       at 3 lanes a vector is padded.
     - the core bench at two and three lanes against the model (``make lanes``)
   * - R6
     - With sender counters reset to 8, a cluster leaving reset sends into a
       full neighbour, and a neighbour not reset keeps credits for cleared
       entries.
     - high
     - Receiver-granted credits; words arriving in reset dropped and counted;
       row-wide fabric reset in the integration notes.
     - ``+test=resets``: ``rst_n`` in mid-traffic with the outbound buffer full; ``+test=credits``: link ends released apart
   * - R7
     - A busy slot's gated state sees no clock edge during the synchronous
       reset and issues with stale addresses afterwards.
     - high
     - Every clock gate in front of registers is enabled while its domain's
       reset is asserted. The SRAM banks' gates of release 1.2 have no
       register behind them and stay closed in reset (row P4).
     - ``+test=resets``: all slots busy and FIFOs part full at reset, then every mask idle and fresh operations correct; ``+test=reset_sweep`` from a random start and sign-off's gate-level runs from three random starts and from all ones stand for any state a scan load leaves. The scan shift simulation itself is not followed by a reset
   * - R8
     - Operand A words fill a queue while operand B words wait behind them on
       the same channel; the channel and the row behind it stop.
     - high
     - Sender rules in the specification; ``BLOCKED`` shows the destination;
       ``CMD`` aborts the slot and flushes the queue.
     - ``+test=hol``: the stall seen in ``BLOCKED``, recovered by abort and flush
   * - R9
     - Two descriptors for one core launched on consecutive cycles both pick
       slot 0 from the core's lagging busy output.
     - high
     - The station owns a busy mask per core, set at launch and cleared by
       ``desc_done``; the core refuses a descriptor for a busy slot.
     - ``+test=descriptors``: two channels loading core 6 in one cycle; nine descriptors with eight slots busy
   * - R10
     - Both operands in one bank: the single port serves one address and the
       result is silently wrong.
     - medium
     - Refused at load, slot left free; destination equal to a source bank is
       legal at a stated lower rate.
     - ``+test=descriptors``: the refused descriptor and a destination equal to a source bank, against the model
   * - R11
     - 278 SRAM pins per facing pair into an 8 um channel need about 150% of
       the usable M3 and M5 tracks.
     - high
     - Channels of at least 12 um under soft blockages; core about 190 um wide.
     - core global route, overflow in the run record
   * - R12
     - 180 x 97 um reaches 54% from synthesized cells alone and 56 to 57%
       after taps, tree, repair and hold buffers.
     - medium
     - Utilization counted on the final placed design; core about 18,500 um2.
     - floorplan check on the final placement
   * - R13
     - RVT clock buffers and ``ICGx1`` give about 670 ps of insertion delay
       against 595 ps.
     - medium
     - LVT or SLVT clock buffers, ``ICGx2`` gates, a 150/145/210 ps budget.
     - H-tree report on the placed abstract, then after routing
   * - R14
     - An 8:1 accumulator select, alignment and add in P5 is about 27 gate
       levels, against 18 at RVT.
     - medium
     - The slot's sum is loaded in P4 and the P5 sum forwarded for
       consecutive steps of one slot, leaving a 2:1 select in the loop.
     - placed timing of the accumulate path (run record 001); ``+test=descriptors``: one slot issuing on consecutive cycles, against the model

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The east cluster leaves reset and grants its eight credits while the
       west cluster is still in reset; the grants are lost and the link is
       dead until the next reset.
     - high
     - The fabric receiver's first grant waits 64 cycles after its reset ends;
       the release stagger between abutting clusters is limited to 48 cycles
       in the integration notes; both release orders tested.
     - ``+test=credits``: releases 48 cycles apart in both orders, on both links
   * - S2
     - Two active operations share a fabric queue, the cascade input or the
       cascade output and take each other's words; a reader of a tensor runs
       before its writer is done and reads old words.
     - high
     - A descriptor whose queue, cascade input or cascade output an active
       slot holds is refused at load; the sender rules order a tensor's reader
       after its writer's ``desc_done``.
     - ``+test=descriptors``: a second operation on a queue, the cascade input or the cascade output refused
   * - S3
     - A descriptor refused by the core's load checks never runs, so no
       ``desc_done`` clears the station's busy bit; eight of them fill the
       mask and block the channel.
     - high
     - The core pulses ``desc_done`` for a descriptor refused as bad (not for
       one refused as busy).
     - ``+test=descriptors``: ten descriptors refused as bad, then a valid one
   * - S4
     - Core 0 feeds core 1 by cascade; the sender sends core 1's queue words
       before core 0's, the ninth has no credit, and neither operation moves
       again.
     - high
     - The sender rules require that a word sent without a free queue entry
       follows every word needed to drain that queue, including the words of
       the operation feeding it by cascade.
     - ``+test=cascade``: a cascade-linked pair sent in the order the rules allow, no deadlock

Specification review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - Two channels start a descriptor for one core in the same cycle; a
       single assembly register interleaves their words into two corrupt
       descriptors.
     - high
     - The assembly register is locked to the channel that admitted the first
       word until the fourth is admitted.
     - ``+test=descriptors``: both channels start a descriptor for core 6 in the same cycle
   * - W2
     - An accumulate loop that normalizes and rounds to FP32 after every step
       cannot close in one cycle, and pipelining it breaks back-to-back steps
       of one slot.
     - medium
     - The internal sum keeps FP32 range and a 24-bit window on its largest
       term, with ten guard bits of headroom, and is normalized and rounded
       once per result. This is not an IEEE binary32 sum after every step; the
       specification states the exact rule and the model follows it.
     - ``+test=arith`` against the reference model's vectors
   * - W3
     - The queue latency is defined at a point inside the core that the
       testbench may not observe.
     - low
     - Measured from the ports: the word completes a waiting operation, which
       issues in the cycle the word becomes visible, and the specification
       gives the fixed 12 cycles from issue to the east port.
     - ``+test=workload``
   * - W4
     - The plan's two chains per core and two ``clk`` chains in the spine hold
       about 2,950 flops each once the RTL is written (5,913 flops in the
       core, about 5,700 in the spine), over the limit of about 2,500.
     - medium
     - Three chains per core and three ``clk`` chains in the spine, 28 in all;
       ``scan_in`` and ``scan_out`` widen accordingly.
     - chain report of each level's stitching; scan shift simulation

Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The sign-off GDS of release 1.1 carries layer 31/0 (the DEF's
       placement blockages, drawn by the GDS merge), and only the delivered
       views drop it, so the GDS handed over is not the one signed off.
     - medium
     - The GDS merge reads the kit's KLayout technology with placement
       blockages turned off, so the flow's GDS holds the kit's layers only;
       the views copy it unchanged.
     - ``make views-check``: every layer in the kit's table and the delivered
       GDS the same file as sign-off's; ``make views-check-fault``
   * - P2
     - A mutant that holds a bank's clock gate open changes nothing at the
       ports, so the locked testbench cannot catch it.
     - low
     - None in the design. A check of its own counts every bank's clock edges
       and accesses on the power workload and fails on an edge outside an
       access once reset has ended.
     - ``make bank-activity`` and ``make bank-activity-fault`` (every gate
       held open)
   * - P3
     - A bank's ``ICGx2`` driving the SRAM's 25 fF clock pin gives a 267 ps
       edge at SS, and hung at the leaf buffer's depth it clocks the SRAM
       about 50 ps after the registers.
     - high
     - A clock buffer behind each gate, both beside the SRAM, and the gate
       hung as high on the register tree as brings the SRAM nearest the
       registers' mean.
     - core flow's tree report; sign-off's clocks and slack checks
   * - P4
     - Row R7 asks every gate to open in reset, which would clock each bank
       125 times on the workload's reset for nothing.
     - low
     - The bank gates open only for an access: the SRAM has no reset, and
       its enable is low in reset, so its contents are kept.
     - ``make bank-activity`` (idle edges only before reset ends);
       ``make lanes``: a reset of ``rst_n`` alone between phases, then every
       written word read back (its fault case writes a bank in reset)

Release 1.3 review
------------------

Findings of the release 1.2 review and of the 1.0 GHz grade's build.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Sign-off's workload accesses 4,184 of a core's 60,952 bank-cycles
       and never bank 7, so its power says nothing of the picker's full
       rate.
     - medium
     - The specification gives the core's and the tile's power over the
       workload's steady window, where every core issues a step a cycle to
       its four lanes with two bank reads, measured by sign-off's power at
       both grades, and adds a bank write a cycle by the SRAM model's
       per-access energy (*Speed grades*, power at the picker's full rate).
     - ``make peak-window`` and ``make peak-power`` at both grades;
       ``make peak-window-fault``
   * - G2
     - The spine's placed cells are about twice its synthesized ones
       (15,493 to 30,167), and nothing said what the flow added.
     - low
     - ``scripts/cell_breakdown.py`` sorts every added cell by kind, and
       repair buffers by the driver of the net they serve; the
       specification's cell table gives the kinds at both grades.
     - the release record's cell table, from the release run's layouts
   * - G3
     - The core held +6.3 ps of hold at FF in sign-off while the flow
       repairs to 10 ps: the router's estimate after global routing, where
       repair last runs, was up to 12.9 ps (core) and 17.1 ps (cluster)
       better than sign-off's extraction on the worst endpoints.
     - medium
     - Hold margins of 15 ps in the core and 18 ps in the cluster, at
       both grades.
     - ``make hold-compare`` (the gap at every compared register pin within
       the margin) and ``make hold-compare-fault``; it passes at 937.5 MHz
       and at the 1.0 GHz core, and fails at the 1.0 GHz cluster (G7)
   * - G4
     - After the port budget pads are routed, the router also moves a
       neighbour's wires: one output fell to 2.2 ps of its hold share at
       SS and -1.0 ps at FF in flat timing.
     - medium
     - The pad stage pads again while an output stays under its margin,
       three rounds at most.
     - flat timing's port budget check at SS and FF; the pad stage's report
   * - G5
     - Sign-off's power runs the clock at the SDC's period, and the
       testbench's default is 1.0667 ns, so the 1.0 GHz grade's power run
       would not match its SDC.
     - low
     - The 1.0 GHz configurations run the workload with ``+period_ns=1.0``.
     - sign-off's power check of ``core_1g0`` and ``cluster_1g0``
   * - G6
     - At 1.000 ns, release 1.2's layouts missed setup by 30.2 ps in the
       core (the lanes' P5 accumulate) and 10.6 ps in the spine, and the
       cores' minimum period was 1.0379 ns.
     - high
     - Both levels synthesized for 1.000 ns in the grade's own build; no
       RTL or flow setting changed for it.
     - sign-off's timing of ``core_1g0`` and ``cluster_1g0``; flat timing
       with the grade's constraints
   * - G7
     - At the 1.0 GHz cluster the router's estimate after global routing
       was up to 33.2 ps better than sign-off at 20 registers of the APB
       slave, whose inputs come from the west edge's ``apb_*`` ports, over
       the 18 ps hold margin.
     - low
     - Open in release 1.3. Sign-off holds 48 to 106 ps of hold slack on
       each of them, and on every ``clk`` register of both levels the gap
       stays within the margin. Closed in release 1.4 by H2.
     - ``make GRADE=1g0 hold-compare`` (failed in release 1.3)

Release 1.4 review
------------------

Findings of the release 1.3 review, and the hazards of the spare cells and
of the first metal revision (register map revision 2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The 1.0 GHz grade's ``make signoff`` exited with a failure (the
       cluster's hold comparison), while the README said that both grades
       were signed off.
     - medium
     - The release 1.3 record says that only the 937.5 MHz grade was
       signed off; from release 1.4 the README applies the definition
       (``SIGNOFF PASS`` at every level and every own check passing, in one
       run) to every grade and revision.
     - the release run's exit status and verdicts of each grade and
       revision
   * - H2
     - The last hold repair ran on the router's estimate after global
       routing, up to 12.9 ps (core), 17.1 ps (cluster) and 33.2 ps (the
       1.0 GHz cluster's APB inputs) better than sign-off, where the flow's
       own extraction was within 2.3 and 6.3 ps.
     - medium
     - A hold repair stage after routing on the flow's own extraction, at
       both levels, routing only the changed nets (``flow/common/hold_repair.tcl``).
     - ``make hold-compare`` judges that stage at both levels of both
       grades; ``make hold-compare-fault``
   * - H3
     - Release 1.3's margins lay 0.9 ps above one build's gap, and the next
       build missed: a margin without room for drift.
     - medium
     - Each margin is the largest gap over every build measured, plus the
       drift of that gap between builds: 5 ps (core) and 11 ps (cluster),
       fixed before the release run (specification, *Hold margins*).
     - ``make hold-compare`` on the release run, at both grades
   * - H4
     - The 1.0 GHz configurations named the 937.5 MHz design description,
       so sign-off's bench and gate simulation ran the grade at 1.0667 ns.
     - low
     - The grade generator writes ``designs/core_1g0.json`` and
       ``designs/cluster_1g0.json`` with ``clk`` at 1.000 ns. At that
       period the locked testbench's abort sweep cannot reach an abort 4
       cycles after P (``pclk`` is exactly ten ``clk`` cycles), so its
       ``descriptors`` run fails in the bench and both gate simulations at
       both levels of the grade, and coverage and the mutant runs, which
       need every run to pass, do not run. It stays listed, and the grade is
       not signed off.
     - ``make grade-constraints``; sign-off's design and bench checks of
       ``core_1g0`` and ``cluster_1g0`` (``signoff/pending``)
   * - H5
     - A spare flip-flop on no clock tree, or on no scan chain, in the base
       would add a clock sink when used, or break the rule that every scan
       flop is on exactly one chain.
     - medium
     - Spare flops take the clock and scan enable of the flop beside them
       (the slave's gated ``pclk`` at the APB groups) before the chains are
       stitched, so the tree and the chains take them in.
     - the floorplan check's spare flop clock and chain membership lines,
       with planted faults (``make floorplan-faults``); the scan shift
   * - H6
     - Spares could push the core out of its 53 to 55% utilization band.
     - low
     - The core's spares were sized from the area after the new hold
       stage: 348 cells, 0.8% of its cell area, the same count at both
       grades.
     - the floorplan check's utilization line at both grades
   * - H7
     - The APB slave captures write data bits 10 to 0 only, so a write of 1
       to ``ERROR`` bit 11 would never reach ``clk``: the bit could not be
       cleared.
     - high
     - Revision 2 adds bit 11 to the slave's holding register from a spare
       flop on its gated ``pclk``, listed in the ECO's crossing table with
       the scheme of ``wdata_q``.
     - the ECO's bench run ``long_wait`` (cleared by a write of 1, kept by
       a write of 0, a clear in mid-traffic); sign-off's crossing check of
       the ECO
   * - H8
     - Incremental routing moves neighbours' wires and the clock trunk, so
       a metal ECO would change nets it does not touch.
     - high
     - The ECO routes its changed nets in a scratch session in which every
       other net is held as special wiring, and splices only their wiring
       back; the clock balance and pad stages do not run on it.
     - ``make ECO=1 eco-compare`` (every other net's wiring identical,
       cells and fill unmoved) and its fault case; sign-off's frozen check;
       the tap arrivals against the base's
   * - H9
     - An ECO configuration that names the base's design description judges
       the base design, not revision 2.
     - high
     - Each grade's ECO has a design description of its own with the
       patched RTL, testbench and model (``scripts/eco_configs.py``), and
       files.synth is the patched RTL's netlist.
     - the ECO's sign-off: bench (``long_wait``), gate simulation,
       mutants, coverage, equivalence and RTL check of revision 2
   * - H10
     - The frozen check's keep list and layers decide what the ECO may
       change; sign-off compares the layers that the table names, so a
       table that names the ECO's own layers fails on its wires.
     - medium
     - The tables keep base layers, ports, pins, pin order, outline and
       clock tree, and name the layers that must stay unchanged (V5 to M9);
       the ECO's own comparison names the layers that changed (M1 to M5).
     - sign-off's frozen check of each ECO; ``make ECO=1 eco-compare``
   * - H11
     - A patch copied as whole cones of the resynthesized netlist would take
       far more spares than the change needs.
     - medium
     - The patch finder finds by function the base's nets that carry the
       change's terms and builds only the new logic: 14 spares at each
       grade.
     - sign-off's equivalence of each ECO against the patched RTL's
       netlist; the patch report
   * - H12
     - The new short paths (``apb_wdata[11]`` to its holding flop, the new
       scan hops) may miss hold.
     - medium
     - A spare buffer stands between the port and the holding flop; every
       new path is timed at SS and FF in both modes.
     - ``make ECO=1 eco-timing`` and its fault case; sign-off's timing of
       each ECO
   * - H13
     - On the release base the read gates of ``ID`` bits 0 and 1 in the
       register-file group lay far from their mux pins: 0.383 ns of slew
       and -155.7 ps of setup at ``hold_rdata[1]`` at 937.5 MHz, and
       -89.0 and -132.2 ps at 1.0 GHz on the development base; write data
       bit 11 reached the register file at 0.355 ns of slew.
     - high
     - The gates come from the control group nearest their pins (937.5 MHz;
       the nearest pattern group's cells left the router 48 violations) or
       the nearest group (1.0 GHz), and a spare buffer of the APB group
       drives write data bit 11.
     - sign-off's electrical and slack checks of each revision;
       ``make ECO=1 eco-timing``

Release 1.5 review
------------------

Findings of the release 1.4 run, which left the 1.0 GHz grade and
register map revision 2 unsigned. J5 and J6 were found in the hand-off
documents after the release 1.5 runs, by comparing them with those runs'
logs and reports.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - The testbench placed the abort sweep's operation P by a count of
       cycles (33) from the ``pclk`` restart to the abort's load, measured
       at 1.0667 ns. At 1.000 ns the abort loads two cycles later, so the
       aborts covered 5 to 23 cycles after P and never 4, and the
       ``descriptors`` run failed its own range check.
     - high
     - The count is derived from both periods: the ``pclk`` part of the
       crossing in nanoseconds, the ``clk`` part in cycles (33 at
       1.0667 ns, 35 at 1.000 ns). The range check and every trial's
       checks are unchanged.
     - the ``descriptors`` run at both grades and both levels, on RTL and
       both netlists; the same run with ``+abort_load=33`` at 1.000 ns
       fails the range check
   * - J2
     - A spare tie cell has no connected pin in the base's netlist, so
       sign-off counted the one that revision 2 connected as an added cell
       (``spare_tiehi_16``, ``spare_tiehi_3``), and the revision could not
       pass the release bars.
     - medium
     - The patch finder takes a constant 1 from a cell that the base
       already connects: a tie-high net of the base, or a spare gate whose
       inputs stay on its group's tie net. For a later base the
       specification connects each spare tie cell (*Spare cells*).
     - sign-off's frozen figures of each revision (``cells_added`` 0);
       ``make ECO=1 eco-compare``
   * - J3
     - Two own checks of release 1.4 were mended after the release run and
       run again on the finished build, so that build was reported as
       passing checks that its own run had failed.
     - medium
     - A configuration is signed off only by one run that gives
       ``SIGNOFF PASS`` and passes every own check; a check mended later is
       reported as such, and the run is made again.
     - the release 1.5 runs of both grades, each from a clean checkout
   * - J4
     - The revision's flat timing read the base's logs, which a later,
       stopped run of the base flow had rewritten, and its hold-buffer count
       failed.
     - medium
     - The revision copies the base's logs and reports when it is made, and
       keeps checksums of the base's final files; its checks read the
       copies.
     - ``make ECO=1 eco-base-unchanged`` and its fault case
   * - J5
     - The integration notes' clock, scan, power, port budget and view
       sections still gave release 1.3's figures (insertion 559.7 ps, chains
       of 1,971 flops, drop 1.079%, 24 budget pads), while their opening
       said that the figures were base 1.4's.
     - medium
     - Every figure of those sections is the one that runs 43 and 44 gave,
       with the run named, and the 1.0 GHz grade's figures stand beside the
       937.5 MHz ones.
     - a comparison of each of the notes' 142 figures with the logs and
       reports of runs 43 and 44 (62 were stale and were corrected)
   * - J6
     - ``make hold-compare`` compares the cluster's 35 output ports but
       judges only its registers and clock gates. There the flow's
       extraction, from which the Liberty and SPEF views come, reads up to
       11.90 ps more hold slack than sign-off (revision 2, ``scan_out[27]``),
       beyond the cluster's 11 ps margin.
     - medium
     - Listed among the integration notes' *Known limitations*, with the
       chip top's action: at least 12 ps more hold margin on paths from the
       cluster's outputs when it times with the views. The check is
       unchanged.
     - not covered by a check; sign-off's own hold at those ports is
       +98.26 ps or more

Release 1.6 review
------------------

Findings in the hand-off of release 1.5: where the flow's timing sessions and
views part from sign-off at the cluster's ports (K1, K2), and what that
gap does to the clock targets (K3). The figures
before the fixes are those of release 1.5's layouts (runs 43 and 44,
probed in run 45), after them those of release 1.6's runs 46 and 47, which
rebuilt the same layouts byte for byte (record *Release 1.6*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The abstract (both levels), the clock balance, the port pads and the
       hold repair read the SDC before any parasitics, so the constraint
       helper picked each port budget's reference register from unwired
       arrivals, and every budget of the session counted from that
       register's wired arrival instead of the mean: from -15.06 ps (clock
       balance, ``clk``) to +19.45 ps (cluster abstract at fast, ``clk``)
       from the wired mean at 937.5 MHz, from -13.14 to +18.04 ps at
       1.0 GHz.
     - low
     - The abstract, clock balance and port pad sessions read the
       parasitics first and again after the SDC; each then picks the
       register nearest the wired mean (within 0.2 ps for ``clk``; ``pclk``
       clocks 69 registers, the nearest 3.3 ps off at 1.0 GHz). Their
       layouts, and the abstract's Liberty views of both levels in the
       flow's results, are byte for byte those of release 1.5 at both
       grades.
       The hold repair keeps its order, since with the wires in its repair
       changes (cluster at 937.5 MHz, core at 1.0 GHz): its offsets are a
       known limitation and the first change of the next base.
     - ``make reference-offsets`` (every session's pick both ways); the
       release runs' checksums against release 1.5
   * - K2
     - The cluster's Liberty and SPEF views came from the flow's final
       extraction, which reads the clock trunk and tree faster than
       sign-off's (mean register arrival 333.5 against 355.7 ps at FF). A
       view carries that clock inside its arcs: counted from the mean clock
       arrival, it read input hold up to 28.9 ps and output setup up to
       36.0 ps better than the layout on sign-off's parasitics (run 48). J6's
       11.90 ps at the outputs was that gap as sign-off counts it, from a
       reference register of each extraction's own choice.
     - high
     - After each cluster sign-off, ``make handoff`` writes the cluster's
       Liberty views again from sign-off's parasitics and hands off
       sign-off's SPEF and the SDC resolved on it; the flow's results stay.
       Flat timing, and with it the timing summaries, the abutment window
       and the clock targets, reads the cluster's parasitics from sign-off
       too. The views now agree with sign-off within 1.46 ps at every port,
       and the chip top needs no extra hold margin at the outputs.
     - ``make views-timing`` (every Liberty view against sign-off, port by
       port, within 2.0 ps) and its fault case; ``make hold-compare``
       judging the cluster's port hold within 14 ps, and its fault case
   * - K3
     - Found through K2: on sign-off's extraction the clock arrives 26 to
       28 ps later at SS than the flow's extraction said, so the 1.0 GHz
       grade's insertion delay is 601.6 ps against the specification's
       595 ps (573.3 ps on the flow's extraction, release 1.5), and the
       937.5 MHz grade's 592.5 ps.
     - medium
     - None in this release, which changes no mask. ``make targets``
       judges the insertion on sign-off's extraction and fails at 1.0 GHz
       in base and revision; the item is open, with the chip top's action,
       for the next base's tree.
     - ``make GRADE=1g0 targets`` (fails); flat timing on sign-off's
       extraction

Release 1.7 review
------------------

Findings of base 1.7, the timing re-spin of the cluster and core on the
flow's new extraction and clock tree, with revision 2 made again on it:
the faults behind K1 to K3 and those found while building the base (L),
and those of the review of the new clocking section before the release
build (M). Runs 50 and 51 are release 1.7's runs of the two grades, run 49
the trial builds before them (record *Release 1.7*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - K3 at its cause: on sign-off's extraction release 1.6's latest
       register was a spine flop behind a clock gate, at 592.5 ps (937.5
       MHz) and 601.6 ps (1.0 GHz). Its path spent 361.6 ps from the port to
       the column buffer's output, in five LVT stages that each drove up to
       200 um of M6 (74.4, 93.8 and 99.7 ps for the three long ones), and
       230.9 ps in the spine's own tree behind the column tap.
     - high
     - The trunk gets a repeater every 100 um of branch and SLVT buffers
       (13 cells), and the spine taps hang off the half-row nets so that
       each column starts early and is slowed to its target. Insertion
       delay on sign-off's extraction 535.5 and 552.8 ps (runs 50 and 51),
       skew 41.0 and 53.2 ps, taps within 2.7 and 1.4 ps.
     - ``make targets`` at both grades; ``make htree-report``; the
       clocking section's review (M1 to M10)
   * - L2
     - The flow's extraction is the layout tool's own engine: on release
       1.6's cluster it grounded 45.4 pF and coupled 29.1 pF where OpenRCX
       grounds 30.5 and couples 38.3 pF (root net 56.7 against 61.6 fF),
       and none of its settings moved a net (``-cc_model``,
       ``-context_depth``, ``-coupling_threshold``, ``-max_res``).
     - high
     - Every routed stage writes DEF and has OpenRCX extract it as
       sign-off does; the final SPEF equals sign-off's but for its date.
     - ``make hold-compare``: 0.00 ps at every compared pin and port of
       both levels and grades (runs 49 to 51)
   * - L3
     - The H-tree step sized the tree on placement estimates that sat
       24 ps under sign-off's routed tree (568.6 against 592.5 ps), with
       the spine's clock nets estimated as M6 wire (11.9 against 39.7 ohm
       per um routed).
     - medium
     - The tree step estimates clock wires with the routed figures of
       sign-off's extraction, and ``make htree-report`` holds its taps and
       insertion delay within 25 ps of the routed report. The estimate
       still runs early: up to 19.0 ps at 937.5 MHz (run 50), and up to
       30.2 ps at 1.0 GHz (run 51), where the check fails. There the west
       root branch routed 126.8 um against its 104 um bound, 27 um of it
       in M7 jogs that no estimate sees, and the west taps came 14 ps after
       the east ones before the balance stage. Open; no goal is judged on
       the estimate.
     - ``make htree-report`` (fails at 1.0 GHz) and ``make
       htree-report-fault``
   * - L4
     - The specification set the tie wiring for the next base: a revision
       of a base whose tie spares have no connected pin counts a connected
       one as an added cell.
     - medium
     - The spare stage wires each group's tiehi to its first ``ao21``'s
       ``B`` and its tielo to its second ``inv``'s ``A``; the floorplan
       check's spare rule and the patch finder follow, each with a fault
       case. Revision 2 now takes its constants from the tie nets; at
       937.5 MHz it frees one ``ao21``'s ``B``, which leaves
       ``spare_tiehi_18``'s net without a load (run 50).
     - ``make floorplan-faults``, ``floorplan-faults-cluster``, ``make
       ECO=1 eco-patch-fault``; the revision's sign-off (runs 50, 51)
   * - L5
     - The cluster's sign-off and flat timing read the core views that the
       cluster's flow copied, while the views folder was filled from the
       core's results later; a core rebuilt in between would be delivered
       other than it was signed.
     - medium
     - ``make views-check`` compares every delivered core view with the one
       the cluster read (byte for byte, the Liberty cell's area aside).
     - ``make views-check`` and ``views-check-fault``
   * - L6
     - A tree change built before its review would send a full release
       build out on an unchecked plan.
     - low
     - The clocking section was written from the trial builds of run 49
       and reviewed (M1 to M10) before runs 50 and 51 started.
     - this table
   * - L7
     - The clock balance stage found a buffer's threshold voltage by its
       master's last letter and swapped between L and R. With an SLVT
       trunk an older copy of that routine still ruled, so every buffer
       read as LVT and was "restored" to LVT: in a trial build the taps
       moved 14 ps later while the report named no buffer slowed.
     - high
     - The stage swaps along SLVT, LVT, RVT, may only slow a trunk buffer by
       one step, and stops on a buffer that it cannot slow or whose twin is
       missing; the spine columns may also take SLVT.
     - ``make clock-balance-fault`` (a column buffer made RVT must stop
       the stage)
   * - L8
     - Reading the SLVT library for the trunk let the tree step's own
       repairs and tree builder take SLVT clock gates and buffers, which
       the stock stages bar by their dont-use list: a trial build put an
       ``ICGx8DC`` SLVT gate in a spine branch and a column at 582 ps.
     - medium
     - The tree step and the hold repair set the cluster's own dont-use
       list (``REPAIR_DONT_USE``).
     - ``make targets``: 15 and 13 SLVT cells at the cluster (runs 50,
       51), all of them the trunk's and the spine columns' balance
   * - L9
     - The balance stage can only slow a spine column, and release 1.6 left
       columns up to 19.3 ps after their target.
     - medium
     - The spine taps start from the half-row nets and may take SLVT after
       routing.
     - ``5_4_clock_balance.rpt`` of runs 50 and 51
   * - L10
     - The hold repair read the SDC before any parasitics (K1's rest).
     - low
     - It reads the parasitics first and again after the SDC.
     - ``make reference-offsets``
   * - L11
     - The cluster's result at 1.0 GHz rests on the draw of its synthesis
       and placement: a trial whose core views changed had the cluster
       synthesized again, and that netlist placed at -551.9 ps with ideal
       clocks (release 1.6's: -145.6 ps) and missed setup after routing by
       70.3 ps. Another trial's port pads left one routing violation,
       which stops the flow.
     - medium
     - None in this release; the release builds met setup and routed
       clean. Listed in *Known limitations*.
     - the release runs' setup and routing
   * - M1
     - The section did not say what the fabric ports' 430 ps budgets count
       from; counted from the clock port, the 1.0 GHz outputs would have
       -5.5 ps before any logic.
     - low
     - Stated: every port budget counts from the mean register arrival,
       so the insertion delay is outside the budgets, and the abutting
       clusters' window bounds the clocks between clusters.
     - sign-off's port budgets; flat timing's abutment window
   * - M2
     - The budget rows did not add up to the insertion delay and skew, the
       insertion delay was not defined, and the spine flops that set both
       were missing.
     - medium
     - Defined; a spine row added; the tree's report reads every spine
       flop, and flat timing is the check.
     - ``make targets``; the tree's report
   * - M3
     - With a 25 ps estimate bound, an estimate at the 585 ps goal could
       route to 607 ps, and a 2.6 ps tap spread to more than 20 ps.
     - medium
     - No goal is judged on the estimate: insertion delay, skew and tap
       spread are judged on the routed tree. The estimate's one-sided bias
       stays listed (L3).
     - ``make targets``
   * - M4
     - Hold between taps that share only the path to the root (the cascade
       across the centre) carries about 33 ps of OCV pessimism at SS, and
       the spine taps' move to the half-row nets about 4 ps more on every
       spine-to-core path; the section gave FF figures nowhere.
     - medium
     - Sign-off times hold at SS and FF; flat timing times the cascade and
       the spine-to-core and core-to-spine paths at both corners.
     - flat timing, runs 50 and 51: +43.6 and +46.3 ps at FF, +91.6 and
       +86.6 ps at SS
   * - M5
     - The cluster's ports passed ``hold-compare`` at 2 ps while the
       cluster's margin was 1 ps, so a port left at the margin could read
       -0.9 ps at sign-off unseen.
     - medium
     - The port bound is the cluster's margin, 1 ps.
     - ``make hold-compare`` and its fault case
   * - M6
     - ``hold-compare`` timed both extractions in one-corner sessions; with
       byte-equal SPEF files it could only find 0.00 ps and never the gap
       of the repair's two-corner session that the margin covers.
     - medium
     - The flow's side is timed with both corners loaded, as the repair
       times it.
     - ``make hold-compare`` (runs 50, 51)
   * - M7
     - The margin rule was not written down, so 2 and 1 ps could not be
       recomputed.
     - low
     - Stated: the largest gap plus its drift, rounded up to the ps.
     - *Hold margins*
   * - M8
     - The section allowed only LVT or SLVT clock buffers while balancing
       to RVT, called every trunk buffer SLVT while counting 12 and 11 of
       at least 13.
     - low
     - Built SLVT (13); the balance stage may take a trunk buffer one step
       to LVT and a spine tap to RVT after routing; counts given as built
       and balanced.
     - the clock balance report
   * - M9
     - "No stage drives more than 100 um" cannot hold at the root and
       half-row buffers, which each drive two branches.
     - low
     - The rule is per branch of a trunk net.
     - the trunk's routed lengths (record *Release 1.7*)
   * - M10
     - The core's last hold repair follows the fill, and with every other
       cell locked could find no free site.
     - low
     - The stage takes the fill out first and fills again after; stated.
     - ``5_6_hold_repair.rpt``

Release 1.8 review
------------------

Findings of release 1.8's runs. Run 54 is release 1.8's run of the
937.5 MHz grade (record *Release 1.8*); runs 56 and 57 are release 1.9's
runs of the two grades (record *Release 1.9*).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - N1
     - The flow's last hold repair and the hold comparison load both
       corners in one session, and the constraints' port budgets counted
       from one reference register for both corners, where sign-off, one
       corner a session, takes each corner's own. In run 54 the cluster's
       input ports started 2.61 ps later at FF there than in sign-off,
       beyond the cluster's hold margin of 1 ps, and ``make hold-compare``
       failed, so the 937.5 MHz grade was not signed off. Which register
       is taken depends on the layout, so any level or grade could meet it.
     - high
     - Each corner of those sessions, and of the probe of the repair's
       session, is a mode of its own with its own reference register,
       picked as sign-off picks it (specification, *Clock*, *Hold
       margins*). The tree stages and the stock stages up to routing, on
       estimates, still count both corners from one register (*Integration
       notes*, *Known limitations*).
     - ``make hold-compare`` on run 54's layout (0.00 ps at every pin and
       port) and in runs 56 and 57; ``make reference-offsets``
