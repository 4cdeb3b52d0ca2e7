-- ---------------------------------------------------------------------------
-- tsb_pipeline.m  Slice store, load and drain pipelines by clock edge
-- ---------------------------------------------------------------------------

-- Cut down to run in five minutes: store_space gates the next store with no
-- top registers between, two store masks only, no row age or flush, no tags
-- or fills. The model README lists what each cut leaves out.

-- ===========================================================================
-- Sizes and switches
-- ===========================================================================

const
  ROWS                 : 3;
  ADDRESSES            : 2;
  GRANULES             : 2;
  GRANULE_BYTES        : 2;
  BYTES                : GRANULES * GRANULE_BYTES;
  STORE_SPACE_MIN      : 2;
  PRESSURE_ROWS        : 2;
  BLOCKED_LIMIT        : 2;
  DRAIN_FIFO_DEPTH     : 2;
  GRANTS_PER_SLICE     : 2;

  -- Set to 0 only to see the checks fail
  COLLISION_REPLAY     : 1;
  CLOSE_YIELDS         : 1;
  DRAIN_EMPTY_ANSWER   : 1;

  -- Set to 0 to unblock at the free edge from the rows before it, which
  -- leaves a row allocated at that edge blocked on a free row
  DONE_UNBLOCKS_NEW    : 1;

-- ===========================================================================
-- Types
-- ===========================================================================

type
  Slot        : 0..ROWS-1;
  Address     : scalarset(ADDRESSES);
  ByteIndex   : 0..BYTES-1;
  Granule     : 0..GRANULES-1;
  Value       : 0..1;
  Count       : 0..ROWS;
  Mask        : array [ByteIndex] of boolean;
  Bytes       : array [ByteIndex] of Value;

  RowState    : enum { FREE, OPEN, DRAINING };

  -- data is the row as the stores wrote it, kept to check the SRAM
  Row : record
    state   : RowState;
    addr    : Address;
    mask    : Mask;
    blocked : boolean;
    blocker : Slot;
    data    : Bytes;
  end;

  RowTable : array [Slot] of Row;

  StorePort : record
    valid : boolean;
    addr  : Address;
    mask  : Mask;
    data  : Bytes;
  end;

  StoreStage : record
    valid : boolean;
    slot  : Slot;
    mask  : Mask;
    data  : Bytes;
  end;

  LoadPort : record
    valid    : boolean;
    addr     : Address;
    expected : Bytes;
    stale    : Mask;
  end;

  LoadStage : record
    valid      : boolean;
    addr       : Address;
    open_hit   : boolean;
    open_slot  : Slot;
    open_mask  : Mask;
    drain_hit  : boolean;
    drain_slot : Slot;
    drain_mask : Mask;
    expected   : Bytes;
    stale      : Mask;
  end;

  SlotRegister : record
    valid : boolean;
    slot  : Slot;
  end;

-- ===========================================================================
-- State
-- ===========================================================================

var
  watermark      : 1..ROWS;

  -- Row table
  rows           : RowTable;
  older          : array [Slot] of array [Slot] of boolean;
  sram           : array [Slot] of Bytes;

  -- Store pipeline
  store_port     : StorePort;
  store_stage    : StoreStage;
  store_space    : boolean;

  -- Load pipeline
  load_port      : LoadPort;
  load_stage     : LoadStage;

  -- Drain pipeline
  grant_top      : boolean;
  grants         : 0..GRANTS_PER_SLICE;
  candidate      : SlotRegister;
  eligible_reg   : boolean;
  closed         : SlotRegister;
  blocked_cycles : 0..BLOCKED_LIMIT;
  drain_out      : SlotRegister;
  empty_out      : boolean;
  done_top       : SlotRegister;
  done_port      : SlotRegister;
  freed          : SlotRegister;

  -- Top drain FIFO
  outstanding    : 0..GRANTS_PER_SLICE;
  fifo           : array [0..DRAIN_FIFO_DEPTH-1] of Slot;
  fifo_len       : 0..DRAIN_FIFO_DEPTH;

  -- Memory seen by the core and by the L1
  image          : array [Address] of Bytes;
  l1             : array [Address] of Bytes;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function granule_of(b : ByteIndex) : Granule;
begin
  return b / GRANULE_BYTES;
end;

function occupancy(var r : RowTable) : Count;
var n : Count;
begin
  n := 0;
  for s : Slot do
    if r[s].state != FREE then n := n + 1; endif;
  endfor;
  return n;
end;

function row_of(var r : RowTable; a : Address; st : RowState) : boolean;
begin
  return exists s : Slot do r[s].state = st & r[s].addr = a endexists;
end;

function eligible(var r : RowTable; s : Slot) : boolean;
begin
  return r[s].state = OPEN & !r[s].blocked &
         (occupancy(r) >= watermark | ROWS - occupancy(r) < PRESSURE_ROWS);
end;

function oldest_eligible(var r : RowTable; s : Slot) : boolean;
begin
  return eligible(r, s) &
         forall o : Slot do o = s | !eligible(r, o) | older[s][o] endforall;
end;

-- Byte 0 alone, or byte 1 with the first byte of granule 1
function store_mask(m : 0..1) : Mask;
var x : Mask;
begin
  for b : ByteIndex do
    x[b] := (m = 0 & b = 0) | (m = 1 & (b = 1 | b = GRANULE_BYTES));
  endfor;
  return x;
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
            if rows[s].addr = a then
              if rows[s].mask[b] then rows[s].data[b] := 1 - rows[s].data[b]; endif;
              if !isundefined(sram[s][b]) then sram[s][b] := 1 - sram[s][b]; endif;
            endif;
          elsif load_stage.valid then
            if load_stage.addr = a & !isundefined(sram[s][b]) then
              sram[s][b] := 1 - sram[s][b];
            endif;
          endif;
        endfor;
        if store_port.valid then
          if store_port.addr = a & store_port.mask[b] then
            store_port.data[b] := 1 - store_port.data[b];
          endif;
        endif;
        if store_stage.valid then
          if rows[store_stage.slot].addr = a & store_stage.mask[b] then
            store_stage.data[b] := 1 - store_stage.data[b];
          endif;
        endif;
        if load_port.valid then
          if load_port.addr = a then
            load_port.expected[b] := 1 - load_port.expected[b];
          endif;
        endif;
        if load_stage.valid then
          if load_stage.addr = a then
            load_stage.expected[b] := 1 - load_stage.expected[b];
          endif;
        endif;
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

  undefine rows;
  for s : Slot do rows[s].state := FREE; endfor;
  undefine older;
  undefine sram;

  undefine store_port;
  store_port.valid := false;
  undefine store_stage;
  store_stage.valid := false;
  store_space := true;

  undefine load_port;
  load_port.valid := false;
  undefine load_stage;
  load_stage.valid := false;

  grant_top := false;
  grants := 0;
  undefine candidate;
  candidate.valid := false;
  eligible_reg := false;
  undefine closed;
  closed.valid := false;
  blocked_cycles := 0;
  undefine drain_out;
  drain_out.valid := false;
  empty_out := false;
  undefine done_top;
  done_top.valid := false;
  undefine done_port;
  done_port.valid := false;
  undefine freed;
  freed.valid := false;

  outstanding := 0;
  undefine fifo;
  fifo_len := 0;

  for a : Address do
    for b : ByteIndex do
      image[a][b] := 0;
      l1[a][b] := 0;
    endfor;
  endfor;
end;
endruleset;

-- ===========================================================================
-- One clock edge
-- ===========================================================================

-- Every register is loaded from values held before the edge. store_kind 0
-- and load_kind 0 mean no request at the edge.
ruleset store_kind : 0..2; store_addr : Address; load_kind : 0..1; load_addr : Address;
        grant : boolean; drain_ready : boolean do
rule "clock edge"
  (store_kind = 0 | store_space) &
  (!grant | (eligible_reg & outstanding < GRANTS_PER_SLICE &
             outstanding + fifo_len < DRAIN_FIFO_DEPTH)) &
  (!drain_ready | fifo_len > 0)
==>
var
  old_rows      : RowTable;
  old_sram      : array [Slot] of Bytes;
  old_store     : StoreStage;
  old_closed    : SlotRegister;
  old_drain_out : SlotRegister;
  old_empty_out : boolean;
  old_freed     : SlotRegister;
  target        : Slot;
  coalesce      : boolean;
  allocated     : boolean;
  close_now     : boolean;
  read_drain    : boolean;
  forced        : boolean;
  load_reads    : boolean;
  replay        : boolean;
  reads_granule : array [Granule] of boolean;
  from_open     : array [Granule] of boolean;
  open_any      : boolean;
  drain_any     : boolean;
  split         : boolean;
  source        : Slot;
  got           : Value;
  head          : Slot;
  next_store    : StorePort;
  next_load     : LoadPort;
begin
  old_rows := rows;
  old_sram := sram;
  old_store := store_stage;
  old_closed := closed;
  old_drain_out := drain_out;
  old_empty_out := empty_out;
  old_freed := freed;

  -- -------------------------------------------------------------------------
  -- Load stage 4: source select, replay, SRAM read
  -- -------------------------------------------------------------------------

  replay := false;
  load_reads := false;
  for g : Granule do
    reads_granule[g] := false;
    from_open[g] := false;
  endfor;

  if load_stage.valid then
    for g : Granule do
      open_any := false;
      drain_any := false;
      split := false;
      for b : ByteIndex do
        if granule_of(b) = g then
          if load_stage.open_hit then
            if load_stage.open_mask[b] then open_any := true; endif;
          endif;
          if load_stage.drain_hit then
            if load_stage.drain_mask[b] then
              drain_any := true;
              if !load_stage.open_hit then
                split := true;
              elsif !load_stage.open_mask[b] then
                split := true;
              endif;
            endif;
          endif;
        endif;
      endfor;

      -- A granule that needs both rows reads nothing
      if open_any & split then
        replay := true;
      elsif open_any then
        reads_granule[g] := true;
        from_open[g] := true;
      elsif drain_any then
        reads_granule[g] := true;
      endif;
      if reads_granule[g] then load_reads := true; endif;
    endfor;

    -- Same-edge write of a word that the load reads
    if old_store.valid & COLLISION_REPLAY = 1 then
      for g : Granule do
        if reads_granule[g] then
          source := from_open[g] ? load_stage.open_slot : load_stage.drain_slot;
          if source = old_store.slot then
            for b : ByteIndex do
              if granule_of(b) = g & old_store.mask[b] then
                cover "same-edge write replays a load" true;
                replay := true;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- -------------------------------------------------------------------------
  -- Drain read: port free of loads, or forced
  -- -------------------------------------------------------------------------

  forced := ROWS - occupancy(old_rows) < PRESSURE_ROWS | blocked_cycles = BLOCKED_LIMIT;
  read_drain := old_closed.valid & (!load_reads | forced);
  if read_drain & load_reads then
    cover "forced drain read replays a load" true;
    replay := true;
  endif;
  cover "drain read waits for the load" old_closed.valid & !read_drain;

  -- -------------------------------------------------------------------------
  -- Load result against the stores accepted before it
  -- -------------------------------------------------------------------------

  if load_stage.valid & !replay then
    for g : Granule do
      if reads_granule[g] then
        source := from_open[g] ? load_stage.open_slot : load_stage.drain_slot;
        for b : ByteIndex do
          if granule_of(b) = g & old_store.valid then
            if old_store.slot = source & old_store.mask[b] then
              error "load reads a word written at the same edge";
            endif;
          endif;
        endfor;
      endif;
    endfor;

    for b : ByteIndex do
      got := l1[load_stage.addr][b];
      if reads_granule[granule_of(b)] then
        if from_open[granule_of(b)] then
          if load_stage.open_mask[b] then got := old_sram[load_stage.open_slot][b]; endif;
        else
          if load_stage.drain_mask[b] then got := old_sram[load_stage.drain_slot][b]; endif;
        endif;
      endif;
      if load_stage.stale[b] then
        assert reads_granule[granule_of(b)] "fill byte written by a drain after the load";
        cover "byte drained after the load is forwarded" true;
      endif;
      assert got = load_stage.expected[b] "load sees the wrong bytes";
    endfor;
  endif;

  -- -------------------------------------------------------------------------
  -- Drain read data
  -- -------------------------------------------------------------------------

  if read_drain then
    assert old_rows[old_closed.slot].state = DRAINING "closed row is not draining";
    assert !(old_store.valid & old_store.slot = old_closed.slot)
      "closed row read at the edge of its last write";
    for b : ByteIndex do
      if old_rows[old_closed.slot].mask[b] then
        assert old_sram[old_closed.slot][b] = old_rows[old_closed.slot].data[b]
          "drain reads the wrong bytes";
      endif;
    endfor;
  endif;

  -- -------------------------------------------------------------------------
  -- Store stage 4: SRAM write
  -- -------------------------------------------------------------------------

  if old_store.valid then
    for b : ByteIndex do
      if old_store.mask[b] then sram[old_store.slot][b] := old_store.data[b]; endif;
    endfor;
  endif;

  -- -------------------------------------------------------------------------
  -- Store stage 3: compare, coalesce or allocate the lowest free row
  -- -------------------------------------------------------------------------

  coalesce := false;
  allocated := false;
  undefine target;
  if store_port.valid then
    for s : Slot do
      if old_rows[s].state = OPEN & old_rows[s].addr = store_port.addr then
        coalesce := true;
        target := s;
      endif;
    endfor;
    if !coalesce then
      for s : Slot do
        if !allocated & old_rows[s].state = FREE then
          allocated := true;
          target := s;
        endif;
      endfor;
      assert allocated "store reaches a full slice";
    endif;
  endif;

  -- -------------------------------------------------------------------------
  -- Drain stage 3: close the candidate or answer drain_empty
  -- -------------------------------------------------------------------------

  close_now := false;
  empty_out := false;
  if grants > 0 & !old_closed.valid then
    if candidate.valid then
      close_now := !(CLOSE_YIELDS = 1 & coalesce & target = candidate.slot);
      cover "close deferred by a coalescing store" !close_now;
    else
      cover "grant answered with drain_empty" true;

      -- Without drain_empty the grant is dropped and its entry stays reserved
      empty_out := DRAIN_EMPTY_ANSWER = 1;
      grants := grants - 1;
    endif;
  endif;

  if close_now then
    assert old_rows[candidate.slot].state = OPEN "candidate is not open";
    assert !row_of(old_rows, old_rows[candidate.slot].addr, DRAINING)
      "second draining row for one address";
    assert !(coalesce & target = candidate.slot)
      "row closed at the edge a store coalesces into it";
  endif;

  -- -------------------------------------------------------------------------
  -- Row table update
  -- -------------------------------------------------------------------------

  if coalesce then
    for b : ByteIndex do
      if store_port.mask[b] then
        rows[target].mask[b] := true;
        rows[target].data[b] := store_port.data[b];
      endif;
    endfor;
  endif;

  if allocated then
    rows[target].state := OPEN;
    rows[target].addr := store_port.addr;
    rows[target].mask := store_port.mask;
    rows[target].blocked := false;
    for b : ByteIndex do
      if store_port.mask[b] then rows[target].data[b] := store_port.data[b]; endif;
    endfor;
    for s : Slot do
      cover "store allocates at the edge its draining row is freed"
        old_rows[s].state = DRAINING & old_rows[s].addr = store_port.addr &
        done_port.valid & done_port.slot = s;
      if old_rows[s].state = DRAINING & old_rows[s].addr = store_port.addr then
        rows[target].blocked := true;
        rows[target].blocker := s;
      endif;
      if old_rows[s].state != FREE then
        older[s][target] := true;
        older[target][s] := false;
      endif;
    endfor;
  endif;

  if close_now then
    rows[candidate.slot].state := DRAINING;
  endif;

  -- Rows blocked on the slot freed at the previous edge are unblocked from
  -- its registered copy. This includes a row allocated at the free edge by a
  -- store that still saw the freed row draining.
  if old_freed.valid & DONE_UNBLOCKS_NEW = 1 then
    for s : Slot do
      if old_rows[s].state = OPEN & old_rows[s].blocked then
        if old_rows[s].blocker = old_freed.slot then
          rows[s].blocked := false;
          undefine rows[s].blocker;
        endif;
      endif;
    endfor;
  endif;

  -- drain_done frees its row
  undefine freed;
  freed.valid := false;
  if done_port.valid then
    assert old_rows[done_port.slot].state = DRAINING "drain_done for a row that is not draining";
    if DONE_UNBLOCKS_NEW = 0 then
      for s : Slot do
        if old_rows[s].state = OPEN & old_rows[s].blocked then
          if old_rows[s].blocker = done_port.slot then
            rows[s].blocked := false;
            undefine rows[s].blocker;
          endif;
        endif;
      endfor;
    endif;
    freed := done_port;
    undefine rows[done_port.slot];
    rows[done_port.slot].state := FREE;
    for s : Slot do
      undefine older[done_port.slot][s];
      undefine older[s][done_port.slot];
    endfor;
  endif;

  -- -------------------------------------------------------------------------
  -- Closed-row register, grant counter and blocked cycles
  -- -------------------------------------------------------------------------

  undefine drain_out;
  drain_out.valid := false;
  if read_drain then
    drain_out.valid := true;
    drain_out.slot := old_closed.slot;
    undefine closed;
    closed.valid := false;
    grants := grants - 1;
  endif;
  if close_now then
    closed.valid := true;
    closed.slot := candidate.slot;
  endif;

  if old_closed.valid & !read_drain then
    if blocked_cycles < BLOCKED_LIMIT then blocked_cycles := blocked_cycles + 1; endif;
  else
    blocked_cycles := 0;
  endif;

  if grant_top then
    assert grants < GRANTS_PER_SLICE "grant counter overflow";
    grants := grants + 1;
  endif;
  grant_top := grant;

  -- -------------------------------------------------------------------------
  -- Store stage 3 register and next port register
  -- -------------------------------------------------------------------------

  undefine store_stage;
  store_stage.valid := false;
  if store_port.valid then
    store_stage.valid := true;
    store_stage.slot := target;
    store_stage.mask := store_port.mask;
    store_stage.data := store_port.data;
  endif;

  undefine next_store;
  next_store.valid := false;
  if store_kind > 0 then
    next_store.valid := true;
    next_store.addr := store_addr;
    next_store.mask := store_mask(store_kind - 1);
    for b : ByteIndex do
      if next_store.mask[b] then
        next_store.data[b] := 1 - image[store_addr][b];
      endif;
    endfor;
  endif;

  -- -------------------------------------------------------------------------
  -- Load stage 3 register and next port register
  -- -------------------------------------------------------------------------

  undefine load_stage;
  load_stage.valid := false;
  if load_port.valid then
    load_stage.valid := true;
    load_stage.addr := load_port.addr;
    load_stage.open_hit := false;
    load_stage.drain_hit := false;
    load_stage.expected := load_port.expected;
    load_stage.stale := load_port.stale;
    for s : Slot do
      if old_rows[s].state = OPEN & old_rows[s].addr = load_port.addr then
        load_stage.open_hit := true;
        load_stage.open_slot := s;
        load_stage.open_mask := old_rows[s].mask;
      endif;
      if old_rows[s].state = DRAINING & old_rows[s].addr = load_port.addr then
        load_stage.drain_hit := true;
        load_stage.drain_slot := s;
        load_stage.drain_mask := old_rows[s].mask;
      endif;
    endfor;
  endif;

  undefine next_load;
  next_load.valid := false;
  if load_kind = 1 then
    next_load.valid := true;
    next_load.addr := load_addr;
    next_load.expected := image[load_addr];
    for b : ByteIndex do next_load.stale[b] := false; endfor;
  endif;

  -- -------------------------------------------------------------------------
  -- Top: drain FIFO, handshake and drain_done register
  -- -------------------------------------------------------------------------

  done_port := done_top;
  undefine done_top;
  done_top.valid := false;
  if drain_ready then
    head := fifo[0];
    for b : ByteIndex do
      if rows[head].mask[b] then
        l1[rows[head].addr][b] := rows[head].data[b];
        if load_stage.valid & load_stage.addr = rows[head].addr then
          load_stage.stale[b] := true;
        endif;
        if next_load.valid & next_load.addr = rows[head].addr then
          next_load.stale[b] := true;
        endif;
      endif;
    endfor;
    done_top.valid := true;
    done_top.slot := head;
    for i := 0 to DRAIN_FIFO_DEPTH-1 do
      if i + 1 < fifo_len then fifo[i] := fifo[i+1]; else undefine fifo[i]; endif;
    endfor;
    fifo_len := fifo_len - 1;
  endif;

  if old_drain_out.valid then
    assert fifo_len < DRAIN_FIFO_DEPTH & outstanding > 0 "drain row without a reservation";
    fifo[fifo_len] := old_drain_out.slot;
    fifo_len := fifo_len + 1;
    outstanding := outstanding - 1;
  endif;
  if old_empty_out then
    assert outstanding > 0 "drain_empty without a grant";
    outstanding := outstanding - 1;
  endif;
  if grant then outstanding := outstanding + 1; endif;

  -- -------------------------------------------------------------------------
  -- Registered status
  -- -------------------------------------------------------------------------

  undefine candidate;
  candidate.valid := false;
  eligible_reg := false;
  for s : Slot do
    if oldest_eligible(old_rows, s) then
      candidate.valid := true;
      candidate.slot := s;
      eligible_reg := true;
    endif;
  endfor;
  store_space := ROWS - occupancy(rows) >= STORE_SPACE_MIN;

  -- Same-edge requests see the image before this edge
  store_port := next_store;
  if next_store.valid then
    for b : ByteIndex do
      if next_store.mask[b] then image[store_addr][b] := next_store.data[b]; endif;
    endfor;
  endif;
  load_port := next_load;

  -- SRAM bytes that no row mask covers and no load in flight can read
  for s : Slot do
    if rows[s].state = FREE then
      if !(load_stage.valid & ((load_stage.open_hit & load_stage.open_slot = s) |
                               (load_stage.drain_hit & load_stage.drain_slot = s))) then
        undefine sram[s];
      endif;
    else
      for b : ByteIndex do
        if !rows[s].mask[b] then undefine sram[s][b]; endif;
      endfor;
    endif;
  endfor;

  rebase();
end;
endruleset;

-- ===========================================================================
-- Ownership and row table
-- ===========================================================================

cover "load sees both rows of its address"
  load_stage.valid & load_stage.open_hit & load_stage.drain_hit;

cover "load reads a row freed after its compare"
  load_stage.valid & load_stage.drain_hit & rows[load_stage.drain_slot].state = FREE;

cover "blocked row waits on a freed slot"
  exists s : Slot do
    rows[s].state = OPEN & rows[s].blocked & rows[rows[s].blocker].state = FREE
  endexists;

invariant "one open and one draining row per address"
  forall s : Slot do forall o : Slot do
    s = o | rows[s].state = FREE | rows[o].state != rows[s].state |
    rows[o].addr != rows[s].addr
  endforall endforall;

-- A blocked row may wait one edge on the slot freed at the last edge
invariant "blocked row waits on the draining row of its address"
  forall s : Slot do
    rows[s].state != OPEN | !rows[s].blocked |
    (rows[rows[s].blocker].state = DRAINING & rows[rows[s].blocker].addr = rows[s].addr) |
    (freed.valid & freed.slot = rows[s].blocker & rows[rows[s].blocker].state = FREE)
  endforall;

invariant "unblocked open row has no draining row"
  forall s : Slot do
    rows[s].state != OPEN | rows[s].blocked | !row_of(rows, rows[s].addr, DRAINING)
  endforall;

invariant "every outstanding grant is held by the slice"
  outstanding = (grant_top ? 1 : 0) + grants + (drain_out.valid ? 1 : 0) + (empty_out ? 1 : 0);

invariant "drained image equals stored image"
  (occupancy(rows) > 0 | store_port.valid | store_stage.valid) |
  forall a : Address do
    forall b : ByteIndex do l1[a][b] = image[a][b] endforall
  endforall;

-- ===========================================================================
-- Progress
-- ===========================================================================

-- Grants answered, store_space back, rows drained to the watermark
liveness "slice returns to rest"
  grants = 0 & !grant_top & outstanding = 0 & fifo_len = 0 & store_space &
  occupancy(rows) < watermark & ROWS - occupancy(rows) >= PRESSURE_ROWS;
