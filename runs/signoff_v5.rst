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
