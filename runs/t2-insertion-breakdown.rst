Run t2: where the insertion delay of release 1.1 goes
======================================================

Release 1.1 (run c7, commit eb10b1c) clocks the registers of ``clk_eq``
3.581 ns after the pin on average at the slow corner, from 3.278 to
3.929 ns. This record breaks that delay into the stages of the tree.
``make clock-paths`` (``flow/clock_paths.tcl``) was run on the ECO database of
run c7 with the sign-off command's slow-corner SPEF of it::

   make clock-paths CLOCK_ODB=<c7>/flow/eco/serifos_saic.odb \
     CLOCK_SPEF=<c7>/signoff/serifos_saic/parasitics/slow_1p08V_125C.spef

It walks from a register's clock pin back to the port and gives each stage
its delay, from the arrival at the stage's input to the arrival at the next
stage's input, so that each stage includes the wire that it drives. Arrivals
are the midpoint of early and late, as in sign-off's sink rows.

Stages by kind
--------------

The earliest and latest registers of ``clk_eq`` both hang on the ungated tree,
and the earliest and latest gated registers sit behind the LLR gate and the
metric write gate. Delays in ns at the slow corner:

=============================  ==========  ==========  ==========  ==========
Stage                          Ungated,    Ungated,    Gated,      Gated,
                               earliest    latest      earliest    latest
=============================  ==========  ==========  ==========  ==========
pin wire (port to first cell)  0.152       0.152       0.163       0.163
builder's delay buffers        0.952 (8)   0.952 (8)   none        none
trunk above the gates          none        none        1.233 (4)   1.235 (4)
clock gate                     none        none        0.230       0.232
gate output buffer             none        none        0.108       0.110
balancing chain                0.626 (6)   0.626 (6)   0.730 (7)   0.740 (7)
subtree root and levels        1.535 (12)  1.931 (12)  0.762 (6)   1.104 (6)
leaf                           0.113       0.368       0.103       0.314
total                          3.278       3.929       3.329       3.897
=============================  ==========  ==========  ==========  ==========

Stage counts are in parentheses. The ungated tree's root and levels include
the builder's split buffer ``clkbuf_regs_0_clk_eq``.

Causes
------

Three parts of the tree add delay without serving the balance:

* The builder balanced the ungated tree against the gated subtrees, using its
  own estimate of each subtree's delay, with a chain of eight
  ``sg13g2_buf_8`` from the pin towards the block's centre (0.95 ns), which
  switches on every edge. The balance of run t1 then added six more buffers
  ahead of the ungated root (0.63 ns).
* Every gated subtree was delayed to the latest one: seven chain buffers
  (0.73 ns) even behind the LLR gate, whose registers are among the earliest.
  Before the balance, the builder had already held the small subtrees back.
  In a rebuild of the tree at the clock-tree stage (with a buffer distance
  of 400 um, before the balance), the gates of the 24-register
  subtrees were reached at 2.4 to 2.8 ns and those of the 500 to 670-register
  subtrees at 1.3 to 1.5 ns, while the subtrees' own delays (gate to
  registers) differed by only 0.55 ns, from 0.55 to 1.1 ns.
* ``CTS_BUFFER_DISTANCE`` of 100 um cut each trunk into short segments: the
  ungated trunk from its root out to the west has 11 levels where its fanout
  needs five.

The stages above the gates are slow on their own (0.26 to 0.40 ns each),
because each ``sg13g2_buf_8`` drives 300 to 450 um of wire to sinks spread
over the block. ``clk_ring`` runs 1,008 um as a bare wire from its pin on the
north edge to its root beside its registers (0.22 ns), which is also why its
pin presents 141 fF.

Estimate against extraction
---------------------------

``make clock-paths`` also times the registers on the flow's placement
estimate before it reads the SPEF. Estimate less extraction, by unit:

=============  =========  ========  =========  ===============
Unit           Registers  Mean      Deviation  Range
=============  =========  ========  =========  ===============
``u_whiten``   552        +0.217    0.038      +0.140 +0.272
``u_intake``   271        +0.161    0.014      +0.044 +0.198
``u_llr_out``  94         +0.156    0.044      +0.007 +0.183
``u_sched``    23         +0.153    0.055      +0.011 +0.182
``u_corr``     921        +0.135    0.140      -0.149 +0.261
top level      368        +0.085    0.111      -0.218 +0.220
``u_ring``     101        +0.074    0.067      +0.006 +0.181
``u_solver``   959        -0.013    0.061      -0.117 +0.181
``u_trellis``  2,322      -0.012    0.119      -0.261 +0.313
all            5,613      +0.054    0.134      -0.261 +0.313
=============  =========  ========  =========  ===============

The western units come out 0.13 to 0.22 ns earlier once routed, the eastern
ones as estimated. Along a western path every one of the 27 stages is 5 to
25 ps faster when extracted: the estimate's clock wire (fitted over all clock
nets, most of them short leaf nets whose vias dominate) gives the long
trunks too much resistance and capacitance, while in the east the routes
that go round the SRAMs make up for it. A layer-free fit over the clock nets
longer than 200 um (1.61 ohm/um, 0.134 fF/um), tried in a one-off run of
the same comparison, moved every unit earlier by 0.16 to 0.20 ns and left the spread between them as it was (deviation 0.147 ns), so
the flow keeps the fitted estimate. The error grows with the number of long
stages, which is one more reason for a shallow tree.

Not checked here: the fast corner, and the same breakdown of the SRAM clock
pins, which lead by design.
