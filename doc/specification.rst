Alassio-SMI specification
=========================

Alassio-SMI is the steering-matrix smoother and tone interpolator of the
access-point baseband. It takes the grouped beamforming matrices of one
sounding report from the feedback decoder, aligns the phase of every group to
the group before it, optionally smooths the groups with a [1 2 1]/4 filter,
interpolates them to every tone, re-orthonormalizes each tone by Gram-Schmidt,
rotates each column so that its last row is real and nonnegative, and streams
the result to the steering-memory writer. The block is flat, runs at
1.0625 GHz (941 ps) on ``clk`` and holds six 256x128 single-port SRAMs.

The bit-exact behaviour is defined by the reference model
(``model/smi_model.py``). This document states the same arithmetic in words,
and the model wins where the two disagree. The ports and registers are
detailed in ``doc/interface.rst``; the internal pipeline is described in
``doc/microarchitecture.rst``.

Report flow
-----------

The host programs the configuration registers over the register port and then
writes START. The start request crosses to ``clk``, where the configuration is
copied into core registers and the core becomes busy. Only then does
``grp_ready`` rise. The feedback decoder sends ``Ng`` groups of ``Nc``
columns, two beats a column. The block writes them into the grouped store,
aligns them, interpolates and orthonormalizes the tones in batches, and sends
``T`` tones of ``2*Nc`` beats each on the output stream. The core stays busy
until the last output beat has been taken by the writer and every grouped
beat of the report has been written, after which ``grp_ready`` stays low
until the next start. A report whose tones need only the first groups
therefore still takes all ``Ng`` groups from the decoder.

Configuration
-------------

===========  =============  ==========================================
Field        Range          Meaning
===========  =============  ==========================================
``rows``     1 to 8         Rows per column, ``n``
``cols``     1 to 4         Columns per matrix, ``Nc``
``grp16``    0 or 1         Grouping: 0 is 4 tones a group, 1 is 16
``smooth``   0 or 1         [1 2 1]/4 smoothing across groups
``groups``   1 to 256       Group count ``Ng`` (1 to 128 when Nc > 2)
``tones``    1 to 4096      Tone count ``T``, at most ``Ng * Ngrp``
===========  =============  ==========================================

``Ngrp`` is 4 or 16. The core clamps the configuration into these ranges
when it takes a start, in the order given in ``doc/interface.rst``.

Data format
-----------

An element is a complex number in Q1.15: the real part in bits [15:0] and the
imaginary part in bits [31:16], both two's complement. A 128-bit beat holds
four consecutive rows of one column, row ``4h + k`` in bits
``[32k+31:32k]`` for half ``h`` (0 for rows 0 to 3, 1 for rows 4 to 7).

On both streams a matrix is sent column by column, each column as half 0 then
half 1, so a matrix of ``Nc`` columns is ``2*Nc`` beats. Rows from ``n`` to 7
are ignored on input (the input writer stores them as zero) and are sent as
zero on output.

Arithmetic
----------

All arithmetic is on integers. Unless stated otherwise:

* ``rnd(v, s)`` is ``(v + 2^(s-1)) >> s`` for ``s > 0`` and ``v`` for
  ``s = 0``, with an arithmetic (flooring) shift, so rounding is half-up.
* ``sat16(v)`` clamps ``v`` to [-32768, 32767].
* A complex product ``a * b`` is computed exactly, ``re = a.re*b.re -
  a.im*b.im`` and ``im = a.re*b.im + a.im*b.re``. ``conj(a) * b`` likewise.

Normalization
~~~~~~~~~~~~~

``norm(v)`` of a complex integer ``v`` returns a complex ``q`` with 16-bit
parts and a shift ``k`` such that ``v`` is about ``q * 2^k``. Let ``M =
max(|v.re|, |v.im|)``. If ``M`` is zero, ``v`` is zero and has no norm. Else
``k = bitlen(M) - 15`` and ``q = v >> k`` for ``k >= 0`` or ``q = v << -k``
for ``k < 0``. The larger part of ``q`` then has a magnitude from 2^14 to
2^15. It reaches 2^15 only as -32768, from a negative ``v`` with ``k > 0``
(for example ``v.re = -65535`` gives ``k = 1`` and ``q.re = -32768``), so
``-q.im`` in the unit phases below can be +32768.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

``rsqrt(X)`` takes an unsigned 32-bit ``X`` and returns a 16-bit mantissa
``R`` and an exponent ``h`` (0 to 15) such that ``1/sqrt(X)`` is about
``R * 2^(h-31)``. ``rsqrt(0)`` is ``(0, 0)``. Otherwise:

1. ``z`` is the count of leading zeros of ``X`` in 32 bits, ``s`` is ``z``
   rounded down to even, ``N = X << s`` (32 bits) and ``h = s / 2``.
2. ``i = N >> 25`` (32 to 127) indexes two tables:
   ``T0[i] = (isqrt(floor(2^40 / (2i + 1))) + 1) >> 1`` and
   ``T3[i] = (T0[i]^3 + 2^31) >> 32``.
3. ``P = (N >> 15) * T3[i]`` and
   ``R = clamp((3 * T0[i] * 2^15 - P + 2^15) >> 16, 0, 65535)``.

This is one Newton step, ``y1 = 1.5*y0 - 0.5*m*y0^3``, from a 96-entry
table. Both tables fit in 16 bits (``T0`` from 32832 to 65030, ``T3`` from
8240 to 64030). For every nonzero ``X``, ``R`` lies from 32768 to 65530, so
the clamp never acts, and ``R * 2^(h-31)`` is within a relative error of
9.8e-5 (just under 2^-13) of ``1/sqrt(X)``. Both figures come from a sweep
over every value of ``N >> 15``, on which ``R`` alone depends, and
``model/check_model.py`` repeats the error sweep. The tables are generated by
``model/gen_rsqrt_table.py`` into ``rtl/smi_rsqrt_table.v``.

Scaled multiply
~~~~~~~~~~~~~~~

A coefficient ``K`` is a complex mantissa ``K.m`` (two 16-bit parts) and a
4-bit exponent ``K.e``, worth ``K.m * 2^(K.e - 15)``. The scaled product is
``mulK(x, K) = rnd(x * K.m, 15 - K.e)`` on each part, kept at full width.

``K(m', e)`` makes a coefficient from a mantissa ``m'`` and a signed exponent
``e``: for ``e < 0`` the mantissa becomes ``rnd(m', -e)`` and ``e`` becomes 0;
for ``e > 15`` it becomes ``sat16(m' << (e - 15))`` on each part and ``e``
becomes 15; otherwise both are kept.

Phase alignment
~~~~~~~~~~~~~~~

Groups are aligned in order, column by column. The reference ``ref[c]`` is
the aligned column ``c`` of the previous group. Group 0 is stored as
received and becomes the reference. For a later group, column ``v``:

1. ``p = sum over rows r = 0..7 of conj(ref[c][r]) * v[r]``.
2. If ``p`` is zero the column is kept as it is. Else ``(q, k) = norm(p)``,
   ``(R, h) = rsqrt(q.re^2 + q.im^2)``, and the unit phase is
   ``u.re = sat16(rnd(q.re * R, 16 - h))`` and
   ``u.im = sat16(rnd(-q.im * R, 16 - h))``.
3. Each row becomes ``sat16(rnd(v[r] * u, 15))`` on each part.

The aligned column is written back to the grouped store and becomes
``ref[c]``. Its inner product with the reference is then real and positive
(``|p|``, within rounding).

Smoothing
~~~~~~~~~

With smoothing on, the smoothed group is
``s[g] = (G[g-1] + 2*G[g] + G[g+1] + 2) >> 2`` on each part, where ``G`` are
the aligned groups and ``G[-1] = G[0]``, ``G[Ng] = G[Ng-1]``. With smoothing
off, ``s[g] = G[g]``.

Interpolation
~~~~~~~~~~~~~

Tone ``t`` (0 to ``T - 1``) lies in group ``g = t div Ngrp`` at offset
``j = t mod Ngrp``. Its weight is ``w = j * 16 / Ngrp`` (0 to 15). With
``s[Ng] = s[Ng-1]``, each element is
``H[t] = sat16(s[g] + ((w * (s[g+1] - s[g]) + 8) >> 4))`` on each part.
Tones past the last group position therefore hold the last group.

Gram-Schmidt and final rotation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone of ``Nc`` columns makes ``Nc + 1`` passes, numbered 0 to ``Nc``.
Let ``c[0..Nc-1]`` be its columns; pass 0 sets them to ``H[t]``. In pass
``p`` from 1 to ``Nc - 1``, each column ``j >= p`` is updated:
``c[j][r] = sat16(c[j][r] - mulK(c[p-1][r], coef[p-1][j]))``. Columns below
``p`` pass unchanged.

In every pass ``p < Nc``, after column ``p`` has its final value, the pass
accumulates over the rows:

* ``E = sum of c[p][r].re^2 + c[p][r].im^2``,
* ``P[j] = sum of conj(c[p][r]) * c[j][r]`` for each ``j > p``, with
  ``c[j]`` after this pass's update,
* ``L = c[p][n-1]``, the last configured row.

The scalar step takes the root of ``E`` in 32 bits: ``(R, h') = rsqrt(E)``
and ``h = h' + 2`` when ``E < 2^32``, else ``(R, h) = rsqrt(E >> 4)``. It
then forms:

* ``R2 = (R*R + 2^15) >> 16``.
* For each ``j > p``: if ``P[j]`` or ``R`` is zero, ``coef[p][j]`` is zero;
  else ``(Q, k) = norm(P[j])``, ``m' = (Q * R2 + 2^15) >> 16`` on each part,
  and ``coef[p][j] = K(m', k + 2h - 19)``.
* ``scale[p]``: if ``R`` is zero, zero. Else ``u`` is the unit phase of
  ``conj(L)``: ``(1, 0)`` in Q1.15 as ``(32767, 0)`` when ``L`` is zero,
  otherwise with ``(q, k) = norm(L)`` and ``(RL, hL) = rsqrt(q.re^2 +
  q.im^2)``, ``u.re = sat16(rnd(q.re * RL, 16 - hL))`` and
  ``u.im = sat16(rnd(-q.im * RL, 16 - hL))``. Then
  ``m' = (u * R + 2^15) >> 16`` on each part and ``scale[p] = K(m', h - 2)``.

``coef[p][j]`` is about ``P[j] / E`` and ``scale[p]`` is about
``conj(L)/|L| / sqrt(E)``, in real units. Only a zero ``E`` gives ``R = 0``,
and such a column leaves as zero and projects nothing from the later
columns. In the last pass, ``Nc``, each
output element is ``sat16(mulK(c[j][r], scale[j]))``.

Rows from ``n`` to 7 are zero throughout, so they add nothing to the sums and
leave as zero.

Throughput
----------

The block is sized for four lanes (``LANES = 4``, read back from the
capability register). Each lane handles one element a cycle, so a pass over a
tone of ``Nc`` columns takes ``2*Nc`` cycles and a tone takes
``2*Nc*(Nc+1)`` lane cycles plus the drains between passes. For 8x2 tones
this is 12 cycles a tone plus about 0.75 for drains, against the required
``56 / LANES = 14`` cycles a tone. Tones move in batches of 64 (``Nc <= 2``)
or 32 (``Nc > 2``).

Output stall
------------

``tone_ready`` is registered at the port, and the registered value freezes
every pipeline register and all six SRAM enables in the following cycle. The
output stage holds two beats, the one refused and the one already on its way,
so no beat is lost or repeated. A beat moves on every rising edge of ``clk``
where ``tone_valid`` and ``tone_ready`` are both high. The writer must never
make ``tone_ready`` wait for ``tone_valid``, because with ready low the block
stops after filling its output stage. The grouped port stops too, and
``doc/interface.rst`` (Streams) gives how many beats it still accepts.

Floorplan and clocks
--------------------

The block is a rectangle of 249.75 um by 248.4 um (aspect 1.005), sized for
53% starting utilization from the synthesized 31,748 um2 of cells and
macros (``doc/flow.rst`` derives it). The grouped store stands in the
north-west corner as two facing pairs of macros, the expanded store in the
north-east corner as one facing pair with its R0 macro against the east
edge. The grouped port's pins are on the west edge below the grouped store,
the output stream's on the east edge below the expanded store, and the
register port, scan, clocks and resets on the south edge, with ``clk`` at
its centre. Signals use M1 to M7, and M8 and M9 carry the supply.

The RTL was frozen at commit 732516f. The
frozen RTL synthesizes to 31,752 um2 of cells and macros, for which 53%
starting utilization gives the outline above: a die of 249.75 um by
248.4 um (62,038 um2, aspect 1.005). A later change to the RTL needs a
reason from a report, a review finding or a failing test, and is listed
with that reason in the change's commit. The outline stays.

=======  ==========================================  ===========================
Commit   Change after freeze                         Reason
=======  ==========================================  ===========================
f85b24e  Scalar table read by a registered one-hot   Setup slack of the routed
         select                                      run v3 (-359.9 ps at SS)
ee35a14  Registers that copied another flop's value  The rtl check of the full
         are stored once                             run on run v3 (266
                                                     registers differ)
73a7511  ``grp_ready``, ``tone_valid`` and           Review finding S2, the
         ``reg_ack`` come straight from flops. Each  ``tone_valid`` setup miss
         reset is synchronized on both edges, and    of -33.9 ps at SS on the
         the ports close one edge before the logic   routed run v4
         behind them is reset
=======  ==========================================  ===========================

``clk`` feeds one tree. Every datapath unit sits behind its own clock gate
(``doc/microarchitecture.rst``), and the macros' clock pins are joined to
the register tree after it is built. ``reg_clk`` has a small tree at the
register block. Both are asynchronous to each other, and the start request,
the busy level and the core's reset level cross on two-stage
synchronizers. Each reset input is taken on its own clock by a two-stage
synchronizer on both edges (``doc/interface.rst``, Resets).

Budgets
-------

======================  ==============================================================
Budget                  Derivation
======================  ==============================================================
Output stream           941 - 612 - 28 = 301 ps for the port flops at the east edge
Grouped port            941 - 425 - 28 = 488 ps for the port flops at the west edge
Register port           10 - 4 = 6 ns of ``reg_clk``
Stall                   registered ``tone_ready`` to every gate enable and six
                        ``ce_in`` in one cycle, across about 280 um of macros
Throughput, 8x2         3 passes of 4 cycles and about 0.75 cycles of drains a tone,
                        against 56 / 4 = 14; the testbench measures 13.25
Alignment loop          22 cycles from a column's read to its reference, fixed by
                        the aligner's frame
Reset length            40 ns in reset (four ``reg_clk`` periods, so the register
                        side sees a core reset) plus two periods of the domain's
                        clock that the synchronizer can cut from the clocked reset,
                        since it sees the fall up to three periods late and the
                        rise at least one period late. 40 + 2 x 0.941 = 41.9, so
                        42 ns for ``rst_n``, and 40 + 2 x 10 = 60 ns for
                        ``reg_rst_n``
Static IR drop          3% of 0.63 V, 18.9 mV per rail at SS, with 3 mW a macro
Size                    171,428 cells at synthesis (commit 732516f) against the
                        estimate of 50,000: the lanes take 84,572, the aligner about
                        46,000 and the scalar unit 31,120, mostly in about 50 real
                        multipliers of 1,300 to 1,700 cells each. The planned size
                        is corrected to this count, rounded to 172,000 cells, and
                        sign-off allows 1.5 times that (258,000)
======================  ==============================================================
