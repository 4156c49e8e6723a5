Second ECO round on run v5e (run v5e2)
======================================

Run ``v5e`` (run ``v5`` after one ECO round, ``runs/eco_v5.rst``) left
three timing misses in sign-off: setup -2.2 ps at SS on one aligner
endpoint, and hold -5.1, -5.2 and -9.75 ps at SS, TT and FF on input-port
paths (``tone_ready`` into the output stage's head register, ``grp_data``
into the input writer). Run ``v5e2`` is the ECO stage of commit ea4ec20
(the working tree of that commit before its last comment edits and the
shared ``clock_buffer_copy`` procedure) run once more, in a build folder of
its own, with run ``v5e``'s ECO-routed database (``5_eco.odb``) and its
extraction (``6_final.spef``) taken as the routed input.

Cause of the hold misses
------------------------

The flow's own timing of run ``v5e``'s final database, with the three
corners loaded, the SPEF read first and the functional-mode SDC read after
it, gives the same misses as sign-off: -9.5 ps at FF (``grp_data[19]`` to
``u_input_writer/data1[19]``) and -4.9 ps at TT (``tone_ready`` to
``head_data[79]``), against sign-off's -9.75 and -5.2. The ECO round of run
``v5e`` had read the SDC before the SPEF. The SDC picks the port budgets'
reference register (the sign-off helper's ``at_mean_arrival``) from the
arrivals it finds when it is read, so that round's reference was picked on
unannotated clock wires, and it timed these paths at +5.02 ps. With the
SPEF read first, the round's first report reads::

    worst slack max -2.24
    worst slack min -9.52

The global-route stage had the same order, and now reads the SDC again on
its parasitics.

Clocks
------

``make clocks`` had put the core reset's first synchronizer stage 73.6 ps
after the mean arrival at SS on run ``v5e``. Sign-off's clocks check on the
same database passes every item (``runs/eco_v5.rst``): it does not count
the reset inputs' first stages as port registers, since the resets carry
no port budget (asynchronous, bounded by ``set_max_delay
-ignore_clock_latency`` with no hold check). ``scripts/clock_report.tcl``
now leaves ``rst_n`` and ``reg_rst_n`` out as well, and passes on run
``v5e`` in all six mode and corner runs::

    clk: 29055 clock pins, insertion min 510.4 mean 569.6 max 643.2, skew 132.8, 428 port registers within 37.4 of the mean (0 over 47.05), slew max 52.5 (0 pins at 60 or more)
    clock_report func ss: PASS

Three earlier attempts of this round moved that register: to a leaf net
240 um away, and then to a buffer of its own fed from the clock tree's
second level 172 um away. Both were stopped before routing once sign-off's
clocks check had passed without them.

Repair
------

The round (19 min at 8 threads, 10.9 GB) moved no register, resized nine
cells for setup with a 5 ps margin (six up, three to SLVT), and repaired
hold with an 8 ps margin. ``repair_timing -hold`` found 242 endpoints under
the margin, inserted 139 delay cells (HB4xp67) and stopped with
``RSZ-0064`` at -7.7 ps on the head register's inputs. ``flow/hold_cells.tcl``
then gave each of the 69 endpoints left a delay cell at its D pin (49
HB1xp67, 20 HB2xp67), and a second pass found none under the margin::

    [INFO RSZ-0051] Resized 9 instances: 6 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0046] Found 242 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold_cells: round 1, 69 endpoints under 8 ps, 69 delay cells, 0 swaps to a smaller cell, 0 left or noted
    hold_cells: round 2, 0 endpoints under 8 ps, 0 delay cells, 0 swaps to a smaller cell, 0 left or noted
    worst slack max 5.18
    worst slack min 8.03

The new and resized cells' nets had lost their wires in the resizer's own
edits (364 nets without wires, every net of a new or resized cell among
them, checked by listing both databases' instances and nets), so the
script's own count of further nets to route was 0.

Detailed route
--------------

``flow/eco_route.tcl`` (14 threads, jemalloc) found 455 nets without
wires. As in run ``v5e``, its first two passes built workers over the whole
die, each taking about 36 minutes and up to about 46 GB, and they left
fewer violations than run ``v5e``'s round (2,461 and 1,443 there)::

    eco_route: 455 nets without wires
    [INFO DRT-0199]   Number of violations = 1127.
    [INFO DRT-0199]   Number of violations = 771.
    [INFO DRT-0199]   Number of violations = 764.

The next passes worked only around the markers (4 to 6 GB) and left 28
violations, then none after the fifth pass::

    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0267] cpu time = 04:01:07, elapsed time = 00:26:19, memory = 5027.99 (MB), peak = 47822.50 (MB)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:24:12, elapsed time = 00:19:54, memory = 3941.00 (MB), peak = 47822.50 (MB)
    [ERROR ODB-0269] Unable to open /var/cache/alassio_smi/v5e2/flow/reports/5_eco_drc.rpt to write markers
    Error: eco_route.tcl, 49 ODB-0269

The route had ended clean after 2 h 37 min (peak 48.97 GB), but this
run's build folder, made by hand, had no ``reports`` folder for the
router's marker file. The router's error came after the route, and the
script wrote no database, so the routed result was lost. Nothing of this
run's layout has been checked. ``eco_route.tcl`` now makes that folder,
and writes ``5_eco_failed.odb`` before stopping on any error that it
cannot retry. The repaired database (``5_eco_grt.odb``) is kept, so the
route can run again from it.

So the round's route of 455 nets took five passes instead of run ``v5e``'s
nine: pass 0 took about 36 minutes, pass 1 41 minutes, and passes 2 to 4
24, 26 and 20 minutes.

Detailed route, second attempt
------------------------------

``flow/eco_route.tcl`` of commit a8be27c ran again from the kept
``5_eco_grt.odb``, at the same 14 threads, in the same build folder with a
``reports`` folder. The router repeated the first attempt exactly, pass by
pass, and this time wrote the database::

    eco_route: 455 nets without wires
    [INFO DRT-0199]   Number of violations = 1127.
    [INFO DRT-0199]   Number of violations = 771.
    [INFO DRT-0199]   Number of violations = 764.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 27:05:18, elapsed time = 02:42:04, memory = 3658.15 (MB), peak = 47817.41 (MB)
    [INFO ANT-0002] Found 0 net violations.

The stage took 2 h 57 min with a peak of 48.97 GB (``stage_times.txt``:
10,617 s, 48,965,028 kB), 20 minutes more than the first attempt; the
mutants' lockstep runs (``make lockstep``, three jobs) ran beside its
last pass.
The final stage, extraction and GDS then took 71 s, 209 s and 55 s
(1.8 GB at most). The routed picture is ``runs/v5e2_route.png``.

Sign-off of run v5e2
--------------------

The full ``signoff run`` (commit a8be27c, 12 jobs) ran on the final
database. It passed every check it reached in 1 h 55 min, among them
equiv, gatesim, rtl, power, grid, crossings, ir, macros, drc,
electrical and corners. Slack passed every item but one, which asked for
the pending row's removal::

    PASS  drc          3 of 3 items passed, 6583 s
    PASS  electrical   13 of 13 items passed, 6834 s
    PASS  corners      11 of 11 items passed, 6867 s
    FAIL  slack        36 of 37 items passed, 6924 s
            fail pending/*: nothing fails under the pending row alassio_smi:slack: remove the row

That run was stopped there, since it read the pending list at its start
and could not end in a pass, and the row was removed (commit c5eb8b6). A
second full run at that commit (``so_v5e2_full2``, 9 jobs) passed every
check that it reported, slack 36 of 36 items among them, and was ended by
the stop of its session before lvs, routing, ir, clocks and the
constraint checks had reported. ``make signoff`` at commit c9bbb5d then
ran every check on this database (``runs/signoff_v5e2.rst``). An
``--only drc,lvs,routing`` run on the same database ran beside the first
(6 jobs). It passed all three checks in 1 h 9 min (peak 14.3 GB)::

    PASS  lvs          7 of 7 items passed, 1026 s
    PASS  routing      6 of 6 items passed, 3829 s
    PASS  drc          3 of 3 items passed, 4116 s
    figures: wire_length_um=1.1001e+06

The first run's timing reports (``timing/MODE/CORNER/sta.tsv``) have no
negative path in any of the six runs:

==========  ======================================  =========================================
Run         Worst setup (ps)                        Worst hold (ps)
==========  ======================================  =========================================
func SS     +4.5, ``column_pick[0]`` to             +16.3, a scan-in pin of the tone engine
            ``u_aligner/operand_b_sum[66]``
func TT     +98.5, ``tone_ready`` to the output     +13.8, a scan-in pin of the scalar unit
            stage's ``head_data[26]``
func FF     +142.6, the same                        +7.1, ``tone_ready`` to ``head_data[16]``
scan SS     +3,183, ``tone_ready``                  +16.3
scan TT     +3,270                                  +13.8
scan FF     +3,314                                  +7.1
==========  ======================================  =========================================

The highest slew is 287.7 ps of 320 at SS (``u_group_store/_1615_/Y``),
and the highest load 16.1 fF of 23.04 (``u_aligner/multiplier[3].cmul/``
``_09534_/Y``). ``scripts/clock_report.tcl`` passes in all six runs: the
428 port registers lie within 37.4 ps of the mean at SS, 33.4 at TT and
32.5 at FF (limit 47.05), and clock-pin slew is at most 38.6 ps at TT.

==========================================  ========================  ==============================
Figure                                      Run v5e                   Run v5e2
==========================================  ========================  ==============================
Setup, worst at SS                          -2.2 ps (1 endpoint)      +4.5 ps
Hold, worst at SS / TT / FF                 -5.1 / -5.2 / -9.75 ps    +16.3 / +13.8 / +7.1 ps
ECO round: cells resized / added            n/a                       9 / 208
ECO route: passes, time, peak               9, 3 h 29 min, 48.9 GB    5, 2 h 57 min, 48.97 GB
Sign-off checks failing                     slack                     none reached (pending aside)
==========================================  ========================  ==============================

The views and the project's own checks ran on the same database at commit
a8be27c (``make -o`` on its database and GDS, 4 threads)::

    1010 arcs compared, 0 over the tolerance or missing, report in .../view_timing_alassio_smi_ss.rpt
    VIEW TIMING PASS
    1010 arcs compared, 0 over the tolerance or missing, report in .../view_timing_alassio_smi_ff.rpt
    VIEW TIMING PASS
    XCHECK PASS
    SCAN PASS 16 chains, 2137 shift cycles
    utilization: PASS die 249.75 x 248.40 um (62038 um2), aspect 1.005, logic 54.3% and with taps 54.6% of the core outside the macros
    clock_report func ss: PASS
    FIGURE slvt_pct 2.7 (5016 of 184334 cells)
    vt_share: PASS

``clock_report`` passed in the other five mode and corner runs too, and
the ``make`` run ended with status 0. ``make check`` was not run on this build folder, which holds no placement
database; run ``v5e2`` shares run ``v5``'s placement, on which it passed.

Global route of run v6b's tree with this flow (run v6g)
-------------------------------------------------------

The global-route stage of commit ea4ec20 (the SDC read again on
global-route parasitics) ran on run ``v6b``'s clock-tree database at 4
threads, beside the route above. Routing took 12 min 21 s without
overflow, and the timing before repair equals run ``v6b``'s: setup
-137.16 ps and hold -19.15 ps, so the reference register's choice does not
explain that stage's setup. The worst endpoint is
``u_aligner/operand_a_diff[49]``, the aligner's select path of class 1,
which read -63.3 ps at the same point of run ``v5``. Between the two runs
the RTL is the same; the flow changed in the scan chains' stitching (by
clock gate) and in the tree stage's stray-sink moves. Which of them cost
the aligner about 74 ps at global route has not been traced: its routed
path was not read.

The setup repair (949 endpoints under the 30 ps margin) worked for about
65 minutes and ended at -0.91 ps, short of its margin, after resizing 2,241
cells (1,524 of them to another Vt) and inserting 212 buffers. The hold
repair then found 19,178 endpoints under its 20 ps margin at the three
corners::

    [INFO RSZ-0051] Resized 2241 instances: 717 up, 0 up match, 0 down, 1524 VT
    [INFO RSZ-0046] Found 19178 endpoints with hold violations.

The run was stopped there. So the margins of 30 and 20 ps are why this
stage ran for hours on run ``v6b``: the setup margin cannot be met on the
aligner and the repair works until it gives up, and the hold margin puts a
third of all endpoints under repair. The 20 ps hold margin had been sized
from run ``v5``'s gap on input-port paths, which was the reference
register's choice, not the wires. The stage's margins are now 10 ps for
setup and 8 for hold; run ``v6h`` takes run ``v6b``'s tree through it.

Global route with 10 and 8 ps margins (run v6h)
-----------------------------------------------

The same stage with a setup margin of 10 ps and a hold margin of 8 ps
(8 threads) took 33.8 minutes in all, global routing 7 min 39 s of it,
at 6.3 GB. The setup repair took run ``v6b``'s tree from -137.2 ps to
+8.2 ps. The hold repair found 168 endpoints under its margin and left
-15.3 ps on ``tone_ready`` into the output stage's head register, the
paths that the ECO round's hold repair also leaves (RSZ-0064)::

    [INFO RSZ-0094] Found 636 endpoints with setup violations.
    [INFO RSZ-0051] Resized 972 instances: 341 up, 0 up match, 0 down, 631 VT
    [INFO RSZ-0046] Found 168 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% | -15.327 | -117.187 | u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D
    worst slack max 8.23
    worst slack min -15.49

So the stage that had not ended in 3 h on run ``v6b`` ends in 34 minutes,
with the aligner's setup met at global route. The global-route stage now
gives the endpoints that its hold repair leaves delay cells of their own
(``flow/hold_cells.tcl``), as the ECO round does; run ``v6i`` tries that.

Run ``v6i`` (the same with ``flow/hold_cells.tcl`` after the hold repair)
took 42.3 minutes at 6.3 GB. The delay cells met hold, but setup fell on
the same head-register endpoints::

    hold_cells: round 1, 52 endpoints under 8 ps, 52 delay cells, 15 swaps to a smaller cell, 29 left or noted
    hold_cells: round 2, 8 endpoints under 8 ps, 7 delay cells, 7 swaps to a smaller cell, 8 left or noted
    hold_cells: u_tone_engine/output_stage/head_data[2]$_DFFE_PP_/D (setup slack -7.051581 ps with HB1xp67_ASAP7_75t_L)
    worst slack max -14.70
    worst slack min 3.17

The paths from ``tone_ready`` (612 ps of the 941 ps period outside the
block, 0 ps of hold) into the 128 head-register bits leave too narrow a
window at global route for both checks. ``flow/hold_cells.tcl`` keeps its
smallest cell there even with the setup slack below zero, which is a
weakness listed in the script. The global-route stage does not call it,
and those endpoints are left to the ECO round. The lasting fix would be
less fanout or logic behind ``tone_ready`` inside the block, which is an
RTL change and has not been made.
