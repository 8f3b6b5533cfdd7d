Run c8: the first 1.2 tree fails sign-off on fanout
====================================================

``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=c8`` in a fresh clone of
commit 7299fa0 (tree I of run t3), with an empty ``build/`` and home folder, at
8 threads, from 03:39:59. It rebuilt every stage from the RTL through the ECO
and the views, and reproduced the figures of tree I exactly: at the
clock-tree stage 236 leaf-chain buffers and ``clk_eq`` at 1.966 to 2.402 ns
(mean 2.113 ns), and at the ECO's start setup +0.222 ns and hold
+0.135/+0.049 ns, with 45 cells changed and 282 nets routed again.

The sign-off run was stopped at 04:27, after 21 checks, because one had
failed::

   FAIL  electrical   13 of 19 items passed, 93 s
         fail fanout/func/slow_1p08V_125C: 10 pins over; worst clkbuf_0_clk_eq_ungated_3/X 32 (at most 8), clkbuf_0_clk_ring/X 32 (at most 8)

The same ten pins failed in both modes at every corner. All the other checks
that had run passed: lock, design, size, structure, placement, bench,
antenna, crossings, equiv, parasitics, corners, slack, grid, coverage,
constrained, clocks, sdc, exceptions and gatesim. The drc, lvs, power, ir,
mutants, rtl, routing, macros, frozen, rebuilt, levels, goals, faults and
record checks did not run, and neither did the own scripts.

Cause and fix
-------------

With buffers up to 400 um apart, the tree builder leaves out the upper levels
of a compact subtree, so its root drives the leaves of all of them: 32 pins at
the roots of ``clk_ring``, of the ungated group 3 and of the whitening tap
subtree, and 9 to 16 at seven more. Release 1.1, with 100 um, had none. The
flow's own estimate and repair skip clock nets, so nothing in the flow saw
it. The tree stage of commit b5ad235 splits every clock net over a fanout of
8 into groups of 8 at most, each behind a buffer (10 nets, 26 buffers), and
fails if any clock net still drives more.

The views of this run give the clock pins 9.6 fF (``clk_eq``) and 10.3 fF
(``clk_ring``) at the slow corner, and 10.5 and 11.0 fF at the fast corner,
against 99.9 and 141.1 fF in release 1.1.
