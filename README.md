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
(`make views`), and `doc/release_notes.rst` says what integration
receives, how to rebuild it and the known limits.

**Signed off.** `make signoff` at commit 77be17d on run `v5e2`'s kept
database (`make signoff BUILD=... KEEP=... SIGNOFF_ARGS=--record`, 14
jobs, 2 h 16 min, `runs/signoff_v5e2.rst`) ended
`SIGNOFF PASS alassio_smi: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, with exit status 0. Slack passed 36 of
36 items (setup +4.5 ps at SS, hold +7.1 ps at FF, no negative path in
either mode at any corner), and drc, lvs, routing, clocks, sdc, ir and
power passed among the rest. `record` wrote the run's figures to
`runs/signoff.csv` instead of comparing them. The project's own checks
passed beside it: floorplan and scan targets (on run `v5`'s placement,
which run `v5e2` keeps), four-state, scan shift, utilization, clocks in
all six mode and corner runs, SLVT share and the views against flat
timing. The first `make signoff` on the same database (commit c9bbb5d)
had failed only `record`, against a `runs/signoff.csv` that still held
run `v3`'s figures.

**Not covered: scan_en.** Release 1.0's constraints time no path from
`scan_en`: both sign-off modes hold the port by case analysis (0 in
`func`, 1 in `scan_shift`) and the flow's SDC had a setup false path from
it, so release 1.0's sign-off says nothing of the scan-enable tree or of
the time a test program must leave after changing it. The constraints now
leave the port free in `scan_shift`, counted from both clocks, and hold
its paths in the flow to the same shift budget, with a reason in
`constraints/flow.sdc` (commits 0c9d686, 98f902d, 5080ea5 and fa12513).
`make scan-en` fails when an SE pin, a clock gate's test enable or a
macro's `ce_in` has no timed path from the port or a negative slack. On
release 1.0's constraints it times 0 of the 29,239 loads; on the new ones
it passes at SS, FF and TT on run `c10`'s clock tree and on run `c11`'s
detailed route with extracted parasitics (setup +3,294.5 ps at SS, hold
+33.8 ps at FF; `runs/scan_en.rst`). No layout with these constraints has
been through `signoff`; that miss stands in `signoff/pending`
(`flow:scan_en_signoff`).

**Open.** No `make` from a clean checkout has yet reached a signed-off
layout with this flow. Release 1.0's layout was built stage by stage over
several days (runs `v5`, `v5e`, `v5e2`). By stage times a clean `make`
and `make signoff` take 10 to 13 hours against the 6 h 30 min allowed:
1 h 25 min to 1 h 55 min to the end of global routing, 4 h 1 min to 5 h 41
min of detailed routing, 1 h 30 min to 3 h 30 min for the ECO round and
2 h 16 min to 3 h 21 min for `make signoff` (`runs/runs.rst`). The
detailed route peaks at 49.0 GB against the 44 GB allowed, and an ECO
round's route takes 2 h 37 min or more against 30 minutes. These three
stand in `signoff/pending` with their causes and the attempts made. The
latest layout of this flow, run `c11` (`runs/place_c11.rst`), routed clean
in 4 h 58 min at 49.0 GB. Its ECO repair left hold at +8.0 ps and setup at
-8.6 ps, estimated, at two output-stage endpoints where even the smallest
delay cell costs more setup than the window between the two checks
leaves, and its stages were lost with its build machine before its ECO
round's route ended. At such an endpoint `flow/hold_cells.tcl` now keeps
whichever of that cell, a plain buffer or no cell leaves both slacks
furthest above their margins (commit 555824d); on the same global-route
database it left setup at -2.19 ps (the aligner's, unchanged) where the
old choice left -12.79 ps, with hold at +1.86 ps (`runs/run_c12.rst`).
Run `c12`, a clean `make final` of commit 0400faf whose ECO round takes
that script, repeats run `c11`'s stages exactly: its detailed route ended
clean after the same passes, in 2 h 36 min on this faster machine at
49.0 GB, and its ECO repair left setup at +3.87 ps and hold at +7.34 ps,
estimated (`runs/run_c12.rst`). Its ECO round's route ran two whole-die
passes in 52 min (2,799 and then 1,414 violations) and stopped on
DRT-1231 at a scan-in pin of the scalar table; the second attempt
repeated both passes and stopped at another such pin, and the third was
running when this was written, so run `c12`'s final database, views and
`signoff` are still to come.

## Targets and results

The RTL was frozen at commit 732516f and has changed since only for
reasons that the sign-off runs gave (the specification lists each
change): the scalar table's read (f85b24e), registers stored once for the
rtl check (ee35a14), and the port flags driven straight from flops with
each reset synchronized on both edges (73a7511, review finding S2). The
earlier runs and their misses are in `runs/runs.rst` and the records it
names. Figures below come from run `v5e2` unless the row says otherwise;
"make signoff" is `make signoff` at commit 77be17d on its database
(`runs/signoff_v5e2.rst`), which ended `SIGNOFF PASS`; the first one, at
commit c9bbb5d, gave the same figures.

| Target | Required | Measured | Commit, run | State |
|---|---|---|---|---|
| Sustained rate, 8x2 tones | cycles a tone x lanes at most 56 | 13.25 x 4 = 53.0 | 73a7511, `test=workload` | met |
| Testbench on RTL | every run passes | 16 of 16 items, twelve runs | 77be17d, make signoff (bench) | met |
| Line and branch coverage | 90% each | 99.7% lines, 99.6% branches (643b3bd); 3 of 3 items pass | 77be17d, make signoff (coverage) | met |
| Mutants | the locked bars | 29 of 30, 16 of 20 in control (643b3bd); each of the five survivors changes no output in a lockstep run over all twelve bench runs | 77be17d, make signoff (mutants); a8be27c, `make lockstep` | met |
| Cells | 258,000 synthesized (1.5 times the planned 172,000), buffers and ties aside | 1.6708e+05 (ee35a14) | 77be17d, make signoff (size) | met |
| Routed netlist against RTL | equivalence (scan_en = 0), gate-level simulation, every register | equiv 6 of 6, gatesim 24 of 24, rtl 7 of 7 (1,060 of 87,959 compare points by random simulation) | 77be17d, make signoff | met |
| Core clock at SS, 0.63 V, 100 C | 941 ps, 28 ps uncertainty | +4.5 ps (aligner, `column_pick[0]` to `operand_b_sum[66]`); no negative path in either mode at any corner; slack 36 of 36 items | 77be17d, make signoff (slack) | met |
| Hold, 8 ps uncertainty | no violation at any corner | +7.1 ps at FF (`tone_ready` into the output stage), +13.8 at TT, +16.3 at SS | 77be17d, make signoff (slack) | met |
| Port registers, clock-pin slew | within 5% of the period (47.05 ps) of the mean arrival, slew under 60 ps at TT | 428 port registers within 37.4 ps of the mean at SS, 33.4 at TT, 32.5 at FF; clock-pin slew at most 38.6 ps at TT (`scripts/clock_report.tcl`, six runs pass); sign-off's clocks check 16 of 16 items, its port-skew figure 45.0 ps | 77be17d, make signoff (clocks, `make clocks`) | met |
| Slew, capacitance, port buffers | 320 ps, the pins' capacitance | 287.7 ps at SS (`u_group_store/_1615_/Y`), 16.1 fF of 23.04; 13 of 13 items | 77be17d, make signoff (electrical) | met |
| Routing | M2 to M7 signals, detailed route clean | no router violation after five ECO passes; sign-off's routing check passes, 6 of 6 items, 1.1001e+06 um of wire (no marker, open or short) | 77be17d, make signoff (routing) | met |
| Outline | die area at most 62,038 um2, aspect 0.7692 to 1.3 | 249.75 x 248.4 um (62,037.9 um2, aspect 1.005) | bc00291, every run since | met |
| Floorplan and scan targets | pins by edge, macro orientation, keep-outs, 16 chains | all items pass | 77be17d, make signoff (`make check` on run `v5`'s placement, which `v5e2` keeps) | met |
| Scan enable in shift | every SE pin, clock-gate test enable and macro enable timed from `scan_en`, no negative slack | release 1.0: none timed. Run `c10`'s tree (placement parasitics): 29,091 scan flops, 142 clock gates and 6 macros timed; setup +3,505.4 ps at SS, hold +19.8 ps at FF. Run `c11`'s detailed route (extracted, before its ECO round): the same 29,239 loads timed; setup +3,294.5 ps at SS, hold +33.8 ps at FF | fa12513, `make scan-en` on run `c10`'s `4_cts.odb`; its script on run `c11`'s `5_route.odb` at a0e8673 (`runs/scan_en.rst`) | open: no sign-off of a layout with these constraints (`signoff/pending`) |
| Constraints | locked budgets, derates, bounded crossings, reasons | lock 2 of 2, sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3 (14 exceptions, 144 endpoints), crossings 7 of 7, corners 11 of 11 | 77be17d, make signoff | met |
| SLVT share | at most 32% of cells | 2.7% (5,016 of 184,334 cells) | 77be17d, make signoff (`make vt-share`) | met |
| Static IR drop | 3% at SS with 3 mW per macro | worst 7.10 mV (1.13%), average 3.16 mV, fed at the twelve M9 `VDD` straps; ir 2 of 2, grid 7 of 7 | 77be17d, make signoff (ir, grid) | met (the macros' share is an estimate) |
| Scan shift | 16 chains flushed through `scan_out` | 16 chains, 2,137 shift cycles | 77be17d, make signoff (`make scan-sim`) | met |
| Four-state check | no control output unknown after reset | 0 unknowns | 77be17d, make signoff (`make xcheck`) | met |
| DRC, LVS | clean | drc 3 of 3, lvs 7 of 7 | 77be17d, make signoff (drc, lvs) | met |
| Power, workload activity at TT | reported | 118.2 mW (clock 21.2, macros 36.1); 4 of 4 power items. The macros' share rests on their typical-only Liberty and 3 mW each, and is an estimate | 77be17d, make signoff (power) | reported |
| Hand-off views | Liberty within 2 ps of flat timing | worst -1.06 ps at SS and -0.70 at FF over 1,010 arcs each | a8be27c (`make views`); 77be17d, make signoff (`make view-timing`) | met |
| `make signoff` from a clean checkout | within 6 h 30 min, peak under 44 GB | not run end to end: 1 h 55 min to global route (run `c9`), detailed routing 4 h 1 min and 48.9 GB (run `v5`; 5 h 41 min and 49.0 GB on run `c9`), ECO round 1 h 30 min to 3 h 30 min (run `c9`: not ended after 4 h 45 min, four route attempts stopped on DRT-1231), `make signoff` 2 h 16 min to 3 h 21 min; 10 to 13 h in all | c9bbb5d and 8090514, run `c9`; 98f902d and 4a02874, run `c10` (1 h 25 min to global route, detailed route passes 0 and 1 in 2 h 3 min on a slower machine); a0e8673 (flow of 6da9c57), run `c11` (detailed route alone: 4 h 58 min and 49.0 GB, clean after 8 passes; ECO round not ended); 0400faf with the ECO round of 555824d, run `c12` (56 min from global placement to global route and 2 h 36 min of detailed routing at 49.0 GB on a faster machine; ECO route's first two attempts stopped on DRT-1231 after about an hour each); `runs/runs.rst`, `runs/run_c12.rst` | open (`signoff/pending`) |

`signoff/pending` holds the four targets that are not met (run time,
peak memory, the ECO route's time and the sign-off of `scan_en`'s
timing), each with its figure, cause and attempts; it holds no row of a
sign-off check. The records under `runs/` give the causes
and fixes: the synthesis recipe and the cell count
(`runs/synth_recipe.rst`, `runs/synth_size.rst`), the buffer ladders that
cost the aligner 1.1 ns after placement (`runs/place_buffer_chains.rst`),
the macro clock pins and hold (`runs/clock_tree.rst`), the routing of
runs `v3`, `v4` and `v5` (`runs/route_v3.rst`, `runs/route_v4.rst`,
`runs/route_v5.rst`), the sign-off runs (`runs/signoff_v3.rst`,
`runs/signoff_v4.rst`, `runs/signoff_v5.rst`, `runs/signoff_v5e2.rst`),
the router's single-step experiments (`runs/route_steps.rst`), the ECO rounds on run `v5`
(`runs/eco_v5.rst`, `runs/eco_v5e2.rst`), the scan chains stitched by
clock gate (`runs/place_v6.rst`), the timing of `scan_en` (`runs/scan_en.rst`), the clean make of run `c11`'s flow and the hold cells at narrow windows (`runs/run_c12.rst`) and the hand-off views
(`runs/views_v4.rst`). `runs/signoff.csv` holds run `v5e2`'s main figures (`runs/signoff_v5e2.rst`).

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
| `make scan-en` | Paths from `scan_en` to every SE pin, clock gate and macro enable in shift, at SS, FF and TT |
| `make unit` | Unit benches of the RTL blocks |
| `make lockstep` | Each surviving mutant beside the RTL over every bench run, output by output |
| `make ci-place` and `make check` | The flow through global placement, and the floorplan and scan target check |
| `python3 model/check_model.py` | Model self-check against floating-point math |

The test command, which CI runs, is `bash .ci/run`.
