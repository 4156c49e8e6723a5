Design review
=============

The plan was reviewed against the customer's requirements before design
work, by readers who had no part in it and were given only the requirements
and the plan. Each finding below has the failing case they worked through,
its severity, the fix taken into the plan, and the test or run that covers
it. Bench runs are named by their plusargs (``signoff help function``).

First plan
----------

=====  ========  ==================================================  ==================================================  ============================
#      Severity  Failing case                                        Fix                                                 Covered by
=====  ========  ==================================================  ==================================================  ============================
R1     high      An output stage driven by the registered ready      A beat moves on an edge where ``tone_valid`` and    ``test=backpressure``
                 alone loses beat n+1 or repeats a frozen beat       ``tone_ready`` are both high. Raw ready feeds only  (seeds 1 and 2)
                 when ready is sampled 1, 0, 1.                      the output stage and the ready flop. Two entries.
R2     high      A port completes a transfer on the first edge of    ``grp_ready``, ``tone_valid`` and ``reg_ack`` are   ``test=resets_core``,
                 reset because its flop is reset synchronously.      ANDed after their flops with the domain's reset,    ``test=resets_reg``,
                                                                     which asserts asynchronously.                       ``test=resets_both``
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
R13    medium    A writer whose ready waits for valid deadlocks.     The interface forbids it; ready low stops the       ``test=ready_low``
                                                                     grouped port after two beats.
R14    medium    IR drop was planned at TT.                          Judged at SS.                                       ``signoff`` ir at SS
R15    low       The aligner's write-back lands on the next read of  Fixed 22-cycle frame with column offsets 0, 2, 10,  Aligner unit bench
                 the same macro pair.                                12, reads at the offset and write-backs 21 later.   (``tests/unit/aligner``)
=====  ========  ==================================================  ==================================================  ============================
