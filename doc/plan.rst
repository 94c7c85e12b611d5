E5 acquisition engine
=====================

The engine ``e5acq`` acquires the Galileo E5 full-band signal from the circular
correlations that the upstream FFT correlator computes against the data and
pilot primary codes of E5a and E5b. For every code-phase bin it strips the
secondary-code and data signs, integrates 20 blocks of 1 ms coherently, combines
consecutive 20 ms sums differentially over a dwell of up to 64 intervals, and
reports the eight strongest bins of the dwell. One pass is one dwell for one
satellite and one Doppler bin. Software loads the pilot secondary codes, the
assisted data symbols and the pass configuration over APB, starts the pass, and
the peak list leaves on its own stream a fixed number of cycles after the
dwell's last input beat.

The block is one flat level on the ASAP7 kit. Its ports, registers and reset
behaviour are specified in the Interface document; this document specifies the
arithmetic, the pipeline, the memories, the clocks and the floorplan.

Sizing
------

``LANES`` in ``acq_pkg`` is the one sizing parameter. It is 4, which gives a
512-bin window and 20 macros, and it is never overridden at instantiation.
Lane ``l`` takes slot ``l`` of every input beat, so for beat ``j`` of a block
(0 to 127) it handles bin ``LANES*j + l``. With ``LANES`` = 3 the window is 384
bins, slot 3 is ignored and 15 macros remain. The value was chosen after the
first synthesis as the one whose placed cell count comes nearest 50,000; the
counts for both values are recorded in the run records.

===================================  =========================
Quantity                             Value
===================================  =========================
Beats per block                      128
Blocks per interval                  20 (20 ms)
Intervals per dwell (N)              2 to 64
Bins per beat and lane               1
Throughput                           ``LANES`` bins per cycle
Beat-to-insertion depth              at most 16 cycles
Report latency ``F``                 16 cycles
===================================  =========================

Arithmetic
----------

Signs are carried as bits: a bit of 1 multiplies by -1. All sums are two's
complement.

Input
~~~~~

Each lane slot holds eight signed bytes, lowest byte first: E5a data I and Q
(``DaI``, ``DaQ``), E5a pilot I and Q (``PaI``, ``PaQ``), E5b data I and Q
(``DbI``, ``DbQ``), E5b pilot I and Q (``PbI``, ``PbQ``).

Sign sequence
~~~~~~~~~~~~~

Block ``k`` of a pass (``k = 20*i + b`` for interval ``i`` and block ``b``)
uses, with the programmed code phase ``phase0`` (0 to 99):

=====================  ================================================
Sign                   Value for block ``k``
=====================  ================================================
pilot E5a ``pa``       ``CSa[(phase0 + k) mod 100]``
pilot E5b ``pb``       ``CSb[(phase0 + k) mod 100]``
E5a data, hyp. 0       ``CS20[(phase0 + k) mod 20] xor SYMA[ka]``
E5a data, hyp. 1       ``CS20[(phase0 + k) mod 20] xor SYMA[ka] xor (ka mod 2)``
E5b data, hyp. 0       ``CS4[(phase0 + k) mod 4] xor SYMB[kb]``
E5b data, hyp. 1       ``CS4[(phase0 + k) mod 4] xor SYMB[kb] xor (kb mod 2)``
=====================  ================================================

``CSa`` and ``CSb`` are the 100-chip pilot secondary codes of the satellite,
loaded over APB. The data channels' short secondary codes are fixed: E5a-I uses
CS20 (``842E9`` hex) and E5b-I uses CS4 (``E`` hex), with chip 0 the leftmost
bit of the hexadecimal string, so CS20 is
``1000 0100 0010 1110 1001`` and CS4 is ``1110``.

The symbol indices start at entry 0 for the symbol in force at the pass's first
block and advance whenever the data code returns to chip 0:

* ``ka = floor(((phase0 mod 20) + k) / 20)``, one E5a symbol per 20 ms;
* ``kb = floor(((phase0 mod 4) + k) / 4)``, one E5b symbol per 4 ms.

The 512 assisted symbols are split by symbol rate: entries 0 to 127 are
``SYMA`` and entries 128 to 511 are ``SYMB[0..383]``. A 64-interval dwell
needs at most 65 E5a and 321 E5b symbols, so no index wraps within a legal
dwell.

Hypothesis 0 takes the data sign as the code chip times the assisted symbol.
Hypothesis 1 assumes a data transition against the assistance at every symbol
boundary: it multiplies the assisted symbol by a sign that is +1 for the pass's
first symbol (entry 0) and changes at each symbol boundary of its sideband. The
two sidebands count their own boundaries. Where the assistance is right,
hypothesis 0 keeps every symbol; where each symbol boundary inside an interval
carries a transition that the assistance lacks, hypothesis 1 keeps them. The
pair is formed for each sideband and the sidebands are added per hypothesis in
the peak selector.

Inverting every assisted symbol would not serve as the second hypothesis: it
leaves each transition where the assistance put it and only changes the data's
polarity against the pilot. For example, with ``phase0`` = 10, E5a symbols 0
and 1 assisted as +1 and +1 but sent as +1 and -1, and data and pilot of unit
amplitude, interval 0 holds ten blocks of each symbol. The data part of the
interval's sum is 10 - 10 = 0 under hypothesis 0 and also under an inverted
copy, while hypothesis 1 as defined here gives 10 + 10 = 20, so its sum with
the pilot's 20 is 40 against 20.

Wipe and combine
~~~~~~~~~~~~~~~~

For sideband ``x`` (a or b) and hypothesis ``h``, with ``d`` the data sign and
``p`` the pilot sign of the block as +1 or -1, the pilot is rotated by -90
degrees and added to the data::

    C.I = d*D.I + p*P.Q
    C.Q = d*D.Q - p*P.I

Both results lie in [-256, 256] and are 10 bits wide.

Coherent sum
~~~~~~~~~~~~

``S[x][h]`` is the sum of ``C`` over the 20 blocks of an interval, 16 bits for
I and Q. Its magnitude is at most 20 x 256 = 5,120, so it never overflows.
Block 0 of an interval writes ``C`` without reading the bank.

Rounding
~~~~~~~~

The differential stage rounds each 16-bit sum to 8 bits with the programmable
shift ``coh_shift`` (0 to 15), half up, and saturates symmetrically::

    r = v                                  if coh_shift = 0
    r = (v + 2**(coh_shift-1)) >>> coh_shift  otherwise
    R(v) = min(127, max(-127, r))

The addition is done at 17 bits, so it cannot wrap.

Differential combination
~~~~~~~~~~~~~~~~~~~~~~~~

At the last block of interval ``i`` (``i`` >= 1), for each of the four pairs
(a, 0), (a, 1), (b, 0), (b, 1), with ``cur`` the interval's final sum and
``prev`` the previous interval's final sum::

    P = R(cur.I)*R(prev.I) + R(cur.Q)*R(prev.Q)     (at most 32,258 in magnitude)
    q = P >>> diff_shift                            (arithmetic shift, 0 to 15)
    D = q                                           in interval 1
    D = sat16(D + q)                                in intervals 2 onwards

``sat16`` clamps to [-32768, 32767]. Interval 0 only writes the previous bank.
Interval 1 writes the differential bank without reading it, and every later
interval reads, adds and writes. Because a dwell has at least two intervals,
no pass reads a word that it has not written itself.

Peak selection
~~~~~~~~~~~~~~

At the last block of the dwell, for every bin::

    M0 = D[a][0] + D[b][0]       (17 bits)
    M1 = D[a][1] + D[b][1]
    metric, hyp = (M1, 1) if M1 > M0 else (M0, 0)

The list key is the metric sign-extended to 18 bits. An empty entry holds
-2**17, below every metric. Each lane keeps its eight largest bins sorted by
key, larger first. A new bin goes behind entries of equal key, and bins of a
lane arrive in ascending order, so among equal metrics the lower bin comes
first. Insertion takes one cycle: eight parallel 18-bit compares, a position
decode and a shift multiplexer. A bin whose position would be 8 is dropped.

Merge and report
~~~~~~~~~~~~~~~~

After the dwell's last insertion, the merge pops the largest of the lane list
heads in each of eight cycles, comparing the key and then the bin index, lower
bin first. The report therefore holds the eight bins of the whole window with
the largest metric, ordered by metric descending and bin ascending, and its
timing does not depend on the data. Its beat format is given in
the Interface document.

Pipeline
--------

Each accepted beat travels down its lane with a tag. Every stage takes its
clock-gate, memory and list enables from the tag at that stage and never from
the sequencer's counters, so the last beats of a block finish their writes and
insertions after the input has moved on.

=====================  =====================================================
Tag field              Meaning
=====================  =====================================================
``valid``              a beat is present at this stage
``first_block``        block 0 of an interval (write without reading)
``last_block``         block 19 of an interval (differential path active)
``last_dwell``         block 19 of the dwell's last interval (insert)
``first_interval``     interval 0 (previous bank only)
``second_interval``    interval 1 (differential bank written without read)
``beat``               beat index ``j``, the memory address
``signs``              the six sign bits of the beat's block
=====================  =====================================================

The stages below are those of the RTL. Edge 0 is the edge at which the beat is
accepted. The depth to insertion is 12 edges, within the limit of 16.

=====  ===================  ==========================================================
Edge   Unit                 Work
=====  ===================  ==========================================================
0      ``acq_lane``         slot and tag registered at the west edge, gated by the
                            acceptance
1      ``acq_lane``         slot and tag registered in the lane slice
2      ``acq_wipe``         eight 10-bit wiped values; current banks read at
                            ``beat``, except in block 0
3      ``acq_coh``          current-bank words registered; previous banks read in
                            the last block from interval 1 on
4      ``acq_coh``          eight 16-bit sums; previous-bank words registered
5      ``acq_diff``         current banks written; previous banks written in the last
                            block; sums rounded to 8 bits
6      ``acq_diff``         eight 8 x 8 products
7      ``acq_diff``         four product sums; differential bank read from interval 2
8      ``acq_diff``         product sums shifted by ``diff_shift``; differential
                            word registered
9      ``acq_diff``         four saturated differential sums
10     ``acq_peak_lane``    differential bank written; two 17-bit metrics
11     ``acq_peak_lane``    larger metric and hypothesis
12     ``acq_peak_lane``    insertion into the lane list
13     ``acq_peak_lane``    list copied into the lane's report list; merge started
14-21  ``acq_merge``        eight pops, one per edge, into the rank buffer
15     ``acq_merge``        first report beat registered, sampled at edge 16
=====  ===================  ==========================================================

Each lane copies its finished list into a second list of eight, the report
list, which drives the heads and shifts on each pop. A pop only opens the
report list's clock gate, so the pop loop (four heads, the comparison, the
winner, the gate enable) holds no data multiplexer, and the copy is a transfer
from register to register.

The memory macro returns read data 218 ps after ``rclk`` in its typical view,
240 ps with the 10% derate, so every read is registered before any arithmetic.

A bin's word is read and written again only one block later, 128 beats apart,
and its write follows its read by fewer than 16 cycles, so a read and a write
never meet on one address.

The lane lists stay clocked until the merge has popped its eighth entry. The
first report beat is sampled with ``pk_valid`` high at edge ``n + F``, where
``n`` is the edge at which the dwell's last beat was accepted.

Memories
--------

Every memory is the kit's 1R1W 128x64 register file ``fakeregfile_128x64``
behind the wrapper ``acq_ram``, with ``wmask_in`` tied high and both clock pins
on one clock. Only a typical timing view exists, so every timing and power
figure that rests on it is an estimate. The project's own behavioural model
returns unknown data for a word never written since power-up and for a read of
the address written at the same edge.

==========================  ======================  ============================================================
Instance (per lane)         Bank                    Access
==========================  ======================  ============================================================
``u_cur0``, ``u_cur1``      current sums E5a, E5b   read and written every beat, written only in block 0
``u_prev0``, ``u_prev1``    previous sums E5a, E5b  written in the last block of every interval, read from interval 1
``u_diff``                  differential sums       written in interval 1, read and written from interval 2
==========================  ======================  ============================================================

The words of the current and previous banks hold, lowest 16 bits first,
hypothesis 0 I and Q and hypothesis 1 I and Q of their sideband. The word of
the differential bank holds the pairs (a, 0), (a, 1), (b, 0) and (b, 1).

The previous banks keep the sums at full width, so the rounding shift can be
applied at the next interval.

Units
-----

=====================  ============================================================
Module                 Function
=====================  ============================================================
``e5acq``              top level: ports, reset synchronizers, lanes, merge
``acq_apb_if``         APB slave in the ``pclk`` domain, request handshake
``acq_regs``           register file, pilot and symbol tables, core-side responder
``acq_sign_seq``       pass control, beat, block and interval counters, signs, tags
``acq_lane``           one lane: input stages, memories, wipe to peak list
``acq_wipe``           wipe and combine
``acq_coh``            coherent accumulation
``acq_diff``           rounding, differential products and accumulation
``acq_peak_lane``      metric, hypothesis choice and list of eight
``acq_merge``          merge of the lane lists and the report stream
``acq_ram``            memory wrapper
``acq_icg``            clock gate wrapper (the kit's ICG cell)
``acq_sync``           two-flop synchronizer
``acq_rst_sync``       reset synchronizer
=====================  ============================================================

Clocks and resets
-----------------

========  ========  =========  =========================  ============
Clock     ``func``  ``shift``  Uncertainty                Relation
========  ========  =========  =========================  ============
``clk``   1.0 ns    10 ns      30 ps setup, 8 ps hold     core
``pclk``  10 ns     10 ns      300 ps setup, 8 ps hold    asynchronous
========  ========  =========  =========================  ============

Sign-off corners are the kit's SS (setup, 0.63 V, 100 C), TT and FF (hold),
with 5% on-chip variation on cells and nets and 10% on the macro.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a
two-flop reset synchronizer in their own domain. All other flops have a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. The four
synchronizer flops are the only flops outside the scan chains.

The synchronizer's output falls at once when its reset is asserted, so it may
change at any moment of the clock cycle. It therefore drives nothing but the
first of two further flops of the same domain, without reset, whose output is
the domain's reset: it asserts and releases only on clock edges. That reset
alone drives the synchronous resets, the clock gates' enables and the gating of
``cor_ready``, ``pk_valid``, ``pk_data`` and ``apb_pready``. Fed from the
synchronizer's output directly, a synchronous reset would reach some flops
before a clock edge and others after it, a clock gate's enable could change
inside its latch's window and cut a clock pulse short, and a port could fall
inside a neighbour's setup window. The first of the two flops may go
metastable when the reset asserts close to an edge, and the second gives it a
cycle to settle. A domain is therefore in reset from the second or third edge
after its reset input falls until the fourth edge after it rises (see the
Interface document). The check ``make check-resets`` traces the layout's
netlist from every asynchronously asserted net and fails on any load but a
synchronizer flop's clear pin or the first retiming flop.

The register file, the tables and all pass state are in the ``clk`` domain.
``acq_apb_if`` holds each request (address, write data, direction) in
registers and passes it with a four-phase request and acknowledge handshake
through ``acq_sync``. The core answers with held read data and an error flag.
The core side is a level responder: it serves a request when the synchronized
request is high and its acknowledge is low, and lowers the acknowledge when the
request is low. Its synchronizer, acknowledge, error flag and read data hold
are outside the core reset, so the handshake keeps answering during a core
reset. These are the only crossings, and each data path across them is bounded
by ``set_max_delay`` of one core period. The held request is stable for at
least two ``clk`` cycles before the synchronized request rises, and the held
answer likewise before the synchronized acknowledge rises.

Scan and clock gating
---------------------

Full scan has 16 chains. Chain 15 holds the ``pclk`` flops, chains 0 to 14 the
``clk`` flops balanced by count, so no chain changes clock. Flops are swapped
for scan flops after the floorplan and stitched by location after the first
global placement. In ``shift`` mode ``scan_en`` is 1, both clocks run at
100 MHz and both resets are held inactive.

Every clock gate is an ``acq_icg`` whose test enable is ``scan_en``, and every
gate's enable includes the synchronized reset, so that registers behind a gate
take their synchronous reset.

================================  =======================================================
Gated group                       Enable
================================  =======================================================
lane input stages                 beat acceptance (and the stage's valid tag)
previous and differential banks   the last-block tag at their stage
differential datapath             the last-block tag at its stage
lane lists                        the last-dwell tag at insertion, list clear, merge pops
merge and report                  merge active or report outstanding
tables and configuration          APB writes to them
================================  =======================================================

Floorplan
---------

The outline is a rectangle 1.4 wide to 1 high. Its core is sized for 52%
utilization of the cells after the scan swap, the tap cells and the macros, as
the sign-off command counts it. The frozen netlist has 5,534 um2 of cells once
its 8,628 flops are swapped for scan flops, its 1,761 tap cells take 51 um2,
and the 20 macros 5,618 um2 (281 um2 each), so the core needs
(5,534 + 51 + 5,618) / 0.52 = 21,545 um2. Rounded to whole rows and sites,
with a core margin of 2.16 um (eight rows) on each side, the core is
174.474 x 123.39 um at 52.04% and the die 178.794 x 127.71 um (22,834 um2).
The floorplan script derives these sizes from the synthesized netlist every
time (run ``signoff-7``, floorplan log). The die is the specification's outline
goal of at most 22,840 um2, so a change that moves the outline by a row is a
finding to report, not a new outline.

The die is cut into four lane slices of about 47 um from west to east, lane 0
at the west. The current banks stand in a row along the north edge, the
previous and differential banks in a row along the south edge, so the
differential multipliers sit in the middle band between the two banks they
read. Within a slice the two macros of a bank face each other across a pin
channel of about 8 um (``u_cur0`` mirrored with its pins east, ``u_cur1``
unmirrored with its pins west), and ``u_diff`` has a channel of its own beside
``u_prev1``. No macro is rotated, because its pins are on M4, which runs
horizontally.

The correlator pins are spread along the west edge with the input registers at
the edge, and each lane's 64 bits run east to its slice. The merge and the
report registers sit at the east edge, mid-height. The APB interface, the
register file and the sign sequencer sit at the north centre, where a gap in the
north row lets the APB pins in. ``clk``, ``rst_n`` and the scan ports are on the
south edge.

Routing layers and power
------------------------

Signals route on M2 to M7, and M8 and M9 carry power only. The chip top takes a
third of the block's M7 tracks for the RF sample buses and fabric that cross
the block. The technology setup states that fraction, and the floorplan lays it
out as evenly spaced vertical M7 blockages over the whole block, which neither
signals nor the grid use.

The grid has M1 and M2 rails, M5 and M6 straps, M7 connections only outside
the reserved bands, and an M8 and M9 mesh, with the supply pins on M9. The
macros' M4 supply stripes are strapped from M5. Static drop is at most 2% of
the supply on each rail at the workload's power, with 1.5 mW added for each
macro.

Verification
------------

The bit-exact reference model is the SystemVerilog package
``acq_model_pkg``, used by the testbench's scoreboard. The E5 pilot secondary
codes are 100 chips of 1 ms, one per satellite and sideband. Over a full period
their autocorrelation sidelobes are 0, +/-4 or +/-8, and over a partial period
the sidelobes grow (up to 24 for 50 chips and 21 for 25 chips), as described in
"Galileo E5 Signal Acquisition using Intermediate Coherent Integration Time",
sections 2.4 and 3.3. A 20 ms interval spans a fifth of the code, so the
acquisition depends on the partial correlation. The reference documents do not
list the codes, so the testbench uses codes generated by the project with these
properties (see the Verification document). The model's own check requires
that a pass run with a wrong code phase gives a lower peak than the right one,
and the ``readback`` run compares the keys that the design reports at right and
wrong code phases with keys worked out from the codes' partial correlations.

RTL freeze
----------

The RTL was first frozen at commit ``08f7f6d``. It changed at commit
``6ea45d9`` for three cases of the second review (Design review, R1 to R3), each
with a check or a testbench run that failed on the frozen RTL (record "Second
review: resets, aborts and the hypothesis pair"). It changed once more, at
commit ``21792a1``, for finding F5 of the third review: the held APB request
now keeps its value through an APB reset, as the crossing's written reason
states, and a testbench assertion failed before the change (record "Third
review"). It is frozen again at ``21792a1``, the last commit that changed a file
under ``rtl/``. A later change of the RTL needs a reason from a report, a
review or a failing test, and is recorded in the run records.

Release 1.1 adds ``STATUS.done`` as a functional ECO on the routed database of
release 1.0, for a request of the chip software. The files under ``rtl/`` stay
as frozen, so that the 1.0 database can still be rebuilt, and the change is the
patch ``eco/rtl.patch``, which make applies to a copy (record "ECO 1:
STATUS.done").

Speed grade at 1.2 GHz
----------------------

The 1.2 GHz grade is the same block with ``clk`` at 833 ps in the ``func``
mode, timed at SS (0.63 V, 100 C) with 5% on-chip variation, 30 ps setup and
8 ps hold uncertainty. It is implemented afresh from synthesis with the RTL of
release 1.1, inside the outline, pins and M7 reservation of release 1.0, and is
judged by ``signoff/e5acq_1200.limits.toml``.

The budgets are derived from the finished database of release 1.0, rebuilt as
recorded. Recorded figures come from the release run ``signoff-10``, which
judged release 1.0 again beside 1.1. Figures marked (read) were read from
the 1.0 final database and its extracted parasitics, timed as the finish stage
times them, the slack of every class and port with
``scripts/path_classes.tcl``. The timing at 833 ps uses a copy of the
functional constraints whose only change is the ``clk`` period. Figures marked
(estimate) are derived from these and were not measured on a layout of the
grade.

Constraints
~~~~~~~~~~~

The grade's functional constraints (``constraints/e5acq_1200_func.sdc``) are
the block's with ``clk`` at 833 ps. The three ``set_max_delay`` bounds that
equal one core period, on the APB request and acknowledge crossings and on the
asynchronous resets, become 833 ps with it, because the request is taken and
the reset synchronizers release on ``clk`` edges. Every other line is the
block's, which ``make check-grade-sdc`` holds in CI. The shift mode keeps the
block's constraints.

Setup budget
~~~~~~~~~~~~

A register-to-register path must fit its clock-to-output delay, logic and
wire, each 5% late, into the period less the uncertainty, the setup time and
the clock. The clock costs the difference in arrival between the two registers
and 5% on each end of the latency that they do not share. On the worst path of
1.0, from ``first_block[3]`` to ``u_coh.sums[95]`` of lane 2, the launch clock
arrives at 236.5 ps late and the capture clock at 202.6 ps early, and 7.8 ps
of shared latency are credited back (read).

==========================================  ========  ========
Worst 1.0 path, ps (read)                   1000 ps   833 ps
==========================================  ========  ========
Period                                      1000.0    833.0
Setup uncertainty                           -30.0     -30.0
Setup time of the capture register          -24.2     -24.2
Capture clock earlier than launch           -12.0     -12.0
5% on the unshared latency                  -14.1     -14.1
Left for clock-to-output, logic and wire    919.7     752.7
The same without the 5% derate              875.9     716.9
1.0 path, clock-to-output, logic and wire   829.9     829.9
Slack                                       +89.8     -77.2
==========================================  ========  ========

Release 1.0 has +95.1 ps in ``signoff-10``, so its netlist gives -71.9 ps at
833 ps in the sign-off command's timing (estimate). The sign-off command
extracts its own parasitics and reads 5.3 ps more than the flow's extraction,
which gives -77.2 ps with 589 failing endpoints of 18,872 and a total of
-19,735.5 ps (read). The worst path must lose 77 ps, 9.3% of its derated delay.

Path classes
~~~~~~~~~~~~

``scripts/path_classes.tcl`` puts every ``clk`` endpoint at SS into exactly
one class by its worst setup path, trying the rules in the order of the table,
so a port or memory path never counts to the unit of its register. It stops
with an error line when a file cannot be read, when a routed stage is given no
parasitics or when a class stays empty. Without ``CLASS_SPEF`` it times a
stage on the stage's own estimate. Slack is the worst of the class in ps, and
failing endpoints are counted at 833 ps (read).

========  ============================================  =========  ========  ========  =======
Class     Rule                                          Endpoints  1000 ps   833 ps    Failing
========  ============================================  =========  ========  ========  =======
ports     from an input or to an output port            462        +98.8     -68.2     97
ram_read  from a register file's read clock             1,280      +665.1    +498.1    0
stream    to a macro pin or a lane's input or slice     2,656      +537.2    +370.2    0
          register
acq_diff  to ``u_diff_path`` (``acq_diff``)             4,428      +93.1     -73.9     353
acq_coh   to ``u_coh`` (``acq_coh``)                    2,184      +89.8     -77.2     57
peak      to ``u_peak`` or ``u_merge``                  4,354      +125.0    -42.0     82
rest      every other endpoint                          3,508      +234.4    +67.4     0
crossing  under a ``set_max_delay`` bound, or a reset   866                  +79.0     0
          recovery check
========  ============================================  =========  ========  ========  =======

The ``crossing`` row is timed with the grade's constraints, whose bounds are
833 ps. Its worst path runs from the held APB address ``u_apb_if.address[2]``
through the register decode to ``u_regs.read_data[15]`` and takes 727.7 ps of
the 806.7 ps that the bound leaves after the setup time. It had +246 ps under
the 1.0 bound, and at +79 ps it lies inside the placement margin, so the
placement repair already works on it.

The worst path of each class splits as below, in ps (read). Uncertainty is
30 ps in every row. The port path starts at the clock of the reference
register, to which the port adds 550 ps, its input buffer is counted with the
cells and the 1.5 ps of the port pin with the wire.

========  ======  =========  ======  =====  =======  =====  =====  ======
Class     Launch  Clock to   Cells   Wire   Capture  CRPR   Setup  Slack
          clock   output                    clock                  at 833
========  ======  =========  ======  =====  =======  =====  =====  ======
acq_coh   236.5   69.1       754.2   6.6    202.6    7.8    24.2   -77.2
acq_diff  239.0   87.7       734.3   2.3    200.0    13.5   27.1   -73.9
peak      237.1   76.8       730.0   2.0    205.1    20.0   24.2   -42.0
ports     239.1   0.0        256.3   9.1    201.9    0.0    18.6   -68.2
rest      239.4   127.1      562.2   3.5    203.0    13.8   20.2   +67.4
stream    239.8   87.9       266.8   10.9   208.8    13.8   50.0   +370.2
ram_read  243.1   239.8      0.0     6.8    200.9    7.8    24.0   +498.1
========  ======  =========  ======  =====  =======  =====  =====  ======

The three failing classes of the core are ripple carries. The coherent sum
runs through 14 ``FAx1`` after the first-block tag, whose buffer drives 39
pins, and a hold buffer adds 28.2 ps before its register. The differential
class fails on the 8 x 8 products and the peak class on the 17-bit metric sum
from ``u_diff_path.diff[32]``. Wire is at most 7 ps of any of them, so they are
closed in the logic, by these means in this order:

* synthesis against the 833 ps clock, which builds every path 5% longer than
  layout times it and therefore builds these adders faster,
* SLVT by repair on the failing cones only (section "Threshold voltage"),
* the stage margins below, so that no stage hands a failing endpoint on,
* the hold target below, which keeps hold buffers off short setup paths.

A register file read takes 239.8 ps from ``rclk`` (218 ps in the typical view,
with the 10% derate) and is registered at once, so ``ram_read``, ``stream`` and
``rest`` keep at least 67 ps at 833 ps and need no means of their own.

Port paths
~~~~~~~~~~

The port budgets count from the mean clock arrival (Timing constraints, "Port
budgets"). Inside the block a ``cor_*`` path has 833 - 400 - 30 = 403 ps and a
``pk_*`` path 833 - 550 - 30 = 253 ps. The delay used is the budget less the
slack and is the same at both periods (read).

==========================  ========  ======  =====  ======  =======  ======================================
Ports                       External  Budget  Used   Slack   Failing  Worst path
==========================  ========  ======  =====  ======  =======  ======================================
``cor_data``                400       403     346.7  +56.3   0        to ``input_slot[51]`` of lane 3
``cor_valid``               400       403     423.5  -20.5   6        to ``u_sign_seq.state[0]``
``cor_ready``               400       403     372.7  +30.3   0        from ``u_core_reset.rst_out_n``
``pk_ready``                550       253     321.2  -68.2   68       to ``u_merge.report_data[5]``
``pk_valid``, ``pk_data``   550       253     272.6  -19.6   24       from ``u_core_reset.rst_out_n``
==========================  ========  ======  =====  ======  =======  ======================================

``pk_ready`` is the hardest path of the grade. It enters the pop decode of the
merge, whose last OR gate drives 66 pins, and at 1.0 its first four gates are
already SLVT. Synthesis against 833 ps must build the decode with ``pk_ready``
late in it, and repair must split the fanout. The ``pk_data`` outputs are gated
by the core reset through two inverters and a NOR gate, and the port buffer of
``pk_data[37]`` is an ``HB1xp67`` delay cell of 71.2 ps (read). The budgets stay
as specified and the RTL stays as released. A path class that three different
attempts leave short of 833 ps is listed as a miss with its best figure and
cause, together with the RTL change that would close it.

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis and repair may use LVT and SLVT (``tech(vt_used)`` in
``flow/tech.tcl``), LVT first. SLVT goes only to cells on failing paths, and
``make check-vt`` holds its share of the standard cells to 35%. Release 1.0 has
432 SLVT cells of 44,705, 1.0% (``signoff-10``).

The share is predicted from the cells on paths within a given slack at 833 ps
(read). If every cell within 50 ps turned SLVT, together with the other 111
SLVT cells of 1.0, the share would be 10,087 cells, 22.6%. A trial on the 1.0
database, in memory only, turned the 5,180 LVT cells of the failing cones to
SLVT and left the clock gates and delay cells as they were.

=================================  ======  ======  ========  =======  ===========
Case (read)                        Cells   Share   WNS, ps   Failing  Hold FF, ps
=================================  ======  ======  ========  =======  ===========
1.0 as built, SLVT cells           432     1.0%    -77.2     589      +11.9
cells on paths below 0 ps          5,500   12.3%
cells on paths below 20 ps         7,355   16.5%
cells on paths below 50 ps         9,976   22.3%
trial, failing cones in SLVT       5,612   12.6%   -30.2     29       +4.7
=================================  ======  ======  ========  =======  ===========

SLVT alone closes the core classes, and 28 of the 29 endpoints left are port
paths. The trial takes 7.2 ps of hold at FF, so hold is repaired after the
last setup repair, as the ECO stage does.

The kit's SS Liberty files give no ``cell_leakage_power`` for these cells, so
the table gives the mean of their state-dependent leakage, 6.3 to 6.4 times
higher in SLVT. At TT, in the sign-off power run, an SLVT cell leaked 13.9 nW
and an LVT cell 1.04 nW (read). The 5,180 cells of the trial add 0.07 mW at TT
and 0.1 to 0.6 mW at SS (estimate).

=============  =======  ========
Cell at SS     LVT, nW  SLVT, nW
=============  =======  ========
``INVx1``      4.8      30.7
``NAND2xp5``   4.1      26.4
``FAx1``       19.6     124.9
``DFFHQNx1``   21.5     137.4
=============  =======  ========

Hold target
~~~~~~~~~~~

Hold is checked at FF on one clock edge, so it does not depend on the period.
Release 1.0 repaired it to 10 ps in the ECO stage (``block(eco_hold_margin)``)
and reads +11.9 ps (read), where the sign-off command reads +11.1 ps
(``signoff-10``). The 1.0 final holds 6,360 hold buffers (3,834 after the clock
tree stage, 1,265 more from routing, 1,261 from the ECO), and 43 delay cells
lie on paths that fail at 833 ps (read).

The 8 ps hold uncertainty is already inside every slack, so it is not added
again. On the 1.0 final the flow's extraction reads +11.9 ps and the sign-off
command +11.1 ps, so the flow must repair 0.8 ps above what sign-off is to
show. The block leaves 6 ps of hold at sign-off for a chip top that times it
flat, where cell and wire loads at the boundary differ from the views. That
figure is the loss seen on this kit in flat timing of other blocks, and it has
not been measured on this one. The flow must therefore repair to 6.8 ps, and
the grade repairs hold to 7 ps in the clock tree stage and in the ECO stage, and keeps
the routing stage's 5 ps, which the ECO stage raises again. The 3 ps less than
1.0 saves hold buffers, which at 833 ps cost setup where they sit on a failing
path.

Stage margins
~~~~~~~~~~~~~

The setup margins are the slack that endpoints lose between stages, in ps.
The losses come from 5% on about 200 ps of clock latency at both ends of a path
and the port buffers, from the detours of the lane buses under the M7 bands and
from the global route estimate. None of them scales with the period, and the
outline, macros, bands and tree limits stay, so the 1.0 margins carry over as
the grade's first values.

======  =======  ====================  =========
Margin  1.0, ps  Largest loss at 1.0   Grade, ps
======  =======  ====================  =========
place   85       64.4                  85
cts     40       29.1                  40
route   10       3.1                   10
======  =======  ====================  =========

The losses are those of ``signoff-8``. They come from one netlist, so ``make
check-margins`` measures them again on the grade's first runs, and each margin
is then set at least 20% above its largest loss. The grade's routing margin
became 32 ps so (record "Speed grade at 1.2 GHz"). A tree with 10 ps less
insertion delay lowers the placement loss by about 1 ps (estimate).

Power and IR drop
~~~~~~~~~~~~~~~~~

The sign-off power run on the 1.0 database gave 91.75 mW at TT (read, as
recorded in ``signoff-10``), with 1.5 mW added for each macro. At 1.2 GHz the
workload does the same work per cycle, so dynamic power scales with the
frequency, leakage stays and each macro counts 1.8 mW.

===================================  ==============  ==================
Group, mW                            1.0 GHz (read)  1.2 GHz (estimate)
===================================  ==============  ==================
Standard cells, dynamic              13.45           16.14
Standard cells, leakage              0.05            0.12
Register files, Liberty dynamic      45.68           54.81
Register files, Liberty leakage      2.58            2.58
Register files, stated (20 macros)   30.00           36.00
Total                                91.75           109.65
===================================  ==============  ==================

The leakage at 1.2 GHz includes the 0.07 mW at TT of the SLVT trial. The
netlist synthesized for 833 ps has faster and larger adders, so the dynamic
power of the standard cells can exceed the scaled figure. The static drop was
1.463% at 91.75 mW (read), worst at ``u_cur0`` of lane 2. Scaled with the
supply current it is 1.75% at 109.65 mW (estimate), 0.25% under the 2% limit.

The limit is shared with the chip top, whose own drop adds to the block's.
The grade keeps the 1.0 grid, because its straps are part of the abstract, so
the top's share at the block's pins falls from the 0.54% that 1.0 left to
2% less the grade's measured drop, and its own drop rises with the block's
current. The integration notes give the measured figures, and the top's grid
must be checked again against them.

Floorplan
~~~~~~~~~

The grade keeps the outline, pins and M7 bands of 1.0, so that its abstract
equals that of 1.0. The floorplan stage derives the core from the netlist, so
the grade fixes the 1.0 die of 178.794 x 127.71 um instead, and its starting
utilization is read, not targeted.

===============  ======================  ==================================================
Item             Grade                   Reason
===============  ======================  ==================================================
Outline, pins    as 1.0                  the abstract must equal that of 1.0
M7 bands         as 1.0                  the same, 938 of 2,794 M7 tracks reserved
Macros           may move                both memory classes keep 370 ps at 833 ps (read),
                                         so no move is planned
Density          may change, 0.60 first  wire is at most 11 ps of any worst path (read)
Clock tree       1.0 settings            the top balances its clock to the block's insertion
                                         delay, so the tree keeps the 1.0 settings and the
                                         20 ps and 30 ps skew limits
Vt               more SLVT               section "Threshold voltage"
===============  ======================  ==================================================

The block's floorplan script sizes the core from the netlist's area, so the
grade's settings folder (``flow/e5acq_1200``) has a floorplan script of its own
that builds the 1.0 core of 174.474 x 123.39 um and places the macros, taps
and bands by the block's rules. The block's pin script lets the pin placer
order three edges by the netlist, so the grade's pin script draws every pin as
the committed 1.0 abstract has it. Its grid and clock scripts are the block's.
The abstract written from the grade's layout is compared with the committed
1.0 abstract byte for byte (``make grade-checks``).

The 1.0 tree has a mean insertion delay of 220.8 ps at SS and 131.9 ps at FF,
with a skew of 16.2 ps and 11.7 ps (read). ``make check-clock``, which times
with OpenROAD, records 16.1 ps and 11.8 ps on the same layout (``signoff-8``).
A change of the grade's mean insertion shifts the block's port registers
against the top's by the same amount, which comes out of the 400 ps and 550 ps
external budgets. The integration notes give the grade's insertion at SS and FF
beside 1.0's, and a top that takes the grade must balance its clock to the
grade's timing views, not to 1.0's.

Low-power configuration
-----------------------

The low-power configuration ``e5acq_lp`` is release 1.1's function at 1.0 GHz,
implemented afresh from synthesis inside the outline, pins, grid and M7 bands
of release 1.0, with 1.0's ``func`` and ``shift`` constraints unchanged. Its
abstract equals 1.0's byte for byte, so a top takes it in 1.0's slot. It is
judged by ``signoff/e5acq_lp.limits.toml``, which adds two goals to 1.0's
limits: at most 6,000 um2 of standard cells and at most 90.0 mW on the
workload. Release 1.1 has 6,313.9 um2 and 91.76 mW (``signoff-15``), and the
breakdown of both figures by class is the record "Power and area of release
1.1". Each change below answers a line of that breakdown.

Current bank clock gate
~~~~~~~~~~~~~~~~~~~~~~~

The register files' clock pins take 1.345 pJ a transition in their only view.
The previous and differential banks are clocked through gates, but the two
current banks of each lane are clocked every cycle, and their 16 clock pins
take 43.04 mW of release 1.1's 91.76 mW. In the workload a current bank reads
in 78% of the cycles and writes in 82%. The configuration's RTL is release
1.1's with one patch (``eco/lp_rtl.patch``), which puts the current banks of
each lane behind a gate of their own, ``u_cur_gate``. Its enable is the read
enable ``cur_read``, the write enable ``valid[4]`` and the reset, as for the
other banks. A bank clocked without a read or a write does nothing, so the
function is that of release 1.1, and the locked testbench passes on the
patched RTL and both netlists.

Register file clock
~~~~~~~~~~~~~~~~~~~

A register file input holds 50 ps after the clock at every corner, because the
view is typical only, and the registers that launch into it sit on the same
tree leaves. In release 1.1 the 1,164 hold buffers on macro pins are that
requirement. The configuration clocks the register files early instead. After
the tree is built, each macro's gate (or, for a pin on the root tree, its
buffer) is moved up to the tree net near it that puts the macro's clock pins
closest to 40 ps before the register mean at FF (``flow/e5acq_lp/clock.tcl``).
On the final layout the write paths keep 545 ps of setup slack at SS and the
read paths 131 ps of hold at FF (``signoff-18``), so neither binds.
``make check-clock`` holds the registers to the 30 ps skew limit and the
macros to at most 100 ps before the register mean and no later than the latest
register.

Hold target
~~~~~~~~~~~

Hold is repaired once, in the ECO stage on extracted wires. On the first
trial layout the placement estimate read FF hold from 29 ps below to 46 ps
above extraction around a median of +0.5 ps, so a repair on it buffers ends
that the routed wires do not need and leaves others to the ECO stage. The
margin of the paths between registers covers the largest amount by which the
flow reads more hold than sign-off on the 1,000 worst hold ends of a finished
layout (record "Power and area recovery"). The port paths are repaired to the
plan's 6 ps for a top that times the block flat (Speed grade at 1.2 GHz, "Hold
target") on top of the largest amount by which the flow read port paths above
sign-off. The paths between registers are not given the 6 ps, which the
design review lists as open.

Scan chain order
~~~~~~~~~~~~~~~~

The chains are stitched by place after the first global placement, before
the tree exists, so about half of release 1.1's links join flops on two
leaves, and those take most of its 4,115 scan hold buffers. Once the tree is
built, the configuration stitches each chain again from the same flops, with
its first and last flop kept, leaf by leaf and each leaf's flops nearest
first. A link then joins two flops of one leaf, except where the chain moves
on to the next leaf. The 16 chains keep their flops, their clocks and their
ports.

Thresholds
~~~~~~~~~~

The configuration uses LVT and SLVT as 1.0 does, and SLVT stays under 35%
(``make check-vt``). RVT scan flops, 7 ps slower from clock to QN at FF, held
most chain links without a buffer in trials, but every RVT cell brings its
implant layers into the written abstract as obstructions over the whole
block, and the abstract must equal 1.0's. The configuration therefore places
no RVT cell (design review, "Release 1.3").

Three-lane derivative
---------------------

The three-lane derivative ``e5acq_l3`` is the low-power configuration's RTL
with ``LANES`` = 3, set by a patch of its own to ``acq_pkg``
(``eco/l3_rtl.patch``), for a receiver that needs a smaller engine. It has 15
register files, a 384-bin window and three bins per cycle. Slot 3 of each beat
is ignored, and the ports, registers, report format and report latency stay as
they are (Interface, "Three-lane derivative"). It is laid out from synthesis
in an outline of its own with 1.0's ``func`` and ``shift`` constraints, and is
judged by ``signoff/e5acq_l3.limits.toml``, which holds it to every limit of
1.0 with a cell ceiling of 75,000 and an outline goal of at most 18,000 um2.
``make GRADE=l3`` builds it from ``flow/e5acq_l3``, which takes the clock and
ECO scripts of the low-power configuration.

Outline
~~~~~~~

The floorplan rule of 1.0 sizes the outline from the synthesized netlist. The
netlist has 4,320.4 um2 of cells once its 6,807 flops are swapped for scan
flops, the 1,880 tap cells take 54.8 um2 and the 15 macros 4,213.4 um2, so the
core needs (4,320.4 + 54.8 + 4,213.4) / 0.52 = 16,516 um2. Rounded to whole
rows and sites, with the core margin of 2.16 um, the core is 152.93 x 108.00 um
at 52.00% and the die 157.248 x 112.32 um (17,662 um2, 1.400 to 1), within
the goal. A third of the M7 tracks is reserved in 26 bands, 832 of 2,457
tracks (33.9%).

Floorplan
~~~~~~~~~

The die is cut into three lane slices of about 51 um, lane 0 at the west, and
each slice keeps 1.0's arrangement of its five macros: the current banks in
the north row facing each other across their 8 um pin channel, and the
previous and differential banks in the south row. The south row's three groups
stand at 2.16, 58.05 and 113.99 um, flush with both core edges as in 1.0.

With three lanes the die's centre falls in the middle of lane 1's slice, where
1.0 has the gap in the north row between lanes 1 and 2. The derivative's
floorplan script (``flow/e5acq_l3/floorplan.tcl``) therefore centres the
24 um APB gap on the boundary of lanes 1 and 2, at 104.1 um, and the APB pins
stand over it (94.2 to 114.1 um). Lanes 0 and 1 have their current banks west
of the gap, at 2.16 and 67.39 um, and lane 2 east of it, flush with the east
edge at 130.36 um. Each lane's current banks then lie over the same slice as
its south banks, with centres at most 8.2 um apart. The boundary of lanes 0
and 1 would serve as well for the banks, but there the placer left the APB
interface alone under the pins and put the register file and the sign
sequencer 48 um east of it (record "Three-lane derivative"). At the boundary
of lanes 1 and 2 the APB interface, the register file, the sign sequencer and
the merge stand in one column under the pins.

==========================  ===============================  ===============================
Item                        1.0 and the low-power            Three-lane derivative
                            configuration
==========================  ===============================  ===============================
Core                        174.474 x 123.39 um              152.93 x 108.00 um
Lane slices                 four, 43.6 um                    three, 51.0 um
APB gap and APB pins        die centre, between lanes 1      104.1 um, between lanes 1 and
                            and 2                            2, two thirds of the width
North row                   lanes 0 and 1 west of the gap,   lanes 0 and 1 west of the gap,
                            lanes 2 and 3 east               lane 2 east
Correlator pins             west edge, 258 pins              west edge, 258 pins, slot 3
                                                             unread
Merge and report            east edge, mid-height            merge under the APB gap at
                                                             mid-height, report pins on the
                                                             east edge
``clk``, ``rst_n``, scan    south edge, centre               south edge, centre
==========================  ===============================  ===============================

The 258 correlator pins keep their order and their alternation of M4 and M6,
spread over the shorter west edge, so their positions differ from 1.0's and
the top routes to the derivative's own. The 64 pins of slot 3 are placed but
have nothing behind them.

The placer keeps each lane's coherent adders and differential path over its
own slice, but draws the lane lists towards the merge and the input stage
towards the west edge (medians of the units' cells in x on the final layout,
record "Three-lane derivative"). Lane 0's list sits in the north row's gap
beside lane 1 and lane 2's beside the merge. The wipe stage of lane 1 sits in
lane 0's slice, and lane 2's at the west end of its own.

Flow
~~~~

The derivative takes the five levers of the low-power configuration, and each
was tried off on this layout (record "Three-lane derivative"): the current bank
gate, hold repaired once on extracted wires, the scan chains stitched again
leaf by leaf after the tree, the register files clocked about 40 ps early, and
leaves of up to 30 sinks within 40 um. Its RC table
(``flow/e5acq_l3/asap7_rc.tcl``) was fitted to the extraction of its own
first routed layout (``make GRADE=l3 rc-table``). Its setup margins are 136,
65 and 21 ps for placement, the tree and routing, at least 20% above the
largest losses measured on four of its layouts.

Hold is repaired in the ECO stage to 9.9 ps between registers and 13.6 ps at
the ports. Every path thus keeps the plan's 6 ps for a top that times the
block flat (Speed grade at 1.2 GHz, "Hold target"), on top of the largest
amount by which the flow read hold above sign-off. On the 1,000 worst hold
ends that amount was 3.50 ps on the derivative's layout l3-14 and 3.85 ps on
the low-power configuration's, and 3.9 ps covers both. No port path is among
those ends, and over all of l3-14's port paths the flow read up to 7.53 ps
above sign-off, hence 13.6 ps. ``make check-register-hold`` fails
when sign-off reads less than 6 ps between registers at FF in either mode.
