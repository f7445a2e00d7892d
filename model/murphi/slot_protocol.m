-- ============================================================================
-- slot_protocol.m  Slot lifetime and slice credits as messages
-- ============================================================================

const
  SLOTS  : 2;
  SLICES : 2;
  DEPTH  : 2;     -- slice input queue and credits (six in the design)
  BEATS  : 2;     -- bin_geom_in holds one beat; two allow any skew to the table
  BATCH  : 2;     -- primitives in a batch (64 in the design)
  WRITES : 2;     -- state packets for each slot
  SEQ    : 4;     -- word sequence numbers, wider than the words in flight

  -- The in-flight slot queue frees an entry in the cycle that counts the last
  -- slice's credit for it. Set false to free it a step later, which overflows
  -- a queue as deep as the credits.
  RELEASE_WITH_CREDIT : true;

type
  Slot     : 0..SLOTS-1;
  Slice    : 0..SLICES-1;
  Version  : 0..WRITES;
  Seq      : 0..SEQ-1;
  Depth    : 0..DEPTH;
  Place    : 0..DEPTH-1;
  BeatFill : 0..BEATS;
  BeatSlot : 0..BEATS-1;
  Batch    : 0..BATCH-1;
  BeatKind : enum { PRIMITIVE, STATE, FLUSH };

  -- Version 0 is an unwritten slot. On a state beat it is the version that
  -- the packet writes, on a primitive the latest one before it in the stream.
  Beat : record
    kind    : BeatKind;
    slot    : Slot;
    version : Version;
    word    : boolean;
    seq     : Seq;
    waiting : boolean;
  end;

  Word : record
    valid   : boolean;
    prim    : boolean;
    slot    : Slot;
    version : Version;
    expect  : Version;
    seq     : Seq;
  end;

  Use : record
    prim : boolean;
    slot : Slot;
  end;

var
  -- geometry source
  stream_version : array [Slot] of Version;
  next_seq       : Seq;
  open_batch     : Batch;

  -- bin_geom_in
  beats      : array [BeatSlot] of Beat;
  beat_count : BeatFill;

  -- state table
  version    : array [Slot] of Version;
  use_count  : array [Slot] of Depth;
  uses       : array [Place] of Use;
  use_length : Depth;
  popped     : array [Slice] of Depth;
  slot_free  : boolean;

  -- broadcast
  credit : array [Slice] of Depth;
  sent   : Word;

  -- slices
  queue    : array [Slice] of array [Place] of Word;
  length   : array [Slice] of Depth;
  expected : array [Slice] of Seq;
  progress : array [Slice] of Depth;

-- ============================================================================
-- Helpers
-- ============================================================================

function geom_ready() : boolean;
begin
  if beat_count = BEATS then
    return false;
  endif;

  -- Nothing behind a state packet
  for i : BeatSlot do
    if i < beat_count & beats[i].kind = STATE then
      return false;
    endif;
  endfor;

  for k : Slice do
    if credit[k] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function slot_held(s : Slot) : boolean;
begin
  if sent.valid & sent.prim & sent.slot = s then
    return true;
  endif;

  for k : Slice do
    for i : Place do
      if i < length[k] & queue[k][i].prim & queue[k][i].slot = s then
        return true;
      endif;
    endfor;
  endfor;
  return false;
end;

function words_owed(k : Slice) : 0..2*DEPTH+BEATS+1;
var
  owed : 0..2*DEPTH+BEATS+1;
begin
  owed := length[k] + progress[k];
  if sent.valid then
    owed := owed + 1;
  endif;
  for i : BeatSlot do
    if i < beat_count & beats[i].word then
      owed := owed + 1;
    endif;
  endfor;
  return owed;
end;

function uses_of(s : Slot) : 0..DEPTH;
var
  n : 0..DEPTH;
begin
  n := 0;
  for i : Place do
    if i < use_length & uses[i].prim & uses[i].slot = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure accept(kind : BeatKind; s : Slot; v : Version; word : boolean; prim : boolean);
begin
  assert beat_count < BEATS "geometry register overflow";
  undefine beats[beat_count];
  beats[beat_count].kind    := kind;
  beats[beat_count].slot    := s;
  beats[beat_count].version := v;
  beats[beat_count].word    := word;
  beats[beat_count].waiting := false;
  if word then
    beats[beat_count].seq := next_seq;
  endif;
  beat_count := beat_count + 1;

  if word then
    for k : Slice do
      assert credit[k] > 0 "credit taken below zero";
      credit[k] := credit[k] - 1;
    endfor;

    assert use_length < DEPTH "in-flight slot queue overflow";
    undefine uses[use_length];
    uses[use_length].prim := prim;
    if prim then
      uses[use_length].slot := s;
    endif;
    use_length := use_length + 1;
    next_seq := (next_seq + 1) % SEQ;
  endif;
end;

procedure drop_beat();
begin
  for i : BeatSlot do
    if i + 1 < beat_count then
      beats[i] := beats[i + 1];
    endif;
  endfor;
  beat_count := beat_count - 1;
  undefine beats[beat_count];
end;

procedure retire();
begin
  if uses[0].prim then
    assert use_count[uses[0].slot] > 0 "use count taken below zero";
    use_count[uses[0].slot] := use_count[uses[0].slot] - 1;

    if use_count[uses[0].slot] = 0 & beat_count > 0 & beats[0].kind = STATE
       & beats[0].slot = uses[0].slot & beats[0].waiting then
      assert !slot_free "slot free sent twice";
      slot_free := true;
    endif;
  endif;

  for i : Place do
    if i + 1 < use_length then
      uses[i] := uses[i + 1];
    endif;
  endfor;
  use_length := use_length - 1;
  undefine uses[use_length];

  for k : Slice do
    popped[k] := popped[k] - 1;
  endfor;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for s : Slot do
    stream_version[s] := 0;
    version[s]        := 0;
    use_count[s]      := 0;
  endfor;
  slot_free  := false;
  next_seq   := 0;
  open_batch := 0;

  undefine beats;
  beat_count := 0;

  undefine uses;
  use_length := 0;

  undefine sent;
  sent.valid := false;

  undefine queue;
  for k : Slice do
    popped[k]   := 0;
    credit[k]   := DEPTH;
    length[k]   := 0;
    expected[k] := 0;
    progress[k] := 0;
  endfor;
endstartstate;

-- ============================================================================
-- Geometry source
-- ============================================================================

ruleset s : Slot do
  rule "send primitive"
    geom_ready()
  ==>
  begin
    accept(PRIMITIVE, s, stream_version[s], true, true);
    use_count[s] := use_count[s] + 1;
    open_batch   := (open_batch + 1) % BATCH;
  endrule;

  rule "send state packet"
    geom_ready() & stream_version[s] < WRITES
  ==>
  begin
    stream_version[s] := stream_version[s] + 1;
    accept(STATE, s, stream_version[s], false, false);
  endrule;
endruleset;

-- A flush sends a close-only word only when the open batch holds a primitive.
-- The slot field of that beat is a don't-care and is fixed at 0.
rule "send flush"
  geom_ready()
==>
begin
  if open_batch > 0 then
    accept(FLUSH, 0, 0, true, false);
  else
    accept(FLUSH, 0, 0, false, false);
  endif;
  open_batch := 0;
endrule;

-- ============================================================================
-- State table
-- ============================================================================

rule "table reads slot"
  beat_count > 0 & beats[0].kind != STATE & !sent.valid
==>
begin
  if beats[0].word then
    undefine sent;
    sent.valid := true;
    sent.prim  := beats[0].kind = PRIMITIVE;
    sent.seq   := beats[0].seq;
    if sent.prim then
      sent.slot    := beats[0].slot;
      sent.version := version[beats[0].slot];
      sent.expect  := beats[0].version;
    endif;
  endif;
  drop_beat();
endrule;

procedure write_state();
begin
  assert !slot_held(beats[0].slot) "state write on a slot still held by a slice";
  assert version[beats[0].slot] + 1 = beats[0].version "state packets written out of order";
  version[beats[0].slot] := beats[0].version;
  drop_beat();
end;

rule "table takes state packet"
  beat_count > 0 & beats[0].kind = STATE & !beats[0].waiting
==>
begin
  if use_count[beats[0].slot] = 0 then
    write_state();
  else
    beats[0].waiting := true;
  endif;
endrule;

-- In the RTL a release in the packet's first cycle would find it not yet
-- waiting and send no slot free, so the RTL tests the count every cycle.
rule "table writes waiting packet"
  slot_free
==>
begin
  assert beat_count > 0 & beats[0].kind = STATE & beats[0].waiting "slot free with no packet waiting";
  slot_free := false;
  write_state();
endrule;

rule "table retires word"
  !RELEASE_WITH_CREDIT & use_length > 0
  & forall k : Slice do popped[k] > 0 endforall
==>
begin
  retire();
endrule;

-- ============================================================================
-- Broadcast
-- ============================================================================

-- Words are never held back, so a full slice queue here is a credit fault.
rule "broadcast word"
  sent.valid
==>
begin
  for k : Slice do
    assert length[k] < DEPTH "slice input queue overflow";
    queue[k][length[k]] := sent;
    length[k] := length[k] + 1;
  endfor;
  undefine sent;
  sent.valid := false;
endrule;

ruleset k : Slice do
  rule "top takes credit"
    progress[k] > 0
  ==>
  begin
    assert credit[k] < DEPTH "credit returned above the queue depth";
    assert popped[k] < use_length "pop of a word that is not in flight";
    progress[k] := progress[k] - 1;
    credit[k]   := credit[k] + 1;
    popped[k]   := popped[k] + 1;

    if RELEASE_WITH_CREDIT & forall j : Slice do popped[j] > 0 endforall then
      retire();
    endif;
  endrule;
endruleset;

-- ============================================================================
-- Slices
-- ============================================================================

ruleset k : Slice do
  rule "slice pops word"
    length[k] > 0
  ==>
  var
    word : Word;
  begin
    word := queue[k][0];
    assert word.seq = expected[k] "slice pops out of stream order";
    if word.prim then
      assert word.version = word.expect "primitive binned with a stale state word";
    endif;
    expected[k] := (expected[k] + 1) % SEQ;

    for i : Place do
      if i + 1 < length[k] then
        queue[k][i] := queue[k][i + 1];
      endif;
    endfor;
    length[k] := length[k] - 1;
    undefine queue[k][length[k]];

    assert progress[k] < DEPTH "credit pulses beyond the queue depth";
    progress[k] := progress[k] + 1;
  endrule;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "credits conserved"
  forall k : Slice do credit[k] + words_owed(k) = DEPTH endforall;

invariant "use counts match the in-flight queue"
  forall s : Slot do use_count[s] = uses_of(s) endforall;

invariant "table never ahead of the stream"
  forall s : Slot do version[s] <= stream_version[s] endforall;

liveness "geom_ready rises again"
  geom_ready();

cover "state packet waits for its slot"
  beat_count > 0 & beats[0].waiting;

cover "state packet waits on a popped primitive"
  beat_count > 0 & beats[0].waiting & !slot_held(beats[0].slot);

cover "close-only word in flight"
  sent.valid & !sent.prim;

cover "every credit taken"
  exists k : Slice do credit[k] = 0 endexists;
