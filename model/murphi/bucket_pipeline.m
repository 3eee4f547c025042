-- Bucket engine pipeline, one rule firing per clock cycle
--
-- Scaled down from the RTL: 2 lanes, 2 bank groups, beats of 2 rows, fills
-- of 2 beats, lane queues of 2 entries and a window of 2 fills. Beat k of
-- bucket b lies in group b + k. The ratios that matter are kept: lanes times
-- queue depth equals the slots of a bucket, counts wrap at two fills, and the
-- window holds two fills. Stages, tables, stalls and bypasses follow the RTL.
-- WRAP 0 runs 2 buckets and up to 8 rows, which collide on banks and slots
-- across buckets. WRAP 1 runs one bucket and up to 16 rows, so that the
-- counts wrap and a third fill takes the first fill's slots and parity while
-- the output is held.
-- MUTANT selects a known fault (0 is the design): 1 drops the same-cycle
-- announcement bypass on the count read, 2 stops a held row in the update
-- stage from following announcements, 3 drops the count forward between the
-- two assignment cycles, 4 starts a fill without the in-flight compare, 5
-- makes the lane queues one entry deeper than the counts allow.

const
  WRAP   : 0;
  MUTANT : 0;

  LANES  : 2;
  NB     : 2 - WRAP;
  GROUPS : 2;
  ROWS   : 2;
  BEATS  : 2;
  SLOTS  : 4;
  MODULO : 8;
  DEPTH  : MUTANT = 5 ? 3 : 2;
  WIN    : 4;
  FIFO   : 8;
  NROWS  : WRAP = 1 ? 16 : 8;
  AGE    : 2;
  NBANK  : GROUPS * ROWS;

  NOBODY : 0;
  READER : 3;

type
  lane_t   : 0..LANES-1;
  bucket_t : 0..NB-1;
  group_t  : 0..GROUPS-1;
  row_t    : 0..ROWS-1;
  beat_t   : 0..BEATS-1;
  slot_t   : 0..SLOTS-1;
  count_t  : 0..MODULO-1;
  parity_t : 0..1;
  seq_t    : 0..NROWS-1;
  sent_t   : 0..NROWS;
  entry_t  : 0..DEPTH-1;
  qcount_t : 0..DEPTH;
  win_t    : 0..WIN-1;
  wcount_t : 0..WIN;
  bank_t   : 0..NBANK-1;
  fifo_t   : 0..FIFO-1;
  fcount_t : 0..FIFO;
  fill_n_t : 0..SLOTS;
  age_t    : 0..AGE;
  who_t    : 0..READER;
  walk_t   : 0..NB;
  input_t  : 0..NB;

  Row : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
  end;

  Assigned : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
    count  : count_t;
    freed  : count_t;
  end;

  Entry : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
    count  : count_t;
    elig   : boolean;
  end;

  Request : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
    count  : count_t;
  end;

  WriteReg : record
    valid  : boolean;
    bucket : bucket_t;
    seq    : seq_t;
    count  : count_t;
  end;

  Grant : record
    who   : who_t;
    entry : win_t;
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

  Candidate : record
    valid   : boolean;
    fill    : Fill;
    started : boolean;
    beat    : 0..BEATS;
  end;

  Token : record
    valid  : boolean;
    bucket : bucket_t;
    rows   : fill_n_t;
    parity : parity_t;
  end;

  Beat : record
    valid   : boolean;
    bucket  : bucket_t;
    beat    : beat_t;
    parity  : parity_t;
    mask    : array [row_t] of boolean;
    issued  : array [row_t] of boolean;
    arrived : array [row_t] of boolean;
    data    : array [row_t] of seq_t;
    last    : boolean;
    bend    : boolean;
    frees   : boolean;
  end;

  Push : record
    valid : boolean;
    fill  : Fill;
  end;

  TableWrite : record
    valid  : boolean;
    bucket : bucket_t;
    count  : count_t;
  end;

  ReadData : record
    valid : boolean;
    entry : win_t;
    seq   : seq_t;
  end;

  Announce : record
    valid  : boolean;
    bucket : bucket_t;
    beat   : beat_t;
    freed  : count_t;
  end;

  OutBeat : record
    valid  : boolean;
    marker : boolean;
    bucket : bucket_t;
    mask   : array [row_t] of boolean;
    data   : array [row_t] of seq_t;
    last   : boolean;
    bend   : boolean;
  end;

  State : record
    -- lane outputs, held while advance is low
    lane     : array [lane_t] of Row;
    lane_end : boolean;
    advance  : boolean;
    -- slot assignment, read stage and update stage
    s1       : array [lane_t] of Row;
    s1_end   : boolean;
    s1_tok   : Token;
    s2       : array [lane_t] of Assigned;
    s2_end   : boolean;
    s2_tok   : Token;
    assigned : array [bucket_t] of count_t;
    freed    : array [bucket_t] of count_t;
    -- lane queues, oldest entry first, then request and write registers
    queue    : array [lane_t] of array [entry_t] of Entry;
    req      : array [lane_t] of Request;
    wreg     : array [lane_t] of WriteReg;
    -- banks
    grant    : array [bank_t] of Grant;
    rr       : array [bank_t] of lane_t;
    bank     : array [bucket_t] of array [slot_t] of Slot;
    -- pending fills and flush reader
    fifo     : array [fifo_t] of Fill;
    fcount   : fcount_t;
    cand     : Candidate;
    win      : array [win_t] of Beat;
    head     : win_t;
    tail     : win_t;
    wcount   : wcount_t;
    head_wait: age_t;
    urgent   : array [bank_t] of boolean;
    push     : array [0..LANES-1] of Push;
    twrite   : array [lane_t] of TableWrite;
    rdata    : array [row_t] of ReadData;
    ann      : Announce;
    table_reset : boolean;
    table_clear : boolean;
    -- end of batch
    end_seen : boolean;
    walking  : boolean;
    walk_next: walk_t;
    held     : Token;
    -- output register
    out      : OutBeat;
    marker   : boolean;
    -- checker
    sent     : array [bucket_t] of sent_t;
    expect   : array [bucket_t] of sent_t;
    total    : sent_t;
    ended    : boolean;
    done     : boolean;
    checked  : boolean;
    parked   : boolean;
  end;

var
  s : State;

function group_of(b : bucket_t; k : beat_t) : group_t;
begin
  return (b + k) % GROUPS;
end;

function bank_of(b : bucket_t; c : count_t) : bank_t;
begin
  return group_of(b, (c % SLOTS) / ROWS) * ROWS + (c % ROWS);
end;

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

function announced(b : bucket_t; c : count_t) : boolean;
begin
  return s.ann.valid & s.ann.bucket = b & s.ann.beat = beat_of(c);
end;

function qcount(i : lane_t) : qcount_t;
var n : qcount_t;
begin
  n := 0;
  for x : entry_t do
    if s.queue[i][x].valid then n := n + 1; end;
  end;
  return n;
end;

function s1_busy() : boolean;
var busy : boolean;
begin
  busy := s.s1_end | s.s1_tok.valid;
  for i : lane_t do
    busy := busy | s.s1[i].valid;
  end;
  return busy;
end;

function s2_busy() : boolean;
var busy : boolean;
begin
  busy := s.s2_end | s.s2_tok.valid;
  for i : lane_t do
    busy := busy | s.s2[i].valid;
  end;
  return busy;
end;

-- a push reaches the pending list one cycle later, through the push stage
procedure push_fill(var n : State; b : bucket_t; p : parity_t; rows : fill_n_t; last : boolean);
var x : 0..LANES;
begin
  x := 0;
  while x < LANES & n.push[x].valid do x := x + 1; end;
  if x = LANES then
    error "more pushes than the push stage holds";
  end;
  n.push[x].valid := true;
  n.push[x].fill.bucket := b;
  n.push[x].fill.parity := p;
  n.push[x].fill.rows := rows;
  n.push[x].fill.last := last;
end;

procedure land_pushes(var n : State);
begin
  for x : 0..LANES-1 do
    if s.push[x].valid then
      if n.fcount = FIFO then
        error "pending fill list overflow";
      end;
      n.fifo[n.fcount] := s.push[x].fill;
      n.fcount := n.fcount + 1;
    end;
    n.push[x].valid := false;
  end;
end;

-- undefine every field of an idle record so equal states compare equal
procedure canon(var n : State);
begin
  for i : lane_t do
    if !n.lane[i].valid then undefine n.lane[i].bucket; undefine n.lane[i].seq; end;
    if !n.s1[i].valid then undefine n.s1[i].bucket; undefine n.s1[i].seq; end;
    if !n.s2[i].valid then
      undefine n.s2[i].bucket; undefine n.s2[i].seq;
      undefine n.s2[i].count; undefine n.s2[i].freed;
    end;
    for x : entry_t do
      if !n.queue[i][x].valid then
        undefine n.queue[i][x].bucket; undefine n.queue[i][x].seq;
        undefine n.queue[i][x].count; undefine n.queue[i][x].elig;
      end;
    end;
    if !n.req[i].valid then
      undefine n.req[i].bucket; undefine n.req[i].seq; undefine n.req[i].count;
    end;
    if !n.wreg[i].valid then
      undefine n.wreg[i].bucket; undefine n.wreg[i].seq; undefine n.wreg[i].count;
    end;
  end;
  if !n.s1_tok.valid then undefine n.s1_tok.bucket; undefine n.s1_tok.rows; undefine n.s1_tok.parity; end;
  if !n.s2_tok.valid then undefine n.s2_tok.bucket; undefine n.s2_tok.rows; undefine n.s2_tok.parity; end;
  if !n.held.valid then undefine n.held.bucket; undefine n.held.rows; undefine n.held.parity; end;
  if !n.cand.valid then undefine n.cand; n.cand.valid := false; end;
  for x : 0..LANES-1 do
    if !n.push[x].valid then undefine n.push[x].fill; end;
  end;
  for i : lane_t do
    if !n.twrite[i].valid then undefine n.twrite[i].bucket; undefine n.twrite[i].count; end;
  end;
  for j : bank_t do
    if n.grant[j].who != READER then undefine n.grant[j].entry; end;

  end;
  for b : bucket_t do
    for x : slot_t do
      if !n.bank[b][x].unread then undefine n.bank[b][x].seq; end;
    end;
  end;
  for x : fifo_t do
    if x >= n.fcount then undefine n.fifo[x]; end;
  end;
  for e : win_t do
    if !n.win[e].valid then
      undefine n.win[e];
      n.win[e].valid := false;
    else
      for r : row_t do
        if !n.win[e].arrived[r] then undefine n.win[e].data[r]; end;
      end;
    end;
  end;
  for r : row_t do
    if !n.rdata[r].valid then undefine n.rdata[r].entry; undefine n.rdata[r].seq; end;
  end;
  if !n.ann.valid then undefine n.ann.bucket; undefine n.ann.beat; undefine n.ann.freed; end;
  if !n.out.valid then
    undefine n.out;
    n.out.valid := false;
  elsif n.out.marker then
    undefine n.out.bucket; undefine n.out.mask; undefine n.out.data;
    undefine n.out.last; undefine n.out.bend;
  else
    for r : row_t do
      if !n.out.mask[r] then undefine n.out.data[r]; end;
    end;
  end;
end;

procedure cycle(in0 : input_t; in1 : input_t; fin : boolean; ready : boolean);
var
  n           : State;
  lane_bank   : array [lane_t] of bank_t;
  lane_grant  : array [lane_t] of boolean;
  lane_req    : array [bank_t] of array [lane_t] of boolean;
  lane_any    : array [bank_t] of boolean;
  lane_wins   : array [bank_t] of boolean;
  read_entry  : array [row_t] of win_t;
  read_grant  : array [bank_t] of boolean;
  best        : 0..WIN;
  dist        : 0..WIN;
  pick        : 0..NBANK;
  winner      : lane_t;
  b           : bucket_t;
  r           : row_t;
  e           : win_t;
  x           : entry_t;
  slot        : slot_t;
  c           : count_t;
  base        : count_t;
  offset      : 0..LANES;
  pos         : 0..DEPTH;
  found       : boolean;
  full        : array [lane_t] of boolean;
  s2_move     : boolean;
  s1_move     : boolean;
  take        : boolean;
  pop         : boolean;
  start       : boolean;
  busy        : boolean;
  nbeats      : 0..BEATS;
  left        : 0..BEATS;
  h           : Fill;
  room        : boolean;
  elig        : boolean;
  choice      : input_t;
  o           : OutBeat;
begin
  n := s;

  -- banks act on last cycle's grants
  for r2 : row_t do
    n.rdata[r2].valid := false;
  end;
  for j : bank_t do
    r := j % ROWS;
    if s.grant[j].who = READER then
      e := s.grant[j].entry;
      assert s.win[e].valid & group_of(s.win[e].bucket, s.win[e].beat) * ROWS + r = j "read for a beat not in the window";
      b := s.win[e].bucket;
      slot := s.win[e].beat * ROWS + r;
      if !s.bank[b][slot].unread then
        error "slot read before its row was written";
      end;
      assert !n.rdata[r].valid "two reads on one read channel";
      n.rdata[r].valid := true;
      n.rdata[r].entry := e;
      n.rdata[r].seq := s.bank[b][slot].seq;
      n.bank[b][slot].unread := false;
      undefine n.bank[b][slot].seq;
    elsif s.grant[j].who != NOBODY then
      winner := s.grant[j].who - 1;
      assert s.wreg[winner].valid "bank granted to an empty write register";
      assert bank_of(s.wreg[winner].bucket, s.wreg[winner].count) = j "write register for another bank";
      b := s.wreg[winner].bucket;
      slot := s.wreg[winner].count % SLOTS;
      if s.bank[b][slot].unread then
        error "unread row overwritten";
      end;
      n.bank[b][slot].unread := true;
      n.bank[b][slot].seq := s.wreg[winner].seq;
    end;
  end;

  -- read data lands in the window
  for r2 : row_t do
    if s.rdata[r2].valid then
      e := s.rdata[r2].entry;
      assert s.win[e].valid & s.win[e].issued[r2] & !s.win[e].arrived[r2] "read data for no request";
      n.win[e].arrived[r2] := true;
      n.win[e].data[r2] := s.rdata[r2].seq;
    end;
  end;

  -- freed count written from the announcement
  if s.ann.valid then
    n.freed[s.ann.bucket] := s.ann.freed;
  end;

  -- bank arbitration on registered requests
  for j : bank_t do
    lane_any[j] := false;
    for i : lane_t do
      lane_req[j][i] := false;
    end;
  end;
  for i : lane_t do
    lane_grant[i] := false;
    if s.req[i].valid then
      lane_bank[i] := bank_of(s.req[i].bucket, s.req[i].count);
      lane_req[lane_bank[i]][i] := true;
      lane_any[lane_bank[i]] := true;
    end;
  end;
  -- lanes win their banks unless the reader's head beat is urgent there
  for j : bank_t do
    lane_wins[j] := lane_any[j] & !s.urgent[j];
    read_grant[j] := false;
  end;

  -- reader: per row position, the oldest beat whose bank is left free
  for r2 : row_t do
    pick := NBANK;
    for d : win_t do
      e := (s.head + d) % WIN;
      if pick = NBANK & s.win[e].valid & s.win[e].mask[r2] & !s.win[e].issued[r2] then
        if !lane_wins[group_of(s.win[e].bucket, s.win[e].beat) * ROWS + r2] then
          pick := group_of(s.win[e].bucket, s.win[e].beat) * ROWS + r2;
          read_entry[r2] := e;
        end;
      end;
    end;
    if pick != NBANK then
      read_grant[pick] := true;
    end;
  end;

  for j : bank_t do
    n.grant[j].who := NOBODY;
    undefine n.grant[j].entry;
    if lane_wins[j] then
      if lane_req[j][s.rr[j]] then
        winner := s.rr[j];
      else
        winner := (s.rr[j] + 1) % LANES;
      end;
      lane_grant[winner] := true;
      n.rr[j] := (winner + 1) % LANES;
      n.grant[j].who := winner + 1;
    elsif read_grant[j] then
      n.grant[j].who := READER;
      n.grant[j].entry := read_entry[j % ROWS];
      n.win[read_entry[j % ROWS]].issued[j % ROWS] := true;
    end;
  end;

  -- queue entries follow the announcement
  for i : lane_t do
    for y : entry_t do
      if s.queue[i][y].valid & !s.queue[i][y].elig then
        if announced(s.queue[i][y].bucket, s.queue[i][y].count) then
          n.queue[i][y].elig := true;
        end;
      end;
    end;
  end;

  -- a granted request moves to the write register; a free request register
  -- takes the oldest eligible entry
  for i : lane_t do
    full[i] := qcount(i) = DEPTH;
    n.wreg[i].valid := false;
    undefine n.wreg[i].bucket;
    undefine n.wreg[i].seq;
    undefine n.wreg[i].count;
    if lane_grant[i] then
      n.wreg[i].valid := true;
      n.wreg[i].bucket := s.req[i].bucket;
      n.wreg[i].seq := s.req[i].seq;
      n.wreg[i].count := s.req[i].count;
    end;
    if !s.req[i].valid | lane_grant[i] then
      found := false;
      n.req[i].valid := false;
      for y : entry_t do
        if !found & s.queue[i][y].valid & s.queue[i][y].elig then
          found := true;
          x := y;
        end;
      end;
      if found then
        n.req[i].valid := true;
        n.req[i].bucket := s.queue[i][x].bucket;
        n.req[i].seq := s.queue[i][x].seq;
        n.req[i].count := s.queue[i][x].count;
        for y : entry_t do
          if y >= x & y < DEPTH - 1 then
            n.queue[i][y] := n.queue[i][y + 1];
          end;
        end;
        n.queue[i][DEPTH - 1].valid := false;
      end;
    end;
  end;

  -- the candidate fill starts once none of its rows is in flight, then its
  -- beats take window places as they come free
  start := false;
  nbeats := 0;
  if s.cand.valid then
    h := s.cand.fill;
    if h.rows = 0 then
      left := 1;
    else
      left := (h.rows + ROWS - 1) / ROWS - s.cand.beat;
    end;
    busy := false;
    for i : lane_t do
      for y : entry_t do
        if s.queue[i][y].valid & s.queue[i][y].bucket = h.bucket & parity_of(s.queue[i][y].count) = h.parity then
          busy := true;
        end;
      end;
      if s.req[i].valid & s.req[i].bucket = h.bucket & parity_of(s.req[i].count) = h.parity then
        busy := true;
      end;
      if s.wreg[i].valid & s.wreg[i].bucket = h.bucket & parity_of(s.wreg[i].count) = h.parity then
        busy := true;
      end;
    end;
    start := s.cand.started | !busy | MUTANT = 4;
    if start then
      if WIN - s.wcount >= left then
        nbeats := left;
      else
        nbeats := WIN - s.wcount;
      end;
    end;
  end;

  -- window head leaves for the output register
  n.ann.valid := false;
  undefine n.ann.bucket;
  undefine n.ann.beat;
  undefine n.ann.freed;
  n.table_reset := false;
  take := !s.out.valid | ready;
  pop := false;
  if s.out.valid & ready then
    o := s.out;
    if !o.marker then
      for r2 : row_t do
        if o.mask[r2] then
          if o.data[r2] != n.expect[o.bucket] then
            error "row out of order or repeated";
          end;
          n.expect[o.bucket] := n.expect[o.bucket] + 1;
        end;
      end;
      if o.bend then
        for b2 : bucket_t do
          if n.expect[b2] != s.sent[b2] then
            error "batch ended with rows missing";
          end;
        end;
        n.done := true;
      end;
    end;
  end;
  if take then
    n.out.valid := false;
    if s.marker then
      n.marker := false;
      n.out.valid := true;
      n.out.marker := true;
    elsif s.win[s.head].valid then
      pop := true;
      for r2 : row_t do
        if s.win[s.head].mask[r2] & !s.win[s.head].arrived[r2] then
          pop := false;
        end;
      end;
    end;
  end;
  if pop then
    e := s.head;
    n.out.valid := true;
    n.out.marker := false;
    n.out.bucket := s.win[e].bucket;
    n.out.mask := s.win[e].mask;
    n.out.data := s.win[e].data;
    n.out.last := s.win[e].last;
    n.out.bend := s.win[e].bend;
    if s.win[e].frees then
      n.ann.valid := true;
      n.ann.bucket := s.win[e].bucket;
      n.ann.beat := s.win[e].beat;
      n.ann.freed := (s.win[e].parity * SLOTS + s.win[e].beat * ROWS + ROWS) % MODULO;
    end;
    if s.win[e].bend then
      n.table_reset := true;
    end;
    n.win[e].valid := false;
    n.head := (s.head + 1) % WIN;
    n.wcount := n.wcount - 1;
    n.head_wait := 0;
  elsif s.win[s.head].valid then
    found := false;
    for r2 : row_t do
      if s.win[s.head].mask[r2] & !s.win[s.head].issued[r2] then
        found := true;
      end;
    end;
    if found & s.head_wait < AGE then
      n.head_wait := s.head_wait + 1;
    end;
  end;
  -- assigned counts of the last update reach the table; the tables clear
  -- two cycles after the batch's last beat left the window
  for i : lane_t do
    if s.twrite[i].valid then
      n.assigned[s.twrite[i].bucket] := s.twrite[i].count;
    end;
    n.twrite[i].valid := false;
  end;
  n.table_clear := s.table_reset;
  if s.table_clear then
    for b2 : bucket_t do
      n.assigned[b2] := 0;
      n.freed[b2] := 0;
    end;
  end;

  -- the head beat's banks turn urgent after AGE cycles; the flags are
  -- registered, so they may be one cycle stale
  for j : bank_t do
    n.urgent[j] := false;
  end;
  if s.win[s.head].valid & s.head_wait >= AGE then
    for r2 : row_t do
      if s.win[s.head].mask[r2] & !s.win[s.head].issued[r2] then
        n.urgent[group_of(s.win[s.head].bucket, s.win[s.head].beat) * ROWS + r2] := true;
      end;
    end;
  end;

  -- fill allocation into the window
  if start then
    for k : beat_t do
      if k < nbeats then
        e := (s.tail + k) % WIN;
        assert !s.win[e].valid "window overflow";
        n.win[e].valid := true;
        n.win[e].bucket := h.bucket;
        n.win[e].beat := s.cand.beat + k;
        n.win[e].parity := h.parity;
        for r2 : row_t do
          n.win[e].mask[r2] := (s.cand.beat + k) * ROWS + r2 < h.rows;
          n.win[e].issued[r2] := false;
          n.win[e].arrived[r2] := false;
        end;
        n.win[e].last := k = left - 1;
        n.win[e].bend := h.last & k = left - 1;
        n.win[e].frees := h.rows = SLOTS;
      end;
    end;
    n.tail := (s.tail + nbeats) % WIN;
    n.wcount := n.wcount + nbeats;
    n.cand.started := true;
    n.cand.beat := s.cand.beat + nbeats;
    if nbeats = left then
      n.cand.valid := false;
    end;
  end;

  -- pending fill list feeds the candidate register
  if s.fcount > 0 & (!s.cand.valid | (start & nbeats = left)) then
    n.cand.valid := true;
    n.cand.fill := s.fifo[0];
    n.cand.started := false;
    n.cand.beat := 0;
    for y : fifo_t do
      if y + 1 < s.fcount then
        n.fifo[y] := s.fifo[y + 1];
      end;
    end;
    n.fcount := s.fcount - 1;
    undefine n.fifo[s.fcount - 1];
  end;
  land_pushes(n);

  -- update stage: rows go to the lane queues together, or hold; the room
  -- left in the pending list covers the pushes still in the push stage
  s2_move := false;
  if s.s2_tok.valid then
    s2_move := s.fcount + LANES + 2 <= FIFO;
  elsif s2_busy() then
    s2_move := s.fcount + 2 * LANES <= FIFO;
    for i : lane_t do
      if s.s2[i].valid & full[i] then
        s2_move := false;
      end;
    end;
  end;
  if s2_move & s.s2_tok.valid then
    if s.s2_tok.rows > 0 then
      if s.held.valid then
        push_fill(n, s.held.bucket, s.held.parity, s.held.rows, false);
      end;
      n.held := s.s2_tok;
    end;
    if s.s2_tok.bucket = NB - 1 then
      if n.held.valid then
        push_fill(n, n.held.bucket, n.held.parity, n.held.rows, true);
        n.held.valid := false;
      else
        push_fill(n, 0, 0, 0, true);
      end;
      n.walking := false;
      n.end_seen := false;
    end;
    n.s2_tok.valid := false;
  elsif s2_move then
    for i : lane_t do
      if s.s2[i].valid then
        b := s.s2[i].bucket;
        c := s.s2[i].count;
        elig := slot_free(c, s.s2[i].freed) | announced(b, c);
        pos := 0;
        for y : entry_t do
          if n.queue[i][y].valid then pos := pos + 1; end;
        end;
        if pos = DEPTH then
          error "lane queue overflow";
        end;
        n.queue[i][pos].valid := true;
        n.queue[i][pos].bucket := b;
        n.queue[i][pos].seq := s.s2[i].seq;
        n.queue[i][pos].count := c;
        n.queue[i][pos].elig := elig;
        n.twrite[i].valid := true;
        n.twrite[i].bucket := b;
        n.twrite[i].count := (c + 1) % MODULO;
        if c % SLOTS = SLOTS - 1 then
          push_fill(n, b, parity_of(c), SLOTS, false);
        end;
      end;
      n.s2[i].valid := false;
    end;
    if s.s2_end then
      n.end_seen := true;
    end;
    n.s2_end := false;
  else
    -- a held row keeps its freed count current
    for i : lane_t do
      if s.s2[i].valid & s.ann.valid & s.ann.bucket = s.s2[i].bucket & MUTANT != 2 then
        n.s2[i].freed := s.ann.freed;
      end;
    end;
  end;

  -- read stage: counts read with forward and bypass, then to the update stage
  s1_move := s1_busy() & (!s2_busy() | s2_move);
  if s1_move & s.s1_tok.valid then
    n.s2_tok.valid := true;
    n.s2_tok.bucket := s.s1_tok.bucket;
    n.s2_tok.rows := s.assigned[s.s1_tok.bucket] % SLOTS;
    n.s2_tok.parity := parity_of(s.assigned[s.s1_tok.bucket]);
    n.s1_tok.valid := false;
  elsif s1_move then
    for i : lane_t do
      n.s2[i].valid := false;
      if s.s1[i].valid then
        b := s.s1[i].bucket;
        base := s.assigned[b];
        if MUTANT != 3 then
          for j : lane_t do
            if s.twrite[j].valid & s.twrite[j].bucket = b then
              base := s.twrite[j].count;
            end;
          end;
          for j : lane_t do
            if s.s2[j].valid & s.s2[j].bucket = b then
              base := (s.s2[j].count + 1) % MODULO;
            end;
          end;
        end;
        offset := 0;
        for j : lane_t do
          if j < i & s.s1[j].valid & s.s1[j].bucket = b then
            offset := offset + 1;
          end;
        end;
        n.s2[i].valid := true;
        n.s2[i].bucket := b;
        n.s2[i].seq := s.s1[i].seq;
        n.s2[i].count := (base + offset) % MODULO;
        if s.ann.valid & s.ann.bucket = b & MUTANT != 1 then
          n.s2[i].freed := s.ann.freed;
        else
          n.s2[i].freed := s.freed[b];
        end;
      end;
      n.s1[i].valid := false;
    end;
    n.s2_end := s.s1_end;
    n.s1_end := false;
  end;

  -- lane outputs enter the read stage, or the flush walk does
  if s.advance then
    if s1_busy() & !s1_move then
      error "advance with the read stage held";
    end;
    for i : lane_t do
      n.s1[i] := s.lane[i];
    end;
    n.s1_end := s.lane_end;
    for i : lane_t do
      if i = 0 then choice := in0; else choice := in1; end;
      n.lane[i].valid := choice != 0;
      if choice != 0 then
        b := choice - 1;
        n.lane[i].bucket := b;
        n.lane[i].seq := n.sent[b];
        n.sent[b] := n.sent[b] + 1;
        n.total := n.total + 1;
      end;
    end;
    n.lane_end := fin;
    if fin then n.ended := true; end;
  elsif s.walking & s.walk_next < NB & (!s1_busy() | s1_move) then
    n.s1_tok.valid := true;
    n.s1_tok.bucket := s.walk_next;
    undefine n.s1_tok.rows;
    undefine n.s1_tok.parity;
    n.walk_next := s.walk_next + 1;
  end;

  -- flush walk starts once every row of the batch is in a bank
  if s.end_seen & !s.walking & s.walk_next = 0 & !s1_busy() & !s2_busy() & s.fcount = 0 & !s.cand.valid
     & forall x : 0..LANES-1 do !s.push[x].valid end then
    busy := false;
    for i : lane_t do
      busy := busy | s.wreg[i].valid | s.req[i].valid | qcount(i) > 0;
    end;
    if !busy then
      n.walking := true;
    end;
  end;
  if s.table_reset then
    n.walk_next := 0;
  end;

  -- stall the search pipeline unless the update stage can move next cycle
  n.advance := !n.walking & !n.end_seen & s.fcount + 3 * LANES <= FIFO;
  for i : lane_t do
    pos := 0;
    for y : entry_t do
      if n.queue[i][y].valid then pos := pos + 1; end;
    end;
    if pos = DEPTH then
      n.advance := false;
    end;
  end;

  canon(n);
  s := n;
end;

startstate
begin
  undefine s;
  for i : lane_t do
    s.lane[i].valid := false;
    s.s1[i].valid := false;
    s.s2[i].valid := false;
    for x : entry_t do
      s.queue[i][x].valid := false;
    end;
    s.req[i].valid := false;
    s.wreg[i].valid := false;
    s.twrite[i].valid := false;
    s.push[i].valid := false;
  end;
  s.lane_end := false;
  s.advance := false;
  s.s1_end := false;
  s.s2_end := false;
  s.s1_tok.valid := false;
  s.s2_tok.valid := false;
  s.held.valid := false;
  for b : bucket_t do
    s.assigned[b] := 0;
    s.freed[b] := 0;
    for x : slot_t do
      s.bank[b][x].unread := false;
    end;
    s.sent[b] := 0;
    s.expect[b] := 0;
  end;
  for j : bank_t do
    s.grant[j].who := NOBODY;
    s.rr[j] := 0;
    s.urgent[j] := false;
  end;
  s.fcount := 0;
  s.cand.valid := false;
  for e : win_t do
    s.win[e].valid := false;
  end;
  s.head := 0;
  s.tail := 0;
  s.wcount := 0;
  s.head_wait := 0;
  for r : row_t do
    s.rdata[r].valid := false;
  end;
  s.ann.valid := false;
  s.table_reset := false;
  s.table_clear := false;
  s.end_seen := false;
  s.walking := false;
  s.walk_next := 0;
  s.out.valid := false;
  s.marker := true;
  s.total := 0;
  s.ended := false;
  s.done := false;
  s.checked := false;
  s.parked := false;
  canon(s);
end;

-- one clock cycle: new lane rows (taken only with advance, packed from lane 0
-- as the input stream packs them), end marker, output ready
ruleset in0 : input_t; in1 : input_t; fin : boolean; ready : boolean do
  rule "cycle"
    !s.done & (in1 != 0 -> in0 != 0) & ((s.advance & !s.ended & s.total + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0) <= NROWS
      & (s.total + (in0 != 0 ? 1 : 0) + (in1 != 0 ? 1 : 0) = NROWS -> fin))
    | ((!s.advance | s.ended) & in0 = 0 & in1 = 0 & !fin))
  ==>
    cycle(in0, in1, fin, ready);
  end;
end;


-- after the end beat the engine must be empty, with its tables cleared
rule "batch finished"
  s.done
==>
  var idle : boolean;
      parked : boolean;
  begin
    parked := s.parked;
    if !s.checked then
      idle := !s1_busy() & !s2_busy() & s.fcount = 0 & !s.cand.valid & s.wcount = 0 & !s.out.valid;
      for x : 0..LANES-1 do
        idle := idle & !s.push[x].valid;
      end;
      for i : lane_t do
        idle := idle & qcount(i) = 0 & !s.wreg[i].valid & !s.req[i].valid & !s.twrite[i].valid;
      end;
      -- the tables clear at the latest in the cycle after the end beat is
      -- taken; the next batch's rows reach the engine ten cycles later
      for b : bucket_t do
        idle := idle & (s.table_clear | (s.assigned[b] = 0 & s.freed[b] = 0));
        for x : slot_t do
          idle := idle & !s.bank[b][x].unread;
        end;
      end;
      assert idle "engine not empty after the batch";
    end;
    undefine s;
    s.done := true;
    s.checked := true;
    s.parked := !parked;
end;
