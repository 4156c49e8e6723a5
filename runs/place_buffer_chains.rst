Placement: ABC's buffer chains on the aligner's selects
=======================================================

After placement the aligner missed by 1.1 ns (run ``v2``, and again on the
outline of commit bc00291). Every failing path ran from a select register
through a ladder of BUFx2 that ABC had built, each buffer driving nine
multiplexer inputs and the next buffer::

    u_aligner/reference_pick[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   161.23   161.23
    u_aligner/_21928_/Y (BUFx2_ASAP7_75t_L)       fanout 10      152.58   313.81
    u_aligner/_22035_/Y (BUFx2_ASAP7_75t_L)       fanout 10      149.99   463.80
    ... ten more BUFx2 of 99 to 138 ps each ...
    u_aligner/_22045_/Y (BUFx2_ASAP7_75t_L)       fanout 10      132.08  1615.66
    u_aligner/operand_a_diff[33]$_DFF_P_/D                               1994.49
    -1110.77   slack (VIOLATED)

Without wires the ladder is cheap, so ABC keeps it, and ``repair_design``
keeps it too, because every stage meets its slew. The synthesized netlist
holds 111 such ladders three or more buffers deep. The first 30 that we
listed are all in the aligner (select registers, ``q_re``, ``q_im``, the
root unit). The flow had
no setup repair after placement.

We tried three fixes on the netlist of the current RTL:

========================================  ================================  ==========
Fix                                       Outcome                           Time
========================================  ================================  ==========
every synthesis buffer removed at the     ``repair_design`` still in its    stopped at
floorplan (10,616 buffers)                first pass, in the parasitics of  32 min
                                          the largest nets
the 111 ladders removed at the            the same, on the reset and        stopped at
floorplan (1,319 buffers)                 select nets                       17 min
setup repair after ``repair_design``      -1,124.5 ps to -6.97 ps, TNS      27 min
                                          -180.8 ns to -68 ps, 61
                                          endpoints left
========================================  ================================  ==========

The last is in ``flow/place.tcl``. Its log of run ``v3``::

       0* |  0 |    0 |   0 | 0 |   0 | +0.0% | -1124.548 | -121788.4 | -180800.0 | 1289 | u_aligner/operand_a_diff\[33\]$_DFF_P_/D
    final |  4 | 6502 | 149 | 1 | 114 | +0.1% |    -6.972 |  -76070.0 |     -68.1 |   61 | u_aligner/multiplier\[1\].cmul/k1_low\[24\]
    worst slack max -6.97
    tns max -68.14
    Design area 34952 um^2 58% utilization.

Repair resized 6,502 gates, most of them the ladders' BUFx2 and some swapped
to SLVT, and added 149 buffers. Area rose by 0.1%.
