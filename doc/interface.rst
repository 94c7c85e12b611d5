Interface
=========

The engine has three interfaces: the correlator stream in, the peak report
out, and an APB slave for configuration and control. The stream and the report
are in the ``clk`` domain, and APB is in the ``pclk`` domain, asynchronous to
``clk``. ``clk`` runs at 1.0 GHz (1.2 GHz in the speed grade ``e5acq_1200``)
and ``pclk`` at 100 MHz. Other frequencies are not supported. All handshakes
complete at a rising edge of their clock at which both valid (or
``apb_penable``) and ready are high.

Ports
-----

=====================  =====  =====  ============================================
Port                   Dir    Width  Function
=====================  =====  =====  ============================================
``clk``                in     1      core clock
``rst_n``              in     1      core reset, active low, asynchronous assert
``cor_valid``          in     1      correlator beat valid
``cor_ready``          out    1      engine accepts a beat
``cor_data``           in     256    four bin slots of 64 bits
``pk_valid``           out    1      report beat valid
``pk_ready``           in     1      allocator accepts a report beat
``pk_data``            out    64     report beat
``pclk``               in     1      APB clock
``presetn``            in     1      APB reset, active low, asynchronous assert
``apb_psel``           in     1      APB select
``apb_penable``        in     1      APB enable (access phase)
``apb_pwrite``         in     1      APB write
``apb_paddr``          in     12     APB byte address
``apb_pwdata``         in     32     APB write data
``apb_prdata``         out    32     APB read data
``apb_pready``         out    1      APB ready
``apb_pslverr``        out    1      APB error
``scan_en``            in     1      scan shift enable, 0 in functional mode
``scan_in``            in     16     scan chain inputs
``scan_out``           out    16     scan chain outputs
=====================  =====  =====  ============================================

``scan_en`` must be 0 in functional operation. The scan ports have no
function in the RTL, where ``scan_out`` is driven low; the chains are stitched
in the layout.

Correlator stream
-----------------

A pass consists of ``128 * 20 * N`` beats, sent in order: beat ``j`` of block
``b`` of interval ``i``. Slot ``s`` of a beat occupies ``cor_data[64*s+63 :
64*s]``, and holds eight signed bytes, lowest byte first: E5a data I, E5a data
Q, E5a pilot I, E5a pilot Q, E5b data I, E5b data Q, E5b pilot I, E5b pilot Q.
The stream carries no framing. The engine counts beats from the first beat
accepted after the start.

``cor_ready`` is low while the engine is idle. It rises at the fourth ``clk``
edge after the one at which ``CTRL.start`` executes. At the specified clock
ratio, that is before the end of the APB transfer that wrote it. It stays high
for the whole dwell, so the correlator may send a beat in every cycle and
there is no stall at block or interval boundaries. ``cor_valid`` may be low in
any cycle (an input gap). ``cor_ready`` falls in the cycle after the dwell's
last beat is accepted: it is sampled low at the edge that follows the
acceptance of beat 127 of block 19 of interval ``N - 1``.

``cor_ready`` is low while the core is in reset: it falls at the edge at which
the core enters reset (see Resets), so no beat is accepted at an edge at which
the core is in reset. After a pass that ended early (abort or core reset), the correlator
must restart at beat 0 of a block with the next pass.

Peak report
-----------

At the end of a dwell the engine sends eight beats, rank 0 first. ``pk_valid``
is first sampled high at edge ``n + 16``, where ``n`` is the edge at which the
dwell's last beat was accepted. It then stays high until the beat of rank 7 is
accepted, and each beat advances on a handshake. ``pk_ready`` may be low in any
cycle and does not affect when the first beat becomes valid.

=========  ======  ================================================================
Bits       Field   Content
=========  ======  ================================================================
17:0       key     the bin's metric, sign-extended to 18 bits
18         hyp     the hypothesis that gave the metric (0 or 1)
27:19      bin     the bin index, ``LANES * beat + lane``
30:28      rank    0 to 7
31         last    1 for rank 7
63:32      tag     ``TAG`` register as written before the start
=========  ======  ================================================================

Ranks follow metric descending and, among equal metrics, bin ascending. Among
equal hypothesis metrics of one bin, hypothesis 0 is reported. ``pk_data`` is
zero in every cycle in which ``pk_valid`` is low.

``pk_valid`` falls at the edge at which the core enters reset. An abort or a core
reset during the report ends it without its last beat, and the allocator must
drop such a report.

APB
---

The slave follows APB with wait states: a setup phase with ``apb_psel`` high
and ``apb_penable`` low, then an access phase with both high that lasts until
``apb_pready`` is high. ``apb_pready`` is high for one ``pclk`` cycle per
transfer. ``apb_prdata`` is zero except in the cycle in which ``apb_pready``
completes a read, and ``apb_pslverr`` is zero except in a cycle in which
``apb_pready`` is high. At the specified clock ratio a transfer completes within
ten ``pclk`` cycles of the edge that samples its setup phase. Address bits 1:0 are ignored. A
transfer that ends with ``apb_pslverr`` high has no effect.

Registers
~~~~~~~~~

==========  =============  ======  =============  ===============================================
Address     Name           Access  Reset          Content
==========  =============  ======  =============  ===============================================
0x000       ``CTRL``       W       0              bit 0 ``start``, bit 1 ``abort``; reads 0
0x004       ``STATUS``     R       0              bit 0 ``busy``, bit 1 ``accepting``, bit 2 ``reporting``, bit 3 ``done``
0x008       ``CONFIG``     RW      0x0000_0200    bits 6:0 ``phase0``, 14:8 ``intervals``, 19:16 ``coh_shift``, 23:20 ``diff_shift``
0x00C       ``TAG``        RW      0              32-bit pass tag, copied into every report beat
0x100-10C   ``PILOT_A``    RW      0              E5a pilot code, four words
0x110-11C   ``PILOT_B``    RW      0              E5b pilot code, four words
0x200-23C   ``SYMBOL``     RW      0              assisted symbols, sixteen words
==========  =============  ======  =============  ===============================================

Unlisted bits read as 0 and ignore writes. Chip ``c`` of a pilot code (0 to 99)
is bit ``c mod 32`` of word ``c / 32``, so word 3 holds chips 96 to 99 in bits
3:0. Symbol entry ``e`` (0 to 511) is bit ``e mod 32`` of ``SYMBOL`` word
``e / 32``: words 0 to 3 hold the E5a symbols 0 to 127, and words 4 to 15 the
E5b symbols 0 to 383. A chip or symbol bit of 1 stands for -1.

``busy`` is high from an accepted start until the report's last beat is
accepted, an abort, or a core reset. ``accepting`` equals ``cor_ready``.
``reporting`` is high while report beats are outstanding, from the first
beat's valid until the last beat is accepted.

``done`` is part of release 1.1, and bit 3 reads 0 in release 1.0. It tells
software how the last pass ended once ``busy`` has fallen. It rises at the
edge at which the report's last beat (rank 7) is accepted, which is the edge at
which ``busy`` falls. It falls at the edge at which ``busy`` rises for an
accepted start, and at the first edge at which the core is in reset, the edge
after the one at which it enters reset. An abort, a refused start and an APB
reset do not change it, but a start in flight that takes effect across an APB
reset (see APB reset alone) clears it as any start does. Its reset value is 0.
``busy`` and ``done`` are never high together, so once ``busy`` is low,
``done`` high means that the pass ended with its whole report, and ``done`` low
means that it was aborted, that the core was reset, or that no pass has ended
since the last core reset.

The APB side issues a transfer's request at the ``pclk`` edge that samples its
setup phase. At the specified clock ratio, a setup phase that is sampled at the
first ``pclk`` edge after the previous transfer completed is issued one ``pclk``
edge later, because the previous acknowledge is still returning. After an APB
reset, the request is issued later, as "APB reset alone" describes.
The core takes the request at the third ``clk`` edge after that ``pclk`` edge.
When a ``clk`` edge falls within 50 ps of the ``pclk`` edge, it may or may not
count as the first. A read
returns the registers as they stand before the edge at which the core takes
it. A ``CTRL`` write's start or abort executes one ``clk`` edge after the core
takes it, so ``busy`` rises, or the abort ends the pass, at that edge.

Errors
~~~~~~

A transfer ends with ``apb_pslverr`` high, read data zero and no effect when:

* the address is not in the table above;
* it writes ``STATUS``;
* it writes ``CONFIG``, ``TAG``, ``PILOT_A``, ``PILOT_B`` or ``SYMBOL`` while
  ``busy`` is high;
* it writes ``CONFIG`` with ``phase0`` above 99 or ``intervals`` outside 2 to 64;
* it writes ``CTRL`` with ``start`` set and ``abort`` clear while ``busy`` is
  high (a refused start);
* the core is in reset when the request reaches it.

Every register can be read at any time, also during a pass.

Control
~~~~~~~

A write of ``CTRL`` with ``abort`` set ends a running pass or report at once
and ignores ``start``. ``cor_ready`` and ``pk_valid`` are low from the next
edge, every beat in the lane pipeline is dropped, and ``busy`` falls. An abort
while idle has no effect and no error. A write of ``CTRL`` with ``start`` set
while idle starts a pass with the current ``CONFIG``, ``TAG``, codes and
symbols, and empties every lane list, so a report holds bins of its own pass
only, also when the pass before it was aborted in its last block or before its
report. A write of ``CTRL`` with neither bit set has no effect.

Resets
------

Power-up
~~~~~~~~

The registers hold unknown values until their domain's reset has taken
effect, which needs the domain's clock. At power-up both resets must be
asserted with both clocks running, ``presetn`` for at least four ``pclk`` edges
and ``rst_n`` for at least four ``clk`` edges. ``rst_n`` must also stay low
until ``presetn`` has been low for four ``pclk`` edges, so that no request left
over from the APB side's power-up state reaches a core that is already out of
reset. The two resets may then be released in either order.

Core reset alone
~~~~~~~~~~~~~~~~

The core enters reset at the second ``clk`` edge after ``rst_n`` falls. From
that edge ``cor_ready`` and ``pk_valid`` are low and ``pk_data`` is
zero, and from the next edge the pass, the pipeline, the lane lists, the
report, ``CONFIG``, ``TAG`` and both tables hold their reset values. Beats
accepted and report beats taken before the core enters reset count as usual,
and the reset then clears their effect. The reset is released at the fourth
``clk`` edge after ``rst_n`` rises, and the core works normally from the edge
after that. Every output and every register therefore changes on a ``clk``
edge only, also when ``rst_n`` changes between edges. When ``rst_n`` changes
within 50 ps of a ``clk`` edge, that edge may or may not count as the first.
These counts hold at the synchronizer, which the constraints let the reset
reach up to one ``clk`` period after the port, so in the layout either count
can be one edge longer.

The APB side keeps answering during a core reset. A request that reaches the
core while it is in reset completes with ``apb_pslverr`` high and has no
effect. Every transfer completes exactly once, and one that ends with
``apb_pslverr`` high has no effect. A transfer whose setup phase starts at a
``pclk`` edge after ``rst_n`` has risen is served normally, because its
request reaches the core at least one ``pclk`` cycle after the rise. A
transfer that starts and completes while ``rst_n`` is low ends with an error. A transfer that was served just
before ``rst_n`` fell can complete during the reset without an error, because
its answer was already on the way back, and the reset then clears its effect.
A transfer that overlaps the assertion or the release may end either way, with
these rules.

APB reset alone
~~~~~~~~~~~~~~~

The APB side enters reset at the second ``pclk`` edge after ``presetn``
falls, with the same tolerance as the core. From that edge ``apb_pready`` is
low and the APB side drops any request it holds. A transfer that completes before that edge completes
normally. The core's registers, tables, a running pass and its report are
untouched. A write that was in flight may or may not take effect, and if it
does, it writes the data to the address of its own transfer. The APB side's
reset is released at the fourth ``pclk`` edge after ``presetn`` rises. After
``presetn`` rises, the slave accepts a new transfer at once, and inserts wait
states until its reset is released and the core has finished answering the
dropped request.

Requests that meet
------------------

================================================================================  ==================================================================================================
Case                                                                              Outcome
================================================================================  ==================================================================================================
start while ``busy``                                                              refused with ``apb_pslverr``, the pass goes on
start and abort in one write                                                      abort
abort while idle                                                                  no effect, no error
table or configuration write while ``busy``                                       refused with ``apb_pslverr``, no effect
read of any register during a pass                                                served, shows the current value
beat accepted at the edge where the abort executes                                dropped with the pipeline
report beat taken at the edge where the abort executes                            taken; ``pk_valid`` is low after that edge
abort in the dwell's last block or before the report                              no report; the next pass reports its own bins only
core reset during a transfer                                                      the transfer completes once, as in Resets
equal metrics in one lane                                                         lower bin first
equal metrics across lanes in the merge                                           lower bin first
equal hypothesis metrics of one bin                                               hypothesis 0
start taken at the edge at which the report's last beat is accepted               refused with ``apb_pslverr`` because ``busy`` is still high, and ``done`` rises
abort that executes at the edge at which the report's last beat is accepted       the beat is taken, the report is whole and ``done`` rises
core that enters reset at the edge at which the report's last beat is accepted    the beat is taken, ``done`` rises at that edge, falls at the next and reads 0 after the reset
read of ``STATUS`` taken at the edge at which the report's last beat is accepted  returns 0x5 (``busy`` and ``reporting``), and a read taken at the next edge returns 0x8 (``done``)
================================================================================  ==================================================================================================

Three-lane derivative
---------------------

The three-lane derivative ``e5acq_l3`` has the same ports, registers, report
format, resets and handshakes as release 1.3. Only the window is smaller, and
the table lists what that changes.

======================  =====================================  =====================================
Item                    Four lanes                             Three lanes
======================  =====================================  =====================================
Window                  512 bins                               384 bins
Bins taken per cycle    4                                      3
Bin of slot ``s``,      ``4 * j + s``                          ``3 * j + s``
beat ``j``
Slots read              0 to 3                                 0 to 2, ``cor_data[255:192]`` is
                                                               ignored
``bin`` field of        0 to 511                               0 to 383
``pk_data``
Register files          20                                     15
======================  =====================================  =====================================

The correlator keeps its 256-bit beat and may drive slot 3 with any value. The
pass length, the beat order, ``cor_ready``, the report latency of 16 cycles and
every register are unchanged, so software that programs a four-lane engine
programs this one alike, and only reads bin indices of at most 383.
