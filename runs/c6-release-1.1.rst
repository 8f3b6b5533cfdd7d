Run c6: release 1.1, make signoff from a clean checkout reads SIGNOFF PASS
==========================================================================

``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=c6`` in a fresh clone of
commit 3c7027b, with an empty ``build/`` and home folder, at 8 threads, from
21:47:52 to 22:52:17. It rebuilt every stage from the RTL through the ECO and
the views, ran ``signoff run`` with every check in ``func`` and ``shift`` at
every corner, and ran the project's own scripts. The pending file was empty.
The flow is that of release 1.0 with the clock tree of run t7 (the tree
builder given a buffer list, the clock buffers sized from their loads, and the
gated subtrees balanced after the SRAMs hang on the tree); the RTL, the
testbench, the constraints, the floorplan and every other stage are those of
1.0.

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
``make check-views``                              PASS
``make check-views-sdc``                          PASS: 164 slacks per mode and corner, largest
                                                  difference 0.000004 ns
================================================  ===============================================

Stages
------

=================================  =====
Stage                              Wall
=================================  =====
synthesis                          0:26
floorplan, macros and pins, grid   0:08
placement                          1:34
scan                               0:15
clock tree and repair              1:42
global and detailed route          13:31
final database and GDS             0:48
sign-off's parasitics for the ECO  0:56
ECO and its GDS                    9:25
views                              1:33
``signoff run``                    29:49
own scripts                        4:18
total                              64:25
=================================  =====

The ``drc`` check took 29:48 of the sign-off run.

Before and after
----------------

Sign-off's figures of release 1.0 (run c4, commit d9f4c88) and of this run,
power on the locked workload at the typical corner:

========================================  ==========  ==========
Figure                                    c4 (1.0)    c6 (1.1)
========================================  ==========  ==========
power                                     29.89 mW    22.71 mW
internal                                  22.75 mW    16.65 mW
switching                                 7.13 mW     6.05 mW
clock network (sign-off's group)          14.12 mW    7.11 mW
registers (sequential)                    10.79 mW    10.64 mW
combinational logic                       3.02 mW     2.99 mW
SRAMs                                     1.96 mW     1.96 mW
setup, worst (func, slow)                 +0.181 ns   +0.111 ns
hold, worst (fast)                        +0.049 ns   +0.045 ns
IR drop, worst rail                       0.153%      0.089%
clock slew at the registers (typical)     144 ps      109 ps
``clk_eq`` mean insertion, slow           2.552 ns    3.581 ns
``clk_eq`` registers, slow                2.273 to    3.278 to
                                          2.888 ns    3.929 ns
``clk_eq`` mean insertion, fast           1.123 ns    1.457 ns
``clk_eq`` registers, fast                1.002 to    1.301 to
                                          1.382 ns    1.697 ns
port registers from the mean, slow        0.27 ns     0.25 ns
cell area                                 879,420     836,384
                                          um2         um2
wire length                               2.537 m     2.510 m
routed, before the ECO: hold slow / fast  -0.151 /    -0.192 /
                                          -0.120 ns   -0.172 ns
cells the ECO changed, nets it routed     248,        298,
again                                     1,367       1,655
mutants caught                            27 of 30,   28 of 30,
                                          19 of 20    19 of 20
========================================  ==========  ==========

The insertion delay rose by 1.0 ns at the slow corner because every gated
subtree is now delayed to arrive with the latest one (run t1); the spread of
the registers' arrivals stayed as it was (0.65 ns at the slow corner, 0.62 in
c4). The clock pins' capacitance in the Liberty views rose from 32.5 to
99.9 fF (``clk_eq``) and from 16.2 to 141.1 fF (``clk_ring``), wire
included: the net of ``clk_eq`` now runs from its pin on the south edge to a
``sg13g2_buf_8`` root at (866.8, 559.0) um, near the middle of the block.
Sign-off's electrical and clock checks passed with the ``sg13g2_buf_4`` that
the constraints put at each port.

The routed database still reaches the ECO further short on hold than in 1.0:
the subtrees keep moving against each other in routing (run t1), and the ECO
changed 298 cells and routed 1,655 nets again. Mutant 14 was set aside by the
tool in this run and mutant 32 caught; the survivors were 30, 31 and 90.

Timing through the flow
-----------------------

Setup at the slow corner and hold at the slow and fast corners, by the flow's
own extraction scaled as sign-off scales it, except where noted:

=========================================  ===============  ================
Stage                                      Setup WNS / TNS  Hold slow / fast
                                           (slow, ns)       (ns)
=========================================  ===============  ================
clock tree, after repair (estimate)        -0.046 / -0.06   +0.124 / +0.050
global route, after repair (estimate)      -0.657 / -12.97  -0.219 / -0.126
final (routed, before the ECO)             +0.107 / 0       -0.192 / -0.172
ECO after repair, on sign-off's SPEF       +0.107 / 0       +0.062 / +0.050
ECO round 2, routed and extracted          +0.111 / 0       +0.064 / +0.045
sign-off                                   +0.111 / 0       +0.064 / +0.045
=========================================  ===============  ================

The ECO upsized 29 drivers within 20% of their Liberty limits on sign-off's
parasitics, repaired hold, and with the neighbours that the legalizer freed
changed 298 cells and routed 1,655 nets again (11 diodes). Round 2 extracted
the routed result in a session of its own, found no pin within 5% of its limit
and no setup miss, and changed nothing.

Slack by mode and corner
------------------------

Sign-off's worst setup and hold slack of each mode and corner, with its path
(``report.json`` of the run, printed by ``scripts/run_figures.py``):

=====  ===============  =====  ===========  ================================================================================================
Mode   Corner           Check  Slack        Worst path
=====  ===============  =====  ===========  ================================================================================================
func   slow_1p08V_125C  setup  0.11128 ns   u_solver.u_datapath.exponent[0]\$_SDFF_PP0_/Q to u_solver.u_datapath.operand_x[23]\$_SDFF_PN0_/D
func   slow_1p08V_125C  hold   0.064045 ns  u_corr.g_lane[0].u_lane.product[7]\$_DFF_P_/Q to u_corr.accumulator[207]\$_DFF_P_/D
func   typ_1p20V_25C    setup  3.2047 ns    u_solver.u_datapath.exponent[0]\$_SDFF_PP0_/Q to u_solver.u_datapath.operand_x[23]\$_SDFF_PN0_/D
func   typ_1p20V_25C    hold   0.058908 ns  u_corr.g_lane[0].u_lane.product[7]\$_DFF_P_/Q to u_corr.accumulator[207]\$_DFF_P_/D
func   fast_1p32V_m40C  setup  3.7654 ns    smp_valid to u_intake.sample_valid\$_DFF_PN0_/D
func   fast_1p32V_m40C  hold   0.044698 ns  u_corr.g_lane[1].u_lane.product[14]\$_DFF_P_/Q to u_solver.matrix_request\$_DFF_PN0_/SCD
shift  slow_1p08V_125C  setup  7.2776 ns    u_ring.config_transfer[30]\$_DFFE_PP_/Q to u_ring.received[30]\$_DFFE_PP_/D
shift  slow_1p08V_125C  hold   0.064136 ns  u_corr.g_lane[0].u_lane.product[7]\$_DFF_P_/Q to u_corr.accumulator[207]\$_DFF_P_/D
shift  typ_1p20V_25C    setup  7.7671 ns    u_ring.config_transfer[30]\$_DFFE_PP_/Q to u_ring.received[30]\$_DFFE_PP_/D
shift  typ_1p20V_25C    hold   0.058885 ns  u_corr.g_lane[0].u_lane.product[7]\$_DFF_P_/Q to u_corr.accumulator[207]\$_DFF_P_/D
shift  fast_1p32V_m40C  setup  8.037 ns     u_ring.config_transfer[30]\$_DFFE_PP_/Q to u_ring.received[30]\$_DFFE_PP_/D
shift  fast_1p32V_m40C  hold   0.044684 ns  u_corr.g_lane[1].u_lane.product[14]\$_DFF_P_/Q to u_solver.matrix_request\$_DFF_PN0_/SCD
=====  ===============  =====  ===========  ================================================================================================

Clock arrival at the registers
------------------------------

The sink arrival of each register in the functional mode, from sign-off's
``timing/func/CORNER/sta.tsv``, in ns from the clock edge at the port:

========  ===============  =====  ========  ======  =========
Clock     Corner           Mean   Earliest  Latest  Registers
========  ===============  =====  ========  ======  =========
clk_eq    slow_1p08V_125C  3.581  3.278     3.929   5,613
clk_eq    typ_1p20V_25C    2.208  2.018     2.486   5,613
clk_eq    fast_1p32V_m40C  1.457  1.301     1.697   5,613
clk_ring  slow_1p08V_125C  0.766  0.760     0.775   151
clk_ring  typ_1p20V_25C    0.476  0.471     0.482   151
clk_ring  fast_1p32V_m40C  0.309  0.304     0.313   151
========  ===============  =====  ========  ======  =========

IR drop
-------

========  ==============================================================================
IR item   Result
========  ==============================================================================
drop/VSS  0.089417 % (at most 3), 1.07 mV at clkbuf_4_15_0_clk_eq_regs (1489.4, 707.162)
drop/VDD  0.074667 % (at most 3), 0.896 mV at clkbuf_0_clk_eq (866.837, 558.987)
========  ==============================================================================

Clock tree power
----------------

The flow's breakdown of the ECO database (``flow/power_report.tcl`` with the
activity and the typical-corner SPEF of this run's power check; it reads
22.63 mW, where the check read 22.71 mW). By group:

============================  =========  ==========  =====
Group                         Instances  Power (mW)  Share
============================  =========  ==========  =====
registers                     5764       10.57       46.7%
tree builder's buffers        1396       5.83        25.8%
combinational logic           113378     3.19        14.1%
SRAMs                         8          1.95        8.6%
tree builder's delay buffers  60         0.76        3.4%
subtree balancing chains      221        0.13        0.6%
clock gates                   46         0.10        0.4%
trunk sink buffers            25         0.05        0.2%
SRAM clock buffers            8          0.03        0.1%
gate output buffers           46         0.02        0.1%
============================  =========  ==========  =====

Clock buffers by size and by depth from the clock port:

=============  =========  ==========
Clock buffer   Instances  Power (mW)
=============  =========  ==========
sg13g2_buf_16  1          0.05
sg13g2_buf_2   882        2.08
sg13g2_buf_4   35         0.29
sg13g2_buf_8   838        4.40
=============  =========  ==========

=====  =======  ==========  ===========================
Depth  Buffers  Power (mW)  Sizes
=====  =======  ==========  ===========================
1      3        0.03        buf_8:3
2      7        0.10        buf_8:7
3      39       0.18        buf_2:4 buf_8:35
4      5        0.12        buf_2:1 buf_8:4
5      8        0.07        buf_2:3 buf_4:1 buf_8:4
6      8        0.06        buf_2:3 buf_8:5
7      9        0.06        buf_2:4 buf_8:5
8      9        0.06        buf_2:4 buf_8:5
9      9        0.05        buf_2:4 buf_8:5
10     9        0.05        buf_2:5 buf_8:4
11     8        0.04        buf_2:5 buf_8:3
12     10       0.05        buf_2:7 buf_8:3
13     11       0.07        buf_2:6 buf_8:5
14     13       0.09        buf_2:4 buf_4:1 buf_8:8
15     16       0.08        buf_2:7 buf_8:9
16     23       0.09        buf_2:10 buf_4:1 buf_8:12
17     32       0.12        buf_2:12 buf_8:20
18     42       0.11        buf_2:21 buf_8:21
19     62       0.15        buf_2:21 buf_8:41
20     200      0.20        buf_2:169 buf_8:31
21     164      0.36        buf_2:131 buf_4:3 buf_8:30
22     128      0.14        buf_2:83 buf_4:1 buf_8:44
23     209      0.23        buf_2:188 buf_4:8 buf_8:13
24     55       0.21        buf_2:13 buf_8:42
25     135      0.47        buf_2:3 buf_8:132
26     205      1.33        buf_16:1 buf_8:204
27     273      2.14        buf_2:174 buf_4:20 buf_8:79
28     64       0.16        buf_8:64
=====  =======  ==========  ===========================

The largest gated subtrees and the ungated part:

==========================================  ===========  =========  =======  ============  ==============
Subtree                                     Enable duty  Registers  Buffers  Buffers (mW)  Registers (mW)
==========================================  ===========  =========  =======  ============  ==============
ungated                                     always on    1497       405      4.539         6.166
u_solver.u_datapath_gate                    0.292177     599        144      0.430         1.052
u_corr.u_window_gate                        0.442376     101        26       0.155         0.421
u_trellis.u_branch_gate                     0.0757328    672        191      0.142         0.432
u_corr.g_lane[5].u_lane.u_gate              0.407        57         38       0.161         0.180
u_corr.g_lane[1].u_lane.u_gate              0.407        57         35       0.160         0.175
u_corr.g_lane[3].u_lane.u_gate              0.407        57         35       0.160         0.171
u_corr.g_lane[0].u_lane.u_gate              0.434133     56         18       0.095         0.181
u_corr.g_lane[4].u_lane.u_gate              0.407        56         20       0.088         0.175
u_corr.g_lane[2].u_lane.u_gate              0.407        56         24       0.093         0.170
u_trellis.u_llr.u_gate                      0.0386392    502        124      0.060         0.171
==========================================  ===========  =========  =======  ============  ==============

Figures
-------

``runs/signoff.csv`` was renewed by ``--record`` with this run's figures:
power 22.7119 mW, setup +0.111282 ns, hold +0.044684 ns, cell area
836,384 um2, wire length 2.50979e6 um; the other figures equal run c4's.
