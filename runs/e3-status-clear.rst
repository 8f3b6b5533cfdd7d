Run e3: release 1.3, the status clear as an ECO on the 1.2 database
====================================================================

The ECO of release 1.3 ran in a development build whose base stages are
those of run c9 (release 1.2, commit b5ad235), so ``build/flow/eco`` held the
signed-off 1.2 database. ``make status-clear`` patched a copy of the
sources, synthesized it with the locked script and ran
``eco/status_clear.tcl`` on that database at 8 threads, in about 8 minutes.
The script was that of commit a3c6ba7 before its last change (the pin type of
a clock-gate input in the clock path, which only the probe's gated leaf
reaches).
``signoff run signoff/serifos_saic_eco.toml -j 8`` then judged the result
with every check. Its bench, coverage, mutants and gate-level runs used the
bench patch of that commit, which still drove the 1.2 bench unchanged, so
those four checks were run again with the bench patch of commit 2d3af58
(``--only lock,design,bench,coverage,mutants,gatesim``). No clean-checkout
``make signoff`` of 1.3 has been run, and the base configuration was not run
again: its database and configuration are those of run c10.

The full run's verdict::

   SIGNOFF FAIL serifos_saic_eco (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: rebuilt, levels, faults

The second run, with the final bench::

   SIGNOFF PARTIAL serifos_saic_eco (not signed off): 6 passed; not run: size, equiv, rtl, ...

passed ``lock``, ``design``, ``bench`` (the twelve runs, 16 of 16 items),
``coverage``, ``mutants`` (survivors 13, 30 and 31, none in the new logic; 13 is the missing reset of ``u_whiten.done`` that the base draw numbers 14)
and ``gatesim`` (24 of 24 on the patched synthesis and the ECO netlist). So
every check of the configuration has passed on this database but ``record``,
in two runs and not in one.

Run e4 then ran ``signoff run signoff/serifos_saic_eco.toml -j 8 --record``
on the same database and bench, with the pending file empty::

   SIGNOFF PASS serifos_saic_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and wrote the ``serifos_saic_eco`` rows of ``runs/signoff.csv`` (power
22.3044 mW, setup 0.22137 ns, hold 0.051237 ns, cell area 834,782 um2).

Every layout check passed: ``equiv`` against the synthesized patched RTL,
``rtl`` against the patched RTL (212 of 19,101 points on random simulation,
the correlation-lane products as in 1.2), ``crossings`` with
``u_ring.clear_transfer`` in the qualified entry, timing in both modes at
every corner, electrical, IR drop, power, routing, antennas, DRC, LVS,
``frozen`` and the goals. ``record`` fails because ``runs/signoff.csv`` has
no row for ``serifos_saic_eco``, which only a release run writes.

The change
----------

The script finds by name the ring's request, chain and handshake registers
and the ``late`` and ``cut`` registers, adds the clear logic of the patched
RTL and names the six new registers as synthesis of the patched RTL names
them (``u_ring.clear_pending[b]``, ``u_ring.clear_transfer[b]`` and
``u_ring.clear_pulse[b]``). In each sticky register the clear enters through
one ``sg13g2_nor2b_1`` on the register's own feedback pin, so that an event in
the same cycle still sets the bit. The ring-side registers hang on two leaves
of ``clk_ring``, the pulse registers on ``clknet_leaf_12_clk_eq_ungated_2``,
the ungated leaf of ``u_ring.config_acknowledge``, and all six are stitched
into the chain of their clock (chain 7 now 155 flops, chain 2 now 803).

===========================  ======  =====================================
Cells                        Count   Where (um)
===========================  ======  =====================================
``sg13g2_sdfrbpq_1``         6       679 to 725, 399 to 467
``sg13g2_nor2b_1``           4       664 to 693, 342 to 429
``sg13g2_and3_1``            2       874 to 877, 410 to 414
``sg13g2_a21o_1``            2       741 to 745, 425
``sg13g2_mux2_1``            2       713 to 714, 429 to 433
``sg13g2_and2_1``            2       698 to 710, 418 to 425
``sg13g2_tiehi``             2       705 to 719, 425 to 429
``sg13g2_o21ai_1``           1       696, 429
===========================  ======  =====================================

The plan expected pulse routes of 1,500 to 1,700 um to the west and east
edges. In the 1.2 layout the ``late`` and ``cut`` registers stand near the
ring's receiving side, so the longest new net is the request from the ring
chain at 875 um to the pending logic at 741 um, and no new net needed a
buffer. The hold slack of the ten new or changed endpoints at the fast corner
is 0.277 to 0.300 ns after routing, so no delay cell was added.

.. image:: e3-status-clear.png

.. image:: e3-status-clear-zoom.png

The pictures mark the 21 added cells (magenta) in the whole layout and in the
window from 600 to 950 um by 300 to 500 um.

Cause and fix
-------------

The first full run of the configuration failed ``electrical`` on two reset
nets with 10 loads, because the pulse and pending registers took the reset of
their neighbours, whose buffers already drove 8. The script now takes each
reset and scan enable from the nearest net of the same buffer tree with room
under the kit's fanout of 8, and fails if any net that a new cell joins
exceeds it. Detailed placement also refused the four ring-side flops, which
found no gap in the fill windows of 24 um around their goals, so each new cell
now goes into the nearest run of fill wide enough for it, up to 20 rows away
(the registers landed 14 to 50 um from their goals).

The 1.2 bench, unchanged, fails its run ``both_resets +seed=2`` on the
patched RTL and on both netlists. Its host pulses ``ring_update`` with a
random ``ring_shift`` and random status bits in the frame, which release 1.2
treats as an ordinary update and 1.3 as a clear update, so ``cut`` was
cleared. The patched bench predicts clears from what its host drives, and its
1.2 part keeps its stimulus. The other eleven runs of the unchanged bench
passed.

``make status-clear-probe`` shows the two clock checks refusing bad inputs::

   status clear: u_ring.clear_pulse\[0\]$_DFF_PN0_ is clocked behind u_trellis.u_write_gate.u_cell (sg13g2_slgcp_1)
   status clear: clock net clknet_5_11__leaf_clk_ring drives 10 pins, more than 8

Before and after
----------------

==========================================  ==========  ==========
Figure                                      c9 (1.2)    e3 (1.3)
==========================================  ==========  ==========
setup slack, slow corner (ns)               +0.221      +0.221
hold slack, fast / typical / slow (ns)      +0.051      +0.051
                                            / +0.089    / +0.089
                                            / +0.156    / +0.156
power on the workload (mW)                  22.29       22.30
``clk_eq`` mean insertion, slow (ns)        1.821       1.821
``clk_eq`` register spread, slow (ns)       0.370       0.369
standard-cell area (um2)                    834,236     834,782
flops in scan chains 2 and 7                801, 151    803, 155
static IR drop (mV)                         0.83        0.83
cells added / moved / removed               n/a         21 / 0 / 0
nets routed again (``frozen``)              n/a         114
DRC, routing violations                     0, 0        0, 0
==========================================  ==========  ==========

The script counts 139 nets routed again, the new nets included, while
``frozen`` counts 114 changed nets of 1.2.

Spare cells for a metal-only version
------------------------------------

Done in metal only, this change would have needed, within about 50 um of the
ring's receiving side (650 to 750 um by 400 to 470 um): six scan flip-flops
with reset (``sg13g2_sdfrbpq_1``), clocked from or near an ungated leaf of
each clock, and 17 gates (four ``nor2b``, two each of ``and3``, ``a21o``,
``mux2``, ``and2`` and ``tiehi``, one ``o21ai``). Two of the ``nor2b`` sit at
the ``late`` and ``cut`` registers, about 60 and 10 um south of that window.
A spare flip-flop cannot be moved onto a clock leaf by metal alone without a
free leaf pin, so the next base-layer release should put a group of eight
spare flops and about 24 mixed gates beside the ring's handshake registers,
with the flops on ungated leaves that stay under the fanout of 8, and two
spare ``nor2b`` or ``a21o`` beside each sticky status register.

What was not checked
--------------------

- No clean-checkout ``make signoff`` of 1.3. The ``record`` row comes from
  run e4 in a development build, and the base configuration was not run
  beside it.
- The own scripts ran on the e3 database and netlist one by one, not in a
  ``make signoff``: scan shift (``scan_shift: PASS, 1174 bits through 8
  chains``, with the new chain lengths), the four-state check (``XCHECK
  PASS``), the slice check (1,328 slice registers, 0 outside their band),
  ``make views VIEWS_RUN=e3`` with ``make check-views`` (PASS) and
  ``make check-views-sdc`` on the ECO configuration's SPEF (164 slacks per mode
  and corner within 0.000004 ns), and ``scripts/clock_check.py build
  --signoff build/signoff/serifos_saic_eco --stage status_clear`` (15 passed,
  0 failed: mean insertion 1.821 ns over 5,615 registers, spread 0.369 ns,
  pins 9.6 and 10.3 fF in the 1.3 views; its rows on the routed slack before
  the ECO and the 340 nets read the 1.2 ECO's log).
- The model check, lanes 6 and 12 and the floorplan check were not run again,
  because the change touches none of their inputs.
- The database was not rebuilt with the script as committed, so the claim
  that the last change leaves it as it is rests on reading the change.
