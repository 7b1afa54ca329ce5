Albany-MTI interface
====================

This is what the cluster and the core show at their ports and registers.
Behaviour behind the ports is in the *Albany-MTI cluster specification*.
Every input and output is registered right at the edge.
A credit pulse on ``res_credit``, ``cout_credit`` or ``foutC_credit`` in cycle
``c`` allows a word on the port from cycle ``c + 3``.
All ``clk`` ports are timed against ``clk`` and the APB ports against
``pclk``.

Cluster ports
-------------

=====  ===================  =====  =====  ==========================================
edge   port                 dir    width  meaning
=====  ===================  =====  =====  ==========================================
west   ``clk``              in     1      core clock, 937.5 MHz
west   ``rst_n``            in     1      ``clk`` domain reset, low active, asynchronous
west   ``pclk``             in     1      APB clock, 100 MHz
west   ``presetn``          in     1      APB reset, low active, asynchronous
west   ``finC_data``        in     32     inbound word, channel C (0, 1)
west   ``finC_tag``         in     5      its tag
west   ``finC_valid``       in     1      word valid
west   ``finC_credit``      out    1      one credit returned to the west sender
west   ``apb_addr``         in     12     byte address, bits 1:0 ignored
west   ``apb_sel``          in     1      APB select
west   ``apb_enable``       in     1      APB access phase
west   ``apb_write``        in     1      1 for a write
west   ``apb_wdata``        in     32     write data
west   ``apb_rdata``        out    32     read data
west   ``apb_ready``        out    1      transfer complete
west   ``apb_slverr``       out    1      transfer refused
west   ``scan_en``          in     1      scan shift enable
west   ``scan_in``          in     28     chain inputs
east   ``foutC_data``       out    32     outbound word, channel C
east   ``foutC_tag``        out    5      its tag
east   ``foutC_valid``      out    1      word valid
east   ``foutC_credit``     in     1      one credit granted by the east receiver
east   ``scan_out``         out    28     chain outputs
=====  ===================  =====  =====  ==========================================

A word is transferred in each cycle with ``finC_valid`` (or ``foutC_valid``)
high.
A sender may only send while it holds a credit.
A credit pulse is one cycle high and gives one credit.
After ``rst_n`` ends the cluster grants 8 credits on each ``finC_credit``, the
first 64 cycles after the end of its internal reset, one a cycle.
The first grant is 68 cycles after the cycle in which ``rst_n`` rises at the
pin (4 cycles of synchronizer and reset registers, then 64).
Its own outbound counters start at 0 and count ``foutC_credit`` pulses.

Core ports
----------

Directions are the core's.

=======  =====================  =====  =====  ========================================
edge     port                   dir    width  meaning
=======  =====================  =====  =====  ========================================
south    ``clk``                in     1      clock (tap of the H-tree)
south    ``rst_n``              in     1      synchronous reset, low active
south    ``scan_en``            in     1      scan shift enable
south    ``scan_in``            in     3      chain inputs
south    ``scan_out``           out    3      chain outputs
south    ``qinC_valid``         in     1      queue write from channel C (0, 1)
south    ``qinC_queue``         in     2      fabric queue
south    ``qinC_data``          in     32     word
south    ``qcredit``            out    8      bits 2q+1:2q: entries of queue q freed (0 to 2)
south    ``desc_valid``         in     1      descriptor or command
south    ``desc_slot``          in     3      slot
south    ``desc_data``          in     128    descriptor
south    ``desc_done``          out    8      one pulse per finished or freed slot
south    ``res_valid``          out    1      result word
south    ``res_data``           out    32     word
south    ``res_tag``            out    5      tag from the descriptor
south    ``res_chan``           out    1      outbound channel
south    ``res_credit``         in     1      one credit from the merge
south    ``stat_busy``          out    8      slots active: a bit is high from two
                                                 cycles after its loading descriptor was
                                                 on the port and low from the cycle of
                                                 its ``desc_done``
south    ``stat_issue``         out    1      one step issued (one cycle late)
south    ``stat_err_busy``      out    1      descriptor refused: slot active
south    ``stat_err_bad``       out    1      descriptor refused: failed a load check
west     ``cin_valid``          in     1      cascade word from core k-1
west     ``cin_data``           in     32     word
west     ``cin_credit``         out    1      one credit to core k-1
east     ``cout_valid``         out    1      cascade word to core k+1
east     ``cout_data``          out    32     word
east     ``cout_credit``        in     1      one credit from core k+1
=======  =====================  =====  =====  ========================================

``stat_*`` and ``desc_done`` are registered outputs.
``stat_issue`` is high in cycle ``t + 1`` for a step issued in ``t``.
In the cluster the cascade inputs of cores 0 and 4 are tied to 0, and the
cascade outputs of cores 3 and 7 go to the merge.

APB registers
-------------

Addresses are byte offsets; every register is 32 bits wide.
Unlisted bits read 0 and ignore writes.
Between transfers ``apb_rdata`` holds what the last transfer returned, and it
changes only in a cycle with ``apb_ready`` high or when ``presetn`` clears it
to 0.
A write returns the register's value from before the write, and 0 for
``CMD``, ``PERF_CTRL`` and a write refused with ``apb_slverr``.
A read of ``CMD`` or ``PERF_CTRL`` returns 0 without ``apb_slverr``.

=========  ==================  ======  ========  ==============================================
address    name                access  reset     content
=========  ==================  ======  ========  ==============================================
0x000      ``ID``              RO      4D544902  identification; the low byte is the register
                                                 map revision (2)
0x010      ``CMD``             WO      --        9:8 command (1 abort slot, 2 flush fabric
                                                 queue, 3 flush cascade queue), 7:6 queue,
                                                 5:3 slot, 2:0 core
0x020      ``CASCADE_EXIT0``   RW      0         north row (core 3): 8 channel, 4:0 tag
0x024      ``CASCADE_EXIT1``   RW      0         south row (core 7): 8 channel, 4:0 tag
0x030      ``BLOCKED``         RO      0         channel 0 in 6:0, channel 1 in 22:16;
                                                 bit 6 (22) head has waited 64 cycles or more,
                                                 5:0 (21:16) the destination code of a head
                                                 that waits now (0 when none waits)
0x034      ``ERROR``           RW1C    0         7:0 descriptor refused by core k,
                                                 8 descriptor refused by the station
                                                 (cascade source on core 0 or 4, or op not 0),
                                                 9 word dropped by its route,
                                                 10 word arrived during reset (set in the
                                                 first cycle after reset),
                                                 11 a channel's head has waited 64 cycles
                                                 or more (``BLOCKED`` bit 6 or 22)
0x038      ``BUSY_LO``         RO      0         busy masks of cores 0 to 3, 8 bits each
0x03C      ``BUSY_HI``         RO      0         busy masks of cores 4 to 7
0x040      ``DROPS``           RO      0         words dropped by route (16 bits, saturating)
0x044      ``RESET_DROPS``     RO      0         words arriving during ``clk`` reset, from
                                                 the second cycle after ``rst_n`` falls at
                                                 the pin; words of the cycle it falls and
                                                 the next are taken in and cleared by the
                                                 reset (16 bits, saturating; cleared by
                                                 ``presetn`` only)
0x050      ``PERF_CTRL``       WO      --        0 snapshot: copy the cycle and step counters
0x054      ``PERF_CYCLES``     RO      0         cycle counter at the last snapshot
0x058      ``PERF_STEPS``      RO      0         steps issued by all cores at the last snapshot
0x100      ``ROUTE0[t]``       RW      0         channel 0 route of tag t, at 0x100 + 4t
0x180      ``ROUTE1[t]``       RW      0         channel 1 route of tag t, at 0x180 + 4t
=========  ==================  ======  ========  ==============================================

Route entry: 1:0 kind (0 drop, 1 queue, 2 control, 3 pass), 4:2 core,
6:5 queue, 7 outbound channel for pass.
Destination codes in ``BLOCKED``: ``4k + q`` for queue ``q`` of core ``k``,
``32 + k`` for core ``k``'s assembly register, ``40 + c`` for the pass-through
FIFO of outbound channel ``c``.
The cycle and step counters run from the end of ``rst_n`` and wrap at 2^32.
``PERF_STEPS`` counts one per step issued in any core.

``ERROR`` bit 11 is set in every ``clk`` cycle in which ``BLOCKED`` bit 6 or
bit 22 is 1, and it stays set after the wait has ended, so that software that
reads ``ERROR`` learns of a long wait that ``BLOCKED`` no longer shows.
A write with bit 11 at 1 clears it, a write with bit 11 at 0 keeps it, and a
reset of ``rst_n`` clears it (``presetn`` alone does not).
A set and a clear in the same cycle leave it set, as for the other bits of
``ERROR``.
Bit 11 is therefore 1 from the cycle after the first cycle in which
``BLOCKED`` bit 6 or 22 is 1, and a wait of 63 cycles that ends leaves it 0.

Register map revisions
----------------------

The table above is register map revision 2.
Revision 1 has no ``ERROR`` bit 11 (it reads 0 and ignores writes) and reads
``ID`` as 4D544901.
Bases up to 1.7 carry revision 1 in their RTL and revision 2 as a change of
metal and via layers alone, and base 1.8 carries revision 2 in its RTL.
Software can't tell base 1.8 from revision 2 on base 1.7.
The chip team tells them apart by the release documents and by the GDS and
netlist checksums in the release record.

Where requests meet
-------------------

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
both channels' heads need the last credit of one            channel 0 is admitted, channel 1 waits for the next credit
destination
both channels write one core queue in one cycle             both words are written, channel 0's first
both channels start a descriptor for one core               channel 0 owns the assembly register until its fourth word;
                                                            channel 1's control words for that core wait
two complete descriptors for one core with one slot free    the first launched takes it; the second waits in the
                                                            assembly register for the next ``desc_done``
nine descriptors for a core with eight slots busy           the ninth waits; its channel blocks until a slot frees
descriptor for an active slot (from the core's view)        refused, ``stat_err_busy``; the running operation continues;
                                                            no ``desc_done``
descriptor failing a load check                             refused, ``stat_err_bad``; ``desc_done`` for its slot two
                                                            cycles later; the station frees the slot
cascade source on core 0 or 4                               refused by the station, ``ERROR`` bit 8, no slot used
two slots ready in one cycle                                the lower slot issues
read bank reserved for a write in the read cycle            that slot is not ready; the lowest slot that is ready
                                                            issues instead
two slots on one fabric queue or the cascade                the second descriptor is refused as bad
pass-through and results waiting at one outbound channel    they alternate; results rotate among their ten sources
abort of an active slot                                     no further step; ``desc_done`` D + 1 cycles later
APB write to a route entry while words with that tag wait   each word takes the entry in force in its admission cycle;
                                                            a word arriving after ``apb_ready`` takes the new one
APB ``CMD`` while a descriptor waits in the station         the command is launched first
APB read of a counter that changes in the same cycle        the value before or after the change (order free)
``rst_n`` during an APB transfer that the ``clk`` side has  the access is not made again; the transfer completes 2 to 3
already made                                                ``pclk`` cycles after the access with the value read then,
                                                            also while ``clk`` logic is in reset, and the reset clears
                                                            the register
``rst_n`` during an APB transfer that the ``clk`` side has  the transfer waits (``apb_ready`` low) and is made once in
not yet made                                                the first cycle after ``clk`` logic leaves reset, on the
                                                            fresh registers: a read returns the reset value, a write
                                                            returns it and takes effect; ``apb_ready`` rises 2 to 3
                                                            ``pclk`` cycles later; a write of ``ERROR`` leaves bit 10
                                                            set when words arrived during the reset
``presetn`` during an APB write                             the write takes effect or not (order free); no other write
                                                            is affected
==========================================================  ==============================================================

Bank contents through reset and scan
------------------------------------

Each core's eight SRAM banks have no reset, and their clocks are gated by
their accesses.
A reset of ``rst_n`` alone keeps every bank's contents, because no bank is
accessed while the core is in reset and its clock then stops.
A bank word written before the reset reads back unchanged after it; a result
still in the lanes when ``rst_n`` falls may or may not be written.
In shift mode (``scan_en`` at 1) every bank's clock runs, and its enable and
write enable follow the chains' contents, so a scan load leaves the banks'
contents undefined.
