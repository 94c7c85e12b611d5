Hold buffers of release 1.1 and the 1.2 GHz grade
=================================================

Release 1.1 (``e5acq_eco1``) holds 6,361 hold buffers and the 1.2 GHz grade
(``e5acq_1200``) 5,445, 14% and 12% of their standard cells. Hold is repaired
after the clock tree, on the global routes and in the ECO stage, at every
corner of the session, and the ECO stage repairs to the final margin (10 ps for
1.0 and release 1.1, 7 ps for the grade). The router's setup repair also
inserts hold buffers while it runs, and both repairs name them ``holdN``. This
record sorts the buffers of both finished layouts by the paths that they serve,
and estimates what each class would read without them.

Method
------

``make hold-report CONFIG=...`` times the final DEF with the hand-off SPEF of
each corner (SS, TT and FF), the configuration's own ``func`` constraints and
the ``shift`` constraints, read after the parasitics as sign-off reads them.
The DEF is read because the router writes a newer database schema than OpenROAD
here can read::

    incompatible database schema revision 0.139 > 0.129

Hold buffers are found by name: ``holdN`` from the repair and ``eco1_hold_N``
from the ECO script. From each buffer the script follows the net forward
through buffers and logic to the ends that it reaches, and takes the worst hold
path to every end at each corner in three states:

=========  =================================================================
State      Parasitics
=========  =================================================================
with       extracted, the hand-off SPEF of each corner
est        placement estimate with the flow's RC table, buffers in place
without    placement estimate, every hold buffer taken out by
           ``remove_buffers`` in memory
=========  =================================================================

The estimate reads some ends more than 20 ps below extraction at FF (worst
-12.2 ps against +11.9 ps on release 1.1, -27.1 ps against +8.3 ps on the
grade), so the need of a buffer is judged on the referred slack, the extracted
slack moved by what the removal changed on the estimate. The class of a buffer
is that of its worst end, with the startpoint of that end's worst path. Units
are the blocks of a lane (``g_lane[1].u_lane.u_coh``) and the top units
(``u_regs``). Area and leakage come from the TT Liberty, the corner of the
sign-off power run, as the leakage value without a state condition. Clock skew
is the capture leaf's arrival less the launch leaf's at FF, each the mean of
its early and late arrival.

The stage before the first hold repair is not free of hold buffers. The clock
tree stage saves ``3_1_tree`` before its ``repair_timing -hold``, but the
placement stage's setup repair had already inserted 7 (``2_place.log``,
``RSZ-0032 Inserted 7 hold buffers``), and ``3_1_tree`` holds them. The last
database without any is ``2_1_global``, which has no clock tree and cannot give
hold slack. The figures without buffers therefore come from removing them.

Counts
------

Release 1.1 holds the 6,360 buffers of the 1.0 final, which the specification
(section Hold target) and the README give, and one more that the ECO script
inserted on the scan link to its new flop (``eco1_hold_99``, ``HB2xp67``,
before ``u_regs.done``). The grade's 5,445 include two ``BUFx2_ASAP7_75t_L``,
which the technology setup lists as a hold cell. The stage of each buffer is
the first stage DEF that holds its name.

===========  ===========  =============  =====================
Stage        Release 1.1  1.2 GHz grade  From the setup repair
===========  ===========  =============  =====================
placement    7            6              7 and 6
clock tree   3,827        2,896          99 and 47
routing      1,265        1,297          44 and 33
ECO stage    1,261        1,246          none
ECO 1        1            (none)         none
all          6,361        5,445
===========  ===========  =============  =====================

Release 1.1 takes the first four stages from 1.0, and the grade runs its own.

Cells of the hold cell masters under other names (743 in release 1.1, from
design repair, the port buffers and setup rebuffering) are not hold buffers and
are left out.

Release 1.1
-----------

Run ``hold-eco1-1``: ``build/eco1/pnr/e5acq_final.def`` with
``build/eco1/handoff/e5acq_{SS,TT,FF}.spef``, hold margin 10 ps. Slack in ps,
worst over the three corners and both sign-off modes, area in um2, leakage in
nW at TT.

===============================  =======  ======  =======  ====  =======  ========  =========  ========
Class                            Buffers  Area    Leakage  With  Without  Referred  Skew mean  Skew max
===============================  =======  ======  =======  ====  =======  ========  =========  ========
scan shift                       4,115    245.45  2,029.6  13.6  -59.7    -50.1     0.5        9.3
scan enable                      2        0.12    1.0      48.7  41.2     28.8      (port)     (port)
register to register, one unit   574      33.48   288.8    17.5  -8.0     0.7       -1.0       7.3
register to register, two units  198      11.55   99.6     16.3  -1.7     6.2       2.9        6.9
macro pins                       1,164    87.06   517.5    16.4  -51.1    -33.3     0.1        8.2
input port to register           308      22.57   134.8    13.1  -55.4    -46.4     (port)     (port)
all                              6,361    400.22  3,071.3
===============================  =======  ======  =======  ====  =======  ========  =========  ========

===============================  =======  ==========  ============  ============
Class, referred slack without    Below 0  0 to 10 ps  10 to 15 ps   15 ps or more
===============================  =======  ==========  ============  ============
scan shift                       668      2,574       772           101
scan enable                      0        0           0             2
register to register, one unit   0        48          228           298
register to register, two units  0        89          95            14
macro pins                       604      301         64            195
input port to register           223      63          14            8
all                              1,495    3,075       1,173         618
===============================  =======  ==========  ============  ============

Of the 4,570 buffers that are needed, 4,445 fix ``func`` at FF alone, 70
``func`` at SS (59 of them on input ports), 1 ``func`` at TT, and 54 both modes
at FF.

1.2 GHz grade
-------------

Run ``hold-g1200-1``: ``build/pnr_1200/e5acq_final.def`` with
``build/handoff_1200/e5acq_{SS,TT,FF}.spef``, hold margin 7 ps.

===============================  =======  ======  =======  ====  =======  ========  =========  ========
Class                            Buffers  Area    Leakage  With  Without  Referred  Skew mean  Skew max
===============================  =======  ======  =======  ====  =======  ========  =========  ========
scan shift                       3,672    217.61  1,821.9  13.4  -49.5    -45.9     0.4        12.9
register to register, one unit   596      34.92   300.5    17.0  -33.7    2.5       2.6        11.6
register to register, two units  280      16.33   140.9    16.0  -11.8    4.8       0.0        3.8
macro pins                       595      46.47   259.3    19.5  -57.3    -37.1     0.1        7.0
input port to register           302      23.09   129.5    13.4  -68.2    -45.9     (port)     (port)
all                              5,445    338.42  2,652.2
===============================  =======  ======  =======  ====  =======  ========  =========  ========

===============================  =======  ==========  ============  ============
Class, referred slack without    Below 0  0 to 7 ps   7 to 12 ps    12 ps or more
===============================  =======  ==========  ============  ============
scan shift                       643      1,840       881           308
register to register, one unit   0        122         161           313
register to register, two units  0        36          173           71
macro pins                       219      71          96            209
input port to register           231      38          14            19
all                              1,093    2,107       1,325         920
===============================  =======  ==========  ============  ============

Of the 3,200 buffers that are needed, 3,121 fix ``func`` at FF alone, 41
``func`` at SS, 4 ``func`` at TT and 34 both modes at FF.

No hold buffer of either layout serves a clock gate's enable or an output port.
The register paths between units are mostly the wipe stage into the coherent
sums of the same lane (173 of 198 in release 1.1, 252 of 280 in the grade).

Low-power configuration
-----------------------

Run ``hold-lp-1``: ``make hold-report CONFIG=e5acq_lp`` on
``build/pnr_lp/e5acq_final.def`` of lp-27 with ``build/handoff_lp``, hold
margin 3.9 ps, the layout that ``signoff-18`` judged (record "Power and
area recovery"). It repairs hold in the ECO stage alone, clocks the register
files early, stitches the chains again leaf by leaf after the tree and repairs
the port paths to 12.2 ps. Release 1.1's figures stand beside it.

===============================  ===========  =======  ===========  =======  =========  ========
Class                            1.1 buffers  1.1 um2  1.3 buffers  1.3 um2  1.3 with   1.3 skew
                                                                             ps         mean ps
===============================  ===========  =======  ===========  =======  =========  ========
scan shift                       4,115        245.45   367          22.32    11.4       0.5
scan enable                      2            0.12     2            0.12     35.7       (port)
register to register, one unit   574          33.48    359          20.94    15.6       0.4
register to register, two units  198          11.55    133          7.76     15.3       0.6
macro pins                       1,164        87.06    568          34.82    15.7       -12.0
input port to register           308          22.57    510          36.86    16.5       (port)
all                              6,361        400.22   1,939        122.81
===============================  ===========  =======  ===========  =======  =========  ========

Of the 1,939 buffers, 1,881 come from the ECO stage's repair, 52 from the
routing stage's setup repair (47 on macro pins, 5 on chain links) and 6 from
placement's (input ports). The register files' clock pins now sit 12.0 ps
before the launch leaf on average, where release 1.1's sat 0.1 ps after it.
The report's own FF figures of the layout::

    hold margin 3.9 ps, 1939 hold buffers (1939 named by the repair, 0 by the ECO)
    mode func: SS 19077 ends, worst 24.9, TT 19077 ends, worst 14.7, FF 19077 ends, worst 8.6
    mode func_scan_en: SS 27727 ends, worst 24.9, TT 27727 ends, worst 14.7, FF 27727 ends, worst 8.6
    mode shift: SS 854 ends, worst 26.5, TT 854 ends, worst 16.0, FF 854 ends, worst 10.4

The ``func_scan_en`` mode, with ``scan_en`` released as the ECO rounds judge
it, reads the same worst hold as ``func`` (design review, P6). The figures
without buffers, which rest on the placement estimate, are in
``build/hold/e5acq_lp/hold_report.txt``.

Findings
--------

Scan shift takes two thirds of the buffers in both layouts. The chains are
stitched by location, and consecutive flops sit close in clock arrival: the
capture leaf less the launch leaf averages 1.3 ps in magnitude over the 8,613
links of release 1.1 (1.1 ps in the grade), at most +9.3 ps (+12.9 ps). Links
with one buffer show a mean step of +0.1 ps (-0.4 ps in the grade), so a chain
link needs its buffer because a neighbour's QN to SI wire is shorter than the
FF hold time, the 8 ps uncertainty and the margin together, not because of
skew. Only the few links with three buffers sit on a later capture leaf (+9.2
ps on average in release 1.1, +9.5 ps in the grade). Chain 15, on ``pclk``,
holds none.

Scan shift, macro pins and input ports are the classes that fail outright
without their buffers (down to -50 ps, -33 ps and -46 ps referred in release
1.1). The register paths inside a unit read +0.7 ps (release 1.1) and +2.5 ps
(grade) without any hold buffer, so their buffers only buy the margin, and most
sit on ends that keep it without them.

On the referred figure, 1,791 buffers of release 1.1 (28%) and 2,245 of the
grade (41%) sit on ends that keep the margin without any hold buffer, and 1,468
and 1,490 on the estimate alone. Most of them keep it by less than 5 ps, which
is about what the referral can resolve. The ECO stage inserted its buffers on
extracted wires, below the margin, and 476 of them in release 1.1 and 431 in
the grade now read up to 5 ps above it without them. The buffers with more than 5 ps to spare are 618 in release 1.1
(36.6 um2, 0.31 uW at TT) and 920 in the grade (56.1 um2, 0.45 uW), most of
them from the routing and ECO stages. Taking them out needs a layout run and
sign-off, which this report does not replace.

Commands
--------

::

    make hold-report CONFIG=e5acq_eco1
    make hold-report CONFIG=e5acq_1200
    make test-hold-report

Each configuration runs two OpenROAD sessions (``func`` and ``shift``) of 8 to
12 minutes at 2 or 3 threads and writes ``build/hold/CONFIG/hold_report.txt``.
The first lines of release 1.1's report::

    configuration e5acq_eco1, layout build/eco1/pnr/e5acq_final.def, parasitics build/eco1/handoff/*_{SS,TT,FF}.spef
    hold margin 10 ps, 6361 hold buffers (6360 named by the repair, 1 by the ECO)
    mode func: SS 19073 ends, worst 30.4, TT 19073 ends, worst 18.6, FF 19073 ends, worst 11.9
    mode func_scan_en: SS 27719 ends, worst 30.4, TT 27719 ends, worst 18.6, FF 27719 ends, worst 11.9
    mode shift: SS 755 ends, worst 34.0, TT 755 ends, worst 19.6, FF 755 ends, worst 12.6

``make test-hold-report`` (run ``hold-test-1``) gives the report 1.0's
``2_1_global.def``, a SPEF folder without the FF file and a technology setup
whose FF sequential Liberty does not exist, and passes only if each stops with
its own line::

    ERROR: no hold buffers in build/pnr/2_1_global.def
    ERROR: corner FF: no SPEF at build/hold/tests/spef_no_FF/e5acq_FF.spef
    ERROR: corner FF: no Liberty at /opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_missing_nldm_220123.lib
    hold report: 3 bad inputs stopped with their own lines

The post-processor stops in the same way on a short line or a corner without
ends (``ERROR: ... line 1001: 4 fields, expected 6``, seen on a cut copy of the
data).

Open points
-----------

* In ``shift`` OpenROAD with the kit's Liberty times 755 hold ends and leaves
  14,030 endpoints unconstrained. With SE held at 1, the kit's clock gate
  keeps only its conditional falling CLK to GCLK arc, and OpenSTA disables the
  unconditional arc that carries the rising edge. The sign-off command times
  ``shift`` with its own copies of the SEQ Liberty, in which that condition is
  blank. There every chained flop is clocked on the rising edge and every
  chain link has its setup and hold checked, at SS and FF, in 1.0 and release
  1.1 (8,629 of 8,629 links in release 1.1, worst SI hold 11.1 ps at FF, as
  in ``func``). The point is closed (record "Shift clocking at sign-off",
  sections Counts and Cause).
* ``func_scan_en`` is ``func`` with ``scan_en`` released, as the repair times
  it. It adds the SE pins, and no buffer needs it alone.
* The figures without buffers rest on the placement estimate, referred to
  extraction end by end. No layout was routed or extracted without them.
* A buffer whose end also has an unbuffered branch counts as needed if that
  branch fails, so the needed counts are an upper bound.
* The 1.0 database itself was not reported. Its 6,360 buffers are those of
  release 1.1 less the ECO's one, on a layout that differs by the ECO's cone.

Repeated at release 1.2.2
-------------------------

``make hold-report CONFIG=e5acq_eco1``, ``make hold-report
CONFIG=e5acq_1200`` and ``make test-hold-report`` ran again after the release
run ``signoff-15`` (commit ``53796ab``), on the layouts that it rebuilt from a
new clone (403 s and 399 s). Both reports gave the counts, areas, leakage,
slacks, skews and slack bins of the tables above to the last digit, and each
of the three bad inputs stopped with its own line.
