# Serifos-SAIC

Serifos-SAIC is the single-antenna interference-cancellation equalizer of a
multislot GPRS handset modem. It estimates a two-branch whitening filter and a
five-tap channel jointly from each GSM normal burst, equalizes the whitened
burst with a 16-state max-log-MAP trellis in three passes, and hands 6-bit LLRs
to the channel decoder exactly 20,480 cycles after the burst's last sample. It
is one flat hard macro, `serifos_saic`, on IHP SG13G2 at 117 MHz, with eight
SRAMs and 37,809 logic cells at six MAC lanes (run c4; the RTL and synthesis
are unchanged since).

![Routed layout of run c6 after the ECO; clock buffers in green](runs/c6-routed.png)

**Status.** Signed off, and released as **Serifos-SAIC 1.1 at commit
eb10b1c**. `make signoff` from a clean checkout of eb10b1c rebuilt every
stage from the RTL through the ECO and the hand-off views, read SIGNOFF PASS
with nothing pending (30 checks passed, the `record` check included; both
modes, slow, typical and fast corners), and every own script passed (run c7).
Its figures equal those of run c6, the same from a clean checkout of 3c7027b
with `--record`, whose record holds the tables. Commit eb10b1c adds that run's
`runs/signoff.csv`, the layout picture (with its script, which now marks the
clock buffers) and a run record to 3c7027b. Later commits change only
documents and run records, no input of the build. The points that sign-off
does not judge, chiefly density and metal fill, are listed under *Closed and
open*.

**What changed since 1.0.** Only the clock tree. The tree builder now gets a
list of buffers (`sg13g2_buf_2`, `_4`, `_8`, with a `sg13g2_buf_8` root and
`sg13g2_buf_2` leaves) instead of taking the kit's largest buffer for all
1,396; the buffers that `flow/cts.tcl` adds beside the clock gates, the SRAMs
and the trunk sinks are sized from their loads; and the gated subtrees are
balanced by delay chains behind their gates (`flow/clock_balance.tcl`). Power
on the workload fell from 29.89 mW (run c4) to 22.71 mW (run c6), against the
1.1 target of 24.0 mW that the specification's *Power* section derives. The
RTL, the testbench, the constraints and the floorplan are those of 1.0. Run
t1 holds the power breakdown of 1.0 and the trees judged at the clock-tree
stage, run c6 the release run with its figures against c4. New beside the
flow: `make power-report`, which breaks a stage's power down on the workload's
activity, and the `odb` variable of the sign-off configuration that points it
at an earlier stage's database.

**Release 1.0** is rebuilt from its commit: `git checkout f3e06ad`, then
`make signoff` (run c5, 29.89 mW).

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
layout and its sign-off are those of run c6 (clean checkout of commit
3c7027b, release 1.1). The design is one flat level, so the sign-off tool's
timing is already the flat timing of the whole block.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup | 8.547 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | worst slack +0.111 ns (func, slow); shift +4.294 ns | c6 |
| Hold | slow, typical and fast corners, both modes | worst +0.045 ns (fast), +0.059 ns (typical), +0.064 ns (slow) | c6 |
| Power (1.1) | at most 24.0 mW on the workload, typical corner | 22.71 mW (1.0: 29.89 mW, run c4); clock network 7.11 mW (1.0: 14.12 mW) | c6 |
| Electrical, clocks | Liberty and SDC limits, clock slew 150 ps at typical | pass; worst slew 0.531 of 0.595 ns (an SRAM enable pin), clock slew 109 ps | c6 |
| Clock insertion | registers on port paths within 0.5 ns of the mean | `clk_eq` mean 3.581 ns at slow (3.278 to 3.929), 1.457 ns at fast; port registers within 0.247 ns | c6 |
| Function | bit-exact with the model | 12 bench runs pass on RTL; gate simulation passes on the synthesized and final netlists (24 of 24) | v2, c6 |
| Output latency | exactly 20,480 cycles | checked on every burst, in RTL and in both netlists | v2, c6 |
| Throughput (`bench_burst_cycles`) | at most 67,500 cycles | 10,609 cycles | c6 |
| Size | about 32,000 cells, at most 96,000 | 37,809 logic cells, buffers and ties aside | c4 |
| Utilization | 52% as the plan defines it | 52.1% | p5 |
| Die area (goal) | at most 2,306,000 um2 | 2,305,921 um2 (2,148.00 by 1,073.52 um) | c6 |
| Static IR drop | 3% per rail | 0.089% (1.07 mV), at 22.71 mW on the workload | c6 |
| Routing | Metal1 to Metal5, no violation | 0 violations after the ECO, routing check passes | c6 |
| Antennas | none | pass | c6 |
| Coverage | 90% of lines and branches | 99.4% and 98.6%, no exclusion | c6 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20; survivors 30, 31 and 90 (see *Closed and open*) | c6 |
| Crossings, equivalence, structure, constraints | pass | pass | c6 |
| RTL against netlist (`rtl`) | pass | pass (7 of 7 items; 212 of 19,083 points by random simulation) | c6 |
| LVS | clean | pass (14 of 14 items, the kit's SRAMs as black boxes) | c6 |
| DRC | clean | pass (3 of 3 items, 0 violations; density not checked by the deck) | c6 |
| Scan | every chain shifts | 1,180 bits through 8 chains of the final netlist | c6 |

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
| `make power-report POWER_STAGE=cts` | the power of a stage's database on the workload's activity, by clock-tree depth, gated subtree and ungated register (`build/power/`); before routing an estimate of the flow, on a routed database with sign-off's extraction |
| `bash scripts/run_lanes.sh` | the workload at `LANES` 6 and 12, bit-exact, and at 12 the contention case, which must fill the LLR write queue to its eight words |
| `bash scripts/scan_shift.sh`, `bash scripts/xcheck.sh` | scan shift through every chain, four-state reset check |

A stage of the flow reruns only when the content of its inputs changes.

## Hand-off views

`make views` writes the views of the ECO database in about a minute and a
half. The SPEF of each corner is one extraction with the kit's OpenRCX rules
whose `*C_UNIT` is set to 1.12 PF (slow) or 0.88 PF (fast), as sign-off sets
it, so the files of run c6 differ from those that its sign-off timed only in
their date. The Liberty models are timed on that SPEF through the built clock
tree, one corner a session. The SDC of each mode and corner gives the port
delays as numbers, so that it needs nothing from the sign-off tool, and its
header states the clock insertion delay they assume (`clk_eq` 3.581 ns at the
slow corner and 1.457 ns at the fast corner in run c6). In run c6 the views
were loaded under a small top (`make check-views`) and the standalone SDC
reproduced the source constraints' 164 slacks per mode and corner within
4 fs (`make check-views-sdc`). The user guide is `doc/views.rst`, and the
integration guide for the chip team is `doc/integration.rst`.

## Documents

- `doc/specification.rst`: processing, fixed-point arithmetic, schedule,
  memories, clocks, resets, scan, units, floorplan and clocking, power.
- `doc/interface.rst`: ports, stream rules, register ring and resets, as seen
  from outside.
- `doc/design_review.rst`: the faults found in the plan and what covers them.
- `doc/integration.rst`: pins, keep-outs, power feed, clock insertion, resets, scan and fill, for the chip team.
- `doc/views.rst`: the hand-off views, how they are made and what they leave
  out. `make views` ships it in the views folder as `README.rst`.
- `runs/runs.rst`: the table of runs, with a record of each.
- `runs/signoff.csv`: the main figures of run c6, written by `signoff run --record`;
  the `record` check of later runs compares against it.
- `scripts/run_figures.py`: prints a sign-off run's slack, clock-arrival, IR
  and power tables for a run record; `scripts/power_breakdown.py` groups the
  per-instance power of `make power-report`.
- `scripts/clock_check.py` (`make check-clock`, and the last check of
  `make signoff`): holds a finished run's outputs against the clock interface
  targets: `clk_eq` register insertion delay and spread at the slow corner, one
  buffer at each clock pin, clock pin capacitance in the slow Liberty views,
  the routed slack before the ECO and the nets the ECO routes again.

## Closed and open

Closed: specification, reference model and test vectors; RTL of every unit at
full size with all eight SRAMs, frozen at commit a884c8b; the testbench
(bit-exact, fixed latency, resets, crossings, configuration changes),
coverage and mutants; constraints for both modes; the flow from synthesis
through scan, clock tree, routing and an ECO on sign-off's parasitics to GDS;
the hand-off views (`make views`) with their load test and constraint check;
every sign-off check in both modes at the slow, typical and fast corners from
a clean checkout (runs c4 and c5, release 1.0; runs c6 and c7, release 1.1); the 1.1
power target of 24.0 mW (22.71 mW); the project's own scan-shift, four-state,
lane-count, floorplan and slice checks on the final netlist and database.

Open and weak points, none of them a sign-off failure:
- The DRC deck that sign-off runs does not check density, and the layout has
  no metal fill. The chip's fill and density check are left to integration.
- Three or four mutants survive the sign-off mutant run, which runs only the
  top-level bench at six lanes: 30, 31 and 90 always, and 14 when the tool
  does not set it aside (it set 14 aside in run c6). There they change no
  output, or move `smp_ready` by a few cycles within the bounds that the
  interface states (90). Each fails a test of its own in `make ci`: the
  whitening or solver unit bench, or the contention case at 12 lanes, which
  fills the LLR write queue to its eight words (run v3). When the tool sets 14
  aside it draws mutant 32 (a stuck configuration bit), which the test data of
  run v4 catches. Whether 14 is set aside varied between runs on the same RTL.
- The `rtl` check rests 212 of its 19,083 compare points (correlation-lane
  products) on random simulation rather than a proof, as its note says.
- The ECO is a required stage, and in 1.1 it does more: the routed database
  reaches it at +0.107 ns setup but -0.192 ns hold (1.0: -0.151 ns), and the
  ECO changes 298 cells and routes 1,655 nets again (1.0: 248 and 1,367). The
  tree stage balances the gated subtrees on placement estimates, and routing
  moves the western subtrees 0.13 to 0.21 ns earlier and the eastern ones up
  to 0.19 ns later against the mean (run t1). A second balance on the global
  routes narrowed the subtrees' spread but stopped the routing stage's repair
  (EST-0104), and was taken out.
- The clock insertion delay of `clk_eq` rose by 1.0 ns (3.581 ns at the slow
  corner), since every gated subtree is delayed to the latest one, and the
  clock pins present 99.9 fF (`clk_eq`) and 141.1 fF (`clk_ring`) in the slow
  Liberty view, against 32.5 and 16.2 fF in 1.0.
- The tree above the clock gates and the ungated registers' tree switch on
  every edge: the tree builder's 60 delay buffers draw 0.76 mW. The 1,346
  ungated `clk_eq` registers draw 6.2 mW, 1.66 mW of it in the SRAM read-data
  capture registers, which could take a clock gate; the RTL stays frozen
  because the target is met without it (run t1).
- The flow's power estimate before routing reads the sign-off command's
  activity file from a power check that cannot finish there (it finds no
  routed net to extract), so `make power-report` depends on that file's
  place and format.
- The timing models cover the functional mode only, so chip-level timing of
  the scan shift has no model, and the models carry no power.
- `set_load` is wrapped the same way in three of the views and check scripts.
