Sign-off of run v5e2 by make signoff
====================================

Outcome: ``make signoff`` at commit 77be17d on run ``v5e2``'s database
ended ``SIGNOFF PASS`` (second run below). The first, at commit c9bbb5d,
failed only ``record``.

What ran
--------

``make signoff`` at commit c9bbb5d on run ``v5e2``'s final database
(``runs/eco_v5e2.rst``), the database kept from its ECO round, with the
database, GDS, views and run ``v5``'s placement (which run ``v5e2`` keeps)
taken as they are::

    make signoff BUILD=.../v5e2/flow NUM_CORES=14 SIGNOFF_OUT=.../so_make \
        KEEP="$B/6_final.odb $B/6_final.gds $B/views/alassio_smi.lef $B/3_1_place_global.odb" \
        -o $B/6_final.odb -o $B/6_final.gds -o $B/views/alassio_smi.lef -o $B/3_1_place_global.odb

The ``signoff`` command ran with 14 jobs and the project's own checks
beside it with 4 threads. The whole target took 12,041 s (3 h 21 min);
``/usr/bin/time`` gave 18.0 GB as its largest resident size. The two
single-step routes of ``runs/route_steps.rst`` ran beside it, each in a
memory cgroup of its own, and the clean ``make`` of the same commit ran
beside it from the run's second hour.

The first try of this run, started from an uncommitted Makefile with
``make -n``, ran the sign-off command for real (make runs a recipe line
that holds ``$(MAKE)`` even under ``-n``); it was stopped after its
mutants check and is not counted. A plain ``signoff run`` started before
it was stopped after 10 minutes for the same reason.

The command's lines
-------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  size         2 of 2 items passed, 120 s
    PASS  structure    7 of 7 items passed, 218 s
    PASS  bench        16 of 16 items passed, 257 s
    PASS  coverage     3 of 3 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 664 s
    PASS  crossings    7 of 7 items passed, 1685 s
    PASS  gatesim      24 of 24 items passed, 1809 s
    PASS  rtl          7 of 7 items passed, 2190 s
            note: not a full proof: 1060 of 87959 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 2378 s
    PASS  electrical   13 of 13 items passed, 6031 s
    PASS  parasitics   3 of 3 items passed, 6043 s
    PASS  slack        36 of 36 items passed, 6055 s
    PASS  corners      11 of 11 items passed, 6055 s
    PASS  exceptions   3 of 3 items passed, 9234 s
    PASS  constrained  19 of 19 items passed, 9236 s
    PASS  clocks       16 of 16 items passed, 9236 s
    PASS  sdc          21 of 21 items passed, 9237 s
    PASS  placement    4 of 4 items passed, 9249 s
    PASS  lvs          7 of 7 items passed, 9390 s
    PASS  grid         7 of 7 items passed, 9540 s
    PASS  macros       7 of 7 items passed, 9722 s
    PASS  power        4 of 4 items passed, 10239 s
    PASS  ir           2 of 2 items passed, 11126 s
    PASS  routing      6 of 6 items passed, 11993 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       11 of 18 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
            fail excepted_endpoints: 144, recorded as 152 (within 0.02)
            fail hold_slack_ns: 0.007147, recorded as -0.034513 (within 0.0188)
            fail power_mw: 118.2, recorded as 120.97 (within 2.42)
            fail setup_slack_ns: 0.004526, recorded as -0.35988 (within 0.0188)
            fail synth_cells: 1.6708e+05, recorded as 1.7142e+05 (within 3.43e+03)
            fail wire_length_um: 1.1001e+06, recorded as 1.2449e+06 (within 2.49e+04)
    SIGNOFF FAIL alassio_smi (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Frozen, rebuilt, antenna, levels and faults had nothing to judge (no
frozen or rebuilt view, no antenna rules in the kit, no hardened block,
no listed fault).

Every check passed except ``record``, which compares the run's main
figures with ``runs/signoff.csv``. That file still held the figures of
the last run that wrote it, the full run on run ``v3`` at commit ccbe234
(setup -0.360 ns, 1.2449e+06 um of wire): the full runs since were made
without ``--record``, which is what writes it. The run's own figures are
the ones that the other checks passed on. The cause is in the project's
record, not in the layout.

Figures
-------

From the run's ``report.json``:

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Setup, worst (func)            +4.5 ps at SS, +98.5 at TT, +142.6 at FF
Hold, worst (func)             +16.3 ps at SS, +13.8 at TT, +7.1 at FF
Setup, worst (scan_shift)      +3,183 ps at SS
Port skew                      45.0 ps (sign-off's figure; window 47.05)
Clock                          latency 569.3 ps at SS, skew 132.4 ps,
                               slew 38.6 ps
Power at TT, workload          118.2 mW (macros 36.1 mW, an estimate: the
                               macro's Liberty is typical only, 3 mW each
                               as set)
IR drop                        7.09 mV, 1.13% of 0.63 V
Wire                           1.1001e+06 um, 1,846,693 vias, no router
                               violation
Cells                          167,083 synthesized, 184,334 placed
Timed endpoints                118,636, 144 of them under an exception
=============================  ==============================================

The project's own checks
------------------------

All passed (``build/flow/logs/own_checks.log`` of the build folder)::

    PASS 29091 of 29091 scan flops on the 16 chains
    XCHECK PASS
    SCAN PASS 16 chains, 2137 shift cycles
    utilization: PASS die 249.75 x 248.40 um (62038 um2), aspect 1.005, logic 54.3% and with taps 54.6% of the core outside the macros
    clock_report func ss: PASS
    clock_report func ff: PASS
    clock_report func tt: PASS
    clock_report scan_shift ss: PASS
    clock_report scan_shift ff: PASS
    clock_report scan_shift tt: PASS
    vt_share: PASS
    VIEW TIMING PASS
    VIEW TIMING PASS

``make check`` ran on run ``v5``'s placement, the one run ``v5e2``
keeps, and passed each of its floorplan and scan items. ``clock_report``
at SS in ``func``::

    clk: 29055 clock pins, insertion min 510.2 mean 569.3 max 642.6, skew 132.4, 428 port registers within 37.4 of the mean (0 over 47.05), slew max 52.5 (0 pins at 60 or more)

Clean make of the same commit (run c9)
--------------------------------------

``make NUM_CORES=6`` in a clean checkout of commit c9bbb5d, with ``build``
a link to an empty folder, ran beside the sign-off run. Its stage times
(``logs/stage_times.txt`` and the files' times):

==============================  ==========  ========  ===========================
Stage                           Time        Peak      Flow's figures at its end
==============================  ==========  ========  ===========================
synthesis                       3 min 5 s   0.5 GB    167,089 cells
floorplan                       68 s        1.1 GB
global placement                9.4 min     2.5 GB
placement and its repair        45.9 min    2.1 GB    setup -1.82 ps
clock tree and its repair       25.0 min    3.9 GB    setup +0.17, hold -8.59 ps
global route and its repair     30.3 min    6.3 GB    setup +1.53, hold -9.33 ps;
                                                      no overflow
==============================  ==========  ========  ===========================

The global route of this flow (scan chains stitched by clock gate, the
repair on global-route parasitics with 10 and 8 ps margins) read setup
-75.6 ps and hold -5.1 ps before its repair, and left hold at -9.3 ps for
the ECO round, as run ``v6h`` did. Its detailed route started at 14
threads and was stopped within a minute to start it again at 8 threads
in a memory cgroup of 44 GB, as a fourth memory attempt: the runs of
``runs/route_v3.rst`` had peaked at 34.9 GB at 8 threads and 35 to 43 GB
at 14. That route was stopped 42 minutes in, to free the memory for the record
run below. Its log, written in blocks, ends before the first pass, but
pin access takes about 10 minutes at 8 threads, so the router had been
in its first pass for about half an hour; the cgroup's largest use by
then was 41.8 GB (page cache included), with no failure to allocate
counted. So 8 threads did not bring the first pass far under 44 GB
either, though its peak was not seen. The stages up to the global route are kept in the build
folder, so the next ``make`` there starts at detailed routing.

Renewing the record
-------------------

A ``signoff run --only size,placement,exceptions,slack,power,routing,goals,record
--record`` on the same database (14 jobs) renews the figures of the checks
that it runs. It ran at commit 6396677 (1 h 58 min, 14.3 GB) and wrote
the figures of run ``v5e2`` to ``runs/signoff.csv``::

    PASS  size         2 of 2 items passed, 59 s
    PASS  placement    4 of 4 items passed, 201 s
    PASS  power        4 of 4 items passed, 3248 s
    PASS  slack        36 of 36 items passed, 4038 s
    PASS  exceptions   3 of 3 items passed, 6171 s
    PASS  routing      6 of 6 items passed, 7048 s
    ERROR goals        3 of 4 items passed, 0 s
            error tone_lane_cycles: this run measured no figure bench_cycles_per_tone; ...
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=1.6708e+05 die_area_um2=62038 core_area_um2=59905 cell_area_um2=27928 wire_length_um=1.1001e+06 power_mw=118.2 period_ns=0.941 setup_slack_ns=0.004526 hold_slack_ns=0.007147 exceptions=14 excepted_endpoints=144 max_delays_ns=10.941 die_aspect=1.0054

The goals error is this run's choice of checks: the goal
``tone_lane_cycles`` is computed from the bench's figures, and the bench
was not among the checks run (it passed 4 of 4 in the ``make signoff``
run above). With ``--record`` the record check writes instead of
comparing. A second ``make signoff`` on the same database, with
``SIGNOFF_ARGS=--record``, was started at commit 77be17d; it follows.

Second make signoff: SIGNOFF PASS
---------------------------------

``make signoff`` at commit 77be17d, on the same database with the same
files kept, and ``SIGNOFF_ARGS=--record``. It read ``signoff/pending``
with the three project rows of the flow's targets and no row of a
sign-off check. It took 8,177 s (2 h 16 min, 17.0 GB at most by
``/usr/bin/time``), with the record run above beside it for its first
two hours, and make ended with status 0::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 91 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  structure    7 of 7 items passed, 160 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 336 s
    PASS  equiv        6 of 6 items passed, 555 s
    PASS  mutants      2 of 2 items passed, 598 s
    PASS  gatesim      24 of 24 items passed, 1428 s
    PASS  drc          3 of 3 items passed, 1814 s
    PASS  rtl          7 of 7 items passed, 1869 s
    PASS  crossings    7 of 7 items passed, 2479 s
    PASS  lvs          7 of 7 items passed, 2852 s
    PASS  power        4 of 4 items passed, 4154 s
    PASS  electrical   13 of 13 items passed, 4515 s
    PASS  parasitics   3 of 3 items passed, 4522 s
    PASS  slack        36 of 36 items passed, 4528 s
    PASS  corners      11 of 11 items passed, 4528 s
    PASS  grid         7 of 7 items passed, 4624 s
    PASS  exceptions   3 of 3 items passed, 6500 s
    PASS  constrained  19 of 19 items passed, 6501 s
    PASS  clocks       16 of 16 items passed, 6502 s
    PASS  sdc          21 of 21 items passed, 6502 s
    PASS  placement    4 of 4 items passed, 6720 s
    PASS  macros       7 of 7 items passed, 6852 s
    PASS  ir           2 of 2 items passed, 7222 s
    PASS  routing      6 of 6 items passed, 8167 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS alassio_smi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first run's (setup +4.5 ps at SS, hold +7.1 ps at
FF, 118.2 mW, 1.1001e+06 um of wire); of the file's figures only
``timed_endpoints`` changed, from run ``v3``'s 118,124 to 118,636. The
project's own checks beside it passed as in the first run (``XCHECK
PASS``, ``SCAN PASS 16 chains, 2137 shift cycles``, utilization,
``clock_report`` in all six runs, ``vt_share: PASS``, ``VIEW TIMING
PASS`` at SS and FF, and every floorplan and scan item of ``make
check``).
