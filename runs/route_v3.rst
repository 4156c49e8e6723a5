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
40 minutes, so it did not finish its first pass within the session. The
first pass slows down once the memory nears the machine's 48 GB. Not
run on this layout yet: the ECO stage, the final database, the GDS, the
sign-off command and the project's own post-layout scripts. Next steps are
to find what in the first pass holds the memory. We have not looked at
where its 17,000 to 33,000 violations lie; the global route's congestion
report (``build/flow/reports/congestion.rpt``) and the router's DRC report
are the first things to read.
