Run r4: wire RC fitted to sign-off's extraction, and clock gates legalized before buffering
==========================================================================================

Run r3 reached the ECO at -0.896 ns at the slow corner, and the ECO recovered
it mostly by upsizing 21 drivers, the smallest buffers on long trellis wires
that sign-off's parasitics put over their 300 fF limit. Repair had passed
them at placement and at global route. Run r4 finds two causes in the flow,
fixes both, and reaches the ECO at -0.133 ns.

Cause: the wire RC of the estimates
-----------------------------------

Every stage estimated parasitics from the platform's ``setRC.tcl``. The ECO's
first report on r3 lists the drivers, and the same nets estimated on r3's
global-route database with the platform's values show why repair left them
alone: every one was under the limit less the 20% margin (240 fF)::

   max capacitance (sign-off's SPEF, slow)   Limit     Cap   Slack
   place14925/X                              0.30     0.39   -0.09 (VIOLATED)
   place14973/X                              0.30     0.36   -0.06 (VIOLATED)

   global-route estimate, platform RC        net14924 (place14925/X)  193 fF
                                             net14972 (place14973/X)  215 fF

``scripts/rc_fit.py`` fits the capacitance per um of each layer to sign-off's
slow-corner SPEF of r3 by least squares on every net's routed length per
layer (51,262 nets). Metal5, where the long trellis wires run, extracts at
0.182 fF/um against the platform's 0.086, so the estimate of a net was the
further under its extraction the longer it was:

================  ======  ========================  ==========================
Routed length     Nets    Extracted over platform   Extracted over fitted
================  ======  ========================  ==========================
under 50 um       40,502  0.91                      1.04
50 to 200 um      8,387   0.91                      0.99
200 to 500 um     1,681   1.07                      0.96
500 to 1,000 um   465     1.21                      0.98
over 1,000 um     227     1.48                      1.03
================  ======  ========================  ==========================

The platform also gave Metal2 to Metal5 2.5 to 0.63 ohm/um and vias 2 ohm,
where the kit's extraction rules and technology LEF give 0.44 ohm/um and
20 ohm. The fitted values are in ``flow/rc.tcl``, which every stage now reads
instead of the platform's file, scaled by 1.12 and 0.88 at the two corners
as before. On r3's global-route database they estimate the nets of the 16
buffers in the ECO's list at 282 to 366 fF, against 305 to 377 fF extracted.

Cause: clock gates split from their output buffers
--------------------------------------------------

The first attempt at r4 stopped at global route with a hold miss of
-0.863 ns at the slow corner, from ``u_trellis.metric_read_data`` to
``metric_write_data``, through the metric write gate::

   0.265    1.672    1.645    2.903 ^ u_trellis.u_write_gate.u_cell/GCLK (sg13g2_slgcp_1)

The tree builder moves each clock gate to the root of its subtree. The metric
write gate's root lies over the metric memories, and the clock stage placed
the gate's output buffer beside the moved gate before legalizing both, so the
gate went to y = 381.78 um below the memory pair and its buffer to
y = 687.96 um above it. In r3 the two had legalized together above the pair,
but the gate had moved from (1,380, 333) to (1,746, 688) um, which stretched
its enable net to about 720 um. That is where r3's slew misses at
``_56683_/Y`` (2.56 ns) and ``_60766_/Y`` (3.05 ns) came from.

The clock stage now legalizes the tree and the moved gates before it places
the output buffers, and it stops if a gate ends more than 100 um from its
buffer. In r4 the 46 gates lie 5.7 to 47.5 um from their buffers.

Result
------

The run repeated the flow from the floorplan on the frozen RTL of commit
a884c8b, at 6 threads (r3 ran at 8, so the two layouts differ beyond the
fixes).

=====================================  ===============  ===============  ================  ================
Stage                                  r3 setup WNS /   r4 setup WNS /   r3 hold           r4 hold
                                       TNS (slow, ns)   TNS (slow, ns)   slow / fast (ns)  slow / fast (ns)
=====================================  ===============  ===============  ================  ================
placement                              -0.275           -0.215           n/a               n/a
after clock tree and repair            -0.348 / -5.26   -0.008 / -0.01   +0.113 / +0.050   +0.086 / +0.051
global route, before repair            -1.244 / -64.60  -0.938 / -46.15  -0.097 / -0.023   -0.136 / -0.158
global route, after repair             -1.019 / -28.12  -0.611 / -10.81  -0.097 / -0.079   -0.136 / -0.158
final, flow's own extraction           -0.896 / -2.77   -0.133 / -0.13   -0.089 / -0.124   -0.197 / -0.102
ECO start, sign-off's parasitics       -0.896 / -2.77   -0.133 / -0.13   -0.089 / -0.124   -0.197 / -0.102
ECO end, flow's own extraction         +0.027 / 0       +0.187 / 0       +0.089 / +0.046   +0.182 / +0.043
=====================================  ===============  ===============  ================  ================

Repair at global route found 61 capacitance and 28 slew violations on r4
(r3: 15 and 26) and inserted 88 buffers. The ECO upsized 2 drivers for slew
and capacitance (r3: 21), and its setup repair then took the slow corner
from -0.133 to +0.106 ns before routing. Global routing had no overflow
(Metal2 56.4%, Metal3 47.3%, Metal4 and Metal5 17.9%), and detailed routing
and the ECO's routing each ended with no violation. The standard-cell area
was 877,444 um2 at the final stage and 879,298 um2 after the ECO (r3 and e2:
872,931 and 874,570).

The worst path at global route after repair is now in the whitening filter
(``u_whiten.sample_operands[1][2]`` to ``u_whiten.products[1][27]``, 40
cells). Its short nets read 20 to 50% more capacitance on the global routes
than on the placement estimate, which is why setup reads 0.9 ns worse at
global route than after the tree in both runs. Extraction of r3 put those
nets between the two, and the routed r4 database read -0.133 ns.

``r4-routed.png`` shows the layout.

Sign-off's timing on r4, and three more fixes
---------------------------------------------

``signoff run --only timing`` on the r4 ECO database passed setup
(+0.187 ns) and hold (+0.043 ns) in both modes at every corner, and failed
two items::

   FAIL  electrical   17 of 19 items passed
         slew/func/slow_1p08V_125C 1 pins over; worst u_metric_ram3.g_256x64.u_macro/A_ADDR[2]
         0.6071 ns (at most 0.5952)
   FAIL  clocks       14 of 16 items passed
         port_skew/func/slow_1p08V_125C/clk_eq 0.62616 ns (at most 0.5),
         u_trellis.metric_write_data[84]$_DFF_P_/CLK at 3.184, mean 2.558; 1 of 74 port registers over

The address pin was already over its limit on the SPEF that the ECO read,
and the ECO listed it, but its upsizing loop took only output pins. It now
upsizes the driver of a load pin that is over its limit (here
``place16263``, a ``sg13g2_buf_4`` driving 283 fF).

The register at 3.184 ns ends scan chain 5, so it times ``scan_out[5]``.
It lies in the metric write gate's branch, whose 256 registers arrived
0.31 ns after the mean on average (run s1: 0.05 ns), because the gate and
its buffer had been legalized below the metric memories and the branch's
root above them. Two changes answer it. The clock stage now puts every
moved gate beside its subtree's root buffer before it buffers the gate,
which on r4's placement brought that register from 0.56 to 0.44 ns after
the mean at the tree stage. The scan stage ends every chain on a flop of the
ungated tree, whose arrivals the tree builder balances. On r4's placement
that changed the last flop of chains 0, 4, 5 and 6 and added 1.0 mm to the
108.5 mm of chain wire.

The other checks of sign-off (``--only`` gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, power, ir,
drc and lvs) all passed on the r4 ECO database, 15 of 15.

These fixes came after r4, so r4 was not rerun with them. The clean-checkout
run of the next record builds them from the floorplan on.

Not done: the first r4 attempt was stopped at global route on the hold miss
above and is not a row of the table.
