Timing constraints
==================

The engine is timed in two modes. In ``func`` the core runs at 1.0 GHz and APB
at 100 MHz, with ``scan_en`` low. In ``shift`` both clocks run at 100 MHz with
``scan_en`` high and both resets released. Each mode has its own SDC,
``constraints/e5acq_func.sdc`` and ``constraints/e5acq_shift.sdc``, and both are
listed as modes in ``signoff/e5acq.toml``, which includes the specification's
limits. The SDC is written in ps and fF, the units of the ASAP7 Liberty, while
``design.json`` and the sign-off configuration state times in ns.

Clocks
------

========  ========  ===============  ================  =================  ================
Clock     Port      ``func`` period  ``shift`` period  Setup uncertainty  Hold uncertainty
========  ========  ===============  ================  =================  ================
``clk``   ``clk``   1000 ps          10000 ps          30 ps              8 ps
``pclk``  ``pclk``  10000 ps         10000 ps          300 ps             8 ps
========  ========  ===============  ================  =================  ================

The two clocks are asynchronous in both modes. They are never placed in clock
groups, because that would remove the bound on the paths between them (see
Exceptions).

Setup is timed at sign-off at the kit's SS corner (0.63 V, 100 C) and hold at FF, with
TT timed as well. Every cell and net is derated by 5% early and late. The
register file ``fakeregfile_128x64`` has only a typical view, so its cell delays
are derated by 10% instead, and every slack on a path through it is an estimate.

Port budgets
------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``. Every
minimum delay is 0, so each port keeps its hold check.

====================  ==================================================  =====  =========  ==========  ====
Interface             Ports                                               Clock  Input max  Output max  Load
====================  ==================================================  =====  =========  ==========  ====
Correlator stream     ``cor_valid``, ``cor_data``, ``cor_ready``          clk    400 ps     400 ps      2 fF
Peak report           ``pk_ready``, ``pk_valid``, ``pk_data``             clk    550 ps     550 ps      5 fF
APB                   ``apb_psel``, ``apb_penable``, ``apb_pwrite``,      pclk   4500 ps    4500 ps     5 fF
                      ``apb_paddr``, ``apb_pwdata``, ``apb_prdata``,
                      ``apb_pready``, ``apb_pslverr``
Scan, chains 0 to 14  ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``  clk    400 ps     400 ps      2 fF
Scan, chain 15        ``scan_in[15]``, ``scan_out[15]``                   pclk   400 ps     400 ps      2 fF
Resets                ``rst_n``, ``presetn``                              none   bounded    none        none
====================  ==================================================  =====  =========  ==========  ====

In ``shift`` every port has 4000 ps in and out. Chain 15 and the APB ports
count from ``pclk``, and all others from ``clk``.

The time left inside the block for a port path is the period less the budget
and the setup margin:

==============================  ========  ========  ===========
Path                            Period    Budget    Inside
==============================  ========  ========  ===========
Correlator stream, ``func``     1000 ps   400 ps    570 ps
Peak report, ``func``           1000 ps   550 ps    420 ps
Other core ports, ``func``      1000 ps   400 ps    570 ps
APB, ``func``                   10000 ps  4500 ps   5200 ps
Core ports, ``shift``           10000 ps  4000 ps   5970 ps
APB and chain 15, ``shift``     10000 ps  4000 ps   5700 ps
==============================  ========  ========  ===========

The peak report's input gets the same budget as its outputs because the
allocator that drives ``pk_ready`` is across the die. The scan ports keep the
budget of the other ports in ``func`` even though they carry no function
there.

Port delays count from the mean clock arrival at the registers of their
clock, not from the clock port. The SDC sources ``/opt/signoff/sdc.tcl`` and
takes the clock and reference pin of every delay from ``at_mean_arrival``.
Before the clock tree is built this gives the ideal clock. The flow must
source the SDC again after clock tree synthesis, with ``::clock_tree_built``
set to 1 and ahead of timing repair, so that the delays are taken against a
register near the mean arrival of the built tree. Each input is named in the
delays of one clock only, because an input delay that has a reference pin
can't be replaced by one of another clock.

Exceptions
----------

Every exception has its reason written beside it in the SDC. None removes a
path from timing entirely.

===========================================  ======  ======================================================
Exception                                    Modes   Reason
===========================================  ======  ======================================================
``scan_en`` held at 0                        func    shift paths are timed in their own mode
``scan_en`` held at 1                        shift   every flop but the reset synchronizers is on a chain
``rst_n`` and ``presetn`` held at 1          shift   keeps the two synchronizer flops of each domain
                                                     released
``pclk`` to ``clk``, max 1000 ps, no hold    both    the held APB request is stable before the
                                                     synchronized request rises
``clk`` to ``pclk``, max 1000 ps, no hold    both    the held read data and error flag are stable before
                                                     the synchronized acknowledge rises
``rst_n`` and ``presetn``, max 1000 ps,      func    asserted asynchronously and released through the
no hold                                              two-flop reset synchronizers
===========================================  ======  ======================================================

Every bound uses ``-ignore_clock_latency``, so it holds the data path alone,
from the launching register or port to the capturing register, whatever the
two clock trees do. The bound of 1000 ps is one core period, the longest that
the specification allows for any ``set_max_delay``. The APB side loads the held
address, write data and direction at the ``pclk`` edge at which the request bit
rises, and changes them only after the acknowledge has been seen. An APB
reset leaves them as they are, because the core may still be answering the
request that the reset dropped. The
synchronized request rises no earlier than the second ``clk`` edge after that,
so data that settle within one core period are stable at the core's registers
for at least one cycle before the responder uses them. The answer path is the
same with the clocks exchanged. The read data and error flag are loaded at the
edge at which the acknowledge rises, and the APB side captures them two
``pclk`` edges later at the earliest, so the bound leaves most of a ``pclk``
cycle to spare.

The resets carry no input delay. They reach only the clear pins of the reset
synchronizers, whose recovery and removal are the only checks they meet, and
the release is ordered by the two synchronizer stages. The bound keeps the
assertion within one core period of the port.

Crossings
---------

The sign-off configuration lists each crossing with its scheme, and the
crossings check traces them in the final netlist. These are the only signals
that cross between ``clk`` and ``pclk``. ``shift`` has no entry for the resets,
because it holds them at 1 by case analysis.

=================================================  ============  ====================================  ======
Source                                             Scheme        Qualified by                          Modes
=================================================  ============  ====================================  ======
``rst_n``, ``presetn``                             reset         ``u_core_reset``, ``u_apb_reset``     func
``u_apb_if.request``                               synchroniser  ``u_regs.u_request_sync``             all
``u_regs.acknowledge``                             synchroniser  ``u_apb_if.u_acknowledge_sync``       all
``u_apb_if.address``, ``write``, ``write_data``    qualified     ``u_regs.u_request_sync.q``           all
``u_regs.read_data``, ``error``                    qualified     ``u_apb_if.u_acknowledge_sync.q``     all
=================================================  ============  ====================================  ======

Scan ports are listed as inserted, and ``scan_en`` is held at 0 when the final
netlist is compared with the RTL, because the chains exist only in the layout.
