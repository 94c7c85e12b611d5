Clock tree
==========

The tree is built on the placed design at SS and FF together, with M5 as the
clock wire estimate, a leaf cluster of 24 sinks, a skew limit of 30 ps and a
sink slew limit of 50 ps. The SDC is read again once the tree exists, so that
the port delays count from a register at the mean arrival. The skew limit was
later lowered to 20 ps (record "Third review").

Macro clock pins
----------------

The register file's clock pins were left on the register tree. The router's
tree builder took them as ordinary sinks, and on the placed design of
``cts-l4-4`` their arrivals at SS lay between 208.6 and 216.2 ps, against a
register mean of 215 ps. A separate macro tree, or disconnecting the pins for
the build, was therefore not needed. The stage measures every macro clock pin
against the register mean and stops if one lies further off than a port
register may (30 ps).

=============================  ==========  ==========
Figure (``cts-l4-6``)          SS          FF
=============================  ==========  ==========
Register mean arrival          208.5 ps    124.9 ps
Worst macro clock pin          -7.9 ps     +7.5 ps
Worst port register            -16.9 ps    -11.4 ps
Worst clock gate on a port     -89.0 ps    -53.0 ps
=============================  ==========  ==========

The clock gates of the lane input stages (``u_input_gate``) take
``cor_valid`` on their enable and are clocked about 90 ps ahead of the mean,
because the tree builder starts gated branches early to balance them. They are
listed apart from the registers.

Shift-mode hold
---------------

The functional SDC holds ``scan_en`` at 0. The scan data paths (QN to SI) are
still timed in that mode, and their hold at FF is repaired there. The enable's
own paths to the SE pins of the flops and clock gates are not. During every
repair (clock tree, global route, ECO) the flow releases the case analysis on
``scan_en`` and sets a false path for its setup only, which the 100 MHz shift
clock never binds, so hold from ``scan_en`` is repaired as in shift. The case
analysis is restored before the reports.

Hold repair at the clock tree added 3,604 buffers for a margin of 10 ps. Before
repair the worst end was an SI pin at -57.7 ps at FF.
