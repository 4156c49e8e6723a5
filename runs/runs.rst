Runs
====

One row per flow run that decided something. WNS, TNS and hold are the
flow's own figures at the SS corner (hold at the worse of SS and FF) in ps,
overflow is the global router's, DRC is the detailed router's count, and
area is the standard-cell area in um2 as the flow reports it at the stage
reached.

====  =========================  ================  ======  =========  =====  ========  =======  =======  ==============================================
Run   Record                     Stage reached     WNS     TNS        Hold   Overflow  DRC      Area     Outcome
====  =========================  ================  ======  =========  =====  ========  =======  =======  ==============================================
1     synth_first.rst            synthesis         -28     -420       n/a    n/a       n/a      37,193   stock ORFS scripts: 332,144 cells, over the
                                                                                                         size limit
2     synth_first.rst            synthesis         -271    -144,664   n/a    n/a       n/a      27,105   full-adder map: slower and still too large
3     place_global_first.rst     global placement  n/a     n/a        n/a    n/a       n/a      n/a      timing-driven placement stopped after 43 min
4     place_global_first.rst     global placement  n/a     n/a        n/a    n/a       n/a      39,306   routability only, 10 min, floorplan checks
                                                                                                         pass
5     scan_sim_first.rst         global placement  n/a     n/a        n/a    n/a       n/a      39,306   scan shift fails, second driver on scan_out;
                                                                                                         fixed, then passes
6     synth_recipe.rst           synthesis         -301    -133,833   n/a    n/a       n/a      25,519   flow/synth.tcl at 37cf4ad: 200,094 cells
lean  place_retimed.rst,         detailed route,   -727    -913,384   +10    0         n/a      38,483   37cf4ad: -652 ps at placement; 414 ps of clock
      route_lean.rst             stopped                                                                 skew; detailed route killed at 40 GB
v2    place_retimed.rst          clock tree        -1,060  -202,489   -70    n/a       n/a      37,340   732516f, retimed units: only the aligner
                                                                                                         fails; 22,873 hold buffers, 583 ps of clock
                                                                                                         skew
ci    none                       global placement  n/a     n/a        n/a    n/a       n/a      32,921   current RTL and outline: floorplan check and
                                                                                                         early sign-off pass, 21 min
v3p   place_buffer_chains.rst    placement         -6.97   -68        n/a    n/a       n/a      34,952   3ef9eac: setup repair after placement takes the
                                                                                                         aligner's buffer ladders from -1,124.5 ps
v3c   clock_tree.rst             clock tree        -62.7   -1,507     -27.8  n/a       n/a      36,783   566b5ef: macros clocked with their registers,
                                                                                                         hold repair with delay cells; tone_valid
                                                                                                         reset gating worst
v3g   route_v3.rst               global route,     -260.8  -13,570    -58.6  0         n/a      n/a      aca64ca: no overflow in 17 min; detailed route
                                 detailed route                                                          killed by the kernel at 44 GB, 40% of its
                                 killed                                                                  first pass
v3r   route_v3.rst               detailed route,   n/a     n/a        n/a    0         76,310   n/a      ccbe234: first pass only (DRT_END_ITER=0), 14
                                 first pass                                                              threads on jemalloc, 71 min; final stage, GDS
                                                                                                         and full sign-off run
v4p   route_v4.rst               placement         -1.5    -1.5       n/a    n/a       n/a      34,492   f85b24e and 8bfcd6e: one-hot table read,
                                                                                                         port buffers; 1.5678e+05 cells
v4c   route_v4.rst               clock tree        -17.4   -412       -12.3  n/a       n/a      36,285   same tree script as v3c
v4g   route_v4.rst               global route      -52.0   -2,674     -47.8  0         n/a      n/a      adjustments 0.5, 0.4, 0.2: M2 demand 22% below
                                                                                                         0.25 on every layer, 2:45 of routing
v4r   route_v4.rst               detailed route,   n/a     n/a        n/a    0         0        n/a      eight passes (48,276 violations after the
                                 final stage, GDS                                                        first), 3 h 15 min at 14 threads on jemalloc;
                                                                                                         1,102,442 um of wire; no ECO round
v4s   signoff_v4.rst             GDS, sign-off     -72.7   -844       -46.4  0         0        n/a      signoff --only on the GDS: DRC and LVS clean,
                                 checks                                                                  172 slew pins at SS; WNS, TNS and hold are
                                                                                                         signoff's
v4v   views_v4.rst               hand-off views    n/a     n/a        n/a    n/a       n/a      n/a      views of run v4's final database; Liberty
                                                                                                         within 1.13 ps of flat timing without
                                                                                                         derates; a damaged view fails
v5p   route_v5.rst               placement         -1.01   -1.86      n/a    n/a       n/a      34,636   34af82b on 73a7511: select ladders fed from
                                                                                                         their root; 20% slew and cap margins
v5c   route_v5.rst               clock tree        +9.78   0          +0.83  n/a       n/a      36,473   port registers -16.3..+19.0 ps of the mean
                                                                                                         after two rounds (-31.4..+56.2 as built)
v5g   route_v5.rst               global route      +7.69   0          +7.14  0         n/a      n/a      adjustments 0.65, 0.5, 0.2; repair on
                                                                                                         global-route RC from -63.3 and -12.1
v5r   route_v5.rst               detailed route,   n/a     n/a        n/a    0         0        n/a      nine passes (43,361 after the first, 48,276 on
                                 final stage, GDS                                                        v4), 3 h 53 min at 14 threads, peak 48.9 GB;
                                                                                                         no ECO round
v5e   eco_v5.rst                 ECO repair,       +0.10   0          +5.02  n/a       1,438    n/a      extracted RC, worst of SS, FF and TT, touched
                                 detailed route                                        after             nets on wire-load models; first route stopped
                                 running                                               pass 2            on DRT-1231 after 1 h 37 min
v6c   place_v6.rst               clock tree        +9.78   0          +0.83  n/a       n/a      36,464   delay cells on the scalar table's write bits:
                                                                                                         no fewer hold endpoints (9,630); stopped
v6bc  place_v6.rst               clock tree        +0.17   0          -9.84  n/a       n/a      35,714   2e7c74d, scan chains by clock gate: 3,055 hold
                                                                                                         endpoints, 1,673 hold buffers on scan-in pins
                                                                                                         (8,035 on v5)
v5e2  eco_v5e2.rst               ECO repair,       +5.18   0          +8.03  n/a       0        n/a      ea4ec20: SPEF before SDC, 5/8 ps margins, 208
                                 detailed route                                                          delay cells; 455 nets routed clean in five
                                 (database lost)                                                         passes, 2 h 37 min, 48.97 GB; not written
                                                                                                         (no reports folder)
v5e2  eco_v5e2.rst               ECO detailed      +4.5    0          +7.1   n/a       0        n/a      a8be27c: the route again from the kept repair,
                                 route, final,                                                           five passes, 2 h 57 min, 48.97 GB; signoff's
                                 sign-off                                                                figures: every check reached passes, slack
                                                                                                         but for the pending row's removal
v6g   eco_v5e2.rst               global route      -137.2  -4,816     -19.2  0         n/a      n/a      ea4ec20's route stage on run v6b's tree: same
                                 repair, stopped                                                         WNS as v6b, worst u_aligner/operand_a_diff[49];
                                                                                                         setup repair 65 min to -0.91 (margin 30),
                                                                                                         then 19,178 hold endpoints under 20
v6h   eco_v5e2.rst               global route      +8.23   0          -15.5  0         n/a      n/a      margins 10 and 8 ps: the stage ends in 33.8
                                 and its repair                                                          min at 6.3 GB; hold left on tone_ready paths
v6i   eco_v5e2.rst               global route      -14.70  -233       +3.17  0         n/a      n/a      v6h with delay cells for what the hold repair
                                 and its repair                                                          left: hold met, setup lost on the same
                                                                                                         tone_ready endpoints; not kept in the flow
v5e2  route_steps.rst            ECO detailed      n/a     n/a        n/a    n/a       n/a      n/a      first pass in ripup mode 3, single-step
-m3                              route, first                                                            route, 6 threads: killed at its 20 GiB cap
                                 pass, killed                                                            after 464 s, before 10% of the die
v5e2  route_steps.rst            ECO detailed      n/a     n/a        n/a    n/a       n/a      n/a      first pass with workers of 3 cells a side,
-s3                              route, first                                                            8 threads: killed at its 24 GiB cap after
                                 pass, killed                                                            261 s, before 10% of the die
v5e2  route_steps.rst            ECO detailed      n/a     n/a        n/a    n/a       40,542   n/a      first pass with workers of 14 cells a side,
-s14                             route, first                                                            6 threads: 1 h 20 min, peak 25,958 MB
                                 pass                                                                    against 47,796 MB for a stock pass
c9    signoff_v5e2.rst,          detailed route    +1.53   n/a        -9.33  0         0        n/a      clean make of commit c9bbb5d: 1 h 55 min to
      route_steps.rst                                                                                    global route (167,089 cells); detailed
                                                                                                         route at 8 threads stopped in its first
                                                                                                         pass to free memory for sign-off; resumed
                                                                                                         by make at commit 8090514 (same flow) at
                                                                                                         14 threads: clean after 14 passes, 5 h 41
                                                                                                         min, 48.98 GB; ECO route stopped four
                                                                                                         times on DRT-1231 (4 h 25 min), fifth
                                                                                                         attempt stopped at its start
c9f   runs.rst                   ECO detailed      n/a     n/a        n/a    n/a       1,431    n/a      one new process on c9's ECO database, four
                                 route, one                                                              named pins' nets freed: 3,308 and 1,440
                                 process                                                                 after passes 0 and 1; pass 2 stopped at 90%
                                                                                                         on DRT-1231 at a fifth pin (1 h 18 min)
c10a  scan_en.rst                placement,        -1,732  n/a        n/a    n/a       n/a      n/a      0c9d686, scan_en timed at the core period in
                                 stopped                                                                 the flow: repair after placement starts with
                                                                                                         26,163 failing endpoints, nearly all SE
                                                                                                         pins; stopped
c10   scan_en.rst                global route;     +1.53   n/a        -9.33  0         5,685    n/a      clean make of 98f902d on a new machine: 1 h
                                 detailed route                                        after             25 min to global route, figures as run c9;
                                 stopped, then                                         pass 1            make scan-en passes on its tree; pass 0 49
                                 cut at pass 2                                                           min (43,854, as c9), pass 1 74 min; stopped
                                                                                                         in pass 2 and run again to pass 2 at
                                                                                                         4a02874, lost at a session's stop; resumed
                                                                                                         at 24a3c49 and stopped in pass 0 for c11
c11p  place_c11.rst              global            n/a     n/a        n/a    n/a       n/a      n/a      padding on the table's registers: ignored by
                                 placement,                                                              global placement (movable area unchanged)
                                 stopped
c11b  place_c11.rst              global            n/a     n/a        n/a    n/a       n/a      n/a      50% partial blockage over the table: bins
                                 placement                                                               under it 0.28-0.36, the table moved out of it
c11d  place_c11.rst              clock tree        +1.27   0          -20.2  n/a       n/a      35,822   placer density 0.65: patch 0.51-0.64 after
                                                                                                         global placement, densest bin 0.82 after the
                                                                                                         tree
c11   place_c11.rst              detailed route    +8.30   0          -9.47  0         0        n/a      6da9c57: 79% partial blockage over the table's
                                 (clean)                                                                 patch during global placement; patch 0.52-0.77
                                                                                                         after the tree (c10: 0.71-0.90), 176,453
                                                                                                         cells; 1 h 44 min from global placement to
                                                                                                         global route (WNS and hold here), with other
                                                                                                         runs on the machine. Detailed route (make
                                                                                                         final at a0e8673, alone, 14 threads): 42,760,
                                                                                                         5,346, 3,277, 90 and 9 markers after passes 0
                                                                                                         to 4 (c9: 53 after pass 4) in 4 h 15 min; the
                                                                                                         router went on past pass 4 (DRT_END_ITER=4)
                                                                                                         with tile passes, 8 markers after pass 6, five
                                                                                                         in the table's patch, none after pass 7; stage
                                                                                                         4 h 58 min, 49.0 GB; ECO round started
c12   run_c12.rst                ECO route         +8.30   0          -9.47  0         0        n/a      clean make final of 0400faf (c11's flow):
                                 (running)                                                               global route and every pass's markers as c11,
                                                                                                         1 h to global route, detailed route clean in
                                                                                                         2 h 36 min (c11: 4 h 58 min) on a faster
                                                                                                         machine, 49.0 GB; ECO repair with
                                                                                                         hold_cells.tcl of 555824d: setup +3.87, hold
                                                                                                         +7.34 (estimated; c11: -8.60 and +8.00); ECO
                                                                                                         route's attempts 1 and 2 stopped on DRT-1231
                                                                                                         after passes 0 and 1 (about 1 h each)
====  =========================  ================  ======  =========  =====  ========  =======  =======  ==============================================

WNS and TNS of runs 1, 2 and 6 are from the synthesized netlist timed
without wires. Runs 3 to 5 took the 333,084-cell netlist of the stock ORFS
scripts. The checks on the database of run 4, and their failure on a damaged
copy, are in ``check_floorplan_first.rst``. Runs ``lean`` and ``v2`` kept
their databases under ``build/lean`` and ``build/v2``; both used the outline
derived from the 200,094-cell netlist (257.796 um by 257.04 um) and left
setup repair out after placement. Run ``ci`` is ``make ci-place``,
``make check`` and ``signoff run --early`` on the RTL of commit 732516f
(unchanged until f85b24e) with the outline of commit bc00291 (249.75 um by
248.4 um). Run ``v3`` is ``make`` on the same RTL and outline under
``build/flow``: rows ``v3p`` and ``v3c`` are its placement and clock-tree
stages, timed with placement parasitics, and ``v3g`` its global route,
timed with global-route parasitics. Run ``v4`` is ``make`` under its own
``build/flow`` on the RTL of commit f85b24e and the flow of commit 8bfcd6e,
with the same outline and the same row conventions. Run ``v5`` is the same
on the RTL of commit 73a7511 and the flow of commit 34af82b, and ``v5e``
its ECO round (flow of commits f59c0a1 and 109bcbf) in a build folder of
its own. Runs ``v6`` (flow of commit cbe0932) and ``v6b`` (commit
2e7c74d) take the same RTL to the tree and the global route, sharing the
machine with the ECO round.

Stage times and peak memory
---------------------------

Wall time and peak resident memory of each stage, from the stage-time log
that the Makefile's recipes write (``/usr/bin/time``), and for synthesis
and the floorplan of run ``v5`` from the files' times.

==================================  =========================  ==========  ========
Stage                               Run                        Time        Peak
==================================  =========================  ==========  ========
synthesis to floorplan              v5 (files' times)          about 1 h   n/a
global placement                    v6b                        6-7 min     2.5 GB
placement and its repair            v6b                        30-49 min   2.1 GB
clock tree and its repair           v6b                        29-32 min   3.9 GB
global route and its repair         v5                         19.5 min    5.1 GB
global route and its repair         v6b (30/20 ps margins,     over 3 h    n/a
                                    three corners)             (stopped)
detailed route                      v5                         4 h 1 min   48.9 GB
ECO repair                          v5e                        15 min      8.4 GB
ECO detailed route                  v5e (second attempt)       3 h 29      48.9 GB
                                                               min
final stage, extraction, GDS        v5e                        5 min       1.8 GB
ECO repair                          v5e2                       19 min      10.9 GB
ECO detailed route                  v5e2 (five passes)         2 h 37      48.97 GB
                                                               min
ECO detailed route                  v5e2 (second attempt)      2 h 57      48.97 GB
                                                               min
full sign-off run up to slack       v5e2, -j 12                1 h 55      n/a
                                                               min
global-route setup repair           v6g (30 ps margin)         65 min      n/a
global route and its repair         v6h (10/8 ps margins)      33.8 min    6.3 GB
synthesis                           c9 (clean make)            3 min       0.5 GB
floorplan                           c9                         1 min       1.1 GB
global placement                    c9                         9.4 min     2.5 GB
placement and its repair            c9                         45.9 min    2.1 GB
clock tree and its repair           c9                         25.0 min    3.9 GB
global route and its repair         c9                         30.3 min    6.3 GB
detailed route, 14 passes           c9, commit 8090514         5 h 41 min  49.0 GB
synthesis                           c10 (clean make, new       2 min       0.5 GB
                                    machine)
floorplan                           c10                        39 s        1.1 GB
global placement                    c10                        4.4 min     2.5 GB
placement and its repair            c10                        26.3 min    2.1 GB
clock tree and its repair           c10                        16.3 min    3.9 GB
global route and its repair         c10                        30.3 min    6.3 GB
detailed route, passes 0 and 1      c10                        2 h 3 min   47.8 GB
detailed route, 8 passes, clean     c11 (make at a0e8673,      4 h 58 min  49.0 GB
                                    alone)
global placement to global route    c12 (clean make of         56.3 min    6.3 GB
                                    0400faf, faster machine)
detailed route, 8 passes, clean     c12                        2 h 36 min  49.0 GB
ECO route, first attempt, stopped    c12                        63 min      49.0 GB
on DRT-1231 after 2 passes
``make signoff`` on a kept          v5e2, commit c9bbb5d,      3 h 21 min  18.0 GB
database                            -j 14
``make signoff`` on a kept          v5e2, commit 77be17d,      2 h 16 min  17.0 GB
database, SIGNOFF PASS              -j 14
sign-off checks drc, lvs, rtl,      v5e, ``--only``, -j 15     about       n/a
electrical, slack                                              62 min
sign-off routing check              v5e, ``--only``, -j 4      109 min     n/a
==================================  =========================  ==========  ========

A ``make signoff`` from a clean checkout takes 1 h 55 min from synthesis
to the end of the global route (run ``c9``), then detailed routing (4 h 1
min on run ``v5``), the ECO round (repair and its route, 1 h 30 min to 3 h
30 min) and sign-off (2 h 16 min to 3 h 21 min for ``make signoff`` on run
``v5e2``): about 10 to 13 hours, against the 6 h 30 min allowed; and detailed
routing peaks at 48.9 GB, against 44 GB. Three attempts at the router's
time have been made: wider M2 and M3 global-route adjustments (run ``v5``:
first-pass violations 48,276 down to 43,361, no shorter route), scan chains
stitched by clock gate (run ``v6b``: hold buffers on scan-in pins 8,035
down to 1,673 before routing, route not measured), and a repair before
routing at all three corners with margins meant to leave the ECO round
nothing to do (run ``v6b``: the global-route repair had not ended after
3 h). None brings the run within the limit. The last one's cause was its
margins (run ``v6g``): with 10 and 8 ps the stage ends in 34 minutes (run
``v6h``), and the ECO round of run ``v5e2`` routed in five passes (2 h 37
min) where run ``v5e``'s took nine (3 h 29 min). Detailed routing, at 4 h
and 48.9 GB on run ``v5``, is still the stage that breaks both limits.

The memory comes from the router's first passes over the whole die: in
the ECO round's route of run ``v5e2`` each of them rose four times from
about 4 GB to 44-47 GB. Three attempts at it have been made: jemalloc
in place of the C library's allocator (run ``v3``'s route, killed at 44 GB
at 40% of its first pass, ended on jemalloc in runs ``v4`` and ``v5``, at
up to 48.9 GB), a first pass in ripup mode 3 (run ``v5e2-m3``), and a first
pass with workers of 3 global-route cells a side instead of 7 (run
``v5e2-s3``). The last two reached 20 and 24 GiB before a tenth of the
die had been routed (``runs/route_steps.rst``), so neither brings a pass
under 44 GB. A fourth, the detailed route of run ``c9`` at 8 threads
instead of 14, had reached 41.8 GB about half an hour into its first
pass when it was stopped (``runs/signoff_v5e2.rst``).

A fifth, a first pass with workers of 14 global-route cells a side
instead of 7 (run ``v5e2-s14``), peaked at 25,958 MB where a stock pass
peaks at 47,796 MB, for about the same CPU time (``runs/route_steps.rst``).
It is the first setting found that lowers the memory, but a whole route
with it has not been run, so the flow still uses the stock passes.

The clean ``make`` of run ``c9`` resumed at commit 8090514, whose flow is
that of commit c9bbb5d, and ran its detailed route at 14 threads. Its
first pass took 31:52 and peaked at 47,796 MB, and passes 0 to 4 brought
43,854 violations down to 53 in 2 h 30 min. Passes 5 to 12 then ran one
worker at a time on one cluster near (77.6, 28.2) um, on M2 to M6, and
took 2 h 22 min to go from 36 violations to 5, and pass 13 (42:29)
cleared the last five. The route ended with no violation after 5:34:58
of routing, 1,131,745 um of wire and 1,821,613 vias, and the stage took
5 h 41 min at 48.98 GB peak resident memory (``logs/stage_times.txt``).
The ECO round started on it, but the session's stop came before its
route could end.

Resumed by the same ``make`` at commit 8090514, the ECO round repaired
and extracted in 20 min and left 762 nets without wires. Its route then
stopped four times on DRT-1231 (``logs/5_eco_route.log``), each time on
a scan flop's pin on a net that the repair had not touched. The script
retried within the same process, and each attempt started again from
pin access and the first pass:

=======  ==============================  ====================================  ======
Attempt  Passes before the stop          Pin named by DRT-1231                 Length
=======  ==============================  ====================================  ======
1        none (22 min into pass 0)       ``table_entry[64].value[11]`` SE      31 min
2        0 and 1: 5,183 and 3,311        ``cfg_tones[2]`` SI and               76 min
         violations                      ``lane[0].unit/tag_s3[10]`` SI
3        0 and 1: 6,623 and 4,751        ``lane[0].unit/tag_s3[10]`` SI        78 min
4        0 and 1: 8,063 and 6,191        ``lane[3].unit/red_p1[37]`` D         about
                                                                               80 min
=======  ==============================  ====================================  ======

Two faults of the script show in it. It took only the first pin that an
attempt named, so attempt 3 stopped on the second pin of attempt 2, at
the same point of its third pass. And its violations after the first
pass rose by 1,440 from each attempt to the next, with one more net
open each time, so the retries within one process do not start from the
same state; run ``v5e``'s second attempt, in a new process, ran to the
end (``eco_v5.rst``). The same pin, ``tag_s3[10]``'s SI (an SDFHx1
whose SI pin has an M2 shape besides its M1 shapes, as read from the
database), also stopped run ``v5e``'s first attempt on another layout.
The four stops cost 4 h 25 min. The fifth and last attempt was stopped
at its start, so ``make`` at commit 8090514 has not ended its ECO round.

The flow now runs each attempt in a process of its own: on DRT-1231
``flow/eco_route.tcl`` frees the nets of every pin that the router named,
writes ``5_eco_retry.odb`` and exits with status 3, and the Makefile
starts the next attempt on that database, at most five in all. The loop
was run with a stand-in for the router that exits with status 3 twice
(three attempts, the second and third on the retry database), five
times (stops with an error after the fifth) and with status 1 (stops
after the first); the pin parsing was run on attempt 2's two message
lines. The change has not been routed in ``make``.

Run ``c9f`` was one new router process on the same ECO database (766
nets without wires, the nets of the four named pins among them through
``ECO_REROUTE``, at 14 threads). It started from a lower count than any
retry: 3,308 violations after pass 0 (27:52) and 1,440 after pass 1,
against 5,183 and 3,311 for attempt 2. Its pass 2 reached 90% with
1,431 violations and then stopped on DRT-1231 at a fifth pin,
``lane[3].unit/scale_multiplier/sum_re_s2[31]`` D, 1 h 18 min after the
start, with a peak of 47,840 MB. It was stopped there. So a new process
removes the rise from retry to retry, but not the stops: each pass-2
sweep has so far found a pin that none of the earlier attempts named.

A check run on the same database (``pin_access``, then each pin of a
routed net read for a preferred access point) gave every standard-cell
pin one; the 1,601 pins without one are all macro pins. The five pins
that stopped the route are among those with an access point, so the
stops cannot be foreseen from pin access's result, and their cause in
the router's pass 2 has not been traced.

Run ``c10`` is a clean ``make`` of commit 98f902d on a new machine, whose
build cache held nothing of run ``c9``. Its stages to the global route
took 1 h 25 min, and the global route's repair ended with the same
figures as run ``c9`` (setup +1.53 ps, hold -9.33 ps, 176,369 cells), so
the change to ``scan_en``'s constraints moved nothing there. Its
detailed route's first pass also ended with 43,854 violations, as run
``c9``'s did, but took 49 min against 31:52, and its second pass took 74
min (5,685 violations after it) with a peak of 47,831 MB. At that rate
the route to its end would take some 8 to 9 hours, longer than a working
session. The route was stopped in its third pass, and commit 4a02874
stops the flow's detailed route after pass 2 and leaves the rest to the
ECO round's route (``doc/flow.rst``). The same ``make`` then ran the
route again to pass 2; it had not ended when this record was written.

Run ``c9``'s passes 5 to 13 worked on one cluster near (77.6, 28.2) um.
Run ``c10``'s global-route database is the same there, and a 12 um square
around that point holds 538 instances: 233 scan flops, 45 clock gates
(``ICGx1``), 85 ``BUFx12`` and 23 tap cells, with 15.6 signal pins per
um2 against 10.3 over the whole die. Forty-five clock gates and their
clock buffers in 144 um2 put many clock nets, which route on M4 and
above, through the M2 and M3 pin access of a dense patch. After run ``c10``'s
second pass, 1,753 of its 5,685 markers (31%) lay in the 60 by 50 um
patch from x = 60 um to 120 um and y = 0 to 50 um, which is 4.8% of the
die; the patch below the scalar table was the densest on the die in run
``v5`` too (``runs/place_v6.rst``). Spreading the clock gates there
(placement padding, or a lower density over the patch) is the next change
to judge at placement; it has not been run.

