Run c21: release 2.3 from a clean checkout of 5844fd9
=====================================================

``make signoff VIEWS_RUN=c21 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 5844fd9, with an empty ``build/`` and home folder, at 8 threads for
the flow, the balance stage and the ECO and 8 for the sign-off run, from
03:21 to 04:58 (97 minutes; a CI run shared the machine for its first 17
minutes). It rebuilt every stage from the RTL of 2.2 and read::

   PASS  electrical   19 of 19 items passed, 84 s
   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  nets routed again after routing: 264 (balance round 1 111; timing ECO round 1 153), at most 400
   clock check: 20 passed, 0 open, 0 failed
   sign-off scripts: 0 failed

With ``--record`` the run wrote the rows of ``runs/signoff.csv``. The
balanced database is bit-identical to those of c20 and d16, and the database
after the timing ECO to that of d16 (md5 ``58752f52...``), so every figure of
sign-off equals d16's (``scripts/run_figures.py`` prints the same tables for
both). The manifest of the views reads ``release 2.3``, run c21, commit
5844fd9 with a clean working tree, and database sha256 ``da132963...``. The
views' ``README.rst`` is byte-identical to ``doc/views.rst`` of 5844fd9.

Own scripts
-----------

====================================================  ====================================================
Script                                                Result
====================================================  ====================================================
scan shift, final netlist and chains                  ``scan_shift: PASS, 1151 bits through 8 chains``
four-state check                                      ``XCHECK PASS: no unknown control output in 397 cycles after reset``
slice check                                           1,328 slice registers, 0 outside their band
spare check, routed, and its probe                    ``spare check: PASS``, ``spare probe: PASS`` (4 damaged copies refused)
views load test, standalone SDC                       ``views_check: PASS``, ``views_sdc_check: PASS``
clock check                                           ``clock check: 20 passed, 0 open, 0 failed``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
====================================================  ====================================================

Before and after
----------------

=============================================  =================  =================
Figure                                         c20, 2.2           c21, 2.3
=============================================  =================  =================
nets routed again, balance stage / ECO         111 / 332          111 / 153
cells changed by the ECO's round 1             43                 23
setup slack, func, slow corner (ns)            +0.314             +0.327
setup slack, shift, slow corner (ns)           +4.580             +4.580
hold slack, fast / typical / slow (ns)         +0.063             +0.062
                                               / +0.088           / +0.087
                                               / +0.128           / +0.126
worst slew, func, slow (ns, limit 0.595)       0.473              0.512
worst capacitance, func, slow (fF, limit 64)   50.09              50.95
power on the workload (mW)                     21.31              21.30
clock network power (mW)                       6.27               6.27
``clk_eq`` mean insertion, slow (ns)           2.044              2.044
``clk_eq`` register spread, slow (ns)          0.428              0.427
standard-cell area after routing (um2)         881,445            881,303
LVS instances / nets                           121,096 / 54,776   121,083 / 54,773
static IR drop, worst rail (mV)                1.31               1.31
=============================================  =================  =================

The routed database as routing leaves it reads +0.315 ns setup and +0.026 /
+0.020 ns hold (slow / fast) at the balance stage's start, and the balanced
database +0.318 ns and +0.125 / +0.061 ns at the timing ECO's start, in both
runs. The worst slew is now at ``u_llr_ram`` ``A_DIN[5]``, whose driving
register the first round no longer upsizes (89% of the limit before the
ECO, 86% after). Synthesis, placement, the spares and the tree are those
of c20: 40,468 synthesized cells, 1,091 spares in 44 islands (worst 144.6
um), mutants 29 of 30 and 18 of 20 (survivors 14, 90 and 92), coverage
99.4% of lines and 98.1% of branches.

Run c22: the release commit
---------------------------

``make signoff VIEWS_RUN=c22`` in a fresh clone of the release commit
b8c0574, which adds this record and c21's rows of ``runs/signoff.csv`` to
5844fd9, without ``--record``, at the same thread counts (92 minutes)::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   clock check: 20 passed, 0 open, 0 failed
   sign-off scripts: 0 failed

Its database after the timing ECO is bit-identical to c21's (md5
``58752f52...``), the ``record`` check found every figure equal to c21's
rows, and the views' ``README.rst`` is byte-identical to ``doc/views.rst``
of b8c0574.

Not checked: density and fill, as in 1.2.
