Views for integration
=====================

The abstract LEF and the Liberty views at SS, TT and FF are written by
``make views`` from the finished layout and committed under ``views/``. Each
sign-off run compares them with the views that it has just rebuilt (the
``rebuilt`` check). This record gives the two readings of the views that were
made once they were in: the abstract against the M7 reservation, and the SS
view against the block's flat timing.

Abstract and the M7 bands
-------------------------

The first abstract obstructed every used layer over the whole block.
``make check-abstract`` reads the LEF's obstructions against the M7 bands of
the layout and the block's own M7 shapes in the GDS. On the abstract of the
layout of ``signoff-6``, before the change::

    PASS  bands            30 bands, first 0.000 to 2.032 um, period [6.144] um, widths [0.634, 2.032, 2.048] um
    FAIL  m7_bands_clear   30 overlaps, first (0.000, 0.000) to (178.794, 127.710)
    PASS  m7_covered       2273 M7 shapes, 0 outside the obstructions
    PASS  other_layers     every other used metal obstructed over the whole block
    abstract: 1 failed

The abstract stage now writes M7 as 29 strips between the bands, with the
design rule width of a plain wire (0.032 um), and the check passes on every
layout since. On the layout of ``signoff-7``::

    PASS  m7_bands_clear   no M7 obstruction over a band
    PASS  m7_covered       2331 M7 shapes, 0 outside the obstructions
    PASS  m7_rule_width    design rule width 0.032 um, 58 wide M7 shapes, 0 within 0.072 um of a band
    PASS  other_layers     every other used metal obstructed over the whole block

OpenROAD reads the new LEF and finds 29 M7 obstructions with a design rule
width of 0.032 um. No top level has been routed over the block, so the use of
the bands by a router at the top is not shown.

SS view against flat timing
---------------------------

``make compare-views`` times one input and one output of each interface twice
under the same clocks, loads and derates, with no uncertainty and a zero
external delay. The flat side reads the routed layout with its SS parasitics.
The other side reads the SS view as the only cell of a wrapper. An input's
figure is the period less its slack, which is the time before the clock edge
at the block's pin by which the data must be at the port. An output's figure
is its arrival after that clock edge.

The first reading, on the layout ``eco-l4-5`` with ideal clocks and no derate
on the view, disagreed by up to 217 ps. Two causes explain it. The view holds the block's clock
insertion as a ``max_clock_tree_path`` arc, which a timer counts only with
propagated clocks. With those, the inputs agreed within 0.1 ps, and the
outputs still read 5% short (cor_ready 505.3 ps against 530.5 ps flat). The
view writes its output delays without the derate, which the top applies to the
view as to any cell. With the same 5% derate on both sides, every figure agrees.
On the layout of ``signoff-7``:

=================  ======  ==========  ==========  ==========
Port               Figure  Flat        View        Difference
=================  ======  ==========  ==========  ==========
``cor_data[0]``    setup   -44.5 ps    -44.6 ps    -0.1 ps
``cor_ready``      delay   559.3 ps    559.4 ps    +0.1 ps
``pk_ready``       setup   97.8 ps     97.8 ps     0.0 ps
``pk_data[0]``     delay   449.1 ps    449.3 ps    +0.2 ps
``apb_pwdata[0]``  setup   66.7 ps     66.7 ps     0.0 ps
``apb_prdata[0]``  delay   296.1 ps    296.2 ps    +0.1 ps
=================  ======  ==========  ==========  ==========

The check allows 2 ps and runs in ``make signoff``. With the TT view read in
place of the SS one it fails at five of the six ports, by 24 to 151 ps
(``make test-compare-views``). The sixth, ``cor_data[0]``, differs by only
0.6 ps there, because its setup figure is a difference of a data path and a
clock path that both shrink at TT. The TT and FF views were not compared with flat
timing, and the hold arcs were not read.
