==================================================
Run 010: the top's clock tree built by location
==================================================

Run 009 showed that the stock tree builder cannot serve the top: register
latency spread over 600 ps at SS, and hold repair ran out of buffers. The
cause is the column's shape. Twenty clock gates drive 500 to 630 registers
each, spread over the whole 664 um height, and the register tree's leaf
buffers drove clusters stretched along it.

Clock tree
==========

``flow/tsb/clock_tree.tcl`` (commit f6167c5) builds clk by location before
the tree builder runs, with the same depth to every register:

- a buffer beside the clk pin, and a root at the middle of the die;
- on each side (west, east), a binary spine whose nodes stand at the middle
  of the bands that they serve, so that each of the sixteen taps a side is
  as far from the root as any other;
- in each of the sixteen bands a side, one tap, branch buffers of at most
  eight leaf drivers, and leaf drivers of at most 20 registers;
- a leaf driver is a buffer, or a copy of the clock gate of the registers
  that it clocks. Each copy has its gate's enable and scan enable, so every
  register sees its gate's function as before; about 870 copies replace the
  twenty gates.

The slices' clock pins hang on a branch of their own from the buffer beside
the pin, 236 ps (SS) and 149 ps (FF) after the clock edge, so that their
insertion delay (314 ps and 174 ps at the two corners, as their Liberty
views state) brings their port registers close to the top's registers. The
register file gates are hung on the tree afterwards as in the slice. Only
cfg_clk is left to the tree builder.

A trial on run 009's placement, before any repair (scratch run, same
commit), measured clock arrival at the registers' clock pins with the
specification's derates:

=============  ======  ======  ======  ======  ======
Arrival (ps)   min     1%      mean    99%     max
=============  ======  ======  ======  ======  ======
SS, plain      466.5   478.6   493.6   513.5   515.7
SS, gated      467.7   481.4   507.1   526.4   554.6
FF, all        275.2   282.5   295.0   306.3   321.2
=============  ======  ======  ======  ======  ======

The worst paths between the top and the slices had +309 ps of setup and
+23 ps of hold before repair. Sixteen bands a side served better than
eight: with eight, the spread at SS grew to 452 to 567 ps for 5 ps less
mean latency.

With repair (the stage as committed, on run 009's placement), hold was met
with 8,353 hold buffers, almost all on the input legs of the fill and store
rows, whose minimum input delay counts from the mean register arrival with
the early derate while the capture registers see the late one. Setup was
-110.6 ps at 74 endpoints: the enables of the f1 and f1-skid gate copies,
from the fill_valid pin across the die to the copies in the far bands.

Global route
============

The stage on the full flow (same commit) gave -119.9 ps of setup and met
hold with 8,455 hold buffers. Global route then did not converge: a
diagnostic global route of two rounds left 8,350 overflows, 6,304 of them on
M6, over the slices.

The overflow's nets were traced to their loads. 966 of them were legs of
the passing bus: the resizer had buffered each leg along its route over the
slices, the legalizer had then moved each buffer to the nearest free rows,
in a channel or in the west column, and the leg jogged sideways over the
slices at each buffer. ``flow/tsb/pass_repeaters.tcl`` (commit 205f5bd)
replaces each leg's buffers by one repeater in each of the three channels,
straight above the leg's second stage, so that each leg runs upright over
the slices. The next diagnostic global route left 2,809 overflows, 2,331 on
M6, mostly the forward row crossing from the slices' read pins in the west
to the forward register in the east (1,277 nets) and the drain FIFO (837).

Over a slice M6 is the only horizontal layer, and every M6 track under an
M8 strap is taken by the via stacks to the slice's straps, so the gcells
under the straps have no M6 capacity at all. With the 10% derating of M6
and M7 removed the diagnostic left 1,729 overflows.

Global route then converged: no overflow after twelve rounds (commit
205f5bd). Its repair on global-route parasitics started from -247.9 ps of
setup at 1,294 endpoints, again led by the fill gates' enables, and from
-122.0 ps of hold at the store row into slice 0.

An enable spine was tried on a scratch copy of the same placement: each
gate's enable reaching its copies over a binary spine of buffers on each
side, built as the clock spine, with a tap in each band. After the clock
tree stage's repair its setup was -171.3 ps at 499 endpoints, against
-119.9 ps at 74 without it, so it was not kept. The fill gates' enables
are combinational from the fill_valid pin, whose budget leaves the top
556 ps of the cycle, and the copies of those two gates stand in every band
of the west column; this stays open.

Detailed route and finishing
============================

Detailed route (12 threads, 47 minutes) converged to 0 violations in seven
rounds (24,707 after the first). The post-route repair stage was left out
for this pass (``make top-gds TOP_ECO_ROUNDS=0``, commit 205f5bd with the
finishing fixes of the next commit), since each of its rounds routes the
whole top again; the final database is the routed one with fill. The flow's
final report read -287.8 ps of setup and -35.4 ps of hold on extracted
parasitics, with 57,908 um² of cells and macros at 62% of the core.

.. image:: tsb_routed.png

The picture shows the cells of the routed top (grey): the west column, the
east column with the nine register files, the passing-bus repeaters in the
three channels, and the four slices.

Sign-off
========

``signoff run signoff/tsb.toml --record`` on the final database and GDS
(commit 646d45c's configuration without its allow and crossing entries)
ended in SIGNOFF FAIL: 8 groups passed; 14 failed only because their pending
rows, written before the top had a layout, had nothing left under them
(gatesim, size, equiv, rtl, placement, macros, grid, routing, antenna,
power, corners, parasitics, goals, record; those rows are removed); the
slice's OPEN run holds levels open. The groups that failed on their
figures:

.. code-block:: text

   OPEN  structure    6 constant cfg_rdata bits and 24 unread cfg_wdata bits not listed
   OPEN  crossings    scan_in to the slices' scan_in, unlisted; the shift-mode reset entry unused
   OPEN  electrical   slew over 0.32 ns at 1,826 pins at SS, worst 0.7245 ns at place28802/A;
                      capacitance over 92.16 fF at 2 pins, worst 96.41 fF
   OPEN  slack        setup/func/SS -0.25167 ns, fill_valid to the f1-skid gate copies' enables,
                      870 of 31,827 endpoints; hold/func/FF -0.03543 ns (334); hold/shift/SS
                      -0.42937 ns, cfg_clk flop to clk flop scan links (58)
   OPEN  clocks       port skew 84.5 ps at SS and 63.4 ps at TT against 55.6 ps; clock-pin slew
                      124.8 ps at TT against 60 ps at 482 of 13,741 pins
   OPEN  lvs          3 shorts between top nets and the inside of slices 0, 2 and 3
   OPEN  ir           drop/VDD 6.846 % (47.9 mV inside u_slice0), drop/VSS 4.6311 %, against 2.5
   OPEN  drc          M6.W.2 at 1,086 places in 201 of the die's 1,005 windows: M6 shapes
                      54 nm wide and 756 nm tall, such as at (14.58, 397.36)

The run wrote its figures to ``runs/signoff.csv``. The whole run took 58
minutes, most of it in the DRC deck.

Equivalence of the final netlist with the RTL passed, so the gate copies
clock every register as its gate did. With ``[[allow]]`` entries for the
reserved configuration bits and a ``[[crossing]]`` entry for the slices'
scan inputs, a rerun of those two groups passed (``--only
structure,crossings``).

The DRC markers lie on DRCFILL shapes on M6, 54 nm wide and 756 nm tall,
that the power grid generator drew beside each via stack from an M5 strap up
to a 0.8 um M8 strap (final DEF, at (14.58, 397.36) among others).

The LVS shorts come from the slice abstract: its obstructions on M1 to M5
end 0.715 um below each slice's north edge and 0.139 um above its south
edge, and the top's router used those strips beside the channels.

Flat timing and own checks
==========================

On the final netlists and SPEFs of both levels (``make flat-timing
port-skew``): functional setup -564.5 ps at SS (1,397 endpoints, led by the
flush broadcast into slice 3, whose slew degrades inside the slice),
functional hold -35.5 ps at FF (848), shift hold -268.7 ps at FF (607).
Port-register skew fails: the slices' clock pins arrive at 357 to 416 ps at
SS, because the buffer in front of each pair of slices takes 198 ps on its
routed wire, while the clock tree stage's estimate gave 236 ps for the
whole branch; the slices' port registers then stand 90 to 274 ps after the
top's.

``scan-shift-sim`` (20 chains) and ``netlist-latency-sim`` (verdict 6,
merge 3, passing bus 2 cycles) pass on the final netlists; ``slvt-share``
passes (0%); ``area-check`` fails on 172,776 placed cells.

Next pass
=========

- Drive each slice clock pin from a buffer beside it, and judge the
  branch's delay on global-route parasitics before choosing its source.
- Cover each slice's whole outline with routing obstructions on M1 to M5.
- Limit the clock-gate copies' spread or size them up for the 60 ps clock
  slew, and repair the long nets into the slices.
- Make the post-route repair route incrementally, so that it fits a pass.
