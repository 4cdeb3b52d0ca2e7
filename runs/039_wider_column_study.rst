================================================================
Run 039: slice rebuilt again, and a wider west column at the top
================================================================

Run 039 is the slice rebuilt from its RTL in an empty main build folder
(``make slice-gds slice-abstract`` at 8 threads, the slice flow of commit
1629691, which no later commit changes), and two scratch tops up to their
global route on the slice's routed views, one as the flow stands and one
with a west column 8.64 um wider. No top was routed in detail in this run,
and no sign-off run was made.

1. Slice
========

The build folder was empty, so the slice started again from synthesis.
Its stages repeated run 031's and run 038's figures where they were
compared: the detailed route ended with an empty report, and the first
repair round read -45.1 ps of setup and -3.4 ps of hold on its own
extraction and +5.4 ps and +8.0 ps after its repairs (156 hold buffers,
28,185 of 28,187 nets routed again), as both earlier runs did. Stage
times, from the flow's logs:

==========================  ==========  ==============================
Stage                       Wall time   Result
==========================  ==========  ==============================
Synthesis                   1:31
Placement (all steps)       about 7:00
Clock tree                  6:20
Global route                16:52
Detailed route              1:59:50     0 violations, 13.1 GB peak
Repair round 1              started     66 violations after the 12th
                            18:40       iteration of its detailed
                                        route at 20:25
==========================  ==========  ==============================

The second repair round, the clearance, the finishing swaps, the GDS and
the abstract had not run when this record was written; ``make slice-gds
slice-abstract`` goes on in the main build folder.

2. Scratch tops on the routed slice's views
===========================================

The band of M7 shorts of runs 036 and 037 lies over the west 6 to 14 um
of slices 1 and 2, next to the west column (32 um wide), where M7 carries
the column's long upright nets, the slices' read rows and the passing
bus's legs. A wider column gives those upright nets more M3, M5 and M7
tracks west of the slices, so whether they then leave the band was tried
at the global route, where the flow judges its ideas.

Both scratch tops are commit 22da3d9's flow, each in a work tree of its
own under ``/var/cache`` at 3 threads, beside the slice's repair round at
8: the slice's views were written from its routed database
(``5_route.odb``, before the repair rounds) by ``make slice-abstract
SLICE_ABSTRACT_STAGE=5_route``, so their LEF has the final one's
obstructions and their timing lacks the repair rounds. Try 039a is the
flow as it stands (``WEST_COLUMN_WIDTH = 32``); try 039b sets
``WEST_COLUMN_WIDTH = 40.64``, 8.64 um more, a common multiple of the
site width and of every layer's pitch, so that the slices keep their
offset to every track. The outline grows from 142.722 to 151.362 um
(ratio 4.39 against 4.66).

===============================  ===============  ===================
Figure                           039a (32 um)     039b (40.64 um)
===============================  ===============  ===================
Clock tree stage, setup at SS    -53.6 ps         -73.7 ps
Clock tree stage, TNS            -6,426.5 ps      -9,418.5 ps
Clock tree stage, hold           +12.9 ps         +14.9 ps
Global route                     see below        no overflow after 7
                                                  extra iterations,
                                                  2,163,096 um, M7 at
                                                  46.3% of its resource
===============================  ===============  ===================

Try 039a's global route was still in its 21st extra iteration to remove
overflow at 20:50, two hours after it started (run 036's route of the
final views needed 22).

M7 guides per 0.57 um gcell of try 039b (``scripts/guide_density.py`` on
its ``route.guide``; M7 has 8.9 tracks a gcell), by zone in x, over the
gcell rows of slices 1 and 2 between y 290 and 380 um, where run 037's
shorts lay:

====================================  ======  ====  ===  ============
Zone (x in um)                        Mean    p90   Max  8 or more
====================================  ======  ====  ===  ============
West half of the column (1 - 21)      5.04    9     11   25.6%
East half of the column (21 - 42)     8.71    10    12   93.2%
West 12 um of the slices (42 - 54)    8.53    9     11   90.1%
Next 12 um of the slices (54 - 66)    6.68    9     10   35.4%
Rest of the slices (66 - 120)         4.45    6     9    0.5%
East column (120 - 150)               4.36    9     10   24.3%
====================================  ======  ====  ===  ============

Over the whole height of the slice stack (y 27 to 639 um) the same zones
read 59.1% and 43.6% of gcells at 8 guides or more in the column's east
half and the slices' west 12 um, against 3.9% over the rest of the
slices. The excerpt is ``039/guide_density.txt``.

So with the wider column the upright nets still crowd the column's east
edge and the slices' west 12 um on M7, as run 037 counted them on the
narrower column (8 to 11 guides a gcell there): the demand follows the
column's edge, where the placer puts the column's cells nearest the
slices, and the extra width west of it stays half used. The wider column
also cost 20.1 ps of setup at the clock tree stage on the estimates. It is
not taken into the flow. Try 039b's placement, drawn by ``make top-image``
in its work tree and reduced to 1,000 pixels in height with 16 colours, is
``tsb_placed_039b.png``; the column's cells fill most of its width over
most of the stack's height, and thin out near its north and south ends.

3. Clearance of the last violations
===================================

Commit ac16966 reads the router's report with the one parser of the
repair and clearance stages (``::drc_clear_read``, through
``flow/tsb/route_targets.tcl``), and the top-eco stage now fails, writing
no ``6_1_fill.odb``, when violations are left after its last round, so
that ``make top-gds`` cannot finish a route with shorts. ``route_hold.py``
was run on this run's routed slice with one target net (27,869 nets held
in 17 s). The held clearance is still untried on a whole top.

Not run
=======

No top of the present RTL was routed in detail, so the band of M7 shorts,
the register file grid's drop, and the hold, slew and port-register skew
figures of run 037 stand as they were; no sign-off run was made.
