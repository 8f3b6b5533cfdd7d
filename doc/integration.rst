Serifos-SAIC integration
========================

Serifos-SAIC is delivered as one flat hard macro, ``serifos_saic``, on IHP
SG13G2. ``make views`` writes what you need to integrate it: the GDS, an
abstract LEF, Liberty timing models at the slow and fast corners, the
netlist, SPEF and the constraints of both modes. The ports and their protocols
are described in the *Serifos-SAIC interface* document.

Release 2.4 has the RTL of release 2.2, which repairs the RTL of release 2.1,
and is laid out in the same outline. The solver constrains, in each pass, the
channel tap with the highest score, which carries the burst's energy, instead
of the middle one (the specification's *Solver*), so a burst whose channel
energy lies at lags 3 and 4 decodes. The LLRs differ from those of 2.1, so
reference outputs made for 2.1 must be generated again from the model, and
each burst takes 85 cycles more to process (``burst_cycles`` 10,739 on the
workload, against 10,654). The ring's reset
now acts at a ``clk_ring`` edge, so you may assert either reset at any
moment (see *Resets*). The memories' read capture registers are clocked only
at the edge after a read, and a clock balance stage after routing holds the
``clk_eq`` register spread. The synthesized cell area of 775,612 um2 fills
the outline to 53.5%.

The layout of release 2.4 keeps the placement and clock tree of release 2.2
and is routed again with a protection diode beside every SRAM input and beside
every gate that an SRAM output drives, so that it meets the kit's antenna rule
with the SRAMs' own wires counted (see *Antennas*). Release 2.3 has the
routing of release 2.2, and its layout breaks that rule at 14 gates inside two
SRAMs (worst cumulative Metal ratio 260.1 against 200, run a1). Release 2.2 is
not signed off, because its balance stage and timing ECO routed 443 nets
again. In
release 2.4 these two stages route 279 nets again, within the limit of 400 of
the specification's *Clock tree*.

The figures in this guide are those of development run d17, which built the
layout with the flow of release 2.4, where a table names no other run. Its
sign-off command read SIGNOFF PASS with all 30 applicable checks passed, and
every one of the project's own scripts passed (see *What was checked*). The
clean-checkout ``make signoff`` of the release, which signs it off, is named
in the repository's README. Release 2.4 misses no clock or power target. Run
d17 drew 21.32 mW on the workload against the target of 23.0 mW (see
*Power*), and at the slow corner the ``clk_eq`` registers spread over
0.438 ns with a mean of 2.043 ns, against the targets of 0.50 ns and 2.3 ns
(see *Clocks*).

Release 2.0 was the first to synthesize the status clear of release 1.3 with
the rest of the logic (see *Clearing the status*) and to carry islands of
spare cells for metal-only changes (see *Spare cells*). In release 1.3 the
status clear was added to the 1.2 layout as 21 cells, with six new scan flops
in chains 2 and 7. Releases 1.1 and 1.2 differ from 1.0 only in their clock
trees and, in 1.2, in the hold repair of the routing stage, so the power, the
clock insertion delay and the clock pins' load changed. The pins, outline,
keep-outs and supply stripes are unchanged since 1.0.

Outline and pins
----------------

The block is a rectangle of 2,148.00 by 1,073.52 um with its origin at the
lower left corner. Its core, which holds the standard cells, runs from
(10.08, 11.34) to (2,137.92, 1,062.18) um. The outline, the 88 pins and their
order are those of release 2.0. The LEF of run d17 is byte-identical to the
LEF that run a1 wrote from the database of release 2.3, and
``scripts/compare_lef_pins.py`` read 88 and 88 pins in an outline of 2148 by
1073.52 um in the two. Run c21 found the LEF of release 2.3 byte-identical to
that of run c17 (release 2.1). The LEF of run
c17 had been found equal in the same way to an abstract LEF of the 2.0 RTL,
written from that RTL's clock-tree database with the views' own
``write_abstract_lef`` command.

The signal pins are rectangles on the edge of the outline, and you connect
to each on its layer. The three tables below are printed by
``scripts/pin_table.py`` from the LEF of run d17's views::

   python3 scripts/pin_table.py build/flow/views/serifos_saic.lef

A position is the centre of a pin along its edge, measured as y on the west
and east edges and as x on the south and north edges, and a shape is the
pin's width along the edge by its depth into the outline. The bits of a bus are
not placed in order, so take the position of a single bit from the LEF, or add
``--bits`` to the command above for one row per pin.

=====  ==============  ======  ======  ===========  ================
Side   Port            Dir     Layer   Shape (um)   Position (um)
=====  ==============  ======  ======  ===========  ================
west   smp_q[11:0]     input   Metal3  0.20 x 0.72  472.80 to 598.08
west   smp_i[11:0]     input   Metal3  0.20 x 0.72  477.12 to 572.16
west   smp_slot[2:0]   input   Metal3  0.20 x 0.72  485.76 to 520.32
west   smp_first       input   Metal3  0.20 x 0.72  503.04
west   smp_valid       input   Metal3  0.20 x 0.72  533.28
west   smp_ready       output  Metal3  0.20 x 0.72  589.44
west   frame_strobe    input   Metal3  0.20 x 0.72  602.40
south  scan_out[7:0]   output  Metal2  0.20 x 0.72  724.08 to 753.48
south  clk_eq          input   Metal2  0.20 x 0.72  757.68
south  scan_in[7:0]    input   Metal2  0.20 x 0.72  761.88 to 791.28
south  rst_eq_n        input   Metal2  0.20 x 0.72  1068.48
south  scan_mode       input   Metal2  0.20 x 0.72  1072.68
south  scan_en         input   Metal2  0.20 x 0.72  1076.88
east   llr_data[23:0]  output  Metal3  0.20 x 0.72  261.12 to 382.08
east   llr_valid       output  Metal3  0.20 x 0.72  265.44
east   llr_slot[2:0]   output  Metal3  0.20 x 0.72  269.76 to 278.40
east   llr_first       output  Metal3  0.20 x 0.72  282.72
north  ring_shift      input   Metal2  0.20 x 0.72  1085.28
north  ring_si         input   Metal2  0.20 x 0.72  1089.48
north  ring_so         output  Metal2  0.20 x 0.72  1093.68
north  ring_update     input   Metal2  0.20 x 0.72  1097.88
north  rst_ring_n      input   Metal2  0.20 x 0.72  1102.08
north  clk_ring        input   Metal2  0.20 x 0.72  1106.28
=====  ==============  ======  ======  ===========  ================

======  =========  =======  ==========  ==========  ================  ====================
Supply  Layer      Stripes  Width (um)  Pitch (um)  x (um)            y, every stripe (um)
======  =========  =======  ==========  ==========  ================  ====================
VSS     TopMetal1  28       2.20        75.60       23.68 to 2064.88  11.12 to 1062.40
VDD     TopMetal1  28       2.20        75.60       61.48 to 2102.68  11.12 to 1062.40
======  =========  =======  ==========  ==========  ================  ====================

================  =============
Obstructed layer  Extent
================  =============
Metal1            whole outline
Metal2            whole outline
Metal3            whole outline
Metal4            whole outline
Metal5            whole outline
TopMetal1         whole outline
================  =============

Keep-outs and routing over the block
------------------------------------

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so you place
nothing inside it and route over it on TopMetal2 only. The block routes its
signals on Metal1 to Metal5 and its supplies up to TopMetal1 (the routing
check of run d17 found no net above either layer), and it has no shape on
TopMetal2. The TopMetal2 over the block also carries the straps that feed it
(see *Power*), so your signal routes there must leave room for them.

Inside the block, each SRAM is surrounded by a 30 um keep-out for standard
cells, made by removing the rows under it. The database holds no other
placement or routing blockage. The SRAMs' obstructions reach Metal4, and
the block's Metal5 stripes and signal wires cross them. The SRAMs stand as
follows in the layout of run d17.

===================  ==========  ====================  ====================  ===========
Memory               Macro       Lower left (um)       Upper right (um)      Orientation
===================  ==========  ====================  ====================  ===========
``u_sample_ram``     512x32      (10.44, 870.84)       (427.08, 1,062.18)    R0
``u_matrix_ram``     256x48      (456.90, 943.40)      (1,053.38, 1,062.18)  R0
``u_tap_ram``        256x16      (10.44, 11.34)        (247.24, 130.12)      MX
``u_llr_ram``        256x32      (277.14, 11.34)       (693.78, 130.12)      MX
``u_metric_ram0``    256x64      (1,353.60, 943.40)    (2,138.08, 1,062.18)  R0
``u_metric_ram2``    256x64      (1,353.60, 538.65)    (2,138.08, 657.43)    MX
``u_metric_ram3``    256x64      (1,353.60, 416.09)    (2,138.08, 534.87)    R0
``u_metric_ram1``    256x64      (1,353.60, 11.34)     (2,138.08, 130.12)    MX
===================  ==========  ====================  ====================  ===========

Power
-----

The block has one supply, VDD, and its ground, VSS, each on 28 vertical
TopMetal1 stripes (the supply table above). The stripes of the two nets
alternate 37.80 um apart. You feed them from horizontal TopMetal2 straps
through TopVia2 where a strap crosses a stripe of its net.

The static IR-drop analysis of sign-off assumed one strap of each net every
150 um, with the VSS straps halfway between the VDD straps and both sets
centred on the die. That puts the VDD straps at y = 49.26 + 150k um and the
VSS straps at y = 124.26 + 150k um, for k = 0 to 6. The supply was taken as
ideal at each of the 196 crossings of a net. ``flow/ir.tcl`` (``make ir``)
computes these points, and they stand as the ``[power]`` sources of the
sign-off configuration. If your straps lie elsewhere or farther apart, the
drop below no longer holds, and you must change the strap pitch and offset in
``flow/ir.tcl``, write the points again and repeat the analysis.

=====  ==========  ==========  ================================================================
Rail   Worst drop  Of 1.20 V   Where (um)
=====  ==========  ==========  ================================================================
VSS    0.78 mV     0.0646%     ``clkload24`` (715.79, 449.57)
VDD    1.30 mV     0.1084%     ``u_metric_ram3_g_256x64_u_macro_clock_tap`` (1,320.44, 483.39)
=====  ==========  ==========  ================================================================

The drop is static, at the typical corner with the workload power of the next
table, from run d17. Sign-off applied the limit of 3% of the supply (36 mV) to
this level alone, but the drop of your grid from the supply to the feed
points adds to the block's. To keep the sum within 3%, your grid may drop at
most 35.2 mV (2.94%) to the VSS feed points and 34.7 mV (2.89%) to the VDD
feed points at this load.

The power of run d17 was computed on the bench's sustained workload
(``test=workload``) in the functional mode at the typical corner (1.20 V,
25 C), with ``clk_eq`` at 117 MHz and ``clk_ring`` at 26 MHz.

=============================  ==========
Figure                         Value
=============================  ==========
total power                    21.32 mW
internal                       15.42 mW
switching                      5.88 mW
leakage                        0.013 mW
clock network                  6.28 mW
registers                      10.08 mW
combinational logic            3.02 mW
SRAMs                          1.94 mW
average supply current         17.8 mA
length of the workload         2.01 ms
energy of the workload         42.9 uJ
=============================  ==========

The figures are averages over the whole run, start-up and drain included. The
activity comes from a simulation without cell delays, so glitch power is left
out, and no other corner was computed.

Release 2.4 meets the target of 23.0 mW. Run d17 drew 21.32 mW, which is
1.68 mW under the target and 2.53 mW less than release 2.1 drew on the same
workload (run c17). Against release 2.1 the registers drew 1.49 mW less and
the clock network 1.11 mW less. Most of the saving is in the memories' 368
read capture registers, which are clocked only at the edge after a read.
They drew 1.78 mW in run c17 and 0.29 mW in run c21 (release 2.3, with the
RTL, placement and clock tree of 2.4). In run c21 the spare cells, whose 135
flops hang on ungated leaves of the clock tree (see *Spare cells*), drew
0.66 mW and their 39 leaf buffers 0.20 mW, where 0.65 mW was allowed for
both. The power of each release on the same workload was as follows.

=======  ======  ===========  =============
Release  Run     Total power  Clock network
=======  ======  ===========  =============
2.4      d17     21.32 mW     6.28 mW
2.3      c21     21.30 mW     6.27 mW
2.2      c20     21.31 mW     6.27 mW
2.1      c17     23.85 mW     7.39 mW
2.0      c15     23.47 mW     7.17 mW
1.3      c11     22.30 mW     6.70 mW
1.2      c9      22.29 mW     6.69 mW
1.1      c6      22.71 mW     7.11 mW
1.0      c4      29.89 mW     14.12 mW
=======  ======  ===========  =============

Clocks
------

``clk_eq`` runs at 117 MHz (8.547 ns) and ``clk_ring`` at 26 MHz (38.461 ns)
in functional use, and both run at 20 MHz in scan shift. The two clocks are
asynchronous, as the specification's *Configuration and clock-domain
crossings* describes. The block needs no phase or frequency relation between
them, so you need not balance one against the other, and your chip timing
should treat them as asynchronous clock groups. The Liberty views have no
arc between the ports of one clock and the other.

The insertion delay of each clock is the arrival of its edge at the block's
registers, in ns, from the sign-off timing of run d17.

============  =======================  ======  ========  ======  =========
Clock         Corner                   Mean    Earliest  Latest  Registers
============  =======================  ======  ========  ======  =========
``clk_eq``    slow, 1.08 V, 125 C      2.043   1.861     2.299   5,824
``clk_eq``    typical, 1.20 V, 25 C    1.293   1.168     1.492   5,824
``clk_eq``    fast, 1.32 V, -40 C      0.873   0.786     1.059   5,824
``clk_ring``  slow, 1.08 V, 125 C      0.828   0.758     0.854   209
``clk_ring``  typical, 1.20 V, 25 C    0.524   0.480     0.538   209
``clk_ring``  fast, 1.32 V, -40 C      0.352   0.324     0.360   209
============  =======================  ======  ========  ======  =========

Each register's arrival is the one that sign-off lists for its clock pin in
the functional mode (``timing/func/CORNER/sta.tsv``, printed by
``scripts/run_figures.py``), and the mean equals sign-off's port-skew
reference in both modes. The registers counted include the 135 spare flops,
127 on ``clk_eq`` and 8 on ``clk_ring``. The time
counts from the clock edge at the input of the ``sg13g2_buf_4`` that the
constraints put at each input port, so it includes that driver. The SRAM
clock pins hang on an earlier branch and are not counted. The Liberty views
carry no clock tree path arcs (the *Serifos-SAIC hand-off views* explain
why), so use this table when you build your tree. Note also that the LEF
marks ``clk_eq`` and ``clk_ring`` as signal pins, while the Liberty views
mark them as clocks.

Release 2.4 meets the target of 0.50 ns for the spread of the ``clk_eq``
register arrivals at the slow corner. In run d17 they spread over 0.438 ns
(1.861 to 2.299 ns). Registers of the whitening unit (``u_whiten.taps``)
arrive first, and the spare flops of island g08 last. The clock
balance stage after routing delays the early ``clk_eq`` registers on
sign-off's extraction (the specification's *Clock tree*). Sign-off timed
every path of the block with these arrivals, and the registers next to the
pins lie close to the mean (see *Port budgets*).

Port budgets
~~~~~~~~~~~~

Every port budget of the constraints counts from the mean register arrival
of the port's clock, not from the clock pin. An input with a budget of 3.8 ns
must have settled at its pin 3.8 ns after the edge reaches the block's mean
register, and it may change from that instant on, because the minimum
budgets are 0. The ``clk_eq`` registers next to the pins lie within 0.174 ns
of the mean at every corner (sign-off's limit is 0.5 ns) and those of
``clk_ring`` within 0.015 ns (run d17), and that spread is covered by the
block's timing.

===================================  ============  ==========  ===========
Ports                                Clock         Input max   Output max
                                                   (ns)        (ns)
===================================  ============  ==========  ===========
``smp_*``, ``frame_strobe``          ``clk_eq``    3.8         3.8
``llr_*``                            ``clk_eq``                3.4
``ring_*``                           ``clk_ring``  17.0        17.0
``scan_in[6:0]``, ``scan_out[6:0]``  ``clk_eq``    1.709       1.709
``scan_in[7]``, ``scan_out[7]``      ``clk_ring``  7.692       7.692
every port, shift mode               per chain     10.0        10.0
===================================  ============  ==========  ===========

In the functional mode the scan ports get a fifth of their clock's period,
and in the shift mode each port gets a fifth of the 50 ns period against the
clock of its chain (``clk_ring`` for the ring ports and ``scan_*[7]``,
``clk_eq`` for the others). The reset pins and ``scan_en`` and ``scan_mode`` have no budget (see
*Resets* and *Scan*).

Your interface registers get these budgets only if their clock arrives at
the block's mean register arrival, and an offset moves margin from one side
of a path to the other. A path here runs from the clock pin of your register,
clock-to-output included, to the block's pin, or from the block's pin to the
data pin of your register.

==========================  ================================  ================================
Your clock, against the     Your input paths                  Your output paths
block's mean arrival
==========================  ================================  ================================
later by t                  budget less t                     shortest path, less your hold
                                                              time, at least t
earlier by t                shortest path at least t          budget less t
==========================  ================================  ================================

Your clock must therefore reach your interface registers within a window
around the mean arrival of the table, at every corner. The window opens
before the mean by your shortest input path and closes after it by your
shortest output path less your hold time, and it narrows where one of your
paths uses most of its budget. The simplest way to stay in the window is to
balance ``clk_eq`` and ``clk_ring`` as sinks whose insertion delay is the
mean of the table.

The budgets were timed with a ``sg13g2_buf_4`` driving each input and
20 fF on each output, so a weaker driver or a longer wire at an input, or a
heavier load at an output, comes out of your budget. Each clock pin drives
one ``sg13g2_buf_8`` placed at the pin. ``clk_eq`` presents 10.4 fF in the
slow Liberty views and 11.1 fF in the fast ones, and ``clk_ring`` 9.5 fF and
10.4 fF (release 1.1: 99.9 and 141.1 fF at the slow corner, with the wire to
the tree's root). With the ``sg13g2_buf_4`` driver the worst clock slew at a
register was 100 ps at the typical corner (limit 150 ps, run d17). Your clock
driver must give the pin an edge as sharp as a ``sg13g2_buf_4``'s.

Resets
------

``rst_eq_n`` and ``rst_ring_n`` are active low and synchronized inside the
block, so you can drive them from any source without synchronizing them to
either clock. Hold each pin low for the length that the interface document's
section *Resets* gives, which also describes what each reset does and when it
acts. The two may be asserted in either order or together. ``rst_eq_n``
resets its domain as soon as it falls. ``rst_ring_n`` is sampled as data by
a two-stage ``clk_ring`` synchronizer, so the ring reset acts at the second
or third rising edge of ``clk_ring`` after the fall and needs ``clk_ring`` to
run. ``ring_so`` comes from a register of its own, which
``u_ring_output_reset_sync`` clears at the fall, so ``ring_so`` goes low at
once. The ``clk_ring`` side of the clock-domain crossings is reset by
``rst_eq_n`` through a ``clk_ring`` synchronizer of its own
(``u_crossing_reset_sync``). It samples the pin through a pulse-catching
flop, which holds a pulse shorter than a ``clk_ring`` cycle, so this reset
also acts at a ``clk_ring`` edge. Because the registers that feed a copy
change only at a ``clk_ring`` edge, a reset at any moment delivers only whole
configurations. ``rst_ring_n``
resets only the ring's pin registers, its chain, its configuration registers
and the clear requests that wait for a copy. A reset is released only while
the clock of its synchronizer runs. The ring side of the crossings leaves
reset on ``clk_ring``, so ``smp_ready`` rises after ``rst_eq_n`` only while
``clk_ring`` runs as well. Drive the pins from a register or another
glitch-free source, because a short low pulse can reset a domain.

The constraints time each reset pin as an asynchronous input, bounded to
8.5 ns from the pin to its synchronizers and with no hold relation, so your
reset net needs no timing relation to either clock. The Liberty views
therefore give neither pin a hold check. ``rst_eq_n`` has a recovery check
against each clock, written as a setup check of its rising edge, against
``clk_eq`` for ``u_eq_reset_sync`` and against ``clk_ring`` for the
pulse-catching flop of ``u_crossing_reset_sync``. ``rst_ring_n`` has a setup
check against ``clk_ring`` on both edges, because ``clk_ring`` samples it as
data, and the check of its rising edge also covers the recovery of
``u_ring_output_reset_sync``.

When ``rst_eq_n`` rises, the block fetches the configuration held in the
register ring and applies it at once. The fetch needs ``clk_ring`` to run,
but it does not wait for ``rst_ring_n``. If the first burst must use your
configuration, release ``rst_ring_n`` first, then write the ring and pulse
``ring_update`` before you release ``rst_eq_n``. A configuration written
later takes effect at the next ``frame_strobe``. If you keep ``rst_ring_n``
low instead, the fetch brings the configuration defaults and ``smp_ready``
rises all the same. The interface document's *Resets* gives the time until
``smp_ready`` rises.

A ring reset alone leaves updates and the status intact. An update sampled
before the ``clk_ring`` edge at which the ring reset acts is still copied and
arrives at its normal time, and a status read right after the reset returns
the status. This holds for an update that acted while the ``clk_eq`` domain
was out of reset. An update written while ``rst_eq_n`` is low reaches the
``clk_eq`` domain only with the fetch, so a ring reset before the fetch starts
leaves the defaults in its place. The interface document's *Resets* gives the
edges.

In scan mode the synchronizers are bypassed, and the reset pins reach the
registers directly. Hold both pins high while shifting and pulse them only
between shifts, so your test control must be able to drive them.

Scan
----

The block has full scan with mux-D flip-flops in eight chains, stitched in
the layout (the specification's *Scan and clock gating*). Chain k runs from
``scan_in[k]`` to ``scan_out[k]``, and a bit applied at ``scan_in[k]``
appears at ``scan_out[k]`` after as many rising edges of the chain's clock as
the chain has flops. The lengths below are those of release 2.4 (run d17).
The scan stage stitches every register by location, the 135 spare flops
included, with 127 spare flops in the ``clk_eq`` chains and 8 in chain 7.
Against release 2.1, which had 827 to 830 flops in chains 0 to 6 and 205 in
chain 7, chain 7 gained four flops of the ring's reset (the register of
``ring_so``, the two stages of ``u_ring_output_reset_sync`` and the
pulse-catching flop of ``u_crossing_reset_sync``). The ``clk_eq`` chains
gained 34 registers of the solver and of the memories' read enables, and
lost 9 spare flops.

=====  ============  =====
Chain  Clock         Flops
=====  ============  =====
0      ``clk_eq``    831
1      ``clk_eq``    831
2      ``clk_eq``    834
3      ``clk_eq``    833
4      ``clk_eq``    832
5      ``clk_eq``    831
6      ``clk_eq``    832
7      ``clk_ring``  209
=====  ============  =====

To shift, hold ``scan_mode`` high for the whole test and ``scan_en`` high
while shifting, and run both clocks at 20 MHz from their pins. Each chain stays
on one clock, so you can run ``clk_eq`` and ``clk_ring`` from one tester
clock, as ``scripts/scan_shift.sh`` does, or from two. The shift constraints
(``constraints/shift.sdc``) give the budgets of the table above with the
same uncertainty and derates as the functional mode.

``scripts/scan_shift.sh`` simulates a shift of random bits through each
chain of a netlist, with the chain lengths of the scan stage or of the
chains file that you give, and compares each bit that has crossed its chain.
On the netlist of run d17 it passed 1,151 bits through the eight chains in
898 shift cycles. ``make signoff`` runs it on the netlist after the timing
ECO, with the chain lengths of the scan stage::

   bash scripts/scan_shift.sh build/flow/eco/serifos_saic.v

Capture is not covered. ``scan_en`` and ``scan_mode`` are constants in both
modes of the constraints, so neither their switching nor a capture cycle
(``scan_en`` low with ``scan_mode`` high) has been timed. No test patterns
have been generated, so the fault coverage is unknown. The Liberty views
include timing models of the shift mode, as the *Serifos-SAIC hand-off
views* describe in *Shift-mode models*, so you time the shift mode at chip
level with those models and the budgets above.

SRAMs in DRC and LVS
--------------------

The GDS contains the layouts of the kit's SRAMs, and sign-off found them
identical to the kit's GDS files. This level's DRC (862 KLayout rules, no
violation) and LVS (120,876 instances, 54,767 nets and 88 ports compared, no
fault) treated the five SRAM macros as black boxes and checked only their
pins and edges, in run d17. Your chip's DRC must check inside the SRAMs, and
your LVS must take the kit's SRAM netlists (``libs.ref/sg13g2_sram/cdl`` in
the PDK).

Antennas
--------

Each SRAM input has a protection diode (``sg13g2_antennanp``) near it,
outside the SRAM's 30 um keep-out, and each gate that an SRAM output drives
has one near it too. An input tied off keeps its own tie cell beside
it instead, whose output diffusion protects the pin as a diode does. The wire
inside an SRAM from its pin to its gates takes up to 35% of the cumulative
Metal ratio limit of 200 (by the SRAMs' LEF), and the router's antenna check
does not count it, so these diodes are placed whatever the router computes.
In run d17 the nearest diode or tie cell of each of the 2,114 pins lay within
50 um of its point, and within 20 um for 1,298 of them. The layout holds 930
diodes, these and those that the router's antenna repair added.

``make check-antennas`` measures the GDS with the wires and gates inside the
SRAMs, and counts a diode or a driver's diffusion only from the layers that
join it to the gate (``scripts/antenna_check.py``). In run d17 it found no
gate over the cumulative Metal ratio of 200 or the cumulative via ratio of
20. In the layout of release 2.3 it found 14 gates over the Metal
limit inside ``u_metric_ram0`` and ``u_metric_ram2``, the worst at 260.1
(run a1).

The LEF gives no antenna values for the block's pins, so your router's
antenna check does not see the wires and gates behind them. Put a diode beside
each input pin of the block in your chip, or measure your chip's GDS, with the
block in it, in the same way.

Metal fill and density
----------------------

The block has no fill, and its GDS carries no shape on the kit's filler or
no-fill datatypes, so no part of the outline is closed to fill. Density was
not checked at this level. The block is wider than the 800 um windows of the
kit's local density rules, so windows that lie inside the outline must meet
the rules with your fill. Your fill must therefore cover the outline on each
layer that has a density rule (Activ, GatPoly, Metal1 to Metal5, TopMetal1
and TopMetal2).

Inside the outline your fill may place floating shapes on any of these
layers, at the kit's fill spacing from the block's shapes, over the SRAMs as
well unless your flow keeps fill out of them. Fill adds wire capacitance
that sign-off did not see, and the setup margin at the slow corner is 261 ps
(hold 62 ps at the fast corner, run d17), so you must extract the block with
its fill and time it again at both corners.

Clearing the status
-------------------

From release 1.3 the host can clear the sticky ``late`` and ``cut`` bits
without a reset of the ``clk_eq`` domain. Your ring driver must be able to
hold ``ring_update`` and ``ring_shift`` high at the same ``clk_ring`` edge,
and must otherwise keep ``ring_shift`` low whenever it pulses
``ring_update``, since that combination is now a clear update.

To clear the status:

1. Shift in the 48-bit frame, bit 0 first, with the configuration that you
   want in bits 39 to 0 and a 1 in bit 40 (``late``), bit 41 (``cut``) or both.
2. Hold ``ring_shift`` and ``ring_update`` high together for exactly one
   ``clk_ring`` edge. The configuration is applied as by a write.
3. Read the status no sooner than 16 ``clk_ring`` cycles plus 14 ``clk_eq``
   cycles after that edge (20 plus 22 if another update or a fetch was in
   flight). A bit that is still 1 was set again by a new event.

A ``clk_ring`` reset before the clear has landed can drop it, so repeat the
clear after such a reset. The interface document gives every case.

Spare cells
-----------

From release 2.0 the block holds islands of spare cells, so that a later
change of its logic can be made in the metal and via layers alone. In run
d17 there are 44 islands with 1,091 cells, 135 of them flops and 262 tie
cells, 17,420 um2 in all. No ``clk_eq`` register lies farther than 144.6 um
from an island with ``clk_eq`` spare flops, and no ``clk_ring`` register
farther than 99.7 um from a ``clk_ring`` spare flop. The specification's
*Spare cells* gives the rules by which the islands are placed and checked.
The islands were placed again on the layout of release 2.2, for a reach of
145 um, and release 2.4 keeps them, so a change mapped onto the spares of 2.1
must be mapped again.

There are three types of island:

* A grid island holds three spare flops on ``clk_eq``, 16 gates (two each of
  ``nand2``, ``nor2``, ``inv`` and ``buf4``, one each of ``and2``, ``or2``,
  ``xor2``, ``mux2``, ``a21oi``, ``o21ai``, ``a21o`` and ``nor2b``) and six
  tie cells. The grid islands cover the block's ``clk_eq`` logic.
* The ring island stands beside the ring's handshake and transfer registers.
  It holds four spare flops on ``clk_eq`` and four on ``clk_ring``, 28 gates
  (two each of ``nand2``, ``nor2``, ``inv``, ``and2``, ``or2``, ``xor2``,
  ``mux2``, ``a21oi``, ``o21ai``, ``a21o``, ``and3`` and ``buf4``, and four
  ``nor2b``) and ten tie cells.
* A ring port island holds two spare flops on ``clk_ring``, one each of
  ``nand2``, ``nor2``, ``inv``, ``mux2`` and ``buf4``, and three tie cells.
  Island ``p0`` stands beside the registers that the ring ports reach, and
  ``p1`` was added for 26 ``clk_ring`` registers that no other island
  reached.

The spare flops are scan flops with reset (``sg13g2_sdfrbpq_1``), and the
gates have drive strength 1, apart from ``sg13g2_buf_4``. The table gives each
island's place, the point around which its cells are placed, in um from the
lower left corner of the block (run d17).

======  =========  =======  =======    ======  =========  =======  =======
Island  Type       x (um)   y (um)     Island  Type       x (um)   y (um)
======  =========  =======  =======    ======  =========  =======  =======
g00     grid       1,405.0    273.1    g24     grid         854.5    449.2
g01     grid       1,567.9    273.1    g25     grid       1,013.4    457.9
g02     grid       1,730.8    273.1    g26     grid       1,208.3    341.3
g03     grid       1,893.6    273.1    g27     grid         103.9    624.3
g04     grid       2,056.5    273.1    g28     grid         291.5    624.3
g05     grid       1,405.0    800.4    g29     grid         479.2    624.3
g06     grid       1,567.9    800.4    g32     grid       1,013.4    633.0
g07     grid       1,730.8    800.4    g33     grid       1,254.5    705.7
g08     grid       1,893.6    800.4    g34     grid         103.9    799.5
g09     grid       2,056.5    800.4    g35     grid         291.5    799.5
g11     grid       1,042.1     98.9    g36     grid         466.7    807.8
g12     grid       1,229.8     98.9    g37     grid         649.4    742.1
g13     grid         103.9    274.1    g38     grid         837.1    742.1
g14     grid         291.5    274.1    g39     grid       1,057.1    799.5
g15     grid         479.2    274.1    g41     grid       1,229.8    974.6
g16     grid         666.8    274.1    g42     grid       1,276.1    557.5
g17     grid         854.5    274.1    g43     grid         828.2    894.0
g18     grid       1,042.1    274.1    g44     grid         636.2    890.2
g20     grid         103.9    449.2    g45     grid       1,094.1  1,020.2
g21     grid         291.5    449.2    ring    ring         841.8    102.3
g22     grid         479.2    449.2    p0      ring port    945.8     61.4
g23     grid         666.8    449.2    p1      ring port    715.4    213.6
======  =========  =======  =======    ======  =========  =======  =======

Names
~~~~~

A spare cell is named ``spare_<island>_<kind>_<index>``, for example
``spare_ring_and3_1`` or ``spare_g07_sdfeq_2``, where the kind is one of
``sdfeq``, ``sdfring``, ``nand2``, ``nor2``, ``inv``, ``and2``, ``or2``,
``xor2``, ``mux2``, ``a21oi``, ``o21ai``, ``a21o``, ``nor2b``, ``and3``,
``buf4``, ``tiehi`` and ``tielo``. The tie nets of an island are
``spare_<island>_lo_<k>`` and ``spare_<island>_hi_<k>``, and the Q net of a
spare flop is its cell name followed by ``_q``.

The views carry the spare list ``spares.txt`` and the island list
``islands.txt`` as files of the hand-off. The spare list has one line per
spare cell, with its name, island, kind, master, the x and y of its lower
left corner in um, and its orientation. The island list has one line per
island, with its name, its type (``grid``, ``ring`` or ``port``) and the
place of the table above.

Metal-only changes
~~~~~~~~~~~~~~~~~~

As delivered, a spare gate has its inputs tied low through a tie cell of its
island and its output open. A spare flop has ``D`` tied low
and ``RESET_B`` tied high, its scan enable on the scan enable tree, its scan
input and Q in the scan chain of its clock, and its clock pin on an ungated
leaf of its clock. A change uses spares by rewiring them:

* For a gate, take its inputs off the tie net onto the logic nets and
  connect its output.
* For a flop, take one on the clock of the logic that it joins
  (``sdfeq`` for ``clk_eq``, ``sdfring`` for ``clk_ring``). Rewire ``D``
  and ``RESET_B`` and tap ``Q``. Leave ``CLK``, ``SCE`` and ``SCD`` as they
  are. Q keeps driving the next flop's scan input, so the scan chain order
  stays as it is.
* Leave the tie cells that the change frees in place.

A change must not touch the clock tree. The spare flops already hang on
ungated leaves, so a change needs no clock buffer, clock gate or new leaf.
Spare gates and tie cells are ``dont_touch``, and all spare cells are locked
in place. The specification's *Spare cells* shows the status clear of
release 1.3 mapped onto these spares.

What was checked
----------------

Run d17 checked the routed database after the timing ECO and the GDS that it
built. Sign-off timed both modes at the slow, typical and fast corners
(setup, hold, electrical limits, the clock tree and port skew), and it
checked static IR drop and power, routing and antennas, DRC and LVS with the
SRAMs as black boxes, gate-level simulation of the final netlist and
equivalence. The project's own checks ran on the same database, its netlist
and its GDS, apart from the lane counts and the model check, which run on the
sources, and the floorplan check, which reads the placed database.

=====================================  ==================================================
Check                                  Result in run d17
=====================================  ==================================================
sign-off                               SIGNOFF PASS, 30 checks passed
electrical limits                      no pin over its slew, capacitance or fanout
                                       limit at any corner
setup, functional mode, slow corner    +0.261 ns
hold, fast corner                      +0.062 ns
power on the workload, typical corner  21.32 mW, within the target of 23.0 mW
static IR drop                         1.30 mV on VDD, 0.78 mV on VSS
DRC                                    862 rules, no violation
LVS                                    no fault, the SRAMs as black boxes
layout antenna check and its probe     no gate over its limits; the probe's bad
                                       layouts refused and its good one passed
scan shift                             1,151 bits through 8 chains
four-state reset check                 no unknown control output in 397 cycles
slice check                            0 of 1,328 slice registers outside their band
spare check and its probe              pass, and 4 damaged copies refused
views load and standalone SDC checks   pass
clock check                            20 of 20 passed, ``clk_eq`` spread 0.438 ns
lane counts, model, floorplan          pass
=====================================  ==================================================

Because the sign-off command read PASS and every one of the project's own
scripts passed, ``make signoff`` ended without an error. The worst pin of
the electrical check for capacitance is the read data output ``A_DOUT[31]``
of ``u_matrix_ram``, which drives 54.17 fF at the slow corner against its
limit of 64 fF, and the worst for slew the address input ``A_ADDR[2]`` of
``u_metric_ram2``, at 0.532 ns against 0.595 ns. Run c19, from commit
019ac83, failed the electrical check on ``A_DOUT[5]`` of ``u_llr_ram``,
which drove 76.38 fF, and from release 2.2 the timing ECO therefore buffers
a macro output whose load nears its limit beside its pin.

These were not checked at this level and are left to you:

- density, metal fill and timing with fill
- DRC and LVS inside the SRAMs
- the antennas of your wires into the block's pins, since the LEF has no
  antenna values
- IR drop with your straps, dynamic IR drop and electromigration
- power at the slow and fast corners, and glitch power
- scan capture, test patterns and fault coverage
- the hand-off LEF and Liberty views against flat timing: sign-off does not
  read them, and ``make check-views`` only loads them and compares their
  pins with the netlist's
