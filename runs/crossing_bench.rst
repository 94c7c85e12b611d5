Crossing edges at any clock ratio
=================================

At ``clk`` = 833 ps the release 1.2 run ``signoff-12`` failed two testbench
runs on the RTL and on both netlists: ``refused`` (seed 5, ``pclk`` phase
1.29 ns) and ``reset_sweep`` (seed 11). Both pass on the same RTL at 1.0 ns.
This record traces both failures against the interface rules (Interface,
"Registers" and "Resets") before the testbench was changed.

The trace ran release 1.1's patched copy at ``+period_ns=0.833`` with a
timescale of 1 ns / 100 fs. A copy of the testbench printed, at every ``clk``
edge in a window, the request synchronizer (``u_regs.u_request_sync``), the
responder's ``serve``, the ``abort`` and ``start`` pulses, and the ports, and
at every ``pclk`` edge the request that the APB side issues. The patch that
adds these prints is ``tests/cases/crossing_trace.patch``, and it applies to
the testbench of the release 1.2 commit. Edge numbers are the testbench's
``edge_count``, so they match its messages.

The abort at n-6 in ``refused``
-------------------------------

The run fails in its ``abort_last`` part::

  [abort_last] an abort at n-6: cor_ready low from edge 129688 and last beat
  at 129687, expected 129689 and 129688

The testbench measures the latency from the abort's setup phase to the fall of
``cor_ready`` once, on an abort at beat 100 of the last block, and plans every
later abort with it. It also plans the setup phase
``longint'(4.0 * PCLK_PERIOD / period_ns)`` edges after a ``pclk`` edge.

The reference abort::

  setup phase at 90367.290 ns, edge_count 108484
  TRACE 90376.290 ns pclk edge 9037: issues the request (write 000 data 00000002)
  TRACE 90376.751 ns clk edge_count 108496: request meta 0 q 0 serve 0 | abort 0
  TRACE 90377.584 ns clk edge_count 108497: request meta 1 q 0 serve 0 | abort 0
  TRACE 90378.417 ns clk edge_count 108498: request meta 1 q 1 serve 1 | abort 0
  TRACE 90379.250 ns clk edge_count 108499: request meta 1 q 1 serve 0 | abort 1 ... cor_ready 1
  TRACE 90380.083 ns clk edge_count 108500: request meta 1 q 1 serve 0 | abort 0 ... cor_ready 0
  abort_latency 16

The failing abort::

  marker at edge_count 129625 (107977.290 ns), planned setup 129673,
  abort executes 129688, last beat 129694
  setup phase at 108017.290 ns, edge_count 129673
  TRACE 108026.290 ns pclk edge 10802: issues the request (write 000 data 00000002)
  TRACE 108026.356 ns clk edge_count 129684: request meta 0 q 0 serve 0 | abort 0
  TRACE 108027.189 ns clk edge_count 129685: request meta 1 q 0 serve 0 | abort 0
  TRACE 108028.022 ns clk edge_count 129686: request meta 1 q 1 serve 1 | abort 0
  TRACE 108028.855 ns clk edge_count 129687: request meta 1 q 1 serve 0 | abort 1 ... cor_valid 1 cor_ready 1
  TRACE 108029.688 ns clk edge_count 129688: request meta 1 q 1 serve 0 | abort 0 ... cor_valid 1 cor_ready 0

==========================================  ==================  ==================
Edge                                        Reference abort     Abort at n-6
==========================================  ==================  ==================
setup phase begins                          after 108484        after 129673
``clk`` edges before the issuing ``pclk``   11                  10
issuing ``pclk`` edge                       90376.290 ns        108026.290 ns
first ``clk`` edge after it                 108496, +461 ps     129684, +66 ps
third, the core takes the request           108498              129686
abort executes                              108499              129687
``cor_ready`` sampled low                   108500              129688
testbench's plan: abort executes            (measured)          129688
==========================================  ==================  ==================

The design keeps the interface rules in both aborts. The first ``clk`` edge
after the issuing ``pclk`` edge comes 66 ps later, outside the 50 ps window,
so it counts, and the core takes the request at the third edge, 129686. The
abort executes one edge later, at 129687, and ``cor_ready`` is low from 129688.
The beat accepted at 129687 is the one accepted at the edge at which the abort
executes, which is dropped with the pipeline (Interface, "Requests that
meet").

The testbench is wrong. A ``pclk`` period is 12.005 ``clk`` periods at 833 ps,
so the number of ``clk`` edges between the setup phase and the issuing
``pclk`` edge is 10 or 11 depending on the phase, and a latency measured once
holds only where the phase is the same. At 1.0 ns the ratio is exactly 10 and
the phase never moves. The same assumption sits in the two aborts of
``refused`` that plan the setup phase ``2 * PCLK_PERIOD / period_ns`` edges
ahead (the abort at n+6 and the abort sweep), which passed at 833 ps and
failed at 0.9 and 1.07 ns (table below).

The reset sweep
---------------

No outcome check failed. The run stops at the sweep's own check that every
position around the reset was reached::

  [reset_sweep] sweep 0 missed edges around the reset: release 1111111011,
  entry 1101111

The take edge minus the release edge never reached -2, and minus the entry
edge never reached +1. Each step places the fall of ``rst_n`` at
``(offset + 0.3)`` ``clk`` periods after the setup phase, which begins at a
``pclk`` edge. The ``pclk`` edges drift against ``clk`` by 4 ps per ``pclk``
period at 833 ps, and a sweep step takes 16 to 22 ``pclk`` periods, so the
fall moves 64 to 90 ps later inside the ``clk`` cycle at every step and wraps
about every 12 steps. Where it wraps, a position is skipped and the next one
is taken twice. The steps of sweep 0 around the missed release position::

  offset  rst_n falls  after clk edge  entry  release  take   take-entry  take-release  pslverr  effect
  -30     6743.397     0.679           8096   8138     8139   43          1             0        1
  -29     6964.230     0.767           8361   8403     8403   42          0             1        0
  -28     7125.063     0.830           8554   8596     8595   41          -1            1        0
  -27     7285.896     0.062           8748   8790     8787   39          -3            1        0
  -26     7446.729     0.125           8941   8983     8979   38          -4            1        0

In all 106 steps of sweep 0 the design answered as the rules say for its take
edge: served before entry, refused in reset, served after release, with the
effect kept only after release. The table write sweep (sweep 1) did not run,
because the run stopped at the first failure. The testbench is wrong here too:
it steps the reset in whole ``clk`` periods from a ``pclk`` edge, which reaches
every position only at a whole clock ratio.

Before the testbench change
---------------------------

The four runs that cross the clock domains, at four ``clk`` periods and three
``pclk`` phases each (``make crossing-matrix`` on the release 1.2 testbench),
show the same two faults wherever the ratio of 10 ns to the period is not
whole. Every failure is one of the two above, and all runs at 1.0 ns passed.

===========  ===============  ==============  ==========  ===========
Run          0.833 ns         0.9 ns          1.0 ns      1.07 ns
===========  ===============  ==============  ==========  ===========
core_reset   3 pass           3 pass          3 pass      3 pass
apb_reset    3 pass           3 pass          3 pass      3 pass
refused      3 fail (n-6)     3 fail (sweep)  3 pass      3 fail
reset_sweep  3 fail           3 fail          3 pass      3 fail
===========  ===============  ==============  ==========  ===========

30 of 48 runs passed.

The testbench change
--------------------

The testbench was changed from the Interface document, and no expectation
that rests on a crossing reuses a count of ``clk`` edges per ``pclk`` period or
a latency measured in another case:

* The take of a request is the third ``clk`` edge after the ``pclk`` edge that
  issues it, from the times of both edges, and an abort executes one edge
  later. The ``refused`` and ``abort_last`` aborts are planned from the issuing
  edge, and the dwell's reference abort and the abort of a held report are now
  checked against that rule, where they were measured before. Their setup
  phase is checked by its ``pclk`` edge, because a ``clk`` edge at the same
  instant counts either way.
* ``reset_sweep`` places the fall of ``rst_n`` a fixed number of ``clk`` edges
  before the planned take plus the step, at a fixed point of the ``clk``
  cycle, so that each step moves the take by exactly one edge. The request
  must be taken at the planned edge.
* A take less than 50 ps from its ``pclk`` edge may be either of two edges. A
  case that needs an exact take moves to a ``pclk`` edge clear of the window.
  Where no edge is clear, as at a whole clock ratio, the testbench tells the
  take from what the design shows and checks the rest of the case against it
  (verification document, "Report and register checks"). An edge exactly
  50 ps away is held to the count, because with both ends in the window every
  take of the listed ``core_reset`` run at 1.0 ns (phase 5.55) was open, and
  the copy with both resets released one edge late passed that run.

Two readings of the testbench against the Interface document found nine
faults, listed in the design review, "Release 1.2.1" (X1 to X9). X1 to X5 and
X8 are fixed for the run list, and X5 to X7 and X9 stay open at phases and
periods outside it.

``eco/tb.patch`` was made again on the new testbench. It applies without fuzz,
and the patched testbench differs from ``tb/e5acq_tb.sv`` in the ``STATUS.done``
changes only.

Planned edges at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

The new testbench prints a ``PLAN`` line for every crossing case, and
``tests/cases/old_bench_plan.patch`` adds the same lines to the testbench of
release 1.2. ``make bench-plan-compare`` runs both, for release 1.0 and for the
patched release 1.1, at 1.0 ns and at the three phases of the crossing matrix,
and compares the lines. On the final testbench (commit ``5659f2c``) all 24
comparisons were equal::

  1.0  +test=core_reset +seed=3 +pclk_phase=5.55 +period_ns=1       244 PLAN lines  equal  old BENCH PASS, new BENCH PASS
  1.0  +test=apb_reset +seed=4 +pclk_phase=7.91 +period_ns=1         82 PLAN lines  equal  old BENCH PASS, new BENCH PASS
  1.0  +test=refused +seed=5 +pclk_phase=1.29 +period_ns=1           42 PLAN lines  equal  old BENCH PASS, new BENCH PASS
  1.0  +test=reset_sweep +seed=11 +period_ns=1                      638 PLAN lines  equal  old BENCH PASS, new BENCH PASS
  1.1  +test=core_reset +seed=3 +pclk_phase=5.55 +period_ns=1       244 PLAN lines  equal  old BENCH PASS, new BENCH PASS
  1.1  +test=apb_reset +seed=4 +pclk_phase=7.91 +period_ns=1         84 PLAN lines  equal  old BENCH PASS, new BENCH PASS
  1.1  +test=refused +seed=5 +pclk_phase=1.29 +period_ns=1           43 PLAN lines  equal  old BENCH PASS, new BENCH PASS
  1.1  +test=reset_sweep +seed=11 +period_ns=1                      638 PLAN lines  equal  old BENCH PASS, new BENCH PASS

The lines above are the runs at their own phases. At phases 0.48 and 0.52 ns,
which put each ``pclk`` edge 20 ps before and after a ``clk`` edge, the counts
are the same and every comparison was equal too.

On the testbench of release 1.2.2 (commit ``53796ab``, beside its release run
``signoff-15``) ``make bench-plan-compare`` again found 24 of 24 equal. Its
reset window ends below 50 ps (X9), so four comparisons of ``core_reset``
narrow reset ranges, each where the ``WINDOW`` line puts the change exactly
50.0 ps from its edge::

  1.0  +test=core_reset +seed=3 +pclk_phase=5.55 +period_ns=1       244 PLAN lines  equal, 1 reset ranges narrowed at exactly 50.0 ps  old BENCH PASS, new BENCH PASS
  1.0  +test=core_reset +seed=3 +pclk_phase=0.52 +period_ns=1       244 PLAN lines  equal, 30 reset ranges narrowed at exactly 50.0 ps  old BENCH PASS, new BENCH PASS
  1.1  +test=core_reset +seed=3 +pclk_phase=5.55 +period_ns=1       244 PLAN lines  equal, 1 reset ranges narrowed at exactly 50.0 ps  old BENCH PASS, new BENCH PASS
  1.1  +test=core_reset +seed=3 +pclk_phase=0.52 +period_ns=1       244 PLAN lines  equal, 30 reset ranges narrowed at exactly 50.0 ps  old BENCH PASS, new BENCH PASS
  24 of 24 plans equal

``make test-plan-compare`` failed the comparison, as it must, on a moved edge,
a widened range, a narrowing 40 ps from the edge and a missing ``WINDOW``
line, and passed the narrowing at exactly 50.0 ps.

Planted faults
~~~~~~~~~~~~~~

At 833 ps on release 1.1's patched copy, ``make grade-test-bench-faults``::

  abort_late: +test=refused +seed=5 +pclk_phase=1.29 caught
      [refused] cor_ready after an abort in the dwell: low from clk edge 39101,
      the abort issued at pclk edge 3256 executes at 39099
  core_release_late: +test=reset_sweep +seed=11 caught
      [reset_sweep] CTRL.start taken at clk edge 8583, entry 8540, release 8582
      at offset -30 (...): pslverr 1, expected 0

The planted faults of release 1.0 (``make test-bench-faults``, 10 copies) and
of ECO 1 (``make eco-test-bench-faults``, 9 copies) were caught by the new
testbench with the lines of their ``.expect`` files, which did not change.

The faults planted at 833 ps (``make grade-test-bench-faults``) were caught on
the final testbench, commit ``5659f2c``, with the lines above, and the copy
that sees the request 51.5 ps late failed as its ``.expect`` file gives::

  request_window: +test=core_reset +seed=3 +pclk_phase=0.2749 +period_ns=0.95 caught
      [core_reset] start raised as rst_n rose: cor_ready rose 7 edges after the
      core took it, 6 in normal operation, rst_n rose at 36058.705 ns, 3.430 ns
      after a pclk edge
  request_window: +test=tail +seed=9 +pclk_phase=0.3945 caught
      [tail] STATUS taken at clk edge 47416: 00000008, expected 00000005, read at n+23

Its first case has a ``clk`` edge 50.1 ps after the ``pclk`` edge and its
second one 51.0 ps after, so both takes lie outside the window and must count.

Runs at other ratios
--------------------

``make crossing-matrix`` on the final testbench, in the CI of the release run
``signoff-13`` (commit ``5659f2c``), passed 48 of 48 runs. The grade's whole
testbench at 833 ps passed 12 of 12 in the same step (11.0 s for the runs).
In the CI of the release run ``signoff-15`` (commit ``53796ab``, release
1.2.2) the matrix, with its 52 cells and the point 0.8334 ns, passed 52 of 52
(65.2 s for the runs, 313 s for the step with the build at ``-O0``). The times
below are those of ``signoff-13``. Seconds per run, for the run's own ``pclk`` phase and the phases that put the
first ``pclk`` edge 20 ps after and 20 ps before a ``clk`` edge:

===========  ====================  ====================  ====================  ====================
Run          0.833 ns              0.9 ns                1.0 ns                1.07 ns
===========  ====================  ====================  ====================  ====================
core_reset   0.76, 0.59, 0.62      0.45, 0.57, 0.59      0.47, 0.49, 0.55      0.53, 0.53, 0.40
apb_reset    0.23, 0.24, 0.23      0.24, 0.25, 0.17      0.20, 0.21, 0.19      0.22, 0.16, 0.23
refused      3.76, 4.56, 4.29      4.11, 4.19, 4.55      4.34, 3.77, 3.49      4.39, 3.86, 4.06
reset_sweep  0.49, 0.43, 0.41      0.51, 0.31, 0.48      0.42, 0.47, 0.41      0.40, 0.38, 0.30
===========  ====================  ====================  ====================  ====================

The near phases are 0.4345 and 0.3945 ns at 0.833 ns, 0.87 and 0.83 at 0.9,
0.52 and 0.48 at 1.0 and 0.905 and 0.865 at 1.07. The whole step, with the
build of the testbench, took 768 s with planted-fault builds running beside
it. Before the change the same matrix passed 30 of 48.

The copies that keep the rules but see the request, or both resets, 49 ps late
(``make grade-test-bench-legal``) passed 85 of 85 runs each on the final
testbench (again at commit ``53796ab``, beside ``signoff-15``): the four crossing runs and ``tail`` at 0.833, 0.9, 0.95, 1.0 and
1.07 ns at three phases each, and the ten cases of
``tests/cases/grade_legal_runs.txt``.

Planted faults over the matrix
------------------------------

Release 1.2.2 ran every planted fault of the grade over the 52 cells of the
matrix with ``make grade-fault-matrix`` (on the testbench of release 1.2.2,
commit ``53796ab``, beside its release run ``signoff-15``, simulator builds at
``-O0``, five runs side by side, 1,310 s). The unpatched copy and
the two rule-keeping copies, which see the request or the resets 49 ps late,
passed all 52 cells. A pass is classed by the digest of the outputs at every
clock edge against the unpatched copy and the rule-keeping copies in the same
cell. The whole table, with the ``FAULT ACTED`` counts, is
``runs/fault_matrix_table.txt``.

=====================  ====  =========  =========  ============  =========
Fault                  Fail  Pass, did  Pass,      Pass,         Pass,
                             not act    same       rule-keeping  outputs
                                        outputs    outputs       differ
=====================  ====  =========  =========  ============  =========
``abort_late``         38    (not       13         0             1
                             marked)
``abort_alternate``    13    (not       39         0             0
                             marked)
``core_release_late``  26    (not       26         0             0
                             marked)
``early_side_late``    25    17         9          0             1
``request_window``     11    31         7          3             0
``reset_window``       1     36         13         2             0
``start_late_second``  26    26         0          0             0
``sync_alternate``     14    6          16         0             16
=====================  ====  =========  =========  ============  =========

The passes with the outputs of the unpatched design are mostly ``apb_reset``,
which writes no abort and starts no second pass, and ``refused``, which makes
no request near the core release that the late copy moves. A pass with the
outputs of a rule-keeping copy is one that the rules allow in that cell:
``request_window`` in ``core_reset`` and ``refused`` at 833 ps and ``refused``
at 0.8334 ns, where each late take moved only the acknowledge by one ``clk``
edge (design review, R10), and ``reset_window`` in ``core_reset`` at 0.9 ns
and 1.07 ns, whose marks are stale (R11). The passes whose outputs differ from
all three copies are these:

=============================================  ================================================
Fault and cells                                Class
=============================================  ================================================
``abort_late``, ``refused`` at 1.0 ns, 0.48    cannot be separated: every abort shows the late
                                               count and nothing else shows the count
                                               (verification document)
``early_side_late``, ``apb_reset`` at 1.0 ns,  cannot be separated: every request is one edge
0.52                                           late, and with no abort, core reset or changing
                                               ``STATUS`` read only the first start shows it,
                                               where count and latency trade
``sync_alternate``, 16 cells at 0.833, 1.07    cannot be separated under the project's
and 0.8334 ns                                  reading: no offset showed both counts, because
                                               an offset recurs only every 833, 107 or 4,167
                                               ``pclk`` edges
=============================================  ================================================

Before the sweep timed its starts, ``request_window`` passed the three
``reset_sweep`` cells at 1.07 ns (phases 0.905 and 0.865) and 0.8334 ns with
outputs that differ. ``make grade-trace-ports`` showed a start taken one edge
late there, which the sweep judged only by its outcome::

  first output change where request_window departs from legal_request_late:
  134c134
  < 5043.4450 PORTS  cor_ready=1 ...
  > 5044.5150 PORTS  cor_ready=1 ...

With the check the three cells fail::

  [reset_sweep] start: cor_ready rose 7 edges after the core took it, 6 in normal operation,
  CTRL.start at offset -38 (setup 5025.905, reset 4985.506 to 5028.306, end 5075.905)

Before the fixes of R6 to R8 the same table, on a state of the testbench
that the history does not keep, had 83 passes with different outputs, among
them ``abort_late`` in every ``core_reset`` and ``reset_sweep`` cell and
``sync_alternate`` in every ``core_reset`` and ``refused`` cell at 0.9 ns.
Before R5, in a table without digests, ``start_late_second`` passed all 26
cells in which it acted.

Sign-off
--------

The release run ``signoff-13`` of commit ``5659f2c`` ended ``SIGNOFF PASS`` on
all three configurations with nothing open. The grade passed ``bench``,
``gatesim``, ``coverage`` and ``mutants`` at 833 ps, and 1.0 and 1.1 kept
their recorded figures. The four-state run of the own checks failed on a
warning of its simulator about the testbench's order of declarations, which
commit ``ddfedb3`` removes (``runs/release.rst``, "Release 1.2.1").

The release run ``signoff-15`` of release 1.2.2, commit ``53796ab``, ended
``SIGNOFF PASS`` on all three configurations with nothing open, on the
testbench described here. The grade passed ``bench``, ``gatesim``,
``coverage`` and ``mutants`` at 833 ps, 1.0 and 1.1 kept their recorded
figures, and every own check passed, the four-state runs with ``BENCH PASS``
as their last line (``runs/release.rst``, "Release 1.2.2").

Not checked: the run list's phases at periods other than 1.0 ns in the
comparison of planned edges, netlists with delays, and the open items R3, R9,
R11 and R12 of the design review.
