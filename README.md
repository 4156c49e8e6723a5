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

![Routed layout of run v5e: run v5 (RTL 73a7511, flow 34af82b) after the ECO round of the flow of commit 109bcbf, routing metals M2 to M7, no router violation](runs/v5e_route.png)

## Targets and results

**The block is not signed off.** The RTL was frozen at commit 732516f and
has changed since only for reasons that the sign-off runs gave (the
specification lists each change): the scalar table's read (f85b24e),
registers stored once for the rtl check (ee35a14), and the port flags
driven straight from flops with each reset synchronized on both edges
(73a7511, review finding S2). At 73a7511 the testbench, coverage and
mutant checks pass (`signoff --only design,bench,coverage,mutants`, twelve
bench runs, 29 of 30 mutants caught).

Run `v5` takes commit 73a7511 through the flow of commit 34af82b
(`runs/route_v5.rst`). Its detailed route had 43,361 violations after the
first pass (48,276 on run `v4`) and none after the ninth, in 3 h 53 min.
On its GDS, made without the ECO round, DRC, LVS and the
register-by-register rtl check pass. Sign-off's timing of that layout
(`runs/signoff_v5.rst`) leaves few misses. Setup misses by 21.8 ps at SS on
15 aligner endpoints, hold by 4.2, 4.9 and 10.3 ps at SS, TT and FF, 19
pins break the slew limit at SS, and two clock pins break the 60 ps clock
slew limit at TT. The port registers now lie within 36.3 ps of the mean
clock arrival at every corner. The ECO round on that layout
(`runs/eco_v5.rst`, run `v5e`) repaired setup, hold and slew on extracted
parasitics and moved the two stray clock sinks. Its detailed route ended
clean after nine passes in 3 h 29 min. On its GDS, DRC, LVS, the rtl
check and every electrical item pass. Setup misses by 2.2 ps at SS on one
aligner endpoint, and hold by 5.1, 5.2 and 9.8 ps at SS, TT and FF on
input ports (`tone_ready`, `grp_data`). Every clocks item and the routing
check pass on it. Its remaining hold misses came from the ECO round's own
timing: it read the SDC before the SPEF, so the port budgets' reference
register was picked on unannotated clock wires and the round saw +5.02 ps
where the flow's timing of its result reads -9.5 ps at FF. Run `v5e2`
(`runs/eco_v5e2.rst`) is the ECO stage of commit ea4ec20, with that order
fixed and delay cells for the endpoints that the hold repair leaves, run
once more on run `v5e`'s database: after repair it read +5.18 ps of setup
and +8.03 ps of hold at the worst corner. Its detailed route ended with no
violation after five passes (2 h 37 min), but the route's database was
lost: the build folder had no folder for the router's marker file, and
the script stopped before writing it (fixed). No check has run on that
layout. Runs `v6` and `v6b` (`runs/place_v6.rst`) stitch the scan
chains clock gate by clock gate, which cut the hold endpoints after the
tree from 9,637 to 3,055 and the hold buffers on scan-in pins from 8,035
to 1,673. They have not been routed. Sign-off's routing check passes on run `v5`'s
final database. The power and IR figures, equivalence and gate-level
simulation below still come from run `v3`, and each names its run. The full `signoff` run on run `v3`'s
GDS ended `SIGNOFF OPEN` (`runs/signoff_v3.rst`, `runs/signoff.csv`), and
no `make signoff` from a clean checkout has been run.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, 8x2 tones | cycles a tone x lanes at most 56 | 13.25 x 4 = 53.0 | 73a7511, `test=workload` | met |
| Testbench on RTL | every run passes | 16 of 16 items, twelve runs | 643b3bd, `signoff --only design,bench` | met |
| Line and branch coverage | 90% each | 99.7% lines, 99.6% branches | 643b3bd, `signoff --only coverage` | met |
| Mutants | the locked bars | 29 of 30, 16 of 20 in control; each survivor shown harmless by a lockstep run | 643b3bd, `signoff --only mutants`, `make lockstep` | met |
| Cells | 258,000 synthesized (1.5 times the planned 172,000), buffers and ties aside | 1.6708e+05 | ee35a14, `signoff --only size` | met |
| Routed netlist against RTL | equivalence (scan_en = 0), gate-level simulation | equiv and gatesim pass | ccbe234, full `signoff` run on run `v3` | met on run `v3` |
| Core clock at SS, 0.63 V, 100 C | 941 ps, 28 ps uncertainty | run `v5e` (after the ECO round): -2.2 ps, 1 endpoint in the aligner. Run `v5`: -21.8 ps, 15 endpoints | 109bcbf, run `v5e`; 34af82b, run `v5`; `signoff --only` (slack) | open |
| Hold at FF, 8 ps uncertainty | no violation at any corner | run `v5e`: -9.8 ps at FF (62 endpoints, `grp_data` into the input writer), -5.2 at TT (19) and -5.1 at SS (6, `tone_ready` into the output stage). Run `v5`: -10.3 at FF, -4.9 at TT, -4.2 at SS | 109bcbf, run `v5e`; 34af82b, run `v5`; `signoff --only` (slack) | open |
| Port registers, clock-pin slew | within 5% of the period (47.05 ps) of the mean arrival, slew under 60 ps at TT | run `v5e`: every clocks item passes; port registers within 37.4 ps of the mean at SS, clock-pin slew at most 38.6 ps at TT (`scripts/clock_report.tcl`, which now leaves the asynchronous resets' first stages out, as sign-off does) | 109bcbf, run `v5e`, `signoff --only clocks`; `scripts/clock_report.tcl` of this README's commit | met on run `v5e` |
| Slew, capacitance, port buffers | 320 ps | run `v5e`: no pin over at any corner, every electrical item passes. Run `v5`: 19 pins over at SS | 109bcbf, run `v5e`, `signoff --only` (electrical) | met on run `v5e` |
| Routing | M2 to M7 signals, detailed route clean | run `v5`: no router violation after nine passes, 1,100,157 um of wire; sign-off's routing check passes on its final database (no marker, open or short) | 34af82b, run `v5`, `signoff --only routing` | met on run `v5` |
| Register-by-register RTL match | every register | runs `v5` and `v5e`, routed netlists: every item passes (1,064 of 87,959 compare points by random simulation) | 109bcbf, run `v5e`, `signoff --only rtl` | met on run `v5e` |
| Outline | die area at most 62,038 um2, aspect 0.7692 to 1.3 | 249.75 x 248.4 um (62,037.9 um2, aspect 1.005) | bc00291, every run since | met |
| Floorplan and scan targets | pins by edge, macro orientation, keep-outs, 16 chains | all items pass | 08093ae, run `v5e` (`make check`) | met |
| Constraints | locked budgets, derates, bounded crossings, reasons | lock, sdc, constrained, exceptions pass | ccbe234, full `signoff` run | met on run `v3` |
| SLVT share | at most 32% of cells | 2.7% (5,015 of 184,126 cells) | 08093ae, run `v5e` (`make vt-share`) | met on run `v5e` |
| Static IR drop per rail | 3% at SS with 3 mW per macro | passes | ccbe234, full `signoff` run (ir) | met on run `v3` |
| Scan shift | 16 chains flushed through `scan_out` | 16 chains, 2,137 shift cycles | 08093ae, run `v5e` (`make scan-sim`) | met on run `v5e` |
| Four-state check | no control output unknown after reset | 0 unknowns | 73a7511 (`make xcheck`) | met |
| DRC, LVS | clean | run `v5e`: both pass; run `v5`: both pass | 109bcbf, run `v5e`, `signoff --only` (drc, lvs) | met on run `v5e` |
| Power, workload activity at TT | reported | 120.97 mW; the macros' share rests on their typical-only Liberty and is an estimate | ccbe234, full `signoff` run on run `v3` (power) | reported |
| Hand-off views | Liberty within 2 ps of flat timing | run `v5e`: worst -1.06 ps at SS and -0.70 at FF over 1,010 arcs each. Run `v4`: -1.13 ps over 1,008 arcs | 08093ae, run `v5e` (`make views view-timing`); c2472b9, run `v4` | met on run `v5e` |

`signoff/pending` lists every open item with its figure. The records under
`runs/` give the causes and fixes: the synthesis recipe and the cell count
(`runs/synth_recipe.rst`, `runs/synth_size.rst`), the buffer ladders that
cost the aligner 1.1 ns after placement (`runs/place_buffer_chains.rst`),
the macro clock pins and hold (`runs/clock_tree.rst`), the routing of
runs `v3`, `v4` and `v5` (`runs/route_v3.rst`, `runs/route_v4.rst`,
`runs/route_v5.rst`), the sign-off runs (`runs/signoff_v3.rst`,
`runs/signoff_v4.rst`, `runs/signoff_v5.rst`), the ECO round on run `v5`
(`runs/eco_v5.rst`), the scan chains stitched by clock gate
(`runs/place_v6.rst`) and the hand-off views (`runs/views_v4.rst`).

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
| `make lockstep` | Each surviving mutant beside the RTL over every bench run, output by output |
| `make ci-place` and `make check` | The flow through global placement, and the floorplan and scan target check |
| `python3 model/check_model.py` | Model self-check against floating-point math |

The test command, which CI runs, is `bash .ci/run`.
