Run c19: release 2.2 from a clean checkout of 019ac83, failed on one SRAM output
================================================================================

``make signoff VIEWS_RUN=c19 SIGNOFF_ARGS=--record`` in a fresh clone of
commit 019ac83, with an empty ``build/`` and home folder, at 8 threads for
the flow, the balance stage and the ECO and 8 for the sign-off run, from
22:37 to 00:00. It rebuilt every stage from the RTL of 2.2 and read::

   FAIL  electrical   15 of 19 items passed, 79 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_llr_ram.g_256x32.u_macro/A_DOUT[5] 76.38 fF (at most 64)
   SIGNOFF FAIL serifos_saic (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The same pin failed at the typical corner (68.65 fF) and in the shift mode.
Every other check passed, and so did every own script: the clock check
read 16 of 16, the workload power among them, and ``make signoff`` counted
one failure, the sign-off command's.

Cause and fix
-------------

The capture register of ``llr_ram_read_data[5]`` stands at (583.2, 166.3)
um, above the LLR memory, whose outputs lie on its top edge, and the net
from ``A_DOUT[5]`` got no repeater where its neighbours got one
(``wire16925`` on bit 4, ``wire16924`` on bit 6). The timing ECO upsizes the
driver of any pin within 20% of its limit, and buffers a macro input beside
its pin, but it skipped a macro output, which has no larger size. Commit
f760b74 buffers such an output beside its pin, driving the output's loads.
Repeated on c19's own database (run d15, the balance stage and the ECO
again at 8 threads), the ECO buffered 11 outputs of the LLR and matrix
memories, routed 332 nets again, and sign-off's electrical check passed 19
of 19 items. Run c20 is the clean-checkout run of f760b74.

Figures
-------

Apart from the electrical check the layout met every target of 2.2. The
figures below are c19's, from its sign-off report and ``c19.log``.

=====================================  ===========================================
Figure                                 Run c19
=====================================  ===========================================
setup, func, slow / shift, slow (ns)   +0.319 / +7.399
hold, fast / typical / slow (ns)       +0.064 / +0.090 / +0.130
``clk_eq`` arrivals, slow (ns)         1.879 to 2.308 (0.429), mean 2.040, 5,824 registers
power on the workload (mW)             21.30 (clock network 6.27)
IR drop, worst rail                    1.31 mV (0.109%)
routed, before the balance stage       setup +0.315 ns, hold +0.020 ns at the fast corner
balance stage                          12 buffers in 9 chains, 111 nets routed again
before the timing ECO                  setup +0.318 ns, hold +0.061 ns at the fast corner
timing ECO                             277 nets routed again
synthesized area, utilization          775,612 um2, 53.49%
spare islands                          44 islands, 1,091 cells, 135 flops
scan chains                            1,151 bits through 8 chains
=====================================  ===========================================

``runs/signoff.csv`` was not taken from this run.
