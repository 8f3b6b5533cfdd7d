Run a1: the layout antenna check on the layout of release 2.3
==============================================================

The antenna check of the sign-off command and the flow's ``check_antennas``
both passed release 2.3 (run c21). ``check_antennas`` works on the abstract,
where an SRAM is a pin without the wire that runs from the pin to the gates
inside it, and it does not count that wire. The wire alone gives up to 70 of
the cumulative Metal ratio limit of 200 at an address pin, by the
``ANTENNAMAXAREACAR`` of the SRAM's LEF. The kit's antenna deck measures the
streamed layout with the SRAMs, but it counts a protection diode, or a
driver's diffusion, for the gate's whole net. A diffusion that joins the gate
only through a higher metal then protects the layers below, which charge
with no path to the substrate while they are etched.

``scripts/antenna_check.py`` runs the kit's deck changed at run time, so that
a gate's ratio on a layer counts as zero only where a diffusion of more than
0.16 um2 joins the gate through that layer and those below. Every gate is
held to the limits without a diode: 200 for the cumulative Metal ratio and
20 for the cumulative via ratio. ``scripts/antenna_probe.sh`` runs it on two
small layouts. On ``bad.gds`` it fails a gate with 250.5 of Metal1 and no
diode, and a gate with 251.8 of Metal2 whose diode joins only on Metal3; the
kit's deck passes the second. It passes ``good.gds``, whose diode joins on
Metal1.

Run a1 rebuilt release 2.3 with ``make eco`` from a clean checkout of
c8eff4e, at 8 threads. The balanced database (md5 ``bd49cedf...``) is
bit-identical to that of runs c20 and c21, and the database after the timing
ECO (md5 ``58752f52...``) to c21's. ``make views VIEWS_RUN=a1`` gave the
database sha256 of c21's manifest (``da132963...``) and a LEF byte-identical
to that of run d17. The check then read the GDS of the ECO database at 4
threads in 12 minutes 51 seconds::

   antenna check: serifos_saic.gds, top cell serifos_saic, 56 report items
   antenna check: gate at (1750.940, 987.017): cumulative metal ratio 260.1 on Metal4 against 200, 260.1 at the top
   antenna check: gate at (1750.940, 988.830): cumulative metal ratio 260.1 on Metal4 against 200, 260.1 at the top
   antenna check: gate at (1727.990, 613.812): cumulative metal ratio 208.7 on Metal4 against 200, 208.7 at the top
   ...
   antenna check: gate at (1739.720, 628.800): cumulative metal ratio 200.4 on Metal4 against 200, 200.4 at the top
   antenna check: 14 gates over their limits

The 14 gates come in seven pairs. All of them lie inside the SRAMs
``u_metric_ram0`` and ``u_metric_ram2``, below their address and clock pins,
and all of them cross the limit on Metal4. The worst, 260.1, lies under the
address pins of ``u_metric_ram0``. The other six pairs read 200.4 to 208.7.
The check reports where a gate lies, not its net. No gate of a standard cell
and no via ratio is over its limit.

Release 2.3 therefore breaks the antenna rule of the kit in the layout, in
the SRAMs' inputs, which sign-off does not show. The check's first run on a
full layout is this failure, and the probe shows it failing on a bad input
in every ``make ci``.
