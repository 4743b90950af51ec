const
  SETS: 3;             -- table sets (the design has 512)
  WAYS: 2;
  STORE: 2;            -- overflow store entries (the design has 16)
  REACH: 1;            -- farthest displacement (the design has 7)
  LIST_MAX: 7;         -- unique list capacity (the design has 1,024)
  HOT_KEYS: 6;         -- keys of set 0, tags 0 to 5
  OTHER_KEYS: 2;       -- keys of set 1, tags 0 and 1 shared with set 0

  -- Forward register that drives the table write: 1 writes in the cycle after the decision.
  WRITE_STAGE: 1;
  -- Forward registers whose inserts are compared with the registered index.
  FORWARDS: 2;
  -- Forward registers in the pipe, at least WRITE_STAGE and FORWARDS.
  STAGES: 2;
  -- A new key that finds its home ways and the store full is placed by the probes of the slow
  -- path. With true it is placed in the loop by the valid bits, as the plan first had it.
  DISPLACE_IN_LOOP: false;
  -- A table write touches only its own way. With false, as the register-file wrapper ties the
  -- write mask, every write is a whole row built from the row that the pipeline holds.
  WAY_MASK: false;
  -- A key held in the read stage by a stall has its table read issued again.
  REREAD_AFTER_STALL: true;

  KEYS: HOT_KEYS + OTHER_KEYS;
  OLD_BATCH: KEYS;     -- owner of a row entry left by an earlier batch
  NO_SET: SETS;
  -- Two keys in flight, each stalled for its writes and probes, then the forward registers.
  DRAIN_CYCLES: 2 * (2 + WRITE_STAGE + 2 * REACH) + STAGES;

type
  set_t: 0..SETS-1;
  input_t: 0..SETS;
  way_t: 0..WAYS-1;
  key_t: 0..KEYS-1;
  tag_t: 0..HOT_KEYS-1;
  count_t: 0..LIST_MAX;
  disp_t: 0..REACH;
  dist_t: 1..REACH;
  stage_t: 1..STAGES;

  owner_t: 0..KEYS;

  -- The offset is data that the loop never compares. It is fixed when its key is inserted, so an
  -- entry keeps the key that wrote it instead, and a hit is right when that key is the one looked up.
  entry_rec: record
    tag: tag_t;
    disp: disp_t;
    owner: owner_t;
  end;

  row_rec: array [way_t] of entry_rec;

  -- insert decided but maybe not yet seen by a table read
  insert_rec: record
    valid: boolean;
    set: set_t;
    way: way_t;
    entry: entry_rec;
    row: row_rec;        -- whole row, used only without the way mask
  end;

  -- the read stage needs only the set of its key, which is named when it moves on
  read_stage_rec: record
    valid: boolean;
    set: set_t;
  end;

  decide_stage_rec: record
    valid: boolean;
    key: key_t;
  end;

  read_rec: record
    valid: boolean;
    set: set_t;
    row: row_rec;
  end;

  phase_t: enum { IDLE, WAIT, COMPARE };

  slow_rec: record
    phase: phase_t;
    dist: dist_t;
    held: read_rec;      -- read data kept over the stall, used only without the reread
  end;

  dedup_rec: record
    -- LOOP STATE IN FLOPS
    valid: array [set_t] of array [way_t] of boolean;
    spill: array [set_t] of boolean;
    -- The store is searched by key in every entry at once and no entry's position is ever
    -- seen, so it is kept as the set of keys that it holds.
    stored: array [key_t] of boolean;
    count: count_t;
    err_table: boolean;
    err_list: boolean;

    -- TABLE REGISTER FILE
    table: array [set_t] of row_rec;

    -- PIPELINE
    read_stage: read_stage_rec;       -- key whose table read is issued this cycle
    decide_stage: decide_stage_rec;   -- key with its registered index
    read_data: read_rec;              -- table read data, valid one cycle after the read
    forward: array [stage_t] of insert_rec;
    slow: slow_rec;

    -- CHECK STATE
    inserted: array [key_t] of boolean;
  end;

var
  dedup: dedup_rec;

-- KEY SPACE

function key_set(k: key_t): set_t;
begin
  if k < HOT_KEYS then
    return 0;
  end;
  return 1;
end;

function key_tag(k: key_t): tag_t;
begin
  if k < HOT_KEYS then
    return k;
  end;
  return k - HOT_KEYS;
end;

function key_exists(s: set_t; t: tag_t): boolean;
begin
  return s = 0 | (s = 1 & t < OTHER_KEYS);
end;

function key_of(s: set_t; t: tag_t): key_t;
begin
  if s = 0 then
    return t;
  end;
  return HOT_KEYS + t;
end;

-- TABLE HELPERS

function set_full(x: dedup_rec; s: set_t): boolean;
begin
  return forall w: way_t do x.valid[s][w] end;
end;

function store_used(x: dedup_rec): 0..KEYS;
var
  n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if x.stored[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function store_full(x: dedup_rec): boolean;
begin
  return store_used(x) >= STORE;
end;

function reach_full(x: dedup_rec; h: set_t): boolean;
begin
  for d: dist_t do
    if !set_full(x, (h + d) % SETS) then
      return false;
    end;
  end;
  return true;
end;

function free_way(x: dedup_rec; s: set_t): way_t;
begin
  for w: way_t do
    if !x.valid[s][w] then
      return w;
    end;
  end;
  error "no free way";
end;

function row_read(x: dedup_rec; s: set_t): read_rec;
var
  r: read_rec;
begin
  r.valid := true;
  r.set := s;
  r.row := x.table[s];
  return r;
end;

-- writes that a read issued now would miss
function writes_pending(x: dedup_rec): boolean;
begin
  for j: stage_t do
    if j <= WRITE_STAGE & x.forward[j].valid then
      return true;
    end;
  end;
  return false;
end;

function inserted_count(x: dedup_rec): 0..KEYS;
var
  n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if x.inserted[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

function places_used(x: dedup_rec): 0..SETS*WAYS+STORE;
var
  n: 0..SETS*WAYS+STORE;
begin
  n := 0;
  for s: set_t do
    for w: way_t do
      if x.valid[s][w] then
        n := n + 1;
      end;
    end;
  end;
  return n + store_used(x);
end;

function drained(x: dedup_rec): boolean;
begin
  return !x.read_stage.valid & !x.decide_stage.valid & x.slow.phase = IDLE
    & forall j: stage_t do !x.forward[j].valid end;
end;

-- CHECKS OF EACH OUTCOME

procedure check_hit(x: dedup_rec; k: key_t; owner: owner_t);
begin
  if !x.inserted[k] then
    error "key found before its insertion";
  end;
  if owner != k then
    error "key got the offset of another key";
  end;
end;

procedure check_drop(x: dedup_rec; k: key_t; list_error: boolean);
begin
  if x.inserted[k] then
    error "inserted key not found";
  end;
  cover "key dropped with the unique list full" list_error;
  cover "key dropped with no place in reach" !list_error;
  if list_error then
    if x.count != LIST_MAX then
      error "key dropped with room in the unique list";
    end;
  else
    if !(set_full(x, key_set(k)) & store_full(x) & reach_full(x, key_set(k))) then
      error "key dropped while a place remained";
    end;
  end;
end;

-- NEW KEY
-- Home way first, then the overflow store, then the first set within REACH with a free way.
-- The caller gives the row that the pipeline holds, for writes without the way mask.

procedure insert_key(var x: dedup_rec; k: key_t; row: row_rec; probed: boolean; first_dist: dist_t;
                     var ins: insert_rec);
var
  h: set_t;
  s: set_t;
  placed: boolean;
begin
  h := key_set(k);
  if x.count = LIST_MAX then
    check_drop(x, k, true);
    x.err_list := true;
    return;
  end;

  -- the offset is the count of keys inserted before
  if x.inserted[k] then
    error "key inserted twice";
  end;
  if x.count != inserted_count(x) then
    error "offset out of arrival order";
  end;

  placed := false;
  if !set_full(x, h) then
    ins.valid := true;
    ins.set := h;
    ins.way := free_way(x, h);
    ins.entry.tag := key_tag(k);
    ins.entry.disp := 0;
    ins.entry.owner := k;
    placed := true;
  else
    if !store_full(x) then
      x.stored[k] := true;
      placed := true;
      cover "key placed in the overflow store" true;
    end;
    if !placed & !probed & !DISPLACE_IN_LOOP then
      error "displacement without probes";
    end;
    for d: dist_t do
      s := (h + d) % SETS;
      if !placed & d >= first_dist & !set_full(x, s) then
        ins.valid := true;
        ins.set := s;
        ins.way := free_way(x, s);
        ins.entry.tag := key_tag(k);
        ins.entry.disp := d;
        ins.entry.owner := k;
        x.spill[h] := true;
        placed := true;
        cover "key displaced" true;
      end;
    end;
  end;

  if !placed then
    check_drop(x, k, false);
    x.err_table := true;
    return;
  end;

  if ins.valid then
    x.valid[ins.set][ins.way] := true;
    if WAY_MASK then
      undefine ins.row;
    else
      ins.row := row;
      ins.row[ins.way] := ins.entry;
    end;
  end;
  x.inserted[k] := true;
  x.count := x.count + 1;
end;

-- ONE CLOCK CYCLE
-- next_set is the set of the key offered at the input (NO_SET for none), and tag names the key
-- in the read stage if it moves on.

procedure cycle(var x: dedup_rec; next_set: input_t; tag: tag_t);
var
  k: key_t;
  h: set_t;
  p: set_t;
  t: tag_t;
  row: row_rec;
  hits: 0..WAYS+STORE;
  owner: owner_t;
  patched: array [way_t] of 0..STAGES;
  ins: insert_rec;
  next_read: read_rec;
  advance: boolean;
begin
  undefine ins;
  ins.valid := false;
  undefine next_read;
  next_read.valid := false;
  advance := true;

  if x.slow.phase = IDLE then

    -- DECISION
    if x.decide_stage.valid then
      k := x.decide_stage.key;
      h := key_set(k);
      t := key_tag(k);
      if !x.read_data.valid | x.read_data.set != h then
        error "decision without its table read";
      end;

      -- forward the inserts to the registered index, oldest first
      row := x.read_data.row;
      for w: way_t do
        patched[w] := 0;
      end;
      for j := FORWARDS to 1 by -1 do
        if x.forward[j].valid & x.forward[j].set = h then
          if WAY_MASK then
            row[x.forward[j].way] := x.forward[j].entry;
          else
            row := x.forward[j].row;
          end;
          patched[x.forward[j].way] := j;
        end;
      end;

      -- home ways and overflow store
      hits := 0;
      for w: way_t do
        if x.valid[h][w] & row[w].tag = t & row[w].disp = 0 then
          hits := hits + 1;
          owner := row[w].owner;
          cover "hit on the insert in the first forward register" patched[w] = 1;
          cover "hit on the insert in the second forward register" patched[w] = 2;
        end;
        cover "tag shared with a displaced entry" x.valid[h][w] & row[w].tag = t & row[w].disp != 0;
      end;
      if x.stored[k] then
        hits := hits + 1;
        owner := k;
        cover "hit in the overflow store" true;
      end;

      if hits > 1 then
        error "key found in two places";
      elsif hits = 1 then
        check_hit(x, k, owner);
      elsif (DISPLACE_IN_LOOP & x.spill[h])
            | (!DISPLACE_IN_LOOP & set_full(x, h) & store_full(x)) then
        x.slow.phase := WAIT;
        x.slow.dist := 1;
        advance := false;
        cover "stall with a key in the read stage" x.read_stage.valid;
      else
        insert_key(x, k, row, false, 1, ins);
      end;
    end;

    -- table read for the next key, lost if the slow path starts
    if x.read_stage.valid then
      next_read := row_read(x, x.read_stage.set);
      if !advance & !REREAD_AFTER_STALL then
        x.slow.held := next_read;
      end;
    end;

  elsif x.slow.phase = WAIT then

    -- in-flight writes complete before a probe
    advance := false;
    if !writes_pending(x) then
      next_read := row_read(x, (key_set(x.decide_stage.key) + x.slow.dist) % SETS);
      x.slow.phase := COMPARE;
    end;

  else

    -- PROBE on tag and displacement
    k := x.decide_stage.key;
    h := key_set(k);
    t := key_tag(k);
    p := (h + x.slow.dist) % SETS;
    if !x.read_data.valid | x.read_data.set != p then
      error "probe without its table read";
    end;
    row := x.read_data.row;
    hits := 0;
    for w: way_t do
      if x.valid[p][w] & row[w].tag = t & row[w].disp = x.slow.dist then
        hits := hits + 1;
        owner := row[w].owner;
      end;
    end;

    if hits > 1 then
      error "key found in two ways";
    elsif hits = 1 then
      check_hit(x, k, owner);
      x.slow.phase := IDLE;
      cover "displaced key found by a probe" true;
    elsif !set_full(x, p) | x.slow.dist = REACH then
      -- a displaced key stops at the first set with room, so it is new here
      if !set_full(x, h) | !store_full(x) then
        error "slow path with room at home";
      end;
      insert_key(x, k, row, true, x.slow.dist, ins);
      x.slow.phase := IDLE;
      cover "key placed by a probe" ins.valid;
      cover "key dropped after a probe" !x.inserted[k];
    else
      x.slow.dist := x.slow.dist + 1;
      x.slow.phase := WAIT;
    end;

    -- read for the key held in the read stage
    if x.read_stage.valid then
      if REREAD_AFTER_STALL then
        next_read := row_read(x, x.read_stage.set);
      else
        next_read := x.slow.held;
      end;
    end;
    advance := x.slow.phase = IDLE;
    if advance then
      undefine x.slow.held;
    end;
  end;

  -- TABLE WRITE, after this cycle's read took the old row
  if x.forward[WRITE_STAGE].valid then
    if WAY_MASK then
      x.table[x.forward[WRITE_STAGE].set][x.forward[WRITE_STAGE].way] := x.forward[WRITE_STAGE].entry;
    else
      x.table[x.forward[WRITE_STAGE].set] := x.forward[WRITE_STAGE].row;
    end;
  end;

  -- REGISTERS
  for j := STAGES to 2 by -1 do
    x.forward[j] := x.forward[j - 1];
  end;
  x.forward[1] := ins;
  x.read_data := next_read;
  if x.slow.phase = IDLE then
    undefine x.slow.dist;
  end;
  if advance then
    if x.read_stage.valid then
      x.decide_stage.valid := true;
      x.decide_stage.key := key_of(x.read_stage.set, tag);
    else
      undefine x.decide_stage;
      x.decide_stage.valid := false;
    end;
    if next_set = NO_SET then
      undefine x.read_stage;
      x.read_stage.valid := false;
    else
      x.read_stage.valid := true;
      x.read_stage.set := next_set;
    end;
  end;
end;

-- BOUNDED DRAIN: with no more keys offered, the pipeline empties within DRAIN_CYCLES

function drains(x: dedup_rec): boolean;
var
  y: dedup_rec;
begin
  y := x;
  for i := 1 to DRAIN_CYCLES do
    if drained(y) then
      return true;
    end;
    cycle(y, NO_SET, 0);
  end;
  return drained(y);
end;

-- START: batch start has cleared valid bits, spill flags, store and counters; the rows hold an old batch

startstate "batch start"
begin
  if STAGES < WRITE_STAGE | STAGES < FORWARDS then
    error "STAGES below WRITE_STAGE or FORWARDS";
  end;
  undefine dedup;
  for s: set_t do
    for w: way_t do
      dedup.valid[s][w] := false;
      dedup.table[s][w].tag := 0;
      dedup.table[s][w].disp := 0;
      dedup.table[s][w].owner := OLD_BATCH;
    end;
    dedup.spill[s] := false;
  end;
  dedup.count := 0;
  dedup.err_table := false;
  dedup.err_list := false;
  dedup.read_stage.valid := false;
  dedup.decide_stage.valid := false;
  dedup.read_data.valid := false;
  for j: stage_t do
    dedup.forward[j].valid := false;
  end;
  dedup.slow.phase := IDLE;
  for k: key_t do
    dedup.stored[k] := false;
    dedup.inserted[k] := false;
  end;
end;

-- A KEY OR NONE OFFERED EACH CYCLE

ruleset next_set: input_t; tag: tag_t do
  rule "cycle"
    ((dedup.read_stage.valid & key_exists(dedup.read_stage.set, tag))
     | (!dedup.read_stage.valid & tag = 0))
    & (next_set = NO_SET | key_exists(next_set, 0))
    & (dedup.slow.phase != WAIT | (next_set = 0 & tag = 0))
  ==>
  begin
    cycle(dedup, next_set, tag);
  end;
end;

-- PROPERTIES

invariant "each inserted key holds one place"
  places_used(dedup) = dedup.count;

invariant "count of inserted keys"
  dedup.count = inserted_count(dedup);

invariant "spill only over a full home"
  forall s: set_t do dedup.spill[s] -> (set_full(dedup, s) & store_full(dedup)) end;

invariant "pipeline drains"
  drains(dedup);
