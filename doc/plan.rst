Albany-MTI cluster specification
================================

The Albany-MTI cluster is one tile of a wafer-scale training processor.
Fabric words enter on the west edge, are steered by a 5-bit tag to one of
eight compute cores or passed straight through, and results leave on the east
edge together with the through traffic.
Each core runs up to eight tensor operations out of 16 KB of its own SRAM
banks with ``LANES`` BF16 multiply-add lanes (4 in this implementation).
The kit is ASAP7 and the core clock is 937.5 MHz (1.0667 ns), signed off at
SS, 0.63 V, 100 C; a second speed grade runs it at 1.0 GHz (*Speed
grades*).

Ports and registers are tabulated in the interface description
(*Albany-MTI interface*), which also gives the outcome wherever two requests
meet on one resource.
This document gives the behaviour, the pipelines, the arithmetic, the
floorplan and the clocking.

Levels and partitions
---------------------

We build two levels.

=========  ==================  =====================================  ================  ===============  ===============
level      top module          content                                cells (plan)      synthesized      placed
                                                                                        937.5 / 1.0      937.5 / 1.0
=========  ==================  =====================================  ================  ===============  ===============
core       ``mti_core``        8 x ``fakeram_256x64``, picker, lanes  about 26,000      19,363 / 19,419  24,689 / 24,754
cluster    ``mti_cluster``     ``mti_spine``, 8 core instances, tree  about 15,000 own  15,479 / 16,175  30,918 / 31,229
=========  ==================  =====================================  ================  ===============  ===============

The measured counts are those of release 1.3's layouts at four lanes, the
largest accepted, at the 937.5 MHz and the 1.0 GHz grade (*Speed grades*;
runs/README.rst names the run); placed cells leave out fill, decap and tap
cells and count the tree, repair and hold buffers.
With the eight cores the tile holds 228,430 placed cells at 937.5 MHz and
229,261 at 1.0 GHz.

Cells that the flow adds
~~~~~~~~~~~~~~~~~~~~~~~~

Every placed cell that synthesis did not write is one that the layout flow
added, named by the step that added it; ``scripts/cell_breakdown.py`` sorts
them, and sorts the repair buffers by the first synthesized driver behind
the net that each one serves. Release 1.3's layouts, at both grades:

================================  ======  ======  ======  ======
kind                              core    core    spine   spine
                                  937.5   1.0     937.5   1.0
================================  ======  ======  ======  ======
placed standard cells             24,689  24,754  30,918  31,229
synthesized, kept                 19,294  19,212  15,176  15,523
added by the flow                 5,395   5,542   15,742  15,706
repair buffers                    1,895   2,138   10,501  10,442
- behind other logic              881     950     5,244   5,418
- behind a register               527     644     1,960   1,890
- behind a core's output          --      --      1,844   1,826
- on the scan enable              376     458     779     668
- behind an input port            111     86      605     583
- on the reset tree               --      --      69      57
hold buffers                      2,821   2,416   3,654   3,265
port budget pads                  --      --      24      1
clock tree                        366     560     793     839
port buffers                      313     313     111     120
remapped by timing repair         --      115     589     969
ties                              --      --      70      70
================================  ======  ======  ======  ======

The spine's strip is 785 um long and 24.5 um high, so most of its nets are
long: a station's words fan out to both cores of its column, the merge
gathers all eight cores' results, the ingress and route tables serve the
whole row, and the scan enable and reset reach every flop. Repair buffers
those nets against the slew and capacitance limits (two thirds of the
added cells), and the hold buffers sit on the short paths between
registers of one column and on the cores' outputs that spine registers
clocked after the cores capture. Synthesis writes none of these, so the
spine's placed count is about twice its synthesized one at both grades.
Remapped cells replace synthesized ones on paths that timing repair
rebuilt.

The core is hardened once and placed eight times.
Cores 0 to 3 form the north row and cores 4 to 7 the south row, each row
numbered from west to east.
Column ``c`` holds cores ``c`` and ``c + 4``.

Clocks, resets and modes
------------------------

==========  =========  ======================  ========  ==============================
clock       port       func                    shift     domain
==========  =========  ======================  ========  ==============================
``clk``     ``clk``    1.0667 ns (1.000 ns)    10 ns     cores and spine datapath
``pclk``    ``pclk``   10 ns, asynchronous     10 ns     APB slave only
==========  =========  ======================  ========  ==============================

The period in brackets is the 1.0 GHz grade's (*Speed grades*).
In ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 100 MHz from
their own ports.
There is no clock mux and no divided clock.

Every flop is a scan flop, and ASAP7 has no scan flop with an asynchronous
reset, so every reset inside the design is synchronous.
``rst_n`` (``clk``) and ``presetn`` (``pclk``) are asynchronous at the pins.
Each passes a two-flop synchronizer in the spine (``spine_reset``) and is then
distributed as a registered synchronous reset.
The core receives ``rst_n`` from a register in the spine, one cycle after the
spine's own logic, and registers it once more at its input.
Every clock gate in front of registers is enabled while its domain's reset
is asserted, so that gated flops see clock edges during reset.
The SRAM banks' clock gates are the exception (see *Bank clock gates*), and
so is the gate of the APB slave's holding register, which has no reset (see
*APB*).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone
  clears every ``clk`` flop that holds state: ingress buffers, admission
  counters, route tables (all entries become *drop*), cascade exit registers,
  assembly registers, busy masks, merge FIFOs, outbound credit counters,
  error flags and counters, and every core's slots, queues, accumulators and
  pipelines.
  SRAM contents are kept but are no longer meaningful to any operation.
  The counter ``RESET_DROPS`` is not cleared by ``rst_n``.
  An APB transfer whose access the ``clk`` side has made before the reset is
  not made again: it completes with the value that the access read, also
  while ``clk`` logic is in reset, and the reset then clears the register.
  A transfer that the ``clk`` side has not yet served stays waiting
  (``apb_ready`` low) and is made once after ``clk`` logic leaves reset, on the
  freshly reset registers.
  While ``clk`` logic is in reset no fabric word is accepted: a word that
  arrives is dropped and counted in ``RESET_DROPS``, and ``fin*_credit`` stays
  low.

``presetn`` alone
  clears the APB slave and the ``pclk`` half of the request and acknowledge
  handshake, and clears ``RESET_DROPS`` (through a synchronizer into ``clk``).
  Route tables, status and every ``clk`` register keep their values, and fabric
  traffic is not disturbed.
  A write that is in flight when ``presetn`` is asserted takes effect if its
  request had already been seen by the ``clk`` side, and is dropped otherwise.
  A read has no side effect, so an interrupted read changes nothing.
  After ``presetn`` ends the slave starts a new handshake only once the
  acknowledge of the last one has fallen.

Minimum lengths
~~~~~~~~~~~~~~~

``rst_n`` must be held low for at least 16 ``clk`` cycles, and ``presetn``
for at least 8 ``pclk`` cycles.
The first covers the two synchronizer stages, the spine and core reset
registers (3 stages) and the core's credit grant sequence, with margin.
It counts the ``clk`` side alone, because no ``pclk`` register has to see a
``clk`` reset.
The second covers the two synchronizer stages on the ``pclk`` side and the
fall of the ``clk`` side's acknowledge (two ``pclk`` cycles at most).
Either reset may be asserted at any time, in any cycle of a transfer, and
may overlap the other.

Cluster data flow
-----------------

Each inbound fabric channel carries one 32-bit word and a 5-bit tag per cycle.
The spine looks the tag up in that channel's route table:

===========  =======================================================
kind         action
===========  =======================================================
drop (0)     the word is discarded and counted in ``DROPS``
queue (1)    written to fabric queue ``queue`` of core ``core``
control (2)  appended to core ``core``'s descriptor assembly register
pass (3)     sent to outbound channel ``out`` with its tag unchanged
===========  =======================================================

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a word is valid on the west port.

=====  ==========================================================  ============================
cycle  queue or control word                                       pass-through word
=====  ==========================================================  ============================
1      input register at the west edge                             input register
2      lookup register (admitted, route decoded)                   lookup register
3      station register in the target column                       mid-spine register
4      word in the core's queue (visible to the picker)            merge register
5                                                                  east output register (valid)
=====  ==========================================================  ============================

The latencies are therefore 4 cycles to any core's queue and 5 cycles port to
port, with credits available and no competing traffic for the same resource.
A word whose admission waits adds exactly the cycles it waits.
A control word reaches the assembly register in cycle 3, and a complete
descriptor is launched to the core at the earliest in cycle 4 and loaded in
cycle 5.

Admission
~~~~~~~~~

Admission is decided at the west end, in the cycle after the input register.
Both channels share one credit counter per destination: the 32 core queues
(depth 8 each), the 8 descriptor assembly registers (4 words each) and the
2 pass-through FIFOs in the merge (depth 8 each).
Each counter resets to 0 and is granted its depth by the receiver after reset
(see *Credits*).
The head word of a channel is the oldest word in its 8-entry ingress buffer,
or the word in the input register when the buffer is empty (bypass).
The head word is admitted when its destination's counter is above zero; a
*drop* word is always admitted.
Channel 0 is served first, so when both heads need the last credit of one
destination, channel 0 takes it and channel 1 waits.
A word that is not admitted holds its channel, and the words behind it wait
in the ingress buffer (head-of-line blocking).
The route is read in the cycle of admission, so a route entry written while a
word waits in the ingress buffer may apply to that word.

An assembly register is owned by one channel at a time.
When a channel admits the first word of a descriptor, the register is locked
to that channel until its fourth word is admitted, and control words for that
core on the other channel wait.
Descriptors from the two channels are therefore never interleaved, and when
both start one in the same cycle, channel 0's goes first.

Each admitted word frees one ingress buffer entry, and each freed entry
returns one credit pulse on ``fin*_credit``.

Stations
~~~~~~~~

Station ``c`` serves cores ``c`` and ``c + 4``.
It writes queue words through the core's two queue write ports (``qin0_``
for channel 0, ``qin1_`` for channel 1).
It collects four control words into a 128-bit descriptor, word 0 in bits
31:0.
A complete descriptor whose operand A or B names the cascade queue is refused
by the station when it is for core 0 or 4, whose cascade inputs are tied off,
and so is one whose ``op`` is not 0:
the station sets ``ERROR`` bit 8 and returns the four assembly credits.
Otherwise the station launches the descriptor to the lowest slot that its own
busy mask shows free, sets that slot's bit, and returns the four credits.
If no slot is free the descriptor waits in the assembly register.
The bit is cleared by the core's ``desc_done`` pulse for that slot.
Commands written to ``CMD`` (slot abort, queue flush) are launched on the same
port with priority over a waiting descriptor, and use no slot.
A command is loaded in its core before the write's ``apb_ready``.

Merge
~~~~~

Each outbound channel has one pass-through FIFO (depth 8).
Results come from ten sources: the eight cores (one 4-entry FIFO each) and
the two cascade exits of cores 3 and 7 (one 4-entry FIFO each).
A core result carries its own tag and channel; a cascade word takes the tag
and channel of its row's ``CASCADE_EXIT`` register in force when it leaves the
merge, so a write also applies to exit words still waiting there.
The words of one source keep their order, but the two words of a result can
have words of other sources between them on the channel.
Each source sends at most one word a cycle, in its order, so a head that
waits for one channel holds its words for the other.
At each outbound channel the pass-through FIFO and the result sources are
served in turn.
When both kinds wait, the kind not served last goes first.
Among the result sources a round-robin pointer starts after the last source
served, and it runs over cores 0 to 7, then the exits of cores 3 and 7.
After reset the pass-through goes first and the pointer starts at core 0.
A cascade word on ``cout_`` of core 3 or 7 in cycle ``u`` reaches the east
port in cycle ``u + 2`` when nothing competes, and a core's result word on
``res_`` in cycle ``u`` in cycle ``u + 3``.
A word is sent only when the outbound credit counter of its channel is above
zero.
With full-rate pass-through on one channel and one result stream on the same
channel, each gets at least one word in every two cycles.

Credits
~~~~~~~

Every link uses credits owned by the receiver.
A sender's counter resets to 0, sends only while it is above zero, and counts
one up for each credit pulse.
The receiver grants its buffer depth once its own reset has ended, and then one
credit for each entry it frees.

==============================  =============  ======  ==================================
link                            receiver       depth   first grant after reset
==============================  =============  ======  ==================================
fabric in (``fin*``)            cluster        8       64 cycles after reset ends
fabric out (``fout*``)          east cluster   8       east cluster's own rule
spine to core queue             core           8       cycle 1 of the core (2 a cycle)
spine to assembly register      station        4       cycle 8 of the spine
merge pass-through FIFO         merge          8       cycle 8 of the spine
core result port (``res_``)     merge          4       cycle 8 of the spine
cascade into core k+1           core k+1       8       cycle 1 of the core
cascade of core 3 and 7         merge          4       cycle 8 of the spine
==============================  =============  ======  ==================================

Cycle 1 of the core is the second cycle after ``rst_n`` is first high at the
core's port.
The first grant on the fabric link waits 64 cycles so that a sender released
from reset up to 48 cycles later still counts every grant.
The integration notes give that 48-cycle limit on the release stagger between
abutting clusters; the whole row shares one fabric reset.
The spine's internal receivers wait 8 cycles, because the cores leave reset
two cycles after the spine.
Grants are one pulse a cycle on a 1-bit credit, and up to two a cycle on the
2-bit queue credits.
The four credits of an assembly register return together, when its descriptor
is launched or refused.

Core
----

Operations
~~~~~~~~~~

A descriptor describes one operation.
An operation streams vectors of ``LANES`` BF16 elements.
Step ``i`` takes vector ``a[i]`` from operand A and ``b[i]`` from operand B.
Result ``r`` (``r`` from 0 to ``COUNT - 1``) is, in each lane ``l``,

``y[r][l] = round_bf16( acc( a[r*LEN+s][l] * b[r*LEN+s][l], s = 0 .. LEN-1 ) )``

with the accumulation of *Arithmetic* below, in order of ``s``.
``LEN = len_m1 + 1`` (1 to 256) and ``COUNT = count_m1 + 1`` (1 to 65536).
So ``LEN = 1`` gives an element-wise product, and a long ``LEN`` gives
``LANES`` dot products in parallel.

Operand sources:

=====  ============  ==============================================================
code   source        vector ``i``
=====  ============  ==============================================================
0      bank          word ``addr + i * stride`` (mod 256) of bank ``bank``
1      fabric queue  the next words of queue ``queue``
2      cascade       the next words of the cascade queue
3      one           every element is BF16 1.0 (``0x3F80``)
=====  ============  ==============================================================

Result destinations:

=====  ============  ==============================================================
code   destination   result ``r``
=====  ============  ==============================================================
0      bank          word ``d_addr + r * d_stride`` (mod 256) of bank ``d_bank``
1      fabric        words to the result port with the descriptor's tag and channel
2      cascade       words to the cascade output (core ``k + 1``, or the merge)
3      invalid       the descriptor is refused
=====  ============  ==============================================================

Vector packing:
at 4 lanes a vector is 64 bits, lane 0 in bits 15:0.
It is one bank word, or two 32-bit fabric or cascade words, low half first.
At 3 lanes a vector is padded to 64 bits with zeros in bits 63:48, and
those bits are ignored in an operand.
At 2 lanes a vector is 32 bits and one fabric or cascade word.
Because the SRAM has no write mask, at 2 lanes two consecutive results share
one bank write (result ``2j`` in bits 31:0 and ``2j+1`` in bits 63:32, at word
``d_addr + j * d_stride``), made when the second result is ready; an odd last
result is written with zeros in bits 63:32, and an aborted operation does not
write a pending half.
A bank operand at 2 lanes takes vector ``i`` from bits ``32*(i mod 2)`` of word
``addr + (i div 2) * stride``.

Descriptor format
~~~~~~~~~~~~~~~~~

===========  =============  ==================================================
bits         field          meaning
===========  =============  ==================================================
1:0          ``op``         0 operation, 1 abort slot, 2 flush queue, 3 refused
3:2          ``a_src``      operand A source code
6:4          ``a_bank``     operand A bank
8:7          ``a_queue``    operand A fabric queue
10:9         ``b_src``      operand B source code
13:11        ``b_bank``     operand B bank
15:14        ``b_queue``    operand B fabric queue
17:16        ``dst``        destination code
20:18        ``d_bank``     destination bank
25:21        ``tag``        tag of fabric results
26           ``chan``       outbound channel of fabric results
31:27        reserved       ignored
39:32        ``a_addr``     operand A first word
47:40        ``b_addr``     operand B first word
55:48        ``d_addr``     destination first word
63:56        reserved       ignored
71:64        ``len_m1``     steps per result, minus one
79:72        reserved       ignored
95:80        ``count_m1``   results, minus one
103:96       ``a_stride``   operand A word stride
111:104      ``b_stride``   operand B word stride
119:112      ``d_stride``   destination word stride
127:120      reserved       ignored
===========  =============  ==================================================

For ``op`` 1 (abort) the slot is ``desc_slot``.
For ``op`` 2 (flush) bits 3:2 give the queue (0 to 3) and bit 4 set selects the
cascade queue instead.
Commands come only from ``CMD``.
The station refuses an assembled descriptor whose ``op`` is not 0, in the same
way as a cascade source on cores 0 and 4.

Load checks
~~~~~~~~~~~

The descriptor port is registered at the core's edge, and a descriptor is
checked and loaded in the next cycle; its slot can issue from the cycle after.
A descriptor with ``op`` 0 is loaded into its slot when the slot is free and
the checks below pass.
Otherwise it is refused, and the core raises ``stat_err`` for one cycle with
the reason.
``stat_err_busy`` or ``stat_err_bad`` pulses two cycles after the descriptor
was on the port.

* Refused as *busy*: the slot is already active.
  The slot keeps its operation and no ``desc_done`` pulse is given.
  This takes precedence over the checks below.
* Refused as *bad*: ``op`` is 3; ``dst`` is 3; both operands name one bank;
  both name one fabric queue; both name the cascade queue; an operand names a
  fabric queue or the cascade queue that an active slot uses as an operand;
  ``dst`` is cascade while an active slot's ``dst`` is cascade.
  Bank and queue fields count only for operands whose source is a bank or a
  queue.
  The slot stays free, and ``desc_done`` pulses for that slot two cycles after
  the descriptor was on the port, so that the station's busy mask clears.

A destination bank equal to a source bank is legal.
Each result written to that bank then blocks the read of one later step (see
*Bank reservations*), so such an operation issues at most ``LEN`` steps in
``LEN + 1`` cycles, and at 2 lanes at most ``2 LEN`` steps in ``2 LEN + 1``
cycles.
At 3 or 4 lanes that is half rate at ``LEN = 1``, where seven steps issue and
the next seven wait.

Pipeline
~~~~~~~~

======  =======================================================================
stage   work
======  =======================================================================
P0      pick: ready vector, lowest ready slot, reservation update, queue claims,
        per-slot state update, all registered
P1      bank addresses from registers to the eight SRAMs; claimed queue words
        read out
P2      SRAM read, read crossbar into the operand registers
P3      multiply, first half (partial products, exponent sum, special cases)
P4      multiply, second half; exponent of the sum; accumulator of the slot
        into the working register
P5      accumulate (align and add)
P6      magnitude and leading-zero count of the sum
P7      normalizing shift, round and pack
P8      write register: bank write, or entry into the outbound FIFO
======  =======================================================================

A step issued in cycle ``t`` uses the SRAM read port in cycle ``t + 1`` and, if
it ends a result that goes to a bank, the SRAM write port in cycle ``t + D``
with ``D = 8``.
A result that goes to the fabric or the cascade enters its outbound FIFO at
the end of cycle ``t + 8``.
``desc_done`` for a slot pulses in cycle ``t + 9`` after its last step (issued
in ``t``), and the slot is free for the core from that cycle.

The picker issues at most one step per cycle, and a slot may issue on
consecutive cycles: its accumulator is forwarded from P5 (and its exponent
from P4) when the step behind it belongs to the same slot.

Bank clock gates
~~~~~~~~~~~~~~~~

Each bank's clock passes a clock gate (``ICGx2`` or larger, behind
``mti_clock_gate``) that opens only in a cycle in which the bank is read or
written.
Its enable is the bank's own access enable, which also drives the SRAM's
``ce_in``: a read in P1 decoded from the issue registers, or a write in P8
from the head of the reservation table.
Both come straight from registers through a few levels of logic, so the
enable settles early in the cycle.
The gate stands beside the bank's clock pin, on the path that ``ce_in``
already takes to that pin, and drives the pin through a clock buffer of its
own, because the pin's 25 fF are too slow for a gate's output.
The flow hangs each gate on the register tree at the depth that clocks its
bank nearest the registers' mean (see *Clock*).
The gate's clock pin is therefore about 90 ps ahead of the registers', and
its enable, which leaves a register at about the registers' mean, still has
most of the period: the core's final layout gave the eight gates 186 to
448 ps of setup slack at SS (the flow's own extraction).

The gate's test enable is ``scan_en``, as at every gate, so in shift mode
every bank is clocked in every cycle and its ``ce_in`` and ``we_in`` follow
whatever the chains hold; a bank's contents are not kept through a scan
load.
Reset does not open a bank's gate.
The SRAM has no reset, and the issue and write registers hold its enable low
while the core is in reset, so the bank sees no edge and keeps its
contents; its read data is undefined until its next read, as after any idle
cycle.

Ready rules
~~~~~~~~~~~

A slot is ready in cycle ``t`` when it is active, has steps left, is not being
aborted, and

* each bank operand's bank is not reserved for a write in cycle ``t + 1``;
* each queue or cascade operand has at least ``W`` unclaimed words (``W`` = 2 at
  3 or 4 lanes, 1 at 2 lanes);
* a step that ends a result going to the fabric or the cascade finds ``W``
  unreserved places in that outbound FIFO (8 entries each).

A place in an outbound FIFO is free again in the cycle its word is on the
port.

The lowest ready slot issues.
Its queue claims lower the unclaimed counts in the same cycle, and a result's
outbound places are reserved in the same cycle, so that a step issued in the
next cycle sees them gone.

Bank reservations
~~~~~~~~~~~~~~~~~

A table records the bank written in each of the next ``D`` cycles.
A step that ends a result going to a bank reserves its bank for cycle
``t + D``.
At 2 lanes only a step that writes (the second result of a pair, or an odd
last one) reserves its bank.
Since at most one step issues per cycle, two writes never meet in one cycle.
The reads of one cycle and the write of that cycle therefore use three
distinct banks.

Queues
~~~~~~

Each core has four fabric queues of 8 words with two write ports and one
8-word cascade queue.
When both write ports write one queue in the same cycle, the channel 0 word is
placed first.
Each queue keeps a count of words not yet claimed.
A word written at the end of cycle ``t`` counts from cycle ``t + 1``.
A step claims its words in P0 and the words leave the queue in P1, freeing
their entries, and the credits are on ``qcredit`` one cycle later (up to two
a queue each cycle).
A flush removes every unclaimed word of its queue and returns their credits,
two a cycle.
A flush on the descriptor port in cycle ``d`` removes the words that were on
``qin`` or ``cin`` up to cycle ``d``; later words stay.
The sender must not flush a queue that an active slot uses.

Results and done
~~~~~~~~~~~~~~~~

A fabric result of ``LANES`` = 3 or 4 is two words, low half first; at 2 lanes
one word.
The outbound FIFO toward the spine sends one word a cycle while it holds
``res_credit``; the first word of a result that found the FIFO empty is on the
port in cycle ``t + 9``.
It then reaches the east port of the cluster in cycle ``t + 12`` when nothing
competes (station register, merge register, output register).
The cascade FIFO sends on ``cout_`` in the same way against ``cout_credit``.

Abort
~~~~~

An abort stops the slot from issuing.
A step may still issue in the cycle the abort is loaded, none after it.
Steps already issued complete.
``desc_done`` for the slot pulses ``D + 1`` cycles after the abort was loaded,
and queue words it had not claimed stay in the queue.
An abort of a free slot does nothing and gives no pulse.
An abort of a slot that is already being aborted does nothing.
An abort loaded in the cycle in which the slot's last result leaves P8 comes
too late: the operation finishes, ``desc_done`` pulses at its normal time,
and the abort is dropped as for a free slot.

Arithmetic
~~~~~~~~~~

The arithmetic is exact as stated here, and the reference model follows it.

BF16 input
  ``x = (s, e, f)`` with 8 exponent and 7 fraction bits.
  ``e = 0`` is zero (subnormals are flushed, sign ignored).
  ``e = 255, f = 0`` is infinity, ``e = 255, f != 0`` is NaN.

Product
  For finite nonzero inputs the significand is ``P = (128 + fa) * (128 + fb)``
  (16 bits, ``2^14 <= P < 2^16``) and the product exponent is
  ``ep = ea + eb`` (2 to 508).
  Its value is ``P * 2^(ep - 268)``.
  If either input is zero the product is zero and is not added.
  NaN times anything, and infinity times zero, is NaN; infinity times a finite
  nonzero value is infinity with the XOR of the signs.

Internal sum
  Each lane keeps, for each slot, a sum of FP32 range and precision:
  a flag (empty, finite, +inf, -inf, NaN), an exponent ``E`` (9 bits) and a
  34-bit two's complement significand ``S``, with value ``S * 2^(E - 276)``.
  A sum starts empty.
  Adding a finite product ``(sign, P, ep)``:

  * to an empty sum: ``E = ep`` and ``S = +-(P * 2^8)``;
  * otherwise ``E' = max(E, ep)``,
    ``S' = floor(S / 2^(E'-E)) +- floor(P * 2^8 / 2^(E'-ep))``.
    The product's magnitude is shifted before its sign is applied, and the
    sum is shifted as a two's complement number, so a shift of 34 or more
    leaves 0 of the product and 0 or -1 of the sum.

  The largest term of the sum thus always has 24 significant bits, as in
  FP32, and with 256 terms at most ``S`` cannot overflow.
  Zero products change nothing.
  A sum that cancels to ``S = 0`` stays finite and keeps its ``E``.
  Special values: NaN plus anything is NaN; +inf and -inf together are NaN;
  infinity plus a finite value is that infinity.
  Infinity times infinity is infinity with the XOR of the signs, and a
  subnormal (taken as zero) times infinity is NaN.

Rounding to BF16
  An empty sum, or one with ``S = 0``, gives ``0x0000``.
  A NaN gives ``0x7FC0``, an infinity ``0x7F80`` or ``0xFF80``.
  Otherwise let ``M = |S|`` with its top set bit at position ``k``.
  The biased exponent is ``e = k + E - 149``.
  The 8-bit significand is ``M`` bits ``k`` to ``k - 7``; it is rounded to
  nearest, ties to even, on bit ``k - 8`` and the OR of the bits below.
  Bits below bit 0 are zeros, so nothing is rounded when ``k < 8``.
  A carry out of rounding increments ``e``.
  Then ``e >= 255`` gives the signed infinity, and ``e <= 0`` gives
  ``0x0000``; a value that rounds up to the smallest normal is kept.

The reference model (``model/mti_model.py``) implements exactly this, and the
testbench compares every result with it.

Measured figures
----------------

The testbench measures three figures and prints each as a ``FIGURE`` line.

``mac_rate_permille``
  Lane multiply-adds per lane per cycle, in thousandths, over the steady
  window of the sustained workload, in which all eight cores run bank-fed
  operations back to back.
  The window is bounded by two ``PERF_CTRL`` snapshots, so
  ``1000 * (steps at the second - steps at the first) / (8 * cycles between
  them)``.
  The target is 1000: one multiply-add per lane per cycle in every core.

``pass_latency_cycles``
  The worst over the run of the cycle in which a pass-through word is first
  valid on the east port minus the cycle in which it was valid on the west
  port, with credits available and no competing traffic. The target is 5.

``queue_latency_cycles``
  The worst over the run of the cycle in which a word is first visible in a
  core's queue minus the cycle in which it was valid on the west port.
  A word is visible when the picker can issue a step with it.
  The testbench cannot look inside the core, so it sends the word that
  completes the operands of a waiting operation with ``LEN = 1`` and a fabric
  result; that step issues in the cycle the word becomes visible, and its
  first result word reaches the east port 12 cycles later when nothing
  competes (see *Results and done*). The target is 4.

Sender rules
------------

The cluster does not reorder or drop a word whose destination has credit, but
a word without credit blocks its channel.
A sender keeps to these rules:

#. The words of one operation's queue operands are sent interleaved step by
   step, so that no queue must fill before another one can drain.
#. A descriptor is sent only to a core with a free slot, as counted by the
   sender from the ``desc_done`` results it has seen or from ``BUSY``.
#. A word may be sent when its queue has no free entry only if every word
   needed to drain that queue was sent before it.
   This includes words for the operation that feeds it through the cascade:
   with core 0 feeding core 1 by cascade, core 0's operand words come first.
   Words needed include those that a draining descriptor waits behind on
   either channel, such as the rest of a descriptor that the other channel
   has started for the same core.
#. A tensor is read by an operation only after the operation that writes it
   has given its ``desc_done``, which follows its last bank write.
   An operation that reads words it writes itself gets old or new words
   depending on timing.
#. A fabric queue, the cascade input or the cascade output is used by one
   active operation at a time; a second one is refused at load.
#. A queue is flushed only when no active slot uses it.

A stall shows in ``BLOCKED``.
Recovery is to abort the slot (``CMD``), flush its queues and resend.

APB
---

The APB slave runs on ``pclk`` and passes each transfer to the ``clk`` side by
a four-phase request and acknowledge handshake through two-flop
synchronizers.
The address, data and direction are held stable while the request is up, so
the ``clk`` side samples them only after its synchronized request.
Their holding register loads only in a ``pclk`` cycle after one with the
request low, and ``presetn`` does not open its clock gate, so it keeps the
transfer's contents for a ``pclk`` cycle after the request falls, which is
longer than the ``clk`` side's synchronized request can stay high.
The ``clk`` side's acknowledge has no ``clk`` reset and falls only with the
request, so each request is served exactly once whatever ``rst_n`` does.
``apb_ready`` is low in every access cycle until the acknowledge is back,
which takes 3 to 6 ``pclk`` cycles.
A read returns the register value in the ``clk`` cycle of the access.
An unmapped address, or a write to a read-only register, completes with
``apb_slverr`` set, and a read of it returns 0.
``apb_ready`` stays low while ``presetn`` is asserted and for every transfer
that the ``clk`` side has not served; while ``clk`` logic is in reset it can
rise only for an access made before the reset.

Scan
----

Every flop is a mux-D scan flop with an inverting output.
Chains stay inside one clock domain and are stitched by location after
placement.

========================  =======  ============================================
chains                    count    path
========================  =======  ============================================
core ``k``, chain ``j``     24     ``scan_in[3k+j]`` to ``scan_out[3k+j]``
spine ``clk``               3      ``scan_in[24]`` to ``[26]``
spine ``pclk``              1      ``scan_in[27]``
========================  =======  ============================================

No chain is longer than about 2,500 flops and none ends on a synchronizer's
first stage.
The core holds about 5,900 flops and the spine about 5,700, so the core has
three chains (about 2,000 flops each) and the spine three on ``clk``; two
would hold about 2,950 each.
Clock gates have their test enable tied to ``scan_en``.

Floorplan
---------

Core
~~~~

First estimate: 26,000 cells at about 0.146 um2 give 3,800 um2, and eight
SRAMs of 16.72 x 42 um give 5,618 um2.
Clock tree, taps, repair and hold buffers add about 12%.
At the required 54% utilization (cells, taps and SRAMs over the core area,
counted on the final placed design) the core is about 18,500 um2, so we start
at about 190 x 97 um.
The SRAMs form one row along the edge away from the spine, in four facing
pairs (MY and R0), so that each pair's 278 signal pins on one 42 um edge
face a shared channel of at least 12 um kept free of logic.
The rows inside the channels are cut away, since soft blockages alone left
logic and repair buffers there, and a soft blockage over each channel keeps
global placement from crowding its mouth.
The logic sits in the band between the SRAM row and the spine-facing edge:
queues and results at that edge, descriptor table and picker in the middle,
lanes under the SRAM row, cascade registers at the west and east edges.
The core routes on M1 to M5 and its grid ends on M5.

.. figure:: core.png
   :width: 100%
   :alt: Routed core: eight SRAMs in four facing pairs along the north edge

   The routed core (190.08 x 95.04 um), drawn by ``make pictures`` from the
   release layout. The SRAMs (gold) stand in four facing pairs along the
   north edge around channels kept free of logic; the logic cells (grey) fill
   the band towards the south edge, which faces the spine and carries the
   core's pins (blue), with the cascade pins on the west and east edges.

Frozen outlines
~~~~~~~~~~~~~~~

The RTL was frozen at commit e117d61, and the outlines with it:

=========  ===============  ================  ============
level      width            height            area
=========  ===============  ================  ============
core       190.08 um        95.04 um          18,065 um2
cluster    784.998 um       221.4 um          173,799 um2
=========  ===============  ================  ============

The core is 3,520 sites by 352 rows, with its core area equal to its die.
The cluster's cores sit 3.24 um inside its die, 6.048 um apart, with a
24.3 um spine strip between the rows.

Cluster
~~~~~~~

Two rows of four cores: the north row R0 with its south edge facing the spine,
the south row MX so that its pins also face the spine and its cascade pins
stay on the west and east edges.
Channels between neighbouring cores are at most 10 um (6 um planned).
The spine strip between the rows is sized by the spine's logic and global
routing (24 um planned).
Fabric in, clock, reset, APB and scan in enter on the west edge near the
spine's centre line; fabric out and scan out leave on the east edge.
The cluster routes signals on M1 to M7; M8 and M9 carry power only.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a later change
of function can be made in the metal and via layers alone.
The flow creates them after global placement from a table for each level
(``flow/core/spares.tsv``, ``flow/cluster/spares.tsv``), in groups placed
beside the logic they are meant to serve.
Each group has one tie cell that holds the spare inputs of the group low,
apart from one input of an ``ao21`` and one of an ``inv`` that the group's
``tiehi`` and ``tielo`` spares drive (*Constants in a revision*).
The gates' outputs are left open.
The same tables serve both speed grades, so each grade carries the same
spares.

Kinds
~~~~~

=========  ============  ====================================================
kind       cell          use in a change
=========  ============  ====================================================
``nand2``  ``NAND2x1``   2-input NAND
``nor2``   ``NOR2x1``    2-input NOR
``inv``    ``INVx1``     inverter, and the select inverter of a 2:1 mux
``ao21``   ``AO21x1``    AND-OR
``oa21``   ``OA21x2``    OR-AND, also an AND of two signals with one input
                         left on the tie (there is no ``x1``)
``ao22``   ``AO22x1``    2:1 mux, with an ``inv`` for the select
``buf``    ``BUFx2``     buffer and hold delay
``dff``    ``SDFHx1``    register, in the scan form of every design flop
``tiehi``  ``TIEHIx1``   new constant 1
``tielo``  ``TIELOx1``   new constant 0
=========  ============  ====================================================

ASAP7 has no 2:1 mux cell, so a mux is an ``ao22`` whose select comes
through an ``inv``.
The kit's delay cells (``HB*xp67``) are on the flow's don't-use list, as
are all ``xp`` and ``x1p`` cells, so hold is mended with ``buf`` spares.
``BUFx2`` is also the buffer that the core's hold repair inserts most often.

Every spare is an RVT cell (``_ASAP7_75t_R``).
RVT is the flavor of nearly every register at both levels and of the
core's hold buffers, and it leaks least of the three.
No spare is SLVT, so spares add cells to the SLVT cap's count without
adding SLVT cells.

Placement
~~~~~~~~~

The standard-cell area of a level is the box between the 1st and 99th
percentile of the placed logic cells in x and in y.
This keeps the pattern off the few cells that stand beside the core's SRAMs
and off the port buffers at the ends of the spine.
A table row is one of two forms:

* a pattern (``6x2``, ``16x1``) puts a group at the centre of each tile of a
  grid of columns by rows over that area;
* an area beside named logic (``u_picker.*``) cuts the flops whose names
  match into as many slices from west to east as the row has groups, and
  puts a group at the median x and median y of each slice.

Each group's cells are put in two rows east of its point and legalized by
the detailed placer, so they stay within a few micrometres of it.
The control areas are those where a change of function is most likely:

=======  ================  ======================================  ======
level    area              beside                                  groups
=======  ================  ======================================  ======
core     pattern           the core's logic band, 6 by 2           12
core     descriptors       ``u_desc_table``                        4
core     picker            ``u_picker``                            3
core     station ports     ``u_queues``, ``u_result``              3, 2
spine    pattern           the spine strip, 16 by 1                16
spine    APB slave         ``u_spine.u_apb.wdata_q``               2
spine    register file     ``u_spine.u_regs``                      2
spine    route tables      ``u_route_table`` of both channels      2
spine    stations          ``u_station`` of the four columns       4
=======  ================  ======================================  ======

The APB slave's groups follow its holding register wherever placement puts
it, which is in the western quarter of the strip, near the APB pins.

Counts
~~~~~~

A pattern group holds 12 spares and a tie cell (1.23 um2).
A control group holds 15 spares and a tie cell (1.49 um2).

==========  =====  =====  ====  =====  =====  =====  ====  ====  ======  ======  ====  =====  =========
level       nand2  nor2   inv   ao21   oa21   ao22   buf   dff   tiehi   tielo   tie   cells  area um2
==========  =====  =====  ====  =====  =====  =====  ====  ====  ======  ======  ====  =====  =========
core        36     36     48    36     24     24     48    24    24      24      24    348    32.5
spine       34     32     54    34     24     24     54    26    24      24      26    356    33.4
==========  =====  =====  ====  =====  =====  =====  ====  ====  ======  ======  ====  =====  =========

The spine's control groups are sized from the first metal change of base
1.4 (register map revision 2 in *Albany-MTI interface*), the smallest patch
we know will be needed:

=================================================  ===================  ==========
patch item                                         cells                beside
=================================================  ===================  ==========
``wdata_q`` bit 11, from ``apb_wdata[11]``          1 ``dff``            APB slave
input path of ``apb_wdata[11]``                    4 ``buf``            APB slave
set: ``BLOCKED`` bit 6 or 22 (both flops give QN)  1 ``nand2``          registers
write data bit 11 and flag in true polarity        2 ``inv``            registers
clear: the ``ERROR`` write decode and bit 11       1 ``nand2``          registers
next state, then the synchronous reset             1 ``ao21``,          registers
                                                   1 ``oa21``
``ERROR`` bit 11 flag                              1 ``dff``            registers
read mux bit 11                                    1 ``ao21``           registers
``ID`` bit 0 to 0, bit 1 to 1 (01 to 02)           1 ``inv``,           registers
                                                   1 ``nor2``,
                                                   1 ``ao21``
new constants in the read mux                      1 ``tiehi``,         registers
                                                   1 ``tielo``
=================================================  ===================  ==========

The input path takes four buffers because bits 0 to 10 of ``apb_wdata``
took two to four each (port buffer, repair and hold) in release 1.3.
The count assumes that the ``ERROR`` write decode, the ``ERROR`` read
select and the ``ID`` select each exist as a net of the base netlist, since
bits 10 to 0 of ``ERROR`` and the slave error of ``ID`` use them.
Where synthesis has merged one away, it is rebuilt from the nearest pattern
group, whose two NAND/NOR gates and two inverters are enough for one
more decode of two existing terms, not for a decode from the address bits.
Each APB group and each register-file group holds one patch, and the spine
has two of each, so it carries the patch twice over.
The register-file groups add an ``ao22`` and a ``buf``, and the APB groups
a ``nand2``, a ``nor2`` and two inverters, for the polarity of the new bit.

The core has no such patch yet.
Its count is set by the utilization band: we keep the spares near 0.2% of
the core area, under half of the room that release 1.3 left below 55%
(54.45% and 54.55%), because repair and the clock tree vary by more than
the spares themselves from one build to the next.
Each core control group holds a sticky flag of the size of the spine's
(a flop and up to eight gates).
The same count serves both grades.
The post-route hold stage of release 1.4 and its smaller margins lower the
hold buffers, which leaves the band more room than the spares take
(*Hold margins*).

Constants in a revision
~~~~~~~~~~~~~~~~~~~~~~~

From base 1.7 on, each group's ``tiehi`` spare drives input ``B`` of the
group's first ``ao21`` in place of the tie net, and its ``tielo`` spare
drives input ``A`` of the group's second ``inv``.
Both tie cells thus have a connected pin in the base, and the two gates keep
constant outputs (1 and 1), as every spare does.
Sign-off's frozen figures take a cell with no connected pin as absent from
the base, so a revision that adds loads to these nets adds no cell.
A revision takes its constants from the group that serves it:

* a new constant 1 is the net of the group's ``tiehi`` spare;
* a new constant 0 is the net of the group's ``tielo`` spare;
* a group without tie spares (the APB slave's) gives a constant 0 from its
  tie net and a constant 1 by base 1.4's rule below.

A revision may leave the gate on the tie cell's net.
Where it uses the first ``ao21`` as logic, that gate's ``B`` is taken off the
``tiehi`` net, and the edit list marks it as freed.
The patch finder takes it only after the group's other ``ao21`` spares, so
that the tie cell keeps its load where it can.
Where a group needs every ``ao21``, the ``tiehi`` net keeps the tie cell's
pin but loses its load, and sign-off has not judged such a revision yet.
A table row with a ``tiehi`` spare must hold an ``ao21``, and one with a
``tielo`` spare two ``inv``, with at most one tie spare of each kind in a
group, or the spare stage stops.

Base 1.4, which releases 1.4 to 1.6 carry, leaves both tie spares open, so
a revision of it takes a constant 1 from a tie-high net of the base whose
cell is nearer the pin than the group, or else from a spare ``inv``,
``nor2`` or ``nand2`` of the group with its inputs on the tie net (revision
2 takes one inverter for ``ID`` bit 0 at each grade), and a constant 0 from
the group's tie net.
The patch finder tells the two kinds of base apart by their netlist, logs
the rule that gave each constant, and stops on a base that matches neither.

Inputs, outputs and scan
~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate, buffer or flop (``D``) is on its group's tie
net, which only the ``TIELOx1`` named ``spare_tie_<n>`` drives, except the
two inputs that the group's tie spares drive.
Spare outputs are unconnected, apart from the tie spares' outputs and the
spare flops' ``QN`` in the scan chain.
Gates, buffers and tie cells are dont_touch, so that repair neither
removes nor resizes them.
Spare flops are left free, because the tree builder stops on a dont_touch
sink.

Each spare flop is clocked and stitched in the base as a register of the
logic it sits beside:

* ``CLK`` is on the clock net of the nearest flop of its area that is
  clocked straight from a clock port, so that it can serve any register of
  that domain. Where no flop of the area is (the APB slave's holding
  register is all behind ``u_spine.u_apb.u_hold_gate``, the route table
  entries behind their own gates), it takes the nearest flop's gated clock.
  The APB groups are therefore on the slave's gated ``pclk``.
* ``SE`` is on that flop's scan enable net and ``D`` on the tie net.
* The chains are stitched after the spares are made, so every spare flop
  is in exactly one chain of its own clock (a spare on ``pclk`` or the
  gated ``pclk`` is in the spine's ``pclk`` chain).

The clock tree at each level (the core's tree builder and the cluster's
H-tree, which takes every sink of ``clk``, ``pclk`` and each clock gate's
output by query) builds the spare flops into the tree.
A change that uses a spare flop moves only its ``D`` and adds loads to its
``QN``, so it adds no clock sink, and the chain through it stays as it is.

No spare flop has a reset pin, as no scan flop does.
When a spare flop is used, its reset is made as every reset of the design:
synchronous, through ``D``, from the reset net of the registers beside it
(an ``oa21`` with ``B`` on that net, as in the patch above).

Names
~~~~~

Spares are named ``spare_<kind>_<n>``, with the kinds of the table above and
``n`` counted from 0 for each kind over the level, in the order of the
table's rows.
The tie cell of group ``n`` is ``spare_tie_<n>`` and its net
``spare_tie_<n>_net``; the tie spares' nets are ``spare_tiehi_<k>_net`` and
``spare_tielo_<k>_net``, numbered as their cells.
A change finds its spares by query (``get_cells spare_dff_*``) and picks the
nearest; the flow's report ``spares.rpt`` lists each group's area, point,
neighbouring flop and clock net.

Cell counts, utilization and targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares are placed standard cells, so they count among the placed cells of
each level, in the core's utilization, and in the totals against which the
SLVT share and the hold-buffer share of cell area are taken.
Fill, decap and tap cells stay out as before.
``scripts/cell_breakdown.py`` lists them as a kind of their own among the
cells that the flow adds.

Measured in the release runs of base 1.4 (runs 39 and 40), with the
post-route hold stage, at both grades (shares of the level's standard
cells, fill, decap and taps left out):

================================  =========  =========  =========  =========
figure                            core       core       spine      spine
                                  937.5      1.0        937.5      1.0
================================  =========  =========  =========  =========
spare cells                       348        348        356        356
spare area                        32.5 um2   32.5 um2   33.4 um2   33.4 um2
share of the level's cells        1.45%      1.46%      1.19%      1.15%
share of the level's cell area    0.79%      0.80%      0.73%      0.71%
core utilization                  54.19%     54.03%     --         --
SLVT cells                        5.36%      7.08%      0.00%      0.00%
hold buffers and pads             2.85%      2.76%      3.68%      3.08%
================================  =========  =========  =========  =========

Without the hold stage and at release 1.3's margins, the core with spares
was at 54.62% and 54.40% (run 36); the stage and its smaller margins took
the hold buffers from about 4.9% to 2.8% of the core's cell area, so the
band's top is 0.8 and 1.0 points away with spares.

Checks
~~~~~~

* Equivalence of the placed core with the RTL: with ``scan_en`` held at 0,
  a spare flop loads its tie and drives only the next flop's ``SI``, so it
  reaches no compared point. The proof keeps registers free and passes
  with the spares in the candidate.
* Sign-off's structure check needs no entry: the spares have no output
  load and their inputs are driven.
* Scan: the chain report lists the spare flops, the floorplan check holds
  every scan flop to exactly one chain, and the scan shift simulation
  shifts through them.
* The four-state check runs on the RTL, which has no spares. In a netlist
  simulation a spare flop is unknown until its first clock edge, and it
  reaches only the next flop's ``SI``, so no control output depends on it.
* The floorplan check holds each level's spares to its table by kind and
  number, every spare input to its group's tie cell (the first ``ao21``'s
  ``B`` and the second ``inv``'s ``A`` to the group's tie spares), every tie
  spare to those inputs alone with no other spare output used, and every
  spare flop to a clock port's tree and to ``scan_en``.
  ``tests/floorplan_faults.py`` plants one fault of each kind at each level.
* The targets check gives the spares' count, area and share at each level,
  and fails when the count differs from the table.

Clock
-----

``clk`` enters at the west edge and runs on M6 along the spine centre line to
the root buffer at the cluster's centre.
The H-tree branches on M6 to the two half-row points, again on M6 to the four
column points, and on M7 north and south to the clock pin of each core at the
middle of its spine-facing edge.
These eight pins are the taps.
Three repeaters stand between the port buffer and the root, and one on each
branch from the root to a half-row point, so that no branch of a trunk net
runs more than 100 um from its driver.
The trunk's 13 buffers (port, three repeaters, root, two branch repeaters,
two half-row and four column buffers) are built SLVT, ``BUFx10`` to
``BUFx24`` after sizing.

The spine's own flops hang off a tap buffer beside each column point, fed
from the half-row net ahead of the column buffer.
Their trees are deeper than a core's, so each column starts early and is
slowed to the middle of the cores' register arrivals by ``BUFx2`` delay
stages at placement.
After routing, the clock balance stage may move each half-row and column
buffer one step slower in threshold voltage (SLVT to LVT), and each spine
tap with its delay stages from LVT to SLVT or RVT, which changes no wire.
Every other clock buffer at both levels is LVT or SLVT, and clock gates are
``ICGx2`` or larger.

Port budgets do not see the insertion delay: the constraints count every
port budget from the mean clock arrival of the level's registers, and the
abutting clusters' clocks must meet within the window of *Abutment of the
fabric ports*.
At each corner the count starts at the clock pin of the register whose
arrival lies nearest that corner's mean, as sign-off picks it with the
corner alone. The flow's sessions that time both corners on the routed
layout (the last hold repair and the hold comparison) give each corner a
mode of its own, so that each corner counts from its own register there
too. The tree stages and the stock stages up to routing, which time on
estimates, count both corners from one register.

=========================  ========================  ==============  ==============
at SS, late (ps)           plan                      937.5 MHz       1.0 GHz
=========================  ========================  ==============  ==============
port to root output        about 185                 183.5           183.8
root output to taps, mean  about 130                 129.1           135.3
tap spread                 within 20                 2.6             3.1
core, clock pin to flops   about 210                 203.1 to 218.4  201.5 to 219.7
spine flops                --                        500.5 to 539.5  503.7 to 543.5
insertion delay            at most 595, goal 585     539.5           543.5
skew, cluster              at most 100               39.1            39.8
SLVT cells of the tree     --                        12 of 13        11 of 13
=========================  ========================  ==============  ==============

The insertion delay is the latest late arrival of the rising edge of
``clk`` at SS over the clock pins of every register of both levels, and the
skew the spread of those arrivals.
Clock gates are not endpoints and are left out, and so are the SRAMs, whose
clock pins are reported beside the skew because they hang off the same tree.
The figures above are the routed trees of run 49 on sign-off's extraction,
which the flow now runs itself (*Hold margins*); in both the latest flop is
a spine flop behind a clock gate.
The tree's report (``make htree`` and the final report of the cluster's
flow) adds each core's own range of late arrivals, from the table that the
core's views carry, to its tap's arrival, and reads every spine flop.
Flat timing reads every register, and ``make targets`` judges its insertion
delay, skew and tap spread.
Any other spread carries a name of its own.

Release 1.6 had one repeater between port and root, LVT trunk buffers and the
spine taps on the column nets: 592.5 and 601.6 ps of insertion delay.
On sign-off's extraction a 200 um stage of its trunk cost 75 to 100 ps, most
of it in the wire, where a 100 um stage of the new trunk costs 33 to 48 ps,
and an SLVT buffer is about 6 ps faster than LVT at these loads.
The project's goal of 585 ps leaves 10 ps beside the 595 ps limit, because
two builds of one RTL differed by 9.1 ps in release 1.6.
Hold between the taps is timed where it binds: sign-off times every level at
SS and FF, and flat timing the core-to-core cascade and the paths between
spine and cores at both corners.

The tree step times the tree on global routes, with the resistance and
capacitance per micron that sign-off's extraction gave the routed trunk (M6
and M7, 15.3 ohm and 0.135 fF, vias included) and the spine's routed clock
nets (39.7 ohm and 0.141 fF).
Global routes see the detours round the spine's own wiring, which a
placement estimate misses: in run 53 that estimate lay
up to 35.4 ps below the routed taps, one trunk stage alone 10 ps.
Its tap arrivals and insertion delay must lie within 25 ps of the routed
report's (``make htree-report``).
The bound is a check of the tree step, and no goal is judged on the estimate.

Inside the core each SRAM's clock comes from its bank's gate and a clock
buffer beside the SRAM, hung on the register tree as many buffers above a
leaf as bring the SRAM's late arrival nearest the registers' mean; the
tree's sizing step then takes the gates and buffers with the rest.

Hold margins
~~~~~~~~~~~~

Every routed stage (clock balance, port budget pads, hold repair, final
report) writes its layout as DEF and has OpenROAD extract it with the
platform's rules, its first model and the platform's cut resistances, which
is what sign-off does on the final DEF.
The layout tool's own extraction gave the long clock nets less coupling than
sign-off's (the H-tree's root net 21.1 against 27.4 fF), so up to release
1.6 the flow saw the cluster's clock 22 ps early at FF and 28 ps at SS.
In run 49 the flow's final SPEF equalled sign-off's byte for byte, but for
its date line, at both levels and both grades.

Hold is repaired at FF in every stage that repairs, each time with the
level's margin: after the tree, after global routing, and last after
routing, read for both corners (``flow/common/hold_repair.tcl``, after the
fill at the core and after the port budget pads at the cluster).
The last stage takes out the fill, pads only endpoints under the margin,
places the new cells with every other cell locked, routes only their nets
again and fills once more.
Its margin covers how much better its own session, which loads both
corners, each in a mode of its own, reads hold than sign-off does, which
loads one.
``make hold-compare`` times every register and clock gate pin among
sign-off's 200 worst hold endpoints of each path group in both ways, and
every port, and fails where the flow reads more slack than the level's
margin (registers) or the cluster's margin (its ports).

The margin is the largest gap over both grades plus its drift between
them, rounded up to the whole picosecond.

=======  ================================  ==========================  ======
level    largest gap, worst hold (run 49)  drift of the largest gap    margin
=======  ================================  ==========================  ======
core     0.82 ps (1.0 GHz)                 0.77 ps                     2 ps
cluster  0.07 ps (937.5 MHz)               0.07 ps                     1 ps
=======  ================================  ==========================  ======

The gap here is the stage's final hold WNS at FF less sign-off's.
Release 1.4 set the rule with the stage on the layout tool's extraction:
gaps of 2.3 and 8.0 ps and margins of 5 and 11 ps.

Core port budgets
-----------------

One set of budgets serves all eight placements.
Each budget is the port's input or output delay, counted from the mean clock
arrival at the core's registers, and the core keeps the rest of the 1034.7 ps
that remain of the 1066.7 ps period after the 32 ps setup uncertainty.

* Data inputs (queue writes, descriptors, cascade words, reset) feed logic
  ahead of their first register, so they keep 504.7 ps inside and give the
  outside 530 ps.
* Credit inputs (``res_credit``, ``cout_credit``) go straight into a counter,
  and every output leaves a register at the edge, so these need about 150 ps
  inside and give the outside 700 ps.
  The merge's credits to the far cores and the far cores' queue credits to
  their stations need it: flat timing measured up to 679 ps outside.
* A cascade link is a core output (334.7 ps inside the sender), 20 ps of tap
  spread, about 5 ps of wire across the 6 um channel and a data input
  (504.7 ps inside the receiver): 864 ps, which fits the 1034.7 ps.
* On a spine link the spine's flops can sit anywhere inside the cluster's
  100 ps skew, which leaves the spine 430 ps (data) or 600 ps (credits and
  outputs) for its register, its wires across the strip and its setup.
* For hold, a sender's output does not change before its own mean arrival
  (output delay 0 at the minimum), and a receiver takes data up to 20 ps
  ahead of its own mean arrival (input delay -20 ps), which covers the tap
  spread. Any further offset between the spine's flops and a core's taps is
  the spine's to pad, because its own tree decides that offset.
* The scan ports run to the cluster's west and east edges, up to 700 um
  away. They take 700 ps outside in the functional mode, and in the shift
  mode the tester's 40% of the 10 ns period plus 1 ns of the cluster's
  wiring.

==================  =========================================  ======  =========  ==========
link                core ports                                 side    delay max  delay min
==================  =========================================  ======  =========  ==========
spine to core       ``rst_n``, ``qin*``, ``desc_valid``,       input   530 ps     -20 ps
                    ``desc_slot``, ``desc_data``
credits             ``res_credit``, ``cout_credit``            input   700 ps     -20 ps
cascade in          ``cin_valid``, ``cin_data``                input   530 ps     -20 ps
outputs             ``qcredit``, ``desc_done``, ``res_*``,     output  700 ps     0 ps
                    ``stat_*``, ``cout_*``, ``cin_credit``
scan, functional    ``scan_in``, ``scan_out``                  both    700 ps     -20 ps, 0
scan, shift         ``scan_in``, ``scan_out``                  both    5000 ps    -20 ps, 0
==================  =========================================  ======  =========  ==========

Flat timing across both levels with extracted parasitics checks every port
path of every placement against these budgets (see the timing summary of
the neighbour paths in the run records), and fails on any pin outside its
budget.
A pin's outside share is measured at the core's pin.
For an output, the setup and hold requirements of its loads outside are
carried back to the pin across the outside path, so a pad that the spine
adds counts for the outside.
The timer places a hierarchical pin at its net's driver, so the short wire
inside the core is credited to the outside as well (0.2 to 0.3 ps on the
result outputs); the timing summary gives the share at the loads beside it.

The cluster's flow times every core port at its budget, not at the core's
own timing: a core output leaves at the core's mean clock arrival plus the
334.7 ps it keeps inside, and a core input is needed at that mean plus its
outside budget.
The core's outputs mostly leave 150 ps earlier than that, and without it the
spine's placement put a station register 400 um from its core on a queue
credit, and buffered the scan ports' wires to the edges no faster than the
whole cycle needed, so that 19 pin results lay outside their budgets.
Sign-off's constraints are the core's real views.

The spine meets the hold budgets by pads, in the cluster's flow.
After routing and the clock balance, every core output whose outside share
of hold lies under 10 ps at SS gets a buffer before its loads in the spine,
and only those nets are routed again.
The outputs that need them are captured by the spine columns clocked
latest, which the clock balance cannot bring forward by a change of
threshold voltage; in release 1.1 these were the result outputs of cores 1,
2, 5 and 6 (72 pads), and the run records name each release's.

Power
-----

The core's grid uses M1 and M2 follow-pin rails and M5 straps over the SRAMs'
M4 supply stripes; its supply pins are its M5 straps.
The cluster's grid is an M8 and M9 mesh fed from bump sites on M9, joined to
the cores' straps through M6 and M7.
Static IR drop is limited to 2.5% per rail: 0.7% inside the core and 1.8% at
the cluster, with each SRAM counted at 3.5 mW.

Power is measured by sign-off on the testbench's sustained workload at the
typical corner, with 3.5 mW added for each SRAM.
The processor carries about 100,000 tiles, so each milliwatt of a core is
about 800 W of the processor.

=====  ==========  ===========  =================
level  target      release 1.1  with bank gates
=====  ==========  ===========  =================
core   <= 44 mW    53.96 mW     about 35.2 mW
tile   <= 360 mW   436.5 mW     about 286 mW
=====  ==========  ===========  =================

The last column is the expectation from the bank counts below; the README
gives each release's measured figure.

In release 1.1 the eight SRAMs were 49.28 mW of the core's 53.96 mW:
28.0 mW specified, 1.03 mW leakage and 20.19 mW internal, nearly all of it
the model's 1.345 pJ on each edge of a free-running clock.
The picker reads at most two banks and writes one in a cycle, and on the
workload 4,184 of a core's 60,952 bank-cycles are accesses, so gating each
bank's clock by its access (*Bank clock gates*) removes about 18.8 mW a
core.
The run record *Power of release 1.1, and what gating the banks' clocks can
remove* gives the arithmetic.

The rest of the core drew 4.68 mW in release 1.1: registers 2.45 mW (the
four lanes' pipeline registers 1.33 mW, descriptor table 0.32, queues 0.25,
results 0.14, picker 0.19), clock tree 1.59 mW, logic 0.60 mW and the
register clock gates 0.04 mW.
No further gating is taken in release 1.2.
Stopping every register's clock whenever its value holds could remove at
most the registers' 2.45 mW and part of the tree's 1.59 mW, less than a
quarter of what the bank gates remove.
The largest group, the lanes' pipeline registers, holds the core's worst
setup paths (the accumulate in P5), where an enable would cost the margin.


Speed grades
------------

The tile's clock is the weight-streaming link's lane rate divided by 16.
The design is built in two speed grades from the same RTL, outlines,
floorplan and H-tree:

=========  ===========  ============  ============  ====================  ==============================
grade      link lane    ``clk``       fabric        build                 sign-off configurations
=========  ===========  ============  ============  ====================  ==============================
937.5 MHz  15 Gb/s      1.0667 ns     30 Gb/s       ``make``, ``build/``  ``core``, ``cluster``
1.0 GHz    16 Gb/s      1.000 ns      32 Gb/s       ``make GRADE=1g0``,   ``core_1g0``, ``cluster_1g0``
                                                    ``build/1g0``
=========  ===========  ============  ============  ====================  ==============================

Each fabric channel carries one 32-bit word a cycle, so its rate follows
the clock: 32 Gb/s a channel at 1.0 GHz.
The 937.5 MHz grade is the released design and the default build.
The 1.0 GHz grade is a second build of it: synthesis, layout and sign-off
at a 1.000 ns ``clk`` in the functional mode.
Its constraints (``constraints/1g0``) and sign-off configurations are
written from the 937.5 MHz ones by ``scripts/grade_constraints.py``, which
changes only the clock period, the bounds of one period and the core's
data-input budget; ``make grade-constraints`` checks that they match.
Both configurations include the same locked limits, whose period of
1.0667 ns is a longest period.

Targets
~~~~~~~

Every target holds at both grades, with only the clock's period changed:

================================  =========================================
target                            both grades
================================  =========================================
``clk`` in ``func``               1.0667 ns or 1.000 ns; SS 0.63 V 100 C,
                                  5% OCV, hold also at FF
uncertainty                       32 ps setup, 8 ps hold
``pclk``, scan shift              100 MHz, asynchronous; 100 MHz
port delays                       fabric 430 ps, APB 5.0 ns
latencies                         west to east at most 5 cycles, west to a
                                  core's queue at most 4
throughput                        1000 per mille
outlines, utilization             frozen outlines, 54% in the core
layers                            core M1-M5, cluster M1-M7, M8/M9 power
SLVT                              at most 28% at each level
static IR drop                    2.5% a rail (0.7% core, 1.8% cluster)
clock                             insertion at most 595 ps, skew at most
                                  100 ps, taps within 20 ps
hold buffers and pads             under 8% of cell area at each level
core port budgets                 held in all eight placements, confirmed by
                                  flat timing across both levels
power on sign-off's workload      core at most 44 mW, tile at most 360 mW
================================  =========================================

Sign-off's workload runs at each grade's period (its ``+period_ns``), so a
grade's power is at its own clock.

Core port budgets at 1.000 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 1.000 ns, 968 ps remain after the 32 ps setup uncertainty, 66.7 ps less
than at 937.5 MHz.
The data inputs give 40 ps of it and every other port keeps its 700 ps
outside:

* Data inputs (queue writes, descriptors, cascade words, reset) keep 478 ps
  inside and give the outside 490 ps.
  The core's worst port path at 937.5 MHz is one of them (a queue write's
  ``qin0_queue`` to a queue entry's clock gate, 470.7 ps inside), and the
  1.2 layouts timed at 1.000 ns placed every spine-to-core data input at
  476 ps or less outside (the run record *Release 1.2 at 1.000 ns*).
* Credit inputs and outputs keep 700 ps outside and 268 ps inside: an
  output leaves a register at the core's edge, and a credit enters its
  counter directly, which need about 150 ps.
* A cascade link is a core output (268 ps inside the sender), 20 ps of tap
  spread, about 5 ps across the channel and a data input (478 ps inside the
  receiver): 771 ps, which fits the 968 ps.
* Hold budgets are those of 937.5 MHz (-20 ps at inputs, 0 at outputs),
  and scan keeps 700 ps outside in the functional mode and the shift
  budgets in the shift mode.

==================  =========================================  ======  =========  ==========
link                core ports                                 side    delay max  delay min
==================  =========================================  ======  =========  ==========
spine to core       ``rst_n``, ``qin*``, ``desc_valid``,       input   490 ps     -20 ps
                    ``desc_slot``, ``desc_data``
credits             ``res_credit``, ``cout_credit``            input   700 ps     -20 ps
cascade in          ``cin_valid``, ``cin_data``                input   490 ps     -20 ps
outputs             ``qcredit``, ``desc_done``, ``res_*``,     output  700 ps     0 ps
                    ``stat_*``, ``cout_*``, ``cin_credit``
scan, functional    ``scan_in``, ``scan_out``                  both    700 ps     -20 ps, 0
scan, shift         ``scan_in``, ``scan_out``                  both    5000 ps    -20 ps, 0
==================  =========================================  ======  =========  ==========

The cluster's flow times the core ports at these budgets, with the core
keeping 268 ps inside an output, as at 937.5 MHz with 334.7 ps.

Power at the picker's full rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's workload accesses 4,184 of a core's 60,952 bank-cycles, so the
power goals say little of the most that the picker can issue: two bank
reads and one bank write a cycle, with the four lanes busy.
The workload holds a steady window between two snapshots of the
performance counters in which every core issues a step a cycle to its four
lanes with two bank reads (1,388 cycles at 937.5 MHz, 1,410 at 1.0 GHz);
its results are written only once a 128-step accumulation ends.
Sign-off's power over that window alone (``make peak-power``, which takes
the window from ``signoff/*_peak.toml`` after ``make peak-window`` has found
it again in the simulator) gives the reads and the lanes; a write a cycle
adds the SRAM model's 2.69 pJ for the two edges of its gated clock and
about 0.1 mW of its data pins, and the result path's hundred or so
registers add less than 0.1 mW, which the table leaves out:

================================  ==========  ==========
figure (mW)                       937.5 MHz   1.0 GHz
================================  ==========  ==========
core, the steady window           40.84       41.54
- eight SRAMs                     34.29       34.64
  (3.5 mW each specified, their
  clocks 5.07 and 5.40)
- clock tree                      1.52        1.73
- registers                       3.11        3.32
- logic                           1.83        1.97
a bank write a cycle              2.52        2.69
its data pins                     0.10        0.10
core at the picker's full rate    43.5        44.3
spine's own cells, the window     4.33        4.70
tile at the picker's full rate    352.0       359.3
================================  ==========  ==========

The tile is the cluster's own cells over the same window and eight cores
at the full rate.
At 937.5 MHz the core's 44 mW and the tile's 360 mW hold at the picker's
full rate. At 1.0 GHz the core is about 0.3 mW over 44 mW and the tile
within 360 mW. On sign-off's workload both grades are well within both
goals. The core's and tile's totals are from the release runs of base 1.4,
spares included (``make peak-power``); the split of the core's window
below its total is release 1.3's.
Base 1.8, the delivered base, gives the core 43.6 and 44.5 mW and the tile
353.1 and 360.5 mW at the full rate (run 58), so at 1.0 GHz the core and
the tile are each 0.5 mW over their goals; the SRAMs' share (34.29 and
34.64 mW) is unchanged and the H-tree is the cluster's.
These figures rest on the typical-only SRAM model and its specified 3.5 mW,
and the write is added by arithmetic, so they are estimates.

Metal revisions
---------------

A revision changes metal and via layers only, on M1 to M5, builds its logic
from the spares, and raises the low byte of ``ID`` (*Albany-MTI interface*,
*Register map revisions*).
Base 1.8 carries register map revision 2 in its RTL and has no revision of
its own.
Revision 2 was made in metal on base 1.4 and on base 1.7 by the flow in
``eco/``: RTL, model and testbench patches, a patch finder that finds the
change's terms by function, a layout step that only connects and
disconnects pins and routes the changed nets on M2 to M5, and a sign-off
configuration for each grade with a ``[frozen]`` table against the base's
routed layout.
That flow is outside the build, since its patches apply to the RTL of
revision 1.
