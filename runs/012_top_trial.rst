================================================================
Run 012: the top of commit c70d814 on the slice of run 008c
================================================================

Run 011 left the top with its setup missed at the fill clock gates' enables,
233 register clock pins over the clock slew limit, 7.12% of static drop
against 2.5%, and a post-route repair round that had used excluded cells.
Run 012 builds the top of commit c70d814 from synthesis to GDS in a separate
clone and build folder, without the post-route repair round, and runs the
top's sign-off on it. It is a trial, not a ``make signoff`` run:

- The slice is run 008c's final database, as in run 011. The rerun of the
  slice's repair round with the dont-use list (commit fbe68fc) was stopped:
  its detailed route reached one violation at its 23rd iteration, kept it
  for 30 more, and its 53rd iteration ran for over an hour (see below). The
  slice abstract's LEF was written again from run 008c's database by the
  ``write_abstract.tcl`` of commit c70d814; its Liberty views are run 011's.
- The top ran at 6 threads (``TOP_CORES`` edited in the trial's clone) beside
  the slice's repair round, not at the committed 12, so the run does not
  repeat exactly at the committed thread count.
- ``make top-route`` and then ``make top-gds TOP_ECO_ROUNDS=0``: the routed
  top goes to the finishing stage without a repair round.
- Sign-off ran as two runs side by side, one with ``--only drc`` and one with
  every other check, each with its own ``--out``, and power and ir ran a
  third time once the slice's own report stood beside the build (see
  Sign-off); runs/signoff.csv was not renewed from them.

Changes since run 011
=====================

- RTL, top only (commit f2f0832): the clock gates of F1 and of its skid entry
  open on the registered ``fill_ready`` in place of the fill handshake, so
  ``fill_valid`` reaches single flops only. Port behaviour and latencies are
  unchanged; the bench, coverage, mutants and the four-state reset check
  pass. On the placed top of the trial of commit 6ecaf8c, the 78 failing
  setup endpoints of the placement estimate were all these gates' enables
  from ``fill_valid`` (-221.5 ps at global route).
- Gate copies of the clock tree are ICGx5 with at most 16 registers (commit
  2e56db7), for the clock-pin slew limit of 60 ps at TT.
- The slice abstract states each M5 supply strap as abutting pieces of one
  M8 period (commit c70d814), so that the top's drop analysis draws a slice's
  current along its straps; the top's M9 straps are 2 um wide at 6.25 um per
  net, and the bump sources are printed again from the new floorplan.
- From commits 6ecaf8c, fbe68fc and c95432f, run for the first time in a
  whole top: the cfg_clk delay chain, input buffers moved to their pins, M8
  straps 2 um wide, repeaters on the clock spine's long segments, and the
  dont-use list in the post-route repair script (which this run does not
  use).

Flow
====

The table lists the top's stages at 6 threads. Timing is on each stage's
own parasitics as the flow's repair reads them, setup at SS and hold at the
worse corner; the finishing stage's report reads the extracted parasitics.

================  ==========  =========  =========  ======================================
Stage             Time        WNS (ps)   Hold (ps)  Note
================  ==========  =========  =========  ======================================
Clock tree        8.2 min     +9.8       +8.1       1,282 leaf drivers, 1,101 gate copies;
                                                    cfg_clk chain of 20 stages, 22.8 ps each
Global route      40 min      -61.7      met        0 overflow, 2.149 m; TNS -2,516 ps
                                                    (-55,719 ps in run 011)
Detailed route    78 min      n/a        n/a        0 violations (23,730 after round one)
Finishing report  7 min       -261.8     -38.0      extracted; 972 setup and 430 hold
                                                    endpoints, 1,522 slew pins at SS
================  ==========  =========  =========  ======================================

At global route the worst setup endpoints are the F1 gate copies' enables,
now from F1's own tag register through the pending-flag lookup (-54.4 ps
after repair), and the drain output gate's enable from ``drain_ready``. On
the routed and extracted top the worst paths are the slices' read rows into
the forward data register instead:

.. code-block:: text

   u_slice3/clk                      424.6 ps   (slice clock pin, SS)
   u_slice3/read_data[46]            940.7 ps   (516.1 ps inside the slice)
   place26146 BUFx3, place26145 BUFx2, place26144 BUFx3   1,478.2 ps
                                     (slews 0.20 to 0.31 ns over about 500 um)
   u_verdict/forward_data[46]/D    1,790.0 ps   required 1,528.1 ps, -261.8 ps

The forward data register of the row stands at the south end of the east
column (band e1), so a row from the northern slice crosses most of the
column through placement buffers. The long-bus plan's stations for the read
rows are not built into the flow.

.. image:: tsb_routed_012.png

The picture shows the cells of the routed top of run 012 (grey), as in run
011.

Sign-off
========

The drc run passed (SIGNOFF PARTIAL, drc 3 of 3 items): the deck ran on
201 of the die's 1,005 windows, and 86,297 markers in 16 rules that stock
blocks break too are not judged. ``signoff run signoff/tsb.toml`` ran with
every check but drc (SIGNOFF FAIL:
22 passed; failed: ir, only through the pending row of run 011 that nothing
failed under; open: slack, clocks, electrical, levels, record). That run
found no slice report beside the trial's build, so it gave the slices no
power (105.2 mW in all, 2.46% of drop). Run 011's slice report was then put
beside the build, and power and ir ran again alone: 247.9 mW, each slice
with the 35.68 mW of its own run.

.. code-block:: text

   fail setup/func/SS: -0.26183 ns, u_slice3/read_data[46] to
        u_verdict/forward_data[46]$_DFF_P_/D; 989 of 32055 endpoints miss
   fail hold/func/FF: -0.031858 ns, u_store_port/slice_store_data[71]$_DFF_P_/QN
        to u_slice0/store_data[71]; 312 of 32046 endpoints miss
   fail hold/shift/FF: -0.071362 ns, u_config/cfg_rdata[28]$_SDFFE_PN0N_/QN to
        u_drain/g_bank[2].g_entry[1].data[31]$_DFF_P_/SI; 354 endpoints miss
   fail port_skew/func/SS/clk: 0.064825 ns (at most 0.05555); 97 of 4033 over
   fail slew/func/SS: 1522 pins over; worst place26132/A 0.7111 ns
   fail drop/VDD: 2.5181 % (at most 2.5), 17.6 mV at
        u_forward_buffer/u_mask_sram/u_macro (137.462, 332.016)
   pass drop/VSS: 2.1746 % (at most 2.5)

======================  ==============  ==============
Check                   Run 011         Run 012
======================  ==============  ==============
Setup at SS             -1,648 ps       -261.8 ps
Setup at TT and FF      -781.6, -604.7  +25.3, +105.4
Hold, functional        -114.9 ps (FF)  -31.9 ps (FF)
Hold, shift             -637.1 ps (SS)  -71.4 ps (FF)
Port-register skew      160.7 ps        64.8 ps
Clock-pin slew at TT    233 pins over   passes
Slew pins over at SS    9,943           1,522
Static drop, VDD        7.12%           2.52%
Static drop, VSS        5.07%           2.17%
Placed cells, top       69,022          62,339
Wire length             2.124 m         2.003 m
======================  ==============  ==============

Run 011's figures follow its faulty repair round, run 012's have no repair
round at all. The drop at the slices fell from 49.9 mV to 2.2 mV with the
pieces of the slice's pins; the drop of the top's own cells, at most 15.7 mV,
follows from the 2 um M8 and M9 straps and the second bump point on each
M9 strap.

The slice's repair round
========================

The rerun of the slice's repair round with the dont-use list started from
the routed slice of run 008. Its repair found -63.1 ps of setup and -1.7 ps
of hold on the extracted parasitics, and its detailed route went from 19,949
violations to one in 23 iterations, then kept that one for 30 more. The 53rd
iteration, on stubborn tiles, ran for over an hour at 80 to 90% and was
stopped. A copy capped at 26 iterations ended with the same violation:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:VDD net:u_load/_01715_
     bbox = (41.8170, 105.5530) - (41.8320, 105.5540) on Layer M3

Own checks
==========

``make flat-timing`` and ``make port-skew`` ran on run 012's final netlists
and SPEFs with run 008c's slice, in the trial's clone:

=========================  ====================  ====================
Check                      Run 011               Run 012
=========================  ====================  ====================
Flat setup, func, SS       -1,653.4 ps           -267.3 ps (1,239)
Flat hold, func, FF        -125.5 ps             -31.6 ps (356)
Flat hold, shift, FF       -404.1 ps             -71.4 ps (393)
Port-register pairs over   14,057, worst 197.6   11,348, worst 157.8
30 ps at SS
=========================  ====================  ====================

Both fail, as listed in signoff/pending; the 23 functional and 3 shift-mode
unconstrained endpoints are those of run 011.

Not run
=======

The post-route repair round of the top, the other own checks (counts, scan
shift and netlist simulations) on run 012's netlists, and a ``make
signoff`` from a clean clone of the final commit.
