Runs
====

Each row is one run of the flow. WNS and TNS are setup slack at the slow
corner in ns, hold is the worst hold slack, overflow is the global-route
overflow and DRC the detailed-route violation count. Area is the standard
cell area in um2, fill aside (at placement, the synthesized area). Slack of r1, r2 and e2 is sign-off's, on its
own extraction; r3 is the flow's, which from r3 on scales capacitance as sign-off does and read the same.

===  =========  =====  ======  ======  ======  ========  ====  =======  ==========================
Run  Stage      LANES  WNS     TNS     Hold    Overflow  DRC   Area     Record
===  =========  =====  ======  ======  ======  ========  ====  =======  ==========================
p1   placement  8      +1.198  0       n/a     n/a       n/a   994,268  p1-first-synthesis.rst
p2   placement  6      -3.009  -40.38  n/a     n/a       n/a   733,346  p2-booth-ripple.rst
p3   placement  6      -0.190  -1.32   n/a     n/a       n/a   737,100  p3-han-carlson.rst
p4   placement  6      -0.984  n/a     n/a     n/a       n/a   n/a      p4-metric-gap.rst
r1   final      6      -0.887  -56.85  -0.279  0         0     844,490  r1-first-full-pass.rst
p5   placement  6      +0.082  0       n/a     n/a       n/a   755,380  p5-sum-register.rst
r2   final      6      -1.208  -30.56  -0.145  0         0     865,815  r2-sum-register-routed.rst
r3   final      6      -0.896  -2.77   -0.124  0         0     872,931  r3-corner-capacitance.rst
e2   ECO        6      +0.027  0       +0.046  0         0     874,570  e2-eco.rst
v3   function   6, 12  n/a     n/a     n/a     n/a       n/a   n/a      v3-survivors.rst
r4   final      6      -0.133  -0.13   -0.197  0         0     877,444  r4-wire-rc.rst
r4   ECO        6      +0.187  0       +0.043  0         0     879,298  r4-wire-rc.rst
c1   ECO        6      +0.027  0       +0.046  0         0     874,570  c1-clean-checkout.rst
c2   ECO        6      -0.650  -1.48   +0.048  0         0     n/a      c2-clean-checkout.rst
c3   ECO        6      +0.181  0       +0.049  0         9646  879,420  c3-clean-checkout.rst
c4   ECO        6      +0.181  0       +0.049  0         0     879,420  c4-clean-checkout.rst
v4   function   6      n/a     n/a     n/a     n/a       n/a   n/a      v4-survivor-32.rst
c5   ECO        6      +0.181  0       +0.049  0         0     879,420  c5-release.rst
t1   CTS        6      -0.046  -0.06   +0.050  n/a       n/a   n/a      t1-tree-power.rst
c6   ECO        6      +0.111  0       +0.045  0         0     836,384  c6-release-1.1.rst
c7   ECO        6      +0.111  0       +0.045  0         0     836,384  c7-release-1.1.rst
t2   ECO        6      +0.111  0       +0.045  0         0     836,384  t2-insertion-breakdown.rst
t3   final      6      +0.222  0       +0.049  0         0     n/a      t3-shallow-tree.rst
c8   ECO        6      n/a     n/a     n/a     0         n/a   n/a      c8-fanout.rst
c9   ECO        6      +0.221  0       +0.051  0         0     834,236  c9-release-1.2.rst
c10  ECO        6      +0.221  0       +0.051  0         0     834,236  c10-release-1.2.rst
e3   ECO 1.3    6      +0.221  0       +0.051  0         0     834,782  e3-status-clear.rst
e4   ECO 1.3    6      +0.221  0       +0.051  0         0     834,782  e3-status-clear.rst
c11  ECO 1.3    6      +0.221  0       +0.051  0         0     834,782  c11-release-1.3.rst
c12  ECO 1.3    6      +0.221  0       +0.051  0         0     834,782  c12-release-1.3.rst
c13  ECO        6      +0.170  0       +0.055  0         0     858,244  c13-spares-first.rst
d2   CTS        6      -0.115  -1.20   +0.050  n/a       n/a   n/a      c13-spares-first.rst
d3   CTS        6      -0.066  -0.15   +0.050  n/a       n/a   n/a      c13-spares-first.rst
c14  route      6      +0.051  0       +0.043  0         0     n/a      c14-eco-overlap.rst
c15  ECO        6      +0.063  0       +0.056  0         0     855,223  c15-release-2.0.rst
c16  ECO        6      +0.063  0       +0.056  0         0     855,223  c16-release-2.0.rst
d4   ECO        6      +0.224  0       +0.053  0         0     869,208  c17-release-2.1.rst
d5   final      6      +0.076  0       -0.030  0         0     n/a      c17-release-2.1.rst
d6   ECO        6      +0.087  0       +0.019  0         0     n/a      c17-release-2.1.rst
c17  ECO        6      +0.077  0       +0.052  0         0     869,892  c17-release-2.1.rst
c18  ECO        6      +0.077  0       +0.052  0         0     869,892  c18-release-2.1.rst
d7   ECO        6      +0.082  0       -0.024  0         0     n/a      d7-clock-balance.rst
d8   ECO        6      +0.082  0       +0.050  0         0     n/a      d7-clock-balance.rst
d9   ECO        6      +0.151  0       -0.032  0         0     n/a      d7-clock-balance.rst
d10  ECO        6      +0.151  0       +0.042  0         0     n/a      d7-clock-balance.rst
d11  final      6      +0.149  0       -0.003  0         0     n/a      d7-clock-balance.rst
d12  ECO        6      +0.151  0       +0.037  0         0     n/a      d7-clock-balance.rst
d13  ECO        6      +0.269  0       +0.025  0         0     n/a      d7-clock-balance.rst
d14  ECO        6      +0.283  0       +0.054  0         0     n/a      d7-clock-balance.rst
c19  ECO        6      +0.319  0       +0.064  0         0     881,194  c19-release-2.2.rst
d15  ECO        6      +0.314  0       +0.063  0         0     n/a      c19-release-2.2.rst
c20  ECO        6      +0.314  0       +0.063  0         0     881,445  c20-release-2.2.rst
d16  ECO        6      +0.327  0       +0.062  0         0     881,303  d16-eco-margin.rst
c21  ECO        6      +0.327  0       +0.062  0         0     881,303  c21-release-2.3.rst
c22  ECO        6      +0.327  0       +0.062  0         0     881,303  c21-release-2.3.rst
a1   antenna    6      n/a     n/a     n/a     n/a       n/a   n/a      a1-antenna-2.3.rst
d17  ECO        6      +0.261  0       +0.062  0         0     885,932  d17-pin-diodes.rst
c23  ECO        6      +0.261  0       +0.062  0         0     885,932  c23-release-2.4.rst
===  =========  =====  ======  ======  ======  ========  ====  =======  ==========================

Runs c1 to c4 are ``make signoff`` from a clean checkout, and their slack is
sign-off's: c1 of the r3 flow, c2 to c4 of the current one. The DRC count of
c3 is the router checker's count in sign-off (minimum area, after the ECO's
extraction dropped the router's patches); c4 is the signed-off run, and c5 the release run of 1.0. The full sign-off of the e2 database is recorded in ``s1-signoff.rst``, the
function checks of the bench in ``v1-function.rst`` and ``v2-function.rst``,
the tests for the four mutant survivors of run v2 in ``v3-survivors.rst``,
and the test for mutant 32 in ``v4-survivor-32.rst``. Run t1 is the power
breakdown of release 1.0 at the clock-tree stage and seven trees judged there
(its row gives tree t7, the one released, with the flow's slack after the clock-tree
stage's repair); run c6 is the clean-checkout
``make signoff`` of 3c7027b with its figures against c4, and c7 the same of
the release commit eb10b1c, which reproduced c6. Run t2 breaks the insertion
delay of c7's database into the stages of its tree, and run t3 judges the
trees of release 1.2 (its row gives tree I, routed, before the ECO, on
sign-off's extraction). Run c8 is the clean-checkout ``make signoff`` of tree
I, stopped after its electrical check failed on clock fanout, and run c9 the
release run of 1.2, the same of commit b5ad235 (tree K); run c10 repeated it
from 0e133b4, which holds the release commit, and reproduced c9. Run e3 is
the status clear of release 1.3, an ECO on c9's database in a development
build, judged with the ECO configuration, and run e4 the ``--record`` run of
that configuration on e3's database, which read SIGNOFF PASS.
Run c11 is the clean-checkout ``make signoff`` of 356d4f6, which signed off
release 1.3: both configurations read SIGNOFF PASS and every own script
passed, and its 1.3 database is that of e3. Run c12 repeated it from the
release commit 56096ac and reproduced c11.
Run c13 is the first clean-checkout ``make signoff`` of release 2.0 (the
status clear folded into the RTL and the spare islands), which failed
``electrical`` on one SRAM pin at the fast corner and read 24.00 mW; runs d2
and d3 tried two other clock hookups of the spare flops on its placement,
judged at the end of the clock-tree stage.
Run c14 repeated it with the clock hookup of d3 and stopped in the timing
ECO, on a slice register upsized against a locked spare; its row gives the
routed database before the ECO, on sign-off's extraction.
Run c15 is the clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of
d457d34, which signed off release 2.0: SIGNOFF PASS and every own script
passed, with power 23.47 mW against the 23.0 mW target.
Run c16 repeated it from the release commit 95212ed without ``--record`` and
reproduced c15: SIGNOFF PASS with the ``record`` check, the same figures and
the same database.
Runs d4 to d6 laid out the repaired RTL of release 2.1 in development
builds: d4 with the routing stage of 2.0 (routed at -0.096 ns before the
ECO), d5 with setup repaired on every violating endpoint in the routing
stage (its row gives the routed database on sign-off's extraction), and d6
the ECO of d5 with the late clock leaves upsized, which was not kept (its
row gives the flow's extraction at the end of the ECO). Run c17 is the
clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of 2156173: SIGNOFF
PASS, and every own script passed but the clock check, on the register
spread of 0.579 ns.
Run c18 repeated it from ad29d8e, which lists the two missed targets in
``tb/pending``, without ``--record``: SIGNOFF PASS with the ``record``
check, the same figures and database, and every own script passed with the
clock spread open.
Runs d7 to d14 moved the fine balance of the ``clk_eq`` tree to sign-off's
extraction of the routed database (their rows give the end of the ECO, d11
the routed database before it): d7 to d10 and d12 on the 2.1 RTL, d11
stopped, d13 and d14 on the RTL of 2.2 before its capture gates, d14 with
the balance in a stage of its own ahead of the timing ECO. Run c19 is the
clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of 019ac83: SIGNOFF
FAIL on one SRAM output over its capacitance limit, every other check and
every own script passed. Run d15 repeated its balance stage and ECO with the
fix of f760b74. Run c20 is the clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of
f760b74: SIGNOFF PASS with 29 checks, every own script passed, and it wrote
``runs/signoff.csv``.
Its balance stage and timing ECO routed 443 nets again after routing, against
the target of 400, so release 2.2 is not signed off. Run d16 ran the balance
stage and the timing ECO again on c20's routed database, with the ECO's first
round at a margin of 10%, and then ``make signoff``: SIGNOFF PASS, and 264
nets routed again. Run c21 is the clean-checkout ``make signoff
SIGNOFF_ARGS=--record`` of 5844fd9, which sets that margin: SIGNOFF PASS
with 29 checks, every own script passed, its figures and database equal
d16's, and it wrote ``runs/signoff.csv``. Run c22 repeated it from the
release commit b8c0574 without ``--record`` and reproduced c21: SIGNOFF PASS
with the ``record`` check, the same figures and database.
Run a1 rebuilt release 2.3 from c8eff4e through the timing ECO, with
databases bit-identical to c21's, and ran the layout antenna check on its
GDS: 14 gates inside two SRAMs over the cumulative Metal ratio limit of 200,
the worst at 260.1.
Run d17 put a diode beside every SRAM input and every gate that an SRAM
drives, from a1's tree stage through the timing ECO, and ran ``make
signoff``: SIGNOFF PASS with 30 checks, every own script passed, and the
layout antenna check found no gate over its limits.
Run c23 is the clean-checkout ``make signoff SIGNOFF_ARGS=--record`` of
d0e025b: SIGNOFF PASS with 29 checks, every own script passed, the layout
antenna check found no gate over its limits, its databases and figures equal
d17's, and it wrote ``runs/signoff.csv``.
