==========================================================================
Run 014: the top's global route with and without resistance awareness
==========================================================================

Run 013 ended at global route (-5.8 ps at SS on the global route's
estimate) and its detailed route failed twice at the eighth iteration, so
the resistance-aware global route was taken out of the committed flow again
(commit c484cbd). Run 014 asks three questions on run 013's placement and
clock tree (the same ``4_cts.odb``, in the same trial clone, on run 008c's
slice): what the committed flow's global route gives, whether derating M7
spreads the resistance-aware route, and whether run 013's own global route
routes in detail with another seed. It is a trial, not a ``make signoff``
run.

Global route without resistance awareness (014a)
================================================

The committed flow of commit 2b7c7c6 (``make``'s global route stage run on
run 013's ``4_cts.odb``, 6 threads). The figures are the stage's own report
(``5_global_route.rpt``), after its setup and hold repair:

=======================  ===================  ===================
                         014a (no awareness)  013 (awareness)
=======================  ===================  ===================
WNS at SS                -157.5 ps            -5.8 ps
TNS at SS                -9,530 ps            -13.8 ps
Overflow                 0                    0
Wire                     2.140 m              2.103 m
Slice clock pins at SS   370 to 414 ps        321 to 342 ps
=======================  ===================  ===================

The stage's setup repair ended at -81.6 ps over 165 endpoints, and its hold
repair (448 buffers) and the legalisation after it took setup back to
-157.5 ps. Run 012's global-route figure (-61.7 ps) cannot be read again in
the same way, since its database was overwritten, so the two are not
compared here. The stage ran for 42.5 minutes while the machine was shared
with a stray test process (8 threads, a clearance trial of the slice) that
had been left running; 014b ran beside it too.

The worst endpoints (read on the stage's database with the flow's own
parasitics, slack at SS, endpoints per group):

.. code-block:: text

   -157.5   37  u_verdict/u_forward_gate/u_icg*/ENA
   -125.6    7  u_verdict/forward_data[]
   -111.5  104  u_drain/g_bank[].u_head_gate/u_icg*/ENA
    -78.5    8  u_drain/reserved[]
    -69.9   15  u_drain/g_bank[].oldest_data[]
    -63.1   19  u_fill_merge/u_f1_gate/u_icg*/ENA
    -60.0   24  u_drain/u_output_gate/u_icg*/ENA

The forward gate's enable comes from ``u_slice0/verdict_valid`` (525 ps
from the slice's clock pin inside the slice, the pin seeing the edge at
414 ps) and crosses the column through four placement buffers, an OR4 and
seven wire buffers (about 720 ps) to gate copies whose clock arrives 486 ps
after the edge; the drain head gates' enable starts at the ``drain_ready``
port (555 ps of input delay). Both are wire-bound: on run 013's
resistance-aware estimate the same groups end within 6 ps.

M7 derated under resistance awareness (014b)
============================================

Run 013's detailed-route violations (iteration 5: 104, all on M6, V6 and
M7) lay in one band, x = 36 to 41 um over the slices, where the top's stacks
land on the slices' M5 straps. With the resistance-aware global route and
M7 derated by 0.15 (M6 left at 0), global route did not remove its overflow:
it was stopped at its 28th extra iteration after 68 minutes (run 013's whole
stage took 26.6). The change was not kept.

Run 013's global route, routed with another seed (014c)
=======================================================

Run 013's ``5_1_grt.odb`` routed again in detail at 4 threads with
``OR_SEED = 7`` (run 013: 6 threads, the default seed), beside the slice's
second repair round, with the kernel told to stop this process first if
memory ran out. Every iteration gave run 013's violation counts, and the
run ended where run 013's did:

.. code-block:: text

   iteration  0       1      2      3    4    5    6   7 (guides tiles)
   run 013    23,765  4,909  3,668  236  105  104  94  error at 50%, 39.8 GB peak
   run 014c   23,765  4,909  3,668  236  105  104  94  killed at 50%, 34.2 GB

So the router's eighth iteration, the first of its guides-tiles kind, grows
by 7 GB or more within seconds on this route, at either thread count and
seed; run 012's route, without resistance awareness, passed the same kind
of iteration. The router has no setting that leaves that kind of iteration
out. Two ways remain untried: ending the route after its seventh iteration
and routing the 94 violations in a second call, or a global route that
keeps the critical nets off the band at x = 36 to 41 um without derating
M7 as a whole.

Run 017: the same route in two calls
====================================

Run 013's ``5_1_grt.odb`` routed in detail once more, at 6 threads as in
run 013, with the router stopped after its seventh iteration
(``DETAILED_ROUTE_END_ITERATION = 6``) and a second ``detailed_route`` call
on the result from a trial hook (not in the repository), so that the
first guides-tiles iteration would meet another state. The first call
repeated run 013's counts and ended with 94 violations. The second call's
first two iterations passed over the whole die again (about 24 minutes
each) and raised the count; it then stayed near 185, with no jump in
memory (29.7 GB):

.. code-block:: text

   second call, iteration   0    1    2    3    4    5    6    7
   violations               188  188  188  187  187  185  185  185

Every violation of both calls lies in the band x = 36 to 41 um, on M6, V6
and M7 (iteration 5 of the second call: 22 on M6, 33 on V6, 130 on M7),
between slice read rows (``slice_read_data``), passing-bus legs
(``pass_repeated_*``) and buffer nets. The run was still in its ninth
iteration when the session's time ran out, so it has no routed database.
The band, not the router's iteration kind, is what the next global route
has to relieve.
