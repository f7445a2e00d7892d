-- ============================================================================
-- tail_update.m  Tail update pipeline, one rule per clock
-- ============================================================================

const
  LISTS    : 2;     -- 2048 in the design
  CAPACITY : 2;     -- entry slots in a block (15 in the design)
  BLOCKS   : 4;     -- largest POOL_BLOCKS tried
  ENTRIES  : 6;
  QUEUE    : 4;

  -- The room test counts the writes still to come from the entry that has
  -- been computed but not issued. Set false for the test as first written,
  -- which lets a stalled AXI port overflow the write queue.
  COUNT_IN_FLIGHT : true;

type
  List      : 0..LISTS-1;
  Block     : 0..BLOCKS-1;
  Counter   : 0..BLOCKS;
  EntrySlot : 0..CAPACITY-1;
  Fill      : 0..CAPACITY;
  Tag       : 1..ENTRIES;
  Count     : 0..ENTRIES;
  Room      : 0..QUEUE;
  Issue     : 0..2;
  Phase     : enum { READ, WRITE };
  WriteKind : enum { ENTRY, LINK };

  -- A cleared word, last 0 and fill 0, is an empty list.
  TailWord : record
    last : Counter;
    fill : Fill;
  end;

  Entry : record
    valid : boolean;
    list  : List;
    tag   : Tag;
  end;

  Computed : record
    valid  : boolean;
    list   : List;
    tag    : Tag;
    word   : TailWord;
    writes : Issue;
    taken  : boolean;
    block  : Block;
    slot   : EntrySlot;
    old    : Block;
  end;

  Write : record
    kind  : WriteKind;
    block : Block;
    slot  : EntrySlot;
    list  : List;
    tag   : Tag;
    next  : Block;
  end;

var
  phase : Phase;
  pool  : Counter;

  -- source and bin_tail_update
  offer      : Entry;
  arrived    : Count;
  tail       : array [List] of TailWord;
  read_data  : TailWord;
  reading    : Entry;
  computed   : Computed;
  next_block : Counter;
  dropped    : Count;

  -- write queue to bin_axi_write
  queue        : array [0..QUEUE-1] of Write;
  queue_length : Room;

  -- L2 pool
  entry_mem : array [Block] of array [EntrySlot] of Tag;
  link_mem  : array [Block] of Block;
  taken     : array [Block] of boolean;
  landed    : array [List] of Count;

  -- reference lists, appended in arrival order
  ref_tail    : array [List] of TailWord;
  ref_next    : Counter;
  ref_items   : array [List] of array [0..ENTRIES-1] of Tag;
  ref_length  : array [List] of Count;
  ref_dropped : array [Tag] of boolean;

-- ============================================================================
-- Reference
-- ============================================================================

procedure reference_append(l : List; t : Tag);
var
  word : TailWord;
  keep : boolean;
begin
  word := ref_tail[l];
  keep := true;

  if word.fill = 0 then
    if l < pool then
      ref_tail[l].last := l;
      ref_tail[l].fill := 1;
    else
      keep := false;
    endif;
  elsif word.fill < CAPACITY then
    ref_tail[l].fill := word.fill + 1;
  elsif ref_next < pool then
    ref_tail[l].last := ref_next;
    ref_tail[l].fill := 1;
    ref_next := ref_next + 1;
  else
    keep := false;
  endif;

  if keep then
    ref_items[l][ref_length[l]] := t;
    ref_length[l] := ref_length[l] + 1;
  endif;
  ref_dropped[t] := !keep;
end;

function list_matches(l : List) : boolean;
var
  b : Block;
begin
  if ref_length[l] = 0 then
    return tail[l].fill = 0;
  endif;

  b := l;
  for k := 0 to ENTRIES - 1 do
    if k < ref_length[l] then
      if k > 0 & k % CAPACITY = 0 then
        if isundefined(link_mem[b]) then
          return false;
        endif;
        b := link_mem[b];
      endif;
      if isundefined(entry_mem[b][k % CAPACITY]) then
        return false;
      endif;
      if entry_mem[b][k % CAPACITY] != ref_items[l][k] then
        return false;
      endif;
    endif;
  endfor;

  return tail[l].last = b & tail[l].fill = (ref_length[l] - 1) % CAPACITY + 1;
end;

function reference_total() : Count;
var
  n : Count;
begin
  n := 0;
  for l : List do
    n := n + ref_length[l];
  endfor;
  return n;
end;

function entries_written() : 0..BLOCKS*CAPACITY;
var
  n : 0..BLOCKS*CAPACITY;
begin
  n := 0;
  for b : Block do
    for s : EntrySlot do
      if !isundefined(entry_mem[b][s]) then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

-- ============================================================================
-- Pipeline
-- ============================================================================

function pending_writes() : Issue;
begin
  if computed.valid & COUNT_IN_FLIGHT then
    return computed.writes;
  endif;
  return 0;
end;

function room() : boolean;
begin
  return queue_length + pending_writes() + 2 <= QUEUE;
end;

function drained() : boolean;
begin
  return arrived = ENTRIES & !offer.valid & !reading.valid & !computed.valid
         & queue_length = 0;
end;

procedure compute(e : Entry; word : TailWord);
begin
  undefine computed;
  computed.valid  := true;
  computed.list   := e.list;
  computed.tag    := e.tag;
  computed.word   := word;
  computed.taken  := false;
  computed.writes := 0;

  if word.fill = 0 then
    if e.list < pool then
      computed.block     := e.list;
      computed.slot      := 0;
      computed.word.last := e.list;
      computed.word.fill := 1;
      computed.writes    := 1;
    endif;
  elsif word.fill < CAPACITY then
    computed.block     := word.last;
    computed.slot      := word.fill;
    computed.word.fill := word.fill + 1;
    computed.writes    := 1;
  elsif next_block < pool then
    assert !taken[next_block] "block handed out twice";
    taken[next_block]  := true;
    computed.taken     := true;
    computed.old       := word.last;
    computed.block     := next_block;
    computed.slot      := 0;
    computed.word.last := next_block;
    computed.word.fill := 1;
    computed.writes    := 2;
    next_block         := next_block + 1;
  endif;

  assert (computed.writes = 0) = ref_dropped[e.tag] "drop differs from the reference";
  if computed.writes = 0 then
    dropped := dropped + 1;
  endif;
end;

procedure push(w : Write);
begin
  assert queue_length < QUEUE "write queue overflow";
  queue[queue_length] := w;
  queue_length := queue_length + 1;
end;

procedure issue();
var
  w : Write;
begin
  if computed.taken then
    undefine w;
    w.kind  := LINK;
    w.block := computed.old;
    w.next  := computed.block;
    push(w);
  endif;

  if computed.writes > 0 then
    undefine w;
    w.kind  := ENTRY;
    w.block := computed.block;
    w.slot  := computed.slot;
    w.list  := computed.list;
    w.tag   := computed.tag;
    push(w);
  endif;
end;

procedure land(w : Write);
var
  linked : boolean;
begin
  assert w.block < pool "write beyond the pool";

  if w.kind = LINK then
    assert isundefined(link_mem[w.block]) "link written twice";
    link_mem[w.block] := w.next;
  else
    assert isundefined(entry_mem[w.block][w.slot]) "entry slot written twice";
    assert w.tag = ref_items[w.list][landed[w.list]] "entry out of arrival order";

    linked := w.block < LISTS;
    for b : Block do
      if !isundefined(link_mem[b]) then
        if link_mem[b] = w.block then
          linked := true;
        endif;
      endif;
    endfor;
    assert linked "entry lands in a block before its link";

    entry_mem[w.block][w.slot] := w.tag;
    landed[w.list] := landed[w.list] + 1;
  endif;
end;

-- ============================================================================
-- Reset
-- ============================================================================

ruleset size : 1..BLOCKS do
  startstate "reset"
  begin
    phase := READ;
    pool  := size;

    undefine offer;
    offer.valid := false;
    arrived     := 0;

    for l : List do
      tail[l].last     := 0;
      tail[l].fill     := 0;
      ref_tail[l].last := 0;
      ref_tail[l].fill := 0;
      ref_length[l]    := 0;
      landed[l]        := 0;
    endfor;
    undefine ref_items;
    for t : Tag do
      ref_dropped[t] := false;
    endfor;
    ref_next := LISTS;

    undefine read_data;
    undefine reading;
    reading.valid := false;
    undefine computed;
    computed.valid := false;
    next_block := LISTS;
    dropped    := 0;

    undefine queue;
    queue_length := 0;

    undefine entry_mem;
    undefine link_mem;
    for b : Block do
      taken[b] := false;
    endfor;
  endstartstate;
endruleset;

-- ============================================================================
-- Clock
-- ============================================================================

-- One firing is one clk cycle. The source may present a new entry, and the
-- AXI port may take the head of the write queue or stall it.
ruleset arrive : boolean; list : List; axi_ready : boolean do
  rule "clock"
    (arrive -> (!offer.valid & arrived < ENTRIES))
    & (!arrive -> list = 0)
    & (axi_ready -> queue_length > 0)
  ==>
  var
    previous : Computed;
    word     : TailWord;
  begin
    -- AXI port
    if axi_ready then
      land(queue[0]);
      for i := 0 to QUEUE - 2 do
        if i + 1 < queue_length then
          queue[i] := queue[i + 1];
        endif;
      endfor;
      queue_length := queue_length - 1;
      undefine queue[queue_length];
    endif;

    if phase = WRITE then
      -- Previous entry's word and writes
      previous := computed;
      if computed.valid then
        tail[computed.list] := computed.word;
        issue();
        undefine computed;
        computed.valid := false;
      endif;

      -- Compute, forwarding the word being written
      if reading.valid then
        if previous.valid & previous.list = reading.list then
          word := previous.word;
        else
          word := read_data;
        endif;
        compute(reading, word);
        undefine reading;
        reading.valid := false;
        undefine read_data;
      endif;
      phase := READ;
    else
      -- Read cycle
      if offer.valid & room() then
        read_data := tail[offer.list];
        reading   := offer;
        undefine offer;
        offer.valid := false;
      endif;
      phase := WRITE;
    endif;

    -- Source
    if arrive then
      arrived     := arrived + 1;
      offer.valid := true;
      offer.list  := list;
      offer.tag   := arrived;
      reference_append(list, arrived);
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "queue within its four writes"
  queue_length + pending_writes() <= QUEUE;

invariant "counter never passes the pool"
  next_block <= LISTS | next_block <= pool;

invariant "drained lists match the reference"
  drained() ->
    (forall l : List do list_matches(l) & tail[l] = ref_tail[l] endforall
     & entries_written() = reference_total()
     & entries_written() + dropped = ENTRIES);

liveness "pipeline drains"
  drained();

cover "forwarded from the previous entry"
  phase = WRITE & reading.valid & computed.valid & computed.list = reading.list;

cover "link and entry in one cycle"
  phase = WRITE & computed.valid & computed.taken;

cover "entry dropped at pool exhaustion"
  dropped > 0 & next_block = pool & pool > LISTS;

cover "write queue full"
  queue_length = QUEUE;

cover "read cycle stalled for room"
  phase = READ & offer.valid & !room();
