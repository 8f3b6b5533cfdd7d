Run c4: make signoff from a clean checkout reads SIGNOFF PASS
=============================================================

``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=c4`` in a fresh clone of
commit d9f4c88, with an empty ``build/`` and home folder, at 8 threads, from
13:39:40 to 14:34:34. It rebuilt every stage from the RTL through the ECO and
the views, ran ``signoff run`` with every check in ``func`` and ``shift`` at
every corner, and ran the project's own scripts. The pending file was empty.

The verdict::

   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the own scripts, with ``sign-off scripts: 0 failed`` at the end:

================================================  ===============================================
Script                                            Result
================================================  ===============================================
``scripts/scan_shift.sh`` on the ECO netlist      PASS, 1,180 bits through 8 chains
``scripts/xcheck.sh`` on the ECO netlist          XCHECK PASS, no unknown control output in 397
                                                  cycles after reset
``scripts/run_lanes.sh``                          PASS: lanes 6 and 12, and the contention case
``model/check_model.py``                          check_model: pass
``make check-floorplan``                          FLOORPLAN CHECK PASSED
``make check-slices`` on the ECO database         1,328 slice registers, 0 outside their band
``make check-views``                              PASS (excerpt below)
``make check-views-sdc``                          PASS: 164 slacks per mode and corner, largest
                                                  difference 0.000008 ns
================================================  ===============================================

Stages
------

The machine ran every stage about 2.5 times faster than the one of runs c1
and c2 (c1 took 2 h 27 min).

=================================  =====
Stage                              Wall
=================================  =====
synthesis                          0:26
floorplan, macros and pins, grid   0:08
placement                          1:22
scan                               0:15
clock tree and repair              0:55
global and detailed route          12:00
final database and GDS             0:45
sign-off's parasitics for the ECO  0:54
ECO and its GDS                    8:22
views                              1:17
``signoff run``                    24:59
own scripts                        3:31
total                              54:54
=================================  =====

Timing through the flow
-----------------------

Setup at the slow corner and hold at the slow and fast corners, by the flow's
own extraction scaled as sign-off scales it, except where noted:

=========================================  ===============  ================
Stage                                      Setup WNS / TNS  Hold slow / fast
                                           (slow, ns)       (ns)
=========================================  ===============  ================
clock tree, after repair (estimate)        -0.008 / -0.01   +0.084 / +0.051
final (routed, before the ECO)             +0.140 / 0       -0.151 / -0.120
ECO after repair, on sign-off's SPEF       +0.184 / 0       +0.172 / +0.045
ECO round 2, routed and extracted          +0.181 / 0       +0.171 / +0.049
sign-off                                   +0.181 / 0       +0.171 / +0.049
=========================================  ===============  ================

The ECO upsized 29 drivers within 20% of their Liberty limits on sign-off's
parasitics, repaired hold, and with the neighbours that the legalizer freed
changed 248 cells and routed 1,367 nets again. Round 2 extracted the routed
result in a session of its own, found no pin within 5% of its limit and no
setup miss, and changed nothing. The stages up to the routed database gave
the same figures as runs c2 and c3.

Slack by mode and corner
------------------------

Sign-off's worst setup and hold slack of each mode and corner, with its path
(``report.json`` of the run, printed by ``scripts/run_figures.py``). The
shift mode's worst setup of all path groups is +4.228 ns at the slow corner,
on an output budget; the table gives the register-to-register group.

=====  ===============  =====  ===========  =======================================================================================================
Mode   Corner           Check  Slack        Worst path
=====  ===============  =====  ===========  =======================================================================================================
func   slow_1p08V_125C  setup  0.1809 ns    u_trellis.state_metric[180]\$_DFF_P_/Q to u_trellis.state_metric[114]\$_DFF_P_/D
func   slow_1p08V_125C  hold   0.17113 ns   u_corr.g_symbol[111].g_data.decision\$_DFFE_PP_/Q to u_trellis.g_branch[0].u_bm.sample[15]\$_DFF_P_/SCD
func   typ_1p20V_25C    setup  3.3687 ns    u_whiten.sample_operands[1][2]\$_DFF_P_/Q to u_whiten.products[1][26]\$_DFF_P_/D
func   typ_1p20V_25C    hold   0.10305 ns   u_corr.g_lane[3].u_lane.product[20]\$_DFF_P_/Q to u_corr.accumulator[182]\$_DFF_P_/SCD
func   fast_1p32V_m40C  setup  3.7755 ns    smp_q[10] to u_intake.sample_q[10]\$_DFF_P_/D
func   fast_1p32V_m40C  hold   0.048639 ns  u_corr.g_lane[2].u_lane.product[0]\$_DFF_P_/Q to u_corr.accumulator[120]\$_DFF_P_/D
shift  slow_1p08V_125C  setup  7.2785 ns    u_ring.config_transfer[30]\$_DFFE_PP_/Q to u_ring.received[30]\$_DFFE_PP_/D
shift  slow_1p08V_125C  hold   0.17124 ns   u_corr.g_symbol[111].g_data.decision\$_DFFE_PP_/Q to u_trellis.g_branch[0].u_bm.sample[15]\$_DFF_P_/SCD
shift  typ_1p20V_25C    setup  7.7667 ns    u_ring.config_transfer[30]\$_DFFE_PP_/Q to u_ring.received[30]\$_DFFE_PP_/D
shift  typ_1p20V_25C    hold   0.10303 ns   u_corr.g_lane[3].u_lane.product[20]\$_DFF_P_/Q to u_corr.accumulator[182]\$_DFF_P_/SCD
shift  fast_1p32V_m40C  setup  8.0395 ns    u_ring.config_transfer[30]\$_DFFE_PP_/Q to u_ring.received[30]\$_DFFE_PP_/D
shift  fast_1p32V_m40C  hold   0.048633 ns  u_corr.g_lane[2].u_lane.product[0]\$_DFF_P_/Q to u_corr.accumulator[120]\$_DFF_P_/D
=====  ===============  =====  ===========  =======================================================================================================

Clock arrival at the registers
------------------------------

The sink arrival of each register in the functional mode, from sign-off's
``timing/func/CORNER/sta.tsv``, in ns from the clock edge at the port:

========  ===============  =====  ========  ======  =========
Clock     Corner           Mean   Earliest  Latest  Registers
========  ===============  =====  ========  ======  =========
clk_eq    slow_1p08V_125C  2.552  2.273     2.888   5,613
clk_eq    typ_1p20V_25C    1.633  1.453     1.929   5,613
clk_eq    fast_1p32V_m40C  1.123  1.002     1.382   5,613
clk_ring  slow_1p08V_125C  0.759  0.751     0.765   151
clk_ring  typ_1p20V_25C    0.480  0.471     0.485   151
clk_ring  fast_1p32V_m40C  0.320  0.312     0.327   151
========  ===============  =====  ========  ======  =========

Figures
-------

``runs/signoff.csv`` was renewed by ``--record``. Against run s1 (the ECO
database of run e2, flow of r3):

===================  ==========  ==========  =====================================
Figure               s1          c4          Why it differs
===================  ==========  ==========  =====================================
setup_slack_ns       +0.027033   +0.180898   the r4 flow and this ECO (run r4,
                                             run c3)
hold_slack_ns        +0.045973   +0.048633   a different layout, same hold margin
cell_area_um2        874,570     879,420     the r4 flow and 29 upsized drivers
power_mw             29.881      29.887      a different layout
wire_length_um       2.53869e6   2.53684e6   a different layout
timed_endpoints      25,435      25,434      not traced
excepted_endpoints   1,530       1,528       not traced
===================  ==========  ==========  =====================================

IR drop 0.153% (1.84 mV) on VSS and 0.098% (1.17 mV) on VDD; power 29.89 mW
on the workload at the typical corner (22.75 internal, 7.13 switching, 0.013
leakage; 14.12 in the clock network, 1.96 in the SRAMs).

Views
-----

The views of ``make views`` in this run carry the manifest header::

   # run c4, commit d9f4c88 (clean working tree), database build/flow/eco/serifos_saic.odb

and were loaded once under a small top, as an integrator loads them
(``make check-views``)::

   views_check: loading build/flow/views at the slow corner
   views_check: slow, saic_top linked on serifos_saic.lef and serifos_saic.slow.lib
   views_check: slow, 86 signal pins in serifos_saic.lef, 86 in serifos_saic.slow.lib, 86 in serifos_saic.v; supplies VSS VDD
   views_check: slow, area 2148.000 by 1073.520 um, 2305920.96 um2 in serifos_saic.lef, 2305921.00 um2 in serifos_saic.slow.lib
   views_check: slow, longest clock to output 3.742 ns at scan_out[5] (clk_eq)
   views_check: slow, shortest clock to output 1.296 ns at scan_out[7] (clk_ring)
   views_check: slow, largest setup 0.959 ns at rst_ring_n (clk_ring)
   views_check: slow, largest hold 1.488 ns at scan_in[2] (clk_eq)
   views_check: loading build/flow/views at the fast corner
   views_check: fast, saic_top linked on serifos_saic.lef and serifos_saic.fast.lib
   views_check: fast, 86 signal pins in serifos_saic.lef, 86 in serifos_saic.fast.lib, 86 in serifos_saic.v; supplies VSS VDD
   views_check: fast, area 2148.000 by 1073.520 um, 2305920.96 um2 in serifos_saic.lef, 2305921.00 um2 in serifos_saic.fast.lib
   views_check: fast, longest clock to output 1.596 ns at llr_data[21] (clk_eq)
   views_check: fast, shortest clock to output 0.545 ns at scan_out[7] (clk_ring)
   views_check: fast, largest setup 0.240 ns at rst_ring_n (clk_ring)
   views_check: fast, largest hold 0.745 ns at smp_first (clk_eq)
   views_check: PASS, pin tables in build/views_check

The pins of LEF, Liberty and netlist agree in name and direction (86 signal
pins each); the pin tables are in ``build/views_check``.
