========================================================================
Run 037: the top of the present RTL, capped detailed route and clearance
========================================================================

Run 037 is the top of commit 66ef4af (RTL of commit 0c0c7b0) up to its
detailed route and of commit 205c373 from there (the
clearance stage off by default), in the main build folder, on run 033's
slice views. Its stages up to the global route
are run 036's (the global route stage's inputs and stamps are unchanged);
from there ``make top-route``, ``top-final`` and ``top-gds`` at 14 threads,
with the detailed route stopped after its 18th iteration.

Where run 036's route spent its time
====================================

Run 036's detailed route (``036_top_first_route.rst``) reached 84
violations after its 17th iteration, 2 h 25 min after it started. Its
18th to 20th iterations took 31, 24 and 23 minutes each at a CPU time
equal to the elapsed time, that is one worker at a time, and its last 7
shorts, on M7 at x 41 to 46 um, held from the 39th iteration to the 58th.

The guides of run 036's global route (``build/tsb/results/route.guide``)
were counted per 0.57 um gcell on M7, whose pitch of 0.064 um gives 8.9
tracks a gcell. Over the east part of the slices each gcell row holds
about 5 guides, about 4 of them the passing bus's legs, which run upright
over the whole width of the slices. Over the west column (x 0 to 33 um)
and the west 20 to 24 um of each slice, 8 to 11 guides take every track:
the west column's own upright nets (buffered forward-row and verdict
nets, such as a 140 um net from ``place36549`` at y 260 um to
``place36548`` at y 400 um along x 30 to 47 um) and the slices' read rows
run there beside the passing bus. In the gcells at y 297 and 368 um, 115
nets cross x 40 to 47 um on M7 (53 and 41 buffered top nets, 22 and 37
read rows, 19 and 23 passing bus legs). The slice's strap pairs stand in that
band every 2.7 to 5.4 um, with via stacks up to the M8 straps through M6
and M7 (one of the shorts was against such a stack's M7 pad).

Two tries: less M7 over the band
================================

Two global routes of run 035's clock tree stage database, in scratch
folders, reduced the M7 capacity over the west 24 um of each slice by 0.15
(037a) and 0.25 (037b), so that upright nets would move east over the
slices, where M7 is half used. Both stopped with congestion (GRT-0116)
after 68 minutes: 190 and 149 overflows, 88 and 85 of them on M6, most in
the band and over the rest of the slices, and the wirelength rose from
2,211,324 um to about 2,428,000 um. Over a slice M6 is the only horizontal
layer of the top and the via stacks take its tracks under each M8 strap,
so the nets cannot step east there. The change was not kept. The
excerpts are in ``037/grt_band_tries.txt``.

Capped route and clearance
==========================

Commit 66ef4af stops the detailed route after its 18th iteration
(``TOP_ROUTE_END_ITERATION=18``, ``mk/flow_top.mk``; the router counts
from its 0th, so the first of run 036's iterations that ran one worker at
a time is still run), and routes the nets of the
violations that are left again in the top-eco stage: each violation's
layer is closed to the global router in a box 2 um wider than the
violation on each side (a cut layer closes the routing layers on both
sides), the violating signal nets lose their wires and are routed
globally (the kept wires count no demand there, so without the box the
new guides would run through the same full tracks) and in detail with at
most 32 iterations, and drc_clear's rounds follow. On run 036's 25th
report (18 violations on M7, 1 on M6, 2 on V6) the script closed 23 boxes
and chose 31 nets; an unparsed line in the report stops it (FLW-0993).

The route started at 23:31 and repeated run 036's counts iteration by
iteration (28,662 after the first pass, 1,227 after the 3rd, 84 after the
17th); its 18th iteration took 29.9 minutes on one worker and left 51
violations. The stage took 3 h 5 min, with a peak of 40.2 GB, and wrote
the routed database at 02:36. All 51 violations stand in the same two
spots as run 036's last ones, over slice 1 (x 39 to 45 um, y 297 to
303 um) and slice 2 (x 39 to 45 um, y 367 to 378 um): 34 on M7, 9 on M6
and 8 on V6; 33 shorts, 8 cut spacing, 5 metal spacing, 3 end-of-line
keep-out and 2 end-of-line spacing; 8 of them name VDD or VSS. The nets
named most are buffered west column nets whose drivers stand at the west
column's edge in the channel between slices 1 and 2 (``net38693`` from
``place38694`` at x 30.9, y 334.5 um down to drain data registers at
y 230 um, and ``net40464``, ``net40643``, ``net40449`` between buffers at
x 29 to 33 um, about 125 to 175 um apart upright) and the passing bus's
legs ``pass_repeated_76_0`` and ``pass_repeated_5_0``. The report is in
``037/route_drc.txt``.

The clearance stage then closed 59 boxes and routed the 53 signal nets
of those violations again, but its detailed route's first pass worked over
the whole die, as the stage's own first pass had: 2,047 violations after
15.5 minutes, at 36 GB. It would have cost about a second detailed route,
so it was stopped, and commit 205c373 makes it a switch
(``TOP_ROUTE_CLEAR=1``), off by default: the top-eco stage runs the stock
fill step, and the finish and sign-off of run 037 are of the route with
its 51 violations.

Finish and sign-off
===================

``make top-final top-gds`` (02:57 to 03:11) finished the capped route:
the final report read -162.9 ps of setup (TNS -4,945.2 ps) and -26.8 ps
of hold, and ``flow/tsb/final_hold.tcl`` swapped no cell (139 endpoints
under 1 ps of hold, none with an LVT cell on its path). ``signoff run
signoff/tsb.toml --record -j 12 --out build/signoff/tsb`` (03:11 to
03:47) ended SIGNOFF FAIL: 22 checks pass (drc on the 201 of 1,005
windows that it samples, bench, coverage, equivalence, gate simulation,
mutants, power, placement, grid, crossings, macros and the constraint
checks among them); routing fails on the route's 51 violations (33
shorts), LVS on 16 shorts among the same nets, and IR on a VDD drop of
2.524% against 2.5% at the forward buffer's mask register file (run
032: 2.47%); slack is open at -162.9 ps of setup at SS over 451
endpoints (worst ``u_slice3/occupancy[2]`` to
``u_config/occupancy_landing[20]``) and -26.8 ps of hold at FF over 135
(store rows into slice 0), clocks at a port-register skew of 80.0 ps at
SS (766 registers over 55.6 ps), electrical at 1,046 slew pins at SS
(worst 1.188 ns at ``u_slice1/drain_done_slot[0]``), and levels because
the slice's sign-off run is older than a change of
``rtl/top/tsb_config.sv``. Its verdict lines are in
``037/signoff_tsb.txt``. The slice's sign-off run, repeated at commit
2e0b957 on the same slice GDS, gave run 033's figures again (SIGNOFF
OPEN, 25 checks pass), and the levels check run alone after it stays
open because the slice is open.

Beside it, ``make flat-timing`` read functional setup at SS -172.5 ps
(754 endpoints) and hold at FF -27.3 ps (101; 106 in shift mode), and
``make port-skew`` 8,569 pairs over 30 ps at SS (worst 157.0 ps) and
4,031 at FF (``037/flat_timing.txt``); ``make top-abstract`` wrote the
LEF (3,610 pins) and the three Liberty views; ``make checks`` found 0%
SLVT and 177,214 cells (+54.1%). The routed top, drawn by ``make
top-image-final``, is ``tsb_routed_037.png``.

Not run on run 037: the scan shift and netlist latency simulations (run
on run 036's global route netlist, which the final netlist changes only
by fill), and the Murphi models.
