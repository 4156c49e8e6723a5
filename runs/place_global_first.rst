First global placement
======================

The first global placement of the 333,084-cell netlist (the synthesis of
``runs/synth_first.rst`` with the RTL of that hour) ran a full Nesterov
placement with ``-skip_io`` to order the pins, then a timing-driven and
routability-driven placement at a target density of 0.62. The placer
raised the density itself::

    [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
    Automatically adjusting to uniform density 0.7100.

The first pass took about 15 minutes. In the second, the first
timing-driven round started at iteration 278::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 278, overflow: 0.632, keep resizer changes at: 1, HPWL: 1486141334
    [INFO RSZ-0038] Inserted 2255 buffers in 492 nets.

and then printed nothing for 25 minutes, running on one thread. We
stopped it 43 minutes into the stage.

Cause and fix. The net reweighting of timing-driven placement times the
whole design after each repair, which at this size takes longer than the
rest of the stage. The pin ordering needs only rough positions. The stage
now orders pins after the quick initial placement alone
(``-skip_nesterov_place``) and runs one routability-driven placement at a
density of 0.72, leaving timing to the repair steps after placement.

==============================  ===================  =================
Setting                         Before               After
==============================  ===================  =================
pin-ordering placement          full Nesterov        initial only
main placement                  timing, routability  routability
target density                  0.62 (raised 0.71)   0.72
stage time                      over 43 min,         see ``runs.rst``
                                stopped
==============================  ===================  =================

What was not checked: whether timing-driven placement would have given
better slack after the tree. That comparison would cost more than an hour
per run at this size.
