Release 1.0
===========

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
