Run d16: the timing ECO's first round at a margin of 10% on c20's routing
=========================================================================

The clock interface targets allow 400 nets routed again after routing, by
the clock balance stage and the timing ECO together. In run c20 (release
2.2) the two routed 443. The balance stage took 111 for its 12 chain buffers
and 10 hold repairs. The timing ECO took 332, because its first round
upsized every driver within 20% of its Liberty slew or capacitance limit on
sign-off's parasitics. That was 27 drivers resized and 11 SRAM outputs
buffered, 43 cells with 18 moved neighbours, where only five pins were over
their limits::

   eco: 432680 pin figures read, 50 within 20% of their limits
   eco: round 1, 8 diodes, 313 wires stripped, 332 nets to route again

The later rounds of the ECO extract the routed result in a session of their
own and resize every driver that the reroute brought within 5% of its limit,
so the first round needs only the margin that covers the reroute's change.
Run d16 copied c20's stages up to the routed database into a development
build and ran ``make eco`` with ``ECO_RESIZE_MARGIN`` at 10, then ``make
signoff VIEWS_RUN=x16`` on the result, at 8 threads. The balance stage ran
again (the ECO settings are among its inputs) and wrote a database
bit-identical to c20's (md5 ``bd49cedf...``). The timing ECO read::

   eco: 432680 pin figures read, 20 within 10% of their limits
   eco: 18 drivers upsized within 10% of their slew or capacitance limits
   eco: round 1, 3 diodes, 145 wires stripped, 153 nets to route again
   eco: 432768 pin figures read, 0 within 5% of their limits
   eco: round 2 changed no cell

Sign-off and the clock check of this tree read::

   SIGNOFF PASS serifos_saic: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  nets routed again after routing: 264 (balance round 1 111; timing ECO round 1 153), at most 400
   clock check: 20 passed, 0 open, 0 failed

======================================  ===================  ===================
Figure (sign-off, slow corner unless    Run c20, margin 20%  Run d16, margin 10%
named)
======================================  ===================  ===================
cells changed by the ECO's round 1      43                   23
nets routed again, balance + ECO        111 + 332 = 443      111 + 153 = 264
setup, func                             +0.314 ns            +0.327 ns
hold, fast / typical / slow             +0.063 / +0.088 /    +0.062 / +0.087 /
                                        +0.128 ns            +0.126 ns
worst slew, func                        0.473 of 0.595 ns    0.512 of 0.595 ns
worst capacitance, func                 50.09 of 64 fF       50.95 of 64 fF
``clk_eq`` arrivals                     1.882 to 2.311 ns    1.882 to 2.309 ns
power on the workload                   21.31 mW             21.30 mW
cell area                               881,445 um2          881,303 um2
======================================  ===================  ===================

The worst slew is now 86% of its limit at ``u_llr_ram`` ``A_DIN[5]``,
whose register the first round no longer upsizes (0.533 ns on sign-off's
extraction before the ECO, 89% of the limit). Run d16 was built from a
development tree with uncommitted changes, so its views name run x16,
release 2.2 and a modified tree; the clean-checkout run of the commit that
sets the margin decides the release.
