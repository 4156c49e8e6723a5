Integration notes
=================

These notes are for the chip team that places Alassio-SMI in the baseband.
The tri-band chip carries three instances, one per radio, and each is the
same hard block with its own clocks and resets. Every layout figure below
comes from run ``v5e2`` (``runs/eco_v5e2.rst``): run ``v5`` after two ECO
rounds, whose final database the views of release 1.0 are written from
(``make views`` and ``make view-timing`` at commit a8be27c on that
database). Sign-off's timing of that layout meets setup and hold at every
corner in both modes (the full ``signoff`` run of ``runs/eco_v5e2.rst``).

The instance
------------

The block is the LEF macro ``alassio_smi`` (``CLASS BLOCK``), 249.75 um by
248.4 um, with its origin at the lower left corner. Every signal pin is a
small rectangle on the die edge: 0.084 um by 0.024 um on M4 on the west and
east edges, 0.024 um by 0.084 um on M5 on the south edge, and
0.024 um by 0.192 um on M5 for ``clk``. The north edge has no pin. The
positions are pin centres along the edge, measured from the origin (y on
the west and east edges, x on the south edge):

=================  =====  =====  ====  ==================
Port               Edge   Layer  Pins  Position (um)
=================  =====  =====  ====  ==================
``grp_data``       west   M4     128   99.420 to 148.956
``grp_valid``      west   M4     1     133.980
``grp_ready``      west   M4     1     137.052
``tone_data``      east   M4     128   99.420 to 149.340
``tone_last``      east   M4     1     114.012
``tone_ready``     east   M4     1     136.668
``tone_valid``     east   M4     1     148.188
``scan_in``        south  M5     16    10.332 to 16.092
``scan_en``        south  M5     1     88.668
``scan_out``       south  M5     16    89.052 to 94.812
``reg_clk``        south  M5     1     124.380
``rst_n``          south  M5     1     124.764
``clk``            south  M5     1     124.860
``reg_rst_n``      south  M5     1     125.148
``reg_wdata``      south  M5     32    137.052 to 165.468
``reg_rdata``      south  M5     32    137.436 to 157.404
``reg_addr``       south  M5     8     138.204 to 156.636
``reg_req``        south  M5     1     144.732
``reg_write``      south  M5     1     147.420
``reg_ack``        south  M5     1     158.172
=================  =====  =====  ====  ==================

The buses interleave on the south edge, so the register port takes
137.0 um to 165.5 um as a whole. The abstract obstructs M1 to M9 over the
block from y = 0 to 247.531 um, pins included, as the kit's own macros do, so
the parent routes nothing across it.

Clocks
------

``clk`` is the core clock at 1.0625 GHz (941 ps). ``reg_clk`` runs the
register port at 100 MHz and is asynchronous to ``clk``. Both enter on the
south edge, ``clk`` at its centre. In scan shift both run at 100 MHz. The
block's clock tree is built inside it, so the parent sees one clock pin
each, and its latency is part of the block's timing.

The latency from the clock pin to the register clock pins of run ``v5e2``,
rising edges, in ps. Earliest and latest carry the SDC's OCV derates (0.95
and 1.05), and the mean is the average of the registers' midpoints, which
the port budgets count from. The Liberty views give the same earliest and
latest without derates (``min_clock_tree_path`` and
``max_clock_tree_path``):

===========  ======  ========  ======  =====  ===========  ===========
Clock        Corner  Earliest  Latest  Mean   Liberty min  Liberty max
===========  ======  ========  ======  =====  ===========  ===========
``clk``      SS      444.5     640.6   536.3  467.9        610.1
``clk``      FF      265.3     408.2   326.4  279.2        388.8
``reg_clk``  SS      45.5      55.6    50.4   47.9         52.9
``reg_clk``  FF      27.9      34.3    31.0   29.4         32.7
===========  ======  ========  ======  =====  ===========  ===========

The latest ``clk`` register is the core reset's first synchronizer stage
(``u_core_reset/meta_n``) at SS and ``u_aligner/reference[18]`` at FF.
Falling edges arrive later through the tree (``clk`` up to 732.9 ps at SS),
and the Liberty views carry them too. The macros' clock
pins load the tree with the capacitance of their typical-only model, so
these figures are estimates where they depend on it.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and may change at any time. Inside
the block each goes through a two-stage synchronizer on its own clock, for
its fall as well as its rise, so ``clk`` must run during a core reset and
``reg_clk`` during a register reset. ``reg_clk`` must also run while
``rst_n`` is low, so that the register side sees the core reset. ``clk``
need not run during a register reset. ``rst_n`` must be held low for at
least 42 ns and ``reg_rst_n`` for at least 60 ns. They may be asserted
alone or together, with the outcomes given in ``doc/interface.rst``.

Port timing
-----------

The block's budgets assume the neighbour's flops launch and capture the
remainder of each cycle. The budgets count from the mean clock arrival at
the block's registers, not from the clock pin:

==========  ==================================  ==========================
Interface   Inside the block                    Left for the neighbour
==========  ==================================  ==========================
``grp_``    488 ps, after 28 ps uncertainty     425 ps, in and out
``tone_``   301 ps, after 28 ps uncertainty     612 ps, and ready on input
``reg_``    6 ns of the 10 ns period            4 ns
``scan_``   60% of the shift period             40%
==========  ==================================  ==========================

Every output comes from a flop through at most one gate, and every input
goes to a flop at the edge of the block, so these figures hold for any
neighbour that meets its own share. ``scan_en`` is the exception. It has
the ``scan_`` budget counted from both clocks, so in shift the test
program must change it no earlier than a rising edge of ``clk`` and
``reg_clk`` and no later than 4 ns after it. Inside the block it drives a
buffer tree to 29,239 loads rather than one flop, and the tree's figures
are in ``runs/scan_en.rst``. In the functional mode it is held at 0.

The Liberty views state the same boundary as arcs at the block's pins,
relative to the clock edge at the clock pin. The worst arc of each
interface, in ps, without OCV:

================================  ======  ======  ========
Arc                               SS      FF      OCV, SS
================================  ======  ======  ========
``grp_`` inputs, setup            -174.5  -130.3  46.0
``grp_`` inputs, hold             406.6   267.1   41.6
``grp_ready``, clock to output    877.7   502.7   43.9
``tone_ready``, setup             -324.7  -214.8  34.8
``tone_ready``, hold              435.5   270.1   34.1
``tone_`` outputs, clock to out   729.7   427.2   36.5
``reg_`` inputs, setup            313.7   160.9   19.2
``reg_`` inputs, hold             10.5    11.8    10.0
``reg_`` outputs, clock to out    301.0   160.2   15.1
================================  ======  ======  ========

The last column is the most by which the SDC's derates move an arc of that
interface in flat timing at SS (about 60% of that at FF). A negative setup
means the data may arrive after the clock edge at the pin, because the
clock reaches the port flops over 400 ps later. For example, at SS
``tone_ready`` must reach the pin by 941 - 28 + 324.7 = 1237.7 ps after the
launching edge at the pin. The budget places it at the mean latency plus
612 ps, 1148.3 ps, 89.4 ps earlier before OCV. The hold arcs are large
for the same reason. At SS an input must stay stable until 406.6 ps
(``grp_``) to 435.5 ps (``tone_ready``) after the edge at the pin, which
the neighbour's 0 ps minimum delay from the mean arrival (536.3 ps) covers
before OCV. Sign-off's flat timing of run ``v5e2``, with OCV, leaves
7.1 ps of hold at FF on ``tone_ready`` into the output stage's head
register, the least of any path in the block.

The writer rule
---------------

The steering-memory writer must never make ``tone_ready`` wait for
``tone_valid``. The block samples ``tone_ready`` into a flop and stalls in
the following cycle, so a writer that waits for valid before raising ready
deadlocks an idle block. Ready may be withdrawn at any time and for any
length. No output beat moves while it is low. While ``tone_ready`` is low,
the grouped port accepts at most two beats after the first rising edge of
``clk`` that samples it low.

Power and the grid
------------------

The block's supply pins are the M8 and M9 straps of its grid, ``VDD`` and
``VSS``. Each net has 12 straps on each layer, 1.6 um wide at a pitch of
21.6 um. The M9 straps run north to south from y = 2.151 um to 246.249 um,
the M8 straps east to west from x = 2.16 um to 247.59 um. ``VSS`` straps
start at 5.36 um and ``VDD`` straps at 7.36 um (left or lower edge of the
first strap), on both layers. The parent connects to the M9 straps from
above, or lays its own M8 and M9 straps on the same tracks. Signals use M1
to M7 only.

The static IR drop is held within 3% of 0.63 V (18.9 mV) at the slow
corner, counting 3 mW for each of the six macros. The ``ir`` check of the
full sign-off run on run ``v5e2`` fed the block at its twelve ``VDD``
straps on M9 and read a worst drop of 7.10 mV (1.13%) and an average of
3.16 mV at 0.118 W (its ``ir/VDD.log``). The block therefore uses about
1.1 of the 3%, and the chip grid's drop to the block's M9 straps has the
rest, about 11.8 mV. The macros' share of the power rests on the 3 mW
figure, not on a model, so this is an estimate.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/flow/views/``, and ``make view-timing`` holds each Liberty view to
flat timing of the routed block at its corner (``scripts/check_views.tcl``,
part of ``make signoff``).

==============================  ==========================================  ==========================================
File                            Written from                                Known limits
==============================  ==========================================  ==========================================
``alassio_smi.gds``             The final DEF, streamed by KLayout with     The six macro cells are empty, because the
                                the cells' layouts merged in                kit has no layout of the macro
``alassio_smi.lef``             ``write_abstract_lef`` with every used      Obstructs M1 to M9 and the implant layers
                                layer obstructed                            over the whole row area
``alassio_smi.v``               ``write_verilog`` without filler and tap    No supply connections
                                cells
``alassio_smi_pg.v``            ``write_verilog`` with supplies             Holds the 770,567 filler and 6,847 tap
                                                                            cells, for LVS
``alassio_smi_ss.lib``,         ``write_timing_model``, one corner a        No OCV, one clock-to-output delay, the
``alassio_smi_ff.lib``          session, from the functional SDC without    functional mode only, and the macros'
                                driving cells and loads, clocks propagated  typical model at both corners
``alassio_smi.spef``            OpenRCX with the kit's extraction rules     One RC corner for both SS and FF
``alassio_smi_func.sdc``,       ``constraints/`` with the mean-arrival      The reference registers are the ones
``alassio_smi_scan_shift.sdc``  helper replaced by fixed reference pins     nearest the mean at SS
==============================  ==========================================  ==========================================

The Liberty views are written without driving cells and output loads,
because a timing model counts both into its arcs and the chip then counts
its own again. Each corner is written in a session of its own, since with
both loaded every view takes the slow clock-to-output. The comparison
finds the setup and hold arcs of every input and both clock-tree paths
equal to flat timing within 0.01 ps, and every clock-to-output within
1.06 ps at SS and 0.70 ps at FF, at the SDC's 5 fF load, over 1,010 arcs
at each corner (run ``v5e2``, ``make view-timing``; ``runs/views_v4.rst``
for the method).

Three limits of the views matter to the chip:

* ``write_timing_model`` times the block without the SDC's derates, so
  every arc is nominal at its corner. The chip must apply OCV to the
  block's arcs itself. The table above gives how much the block's own
  derates would add.
* A view has one clock-to-output delay per edge, the latest, which the
  chip's hold analysis also takes as the earliest. On run ``v4`` the
  earliest flat arrival was up to 165.0 ps sooner at SS and 111.9 ps
  sooner at FF (``tone_valid`` rising, whose latest path then started at
  the core reset flop). That spread has not been measured on run
  ``v5e2``, where ``tone_valid`` comes straight from a flop. Hold at the
  writer and the decoder must therefore be timed on the flat netlist with
  the SPEF, or with that margin.
* Paths through the macros rest on their typical-only model, so any figure
  that depends on it is an estimate. No port arc of the views runs
  through a macro, and the comparison marks any that would.

The SPEF rests on the kit's single set of extraction rules
(``rcx_patterns.rules``, one process corner), so the SS and FF views and
the flat timing read the same parasitics, and there is no maximum or
minimum RC. The hand-off SDC needs no file outside itself, but its driving cell
(``BUFx4_ASAP7_75t_R``) is in the kit's RVT INVBUF library, which must be
loaded with it. The port
delays of ``constraints/`` count from the register nearest the mean clock
arrival, which a helper of the sign-off tool finds in each session. In
the views that register is named (``u_tone_engine/lane[2].unit/``
``high_im_s13[27]`` for ``clk`` and ``u_regs/cfg_groups[8]`` for
``reg_clk``), as chosen at SS, and the clocks are propagated. At FF the
sign-off run picks its own register, so timing from the view SDC can differ
from it there by that register's distance from the FF mean.
