=====================================================================
Run 036: the top of the present RTL on its first global route
=====================================================================

Run 036 is the top of commit 0fd6267 (RTL of commit 0c0c7b0), in the main
build folder, on run 033's slice views: run 035's clock tree stage
database (the stages to the clock tree are unchanged) routed globally by
``make top-grt TOP_CORES=14`` with ``TOP_GRT_REPAIR=0``, then ``make
top-route``, ``top-final`` and ``top-gds`` at 14 threads.

Why the first route
===================

Run 035's repairs on the first route reached -21.2 ps at SS, but its
second whole route of the repaired cells read -307.2 ps, hold -102.3 ps
and 115 overflows, and two more tries of that route (more iterations, 20%
critical nets) did not converge either (``034_top_config_handshake.rst``).
The second route has read -22.4 ps and -23.3 ps on other databases (runs
027 and 032) and -240.6 ps and -500.7 ps on others (runs 027a and 023),
so it cannot be relied on. Commit 36420d9 keeps the first route by
default; its guides are those of the clock tree stage's cells, which the
detailed route follows.

Global route
============

The stage (14:33 to 15:25) repeated run 035's first route exactly: no
overflow after 22 extra iterations, 2,211,324 um, M7 at 50.6% of its
resource, and on its estimate -77.2 ps at SS, TNS -7,247.8 ps, hold
+0.7 ps. The worst path now runs from ``u_slice3/occupancy[2]`` to
``u_config/occupancy_landing[20]``: the slice's output pin drives 38.2 fF
at a 304.7 ps slew and its clock-to-output reads 636.2 ps, where the
unrun slew repair would have buffered it. Without the stage's repairs no
slew or capacitance repair follows the placement stage's: the clock tree
stage's hook repairs setup and hold only (``repair_timing_helper`` in
``flow/scripts/slice_cts_repair.tcl``). The stage's worst path is in
``036/grt_worst_path.txt``.

The first ``make top-grt`` stopped after the route: ``route_again.tcl``
returned outside a procedure in its run script. Commit 0fd6267 leaves the
session with ``exit`` instead; the route itself was not run again.

Netlist simulations
===================

On the global route stage's netlist of this run (the final netlist adds
only fill and threshold swaps) with run 033's final slice netlist, ``make
scan-shift-sim`` and ``make netlist-latency-sim`` with
``NETLIST_TOP_ODB=build/tsb/results/5_1_grt.odb`` pass: all 20 chains
shift with 0 misses, and the verdict takes 6 cycles, the merge 3 and the
passing bus 2. Their reports are copied in ``036/scan_shift_sim.txt`` and
``036/netlist_latency_sim.txt``.

Detailed route
==============

``make top-route TOP_CORES=14`` started at 15:29. The first pass left
28,662 violations (run 032: 28,717), the 5th iteration 1,227 and the 13th
220. From the 17th iteration on, each took 20 to 32 minutes on about one
thread, on a few regions. At 19:50 the 24th iteration had left 21
violations (``5_route_drc.rpt-25.rpt``): 18 shorts, 2 cut spacing and 1
metal spacing, all but three on M7, in two spots about 5 um across at
x 41 to 46 um and y near 298 um and 368 um, where slice read rows, the
passing bus repeaters' nets (``pass_repeated_*``) and the forward rows'
repeater nets cross. The 50th report (``5_route_drc.rpt-50.rpt``) still
lists 7 shorts on M7 in the same two spots, one of them between
``slice_read_data[985]`` and a VDD strap, and the iterations from the 50th
on took 1 to 20 minutes each without removing them. At 21:22 the route
was in its 58th iteration of the router's 64 with 7 violations, each
iteration then taking about 20 minutes; the working session ends, and
stops every run, before it can end, so run 036 has no routed database.
The 50th report is copied in ``036/route_drc_50.txt``. The placed and
clocked top of this run, as the global route stage's database holds it,
is ``tsb_grt_036.png``.
