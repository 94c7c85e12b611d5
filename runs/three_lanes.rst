Three-lane derivative
=====================

The three-lane derivative ``e5acq_l3`` is the low-power configuration's RTL
with ``LANES`` = 3 (plan, "Three-lane derivative"). This record gives its cell
counts against the estimate, the runs that set its floorplan, margins and hold
target, the trials that tried each lever of release 1.3 off on its layout, and
the result. All layouts ran at 8 threads unless a trial says otherwise. The flow gave
the same layout at 4 and 8 threads where both were run (l3-12 and l3-13).
The final layout is l3-19, judged in run ``signoff-23``.

Cell counts
-----------

The limits put the derivative at about 37,500 placed cells, three quarters of
the requirements' 50,000, with a ceiling of 75,000.

=====================================  ============  ============  ===================
Figure                                 Estimate      Release 1.3   Derivative (l3-19)
=====================================  ============  ============  ===================
Synthesized cells (``synth_cells``)    (none)        34,577        26,785
Placed cells (``placed_cells``)        37,500        39,922        31,200
Registers                              (none)        8,633         6,811
Register files                         15            20            15
=====================================  ============  ============  ===================

The derivative has 78% of release 1.3's placed cells, and 17% fewer than the
estimate. The lane logic scales with the lanes, while the register file,
sign sequencer, APB interface and merge do not. The figures of release 1.3
are those of ``signoff-19``, and the derivative's those of ``signoff-23``.

Testbench at three lanes
------------------------

The locked testbench and model read ``LANES`` from the package. At three lanes
10 of its 12 runs pass on the RTL, and both netlists give the same results
(``signoff-23``, bench and gatesim). The throughput figure is 1.0 beats per
cycle. The two failing runs fail through the testbench's own faults:

* ``refused`` places the signals of its weak passes after an abort at bins
  ``LANES * (70 + 5 * index + variant % 3) + (index + variant) % LANES``. At
  three lanes one of them is bin 243, which is also one of the run's strong
  bins, and the run fails any report that holds a strong bin::

      [abort_last] pass after an abort at beat 100 of the last block reports rank 4 bin 243 hyp 0 key 50 last 0 tag 74ca1af0, its tag is 74ca1af0

  The report is the weak pass's own, with its own tag.
  ``make test-l3-refused-probe`` moves the weak bins two beats on (70 to 72)
  in a copy of the testbench, and ``refused`` then passes on the same RTL.
* ``tail`` places signals at bins 500 and 511 and expects them in the report,
  but a three-lane window ends at bin 383::

      [tail] bins 500 and 511 missing from the report

Coverage and mutants need every run to pass, so sign-off runs neither. The six
rows of ``tb/pending`` list these items, and the derivative stays open on them.
For an estimate only, a scratch copy of the configuration without the two
runs gave 100% of lines and branches, and its mutant run caught 27 of 30
mutants and 15 of 20 control mutants, above the 85% and 70% of the limits.
Lane 2's ``cur_read`` stuck at 1 survived there, as mutant 28 does in the
low-power configuration. This is not a sign-off figure.

The current bank gate check (``tb/cur_gate_check.sv``) runs under
``make l3-bench`` beside the testbench. ``make test-l3-cur-gate-check`` applies
mutant 28 (lane 2's ``cur_read`` stuck at 1) and an enable without the read
term to the three-lane copy, and the check fails on both::

    cur_read_stuck: +test=gaps +seed=2 caught
        BENCH FAIL cur_gate lane 2 at 47.500 ns: enable 1, expected 0 (read 0, write 0, reset 0)
    cur_gate_no_read: +test=gaps +seed=2 caught

Floorplan
---------

The outline comes from the block's rule at 52%, as the plan derives it. The
first layout, l3-1, took the low-power configuration's RC table and placed
the APB gap on the boundary of lanes 0 and 1, where the lanes' current banks
stand over their own slices. The placer then put the register file (831 cells)
and the sign sequencer (156 cells) into the 40 um gap between the current banks
of lanes 1 and 2 (median x 105 and 99 um), and left the APB interface's 80
cells alone under the pins (57.5 um), 48 um away. With the gap on the boundary
of lanes 1 and 2 (l3-12), the four control units share one column under the
pins:

================  ============================  ============================
Unit              Gap at lanes 0 and 1 (l3-6)   Gap at lanes 1 and 2 (l3-19)
================  ============================  ============================
``u_apb_if``      57.5 um                       108.2 um
``u_regs``        105.2 um                      109.5 um
``u_sign_seq``    99.3 um                       109.0 um
``u_merge``       106.7 um                      109.5 um
================  ============================  ============================

The figures are the medians in x of each unit's named cells in the layout's
final DEF. l3-6 had 4,695.2 um2 of cells and 1,825 hold buffers, and l3-12,
the first layout with the gap at lanes 1 and 2, 4,705.1 um2 and 1,763. The
derivative keeps the gap at lanes 1 and 2. The merge sits at two thirds of
the width rather than at the east edge, and drives the report pins over about
47 um. Its output paths are inside their 550 ps budget with the rest (setup
+154.0 ps at SS, ``signoff-23``). The lane units on l3-19, by the same
medians:

======  ==============  ==============  ===============  ==============
Lane    ``u_wipe``      ``u_coh``       ``u_diff_path``  ``u_peak``
======  ==============  ==============  ===============  ==============
0       7.3 um          12.2 um         32.4 um          49.3 um
1       43.9 um         56.8 um         63.1 um          84.0 um
2       107.4 um        129.7 um        136.8 um         104.1 um
======  ==============  ==============  ===============  ==============

The slices run from 2.16 to 53.14, 104.11 and 155.09 um. The coherent adders
and the differential paths stay over their own slices. The lane lists of
lanes 0 and 2 are drawn towards the merge, lane 0's into the north row's gap
beside lane 1 (at 93.7 um in y), and the wipe stage of lane 1 sits in lane 0's
slice, towards the correlator pins.

RC table and stage margins
--------------------------

``make GRADE=l3 rc-table`` fitted ``flow/e5acq_l3/asap7_rc.tcl`` to the
extraction of l3-1 (3,244 nets). With it the tree of l3-6 came out at 454
buffers against 576 with the low-power configuration's table, and
``make GRADE=l3 check-rc`` holds it on the final layout.

The setup margins of the low-power configuration (103, 65 and 21 ps) were
first kept. ``make GRADE=l3 check-margins`` measured these largest losses:

======  ======================  ========  ========  ========  ========  ========
Stage   Views                   l3-1      l3-6      l3-13     l3-14     l3-19
======  ======================  ========  ========  ========  ========  ========
place   place/tree              66.7      86.7      112.7     65.0      65.0
cts     cts/global_start        28.5      20.9      20.3      21.8      21.8
route   global/extracted        15.9      3.5       4.6       13.4      13.4
======  ======================  ========  ========  ========  ========  ========

On l3-13 the placement loss of 112.7 ps (at
``g_lane[0].u_lane.u_diff_path.current_round[42]``) broke the 103 ps margin,
and the check failed. The placement margin is 136 ps, 20% above that loss,
and l3-14 and l3-19 lost 65.0 ps there. The tree and routing margins stay at
65 and 21 ps, more than 20% above every loss measured. The larger placement
margin made the placement stage's repair work on more paths: cell area fell
from 4,705.1 to 4,676.9 um2 and setup at the finish rose from +123.3 to
+148.0 ps, but SLVT cells rose from 723 to 2,378 (7.6% of the cells). On
l3-19 the SLVT cells leak 0.022 mW in all at TT, against 0.009 mW on l3-6
with 797 (power breakdowns). A trial with 104, 35 and 20 ps on the
earlier floorplan (l3-11) moved the placement, and the tree grew from 454 to
555 buffers (4,744.5 um2 against 4,695.2), so the smaller tree and routing
margins were not taken.

Hold target
-----------

Hold is repaired once, in the ECO stage, to 9.9 ps between registers and
13.6 ps at the ports. ``make GRADE=l3 hold-correlation`` compares the flow's
FF hold on the finished layout with sign-off's, on its 1,000 worst hold ends,
and stops unless the sign-off run timed that layout. The same script was run
over all 15,014 hold ends as well:

===========  =====================  =================  =================  =================
Layout       Sign-off worst         Flow less          All register       All port ends,
                                    sign-off, 1,000    ends, max          max
                                    worst, max
===========  =====================  =================  =================  =================
l3-14        +10.4 ps               +3.50 ps           +5.08 ps           +7.53 ps
l3-19        +10.4 ps               +3.51 ps           +5.08 ps           +4.76 ps
===========  =====================  =================  =================  =================

No port path is among the 1,000 worst ends. The register margin of 9.9 ps is
the plan's 6 ps on top of 3.9 ps, which covers the 1,000 worst ends here and
the low-power configuration's 3.85 ps. l3-14 repaired the port paths to the
low-power configuration's 12.2 ps, which rested on its own 6.18 ps of port
correlation. The derivative's port paths read up to 7.53 ps above sign-off on
l3-14, so l3-19 repairs them to 13.6 ps. Ends further from the worst read up
to 5.08 ps above sign-off, and ``make GRADE=l3 check-register-hold`` holds the
result itself. On ``signoff-23`` it reads +10.4 ps between registers and
+19.0 ps on the port paths in ``func`` and in ``shift``, against the 6 ps
that it requires.

Hold buffers and power
----------------------

Run ``hold-l3-1``: ``make hold-report CONFIG=e5acq_l3`` on l3-19 with its
hand-off parasitics. Of the 1,738 hold buffers, 1,557 come from the ECO
stage's repair, and 165, 12 and 4 from the setup repairs of the routing, tree
and placement stages, whose logs show the router's setup repair inserting
them (RSZ-0032), as in the low-power configuration. The column "with" is the
worst end's slack with the buffers at any mode and corner, in ps. The mode
with ``scan_en`` free, which no sign-off mode times, reads its worst end at
+10.9 ps at FF.

================================  =======  =====  ======  ======
Class                             Buffers  Ends   Area    With
================================  =======  =====  ======  ======
scan shift                        404      373    25.40   13.5
scan enable                       4        2      0.26    29.0
register to register, one unit    518      514    30.28   15.9
register to register, two units   109      86     6.37    15.6
macro pins                        284      282    17.42   19.5
input port to register            419      237    26.39   19.2
all                               1,738    1,494  106.13
================================  =======  =====  ======  ======

``make power-breakdown CONFIG=e5acq_l3`` splits the 62.84 mW of ``signoff-23``
by class and adds up to the run. The register files take 53.08 mW, of which
22.50 mW are the limits' 1.5 mW a macro and 26.66 mW the current banks'
internal power. The clock tree takes 2.45 mW, the flops' clock pins 2.36 mW,
the flops' data 1.79 mW, and the 1,738 hold buffers 0.29 mW.

Levers
------

Each layout lever of release 1.3 was turned off alone in a copy of the flow
folder, on the configuration of l3-14 (l3-15 to l3-18), which differs from the
final one only in its port hold margin, and on the earlier floorplan with the
gap at lanes 0 and 1 (l3-7 to l3-10, and l3-2 to l3-5 with the low-power
configuration's RC table). In the two later sets every lever pays.

============  =======================================  ===========  ==========  ==========  =========  ======
Run           Lever off                                Cell area    Hold        Tree        Setup      Hold
                                                       (um2)        buffers     buffers     (ps)       (ps)
============  =======================================  ===========  ==========  ==========  =========  ======
l3-14         none                                     4,676.9      1,706       460         +148.0     +10.9
l3-15         hold repaired at the tree, routing and   4,751.6      3,010       460         +148.2     +11.7
              ECO stages (10, 5 and 9.9 ps)
l3-16         register files clocked by the tree       4,774.8      3,206       460         +149.0     +11.7
              alone
l3-17         chains left in their placement order     4,769.9      3,099       460         +137.8     +9.9
l3-18         24 sinks a leaf                          4,724.0      1,721       604         +144.2     +10.8
l3-6          none (gap at lanes 0 and 1)              4,695.2      1,825       454         +126.0     +12.0
l3-7          hold at every stage                      4,756.4      2,746       454         +121.6     +13.2
l3-8          register files clocked by the tree       4,728.6      2,257       454         +107.8     +12.0
l3-9          chains in placement order                4,781.5      3,146       454         +128.6     +10.0
l3-10         24 sinks a leaf                          4,729.7      2,257       504         +124.8     +11.4
l3-1          none (low-power RC table)                4,736.1      1,914       576         +127.8     +10.9
l3-2          hold at every stage                      4,806.0      3,014       576         +123.0     +11.5
l3-3          register files clocked by the tree       4,768.8      2,257       576         +120.5     +11.1
l3-4          chains in placement order                4,825.6      3,160       576         +133.0     +10.0
l3-5          24 sinks a leaf                          4,727.0      2,001       559         +120.6     +11.6
============  =======================================  ===========  ==========  ==========  =========  ======

Setup and hold are the flow's own figures at the end of the finish stage. The
trials ran at 3 or 4 threads. In the first set, with the low-power table, 24
sinks a leaf went against the lever: it built 559 tree buffers against 576
and cost 9.1 um2 less. With the derivative's own table, 30 sinks built the
smaller tree in both later sets, so the derivative keeps 30. In l3-19 the
register files are clocked early by 9 tree cells moved up, with the target at
81.1 ps at FF, and the chains are stitched again with 5,934 links moved.

The current bank gate is an RTL lever and was not taken out of a layout. The
power breakdown of ``signoff-23`` shows what it saves. The six current banks
take 26.66 mW of internal power, where six banks clocked every cycle would
take 12 clock pins at 1.345 pJ a transition, two transitions a cycle, that is
32.28 mW. The gate thus saves about 5.6 mW of the derivative's 62.84 mW.

Result
------

``signoff-23`` (SIGNOFF OPEN on the four testbench items above, every other
check passed) on l3-19:

==========================  ========================  ===================
Figure                      Bound                     l3-19
==========================  ========================  ===================
Die                         at most 18,000 um2        17,662 um2
Placed cells                at most 75,000            31,200
Standard cell area          (none)                    4,678.8 um2
Power, TT workload          (none)                    62.84 mW
Setup, SS, ``func``         met                       +154.0 ps
Hold, FF, both modes        met, and 6 ps kept on     +10.4 ps
                            every path
Static IR drop              2% per rail               1.38% (estimate)
Throughput                  at least 1.0 beat a       1.0
                            cycle (goal)
==========================  ========================  ===================

What was not done
-----------------

The coverage and mutant runs of the derivative did not run at sign-off,
because two testbench runs fail, and the scratch estimate above is no
sign-off figure. The current bank gate was not measured by a layout without
it. The power of the lever trials was not measured, only their area and
buffers, and the lever trials were not repeated on l3-19. The flow's thread
count was compared only on l3-12 and l3-13 (4 and 8 threads, the same
layout), and l3-1 was repeated exactly at 8 threads. No sign-off mode times
hold at the scan enable pins (design review, L3).
