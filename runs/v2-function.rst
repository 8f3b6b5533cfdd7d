Run v2: function checks after the LLR sum register
===================================================

``signoff run signoff/serifos_saic.toml --only design,bench,coverage,mutants``
on the RTL of commit a884c8b, which registers the LLR unit's metric sums and
packs the intake's sample queue (run p5)::

   PASS  design       14 of 14 items passed
   PASS  coverage     lines 99.401 % (1162 of 1169), branches 98.635 % (506 of 513)
   PASS  bench        16 of 16 items passed
   PASS  mutants      all: 27 of 30 caught (2 others proved equivalent), 90 %
                      control: 19 of 20 caught (1 set aside), 95 %
   figures: bench_burst_cycles=10609

The throughput moved from 10,610 to 10,609 cycles, inside the specification's
range for six lanes. The trellis unit testbench passes all 30 passes of ten
bursts bit-exactly, with 343 cycles from start to done as before (361 to 368
while the LLR port is denied).

Survivors
---------

The RTL change moved line numbers, so the tool drew a new set. Survivors 14,
30 and 90 are the ones that run v1 explains (``u_whiten.done`` never reset,
``divide_start`` stuck at 1, ``u_whiten.pause`` stuck at 0). Survivor 31 is
new::

   survivor 31 (all): rtl/saic_trellis.sv:538: u_trellis.pop stuck at 0 in
   'pop & queue_valid[e+1]', in the logic of u_trellis.queue_move

It stops the LLR write queue from moving up on a write, which matters only
when the queue holds two words or more. At the top level that needs the
output stage's reads to hold the LLR memory while pass 3 writes, and at six
lanes a burst's pass 3 cannot meet the reads of the burst before it, since a
burst's last sample is accepted only once the engine is idle. The mutant was
applied by hand to a copy of the RTL:

================================================  ==================
Test                                              Result on mutant
================================================  ==================
``scripts/run_lanes.sh``, workload at 6 lanes     passes
``scripts/run_lanes.sh``, workload at 12 lanes    passes
``tests/unit/trellis_run.sh``                     fails: "word 15 is
                                                  008a17dd, expected
                                                  5e391c" and more
================================================  ==================

The trellis unit testbench denies the LLR port for 1 to 31 cycles at a time,
so it fills the queue and catches the mutant. It now runs in ``make ci``. The
sign-off tool's mutant run uses only the top-level bench, so 31 stays a
survivor there. The workload at 12 lanes did not fill the queue either, which
is a weakness of that script as a test of the port contention that the
specification describes from 11 lanes on.
