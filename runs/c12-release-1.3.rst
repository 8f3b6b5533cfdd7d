Run c12: release 1.3 rebuilt from a clean checkout of the release commit
========================================================================

``make signoff VIEWS_RUN=c12`` (without ``--record``) in a fresh clone of
commit 56096ac, the release commit of 1.3, with an empty ``build/`` and home
folder, from 19:59:21 to 21:37:21 (98 minutes). That commit adds to 356d4f6
only the record of run c11, the README and the figures of the views and
integration guides.

The verdicts::

   SIGNOFF PASS serifos_saic_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both ``record`` checks passed (16 of 16 items each), and the own scripts
ended with ``sign-off scripts: 0 failed`` (scan shift 1,180 and 1,174 bits,
``XCHECK PASS``, views load and SDC checks PASS, ``clock check: 15 passed, 0
open, 0 failed``, lanes, model, floorplan and the ECO probe). The ``drc``
check took 39:00 on the ECO database and 33:57 on the base one, side by side.

Every figure of both ``report.json`` files equals that of run c11 except
``rtl_simulation_s``, the bench's run time. The views manifest gives the
same database checksum as in c11 (``80caf548...``), and the Liberty models,
the LEF and the netlist are the same files. The views' ``README.rst`` is the
updated guide, the SDC headers name run c12, the SPEF files differ only in
their ``*DATE`` line and the GDS in its time stamps. So every figure of the
c11 record holds for this run too.
