The kit's don't-use list
========================

The requirements (Flow bring-up) let the technology setup only tighten the
kit's cell lists. The installed platform's don't-use list bars
``*x1p*_ASAP7* *xp*_ASAP7*`` to ease congestion, and ``SDF* ICG*``. The setup
(``flow/tech.tcl``) does not read that list, and of the fractional-drive class
it bars only ``*xp33_*``, ``*xp25_*`` and ``*xp2_*``. It therefore lets back
in, in each threshold, the scan flops and clock gates that full scan and clock
gating need, and the 28 fractional-drive cells that the flow manual's
"Technology setup" names. ``make check-kit-bar`` fails on them, and the
pending list ``signoff/pending`` holds the miss under the key ``kit_bar``.
This record gives the cells of that class placed in each configuration and
the trial of the kit's list, ``kitbar-1``. The list stays as it is, and the
design is not signed off while it does.

Cells placed
------------

Run ``kitbar-check-1`` rebuilt the five layouts at 8 threads from an empty
build folder on 2026-12-22, with the flow of the commit that adds
``make check-kit-bar``, and ran the check on them. It read the five final DEFs against the kit's
list and LEF sizes, without taps, fillers and register files, and failed
(excerpt ``runs/kitbar_check_1.txt``). Each layout has the placed cells and
cell area of its sign-off in ``signoff-24``. The release-style run
``signoff-26`` of commit ``a172867`` rebuilt the same five layouts byte for
byte, and its ``make signoff`` ended with the same failure and figures
(``runs/signoff_26_excerpt.txt``).

==============  ============  =================  ========================  ====================
Configuration   Placed cells  Cell area, um2     Fractional-drive cells    Of them ``HB*xp67``
==============  ============  =================  ========================  ====================
``e5acq``       44,705        6,308.0            24,045 (1,724.4 um2)      7,103 (444.0 um2)
``e5acq_eco1``  44,782        6,313.9            24,087 (1,727.0 um2)      7,104 (444.1 um2)
``e5acq_1200``  46,754        6,420.6            26,312 (1,855.5 um2)      8,443 (514.2 um2)
``e5acq_lp``    39,922        5,959.4            19,467 (1,431.7 um2)      2,390 (150.1 um2)
``e5acq_l3``    31,200        4,678.8            15,208 (1,121.3 um2)      2,220 (134.8 um2)
==============  ============  =================  ========================  ====================

Every configuration places ``SDFHx1`` to ``SDFHx4`` and clock gates from
``ICGx1`` to ``ICGx8DC``, since the layout's repairs size both, and no
``SDFL``. The fillers include ``FILLERxp5``, which the kit's own fill list
names as well; the check counts neither class.

Trial ``kitbar-1``
------------------

``runs/kit_bar_trial.patch`` makes the setup read the kit's list and bar every
cell in it but the scan flops (``SDF*``) and clock gates (``ICG*``), and stop
when a cell that the kit bars stays usable without such an exception. Applied
to ``e558fae``, it bars 222 cells where the present list bars 138, and the
hold repair takes ``BUFx2`` and ``BUFx4`` in place of the delay cells. Every
configuration was laid out from synthesis at 8 threads
(``make handoff eco-handoff grade-handoff lp-handoff l3-handoff``). The slacks
are the flow's own final reports, not sign-off, and the run table lists the
layouts as ``kitbar-1-e5acq`` (at routing), ``kitbar-1-1200``,
``kitbar-1-lp`` and ``kitbar-1-l3``.

==============  =========================  ============  ==============  ===========  ==========
Configuration   Routing                    Placed cells  Cell area, um2  Setup, flow  Hold, flow
==============  =========================  ============  ==============  ===========  ==========
``e5acq``       745 markers, not finished  (none)        (none)          (none)       (none)
``e5acq_1200``  clean                      47,345        6,987.0         +38.3 ps     +8.6 ps
``e5acq_lp``    clean                      40,466        6,378.1         +97.3 ps     +9.5 ps
``e5acq_l3``    clean                      32,707        5,136.8         +128.5 ps    +11.3 ps
==============  =========================  ============  ==============  ===========  ==========

The released layouts have 6,420.6, 5,959.4 and 4,678.8 um2 of cells.

* Release 1.0's flow (its locked settings) left 745 markers after detailed
  routing, 742 of them on M4 and 622 of them against the supply wires, all
  along the pin edges of two register files (x = 55 and 111 um). Its routing stage had placed 6,453 hold buffers (4,361 ``BUFx2``
  and 2,092 ``BUFx4``), where the released layout's routing stage places 5,099
  delay cells. The ECO stage ended with 758 markers, and extraction refused
  the layout. ECO 1 builds on that database and was not run.
* The other three routed clean with their own settings, but each grew by 7 to
  10% of cell area. The low-power configuration's 6,378.1 um2 is above its
  goal of at most 6,000 um2, which the released layout meets with 5,959.4 um2.

Restoring the kit's list would thus leave release 1.0's locked flow without
a routed layout and the low-power configuration above its area goal. The
present list is kept.
