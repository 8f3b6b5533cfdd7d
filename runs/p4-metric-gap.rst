Run p4: a row between the back-to-back metric memories
======================================================

The first DRC run put all 2,580 of its ``M2.b`` markers on the seam where
``u_metric_ram2`` and ``u_metric_ram3`` abut (run r1). ``flow/macros.tcl``
was changed to keep one row (3.78 um) between the two, and the flow was
rebuilt through placement in a clean clone (commit 424ebd5, CI run).

The floorplan, slice, four-state and early sign-off checks passed, but the
placed worst setup slack went from -0.190 ns (p3) to -0.984 ns, beyond the
trial's -0.43 ns. The worst paths moved to the reset synchronizer's fanout
into the trellis's sample address (-0.98 ns) and to the LLR unit's
``pair_minimum`` registers::

   Endpoint: u_trellis.sample_address[7]$_DFFE_PN0P_
                                    -0.984   slack (VIOLATED)
   Endpoint: u_trellis.u_llr.pair_minimum[74]$_DFF_P_

A 3.78 um move of two macros should not cost 0.8 ns, so the placement of the
trellis is not stable: the LLR unit and the reset tree land on either side
of the metric memories depending on small changes, which run r1 also showed
after routing. The gap was taken back so that the committed flow reproduces
p3 and r1, and the DRC miss stays listed. The next run combines the gap with
a placement region for the LLR unit on the ACS array's side and a buffered
reset tree.
