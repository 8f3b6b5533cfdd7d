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
     - A cell ceiling far above the planned cells does not guard the outline.
     - medium
     - The limits plan 32,000 cells, and the size check allows 1.5 times that, 48,000, which the recorded synthesized count of 40,194 (run c17) meets. The floorplan check also fails when the synthesized cell area exceeds the area the outline was sized on.
     - sign-off check ``size``, and ``make check-floorplan``, seen to fail once on an inflated area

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
     - An update during a copy is remembered and copied next, and after a reset the intake opens only when the ring side, through a synchronizer, reports no copy in progress or pending.
     - bench run ``transfer_eq``
   * - S4
     - A frame strobe in the same cycle as a first sample gives slot 0 the old configuration and the other slots the new one.
     - medium
     - The strobe takes effect first, and the new value is passed straight to the new context.
     - bench run ``config``

Release 1.3 review
------------------

The plan of the status clear in release 1.3 was reviewed by reading, with
the signed-off interface and ring RTL of 1.2 at hand. The plan was changed
for each fault below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - If an update after shifts were a write, a poll would clear the status. The host reads ``late`` = 1 with an update and 48 shifts that feed ``ring_so`` back into the chain, so the next poll's update follows shifts and clears ``late`` although nothing was written. A read-modify-write of one slot's ``tsc`` would clear both bits, and an unchanged 1.2 driver would clear status.
     - high
     - A clear is taken only from an update sampled with ``ring_shift`` also high, and updates with ``ring_shift`` low never clear. The write and read procedures of 1.2 never raise both, but the 1.2 rule allowed an update with ``ring_shift`` either way and ignored bits 47 to 40, so this is an incompatible change of the ring protocol.
     - bench tests ``clear_polling`` and ``clear_masks``, phases of the sign-off run ``config``
   * - E2
     - A bound that counts only the internal delay of the clear (4 ``clk_ring`` plus 6 ``clk_eq`` cycles) is too short. The status copy that a read loads can be 12 ``clk_ring`` plus 8 ``clk_eq`` cycles old, so a read 8 ``clk_ring`` cycles after the clear update can still show ``late`` = 1.
     - medium
     - The bound is stated as the host sees it: 16 ``clk_ring`` plus 14 ``clk_eq`` cycles from the clear update to the read's update, 20 plus 22 with another copy in flight.
     - bench test ``clear_bound``, a phase of the sign-off run ``config``
   * - E3
     - Most ``clk_eq`` registers are gated (4,267 of 5,613). A pulse register on a gated leaf loses a clear while the gate is closed, or holds the pulse until the gate opens and erases every event set meanwhile.
     - medium
     - The pulse registers hang on a leaf of the ungated group that clocks the ring's receiving side, and the ECO script fails if a new register's clock pin lies behind a gate.
     - ``make status-clear-probe``, which shows the script refusing a gated leaf, and ``equiv`` and ``rtl`` on the ECO netlist
   * - E4
     - Routing only new and changed nets cannot hold. A new cell in a free site under a neighbour's Metal2 wire leaves its pin without access, so detailed routing leaves an open or a short.
     - low
     - The nets of neighbouring cells whose pins the new cells block are routed again too, and the count of rerouted nets is reported and held to 400.
     - ``frozen`` figure ``nets_rerouted``, and ``routing``, ``drc`` and ``lvs`` on the ECO database

The same reading found these cases to close without a change: a clear update
at the same edge as a copy start, two clear updates before one copy, a copy
repeated by a reset of either domain, a clear carried by the fetch copy after
a ``clk_eq`` reset, and an event and a clear in the same cycle (the event
wins).

Release 2.0 review
------------------

The plan of release 2.0 folds the status clear into the RTL and adds spare
cells for metal-only changes. It was changed for each fault below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One grid at a pitch of 200 um cannot hold every register within 150 um of an island. The two east bands are about 190 to 226 um tall and their centres lie 527 um apart, grid points inside macros, halos and bands are dropped, and at the best offset the far edge of a band is 166 um from the nearest island.
     - high
     - Islands are placed by region for reach: a row along the centre line of each east band, a grid over the west region, and further islands where registers are still out of reach. That gives about 40 islands, and at most 49 are allowed.
     - the spare check's distance rule, at the placed stage in CI (``make check-spares``) and at the routed stage in ``make signoff``
   * - S2
     - No ``clk_ring`` spare flop stands near the ring's port registers. The flops of the ring island are about 580 um away from them.
     - medium
     - A ring port island with two ``clk_ring`` flops stands beside the port registers, and every ``clk_ring`` register must lie within 150 um of a ``clk_ring`` spare flop.
     - the spare check's distance rule on the routed database
   * - S3
     - A spare check written as "every input tied and every output open" rejects every correct spare flop, whose clock, scan enable, scan input and Q in the chain are connected. An exemption for these pins would pass a floating scan input.
     - low
     - The connection rule is given by cell type.
     - the spare check passing on the correct database, and the probe's case with a floating scan input failing it (``make check-spares-probe``)
   * - S4
     - The fold commit fails the floorplan area check, because the check fails above the 755,380 um2 that the outline was sized on.
     - low
     - At the new RTL freeze the measured area becomes the area that the outline is sized on.
     - the floorplan check (``make check-floorplan``) on the folded RTL, in CI at commit ba56d44 and in ``make signoff``: 756,572 um2 against 756,600

Release 2.1 review
------------------

Release 2.1 repairs the ring's reset and the channel estimator of 2.0. The
repairs were reviewed by working the failing cases through them, and by
recounting the area and the clock tree on the new layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - A ``rst_ring_n`` pulse within about one ``clk_ring`` cycle after an update has acted, or after a second update taken during a copy, drops the update, and every later burst runs on the old configuration. The ring reset cleared the pending update and the copy request and returned the transfer register's source to the defaults.
     - high
     - The ring side of both crossings resets with ``rst_eq_n`` through ``u_crossing_reset_sync``, ``update_frame`` keeps the frame of the last update, and the transfer register loads as a copy starts.
     - bench run ``transfer_ring``, and the ring unit bench's cases of a reset after an update and after a second update
   * - T2
     - An update sampled at the third to fifth ``clk_ring`` edge after a ring reset reads status 0x00, because the status copy's ring side was reset with the ring.
     - medium
     - As T1, so the status copy keeps running through a ring reset.
     - the ring unit bench's status reads at edges 3 to 5
   * - T3
     - With ``theta[0] = 1`` on ``xi[n]``, a burst whose signal lies mostly in Q loses its decisions (single path at 80 to 90 degrees: every LLR 0, or up to 66 of 116 wrong), since the least-squares solution then takes the channel from ``xi`` alone.
     - high
     - The middle channel tap is the constrained coefficient, and the taps are scaled by a power of two.
     - the model check of 33 bursts beside their rotations by 90 degrees, and the bench's bit-exact runs on the vectors written by the new model
   * - T4
     - ``rst_ring_n`` asserts asynchronously, so a ring reset within the setup window of the edge at which an update acts can load ``update_frame`` in part while the update is still taken.
     - low
     - Release 2.2 (U2).
     - the gate-level reset sweeps (U2)
   * - T5
     - The repaired RTL synthesizes to 768,427 um2, above the 756,600 um2 that the floorplan check held the outline to, and 53.0% of the core against the plan's 52%.
     - low
     - The outline and pins of 2.0 stay, and the check holds the outline to the new area and to 53%.
     - the floorplan check on the repaired RTL, in CI and in ``make signoff``
   * - T6
     - On the new layout the ``clk_eq`` registers spread over 0.579 ns on sign-off's extraction against the target of 0.50 ns, because the clock-tree stage's estimate reads the solver's leaves 0.33 ns late.
     - medium
     - Release 2.2 (U6). Upsizing the six late leaf buffers in the ECO made the two farthest later (run d6).
     - the clock check in ``make signoff`` (U6)

Release 2.2 review
------------------

Release 2.2 repairs the channel estimate for channels whose energy lies at
lags 3 and 4, closes the reset window that 2.1 left in the ring, and lays
the design out again to meet the clock spread. Each case was worked through
the model, a gate-level simulation or the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - With the middle channel tap fixed (``theta[10] = -1``), a burst whose channel energy lies at lags 3 and 4 is not equalized: noise-free single paths at lag 3 leave 49 to 65 of 116 decisions wrong, at lag 4 49 to 67, and two equal paths at lags 0 and 3 or 4 with noise lose 1.6% of the decisions. The whitening filter reaches three symbols back, so it cannot bring later energy onto the fixed tap.
     - high
     - Each pass constrains the channel tap with the highest score, a weighted sum of the symbols' correlation with ``xi[n]`` and ``xq[n]`` at that lag and the two before it, taken on magnitudes so that a burst and its rotation by 90 degrees constrain the same tap.
     - the model check's single paths at every lag and 8 phases and its two-path set, the directed vectors at lags 3 and 4 in the bench, the solver unit bench's cases for every constrained tap and for ties
   * - U2
     - A ring reset that falls within the setup window of the ``clk_ring`` edge at which an update acts, or at which the fetch starts, loads ``update_frame`` or ``config_transfer`` in part, and the copy delivers a mixture such as ``842108421X`` for ``8421084210`` (2.1's T4).
     - medium
     - ``rst_ring_n`` is sampled by ``clk_ring`` and resets the ring at the second or third edge after its fall, so no register that a copy loads changes within a setup window. ``ring_so`` has a register of its own that clears at the fall.
     - the gate-level sweeps of ``tests/gate`` (110 and 68 failed checks on the 2.1 RTL, none now)
   * - U3
     - A ``rst_eq_n`` fall within the setup window of the ``clk_ring`` edge at which a status copy lands returns a status read that mixes the old status and zeros (``xx0x0xx0`` for ``11010110``), because the crossings' ring side was cleared asynchronously.
     - medium
     - The crossings' ring side resets at a ``clk_ring`` edge as well, and a flip-flop that the pin clears holds a ``rst_eq_n`` pulse shorter than a ``clk_ring`` cycle.
     - the gate-level sweep of ``rst_eq_n`` across an update (35 failed checks on the 2.1 RTL, none now)
   * - U4
     - An update sampled while ``rst_eq_n`` is low travels only with the fetch, so a ring reset before the fourth ``clk_ring`` edge after ``rst_eq_n`` rises makes the fetch bring the defaults, and the update never arrives, where the interface said that an update that had acted always arrives.
     - low
     - The behaviour stays. The interface and the integration guide state it.
     - the ring unit bench's fetch with the ring reset 0 to 8 edges after ``rst_eq_n`` rises (defaults for 0 to 3, the update from 4, at each clock pair)
   * - U5
     - Synthesized with the rest of the solver, the new RTL's 53-bit accumulate adder came out as a ripple, and the placed design missed setup by 0.784 ns on it.
     - medium
     - The adder is a module of its own, mapped alone for delay ahead of the rest (1,385 um2).
     - the placed slack (-0.097 ns) and sign-off's timing
   * - U6
     - On the layout of 2.1 the ``clk_eq`` registers spread over 0.579 ns on sign-off's extraction (2.1's T6). The clock-tree stage balances on estimates that read whole subtrees up to 0.3 ns late, and balanced inside the timing ECO the chains took 139 hold buffers and 1,156 rerouted nets, over the ECO's 400 (run d13).
     - medium
     - A clock balance stage between routing and the timing ECO delays every register more than 0.44 ns before the latest one on sign-off's extraction, at the highest clock input that allows it, and repeats on each round's extraction until nothing changes.
     - the clock check in ``make signoff`` (run c20: 0.428 ns, 1.882 to 2.311 ns)
   * - U7
     - Power on the workload was 23.85 mW in 2.1 and 23.545 mW for the RTL of 2.2 without capture gates (run d13), over the 23.47 mW of 2.0 and the target of 23.0 mW. The memories' 384 read capture registers switched on every edge (1.78 mW, run d10), and the tree stage's narrow leaf window put 398 chain buffers on leaves (0.39 mW, run c17).
     - medium
     - Each memory's capture register is clocked through a clock gate only at the edge after a read, and the leaf window is 0.25 ns.
     - sign-off's power check and the clock check (run c20: 21.31 mW)
   * - U8
     - The placement of the 2.2 RTL needs 50 spare islands at the reach of 140 um, over the limit of 49 that the power budget sets.
     - low
     - The islands are placed for a reach of 145 um, within the 150 um target.
     - the spare check on the placed and routed databases (run c20: worst register 144.6 um on the routed database, 44 islands)
   * - U9
     - The timing ECO upsizes a driver near its capacitance or slew limit and buffers a macro input beside its pin, but it skipped a macro output, which has no larger size. In run c19 the LLR memory's ``A_DOUT[5]`` drove 76.38 fF to a capture register 170 um away, against its limit of 64 fF.
     - medium
     - The ECO buffers a macro output near its limit beside its pin, driving the output's loads (11 outputs of the LLR and matrix memories in run c20).
     - sign-off's electrical check (run c20)
   * - U10
     - The clock check read the routed slack at the timing ECO's start, on the balanced database, and counted only the nets that the timing ECO routed again, so the clock balance stage's work after routing was judged by no target. On run c20 the two stages routed 443 nets again together, against 400.
     - medium
     - The clock check judges the routed setup and hold at the start of each stage after routing, the balance stage's start being the database as routing leaves it, and counts the nets of both stages together. The timing ECO's first round upsizes the drivers within 10% of a limit, where it took those within 20%: its later rounds extract the routed result and resize any driver that the reroute brought within 5%.
     - the clock check in ``make signoff`` (443 nets on run c20's outputs; run c21: 264, 111 in the balance stage and 153 in the timing ECO)
