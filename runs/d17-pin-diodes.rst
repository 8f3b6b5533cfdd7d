Run d17: diodes beside the SRAMs' pins
======================================

Run a1 found 14 gates inside two SRAMs over the cumulative Metal ratio limit
of 200 in the layout of release 2.3, when the layout antenna check counts the
SRAMs' own wires and a diffusion only from the layers that join it. Run d17
puts a diode beside each SRAM input and beside each gate that an SRAM output
drives (``flow/diodes.tcl``).

It took a1's databases up to and including the clock-tree stage, which a
clean checkout of c8eff4e built, and ran ``make eco`` and then ``make
signoff VIEWS_RUN=d17`` at 8 threads with the flow of commit a6a8541. Its
tree differed from that commit only in the views' release label and in the
antenna check's test for a report without an items section. The routing stage placed the diodes after its hold repair and
before the antenna repair and detailed routing::

   diodes: 2114 SRAM pins and gates driven by SRAMs, 859 diodes added
   route diodes: 2114 pins need a diode, 0 without one within 50 um; farthest diode 49.2 um from u_matrix_ram.g_256x48.u_macro/A_BM[28]

The 2,114 pins are 1,746 SRAM inputs and 368 gates that SRAM outputs drive.
An input tied off has its own tie cell beside it, which stands for the diode,
so 1,254 pins are protected by a tie cell and 860 by a diode. The legalizer
moved cells by 0.2 um on average and by 49.2 um at most, below the middle of
the matrix memory, where the rows are full. The nearest diode or tie cell lies
within 20 um of its point for 1,298 of the pins, and within 50 um for all:

===========  =========  ==========  ==========  ==========  ==========
Pins         0-10 um    10-20 um    20-30 um    30-40 um    40-50 um
===========  =========  ==========  ==========  ==========  ==========
SRAM inputs  471        529         537         154         55
gates        157        141         60          10          0
===========  =========  ==========  ==========  ==========  ==========

The point of an SRAM input is beside its pin, just outside the 30 um halo, and
that of a gate is its pin. The balance stage added one diode, at a pin that
its changes left without one, and the timing ECO eight, beside the buffers that
it put at eight SRAM outputs. The router's antenna repair added 58 diodes in
the routing stage and 4 in the ECO. The ECO database holds 930 diodes.

Sign-off and the project's scripts read::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  nets routed again after routing: 279 (balance round 1 104; timing ECO round 1 175), at most 400
   clock check: 20 passed, 0 open, 0 failed
   antenna check: serifos_saic.gds, top cell serifos_saic, 0 report items
   antenna check: 0 gates over their limits

Every own script passed. The layout antenna check found no gate over 200 for
the Metal ratio or over 20 for the via ratio, where a1 found 14.

======================================  ===================  ===================
Figure (sign-off, slow corner unless    Run c21 (2.3)        Run d17
named)
======================================  ===================  ===================
gates over the layout antenna limits    14 (run a1)          0
diodes in the ECO database              n/a                  930
nets routed again, balance + ECO        111 + 153 = 264      104 + 175 = 279
setup, func                             +0.327 ns            +0.261 ns
hold, fast / typical / slow             +0.062 / +0.087 /    +0.062 / +0.113 /
                                        +0.126 ns            +0.173 ns
worst slew, func                        0.512 of 0.595 ns    0.532 of 0.595 ns
worst capacitance, func                 50.95 of 64 fF       54.17 of 64 fF
``clk_eq`` arrivals                     1.882 to 2.309 ns    1.861 to 2.299 ns
power on the workload                   21.30 mW             21.32 mW
cell area                               881,303 um2          885,932 um2
LVS instances and nets                  121,083, 54,773      120,876, 54,767
======================================  ===================  ===================

The worst slew is now at ``u_metric_ram2`` ``A_ADDR[2]``, 89% of its limit,
and the worst capacitance at ``u_matrix_ram`` ``A_DOUT[31]``, 85%: each
diode and its wire add to the load of the pin's net. The timing ECO upsized
three drivers of SRAM address and enable pins that sign-off's extraction put
over the slew limit before the ECO (0.704 ns at ``A_ADDR[1]``). The
database after the timing ECO has sha256 ``b901707c...``. Run c23 built the
same database from a clean checkout, and its layout picture
(``c23-spares.png``) is d17's.
