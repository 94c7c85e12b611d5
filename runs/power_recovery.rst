Power and area of release 1.1
=============================

Release 1.1 (``e5acq_eco1``) signs off at 91.76 mW on the TT workload and
6,313.9 um2 of standard cells. This record splits both figures into classes of
cells, to show where a recovery of about 1.8 mW (to 90.0 mW) and 314 um2 (to
6,000 um2) could come from.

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
