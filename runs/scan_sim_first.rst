First scan shift
================

The chains of the placed database (``3_1_place_global.odb``, run 4) were
written out as a netlist and shifted with ``scripts/scan_sim.sh``, then in
Icarus. Every chain failed, with the same pattern on each::

    chain 15 cycle 47: scan_out x, expected 1
    chain 1 cycle 1676: scan_out x, expected 1
    chain 15: 904 mismatches
    SCAN FAIL 2469 mismatches

Each output was right where a 0 was due and unknown where a 1 was due, so
something else drove the port low. Synthesis drives the RTL's tied-low
``scan_out`` from a tie cell through a buffer (``insbuf``)::

    BUFx2_ASAP7_75t_L _118_ (.A(net), .Y(scan_out[0]));
    TIELOx1_ASAP7_75t_L _118__1 (.L(net));

Stitching took the port off that net and gave it a net of its own, but
removed only tie cells that sat directly on the old net. The buffer stayed,
and its net kept the name ``scan_out[0]``, which in the written netlist is
the port itself. In the database the chain was whole, which is why
``make check`` traced all 16 chains.

Fix: ``flow/scan_stitch.tcl`` now removes the old net together with every
tie and buffer that drives only it. The same database with that applied
passes::

    SCAN PASS 16 chains, 1878 shift cycles

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
mismatches                      2,469           0
second driver on ``scan_out``   16 ports        none
simulator and time              Icarus, 44 min  Verilator, 48 min
==============================  ==============  ==============

The script now uses Verilator and compiles its C++ without optimization.
With that, the same netlist with one ``SI`` pin tied low (in
``u_tone_engine/lane[2].unit/slots``) took 35 minutes, 27 of them in
Verilator's conversion, and the bench found the break on that chain
alone::

    chain 3 cycle 1676: scan_out 1, expected 0
    chain 3: 94 mismatches
    SCAN FAIL 94 mismatches

The fixed stitching has not yet been rerun through global placement, and
the final netlist has not been shifted because no routed layout exists
yet.
