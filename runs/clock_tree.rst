Clock tree: macro clock pins and hold
=====================================

Run ``v2`` (commit 732516f) built its tree with 583 ps of reported skew and
then needed 22,873 hold buffers, with hold still at -70 ps. Its log::

    Clock clk
     726.88 source latency u_core_reset/stable_n$_DFF_PN0_/CLK ^
    -171.43 target latency u_tone_engine/scalar_gate/icg/CLK ^
    [INFO RSZ-0046] Found 9602 endpoints with hold violations.
        0 |  0 |     0 | 0 | +0.0% | -218.671 | -195601.703 | u_group_store/gs_ram2/ram/wd_in[2]
    final |  0 | 22873 | 0 | +4.7% |  -70.442 |  -24078.852 | u_group_store/gs_ram2/ram/wd_in[62]

The 583 ps is the clock gating check of the scalar unit's gate, whose clock
pin is early in the tree by design, so it says nothing about the registers.
We dumped the rising-edge arrival of every register, gate and macro clock
pin of the ``v2`` tree (placement parasitics, ``clk`` only, ps):

=========================  ======  ==============  ==============
Sinks                      Count   SS min to max   FF min to max
=========================  ======  ==============  ==============
Scalar unit registers      8,361   624 to 677      314 to 340
Aligner registers          4,493   640 to 716      337 to 380
Lane registers, each lane  3,625   647 to 710      338 to 371
Grouped-store registers    521     698 to 724      369 to 381
Grouped-store macros       4       786 to 894      439 to 527
Expanded-store macros      2       850 to 862      497 to 508
=========================  ======  ==============  ==============

The registers agree within about 100 ps across the die, but every macro came
100 to 190 ps after the registers that drive its inputs, and the macro asks
for 50 ps of hold. The flow hung each macro's clock pin on the leaf net of
its nearest flop, and that leaf buffer then drove the macro's 25 fF pin over
a longer wire.

Each macro now gets a BUFx8 of its own beside its clock pin. We tried two
feeds on the placed database of ``v2``, each before any repair:

===========================================  ==============  ==============
Macro feed                                   SS              FF
===========================================  ==============  ==============
leaf net of the nearest flop (``v2``)        786 to 894      439 to 527
BUFx8 one level above that leaf buffer       757 to 771      405 to 416
BUFx8 two levels above that leaf buffer      703 to 716      375 to 382
===========================================  ==============  ==============

With the feed two levels above, the macros arrive with the registers around
them (690 to 727 at SS), so the macro inputs need only their own 50 ps of
hold. That version is in ``flow/cts.tcl``. Hold repair and the skew of the
full run are in the run table once it has passed the tree.
