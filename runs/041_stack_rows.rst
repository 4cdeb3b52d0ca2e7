====================================================================
Run 041: four-row stacks over the slices, and the top on final views
====================================================================

The top's global route of commit 649ad5d ends with overflow (run 040), and
over a slice M6 is the top's only horizontal layer. Every stack from an M8
strap down to a slice's M5 strap had an eight-row M6 landing 600 nm tall,
which closes M6 across the whole 0.57 um gcell row at that stack. Commit
d8fab84 makes those stacks four rows tall. Run 041 measures that change
on scratch tops and then starts the top of ``make signoff`` on the
finished slice's views in the main build folder.

1. What was run
===============

- The slice of run 040 (from an empty main build folder, slice flow of
  commit 1629691) was finished. Its second repair round had been stopped
  by the end of a working session, so it was run again by hand with the
  stage's own command from the first round's database (detailed route
  2 h 25 min at 8 threads, 0 violations), and then ``make slice-gds
  slice-abstract``. The finished slice gives run 033's figures again:
  setup at SS -36.6 ps, hold +0.4 ps, clock arrival spread 44.3 ps
  against 55.6 ps after six LVT swaps. Its whole sign-off run (``make
  signoff-slice``) ends SIGNOFF OPEN with 26 checks passed and slack and
  electrical open, as run 033's did.
- Four scratch tops, each in a work tree of its own under ``/var/cache``
  at 2 threads beside the slice, on views written from the slice's
  database after its first repair round. Their LEF is the final one
  (identical file); their Liberty carries placement estimates, like the
  clock tree stage views of run 040, where the final Liberty reads the
  route's extraction (slice clock tree path 246.5 ps against 331.8 ps at
  SS, clock pin 4.35 fF against 11.18 fF).

  ====  ==================================================  ==========
  Try   Flow                                                Commit
  ====  ==================================================  ==========
  041a  as it stood                                         c2ba0d5
  041b  four-row stacks over the slices                     d8fab84
  041c  041b with a west column 8.64 um wider               none
  041d  041b with the passing bus's legs in a lane from     none
        20 um east of the slices' west edge
  ====  ==================================================  ==========

- The top of commit d8fab84 in the main build folder on the finished
  slice's views (``make signoff-top-build`` at the default 12 threads,
  the top half of ``make signoff``).

2. Global route
===============

The table gives the clock tree stage (setup and hold with the flow's own
report) and the global route's overflow after its extra iterations, from
each stage's log and the congestion reports written every 5th iteration.

==========================  ===========  ===========  ===========  ===========
Figure                      041a         041b         041c         041d
==========================  ===========  ===========  ===========  ===========
Setup at SS, clock tree     -37.1 ps     -37.1 ps     -84.9 ps     -46.7 ps
TNS                         -1,932.9 ps  -1,932.9 ps  -15,086.7    -3,204.0 ps
Hold at FF, clock tree      +12.1 ps     +12.1 ps     +13.7 ps     +15.0 ps
Hold buffers                11,183       11,183       5,370        10,907
Overflow, 5th iteration     1,458        1,032        132          900
Overflow, 15th iteration    50           3            none left    38
Overflow at the end         86 (30th)    0            0 (7th)      60 (30th)
Wirelength                  2,372,172    2,221,100    2,159,903    2,337,961
==========================  ===========  ===========  ===========  ===========

So with all else equal, the four-row stacks took the route from 86
overflows (52 on M6) to none. The wider column converged sooner but cost
47.8 ps of setup at the clock tree stage, as in run 039, and is not taken.
The lane of try 041d, whose diff is ``041/pass_lane.diff``, is not taken
either: its route ended with 60 overflows, 26 of them at the east mouths
of the channels.

M7 guides a gcell (``scripts/guide_density.py``, M7 has 8.9 tracks a
gcell) between y 290 and 380 um, where run 037's shorts lay, read
differently for routes that converged and routes that did not:

=========================  ==============  ==============  ==============
Zone (x in um)             041a (86 left)  041b (none)     041d (60 left)
=========================  ==============  ==============  ==============
Column, west (1 - 21)      8.16, 75.2%     7.92, 77.0%     8.21, 76.7%
Column, east (21 - 33)     7.96, 67.0%     8.93, 96.2%     7.94, 66.5%
Slices' west 12 um         6.32, 10.0%     8.65, 92.4%     6.32, 9.9%
Next 12 um                 5.55, 1.9%      7.49, 62.4%     5.38, 0.5%
Rest of the slices         4.69, 1.0%      4.62, 0.6%      5.12, 0.2%
=========================  ==============  ==============  ==============

Each cell gives the mean and the share of gcells with 8 guides or more.
The route without overflow puts the column's spill on M7 over the slices'
west 12 um, as run 036's did before its detailed route left M7 shorts
there. The lane of try 041d does not change these figures against try
041a, so its lower M7 demand in that band comes with the overflow it
leaves, not from the lane.

A static drop analysis of the clock tree stage databases of tries 041a
and 041b (``041/ir_compare.tcl``: each slice at 35.83 mW, VDD 0.7 V,
bumps every 50 um, M8 and M9 given the resistance 1.0E-02 in
``set_layer_rc``'s units, since the kit states none; not sign-off's
settings) reads the slices' worst drop at 0.54 mV and 0.84 mV, and the
worst node of both, at a register file, at 3.10 mV. The drop at the
slices stays well below the top's worst node. Sign-off's drop on a
routed top with these stacks has not been read.

3. The top on the final views
=============================

The top of commit d8fab84 on the finished slice's views repeats run
035's clock tree stage to the figure (setup -22.9 ps at SS, TNS
-4,606.1 ps, hold +13.7 ps, 9,570 hold buffers), so its global route
starts from the database that run 036 routed with eight-row stacks (no
overflow after 22 extra iterations). With four-row stacks its route ended
with 80 overflows after its 30 extra iterations (43 on M6, 67 gcells,
2,354,887 um; 1,058 after the 5th, 83 after the 10th, 25 after the 15th,
71 after the 20th and 81 after the 25th), with the router's warning
(GRT-0115), and the flow went on to the detailed route:

=====================================  ======  ========  ===========
Zone (x in um), horizontal             gcells  overflow  no capacity
=====================================  ======  ========  ===========
Slices' west 12 um (33.08 - 45)        25      25        9
Rest of the slices (45 - 111.642)      13      14        7
East column (111.642 - 143)            21      32        0
=====================================  ======  ========  ===========

Nine more gcells overflow vertically. The final congestion tables of this
route and of tries 041a and 041b are in ``041/grt_congestion.txt``. So on the views that ``make
signoff`` gives the top, the four-row stacks have not removed the
overflow, and the route of run 036 with eight-row stacks, in the stock
global route step of its commit, had none on the same clock tree stage
database. A control with eight-row stacks in the present stage script on
these views (commit c2ba0d5 in a scratch work tree at 3 threads) was
started and had not reached its global route when this record was
written.

Its placement, drawn by ``make top-image`` and reduced to 1,000 pixels in
height with 16 colours, is ``tsb_placed_041.png``: the west column's
cells fill its width over the stack's height, the passing bus's
repeaters line the three channels, and the east column's logic lies
around and between the nine register files along the east edge.

4. Not run
==========

The detailed route of the main build folder's top started at 23:48 on
this overflowed global route (18 iterations at 12 threads) and had not
ended when this record was written, so no top of the present RTL has yet
been routed in detail since run 037, and the clearance rounds, the
finishing stages, the GDS, the abstract and the top's sign-off run of
``make signoff`` have not been run on it. No detailed route was run on
the scratch tops. Sign-off's drop with four-row stacks, the hold, slew
and port-register skew of a routed top (run 037's misses against run
032's figures) and the register file straps of commit 1ed22ba in a
routed top are unmeasured.
