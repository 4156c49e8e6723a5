Routing of run lean
===================

Run ``lean`` (netlist of commit 37cf4ad) reached global and then detailed
routing on 8 threads. Global routing found no overflow
(``build/lean/logs/5_route.log``)::

    Total          8781177       2237024           25.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1672512 um
    [INFO GRT-0014] Routed nets: 221201
    worst slack max -726.67
    worst slack min 10.01

Detailed routing started, reported its first tenth clean after 4.5 minutes
at 22 GB, and was then stopped by the kernel::

    Completing 10% with 0 violations.
    elapsed time = 00:04:26, memory = 22213.83 (MB).
    Out of memory: Killed process 315 (openroad.bin) ... anon-rss:40522780kB

Run ``v2``'s routing stage and the floorplan check and early sign-off of the
current RTL were running beside it, so the three together went past the
machine's 48 GB. The router alone needs about 40 GB at this size, so a
detailed route must run by itself on this machine, and the flow's
``NUM_CORES`` does not change that. No GDS was made in this session, and the
checks that need one (drc, lvs, routing, ir, power, equivalence, gate-level
simulation, scan shift on the final netlist) were not run.

Run ``v2``'s routing stage (``flow/route.tcl``, 6 threads) was still in
the repair before global routing after 69 minutes, working on the hold
misses that its clock skew leaves, and was stopped at the end of the
session without a routed database.
