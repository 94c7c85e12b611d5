ECO 1: STATUS.done
==================

Release 1.1 adds bit 3 of ``STATUS``, ``done``, which tells software after
``busy`` has fallen whether the pass ended with its whole report (Interface,
"Registers"). It is made as a functional ECO on the routed database of release
1.0. The 1.0 RTL, constraints and flow stay as they are, and make still
rebuilds the 1.0 database from them. The RTL change is ``eco/rtl.patch``, the
model and testbench change ``eco/tb.patch``, and make applies both to a copy in
``build/eco1/src``. The ECO has its own sign-off configuration,
``signoff/e5acq_eco1.toml``, with the same limits as the block.

The RTL patch adds one register, ``u_regs.done``, set by the report's last
beat and cleared by the core reset and by the start pulse, and puts it on bit 3
of the ``STATUS`` read value. ``report_done`` is taken into ``acq_regs`` from
the merge.

The cone
--------

``make eco-cone`` (``eco/cone.py``) compares the synthesized netlist of the
patched copy with the 1.0 netlist, both from ``tools/synth.tcl`` with the 1.0
settings. An endpoint, a register's data or control pin or an output port, is
changed when it is new or when its fan-in differs and a SAT proof finds an
input on which the two cones differ. A new synthesis reshapes some cones that
the patch does not touch, so a differing fan-in alone is no change.

=================================================  ======================================
Endpoint                                           Result
=================================================  ======================================
``u_regs.done`` D                                  new register
``u_regs.read_data[3]`` D                          fan-in differs, proof finds a difference
five ``u_peak.list`` bits of lanes 0 to 2          fan-in differs, proved equal, kept
every other endpoint                               same fan-in, kept
=================================================  ======================================

The cone of the two changed endpoints holds 114 gates and the new register,
and reads 64 registers and ``pk_ready``. Of the old cone of
``read_data[3]``, 23 gates feed nothing else. Its nets are 178 in the new
netlist and 66 for the gates that go. The ECO's targets were set from these
figures before the first ECO run, at twice the prediction:

===================  ==========================================  =========  ======
Figure               Prediction                                  Target     Result
===================  ==========================================  =========  ======
``cells_moved``      none                                        0          0
``cells_added``      115 (114 gates and the register)            230        100
``cells_removed``    23                                          46         23
``nets_rerouted``    247 (178 + 66, the scan input, the clock    494        230
                     leaf and the scan enable)
===================  ==========================================  =========  ======

Fewer cells were added than predicted because 16 inverters of the cone were
found already in the database (below), and one hold buffer was added.

The ECO stage
-------------

``eco/eco1.tcl`` reads the 1.0 final database (``build/pnr/6_finish.odb``)
and, in one session:

* creates the cone's gates under the prefix ``eco1_`` and the new register as
  the scan twin of its synthesized flop, under its synthesized name;
* reuses, for each inverter or buffer of the cone whose input is already a
  value of the database, a net of the database's buffer and inverter tree that
  carries the same value with the same polarity, and joins every other pin
  that reads a register or a port to the nearest net of that value's tree;
* connects ``read_data[3]`` to the new cone and sweeps the gates that are left
  without a load;
* clocks the new register from the nearest leaf of the ungated ``clk`` tree
  that clocks no port register, and stitches it into one of the shortest
  chains, at the link that passes nearest, through one hold buffer;
* places the new cells at the mean of the pins they connect to, with every
  start cell locked, and checks that no start cell moved;
* routes again every net whose pins changed, incrementally, then fills.

The 1.0 finish, GDS, abstract and timing view scripts then run on the ECO
database unchanged, with ``PNR_DIR`` set to ``build/eco1/pnr``. The stages
have their own stamps, so each is redone when the content of its inputs
changes, the 1.0 final database among them.

Runs on the way
---------------

Each run below took the ECO from the 1.0 database to the finished layout and
was judged by the sign-off command with ``--only`` or by a comparison of its
views. They are listed as ``eco1-1`` to ``eco1-7`` in the run table, whose
slack for ``eco1-4`` to ``eco1-6`` is the ECO stage's own, on its extraction,
because the sign-off command did not time those runs.

=========  ===============================================================  ==============================================
Run        What failed                                                      Fix
=========  ===============================================================  ==============================================
eco1-1     ``frozen``: 23 removed cells and one new clock sink.             ``[frozen]`` lists the 23 swept gates and the
           ``slack``: hold at FF -1.5 ps, the new flop's scan input from    new flop under ``except``, with the reason.
           ``g_lane[2].u_lane.u_coh.stored[37]``, 5.5 um away               The scan link passes a hold buffer
                                                                            (``HB2xp67``)
eco1-2     ``equiv``: the next state of ``u_regs.done`` differed. The       ``eco/cone.py`` classifies a pin on an input
           cone's ``pk_ready`` pin was on a new, undriven net of the        port before a cone net
           port's name
eco1-3     none in sign-off (20 checks run). The Liberty views' late        the cone reuses the database's inverters on
           clock-to-output arcs of ``pk_data``, ``pk_valid`` and            the reset value
           ``cor_ready`` were 20 ps slower at SS. The copies of the
           synthesized reset inverters loaded the reset synchronizer's
           output, which gates those outputs
eco1-4     the ``pk_data`` arcs were still 13 ps slower. The pins that      pins join the tree of a value through
           read the reset value joined its first inverter's output          inverters too, with the polarity they need
eco1-5     ``cor_data`` setup and hold arcs moved by up to 4.5 ps           none, see below
eco1-6     the floorplan and scan check did not end on a routed layout      the check's wire loop compares the decoder's
                                                                            end as a number
eco1-7     the same check: clk chains of 569 to 571 flops, where one        the new flop joins one of the shortest chains
           flop of spread is allowed                                        (chain 7, 17.6 um from its link)
=========  ===============================================================  ==============================================

The ``cor_data`` arcs that moved in ``eco1-5`` belong to lane 3's input
registers. None of their nets and no clock net but the new flop's leaf has a
new route, and the 1.0 SS view written again from the 1.0 database equals the
committed one, so the writer repeats exactly. The cause of these moves was not
traced further. They are listed under "Views" below.

Before and after
----------------

The 1.0 figures are those of run ``signoff-8``, the ECO's those of run
``signoff-9``, which repeated those of ``eco1-7`` to the last digit printed.

=============================  =============  =============
Figure                         1.0            ECO 1
=============================  =============  =============
Setup, ``func`` at SS          +95.1 ps       +95.0 ps
Setup, ``shift`` at SS         +260.6 ps      +217.1 ps
Hold, both modes at FF         +11.1 ps       +11.1 ps
Clock skew, ``clk`` at SS      16.1 ps        16.1 ps
Port register skew             6.5 ps         6.5 ps
Power                          91.75 mW       91.76 mW
Static IR drop                 1.46%          1.46%
Cell area                      6,308.0 um2    6,313.9 um2
Wire length                    331,364 um     332,422 um
Cells, taps and macros         212,008        211,880
with fill
=============================  =============  =============

The worst ``shift`` path is the APB read crossing from ``u_apb_if.address[2]``
to ``u_regs.read_data[15]``, held to 1 ns by its maximum delay. The copied
read multiplexer of bit 3 reads the same address decode, and its loads made
that path 43 ps slower. It still has 217 ps. Fewer cells stand with fill after
the ECO because the new cells took the place of fill.

The ``frozen`` check compared the ECO's final DEF with the 1.0 final DEF:
ports, pins, pin order, outline, placement (the 23 swept gates excepted),
clock tree (the new sink excepted), and the wires and vias of M8, M9, V7 and
V8 are all unchanged.

Views
-----

The ECO's abstract equals the 1.0 abstract line for line. ``make
eco-lib-compare`` (``eco/lib_compare.py``) compares the Liberty views arc by
arc, with a tolerance of 0.5 ps and 1% that must both be exceeded:

======  ==============================  ====================================================
Corner  Arcs beyond tolerance (2,218)   Largest
======  ==============================  ====================================================
SS      58                              ``cor_data[214]`` setup +4.5 ps, ``pk_ready`` setup
                                        +2.7 ps and hold -1.9 ps
TT      42                              the same arcs, smaller
FF      26                              the same arcs, smaller
======  ==============================  ====================================================

At SS the 58 arcs are setup and hold arcs of ``cor_data`` (43), ``apb_pwdata``
(8), ``pk_ready`` (4) and ``apb_paddr`` (2), and one early clock-to-output
arc of ``apb_prdata[28]`` (-1.8 ps). No late clock-to-output arc and no clock
tree arc moved beyond the tolerance. ``pk_ready`` now also feeds the new
register, which explains its arcs.

Not checked
-----------

The ECO's views were compared with the 1.0 views, not with flat timing.
``compare-views`` runs on 1.0 only.

Some edges of ``done`` cannot be seen at the ports. A read during a core reset
ends with an error, so its fall at the first edge in reset is seen only in the
first read after the reset, and no read can be taken between a start's take and
the rise of ``busy``. The testbench checks the value at the reads that can be
taken (record "ECO 1 testbench: STATUS.done"), and the exact edges rest on the
reading of the patch. ``report_done`` is the merge's own handshake, which can
still pulse at the first edge in reset after ``pk_valid`` has fallen at the
port. ``done`` stays low there because the core reset comes first in its
``always_ff``, so that order must be kept.
