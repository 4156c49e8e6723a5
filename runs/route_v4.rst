Run v4: one-hot table read, port buffers and layer adjustments
==============================================================

Run ``v4`` is ``make`` under ``build/flow`` at commit 8bfcd6e, on the RTL
of commit f85b24e. It answers the routed misses of run ``v3``, whose worst
setup path was the scalar table's read and whose densest routing lay over
the same table.

Cause
-----

The full sign-off run on run ``v3`` gave -359.9 ps of setup slack at SS on
``issued_tone[2]`` to ``rd_k[5]``. The address flop's inverter and three
levels of BUFx2 fed the select inputs of the 128-to-1 read multiplexer, and
took 0.6 ns of the 1.13 ns path::

     8   28.9928    0.3222    0.1166    0.8252 ^ u_tone_engine/sequencer/_1091_/Y (INVx1_ASAP7_75t_SL)
    10   17.9401    0.1202    0.1521    0.9774 ^ u_tone_engine/scalar/_19452_/Y (BUFx2_ASAP7_75t_L)
    10   28.2712    0.1856    0.1077    1.0851 ^ u_tone_engine/scalar/_19835_/Y (BUFx2_ASAP7_75t_L)
    10   61.3854    0.3976    0.1634    1.2485 ^ u_tone_engine/scalar/_21314_/Y (BUFx2_ASAP7_75t_L)
     1    0.6282    0.0331    0.3623    1.6109 ^ u_tone_engine/scalar/_26175_/Y (OA31x2_ASAP7_75t_L)

Each of the seven address bits fans out to thousands of select inputs over
the table, and the global router needed 30 congestion iterations there.

Fix
---

The sequencer now registers a one-hot entry select with the token that it
issues, and the table's read is an AND-OR tree on it (commit f85b24e).
Each select flop drives the 36 read gates of one entry. The read is the
same, cycle for cycle: the scalar and engine unit benches and the sign-off
bench pass on it.

The flow changed at the same time (commit 8bfcd6e). ``buffer_ports`` gives
every data port a buffer of its own (171 inputs, 161 outputs), for the 44
ports that the electrical check found without one. The global router keeps
back 50% of M2, 40% of M3 and 20% of M4 to M7, against 25% of every layer
before. The antenna step went, because ASAP7's LEF has no antenna rules
and no diode cell and the step found nothing in 19 minutes of pin access.

Global-route adjustments
------------------------

The new adjustments were first tried on run ``v3``'s clock-tree database,
with the old RTL. That global route ended without overflow, but took 43
minutes against 18 and read -1,061 ps of setup slack against -261, because
the router detoured around the table. On run ``v4``'s clock-tree database
both settings were routed side by side (4 threads each):

==============================  ================  ==================
Figure                          0.25 every layer  0.5, 0.4, then 0.2
==============================  ================  ==================
Overflow                        0                 0
M2 demand (use)                 555,233 (42.5%)   433,777 (50.0%)
M3 demand (use)                 767,662 (41.4%)   655,713 (46.2%)
M4 to M7 demand                 584,338           819,504
Wire length (um)                1,417,669         1,421,712
Routing time                    0:53              2:45
Setup WNS at SS (ps)            -59.5             -52.0
Setup TNS at SS (ps)            -2,615            -2,674
Hold WNS (ps)                   -42.7             -47.8
==============================  ================  ==================

The flow keeps the second setting, which moves 121,000 units of demand off
M2 at no cost in wire length or slack.

Before and after
----------------

==========================================  =============  =============
Figure                                      Run v3         Run v4
==========================================  =============  =============
Cells, buffers and ties aside (``size``)    1.608e+05      1.5678e+05
Setup WNS after placement (ps)              -7.0           -1.5
Setup WNS after the tree (ps)               -62.7          -17.4
Hold WNS after the tree (ps)                -27.8          -12.3
Standard-cell area after the tree (um2)     36,783         36,285
Global route time                           18:27          2:45
Setup WNS on global-route RC (ps)           -260.8         -52.0
Hold WNS on global-route RC (ps)            -58.6          -47.8
Global-route wire length (um)               1,584,118      1,421,712
Detailed route, first pass                  76,310 viol.,  48,276 viol.,
                                            64 min         46 min
First pass, M2 violations                   41,352         30,361
First pass, peak memory                     47.8 GB        41.0 GB
==========================================  =============  =============

The first pass of the detailed route ended with::

    [INFO DRT-0199]   Number of violations = 48276.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    499      0    368      0     36      0     18      0
    EOL                  0      0   2250      0    333      0    252      0     36      0      2      0      0
    Metal Spacing      183      0   1029      0   2553      0    906      0    386      0     56      0      3
    Recheck             30      0   9120      0   5701      0   1593      0    224      0     11      0      1
    Short                0      2   3067     93    771     24    698     36    306      3     28      0     11
    eolKeepOut           0      0  14895      0   1229      0   1325      0    183      0     15      0      0
    [INFO DRT-0267] cpu time = 08:05:57, elapsed time = 00:45:31, memory = 3230.32 (MB), peak = 40975.55 (MB)

The detailed route ran with 14 threads on jemalloc, while the full
sign-off run on run ``v3`` still held the machine's other cores and up to
25 GB, so 25 GB of the router's memory went to swap for a while near the
end of the first pass.

The passes after the first converged slowly at first and then fast. The
route ended without violations after eight passes, in 3 hours 15 minutes
at 14 threads (33 h 37 min of CPU)::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 33:37:14, elapsed time = 03:14:35, memory = 5880.21 (MB), peak = 47404.39 (MB)
    Total wire length = 1102442 um.
    Total number of vias = 1868382.
    [INFO ANT-0002] Found 0 net violations.

=====  ===========  ==========  ======================================
Pass   Violations   Time        Largest groups
=====  ===========  ==========  ======================================
0      48,276       45:31       M2 eolKeepOut 14,895
1      6,774        54:57       M2 eolKeepOut 2,097, M3 spacing 968
2      4,924        38:52       M2 eolKeepOut 1,494, M3 spacing 681
3      226          29:14
4      18           14:06
5      1            3:20        guides tiles
6      1            1:13        guides tiles
7      0            7:10        stubborn tiles
=====  ===========  ==========  ======================================

The final stage then took the routed database as it is, without the ECO
round (``FINAL_INPUT=5_route``), placed 779,703 filler cells and wrote the
GDS. The ECO round and the sign-off checks on this GDS were started after
that, and their results are not in this record. ``runs/v4_route.png``
shows the routing metals of that GDS (``make picture``, which runs
``scripts/gds_png.py``).

.. image:: v4_route.png

ECO round
---------

The ECO stage (``flow/eco.tcl``) read the extracted parasitics of the
routed database and repaired it in the flow's own timing::

    worst slack max -72.70        (before)
    worst slack min -45.33
    [INFO RSZ-0038] Inserted 49 buffers in 32 nets.
    [INFO RSZ-0051] Resized 86 instances: 52 up, 0 up match, 0 down, 34 VT
    [INFO RSZ-0046] Found 509 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack max -35.71        (after; tone_valid, review finding S2)
    worst slack min -12.34

Its detailed route (``flow/eco_route.tcl``, 889 nets without wires) began a
first pass over the whole die, which stood at 2,328 violations at 60%
after 20 minutes. It was stopped there, because the passes after it would
not have ended within the session, so the ECO round has no database yet.
The first try of the stage had already stopped earlier, when the disk
filled up during its ``write_db``. The stage already destroys only the
wires of the nets on new or resized cells, yet the router's first pass
walked the whole die, so the ECO's route needs its own time budget in
the next session.

Placement of run v4
-------------------

``runs/v4_cts.png`` shows the clock-tree database, one colour a unit
(made by ``scripts/layout_dump.tcl`` and ``scripts/layout_png.py``). The
scalar unit (purple) now lies in two patches along the south edge, and no
patch of it is denser than the lanes around it.

.. image:: v4_cts.png
