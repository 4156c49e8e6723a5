Sign-off checks on run v5's GDS
===============================

``signoff run --only`` on the GDS and final database of run ``v5`` (RTL
73a7511, flow 34af82b, final stage without the ECO round), with the build
folder given by ``-D build=``. The checks ran at ``-j 12`` while nothing
else used the machine.

::

    PASS  lvs          7 of 7 items passed, 1154 s
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  drc          3 of 3 items passed, 1168 s
            note: the deck ran on 125 of the die's 625 windows; --seed draws others
            note: 64338 markers lie in 18 rules that stock blocks break too, and are not judged

The rtl check could not read the first netlist, because each clock-buffer
copy of ``flow/cts.tcl`` had its net's name. On a copy of the final
database with those seven nets renamed (a one-off odb command that changes
no connection), it passed every item of its own, and failed only because
the pending row still stood, which is now removed::

    FAIL  rtl          7 of 8 items passed, 1328 s
            fail pending/*: nothing fails under the pending row alassio_smi:rtl: remove the row
            note: compared only with scan_en = 0
            note: not a full proof: 1064 of 87959 compare points rest on 20000 random cycles (u_aligner.inner_im[10], ...)

So the register-by-register match that failed on run ``v3`` (266 registers)
holds on the routed netlist of run ``v5``, with 1,064 compare points shown
by random simulation rather than proved.

The same name clash kept seven clock nets of the port registers out of the
SPEF that the timing checks read (``STA-1652 ... pin
clkbuf_3_3_0_clk_regs_port1:211 not found``), so the first run's timing
was stopped after its TT corner, and slack, clocks and electrical ran again
on the renamed copy. The routing check had finished 17 of its tiles when
that run was stopped, and was not started again in this session.

On the renamed copy the TT corner of the functional mode reported, with no
net left without parasitics: setup +473.5 ps, hold -4.9 ps, and one pin
over the 320 ps slew limit (``u_aligner/_28445_/B``, 332.2 ps). The SS and
FF corners, the clocks check and the scan-shift mode had not reported when
the session ended.

A later run of slack, clocks and electrical on the renamed copy
(``--only slack,clocks,electrical -j 12``, about 1 h 35 min) reported every
corner of both modes::

    OPEN  electrical   9 of 13 items passed, 3199 s
            fail slew/func/SS: 19 pins over; worst u_aligner/_28445_/B 0.3923 ns (at most 0.32), ...
            fail slew/func/TT: 1 pins over; worst u_aligner/_28445_/B 0.3322 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed, 3203 s
            fail setup/func/SS: -0.021777 ns (at least 0), u_aligner/reference_pick[3]$_DFF_P_/QN to u_aligner/operand_a_diff[15]$_DFF_P_/D; 15 of 59160 endpoints miss
            fail hold/func/SS: -0.004224 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[79]$_DFFE_PP_/D; 5 of 59158 endpoints miss
            fail hold/func/TT: -0.004872 ns (at least 0), tone_ready to u_tone_engine/output_stage/head_data[79]$_DFFE_PP_/D; 18 of 59158 endpoints miss
            fail hold/func/FF: -0.010289 ns (at least 0), u_tone_engine/lane[1].unit/y[30]$_DFF_P_/QN to u_tone_engine/xs_ram0/ram/wd_in[62]; 90 of 59158 endpoints miss
    OPEN  clocks       14 of 16 items passed, 5734 s
            fail slew/func/TT: 103.5 ps (at most 60), u_core_reset/meta_n$_DFF_P_/CLK; 2 of 29103 pins over

The scan-shift mode failed the same items with the same figures. The port
registers now lie within the 47.05 ps of the mean at every corner, which
``scripts/clock_report.tcl`` confirms on the same layout (36.3 ps at SS,
32.2 at TT, 31.3 at FF), so class 3 of run ``v4`` is closed on a routed
layout. What is left is small and goes to the ECO round
(``runs/eco_v5.rst``):

* The aligner's select ladder still sets the worst setup path at SS
  (-21.8 ps). The global route's repair saw +7.7 ps there.
* Hold misses by 4 to 10 ps. At SS and TT they are the ``tone_ready`` paths
  into the output stage's head register, at FF a lane's write data into
  the expanded store's macro.
* Two clock pins have too much slew at TT. The tree builder left both
  registers on branch nets far from those nets' drivers: the core reset's
  first synchronizer stage, 110 um from its driver at the die's bottom
  edge (103.5 ps), and a register of the aligner's reciprocal square root,
  70 um from its driver (63.7 ps).
* 19 pins over the slew limit at SS, in the aligner and the grouped store.

The routing check ran again on the renamed copy, alone at ``-j 4``
(``--only routing``), and passed every item of its own. It failed only
because the pending row still stood, which is now removed::

    FAIL  routing      6 of 7 items passed, 2094 s
            fail pending/*: nothing fails under the pending row alassio_smi:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.1002e+06

It checked the die in strips of two widths (17 and 21 um), each in six
pieces, and took 35 minutes.
