Design review
=============

The plan was reviewed against the customer's requirements before design
work, by readers who had no part in it and were given only the requirements
and the plan. Each finding below has the failing case they worked through,
its severity, the fix taken into the plan, and the test or run that covers
it. Bench runs are named by their plusargs (``signoff help function``).

First plan
----------

=====  ========  ==================================================  ==================================================  =============================
#      Severity  Failing case                                        Fix                                                 Covered by
=====  ========  ==================================================  ==================================================  =============================
R1     high      An output stage driven by the registered ready      A beat moves on an edge where ``tone_valid`` and    ``test=backpressure``
                 alone loses beat n+1 or repeats a frozen beat       ``tone_ready`` are both high. Raw ready feeds only  (seeds 1 and 2)
                 when ready is sampled 1, 0, 1.                      the output stage and the ready flop. Two entries.
R2     high      A port completes a transfer on the first edge of    ``grp_ready``, ``tone_valid`` and ``reg_ack`` take  ``test=resets_core``,
                 reset because its flop is reset synchronously.      the synchronized reset one edge before the logic    ``test=resets_reg``,
                                                                     behind them (S2).                                   ``test=resets_both``
R3     high      Registers behind a closed clock gate miss their     Every gate enable is (unit enable and not stall)    ``test=ready_low``,
                 synchronous reset when the stall or an idle unit    or reset. All six ``ce_in`` are low in reset.       four-state check,
                 closes the gate.                                                                                        gate-level runs
R4     high      Configuration reaches ``clk`` only at start, but    Start comes first and copies the configuration;     ``test=dims``
                 the input writer needs it while loading.            ``grp_ready`` is low while idle.
R5     high      A reset of one domain alone splits the start and    A "busy or in reset" level is the acknowledge and   ``test=resets_core``,
                 status handshakes.                                  the status. The core takes only a request seen low  ``test=resets_reg``,
                                                                     since its reset or last take. The core reset lasts  ``test=resets_both``
                                                                     at least four ``reg_clk`` periods.
R6     high      Three lanes miss the rate or split rows; five are   ``LANES`` stays 4, rows r and r+4 on lane r.        ``test=workload``, first
                 held by the store's word rate.                                                                          synthesis count
R7     high      Unit sizes leave out the multipliers.               Shared multipliers in the aligner, three real       First synthesis count by
                                                                     multipliers per complex product.                    unit in ``runs/``
R8     high      The group advance costs lane cycles.                A third window slot is built during the interval.   ``test=workload``
R9     high      The final rotation reads row 7 whatever the row     The last row is row ``rows - 1``.                   ``test=dims`` (4 rows, 1 row)
                 count.
R10    medium    Nothing holds a batch's per-tone scalars.           A scalar table of flops in the scalar unit.         ``test=workload``
R11    medium    A one-tone last batch starts its next pass before   A pass starts only after the scalar unit has        ``test=backpressure``
                 the scalar unit has returned.                       returned the previous pass's last tone.             (``last1``), ``test=dims``
                                                                                                                         (``last63``, ``dims_4x3``)
R12    medium    A first-to-last throughput figure hides a slow      The figure counts whole batch periods.              ``test=workload``
                 block.
R13    medium    A writer whose ready waits for valid deadlocks.     The interface forbids it, and ready low stops the   ``test=ready_low``
                                                                     grouped port (``doc/interface.rst``, Streams).
R14    medium    IR drop was planned at TT.                          Judged at SS.                                       ``signoff`` ir at SS
R15    low       The aligner's write-back lands on the next read of  Fixed 22-cycle frame with column offsets 0, 2, 4,   Aligner unit bench
                 the same macro pair.                                6, reads at the offset and write-backs 21 later.    (``tests/unit/aligner``)
=====  ========  ==================================================  ==================================================  =============================

Changed plan
------------

The specification refined the plan: a TONES register, a ``tone_last``
output, Gram-Schmidt for one to four columns, coefficients with an exponent
(a 128-entry scalar table of 36 bits), the aligner's fixed frame, one stall
for all units, configuration clamping and the reset lengths. The changed plan
was reviewed in the same way by a reader who had no part in it.

=====  ========  ==================================================  ====================================================  ============================
#      Severity  Failing case                                        Fix                                                   Covered by
=====  ========  ==================================================  ====================================================  ============================
D1     high      Groups 256, tones 1: the report ends after tone 0,  A report ends only when its last output beat has      ``test=regs`` (short tones,
                 closing the grouped port with most of the 1,024     been taken and every grouped beat written.            all groups sent)
                 beats unsent; the next report takes them.
D2     medium    Ignored writes leave no trace: a START while busy   Configuration writes are ignored only while a         ``test=regs``,
                 reads back like one that ran; a pending START       start is pending. A sticky STATUS.dropped bit and     ``test=resets_core``
                 dropped by a core reset looks finished.             a separate core_reset level.
D3     medium    A register reset during the start crossing lets     The core copies the configuration, waits three        ``test=resets_reg``
                 the core copy half-reset configuration fields.      cycles and starts only if the request is still
                                                                     high.
D4     medium    START while ``tone_ready`` is low: the stall keeps  Gate enables include the start pulse, on which     `  `test=ready_low``
                 gated units from seeing the per-report clear.       every unit clears its per-report state.
D5     medium    The macro-enable contract drops "low in reset"      ``ce_in`` is low in reset and in scan shift. The      Four-state check, scan shift
                 and "low in scan shift"; ``tone_last`` has no       head entry's valid and last flops are reset.          simulation
                 reset.
D6     low       ``E >> 4`` before the root loses a small column's   The root takes ``E`` itself below 2^32 and            Model self-check
                 energy: a column of energy 22 gets a saturated      ``E >> 4`` above, with the exponent raised by         (``model/check_model.py``),
                 coefficient and the next column is not made         two; only a zero ``E`` gives a zero column.           ``test=edge``
                 orthogonal.
D7     low       Clamping was described twice, differently, and      The core clamps at start, in the order rows,          ``test=regs``
                 without an order.                                   cols, groups, tones.
D8     low       The aligner needs four column registers, not one.   Stated, and counted in the size.                      First synthesis count
=====  ========  ==================================================  ====================================================  ============================

Checked and found sound by the reader: the aligner's multiplier and macro
slots for one to four columns and its 22-cycle loop, the expanded-store and
scalar-table lifetimes across passes and batches (short last batches, three
and four columns), the window filler's slots and edges, the 8x2 throughput
margin, the output stage under ready patterns 1, 0, 1, 0 and long drops, the
read hold registers, the input buffer, the clock-gate enables in reset, the
reset lengths, the register handshake, the start rule, the reciprocal square
root's range and error, and every width and shift of the arithmetic.

Second reading
--------------

A later reading of the plan against the requirements, with nothing run,
raised four more cases. Each was checked against the design as it stands.

====  ========  ==============================================  ====================================================  ==============================
#     Severity  Failing case                                    Fix                                                   Covered by
====  ========  ==============================================  ====================================================  ==============================
S1    high      The grouped port stays open after a report's    Already handled: the input writer counts beats        tests/unit/control writer_tb
                last beat, so the decoder's first beat of the   against groups and columns, grp_ready falls after     (exactly Ng*2*Nc beats),
                next report is taken into the running report's  the last and stays low until the next start, and a    test=dims
                store.                                          report ends only when every beat is written (D1).
S2    medium    The port gating of grp_ready and tone_valid     Fixed (73a7511). Each reset has a two-stage           test=resets_core,
                follows the asynchronous assertion of the       synchronizer for both edges. grp_ready, tone_valid    test=resets_reg,
                reset synchronizer, so a reset that falls late  and reg_ack come straight from flops that take the    test=resets_both (window beats
                in the cycle changes a port near the            synchronized reset, and the rest of the domain takes  and transfers, flags low from
                neighbour's clock edge. Run v4 shows it as a    it one edge later, so a port closes on the third      the third edge, each reset at
                -33.9 ps setup miss on tone_valid at SS.        edge after its reset falls and never hands a          its minimum),
                                                                transfer to logic in reset. doc/interface.rst         tests/unit/control,
                                                                defines that window: its handshakes complete          tests/unit/engine, four-state
                                                                normally, a request withdrawn as the reset falls can  check
                                                                get one acknowledge that completes nothing, a START
                                                                completed in it is pending at a register reset and
                                                                dropped by a core reset. The minimum lengths become
                                                                42 ns for rst_n and 60 ns for reg_rst_n.
S3    medium    STATUS reads idle right after START, before     Already handled: START sets STATUS.pending at once,   test=regs, test=ready_low,
                busy has crossed, so a polling host takes the   the busy synchronizer resets to 1, configuration      tests/unit/control
                report as done.                                 writes are ignored while pending, and the core takes
                                                                a start on the raw clock whatever the stall.
S4    medium    The tone count is undefined ((G-1)Ngrp+1 or     Fixed: a TONES register sets the count, tones past    test=dims (last63),
                G*Ngrp), and last batches of 1 and 63 fit       the last group position hold it, and the cases use    test=backpressure (last1)
                neither.                                        65 and 127 tones.
====  ========  ==============================================  ====================================================  ==============================
