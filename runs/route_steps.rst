Detailed route in single steps on run v5e2's ECO round (runs v5e2-m3, v5e2-s3, v5e2-s14)
==========================================================================================

Why
---

The ECO round's detailed route of run ``v5e2`` (``runs/eco_v5e2.rst``)
had 455 nets without wires, yet its first two passes worked over the whole
die for 42 and 47 minutes each, and its memory rose and fell four times a
pass, from about 4 GB to 44-47 GB. The router's log of that route
(14 threads)::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:04:23, memory = 23696.84 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:09:23, memory = 44279.68 (MB).
        Completing 30% with 418 violations.
        elapsed time = 00:12:34, memory = 11237.13 (MB).
        ...
        Completing 50% with 418 violations.
        elapsed time = 00:21:17, memory = 46642.89 (MB).

Those two passes are the ECO stage's time (against 30 minutes) and the
flow's peak memory (48.97 GB, against 44 GB). The router's first pass
rips up and routes every net in each worker (ripup mode 1, "all"), and
keeps a batch of workers' results until the batch ends. Two ways to make
that pass smaller were tried with the router's single-step mode, which
runs the passes that the script names instead of the stock sequence:
a first pass in ripup mode 3, which the router's step command accepts
beside 0 (markers only), 1 (all) and 2 (near markers), and a first pass
with workers of 3 global-route cells a side instead of 7.

How
---

Both runs read run ``v5e2``'s repaired database (``5_eco_grt.odb``,
before its route) and the flow's ``flow/setup.tcl``, on jemalloc, beside
the ``make signoff`` run of commit c9bbb5d, each in a memory cgroup of its
own so that it could not take memory from the sign-off run. The script
(not part of the flow)::

    read_db .../v5e2/flow/5_eco_grt.odb
    source flow/setup.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    detailed_route -single_step_dr -output_drc $build/reports/drc.rpt -verbose 1
    foreach s $::env(STEPS) { drt::step_dr {*}$s }
    drt::step_end
    write_db $build/incr.odb

Each step gives size, offset, maze iterations, DRC, marker and fixed-shape
costs, marker decay, ripup mode and whether to follow the guides.

========  =======  ===========================  ==========  ===================================
Run       Threads  First step                   Memory cap  Result
========  =======  ===========================  ==========  ===================================
v5e2-m3   6        ``7 0 3 8 0 8 0.95 3 1``     20 GiB      pin access and track assignment
                   (size 7, ripup mode 3)                   1,266 s; the first step reached the
                                                            cap after 464 s, before its 10%
                                                            mark, and was killed
v5e2-s3   8        ``3 0 3 8 0 8 0.95 1 1``     24 GiB      pin access and track assignment
                   (size 3, ripup mode 1)                   1,056 s; the first step reached the
                                                            cap after 261 s, before its 10%
                                                            mark, and was killed
v5e2-s14  6        ``14 0 3 8 0 8 0.95 1 1``    32 GiB      pin access and track assignment
                   (size 14, ripup mode 1)                  730 s; the step ended after 4,798 s
                                                            with 40,542 violations, peak
                                                            25,958 MB (router), 26.6 GB resident
========  =======  ===========================  ==========  ===================================

The tool's lines::

    EXP init 1266 s
    [INFO DRT-0195] Start 0th optimization iteration.
    Command terminated by signal 9
    exp 1730.14 s 20982144 kB

    EXP init 1056 s
    [INFO DRT-0195] Start 0th optimization iteration.
    Command terminated by signal 9
    exp 1316.98 s 25168560 kB

What they show
--------------

Neither first step stayed inside the memory that the stock pass uses in
its first tenth (23.7 GB at 10%, at 14 threads): with ripup mode 3 the
memory grew as in mode 1 and reached 20 GiB before a tenth of the workers
had ended, and workers of a third the size reached 24 GiB sooner than the
stock ones reach their 10% mark. The reading taken from this, not from
the router's source, which was not read, is that a pass's memory follows
how much of the die one batch of workers covers, which neither setting
changes, and that ripup mode 3 does not spare this router the first pass
over the whole die. Neither run reached a figure of time or violations;
both were stopped by their cap as set. Run ``v5e2-s14`` below revised
the first part of that reading.

Workers of 14 cells a side
--------------------------

Run ``v5e2-s14`` took the same first step with workers of 14 global-route
cells a side, twice the stock size, at 6 threads beside the clean
``make`` of commit 8090514 (run ``c9``), whose detailed route was then in
its last passes and used about 3 GB. Its cap was 24 GiB at the start and
was raised to 32 GiB at the 20% mark, when the memory stood at 21.9 GB.
The step ran to its end::

    Completing 10% with 0 violations.
    elapsed time = 00:08:27, memory = 13267.46 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:17:44, memory = 21879.86 (MB).
    Completing 30% with 31105 violations.
    elapsed time = 00:20:58, memory = 9626.90 (MB).
    ...
    [INFO DRT-0199]   Number of violations = 40542.
    [INFO DRT-0267] cpu time = 07:39:15, elapsed time = 01:19:57, memory = 4370.98 (MB), peak = 25958.03 (MB)
    EXP step {14 0 3 8 0 8 0.95 1 1} 4798 s drvs 40542
    exp 5550.41 s 26581020 kB

Against the first pass of run ``c9``'s detailed route, a stock pass over
the whole die from the global route's guides at 14 threads:

=====================  ================  =====================
Figure                 ``c9`` pass 0     ``v5e2-s14`` step
=====================  ================  =====================
Worker size (cells)    7                 14
Threads                14                6
Elapsed                31:52             1:19:57
CPU time               6:59:22           7:39:15
Peak (router)          47,796 MB         25,958 MB
Violations after       43,854            40,542
=====================  ================  =====================

The memory still rose and fell four times in the pass, but each rise was
about half as high, and the CPU time was within a tenth of the stock
pass. So the memory does depend on the worker size: it falls as the
workers grow, which the size-3 run had shown from the other side. The two
starts differ (run ``c9`` routes from guides; run ``v5e2-s14`` rips up a
routed die), so the violation counts are only a rough comparison. What
this does not yet show is a whole route: a schedule whose whole-die
passes use 14-cell workers and whose later passes are the stock ones has
not been run, so its time, its last violations and the flow's peak are
not known. That route is the next attempt at the memory limit.

What was not tried
------------------

Routing the ECO nets with the other nets' wires fixed (made special, or
their guides removed) has not been tried: the router's handling of routed
nets without guides was not read, and turning special wires back into
regular ones is a flow of its own. The router's batch size is not a
setting that its commands offer.
