const
  SLICES: 2;         -- slice partitions
  LANES: 2;          -- keys per relabel beat
  DEPTH: 2;          -- ingress queue entries, the credits of one slice
  RESP_DEPTH: 2;     -- response FIFO entries per slice
  ROUTE_DEPTH: 2;    -- route FIFO entries
  BEATS: 3;          -- beats in the batch
  KEYS: 2;           -- keys per slice
  BANKS: 2;          -- table banks, bank = key modulo BANKS
  PAIR: 2;           -- lookups per slice and cycle

  -- A key that bypasses the empty queue returns its credit like a queued key.
  BYPASS_CREDIT: true;

  NONE: SLICES * KEYS;            -- answer of an unused lane (16'hFFFF)
  CHOICES: SLICES * KEYS + 1;     -- per lane: a key of some slice, or unused
  PATTERNS: CHOICES * CHOICES;    -- CHOICES to the power LANES

type
  slice_t: 0..SLICES-1;
  lane_t: 0..LANES-1;
  key_t: 0..KEYS-1;
  answer_t: 0..NONE;
  choice_t: 0..CHOICES-1;
  pattern_t: 0..PATTERNS-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  credit_t: 0..DEPTH;
  queue_index_t: 0..DEPTH-1;
  resp_count_t: 0..RESP_DEPTH;
  resp_index_t: 0..RESP_DEPTH-1;
  route_count_t: 0..ROUTE_DEPTH;
  route_index_t: 0..ROUTE_DEPTH-1;
  pair_t: 0..PAIR-1;

  -- LANE OF A BEAT (key is only a check value in the route FIFO)
  lane_rec: record
    valid: boolean;
    slice: slice_t;
    key: key_t;
  end;

  beat_rec: record
    valid: boolean;
    lane: array [lane_t] of lane_rec;
  end;

  -- SLICE SIDE
  group_rec: record
    count: 0..LANES;
    key: array [lane_t] of key_t;
  end;

  queue_rec: record
    count: credit_t;
    key: array [queue_index_t] of key_t;
  end;

  return_rec: record
    count: 0..PAIR;
    answer: array [pair_t] of answer_t;
    credit: credit_t;
  end;

  -- TOP SIDE
  fifo_rec: record
    count: resp_count_t;
    answer: array [resp_index_t] of answer_t;
  end;

  route_entry: record
    seq: beat_t;
    lane: array [lane_t] of lane_rec;
  end;

  route_rec: record
    count: route_count_t;
    entry: array [route_index_t] of route_entry;
  end;

  edge_rec: record
    valid: boolean;
    seq: beat_t;
    answer: array [lane_t] of answer_t;
  end;

var
  fetched: beat_count_t;
  issued: beat_count_t;
  delivered: beat_count_t;
  credits: array [slice_t] of credit_t;
  resp_free: array [slice_t] of resp_count_t;
  route: route_rec;
  next_beat: beat_rec;
  landing: beat_rec;
  farleg: beat_rec;
  slice_in: array [slice_t] of group_rec;
  queue: array [slice_t] of queue_rec;
  slice_out: array [slice_t] of return_rec;
  farleg_return: array [slice_t] of return_rec;
  fifo: array [slice_t] of fifo_rec;
  edge_out: edge_rec;

-- HELPERS

function answer_of(s: slice_t; k: key_t): answer_t;
begin
  return s * KEYS + k;
end;

function bank_of(k: key_t): 0..BANKS-1;
begin
  return k % BANKS;
end;

function lane_choice(p: pattern_t; l: lane_t): choice_t;
var
  q: 0..PATTERNS;
begin
  q := p;
  for i: lane_t do
    if i < l then
      q := q / CHOICES;
    end;
  end;
  return q % CHOICES;
end;

function beat_need(b: beat_rec; s: slice_t): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  if b.valid then
    for l: lane_t do
      if b.lane[l].valid & b.lane[l].slice = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function entry_need(e: route_entry; s: slice_t): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for l: lane_t do
    if e.lane[l].valid & e.lane[l].slice = s then
      n := n + 1;
    end;
  end;
  return n;
end;

-- lane 0 always valid, unused lanes only at the top of the last beat
function pattern_legal(p: pattern_t): boolean;
var
  seen_unused: boolean;
begin
  if lane_choice(p, 0) = NONE then
    return false;
  end;
  seen_unused := false;
  for l: lane_t do
    if lane_choice(p, l) = NONE then
      if fetched != BEATS - 1 then
        return false;
      end;
      seen_unused := true;
    elsif seen_unused then
      return false;
    end;
  end;
  return true;
end;

function beat_fits(b: beat_rec): boolean;
begin
  for s: slice_t do
    if beat_need(b, s) > credits[s] | beat_need(b, s) > resp_free[s] then
      return false;
    end;
  end;
  return true;
end;

function keys_forward(s: slice_t): 0..2*LANES+DEPTH+LANES;
begin
  return beat_need(landing, s) + beat_need(farleg, s) + slice_in[s].count + queue[s].count;
end;

procedure clear_beat(var b: beat_rec);
begin
  undefine b;
  b.valid := false;
end;

procedure clear_return(var r: return_rec);
begin
  undefine r;
  r.count := 0;
  r.credit := 0;
end;

-- pairs go together only on different banks
function pair_legal(a: key_t; b: key_t): boolean;
begin
  return bank_of(a) != bank_of(b);
end;

-- START

startstate "relabel start"
begin
  fetched := 0;
  issued := 0;
  delivered := 0;
  undefine route;
  route.count := 0;
  clear_beat(next_beat);
  clear_beat(landing);
  clear_beat(farleg);
  for s: slice_t do
    credits[s] := DEPTH;
    resp_free[s] := RESP_DEPTH;
    undefine slice_in[s];
    slice_in[s].count := 0;
    undefine queue[s];
    queue[s].count := 0;
    clear_return(slice_out[s]);
    clear_return(farleg_return[s]);
    undefine fifo[s];
    fifo[s].count := 0;
  end;
  undefine edge_out;
  edge_out.valid := false;
end;

-- EDGE BUFFER READ

-- The beat's keys come from the batch, so the top cannot pick another beat while this one waits.
ruleset p: pattern_t do
  rule "read next beat"
    fetched < BEATS & !next_beat.valid & pattern_legal(p)
  ==>
  var
    c: choice_t;
  begin
    next_beat.valid := true;
    for l: lane_t do
      c := lane_choice(p, l);
      if c = NONE then
        next_beat.lane[l].valid := false;
      else
        next_beat.lane[l].valid := true;
        next_beat.lane[l].slice := c / KEYS;
        next_beat.lane[l].key := c % KEYS;
      end;
    end;
    fetched := fetched + 1;
  end;
end;

-- TOP ISSUE INTO THE LANDING REGISTER

rule "issue beat"
  next_beat.valid & !landing.valid & beat_fits(next_beat)
==>
var
  n: 0..LANES;
begin
  -- credits and response entries
  for s: slice_t do
    n := beat_need(next_beat, s);
    credits[s] := credits[s] - n;
    resp_free[s] := resp_free[s] - n;
  end;

  -- route FIFO
  if route.count = ROUTE_DEPTH then
    error "route FIFO written while full";
  end;
  route.entry[route.count].seq := issued;
  route.entry[route.count].lane := next_beat.lane;
  route.count := route.count + 1;

  landing := next_beat;
  clear_beat(next_beat);
  issued := issued + 1;
end;

-- SPINE TOWARD THE SLICES
-- The spine registers never stall in the design. Here each one moves at any time, which covers
-- every latency, and a register that waits for the next one to empty only adds delay.

rule "landing to far leg"
  landing.valid & !farleg.valid
==>
begin
  farleg := landing;
  clear_beat(landing);
end;

rule "far leg to slice inputs"
  farleg.valid & forall s: slice_t do beat_need(farleg, s) = 0 | slice_in[s].count = 0 end
==>
var
  s: slice_t;
begin
  for l: lane_t do
    if farleg.lane[l].valid then
      s := farleg.lane[l].slice;
      slice_in[s].key[slice_in[s].count] := farleg.lane[l].key;
      slice_in[s].count := slice_in[s].count + 1;
    end;
  end;
  clear_beat(farleg);
end;

-- SLICE

ruleset s: slice_t do
  rule "queue write"
    slice_in[s].count > 0
  ==>
  begin
    if queue[s].count + slice_in[s].count > DEPTH then
      error "key reached a full ingress queue";
    end;
    for i: lane_t do
      if i < slice_in[s].count then
        queue[s].key[queue[s].count] := slice_in[s].key[i];
        queue[s].count := queue[s].count + 1;
      end;
    end;
    undefine slice_in[s];
    slice_in[s].count := 0;
  end;
end;

-- table read, compare and base add, in arrival order
ruleset s: slice_t; n: 1..PAIR do
  rule "lookup from queue"
    queue[s].count >= n & slice_out[s].count = 0
    & (n = 1 | pair_legal(queue[s].key[0], queue[s].key[1]))
  ==>
  begin
    cover "two keys looked up together" n = 2;
    for j := 0 to n - 1 do
      slice_out[s].answer[j] := answer_of(s, queue[s].key[j]);
    end;
    slice_out[s].count := n;
    for i := 0 to DEPTH - 1 do
      if i + n < queue[s].count then
        queue[s].key[i] := queue[s].key[i + n];
      else
        undefine queue[s].key[i];
      end;
    end;
    queue[s].count := queue[s].count - n;

    if slice_out[s].credit + n > DEPTH then
      error "slice returned more credits than entries";
    end;
    slice_out[s].credit := slice_out[s].credit + n;
  end;
end;

ruleset s: slice_t; n: 1..PAIR do
  rule "lookup bypassing the empty queue"
    queue[s].count = 0 & slice_in[s].count >= n & slice_out[s].count = 0
    & (n = 1 | pair_legal(slice_in[s].key[0], slice_in[s].key[1]))
  ==>
  begin
    cover "key bypasses the empty queue" true;
    for j := 0 to n - 1 do
      slice_out[s].answer[j] := answer_of(s, slice_in[s].key[j]);
    end;
    slice_out[s].count := n;
    for i := 0 to LANES - 1 do
      if i + n < slice_in[s].count then
        slice_in[s].key[i] := slice_in[s].key[i + n];
      else
        undefine slice_in[s].key[i];
      end;
    end;
    slice_in[s].count := slice_in[s].count - n;

    if BYPASS_CREDIT then
      if slice_out[s].credit + n > DEPTH then
        error "slice returned more credits than entries";
      end;
      slice_out[s].credit := slice_out[s].credit + n;
    end;
  end;
end;

-- SPINE BACK TO THE TOP

ruleset s: slice_t do
  rule "slice output to far-leg return"
    (slice_out[s].count > 0 | slice_out[s].credit > 0)
    & farleg_return[s].count = 0 & farleg_return[s].credit = 0
  ==>
  begin
    farleg_return[s] := slice_out[s];
    clear_return(slice_out[s]);
  end;
end;

ruleset s: slice_t do
  rule "far-leg return to top"
    farleg_return[s].count > 0 | farleg_return[s].credit > 0
  ==>
  begin
    -- response FIFO write
    if RESP_DEPTH - resp_free[s] - fifo[s].count < farleg_return[s].count then
      error "response without a reserved FIFO entry";
    end;
    for j: pair_t do
      if j < farleg_return[s].count then
        fifo[s].answer[fifo[s].count] := farleg_return[s].answer[j];
        fifo[s].count := fifo[s].count + 1;
      end;
    end;

    -- credit counter
    if credits[s] + farleg_return[s].credit > DEPTH then
      error "credit counter above the queue depth";
    end;
    credits[s] := credits[s] + farleg_return[s].credit;

    clear_return(farleg_return[s]);
  end;
end;

-- REASSEMBLY IN EDGE ORDER

rule "reassemble beat"
  route.count > 0 & !edge_out.valid
  & forall s: slice_t do fifo[s].count >= entry_need(route.entry[0], s) end
==>
var
  s: slice_t;
  n: 0..LANES;
begin
  edge_out.valid := true;
  edge_out.seq := route.entry[0].seq;
  for l: lane_t do
    if route.entry[0].lane[l].valid then
      s := route.entry[0].lane[l].slice;
      edge_out.answer[l] := fifo[s].answer[0];
      if fifo[s].answer[0] != answer_of(s, route.entry[0].lane[l].key) then
        error "lane carries the answer to another key";
      end;
      for i := 0 to RESP_DEPTH - 1 do
        if i + 1 < fifo[s].count then
          fifo[s].answer[i] := fifo[s].answer[i + 1];
        else
          undefine fifo[s].answer[i];
        end;
      end;
      fifo[s].count := fifo[s].count - 1;
    else
      edge_out.answer[l] := NONE;
    end;
  end;

  -- free the reserved entries
  for t: slice_t do
    n := entry_need(route.entry[0], t);
    if resp_free[t] + n > RESP_DEPTH then
      error "response entries freed twice";
    end;
    resp_free[t] := resp_free[t] + n;
  end;

  for i := 0 to ROUTE_DEPTH - 1 do
    if i + 1 < route.count then
      route.entry[i] := route.entry[i + 1];
    else
      undefine route.entry[i];
    end;
  end;
  route.count := route.count - 1;
end;

-- CONSUMER, READY AT ANY TIME

rule "edge beat accepted"
  edge_out.valid
==>
begin
  if edge_out.seq != delivered then
    error "edge beat out of issue order";
  end;
  delivered := delivered + 1;
  undefine edge_out;
  edge_out.valid := false;
end;

rule "batch done"
  delivered = BEATS
==>
begin
end;

-- PROPERTIES

invariant "credits conserved"
  forall s: slice_t do
    credits[s] + keys_forward(s) + slice_out[s].credit + farleg_return[s].credit = DEPTH
  end;

invariant "response entries conserved"
  forall s: slice_t do
    resp_free[s] + keys_forward(s) + slice_out[s].count + farleg_return[s].count + fifo[s].count
      = RESP_DEPTH
  end;

invariant "route FIFO holds every beat in flight"
  route.count + (edge_out.valid ? 1 : 0) = issued - delivered;

cover "beat waits for credits or response entries"
  next_beat.valid & !landing.valid & !beat_fits(next_beat);

cover "both lanes to one slice"
  exists s: slice_t do beat_need(landing, s) = LANES end;

cover "ingress queue full"
  exists s: slice_t do queue[s].count = DEPTH end;

cover "response FIFO full"
  exists s: slice_t do fifo[s].count = RESP_DEPTH end;

cover "route FIFO full"
  route.count = ROUTE_DEPTH;

cover "unused lane delivered"
  edge_out.valid & edge_out.answer[LANES-1] = NONE;

liveness "every beat delivered"
  delivered = BEATS;
