=====================================================================
Run 023: the top repaired on its global route, forward register late
=====================================================================

Run 022 routed the top of commit b8879d2 with no repair after the clock
tree and missed setup at SS by 491.8 ps, 570 of its endpoints on the read
rows and masks from the slices into the forward register. Run 023 tries
the two changes of commits 92a063e and d073463 on run 022's placement:

* The forward register's gate copies hang on late leaves, five BUFx2
  stages from their taps, so that the register sees the edge level with
  the slice registers that launch its data (``CLOCK_LATE_GATES``).
* The global route stage repairs slew, load, setup and hold on the first
  route's parasitics, legalizes the new cells and routes every net again
  in the same session (``flow/tsb/route_repair.tcl``).

It ran in a build folder of its own at 6 threads, from run 022's placed
database, on run 019's slice views (the slice of the main build folder
when it started), with the committed scripts.

Clock tree
==========

The tree builder put 52 gate copies on 16 late chains. The clock tree
stage's log gives the late registers' mean arrival against the mean
register:

======  ==================  ==================
Corner  Late registers      Mean register
======  ==================  ==================
SS      671.4 ps            533.0 ps
FF      370.2 ps            300.3 ps
======  ==================  ==================

After the tree and its repair (8,060 hold buffers) setup stood at +9.6 ps
and hold at +8.0 ps on the placement estimate, against +12.2 ps and +8.0
ps (9,123 hold buffers) in run 022.

Global route stage
==================

Timing at SS on the global route's parasitics, from the stage's log:

========================================  =============  ============  =========  =========
Step                                      Setup          TNS           Hold       Time
========================================  =============  ============  =========  =========
First global route (0 overflow)           -589.5 ps      -37,242.9 ps  -78.8 ps   22 min
Slew and load repair (1,097 buffers)      -180.2 ps      -23,981.7 ps  -78.8 ps   14 min
Setup repair, then hold repair            -14.5 ps       -357.5 ps     -36.4 ps   17 + 85 min
Second global route (0 overflow)          -500.7 ps      -54,569.1 ps  -139.7 ps  35 min
========================================  =============  ============  =========  =========

Run 022's global route of the earlier clock tree read -369.7 ps. The
repairs on the first route were undone by the second: the worst path
after it runs from u_slice3/read_data[34] through a BUFx3 whose 24.2 fF
load takes 829.8 ps, and u_load_port/slice_load_addr[19] reaches
u_slice0/load_addr[19] through a BUFx5 whose 29.8 fF load takes 957.6 ps.
Delays of that size on so little capacitance are wire resistance: the
second route gave these nets long, resistive paths that the repairs had
not seen. The hold repair took 85 minutes for 2,713 endpoints and left
-36.4 ps on the drain bank entries' address and data inputs.

The detailed route of this global route was started and stopped in its
pin access, to give the memory to the slice's run 024; run 023 has no
routed database and no sign-off.

Timing-critical nets first (run 023b)
=====================================

Run 023b repeated run 023's stage without the hold repair and gave the
second whole route the 10% of nets with the worst slack as critical
nets (``-critical_nets_percentage 10``), which the router serves first
in its congestion iterations. The second route read -504.6 ps at SS, TNS
-19,758.4 ps and hold -162.9 ps: the worst paths stayed as long as in run
023, and the option was not taken up.

Incremental route after the repairs (run 023c)
==============================================

Run 023c repeated the stage from the same clock tree at 3 threads with the
incremental router started before the repairs, so that it follows every
change, and ended with congestion allowed instead of the second whole
route; the hold repair was left out to save its 85 minutes. Commit
2963c7f makes this the stage's form.

========================================  =============  ============  =========
Step                                      Setup          TNS           Hold
========================================  =============  ============  =========
First global route                        -589.5 ps      -37,242.9 ps  -78.8 ps
Slew and load repair                      -180.2 ps      -23,981.7 ps  -78.8 ps
Setup repair                              -52.0 ps       -7,126.0 ps   -78.8 ps
Incremental route                         -147.5 ps      -11,242.1 ps  -82.7 ps
========================================  =============  ============  =========

The setup repair reads worse than in run 023 (-52.0 against -14.5 ps)
because the incremental router rerouted each changed net as it went, and
completing the route after the placer's legalization lost another 95.5
ps, far less than the whole second route of run 023. The stage took 29
minutes after the first route. The incremental route ran without its
verbose report, so its overflow was not printed; it wrote no congestion
report.

The same stage on run 021's slice (run 025)
===========================================

Run 025 is the main build folder's top, rebuilt by ``make top-grt`` at
commit ee97814 on run 021's slice and views. The clock tree stage ended at
+10.3 ps and +8.0 ps on the placement estimate, with the late registers at
672.0 ps against a mean of 533.4 ps at SS. The stage's log:

========================================  =============  ============  =========
Step                                      Setup          TNS           Hold
========================================  =============  ============  =========
First global route                        -275.3 ps      -38,049.6 ps  -32.0 ps
Slew and load repair                      -214.8 ps      -30,187.3 ps  -35.0 ps
========================================  =============  ============  =========

During the setup repair, 52 minutes into the stage, the incremental router
stopped it::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (11, 46) usage=65535 limit=3300

No database was written. Since then the hook is off by default
(``TOP_GRT_REPAIR=0``).
