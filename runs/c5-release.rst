Run c5: the release run of Serifos-SAIC 1.0
===========================================

``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=c5`` in a fresh clone of
commit f3e06ad, with an empty ``build/`` and home folder, at 8 threads, from
15:31:15 to 16:33:07 (62 min; a CI run shared the machine for its first
four minutes). Since run c4 (commit d9f4c88) the commits changed run records,
documents, ``scripts/run_figures.py`` and the test data of run v4; no input of
the flow changed.

The verdict::

   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``sign-off scripts: 0 failed``: scan shift (1,180 bits through 8 chains),
XCHECK PASS, lanes 6 and 12 with the contention case, check_model, the
floorplan check, the slice check (1,328 registers, 0 outside their band),
``make check-views`` and ``make check-views-sdc``.

Every figure equals run c4's: the ``runs/signoff.csv`` that ``--record``
wrote is byte for byte the one of c4, and the slack table by mode and
corner, the clock arrival table, the IR drop and the power figures printed
by ``scripts/run_figures.py`` from the two runs' reports are identical (see
the c4 record for the tables). The mutant check passed with 27 of 30 and 19
of 20 caught; mutant 14 stayed a survivor in this run and was not set aside,
so mutant 32 was not drawn (run v4). The views' manifest reads::

   # run c5, commit f3e06ad (clean working tree), database build/flow/eco/serifos_saic.odb

Stage times, from the run's time-stamped log: synthesis to the clock tree
3:25, routing 14:00, final database and sign-off's parasitics for the ECO
1:52, ECO and its GDS 10:10, views 1:34, ``signoff run`` 27:19, own scripts
3:32.
