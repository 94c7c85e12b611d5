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

The testbench now places requests on each ``clk`` edge around a release and
judges each by the edge at which the core takes it. The core takes a request
at the third ``clk`` edge after the ``pclk`` edge that registers it. In
``core_reset`` a start and a ``TAG`` write are taken at each edge from R-4 to
R+5, where R is the release edge, and must be refused up to R and served from
R+1. A start served right after the release must raise ``cor_ready`` as many
edges after its take as in normal operation, with beat 0 accepted at that edge.
``apb_reset`` adds 20 APB resets, each with a ``CONFIG`` read or ``TAG`` write
sampled at one ``pclk`` edge from the first after the rise to R+6, and
``reset_sweep`` fails unless it reached every edge from entry-3 to entry+3 and
R-4 to R+5.

``make test-bench-faults`` patches a copy of ``rtl/`` for each case in
``tests/cases/bench_*.patch`` and requires the listed runs to fail with the
listed line. The old testbench (``tb/e5acq_tb.sv`` at ``81cc91c``) passed all
12 runs on each of these copies, and the new one fails:

=================================  ====================================================================
RTL copy                           First failing line
=================================  ====================================================================
release one edge late              ``[core_reset] start taken at R+1, R the release edge: pslverr 1,
                                   expected 0``
core served one edge early         ``[core_reset] start taken at R+0, R the release edge: pslverr 0,
                                   expected 1``
APB side served one edge early     ``[apb_reset] TAG write sampled at pclk edge 992, release 995: ...
                                   ended at 999, expected 1000``
refused 8 cycles after release     ``[core_reset] TAG write taken at R+5, R the release edge:
                                   pslverr 1, expected 0``
=================================  ====================================================================

The sweeps hold in zero delay and at the runs' ``pclk`` phases only. The edge
at which the core takes a request follows from the plan's two-flop
synchronizer, which the interface document does not state in edges.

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

The direct checks of the zero-input and single-lane passes (``ties``),
``saturation``, ``limits``, ``tail`` and ``ghost`` now read the beats taken
from ``pk_data`` and require all eight first. ``STATUS`` is compared with its
expected value at the exact edge at which the core takes each read, with reads
in the drain and in held and unheld reports. ``tail`` reads it at n, n+1, n+15,
n+16, n+23 and n+24, expecting 3, 1, 1, 5, 5 and 0. In the ``refused`` run the
abort after the last beat executes at n+6 and must leave no ``pk_valid``, no
report beat, an idle engine and ``STATUS`` 0, as must the aborts of the
insertion sweep from n+8 to n+14.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - RTL copy
     - First failing line of the new testbench
     - Old testbench
   * - ``busy`` masked in the drain
     - ``[tail] STATUS taken at clk edge 30631: 00000000, expected 00000001``
     - passed
   * - ``STATUS`` one edge late
     - ``[tail] STATUS taken at clk edge 41091: 00000001, expected 00000005``
     - passed
   * - lanes ignore the flush
     - ``[refused] abort at n+6: pk_valid high at 8 edges, 8 report beats taken, expected none``
     - caught later, in ``abort_last``
   * - report fields flipped
     - ``[ties] zero input: rank 0 bin 257 hyp 0 key 2 ...``
     - not run
   * - lane lists never cleared
     - ``[ghost] bin 300 of the previous pass reported again``
     - not run

The guard that all eight beats arrived was seen to fail once on a wrong
expectation (nine beats) in a copy under ``build/``, since a design that sends
fewer beats fails the protocol checks first. No ``STATUS`` read can fall
between a start and the rise of ``cor_ready``, so the armed value is checked
in the drain only, where it is the same.

Held APB request during an APB reset (F5)
-----------------------------------------

A checker bound into ``acq_apb_if`` fails when the held address, direction or
write data change at a ``pclk`` edge at which the retimed APB reset is low. On
the RTL before the change, ``make bench`` failed 11 of the 12 runs::

    %Error: apb_hold_check.sv:19: Assertion failed in e5acq_tb.dut.u_apb_if.u_hold_check: held APB request changed inside the APB reset: address 000 write 0 data 00000000 became 008 1 122483aa

and ``apb_reset`` counted 19 such changes. After the change every run and
``make xcheck`` pass, and a copy with the change undone fails again
(``make test-bench-faults``). The sign-off command's testbench may not read
inside the design, so the checker runs in ``make bench`` and ``make xcheck``
only. The RTL is frozen again at ``21792a1``.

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
Mean ``clk`` insertion, SS     191.0 ps   220.8 ps   220.9 ps   199.1 ps
=============================  =========  =========  =========  ==========

The figures of ``eco-l4-6`` and ``eco-l4-7`` are from the sign-off command's
``slack`` and ``clocks`` checks on those layouts. Those of ``eco-l4-5`` are the
flow's own at finish and the clock check's, as the sign-off command was not
run on it. The stage margins on ``eco-l4-7`` are 64.4 of 85 ps, 29.1 of 40 ps
and 3.1 of 10 ps.
