Run r2: the p5 placement routed, read by sign-off
==================================================

The placement of run p5 (commit ec9d374) went through scan stitching, the
clock tree, routing and the final stage. Detailed routing ended with no
violation. The clock stage moved 24 registers that the builder had left on
trunk nets behind buffers of their own. Sign-off ran the antenna, electrical,
parasitics, slack and routing checks on the routed database::

   FAIL  antenna      1 net: net17679 on Metal3 at u_metric_ram2/A_ADDR[3] (ratio 410.07, at most 200)
   FAIL  electrical   slew/func/slow: 33 pins over, worst u_trellis.u_llr.quad_minimum[5]/D 3.857 ns
                      capacitance/func/slow: 38 pins over, worst place14292/X 490.6 fF (at most 300)
                      port_buffers: 49 ports meet logic with no buffer or pad between
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        setup/func/slow: -1.208 ns, u_trellis.state_metric[176] to
                      u_trellis.state_metric[121]; 55 of 12029 endpoints miss
                      hold/func/fast: -0.145 ns, scan_in[6] to metric_read_data[82]/SCD; 35 miss
   PASS  routing      6 of 6 items passed

===================================  =============  =============
Figure                               r1             r2
===================================  =============  =============
setup WNS, slow (ns)                 -0.887         -1.208
setup TNS, slow (ns)                 -56.85         -30.56
setup endpoints that miss            146            55
hold WNS, fast (ns)                  -0.246         -0.145
antenna nets                         3              1
slew / capacitance pins, slow        19 / 38        33 / 38
clock pins over 150 ps               4              0
===================================  =============  =============

The sum register took the LLR unit out of the worst paths, and the trunk
buffers cleared the clock slew. The worst path is now the ACS loop itself,
because the state metric drives both the ACS array and the far LLR sums
through two placement buffers of the smallest size::

   u_trellis.state_metric[176]$_DFF_P_/Q   43 fF    0.514
   place14428/X (sg13g2_buf_1)            170 fF    0.939
   place14427/X (sg13g2_buf_1)            405 fF    2.101

Sign-off's slow-corner parasitics carry 12% more capacitance than nominal
(its SPEF has ``*C_UNIT 1.12 PF``, the fast one 0.88), while the flow had
estimated and extracted at nominal. The flow's own extraction therefore read
-0.639 ns where sign-off read -1.208 ns, and repair never saw the loads that
sign-off sees. The ports had no buffers because no stage of the flow placed
them.

Changes for the next run (r3): the flow scales the platform's wire
capacitance by 1.12 at the slow corner and 0.88 at the fast one, and reads
its extracted SPEF the same way; placement buffers every port and the scan
stage every ``scan_in``; repair after global routing keeps 20% margins on
slew and capacitance.
