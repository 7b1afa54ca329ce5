Flat timing and the core's port budgets
=======================================

The first flat run across both levels (commit 527d24b: routed cluster,
routed core read once for each of the eight copies, extracted parasitics,
one session for each mode and corner) met setup and hold everywhere, but
192 core input pins took more than the 530 ps outside share that the core's
constraints give them, at SS, in the functional mode::

  u_core3/desc_data[117]  input  outside 703.3 ps  budget 530  slack +122.5
  u_core1/desc_data[117]  input  outside 685.9 ps  budget 530  slack +143.0

The worst path started at the station's ``is_command`` register, which
selected between an assembled descriptor and a ``CMD`` command for all
128 bits of ``desc_data``; the select went through ten buffer stages
(522 ps to 1134 ps in the path). A command defines only bits 4:0, so the
select now reaches those five bits alone (commit 5c50a25, in
``spine_station``).

The rerun (commit 8412318) brought the descriptor pins inside their share.
What stayed over was of three kinds:

==========================  ===============  ======  ====================================
pins                        worst outside    budget  cause
==========================  ===============  ======  ====================================
far cores' ``qcredit``,     637 ps           530     output registers at the edge; the
``cout_valid``, results                              spine's registers sit far away
``res_credit`` of core 4    601.5 ps         530     the merge's credit crosses the cluster
scan ports, shift           4625.8 ps        4000    tester's share plus the cluster's wire
==========================  ===============  ======  ====================================

Outputs and credit inputs enter or leave a register at the edge and need
about 150 ps inside the core, so their outside share went to 650 ps and,
after the next run still measured 679 ps on the far column's queue credits,
to 700 ps; scan ports got 700 ps in the functional mode and 5 ns in shift.
The specification's derivation (Core port budgets) gives the final set.
