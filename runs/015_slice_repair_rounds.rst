======================================================================
Run 015: the slice's repair rounds with the dont-use list, to sign-off
======================================================================

Run 008c's slice came from two repair rounds whose script set no dont-use
list (274 HB1xp67 and HB4xp67 cells). With the list set (commit fbe68fc)
the first round never finished: its detailed route held one violation from
its 23rd iteration on (row ``slice_eco_drt`` until this run). Run 015 is
``make slice-eco``, ``make slice-gds`` and ``make slice-abstract`` in the
main build folder, where the slice's stages up to routing were current
(run 008's route), at the committed 8 threads, and then the slice's whole
sign-off run with ``--record``.

Changes
=======

- Commit f9de722: the repair stage's detailed route is capped at 32
  iterations, and ``flow/scripts/drc_clear.tcl`` handles what is left
  (cells on the violating nets moved, a routing obstruction off each
  violation against a supply net, the whole level routed again, two rounds
  at most).
- Commit bf585e9: each corner's Liberty view states 320 ps on every input
  pin (706 pins and buses).

The first round ran with an earlier copy of ``drc_clear.tcl`` that only
moved cells; the obstruction was added while the first round ran, and the
second round, which read the file when it started, had no violation left
for it. A rebuild from the committed files would take the obstruction in
the first round too, so its route can differ from this one.

Repair rounds
=============

======  ===========================  ===================  ====================================
Round   Extracted before (SS setup,  Repair               Route
        worst hold)
======  ===========================  ===================  ====================================
1       -63.1 ps, -1.7 ps            16 slew resizes, 9   capped route: 1 violation (M3, VDD
                                     setup resizes, 8     against u_load/_01715_ at 41.817,
                                     clones, 112 hold     105.553 um); clearance moved the
                                     buffers              AO22 u_load/_08160_ by 0.378 um and
                                                          then 1.026 um, each with a whole
                                                          route, and left the same violation
2       -70.5 ps, -10.2 ps           7 slew resizes, 11   0 violations in the last iteration
                                     setup resizes, 7     that the cap allows (number 32,
                                                          counted from 0); no clearance round
                                     clones, 168 hold
                                     buffers
======  ===========================  ===================  ====================================

The second round routes every net again, so the first round's violation
does not carry over. The stage took 3 h 33 min (08:43 to 12:16), most of
it in four whole routes of about 45 minutes each, beside run 014c's top
route for part of it. The final netlist holds no HB cell.

Sign-off
========

``signoff run signoff/tsb_slice.toml --record -j 4``: SIGNOFF OPEN, 24
checks pass (LVS, DRC on the deck's sampled windows, equivalence, bench,
coverage, mutants and gate-level simulation among them), open on ir, slack
and electrical, 959 s.

.. code-block:: text

   setup at SS                +9.5 ps   (run 008c: -15.9 ps)
   hold at SS, func          -10.2 ps   load_addr[30] to u_load/port_addr[30], 103 endpoints
   hold at FF, func           -1.1 ps   u_store/port_data[446] to write_data[446], 3 endpoints
   slew at SS                 6 pins over 0.32 ns, worst 0.395 ns at u_store/_1716_/A
                              (run 008c: 20 pins, 0.433 ns)
   IR drop                    0.80% on VDD, 0.83% on VSS (at most 0.5%), as in run 008c
   power                      35.7 mW
   cell area                  4,055 um2; wire 312,009 um

Shift mode reads the same hold misses at SS and FF (61 and 3 endpoints).
The figures are now the slice's rows in ``runs/signoff.csv``.

.. image:: tsb_slice_routed_015.png
   :width: 330
