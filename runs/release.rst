Release 1.0
===========

The verdicts in this record are those of the release runs. No release is
signed off while the technology setup stays looser than the kit's don't-use
list (pending row ``kit_bar``; README, "Targets and results").

Release 1.0 of ``e5acq`` is commit ``57a609c``. It holds the block at sign-off,
the flow library that builds it (``doc/flow.rst``), the layer RC table and
stage margins with their correlation records, and the abstract and Liberty
views for integration (``views/``, ``doc/integration.rst``).

The release run
---------------

A new clone of ``57a609c`` with an empty build folder and an empty ``HOME``
ran the README's commands in order. ``bash .ci/run`` passed its 8 steps in
8.5 minutes, and ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` then
rebuilt every stage to GDS and the views and ran the sign-off command with the
release bars (run ``signoff-8``, 2026-12-20, 19.9 minutes). The command ended::

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, antenna, levels, faults

with nothing open and no pending list. The ``lock`` check compared the
project's copy of the specification's limits, the ``goals`` check held the
outline and the throughput, the ``rebuilt`` check found the committed views
equal to the rebuilt ones, and the ``record`` check found all 16 main figures
within 2% of those recorded by ``signoff-7``. The figures are those of
``signoff-7`` to the last digit printed, so the layout repeated exactly.
Every own check of ``make signoff`` passed, with the same lines as in
``signoff-7``. The lines stand in ``runs/signoff_8_excerpt.txt``. No step
needed anything that the README does not give.

=========================  =========================================  ==========================================
Target                     Specification                              ``signoff-8``
=========================  =========================================  ==========================================
Core clock, setup          1.0 GHz at SS, 0.63 V, 100 C, 5% OCV       +95.1 ps (``func``), +260.6 ps (``shift``)
Hold                       FF, 8 ps uncertainty                       +11.1 ps in both modes
Port budgets               400 ps, 550 ps, 4.5 ns (APB)               met, port register skew 6.5 ps
Throughput, latency        four bins per cycle, 16 cycles             1.0 beat per cycle, 16 cycles
Outline                    1.4:1, die at most 22,840 um2              178.794 x 127.71 um, 22,834 um2
Starting utilization       52%                                        52.03%, 55.63% final
M7 reservation             a third of the tracks                      33.6% in 30 bands, clear in the LEF
Vt mix                     SLVT at most 35%                           1.0%
Static IR drop             2% per rail                                1.46% (estimate)
Size                       about 50,000 cells, 20 macros              44,705 cells, 1,761 taps, 20 macros
Layer RC                   pre-route within 10%                       R 0.1%, C 5.3%
Pre-route delay            median within 5%                           +0.59%
Stage margins              loss within the margin                     64.4/85, 29.1/40, 3.1/10 ps
Clock skew                 30 ps (project limit)                      16.1 ps SS, 11.8 ps FF
Mutants, coverage          26/30, 14/20, 90%                          29/30, 15/20, 100%
DRC, LVS, routing          no class beyond a stock block's            clean as far as the decks reach
=========================  =========================================  ==========================================

What rests on estimates or was not run
--------------------------------------

* The register file has only a typical timing and power view. Every slack
  through a macro, the power and the IR drop are estimates.
* The kit has no LVS deck, so LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device. The macros are black boxes there and in
  the GDS.
* The kit's DRC deck ran on 47 of the die's 234 windows of 10 um, as the
  sign-off command samples a die of this size, and 49,516 markers of rules
  that stock blocks break too were not judged.
* Scan is checked by shifting every chain in simulation. Capture and fault
  coverage are not measured.
* Six mutants survive the sign-off mutation check. Their reasons
  (``runs/mutants.rst``) come from reading the RTL and are not a proof.
* The views model the ``func`` mode only, and only the SS view was compared
  with flat timing (``runs/views.rst``).
* The test codes have the documented correlation of the E5 pilot codes but are
  not the real codes.

How to rebuild
--------------

On a machine with the tools of ``tools/README.rst`` and the ASAP7 kit under
``$FLOW_HOME``, in a new checkout of the release commit::

    bash .ci/run
    make signoff THREADS=8 SIGNOFF_ARGS=--release

The thread count must stay 8 for the layout to repeat the recorded one. The
sign-off command compares the recorded figures (``runs/signoff.csv``) and the
committed views with those of the rebuild.

Commits after the release change documents and records only, and the way the
layout picture is written: it no longer carries the date of its writing, so a
rebuild leaves the committed picture as it is. In the release run the picture
came out with the same pixels and a new date.

Release 1.1
===========

Release 1.1 of ``e5acq`` is commit ``39e9086``. It is release 1.0 with ECO 1,
which adds ``STATUS.done`` (Interface, "Registers") on the routed 1.0
database. The 1.0 sources, constraints and flow are kept as released, the
RTL and testbench changes are patches in ``eco/``, and the ECO's views for
integration are under ``views/eco1`` (``doc/integration.rst``, "Release 1.1").
The change, its cone and the ECO stage are in the record "ECO 1: STATUS.done".

A new clone of ``39e9086`` with an empty build folder and an empty ``HOME``
ran the README's commands in order (run ``signoff-10``, 2026-12-20).
``bash .ci/run`` passed its 9 steps in 15 minutes, the ECO's lock, design,
bench, mutants and coverage among them. ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` then rebuilt release 1.0 to GDS and its views, and
ECO 1 on the 1.0 database to GDS and its views, in 47 minutes. The command
ended::

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_eco1: 31 passed; not applicable: antenna, levels, faults

with nothing open on either. The 1.0 configuration's ``record`` check found
its 16 figures as recorded by ``signoff-7``, and the ECO's found its 16 as
recorded by ``signoff-9``. Every own check passed on both databases.

======================  ========================================  ==========================================
Target                  Bound                                     ``signoff-10``
======================  ========================================  ==========================================
ECO cells moved         0                                         0
ECO cells added         230                                       100
ECO cells removed       46                                        23
ECO nets routed again   494                                       230
Frozen                  ports, pins, pin order, outline,          unchanged but the 23 swept gates and the
                        placement, clock tree, M8, M9, V7, V8     new sink
Setup, SS               the block's limits                        +95.0 ps (``func``), +217.1 ps (``shift``)
Hold, FF                the block's limits                        +11.1 ps in both modes
Outline                 die at most 22,840 um2                    22,834 um2, as 1.0
Scan                    16 chains, all flushed                    8,629 scan flops, all flushed
Mutants, coverage       26 of 30, 14 of 20, 90%                   29 of 30, 15 of 20, 100%
======================  ========================================  ==========================================

Every estimate and caveat of release 1.0 holds for 1.1 too. The ECO's views
were compared with the 1.0 views and not with flat timing, and the cause of
the moves of the ``cor_data`` input arcs in them was not traced.

Release 1.2
===========

Release 1.2 of ``e5acq`` is commit ``ab201a3``. It is the 1.2 GHz speed grade:
release 1.1's function, with ``clk`` at 833 ps at SS, laid out afresh from
synthesis in 1.0's outline, pins and M7 bands (record "Speed grade at 1.2
GHz", ``runs/grade_1200.rst``). Release 1.0 and 1.1 stand beside it as they
were released. The grade's views for integration are under
``views/e5acq_1200`` (``doc/integration.rst``, "Release 1.2").

A new clone of ``ab201a3`` with an empty build folder and an empty ``HOME``
ran the README's commands in order (run ``signoff-12``, 2026-12-20).
``bash .ci/run`` passed its 12 steps in 26.7 minutes. Among them were the
grade's lock and design checks, its constraint check and its flow through
global placement with the early check. ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` then took 81 minutes. It rebuilt release 1.0 and
ECO 1 on the 1.0 database, and the grade from synthesis, each to GDS and its
views. The command ended::

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF FAIL e5acq_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

Releases 1.0 and 1.1 passed their ``record`` and ``rebuilt`` checks. Their
figures were unchanged from ``signoff-7`` and ``signoff-9``, and their views
were unchanged from the committed ones. The library's changes for the grade
therefore left both builds as they were.

The grade is not signed off. Its four failed checks are the six rows of
``tb/pending``, which the release bars count as failed, and nothing else. Two
of the twelve testbench runs fail at 833 ps: ``refused`` (seed 5, ``pclk``
phase 1.29) and ``reset_sweep`` (seed 11). They fail on the RTL, and on the
synthesized and final netlists too. Coverage and mutants need every run to
pass, so both stop at the first of them. The cause is in the testbench. Its
abort cases plan the edge of a request as ``2 * PCLK_PERIOD / period_ns``
whole edges ahead. They also reuse an abort latency measured once at another
``pclk`` phase. The reset sweep steps its offsets for the 10:1 ratio. All of
this holds only at the fixed ``pclk`` to ``clk`` phase of 1.0 GHz. Both runs
pass on the same RTL at 1.0 ns in the ECO 1 configuration of this run. The
testbench is locked as released, so the items stay listed. No path class fell
short of 833 ps, so the grade lists no timing miss.

Every own check passed on the grade's database. These are the floorplan and
scan, the reset structure, the M7 bands, and the abstract, which is equal to
1.0's byte for byte. They also cover skew and insertion, the SLVT share, the
scan shift of all 16 chains and the four-state run. Both correlation figures
held: layer RC within 10% on 22 of 22 values, and pre-route delay +1.03% by
median. The stage losses stayed within the grade's margins.

======================  ========================================  ==========================================
Target                  Bound                                     ``signoff-12``, 1.2 GHz grade
======================  ========================================  ==========================================
Setup, SS               833 ps, 30 ps uncertainty, 5% OCV         +42.6 ps (``func``), +348.1 ps (``shift``)
Hold, FF                8 ps uncertainty                          +8.2 ps
Outline, pins, M7       as 1.0                                    abstract equal to 1.0's
Die area                at most 22,840 um2                        22,834 um2
Throughput              one beat per cycle                        1.0
Vt mix                  SLVT at most 35% of cells                 11.2% (5,217 cells)
Power, TT workload      1.8 mW a macro                            109.7 mW (estimate)
Static IR drop          2% per rail                               1.750% (estimate)
Clock skew              30 ps (project limit)                     16.8 ps at SS, 17.1 ps at FF
Layer RC, path delay    within 10%, median within 5%              22 of 22, +1.03%
Stage margins           85, 40 and 32 ps                          65.9, 31.3 and 15.1 ps lost
Scan                    16 chains, all flushed                    8,629 flops, all flushed
Testbench               every run of release 1.1                  10 of 12 (``tb/pending``)
======================  ========================================  ==========================================

Power and the drop differ slightly from ``signoff-11`` (109.59 mW, 1.748%),
because the workload now runs ``clk`` at exactly 0.833 ns. Every estimate and
caveat of release 1.0 holds for the grade too. The lines stand in
``runs/signoff_12_excerpt.txt``.

Release 1.2.1
=============

Release 1.2.1 of ``e5acq`` is commit ``5659f2c``. It takes the 1.2 GHz
grade of release 1.2 to its release run with a testbench that derives every crossing edge from the
run's own clock edges, so that it holds at any ``clk`` period and ``pclk``
phase (record "Crossing edges at any clock ratio", ``runs/crossing_bench.rst``).
The RTL, ``eco/rtl.patch``, the model, the constraints, the flow and the three
layouts are those of release 1.2. Only ``tb/e5acq_tb.sv`` and ``eco/tb.patch``
changed, and ``tb/pending`` is empty.

A new clone of ``5659f2c`` with an empty build folder and an empty ``HOME`` ran
the README's commands in order (run ``signoff-13``, started 2026-12-20 and
ended 2026-12-21). ``bash .ci/run`` passed its 13 steps in 42 minutes, among
them the grade's whole testbench at 833 ps and the crossing matrix
(``grade-bench-crossing``, 768 s). Planted-fault builds ran beside it on the
same machine, so its times are longer than an unloaded run's. ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` then
took 133 minutes, with its own checks, and the command ended::

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS e5acq_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Releases 1.0 and 1.1 passed their ``record`` and ``rebuilt`` checks, with
their figures unchanged from ``signoff-7`` and ``signoff-9``. The new testbench
runs in both at 1.0 ns, where it plans the same edges as the testbench of
release 1.2, and no bench figure moved.

The grade passed every check with nothing open. ``bench`` passed all twelve
runs at 833 ps, ``gatesim`` repeated them on the synthesized and the final
netlists, ``coverage`` reached every line and branch, and ``mutants`` passed
both draws. Its layout is that of release 1.2, and ``record`` found the 16
figures of ``signoff-11``. The grade's figures are those of release 1.2
(section above). The lines stand in ``runs/signoff_13_excerpt.txt``.

One own check failed, on all three databases: the four-state run (``make
xcheck`` and ``make eco-xcheck``), so ``make signoff`` ended with an error.
The run itself printed ``BENCH PASS``, but the four-state simulator then
warned that the new testbench uses ``response_core_edge`` and
``response_other_edge`` ahead of their declaration. Its warning became the last
line of the log, and the check requires ``BENCH PASS`` there. The log lines
stand in ``tools/logs/xcheck_signoff_13.txt``.

Every other own check passed on the three databases. The declarations were
moved ahead of their first use after the release run (section "After the
release" below). The sign-off command's own runs of the testbench, in
Verilator, were not affected.

After the release
-----------------

Commit ``ddfedb3`` moves the declarations of ``response_core_edge`` and
``response_other_edge`` ahead of the functions that use them, with the same
initial values, and makes ``eco/tb.patch`` again, whose hunks moved only in
their offsets. ``make xcheck`` and ``make eco-xcheck`` pass on it, with
``BENCH PASS`` as the last line and no warning on the testbench, and ``make
bench`` passes 12 of 12. The release run was not repeated on that commit, so
release 1.2.1 stays ``5659f2c`` with this own check listed as failed in
``signoff-13``.

Release 1.2.2
=============

Release 1.2.2 of ``e5acq`` is commit ``53796ab``. It takes the 1.2 GHz
grade to its release run with the testbench that closes the window findings X5, X6, X7 and X9 of
the design review and, of its two readings, R1, R2, R4 to R8, R10, R13 and R15
(design review, "Release 1.2.2"). The RTL, ``eco/rtl.patch``, the model, the
constraints, the flow and the three layouts are those of release 1.2. The
testbench (``tb/e5acq_tb.sv``, ``eco/tb.patch``), the project's own checks and
their planted copies, and the records changed; ``make hold-report`` and ``make
pk-ready-trace`` were added, and the build's stamps now write their new digest
to a file of their own shell, so that two makes side by side can check one
stamp. ``tb/pending`` is empty, and the lock passed.

A new clone of ``53796ab`` in the folder beside the specification's lock, with
an empty build folder and an empty ``HOME``, ran the README's commands in order
(run ``signoff-15``, 2026-12-21). ``bash .ci/run`` passed its 13 steps in
889 s, with nothing else on the machine:

===========================================  ==========
Step                                         Seconds
===========================================  ==========
``lock-design-bench`` beside                 305
``eco1-lock-design-bench`` (the pair)        347 (348)
``test-codes``                               16
``flow-to-global-placement``                 35
``equivalence``                              19
``early-constraints``                        93
``floorplan-and-scan``                       34
``reset-structure``                          11
``grade-lock-design``                        9
``grade-constraints``                        1
``grade-bench-crossing`` beside              313
``grade-flow-early`` (the pair)              109 (313)
``documents``                                10
===========================================  ==========

``grade-bench-crossing`` built the grade's testbench at ``-O0``, passed its
twelve runs at 833 ps and the 52 runs of the crossing matrix (65.2 s for the
matrix's runs). Two earlier clones of this release were stopped after their
CI: one, of ``f438a37``, failed ``documents`` on a table of the
crossing-bench record too narrow for its header, and one, of ``1cc40b3``,
failed ``grade-flow-early`` in 0 s on the race of the stamp that ``53796ab``
removes. Neither reached the sign-off command.

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` then took 73
minutes, with its own checks, and the command ended::

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS e5acq_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Releases 1.0 and 1.1 passed their ``record`` and ``rebuilt`` checks, with
their figures unchanged from ``signoff-7`` and ``signoff-9``, and their views
equal to the committed ones. The grade passed every check with nothing open:
``bench`` passed all twelve runs at 833 ps, ``gatesim`` repeated them on the
synthesized and the final netlists, ``coverage`` reached every line and branch,
``mutants`` passed both draws, and ``record`` found its 16 recorded figures.
No bench figure moved: the mutants caught 44 of 50 in each configuration, with
one equivalent (109) and six survivors (28, 93, 95, 98, 104 and 106), the
same as in ``signoff-14``; ``runs/mutants.rst`` traces these survivors under
the numbers of an earlier draw.

Every own check of ``make signoff`` passed on the three databases, and the
command ended with status 0: the floorplan and scan, the scan shift, Vt,
clock and reset checks (``own-checks``), the abstract, the views against the
committed ones, layer RC and path-delay correlation, the stage margins, the
grade's abstract against 1.0's, ECO 1's floorplan, reset, abstract, clock, Vt
and scan checks, and the four-state runs (``make xcheck``, and ``make
eco-xcheck`` for ECO 1 and for the grade), each with ``BENCH PASS`` as its last
line.

Beside the sign-off command, on the same commit and machine, with the
simulator builds at ``-O0``:

==========================================  ====================================================
Check                                       Result
==========================================  ====================================================
``make test-plan-compare``                  a moved edge, a widened range, a narrowing at 40 ps
                                            and a missing ``WINDOW`` line fail; pass
``make bench-plan-compare``                 24 of 24 plans of release 1.2 equal at 1.0 ns
``make grade-test-bench-legal``             85 of 85 runs on each rule-keeping copy
``make grade-fault-matrix``                 the table of ``runs/fault_matrix_table.txt``,
                                            unchanged; every fault fails somewhere, no
                                            fault-free cell differs, no cell without a result
``make test-bench-faults``                  10 planted faults of release 1.0, 21 of 21 runs
                                            caught
``make eco-test-bench-faults``              7 planted faults of release 1.1, 28 of 28 runs
                                            caught
``make grade-test-bench-faults``            8 planted faults of the grade, 18 of 18 runs
                                            caught
==========================================  ====================================================

After the sign-off command, on the clone's routed databases, ``make
pk-ready-trace`` and ``make GRADE=1200 pk-ready-trace`` gave the eight arcs of
the ``pk_ready`` table in the record "Speed grade at 1.2 GHz" to the last
digit, and both ``test-pk-ready-trace`` targets failed all four arcs on the TT
view, as they must. ``make hold-report`` on ``e5acq_eco1`` and
``e5acq_1200`` gave the figures of the record "Hold buffers of release 1.1 and
the 1.2 GHz grade" to the last digit, and ``make test-hold-report`` stopped
each of its three bad inputs with its own line.

The open testbench findings are R3, R9, R11 and R12 (design review, "Release
1.2.2"). The lines stand in ``runs/signoff_15_excerpt.txt``.

Release 1.3
===========

Release 1.3 of ``e5acq`` is commit ``71b72a3``. It adds the low-power
configuration ``e5acq_lp`` beside the released ones: release 1.1's function at
1.0 GHz with a clock gate for the current register-file banks, laid out afresh
in 1.0's outline, pins, grid and M7 bands with 1.0's constraints (plan,
"Low-power configuration"; record "Power and area recovery"). Releases 1.0,
1.1 and the grade keep their sources, flows and views.

The release run
---------------

A new clone of ``71b72a3`` in the folder beside the specification's lock, with
an empty build folder and an empty ``HOME``, ran the README's commands in
order (run ``signoff-19``, 2026-12-21). ``bash .ci/run`` passed its 15 steps
in 1,297 s with nothing else on the machine:

=====================================================  =======
Step                                                   Seconds
=====================================================  =======
lock-design-bench beside eco1-lock-design-bench        379
test-codes to grade-constraints                        186
grade-bench-crossing beside grade-flow-early           324
lp-lock-design-bench beside lp-flow-early              395
documents                                              13
=====================================================  =======

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` then rebuilt the four
configurations and ran the sign-off command and the own checks on each, in
85 minutes, and ended with status 0. The command ended::

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS e5acq_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_lp: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing was open in any configuration. The ``record`` checks of 1.0, 1.1 and
the grade found their 16 figures of ``signoff-7``, ``signoff-9`` and
``signoff-12`` unchanged, and ``rebuilt`` found their views equal to the
committed ones; the shift constraints were not changed, so nothing was
recorded again. ``e5acq_lp`` found the 16 figures of ``signoff-18`` to the
last digit printed: 5,959.4 um2 of standard cells and 83.398 mW, against the
goals of 6,000 um2 and 90.0 mW, setup +110.3 ps at SS, hold +8.2 ps at FF in
both modes, and a static drop of 1.266%. Its abstract equalled 1.0's and its
views the committed ones. The mutants caught 29 of 30 and 15 of 20 control
mutants in every configuration, with the six survivors of release 1.1.

Every own check passed on the four databases: the floorplan and scan, the
scan shift, Vt, clock and reset checks, the abstract, the views against flat
timing, layer RC and path-delay correlation, the stage margins, the grade's
and the low-power configuration's abstracts against 1.0's (equal byte for
byte), ECO 1's checks, and the four-state runs of 1.0, 1.1, the grade and the
low-power configuration's patched RTL, each with ``BENCH PASS`` as its last
line. On ``e5acq_lp`` the clock check read 23.0 ps of register skew at SS and
17.2 ps at FF, with the register files 0 to 74.3 ps before the register mean at
SS, the stage margins lost 77.7 of 103, 24.8 of 65 and 18.0 of 21 ps, 22 of 22
layer RC values lay within 10% of extraction, and SLVT was 5.8% of the cells.

The testbench findings R3, R9, R11 and R12 stay open, and so do the review
findings P2 (no margin for a flat top on the paths between registers) and P11
(the testbench cannot see a current bank gate that never gates), as the design
review gives them.

The lines stand in ``runs/signoff_19_excerpt.txt``.

Release 1.4
===========

Release 1.4 of ``e5acq`` is commit ``94dc4ad``. It adds the three-lane
derivative ``e5acq_l3`` beside the released configurations: the low-power
configuration's RTL with ``LANES`` = 3, in an outline of its own (plan,
"Three-lane derivative"; record "Three-lane derivative"). It also adds
``make check-register-hold`` and the current bank gate check for two findings
of release 1.3's review. Releases 1.0 to 1.3 keep their sources, flows and
views.

The release run
---------------

A new clone of ``94dc4ad`` in the folder beside the specification's lock, with
an empty build folder and an empty ``HOME``, ran the README's commands in
order (run ``signoff-24``, 2026-12-22). ``bash .ci/run`` passed its 17 steps
in 727 s with nothing else on the machine:

==============================================================  =======
Step                                                            Seconds
==============================================================  =======
lock-design-bench beside eco1-lock-design-bench                 223
test-codes to grade-constraints                                 109
grade-bench-crossing beside grade-flow-early and l3-flow-early  163
lp-lock-design-bench beside lp-flow-early and                   226
l3-lock-design-bench
documents                                                       6
==============================================================  =======

The same steps of release 1.3 took 1,297 s in its release run, so the machine
ran this one faster: the grade's crossing runs took 163 s against 324 s.

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` then rebuilt the five
configurations and ran the sign-off command and the own checks on each, in
80 minutes. The command ended::

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS e5acq_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS e5acq_lp: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF FAIL e5acq_l3 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, levels, faults

The four released configurations passed with nothing open. Their ``record``
checks found the 16 figures of ``signoff-7``, ``signoff-9``, ``signoff-12`` and
``signoff-18`` unchanged, and ``rebuilt`` found their views equal to the
committed ones. The mutants caught 29 of 30 and 15 of 20 control mutants in
each. ``e5acq_l3`` failed under the release bars, which allow nothing open, on
the four testbench items of ``tb/pending`` alone: the runs ``refused`` and
``tail`` fail on the RTL and both netlists through the testbench's own
faults at three lanes, and coverage and mutants need every run to pass. Its
other 26 checks passed, ``record`` found the 16 figures of ``signoff-23``
(4,678.8 um2, 62.838 mW, setup +154.0 ps, hold +10.4 ps, die 17,662 um2), and
its goals of at most 18,000 um2 and at least one beat a cycle were met.
``make signoff`` therefore ended with status 2, on that run alone.

Every own check passed on the five databases: the floorplan and scan, the
scan shift, Vt, clock and reset checks, the abstract, the views against flat
timing, layer RC and path-delay correlation, the stage margins, the grade's
and the low-power configuration's abstracts against 1.0's (equal byte for
byte), ECO 1's checks, the hold between registers and on the port paths of
the low-power configuration (+8.2 and +14.5 ps) and of the derivative (+10.4
and +19.0 ps), and the five four-state runs, each with ``BENCH PASS`` as its
last line. On ``e5acq_l3`` the clock check read 25.4 ps of register skew at SS
and 14.4 ps at FF, the stage margins lost 65.0 of 136, 21.8 of 65 and 13.4 of
21 ps, 22 of 22 layer RC values lay within 10% of extraction, SLVT was 7.6% of
the cells, and 832 of its 2,457 M7 tracks were reserved in 26 bands.

The derivative is not signed off. It stays open on the locked testbench's two
runs, as the README says. The testbench findings R3, R9, R11 and R12 and the
review finding L3 (no sign-off mode times hold at the scan enable pins) stay
open.

The lines stand in ``runs/signoff_24_excerpt.txt``.
