=======================================================================
Run 013: the top's slice clock branch and resistance-aware global route
=======================================================================

Run 012 missed setup at SS by 261.8 ps on the slices' read rows, with the
slices' clock pins seeing the edge at 425 ps against about 335 ps that the
slice's insertion delay allows, and its global route estimated that path at
-61.7 ps. Run 013 builds the top again from synthesis in the trial's clone
and build folder of run 012, on the same slice (run 008c's final database,
its abstract of commit c70d814 and run 011's Liberty views), at 6 threads
as in run 012, and judges the changes at global route. It is a trial, not a
``make signoff`` run, and it did not reach GDS: its detailed route failed
twice at its eighth iteration (see Detailed route).

Changes since run 012
=====================

- The slices' clock branch gets a repeater at least every 40 um
  (``CLOCK_SLICE_REACH``, ``flow/tsb/clock_tree.tcl``): 11 repeaters in
  all, from the ``clk`` pin to the branch root and on to each pair buffer and
  slice driver. In run 012 the branch root's net carried 52 fF and 6 kohm
  to two repeaters 78 um away, which saw a 239 ps slew.
- Global route weighs each layer's resistance on the critical nets
  (``ENABLE_RESISTANCE_AWARE``), since run 012's routed read rows came out
  200 ps slower than their global-route estimate. After the route failed
  (below) this setting was taken out of the committed flow again, since run
  012's route without it had converged; which of the two changes the
  failure follows is not known.

Two more changes were tried in the same run's placement and taken back out;
the numbers below are the flow's own, at the clock tree stage's timing
repair (setup at SS on placement parasitics, before repair):

- ``GPL_KEEP_OVERFLOW = 0``, so that the placer's timing-driven passes keep
  none of their buffers: the resizer stage then strung 45 BUFx3 buffers on
  one fill-merge control net, and the tree stage started at -1,331 ps with
  3,525 failing endpoints (run 012: -476.5 ps and 533 endpoints; run 013
  as kept: -474.7 ps and 580).
- Together with it, ``set_max_transition 320 [current_design]`` in both top
  SDCs, so that the slices' input pins get the cells' limit: the resizer
  stage found 6,578 slew violations in place of 3,186 and inserted 16,334
  buffers, and the tree stage started at -1,700 ps with 6,401 failing
  endpoints. This change was not tried alone, so its own effect is not
  known (row ``slice_pin_slew`` in signoff/pending).

Flow
====

Timing is on each stage's own parasitics as the flow's repair reads them,
setup at SS and hold at the worse corner.

================  ==========  =========  =========  ======================================
Stage             Time        WNS (ps)   Hold (ps)  Note
================  ==========  =========  =========  ======================================
Placement         8.2 min     n/a        n/a        the same placement as run 012
Clock tree        7.9 min     +8.5       +8.1       1,282 leaf drivers, 1,101 gate copies,
                                                    11 slice-branch repeaters
Global route      26.6 min    -5.8       +8.1       0 overflow, 2.103 m; TNS -13.8 ps over
                                                    13 endpoints (run 012: -61.7 ps,
                                                    TNS -2,516 ps, 2.149 m, 40 min)
Detailed route    86 min      n/a        n/a        killed at iteration 7 with 94
                                                    violations (see below)
================  ==========  =========  =========  ======================================

Global route's repair started from -49.8 ps over 230 endpoints (run 012:
-238.2 ps over 990) and left the drain head gates' enables at -5.8 ps. On the global route's parasitics
the slice clock pins now see the edge at 321 ps at SS, and the worst read
row of run 012's kind meets its register with about 0 ps to spare:

.. code-block:: text

   u_slice3/clk                       321.1 ps   (11 repeaters, 40 um apart)
   u_slice3/read_data[123]            803.9 ps
   place26732 BUFx2, place26731 BUFx2, place26730 BUFx3   1,277.4 ps
   u_verdict/forward_data[123]/D    1,458.7 ps

The read rows still cross the column through the placer's BUFx2 and BUFx3
buffers (130 to 180 ps each); the long-bus plan's stations are not built.

Run 013 has no picture of its own: its placed database is the same file as
run 012's (the same checksum in the placement log), and it was not routed,
so ``tsb_routed_012.png`` in run 012's record shows its cells.

Detailed route
==============

The detailed route failed twice at its eighth iteration. The first time it
went from 23,765 violations after its first iteration to 4,909, 3,668,
236, 105, 104 and 94, and was killed by the kernel's out-of-memory handler
at 34.9 GB, 86 minutes in, while the slice's repair round held about 11 GB
beside it, stopped. Run again with the machine to itself, it went through
the same counts and stopped at the same point, halfway through the eighth
iteration, with ``Error: detail_route.tcl, 54 vector<bool>::_M_fill_insert``
after 78 minutes, at a peak of 39.8 GB. Run 012's route of the same
placement, with the slice branch of commit c70d814 and without the
resistance-aware global route, had converged to 0 violations in its eighth
iteration at a peak of 30.8 GB. The failure was not looked into further in
this session.

Not run
=======

The top's detailed route to the end, its finishing stage, GDS, sign-off,
flat timing and the other own checks on run 013. Run 013's figures stop at
global route.
