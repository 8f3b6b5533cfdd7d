Run c7: make signoff from a clean checkout of the 1.1 release commit
====================================================================

``make signoff VIEWS_RUN=c7`` in a fresh clone of commit eb10b1c, with an
empty ``build/`` and home folder, at 8 threads, from 22:52:47 to 23:55:31
(62:44). Commit eb10b1c is commit 3c7027b of run c6 with the
``runs/signoff.csv`` that run c6 wrote, the layout picture and its script, and
the record of run t1. The run went without ``--record``, so the ``record``
check compared its figures with that file.

The verdict::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``sign-off scripts: 0 failed``: scan shift (1,180 bits through 8
chains), four-state reset check, lanes 6 and 12 with the contention case,
model check, floorplan and slice checks (1,328 slice registers, 0 outside
their band), views load test, and the standalone constraints against their
source (164 slacks per mode and corner, largest difference 0.000004 ns). The
clean clone's ``runs/signoff.csv`` was left unchanged.

Every stage gave the figures of run c6: the flow's slack at each stage, the
ECO's 298 changed cells and 1,655 rerouted nets, and sign-off's figures. The
tables that ``scripts/run_figures.py`` prints from the two runs' reports
(slack by mode and corner with its path, clock arrivals, IR drop and power)
are identical; run c6's record holds them. Power 22.71 mW, setup
+0.111 ns, hold +0.045 ns, cell area 836,384 um2.
