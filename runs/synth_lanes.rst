Choice of LANES
===============

Both values of ``LANES`` were synthesized from the same RTL, the value 3 from a
copy of ``acq_pkg`` under ``build/syn_lanes3`` (``make counts``), and both were
placed with the same flow (``make place LANES=3``). The placed count excludes
tap cells, as the sign-off placement figure does.

=====  =================  ===============  =======  ==========
LANES  Synthesized cells  Registers        Placed   Taps
=====  =================  ===============  =======  ==========
3      26,958             6,806            28,754   1,880
4      34,545             8,628            36,816   1,761
=====  =================  ===============  =======  ==========

The placed count of ``LANES`` = 4 comes nearest 50,000, so 4 is recommended,
which is the value in the package. The clock tree stage adds about 3,800 cells
(556 clock buffers and 3,222 hold buffers in ``cts-l4-4``), which keeps 4 the
nearer value.

The counts follow the RTL, which changed during these runs. The first synthesis
gave 37,774 and 28,898 cells, and the second, with the synthesis derate of the
record "Placement timing", 37,969 and 28,916. The table holds the runs on the
latest RTL (``synth-l4-5``, ``synth-l3-4``, ``place-l4-7``, ``place-l3-4``).
