Layer RC correlation
====================

The pre-route estimates of the flow (``estimate_parasitics -placement`` and
``-global_routing``) take their resistance and capacitance from
``flow/asap7_rc.tcl``. ``make rc-table`` writes that table from the routed
block. The finished database is extracted with the kit's rules, and with the
kit's via resistances, which extraction takes from ``set_layer_rc`` and
sign-off takes from the kit. For every routed signal net longer than 20 um the
extracted total resistance is fitted by least squares to its length on each
layer and its via count on each cut layer, and the total capacitance to its
layer lengths alone. The table holds the fitted values of M2 to M7, the rules'
own resistance of M1, M8 and M9, which carry no signal, and the kit's
resistance per cut. The placement estimate (``set_wire_rc``) is the extracted
total of the same nets over their routed length, vias included.

``make check-rc`` extracts the final database afresh and fails when any of
these does not hold:

* each value of the table lies within 10% of the fit on that database;
* the flow's own timing setup applies the table;
* over the 1,000 worst setup endpoints at SS, the median of the path delay on
  the global-route estimate lies within 5% of that on extraction.

Path delay runs from the launching clock pin, or from the input port, to the
endpoint, so that the estimate of the clock tree stays out of it. The records
are written to ``build/corr/rc_correlation.txt``.

Kit values
----------

On ``finish-l4-2``, which the flow timed with the kit's ``setRC.tcl``, seven
values missed::

    FAIL  M2 resistance          46.23 ohm/um against 29.69 extracted, +55.7%
    FAIL  M2 capacitance         0.1845 fF/um against 0.2056 extracted, -10.2%
    FAIL  M3 resistance          36.33 ohm/um against 31.28 extracted, +16.1%
    FAIL  M4 resistance          20.31 ohm/um against 18.03 extracted, +12.6%
    FAIL  M4 capacitance         0.1894 fF/um against 0.1712 extracted, +10.6%
    FAIL  M6 capacitance         0.1761 fF/um against 0.1520 extracted, +15.9%
    FAIL  M7 capacitance         0.1470 fF/um against 0.1815 extracted, -19.0%

The kit's values come from a fit over other designs. Extraction gives each
layer the resistance of its rules (``RESOVER``), so the resistance misses are
the kit's own. The capacitance follows this block, whose lane buses run
mostly on M5 (68 mm of the 189 mm in long nets) and M6, with a third of M7
reserved for the chip top. The path delay still held, at a median of +0.99%,
because cells make most of each path's delay.

Calibrated table
----------------

The first table was fitted on ``finish-l4-2``. Five trial runs were then made
from the same netlist with the table and the stage margins in the flow
(``corr-l4-1`` to ``corr-l4-5``, record "Stage margins"). Their M4
capacitance came out 4% to 9% below the first fit, 0.1568 fF/um on
``corr-l4-4``, because the layout changed with the estimate. The table was
fitted again on ``corr-l4-4`` and committed, and ``corr-l4-5`` was run with it.

=====  ===========  ===========  ===========  ===========  ===========  ===========
Layer  R kit        R table      R extracted  C kit        C table      C extracted
       (ohm/um)     (ohm/um)     (ohm/um)     (fF/um)      (fF/um)      (fF/um)
=====  ===========  ===========  ===========  ===========  ===========  ===========
M2     46.23        29.69        29.68        0.1845       0.2051       0.2002
M3     36.33        31.28        31.28        0.1540       0.1545       0.1580
M4     20.31        18.04        18.03        0.1894       0.1568       0.1569
M5     19.30        18.99        18.99        0.1716       0.1718       0.1716
M6     11.86        11.88        11.88        0.1761       0.1553       0.1489
M7     12.53        12.51        12.51        0.1470       0.1779       0.1762
=====  ===========  ===========  ===========  ===========  ===========  ===========

The extracted columns are those of ``corr-l4-5``, on 4,403 nets. Each via
extracts 0.4% to 1.6% below its value per cut, because some vias have two
cuts.

================================  ===========  ===========  ===========
Figure                            finish-l4-2  finish-l4-2  corr-l4-5
                                  kit values   table        table
================================  ===========  ===========  ===========
Values within 10%                 15 of 22     22 of 22     22 of 22
Largest layer error               +55.7% (M2)  -8.4% (M4)   +4.3% (M6 C)
Median path delay error           +0.99%       +0.96%       +0.79%
5th to 95th percentile            +0.06% to    +0.03% to    +0.29% to
                                  +5.91%       +3.95%       +3.54%
Median slack, estimate less       -8.5 ps      -7.5 ps      -6.5 ps
extraction
================================  ===========  ===========  ===========

The check fails on ``finish-l4-2`` with the table, because the flow that made
that run still sources the kit's values::

    FAIL  flow setup             9 of 23 values differ from the table: M2 R 0.0462 against 0.0297, ...

A bad table
-----------

``make test-check-rc`` runs the check with the table's M5 capacitance set to
0.228 fF/um (``tests/cases/rc_table_m5_high.sed``), 30% above the fit. On
``corr-l4-5`` it failed on that layer::

    FAIL  M5 capacitance         0.2280 fF/um against 0.1716 extracted, +32.9%

The median delay error of that table was +1.08%, well inside its limit, so
only the layer check finds such a fault.

Not checked
-----------

Only setup paths at SS are compared, and hold at FF is not. The resistance of
M1, M8, M9, V7 and V8 is not measured, because no signal uses them. The
capacitance fit moves by up to 9% on M4 between layouts of the same netlist,
so a new floorplan needs ``make rc-table`` again. The check runs in one corner,
as sign-off does, and the stages from the clock tree on load two. The port
budgets take a reference pin from the corners loaded, so the worst extracted
slack of ``corr-l4-5`` reads 85.6 ps here and 95.7 ps in the finish stage, on
paths from ``pk_ready``.
