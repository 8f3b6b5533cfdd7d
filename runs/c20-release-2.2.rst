Run c20: release 2.2 from a clean checkout of f760b74
=====================================================

``make signoff VIEWS_RUN=c20 SIGNOFF_ARGS=--record`` in a fresh clone of
commit f760b74, with an empty ``build/`` and home folder, at 8 threads for
the flow, the balance stage and the ECO and 8 for the sign-off run, from
23:32 to 01:08 (96 minutes; development runs shared the machine for its
first half). It rebuilt every stage from the RTL of 2.2 and read::

   PASS  electrical   19 of 19 items passed, 83 s
   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock check: 16 passed, 0 open, 0 failed
   sign-off scripts: 0 failed

With ``--record`` the run wrote the rows of ``runs/signoff.csv``. Every
stage up to the balance stage equals run c19's, with the same inputs and
thread counts. The timing ECO of f760b74 buffered 11 outputs of the LLR and
matrix memories beside their pins, which c19's ECO had left, among them
``u_llr_ram.g_256x32.u_macro/A_DOUT[5]`` (76.38 fF in c19)::

   eco: u_llr_ram.g_256x32.u_macro/A_DOUT[5] buffered at its pin, since a macro has no larger size (capacitance 0.0764, limit 0.064)
   eco: round 1, 8 diodes, 313 wires stripped, 332 nets to route again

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
clock check                                           ``clock check: 16 passed, 0 open, 0 failed``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
====================================================  ====================================================

Before and after
----------------

=============================================  =================  =================
Figure                                         c17, 2.1           c20, 2.2
=============================================  =================  =================
setup slack, func, slow corner (ns)            +0.077             +0.314
setup slack, shift, slow corner (ns)           +4.696             +4.580
hold slack, fast / typical / slow (ns)         +0.052             +0.063
                                               / +0.110           / +0.088
                                               / +0.129           / +0.128
power on the workload (mW)                     23.85              21.31
clock network power (mW)                       7.39               6.27
``clk_eq`` mean insertion, slow (ns)           1.891              2.044
``clk_eq`` register spread, slow (ns)          0.579              0.428
registers on ``clk_eq`` / ``clk_ring``         5,799 / 205        5,824 / 209
routed before the timing ECO, setup / hold     +0.076 / -0.030    +0.318 / +0.061
fast (ns)
nets routed again, balance stage / ECO         none / 316         111 / 332
synthesized cells                              40,194             40,468
synthesized standard-cell area (um2)           768,427            775,612
standard-cell area after routing (um2)         869,892            881,445
utilization, without / with spares             53.00% / 54.28%    53.49% / 54.69%
wire length (um)                               2,579,170          2,622,585
spare cells / islands                          1,166 / 47         1,091 / 44
static IR drop, worst rail (mV)                1.66               1.31
``bench_burst_cycles``                         10,654             10,739
coverage, lines / branches                     99.6% / 98.4%      99.4% / 98.1%
mutants, all / control                         27 of 30           29 of 30
                                               / 19 of 20         / 18 of 20
=============================================  =================  =================

The power falls by 2.5 mW, mostly in the registers (9.42 mW against 10.86
mW in d10's breakdown of the 2.1 RTL) and the tree (5.73 mW against 6.52
mW), because the memories' capture registers switch only after a read and
the ungated groups that held them shrank. The mean insertion rises by
0.15 ns, because the balance stage delays the early branches to within
0.44 ns of the latest register instead of the tree stage's estimate
holding them near the mean. The outline and the 88 pins equal those of 2.0:
the LEF of c20's views is byte-identical to c17's, and
``scripts/compare_lef_pins.py`` read ``88 and 88 pins, outline 2148 by
1073.52 um`` and PASS.

The mutant survivors are 14 in the whole draw, and 90 and 92 in the control
draw. 14 and 90 fail tests of their own in ``make ci`` (run v3). 92 removes
the reset of ``u_corr.element``, which every start loads with 0 before it is
read.

Not checked: density and fill, as in 1.2. The views of c20 carry the views
guide of f760b74 as their ``README.rst``, which still gives the figures of
2.1; the guide was brought to c20's figures afterwards. ``make spare-map``
mapped the status clear of 1.3 onto the spares of c19's database, whose
spare islands equal c20's (19 cells on spares, largest distance 136.1 um).
