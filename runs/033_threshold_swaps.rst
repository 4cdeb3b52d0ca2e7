==========================================================================
Run 033: threshold swaps on the routed slice; run 032's top routed
==========================================================================

Run 033 is run 031's routed slice finished again with
``flow/scripts/slice_final_vt.tcl`` before the final report (commits
3d42ad0 and 1896a2b): ``make slice-gds`` in the main build folder
restarted at the finishing stage, since only that stage's sources had
changed, then ``make slice-abstract`` and the slice's whole sign-off run
with ``--record``. The same finishing stage ran first in a build folder
of its own (a copy of run 031's), twice, while the script's hold rule was
corrected (below).

Slice: what was wrong
=====================

Run 031's sign-off failed the clocks check: 16 registers of row 12's
mask lay up to 61.7 ps past the mean clock arrival at SS (limit 5% of the
period, 55.6 ps). On sign-off's parasitics the wire from row 12's mask
clock gate tree root (``clkbuf_0_u_rows/g_row[12].mask_clk``) to its leaf
buffer ``clkbuf_3_5_0`` took 52.0 ps and reached the leaf with a 162.4 ps
slew, where row 11's same wire took 21.5 ps and 86.2 ps; the leaf then took
63.0 ps against 51.9 ps. The row 12 net is 125 um long against row 11's 94
um (72 um against 49 um on M5), from the same kind of placement. The same
late capture made the one FF hold miss (``u_store/port_mask[53]`` into
row 12's mask), and the two SS hold misses from ``load_addr[36]`` and
``[39]`` were port registers behind a late leaf, ``clkbuf_leaf_9_clk_regs``
(capture at 348.8 ps against 274.5 ps of launch reference).

Slice: the fix
==============

A buffer's RVT and LVT views share one footprint, so a swap keeps every
wire. In sessions of their own with one corner loaded and the routed wires
extracted, the script moves the RVT buffer nearest to the latest register
on its clock path to LVT until every register lies within the window less
8 ps (slow corner), and does the same for registers that miss hold from an
input port (both corners), undoing a swap that worsens setup, hold or the
window. The window is judged on the mean of the early and late arrival
without derates, which on run 031 read a mean of 300.3 ps and a latest
register at 361.8 ps, against sign-off's 300.9 ps and 362.5 ps.

The swaps (``make slice-gds`` log):

==============================================  ======================================
Buffer                                          Why
==============================================  ======================================
``clkbuf_3_5_0_u_rows/g_row[12].mask_clk``      latest register 361.8 ps (mean 300.3)
``clkbuf_3_4_0_u_rows/g_row[12].mask_clk``      latest 361.4 ps
``clkbuf_3_7_0_u_rows/g_row[12].mask_clk``      latest 356.1 ps
``clkbuf_3_6_0_u_rows/g_row[12].mask_clk``      latest 356.4 ps; after it 347.0 ps
``clkbuf_leaf_9_clk_regs``                      hold from ``load_addr[36]`` (slow)
``clkbuf_leaf_8_clk_regs``                      hold from ``load_addr[38]`` (slow)
==============================================  ======================================

The first trial listed the hold misses once, before any swap; the
``clkbuf_leaf_9_clk_regs`` swap moved the mean and so the port budgets,
and sign-off found ``load_addr[38]`` at -0.4 ps. The misses are now listed
again after each pass, and a swap undone also restores the budgets; the
second trial and run 033 took ``clkbuf_leaf_8_clk_regs`` as well.

A rerun of the finishing stage after commit 1896a2b, whose change to the
script is a comment and the literal 0.0 for a bound that was 1e-12 ps,
wrote the same DEF and netlist.

Slice: sign-off, run 033
========================

``signoff run signoff/tsb_slice.toml --record -j 4 --out
build/signoff/tsb_slice`` in the main build folder (beside the top's
detailed route, which a memory guard paused for 50 minutes)::

  PASS  lock, placement, grid, size, structure, design, lvs, equiv,
        crossings, macros, parasitics, corners, rtl, routing, bench, power,
        coverage, gatesim, drc, ir, mutants, exceptions, constrained, sdc
  open  electrical  slew/func/SS: 37 pins over; worst u_load/_09113_/A1
        0.5507 ns (at most 0.32); 30 at TT and 25 at FF
  open  slack       setup/func/SS: -0.036558 ns, scan_en to
        u_data/g_granule[7].u_sram/u_write_gate/u_icg/SE; 53 of 16916
        endpoints miss
  FAIL  clocks      pending/*: nothing fails under the pending row
        tsb_slice:clocks: remove the row
  SIGNOFF FAIL tsb_slice (not signed off): 24 passed; failed: clocks;
  open: slack, electrical

The clocks check itself passes: port-register skew 47.0 ps at SS, clock
slew 53.3 ps; it fails only on the pending row of run 031, which this
commit removes. Hold passes at every corner in both modes (+0.4 ps at SS,
+4.3 ps at TT, +3.4 ps at FF). Setup at SS reads -36.6 ps over 53
endpoints against run 031's -35.5 ps over 35: 52 of them are ``scan_en``
into scan-enable pins, more than before since row 12's mask registers are
now clocked earlier, and one is the enable of
``u_rows/g_row[7].u_mask_gate`` (-31.8 ps). Power 35.84 mW, IR drop
0.383%, 27,814 cells (a swap adds none). The figures went into
``runs/signoff.csv``.

What is left in the slice
-------------------------

- ``scan_en``: the tree that the repairs built from ``input3950`` is a
  chain of up to twelve buffers (``load_slew*`` and ``wire*``, mostly LVT
  BUFx16f and BUFx24) that wanders across the slice; the worst pin, the
  write gate of granule 7's register file, sees it at 1,171.1 ps, its last
  wire alone 71.3 ps with a 214.8 ps slew, against a gate clocked at
  136.5 ps. Swapping the chain's three RVT buffers would win about 20 ps;
  the fix is a tree built for it, before routing.
- 36 of the 37 slew pins are loads of ``u_load/net3877``: the placement
  buffer ``u_load/place3878`` (BUFx3) drives eight AOI21 gates from
  ``u_load/open_slot[0]`` over 78 um (43.1 fF of wire), 0.551 ns at SS.
  A larger driver changes the footprint and needs a new route.

Top, run 032 routed and finished
================================

Run 032's top (commit d1935f8, its build folder of its own, placed,
clock tree and global route on the views of run 031's clock tree stage)
was routed in detail with ``make top-route TOP_CORES=14``: 0 violations
after its 53rd iteration, 4 h 9 min with 50 minutes paused by the memory
guard beside run 033's sign-off run, 36.0 GB at its peak. The slice's
abstract LEF of the clock tree stage and of the final slice are the same
file, so the route stands for the final slice too. Run 033's final views
and GDS were then copied into that build folder, and ``make top-gds`` and
``make top-abstract`` ran with the routed database and the slice GDS held
as they were (``make -o``), with the finishing scripts of commit 49fb699.

The routed slice's views ask more hold than the clock tree stage's at the
slice's input pins: 26.3 ps on average at FF (4.0 to 55.9 ps over 694
pins), 30.7 ps at SS, and give 38.4 ps more clock to output at FF.

Finishing stage, its own extraction and the committed constraints, both
corners in one session:

- setup at SS -226.8 ps, TNS -19,767.8 ps; hold -14.1 ps, TNS -379.5 ps,
  126 endpoints under 1 ps, among them the slices' ``store_data`` pins;
- ``flow/tsb/final_hold.tcl`` swapped nothing: no LVT cell lies on those
  126 paths. The first form of the script stopped on the slices' bus pins
  (STA-2200); commit 49fb699 finds them by their plain names;
- the top abstract: LEF with 3,610 pins, slow, fast and typical Liberty
  with the 320 ps limit on 1,811 input pins and buses.

Sign-off, run 032
-----------------

``signoff run signoff/tsb.toml --record -j 12`` in the top's build folder
(its checkout at commit 685dd61 with ``flow/tsb/final_hold.tcl``,
``signoff/pending`` and ``runs/signoff.csv`` as of the commit that records
this run), about 25 minutes, after a first identical run without
``--record``::

  PASS  lock, size, placement, design, structure, bench, coverage, grid,
        equiv, crossings, parasitics, corners, macros, rtl, power,
        gatesim, lvs, mutants, ir, routing, exceptions, constrained, sdc,
        drc, goals
  open  slack       setup/func/SS: -0.22678 ns, u_slice3/verdict_mask[2] to
        u_verdict/forward_data[19]; 408 of 32496 endpoints miss;
        hold/func/FF: -0.014078 ns, u_store_port/slice_store_data[63] to
        u_slice0/store_data[63]; 105 endpoints; hold/shift/SS: -0.027597
        ns, scan_in[16] to u_fill_merge/entry_data[4]/SI
  open  clocks      port_skew/func/SS/clk: 0.063157 ns (at most 0.05555),
        u_fill_merge/merged_data[455] at 0.5095 ns, mean 0.5727 ns; 45 of
        4196 port registers over
  open  electrical  slew/func/SS: 1106 pins over; worst u_verdict/_2081_/A2
        0.8084 ns
  open  levels      tsb_slice: no run of its own has judged this GDS
  SIGNOFF OPEN tsb (not signed off), in the run without --record; the
  --record run wrote the figures to runs/signoff.csv and read SIGNOFF
  FAIL on the pending row tsb:record alone, which this commit removes

Other figures: IR drop 2.47%, power 115.86 mW, clock latency 572.7 ps at
SS, clock slew 52.7 ps, 65,883 placed cells at the top, utilization 62.7%,
wire 2,071,312 um, drc 0. Of the 105 hold misses at FF, 60 are store rows
into the slices' ``store_data`` pins, 17 the load port's
``slice_load_addr`` and 16 ``u_fill_merge/entry_data``; none ends at a
register file at SS, TT or FF. Of the 408 setup misses, 188 end in the
drain output register's data and 149 in ``u_verdict/forward_data``. Every
switching port meets a buffer first, ``scan_in[16]`` included.

The levels check looks for a sign-off run of the slice GDS that the top
merges; the top's build folder holds a copy of run 033's GDS, judged only
in the main build folder. The hold misses need delay buffers and a new
route of their nets, or a top built again on the final slice views; the
setup misses a new placement of the read rows' path (rows
``read_row_path``, ``top_grt_estimate``).

Flat timing and port-register skew
----------------------------------

``make flat-timing port-skew FLAT_TOP_VERILOG=... FLAT_TOP_SPEF=...
FLAT_OUT=build/flat_032`` with run 032's final netlist and SPEF and run
033's slice (65,892 top cells and 4 x 27,822 in the slices; about 10
minutes): functional setup at SS -237.6 ps over 756 endpoints, hold at FF
-16.7 ps over 60; shift hold at FF -27.1 ps over 72, shift setup +904.0
ps; 23 and 3 endpoints unconstrained (row ``flat_unconstrained``);
9,558 port-register pairs over 30 ps at SS (worst -179.9 ps) and 4,541 at
FF (worst -100.9 ps). Both checks fail.

``make area-check slvt-share CHECK_TOP_ODB=...`` with run 032's final top:
slice utilization 53.19% passes; 177,139 cells (4 x 27,814 + 65,883), 41
SRAMs, fail the count at +54.0%; SLVT 0% at both levels passes.

The routed top, drawn by ``make top-image-final`` from run 032's final
database (the four slices as abstract outlines), is
``tsb_routed_032.png``.
