Core, first layout
==================

The first full run of the core flow, synthesis to GDS, on the complete RTL
(commit 7335f25, before the outline and chain changes that it led to).

Synthesis gave 19,464 cells with 5,913 registers, against the 26,000 of the
plan. Four lanes is the largest accepted size, so ``LANES`` stays at 4; the
lanes came in at about 2,300 cells each instead of the 4,000 the plan
assumed.

Timing closed at every stage at SS with scan flops, clock gates, 5% OCV and
32 ps uncertainty:

=================  ====================  ====================
path               placed, ideal clock   after the tree
=================  ====================  ====================
input ports        +70.7 ps              +23.4 ps
accumulate loop    +73.3 ps              +40.0 ps
pick loop          +124.7 ps             +59.3 ps
SRAM address       +166.7 ps             +158.8 ps
SRAM read          +479.6 ps             +393.0 ps
=================  ====================  ====================

Routed: worst setup +29.4 ps (``qin0_valid`` to ``u_picker.unclaimed[3]``),
hold +6.65 ps, no router violations.

Two misses decided the next run:

* Two chains of 2,957 and 2,956 flops, over the limit of about 2,500. We
  added a third chain per core (and a third ``clk`` chain in the spine,
  whose 5,700 flops had the same problem), recorded as W4 in the review.
* Utilization 53% on the final design against 54%. The height went from
  97.2 um to 95.04 um (352 rows), which the next run measured at 53.84%.
