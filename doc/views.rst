Serifos-SAIC hand-off views
===========================

``serifos_saic`` is one flat hard macro on IHP SG13G2, 2,148.00 by 1,073.52 um,
with two asynchronous clocks, ``clk_eq`` at 117 MHz and ``clk_ring`` at
26 MHz. Its hand-off views are everything that chip integration needs to
place, route and time the macro without this repository. ``make views``
writes them to ``build/flow/views`` from the routed database after the timing
ECO (``build/flow/eco/serifos_saic.odb``), which is the database that sign-off
judges, and the manifest names the release. Release 2.4 carries the
repaired RTL of release 2.2, with the channel estimate constrained on the
channel tap with the highest score in each pass, the ring domain and the
``clk_ring`` side of the clock-domain crossings reset at a ``clk_ring`` edge,
and the memories' read capture registers behind clock gates. The block was
placed again for release 2.2, with its islands of spare cells and a clock
balance stage after routing, and release 2.4 keeps that placement and clock
tree. It is routed again with a protection diode beside every SRAM input and
beside every gate that an SRAM output drives, so that the layout meets the
kit's antenna rule with the SRAMs' own wires counted (see *Antennas*).
Release 2.3 has the layout of 2.2 and breaks that rule inside two SRAMs. The
balance stage and the timing ECO of 2.4 route 279 nets again together, within
the limit of 400. The outline, the 88 pins and their order are those of
release 2.0. The figures in this guide are those of development run d17,
which built the layout with the flow of the commit that holds this guide and
read SIGNOFF PASS from the sign-off command, and the project's own checks of
the layout and its netlist passed. The release's own run is a clean-checkout ``make
signoff`` of that commit, whose views carry this guide; where their manifest
gives the database checksum of the table below, they come from the same
database as d17's. The ports themselves are described in the *Serifos-SAIC interface*.

Files
-----

====================================  =====================================================
File                                  Contents
====================================  =====================================================
``serifos_saic.gds``                  layout, with the kit's cells and SRAMs merged
``serifos_saic.lef``                  abstract: outline, pins, obstructions
``serifos_saic.v``                    netlist, without fill cells and supply ports
``serifos_saic.slow.lib``             functional timing model at slow_1p08V_125C
``serifos_saic.fast.lib``             functional timing model at fast_1p32V_m40C (SRAMs at m55C)
``serifos_saic.shift.slow.lib``       scan shift timing model at slow_1p08V_125C
``serifos_saic.shift.fast.lib``       scan shift timing model at fast_1p32V_m40C (SRAMs at m55C)
``serifos_saic.slow.spef``            parasitics that sign-off timed at the slow corner
``serifos_saic.fast.spef``            parasitics that sign-off timed at the fast corner
``serifos_saic.func.slow.sdc``        functional constraints with the slow corner's values
``serifos_saic.func.fast.sdc``        functional constraints with the fast corner's values
``serifos_saic.shift.slow.sdc``       scan shift constraints with the slow corner's values
``serifos_saic.shift.fast.sdc``       scan shift constraints with the fast corner's values
``slices.tcl``, ``slice_place.tcl``   slice placement script of the floorplan
``spares.txt``                        spare cells, one a line, with island, kind and place
``islands.txt``                       spare islands, one a line, with type and place
``README.rst``                        this guide
``MANIFEST``                          size, sha256, run and commit of every file
====================================  =====================================================

The ``MANIFEST`` is written by ``scripts/views_manifest.sh`` at ``make
views``. Its header names the run (the make variable ``VIEWS_RUN``, ``unrecorded`` by
default), the commit of the repository that built the views, whether that
working tree was modified, and the sha256 of the database after the timing
ECO. The checksum identifies the database that the sign-off run of the same
``make signoff`` judged, so you can tell which sign-off result the views
belong to. The manifest of the release's views reads:

================  ====================================================================
Field             Release 2.4
================  ====================================================================
release           2.4
run               c23, the clean-checkout run of the release
commit            the commit that holds this guide, clean working tree
database          ``build/flow/eco/serifos_saic.odb``
database sha256   ``b901707c2333e4a7bf71f387e1201259ffed10db5dd34a273606b785bd5f17a5``
                  (run d17)
files listed      18, a copy of this guide and the two spare files among them
================  ====================================================================

The ``README.rst`` among the views is this guide as the commit that built
them holds it.

Spare cells
-----------

The layout carries 44 islands of spare cells for metal-only changes, and two
files of the hand-off describe them. ``spares.txt`` has one line per spare
cell with its name, island, kind, master, the x and y of its lower left
corner in um and its orientation. ``islands.txt`` has one line per island
with its name, its type (``grid``, ``ring`` or ``port``) and the point in um
around which its cells are placed. Both are copies of the record that the
spares stage wrote. In run d17 they list 1,091 cells in 44 islands, and the
spare check found every recorded cell in the database after the timing ECO,
none of them moved. The islands were placed again for release 2.2, for a
reach of 145 um, and release 2.4 keeps them, so their places differ from
those of 2.1. The
*Serifos-SAIC integration* guide describes the islands and how a change uses
them in its section *Spare cells*.

Placing and routing the macro
-----------------------------

The abstract obstructs Metal1 to TopMetal1 over the whole outline, so only
TopMetal2 can cross the macro. The signal pins sit on the edges, on Metal2 on
the north and south edges and on Metal3 on the east and west edges. VDD and
VSS are TopMetal1 stripes, 2.2 um wide at 75.6 um pitch per net, and the chip's
TopMetal2 straps connect to them where they cross. The block was analysed
for IR drop with straps every 150 um per net, as the specification's
*Floorplan and clocking* describes.

The netlist leaves out the fill cells (``sg13g2_fill_1`` to ``_8``), which
have no signal pin, and has no supply ports. It keeps the antenna diodes,
because the SPEF names their pins.

Antennas
--------

The layout has a protection diode (``sg13g2_antennanp``) beside every SRAM
input and beside every gate that an SRAM output drives, because the wire
inside an SRAM from its pin to its gates takes up to 35% of the cumulative
Metal ratio limit of 200 (by the SRAMs' LEF) and no router's check sees it.
An input tied off keeps its own tie cell beside it, whose output diffusion
protects the pin as a diode does. The routing stage places the diodes before
detailed routing, and the stages after routing add one wherever their changes
leave such a pin without one. In run d17 the 2,114 pins had their nearest
diode or tie cell within 50 um of the point beside the pin (just outside the
SRAM's 30 um halo) or of the gate, 1,298 of them within 20 um. The netlist
holds 930 diodes, these and those of the router's antenna repair.

``make check-antennas`` measures the streamed layout with the wires and gates
inside the SRAMs, and counts a diode or a driver only from the layers that
join it to the gate. In run d17 it found no gate over the limits of 200 for
the cumulative Metal ratio and 20 for the cumulative via ratio.

The abstract gives no antenna values for the block's own pins, so a chip-level
``check_antennas`` does not see the gates behind them. Put a diode beside each
input pin of the block in your chip, or measure the chip's layout with the
block's GDS in it.

Clock insertion delay
---------------------

The block's own constraints count every port budget from the mean clock
arrival at the registers, the insertion delay of the clock tree. Sign-off
takes the register nearest that mean as a reference pin. The standalone
constraints replace the reference pin by its arrival, so their port delays
count from the clock's edge at its port, and they need no file of the
sign-off tool. The arrivals of run d17, in ns, with the SDC's ``sg13g2_buf_4``
driving each clock port, and the clock port's pin capacitance in the timing
model of the same corner (release 1.1: 0.0999 and 0.1411 pF at the slow
corner, the wire to the tree's root included; each port now drives one
buffer at its pin):

==========  ===============  ========  ======  ======  ======================================================  =======
Clock       Corner           Mean      Early   Late    Reference register                                      Pin pF
==========  ===============  ========  ======  ======  ======================================================  =======
clk_eq      slow_1p08V_125C  2.043     1.941   2.145   ``u_corr.g_symbol[113].g_data.decision$_DFFE_PP_``      0.0104
clk_ring    slow_1p08V_125C  0.828     0.787   0.870   ``u_ring.ring_config[33]$_DFFE_PN0P_``                  0.0095
clk_eq      fast_1p32V_m40C  0.873     0.829   0.917   ``u_whiten.products[3][13]$_DFF_P_``                    0.0111
clk_ring    fast_1p32V_m40C  0.352     0.335   0.370   ``u_ring.update_frame[28]$_DFFE_PP_``                   0.0104
==========  ===============  ========  ======  ======  ======================================================  =======

An input delay is its budget plus the reference register's arrival, and an
output delay is its budget less that arrival, the early arrival for ``-min``
and the late one for ``-max``. The functional input budget of 3.8 ns on the
sample stream thus becomes ``-max 5.945297`` at the slow corner. Every
standalone file states this table in its header, together with the pin
capacitance of each clock port at both corners as the timing model of the
same mode gives it. Take the load of your clock drivers from there.

The insertion delay differs between the corners by 1.2 ns on ``clk_eq``, so
each corner has its own file. You must read the file of the corner that you
time. The slow file at the fast corner would leave the input hold checks
1.2 ns optimistic.

Release 2.4 meets the target of 0.50 ns for the spread of the ``clk_eq``
register arrivals. At the slow corner they spread over 0.438 ns (1.861 to
2.299 ns) in run d17. Sign-off timed every path of the block with these
arrivals, and the registers next to the pins lie within 0.143 ns of the
mean. The *Serifos-SAIC integration* guide gives the arrivals at every corner
in *Clocks*.

Apart from the port delays, the standalone files hold the text of
``constraints/func.sdc`` and ``constraints/shift.sdc`` with its comments: the
clocks and their uncertainty, propagated clocks, the case analysis on
``scan_en`` and ``scan_mode``, the ``sg13g2_buf_4`` driver and the 20 fF load
on every port, the 5% early and late derates, and the exceptions at the clock
crossings and the reset pins. Sign-off times with on-chip variation and with
the recovery, removal and clock gating checks enabled, which are session
settings and not part of an SDC. ``make check-views-sdc`` times the database
after the timing ECO with each standalone file and with its source on
sign-off's SPEF, in both modes at both corners, and compares the worst slack
of the design and of every port. The worst slacks of run d17, in ns:

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, source   Setup, alone    Hold, source    Hold, alone
=====  ======  ==============  ==============  ==============  ==============
func   slow    0.260823        0.260823        0.172516        0.172516
shift  slow    4.549217        4.549217        0.172527        0.172527
func   fast    3.874629        3.874629        0.061951        0.061951
shift  fast    7.005507        7.005507        0.061967        0.061967
=====  ======  ==============  ==============  ==============  ==============

The 164 slacks of each pair, the design's and every port's, agree within
7 fs. All eight worst slacks are those that sign-off recorded in run d17.

Timing models
-------------

Each Liberty file models one mode at one corner. ``serifos_saic.slow.lib``
and ``serifos_saic.fast.lib`` model the functional mode and keep the names
of release 1.1, so your scripts load them as before. The models of the scan
shift mode are described below. Each model was written by OpenSTA's
``write_timing_model`` on the database after the timing ECO, with the
corner's SPEF loaded, the mode's constraints read, the clocks propagated
through the built tree and an ideal transition at every input. ``make
views`` writes each model in an OpenROAD session of its own on one thread,
because with both corners loaded the fast model would take the slow
clock-to-output. A model contains:

* the capacitance of every signal pin, wire included, at the corner's RC;
* a setup and a hold check of every clocked input against its clock pin;
* setup checks of the reset pins, described below, and no hold check of
  them, because the constraints give the reset pins no hold relation;
* a clock-to-output arc of every output, with delay and transition tables
  over a load of 1 to 300 fF;
* the outline as its area, 2,305,920.96 um2, and VDD and VSS as ``pg_pin``
  with their voltages.

The checks count from the clock pin, so the clock tree is inside them. The
setup times at ``smp_i`` and ``smp_q`` are negative and their hold times are
positive (-0.77 to -1.02 ns and +0.88 to +1.14 ns at the slow corner),
because data at the pin reaches the registers before the clock does.

``rst_eq_n`` has a recovery check against each clock, written as a setup
check of its rising edge, because it also resets the ``clk_ring`` side of the
crossings. ``rst_ring_n`` has a setup check against ``clk_ring`` on both
edges, because ``clk_ring`` samples it as data, and the check of its rising
edge also covers the recovery of the synchronizer that clears ``ring_so``.

The model leaves out:

* the effect of your input transition, since every check was measured from
  an ideal transition at the pin;
* the port budgets, which only the SDC carries;
* paths inside the macro, the crossings and the reset synchronizers, which
  sign-off covered;
* ``scan_en`` and ``scan_mode``, which both modes hold by case analysis, so
  they have no arcs and a capture cycle is not modelled;
* derates and clock uncertainty, which you apply at the chip level;
* power, slew and capacitance limits, and pulse width checks;
* the writer's min and max clock tree path arcs.

The clock tree path arcs are removed because OpenSTA shifts every check on
the macro by them once more. In a model of run e2 that kept them, the hold check at
``smp_valid`` read -1.38 ns instead of its arc's +1.49 ns, while the flat
block needs +1.31 ns. If your clock tree tool needs the macro's insertion delay
at its clock pins, take it from this table of the removed arcs (run d17, ideal
transition at the pin, the earliest ``clk_eq`` sinks are the SRAMs):

==========  ================  ================
Clock pin   Slow, min to max  Fast, min to max
==========  ================  ================
clk_eq      1.241 to 2.220    0.524 to 1.031
clk_ring    0.681 to 0.777    0.296 to 0.332
==========  ================  ================

The maxima are shorter than the latest register arrivals in the
*Serifos-SAIC integration* guide's *Clocks* by the delay of the
``sg13g2_buf_4`` that the SDC puts in front of each clock port (0.077 to
0.079 ns at the slow corner, 0.028 ns at the fast corner).

Shift-mode models
~~~~~~~~~~~~~~~~~

``serifos_saic.shift.slow.lib`` and ``serifos_saic.shift.fast.lib`` let you
time the scan shift at chip level. They are written from
``constraints/shift.sdc``, with ``scan_en`` and ``scan_mode`` held high, so
every clock gate is open and the reset pins bypass their synchronizers. Their
libraries are named ``serifos_saic_shift_slow`` and
``serifos_saic_shift_fast``, and the cell is ``serifos_saic`` as in the
functional models. Load one model at a time, of one mode and one corner,
because all four hold the same cell.

===================  ==================================  ==================================
Model                Slow corner                         Fast corner
===================  ==================================  ==================================
Functional           ``serifos_saic.slow.lib``           ``serifos_saic.fast.lib``
Scan shift           ``serifos_saic.shift.slow.lib``     ``serifos_saic.shift.fast.lib``
===================  ==================================  ==================================

The shift models have the same pins, area, supplies and kinds of arcs as the
functional ones, and their clock tree path arcs are removed in the same way.
Two things set them apart:

* the checks of ``rst_eq_n`` and the check of the rising edge of
  ``rst_ring_n`` are much larger than in the functional models, because in
  scan mode the reset pins bypass their synchronizers and reach the
  registers' reset pins through the reset buffers;
* the clock-to-output arcs differ by less than a picosecond, because the
  kit's scan flop has a clock-to-output arc for each value of its scan
  enable.

The kit's scan flop checks its data input and its scan input whatever
``scan_en`` is, so both modes give setup and hold arcs at the scan inputs and
at the functional inputs alike. At chip level, time the shift with the shift
models, the periods and port budgets of ``serifos_saic.shift.slow.sdc`` or
``serifos_saic.shift.fast.sdc``, and the case analysis on ``scan_en`` and
``scan_mode`` at your own ports.

Parasitics
----------

Sign-off extracts the layout once with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``, model index 0) and via resistances equal to those
of the kit's technology LEF, and times each corner on that extraction with its
capacitance scaled by the SPEF header, ``*C_UNIT 1.12 PF`` at the slow corner
and ``*C_UNIT 0.88 PF`` at the fast corner. The views are made the same way
by ``flow/views_layout.tcl``. The two SPEF files of run d17 differ from
sign-off's slow and fast SPEF of the same run only in the ``*DATE`` line, so they
hold exactly the RC that sign-off timed. Read the SPEF with the
netlist, and note that a tool that ignores ``*C_UNIT`` would time both
corners at nominal capacitance.

Loading the views
-----------------

``make check-views`` loads the views as an integrator does, in OpenROAD, one
model a session, the functional and the shift models at both corners. It
reads the kit's technology LEF, ``serifos_saic.lef`` and one Liberty file
under the small top level ``scripts/views_top.v``, which instantiates the
macro, constrains the top with the clock periods and the port load of the
standalone file of the same mode and corner, and reports every pin with its
layer, edge, capacitance, clock and arcs (in ``build/views_check``). It fails
when a model is missing or empty, when the library name is not the one of its
mode and corner, when the pins of the LEF, the Liberty and the netlist differ
in name or direction, when the supplies differ, when the top level leaves a
pin open or when the model's area is not the outline. It also fails when a
port that the constraints hold by case analysis has an arc, and, for a shift
model, when a scan input lacks its setup and hold or a scan output its clock
to output. Its summary of the functional models for run d17, with ideal clocks
at the top and 20 fF on every output:

=========================  ==========================  ==========================
Figure (ns)                slow                        fast
=========================  ==========================  ==========================
longest clock to output    3.522 at ``llr_data[8]``    1.467 at ``llr_data[6]``
shortest clock to output   1.617 at ``scan_out[7]``    0.646 at ``scan_out[7]``
largest setup              0.863 at ``ring_si``        0.240 at ``ring_si``
largest hold               1.351 at ``smp_valid``      0.586 at ``smp_valid``
=========================  ==========================  ==========================

Both corners have 86 signal pins in all three views and VDD and VSS as
supplies. The same summary of the shift models is printed for each corner.

Slice placement script
----------------------

``slice_place.tcl`` places and fixes the bit-ordered register slices in the
rows that the floorplan gives them, and is needed only if the block is placed
again. It sources ``slices.tcl`` from its own folder, runs in OpenROAD on a
floorplanned database of ``serifos_saic``, and reads the macro halo (30 um)
from ``MACRO_HALO`` in the environment.
