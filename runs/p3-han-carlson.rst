Run p3: six lanes, Han-Carlson carry chains
===========================================

Synthesis kept Booth multipliers and the default ABC script mapped to the
clock period, and mapped carry chains to Han-Carlson prefix adders. The
outline of p2 was kept (core 2,102 by 1,051 um), since the cell area moved by
only 0.5%.

=========================  ========  ========  ========
Figure                     p1        p2        p3
=========================  ========  ========  ========
``LANES``                  8         6         6
logic cells (no buffers)   69,135    36,746    37,473
cell area at floorplan     994,268   733,346   737,100
(um2)
worst setup slack (ns)     +1.198    -3.009    -0.190
total negative slack (ns)  0         -40.38    -1.32
=========================  ========  ========  ========

Cells by unit in p3: trellis 14,817, correlation 8,375, solver 6,335,
whitening 5,318, intake 1,074, ring 595, output stage 304, scheduler 247,
top-level registers and ties 408.

The worst setup slack, -0.190 ns, is within the trial's target of -0.43 ns
(5% of the period) with ideal clocks, scan flops, clock gates and 0.25 ns of
uncertainty. The five failing endpoints are bits 46 to 51 of the solver's
accumulator::

   Startpoint: u_solver.u_datapath.first[6]$_DFF_P_
   Endpoint: u_solver.u_datapath.accumulator[50]$_DFF_P_
                                     8.120   data arrival time
                                    -0.190   slack (VIOLATED)

The path runs from the first-term select through the 52-bit add. It is left
to timing repair after the clock tree, which has 0.19 ns to find. If repair
does not close it, the start value of the sum can be registered a cycle
earlier in the RTL.

The floorplan and slice checks passed on the p3 database::

   synthesized cell area 737100 um2, outline sized on 737100 um2
   core free  1426507 um2, placed cells   760426 um2, utilization  53.3%
   west free   752545 um2, placed cells   424256 um2, utilization  56.4%
   east free   673962 um2, placed cells   336170 um2, utilization  49.9%
   utilization of synthesized cells 51.7%, target 52%
   FLOORPLAN CHECK PASSED
   slice registers checked: 1328, outside their band: 0

Not checked: congestion (no global route yet), hold, the fast corner.

The picture ``p3-placed.png`` is from the rebuild of p3 with the Metal5 core
stripes (commit f6b9899), whose placement and slack are the same: macros in
grey with their names, logic cells grey, registers blue, fixed slice
registers red (accumulators under the matrix memory, the ACS array west of
the metric memories, the metric read and write registers along their pins).
