=========================
Clonmel-TSB run table
=========================

Each run that decided something is listed below, with the record that gives its
cause and fix. Timing is at SS (setup) and FF (hold), with ideal clocks before
the clock tree, estimated parasitics up to global route, and extracted
parasitics in sign-off rows.

=====  =========  =======  =======  =========  ===========  =========  ========  ============  ======
Run    Level      Commit   Stage    WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC count     Cells
=====  =========  =======  =======  =========  ===========  =========  ========  ============  ======
001    tsb_slice  21fc0d9  synth    n/a        n/a          n/a        n/a       n/a           26,017
002    tsb_slice  c62d18a  place    -1.9       -16.4        -6.1       n/a       n/a           31,004
003    tsb_slice  9846c73  place    -4.3       -55.4        -5.6       n/a       n/a           27,993
004a   tsb        da8454c  place    -225.5     -145,152     +0.4       n/a       n/a           37,420
004b   tsb        9846c73  place    -298.2     -83,671      -3.7       n/a       n/a           36,772
005    tsb_slice  d83c68a  grt      -15.5      -464.5       +7.9       0         n/a           29,963
006    tsb        4b4e721  grt      n/a        n/a          n/a        227,835   n/a           n/a
007    tsb        fae3aac  place    -464.9     -68,802.7    -32.4      n/a       n/a           n/a
008    tsb_slice  d83c68a  signoff  -55.3      -1,618       -14.8      0         0             29,963
008b   tsb_slice  7d5131e  signoff  -90.8      -11,460      -9.0       0         0             30,045
008c   tsb_slice  f7927f7  signoff  -15.9      -233.9       -31.6      0         0             30,319
009    tsb        c134045  cts      -356.2     -101,561     -252.2     n/a       n/a           n/a
010a   tsb        205f5bd  cts      -119.9     n/a          +8.1       n/a       n/a           n/a
010b   tsb        205f5bd  grt      -237.7     -52,244.6    -83.4      0         n/a           n/a
010c   tsb        205f5bd  signoff  -251.7     -46,050      -429.4     0         1,086+        64,680
011a   tsb        4f4cc9a  cts      -111.6     n/a          +8.0       n/a       n/a           n/a
011b   tsb        4f4cc9a  grt      -217.3     -55,719.4    -22.4      0         n/a           n/a
011c   tsb        4f4cc9a  signoff  -1,648     -1,232,000   -637.1     0         0+            69,022
011d   tsb        ca4795d  grt      -220.0     -67,304.3    +8.0       0         n/a           n/a
012a   tsb        c70d814  cts      +9.8       n/a          +8.1       n/a       n/a           n/a
012b   tsb        c70d814  grt      -61.7      -2,516.3     met        0         n/a           n/a
012c   tsb        c70d814  signoff  -261.8     -51,020      -71.4      0         0+            62,339
013a   tsb        1fc47ac  cts      +8.5       n/a          +8.1       n/a       n/a           n/a
013b   tsb        1fc47ac  grt      -5.8       -13.8        +8.1       0         n/a           n/a
014a   tsb        2b7c7c6  grt      -157.5     -9,530       +7.7       0         n/a           n/a
014b   tsb        2b7c7c6  grt      n/a        n/a          n/a        not met   n/a           n/a
014c   tsb        1fc47ac  route    n/a        n/a          n/a        0         94 (stopped)  n/a
015    tsb_slice  bf585e9  signoff  +9.5       0            -10.2      0         0             n/a
016a   tsb        ae5be7e  cts      -1,149.5   n/a          -235.6     n/a       n/a           n/a
017    tsb        1fc47ac  route    n/a        n/a          n/a        0         185, stopped  n/a
018a   tsb        a48fb36  cts      +9.8       n/a          +7.9       n/a       n/a           n/a
018e   tsb        a48fb36  cts      +10.5      n/a          +7.7       n/a       n/a           n/a
018g   tsb        004e462  grt      -374.4     -138,696     n/a        0         n/a           n/a
018g   tsb        004e462  signoff  -459.2     n/a          -110.9     0         not run       61,994
018h   tsb        61c0b92  signoff  -883.3     n/a          -187.8     0         not run       72,798
019    tsb_slice  7752913  route    n/a        n/a          n/a        1,019     6             n/a
020a   tsb_slice  e1f2634  signoff  -184.5     -4,398       +5.8       145       0             n/a
020b   tsb        e1f2634  route    n/a        n/a          n/a        n/a       97,874, stop  n/a
021    tsb_slice  e1f2634  route    n/a        n/a          n/a        0         0             n/a
022    tsb        b8879d2  cts      +12.2      n/a          +8.0       n/a       n/a           n/a
022    tsb        b8879d2  grt      -369.7     -82,166      n/a        0         n/a           n/a
022    tsb        b8879d2  signoff  -491.8     -157,900     -65.6      0         not run       62,535
022b   tsb        b8879d2  grt      n/a        n/a          n/a        2,660     n/a           n/a
021    tsb_slice  cc04c1d  signoff  -335.8     -36,580      +7.4       0         0             27,194
023    tsb        92a063e  cts      +9.6       n/a          +8.0       n/a       n/a           n/a
023    tsb        d073463  grt      -500.7     -54,569      -139.7     0         n/a           n/a
023b   tsb        d073463  grt      -504.6     -19,758      -162.9     0         n/a           n/a
023c   tsb        2963c7f  grt      -147.5     -11,242      -82.7      n/a       n/a           n/a
025    tsb        ee97814  grt      -275.3     -38,050      -32.0      0         n/a           n/a
024    tsb_slice  7e9f69b  signoff  -34.9      -95.2        -22.7      0         0             27,253
024b   tsb_slice  bf0d922  signoff  -247.1     -7,050       n/a        0         n/a           n/a
026    tsb        88d184e  grt      -275.3     -38,050      -32.0      0         n/a           n/a
026a   tsb        5116688  grt      -45.1      -1,761       -12.1      0         n/a           n/a
026a   tsb        5116688  signoff  -186.4     -32,110      -11.7      0         not run       n/a
026c   tsb        5116688  grt      -6.1       -15          -32.7      0         n/a           n/a
027a   tsb        5ed34d0  grt      -240.6     -14,011      -5.4       0         n/a           n/a
027    tsb        9af1c86  grt      -22.4      -214.5       -5.4       0         n/a           n/a
028    tsb_slice  8db8d09  signoff  -37.9      -2,110       -28.0      0         0             28,534
029    tsb_slice  72023a4  signoff  -24.2      -2,023       +11.3      0         0             28,534
030    tsb_slice  80e1571  signoff  -17.7      -24.3        -0.4       0         0             27,691
031    tsb_slice  d1935f8  cts      +10.3      n/a          +8.0       n/a       n/a           n/a
031    tsb_slice  d1935f8  signoff  -35.5      -289.6       -1.2       0         0             27,814
032    tsb        d1935f8  cts      -8.1       -54.6        +8.0       n/a       n/a           n/a
032    tsb        d1935f8  grt      -23.3      -700.8       +4.4       0         n/a           n/a
033    tsb_slice  1896a2b  signoff  -36.6      -330.7       +0.4       0         0             27,814
032    tsb        d1935f8  final    -226.8     -19,767.8    -14.1      0         0             n/a
032    tsb        d1935f8  signoff  -226.8     -16,240      -14.1      0         0             65,883
034    tsb        9652a42  cts      -38.6      -4,643.4     +14.9      n/a       n/a           n/a
034    tsb        9652a42  grt      -39.2      -3,480.9     +15.1      n/a       n/a           n/a
035    tsb        0c0c7b0  cts      -22.9      -4,606.1     +13.7      n/a       n/a           n/a
035    tsb        0c0c7b0  grt      -21.2      -2,227.0     +15.0      0         n/a           n/a
035    tsb        0c0c7b0  grt2     -307.2     -68,900.9    -102.3     115       n/a           n/a
036    tsb        0fd6267  grt      -77.2      -7,247.8     +0.7       0         n/a           n/a
037a   tsb        none     grt      n/a        n/a          n/a        190       n/a           n/a
037b   tsb        none     grt      n/a        n/a          n/a        149       n/a           n/a
037    tsb        66ef4af  route    n/a        n/a          n/a        0         51, capped    n/a
037    tsb        205c373  final    -162.9     -4,945.2     -26.8      0         51            n/a
037    tsb        205c373  signoff  -162.9     -7,254       -26.8      0         51            65,958
038    tsb_slice  1629691  route    n/a        n/a          n/a        0         0             n/a
038    tsb_slice  1629691  eco1     +5.4       n/a          +8.0       n/a       n/a           n/a
038a   tsb        1629691  grt      n/a        n/a          n/a        67        n/a           n/a
039    tsb_slice  22da3d9  route    n/a        n/a          n/a        0         0             n/a
039    tsb_slice  22da3d9  eco1     +5.4       n/a          +8.0       n/a       n/a           n/a
039a   tsb        22da3d9  cts      -53.6      -6,426.5     +12.9      n/a       n/a           n/a
039b   tsb        none     cts      -73.7      -9,418.5     +14.9      n/a       n/a           n/a
039b   tsb        none     grt      n/a        n/a          n/a        0         n/a           n/a
040    tsb        649ad5d  cts      -17.0      -1,016.7     +10.9      n/a       n/a           n/a
040    tsb        649ad5d  grt      n/a        n/a          n/a        121       n/a           n/a
040a   tsb        none     cts      -22.7      -1,601.9     +15.0      n/a       n/a           n/a
040a   tsb        none     grt      n/a        n/a          n/a        119       n/a           n/a
040c   tsb        cfb65b6  grt      n/a        n/a          n/a        121       n/a           n/a
040d   tsb        605aba5  grt      n/a        n/a          n/a        158,887   n/a           n/a
041    tsb_slice  1629691  signoff  -36.6      -330.7       +0.4       0         0             27,814
041a   tsb        c2ba0d5  cts      -37.1      -1,932.9     +12.1      n/a       n/a           n/a
041a   tsb        c2ba0d5  grt      n/a        n/a          n/a        86        n/a           n/a
041b   tsb        d8fab84  cts      -37.1      -1,932.9     +12.1      n/a       n/a           n/a
041b   tsb        d8fab84  grt      n/a        n/a          n/a        0         n/a           n/a
041c   tsb        none     cts      -84.9      -15,086.7    +13.7      n/a       n/a           n/a
041c   tsb        none     grt      n/a        n/a          n/a        0         n/a           n/a
041d   tsb        none     cts      -46.7      -3,204.0     +15.0      n/a       n/a           n/a
041d   tsb        none     grt      n/a        n/a          n/a        60        n/a           n/a
041    tsb        d8fab84  cts      -22.9      -4,606.1     +13.7      n/a       n/a           n/a
041    tsb        d8fab84  grt      n/a        n/a          n/a        80        n/a           n/a
=====  =========  =======  =======  =========  ===========  =========  ========  ============  ======

Cells are placed cells with buffers for placement runs (taps excluded at the
top) and synthesized cells otherwise; run 004b gives the synthesized count of
the top alone. Sign-off rows give the worst hold of any corner and count cells
without fill and taps as the flow reports them. Records:
``001_slice_trial_synthesis.rst``, ``002_slice_placement.rst``,
``003_slice_placement_22_rows.rst``, ``004_top_placement.rst``,
``005_slice_two_rows.rst``, ``006_top_two_by_two.rst``,
``007_top_stacked.rst``, ``008_slice_signoff.rst`` (with 008b and 008c,
the first and second rounds of the ECO stage), ``009_top_clock_tree.rst``
and ``010_top_clock_tree_by_location.rst`` (010a the clock tree stage, 010b
global route after its repair, 010c the routed top without the post-route
repair stage, with the worst hold of either mode; its DRC count is from 201
of the 1,005 windows that the deck sampled), and ``011_make_signoff.rst``
(011a to 011c the first ``make signoff``, from a clean clone with the build
folder of run 010 kept, whose top was rebuilt with one post-route repair
round that used excluded cells; 011d the trial of the next top, carried to
global route only), and ``012_top_trial.rst`` (the top of commit c70d814 on
run 008c's slice in a separate clone at 6 threads, without the post-route
repair round; 012c's hold is shift mode at FF, functional hold at FF is
-31.9 ps, and its DRC count is from 201 of the 1,005 windows), and
``013_top_trial.rst`` (the top with the slice clock branch's repeaters and a
resistance-aware global route, on the placement of run 012 and the same
slice and clone; its detailed route failed twice at its eighth iteration,
so it stops at global route), and ``014_top_trial.rst`` (on run 013's
clock tree: 014a the committed global route without resistance
awareness, from the stage's own report after its hold repair; 014b the
resistance-aware global route with M7 derated, stopped with its overflow
not removed; 014c run 013's global route routed in detail again at 4
threads and another seed, stopped by the kernel for want of memory in the
same eighth iteration with the same 94 violations; 017 the same route
in two calls of the router, recorded in the same file), and
``015_slice_repair_rounds.rst`` (the slice's two repair rounds with the
dont-use list, the route capped and the clearance rounds of
``drc_clear.tcl``, and its whole sign-off run; the first round ran with
an earlier copy of that script, which only moved cells), and
``016_top_on_new_slice.rst`` (the top on run 015's slice and its views
with input-pin slew limits, in the main build folder at 12 threads), and
``018_top_placement_modes.rst`` (placements of the top on the same slice
without the placer's routability mode, in build folders of their own at 4
threads with the settings on the command line; 018a at a density of 0.50,
018e at 0.30, which became commit 1c55598; 018g the 018e clock tree
routed without the global route stage's repairs and without the
post-route repair round, its sign-off a partial run of every layout,
power and timing check except drc, not recorded; 018h run 018g after the
post-route repair stage of commit 61c0b92, with the same partial
sign-off run), and ``019_repair_reroute.rst`` (019 the slice's two repair
rounds in the main build folder with a form of the stage that rerouted the
touched nets by an incremental global route, not committed, on commit
7752913, its overflow that route's; 020a one round of commit e1f2634's
stage on run 015's route in a build folder of its own, its overflow the
touched nets' global route, signed off in full and not recorded; 020b the
same stage on run 018g's top, stopped after the detailed router's first
pass; 021 the slice with register-file strap columns, not committed,
through detailed route), and ``022_top_rtl_b8879d2.rst`` (the top of commit b8879d2 on run
019's slice in the main build folder, finished without the repair round,
its sign-off a partial run like 018g's; 022b the same netlist with the
forward register anchored at mid-height by a hook that was not committed,
stopped at global route), and ``021_slice_strap_columns.rst`` (021 the
slice with the register-file strap pairs of commit 5a02501, routed and
through both repair rounds in a build folder of its own, then its
clearance stage, finishing and whole sign-off run in the main build
folder at commit cc04c1d), and ``023_top_grt_repair.rst`` (the top of run
022's placement with the late forward register and the global route
stage's repairs, in a build folder of its own at 6 threads on run 019's
slice views, stopped before detailed route; 023b the same stage with the
second route's timing-critical nets served first and no hold repair, and
023c with the incremental route, both at 3 threads with options of the
hook set on the command line; 023c's form became commit 2963c7f; 025 the
main build folder's top on run 021's slice at commit ee97814, whose
global route stage stopped in the setup repair, its row the first route),
``024_slice_whole_reroute.rst`` (024 run 021's route through two repair
rounds that route every net again and the clearance stage, in a build
folder of its own, then signed off in full in the main build folder;
024b a third round in the touched-net form, whose sign-off run was stopped
after slack and electrical, so its hold passed and other checks did not
run) and ``026_top_resistance_aware.rst`` (026 the main build folder's top
on run 021's slice at commit 88d184e, global route without repairs; 026a
the same clock tree stage's database routed resistance-aware in a build
folder of its own, as commit 5116688 makes the default, its detailed route
killed for memory beside the slice's round at 40 violations and then run
alone to 0 violations, its sign-off a partial run of six groups; 026b
repairs on 026a's first route, stopped in its second route; 026c 026b's
repaired database routed globally again, resistance-aware),
``027_top_repair_route_again.rst`` (027a the main build folder's top on
run 024's slice views with repairs on the first route and a second route
in the same session; 027 the same repaired database routed again in a
session of its own, as commit 9af1c86 makes the flow) and
``028_slice_margins_clock_kept.rst`` (028 and 029 run 024's round 1
through a second round with margins, in build folders of their own, 029
keeping the clock nets' wires; 029 then signed off in the main build
folder; 030 the same with the flow's own hold margin, not copied into
the main build folder),
``031_repairs_new_layout.rst`` (031 the slice of commit d1935f8 from an
empty build folder in the main build folder, with its whole sign-off
run; 032 the top of the same commit on the views of run 031's clock
tree stage, in a build folder of its own),
``033_threshold_swaps.rst`` (033 run 031's slice finished again with
threshold swaps of six clock buffers, signed off; 032's top routed in
detail and finished on run 033's views),
``034_top_config_handshake.rst`` (034 and 035 the top of commits 9652a42 and 0c0c7b0, with the
second repair of the configuration handshake and per-layer wire
estimates, on run 033's views in the main build folder),
``036_top_first_route.rst`` (036 run 035's clock tree stage database
routed on its first global route, unrepaired, as commit 36420d9 makes
the flow), ``037_top_capped_route.rst`` (037 the same global route, its
detailed route stopped after the 18th iteration and finished with its
violations; 037a and 037b global routes with less M7 over the slices'
west edge, uncommitted, in scratch folders),
``038_top_held_clearance.rst`` (038 the slice rebuilt from an empty main
build folder, eco1 its first repair round on its own parasitics; 038a
the top on the slice's placement-stage views in a scratch folder, its
global route stopped on congestion),
``039_wider_column_study.rst`` (039 the slice rebuilt again from an empty
main build folder; 039a the top on the routed slice's views in a scratch
work tree, 039b the same with a west column 8.64 um wider, uncommitted),
``040_top_grt_overflow.rst`` (040 the top of commit 649ad5d on the
slice's clock tree stage views in a scratch work tree, its global route
stopped on congestion as in a clean checkout's ``make signoff``; 040a the
same with the passing bus off the slices' west 8 um, uncommitted; 040b
run 040's database routed globally again with the overflow allowed, as
commit 023853b makes the flow, stopped by the stock step's incremental
route; 040c the same with route_first.tcl of commit cfb65b6, stopped
after its antenna repair; 040d route_first.tcl of commit 605aba5 with no
extra iterations, which wrote its database),
``041_stack_rows.rst`` (041 the slice of run 040 finished and signed off
in the main build folder, and the top of commit d8fab84 on its final
views there; 041a to 041d scratch tops on the views of the slice's first
repair round: the flow as it stood, four-row stacks over the slices, the
same with a wider west column, and with the passing bus's legs in a lane
east of the slices' west 20 um).
