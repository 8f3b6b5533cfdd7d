Run c9: release 1.2, make signoff from a clean checkout reads SIGNOFF PASS
==========================================================================

``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=c9`` in a fresh clone of
commit b5ad235, with an empty ``build/`` and home folder, at 8 threads, from
04:57:00 to 06:20:47. It rebuilt every stage from the RTL through the ECO and
the views, ran ``signoff run`` with every check in ``func`` and ``shift`` at
every corner, and ran the project's own scripts, the new clock check
included. The pending file was empty. The flow is that of release 1.1 with
the clock tree of run t3 (tree K) and hold repair on the global routes of the
routing stage; the RTL, the testbench, the constraints and the floorplan are
those of 1.0.

The verdict::

   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the own scripts, with ``sign-off scripts: 0 failed`` at the end:

================================================  ===============================================
Script                                            Result
================================================  ===============================================
``scripts/scan_shift.sh`` on the ECO netlist      PASS, 1180 bits through 8 chains
``scripts/xcheck.sh`` on the ECO netlist          XCHECK PASS, no unknown control output in 397
                                                  cycles after reset
``scripts/run_lanes.sh``                          PASS: lanes 6 and 12, and the contention case
``model/check_model.py``                          check_model: pass
``make check-floorplan``                          FLOORPLAN CHECK PASSED
``make check-slices`` on the ECO database         1,328 slice registers, 0 outside their band
``make check-views``                              PASS, four models
``make check-views-sdc``                          PASS: 164 slacks per mode and corner, largest
                                                  difference 0.000008 ns
``scripts/clock_check.py``                        15 passed, 0 open, 0 failed
================================================  ===============================================

The clock check's lines::

   PASS  clk_eq mean register insertion delay at slow_1p08V_125C: 1.821 ns, at most 2.300 ns (5,613 registers)
   PASS  clk_eq register arrival spread at slow_1p08V_125C: 0.370 ns (1.671 to 2.042), at most 0.500 ns
   PASS  clk_eq drives one cell, clk_eq_entry of sg13g2_buf_8, wanted sg13g2_buf_*
   PASS  clk_eq buffer clk_eq_entry at 11.2 um from its pin (Manhattan), at most 30.0 um
   PASS  clk_ring drives one cell, clk_ring_entry of sg13g2_buf_8, wanted sg13g2_buf_*
   PASS  clk_ring buffer clk_ring_entry at 22.1 um from its pin (Manhattan), at most 30.0 um
   PASS  clk_eq pin capacitance in serifos_saic.slow.lib: 9.6 fF, at most 20.0 fF
   PASS  clk_ring pin capacitance in serifos_saic.slow.lib: 10.3 fF, at most 20.0 fF
   PASS  routed hold before the ECO at the slow corner: 0.157 ns, at least -0.050 ns
   PASS  routed hold before the ECO at the fast corner: 0.022 ns, at least -0.050 ns
   PASS  nets the ECO routes again: 340 (round 1 340), at most 400

(the shift models' pin lines and the two setup lines are left out here).

Stages
------

=================================  =====
Stage                              Wall
=================================  =====
synthesis                          0:32
floorplan, macros and pins, grid   0:12
placement and scan                 2:09
clock tree and repair              4:44
global and detailed route          16:30
final database and GDS             0:52
sign-off's parasitics for the ECO  1:06
ECO and its GDS                    17:00
views                              1:55
``signoff run``                    34:40
own scripts                        4:07
total                              83:47
=================================  =====

The ``drc`` check took 34:38 of the sign-off run. The clock-tree stage is
three minutes longer than in 1.1 for its three global routes, and the ECO,
which ran two antenna rounds where that of c6 ran one, took 17:00 against
9:25.

Before and after
----------------

Sign-off's figures, power on the workload at the typical corner:

========================================  ==========  ==========  ==========
Figure                                    c4 (1.0)    c6 (1.1)    c9 (1.2)
========================================  ==========  ==========  ==========
power                                     29.89 mW    22.71 mW    22.29 mW
internal                                  22.75 mW    16.65 mW    16.30 mW
switching                                 7.13 mW     6.05 mW     5.97 mW
clock network (sign-off's group)          14.12 mW    7.11 mW     6.69 mW
registers (sequential)                    10.79 mW    10.64 mW    10.66 mW
setup, worst (func, slow)                 +0.181 ns   +0.111 ns   +0.221 ns
hold, worst (fast)                        +0.049 ns   +0.045 ns   +0.051 ns
IR drop, worst rail                       0.153%      0.089%      0.069%
clock slew at the registers (typical)     144 ps      109 ps      102 ps
``clk_eq`` mean insertion, slow           2.552 ns    3.581 ns    1.821 ns
``clk_eq`` registers, slow                2.273 to    3.278 to    1.671 to
                                          2.888 ns    3.929 ns    2.042 ns
``clk_eq`` mean insertion, fast           1.123 ns    1.457 ns    0.784 ns
clock pins, slow Liberty view             32.5 /      99.9 /      9.6 /
(``clk_eq`` / ``clk_ring``)               16.2 fF     141.1 fF    10.3 fF
port registers from the mean, slow        0.27 ns     0.25 ns     0.09 ns
cell area                                 879,420     836,384     834,236
                                          um2         um2         um2
wire length                               2.537 m     2.510 m     2.503 m
routed, before the ECO: setup, slow       n/a         +0.107 ns   +0.167 ns
routed, before the ECO: hold slow / fast  -0.151 /    -0.192 /    +0.157 /
                                          -0.120 ns   -0.172 ns   +0.022 ns
cells the ECO changed, nets it routed     248,        298,        53,
again                                     1,367       1,655       340
mutants caught                            27 of 30,   28 of 30,   27 of 30,
                                          19 of 20    19 of 20    19 of 20
========================================  ==========  ==========  ==========

The 1.0 and 1.1 clock pin loads are those of their views; 1.1's include the
wire from the pin to the tree's root. In this run mutant 14 was not set aside
and survived, and the survivors were 14, 30, 31 and 90. The ``rtl``
check rested 264 of its 19,083 points on random simulation (c6: 212).

The ECO upsized 23 drivers within 20% of their Liberty limits, repaired hold
at the fast corner from +0.022 to +0.050 ns on sign-off's parasitics, and
routed 340 nets again; its second round found nothing to change. Its
two antenna rounds then added 10 diodes (101 in the ECO database against 60
before it), so it routed at most 350 nets again in all.

Timing through the flow
-----------------------

Setup at the slow corner and hold at the slow and fast corners, by the flow's
own estimate or extraction, except where noted:

==========================================  ===============  ================
Stage                                       Setup WNS / TNS  Hold slow / fast
                                            (slow, ns)       (ns)
==========================================  ===============  ================
clock tree, after repair (estimate)         -0.023 / -0.05   +0.062 / +0.050
global route, after setup repair            -0.564 / -7.21   -0.061 / -0.041
global route, after hold repair             -0.564 / -7.21   +0.229 / +0.089
routed, before the ECO (sign-off's SPEF)    +0.167 / 0       +0.157 / +0.022
ECO end, routed and extracted               +0.221 / 0       +0.156 / +0.051
sign-off                                    +0.221 / 0       +0.156 / +0.051
==========================================  ===============  ================

Clock arrival at the registers
------------------------------

The sink arrival of each register in the functional mode, from sign-off's
``timing/func/CORNER/sta.tsv``, in ns from the clock edge at the port:

========  ===============  =====  ========  ======  =========
Clock     Corner           Mean   Earliest  Latest  Registers
========  ===============  =====  ========  ======  =========
clk_eq    slow_1p08V_125C  1.821  1.671     2.042   5,613
clk_eq    typ_1p20V_25C    1.155  1.052     1.328   5,613
clk_eq    fast_1p32V_m40C  0.784  0.701     0.923   5,613
clk_ring  slow_1p08V_125C  0.754  0.747     0.764   151
clk_ring  typ_1p20V_25C    0.478  0.473     0.485   151
clk_ring  fast_1p32V_m40C  0.320  0.315     0.325   151
========  ===============  =====  ========  ======  =========

On the routed database before the ECO, with the same extraction,
``make clock-paths`` read ``clk_eq`` at 1.673 to 2.117 ns (mean 1.825 ns),
and the clock-tree stage's placement estimate 0.293 ns later on average
(deviation 0.076 ns).

Slack by mode and corner
------------------------

================================  ===========================================================
Mode, corner, check               Slack and worst path
================================  ===========================================================
func slow setup                   0.22137 ns, ``u_trellis.state_metric[180]`` to
                                  ``u_trellis.state_metric[114]``
func slow hold                    0.15595 ns, ``u_trellis.metric_write_data[242]`` to
                                  ``u_metric_ram3`` ``A_DIN[50]``
func typ hold                     0.088665 ns, the same path
func fast setup                   3.7936 ns, ``smp_valid`` to ``u_intake.sample_valid``
func fast hold                    0.051237 ns, the same path as at slow
shift slow setup                  4.150335 ns
shift fast hold                   0.051255 ns
================================  ===========================================================

IR drop
-------

========  ==============================================================================
IR item   Result
========  ==============================================================================
drop/VSS  0.054167 % (at most 3), 0.65 mV at u_metric_ram1_g_256x64_u_macro_clock_tap
drop/VDD  0.069417 % (at most 3), 0.833 mV at clkdelay_1_clk_eq_ungated_root_5_1
========  ==============================================================================

Not checked here: the power breakdown of the routed tree by group (``make
power-report`` was not run on this database), and metal fill and density,
which no check of this level judges.
