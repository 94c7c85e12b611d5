Utilization at global placement
===============================

The core is sized for 52% utilization of the scan-swapped cells, the taps and
the macros (design review DR8). The floorplan script takes the cell area from
the netlist, counts every flop at the area of its scan twin and every tie cell
once for each pin that it drives, and sizes the core again with the taps of the
first outline until the rows settle within 0.1%.

In ``place-l4-1`` the timing-driven global placement also sized and buffered
cells, which added 120.5 um2 (2.08%) to the cell area, so the floorplan check
measured 52.70% on the DEF of global placement, over the bound of 52.5%.

Global placement now runs with ``-keep_resize_below_overflow 0``, so the
netlist reaches the stitch as synthesized and all repair follows it.

====================  ==========  ============
Run                   place-l4-1  place-l4-4
====================  ==========  ============
Utilization at GPL    52.70%      51.91%
Placed WNS            -3.7 ps     +44.0 ps
====================  ==========  ============

The rise in WNS is not from this change alone (record "Placement timing").
