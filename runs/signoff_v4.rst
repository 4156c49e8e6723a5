Run v4: sign-off checks on the routed GDS
=========================================

``signoff run signoff/alassio_smi.toml -j 8 --only
slack,clocks,electrical,parasitics,corners,drc,lvs,routing,placement`` on
the final database and GDS of run ``v4`` (commit 8bfcd6e, RTL of commit
f85b24e). The detailed route ended without violations and the ECO round
was left out (``FINAL_INPUT=5_route``). The run's configuration and
pending list were those of that commit, which still described run
``v3``, so a check that passes under a pending row reads ``FAIL`` with
"nothing fails under the pending row". That is the case for drc and lvs,
which pass on this GDS. Its lines, without notes, each cut at 220
characters::

    PASS  placement    4 of 4 items passed, 300 s
    FAIL  lvs          7 of 8 items passed, 968 s
            fail pending/*: nothing fails under the pending row alassio_smi:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1387 s
            fail pending/*: nothing fails under the pending row alassio_smi:drc: remove the row
    OPEN  electrical   5 of 13 items passed, 3409 s
            fail slew/func/SS: 172 pins over; worst u_group_store/_1920_/A1 0.4373 ns (at most 0.32), u_group_store/_1494_/A1 0.4351 ns (at most 0.32) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 
            fail capacitance/func/SS: 1 pins over; worst u_aligner/_36908_/Y 25.87 fF (at most 23.04) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 320 ps slew limit at SS (374 at FF, 493 at TT), w
            fail capacitance/func/TT: 1 pins over; worst u_aligner/_36908_/Y 26.12 fF (at most 23.04) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 320 ps slew limit at SS (374 at FF, 493 at TT), w
            fail capacitance/func/FF: 1 pins over; worst u_aligner/_36908_/Y 26.49 fF (at most 23.04) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 320 ps slew limit at SS (374 at FF, 493 at TT), w
            fail slew/scan_shift/SS: 172 pins over; worst u_group_store/_1920_/A1 0.4373 ns (at most 0.32), u_group_store/_1494_/A1 0.4351 ns (at most 0.32) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins ove
            fail capacitance/scan_shift/SS: 1 pins over; worst u_aligner/_36908_/Y 25.87 fF (at most 23.04) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 320 ps slew limit at SS (374 at FF, 493 at 
            fail capacitance/scan_shift/TT: 1 pins over; worst u_aligner/_36908_/Y 26.12 fF (at most 23.04) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 320 ps slew limit at SS (374 at FF, 493 at 
            fail capacitance/scan_shift/FF: 1 pins over; worst u_aligner/_36908_/Y 26.49 fF (at most 23.04) [open: routed run v3 (commit ccbe234, no ECO round): 1,205 pins over the 320 ps slew limit at SS (374 at FF, 493 at 
    PASS  parasitics   3 of 3 items passed, 3412 s
    OPEN  slack        34 of 42 items passed, 3419 s
            fail setup/func/SS: -0.072704 ns (at least 0), u_aligner/reference_pick[1]$_DFF_P_/QN to u_aligner/operand_a_diff[49]$_DFF_P_/D; 70 of 59156 endpoints miss, by 0.8442 ns in all [open: routed run v3 (commit ccbe23
            fail output_setup/func/SS: -0.033865 ns (at least 0), u_core_reset/stable_n$_DFF_PN0_/QN to tone_valid; 2 of 161 endpoints miss, by 0.03871 ns in all [open: routed run v3 (commit ccbe234, first detailed-route pas
            fail hold/func/SS: -0.046394 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D; 86 of 59156 endpoints miss, by 0.8097 ns in all [open: routed run v3 (commit ccbe234, first detaile
            fail hold/func/TT: -0.042952 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D; 158 of 59156 endpoints miss, by 1.621 ns in all [open: routed run v3 (commit ccbe234, first detaile
            fail hold/func/FF: -0.042164 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D; 381 of 59156 endpoints miss, by 4.154 ns in all [open: routed run v3 (commit ccbe234, first detaile
            fail hold/scan_shift/SS: -0.046394 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D; 86 of 59150 endpoints miss, by 0.8097 ns in all [open: routed run v3 (commit ccbe234, first d
            fail hold/scan_shift/TT: -0.042952 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D; 158 of 59150 endpoints miss, by 1.621 ns in all [open: routed run v3 (commit ccbe234, first d
            fail hold/scan_shift/FF: -0.042164 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D; 381 of 59150 endpoints miss, by 4.154 ns in all [open: routed run v3 (commit ccbe234, first d
    PASS  corners      11 of 11 items passed, 3419 s

==================  =========================  ==========================
Figure              Run v3 (full run)          Run v4 (this run)
==================  =========================  ==========================
Setup WNS at SS     -359.9 ps, 351 endpoints   -72.7 ps, 70 endpoints
tone_valid at SS    -38.8 ps                   -33.9 ps
Hold WNS at FF      -34.5 ps, 266 endpoints    -42.2 ps, 381 endpoints
Slew over at SS     1,205 pins, worst 895 ps   172 pins, worst 437 ps
Ports unbuffered    44                         0
DRC                 19 of 22 rules fail        pass
LVS                 3,660 shorts               pass
==================  =========================  ==========================

The worst setup path now runs inside the aligner
(``reference_pick[1]`` to ``operand_a_diff[49]``), and the worst hold path
from the ``tone_ready`` input to the output stage's head register. Both
are what the ECO round repairs.

The clocks check reported later, at 5,600 s::

    OPEN  clocks       13 of 16 items passed, 5600 s
            fail port_skew/func/SS/clk: 0.068027 ns (at most 0.04705), u_input_writer/data1[105]$_DFFE_PP_/CLK at 0.6341, mean 0.5661; 296 of 459 port registers over [open: routed run v3 (commit ccbe234): clk port registers 
            fail port_skew/func/TT/clk: 0.056241 ns (at most 0.04705), u_input_writer/data1[105]$_DFFE_PP_/CLK at 0.4736, mean 0.4174; 171 of 459 port registers over [open: routed run v3 (commit ccbe234): clk port registers 
            fail port_skew/func/FF/clk: 0.050031 ns (at most 0.04705), u_input_writer/data1[105]$_DFFE_PP_/CLK at 0.3847, mean 0.3347; 73 of 459 port registers over [open: routed run v3 (commit ccbe234): clk port registers u

Clock-pin slew now passes at TT (241.65 ps on run ``v3``, where the
table's gated clocks ran through the congested patch). The port registers
spread further than on run ``v3``, and the input writer's data registers
are the latest. The routing check had not reported when the session
ended.
