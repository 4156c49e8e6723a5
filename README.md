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

![Routed layout of run v5e2: run v5 (RTL 73a7511, flow 34af82b) after the ECO rounds of commits 109bcbf and a8be27c, routing metals M2 to M7, no router violation](runs/v5e2_route.png)

## Release 1.0

Version 1.0 is the commit that carries this section. Its figures come
from run `v5e2` (`runs/eco_v5e2.rst`): the RTL of commit 73a7511 through
the flow of commit 34af82b to detailed routing (run `v5`), then the ECO
round of commit 109bcbf (run `v5e`) and the ECO round of commit a8be27c on
that result. The hand-off views were written from its final database
(`make views`, `make view-timing`), and `doc/release_notes.rst` says what
integration receives, how to rebuild it and the known limits.

**Not yet signed off.** Every check of the first full `signoff` run on
run `v5e2` that ended passed, timing included: setup
+4.5 ps at SS and hold +7.1 ps at FF, with no negative path in any mode
or corner (`runs/eco_v5e2.rst`). Its only failure was the request to
remove the pending slack row, which it had read at its start. The row is
removed. The second full run, at commit c5eb8b6, had passed every check
up to and including slack (36 of 36 items), drc, electrical, parasitics
and corners when this was written, with lvs, routing, ir, clocks, sdc,
constrained and exceptions still running; until its `SIGNOFF PASS` is
recorded here, the block is not signed off.

**Open.** No `make signoff` from a clean checkout has been run. Run
`v5e2` was built stage by stage over several days, with two ECO rounds
of different commits on run `v5`'s routed database, and this commit's
flow (scan chains stitched by clock gate, the repair at global route with
10 and 8 ps margins, one ECO round) has not been taken through detailed
routing. A `make signoff` at run `v5`'s pace takes 10 to 12 hours against
the 6 h 30 min allowed, and detailed routing peaks at 48.9 GB against the
44 GB allowed (`runs/runs.rst`). An ECO round's detailed route takes
2 h 37 min to 3 h 29 min on this block, against 30 minutes.

## Targets and results

The RTL was frozen at commit 732516f and has changed since only for
reasons that the sign-off runs gave (the specification lists each
change): the scalar table's read (f85b24e), registers stored once for the
rtl check (ee35a14), and the port flags driven straight from flops with
each reset synchronized on both edges (73a7511, review finding S2). The
earlier runs and their misses are in `runs/runs.rst` and the records it
names. Figures below come from run `v5e2` unless the row says otherwise;
"first full run" is the full `signoff` run on it at commit a8be27c,
stopped after its slack check (`runs/eco_v5e2.rst`).

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, 8x2 tones | cycles a tone x lanes at most 56 | 13.25 x 4 = 53.0 | 73a7511, `test=workload` | met |
| Testbench on RTL | every run passes | 16 of 16 items, twelve runs | a8be27c, first full run (bench) | met |
| Line and branch coverage | 90% each | 99.7% lines, 99.6% branches (643b3bd); 3 of 3 items pass | a8be27c, first full run (coverage) | met |
| Mutants | the locked bars | 29 of 30, 16 of 20 in control (643b3bd); each of the five survivors changes no output in a lockstep run over all twelve bench runs | a8be27c, first full run (mutants), `make lockstep` | met |
| Cells | 258,000 synthesized (1.5 times the planned 172,000), buffers and ties aside | 1.6708e+05 (ee35a14) | a8be27c, first full run (size) | met |
| Routed netlist against RTL | equivalence (scan_en = 0), gate-level simulation, every register | equiv 6 of 6, gatesim 24 of 24, rtl 7 of 7 (1,060 of 87,959 compare points by random simulation) | a8be27c, first full run | met |
| Core clock at SS, 0.63 V, 100 C | 941 ps, 28 ps uncertainty | +4.5 ps (aligner, `column_pick[0]` to `operand_b_sum[66]`); no negative path in either mode at any corner | a8be27c, first full run (slack: every item but the pending row's) | met |
| Hold, 8 ps uncertainty | no violation at any corner | +7.1 ps at FF (`tone_ready` into the output stage), +13.8 at TT, +16.3 at SS | a8be27c, first full run (slack) | met |
| Port registers, clock-pin slew | within 5% of the period (47.05 ps) of the mean arrival, slew under 60 ps at TT | 428 port registers within 37.4 ps of the mean at SS, 33.4 at TT, 32.5 at FF; clock-pin slew at most 38.6 ps at TT (`scripts/clock_report.tcl`, six runs pass). Sign-off's clocks check: run `v5e` passes; not yet reported on `v5e2` | a8be27c, `make clocks`; 109bcbf, run `v5e`, `signoff --only clocks` | met by the project's check; sign-off's on `v5e` |
| Slew, capacitance, port buffers | 320 ps, the pins' capacitance | 287.7 ps at SS (`u_group_store/_1615_/Y`), 16.1 fF of 23.04; 13 of 13 items | a8be27c, first full run (electrical) | met |
| Routing | M2 to M7 signals, detailed route clean | no router violation after five ECO passes; sign-off's routing check passes, 6 of 6 items, 1.1001e+06 um of wire (no marker, open or short) | a8be27c, run `v5e2`, `signoff --only drc,lvs,routing` | met |
| Outline | die area at most 62,038 um2, aspect 0.7692 to 1.3 | 249.75 x 248.4 um (62,037.9 um2, aspect 1.005) | bc00291, every run since | met |
| Floorplan and scan targets | pins by edge, macro orientation, keep-outs, 16 chains | all items pass | 08093ae, run `v5` placement (`make check`) | met |
| Constraints | locked budgets, derates, bounded crossings, reasons | lock, corners (11 of 11) and crossings (7 of 7) pass on `v5e2`; sdc, constrained and exceptions passed on run `v3` and have not yet reported on `v5e2` | a8be27c, first full run; ccbe234, full `signoff` run on run `v3` | met on `v3`; in part on `v5e2` |
| SLVT share | at most 32% of cells | 2.7% (5,016 of 184,334 cells) | a8be27c, run `v5e2` (`make vt-share`) | met |
| Static IR drop | 3% at SS with 3 mW per macro | worst 7.10 mV (1.13%), average 3.16 mV, fed at the twelve M9 `VDD` straps; grid 7 of 7 | a8be27c, first full run (ir, grid) | met (the macros' share is an estimate) |
| Scan shift | 16 chains flushed through `scan_out` | 16 chains, 2,137 shift cycles | a8be27c, run `v5e2` (`make scan-sim`) | met |
| Four-state check | no control output unknown after reset | 0 unknowns | a8be27c (`make xcheck`) | met |
| DRC, LVS | clean | drc 3 of 3 (first full run and the `--only drc,lvs,routing` run), lvs 7 of 7 (`--only` run) | a8be27c, run `v5e2` | met |
| Power, workload activity at TT | reported | 120.97 mW on run `v3`; 4 of 4 power items pass on `v5e2`, whose figure the second full run writes to `runs/signoff.csv`. The macros' share rests on their typical-only Liberty and is an estimate | ccbe234, run `v3`; a8be27c, first full run (power) | reported on `v3` |
| Hand-off views | Liberty within 2 ps of flat timing | worst -1.06 ps at SS and -0.70 at FF over 1,010 arcs each | a8be27c, run `v5e2` (`make views view-timing`) | met |
| `make signoff` from a clean checkout | within 6 h 30 min, peak under 44 GB | not run; at run `v5`'s pace 10 to 12 h, detailed routing 4 h 1 min and 48.9 GB | `runs/runs.rst` | open |

`signoff/pending` is empty: no check of the first full run failed but
for the slack row's removal. The records under `runs/` give the causes
and fixes: the synthesis recipe and the cell count
(`runs/synth_recipe.rst`, `runs/synth_size.rst`), the buffer ladders that
cost the aligner 1.1 ns after placement (`runs/place_buffer_chains.rst`),
the macro clock pins and hold (`runs/clock_tree.rst`), the routing of
runs `v3`, `v4` and `v5` (`runs/route_v3.rst`, `runs/route_v4.rst`,
`runs/route_v5.rst`), the sign-off runs (`runs/signoff_v3.rst`,
`runs/signoff_v4.rst`, `runs/signoff_v5.rst`), the ECO rounds on run `v5`
(`runs/eco_v5.rst`, `runs/eco_v5e2.rst`), the scan chains stitched by
clock gate (`runs/place_v6.rst`) and the hand-off views
(`runs/views_v4.rst`). `runs/signoff.csv` holds the figures that the last
full `signoff` run to end wrote, at present that on run `v3`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, microarchitecture, flow and floorplan, integration notes, release notes, design review, verification |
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
