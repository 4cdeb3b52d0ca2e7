===============================================================
Run 040: the top's global route ends with overflow, and goes on
===============================================================

``make signoff`` from a clean checkout of commit 649ad5d stops in the top's
global route with GRT-0116 (routing finished with congestion): the stage
writes ``5_1_grt-failed.odb``, make stops, and neither the top's GDS nor
its sign-off run is made. Run 040 repeats that stage here and changes the
flow so that ``make signoff`` goes on to the top's sign-off run, whose
checks then judge what the route leaves.

1. What was run
===============

- The slice, rebuilt from an empty main build folder by ``make slice-gds
  slice-abstract`` at 8 threads (the slice flow of commit 649ad5d, which
  is that of commit 1629691). It was still in its repair rounds when this
  record was written.
- Two scratch tops, each in a work tree of its own under ``/var/cache``
  at 3 threads, on views written from the slice's clock tree stage
  database (``make -o .../4_cts.odb slice-abstract
  SLICE_ABSTRACT_STAGE=4_cts``): run 040 is the top's flow of commit
  649ad5d as it stands, and run 040a keeps the passing bus off the
  slices' west 8 um (its pins spread from 8 um east of the slices' west
  edge, and its stage flops take 16 rows in turn instead of 12, so that
  flops of one row, now 0.129 um a bit apart, do not overlap), to see
  whether the M7 tracks that it frees there take the west column's
  overflow.

The views from the clock tree stage are not the final views that ``make
signoff`` gives the top: their timing lacks the slice's route and repair
rounds. The top's clock tree stage put 11,141 hold buffers in run 040
and 11,351 in run 040a, where run 035 on run 033's final views put 9,570.

2. Global route
===============

Both routes ended as the reported one did, with GRT-0116 after the
router's 30 extra iterations (1 h 36 min and 1 h 30 min at 3 threads,
3.0 GB):

=====================================  ==============  ==============
Figure                                 040             040a
=====================================  ==============  ==============
Clock tree stage, setup at SS          -17.0 ps        -22.7 ps
Clock tree stage, TNS                  -1,016.7 ps     -1,601.9 ps
Clock tree stage, hold                 +10.9 ps        +15.0 ps
Overflow after 30 extra iterations     121 (71 on M6)  119 (73 on M6)
Overflowed gcells                      85              92
Wirelength                             2,377,969 um    2,379,031 um
=====================================  ==============  ==============

The overflow fell to its least by the 15th extra iteration (45 and 49 in
the congestion reports that the router writes every 5th) and then rose
again (142 and 110 at the 30th), so more iterations are not likely to
remove it.
By zone (``scripts/congestion_zones.py`` on the final report):

- Over the slices' west 12 um (x 33.08 to 45 um), 30 horizontal gcells in
  run 040, 16 of them with no horizontal capacity at all: over a slice M6
  is the top's only horizontal layer, and each of the final report's 19
  gcells of no capacity lies under an M8 strap (two straps up to 2 um wide
  in each 6.48 um), where the via stacks down to the slice's straps take
  every M6 track. The 16 nets through
  those gcells are four long upright nets of the west column (buffer to
  buffer, 133 to 154 um long, both ends at x 28.9 to 30.7 um) that the
  router sent up M7 over the slice and back west in such a row, seven
  nets from buffers in the west column to registers in the east column
  (the fill stage's f2 data, the forward register's data and mask), a
  fill-stage net from the west column to cells in the channel between
  slices 1 and 2, three of the slices' read rows and a net of the verdict
  logic.
- In the east column (x 111.642 um and more), 24 horizontal gcells with
  56 of the overflow in run 040, at the east mouths of the channels
  between slices 0 and 1 (y 171 to 184 um) and between slices 2 and 3
  (y 482 to 494 um), where the store rows and the east column's buffers
  meet the passing bus's channel repeaters.

Run 040a moved the passing bus out of the west 8 um, and the east column's
share of the overflow stayed (46), the west 12 um's stayed (32 gcells),
and the total was the same. The change is not taken into the flow.

The excerpt is ``040/grt_congestion.txt``. Run 040's placement, drawn by
``make top-image`` in its work tree and reduced to 1,000 pixels in height
with 16 colours, is ``tsb_placed_040.png``: the west column's cells fill
most of its width over the stack's height, the passing bus's repeaters
line the three channels between slices, and the east column's logic lies
around and between the nine register files along the east edge.

3. Flow changes
===============

- ``mk/flow_top.mk``: the top's global route ends with the overflow that
  its 30 extra iterations leave (``-allow_congestion``,
  ``TOP_GRT_ALLOW_CONGESTION=1`` by default, part of the stage's stamp),
  with the router's warning and the overflowed gcells in
  ``build/tsb/reports/congestion.rpt``, and the flow goes on to the
  detailed route; ``TOP_GRT_ALLOW_CONGESTION=0`` stops on overflow as
  before. The overflow stays a miss (``signoff/pending``, row
  ``top_grt_overflow``), and sign-off's routing and LVS checks judge what
  the detailed route and the clearance rounds make of it.
- ``flow/tsb/route_clear.sh``: violations left after the last clearance
  round no longer stop the top-eco stage. The last round's database
  becomes ``6_1_fill.odb``, as the slice's clearance stage makes its own,
  and the script names the count and the report. Tried on run 037's report
  excerpt with no rounds (51 violations: a warning and the database
  copied), on an empty report (copied, no warning) and on a missing report
  (the script fails and copies nothing).

Run 040b is run 040's clock tree stage database routed globally again
with that ``mk/flow_top.mk`` (the same work tree, ``make top-grt`` at 3
threads); see section 4.

4. Runs 040b and 040c
=====================

Run 040b (1 h 54 min at 3 threads) also ended with GRT-0116, but not
in its first route: that route, with ``-allow_congestion``, ended with the
same 121 overflows and the router's warning (GRT-0115), and the stock
step's next call, an incremental route after its power recovery (none
here), stopped on them (``global_route -end_incremental``, which takes no
``GLOBAL_ROUTE_ARGS``). So commit 023853b alone does not let the flow go
on. Since commit cfb65b6 the top-grt stage runs a script of its own,
``flow/tsb/route_first.tcl``: the stock step's steps for the top's
settings (its layer adjustments, pin access, one global route with
``GLOBAL_ROUTE_ARGS``, in commit cfb65b6 the antenna repair, the guides,
the ``POST_GLOBAL_ROUTE_TCL`` hook and the database), without the
incremental call; it stops if the settings ask for the repairs or the
power recovery that it does not run. Run 040c is run 040's clock tree
stage database routed by the stage of commit cfb65b6 in the same work
tree at 4 threads. Its one route,
resistance-aware and with ``-allow_congestion``, ended as run 040's did
(121 overflows, 71 on M6, 2,377,969 um) with the router's warning, in
1 h 19 min; the antenna repair that the stock step runs next found no
violation and had no diode cell to insert (GRT-0246), and the parasitics
estimate after it then found no global route (EST-0005), so the stage
failed without a database. Commit 605aba5 drops the antenna repair from
``route_first.tcl``. The kit has no antenna rules and no diode cell, so
the repair could insert nothing, and no antenna check is run on the top
either: sign-off marks its antenna check not applicable ("the kit has no
antenna rules", run 037's sign-off run).
That script was tried with no extra iterations (``GLOBAL_ROUTE_ARGS``
``-congestion_iterations 0 -verbose -allow_congestion``, 16 min at 8
threads, 158,887 overflows, run 040d): it wrote the stage's database and
guides and exited 0, and the database read in a new session has global
routes (``grt::have_routes`` 1), which the detailed route needs. The
whole stage with its 30 extra iterations has not been run with it.

Not run
=======

No top was routed in detail and no sign-off run was made: the slice's
repair rounds alone end about six hours after the start of its rebuild,
and the top's flow takes about five hours more. So ``make signoff`` from an
empty build folder has not yet been seen to reach the top's sign-off run
with these changes, and the top's routing, LVS, IR, hold, slew and
port-register skew figures are still run 037's.
