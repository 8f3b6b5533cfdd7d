Run c3: make signoff from a clean checkout, with the ECO kept off sg13g2_buf_1
==============================================================================

``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=c3`` in a fresh clone of
commit fc9d497, with an empty ``build/`` and home folder, at 8 threads, 12:47
to 13:41 (54 min; this machine ran every stage about 2.5 times faster than the
one of runs c1 and c2).

The ECO of this commit answers run c2's misses. It bars ``sg13g2_buf_1`` from
its repair, upsizes every driver within 20% of its Liberty capacitance or
transition limit on sign-off's parasitics before the reroute (29 drivers,
among them ten ``sg13g2_buf_1`` between 240 and 283 fF), and then extracts the
routed result and resizes cells in up to two more rounds. The stages up to the
routed database gave the same figures as c2 (+0.140 ns setup and -0.151 /
-0.120 ns hold before the ECO, by the flow's extraction).

=====================================  ===============  ================
Stage                                  Setup WNS / TNS  Hold slow / fast
                                       (slow, ns)       (ns)
=====================================  ===============  ================
final, flow's own extraction           +0.140 / 0       -0.151 / -0.120
ECO, after repair before routing       +0.184 / 0       +0.172 / +0.045
ECO round 2, routed and extracted      +0.181 / 0       +0.171 / +0.049
ECO end                                +0.181 / 0       +0.171 / +0.049
=====================================  ===============  ================

Round 2 found no pin within 5% of its limit and no setup miss, and changed
nothing. The verdict::

   SIGNOFF FAIL serifos_saic (not signed off): 25 passed; failed: routing, drc, slack, electrical

Slack (+0.1809 ns setup, +0.0486 ns hold) and electrical (no pin over; the
worst capacitance 45.96 fF of 64 on an SRAM output) passed their items; they
failed only because the pending file still named them. Routing and DRC failed
on minimum area: 8,487 Metal2, 942 Metal3 and 206 Metal4 markers in the
router's checker, and 39,414 M2.d, 5,418 M3.d and 1,604 M4.d in the kit's deck,
with four M2.a and four M2.b markers. The cause is the ECO's round 2: it ran
``extract_parasitics`` on its own database, which drops the router's patches,
and wrote the database after it. Commit d9f4c88 extracts a written copy in a
session of its own instead; rerun on c3's routed database, that ECO gave the
same slack and a routing check that passed 6 of 6 items
(``signoff run --only routing,slack,electrical,antenna``).

Every own script passed: scan shift (1,180 bits through 8 chains), the
four-state check, lanes 6 and 12 with the contention case, the model, the
floorplan and slice checks (1,328 slice registers, 0 outside their band), the
views load test and the standalone SDC check.

=================================  ========
Stage                              Wall
=================================  ========
synthesis                          0:25
floorplan, macros and pins, grid   0:08
placement                          1:18
scan                               0:14
clock tree and repair              0:52
global and detailed route          12:06
final database and GDS             0:43
sign-off's parasitics for the ECO  0:49
ECO and its GDS                    8:22
views                              1:14
``signoff run``                    24:44
own scripts                        3:21
=================================  ========
