Run e1: first ECO attempt on the routed database
================================================

``flow/eco.tcl`` (``make eco``) repairs the routed database of r1 on the
sign-off tool's own parasitics and routes the changes incrementally. Timing
read on those parasitics reproduced sign-off's starting figures exactly.

==============  ===========================  ==============================
Figure          Start (sign-off's SPEF)      After repair, before routing
==============  ===========================  ==============================
setup, slow     -0.887 ns, TNS -56.85 ns     +0.020 ns, TNS 0
hold, slow      -0.279 ns                    +0.133 ns
hold, fast      -0.246 ns                    -0.015 ns (RSZ-0064)
==============  ===========================  ==============================

The "after" figures rest on wire-load estimates for the new nets (EST-0027),
so they are estimates. Repair resized 40 cells, added 21 buffers for slew and
capacitance and 153 for hold; antenna repair added 128 diodes.

Detailed routing of the changes did not finish: three attempts stopped with
DRT-1231, a pin with no access point, first at
``u_trellis.metric_write_data[30]/SCD`` and then twice at ``_51247_/Y``,
about three minutes into the first pass, with the neighbours' wires removed.
The likely cause is a new cell or diode placed against that pin. No ECO
database, netlist or GDS exists yet, so the routed database of r1 stays the
one that sign-off judges.

Next: pad the new cells at legalisation (``set_placement_padding``), restart
from the saved global-route database, and resize the clock buffer behind the
four slow clock pins by hand, which ``repair_design`` does not touch.
