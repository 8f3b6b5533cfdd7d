Run c13: first full layout of release 2.0, and the spare flops' clock power
===========================================================================

``make signoff VIEWS_RUN=c13 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 75db309 (the folded RTL and the first spares stage), with an empty
``build/`` and home folder, at 8 threads. It read::

   SIGNOFF FAIL serifos_saic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The run was stopped in the lane-count script (see below), so it wrote no
row of ``runs/signoff.csv``.

What failed
-----------

``electrical`` failed on one SRAM address pin at the fast corner::

   fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_metric_ram2.g_256x64.u_macro/A_ADDR[4] 0.3915 ns (at most 0.38)

The SRAMs allow 0.595 ns at the slow corner and 0.38 ns at the fast one.
The ECO read the slow limits only: it upsized the pin's driver ``wire18044``
from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` for 0.6449 ns at the slow corner,
which cleared the slow corner but left the fast one 11 ps over. The ECO now
reads both corners' limits, and where the driver of an SRAM input is already
at its largest size it puts a buffer beside the pin. Run on this run's
routed database, its second round found the pin (0.3915 ns against 0.38) and
buffered it.

The clock check failed on the ``clk_ring`` entry buffer, 31.1 um from its
pin against 30 um: the coverage island ``g46`` stood at (1094.2, 1045.2),
beside the pin at x = 1106.28 on the north edge, and its locked cells pushed
the buffer aside. The spares stage now keeps 40 um around each clock pin
clear.

The lane-count script had not finished its first build after 82 minutes.
The locked top-level bench of 1.3 makes Verilator write one function of
54 MB of C++ (1.5 MB with the 1.2 bench), which gcc built at -Os in 82
minutes. The script now builds it at -O0, which took 2.5 minutes.

What passed
-----------

Every other check passed, with setup +0.170 ns and hold +0.055 ns (fast).
On the routed database the spare check passed (47 islands, 1,166 cells,
every ``clk_eq`` register within 143.7 um of an island, every ``clk_ring``
register within 92.5 um of a ``clk_ring`` spare flop, nothing of the spares
changed since placement), and so did its probe, the scan shift
(``scan_shift: PASS, 1182 bits through 8 chains``), the four-state check and
the slice check. The clock tree met its targets with the spares among the
registers: mean 1.946 ns, registers from 1.813 to 2.113 ns (0.300 ns).

Power
-----

Sign-off read 24.00 mW on the workload, against 23.0 mW, and 22.30 mW in
release 1.3. The spare flops were clock sinks like any other register, so
the tree builder clustered them into leaves of their own across the block.
The flow's power breakdown at the end of the clock-tree stage (placement
estimates, the workload's activity) put the cost in the registers and the
tree:

=============================  ===========  ===============  ================  ================
Group, mW                      1.3 layout   tree sinks       nearest leaf      leaf per island
                               (run c11)    (runs c13, d1)   with room (d2)    (d3)
=============================  ===========  ===============  ================  ================
total                          22.25        23.93            23.32             23.38
registers                      10.63        11.32            11.32             11.33
tree builder's buffers         5.34         6.21             5.78              5.47
subtree balancing chains       0.42         0.57             0.37              0.52
spare leaf buffers             n/a          n/a              n/a               0.22
=============================  ===========  ===============  ================  ================

The 144 spare flops add 0.69 mW in their own clock pins, 4.8 uW each, before
any tree. Two other hookups were tried on the same placement, each judged at
the end of the clock-tree stage (runs d2 and d3 in the development build):

- d2 took the spare flops off the clock before the tree and hung each on
  the nearest ungated leaf with room under the fanout of 8. Most registers
  near the islands sit behind clock gates, so the nearest leaf with room lay
  up to 775 um away (Manhattan), and those stubs carried the tree's cost.
- d3 hangs an island's flops on a leaf with room within 60 um where there is
  one (8 islands), and otherwise on a leaf buffer of its own beside the
  island, on the nearest ungated branch one level above the leaves (39
  islands); the ring island's four ``clk_ring`` flops found neither and went
  on leaves one by one. The buffers cost 0.22 mW and the balance delayed
  some of the new leaves with chains, so d3 reads 0.06 mW more than d2. It
  was kept, because its stubs are short and their clock slew is that of any
  leaf.

Even with no tree cost at all, the flops alone take the 1.3 layout's 22.25
mW to 22.94 mW, so with 144 spare flops the 23.0 mW target cannot be met by
the clock hookup. The plan's budget took 4.5 uW for a spare flop with its
share of the tree, where the breakdown reads 4.8 uW for the flop alone and
about 11 uW with the tree (run c13). Release 2.0 lists the target as missed.

Layout
------

.. image:: c13-spares.png
   :alt: Routed layout of run c13 with the 1,166 spare cells framed in magenta

Not checked here
----------------

The lane-count script, the model check and the floorplan check did not run,
and no views guide was written for this run.
