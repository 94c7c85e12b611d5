Third review
============

Six cases of the third review (Design review, "Third review") were each shown
on the design as it stood, by a test, a check or a reading of a built view,
then fixed and tried again. This record gives what failed, the change that
followed and the layout runs that took the changed RTL and flow back to
sign-off.

Abstract over the M7 bands (F1)
-------------------------------

The abstract obstructed M7 over the whole block, so ``make check-abstract``
failed on it with 30 overlaps, one for each band. The abstract stage now
obstructs M7 only between the bands, and the check passes. The lines and the
check's planted faults are in the record "Views for integration".

Release edges (F2)
------------------

F2_TEXT

Test codes (F3)
---------------

The random test codes had full-period sidelobes of 16 to 40, and 26 of the 128
exceeded the documented side peak of 24 over 50 chips. ``scripts/test_codes.py``
now draws the codes from a fixed seed and keeps a code only if its sidelobes
are exactly -8, -4, 0, 4 and 8 and its side peaks stay within 24 over 50 chips
and 21 over 25. Its check of the committed table prints::

    codes: 128 read, 0 failures

and on a table with E5a 44 replaced by one of the old random codes::

    FAIL  E5a 44: sidelobes [-20, -16, -12, -8, -4, 0, 4, 8, 12, 20, 28], not exactly [-8, -4, 0, 4, 8]
    FAIL  E5a 44: side peak 26 over 50 chips, above 24

The committed codes reach side peaks of 24 over 50 chips, 19 over 25 and 18
over 20. The document's 21 over 25 chips is therefore not reached.

The ``readback`` run ends with five passes of satellite 51 at the right and at
wrong code phases. The testbench works out every bin's key from the code's
own 20-chip partial correlations and compares the design's report and the
model with it:

============================  ==============  ==============  ===============================
Pass                          E5a partials    E5b partials    Keys of bins 0 to 3, worked out
============================  ==============  ==============  ===============================
phase 63, right phase         20 20 20        20 20 20        16000 -16000 16000 -16000
phase 63, one chip off        -6 -6 2         0 4 -6          480 -480 -480 480
phase 52, largest E5a         16 -4 -4        2 0 -4          -960 960 0 0
phase 13, most negative E5a   -16 4 -2        0 4 -2          -1440 1440 -160 160
phase 63, zero E5a            0 -2 4          0 -4 -2         -160 160 160 -160
============================  ==============  ==============  ===============================

The design reported every positive key, the model gave all four, and both
agreed with the worked-out figures. With the partial correlations taken one
chip off (``make test-code-phase``) the run fails at the first pass::

    [readback] code phase 63 lag 0: rank 0 reported as rank 0 bin 0 hyp 0 key 16000 ..., from the partial correlations rank 0 bin 0 hyp 0 key 480 ...

The ``readback`` run grew from 23,279 to 63,789 core cycles.

Checks that read the design (F4)
--------------------------------

F4_TEXT

Held APB request during an APB reset (F5)
-----------------------------------------

F5_TEXT

Documents (F6)
--------------

The plan's floorplan section now derives the core from the frozen netlist's
figures, as the floorplan log of ``signoff-7`` prints them::

    outline: cells 5534.1 um2 after scan swap, macros 5617.9, taps 1761 (51.4), core 174.47 x 123.39 um, utilization 52.04%

The integration notes say that a held ``pk_ready`` keeps ``busy`` high and
delays the next pass, and give the clocks' insertion delay from
``make check-clock`` of ``signoff-7``.

Layout runs
-----------

The change of F5 altered the netlist, and the layout built from it with the
flow of ``signoff-5`` (``eco-l4-5``) failed the project's clock check::

    FAIL  skew             clk SS    31.4 ps, limit 30.0

The tree had been built to the full 30 ps limit, and the router's tree builder
warned that routing might add 18.7 ps to its 25.1 ps. Its own limit was set to
20 ps, which leaves 10 ps of the project's limit for routing. That layout
(``eco-l4-6``) ended at 16.1 ps, but the sign-off command's slack check read
4.2 ps of hold at FF on the input ``cor_data[23]``, against 8.4 ps in
``signoff-5``. The route stage repairs hold to 5 ps on estimated wires, and the
ECO to 2 ps on extracted ones, so the more even tree no longer left the input
ports the slack that they had by chance. The ECO now repairs hold to 10 ps
(``eco-l4-7``), which added 1,261 hold buffers.

=============================  =========  =========  =========  ==========
Figure                         eco-l4-5   eco-l4-6   eco-l4-7   signoff-5
=============================  =========  =========  =========  ==========
Tree limit, ECO hold margin    30, 2 ps   20, 2 ps   20, 10 ps  30, 2 ps
Clock skew at SS (own check)   31.4 ps    16.1 ps    16.1 ps    23.0 ps
Setup slack at SS              +98.2 ps   +95.2 ps   +95.1 ps   +81.2 ps
Hold slack at FF               +8.6 ps    +4.2 ps    +11.1 ps   +8.4 ps
Port register skew at SS       not run    not run    6.5 ps     10.0 ps
Mean ``clk`` insertion, SS     191.0 ps   220.8 ps   220.8 ps   199.1 ps
=============================  =========  =========  =========  ==========

The figures of ``eco-l4-6`` and ``eco-l4-7`` are from the sign-off command's
``slack`` and ``clocks`` checks on those layouts. Those of ``eco-l4-5`` are the
flow's own at finish and the clock check's, as the sign-off command was not
run on it. The stage margins on ``eco-l4-7`` are 64.4 of 85 ps, 29.1 of 40 ps
and 3.1 of 10 ps.
