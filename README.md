# Serifos-SAIC

Serifos-SAIC is the single-antenna interference-cancellation equalizer of a
multislot GPRS handset modem. It estimates a two-branch whitening filter and a
five-tap channel jointly from each GSM normal burst, equalizes the whitened
burst with a 16-state max-log-MAP trellis in three passes, and hands 6-bit LLRs
to the channel decoder exactly 20,480 cycles after the burst's last sample. It
is one flat hard macro, `serifos_saic`, on IHP SG13G2 at 117 MHz, with eight
SRAMs and 37,809 logic cells at six MAC lanes (run c4).

![Routed layout of run c4 after the ECO](runs/c4-routed.png)

**Status.** Signed off, and released as **Serifos-SAIC 1.0 at commit
f3e06ad**. `make signoff` from a clean checkout of f3e06ad rebuilt every
stage from the RTL through the ECO and the hand-off views, read SIGNOFF PASS
with nothing pending (29 checks passed, both modes, slow, typical and fast
corners), and every own script passed (run c5). Its figures are byte for byte
those of run c4 (clean checkout of d9f4c88), whose record holds the tables.
Commits after f3e06ad change only run records and documents, no input of the
build. The points that sign-off does not judge, chiefly density and metal
fill, are listed under *Closed and open*.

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
layout and its sign-off are those of run c4 (clean checkout of commit
d9f4c88), which the release run c5 (commit f3e06ad) reproduced exactly. The design is one flat level, so the sign-off tool's timing is
already the flat timing of the whole block.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup | 8.547 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | worst slack +0.181 ns (func, slow); shift +4.228 ns | c4 |
| Hold | slow, typical and fast corners, both modes | worst +0.049 ns (fast), +0.103 ns (typical), +0.171 ns (slow) | c4 |
| Electrical, clocks | Liberty and SDC limits, clock slew 150 ps at typical | pass; worst slew 0.475 of 0.595 ns (an SRAM address pin), clock slew 144 ps | c4 |
| Function | bit-exact with the model | 12 bench runs pass on RTL; gate simulation passes on the synthesized and final netlists (24 of 24) | v2, c4 |
| Output latency | exactly 20,480 cycles | checked on every burst, in RTL and in both netlists | v2, c4 |
| Throughput (`bench_burst_cycles`) | at most 67,500 cycles | 10,609 cycles | c4 |
| Size | about 32,000 cells, at most 96,000 | 37,809 logic cells, buffers and ties aside | c4 |
| Utilization | 52% as the plan defines it | 52.1% | p5 |
| Die area (goal) | at most 2,306,000 um2 | 2,305,921 um2 (2,148.00 by 1,073.52 um) | c4 |
| Static IR drop | 3% per rail | 0.153% (1.84 mV), at 29.89 mW on the workload | c4 |
| Routing | Metal1 to Metal5, no violation | 0 violations after the ECO, routing check passes | c4 |
| Antennas | none | pass | c4 |
| Coverage | 90% of lines and branches | 99.4% and 98.6%, no exclusion | c4 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 19 of 20; survivors 30, 31 and 90, and 14 or 32 (see *Closed and open*) | c4, v4 |
| Crossings, equivalence, structure, constraints | pass | pass | c4 |
| RTL against netlist (`rtl`) | pass | pass (7 of 7 items; 212 of 19,083 points by random simulation) | c4 |
| LVS | clean | pass (14 of 14 items, the kit's SRAMs as black boxes) | c4 |
| DRC | clean | pass (3 of 3 items, 0 violations; density not checked by the deck) | c4 |
| Scan | every chain shifts | 1,180 bits through 8 chains of the final netlist | c4 |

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

`make views` writes the views of the ECO database in about a minute and a
half. The SPEF of each corner is one extraction with the kit's OpenRCX rules
whose `*C_UNIT` is set to 1.12 PF (slow) or 0.88 PF (fast), as sign-off sets
it, so the files of run c4 differ from those that its sign-off timed only in
their date. The Liberty models are timed on that SPEF through the built clock
tree, one corner a session. The SDC of each mode and corner gives the port
delays as numbers, so that it needs nothing from the sign-off tool, and its
header states the clock insertion delay they assume (`clk_eq` 2.552 ns at the
slow corner and 1.123 ns at the fast corner in run c4). In run c4 the views
were loaded under a small top (`make check-views`) and the standalone SDC
reproduced the source constraints' 164 slacks per mode and corner within
8 fs (`make check-views-sdc`). The user guide is `doc/views.rst`, and the
integration guide for the chip team is `doc/integration.rst`.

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
- `runs/signoff.csv`: the main figures of run c4, written by `signoff run --record`;
  the `record` check of later runs compares against it.
- `scripts/run_figures.py`: prints a sign-off run's slack, clock-arrival, IR
  and power tables for a run record.

## Closed and open

Closed: specification, reference model and test vectors; RTL of every unit at
full size with all eight SRAMs, frozen at commit a884c8b; the testbench
(bit-exact, fixed latency, resets, crossings, configuration changes),
coverage and mutants; constraints for both modes; the flow from synthesis
through scan, clock tree, routing and an ECO on sign-off's parasitics to GDS;
the hand-off views (`make views`) with their load test and constraint check;
every sign-off check in both modes at the slow, typical and fast corners from
a clean checkout (runs c4 and c5, release 1.0); the project's own scan-shift, four-state,
lane-count, floorplan and slice checks on the final netlist and database.

Open and weak points, none of them a sign-off failure:
- The DRC deck that sign-off runs does not check density, and the layout has
  no metal fill. The chip's fill and density check are left to integration.
- Three or four mutants survive the sign-off mutant run, which runs only the
  top-level bench at six lanes: 30, 31 and 90 always, and 14 when the tool
  does not set it aside. There they change no output, or move `smp_ready` by
  a few cycles within the bounds that the interface states (90). Each fails a
  test of its own in `make ci`: the whitening or solver unit bench, or the
  contention case at 12 lanes, which fills the LLR write queue to its eight
  words (run v3). When the tool sets 14 aside it draws mutant 32 (a stuck
  configuration bit), which survived run c4 and which the test data of run v4
  now catches. Whether 14 is set aside varied between runs on the same RTL.
- The `rtl` check rests 212 of its 19,083 compare points (correlation-lane
  products) on random simulation rather than a proof, as its note says.
- The ECO is a required stage: the routed database reaches it at +0.140 ns
  setup but -0.151 ns hold, and the ECO's hold repair rebuilds 1,367 nets.
- The timing models cover the functional mode only, so chip-level timing of
  the scan shift has no model, and the models carry no power.
- `set_load` is wrapped the same way in three of the views and check scripts.
