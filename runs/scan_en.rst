Scan enable timing, runs c10 and c11
====================================

Run ``c10`` is a clean ``make`` of commit 98f902d on this machine, the
first layout whose constraints time ``scan_en``. This record covers the
constraint change, ``make scan-en`` on run ``c10``'s clock tree, and the
same check on run ``c11``'s detailed route. Sign-off of the final layout
is still to come (``runs/runs.rst``).

Cause
-----

Release 1.0 timed no path from ``scan_en``. ``constraints/func.sdc`` holds
the port at 0 and ``constraints/scan_shift.sdc`` held it at 1, both by
case analysis, so in both sign-off modes it was a constant and its input
delays constrained nothing. ``constraints/flow.sdc`` released it for hold
repair but had a setup false path from it, so placement and repair never
timed the tree for delay. Nothing checked the time that the test program
must leave between a change of ``scan_en`` and the next shift edge.

Fix
---

* ``constraints/scan_shift.sdc`` leaves ``scan_en`` free. Its 4,000 ps
  input delay now reaches every SE pin of a scan flop, the SE pin of every
  clock gate and each macro's ``ce_in`` (through the wrapper's gate). The
  port is counted from ``reg_clk`` too (``-add_delay``), because it also
  enables chain 15, so those 47 SE pins get setup and hold in their own
  domain rather than only the crossing's bound.
* ``constraints/flow.sdc`` first dropped the false path and timed the
  tree at the core period from the functional input delay (commit
  0c9d686). Repair after placement then started at -1,732.5 ps over
  26,163 endpoints, nearly all SE pins, which no data tree to 29,239 loads
  can meet in about 510 ps, and that run (``c10a``) was stopped in
  placement. Commit 98f902d holds the port to the shift budget instead,
  with the same 4,000 ps input delay and a 10 ns ``set_max_delay``, and
  repair after placement then started at -960.8 ps on the aligner's
  operands, with no SE pin among the failing endpoints.
* ``make scan-en`` (``scripts/scan_en_report.tcl``) walks the ``scan_en``
  net through its buffers, lists every scan flop and clock gate SE pin and
  every macro ``ce_in``, and fails if one is not reached, has no timed
  setup or hold path from the port, or has negative slack.

Before and after
----------------

``make scan-en``'s script on run ``c10``'s clock-tree database
(``4_cts.odb``) with placement parasitics, one corner a session, slack in
ps. The tree has 748 buffers and inverters and 29,239 loads.

===========================  ======  =============  ============  ======  =========  =======
SDC                          Corner  Scan flops     Clock gates   Macros  Setup      Hold
===========================  ======  =============  ============  ======  =========  =======
``scan_shift`` of 1.0        SS      0 of 29,091    0 of 142      0 of 6  none       none
``func``                     SS      0 of 29,091    0 of 142      0 of 6  none       none
``scan_shift`` (fa12513)     SS      29,091         142           6       +3,505.4   +31.1
``scan_shift`` (fa12513)     FF      29,091         142           6       +4,407.1   +19.8
``scan_shift`` (fa12513)     TT      29,091         142           6       +4,090.1   +23.2
===========================  ======  =============  ============  ======  =========  =======

The first two rows are the check failing on the old constraints::

    scan_en_report scan_shift ss: 29091 of 29091 scan_flop pins with no timed path from scan_en, ...
    scan_en_report scan_shift ss: 142 of 142 clock_gate pins with no timed path from scan_en, ...
    scan_en_report scan_shift ss: 6 of 6 macro pins with no timed path from scan_en, ...
    scan_en_report scan_shift ss: FAIL

A first version of the script read the SDC before the parasitics and
without the tree marked built, so the port delays counted from the ideal
clock edge and hold read -576.6 ps at SS. It now reads them as sign-off
does, from the mean arrival.

``signoff run --early`` on the same database passed lock, placement,
exceptions (3 of 3), constrained (19 of 19) and sdc (21 of 21), with 13
exceptions over 58,622 endpoints. Release 1.0's run had 14 over 144; the
rise is the ``clk`` to ``reg_clk`` bounds, which now also cover
``scan_en`` launched from one clock into the other's flops.

Routed layout, run c11
----------------------

The same script on run ``c11``'s detailed-route database
(``5_route.odb``, clean after eight passes, ``runs/place_c11.rst``) with
the parasitics that the ECO round extracted from it (``5_route.spef``),
run by hand in the build folder with the environment of ``make
scan-en`` (``DB`` and ``PARASITICS`` set to those files), before that
round's repair. The tree has 749 buffers and inverters and 29,239 loads;
every load is reached and timed at each corner, and each run ended
``PASS`` (about 4 min a corner, 2.9 GB):

======  =============  ============  ======  ===================  =======
Corner  Scan flops     Clock gates   Macros  Setup (worst class)  Hold
======  =============  ============  ======  ===================  =======
SS      29,091         142           6       +3,294.5 (macro)     +54.5
FF      29,091         142           6       +4,072.4 (macro)     +33.8
TT      29,091         142           6       +3,802.8 (macro)     +41.9
======  =============  ============  ======  ===================  =======

The worst setup pin is ``u_tone_engine/xs_ram1/ram/ce_in`` at every
corner, and the worst hold is a scan flop's SE pin. These are not the
final layout's figures: the ECO round changes cells and wires after
them, and ``make scan-en`` on the final database and sign-off's slack in
the shift mode have not been run.

Open
----

* The worst setup path is a chain of 38 ``BUFx24`` that slew repair built,
  2.3 ns at SS from the pin to the last SE pin. It meets the 10 ns shift
  period with 3.5 ns to spare, but a balanced tree would be several times
  faster. Nothing in the flow asks for one.
* The extracted figures above are from the detailed route before the ECO
  round; sign-off's slack in the shift mode comes with the final layout.
* No simulation crosses a change of ``scan_en``. The scan shift bench holds
  it at 1.
