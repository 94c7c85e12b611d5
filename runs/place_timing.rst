Placement timing
================

With the netlist kept through global placement (``place-l4-2``), 20 endpoints
missed setup after ``repair_design`` and detailed placement, worst at the
17-bit sums of the peak metric and the saturating differential accumulators::

    g_lane[2].u_lane.u_peak.metric0[15]$_DFF_P_/D   -80.75 (VIOLATED)
    g_lane[1].u_lane.u_diff_path.diff[32]$_DFF_P_/D -20.39 (VIOLATED)

The worst path was a ripple carry of 16 full adders (FAx1) from
``u_diff_path.diff[32]`` to ``u_peak.metric0[15]``, 1020 ps of arrival against
940 ps required. Synthesis had estimated the clock met by 1 ps. A setup repair
(``repair_timing -setup``) now follows ``repair_design`` in the placement stage,
and it rebuilt these cones.

With ``LANES`` = 3 the same stage still missed by 153 ps (``place-l3-1``), on
the 16-bit saturating accumulation ``diff[11]``, again a ripple carry.
Synthesis now builds paths 5% longer than layout times them (section
Synthesis of the tools README). With four lanes that cost 0.4% of the
synthesized area, macros included.

==========================  ==========  ==========  ==========  ==========
Run                         place-l4-2  place-l4-3  place-l3-1  place-l3-2
==========================  ==========  ==========  ==========  ==========
Setup repair at placement   no          yes         yes         yes
Synthesis derate            no          no          no          yes
WNS                         -80.7 ps    +59.6 ps    -152.9 ps   -48.3 ps
TNS                         -361.9 ps   0           -1525.1 ps  -87.6 ps
==========================  ==========  ==========  ==========  ==========

On the latest RTL the chosen value, ``LANES`` = 4, places at +80.2 ps with no
failing endpoint (``place-l4-7``). Its worst paths are the 8 x 8 signed
products of the differential stage, one product in one cycle::

    g_lane[3].u_lane.u_diff_path.previous_round[9] -> products[30]   854.6 ps arrival, +80.2 ps
    g_lane[0].u_lane.u_diff_path.products[14]$_DFF_P_/D             +87.3 ps

An earlier RTL (``place-l4-6``) had its worst path from the first-block tag,
whose inverter drove 130 pins, through the 16-bit ripple carry of the coherent
sum, at +59.6 ps.

These reports are at SS with 5% derates, 10% on the macro, 30 ps setup
uncertainty and ideal clocks, on placement parasitics. A first clock tree run
on the same database (``cts-l4-4``) kept +62.6 ps of setup with propagated
clocks, again on the products, and repaired hold at FF to +5.3 ps with 3,222
buffers. Before repair the worst hold end was a scan input (SI) at -52.6 ps,
behind a short hop from the previous flop's QN. Routing was not run.
