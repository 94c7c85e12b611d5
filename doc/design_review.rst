Design review
=============

The plan was reviewed before any design work by working concrete cases
through it. Each finding below was fixed in the plan. The last column names
the testbench run or flow check that covers it. Every one of these runs and
checks passed in the sign-off run ``signoff-5`` (see the README).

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
       domain's reset, which is high from the edge before the one at which the
       registers behind them take it, and the correlator restarts at beat 0 of
       a block after an early end. The reset was first the synchronizer's
       asynchronously asserted output and is now its retimed copy (R1 below).
     - runs ``test=core_reset`` (several phases, mid-dwell and mid-report) and
       ``test=refused`` (abort at beat 57)
   * - DR7
     - The stock platform's don't-use list bars the scan flops and clock gates
       that the block needs.
     - high
     - The technology setup starts from the kit's Liberty and LEF files
       instead, and keeps the SDF and ICG cells. Open: it also lets back in
       the 28 fractional-drive cells of each threshold that the flow
       manual's "Technology setup" names, so it is looser than the kit's
       list, against the requirement that it only tightens.
       ``make check-kit-bar`` fails on them, the pending list holds the miss
       under ``kit_bar``, and the record "The kit's don't-use list" gives the
       counts placed and the trial of the kit's list.
     - CI floorplan and scan check (``make check-floorplan``);
       ``make check-kit-bar`` in ``make signoff`` (runs ``kitbar-check-1``
       and ``signoff-26``) and ``make test-check-kit-bar``; trial
       ``kitbar-1``
   * - DR8
     - A die sized from the first synthesis came out at 53.8% utilization once
       scan flops and taps were in.
     - medium
     - The core is sized at 52% from the scan-swapped cell area, the taps and
       the macros.
     - CI floorplan and scan check on the first global placement
       (52 +/- 0.5%)

Second review
-------------

Three more cases were found later by reading the plan against the
requirements, without running anything. Each was turned into a check or a
testbench run and tried on the design as frozen before the change, then on the
current one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - R1
     - A reset synchronizer's output falls between clock edges, and it drove
       synchronous resets, clock-gate enables and the gating of ``cor_ready``,
       ``pk_valid``, ``pk_data`` and ``apb_pready`` directly. A reset asserted
       close to an edge could reach some flops before the edge and others after
       it, cut a gated clock pulse short, or change an output inside a
       neighbour's setup window. The worst outcome named for it, an APB reset
       that lets the core write altered data to an altered address, could not
       occur, because the held request registers have no reset and take the
       address and data only together with the request.
     - fixed
     - Each synchronizer's output feeds only two plain retiming flops, and the
       second one's output is the domain's reset. Resets, gate enables and
       port gating now change on clock edges only, and the domain enters reset
       two or three edges after its reset input falls.
     - ``make check-resets`` on the layout (in CI on the global placement),
       which failed on the frozen layout with 235 loads on the core
       synchronizer's output and 4 on the APB one's. The testbench asserts
       that no output changes when a reset input changes between edges.
   * - R2
     - A pass aborted in its last block could leave strong bins in the lane
       lists, and a weaker next pass would then report them under its own tag.
     - already handled, and a related fault fixed
     - A start empties every lane list and report list, and an abort drops
       every beat in flight, so the case itself could not occur. The test
       written for it found that the merge took the abort one edge late, from
       the registered flush: an abort executing as the report opened let its
       first beat out, and one executing at rank 7 let the whole report out
       with its last beat. The merge now closes at the edge at which the
       abort executes, as the interface states.
     - the ``abort_last`` test (run ``test=refused``), which aborts in the
       last block, around the last insertion, before the report and during
       it, and checks the next pass. Its list checks passed on the frozen RTL, and its abort sweep
       failed there from n+15 to n+22.
   * - R3
     - The second hypothesis inverted every assisted symbol, which only flips
       the data's polarity against the pilot and leaves each transition where
       the assistance put it. With E5a symbols assisted as +1, +1 but sent as
       +1, -1 across interval 0, both hypotheses cancelled the data part.
     - fixed
     - Hypothesis 1 multiplies the assisted symbol by a sign that starts at +1
       and changes at every symbol boundary of its sideband, so it assumes a
       transition against the assistance at each boundary. Plan and model
       follow the same definition.
     - the ``transition`` test (run ``test=ties``), whose expected metrics
       are worked out in the test and not taken from the model. It failed on the frozen RTL.

Third review
------------

A third reading of the landed design, with the views for integration, found
six more cases. Each was first shown on the design as it stood by a test, a
check or a reading of a built view, then fixed at its cause and tried again
(record "Third review").

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - F1
     - The abstract LEF put one obstruction over the whole block on every used
       layer, M7 included, so the top could not route over the reserved M7
       bands and the reservation was lost at integration.
     - fixed
     - The abstract stage writes M7 as 29 strips between the 30 bands, each
       ending where the block's own wires beside a band end, with the design
       rule width of a plain wire. Every other used layer stays obstructed in
       full. The integration notes give the bands in block coordinates.
     - ``make check-abstract`` in ``make signoff``, which failed on the old
       abstract with 30 overlaps, and its four planted faults
       (``make test-check-abstract``)
   * - F2
     - The testbench could not see the release edge of a reset: a responder
       that refused requests for eight core cycles after its release passed
       every run.
     - fixed in the testbench
     - The testbench knows every edge in zero-delay simulation. ``core_reset``
       takes a start and a table write at each ``clk`` edge from four before
       the release edge to five after it and requires an error answer up to
       the release edge and normal service from the edge after.
       ``reset_sweep`` judges every offset by the edge at which the core takes
       the request. The first beat must be accepted at the first edge at which
       ``cor_ready`` can rise after a start taken right after the release, and
       ``apb_reset`` sweeps the first access after 20 APB resets.
     - runs ``test=core_reset``, ``test=apb_reset`` and ``test=reset_sweep``.
       The old testbench passed every run on RTL copies that released one edge
       late, served one edge early, or refused requests for eight cycles after
       the release. The new one fails on each (``make test-bench-faults``).
   * - F3
     - The test codes were random, with full-period sidelobes of 16 to 40
       where the E5 pilot codes have 0, +/-4 or +/-8, so the code-phase test
       passed on codes far weaker than the real ones.
     - fixed
     - A committed generator draws 64 codes per sideband whose sidelobes are
       exactly -8, -4, 0, 4 and 8 and whose side peaks stay within 24 over 50
       chips and 21 over 25. The ``readback`` run now checks the keys that the
       design reports at the right and at four wrong code phases against keys
       worked out from the codes' own 20-chip partial correlations, and
       against the model.
     - ``make test-codes`` (in CI), ``make test-check-codes``, which fails on
       one random code, and ``make test-code-phase``, which fails with the
       partial correlations taken one chip off
   * - F4
     - Direct checks of several tests read the model's expected list instead
       of the report captured from the design, ``STATUS`` was never compared
       while a pass drained or reported, and one abort case asserted nothing.
     - fixed in the testbench
     - The zero-input, single-lane, saturation, limits, tail and ghost checks
       read the beats taken from ``pk_data``, after all eight have arrived.
       ``STATUS`` is compared with its value at the exact edge at which the
       core takes each read, in the drain and during held and unheld reports
       too. The abort at n+6, after the last beat and before the report,
       asserts no report beat, an idle engine and ``STATUS`` 0.
     - ``make test-bench-faults``: RTL copies with ``busy`` masked in the drain,
       ``STATUS`` one edge late, the lanes ignoring the flush, report fields
       flipped and the lane lists kept each fail a strengthened check, where
       the old testbench passed the first two and caught the third only in a
       later test
   * - F5
     - The held APB request registers loaded from the bus while the APB side's
       reset was asserted, against the rule that the crossing's reason and the
       constraints document state.
     - fixed in the RTL
     - The load is gated by the APB side's retimed reset, so the held request
       changes only after the acknowledge has been seen, also through an APB
       reset. The documents already stated this rule and were kept.
     - a checker bound into the APB interface by ``make bench`` and
       ``make xcheck``, which failed 11 of the 12 runs before the change and
       passes after it. The sign-off command's testbench cannot read inside
       the design, so its runs do not include this checker.
   * - F6
     - The plan derived the core from an early estimate (25,230 um2), and the
       integration notes gave no clock insertion delay and did not say that a
       held ``pk_ready`` delays the next pass.
     - fixed
     - The plan derives the core from the frozen netlist's cell area after
       the scan swap, the taps and the macros, and the integration notes give
       both, with the run that measured the insertion.
     - reading of the documents against ``signoff-7``

Release 1.1: STATUS.done
------------------------

The change of release 1.1, ``STATUS.done`` taken as an ECO, was reviewed on its
specification, its RTL patch and the plan, by working the edges around the last
report beat, a start, an abort and both resets through the interface rules and
the patched RTL. The four outcomes of the requests table held on the patched
RTL. The review found seven faults (record "ECO 1: STATUS.done").

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - E1
     - The testbench patch was empty, so the ECO's testbench still expected
       the 1.0 ``STATUS``. After a whole report, a read taken at n+1 returned
       0x8 where the testbench expected 0x0, and ``tail``, ``refused`` and
       ``apb_reset`` failed on the patched RTL. Nothing tested ``done``.
     - fixed in the testbench
     - ``eco/tb.patch`` gives the model ``done`` and checks it at every read,
       after whole reports, aborts, refused starts and both resets, and at
       each meeting with the last report beat.
     - the twelve runs of the ECO's sign-off ``bench`` check, and ``make
       eco-test-bench-faults``, where the 1.0 RTL and six faulty copies,
       ``done`` one edge late among them, each fail their listed checks
   * - E2
     - The new outcomes were keyed to the edge at which a read reaches the
       core, which the interface document did not tie to any port event. A
       read whose setup phase is sampled two or three ``clk`` edges before the
       last beat could return either 0x8 or 0x5 by the document.
     - fixed
     - The interface document states that the core takes a request at the
       third ``clk`` edge after the ``pclk`` edge that issues it, with the
       synchronizer's tolerance, and that a start or abort executes one edge
       after the take.
     - ``tail`` reads ``STATUS`` at n+23 and n+24 and checks that each read
       was taken at its planned edge
   * - E3
     - "An APB reset leaves it as it is" failed for a start whose transfer was
       in flight when ``presetn`` fell: the core took the start and cleared
       ``done``, which the APB reset rules allow.
     - fixed in the document
     - The rule says that a start in flight that takes effect across an APB
       reset clears ``done`` as any start does.
     - ``apb_reset`` checks ``done`` after an APB reset with no start in
       flight. The in-flight start is not tested.
   * - E4
     - "The last beat" could be read as the dwell's last input beat, 23 edges
       before the report's last beat.
     - fixed in the document
     - The text names the report's last beat (rank 7) and the core reset as
       the reference of "since".
     - reading of the document
   * - E5
     - The meeting cases stood in a second table apart from "Requests that
       meet", repeating rules given elsewhere.
     - fixed in the document
     - The four cases are rows of "Requests that meet".
     - reading of the document
   * - E6
     - The RTL patch carried a comment that restated its code in full
       sentences.
     - fixed
     - The comment is a label.
     - reading of the patch
   * - E7
     - The README and the plan did not name release 1.1 or its patch.
     - fixed in the documents
     - The README has a section on release 1.1, and the plan's RTL freeze
       section names the patch and its record.
     - reading of the documents

Release 1.2: the 1.2 GHz grade
------------------------------

The grade's plan (plan, "Speed grade at 1.2 GHz"), its constraints and its
settings folder were reviewed before the first run of the grade, by working the
budgets through the 1.0 database timed with the grade's constraints, by
building the grade's floorplan from the 1.0 netlist and two altered copies of
it, and by replaying the hand-off rules of the Makefile. The setup budget, the
class figures, the port budgets, the leakage figures, the stage margins, the
outline, pins and macro locations, the synchronizers and the cycle counts held.
The review found seven faults.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - G1
     - The hand-off rule copied ``constraints/e5acq_func.sdc`` for every
       configuration, so the grade would hand the top ``clk`` at 1000 ps and
       the crossing bounds at 1000 ps (``make -n`` printed the copy).
     - high, fixed
     - A configuration hands off the functional constraints it was built
       with.
     - ``make grade-checks`` compares the handed-off file with
       ``constraints/e5acq_1200_func.sdc``
   * - G2
     - The plan put the drop at 1.75% and called it 0.25% under the limit,
       but the top had been left 0.54% at the block's pins by 1.0. The same
       top with the grade reads about 2.3% to 2.4%.
     - high, fixed in the documents
     - The plan states that the top's share shrinks to 2% less the grade's
       measured drop, and the integration notes give the figures and ask for
       the top's grid to be checked again. The grid cannot change without
       changing the abstract.
     - the ``ir`` check of ``signoff-11`` (1.748%) and the integration notes,
       which leave the top 0.25%
   * - G3
     - The plan let the clock tree change, but the top balances its clock to
       the block's insertion (220.8 ps at SS, 131.9 ps at FF), so a change
       comes out of the external port budgets.
     - medium, fixed
     - The tree keeps the 1.0 settings and skew limits, and the integration
       notes give the grade's insertion beside 1.0's and tell the top to
       balance to the grade's views.
     - ``make GRADE=1200 check-clock`` in ``make grade-checks`` (204.2 ps at
       SS and 125.2 ps at FF on run g1200-8) and the integration notes
   * - G4
     - The 833 ps reading kept the crossing bounds at 1000 ps, and the class
       script read only the ``clk`` group. With the grade's constraints the
       APB request crossing has +79.0 ps (``u_apb_if.address[2]`` to
       ``u_regs.read_data[15]``), below the placement margin, on 866
       endpoints that no class counted.
     - medium, fixed
     - The class script adds a ``crossing`` class for the bounded and
       recovery groups, and the plan gives its figure.
     - ``make path-classes-STAGE`` on every grade run
   * - G5
     - The hold target used a 0.6 ps difference between the flow and
       sign-off, where the 1.0 figures give 11.9 - 11.1 = 0.8 ps, and a 6 ps
       loss at a flat top that no document of the project gives.
     - low, fixed
     - The plan derives the target from 0.8 ps, giving 6.8 ps, and states
       that the 6 ps for a flat top was not measured on this block. The 7 ps
       setting stands.
     - the hold slack of ``signoff-11``, +8.2 ps at FF
   * - G6
     - The split of the worst port path did not add up: 239.1 + 550 + 256.3 +
       7.6 ps leaves out the 1.5 ps at the ``pk_ready`` pin.
     - low, fixed
     - The port pin is counted with the wire.
     - the plan's table
   * - G7
     - The power table kept the leakage at 0.05 mW, although the plan's own
       SLVT trial adds 0.07 mW at TT.
     - low, fixed
     - The estimate includes it, and notes that the netlist built for 833 ps
       can use more dynamic power than the scaling gives.
     - the ``power`` check of ``signoff-11``, 109.59 mW

Release 1.2.1: crossing edges at any clock ratio
------------------------------------------------

The testbench change of release 1.2.1, which derives every crossing edge from
the run's own clock edges (record "Crossing edges at any clock ratio"), was
reviewed against the Interface document by reading the earlier and the new
testbench side by side and by running the new one at periods from 0.8 to
1.1 ns and at phases that put a ``clk`` edge from 0 to 60 ps from a ``pclk``
edge. Two copies of the RTL were used: one that keeps the rules but sees the
request 49 ps late, so a ``clk`` edge up to 49 ps after the ``pclk`` edge does
not count, and one that answers a table write taken at the first edge in reset
without an error. The planned edges at 1.0 ns, the placement of the reset
sweep, the reset window of ``drive_reset``, the ``apb_reset`` run and the abort
checks held, and 364 runs of release 1.1's RTL at seven periods passed. The
review found four faults.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - X1
     - A take inside the 50 ps window was still planned to one count, so the
       copy that sees the request 49 ps late failed although it keeps the
       rules: ``TAG write taken at R+0, R the release edge: pslverr 0,
       expected 1`` (``core_reset`` at 0.833 ns, phase 0.4145), ``cor_ready
       rose 7 edges after the core took it, 6 in normal operation`` (0.95 ns,
       phase 0.2749), ``STATUS taken at clk edge 47416: 00000008, expected
       00000005, read at n+23`` (``tail`` at 0.833 ns, phase 0.4145), and 1,685
       errors of the start that meets the last report beat (``tail`` at 1.0 ns,
       phase 5.4999).
     - high, fixed
     - A case that needs an exact take moves to the first ``pclk`` edge whose
       take is clear of the window. Where none is, the testbench tells the
       take from the answer, the rise of ``cor_ready`` or the ``STATUS``
       value, and checks the rest of the case against it.
     - ``make grade-test-bench-legal``: 85 of 85 runs pass on each of the two
       rule-keeping copies (request, and both resets, seen 49 ps late)
   * - X2
     - ``reset_sweep`` took the other count where only its outcome matched,
       but then counted the position of that take, so a planned position was
       never reached and the rule-keeping copy failed: ``sweep 1 missed edges
       around the reset: release 1111111111, entry 1110111`` (0.95 ns, phase
       0.2749), and entry 0 and release +1 missed at 1.0 ns, phase 5.4999.
     - medium, fixed
     - A step moves to a ``pclk`` edge whose take is clear of the window, a
       position is counted only once the take is known, and a position that
       no step reached is planned again one step the other way.
     - ``make grade-test-bench-legal`` (``reset_sweep`` at 0.95 ns, phase
       0.2749, and at 1.0 ns, phase 5.4999), and ``make
       grade-test-bench-faults``, whose core reset released one edge late
       still fails ``reset_sweep``
   * - X3
     - In the listed ``core_reset`` run at 1.0 ns each ``pclk`` edge is
       exactly 50.0 ps after a ``clk`` edge, so the release answer check
       passed any answer at six steps that the earlier testbench checked
       exactly, and an unknown answer at the other take turned the check off.
       Shown by reading the run's planned edges, not by a failing design.
     - medium, fixed
     - The check tells the take from the answer where the two takes give
       different answers, and otherwise from the count that the design last
       showed. After that fix the copy with both resets released one edge late
       passed ``core_reset``, because the testbench took each late release for
       the other count. A ``clk`` edge exactly 50 ps from the ``pclk`` edge is
       now held to the count, as the testbench of release 1.2 held it, so the
       listed run checks every answer exactly again.
     - ``make test-bench-faults``: both resets released one edge late, the
       core reset released one edge early and the responder that refuses for
       eight cycles after the release fail ``core_reset``
   * - X4
     - The window of the other take reached 50.4 ps before and 51.0 ps after
       the ``pclk`` edge, wider than the 50 ps of the rule. At 0.95 ns, phase
       0.224, a step of ``reset_sweep`` had its ``clk`` edge 51.0 ps after the
       ``pclk`` edge and accepted either take. Shown from the testbench's
       arithmetic, not by a failing design.
     - low, fixed
     - The margins are below the finest time step, so a ``clk`` edge less
       than 50.0 ps from the ``pclk`` edge is in the window and one 50.0 ps
       away is not, at steps of 100 fs and 1 ps.
     - ``make grade-test-bench-faults``: a copy that sees the request 51.5 ps
       late, so that it misses a ``clk`` edge 50.1 ps after the ``pclk`` edge,
       fails ``core_reset`` at 0.95 ns, phase 0.2749, and ``tail`` at 833 ps,
       phase 0.3945, where the earlier window would have accepted it

A second reading of the testbench after these fixes, against the same document
and with a copy whose core reset is released one edge late, found five more.
The first of them had also shown in ``make test-bench-faults``, and the window
was moved as X3 gives before the release run. The others are open, because
each concerns phases or periods outside the run list and a change to the
testbench would have needed another release run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - X5
     - Where every ``pclk`` edge lies in the window, the answer checks take
       whichever of the two takes fits the answer, and a count that
       contradicts one shown earlier is not failed. With the window's ends
       still included (commit ``d7861c1``), the copy with its core reset
       released one edge late passed ``core_reset`` at 1.0 ns, phase 5.55,
       with ``request planned for clk edge 42594 taken at 42593, the
       other count in the window``. At phase 0.52 its ``reset_sweep`` passed
       every answer check and failed only the position check: ``sweep 0 missed
       edges around the reset: release 1111011111, entry 1111111``.
     - high, fixed for the run list, open elsewhere
     - A ``clk`` edge exactly 50 ps away is held to the count (X3), so no take
       of the listed runs lies in the window at 1.0 ns. Open: fail a count
       that differs from one shown before in a run whose ``pclk`` edges all
       have the same offset.
     - ``make test-bench-faults`` (the late release fails ``core_reset`` at
       5.55); nothing at 0.52 or 0.48 beyond the position checks
   * - X6
     - Where every ``pclk`` edge lies in the window and no start has been
       timed clear of it, ``check_ready_rise`` accepts the first start's
       latency and one edge either way of it, where the earlier testbench
       required exactly the first. Shown by reading, not by a run.
     - medium, open
     - Hold later starts to the first latency, moved by the count shown.
     - none; the listed runs have no such phase
   * - X7
     - The testbench decides that every ``pclk`` edge lies in the window from
       the first 40 edges. At 0.8334 ns, phase 0.4171, those 40 all lie in it,
       with the other take early at edge 0 and late from edge 20, and the
       edges from about 63 on are clear. A count learned on one side would be
       applied on the other. Worked out with the testbench's arithmetic, not
       run.
     - low, open
     - Test whether 10 ns is a whole number of ``clk`` periods, and keep the
       learned count apart for each side of the window.
     - none
   * - X8
     - The verification document said that both release sweeps move to a
       clear ``pclk`` edge and that the fall of ``cor_ready`` after an abort
       shows the take. Only the sweep by whole ``clk`` periods moves, and an
       abort is accepted at either take.
     - low, fixed
     - The document says what the testbench does.
     - the verification document, "Report and register checks"
   * - X9
     - The reset window of ``drive_reset`` reaches 50.5 ps, and a period or
       phase that the time step cannot represent is not refused.
     - low, open
     - Bring the reset window to 50 ps, and refuse a period or phase that is
       not a whole number of time steps.
     - none

Release 1.2.2: the window findings closed
-----------------------------------------

Release 1.2.2 changes the testbench alone. It is commit ``53796ab``, signed
off by its release run ``signoff-15`` (``runs/release.rst``, "Release 1.2.2"),
in which all three configurations ended ``SIGNOFF PASS`` with nothing open and
every own check passed. It closes X5, X6, X7 and X9 as the first table gives;
R3, R9, R11 and R12 stay open. The change was then read against the Interface document
("Registers", "Resets"), apart from its writing, with planted
copies of the testbench and of the RTL, and the planted faults of releases
1.2.1 and 1.2.2 were run over the whole crossing matrix with a digest of the
outputs at every clock edge (record "Crossing edges at any clock ratio",
section "Planted faults over the matrix"). Both found faults of the testbench,
which the second table gives. R12 to R15 come from a second reading, also
apart from the writing, of the fix of R10 and of the fault matrix's rule-keeping
copies.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - X5
     - Where every ``pclk`` edge lies in the window, a count that contradicts
       one shown earlier was not failed.
     - fixed, narrowed
     - The testbench decides by arithmetic whether 10 ns is a whole number of
       ``clk`` periods. At a whole ratio with every ``pclk`` edge in the
       window, the first count that the design shows holds for the rest of
       the run, kept apart for each side of the window, and a take that shows
       the other count fails. The cases that no testbench can separate under
       the 50 ps rule are argued in the verification document ("Takes the
       window cannot separate").
     - ``make grade-test-bench-faults``: ``sync_alternate`` (the other count
       at every second request in the window) fails ``core_reset`` at 1.0 ns,
       phase 0.52, and ``refused`` at phase 0.48; the late core release fails
       ``reset_sweep`` at phase 0.52 on the count check
   * - X6
     - Where no start had been timed clear of the window, a start was accepted
       one edge either way of the first start's latency.
     - fixed
     - Where every ``pclk`` edge lies in the window, each later start must
       raise ``cor_ready`` exactly as many edges after its planned take as the
       first start did.
     - ``make grade-test-bench-faults``: ``start_late_second`` (every start
       after the first one edge late) fails ``refused`` at 833 ps and at
       1.0 ns, phase 0.52
   * - X7
     - The ratio was judged from the first 40 ``pclk`` edges, and one learned
       count served both sides of the window.
     - fixed
     - Whole ratios are found by arithmetic on the time step, and the count is
       kept for each side. The point 0.8334 ns, phase 0.4171, joins the
       crossing matrix.
     - ``make crossing-matrix`` (52 cells); ``early_side_late`` fails
       ``core_reset`` at that point
   * - X9
     - The reset window reached 50.5 ps, and a period or phase off the time
       step was not refused.
     - fixed
     - A reset change less than 50.0 ps from an edge is in the window and one
       exactly 50.0 ps away is held to the count. A half period or a phase
       that is not a whole number of time steps ends the run before power-up
       with ``BENCH FAIL``.
     - the refusal of ``+period_ns=0.83345`` at the 1 ps step (verification
       document, "Clock ratios"); ``make bench-plan-compare``, whose narrowed
       reset ranges must lie exactly 50.0 ps from their edge

The reading of the change and the fault-by-cell table found these faults of
the testbench. R1 to R4 come from the reading, R5 to R8 from the table and the
trace of its passes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - R1
     - The comparison of planned edges accepted any reset range narrowed from
       two edges to one, whatever the change's distance from the edge. A
       testbench copy with a 35 ps reset window passed it (``equal, 4 reset
       ranges narrowed``), its changes 40 ps from their edge.
     - medium, fixed
     - The testbench prints a ``WINDOW`` line with the distance of every reset
       change from its nearest ``clk`` edge, and the comparison accepts a
       narrowed range only where that line gives exactly 50.0 ps.
     - ``make test-plan-compare`` (a narrowing at 40 ps and a missing
       ``WINDOW`` line fail); ``make bench-plan-compare``, 24 of 24 equal,
       with 1 and 30 ranges narrowed at exactly 50.0 ps
   * - R2
     - The count rule of X5 was not applied to aborts. A copy that executes
       every other abort one edge late passed ``refused`` at 1.0 ns, phase
       0.48, where every ``pclk`` edge lies in the window.
     - medium, fixed
     - An abort that only one take fits shows the count, and later aborts are
       held to it, in the ``abort_last`` sweep too.
     - ``make grade-test-bench-faults``: ``abort_alternate`` fails ``refused``
       at 833 ps and at 1.0 ns, phases 1.29, 1.0, 0.52 and 0.48
   * - R3
     - Moving the reset changes of ``core_reset`` from 0.05 and 0.95 to 0.04
       and 0.96 of a cycle left no fall of ``rst_n`` exactly 50.0 ps from an
       edge, so the rule that holds such a change to the count is not
       exercised for the entry.
     - low, open
     - Adding steps would change the planned edges of release 1.2, which this
       release keeps. The gap is listed in the verification document ("What
       is not checked"), and the comment's bound is corrected to 1.24875 ns.
     - the rises of ``rst_n`` exactly 50.0 ps before an edge (1 at phase
       5.55, 30 at phase 0.52) cover the release
   * - R4
     - The rule that one offset gives one count is the project's reading of
       the Interface document, which lets each take count either way, and the
       verification document did not say so.
     - note, fixed
     - The verification document says that the rule rests on the
       deterministic simulation and on the design's level four-phase request.
     - the verification document, "Crossing takes"
   * - R5
     - Only the first start of a run was timed. Every later start of
       ``start_pass`` went unchecked, so a copy whose starts after the first
       are one edge late passed every cell of the matrix in which it acted
       (26), ``refused`` at phase 1.29 among them, where every take is clear
       of the window.
     - high, fixed
     - Every start after the first is held to the latency timed so far.
     - ``make grade-fault-matrix``: ``start_late_second`` fails all 26 cells
       in which it acts
   * - R6
     - Aborts were timed only in ``refused`` and ``abort_last``. The copy
       whose aborts execute one edge late passed all 26 ``core_reset`` and
       ``reset_sweep`` cells, with outputs that differ from the design's.
     - high, fixed
     - Every abort that cuts a running dwell or report is timed from the fall
       of ``cor_ready`` or ``pk_valid``, by the rules of ``refused``.
     - ``make grade-fault-matrix``: ``abort_late`` fails all 26 cells
   * - R7
     - The count was kept only where every ``pclk`` edge has one offset. At
       0.9 ns the offsets recur every nine ``pclk`` edges, and the copy that
       takes the other count at every second request in the window showed
       both counts at one offset in ``core_reset`` and ``refused`` and
       passed.
     - medium, fixed
     - The count shown is kept for each offset, in time steps, at any ratio.
     - ``make grade-fault-matrix``, ``sync_alternate`` at 0.9 ns
   * - R8
     - The verification document argued that the late core release cannot be
       told from the early count in ``core_reset`` at 1.0 ns, phase 0.52,
       because nothing else in that run shows the count. The aborts of its
       served starts, which the late release does not move, show the planned
       count.
     - low, fixed
     - With the aborts timed (R6) the run fails on the count check, and the
       document no longer lists the case.
     - ``make grade-fault-matrix``, ``core_release_late`` at 1.0 ns, phase
       0.52
   * - R9
     - The three aborts that ``refused`` and ``abort_last`` checked on their
       own are now checked in ``abort_pass``, which skips an abort whose fall
       it never sees while the pass is in its dwell or report. Before, such
       an abort failed on a stale edge. Shown by reading.
     - low, open
     - The check at the end of the write that ``cor_ready`` and ``pk_valid``
       are low still fails an abort that never takes effect. An abort whose
       fall comes outside the dwell and the report is left to the sweeps'
       own checks.
     - none beyond that check
   * - R10
     - The copy that sees the request 51.5 ps late acted (missed a ``clk``
       edge 50.0 to 51.5 ps after the ``pclk`` edge) two to ten times in six
       cells and passed them with outputs that differ from the design's:
       ``core_reset`` and ``refused`` at 833 ps (phases 5.55 and 1.29),
       ``reset_sweep`` at 1.07 ns (phases 0.905 and 0.865), and ``refused``
       and ``reset_sweep`` at 0.8334 ns.
     - medium, fixed
     - Traced with ``make grade-trace-ports`` against the rule-keeping copy
       that sees the request 49 ps late. In ``core_reset`` and ``refused`` at
       833 ps and ``refused`` at 0.8334 ns the copy's outputs equal that
       copy's at every clock edge: each late take moved only the acknowledge
       by one ``clk`` edge, which the ``pclk`` side does not see, and the
       differences from the design come from takes inside the window. In the
       three ``reset_sweep`` cells a start taken one edge late raised
       ``cor_ready`` one edge late (5,044.5 ns for 5,043.4 ns at 1.07 ns,
       phase 0.905), and the sweep judged its starts only by their outcome.
       The sweep now times every start that is served and stays. The fault
       matrix also runs both rule-keeping copies and classes a pass with one
       of their outputs apart.
     - ``make grade-fault-matrix``: ``request_window`` fails the three
       ``reset_sweep`` cells and passes the other three with a rule-keeping
       copy's outputs; ``make grade-test-bench-faults``: its new line,
       ``reset_sweep`` at 1.07 ns, phase 0.905
   * - R11
     - The ``reset_window`` copy prints ``FAULT ACTED`` for falls of
       ``rst_n`` exactly on a ``clk`` edge and measures from the change before,
       so its marks in ``core_reset`` at 0.9 ns (phase 5.55) and 1.07 ns
       (phase 0.865) do not show a departure. No change in those runs lies
       50.0 ps from an edge, and their outputs equal those of the rule-keeping
       copy that sees the resets 49 ps late.
     - low, open
     - The planted copy's marker is to be mended. The testbench is not at
       fault in those two cells, which the fault matrix now classes as passes
       with a rule-keeping copy's outputs.
     - the digests of the two copies, equal in both cells (``make
       grade-fault-matrix``)
   * - R12
     - After the fix of R10 the sweep times only starts that are served and
       stay. A start taken well before the entry edge raises ``cor_ready``
       before the reset clears it, and a take one edge late there keeps the
       planned outcome. The only check on it is that ``cor_ready`` is high at
       the end of the write, which takes any latency (for example offset 40
       at 1.07 ns, about 30 edges before the entry).
     - low, open
     - Such a start is to be timed from its rise once the rise is told apart
       from the reset's cut. The fix of R10 covers the steps after the
       release, where the copy of R10 acted. The verification document says
       which starts the sweep times.
     - none for starts that the reset clears
   * - R13
     - The list of fault-free cells whose outputs differ named cells whose
       outputs equal a rule-keeping copy's, such as ``request_window`` in
       ``reset_sweep`` at 1.0 ns, phase 0.48.
     - low, fixed
     - The list leaves out cells with the outputs of any fault-free copy. It
       reported too much and never set the exit status.
     - ``runs/fault_matrix_table.txt``
   * - R14
     - The class "pass with a rule-keeping copy's outputs" no longer asks
       whether other stimulus in that cell would show the fault, as an
       argued pass did before.
     - note
     - The class is sound for the cell, since the rules allow those outputs
       there. The table still prints the ``FAULT ACTED`` count of each such
       pass, and each fault must still fail somewhere.
     - ``make grade-fault-matrix``
   * - R15
     - The copies of ``make grade-trace-ports`` were not built again when a
       planted patch changed, and a run stopped at its first error without a
       digest.
     - low, fixed
     - Every planted and rule-keeping patch is a prerequisite of the copies,
       and the runs take the planted faults' error limit and time-out.
     - ``make grade-trace-ports`` on ``reset_sweep`` at 1.07 ns, phase 0.905

Release 1.3: power and area recovery
------------------------------------

The low-power configuration ``e5acq_lp`` was read, apart from its writing, in
its flow folder, the constraints, the configuration's make targets and checks,
the RTL patch, the plan and flow manual sections and the records, with the
layout and sign-off run ``signoff-16`` (trial lp-15) as evidence. The reading
hunted for margins given away, hold left unfixed in a mode or corner, and
claims that no run supports. The fixes went into the final layout lp-27, on
which ``signoff-18`` ended ``SIGNOFF PASS``, and the release run covers them
again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - P1
     - The abstract of lp-15 did not equal 1.0's: its RVT cells added
       obstructions on ``RVTN`` and ``RVTP`` over the whole block, while the
       plan and a commit said the abstract was equal.
     - high, fixed
     - The configuration places no RVT cell. The RVT scan flops and the RVT
       hold cells are gone, and the plan says why.
     - ``make lp-checks`` (``lp-compare-abstract``: equal to the 1.0
       abstract) on lp-27, and the release run
   * - P2
     - Paths between registers are repaired to 3.9 ps, the flow-to-sign-off
       correlation alone, without the plan's 6 ps for a top that times the
       block flat, which 1.0 and the grade gave every path. On trial lp-6 an
       internal path read 4.6 ps at sign-off.
     - high, checked, layout unchanged
     - The job sets the final margin from the measured correlation, and the
       plan now keeps the 6 ps on the port paths only, where the loads at the
       boundary differ from the views. No flat timing of a top was run, so
       the loss inside the block at a top is not measured. The integration
       notes ask the top to time this configuration's hold flat. For release
       1.4, ``make check-register-hold`` (in ``make lp-checks``) fails when
       sign-off's worst hold between registers at FF, in ``func`` or
       ``shift``, is below 6 ps. It reads +8.2 ps in both modes on
       ``signoff-19``, so the 6 ps is met on the released layout but not
       targeted by its flow. The released layout is unchanged. The check fails
       on an end planted at 4 ps and stops on a mode without hold lines and on
       a cut line (``make test-check-register-hold``).
     - ``make GRADE=lp check-register-hold`` on ``signoff-19``, and the
       release run
   * - P3
     - The port paths were repaired to 9.9 ps, but the flow read port paths up
       to 6.18 ps above sign-off on lp-15, so a port path could reach
       sign-off at 3.7 ps, below the 6 ps kept for the top.
     - medium, fixed
     - The port paths have a margin of their own, 12.2 ps: the 6 ps and the
       6.18 ps on top of each other.
     - ``make GRADE=lp hold-correlation`` on ``signoff-18`` (port paths'
       worst hold at sign-off)
   * - P4
     - ``signoff-16`` passed a layout that later commits changed (the RC
       table, the chain order, the stage margins), and lp-15 failed
       ``make check-rc``, which was not run before the records named it.
     - medium, fixed
     - The records name ``signoff-18`` on lp-27, with ``make lp-checks`` on the
       same layout.
     - ``signoff-18`` and ``make lp-checks``
   * - P5
     - The ECO stage's power recovery resized no cell and inserted 14 buffers,
       while the records said it handed the slack to smaller and RVT cells.
     - medium, fixed
     - The step and the claim are gone.
     - lp-22 onward
   * - P6
     - The ECO rounds judged hold with ``scan_en`` held at 0, so an SE path
       left short after the last round would not start another round.
     - medium, fixed
     - The rounds judge hold with ``scan_en`` released, as they repair it.
     - ``make hold-report CONFIG=e5acq_lp`` (mode ``func_scan_en``)
   * - P7
     - The plan and ``clock.tcl`` gave the register files' write paths over
       480 and 500 ps of setup slack at SS, where ``signoff-16`` read 416.9 ps.
     - low, fixed
     - The figures cite the run.
     - ``signoff-18`` (``func`` at SS)
   * - P8
     - The tree of lp-15 ended at 29.3 ps of register skew at SS against the
       30 ps limit, and 147.2 ps of insertion at FF against 150 ps.
     - low, fixed
     - Leaves of 30 sinks, and no RVT.
     - ``make check-clock`` on lp-27
   * - P9
     - The clock check's bound on how early a macro may be clocked had no bad
       input of its own.
     - low, fixed
     - ``make test-check-clock-macros`` also feeds a macro clocked 125 ps
       before the register mean.
     - ``make GRADE=lp test-check-clock-macros``
   * - P10
     - ``clock.tcl`` gave the roots of ``clk`` and ``pclk`` one domain, so only
       the empty ``clk`` arrival kept a ``pclk`` net out of the candidates for
       a register file's clock.
     - low, fixed
     - Each clock's root is a domain of its own.
     - the macro clock line of the tree stage's log
   * - P11
     - The testbench cannot tell a current bank gate that never gates: mutant
       28 (``cur_read`` stuck at 1) survives, and an enable without
       ``cur_read`` failed 2 of 12 runs.
     - low, fixed for release 1.4
     - The testbench stays locked. A check of its own,
       ``tb/cur_gate_check.sv``, rebuilds each lane's read, write and reset
       terms from the lane's tag and compares the gate's enable with them at
       every ``clk`` edge. It runs under ``make lp-bench`` (12 of 12 runs
       pass) and ``make l3-bench``. ``make test-cur-gate-check`` applies
       mutant 28 and an enable without the read term to copies of the
       low-power RTL, and the ``gaps`` run fails on both with the check's own
       lines, where the testbench alone passes mutant 28. The sign-off
       command's mutant run does not run this check, so mutant 28 still
       survives there.
     - ``make test-cur-gate-check``, ``make test-l3-cur-gate-check``
   * - P12
     - A commit message paired the area of lp-15 with the power of lp-14.
     - low, noted
     - The records give each run's own figures.
     - record "Power and area recovery", Trials
   * - P13
     - The record said the chain order was left as it is and used another
       title than the plan cited.
     - low, fixed
     - Record and plan agree.
     - this document
   * - P14
     - The hold correlation read only register ends in ``func`` at FF.
     - low, fixed in part
     - Output ports are read too. ``shift`` has the same hold ends and
       slacks as ``func`` at FF in the sign-off runs of release 1.1
       (record "Shift clocking at sign-off"), and TT and SS were not read.
     - ``make GRADE=lp hold-correlation``
   * - P15
     - The stage margins of 95 and 60 ps lay 11% and 12% above the largest
       losses, where the plan sets them at least 20% above.
     - low, fixed
     - 103, 65 and 21 ps.
     - ``make GRADE=lp check-margins`` on lp-27
   * - P16
     - Hold buffers stand before the ECO stage although it alone repairs hold.
     - low, noted
     - They are the setup repair's delay cells; the records say so.
     - ``make hold-report CONFIG=e5acq_lp`` (stage table)
   * - P17
     - The flow manual said the register files' input hold needs no buffers,
       and lp-15 held 55 on macro pins.
     - low, fixed
     - The manual says few.
     - ``make hold-report CONFIG=e5acq_lp``
   * - P18
     - Later ECO rounds kept the port budgets of the first extraction.
     - low, fixed
     - The constraints are read again after each extraction.
     - ``eco.tcl``, lp-22 onward

Release 1.4: three-lane derivative
----------------------------------

The three-lane derivative ``e5acq_l3`` was read in its floorplan against its
data flow, its flow folder and the scripts that it takes from the low-power
configuration, its constraints, its make targets and its records, with the
layout l3-14, its sign-off run ``signoff-22``, the hold and power reports and
the lever trials as evidence. The reading hunted for margins given away, hold
left unfixed in a mode or corner, and claims that no run supports. The fixes
went into the final layout l3-19, which ``signoff-23`` judged, and the
release run covers them again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 30 30

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - L1
     - The record gave a hold correlation of +2.95 ps on l3-6 that no kept
       output shows, and ``make hold-correlation`` and
       ``make check-register-hold`` would compare a layout with the sign-off
       run of another: one such comparison, after the layout had been rebuilt
       under the run, read +31.37 ps.
     - medium, fixed
     - Both targets now fail unless the sign-off run's ``report.json`` holds
       the hash of the finished DEF as it stands. The record drops the l3-6
       figure.
     - ``make GRADE=l3 test-check-register-hold`` (a run of another layout
       fails), ``make GRADE=l3 hold-correlation`` on l3-19
   * - L2
     - The 6 ps for a flat top was checked between registers only, not on the
       port paths.
     - medium, fixed
     - ``make check-register-hold`` judges the port paths against 6 ps too.
     - ``make GRADE=l3 test-check-register-hold`` (an output planted at 3 ps
       fails), ``make l3-checks``
   * - L3
     - Sign-off holds ``scan_en`` by case analysis in both modes, so no
       sign-off mode times hold at the scan enable pins, and the ``func`` and
       ``shift`` hold ends at FF are the same.
     - medium, open
     - Every configuration shares this. The constraints stay 1.0's, as the
       derivative requires. The project's hold report times a mode with
       ``scan_en`` free on the hand-off parasitics, and reads its worst end at
       +10.9 ps at FF on the derivative.
     - ``make hold-report CONFIG=e5acq_l3`` (mode ``func_scan_en``)
   * - L4
     - The layout, margin and correlation runs used 8 threads, and the
       Makefile defaults to 8.
     - low, no change
     - The flow pins 8 threads so that its layouts repeat exactly (README,
       "Building"). l3-12 and l3-13 gave the same DEF at 4 and 8 threads.
     - l3-12 and l3-13
   * - L5
     - The integration notes had nothing on the derivative's abstract.
     - medium, fixed
     - The notes give its outline, pins, M7 bands and clock insertion
       against release 1.3.
     - ``doc/integration.rst``, "Release 1.4"
   * - L6
     - The plan said the slot 3 pins keep their places. They keep their order,
       at the pitch of the shorter edge (``cor_data[255]`` at 122.56 um in 1.0
       and 107.26 um here).
     - low, fixed
     - The plan says so.
     - ``views/e5acq_l3/e5acq.lef``
   * - L7
     - The plan put the lane lists in the middle band of each slice. The
       placer draws lane 0's into the north row's gap and lane 2's to the
       merge.
     - low, fixed
     - The plan and the record give the units' medians from the DEF.
     - record "Three-lane derivative", Floorplan
   * - L8
     - The record said that every lever pays in every set, and that l3-5 went
       against one.
     - low, fixed
     - The record says which set and which lever.
     - record "Three-lane derivative", Levers
   * - L9
     - The pending row on ``refused`` rests on a scratch copy of the
       testbench that was not kept, and its text changed after
       ``signoff-22``.
     - low, fixed
     - ``make test-l3-refused-probe`` applies the change of the weak bins to
       a copy and requires ``refused`` to pass on the same RTL.
     - ``make test-l3-refused-probe``
   * - L10
     - The placement margin of 136 ps raised SLVT from 723 to 2,378 cells,
       which the record did not say.
     - low, fixed
     - The record gives the SLVT count and its leakage beside the area.
     - record "Three-lane derivative", RC table and stage margins
   * - L11
     - The port hold margin of 12.2 ps rested on the low-power
       configuration's port correlation. None of the derivative's 1,000 worst
       hold ends was a port path.
     - low, fixed
     - Over all its port ends the flow read up to 7.53 ps above sign-off, so
       the port margin is 13.6 ps (layout l3-19).
     - ``make GRADE=l3 hold-correlation`` over all ends, ``signoff-23``
   * - L12
     - Clock skew at SS is 25.4 ps against the 30 ps limit, where the tree is
       built to 20 ps.
     - low, noted
     - The sign-off clock check passes, and ``make check-clock`` holds the
       registers to 30 ps.
     - ``signoff-23`` (clocks), ``make l3-checks``
   * - L13
     - The derivative sources the low-power configuration's clock and ECO
       scripts, and ``l3.mk`` needs ``lp.mk`` first.
     - low, fixed in part
     - ``l3.mk`` hashes those scripts into its stages and stops when
       ``lp.mk`` is not included first. A change to them lays the derivative
       out again, which the released low-power sources do not allow anyway.
     - ``l3.mk``
   * - L14
     - ``flow/e5acq_lp/clock.tcl`` quotes the low-power configuration's
       figures, and ``hold.mk``'s message named two configurations.
     - low, fixed in part
     - The message names all four. The released script keeps its comment,
       so that the low-power sources stay as released.
     - ``hold.mk``
   * - L15
     - The plan's slice widths and the record's unit positions did not match
       the layouts that they named.
     - low, fixed
     - 43.6 and 51.0 um, and the positions of the final DEF.
     - plan, "Three-lane derivative"
