Run p2: six lanes, Booth multipliers, default carry chains
==========================================================

Synthesis changed to Booth multipliers, the default carry chains and the
default ABC script mapped to the clock period, at ``LANES`` = 6. The outline
was derived again from the measured cell area.

=========================  ========  ========
Figure                     p1        p2
=========================  ========  ========
``LANES``                  8         6
logic cells (no buffers)   69,135    36,746
cell area at floorplan     994,268   733,346
core (um)                  2,322 x   2,102 x
                           1,164     1,051
utilization, core          49.9%     53.1%
worst setup slack (ns)     +1.198    -3.009
total negative slack (ns)  0         -40.38
=========================  ========  ========

The count came within 15% of the plan. Timing did not hold. The worst paths
are the solver's 52-bit accumulate, mapped as a ripple carry::

   Startpoint: u_solver.u_datapath.first[6]$_DFF_P_
   Endpoint: u_solver.u_datapath.accumulator[51]$_DFF_P_
   ... 48 stages of o21ai/a21oi ...
                                    10.936   data arrival time
                                    -3.009   slack (VIOLATED)

and the reset synchronizer's fanout into the intake (-2.2 to -2.9 ns before
buffering by the tree).

Fix for p3: Han-Carlson carry chains (the Yosys ``han-carlson`` choice), which
need fewer cells than Kogge-Stone and keep the adders logarithmic.
