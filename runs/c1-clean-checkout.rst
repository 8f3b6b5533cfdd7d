Run c1: make signoff from a clean checkout, flow of run r3
=========================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ff88158,
with ``build/`` linked to an empty folder, an empty home folder and a bare
``PATH``, at 8 threads. It rebuilt every stage from the RTL through the ECO
and the views, ran ``signoff run`` with every check in both modes at the
slow, typical and fast corners, and then the project's own scripts. It took
2 h 27 min (06:18:55 to 08:45:45):

==========================================  ========
Stage                                       Wall
==========================================  ========
synthesis                                   0:58
floorplan, macros and pins, grid            0:19
placement                                   3:17
scan                                        0:28
clock tree and repair                       2:17
global route, repair, detailed route        41:53
final database and GDS                      1:56
sign-off's parasitics for the ECO           2:12
ECO and its GDS                             27:00
views                                       1:01
``signoff run``                             63:08
own scripts                                 2:20
==========================================  ========

The flow stages ran while other runs shared the machine, so their times are
longer than an idle machine gives. The verdict::

   SIGNOFF PASS serifos_saic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the own scripts:

================================================  =========================================
Script                                            Result
================================================  =========================================
``scripts/scan_shift.sh`` on the ECO netlist      PASS, 1180 bits through 8 chains
``scripts/xcheck.sh`` on the ECO netlist          XCHECK PASS, no unknown control output in
                                                  397 cycles after reset
``scripts/run_lanes.sh``                          PASS (lanes 6 and 12)
``model/check_model.py``                          check_model: pass
``make check-floorplan``                          FLOORPLAN CHECK PASSED
``make check-slices`` on the ECO database         1,328 slice registers, 0 outside their band
================================================  =========================================

Every figure equals run s1's: the ``runs/signoff.csv`` that the run wrote
with ``--record`` is byte for byte the one of s1, including setup +0.027 ns
and hold +0.046 ns, 874,570 um2 of cells and 29.88 mW. The flow therefore
rebuilds the signed-off layout exactly from committed files at 8 threads.

This run checks the flow of run r3. Run r4 changed the wire RC and the clock
stage after it, so the closure of the current flow rests on the later
clean-checkout run, and c1 stands as the proof that a clean checkout
reproduces a layout.
