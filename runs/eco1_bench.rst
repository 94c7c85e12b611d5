ECO 1 testbench: STATUS.done
============================

Release 1.1 adds ``STATUS`` bit 3, ``done``. The 1.0 testbench compares
``STATUS`` at the exact ``clk`` edge of each read, and on the ECO copy of the
RTL it failed as soon as a read followed a whole report::

    [apb_reset] STATUS taken at clk edge 13386: 00000008, expected 00000000
    [refused] STATUS taken at clk edge 27059: 00000008, expected 00000000
    [tail] STATUS taken at clk edge 51551: 00000008, expected 00000000

``eco/tb.patch`` adds ``done`` to the reference model and to that comparison.
The model's pass object now holds ``done``, which a start and the core reset
clear, the report's last beat sets, and an abort, a refused start and the APB
reset leave alone. It also builds the ``STATUS`` word, so every read of the
register checks bit 3. The flag that marked the dwell's last beat was called
``done`` in the model and is now ``dwell_done``. Reads that check ``done``
carry a label, which the failure line prints after the values.

Checks of done
--------------

The new reads are folded into the existing tests, and the twelve runs are
unchanged. For the reads and events at the last report beat ``pk_ready`` is
held high, so rank 7 is taken at n+23, with n the edge of the dwell's last beat
as in the ``tail`` run's earlier reads.

=========================================================  ================  ==========
Read                                                       Run               ``done``
=========================================================  ================  ==========
after a full report                                        ``core_reset``,   1
                                                           ``apb_reset``,
                                                           ``refused``,
                                                           ``tail``
after an abort and an abort with a start while idle        ``refused``       1
after an abort in the dwell, with a start in the dwell,    ``refused``       0
at n+6 and in the report
after each abort of the sweep, now from n-6 to n+23        ``refused``       0, and 1
(the abort at n+23 meets the last beat)                                      at n+23
at n+23 and n+24, the read meeting the last beat           ``tail``          0, then 1
after a start refused at n+23                              ``tail``          1
first read after the core's entry into reset at n+23 and   ``tail``          0
at n+19 (mid-report)
first read after a core reset in the dwell, in the first   ``core_reset``    0
``pclk`` cycle
first read after a core reset of an idle engine            ``core_reset``    0
with ``done`` set
first read after an APB reset with ``done`` set, in the    ``apb_reset``     1
first ``pclk`` cycle
=========================================================  ================  ==========

At each meeting the run also checks that the event took place at the planned
edge: the start's request taken at n+23, the entry into reset at n+23 or n+19,
and for the abort and the entry at n+23 the last report beat taken at that same
edge, with the report counted as whole.

Planted faults
--------------

``make eco-test-bench-faults`` builds the patched testbench against the 1.0
RTL and against six faulty copies of the ECO's RTL
(``tests/cases/eco1_bench_NAME.patch``), and each run named in
``eco1_bench_NAME.expect`` must fail with its line. The 1.0 RTL fails only
the reads that expect 1, and a ``done`` set one edge late only the read at
n+24, so five more faults put ``done`` wrong where the other reads can see it.
All 28 listed lines were printed.

==================  ===============================================  ================================================
Case                Fault                                            Checks that fail
==================  ===============================================  ================================================
``rtl_1_0``         the 1.0 RTL, bit 3 always 0                      after a full report (4 runs), after the aborts
                                                                     while idle, after the abort at n+23, after the
                                                                     start refused at n+23, read at n+24, first read
                                                                     after the APB reset
``done_late``       ``done`` set one edge after the last beat        read at n+24
``done_early``      the read path shows ``done`` at the last         read at n+23
                    beat's own edge
``pass_end``        ``done`` set whenever ``busy`` falls, cleared    every abort read expecting 0, the first reads
                    by a start alone                                 after the core resets in the dwell, of the idle
                                                                     engine and at n+19 and n+23
``reset_keeps``     ``done`` not cleared by the core reset           first reads after the reset of the idle engine
                                                                     and after the entry at n+23
``refused_clears``  ``done`` cleared by every start request, also    after the start refused at n+23
                    a refused one
``start_keeps``     ``done`` not cleared by a start                  reads in the dwell, drain and report of a
                                                                     later pass, after the aborts of the sweep
==================  ===============================================  ================================================

A few of the lines, from ``build/tests/eco1/*/result.txt``::

    rtl_1_0: +test=tail +seed=9 caught
        [tail] STATUS taken at clk edge 58461: 00000000, expected 00000008, first read after the start at n+23
    rtl_1_0: +test=refused +seed=5 +pclk_phase=1.29 caught
        [abort_last] STATUS taken at clk edge 431429: 00000000, expected 00000008, after an abort at n+23
    done_late: +test=tail +seed=9 caught
        [tail] STATUS taken at clk edge 51611: 00000000, expected 00000008, read at n+24
    done_early: +test=tail +seed=9 caught
        [tail] STATUS taken at clk edge 46381: 0000000d, expected 00000005, read at n+23
    pass_end: +test=tail +seed=9 caught
        [tail] STATUS taken at clk edge 72081: 00000008, expected 00000000, first read after the core reset at n+19
    reset_keeps: +test=core_reset +seed=3 +pclk_phase=5.55 caught
        [core_reset] STATUS taken at clk edge 34234: 00000008, expected 00000000, first read after a core reset of an idle engine with done set

Runs
----

All twelve runs pass on the ECO copy, and the four-state run (``make
eco-xcheck``) passes. Four runs grew. Before is the 1.0 testbench on the 1.0
RTL, after the patched one on the ECO copy, each run directly and one after the
other. The times are wall-clock seconds on a shared machine, and repeats of
``refused`` varied by more than the difference.

======================  =============  ============  =======  =======
Run                     Cycles before  Cycles after  Before   After
======================  =============  ============  =======  =======
``core_reset``          54,902         55,022        0.48 s   0.50 s
``apb_reset``           21,734         21,924        0.20 s   0.22 s
``refused``             424,117        436,717       4.36 s   4.00 s
``tail``                51,609         72,139        0.48 s   0.68 s
all twelve runs                                      11.37 s  12.19 s
======================  =============  ============  =======  =======

The ``tail`` watchdog was raised from 60,000 to 90,000 cycles for its three
added passes.

Function checks of the sign-off command
---------------------------------------

``signoff run signoff/e5acq_eco1.toml --only design,bench,mutants,coverage -j 4
--out build/so_eco_front`` passed all four checks::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  mutants      2 of 2 items passed, 339 s

=========================  ======================  ===============
Figure                     Result                  Bar
=========================  ======================  ===============
Mutants over all modules   29 of 30 caught         26 of 30
Mutants in control logic   15 of 20 caught, 1      14 of 20
                           proved equivalent
Line coverage              368 of 368 (100%)       90%
Branch coverage            128 of 128 (100%)       90%
Runs together              9.6 s                   40 s
=========================  ======================  ===============

The survivors are 28, 93, 95, 98, 104 and 106, the same six places as in
``signoff-5`` and ``signoff-7``, and their reasons stand in
``runs/mutants.rst``. The draw put no mutant in the ``done`` register or its
read path. Its five mutants in ``acq_regs`` are in the 1.0 logic and were all
caught. The planted faults above stand in for the mutants of the new logic: a
lost reset (``reset_keeps``), the start term stuck at 0 (``start_keeps``), and
bit 3 stuck at 0 (``rtl_1_0``).

Not checked
-----------

* The edges at which ``done`` falls cannot be seen at the ports. It falls at
  the first edge in reset, where every read is refused, and at the rise of
  ``busy`` for a start, which no read can reach before the start's own
  transfer has ended. The rise at the entry edge is gone by the next edge. The
  testbench checks the value after each of these, not the edge.
* Three reads of the ``refused`` run during its first pass (after a start
  refused in the dwell, in a held report, after a start refused in the report)
  compare bit 3 as every read does, but no pass has set ``done`` before them,
  so no planted fault fails them.
* Gate-level runs, equivalence and the layout checks of the ECO were not run.
* ``doc/verification.rst`` still gives the 1.0 ``STATUS`` values and the 1.0
  list of planted faults.
