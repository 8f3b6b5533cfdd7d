Run c16: release 2.0 rebuilt from a clean checkout of the release commit
========================================================================

``make signoff VIEWS_RUN=c16`` (without ``--record``) in a fresh clone of
the release commit 95212ed, with an empty ``build/`` and home folder, at 8
threads, from 05:22:40 to 06:37:41 (75 minutes). It read::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check passed (16 of 16 items) against the rows of
``runs/signoff.csv`` that run c15 wrote. Of the 87 figures in the sign-off
report, all equal those of run c15 except ``rtl_simulation_s``, the time of
the RTL simulation. The database after the timing ECO has the sha256 of run
c15's (``90aabd9f...``, in the views' manifest). The own scripts ended with
``sign-off scripts: 0 failed``:

====================================================  ====================================================
Script                                                Result
====================================================  ====================================================
scan shift                                            ``scan_shift: PASS, 1182 bits through 8 chains``
four-state check                                      ``XCHECK PASS: no unknown control output in 397 cycles after reset``
slice check                                           1,328 slice registers, 0 outside their band
spare check and probe, routed                         ``spare check: PASS``, ``spare probe: PASS (good database accepted, 4 damaged copies refused)``
views load test, standalone SDC                       ``views_check: PASS``, ``views_sdc_check: PASS``
clock check                                           ``clock check: 15 passed, 0 open, 0 failed``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
====================================================  ====================================================

The figures of run c15's record therefore stand for this run, the power of
23.47 mW against 23.0 mW among them. The views' ``README.rst`` is now the
views guide of the release commit, at c15's figures.
