Second review: resets, aborts and the hypothesis pair
=====================================================

Three cases of the second review (Design review, "Second review") were turned
into checks and runs and tried on the design as frozen at ``08f7f6d``. Two
showed faults in the RTL, and the abort run written for the third found a
related one. This record gives what failed, the change that followed and the
layout runs that took the changed RTL back to sign-off.

Reset synchronizer outputs (R1)
-------------------------------

``make check-resets`` traces the layout's netlist forward from every net that
can change between clock edges: the reset ports and the outputs of the four
flops with an asynchronous clear. It allows only clear pins, the synchronizer's
own second stage and the data pin of a plain retiming flop, and it requires
that flop's output to feed nothing but other flops' data and scan inputs. On
the frozen layout (``finish-l4-2``)::

    FAIL  u_apb_reset.rst_out_n$_DFF_PN0_ 4 loads that may see it change between edges: _37779_/A (logic), ...
    FAIL  u_core_reset.rst_out_n$_DFF_PN0_ 235 loads that may see it change between edges: _39340_/A (logic), ...
    FAIL  retiming           0 first retiming stages
    resets: 3 failed

The loads were the synchronous resets, the clock gates' enables and the AND
gates on ``cor_ready``, ``pk_valid``, ``pk_data`` and ``apb_pready``. Each
synchronizer now drives two plain flops, and the second one's output is the
domain's reset. On ``finish-l4-3`` and every later layout the check passes::

    PASS  u_core_reset.released$_DFF_PN0_ reaches clear pins, synchronizer stages and 1 retiming flops
    PASS  first stage        u_core_reset.retimed$_DFF_P_ feeds 2 flop inputs only
    resets: 0 failed

Its own test cases (``make test-check-resets``) connect a clock gate's enable
to the synchronizer's output and then to the first retiming flop, and the check
fails on each with its own line. The testbench now also asserts that no output
changes when a reset input changes between edges, which failed on the frozen
RTL (``cor_ready 1 ... became 0 ... between clk edges when rst_n fell``).

The change moves entry into reset to the second clock edge after the reset
input falls, and the release to the fourth edge after it rises. Two rules of
the interface followed from runs of the testbench. A transfer is served
normally when its setup phase starts at a ``pclk`` edge after ``rst_n`` rose,
because a request raised at the moment of the rise can reach the core before
its later release. At power-up ``presetn`` must be low for four ``pclk`` edges
before ``rst_n`` rises, because the four-state run showed an unknown request
from the APB side reaching a core that had already left reset.

Abort during the report (R2)
----------------------------

The lane lists are emptied at every start, so a pass aborted in its last block
leaves nothing behind, and the list checks of the ``abort_last`` test (part of
the run ``test=refused``) passed on the frozen RTL. The test's sweep of the abort around the end of the dwell
failed there from edge n+15 to n+22::

    [abort_last] pk_valid low 15 edges after the setup phase of an abort in the report, cor_ready 14 after one in the dwell
    an abort at n+15: 1 report beats came out, expected 0 without the last

The merge saw the abort only through the registered flush, one edge after the
sequencer ended the pass, so a report that opened at that edge sent its first
beat, and one at rank 7 sent all eight. The merge now closes at the edge at
which the abort executes. All runs pass on the changed RTL.

Hypothesis pair (R3)
--------------------

The ``transition`` test (part of the run ``test=ties``) plants one bin whose data symbols change sign against the
assistance and works out the expected metric by hand. On the frozen RTL::

    report beat 0: expected ... bin 137 hyp 1 key 3400, seen ... hyp 0 key 850

Hypothesis 1 now multiplies the assisted symbol by a sign that changes at
every symbol boundary of its sideband, and the run reports key 3400 with
hypothesis 1 for E5a and 2000 for E5b.

Layout runs
-----------

The changed RTL went through the whole flow again. The sign-off command's
timing was read with ``--only`` after each run that changed the layout.

===============  =====================================  =========  ========  =======
Run              Change                                 Setup      Hold      Route
                                                        (SS)       (FF)      markers
===============  =====================================  =========  ========  =======
``finish-l4-3``  R1 and R3 in the RTL                   +91.1 ps   +7.3 ps   0
``finish-l4-4``  R2 in the RTL                          +81.2 ps   -0.2 ps   0
``eco-l4-2``     constraints read after the parasitics  (flow)     (flow)    0
                 in the extracted stages                           +0.4 ps
``eco-l4-3``     hold repaired to 2 ps in the ECO       (flow)     (flow)    2
                                                                   +9.1 ps
``eco-l4-4``     cells beside a route marker spread     +81.2 ps   +8.4 ps   0
                 and routed again
===============  =====================================  =========  ========  =======

Figures marked (flow) are the flow's own extracted timing. The others are the
sign-off command's, read with ``--only``.

``finish-l4-4`` missed hold by 0.17 ps at one input register
(``cor_data[5]`` to ``g_lane[0].u_lane.input_slot[5]``) in both modes at FF,
while the flow's own extracted timing read +2.4 ps. The port budgets count
from a register chosen nearest the mean clock arrival when the constraints are
read. The flow's extracted stages read them before the parasitics and so chose
another register than the sign-off command, which reads them after. With the
constraints read after the parasitics in the ECO, finish and view stages, the
flow read +0.4 ps on the same layout (``eco-l4-2``). The remaining 0.6 ps lies
between the flow's timing and the sign-off command's, so the ECO now repairs
hold to 2 ps. That added 206 hold buffers. Of the paths they delay, 96 end at
the input registers of the correlator stream, whose hold sits close to the
limit, and the rest are short paths inside the lanes.

The route of ``finish-l4-4`` had left two end-of-line markers on M2 between a
net's wire and the pin of a flop that abuts the net's load, and the flow's
final check counted them. Rerouting the net alone left them in place. The ECO
now reads the route's markers, lets the marked flop and the net's cells beside
it move with a site of padding on each side, and routes their nets again. In
``eco-l4-4`` five cells moved and the layout was left without a marker.

Not checked
-----------

``check-resets`` reads the netlist's structure. It does not time the reset
paths or judge metastability, which rest on the two retiming stages and the
sign-off command's recovery and removal checks. The bench cannot see the
release edge at the ports: a responder that refuses requests for eight more
cycles after the release passes every run, because a request served normally
reaches the core nine cycles after the release at the earliest.
