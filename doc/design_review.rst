Design review
=============

The plan was reviewed by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundary and the corners,
the clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case, and the plan was changed unless the table says
otherwise. The last column names the test or run that covers the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - From 7 lanes on a burst takes under 10,240 cycles. Burst k+2 waits until burst k leaves the start-time queue, so its pass-3 LLR writes fall on burst k+1's 29 output reads of the single-port LLR memory.
     - high
     - Output reads own the LLR memory's port, and the trellis writes through an eight-word queue.
     - ``scripts/run_lanes.sh`` (workload at ``LANES`` 6 and 12, bit-exact, and the contention case at 12, which fills the queue), bench run ``workload``
   * - R2
     - A frame strobe inside a burst's processing applies a new training code between two sweeps of pass 1, so one matrix mixes two codes.
     - high
     - The slot's configuration is copied into a burst context at the first sample and carried through all passes.
     - bench run ``config``
   * - R3
     - A reset of one side arrives after the other side has seen the request but before it captures, so it captures defaults or a mixture of old and new bits.
     - high
     - Transfer registers have no reset and load only while their handshake is idle.
     - bench runs ``transfer_ring`` and ``transfer_eq``
   * - R4
     - Ready leaves a register and the inputs are registered at the pins, so two samples arrive after the queue fills and one is lost.
     - medium
     - ``smp_ready`` counts accepted samples not yet written and falls while fewer than three entries are free.
     - bench runs ``workload`` and ``stalls``
   * - R5
     - The first ring shift after a reset is lost, because the ring's logic leaves reset some edges after the pin rises and the ring has no ready. ``frame_strobe`` has the same hazard.
     - medium
     - The specification states the edge at which each domain leaves reset, and the interface that inputs before it are ignored.
     - bench runs ``eq_reset`` and ``ring_reset``
   * - R6
     - Packed hard-decision writes to the sample memory collide with the backward recursion's reads, 10 times a burst.
     - medium
     - The 148 decisions stay in a register of the correlation engine.
     - bit-exact bench runs over passes 2 and 3
   * - R7
     - The 52% utilization averaged over bands that the logic could not use, leaving the west region at 63% after synthesis.
     - medium
     - The whole trellis and the output stage are placed in the east region, and the floorplan check reports each region.
     - ``make check-floorplan`` (per-region utilization), run record p3
   * - R8
     - Hold at the SRAM inputs binds at the slow corner too (about 1.0 ns on ``A_DIN``), so a fast-only repair leaves -0.1 ns.
     - medium
     - The macros are clocked from an early branch of the tree, and the rest is repaired at both corners.
     - hold at both corners in the first full sign-off run
   * - R9
     - The cell ceiling of the limits allows three times the planned cells, so it does not guard the outline.
     - medium
     - Not changed in the limits. The floorplan check fails when the synthesized cell area exceeds the area the outline was sized on.
     - ``make check-floorplan``, seen to fail once on an inflated area

Second review
-------------

These cases came from a second reading of the plan. The design was built
with the rule in the Fix column from the start, and the bench run in the last
column checks each case.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Three bursts are live at once (one waiting for output, one in the engine, one arriving), so a context per input bank lets the arriving burst overwrite the slot tag of the burst waiting for output.
     - high
     - The slot tag travels in the start-time queue, the engine keeps its own copy of the context, and the intake holds the arriving burst's context.
     - bench run ``workload`` (``llr_slot`` of every burst)
   * - S2
     - After a ``clk_eq`` reset in mid-burst, an intake that counts samples joins the rest of the cut burst to the next one.
     - medium
     - After a reset no burst is open, and samples are discarded until ``smp_first``. A ``smp_first`` inside a burst drops the open burst and opens a new one.
     - bench runs ``eq_reset`` and ``cuts``
   * - S3
     - An update while a copy to the ``clk_eq`` side is in progress (for example during its reset) is lost, and the ring and the equalizer then disagree until the next update.
     - medium
     - An update during a copy is remembered and copied next, and after a reset the intake opens only when no copy is in progress or pending.
     - bench run ``transfer_eq``
   * - S4
     - A frame strobe in the same cycle as a first sample gives slot 0 the old configuration and the other slots the new one.
     - medium
     - The strobe takes effect first, and the new value is passed straight to the new context.
     - bench run ``config``
