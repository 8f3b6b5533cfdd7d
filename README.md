# Serifos-SAIC

Serifos-SAIC is the single-antenna interference-cancellation equalizer of a
multislot GPRS handset modem. It estimates a two-branch whitening filter and a
five-tap channel jointly from each GSM normal burst, equalizes the whitened
burst with a 16-state max-log-MAP trellis in three passes, and hands 6-bit LLRs
to the channel decoder exactly 20,480 cycles after the burst's last sample. It
is one flat hard macro, `serifos_saic`, on IHP SG13G2 at 117 MHz, with eight
SRAMs and 38,716 logic cells at six MAC lanes (run c23, release 2.4), and
1,091 spare cells in 44 islands for metal-only changes.

![Routed layout of release 2.4 (run c23): the 1,091 spare cells in 44 islands framed in magenta, clock buffers in green](runs/c23-spares.png)

**Release 2.4.** Signed off, and released as **Serifos-SAIC 2.4 at commit
74bc1df**, which adds run c23's record and c23's rows of `runs/signoff.csv`
to d0e025b.
Release 2.4 has the RTL of 2.2 and the
placement and clock tree of 2.2 and 2.3, and is routed again with a
protection diode beside every SRAM input and beside every gate that an SRAM
output drives: 859 from the routing stage before detailed routing, and one
more wherever a later stage's change leaves such a pin without one (1 in the
clock balance stage, 8 in the timing ECO). A tie cell beside a tied-off
input stands for its diode. The layout antenna check (`make
check-antennas`), which measures the GDS with the SRAMs' own wires and gates
and counts a diode or a driver only from the layers that join it to the
gate, finds no gate over its limits, where the layout of 2.3 has 14 gates
inside two SRAMs over the cumulative Metal ratio limit of 200 (worst 260.1,
run a1). `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
d0e025b (run c23, 105 minutes) read **SIGNOFF PASS serifos_saic:
29 passed**, renewed `runs/signoff.csv`, and every own script passed
(`sign-off scripts: 0 failed`, the clock check 20 of 20, the layout antenna
check 0 gates over). The balance stage and the timing ECO route 279 nets
again together (104 and 175) against 400. Setup is +0.261 ns and hold
+0.062 ns, power on the workload is 21.32 mW against 23.0 mW, and the
`clk_eq` registers arrive within 0.438 ns at the slow corner against
0.50 ns. The integration and views guides give the figures of development
run d17, which built the same databases (run record c23), and the views of
c23 carry the views guide of d0e025b as their `README.rst`. The figures
of this README are those of run c23 (commit d0e025b) where no other run
is named.

**Release 2.3.** Signed off, and released as **Serifos-SAIC 2.3 at commit
b8c0574**, which adds run c21's record and c21's rows of `runs/signoff.csv`.
Its layout, that of 2.2 up to the balance stage, breaks the kit's antenna
rule inside `u_metric_ram0` and `u_metric_ram2`, which sign-off does not
show: the layout antenna check finds 14 gates over the cumulative Metal ratio
limit of 200, the worst at 260.1 on Metal4 (run a1, the databases of c21
rebuilt from c8eff4e). Release 2.4 repairs it.
Release 2.3 has the RTL of 2.2 and its layout up to the clock balance stage.
Its timing ECO upsizes in the first round only the drivers within 10% of
their slew or capacitance limit (2.2: 20%), and its later rounds resize on
the routed result, so the balance stage and the timing ECO route 264 nets
again together (111 and 153) against the limit of 400. `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of 5844fd9 (run c21, 97
minutes) read **SIGNOFF PASS serifos_saic: 29 passed**, renewed
`runs/signoff.csv`, and every own script passed (`sign-off scripts: 0
failed`, the clock check 20 of 20). Setup is +0.327 ns and hold +0.062 ns,
power on the workload is 21.30 mW against 23.0 mW, and the `clk_eq`
registers arrive within 0.427 ns at the slow corner against 0.50 ns. The
views of c21 carry the views guide of 5844fd9 as their `README.rst`, and the
integration and views guides of the release commit are those of 5844fd9,
which give c21's figures. Development run d16 gave the same figures, and
run c22, the same `make signoff` from a clean checkout of b8c0574 without
`--record` (92 minutes), read **SIGNOFF PASS serifos_saic: 30 passed**
with the `record` check, every own script passed, and its database and
views equal c21's but for the run name in the manifest. The
figures of 2.3 in this README are those of run c21 (commit 5844fd9).

**Release 2.2.** Released as Serifos-SAIC 2.2 at commit 859bc4a, and not
signed off: after routing, the clock balance stage and the timing ECO routed
443 nets again together (111 and 332), against the limit of 400 that the
specification's table of clock interface targets sets for every stage after
routing. Commit 1093446 listed the miss in `tb/pending` with its cause. Release
2.2 repairs three faults of 2.1 and is a new layout in the outline, with the
pins and pin order, of 2.0. `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of f760b74 (run c20, 96 minutes) read **SIGNOFF PASS serifos_saic: 29
passed** and renewed `runs/signoff.csv`. The clock check of that run counted
only the timing ECO's 332 nets and read the routed slack on the balanced
database; the clock check in this tree, run on c20's outputs, passes 19 items
and fails the 443 nets.
Every other own script passed. Power on the workload is 21.31 mW against the
target of 23.0 mW (2.1: 23.85 mW, 2.0: 23.47 mW), and the `clk_eq` registers
arrive within 0.428 ns at the slow corner against 0.50 ns (2.1: 0.579 ns).
Run c19, the same run from 019ac83, failed sign-off's electrical check on one
SRAM output over its capacitance limit, which commit f760b74 buffers in the
timing ECO (run record c19). The figures of 2.2 in this README are those of
run c20 (commit f760b74). At commit 859bc4a the
integration and views guides give the figures of 2.1, and the views of c20
carry the views guide of f760b74 as their `README.rst`, which gives them too.
The guides in `doc/` give those of 2.3.

**What changed in 2.2.** The solver constrains, in each pass, the channel
tap whose symbols correlate most with `xi[n]` and `xq[n]` (a score over its
own lag and the two before it, taken on magnitudes), where 2.1 fixed the
middle tap, so a burst whose channel energy lies at lags 3 and 4 decodes:
noise-free single paths at lag 3 or 4 lost 49 to 67 of 116 decisions in 2.1
and lose none now (commit 8798f78). A solve takes 1,161 to 1,275 cycles and
`bench_burst_cycles` is 10,739. The ring domain and the `clk_ring` side of
the crossings reset at a `clk_ring` edge, so a reset can no longer load a
copy in part, and the interface needs no forbidden window for `rst_ring_n`
(commit c4af01b). The memories' read capture registers are clocked through a
clock gate only at the edge after a read, and the solver's accumulate adder
is mapped for delay on its own (commits b7d29ce, 8798f78). In the flow a
clock balance stage between routing and the timing ECO delays the early
`clk_eq` branches on sign-off's extraction (`make balance`), the clock-tree
stage's leaf window is 0.25 ns, and the spare islands are placed for a reach
of 145 um (commit 9bb3ea4). The clock check judges the workload power too
(commit 019ac83). New tests: the model check's single paths at every lag and
its two-path set, the directed vectors at lags 3 and 4, the solver bench's
constrained-tap cases, and gate-level sweeps of the resets across the
loading edges (`tests/gate`, in `make ci`), each seen to fail on the 2.1
RTL or model.

**Release 2.1.** Released as **Serifos-SAIC 2.1 at commit ad29d8e**, and not
signed off: its clock check failed on the `clk_eq` register spread. Release 2.1 repairs three faults of the 2.0 RTL and is a new layout
in the outline, with the pins and pin order, of 2.0. A clk_ring reset no
longer drops an update that has acted or the status copy, because the ring
side of the two clock-domain crossings now resets with `rst_eq_n` through a
synchronizer of its own on `clk_ring` (commit 2338efa). The channel estimate
fixes the middle channel tap instead of the coefficient of `xi[n]`, so a burst
whose signal lies mostly in Q decodes as well as its rotation, and the taps
are scaled by a power of two (commit 988c841). `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of 2156173 (run c17, 88
minutes) read **SIGNOFF PASS serifos_saic: 29 passed** and renewed
`runs/signoff.csv`, and every own script passed except the clock check, on
the `clk_eq` register spread. Commit ad29d8e adds c17's rows and lists two
missed targets in `tb/pending` with their causes: power on the workload,
23.85 mW against 23.0 mW (2.0: 23.47 mW), and the `clk_eq` register spread,
0.579 ns against 0.50 ns (2.0: 0.464 ns). Run c18, the same `make signoff`
from a clean checkout of ad29d8e (66 minutes), read **SIGNOFF PASS
serifos_saic: 30 passed** with the `record` check against c17, every own
script passed with the spread reported open, and its figures and database
equal those of c17. The figures of 2.1 in this README are those of run c17
(commit 2156173), which c18 reproduced.

**What changed in 2.1.** In the RTL, `update_frame` keeps the frame of the
last update for its copy, the transfer register loads as a copy starts, and
`u_crossing_reset_sync` resets the ring side of the crossings. The solver
takes the constrained coefficient out of the normal equations by index, adds
no sign to `b`, and writes the 13 taps in a tap phase after the back
substitution (15 cycles a solve, solve 1,133 to 1,247 cycles,
`bench_burst_cycles` 10,654). Two behaviours change for an integrator: the
LLRs of a burst differ from those of 2.0, and the fetch after `rst_eq_n` no
longer waits for `rst_ring_n` while `clk_ring` runs. The model, the
specification and both vector sets follow the new estimator, and the model
check holds 33 bursts beside their rotations by 90 degrees. The ring unit
bench adds the reset cases, the solver bench the tap cases. The top-level
bench and the limits are the locked ones (the bench's `transfer_ring` now
requires an update that has acted before a ring reset to arrive, and the
limits plan 32,000 cells). The routing stage repairs setup on every
violating endpoint, and the floorplan check holds the outline to the
synthesized 768,427 um2, 53.0% of the core. The list of open items is
`tb/pending`.

**Release 2.0.** Released as **Serifos-SAIC 2.0 at commit 95212ed**, and not
signed off: it misses the power target of 23.0 mW (23.47 mW, see below).
Release 2.0 is the next base-layer release.
It carries the status clear of 1.3 in the RTL instead of as an ECO, and
designs 47 islands of spare cells into the layout for metal-only changes.
The status clear's RTL and bench changes were folded into `rtl/`, `tb/` and
`tests/unit/` at commit 31a3db3, where the RTL is frozen again, and the ECO
(`eco/`, its sign-off configuration and its make targets) has left the
build. A spares stage after placement (`make spares`, `flow/spares.tcl`)
places 1,166 spare cells, 144 of them scan flops, and
`scripts/spare_check.tcl` holds the placed and the routed database to their
rules. `make signoff SIGNOFF_ARGS=--record` from a clean checkout of d457d34
(run c15, 76 minutes) rebuilt every stage, read **SIGNOFF PASS
serifos_saic: 29 passed**, renewed `runs/signoff.csv`, and every own script
passed, the spare check and its probe on the routed database among them.
One target of 2.0 is missed: power on the workload reads 23.47 mW against
23.0 mW, because the spare flops on ungated leaves draw 0.70 mW and their
leaf buffers 0.22 mW where the plan allowed 0.65 mW for both
(`tb/pending`, *Closed and open*). Runs c13 and c14, the first two
clean-checkout runs of 2.0, failed on an SRAM pin's slew at the fast corner
and stopped in the timing ECO on a slice register beside a spare; their
records give the causes and fixes. Commit 95212ed adds c15's run record and
rows of `runs/signoff.csv` to d457d34 and brings the README, the views guide
and the integration guide to its figures; it changes no script, setting or
constraint of the flow or of sign-off (`scripts/compare_lef_pins.py`, which
compares the LEF views of two releases, is new and outside both). The views
of run c15 therefore carry the views guide of d457d34 as their
`README.rst`. Run c16, the same `make signoff` from a clean checkout of
95212ed (75 minutes), read **SIGNOFF PASS serifos_saic: 30 passed** with the
`record` check against c15's rows, every own script passed, and its figures
and database equal those of c15. Later commits change only this file and the
run records.

**What changed in 2.0.** The status clear is part of the RTL, the
top-level bench is the locked bench of 1.3, and the ring, intake and LLR
output unit benches run in `make ci`. The spare islands are new, with the
spares stage, the spare check and its probe (`make check-spares`,
`make check-spares-probe`, in CI on the scan-stitched database and in `make
signoff` on the routed one), and `make spare-map`, which maps the 1.3 change
onto the spares. The clock-tree stage takes the spare flops off the clock
before the tree and hangs each island's flops on a leaf with room within 60
um, or on a leaf buffer of its own (run c13 gives the three hookups tried).
The timing ECO holds each corner to its own Liberty limits and buffers an
SRAM input beside its pin where the driver is at its largest size. The
lane-count script builds the locked bench at -O0. The outline, the pins and
their order are those of 1.2.

**Release 1.3.** Signed off, and released as **Serifos-SAIC 1.3 at commit
56096ac**. Release 1.3 adds the status clear: a ring update sampled with `ring_shift` also high clears
`late` (frame bit 40) and `cut` (bit 41), as the interface document's
*Clearing the status* describes. This is an incompatible change of the ring
protocol. The 1.2 interface allowed an update with `ring_shift` either way
and ignored what was shifted into bits 47 to 40, so a host written to it that
keeps its shift enable high through an update, with a 1 in bit 40 or 41,
now clears `late` or `cut`. The 1.2 bench is such a host. Its run
`both_resets +seed=2` pulses `ring_update` with a random `ring_shift` and
random status bits, and therefore fails on the 1.3 RTL and netlists (run
e3). The bench of 1.3 keeps that stimulus and predicts the clears. The
release is a functional ECO on the signed-off 1.2
database: the RTL, constraints and flow scripts of 1.2 stay as they are,
`eco/` holds the RTL and bench patches and the ECO script, and
`signoff/serifos_saic_eco.toml` is its sign-off configuration.
`make signoff` from a clean checkout of 356d4f6 (run c11, 94 minutes)
rebuilt the 1.2 database from the locked files, applied the ECO (21 cells and
6 registers added, none moved or removed, 114 nets of 1.2 routed again),
wrote the views from the 1.3 database and read **SIGNOFF PASS
serifos_saic_eco: 31 passed** and **SIGNOFF PASS serifos_saic: 30 passed**,
each with its `record` check (the ECO one against run e4, the base one
against run c9), and every own script passed on both databases. The 1.3
database of c11 is that of the development run e3. Commit 56096ac adds c11's
run record to 356d4f6 and brings the views and integration guides to its
figures; it changes no script, setting or constraint of the flow or of
sign-off. Run c12, the same `make signoff` from a clean checkout of 56096ac,
read SIGNOFF PASS for both configurations, every own script passed, and its
figures and database equal those of c11. Later commits change only this file
and the run records.

**Release 1.2.** Signed off, and released as Serifos-SAIC 1.2 at commit
77d3881. `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
b5ad235 rebuilt every stage from the RTL through the ECO and the hand-off
views, read SIGNOFF PASS with nothing pending (29 checks passed; both modes,
slow, typical and fast corners), and every own script passed, the new clock
check included (run c9). Commit 77d3881 adds that run's `runs/signoff.csv`,
the layout picture and the run records to b5ad235, and brings the
specification and the views and integration guides to its figures; it
changes no script, setting or constraint of the flow or of sign-off (the
views guide is copied into the views as their `README.rst`). Later commits
change only this file and the run records. Run c10, the same `make signoff`
from a clean checkout of 0e133b4 without `--record`, read SIGNOFF PASS with
30 checks, the `record` check against c9's `runs/signoff.csv` included, every
own script passed, and its figures equal those of c9. The points that sign-off does not
judge, chiefly density and metal fill, are listed under *Closed and open*.

**What changed since 1.1.** The clock tree and the hold repair of the routing
stage; the RTL, the testbench, the constraints and the floorplan are those of
1.0. Run t2 broke the 3.581 ns insertion delay of 1.1 into its stages, and
run t3 judged eleven trees. In 1.2:
- each clock port drives one `sg13g2_buf_8` at its pin, so the pins present
  9.6 fF (`clk_eq`) and 10.3 fF (`clk_ring`) at the slow corner, against 99.9
  and 141.1 fF;
- the ungated registers stand in six groups behind buffers of their own, and
  the tree builder takes the gates and the group buffers as plain sinks, with
  no delay buffers and buffers up to 400 um apart; nets over the kit's fanout
  of 8 are split (run c8 failed sign-off on them);
- each SRAM taps its branch through a buffer, late subtrees hang higher on the
  tree and early ones get delay chains, and the tree is routed globally within
  the clock-tree stage to size its buffers on their routed loads and delay the
  early leaves;
- the routing stage repairs hold on the global routes (`ROUTE_HOLD_MARGIN`).

The `clk_eq` insertion delay fell from 3.581 to 1.821 ns at the slow corner
(spread 0.651 to 0.370 ns), the routed database reaches the ECO with hold
+0.157/+0.022 ns instead of -0.192/-0.172 ns, and the ECO routes 340 nets
again instead of 1,655. Power on the workload is 22.29 mW (1.1: 22.71 mW).
New beside the flow: `scripts/clock_check.py` in `make signoff`,
`make clock-paths`, and the timing models of the shift mode in the views.

**Rebuilding a release.** Each release is rebuilt from its commit with
`make signoff`: 2.1 at `git checkout ad29d8e` (run c18, 23.85 mW), 2.0 at
`git checkout 95212ed` (run c15, 23.47 mW), 1.3 at
`git checkout 56096ac` (run c12, 22.30 mW), 1.2 at
`git checkout 77d3881` (run c9, 22.29 mW), 1.1 at `git checkout eb10b1c`
(run c7, 22.71 mW) and 1.0 at `git checkout f3e06ad` (run c5, 29.89 mW).
From 2.0 on, the checkout holds neither the 1.3 ECO nor the 1.2 flow unchanged:
`git checkout 56096ac` and `make signoff` there rebuild the 1.2 database,
apply the status clear and judge both. `scripts/eco_cells.tcl`, which wrote
`runs/status-clear-cells.txt` from the 1.3 database, runs at 56096ac (`make
status-clear` there) and is outside the build and CI; `make spare-map` reads
its list and maps the 1.3 change onto the spares of any later database.

**What changed in 1.3.** The function above, with its bench phases (appended
to the runs `config`, `cuts` and `both_resets +seed=1`, since the bench
already has the tool's twelve runs), ring, intake and LLR output unit benches,
and the ECO script `eco/status_clear.tcl`: it finds the joined nets by
register name, adds the cells and names the new registers as synthesis of the
patched RTL names them, hangs the pulse registers on an ungated leaf of the
ring's receiving side, stitches the new scan flops into the chains of their
clocks (chain 7 now 155 flops, chain 2 now 803), puts each cell into the
nearest run of fill, routes the new nets with those of the neighbours whose
pins the new cells cover, and fails on a new register behind a clock gate or
a net over the fanout of 8 (`make status-clear-probe` shows both refusals).
The hand-off views are made from the 1.3 database, and their manifest names
the release.

**RTL freeze.** The RTL is frozen at commit b7d29ce (release 2.2), after the
estimator repair (8798f78), the ring reset repair (c4af01b) and the capture
gates (b7d29ce), each with the tests or run that failed before it in its
commit. Every later RTL change must give its reason from a report, a review
or a failing test, in its commit and its run record. The freezes before it
were at commit 988c841 (release 2.1) and at commit 31a3db3, which folds the
status clear into the RTL (release 2.0).
The first freeze was at commit a884c8b, which registers the LLR unit's metric
sums and packs the intake's sample queue (run p5). The outline was sized then,
from the measured standard-cell area of 755,380 um2 at the planned 52%
utilization: 2,148.00 by 1,073.52 um (die, 2.306 mm2) and 2,127.84 by
1,050.84 um (core, 2.236 mm2), as the specification's *Floorplan and
clocking* derives. The outline, the pins and their order stay. The RTL of
2.2 synthesizes to 775,612 um2 (2.1: 768,427 um2, 2.0: 756,572 um2), which is
the area that the floorplan check now holds the outline to (775,700 um2,
rounded up), and gives 53.49% utilization as the plan defines it (53.00% in
2.1, 52.18% in 2.0), within the check's 53% target and its tolerance of half
a point.

## Targets and measured results

Figures are from the runs named. The current release is 2.4, whose
targets and figures (run c23) stand in the table *Targets of release 2.4*
below, and the tables of 2.3, 2.2, 2.1 and 2.0 keep those releases'. The first table keeps the figures of release 1.2: the RTL of commit
a884c8b, and the layout and sign-off of run c9 (clean checkout of commit
b5ad235), which run c11 reproduced in its base configuration. The table of
release 1.3 gives the ECO's figures. The design is one flat level, so the sign-off tool's
timing is already the flat timing of the whole block.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup | 8.547 ns at 1.08 V, 125 C, 5% OCV, 0.25 ns uncertainty | worst slack +0.221 ns (func, slow); shift +4.150 ns | c9 |
| Hold | slow, typical and fast corners, both modes | worst +0.051 ns (fast), +0.089 ns (typical), +0.156 ns (slow) | c9 |
| Power (1.2) | at most 23.0 mW on the workload, typical corner | 22.29 mW (1.1: 22.71 mW, run c6; 1.0: 29.89 mW, run c4); clock network 6.69 mW | c9 |
| Electrical, clocks | Liberty and SDC limits, fanout 8, clock slew 150 ps at typical | pass; worst slew 0.556 of 0.595 ns (an SRAM data pin), clock slew 102 ps | c9 |
| Clock insertion (1.2) | `clk_eq` mean at most 2.3 ns at slow, registers within 0.50 ns | mean 1.821 ns (1.671 to 2.042, 0.370 ns); 0.784 ns at fast (1.1: 3.581 ns, 0.651 ns) | c9 |
| Clock pins (1.2) | one buffer at each pin, at most 20 fF in the slow views | one `sg13g2_buf_8` each, 11.2 and 22.1 um from the pin; 9.6 fF (`clk_eq`), 10.3 fF (`clk_ring`) | c9 |
| Routed before the ECO (1.2) | setup at least 0, hold at least -0.05 ns, at most 400 nets rerouted | setup +0.167 ns, hold +0.157 / +0.022 ns (slow / fast); the ECO changed 53 cells and routed 340 nets | c9 |
| Port skew | registers on port paths within 0.5 ns of the mean | within 0.110 ns (`clk_eq`), 0.009 ns (`clk_ring`) | c9 |
| Function | bit-exact with the model | 12 bench runs pass on RTL; gate simulation passes on the synthesized and final netlists (24 of 24) | v2, c9 |
| Output latency | exactly 20,480 cycles | checked on every burst, in RTL and in both netlists | v2, c9 |
| Throughput (`bench_burst_cycles`) | at most 67,500 cycles | 10,609 cycles | c9 |
| Size | about 32,000 cells, at most 48,000 | 37,809 logic cells, buffers and ties aside | c9 |
| Utilization | 52% as the plan defines it | 52.1% | p5 |
| Die area (goal) | at most 2,306,000 um2 | 2,305,921 um2 (2,148.00 by 1,073.52 um) | c9 |
| Static IR drop | 3% per rail | 0.069% (0.83 mV), at 22.29 mW on the workload | c9 |
| Routing | Metal1 to Metal5, no violation | 0 violations after the ECO, routing check passes | c9 |
| Antennas | none | pass | c9 |
| Coverage | 90% of lines and branches | 99.4% and 98.6%, no exclusion | c9 |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30 and 19 of 20; survivors 14, 30, 31 and 90 (see *Closed and open*) | c9 |
| Crossings, equivalence, structure, constraints | pass | pass | c9 |
| RTL against netlist (`rtl`) | pass | pass (7 of 7 items; 264 of 19,083 points by random simulation) | c9 |
| LVS | clean | pass (14 of 14 items, the kit's SRAMs as black boxes) | c9 |
| DRC | clean | pass (3 of 3 items, 0 violations; density not checked by the deck) | c9 |
| Scan | every chain shifts | 1,180 bits through 8 chains of the final netlist | c9 |

### Targets of release 2.4

All figures are from run c23 (clean checkout of commit d0e025b). The RTL
and the tests are those of 2.2, and c23 ran the function checks again.

| Target | Requirement | Measured in run c23 |
|---|---|---|
| Sign-off | `signoff/serifos_saic.toml` reads SIGNOFF PASS with every check, and every own script passes | SIGNOFF PASS, 29 checks, `record` written by this run (`--record`); `sign-off scripts: 0 failed` |
| Antennas in the layout | no gate over the kit's cumulative limits (Metal 200, via 20) in the GDS with the SRAMs, a diffusion counted from the layers that join it | 0 gates over (`make check-antennas`); 2,114 SRAM inputs and SRAM-driven gates, each with a diode or tie cell within 50 um of its point, 1,298 within 20 um; 930 diodes; the probe refused both bad layouts and passed the good one |
| Function | bench, gatesim, coverage and mutants on the RTL of 2.2; the locked bench | bench 16 of 16, gatesim 24 of 24, coverage 99.4% of lines and 98.1% of branches, mutants 29 of 30 and 18 of 20 in control (survivors 14, 90 and 92, see *Closed and open*); `bench_burst_cycles` 10,739 |
| Timing | setup and hold, both modes, slow, typical and fast corners | setup +0.261 ns (func, slow), +4.549 ns (shift, slow); hold +0.062 ns (fast), +0.113 ns (typical), +0.173 ns (slow) |
| Clock insertion | `clk_eq` mean at most 2.3 ns at slow, registers within 0.50 ns, spare flops included | mean 2.043 ns, 1.861 to 2.299 ns (0.438 ns), 5,824 registers; balance stage: 9 buffers in 8 chains |
| Clock pins | one buffer at each pin, at most 20 fF in the slow views | one `sg13g2_buf_8` each, 18.8 and 14.9 um from the pin; 10.4 fF (`clk_eq`), 9.5 fF (`clk_ring`) |
| Routed, and each stage after routing | setup at least 0, hold at least -0.05 ns at each stage's start; at most 400 nets routed again by the balance stage and the timing ECO together | setup +0.277 ns, hold +0.050 / +0.016 ns (slow / fast) as routing leaves it; +0.277 ns, +0.173 / +0.060 ns on the balanced database; 279 nets routed again (balance stage 104, timing ECO 175) |
| Power | at most 23.0 mW on the workload | 21.32 mW (2.3: 21.30 mW, 2.1: 23.85 mW); clock network 6.28 mW |
| Electrical | no pin over its slew, capacitance or fanout limit | none over; worst slew 0.532 of 0.595 ns (`u_metric_ram2` `A_ADDR[2]`), worst capacitance 54.17 of 64 fF (`u_matrix_ram` `A_DOUT[31]`), slow corner |
| Outline and pins | die 2,148.00 by 1,073.52 um, pins and order of 2.0 | equal: the LEF of the views is byte-identical to that of 2.3 (run a1), and `scripts/compare_lef_pins.py` reads 88 pins against it, PASS |
| Spares | as in 2.0, placed for a reach of 145 um | spare check PASS on the routed database: 44 islands, 1,091 cells, worst 144.6 um and 99.7 um, 262 ties at most 8 loads, 0 moved; probe refused all four damaged copies |
| Own scripts | scan shift, four-state, slice, spare, views, clock, layout antennas, lanes 6 and 12, model, floorplan | scan shift 1,151 bits through 8 chains, XCHECK PASS, 0 of 1,328 slice registers outside their band, FLOORPLAN CHECK PASSED, run_lanes PASS, check_model pass, views load and SDC checks PASS, clock check 20 of 20, antenna check 0 gates over and its probe PASS |
| Physical | routing, antennas, DRC, LVS, IR drop | pass, 0 violations, LVS 120,876 instances, 54,767 nets and 88 ports, IR drop 1.30 mV (0.108%) |
| Goals | `bench_burst_cycles`, `die_area_um2` | 10,739 cycles; 2,305,921 um2 |
| Size | about 32,000 cells, at most 48,000 | 40,468 synthesized cells, 38,716 of them logic cells |
| Views | from the 2.4 database, manifest names 2.4, `README.rst` is the views guide of the run's commit | manifest `release 2.4`, run c23, commit d0e025b, database sha256 b901707c...; `README.rst` equal to `doc/views.rst` of d0e025b |

### Targets of release 2.3

All figures are from run c21 (clean checkout of commit 5844fd9). The RTL and
the tests are those of 2.2, so the function and estimator rows are those of
2.2, and c21 ran the function checks again.

| Target | Requirement | Measured in run c21 |
|---|---|---|
| Sign-off | `signoff/serifos_saic.toml` reads SIGNOFF PASS with every check, and every own script passes | SIGNOFF PASS, 29 checks, `record` written by this run (`--record`); `sign-off scripts: 0 failed` |
| Function | bench, gatesim, coverage and mutants on the RTL of 2.2; the locked bench | bench 16 of 16, gatesim 24 of 24, coverage 99.4% of lines and 98.1% of branches, mutants 29 of 30 and 18 of 20 in control (survivors 14, 90 and 92, see *Closed and open*); `bench_burst_cycles` 10,739 |
| Timing | setup and hold, both modes, slow, typical and fast corners | setup +0.327 ns (func, slow), +4.580 ns (shift, slow); hold +0.062 ns (fast), +0.087 ns (typical), +0.126 ns (slow) |
| Clock insertion | `clk_eq` mean at most 2.3 ns at slow, registers within 0.50 ns, spare flops included | mean 2.044 ns, 1.882 to 2.309 ns (0.427 ns), 5,824 registers; balance stage: 12 buffers in 9 chains |
| Clock pins | one buffer at each pin, at most 20 fF in the slow views | one `sg13g2_buf_8` each, 18.8 and 14.9 um from the pin; 10.4 fF (`clk_eq`), 9.5 fF (`clk_ring`) |
| Routed, and each stage after routing | setup at least 0, hold at least -0.05 ns at each stage's start; at most 400 nets routed again by the balance stage and the timing ECO together | setup +0.315 ns, hold +0.026 / +0.020 ns (slow / fast) as routing leaves it; +0.318 ns, +0.125 / +0.061 ns on the balanced database; 264 nets routed again (balance stage 111, timing ECO 153) |
| Power | at most 23.0 mW on the workload | 21.30 mW (2.2: 21.31 mW, 2.1: 23.85 mW); clock network 6.27 mW |
| Electrical | no pin over its slew, capacitance or fanout limit | none over; worst slew 0.512 of 0.595 ns (`u_llr_ram` `A_DIN[5]`), worst capacitance 50.95 of 64 fF (`u_llr_ram` `A_DOUT[11]`), slow corner |
| Outline and pins | die 2,148.00 by 1,073.52 um, pins and order of 2.0 | equal: the LEF of c21's views is byte-identical to c17's, and `scripts/compare_lef_pins.py` reads 88 pins, PASS |
| Spares | as in 2.0, placed for a reach of 145 um | spare check PASS on the routed database: 44 islands, 1,091 cells, worst 144.6 um and 99.7 um, 262 ties at most 8 loads, 0 moved; probe refused all four damaged copies |
| Own scripts | scan shift, four-state, slice, spare, views, clock, lanes 6 and 12, model, floorplan | scan shift 1,151 bits through 8 chains, XCHECK PASS, 0 of 1,328 slice registers outside their band, FLOORPLAN CHECK PASSED, run_lanes PASS, check_model pass, views load and SDC checks PASS, clock check 20 of 20 |
| Physical | routing, antennas, DRC, LVS, IR drop | pass, 0 violations, LVS 121,083 instances, 54,773 nets and 88 ports, IR drop 1.31 mV (0.109%) |
| Goals | `bench_burst_cycles`, `die_area_um2` | 10,739 cycles; 2,305,921 um2 |
| Size | about 32,000 cells, at most 48,000 | 40,468 synthesized cells, 38,716 of them logic cells |
| Views | from the 2.3 database, manifest names 2.3, `README.rst` is the release commit's views guide | manifest `release 2.3`, run c21, commit 5844fd9, database sha256 da132963...; `README.rst` equal to `doc/views.rst` of 5844fd9 and of the release commit |

### Targets of release 2.2

All figures are from run c20 (clean checkout of commit f760b74).

| Target | Requirement | Measured in run c20 |
|---|---|---|
| Sign-off | `signoff/serifos_saic.toml` reads SIGNOFF PASS with every check, and every own script passes | SIGNOFF PASS, 29 checks, `record` written by this run (`--record`); not signed off, since the clock check misses the nets routed again after routing; run c19 from 019ac83 failed the electrical check on one SRAM output (see its record) |
| Function | bench, gatesim, coverage and mutants on the RTL of 2.2; the locked bench | bench 16 of 16, gatesim 24 of 24, coverage 99.4% of lines and 98.1% of branches, mutants 29 of 30 and 18 of 20 in control (survivors 14, 90 and 92, see *Closed and open*); `bench_burst_cycles` 10,739 |
| Estimator | a burst through a five-tap channel decodes whichever taps carry its energy, and alike after a rotation by 90 degrees | model check: single paths at lags 0 to 4 and 8 phases each, 0 wrong decisions (2.1: 49 to 67 of 116 at lags 3 and 4); 100 two-path bursts with noise, 1 of 11,600 wrong (limit 0.2%, 2.1: 1.60%); 33 bursts beside their rotations, 0 decisions differ, LLRs within 1; directed vectors at lags 3 and 4 bit-exact in the bench |
| Ring resets | a reset at any moment delivers only whole configurations | gate-level sweeps (`tests/gate`): 7 sweeps of 801 falls in 5 ps steps, 0 failed checks (2.1 RTL: 110, 68 and 35 in three sweeps); ring unit bench at three clock pairs |
| Timing | setup and hold, both modes, slow, typical and fast corners | setup +0.314 ns (func, slow), +4.580 ns (shift, slow); hold +0.063 ns (fast), +0.088 ns (typical), +0.128 ns (slow) |
| Clock insertion | `clk_eq` mean at most 2.3 ns at slow, registers within 0.50 ns, spare flops included | mean 2.044 ns, 1.882 to 2.311 ns (0.428 ns), 5,824 registers; balance stage: 12 buffers in 9 chains |
| Clock pins | one buffer at each pin, at most 20 fF in the slow views | one `sg13g2_buf_8` each, 18.8 and 14.9 um from the pin; 10.4 fF (`clk_eq`), 9.5 fF (`clk_ring`) |
| Routed, and each stage after routing | setup at least 0, hold at least -0.05 ns at each stage's start; at most 400 nets routed again by the balance stage and the timing ECO together | setup +0.315 ns, hold +0.026 / +0.020 ns (slow / fast) as routing leaves it; +0.318 ns, +0.125 / +0.061 ns on the balanced database; **missed**: 443 nets routed again (balance stage 111, timing ECO 332), listed in `tb/pending` at commit 1093446 |
| Power | at most 23.0 mW on the workload | 21.31 mW (2.1: 23.85 mW, 2.0: 23.47 mW); clock network 6.27 mW |
| Outline and pins | die 2,148.00 by 1,073.52 um, pins and order of 2.0 | equal: the LEF of c20's views is byte-identical to c17's, and `scripts/compare_lef_pins.py` reads 88 pins, PASS |
| Spares | as in 2.0, placed for a reach of 145 um | spare check PASS on the routed database: 44 islands, 1,091 cells, worst 144.6 um and 99.7 um, 262 ties at most 8 loads, 0 moved; probe refused all four damaged copies |
| Own scripts | scan shift, four-state, slice, spare, views, clock, lanes 6 and 12, model, floorplan | scan shift 1,151 bits through 8 chains, XCHECK PASS, 0 of 1,328 slice registers outside their band, FLOORPLAN CHECK PASSED, run_lanes PASS, check_model pass, views load and SDC checks PASS; the clock check of this tree on c20's outputs: 19 passed, 1 failed (the nets routed again) |
| Physical | routing, antennas, DRC, LVS, IR drop | pass, 0 violations, LVS 121,096 instances, 54,776 nets and 88 ports, IR drop 1.31 mV (0.109%) |
| Goals | `bench_burst_cycles`, `die_area_um2` | 10,739 cycles; 2,305,921 um2 |
| Size | about 32,000 cells, at most 48,000 | 40,468 synthesized cells, 38,716 of them logic cells |
| Views | from the 2.2 database, manifest names 2.2 | manifest `release 2.2`, run c20, commit f760b74, database sha256 cd8898e0... |

Utilization as the plan defines it is 775,612 of 1,450,019 um2, 53.49%
without the spares and 54.69% with their 17,420 um2.

### Targets of release 2.1

All figures are from run c17 (clean checkout of commit 2156173).

| Target | Requirement | Measured in run c17 |
|---|---|---|
| Sign-off | `signoff/serifos_saic.toml` reads SIGNOFF PASS with every check | SIGNOFF PASS, 29 checks, `record` written by this run (`--record`); run c18 from the release commit ad29d8e: SIGNOFF PASS, 30 checks, `record` included, same figures and database |
| Function | bench, gatesim, coverage and mutants on the repaired RTL; the locked bench | bench 16 of 16 (`transfer_ring` included), gatesim 24 of 24, coverage 99.6% of lines and 98.4% of branches, mutants 27 of 30 and 19 of 20 in control (survivors 13, 30, 31 and 90, see *Closed and open*) |
| Estimator | a burst and its rotation decode alike | model check: 5 single-path and 28 generated bursts beside their rotations by 90 degrees, 0 decisions differ, LLRs within 1 (the 2.0 estimator fails it 57 times) |
| Ring resets | an update that acted before a ring reset arrives, a status read after one returns the status | ring unit bench at three clock pairs: 15 reset offsets after an update, 16 after a second update, 12 status reads at edges 3 to 5, all pass (43 errors on the 2.0 RTL) |
| Timing | setup and hold, both modes, slow, typical and fast corners | setup +0.077 ns (func, slow), +4.696 ns (shift, slow); hold +0.052 ns (fast), +0.110 ns (typical), +0.129 ns (slow) |
| Clock insertion | `clk_eq` mean at most 2.3 ns at slow, registers within 0.50 ns, spare flops included | mean 1.891 ns; **missed**: 1.703 to 2.282 ns (0.579 ns), 5,799 registers; listed in `tb/pending` |
| Clock pins | one buffer at each pin, at most 20 fF in the slow views | one `sg13g2_buf_8` each, 11.2 and 14.9 um from the pin; 9.5 fF each |
| Routed before the timing ECO | setup at least 0, hold at least -0.05 ns, at most 400 nets routed again | setup +0.076 ns, hold +0.129 / -0.030 ns (slow / fast); 316 nets routed again |
| Power | at most 23.0 mW on the workload | **missed**: 23.85 mW (2.0: 23.47 mW); listed in `tb/pending` |
| Outline and pins | die 2,148.00 by 1,073.52 um, pins and order of 2.0 | equal: `scripts/compare_lef_pins.py`, 88 pins, PASS (see the run record) |
| Spares | as in 2.0 | spare check PASS on the routed database: 47 islands, 1,166 cells, worst 142.8 um and 105.1 um, 280 ties at most 8 loads, 0 moved; probe refused all four damaged copies |
| Own scripts | scan shift, four-state, slice, floorplan, lanes 6 and 12, model, views checks | scan shift 1,148 bits through 8 chains (827 to 830 and 205 flops), XCHECK PASS, 0 of 1,328 slice registers outside their band, FLOORPLAN CHECK PASSED, run_lanes PASS, check_model pass, views load and SDC checks PASS, clock check 14 of 15 (the spread) |
| Physical | routing, antennas, DRC, LVS, IR drop | pass, 0 violations, IR drop 1.66 mV (0.139%) |
| Goals | `bench_burst_cycles`, `die_area_um2` | 10,654 cycles; 2,305,921 um2 |
| Size | about 32,000 cells, at most 48,000 | 40,194 synthesized cells, 38,453 of them logic cells |
| Views | from the 2.1 database, manifest names 2.1 | manifest `release 2.1`, run c17, commit 2156173, database sha256 547ee86b... |

Utilization as the plan defines it is 768,427 of 1,450,019 um2, 53.00%
without the spares and 54.28% with their 18,601 um2.

### Targets of release 2.0

All figures are from run c15 (clean checkout of commit d457d34).

| Target | Requirement | Measured in run c15 |
|---|---|---|
| Sign-off | `signoff/serifos_saic.toml` reads SIGNOFF PASS with every check | SIGNOFF PASS, 29 checks, `record` written by this run (`--record`); run c16 from the release commit 95212ed: SIGNOFF PASS, 30 checks, `record` included, same figures and database |
| Function | bench, gatesim, coverage and mutants on the folded RTL | bench 16 of 16, gatesim 24 of 24, coverage 99.4% of lines and 98.7% of branches, mutants 27 of 30 and 20 of 20 in control (survivors 13, 30, 31, none in the clear logic) |
| Timing | setup and hold, both modes, slow, typical and fast corners | setup +0.063 ns (func, slow), +4.361 ns (shift, slow); hold +0.056 ns (fast), +0.122 ns (typical), +0.211 ns (slow) |
| Clock insertion | `clk_eq` mean at most 2.3 ns at slow, registers within 0.50 ns, spare flops included | mean 1.970 ns, 1.735 to 2.199 ns (0.464 ns), 5,751 registers |
| Clock pins | one buffer at each pin, at most 20 fF in the slow views | one `sg13g2_buf_8` each, 11.2 and 14.9 um from the pin; 9.6 fF (`clk_eq`), 9.5 fF (`clk_ring`) |
| Routed before the timing ECO | setup at least 0, hold at least -0.05 ns, at most 400 nets routed again | setup +0.068 ns, hold +0.064 / +0.015 ns (slow / fast); 338 nets routed again |
| Power | at most 23.0 mW on the workload | **missed**: 23.47 mW (1.3: 22.30 mW); spare cells 0.70 mW, their leaf buffers 0.22 mW; listed as open |
| Outline and pins | die 2,148.00 by 1,073.52 um, pins and order of 1.2 | equal: `scripts/compare_lef_pins.py` on the LEF views of 1.3 (run c11) and 2.0, 88 pins, PASS |
| Spares | islands by kind and count, every `clk_eq` register within 150 um of an island, every `clk_ring` register within 150 um of a `clk_ring` spare flop, connections by type, tie fanout 8, nothing changed since placement | spare check PASS on the routed database: 47 islands, 1,166 cells, worst 143.7 um and 92.5 um, 280 ties at most 8 loads, 0 moved; probe refused all four damaged copies |
| Own scripts | scan shift, four-state, slice, floorplan, lanes 6 and 12, model, views checks | scan shift 1,182 bits through 8 chains (821 to 823 and 163 flops), XCHECK PASS, 0 of 1,328 slice registers outside their band, FLOORPLAN CHECK PASSED, run_lanes PASS, views load and SDC checks PASS, clock check 15 of 15 |
| Physical | routing, antennas, DRC, LVS, IR drop | pass, 0 violations, LVS 120,872 instances and 53,359 nets, IR drop 1.26 mV (0.105%) |
| Goals | `bench_burst_cycles`, `die_area_um2` | 10,609 cycles; 2,305,921 um2 |
| Views | from the 2.0 database, manifest names 2.0 | manifest `release 2.0`, run c15, commit d457d34, database sha256 90aabd9f... |

Utilization as the plan defines it is 756,572 of 1,450,019 um2, 52.18%
without the spares and 53.46% with their 18,601 um2.

### Targets of release 1.3

All figures are from run c11 (clean checkout of commit 356d4f6) and equal
those of run c12 (clean checkout of the release commit 56096ac); runs e3 and
e4 in a development build gave the same.

| Target | Requirement | Measured in run c11 |
|---|---|---|
| ECO sign-off | `signoff/serifos_saic_eco.toml` reads SIGNOFF PASS | SIGNOFF PASS, 31 checks, `record` against run e4 included |
| Base sign-off | `signoff/serifos_saic.toml` still reads SIGNOFF PASS in the same `make signoff`, `record` against run c9 | SIGNOFF PASS, 30 checks; its recorded figures equal c9's |
| Function | 1.2 bench and the clear phases on the patched RTL and both netlists | bench 16 of 16, gatesim 24 of 24, coverage 99.4% of lines and 98.7% of branches, mutants 27 of 30 and 20 of 20 in control (survivors 13, 30 and 31, none in the new logic; 13 is the `u_whiten.done` reset that the base draw numbers 14); the 1.2 bench unchanged fails `both_resets +seed=2` (run e3, see *Closed and open*) |
| Own scripts | scan shift, four-state, slice, clock and views checks on the 1.3 database | scan shift 1,174 bits through 8 chains (2 and 7 now 803 and 155 flops), XCHECK PASS, 0 of 1,328 slice registers outside their band, clock check 15 of 15 at 1.2's targets, views load and SDC checks PASS |
| Frozen | ports, pins, pin order, outline and placement of 1.2 kept | 0 changes in each |
| Cells | none moved or removed, at most 80 added | 0 moved, 0 removed, 21 added (in place of 28 fill cells) |
| Nets | at most 400 routed again | 114 (`frozen`); the script counts 139 with the new nets |
| Power | at most 23.0 mW on the workload | 22.30 mW (1.2: 22.29 mW) |
| Timing | setup and hold, both modes, every corner | setup +0.221 ns (func), +4.072 ns (shift); hold +0.051 ns (fast) |
| Equivalence | `equiv` with the patched synthesis, `rtl` with the patched RTL | pass, pass (212 of 19,101 points by random simulation) |
| Crossings | with `u_ring.clear_transfer` qualified | pass |
| Physical | routing, antennas, DRC, LVS, IR drop | pass, 0 violations, 0.83 mV |
| Clock checks of the ECO | no new register behind a clock gate, no clock net over 8 | pass; both refusals shown by `make status-clear-probe` in run c11 |
| Views | from the ECO database, manifest names 1.3 | manifest `release 1.3`, run c11, database sha256 80caf548... |

Utilization as the plan defines it is the synthesized standard-cell area (scan
flops in, synthesis buffers out) over the core area less the macros and their
30 um halos.

## Using the repository

The project needs the installed `signoff` command (its sign-off; only SIGNOFF
PASS from it is a sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA
(`sta`, for the gate-level reset sweeps), Verilator 5, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 kit at `$PDK_ROOT` and the
OpenROAD flow scripts at `$FLOW_HOME` (for the kit's platform files).

| Command | What it does |
|---|---|
| `make ci` | the test command: model check, bench, coverage and mutants, lane counts 6 and 12 with the contention case, the ring, intake, LLR output, trellis, whitening and solver unit benches, the gate-level reset sweeps, flow through placement, floorplan, slice and four-state checks, `signoff run --early` on the placed design |
| `make place`, `make final` | the flow to placement, or to the routed database and GDS, in `build/flow/` |
| `make spares` | the spare islands on the placed database (`build/flow/spares/`, with the island list and the record of every spare cell) |
| `make check-spares`, `make check-spares-probe` | the spare check on a database (`SPARE_CHECK_ODB`, scan-stitched by default; `SPARE_STAGE=routed` for a routed one), and the check failing on four damaged copies of it |
| `make spare-map`, `make spares-image` | the 1.3 change mapped onto the spares of a database; the layout with the islands marked |
| `make balance` | the clock balance on the routed database: chains ahead of the early `clk_eq` branches on sign-off's parasitics (`scripts/eco_parasitics.sh`), hold repair and incremental routing, repeated on each round's extraction (`build/flow/balance/`) |
| `make eco` | the timing ECO on the balanced database: repair on sign-off's parasitics, incremental routing, GDS; sign-off judges its database |
| `make views` | hand-off views in `build/flow/views`: GDS, LEF, netlist, Liberty models of the functional and shift modes, SPEF and standalone SDC at the slow and fast corners, the slice placement script and a manifest (`VIEWS_RUN` names the run, `unrecorded` by default) |
| `make check-views`, `make check-views-sdc` | the views loaded as an integrator loads them, and the standalone SDC against its source on sign-off's SPEF |
| `make signoff` | every stage from the sources through the timing ECO, the views, the sign-off command, and the project's own scripts on the routed database and its netlist: scan shift, four-state reset check, slice check, spare check and its probe, views load test and constraint check, clock check, and the layout antenna check on the GDS, which runs beside the sign-off command, with its probe; then lanes 6 and 12, model check and floorplan check (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make check-antennas`, `make check-antennas-probe` | the layout antenna check on the GDS after the timing ECO (`ANTENNA_GDS`), with the SRAMs' wires and gates and each gate protected only by a diffusion that joins it on the layers counted, about 13 minutes; and the check failing on two small bad layouts and passing a good one (`scripts/antenna_probe.sh`, in `make ci`) |
| `make check-floorplan`, `make check-slices` | the placed design against the floorplan plan |
| `make clock-paths` | the stages of the clock path from each clock pin to its earliest and latest registers, and each clock gate's register arrivals (`CLOCK_ODB`, and `CLOCK_SPEF` for an extraction, which also compares the flow's estimate with it by unit) |
| `make check-clock` | a finished run against the clock interface targets of 1.2 (`scripts/clock_check.py`, also the last check of `make signoff`) |
| `make power-report POWER_STAGE=cts` | the power of a stage's database on the workload's activity, by clock-tree depth, gated subtree and ungated register (`build/power/`); before routing an estimate of the flow, on a routed database with sign-off's extraction |
| `bash scripts/run_lanes.sh` | the workload at `LANES` 6 and 12, bit-exact, and at 12 the contention case, which must fill the LLR write queue to its eight words |
| `bash scripts/scan_shift.sh`, `bash scripts/xcheck.sh` | scan shift through every chain, four-state reset check |

A stage of the flow reruns only when the content of its inputs changes.

## Hand-off views

`make views` writes the views of the ECO database in a few minutes. The
SPEF of each corner is one extraction with the kit's OpenRCX rules whose
`*C_UNIT` is set to 1.12 PF (slow) or 0.88 PF (fast), as sign-off sets it.
The Liberty models of the functional and the shift mode are timed on that
SPEF through the built clock tree, one model a session. The SDC of each mode
and corner gives the port delays as numbers, so that it needs nothing from
the sign-off tool, and its header states the clock insertion delay they
assume and each clock pin's load (`clk_eq` 2.043 ns and 10.4 fF at the slow
corner, 0.873 ns and 11.1 fF at the fast corner in run c23). In run c23 the
views were loaded under a small top (`make check-views`) and the standalone
SDC reproduced the source constraints' slacks (`make check-views-sdc`, PASS).
The user guide is `doc/views.rst`, and the
integration guide for the chip team is `doc/integration.rst`.

## Documents

- `doc/specification.rst`: processing, fixed-point arithmetic, schedule,
  memories, clocks, resets, scan, units, floorplan and clocking, power.
- `doc/interface.rst`: ports, stream rules, register ring and resets, as seen
  from outside.
- `doc/design_review.rst`: the faults found in the plan and what covers them.
- `doc/integration.rst`: pins, keep-outs, power feed, clock insertion, resets, scan, antennas and fill, for the chip team.
- `doc/views.rst`: the hand-off views, how they are made and what they leave
  out. `make views` ships it in the views folder as `README.rst`.
- `runs/runs.rst`: the table of runs, with a record of each.
- `runs/signoff.csv`: the main figures of run c23, written by `signoff run
  --record`; the `record` check of later runs compares against it.
- `tb/pending`: the open items, each with its figure and cause; it lists
  none at the release commit of 2.4.
- `scripts/run_figures.py`: prints a sign-off run's slack, clock-arrival, IR
  and power tables for a run record; `scripts/power_breakdown.py` groups the
  per-instance power of `make power-report`.
- `flow/clock_paths.tcl` (`make clock-paths`): the clock path breakdown of
  runs t2 and t3.
- `scripts/antenna_check.py` (`make check-antennas`, in `make signoff`):
  the layout antenna check; `scripts/antenna_probe.sh` runs it on the small
  layouts of `scripts/antenna_probe.py`.
- `scripts/clock_check.py` (`make check-clock`, and the last check of
  `make signoff`): holds a finished run's outputs against the clock interface
  targets: `clk_eq` register insertion delay and spread at the slow corner, one
  buffer at each clock pin, clock pin capacitance in the slow Liberty views,
  the routed slack at the start of each stage after routing, the nets that
  the balance stage and the timing ECO route again together, and the power
  on the workload.

## Closed and open

Closed: specification, reference model and test vectors; RTL of every unit at
full size with all eight SRAMs, frozen at commit a884c8b; the testbench
(bit-exact, fixed latency, resets, crossings, configuration changes),
coverage and mutants; constraints for both modes; the flow from synthesis
through scan, clock tree, routing and an ECO on sign-off's parasitics to GDS;
the hand-off views (`make views`) with timing models of both modes, their
load test and constraint check; every sign-off check in both modes at the
slow, typical and fast corners from a clean checkout (runs c4 and c5, release
1.0; runs c6 and c7, release 1.1; run c9, release 1.2; run c11, release
1.3 with the 1.2 database beside it); the 1.2 targets of
the clock interface (insertion delay, spread, one buffer at each pin and its
load, the routed slack before the ECO and the nets the ECO routes again) and
of power (23.0 mW), each met in run c9; the project's own scan-shift,
four-state, lane-count, floorplan, slice and clock checks on the final
netlist and database. Release 1.3: the status clear as an ECO with its own
configuration, bench phases and unit benches, and each of its targets, met
in run c11. Release 2.0: the status clear in the RTL, the spare islands
with their stage, check and probe, and every target of 2.0 but power, met in
run c15. Release 2.1: the ring reset repair and the estimator repair in the
specification, interface, model, RTL and tests, the locked bench and limits,
the new layout and every target of 2.1 but power and the clock spread, met in
run c17. Release 2.2: the estimator, ring reset and capture gate changes in the
specification, interface, model, RTL and tests, the clock balance stage, the
power judgment of the clock check, the new layout and every target of 2.2 but
the nets routed again after routing, met in run c20. Release 2.3: the clock
check's routed slack at the start of each stage after routing and its count
of the nets that the balance stage and the timing ECO route again together,
the timing ECO's first round at a margin of 10%, and every target of 2.3,
met in run c21. Release 2.4: the diodes beside the SRAMs' pins, the layout
antenna check with its probe, and every target of 2.4, met in run c23.

Open and weak points of 2.4, which has the RTL of 2.2:
- The diodes and tie cells that protect the SRAM pins lie up to 49.2 um from
  their points, where the legalizer found the rows full: 816 of the 2,114
  pins have their nearest one 20 to 50 um away, 650 of them along the four
  metric memories, 84 below the matrix memory, 12 at the LLR memory and 70
  at gates (run c23). The layout antenna check passes them all, but a diode
  that far may join its pin only on Metal3.
- A tie cell stands for the diode of a tied-off SRAM input (1,254 pins), on
  the strength of its output diffusion (0.30 and 0.39 um2 against the
  0.16 um2 that a diode needs). No diode was placed beside those inputs.
- The abstract LEF gives no antenna values for the block's own pins, so the
  chip's router cannot see the gates behind them; the integration guide asks
  the chip to put a diode beside each input pin.
- The layout antenna check reports where a gate lies, not its net, and it
  runs only on the GDS after the timing ECO, in `make signoff` (about 13
  minutes); `make ci` runs only its probe.
- The diodes add load: the worst slew is 89% of its limit, at the address
  input `A_ADDR[2]` of `u_metric_ram2` (0.532 of 0.595 ns), and the worst
  capacitance 85%, at `A_DOUT[31]` of `u_matrix_ram`. The timing ECO's first
  round leaves a driver between 10% and 20% under its limit as it is.
- Setup at the slow corner is +0.261 ns (2.3: +0.327 ns), on a path of the
  trellis's state metrics.
- Carried from 2.3, unchanged: the tap score's error rates, the gate-level
  sweeps' single corner and window, the derived `smp_ready` and update
  bounds, release 2.2 not signed off, utilization 53.49%, the spare reach of
  145 um, the mutant survivors 14, 90 and 92, the tap saturation, density
  and fill, and the duplicates in `tests/gate` (each described below).

Open and weak points of 2.3, which has the RTL of 2.2:
- Its layout breaks the kit's antenna rule inside two SRAMs, which sign-off
  does not show: 14 gates over the cumulative Metal ratio limit of 200, the
  worst at 260.1 on Metal4 (run a1). Release 2.4 repairs it.
- The constrained tap is chosen by a weighted score (3 for the tap's own lag,
  2 for each of the two before it). In trials of 150 bursts for each point,
  run while the score was chosen and not kept in the repository, it lost
  0.82% of the decisions at a C/I of 5 dB with the paths at their usual
  timing, where the middle tap of 2.1 lost 0.57%, and 7.87% against 6.82% at
  -3 dB; it did better at 0 dB (6.45% against 6.96%) and with the paths one
  symbol later (2.11% against 4.64%). The model check holds single paths,
  two-path bursts and rotations, not these error rates.
- The gate-level reset sweeps time one corner (typical) on an unplaced
  netlist without wires, give every flip-flop the same setup and hold window
  (0.15 ns before and 0.02 ns after the edge), leave the synchronizers' first
  stages out of that window and do not model metastability. Recovery and
  removal are not checked there.
- The `smp_ready` bound after `rst_eq_n` (15 `clk_ring` plus 13 `clk_eq`
  cycles) and the arrival bounds of an update around a ring reset in the
  interface were derived by adding one `clk_ring` cycle to those of 2.1, not
  measured.
- Release 2.2 is not signed off: its balance stage and timing ECO routed
  443 nets again after routing (run c20), against 400.
- The timing ECO's first round leaves a driver between 10% and 20% under its
  limit as it is, and the rounds on the routed result resize only those
  within 5%. The worst slew of c21 is 86% of its limit, at an input of the
  LLR memory (0.512 of 0.595 ns), and the worst capacitance 80%.
- Utilization as the plan defines it is 53.49%, 0.01 point inside the
  floorplan check's tolerance of half a point over its 53% target.
- The spare islands are placed for a reach of 145 um against the target of
  150 um (worst register 144.6 um on the routed database of c21).
- Mutant 14 survives the sign-off run, and 90 and 92 in the control draw
  (run c21). 14 and 90 fail tests of their own in `make ci` (run v3). 92
  removes the reset of `u_corr.element`, which every start loads with 0
  before it is read, so no test can see it.
- The solver's tap saturation to -32768 is never reached. Density and fill
  are unchecked, as in 1.2.
- `tests/gate/cell_timing.py` repeats the delayed-input rewrite of
  `tests/xcheck/cell_models.py`, and the gate-level bench repeats its sweep
  loop in seven tasks.

Open and weak points of 2.1:
- Power on the workload misses 23.0 mW at 23.85 mW (run c17). The spare cells
  of 2.0 and their leaf buffers draw 0.92 mW, and the repairs add 0.38 mW,
  mostly in the clock tree of the solver datapath's larger subtree (run c17's
  record).
- The `clk_eq` register spread misses 0.50 ns at 0.579 ns (run c17). Six
  leaves of the LLR unit come late and the solver datapath's leaves early on
  sign-off's extraction, because the clock-tree stage balances on an estimate
  that reads the solver 0.33 ns late. Upsizing the late leaf buffers in the
  ECO made the two farthest later (run d6), so no repair is in the flow.
- A ring reset that falls within the setup window of the `clk_ring` edge at
  which an update acts can leave `update_frame` partly loaded while the
  update is still taken, and the copy then mixes frames (interface, *Resets*,
  gives the rule that avoids it). This follows from the RTL's structure and
  is not shown by any simulation.
- The ring unit bench's reset cases were checked against the ports only, and
  its bench-wide monitor of captured configurations still accepts the
  defaults; its status read after a ring reset holds the status steady rather
  than checking the age bound with a changing status.
- Mutants 13, 30 and 31 survive the sign-off run as in 2.0, and 90 in the
  control draw. Each fails a test of its own in `make ci`, the whitening or
  solver unit bench or the contention case at 12 lanes (run v3).
- The solver's tap saturation to -32768 is never reached, because the
  largest coefficient sets the scale, and a tap shift g of 8 needs a
  saturated `u`.

Open and weak points of 2.0:
- Power on the workload misses 23.0 mW (23.47 mW in run c15, 24.00 mW in run
  c13). The spare flops
  add 0.69 mW in their own clock pins, and their leaves and stubs more; three
  clock hookups were tried, and even without any tree the flops alone take
  the 1.3 layout's 22.25 mW (clock-tree stage estimate) to 22.94 mW. The
  plan's budget of 4.5 uW per flop with its tree does not hold.
- The rows of the 1.3 ECO configuration were removed from
  `runs/signoff.csv` by hand, since the tool rewrites only the rows of the
  configuration that it runs.
- The west grid is laid at a pitch of at most 200 um and then thinned: three
  grid islands that no register needs were dropped, five were added for
  reach, and island g42 stands inside the trellis array's slice band, whose
  middle lies over 150 um from any point outside it.
- The ring island holds the block's only two `and3` spares, and the 1.3
  change alone would use both.
- The clock-sink traversal of `flow/spares.tcl` repeats that of
  `flow/scan.tcl`, and the spare check has a third copy.
- A ring host written to the 1.2 interface can clear `late` and `cut` if it
  keeps `ring_shift` high through an update, because the status clear of 1.3
  changed the ring protocol (see *Release 1.3*). The unchanged 1.2 bench does
  so in its run `both_resets +seed=2`, which fails on RTL with the status
  clear.
- `late` cannot be set from the ports, so its clear is checked only in the
  unit benches.

Open and weak points of 1.3, none of them a sign-off failure:
- The ECO configuration's rows in `runs/signoff.csv` were written by run e4
  in a development build, and run c11 matched them without `--record`.
- The 1.2 bench, unchanged, fails its run `both_resets +seed=2` on the 1.3
  RTL and netlists (run e3), because 1.3 changed the ring protocol (see
  *Release 1.3*). The patched bench keeps that stimulus and predicts the
  clears.
- `late` cannot be set from the ports, because processing ends thousands of
  cycles before the beats are due, so the top-level bench shows only that a
  clear of `late` leaves `cut` alone. Clearing `late`, and an event in the
  same cycle as its clear for both bits, are checked in the intake and LLR
  output unit benches, and the drop of a pending clear by a ring reset and a
  clear at a copy's start only in the ring unit bench.
- The ECO took the reset of the two pulse registers from a reset net with
  room under the fanout of 8, which lengthened the scan-mode recovery path
  from `rst_eq_n` to `u_ring.applied[39]` by 78 ps (shift setup +4.150 to
  +4.072 ns).
- `strip_wires` of the ECO script repeats that of `flow/eco.tcl`, which is
  locked.

Open and weak points of 1.2, none of them a sign-off failure:
- The DRC deck that sign-off runs does not check density, and the layout has
  no metal fill. The chip's fill and density check are left to integration.
- Three or four mutants survive the sign-off mutant run, which runs only the
  top-level bench at six lanes: 30, 31 and 90 always, and 14 when the tool
  does not set it aside (it survived in run c9 and was set aside in c6 and
  c7). There they change no output, or move `smp_ready` by a few cycles
  within the bounds that the interface states (90). Each fails a test of its
  own in `make ci`: the whitening or solver unit bench, or the contention case
  at 12 lanes, which fills the LLR write queue to its eight words (run v3).
  When the tool sets 14 aside it draws mutant 32 (a stuck configuration bit),
  which the test data of run v4 catches.
- The `rtl` check rests 264 of its 19,083 compare points (correlation-lane
  products) on random simulation rather than a proof, as its note says (212
  in run c6).
- The clock-tree stage's placement estimate reads the routed tree 0.29 ns
  slow on average (deviation 0.076 ns), because the estimate's clock wire is
  fitted over all clock nets. The tree stage therefore routes the tree
  globally to balance its leaves, and the routing stage repairs hold on its
  global routes; a fit for the long clock nets alone moved every unit alike
  and was not taken (run t2).
- The ECO still runs and changes 53 cells. Its count of 340 rerouted nets,
  which the clock check reads, is printed before its two antenna rounds, and
  those added 10 diodes more (101 in the ECO database against 60 before it),
  so it routed at most 350 nets again.
- The tree above the subtrees and the ungated groups switch on every edge,
  the groups with chains of two to four buffers each. The 1,346 ungated
  `clk_eq` registers draw about 6 mW, and the SRAM read-data capture registers
  among them could take a clock gate; the RTL stays frozen because the target
  is met without it (run t1).
- The flow's power estimate before routing reads the sign-off command's
  activity file from a power check that cannot finish there (it finds no
  routed net to extract), so `make power-report` depends on that file's
  place and format.
- The timing models carry no power.
- `set_load` is wrapped the same way in three of the views and check scripts.
