Run p1: first synthesis and trial placement at eight lanes
==========================================================

The first full synthesis took the complete RTL at the planned eight lanes
through floorplan and timing-driven placement. Its purpose was to count cells
per unit, set ``LANES`` from the count, and see whether the floorplan and
the 117 MHz clock hold at all.

Synthesis used Kogge-Stone carry chains and the delay-oriented ABC script.
The cell counts, buffers excluded, were these.

==================  ======  ==============
Unit                Cells   Plan estimate
==================  ======  ==============
``u_trellis``       23,707  8,000
``u_corr`` (8)      21,582  11,000
``u_whiten``        16,500  4,500
``u_solver``        9,881   5,000
intake, ring,       3,062   3,500
output, scheduler
total               69,135  32,000
==================  ======  ==============

The outline was sized on the measured 994,268 um2 of standard cells at 52%
utilization as the plan defines it, which gave a core of 2,322 by 1,164 um.
Placement met timing with margin::

   worst setup slack 1.198 ns (clk_eq, 512x32 read into sample_read_data)
   core free  1920758 um2, placed cells   958116 um2, utilization  49.9%
   west free  1106840 um2, placed cells   599734 um2, utilization  54.2%
   east free   813918 um2, placed cells   358382 um2, utilization  44.0%

Decisions
---------

The cell count rises with the lane count at every synthesis setting tried,
so the lane count nearest to the planned 32,000 cells is the smallest one
accepted, and ``LANES`` is set to 6. The throughput allows it: the workload
run gives 10,604 cycles a burst at six lanes against the 67,500-cycle slot.

The unit authors' own syntheses (Booth multipliers, the default ABC script)
gave about half these counts for units that met timing, so the large count
came from the synthesis settings rather than the RTL. Run p2 tests that.

Not checked in this run: clock tree, routing, hold, the fast corner.
