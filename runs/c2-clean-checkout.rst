Run c2: make signoff from a clean checkout of the current flow
==============================================================

``make signoff SIGNOFF_ARGS=--record VIEWS_RUN=c2`` in a fresh clone of
commit 737f4af (the r4 flow with the clock-gate, scan-end and ECO fixes),
with an empty ``build/`` and home folder, at 8 threads, 08:36 to 10:56
(2 h 20 min). An earlier attempt at 5177a1a was stopped by hand after its
clock stage, when the timing check on r4 showed the two misses that it
would repeat.

=====================================  ===============  ================
Stage                                  Setup WNS / TNS  Hold slow / fast
                                       (slow, ns)       (ns)
=====================================  ===============  ================
global route, after repair             -0.512 / -8.44   -0.159 / -0.092
final, flow's own extraction           +0.140 / 0       -0.151 / -0.120
ECO, before routing                    +0.140 / 0       +0.172 / +0.045
ECO end                                -0.650 / -1.48   +0.172 / +0.048
=====================================  ===============  ================

The verdict::

   SIGNOFF FAIL serifos_saic (not signed off): 27 passed; failed: slack, electrical
   slack       setup/func/slow_1p08V_125C -0.64968 ns, u_trellis.state_metric[160]$_DFF_P_/Q
               to u_trellis.u_llr.total_held[95]$_DFF_P_/D; 3 of 12029 endpoints miss
   electrical  capacitance/func/slow_1p08V_125C 2 pins over; worst fanout18558/X 365 fF
               (at most 300), fanout18559/X 338.4 fF

Clocks, DRC, LVS, routing, antenna, IR, power, gatesim, rtl and the function
checks passed, and so did every own script: scan shift (1,180 bits), the
four-state check, lanes 6 and 12 with the contention case, the model, the
floorplan and slice checks, the views load test and the standalone SDC
check. The routed database met setup before the ECO (+0.140 ns). The ECO's
hold repair then touched 207 cells, and rerouting their 1,104 nets put the
net of ``fanout18558`` (a ``sg13g2_buf_1``) at 365 fF, which cost 1.78 ns on
the path above.

A second ECO round on c2's database was tried by hand (the first round's
own extraction as input). It upsized the two buffers and read +0.121 ns
before routing, but its ``repair_design`` split the net again with a new
``sg13g2_buf_1`` sized on estimated parasitics, and after routing that
buffer's net came to 375 fF and setup to -1.372 ns. The two-round change
was taken back out. The likely fix, not yet tried, is to keep
``sg13g2_buf_1`` out of the ECO's repair, since every new buffer there
drives a net that must route around the metric memories.

The misses stand in ``signoff/pending`` with these figures. ``runs/signoff.csv``
keeps the figures of runs s1 and c1.
