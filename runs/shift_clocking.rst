Shift clocking at sign-off
==========================

The block is timed at sign-off in two modes. The ``shift`` constraints hold
``scan_en`` at 1 and both resets released by case analysis, and the ``func``
constraints hold ``scan_en`` at 0. The 99 clock gates are the kit's ICG cells,
whose test enable SE is tied to ``scan_en``, so every gate has SE at 1 in
``shift``. The layout holds 16 chains of SDFH flops, chain 15 (82 flops) on
``pclk`` and the others on ``clk``. Release 1.0 has 8,628 chained flops and
release 1.1 has 8,629, the ECO's new flop being the one more.

OpenROAD with the kit's Liberty times only 755 hold ends in ``shift`` and
leaves 14,030 endpoints unconstrained (Hold buffers of release 1.1 and the
1.2 GHz grade, section Open points). The sign-off command's shift timing does
not have this gap. It clocks every chained flop on the rising edge and times
the setup and hold of every chain link, in both releases, at SS and FF. The
shift constraints are therefore left unchanged.

Counts
------

All counts below come from the sign-off output of the release 1.2.2 build
(commit ``53796ab``). The sign-off command's own figures are read from the
``sta.tsv`` of each mode and corner, in which a register line carries a flag
for a rising clock arrival at its clock pin, and a slack line names its end
pin. Both releases and both corners give the same counts in each mode.

=======  ======  ======  =============  ============  ===========  ==========
Release  Mode    Corner  Rising edge    Chain flops   SI setup     SI hold
                         (clk, pclk)
=======  ======  ======  =============  ============  ===========  ==========
1.0      func    SS, FF  8,548, 84      8,628         8,628        8,628
1.0      shift   SS, FF  8,548, 84      8,628         8,628        8,628
1.1      func    SS, FF  8,549, 84      8,629         8,629        8,629
1.1      shift   SS, FF  8,549, 84      8,629         8,629        8,629
=======  ======  ======  =============  ============  ===========  ==========

The rising edge counts are the sign-off command's clock sinks, which leave out
the 20 register file macros. The macros' clock pins are flagged as clocked in
every mode as well. In ``shift`` the worst SI hold slack is 31.1 ps at SS and
11.1 ps at FF, as in ``func``, and the worst SI setup slack is 5,560 ps at SS
against the 10 ns shift period.

``make shift-clocks-table`` repeats this in OpenROAD sessions that read what
each ``sta.tcl`` reads (the same Liberty list, the sign-off command's own
database ``layout/final.odb``, its SPEF and the SDC), once as it stands and
once with the three rewritten SEQ files replaced by the kit's originals. The
database read without trouble, so the final DEF was not needed. The first
reading gives exactly the sign-off command's counts of ends (19,935 setup and
19,073 hold ends in ``shift`` for release 1.1, including the 116 port ends).
A chain link counts as timed when its SI pin has a setup or hold check whose
startpoint is the QN pin of the flop before it, or the chain's ``scan_in``
port.

=======  =======  ======  ======  =====  =====  ===========  =======  =====  =====  =============
Liberty  Release  Mode    clk     pclk   none   Chain flops  Clocked  Setup  Hold   Unconstrained
=======  =======  ======  ======  =====  =====  ===========  =======  =====  =====  =============
copy     1.0      func    8,568   84     0      8,628        8,628    8,628  8,628  0
copy     1.0      shift   8,568   84     0      8,628        8,628    8,628  8,628  0
kit      1.0      func    8,568   84     0      8,628        8,628    8,628  8,628  0
kit      1.0      shift   290     84     8,278  8,628        362      208    208    14,030
copy     1.1      func    8,569   84     0      8,629        8,629    8,629  8,629  0
copy     1.1      shift   8,569   84     0      8,629        8,629    8,629  8,629  0
kit      1.1      func    8,569   84     0      8,629        8,629    8,629  8,629  0
kit      1.1      shift   291     84     8,278  8,629        363      208    208    14,030
=======  =======  ======  ======  =====  =====  ===========  =======  =====  =====  =============

Each row holds for SS and FF alike. The columns clk, pclk and none count the
register clock pins, those of the 20 macros included, by the clock whose rising
edge gives a rising transition there. Setup and Hold count the timed links, and
the last column the timer's unconstrained endpoints.

With the kit's Liberty, ``shift`` has 851 setup and 755 hold ends in release
1.1 (850 and 754 in 1.0), which are the hold report's figures. Chain 15 on
``pclk`` stays fully timed in every reading.

Cause
-----

The kit's clock gate has three arcs from CLK to GCLK. In
``asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib`` of the kit, cell
``ICGx8DC_ASAP7_75t_L``, the first is a falling arc under a condition::

    19043:         related_pin : "CLK";
    19044:         sdf_cond : "(ENA) | (~ENA & SE)";
    19045:         timing_sense : positive_unate;
    19046:         timing_type : combinational_fall;
    19047:         when : "(ENA) + (!ENA * SE)";

The second is the same arc under ``when : "(!ENA * !SE)"`` (line 19080), and
the third has no condition and carries both edges::

    19109:         related_pin : "CLK";
    19110:         timing_sense : positive_unate;
    19111:         cell_rise (delay_template_7x7) {

OpenSTA takes an arc without a condition, beside conditional arcs between the
same pins, as the default arc and disables it whenever one of the conditions
holds. With SE at 1 the first condition holds, so only the falling arc is left
and the rising ``clk`` edge stops at every gate. ``report_edges`` on
``g_lane[0].u_lane.u_coh.u_read_gate.u_cell`` in ``shift`` with the kit's
Liberty::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 16.97:18.69
      v -> v 17.52:19.38
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 17.56:19.37
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 17.52:19.38

The sign-off command times with its own copies of the nine SEQ files under
``build/signoff/CONFIG/liberty``, for 1.0 and for release 1.1. Each copy
differs from the kit's file in exactly ten lines, the ``when`` of that first
arc in each of the ten ICG cells, which is left blank (line 19047 above). The
first arc then has no condition either, the default arc is no longer disabled
by it, and the rising edge passes. The same gate read with the copy::

    CLK -> GCLK combinational
      ^ -> ^ 16.97:18.69
      v -> v 17.52:19.38
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 17.56:19.37
    CLK -> GCLK combinational
      v -> v 17.52:19.38

The copy agrees with the cell's state table, in which GCLK is CLK and IQ, and
IQ is high while CLK is low and SE is high. The sign-off command's own
``hold.rpt`` of ``shift`` at FF shows the gated capture clock rising, for
example ``0.1232 ^ u_regs.g_symbol[2].u_gate.u_cell/GCLK
(ICGx5p33DC_ASAP7_75t_L)`` after ``clock clk (rise edge)``. In ``func`` SE is 0
and neither condition is constant, so both readings give the same counts.

The constrained check
---------------------

The ``constrained`` check reads the audit session of each mode at SS, which
loads the same three rewritten SEQ copies. Its ``shift`` items in the
``report.json`` of both releases read ``0 register clock pins have no clock``
and ``0 endpoints are unconstrained``. With the kit's Liberty the endpoint
item would have met the 14,030 unconstrained endpoints above.

Project check
-------------

``make check-shift-clocks`` reads the shift timing of ``SHIFT_CONFIG`` (release
1.1 by default) at SS and FF in the sign-off reading, with
``constraints/e5acq_shift.sdc`` of the work tree and without parasitics. It
traces the chains in the database from each ``scan_in`` port through buffers
and inverters to its ``scan_out`` port, and fails unless every chained flop
sees exactly one rising clock edge and every link has a setup and a hold
check from its own predecessor. A chain that does not trace, or an input that
cannot be read, stops it with an error.

``make test-check-shift-clocks`` gives it four bad inputs, each of which must
fail with its own line. The first disables the gates' clock arcs
(``tests/cases/shift_gate_disabled.sed``), the second cuts hold at every SI
pin (``tests/cases/shift_hold_cut.sed``), the third reads the kit's Liberty in
place of the copies, and the fourth names a constraints file that does not
exist.

Not checked
-----------

The TT corner and the 1.2 GHz grade were not read. The copy was compared with
the cell's state table only, not with a circuit simulation. The hold repair of
the layout flow still reads the kit's Liberty, so it repairs the chain links
in ``func``, where the SI checks are timed with the same 8 ps uncertainty.

Commands
--------

::

    make -j4 shift-clocks-table
    make -j2 check-shift-clocks
    make test-check-shift-clocks

Each OpenROAD session takes one thread and one to three minutes. The tables
of this record come from the first command, and from ``sta.tsv`` and
``report.json`` under ``build/signoff``.
