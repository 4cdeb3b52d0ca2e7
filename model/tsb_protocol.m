-- ---------------------------------------------------------------------------
-- tsb_protocol.m  Store, load, fill and drain messages of one slice
-- ---------------------------------------------------------------------------

-- Cut down to run in five minutes: no clock timing, no row age or flush, no
-- mask-0 stores, one granule, any free row allocated, at most two stores in
-- flight. The model README lists what each cut leaves out.

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

const
  ROWS                 : 3;
  STORE_SPACE_MIN      : 2;
  PRESSURE_ROWS        : 2;
  DRAIN_FIFO_DEPTH     : 2;
  GRANTS_PER_SLICE     : 2;
  CHANNEL_DEPTH        : 3;
  STORES_IN_FLIGHT     : 2;
  BYTES                : 2;
  ADDRESSES            : 2;
  TAGS                 : 2;

  -- Set to 0 only to see the checks fail
  PRESSURE_RULE        : 1;
  DRAIN_EMPTY_ANSWER   : 1;
  REPLAY_SUPPRESSES    : 1;
  SPLIT_GRANULE_REPLAY : 1;
  BLOCKED_RULE         : 1;

  -- Set to 1 to let an early fill of a replayed load clear its tag only
  -- when it leaves the fill input stage
  REPLAY_FILL_WAITS    : 0;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  Slot        : scalarset(ROWS);
  Address     : scalarset(ADDRESSES);
  Tag         : scalarset(TAGS);
  ByteIndex   : 0..BYTES-1;
  Value       : 0..1;
  Count       : 0..ROWS;
  Rank        : 0..ROWS-1;
  Mask        : array [ByteIndex] of boolean;
  Bytes       : array [ByteIndex] of Value;

  RowState    : enum { FREE, OPEN, DRAINING };

  Row : record
    state   : RowState;
    addr    : Address;
    mask    : Mask;
    data    : Bytes;
    rank    : Rank;
    blocked : boolean;
    blocker : Slot;
  end;

  -- Stores, loads and drain_done reach the slice in the order of their edges
  MessageKind : enum { STORE, LOAD, DONE };

  Message : record
    kind     : MessageKind;
    addr     : Address;
    mask     : Mask;
    data     : Bytes;
    tag      : Tag;
    gen      : boolean;
    expected : Bytes;
    stale    : Mask;
    slot     : Slot;
  end;

  TagFlags : record
    pending   : boolean;
    written   : boolean;
    replay    : boolean;
    gen       : boolean;
    entry_gen : boolean;
  end;

  LoadSide : record
    busy           : boolean;
    gen            : boolean;
    verdict_seen   : boolean;
    verdict_replay : boolean;
    fill_sent      : boolean;
  end;

  Stage : record
    valid : boolean;
    tag   : Tag;
    gen   : boolean;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  watermark   : 1..ROWS;
  rows        : array [Slot] of Row;
  closed      : Slot;

  channel     : array [0..CHANNEL_DEPTH-1] of Message;
  channel_len : 0..CHANNEL_DEPTH;

  eligible_reg : boolean;
  grants       : 0..GRANTS_PER_SLICE;
  lost         : 0..DRAIN_FIFO_DEPTH;
  fifo         : array [0..DRAIN_FIFO_DEPTH-1] of Slot;
  fifo_len     : 0..DRAIN_FIFO_DEPTH;

  flags       : array [Tag] of TagFlags;
  load_side   : array [Tag] of LoadSide;
  fill_stage  : Stage;
  merged      : Stage;

  l1          : array [Address] of Bytes;
  image       : array [Address] of Bytes;

-- ===========================================================================
-- Row table helpers
-- ===========================================================================

function occupancy() : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if rows[s].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function any_byte(m : Mask) : boolean;
begin
  return exists b : ByteIndex do m[b] endexists;
end;

function row_of(a : Address; st : RowState) : boolean;
begin
  return exists s : Slot do rows[s].state = st & rows[s].addr = a endexists;
end;

function pressure() : boolean;
begin
  return PRESSURE_RULE = 1 & ROWS - occupancy() < PRESSURE_ROWS;
end;

function eligible(s : Slot) : boolean;
begin
  return rows[s].state = OPEN & (!rows[s].blocked | BLOCKED_RULE = 0) &
         (occupancy() >= watermark | pressure());
end;

function has_candidate() : boolean;
begin
  return exists s : Slot do eligible(s) endexists;
end;

-- Oldest eligible row
function is_candidate(s : Slot) : boolean;
begin
  return eligible(s) &
         forall o : Slot do !eligible(o) | rows[o].rank >= rows[s].rank endforall;
end;

function stores_in_flight() : 0..CHANNEL_DEPTH;
var n : 0..CHANNEL_DEPTH;
begin
  n := 0;
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < channel_len then
      if channel[i].kind = STORE then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- store_ready does not yet reflect the stores in flight
function store_ready() : boolean;
begin
  return ROWS - occupancy() >= STORE_SPACE_MIN &
         stores_in_flight() < STORES_IN_FLIGHT;
end;

procedure free_row(s : Slot);
begin
  for o : Slot do
    if rows[o].state != FREE & rows[o].rank > rows[s].rank then
      rows[o].rank := rows[o].rank - 1;
    endif;
    if rows[o].state = OPEN & rows[o].blocked then
      if rows[o].blocker = s then
        rows[o].blocked := false;
        undefine rows[o].blocker;
      endif;
    endif;
  endfor;
  undefine rows[s];
  rows[s].state := FREE;
end;

-- ===========================================================================
-- Channel and tag helpers
-- ===========================================================================

procedure push(m : Message);
begin
  assert channel_len < CHANNEL_DEPTH "channel overflow";
  channel[channel_len] := m;
  channel_len := channel_len + 1;
end;

procedure pop();
begin
  for i := 0 to CHANNEL_DEPTH-1 do
    if i + 1 < channel_len then channel[i] := channel[i+1]; else undefine channel[i]; endif;
  endfor;
  channel_len := channel_len - 1;
end;

procedure clear_tag(t : Tag);
begin
  flags[t].pending := false;
  flags[t].written := false;
  undefine flags[t].replay;
  undefine flags[t].entry_gen;
end;

-- The generation bit only tells two loads of one tag apart, so drop it when
-- nothing refers to the tag any more.
procedure tidy();
var used : boolean;
begin
  for t : Tag do
    used := flags[t].pending | load_side[t].busy |
            (fill_stage.valid & fill_stage.tag = t) |
            (merged.valid & merged.tag = t);
    for i := 0 to CHANNEL_DEPTH-1 do
      if i < channel_len then
        if channel[i].kind = LOAD then
          if channel[i].tag = t then used := true; endif;
        endif;
      endif;
    endfor;
    if !used then
      undefine flags[t].gen;
      undefine load_side[t];
      load_side[t].busy := false;
    endif;
  endfor;
end;

procedure release_after_replay(t : Tag);
begin
  if load_side[t].verdict_seen & load_side[t].verdict_replay & load_side[t].fill_sent then
    undefine load_side[t];
    load_side[t].busy := false;
  endif;
end;

-- Flip one byte of one address everywhere it is held. Only equality of
-- values is ever checked, so the model keeps the newest value at 0.
procedure rebase();
begin
  for a : Address do
    for b : ByteIndex do
      if image[a][b] = 1 then
        image[a][b] := 0;
        l1[a][b] := 1 - l1[a][b];
        for s : Slot do
          if rows[s].state != FREE then
            if rows[s].addr = a & rows[s].mask[b] then
              rows[s].data[b] := 1 - rows[s].data[b];
            endif;
          endif;
        endfor;
        for i := 0 to CHANNEL_DEPTH-1 do
          if i < channel_len then
            if channel[i].kind = STORE then
              if channel[i].addr = a & channel[i].mask[b] then
                channel[i].data[b] := 1 - channel[i].data[b];
              endif;
            elsif channel[i].kind = LOAD then
              if channel[i].addr = a then
                channel[i].expected[b] := 1 - channel[i].expected[b];
              endif;
            endif;
          endif;
        endfor;
      endif;
    endfor;
  endfor;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- Pressure makes rows eligible from ROWS - PRESSURE_ROWS + 1 rows on, so
-- every higher watermark behaves as ROWS. Only 1 and ROWS are started.
ruleset high : boolean do
startstate "reset"
begin
  watermark := high ? ROWS : 1;

  for s : Slot do
    undefine rows[s];
    rows[s].state := FREE;
  endfor;
  undefine closed;

  undefine channel;
  channel_len := 0;

  eligible_reg := false;
  grants := 0;
  lost := 0;
  undefine fifo;
  fifo_len := 0;

  for t : Tag do
    undefine flags[t];
    flags[t].pending := false;
    flags[t].written := false;
    undefine load_side[t];
    load_side[t].busy := false;
  endfor;
  undefine fill_stage;
  fill_stage.valid := false;
  undefine merged;
  merged.valid := false;

  for a : Address do
    for b : ByteIndex do
      l1[a][b] := 0;
      image[a][b] := 0;
    endfor;
  endfor;
end;
endruleset;

-- ===========================================================================
-- Store and load ports
-- ===========================================================================

-- Every store writes the opposite of the newest value of each of its bytes,
-- so a load that sees one store too few or too many reads a wrong byte.
ruleset a : Address; mask_bits : 1..3 do
rule "store accepted"
  store_ready() & channel_len < CHANNEL_DEPTH
==>
var m : Message;
begin
  undefine m;
  m.kind := STORE;
  m.addr := a;
  for b : ByteIndex do
    m.mask[b] := (b = 0 & mask_bits != 2) | (b = 1 & mask_bits != 1);
    if m.mask[b] then
      image[a][b] := 1 - image[a][b];
      m.data[b] := image[a][b];
    endif;
  endfor;
  push(m);
  rebase();
end;
endruleset;

ruleset t : Tag; a : Address do
rule "load accepted"
  !load_side[t].busy & channel_len < CHANNEL_DEPTH
==>
var m : Message;
begin
  assert !flags[t].pending "load on a pending tag";

  undefine m;
  m.kind := LOAD;
  m.addr := a;
  m.tag := t;
  m.gen := isundefined(flags[t].gen) | !flags[t].gen;
  m.expected := image[a];
  for b : ByteIndex do m.stale[b] := false; endfor;
  push(m);

  flags[t].pending := true;
  flags[t].written := false;
  flags[t].gen := m.gen;

  undefine load_side[t];
  load_side[t].busy := true;
  load_side[t].gen := m.gen;
  load_side[t].verdict_seen := false;
  load_side[t].fill_sent := false;
end;
endruleset;

-- ===========================================================================
-- Slice: stores
-- ===========================================================================

rule "slice coalesces store"
  channel_len > 0 & channel[0].kind = STORE & row_of(channel[0].addr, OPEN)
==>
begin
  for s : Slot do
    if rows[s].state = OPEN & rows[s].addr = channel[0].addr then
      for b : ByteIndex do
        if channel[0].mask[b] then
          rows[s].mask[b] := true;
          rows[s].data[b] := channel[0].data[b];
        endif;
      endfor;
    endif;
  endfor;
  pop();
end;

ruleset s : Slot do
rule "slice allocates store"
  channel_len > 0 & channel[0].kind = STORE & !row_of(channel[0].addr, OPEN) &
  rows[s].state = FREE
==>
var rank : Count;
begin
  rank := occupancy();
  undefine rows[s];
  rows[s].state := OPEN;
  rows[s].addr := channel[0].addr;
  rows[s].rank := rank;
  rows[s].blocked := false;
  for b : ByteIndex do
    rows[s].mask[b] := channel[0].mask[b];
    if channel[0].mask[b] then rows[s].data[b] := channel[0].data[b]; endif;
  endfor;
  for o : Slot do
    if rows[o].state = DRAINING & rows[o].addr = channel[0].addr then
      rows[s].blocked := true;
      rows[s].blocker := o;
      cover "allocated row blocked" true;
    endif;
  endfor;
  pop();
end;
endruleset;

rule "slice has no row for store"
  channel_len > 0 & channel[0].kind = STORE & !row_of(channel[0].addr, OPEN) &
  occupancy() = ROWS
==>
begin
  error "store accepted with no free row";
end;

-- ===========================================================================
-- Slice: loads and verdicts
-- ===========================================================================

-- Any load may be replayed by the pipeline (read port taken, same-edge write,
-- forwarding disabled), so the replay choice is left open.
ruleset forced : boolean do
rule "slice answers load"
  channel_len > 0 & channel[0].kind = LOAD
==>
var
  t          : Tag;
  open_mask  : Mask;
  drain_mask : Mask;
  open_data  : Bytes;
  drain_data : Bytes;
  needs_both : boolean;
  replay     : boolean;
  got        : Value;
begin
  t := channel[0].tag;
  undefine open_data;
  undefine drain_data;
  for b : ByteIndex do
    open_mask[b] := false;
    drain_mask[b] := false;
  endfor;

  -- Rows of the load address
  for s : Slot do
    if rows[s].state != FREE & rows[s].addr = channel[0].addr then
      for b : ByteIndex do
        if rows[s].mask[b] then
          if rows[s].state = OPEN then
            open_mask[b] := true;
            open_data[b] := rows[s].data[b];
          else
            drain_mask[b] := true;
            drain_data[b] := rows[s].data[b];
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- One granule of BYTES bytes
  needs_both := SPLIT_GRANULE_REPLAY = 1 & any_byte(open_mask) &
                exists b : ByteIndex do drain_mask[b] & !open_mask[b] endexists;
  replay := forced | needs_both;
  cover "granule needs both rows" needs_both;

  -- Data against the image at acceptance
  if !replay then
    for b : ByteIndex do
      if any_byte(open_mask) & open_mask[b] then
        got := open_data[b];
      elsif !any_byte(open_mask) & drain_mask[b] then
        got := drain_data[b];
      else
        assert !channel[0].stale[b] "fill byte written by a drain after the load";
        got := l1[channel[0].addr][b];
      endif;
      assert got = channel[0].expected[b] "load sees the wrong bytes";
      cover "byte drained after the load is forwarded" channel[0].stale[b];
    endfor;
  endif;

  -- Entry write and verdict
  assert flags[t].pending & !flags[t].written & flags[t].gen = channel[0].gen
    "verdict for a tag that is not waiting";
  flags[t].written := true;
  flags[t].replay := replay;
  flags[t].entry_gen := channel[0].gen;
  load_side[t].verdict_seen := true;
  load_side[t].verdict_replay := replay;

  -- An early fill of a replayed load is dropped at the entry write
  if REPLAY_FILL_WAITS = 0 & replay & fill_stage.valid & fill_stage.tag = t then
    cover "early fill of a replayed load dropped" true;
    clear_tag(t);
    undefine fill_stage;
    fill_stage.valid := false;
  endif;
  release_after_replay(t);

  pop();
  tidy();
end;
endruleset;

-- ===========================================================================
-- Slice: drain close, read and done
-- ===========================================================================

rule "drain status sampled"
  eligible_reg != has_candidate()
==>
begin
  eligible_reg := has_candidate();
end;

rule "drain grant"
  eligible_reg & grants < GRANTS_PER_SLICE &
  grants + fifo_len + lost < DRAIN_FIFO_DEPTH
==>
begin
  grants := grants + 1;
end;

ruleset s : Slot do
rule "slice closes candidate"
  grants > 0 & isundefined(closed) & is_candidate(s)
==>
begin
  assert !row_of(rows[s].addr, DRAINING) "second draining row for one address";
  rows[s].state := DRAINING;
  closed := s;
end;
endruleset;

rule "slice answers grant with drain_empty"
  grants > 0 & isundefined(closed) & !has_candidate()
==>
begin
  cover "grant answered with drain_empty" true;
  grants := grants - 1;
  if DRAIN_EMPTY_ANSWER = 0 then
    lost := lost + 1;
  endif;
end;

rule "slice reads closed row"
  !isundefined(closed)
==>
begin
  assert rows[closed].state = DRAINING "closed row is not draining";
  assert grants > 0 & fifo_len < DRAIN_FIFO_DEPTH "drain row without a reservation";
  fifo[fifo_len] := closed;
  fifo_len := fifo_len + 1;
  grants := grants - 1;
  undefine closed;
end;

-- A FIFO entry holds only the slot. The row stays draining and unwritten
-- until drain_done, so its bytes are the bytes that the slice read.
rule "drain handshake"
  fifo_len > 0 & channel_len < CHANNEL_DEPTH
==>
var
  m   : Message;
  row : Row;
begin
  row := rows[fifo[0]];
  assert row.state = DRAINING "FIFO row is not draining";
  for b : ByteIndex do
    if row.mask[b] then l1[row.addr][b] := row.data[b]; endif;
  endfor;

  -- Fills of loads already accepted keep the older bytes
  for i := 0 to CHANNEL_DEPTH-1 do
    if i < channel_len then
      if channel[i].kind = LOAD then
        if channel[i].addr = row.addr then
          for b : ByteIndex do
            if row.mask[b] then channel[i].stale[b] := true; endif;
          endfor;
        endif;
      endif;
    endif;
  endfor;

  undefine m;
  m.kind := DONE;
  m.slot := fifo[0];
  push(m);

  for i := 0 to DRAIN_FIFO_DEPTH-1 do
    if i + 1 < fifo_len then fifo[i] := fifo[i+1]; else undefine fifo[i]; endif;
  endfor;
  fifo_len := fifo_len - 1;
end;

rule "slice frees drained row"
  channel_len > 0 & channel[0].kind = DONE
==>
begin
  assert rows[channel[0].slot].state = DRAINING "drain_done for a row that is not draining";
  free_row(channel[0].slot);
  pop();
end;

-- ===========================================================================
-- Fill and merge
-- ===========================================================================

ruleset t : Tag do
rule "fill accepted"
  load_side[t].busy & !load_side[t].fill_sent & !fill_stage.valid
==>
begin
  assert flags[t].pending "fill for a tag that is not pending";
  load_side[t].fill_sent := true;

  if flags[t].written & flags[t].replay & REPLAY_SUPPRESSES = 1 then
    cover "fill of a replayed load dropped" true;
    clear_tag(t);
  else
    fill_stage.valid := true;
    fill_stage.tag := t;
    fill_stage.gen := load_side[t].gen;
  endif;
  release_after_replay(t);
  tidy();
end;
endruleset;

rule "fill merged"
  fill_stage.valid & flags[fill_stage.tag].written & !merged.valid
==>
var t : Tag;
begin
  t := fill_stage.tag;
  assert flags[t].pending & flags[t].gen = fill_stage.gen &
         flags[t].entry_gen = fill_stage.gen "fill merged against another load";

  if !flags[t].replay | REPLAY_SUPPRESSES = 0 then
    merged.valid := true;
    merged.tag := t;
    merged.gen := fill_stage.gen;
  endif;
  clear_tag(t);

  undefine fill_stage;
  fill_stage.valid := false;
  tidy();
end;

rule "merged row taken"
  merged.valid
==>
var t : Tag;
begin
  t := merged.tag;
  assert load_side[t].busy & load_side[t].gen = merged.gen &
         load_side[t].verdict_seen & !load_side[t].verdict_replay &
         load_side[t].fill_sent "unexpected merged row";
  undefine load_side[t];
  load_side[t].busy := false;
  undefine merged;
  merged.valid := false;
  tidy();
end;

-- ===========================================================================
-- Ownership, order and data
-- ===========================================================================

cover "store_ready low below the watermark"
  !store_ready() & stores_in_flight() = 0 & occupancy() < watermark;

cover "merged row delivered"
  merged.valid;

invariant "one open and one draining row per address"
  forall s : Slot do forall o : Slot do
    s = o | rows[s].state = FREE | rows[o].state != rows[s].state |
    rows[o].addr != rows[s].addr
  endforall endforall;

invariant "blocked row waits on the draining row of its address"
  forall s : Slot do
    rows[s].state != OPEN | !rows[s].blocked |
    (rows[rows[s].blocker].state = DRAINING & rows[rows[s].blocker].addr = rows[s].addr)
  endforall;

invariant "unblocked open row has no draining row"
  forall s : Slot do
    rows[s].state != OPEN | rows[s].blocked | !row_of(rows[s].addr, DRAINING)
  endforall;

invariant "ages are distinct"
  forall s : Slot do forall o : Slot do
    s = o | rows[s].state = FREE | rows[o].state = FREE | rows[s].rank != rows[o].rank
  endforall endforall;

invariant "drained image equals stored image"
  (occupancy() > 0 | channel_len > 0 | fifo_len > 0) |
  forall a : Address do
    forall b : ByteIndex do l1[a][b] = image[a][b] endforall
  endforall;

-- ===========================================================================
-- Progress
-- ===========================================================================

-- Grants answered, store_ready back, rows drained, tags idle
liveness "slice and tags return to rest"
  grants = 0 & fifo_len = 0 & store_ready() &
  occupancy() < watermark & ROWS - occupancy() >= PRESSURE_ROWS &
  forall t : Tag do !flags[t].pending & !load_side[t].busy endforall;
