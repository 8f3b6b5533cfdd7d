Run e2: ECO on the routed database of run r3
=============================================

``make eco`` at commit 1d898f5 on the final database of run r3, with
sign-off's parasitics of that database (``scripts/eco_parasitics.sh``). A
first attempt stopped in legalization (DPL-0033): the drivers upsized for
slew and capacitance were resized before the stage noted each cell's master,
so they were taken as unchanged and locked beside their neighbours. The
upsizing now comes after that note.

======================================  ===========  ==========  ==========
Step                                    Setup, slow  Hold, slow  Hold, fast
                                        (ns)         (ns)        (ns)
======================================  ===========  ==========  ==========
start, sign-off's parasitics            -0.896       -0.089      -0.124
21 drivers upsized, repair_design       +0.014       -0.089      -0.124
setup repair                            +0.050       -0.089      -0.124
hold repair (81 buffers)                +0.050       +0.071      +0.043
end, flow's extraction after routing    +0.027       +0.089      +0.046
======================================  ===========  ==========  ==========

Before the repair, sign-off's parasitics put 19 pins over the 300 fF
capacitance limit, almost all placement buffers of the smallest size on long
trellis wires, and two nets into clock-gate enables over the slew limit. They went one size up
(``sg13g2_buf_1`` to ``sg13g2_buf_2``, three flops to ``sg13g2_sdfrbpq_2``,
two gates feeding clock-gate enables to their ``_2`` versions), and
``repair_design`` added six buffers. 108 cells were new or resized, nine
neighbours were freed for legalization, and 715 nets were routed again. The
antenna repair added 37 diodes before detailed routing and 5 after it, in one
more round. Detailed routing ended with no violation and the antenna check
found none.

The "end" row is the flow's extraction, which now scales capacitance per
corner as sign-off does. Sign-off's own reading of this database is in the
sign-off record.
