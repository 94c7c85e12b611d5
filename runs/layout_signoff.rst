Layout sign-off checks
======================

The first finished layout (``finish-l4-1``) passed the slack and clocks checks
of the sign-off command, and failed electrical on one item::

    FAIL  electrical   12 of 13 items passed, 223 s
            fail port_buffers: 133 ports meet logic with no buffer or pad between:
            apb_paddr[2], apb_paddr[3], apb_paddr[4], apb_prdata[0], apb_prdata[10] and 128 more

No stage had put a cell of its own on the ports, so inputs fed gates directly
and outputs were driven by gates deep in the logic. The clock tree stage now
starts with ``buffer_ports``, which puts a ``BUFx2_ASAP7_75t_L`` on each port
that switches (315 inputs and 116 outputs). Left to choose, it took the
``HB1xp67`` delay cell, which is too weak for a port. The clocks, ``scan_en``
and the resets under case analysis get none.

The buffers moved setup slack up at every stage, because the repairs resized
the port paths afresh. On extracted wires one hold end then missed by 1.4 ps at
FF, and the ECO stage repaired it with 75 hold buffers and routed 158 nets
again without a marker. Before that layout the ECO stage had found nothing to
fix.

================================  ===========  ===========
Figure                            finish-l4-1  finish-l4-2
================================  ===========  ===========
Port buffers                      none         431
Setup WNS at SS, extracted        +102.7 ps    +117.9 ps
Hold WNS at FF, extracted         +2.2 ps      +8.3 ps
Setup slack, sign-off             +107.0 ps    +122.8 ps
Hold slack, sign-off              +1.8 ps      +7.6 ps
Routing markers                   0            0
Cells (no taps, fill or macros)   42,870       43,009
================================  ===========  ===========

The flow's extracted slack was within 5 ps of the sign-off command's in both
runs. On ``finish-l4-2`` the layout groups of the command passed: slack,
electrical, clocks, placement, routing, grid and macros. Its figures were a
clock skew of 26.7 ps, a port register skew of 15.3 ps, a clock pin slew of
23.7 ps at TT and a utilization of 54.87%. Hold binds at FF in both modes
(+7.6 ps), and the shift mode has the same hold slack as func. Antenna, power,
IR drop, DRC and LVS were not run.
