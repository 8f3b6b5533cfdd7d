Run r3: corner capacitance, port buffers, and the ECO on sign-off's parasitics
===============================================================================

The RTL of run p5 (commit a884c8b) went through the whole flow again after
the changes that run r2 called for: the flow scales the platform's wire
capacitance by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off's extraction does, placement buffers every port (35 inputs and 31
outputs), the scan stage buffers each ``scan_in``, and repair after global
routing keeps 20% margins on slew and capacitance. The ECO stage (``make
eco``) then repaired the routed database on sign-off's own parasitics, which
``scripts/eco_parasitics.sh`` extracts with the sign-off command, and routed
the changes incrementally.

===================================  ===============  ===============
Stage                                Setup WNS / TNS  Hold slow / fast
                                     (slow, ns)       (ns)
===================================  ===============  ===============
placement                            -0.275           n/a
after clock tree and repair          -0.348 / -5.26   +0.113 / +0.050
global route, before repair          -1.244 / -64.60  -0.097 / -0.023
global route, after repair           -1.019 / -28.12  -0.097 / -0.079
final, flow's own extraction         -0.896 / -2.77   -0.089 / -0.124
ECO start, sign-off's parasitics     -0.896 / -2.77   -0.089 / -0.124
ECO, repair before routing           +0.050 / 0       +0.071 / +0.043
ECO end, flow's own extraction       +0.027 / 0       +0.068 / +0.050
===================================  ===============  ===============

With the capacitance scaled, the flow's extraction and sign-off's now read
the same worst slack (-0.896 ns before the ECO, where r2 differed by
0.57 ns). The miss before the ECO was again a register driving a long wire
through the smallest buffer, this time in the branch-metric unit::

   u_trellis.direct_held[69]$_SDFF_PP1_/Q   304 fF    1.635
   fanout16774/X (sg13g2_buf_1)             331 fF    1.870

Global routing had no overflow (29.8% of the resources: Metal2 56.4%,
Metal3 47.3%, Metal4 18.1%, Metal5 18.4%), and detailed routing ended with
no violation. The clock stage put 19 registers left on trunk nets behind
buffers of their own.

The ECO resized 7 cells and added 7 buffers for slew and capacitance, 81
hold buffers and 29 antenna diodes, and routed 627 nets again; detailed
routing ended with no violation, and the antenna check found none. Its first
attempt on r1 (run e1) had stopped with DRT-1231, because
``repair_antennas`` leaves its global routes as wires, with Metal2 stubs into
the pin centres, on the nets that the ECO had stripped. The stage now strips
those nets again after the antenna repair. The antenna loops of the route
and ECO stages count the diodes, since the command reports success even when
it inserts none.

``r3-routed.png`` shows the ECO database. The sign-off run on it is in the
next record.
