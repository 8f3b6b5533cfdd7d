Run c23: release 2.4 from a clean checkout of d0e025b
=====================================================

``make signoff VIEWS_RUN=c23 SIGNOFF_ARGS=--record`` in a fresh clone of
commit d0e025b, with an empty ``build/`` and home folder, at 8 threads for
the flow, the balance stage and the ECO and 8 for the sign-off run, from
20:07 to 21:52 (105 minutes; a CI run shared the machine for its first 15
minutes, and the layout antenna check ran beside the sign-off command at 4
threads). It rebuilt every stage from the RTL of 2.2 and read::

   PASS  drc          3 of 3 items passed, 2424 s
   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  nets routed again after routing: 279 (balance round 1 104; timing ECO round 1 175), at most 400
   clock check: 20 passed, 0 open, 0 failed
   antenna check: serifos_saic.gds, top cell serifos_saic, 0 report items
   antenna check: 0 gates over their limits
   sign-off scripts: 0 failed

With ``--record`` the run wrote the rows of ``runs/signoff.csv``. Its
databases are bit-identical to those of development run d17: the routed
database (md5 ``38257fff...``), the balanced one (``fcef40fe...``) and the
one after the timing ECO (``b72eeda6...``), so every figure of sign-off
equals d17's (``scripts/run_figures.py`` prints the same tables for both).
The manifest of the views reads ``release 2.4``, run c23, commit d0e025b
with a clean working tree, and database sha256 ``b901707c...``, the
checksum that the views guide gives. The views' ``README.rst`` is
byte-identical to ``doc/views.rst`` of d0e025b.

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
layout antenna check, GDS after the ECO, and probe    ``antenna check: 0 gates over their limits``, ``antenna probe: PASS``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
====================================================  ====================================================

Before and after
----------------

=============================================  =================  =================
Figure                                         c21, 2.3           c23, 2.4
=============================================  =================  =================
gates over the layout antenna limits           14 (run a1)        0
diodes in the ECO database                     n/a                930
nets routed again, balance stage / ECO         111 / 153          104 / 175
setup slack, func, slow corner (ns)            +0.327             +0.261
setup slack, shift, slow corner (ns)           +4.580             +4.549
hold slack, fast / typical / slow (ns)         +0.062             +0.062
                                               / +0.087           / +0.113
                                               / +0.126           / +0.173
worst slew, func, slow (ns, limit 0.595)       0.512              0.532
worst capacitance, func, slow (fF, limit 64)   50.95              54.17
power on the workload (mW)                     21.30              21.32
clock network power (mW)                       6.27               6.28
``clk_eq`` mean insertion, slow (ns)           2.044              2.043
``clk_eq`` register spread, slow (ns)          0.427              0.438
standard-cell area after routing (um2)         881,303            885,932
LVS instances / nets                           121,083 / 54,773   120,876 / 54,767
static IR drop, worst rail (mV)                1.31               1.30
=============================================  =================  =================

The routed database as routing leaves it reads +0.277 ns setup and +0.050 /
+0.016 ns hold (slow / fast) at the balance stage's start, and the balanced
database +0.277 ns and +0.173 / +0.060 ns at the timing ECO's start.
Synthesis, placement, the spares and the tree are those of c20 and c21
(the tree stage's database is bit-identical to a1's): 40,468 synthesized
cells, 1,091 spares in 44 islands (worst 144.6 um), mutants 29 of 30 and 18
of 20 (survivors 14, 90 and 92), coverage 99.4% of lines and 98.1% of
branches. ``c23-spares.png`` is the layout with the spare islands framed.

Not checked: density and fill, as in 1.2.
