# Serifos-SAIC

Serifos-SAIC is the single-antenna interference-cancellation equalizer of a
multislot GPRS handset modem. It estimates a two-branch whitening filter and a
five-tap channel jointly from each GSM normal burst, equalizes the whitened
burst with a 16-state max-log-MAP trellis in three passes, and hands 6-bit LLRs
to the channel decoder exactly 20,480 cycles after the burst's last sample. It
is one flat hard macro, `serifos_saic`, on IHP SG13G2 at 117 MHz, with eight
SRAMs and 37,473 logic cells at six MAC lanes.

![Routed layout of run r1](runs/r1-routed.png)

**Status: not signed off.** The design is routed to GDS at full size with no
routing violation, and the sign-off command has run every group on it. Setup
(-0.887 ns), hold (-0.279 ns), three antenna nets, slew and capacitance in the
trellis, four clock pins' slew, Metal2 spacing on the seam of two abutting
SRAMs and the RTL-to-netlist comparison of the sample queue are open and listed
in `signoff/pending`. The RTL is not frozen yet.

## Targets and measured results

Figures are from the runs named, on the RTL of commit a1e45d0 (unchanged
since), with the layout of commit c003454. The design is one flat level, so
the sign-off tool's timing is already the flat timing of the whole block.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup | 8.547 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | worst slack -0.887 ns, 146 of 11,515 endpoints | r1, sign-off |
| Hold | slow, typical and fast corners | worst -0.279 ns (slow), -0.246 ns (fast) | r1, sign-off |
| Function | bit-exact with the model | 12 bench runs pass on RTL; gate simulation passes on the synthesized and final netlists | v1, r1 |
| Output latency | exactly 20,480 cycles | checked on every burst, in RTL and in both netlists | v1, r1 |
| Throughput (`bench_burst_cycles`) | at most 67,500 cycles | 10,610 cycles | v1 |
| Size | about 32,000 cells, at most 96,000 | 37,473 logic cells, buffers out | p3 |
| Utilization | 52% as the plan defines it | 51.7% (sign-off's `utilisation_pct`, macros counted: 65.4%) | p3, r1 |
| Static IR drop | 3% per rail | 0.31% (3.76 mV), at 29.7 mW on the workload | r1, sign-off |
| Routing | Metal1 to Metal5, no violation | 0 violations, routing check passes | r1, sign-off |
| Antennas | none | 3 nets over the ratio | r1, sign-off |
| Coverage | 90% of lines and branches | 99.4% and 98.8%, no exclusion | v1 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | v1 |
| Crossings, equivalence, structure, constraints | pass | pass | r1, sign-off |
| LVS | clean | pass (14 of 14 items) | r1, sign-off |
| DRC | clean | 2,580 M2.b markers on the seam of the two abutting metric memories (run not finished) | r1, sign-off |
| Scan | every chain shifts | 1,141 bits through 8 chains of the final netlist | r1 |

Utilization as the plan defines it is the synthesized standard-cell area (scan
flops in, synthesis buffers out) over the core area less the macros and their
30 um halos. The outline is 2,122.56 by 1,073.52 um (die) and 2,102.40 by
1,050.84 um (core), derived in the specification's *Floorplan and clocking*.

## Using the repository

The project needs the installed `signoff` command (its sign-off; only SIGNOFF
PASS from it is a sign-off), Yosys with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit at `$PDK_ROOT` and the
OpenROAD flow scripts at `$FLOW_HOME` (for the kit's platform files).

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, bench and mutants, lane counts 6 and 12, flow through placement, floorplan, slice and four-state checks, `signoff run --early` on the placed design |
| `make place`, `make final` | the flow to placement, or to the routed database and GDS, in `build/flow/` |
| `make views` | hand-off views: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and the slice placement script |
| `make signoff` | every stage from the sources, the views, the sign-off command and the project's own scripts |
| `make check-floorplan`, `make check-slices` | the placed design against the floorplan plan |
| `bash scripts/run_lanes.sh` | the workload at `LANES` 6 and 12, bit-exact |
| `bash scripts/scan_shift.sh`, `bash scripts/xcheck.sh` | scan shift through every chain, four-state reset check |

A stage of the flow reruns only when the content of its inputs changes.

## Documents

- `doc/specification.rst`: processing, fixed-point arithmetic, schedule,
  memories, clocks, resets, scan, units, floorplan and clocking.
- `doc/interface.rst`: ports, stream rules, register ring and resets, as seen
  from outside.
- `doc/design_review.rst`: the faults found in the plan and what covers them.
- `runs/runs.rst`: the table of runs, with a record of each.

## Closed and open

Closed: specification, reference model and test vectors; RTL of every unit at
full size with all eight SRAMs; the testbench (bit-exact, fixed latency,
resets, crossings, configuration changes), coverage and mutants; `LANES` set
to 6 from the measured count; constraints for both modes; the flow from
synthesis to GDS with scan, clock tree and routing; gate-level simulation,
equivalence, crossings, structure, grid, IR drop and power in sign-off.

Open (each in `signoff/pending`): setup and hold after routing, antennas,
slew and capacitance in the trellis, clock slew behind one clock gate, the
sign-off tool's RTL-to-netlist comparison of the intake's sample queue. The
ECO stage (`make eco`, run e1) repairs setup and slow hold before routing, but
its detailed routing still stops on a pin with no access point. Not yet done:
RTL freeze, a clean DRC (the two back-to-back metric memories abut and break
Metal2 spacing on their seam; a one-row gap moved the placement to -0.984 ns,
run p4, and was taken back), and a single full
`make signoff` run from a clean checkout.
