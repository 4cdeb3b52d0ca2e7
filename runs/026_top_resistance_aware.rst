======================================================================
Run 026: the top's global route, with and without resistance awareness
======================================================================

Run 025 stopped in its global route stage's repair. Run 026 is the main
build folder's top at commit 88d184e (the repair hook off) on run 021's
slice views: synthesis to the clock tree stage as run 025 built them, and
a global route without repairs. Its first route read the same -275.3 ps at
SS as run 025's. Run 026a routes the same clock tree stage's database
again with the global router's resistance-aware mode
(``ENABLE_RESISTANCE_AWARE=1`` on the command line, otherwise the
committed scripts, 12 threads, a build folder of its own) and takes it to
detailed route; run 026b repairs on 026a's first route and routes every
net again in the same mode.

Why the first route misses
==========================

On run 026's route the worst groups of failing endpoints at SS, by the
launching and capturing module, were:

==============================================  =========  =========
Group                                           Worst      Endpoints
==============================================  =========  =========
u_slice3 to u_verdict (forward register)        -275.3 ps  138
u_slice3 to u_drain                             -190.3 ps  17
u_slice0 to u_verdict                           -147.1 ps  31
u_fill_merge to the F2 clock gate               -137.5 ps  9
u_fill_merge to u_forward_buffer (tag flags)    -137.1 ps  186
u_drain to u_drain (drain_ready)                -120.4 ps  351
u_config to u_slice3                            -104.7 ps  2
==============================================  =========  =========

In the worst path, slice 3's ``verdict_mask[9]`` leaves the slice 598.8 ps
after its clock pin and passes three buffers of the placement stage: a
BUFx2 with 26.3 fF takes 253.0 ps and the AO22 after a BUFx5 215.5 ps.
The placement and clock tree stages estimate the top's signals on M4 to
M7 (``flow/tsb/parasitics.tcl``), but the router had left many long
critical nets on M2 and M3, whose resistance is 46 and 36 ohm/um against
12 on M6 and M7. Guide lengths per layer of nets on the 40 worst paths,
for example (um, from the route guides):

==========================  ======  ===================================
Net                         HPWL    Guides by layer
==========================  ======  ===================================
u_verdict/net26200          163.7   M2 37, M3 165, M4 17, M5 6
net21371                    100.8   M2 101, M3 109
net33511                    146.8   M2 62, M3 138
u_verdict/net26206          143.2   M3 151, M4 52
==========================  ======  ===================================

Over all 8,205 signal nets longer than 100 um, the guides held 70,814 um
on M2 and 230,296 um on M3 against 644,490 um on M7.

Resistance-aware global route
=============================

Timing at SS and FF on the global route's parasitics, from the probe that
reads each stage's database:

======================================  =========  ===========  =========  =========  ========
Route                                   Setup      TNS          Endpoints  Hold       Time
======================================  =========  ===========  =========  =========  ========
Run 026, as committed                   -275.3 ps  -38,049.6    878        -32.0 ps   28 min
Run 026a, resistance-aware              -45.1 ps   -1,761.4     139        -12.1 ps   46 min
======================================  =========  ===========  =========  =========  ========

Both routes ended without overflow. The worst group of run 026a is still
slice 3 into the forward register (-45.1 ps, 2 endpoints), then slice 2
into the drain (-40.0 ps, 6) and the drain's own drain_ready paths
(-24.9 ps, 97).

Detailed route of run 026a
==========================

The detailed route ran beside the slice's repair round of run 024b.
Its violations went 26,228, 5,684, 5,044, 721, 393, 339, 271, 248, 229,
221, 154, 141, 109 and 40 through the 14th iteration, the first of the
guides-tiles kind, where run 013's resistance-aware route had grown by
7 GB in seconds; here the memory stayed at 28.2 GB (peak 33.8 GB in the
first iterations). In the 15th iteration, 1 h 36 min in, the kernel
killed it for memory (32.9 GB) with the slice's round at 14.7 GB beside
it. The top's detailed route and the slice's cannot share this machine.

Repair on the resistance-aware route (run 026b)
===============================================

Run 026b repaired on run 026a's first route without the incremental
router: slew and load repair left setup at -45.1 ps and took hold from
-12.1 to -30.7 ps; setup repair then took 44 seconds (22 cells sized up,
36 swapped in threshold, 1 clone) and reached +10.0 ps. It was stopped
during its second, resistance-aware whole route to give memory to the
detailed routes; its repaired database is kept for another attempt.
