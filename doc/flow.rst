Alassio-SMI implementation flow
===============================

The block is synthesized by OpenROAD-flow-scripts and then taken to GDS by
our own OpenROAD scripts in ``flow/``, one session per stage. Every stage
reads the previous stage's database and writes its own under
``build/flow/``, and ``make`` reruns a stage when the content of its scripts,
constraints or inputs changes. One ``make`` therefore rebuilds the layout and
the hand-off views from a clean checkout.

=============  =========================  ======================================================
Target         Script                     Database
=============  =========================  ======================================================
``synth``      ``flow/synth.tcl`` (ORFS)  ``synth.v``
``floorplan``  ``flow/floorplan.tcl``     ``2_floorplan.odb``
``ci-place``   ``flow/place_global.tcl``  ``3_1_place_global.odb``
``place``      ``flow/place.tcl``         ``3_place.odb``
``cts``        ``flow/cts.tcl``           ``4_cts.odb``
``route``      ``flow/route.tcl``         ``5_route.odb``
``eco``        ``flow/eco.tcl``           ``5_eco.odb``
``final``      ``flow/final.tcl``         ``6_final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``
``views``      ``flow/views.tcl``         ``views/``
=============  =========================  ======================================================

``flow/setup.tcl`` loads the libraries for two corners, SS for setup and FF
for hold, and ``flow/linked.tcl`` sets the cells that repair may use and the
wire models. The flow runs on 8 threads (``NUM_CORES``).

Synthesis
---------

ORFS runs our own Yosys script (``flow/synth.tcl``) at the SS corner with
LVT cells only. It builds Booth multipliers with Kogge-Stone carry trees and
maps with ABC's default script, which gives about 60% of the cells of the
stock ORFS scripts (``runs/synth_first.rst``, ``runs/synth_recipe.rst``).
SLVT cells are added later by timing repair, so that their share can be
kept under 32%. ``DFFHQx4`` is kept out, so every flop maps to
``DFFHQNx*``, which has a scan twin. Every module is kept, which keeps the
RTL's register names under their instance path and gives the cell count by
unit. OpenSTA cannot read ``signed`` on module ports, so the Makefile drops
the word from the netlist. ABC maps for 800 ps rather than the 941 ps
period, because it sees only the logic between flops, and the rest of the
cycle goes to clock-to-output, setup, uncertainty and the derate.

ABC's buffering strings a wide select into a chain of a dozen BUFx2, each
driving ten loads, which is harmless without wires. After placement one such
chain in the aligner cost 1.1 ns, and ``repair_design`` keeps it, because
every stage meets its slew. Setup repair resizes the chains, but once
routed, eight rungs of one still took 360 ps of the aligner's worst path
(run v4). The placement stage therefore feeds every rung of a ladder three
or more deep from the ladder's root net (205 ladders, 470 rungs), which
leaves one level of buffers for repair to size. Taking the buffers out
instead left ``repair_design`` on the unbuffered selects for over 40
minutes. ``repair_design`` runs with 20% margins on slew and capacitance,
which the routed wires then use up.

Sign-off counts the synthesized cells with buffers and ties aside.

Floorplan
---------

The outline follows the synthesized area, 31,748 um2 of cells including
the six macros (8,427 um2), from the RTL of commit 732516f. At 53% that asks
for a core of 59,901 um2, and we use 245.43 um (4,545 sites) by 244.08 um,
which gives 53.0%. The die adds 2.16 um on every side, so it is 249.75 um
by 248.4 um (aspect 1.005). The outline is derived again from the synthesis
at RTL freeze and then stays.

The macros stand along the north edge of the core. Their M4 pins sit at
0.060 + 0.288k um from the macro's bottom, and the M4 tracks at
0.012 + 0.048n um from the die's origin, so a macro must stand on a
multiple of 0.048 um. The rows (0.27 um) start at 2.16 um. The only
heights that satisfy both and also put the macro's top on a row boundary
are y = 0.24 + 2.16k, and we take k = 75 (y = 162.24 um, top 246.24 um).
The core ends at the macros' top.

=====================  ===========  ============  ===========================
Macro                  Orientation  x (um)        Pins face
=====================  ===========  ============  ===========================
``gs_ram0``            MY           2.160         east, into channel A
``gs_ram1``            R0           37.456        west, into channel A
``gs_ram2``            MY           54.216        east, into channel B
``gs_ram3``            R0           89.512        west, into channel B
``xs_ram0``            MY           195.574       east, into channel C
``xs_ram1``            R0           230.870       west, into channel C
=====================  ===========  ============  ===========================

Each pair faces its pins across a channel of 18.576 um. Rows keep
2.16 um from every macro, so the channel holds rows 14.256 um wide, enough
for the hold buffers that the macro inputs need and above the 14 um below
which we do not want rows. The two grouped-store pairs stand back to back.
The aligner is placed by the tools under the grouped store, the lanes and
scalar unit across the middle, and the sequencer and output stage under the
expanded store. The 89.3 um between the two stores (106.232 um to
195.574 um) hold ordinary rows.

A soft placement blockage covers each channel mouth, from 6 um below the
macros to 12 um into the channel, so global placement leaves room for the
wires that leave the macro pins while legalization may still put buffers
there.

==========================================  ========  ===============================
Pins                                        Edge      Span
==========================================  ========  ===============================
``grp_valid``, ``grp_ready``, ``grp_data``    west    y = 10 um up to 8 um under the
                                                      grouped store
``tone_valid``, ``tone_ready``,             east      the same span under the
``tone_last``, ``tone_data``                          expanded store
``scan_en``, ``scan_in``, ``scan_out``      south     x = 10 um to 30 um short of
                                                      the centre
``clk``                                     south     centre (124.875 um), pin on
                                                      the M5 track at 124.860 um
``rst_n``, ``reg_clk``, ``reg_rst_n``       south     within 8 um of the centre
``reg_*``                                   south     12 um east of the centre to
                                                      10 um short of the corner
==========================================  ========  ===============================

Pins move within their spans once after a quick initial placement, so
that their order follows the logic. Global placement is routability-driven
only, because its timing-driven mode spent over 25 minutes in one round of
net reweighting at 330,000 cells (``runs/place_global_first.rst``).

The scalar table's 4,608 registers, on 128 gated clocks of 36 registers
each, land in one patch of about 55 by 50 um at the bottom of the die.
The clock tree builder adds a root and four ``BUFx12`` leaves for each of
the 128 gated clocks among them and moves the 128 clock gates into their
middle, so the patch went from 0.61-0.68 of its area after global
placement to 0.71-0.90 after the clock tree (run ``c10``, 10 um bins,
``scripts/density_map.tcl``), and run ``c9``'s detailed route spent its
passes 5 to 13 there. During global placement a partial blockage over
x = 55 to 130 um and y = 2.16 to 65 um caps the patch at 79% of the
placer's density, and it is removed before the database is written: left
in, the legalizer had not ended after 15 minutes, where it takes seconds
without it (``runs/place_c11.rst``).

Power grid
----------

===========  ========  =========  ======================================
Layer        Width um  Pitch um   Role
===========  ========  =========  ======================================
M1, M2       0.018     0.54       rails on the rows
M5           0.12      5.4        straps, also over the macros
M6           0.288     5.4        straps
M7           0.544     21.6       straps, kept sparse for signal routing
M8           1.6       21.6       straps, block supply pins
M9           1.6       21.6       straps, block supply pins
===========  ========  =========  ======================================

The macros' M4 supply rails are joined by the M5 straps that run over them.
The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias
0.114 um, because the default via arrays break the kit's via spacing
rules. The static drop must stay within 3% of 0.63 V (18.9 mV) on each rail
at SS, with each macro counted at 3 mW.

Scan
----

After the floorplan, every ``DFFHQNx*`` flop is rebuilt as the
``SDFHx*_ASAP7_75t_L`` of the same size, under its own name, with ``SE`` on
``scan_en`` (``flow/scan_replace.tcl``). The flops of ``sync_2ff`` and
``reset_sync`` instances are left alone.

After global placement, ``flow/scan_stitch.tcl`` traces each flop's clock
to its port. The ``reg_clk`` flops form chain 15. The ``clk`` flops are cut
into 15 columns of equal count from west to east, and each column's chain
runs north along its west half and back south along its east half, so both
ends lie near the south edge. Along each half the flops behind one clock
gate follow each other, the gates' groups in the order of their mean
height. Stitched by height alone, most shift paths crossed between gated
branches, whose clock paths share little, and after the tree 8,035 of run
v5's 9,291 hold buffers sat on scan-in pins, 4,004 of them in the scalar
table. Stitched by gate, run v6b needed 1,673 there
(``runs/place_v6.rst``). Each ``scan_out`` port, tied low in the RTL,
is driven by a buffer from its chain's last flop, and the tie and buffer
that synthesis put on the port are removed with their net. SDFH has only QN, so a
chain of odd length returns the shifted data inverted.
``build/flow/scan_chains.txt`` lists the chain lengths.

Clock tree and timing repair
----------------------------

The macros' clock pins are taken off before the tree is built. Each macro
then gets a BUFx8 of its own beside its clock pin, fed from the tree net two
levels above the leaf buffer of the nearest flop that shared its clock, so
that the macro is clocked with the registers around it. Its 25 fF pin on
that flop's leaf net came 100 to 190 ps late at SS, and a buffer fed one
level above was still 40 to 60 ps late (``runs/clock_tree.rst``). The tree uses
BUFx12 and BUFx8 (LVT), with clock wires modelled on M5. After the tree
the SDC is read again with ``clock_tree_built`` set, so that the port
budgets count from the mean clock arrival, and setup and hold are repaired
at both corners with a hold margin of 10 ps. Hold repair may use the LVT
delay cells (HB1xp67 to HB4xp67). The tree builder delays the ungated
registers by a chain of sixteen BUFx12 to meet the gated trees at SS, and
at FF that chain runs up to 130 ps later than a gated tree, so scan paths
from a gated unit into an ungated one need about that much delay. With
BUFx2 alone, hold repair stopped at -80 ps.

Port budgets count from the mean clock arrival of every ``clk`` register,
and sign-off holds the registers on port paths within 5% of the period
(47.05 ps) of it. The ungated port registers, the input writer's above all,
hang below the chain of delay buffers and came 61 to 68 ps after the mean
at SS (run v4). After the tree, the leaf buffers of port registers more
than 15 ps late are grouped by the buffer that feeds them, and each group
gets a copy of that buffer, fed from the net up its branch whose arrival is
earlier by the group's mean offset. The nets above take one load more and
no other register moves. Two rounds took run v5's port registers from
-31.4..+56.2 ps to -16.3..+19.0 ps of the mean, with placement parasitics.

The tree builder can also leave a lone register on a branch net, far from
that net's driver. On run v5 two such clock pins read 103.5 and 63.7 ps of
slew at TT. ``flow/stray_sinks.tcl`` moves every register more than 30 um
from its net's driver to the nearest leaf net under the same root, when
that leaf buffer is less than half as far away.

The flow reads ``constraints/flow.sdc``, which is the functional SDC with
``scan_en`` released, so the scan path between neighbouring flops gets hold
repair. The ``scan_en`` tree itself is held to the shift mode's budget, a
4,000 ps input delay and a 10 ns bound. At the core period it would have
about 510 ps to reach some 29,000 loads, which no data tree does: repair
after placement saw -1,732.5 ps at 26,163 SE pins when the port had only
its functional input delay. The shift mode then times the same paths
without an exception (``make scan-en``, ``doc/verification.rst``).

Routing, ECO and final
----------------------

Signals route on M2 to M7 and clocks on M4 to M7, with pins on M1. M8 and
M9 carry only power. The global router keeps back 65% of M2 and 50% of M3
for pin access, and 20% of M4 to M7. Setup and hold are then repaired on
global-route parasitics, which came closer to the extracted wires than the
placement estimate (run v4: -17.4 ps after the tree, -52.0 at global
route, -72.7 extracted). This repair times TT as well as SS and FF, with
margins of 10 ps for setup and 8 ps for hold. Margins of 30 and 20 ps
(the gaps that run v5 showed between this stage and sign-off) kept the
repair busy for hours on run v6b's tree (run v6g, ``runs/eco_v5e2.rst``):
the setup margin cannot be met on the aligner, and 19,178 endpoints lay
under the hold margin. Run v5's hold gap was on input-port paths and came
from the reference register's choice, which is fixed. The endpoints that
the hold repair leaves with RSZ-0064 (``tone_ready`` into the output
stage's head register on run v6h, -15.3 ps) are left to the ECO round:
delay cells of their own there (run v6i) met hold but left setup at
-14.7 ps on the same endpoints, whose window is too narrow at global route
for both. The repair runs outside the router's incremental
mode, and only the nets that it and the legalization touched are routed
again. ASAP7's LEF has no antenna rules, so antenna repair finds nothing to
do.

The port budgets count from a reference register that the SDC picks from
the clock arrivals it finds when it is read (the sign-off helper's
``at_mean_arrival``). A session that reads the SDC before any parasitics
picks it on unannotated clock wires. The ECO round of run v5e did so, and
saw +5.02 ps of hold on the input ports where the right reference gives
-9.5 ps at FF, which sign-off then found (-9.75). The global-route stage
therefore reads the SDC again once its parasitics are estimated, and the
ECO stage reads the SPEF, then the SDC, then the SPEF again (a load set
after a SPEF is timed wrongly until it is read again).

The ECO stage reads the routed database with parasitics extracted by
OpenRCX, at SS, FF and TT. It moves stray tree sinks as above. A register
on a port path that lies less than 5 ps inside the 47.05 ps window of the
mean arrival (or outside it) at some corner then moves to the nearest leaf
net, within 40 um, whose registers lie at least 15 ps inside the window at
every corner. With no such leaf it gets a copy of its leaf buffer beside
it, fed from the net up its branch whose arrival, with the new wire's delay
estimated from the wire that feeds the present leaf buffer, brings it
nearest the mean. The resets carry no port budget (they are asynchronous,
bounded by a maximum delay that ignores clock latency, with no hold
check), so their synchronizers' first stages are no port registers, here,
in the tree stage, in ``scripts/clock_report.tcl`` and in sign-off's clocks
check. No register met this rule in run v5e2, so this move has not yet
been exercised on a routed layout. The stage then repairs
slew and capacitance with 10% margins, then setup by resizing alone
with a 5 ps margin,
which tries a cell's other Vt first and so keeps its wires, then hold with
delay cells and an 8 ps margin. The hold repair stops with RSZ-0064 on the
input ports' paths, and ``flow/hold_cells.tcl`` then gives each endpoint
still under the margin a delay cell of its own at its D pin, sized by the
shortfall and made smaller while the endpoint's setup slack would fall
under 5 ps. Where even the smallest delay cell leaves setup under 5 ps
(the window between the two checks narrower than both margins, as on
run ``c11``'s ``tone_ready`` paths into the head register), the endpoint
keeps whichever of that cell, a plain LVT or SLVT buffer or no cell leaves
the larger of its two slacks above their margins, so that the shortfall
falls on both checks. Only added, resized and moved cells may move, and only the
nets whose pins or cells changed lose their wires and are routed again. A
pin that the router finds no access to on an untouched net (DRT-1231)
makes that net lose its wires as well, with the nets of every other pin
that the stop names, and the route runs again from its first pass in a
new process, on the database that the stopped attempt wrote, at most
five attempts in all. Run ``c9``'s retries within one process stopped
four times and rose by 1,440 violations after the first pass from one
attempt to the next (``runs/runs.rst``).
``ECO_REROUTE`` names such pins ahead of a rerun. The router builds workers
over the whole die in its first two passes even for a few hundred nets, so
a routed ECO on this block takes an hour or more (``runs/eco_v5.rst``).
The flow gives the detailed route ``-droute_end_iter 4``
(``DRT_END_ITER=4``), and the ECO route clears the violations that it
leaves together with the nets that the repair changed. The router does
not stop at once after pass 4: on run ``c11`` it went on with two passes
over the tiles of its last markers and a pass over its stubborn tiles,
and ended with no marker (``runs/place_c11.rst``). Run ``c9``'s
passes 0 to 4 took 43,854 violations down to 53 in 2 h 30 min, and its
passes 5 to 13 spent 3 h 4 min on the scalar table's patch. On run
``c10``'s machine passes 0 and 1 took 2 h 3 min, so a route to the end
could outlast a working session there, and a stage cut short by the
session's end saves nothing. With the route run to
its end (``DRT_END_ITER=``) and nothing for the repair to do,
``flow/eco_route.tcl`` skips the router.

The final stage fills every row with filler cells (no decap, which can
break spacing to wires placed before it) and writes the database, DEF and
netlist. The GDS is streamed by KLayout from the DEF, with the cells'
layouts merged in. The macros have no layout in the kit and stay empty
cells.

Hand-off views
--------------

``make views`` writes, under ``build/flow/views/``, the abstract LEF, the
netlist with and without fill, taps and supplies, the SDC of each mode, the
GDS, the SPEF and one Liberty file for each of SS and FF. Each Liberty file
is written in a session with only that corner loaded, from the functional
SDC without its driving cells and output loads, because a timing model
counts the port driver and load into every arc. The same SS session writes
the hand-off SDC, in which the register nearest the mean clock arrival is
named instead of found by the sign-off tool's helper. ASAP7 has one set of
extraction rules, so the one SPEF serves both corners. The views and their
limits are described in ``doc/integration.rst``.

Checks
------

=======================  ================================================
Command                  Holds
=======================  ================================================
``make ci-place``        Every endpoint constrained, no constraint that
                         matches nothing, macros fixed inside the core
                         without overlap, every supply pin on a net, the
                         grid connected
``make check``           Aspect, 53% utilization (synthesized cell
                         area, taps aside), macro orientation and corner,
                         channel widths, row keep-outs, channel-mouth
                         blockages, pin sides, supply pins on M8 and M9,
                         16 chains from ``scan_in`` to ``scan_out`` each
                         in one clock domain, routing layers
``make scan-sim``        Shift through all 16 chains of the final
                         netlist in Verilator, with the inversion of
                         each chain accounted for
``make vt-share``        SLVT at most 32% of the logic cells
``make view-timing``     Each Liberty view's port arcs and clock-tree
                         paths within 2 ps of flat timing of the routed
                         block at its corner, without derates
``make signoff``         The sign-off command and, beside it, the
                         checks above
=======================  ================================================

``.ci/run`` runs the bench through ``signoff``, then ``make ci-place``,
``make check`` and ``signoff --early`` on the placed database.
