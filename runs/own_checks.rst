Own layout checks
=================

Three targets of the specification are judged by the project's own scripts,
because the sign-off command does not measure them: the scan chains in shift
mode, the SLVT share and the clock tree's skew and insertion delay. Each runs
from ``make`` (``check-scan``, ``check-vt``, ``check-clock``, or all three as
``own-checks``) on the finished layout in ``build/pnr`` and never starts a
stage of the flow. Each has a ``test-`` target that runs it on a faulty copy of
its input from ``tests/cases`` and passes only when the check fails there.

Results on ``finish-l4-2``
--------------------------

=================================  ================  ==============  ======
Check                              Figure            Limit           Result
=================================  ================  ==============  ======
Scan shift, chains delivering      16 of 16          16              pass
SLVT share of standard cells       2.0% (843 cells)  35%             pass
Skew of ``clk`` at SS              26.7 ps           30 ps           pass
Skew of ``clk`` at FF              18.7 ps           30 ps           pass
Latest ``clk`` sink at SS          208.0 ps          250 ps          pass
Latest ``clk`` sink at FF          126.7 ps          150 ps          pass
Skew of ``pclk`` at SS and FF      1.0 and 1.3 ps    30 ps           pass
Latest ``pclk`` sink at SS and FF  52.7 and 32.2 ps  250 and 150 ps  pass
=================================  ================  ==============  ======

The shift simulation runs the final netlist from power-up in four states,
with the kit's cells made from its Liberty at run time and the clock gates
modelled by the project. ``scan_en`` is 1, both clocks run at 100 MHz and
both resets are held inactive. Every chain carries 256 or more random bits
after it has filled::

    chain  8   570 flops  true      256 bits  pass
    chain 15    80 flops  true      746 bits  pass
    SCAN PASS: 16 chains, 8624 flops, 826 shifts

The trace of the netlist found the chain lengths of the flow's report, 569 or
570 flops on ``clk`` and 80 on ``pclk``. Chain 8 passes two inverters between
its flops, so its output polarity is taken from the trace and not from the
flop count alone.

The SLVT share counts standard cells without fill, tap cells or macros, 43,009
of the 215,839 instances, of which 843 are SLVT and none RVT.

Clock arrivals are taken at every register and macro clock pin, as the mean
of the early and late arrival, from the final DEF and its extracted SPEF with
both corners in one session::

    clk   SS     registers   8546    181.3    198.0    208.0     26.7
    clk   SS     macros        40    190.4    193.1    196.0      5.6
    clk   FF     registers   8546    108.0    118.7    126.7     18.7
    clk   FF     macros        40    112.9    116.3    120.3      7.4

The skew limit holds the tree to the 30 ps of setup uncertainty that synthesis
and placement set aside for it, and the insertion limits keep the derate loss
on paths across the block's boundary within that uncertainty. Their reasons
stand beside them in ``scripts/check_clock.tcl``.

Faulty inputs
-------------

====================  ======================================  =============================================
Target                Input                                   Failure
====================  ======================================  =============================================
``test-check-scan``   ``scan_in[2]`` and ``scan_in[3]``       chains 2 and 3: "delivers scan_in[3] after
                      exchanged at their input buffers        569 shifts", and no path to their own output
``test-check-vt``     scan flops, hold buffers and            43.7% SLVT (18,810 cells)
                      ``INVxp67`` turned into SLVT
``test-check-clock``  latest ``clk`` sink at SS moved to      insertion 262.0 ps and skew 80.7 ps at SS
                      262 ps in the report
====================  ======================================  =============================================

A missing netlist, DEF, SPEF or report, an unread line, a component count
that differs from the DEF's header and a simulator that ends without
``SCAN PASS`` each fail the check.

Not checked
-----------

The shift simulation has no delays, so hold on the scan paths rests on the
shift-mode timing of the sign-off command. Capture cycles and fault coverage
are not simulated. The clock gates' own clock pins are not counted as sinks,
because the tree builder starts gated branches early on purpose. The clock
limits apply to ``pclk`` unchanged, which its 10 ns period leaves far from
binding.
