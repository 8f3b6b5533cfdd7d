Run c11: release 1.3 signed off from a clean checkout of 356d4f6
================================================================

``make signoff VIEWS_RUN=c11`` (without ``--record``) in a fresh clone of
commit 356d4f6, with an empty ``build/`` and home folder, at 8 threads for
the flow and the ECO and 7 for each sign-off run, from 16:58:41 to 18:32:21
(94 minutes). It rebuilt the 1.2 database from the locked RTL and scripts,
patched a copy of the sources, synthesized it, ran the status clear ECO on
the 1.2 database, wrote the views from the 1.3 database, ran both sign-off
configurations side by side and then the own scripts.

The verdicts::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS serifos_saic_eco: 31 passed; not applicable: rebuilt, levels, faults

Both ``record`` checks passed (16 of 16 items each), the base one against the
``serifos_saic`` rows of ``runs/signoff.csv`` from run c9 and the ECO one
against the ``serifos_saic_eco`` rows from run e4. The own scripts ended with
``sign-off scripts: 0 failed``:

====================================================  =============================================
Script                                                Result
====================================================  =============================================
scan shift, 1.2 netlist                               ``scan_shift: PASS, 1180 bits through 8 chains``
scan shift, 1.3 netlist and chains                    ``scan_shift: PASS, 1174 bits through 8 chains``
four-state check, 1.3 netlist                         ``XCHECK PASS: no unknown control output in 397 cycles after reset``
slice check, 1.3 database                             1,328 slice registers, 0 outside their band
views load test                                       ``views_check: PASS``
standalone SDC on the ECO configuration's SPEF        ``views_sdc_check: PASS``, 164 slacks per mode and corner within 8 fs
clock check at the targets of 1.2, 1.3 database       ``clock check: 15 passed, 0 open, 0 failed``
lanes 6 and 12, model, floorplan                      ``run_lanes: PASS``, ``check_model: pass``, ``FLOORPLAN CHECK PASSED``
ECO probe                                             ``status clear probe: both bad inputs refused``
====================================================  =============================================

The ``drc`` check took 36:23 on the ECO database and 32:25 on the base one,
side by side.

Against the development build
-----------------------------

The 14 recorded figures of each configuration equal the rows of
``runs/signoff.csv``, those of run c9 for the base and of run e4 for the ECO,
to the six significant digits that the file keeps. The 1.3 database was built here
with the ECO script as committed, which run e3 had not used (see its record),
and its DEF, written from the database by ``write_def``, is byte for byte
that of run e3's database. The GDS differs only in its time stamps, so the
layout pictures of run e3 stand for this run (``make status-image`` drew the
same PNG bytes). The views equal those of ``make views VIEWS_RUN=e3`` except
for the run named in the SDC headers and the SPEF date, and both SPEF files
differ from the ECO configuration's sign-off SPEF only in their ``*DATE``
line.

Before and after
----------------

=============================================  ==============  ==============
Figure                                         c11, base       c11, 1.3
                                               (= c9, 1.2)
=============================================  ==============  ==============
setup slack, func, slow corner (ns)            +0.221          +0.221
setup slack, shift, slow corner (ns)           +4.150          +4.072
hold slack, fast / typical / slow (ns)         +0.051          +0.051
                                               / +0.089        / +0.089
                                               / +0.156        / +0.156
power on the workload (mW)                     22.29           22.30
clock network power (mW)                       6.69            6.70
``clk_eq`` mean insertion, slow (ns)           1.821           1.821
``clk_eq`` register spread, slow (ns)          0.370           0.369
``clk_ring`` mean insertion, slow (ns)         0.754           0.755
registers on ``clk_eq`` / ``clk_ring``         5,613 / 151     5,615 / 155
port skew, ``clk_eq`` (ns)                     0.110           0.110
clock slew, typical (ps)                       102             102
placed cells                                   51,779          51,800
registers                                      5,764           5,770
signal nets                                    51,624          51,645
standard-cell area (um2)                       834,236         834,782
wire length (um)                               2,502,597       2,504,738
flops in scan chains 2 and 7                   801, 151        803, 155
static IR drop, VDD (mV)                       0.83            0.83
LVS instances / nets                           121,357         121,350
                                               / 52,111        / 52,132
cells added / moved / removed                  n/a             21 / 0 / 0
nets routed again (``frozen``)                 n/a             114
DRC, routing violations                        0, 0            0, 0
=============================================  ==============  ==============

The worst shift-mode setup path is the recovery check from ``rst_eq_n`` to
``u_ring.applied[39]`` through the reset buffers that scan mode uses. The ECO
took the reset of the two pulse registers from ``net16150``, driven by
``place16151``, the nearest net of that tree with room, whose fanout rose from 6 to 8 and whose delay rose
from 0.413 to 0.483 ns, so the slack fell by 78 ps and stays 4 ns above zero::

   8   56.0215    0.3606    0.4825    3.6129 ^ place16151/X (sg13g2_buf_1)
                                       4.0722   slack (MET)

LVS counts 7 instances fewer in 1.3, because the 21 new cells took the place of 28 fill cells. The mutant
runs drew the same three survivors in both configurations (14 or 13, 30 and
31, where 13 of the ECO's draw is the missing reset of ``u_whiten.done`` that
the base draw numbers 14), and the ECO's control mutants were all caught,
against 19 of 20 in the base, which set one aside.

What was not checked
--------------------

- Density and metal fill, as in 1.2: the deck that sign-off runs does not
  check density.
- The 1.2 bench unchanged was not run on 1.3 here. It fails
  ``both_resets +seed=2`` (run e3), and the bench that sign-off ran is the
  patched one.
- Clearing ``late`` cannot be driven from the ports, so the top-level bench
  checks only that its clear leaves ``cut`` alone, and the unit benches of
  ``make ci`` cover the rest.
