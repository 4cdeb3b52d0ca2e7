======================================================
Run 016: the top on run 015's slice, to the clock tree
======================================================

``make top-grt`` of commit ae5be7e in the main build folder, at the
committed 12 threads, on run 015's slice abstract, whose Liberty views
state 320 ps on every input pin for the first time (commit bf585e9). The
flow is the one of run 014a; what changed for the top is the slice's views
(run 015's timing and the input-pin limit).

Placement
=========

=================================  ==============  ==============
                                   run 013         run 016
=================================  ==============  ==============
Slew misses, first timing-driven   2,365           2,369
pass of global placement
Slew misses, last pass             1,304           2,179
Slew misses at the resizer stage   30              3,862
Buffers that it inserted           58              8,962 (3,851 nets)
Design area after it               56,403 um2      58,482 um2
=================================  ==============  ==============

A copy of the same commit at 6 threads in another clone gave the same four
counts, so the change follows the slice's views, not the thread count.
The 3,851 nets were not sorted; the four slices' 2,824 input pins and
buses (706 each), which now have a limit, are the likely bulk of them. The
resizer stage buffers them after the placer has finished spreading cells.

Clock tree
==========

.. code-block:: text

   leaf drivers          2,018, of them 1,796 gate copies   (run 013: 1,282 and 1,101)
   setup at SS before    -2,182.6 ps, 4,990 endpoints      (run 013: -474.7 ps, 580)
   after the repair      -1,149.5 ps, 5,014 endpoints      (run 013: +8.5 ps)
   hold repair           8,029 buffers, -235.6 ps left at the forward buffer's
                         register file inputs

The worst path after the repair runs from ``u_fill_merge/tag_drop[2]``
through wire buffers of 85 to 110 ps each into the forward buffer, where the
repair strung 20 BUFx4f buffers in a row before ``tag_replay[23]``: the
fill merge and forward buffer logic stand further apart than in run 013,
and the tree needed about 1.6 times as many leaf drivers for the same
registers.

Global route
============

The global route stage started at about 12:52 and needed extra iterations to
remove overflow (run 013's and run 014a's needed 12 of them, which this
record first gave as none); when this record was
written, at 13:18, it was in its 7th of 30 such iterations, about 3 minutes
each, and at 15:06 in its 22nd, so its outcome is not in this record.

So honouring the slice's input slew limit, as the kit's cells do on theirs,
costs the top's placement far more than the limit's own repairs: the top
flow needs the slice input nets buffered while the placer still spreads
cells (the long-bus plan's stations for the store rows), and the views stay
as they are.

Run 018 found the cause elsewhere: the placer's routability mode went on
spreading the cells after its last timing-driven pass, to twice run 013's
wirelength, and run 013 had stopped at that pass only because the placer
detected a divergence there (``018_top_placement_modes.rst``).

The placed top (``make top-image`` on this run's ``3_place.odb``, reduced):

.. image:: tsb_placed_016.png
   :width: 231
