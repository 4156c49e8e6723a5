First synthesis
===============

The first synthesis of the complete RTL ran through ORFS at the SS corner
(``CORNER = WC``) with LVT cells only, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc`` and ``ABC_AREA = 1``, keeping every module
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``). Counts are
from Yosys ``stat`` per module, summed over the instances of each unit.
Cell area includes the six macros (1,404.5 um2 each).

==========================  =======  ========  ===========================================================================================================
Unit                      Cells    Area um2  Contents
========================  =======  ========  ===========================================================================================================
``u_aligner``             86,661   9,397.7   own logic 29,404, four ``smi_cmul`` of 12,863, ``smi_rsqrt`` 4,521, ``smi_normalize`` 1,283
``lane[0..3].unit``       163,344  18,077.1  four ``smi_lane`` of about 40,840 each (two ``smi_cmul``, a ``smi_lane_window`` of 10,217, own logic 5,352)
``scalar``                72,342   8,608.5   ``smi_scalar_unit`` with its root, multipliers and 128-entry table
``sequencer``             1,422    167.9
``output_stage``          1,267    171.1
``xs_ram0``, ``xs_ram1``  846      2,904.2   wrappers and macros
``u_group_store``         3,228    5,943.9   arbitration, four wrappers and macros
``u_input_writer``        1,771    207.4
``u_core_ctrl``           410      45.9
``u_regs``                310      37.2
synchronizers, top        141      19.9
Total                     332,144  45,619.8  7,344.6 um2 of it in flops
========================  =======  ========  ===========================================================================================================

The count is 6.6 times the requirements' estimate of 50,000 and over the
planned 60,000 to 75,000. The plan assumed 500 to 700 cells for a 16x16
multiplier. Here one three-multiplier ``smi_cmul`` takes about 12,600
cells, so a multiplier costs about 4,200, and 36 of them (eight lanes'
and four aligner ``smi_cmul``) make 159,000 cells. The lane windows
(10,217 each) and the scalar unit are the next largest. The locked limits
allow 100,000 cells as placed, and sign-off lets the synthesized netlist
hold 1.5 times that, so this netlist fails the size check by more than
twice.

A second synthesis with the kit's full-adder map (``cells_adders_L.v``,
FAx1 and HAxp5) and otherwise the same settings gave 241,647 cells and
35,532 um2. Timed with the netlist alone (no wires) at SS, its worst slack
was -271 ps against -28 ps without the adder map, because the adders then
ripple. It is still over the size limit, so the empty adder map stays and
the size is reported to the RTL owners.

What was not run: placement of either netlist at this point, and any
synthesis with SLVT allowed in the ABC mapping (an earlier run on a
placeholder design put 36% of its cells in SLVT, so SLVT is left to timing
repair after placement).
