==========================================================================
Runs 034 and 035: the top again, with the configuration handshake repair
==========================================================================

Run 034 is the top of commit 9652a42 (RTL of commit dd06a0e), built with
``make top-grt`` and ``make top-route TOP_CORES=14`` in the main build
folder, on the views of run 033's routed slice that the main build folder
holds. Run 032 had been placed, clocked and globally routed on the views of
run 031's clock tree stage in a build folder of its own.

What changed
============

``rtl/top/tsb_config.sv`` pairs each acknowledge with its request. On run
032's RTL, a write that waited over a core reset and was dropped just
before its end was performed after the reset, and its acknowledge, with
its read data, answered the next request; a write performed just before
the reset and dropped in it was acknowledged after the drop in the same
way. The bench's new sweep (``+test=cfg_drop``, also part of the reset
run) fails on that RTL::

  ERROR [write raised 5.0 ns before rst_n falls, dropped 0.7 ns after rst_n falls]
        cycle 4243: PARAMS read after the dropped write returned 0000000e, expected 00000c16
  %Error: tsb_config.sv:209: Assertion failed in tsb_tb.dut.u_config.occupancy_within_access

The port now launches a request only once the core acknowledge of the
previous one has fallen, clears its request register when the core answers,
and raises ``cfg_ack`` only if ``cfg_req`` has stayed high since the
launch. ``cfg_req`` also crosses into the core through a synchronizer of
its own, so an access dropped no later than ``rst_n`` rises is answered but
not performed. The bench passes all 12 runs, coverage passes and the mutant
draw catches 30 of 30 in all and 18 of 20 in control logic; the two
survivors are rows ``blocked_rows`` and ``config_request_reset`` of
``signoff/pending``. Mutant 91 (the acknowledge synchronizer reset to 1)
survived the first draw on the new RTL and is caught by the bench's
``cfg_ack`` latency bound (at most 4 ``cfg_clk`` edges on an idle port).

Run 032's extraction read -226.8 ps at SS against -23.3 ps on its global
route estimate. On its 20 worst paths of each group the router had kept the
guides' layers and the cells were the same; about 53 ps came from the slice
views (the clock tree stage's against the routed slice's, in the slices'
``verdict_mask`` clock-to-output), and the rest from capacitance, 70% of it
coupling, which the flat 25% on M4 to M7 under-read on M7 (0.246 fF/um
extracted against 0.184 estimated). ``flow/tsb/parasitics.tcl`` now scales
each layer to a fit of that extraction (M7 1.67, M5 1.30, M4 1.25, M3 1.12,
M6 1.05); on run 032's global route this estimate reads -135.2 ps over 414
endpoints against 408 extracted. The repairs aim at +40 ps of setup, for
the forward group's wires that the estimate still reads about 55 ps short,
and at +15 ps of hold.

Stages
======

Setup and hold on the estimates, at SS and the worse corner, as the stages'
logs give them:

=========================================  =========  ===========  =========
Stage                                      Setup      TNS          Hold
=========================================  =========  ===========  =========
Clock tree (11 min)                        -38.6 ps   -4,643.4 ps  +14.9 ps
First resistance-aware route (35 min)      -49.9 ps   -6,079.5 ps  +1.4 ps
Repairs of slew and load (19 min),         -39.2 ps   -3,480.9 ps  +15.1 ps
setup (15 min) and hold (2 min)
=========================================  =========  ===========  =========

The clock tree stage inserted 9,717 hold buffers (run 032: 9,337), most on
scan inputs of the forward register. The slew and load repair inserted 771
buffers in 510 nets; the setup repair resized 248 cells (190 in threshold),
inserted 15 buffers and cloned 8; the hold repair inserted 55 buffers. The
worst endpoints are the drain output register's data, whose enable comes
from ``drain_ready`` 555 ps after the edge (row ``drain_output_enable``).
Timed again in a session of its own on the first route's guides, the
repaired database reads -19.6 ps over about 75 endpoints, 52 of them in the
drain output register and one in the forward register.

The second global route, in a session of its own, left 106 overflows in 92
single-track cells after its 30 iterations (52 at the 15th), most at the
east column's edge where store rows, forward rows and the passing bus meet,
and stopped on GRT-0116 without a database. Commit 44c5628 lets that route
end with congestion for the detailed router to clear, and the stage ran
again.

Run 034 stopped
===============

The clean-clone CI run of commit 2030add failed the top's early sign-off
on its sdc check::

  FAIL  sdc          22 of 23 items passed, 36 s
          fail limits/func: set_max_delay: 3 (at most 1)

The first form of the repair synchronized the ``cfg_req`` pin itself, and
that crossing's path starts with the pin's 2.0 ns input budget, so it was
bounded at 3 ns against the specification's 1.0 ns for every
``set_max_delay``. Run 034 was stopped in its second global route, at
08:00.

Run 035
=======

Commit 0c0c7b0 synchronizes the live flag (``port_live``), a ``cfg_clk``
register armed one edge ahead of the request, in place of the pin; the
crossing is flop to flop under the existing 1 ns bound, and an early
sign-off run on the new synthesis netlist passes sdc (23 of 23 items),
constrained and exceptions. A write is now not performed after a core
reset when a ``cfg_clk`` edge has sampled its drop by the time ``rst_n``
rises (the bench's sweep expects the reset value for drops at least one
``cfg_clk`` period before the rise), and ``cfg_ack`` rises one edge later
than in run 034's RTL. Run 035 is the same flow as run 034 from synthesis,
started at 08:01 with ``make top-grt``.

Run 035's stages, as run 034's above:

=========================================  =========  ===========  =========
Stage                                      Setup      TNS          Hold
=========================================  =========  ===========  =========
Clock tree (10 min)                        -22.9 ps   -4,606.1 ps  +13.7 ps
First resistance-aware route (38 min)      -77.2 ps   -7,247.8 ps  +0.7 ps
Repairs of slew and load (13 min),         -21.2 ps   -2,227.0 ps  +15.0 ps
setup (17 min) and hold (2 min)
=========================================  =========  ===========  =========

The clock tree stage inserted 9,570 hold buffers. The first route ended
without overflow (M7 at 50.6% of its resource). The slew and load repair
inserted 851 buffers in 557 nets and resized 23 cells; the setup repair
resized 339 cells (248 in threshold), inserted 29 buffers and cloned 20;
the hold repair inserted 93 buffers. The drain output register's data
stay the worst endpoints.

The second global route (09:33 to 10:13, in a session of its own, with
congestion allowed) ended with 115 overflows in 96 cells, 69 of them on
M6, and its estimate reads -307.2 ps at SS with TNS -68,900.9 ps and hold
-102.3 ps, against -21.2 ps and +15.0 ps on the first route's estimate of
the same cells. Its M7 use fell from 50.6% to 44.5% of the resource while
M4 and M5 rose. The worst path runs from ``u_slice0/verdict_mask[47]``
through three repeaters up the east column to
``u_verdict/forward_data[379]``; the segment from ``u_verdict/place39821``
to ``place39820`` (146 um apart) carries 73.0 fF with a 403.5 ps slew, and
the BUFx2 behind it takes 487.4 ps. The first route guided that net over
140 um of M7 with a few um on the other layers; the second route guides it
over 182 um of M7, 75 um of M3, 78 um of M2 and 113 um of M4 to M6, a
detour onto the resistive lower layers. The detailed route was not started
on this database.

Two more second routes of the same repaired database were tried in a
scratch folder. With ``-congestion_iterations 60`` the overflow swung
between 63 and 125 over the iterations, and the run was stopped. With
``-critical_nets_percentage 20`` it ended after 30 iterations (51 min) at
114 overflows (68 on M6), M7 at 44.5% of its resource, and -329.3 ps at
SS, TNS -58,794.2 ps and hold -101.1 ps. Neither kept the long nets on
M7. Earlier second routes of repaired cells read -22.4 ps (run 027) and
-23.3 ps (run 032) without overflow, but -500.7 ps (run 023) and
-240.6 ps (run 027a), so from commit 36420d9 the top-grt stage keeps the
first route by default (``TOP_GRT_REPAIR=0``) and run 035 was not routed
in detail; run 036 below is that stage on run 035's clock tree database.
