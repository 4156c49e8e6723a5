Synthesis: cell count against the size ceiling
==============================================

Sign-off judges size on the synthesized netlist with buffers and ties
aside, at most 1.5 times the planned 100,000 cells. The netlist of commit
732516f gave::

    fail cells: 1.608e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The 171,428 cells of ``build/flow/reports/synth_stat.txt`` hold 28,969
flops, 16,300 inverters and 10,615 BUFx2. Since buffers are not counted,
ABC's buffering changes nothing in the judged figure, and without it timing
at synthesis is meaningless (-19 ns, with every net unbuffered). About 6,700
inverters sit between a flop's QN (the only output of DFFHQNx1) and a port
or another flop.

We timed every variant with OpenSTA at SS with ``constraints/func.sdc`` and
no wires. Logic is the figure that sign-off judges. All but the first and
last rows were run in Yosys from a saved checkpoint ahead of mapping.

====================================  =======  =======  ======  ======  ======  =========  ============================
Variant                               Cells    Logic    BUFx2   INVx1   WNS     TNS        Aligner, ports, lanes (ps)
====================================  =======  =======  ======  ======  ======  =========  ============================
baseline, ABC -D 941                  171,428  160,804  10,615  16,300  -69.7   -1,313     -70, -58, +235
ABC without ``buffer``                161,017  160,958  51      16,307  -19 ns  -2.6e6     not meaningful
ABC ``&nf -p``                        171,525  160,958  10,558  16,319  -69.7   -1,309     unchanged
ABC ``&dch`` without ``-f``           169,556  159,049  10,496  15,687  -95.8   -2,394     -96, -62, +226
flops stored inverted where it saves  164,810  155,175  9,620   9,616   -132.6  -2,925     -133, +19, +159
ABC -D 800                            171,428  160,860  10,555  16,295  -57.9   -125       -15, -58, +235
inverted flops and ABC -D 800         164,810  155,140  9,520   9,616   -85.6   -1,582     -86, +19, +159
====================================  =======  =======  ======  ======  ======  =========  ============================

ABC sees only the logic between flops, so a target of 800 ps (the period
less clock to output, setup, uncertainty and derate) is the one that
matches the cycle. It costs no cells and takes the aligner from -70 to
-15 ps, and ``flow/synth.tcl`` now uses it. The run of ``make synth`` on
the current RTL gave 160,798 logic cells (``signoff run --only size``).

Storing some flops inverted saves 5,700 logic cells, but still misses the
ceiling by 5,140, and the stored value is then the complement of the RTL's
register. The sign-off equivalence checks compare register by register, so
we left it out rather than risk them. The rest of the gap lies in the RTL:
the lane windows take 24,700 cells for four lanes, the aligner 20,200 and
its multipliers 20,000, the lane multipliers 34,000. Size stays open in
``signoff/pending``. Not tried: ABC's SAT-based area mapping (stopped
before it ended), ``opt -full``, ``share`` and ``freduce``.
