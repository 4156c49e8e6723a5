Run v3: full sign-off run on the routed GDS
===========================================

``signoff run signoff/alassio_smi.toml -j 8`` on the final database and GDS
of run ``v3`` (commit ccbe234): the detailed route's first pass only
(``DRT_END_ITER=0``, 76,310 router violations left) and no ECO round
(``FINAL_INPUT=5_route``). The run started at 17:24. At 19:47, when the
session had to end, it had not finished: routing (DRC on tiles of the
routed database) and the checks after it had not reported, so there
is no ``report.json`` and no ``runs/signoff.csv`` from it. Its lines up to
then are copied below, each check's first lines only (cut at 220 characters).
Structure and crossings were run again with ``--only`` after the entries
of commit 7c78eb0 (register bits 13 to 31, the core-reset status
crossing)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 57 s
            fail cells: 1.608e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned [open: 160,798 cells synthesized with buffers and ties aside (flow/synth.tcl with an 800 ps ABC target) against 150,000 (1.5 t
    PASS  design       14 of 14 items passed, 65 s
    FAIL  antenna      0 of 1 items passed, 100 s
            fail pending/*: nothing fails under the pending row alassio_smi:antenna: remove the row
            note: the kit has no antenna rules
    OPEN  structure    4 of 6 items passed, 124 s
            fail constant_output: 19 constant outputs not listed under [[allow]] what = "constant_output": reg_rdata[13], reg_rdata[14], reg_rdata[15], reg_rdata[16], reg_rdata[17] and 14 more [open: no routed layout yet]
            fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[13], reg_wdata[14], reg_wdata[15], reg_wdata[16], reg_wdata[17] and 14 more [open: no routed layout yet]
    PASS  bench        14 of 14 items passed, 125 s
    PASS  coverage     3 of 3 items passed, 152 s
    FAIL  equiv        6 of 7 items passed, 334 s
            fail pending/*: nothing fails under the pending row alassio_smi:equiv: remove the row
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    OPEN  crossings    5 of 6 items passed, 428 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_core_reset.stable_n (clk) to u_core_reset_sync.meta (reg_clk). Mend the design, or list them (drafts in /var/cache/alassio_smi/build/signoff/alassio_s
            note: mode scan_shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    FAIL  gatesim      20 of 21 items passed, 873 s
            fail pending/*: nothing fails under the pending row alassio_smi:gatesim: remove the row
    PASS  mutants      2 of 2 items passed, 958 s
            note: survivor 19 (all): rtl/reset_sync.v:11: u_core_reset.meta_n is never reset
            note: survivor 27 (all): rtl/smi_scalar_mult.v:86: bit 1 of 'carry_1b[32:0] & carry_1c[32:0]' inverted, in the logic of u_tone_engine.scalar.root_square_mult.carry_2b (Yosys's $and, pin Y, bit 1 of 31)
            note: survivor 28 (all): rtl/smi_scalar_unit.v:551: bit 25 of a constant inverted in 'zero_pipe[1] ? 36'd0 : {shaped_field, shaped, shaped_re}', in the logic of u_tone_engine.scalar.table_data (Yosys's $mux, pin 
            note: survivor 95 (control): rtl/smi_group_store.v:97: 'aln_req & ~aln_we' stuck at 1, in the logic of u_group_store.read_pair
            note: survivor 96 (control): rtl/smi_lane.v:163: u_tone_engine.lane[1].unit.valid_s4 stuck at 1 in 'if (rst) begin', in the logic of u_tone_engine.lane[1].unit.valid_s5
            note: survivor 99 (control): rtl/smi_scalar_unit.v:405: u_tone_engine.scalar.valid_pipe[15] inverted as the condition of 'if (valid_pipe[15]) begin', in the logic of u_tone_engine.scalar.issue_tone
            note: survivor 103 (control): rtl/smi_core_ctrl.v:37: u_core_ctrl.waiting stuck at 0 in '~waiting', in the logic of u_core_ctrl.take
            note: survivor 108 (control): rtl/smi_scalar_unit.v:405: u_tone_engine.scalar.valid_pipe[15] stuck at 1 as the condition of 'if (valid_pipe[15]) begin', in the logic of u_tone_engine.scalar.issue_end
    OPEN  rtl          5 of 6 items passed, 2412 s
            fail registers: 266 of 28916 registers' next states differ from the RTL: u_tone_engine.scalar.last_pipe, u_tone_engine.lane[0].unit.result_s7[0], u_tone_engine.lane[0].unit.result_s7[10], u_tone_engine.lane[0].un
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: 51 registers of the RTL have no partner: u_tone_engine.sc_rd_slot[0], u_tone_engine.lane[0].unit.slots.rows_re_s5[3], u_tone_engine.lane[0].unit.slots.rows_re_s5[2], u_tone_engine.lane[0].unit.slots.rows_re
            note: 405 registers of the final netlist have no partner: u_aligner.magnitude[0], u_aligner.magnitude[10], u_aligner.magnitude[11], u_aligner.magnitude[12], u_aligner.magnitude[1] and 400 more
            note: all points that are not proved: /var/cache/alassio_smi/build/signoff/alassio_smi/rtl/points.txt
    FAIL  grid         7 of 8 items passed, 2890 s
            fail pending/*: nothing fails under the pending row alassio_smi:grid: remove the row
    OPEN  drc          3 of 22 items passed, 3583 s
            fail rule/M2.S.6: 6 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (103.78, 20.89) in alassio_smi, (91.79, 31.80) in alassio_smi, (223.30, 125.49) in alassio_smi and 3 more; stock blocks have none [o
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (99.31, 26.25) in alassio_smi, (99.75, 43.91) in alassio_smi, (163.36, 158.09) in alassio_smi; stock blocks have none [open: no GDS 
            fail rule/M3.W.1: 2 of 'Min. width of M3 : 18nm' at (99.81, 52.10) in alassio_smi, (99.81, 52.10) in alassio_smi; stock blocks have none [open: no GDS yet]
            fail rule/M4.AUX.3: 276 of 'M4 may not bend' at (105.20, 24.58) in alassio_smi, (105.30, 24.58) in alassio_smi, (105.01, 25.39) in alassio_smi and 273 more; stock blocks have none [open: no GDS yet]
            fail rule/M4.S.1: 234 of 'Min. vertical spacing between M4 : 24nm' at (99.85, 25.66) in alassio_smi, (99.85, 25.68) in alassio_smi, (105.06, 21.58) in alassio_smi and 231 more; stock blocks have none [open: no GD
            fail rule/M4.S.2: 603 of 'Min. horizontal spacing between M4 : 40nm' at (107.80, 28.86) in alassio_smi, (107.80, 28.86) in alassio_smi, (107.65, 28.38) in alassio_smi and 600 more; stock blocks have none [open: n
            fail rule/M5.AUX.3: 19 of 'M5 may not bend' at (83.71, 31.62) in alassio_smi, (83.52, 31.70) in alassio_smi, (83.52, 31.79) in alassio_smi and 16 more; stock blocks have none [open: no GDS yet]
            fail rule/M5.S.2: 162 of 'Min. vertical spacing between M5 : 40nm' at (109.45, 28.74) in alassio_smi, (109.45, 28.74) in alassio_smi, (108.11, 28.73) in alassio_smi and 159 more; stock blocks have none [open: no 
            fail rule/M6.AUX.3: 6 of 'M6 may not bend' at (115.64, 24.51) in alassio_smi, (115.75, 24.51) in alassio_smi, (119.66, 24.51) in alassio_smi and 3 more; stock blocks have none [open: no GDS yet]
            fail rule/M6.S.1: 8 of 'Min. vertical spacing between M6 : 32nm' at (109.86, 24.45) in alassio_smi, (109.86, 24.42) in alassio_smi, (95.78, 45.73) in alassio_smi and 5 more; stock blocks have none [open: no GDS y
            fail rule/M6.S.2: 50 of 'Min. horizontal spacing between M6 : 40nm' at (108.08, 28.37) in alassio_smi, (108.08, 28.37) in alassio_smi, (106.64, 23.70) in alassio_smi and 47 more; stock blocks have none [open: no 
            fail rule/M7.S.2: 8 of 'Min. vertical spacing between M7 : 40nm' at (107.22, 27.96) in alassio_smi, (107.22, 27.95) in alassio_smi, (107.34, 24.94) in alassio_smi and 5 more; stock blocks have none [open: no GDS 
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
            note: 72062 markers lie in 20 rules that stock blocks break too, and are not judged
    FAIL  placement    4 of 5 items passed, 3585 s
            fail pending/*: nothing fails under the pending row alassio_smi:placement: remove the row
    FAIL  macros       7 of 8 items passed, 3587 s
            fail pending/*: nothing fails under the pending row alassio_smi:macros: remove the row
    OPEN  electrical   6 of 13 items passed, 4056 s
            fail slew/func/SS: 1205 pins over; worst u_tone_engine/scalar/_24903_/A1 0.8951 ns (at most 0.32), u_tone_engine/scalar/_24800_/C 0.895 ns (at most 0.32) [open: no routed layout yet]
            fail slew/func/TT: 493 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8601 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8599 ns (at most 0.32) [open: no
            fail slew/func/FF: 374 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8953 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8951 ns (at most 0.32) [open: no
            fail slew/scan_shift/SS: 1205 pins over; worst u_tone_engine/scalar/_24903_/A1 0.8951 ns (at most 0.32), u_tone_engine/scalar/_24800_/C 0.895 ns (at most 0.32) [open: no routed layout yet]
            fail slew/scan_shift/TT: 493 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8601 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8599 ns (at most 0.32) [op
            fail slew/scan_shift/FF: 374 pins over; worst u_tone_engine/scalar/table_entry[78].value[5]$_DFF_P_/D 0.8953 ns (at most 0.32), u_tone_engine/scalar/table_entry[74].value[5]$_DFF_P_/D 0.8951 ns (at most 0.32) [op
            fail port_buffers: 44 ports meet logic with no buffer or pad between: grp_ready, grp_valid, reg_ack, reg_addr[0], reg_addr[1] and 39 more [open: no routed layout yet]
            note: neither Liberty nor the SDC limits fanout
    FAIL  parasitics   3 of 4 items passed, 4065 s
            fail pending/*: nothing fails under the pending row alassio_smi:parasitics: remove the row
    OPEN  slack        33 of 42 items passed, 4075 s
            fail setup/func/SS: -0.35988 ns (at least 0), u_tone_engine/sequencer/issued_tone[2]$_DFFE_PP_/QN to u_tone_engine/scalar/rd_k[5]$_DFF_P_/D; 351 of 58900 endpoints miss, by 18.13 ns in all [open: -62.7 ps setup a
            fail output_setup/func/SS: -0.038812 ns (at least 0), u_core_reset/stable_n$_DFF_PN0_/QN to tone_valid; 1 of 161 endpoints miss, by 0.03881 ns in all [open: -62.7 ps setup at SS and -27.8 ps hold at FF after the 
            fail hold/func/SS: -0.01441 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 51 of 58900 endpoints miss, by 0.3023 ns in all [open: -62.7 ps setup at SS and -27.8 p
            fail setup/func/TT: -0.087866 ns (at least 0), u_tone_engine/sequencer/issued_tone[2]$_DFFE_PP_/QN to u_tone_engine/scalar/rd_k[16]$_DFF_P_/D; 10 of 58900 endpoints miss, by 0.2422 ns in all [open: -62.7 ps setup
            fail hold/func/TT: -0.026 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 103 of 58900 endpoints miss, by 0.942 ns in all [open: -62.7 ps setup at SS and -27.8 ps 
            fail hold/func/FF: -0.034513 ns (at least 0), u_group_store/gs_ram2/read_fresh$_DFF_P_/QN to u_aligner/write_back[93]$_DFFE_PP_/SI; 266 of 58900 endpoints miss, by 2.644 ns in all [open: -62.7 ps setup at SS and 
            fail hold/scan_shift/SS: -0.01441 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 51 of 58894 endpoints miss, by 0.3023 ns in all [open: -62.7 ps setup at SS and -
            fail hold/scan_shift/TT: -0.026 ns (at least 0), u_aligner/reference[643]$_DFFE_PP_/QN to u_aligner/reference[659]$_DFFE_PP_/SI; 103 of 58894 endpoints miss, by 0.942 ns in all [open: -62.7 ps setup at SS and -27
            fail hold/scan_shift/FF: -0.034513 ns (at least 0), u_group_store/gs_ram2/read_fresh$_DFF_P_/QN to u_aligner/write_back[93]$_DFFE_PP_/SI; 266 of 58894 endpoints miss, by 2.644 ns in all [open: -62.7 ps setup at S
            note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/alassio_smi/build/signoff/alassio_smi/timing/MODE/CORNER/setup.rpt and hold.rpt
    FAIL  corners      11 of 12 items passed, 4075 s
            fail pending/*: nothing fails under the pending row alassio_smi:corners: remove the row
            note: one set of RC rules serves the slow and the fast corner
    OPEN  lvs          6 of 7 items passed, 4258 s
            fail shorts: 3660 shorts: VDD to VSS to aln_rdata[171] to aln_wdata[15], tone_data[22] to u_tone_engine/output_stage/_0476_, tone_last to u_tone_engine/output_stage/_0001_, u_aligner/_14508_ to u_aligner/_20199_,
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  exceptions   3 of 3 items passed, 6571 s
    OPEN  clocks       12 of 16 items passed, 6572 s
            fail port_skew/func/SS/clk: 0.061279 ns (at most 0.04705), u_core_reset/stable_n$_DFF_PN0_/CLK at 0.6372, mean 0.5759; 107 of 459 port registers over [open: after the tree of run v3 (commit 566b5ef), the clk port
            fail slew/func/TT: 241.65 ps (at most 60), u_tone_engine/scalar/table_entry[123].value[15]$_DFF_P_/CLK; 231 of 28973 pins over [open: after the tree of run v3 (commit 566b5ef), the clk port registers spread up to
            fail port_skew/func/TT/clk: 0.049021 ns (at most 0.04705), u_core_reset/stable_n$_DFF_PN0_/CLK at 0.4745, mean 0.4255; 1 of 459 port registers over [open: after the tree of run v3 (commit 566b5ef), the clk port r
            fail slew/scan_shift/TT: 241.65 ps (at most 60), u_tone_engine/scalar/table_entry[123].value[15]$_DFF_P_/CLK; 231 of 28973 pins over [open: after the tree of run v3 (commit 566b5ef), the clk port registers spread
    PASS  constrained  19 of 19 items passed, 6572 s
            note: timed by set_max_delay alone, with no port budget: reg_rst_n, rst_n
    PASS  sdc          21 of 21 items passed, 6572 s
    FAIL  power        4 of 5 items passed, 7019 s
            fail pending/*: nothing fails under the pending row alassio_smi:power: remove the row
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if any
    FAIL  ir           2 of 3 items passed, 7833 s
            fail pending/*: nothing fails under the pending row alassio_smi:ir: remove the row
            note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9thing, so power and IR drop are estimates

The ``--only structure,crossings`` run after commit 7c78eb0::

    PASS  structure    7 of 7 items passed, 97 s
    PASS  crossings    7 of 7 items passed, 245 s
