Run v4: hand-off views and their timing check
=============================================

We wrote the hand-off views from the final database of run ``v4`` (commit
8bfcd6e of the flow, no ECO round) and held each Liberty view to flat
timing of the routed block at its corner. The build folder links
``6_final.odb``, ``.gds``, ``.spef``, ``.def`` and the netlists of run
``v4``, and make is told to take the database and the GDS as they are, so
that no upstream stage runs again::

    make -o $B/6_final.odb -o $B/6_final.gds views BUILD=$B NUM_CORES=4
    make -o $B/6_final.odb -o $B/6_final.gds view-timing BUILD=$B NUM_CORES=4

Each Liberty session took about 4 minutes and 3.3 GB, and each session of
the check about 10 minutes and 3.0 GB. The check names its report after the
view (``build/flow/reports/view_timing_alassio_smi_ss.rpt``). The FF report
below comes from the ``make view-timing`` run before that change, which
wrote ``view_timing_ff.rpt`` and counted arcs differently in its last line.
A rerun at SS that we started while the script was being edited stopped at
``[ERROR STA-0341] incomplete command at end of file``, and was run again.

``write_abstract_lef`` writes ``VDD`` and ``VSS`` as pins with their 12 M8
and 12 M9 straps each, so the supply pins needed no fix. It obstructs
every layer that the block uses, M1 to M9 and the implant layers, over the
row area.

Output load counted twice
-------------------------

The first views read the functional SDC without its driving cells but with
its 5 fF output loads. ``write_timing_model`` builds each clock-to-output
table by adding the port driver's delay at the table's load to the arrival
at the port, and that arrival already carried the 5 fF. A first comparison
on 21 arcs at SS found the inputs and the clock-tree paths exact and the
outputs late::

    tone_valid       rising_edge          rise     858.68     854.59     897.32     4.08 over 2.0 ps
    reg_ack          rising_edge          rise     347.45     334.08     350.79    13.37 over 2.0 ps

The gap is the driver's delay from 0 to 5 fF (about 2.9 ps/fF for the
buffer on ``reg_ack``). The views now read the SDC without ``set_load`` as
well, so that the chip's own load is the only one counted.

No OCV in the views
-------------------

``write_timing_model`` times the block without the SDC's derates. Every
setup and hold arc and both clock-tree paths equal flat timing without
derates to 0.01 ps, and differ from flat timing with them by up to 50 ps at
SS. The Liberty clock-tree paths of ``clk`` at SS are 459.6 ps and
621.2 ps, where ``report_clock_latency`` with the derates gives 436.6 ps
and 652.3 ps (459.6 x 0.95 and 621.2 x 1.05). The check therefore compares
against flat timing without derates and reports the derated figure beside
it, and ``doc/integration.rst`` tells the chip to apply OCV itself.

Results
-------

The check on the views as handed off, SS from ``scripts/check_views.tcl``
as committed and FF from ``make view-timing``::

    view /work/views/build/flow/views/alassio_smi_ss.lib at SS, load 5 fF, tolerance 2.0 ps
    worst setup_rising             0.00 ps at reg_addr[4] fall (OCV moves the flat figure by 18.45 ps)
    worst hold_rising              0.00 ps at tone_ready rise (OCV moves the flat figure by 33.06 ps)
    worst rising_edge             -1.13 ps at reg_rdata[2] rise (OCV moves the flat figure by 16.35 ps)
    worst min_clock_tree_path     -0.00 ps at clk fall (OCV moves the flat figure by -23.99 ps)
    worst max_clock_tree_path     -0.00 ps at clk rise (OCV moves the flat figure by 31.06 ps)
    largest clock-to-output over the flat earliest: 164.97 ps at tone_valid rise
    1008 arcs compared, 0 over the tolerance or missing, report in /work/views/build/flow/reports/view_timing_alassio_smi_ss.rpt
    VIEW TIMING PASS
    view /work/views/build/flow/views/alassio_smi_ff.lib at FF, load 5 fF, tolerance 2.0 ps
    worst rising_edge             -0.70 ps at reg_rdata[2] rise (OCV moves the flat figure by 8.75 ps)
    largest clock-to-output over the flat earliest: 111.91 ps at tone_valid rise
    VIEW TIMING PASS

Lines of the FF report (view, flat without and with derates, difference)::

    tone_ready       setup_rising         rise    -224.39    -224.39    -204.15    -0.00
    tone_ready       hold_rising          fall     317.30     317.30     337.58     0.00
    tone_valid       rising_edge          rise     528.62     529.11     555.57    -0.49
    clk              max_clock_tree_path  rise     379.37     379.37     398.34     0.00

==========================================  =====================  =====================
Worst difference, view minus flat (ps)      First views            Views as handed off
==========================================  =====================  =====================
Input setup and hold, SS                    0.00 (21 arcs)         0.00 (678 arcs)
Clock to output, SS                         +13.37 (``reg_ack``)   -1.13 (``reg_rdata[2]``)
Clock to output, FF                         not compared           -0.70 (``reg_rdata[2]``)
Clock-tree paths, SS and FF                 0.00                   0.00
==========================================  =====================  =====================

The remaining clock-to-output differences stay under 1.2 ps. We did not
separate the linear reading of the load table from the approximation of
the port driver inside ``write_timing_model``.

Damaged view
------------

To see the check fail, we scaled the rising clock-to-output table of
``tone_valid`` in a copy of the SS view by 1.05 and ran the check on it
(``LIB=.../alassio_smi_ss_damaged.lib``)::

    worst rising_edge             42.14 ps at tone_valid rise (OCV moves the flat figure by 42.73 ps)
    1008 arcs compared, 1 over the tolerance or missing, report in /work/views/build/flow/reports/view_timing_alassio_smi_ss_damaged.rpt
    VIEW TIMING FAIL

with this line in its report, and exit status 1::

    tone_valid       rising_edge          rise     896.74     854.59     897.32    42.14 over 2.0 ps

Every other line of that report equals the one of the good view. A first
try from the wrong folder stopped at ``couldn't read file
"flow/corner.tcl"``, also with exit status 1.

Not checked
-----------

Both hand-off SDCs were read in an SS session on the final database
without error, once the kit's RVT INVBUF library was loaded for the
driving cell (``BUFx4_ASAP7_75t_R``). ``check_setup`` then reports the two
resets without an input delay in both modes (they are bounded by
``set_max_delay``) and, in scan shift, 54,156 unconstrained endpoints, which
we did not compare with the sign-off tool's ``constrained`` check.

The script's refusal of unknown arc types and of tables with more than one
axis came after these runs. Neither view has either, and the parser alone,
run again on both views, reads 1,008 arcs from each.

The LEF was not read into a parent or compared with the DEF beyond the
pin table in ``doc/integration.rst``. The GDS is the file on which DRC and
LVS passed (``runs/signoff_v4.rst``) and was not checked again. Neither
netlist was simulated here. The Liberty views cover the functional mode
only. No view was written for the TT corner. The views rest on one RC
corner and on the macro's typical model, and the block they describe is
not signed off.
