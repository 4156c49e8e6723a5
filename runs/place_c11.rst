Run c11: room for the scalar table's clock tree
================================================

Run ``c9``'s detailed route spent its passes 5 to 13 (3 h 4 min) on one
cluster near (77.6, 28.2) um, and after run ``c10``'s second pass 31% of the
markers lay in the patch below the scalar table (``runs/runs.rst``). This
record reads that patch on run ``c10``'s databases, tries four changes at
global placement and five settings of the tree builder, and takes one of
them, a partial placement blockage, through the global route as run
``c11``. Every run here started from run ``c10``'s floorplan database
(commit 98f902d, same synthesis), each in a build folder of its own, and
several shared the machine, so their stage times are longer than a run
alone would take.

Densities are from ``scripts/density_map.tcl``: the standard-cell area
whose centre lies in a 10 um bin over the bin's 100 um2, macros left out.
The patch is x = 70 to 120 um, y = 10 to 50 um.

Cause
-----

The table (``rtl/smi_scalar_unit.v``) is 128 entries of 36 registers, each
entry behind a clock gate of its own, read through a one-hot AND-OR tree.
The placer puts each bit's 128 registers near that bit's read tree, so
every entry's registers span the whole table, about 55 by 50 um
(registers x 66.4..120.6 um, y 6.3..54.2 um, 5th to 95th percentile).

On run ``c10`` the patch held 0.61 to 0.68 of its area after global
placement, at the placer's density of 0.72, and 0.71 to 0.90 after the
clock tree; the ten densest bins of the die were all in it. Between the
two the tree builder added, for each of the 128 gated clocks, a ``BUFx12``
root and four ``BUFx12`` leaves, 147.2 um2 in the patch, and moved the 128
clock gates from the decoder at y = 2 to 13 um into the middle of their
registers (6.0 um2 of clock gates in the patch before, 33.3 after). A tree
built alone on run ``c10``'s placed database moved them the same way, so
it is the builder's own doing and not a later repair.

Settings of the tree builder
----------------------------

Each was one tree build on run ``c10``'s ``3_place.odb`` at one thread,
with the flow's options and the macro clock pins taken off, then the clock
cells in the patch counted:

=====================================  =====================================  ======================
Setting                                Clock cells, whole die                 In the patch, um2
=====================================  =====================================  ======================
flow's options                         3,000 ``BUFx12``, 256 ``BUFx8``,       ``BUFx12`` 147.2,
                                       142 ``ICGx1``                          ``ICGx1`` 33.3
``-sink_clustering_buffer BUFx4f``     848 ``BUFx12``, 2,452 ``BUFx4f``       ``BUFx12`` 140.0
``-sink_clustering_size 40`` and       1,324 ``BUFx12``, 164 ``BUFx8``        ``BUFx12`` 147.2
``-sink_clustering_max_diameter 80``
both of the above                      690 ``BUFx12``, 634 ``BUFx4f``         ``BUFx12`` 140.0
clock gates fixed before the tree      3,001 ``BUFx12``                       ``BUFx12`` 140.4,
                                                                              ``ICGx1`` 5.5
=====================================  =====================================  ======================

The table's 36-register trees are built as two levels of the H-tree, not
from sink clusters, so neither clustering setting reaches them. Fixing
the clock gates keeps them out of the patch, but their roots stay in it.
None of these settings was taken into the flow.

Changes at global placement
---------------------------

===========  ==========================================  ==================================================
Run          Change                                      Result
===========  ==========================================  ==================================================
``c11p``     three sites of padding on each side of      the placer's movable area stayed 32,463.35 um2 with
             every table register                        and without it: global placement ignores padding
                                                         set on instances; stopped
``c11b``     partial blockage at 50% over x 65-125,      bins under it 0.28-0.36 after global placement,
             y 5-55 um                                   the table moved to x 78.3..134.8, y 16.9..79.9 um
                                                         with bins at 0.63-0.68 beside it; not pursued
``c11d``     placer density 0.65 instead of 0.72         patch 0.51-0.64 after global placement; WNS -2.28
                                                         ps after placement (``c10``: -1.82); after the
                                                         tree the densest bin 0.82, hold -20.17 ps; stopped
                                                         after the tree
``c11``      partial blockage at 79% over x 55-130,      see below; taken into the flow
             y 2.16-65 um, removed after global
             placement
===========  ==========================================  ==================================================

A partial blockage caps the placer's density under it at its share of
the target, so 79% of 0.72 is about 0.57. The blockage is removed before
the database is written. With it left in, the legalizer on run ``c11``'s
global placement had not ended after 900 s (stopped by a time-out); without
it, reading the database and legalizing took 9.27 s in all.

Run c11
-------

``flow/place_global.tcl`` at commit 24a3c49 with the blockage, and the
rest of the flow unchanged, at 7 threads:

==========================  ===========================  ===========================
Figure                      Run ``c10``                  Run ``c11``
==========================  ===========================  ===========================
Patch after global place    0.61-0.68                    0.49-0.56
Table registers             x 66.4..120.6, y 6.3..54.2   x 63.6..123.7, y 7.4..62.2
WNS after placement         -1.82 ps                     +2.13 ps
After the tree: WNS, hold   +0.17 ps, -8.59 ps           +9.68 ps, -11.69 ps
Area after the tree         35,713 um2                   35,739 um2
Patch after the tree        0.71-0.90                    0.52-0.77
Densest bin of the die      0.90 at (100, 20) um         0.77 at (100, 30) um
Clock cells in the patch    147.2 um2 ``BUFx12``,        115.2 um2 ``BUFx12``,
                            33.3 um2 ``ICGx1``           31.8 um2 ``ICGx1``
==========================  ===========================  ===========================

After the tree the patch is no longer the densest part of the die: its two
densest bins, 0.77 and 0.72, are followed by bins of 0.70 to 0.74 near
x = 180 to 230 um. Whether the
detailed route's last passes leave the patch is judged by the route
itself, in ``runs/runs.rst``.

Detailed route
--------------

The flow's detailed route (``DRT_END_ITER=4``, 14 threads, alone on the
machine) ran twice on run ``c11``'s global-route database at commit
a0e8673 (the flow of 6da9c57). The first run was stopped by the end of a
working session in its pass 3; the second is ``make final`` started
again on the same database, and gave the same counts pass by pass. The
patch below counts the markers of the router's reports
(``5_route_drc.rpt-N.rpt``) whose box starts at x = 60 to 120 um and
y = 0 to 50 um, the patch in which 31% of run ``c10``'s markers lay
after its pass 1.

====  ==================================  ===============  =========================
Pass  Second run: time, violations        First run: time  Run ``c10``: time,
      (in the patch)                                       violations (in the patch)
====  ==================================  ===============  =========================
0     52 min 43 s, 42,760                 58 min 51 s      49 min, 43,854
1     72 min 14 s, 5,346 (1,097, 20.5%)   72 min 44 s      74 min, 5,685 (1,753,
                                                           31%)
2     55 min 30 s, 3,277 (799, 24.4%)     64 min 46 s      n/a
3     37 min 23 s, 90 (59, 65.6%)         stopped          n/a
4     37 min 7 s, 9 (6), guides tiles                      n/a
5     5 min 4 s, 8 (5), guides tiles                       n/a
6     3 min 7 s, 8 (5), guides tiles                       n/a
7     25 min 53 s, 0, stubborn tiles                       n/a
====  ==================================  ===============  =========================

Pin access and track assignment took 8 min, and the peak memory was
47,844 MB, in passes 0 to 2. The router did not stop after pass 4: the
flow gives it ``-droute_end_iter 4``, and after passes 0 to 3 over the
die, passes 4 to 6 worked over the tiles of the remaining markers
("guides tiles") and it went on with pass 7 over its stubborn tiles, as
run ``v4``'s route, which had no end set, did (``runs/route_v4.rst``). Pass 4 ran 37 min at 57 min of CPU, so mostly
on one thread. Pass 7 ended with no marker. The route
took 4 h 49 min in the router (52 h 2 min of CPU) and the stage 4 h 58
min at 48,992,024 kB peak resident memory (``logs/stage_times.txt``),
with 1,138,527 um of wire and 1,808,288 vias; the ECO round then started
on its database.

After pass 2 the densest 25 um square of the die was still x = 100 to
125 um, y = 25 to 50 um, the east end of the table, with 322 markers
(9.8%); after pass 3 it held 35 of the 90. Of the eight markers left
after pass 6, five lie at x = 83 um, y = 38 to 46 um in the patch, M3
spacing between ``VSS`` and nets of the table, two of them clock nets
of its entries 25 and 37; the other three are M3 spacing to ``VSS`` at
(207.7, 129.0), (164.5, 115.6) and (78.1, 187.4) um. The blockage took
the patch's share of the markers after pass 1 from 31% to 20.5% and the
route from 53 markers after pass 4 (run ``c9``) to 9, and left the first
three passes as long as before: the whole-die passes, not the patch, set
their length. The patch held most of the last markers, and pass 7 cleared them in 26
min, where run ``c9`` spent 3 h 4 min there.

ECO round
---------

The ECO round (``flow/eco.tcl``) started on the routed database with its
extracted parasitics at setup -17.93 ps and hold -12.68 ps, the worst of
its corners (``logs/5_eco.log``). Its repair left hold at +8.00 ps and
setup at -8.60 ps (TNS -12.89 ps), estimated for the wires that it
removed: the hold repair stopped with RSZ-0064, and
``flow/hold_cells.tcl`` then put 90 delay cells at the endpoints left
under 8 ps, two of which it noted as taking setup below zero even with
the smallest delay cell, ``u_tone_engine/output_stage/head_last``'s D
pin (-8.60 ps) and ``head_data[27]``'s (-4.29 ps). So the round closes
hold and not setup at these two output-stage endpoints: a setup miss of
up to 8.6 ps is to be expected at sign-off unless the routed wires give
it back. 620 nets lost their wires; the round's route had not ended when this
was written.
