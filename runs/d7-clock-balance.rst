Runs d7 to d14: the clk_eq spread and power of release 2.2
===========================================================

Release 2.1 (run c17) spread the ``clk_eq`` registers over 0.579 ns at the
slow corner against 0.50 ns, and drew 23.85 mW on the workload where 2.0
drew 23.47 mW. The clock-tree stage balances on estimates: the placement
estimate read the solver's leaves 0.33 ns late against sign-off's
extraction, and the global routes of its leaf balance still misjudge single
leaves by about 0.1 ns. Its leaf window of 0.10 ns around the mean put 398
chain buffers on leaves (0.39 mW in c17's power breakdown) without meeting
the spread. These development runs moved the fine balance to sign-off's
extraction of the routed database. Runs d7 to d12 used the 2.1 RTL, d13 and
d14 the RTL of 2.2 before its memory capture gates (b7d29ce), so their power
is not that of 2.2.

Balance on sign-off's extraction
--------------------------------

``balance_early_branches`` (``flow/clock_balance.tcl``) reads every
register's arrival at the slow corner and delays each register that arrives
more than 0.44 ns before the latest one. The chain goes ahead of the highest
clock input whose whole subtree is early, holds no SRAM and stays before the
latest register once delayed, and never ahead of a clock gate. Run d7 ran it
as the first step of the timing ECO on c17's routed database::

   eco clock balance: clk_eq 1.703 to 2.281 ns at the slow corner, 1880 registers before 1.841 ns, 20 buffers added in 18 chains
   eco end: clk_eq at the slow corner, 5799 registers, arrival 1.800 to 2.251 ns, mean 1.939 ns

The chains were timed without wires in round 1, and routed they left a scan
path (``metric_write_data[209]`` to ``metric_read_data[209]/SCD``) at -0.024
ns at the fast corner, which the later rounds, limited to resizing, could
not mend. Run d8 let the later rounds add hold buffers where a corner
misses hold, and ended at +0.050 ns.

Run d9 widened the tree stage's leaf window to 0.25 ns on the 2.1 RTL: 79
leaf chain buffers instead of 398. Sign-off's ``clocks`` check on its ECO
database read 1.719 to 2.234 ns (0.515 ns), because the reroute of round 1
moved the latest leaves by 0.09 ns after the chains had been sized, and its
power check 23.615 mW. Run d10 repeated the ECO of d9 with the balance
repeated on each later round's extraction: 2 more chains, 1.856 to 2.243 ns
(0.387 ns, the flow's extraction), setup +0.151 ns, hold +0.042 ns at the fast
corner, 23.624 mW.

Two tree settings were tried for power and not kept. Without
``sg13g2_buf_8`` in the tree builder's list (d11), its registers spread
over 1.663 to 2.565 ns before the ECO, which would have delayed 5,465
registers; the run was stopped. A larger load per unit of drive (32 fF,
d12) left the builder's 565 ``sg13g2_buf_8`` as they were, because the
sizing only enlarges them.

A stage of its own
------------------

Run d13 laid out the RTL of 2.2 before its capture gates with the wider
window and the balance in the timing ECO, at 6 threads. The ECO met the
spread (1.811 to 2.246 ns) but changed 201 cells, 139 of them hold buffers
for the registers that the chains had delayed, and routed 1,156 nets again
against the limit of 400. Its power check read 23.545 mW, still over the
23.47 mW of 2.0, because the memories' read capture registers (1.78 mW in
d10's breakdown) switch on every edge; commit b7d29ce gates them.

Run d14 put the balance in a stage of its own between routing and the
timing ECO (``make balance``), on d13's routed database. It converged in
four rounds::

   eco clock balance: clk_eq 1.594 to 2.276 ns at the slow corner, 2779 registers before 1.836 ns, 28 buffers added in 21 chains
   eco round 2 clock balance: clk_eq 1.780 to 2.355 ns at the slow corner, 1935 registers before 1.915 ns, 28 buffers added in 24 chains
   eco round 3 clock balance: clk_eq 1.916 to 2.356 ns at the slow corner, 3 registers before 1.916 ns, 1 buffers added in 1 chains
   eco round 4 clock balance: clk_eq 1.916 to 2.356 ns at the slow corner, 0 registers before 1.916 ns, 0 buffers added in 0 chains

Round 1's reroute moved the latest register from 2.276 to 2.355 ns, so
round 2 delayed half the design again. The timing ECO then started at setup
+0.283 ns and hold +0.028 ns, changed 43 cells and routed 295 nets again.

=============================  ========  ========  ========  ========  ========
Figure                         c17       d9        d10       d13       d14
=============================  ========  ========  ========  ========  ========
leaf chain buffers (tree)      398       79        79        100       100
balance buffers                none      53        55        28        57
``clk_eq`` spread (ns)         0.579     0.515     0.387     0.435     0.440
setup, end (ns)                +0.077    +0.151    +0.151    +0.269    +0.283  
hold at fast, end (ns)         +0.052    -0.032    +0.042    +0.025    +0.054  
nets routed again by the ECO   316       779       855       1,156     295     
power on the workload (mW)     23.846    23.615    23.624    23.545    not run
=============================  ========  ========  ========  ========  ========

The spread of c17 and d9 is sign-off's, the others' the flow's extraction at
the end of the ECO (d14: of the balance stage). Power is sign-off's power
check on the ECO database. d14's power was not measured, since its RTL
lacks the capture gates of 2.2.
