Run t3: a shallow clock tree for release 1.2
=============================================

Run t2 found three causes of the 3.581 ns insertion delay of release 1.1:
the builder's delay buffers, balancing chains on every path, and trunks cut
into 100 um segments. This record judges eleven trees built from the scan
database of run c7 (commit eb10b1c, unchanged by the flow of these trees).
Tree I went through sign-off (run c8) and failed on fanout, trees J and K
followed, and tree K is the tree of release 1.2. Each tree ran the clock-tree
stage of ``make cts`` in a folder of its own, at 4 or 8 threads, with the
settings or the script change that the table names. Trees E, F, G and I were
then taken through routing and the ECO (``make eco``). The flow of trees A to
J is not kept as such: each is an earlier state of ``flow/cts.tcl``, or of
the commit's settings with one changed on make's command line.

At the clock-tree stage the figures are the flow's own (placement estimate,
slow corner, after the stage's repair). Routed figures are those of the
routed database before the ECO, on the sign-off command's extraction
(``scripts/eco_parasitics.sh``), read by ``make clock-paths``, and the ECO's
start and rerouted nets from its log.

Trees at the clock-tree stage
-----------------------------

====  ==========================================================  ======  ===============  ======
Tree  Change                                                      Mean    Registers        Setup
====  ==========================================================  ======  ===============  ======
c7    release 1.1                                                 3.635   3.433 to 3.908   -0.046
A     1.1 with buffers 400 um apart                               3.476   3.283 to 3.701   -0.058
B     1.1 with buffers 250 um apart                               3.339   3.167 to 3.538   -0.029
C     A, gates and ungated registers as plain sinks, no delay     2.066   see below        n/a
      buffers (before any balance; clock wire of the long nets,
      run t2)
D     C with the flow's clock wire, one buffer for all ungated    2.292   see below        n/a
      registers (before balance)
E     D split into six groups; entry buffers; trunk buffers at    2.221   2.015 to 2.426   -0.014
      10 fF per drive; SRAM taps; chains to the latest subtree
F     E, late subtrees moved up before the chains                 2.093   1.869 to 2.304   -0.039
G     F with buffers 200 um apart                                 2.250   2.075 to 2.423   -0.032
H     F, ``repair_clock_nets -max_wire_length 300`` after the     3.745   3.349 to 4.386   -0.115
      builder
I     F, leaves balanced on global routes; hold repaired on the   2.113   1.966 to 2.402   -0.039
      global routes of the routing stage
====  ==========================================================  ======  ===============  ======

Mean and registers are the ``clk_eq`` register arrivals in ns. In tree C the
builder reached every gate and every ungated register at 1.29 to 1.51 ns, so
the ungated registers arrived at 1.43 ns on average while the gated subtrees,
whose gate and output buffer alone take 0.3 ns, arrived at 1.87 to 2.53 ns.
Behind one buffer (tree D) the ungated registers formed a tree 1.47 ns deep
and arrived last, at 2.67 ns. In six groups of 115 to 275 (tree E) each
group's tree is 0.66 to 0.92 ns deep, close to a gated subtree's.

Three faults were found and mended on the way to tree E:

* An SRAM's clock buffer hung straight on a trunk net drew the wire out to
  the SRAM onto that net. Three metric memories on one level-1 net held the
  eastern subtrees back by 0.25 ns, and the memory on the entry buffer's net
  held back every register. Each SRAM now taps its branch through a buffer
  beside the branch's driver.
* The balancing chains overshot their target by 15%, since a chain buffer
  takes 0.105 ns and not 0.09, and the second round then chased the new
  latest subtree (2.54, then 2.86 ns). The step is now 0.105 ns, and the
  second round keeps the first round's target.
* In tree E the subtrees' means were read right after their buffers were
  resized, before the parasitics were estimated again, so the advance saw
  1.37 to 1.96 ns and moved nothing. Tree F estimates first and moves 8
  subtrees up in two rounds.

Through routing
---------------

=====================================  ==========  ==========  ==========  ==========
Figure                                 c7 (1.1)    E           F           I
=====================================  ==========  ==========  ==========  ==========
``clk_eq`` mean, routed                3.581       1.988       1.808       1.831
``clk_eq`` registers, routed           3.278 to    1.696 to    1.468 to    1.681 to
                                       3.929       2.651       2.197       2.162
spread                                 0.651       0.955       0.729       0.481
estimate less extraction, mean         +0.054      +0.238      +0.284      +0.281
estimate less extraction, deviation    0.134       0.111       0.087       0.075
setup before the ECO, slow             +0.107      +0.310      +0.141      +0.222
hold before the ECO, slow / fast       -0.192 /    -0.267 /    -0.041 /    +0.135 /
                                       -0.172      -0.204      -0.103      +0.049
cells the ECO changed                  298         214         n/a         45
nets the ECO routed again              1,655       950         660         282
=====================================  ==========  ==========  ==========  ==========

Tree G reached the ECO at +0.091 ns setup and -0.021/-0.104 ns hold, with
``clk_eq`` at 1.767 to 2.391 ns (mean 2.024 ns), and was stopped there.

Routed, trees E to G kept a wide spread although their subtrees' means lay
within 0.31 ns of each other: three subtrees in the east, behind the LLR gate,
the metric write gate and the eastern ungated group, spread their own
registers over 0.42 to 0.71 ns. Their leaf-level nets run 1,500 to 1,970 um
round the metric memories and carry 300 to 370 fF. The placement estimate
does not see those routes: on tree F's database, the placement estimate put
the registers' spread at 0.435 ns, and global routes at 0.661 ns, against
0.729 ns extracted (deviation from the extraction 0.087 and 0.064 ns). Tree I
therefore routes the tree globally within the clock-tree stage, delays every
leaf that arrives more than 0.15 ns before the mean and moves the late ones
one level up (236 buffers in 144 chains, 24 of 47 late leaves moved), which
narrowed the spread on global routes from 0.651 to 0.435 ns.

A first version of the leaf balance moved late leaves up as far as a net with
room and left the buffers at their old sizes, and an ungated group's root, a
``sg13g2_buf_2``, then drove leaves spread over the east: one register came
4.309 ns after the pin. The leaves now move one level at most, and the
buffers are sized again after the balance.

Hold on the global routes of tree E's routing stage was -0.115 ns. Repaired
there with a margin of 0.1 ns, in a session of its own on the stage's global
database, it took 28 s and its incremental routing 12 s. In tree I's routing
stage the repair inserted 247 hold buffers and left +0.248/+0.095 ns on the
global routes. Placed after the antenna repair it stopped with EST-0104
(inconsistent parasitics state), so it runs ahead of that repair.

Trees after run c8
------------------

Run c8 took tree I through sign-off and failed its electrical check: ten
clock nets drove more than the kit's fanout of 8, up to 32 (run record c8).
Three more trees were built at the clock-tree stage with the nets split
behind buffers of 8 loads at most. Figures on the clock-tree stage's own
global routes, before and after the leaf balance:

====  =====================================================  ===============  ===============
Tree  Change                                                 Before           After
====  =====================================================  ===============  ===============
I     as taken through routing (no fanout split)             1.561 to 2.212   1.797 to 2.232
J     I with the fanout split, window 0.10 ns                1.561 to 2.166   1.822 to 2.351
K     J, buffers sized on the global routes, early leaves    1.578 to 2.168   1.843 to 2.168
      delayed in two rounds, late leaves left in place
====  =====================================================  ===============  ===============

In tree J the leaf balance moved 70 of 215 late leaves one level up, which
loaded the nets above them, and the latest register came 0.19 ns later. A
variant of J that only delayed the early leaves still ended at 2.34 ns: the
latest leaves hang on an LLR net that the placement estimate took for about
800 um and that global routing ran for 1,850 um, and its ``sg13g2_buf_8``
was too weak for that. Tree K sizes the clock buffers again on the global
routes' loads (50 resized), delays the early leaves (267 buffers in 166
chains, then 35 in 31 in the second round) and leaves the late ones alone.
Its clock-tree stage ends at -0.032 ns setup and +0.066/+0.050 ns hold, with
``clk_eq`` at 1.976 to 2.490 ns on the placement estimate (mean 2.117 ns).
Tree K is the tree of commit b5ad235 and of release 1.2.

Power
-----

``make power-report POWER_STAGE=cts`` read 21.80 mW on tree E and 22.00 mW on
tree I, against 22.75 mW for the 1.1 tree at the same stage (run t1, tree
t7), which sign-off read as 22.71 mW once routed. Tree I's breakdown
(``build/power/x12_cts/breakdown.rst`` of its folder), total 22.00 mW over
51,226 instances:

===========================  =========  ==========
Group                        Instances  Power (mW)
===========================  =========  ==========
registers                    5,764      10.62
tree builder's buffers       1,204      5.37
combinational logic          43,738     3.24
SRAMs                        8          1.95
subtree balancing chains     370        0.39
SRAM clock buffers and taps  16         0.23
clock gates                  46         0.10
clock entry buffers          2          0.04
ungated group roots          6          0.03
trunk sink buffers           26         0.03
gate output buffers          46         0.02
===========================  =========  ==========

The chains, 236 of them from the leaf balance, draw 0.39 mW, where 1.1's
balancing chains and the builder's delay buffers drew 0.89 mW.

Not checked here: the fast and typical corners' arrivals through routing, and
any tree other than I through sign-off.
