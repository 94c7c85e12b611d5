Verification
============

The engine is verified against a bit-exact reference model by one
self-checking testbench, and each netlist is proved equal to the RTL. The
sign-off command judges the testbench, its mutants and the layout, and a few
checks of the project's own hold the flow to the floorplan, the constraints
and the supplies. Every landing runs the front-end checks, the flow through
global placement and the equivalence of its netlist in CI.

Reference model
---------------

The model is the SystemVerilog package ``acq_model_pkg``. It computes the
signs, the coherent sums with their rounding, the differential products and the
list of eight per lane exactly as the plan states them, and the testbench's
scoreboard compares every report beat and every register read with it. The
model checks itself in the ``readback`` run, where a pass with a wrong code
phase must give a lower peak than one with the right phase.

Test codes
~~~~~~~~~~

The reference documents do not list the E5 pilot secondary codes, so the
testbench uses codes of the project's own, one for each sideband and for each
satellite number from 0 to 63, which covers every number that the testbench
uses. ``scripts/test_codes.py`` draws them from a fixed seed, and its output is
committed as the package ``acq_test_codes_pkg`` (``tb/acq_test_codes_pkg.sv``),
which is never edited by hand. Every code has the properties that "Galileo E5
Signal Acquisition using Intermediate Coherent Integration Time" gives for the
E5 pilot codes in sections 2.4 and 3.3:

==========================================  ==========================================
Property of each 100-chip code              Required
==========================================  ==========================================
Periodic autocorrelation sidelobes          the values -8, -4, 0, 4 and 8, each of
                                            them present and no other
Largest side peak over 50 chips             at most 24
Largest side peak over 25 chips             at most 21
==========================================  ==========================================

A side peak over ``n`` chips is the magnitude of the sum of ``c[a+i] c[a+i+d]``
for ``i`` from 0 to ``n - 1``, with chips as +1 and -1, indices modulo 100, and
every start ``a`` and lag ``d`` from 1 to 99. The document allows sidelobes of
0, +/-4 and +/-8, and the generator reads this as a set that every code must
fill. The committed codes reach side peaks of 24 over 50 chips, 19 over 25 and
18 over 20, where the 20 chips are those of one interval.

``make test-codes`` checks every code of the committed table, prints its
sidelobes and side peaks, then generates the table again under
``build/test_codes`` and fails if it differs from the committed one.

Testbench
---------

``e5acq_tb`` drives the correlator stream, the report backpressure and the APB
master, and checks the outputs of both domains in every cycle. A run passes
when its last line is ``BENCH PASS``, and a watchdog ends a run that hangs. The
runs below are listed in ``design.json`` and together must take less than
40 seconds. The first clock's period (``+period_ns``) is added to every run.
The sign-off command takes twelve runs at most, so the ``refused`` and
``ties`` runs each go on with a second test.

==============================================  =========================================================
Plusargs                                        Covers
==============================================  =========================================================
``+test=workload``                              four passes of sustained traffic, throughput and activity,
                                                report beats won by each hypothesis
``+test=gaps +seed=2``                          input gaps in bursts and report backpressure
``+test=core_reset +seed=3 +pclk_phase=5.55``   core reset alone in mid-pass, APB answered during it,
                                                transfers around the release across the ``pclk`` cycle,
                                                a start and a ``TAG`` write taken at each ``clk`` edge
                                                from four before the release edge to five after it
``+test=apb_reset +seed=4 +pclk_phase=7.91``    APB reset alone, a transfer in the first cycle after it,
                                                the first transfer after the release with its setup
                                                phase at each ``pclk`` edge up to six after the release
``+test=refused +seed=5 +pclk_phase=1.29``      unmapped addresses, bad configurations, refusals, aborts,
                                                an abort at n+6 and aborts swept across the last
                                                insertion, then the
                                                ``abort_last`` test with aborts at beat 100 of the last
                                                block, in the report, and swept from n-6 to n+22 around
                                                the dwell's end, each followed by a weaker pass that must
                                                report its own bins and tag only
``+test=ties +seed=6``                          equal metrics within a lane, across lanes and hypotheses,
                                                then the ``transition`` test with hypothesis 1 against
                                                keys worked out by hand, for a change against the
                                                assistance at every E5a symbol boundary and then at
                                                every E5b one
``+test=saturation +seed=7``                    full-scale input, saturation, sums on every rounding
                                                and saturation boundary for shifts 0 to 13
``+test=limits +seed=8``                        longest dwells and the wrap of the code phase
``+test=tail +seed=9``                          strong bins at the end of the window and in the last beats,
                                                ``STATUS`` read at the edges where it changes at the end
                                                of a dwell
``+test=ghost +seed=10``                        an absent satellite right after a strong pass
``+test=reset_sweep +seed=11``                  APB transfers at every offset around a core reset, each
                                                judged by the ``clk`` edge at which the core takes it
``+test=readback +seed=12``                     register read-back after power-up and after a core reset,
                                                then the code phase passes
==============================================  =========================================================

In the ``refused`` and ``ties`` runs the first test must end idle, as every
run must. The second test starts once the engine is idle and the stream and
the report backpressure are back at their defaults, and it writes every
register that it depends on. Its watchdog budget counts from power-up as in a
run of its own, with the edges of the first test added. Both second tests can still be run alone, as
``+test=abort_last`` and ``+test=transition``.

The ``workload`` run prints the lowest beat rate of its passes as the
figure ``bench_beats_per_cycle``, which the specification's goal holds to at
least 1.0 beat per cycle.

The ``transition`` test plants one bin per pass, with the other sideband of the
bin silent and every other bin zero. Its expected keys are worked out in the
testbench from the sums of the blocks (3,400 for E5a and 2,000 for E5b, both of
hypothesis 1, against 850 and 500 for hypothesis 0), and the model must give
the same values.

The code phase passes at the end of the ``readback`` run plant pilot signals
without noise in bins 0 to 3 of satellite 51, with E5a alone in bins 0 and 1
and E5b alone in bins 2 and 3. The passes have three intervals and both shifts
at 0, and bins 1 and 3 change sign in interval 1. An interval's pilot sum is
then the signal (4, -2) times the code's correlation with itself over the
interval's 20 chips. That correlation is 20 at the right code phase and the
partial correlation at a wrong one, and a bin's key is 20 times the sum of the
products of consecutive partial correlations, negated in bins 1 and 3. The
testbench works out the keys from the code bits, independently of the model,
and compares the report captured from the design, the model's report and the
model's metric of each of the four bins with them. The passes run at the right
phase, one chip off, at the largest and at the most negative E5a partial
correlation of the first interval over every start and lag, and at a lag where
that correlation is zero. A negative key is never reported, because the other
bins hold 0, but each product reaches the report with a positive sign through
one bin of its pair.

The ``abort_last`` test places every abort by the edge at which it executes,
one ``clk`` edge after the take, which comes from the time of the ``pclk``
edge that issues the ``CTRL`` write. Its first abort, in the dwell, and the
abort of a held report must take ``cor_ready`` and ``pk_valid`` low at the
edge after that. In the sweep, ``n`` is the
edge at which the dwell's last beat is or would be accepted. The last 16 beats
are held back and then sent without a gap, so an abort placed at ``n + k``
must let out exactly ``k - 15`` report beats for ``k`` from 16 to 22 and none
for a smaller ``k``. The passes carry a pilot signal only, so their metrics do not depend on
the hypothesis. The aborted passes hold eight bins far stronger than any bin of
the pass after them, and the run checks with the model first that no bin of the
later pass would displace them.

Report and register checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every report beat is compared with the model when it is taken. The tests that
also check a report's content directly (zero input and the single-lane passes
of ``ties``, ``saturation``, ``limits``, ``tail`` and ``ghost``) read the
beats that the design sent, and they first require all eight of them.

The testbench works out the ``clk`` edge at which the core takes each APB
request from the times of the run's own clock edges. The slave registers the
request at a ``pclk`` edge, the core takes it at the third ``clk`` edge after
that, behind its two-flop synchronizer, and the transfer ends at the fourth
``pclk`` edge after the one that registered it. No count of ``clk`` edges in
a ``pclk`` period and no latency measured across the crossing is reused, so the
plan holds at any ``clk`` period and ``pclk`` phase. ``STATUS`` is compared
with the value for the state that the testbench tracks at the edge of the
take.

Where a ``clk`` edge lies less than 50 ps from that ``pclk`` edge, the take
may come one edge earlier or later than the count. An edge exactly 50 ps away
is held to the count, as the testbench of release 1.2 held it. A case that
needs an exact take (the steps of the ``core_reset`` sweep that moves the rise
of ``rst_n`` by whole ``clk`` periods, the steps of ``reset_sweep`` and of the
``tail`` reads, and the start that meets the last report beat) is moved to the
first ``pclk`` edge whose take lies clear of the window, looking up to 40 edges
ahead. Where none is clear, the case keeps its edge, and the testbench tells
from what the design shows which of the two takes it made: the answer where
the two takes give different answers, the rise of ``cor_ready`` after a served
start, or the value of a ``STATUS`` read. The rest of the case is then checked
exactly against that take.

Before power-up the testbench works out whether 10 ns is a whole number of
``clk`` periods. The period and the phase are whole numbers of time steps
(see Clock ratios), so the test is exact arithmetic on steps and not a look at
the first edges. At a whole ratio every ``pclk`` edge has the offset of the
first, and if that offset lies in the window, so does every edge. Only such a
run has takes that no look-ahead can move out of the window. The simulation is
deterministic, so at one offset the design makes the same count at every
take. The first count that it shows therefore holds for the rest of the run.
This is the project's reading and not the Interface document's, which lets
each take count either way. It rests on the deterministic simulation and on
the design's level four-phase request, which every take crosses in the same
way. A take that shows nothing is checked at that count, and a take that shows
the other count fails with ``request planned for clk edge ... taken at ...,
yet every pclk edge has the same offset``.

The count shown is kept for each offset, in time steps from the ``clk`` edge
before the issuing ``pclk`` edge, so the same rule holds at other ratios
wherever an offset recurs: at 0.9 ns every ninth ``pclk`` edge has the same
offset, at 1.07 ns every 107th and at 0.833 ns every 833rd. A take at an
offset whose count has been shown is checked at that count, and one that
shows the other count fails with ``... yet its pclk edge lies ... ps after a
clk edge, as before``. Where the whole run has one offset, the count is also
kept for each side of the window, the ``clk`` edge at or just before the
``pclk`` edge (the other take one edge early) and just after it (one edge
late), and the sweeps place their steps by it.

A sweep position reached by the other take is counted there, and a position
that no step reached is planned again one step the other way.

An abort is a request too and follows the same rule. Every abort that cuts a
running dwell or report is timed, in every run. ``cor_ready`` in the dwell, or
``pk_valid`` in a report, must be low from the second ``clk`` edge after the
take. Where the take is clear of the window it is exact, and where it lies in
the window at a ratio that is not whole, either take passes. An abort that
lands after the dwell's last beat shows only a report that never starts, and
the sweeps around the last beat check it against their own plan. The edge at
which the output falls shows the abort's take, and where
only one take fits, that count is the one shown for the run. A later abort is
then checked at that count alone, and one that executes at the other take
fails with ``the count shown before, as every pclk edge has the same offset``.
A step of the ``abort_last`` sweep with a known count has its last beat placed
by that count, so that the abort meets the step's own offset, and it is
checked at that take alone. Where no count is known, a step is checked at both
takes and passes if either matches. Such a step shows no count, because the
offset one past either end of the sweep is not modelled.

======================================================  ==========
State at the take                                       ``STATUS``
======================================================  ==========
idle, also after an abort                               0x0
dwell, ``cor_ready`` high up to edge n                  0x3
drain, from edge n+1 to n+15                            0x1
report, from edge n+16 until rank 7 is taken            0x5
======================================================  ==========

In release 1.1 the state also holds ``done``, so an idle engine reads 0x8
after a pass that ended with its whole report and 0x0 otherwise. The patched
testbench (``eco/tb.patch``) and its checks of ``done`` are described in the
record "ECO 1 testbench: STATUS.done".

A read cannot be taken between a start and the rise of ``cor_ready``, because
``cor_ready`` rises before the start's transfer ends, so the value 0x1 of that
state is checked in the drain only. A read taken at an edge for which the
testbench has no value fails. The ``tail`` run holds the last 16 beats of six
passes and lets them go so that the read is taken at n, n+1, n+15, n+16, n+23
and n+24, with every report beat taken at once, and the ``refused`` run reads
``STATUS`` in a held report.

In the ``refused`` run an abort executes at n+6, with the dwell's last beat
held back and let go for it, and the aborts swept across the last insertion
execute from n+8 to n+14. None of them may let ``pk_valid`` rise, the engine
must be idle after them and ``STATUS`` must read 0.

Resets
~~~~~~

Every change of ``rst_n`` and ``presetn`` goes through one task of the
testbench, which works out from the clock's period and phase the edge at which
the domain enters reset (the second after the fall) and the edge at which it is
released (the fourth after the rise). When a reset input changes less than
50 ps from an edge, that edge may or may not be counted, so the entry or release
may come one edge later than the count if the edge follows the change and one
edge earlier if it precedes it. A change exactly 50 ps from an edge is held to
the count, as a request is. After the ``PLAN`` line of every reset change the
testbench prints the distance from the change to the nearest edge of its
clock::

  WINDOW rst_n rise: edge 34181, 50.000 ps from clk edge 34180

Release 1.2 let a change exactly 50 ps away count either way, so the
comparison of planned edges with it (``make bench-plan-compare``) allows an
accepted range to narrow from two edges to one only where the ``WINDOW`` line
gives 50.0 ps (to within 0.01 ps) from the edge whose count the narrowing
dropped. The comparison at 1.0 ns differs at these changes and nowhere else:
one rise of ``rst_n`` in ``core_reset`` at its listed phase, and 30 at phase
0.52 ns, whose release is now one edge where it was two. A range narrowed at
any other distance, a missing ``WINDOW`` line, a moved edge and a widened range
each fail ``make test-plan-compare``.

At every edge at which a domain is in reset its outputs must be low, so no
handshake can complete there. Up to the entry edge a running pass is tracked
as usual, which fails an output that falls early, and from the entry edge on
the pass, the lane lists and the registers are taken as cleared.

At power-up the testbench holds ``presetn`` low for four ``pclk`` edges and
``rst_n`` until after that, and it counts the edges of its own sequence, so a
shorter one fails every run.

The outputs ``cor_ready``, ``pk_valid``, ``pk_data`` and ``apb_pready`` are
also sampled just before a reset input changes and again 10 ps later. They must
not differ unless their own clock has an edge in between.

The APB master keeps a transfer going when ``presetn`` falls and counts it as
dropped at the first ``pclk`` edge at which the APB side is in reset. A
transfer whose setup phase starts after ``presetn`` rose is never dropped and
waits for the release. The ``apb_reset`` run times a transfer without a reset
first, and a transfer that by that time is due to end at or before the entry
edge must end as usual.

The edge at which the core takes a request decides its outcome. A request
taken at or before the entry edge is served, and the reset then clears its
effect. One taken after the entry edge and up to the release edge ends with
``apb_pslverr`` and has no effect, and one taken after the release edge is
served and its effect stays. Only where the reset input changed within 50 ps
of a ``clk`` edge, so that the entry or release edge is one of two, is either
outcome accepted at the later of them, and an error must then come without an
effect. No effect means for a start that ``cor_ready`` stays low and
``STATUS`` reads idle, and for a ``TAG`` write that the register still reads 0.
Every transfer must complete once, because a second ``apb_pready`` for the
same transfer would fall outside an access phase, which the APB checks fail.

The first transfer after a core reset has its setup phase at the first
``pclk`` edge after ``rst_n`` rose, with its inputs driven 1 ns after that edge
as in every other transfer, and it must be served normally. A transfer whose
``apb_psel`` rises together with ``rst_n`` began its setup phase at the
``pclk`` edge before the rise, and it is judged by the edge of its take. The
``core_reset`` run moves the rise of ``rst_n`` in steps of 0.5 ns from 0.43 ns
after a ``pclk`` edge to 0.07 ns before the next one. A last step puts the rise
halfway between that ``pclk`` edge and the ``clk`` edge before it. At every
step it makes three resets, followed by a start raised with ``rst_n``, a
``TAG`` write raised with ``rst_n`` and a start at the next ``pclk`` edge.

A start at the first ``pclk`` edge after the rise reaches the core nine
``clk`` cycles after the release when no ``clk`` edge falls between the rise
and that ``pclk`` edge, and one cycle later for each ``clk`` edge that does.
At the run's ``pclk`` phase of 5.55 ns each ``pclk`` edge comes 50 ps after a
``clk`` edge, so the 0.5 ns steps give ten cycles at the least and only the
last step gives nine. Together they reach every count from nine to nineteen,
which is every count that such a start can have.

The ``core_reset`` run then moves the rise of ``rst_n`` in steps of one ``clk``
period, always halfway between two edges, so that a start and then a ``TAG``
write are taken at each edge from four before the release edge to five after
it. Up to the release edge both must end with ``apb_pslverr``, and from the
edge after both must be served. Beat 0 is offered from the rise on. A served
start must raise ``cor_ready`` as many edges after its take as the starts of
the run's earlier passes did, and the first beat must be accepted at the edge
at which ``cor_ready`` is first high. The served starts raised together with
``rst_n`` are held to the same count.

The latency of a start is measured on the first start of the run whose take is
clear of the window or given by a count that the design has shown, and it is
then exact. Where no such start came before and every ``pclk`` edge lies in
the window, the first start's take is open, but every later start makes the
same count at the same offset. A later start must then raise ``cor_ready``
exactly as many edges after its planned take as the first start did after its
own, as in release 1.2. At other ratios the first start with a clear take
sets the latency, and until one is timed either latency of the first start
stands.

The ``reset_sweep`` run moves a core reset of 40 ``clk`` cycles in steps of
one cycle across a start and then across a table write, from 60 cycles before
the setup phase to 45 after it. Each step first works out the edge at which
the request will be taken and places the fall of ``rst_n`` a fixed number of
``clk`` edges before it, plus the step, at a fixed point of the ``clk`` cycle,
so every step moves the take by exactly one edge against the entry and the
release at any clock ratio. The number of edges and the point are those of the
first step, which places the fall 0.3 cycles after a ``pclk`` edge, and a point
within 60 ps of a ``clk`` edge moves to the middle of the cycle. The request
must be taken at the planned edge, and the run fails unless its requests were
taken at each edge from three before to three after the entry edge and from
four before to five after the release edge. A start that is served and stays
is timed as every other start: its ``cor_ready`` must rise the latency of the
run's starts after its take. Without that, a start taken one edge late after
the release gave the planned outcome and went unseen. A start that the reset
clears is judged by its outcome alone (design review, R12).

Of the ten APB resets in the ``apb_reset`` run, four are followed by a
transfer that starts at the first ``pclk`` edge after ``presetn`` rose, and six
by one raised together with ``presetn``. Both kinds must be served normally,
with wait states until the release.

The run then makes 20 more APB resets with no request in flight. After each,
a ``CONFIG`` read or a ``TAG`` write has its setup phase at one ``pclk`` edge
from the first after the rise of ``presetn`` to six after the release edge. It
must end as many edges after the later of that edge and the one after the
release edge as the run's first read took without a reset, so a slave released
one edge late or early fails.

While the APB side's retimed reset is asserted, the held request (address,
direction and write data) must not change. A checker bound into
``acq_apb_if`` (``tb/apb_hold_check.sv``) compares the values across every
``pclk`` edge at which the reset is low. It reads signals inside the design,
which the sign-off command does not allow in its testbench, so only
``make bench`` and ``make xcheck`` compile it.

Planted faults
~~~~~~~~~~~~~~

``make test-bench-faults`` builds a copy of the RTL for each patch
``tests/cases/bench_NAME.patch``, and each run named in ``bench_NAME.expect``
must fail with the line given there. A run goes on after its first failed
check (``+verilator+error+limit``), so every check that a fault reaches
prints.

======================  ==================================================  ===============================
Patch                   Fault                                               Caught by
======================  ==================================================  ===============================
``release_late``        both resets released one edge late                  ``core_reset``, ``apb_reset``,
                                                                            ``reset_sweep``
``core_release_early``  core reset released one edge early                  ``core_reset``, ``reset_sweep``
``apb_release_early``   APB reset released one edge early                   ``apb_reset``
``responder_settle``    every request refused for eight cycles after the    ``core_reset``, ``reset_sweep``
                        core's release
``status_drain``        ``busy`` read low in the drain                      ``tail``
``status_late``         ``STATUS`` read one edge late                       ``tail``
``abort_drain``         the lane pipeline kept through an abort             ``refused``
``report_fields``       bin bits 0 and 8 and key bit 1 of every report      ``ties``, ``saturation``,
                        beat inverted                                       ``limits``, ``tail``
``list_keep``           lane lists not emptied at a start                   ``ghost``
``held_load``           held request loaded from the bus in the APB reset   ``apb_reset``
======================  ==================================================  ===============================

``make grade-test-bench-faults`` does the same with the patches
``tests/cases/grade_bench_NAME.patch`` on release 1.1's patched copy, at the
1.2 GHz grade's ``clk`` period of 833 ps, or at the period that the run names.

=======================  ==============================================  ==============================
Patch                    Fault                                           Caught by
=======================  ==============================================  ==============================
``abort_late``           an abort executes one edge late                 ``refused``
``abort_alternate``      every other abort executes one edge late        ``refused`` at 833 ps, and at
                                                                         1.0 ns with phases 0.48, 0.52,
                                                                         1.0 and 1.29 ns
``core_release_late``    the core reset released one edge late           ``reset_sweep``
``request_window``       the request seen 51.5 ps late, so that a        ``core_reset`` at 0.95 ns,
                         ``clk`` edge 50.1 ps after the ``pclk`` edge    ``tail``, ``reset_sweep`` at
                         does not count                                  1.07 ns, phase 0.905
=======================  ==============================================  ==============================

``make grade-test-bench-legal`` runs the crossing runs and ``tail`` on two
copies that keep the rules but see the request, or both resets, 49 ps late,
at the periods of the crossing matrix and 0.95 ns, three phases each, and at
the phases of ``tests/cases/grade_legal_runs.txt``. Every run must pass, so the
testbench must accept the other count inside the window.

Clock ratios
~~~~~~~~~~~~

The testbench plans every edge from ``+period_ns`` and ``+pclk_phase``, so
both must fall on the simulator's time step. The ``clk`` generator toggles
every half period, so half the period must be a whole number of steps, and so
must the phase. A run with any other value ends at once, before power-up, with
a line such as this one (``+period_ns=0.83345`` at the 1 ps step of
``design.json``)::

  BENCH FAIL +period_ns=0.83345 refused: half a period, 416.725 ps, is not a whole number of 1 ps time steps

0.833 ns is refused at 1 ps for the same reason, and runs at the grade's
100 fs step. Every run prints the time step and the ratio in a line that
begins with ``clocks``, which also names the side of the window where every
``pclk`` edge lies in it.

Near a whole ratio the first edges can all lie in the window while later ones
do not. At 0.8334 ns and phase 0.4171 ns (100 fs step) the ``pclk`` edges move
0.8 ps against ``clk`` per period. Edge 0 has a ``clk`` edge at the same
instant, edges 1 to 62 have one less than 50 ps after them, edge 63 is the
first clear one, and edges 980 to 1104 lie in the window again. That run is
not whole, so no count is carried from one take to another, and the four
crossing runs of the grade's list pass there.

``make crossing-matrix`` runs the four runs that cross the clock domains
(``core_reset``, ``apb_reset``, ``refused`` and ``reset_sweep``) on release
1.1's patched copy at ``clk`` periods of 0.833, 0.9, 1.0 and 1.07 ns. At each
period every run takes its own ``pclk`` phase and the two phases that put the
first ``pclk`` edge 20 ps after and 20 ps before a ``clk`` edge
(``scripts/crossing_runs.py``). Where 10 ns is not a whole number of ``clk``
periods, the phase of ``pclk`` against ``clk`` moves from one ``pclk`` edge to
the next, so each run meets many phases, edges within the 50 ps window among
them. The four runs also run at 0.8334 ns, phase 0.4171 ns, where the takes
lie on both sides of the window and then clear of it. All 52 runs must pass.
The record "Crossing edges at any clock ratio" gives the matrix and its run
times.

``make grade-fault-matrix`` runs every planted fault of the grade
(``tests/cases/grade_bench_*.patch``) on every cell of the matrix, beside the
unpatched copy, with ``+port_digest``. With that plusarg a run ends with a
digest of the functional outputs at every ``clk`` and ``pclk`` edge, so a
pass of a planted copy is classed as one where the fault did not act (for
copies that print ``FAULT ACTED`` where they depart from the rules), one with
the outputs of the unpatched design at every edge, which no testbench could
tell apart, or one whose outputs differ. The two rule-keeping copies, which
see the request or the resets 49 ps late (``tests/cases/grade_legal_*.patch``),
run on every cell too and must pass all of them. A fault's pass whose outputs
equal one of theirs in the same cell is classed apart: the rules allow those
outputs there, so no testbench may fail them. A pass whose outputs differ from
all of these must be argued under "Takes the window cannot separate" or is a
fault of the testbench. The record gives the table. ``make grade-trace-ports``
traces such a pass: it builds copies that print every change of the outputs,
makes one run on each, and prints the first output change in which each copy
departs from the first.

Takes the window cannot separate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where every ``pclk`` edge lies in the window, the Interface document allows
either count at every take, and a few faults then give exactly the outputs of
a design that keeps the rules. No testbench can tell them apart at such a
phase, because every observation agrees with the legal design:

* With a ``clk`` edge less than 50 ps after every ``pclk`` edge, a design that
  takes every request one edge late (a third synchronizer flop, say) behaves
  as one that never counts that edge. With the ``clk`` edge at or less than
  50 ps before every ``pclk`` edge, a design that takes every request one edge
  early behaves as one that always counts it.
* A core reset released one edge late moves every outcome that depends on the
  release as a take one edge earlier would. With the ``clk`` edge before the
  ``pclk`` edge, the answers around the release then agree with the early
  count, and a run that sees the count only through the release cannot tell
  the two apart. A release one edge early pairs with the late count in the
  same way, and an entry one edge late or early does the same.
* The latency of a start and its count trade against each other. A start
  whose ``cor_ready`` rises one edge later under the early count rises at the
  same edge as one with the usual latency under the planned count. Where no
  start is clear of the window, a start can only be held to the first start's
  latency.
* An abort that always executes one edge late behaves, with a ``clk`` edge
  less than 50 ps after every ``pclk`` edge, as a design that never counts
  that edge. The copy ``grade_bench_abort_late`` therefore passes ``refused``
  at 1.0 ns and phase 0.48 ns, because every abort of the run shows the late
  count and nothing else in the run shows the count at all. At the same
  phase ``core_reset`` and ``reset_sweep`` fail it, because their requests
  around the resets show the planned count after an abort has shown the late
  one. It fails every other ``core_reset``, ``refused`` and ``reset_sweep``
  cell of the crossing matrix on the abort's timing. ``apb_reset`` writes
  no abort, so the copy passes it with the outputs of the design. The copy
  ``grade_bench_abort_alternate``, whose aborts alternate between on time and
  one edge late, fails there, because its later aborts do not keep the count
  that the first one showed.

Such a fault is caught at a phase clear of the window, where every take is
exact, or by a run in which something that the fault does not move shows the
count. The late release of the copies ``bench_release_late`` (both resets,
release 1.0) and ``grade_bench_core_release_late`` (core reset, release 1.1)
gave the following at 1.0 ns:

===============  =====================================  ===================================  ==================================
Run              Phase 5.55 ns, clear                   Phase 0.52 ns, other take early      Phase 0.48 ns, other take late
===============  =====================================  ===================================  ==================================
``core_reset``   fails, answer checks, both copies      fails, count check (release 1.1),    fails, answer checks, both copies
                                                        release 1.0 not run
``reset_sweep``  fails, answer checks, both copies      fails, count and position checks,    fails, answer checks, both copies
                                                        both copies
``apb_reset``    fails at 7.91 ns, its listed phase     fails (``bench_release_late``)       not run
                 (``bench_release_late``)
===============  =====================================  ===================================  ==================================

At phase 0.52 every ``pclk`` edge comes 20 ps after a ``clk`` edge, so the
other take is one edge early. Every request near the release shows the
early count there, but the aborts of the served starts, which the late release
does not move, show the planned count, so ``core_reset`` fails
``grade_bench_core_release_late`` on the count check since every abort is
timed (design review, R8). The copy of release 1.0 was not run there again.
``reset_sweep`` at the same phase fails on both,
because its steps around the entry, which the fault does not move, show the
planned count and its steps around the release show the early one::

  [reset_sweep] request planned for clk edge 13059 taken at 13059, yet every pclk edge has the same offset
  and the request planned for 6339 was taken at 6338
  [reset_sweep] sweep 0 missed edges around the reset: release 1111111111, entry 1110111

At phase 0.48 the other take is one edge late, which a late release cannot
imitate, and both runs fail on their answer checks. The copy
``bench_core_release_early``, whose core reset is released one edge early,
shows the same on the other side of the window: at phase 0.48 ``core_reset``
passes and ``reset_sweep`` fails on the same count check. ``apb_reset`` sweeps
the APB release by ``pclk`` edges alone, so it catches the late APB release of
``bench_release_late`` at any phase. The listed phase of ``core_reset``
(5.55 ns) puts every ``pclk`` edge exactly 50 ps after a ``clk`` edge, which
is clear of the window, and both copies fail there. They fail the listed
``reset_sweep`` run too, with the lines of their ``.expect`` files.

Phases of the run lists
~~~~~~~~~~~~~~~~~~~~~~~

Every listed run crosses the domains through its APB transfers, and the
sign-off command runs three lists: ``design.json`` at 1.0 ns with a 1 ps step,
``design_1200.json`` at 833 ps with a 100 fs step, and
``eco/e5acq_eco1.json``, the list of ECO 1, which equals that of
``design.json``. A run without ``+pclk_phase`` takes 3.137 ns.

=========================  ======  ================  ========  ========================================
List                       Period  Run               Phase     Offset of every ``pclk`` edge
=========================  ======  ================  ========  ========================================
``design.json``, ECO 1     1.0 ns  ``core_reset``    5.55 ns   50.0 ps after a ``clk`` edge, clear
``design.json``, ECO 1     1.0 ns  ``apb_reset``     7.91 ns   410 ps after, clear
``design.json``, ECO 1     1.0 ns  ``refused``       1.29 ns   210 ps before, clear
``design.json``, ECO 1     1.0 ns  the nine others   3.137 ns  363 ps before, clear
``design_1200.json``       833 ps  every run         as above  moves by 4.0 ps from one edge to the
                                                               next, at most 25 edges in a row in the
                                                               window
=========================  ======  ================  ========  ========================================

At 1.0 ns every ``pclk`` edge of a listed run has the same offset and none lies
in the window, so every take of the two 1.0 ns lists is exact. For
``core_reset`` that holds only because an edge exactly 50 ps away is held to
the count. At 833 ps a case that needs an exact take always finds a clear
edge within its look-ahead of 40 edges, so every sweep step, ``tail`` read
and release step is exact there too. The other takes at 833 ps can lie in the
window and are then accepted at either count. No list has a run at a whole
ratio with every edge in the window, so none depends on a count learned at
the window.

Sign-off checks
---------------

The sign-off configuration ``signoff/e5acq.toml`` includes the specification's
limits. Of its checks, the ones that judge function are these:

* ``design`` checks that the files named in ``design.json`` exist and that its
  clocks and resets are inputs of the top.
* ``bench`` builds the testbench and runs every entry of the table above.
* ``mutants`` plants single-bit faults in the RTL. The runs must catch 26 of 30
  drawn over all modules and 14 of 20 drawn from the control logic. A survivor
  is answered with a better test, never with an exclusion. The survivors of
  the first draw and the reason why six of them change no output are recorded
  in ``runs/mutants.rst``.
* ``coverage`` asks for 90% of the RTL's lines and branches. The runs reach
  every line and branch. It is part of CI from the RTL freeze on.
* ``gatesim`` repeats every run on the synthesized and the final netlist.
* The remaining checks (equivalence, crossings, timing, layout, DRC and LVS)
  need the synthesized or the finished design.

Only the full run (``make signoff``) judges all of them, outside CI.

Continuous integration
----------------------

``.ci/run`` runs the steps below in order and fails when any of them fails.

=========================  ========================  ==========================================================
Step                       Target                    Fails on
=========================  ========================  ==========================================================
lock-design-bench          ``make ci-front``         a locked file that differs, a testbench run that fails, too
                                                     few mutants caught, coverage under 90%
test-codes                 ``make test-codes``       a test code without the required properties, or a committed
                                                     table that the generator does not reproduce
flow-to-global-placement   ``make ci-flow``          a constraint that matches nothing, an unconstrained
                                                     endpoint, an unconnected supply pin, an illegal macro
equivalence                ``make ci-equiv``         a netlist that differs from the RTL, or no answer
early-constraints          ``make ci-early``         the sign-off command's early check of the SDC and the taps
floorplan-and-scan         ``make check-floorplan``  a placed design off the floorplan and scan targets
kit-bar-check              ``make                    the check of the technology setup against the kit's
                           test-check-kit-bar``      don't-use list passing a setup or a placement that keeps a
                                                     cell of the list, or failing a setup that bars them all
reset-structure            ``make check-resets``     a net that can change between clock edges reaching any
                                                     load but a clear pin or the first retiming flop
documents                  ``make check-docs``       a document that docutils reads with a warning
=========================  ========================  ==========================================================

``ci-front`` runs the sign-off command with ``--only
lock,design,bench,mutants,coverage`` and eight jobs (``SIGNOFF_JOBS``), and
writes to ``build/signoff_front``. Mutants are judged from the first landing
whose testbench passes, and coverage from the RTL freeze on. Without coverage
the whole of ``.ci/run`` took about 11 minutes with four jobs, of which the
mutants took 6. In the release run of release 1.2 (``signoff-12``), with four
jobs, ``ci-front`` took 524 s, its mutants 521 s of them, and the whole of
``.ci/run`` 26.7 minutes. With eight jobs, on the same machine and unloaded,
``ci-front`` took 273 s, its mutants 269 s of them, and eight jobs became the
default. A new clone of commit ``0470ddf``, with an empty ``HOME``, then
passed all 12 steps of ``.ci/run`` in 14 minutes (838 s). The step
``grade-bench-crossing`` of release 1.2.1 builds the grade's testbench and runs
it and the crossing matrix. In the release run ``signoff-13`` it took 768 s and
the 13 steps 42 minutes, with builds of planted faults running beside them on
the same machine.

With the testbench of release 1.2.2 an unloaded new clone took 378 s for
``ci-front`` and 426 s for ``ci-eco-front``, and the grade's testbench, built
with the usual C++ optimization, spent more than 13 minutes on its largest
file, so the run was stopped at 33 minutes. Since then the two front steps run
side by side at seven jobs each, the grade's testbench is built without C++
optimization (``OPT_FAST=-O0 OPT_GLOBAL=-O0``, the same runs), and its runs and
the crossing matrix go side by side with ``grade-flow-early``. Each step keeps
its own log under ``build/ci``, and ``.ci/run`` prints each pair's time. Two
makes side by side may check the same stamp, so a stamp's new digest goes to a
file of its own shell: with one shared file the grade's flow step once failed
in 0 s while the crossing runs checked the ECO sources' stamp. In the release
run ``signoff-15`` of release 1.2.2, on a new clone of ``53796ab`` with nothing
else running, ``.ci/run`` passed its 13 steps in 889 s: 348 s for the two front
steps together, 313 s for the grade's crossing runs beside its flow, and
228 s for the rest (``runs/release.rst``, "Release 1.2.2").

Release 1.3 adds the low-power configuration's two steps, side by side:
``lp-lock-design-bench`` (``make ci-lp-front``, the same five checks on its
patched RTL at seven jobs, into ``build/signoff_lp_front``) and
``lp-flow-early`` (``make ci-lp-flow``, its flow through global placement with
the floorplan check and the early constraint check). In the release run of
release 1.3, on a new clone of ``71b72a3`` with nothing else running,
``.ci/run`` passed its 15 steps in 1,297 s: 379 s for the two front steps
together, 324 s for the grade's crossing runs beside its flow, 395 s for the
low-power configuration's two steps and 199 s for the rest
(``runs/release.rst``, "Release 1.3").

Release 1.4 adds the three-lane derivative's two steps:
``l3-lock-design-bench`` (``make ci-l3-front``, the same five checks on its
copy at four jobs, into ``build/signoff_l3_front``) and ``l3-flow-early``
(``make ci-l3-flow``, its flow through global placement with the floorplan
check, which holds it to the same rules as 1.0, and the early constraint
check). Alone on the machine they took 163 s and 53 s. The first goes beside
the low-power configuration's two steps, and the second beside the grade's,
so that ``.ci/run`` runs its steps in groups of up to three. In the release
run of release 1.4, on a new clone of ``94dc4ad`` with nothing else running,
``.ci/run`` passed its 17 steps in 727 s: 223 s for the two front steps
together, 109 s for the steps of 1.0 and the grade's checks, 163 s for the
grade's crossing runs beside its flow and the derivative's flow, 226 s for the
low-power configuration's two steps beside the derivative's front checks, and
6 s for the documents (``runs/release.rst``, "Release 1.4"). The derivative's
front step ends ``SIGNOFF PARTIAL`` with bench, coverage and mutants open on
the rows of the pending list, which passes.

The current bank gate of the low-power configuration and the derivative has a
check of its own beside the testbench, ``tb/cur_gate_check.sv``. For every
lane it keeps a copy of the lane's tag pipeline, stage by stage from the tag
that enters the lane, cleared by the reset and the flush. At every ``clk``
edge after the first reset the gate's enable must equal the read term (a
beat at stage 1 outside the first block of an interval), or the write term
(a beat at stage 4), or the reset. A wrong edge prints a ``BENCH FAIL``
line, so the run fails. ``make lp-bench`` and ``make l3-bench`` build it
with the testbench, and ``make test-cur-gate-check`` shows it failing on
mutant 28 and on an enable without the read term. The sign-off command's
bench, gatesim and mutant checks do not build it.

``make check-register-hold`` reads the sign-off run's FF timing of both modes
and fails when the worst hold between registers, an end whose startpoint is a
register or macro pin, is below 6 ps. Port paths are printed and not judged.
``make test-check-register-hold`` plants an end at 4 ps, removes a mode's hold
lines and cuts a line, and each must fail with its own line.

``ci-flow`` synthesizes, builds the floorplan and stops after global placement
and the scan stitch. The stage stops on a constraint that matches nothing and
on an unconstrained endpoint (``reports/check_setup.txt``), and the floorplan
stage stops on an unconnected supply pin. The floorplan check then reads the
global placement's DEF, in which it requires the following:

* every supply pin of every instance on a supply net of its own kind, and both
  supply ports present,
* every macro fixed, inside the core rows and overlapping no other macro,
* every macro origin on the grid that the floorplan snaps it to (0.054 um
  across, 0.048 um up).

The stage also writes the netlist of that database (``2_1_global.v``, scan
stitched, tap cells left out) for the equivalence check.

``ci-early`` runs the early check of the sign-off command on the global
placement's DEF. Its scan ports are stitched at that point, so the scan
outputs' delays and the exceptions are judged too.

Equivalence check
-----------------

The netlist of global placement is proved equal to the RTL by the equivalence
checker. The commands and the job stand in ``tools/equiv.mk`` and
``tools/equiv_setup.tcl``.

=====================  ===================================================================
Setting                Value
=====================  ===================================================================
Reference              the RTL files of ``design.json``, flattened
Netlist                ``2_1_global.v``, scan stitched
Macros                 black boxes compared at their pins (``fakeregfile_128x64``)
Clocks                 ``clk`` and ``pclk``
Held inputs            ``scan_en`` at 0
Removed ports          ``scan_out``, from the reference and from a copy of the netlist
Registers              free, every power-up of the netlist matched by one of the RTL
Unknown values         an x of the reference may take any value in the netlist
Glitch rule            off, because the design has two clocks
Time budget            1,800 s
=====================  ===================================================================

Only a proof passes. A run that ends without an answer fails the step like a
difference does. Synthesis renames and merges register bits, so the registers
cannot be paired one to one by name.

Check cases
-----------

Each check of the project's own was seen to fail on a planted fault. The
cases stand in ``tests/cases/``.

===================================  ============================================  ========================================
Target                               Fault                                         Result
===================================  ============================================  ========================================
``make test-flow-checks``            one macro moved onto its neighbour            ``FAIL macros``, overlaps
``make test-flow-checks``            one macro moved by 1 nm                       ``FAIL macros``, off the placement grid
``make test-flow-checks``            one macro moved to the die's south edge       ``FAIL macros``, outside the core rows
``make test-flow-checks``            the ``VDD`` pin of one macro disconnected     ``FAIL supplies``, unconnected
``make test-equiv``                  two bits of ``apb_prdata`` swapped            difference found in under a minute
``make test-check-floorplan``        one macro turned by 90 degrees                ``FAIL orientation``
``make test-check-resets``           a clock gate's enable on the core             ``FAIL u_core_reset.released``
                                     synchronizer's output
``make test-check-resets``           the same enable on the first retiming flop    ``FAIL first stage``
``make test-check-codes``            test code E5a 44 replaced by a random code    ``FAIL  E5a 44: sidelobes``
``make test-code-phase``             the testbench's partial correlations taken    key 16000 reported at the right phase
                                     one chip off                                  against 480 worked out
``make test-check-abstract``         every M7 strip of the abstract widened to     ``FAIL  m7_bands_clear``
                                     the west edge
``make test-check-abstract``         the first M7 strip removed                    ``FAIL  m7_covered``
``make test-check-abstract``         the strips' design rule width removed         ``FAIL  m7_rule_width``
``make test-check-abstract``         the M2 obstruction removed                    ``FAIL  other_layers``
``make test-compare-views``          the TT view read in place of the SS one       ``FAIL`` at five of the six ports
``make test-lib-compare``            one ``cell_rise`` value of ``apb_pready``     that arc reported, exit status 1
                                     raised by 10 ps in the SS view
``make test-lib-compare``            the SS view cut off inside a table            the file named, exit status 2
``make test-bench-faults``           the ten faults listed under Planted faults    each named run fails with its line
``make eco-test-bench-faults``       the 1.0 RTL and six faulty copies of the      each named run of the patched testbench
                                     ECO's RTL, ``done`` one edge late among them  fails with its line
``make test-check-floorplan-wires``  one signal wire of the routed layout moved    ``FAIL  signal_wires``
                                     to M8
``make test-check-grade-sdc``        the grade's ``clk`` setup uncertainty         ``FAIL  line 4 differs beyond the
                                     lowered to 25 ps                              period``
``make test-check-floorplan-core``   the top row of the grade's fixed core         ``FAIL  core``
                                     removed
===================================  ============================================  ========================================

The 1.2 GHz grade shares the RTL and testbench of release 1.1, so its
sign-off configuration runs the same twelve testbench runs with the same
arguments on the same patched copy at 833 ps. CI runs them at that period
outside the sign-off command (``make grade-bench``), together with the crossing
matrix above, so a testbench that fails only at the grade's clock fails CI. It
also runs the grade's ``lock`` and ``design`` checks, ``make check-grade-sdc``,
which allows the grade's functional constraints to differ from the block's
only in the ``clk`` period and the three bounds equal to it, and the grade's
flow through global placement with the early constraint check.

A fault deep in the datapath can be harder to refute. With the two inputs of
one AO21 gate in a lane swapped, the checker ended without an answer after
about 13 minutes, which fails the step but names no difference.

What is not checked
-------------------

* CI does not judge netlist simulation, timing, crossings or the layout
  checks. These run in ``make signoff``, together with the project's own
  checks of the finished layout: the scan shift simulation, the SLVT share,
  the clock tree, the abstract's M7 obstructions, the SS view against flat
  timing, the layer RC and path delay correlation and the stage
  margins (``runs/own_checks.rst``, ``runs/rc_correlation.rst``,
  ``runs/stage_margins.rst``), and the four-state run ``make xcheck``.
* The block is flat, so no timing across a hierarchy is needed.
* A request taken at the entry edge itself counts as taken before the reset.
* In zero-delay simulation the design never takes the other count inside the
  50 ps window. The acceptance of the other count runs on the copies of
  ``make grade-test-bench-legal`` only, which see the request or the resets
  49 ps late.
* Where every ``pclk`` edge lies in the window, a fault that moves every take
  by one edge, or moves a reset's entry or release against the side of the
  window, passes a run that sees the count only through it (see "Takes the
  window cannot separate"). Such phases are not in the run lists. A ``STATUS``
  read whose value is the same at both takes (n-1 and n, say) cannot show the
  edge, so that position of the ``tail`` run is taken as reached. The start
  that meets the last report beat relies on the ``tail`` reads before it to
  have shown the count.
* No listed run has a fall of a reset input exactly 50.0 ps from an edge, so
  the rule that holds such a change to the count is never exercised at a
  reset entry. In the lists it is reached by one rise of ``rst_n`` in
  ``core_reset`` at 1.0 ns and by none at 833 ps. ``core_reset`` places some
  of its reset changes 0.04 and 0.96 of a cycle after a ``clk`` edge, which
  keeps them less than 50 ps from an edge at every period below 1.24875 ns.
  Steps at exactly 50 ps were not added, because they would change the
  planned edges that are compared with release 1.2.
* At periods other than 1.0 ns a step can wait up to 40 ``pclk`` edges for a
  take clear of the window. The comparison of planned edges covers 1.0 ns
  only.
* Where the ratio is not whole, a take left in the window at an offset whose
  count the design has not yet shown (an ordinary register access, an abort,
  or a case whose look-ahead found no clear edge) is accepted at either count.
  Until a start has been timed clear of the window or at a known offset, a
  start is accepted at either latency of the first.
* No read of ``STATUS`` can be taken between a start and the rise of
  ``cor_ready``, so the value of that state is checked in the drain only.
* The checker of the held APB request runs in ``make bench`` and
  ``make xcheck`` only, not in the sign-off command's runs or on a netlist.
* The equivalence check does not look at glitches on clocks and resets or at
  the structure of the crossings. The sign-off command's ``crossings`` check
  covers those.
* The equivalence check holds ``scan_en`` at 0, so in CI the scan path is only
  checked for structure by the floorplan check. The scan shift simulation runs
  in ``make signoff``. Capture and fault coverage are not measured.
* The register file is a black box in every check but the testbench, where its
  behavioural model stands in.
* The test codes share the documented properties of the E5 pilot codes but are
  not those codes. Their cross-correlations are not controlled, since no pass
  carries two satellites.
