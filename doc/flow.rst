Flow library
============

``e5acq`` is built by a Tcl flow library under ``flow/`` that keeps to
OpenROAD's commands and variables. ``make`` runs it stage by stage, from the
synthesized netlist to a routed and filled database, the GDS and the hand-off
views. Each layout stage runs in a separate session of the router, loads the
database that the stage before it saved and saves its own. The command lines of
the team's tools stand in ``tools/tools.mk``, and the tools, their versions and
the steps that each one runs are listed in the tools README ("Team tools").

The library has three parts. ``flow/tech.tcl`` reads the installed ASAP7 kit
and writes the technology setup, which the stages, synthesis and the checks
all source. ``flow/common.tcl``, the layer RC table and the stage scripts under
``flow/stages`` are shared by every block. Everything that belongs to one block
stands in a folder of its own, ``flow/e5acq`` for this block, which the make
variable ``BLOCK`` selects.

==========================  ====================================================
File                        Content
==========================  ====================================================
``flow/tech.tcl``           technology setup, written into ``build/tech``
``flow/common.tcl``         views and corners, constraints and layer RC, saving
                            and reporting a stage, supply and constraint checks,
                            scan enable release, clock report
``flow/asap7_rc.tcl``       layer and via RC table, written by ``make rc-table``
``flow/stages/*.tcl``       the six layout stages, the abstract view and the
                            timing view of one corner
``flow/stages/gds.py``      GDS merge in KLayout
``flow/netlist.tcl``        netlist of a saved stage without tap cells, for the
                            equivalence check
``flow/picture.tcl``        picture of a DEF
``flow/e5acq/*.tcl``        block settings (section Block settings)
==========================  ====================================================

``make`` passes the setup to every script in the environment: ``TECH_SETUP``
(``build/tech/asap7.tcl``), ``FLOW_DIR``, ``BLOCK``, ``THREADS``, ``SDC`` (the
functional constraints), ``NETLIST`` and ``PNR_DIR`` (``build/pnr``). A
``LANES`` value on the command line builds a variant of the package under
``build/syn_lanesN`` and ``build/pnr_lanesN`` with stamps of its own, as the
record "Choice of LANES" did for 3 and 4.

Configurations
--------------

A configuration other than the block's own takes its settings from a folder
named by ``FLOW_SETTINGS``. ``settings_file`` in ``flow/common.tcl`` returns a
file from that folder where it holds one and the block's file otherwise, so a
configuration carries only the files in which it differs. Its ``setup.tcl``
sources the block's and then changes single settings. The checks source the
configuration's ``setup.tcl`` in the same way. Without ``FLOW_SETTINGS`` every
file is the block's, and release 1.0 and ECO 1 rebuild to the same netlists,
DEFs and views as before the library took the folder in.

``GRADE=1200`` on the command line builds the 1.2 GHz speed grade (plan, "Speed
grade at 1.2 GHz"). It synthesizes the patched copy of release 1.1 under
``build/eco1/src`` with ``constraints/e5acq_1200_func.sdc``, takes its settings
from ``flow/e5acq_1200`` and keeps its netlist, database, checks, views and
stamps in ``build/syn_1200``, ``build/pnr_1200``, ``build/checks_1200``,
``build/handoff_1200`` and ``build/stamps_1200``. The targets are the block's
(``make GRADE=1200 handoff``), and ``grade.mk`` adds those of the grade alone.

======================================  ===============================================
File in ``flow/e5acq_1200``             Difference from the block
======================================  ===============================================
``setup.tcl``                           the settings below
``margins.tcl``                         the grade's stage margins
``floorplan.tcl``                       builds the fixed 1.0 core of 174.474 x 123.39 um
                                        in place of sizing the core from the netlist
``pins.tcl``                            draws every signal pin as the committed 1.0
                                        abstract ``views/e5acq.lef`` has it
``asap7_rc.tcl``                        layer RC table fitted to the grade's own routed
                                        layout by ``make GRADE=1200 rc-table``
======================================  ===============================================

The library takes the table of the settings folder in place of
``flow/asap7_rc.tcl`` where the folder holds one. Two settings switch on
behaviour that the block does not use. ``block(max_wire_length)`` is passed to
``repair_design`` in the placement and routing stages. With
``block(report_on_parasitics)`` the clock tree and routing stages read the
constraints again on their parasitics before their reports, the routing stage
saves its repaired global routes as ``4_2_repaired``, and the stage margin
check's views do the same (record "Speed grade at 1.2 GHz").

===============================  ==========  ==========================================================
Grade setting                    Value       Reason
===============================  ==========  ==========================================================
``core_width``, ``core_height``  1.0 core    174.474 x 123.39 um, so that the abstract equals 1.0's
``pin_abstract``                 1.0 LEF     the pins of the slot at the top
``max_wire_length``              40 um       correlator wires of 126 um driven by ``INVx1`` lost up
                                             to 45 ps from the global route estimate to extraction
``report_on_parasitics``         1           the grade's worst paths are port paths, whose budgets
                                             take their reference register when the constraints are
                                             read
``cts_hold_margin``,             7 ps        0.8 ps between the flow's and sign-off's extraction and
``eco_hold_margin``                          6 ps for a top that times the block flat (plan)
``place_setup_margin``           85 ps       as 1.0, largest loss 65.9 ps in run g1200-8
``cts_setup_margin``             40 ps       as 1.0, largest loss 31.3 ps
``route_setup_margin``           32 ps       20% above the largest loss of 26.1 ps in run g1200-5
===============================  ==========  ==========================================================

``GRADE=lp`` builds the low-power configuration (plan, "Low-power
configuration"). It synthesizes ``build/lp/src``, release 1.1's patched copy
with ``eco/lp_rtl.patch`` applied on top (``make lp-sources``), with the
block's own ``constraints/e5acq_func.sdc``, since no
``constraints/e5acq_lp_func.sdc`` exists. Its settings folder is
``flow/e5acq_lp``, and its build folders end in ``_lp``. ``lp.mk`` adds the
targets of the configuration alone.

======================================  ===============================================
File in ``flow/e5acq_lp``               Difference from the block
======================================  ===============================================
``setup.tcl``                           the settings below
``margins.tcl``                         the configuration's stage margins
``floorplan.tcl``, ``pins.tcl``         the 1.2 GHz grade's scripts: the 1.0 core and
                                        the pins of the 1.0 abstract
``clock.tcl``                           the block's tree, then each register file's
                                        clock moved up the tree to arrive early, and
                                        the scan chains stitched again leaf by leaf
``asap7_rc.tcl``                        layer RC table fitted to the configuration's
                                        own routed layout by ``make GRADE=lp rc-table``
``eco.tcl``                             rounds of the block's ECO, each on a new
                                        extraction, with a hold margin of their own for
                                        the port paths
======================================  ===============================================

Two settings switch on behaviour that the block does not use.
``block(hold_stages)`` names the stages that repair hold, and the clock tree
and routing stages skip their hold repair when it leaves them out.
``block(cts_cluster_diameter)`` is the tree's largest leaf cluster span, which
the block leaves to the tree builder.

===============================  ==========  ==========================================================
Setting                          Value       Reason
===============================  ==========  ==========================================================
``core_width``, ``core_height``  1.0 core    174.474 x 123.39 um, so that the abstract equals 1.0's
``pin_abstract``                 1.0 LEF     the pins of the slot at the top
``cts_cluster_diameter``         40 um       gated groups spread over a lane were cut into leaves of
                                             9 to 12 sinks by their span
``cts_cluster``                  30          sinks a leaf: 493 tree buffers against 582 to 737 at 24,
                                             with the largest clock pin slew at 33.2 ps
``macro_clock_early``            40 ps       register files clocked early at FF against the register
                                             mean, so that their 50 ps input hold needs few buffers
``hold_stages``                  ``eco``     the placement estimate read FF hold 29 ps below to 46 ps
                                             above extraction
``eco_hold_margin``              3.9 ps      the flow read up to 3.85 ps more hold than sign-off on
                                             the 1,000 worst ends
``port_hold_margin``             12.2 ps     the plan's 6 ps for a top that times the block flat, and
                                             the flow read port paths up to 6.18 ps above sign-off
``eco_rounds``                   3           ECO rounds at most, each on a new extraction
``place_setup_margin``           103 ps      20% above the largest losses of 85.3 and 62.1 ps
``cts_setup_margin``             65 ps       20% above the largest losses of 34.0 and 53.8 ps
``route_setup_margin``           21 ps       20% above the largest losses of 11.8 and 16.7 ps
===============================  ==========  ==========================================================

``GRADE=l3`` builds the three-lane derivative (plan, "Three-lane derivative")
from ``build/l3/src``, the low-power copy with ``eco/l3_rtl.patch`` applied
on top (``make l3-sources``), with the block's own constraints. Its settings
folder is ``flow/e5acq_l3``, its build folders end in ``_l3``, and ``l3.mk``
adds its targets. The router takes its hooks from ``tools/hooks/l3``, whose
view stage hook times the inputs of a gate that carry one signal one at a
time.

======================================  ===============================================
File in ``flow/e5acq_l3``               Difference from the block
======================================  ===============================================
``setup.tcl``                           the low-power configuration's tree, macro clock
                                        and hold settings, and the settings below
``margins.tcl``                         the derivative's stage margins
``floorplan.tcl``                       the block's script with the APB gap centred on
                                        the boundary of ``block(apb_gap_lanes)`` lanes
                                        and the rest
``pins.tcl``                            the block's script with the APB pins over that
                                        gap
``clock.tcl``, ``eco.tcl``              the low-power configuration's scripts, sourced
``asap7_rc.tcl``                        layer RC table fitted to the derivative's first
                                        routed layout by ``make GRADE=l3 rc-table``
======================================  ===============================================

===============================  ==========  ==========================================================
Setting                          Value       Reason
===============================  ==========  ==========================================================
``apb_gap_lanes``                2           the gap between lanes 1 and 2, where the placer puts the
                                             register file and the sign sequencer beside the APB
                                             interface
``eco_hold_margin``              9.9 ps      the plan's 6 ps for a flat top on every path, and the
                                             flow read up to 3.50 ps (and 3.85 ps on the low-power
                                             configuration) more hold than sign-off
``port_hold_margin``             13.6 ps     the plan's 6 ps, and the flow read the port paths up to
                                             7.53 ps above sign-off (run l3-14)
``place_setup_margin``           136 ps      20% above the largest loss of 112.7 ps (run l3-13)
``cts_setup_margin``             65 ps       above the largest loss of 28.5 ps
``route_setup_margin``           21 ps       above the largest loss of 15.9 ps
===============================  ==========  ==========================================================

Stages
------

The stages run in the order below. Every layout stage saves its database as
``.odb`` and also as DEF, because the router cannot write a database that
OpenROAD reads, and the checks and the picture read the DEF. All stage outputs
are under ``build/pnr`` and their reports under ``build/pnr/reports``.

.. list-table::
   :header-rows: 1
   :widths: 12 12 40 18 28

   * - Stage
     - Target
     - Work
     - Saves
     - Reports
   * - technology
     - ``make tech``
     - reads the kit and writes the cell lists and layer data
     - ``build/tech/asap7.tcl``
     - ``dont_use.txt``, ``layout_only.txt``, ``clock_cells.txt``,
       ``hold_cells.txt``
   * - synthesis
     - ``make synth``
     - synthesis at SS with the LVT and SLVT libraries, paths built 5% longer
       than layout times them
     - ``build/syn/e5acq.v``
     - ``results.txt``, ``cells.txt``, ``paths.txt``, ``estimate.txt``,
       ``removed.txt``, ``self_check.txt``, ``synth.log``
   * - floorplan
     - ``make floorplan``
     - outline, macros, taps, tie cells, halos, M7 reservation, scan swap, pins,
       supply grid
     - ``1_floorplan``
     - log lines ``outline:``, ``m7 reservation:``, ``scan swap:``
   * - placement
     - ``make place``
     - global placement, scan stitch, constraint check, design and setup
       repair, detailed placement
     - ``2_1_global``, ``2_place``
     - ``check_setup.txt``, ``scan_chains.txt``, ``place.*``
   * - clock tree
     - ``make cts``
     - port buffers, tree, macro clock check, setup and hold repair
     - ``3_1_tree``, ``3_cts``
     - ``cts_tree.clocks.txt``, ``cts.*``, ``cts.skew.txt``
   * - routing
     - ``make route``
     - global route, repair on global routes, detailed route, fill
     - ``4_1_global``, ``4_route``
     - ``congestion.rpt``, ``congestion_repaired.rpt``, ``global.*``,
       ``antenna.txt``, ``route.drc.rpt``
   * - ECO
     - ``make eco``
     - repair on extracted wires, cells beside route markers
     - ``5_eco``, ``eco_before.spef``, ``eco_after.spef``
     - ``eco_before.*``, ``eco_after.*``, ``eco.drc.rpt``
   * - finish
     - ``make finish``
     - supply, placement and routing checks, final views
     - ``6_finish``, ``e5acq_final.def``, ``e5acq_final.v``,
       ``e5acq_final.spef``
     - ``finish.drc.rpt``, ``finish.*``
   * - GDS
     - ``make gds``
     - final DEF merged with the kit's cell layouts
     - ``e5acq.gds``
     - ``logs/gds.log``
   * - views
     - ``make views``
     - abstract LEF and netlist, Liberty and SPEF at SS, TT and FF
     - ``build/handoff``
     - ``logs/abstract.log``, ``logs/view_SS.log`` and the others

A report set ``NAME.*`` holds ``NAME.paths.txt`` (the 20 worst setup paths of
each group with slew, capacitance and fanout), ``NAME.ends.txt`` (up to 1,000
setup endpoints), ``NAME.summary.txt`` (worst setup slack, TNS and design area,
and from the clock tree on the hold slack and TNS) and ``NAME.limits.txt``
(slew, capacitance and fanout violators). From the clock tree on, a stage also
writes ``NAME.clocks.txt``. For each clock at SS and FF it gives the mean
arrival at the registers and the pin furthest from it among the port
registers, the clock gates on port paths and the macros, and at the end the
largest clock pin slew. Each stage writes its log to
``build/pnr/logs``, and ``make`` prints the stage's summary when it ends.

Timing by stage
~~~~~~~~~~~~~~~

The stages through placement time the setup corner alone. From the clock tree
on, every stage loads SS and FF in one session. Each repair works to a margin
of the block settings.

================  ========  =========================  ===========  =============  ============
Stage             Corners   Parasitics                 Clocks       Setup repair   Hold repair
================  ========  =========================  ===========  =============  ============
placement         SS        placement estimate         ideal        85 ps          none
clock tree        SS, FF    placement estimate, clock  propagated   40 ps          10 ps
                            wire as M5
routing           SS, FF    global route               propagated   10 ps          5 ps
ECO               SS, FF    extracted                  propagated   0 ps           10 ps
finish            SS, FF    extracted                  propagated   none           none
================  ========  =========================  ===========  =============  ============

The estimates take their resistance and capacitance from the RC table, except
the clock wire of the clock tree stage, which ``clock.tcl`` estimates as M5. Every
stage reads the functional constraints through ``timing_setup``, which stops
the stage on a constraint that matches nothing, sources the RC table and bars
the don't-use cells. The port budgets count from a register near the mean clock
arrival that is known when the constraints are read (Timing constraints, "Port
budgets"). The clock tree stage therefore reads the constraints again once the
tree is built, with ``::clock_tree_built`` set, and the stages that time
extracted wires (ECO, finish and the timing views) read them after the
parasitics, as the sign-off command does. Before that change the flow read
+2.4 ps of hold on one input register of ``finish-l4-4`` where the sign-off
command read -0.17 ps, and after it the flow read +0.4 ps on the same layout
(``eco-l4-2``, record "Second review: resets, aborts and the hypothesis
pair").

The functional constraints hold ``scan_en`` at 0, which leaves the enable's own
paths untimed. During every repair from the clock tree on, the flow releases
that case analysis and sets a false path on the enable's setup only, so hold
from ``scan_en`` to the SE pins is repaired as the shift mode needs it. The
case analysis is restored before the reports (record "Clock tree").

Stage by stage
~~~~~~~~~~~~~~

*Floorplan.* The stage reads the netlist at SS, links the top and runs the
block's ``floorplan.tcl``, which sizes the core, places the macros, inserts
taps and tie cells and lays out the M7 reservation. It then swaps every plain
flop for its scan twin, places the pins and builds the supply grid. It stops on
a macro whose name gives no lane or bank, on macros that do not make whole
lanes of five, on any flop without a scan twin other than the four reset
synchronizer flops, and on an unconnected supply pin. The grid is checked for
both nets with ``check_power_grid``.

*Placement.* Global placement is timing driven at the block's target density
and leaves the netlist as synthesized (``-keep_resize_below_overflow 0``), so
that the floorplan check finds the utilization that the core was sized for.
With resizing left on, ``place-l4-1`` measured 52.70% against a bound of 52.5%
(record "Utilization at global placement"). The chains are stitched next and
``2_1_global`` is saved. The stage stops on an unconstrained endpoint or a
warning of ``check_setup``. Then ``repair_design`` and a setup repair to the
placement margin run, followed by detailed placement and ``optimize_mirroring``.
Without the setup repair 20 endpoints missed by up to 80.7 ps after placement
(``place-l4-2``, record "Placement timing").

*Clock tree.* Every port that switches gets a ``BUFx2_ASAP7_75t_L`` of its own.
Without them the sign-off command found 133 ports that meet logic with no
buffer (``finish-l4-1``, record "Layout sign-off checks"). The block's
``clock.tcl`` builds the tree, the stage measures every macro clock pin against
the register mean and stops if one lies further off than
``block(macro_clock_offset)``, and ``3_1_tree`` is saved before any repair,
because the margin check needs it. Setup and hold are then repaired.

*Routing.* Global routing runs with the block's capacity adjustments and up to
100 congestion iterations and saves ``4_1_global``. ``make global-route`` stops
here and writes the ``global`` reports. The stage repairs design rules, setup
and hold on global-route parasitics, legalizes and routes the changed nets
again. ``check_antennas`` runs, but the kit's technology LEF has no antenna
rules, so its report only records that nothing was checked. The detailed route
uses the signal layers of the technology setup and writes its markers to
``route.drc.rpt``. Fill completes the stage.

*ECO.* The stage repairs what still fails on extracted wires (section ECO
stage).

*Finish.* The stage connects the supplies again, checks supply pins and
placement, and counts the markers of a check-only detailed route in
``finish.drc.rpt``. It prints the count (``finish: N routing violations``) and
goes on. The database, the final DEF and the netlist are written before
extraction, which can drop the patches of the detailed route. The final SPEF is
then extracted with the kit's rules and the finish reports are taken on it.

Rebuilds
--------

Each stage has a stamp under ``build/stamps`` that holds the SHA-256 of every
input file and the values that change its result. ``make`` works the stamp out
on every call and rewrites it only when its content changes. A stage runs again
when its stamp has been rewritten, or when the database of the stage before it
has been saved again. A new date alone, as after a checkout, redoes nothing.
The checkout of ``signoff-4`` brought to ``8c3b453`` rebuilt no stage, since no
input of a stage had changed (``signoff-5``, record "Whole sign-off runs").

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Stamp
     - Files hashed
     - Values
   * - ``tech.sha``
     - ``flow/tech.tcl`` and the kit's Liberty, LEF, GDS, extraction rules,
       track script, RC script and KLayout layer map
     - the path ``$FLOW_HOME``
   * - ``synth.sha``
     - RTL files of ``design.json``, the SDC, ``tools/synth.tcl``,
       ``tools/tools.mk``, ``build/tech/asap7.tcl``, ``tech.sha``
     - ``LANES``, ``THREADS``
   * - ``floorplan.sha``
     - netlist, SDC, ``build/tech/asap7.tcl``, ``tech.sha``, flow files,
       ``flow/stages/floorplan.tcl``, ``tools/tools.mk``, hook
     - ``THREADS``
   * - ``place.sha``
     - ``1_floorplan.odb``, flow files, ``flow/stages/place.tcl``, hook
     - ``THREADS``
   * - ``cts.sha``
     - ``2_place.odb``, flow files, ``flow/stages/cts.tcl``, hook
     - ``THREADS``
   * - ``route.sha``
     - ``3_cts.odb``, flow files, ``flow/stages/route.tcl``, hook
     - ``THREADS``
   * - ``eco.sha``
     - ``4_route.odb``, flow files, ``flow/stages/eco.tcl``, hook
     - ``THREADS``
   * - ``finish.sha``
     - ``5_eco.odb``, flow files, ``flow/stages/finish.tcl``, hook
     - ``THREADS``
   * - ``gds.sha``
     - ``6_finish.odb``, ``flow/stages/gds.py``, ``tech.sha``
     -
   * - ``abstract.sha``
     - ``6_finish.odb``, flow files, ``flow/stages/abstract.tcl``, hook
     - ``THREADS``
   * - ``view_SS.sha`` and the others
     - ``6_finish.odb``, the views' SDC, flow files,
       ``flow/stages/timing_view.tcl``, hook
     - ``THREADS``

The flow files are ``flow/common.tcl``, ``flow/asap7_rc.tcl`` and every
``flow/BLOCK/*.tcl``, so a change of any block setting, a margin included, or
of the RC table redoes every layout stage from the floorplan. The hook is
``tools/hooks/STAGE.tcl``, which a stage sources after loading its database when
the file exists, for settings that only the router knows. None exists at
present.

The technology stamp hashes the kit's files, and synthesis and the floorplan
take that stamp into their own, so a kit changed in place under the same path
redoes the flow from synthesis. Stamps hold the paths of their files as they
are named, and the stage paths are absolute, so a checkout in another folder
rebuilds every stage once.

Thread count
~~~~~~~~~~~~

The layout repeats exactly only at a fixed thread count. ``THREADS`` is 8 by
default, and every stamp from synthesis on holds it, so a run at another count
rebuilds the whole flow. ``signoff-6`` rebuilt every stage of ``99bdfb6`` at
8 threads on another machine from an empty build folder and repeated the
figures of ``signoff-5`` to the last digit printed (record "Whole sign-off
runs"). No run at another thread count is recorded. Every run of a block that
is meant to repeat a recorded one must therefore use the recorded count. The
checks read the finished layout with their own counts (``CHECK_THREADS`` and
``CORR_THREADS``, 4, and one thread for the floorplan and reset checks) and
never write a database.

Technology setup
----------------

``make tech`` runs ``tclsh flow/tech.tcl build/tech``. The script reads the kit
under ``$FLOW_HOME/platforms/asap7`` and writes ``build/tech/asap7.tcl``, which
sets the array ``tech`` for every stage, synthesis and check, together with the
barred cells and their reasons in ``dont_use.txt`` and the other lists as plain
text. On the installed kit it ends::

    technology setup: 138 cells barred, 202 LVT, 202 SLVT, 202 RVT

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Read from the kit
     - Use
   * - NLDM Liberty, groups AO, INVBUF, OA, SEQ and SIMPLE for LVT, SLVT and
       RVT at SS, TT and FF
     - timing, and the cell names and areas (from SS) that the lists are built
       from
   * - ``fakeregfile_128x64.lib``
     - register file timing, typical view only
   * - ``asap7_tech_1x_201209.lef``
     - layers, with direction, pitch and width of M1 to M9
   * - cell LEF of each threshold, register file LEF
     - cell and macro abstracts
   * - ``make_tracks.tcl``, ``setRC.tcl``, ``rcx_patterns.rules``
     - routing tracks, the kit's RC values and the extraction rules (paths only)

The stock platform's don't-use list (``*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*``)
is not read. The script builds its own list from the Liberty, and that list is
looser than the kit's, against the requirement that the setup only tightens
(Design review, DR7; open). In each threshold it lets back in:

* the scan flops ``SDFHx1`` to ``SDFHx4`` and ``SDFLx1`` to ``SDFLx4`` and the
  ten ``ICG`` clock gates, because full scan and clock gating need them. The
  layout's repairs size both. No ``SDFL`` is used.
* 28 fractional-drive cells, which the kit bars to ease congestion:
  ``AOI211xp5``, ``AOI21xp5``, ``AOI221xp5``, ``AOI22xp5``, ``AOI31xp67``,
  ``AOI322xp5``, ``HAxp5``, ``HB1xp67`` to ``HB4xp67``, ``INVxp67``,
  ``MAJIxp5``, ``NAND2x1p5``, ``NAND2xp5``, ``NAND2xp67``, ``NAND4xp75``,
  ``NOR2x1p5``, ``NOR2xp67``, ``NOR4xp75``, ``O2A1O1Ixp5``, ``OAI211xp5``,
  ``OAI21xp5``, ``OAI221xp5``, ``OAI22xp5``, ``OAI31xp67``, ``XNOR2xp5`` and
  ``XOR2xp5``. ``HB1xp67`` to ``HB4xp67`` are the kit's only delay cells,
  which the hold repair uses.

``make check-kit-bar``, which ``make signoff`` runs after the five sign-off
runs, holds the setup to the kit's list: it fails while the setup leaves
usable a cell that the kit's list bars, other than the scan flops, the clock
gates and ``FILLERxp5``, which the kit's own fill list names. It prints the
cells let back in for each threshold and the cells of that class placed in
each configuration, and it fails on the present setup. The pending list
``signoff/pending`` holds the miss under the key ``kit_bar``, and the record
"The kit's don't-use list" gives the counts placed and the trial of the kit's
list. ``make test-check-kit-bar`` shows the check passing on a copy of the
setup that bars the 28 cells too, failing on the same copy with
``HB1xp67_ASAP7_75t_SL`` left usable, and failing on that copy against the
global placement, which holds cells of the class.

The script stops when a kit file is missing, when a cell that it names is not in
the Liberty, when M2, M7, M8 or M9 is missing or M7 is not vertical, and when a
barred cell would be an ``SDFH`` scan flop or an ``ICGx1`` clock gate.

The site is ``asap7sc7p5t``, 0.054 um wide and 0.270 um high, on a 0.001 um
grid. Setup is timed at SS, hold at FF, and TT is the typical corner. LVT is
the primary threshold and SLVT the second. Synthesis and the stages read only
these two, and RVT stays unused. The SLVT share of standard cells is
held to at most 35%, the specification's limit, by ``make check-vt`` (1.2%,
502 cells, in ``signoff-5``).

Cell lists
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - List
     - Cells
     - Use and reason
   * - don't use
     - 138 cells matching the patterns below
     - barred in synthesis and in every layout stage
   * - layout only
     - ``HB1xp67`` to ``HB4xp67`` in each threshold (12 cells)
     - barred in synthesis only, so the delay cells are left to the layout's
       repairs. The patterns ``TAPCELL*``, ``FILLER*`` and ``DECAP*`` of the
       list match no cell of the Liberty.
   * - clock buffers
     - ``BUFx4``, ``BUFx8``, ``BUFx12f``, ``BUFx16f`` (LVT)
     - buffer list of the tree, with ``BUFx16f`` as the root buffer. The
       sizes have no recorded reason.
   * - clock inverters
     - ``CKINVDCx5p33``, ``CKINVDCx8``, ``CKINVDCx12`` (LVT)
     - written to ``clock_cells.txt``, not given to the tree
   * - hold cells
     - ``HB1xp67`` to ``HB4xp67`` and ``BUFx2`` (LVT)
     - written to ``hold_cells.txt``, not given to the hold repair
   * - tie cells
     - ``TIEHIx1`` (pin ``H``), ``TIELOx1`` (pin ``L``) (LVT)
     - ties of synthesis. The floorplan gives every load a tie of its own
       with ``repair_tie_fanout`` once the macros are placed.
   * - tap
     - ``TAPCELL_ASAP7_75t_L``
     - tap and end cap. The setup states a reach of 30 um, which no stage
       reads, and the block's tap distance applies.
   * - scan pairs
     - ``DFFHQNx1`` to ``DFFHQNx3`` with ``SDFHx1`` to ``SDFHx3`` in each
       threshold
     - the scan swap. Twins have the same clock, data and output pins, so the
       swap keeps the instance's name and nets and adds ``SE`` and ``SI``.

==================  =====  ===========================================================
Barred pattern      Cells  Reason
==================  =====  ===========================================================
``DFFHQx4_*``       3      no scan twin, so plain flops must map to ``DFFHQN``, which
                           ``SDFH`` replaces
``DFFLQ*``          12     falling-edge flop, with no use in a rising-edge design
``DHL*``, ``DLL*``  18     latches, none is intended
``*xp33_*``         90     weakest drive, about twice the output slew of the ``xp5``
                           twin at SS
``*xp25_*``         9      weakest drive of the complex gates
``*xp2_*``          6      five-input gates with the weakest drive
==================  =====  ===========================================================

The counts are those of the installed kit over the three thresholds.

Layers and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry power only.
The pitches and widths below are read from the technology LEF.

=====  ==========  ========  ========  ===============================================
Layer  Direction   Pitch um  Width um  Use
=====  ==========  ========  ========  ===============================================
M1     vertical    0.036     0.018     supply rails
M2     horizontal  0.036     0.018     signals, supply rails
M3     vertical    0.036     0.018     signals
M4     horizontal  0.048     0.024     signals, clocks, pins, macro pins and supply
M5     vertical    0.048     0.024     signals, clocks, pins, supply straps
M6     horizontal  0.064     0.032     signals, clocks, pins, supply straps
M7     vertical    0.064     0.032     signals, clocks, supply straps outside the
                                       reserved bands
M8     horizontal  0.080     0.040     supply mesh
M9     vertical    0.080     0.040     supply mesh and supply pins
=====  ==========  ========  ========  ===============================================

The kit gives M8 and M9 no resistance, and the grid analysis stops without one.
The technology setup therefore sets 8.4 and 8.9 ohm/um, which the flow applies
after the RC table.

The chip top takes a third of the block's M7 tracks for the RF sample buses and
fabric that cross the block (specification, section "Routing layers and power"). The
technology setup states the share (``tech(m7_reserved_share)``, 1/3), and the
block gives the period in tracks (``block(m7_period)``, 96). In each period the
floorplan covers the first ``ceil(96 / 3)`` = 32 tracks with an M7 obstruction
over the die's full height, and the last period keeps what is left of it. Such
a band takes neither signals nor the grid, and the M7 straps stand in the
middle of the free part of each period. ``signoff-5`` reserved 938 of 2,794
tracks (33.6%) in 30 bands. ``make check-floorplan`` counts the tracks whose
centre lies in a full-height M7 obstruction and fails below a third, and it
fails on any supply shape on M7 inside a band.

A block's settings may only tighten the technology setup. A block may bar more
cells, reserve a larger share of M7 or route on fewer layers, never the
reverse. The share is rounded up to whole tracks in each period, so a period
that three does not divide reserves more than a third. The floorplan check
requires signals on exactly M2 to M7, at least a third of M7 and no scan flop
or clock gate among the barred cells.

Block settings
--------------

Every setting of one block stands in ``flow/BLOCK``. ``setup.tcl`` holds the
numbers in the array ``block`` and sources ``margins.tcl``. The other files are
procedures and commands that the stages source at their place in the flow.

.. list-table::
   :header-rows: 1
   :widths: 16 22 37 25

   * - File
     - Sourced by
     - Content
     - A new block
   * - ``setup.tcl``
     - ``common.tcl``, the checks
     - every number of the block
     - must write
   * - ``margins.tcl``
     - ``setup.tcl``, ``make check-margins``
     - setup margins of placement, clock tree and routing
     - must measure (section Stage margins)
   * - ``floorplan.tcl``
     - floorplan stage
     - core size, macro placement, taps, tie cells, halos, M7 reservation
     - must write, the macro arrangement is the block's own
   * - ``pins.tcl``
     - floorplan stage
     - pins by edge
     - must write or adapt
   * - ``scan.tcl``
     - floorplan (swap) and placement (stitch) stages
     - scan swap and chain stitch
     - must adapt. It expects exactly four flops outside the chains and the
       clocks ``clk`` and ``pclk``.
   * - ``pdn.tcl``
     - floorplan stage
     - supply grid
     - can copy while the M7 reservation and the macro stay
   * - ``clock.tcl``
     - clock tree stage
     - tree build, constraints read again
     - can copy
   * - ``eco.tcl``
     - ECO stage
     - repair on extracted wires
     - can copy

The settings of ``setup.tcl`` follow, by stage. Where a value was neither
derived nor compared with another, its row says so and names the runs that
used it, and a new block may choose such a value afresh.

.. list-table:: Outline and macros
   :header-rows: 1
   :widths: 20 18 10 52

   * - Setting
     - Value
     - Unit
     - Reason
   * - ``top``
     - ``e5acq``
     -
     - top module that the floorplan stage links
   * - ``macro``
     - ``fakeregfile_128x64``
     -
     - macro master, by which the floorplan, the macro grid and the clock
       checks find the macros
   * - ``utilization``
     - 0.52
     - fraction
     - the specification's starting utilization of scan-swapped cells, taps
       and macros (Design review, DR8). The floorplan check requires 52 +/-
       0.5% at global placement (52.01% in ``signoff-5``).
   * - ``aspect``
     - 1.4
     - width : height
     - the specification's outline (1.400 in ``signoff-5``)
   * - ``core_margin``
     - 2.16
     - um
     - die edge to core on each side, eight rows. 2.16 um is the least
       common multiple of the row height, the site width, the M1 to M3 pitch
       and the M4 and M5 pitch (8 rows, 40 sites, 60 and 45 tracks), so the
       core starts on the kit's tracks (``make_tracks.tcl``) in the same
       phase as the die. No other margin was tried.
   * - ``pin_channel``
     - 8.0
     - um
     - channel between the two macros of a group, which face each other with
       their pins (specification, section "Floorplan")
   * - ``halo_x``
     - ``pin_channel`` / 2
     - um
     - the halos of two facing macros fill the channel, so no row stays in it
   * - ``halo_y``
     - 1.08
     - um
     - keep-out above and below each macro, four rows. The macro has all its
       signal pins on one side edge (``fakeregfile_128x64.lef``), so no pin
       is reached from above or below. With ``south_rows`` it puts the south
       macros on the M4 grid. The count of four has no other recorded reason,
       and no other value was tried. No cell stood inside a keep-out in
       ``signoff-7`` and ``signoff-8``.
   * - ``apb_gap``
     - 24.0
     - um
     - gap in the middle of the north row that lets the APB pins and logic in
       (specification, section "Floorplan"). The gap is 4 um wider than the
       north pin span, and both are centred on the die, so the APB pins stand
       about 2 um clear of the macros on either side. The width has no other
       recorded reason and has not changed since the flow's first commit, so
       every layout of the run table was built with it.
   * - ``south_rows``
     - 4
     - rows
     - rows left under the south macros, because a DEF reader takes the core
       from the rows and would otherwise start it above them. Four is the
       fewest rows that, with the halo, put the macros on the M4 pitch that
       the floorplan check requires (2.16 + 1.08 + 4 x 0.27 = 4.32 um, 90
       pitches). The floorplan does not snap this row, so one to three rows
       would leave it off the grid.
   * - ``north_banks``
     - ``u_cur0 MY u_cur1 R0``
     - bank, orientation
     - current banks along the north edge, ``u_cur0`` mirrored with its pins
       east. No macro is rotated, because its pins are on M4, which runs
       horizontally. The floorplan check compares every orientation.
   * - ``south_banks``
     - ``u_prev0 MY u_prev1 R0 u_diff R0``
     - bank, orientation
     - previous and differential banks along the south edge, ``u_diff`` with a
       channel of its own
   * - ``pin_track_gap``
     - 0.018
     - um
     - each unmirrored macro moves west a site at a time until an M5 track runs
       this far outside its pin column. With the track over the pins,
       ``route-l4-1`` ended with 741 markers, and ``route-l4-2`` with none
       (record "Detailed routing at the macro pins").
   * - ``tap_distance``
     - 25
     - um
     - distance of the tap checkerboard, the kit's own value
       (``openRoad/tapcell.tcl``). The kit's design rule manual allows at
       most 30 um from a device to a tap of its well (ACTIVE.LUP.1), and the
       sign-off command's placement check holds every cell to that reach. The
       check passed in every sign-off run, ``signoff-7`` and ``signoff-8``
       among them.
   * - ``m7_period``
     - 96
     - M7 tracks
     - period of the M7 reservation, 32 tracks reserved in each. The M7 strap
       pitch is one period and the M9 pitch two. 96 is a multiple of three,
       so every full period reserves exactly a third. The free part of 64
       tracks (4.096 um) holds the M7 supply pair, 1.588 um wide, with 1.25 um
       to each band, where the wide-metal spacing of M7 is 0.072 um. Why 96
       was chosen over another multiple of three is not recorded, and no other
       period was tried. With it the grid dropped 1.46% in ``signoff-5`` and
       ``signoff-7``.

.. list-table:: Pins, scan and placement
   :header-rows: 1
   :widths: 20 28 10 42

   * - Setting
     - Value
     - Unit
     - Reason
   * - ``pins,west``
     - ``cor_valid cor_ready cor_data*``
     - port patterns
     - correlator stream on the west edge (specification)
   * - ``pins,east``
     - ``pk_valid pk_ready pk_data*``
     - port patterns
     - peak report on the east edge
   * - ``pins,north``
     - ``pclk presetn apb_*``
     - port patterns
     - APB on the north edge
   * - ``pins,south``
     - ``clk rst_n scan_en scan_in* scan_out*``
     - port patterns
     - core clock, reset and scan on the south edge
   * - ``pin_span,east``, ``pin_span,north``, ``pin_span,south``
     - 40.0, 20.0, 40.0
     - um
     - length of the edge, centred on its middle, that the pins may use.
       Centred spans keep the ports near the logic that takes them: the peak
       report faces the merge at mid-height on the east edge, between the two
       macro rows, and the APB ports fall inside the APB gap. The lengths and
       the south span have no other recorded reason, and none was varied. In ``signoff-7`` all 442 ports were on their edge
       and every port budget was met.
   * - ``chains``
     - 16
     - chains
     - the specification's chain count, 15 on ``clk`` and the last on ``pclk``
   * - ``place_density``
     - 0.60
     - fraction
     - target density of global placement, the kit's default
       (``PLACE_DENSITY`` in the platform's ``config.mk``). It has not
       changed since the flow's first commit, so every placement of the run
       table used it, and no other density was tried. Global placement ended
       at an overflow of 0.099 to 0.0995 in every run that records one.

.. list-table:: Clock tree, routing and ECO
   :header-rows: 1
   :widths: 22 22 8 48

   * - Setting
     - Value
     - Unit
     - Reason
   * - ``cts_cluster``
     - 24
     - sinks
     - leaf cluster size. It has stood unchanged since the clock tree stage
       was first committed and was never varied, so it has no recorded reason
       beyond the trees built with it. In ``signoff-7`` and ``signoff-8`` the
       ``clk`` tree of 8,588 sinks ended at a skew of 16.1 ps at SS and
       11.8 ps at FF (``make check-clock``).
   * - ``cts_max_skew``
     - 20
     - ps
     - the tree's own limit, 10 ps under the 30 ps that synthesis and
       placement set aside for the tree and that ``make check-clock`` allows,
       to leave room for what routing adds. Built to 30 ps, the tree of
       ``eco-l4-5`` ended at 31.4 ps at SS (record "Third review").
   * - ``cts_max_slew``
     - 50
     - ps
     - sink slew limit, under the sign-off command's bar of 60 ps at the
       registers' clock pins, which it measures at TT on this kit. The only
       recorded slew is 23.7 ps at TT (``signoff-1``), and the bar has held in
       every sign-off run. The 10 ps between limit and bar has no recorded
       reason, and no other limit was tried.
   * - ``macro_clock_offset``
     - 30
     - ps
     - the stage stops if a macro clock pin lies further from the register
       mean than a port register may (record "Clock tree"). The worst macro
       pin of ``cts-l4-6`` lay -7.9 ps off at SS.
   * - ``cts_hold_margin``
     - 10
     - ps
     - hold repair of the clock tree stage at FF, on placement estimates. The
       first flow repaired to 5 ps here (+5.3 ps with 3,222 hold buffers in
       ``cts-l4-4``), and every run from ``cts-l4-5`` on used 10 ps (3,604
       buffers, record "Clock tree"). No record gives the reason for the
       change, and the two values were not compared on one netlist. The hold
       that routing takes from this repair has not been measured, because
       ``make check-margins`` judges setup only.
   * - ``grt_adjust,M2``, ``grt_adjust,upper``
     - 0.5, 0.3
     - fraction
     - global routing capacity adjustment of M2 and of M3 to M7, both above
       the kit's 0.25 on every layer (``fastroute.tcl``). Neither value has a
       recorded reason, and neither was varied. Every global route of the run
       table left no overflow. In ``route-l4-1`` and ``route-l4-2`` two gcell
       edges went over the adjusted capacity with free tracks left (record
       "Detailed routing at the macro pins"), and ``signoff-7`` and
       ``signoff-8`` have no routing markers.
   * - ``route_hold_margin``
     - 5
     - ps
     - hold repair of the routing stage at FF, on global-route estimates,
       unchanged since the stage was first committed and never varied. In
       ``eco-l4-6`` the input ports kept only 4.2 ps at sign-off after this
       repair and the ECO's 2 ps. The ECO margin was raised to 10 ps rather
       than this one (record "Third review"), so the final hold rests on the
       ECO.
   * - ``fillers``
     - ``FILLER`` and ``FILLERxp5``, LVT and SLVT
     - cells
     - ``route-l4-1`` stopped at filler placement without an SLVT filler
       (record "Detailed routing at the macro pins")
   * - ``eco_setup_margin``
     - 0
     - ps
     - the ECO repairs setup to zero slack. It times extracted wires, as the
       finish stage and the sign-off command do, so no later estimate is left
       to cover, and the flow's extracted setup lay within 5 ps of the sign-off
       command's in ``finish-l4-1`` and ``finish-l4-2`` (record "Layout
       sign-off checks"). The repair has never had an endpoint to work on,
       because setup at SS was +71.4 ps or more in every ECO run of the run
       table and +95.1 ps in ``signoff-7``. No other value was tried.
   * - ``eco_hold_margin``
     - 10
     - ps
     - the sign-off command read 0.6 ps less hold than the flow's extracted
       timing on an input register (``eco-l4-2``), and the more even tree of
       ``eco-l4-6`` left the input ports 4.2 ps at FF. Repaired to 10 ps,
       ``eco-l4-7`` has 11.1 ps (record "Third review").
   * - ``place_setup_margin``, ``cts_setup_margin``, ``route_setup_margin``
     - 85, 40, 10
     - ps
     - in ``margins.tcl`` (section Stage margins)

Floorplan
~~~~~~~~~

``floorplan.tcl`` takes the cell area from the netlist, counts every flop at
the area of its scan twin and every tie cell once for each pin that it drives,
and adds the macros. The core is sized for the target utilization, the die
around it to the aspect with the core margin on every side, the core height
rounded down to whole rows and its width to whole sites. The outline is built,
the taps are inserted, and the core is sized again with the taps until the
utilization lies within a relative 0.2% of the target, at most six times. The row height
sets the step, about 0.1% of utilization.

The macros are placed by lane and bank, which the script reads from their
instance names. The current banks stand along the north edge, with the lane
groups spread evenly on either side of the APB gap, and the previous and
differential banks along the south edge above the rows left under them. Every
group is flush with both ends of its span, so no short row stays beside a macro
at the core edge. Macro origins are snapped to the site width across and the
M4 pitch up, and every macro is fixed. Rows in the pin channels and in gaps
narrower than two halos are cut away by the tap insertion, so every row piece
that is left gets taps. The ties are then split per load, the halos set and the
M7 reservation laid out. The stage prints the cell, macro and tap areas with the
core size and utilization of each round, and the reserved share of M7.
``signoff-5`` built a die of 178.8 x 127.7 um with 1,761 taps.

Pins
~~~~

The 258 pins of the correlator stream are spread evenly over the west edge,
4 um clear of each corner and alternating between M4 and M6, to keep the pin
density low there. The other edges get their pins in a span centred on the edge
(``pin_span``), on M4 and M6 on the east edge and on M5 on the north and
south edges, 4 um clear of the corners. Every signal port must
match the pattern of one edge, because the floorplan check fails on a port of
none. All 442 ports were on their edge in ``signoff-5``.

Supply grid
~~~~~~~~~~~

``pdn.tcl`` connects ``VDD`` and ``VSS`` globally and builds one grid for the
core, with its pins on M9, and one for the macros. The widths and pitches have
no recorded reason beyond the grid's result, a static drop of 1.46% against the
specification's 2% (``signoff-5``).

======  ==========================================  ========  ========  =============  ========
Layer   Shape                                       Width um  Space um  Pitch um       Offset um
======  ==========================================  ========  ========  =============  ========
M1, M2  rails on the rows                           0.018
M5      straps                                      0.12      0.072     5.4            0.3
M6      straps                                      0.288     0.096     5.4            0.513
M7      VDD and VSS pair, centred in the free part  0.544     0.5       one period     computed
        of each reservation period
M8      mesh                                        1.6       1.6       10.8           2.0
M9      mesh and supply pins                        1.6       1.6       two periods    3.0
======  ==========================================  ========  ========  =============  ========

The rails connect to M5 through the layers between them, and M5 to M6, M6 to
M7, M7 to M8 and M8 to M9 in turn. The cuts between M6 and M7 are spread to a
pitch of 0.078 um and those between M8 and M9 to 0.114 um, because the default
via arrays break the kit's cut spacing rules above M6. The macros' own M4
supply stripes are strapped from M5 inside their halos.

Clock tree
~~~~~~~~~~

``clock.tcl`` estimates clock wires as M5, because the trunks run on M5 and
M6. It builds the tree from the clock buffers of the technology setup, with
the cluster size, skew and sink slew of the block settings, and takes the
macros' clock pins as ordinary sinks beside the registers. On ``cts-l4-4``
they arrived between 208.6 and 216.2 ps at SS against a register mean of
215 ps, so no separate macro tree was needed (record "Clock tree"). The
constraints are then read again, with ``::clock_tree_built`` set, so that the
port budgets count from the mean arrival of the built tree.

Scan
~~~~

``scan_swap`` runs in the floorplan stage. It replaces every flop that has a
scan twin and stops unless exactly four flops are left, each with an
asynchronous reset. These are the reset synchronizer flops, which the
specification keeps outside the chains. ``scan_stitch`` runs after global
placement. It finds each scan flop's clock port, cuts the ``clk`` flops into
15 chains of nearly equal length by their position from west to east and puts
the ``pclk`` flops on chain 15. A chain runs up the west half of its group and
down the east half, so it starts and ends near its ports on the south edge. A
synchronizer's first stage is kept off the end of a chain. The chains are
listed in ``reports/scan_chains.txt``, which the scan shift check reads.

A new block
-----------

A block is brought up in this order.

#. Name the block in the Makefile (``BLOCK``), list its RTL in
   ``design.json``, and write its constraints as
   ``constraints/BLOCK_func.sdc`` and ``constraints/BLOCK_shift.sdc`` and its
   sign-off configuration as ``signoff/BLOCK.toml``.
#. Copy ``flow/e5acq`` to ``flow/BLOCK``. Write ``setup.tcl``,
   ``floorplan.tcl`` and ``pins.tcl``, adapt ``scan.tcl`` and ``pdn.tcl``, and
   keep this block's margins for a start.
#. Set the specification's targets in ``scripts/check_floorplan.tcl`` and the
   clock limits in ``scripts/check_clock.tcl``, which hold this block's.
#. Run ``make`` and ``make check-floorplan`` until outline, macros, pins and
   chains are as planned.
#. Run ``make finish`` and ``make check-rc``, and fit the RC table again
   where it misses (section Layer RC table).
#. Measure the stage margins with ``make check-margins`` over a few runs and
   set them (section Stage margins).
#. Run ``make signoff``.

The technology setup stays as it is unless the kit changes.

Layer RC table
--------------

The placement and global-route estimates take their resistance and capacitance
from ``flow/asap7_rc.tcl``, which every stage sources in ``timing_setup``. The
kit's own values come from a fit over other designs, and on ``finish-l4-2``
seven of them missed extraction by more than 10%, M2 resistance by +55.7%
(record "Layer RC correlation").

``make rc-table`` writes the table from the finished layout in ``build/pnr``.
It extracts ``6_finish`` with the kit's rules, after restoring the kit's via
resistances, which extraction takes from ``set_layer_rc``, and writes the
routed DEF and the SPEF to ``build/corr/rc_table``. For every routed signal net
longer than 20 um the extracted total resistance is fitted by least squares to
the net's length on each layer and its via count on each cut layer, and the
total capacitance to its layer lengths alone. The table holds:

* the fitted resistance and capacitance per um of M2 to M7,
* the rules' own resistance of M1, M8 and M9, which carry no signal,
* the kit's resistance per cut of V1 to V8,
* the placement estimate (``set_wire_rc``) of signal and clock wire, the
  extracted total of the same nets over their routed length, vias included.

Resistance is in kohm/um and capacitance in fF/um. The script stops when a
signal layer carries less than 1,000 um of wire or its capacitance has a
standard error above 5%. It overwrites the committed table, and only this
target rewrites it.

The committed table was fitted on ``corr-l4-4``, over 4,393 nets. The first
fit, on ``finish-l4-2``, moved the layout, and the M4 capacitance of the trial
runs came out 4% to 9% below it, so the table was fitted again on
``corr-l4-4`` and ``corr-l4-5`` was run with it. Every layer value of
``corr-l4-5`` lay within 4.3% of extraction, and ``signoff-5`` passed with 22 of 22 values within 10%
and a median path delay error of +0.60%.

``make check-rc`` extracts the finished layout afresh and fails when any value
of the table lies more than 10% from the fit, when the flow's own setup does
not apply the table, or when the median delay error of the 1,000 worst setup
paths at SS, global-route estimate against extraction, exceeds 5%. Path delay
runs from the launching clock pin, or from the input port, to the endpoint. The
record is written to ``build/corr/rc_correlation.txt``. ``make test-check-rc``
raises the M5 capacitance of the table by 30% and must fail on that layer.

The table must be fitted again after a change of the kit, of the signal layers
or of the M7 reservation, and for a new floorplan, because the capacitance fit
moved by up to 9% on M4 between layouts of the same netlist (``finish-l4-2``
against the ``corr`` runs). The order is:
``make finish``, ``make rc-table``, ``make finish`` again (the new table redoes
every stage), then ``make check-rc``, and a second fit where the layout has
moved as far as it did here. The table is shared by every block of the flow,
so a new table changes the inputs of this block's stages too.

Only setup paths at SS are compared. The check times in one corner, as the
sign-off command does, while the stages from the clock tree on load two, and
the port budgets take their reference pin from the corners loaded, so the
worst extracted slack of ``corr-l4-5`` read 85.6 ps in the check and 95.7 ps
in the finish stage.

Stage margins
-------------

Placement, clock tree and routing each repair setup to a margin of their own,
set in ``flow/BLOCK/margins.tcl``. A margin must cover the slack that the
endpoints lose to the next stage before that stage repairs them again.

``make check-margins`` times the saved databases as their stages timed them
and writes the endpoint slacks of each view to ``build/corr/margins``:

======  ====================================  ==========================================
Margin  End of the stage, after its repair    Start of the next stage, before its repair
======  ====================================  ==========================================
place   ``2_place``, placement estimate,      ``3_1_tree``, tree built, placement
        ideal clocks                          estimate
cts     ``3_cts``, placement estimate         ``4_1_global``, first global route
route   ``4_route``, global-route estimate    ``4_route`` with ``eco_before.spef``,
                                              extracted before the ECO
======  ====================================  ==========================================

For the 1,000 worst endpoints at the end of a stage, the loss is their slack
there less their slack at the start of the next. The check fails when the
largest loss exceeds the margin, when ``setup.tcl`` gives the flow another
margin than the file checked, when a stage's ``repair_timing -setup`` does not
pass its margin, and when a view of a stage's end differs from that stage's
report by more than 1 ps. The start of each stage is taken before its repair,
because a repair also resizes for area wherever slack lies above its own
margin, and a loss between two repaired ends grows with the margin that it is
meant to stay under. The record is written to ``build/corr/stage_margins.txt``.
``make test-check-margins`` runs with a clock tree margin of 10 ps and must
fail.

The committed margins were set on the trial runs ``corr-l4-1`` to
``corr-l4-5``, made from the netlist of ``finish-l4-2`` with the calibrated
table (record "Stage margins"). The row of ``signoff-5`` is the check on the
signed-off layout.

=================  ==============  ===========  ===========  ===========
Run                Margins used    Loss, place  Loss, cts    Loss, route
=================  ==============  ===========  ===========  ===========
``finish-l4-2``    0, 20, 10       not saved    33.2         6.9
``corr-l4-1``      60, 65, 10      68.4         22.8         1.7
``corr-l4-3``      75, 40, 10      69.1         26.2         3.8
``corr-l4-4``      85, 40, 10      66.4         30.8         3.4
``corr-l4-5``      85, 40, 10      65.7         31.3         5.3
``signoff-5``      85, 40, 10      64.5         28.1         8.2
Margin set                         85           40           10
=================  ==============  ===========  ===========  ===========

Losses are in ps. The placement margin covers the derates that the built tree
brings on the clock latency at both ends of every path (a register mean of
208.5 ps at SS in ``cts-l4-6``) and the port buffers of the clock tree stage. The clock tree margin covers the detours of
the lane buses on M5 and M6 over the macro pins, where M7 is reserved. The
routing margin covers the global-route estimate, which reads pessimistic on
median against extraction, and the few registers of the differential path that
lose to it.

For a new block the rule is the one these values follow. Fit the RC table
first, because the losses depend on the estimates. Run the flow to the finish
a few times with trial margins and run ``make check-margins`` on each.
Set every margin at least 20% above the largest loss seen, and measure again
after a new synthesis, because the losses come from one netlist. The check
must pass on the run that is signed off. Hold margins and the ECO margins are
not judged by the check.

ECO stage
---------

The ECO stage works on extracted wires. It saves the routed database as
``5_eco`` first, because extraction can drop the patches of the detailed
route, extracts with the kit's rules into ``eco_before.spef``, reads the
constraints after the parasitics and writes the ``eco_before`` reports. The
block's ``eco.tcl`` then prints the setup and hold slack, the slew and
capacitance violations, the markers of the detailed route and the cells beside
them, in lines that start with ``eco:``. The cells beside a marker are the
instance that the routing report names and the cells of the named net within
1 um of the marker. If setup and hold meet
their ECO margins, no slew or capacitance limit is broken and no cell lies
beside a marker, the stage prints ``eco: nothing to fix`` and the saved
database stands.

Otherwise it repairs in this order:

#. removes the fill and records every cell's master and origin,
#. releases ``scan_en`` and runs ``repair_design`` (slew, capacitance and
   fanout), a setup repair to ``block(eco_setup_margin)`` and a hold repair to
   ``block(eco_hold_margin)``, then holds ``scan_en`` again,
#. locks every cell that kept its master and place and is not beside a marker,
   pads the cells beside a marker by a site on each side and legalizes, so that
   only new, resized and marked cells move,
#. removes the wires of every net of a new, resized or moved cell and routes
   them again, with an incremental global route and a detailed route,
#. tears up and routes again the nets of any marker left, twice at most,
#. places the fill again, connects the supplies and checks supply pins and
   placement.

The stage then saves ``5_eco`` again, extracts into ``eco_after.spef`` and
writes the ``eco_after`` reports. The repair to 2 ps of hold added 206 hold
buffers in ``eco-l4-3``, and the repair to 10 ps added 1,261 in ``eco-l4-7``.
The marker spreading moved five cells and left the
layout without a marker in ``eco-l4-4`` (record "Second review: resets, aborts
and the hypothesis pair").

The ECO does not rebuild the clock tree or move the macros, pins or grid. It
times the functional mode only and does not fail on the slack that it
leaves. A marker that survives
both rounds stays for the finish stage to count, and the finish stage reports
it without stopping. The sign-off command judges timing, routing and DRC.

Functional ECO
--------------

A change asked for after release goes as a functional ECO on the released
database, so that ``rtl/``, ``constraints/`` and ``flow/`` stay as released and
make still rebuilds that database. ECO 1 (release 1.1) lives in ``eco/`` and
``eco.mk``, and builds under ``build/eco1``:

#. ``eco-sources`` copies ``rtl/`` and ``tb/`` and applies ``eco/rtl.patch``
   and ``eco/tb.patch`` with ``patch -p1``.
#. ``eco-synth`` synthesizes the patched copy with ``tools/synth.tcl`` and the
   1.0 settings.
#. ``eco-cone`` runs ``eco/cone.py`` on the 1.0 netlist and the new one. It
   lists the changed endpoints, proving with a SAT run of Yosys that an
   endpoint whose fan-in differs is really changed, and writes the gates of
   their cones with every pin tied to a cone net, a register's output or a
   port, and the old gates that only those endpoints read.
#. ``eco-stage`` runs ``eco/eco1.tcl`` on the 1.0 ``6_finish`` database and
   saves ``build/eco1/pnr/5_eco``. The script is described in the record "ECO
   1: STATUS.done".
#. ``eco-finish``, ``eco-views`` and ``eco-handoff`` run the 1.0 finish, GDS,
   abstract and timing view scripts with ``PNR_DIR`` set to
   ``build/eco1/pnr``.
#. ``eco-checks`` runs the floorplan and scan check, the reset structure,
   abstract, clock tree, SLVT share and scan shift checks and the four-state
   run on the ECO database and the patched copy.

Each of these has a stamp of its inputs' content under ``build/stamps``, the
1.0 final database and scan chain report among them, so a change of the 1.0
layout redoes the ECO. The ECO's sign-off configuration is
``signoff/e5acq_eco1.toml``. Its ``[frozen]`` table starts from the 1.0 final
DEF, and its goals bound the cells moved, added and removed and the nets routed
again.

Hand-off views
--------------

``make handoff`` writes the views for the chip top under ``build/handoff``.
The layout views come from the finished database ``6_finish``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``e5acq.gds``
     - the final DEF merged in KLayout with the kit's cell layouts. The
       register file keeps the pins and outline of its LEF as a black box. The
       merge fails if any standard cell comes without its layout.
   * - ``e5acq.lef``
     - abstract of the block: outline, pins and obstructions. On M7 it
       obstructs only outside the reserved bands, so the top can route over the
       bands.
   * - ``e5acq.v``
     - the final netlist, with the tap cells and without the fill
   * - ``e5acq_SS.lib``, ``e5acq_TT.lib``, ``e5acq_FF.lib``
     - timing model of the functional mode at each corner
   * - ``e5acq_SS.spef``, ``e5acq_TT.spef``, ``e5acq_FF.spef``
     - extraction with the kit's rules, one for each corner
   * - ``e5acq_func.sdc``, ``e5acq_shift.sdc``
     - the block's constraints as they stand
   * - ``e5acq_views.sdc``
     - the functional constraints without ``set_driving_cell``, from which the
       models are written

Each corner's Liberty and SPEF come from a session of their own, which reads
only that corner's libraries, extracts the final database, reads the SPEF and
then the constraints, so the port budgets take their reference as the sign-off
command does. The driving cell is left out of the constraints, because the
model would count it into every arc. The LEF and the netlist come from a
further session, and the GDS from ``make gds``.

The abstract and the three Liberty views are also committed under ``views/``
for integration. Their first line names the make target that wrote them, and
``make update-views`` copies them there after a change of the layout. Every
sign-off run compares the committed views with the ones that it has just
rebuilt (the ``rebuilt`` check, LEF byte for byte, Liberty within 1%). Two
checks of ``make signoff`` read the views themselves. ``make check-abstract``
holds the LEF to the M7 bands of the layout and to the block's own M7 shapes
in the GDS. ``make compare-views`` times one input and one output of each
interface through the SS view and flat on the layout, under the same clocks,
loads and derates, and allows 2 ps between the two.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Action
   * - ``make``
     - flow through placement, floorplan check, picture
   * - ``make tech``
     - technology setup
   * - ``make synth``
     - synthesis
   * - ``make counts``
     - synthesis with ``LANES`` 3 and 4, and the cell counts of both
   * - ``make floorplan``, ``place``, ``cts``, ``route``, ``eco``, ``finish``
     - the stage and every stage before it that is out of date
   * - ``make global-route``
     - global route alone after the clock tree, with its reports
   * - ``make eco-sources``, ``eco-synth``, ``eco-cone``, ``eco-stage``,
       ``eco-finish``, ``eco-views``, ``eco-handoff``
     - the steps of ECO 1 (see "Functional ECO"), each with the steps before
       it that are out of date
   * - ``make eco-bench``, ``eco-xcheck``, ``eco-checks``
     - the testbench, the four-state run and the project's own checks on ECO 1
   * - ``make eco-lib-compare``
     - the ECO's Liberty views against the committed 1.0 views, arc by arc
   * - ``make eco-update-views``
     - copies the ECO's abstract and Liberty views to ``views/eco1``
   * - ``make gds``
     - GDS
   * - ``make views``
     - LEF, netlist, Liberty and SPEF of each corner, SDC
   * - ``make handoff``
     - views and GDS under ``build/handoff``
   * - ``make update-views``
     - copies the abstract and the Liberty views to ``views/``
   * - ``make signoff``
     - hand-off and layout picture, the sign-off command, then
       ``check-floorplan``, ``own-checks``, ``check-abstract``,
       ``compare-views``, ``check-rc``, ``check-margins`` and ``xcheck``, which
       run even when the command fails; the same for the ECO, the grade, the
       low-power configuration and the derivative; then ``check-kit-bar``
   * - ``make check-abstract``
     - abstract LEF against the M7 bands and the block's M7 shapes
   * - ``make compare-views``
     - SS Liberty view against flat timing at six ports
   * - ``make layout-signoff``
     - the sign-off command's ``slack``, ``electrical`` and ``clocks`` checks
       (``LAYOUT_CHECKS``) on the finished layout
   * - ``make early``
     - the sign-off command's early check on ``2_place.def``
   * - ``make check-floorplan``
     - floorplan and scan check on ``2_1_global`` and ``2_place``
   * - ``make own-checks``
     - ``check-scan``, ``check-vt``, ``check-clock`` and ``check-resets``
   * - ``make check-kit-bar``
     - technology setup against the kit's don't-use list, and the cells of
       that class placed in the five finished layouts
   * - ``make rc-table``
     - new RC table from the finished layout
   * - ``make check-rc``
     - RC table against extraction
   * - ``make check-margins``
     - stage margins against the measured losses
   * - ``make picture``
     - picture of the placed design
   * - ``make layout-picture``
     - the README's picture of the finished layout
   * - ``make bench``, ``make xcheck``
     - testbench runs, four-state run
   * - ``make ci-front``, ``ci-flow``, ``ci-equiv``, ``ci-early``
     - the CI steps (Verification, "Continuous integration")
   * - ``make check-docs``
     - every document parsed, with warnings as errors
   * - ``make test-*``
     - each check on its faulty input, which it must fail
   * - ``make clean``
     - removes the technology setup, synthesis, layout and stamps

The own checks, ``rc-table``, ``check-rc`` and ``check-margins`` read the
finished layout as it stands and never start a stage of the flow, so they
follow ``make finish``. ``check-floorplan`` runs the flow through placement
when it is out of date.

==================  =================================  =======================================
Variable            Default                            Use
==================  =================================  =======================================
``THREADS``         8                                  threads of synthesis, every stage and
                                                       the sign-off command (section Thread
                                                       count)
``LANES``           the package's value                build a variant under ``build/*_lanesN``
``SDC``             ``constraints/BLOCK_func.sdc``     constraints of the flow
``CHECK_THREADS``   4                                  clock tree report, scan simulation
``CORR_THREADS``    4                                  RC and margin checks
``SIGNOFF_ARGS``    none                               extra arguments of the sign-off
                                                       command, such as ``--record``
``RC_TABLE``        ``flow/asap7_rc.tcl``              table that ``check-rc`` judges
``MARGINS``         ``flow/BLOCK/margins.tcl``         margins that ``check-margins`` judges
``RESET_DEF``       final DEF                          layout that ``check-resets`` reads
==================  =================================  =======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout rebuilt
the technology setup, synthesis, every layout stage, the GDS and the views in
8 minutes, then ran the sign-off command for 21 minutes and the project's own
checks for 6 (``signoff-2``, record "Whole sign-off runs").

Run table
---------

The run table ``runs/runs.csv`` lists the runs that decided something. A run is named
by its stage, ``l`` and the ``LANES`` value, and a count (``place-l4-3``), or
as ``corr-l4-N`` for the trial runs of the RC table and margins, ``signoff-N``
for the sign-off command and ``clean-1-STAGE`` for the stages of the first
clean rebuild. Timing is the flow's own, except in the sign-off rows and in
rows whose record says that the sign-off command measured them.

====================  ===================================================================
Column                Content
====================  ===================================================================
``run``               run name
``lanes``             ``LANES`` value
``stage``             last stage of the run
``cells``             standard cells without taps, fill or macros
``taps``              tap cells
``utilization_pct``   utilization of the core in percent
``wns_ps``            worst setup slack at SS in ps (synthesis rows: its own estimate)
``tns_ps``            total negative setup slack in ps
``hold_wns_ps``       worst hold slack at FF in ps
``overflow``          overflow of global placement (placement rows) or global routing
                      (routing rows)
``drc``               routing markers
``area_um2``          design area in um2, macros included
``record``            the record in ``runs/`` that discusses the run
====================  ===================================================================

An empty field was not recorded for that run.
