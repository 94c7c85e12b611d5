Mutation run
============

The sign-off command's mutation check draws 30 mutants over all modules of
``e5acq`` and 20 more in control logic, and runs the twelve testbench runs on
each. A mutant is caught when a run fails or hangs. The first run passed both
bars and left seven survivors.

=======  =======  ===  ======  ========================
Draw     Mutants  Bar  Caught  Survivors
=======  =======  ===  ======  ========================
all      30       26   28      23, 27
control  20       14   15      93, 95, 98, 103, 105
=======  =======  ===  ======  ========================

The survivors as the check's table gives them::

    23,all,survived,,"rtl/acq_diff.sv:51: bit 6 of 'signed'({value, 1'b0}) >>> shift' stuck at 0 in 'shifted <= -17'sd256', in the logic of g_lane[1].u_lane.u_diff_path.current_round ($le, pin A, bit 6 of 17)"
    27,all,survived,,rtl/acq_lane.sv:131: g_lane[2].u_lane.cur_read stuck at 1
    93,control,survived,,"rtl/acq_lane.sv:193: g_lane[0].u_lane.u_coh.rst inverted in 'diff_read | diff_write | rst', in the logic of g_lane[3].u_lane.u_diff_gate.enable"
    95,control,survived,,"rtl/acq_coh.sv:28: g_lane[0].u_lane.u_coh.rst inverted in 'sum_valid | rst', in the logic of g_lane[2].u_lane.u_coh.u_sum_gate.enable"
    98,control,survived,,rtl/acq_diff.sv:31: g_lane[0].u_lane.u_diff_path.g_gate[6].u_gate.enable stuck at 1
    103,control,survived,,"rtl/acq_lane.sv:257: u_sign_seq.flush stuck at 0 in '!flush', in the logic of g_lane[1].u_lane.u_peak.insert"
    105,control,survived,,"rtl/acq_lane.sv:132: g_lane[0].u_lane.first_interval[2] stuck at 0 in '!first_interval[2]', in the logic of g_lane[0].u_lane.prev_read"

The net ``g_lane[0].u_lane.u_coh.rst`` is the core reset that every lane
shares, so mutants 93 and 95 invert the reset term of one gate in lanes 3
and 2. Each survivor was judged against the RTL and the specification. Where
an input can change an output, the testbench was extended and the change was
applied by hand to a copy of the RTL under ``build/mut``, against which the
testbench was built and run. The RTL itself is unchanged.

Dispositions
------------

======  ==========================================================  ==============================
Mutant  Effect                                                      Disposition
======  ==========================================================  ==============================
23      lane 1 turns a rounded E5a hypothesis 1 I sum from -96 to   caught by
        -64 into -127                                               ``test=saturation,seed=7``
27      lane 2 reads its current banks in every cycle               not reachable
93      lane 3 differential bank gate open outside reset, shut in   not reachable
        reset
95      lane 2 coherent sum gate open outside reset, shut in reset  not reachable
98      lane 0 product sum gate always open                         not reachable
103     lane 1 inserts the beat at stage 11 during a flush          not reachable
105     lane 0 reads its previous banks in interval 0               not reachable
======  ==========================================================  ==============================

Mutant 23
~~~~~~~~~

The mutant clears bit 6 of the shifted sum before the lower saturation
compare of ``round_sum``, for the current sum in word 2 of lane 1's E5a bank
(hypothesis 1, I). A shifted value from -192 to -129 then compares as 64
lower and saturates, so a rounded value from -96 to -64 becomes -127. The
product with the previous interval's sum changes and with it the bin's
hypothesis 1 metric. The earlier runs had no lane 1 bin with such a sum among
the eight reported.

The ``saturation`` run now ends with 14 passes, one for each ``coh_shift``
from 0 to 13, with ``diff_shift`` 0 and two intervals. Each pass carries eight
bins, two in every lane, and all other bins are zero, so the eight bins make
up the report. A bin's I sums are ``(2m + 1) * 2**(coh_shift - 1)``, which
round half up, and its Q sums are one lower, with ``m`` taken from 127, 126,
-128, -129, -65, -97, 0 and -1 (at shift 0, ``m + 1`` and ``m``). These cover
both saturation limits, the range of the mutant and the rounding of small sums.
The lane of each point rotates with the shift. A block carries up to 127 on the
pilot alone, so both hypotheses and both sidebands have the same sum, and a
larger share is split with the data channel. Where a sum would pass 5,080,
``m`` is cut back to the largest multiple that fits. At shifts 14 and 15 no sum
reaches a boundary and every sum rounds to 0, which the earlier pass at shift
15 already checks.

On the copy with the mutant in lane 1 the run fails in the first of these
passes, at shift 0::

    [saturation] report beat 4: expected rank 4 bin 297 hyp 0 key 37250 last 0 tag 2e20549d,
    seen rank 4 bin 297 hyp 1 key 40226 last 0 tag 2e20549d

Bin 297 has I sums of -96 and Q sums of -97. The mutant saturates the E5a
hypothesis 1 I product from 96 x 96 to 127 x 96, which raises that metric from 37,250 to
40,226 and makes hypothesis 1 the reported one.

Mutant 103
~~~~~~~~~~

The mutant lets lane 1 insert the beat at stage 11 in the cycle in which the
abort's flush is high. The other lanes are unchanged and drop the beat. If that
beat is the dwell's last, lane 1 also raises its own ``insert_done`` and loads
its report list. Only lane 0's ``insert_done`` starts the merge, and lane 0
inserted nothing, so no report begins and ``pk_valid`` stays low. Lane 1's
list and report list are read only by the merge's pops. The next merge needs
lane 0 to insert a dwell's last beat again, which only a new pass can bring,
and every start pulses ``list_clear``, which empties both lists of every lane
before the pass's first beat. A core reset empties them too. No output can
differ.

The fault is real in lane 0, where a late insertion of the last beat would
start a report after the abort. The ``refused`` run now sweeps an abort across
that insertion. Each of seven passes holds back the dwell's last beat, writes
the abort two ``pclk`` cycles ahead and lets the beat go so that it is accepted
8 to 14 edges before the flush. The latency from the abort's setup phase to the
flush is taken from the run's earlier abort with the stream paused (14 edges at
``pclk_phase`` 1.29), and the run fails if the setup phase or the last beat
lands on any other edge than planned. At 11 edges the flush meets the
insertion. On a copy with the same change in lane 0 the run fails at that
offset::

    [refused] pk_valid high after it fell for the abort

On the copy with the mutant in lane 1, as drawn, every run passes.

Mutant 27
~~~~~~~~~

``cur_read`` gates only the read port of ``u_cur0`` and ``u_cur1``, whose
read data reaches ``u_coh.stored`` alone. That register is loaded at every edge
at which ``valid[2]`` is high, from the read of the edge before, when the same
beat stood at stage 1. For a beat outside block 0 that read is the same in both
designs. For a beat of block 0 the real design skips the read and the mutant
performs it, but the sum of block 0 takes the wiped value and ignores
``stored``. A read in a cycle without a beat at stage 1 changes the read
data, but no beat loads that value, because every load follows a read made for
its own beat. Writes are unchanged, so the memory contents are the same. No
output can differ.

Mutant 93
~~~~~~~~~

``u_diff_gate`` clocks only the differential bank macro, whose read and write
enables are ``diff_read`` and ``diff_write``. Both terms stay in the mutated
enable, so every edge that reads or writes the macro still reaches it. The
edges the mutant adds outside reset and the reset edges it drops carry neither
enable, and the macro does nothing on them. No output can differ.

Mutant 95
~~~~~~~~~

``u_sum_gate`` clocks the eight 16-bit coherent sums. The mutant clocks them
in every cycle outside reset and stops them in reset unless ``valid[3]`` is
high. The sums are read only by the current and previous bank writes and by
the rounding stage, each at an edge where ``valid[4]`` is high, so they always
see the value loaded one edge before, when ``valid[3]`` was high. That load
is the same in both designs, because its inputs (``wiped_held``, ``stored``
and ``first_block[3]``) are. Any other value, including the one held through
a reset, is overwritten before it is read. No output can differ.

Mutant 98
~~~~~~~~~

Gate 6 of the differential datapath clocks ``product_sum``, which only
``scaled`` reads at gate 7. Gate 7 opens at an edge only for a beat that
opened gate 6 at the edge before, so it always reads the value loaded then,
from the same products in both designs. The mutant only opens gate 6 more
often, and in reset both designs open it. No output can differ.

Mutant 105
~~~~~~~~~~

In lane 0 the mutant also reads the previous banks in the last block of
interval 0. Their read data reaches only ``u_diff_path.previous``, which
is loaded by gate 3 for a beat in the last block of interval 1 or later, from
that beat's own read one edge before. The extra reads leave the banks'
contents unchanged and are replaced by the next real read before any load.
Every gate of the datapath opens in reset, so a value loaded then moves down
the stages, and each stage is loaded again by a beat before the next one reads
it. No output can differ.

The five unreachable mutants 27, 93, 95, 98 and 105 were also put into one copy
of the RTL together, and all twelve runs pass on it.

Testbench changes
-----------------

The stimulus class of the reference model package can now set a bin's
coherent sums exactly (``set_sums``). The ``saturation`` run adds the rounding
passes and the ``refused`` run adds the abort sweep, and both watchdogs were
raised to match. The list of runs in ``design.json`` is unchanged.

=====================  =============  ============  ======  ======
Run                    Cycles before  Cycles after  Before  After
=====================  =============  ============  ======  ======
``refused``            58,357         95,107        0.36 s  0.89 s
``saturation``         29,539         104,319       0.20 s  1.41 s
all twelve runs                                     7.13 s  9.28 s
=====================  =============  ============  ======  ======

All twelve runs pass on the RTL. The times are wall-clock seconds of the
simulator's build on a shared machine, the later ones at a higher load than
the earlier ones, and stay well inside the 40 seconds allowed.

Open items
----------

The sign-off mutation check was not run again. With the draw unchanged, 29 of
30 mutants over all modules and 15 of 20 in control logic are expected to be
caught, with 27, 93, 95, 98, 103 and 105 left as survivors that no input can
reach. Their reasons above come from the RTL and are not a proof, and the
combined copy shows only that the twelve runs pass with them.

After the second review
-----------------------

The RTL changes of the second review moved the numbering of the draw. In
``signoff-5`` the check caught 29 of 30 mutants over all modules and 15 of 20
in control logic, one of which it proved equivalent. The survivors are the
same six places as above:

========  ========  ==========================================
Earlier   Now       Place
========  ========  ==========================================
27        28        ``acq_lane.sv:131``, lane 2 ``cur_read``
93        93        ``acq_lane.sv:193``, lane 3 gate reset term
95        95        ``acq_coh.sv:28``, lane 2 gate reset term
98        98        ``acq_diff.sv:31``, lane 0 product gate
103       104       ``acq_lane.sv:257``, lane 1 ``!flush``
105       106       ``acq_lane.sv:132``, lane 0 ``prev_read``
========  ========  ==========================================

Mutant 104 needed a second look, because the merge now closes on the abort
itself. It lets lane 1 insert a beat at the edge after an abort, which changes
only lane 1's list. The merge starts from lane 0's insertion alone, which the
mutant leaves alone, and the next start empties every list, so no output can
differ. The reasons for the other five are unchanged by the review's RTL.

After the third review
----------------------

In ``signoff-7`` the RTL change of F5 and the new checks of the testbench left
the draw and its verdicts as they were: 29 of 30 caught over all modules and 15
of 20 in control logic, one proved equivalent, and the same six survivors
under the same numbers (28, 93, 95, 98, 104 and 106). The release-edge sweeps
and the ``STATUS`` checks at exact edges do not reach them, which fits their
reasons above.
