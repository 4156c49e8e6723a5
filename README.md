# Alassio-SMI

Alassio-SMI is the steering-matrix smoother and tone interpolator of a Wi-Fi 7
access-point baseband. It takes the grouped beamforming matrices of one
sounding report (complex Q1.15, up to 8 rows by 4 columns, one group per 4 or
16 tones), aligns the phase of each group to the one before, optionally
smooths the groups with a [1 2 1]/4 filter, interpolates them to every tone,
re-orthonormalizes each tone by Gram-Schmidt, makes each column's last row
real and nonnegative, and streams the result to the precoder's
steering-memory writer. It is one flat ASAP7 block at 1.0625 GHz with six
fakeram_256x128 macros: four for the grouped store and two for the expanded
store.

![Routed layout of run v4 (commit 8bfcd6e), routing metals M2 to M7, no ECO round: the detailed route ended with no violation](runs/v4_route.png)

## Targets and results

**The block is not signed off.** The RTL is complete. It was frozen at
commit 732516f and has changed since only for reasons that the sign-off
runs gave (commits f85b24e and ee35a14), and at ee35a14 it passes its
testbench, coverage and mutant checks. Run `v3`
(commits 3ef9eac for synthesis to placement, 566b5ef for the clock tree,
aca64ca for the global route, ccbe234 for the detailed route and the final
stage) takes the frozen RTL to a routed database and GDS. The detailed
route was stopped after its first pass, with 76,310 violations left in the
layout, and the ECO round was left out, so the GDS is routed but not clean.
The full `signoff` run on it, in both modes (configuration of commit
96035bf), ended `SIGNOFF OPEN`: 20 checks pass, and size, rtl, routing,
drc, lvs, slack, clocks and electrical were open, each under its row in
`signoff/pending`, and drc and lvs have since passed on run `v4`. Its figures are in `runs/signoff.csv`, written by the
run, and its lines in `runs/signoff_v3.rst`.

Two RTL changes followed, each with its reason from that run (the
specification lists them). Commit f85b24e reads the scalar table by a
registered one-hot select, which was the worst setup path. Run `v4`
(commit 8bfcd6e, which also buffers every data port and keeps more of M2
and M3 free in the global route) takes it to a global route with -52.0 ps
of setup slack against run `v3`'s -260.8, and its detailed route ends
with no violation after eight passes (48,276 after the first, 3 h 15 min
in all). The final stage and the GDS followed, without the ECO round
(`runs/route_v4.rst`). On that GDS, `signoff run --only` finds DRC and
LVS clean and setup 72.7 ps short at SS (`runs/signoff_v4.rst`). Commit
ee35a14 stores once each value that synthesis had merged from two flops,
for the rtl check: on its synthesized netlist the check passes, and it has
no layout yet.
Each figure below names the commit and run behind it.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, 8x2 tones | cycles a tone x lanes at most 56 | 13.25 x 4 = 53.0 | 732516f, `test=workload` | met |
| Testbench on RTL | every run passes | 14 of 14 items | ccbe234, full `signoff` run (bench) | met |
| Line and branch coverage | 90% each | 3 of 3 items | ccbe234, full `signoff` run (coverage) | met |
| Mutants | the locked bars | 2 of 2 items | ccbe234, full `signoff` run (mutants) | met |
| Routed netlist against RTL | equivalence (scan_en = 0), gate-level simulation | equiv and gatesim pass | ccbe234, full `signoff` run | met |
| Core clock at SS, 0.63 V, 100 C | 941 ps, 28 ps uncertainty | run `v4`, routed, no ECO round: -72.7 ps, 70 of 59,156 endpoints (aligner); tone_valid output -33.9 ps (reset gating, review finding S2); TT and FF met. Run `v3`: -359.9 ps | 8bfcd6e, run `v4`, `signoff --only` (slack); ccbe234, full `signoff` run | open |
| Hold at FF, 8 ps uncertainty | no violation | run `v4`: -42.2 ps at FF (381 endpoints), -43.0 at TT, -46.4 at SS, worst tone_ready to the output stage. Run `v3`: -34.5 ps at FF | 8bfcd6e, run `v4`, `signoff --only` (slack) | open |
| Cells | 150,000 synthesized, buffers and ties aside | 160,798 (run `v3`); 1.5678e+05 after the one-hot table read; 1.57e+05 at ee35a14 | 3ef9eac, full `signoff` run (size); f85b24e and ee35a14, `signoff --only size` | open |
| Outline | rectangle, aspect at most 1.3, 53% starting utilization | 249.75 x 248.4 um, aspect 1.005; final logic 54.7%, 55.1% with taps | ccbe234, run `v3` (`make utilization`) | met |
| Floorplan and scan targets | pins by edge, macro orientation, keep-outs, 16 chains | all items pass | ccbe234, run `v3` (`make check`) | met |
| Constraints | locked budgets, derates, bounded crossings, reasons | lock, sdc, constrained, exceptions pass | ccbe234, full `signoff` run | met |
| Clock skew, port registers, clock-pin slew | port registers within 47 ps of their mean, slew under 60 ps at TT | run `v4`: port registers up to 68.0 ps from the mean at SS (296 of 459 over), 56.2 at TT, 50.0 at FF, latest the input writer's data registers; clock-pin slew passes. Run `v3`: 61.3 ps at SS, slew 241.65 ps at TT | 8bfcd6e, run `v4`, `signoff --only` (clocks); ccbe234, full `signoff` run | open |
| Routing | M1 to M7, detailed route clean | run `v4`: M2 to M7, no router violation after eight passes, 1,102,442 um of wire. Run `v3` (first pass only): 76,310 router violations; its full run finds 0 open nets, 8,977 shorts and 52,394 rule markers (41 of 45 items) | 8bfcd6e, run `v4` (`runs/route_v4.rst`); ccbe234, full `signoff` run (routing) | open until the routing check passes on run `v4` |
| SLVT share | at most 32% of cells | 2.5% (4,760 of 187,848) | ccbe234, run `v3` (`make vt-share`) | met |
| Static IR drop per rail | 3% at SS with 3 mW per macro | passes (static, over the 12 M9 pin shapes of each rail) | ccbe234, full `signoff` run (ir) | met |
| Scan shift | 16 chains flushed through `scan_out` | 16 chains, 2,128 shift cycles, pass | ccbe234, run `v3` (`make scan-sim`, routed netlist) | met |
| Four-state check | no control output unknown after reset | 0 unknowns | ccbe234 (`make xcheck`) | met |
| DRC | no marker | run `v4`: passes. Run `v3` (first-pass route): 19 of 22 rule items fail | 8bfcd6e, run `v4`, `signoff --only` (drc); ccbe234, full `signoff` run | met on run `v4` |
| LVS | clean | run `v4`: passes. Run `v3`: 3,660 shorts | 8bfcd6e, run `v4`, `signoff --only` (lvs); ccbe234, full `signoff` run | met on run `v4` |
| Slew, capacitance, port buffers | 320 ps | run `v4`: 172 pins over at SS, worst 437 ps, none at FF and TT; one pin 2.8 fF over its capacitance limit; every port buffered. Run `v3`: 1,205 pins over at SS | 8bfcd6e, run `v4`, `signoff --only` (electrical) | open |
| Structure, crossings | listed exceptions only | pass with the register bits 13-31 and the core-reset status crossing listed | ccbe234, full `signoff` run (structure, crossings) | met |
| Register-by-register RTL match | every register | 266 of 28,916 registers differ, 51 without partner; at ee35a14, on the synthesized netlist without layout, every item passes (28,135 of 28,854 registers proved, no difference in 64 random runs) | ccbe234, full `signoff` run (rtl); ee35a14, `signoff --only rtl` on the synthesized netlist | open |

`signoff/pending` lists every open item with its figure. The records under
`runs/` give the causes and fixes: the synthesis recipe and the cell count
(`runs/synth_recipe.rst`, `runs/synth_size.rst`), the buffer ladders that
cost the aligner 1.1 ns after placement (`runs/place_buffer_chains.rst`),
the macro clock pins and hold (`runs/clock_tree.rst`), the routing of
run `v3` (`runs/route_v3.rst`) and its sign-off run (`runs/signoff_v3.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, microarchitecture, flow and floorplan, integration notes, design review |
| `model/` | Bit-exact reference model (Python, standard library), vector and table generators |
| `rtl/` | Verilog, one module per file; `rtl/smi_rsqrt_table.v` is generated by `model/gen_rsqrt_table.py` |
| `tb/` | Top-level testbench and our simulation models of the macro and the clock gate |
| `tests/` | Vectors (`tests/cases/`, generated by `model/gen_cases.py`), unit benches, scan-shift and four-state checks |
| `constraints/` | SDC by mode (`func.sdc`, `scan_shift.sdc`) and for the flow |
| `flow/` | Synthesis settings and script, and the Tcl stages from floorplan to GDS and views |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Run table and the records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also uses Yosys,
OpenROAD and OpenROAD-flow-scripts (synthesis), KLayout, Icarus Verilog,
Verilator and Python 3 as installed on the machine, and Debian's
`libjemalloc2`, on which the detailed router runs (`JEMALLOC` in the
Makefile).

## Use

| Command | What it does |
|---|---|
| `make` | Synthesis, layout to GDS and the hand-off views, under `build/` |
| `make views` | The hand-off views of the final database, under `build/flow/views/` (`doc/integration.rst`) |
| `make view-timing` | Each Liberty view against flat timing of the routed block at its corner |
| `make signoff` | The full `signoff` run and the project's own checks |
| `make unit` | Unit benches of the RTL blocks |
| `make ci-place` and `make check` | The flow through global placement, and the floorplan and scan target check |
| `python3 model/check_model.py` | Model self-check against floating-point math |

The test command, which CI runs, is `bash .ci/run`.
