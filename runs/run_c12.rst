Run c12: a clean make of run c11's flow, and hold cells at narrow windows
==========================================================================

Run ``c12`` is ``make final`` in a clean checkout of commit 0400faf
(the flow of run ``c11``, commits 6da9c57 and a0e8673, with only comments
changed), on an empty build folder, alone on the machine apart from the
trials below, at the Makefile's pinned thread counts (8, and 14 for the
detailed routes). Run ``c11``'s stages were lost with its build machine
while its ECO round's route was running, so this run rebuilds them. Its
ECO stage runs ``flow/hold_cells.tcl`` of commit 555824d: the checkout
was moved to that commit during the detailed route, which changes no
input of the stages before the ECO round (the file is hashed into the
ECO stage's key only).

Stages to the global route
--------------------------

From ``logs/stage_times.txt`` of the run; synthesis took about 2 minutes
and is not timed there.

========================  ==========  ==========
Stage                     Time        Peak
========================  ==========  ==========
floorplan                 33 s        1.1 GB
global placement          3.6 min     2.5 GB
placement and repair      20.2 min    2.2 GB
clock tree and repair     14.6 min    3.9 GB
global route and repair   17.9 min    6.3 GB
========================  ==========  ==========

The global route's repair ended at setup +8.30 ps and hold -9.47 ps
(``logs/5_1_global_route.log``), and the detailed route's markers after
passes 0 to 3 were 42,760, 5,346, 3,277 and 90, each equal to run
``c11``'s: the run repeats run ``c11`` exactly, as the pinned thread
counts should give. This machine is about twice as fast: the detailed
route's passes 0, 1 and 2 took 24 min 10 s, 34 min 43 s and 28 min 14 s,
against 52 min 43 s, 72 min 14 s and 55 min 30 s on run ``c11``'s, at the
same peak (47,834 MB).

Hold cells at narrow windows, tried on the global-route database
----------------------------------------------------------------

Run ``c11``'s ECO repair left setup at -8.60 ps at
``u_tone_engine/output_stage/head_last``'s D pin and -4.29 ps at
``head_data[27]``'s, where ``flow/hold_cells.tcl`` had kept its smallest
delay cell (``HB1xp67``) although setup then fell below zero. Commit
555824d has the script keep, at such an endpoint, whichever of that cell,
a ``BUFx2`` in LVT or SLVT, or no cell leaves the larger of
min(setup - 5 ps, hold - 8 ps).

The two versions of the script were run on run ``c12``'s global-route
database (``5_1_global_route.odb``) by a script that is not part of the
flow: the same global route again, global-route parasitics at SS, FF and
TT, the SDC read as in the stage, ``repair_timing -hold -hold_margin 8``
(65 endpoints, RSZ-0064), then ``hold_cells 8 3``. Each ran at 2 threads
beside the detailed route. Before the hold cells, worst setup was -2.19
ps (``u_aligner/operand_a_diff[49]``) and worst hold -10.31 ps
(``head_last``: setup +41.8 ps, hold -10.3 ps).

==========================  =============================  ==============================
Figure                      ``hold_cells.tcl`` of 0400faf  ``hold_cells.tcl`` of 555824d
==========================  =============================  ==============================
Round 1                     44 endpoints, 44 delay cells,  44 endpoints, 44 cells, 28
                            28 noted with setup under      narrow windows, none left
                            5 ps                           under a margin
Round 2                     2 endpoints, 2 delay cells     2 endpoints, 1 cell, one left
                                                           without a cell
Cells added                 46                             45
``head_last`` D             setup -5.86, hold +10.66       setup +1.49, hold +8.28
                                                           (``BUFx2`` SLVT)
``head_data[7]`` D          setup -12.79                   setup +11.67, hold +1.86
                                                           (no second cell)
Worst setup                 -12.79 ps                      -2.19 ps (the aligner's, as
                                                           before the hold cells)
Setup TNS                   -44.73 ps, 17 endpoints        -2.19 ps, 1 endpoint
                            under zero
Worst hold                  +8.01 ps                       +1.86 ps
==========================  =============================  ==============================

So at global route the old script bought its last 8 ps of hold margin
with up to 12.8 ps of setup below zero on sixteen head-register
endpoints, and the new one leaves those endpoints with positive setup and
hold, with hold under its margin at one (``head_data[7]``, +1.86 ps)
instead. The global-route stage does not call the script (its margins
are left to the ECO round); this trial only compares the two choices on
the same paths. The ECO round of run ``c12`` runs the new script on the
routed database.

Detailed route
--------------

The detailed route ended clean in 9,376 s (2 h 36 min) at 48,981,904 kB
peak, with the markers of run ``c11`` after every pass (42,760, 5,346,
3,277, 90, 9, 8, 8, 0): against run ``c11``'s 4 h 58 min, the same route
on a faster machine.

ECO round
---------

The round (``logs/5_eco.log``) started, as run ``c11``'s, at setup
-17.93 ps and hold -12.68 ps with the extracted parasitics (TNS -95.31
ps). It moved 21 port registers to a leaf net nearer the mean arrival,
mended 21 slew violations (21 buffers, 8 resized cells), resized 30
cells for setup (15 to another Vt) and repaired hold on 218 endpoints,
stopping with RSZ-0064. ``flow/hold_cells.tcl`` then gave 88 endpoints a
cell of their own. Two narrow windows, ``head_last`` and
``head_data[27]`` (the endpoints where run ``c11``'s round had left
-8.60 and -4.29 ps of setup), were left without a cell: with none their
hold was +7.66 and +7.34 ps and their setup +12.44 and +15.72 ps, and
with each cell tried the worse of the two slacks above their margins
(5 ps of setup, 8 ps of hold) was lower than with none. The round ended at setup +3.87 ps, hold +7.34 ps
and no negative setup, estimated for the 302 nets (beside those of the
resizer's own edits) that lost their wires:

=====================  ==================  ==================
Figure                 Run ``c11``         Run ``c12``
=====================  ==================  ==================
``hold_cells.tcl``     of a0e8673          of 555824d
Cells it added         90                  88
Worst setup            -8.60 ps            +3.87 ps
Setup TNS              -12.89 ps           0
Worst hold             +8.00 ps            +7.34 ps
=====================  ==================  ==================

The round's route (``flow/eco_route.tcl``) took 618 nets without wires.
Its first attempt ran pass 0 over the whole die in 29 min 0 s (2,799
violations; run ``c11``'s: 2,786) and pass 1 in 23 min 28 s (1,414), at
47,834 MB peak, and stopped at the start of pass 2 on DRT-1231::

    [ERROR DRT-1231] Pin u_tone_engine/scalar/table_entry\[66\].value\[11\]$_DFF_P_/SI does not have access point
    eco_route: no access to u_tone_engine/scalar/table_entry\[66\].value\[11\]$_DFF_P_/SI, net u_tone_engine/scalar/_03472_ is routed again

The attempt took 3,766 s (48,982,424 kB), and its passes are lost: the
second attempt starts from pass 0 again on the database that the first
wrote (``5_eco_retry.odb``), with 619 nets without wires. The pin is a
scan-in pin of the scalar table, in the patch whose density placement
caps (``runs/place_c11.rst``), on a net that had kept its wires through
the repair (hence 619 nets without wires against 618).
The second attempt repeated the first attempt's passes (2,799 and 1,414
violations, in about 52 min) and stopped at the start of pass 2 again,
on another scan-in pin of the table::

    [ERROR DRT-1231] Pin u_tone_engine/scalar/table_entry\[69\].value\[9\]$_DFF_P_/SI does not have access point

So each attempt costs about an hour and ends where the first did, as
run ``c9``'s retries did. The third attempt had started when this was
written; the final database, the views, ``make scan-en`` on the final
layout and ``signoff`` have not been run on run ``c12``.
