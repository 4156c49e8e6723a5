Run v5: trees for the select ladders, port registers at the mean, repair at global route
========================================================================================

Run ``v5`` is ``make`` under ``build/flow`` at commit 34af82b (flow) on the
RTL of commit 73a7511, whose port flags come straight from flops and whose
resets are synchronized on both edges (review finding S2). It answers four
of run ``v4``'s routed misses: the aligner's setup, the port flags, the
spread of the port registers' clocks and the hold misses at the ports.

Causes
------

The worst routed setup path of run ``v4`` (-72.7 ps at SS) ran from
``u_aligner/reference_pick[1]`` through a ladder of eight buffers that ABC
had built, each driving nine multiplexer inputs and the next rung::

     3   18.7161    0.0598    0.0590    0.7191 v u_aligner/reference_pick[1]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
    10   38.3151    0.0433    0.0462    0.7653 v u_aligner/_21923_/Y (BUFx10_ASAP7_75t_SL)
    10   37.8851    0.0588    0.0416    0.8069 v u_aligner/_22005_/Y (BUFx6f_ASAP7_75t_SL)
    ...
    10   41.8288    0.0858    0.0438    1.0772 v u_aligner/_22075_/Y (BUFx4f_ASAP7_75t_SL)
                                        -0.0727   slack (VIOLATED)

Each rung drove 30 to 40 fF of wire once routed, so the ladder alone took
360 ps. Placement saw -1.5 ps there and the global route -52.0 ps, so no
repair step looked at it with wires close to the routed ones.

The port registers' clocks came 61 to 68 ps after the mean clock arrival at
SS. The tree builder balances the ungated registers against the gated
branches with a chain of delay buffers at the root, and the input writer's
and output stage's registers are ungated. The port budgets count from the
mean arrival, so the same lateness also took the hold of the input paths
(``tone_ready`` to ``head_data``, -42.2 ps at FF). ``scripts/clock_report.tcl``
measured the port registers against their own mean and counted the scan
chains' ends among them, so it read 85.4 ps on run ``v4``'s GDS, at a scan
chain's end. It now leaves the scan ports out in functional mode and
measures against the mean of every ``clk`` register, and reads 68.0 ps
(``u_input_writer/data1[105]``), as sign-off does.

``tone_valid`` missed setup by 33.9 ps from the core reset's AND gate after
its flop. Commit 73a7511 drives the three port flags straight from flops.

Fixes
-----

* Placement feeds every rung of a ladder three or more deep from its root
  net (205 ladders, 470 rungs), and ``repair_design`` runs with 20% margins
  on slew and capacitance.
* After the tree, the leaf buffers of port registers more than 15 ps late
  are grouped by the buffer that feeds them, and each group gets a copy of
  that buffer fed from higher up its branch (``flow/cts.tcl``).
* The global router keeps back 65% of M2 and 50% of M3 (was 50% and 40%),
  and setup and hold are repaired on global-route parasitics.

Placement, tree and global route
--------------------------------

The port registers after the tree, with placement parasitics (``flow/cts.tcl``)::

    cts: tree as built, 429 clk port registers from -31.4 to +56.2 ps of the mean at SS, 389 beyond 30
    cts: after round 1, 429 clk port registers from -16.4 to +38.5 ps of the mean at SS, 116 beyond 30
    cts: after round 2, 429 clk port registers from -16.3 to +19.0 ps of the mean at SS, 0 beyond 30

Setup repair on global-route parasitics::

    0*    |  0 |    0 |  0 | 0 |   0 | +0.0% | -63.280 | -80103.3 | -3063.0 | 561 | u_aligner/operand_a_diff\[33\]$_DFF_P_/D
    final |  8 | 1005 | 68 | 3 | 106 | +0.0% |  10.041 | -77309.4 |     0.0 |   0 | u_aligner/multiplier\[2\].cmul/k1_high\[21\]$_DFF_P_/D
    worst slack max 7.69
    worst slack min 7.14

==========================================  =============  =============
Figure                                      Run v4         Run v5
==========================================  =============  =============
Cells at synthesis (``signoff`` size)       1.5678e+05     1.6708e+05
Setup WNS after placement (ps)              -1.5           -1.01
Standard-cell area after placement (um2)    34,492         34,636
Setup WNS after the tree (ps)               -17.4          +9.78
Hold WNS after the tree (ps)                -12.3          +0.83
Standard-cell area after the tree (um2)     36,285         36,473
Port registers from the mean after the      n/a            -16.3 to +19.0
tree, SS (ps)
M2 demand at global route                   433,777        320,026
M3 demand at global route                   655,713        597,308
Global-route wire length (um)               1,421,712      1,428,920
Setup WNS on global-route RC (ps)           -52.0          -63.3, then
                                                           +7.69 repaired
Hold WNS on global-route RC (ps)            -47.8          -12.1, then
                                                           +7.14 repaired
Overflow                                    0              0
==========================================  =============  =============

The synthesized cell count rose with the RTL of commit 73a7511 and is
signoff's own count. The global route had no overflow.

Stage times at 8 threads: synthesis 2:37, floorplan 0:47, global placement
5:21, placement 33:52, tree 21:30, global route with its repair 19:30
(5.1 GB). Only the global route's peak memory was recorded
(``logs/stage_times.txt``, which this run's earlier stages did not yet
write).

Detailed route
--------------

The detailed route ran at 14 threads on jemalloc. Bench simulations on up
to three threads shared the machine for the first ten minutes of its first
pass, and an early sign-off run on two threads for 20 minutes of its
second. The global router's extra room on M2 took the first pass from 48,276
violations to 43,361, 25,969 of them on M2 against 30,361, and from 45:31
to 35:45::

    [INFO DRT-0199]   Number of violations = 43361.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    569      0    440      0     34      0     59      0
    EOL                  0      0   1697      0    178      0    315      0     30      0      9      0      4
    Metal Spacing      169      0    778      0   2108      0   1019      0    387      0     85      0     25
    Recheck             21      0   8057      0   5321      0   1694      0    280      0     39      0      5
    Short                0      3   2027     43    550     31    796     54    386      9     71      2     39
    eolKeepOut           0      0  13410      0    748      0   1599      0    210      0     48      0     12
    [INFO DRT-0267] cpu time = 07:46:09, elapsed time = 00:35:45, memory = 3433.59 (MB), peak = 47799.56 (MB)

=====  ==================  ==================
Pass   Run v4              Run v5
=====  ==================  ==================
0      48,276 in 45:31     43,361 in 35:45
1      6,774 in 54:57      5,833 in 55:15
2      4,924 in 38:52      3,924 in 34:17
3      226 in 29:14        331 in 25:41
4      18 in 14:06         66 in 13:58
5      1 in 3:20           24 in 22:34
6      1 in 1:13           15 in 13:01
7      0 in 7:10           6 in 7:33
8                          0 in 24:21
total  3:14:35             3:52:37
=====  ==================  ==================

The route ended clean after nine passes, with 1,100,157 um of wire and
1,843,522 vias. Passes 5 to 8 ran one worker at a time for most of their
length, so the last 66 violations took 67 minutes::

    [INFO DRT-0195] Start 8th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 37:21:56, elapsed time = 03:52:37, memory = 6142.79 (MB), peak = 47799.56 (MB)
    [INFO ANT-0002] Found 0 net violations.

The stage took 4:00:31 with pin access and writing, at 48.9 GB peak
resident memory (``logs/stage_times.txt``).

The router's memory peaked at 47.8 GB in the first pass (48.75 GB of
resident memory sampled by ``ps``, with up to 1.6 GB in swap), over the
44 GB that the machine allows without swapping. Its memory rises and
falls within each pass in steps of about a quarter of the die, which
matches a batch of workers held until the batch ends. We did not find a
setting that lowers it, and the thread count was not varied.

The option that makes every pass write its markers (``-drc_report_iter_step
1``) wrote no file for the first pass, so the first pass's violations
could not be mapped by region or cell type in this run.

Final stage and picture
-----------------------

The final stage took the routed database as it is (``FINAL_INPUT=5_route``,
under its own build folder), without the ECO round, and wrote the GDS.

.. image:: v5_route.png

Sign-off's ``rtl`` check could not read that netlist: each clock-buffer
copy that ``flow/cts.tcl`` made had the same name as its net, which Yosys
refuses (``clkbuf_3_0_0_clk_regs_port1_port2``). ``flow/cts.tcl`` now names
the net apart. For this run the seven nets were renamed on the final
database by a one-off odb command, which changes no connection or wire,
and the rtl check ran on that copy.
