Serifos-SAIC interface
======================

This document describes ``serifos_saic`` as seen from its ports: the sample
stream from the RF front end, the LLR stream to the channel decoder, the
register ring and the test ports. It gives every rule that a testbench needs,
including the outcome wherever two requests meet on one resource. The
processing itself is described in the *Serifos-SAIC specification*.

Ports
-----

=================  ====  =====  ============  ====  ==============================
Port               Dir   Width  Clock         Edge  Function
=================  ====  =====  ============  ====  ==============================
``clk_eq``         in    1                    S     equalizer clock, 117 MHz
``rst_eq_n``       in    1                    S     equalizer reset, active low
``smp_valid``      in    1      ``clk_eq``    W     sample offered
``smp_first``      in    1      ``clk_eq``    W     sample 0 of a burst
``smp_slot``       in    3      ``clk_eq``    W     slot of the burst (with sample 0)
``smp_i``          in    12     ``clk_eq``    W     in-phase sample, signed
``smp_q``          in    12     ``clk_eq``    W     quadrature sample, signed
``smp_ready``      out   1      ``clk_eq``    W     sample can be accepted
``frame_strobe``   in    1      ``clk_eq``    W     start of a TDMA frame
``llr_valid``      out   1      ``clk_eq``    E     LLR beat
``llr_first``      out   1      ``clk_eq``    E     first beat of a burst
``llr_slot``       out   3      ``clk_eq``    E     slot of the burst
``llr_data``       out   24     ``clk_eq``    E     four 6-bit LLRs
``clk_ring``       in    1                    N     register ring clock, 26 MHz
``rst_ring_n``     in    1                    N     register ring reset, active low
``ring_si``        in    1      ``clk_ring``  N     ring serial input
``ring_shift``     in    1      ``clk_ring``  N     shift the ring by one bit
``ring_update``    in    1      ``clk_ring``  N     apply the ring's contents
``ring_so``        out   1      ``clk_ring``  N     ring serial output
``scan_en``        in    1                    S     scan shift enable
``scan_mode``      in    1                    S     scan mode
``scan_in``        in    8      both          S     scan chain inputs
``scan_out``       out   8      both          S     scan chain outputs
=================  ====  =====  ============  ====  ==============================

Every input is captured in a register next to its pin and every output
leaves a register, so no path runs from an input to an output without a
register. In this document an input is *sampled at edge N* when its value is
present at rising edge N of its clock, and an output is *high at edge N* when
it holds that value at rising edge N (it changed shortly after edge N-1).
``clk_eq`` and ``clk_ring`` are asynchronous to each other. In functional
operation ``scan_en`` and ``scan_mode`` are low.

Sample stream
-------------

A sample is *accepted* at every rising edge of ``clk_eq`` at which
``smp_valid`` and ``smp_ready`` are both high. ``smp_i``, ``smp_q``,
``smp_first`` and ``smp_slot`` are taken at that edge. ``smp_valid`` may be
high while ``smp_ready`` is low, and the source may then change or withdraw
the sample. There is no requirement on the source's idle time.

A burst is 148 consecutive accepted samples. Its first sample has
``smp_first`` high, and ``smp_slot`` of that sample is the burst's slot. The
block handles the following cases.

=====================================  =========================================
Case                                    Outcome
=====================================  =========================================
``smp_first`` high on sample 0          a burst opens, with the slot and the
                                        configuration of that slot
148th sample of an open burst           the burst is complete and is processed
``smp_first`` high while a burst is     the open burst is dropped, the ``cut``
open (cut short, or started twice)      status bit is set, and the new sample
                                        opens a new burst
sample with ``smp_first`` low and no    accepted and discarded, so that the
burst open                              intake finds the next burst boundary
=====================================  =========================================

After a reset of the ``clk_eq`` domain no burst is open, so the rest of a burst
that was cut by the reset is discarded until the next ``smp_first``.

``smp_ready`` is low during and after a ``clk_eq`` reset until the
configuration has been fetched from the register ring (see *Resets*). It is
then low in these cases:

* The intake's eight-entry sample queue has fewer than three free entries.
  The queue waits whenever an engine phase holds the sample memory, so the
  source sees back-pressure then. The queue reopens after three free cycles
  of the memory, and the engine phases give them within 300 cycles (the
  correlation sweeps of passes 2 and 3 and the whitening filter are the
  longest), so for this reason alone ``smp_ready`` is never low for more than
  300 consecutive cycles.
* The sample that could be accepted next is the 148th of the open burst, and
  either the engine is still processing the previous burst or two bursts are
  already waiting for output. The last sample of a burst is therefore accepted
  only when processing can start at once. In this state, once 146 samples of
  the open burst are accepted, ``smp_ready`` is low in every cycle that follows
  a cycle in which it was high, because ready is decided before the block sees
  whether the 147th sample was accepted at that edge. The 147th sample is
  then accepted at most one cycle after it is offered.

Burst timing
~~~~~~~~~~~~

If the last sample of a burst is accepted at edge N, the burst's 29 LLR beats
are high at edges N+20480 to N+20508, one per cycle, with ``llr_first`` high
at edge N+20480 only. This holds for every lane count and every traffic
pattern. ``llr_slot`` carries the burst's slot on all 29 beats. While
``llr_valid`` is low, ``llr_first``, ``llr_slot`` and ``llr_data`` are zero.

Beat ``w`` (0 to 28) carries output indices ``4w`` to ``4w+3``, index ``4w+i``
in ``llr_data[6i+5:6i]``, as defined in the specification's section
*Backward recursion and LLRs*. The LLR stream has no back-pressure.

Processing takes at most 14,500 cycles, so every burst's LLRs are complete
long before they are due. If they are not complete when due, the beats leave
all the same, carrying whatever the LLR buffer holds, and the sticky ``late``
status bit is set. ``late`` never rises
in correct operation.

Sustained throughput
~~~~~~~~~~~~~~~~~~~~

At ``LANES`` = 6 the engine sets the pace. With the source never idle, bursts
are accepted every ``burst_cycles`` cycles, where ``burst_cycles`` is the
processing time given in the specification's *Schedule*, because the last
sample of each burst waits for the engine. The testbench's workload run
reports it as ``FIGURE burst_cycles N``.

From 7 lanes on, processing takes less than half the output latency, and the
last sample of each burst waits for the output queue instead. It is accepted
one edge after the first beat of the burst accepted two before it, because
``smp_ready`` leaves a register. Two consecutive intervals therefore
take 20,481 cycles, and with identical bursts the intervals alternate between
the processing time and the rest of the 20,481 cycles.

Frame strobe and configuration
------------------------------

The register ring holds a configuration for each of the eight slots. An
update from the ring reaches the ``clk_eq`` domain as a pending configuration,
which is applied at the next ``frame_strobe``. Every burst copies its slot's
applied configuration when its first sample is accepted and keeps that copy
through all three passes and its output, so a strobe during processing changes
nothing in bursts already open.

=====================================  =========================================
Case                                    Outcome
=====================================  =========================================
``frame_strobe`` with no pending        nothing changes
configuration
``frame_strobe`` with a pending         the pending configuration is applied
configuration                           and is no longer pending
``frame_strobe`` sampled at the same    the strobe takes effect first: the new
edge as the first sample of a burst     burst gets the configuration that the
                                        strobe applies
two updates before a strobe             the later one is applied
=====================================  =========================================

A pending configuration is present in the ``clk_eq`` domain, and is applied
by a strobe, when the strobe is sampled at least 4 ``clk_ring`` cycles plus
4 ``clk_eq`` cycles after the edge at which ``ring_update`` was sampled. If
another copy was in flight at the update (a second update, or the fetch after
a ``clk_eq`` reset), allow 9 ``clk_ring`` cycles plus 12 ``clk_eq`` cycles.

Register ring
-------------

The ring is a 48-bit shift register ``chain[47:0]`` on ``clk_ring``, with
configuration registers behind it. ``ring_so`` leaves a register that follows
``chain[0]``, so it changes at the same edge as the chain.

=====================================  =========================================
Inputs sampled at an edge               Effect at the next edge
=====================================  =========================================
``ring_shift`` high, ``ring_update``    ``chain`` moves one bit toward bit 0,
low                                     ``ring_si`` enters at bit 47
``ring_update`` high, ``ring_shift``    the configuration registers load
low                                     ``chain[39:0]``, ``chain[47:40]``
                                        loads the latest status, and the chain
                                        does not shift
``ring_update`` and ``ring_shift``      a clear update: as the row above, and
both high                               ``chain[41:40]`` requests a clear of
                                        ``cut`` and ``late`` (see *Clearing
                                        the status*)
both low                                nothing
=====================================  =========================================

The host therefore writes a frame by shifting 48 bits, bit 0 first, and then
pulses ``ring_update``. It reads the status by pulsing ``ring_update`` and
shifting the chain out, bit 0 first (``ring_so`` shows bit 0 before the first
shift). Because an update also applies ``chain[39:0]``, a read is done with the
current configuration in the chain, which is what a write leaves there.

Ring frame
~~~~~~~~~~

=========  ==================  =======  =======================================
Bits       Field               Reset    Meaning
=========  ==================  =======  =======================================
5s+2:5s    ``tsc`` of slot s   0        training sequence code, 0 to 7
5s+4:5s+3  ``llr_shift`` of s  2        LLR scaling, ``LSH = 4 + llr_shift``
40         ``late``            0        a burst's LLRs were not complete when
                                        due (sticky)
41         ``cut``             0        a burst was cut short or started again
                                        (sticky)
47:42      ``bursts``          0        bursts whose last beat has left,
                                        modulo 64
=========  ==================  =======  =======================================

Slots are ``s = 0`` to ``7``, so bits 39 to 0 are the configuration. Bits 47
to 40 are status, read-only: what is shifted into them is ignored, except that
a clear update takes bits 41 and 40 as its clear request. ``late`` and ``cut``
are cleared by a clear update or by a reset of the ``clk_eq`` domain. The
status in the chain after an update is at most 12 ``clk_ring`` cycles plus 8
``clk_eq`` cycles old. ``bursts`` counts up when the last beat of a burst is
driven. After a ring reset the chain holds the configuration defaults in bits
39 to 0 and zeros in bits 47 to 40.

Clearing the status
~~~~~~~~~~~~~~~~~~~

From release 1.3 the host can clear ``late`` and ``cut`` through the ring,
without a reset of the ``clk_eq`` domain. An update sampled with
``ring_shift`` also high is a *clear update*. In it, ``chain[40]`` = 1
requests a clear of ``late`` and ``chain[41]`` = 1 a clear of ``cut``, and a
0 leaves its bit alone. An update with ``ring_shift`` low
never clears, whatever stands in bits 47 to 40, so the write and read
procedures above, polling and a read-modify-write all leave the status as it
is. Apart from its clear, a clear update is an ordinary update: bits 39 to 0
become a pending configuration, and ``chain[47:40]`` loads the latest status,
from before the clear.

The clear request is held in the ``clk_ring`` domain until the next copy of
the configuration to the ``clk_eq`` domain starts, travels with that copy, and
clears its bits two ``clk_eq`` cycles after the copy is captured.

=====================================  =========================================
Case                                    Outcome
=====================================  =========================================
clear update with a copy in flight      the clear waits and goes with the
                                        next copy, which the update starts
two clear updates before one copy       both requests go with that copy: each
                                        bit that either requested is cleared
clear update at the edge at which a     the clear goes with the next copy,
copy starts                             not with the one that starts
a status event in the same cycle as     the event wins and the bit stays set
the clear of its bit
clear requested for a bit that is 0     nothing changes
a ring reset that acts while the        the clear is dropped, so repeat it
clear waits for its copy                after the reset (a clear that already
                                        travels with a copy lands)
``rst_eq_n`` at any time                both bits are cleared by the reset,
                                        and a clear update sampled early
                                        enough lands before ``smp_ready``
                                        rises (see *Resets*)
=====================================  =========================================

A read shows a cleared bit, unless a new event has set it again, when the
read's update is sampled at least 16 ``clk_ring`` cycles plus 14 ``clk_eq``
cycles after the clear update. If another copy was in flight at the clear
update, allow 20 ``clk_ring`` cycles plus 22 ``clk_eq`` cycles. A read that
comes sooner can still show the bit set.

To clear both bits, shift in the frame to be written with bits 41 and 40 set
to 1, and sample ``ring_update`` together with ``ring_shift`` for one edge.
The chain does not shift at that edge. Release 1.2 treats the same sequence
as an ordinary update, so a host written for 1.2 that keeps ``ring_shift``
high through an update must lower it from release 1.3 on.

Resets
------

``rst_eq_n`` and ``rst_ring_n`` are synchronized inside the block, so they
need no timing relation to either clock. Each must be held low for at least 3
cycles of its own clock (25.7 ns for ``rst_eq_n``, 115.4 ns for
``rst_ring_n``), from any state, and the two may be asserted in any order or
together.

``rst_eq_n`` resets the ``clk_eq`` domain as soon as it falls. ``rst_ring_n``
is sampled by ``clk_ring``, and the ring reset acts at the second rising edge
of ``clk_ring`` after the fall, or at the third if the fall comes within the
setup time of the first. ``ring_so`` is low from the fall. The ``clk_ring``
side of the two clock-domain crossings is reset by ``rst_eq_n``, which
``clk_ring`` samples in the same way, holding a pulse shorter than its cycle.
``rst_ring_n`` resets only the ring's pin registers, the chain, the
configuration registers and the clear requests that wait for a copy.

When a reset pin rises, its domain leaves reset at the second rising edge of
its clock after the rise. Inputs of that domain sampled at the third rising
edge after the rise or later are acted on, and inputs sampled at the first two
edges are ignored. The ``clk_ring`` side of the crossings leaves reset at the
third ``clk_ring`` edge after ``rst_eq_n`` rises.

=====================================  =========================================
Reset                                   Outcome
=====================================  =========================================
``rst_eq_n`` alone                      bursts in flight and waiting for output
                                        are dropped, ``llr_valid`` and
                                        ``smp_ready`` go low, the status is
                                        cleared, a copy in flight is
                                        withdrawn, and the configuration is
                                        fetched again from the ring before
                                        ``smp_ready`` rises
``rst_ring_n`` alone                    the chain and the configuration
                                        registers return to their reset values
                                        and ``ring_so`` is low, the ``clk_eq``
                                        domain keeps its applied configuration
                                        until the next update (the reset
                                        starts no copy), and a status read
                                        straight after the reset returns the
                                        status
both                                    as both of the above, and the fetch
                                        brings the configuration defaults
=====================================  =========================================

After ``rst_eq_n`` the first copy from the ring, the fetch, is applied at once,
without a frame strobe. It carries the configuration registers as they stand
when it starts, so it contains every update sampled up to the fourth
``clk_ring`` edge after ``rst_eq_n`` rises. ``smp_ready`` rises when the fetch
is in and the ring side reports no further copy in progress or pending. This
takes at most 15 ``clk_ring`` plus 13 ``clk_eq`` cycles from the rise of
``rst_eq_n``, or 13 ``clk_ring`` plus 19 ``clk_eq`` cycles if that is longer
(when a ``clk_ring`` cycle is shorter than three ``clk_eq`` cycles). At the
functional clocks this is 688 ns, or 81 ``clk_eq`` cycles. An update sampled
meanwhile can hold ``smp_ready`` low until at most 17 ``clk_ring`` plus 21
``clk_eq`` cycles after the edge that sampled it. Both bounds allow for a
metastable first stage in every synchronizer on the path.

The fetch needs ``clk_ring`` to run, but it does not wait for ``rst_ring_n``.
If you keep the ring in reset to run on the defaults, the fetch brings the
defaults and ``smp_ready`` rises as usual. A configuration written after the
ring reset is applied at the next ``frame_strobe``, like any later update.

An update or clear update sampled at least 1 ``clk_ring`` plus 6 ``clk_eq``
cycles before the first edge at which ``smp_ready`` is high is in the
``clk_eq`` domain by that edge, and its clear has landed. Its configuration is
applied at once only if the fetch carried it, and otherwise at the next
``frame_strobe``. An update sampled later can arrive after ``smp_ready`` has
risen, as at any other time. After a reset, ``smp_ready`` stays high from its
rise until the last sample of the first burst is accepted, because the engine
is idle until then.

If an update is sampled while a copy to the ``clk_eq`` domain is in progress,
it is remembered and copied when that copy ends, so the latest update always
arrives.

An update sampled before the ``clk_ring`` edge at which a ring reset acts has
acted by then, and it is still copied, from a frame that the ring side keeps
for it. It arrives within the times of *Frame strobe and configuration*,
counted from the edge that sampled it, as if there had been no reset. This is
at most 2 ``clk_ring`` plus 4 ``clk_eq`` cycles after ``rst_ring_n`` rises,
or 7 ``clk_ring`` plus 12 ``clk_eq`` cycles if another copy was in flight. An
update sampled at the edge at which the reset acts is dropped.

This holds for an update that acted while the ``clk_eq`` domain was out of
reset. An update that acted while ``rst_eq_n`` was low travels only with the
fetch, which carries the configuration registers, so a ring reset that acts
before ``rst_eq_n`` rises leaves the defaults and the update never arrives.
The same holds for a ring reset soon after the rise. At the functional clocks
the fetch brings the defaults if ``rst_ring_n`` falls before the fourth
``clk_ring`` edge after ``rst_eq_n`` rises, and the update if it falls after
that edge.

A ``clk_eq`` reset during a copy withdraws it, and the fetch sends the
configuration again. No reset delivers a mixture of old and new values,
whenever its pin falls.

Scan
----

In scan shift, ``scan_en`` and ``scan_mode`` are high, both clocks run at
20 MHz from their ports, every clock gate is open, and the reset synchronizers
are bypassed so that the reset pins control the registers directly. There are
seven chains on ``clk_eq`` and one on ``clk_ring``, each from ``scan_in[k]`` to
``scan_out[k]``. The chains are stitched in the layout, so the RTL ties
``scan_out`` low.
