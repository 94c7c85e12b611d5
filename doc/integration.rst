Integration notes
=================

``e5acq`` is delivered as a hard block with its own supply pins, and the chip
top connects it by abutment of its port budgets, not by flat timing. This
document collects what the top and the software must do. Ports, registers and
reset behaviour are specified in the Interface document.

Views
-----

The views for the top are written by ``make views`` from the finished layout.
The abstract and the Liberty views are committed, and every sign-off run checks
that they equal the ones that it rebuilds. The netlist, the parasitics and the
GDS are built by ``make handoff`` and are not committed.

========================  ==================================================
View                      Content
========================  ==================================================
``views/e5acq.lef``       abstract: outline, pins, obstructions
``views/e5acq_SS.lib``    ``func`` mode at SS, 0.63 V, 100 C, for setup
``views/e5acq_TT.lib``    ``func`` mode at TT, for power and typical timing
``views/e5acq_FF.lib``    ``func`` mode at FF, for hold
``e5acq.v``               routed netlist with tap cells, without fill
``e5acq_SS.spef`` etc.    parasitics of the routed layout at each corner
``e5acq.gds``             layout, with the register file as a black box
``e5acq_func.sdc``,       the block's own constraints in both modes
``e5acq_shift.sdc``
========================  ==================================================

Each Liberty view holds the block's ports with setup and hold arcs for the
inputs and clock-to-output arcs for the outputs, timed on the routed layout
with extracted parasitics and the block's 5% OCV derate. The block's clock
insertion is held as a clock tree arc of ``clk`` and ``pclk``, which a timer
counts only with propagated clocks. The output arcs are written without the
derate, so the top applies its own OCV derate to the view as to any cell. With
that, the SS view agrees with the block's flat timing within 0.1 ps at one input
and one output of each interface (``make compare-views``).

The views model the ``func`` mode only, with ``scan_en`` low. The block's shift
mode is timed at sign-off with the block's own constraints, and the top must time its
scan ports against the shift budgets in "Port budgets" below.

The top must still do what the views do not carry:

* balance its clocks to the block's ``clk`` and ``pclk`` pins, counting the
  block's own insertion (below);
* connect ``VDD`` and ``VSS`` to the block's M9 pins and keep its own supply
  drop within the block's share;
* route nothing on M8 or M9 over the block, and route over it on M7 only in
  the reserved bands.

Release 1.1
~~~~~~~~~~~

Release 1.1 is release 1.0 with ECO 1, which adds ``STATUS.done``. Its views
are committed under ``views/eco1`` and written by ``make eco-views`` with the
same scripts. The abstract equals the 1.0 abstract line for line, so the top's
floorplan, pins, blockages and M7 bands do not change. The Liberty views have
the same pins and arcs. At SS 58 of their 2,218 arcs differ from 1.0 by more
than 0.5 ps and 1%, all of them setup and hold arcs of inputs, the largest
+4.5 ps on ``cor_data[214]``, and one early clock-to-output arc of
``apb_prdata[28]`` by -1.8 ps. No late clock-to-output arc and no clock tree
arc moved beyond that tolerance, and the clock insertion below is unchanged
(``make eco-lib-compare``, record "ECO 1: STATUS.done"). The top that used the
1.0 views must time again with the 1.1 views, and its clock balance stands.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the 1.2 GHz speed grade of release 1.1, the same function with
``clk`` at 833 ps, laid out afresh (plan, "Speed grade at 1.2 GHz"). It drops
into the same slot. Its abstract equals the 1.0 abstract byte for byte, so the
top's floorplan, pins, blockages, M7 bands and supply pins do not change. The
port budgets keep their absolute values, so the correlator stream and the peak
report now leave the top 400 ps and 550 ps of an 833 ps cycle, and the APB
crossings inside the block are bounded to 833 ps. The grade's views are
committed under ``views/e5acq_1200`` and its hand-off constraints are
``constraints/e5acq_1200_func.sdc`` with the block's shift constraints.

A top that takes the grade must time again with its views and balance its
clock to the grade's insertion, which is shorter than 1.0's:

=========  ===================  ===================  ===================
Clock      Corner               Release 1.0 and 1.1  1.2 GHz grade
=========  ===================  ===================  ===================
``clk``    SS                   220.9 ps             204.2 ps (195.5 to 212.3)
``clk``    FF                   131.9 ps             125.2 ps (115.8 to 132.9)
``pclk``   SS                   52.5 ps              53.7 ps
``pclk``   FF                   31.8 ps              32.5 ps
=========  ===================  ===================  ===================

The grade's figures come from ``make GRADE=1200 check-clock`` on the layout of
run g1200-8. The block draws 109.7 mW at the workload at TT, with 1.8 mW for
each macro (release run ``signoff-12``), against 91.8 mW for release 1.1, and
its own static drop is 1.75% of the supply, against 1.46%. The top's drop to the
block's pins must therefore stay within 0.25% per rail, where 1.0 and 1.1 left
it 0.54%, and the top's own drop grows with the block's higher current, so the
chip grid must be checked again against these figures. Both rest on the
register file's typical view and are estimates.

Release 1.3
~~~~~~~~~~~

Release 1.3 is the low-power configuration ``e5acq_lp``: release 1.1's
function at 1.0 GHz, laid out afresh with a clock gate for the current banks
(plan, "Low-power configuration"). Its abstract equals the 1.0 abstract byte
for byte, and it takes 1.0's ``func`` and ``shift`` constraints unchanged, so
the top's floorplan, pins, blockages, M7 bands, supply pins and port budgets do
not change. Its views are committed under ``views/e5acq_lp``. Nothing changes
for software.

Every Liberty arc differs from release 1.1's, so the top must time again with
the new views and balance its clock to the new insertion:

=========  ======  ===================  ===================
Clock      Corner  Release 1.1          Release 1.3
=========  ======  ===================  ===================
``clk``    SS      219.6 ps             208.1 ps
``clk``    FF      131.5 ps             124.2 ps
``pclk``   SS      52.2 ps              53.7 ps
``pclk``   FF      31.6 ps              32.5 ps
=========  ======  ===================  ===================

The figures are the sign-off runs' mean clock arrivals at the registers
(``signoff-15`` for release 1.1, ``signoff-18`` for 1.3). The clock pin
capacitance of ``clk`` rises from 9.9 to 12.2 fF. ``make lp-lib-compare``
compares the views arc by arc and sums the differences up by port and arc
(``build/lp/lib_compare/CORNER.summary.txt``). At SS the largest differences
are on the outputs' clock-to-output arcs, which fall by 67 to 278 ps at the
largest slew and load of their tables, and on the setup and hold arcs of
``cor_data``, which move by -138 to +115 ps at the corners of their tables.
The register files inside the block are clocked up to 75 ps before the
register mean, which the top does not see.

The paths between registers are repaired to the flow-to-sign-off correlation
alone, without the 6 ps that 1.0 and the grade keep for a top that times the
block flat (design review, P2), and the worst of them reads +8.2 ps at FF in
``signoff-18``. A top that times this configuration flat must therefore check
the block's internal hold in that timing. The port paths keep the 6 ps and
read at least +14.5 ps at sign-off. The block draws 83.40 mW at the workload
at TT, against 91.76 mW for release 1.1, and its own static drop is 1.27%,
against 1.46%, both estimates on the register file's typical view.

Release 1.4
~~~~~~~~~~~

Release 1.4 adds the three-lane derivative ``e5acq_l3``, a smaller engine
with a 384-bin window for a receiver that needs no more (plan, "Three-lane
derivative"). It keeps release 1.3's ports, registers, report format, clocks
and ``func`` and ``shift`` constraints, and reports bin indices up to 383
(Interface, "Three-lane derivative"). Its views are committed under
``views/e5acq_l3``, and its Liberty views are written with the inputs of a gate
that carry one signal timed one at a time, the fix that the record of the
1.2 GHz grade found for ``pk_ready``. The views of releases 1.0 to 1.3 stay
as committed, and that fix stays open for them.

The abstract is a new outline of 157.248 x 112.32 um (17,662 um2), 1.4 wide
to 1 high, against 178.794 x 127.71 um. The pins keep their edges and layers:

================  =====================================  =====================================
Pins              Release 1.3                            Three-lane derivative
================  =====================================  =====================================
``cor_*``         west edge, spread over the height      west edge, 4.19 to 108.11 um, slot 3
                                                         (``cor_data[255:192]``) unread
``pk_*``          east edge, 40 um span at mid-height    east edge, 58.13 to 76.14 um
``pclk``,         north edge, 20 um span at the centre   north edge, 94.19 to 114.06 um, over
``presetn``,                                             the boundary of lanes 1 and 2
``apb_*``
``clk``,          south edge, 40 um span at the centre   south edge, 58.76 to 98.60 um
``rst_n``, scan
``VDD``, ``VSS``  M9                                     M9
================  =====================================  =====================================

The M7 reservation keeps a third of the derivative's own tracks, 832 of 2,457,
in 26 bands with the period of 6.144 um (96 tracks) and the first track at
x = 0.016 um. The first band is 0.000 to 2.032 um, and band ``n`` (1 to 25)
is 6.144 ``n`` - 0.016 to 6.144 ``n`` + 2.032 um, so the last ends at
155.632 um, 1.616 um inside the east edge. The abstract obstructs M7 between
the bands and every other used metal over the whole block, as for 1.0
(``make GRADE=l3 check-abstract``).

The top balances its clock to the derivative's insertion, the sign-off run's
mean clock arrival at the registers:

=========  ======  ===================  ===================
Clock      Corner  Release 1.3          Three-lane
                   (``signoff-19``)     (``signoff-23``)
=========  ======  ===================  ===================
``clk``    SS      208.1 ps             212.5 ps
``clk``    FF      124.2 ps             126.6 ps
``pclk``   SS      53.7 ps              55.9 ps
``pclk``   FF      32.5 ps              34.2 ps
=========  ======  ===================  ===================

Every path, between registers too, keeps the 6 ps of hold at FF for a top that
times the block flat. Sign-off reads +10.4 ps between registers and +19.0 ps
on the port paths in both modes (``signoff-23``, ``make GRADE=l3
check-register-hold``). The block draws 62.84 mW at the workload at TT, and
its own static drop is 1.38%, so the top keeps its drop to the block's pins
within 0.62%. Both figures rest on the register file's typical view and are
estimates. The engine's testbench passes 10 of its 12 runs at three lanes,
because two runs assume four lanes (record "Three-lane derivative"), so the
derivative is not signed off and stands as open.

Placement at the top
--------------------

The block is a rectangle 1.4 wide to 1 high, with the correlator stream on the
west edge, the peak report on the east edge, APB on the north edge, and
``clk``, ``rst_n`` and the scan ports on the south edge. Signals use M2 to M7.
The block keeps a third of its M7 tracks free in evenly spaced vertical bands
over its whole height, so that the top can route its RF sample buses and fabric
across it. M8 and M9 carry the block's supply mesh, and ``VDD`` and ``VSS`` pins
are on M9. The top must not route signals over the block on M8 or M9.

The bands lie on the M7 track grid of the block (pitch 0.064 um, first track
at x = 0.016 um in block coordinates). In block coordinates they are:

==================  ==========================================================
Band                Extent in x
==================  ==========================================================
first               0.000 to 2.032 um (tracks 0 to 31, cut at the west edge)
band n, n = 1..28   6.144 n - 0.016 to 6.144 n + 2.032 um (32 tracks)
last, n = 29        178.160 to 178.794 um (10 tracks, cut at the east edge)
==================  ==========================================================

There are 30 bands with a period of 6.144 um (96 tracks), 938 of the 2,794
tracks in all. The abstract LEF obstructs M7 only between the bands, in 29
strips that end 0.016 um short of each band, where the block's own wires beside
the band end. The strips carry a design rule width of 0.032 um, because the
block's wide M7 straps stand more than the wide spacing away from every band,
so the top can use every track of a band, its edge tracks included. Every other
layer that the block uses is obstructed over the whole block.
``make check-abstract`` holds the written LEF to this.

Power
-----

The block's static drop is judged from its own M9 supply pins as ideal
sources. Drops of the levels add, so the chip grid must bring the supply to
those pins within the part of the specification's 2% per rail that the block
leaves. On run ``signoff-5`` the block drops 1.46% (10.2 mV) at the workload's
power of 91.0 mW, which includes 1.5 mW for each macro, so the top keeps its
own drop to the block's pins within 0.54%. The macro power rests on a typical
view only and is an estimate.

Clocks and resets
-----------------

``clk`` is 1.0 GHz and ``pclk`` 100 MHz, asynchronous to each other. The block
has its own clock trees, and its port budgets count from the mean clock arrival
at its registers, so the top balances its clock to the block's clock pins like
any register, with the insertion delay below added. The Liberty views carry
the same insertion as their clock tree arcs.

=========  =========================  =========================
Clock      Insertion at SS            Insertion at FF
=========  =========================  =========================
``clk``    220.9 ps (211.5 to 227.6)  131.9 ps (126.7 to 138.4)
``pclk``   52.5 ps (51.9 to 53.1)     31.8 ps (30.9 to 32.4)
=========  =========================  =========================

The figures are the mean arrival at the registers and macro clock pins, with
the earliest and latest sink, from ``make check-clock`` on the layout of run
``signoff-7``. ``rst_n`` and ``presetn`` may be asserted asynchronously and
released in any relation to their clock, because each passes a two-flop reset
synchronizer inside the block. The synchronizer is followed by two retiming
flops, so the block's outputs change on clock edges only. The block enters
reset at the second edge of its clock after the reset input falls and leaves
it at the fourth edge after the rise, so the clock must run for a reset to take
effect. A short reset pulse still holds the block in reset for two cycles or
more. At power-up ``presetn`` must be low for four ``pclk`` edges before
``rst_n`` rises (Interface, "Power-up").

Port budgets
------------

The block leaves the following share of each cycle to the top. The adjacent
correlator block and the allocator must meet them.

=====================  ===========  ============  ============================
Interface              Input delay  Output delay  Load
=====================  ===========  ============  ============================
Correlator stream      400 ps       400 ps        2 fF
Peak report            550 ps       550 ps        5 fF
APB (on ``pclk``)      4.5 ns       4.5 ns        5 fF
Other ports            400 ps       400 ps        2 fF
Shift mode, all ports  4 ns         4 ns          as above
=====================  ===========  ============  ============================

Every input is characterized with a ``BUFx4_ASAP7_75t_L`` driver.

Software
--------

A pass is set up while ``STATUS.busy`` is low: write ``CONFIG``, ``TAG``, both
pilot codes and the symbols, then write ``CTRL.start``. The correlator then
streams ``128 * 20 * N`` beats, starting at beat 0 of the block whose code
phase is ``phase0``. The report arrives 16 cycles after the last beat, and
``busy`` falls when its last beat is taken. A start is refused while ``busy``
is high. An allocator that holds ``pk_ready`` low therefore keeps ``busy``
high and delays the next pass by as long as it holds the report. After an abort or a core reset, the correlator restarts at beat 0 of a
block with the next pass, and the allocator drops a report that ended without
its last beat.

From release 1.1 software can read ``STATUS.done`` once ``busy`` is low: 1
means that the last pass ended with its whole report taken, 0 that it was
aborted, that the core was reset, or that no pass has ended since the core's
reset. Software written for 1.0 that finds the engine idle by comparing the
whole of ``STATUS`` with 0 must test ``busy`` alone, because ``STATUS`` now
reads 0x8 after a pass that ended with its whole report.

Test
----

In shift mode ``scan_en`` is high, both clocks run at 100 MHz and both resets
are held high. Chains 0 to 14 are on ``clk`` and chain 15 on ``pclk``. The
four reset synchronizer flops are not on a chain. The ASAP7 scan flop has only
an inverted output, so the data on a chain is inverted at every scan flop, and
the pattern generator must account for it. In release 1.1 chain 7 holds
570 flops, one more than in 1.0, with the new flop ``u_regs.done`` ahead of
``u_regs.g_symbol[15].word[7]``.
