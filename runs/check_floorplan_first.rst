Floorplan check on the placed design
====================================

``make check`` ran on ``3_1_place_global.odb`` of run 4 (the 333,084-cell
netlist, outline 297.378 by 298.08 um) and passed all 83 items, among
them::

    PASS aspect 1.002 (at most 1.3)
    PASS utilization 53.3% (53 within 2)
    PASS no row within 2.16 um of a macro (0 found)
    PASS soft blockages over the three channel mouths (3 found)
    PASS 25208 of 25208 scan flops on the 16 chains
    INFO 6 plain flops left (synchronizers)

``signoff run --early`` on the same database passed lock, placement (taps),
exceptions, constrained and sdc, with the note that ``rst_n`` and
``reg_rst_n`` are timed by ``set_max_delay`` alone.

To see the check fail, we wrote a copy of that database with ``xs_ram1``
set to MY, which also moves it off the east edge::

    FAIL xs1 orientation MY
    FAIL xs1 fixed
    FAIL xs_ram1 flush with the east edge
    FAIL xs0/xs1 pin channel 1.86 um
    FAIL no row within 2.16 um of a macro (320 found)
    check_floorplan: 5 failures

The script exited with 1. The outline has since been derived again for the
smaller retimed netlist (``doc/flow.rst``), and this record does not cover
a check of that placement.
