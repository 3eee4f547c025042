-- Bucket protocol as messages between units, in any order and with any delay
--
-- Units: slot assignment, lane queues, bank arbiter and banks, flush reader,
-- output. A message that its receiver does not expect in its present state is
-- an error. Sizes as in the pipeline model: 2 lanes, beats of 2 rows, fills
-- of 2 beats, queues of 2, a window of 2 fills. WRAP 0 runs 2 buckets and up
-- to 6 rows, WRAP 1 one bucket and up to 9 rows, so that the counts wrap.
-- MUTANT selects a known fault (0 is the design): 1 decides eligibility when
-- the counts are read instead of when the queue entry is written, 2 starts a
-- fill without the in-flight compare.

const
  WRAP   : 0;
  MUTANT : 0;

  LANES  : 2;
  NB     : 2 - WRAP;
  ROWS   : 2;
  BEATS  : 2;
  SLOTS  : 4;
  MODULO : 8;
  DEPTH  : 2;
  WIN    : 4;
  PEND   : 4;
  NROWS  : WRAP = 1 ? 9 : 6;

type
  lane_t   : 0..LANES-1;
  bucket_t : 0..NB-1;
  row_t    : 0..ROWS-1;
  beat_t   : 0..BEATS-1;
  slot_t   : 0..SLOTS-1;
  count_t  : 0..MODULO-1;
  parity_t : 0..1;
  seq_t    : 0..NROWS-1;
  sent_t   : 0..NROWS;
  flight_t : 0..DEPTH-1;
  entry_t  : 0..DEPTH;       -- one place more than the queue, for the request
  win_t    : 0..WIN-1;
  wcount_t : 0..WIN;
  pend_t   : 0..PEND-1;
  pcount_t : 0..PEND;
  fill_n_t : 0..SLOTS;

  -- row assigned to a slot, on its way to the lane queue
  Assigned : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
    count  : count_t;
    freed  : count_t;
  end;

  Entry : record
    valid     : boolean;
    bucket    : bucket_t;
    seq       : seq_t;
    count     : count_t;
    elig      : boolean;
    requested : boolean;
  end;

  -- granted row on its way to the bank
  Write : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
    count  : count_t;
  end;

  Slot : record
    unread : boolean;
    seq    : seq_t;
  end;

  Fill : record
    bucket : bucket_t;
    parity : parity_t;
    rows   : fill_n_t;
    last   : boolean;
  end;

  Beat : record
    bucket    : bucket_t;
    beat      : beat_t;
    parity    : parity_t;
    mask      : array [row_t] of boolean;
    requested : array [row_t] of boolean;
    arrived   : array [row_t] of boolean;
    data      : array [row_t] of seq_t;
    bend      : boolean;
    frees     : boolean;
  end;

  Announce : record
    valid  : boolean;
    bucket : bucket_t;
    beat   : beat_t;
    freed  : count_t;
  end;

var
  -- slot assignment
  assigned : array [bucket_t] of count_t;
  freed    : array [bucket_t] of count_t;
  flight   : array [lane_t] of array [flight_t] of Assigned;
  ended    : boolean;
  flushed  : boolean;
  -- lane queues and write registers
  queue    : array [lane_t] of array [entry_t] of Entry;
  wreg     : array [lane_t] of Write;
  grant    : array [lane_t] of boolean;
  -- banks
  bank     : array [bucket_t] of array [slot_t] of Slot;
  -- flush reader
  pending  : array [pend_t] of Fill;
  pcount   : pcount_t;
  win      : array [win_t] of Beat;
  wcount   : wcount_t;
  ann      : Announce;
  -- checker
  sent     : array [bucket_t] of sent_t;
  expect   : array [bucket_t] of sent_t;
  total    : sent_t;
  done     : boolean;
  parked   : boolean;

function beat_of(c : count_t) : beat_t;
begin
  return (c % SLOTS) / ROWS;
end;

function parity_of(c : count_t) : parity_t;
begin
  return c / SLOTS;
end;

function slot_free(c : count_t; f : count_t) : boolean;
begin
  return ((c + MODULO - f) % MODULO) < SLOTS;
end;

-- rows counted against a lane's queue: in flight to it or waiting in it; the
-- requested entry stands for the request register and is not counted
function held(i : lane_t) : 0..2 * DEPTH + 2;
var n : 0..2 * DEPTH + 2;
begin
  n := 0;
  for x : flight_t do
    if flight[i][x].valid then n := n + 1; end;
  end;
  for x : entry_t do
    if queue[i][x].valid & !queue[i][x].requested then n := n + 1; end;
  end;
  return n;
end;

function in_flight(b : bucket_t; p : parity_t) : boolean;
var hit : boolean;
begin
  hit := false;
  for i : lane_t do
    for x : flight_t do
      hit := hit | (flight[i][x].valid & flight[i][x].bucket = b & parity_of(flight[i][x].count) = p);
    end;
    for x : entry_t do
      hit := hit | (queue[i][x].valid & queue[i][x].bucket = b & parity_of(queue[i][x].count) = p);
    end;
    hit := hit | (wreg[i].valid & wreg[i].bucket = b & parity_of(wreg[i].count) = p);
  end;
  return hit;
end;

function engine_empty() : boolean;
var empty : boolean;
begin
  empty := pcount = 0;
  for i : lane_t do
    empty := empty & held(i) = 0 & !wreg[i].valid;
    for x : entry_t do
      empty := empty & !queue[i][x].valid;
    end;
  end;
  return empty;
end;

procedure fill_pending(b : bucket_t; p : parity_t; rows : fill_n_t; last : boolean);
var n : 0..2;
begin
  n := 0;
  for y : pend_t do
    if y < pcount & pending[y].bucket = b & pending[y].rows = SLOTS then n := n + 1; end;
  end;
  if n = 2 & rows = SLOTS then
    error "third fill pending for one bucket";
  end;
  if pcount = PEND then
    error "pending fill list overflow";
  end;
  pending[pcount].bucket := b;
  pending[pcount].parity := p;
  pending[pcount].rows := rows;
  pending[pcount].last := last;
  pcount := pcount + 1;
end;

procedure canon();
begin
  for i : lane_t do
    for x : flight_t do
      if !flight[i][x].valid then undefine flight[i][x]; flight[i][x].valid := false; end;
    end;
    for x : entry_t do
      if !queue[i][x].valid then undefine queue[i][x]; queue[i][x].valid := false; end;
    end;
    if !wreg[i].valid then undefine wreg[i]; wreg[i].valid := false; end;
  end;
  for b : bucket_t do
    for x : slot_t do
      if !bank[b][x].unread then undefine bank[b][x].seq; end;
    end;
  end;
  for y : pend_t do
    if y >= pcount then undefine pending[y]; end;
  end;
  for e : win_t do
    if e >= wcount then
      undefine win[e];
    else
      for r : row_t do
        if !win[e].arrived[r] then undefine win[e].data[r]; end;
      end;
    end;
  end;
  if !ann.valid then undefine ann; ann.valid := false; end;
end;

-- slot assignment: a row reads its bucket's counts and takes the next slot
ruleset i : lane_t; b : bucket_t do
  rule "row assigned to a slot"
    !ended & total < NROWS & held(i) < DEPTH
  ==>
  var x : flight_t;
  begin
    x := 0;
    while flight[i][x].valid do x := x + 1; end;
    flight[i][x].valid := true;
    flight[i][x].bucket := b;
    flight[i][x].seq := sent[b];
    flight[i][x].count := assigned[b];
    flight[i][x].freed := freed[b];
    assigned[b] := (assigned[b] + 1) % MODULO;
    sent[b] := sent[b] + 1;
    total := total + 1;
    canon();
  end;
end;

rule "end of batch"
  !ended
==>
  ended := true;
end;

-- queue write: eligibility from the freed count at this moment
ruleset i : lane_t; x : flight_t do
  rule "row written to the lane queue"
    flight[i][x].valid
  ==>
  var y : entry_t;
      c : count_t;
      f : count_t;
  begin
    y := 0;
    while queue[i][y].valid do
      if y = DEPTH then error "lane queue overflow"; end;
      y := y + 1;
    end;
    c := flight[i][x].count;
    if MUTANT = 1 then f := flight[i][x].freed; else f := freed[flight[i][x].bucket]; end;
    queue[i][y].valid := true;
    queue[i][y].bucket := flight[i][x].bucket;
    queue[i][y].seq := flight[i][x].seq;
    queue[i][y].count := c;
    queue[i][y].elig := slot_free(c, f);
    queue[i][y].requested := false;
    if c % SLOTS = SLOTS - 1 then
      fill_pending(flight[i][x].bucket, parity_of(c), SLOTS, false);
    end;
    flight[i][x].valid := false;
    canon();
  end;
end;

-- lane requests a bank for one eligible entry, one request at a time
ruleset i : lane_t; x : entry_t do
  rule "bank request"
    queue[i][x].valid & queue[i][x].elig & !queue[i][x].requested & !grant[i]
    & !wreg[i].valid & forall y : entry_t do !(queue[i][y].valid & queue[i][y].requested) end
  ==>
    queue[i][x].requested := true;
  end;

  rule "bank grant to a lane"
    queue[i][x].valid & queue[i][x].requested & !grant[i]
  ==>
    grant[i] := true;
  end;
end;

-- the lane takes its grant: the entry moves to the write register
ruleset i : lane_t do
  rule "grant taken"
    grant[i]
  ==>
  var found : boolean;
  begin
    found := false;
    for x : entry_t do
      if queue[i][x].valid & queue[i][x].requested then
        if found then error "two requests from one lane"; end;
        found := true;
        if wreg[i].valid then error "grant while the write register is busy"; end;
        wreg[i].valid := true;
        wreg[i].bucket := queue[i][x].bucket;
        wreg[i].seq := queue[i][x].seq;
        wreg[i].count := queue[i][x].count;
        queue[i][x].valid := false;
      end;
    end;
    if !found then error "grant for no request"; end;
    grant[i] := false;
    canon();
  end;

  rule "bank write"
    wreg[i].valid
  ==>
  var x : slot_t;
  begin
    x := wreg[i].count % SLOTS;
    if bank[wreg[i].bucket][x].unread then
      error "unread row overwritten";
    end;
    bank[wreg[i].bucket][x].unread := true;
    bank[wreg[i].bucket][x].seq := wreg[i].seq;
    wreg[i].valid := false;
    canon();
  end;
end;

-- reader starts the oldest pending fill when none of its rows is in flight
rule "fill started"
  pcount > 0
  & (MUTANT = 2 | pending[0].rows < SLOTS | !in_flight(pending[0].bucket, pending[0].parity))
  & WIN - wcount >= (pending[0].rows = 0 ? 1 : (pending[0].rows + ROWS - 1) / ROWS)
==>
var f : Fill;
    nbeats : 1..BEATS;
begin
  f := pending[0];
  if f.rows = 0 then nbeats := 1; else nbeats := (f.rows + ROWS - 1) / ROWS; end;
  for k : beat_t do
    if k < nbeats then
      win[wcount].bucket := f.bucket;
      win[wcount].beat := k;
      win[wcount].parity := f.parity;
      for r : row_t do
        win[wcount].mask[r] := k * ROWS + r < f.rows;
        win[wcount].requested[r] := false;
        win[wcount].arrived[r] := false;
      end;
      win[wcount].bend := f.last & k = nbeats - 1;
      win[wcount].frees := f.rows = SLOTS;
      wcount := wcount + 1;
    end;
  end;
  for y : pend_t do
    if y + 1 < pcount then pending[y] := pending[y + 1]; end;
  end;
  pcount := pcount - 1;
  canon();
end;

-- reader reads one row of a window beat when its bank grants it
ruleset e : win_t; r : row_t do
  rule "bank read"
    e < wcount & win[e].mask[r] & !win[e].requested[r]
  ==>
  var x : slot_t;
      b : bucket_t;
  begin
    b := win[e].bucket;
    x := win[e].beat * ROWS + r;
    if !bank[b][x].unread then
      error "slot read before its row was written";
    end;
    win[e].requested[r] := true;
    win[e].arrived[r] := true;
    win[e].data[r] := bank[b][x].seq;
    bank[b][x].unread := false;
    canon();
  end;
end;

-- head beat leaves; a beat of a full fill announces its freed slots
rule "beat left"
  wcount > 0 & !ann.valid
  & forall r : row_t do win[0].mask[r] -> win[0].arrived[r] end
==>
var w : Beat;
begin
  w := win[0];
  for r : row_t do
    if w.mask[r] then
      if w.data[r] != expect[w.bucket] then
        error "row out of order or repeated";
      end;
      expect[w.bucket] := expect[w.bucket] + 1;
    end;
  end;
  if w.frees then
    ann.valid := true;
    ann.bucket := w.bucket;
    ann.beat := w.beat;
    ann.freed := (w.parity * SLOTS + w.beat * ROWS + ROWS) % MODULO;
  end;
  for e : win_t do
    if e + 1 < wcount then win[e] := win[e + 1]; end;
  end;
  wcount := wcount - 1;
  if w.bend then
    for b : bucket_t do
      if expect[b] != sent[b] then error "batch ended with rows missing"; end;
      assigned[b] := 0;
      freed[b] := 0;
    end;
    done := true;
  end;
  canon();
end;

-- slot freed: the count table and every waiting queue entry learn it together
rule "slot freed announced"
  ann.valid
==>
  if freed[ann.bucket] != (ann.freed + MODULO - ROWS) % MODULO then
    error "announcement for a beat that is not the bucket's oldest";
  end;
  freed[ann.bucket] := ann.freed;
  for i : lane_t do
    for x : entry_t do
      if queue[i][x].valid & !queue[i][x].elig & queue[i][x].bucket = ann.bucket
         & beat_of(queue[i][x].count) = ann.beat then
        queue[i][x].elig := true;
      end;
    end;
  end;
  ann.valid := false;
  canon();
end;

-- end of batch: once every row is in a bank, partial buckets are queued
rule "end-of-batch flush"
  ended & !flushed & engine_empty()
==>
var last : 0..NB;
begin
  last := NB;
  for b : bucket_t do
    if assigned[b] % SLOTS != 0 then last := b; end;
  end;
  for b : bucket_t do
    if assigned[b] % SLOTS != 0 then
      fill_pending(b, parity_of(assigned[b]), assigned[b] % SLOTS, b = last);
    end;
  end;
  if last = NB then
    fill_pending(0, 0, 0, true);
  end;
  flushed := true;
  canon();
end;

rule "batch finished"
  done
==>
  if !parked then
    assert engine_empty() & wcount = 0 & !ann.valid "engine not empty after the batch";
    for b : bucket_t do
      for x : slot_t do
        assert !bank[b][x].unread "row left in a bank";
      end;
    end;
  end;
  parked := !parked;
end;

startstate
begin
  undefine flight;
  undefine queue;
  undefine wreg;
  undefine bank;
  undefine pending;
  undefine win;
  undefine ann;
  for b : bucket_t do
    assigned[b] := 0;
    freed[b] := 0;
    sent[b] := 0;
    expect[b] := 0;
    for x : slot_t do
      bank[b][x].unread := false;
    end;
  end;
  for i : lane_t do
    for x : flight_t do
      flight[i][x].valid := false;
    end;
    for x : entry_t do
      queue[i][x].valid := false;
    end;
    wreg[i].valid := false;
    grant[i] := false;
  end;
  ann.valid := false;
  pcount := 0;
  wcount := 0;
  total := 0;
  ended := false;
  flushed := false;
  done := false;
  parked := false;
  canon();
end;
