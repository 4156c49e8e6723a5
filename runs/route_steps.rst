Detailed route in single steps on run v5e2's ECO round (runs v5e2-m3, v5e2-s3)
================================================================================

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
both were stopped by their cap as set.

What was not tried
------------------

Routing the ECO nets with the other nets' wires fixed (made special, or
their guides removed) has not been tried: the router's handling of routed
nets without guides was not read, and turning special wires back into
regular ones is a flow of its own. The router's batch size is not a
setting that its commands offer.
