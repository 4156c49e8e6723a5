ECO round on run v5
===================

The ECO stage (``flow/eco.tcl`` and ``flow/eco_route.tcl`` of commit
f59c0a1, the retry of the route as in this record's commit) ran on the routed database of run ``v5``,
in a build folder of its own, on a copy whose seven clock nets named like
their buffers were renamed (``runs/signoff_v5.rst``). It aimed at what
sign-off found on the routed layout without it: setup -21.8 ps at SS in
the aligner, hold misses of 4 to 10 ps at every corner, two clock pins
over the 60 ps slew limit and 19 pins over the 320 ps slew limit at SS.

Repair
------

The round reads the extracted SPEF for SS, FF and TT, moves the two
registers that the tree builder had hung far out on branch nets to the
nearest leaf net (``flow/stray_sinks.tcl``), and then repairs slew and
capacitance, setup by resizing only, and hold with a 5 ps margin. The first
attempt stopped with ``EST-0104`` (inconsistent parasitics state) at the
first edit, because the script had estimated placement parasitics before
reading the SPEF. Without that estimate the edits went through. Nets that
the repair makes or changes are timed with wire-load models (``EST-0027``),
so the figures after repair are optimistic for those nets::

    worst slack max -21.78
    worst slack min -10.29
    stray_sinks: u_aligner/rsqrt/partial_low_2\[1\]$_DFF_P_ moves from clknet_6_61__leaf_u_aligner\/gated_clk to clknet_leaf_370_u_aligner\/gated_clk
    stray_sinks: u_core_reset/meta_n$_DFF_P_ moves from net2761 to clknet_leaf_54_clk_regs
    [INFO RSZ-0034] Found 22 slew violations.
    [INFO RSZ-0038] Inserted 23 buffers in 22 nets.
    [INFO RSZ-0051] Resized 22 instances: 16 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0046] Found 157 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 153 hold buffers.
    eco: 216 nets lose their wires
    worst slack max 0.10
    worst slack min 5.02

The repair took 15 min at 8 threads and 8.4 GB.

Detailed route
--------------

The router took up 402 nets without wires. Although only they needed
routing, its first two passes built workers over the whole die, as a full
route does, each pass taking about 38 minutes and up to 46 GB::

    [INFO DRT-0199]   Number of violations = 2461.
    [INFO DRT-0199]   Number of violations = 1443.
    [ERROR DRT-1231] Pin u_tone_engine/lane\[0\].unit/tag_s3\[10\]$_DFF_P_/SI does not have access point
    Error: eco_route.tcl, 31 DRT-1231

The first attempt stopped four minutes into the third pass, after 1 h 37 min,
on a scan-in pin of a net that the repair had not touched. Its retry did not
start, because the Tcl error carries only the message code and the script
looked for the pin's name in it. ``eco_route.tcl`` now reads the router's
messages through ``utl::teeStringBegin``, and ``ECO_REROUTE`` names pins
whose nets lose their wires before the first attempt. The second attempt
ran with that pin's net routed afresh.

The second attempt repeated the first two passes exactly (2,461 and then
1,443 violations), passed the point where the first one stopped, and left
1,438 after its third pass, which ran only around the markers (about 20
minutes, 6 to 10 GB). The next passes left 43, 17, 11, 11 and 11
violations, each taking 10 to 25 minutes as the router worked the last
markers one worker at a time, as in run ``v5``'s own route, and the ninth
left none::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 27:51:56, elapsed time = 03:17:18, memory = 4247.66 (MB), peak = 47792.92 (MB)
    [INFO ANT-0002] Found 0 net violations.

The stage took 3 h 29 min with pin access, at 48.9 GB of peak resident
memory. The final stage, extraction and GDS then took 5 minutes.

Sign-off on the result
----------------------

``signoff run --only slack,clocks,electrical,drc,lvs,rtl,routing -j 15``
on the final database and GDS of the round, started at once, had reported
these lines when this record was written::

    PASS  drc          3 of 3 items passed, 1396 s
    PASS  rtl          7 of 7 items passed, 1615 s
    PASS  lvs          7 of 7 items passed, 2136 s
    FAIL  electrical   13 of 14 items passed, 3732 s
            fail pending/*: nothing fails under the pending row alassio_smi:electrical: remove the row
    OPEN  slack        29 of 36 items passed, 3736 s
            fail setup/func/SS: -0.002242 ns (at least 0), u_aligner/column_pick[7]$_DFF_P_/QN to u_aligner/operand_b_sum[66]$_DFF_P_/D; 1 of 59160 endpoints miss
            fail hold/func/SS: -0.005079 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[79]$_DFFE_PP_/D; 6 of 59158 endpoints miss
            fail hold/func/TT: -0.005199 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[79]$_DFFE_PP_/D; 19 of 59158 endpoints miss
            fail hold/func/FF: -0.00975 ns (at least 0), grp_data[19] to u_input_writer/data1[19]$_DFFE_PP_/D; 62 of 59158 endpoints miss

The scan-shift mode failed the same slack items with the same figures.
Every electrical item passes, so the slew misses of run ``v5`` are gone and
that pending row is removed.

Setup misses by 2.2 ps on one aligner endpoint at SS, where the round's
resizing saw +0.10 ps. Hold misses only on input-port paths (``tone_ready``
into the output stage's head register at SS and TT, ``grp_data`` into the
input writer at FF), which the round timed at +5.02 ps or better. The flow's sessions time all
corners together, with one reference register for the port budgets, while
sign-off sets the reference at each corner. So a margin of 5 ps on port
paths was too little. The routing check and the clocks check had not reported when this record
was written.

The project's own clock report on the result (``make clocks``) shows that
moving the core reset's first synchronizer stage to the nearest leaf net
cured its slew (38.6 ps at most on any clock pin at TT) but put it on the
latest leaf of the die, 73.6 ps after the mean arrival at SS and 59.2 ps at
TT. It is a port register (``rst_n``), so it now breaks the 47.05 ps
window::

    clock_report func ss: FAIL (clk port register u_core_reset/meta_n$_DFF_P_/CLK is 73.6 ps from the mean)
    clock_report func tt: FAIL (clk port register u_core_reset/meta_n$_DFF_P_/CLK is 59.2 ps from the mean)

In the tree stage the port registers are balanced after ``stray_sinks.tcl``
moves them, so a later run does not meet this. In the ECO round nothing
balances them again, and the move should pick a leaf whose arrival matches,
which ``stray_sinks.tcl`` does not yet do.

Sign-off's clocks and routing checks on the same final database
(``signoff run --only clocks,routing -j 4``, in a later session) reported::

    FAIL  clocks       16 of 17 items passed, 5444 s
            fail pending/*: nothing fails under the pending row alassio_smi:clocks: remove the row
    PASS  routing      6 of 6 items passed, 6519 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.0998e+06

So every clock item passes on run ``v5e``: clock-pin slew and the port
registers' window at every corner. Sign-off does not count the core
reset's first stage as a port register. The reset inputs carry no port
budget: they are asynchronous, bounded by ``set_max_delay
-ignore_clock_latency`` with no hold check. ``scripts/clock_report.tcl``
counted them and so disagreed with sign-off. It now leaves ``rst_n`` and
``reg_rst_n`` out, as do the tree stage and the ECO round.

Views and the project's own checks on the result
-------------------------------------------------

``make views``, ``make view-timing`` and the own checks ran on run
``v5e``'s final database (``make -o`` on its database and GDS, 4 threads,
in a later session). Each target ended with status 0 but ``clocks``, whose
only failure was the core reset's first stage (above, since fixed in the
script). The lines::

    1010 arcs compared, 0 over the tolerance or missing, report in .../view_timing_alassio_smi_ss.rpt
    worst rising_edge             -1.06 ps at scan_out[9] rise (OCV moves the flat figure by 38.56 ps)
    VIEW TIMING PASS
    1010 arcs compared, 0 over the tolerance or missing, report in .../view_timing_alassio_smi_ff.rpt
    worst rising_edge             -0.70 ps at scan_out[9] rise (OCV moves the flat figure by 23.02 ps)
    VIEW TIMING PASS
    XCHECK PASS
    SCAN PASS 16 chains, 2137 shift cycles
    utilization: PASS die 249.75 x 248.40 um (62038 um2), aspect 1.005, logic 54.2% and with taps 54.6% of the core outside the macros
    FIGURE slvt_pct 2.7 (5015 of 184126 cells)
    vt_share: PASS

``make check`` passed as well (every scan flop on the 16 chains, signals and
clocks on M2 to M7, grid pins on M8 and M9).

Run time
--------

A routed ECO cannot stay within 30 minutes on this block with this router,
because any call of the detailed router on a routed database of this size
builds workers over the whole die in its first two passes. The way out is
a flow whose repair before routing leaves the ECO round nothing to do, so
that ``eco_route.tcl`` finds no net without wires and skips the router.
That is why the global route's repair now runs at TT as well, with the
margins that run ``v5`` measured (``runs/place_v6.rst``).

==========================================  ===========================
Figure                                      ECO round on run v5
==========================================  ===========================
Setup WNS, worst corner, before and after   -21.78 ps, then +0.10 ps
repair (extracted RC, touched nets on
wire-load models)
Hold WNS, worst corner, before and after    -10.29 ps, then +5.02 ps
Registers moved to a leaf net               2
Cells resized (up, Vt)                      16, 6
Slew buffers, hold buffers                  23, 153
Nets given up for routing                   216 (402 nets without wires)
Repair time and memory                      15 min, 8.4 GB
First route attempt                         stopped after 1 h 37 min
                                            (DRT-1231), 47.1 GB peak
Second route attempt                        2,461, 1,443, 1,438, 43, 17,
                                            11, 11, 11, 0 violations after
                                            passes 0 to 8; 3 h 29 min,
                                            48.9 GB
==========================================  ===========================
