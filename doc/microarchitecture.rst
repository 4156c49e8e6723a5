Alassio-SMI microarchitecture
=============================

This is the block's plan below the port level: the units, their pipelines,
the memories, and the contracts between the RTL modules. Names here are the
RTL's names.

Modules
-------

=========================  =======  =======================================================
Module                     Clock    Contents
=========================  =======  =======================================================
``alassio_smi``            both     Top: ports, reset synchronizers, unit instances
``reset_sync``             any      Two-stage reset synchronizer for both edges
``sync_2ff``               any      Two-stage level synchronizer
``clock_gate``             any      ICG cell wrapper, test enable on ``scan_en``
``sram_256x128``           clk      Macro wrapper with the read hold register
``smi_regs``               reg_clk  Register port, configuration, start request
``smi_core_ctrl``          clk      Start take, configuration copy and clamp, busy
``smi_input_writer``       clk      Two-entry input buffer, grouped-store writes
``smi_group_store``        clk      Four grouped-store macros and their arbitration
``smi_aligner``            clk      Phase aligner, 22-cycle frame
``smi_scalar_normalize``   clk      ``norm()`` over two registers, for the scalar unit
``smi_aligner_normalize``  clk      ``norm(p)`` of the aligner over two cycles
``smi_aligner_rsqrt``      clk      Aligner root for operands in [2^28, 2^31], three cycles
``smi_rsqrt_table``        none     Generated tables T0 and T3
``smi_aligner_cmul``       clk      ``conj(a) * b`` from registered pre-adds, two stages
``smi_tone_engine``        clk      Sequencer, lanes, scalar unit, expanded store, output
``smi_sequencer``          clk      Batches, passes, window fill, expanded-store addressing
``smi_lane``               clk      One lane: window, interpolation, Gram-Schmidt step
``smi_lane_window``        clk      Three window slots and the interpolation of a lane
``smi_lane_cmul``          clk      Complex product of a lane in four stages
``smi_scalar_unit``        clk      Lane reduction, scalar step, 128-entry scalar table
``smi_scalar_sum4``        clk      Sum of four lane values, carry-save then add
``smi_scalar_mult``        clk      Real 17x17 Booth product, carry-save then add
``smi_scalar_rsqrt``       clk      Reciprocal square root of the scalar unit, six cycles
``smi_scalar_round``       none     Unit-phase part, shifted by 15 or 16 and saturated
``smi_scalar_shape``       clk      ``K(m', e)`` of one mantissa part
``smi_output_stage``       clk      Ready register, two-entry output skid, port flops
=========================  =======  =======================================================

Clocking and stall
------------------

``tone_ready`` is captured by one flop in ``smi_output_stage``. Its output,
inverted, is ``stall``. Every unit whose registers form the datapath runs on
a gated clock from its own ``clock_gate`` with the enable
``(active & ~stall) | rst | start``, where ``active`` is the core's busy level
and ``start`` the one-cycle pulse with which the core takes a start. A
stalled unit therefore sees no clock edge at all, and a unit in reset always
does. Every unit clears its per-report state (counters, frame, slots, batch
and pass) on ``start``, which reaches it even when the writer holds
``tone_ready`` low at that moment. Logic that must keep moving during a stall runs on ``clk`` with plain
enables: the output stage, the input buffer and ``grp_ready``, the stall
flop, and the read hold registers of the macro wrappers.

Every macro access is qualified as ``ce_in = request & ~stall & ~rst``, and
the wrapper lowers ``ce_in`` while ``scan_en`` is high, so no macro is
written during reset or scan shift. A module
that issues a request in a cycle in which ``stall`` is high is itself frozen
at the next edge, so it simply presents the request again.

Each ``reset_sync`` takes its reset input through two flops on its own
clock and gives two active-high levels. ``port_rst`` is the synchronizer's
output and clears the port flags (``grp_ready`` and the output stage's head
valid, which is ``tone_valid``, on ``clk``, and the acknowledge on
``reg_clk``). ``rst`` is ``port_rst`` one flop later and resets the rest of
the domain. So a port closes one edge before its logic is reset, and a
handshake on the last edge before it closes meets logic that still runs.
Every flop takes its reset synchronously. Control registers are reset, and
datapath registers have none. The gate enables and ``ce_in`` use ``rst``, so
units and macros run normally until the domain's reset takes effect. The
register side's view of the core reset is ``port_rst``, for the reason given
under Core control.

Core control
------------

``smi_core_ctrl`` sees the start request through ``sync_2ff``. When the core
is idle and the request is high after having been seen low (since reset or
since the last take), it copies the register-side configuration and waits
three cycles. If the request is still high then, it clamps the copy, pulses
``start`` and raises ``active``. If the request has fallen, a register reset
struck during the copy, so the copy is discarded and the core stays idle.
``active`` falls when the tone engine's ``done`` has been seen and
``written_count`` has reached the group count, whichever comes last.

Two levels cross back to ``reg_clk``, each through its own
``sync_2ff``: the core's busy level (``active``, or a start taken while the
request is still high) and the core's ``port_rst``. STATUS.busy is their OR,
and a pending start that meets the reset level is marked dropped. Crossing
reset on its own keeps a start lost to a core reset from reading as taken,
which could happen if busy arrived one ``reg_clk`` cycle before the reset
level. A start that completes after ``rst_n`` falls can still be taken
before ``rst`` takes effect, but its busy rises at least one ``clk`` cycle
after ``port_rst``, so the register side never sees it first.

Macro wrapper
-------------

``sram_256x128`` has the pins ``clk, ce, we, addr[7:0], wdata[127:0],
stall, rdata[127:0]``. ``ce`` must already include ``~stall``. A read issued
on edge ``e`` gives ``rdata`` during the cycle after ``e``. If ``stall`` is
high in that cycle, the wrapper copies the macro's output into its hold
register on the next edge and returns the held word until the first edge at
which ``stall`` is low. The consumer, being frozen too, takes the word on
that edge. Writes are whole words. Reading and writing one address on one
edge is not used.

Grouped store
-------------

``gs_ram0`` to ``gs_ram3``. Address ``a`` of macro ``k`` holds rows
``4*(k%2)`` to ``4*(k%2)+3`` of column ``2*cp + k/2`` of a group, where the
group's address is ``g`` for ``Nc <= 2`` and ``2g + cp`` for ``Nc > 2``
(column pair ``cp`` is 0 or 1).

``smi_group_store`` serves three requesters, with fixed priority per macro:

=========  =========================================================  =================================
Requester  Request                                                    Read data
=========  =========================================================  =================================
aligner    ``aln_req, aln_we, aln_pair, aln_addr, aln_wdata[255:0]``  ``aln_rdata[255:0]``, next cycle
filler     ``fill_req, fill_addr`` (reads all four macros)            ``fill_rdata[511:0]``, next cycle
writer     ``wr_req, wr_macro[1:0], wr_addr, wr_wdata[127:0]``        none
=========  =========================================================  =================================

The aligner is always granted (no grant signal, and its frame never makes
two accesses in one cycle). ``aln_pair`` selects macros ``2*pair`` (rows 0
to 3, data bits [127:0]) and ``2*pair+1`` (rows 4 to 7, bits [255:128]).
``fill_gnt`` is high when no aligner access touches any macro in that cycle
and ``stall`` is low. ``wr_gnt`` is high when neither of the others uses the
writer's macro and ``stall`` is low. A request with a grant is performed on
that edge. ``fill_rdata`` holds macro ``k`` in bits ``[128k+127:128k]``.

Input writer
------------

The input buffer (two entries) and ``grp_ready`` run on ``clk``. ``grp_ready``
is registered: it is high in the next cycle if at most one entry will be in
use, the report is open and beats remain. The drain writes the head entry
when ``wr_gnt`` is high. Beat ``b`` of group ``g`` is column ``c = b/2``, half
``h = b%2``, written to macro ``2*(c%2) + h`` at the group's address for
column pair ``c/2``. Rows at or above ``n`` are written as zero.
``written_count`` counts groups whose last beat has been written.

Phase aligner
-------------

``smi_aligner`` runs a fixed frame of 22 cycles. In each frame it processes
one group, if ``written_count`` has passed it and groups remain. Column ``c``
starts at offset ``o[c]`` = 0, 2, 4, 6 in the frame. Each column loads the
operands of the four shared complex multipliers at ``o+2`` and ``o+3`` for
the inner product and at ``o+16`` and ``o+17`` for the rotation, reads its
macro pair at ``o`` and writes it back at ``o+21``. Modulo 22 these slots
never meet:

======  ======  ====  ==============  ==============  ==========
Column  Offset  Read  Inner product   Rotation        Write-back
======  ======  ====  ==============  ==============  ==========
0       0       0     2, 3            16, 17          21
1       2       2     4, 5            18, 19          1
2       4       4     6, 7            20, 21          3
3       6       6     8, 9            0, 1            5
======  ======  ====  ==============  ==============  ==========

The shared write-back register is loaded at ``o+19`` and ``o+20``, which
never meet either. Column ``c`` of the next group is read at ``o[c] + 22``,
one cycle after its reference was loaded at ``o[c] + 21``, so the loop from
a read to its reference takes 22 cycles.

A step in the table below is registered on the edge that ends the cycle
given, counted from the column's offset.

==========  ===========================================================
Cycle       Step
==========  ===========================================================
0           Read request at the macros
1           Column captured
2, 3        Multiplier operands and pre-adds, rows 0 to 3 then 4 to 7
3 to 5      ``conj(ref) * v`` in the four shared multipliers
5, 6        Sum over the rows
7, 8        ``norm(p)`` in ``smi_aligner_normalize``
9, 10       ``|q|^2``
11 to 13    Root in ``smi_aligner_rsqrt``; ``q`` of the column picked
14, 15      ``u`` from ``q`` and the root
16, 17      Rotation operands and pre-adds, rows 0 to 3 then 4 to 7
17 to 19    ``v * u`` with the rounding constants
19, 20      Saturation into the write-back register; write request
21          Write performed; reference loaded on the same edge
==========  ===========================================================

Each complex product uses three real multipliers in ``smi_aligner_cmul``.
Its pre-adds (``a.re - a.im``, ``b.im - b.re`` and ``b.re + b.im``) are
formed while the operands are selected and are registered with them, so the
first multiplier stage holds only the 17x8 products. The operand selects
are one-hot over column and half and registered a cycle ahead. All four shared multipliers form ``conj(a) * b``: the rotation feeds
``u`` with its parts swapped, which gives the exact product without
negating a Q1.15 value (negating -32768 would overflow). For the rotation
the multipliers also add 2^14 to the real part and ``-(2^14 + 1)`` to the
imaginary part. The rotated element is then the inverted imaginary part and
the real part, each shifted right by 15 and saturated, with no adder after
the product. For example, ``Re(v u) = -16384`` must round to 0. The
multiplier's imaginary part is then 16384 - 16385 = -1, which is -1 after
the shift and 0 after the inversion.

``|q|^2`` always lies in [2^28, 2^31], because the larger part of ``q`` is
at least 2^14 in magnitude. ``smi_aligner_rsqrt`` therefore needs no
leading-zero count. It shifts the operand left by 0 or 2, reads the seed
tables of ``smi_rsqrt_table`` and makes the same Newton step in three cycles, and
returns ``R * 2^h`` as 17 bits. ``u`` is then ``rnd(q * R * 2^h, 16)`` on
both parts. For the imaginary part, ``rnd(-x, 16)`` with ``x = q.im * R *
2^h`` is taken as the inverse of ``(x - 2^15 - 1) >> 16``, again without a
negation after the product.

The aligner's gate enable includes ``start`` like every other unit's. Each
column is kept in its own column register from its capture until its
write-back register is loaded, so a four-column frame uses all four (1,024
flops). Group 0 and a zero
``p`` take the bypass, so the column is written back unchanged.
``aligned_count`` counts groups whose columns have all been written back.

Tone engine
-----------

``smi_tone_engine`` holds ``smi_sequencer``, four ``smi_lane`` instances,
``smi_scalar_unit``, the expanded store (``xs_ram0``, ``xs_ram1``) and
``smi_output_stage``.

Sequencer
~~~~~~~~~

Tones move in batches of ``B`` = 64 (``Nc <= 2``) or 32 (``Nc > 2``) tones,
the last batch holding the rest. A batch makes passes ``p = 0 .. Nc``. In a
pass, the sequencer issues one token a cycle: for each tone, for each column
``j``, half 0 then half 1. Pass ``p`` reads the expanded store ``xs_ram[(p-1)
% 2]`` (for ``p >= 1``) and writes ``xs_ram[p % 2]`` (for ``p < Nc``). The
expanded-store address of (tone, column, half) is ``{tone[5:0], j[0], h}``
for ``Nc <= 2`` and ``{tone[4:0], j[1:0], h}`` for ``Nc > 2``. The scalar
table is read for every token of a pass ``p >= 1`` at slot ``j``.

Pass ``p >= 1`` starts only after every lane result of pass ``p - 1`` has
been written and the scalar unit has returned all of that pass's tones. Pass
0 of the next batch may follow pass ``Nc`` without a drain, since every
read of pass ``Nc`` precedes the write of the same address. A pass-0 token
for tone ``t`` is issued only when the window slots of groups ``g`` and
``min(g+1, Ng-1)`` are complete.

The window filler builds smoothed group ``b`` into slot ``b % 3`` once
``aligned_count`` exceeds ``min(b+1, Ng-1)`` and no token in flight still
uses that slot (that is, pass 0 has moved past group ``b - 3``). With
smoothing on, it reads groups ``max(b-1,0)``, ``b``, ``min(b+1,Ng-1)`` with
weights 1, 2, 1 (shifts 0, 1, 0); with smoothing off, group ``b`` with
weight 4 (shift 2). For ``Nc > 2`` each group read is two reads, one per
column pair.

Lane contract
~~~~~~~~~~~~~

``smi_lane #(.INDEX(i))`` owns rows ``i`` and ``i+4``. Every input is driven
from a flop in the sequencer and registered again on entry to the lane;
every output leaves the lane from a flop.

Token inputs, one per cycle:

====================  ===================================================
Signal                Meaning
====================  ===================================================
``tok_valid``         A token is present
``tok_pass[2:0]``     Pass ``p``
``tok_final``         ``p == Nc``
``tok_col[1:0]``      Column ``j``
``tok_half``          Half ``h``; the lane's row is ``4h + i``
``tok_tone[5:0]``     Tone within the batch
``tok_first``         First token of the tone in this pass
``tok_last``          Last token of the tone in this pass
``tok_weight[3:0]``   Interpolation weight ``w`` (pass 0)
``tok_slot_lo[1:0]``  Window slot of ``s[g]`` (pass 0)
``tok_slot_hi[1:0]``  Window slot of ``s[min(g+1,Ng-1)]`` (pass 0)
``tok_src[31:0]``     The lane's element read from the expanded store (p >= 1)
``tok_k[35:0]``       Coefficient ``{e[3:0], m.im[15:0], m.re[15:0]}`` (p >= 1)
====================  ===================================================

Fill inputs: ``fill_valid``, ``fill_slot[1:0]``, ``fill_pair``,
``fill_shift[1:0]``, ``fill_first`` and ``fill_data[127:0]`` holding the
lane's four elements, in order: column ``2*pair`` row ``i``, column
``2*pair`` row ``i+4``, column ``2*pair+1`` row ``i``, column ``2*pair+1`` row
``i+4``. Each window element is an accumulator of two 18-bit parts:
``acc = (fill_first ? 2 : acc) + (G << fill_shift)``. It starts from 2, so
that the rounded window value ``(acc' + 2) >> 2`` of the specification's sum
``acc'`` is simply ``acc >> 2``.

The lane's operation per token follows the specification: in pass 0 the
element is ``H[t]`` of the window; in pass ``1 <= p < Nc``, ``y = x`` for
``j < p`` and ``sat16(x - mulK(c[p-1], K))`` for ``j >= p``, where the lane
keeps ``c[p-1]`` for both of its rows from the tokens of column ``p - 1``;
in pass ``Nc``, ``y = sat16(mulK(x, K))``. For ``p < Nc`` it accumulates
``E``, ``P[j]`` and ``L`` over its two rows as defined there, holding
``c[p]`` from the tokens of column ``p``.

Outputs: ``y_valid``, ``y[31:0]`` with the token's ``pass``, ``final``,
``col``, ``half`` and ``tone`` carried along, eight cycles after the token
enters the lane; and, fourteen cycles after a tone's last token, once a
tone of a pass ``p < Nc`` is complete, a one-cycle ``red_valid`` with
``red_pass``, ``red_tone``, ``red_e[32:0]`` (unsigned), ``red_p0..red_p2``
(each ``{im[33:0], re[33:0]}``, signed, for ``j = p+1 .. p+3``),
``red_l[31:0]`` and ``red_l_valid`` (this lane holds row ``n - 1``). The
reduction values are the accumulator flops themselves, so they hold only in
the ``red_valid`` cycle, which is when the scalar unit takes them. A token
sees every fill issued up to and including its own cycle at the lane's
input, and no later one, so the sequencer only has to keep a fill off the
slots of tokens already issued.

The lane's pipeline, counted in edges after the token is at its inputs:

=====  ==========================================================================
Edge   Registers loaded
=====  ==========================================================================
1      Token fields, and the multiplier operand (``x`` in pass ``Nc``, else ``c[p-1]``)
2      Pre-adds of the scale product
3      Booth rows of the three real products, reduced to three words per part, and the window read
4      Low 17 bits of re and im, and the two words of their high parts
5      Scale product ``m * K``
6      Rounding shift with the 19-bit clamp, and the interpolated element
7      ``x - mulK`` or ``mulK`` with saturation
8      ``y``, and the inner-product operand (``y`` for column ``p``, else ``c[p]``)
9      Pre-adds of the inner product
12     Inner product ``conj(a) * y``
13     Low 17 bits of the pair sum, and the halves of its high part
14     ``red_valid`` and the reduction values
=====  ==========================================================================

A fill updates the window on its second edge. A token's window read is
registered on its third edge from the window as it stands before that edge,
so the token sees a fill of its own cycle and none that comes later.

Scalar unit contract
~~~~~~~~~~~~~~~~~~~~

``smi_scalar_unit`` takes the four lanes' reduction outputs, registers them,
adds them, and performs the scalar step of the specification for pass ``p``.
It writes ``scale[p]`` to slot ``p`` and ``coef[p][j]`` to slot ``j`` for each
``j > p`` of the tone's entry. The table has 128 entries of 36 bits. A tone's
slot lives at entry ``{tone[5] | slot[1], tone[4:0], slot[0]}``, which is
unique because ``slot[1]`` is zero for ``Nc <= 2`` and ``tone[5]`` is zero for
``Nc > 2``. Every entry is loaded through its own clock gate, so the table
has no load multiplexers. The unit accepts one reduction every ``2*Nc``
cycles and pulses ``sc_done`` once for each, after the last table write for
that tone. The read port (``rd_sel`` in, ``rd_k`` out) has one cycle of
latency. ``rd_sel`` is one-hot over the 128 entries, and each entry's 36 bits
pass an AND gate on their select bit into an OR tree. ``sc_done`` comes ``22 + 2*(Nc - p - 1)`` cycles after the
``red_valid`` cycle, and the last table write lands on the edge that starts
it. ``sc_busy`` is high from the cycle after ``red_valid`` until that cycle.
The sequencer registers ``rd_sel`` with the token that it issues, from the
token's tone and column, so no address decode follows the flops. With a
binary address and a 128-to-1 multiplexer, the address flops drove about
2,300 select inputs each, and the routed read path missed the SS clock by
360 ps (run v3).

Every reduction follows the schedule below, in cycles after its ``red_valid``
cycle, with ``c = Nc - p - 1`` coefficients. A multiplier or root that serves
two steps of one reduction does so in adjacent cycles, which a reduction two
or more cycles later never meets. The shared multiplier is busy for ``2 + 2c``
cycles, which is at most ``2*Nc``.

================  =================================================================
Cycles            Step
================  =================================================================
0                 Lane values into the entry registers (projections through a
                  clock gate on ``red_valid``)
1 to 2            Energy sum, carry-save then add
1 to 3            Last row chosen and normalized to ``q``
3                 Energy below 2^32 kept whole, else shifted right by 4
4 to 7            ``q.re^2`` and ``q.im^2`` in one multiplier, then their sum
4 + 2m to 8 + 2m  ``P[m]`` chosen, summed and normalized, then held to 19 + 2m
7 to 13           Reciprocal roots of the energy (in at 7) and of ``|q|^2`` (8)
14 to 17          ``q.re * RL`` and ``q.im * -RL``, rounded to ``u``
16                Root, exponent, tone and pass into the issue registers
17 to 18          Shared multiplier: ``u * R``, real then imaginary part
19 + 2m, 20 + 2m  Shared multiplier: ``Q[m] * R2``
19 to 21 + 2c     ``K(m', e)`` of each part, entry written after its imaginary part
22 + 2c           ``sc_done``
================  =================================================================

Output stage
~~~~~~~~~~~~

``smi_output_stage`` takes a word from the sequencer on every edge where
``push`` is high; the sequencer raises ``push`` only with ``~stall``. It has
two entries, whose valid and last flops are reset. ``tone_data``,
``tone_last`` and ``tone_valid`` come straight from the head entry's flops.
The head moves on every edge where ``tone_valid`` and ``tone_ready`` are
high. Raw ``tone_ready`` feeds only the head's load enable and the ready
flop.
