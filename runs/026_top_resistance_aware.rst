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
detailed route; run 026b repairs on 026a's first route, and run 026c
routes 026b's repaired database globally again in the same mode.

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

The first detailed route ran beside the slice's repair round of run 024b.
Its violations went 26,228, 5,684, 5,044, 721, 393, 339, 271, 248, 229,
221, 154, 141, 109 and 40 through the 14th iteration, the first of the
guides-tiles kind, where run 013's resistance-aware route had grown by
7 GB in seconds; here the memory stayed at 28.2 GB (peak 33.8 GB in the
first iterations). In the 15th iteration, 1 h 36 min in, the kernel
killed it for memory (32.9 GB) with the slice's round at 14.7 GB beside
it. The top's detailed route and the slice's cannot share this machine.

Started again alone from the same global route, it repeated the same
counts and went on: 40, 40, 5, 5, 4, 4, 4, 1 (six times) and 0 violations
in the 27th iteration, after 1 h 28 min 45 s at a peak of 34.1 GB (run
022's route, without resistance awareness: 0 in the 5th iteration, 57
minutes). Fill, the final report and GDS followed with the committed
scripts, the slice's GDS of run 021 merged in. The flow's final report
reads setup at -175.3 ps (TNS -26,038.6 ps) on the extracted parasitics.

Sign-off of run 026a
====================

A partial sign-off run (``--only parasitics,corners,slack,electrical,
clocks,routing``, ``-j 4``) with the committed ``signoff/tsb.toml``, its
paths set to run 026a's results and to copies of run 021's slice views and
GDS, against run 022's partial run on run 019's slice without
resistance awareness:

==============================  ==============================  ==============================
Figure                          Run 022                         Run 026a
==============================  ==============================  ==============================
Setup at SS                     -491.8 ps, 1,564 endpoints      -186.4 ps, 934 endpoints
Setup TNS at SS                 -157.9 ns                       -32.1 ns
Hold at FF, functional          -65.6 ps, 1,375 endpoints       -11.7 ps, 112 endpoints
Hold at FF, shift               -100.1 ps                       -46.4 ps, 138 endpoints
Slew pins over 0.32 ns, SS      5,746                           4,113, worst 1.774 ns
Port-register skew at SS        83.7 ps, 1,230 registers        56.5 ps, 11 registers
Clock-pin slew at TT            60.1 ps at 2 pins               within 60 ps
Routing, parasitics, corners    pass                            pass
==============================  ==============================  ==============================

From the sign-off log::

  fail setup/func/SS: -0.18642 ns (at least 0), u_slice0/verdict_mask[57] to
       u_verdict/forward_data[459]$_DFF_P_/D; 934 of 32470 endpoints miss, by 32.11 ns in all
  fail hold/func/FF: -0.011724 ns (at least 0), u_store_port/slice_store_data[453]$_DFF_P_/QN
       to u_slice3/store_data[453]; 112 of 32459 endpoints miss
  fail slew/func/SS: 4113 pins over; worst u_fill_merge/entry_data[332]$_DFF_P_/SI 1.774 ns
  fail port_skew/func/SS/clk: 0.05652 ns (at most 0.05555), u_fill_merge/merged_data[476]$_DFF_P_/CLK
       at 0.5201, mean 0.5766; 11 of 4196 port registers over
  SIGNOFF FAIL tsb_026 (not signed off): 3 passed; failed: slack, clocks, electrical; not run: ...

The read rows into the forward register are still the worst setup group,
now from slice 0, and no repair has run after the clock tree.

The routed top, as ``flow/tsb/image.tcl`` draws it and reduced as
``make top-image-final`` reduces it, is ``tsb_routed_026a.png``.

Repair on the resistance-aware route (run 026b)
===============================================

Run 026b repaired on run 026a's first route without the incremental
router: slew and load repair left setup at -45.1 ps and took hold from
-12.1 to -30.7 ps; setup repair then took 44 seconds (22 cells sized up,
36 swapped in threshold, 1 clone) and reached +10.0 ps. It was stopped
during its second, resistance-aware whole route to give memory to the
detailed routes, after it had written the repaired and legalized
database.

Run 026c routed that database globally again, resistance-aware, with the
committed scripts in a build folder of its own (the repairs and the
legalization of run 026b, then the global route stage of commit 5116688
with its repair hook off): 0 overflow in 28 minutes, and on the route's
parasitics setup at SS -6.1 ps over 4 endpoints (TNS -14.7 ps; the worst
from the forward register's clock gate into the forward buffer) and hold
-32.7 ps. Without resistance awareness the same kind of second route had
undone the repairs (run 023: -14.5 ps after the repairs, -500.7 ps after
the second route). Run 026c was not routed in detail, and its hold is
not repaired.
