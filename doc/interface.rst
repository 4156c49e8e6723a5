Alassio-SMI interface
=====================

This document gives everything that can be seen at the ports of Alassio-SMI:
the ports, the three handshakes, the registers, the resets and the order in
which a report runs. A testbench written from it alone must be able to check
the block. The arithmetic of the data is in ``doc/specification.rst``.

Ports
-----

=================  ====  =====  =========  ======================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ======================================
``clk``            in    1                 Core clock, 1.0625 GHz
``rst_n``          in    1      async      Core reset, active low
``reg_clk``        in    1                 Register clock, 100 MHz, asynchronous
``reg_rst_n``      in    1      async      Register reset, active low
``grp_valid``      in    1      clk        Grouped beat valid
``grp_ready``      out   1      clk        Grouped beat accepted
``grp_data``       in    128    clk        Four rows of one column
``tone_valid``     out   1      clk        Output beat valid
``tone_ready``     in    1      clk        Writer accepts the beat
``tone_data``      out   128    clk        Four rows of one column
``tone_last``      out   1      clk        Last beat of the report
``reg_req``        in    1      reg_clk    Register request
``reg_write``      in    1      reg_clk    1 for a write, 0 for a read
``reg_addr``       in    8      reg_clk    Byte address
``reg_wdata``      in    32     reg_clk    Write data
``reg_ack``        out   1      reg_clk    Request completes
``reg_rdata``      out   32     reg_clk    Read data, valid with ``reg_ack``
``scan_en``        in    1      clk        Scan shift enable, 0 in function
``scan_in``        in    16     clk        Scan chain inputs
``scan_out``       out   16     clk        Scan chain outputs
=================  ====  =====  =========  ======================================

Chain 15 runs on ``reg_clk`` and chains 0 to 14 on ``clk``. ``scan_en`` must
be 0 in functional mode.

Streams
-------

Both streams use the same rule: a beat moves on every rising edge of ``clk``
at which valid and ready are both high. Beat order is defined in
``doc/specification.rst`` (columns in order, half 0 then half 1).

Grouped stream. ``grp_ready`` is low while the core is idle or in reset. After
a start it is high while the block can take a beat, for exactly
``Ng * 2 * Nc`` beats, and then low until the next start. ``grp_ready`` comes
from a flop, so a sender may wait for it before raising ``grp_valid``, or
hold ``grp_valid`` high and wait. Beats of one group fill one matrix; bits of
rows ``n`` to 7 are ignored.

Output stream. The block sends ``T * 2 * Nc`` beats and raises ``tone_last``
with the last one. ``tone_data`` and ``tone_last`` are stable while
``tone_valid`` is high and ``tone_ready`` is low. The writer must never make
``tone_ready`` depend on ``tone_valid``. The block reacts to ``tone_ready``
one cycle late, so a writer that holds ``tone_ready`` low stops the output,
then the datapath and the grouped stream. While ``tone_ready`` is low, the
grouped port accepts at most two beats after the first rising edge of
``clk`` that samples it low.

Register port
-------------

A transfer is a request held by the host and a one-cycle acknowledge.

1. The host sets ``reg_write``, ``reg_addr`` and, for a write,
   ``reg_wdata``, and raises ``reg_req``. It holds them until the
   acknowledge.
2. The block raises ``reg_ack`` for one ``reg_clk`` cycle, in the cycle after
   it first samples ``reg_req`` high. ``reg_rdata`` is zero except while
   ``reg_ack`` is high for a read.
3. The transfer completes on the rising edge at which ``reg_req`` and
   ``reg_ack`` are both high. A write takes effect on that edge.

The host may lower ``reg_req`` after that edge, or keep it high to present
the next request, which the block takes in the next cycle. So one transfer
takes at least two ``reg_clk`` cycles. Reads of an address not listed below
return zero, and writes to one are acknowledged and ignored.

Registers
---------

=======  ============  ====  ======================================  ==========
Address  Name          Type  Fields                                  Reset
=======  ============  ====  ======================================  ==========
0x00     CAPABILITY    RO    [7:0] LANES (4)                         0x00000004
0x04     DIMS          RW    [3:0] rows, [10:8] cols                 0x00000208
0x08     MODE          RW    [0] grp16, [1] smooth                   0x00000000
0x0C     GROUPS        RW    [8:0] groups                            0x00000001
0x10     TONES         RW    [12:0] tones                            0x00000001
0x14     CONTROL       WO    [0] START                               reads 0
0x18     STATUS        RO    [0] busy, [1] pending, [2] dropped,     0x00000009
                              [3] core_reset
=======  ============  ====  ======================================  ==========

Fields read back as written. Bits outside the fields are ignored on write
and read as zero.

Writes to DIMS, MODE, GROUPS and TONES are ignored while STATUS.pending is
set, so the configuration is stable while the core copies it. They are
accepted while a report runs and apply to the next START.

A write of 1 to CONTROL.START when busy and pending are both 0 sets pending
and clears dropped. At any other time it is ignored and sets dropped. A
write of 0 to CONTROL.START does nothing.
Pending clears when the core reports busy, which means the start was taken.
If the core is reset while a start is pending, pending clears and dropped is
set. Dropped is sticky, so a host that polls STATUS after a START learns
whether that START was lost.

STATUS.busy is the core's "busy or in reset" level and STATUS.core_reset
its "in reset" level, each seen through a two-stage synchronizer. Busy is 1
from two or three ``reg_clk`` cycles after the core takes a start until two
or three cycles after the report ends, and while the core is held in reset.
A report ends when its last output beat has been taken and every grouped
beat has been written. So a START has run to its end when STATUS reads busy
0, pending 0 and dropped 0 after it, unless ``rst_n`` has fallen since. A
core reset aborts a report without a mark in STATUS.

When the core takes a start, it clamps the configuration into range, in
this order: rows 0 is read as 1 and rows above 8 as 8; cols 0 as 1 and above
4 as 4; then groups 0 as 1 and groups above 256 (128 when the clamped cols
is above 2) as that limit; then tones 0 as 1 and tones above the clamped
groups times ``Ngrp`` as that product.

Resets
------

Each reset input is taken on its own clock by a two-stage synchronizer, on
its fall as well as its rise, so that clock must run while the reset is low.
``reg_clk`` must also run while ``rst_n`` is low, so that the register side
sees the core reset. ``clk`` need not run during a register reset.

Counting the rising edges of the domain's clock (``clk`` for ``rst_n``,
``reg_clk`` for ``reg_rst_n``) after the input falls, the domain goes through
these steps:

=======  ==================================================================
Edge     Domain
=======  ==================================================================
1 to 3   Runs as if the reset had not fallen. A handshake on these edges
         completes normally.
3        Its port flags fall and stay low for the rest of the reset
         (``grp_ready`` and ``tone_valid`` for ``rst_n``, ``reg_ack`` for
         ``reg_rst_n``).
4        The logic behind the ports takes its reset, and holds it until the
         reset is released.
=======  ==================================================================

An input that falls close to edge 1 may be seen one edge later, and every
step then comes one edge later too. The ports always close one edge before
the logic behind them is reset, so no port completes a transfer while that
logic is in reset. Edges 1 to 3 are the window of the reset, and a transfer
in the window ends as follows:

* An output beat taken in the window is the next beat of the report, with
  its data and ``tone_last``. The report then stops, and its remaining beats
  are never sent.
* A grouped beat taken in the window is accepted and then lost with the
  rest of the report.
* A register transfer whose ``reg_req`` and ``reg_ack`` meet in the window
  completes. A read returns its data. A write takes effect and is undone on
  edge 4, when the registers return to their reset values. If a START
  completed there sets pending, the core either starts the report with the
  configuration it copied before the reset, or starts nothing, as for any
  start pending at a register reset.
* A host may lower ``reg_req`` as ``reg_rst_n`` falls. If the block sampled
  the request before that, it still raises ``reg_ack`` for one cycle. With
  ``reg_req`` low at the next edge nothing completes, and the host ignores
  that acknowledge.
* A START that completes after ``rst_n`` falls is dropped (pending clears
  and STATUS.dropped is set), even if the core took it in its window. The
  core's reset level crosses to the register side from the synchronizer,
  one edge before any busy that such a start can raise.
* A START that completes less than 10 ns before ``rst_n`` falls is either
  taken, and its report aborted with dropped 0, or dropped. One that
  completes earlier is taken.

==============  ================  ==========================================
Reset           Minimum low time  Outcome
==============  ================  ==========================================
``rst_n``       42 ns             The report in progress is aborted. All
                                  core state returns to idle and both stores
                                  are left undefined. STATUS reads busy 1
                                  and core_reset 1 on reads that the
                                  register block samples from 30 ns after
                                  ``rst_n`` falls until at most 30 ns after
                                  the fourth rising edge of ``clk`` after
                                  ``rst_n`` rises. A pending start is
                                  dropped, so the host must write START
                                  again once busy reads 0. The
                                  configuration registers keep their
                                  values.
``reg_rst_n``   60 ns             The registers return to their reset
                                  values and pending clears. A report in
                                  progress runs to its end with the
                                  configuration it took at start. STATUS
                                  reads busy 1 and core_reset 1 until the
                                  core's real state has crossed, which a
                                  read sampled from the sixth rising edge of
                                  ``reg_clk`` after ``reg_rst_n`` rises
                                  shows. A register reset while a start is
                                  pending either starts the report with the
                                  configuration written before the reset,
                                  or starts nothing. STATUS.busy tells
                                  which only while that report still runs.
Both            42 ns and 60 ns   Everything is idle, as after power up.
==============  ================  ==========================================

Each length is the 40 ns (four ``reg_clk`` periods) for which a domain must
be held in reset, plus two periods of its own clock. The clocked reset
starts up to three periods after the input falls and ends at least one
period after it rises, so it can be two periods shorter than the input
(``doc/specification.rst``, Budgets).

The release is taken the same way. Counting from the rise of the input, the
port flags can rise from the third edge and the logic behind them runs from
the fourth. An access on the first cycle after a reset ends is allowed on
every port. The register block samples ``reg_req`` from the third rising edge of
``reg_clk`` after ``reg_rst_n`` rises, so a request raised earlier is held by
the host and acknowledged in the cycle after that edge. ``tone_ready`` and
``grp_valid`` are simply sampled. The grouped stream stays closed until a start, so after a
core reset the first grouped beat is taken only after a new START.

Ordering
--------

Requests that can meet on one resource resolve as follows.

* START written while a report runs, or while a start is pending, is
  ignored, and STATUS.dropped is set.
* A configuration write takes effect for a START only if it completes
  before the START transfer. One that completes while the start is pending
  is ignored.
* The core takes a start only on a request that it has seen low since its
  own reset ended or since it took the previous start. A request that is
  still high when a short report ends is therefore never taken twice.
* A register reset during a report does not touch the report. A core reset
  during a register transfer does not touch the transfer.
* ``grp_valid`` raised before a START is not taken until the grouped port
  opens, and the beat is taken on the first cycle that ``grp_ready`` is high.
* ``tone_ready`` low at any beat, the last one of a report included, holds
  ``tone_valid``, ``tone_data`` and ``tone_last`` until it rises.

The bench runs (``doc/verification.rst``) show these cases as follows.

===============================================  =========================================
Case                                             Run
===============================================  =========================================
Configuration write while STATUS reads pending   ``test=regs`` (ignored)
Configuration write while STATUS reads busy      ``test=regs`` (taken, used by the next
                                                 report)
START while busy or pending                      ``test=regs`` (ignored, dropped set)
Register access in the first cycle after         Each register read in ``test=resets_reg``
``reg_rst_n`` or both resets                     and ``test=resets_both`` (reset values),
                                                 a write and a START in
                                                 ``test=resets_cross``
Register access in the first cycle after         Each register read in
``rst_n``                                        ``test=resets_core`` (values held), a
                                                 START in ``test=resets_cross``
``grp_valid`` before a START                     ``test=resets_cross``
``tone_ready`` low at a report's last tone       ``test=backpressure`` (random ready with
                                                 the hold check on every beat; how often
                                                 the last beat met ready low is not
                                                 counted)
Reset of one domain in each cycle of a           ``test=resets_cross`` (start and busy
transfer between the clocks                      crossings, every cycle), ``test=resets_reg``
                                                 and ``test=resets_both``
Reset window transfers (Resets above)            ``test=resets_core``, ``test=resets_reg``,
                                                 ``test=resets_both``
===============================================  =========================================
