Stage margins
=============

Placement, clock tree and routing each repair setup to a margin of their own,
set in ``flow/e5acq/margins.tcl``. A margin must cover the slack that the
endpoints lose to the next stage before that stage repairs them again.
``make check-margins`` measures that loss on the final run, by timing the saved
databases as their stages timed them:

======  ====================================  ==========================================
Margin  End of the stage, after its repair    Start of the next stage, before its repair
======  ====================================  ==========================================
place   ``2_place``, placement estimate,      ``3_1_tree``, tree built, placement
        ideal clocks                          estimate
cts     ``3_cts``, placement estimate         ``4_1_global``, first global route
route   ``4_route``, global-route estimate    ``4_route`` with ``eco_before.spef``,
                                              extracted before the ECO
======  ====================================  ==========================================

For the 1,000 worst endpoints at the end of a stage, the loss is their slack
there less their slack at the start of the next. The largest loss must not
exceed the margin. The check also fails when the block setup gives the flow
another margin, when a stage's ``repair_timing -setup`` does not pass it, or
when a view of a stage's end differs from that stage's report by more than
1 ps. The records are written to ``build/corr/stage_margins.txt``.

Loss before the next repair
---------------------------

The first form of the check compared the stage ends alone. On ``corr-l4-2``,
with 95 ps at placement and 65 ps at the clock tree, it measured 155.9 ps::

    FAIL  place    largest loss 155.9 ps (g_lane[2].u_lane.u_coh.sums[95]$_DFF_P_/D), margin 95 ps

That endpoint had 268.4 ps after placement and 112.5 ps after the clock tree
stage, and its adder chain was SLVT after placement and LVT after the clock
tree repair. That repair also sizes for area wherever slack lies above its own
margin (``RSZ-0051 Resized 3267 instances: 1008 up, 0 up match, 381 down,
1878 VT``). A loss so measured grows with the margin that it is meant to stay
under, so the check takes the start of each stage before its repair. The route stage already saves ``4_1_global`` before its
repair, and the ECO stage extracts before its own. The clock tree stage must
save ``3_1_tree`` after the tree is built, and the check cannot run without it.

Derivation
----------

The ``corr`` runs were made from the netlist of ``finish-l4-2`` with the
calibrated RC table and the margins given, and ``corr-l4-5`` with the table
fitted again (record "Layer RC correlation"). ``corr-l4-1`` was run twice, the
second time with the tree saved, to the same figures. ``finish-l4-2`` and
``corr-l4-2`` saved no tree before repair. The losses are the largest over the
1,000 worst endpoints, in ps.

============  ==============  ===========  ===========  ===========
Run           Margins used    Loss, place  Loss, cts    Loss, route
============  ==============  ===========  ===========  ===========
finish-l4-2   0, 20, 10       not saved    33.2         6.9
corr-l4-1     60, 65, 10      68.4         22.8         1.7
corr-l4-3     75, 40, 10      69.1         26.2         3.8
corr-l4-4     85, 40, 10      66.4         30.8         3.4
corr-l4-5     85, 40, 10      65.7         31.3         5.3
Margin set                    85           40           10
============  ==============  ===========  ===========  ===========

Each margin lies at least 20% above the largest loss seen.

* Placement (85 ps). Placement times ideal clocks and ports without buffers.
  The built tree brings the 5% derates on about 200 ps of latency to both ends
  of every path, so the median endpoint lost 21 to 25 ps. The clock tree stage
  puts a buffer on every port, and the largest losses were on ``cor_ready``
  and on the merge's report registers (``u_merge.report_data[0]``), which take
  ``pk_ready``. ``cor_ready`` is driven from the core reset synchronizer, which
  the tree clocks late against the mean that the port budgets count from.
* Clock tree (40 ps). The first global route lengthens the lane buses over the
  macro pins, where the reserved M7 leaves M5 and M6 to them. The worst were
  the rounded sums of the differential path (``previous_round[20]`` of lane 1,
  33.2 ps). The median endpoint lost 0.6 to 3.4 ps.
* Routing (10 ps). The global-route estimate reads 7 to 10 ps pessimistic on
  median against extraction, and no endpoint lost more than 6.9 ps. The value
  was already the flow's.

With these margins ``corr-l4-5`` passed every item::

    place  place/tree             85.0     65.7     56.2     21.8    129.9     59.1
    cts    cts/global_start       40.0     31.3     26.0      1.0     81.0     74.5
    route  global/extracted       10.0      5.3     -0.6     -6.9     92.9     95.7

The columns are margin, largest loss, 95th percentile and median of the loss,
and worst slack at the two views.

=============================  ===========  ===========
Figure                         finish-l4-2  corr-l4-5
=============================  ===========  ===========
Setup margins (ps)             0, 20, 10    85, 40, 10
Setup WNS after placement      +75.2 ps     +129.9 ps
Setup WNS after clock tree     +95.3 ps     +81.0 ps
Setup WNS at global route      +108.7 ps    +92.9 ps
Setup WNS, extracted           +117.9 ps    +95.7 ps
Hold WNS at FF, extracted      +8.3 ps      +5.9 ps
Design area                    11,813 um2   11,812 um2
Routing markers                0            0
=============================  ===========  ===========

The larger placement margin cost no area, because the clock tree repair gives
the slack back.

A bad table
-----------

``make test-check-margins`` runs the check with a clock tree margin of 10 ps
(``tests/cases/margins_too_small.tcl``). On ``corr-l4-5`` it failed::

    FAIL  cts      largest loss 31.3 ps (g_lane[1].u_lane.u_diff_path.previous_round[32]$_DFF_P_/D), margin 10 ps

On ``finish-l4-2`` the check cannot run, because its clock tree stage saved no
``3_1_tree``, and it stops there with ``ORD-0007``.

Not checked
-----------

Hold margins and the ECO margins are not judged. The losses are at SS, on the
setup corner, and come from one netlist, so a new synthesis should be measured
again.
