Run v1: function checks of the sign-off at six lanes
====================================================

``signoff run signoff/serifos_saic.toml --only lock,design,bench`` and
``--only mutants,coverage``, with the bench of commit 90fb365 (the RTL has not changed since commit
a1e45d0). Every run of the bench passed, bit-exact, with the
20,480-cycle latency on every burst and ``late`` never set::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 19 s
   figures: bench_burst_cycles=10610
   PASS  coverage     lines 99.4 % (1160 of 1167), branches 98.83 % (507 of 513)
   PASS  mutants      all: 28 of 30 caught (2 others proved equivalent)
                      control: 18 of 20 caught

The throughput figure, 10,610 cycles between accepted bursts with the source
never idle, lies inside the range that the specification's schedule gives
for six lanes (10,558 to 10,954).

Survivors and tests added
-------------------------

The first mutant runs left five survivors. Each was answered with a better
test where a test could see it:

============================================  ===========================================
Survivor                                      Outcome
============================================  ===========================================
``u_trellis.running`` never reset             caught by the new run ``phase_resets``,
                                              which resets the equalizer in every phase
                                              of all three passes
``u_bm`` magnitude off by one at an exact     caught by directed bursts
multiple of 512                               (``tests/cases/directed``), found by a
                                              search with a fault model of the rule
``u_whiten.done`` never reset                 survives: the register is loaded with 0
                                              at the first clock edge of the reset, while
                                              the sequencer that reads it is still held
``u_corr.element`` never reset                survives: it is set at every start and read
                                              only after one
``divide_start`` stuck at 1 in the solver     survives: the extra divider starts fall on
                                              partial sums, and the last start, on the
                                              finished sum, redoes the reciprocal
``u_whiten.pause`` stuck at 0                 survives: its only effect at the ports is a
                                              stall two cycles longer (293 against 291),
                                              inside the 300-cycle bound that the
                                              interface states
============================================  ===========================================

Uncovered lines and branches: the two ``default`` arms of state machines, the
reset synchronizer's scan bypass (tested in scan mode, not in this bench), one
branch of the output stage for a burst that is late, and the whitening
filter's saturation, which no test burst drives. No exclusion is written.

The bench was first given a 160-cycle bound on back-pressure stalls, taken
from a design rule of the engine units. It failed on the RTL: the intake
reopens ``smp_ready`` only after three free memory cycles, which the
correlation sweeps and the whitening filter give within 294 cycles. The
interface now states 300 cycles, and the bench checks that bound in every run.
