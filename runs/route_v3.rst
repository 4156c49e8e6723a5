Run v3: global and detailed routing
===================================

Run ``v3`` took the clock-tree database of commit 566b5ef into routing with
commit aca64ca (no repair on global-route parasitics). The global route
needed 27 of its 30 congestion iterations and ended without overflow
(17 minutes)::

    M2             1309015        590005           45.07%             0 /  0 /  0
    M3             1852664        826106           44.59%             0 /  0 /  0
    M4             1423467        344954           24.23%             0 /  0 /  0
    M5             1457283        232314           15.94%             0 /  0 /  0
    M6             1009104        115072           11.40%             0 /  0 /  0
    M7             1077790         38342            3.56%             0 /  0 /  0
    Total          8129323       2146793           26.41%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1584118 um

On global-route parasitics the design read worse than after the tree:

==============================  ====================  ======================
Figure (ps)                     Tree, placement RC    Global route RC
==============================  ====================  ======================
Setup WNS at SS                 -62.7                 -260.8
Setup TNS at SS                 -1,507                -13,570
Hold WNS (worse of SS and FF)   -27.8                 -58.6
==============================  ====================  ======================

An earlier try of the same stage, with ``repair_design`` and
``repair_timing`` on global-route parasitics, was stopped on a trial
database after 25 minutes in ``repair_design``. Every buffer made the
router update the congested neighbourhood of the net (the stack showed
``GlobalRouter::updateDirtyRoutes`` under ``ensureWireParasitic``), so that
repair was taken out of the stage.

The detailed route was then killed by the kernel, with nothing else running
on the machine. Its memory grew with the share of the first pass that was
done, not with the number of threads (8)::

    [INFO DRT-0267] cpu time = 00:00:03, elapsed time = 00:00:03, memory = 8991.89 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:23, memory = 20663.22 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:09:34, memory = 37321.05 (MB).
        Completing 30% with 17345 violations.
        elapsed time = 00:13:52, memory = 44234.09 (MB).
        Completing 40% with 17345 violations.
    make: *** [Makefile:86: build/flow/5_route.odb] Killed

The machine has 48 GB and no swap. We added 48 GB of swap on the machine
(outside the repository) and split the detailed route into a stage of its
own (``flow/detail_route.tcl``), which starts from the saved global route
and so skips the 17 minutes of global routing on a retry.

The retry from the saved global route (commit 89d269b, 8 threads, with the
swap in place) followed the same curve::

        Completing 10% with 0 violations.
        elapsed time = 00:04:39, memory = 16727.80 (MB).
        Completing 30% with 17345 violations.
        elapsed time = 00:13:33, memory = 40304.38 (MB).
        Completing 50% with 17345 violations.
        elapsed time = 00:35:04, memory = 44422.42 (MB).
        Completing 60% with 33034 violations.
        elapsed time = 00:50:01, memory = 45326.38 (MB).

Later in the same pass::

        Completing 70% with 33034 violations.
        elapsed time = 01:11:01, memory = 46610.21 (MB).
        Completing 80% with 46104 violations.
        elapsed time = 01:18:55, memory = 47249.03 (MB).

From there it swapped 8 GB and reported no further progress for the next
40 minutes, so it did not finish its first pass within the session.

Memory of the first pass
------------------------

The violation count of the first pass stays at 0 up to 20% and then jumps
to 17,345 at 30%, and again at 60% and 80%. The router therefore commits
its results in a few large steps, and holds every worker of such a step in
memory until the step is committed. This is read off the counts; the
router's source was not read.

A third try from the same saved global route ran the router on jemalloc
(Debian's ``libjemalloc2``, by ``LD_PRELOAD``), still with 8 threads. The
resident size was sampled once a minute with ``ps``:

==========  ======================  ===================  ==================
Point       Router's own line       Resident size,       Resident size,
                                    C library (retry)    jemalloc
==========  ======================  ===================  ==================
10%         elapsed 4:48            16.7 GB              16.0 GB
20%         elapsed 10:29           37.3 GB (first try)  31.5 GB
peak        between 20% and 30%     n/a                  34.9 GB
30%         elapsed 14:08           40.3 GB              9.7 GB
40%         elapsed 30:05           44.4 GB (at 50%)     25.9 GB
==========  ======================  ===================  ==================

With the C library's allocator the memory of the first committed step was
kept by the process after the commit, and the next step came on top of it.
With jemalloc it was given back: the resident size fell from 34.9 GB to
6 GB within two minutes of the commit. The peak of a step, 35 GB, fits the
machine. The Makefile now runs both detailed routes (the stage and the ECO
stage's) on jemalloc, and the ECO stage's detailed route in a session of
its own, without the timing data of the repair session
(``flow/eco_route.tcl``).

That try was stopped at 40% of the first pass, 30 minutes in, to run the
router with 14 threads instead of 8: the first pass alone was on course
for about 75 minutes. The detailed routes run alone on the machine, so
their thread count is pinned at 14 (``DRT_THREADS``), and a run at another
count is not taken to give the same wires.

Detailed route at 14 threads on jemalloc
----------------------------------------

The fourth try (same saved global route, 14 threads, jemalloc) took 7
minutes for pin access and 65 minutes for the first pass, which ended with
these lines::

        Completing 100% with 58082 violations.
        elapsed time = 01:05:10, memory = 5220.38 (MB).
    [INFO DRT-0199]   Number of violations = 76310.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1031      0    796      0     85      0    112      0
    EOL                  0      0   3625      0   1017      0    681      0    125      0     44      0     11
    Metal Spacing      198      0   1864      0   5094      0   1961      0    954      0    461      0    146
    Recheck             30      0   9291      0   6259      0   1916      0    584      0    129      0     19
    Short                0      4   6274    324   2442     68   1408     89    589     18    272     20     98
    eolKeepOut           0      0  20298      0   3472      0   3487      0    705      0    255      0     54
    [INFO DRT-0267] cpu time = 14:20:46, elapsed time = 01:05:19, memory = 3614.99 (MB), peak = 47815.07 (MB)

The peaks of its four steps were 35 to 43 GB resident (47.8 GB with the
2 GB that went to swap). M2 holds 41,352 of the 76,310 violations, most of
them end-of-line keep-outs: the cells' pins are reached on M2, whose global
route adjustment was 0.25 like every other layer's, against 45% use in the
global route (M4 to M7: 24% to 4%).

That try was stopped 18 minutes into its second pass, at 10% of it
(7:29 elapsed, 76,310 violations carried), because the second pass was on
course to take longer than the first, which left no time in the session for
the final stage, the GDS and the sign-off run. ``DRT_END_ITER`` now bounds
the passes. The router counts passes from 0: on the flow's gcd example,
``-droute_end_iter 1`` ran two passes (63, then 9 violations) and
``-droute_end_iter 0`` one.

A run with ``DRT_END_ITER=0`` repeated the first pass line for line
(76,310 violations, 01:06:08 elapsed, peak 47,820 MB) and then stopped in
the stage script before writing its database (``invalid command name
"uild/5_route.odb"``): the script had been edited, one comment line longer,
while the run was reading it. The run after it reads a copy of the script
made at its start.

Routed database of run v3
-------------------------

The next run (``DRT_END_ITER=0``, 14 threads, jemalloc) wrote
``5_route.odb``. Its first pass gave the same figures as the two before it::

    [INFO DRT-0267] cpu time = 01:41:39, elapsed time = 00:07:19, memory = 1454.97 (MB), peak = 1617.88 (MB)
    ...
    [INFO DRT-0199]   Number of violations = 76310.
    [INFO DRT-0267] cpu time = 14:01:50, elapsed time = 01:03:54, memory = 3586.36 (MB), peak = 47822.20 (MB)
    Total wire length = 1244889 um.
    Total number of vias = 2118671.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

This layout is routed but not clean: its 76,310 violations stand, and the
ECO stage was left out (``FINAL_INPUT=5_route``). It goes to the final
stage, the GDS and the sign-off command as it is, to be judged whole.

The final stage first stopped with ``[ERROR DPL-0050] No fillers found for
SLVTN``: the SLVT cells need the SLVT fillers. With both fillers' flavours
listed it placed 763,520 filler cells.

Next for routing: the first pass leaves 41,352 violations on M2, with M2
and M3 at 45% use in the global route and M5 to M7 at 16% to 4%. Higher
global-route adjustments on M2 and M3 than above them move wires up before
the detailed route; to be judged at the global route (overflow) and by the
first pass's count, before a full detailed route is started.
