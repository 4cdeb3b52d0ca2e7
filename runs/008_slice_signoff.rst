=====================================
Run 008: first whole slice sign-off
=====================================

The slice of run 005 was finished to GDS (``do-finish do-gds``) and signed off
whole with ``signoff run signoff/tsb_slice.toml`` (slice flow and RTL of
commit d83c68a, database before the post-route ECO stage). Detailed routing
ended with 0 violations after 12 passes in 55 minutes on 8 threads.

Every check that needs the layout passed: placement, grid, routing, antenna,
macros, LVS (metal and vias traced to the cell pins; the kit has no device
deck), DRC, parasitics and corners, together with equivalence, RTL, gate-level
bench, coverage, mutants, crossings, clocks and the constraint checks. The
failures that remain are listed below.

==============  ==========================================================
Check           Figure
==============  ==========================================================
slack           setup at SS -55.3 ps, store port address to a row mask
                clock-gate enable, 90 of 16,916 endpoints; hold at SS
                -14.8 ps (``store_valid`` to its port register) and at FF
                -1.7 ps
electrical      117 pins over the 0.32 ns slew limit at SS (worst 0.443 ns);
                ``scan_in[0..3]`` meet a flop with no buffer
ir              1.36% (VDD) and 1.26% (VSS) with landings every 12.96 um;
                0.80% and 0.83% with landings every 6.48 um per net,
                against 0.5%
==============  ==========================================================

.. code-block:: text

   synth_cells=23663 die_area_um2=11448 cell_area_um2=4017.5
   wire_length_um=3.1172e+05 power_mw=35.653 setup_slack_ns=-0.055279
   hold_slack_ns=-0.014808 timed_endpoints=29959

The flow's own final report read WNS -63.1 ps, on the ``scan_en`` paths that
the flow constraints leave free and sign-off's functional mode holds at 0, so
the functional miss was hidden behind them until sign-off.

The IR drop peaks at the register files (granule 4 for VDD, granule 1 for VSS).
Each draws its 2 mW and its access energy through the one or two M5 straps of
each net that cross its 8.36 um width. The fix is denser M5 straps over the
register files, which needs a rebuild of the slice.

The post-route ECO stage (``flow/scripts/eco_repair.tcl``) was then written
for the timing and electrical misses. On this database it took setup from
-30.1 ps (functional, ``scan_en`` held at 0, estimated) to -11.8 ps and hold
to +4.0 ps. Its first form rerouted only the touched nets and left the
detailed router 1,168,497 violations in its first pass, because the untouched
nets had no guides, so it now routes the whole block again.

Run 008b is the whole sign-off of the database after one round of the ECO
stage (``eco_repair.tcl`` of commit 7d5131e), recorded with ``--record``. It
passed 24 checks and left slack, slew and IR open.

==========================  ============  ============  ============
Figure                      Run 008       Run 008b      Run 008c
==========================  ============  ============  ============
Setup at SS (functional)    -55.3 ps      -90.8 ps      -15.9 ps
Setup endpoints missing     90            364           23
Hold at SS                  -14.8 ps      -9.0 ps       -10.9 ps
Hold at FF                  -1.7 ps       -2.6 ps       -31.6 ps
Pins over the slew limit    117           48            20
Worst slew at SS            0.443 ns      0.509 ns      0.433 ns
Detailed route violations   0             0             0
Cell area                   4,017.5 um2   4,025.6 um2   4,053.7 um2
==========================  ============  ============  ============

The setup miss of run 008b is ``scan_en`` to the store port flops' SE pins.
That round held ``scan_en`` at 0 for its setup repair, on the belief that
sign-off's functional mode does the same; it does not, and times the enable's
tree at the core clock. The stage now repairs with ``scan_en`` free and slew
with 25% to spare.

Run 008c is the whole sign-off after a second round of the stage, run on the
first round's database (commit f7927f7 script; ``make slice-eco`` now runs
both rounds, and these two were run by hand in scratch folders). It was
recorded with ``--record`` and gave SIGNOFF OPEN: 24 checks pass and the
three open ones are listed in ``signoff/pending``. The worst setup path is
inside the slice's load compare (``u_load/port_addr[36]`` to
``compare_draining[10]``). The reroute moved hold: the worst FF endpoint is
now a scan link between two row mask flops (-31.6 ps, 15 endpoints), and
``load_addr`` port registers miss at SS by up to 10.9 ps.
