Design review
=============

The plan was reviewed by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across the boundary and the corners,
the clock and power plans, and the design's own hazards. Each fault below was
shown with a failing case, and the plan was changed unless the table says
otherwise. The last column names the test or run that covers the case.

Plan review
-----------

====  ============================================  ========  =================================  ===============================
Case  Failing case                                  Severity  Fix                                Covered by
====  ============================================  ========  =================================  ===============================
R1    At 11 or 12 lanes a burst takes under         high      Output reads own the LLR           ``scripts/run_lanes.sh``
      10,240 cycles. Burst k+2 waits until burst             memory's port, and the trellis     (workload at ``LANES`` 6 and
      k leaves the start-time queue, so its                  writes through an eight-word        12, bit-exact), bench run
      pass-3 LLR writes fall on burst k+1's 29               queue.                             ``workload`` at 8
      output reads of the single-port memory.
R2    A frame strobe inside a burst's processing    high      The slot's configuration is        bench run ``config``
      applies a new training code between two                copied into a burst context at
      sweeps of pass 1, so one matrix mixes two              the first sample and carried
      codes.                                                 through all passes.
R3    A reset of one side arrives after the other   high      Transfer registers have no reset   bench run ``reset_transfer``
      side has seen the request but before it                and load only while their
      captures, so it captures defaults or a                 handshake is idle.
      mixture of old and new bits.
R4    Ready leaves a register and the inputs are    medium    ``smp_ready`` counts accepted      bench runs ``workload`` and
      registered at the pins, so two samples                 samples not yet written and falls  ``fullrate``
      arrive after the queue fills and one is                while fewer than three entries
      lost.                                                  are free.
R5    The first ring shift after a reset is lost,   medium    The specification states the edge  bench runs ``reset_eq`` and
      because the ring's logic leaves reset some             at which each domain leaves        ``reset_ring``
      edges after the pin rises and the ring has             reset, and the interface that
      no ready. ``frame_strobe`` has the same                inputs before it are ignored.
      hazard.
R6    Packed hard-decision writes to the sample     medium    The 148 decisions stay in a        bit-exact bench runs over
      memory collide with the backward                       register of the correlation        passes 2 and 3
      recursion's reads, 10 times a burst.                   engine.
R7    The 52% utilization averaged over bands that  medium    The whole trellis and the output   ``scripts/check_floorplan``
      the logic could not use, leaving the west              stage are placed in the east       (per-region utilization) and
      region at 63% after synthesis.                         region, and the floorplan check    the placement run record
                                                             reports each region.
R8    Hold at the SRAM inputs binds at the slow     medium    The macros are clocked from an     hold at both corners in the
      corner too (about 1.0 ns on ``A_DIN``),                early branch of the tree, and the  first full sign-off run
      so a fast-only repair leaves -0.1 ns.                  rest is repaired at both corners.
R9    The cell ceiling of the limits allows three   medium    Not changed in the limits. The     ``scripts/check_floorplan``,
      times the planned cells, so it does not                floorplan check fails when the     seen to fail once on an
      guard the outline.                                     synthesized cell area exceeds the  inflated area
                                                             area the outline was sized on.
====  ============================================  ========  =================================  ===============================

Second review
-------------

====  ============================================  ========  =================================  ===============================
Case  Failing case                                  Severity  Fix                                Covered by
====  ============================================  ========  =================================  ===============================
S1    Three bursts are live at once (one waiting    high      The slot tag travels in the        bench run ``workload``
      for output, one in the engine, one                     start-time queue, the engine       (``llr_slot`` of every burst)
      arriving), so a context per input bank                 keeps its own copy of the
      lets the arriving burst overwrite the slot             context, and each input bank has
      tag of the burst waiting for output.                   its own context.
S2    After a ``clk_eq`` reset in mid-burst, an     medium    After a reset no burst is open,    bench run ``reset_eq``
      intake that counts samples joins the rest              and samples are discarded until
      of the cut burst to the next one.                      ``smp_first``. A ``smp_first``
                                                             inside a burst drops the open
                                                             burst and opens a new one.
S3    An update while a copy to the ``clk_eq``      medium    An update during a copy is         bench run ``reset_transfer``
      side is in progress (for example during its            remembered and copied next, and
      reset) is lost, and the ring and the                   after a reset the intake opens
      equalizer then disagree until the next                 only when no copy is in progress
      update.                                                or pending.
S4    A frame strobe in the same cycle as a first   medium    The strobe takes effect first,     bench run ``config``
      sample gives slot 0 the old configuration              and the new value is passed
      and the other slots the new one.                       straight to the new context.
====  ============================================  ========  =================================  ===============================
