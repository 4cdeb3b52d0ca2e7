=====================================================
Run 006: trial global route of the two-by-two top
=====================================================

With the slice of run 005 (78.516 x 145.8 um), the top was first laid out
with the slices in two columns of two, 226.962 x 353.430 um (ratio 1.56),
channels of 9.72 um, M8 straps 1.6 um wide in pairs every 12.96 um. The top
was placed from the synthesized RTL of commit 4b4e721 with the routed slice's
abstract, and globally routed as a trial (clock, scan enable and gated clock
nets left out, one extra congestion pass; a run with 30 passes was stopped
after 13, about 40 minutes, still overflowing).

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M4       885,973   386,720   43.7%     82,391
   M6     1,229,032   611,940   49.8%    109,888
   Total  6,869,596 3,004,609   43.7%    227,835

The overflow lies over the slices. In the two-by-two array the east slices'
west pins (load, verdict, read and drain rows) and the west slices' store pins
face the channel between the columns, so those links cross a slice. Over a
slice only M6 runs east to west, and the via stacks from M8 to the slices'
M5 straps block 586 of its 2,279 tracks there. On the placed top 2,774 nets
cross a vertical cut at x = 72 um, over the west slices, against 3,386 free
M6 tracks over both slice rows, before derating.

The same review found that the 12.96 um M8 pair period left one landing for
each net every 12.96 um on the slice straps. The slice's sign-off IR with
those sources read 1.36% on VDD and 1.26% on VSS, against 0.5%.

The top now stacks the four slices in one column (142.722 x 664.470 um, ratio
4.66), which keeps every slice's west pins on the west column and its store
pins on the east column, as in the plan. Only the fill, forwarded and merged
rows cross the slices. The M8 straps are 0.8 um wide, one for each net every
6.48 um. The ratio of about 1.6 in the requirements is not met.

Not run: clock tree and detailed routing of the two-by-two top.
