Run c18: release 2.1 from a clean checkout of ad29d8e
=====================================================

``make signoff VIEWS_RUN=c18`` (without ``--record``) in a fresh clone of
commit ad29d8e, with an empty ``build/`` and home folder, at 8 threads, from
17:24 to 18:30 (66 minutes). Commit ad29d8e adds run c17's rows of
``runs/signoff.csv`` and lists the power and the clock spread in
``tb/pending``. The run read::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``record`` check passed (16 of 16 items) against c17's rows. Of the 87
figures in the sign-off report, all equal those of run c17 except
``rtl_simulation_s``, the time of the RTL simulation, and
``mutants_percent``, 93.3% where c17 read 90.0%: mutant 13 (``u_whiten.done``
never reset) was caught in this run, and 30, 31 and 90 survived as in c17.
The database after the timing ECO has the sha256 of c17's (``547ee86b...``).
The own scripts ended with ``sign-off scripts: 0 failed``:

====================================================  ====================================================
Script                                                Result
====================================================  ====================================================
scan shift                                            ``scan_shift: PASS, 1148 bits through 8 chains``
four-state check                                      ``XCHECK PASS: no unknown control output in 397 cycles after reset``
slice check                                           1,328 slice registers, 0 outside their band
spare check and probe, routed                         ``spare check: PASS``, ``spare probe: PASS (good database accepted, 4 damaged copies refused)``
views load test, standalone SDC                       ``views_check: PASS``, ``views_sdc_check: PASS``
clock check                                           ``clock check: 14 passed, 1 open, 0 failed``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
====================================================  ====================================================

The open item of the clock check is the listed miss::

   OPEN  clk_eq register arrival spread at slow_1p08V_125C: 0.579 ns (1.703 to 2.282), at most 0.500 ns (pending clock_spread)

The figures of run c17's record therefore stand for this run, with the two
missed targets, 23.85 mW against 23.0 mW and a spread of 0.579 ns against
0.50 ns. The views' ``README.rst`` is the views guide of ad29d8e, at 2.0's
figures, since the guide was brought to c17's figures in a later commit.
