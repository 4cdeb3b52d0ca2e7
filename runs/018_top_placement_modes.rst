=========================================================
Run 018: the top placed without the routability mode
=========================================================

Run 016 reached the clock tree at -1,149.5 ps after repair, against +8.5 ps
in run 013, and its record laid the cause on the slice views' new slew
limits on input pins. The placer's logs show another cause. In both runs
the placer's routability mode never reached its congestion target and
inflated the cells by 116 to 132%. After the second timing-driven pass,
whose buffers it keeps, the cells went on spreading until the placer's
overflow target was met. Run 013 stopped at that pass only because the
placer detected a divergence there and went back to its snapshot
(overflow 0.194, HPWL 1.62e6 um). Run 016 did not diverge and ended at
twice that wirelength.

Run 018 places the top of commit a48fb36, with run 015's slice views, in
several ways and carries each far enough to judge it. Every trial ran in a
build folder of its own, at 4 threads, with its settings given on the
flow's command line, from the main build folder's synthesis and floorplan.
Trial 018a was repeated in the main build folder at the committed 12
threads through the clock tree stage; its placed and clock tree databases
had the same checksums as the trial's. The settings of trial 018e became
commit 1c55598.

Placement and clock tree
========================

The trials, with run 016 for comparison:

=====  ===================================  ======  ========  ========  =======  =======  ==========
Run    Placer settings                      HPWL    Resizer   Resizer   Leaf     Hold     Setup
                                            (um)    slew      buffers   drivers  buffers  after the
                                                    misses                                tree (ps)
=====  ===================================  ======  ========  ========  =======  =======  ==========
016    routability on, density 0.50         3.07e6  3,862     8,962     2,018    8,029    -1,149.5
018a   routability off, density 0.50        1.55e6  42        79        1,206    8,559    +9.8
018b   on, placer overflow target 0.2       1.68e6  2,262     4,766     n/a      n/a      n/a
018c   on, timing-driven passes virtual     1.67e6  3,112     11,722    1,539    9,129    -580.6
018d   off, density 0.25                    1.62e6  33        51        1,389    9,479    +3.6
018e   off, density 0.30                    1.58e6  17        26        1,281    4,897    +10.5
018f   off, density 0.35                    1.58e6  16        23        1,254    8,855    -33.4
=====  ===================================  ======  ========  ========  =======  =======  ==========

HPWL is the placer's last figure, before the resizer stage. 018b met its
overflow target before the second timing-driven pass, so the resizer stage
found the slew misses of a placement that had never seen them. 018c kept
no buffer from either pass; it spread the cells less, but the resizer stage
then had 11,722 buffers to add to placed cells, and the tree's repair
ended far short.

Global route
============

Without the routability mode, global route needs more of its extra
iterations. The congested cells it reported every five iterations:

=====  =====================================  =====  =====  =====  =====  =====
Run    Route settings                         5      10     15     20     25
=====  =====================================  =====  =====  =====  =====  =====
018a   committed, with a trial edge strip     3,116  727    666    719    n/a
018a   committed                              2,559  n/a    n/a    n/a    n/a
018e   with the trial edge strip              1,792  471    243    309    223
018e   committed                              1,096  80     0      n/a    n/a
=====  =====================================  =====  =====  =====  =====  =====

The edge strip was a trial hook that derated M6 by 0.15 and M7 by 0.30 in
a 10 um strip along each slice's west edge, where all of run 017's
violations lay. In every trial the congestion lay over the slices, on the
column at their west edge (x = 33.06 um) and on the columns of their
supply-strap stacks (x = 36.48, 42.18 and 42.75 um, then about every
5.4 um), where global route sees a horizontal capacity of 0 or 1. The strip
slowed the route's convergence there (1,792 against 1,096 congested cells
after five iterations on 018e), so it was dropped. The rows that end early
were stopped by hand. Runs 013 and 014a also needed 12 extra iterations,
which run 016's record first gave as none.

On 018e the committed route removed its overflow in 13 extra iterations
(10 min 49 s). The stage's repairs then added 571 buffers for 414 slew
misses and took setup at SS from -105.5 ps to -79.9 ps (178 endpoints),
with the worst paths into the clock gates' enables of the forward gate,
the fill merge gate and the drain head gates, as in run 014a. Its hold
repair took the forward buffer's register file data inputs from -57.9 ps
(1,201 endpoints) to -11.4 ps with 328 buffers. The incremental route
after the repairs then stopped with GRT-0116 (congestion), 86 minutes into
the stage, and the flow wrote no database. From commit 004e462 the top's
global route stage does not repair, and its repairs are left to the
post-route repair stage.

Detailed route
==============

Run 018g is the 018e clock tree with the committed global route, without
the stage's repairs (commit 004e462), routed in detail at 12 threads in
its own build folder, finished with the stock fill stage (no post-route
repair round), and written to GDS with run 015's slice merged in.

.. code-block:: text

   iteration      0       1      2      3    4   5
   violations     23,661  3,833  2,789  173  12  0

   wire 2.021 m, 823,523 vias, 38 min of routing, peak 34.3 GB

This is the first top routed on run 015's slice, and the first routed
without the routability mode; run 012's route, on run 008c's slice, went
24,707, 4,022, 2,534, 161, 3, 1, 1, 0.

Sign-off
========

The routed top's files were put in the main build folder and ``signoff run
signoff/tsb.toml --only`` ran every layout, power and timing check except
drc (about an hour at the top), with ``-j 8``. The design checks (bench,
coverage, mutants, equivalence and the rest) and drc were not run on it,
and the run is not recorded in ``runs/signoff.csv``.

.. code-block:: text

   PASS  size, placement, structure, grid, parasitics, corners, macros,
         power, lvs, routing
   OPEN  slack       setup/func/SS -459.2 ps, u_slice0/verdict_valid to
                     u_verdict/forward_data[475] (2,350 endpoints);
                     TT -142.7 ps; hold/func/FF -110.9 ps,
                     u_verdict/forward_data[57] to the forward buffer's
                     register file wdata_in[57] (854 endpoints)
   OPEN  electrical  4,821 slew pins over at SS, worst 1.749 ns at
                     u_fill_merge/f1_skid_data[338] SI; scan_in[19] 112 fF
   OPEN  ir          VDD 2.51% against 2.5% at the forward buffer's mask
                     register file (137.5, 332.0 um); VSS passes
   OPEN  clocks      port-register skew 80.3 ps at SS against 55.6 ps
                     (58 of 4,033 registers); clock-pin slew 61.7 ps at TT
                     against 60 ps (4 pins)
   OPEN  levels      the slice's own run (run 015) is OPEN
   N/A   antenna     the kit has no antenna rules

Flat timing and port-register skew (``make flat-timing port-skew``) on the
same netlists:

========================  ==================================  =========
Check                     Run 018g                            Run 012
========================  ==================================  =========
Setup, functional, SS     -467.6 ps (2,553 endpoints)         -267.3 ps
Hold, functional, FF      -110.9 ps (593 endpoints)           -31.6 ps
Hold, shift, FF           -110.9 ps (647 endpoints)           -71.4 ps
Port-register skew, SS    198.1 ps, 12,491 of 16,244 pairs    157.8 ps
Port-register skew, FF    103.4 ps, 9,305 pairs               103.5 ps
========================  ==================================  =========

The misses are those of a top without any repair after the clock tree:
the global route stage's repairs are off and the post-route repair round
was not run, so the 414 slew misses that global route's estimate found
and the register file hold misses stand as placed.

Post-route repair
=================

The post-route repair stage of commit 004e462 (``eco_repair.tcl``, with
commit a48fb36's budgets) ran on run 018g's routed database at 12 threads
in another build folder:

.. code-block:: text

   extracted, before      setup -459.2 ps, hold -110.9 ps
   repair_design          5,965 slew misses, 5,800 buffers, 885 resizes
   repair_timing -setup   -239.5 ps left (u_verdict/u_forward_gate clock
                          gate enable), 856 resizes
   repair_timing -hold    1,187 endpoints, 4,943 buffers, +8.0 ps
   global route           21 overflows after 30 extra iterations
                          (M4 3, M5 10, M6 4, M7 4), GRT-0116

The stage stopped there and wrote nothing. From commit 61c0b92 its global
route, and that of the clearance rounds, leaves such overflows to the
detailed router.

Run 018h is the same stage of commit 61c0b92 on the same database. Its
repairs were the same; its global route ended with the same 21
overflows, left to the detailed router, and the detailed route reached 0 violations in its 17th iteration (50 min,
peak 37.4 GB), so no clearance round was needed:

.. code-block:: text

   iteration   0       1      2      3    4   5  6  7 to 15  16
   violations  34,014  7,118  6,644  428  27  7  7  1        0

The top was finished and written to GDS as run 018g was, and the same
partial sign-off run (``build/signoff/tsb_018h``) read it:

=============================  ====================  ====================
Check                          Run 018g (no repair)  Run 018h (repaired)
=============================  ====================  ====================
Setup, functional, SS          -459.2 ps             -883.3 ps
Setup, functional, TT / FF     -142.7 ps / met       -557.1 / -366.2 ps
Hold, functional, FF           -110.9 ps             -187.8 ps
Slew pins over, SS             4,821                 2,041
=============================  ====================  ====================

LVS, routing, power, grid, placement, structure, size, parasitics,
corners and macros pass again, and the drop on VDD is 2.52% against 2.5%;
its clocks check reads a port-register skew of 162.9 ps at SS against
55.6 ps (2,947 of 4,033 registers, run 018g: 80.3 ps), and its clock-pin
slew passes.
Flat timing on its netlists reads -883.3 ps of setup at SS and -198.5 ps
of hold at FF, and the flat port-register skew 305.3 ps at SS (12,980
pairs over 30 ps) and 240.2 ps at FF. The repaired
top is worse. Its worst setup path, from
``u_verdict/verdict_valid`` into the enable of a fill merge clock gate,
crosses a net with 425 ps of wire and a 1.27 ns slew in front of a repair
buffer, and the first spine segment of the west clock tree now has 167 ps
of wire with a 499 ps slew. The worst hold path runs from
``u_slice1/read_data[334]`` into the drain data registers. The stage
destroys and routes every signal net again, clock nets among them, and
with about 10,700 more cells the routes of some long nets and of the
clock spine came out much longer than the ones that the repair was
estimated on. A repair round at the top has to keep the clock nets and
the untouched nets routed, which this stage does not yet do.

The routed top (``make top-image-final``'s steps on this run's
``6_final.odb``, reduced):

.. image:: tsb_routed_018.png
   :width: 231

The repaired top of run 018h, drawn the same way:

.. image:: tsb_routed_018h.png
   :width: 231
