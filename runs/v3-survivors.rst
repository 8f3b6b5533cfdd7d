Run v3: tests for the four mutant survivors
===========================================

Run v2 left four survivors in the sign-off mutant run, which runs only the
top-level testbench and only at ``LANES`` = 6. Each now has a test that fails
with the mutant applied by hand to a copy of the RTL in ``/tmp``, as the
sign-off tool's mutated netlist applies it (survivor 31 is the ``e = 4``
instance, the move of entry 5 into entry 4). Three are checks in the unit
testbenches and one is a new top-level case at 12 lanes. The RTL is that of
commit a884c8b, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Survivor
     - Test
     - RTL
     - Mutant
   * - 14, ``u_whiten.done`` never reset
     - whitening unit bench: a reset dropped in the cycle of done must clear
       done at once
     - passes
     - fails: "done 1, sample_request 0, tap_request 0 0.5 ns after rst_n
       fell"
   * - 30, ``'finished && phase_column'`` stuck at 1 in ``divide_start``
     - solver unit bench: twelve divider starts a solve, none while the
       divider is busy
     - passes, 95 of 95 cases
     - fails all 95 cases: "case 0 started the divider 78 times, 66 of them
       while it was busy, expected 12 and 0"
   * - 31, ``u_trellis.pop`` stuck at 0 in ``queue_move[4]``
     - contention case at 12 lanes in ``scripts/run_lanes.sh``
     - passes, the queue reaches 8 of 8 words
     - fails: "beat 23 of file burst 4 (slot 4, last sample at edge 195592)
       carries llr_data a17a57, expected 7dc921"
   * - 31
     - trellis unit bench, as in run v2
     - 30 of 30 passes
     - fails 4 of 30 passes: "word 23 is 000c5185, expected e86e86"
   * - 90, ``u_whiten.pause`` never set
     - whitening unit bench: 312 cycles from start to done, and the port
       free within every 160 cycles
     - passes, 312 cycles, longest busy run 142 cycles
     - fails: "burst 0 pass 1 took 310 cycles from start to done, expected
       312", longest busy run 290 cycles

The whitening and solver unit benches now run in ``make ci``, beside the
trellis bench, and the contention case runs in ``scripts/run_lanes.sh``, which
both ``make ci`` and ``make signoff`` call. ``tests/unit/solver_run.sh`` did
not build on main: Verilator stopped at 13 LATCH warnings from the clock
gate's cell model, whose latch is intended, so the script now passes
``-Wno-LATCH``.

Contention case
---------------

``+test=contention`` measures the processing time of one file (file burst 4,
8,169 cycles at 12 lanes) from two copies sent back to back. It then holds the
last sample of every later copy back, so that the copy's processing ends 160,
159 and so on down to 0 cycles after the first beat of the copy before. This
moves the 29 reads of the earlier copy through both runs of pass-3 writes, one
cycle at a time. A probe bound into ``saic_trellis``, built only by
``run_lanes.sh`` and not by the sign-off bench, prints each hold::

   [edge 303269] LLR port held for 28 cycles, write queue reached 8 words
   [edge 315718] LLR port held for 29 cycles, write queue reached 8 words
   LANES=12: contention: BENCH PASS
   LLR write queue: largest occupancy 8 of 8 words, 3796 cycles with the head word held back

Of the 161 overlaps, 30 fill the queue to eight words, 42 reach seven and one
(84 cycles, in the training gap) holds nothing. All 163 bursts leave
bit-exact, and pass 3 then takes up to 371 cycles from start to done (measured
with a one-off probe of the trellis's start and done). The largest occupancy
is the queue's depth, so the depth cannot be reduced, and the specification's
*LLR write queue* now derives that eight is the bound. The same case at 7
lanes (processing time 9,704 cycles) also reaches eight. At 6 lanes it stops
at once, because two bursts take longer than the latency::

   BENCH FAIL: processing time 10625 cycles: the engine is still busy when the reads of the burst before begin

The workload holds no word at 6 or at 12 lanes (largest occupancy 1, 0 held
cycles). At 6 lanes it cannot, and at 12 its bursts differ too much in
processing time. With sixteen copies of file burst 4 and the source never
idle, 12 lanes hold one word for 27 cycles at the end of every other burst's
writes, which is the case that the design review's R1 describes. That run was
a one-off and is not committed. ``run_lanes.sh`` fails when the case falls
short of the depth. With overlaps from 3 down to 0 only, it printed "the LLR
write queue reached 2 words, not its depth of 8" and ``run_lanes: FAIL``.

Why the sign-off run still misses them
--------------------------------------

14
   The mutant loads ``done`` at every edge from ``sample_request``,
   ``sample_write`` and ``sample_address``, which the reset holds at zero.
   Outside scan mode the reset synchronizer keeps the domain in reset for at
   least two ``clk_eq`` edges, so ``done`` is 0 from the first edge of every
   reset. Before that edge only ``u_whiten.done`` itself differs, and its one
   reader, the phase sequencer, is in reset then and idle afterwards, where it
   ignores ``done``.

30
   The pivot row is issued first in every column, and the mutant starts the
   divider on each of its partial sums. The last start falls on the finished
   pivot in the same cycle as the RTL's only start. A start reloads every
   divider register, and the 24 division steps rewrite the reciprocal. The
   sequencer reads ``divider_busy`` only after the column's slots have left
   the pipeline, which is after that start. The solver bench gives the same
   taps and the same cycle counts on both (1,118 to 1,232, mean 1,153).

31
   ``queue_move[4]`` matters only when a write leaves with entry 5 valid,
   that is with six words queued. At 6 lanes the queue never holds more than
   one, as the specification's *LLR write queue* derives, and the sign-off
   bench can run at no other lane count because it may not override
   parameters.

90
   Without the skipped read turn every pass of the filter ends 2 cycles
   early, and the workload's ``burst_cycles`` drops from 10,609 to 10,603,
   within the schedule's range of 10,558 to 10,954. Its longest
   back-pressure stall is 294 cycles on both, within the interface's 300. No
   check that the interface supports fails. A check of every burst's exact
   processing time would see the 6 cycles, but the reference model does not
   give the solver's cycle count.

Sign-off function run
---------------------

``signoff run signoff/serifos_saic.toml --only design,bench,coverage,mutants
-j 3`` on commit 4d37921. The bench, with the contention case added but not
among its twelve runs, still passes, and the four survivors are the same::

   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 512 s
           note: survivor 14 (all): rtl/saic_whiten.sv:121: u_whiten.done is never reset
           note: survivor 30 (all): rtl/saic_solver_datapath.sv:292: 'finished && phase_column' stuck at 1, in the logic of u_solver.u_datapath.divide_start
           note: survivor 31 (all): rtl/saic_trellis.sv:538: u_trellis.pop stuck at 0 in 'pop & queue_valid[e+1]', in the logic of u_trellis.queue_move
           note: survivor 90 (control): rtl/saic_whiten.sv:110: 'read_next && read_count == 8'(PAUSE_AFTER)' stuck at 0, in the logic of u_whiten.pause
   figures: bench_burst_cycles=10609

The items of its report read::

   lines     99.401 % (at least 90), 1162 of 1169 covered
   branches  98.635 % (at least 90), 506 of 513 covered
   all       90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
   control   95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

Open
----

The four mutants stay survivors of the sign-off mutant run, which still meets
its bars. An ``[[extra_bench]]`` must have the same top, so the unit benches
cannot join it, and the bench cannot set ``LANES``. Survivor 90 would need the
solver's exact cycle count in the reference model before a top-level check
could see it. Gate-level simulation of the contention case was not run.
