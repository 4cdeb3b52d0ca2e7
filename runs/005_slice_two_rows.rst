=============================================
Run 005: slice with two register file rows
=============================================

The slice of run 003 (142.02 x 76.68 um, eight register files in one row along
the north edge) did not route on M2 to M5. Global routing overflowed at the
platform's 25% derating and still at 10%, with the overflow in the middle third
of the slice. A trial at 90.72 um (45% utilization) routed globally only with
no derating, and the detailed router then stopped at 93,402 violations after
its first pass (88,316 at 80% of the second, 52 minutes in).

The cause was found by counting the nets that cross vertical cut lines of the
placed slice. At mid width 1,757 nets cross a logic band 46 um high, which
holds about 2,240 tracks on M2 and M4. About 500 of them are the read and store
rows, and the rest are the row table's broadcasts (load and store addresses to
22 rows, mask selects and the drain candidate), which the placer spreads along
the whole 142 um width.

.. code-block:: text

   x cut (um)         20     40     60     71     80    100    120
   crossing nets     982  1,331  1,629  1,757  1,748  1,302    653

The register files now stand in two rows of four, granules 0 to 3 along the
south edge and 4 to 7 along the north edge, each with its 7.5 um pin channel.
The slice is 78.516 x 145.8 um, and its logic band is about 85 um high and 78 um
wide. The west and east pins are spread over the band at two tracks each, the
upper granules' read and store bits facing the north row.

.. code-block:: text

   cut                 x 20   x 40   x 60   y 40   y 73   y 110
   crossing nets      1,401  1,380  1,348  1,362  1,225  1,125

The same netlist (commit 869d908 RTL) then routed globally with 30% derating on
M2 and 20% on M3 to M5.

============================  ====================  ====================
Figure                        90.72 um, one row     145.8 um, two rows
============================  ====================  ====================
Utilization after the tree    46%                   52.3%
Global route overflow         0 (no derating)       0 (30% and 20%)
Global route wire length      453 mm                367 mm
Layer usage M2 / M3 / M4      53 / 50 / 56%         49 / 61 / 49%
Violations after pass 0       93,402                19,510
WNS at SS, global route       -34.4 ps              -15.5 ps
============================  ====================  ====================

The worst path at global route ends at the clock-gate enable of the store port
register. Utilization over the slice is 50.4% at placement and 52.3% after the
tree and repair, against the specification's 53%. The top now holds the slices
in two columns of two (run 006).
