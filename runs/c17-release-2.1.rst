Run c17: release 2.1 from a clean checkout of 2156173
=====================================================

``make signoff VIEWS_RUN=c17 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 2156173, with an empty ``build/`` and home folder, at 8 threads for
the flow and the ECO and 8 for the sign-off run, from 15:54 to 17:22 (88
minutes to the end of the own scripts, longer than c15's 76 because
development runs shared the machine).
It rebuilt every stage from the repaired RTL and ran the sign-off command and
the own scripts::

   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the run wrote the rows of ``runs/signoff.csv``. Every own
script passed except the clock check:

====================================================  ====================================================
Script                                                Result
====================================================  ====================================================
scan shift, final netlist and chains                  ``scan_shift: PASS, 1148 bits through 8 chains``
four-state check                                      ``XCHECK PASS: no unknown control output in 397 cycles after reset``
slice check                                           1,328 slice registers, 0 outside their band
spare check, routed, and its probe                    ``spare check: PASS``, ``spare probe: PASS`` (4 damaged copies refused)
views load test, standalone SDC                       ``views_check: PASS``, ``views_sdc_check: PASS``
clock check at the targets of 1.2                     ``clock check: 14 passed, 0 open, 1 failed``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
====================================================  ====================================================

The failed item reads::

   FAIL  clk_eq register arrival spread at slow_1p08V_125C: 0.579 ns (1.703 to 2.282), at most 0.500 ns

The spread and the power on the workload (23.85 mW against 23.0 mW) are now
listed in ``tb/pending`` with their causes, so that the clock check reports
the spread as open. Run c18 repeats this run from the commit that lists them.

What the run builds
-------------------

Release 2.1 repairs three faults of the 2.0 RTL. The ring side of the two
clock-domain crossings resets with ``rst_eq_n`` through a new ``clk_ring``
synchronizer instead of with ``rst_ring_n``, so an update that has acted
before a ring reset is still copied and a status read straight after a ring
reset returns the status. The channel estimate fixes the middle channel tap
instead of the coefficient of ``xi[n]``, so a burst decodes alike whatever
the split of its signal between I and Q, and the taps are scaled by a power
of two in a tap phase of 15 cycles. The commits 2338efa and 988c841 give the
failing cases and tests of each. Synthesis gives 40,194 cells and 768,427
um2, 11,855 um2 more than 2.0, which fills the unchanged outline to 53.0%.

Development runs
----------------

Run d4 laid the repaired RTL out in the development build with the 2.0 flow.
Its routed database reached the timing ECO at -0.096 ns on sign-off's
parasitics, on a trellis metric path whose nets hung on an ``sg13g2_buf_1``
at fanout 8 and an ``sg13g2_xnor2_1`` at fanout 7 (slews of 0.45 and 0.97
ns), against the target of at least 0 before the ECO. The routing stage had
repaired setup on the global routes at ``-repair_tns 20``, and its estimate
read -0.428 ns after the repair. Run d5 repaired every violating endpoint
(``ROUTE_REPAIR_TNS`` 100) on the same clock-tree database and reached the
ECO at +0.076 ns, with hold at -0.030 ns at the fast corner. The ECO of d4
ended at +0.224 ns. Sign-off of d4 passed 29 checks and failed only
``record`` against 2.0's rows, at 23.86 mW, and its own scripts were stopped
after the four-state check, when the routing setting changed under them.

The clock-tree database of d4 and c17 is the same, and sign-off's
extraction spreads its registers over 0.57 to 0.58 ns. The clock-path report
(``make clock-paths`` with sign-off's SPEF) on d4's database reads::

   clock_paths: earliest register of clk_eq, u_solver.u_sequencer.term[3]$_DFFE_PN0P_/CLK at 1.695 ns, 9 stages
   clock_paths: latest register of clk_eq, u_trellis.u_llr.total_held[182]$_DFF_P_/CLK at 2.268 ns, 9 stages
   clock_paths:   subtree level          0.399   1.956  clkbuf_4_12_0_u_trellis.u_llr.gated_clk sg13g2_buf_16 (1699, 353)
   clock_paths:   leaf                   0.311   2.268  clkbuf_leaf_23_u_trellis.u_llr.gated_clk sg13g2_buf_2 (1691, 728)
   clock_paths: estimate less extraction, u_solver          1003 registers, mean +0.333 ns, deviation 0.062 ns, +0.198 to +0.429 ns

Six leaves of the LLR unit arrive after 2.2 ns, the two latest 375 um from
the subtree buffer that drives them, and the solver datapath's leaves arrive
first, because the clock-tree stage's estimate reads the solver 0.33 ns late
against the extraction while it reads the whole tree 0.26 ns late on average.
Run d6 tried the obvious repair in the timing ECO on d5's database: each
leaf buffer with a register more than 0.45 ns after the earliest went one
size up. The four near leaves came 0.03 to 0.04 ns earlier, but the two far
ones came later (2.255 to 2.320 ns and 2.281 to 2.335 ns), because their
input slew off the long wire grew with the larger input, so the change was
not kept. Delaying the early leaves instead would put chains on 273 leaves.
The spread stays a listed miss of 2.1.

Before and after
----------------

=============================================  =================  =================
Figure                                         c15, 2.0           c17, 2.1
=============================================  =================  =================
setup slack, func, slow corner (ns)            +0.063             +0.077
setup slack, shift, slow corner (ns)           +4.361             +4.696
hold slack, fast / typical / slow (ns)         +0.056             +0.052
                                               / +0.122           / +0.110
                                               / +0.211           / +0.129
power on the workload (mW)                     23.47              23.85
clock network power (mW)                       7.17               7.39
``clk_eq`` mean insertion, slow (ns)           1.970              1.891
``clk_eq`` register spread, slow (ns)          0.464              0.579
``clk_ring`` mean insertion, slow (ns)         0.779              0.854
registers on ``clk_eq`` / ``clk_ring``,        5,751 / 163        5,799 / 205
spare flops included
routed before the ECO, setup / hold fast (ns)  +0.068 / +0.015    +0.076 / -0.030
nets routed again by the timing ECO            338                316
synthesized cells                              39,422             40,194
synthesized standard-cell area (um2)           756,572            768,427
standard-cell area after routing (um2)         855,223            869,892
utilization, without / with spares             52.18% / 53.46%    53.00% / 54.28%
wire length (um)                               2,531,313          2,579,170
flops in scan chains 0 to 6, chain 7           821 to 823, 163    827 to 830, 205
spare cells / islands                          1,166 / 47         1,166 / 47
static IR drop, worst rail (mV)                1.26               1.66
``bench_burst_cycles``                         10,609             10,654
coverage, lines / branches                     99.4% / 98.7%      99.6% / 98.4%
mutants, all / control                         27 of 30           27 of 30
                                               / 20 of 20         / 19 of 20
=============================================  =================  =================

The mutant survivors are 13, 30 and 31, as in 2.0, and 90 in the control
draw, which whitening's unit bench catches (run v3). Power grows by 0.38 mW.
At the clock-tree stage (``make power-report POWER_STAGE=cts``) the 2.0 RTL
reads 23.44 mW and the 2.1 RTL 23.73 mW: the tree's buffers take 0.32 mW more
(the solver datapath's gated subtree has 263 buffers for 641 registers,
against 125 for 599), and the registers 0.13 mW more.

The outline, the 88 pins and their order equal those of 2.0:
``scripts/compare_lef_pins.py`` on an abstract LEF of the 2.0 RTL's
clock-tree database, written with the views' own ``write_abstract_lef``
command since 2.0's views are not kept, and on c17's LEF view read
``compare_lef_pins: 88 and 88 pins, outline 2148 by 1073.52 um`` and PASS.

The spare stage placed 47 islands again (six added for ``clk_eq`` and one
for ``clk_ring``, four dropped), 1,166 cells with 144 flops, 18,601 um2. The
worst distance from a ``clk_eq`` register to an island is 142.8 um, and from
a ``clk_ring`` register to a ``clk_ring`` spare flop 105.1 um (the new
synchronizer's second stage). ``make spare-map`` on c17's database maps the
1.3 change onto the spares as before: 19 cells on spares and 2 on a spare
flop's own tie, no kind short, the farthest 147.5 um from its logic.

Layout
------

.. image:: c17-spares.png
   :alt: Routed layout of run c17 with the 1,166 spare cells in 47 islands framed in magenta

What was not checked
--------------------

Density and metal fill, as in 1.2. The clock spread and power targets are
missed, as above. The bench's reset cases run at the functional clocks and
two other clock pairs in the ring unit bench, and no simulation shows the
setup-window hazard of a ring reset that the interface document's *Resets*
describes.
