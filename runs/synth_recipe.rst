Synthesis recipe
================

The first synthesis (``runs/synth_first.rst``) used the stock ORFS script
with ``SYNTH_ARGS = -noabc`` and ``ABC_AREA = 1``. It timed well at
synthesis (-28 ps at SS, no wires) but gave 332,144 cells, so global
placement of that netlist took 9 minutes and a routed run would have taken
most of a day. We compared the mappings on one ``smi_cmul`` first (Yosys
alone, LVT SS libraries, ideal wires, inputs at the clock edge), then on the
whole design.

=========================================  ======  ==========  ==================================
Mapping of one ``smi_cmul``                Cells   Worst (ps)  Note
=========================================  ======  ==========  ==================================
``synth``, ABC default script              4,914   -230        final carry ripples (30 MAJ cells)
``synth -booth``, ABC default script       4,604   -367
full-adder map (``cells_adders_L.v``)      5,658   n/a
Han-Carlson carries, ABC default           4,875   -225
Han-Carlson carries, ORFS speed script     7,736   -168
Booth, Han-Carlson, ORFS speed script      8,081   -72
Han-Carlson carries, ORFS area script      11,476  +215
=========================================  ======  ==========  ==================================

The stock area script maps for delay and meets the period easily, at more
than twice the cells. On the whole design:

===============================================  =======  =========  =========
Recipe (whole design)                            Cells    Area um2   WNS (ps)
===============================================  =======  =========  =========
ORFS stock, ``-noabc``, area script              332,144  45,620     -28
ORFS stock, full-adder map                       241,647  35,532     -271
``flow/synth.tcl``: Booth, Kogge-Stone, default  200,094  33,946     -301
===============================================  =======  =========  =========

We took ``flow/synth.tcl`` (commit 37cf4ad) to get a full layout in
reasonable time, knowing that it leaves the multipliers and the aligner's
36-bit normalizer 200 to 300 ps short at synthesis. The worst paths after
placement of that netlist (run ``lean``, ``build/lean/3_place.odb``) were:

===================================================  =============  =========
Registers                                            Worst (ps)     Endpoints
===================================================  =============  =========
aligner ``q_hold`` (36-bit ``norm()`` in one cycle)  -657           120
aligner ``smi_cmul`` stage 1                         -597           460
lane ``scale_multiplier`` / ``inner_multiplier``     -469 / -428    889
scalar unit ``phase_re/im``                          -328           32
aligner ``write_back``                               -292           163
lane window slots                                    -160           784
===================================================  =============  =========

Each of these has the same cause, a stage that holds a 17-bit pre-adder and
a product, or a wide normalizer, in one cycle. The fix is in the RTL
(operands pre-added a cycle early, a two-cycle normalizer), not in the
mapping, and it was started after this run. Not checked here: the SLVT
share after repair, and any mapping with SLVT cells inside ABC.
