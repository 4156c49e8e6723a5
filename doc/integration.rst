Integration notes
=================

These notes are for the chip team that places Alassio-SMI in the baseband.
The tri-band chip carries three instances, one per radio, and each is the
same hard block with its own clocks and resets.

Clocks
------

``clk`` is the core clock at 1.0625 GHz (941 ps). ``reg_clk`` runs the
register port at 100 MHz and is asynchronous to ``clk``. Both enter on the
south edge, ``clk`` at its centre. In scan shift both run at 100 MHz. The
block's clock tree is built inside it, so the parent sees one clock pin
each.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may change at any time. Inside
the block each goes through a two-stage synchronizer on its own clock, for
its fall as well as its rise, so ``clk`` must run during a core reset and
``reg_clk`` during a register reset. ``rst_n`` must be held low for at least
42 ns and ``reg_rst_n`` for at least 60 ns. They may be asserted alone or
together, with the outcomes given in ``doc/interface.rst``. Neither needs the
other's clock while it is asserted, but ``reg_clk`` must run during a core
reset for STATUS to show it.

Port timing
-----------

The block's budgets assume the neighbour's flops launch and capture the
remainder of each cycle:

==========  ==================================  ==========================
Interface   Inside the block                    Left for the neighbour
==========  ==================================  ==========================
``grp_``    488 ps, after 28 ps uncertainty  4  25 ps, in and out
``tone_``   301 ps, after 28 ps uncertainty  6  12 ps, and ready on input
``reg_``    6 ns of the 10 ns period            4 ns
``scan_``   60% of the shift period             40%
==========  ==================================  ==========================

Every output comes from a flop through at most one gate, and every input
goes to a flop at the edge of the block, so these figures hold for any
neighbour that meets its own share.

The writer rule
---------------

The steering-memory writer must never make ``tone_ready`` wait for
``tone_valid``. The block samples ``tone_ready`` into a flop and stalls in
the following cycle, so a writer that waits for valid before raising ready
deadlocks an idle block. Ready may be withdrawn at any time and for any
length. While it is low, the output stops after at most two beats and the
grouped stream after two further beats.

Power and the grid
------------------

The block's supply pins are the M8 and M9 straps of its grid (``VDD`` and
``VSS``). The parent connects to them from above. Signals use M1 to M7 only.
The static IR drop is held within 3% of 0.63 V (18.9 mV) at the slow corner,
counting 3 mW for each of the six macros.

Views
-----

``make views`` writes the hand-off views into ``build/views/``: the GDS, the
LEF abstract, the gate-level netlist, Liberty for the SS and FF corners
(each written in its own session from an SDC without driving cells), SPEF
for each corner and the SDC of each mode.
