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
bit and the check then fails. ``model/gen_cases.py`` writes the eleven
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

``tb/alassio_smi_tb.sv`` has ten runs (``design.json``). All pass on the
RTL of commit 732516f through ``signoff run --only bench``.

=============================  ===============================================================
Run                            Purpose
=============================  ===============================================================
``test=workload``              8x2, 4-tone grouping, smoothing, 640 tones; prints the rate
``test=backpressure``, seeds   random ``tone_ready`` drops around pass changes and batch
1 and 2                        swaps, gaps on ``grp_valid``; bit-exact, no beat lost or
                               repeated
``test=dims``                  back-to-back reports of 8x1, 4x3, 1x4, 8x4, last batches of 1
                               and 63, 3x2 and a single tone
``test=edge``                  full-scale values, zero and repeated columns, tiny values
``test=ready_low``             ready low from reset, grouped port stops, then the report
``test=regs``                  register map, ignored writes and starts, clamping
``test=resets_core``,          each reset alone and both, mid-traffic, at every cycle of a
``_reg``, ``_both``            start and status transfer, then an access right after reset
=============================  ===============================================================

The rate measured by ``test=workload`` is 13.25 cycles a tone, so 53.0
lane-cycles a tone against the limit of 56. Coverage is above 90% of lines
and branches. The mutant check passes its bars (commit 732516f, run
``build/so_mut``). The mutants that survived are listed here, since each is
a weakness of the bench. The reasons are our reading of the RTL and have
not been confirmed by a targeted run:

==================================================  ===========================================
Mutant                                              Probable reason
==================================================  ===========================================
``reset_sync``: first stage not reset               only visible for one cycle after a
                                                    reset that no run aligns with
``smi_core_ctrl``: ``waiting`` stuck at 0           needs a request that stays high across the
                                                    end of a report, which the interface
                                                    prevents
``smi_group_store``: aligner read enable stuck at   the extra read lands on a cycle where no
1                                                   other unit uses that macro pair
``smi_lane``: ``valid_s4`` stuck at 1 in reset      the stage is cleared again before use
``smi_scalar_unit``: ``valid_pipe[15]`` inverted    the issue slot it guards is free in every
or stuck at 1                                       tested schedule
``smi_scalar_mult``: one carry-save AND bit         a low product bit that the rounding drops
``smi_scalar_unit``: one constant bit of the zero   the zero path with that bit set is not
table entry                                         reached by the cases
==================================================  ===========================================

Not run yet: gate-level simulation of the synthesized and final netlists,
equivalence, the scan-shift simulation on a final netlist (it passes on a
globally placed one, ``runs/scan_sim_first.rst``), and power from the
workload.
