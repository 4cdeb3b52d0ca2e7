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
Outline                         about 1.6 times taller than wide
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

The store row register at the top (616 bits) opens its clock gate on the
registered ``store_ready`` rather than on the handshake, because ``store_valid``
could not reach the gate copies in time. It therefore takes the pins in every
cycle in which ``store_ready`` is high. A row taken with no store there is
ignored, because the slice port register loads only under the dispatched store
valid.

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
set of forwarded bytes. The slice holds the mask at 0 in a cycle without a
verdict and under a replay.

The top collects the four slice verdicts into its verdict output register at
edge 6. Loads are taken one per cycle and the slice load pipeline never stalls,
so at most one slice has a verdict in a cycle, and the top knows which one from
its own dispatch. It keeps a copy of the slice load stages, one bit per slice
at each of the port, compare, read and verdict stages, loaded from the
dispatched valid of the load input register and cleared by the same reset. The
verdict stage of the copy selects the tag, mask and replay bit of the answering
slice. A further register (``forward_due``) repeats the OR of the verdict stage
and drives ``verdict_valid``, the valid of the forward register and the enable
of its clock gate. The read row is selected byte by byte by each slice's own
verdict mask bits, which are 0 for every slice without a verdict, so a select
bit drives eight data bits and no slice ``verdict_valid`` drives the 512-bit
select. Assertions check in every cycle, once the core has been out of reset
for six cycles, that the copy equals the slice ``verdict_valid`` outputs and
that a slice without a verdict has mask 0.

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

With forwarding disabled, a load is replayed only when its open or draining row
has a byte under its own mask. A row with mask 0 does not count.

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
needed the port is then replayed (DR-6). A cycle counts as blocked when a
closed row waits for the read port and the load stage reads a granule. A
replayed load reads none. Pressure alone makes a row eligible
but does not force the read, because slices can sit under pressure for long
stretches while every FIFO entry is committed, and a forced read then only
replays loads (section 6.4).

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
cover the entry turnaround derived in section 6.4.

The FIFO has ``DRAIN_FIFO_DEPTH`` = 12 entries of 623 bits (address 42, mask 64,
data 512, slot 5) in four banks of three. Each bank is a head register and a
ring of two entries behind it. Every arriving row is written into the ring at
its write pointer. The head takes the oldest entry of the ring one edge after
its own row leaves, which it learns from the registered pop, or one edge after
a row arrives while it is empty. Until then the output multiplexer reads that
oldest entry directly. Row counts and order are those of a head that refills at
the move itself, so the later refill changes neither the grants nor the
select.

The entry at the write pointer is clocked in every cycle in which a grant of
its slice is outstanding and the entry is free at the edge, and the row counts
only with the slice ``drain_valid``. The slice ``drain_valid`` arrives late in
the cycle and drives no clock enable. The head's clock gate opens on the refill,
which depends on registers only.

The banks take turns, round-robin among those holding a row. The bank in turn
is named by a one-hot select that is registered a cycle ahead, and the drain
output register takes an AND-OR of eight sources (the head and the oldest entry
of each bank) under one-hot picks that are registered with the select. The
slice clears the data bytes outside the drain mask in its read row register,
and the top does not clear them again. An assertion checks every arriving row
for it. The output register holds 627 bits (the entry and the one-hot select)
and drives every ``drain_*`` output. It is loaded when it is empty or at a
drain handshake. A row leaves its bank when it moves into the output register,
and its entry counts as free for grants from the next cycle.

The output register is split into nine groups, one for each granule of 64 data
bits with its 8 mask bits and one for the address, slot and select. Each group
has its own registered copies of the picks and of the load enable, and each
bank keeps a copy of its read pointer for every group and a copy of its pop
for its gates. The copies are kept through synthesis, so that each can be
placed beside the cells that it drives.

The output register has no clock gate. ``drain_ready`` selects its D-input
enable from two registered terms, one for ``drain_ready`` high and one for
``drain_ready`` low, and picks the next select from two registered candidates,
one for a move and one for a hold. It also sets the registered pop, from which
the bank counts, pointers and head refills follow a cycle later.
``drain_ready`` therefore reaches no clock gate, no multiplexer data path and
no grant logic (DR-19).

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
pending     load handshake                       pending fill of the tag leaves
                                                 the input stage, or the fill of
                                                 a replayed load is dropped
written     entry write at edge 7                with pending
replay      entry write of a replay verdict      with pending
==========  ===================================  ==============================

The pending flag belongs to the load handshake edge, so that a fill accepted
at that edge already finds it. The flag flops take the set one edge later from
a 64-bit one-hot register (``set_select``), which holds the same tag as the load
input register but is decoded from the ``load_tag`` pins ahead of the register.
With the decode behind the load input register, the decode and the wire from
the load port missed setup at the flags. An assertion checks that the one-hot
register matches the load input register. Every reader combines the flops with
the registered set. The set wins over a clear or an entry write of the same tag
at the same edge, because the entry of the new load is still to be written.

The check for a load on a tag that is still pending runs in the cycle after the
handshake on the load input register, against copies of the flags, the set and
the clears as they stood before the handshake edge. The result is registered
at L+1 and once more on its way to the ``ERROR`` register, so ``ERROR`` bit 1
is set at L+3, where L is the handshake edge (DR-19).

At edge 6 the forward register in the east column captures the tag, the verdict
mask, the replay bit and the read row of the verdict's slice, and at edge 7 the
entry is written. The entry is written for every load, with mask 0 when nothing
is forwarded or the verdict is replay, so that every fill finds a defined entry.

A fill is captured by the fill input register (F1), crosses to the east column
while the forward buffer is read (F2), and is merged into the merged output
register (F3). Byte *b* of the merged row is the entry byte when entry mask bit
*b* is set and the fill byte otherwise. The fill tag is also registered at the
handshake, and the flags are decoded from that register in the next cycle, so
``fill_tag`` drives no decode. A fill whose tag is not pending, after a core
reset or as a second fill, is merged at once with mask 0 and sets a sticky
error bit, so that ``fill_ready`` never waits on an entry that will not be
written (DR-2). A fill that arrives before its entry is written waits in F1 or
its skid entry (DR-5). A fill held there counts as pending only while its tag
has stayed pending since its handshake, so a load that takes a free tag while
a fill of that tag is held keeps its entry and its flag.

The rows of F1 and of its skid entry are held in a ring of two entries. F1 is
the entry at the head pointer, and the pins write the entry at a registered
write pointer, which is the head pointer plus the F1 valid flag. A row stays in
the entry that the pins wrote, and the skid entry becomes F1 when the head
pointer moves. The clock gate of each entry opens on ``fill_ready`` and the
write pointer, which are both registers, so no tag lookup or drop reaches the
gates. ``fill_ready`` is high only while the skid entry is empty, so a held row
is never overwritten, and a row taken from the pins with no fill there is never
read, because its valid flag stays low. The tags of F1 and of the skid entry
are registers with a load enable, and the skid tag moves into the F1 tag when
the head pointer moves. ``fill_valid`` drives single flops only.

The clock gate of F2 and the read enable of the forward buffer open whenever
F1 holds a fill and F2 has room, both of which are registered, rather than when
the fill advances, because the flag lookup behind the advance reached the east
column too late. A row loaded into F2 without an advance leaves the F2 valid
flag low, and the read data is used only by a row that enters F2 at the same
edge. F2 has room when it is empty or the skid entry of F3 is empty, because F2
then leaves at the next edge. The skid entry of F3 holds a merged row while
``merged_ready`` is low. It is older than F2 and leaves first, and its clock
gate opens whenever F2 holds a row and the skid entry is empty. When
``merged_ready`` is high and both F2 and the skid entry hold a row, the skid row
moves into F3 and the F2 row waits in F2, so rows leave in the same order and
in the same cycles as when F2 moved into the skid entry at that edge. The clock
gate of F3 opens when F3 is empty or ``merged_ready`` is high.

The fill of a load that was replayed clears the tag and gives no merged row,
because its entry does not describe the data that the retried load will need
(DR-11). Such a fill never enters F2, so that the tag is free by the time the
load pipeline can reuse it (DR-17). The cases are listed below.

==============================================  ==============================
Fill of a replayed load                         Dropped, tag cleared
==============================================  ==============================
waiting in F1 or its skid entry when the        at the entry write
replay entry of its tag is written
accepted at or after the entry write            one edge after its handshake
==============================================  ==============================

A fill accepted at or after the entry write is judged in the cycle after its
handshake, from copies of the flags as they stood before the handshake edge
and of the set, entry write and drop made at that edge. It leaves F1 or the
skid entry at the next edge, where its tag is cleared. A dropped fill that had
to wait in the skid entry holds ``fill_ready`` low for that one cycle.

A load handshake on the same tag at the clearing edge keeps the tag pending for
the new load and raises no error, so at the ports the tag of a fill dropped
one edge after its handshake is free from the handshake. A fill accepted at the same
edge as a load of its tag is taken as that load's early fill. The outcomes at
the ports are given in the interface document.

Passing bus
-----------

The L2's 544-bit fill bus to the matrix engine crosses the outline from south to
north. It passes through two 544-bit register stages with no logic and no reset,
so ``pass_out`` is ``pass_in`` delayed by two ``clk`` cycles. The owners of the
bus fix its latency. The first stage is placed in the south band beside the
``pass_in`` pins and the second in the north band beside the ``pass_out``
pins, because each port keeps only 445 ps of the cycle. The leg between the
stages crosses the four slices on M7 and has the whole cycle (run 007).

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
held stable during the crossing. The core side of the handshake is reset by
``cfg_rst_n`` alone, so an access acknowledged before a core reset stays
acknowledged through it and is not performed again, and an access waits for
the core reset to end. The static controls are registered at the top
and again in the slice port register, so a write takes effect in the slices a
few cycles after the core performs it. Resets follow the structure in section
3.4, and their rules and minimum lengths are given in the interface document.

The occupancy counts of the slices cross the slice column into a landing
register and then into the status register that ``OCCUPANCY`` reads. An access
reads the counts that the slices registered three ``clk`` edges before the edge
at which the core takes the read data, one edge earlier than without the
landing register. That edge can lie up to one ``clk`` cycle before the request
register rises. It still lies after ``cfg_req`` rises, because the port's input
delay of 2.0 ns leaves 3 ns of the ``cfg_clk`` period ahead of the request
register, so the counts still belong to an edge within the access. An assertion
checks that ``cfg_req`` was high three ``clk`` edges before every access.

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

==========  =====================================  =================================
Edge        Stage                                  Place
==========  =====================================  =================================
L           one-hot copy of the load tag           east column
            (``set_select``)
L+1         pending-tag check registered           west column
L+1         pending flags take the set             east column
L+1 to L+4  verdict schedule, a copy of the slice  west column
            load stages (port, compare, read,
            verdict)
L+2         tag error event registered             configuration block
L+3         ``ERROR`` bit 1 set                    configuration block
L+4         ``forward_due``                        west column
F1          fill input ring entry, fill tag        west column
            register
F1+1        replayed fill dropped, tag cleared     west column
F2          crossing stage, forward buffer read    east column
F2          fill error event registered            configuration block
F3          merged output register                 east column
F3          ``ERROR`` bit 0 set                    configuration block
X           ``drain_done`` register                west column
X+1         bank head refilled from its oldest     west column
            entry after a move at X
X+1         slice port register                    slice
X+2         row freed                              slice
X+3         rows blocked on the slot unblocked     slice
P1          passing bus stage 1                    south band
P2          passing bus stage 2                    north band
==========  =====================================  =================================

The fill error rows hold for a fill whose tag is not pending and that leaves F1
in the cycle after its handshake.

Configuration access
--------------------

A configuration access passes the stages below, with two ``cfg_clk`` edges to
arm and launch the request, two ``clk`` edges to synchronize it, two
``cfg_clk`` edges to synchronize the core acknowledge and one to raise
``cfg_ack``.

=====================  ===================================================
Domain                 Stages
=====================  ===================================================
``cfg_clk``            live flag, set as the request is armed with
                       ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``
                       captured, cleared when ``cfg_req`` is low; request
                       register, set one edge later and cleared when the
                       core acknowledge arrives
``clk``                request and live flag synchronizers (2 stages each),
                       access performed at the rising synchronized request,
                       core acknowledge
``cfg_clk``            acknowledge synchronizer (2 stages), ``cfg_ack`` and
                       ``cfg_rdata`` registers
=====================  ===================================================

The port and the core complete every four-phase exchange between them, also
for a request that ``cfg_req`` gives up during a core reset, and a request is
armed only after the core acknowledge of the previous one has fallen. So an
acknowledge always belongs to the request that was armed last, and
``cfg_ack`` rises only if ``cfg_req`` has stayed high since then. The live
flag crosses into the core as well, one ``cfg_clk`` edge ahead of the
request, and an access whose live flag the core sees low before it has
performed the access is answered without being performed. The live flag
crosses in two ``clk`` edges and the core reset ends three ``clk`` edges
after ``rst_n`` rises, so a request whose drop a ``cfg_clk`` edge has
sampled no later than the rise of ``rst_n`` is never performed after the
reset.
The live flag is a register rather than the pin, because the crossings are
bounded at 1 ns and the pin's budget alone takes 2.0 ns.

Reset structure
---------------

``rst_n`` passes a two-stage ``tsb_sync`` and a distribution register before it
reaches the slices, which take it into their port register like any other
input. The distribution register is five flops with the same input, one for
the top logic and one for each slice, so that every copy can be placed near
its loads and all leave reset at the same edge. Each flop is kept as a cell of
its own, because synthesis merges flops that share an input, and in run 018g
one merged flop beside ``u_slice0`` also reset the configuration block over
464 ps of wire. An assertion checks that the copies agree. ``cfg_rst_n`` is
synchronized into both domains, and its ``cfg_clk`` copy clears the request
register, ``cfg_ack`` and ``cfg_rdata``. All resets inside the design are
synchronous, because the ASAP7 scan flops have no reset pin. SRAM contents, the
held configuration fields and the passing bus are not reset.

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

The top is a rectangle of 142.722 by 664.47 um, derived in section 6.3. The L1
data cache and load pipeline lie to the west, the tile store unit and tile
register file to the east, and configuration to the south. The four slices
stand in one column in orientation R0, ``u_slice0`` at the south, with channels
of 9.72 um between them. The west column (32 um) holds the load, verdict, fill
input, drain FIFO, crossbar and configuration logic. The east column (30 um)
holds the nine forward-buffer SRAMs against the east edge, with their pins
facing west and a 5.4 um pin channel west of each, and beside them the store
input register, the forward register and the merge. The south band is
25.92 um high and the north band 24 um.

The single column keeps the load, verdict, read row and drain pins of every
slice on the west column and its store pins on the east column. The outline is
4.66 times taller than wide, so the specification's ratio of about 1.6 is not
met. The arrangements that came nearer to it did not route (section 6.3).

The arrangement is sketched below, not to scale.

.. code-block:: text

      N                     pass_out (M7)
     +----------+------------------------+-----------+
     |          | north band: P2         |      SRAM |
     |          +------------------------+           |
     |          | u_slice3               |      SRAM |
     |          |                        |           |
     |          +------------------------+      SRAM |
     |          | channel                |           |
     |  west    +------------------------+   east    |
     |  column  | u_slice2               |   column  |
     |          |                        |      SRAM |
     |  load    +------------------------+           |
     |  verdict | channel                |  store    |
     |  fill    +------------------------+  input    |
     |  drain   | u_slice1               |  forward  |
     |  FIFO    |                        |  register |
     |  crossbar|                        |  merge    |
     |          +------------------------+      SRAM |
     |  config  | channel                |      SRAM |
     |          +------------------------+           |
     |          | u_slice0               |      SRAM |
     |          |                        |           |
     |          +------------------------+      SRAM |
     |          | south band: P1         |      SRAM |
     +----------+------------------------+-----------+
      S  cfg, scan              pass_in (M7)

The placement of the slices is listed below, with origins at the south-west
corner of each slice.

=========  ============  ============  ======================================
Instance   x (um)        y (um)        Neighbours
=========  ============  ============  ======================================
u_slice0   33.080        27.024        south band with P1, channel
u_slice1   33.080        182.544       two channels
u_slice2   33.080        338.064       two channels
u_slice3   33.080        493.584       channel, north band with P2
=========  ============  ============  ======================================

The slice pitch of 155.52 um is 24 periods of the M8 straps and a whole number
of placement row pairs, so every slice sees the same power landings and rail
polarity. Each passing-bus stage is confined to a placement region that spans
the core width over its band, from y = 1.08 to 27.024 um for P1 and from
y = 639.384 to 663.39 um for P2.

The forward-buffer SRAMs are placed in R0 at x = 133.282 um, each centred in
one ninth of the core height and rounded down to the row grid, data granules
0 to 3 below the byte mask and 4 to 7 above it, at the heights listed below.
Each granule's fill and drain bits take the west edge, and its store and
merged bits the east edge, in the band of its SRAM, so the 64-bit parts of the
rows run straight across the column. The band of the byte mask takes the
control links and ``clk``.

===============================  ==========
SRAM                             y (um)
===============================  ==========
data granule 0                   23.760
data granule 1                   97.200
data granule 2                   170.928
data granule 3                   244.656
byte mask                        318.096
data granule 4                   391.776
data granule 5                   465.216
data granule 6                   538.944
data granule 7                   612.384
===============================  ==========

Slice floorplan
---------------

A slice is 78.516 by 145.8 um (540 rows). The eight SRAMs stand in two rows of
four in R0, with their pins facing west and a 7.5 um pin channel west of each.
Each row stands at least 7.5 um clear of the west and east edges (DR-8).
Granules 0 to 3 lie along the south edge at y = 2.16 um and granules 4 to 7
along the north edge at y = 116.64 um, both at x = 15.012 + 15.876 *k* um. Each
row lies on a cell row boundary that puts the SRAM pins on M4 tracks. The logic
band between the rows is about 85 um high. Slices route M1 to M5, and their LEF
leaves M6 and above free for the top.

The SRAMs were first placed in one row along the north edge of a slice of
142.02 by 76.68 um. That slice did not route on M2 to M5, because 1,757 nets
crossed its 46 um logic band at mid width. A trial of the same slice at
90.72 um high routed globally only without derating, and detailed routing
left 93,402 violations after its first pass (run 005, DR-20).

Pins
----

The pins are grouped by link on the edges listed below. Slice pins use M4. At
the top, west pins use M4, east pins M6, and south and north pins M7.

==========  ======================================  =====  ======  ===========
Level       Edge and links                          Pins   Layer   Pitch (um)
==========  ======================================  =====  ======  ===========
slice       west: clock, reset, scan, load,         784    M4      0.096
            verdict, read row, drain, control
slice       east: store row, ``store_space``        618    M4      0.096
top         west: ``clk``, ``rst_n``, load,         1,264  M4      0.096
            verdict, fill, drain
top         east: store, merged                     1,140  M6      0.128
top         south: configuration, ``cfg_clk``,      116    M7      0.128
            ``cfg_rst_n``, scan
top         south: ``pass_in``                      544    M7      0.128
top         north: ``pass_out``                     544    M7      0.128
==========  ======================================  =====  ======  ===========

Slice pins stand at two tracks (0.096 um) in groups spread over the logic band,
so the 784 west pins take 75.3 um of it. ``read_data[511:256]``,
``store_data[511:256]`` and ``store_mask[63:32]`` lie nearest the north row.
Top pins are spread evenly along their edge, and the pitch listed is the
two-track minimum below which the floorplan script fails. ``clk`` and ``rst_n``
enter the top near mid height on the west edge. ``pass_in`` and ``pass_out``
lie within the x range of the slices.

Long buses
----------

The long buses of the top, their layers and their register stations are listed
below. Their worst flat slack is recorded in the bus plan once routed.

=================  =====  ======================  ===============================
Bus                Width  Layers                  Stations
=================  =====  ======================  ===============================
passing bus        544    M7, south to north      P1 in the south band, P2 in
                                                  the north band
fill row           518    M6, west to east over   F1 west column, F2 east column
                          the slices
forwarded row      583    M4 and M5 in the west   slice read row register (5),
                          column, M6 from the     top forward register (6)
                          crossbar to the east
                          column
store row          617    M6 at the east edge,    top store input (1), slice port
                          M4 and M5 in the east   register (2)
                          column
drain row          625    M4 and M5 in the west   slice read row register (5),
                          column                  drain FIFO (6), drain output
                                                  register (7)
merged row         518    east column             F3
=================  =====  ======================  ===============================

The read row of every slice leaves its west edge and runs along the west column
to the 4-to-1 row crossbar and the drain FIFO. The store row runs along the
east column to the east edge of every slice. The fill row and the forwarded row
are the only rows that run from the west column to the east column, and they
cross the slices on M6, 1,101 bits in all. Over a slice M6 is the only
horizontal routing layer, and the via stacks from M8 to the slice M5 straps
take part of its tracks. Both rows cross the passing bus, which runs on M7 over
the slices.

Clock tree
----------

``clk`` enters the west edge at mid height and drives one balanced register tree
at the top. Its sinks are the clock pins of the four slices, the top registers
and the clock gates of the nine forward-buffer SRAMs. Top registers that face
slice ports are balanced against the internal insertion delay that the slice
Liberty view states, so both ends of a crossing path see the same clock arrival.
``cfg_clk`` drives a small tree in the south of the west column.

At the top the register tree is built by location, since twenty clock gates
each drive 500 to 630 registers spread over the whole 664 um column (run
010). A buffer beside the ``clk`` pin drives a root at mid height, and the
root drives a binary spine on each side. Each spine node stands at the middle
of the bands that it serves, so that every one of the sixteen taps a side is
as far from the root as any other. In each band a tap drives branch buffers of
at most eight leaf drivers, and each leaf driver clocks at most 16 registers
within 40 um of width plus height. A leaf driver is a BUFx12f buffer, or an
ICGx5 copy of the clock gate of the registers that it clocks, with that gate's
enable and test enable, so each register keeps its gating function and
sign-off equivalence holds. With ICGx4 copies of up to 20 registers, 233
register clock pins of run 011 saw more than the 60 ps slew limit at TT; in
run 012 none did. The slices' clock pins hang on the ``clk`` port net
itself, one buffer ahead of the top's root, through a root, a pair buffer for
each two slices and a driver 3 um from each slice pin, with a repeater at
least every 40 um of the branch. The slice insertion delay then brings the
slice port registers close to the top registers. In run 010 one root drove
both pair buffers 155 um away, and each pair buffer drove two slice pins 78
um away, so the pins saw the edge late and slow; in run 012, with one
repeater halfway to each pair buffer, the pins still saw it at 425 ps at SS,
about 90 ps later than the top registers at about 635 ps less the slice's
insertion delay.

``cfg_clk`` is left to the tree builder, which gives its registers about
80 ps of insertion delay against about 550 ps for ``clk`` at SS. The scan
chains are stitched by location through flops of both clocks, and in
``shift`` mode both clocks are pulsed together, so every scan link from a
``cfg_clk`` flop to a ``clk`` flop missed hold by up to 429 ps (run 010). A
chain of BUFx2 at the ``cfg_clk`` port, sized after the tree, brings the
``cfg_clk`` registers level with the mean ``clk`` register at SS. The
functional crossings are bounded with ``-ignore_clock_latency`` and the
configuration port budgets follow the tree, so neither moves.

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

The slice clock nets are routed at the default rule, without the double
spacing that the clock tree gives them. The root nets of the 48 row clock gates
leave the gate cluster on M4 alone, and with the wider rule they overflowed M4
there in the first slice floorplan. The waiver covers every slice clock net,
since the flow clears the rule from all of them, while that reason holds only
for the root nets of the row clock gates. The sign-off clock slew and
electrical checks measure the slew, capacitance and fanout of these nets.
Coupling, which the double spacing guards against, is analysed by no sign-off
step (DR-24).

Power grid
----------

Slices have M1 and M2 rails and vertical M5 straps at 5.4 um per net, and the
M5 straps are their power pins. The top has horizontal M8 straps 2 um wide,
the layer's maximum, one VDD and one VSS strap every 6.48 um with 3.24 um
between their centres, and vertical M9 straps 2 um wide, also the layer's
maximum, at 6.25 um per net, so that each bump covers two or three straps of
its rail. M8 carries no signal. In run 010 the straps were 0.8 um wide, and the east column, 34 um
east of the last VDD bump column, dropped 29.5 mV across them. M8 straps reach
the slice M5 straps and the top's own M5 straps through stacked vias of at
most eight cuts a layer, so that their M6 landings stay within M6's maximum
width of 640 nm, and each net lands on every slice M5 strap once every
6.48 um. Over every slice the landings lie at slice
y = 4.216 + 6.48 *k* um for VDD and 7.456 + 6.48 *k* um for VSS, as read from
the top's floorplan. The VSS strap at slice y = 0.976 um overlaps only the
south ends of the M5 straps, and the slice analysis leaves its few stacks out.
The top is fed from bumps, assumed as one array of 50 um pitch for each rail,
offset by 25 um from the other rail, each 16 um square over the M9 straps.

The slice's abstract states each M5 supply strap as abutting pieces of one M8
period, 6.48 um long; the metal is the same. A drop analysis draws a block's
current at the middle of each of its pin shapes and joins those points in the
block without resistance. With whole straps, the top's analysis of run 011
sent each slice's current along its 0.12 um straps to their midpoints, and
32 mV of the 49.9 mV at the slices lay there; in pieces the current enters
along the straps, as the slice's rails draw it, and the same database read
6.0 mV at the slices. The drop inside a slice from its landings is then the
slice's own analysis.

The static IR limit of 3% per rail is shared as 0.5% inside a slice and 2.5% at
the top (DR-3). The slice analysis places its sources only where the top's via
stacks land on its M5 straps, at the crossings with the M8 straps, and those
points are fixed in the floorplan of both levels (DR-15). Section 6.9 derives
the pitches.

Sizes and margins
=================

The slice area comes from the final database of run 005. The other figures in
this section are estimates from the numbers given here, to be corrected by
placement or clock tree as noted.

RTL freeze
----------

The RTL was frozen at commit fae3aac. Three changes have been made since, all
to the top, and the slice RTL has not changed since the freeze. Flow scripts and
constraints keep changing, and every level is rebuilt from the RTL by make. The
outlines of both levels below are those of the frozen RTL: the slice is
78.516 x 145.8 um and the top 142.722 x 664.470 um.

The first change (commit f2f0832) is to the fill stage. The clock gates of F1
and of its skid entry open on the registered ``fill_ready`` in place of the
fill handshake, because the global route of the top missed setup by 221.5 ps
from the ``fill_valid`` pin through the enables' buffering to the gate copies
along the west column. Those were the only failing setup endpoints there on the
placement estimate (78 endpoints). The change leaves every port's behaviour and
every latency as they were, since an entry loaded from the pins while no fill
comes keeps its valid flag low.

The second change (commit b8879d2) follows the setup misses of run 018g,
the routed top as read by its partial sign-off run at SS before any post-route
repair. It moves logic off the failing paths in the blocks described in
sections 2.2, 2.3, 2.7, 2.8, 2.10 and 3.4. The groups of failing paths are
listed below with their worst slack, their failing endpoints and the change
that each group received.

===============================  ==========  =========  ==============================
Group in run 018g                Worst       Endpoints  Change
                                 slack (ps)
===============================  ==========  =========  ==============================
slice ``verdict_valid`` through  -459        614        read row bytes selected by
the verdict select into the                             each slice's verdict mask,
forward register                                        and tag, mask and replay by
                                                        the top's copy of the load
                                                        stages
verdict select into the enable   -337        51 gate    enable from ``forward_due``,
of the forward register's clock              copies     a register of that copy
gate
slice ``drain_valid`` and pop    -313        290        entries clocked while a grant
into the drain entry and head                           is outstanding, head refilled
clock gates                                             from the registered pop
``drain_ready`` into the head    -194        117        output register without a
and output register clock gates                         clock gate, D-input enable
                                                        from registered terms
drain select, pop and slice      -213        878        drain data no longer masked
read row into the output                                at the top, output register
register and the bank entries                           in nine groups with copies of
                                                        picks, read pointers and
                                                        enables
fill, merge and store clock      -185        135        F2, forward buffer read, F3
gate enables                                            skid and store row gates on
                                                        registers, F1 and its skid
                                                        entry as a ring
core reset and slice occupancy   -232 and    65         reset copies kept as separate
into the configuration block     -228                   flops, occupancy landing
                                                        register
tag flag set from the load       -90         155        one-hot copy of the tag,
input register                                          decoded at the pins
===============================  ==========  =========  ==============================

In the first group a slice ``verdict_valid`` drove the select of 582 bits of the
forward register through 746 ps of wire and buffers. The forward gate enable
was also the worst path that the post-route repair stage left on its estimate
of run 018g's database, at -239.5 ps. Four smaller misses of run 018g are not
addressed by the change: the forwarded row's wire from the slices to the
forward register (-245 ps over 24 endpoints), ``merged_ready`` into the clock
gate of F3 (-81 ps), ``fill_data`` into F1 (-64 ps) and the ``verdict_valid``
port (-40 ps).

The change leaves every port's behaviour and every latency as they were. The
sign-off bench check on the changed RTL passes with the testbench unchanged.
Its workload measures 1.0 store rows and 1.0 merged rows per cycle, verdicts
6 cycles and merged rows 3 cycles after their handshakes, and 1.0 store rows
per cycle at the 1 KiB and 4 KiB pitches. The same check evaluates the
assertions added with the change, and none of them fails. Every layout from
run 022 on is built on it.

The change costs power in the top's wide registers, which has not been
estimated. The cases are listed below.

=================================  =====  ==========================================
Register                           Bits   Clocked
=================================  =====  ==========================================
drain output register              627    every cycle, with no clock gate
drain bank entries                 623    every cycle in which a grant of the slice
                                   each   is outstanding and the entry is free, and
                                          a row that arrives at an empty head is
                                          written twice, into an entry and then
                                          into the head
store row register                 616    every cycle in which ``store_ready`` is
                                          high, with or without a store
forward buffer, 9 SRAM reads       576    every cycle in which an early fill waits
                                          in F1 and F2 has room
F2 register                        519    as the forward buffer read
F3 skid entry                      518    every cycle in which F2 holds a row and
                                          the skid entry is empty, so with every
                                          merged row of a sustained merge
=================================  =====  ==========================================

Run 018g's static IR drop on VDD was already 2.51% against the top's share of
2.5%, at the byte-mask SRAM of the forward buffer, so the top has no margin for
the added activity.

The third change (commit a9f7d39) mends two faults in the fill stage and the
configuration port, as sections 2.8 and 2.10 and the interface's Resets tables
now state. A fill held in F1 or its skid entry is judged on the state of its
tag at its handshake, through one claim bit for each of the two entries. The
core side of the configuration handshake is reset by ``cfg_rst_n`` alone, and
an access waits for the core reset to end. Ports, latencies and the rates that
the testbench measures are unchanged.

Slice area
----------

The slice area is derived from the cells, tap cells and SRAMs of the final
slice of run 005 at 53% utilization. The arithmetic is given below.

========================================  ===================================
Item                                      Value
========================================  ===================================
Cells after clock tree and repair         4,017.5 um²
Tap cells                                 96.1 um²
SRAMs                                     8 x 8.36 x 28.0 = 1,872.6 um²
Cells and macros                          5,986.2 um²
Area at 53%                               5,986.2 / 0.53 = 11,295 um²
Width, set by a row of four SRAMs         7.5 + 4 x (7.5 + 8.36) + 7.5
                                          = 78.44 um
Width on the site grid                    15.012 + 3 x 15.876 + 8.36 + 7.5
                                          = 78.5, set to 78.516 um
Height                                    11,295 / 78.516 = 143.9 um, set
                                          to 145.8 um (540 rows)
Outline                                   78.516 x 145.8 = 11,447.6 um²
                                          (52.3%)
========================================  ===================================

The height was set from the estimate of about 6,050 um² of cells and macros
made before the clock tree, and the final slice is 52.3% utilized. The SRAM
pitch of 15.876 um is 7.5 + 8.36 um rounded up to the site grid.

Top outline
-----------

The top outline follows from the slice stack, channels of at most 12 um, the
west and east columns, the south and north bands, and the M8 period of
6.48 um.

========================================  ===================================
Item                                      Value
========================================  ===================================
Core width                                32 + 78.516 + 30 = 140.516, on the
                                          site grid 140.562 um
Width                                     140.562 + 2 x 1.08 = 142.722 um
Slice pitch                               155.52 um (24 M8 periods)
Channel                                   155.52 - 145.8 = 9.72 um
Slice stack                               3 x 155.52 + 145.8 = 612.36 um
Core height                               25.92 + 612.36 + 24.03
                                          = 662.31 um
Height                                    662.31 + 2 x 1.08 = 664.47 um
Ratio                                     664.47 / 142.722 = 4.66
Top area outside the slices               94,835 - 45,791 = 49,044 um²
========================================  ===================================

The south band of 25.92 um is four M8 periods, and the north band of 24 um is
rounded up to the row grid (24.03 um). The core margin is 1.08 um on every
side. The east column holds an SRAM of 8.36 um, its 5.4 um pin channel and
16.24 um of logic. At 26 um the logic strip was 12.24 um wide, and the trial
global route of run 006 showed 10,219 of vertical overflow there (DR-23).

Each arrangement that came nearer to the specification's ratio is listed below
with the run that rejected it.

===========================  ======================  =====  ==============================
Arrangement                  Outline (um)            Ratio  Result
===========================  ======================  =====  ==============================
one-row slices 142.02 um     212.22 x 349.65 with    1.65   the slice did not route on M2
wide in one column           81.0 um slices                 to M5 at 76.68 or 90.72 um
                             (run 004)                      high (run 005, DR-20)
two-row slices in two        226.962 x 353.430       1.56   trial global route overflow of
columns of two                                              227,835, M6 109,888 and M4
                                                            82,391 (run 006, DR-21)
===========================  ======================  =====  ==============================

In the two-by-two array the west pins of the east slices and the store pins of
the west slices face the channel between the columns, so their links cross a
slice. On the placed top 2,774 nets crossed the west slices at x = 72 um, where
M6 is the only horizontal layer and the M8 via stacks block 26% of its tracks.
In the single column only the fill and forwarded rows cross the slices.

The top holds about 27,100 cells (the first estimate of 19,000 and the drain
FIFO growth of section 6.4) and nine SRAMs (2,107 um²). With about 13,100 flops
it needs about 6,000 um² of cells, and its own area is about 17% utilized. The
west column is sized for the 1,264 pins on its edge and the 4 x 784 slice pins
that it serves rather than for its cells.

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

Each entry holds 623 bits and the output register 627. The FIFO is about
12 x 623 = 7,500 flops in four heads and eight entries behind them, and the
output register adds 627 flops. This is about 3,100 flops more than the
8-entry FIFO without an output register. The copies of picks, load enables,
read pointers and pop for the nine output groups add 130 flops. The multiplexers
are a choice of the oldest of two entries at each head and the eight-way AND-OR
at the output register. Their cell count has not been estimated for this
structure.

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

A row freed at X+2 after its drain handshake at X counts as free in the
slice's occupancy and ``store_space`` at that edge, and ``store_ready`` follows
at X+3.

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
Clock-to-output                   -124        SDFHx1 at SS with its load
Setup                             -35
Clock derate                      -15         5% of 2 x 150 ps
Left for wire and logic           902
================================  ==========  ===================================

The slice keeps 300 ps behind an input, for the port register at the pin and
the buffering of its clock-gated loads, and 250 ps ahead of an output, because
the read row register sits in the logic band up to about 78 um from the west
pins. The top gets the rest, 602 ps ahead of a slice input and 652 ps behind a
slice output. In the slice constraints the budgets become external delays
counted from the mean clock arrival at the slice registers, with half of the
clock derate on each level.

====================  ===============  ================  =======================
Direction             Slice (ps)       Top (ps)          Slice SDC delay (ps)
====================  ===============  ================  =======================
slice input           300              602               input 734
slice output          250              652               output 694
====================  ===============  ================  =======================

The input delay is 1,111 - 35 - 35 - 7.5 - 300 = 733.5 ps, set to 734 ps, and
the output delay is 1,111 - 35 - 124 - 7.5 - 250 = 694.5 ps, set to 694 ps.
These are the figures of the slice's functional constraints, which sign-off
reads. No margin for skew between the levels is kept in them: the top
registers facing the slice are balanced to the slice's clock pin plus its
insertion delay, and flat timing across both levels with extracted parasitics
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

The SRAM rows are the densest part of a slice. The slice M5 straps at 5.4 um
per net put 1.55 straps of each net over an 8.36 um SRAM, so each strap carries
4.6 / 1.55 = 2.97 mA over 28 um, or 106 uA per um. Between two landings *L*
apart, a strap of resistance *r* per um drops *r* x *i* x *L*\ ² / 8 at the
midpoint. With *r* of about 3.9 ohm per um (the flow's M5 resistance scaled to a
0.12 um strap) the drop is as listed below.

=====================  ===================  ==================================
Landing pitch *L*      Strap drop           Share of the supply
=====================  ===================  ==================================
6.48 um (M8 period)    2.2 mV               0.34%
7.8 um                 3.15 mV              0.50%
12.96 um               8.7 mV               1.38%
=====================  ===================  ==================================

Each net of the top's M8 grid lands on the slice straps every 6.48 um, so by
this estimate the strap drop over the SRAMs is 2.2 mV of the slice's 3.15 mV,
and about 0.95 mV is left for the rails and the vias from M1 to M5. The
allowance is met only with landings of one net at most 7.8 um apart. With M8
straps in VDD and VSS pairs every 12.96 um, the slice's sign-off IR with
sources at those landings read 1.36% on VDD and 1.26% on VSS (run 006, DR-22),
close to this estimate. The same slice analysed with ideal straps would pass at
any landing pitch, which is why its sources sit only at the landings. At the
top, each landing over the SRAMs carries 106 uA/um x 6.48 um = 0.69 mA. Keeping
that stack below 3 mV needs at most 4.3 ohm from M8 to M5. With eight cuts
on each of V5, V6 and V7 a stack has about 3.5 ohm, and the M8 and M9 mesh
with the bumps keeps
the remaining 12.75 mV. The signoff ``ir`` check at each level, on the
workload's activity, replaces these estimates. The slice check with sources at
the 6.48 um landings has not been read yet.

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
