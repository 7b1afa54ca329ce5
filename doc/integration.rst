Integration notes
=================

The cluster is abutted west to east in rows of clusters, and every cluster of
a row receives the same clocks and resets.
These notes give what the chip top must provide and what it can rely on.
Ports and registers are in the *Albany-MTI interface*.

Clocks
------

``clk`` (937.5 MHz) and ``pclk`` (100 MHz) are independent.
``clk`` enters at the west edge near the spine's centre line and feeds the
cluster's own H-tree.
The fabric ports are budgeted at 430 ps of external delay on both edges,
counted from the mean arrival of ``clk`` at the cluster's port registers, so
the chip's clock distribution must deliver ``clk`` to abutting clusters with
their port registers' arrivals aligned (the tree's insertion delay is in the
timing summary).
In scan shift both clocks run at 100 MHz from their own ports and
``scan_en`` is held at 1.

Resets
------

* ``rst_n`` and ``presetn`` are asynchronous at the pins and synchronized
  inside. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``presetn``
  for at least 8 ``pclk`` cycles.
* The fabric reset (``rst_n``) is applied to a whole row of clusters
  together. Its release at two abutting clusters must lie within 48 ``clk``
  cycles of each other, because a receiver grants its first credit 64 cycles
  after its own internal reset ends; a sender released later than that loses
  the grants and its link stays idle until the next reset.
* ``rst_n`` clears the route tables. Software reprograms them, and the
  cascade exit registers, after every ``rst_n``.
* ``presetn`` alone does not disturb fabric traffic.

Fabric links
------------

Each channel is a 32-bit word, a 5-bit tag, a valid and a credit return, one
word per cycle.
Credits are owned by the receiver: a sender's counter starts at 0 after
reset, and the receiver grants its buffer depth (8) once out of reset, then one
credit per freed entry.
A word sent without a credit, or while the receiver is in reset, is dropped
and counted in ``RESET_DROPS`` (the latter) or overflows the ingress buffer
(the former, a protocol error that the cluster does not detect).

Software must keep to the sender rules of the specification (*Sender rules*).
A stalled channel shows in ``BLOCKED``; recovery is a slot abort and a queue
flush through ``CMD``.

Scan
----

Twenty-eight chains run from ``scan_in`` on the west edge to ``scan_out`` on
the east edge: three per core (``3k`` to ``3k + 2`` for core ``k``), three for
the spine's ``clk`` flops (24 to 26) and one for its ``pclk`` flops (27).
Each chain stays in one clock domain and holds at most about 2,500 flops.

Power
-----

The cluster's supply is an M8 and M9 mesh fed from bump sites on M9.
Static IR drop inside the cluster is budgeted at 1.8% of the supply, and at
0.7% inside each core, so the chip grid must hold its own drop to the
remainder of the chip's budget.
