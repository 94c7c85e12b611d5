Whole sign-off runs
===================

signoff-1
---------

The first complete run of the sign-off command judged the layout of
``finish-l4-2`` (flow at commit ``48c7638``, RTL at ``08f7f6d``) in both modes
at SS, TT and FF. It took 22 minutes at ``-j 8``. Of its checks, 27 passed,
five had nothing to judge, and two failed::

    FAIL  crossings    7 of 8 items passed, 286 s
            fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for e5acq: run once with --record, and commit it
    SIGNOFF FAIL e5acq (not signed off): 27 passed; failed: crossings, record

The configuration listed the resets a second time, for the shift mode, as a
crossing of scheme ``other``. The command does not search crossings in a mode
that only shifts the chains, so that entry matched nothing. It was removed,
and ``--only crossings`` then passed 7 of 7 items. The record check needs a run
with ``--record``, which ``signoff-2`` made.

Every other check passed, among them equivalence, the RTL check, gate-level
simulation of all twelve runs on both netlists, coverage of every line and
branch, the mutation bars (28 of 30 and 15 of 20), DRC and LVS as far as the
kit's decks reach, static IR drop and power. The survivors of the mutation
check are answered in ``runs/mutants.rst``.

=============================  ============
Figure (``signoff-1``)         Value
=============================  ============
Setup slack, SS                +122.8 ps
Hold slack, FF                 +7.6 ps
Clock skew                     26.7 ps
Port register skew             15.3 ps
Clock pin slew, TT             23.7 ps
Utilization                    54.87%
Placed cells                   43,009
Power at the workload, TT      90.9 mW
Static IR drop                 1.46%
DRC markers judged             0
Router markers                 0
=============================  ============

The DRC deck ran on 47 of the die's 234 windows, and 49,673 markers in 16 rules
that stock blocks break too were not judged. The kit has no LVS deck, so LVS
traced the metal and vias of the GDS to the cells' pins and extracted no
device, and the macros are black boxes there. Power and IR drop rest on the
macro's typical view and are estimates.

signoff-2
---------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a clean checkout of
commit ``5ee9cb1``, which adds the calibrated RC table and the stage margins
to the flow of ``signoff-1``. It rebuilt the technology setup, synthesis, every
stage of the layout, the GDS and the views in 8 minutes, then ran the sign-off
command (21 minutes) and the project's own checks (6 minutes). The command
ended ``SIGNOFF PASS`` with 28 checks passed and none failed, and every own
check passed. Its lines and those of the own checks are kept in
``runs/signoff_2_excerpt.txt``, and its figures in ``runs/signoff.csv``.

The layout stages came out exactly as in the trial run ``corr-l4-5``, which
used the same flow, so the records of the RC table and the stage margins hold
for this run too.

=============================  ============  ============
Figure                         signoff-1     signoff-2
=============================  ============  ============
Setup slack, SS                +122.8 ps     +95.8 ps
Hold slack, FF                 +7.6 ps       +7.1 ps
Clock skew (sign-off)          26.7 ps       26.2 ps
Port register skew             15.3 ps       8.1 ps
Placed cells                   43,009        42,826
Utilization                    54.87%        54.86%
Static IR drop                 1.46%         1.46%
Mutants caught, all / control  28/30, 15/20  29/30, 15/20
=============================  ============  ============

Setup slack fell by 27 ps against ``signoff-1``. The repairs now work to the
written stage margins, and the trial runs of ``runs/stage_margins.rst`` show
the final slack moving by several picoseconds with those margins alone. The
share of the table change was not separated from that of the margins. The clock skew of the project's own check, taken over every register and
macro clock pin, is 28.5 ps at SS against its limit of 30 ps, which is the
figure with the least room.

signoff-3
---------

The sign-off command ran once more, without ``--record``, on the build of
``signoff-2`` with the committed ``runs/signoff.csv`` (checkout of commit
``8618930``, whose changes after ``5ee9cb1`` touch documents and CI only). It
ended ``SIGNOFF PASS`` with 29 checks passed, the record check among them::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS e5acq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

signoff-4 and signoff-5
-----------------------

The RTL changed for the second review (record "Second review: resets, aborts
and the hypothesis pair"), and the flow with it. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran on a clean checkout of commit ``59a6765``
(``signoff-4``). It rebuilt every stage and passed every check but one::

    FAIL  design       13 of 14 items passed, 71 s
            fail bench/runs: 16 runs (at most 12)
    SIGNOFF FAIL e5acq (not signed off): 27 passed; failed: design

The sign-off command allows twelve testbench runs, and the review had added
four. Commit ``8c3b453`` folds the ``transition`` test into the run of ``ties``
and ``abort_last`` into that of ``refused``, and replaces the two extra phases
of ``core_reset`` by one more step of its release sweep. The same checkout,
brought to ``8c3b453``, rebuilt nothing, since no input of a stage had
changed, and the command then ended ``SIGNOFF PASS`` with 28 checks passed
(``signoff-5``, 26.5 minutes). Every own check passed too. Its lines stand in
``runs/signoff_5_excerpt.txt`` and its figures in ``runs/signoff.csv``.

=============================  ============  ============
Figure                         signoff-2     signoff-5
=============================  ============  ============
Setup slack, SS                +95.8 ps      +81.2 ps
Hold slack, FF                 +7.1 ps       +8.4 ps
Clock skew (own check, SS)     28.5 ps       23.0 ps
Port register skew, SS         8.1 ps        10.0 ps
Placed cells                   42,826        42,894
Utilization                    54.86%        54.80%
Static IR drop                 1.46%         1.46%
Power at the workload, TT      90.9 mW       91.0 mW
Mutants caught, all / control  29/30, 15/20  29/30, 15/20
=============================  ============  ============

Setup lost 14.6 ps. The worst path runs in lane 0's differential path, from
``previous_round[57]`` to ``products[126]``, and the placement stage's largest
loss, 64.5 ps, stays within its margin of 85 ps. Hold gained from the ECO's
repair to 2 ps. The worst hold path at FF is a scan path inside lane 1
(``u_coh.stored[61]`` to the scan input of ``u_coh.stored[56]``), no longer a
port. The mutation check drew the same
six survivors as before under new numbers (``runs/mutants.rst``).

signoff-6
---------

``make signoff THREADS=8`` ran without ``--record`` on a new clean checkout of
commit ``99bdfb6``, on another machine, with an empty build folder. It rebuilt
synthesis, every layout stage, the GDS and the views (the settings file of the
flow had changed in a comment only), and the command ended ``SIGNOFF PASS``
with 28 checks passed, ``record`` among them (16 of 16 items within the bounds
recorded by ``signoff-5``). Every own check passed. Its figures are those of
``signoff-5`` to the last digit printed: setup +81.2 ps at SS, hold +8.4 ps at
FF, 90.97 mW, 42,894 cells, the same stage margins and the same six surviving
mutants. The rebuild at the same thread count repeats the layout exactly.

signoff-7
---------

The third review changed the RTL (F5), the abstract stage, the testbench and
two settings of the flow (record "Third review"), and the locked limits gained
the outline goal. ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran on a
clean checkout of commit ``ba28ade`` with an empty build folder. It rebuilt
every stage, the GDS and the views in about 5 minutes, and the whole run took
19.7 minutes. The command ended ``SIGNOFF PASS`` with 28 checks passed, the
``goals`` check covering both goals (beats per cycle 1, die area 22,834 of at
most 22,840 um2) and the ``rebuilt`` check finding the committed views equal to
the rebuilt ones. Every own check passed, the two new ones among them (the
abstract against the M7 bands and the SS view against flat timing). Its lines
stand in ``runs/signoff_7_excerpt.txt`` and its figures in
``runs/signoff.csv``.

The checkout lay outside the folder in which the specification's lock is
kept, so the ``lock`` check had nothing to compare and reported N/A. The
project's copy of the lock was compared with ``signoff lock`` in the working
folder (``LOCK PASS``).

=============================  ============  ============
Figure                         signoff-5     signoff-7
=============================  ============  ============
Setup slack, SS                +81.2 ps      +95.1 ps
Setup slack, shift             +255 ps       +260.6 ps
Hold slack, FF                 +8.4 ps       +11.1 ps
Clock skew (own check, SS)     23.0 ps       16.1 ps
Port register skew, SS         10.0 ps       6.5 ps
Placed cells, without taps     42,894        44,705
Cell area                      6,129 um2     6,308 um2
Utilization                    54.80%        55.63%
Static IR drop                 1.46%         1.46%
Power at the workload, TT      91.0 mW       91.8 mW
SLVT cells                     1.2%          1.0% (432)
Stage margins (place, tree,    64.5/85,      64.4/85,
route)                         28.1/40,      29.1/40,
                               8.2/10 ps     3.1/10 ps
Mutants caught, all / control  29/30, 15/20  29/30, 15/20
Coverage, lines and branches   100%          100%
=============================  ============  ============

Setup, hold, skew and the routing stage margin all have more room than in
``signoff-5``. The cost is 1,261 hold buffers of the ECO's repair to 10 ps,
which add 179 um2 of cells (2.9%) and 0.8 mW. The worst setup path runs from
``first_block[3]`` to ``u_coh.sums[95]`` in lane 2, and the worst hold path at
FF is a scan path in the register file (``g_symbol[1].word[7]`` to the scan
input of ``g_symbol[2].word[7]``). The mutation check drew the same six
survivors as before (``runs/mutants.rst``).

signoff-8
---------

The release run. A new clone of commit ``57a609c`` in the folder beside the
specification's lock, with an empty build folder and an empty ``HOME``, ran
``bash .ci/run`` (8 steps passed, 8.5 minutes) and then
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` (19.9 minutes). The command
ended ``SIGNOFF PASS`` with 30 checks passed under the release bars, ``lock``,
``rebuilt``, ``goals`` and ``record`` among them, and nothing open. Every own
check passed. The figures and the own checks' lines are those of ``signoff-7``
to the last digit printed (``runs/signoff_8_excerpt.txt``). The record
``runs/release.rst`` gives the release.

signoff-9
---------

The first sign-off of release 1.1. A new clone of commit ``1216d3c`` in the
folder beside the specification's lock, with an empty build folder and an
empty ``HOME``, ran ``make signoff THREADS=8 ECO_SIGNOFF_ARGS=--record``
(45 minutes). It rebuilt release 1.0 from synthesis to GDS and its views, then
ECO 1 from the patched copy's synthesis through the ECO stage to GDS and its
views. Both configurations ended ``SIGNOFF PASS``:

* ``e5acq``: 30 checks passed, ``record`` among them with all 16 figures of
  ``signoff-7``, so release 1.0 is rebuilt as recorded.
* ``e5acq_eco1``: 30 checks passed, ``frozen``, ``equiv``, ``rtl``,
  ``gatesim``, ``mutants`` and ``goals`` among them, and its 14 figures were
  recorded in ``runs/signoff.csv`` under its own name.

Every own check passed on both databases. The lines stand in
``runs/signoff_9_excerpt.txt``, and the ECO's figures against 1.0 in the record
"ECO 1: STATUS.done".

=============================  ============  ============
Figure                         1.0           ECO 1
=============================  ============  ============
Setup slack, SS                +95.1 ps      +95.0 ps
Hold slack, FF                 +11.1 ps      +11.1 ps
Cell area                      6,308.0 um2   6,313.9 um2
Power at the workload, TT      91.75 mW      91.76 mW
Wire length                    331,364 um    332,422 um
Mutants caught, all / control  29/30, 15/20  29/30, 15/20
Coverage, lines and branches   100%          100%
=============================  ============  ============

signoff-10
----------

The release run of release 1.1. A new clone of commit ``39e9086`` in the folder
beside the specification's lock, with an empty build folder and an empty
``HOME``, ran ``bash .ci/run`` (9 steps passed, 15 minutes) and then
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` (47 minutes). Under the
release bars the command ended ``SIGNOFF PASS`` on ``e5acq`` with 30 checks and
on ``e5acq_eco1`` with 31, ``lock``, ``rebuilt``, ``goals`` and ``record``
among them on both and ``frozen`` on the ECO, with nothing open. Every own
check passed on both databases. The figures of both configurations are those
of ``signoff-9`` to the last digit printed, and the clone's files were
unchanged after the run (``runs/signoff_10_excerpt.txt``).

signoff-11
----------

The first sign-off run of the 1.2 GHz grade, on the layout of run g1200-8
(record "Speed grade at 1.2 GHz"), with ``--record``, which wrote the grade's
figures under ``e5acq_1200`` in ``runs/signoff.csv``. The layout checks,
timing in both modes at SS and FF, the crossings, equivalence, power and the
IR drop passed. ``rebuilt`` failed because the grade's views were committed
only after the run, and passed on them afterwards.

Four of the twelve testbench runs failed on the RTL, and the same four on
both netlists at the same edges, so ``coverage`` and ``mutants``, which need
every run to pass, stopped on the first of them. The testbench makes ``clk``
from half periods of 0.4165 ns at its 1 ps precision. The clock therefore
runs at 0.834 ns, as the ``power`` check reports, while the testbench counts
edges at 0.833 ns, and after some thousand cycles its edge count no longer
matches the design. ``core_reset`` and ``tail`` pass at 0.832 and 0.834 ns,
whose half periods are whole picoseconds. ``refused`` and ``reset_sweep``
still fail there, on an abort that takes 15 edges in the report and 16 in the
dwell and on reset offsets that the sweep does not reach, because they expect
the fixed phase between ``pclk`` and ``clk`` that the 10:1 ratio of 1.0 GHz
gives. All twelve runs pass on the same RTL at 1.0 ns in the ECO 1
configuration, and the testbench stays as released, so the ten items stand in
``tb/pending``.

=============================  ============  ============
Figure                         ECO 1         1.2 GHz
=============================  ============  ============
Clock period                   1000 ps       833 ps
Setup slack, SS                +95.0 ps      +42.6 ps
Hold slack, FF                 +11.1 ps      +8.2 ps
Cell area                      6,313.9 um2   6,420.6 um2
Power at the workload, TT      91.76 mW      109.59 mW
Static drop, worst rail        1.463%        1.748%
Wire length                    332,422 um    346,439 um
=============================  ============  ============

The drop of ECO 1 comes from a run of the ``power`` and ``ir`` checks alone on
its database. The lines stand in ``runs/signoff_11_excerpt.txt``.

signoff-12
----------

The release run of release 1.2, on 2026-12-20. A new clone of commit
``ab201a3`` in the folder beside the specification's lock, with an empty build
folder and an empty ``HOME``, ran ``bash .ci/run`` (12 steps passed, 26.7
minutes) and then ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
(81 minutes), which rebuilt release 1.0, ECO 1 on the 1.0 database and the
1.2 GHz grade from synthesis, each to GDS and its views, and ran the sign-off
command and the own checks on each.

* ``e5acq``: ``SIGNOFF PASS`` with 30 checks passed and nothing open;
  ``lock``, ``rebuilt``, ``goals`` and ``record`` (16 of 16 figures as
  recorded by ``signoff-7``) among them.
* ``e5acq_eco1``: ``SIGNOFF PASS`` with 31 checks passed and nothing open;
  ``frozen`` and ``record`` (16 of 16 as recorded by ``signoff-9``) among
  them.
* ``e5acq_1200``: ``SIGNOFF FAIL`` with 26 checks passed and four failed:
  ``bench``, ``gatesim``, ``coverage`` and ``mutants``. Under the release bars
  a listed item counts as failed. Each failed item is one of the six rows of
  ``tb/pending``. ``bench`` failed on the runs ``refused`` (seed 5,
  ``pclk`` phase 1.29) and ``reset_sweep`` (seed 11), and ``gatesim`` failed
  on the same two runs on both netlists. ``coverage`` and ``mutants`` stopped
  at the ``refused`` run. The other 26 checks passed. Among them were
  ``rebuilt`` (the views under ``views/e5acq_1200``), ``record`` (16 of 16
  figures as recorded by ``signoff-11``), ``goals``, ``slack``, ``corners``,
  ``drc``, ``lvs``, ``power`` and ``ir``.

Every own check passed on all three databases, among them ``make
grade-checks``: the floorplan and scan, the reset structure, the M7 bands, the
abstract (equal to 1.0's byte for byte), skew and insertion, the SLVT share,
the scan shift of all 16 chains, the four-state run, both correlation figures
and the stage margins. The grade's figures are those of ``signoff-11``, with
two exceptions. Power is 109.69 mW in place of 109.59 mW, and the drop is
1.750% in place of 1.748%. The workload now runs ``clk`` at 0.833 ns, where
``signoff-11`` ran it at 0.834 ns. ``make signoff`` ended with status 2, which
comes from the grade's verdict. The lines stand in
``runs/signoff_12_excerpt.txt``.

CI took 26.7 minutes. The same steps on the same commit had taken 16 minutes
on the machine that ran ``signoff-11``. The two testbench steps took 524 and
488 s, and their mutation checks 521 and 485 s, at four jobs. CI runs them at
eight jobs from commit ``0470ddf`` on (``doc/verification.rst``).

signoff-13
----------

The release run of release 1.2.1, started on 2026-12-20 and ended on
2026-12-21. A new clone of commit ``5659f2c`` in the folder beside the
specification's lock, with an empty build folder and an empty ``HOME``, ran
``bash .ci/run`` (13 steps passed, 42 minutes, with planted-fault builds
running beside it) and then ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
(133 minutes). It rebuilt the three configurations and ran the sign-off
command and the own checks on each.

* ``e5acq``: ``SIGNOFF PASS`` with 30 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-7``.
* ``e5acq_eco1``: ``SIGNOFF PASS`` with 31 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-9``.
* ``e5acq_1200``: ``SIGNOFF PASS`` with 30 checks passed and nothing open,
  ``bench``, ``gatesim``, ``coverage`` and ``mutants`` among them at 833 ps;
  ``record`` found the 16 figures of ``signoff-12`` (109.69 mW, 1.750%).

The own checks passed on all three databases but one, the four-state run
(``make xcheck``, ``make eco-xcheck``), which printed ``BENCH PASS`` and then a
warning of the simulator on the testbench's declaration order, so ``make
signoff`` ended with status 2 (``runs/release.rst``, "Release 1.2.1"). The
lines stand in ``runs/signoff_13_excerpt.txt``.

signoff-14
----------

A release run of the testbench that closes X5 to X9, on 2026-12-21. A new
clone of commit ``02fb5c1`` in the folder beside the specification's lock,
with an empty build folder and an empty ``HOME``, ran ``bash .ci/run`` (13
steps passed in 1,253 s, with nothing else on the machine) and then ``make
signoff THREADS=8 SIGNOFF_ARGS=--release`` (113 minutes, with the fault
matrix, the comparison of planned edges and the rule-keeping copies running
beside it). It rebuilt the three configurations and ran the sign-off command
and the own checks on each.

* ``e5acq``: ``SIGNOFF PASS`` with 30 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-7``.
* ``e5acq_eco1``: ``SIGNOFF PASS`` with 31 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-9``.
* ``e5acq_1200``: ``SIGNOFF PASS`` with 30 checks passed and nothing open,
  ``bench``, ``gatesim``, ``coverage`` and ``mutants`` among them at 833 ps;
  ``record`` found the 16 figures of ``signoff-12``.

Every own check passed on all three databases, the four-state runs with
``BENCH PASS`` as their last line, and ``make signoff`` ended with status 0.
The mutants caught 44 of 50 in each configuration, with the six survivors of
release 1.0. While it ran, the trace of R10 showed that the reset sweep did
not time its starts (design review, R10), so the release moved to the commit
that times them and was run again (``runs/release.rst``, "Release 1.2.2"). The
lines stand in ``runs/signoff_14_excerpt.txt``.

signoff-15
----------

The release run of release 1.2.2, on 2026-12-21. A new clone of commit
``53796ab`` in the folder beside the specification's lock, with an empty build
folder and an empty ``HOME``, ran ``bash .ci/run`` (13 steps passed in 889 s,
with nothing else on the machine) and then ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (73 minutes, with the comparison of planned edges,
the rule-keeping copies, the fault matrix and the planted faults of the
testbench running beside it). It rebuilt the three configurations and ran the
sign-off command and the own checks on each.

* ``e5acq``: ``SIGNOFF PASS`` with 30 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-7``.
* ``e5acq_eco1``: ``SIGNOFF PASS`` with 31 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-9``.
* ``e5acq_1200``: ``SIGNOFF PASS`` with 30 checks passed and nothing open,
  ``bench``, ``gatesim``, ``coverage`` and ``mutants`` among them at 833 ps;
  ``record`` found the 16 figures of ``signoff-12``.

Every own check passed on all three databases, the four-state runs with
``BENCH PASS`` as their last line, and ``make signoff`` ended with status 0.
The mutants caught 44 of 50 in each configuration, with the six survivors of
release 1.0. Two earlier clones of this release, of ``f438a37`` and
``1cc40b3``, each failed one CI step and were stopped before the sign-off
command ran (``runs/release.rst``, "Release 1.2.2"); they are not numbered. The lines stand in
``runs/signoff_15_excerpt.txt``.

signoff-16
----------

The first run of the low-power configuration ``e5acq_lp``, on 2026-12-21, on
trial lp-15 in the working folder (commit ``602420c``), with ``--record``. It
ended ``SIGNOFF PASS`` with 29 checks passed, 5,979.3 um2 of cells and
83.24 mW, and wrote the configuration's figures to ``runs/signoff.csv``. Its
layout then failed ``make check-rc`` and its review (design review, "Release
1.3"), so it was replaced.

signoff-17
----------

The second run of ``e5acq_lp``, on trial lp-21 in the working folder (the flow
of commit ``003cd9c``), with ``--record``: ``SIGNOFF PASS`` with 29 checks,
5,907.8 um2 and 83.12 mW. Its layout placed RVT cells, whose implant layers
kept the abstract from equalling 1.0's, so it was replaced too. A run between
signoff-16 and signoff-17, on trial lp-19, was stopped when that layout failed
``make check-margins``, and is not numbered.

signoff-18
----------

The third run of ``e5acq_lp``, on 2026-12-21, on the final layout lp-27 in the
working folder (the flow of commit ``8d2b46c``), with ``--record``. It ended
``SIGNOFF PASS`` with 29 checks passed and ``frozen``, ``antenna``,
``levels``, ``faults`` and ``record`` not applicable, and wrote the figures that
the release run compares: 5,959.4 um2 of cells, 83.40 mW, setup +110.3 ps at
SS, hold +8.2 ps at FF, 34,577 synthesized cells. ``make lp-checks`` passed on
the same layout, the abstract equal to 1.0's among its checks. The mutants
caught 29 of 30 and 15 of 20 control mutants, with the survivors of release
1.1.

signoff-19
----------

The release run of release 1.3, on 2026-12-21. A new clone of commit
``71b72a3`` in the folder beside the specification's lock, with an empty build
folder and an empty ``HOME``, ran ``bash .ci/run`` (15 steps passed in
1,297 s, unloaded) and then ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
(85 minutes). It rebuilt the four configurations and ran the sign-off command
and the own checks on each.

* ``e5acq``: ``SIGNOFF PASS`` with 30 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-7``.
* ``e5acq_eco1``: ``SIGNOFF PASS`` with 31 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-9``.
* ``e5acq_1200``: ``SIGNOFF PASS`` with 30 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-12``.
* ``e5acq_lp``: ``SIGNOFF PASS`` with 30 checks passed and nothing open;
  ``record`` found the 16 figures of ``signoff-18``, the goals of 6,000 um2
  and 90.0 mW among its checks with 5,959.4 um2 and 83.398 mW.

Every own check passed on all four databases, and ``make signoff`` ended with
status 0 (``runs/release.rst``, "Release 1.3"). The lines stand in
``runs/signoff_19_excerpt.txt``.

signoff-20
----------

The first run of the three-lane derivative ``e5acq_l3``, on 2026-12-21, on its
first layout l3-1 in the working folder. It ended ``SIGNOFF FAIL``. Every
layout, timing and power check passed (setup +134.4 ps at SS, hold +10.6 ps at
FF, 4,736.1 um2, 63.17 mW, die 17,662 um2). ``structure`` failed on the 64
unread inputs of slot 3 (``cor_data[255:192]``), which the configuration now
lists under ``[[allow]]`` with its reason. ``bench`` and ``gatesim`` failed on
the runs ``refused`` and ``tail``, and ``coverage`` and ``mutants`` could not
run without them (record "Three-lane derivative", Testbench at three lanes),
and ``record`` had no row yet.

signoff-21
----------

The second run of ``e5acq_l3``, on layout l3-6 (its own RC table, the APB gap
between lanes 0 and 1), after the testbench items had gone into
``tb/pending``. It ended ``SIGNOFF FAIL`` on ``record`` alone, with the four
testbench checks open and 25 passed: setup +127.2 ps, hold +10.6 ps,
4,695.2 um2, 62.90 mW. The layout was then replaced for its floorplan and
margins.

signoff-22
----------

The third run of ``e5acq_l3``, on the final layout l3-14 (the APB gap between
lanes 1 and 2, placement margin 136 ps), with ``--record``. It ended
``SIGNOFF OPEN`` with 25 checks passed, ``bench``, ``gatesim``, ``coverage``
and ``mutants`` open on the rows of ``tb/pending``, and ``frozen``,
``antenna``, ``levels``, ``faults`` and ``record`` not applicable. It wrote
the figures that the release run compares: 4,676.9 um2 of cells, 62.83 mW,
setup +154.0 ps at SS, hold +10.4 ps at FF, die 17,662 um2 and 26,785
synthesized cells, the outline goal and the throughput goal among its checks.
``make l3-checks`` passed on the same layout. The review of the derivative then
raised its port hold margin to 13.6 ps (design review, L11), which gave a new
layout.

signoff-23
----------

The fourth run of ``e5acq_l3``, on the final layout l3-19 (port paths repaired
to 13.6 ps), with ``--record``. It ended ``SIGNOFF OPEN`` as ``signoff-22`` did,
with 25 checks passed and the same four testbench checks open, and wrote the
figures that the release run compares: 4,678.8 um2 of cells, 62.84 mW, setup
+154.0 ps at SS, hold +10.4 ps at FF. ``make l3-checks`` passed on the same
layout, with +10.4 ps between registers and +19.0 ps on the port paths. The
lines stand in ``runs/signoff_23_excerpt.txt``.

signoff-24
----------

The release run of release 1.4, on 2026-12-22. A new clone of commit
``94dc4ad`` in the folder beside the specification's lock, with an empty build
folder and an empty ``HOME``, ran ``bash .ci/run`` (17 steps passed in 727 s,
unloaded) and then ``make signoff THREADS=8 SIGNOFF_ARGS=--release``
(80 minutes). It rebuilt the five configurations and ran the sign-off command
and the own checks on each.

* ``e5acq``, ``e5acq_eco1``, ``e5acq_1200`` and ``e5acq_lp``: ``SIGNOFF PASS``
  with 30, 31, 30 and 30 checks passed and nothing open; ``record`` found the
  16 figures of ``signoff-7``, ``signoff-9``, ``signoff-12`` and ``signoff-18``.
* ``e5acq_l3``: ``SIGNOFF FAIL`` with 26 checks passed and ``bench``,
  ``gatesim``, ``coverage`` and ``mutants`` failed on the testbench items of
  ``tb/pending``, which the release bars do not allow; ``record`` found the 16
  figures of ``signoff-23``.

Every own check passed on all five databases, and ``make signoff`` ended with
status 2 on the derivative's sign-off run alone (``runs/release.rst``,
"Release 1.4"). The lines stand in ``runs/signoff_24_excerpt.txt``.

signoff-25
----------

A run of commit ``6409c01`` on 2026-12-22, release 1.4 with documents, records
and comments added (the Interface and Constraints documents, the technology
setup's comment, the ``shift`` constraints' comment and the record "The kit's
don't-use list"). A new clone in the folder beside the specification's lock,
with an empty build folder and an empty ``HOME``, ran ``bash .ci/run`` and then
``make signoff THREADS=8 SIGNOFF_ARGS=--release`` (87 minutes).

* ``bash .ci/run`` failed one of its 17 steps, ``lp-flow-early``, in 776 s:
  it and ``lp-lock-design-bench`` each rebuilt the low-power configuration's
  patched RTL side by side, and its patch found the other's half-made copy.
  Commit ``a8e678c`` makes that copy once before the two steps, and a new
  clone of ``3802351`` with an empty build folder and an empty ``HOME`` then
  passed all 17 steps of ``bash .ci/run``.
* The sign-off command's outcome was that of ``signoff-24``: ``SIGNOFF PASS``
  on ``e5acq``, ``e5acq_eco1``, ``e5acq_1200`` and ``e5acq_lp`` (30, 31, 30
  and 30 checks passed, nothing open, ``record`` unchanged), and ``SIGNOFF
  FAIL`` on ``e5acq_l3`` under the release bars on the four testbench items
  of ``tb/pending`` alone (26 passed, ``record`` unchanged). Every own check
  passed on the five databases, and ``make signoff`` ended with status 2.
* The five final DEFs were equal byte for byte to those of ``e558fae``
  rebuilt before the comments changed (record "The kit's don't-use list").

The lines stand in ``runs/signoff_25_excerpt.txt``.

signoff-26
----------

A run of commit ``a172867`` on 2026-12-22, which adds ``make check-kit-bar``
as the last step of ``make signoff`` and its test as a CI step, and moves the
pending list to ``signoff/pending`` with the row ``kit_bar``. A new clone in
the folder beside the specification's lock, with an empty build folder and an
empty ``HOME``, ran ``bash .ci/run`` and then ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` (79 minutes).

* ``bash .ci/run`` passed all 18 of its steps in 858 s, ``kit-bar-check``
  among them.
* The sign-off command's outcome was that of ``signoff-25``: ``SIGNOFF PASS``
  on ``e5acq``, ``e5acq_eco1``, ``e5acq_1200`` and ``e5acq_lp`` (30, 31, 30
  and 30 checks passed, nothing open, ``record`` unchanged), and ``SIGNOFF
  FAIL`` on ``e5acq_l3`` under the release bars on the four testbench items
  of the pending list alone (26 passed, ``record`` unchanged). The lock
  passed on all five with the list moved.
* Every own check passed on the five databases but ``make check-kit-bar``,
  which failed as in run ``kitbar-check-1``: 84 cell types that the kit's
  don't-use list bars are usable, and the layouts place 24,045, 24,087,
  26,312, 19,467 and 15,208 of them. ``make signoff`` ended with status 2.
* The five final DEFs were equal byte for byte to those of run
  ``kitbar-check-1``.

The lines stand in ``runs/signoff_26_excerpt.txt``.
