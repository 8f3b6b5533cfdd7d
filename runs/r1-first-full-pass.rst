Run r1: first full pass to GDS
==============================

The placed design of p3 went through scan stitching, the clock tree, routing
and the final stage, at commit c003454. The flow was run twice; the first
attempt is summarized at the end, and the figures are from the second.

Scan stitching made eight chains by location: seven on ``clk_eq`` of 764 to
767 flops and one of 151 flops on ``clk_ring``. The scan shift simulation
passes 1,141 bits through the eight chains of the final netlist, and fails
(34 of 1,141 bits wrong, chain 2) on a copy with one link tied low.

=====================================  ================  ===============
Stage                                  Setup WNS/TNS     Hold slow/fast
                                       (slow, ns)        (ns)
=====================================  ================  ===============
after scan stitching                   -0.398            n/a
after clock tree and repair            -0.116 / -1.59    +0.080 / +0.050
global route, before repair            -1.797 / -102.9   -0.069 / -0.341
global route, after repair             -0.761 / -19.8    -0.069 / -0.341
final, flow's own extraction           -0.425 / -10.08   -0.248 / -0.263
=====================================  ================  ===============

Global routing had no overflow (30% of the resources used: Metal2 56%,
Metal3 48%). Detailed routing ended with no violation, and again with none
after the antenna repair reroute. The SRAMs were hung on early branches of
the tree, so they lead their registers (the mean register arrival is 2.41 ns
at the slow corner, the SRAM branches about 0.5 to 0.9 ns), per plan review
case R8.

Sign-off on the routed database (placement, macros, grid, routing, antenna,
slack, clocks, electrical)::

   PASS  placement    3 of 3 items passed
   FAIL  antenna      3 nets break an antenna rule: u_trellis.state_metric[178] on Metal4
                      (ratio 261.62, at most 200.00) and 2 more
   FAIL  electrical   slew/func/slow_1p08V_125C: 19 pins over; worst
                      u_trellis.u_llr.quad_minimum[22]$_DFF_P_/D 4.011 ns (at most 2.507)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.88704 ns, u_trellis.state_metric[182]
                      to u_trellis.u_llr.pair_minimum[113]; 146 of 11515 endpoints miss
                      hold/func/fast_1p32V_m40C: -0.24615 ns, 82 of 11507 endpoints miss
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       23 of 23 items passed
   FAIL  clocks       slew/func/typ_1p20V_25C: 709.23 ps (at most 150),
                      u_trellis.metric_write_data[96]$_DFF_P_/CLK; 4 of 5507 pins over

Sign-off, every group
---------------------

The command then ran every group on the routed database of r1, as four
``signoff run --only`` runs side by side (logic, gate simulation, the
physical and timing checks, and the decks), after the function checks of
run v1::

   PASS  size         2 of 2 items passed (synth_cells 39,124)
   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  rtl          48 of 5529 registers' next states differ from the RTL:
                      u_intake.entry_data[1][0] ... ; 24 registers of the final
                      netlist have no partner: u_intake.entry_data[0][24] ...
   PASS  gatesim      24 of 24 items passed (synthesized and final netlists,
                      three random starts and all ones)
   PASS  corners, parasitics, constrained, exceptions, placement, grid,
         routing, macros
   PASS  power        power_mw 29.714 on the workload
   PASS  ir           ir_drop_pct 0.313 (3.76 mV), 196 feed points a rail
   PASS  sdc          23 of 23 items passed (after the scan ports got a
                      func-mode budget; it first failed 21 of 23 on them)
   FAIL  slack, antenna, electrical, clocks, as above
   PASS  lvs          14 of 14 items passed, 1779 s (the kit's SRAMs as black
                      boxes, their pins compared)

DRC had not finished when this record was written. Its back-end rule set had
ended with 2,580 markers, every one ``M2.b`` (Metal2 spacing), and every one
on the line y = 536.735 to 536.785 um between x = 1,330 and 2,112 um::

   edge-pair: (2014.725,536.735;2014.925,536.735)|(2014.925,536.785;2014.725,536.785)

That line is the seam where ``u_metric_ram2`` (MX) sits on top of
``u_metric_ram3`` (R0): the plan stands the two inner metric memories back to
back, and the macro script abuts them, so their Metal2 edge shapes come
0.05 um apart. A one-row gap (3.78 um) between the two in ``flow/macros.tcl``
was tried in run p4 and taken back, as its record explains. The
extra rule sets that had ended reported no marker.

The ``rtl`` comparison fails on the intake's sample queue only. The same
netlist passes ``equiv`` against the synthesized netlist, and the bench
passes bit-exactly on both netlists in ``gatesim``, so the queue behaves as
specified in simulation; the pairing of its registers with the RTL's, which
the check makes by name, is the suspect, and it is open.

The project's own scripts passed on the final netlist: the scan shift
through all eight chains, and the four-state reset check (no unknown control
output in 397 cycles after reset).

Diagnosis
---------

The misses are nearly all in the trellis. The four metric memories stand in
a column at the east edge, and the ACS array with the LLR unit sits west of
them, so the 256-bit metric buses and the write-data clock branch cross the
bands between the memories, where Metal1 to Metal4 are blocked by the macros.
The path from ``state_metric`` to the LLR unit's ``pair_minimum`` and the
metric write registers' clock pins show it. Sign-off's extraction reads
0.46 ns more setup violation than the flow's own.

The first attempt had failed the same checks far worse (setup -2.79 ns, hold
-2.06 ns, 16 antenna nets, 56 slew pins): a weak clock gate drove 0.44 pF of
the write-data branch, and the read registers drove 300 to 380 fF. A buffer
after every clock gate, clocks on Metal4 and Metal5, and repair after global
routing took it to the figures above.

Next
----

An ECO stage on the routed database for the remaining hold misses (scan links
between differently gated branches) and the antenna nets, and for setup the
placement of the LLR unit on the ACS array's side of the metric memories,
with a slew margin on repair after global routing.
