Runs
====

Each row is one run of the flow. WNS and TNS are setup slack at the slow
corner in ns, hold is the worst hold slack, overflow is the global-route
overflow and DRC the detailed-route violation count. Area is the standard
cell area in um2. Slack of the final stage is sign-off's, on its own extraction.

===  =========  =====  ======  ======  ======  ========  ===  =======  ======================
Run  Stage      LANES  WNS     TNS     Hold    Overflow  DRC  Area     Record
===  =========  =====  ======  ======  ======  ========  ===  =======  ======================
p1   placement  8      +1.198  0       n/a     n/a       n/a  994,268  p1-first-synthesis.rst
p2   placement  6      -3.009  -40.38  n/a     n/a       n/a  733,346  p2-booth-ripple.rst
p3   placement  6      -0.190  -1.32   n/a     n/a       n/a  737,100  p3-han-carlson.rst
p4   placement  6      -0.984  n/a     n/a     n/a       n/a  n/a      p4-metric-gap.rst
r1   final      6      -0.887  -56.85  -0.279  0         0    844,490  r1-first-full-pass.rst
===  =========  =====  ======  ======  ======  ========  ===  =======  ======================
