Run c15: release 2.0 signed off from a clean checkout of d457d34
================================================================

``make signoff VIEWS_RUN=c15 SIGNOFF_ARGS=--record`` in a fresh clone of
commit d457d34, with an empty ``build/`` and home folder, at 8 threads for
the flow and the ECO and 8 for the sign-off run, from 04:04:45 to 05:20:28
(76 minutes). It rebuilt every stage from the folded RTL through the
spares, the clock tree, routing and the timing ECO, wrote the views from the
database after the ECO, ran the sign-off command and then the own scripts::

   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the run wrote the ``serifos_saic`` rows of
``runs/signoff.csv`` (the ``record`` check then has nothing to compare). The
rows of the 1.3 ECO configuration, which no longer exists, stayed in the
clone's file, since the tool rewrites only the rows of the configuration it
runs; they were taken out of the committed file by hand. The own scripts:

====================================================  ====================================================
Script                                                Result
====================================================  ====================================================
scan shift, final netlist and chains                  ``scan_shift: PASS, 1182 bits through 8 chains``
four-state check                                      ``XCHECK PASS: no unknown control output in 397 cycles after reset``
slice check                                           1,328 slice registers, 0 outside their band
spare check, routed                                   ``spare check: PASS`` (islands, distance, connections, ties, record)
spare check probe                                     ``spare probe: PASS (good database accepted, 4 damaged copies refused)``
views load test, standalone SDC                       ``views_check: PASS``, ``views_sdc_check: PASS``
clock check at the targets of 1.2                     ``clock check: 15 passed, 0 open, 0 failed``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
====================================================  ====================================================

Spares
------

The spares stage placed 47 islands (44 grid islands, the ring island and
the ring port islands ``p0`` and ``p1``), 1,166 cells with 144 flops (136 on
``clk_eq``, 8 on ``clk_ring``) and 280 tie cells, 18,601 um2. Five grid
islands were added for reach and three dropped, and ``g42`` stands inside the
trellis array's slice band. On the routed database the spare check read::

   spare check: distance PASS clk_eq 5615 registers, 0 beyond 150 um of 45 islands, worst 143.7 um (u_corr.accumulator\[75\]$_DFF_P_), ...; clk_ring 155 registers, 0 beyond 150 um of 8 sdfring flops, worst 92.5 um (u_ring.u_fetch_sync.first_stage$_DFF_PN0_)
   spare check: connections PASS 742 gates, 144 flops at the routed stage
   spare check: ties PASS 280 tie cells, at most 8 loads
   spare check: record PASS 1166 recorded, 1166 in the database, 0 moved

The probe removed island ``g46`` (25 cells), moved the clock of
``spare_g00_sdfeq_0`` behind the clock gate ``u_trellis.u_table_gate``,
disconnected that flop's scan input and gave the tie net ``spare_g00_lo_3``
9 loads, and the check refused each copy on the rule concerned (removing
``g46`` also failed the distance rule).

The clock-tree stage hung the flops of 8 islands on tree leaves with room
within 60 um, gave 39 islands a leaf buffer of their own and spread the ring
island's four ``clk_ring`` flops over leaves one by one.

The 1.3 change on the spares
----------------------------

``make spare-map`` on this run's routed database (``scripts/spare_map.tcl``,
with ``runs/status-clear-cells.txt``, which ``scripts/eco_cells.tcl`` wrote
from the 1.3 database of run c11) maps each of the 21 cells of the 1.3
change onto the spare that a metal-only version would take, nearest first,
by distance from the centroid of the logic that the cell joins:

=========================================  ================  =========================  ======
1.3 cell                                   master            spare                      um
=========================================  ================  =========================  ======
``eco_clear_idle_gate``                    nor2b             ``spare_ring_nor2b_3``     94.5
``eco_clear_start_gate``                   o21ai             ``spare_g23_o21ai_0``      72.5
``eco_clear_request_gate_0``               and3              ``spare_ring_and3_0``      133.4
``eco_clear_pending_gate_0``               a21o              ``spare_ring_a21o_0``      64.9
``eco_clear_transfer_gate_0``              mux2              ``spare_ring_mux2_0``      22.9
``u_ring.clear_transfer[0]`` tie           tiehi             the spare flop's own tie   n/a
``u_ring.clear_pending[0]``                sdfrbpq, ring     ``spare_ring_sdfring_1``   79.4
``u_ring.clear_transfer[0]``               sdfrbpq, ring     ``spare_ring_sdfring_0``   39.1
``u_ring.clear_pulse[0]``                  sdfrbpq, eq       ``spare_ring_sdfeq_2``     27.4
``eco_clear_request_gate_1``               and3              ``spare_ring_and3_1``      112.0
``eco_clear_pending_gate_1``               a21o              ``spare_ring_a21o_1``      60.6
``eco_clear_transfer_gate_1``              mux2              ``spare_ring_mux2_1``      40.5
``u_ring.clear_transfer[1]`` tie           tiehi             the spare flop's own tie   n/a
``u_ring.clear_pending[1]``                sdfrbpq, ring     ``spare_ring_sdfring_2``   81.0
``u_ring.clear_transfer[1]``               sdfrbpq, ring     ``spare_ring_sdfring_3``   35.4
``u_ring.clear_pulse[1]``                  sdfrbpq, eq       ``spare_g16_sdfeq_0``      54.7
``eco_clear_capture_gate``                 nor2b             ``spare_g23_nor2b_0``      59.1
``eco_clear_pulse_gate_0``                 and2              ``spare_ring_and2_0``      7.9
``eco_clear_pulse_gate_1``                 and2              ``spare_ring_and2_1``      58.3
``eco_clear_late_hold_gate``               nor2b             ``spare_ring_nor2b_2``     55.5
``eco_clear_cut_hold_gate``                nor2b             ``spare_g16_nor2b_0``      68.5
=========================================  ================  =========================  ======

Every kind had a spare left, and the farthest stands 133.4 um from its logic.
The two ``and3`` request gates take the only two ``and3`` spares of the
block. Two neighbours of 1.3 (``_41375_`` and ``_41163_``) carry numbered
names that 2.0's synthesis does not keep, so the two hold gates are placed by
their other neighbours. A metal-only change that uses a spare flop rewires
its D, Q and RESET_B, and its clock stays on its leaf.

Before and after
----------------

=============================================  ==============  ==============
Figure                                         c11, 1.3        c15, 2.0
=============================================  ==============  ==============
setup slack, func, slow corner (ns)            +0.221          +0.063
setup slack, shift, slow corner (ns)           +4.072          +4.361
hold slack, fast / typical / slow (ns)         +0.051          +0.056
                                               / +0.089        / +0.122
                                               / +0.156        / +0.211
power on the workload (mW)                     22.30           23.47
clock network power (mW)                       6.70            7.17
power of the spare cells / their leaf          n/a             0.70 / 0.22
buffers (mW)
``clk_eq`` mean insertion, slow (ns)           1.821           1.970
``clk_eq`` register spread, slow (ns)          0.369           0.464
``clk_ring`` mean insertion, slow (ns)         0.755           0.779
registers on ``clk_eq`` / ``clk_ring``,        5,615 / 155     5,751 / 163
spare flops included
port skew, ``clk_eq`` (ns)                     0.110           0.225
clock slew, typical (ps)                       102             103
routed before the ECO, setup (ns)              +0.167 (1.2)    +0.068
routed before the ECO, hold fast (ns)          +0.022 (1.2)    +0.015
nets routed again by the timing ECO            340 (1.2)       338
placed cells                                   51,800          53,037
spare cells / islands                          0 / 0           1,166 / 47
synthesized standard-cell area (um2)           755,380 (1.2)   756,572
standard-cell area after routing (um2)         834,782         855,223
utilization, without / with spares             52.09% (1.2)    52.18% / 53.46%
wire length (um)                               2,504,738       2,531,313
flops in scan chains 2 and 7                   803, 155        822, 163
static IR drop, worst rail (mV)                0.83            1.26
LVS instances / nets                           121,350         120,872
                                               / 52,132        / 53,359
DRC, routing violations                        0, 0            0, 0
=============================================  ==============  ==============

The power target is missed: 23.47 mW against 23.0 mW. The sign-off power
report puts 0.70 mW in the spare cells, nearly all in the flops' clock pins,
and 0.22 mW in the 39 spare leaf buffers; run c13's record gives the three
hookups tried and the cause. The row stands in ``signoff/pending``.

The outline, the 88 pins and their order equal those of 1.3:
``scripts/compare_lef_pins.py`` on the LEF views of runs c11 and c15 read
``compare_lef_pins: 88 and 88 pins, outline 2148 by 1073.52 um`` and PASS,
and it failed on a copy with the ``clk_ring`` pin moved by 4 um.

Layout
------

.. image:: c15-spares.png
   :alt: Routed layout of run c15 with the 1,166 spare cells in 47 islands framed in magenta

What was not checked
--------------------

Density and metal fill, as in 1.2. A second clean-checkout ``make signoff``
against this run's rows of ``runs/signoff.csv`` has not been run.
