Run v3: full sign-off run on the routed GDS
===========================================

``signoff run signoff/alassio_smi.toml -j 8 --record`` on the final
database and GDS of run ``v3`` (commit ccbe234, configuration and pending
list of commit 96035bf). The layout has the detailed route's first pass
only (``DRT_END_ITER=0``, 76,310 router violations left) and no ECO round
(``FINAL_INPUT=5_route``). The run took 3 hours 2 minutes (routing alone
10,911 s), and in its last hour it shared the machine with run ``v4``'s
detailed route. It ended ``SIGNOFF OPEN``, with no check failing outside
the pending list, and wrote ``runs/signoff.csv``.

==================  ==========================================================
State               Checks
==================  ==========================================================
Pass (20)           lock, design, structure, bench, coverage, equiv, mutants,
                    gatesim, crossings, parasitics, corners, exceptions,
                    constrained, sdc, grid, power, macros, placement, ir,
                    goals
Open (8)            size, rtl, routing, drc, lvs, slack, clocks, electrical
Not applicable (6)  frozen, rebuilt, antenna (the kit has no antenna rules),
                    levels, faults (none listed), record (figures written,
                    not compared)
==================  ==========================================================

The routing check found no open net (0 of 188,809) and 8,977 shorts, and
41 of its 45 items fail, with 52,394 rule markers in all. Most lie on M2
(20,109 end-of-line keep-outs, 6,062 shorts, 3,592 end-of-line spacings)
and around the scalar table, the first pass's figures.

The run's lines follow, without its notes, each cut at 220 characters::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    OPEN  size         1 of 2 items passed, 71 s
            fail cells: 1.608e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: 160,798 cells synthesized with buffers and ties aside (flow/synth.tcl with an 800 ps ABC target) against 150,000 (1.5 t
    PASS  design       14 of 14 items passed, 89 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  bench        14 of 14 items passed, 145 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  equiv        6 of 6 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 1186 s
    PASS  gatesim      20 of 20 items passed, 1204 s
    OPEN  lvs          6 of 7 items passed, 1713 s
            fail shorts: 3660 shorts: VDD to VSS to aln_rdata[171] to aln_wdata[15], tone_data[22] to u_tone_engine/output_stage/_0476_, tone_last to u_tone_engine/output_stage/_0001_, u_aligner/_14508_ to u_aligner/_20199_,
    OPEN  drc          3 of 22 items passed, 2041 s
            fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (103.78, 20.89) in alassio_smi, (91.79, 31.80) in alassio_smi, (223.30, 125.49) in alassio_smi and 3 more; stock blocks have none [o
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (99.31, 26.25) in alassio_smi, (99.75, 43.91) in alassio_smi, (163.36, 158.09) in alassio_smi; stock blocks have none [open: 19 of 2
            fail rule/M3.W.1: 2 of 'Min. width of M3 : 18nm' at (99.81, 52.10) in alassio_smi, (99.81, 52.10) in alassio_smi; stock blocks have none [open: 19 of 22 rule items fail on the GDS of run v3 (commit ccbe234), whos
            fail rule/M4.AUX.3: 276 of 'M4 may not bend' at (105.20, 24.58) in alassio_smi, (105.30, 24.58) in alassio_smi, (105.01, 25.39) in alassio_smi and 273 more; stock blocks have none [open: 19 of 22 rule items fail 
            fail rule/M4.S.1: 234 of 'Min. vertical spacing between M4 : 24nm' at (99.85, 25.66) in alassio_smi, (99.85, 25.68) in alassio_smi, (105.06, 21.58) in alassio_smi and 231 more; stock blocks have none [open: 19 of
            fail rule/M4.S.2: 603 of 'Min. horizontal spacing between M4 : 40nm' at (107.80, 28.86) in alassio_smi, (107.80, 28.86) in alassio_smi, (107.65, 28.38) in alassio_smi and 600 more; stock blocks have none [open: 1
            fail rule/M5.AUX.3: 19 of 'M5 may not bend' at (83.71, 31.62) in alassio_smi, (83.52, 31.70) in alassio_smi, (83.52, 31.79) in alassio_smi and 16 more; stock blocks have none [open: 19 of 22 rule items fail on th
            fail rule/M5.S.2: 162 of 'Min. vertical spacing between M5 : 40nm' at (109.45, 28.74) in alassio_smi, (109.45, 28.74) in alassio_smi, (108.11, 28.73) in alassio_smi and 159 more; stock blocks have none [open: 19 
            fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (115.64, 24.51) in alassio_smi, (115.75, 24.51) in alassio_smi, (119.66, 24.51) in alassio_smi and 3 more; stock blocks have none [open: 19 of 22 rule items fail on t
            fail rule/M6.S.1: 8 of 'Min. vertical spacing between M6 : 32nm' at (109.86, 24.45) in alassio_smi, (109.86, 24.42) in alassio_smi, (95.78, 45.73) in alassio_smi and 5 more; stock blocks have none [open: 19 of 22
            fail rule/M6.S.2: 50 of 'Min. horizontal spacing between M6 : 40nm' at (108.08, 28.37) in alassio_smi, (108.08, 28.37) in alassio_smi, (106.64, 23.70) in alassio_smi and 47 more; stock blocks have none [open: 19 
            fail rule/M7.S.2: 8 of 'Min. vertical spacing between M7 : 40nm' at (107.22, 27.96) in alassio_smi, (107.22, 27.95) in alassio_smi, (107.34, 24.94) in alassio_smi and 5 more; stock blocks have none [open: 19 of 2
            and 7 more in report.json
    OPEN  rtl          5 of 6 items passed, 3012 s
            fail registers: 266 of 28916 registers' next states differ from the RTL: u_tone_engine.scalar.last_pipe, u_tone_engine.lane[0].unit.result_s7[0], u_tone_engine.lane[0].unit.result_s7[10], u_tone_engine.lane[0].un
    PASS  crossings    7 of 7 items passed, 3390 s
    OPEN  electrical   6 of 13 items passed, 4110 s
            fail slew/func/SS: 1205 pins over; worst u_tone_engine/scalar/_24903_/A1 0.8951 ns (at most 0.32), u_tone_engine/scalar/_24800_/C 0.895 ns (at most 0.32) [open: routed run v3 (commit ccbe234, no ECO round): 1,205
            fail slew/func/TT: 493 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8601 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8599 ns (at most 0.32) [open: ro
            fail slew/func/FF: 374 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8953 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8951 ns (at most 0.32) [open: ro
            fail slew/scan_shift/SS: 1205 pins over; worst u_tone_engine/scalar/_24903_/A1 0.8951 ns (at most 0.32), u_tone_engine/scalar/_24800_/C 0.895 ns (at most 0.32) [open: routed run v3 (commit ccbe234, no ECO round):
            fail slew/scan_shift/TT: 493 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8601 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8599 ns (at most 0.32) [op
            fail slew/scan_shift/FF: 374 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8953 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8951 ns (at most 0.32) [op
            fail port_buffers: 44 ports meet logic with no buffer or pad between: grp_ready, grp_valid, reg_ack, reg_addr[0], reg_addr[1] and 39 more [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 3
    PASS  parasitics   3 of 3 items passed, 4119 s
    OPEN  slack        33 of 42 items passed, 4130 s
            fail setup/func/SS: -0.35988 ns (at least 0), u_tone_engine/sequencer/issued_tone[2]$_DFFE_PP_/QN to u_tone_engine/scalar/rd_k[5]$_DFF_P_/D; 351 of 58900 endpoints miss, by 18.13 ns in all [open: routed run v3 (c
            fail output_setup/func/SS: -0.038812 ns (at least 0), u_core_reset/stable_n$_DFF_PN0_/QN to tone_valid; 1 of 161 endpoints miss, by 0.03881 ns in all [open: routed run v3 (commit ccbe234, first detailed-route pas
            fail hold/func/SS: -0.01441 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 51 of 58900 endpoints miss, by 0.3023 ns in all [open: routed run v3 (commit ccbe234, f
            fail setup/func/TT: -0.087866 ns (at least 0), u_tone_engine/sequencer/issued_tone[2]$_DFFE_PP_/QN to u_tone_engine/scalar/rd_k[16]$_DFF_P_/D; 10 of 58900 endpoints miss, by 0.2422 ns in all [open: routed run v3 
            fail hold/func/TT: -0.026 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 103 of 58900 endpoints miss, by 0.942 ns in all [open: routed run v3 (commit ccbe234, fir
            fail hold/func/FF: -0.034513 ns (at least 0), u_group_store/gs_ram2/read_fresh$_DFF_P_/QN to u_aligner/write_back[93]$_DFFE_PP_/SI; 266 of 58900 endpoints miss, by 2.644 ns in all [open: routed run v3 (commit ccb
            fail hold/scan_shift/SS: -0.01441 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 51 of 58894 endpoints miss, by 0.3023 ns in all [open: routed run v3 (commit ccbe
            fail hold/scan_shift/TT: -0.026 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 103 of 58894 endpoints miss, by 0.942 ns in all [open: routed run v3 (commit ccbe23
            fail hold/scan_shift/FF: -0.034513 ns (at least 0), u_group_store/gs_ram2/read_fresh$_DFF_P_/QN to u_aligner/write_back[93]$_DFFE_PP_/SI; 266 of 58894 endpoints miss, by 2.644 ns in all [open: routed run v3 (comm
    PASS  corners      11 of 11 items passed, 4130 s
    N/A   antenna      the kit has no antenna rules
    PASS  exceptions   3 of 3 items passed, 6603 s
    PASS  constrained  19 of 19 items passed, 6605 s
    OPEN  clocks       12 of 16 items passed, 6606 s
            fail port_skew/func/SS/clk: 0.061279 ns (at most 0.04705), u_core_reset/stable_n$_DFF_PN0_/CLK at 0.6372, mean 0.5759; 107 of 459 port registers over [open: routed run v3 (commit ccbe234): clk port registers up t
            fail slew/func/TT: 241.65 ps (at most 60), u_tone_engine/scalar/table_entry[123].value[15]$_DFF_P_/CLK; 231 of 28973 pins over [open: routed run v3 (commit ccbe234): clk port registers up to 61.3 ps from the mean
            fail port_skew/func/TT/clk: 0.049021 ns (at most 0.04705), u_core_reset/stable_n$_DFF_PN0_/CLK at 0.4745, mean 0.4255; 1 of 459 port registers over [open: routed run v3 (commit ccbe234): clk port registers up to 
            fail slew/scan_shift/TT: 241.65 ps (at most 60), u_tone_engine/scalar/table_entry[123].value[15]$_DFF_P_/CLK; 231 of 28973 pins over [open: routed run v3 (commit ccbe234): clk port registers up to 61.3 ps from th
    PASS  sdc          21 of 21 items passed, 6606 s
    PASS  grid         7 of 7 items passed, 6988 s
    PASS  power        4 of 4 items passed, 7339 s
    PASS  macros       7 of 7 items passed, 7550 s
    PASS  placement    4 of 4 items passed, 7561 s
    PASS  ir           2 of 2 items passed, 8488 s
    OPEN  routing      4 of 45 items passed, 10911 s
            fail rules/Corner_Spacing/M2: 27 in /var/cache/alassio_smi/full4/out/routing/violations.txt: clknet_2_2_0_u_tone_engine/scalar/table_entry[124].entry_clk and net2362 at 103.780 20.889 um, clknet_leaf_126_u_tone_e
            fail rules/Corner_Spacing/M3: 25 in /var/cache/alassio_smi/full4/out/routing/violations.txt: clknet_2_3_0_u_tone_engine/scalar/table_entry[48].entry_clk and u_core_ctrl/_118_ at 128.007 52.173 um, clknet_5_18_0_u
            fail rules/Corner_Spacing/M4: 7 in /var/cache/alassio_smi/full4/out/routing/violations.txt: VDD and u_tone_engine/scalar/_10013_ at 99.792 25.137 um, VDD and u_tone_engine/scalar/_12103_ at 99.792 16.449 um, clkn
            fail rules/Corner_Spacing/M5: 5 in /var/cache/alassio_smi/full4/out/routing/violations.txt: clknet_0_u_tone_engine/xs_ram0/hold_clk and u_tone_engine/source_word[74] at 216.324 171.641 um, clknet_2_0_0_u_tone_eng
            fail rules/Cut_Short/V1: 4 in /var/cache/alassio_smi/full4/out/routing/violations.txt: u_aligner/_08950_ at 115.704 242.379 um, u_tone_engine/lane[1].unit/inner_multiplier/_1272_ at 187.524 104.949 um, u_tone_eng
            fail rules/Cut_Short/V2: 295 in /var/cache/alassio_smi/full4/out/routing/violations.txt: clknet_0_u_tone_engine/scalar/table_entry[67].entry_clk and net550 at 82.881 35.757 um, clknet_0_u_tone_engine/scalar/table
            fail rules/Cut_Short/V3: 45 in /var/cache/alassio_smi/full4/out/routing/violations.txt: VDD and clknet_2_0__leaf_u_tone_engine/scalar/table_entry[81].entry_clk at 83.675 15.939 um, VDD and clknet_2_0__leaf_u_tone
            fail rules/Cut_Short/V4: 34 in /var/cache/alassio_smi/full4/out/routing/violations.txt: VDD and clknet_5_27_0_u_tone_engine/lane_clk[0] at 186.214 67.779 um, VDD and clknet_5_3_0_u_tone_engine/lane_clk[0] at 51.2
            fail rules/Cut_Short/V5: 10 in /var/cache/alassio_smi/full4/out/routing/violations.txt: clknet_0_u_tone_engine/scalar/table_entry[103].entry_clk and clknet_2_3__leaf_u_tone_engine/scalar/table_entry[20].entry_clk
            fail rules/Cut_Short/V6: 17 in /var/cache/alassio_smi/full4/out/routing/violations.txt: clknet_0_u_tone_engine/scalar/table_entry[1].entry_clk and u_tone_engine/scalar/_08796_ at 81.104 31.888 um, clknet_0_u_tone
            fail rules/Lef58CutSpacingTable/V3: 1009 in /var/cache/alassio_smi/full4/out/routing/violations.txt: VDD and aln_wdata[58] at 24.213 194.103 um, VDD and clknet_0_u_tone_engine/scalar/table_entry[97].entry_clk at 
            fail rules/Lef58CutSpacingTable/V4: 783 in /var/cache/alassio_smi/full4/out/routing/violations.txt: VDD and clknet_5_3_0_u_tone_engine/lane_clk[0] at 51.225 35.889 um, VDD and clknet_5_3_0_u_tone_engine/lane_clk[
            and 29 more in report.json
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=4 bench_cycles_per_tone=13.25 synth_cells=1.7142e+05 die_area_um2=62038 core_area_um2=59905 cell_area_um2=28157 wire_length_um=1.2449e+06 power_mw=120.97 period_ns=0.941 setup_slack_ns=-0.35988 hold_
    SIGNOFF OPEN alassio_smi (not signed off): 20 passed; open: size, rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier full run on the same layout (started at commit ccbe234) was cut
off by the end of its session before routing reported. Its structure and
crossings misses were mended by entries in the configuration (commit
7c78eb0), and its rows under which nothing failed were removed, so this
run had none of either.
