Run c10: release 1.2 rebuilt from a clean checkout of 0e133b4
==============================================================

``make signoff VIEWS_RUN=c10`` (without ``--record``) in a fresh clone of
commit 0e133b4, with an empty ``build/`` and home folder, at 8 threads, from
06:25:02 to 07:40:18. That commit holds the release commit 77d3881 and the
README that names it, so this run also checks ``runs/signoff.csv`` of run c9.

The verdict::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check passed (16 of 16 items), and the own scripts ended with
``sign-off scripts: 0 failed``, the clock check with 15 passed, 0 open and
0 failed. The slack, clock-arrival, IR and power tables that
``scripts/run_figures.py`` prints from this run's ``report.json`` and
``sta.tsv`` are identical to those of run c9, so every figure of the c9
record holds for this run too. The ``drc`` check took 28:56.
