=========================
Clonmel-TSB run table
=========================

Each run that decided something is listed below, with the record that gives its
cause and fix. Timing is at SS (setup) and FF (hold) with ideal clocks, since no
run has reached the clock tree yet. Overflow and DRC columns stay empty until a
run reaches global and detailed routing.

=====  =========  =======  ======  =========  ===========  =========  ========  ============  ======
Run    Level      Commit   Stage   WNS (ps)   TNS (ps)     Hold (ps)  Overflow  DRC count     Cells
=====  =========  =======  ======  =========  ===========  =========  ========  ============  ======
001    tsb_slice  21fc0d9  synth   n/a        n/a          n/a        n/a       n/a           26,017
002    tsb_slice  c62d18a  place   -1.9       -16.4        -6.1       n/a       n/a           31,004
003    tsb_slice  9846c73  place   -4.3       -55.4        -5.6       n/a       n/a           27,993
004a   tsb        da8454c  place   -225.5     -145,152     +0.4       n/a       n/a           37,420
004b   tsb        9846c73  place   -298.2     -83,671      -3.7       n/a       n/a           36,772
=====  =========  =======  ======  =========  ===========  =========  ========  ============  ======

Cells are placed cells with buffers for placement runs (taps excluded at the
top) and synthesized cells otherwise; run 004b gives the synthesized count of
the top alone. Records: ``001_slice_trial_synthesis.rst``,
``002_slice_placement.rst``, ``003_slice_placement_22_rows.rst`` and
``004_top_placement.rst``.
