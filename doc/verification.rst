Verification
============

The block is checked at three levels: the reference model against
floating-point math, each RTL unit against the model's arithmetic in its own
bench, and the whole block against the model's vectors in the top-level
testbench, which was written from ``doc/interface.rst`` and ``doc/specification.rst``
without reading the RTL.

Model
-----

``model/check_model.py`` runs 340 random reports and the committed cases
through the model and compares them with floating-point math: the
reciprocal square root (relative error below 1.2e-4), alignment (the inner
product with the previous group real and positive), smoothing and
interpolation (within 0.5 LSB), and the output (columns orthonormal, last
row real and nonnegative, within a few LSB). ``--corrupt`` flips one output
bit and the check then fails. ``model/gen_cases.py`` writes the twelve
cases of ``tests/cases/`` from a fixed seed.

Unit benches
------------

Each runs under Icarus from its ``run.sh`` (``make unit`` runs them all),
with vectors generated at run time from ``model/``.

==============================  ===========================================================
Bench                           What it checks
==============================  ===========================================================
``tests/unit/aligner``          normalizer, root and multiplier of the aligner, then the
                                aligner over 11 reports with random stall: every column
                                against the model, the 21-cycle write-back, no read and
                                write-back on one macro pair in a cycle
``tests/unit/lane``             four lanes on random token and fill streams for one to four
                                columns and every row count, exact cycle, tags and data
``tests/unit/scalar``           every table entry written for random reductions at the
                                full rate, zero and full-scale values, reset at every stage
``tests/unit/engine``           the tone engine with a behavioural grouped store, 27 runs
                                over the report shapes, random ``tone_ready`` and a reset
``tests/unit/control``          register port, start and status across the two clocks,
                                each reset alone and together, the input writer's mapping
``tests/xcheck``                four-state (Icarus) run of the top: no control output or
                                STATUS bit unknown after both resets; fails when the reset
                                is skipped
==============================  ===========================================================

Top-level testbench
-------------------

``tb/alassio_smi_tb.sv`` has twelve runs (``design.json``). All pass on the
RTL of commit 73a7511 through
``signoff run --only design,bench,coverage,mutants``.

=============================  ===============================================================
Run                            Purpose
=============================  ===============================================================
``test=workload``              8x2, 4-tone grouping, smoothing, 640 tones; prints the rate
``test=backpressure``, seeds   random ``tone_ready`` drops around pass changes and batch
1 and 2                        swaps, gaps on ``grp_valid``; bit-exact, no beat lost or
                               repeated
``test=dims``                  back-to-back reports of 8x1, 4x3, 1x4, 8x4, last batches of 1
                               and 63, 3x2 and a single tone
``test=edge``                  full-scale values, zero and repeated columns, tiny values, and
                               the ``orthogonal`` case, whose projections are all exactly zero
``test=ready_low``             ready low from reset, grouped port stops, then the report
``test=regs``                  register map, ignored writes and starts, clamping
``test=resets_core``,          each reset alone and both, mid-traffic, at every cycle of a
``_reg``, ``_both``            start and status transfer, then each register read in the
                               first cycle after the reset. Each reset is held for its
                               minimum (42 ns, 60 ns), the port flags must be low from the
                               third edge, and transfers in the window are judged as the
                               interface gives them
``test=resets_cross``          each reset at every cycle of the start and busy crossings, the
                               register reset moved across the core reset, and the first
                               access after each reset
``test=random_start``          every flop and memory from random values, then both resets at
                               their minimum and each reset in a report (seed 3)
=============================  ===============================================================

The reset runs follow the window of ``doc/interface.rst`` (Resets). An output
beat taken on the first three edges of a core reset is checked against the
expected stream, a register transfer completed on the first edge of a
register reset counts as done (its write is then expected to be undone by
the reset), and an acknowledge with ``reg_req`` low is accepted only in the
window and only for a request sampled on the edge before. An earlier attempt
moved the bench's reset checks to the second rising edge after the
reset falls, before the interface defined the window, and failed
``test=resets_reg`` and ``test=resets_both``: a request withdrawn as the
reset fell was still acknowledged in the window, and a START completed there
started a report. Both are now outcomes that the interface allows, and
both runs pass. A copy of the bench with counters showed that the window is
reached. In ``test=resets_reg`` there were 18 acknowledges of withdrawn
requests and 24 transfers completed in the window (4 of them START), and in
``test=resets_core`` 14 grouped and 3 output beats were taken in the window.

The rate measured by ``test=workload`` is 13.25 cycles a tone, so 53.0
lane-cycles a tone against the limit of 56.

Resets
~~~~~~

Every reset that the testbench applies after power-up is held for exactly its
minimum, 42 ns for ``rst_n`` and 60 ns for ``reg_rst_n``. The table gives the
runs that check each case of ``doc/interface.rst`` (Resets).

=================================  ===============================================================
Case                               Runs
=================================  ===============================================================
``rst_n`` alone in mid-traffic     ``test=resets_core`` during grouped input and during output,
                                   and ``test=random_start``
``reg_rst_n`` alone in             ``test=resets_reg`` during grouped input and during output, and
mid-traffic                        ``test=random_start``
Access in the first cycle after    ``test=resets_core`` holds ``grp_valid`` and ``tone_ready`` high
``rst_n``                          through the reset, and nothing may be taken. At its end it
                                   applies seven more core resets and reads one register as each
                                   rises, which the block must sample on the next ``reg_clk``
                                   edge. The configuration registers must hold the random values
                                   written before, CAPABILITY reads 4, CONTROL 0, and STATUS busy
                                   and core_reset with dropped unchanged (``0x9`` in the run).
                                   ``test=resets_cross`` raises START as ``rst_n`` rises. The block
                                   may take or drop it, and STATUS must agree with what ran. Then
                                   START follows in the cycle after STATUS first reads busy 0, with
                                   the first grouped beat already offered
Access in the first cycle after    ``test=resets_reg`` and ``test=resets_both`` raise a STATUS read
``reg_rst_n`` or both resets       as the reset rises, which the block must sample on the third
                                   edge. Each run ends with seven more resets, each with one
                                   register read in that cycle after random values were written,
                                   and every register must read its reset value (STATUS ``0x9``).
                                   For these resets ``test=resets_both`` lowers ``rst_n`` 18 ns
                                   after ``reg_rst_n``, so both rise together at their minimum
                                   lengths. ``test=resets_cross`` raises a write in the first
                                   cycle, which must land, and then a START, which must be
                                   ignored and set dropped (register reset alone and both resets)
Each reset alone at its minimum    ``test=resets_core``, ``test=resets_reg``
Both resets at their minimum       ``test=resets_both`` (falling together, and rising together
                                   for the first reads), ``test=resets_cross`` (register reset
                                   from 90 ns before to 90 ns after the core reset in 5 ns steps)
                                   and ``test=random_start`` (power-up)
From a random start state          ``test=random_start``. The simulator starts every flop and
                                   memory from random values (``+verilator+rand+reset+2``, seed
                                   3), and both resets fall together and rise after exactly 42 ns
                                   and 60 ns. A report with random ``tone_ready`` follows, then
                                   each reset alone and both during a report. The other reset runs
                                   also start three reports each from random register values and
                                   reset times
Reset in each cycle of the start   In ``test=resets_cross`` ``rst_n`` falls at every ``clk`` cycle
request crossing                   from 8 before to 40 after the START completes, which covers the
                                   request's synchronizer, the take, the copy and the commit.
                                   ``test=resets_reg`` and ``test=resets_both`` apply their resets
                                   at every register cycle of the START write and the polling
                                   after it, at four phases of ``clk``
Reset in each cycle of the busy    Busy rising and the clearing of pending lie inside the START
and status crossings               sweep above. For busy falling, ``test=resets_cross`` drops
                                   ``rst_n`` at every ``clk`` cycle from the last output beat but
                                   one to 44 cycles later, and ``reg_rst_n`` at each of the six
                                   register cycles after it, at two phases. The core's reset level
                                   crosses while the register reset is moved across it (row "Both
                                   resets at their minimum")
=================================  ===============================================================

With seed 3 the block starts with ``grp_ready``, ``tone_last`` and
``reg_ack`` high, and ``test=random_start`` prints the starting outputs. We
also ran that test with seeds 1 to 30 outside sign-off, and every seed
passes. ``tests/unit/control`` checks the same start and busy crossing at the
unit level, with each reset at every register cycle of a START.

The reset checks that ``test=resets_cross`` adds were seen to fail on copies
of the RTL under ``build/mutants/`` (``tests/mutants/run.sh``, below). With
the logic of each domain released one edge late (``+mutant=901``), the run
fails with ``register 0x0c read 00000001, expected 00000155`` and ``register
reset: STATUS 00000000 after a START in the first cycle after the reset``.
With a START accepted while STATUS reads busy (``+mutant=902``), it fails
with ``grp_ready high with no beat due``. The check that the block is idle
with STATUS 0 after the moved resets, and the check that a START raised as
``rst_n`` rises is either run or marked dropped, have not been seen to fail
on their own.

The reads in the first cycle after each reset were seen to fail on a scratch
copy of the RTL, outside the repository, in which the synchronizer of
STATUS.core_reset (``u_core_reset_sync``) resets to 0 instead of 1. Then
``test=resets_reg`` and ``test=resets_both`` fail on the STATUS read alone,
with ``register 0x18 read 00000001, expected 00000009``, and ``test=regs``
fails with the same line at power-up. ``test=resets_core`` still passes,
because a core reset does not reset that synchronizer. The reads of the held
values after ``rst_n`` have not been seen to fail on their own.

With these reads added, the twelve runs, coverage and mutants were run again
on the RTL of commit 73a7511 (``signoff run --only
design,bench,coverage,mutants``). Every run passes, and the coverage and
mutant figures below are unchanged, with the same five survivors. The unit
benches and the four-state check were not rerun, since neither they nor the
RTL changed. The lockstep runs of ``tests/mutants/run.sh`` were rerun with
the new reads at commit a8be27c (``make lockstep``, 16 min): every survivor
below changes no output in any of the twelve runs, ``test=resets_cross``
included (``test=random_start`` starts from zeros here, as every lockstep
run does).

Mutants
~~~~~~~

On the RTL of commit 73a7511 and the twelve runs, coverage is 99.7% of lines
and 99.6% of branches, and the mutant check catches 29 of 30 mutants and 16
of 20 in control logic (``build/so_check``). Before the ``orthogonal`` case it
caught 28 of 30 (``build/so_mut``). Of its six survivors, one is now killed,
and the other five were run beside the RTL to show that they change no output
in any run.

``tests/mutants/run.sh`` (``make lockstep``) writes two copies of the RTL
under ``build/mutants/``. The reference keeps the RTL as it is, and the other
carries every survivor behind ``+mutant=N``. It builds the testbench around
both, so the bench sees the mutated copy, while every output of both copies
is compared at every cycle of its clock, valid or not. Each of the twelve runs
then starts from zeros, since the two copies would otherwise start from
different random values. That is 408,163 compared cycles for each mutant
in the run at commit a8be27c (402,012 in the earlier run, before the reads
in the first cycle after each reset were added).
With ``+mutant=0`` every run passes with no difference. The same script runs
``tests/mutants/square_tb.v``, which puts all 65,536 roots through the
squarer of the scalar unit with and without mutant 27. It fails unless the
mutant changes the low bits of some product and never bits 31 to 16, and
without ``+mutant=27`` it does fail (``mutant changes bits 15:0 of 0``).

=========================================  ===============================================  ====================
Survivor                                   Outcome                                          Run
=========================================  ===============================================  ====================
27, ``smi_scalar_mult``: bit 1 of          No output changes. Rows 3 to 8 have zero low     ``square_tb``,
``carry_1b & carry_1c`` inverted in        bits, so the bit is always 0 and the mutant      lockstep
``root_square_mult``                       adds 4 to R*R + 2^15. Only bits 31 to 16 are
                                           used (R2), and no square leaves a remainder
                                           from 32764 to 32767 modulo 2^16, so the carry
                                           never reaches bit 16. For every root the low
                                           bits change and R2 never does
28, ``smi_scalar_unit``: bit 25 of the     Killed. The zero entry is applied to a nonzero   ``test=edge``
zero table entry inverted                  column when a projection P is exactly zero and
                                           the energy is not, which the new ``orthogonal``
                                           case gives in every pass. ``test=edge`` then
                                           fails (279 output cycles differ)
96, ``smi_group_store``: the aligner       No output changes. ``aln_pair`` holds its        lockstep
read condition of ``read_pair`` stuck at   column between requests, and the aligner
1                                          captures ``aln_rdata`` only on the edge after
                                           its read, when ``read_pair`` holds the pair it
                                           read with or without the mutant
97, ``smi_lane``: ``valid_s4`` of lane 1   No output changes. The sequencer and the         lockstep
set in reset                               scalar unit take their timing from the valid
                                           bits of lane 0 alone, and read the sums and
                                           last-row flag of lane 1 only on that schedule.
                                           The first row of every reduction reloads those
                                           sums
101, ``smi_scalar_unit``: enable of        No output changes. The mutant loads              lockstep
``issue_tone`` inverted                    ``issue_tone`` in the cycles between
                                           reductions instead of on the issue cycle.
                                           ``red_tone`` changes only with ``red_valid``,
                                           and a lane issues a reduction at most every
                                           2 x Nc cycles, so every table write still gets
                                           the tone of its reduction
105, ``smi_core_ctrl``: ``waiting``        No output changes at the clocks of the           lockstep
stuck at 0 in the take condition           specification. A second take during the copy
                                           needs the synchronized request to fall and rise
                                           within three ``clk`` cycles. The request is a
                                           ``reg_clk`` flop that stays low for at least a
                                           register reset and a START, more than 60 ns
=========================================  ===============================================  ====================

The lockstep comparison itself reports the killed mutant 28 and the bad
inputs 901 to 904 of the previous section as differences, so it does find a
changed output when there is one. Mutant 27 is shown harmless for every
input that the squarer can get. For 96, 97, 101 and 105 the reasons are our
reading of the RTL, and the lockstep runs show that no run of the bench
reaches a difference, not that no input could.

Not run yet: gate-level simulation of the synthesized and final netlists,
equivalence, the scan-shift simulation on a final netlist (it passes on a
globally placed one, ``runs/scan_sim_first.rst``), and power from the
workload.

For the reset and mutant work on commit 73a7511 we ran the twelve bench
runs, coverage and mutants (``signoff run --only
design,bench,coverage,mutants``), ``tests/mutants/run.sh``, the control unit
bench and the four-state check. The RTL is unchanged, so the other unit
benches were not rerun. Commit 73a7511 has no synthesized netlist or layout
yet, so gate-level simulation, equivalence, the crossing check and timing
were not run on it, and the ``tone_valid`` figure of run v4 stands until a new routed
run.

Own sign-off scripts
--------------------

``make signoff`` runs the sign-off command and, beside it, the checks
below, each from its own make target (their log,
``build/flow/logs/own_checks.log``, is printed after the command ends).
Every check runs even when the command or an earlier check has failed,
and the target fails if any of them did. Each check prints its figures
and says what failed. ``BUILD`` names the layout under sign-off, and
``KEEP`` the files of a database kept from an earlier run that make is
to take as they are (``Makefile``). The reports of ``xcheck``,
``utilization``, ``clocks``, ``scan-en`` and ``view-timing`` are written to
``build/flow/reports/``.

================  ===============================  =========================================
Target            Script                           Fails when
================  ===============================  =========================================
``check``         ``scripts/check_floorplan.tcl``  a floorplan or scan target is missed on
                                                   the placed database (``doc/flow.rst``)
``xcheck``        ``tests/xcheck/run.sh``          a control output or STATUS bit is unknown
                                                   after both resets (Icarus, four-state)
``scan-sim``      ``scripts/scan_sim.sh``          a bit shifted through any of the 16
                                                   chains of the final netlist is wrong
``utilization``   ``scripts/utilization.tcl``      the die aspect is over 1.3
``clocks``        ``scripts/clock_report.tcl``     a clock target below is missed, or a
                                                   file, clock pin or value is missing
``scan-en``       ``scripts/scan_en_report.tcl``   in ``scan_shift``, an SE pin of a scan
                                                   flop or clock gate, or a macro's
                                                   ``ce_in``, has no timed path from
                                                   ``scan_en`` or a negative slack
``vt-share``      ``scripts/vt_share.tcl``         SLVT cells are over 32% of the logic
                                                   cells
``view-timing``   ``scripts/check_views.tcl``      a Liberty view's port arc or clock-tree
                                                   path is more than 2 ps from flat timing
                                                   at its corner, is missing, or has no
                                                   flat path
================  ===============================  =========================================

Utilization
~~~~~~~~~~~

The starting utilization of 53% is a floorplan target, and ``make check``
holds it on the placed database. ``make utilization`` reads the final
database and reports the die width, height, area and aspect, and the
standard-cell utilization of the core. The macros are taken out of both the
cell area and the core area. The figure is given for logic cells alone and
with the tap cells, and fill is always left out. The report also gives the
figure that ``report_design_area`` prints, which counts cells, taps and
macros over the whole core.

Clock targets
~~~~~~~~~~~~~

``make clocks`` runs ``scripts/clock_report.tcl`` six times, once for each
mode (``func``, ``scan_shift``) at each corner (SS, FF, TT). Each session
loads the Liberty files of its own corner only, because OpenSTA mixes the
latencies of corners loaded together. The macro has one typical view, so
every figure at a macro clock pin is an estimate. The parasitics come from
``build/flow/6_final.spef``. ``PARASITICS=placement`` estimates them from
placement instead, for a database that has not been extracted.

A sink is every register and macro clock pin of ``clk`` or ``reg_clk``.
Clock gates are nodes of the tree, not sinks. Each sink's arrival is taken
midway between the early and the late arrival of the rising edge, so the 5%
derate of the constraints cancels. For each clock the script reports the
insertion delay (min, mean and max arrival) and the skew (max minus min),
and checks the following targets:

* A register on a port path must arrive within 47 ps (5% of the 941 ps
  period) of the mean arrival of that clock's port registers, in every mode
  and at every corner. A port register is a register whose data pin is
  reached from an input port, or whose output reaches an output port. The
  clock, reset and ``scan_en`` ports are left out because they are not
  timed against a budget.
* The slew at every sink must stay under 60 ps at TT. At SS and FF the
  worst slew is only reported.

``constraints/func.sdc`` sets no ``set_max_transition -clock_path``, so the
slew along the tree itself is not limited and we have no script for it.

First results
~~~~~~~~~~~~~

No final database exists yet. We tried the clock and utilization scripts on
the clock-tree database of run ``lean`` (an older netlist, 220,343 logic
cells) with placement parasitics, so every figure here is an estimate.

All figures are in ps, for the ``func`` mode. ``clk`` has 459 port registers
and ``reg_clk`` has 48.

==========================================  ==========  =============  =============  =============
Figure                                      Limit       SS             FF             TT
==========================================  ==========  =============  =============  =============
``clk`` insertion min, mean, max                        423, 483, 667  241, 285, 453  306, 356, 529
``clk`` skew                                            244.0          212.5          223.6
``clk`` port registers, widest offset       47          65.4           45.4           52.4
``clk`` worst sink slew                     60 at TT    369.3          352.6          358.3
``reg_clk`` insertion min, mean, max                    68, 70, 72     38, 40, 41     49, 50, 52
``reg_clk`` skew                                        4.0            2.8            3.2
``reg_clk`` port registers, widest offset   47          2.1            1.4            1.6
``reg_clk`` worst sink slew                 60 at TT    21.0           12.6           15.2
Result                                                  FAIL           PASS           FAIL
==========================================  ==========  =============  =============  =============

The earliest port register is ``u_input_writer/in_beat[0]``, and the six
macro clock pins are both the latest sinks and the only pins over 60 ps at
TT (``xs_ram0`` has 358 ps). The utilization script gives a die of
257.80 x 257.04 um (aspect 1.003), 53.6% logic and 54.0% with taps outside
the macros, and 60.1% as ``report_design_area`` counts it.

In ``scan_shift``, a first version of the script failed at all three
corners, because 24,656 of the 25,285 ``clk`` sinks got no rising edge. The
ICG's Liberty model has an arc for the case where ``SE`` is high that
carries only the falling edge. With ``scan_en`` held at 1, OpenSTA takes
that arc and disables the unconditional one, so the rising clock stops at
every clock gate (``report_edges`` on ``u_aligner/gate/icg`` gives
"Disabled by constant"). ``constraints/scan_shift.sdc`` now leaves
``scan_en`` free, so the clock passes every gate in that mode and the
port's own paths are timed (see below).

Each check seen to fail
~~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input. The bad inputs were scratch copies
under ``build/``, never the committed files.

==================  ===================================================
Check               Bad input
==================  ===================================================
``xcheck``          a copy of the RTL in which ``smi_output_stage``
                    keeps ``head_valid`` in reset instead of clearing it
``scan-sim``        one ``SI`` pin tied low (``runs/scan_sim_first.rst``)
``utilization``     the ``lean`` database with its die widened to 340 um
``clocks``          the ``lean`` database at SS, and a build folder
                    without SPEF
``vt-share``        a copy of the script with the limit at 0%
``scan-en``         release 1.0's ``scan_shift.sdc``, which holds
                    ``scan_en`` at 1, on run ``c10``'s clock tree
==================  ===================================================

The failing lines were::

    XCHECK unknown tone_valid at 45000 ps
    XCHECK FAIL: 1 unknown or missing

    chain 3: 94 mismatches
    SCAN FAIL 94 mismatches

    utilization: FAIL die 340.00 x 257.04 um (87394 um2), aspect 1.323, ... aspect over 1.3

    clock_report func ss: FAIL (clk port register u_input_writer/in_beat[0]$_SDFFE_PP0P_/CLK is 65.4 ps from the mean)
    clock_report func ss: FAIL (no build/own_checks/mk/6_final.spef)

    FIGURE slvt_pct 0.0 (3 of 220343 cells)
    vt_share: FAIL SLVT over 0% of cells

    scan_en_report scan_shift ss: 29091 of 29091 scan_flop pins with no timed path from scan_en, ...
    scan_en_report scan_shift ss: FAIL

On the same inputs without the fault, ``xcheck`` passes on the current RTL
(``XCHECK PASS``, 80 beats out), ``vt-share`` passes at 32% with 3 SLVT
cells of 220,343, ``clocks`` passes in ``func`` at FF, and ``scan-en``
passes at SS, FF and TT with the current ``scan_shift.sdc``
(``runs/scan_en.rst``). The other scripts have since run on run
``v5e2``'s final database with extracted parasitics (``make signoff``,
``runs/signoff_v5e2.rst``), and ``scan-en`` has not yet run on a final
database.
