Run p5: LLR sum register and a row between the metric memories
===============================================================

Three changes went in together after sign-off on run r1:

* The LLR unit registers its 16 metric sums ahead of the minimum tree (RTL,
  commit a884c8b). Sign-off read -0.887 ns from ``u_trellis.state_metric`` to
  ``u_trellis.u_llr.pair_minimum``, two long wires and two 16-bit adds in one
  cycle. The intake's sample queue became a packed array in the same commit,
  so that the rtl check pairs its registers (see run r2).
* ``u_metric_ram2`` and ``u_metric_ram3`` stand one row (3.78 um) apart, so
  their Metal2 edge shapes no longer meet (the 2,580 M2.b markers of r1).
* The outline grew by 25.44 um in x for the 256 new flops, to keep 52%.

=============================  ===========  ===========
Figure                         p3           p5
=============================  ===========  ===========
logic cells (no buffers)       37,473       37,833
scan flops                     5,507        5,764
cell area at floorplan (um2)   737,100      755,380
core (um)                      2,102.40 x   2,127.84 x
                               1,050.84     1,050.84
worst setup slack (ns)         -0.190       +0.082
total negative slack (ns)      -1.32        0
=============================  ===========  ===========

Cells by unit in p5: trellis 15,169, correlation 8,309, solver 6,335,
whitening 5,318, intake 1,148, ring 595, output stage 304, scheduler 247.

The worst placed path is now local to the whitening filter, and no trellis
path is among the worst five::

   Startpoint: u_whiten.products[3][2]$_DFF_P_
   Endpoint: u_whiten.sample_write_data[3]$_DFF_P_
                                     7.873   data arrival time
   worst setup slack 0.082 ns

The floorplan and slice checks on the p5 database::

   synthesized cell area 755380 um2, outline sized on 755400 um2
   core free  1450019 um2, placed cells   777951 um2, utilization  53.7%
   west free   775096 um2, placed cells   439067 um2, utilization  56.6%
   east free   674923 um2, placed cells   338885 um2, utilization  50.2%
   utilization of synthesized cells 52.1%, target 52%
   slice registers checked: 1328, outside their band: 0

The first floorplan check failed, because the outline was entered as the
rounded area (755,380 um2) and the measured area is a fraction above it. The
outline is now sized on 755,400 um2.

``p5-placed.png`` shows the placed design: macros grey with their names,
registers blue, the fixed slice registers red.
