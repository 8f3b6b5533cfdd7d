Run c14: the timing ECO stopped on a spare beside a slice register
==================================================================

``make signoff VIEWS_RUN=c14 SIGNOFF_ARGS=--record`` in a fresh clone of
commit ba56d44, with an empty ``build/`` and home folder, at 8 threads. The
flow ran through routing and sign-off's extraction for the ECO, and the
timing ECO stopped in its first round::

   u_trellis.state_metric\[9\]$_SDFF_PP0_ (sg13g2_sdfrbpq_2) overlaps spare_g26_nand2_0 (sg13g2_nand2_1)
   [ERROR DPL-0033] detailed placement checks failed.

The ECO upsized the slice register, which the slice placement fixes in
place, from ``sg13g2_sdfrbpq_1`` to ``_2`` for the capacitance on its Q
(``sg13g2_sdfrbpq_2`` is 17.28 um wide, one site more than ``_1``). The
locked spare gate stood right beside it, so neither could move. In release
1.2 the neighbour of a slice register is a movable cell, which legalization
pushes aside. The spares stage now keeps two sites clear on both sides of
each of the 1,328 fixed slice registers while it legalizes the spares: on the
same placement no spare cell abuts a fixed register (11 did before).

Up to the ECO the run read as expected. The clock-tree stage hung the spare
flops of 8 islands on leaves with room and gave 39 islands a leaf buffer of
their own, and the ``clk_ring`` entry buffer now stands 15.8 um from its pin
(31.1 um in run c13). At the ECO's start the routed database read setup
+0.051 ns at the slow corner and hold +0.043 ns at the fast one.

Nothing after the ECO ran: no views, no sign-off run and none of the own
scripts, and no row of ``runs/signoff.csv`` was written.
