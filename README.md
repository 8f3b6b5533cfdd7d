# Serifos-SAIC

Serifos-SAIC is the single-antenna interference-cancellation equalizer of a
multislot GPRS handset modem. It estimates a two-branch whitening filter and a
five-tap channel jointly from each GSM normal burst, equalizes the whitened
burst with a 16-state max-log-MAP trellis in three passes, and hands 6-bit LLRs
to the channel decoder exactly 20,480 cycles after the burst's last sample. It
is one flat hard macro, `serifos_saic`, on IHP SG13G2 at 117 MHz, with eight
SRAMs and about 37,500 logic cells.

![Placed layout of run p3](runs/p3-placed.png)

**Status: not signed off.** The design is placed at full size; the clock
tree, routing and the full sign-off run are the next work (see *Open items*).

## Targets and measured results

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Clock | 117 MHz (8.547 ns) at 1.08 V, 125 C | placed, ideal clocks: worst setup slack -0.190 ns (trial target -0.43 ns) | p3, a1e45d0 |
| Function | bit-exact with the model | 11 bench runs pass, every LLR bit-exact | bench, a1e45d0 |
| Output latency | exactly 20,480 cycles | checked on every burst of every bench run | bench, a1e45d0 |
| Throughput | at most 67,500 cycles a burst | 10,610 cycles (`bench_burst_cycles`) | bench, a1e45d0 |
| Size | about 32,000 cells, ceiling 96,000 | 37,473 logic cells, buffers out | p3, a1e45d0 |
| Utilization | 52% as the plan defines it | 51.7% of the free core (53.3% placed) | p3, a1e45d0 |
| Static IR drop | 3% per rail | not measured yet | |
| DRC, LVS, antennas | clean | not run yet | |

Utilization is the synthesized standard-cell area (scan flops in, synthesis
buffers out) over the core area less the macros and their 30 um halos. The
sign-off tool's `utilisation_pct` counts the macros too and reads higher on
the same outline.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout and Python 3,
with the IHP SG13G2 kit at `$PDK_ROOT` and the OpenROAD flow scripts at
`$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, bench and mutants, lane counts 6 and 12, flow through placement, floorplan, slice and four-state checks, `signoff run --early` |
| `make place` | synthesis, floorplan, macros, slices, grid and placement in `build/flow/` |
| `make check-floorplan`, `make check-slices` | the placed design against the floorplan plan |
| `signoff run signoff/serifos_saic.toml --only lock,design,bench` | function checks of the sign-off |
| `bash scripts/run_lanes.sh` | the workload at `LANES` 6 and 12, bit-exact |
| `python3 model/check_model.py` | the reference model's self-check |

A stage of the flow reruns only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: processing, fixed-point arithmetic, schedule,
  memories, clocks, resets, scan and the floorplan.
- `doc/interface.rst`: ports, stream rules, register ring and resets, as seen
  from outside.
- `doc/design_review.rst`: the faults found in the plan and their coverage.
- `runs/runs.rst`: the table of runs, with a record of each.

## Closed and open

Closed: the specification, reference model and test vectors; the RTL of
every unit at full size with all eight SRAMs; the testbench (bit-exact, fixed
latency, resets, crossings, configuration changes); `LANES` set to 6 from the
measured count; constraints for both modes; the flow through placement within
the trial's timing target; the floorplan, slice and four-state checks.

Open: scan stitching, clock tree, routing, GDS and the full sign-off run in
both modes at both corners; static IR drop; coverage; RTL freeze.

Figures are from commit a1e45d0 unless the table says otherwise.
