# Alassio-SMI

Alassio-SMI is the steering-matrix smoother and tone interpolator of a Wi-Fi 7
access-point baseband. It takes the grouped beamforming matrices of one
sounding report (complex Q1.15, up to 8 rows by 4 columns, one group per 4 or
16 tones), aligns the phase of each group to the one before, optionally
smooths the groups with a [1 2 1]/4 filter, interpolates them to every tone,
re-orthonormalizes each tone by Gram-Schmidt, makes each column's last row
real and nonnegative, and streams the result to the precoder's
steering-memory writer. It is one flat ASAP7 block at 1.0625 GHz with six
fakeram_256x128 macros: four for the grouped store, two for the expanded
store.

No layout has been routed yet, so there is no picture.

## Targets and results

The block is not signed off. The table gives each target and what has been
measured so far, with the run behind each figure.

| Target | Required | Measured | Where |
|---|---|---|---|
| Sustained rate, 8x2 tones | at most 56 cycles x lanes | 12.63 cycles a tone x 4 lanes = 50.5 | `test=workload` bench run |
| Bench runs, RTL | all pass | 10 of 10 | `signoff run --only bench` |
| Core clock, SS | 941 ps | not met: -652 ps at placement | runs/runs.rst |
| Cells | 100,000 placed | 200,094 synthesized | runs/synth_first.rst |
| Everything else | | not yet measured | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, microarchitecture, floorplan and flow, integration notes, design review |
| `model/` | Bit-exact reference model (Python, standard library), vector and table generators |
| `rtl/` | Verilog, one module per file; `rtl/smi_rsqrt_table.v` is generated |
| `tb/` | Top-level testbench and the simulation models of the macro and the clock gate |
| `tests/` | Vectors (`tests/cases/`), unit benches, scan-shift and four-state checks |
| `constraints/` | SDC by mode (`func`, `scan_shift`) and for the flow |
| `flow/` | Synthesis settings and the Tcl stages from floorplan to GDS and views |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Run table and records of the runs that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from it counts as signed off. It also uses Yosys,
OpenROAD and OpenROAD-flow-scripts (synthesis), KLayout, Icarus Verilog,
Verilator and Python 3, all as installed on the machine.

## Use

| Command | What it does |
|---|---|
| `make` | Synthesis, layout to GDS and the hand-off views, under `build/` |
| `make signoff` | The full `signoff` run and the project's own checks |
| `make unit` | Unit benches of the RTL blocks |
| `make model` | Model self-check and vector freshness |
| `bash .ci/run` | What CI runs: lock, design and testbench checks, the flow through global placement and its checks |

The test command is `bash .ci/run`.
