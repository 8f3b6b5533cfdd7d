# Serifos-SAIC

Serifos-SAIC is the single-antenna interference-cancellation equalizer of a
multislot GPRS handset modem. It estimates a two-branch whitening filter and a
five-tap channel jointly from each GSM normal burst, equalizes the whitened
burst with a 16-state max-log-MAP trellis in three passes, and hands 6-bit LLRs
to the channel decoder exactly 20,480 cycles after the burst's last sample. It
is one flat hard macro, `serifos_saic`, on IHP SG13G2 at 117 MHz, with eight
SRAMs and 37,833 logic cells at six MAC lanes.

![Routed layout of run r3 after the ECO](runs/r3-routed.png)

**Status.** The sign-off command read SIGNOFF PASS on the ECO database of
run e2 (run s1), and again from a clean checkout: `make signoff` at commit
ff88158 rebuilt every stage from the RTL, read SIGNOFF PASS with nothing
pending, passed every own script and reproduced every figure of s1 exactly
(run c1). The flow has changed since then (run r4: wire RC fitted to
sign-off's extraction, clock gates beside their subtree roots, scan chains
ending on ungated flops, and the ECO's upsizing of load-pin violators), and
its clean-checkout run c2 (commit 737f4af) read SIGNOFF FAIL on two
misses that the ECO's rerouting made (setup -0.650 ns, two buffers over
300 fF), listed in `signoff/pending`. The current flow is therefore not
signed off, and release 1.0 is not named. The points that
sign-off does not judge, chiefly density and metal fill, are listed under
*Closed and open*.

**RTL freeze.** The RTL is frozen at commit a884c8b, which registers the LLR
unit's metric sums and packs the intake's sample queue for the reasons given
in its message and in run p5. Every later RTL change must give its reason
from a report, a review or a failing test, in its commit and its run record.
At freeze the outline, from the measured standard-cell area of 755,380 um2 at
the planned 52% utilization, is 2,148.00 by 1,073.52 um (die, 2.306 mm2) and
2,127.84 by 1,050.84 um (core, 2.236 mm2); the specification's *Floorplan and
clocking* derives it.

## Targets and measured results

Figures are from the runs named. The RTL is that of commit a884c8b; the
layout is that of commit 1d898f5 (run r3 and its ECO, run e2), and the
sign-off run is recorded in run s1. The design is one flat level, so the
sign-off tool's timing is already the flat timing of the whole block.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup | 8.547 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | worst slack +0.027 ns (func, slow); shift +4.794 ns | s1 |
| Hold | slow, typical and fast corners, both modes | worst +0.046 ns (fast), +0.086 ns (typical), +0.089 ns (slow) | s1 |
| Electrical, clocks | Liberty and SDC limits, clock slew 150 ps at typical | pass | s1 |
| Function | bit-exact with the model | 12 bench runs pass on RTL; gate simulation passes on the synthesized and final netlists (24 of 24) | v2, s1 |
| Output latency | exactly 20,480 cycles | checked on every burst, in RTL and in both netlists | v2, s1 |
| Throughput (`bench_burst_cycles`) | at most 67,500 cycles | 10,609 cycles | v2 |
| Size | about 32,000 cells, at most 96,000 | 37,833 logic cells, buffers out | p5 |
| Utilization | 52% as the plan defines it | 52.1% | p5 |
| Static IR drop | 3% per rail | 0.142% (1.71 mV), at 29.88 mW on the workload | s1 |
| Routing | Metal1 to Metal5, no violation | 0 violations after the ECO, routing check passes | e2, s1 |
| Antennas | none | pass | s1 |
| Coverage | 90% of lines and branches | 99.4% and 98.6%, no exclusion | v2 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 (2 more proved equivalent), 19 of 20; the 4 survivors fail unit benches or the 12-lane contention case | v3, s1 |
| Crossings, equivalence, structure, constraints | pass | pass | s1 |
| RTL against netlist (`rtl`) | pass | pass (7 of 7 items; 263 of 19,083 points by random simulation) | s1 |
| LVS | clean | pass (14 of 14 items, the kit's SRAMs as black boxes) | s1 |
| DRC | clean | pass (3 of 3 items, 0 violations; density not checked by the deck) | s1 |
| Scan | every chain shifts | 1,180 bits through 8 chains of the final netlist | s1 |

Utilization as the plan defines it is the synthesized standard-cell area (scan
flops in, synthesis buffers out) over the core area less the macros and their
30 um halos.

## Using the repository

The project needs the installed `signoff` command (its sign-off; only SIGNOFF
PASS from it is a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit at `$PDK_ROOT` and the
OpenROAD flow scripts at `$FLOW_HOME` (for the kit's platform files).

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, bench, coverage and mutants, lane counts 6 and 12 with the contention case, the trellis, whitening and solver unit benches, flow through placement, floorplan, slice and four-state checks, `signoff run --early` on the placed design |
| `make place`, `make final` | the flow to placement, or to the routed database and GDS, in `build/flow/` |
| `make eco` | the ECO on the routed database: repair on sign-off's parasitics (`scripts/eco_parasitics.sh`), incremental routing, GDS; sign-off judges its database |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, netlist, Liberty, SPEF and standalone SDC at the slow and fast corners, the slice placement script and a manifest (`VIEWS_RUN` names the run, `unrecorded` by default) |
| `make check-views`, `make check-views-sdc` | the views loaded as an integrator loads them, and the standalone SDC against its source on sign-off's SPEF |
| `make signoff` | every stage from the sources through the ECO, the views, the sign-off command and the project's own scripts: scan shift, four-state reset check, lanes 6 and 12, model check, floorplan check on the placed design, slice check on the ECO database, and the views load test and constraint check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make check-floorplan`, `make check-slices` | the placed design against the floorplan plan |
| `bash scripts/run_lanes.sh` | the workload at `LANES` 6 and 12, bit-exact, and at 12 the contention case, which must fill the LLR write queue to its eight words |
| `bash scripts/scan_shift.sh`, `bash scripts/xcheck.sh` | scan shift through every chain, four-state reset check |

A stage of the flow reruns only when the content of its inputs changes.

## Hand-off views

`make views` writes the views of the ECO database in three to four
minutes. The SPEF of each corner is one extraction with the kit's OpenRCX
rules whose `*C_UNIT` is set to 1.12 PF (slow) or 0.88 PF (fast), as
sign-off sets it, so the files of run e2 differ from those that run s1 timed
only in their date. The Liberty models are timed on that SPEF through the
built clock tree. The SDC of each mode and corner gives the port delays as
numbers, so that it needs nothing from the sign-off tool, and its header
states the clock insertion delay they assume (`clk_eq` 2.493 ns at the slow
corner and 1.096 ns at the fast corner in run e2). The user guide is
`doc/views.rst`.

## Documents

- `doc/specification.rst`: processing, fixed-point arithmetic, schedule,
  memories, clocks, resets, scan, units, floorplan and clocking.
- `doc/interface.rst`: ports, stream rules, register ring and resets, as seen
  from outside.
- `doc/design_review.rst`: the faults found in the plan and what covers them.
- `doc/integration.rst`: pins, keep-outs, power feed, clock insertion, resets, scan and fill, for the chip team.
- `doc/views.rst`: the hand-off views, how they are made and what they leave
  out. `make views` ships it in the views folder as `README.rst`.
- `runs/runs.rst`: the table of runs, with a record of each.
- `runs/signoff.csv`: the main figures of run s1, written by `signoff run --record`;
  the `record` check of later runs compares against it.

## Closed and open

Closed: specification, reference model and test vectors; RTL of every unit at
full size with all eight SRAMs, frozen at commit a884c8b; the testbench
(bit-exact, fixed latency, resets, crossings, configuration changes),
coverage and mutants; constraints for both modes; the flow from synthesis
through scan, clock tree, routing and an ECO on sign-off's parasitics to GDS;
the hand-off views (`make views`); every sign-off check in both modes at the
slow, typical and fast corners (run s1); the project's own scan-shift,
four-state, lane-count and slice checks on the final netlist and database.

Open and weak points, none of them a sign-off failure:
- The DRC deck that sign-off runs does not check density, and the layout has
  no metal fill. The chip's fill and density check are left to integration.
- Four mutants (14, 30, 31 and 90) survive the sign-off mutant run, which
  runs only the top-level bench at six lanes. There 14, 30 and 31 change no
  output, and 90 moves `smp_ready` by a few cycles within the bounds that the
  interface states. Each fails a test of its own in `make ci`: the whitening
  or solver unit bench, or the contention case at 12 lanes, which fills the
  LLR write queue to its eight words (run v3).
- The `rtl` check rests 263 of its 19,083 compare points (correlation-lane
  products) on random simulation rather than a proof, as its note says.
- Setup margin at the slow corner is 27 ps after the ECO; the flow's own
  repair before the ECO left -0.896 ns, so the ECO is a required stage.
- The timing models cover the functional mode only, so chip-level timing of
  the scan shift has no model, and the models carry no power.
- Run c2, the clean-checkout `make signoff` of the current flow, failed
  slack and electrical after the ECO (run c2 record); run c1 covered the
  flow of commit ff88158 and passed.
