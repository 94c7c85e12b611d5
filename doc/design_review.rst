Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who worked concrete cases through it. Each finding below was fixed in
the plan. The last column names the testbench run or flow check that covers
it. Every one of these runs and checks passed in the sign-off run
``signoff-2`` (see the README).

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - The last beat of a block is accepted at T and the block flag falls at
       T+1, but the bin's writes and insertion come up to 16 cycles later with
       the clock already stopped, so strong bins at 500 and 511 were never
       reported.
     - high
     - Every beat carries a tag down the pipeline, every stage takes its
       enables from its own tag, and the lists stay clocked until the eighth
       merge pop.
     - run ``test=tail`` (strong bins at 500 and 511, and signal only in beats
       120 to 127)
   * - DR2
     - A 64-interval dwell with phase0 = 1 needs 321 E5b symbols, but 256
       entries per sideband wrapped, so the metric came out about 7% low.
     - high
     - The 512 symbols are split 128 for E5a and 384 for E5b, each from entry
       0, with no wrap in a legal dwell.
     - run ``test=limits`` (64 and 52 intervals, phase0 = 1 and 99, distinct
       random E5b symbols)
   * - DR3
     - Reading the differential bank in interval 1 reported the last pass's
       bin 300 at rank 0 for an absent satellite.
     - medium
     - Interval 1 writes without reading, from interval 2 the bank is read,
       and the macro model returns unknown data for an unwritten word.
     - run ``test=ghost`` (two passes, signal only in the first)
   * - DR4
     - A CTRL.start written just before a core reset started a pass after the
       reset or left ``apb_pready`` low for good.
     - high
     - Level responder outside the core reset that answers every request
       during the reset with PSLVERR and no effect.
     - run ``test=reset_sweep`` (start and table write swept from 5 cycles before
       the reset to 5 after its release)
   * - DR5
     - With synchronous resets and table gates opened only by APB writes, a
       core reset left the tables and configuration at old or unknown values.
     - high
     - Every clock gate's enable includes the synchronized reset.
     - run ``test=readback`` and the four-state run ``make xcheck``
   * - DR6
     - ``cor_ready`` as a synchronous-reset flop let a beat retire at the edge
       after a reset, shifting every later pass.
     - high
     - ``cor_ready``, ``pk_valid`` and ``apb_pready`` are gated by their
       domain's asynchronously asserted reset, and the correlator restarts at
       beat 0 of a block after an early end.
     - runs ``test=core_reset`` (several phases, mid-dwell and mid-report) and
       ``test=refused`` (abort at beat 57)
   * - DR7
     - The stock platform's don't-use list bars the scan flops and clock gates
       that the block needs.
     - high
     - The technology setup starts from the kit's Liberty and LEF files and
       keeps SDF and ICG cells, with the reason written.
     - CI floorplan and scan check (``make check-floorplan``)
   * - DR8
     - A die sized from the first synthesis came out at 53.8% utilization once
       scan flops and taps were in.
     - medium
     - The core is sized at 52% from the scan-swapped cell area, the taps and
       the macros.
     - CI floorplan and scan check on the first global placement
       (52 +/- 0.5%)
