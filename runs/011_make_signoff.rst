===========================================================
Run 011: make signoff from a clean clone, and the next top
===========================================================

Run 010 left the top with three LVS shorts into the slices, 1,086 sampled
M6.W.2 markers, slices clocked late, and no post-route repair. Run 011 is
the first ``make signoff``: a clean clone of commit 4f4cc9a, with the build
folder of run 010 kept, so that each stage ran again only where the content
of its sources had changed. The slice's stages were current, so only its
abstract was written again; the top was rebuilt from synthesis with its
post-route repair round, and both sign-off runs and every own check ran.
Rebuilding the slice as well was not run: its detailed route and two ECO
rounds, each a full route, take about three and a half hours here.

Changes since run 010
=====================

``write_abstract.tcl`` widens each obstruction of the slice abstract to the
whole outline. The writer's bloated obstructions spanned only the bounding
box of the shapes it counted, 0.139 um above the south edge to 0.715 um
below the north edge, and the slice's own M2 and M3 wires run in the north
strip (up to y = 145.215 um). The top's router used the strips, and LVS found
the three shorts there.

The top's stacks from M5 to the M8 straps are capped at eight cuts a layer.
With ten, their M6 landings and the power grid generator's fill beside them
were 756 nm tall, over M6's maximum width of 640 nm; with eight they are
600 nm tall (floorplan trial, 5,274 fills of 54 x 600 nm).

The slices' clock branch hangs on the ``clk`` port net, and each slice pin
has a driver 3 um from it, fed through a pair buffer and a repeater. In run
010 the branch root drove both pair buffers 155 um away (150 ps on that net,
443 ps slew) and each pair buffer drove two slice pins 78 um away (slews 170
to 254 ps at the pins, arrival 377 to 440 ps at SS on the routed wire). On
the clock tree stage's placement estimate the pins now see 332 ps and 26 ps
of slew, against 336 ps and 164 ps for the old branch on the same estimate.

Leaf groups of the top tree are split until they span at most 40 um of width
plus height; 76 gate copies of run 010 drove registers over more than 40 um,
up to 95 um, and the worst clock-pin slew was 124.8 ps at TT.

``make signoff`` runs the slice's sign-off run beside the top's flow, and
the own checks beside the top's sign-off run.

Flow
====

The table lists the top's stages in this run. Timing is on each stage's own
parasitics as the flow's repair reads them, setup at SS and hold at the
worse corner.

================  ==========  =========  =========  ======================================
Stage             Time        WNS (ps)   Hold (ps)  Note
================  ==========  =========  =========  ======================================
Clock tree        8.7 min     -111.6     +8.0       1,133 leaf drivers, 1,000 gate copies
Global route      67 min      -217.3     -22.4      0 overflow; run 010 took 97 min
Detailed route    41 min      n/a        n/a        0 violations (24,388 after round one)
ECO, before       n/a         -216.8     -30.7      extracted parasitics
ECO, repaired     n/a         -203.6     -7.3       3,836 slew buffers, 679 hold buffers
================  ==========  =========  =========  ======================================

The setup misses at every stage are the enables of the f1 and f1-skid gate
copies, from the ``fill_valid`` pin across the column, as in run 010.

.. image:: tsb_routed_011.png

The picture shows the cells of the routed top of run 011 (grey): the west
column, the east column with the nine register files, the passing-bus
repeaters in the three channels, and the four slices.

Sign-off
========

``make signoff`` ran from 15:16 to 19:29 (4 hours 13 minutes) and failed, as expected, on
the top's sign-off run and three own checks (area-check, flat-timing,
port-skew). The slice's sign-off run gave the same verdict as run 008c:
SIGNOFF OPEN, 24 checks passed, open on ir, slack and electrical.

The top's sign-off run (``signoff run signoff/tsb.toml``) ended in
SIGNOFF FAIL: 21 checks passed; it failed on drc and lvs only
through pending rows of run 010 that had nothing left under them, and on
record, since its figures are not those of run 010; it is open on ir, slack,
clocks, electrical and levels. LVS passes, with no short into the slices. DRC passes on the 201 of
1,005 windows that the deck sampled, with no M6.W.2 marker; 92,562 markers
in 16 rules that stock blocks break too are not judged.

The post-route repair round made the top much worse. Its script loads the
design itself and never set the dont-use list, so ``repair_design`` fixed
4,626 slew violations with 3,836 buffers, nearly all HB1xp67, the kit's
weakest buffer (3,630 in the final netlist). On the routed wire their slews
reached 2.37 ns:

.. code-block:: text

   fail setup/func/SS: -1.6481 ns (at least 0), u_slice3/read_data[27] to
        u_verdict/forward_data[27]$_DFF_P_/D; 4623 of 31954 endpoints miss
   fail hold/func/FF: -0.11485 ns (at least 0), u_slice1/read_data[196] to
        u_drain/g_bank[1].g_entry[1].data[196]$_DFF_P_/D; 2666 endpoints miss
   fail slew/func/SS: 9943 pins over; worst load_slew47544/A 2.367 ns
   fail drop/VDD: 7.1233 % (at most 2.5), 49.9 mV at u_slice0

The same round routed the clock spine again, and its first segment to the
south-west node came out with 178 ps of wire delay and a 533 ps slew at FF,
so the top's port registers spread from 552 to 824 ps at SS and flat
port-register skew reached -197.6 ps, now with the slices early. Commit
fbe68fc sets the dont-use list in the repair script and puts a repeater on
each spine segment longer than 100 um.

The IR figure is set by the solver's model of a slice. It gives each
instance one supply node, placed at the mean of its supply pins, and links
that node to the middle of each pin shape; a slice's pins are its fourteen
M5 straps per net, so its whole current meets each strap at one point, and
the worst node of each net is a slice's node. The top's own cells saw up to
29.5 mV in the east column in run 010.

======================  ==============  ==============
Check                   Run 010         Run 011
======================  ==============  ==============
LVS shorts              3               0
M6.W.2 markers          1,086 (sample)  0 (sample)
Setup at SS (ps)        -251.7          -1,648
Hold at FF (ps)         -35.4           -114.9
Clock-pin slew (ps)     124.8           73.4
Slew pins at SS         1,826           9,943
IR drop VDD             6.85%           7.12%
Placed cells (top)      64,680          69,022
======================  ==============  ==============

Flat timing ran with the script of commit 4f4cc9a, in which shift mode left
50,032 endpoints unclocked behind the scan-enabled clock gates; commit
592d457 fixes that, and on run 010's data it leaves 3 unconstrained
endpoints (the reset synchronizers' first stages) and -284.1 ps of shift
hold at FF.

Trial of the next top
=====================

Commit ca4795d (6ecaf8c on the main line) was carried to global route in a
build folder of its own while run 011 ran, from the same slice abstract:

- A chain of BUFx2 at the ``cfg_clk`` port, sized after the tree, brings
  the ``cfg_clk`` registers level with the ``clk`` registers: 20 stages of
  22.7 ps, leaving them 2.0 ps early. On the clock tree stage's estimate of
  run 011's placement the shift-mode hold went from -443.6 ps to -73.8 ps.
- Input buffers farther than 20 um from their pins are placed beside them
  (333 of them, mostly ``store_data``). ``fill_valid``'s stood 114 um away,
  and its pin drove that wire with a 183 ps slew.
- M8 straps are 2 um wide, M8's maximum, against 0.8 um, for the east
  column's IR drop.

=================  =========  =========  ==========  ===============
Stage              Run 011    Trial      Hold 011    Hold trial
=================  =========  =========  ==========  ===============
Clock tree (ps)    -111.6     -47.2      +8.0        +8.0
Global route (ps)  -217.3     -220.0     -22.4       +8.0
Global route time  67 min     38 min     n/a         n/a
=================  =========  =========  ==========  ===============

Hold closed at global route with 524 hold buffers. The setup gained at the
clock tree stage did not survive global route: the fill gate enables still
cross about 420 um through seven BUFx12f after two gates, about 360 ps on
global-route parasitics, and the input budget counts from a register at
668 ps while the gate copies see the edge at 512 ps. The trial was not
routed in detail, because two detailed routes of the top at once would need
about 64 GB.
