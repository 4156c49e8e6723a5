Runs v6 and v6b: scan chains by clock gate, stray tree sinks
============================================================

Runs ``v6`` and ``v6b`` take the RTL of commit 73a7511 through the flow to
the tree and the global route, to judge three changes before a full route:
registers that the tree builder leaves far out on branch nets, the hold
buffers that filled the patch below the scalar table, and the repair
margins at global route. They ran under their own build folders at 8 and 6
threads while the ECO round of run ``v5`` shared the machine, so their stage
times are longer than a run alone would take.

Causes
------

On run ``v5``'s routed layout two clock pins broke the 60 ps slew limit at
TT. The tree builder had hung both registers on branch nets whose other
loads were tree buffers, 110 and 70 um from the net's driver
(``runs/signoff_v5.rst``).

The first pass of run ``v5``'s detailed route left most of its violations
around the scalar table. After the second pass, 1,814 of the 5,833
violations lay in the 75 by 50 um patch below the table (x from 50 to 125
um, y from 0 to 50 um), and the 25 um bins there held 460 to 573 um2 of
cells in 625, the densest on the die, with 12,500 to 15,100 pins each.
Hold buffers filled them. Of the 9,291 hold buffers after the tree, 8,035
drove scan-in pins and 17 data pins, and 4,004 of the first sat on the table
entries' scan-in pins. ``flow/scan_stitch.tcl`` had stitched each chain by
height alone, so neighbouring flops on a chain sat behind different clock
gates (the table has one per entry), and every shift path crossed between
gated branches, whose clock paths share little.

Run ``v6`` first tried delay cells on the table's 36 write bits, on the
guess that the entries' data paths needed hold. They did not: the entries'
worst hold slack was +7.2 ps before the cells and +40.8 after, and the hold
repair still found 9,630 endpoints (9,637 on run ``v5``). That change went
again, and run ``v6`` was stopped in its global route.

Fixes
-----

* ``flow/stray_sinks.tcl``, called after the tree: a register more than
  30 um from its branch net's driver moves to the nearest leaf net under
  the same root. It moved two registers on both runs::

      cts: 2 registers move to a leaf net

* ``flow/scan_stitch.tcl`` keeps the flops of one clock gate together
  along each chain, the gates' groups in the order of their mean height.
* The global route's repair times TT as well, with margins of 30 ps for
  setup and 20 ps for hold, the gaps that run ``v5`` showed between that
  stage and sign-off.

Results
-------

After the tree, the hold repair found a third of the endpoints, and the
hold buffers on scan-in pins fell from 8,035 to 1,673::

    [INFO RSZ-0046] Found 3055 endpoints with hold violations.
        final |       2 |       3 |            0 |    +0.8% |  -9.840 | -100.879 | u_tone_engine/output_stage/head_data[0]$_DFFE_PP_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Design area 35714 um^2 60% utilization.

=========================================  ================  ================
Figure                                     Run v5            Run v6b
=========================================  ================  ================
Hold endpoints found after the tree        9,637             3,055
Hold buffers on scan-in pins, table        4,004             118
Hold buffers on other scan-in pins         4,031             1,555
Hold buffers in chains of them             1,081             55
Standard-cell area after the tree (um2)    36,473            35,714
Densest 25 um bin below the table (um2)    572 of 625        501 of 625
Pins in that bin                           15,091            12,205
Setup WNS after the tree (ps)              +9.78             +0.17
Hold WNS after the tree (ps)               +0.83             -9.84
=========================================  ================  ================

The hold repair after the tree stopped at -9.84 ps on the ``tone_ready``
paths into the output stage's head register, which the global route's
repair then takes up.

Global route
------------

Run ``v6b``'s global route had no overflow, with about the same demand as
run ``v5`` on M2 and M3 and 2% more wire, since the chains now jump
between the groups of a gate::

    M2              564380        317200           56.20%             0 /  0 /  0
    M3             1230398        609659           49.55%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1458753 um
    worst slack max -137.16
    worst slack min -19.15
    [INFO RSZ-0094] Found 953 endpoints with setup violations.

Setup on global-route parasitics was -137.2 ps before repair, against
-63.3 ps on run ``v5``, and the repair at three corners with margins of
30 and 20 ps had not ended after more than three hours (255 CPU minutes)
while it shared the machine with the ECO round and sign-off. Run ``v5``'s
repair at two corners with 10 ps margins took about 10 minutes. So the new
margins and the TT corner cost too much time at this stage as they stand,
and the cause of the worse setup before repair has not been read. Run
``v6b`` has not reached detailed routing, so the effect of the new chains
on the router is not measured.
