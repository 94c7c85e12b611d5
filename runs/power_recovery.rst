Power and area recovery
=======================

Release 1.1 (``e5acq_eco1``) measures 91.76 mW on the TT workload and
6,313.9 um2 of standard cells at sign-off. This record splits both figures into classes of
cells, to show where a recovery of about 1.8 mW (to 90.0 mW) and 314 um2 (to
6,000 um2) could come from, and then gives the levers of the low-power
configuration and its result.

Method
------

``make power-breakdown CONFIG=e5acq_eco1`` reads the instance report of the
sign-off run ``signoff-15`` (commit ``53796ab``), its ``report.json`` and its
clock grouping, and the hold report of the same layout. The register files
carry the 1.5 mW each that the limits state (``power.macro_mw``), on top of
their Liberty power, which is how the run reaches ``macro_power_mw`` 78.26 mW
(48.26 mW Liberty and 20 times 1.5 mW). Cell areas are the kit's LEF sizes.
Tap and fill cells are listed but stay outside ``cell_area_um2``, as in the
run.

The clock pin share of the flops comes from a second OpenROAD session with
the run's own inputs (database, TT parasitics, activity and port loads). Every
flop pin other than the clock is given zero toggle rate at its own duty, so
only the clock pin's internal power is left. The data part is the flop's full
figure less that. The session's full figures match the instance report within
1e-3 mW over the 8,633 flops. Liberty tables were not used for the split.

Clock tree cells and clock gates are those that the run's clock session puts
in its clock group. Hold buffers are found by name (``holdN`` and
``eco1_hold_N``) and take the class of the hold report, whose class counts the
script must reproduce. Cells without a hierarchical name (``_N_``, ``remapN``,
the ECO's cells) take the unit that their fan-out reaches first, or the common
parent where it reaches several. The enable logic of a clock gate counts in the
unit that the gate serves.

The script stops with a line starting ``ERROR:`` if the classes differ from
``power_mw`` by more than 0.01 mW, or from ``cell_area_um2`` by more than
0.01 um2. It also stops on a report column that is missing, a column total that
differs from the run, a cell of no known class, and a missing hold report.

Breakdown
---------

Power in mW, area in um2. Stated is the limits' 1.5 mW per register file. The
lanes' units are summed over the four lanes.

===========  ===============================================  =======  ========  =========  =======  ======  ======  =======
Line         Class                                            Cells    Internal  Switching  Leakage  Stated  Total   Area
===========  ===============================================  =======  ========  =========  =======  ======  ======  =======
CT           clock tree buffers and inverters                 732      1.676     1.760      0.004    0       3.440   176.26
CG           clock gates                                      99       0.151     0.138      0.004    0       0.294   64.09
FC           flops, clock pin internal power                  8,633    3.069     0          0        0       3.069   (in FD)
FD           flops, data, outputs and leakage                 8,633    1.591     0.761      0.025    0       2.377   3,153.99
HS           hold buffers, scan shift                         4,115    0.104     0.068      0.001    0       0.174   245.45
HE           hold buffers, scan enable                        2        0.000     0.000      0.000    0       0.000   0.12
HR1          hold buffers, register to register, one unit     574      0.018     0.012      0.000    0       0.030   33.48
HR2          hold buffers, register to register, two units    198      0.018     0.012      0.000    0       0.030   11.55
HM           hold buffers, macro pins                         1,164    0.084     0.545      0.000    0       0.629   87.06
HI           hold buffers, input port to register             308      0.030     0.017      0.000    0       0.046   22.57
Dlane        datapath, ``g_lane[*].u_lane``                   1,484    0.048     0.548      0.001    0       0.597   74.75
Dcoh         datapath, ``u_coh``                              1,842    0.234     0.332      0.001    0       0.567   183.21
Ddiff        datapath, ``u_diff``                             150      0.000     0.003      0.000    0       0.004   6.77
Ddiff_path   datapath, ``u_diff_path``                        14,011   0.334     0.397      0.009    0       0.740   1,328.21
Dpeak        datapath, ``u_peak``                             3,996    0.002     0.004      0.002    0       0.009   339.07
Dwipe        datapath, ``u_wipe``                             1,440    0.142     0.232      0.001    0       0.375   136.91
Dtop         datapath, logic shared between top units         692      0.000     0.009      0.001    0       0.010   53.67
Dapb_if      datapath, ``u_apb_if``                           97       0.000     0.000      0.000    0       0.000   10.02
Dapb_reset   datapath, ``u_apb_reset``                        3        0.000     0.000      0.000    0       0.000   0.13
Dcore_reset  datapath, ``u_core_reset``                       3        0.000     0.000      0.000    0       0.000   0.13
Dmerge       datapath, ``u_merge``                            612      0.000     0.000      0.001    0       0.001   51.39
Dregs        datapath, ``u_regs``                             768      0.000     0.001      0.001    0       0.002   69.68
Dsign_seq    datapath, ``u_sign_seq``                         893      0.001     0.001      0.001    0       0.003   76.87
PB           port buffers                                     403      0.024     0.121      0.000    0       0.145   23.94
DR           design-repair buffers (``load_slewN``)           1,089    0.102     0.739      0.002    0       0.842   95.29
SR           setup-repair buffers (``rebufferN``)             174      0.011     0.109      0.000    0       0.120   12.42
TIE          tie cells                                        1,300    0         0          0.000    0       0.000   56.86
RF           register files                                   20       45.514    0.164      2.578    30.000  78.255  5,617.92
TAP          tap cells (not in the cell area)                 1,761    0         0          0        0       0       51.35
FILL         fill cells (not in the cell area)                165,317  0         0          0        0       0       4,630.17
all          sum of the classes                                        53.154    5.974      2.630    30.000  91.758  6,313.88
run          ``report.json`` of ``signoff-15``                         53.154    5.974      2.630    30.000  91.758  6,313.88
===========  ===============================================  =======  ========  =========  =======  ======  ======  =======

The area of ``all`` leaves out RF (``macro_area_um2``), TAP and FILL. The
classes differ from the run by -0.000002 mW and 0 um2. Rows are rounded to
0.001 mW and 0.01 um2 each, so a sum of printed rows can differ from the total
in its last digit.

Leakage is 2.630 mW, of which the register files take 2.578 mW. The standard
cells leak 0.046 mW on LVT (``_L``) and 0.006 mW on SLVT (``_SL``), and no RVT
(``_R``) cell is placed.

The register files' Liberty power by bank, summed over the four lanes, is
the table below (``make power-breakdown`` prints it after the classes). Each
register file has two clock pins of 1.345 pJ a transition, 2.69 mW each when
clocked every cycle at 1 GHz. The previous and differential banks sit behind
clock gates, and the two current banks do not.

========================  =====  ========  =========  =======  ======  ======
Bank                      Cells  Internal  Switching  Leakage  Stated  Total
========================  =====  ========  =========  =======  ======  ======
``u_cur0``                4      21.520    0.086      0.516    6.000   28.121
``u_cur1``                4      21.520    0.066      0.516    6.000   28.102
``u_prev0``               4      0.924     0.005      0.516    6.000   7.444
``u_prev1``               4      0.924     0.005      0.516    6.000   7.444
``u_diff``                4      0.626     0.002      0.516    6.000   7.144
========================  =====  ========  =========  =======  ======  ======

Reading
-------

Of the 91.76 mW, 78.26 mW are the register files (RF), 30 mW of them the stated
figure, which changes only with the number of macros. The Liberty part of RF is
internal power at 45.51 mW, and 43.04 mW of it is the clock pins of the eight
current banks, which are clocked every cycle. In the workload their read
enable is high in 78% of the cycles and their write enable in 82%, so about a
sixth of that power clocks a bank that neither reads nor writes.

The standard cells take 13.50 mW. The clock takes half of it: the tree (CT)
3.44 mW, the gates (CG) 0.29 mW and the flops' clock pins (FC) 3.07 mW, 6.80 mW
together. The flops' data part (FD) adds 2.38 mW. Among the buffers, the
design-repair buffers (DR, 0.84 mW) and the hold buffers on macro pins (HM,
0.63 mW) stand out, both mostly switching power on the nets that they drive.
The datapath of all units together is 2.31 mW, most of it in ``u_diff_path``,
the lane level, ``u_coh`` and ``u_wipe``. A recovery of 1.8 mW outside RF
therefore has to come mainly from the clock lines CT, CG and FC, with DR, HM
and the datapath as smaller sources.

Of the 6,313.9 um2, the flops (FD) take 3,154 um2, half of the cell area. The
datapath takes 2,331 um2, 1,328 um2 of it in ``u_diff_path``. The hold buffers
take 400 um2 (HS alone 245 um2), more than the 314 um2 sought. The clock tree
takes 176 um2, the design-repair buffers 95 um2 and the tie cells 57 um2
(1,284 of the 1,300 tie the register files' unused pins, one cell per pin).

Levers
------

The low-power configuration ``e5acq_lp`` (plan, "Low-power configuration")
answers the lines of the breakdown as follows. Each lever was judged on a
trial layout built to the finished database, which takes about two minutes
here, and on the sign-off command's timing and power where the trial says so.

=========================  ==========================================================  =====================
Line                       Lever                                                       Trials
=========================  ==========================================================  =====================
RF, banks ``u_cur0``,      a clock gate for each lane's current banks, enabled by      lp-6
``u_cur1``                 their read or write (``eco/lp_rtl.patch``)
HS, HR1, HR2, HI, HM       hold repaired once, in the ECO stage on extracted wires,    lp-1, lp-2
                           to a margin from the measured correlation with sign-off
HM                         each register file's clock gate, or its own buffer, moved   lp-3, lp-4, lp-5, lp-7
                           up the tree, so that the macros are clocked about 40 ps
                           before the register mean at FF
HS                         chains stitched again after the tree, leaf by leaf          lp-19
CT                         leaf clusters of up to 40 um and 30 sinks, where 24 sinks   c40, lp-12, lp-26
                           and the tree builder's own span split the gated groups
HI                         the plan's 6 ps for a top that times the block flat kept    lp-15, lp-22
                           on the port paths
=========================  ==========================================================  =====================

Three levers were tried and left out. RVT scan flops (lp-12 to lp-21) held
most chain links and short register paths without a buffer, but every RVT
cell brings the implant layers ``RVTN`` and ``RVTP`` into the written abstract
as obstructions over the whole block, so the abstract no longer equalled
1.0's (design review, "Release 1.3"). The ECO stage's power recovery, which
was to hand the setup slack above 20 ps to smaller cells, resized no cell and
inserted 14 buffers on the final layouts of that time. Write-mask pins sharing
a tie (lp-13, lp-18) were split again by the router's design repair.

No stage before the ECO stage repairs hold, so there are no earlier hold
buffers to take out as a step of its own. The few hold buffers that stand
before the ECO stage come from the setup repair of the placement, tree and
routing stages, which names its delay cells in the same way. The clock tree
keeps 1.0's 20 ps skew limit for the tree builder, because ``make check-clock``
allows 30 ps over the registers and the finished trees of this configuration
ended 1.4 to 14.6 ps above their built skew.

Trials
------

Area is the standard cells without taps, from the finished DEF, and hold
buffers are those that the repair named. The power and the sign-off slacks
come from ``signoff run --only timing,power`` on the trial's own layout.

======  =======================================================  =======  =======  =====  =====  =====================
Run     Change from the run before                               Area     Hold     Setup  Hold   Power, sign-off
                                                                 um2      buffers   ps     ps
======  =======================================================  =======  =======  =====  =====  =====================
lp-0    release 1.1 RTL with 1.0's settings                      6,209.6  5,942    88.0   11.6
lp-1    hold repaired in the ECO stage alone, 10 ps              6,119.3  4,311    90.9   7.1
lp-2    margin 2 ps                                              5,998.2  2,536    89.0   0.2    91.14 mW, hold -2.7 ps
lp-3    macro clock pins off the tree while it is built          6,010.5  2,014    77.3   2.6
lp-4    macro pins on the tree, their buffers moved up           5,960.1  2,021    85.9   1.7
lp-5    moves kept behind each pin's clock gate                  5,985.9  2,282    78.7   -4.5
lp-6    current bank gate, ECO rounds, power recovery            6,026.0  2,524    20.8   3.0    83.78 mW, hold +3.3 ps
lp-7    the macros' clock gates moved up the tree                5,982.9  1,993    23.0   3.4
lp-9    margin 3.9 ps                                            6,066.4  3,385    22.9   5.7
lp-10   RVT offered to every stage                               6,012.0  1,829    21.5   6.0
lp-11   RVT offered to the ECO stage alone                       6,024.7  2,072    22.1   5.0
lp-12   scan flops to their RVT twins, leaf span 40 um           5,971.6  1,511    22.7   9.2
lp-13   write-mask ties shared                                   5,971.1  1,507    22.2   4.3
lp-14   lp-12 again, with sign-off                               5,971.6  1,511    22.7   9.2    83.23 mW, hold +6.3 ps
lp-15   6 ps more on the port paths                              5,979.3  1,650    22.7   9.9    83.24 mW, hold +8.9 ps
lp-16   the configuration's own layer RC table                   6,011.2  1,967    34.3   10.7
lp-17   macro clock moves weigh distance a fifth as much         6,041.1  2,392    37.9   10.5
lp-18   write-mask ties in pairs                                 5,973.2  1,532    20.0   9.8
lp-19   chains stitched again leaf by leaf, after the tree       5,964.5  1,258    34.9   12.0
lp-20   stage margins 95, 40 and 14 ps                           5,915.6  868      21.8   11.8
lp-21   stage margins 95, 60 and 20 ps                           5,907.8  850      18.7   9.7    83.12 mW, hold +9.5 ps
lp-22   no RVT, no power recovery, ports 12.2 ps, margins 103,   6,018.0  2,020    92.9   7.5
        65 and 21 ps
lp-23   ports 6.2 ps                                             6,009.7  1,858    92.9   7.5
lp-24   the tree builder's own leaf span                         6,063.5  2,646    98.8   5.2
lp-25   sink slew limit 60 ps                                    6,009.7  1,858    92.9   7.5
lp-26   30 sinks a leaf                                          5,951.5  1,804    103.1  8.6
lp-27   ports 12.2 ps                                            5,959.4  1,939    103.1  8.6
======  =======================================================  =======  =======  =====  =====  =====================

Setup and hold are the flow's finish stage on extracted wires. In lp-2 the
ECO stage's one round left an input port's register at 0.2 ps, which sign-off
read at -2.7 ps, and in lp-5 at -4.5 ps, which led to repeated rounds on a new
extraction. lp-3 showed that a tree built without the macros grew from 546 to
663 buffers, so the macro pins stay on the tree while it is built. lp-6 found
the flow reading up to 3.85 ps more hold than sign-off on the 1,000 worst ends,
at a register file's pin, which set the margin of lp-9 onward. In lp-10
placement turned 28,649 cells to RVT and bought the setup back with 644
buffers and 3,813 SLVT cells. In lp-13 the router's design repair split the
shared ties again, 1,120 of them, and the change was dropped; in pairs (lp-18)
it split all 640 pairs again, and the layout differed from lp-16 only by the
placement that the changed netlist took. The tree of lp-11 had 737 buffers
and that of lp-12 711: on lp-11's placement, a 40 um leaf span alone took it
to 706 (run c40). lp-14 repeated lp-12 exactly, and ``signoff-16`` passed
lp-15 (section Result gives the run that replaced it).

lp-15 failed ``make check-rc``: 1.0's layer RC table read M6 10.8% above this
layout's extraction. lp-16 carries a table fitted to lp-15's routed layout
(``make GRADE=lp rc-table``, ``flow/e5acq_lp/asap7_rc.tcl``), and lp-16 to lp-21
take it; 22 of 22 values lie within 10% on lp-21. The same trials show how
far a layout moves with any change of its inputs: lp-16 and lp-18 differ only
in a tie step that the router undid, and their areas lie 38 um2 apart. With
the table, the macro clock moves of lp-17, which weigh distance less, put every
register file 10 to 50 ps early but added hold buffers elsewhere, and were not
kept. lp-19 stitched the chains again after the tree, and its scan links took
151 hold buffers against 1,072 in lp-16. lp-19 failed ``make check-margins``
with 1.0's stage margins (placement lost 85.3 ps, routing 11.8 ps), and lp-20
with 95, 40 and 14 ps (the tree lost 53.8 ps, routing 16.7 ps). lp-21, with
95, 60 and 20 ps, lost 62.1, 34.6 and 16.4 ps and passed, and ``signoff-17``
signed it off at 5,907.8 um2 and 83.12 mW.

The review of lp-15 found that its abstract carried the RVT implant layers and
no longer equalled 1.0's, that the ECO stage's power recovery did nothing, and
that the port paths' margin did not cover the port paths' own correlation
(design review, "Release 1.3"). lp-22 drops RVT and the power recovery, raises
the port paths' margin to 12.2 ps and the stage margins to 20% above the
losses of lp-19 and lp-20, and lands at 6,018.0 um2: without RVT scan flops
the short register paths take more hold buffers again. Its tree had 706
buffers. lp-24 showed that the 40 um leaf span still pays (6,063.5 um2 and 756
tree buffers without it), and lp-25 that the sink slew limit does not bind
(the layout of lp-23 to the cell). With 30 sinks a leaf (lp-26) the tree
builder made 493 buffers, and lp-27, with the ports at 12.2 ps again, is the
final layout.

Result
------

Run ``signoff-18`` judged the final layout lp-27 (the flow of commit
``8d2b46c``) with ``SIGNOFF PASS``, 5,959.4 um2 of standard cells and
83.40 mW, against the goals of 6,000 um2 and 90.0 mW, and ``make lp-checks``
passed on it. ``make power-breakdown CONFIG=e5acq_lp`` splits it into the same
lines, power in mW and area in um2.

=====  ====================================  ===============  ===============  ======  ======
Line   Class                                 1.1, mW          1.3, mW          1.1     1.3
                                                                               um2     um2
=====  ====================================  ===============  ===============  ======  ======
CT     clock tree buffers and inverters      3.440            2.680            176.26  127.04
CG     clock gates                           0.294            0.415            64.09   57.66
FC     flops, clock pin internal power       3.069            3.056
FD     flops, data, outputs and leakage      2.377            2.388            3,154   3,150
HS     hold buffers, scan shift              0.174            0.013            245.45  22.32
HR1    hold buffers, one unit                0.030            0.013            33.48   20.94
HR2    hold buffers, two units               0.030            0.020            11.55   7.76
HM     hold buffers, macro pins              0.629            0.303            87.06   34.82
HI     hold buffers, input ports             0.046            0.081            22.57   36.86
D      datapath, all units                   2.308            2.454            2,331   2,320
PB     port buffers                          0.145            0.237            23.94   28.55
DR     design-repair buffers                 0.842            0.981            95.29   92.19
SR     setup-repair buffers                  0.120            0.002            12.42   4.39
TIE    tie cells                             0                0                56.86   56.86
RF     register files                        78.255           70.755
all                                          91.758           83.398           6,314   5,959
=====  ====================================  ===============  ===============  ======  ======

The current banks' Liberty power falls from 43.04 to 35.55 mW: their clocks
now run in 82.6% of the cycles of the workload. The standard cells fall from
13.50 to 12.64 mW, most of it in the clock tree (0.76 mW) and the hold buffers
on macro pins (0.33 mW), which is switching on the nets into the macros. The
hold buffers fall from 6,361 (400.2 um2) to 1,939 (122.8 um2), and the tree
from 732 to 493 cells. The input ports take more hold buffers than in 1.1
(510 against 308), because they are repaired to 12.2 ps. The register files
are clocked up to 75 ps before the register mean at SS, but some lie at the
mean, and those keep their pins' buffers (568 against 1,164).

Hold margin
-----------

``make GRADE=lp hold-correlation`` times the finished layout as the finish
stage does, both corners loaded, and compares every end's FF hold with the
sign-off run's ``func`` timing at FF, on the 1,000 worst ends of sign-off. On
``signoff-16`` (lp-15)::

    ends 1000, sign-off worst 8.9 ps, flow worst 9.9 ps
    flow less sign-off: min -1.03 ps, median +0.46 ps, max +5.15 ps
    register paths: 978 ends, sign-off worst 8.9 ps, flow less sign-off median +0.47 ps, max +3.11 ps
    port paths: 22 ends, sign-off worst 10.5 ps, flow less sign-off median +0.05 ps, max +5.15 ps

On lp-15 the port paths were repaired to 9.9 ps (the margin and the plan's
6 ps), and over all 335 of their ends the flow read at most 6.18 ps more than
sign-off, so a port path could have reached sign-off at 3.7 ps (design review,
P3). The final configuration repairs them to 12.2 ps, the 6 ps and the
6.18 ps together. On ``signoff-18`` (lp-27), output ports included::

    ends 1000, sign-off worst 8.2 ps, flow worst 8.6 ps
    flow less sign-off: min -1.40 ps, median +0.39 ps, max +3.58 ps
    largest optimism at g_lane[2].u_lane.u_diff_path.diff[13]$_DFF_P_/SI: flow 17.11 ps, sign-off 13.53 ps
    register paths: 999 ends, sign-off worst 8.2 ps, flow less sign-off median +0.39 ps, max +3.58 ps
    port paths: 1 ends, sign-off worst 14.5 ps, flow less sign-off median +0.98 ps, max +0.98 ps
    margin needed 3.58 ps

The paths between registers are repaired to 3.9 ps, which covers the 3.85 ps
of lp-6, the 3.11 ps of lp-15 and the 3.58 ps here. Over all 448 port ends of
lp-27 the flow reads at most 5.56 ps above sign-off, within the 6.18 ps that
the port margin allows, and the worst port path reads 14.55 ps at sign-off.
The paths between registers keep no margin for a top that times the block
flat (design review, P2), and their worst reads 8.23 ps at sign-off.
``make GRADE=lp test-hold-correlation`` feeds the script a flow file cut short
and a sign-off report without hold lines, and each stops with its own line.

Other configurations
--------------------

The same command was run on 1.0 (``CONFIG=e5acq``) and the 1.2 GHz grade
(``CONFIG=e5acq_1200``), from their runs in ``signoff-15``. Both add up within
the rounding: 1.0 to 91.754 mW and 6,307.99 um2, the grade to 109.686 mW and
6,420.57 um2, with the 1.8 mW per macro that its limits state. hold.mk has no branch for 1.0, so its hold report is made under
``build/power/hold/e5acq`` with hold.mk's own targets and the 1.0 layout, hand-off
SPEF and stage DEFs. ``CONFIG=e5acq_lp`` is wired to ``build/signoff/e5acq_lp``
and to ``make hold-report CONFIG=e5acq_lp`` (``build/pnr_lp``,
``build/handoff_lp``), and neither layout nor run exists yet, so it was not run.

Commands
--------

::

    make power-breakdown CONFIG=e5acq_eco1
    make power-breakdown CONFIG=e5acq
    make power-breakdown CONFIG=e5acq_1200
    make test-power-breakdown

The clock pin session takes about 1.5 minutes at one thread for each
configuration, and the script a few seconds. ``make test-power-breakdown``
feeds the script release 1.1's report as it stands, which must pass, and then
four bad inputs (the ``power_*`` cases of the test folder), each of which must
stop with its own line::

    ERROR: build/power/tests/column_missing.tsv: column switching_w missing
    ERROR: total_w with 30 mW stated for the macros adds up to 96.2342 mW, report.json power_mw is 91.7583 mW
    ERROR: instance split37927 (INVxp67_ASAP7_75t_L) is of no known class
    ERROR: build/power/tests/no_hold/hold_report.txt is missing
    power breakdown: 4 bad inputs stopped with their own lines

Open points
-----------

* The activity comes from a run without cell delays, so glitch power is left
  out, as in the sign-off run.
* The clock pin split depends on OpenROAD's state-dependent internal power. On
  13 nearly static flops the clock-only figure lies up to 0.2 nW above the full
  one, and the script allows 1 nW for this.
* The unit of a cell without a hierarchical name is inferred from its
  fan-out, not taken from synthesis.
