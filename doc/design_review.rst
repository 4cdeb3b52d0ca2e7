==========================
Clonmel-TSB design review
==========================

.. sectnum::

Findings
========

Before design work the architecture was reviewed by working concrete cases
through it.
Each row below is a fault shown by a failing case, with its severity, the fix
that the specification now carries, and the test or run that covers it.
DR-1 to DR-10 come from the first pass, DR-11 to DR-15 from a second pass
over the same architecture, and DR-16 from writing the top RTL. Edges are counted as in the specification. The tests and
runs listed have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - A store and a load to open row *k* are accepted in one cycle and meet
       on word *k* at edge 4. Moving the store write to edge 5 makes the next
       load read the collision result and puts two writes on the one write
       port.
     - Every store writes at its edge 4 with no deferral or stall. A load that
       reads a word written at the same edge is replayed.
     - Bench case of a store and a load to one row at distances 0, 1 and 2,
       followed by a load, a store and a drain of that row. Pipeline model.
   * - DR-2
     - high
     - A tag reused while pending, or fills left over from before a core
       reset, give a fill with no entry. It waits forever with ``fill_ready``
       low, and every later fill stops.
     - A pending flag per tag. A fill of a tag that is not pending is merged at
       once with mask 0 and sets ``ERROR.FILL_NOT_PENDING``.
     - Bench cases of tag reuse with both fills and of fills across a core
       reset. Message model.
   * - DR-3
     - high
     - The kit view charges 1.345 pJ per edge on both SRAM clocks, so an
       ungated SRAM draws 4.8 mW before the 2 mW estimate is added. 41 SRAMs
       then exceed 2.7 W/mm² and the top IR share.
     - ``tsb_sram`` gates both clocks. The IR limit is split as 0.5% in a
       slice and 2.5% at the top, and the east column gets wider M8 and M9.
     - signoff ``power`` and ``ir`` at both levels on the workload's activity.
   * - DR-4
     - medium
     - With one drain register at the top, a read can be granted only when
       nothing is in flight, one drain in four cycles. Stores to distinct rows
       then run at a quarter of the rate.
     - A drain FIFO sized to the grant round trip, with reads granted against
       free entries (depth set by DR-14).
     - Workload throughput figures. Bench case with ``drain_ready`` low for
       200 cycles during sustained stores.
   * - DR-5
     - medium
     - A fill accepted 3 cycles after its load reads the forward buffer before
       the entry is written at edge 7, and its merged row leaves 6 cycles after
       the fill, over the limit of 5.
     - A fill is presented no earlier than its verdict cycle. An earlier fill
       waits and is merged correctly with unbounded latency.
     - Bench case with fills 0 to 8 cycles after their loads.
       ``merge_cycles`` figure.
   * - DR-6
     - medium
     - A tile at a 1 KiB row pitch puts every row in one slice. Forwarding
       loads hold the read port, the drain reads once in 17 cycles, and stores
       fall to 0.06 rows per cycle.
     - The slice index is an XOR fold of the row address. The drain takes the
       read port under pressure or after 16 blocked cycles, and the load is
       replayed.
     - Bench workload at 1 KiB and 4 KiB pitches, stored and read back.
       Message model at 16 and 32 rows.
   * - DR-7
     - medium
     - In the split-compare fallback a store matched in the port stage
       coalesces into row R one edge after the drain closed and read R. Its
       bytes never reach the L1.
     - A row matched in the port stage is not closed in the next cycle.
     - Pipeline model with the fallback. Bench case of a drain racing a
       coalescing store.
   * - DR-8
     - medium
     - About 790 west slice pins at two-track M4 pitch need 75.8 um of a 76 um
       edge, and the pin channel of the first SRAM reaches the edge.
     - One-track M4 pitch for the slice pins. The SRAM row stands at least
       7.5 um clear of the west and east edges.
     - Slice global route with no overflow at the pin edges. Floorplan check
       in CI.
   * - DR-9
     - low
     - The port wire budgets of 631 and 466 ps left out the port register's
       clock-to-output and setup, OCV and clock derate.
     - Restated as 553 ps after a 445 ps input and 317 ps before a 610 ps
       output. Slice budgets are derived the same way.
     - signoff ``timing`` at the top. Flat timing across both levels.
   * - DR-10
     - low
     - SRAM inputs need 55 ps of hold at FF and a scan flop gives about 45 ps
       on a balanced tree, so about 5,800 inputs need hold buffers that the
       estimates omit.
     - SRAM clock pins are tapped about 25 ps ahead of the flops.
     - Hold at FF in signoff. Cell count after clock tree synthesis.
   * - DR-11
     - high
     - A load needs a draining row (bytes 0 to 3) and an open row (bytes 4 to
       7) in granule 0, so it is replayed with entry mask 0. Its fill, in the
       verdict cycle, is merged into a normal merged row of stale L1 bytes
       that the east side cannot tell from a good one. Dropping the fill
       instead leaves the tag pending, and the retry raises the sticky error.
     - A replay flag per tag. The fill of a replayed load is still presented,
       clears the tag and gives no merged row. The tag is reused only after
       that fill is accepted.
     - Bench case of a replayed load whose fill arrives in its verdict cycle,
       followed by the retry and its fill. Message model.
   * - DR-12
     - high
     - A slice has one eligible row. The top grants at edge 1 and the row
       closes at edge 3, but the registered eligibility reaches the top about
       edge 5, so grants at edges 2 to 4 find no row. Nothing returns their
       FIFO entries. After a second such event no entry is left, draining
       stops and ``store_ready`` stays low. A store coalescing into the only
       candidate leaves a grant unused in the same way.
     - Every grant is answered once and in order, with a row or with
       ``drain_empty``, which releases the reservation.
     - Pipeline model. Bench case with one eligible row per slice and with a
       store coalescing into the candidate, run long enough to exhaust a
       leaking FIFO.
   * - DR-13
     - medium
     - With 24 rows and a watermark of 23, ``store_ready`` falls at 21 rows
       or fewer. If the stores in flight coalesce or go to other slices,
       occupancy stays at 21, the watermark is never reached and no store can
       raise it. All slices stay blocked until the age limit expires, up to
       4,080 cycles.
     - A slice with fewer than ``PRESSURE_ROWS`` = 6 free rows makes its
       oldest open row without a draining row eligible whenever draining is
       enabled, whatever the watermark and age limit.
     - Bench case with a watermark of 23, an age limit of 255 and stores that
       fill one slice. Message model.
   * - DR-14
     - medium
     - An entry is busy from the grant at edge 1 to the handshake at edge 7
       at the earliest, 6 cycles, so four entries drain 0.67 rows per cycle.
       Stores to distinct rows fill the 96 rows in about 290 cycles and are
       then throttled to 0.67. Reads blocked by loads make it worse. Each
       entry also costs about 625 flops that the size budget omitted.
     - 8 entries, giving 1.33 rows per cycle. The FIFO is budgeted at about
       5,000 flops and 2,100 um² in the west column.
     - Workload over thousands of cycles with distinct store rows and
       concurrent forwarding loads, ``store_rows_per_cycle`` figure.
   * - DR-15
     - high
     - The slice is analysed as fed along its whole M5 straps, and the top
       analysis stops where its via stacks land on them, so the drop along a
       strap between landings is counted at neither level. About 1.6 mA per
       strap over an SRAM with landings 20 um apart adds about 1.8% of the
       supply, so both levels pass while the real drop exceeds 3%.
     - The slice analysis places its sources only at the landings, where the
       M8 straps cross the M5 straps. The landings are fixed in the floorplan
       and power grid of both levels, and an M8 pitch of 6.48 um keeps the
       strap drop near 0.2%.
     - signoff ``ir`` of the slice with sources at the landings, and of the
       top.
   * - DR-16
     - high
     - A single drain FIFO behind one 4-to-1 crossbar takes one row per edge,
       but each slice reads its closed row whenever its own load stage leaves
       the read port free, so two slices can deliver rows at the same edge and
       one of them is lost. A directed simulation of the top against a
       behavioural slice lost rows in this way.
     - The FIFO is split into four banks of two entries, one bank for each
       slice and written only by it. A grant needs a free entry in its
       slice's bank. A stream whose rows all fold to one slice then drains at
       most 0.33 rows per cycle, which is stated in the specification.
     - Bench workload ``store_rows_per_cycle`` figure, and the bench case of
       sustained draining from all four slices.
