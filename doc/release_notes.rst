Alassio-SMI release notes
=========================

Release 1.0
-----------

Release 1.0 is the commit that carries the README's release section. Its
layout figures come from run ``v5e2``: the RTL of commit 73a7511 through
the flow of commit 34af82b to detailed routing (run ``v5``), then the ECO
round of commit 109bcbf (run ``v5e``) and the ECO round of commit a8be27c
on that result (``runs/eco_v5e2.rst``). ``make signoff`` at commit
c9bbb5d on that layout's kept database (``runs/signoff_v5e2.rst``) passed
every check of the sign-off command but ``record``, which compared its
figures with a ``runs/signoff.csv`` that still held run ``v3``'s, and
every check of the project's own. The file was renewed from the same database by ``--record``, and
``make signoff`` at commit 77be17d then ended ``SIGNOFF PASS`` on it
(28 checks passed, the rest not applicable; ``runs/signoff_v5e2.rst``).
That is the sign-off of release 1.0. No ``make signoff`` from a
clean checkout has ended: the flow of this commit has been taken to
global routing (run ``c9``, 1 h 55 min) and through detailed routing
(no violation after 5 h 41 min), so a rebuild gives a layout of its own,
not run ``v5e2``'s, and that layout has not been through the views or
sign-off. Its ECO round's route stopped four times on DRT-1231, and
``make`` at the release commit has not ended its ECO round
(``runs/runs.rst``). The README's
release section lists what is signed off and what stays open.

What integration receives
-------------------------

``make views`` writes these files under ``build/flow/views/`` from the final
database. ``doc/integration.rst`` describes each file, what it rests on and
its limits.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``alassio_smi.gds``             Layout, with the cells' layouts merged in; the
                                six macros are empty cells
``alassio_smi.lef``             Abstract: signal pins on M4 (west and east) and
                                M5 (south), supply pins on M8 and M9, every
                                layer obstructed over the block
``alassio_smi.v``               Routed netlist without filler, tap and supplies
``alassio_smi_pg.v``            Routed netlist with supplies and physical cells
``alassio_smi_ss.lib``,         Timing models, one corner a session, functional
``alassio_smi_ff.lib``          mode, no OCV
``alassio_smi.spef``            Parasitics, one RC corner (the kit has one set
                                of extraction rules)
``alassio_smi_func.sdc``,       Constraints of both modes, with the reference
``alassio_smi_scan_shift.sdc``  registers named
==============================  ==============================================

With them go ``doc/specification.rst`` (the arithmetic), ``doc/interface.rst``
(ports, handshakes, registers, resets and the outcome where requests meet)
and the bit-exact reference model ``model/smi_model.py`` (Python, standard
library only).

How to rebuild
--------------

On a machine with the tools of the README's Tools section:

1. ``make`` runs synthesis, the layout stages to GDS and ``make views``,
   each stage into ``build/flow/`` and each rerun only when the content of
   its inputs changes.
2. ``make view-timing`` compares each Liberty view with flat timing of the
   routed block at its corner.
3. ``make signoff`` runs the sign-off command and the project's own checks.

``build/`` may be a link to a larger disk. The stages to global routing
took 1 h 55 min on 15 cores (run ``c9``); detailed routing alone took
4 h 1 min with a peak of 48.9 GB on run ``v5`` (5 h 41 min and 49.0 GB on
run ``c9``), and ``make signoff`` 3 h
21 min, so a rebuild with sign-off takes 10 to 13 hours
(``runs/runs.rst``). For a database kept from an earlier run, ``make
signoff BUILD=DIR KEEP="..."`` with the same files named by ``-o`` signs
off that database without rebuilding it (``Makefile``).

Known limits
------------

* Not a clean rebuild. Run ``v5e2``'s database comes from run ``v5``'s
  flow and two later ECO rounds. ``make`` at this commit runs the present
  flow, which stitches the scan chains by clock gate and repairs at global
  route with 10 and 8 ps margins. That flow has been taken through
  detailed routing with no violation (run ``c9``), but not through its
  ECO round, the views or sign-off, so its final timing is unknown. Setup
  at global route read -137.2 ps on the aligner before repair in run
  ``v6g`` (cause not traced), and -75.6 ps before and +1.53 ps after
  repair in run ``c9``.
* ECO route stops. The router can stop on a pin that it finds no access
  to (DRT-1231) on a net that the repair did not touch; the net is then
  routed afresh and the route starts again from its first pass. Run
  ``c9``'s ECO route at the release commit stopped four times so, for 4 h
  25 min, and did not end (``runs/runs.rst``): the release's script
  retries within one process and takes only the first pin that a stop
  names. The flow after the release runs each attempt in a new process
  and takes every named pin; that change has not been routed in
  ``make``.
* Run time and memory. A ``make signoff`` is expected to take 10 to 13
  hours on 15 cores, against the 6 h 30 min set for it, and detailed
  routing peaks at about 49 GB, against 44 GB (``runs/runs.rst``). An ECO
  round's detailed route takes 2 h 37 min or more, since the router works
  over the whole die in its first passes, against 30 minutes. The three
  stand in ``signoff/pending`` with the attempts made
  (``runs/route_steps.rst``).
* Margins. Setup is met by 4.5 ps at SS and hold by 7.1 ps at FF, on one
  set of extraction rules. Flat timing at the chip may read hold inside a
  block a few ps worse than the block alone.
* Macros. Timing through the six fakeram_256x128 macros rests on their
  typical-only Liberty, and their power on 3 mW each: those figures are
  estimates. The macros are empty cells in the GDS.
* Views. The Liberty views have no OCV and one clock-to-output delay per
  edge, the latest; hold at the neighbours must be timed on the flat
  netlist with the SPEF, or with the margin given in
  ``doc/integration.rst``. The SPEF serves both SS and FF.
* Equivalence and the rtl check compare with ``scan_en`` = 0 only. The rtl
  check settles 1,060 of 87,959 compare points by 20,000 random cycles,
  not by proof.
* Verification. Five mutants survive the bench; each was run beside the
  RTL over every bench run with no output changed (``doc/verification.rst``).
* Scan enable. The constraints of this release time no path from
  ``scan_en``, because both modes hold it by case analysis, so no figure
  bounds the time between a change of ``scan_en`` and the next shift edge
  on this layout. The constraints after the release time it in the shift
  mode (``runs/scan_en.rst``), on a layout not yet signed off.
* Scan. Shift is simulated through all 16 chains; no ATPG pattern set or
  fault coverage is delivered.
