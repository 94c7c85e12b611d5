Detailed routing at the macro pins
==================================

The first detailed route (``route-l4-1``) ended with 741 markers after seven
rounds, and the router reported that the count no longer fell::

    Violations left: 276 Metal Spacing on M4, 212 Lef58SpacingEndOfLine on M4,
    152 Short on M4, 73 Lef58EolKeepOut on M4, 11 Cut Spacing on V4, ...
      18 at ( 63.01 27.42 ) - ( 63.06 28.67 ): an obstruction takes the tracks
      17 at ( 18.52 4.33 ) - ( 18.57 5.58 ): an obstruction takes the tracks

Every marker lay at the west edge of an unmirrored macro (``u_cur1``,
``u_prev1``, ``u_diff``), in the 76 nm between the pin column and the M4
obstruction, and the shorts were to the macro's own M4 supply stripes. The
mirrored macros, whose pins face east, had none. The macro pins are 24 nm
squares at the very edge, on the M4 tracks, but the macro's x position was
only snapped to the site grid. Where an M5 track lay over the pin column, the
router dropped its via inside the macro and ran M4 from there into the
obstruction's spacing.

The markers followed the position of the M5 tracks against the pins. With the
left edge 18 nm east of an M5 track (x mod 48 nm = 30 nm), the four macros so
placed were clean. At 24 nm there were 14 to 40 markers a macro, and at 36 nm
143 to 337.

The floorplan now moves each unmirrored macro west, one site at a time, until
an M5 track runs 18 nm outside its pin column (``block(pin_track_gap)``). No
macro moved by more than 0.38 um, and the mirrored macros stay where they were.
The whole flow was run again from the floorplan (``route-l4-2``).

==============================  ==========  ==========
Figure                          route-l4-1  route-l4-2
==============================  ==========  ==========
Markers after detailed route    741         0
Detailed route, wall time       70 s        28 s
Setup WNS at global route (SS)  +82.3 ps    +92.7 ps
Hold WNS at global route (FF)   +8.3 ps     +7.3 ps
Global route overflow           0           0
==============================  ==========  ==========

Global routing left no overflow in either run. Two gcell edges were over the
adjusted capacity of M2 (0.5) and the upper layers (0.3), with free tracks.
The route of ``route-l4-1`` also stopped at filler placement, because the
filler list had no SLVT filler (DPL-0050). The list now holds the LVT and SLVT
fillers.
