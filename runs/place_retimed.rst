Placement before and after the retimed units
============================================

Run ``lean`` placed the netlist of commit 37cf4ad (200,094 cells) and run
``v2`` the netlist of commit 732516f (171,428 cells), in which the aligner,
the lanes and the scalar unit had been retimed. Both used ``flow/synth.tcl``
and the floorplan of the 200,094-cell netlist (257.796 um by 257.04 um), and
both were timed after ``repair_design`` and detailed placement, with
placement parasitics at SS.

From ``build/lean/logs/3_place.log`` and ``build/v2/logs/3_place.log``::

    lean  worst slack max -652.21   tns max -598148.50   Design area 36739 um^2 57% utilization.
    v2    worst slack max -1050.73  tns max -164621.81   Design area 34900 um^2 54% utilization.

=============================================  ============  ==========
Registers (worst slack, ps)                    ``lean``      ``v2``
=============================================  ============  ==========
aligner ``q_hold`` (36-bit ``norm()``)         -657          met
aligner multiplier stage 1                     -597          -167
aligner operand selects (``operand_*``)        not listed    -1,051
lane multipliers                               -469          met
scalar unit phase and multipliers              -328          met
lane window slots                              -160          met
``tone_valid`` output budget                   met           -180
total negative slack (ns)                      -598          -165
=============================================  ============  ==========

The retimed lanes and scalar unit meet the period after placement. Every
path still failing in ``v2`` starts or ends in the aligner, and the worst
ones are the operand selects, which pick one of four column registers and
the reference for the four shared multipliers. The layout picture shows
why: the placer split the aligner in two, one part in the west under the
grouped store and one in the channel between the two stores, about 200 um
apart, so each select drives a long wire. The lanes are split into two or
three islands each as well, and the scalar unit spreads along the south
edge.

The next fixes are a region for the aligner under the grouped store, as the
plan has it, regions for the four lanes side by side with the scalar unit
between them, and a pipeline stage on the aligner's operand selects if the
region alone does not close them. ``tone_valid`` comes from the output
stage's head flop through one gate, so its miss is a placement distance to
the east edge that the same regions should remove. None of these were run
in this session.

Clock tree
----------

Both runs built the tree with setup repair left out. From
``build/lean/logs/4_cts.log`` and ``build/v2/logs/4_cts.log``::

    lean  Found 5897 endpoints with hold violations.  Inserted 15162 hold buffers.
          414.60 setup skew   worst slack max -691.73   worst slack min 10.00
    v2    Found 9602 endpoints with hold violations.  Inserted 22873 hold buffers.
          583.45 setup skew   worst slack max -1059.88  worst slack min -70.44

The skew report names the core reset synchronizer's flop
(``u_core_reset/stable_n``) as the latest sink, 727 ps after the source in
``v2``, where most flops sit near 140 to 150 ps. The hold buffers follow
from that skew and from the macros' 50 ps input hold. The cause in the tree
(the synchronizer is not behind a clock gate, and the asynchronously reset
flop may have been left out of the balancing) was not found in this
session, and the hold repair left ``v2`` 70 ps short at FF.
