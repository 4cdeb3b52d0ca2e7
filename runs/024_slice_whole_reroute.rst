=================================================================
Run 024: the slice's repair rounds routing every net again
=================================================================

Run 021's repair rounds routed again only the nets that their repairs
touched, and their global route counted no demand from the wires that
stayed: setup at SS fell to -335.8 ps and 186 pins went over the slew
limit. Run 024 starts from run 021's detailed route (the same floorplan,
placement, clock tree and route, in the same build folder) and runs both
repair rounds with every net but the supplies routed again, as run 015's
rounds did (``ECO_REROUTE=all`` in ``flow/scripts/eco_repair.tcl``), then
the clearance stage and the finishing stage. Run 024b adds a third round
in the touched-net form on run 024's result.

The rounds ran in a build folder of their own at 8 threads, the slice's
thread count, from a worktree of commit cc04c1d with the option added to
the repair script (the form that commit 7e9f69b makes the default);
the clearance stage ran with the script of commit 255906b. Round 2 was
first cut short by the end of a working session and was run again from
round 1's saved result.

Repair rounds
=============

Timing is on the extracted parasitics of the round's input, at the start
of the round, before its repairs, and after the repairs on the same
parasitics.

======================================  ====================  ====================
Figure                                  Round 1               Round 2
======================================  ====================  ====================
Setup, worst, before repairs            -50.4 ps              -30.6 ps
Hold, worst, before repairs             -3.2 ps               -16.3 ps
Setup and hold after repairs            not kept              +5.1 ps, +8.0 ps
Repairs                                 not kept              46 slew buffers,
                                                              37 resized cells,
                                                              66 hold buffers
Nets routed again                       every signal net      28,253, every net
                                                              but the supplies
Violations after the capped route       0                     2
After the two clearance rounds          0                     2
Detailed route                          not kept              1 h 29 min
======================================  ====================  ====================

Round 1's log was replaced by round 2's first attempt; its figures above
come from the start of that log and from the violation report, which was
empty.

The two violations that stayed are M3 spacing between signal wires
(net5705 and u_load/net2797) and the M3 landing pads of the via stacks
that take an M5 strap pair down to the rails at x = 49.6 to 49.9 um,
away from any register file. Each clearance round kept signal wires
0.1 um off the pads and moved the nearby cells; the router put the wires
back beside the same pads.

Clearance stage
===============

The clearance stage of commit cc04c1d closes a layer only over a register
file, so it would have routed the two nets again on the same guides.
Commit 255906b closes the violation's layer to the global router in a box
of 1 um around a supply shape that stands over no register file. With
it, the stage routed the two nets again: the detailed router went 230,
48, 20, 1, 1 and 0 violations, and the stage took 12 minutes.

Sign-off
========

``signoff run`` with the committed ``signoff/tsb_slice.toml``, its paths
set to the trial folder's results (``-j 4``, 20 minutes): SIGNOFF FAIL,
25 checks pass, slack, electrical and record fail. Run 024 was then
copied into the main build folder, where the same run with ``--record``
(commit 7e9f69b) read the same figures and wrote them to
``runs/signoff.csv``. With the pending rows set to run 024 and the record
row removed, the main build folder's whole run ends::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF OPEN tsb_slice (not signed off): 26 passed; open: slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Mutants: 29 of 30 caught (control logic 18 of 20), the survivors those of
run 021 (4, 91 and 104), listed in ``signoff/pending``.

==========================  ====================  ====================  ====================
Figure                      Run 015               Run 021               Run 024
==========================  ====================  ====================  ====================
Setup at SS                 +9.5 ps               -335.8 ps, 586 ends   -34.9 ps, 8 ends
Setup at TT                 met                   +31.0 ps              +118.4 ps
Hold, worst corner          -10.2 ps (SS)         +7.4 ps (FF)          -22.7 ps (FF), 11 ends
Slew pins over 0.32 ns, SS  6                     186                   73, worst 0.501 ns
Static IR drop VDD / VSS    0.80% / 0.83%         0.38% / 0.38%         0.383%
Power                       not compared          35.8 mW               35.7 mW
Wire length                 312,010 um            322,808 um            315,559 um
DRC                         0                     0                     0
==========================  ====================  ====================  ====================

From the sign-off log::

  FAIL  electrical   7 of 13 items passed, 236 s
    fail slew/func/SS: 73 pins over; worst u_load/_11111_/A1 0.5008 ns (at most 0.32)
  FAIL  slack        31 of 36 items passed, 238 s
    fail setup/func/SS: -0.034889 ns (at least 0), u_store/port_addr[39]$_DFF_P_/QN
         to u_rows/g_row[7].u_mask_gate/u_icg/ENA; 8 of 16916 endpoints miss
    fail hold/func/FF: -0.022729 ns (at least 0), u_rows/g_row[10].mask[62]$_DFF_P_/QN
         to u_rows/g_row[13].mask[56]$_DFF_P_/SI; 11 of 16916 endpoints miss
  SIGNOFF FAIL tsb_slice_s12 (not signed off): 25 passed; failed: slack,
    electrical, record

Round 2's repairs met setup and hold on round 1's parasitics, and its
whole reroute moved both again: every round that routes every net leaves
its own result untimed, as in run 015 (hold -10.2 ps at SS).

Run 024b: a last round of the touched-net form
==============================================

The misses were small and few, so run 024b ran a third round in the
touched-net form (``ECO_REROUTE=touched``) on run 024's cleared database,
followed by the clearance stage again, as commit bf0d922 made a stage of
the flow. On run 024's extracted parasitics the round found setup at
-34.9 ps and hold at -22.7 ps, as sign-off had, added 33 slew buffers and
102 hold buffers and sized 12 cells (+6.5 ps and +8.1 ps on the same
parasitics), routed 284 nets again (149 of them with wires before), and
the detailed router went 5,228, 1,091, 724, 172, 96, 77, 73, 73, 3, ... 1
and 0 violations in 17 iterations (39 minutes, 19.4 GB); the clearance
stage found nothing.

The main build folder's sign-off run on it (stopped once slack and
electrical had reported) read setup at SS -247.1 ps over 93 endpoints
(u_store/port_addr[22] to u_rows/occupancy[1]) and 169 slew pins at SS,
worst 0.945 ns on u_rows/net6633: 26 pins and 57 um of half-perimeter
behind the round's wire buffer u_rows/wire6638 (BUFx10). Hold passed at
every corner. The touched-net form's global route still ignores the wires
that stay, as in run 021, and gave the round's new nets long paths.
Commit 470db99 reverts the stage, and the main build folder holds run 024
again.

The routed slice of run 024, as ``make slice-image-final`` draws it, is
``tsb_slice_routed_024.png``, reduced to 330 x 600 pixels and 64 colours
with ImageMagick.
