Run s1: full sign-off of the ECO database
=========================================

``signoff run signoff/serifos_saic.toml -j 8 --record`` on the database and
GDS of run e2 (layout of commit 1d898f5, RTL of commit a884c8b), with an
empty pending list, at 04:37 to 05:43. Every group ran, in the ``func`` and
``shift`` modes at the slow, typical and fast corners::

   PASS  lock, design, size, bench, structure, placement, antenna, grid,
         crossings, parasitics, electrical (19 of 19), coverage, equiv,
         slack (39 of 39), corners, constrained, exceptions, clocks (16 of 16),
         sdc, gatesim (24 of 24), macros, power, routing, mutants, ir,
         rtl (7 of 7), lvs (14 of 14), drc (3 of 3), goals
   N/A   frozen, rebuilt, levels, faults, record
   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``), so the
``record`` check compared nothing this time.

==========================  ==========  ==========  ==========
Slack (ns)                  slow        typical     fast
==========================  ==========  ==========  ==========
setup, func                 +0.027      +3.202      +3.870
hold, func                  +0.089      +0.086      +0.046
setup, shift                +4.794      +6.272      +7.124
hold, shift                 +0.089      +0.086      +0.046
==========================  ==========  ==========  ==========

The worst path of each mode and corner, from the check's reports::

   func  slow  setup +0.027  u_whiten.partial[1] to u_whiten.sample_write_data[5]
   func  slow  hold  +0.089  u_corr.matrix_write_data[35] to u_corr.accumulator[36]
   func  typ   setup +3.202  u_whiten.partial[1] to u_whiten.sample_write_data[5]
   func  typ   hold  +0.086  u_corr.matrix_write_data[21] to u_corr.accumulator[147]
   func  fast  setup +3.870  frame_strobe to u_ring.strobe
   func  fast  hold  +0.046  metric_read_data[105] to u_trellis.u_llr.total_held[106]
   shift slow  setup +4.794  rst_eq_n to u_solver.u_divider.step[4]
   shift any   hold  as func (the same registers)

The binding setup path is the whitening filter's output rounding, a chain
of carry gates inside one unit, and no longer a trellis wire.

=============================  ===========================
Figure                         Value
=============================  ===========================
die, core                      2,148.00 x 1,073.52 um, 2,127.84 x 1,050.84 um
cell area, macros              874,570 um2, 600,908 um2
logic cells, registers         37,809, 5,764
wire length                    2,538,687 um, 341,838 vias
power on the workload          29.88 mW (clock 14.14 mW)
static IR drop                 0.142% (1.71 mV)
clock latency, clock slew      2.49 ns (slow), 48.5 ps
DRC, routing violations        0, 0
=============================  ===========================

Notes that the checks gave and that stand as written:

* drc: the SRAMs are black boxes, and density was not checked. The layout
  has no metal fill.
* lvs: the kit's SRAMs are black boxes, their pins compared.
* rtl: 263 of 19,083 compare points (correlation-lane products) rest on
  20,000 random cycles, not on a proof.
* crossings: ``rst_eq_n`` in the shift mode is listed with a reason and not
  verified; Gray coding, pulse widths and data stability are left to the
  bench.
* power: the activity comes from a run without cell delays, so glitch power
  is left out.

Two runs came before this one. A run of ``scripts/signoff.sh`` (03:30) judged the first ECO database and was stopped after its timing
groups, which failed electrical on 13 capacitance pins (fixed in e2 by
upsizing). A second (04:06) on e2, with a pending row for DRC, passed every
group that had ended, lvs and rtl included, and was stopped in its DRC once
a DRC-only run on the first ECO layout had passed all rule sets (3,270 s);
the row would have failed it as stale. The project's own scripts ran on the
e2 netlist: scan shift (1,180 bits through 8 chains), the four-state reset
check (no unknown control output in 397 cycles), the lane counts 6 and 12
(bit-exact, 10,609 and 10,103 cycles), the model check, and the slice check
on the e2 database (0 of 1,328 slice registers outside their band).
