=================================================================
Run 021: the slice with strap pairs over its register files
=================================================================

Run 015, the last recorded slice, missed its IR limit at the SRAMs (0.80%
on VDD and 0.83% on VSS against 0.5%): each register file drew through the
one or two M5 strap pairs that cross it. Run 021 builds the slice with the
half-pitch strap pairs over the register-file columns (commit 5a02501,
three pairs over each register file) and takes it through the repair
stage of commit e1f2634, which routes again only the nets that its repairs
touch, in two rounds as make runs them.

Floorplan to the end of the repair stage ran in a build folder of its own
at 8 threads, the slice's thread count, with the committed scripts; the
folder's results, logs and reports were then copied into the main build
folder, where make ran the new clearance stage (commit cc04c1d), the
finishing stage, GDS, the abstract and the whole sign-off run. The
floorplan with the strap pairs was checked to be byte for byte the one
that commit 5a02501's script writes.

Route
=====

The clock tree stage ended at +10.3 ps, global route without overflow,
and the detailed route with 0 violations after 53 minutes.

Repair rounds
=============

Timing is on the extracted parasitics of the round's input, at the start
of the round, before its repairs.

======================================  ====================  ====================
Figure                                  Round 1               Round 2
======================================  ====================  ====================
Setup, worst                            -50.4 ps              -169.0 ps
Hold, worst                             -3.2 ps               +6.2 ps
Setup / hold endpoints to repair        23 / 172              76 / 16
Nets routed again (with wires before)   733 (410) of 28,141   272 (219) of 28,194
Violations after the first pass         13,520                8,656
Violations after the capped route       10                    10
After the two clearance rounds          30                    30
Stage time                              about 69 min          about 80 min
======================================  ====================  ====================

In both rounds the same four nets (net3438, net6308, candidate[19] and
u_load/net6230) kept shorts to the M4 supply bars of granule 6's register
file. Each clearance round moved no cell, routed the four nets again on
the same kind of guide, and added ten violations. The repair stage's
global route counts no demand from the wires that stay (row
``eco_full_route``), so their guides crossed the register file on M4,
where the kept wires take the free tracks between the bars.

Clearance stage
===============

The new stage (``flow/scripts/route_clear.tcl``) read round 2's last
report, closed M4 to the global router over granule 6's register file,
routed the four nets again and left the rest: the detailed router went
334, 147, 87, 55, 43, 39, 39, 1, 1 and 0 violations, and the stage took 39
minutes. On round 1's result, in a folder of its own, the same stage also
went from 30 violations to 0.

Sign-off
========

The whole sign-off run (``signoff run signoff/tsb_slice.toml``, main build
folder) fails ir and record and is open on slack and electrical; the other
24 checks pass, drc, routing, lvs, gatesim, power and mutants among them.
The ir failure is the pending row alone: the drop now passes and sign-off
asks for the row to be removed.

==========================  ==========================  ==========================
Figure                      Run 015                     Run 021
==========================  ==========================  ==========================
Static IR drop VDD / VSS    0.80% / 0.83%               0.38% / 0.38%
Setup at SS                 +9.5 ps                     -335.8 ps, 586 endpoints
Setup at TT                 met                         +31.0 ps
Hold, worst corner          -10.2 ps (SS)               +7.4 ps (FF)
Slew pins over 0.32 ns, SS  6                           186
Power                       not compared                35.8 mW
Wire length                 312,010 um                  322,808 um
==========================  ==========================  ==========================

From the sign-off log::

  FAIL  ir           2 of 3 items passed, 997 s
          fail pending/*: nothing fails under the pending row tsb_slice:ir: remove the row
  fail setup/func/SS: -0.33584 ns (at least 0), u_store/port_addr[14]$_DFF_P_/QN
       to u_rows/occupancy[4]$_SDFFE_PN0P_/D; 586 of 16916 endpoints miss, by 36.58 ns in all
  fail slew/func/SS: 186 pins over; worst u_load/_09628_/B1 0.673 ns (at most 0.32)

Both misses come from the repair rounds' reroutes. The worst setup path
runs through net2960 (place2961, BUFx6f, 17 pins), whose wire grew from
115.0 um after the detailed route to 211.6 um after the rounds. The
slew misses lie on nets of about 190 to 270 um, most of them driven by
buffers that the rounds added: the worst on u_load/net6531, a BUFx2 wire
buffer of round 2 with 12 loads and 269.7 um of wire, the most pins (20)
on u_drain/net6270 behind the wire buffer u_drain/wire6275 (228.1 um).
Round 2 is the last, so nothing times its reroute again. Mutants: 29 of 30 caught
and one judged equivalent by the tool (control logic 18 of 20); the
survivors are listed in ``signoff/pending``.

Run 021 is not recorded in ``runs/signoff.csv``, which keeps run 015's
figures, so the record check fails on the setup slack and the wire length.

The routed slice, as ``make slice-image-final`` draws it, is
``tsb_slice_routed_021.png``: each register file lies under three strap
pairs.
