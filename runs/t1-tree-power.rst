Run t1: clock-tree power at the clock-tree stage
================================================

Release 1.0 (run c4) drew 29.89 mW on the workload, 41% of it in the clock
tree. This record breaks that power down at the clock-tree stage and judges
seven trees there, before routing. It then follows tree t6 through routing and
the ECO (run t6r), and records why its hold did not survive routing and what
changed for the tree of the release (t7).

Method
------

``make power-report`` (``scripts/power_report.sh``) runs the sign-off
command's power check on the stage's database. The check simulates the
workload (``test=workload``) on that database's own netlist and writes the
activity of every pin. Before routing, the check then stops, because it finds
no routed net to extract. ``flow/power_report.tcl`` reads that activity with
placement parasitics at the typical corner and writes each instance's power
and its place in the clock trees. ``scripts/power_breakdown.py`` groups the
result into the tables below. These are the flow's estimates, not sign-off's
figures. On the 1.0 database the estimate reads 29.90 mW at the clock-tree
stage, where sign-off read 29.89 mW on the routed and ECO'd layout of run c4.

Register arrivals are the mean of the early and late latency of each
register's clock pin (``report_register_arrivals`` in ``flow/corners.tcl``),
placement parasitics, macros left out. Setup and hold are the clock-tree
stage's own figures after its repair. The experiments t1 to t6 ran at 4
threads in folders of their own, t0 and t7 at the flow's 8 threads, all from
the same scan database, which the flow of these commits builds unchanged. The
flow of t1 to t5 is not kept as such: each is t6's script with a step left
out or done otherwise, as the table says.

Breakdown of release 1.0 (t0)
-----------------------------

The 1.0 tree, rebuilt from the inputs of commit f3e06ad. Total: 29.90 mW over 51145 instances.

By group:

============================  =========  ==========  =====
Group                         Instances  Power (mW)  Share
============================  =========  ==========  =====
tree builder's buffers        1396       12.29       41.1%
registers                     5764       10.75       35.9%
combinational logic           43804      3.39        11.3%
SRAMs                         8          1.95        6.5%
tree builder's delay buffers  48         1.10        3.7%
gate output buffers           46         0.12        0.4%
clock gates                   46         0.11        0.4%
trunk sink buffers            25         0.10        0.3%
SRAM clock buffers            8          0.09        0.3%
============================  =========  ==========  =====

The tree builder got no buffer list and took the kit's largest buffer for
every buffer:

=============  =========  ==========
Clock buffer   Instances  Power (mW)
=============  =========  ==========
sg13g2_buf_16  1490       13.52
sg13g2_buf_8   33         0.18
=============  =========  ==========

Tree buffers by depth, in cells from the clock port. The clock gates hang
at the leaves of one tree of ``clk_eq``, and the builder lengthened the shorter
branches with chains of delay buffers, so the depth reaches 21:

=====  =======  ==========  ==================
Depth  Buffers  Power (mW)  Sizes
=====  =======  ==========  ==================
1      3        0.06        buf_16:3
2      7        0.17        buf_16:7
3      39       0.29        buf_16:35 buf_8:4
4      5        0.14        buf_16:4 buf_8:1
5      7        0.13        buf_16:4 buf_8:3
6      8        0.12        buf_16:8
7      8        0.12        buf_16:8
8      13       0.15        buf_16:13
9      13       0.15        buf_16:13
10     18       0.16        buf_16:18
11     23       0.19        buf_16:23
12     42       0.33        buf_16:42
13     164      0.48        buf_16:156 buf_8:8
14     55       0.62        buf_16:55
15     165      1.13        buf_16:160 buf_8:5
16     222      0.89        buf_16:216 buf_8:6
17     143      1.94        buf_16:143
18     384      5.16        buf_16:378 buf_8:6
19     113      0.92        buf_16:113
20     79       0.53        buf_16:79
21     12       0.00        buf_16:12
=====  =======  ==========  ==================

Each gated subtree, with its gate's enable duty on the workload (the share
of time that the gate's enable input is high). ``ungated`` holds the 1,346
registers of ``clk_eq`` that no gate serves, the 151 registers of
``clk_ring``, and the tree above the gates, which switches on every edge.
Buffers and registers are those below each gate:

==========================================  ===========  =========  =======  ============  ==============
Subtree                                     Enable duty  Registers  Buffers  Buffers (mW)  Registers (mW)
==========================================  ===========  =========  =======  ============  ==============
ungated                                     always on    1497       387      9.414         6.296
u_solver.u_datapath_gate                    0.292177     599        138      1.031         1.071
u_trellis.u_branch_gate                     0.0757328    672        183      0.340         0.436
u_corr.u_window_gate                        0.442376     101        22       0.251         0.422
u_corr.g_lane[5].u_lane.u_gate              0.407        57         30       0.279         0.184
u_corr.g_lane[1].u_lane.u_gate              0.407        57         30       0.280         0.178
u_corr.g_lane[3].u_lane.u_gate              0.407        57         30       0.280         0.173
u_corr.g_lane[0].u_lane.u_gate              0.434133     56         14       0.156         0.185
u_corr.g_lane[4].u_lane.u_gate              0.407        56         14       0.141         0.176
u_corr.g_lane[2].u_lane.u_gate              0.407        56         14       0.142         0.171
u_trellis.u_llr.u_gate                      0.0386392    502        117      0.117         0.172
u_trellis.u_state_gate                      0.0752176    256        58       0.114         0.173
u_corr.g_lane[0].u_lane.u_accumulator_gate  0.42589      41         16       0.163         0.111
u_corr.g_lane[1].u_lane.u_accumulator_gate  0.399272     41         16       0.152         0.107
u_corr.g_lane[4].u_lane.u_accumulator_gate  0.399272     41         16       0.152         0.103
u_corr.g_lane[2].u_lane.u_accumulator_gate  0.399272     41         16       0.151         0.103
u_corr.g_lane[3].u_lane.u_accumulator_gate  0.399272     41         16       0.150         0.104
u_corr.g_lane[5].u_lane.u_accumulator_gate  0.399272     41         16       0.151         0.103
u_trellis.u_write_gate                      0.0376088    256        74       0.072         0.090
u_whiten.u_operand_gate                     0.076248     112        30       0.059         0.082
u_whiten.u_product_gate                     0.076248     112        24       0.048         0.082
u_whiten.u_window_gate                      0.0383816    96         22       0.021         0.060
u_trellis.u_table_gate                      0.0103038    304        56       0.016         0.029
u_whiten.u_partial_gate                     0.038124     30         12       0.011         0.014
u_solver.u_datapath.g_file[11].u_gate       0.00360633   24         6        0.001         0.010
u_solver.u_datapath.g_file[10].u_gate       0.00360633   24         6        0.001         0.010
u_solver.u_datapath.g_file[4].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[3].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[8].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[9].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[7].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[2].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[1].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[0].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[6].u_gate        0.00360633   24         6        0.001         0.009
u_solver.u_datapath.g_file[5].u_gate        0.00360633   24         6        0.001         0.009
u_whiten.u_tap_gate                         0.00206076   128        38       0.002         0.005
u_trellis.u_pack_gate                       0.00996033   18         6        0.001         0.002
u_trellis.u_tap_gate                        0.0103038    16         6        0.001         0.002
u_trellis.g_queue[0].u_entry_gate           0.00249008   24         8        0.001         0.001
u_trellis.g_queue[7].u_entry_gate           0            24         6        0.000         0.001
u_trellis.g_queue[1].u_entry_gate           0            24         6        0.000         0.000
u_trellis.g_queue[2].u_entry_gate           0            24         6        0.000         0.000
u_trellis.g_queue[6].u_entry_gate           0            24         6        0.000         0.000
u_trellis.g_queue[5].u_entry_gate           0            24         6        0.000         0.000
u_trellis.g_queue[4].u_entry_gate           0            24         6        0.000         0.000
u_trellis.g_queue[3].u_entry_gate           0            24         6        0.000         0.000
==========================================  ===========  =========  =======  ============  ==============

The ungated registers by unit. A change is an edge at the register's output,
counted per bit and per ``clk_eq`` cycle:

=================  =================  ==========  =========================
Unit               Ungated registers  Power (mW)  Changes per bit per cycle
=================  =================  ==========  =========================
top level          368                1.664       0.0357
u_intake           271                1.139       0.0158
u_corr             235                1.022       0.0137
u_ring             250                0.675       0.0018
u_trellis          106                0.516       0.0065
u_llr_out          94                 0.456       0.0429
u_solver           72                 0.355       0.0237
u_whiten           74                 0.355       0.0243
u_sched            23                 0.101       0.0002
u_eq_reset_sync    2                  0.010       0.0000
u_ring_reset_sync  2                  0.002       0.0000
=================  =================  ==========  =========================

The largest ungated registers:

==========================  ====  ==========  =========================
Register                    Bits  Power (mW)  Changes per bit per cycle
==========================  ====  ==========  =========================
metric_read_data            256   1.127       0.0132
u_intake.entry_data         168   0.664       0.0022
matrix_read_data            48    0.215       0.0730
u_corr.matrix_write_data    40    0.205       0.0162
u_ring.received             40    0.203       0.0000
u_ring.applied              40    0.203       0.0000
sample_read_data            24    0.169       0.2550
u_llr_out.llr_data          24    0.122       0.0012
u_intake.write_data         24    0.096       0.0062
llr_ram_read_data           24    0.094       0.0012
u_llr_out.tail_timer        15    0.077       0.1332
u_llr_out.head_timer        15    0.075       0.1332
u_solver.u_sequencer.state  14    0.069       0.0021
u_whiten.sample_write_data  16    0.068       0.0357
u_intake.sample_q           12    0.063       0.1329
==========================  ====  ==========  =========================

Choice of fixes
---------------

Largest first:

1. The tree builder's buffers, 12.29 mW. Sized to their loads, their internal
   power falls nearly with their size (the specification's *Power* section
   derives the 24.0 mW target from this alone). Taken: trees t1 to t7.
2. The ungated registers and the buffers above them, 6.3 mW for the registers.
   The largest group is the SRAM read-data capture registers of
   ``saic_sram`` (the top-level ``*_read_data`` rows, 368 bits, 1.66 mW),
   which load on every cycle while each bit changes on 0.1% to 25% of the
   cycles. A gate on each, opened in the cycle after a read, would save most
   of their 1.66 mW. Not taken: the tree alone reaches the target (t6), and
   the RTL stays frozen where the target is met without it.
3. The gated subtrees already switch only while their gate is open; the solver
   datapath (duty 0.29, 599 registers) is the largest of them.

Trees judged at the clock-tree stage
------------------------------------

All six keep the flow's clustering (8 sinks, 60 um) and buffer distance
(100 um). Power is the estimate at the clock-tree stage; setup is the slow
corner's worst slack after the stage's repair, hold the worst at either corner
(the stage repairs hold to 0.05 ns at both); arrivals are the registers of
``clk_eq`` at the slow corner, earliest to latest, and their mean.

===  ====================================================  =====  ======  =====  ===============  =====
Run  Tree                                                  mW     Setup   Hold   Slow arrivals    Mean
===  ====================================================  =====  ======  =====  ===============  =====
t0   1.0: no buffer list (every buffer ``sg13g2_buf_16``)  29.90  -0.008  0.051  2.457 to 3.158   2.712
t1   buffers 2, 4, 8; root 16; leaves 4                    24.37  -0.055  0.051  2.720 to 3.618   3.082
t2   buffers 2, 4, 8; root 8; leaves 4                     23.36  -0.191  0.050  2.736 to 3.571   3.113
t3   buffers 2, 4, 8; root 8; leaves 2                     22.83  -0.103  0.050  2.820 to 3.897   3.287
t4   t3, every clock buffer sized down to its load         20.97  -0.798  0.050  2.993 to 5.656   4.688
t5   t3, added buffers sized, overloaded ones enlarged     22.65  -0.367  0.050  2.580 to 3.468   3.008
t6   t5, gated subtrees balanced by delay chains           22.79  -0.046  0.050  3.443 to 4.315   3.802
t7   t6, balanced after the SRAMs hang on the tree         22.75  -0.046  0.050  3.433 to 3.908   3.635
===  ====================================================  =====  ======  =====  ===============  =====

What each showed:

- t1: a buffer list alone takes 5.5 mW off, but the builder still uses its
  root buffer for every trunk and delay buffer (440 of ``sg13g2_buf_16``).
- t2 and t3: with a ``sg13g2_buf_8`` root the trunks and delay buffers shrink
  too. Leaves of ``sg13g2_buf_2`` save a further 0.5 mW. But the
  ``sg13g2_buf_2`` leaves of the tree that carries the gates and the SRAM
  clock buffers came out overloaded (one drove 294 fF, with a 0.93 ns edge at
  the slow corner), and setup lost 0.1 to 0.2 ns.
- t4: sizing every buffer to its lumped load made the builder's 100 um trunk
  segments chains of ``sg13g2_buf_2``: the arrivals spread over 2.7 ns and
  setup missed by 0.8 ns. Rejected.
- t5: the buffers that ``flow/cts.tcl`` adds (gate outputs, trunk sinks,
  SRAMs) take the smallest size whose drive covers their load, at 23.4 fF per
  unit of drive (about 0.1 ns of edge at the typical corner); the builder's
  own buffers are only enlarged where overloaded. The worst setup path then
  ran from the whitening operand subtree to its product subtree, whose gates
  the builder's estimate had placed 0.64 ns apart. Measured per gate, the
  subtrees' mean arrivals lay 0.41 ns before to 0.46 ns after the mean, while
  the registers of most subtrees lay within 0.1 ns of one another.
- t6: each subtree's mean arrival is measured, and each early one gets a
  chain of ``sg13g2_buf_2`` behind its gate's output buffer, where it switches
  only while the gate is open (the ungated registers' tree gets its chain
  ahead of its root). Two rounds brought the subtree means to within 0.12 ns
  (3.593 to 3.709 ns), with 270 chain cells for 0.14 mW. Setup after repair
  came back to -0.046 ns. The insertion delay rose by 1.1 ns at the slow
  corner: every subtree now arrives as late as the latest one.

Tree t6 through routing (t6r)
-----------------------------

The flow of commit 75f222c (tree t6) took the database through routing and
the ECO at 8 threads. A sign-off run of that ECO database with only the
layout and timing checks (power, IR drop, slack, clocks, electrical, routing,
antennas, parasitics, corners and the constraint checks) passed all 12 of
them: power 22.77 mW, setup +0.112 ns, hold +0.025 ns, IR drop 0.084%, clock
slew 104.6 ps, mean ``clk_eq`` insertion 3.751 ns at the slow corner. The
flow's estimate of that database, with the check's typical SPEF, read
22.69 mW.

Routed and before the ECO, hold read -0.268 ns at the slow corner and
-0.090 ns at the fast one (1.0: -0.151 and -0.120 ns), and the ECO routed
1,428 nets again (1.0: 1,367). The worst hold path was a scan path, from a
product register of correlation lane 2 to the scan input of an accumulator
register of lane 1, with no logic between them: its capture clock arrived
0.87 ns after its launch clock. The clock-tree stage had balanced the subtrees
to within 0.12 ns, so the loss came after the balance. Comparing each
subtree's mean arrival, offset from the mean of all registers, at the end of
the clock-tree stage (placement estimates) and routed (extracted), at the
slow corner:

- At the end of the clock-tree stage the offsets already ran from -0.21 to
  +0.34 ns. The balance ran before the SRAM clock buffers were hung on the
  tree and before the second sizing round. The latest subtrees (the trellis's
  write, state and LLR gates, 0.19 to 0.34 ns late) sit by the metric
  memories, whose clock buffers were hung on that part of the tree after the
  balance.
- Routing then moved the subtrees in the west of the block (correlation
  lanes, whitening, LLR queue entries) 0.13 to 0.21 ns earlier, relative to
  the mean, and those in the east (solver register files, trellis) 0.05 to
  0.19 ns later, while the ungated registers' mean moved by 0.06 ns.

The tree stage's hold repair thus met hold against a skew that the SRAM
hookup and routing changed afterwards. Tree t7 runs the balance after the SRAM
hookup: the registers' arrivals after the stage's repair then lie within
0.475 ns instead of 0.872 ns. A second balance on the global routes, ahead of
the routing stage's repair, was tried on tree t7: it narrowed the subtree
means from 0.48 to 0.21 ns, but raised the mean insertion delay by a further
0.28 ns, and the routing stage's ``repair_design`` then stopped with
EST-0104 (inconsistent parasitics state). It was taken out, and the routed
skew that remains is left to the ECO's hold repair; the release run's record
gives its figures.

Breakdown of t6
---------------

Total: 22.79 mW over 51567 instances.

============================  =========  ==========  =====
Group                         Instances  Power (mW)  Share
============================  =========  ==========  =====
registers                     5764       10.59       46.5%
tree builder's buffers        1396       5.93        26.0%
combinational logic           43944      3.21        14.1%
SRAMs                         8          1.95        8.6%
tree builder's delay buffers  60         0.78        3.4%
subtree balancing chains      270        0.14        0.6%
clock gates                   46         0.10        0.4%
trunk sink buffers            25         0.05        0.2%
SRAM clock buffers            8          0.03        0.1%
gate output buffers           46         0.02        0.1%
============================  =========  ==========  =====

=============  =========  ==========
Clock buffer   Instances  Power (mW)
=============  =========  ==========
sg13g2_buf_16  1          0.05
sg13g2_buf_2   931        2.14
sg13g2_buf_4   35         0.31
sg13g2_buf_8   838        4.45
=============  =========  ==========

Still open from this record: the tree above the gates and the ungated
registers' tree switch on every edge (the builder's 60 delay buffers alone
draw 0.78 mW), and the ungated registers keep their 6.2 mW.
