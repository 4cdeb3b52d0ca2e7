==========================
Clonmel-TSB specification
==========================

.. sectnum::
   :depth: 2

Design
======

Clonmel-TSB is the tile store-to-load forwarding and merge buffer of one core.
Retired tile store rows of 64 bytes wait in it under weak ordering and drain to
the L1 data cache out of order. A younger load row takes the bytes that it needs
from the pending rows, and the forwarded bytes are merged with the L1 fill row
before the row goes to the tile register file. Sustained, the buffer takes one
store row and merges one load row per cycle.

The design has two levels. Four copies of the hardened partition ``tsb_slice``
hold the pending rows, and the top level ``tsb`` holds the port registers,
dispatch, the verdict collector, drain arbitration with the drain FIFO, the
forward buffer and merge, the two stages of the passing bus, and the
configuration registers. The names below are used at both levels and in the
sign-off configuration.

======================  =====================================================
Item                    Name
======================  =====================================================
Levels                  ``tsb``, ``tsb_slice`` (instances ``u_slice0`` to
                        ``u_slice3``)
Core clock and reset    ``clk`` (1.111 ns), ``rst_n`` (active low)
Configuration clock     ``cfg_clk`` (5.0 ns, asynchronous to ``clk``)
Configuration reset     ``cfg_rst_n`` (active low)
Modes                   ``func``, ``shift`` (scan shift, both clocks at
                        10 ns, ``scan_en`` = 1)
Sizing parameter        ``PENDING_ROWS`` in ``tsb_pkg``, 22, accepted range
                        16 to 32, never overridden at an instance
======================  =====================================================

A row address is the byte address shifted right by 6 and has 42 bits. Rows are
interleaved over the slices by an XOR fold, so that tiles at power-of-two pitches
spread over all four slices. The slice index is
``a[1:0] ^ a[3:2] ^ a[5:4] ^ a[7:6] ^ a[9:8] ^ a[11:10]``. A slice stores and
compares ``a[41:2]``, and the top recovers ``a[1:0]`` of a drain row from the
slice index and ``a[11:2]``. Byte *b* of a row is ``data[8b+7:8b]`` under
``mask[b]``, and granule *g* holds bytes 8\ *g* to 8\ *g*\ +7, which is one
64-bit word of SRAM *g*.

Edges are counted from the handshake at a top port. Edge 1 is the rising ``clk``
edge at which valid and ready are both high, and the top input register captures
the request at that edge. Cycle *k* is the clock period that follows edge *k*.

The implementation targets of the specification are listed below. Setup and hold
are met at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

==============================  ============================================
Target                          Value
==============================  ============================================
Core clock                      0.9 GHz (1.111 ns)
Configuration clock             200 MHz, asynchronous
Scan shift                      100 MHz on both clocks
Clock uncertainty               35 ps setup, 8 ps hold
Verdict latency                 at most 9 cycles, pin to pin
Merged row latency              at most 5 cycles from the fill
Passing bus                     2 register stages inside the outline
Slice utilization               53%
Channels between slices         at most 12 um
Routing layers                  slices M1 to M5, top M1 to M7
Power layers                    M8 and M9
Static IR drop                  3% per rail, each SRAM at 2 mW
SLVT cells                      at most 32%
Cells                           about 24,000 per slice, 19,000 at the top
SRAM macros                     41 (8 per slice, 9 at the top)
==============================  ============================================

Function
========

Slices and row states
---------------------

A slice holds ``PENDING_ROWS`` rows. The address (40 bits), byte mask, age,
state and blocking information of each row are kept in flops. The row data is
word *slot* of the eight ``tsb_sram`` wrappers of the slice, where the slot is
the row index. Only words 0 to ``PENDING_ROWS``-1 are used.

A row moves through three states, shown below with the event that changes them.

==========  ===========  ====================================================
From        To           Event
==========  ===========  ====================================================
free        open         a store allocates the row (lowest free slot)
open        draining     the drain closes the row
draining    free         the top reports the drain handshake of its slot
==========  ===========  ====================================================

Because stores coalesce into the open row, an address has at most one open and
one draining row. Occupancy is the number of rows that are not free.

Stores and coalescing
---------------------

A store reaches the compare stage of its slice at edge 3 and is compared with
every row, as the row flops stood before that edge. If its address has an open
row, the store coalesces into it. Its bytes replace the row bytes under the
store mask and the row mask becomes the OR of both. Otherwise the store
allocates the lowest free row as open with age 0. If the address has a draining
row, the new row is marked blocked and records the slot of that row. The SRAM
write follows at edge 4, with the byte mask expanded to a bit mask and a write
enable for each granule that holds a masked byte. A store with mask 0 allocates
or coalesces like any other store.

A store must see the row allocated by the store one edge earlier, so compare,
free-row choice and row update close in one cycle. If placed timing misses, the
fallback compares each store with the previous store in the port stage. A row
matched there is then not closed by the drain in the next cycle, to avoid a
close between the two halves of the compare (DR-7).

Loads, compare and forwarding
-----------------------------

A load reaches the compare stage at edge 3, the same edge as a store accepted
in the same cycle, and is compared with the open and the draining row of its
address. A load therefore sees every store accepted at an earlier edge and no
store accepted at the same or a later edge, without a bypass network. A draining
row stays visible to loads accepted up to and including the edge of its drain
handshake (section `Drain FIFO and grants`_).

The source of each granule *g* is chosen from O and D, the bytes of the open and
of the draining row in that granule, as listed below.

=====================================  =======================================
Condition in granule *g*               Result
=====================================  =======================================
O = 0 and D = 0                        nothing forwarded
O = 0 and D != 0                       D forwarded from the draining row
O != 0 and (D and not O) = 0           O forwarded from the open row
O != 0 and (D and not O) != 0          replay, the granule needs both rows
=====================================  =======================================

Each forwarded granule is read from its source slot at edge 4. The slice
registers the verdict and the read row at edge 5, and the verdict mask is the
set of forwarded bytes.

Replay
------

A replay verdict has mask 0 and asks the load pipeline to issue the load again.
It forwards nothing, so a replay is always safe. A load is replayed for any of
the causes below.

===================================================  ========================
Cause                                                Origin
===================================================  ========================
A granule needs both rows                            compare, section 2.3
Forwarding is disabled and the row has pending data  ``FORWARD_ENABLE`` = 0
A same-edge store writes a word that the load reads  SRAM port, DR-1
The drain took the read port at the load read edge   read port, DR-6
===================================================  ========================

The third cause exists because every store writes at its edge 4 with no deferral
and no stall. A load compared at the same edge reads at the same edge 4, and the
wrapper's read of a word written at that edge is undefined. The slice registers
the store slot and granule write enables at edge 3 and replays a load that
reads one of those words. No behaviour depends on the collision result, and the
simulation model returns the old word inverted so that any dependence shows in
the testbench.

Age order
---------

Rows are kept in age order after the insertion sorter of *A real-time sorting
algorithm for in-beam PET of heavy-ion cancer therapy device* (sections 3.1 and
3.2). There the time stamps of cached events are held in registers, a new stamp
is compared with all of them at once, and the resulting feature vector steers
the update while the event data stays in memory. The insertion sorter of *A
Comparison of FPGA Architectures to Extract Gamma Arrival Times from
Multiple-timestamp Digital SiPM PET Detectors* (section III) is built the same
way from register and comparator cells.

In a slice the key is the allocation order. A new row is younger than every
valid row, so its feature vector is the set of valid rows, and it is stored as
the new row's line of an older-than matrix (bit *i*, *j* set when row *i* is
older than row *j*). The bits are set at allocation and cleared when a row is
freed. The payload is not moved, because the slot is also the SRAM address.
The oldest eligible row is the eligible row that no other eligible row is older
than. It is found from the matrix in one cycle and registered as the candidate.

Each row also has an age counter (``AGE_W`` = 8 bits, saturating) that is
cleared at allocation and advances once every ``AGE_TICK`` = 16 cycles on a
tick shared by the slice. It serves only the age limit and is too coarse to
order rows.

Drain selection and eligibility
-------------------------------

A row is eligible to drain when it is open, not blocked, ``DRAIN_ENABLE`` is 1,
and at least one of these holds:

* occupancy has reached ``WATERMARK``,
* its age has reached ``AGE_LIMIT``,
* ``FLUSH`` is 1,
* the slice is under pressure, with fewer than ``PRESSURE_ROWS`` = 6 free rows.

The pressure condition keeps a full slice draining whatever the watermark and
age limit. Without it, a watermark above the occupancy at which ``store_ready``
falls is never reached, and no store can raise the occupancy (DR-13).
``PRESSURE_ROWS`` is two rows above ``STORE_SPACE_MIN``, so draining starts
before ``store_ready`` falls. With ``DRAIN_ENABLE`` at 0 no row is closed, rows
already closed complete their drain, and a full slice holds ``store_ready`` low
until draining is enabled again.

The open row of an address that has a draining row is blocked until the
draining row is freed. Rows of one address therefore reach the drain link in
store order, while rows of different addresses leave in any order.

When the slice has an unanswered grant and no closed row waiting for the read
port, it closes the candidate at edge *c* (open to draining). If the store
compared at edge *c* coalesces into the candidate, the close is retried in the
next cycle. If there is no candidate, the grant is answered with
``drain_empty``. The closed row is read at the first later edge at which the
load stage reads no granule, and so no earlier than the cycle after its last
write. The drain takes the read port from the load stage only when the slice
holds ``store_space`` low (fewer than ``STORE_SPACE_MIN`` = 4 free rows) or
after ``BLOCKED_LIMIT`` = 16 consecutive blocked cycles, and the load that
needed the port is then replayed (DR-6). Pressure alone makes a row eligible
but does not force the read, because slices can sit under pressure for long
stretches while every FIFO entry is committed, and a forced read then only
replays loads (section 6.3).

Drain FIFO and grants
---------------------

The top grants at most one slice read per cycle, in round-robin order among
slices that assert ``drain_eligible`` and have a free entry in their own bank of
the drain FIFO. Free entries of a bank are its ``DRAIN_FIFO_DEPTH`` / 4 = 3
entries less the entries stored and reserved, and a grant reserves one. Every
grant is answered exactly once and in grant order, by ``drain_valid`` with a row
or by ``drain_empty``, which releases the reservation (DR-12).
``drain_eligible`` is registered and lags a close by a few cycles, so grants
that find no row are expected. A slice answers one grant at a time, so two of
its closes are at least two edges apart and its registered candidate is never
stale.

Each slice has a bank of its own because two slices can deliver rows at the
same edge. Each slice reads its closed row when its own load stage leaves the
read port free, so arrivals from different slices are not aligned, and a bank
written by one slice needs no input multiplexer (DR-16). Three entries per bank
cover the entry turnaround derived in section 6.3.

The FIFO has ``DRAIN_FIFO_DEPTH`` = 12 entries of 623 bits (address 42, mask 64,
data 512, slot 5) in four banks of three. The banks take turns, round-robin
among those holding a row. The head row of the bank in turn is loaded through a
12-to-1 multiplexer into the drain output register, which holds 625 bits (the
entry and the 2-bit slice index) and drives every ``drain_*`` output. Data bytes
outside the mask are set to 0 on the way in. The register is loaded when it is
empty or at a drain handshake. A row leaves its bank when it moves into the
output register, and its entry counts as free for grants from the next cycle.
``drain_ready`` only enables the output register and a registered pop of the
bank, so it reaches neither the multiplexer nor the grant logic (DR-19).

At the drain handshake edge X the top registers ``drain_done`` and
``drain_done_slot`` from the slice and slot held in the output register. The
slice registers them at X+1 and frees the row at X+2. At X+3 every row blocked
on that slot is unblocked, from a registered copy of the freed slot. This
includes a row allocated at X+2 by a store that still saw the freed row
draining (DR-18). A blocked row therefore becomes eligible one cycle after its
blocker is freed. A load accepted at X compares at X+2 and still sees the row
as draining. A load accepted at X+1 compares at X+3 and no longer sees it.

Forward buffer and merge
------------------------

The forward buffer is nine ``tsb_sram`` at the top, eight for data granules and
one for the byte mask, addressed by tag. Three flags per tag are kept in flops.

==========  ===================================  ==============================
Flag        Set                                  Cleared
==========  ===================================  ==============================
pending     load handshake                       fill of the tag leaves the
                                                 input stage, or the fill of a
                                                 replayed load is dropped
written     entry write at edge 7                with pending
replay      entry write of a replay verdict      with pending
==========  ===================================  ==============================

A load handshake wins over a clear or an entry write of the same tag at the
same edge, because the entry of the new load is still to be written. The
pending flag is set at the handshake edge, so that a fill accepted at that edge
already finds it. The check for a load on a tag that is still pending runs one
cycle later on the load input register, against copies of the flags and of the
clear as they stood before the handshake edge, so ``ERROR`` bit 1 is set one
cycle later than the flag (DR-19).

At edge 6 the forward register in the east column captures the tag, the verdict
mask, the replay bit and the read row of the verdict's slice, and at edge 7 the
entry is written. The entry is written for every load, with mask 0 when nothing
is forwarded or the verdict is replay, so that every fill finds a defined entry.

A fill is captured by the fill input register (F1), crosses to the east column
while the forward buffer is read (F2), and is merged into the merged output
register (F3). Byte *b* of the merged row is the entry byte when entry mask bit
*b* is set and the fill byte otherwise. A fill whose tag is not pending,
after a core reset or as a second fill, is merged at once with mask 0 and sets
a sticky error bit, so that ``fill_ready`` never waits on an entry that will not
be written (DR-2). A fill that arrives before its entry is written waits in F1
or its skid entry (DR-5).

The fill of a load that was replayed clears the tag and gives no merged row,
because its entry does not describe the data that the retried load will need
(DR-11). Such a fill never enters the merge pipeline, so that the tag is free by
the time the load pipeline can reuse it (DR-17). The cases are listed below.

==============================================  ==============================
Fill of a replayed load                         Dropped, tag cleared
==============================================  ==============================
waiting in F1 or its skid entry when the        at the entry write
replay entry of its tag is written
accepted at or after the entry write            at its handshake
==============================================  ==============================

A load handshake on the same tag at the clearing edge keeps the tag pending for
the new load and raises no error. A fill accepted at the same edge as a load of
its tag is taken as that load's early fill. The outcomes at the ports are given
in the interface document.

Passing bus
-----------

The L2's 544-bit fill bus to the matrix engine crosses the outline from south to
north. It passes through two 544-bit register stages with no logic and no reset,
so ``pass_out`` is ``pass_in`` delayed by two ``clk`` cycles. The owners of the
bus fix its latency, and the stages are placed in the channels between the
slices.

Configuration
-------------

The configuration registers (forward enable, drain enable, flush, watermark,
age limit, occupancy, sticky errors and parameters) live in the core domain. They
are reached over a four-phase request and acknowledge port on ``cfg_clk``.
``cfg_req`` is first registered on ``cfg_clk``, and ``cfg_write``, ``cfg_addr``
and ``cfg_wdata`` are captured on ``cfg_clk`` at the edge at which that
registered request rises, then held. The registered request crosses into
``clk`` through a two-stage ``tsb_sync``, and the core reads only the held
fields, so no configuration pin reaches core logic (DR-19). The core
acknowledge returns through a second two-stage ``tsb_sync``, and read data is
held stable during the crossing. The static controls are registered at the top
and again in the slice port register, so a write takes effect in the slices a
few cycles after the core performs it. Resets follow the structure in section
3.4, and their rules and minimum lengths are given in the interface document.

Pipelines
=========

Slice
-----

The slice pipelines are aligned so that the ordering rules hold without a
bypass network. Edges are counted from the top handshake.

====  ===============================  ===============================  ===============================
Edge  Store                            Load                             Drain
====  ===============================  ===============================  ===============================
1     top store input register         top load input register          top grant register
      (east column)                    (west column)                    (``drain_grant``)
2     slice port register              slice port register              slice grant counter
3     compare with every row,          compare with every row, open     close the candidate unless the
      coalesce or allocate, row        and draining hits, slots and     store at this edge coalesces
      flops updated, write data,       masks registered                 into it, closed slot, address
      mask, slot and enables                                            and mask registered
      registered
4     SRAM write                       per-granule source select,       read at the first edge with no
                                       replay, eight read addresses,    load read, or forced
                                       read at edge 4
5                                      slice verdict and read row       ``drain_valid`` and read row
                                       registers                        registers
6                                      top verdict register (out),      top drain FIFO
                                       top forward register
7                                      forward buffer write             drain output register at the
                                                                        earliest
8                                                                       drain handshake at the earliest
====  ===============================  ===============================  ===============================

``drain_valid`` and a verdict share the read row register. They can be valid in
the same cycle only when the verdict mask is 0, because the load then read no
granule.

Top
---

The other stages of the top are listed below. L is the load handshake edge, F1
the fill handshake edge, X the drain handshake edge, and P1 the edge at which
``pass_in`` is captured.

====  =====================================  =================================
Edge  Stage                                  Place
====  =====================================  =================================
L+1   pending-tag check registered           west column
F1    fill input register, flag check        west column
F2    crossing stage, forward buffer read    east column
F3    merged output register                 east column
X     ``drain_done`` register                west column
X+1   slice port register                    slice
X+2   row freed                              slice
X+3   rows blocked on the slot unblocked     slice
P1    passing bus stage 1                    channel between s0 and s1
P2    passing bus stage 2                    channel between s2 and s3
====  =====================================  =================================

Configuration access
--------------------

A configuration access passes the stages below, with one ``cfg_clk`` edge to
register ``cfg_req``, two ``clk`` edges to synchronize it and two ``cfg_clk``
edges to synchronize the core acknowledge.

=====================  ===================================================
Domain                 Stages
=====================  ===================================================
``cfg_clk``            request register, with ``cfg_write``, ``cfg_addr``
                       and ``cfg_wdata`` captured as it rises
``clk``                request synchronizer (2 stages), access performed
                       at the rising synchronized request, core acknowledge
``cfg_clk``            acknowledge synchronizer (2 stages), ``cfg_ack`` and
                       ``cfg_rdata`` registers
=====================  ===================================================

Reset structure
---------------

``rst_n`` passes a two-stage ``tsb_sync`` and a distribution register before it
reaches the slices, which take it into their port register like any other
input. ``cfg_rst_n`` is synchronized into both domains, and its ``cfg_clk``
copy clears the request register, ``cfg_ack`` and ``cfg_rdata``. All resets
inside the design are synchronous, because the ASAP7 scan flops have no reset
pin. SRAM contents, the held configuration fields and the passing bus are not
reset.

Parameters
==========

The package ``tsb_pkg`` holds every size of the design. Each parameter is listed
below.

============================  =======  =============================================
Parameter                     Value    Meaning
============================  =======  =============================================
``PENDING_ROWS``              22       rows per slice (16 to 32)
``SLOT_W``                    5        slot index width
``SLICES``                    4        slices
``TAGS``                      64       load tags and forward buffer entries
``ROW_ADDR_W``                42       row address at the top ports
``SLICE_ADDR_W``              40       row address kept in a slice (``a[41:2]``)
``TAG_W``                     6        tag width
``MASK_W``                    64       byte mask width
``DATA_W``                    512      row data width
``GRANULES``                  8        granules per row, SRAMs per slice
``GRANULE_W``                 64       granule width in bits
``GRANULE_BYTES``             8        granule width in bytes
``PASS_W``                    544      passing bus width
``CFG_ADDR_W``                6        configuration address width
``CFG_DATA_W``                32       configuration data width
``DRAIN_FIFO_DEPTH``          12       drain FIFO entries, 3 per slice
``GRANTS_PER_SLICE``          4        bound of the per-slice grant counters
``STORE_SPACE_MIN``           4        free rows below which ``store_space`` falls
                                       and a drain read is forced
``PRESSURE_ROWS``             6        free rows below which the slice is under
                                       pressure
``BLOCKED_LIMIT``             16       blocked cycles before a drain read is forced
``AGE_W``                     8        row age counter width
``AGE_TICK``                  16       cycles per age step
``SLICE_SCAN_CHAINS``         4        scan chains per slice
``TOP_SCAN_CHAINS``           4        scan chains of the top
``SCAN_PORTS``                20       scan inputs and outputs, each
``FORWARD_ENABLE_RESET``      1        reset value of ``CTRL.FORWARD_ENABLE``
``DRAIN_ENABLE_RESET``        1        reset value of ``CTRL.DRAIN_ENABLE``
``WATERMARK_RESET``           14       reset value of ``WATERMARK``,
                                       ``PENDING_ROWS`` - 8
``AGE_LIMIT_RESET``           32       reset value of ``AGE_LIMIT``
``CFG_CTRL``                  0x00     address of ``CTRL``
``CFG_WATERMARK``             0x01     address of ``WATERMARK``
``CFG_AGE_LIMIT``             0x02     address of ``AGE_LIMIT``
``CFG_OCCUPANCY``             0x03     address of ``OCCUPANCY``
``CFG_ERROR``                 0x04     address of ``ERROR``
``CFG_PARAMS``                0x05     address of ``PARAMS``
============================  =======  =============================================

``PENDING_ROWS`` changes capacity and area but not throughput, and ``SLOT_W``,
the 6-bit watermark and the 64-word SRAM cover the range of 16 to 32. Trial
synthesis (run 001) gave 22,381 cells at 21 rows, 23,809 at 22 and 26,017 at
24, and 22 rows come nearest the estimate of 24,000 cells.

The watermark reset value follows the row count, so that the headroom above the
watermark (the drain round trip plus ``STORE_SPACE_MIN``) is the same at every
size. A reset value of 16 at 22 rows kept the occupancy within
``STORE_SPACE_MIN`` of the top, and the testbench workload lost store
throughput (0.9862 store rows per cycle). With 14, store and merged rows both
measure 1.0 per cycle.

Floorplan and clocking
======================

Outline
-------

The top is a rectangle of 210.02 by 336 um, 1.60 times taller than wide, derived in
section 6.2. The L1 data cache and load pipeline lie to the west, the tile store
unit and tile register file to the east, and configuration to the south. The
four slices are stacked in one column, s0 at the south, all in orientation R0.
The west column (38 um) holds the load, verdict, fill input, drain and
configuration logic with the drain FIFO. The east column (30 um) holds the store
input register, the forward register, the forward buffer and the merge.

.. code-block:: text

      N            pass_out (M7, over s3)
     +--------+------------------------------+------+
     |  west  | s3  SRAM row (8), north side | east |
     | column |     logic band               | col. |
     |        +------------------------------+      |   channel: pass stage 2
     | load   | s2                           | 9    |
     | verdict|                              | SRAM |
     | xbar   +------------------------------+ fwd  |
     | drain  | s1                           | buf  |   channel: pass stage 1
     | FIFO   +------------------------------+      |
     | fill   | s0                           | merge|
     | config |                              | store|
     +--------+------------------------------+------+
      S   cfg, scan               pass_in (M7, under s0)

The placement of the slices is listed below, with origins at the south-west
corner of each slice.

=========  ============  ============  ======================================
Instance   x (um)        y (um)        Neighbours
=========  ============  ============  ======================================
u_slice0   38.00         5.40          south margin, channel with pass stage 1
u_slice1   38.00         89.64         channel with pass stage 1
u_slice2   38.00         173.88        channel with pass stage 2
u_slice3   38.00         258.12        channel with pass stage 2, north margin
=========  ============  ============  ======================================

The slice pitch of 84.24 um is a whole number of M8 strap pitches and of
placement row pairs, so every slice sees the same power landings and rail
polarity. The floorplan script snaps the origins to the placement grid.

Slice floorplan
---------------

A slice is 142.02 by 76.68 um. The eight SRAMs stand in one row along the north
edge in R0, with their pins facing west and a 7.5 um pin channel west of each.
The row stands at least 7.5 um clear of the west and east edges (DR-8), so the
first SRAM is placed at x = 15.0 um and the others follow at a pitch of
15.86 um. The SRAM row is flush with the top of the core area, 1.08 um inside
the die, and the logic band is the 47.6 um below it. Slices route M1 to
M5, and their LEF leaves M6 and above free for the top.

Pins
----

The pins are grouped by link on the edges listed below. Pins on west and east
edges use M4, pins on south and north edges use M5 or M7.

==========  ======================================  =====  ======  ===========
Level       Edge and links                          Pins   Layer   Pitch (um)
==========  ======================================  =====  ======  ===========
slice       west: clock, reset, scan, load,         784    M4      0.048
            verdict, read row, drain, control
slice       east: store row, ``store_space``        618    M4      0.048
top         west: ``clk``, ``rst_n``, load,         1,264  M4      0.096
            verdict, fill, drain
top         east: store, merged                     1,140  M4      0.096
top         south: ``pass_in``                      544    M7      0.128
top         south: configuration, ``cfg_clk``,      116    M5      0.096
            ``cfg_rst_n``, scan
top         north: ``pass_out``                     544    M7      0.128
==========  ======================================  =====  ======  ===========

The west slice pins need one-track spacing. At 0.048 um they fill 37.6 um of
the 47.6 um logic band, while two-track spacing would need 75.3 um, more than
the edge. ``clk`` and ``rst_n`` enter the top at mid height on the west edge.
``pass_in`` and ``pass_out`` lie within the x range of the slices.

Long buses
----------

The long buses of the top, their layers and their register stations are listed
below. Their worst flat slack is recorded in the bus plan once routed.

=================  =====  ======================  ===============================
Bus                Width  Layers                  Stations
=================  =====  ======================  ===============================
passing bus        544    M7, south to north      P1, P2 in the channels
fill row           518    M6, west to east        F1 west column, F2 east column
forwarded row      583    M4 at the slice pins,   slice read row register (5),
                          M6 west to east         top forward register (6)
store row          617    M5 and M7 in the east   top store input (1), slice port
                          column, M4 to slices    register (2)
drain row          625    M4 at the slice pins,   slice read row register (5),
                          west column             drain FIFO (6), drain output
                                                  register (7)
merged row         518    east column             F3
=================  =====  ======================  ===============================

The forwarded row leaves the slices on the west edge, passes the 4-to-1 row
crossbar in the west column and crosses to the east column on M6. It crosses
the passing bus, which runs on M7 over the slices.

Clock tree
----------

``clk`` enters the west edge at mid height and drives one balanced register tree
at the top. Its sinks are the clock pins of the four slices, the top registers
and the clock gates of the nine forward-buffer SRAMs. Top registers that face
slice ports are balanced against the internal insertion delay that the slice
Liberty view states, so both ends of a crossing path see the same clock arrival.
``cfg_clk`` drives a small tree in the south of the west column.

SRAM clock pins are tapped about 25 ps ahead of the flops at both levels. Their
inputs need 55 ps of hold at FF while a scan flop gives about 45 ps on a
balanced tree, so without the early tap about 5,800 SRAM inputs would each need
one or two hold buffers (DR-10). The read and write setup slack of several
hundred picoseconds pays for the earlier edge. ``tsb_sram`` gates ``rclk`` and
``wclk`` with their enables, because the kit view charges 1.345 pJ on every
clock edge, which is 4.8 mW for an ungated SRAM (DR-3).

In ``shift`` mode both clocks run at 10 ns and ``scan_en`` drives the test
enable of every clock gate. Every flop is a scan flop. The ASAP7 scan flops have
a QN output only, so the chains invert. Each slice has 4 chains on its own
ports, the top adds 4 chains, and the 20 chains are stitched by location after
placement.

Power grid
----------

Slices have M1 and M2 rails and vertical M5 straps at 2.88 um per net, and the
M5 straps are their power pins. The top has horizontal M8 straps at 6.48 um per
net and vertical M9 straps at 12.5 um per net. M8 straps reach the slice M5
straps and the top's own M5 straps through stacked vias. The top is fed from
bumps, assumed as one array of 50 um pitch for each rail, offset by 25 um from
the other rail, each 16 um square over the M9 straps. The east column, which
holds nine SRAMs, gets wider M8 and M9 straps.

The static IR limit of 3% per rail is shared as 0.5% inside a slice and 2.5% at
the top (DR-3). The slice analysis places its sources only where the top's via
stacks land on its M5 straps, at the crossings with the M8 straps, and those
points are fixed in the floorplan of both levels (DR-15). Section 6.8 derives
the pitches.

Sizes and margins
=================

The slice area comes from trial synthesis (run 001). The other figures in this
section are estimates from the numbers given here, to be corrected by
placement or clock tree as noted.

Slice area
----------

The slice area is derived from the synthesized cells at 22 rows, the cells
that the later steps add, and eight SRAMs, at 53% utilization. The arithmetic
is given below.

========================================  ===================================
Item                                      Value
========================================  ===================================
Synthesized cells, 22 rows (run 001)      3,252 um²
Scan flops in place of plain flops        about 370 um²
Port buffers                              123 um²
Tap cells                                 40 um²
Timing repair                             about 125 um²
SRAMs                                     8 x 8.36 x 28.0 = 1,873 um²
Cells and macros                          5,783 um²
Area at 53%                               5,783 / 0.53 = 10,911 um²
Width, set by the SRAM row                7.5 + 8 x (7.5 + 8.36) + 7.5
                                          = 141.9, on the site grid
                                          142.02 um
Height                                    10,911 / 142.02 = 76.83, set to
                                          76.68 um (284 rows)
Outline                                   142.02 x 76.68 = 10,890 um² (53.1%)
========================================  ===================================

The height is rounded down by one row because 76.68 um puts the SRAM row flush
with the top of the core area.

Top outline
-----------

The top outline follows from four stacked slices, channels of at most 12 um, the
west and east columns, and a ratio of about 1.6.

========================================  ===================================
Item                                      Value
========================================  ===================================
Width                                     38.0 + 142.02 + 30.0 = 210.02 um
Slice pitch                               84.24 um (13 M8 pitches)
Channel                                   84.24 - 76.68 = 7.56 um
Slice stack                               3 x 84.24 + 76.68 = 329.40 um
Height at a ratio of 1.6                  336.0 um (5.40 um south margin,
                                          1.20 um north margin)
Top area outside the slices               70,567 - 43,560 = 27,006 um²
========================================  ===================================

The top holds about 27,100 cells (the first estimate of 19,000 and the drain
FIFO growth of section 6.3) and nine SRAMs (2,107 um²). With about 13,100 flops
it needs about 6,000 um² of cells, and its own area is about 30% utilized. The
west column is sized for the 1,264 pins and the 4 x 784 slice pins that meet
there rather than for its cells.

Drain FIFO depth
----------------

An entry is reserved at the grant (edge 1), and its row arrives at edge 6 and
moves into the drain output register at edge 7 at the earliest. The entry
counts as free for grants from the next cycle, and the earliest drain
handshake is at edge 8. An entry is therefore busy for at least 7 cycles, and a
bank of 3 entries drains at most 3/7 = 0.43 rows per cycle. One store per cycle
to distinct rows spread over the four slices needs 0.25 drained rows per cycle
from each slice. A stream whose rows all fold to one slice is limited to 0.43
rows per cycle (DR-16). The slice itself closes at most one row every two
cycles, which is not the binding limit.

With the wait for the link, the turnaround measured in the testbench workload
was about 8 cycles. The workload results at both depths are listed below, each
with the forced-read rule of its RTL.

===========================  =====================  =========================
Figure                       8 entries, forced      12 entries, forced read
                             read under pressure    at low ``store_space``
===========================  =====================  =========================
forced-read replays          93 in 6,000 loads      not recorded
merged rows per cycle        0.9845                 1.0
store rows per cycle         not recorded           1.0
===========================  =====================  =========================

At 8 entries every entry was committed, the slices sat under pressure, and the
forced reads replayed loads (DR-14).

Each entry holds 623 bits and the output register 625. The FIFO is about
12 x 623 = 7,500 flops, the output register 625 flops, and the head
multiplexer and control about 3,750 cells, about 3,300 um² of the 12,768 um²
west column. This is about 3,100 flops and 1,250 cells more than the 8-entry
FIFO without an output register.

Store space margin
------------------

``store_space`` is registered at edge 3 after that edge's allocation, and
``store_ready`` is registered from it at edge 4. A handshake at edge *k*\ +1
therefore relies on a slice state that reflects stores accepted up to edge
*k*\ -3. The stores accepted at edges *k*\ -2, *k*\ -1 and *k*, and the store
of edge *k*\ +1 itself, are not reflected. All four can go to one slice and
allocate, so ``store_space`` requires at least ``STORE_SPACE_MIN`` = 4 free
rows, and an accepted store never waits between the pins and its slice.
``PRESSURE_ROWS`` = 6 starts the drain two rows earlier.

Latencies
---------

The latencies follow from the pipelines and are listed below with the
specification's limits.

============================  ==========  =======  ===============================
Path                          Latency     Limit    Stations
============================  ==========  =======  ===============================
load handshake to verdict     6 cycles    9        top input, slice port, compare,
                                                   select and read, slice verdict,
                                                   top verdict
fill handshake to merged row  3 cycles    5        F1, F2, F3
``pass_in`` to ``pass_out``   2 cycles    2        P1, P2
============================  ==========  =======  ===============================

The three spare verdict stations and the two spare merge stations are reserve
for timing closure.

Timing budgets at the top ports
-------------------------------

The port registers sit at the pins. For an input with external delay *D*, the
wire and buffers between the pin and the register get
(1,111 - *D* - 35 - 35 - 15) / 1.05 ps, which subtracts the setup uncertainty,
the register setup of 35 ps and 15 ps of clock derate (5% of about 300 ps of
latency), and divides by 1.05 for OCV on the wire. For an output the register
clock-to-output of 118 ps (SDFHx1 at SS) takes the place of the setup. A ready
output of an input link has the link's delay. The results are listed below.

==========================================  ======  =========  =============
Link and direction                          Clock   Delay      Left for wire
                                                    (ps)       (ps)
==========================================  ======  =========  =============
load, pass_in (in)                          clk     445        553
store, merged_ready (in)                    clk     500        501
fill, drain_ready (in)                      clk     555        449
verdict (out)                               clk     610        317
drain, fill_ready (out)                     clk     555        370
merged, store_ready (out)                   clk     500        422
pass_out, load_ready (out)                  clk     445        474
configuration (in)                          cfg     2,000      2,776
configuration (out)                         cfg     2,000      2,697
==========================================  ======  =========  =============

Slice port budgets
------------------

A path between a top register and a slice port register is shared between the
two levels. Every slice input goes to a flop and every slice output comes from a
flop, so the shared path is register to register. Its budget counts the clock
latency of both levels. The top tree reaches the slice clock pin after about
250 ps and the slice tree adds about 100 ps, and the top registers facing the
slice are balanced to the sum. The clock paths that the two ends do not share
are taken as about 150 ps each, which gives 15 ps of derate, and 30 ps are kept
for skew between the levels. These latencies are estimates until the first
clock tree of each level, whose Liberty view then replaces them.

================================  ==========  ===================================
Item                              ps          Note
================================  ==========  ===================================
Period                            1,111
Setup uncertainty                 -35
Clock-to-output                   -118
Setup                             -35
Clock derate                      -15         5% of 2 x 150 ps
Skew between levels               -30
Left before OCV                   878
Left for wire and buffers         836         after 5% OCV
================================  ==========  ===================================

The slice keeps 150 ps of wire for an input, because the port register sits at
the pin, and 250 ps for an output, because the read row register sits beside the
SRAM row up to 142 um from the west pins. The rest belongs to the top. In the
slice constraints the budgets become external delays counted from the mean clock
arrival at the slice registers.

====================  ===============  ================  =======================
Direction             Slice wire (ps)  Top wire (ps)     Slice SDC delay (ps)
====================  ===============  ================  =======================
slice input           150              686               input 876
slice output          250              586               output 688
====================  ===============  ================  =======================

The input delay is 1,111 - 35 - 35 - 7.5 - 1.05 x 150 = 876 ps, and the output
delay is 1,111 - 35 - 118 - 7.5 - 1.05 x 250 = 688 ps, with half of the clock
derate on each level. Flat timing across both levels with extracted parasitics
is the final check of the split.

IR split and strap pitches
--------------------------

The 3% limit per rail is shared as 0.5% in a slice and 2.5% at the top. The
estimate uses 0.63 V, which gives the largest current for a given power and the
smallest allowance in millivolts.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Slice allowance                 0.5% of 0.63 V = 3.15 mV
Top allowance                   2.5% of 0.63 V = 15.75 mV
SRAM power                      2.0 mW plus access energy of at most
                                0.9 mW (0.75 gated edges per cycle at
                                1.345 pJ) = 2.9 mW, 4.6 mA
Slice logic power               about 12 mW
Slice current                   (8 x 2.9 + 12) / 0.63 = 56 mA
==============================  ==========================================

The SRAM row is the densest part of a slice. A slice M5 strap at 2.88 um per
net puts 2.9 straps of each net over an 8.36 um SRAM, so each strap carries
4.6 / 2.9 = 1.59 mA over 28 um, or 57 uA per um. Between two landings *L*
apart, a strap of resistance *r* per um drops *r* x *i* x *L*\ ² / 8 at the
midpoint. With *r* of about 3.9 ohm per um (the flow's M5 resistance scaled to a
0.12 um strap) the drop is as listed below.

=====================  ===================  ==================================
Landing pitch *L*      Strap drop           Share of the supply
=====================  ===================  ==================================
6.48 um (M8 pitch)     1.17 mV              0.19%
20 um                  11.1 mV              1.8%
=====================  ===================  ==================================

The M8 pitch of 6.48 um therefore keeps the slice within its 0.5% with room for
the rails and the vias from M1 to M5. The same slice analysed with ideal straps
would pass at any landing pitch, which is why its sources sit only at the
landings. At the top, each landing over the SRAM row carries
57 uA/um x 6.48 um = 0.37 mA. Keeping that stack below 3 mV needs at most 8 ohm
from M8 to M5, so the stacks are built from multi-cut power vias, and the M8
and M9 mesh with the bumps keeps the remaining 12.75 mV. The signoff ``ir``
check at each level, on the workload's activity, replaces these estimates.

Model checking
==============

Two Murphi models of one slice are checked with ``rumur`` by ``make model``,
which fails on any error or after 300 s. ``tsb_protocol`` follows the messages
of the slice (store, load and verdict, grant, drain row, ``drain_empty``,
``drain_done``, fill and merged row) and treats a message that the receiving
state does not expect as an error. ``tsb_pipeline`` steps the slice pipeline of
section 3.1 edge by edge with the row table and the drain FIFO, so that
same-edge collisions can be seen. Both run with 3 rows, 2 row addresses,
``STORE_SPACE_MIN`` = ``PRESSURE_ROWS`` = 2 and a FIFO of 2 entries, the
protocol model with 2 tags. The results are listed below.

==================  ==============  ==========  ===========  ==========
Model               Result          States      Rules fired  Wall time
==================  ==============  ==========  ===========  ==========
``tsb_protocol``    no error found  2,214,740   10,507,898   122 s
``tsb_pipeline``    no error found  327,583     5,323,464    132 s
==================  ==============  ==========  ===========  ==========

Both models check that an address has at most one open and one draining row,
that a blocked row waits on the draining row of its address, that loads and
drain rows carry the right bytes, that the L1 image is complete once the slice
is empty, that every grant is answered, and that a state of rest can be
reached from every state. The pipeline model also checks the same-edge
collision rule (DR-1) and the close against a coalescing store (DR-7). Cover
statements confirm that each targeted case is reached, and ``make
model-mutants`` rebuilds each model with one rule removed and fails unless
every copy is reported. Ten such copies were reported.

The protocol model leaves out clock timing, most store flow control, the
individual replay causes, row age, ``FLUSH`` and stores with mask 0. The
pipeline model leaves out the top input registers, tags, fills and merged
rows, row age, ``FLUSH``, ``FORWARD_ENABLE`` = 0 and the split-compare
fallback.

The models found two faults in the rules as first written.

* The early fill of a replayed load, held in the fill input stage, cleared the
  tag after the load pipeline had already reused it (DR-17).
* A store accepted at the drain handshake edge of the draining row of its
  address allocated a row blocked on a slot that was freed at the same edge, and
  the row never drained (DR-18).

Both models pass with the RTL's fixes. For DR-18 the pipeline model follows
the RTL cycle by cycle: the freed slot is registered at X+2 and rows blocked on
it are released at X+3, including a row allocated at X+2. The model forces the
drain read under pressure, which equals low ``store_space`` at its sizes. Its
drain path is one edge shorter than the RTL's, since it hands over from the
FIFO head without the drain output register, and a load replayed for a
same-edge write still holds the read port in the model. The bench cases of
both findings cover the RTL.

References
==========

* *A real-time sorting algorithm for in-beam PET of heavy-ion cancer therapy
  device*, sections 3.1 and 3.2.
* *A Comparison of FPGA Architectures to Extract Gamma Arrival Times from
  Multiple-timestamp Digital SiPM PET Detectors*, section III.
