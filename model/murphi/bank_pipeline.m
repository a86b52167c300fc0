-- ----------------------------------------------------------------------------
-- bank_pipeline.m  Bank writes, reads, lag and slot map by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  BANK           : 11;
  FULL_LAPS      : 1;
  SHORT_LAP      : 10;
  ORBIT          : FULL_LAPS * BANK + SHORT_LAP;
  LINKS          : 2;
  LATENCY        : 5;
  LAG_LIMIT      : 1;
  RETURN_LAG     : 5;
  NO_SKIP_READS  : 8;
  DRAIN          : 5;
  WARM_CROSSINGS : BANK;
  WRITE_DELAY    : 3;

  -- Checked variants
  PARITY_WEIGHT  : 2;
  WINDOW_EXTRA   : 0;
  KEEP_TAGS      : false;
  CANCELS        : true;

  -- Register values written after a disable
  LATENCY_LOW    : LATENCY - 1;
  LATENCY_HIGH   : LATENCY + 1;
  LAG_LIMIT_HIGH : RETURN_LAG + 1;

  -- Enable bound on L + LAG_LIMIT - D, the model's own reach
  REACH_LIMIT    : LATENCY + LAG_LIMIT;
  ENABLE_WAIT    : 2;
  ENABLE_READS   : LATENCY_HIGH + 1;

  MAX_LAG        : LAG_LIMIT + RETURN_LAG - 1;
  CANCEL_AGE     : RETURN_LAG - 1;
  MAX_WINDOW     : LATENCY_HIGH - 4 + WINDOW_EXTRA;
  SETTLE_LIMIT   : 13;

type
  bunch_t    : 0 .. ORBIT - 1;
  position_t : 0 .. 2 * ORBIT - 1;
  slot_t     : 0 .. BANK - 1;
  link_t     : 0 .. LINKS - 1;
  half_t     : 0 .. 1;
  tag_t      : 0 .. 3;
  lag_t      : 0 .. MAX_LAG;
  age_t      : 0 .. CANCEL_AGE - 1;
  lateness_t : 0 .. MAX_WINDOW;
  kind_t     : enum { EMPTY, HIT, BAD };
  warm_t     : 0 .. WARM_CROSSINGS;
  latency_t  : LATENCY_LOW .. LATENCY_HIGH;
  limit_t    : 0 .. LAG_LIMIT_HIGH;

  bunch_id : record
    bunch  : bunch_t;
    parity : boolean;
  end;

  -- Ghost owner of a bank word, live until no read of its bunch can follow
  owner_t : record
    live : boolean;
    id   : bunch_id;
  end;

  word_t : record
    garbage : boolean;
    tag     : tag_t;
    hit     : boolean;
    bad     : boolean;
    owner   : owner_t;
  end;

  write_t : record
    valid : boolean;
    slot  : slot_t;
    id    : bunch_id;
    bad   : boolean;
    mark  : boolean;
  end;

  link_read_t : record
    warm    : boolean;
    written : boolean;
    match   : boolean;
    fresh   : boolean;
    hit     : boolean;
    late    : boolean;
  end;

  read_t : record
    valid : boolean;
    id    : bunch_id;
    link  : array [link_t] of link_read_t;
  end;

  -- A read below the lag limit, which the queue can still cancel
  flight_t : record
    valid    : boolean;
    id       : bunch_id;
    lag      : 0 .. LAG_LIMIT_HIGH - 1;
    nonempty : boolean;
  end;

var
  bunch          : bunch_t;
  phase          : half_t;
  parity         : boolean;
  elapsed        : 0 .. WRITE_DELAY;
  lag            : lag_t;
  warm           : array [link_t] of warm_t;
  written        : array [link_t] of array [slot_t] of boolean;
  bank           : array [link_t] of array [slot_t] of array [half_t] of word_t;
  slot_map       : array [slot_t] of boolean;
  pending        : array [link_t] of write_t;
  reading        : read_t;
  in_flight      : array [age_t] of flight_t;
  no_skip        : 0 .. NO_SKIP_READS;
  frontier       : array [half_t] of bunch_id;
  oldest_open    : bunch_id;
  settled        : boolean;
  settled_count  : 0 .. SETTLE_LIMIT;
  port1          : owner_t;
  enabled        : boolean;
  started        : boolean;
  enable_follows : boolean;
  latency        : latency_t;
  lag_limit      : limit_t;
  held_latency   : latency_t;
  held_limit     : limit_t;
  quiet          : 0 .. ENABLE_WAIT;
  enable_reads   : 0 .. ENABLE_READS;
  owed           : boolean;
  last_read      : bunch_id;
  drain          : 0 .. DRAIN;
  due            : bunch_id;

-- ============================================================================
-- Bunch arithmetic
-- ============================================================================

function delay(k : link_t) : 0 .. 1;
begin
  if k = 0 then return 0; else return 1; end;
end;

-- The front ends take the held LATENCY, as reads do
function specified_window(k : link_t) : 0 .. LATENCY_HIGH;
begin
  -- A negative window is held at 0
  if held_latency < delay(k) + 4 then
    return 0;
  else
    return held_latency - delay(k) - 4;
  end;
end;

function window(k : link_t) : lateness_t;
begin
  return specified_window(k) + WINDOW_EXTRA;
end;

-- Reads take the held copies
function read_latency() : latency_t;
begin
  return held_latency;
end;

function read_lag_limit() : limit_t;
begin
  return held_limit;
end;

function position(id : bunch_id) : position_t;
begin
  if id.parity then return id.bunch + ORBIT; else return id.bunch; end;
end;

function distance(first : bunch_id; second : bunch_id) : position_t;
begin
  if position(second) >= position(first) then
    return position(second) - position(first);
  else
    return 2 * ORBIT - position(first) + position(second);
  end;
end;

function same(a : bunch_id; b : bunch_id) : boolean;
begin
  return a.bunch = b.bunch & a.parity = b.parity;
end;

function back(id : bunch_id; n : 0 .. ORBIT - 1) : bunch_id;
var result : bunch_id;
begin
  if id.bunch >= n then
    result.bunch  := id.bunch - n;
    result.parity := id.parity;
  else
    result.bunch  := id.bunch + ORBIT - n;
    result.parity := !id.parity;
  end;
  return result;
end;

function ahead(id : bunch_id; n : 0 .. ORBIT - 1) : bunch_id;
var result : bunch_id;
begin
  if id.bunch + n < ORBIT then
    result.bunch  := id.bunch + n;
    result.parity := id.parity;
  else
    result.bunch  := id.bunch + n - ORBIT;
    result.parity := !id.parity;
  end;
  return result;
end;

function later(id : bunch_id; n : 0 .. 2 * ORBIT - 1) : bunch_id;
var place : position_t;
    result : bunch_id;
begin
  if n >= 2 * ORBIT - position(id) then
    place := n - (2 * ORBIT - position(id));
  else
    place := position(id) + n;
  end;
  result.parity := place >= ORBIT;
  result.bunch  := place % ORBIT;
  return result;
end;

function now() : bunch_id;
var result : bunch_id;
begin
  result.bunch  := bunch;
  result.parity := parity;
  return result;
end;

function slot_of(id : bunch_id) : slot_t;
begin
  return id.bunch % BANK;
end;

-- Lap tag, bits 9:8 of the bunch plus twice the orbit parity
function tag_of(id : bunch_id) : tag_t;
begin
  if id.parity then
    return (id.bunch / BANK + PARITY_WEIGHT) % 4;
  else
    return (id.bunch / BANK) % 4;
  end;
end;

-- Bunch that takes the slot of id in the next lap, across the wrap too
function next_lap(id : bunch_id) : bunch_id;
begin
  if id.bunch >= FULL_LAPS * BANK then
    return later(id, SHORT_LAP);
  elsif id.bunch + BANK < ORBIT then
    return later(id, BANK);
  else
    return later(id, BANK + SHORT_LAP);
  end;
end;

-- ============================================================================
-- Written record
-- ============================================================================

-- The crossing that expects bunch e has had its write
function cleared(k : link_t; e : bunch_id) : boolean;
begin
  return elapsed = WRITE_DELAY
         & distance(e, back(now(), WRITE_DELAY + delay(k))) < ORBIT;
end;

-- Reset holds every link disabled, which clears its record
procedure disable_link(k : link_t);
begin
  for s : slot_t do
    written[k][s] := false;
  end;
end;

procedure clear_expected(k : link_t; e : bunch_id);
begin
  written[k][slot_of(e)] := false;
end;

procedure set_written(k : link_t; id : bunch_id);
begin
  written[k][slot_of(id)] := true;
end;

-- ============================================================================
-- Bank port 0
-- ============================================================================

procedure release_word(var word : word_t);
begin
  word.garbage    := true;
  word.owner.live := false;
  undefine word.owner.id;
  undefine word.tag;
  undefine word.hit;
  undefine word.bad;
end;

procedure write_word(k : link_t; h : half_t; id : bunch_id; hit : boolean; bad : boolean);
var s : slot_t;
begin
  s := slot_of(id);

  assert distance(frontier[h], id) < ORBIT
    "bank word written after the read of its bunch";

  if port1.live then
    assert !(slot_of(port1.id) = s & h = 1 - phase)
      "bank word written and read in one cycle";
  end;

  if bank[k][s][h].owner.live then
    assert same(bank[k][s][h].owner.id, id)
      "bank word written for a new lap before the previous lap's read";
  end;

  -- In a run that is not enabled again nothing reads the bunches written
  -- after the disable, so their words take the power-up form to merge
  -- states.
  if !started & !enable_follows then
    release_word(bank[k][s][h]);
    return;
  end;

  bank[k][s][h].garbage     := false;
  bank[k][s][h].owner.live  := true;
  bank[k][s][h].owner.id    := id;
  if h = 0 then
    bank[k][s][h].tag := tag_of(id);
    bank[k][s][h].hit := hit;
  else
    bank[k][s][h].bad := bad;
  end;
end;

-- ============================================================================
-- Bank port 1 and the reader
-- ============================================================================

-- Bunches between oldest_open and the frontier have been read once and can
-- be read again after a cancel.
procedure visit(h : half_t; id : bunch_id);
begin
  if same(frontier[h], id) then
    frontier[h] := ahead(id, 1);
  else
    assert distance(oldest_open, id) < distance(oldest_open, frontier[h])
      "crossings read out of bunch order";
    cover "crossing read again" true;
  end;
end;

procedure check_owner(k : link_t; h : half_t; id : bunch_id);
begin
  alias word : bank[k][slot_of(id)][h] do
    if word.owner.live then
      assert same(word.owner.id, id) "bank word holds another lap at its read";
    end;
  end;
end;

-- A bunch that no read can come back to. Its words can only come back as a
-- stale read, so they take their worst form to merge states. That is the
-- power-up form, which matches any lap tag, unless the tags are kept.
procedure close_bunch(id : bunch_id);
var s : slot_t;
begin
  assert distance(id, frontier[1]) > 0 & distance(id, frontier[1]) < ORBIT
    "crossing passed without a read";
  s := slot_of(id);
  for k : link_t do
    for h : half_t do
      check_owner(k, h, id);
      alias word : bank[k][s][h] do
        if word.owner.live then
          word.owner.live := false;
          undefine word.owner.id;
          if KEEP_TAGS then
            if h = 0 then word.hit := false; else word.bad := false; end;
          else
            word.garbage := true;
            undefine word.tag;
            undefine word.hit;
            undefine word.bad;
          end;
        end;
      end;
    end;

    -- Until the next lap's expected-slot clear the bit cannot be read, so
    -- it takes its worst form, set, to merge states.
    if !cleared(k, next_lap(id)) then
      written[k][s] := true;
    end;
  end;
end;

procedure close_before(limit : bunch_id);
begin
  while !same(oldest_open, limit) do
    close_bunch(oldest_open);
    oldest_open := ahead(oldest_open, 1);
  end;
end;

procedure read_half0();
var s : slot_t;
begin
  s := slot_of(reading.id);
  port1.live := true;
  port1.id   := reading.id;
  for k : link_t do
    check_owner(k, 0, reading.id);
    alias word : bank[k][s][0] do
      if written[k][s] then
        assert word.owner.live "written bit set for a slot not written for its bunch";
      end;
      reading.link[k].fresh   := word.owner.live;
      reading.link[k].written := written[k][s];
      if word.garbage then
        reading.link[k].match := true;
        reading.link[k].hit   := false;
      else
        reading.link[k].match := word.tag = tag_of(reading.id);
        reading.link[k].hit   := word.hit;
      end;
    end;

    -- Link 0 has a window of 1, so a next slot left unwritten means that
    -- its crossing wrote this slot late.
    reading.link[k].late := k = 0 & !written[k][slot_of(ahead(reading.id, 1))];
  end;
  visit(0, reading.id);
end;

procedure read_half1();
var s : slot_t;
    fresh : boolean;
    bad : boolean;
    good : boolean;
    nonempty : boolean;
begin
  s := slot_of(reading.id);
  port1.live := true;
  port1.id   := reading.id;
  nonempty   := false;
  for k : link_t do
    check_owner(k, 1, reading.id);
    alias word : bank[k][s][1] do
      fresh := reading.link[k].fresh & word.owner.live;
      if word.garbage then bad := false; else bad := word.bad; end;
    end;

    -- Status in order of priority: stale, bad, good
    alias link : reading.link[k] do
      good := link.warm & link.written & link.match & !bad;
      if good then
        assert fresh "read reports another lap's data as good";
        cover "good read" true;
        cover "good read of a late frame beside an unwritten slot" link.late;
        nonempty := nonempty | link.hit;
      end;
      if link.warm & fresh then
        assert link.written "slot written for its bunch reads stale";
      end;
      cover "bad read" link.warm & link.written & link.match & bad;
      cover "unwritten slot read stale" link.warm & !link.written;
    end;
  end;
  visit(1, reading.id);

  -- With no read left to cancel, nothing returns to this bunch
  if in_flight[0].valid then
    in_flight[0].nonempty := nonempty;
  elsif !exists a : age_t do in_flight[a].valid endexists then
    close_before(ahead(reading.id, 1));
  end;
  undefine reading;
  reading.valid := false;
end;

-- ============================================================================
-- Read control
-- ============================================================================

procedure skip_check(id : bunch_id);
var s : slot_t;
begin
  s := slot_of(id);
  for k : link_t do
    alias word : bank[k][s][0] do
      if word.owner.live then
        if same(word.owner.id, id) then
          assert !word.hit "skipped a crossing that holds a hit";
        end;
      end;
    end;
  end;
end;

-- A frame late by its link's window has had its slot mark in the map for
-- a crossing by the decision that passes its bunch, which is the crossing
-- to spare of the bounds.
procedure check_spare(id : bunch_id);
begin
  for k : link_t do
    assert distance(id, now()) >= WRITE_DELAY + delay(k) + specified_window(k) + 2
      "bunch decided without a crossing to spare after its window";
  end;
end;

procedure start_read(id : bunch_id);
begin
  check_spare(id);
  slot_map[slot_of(id)] := false;
  reading.valid := true;
  reading.id    := id;
  for k : link_t do
    reading.link[k].warm := warm[k] = WARM_CROSSINGS;
    undefine reading.link[k].written;
    undefine reading.link[k].match;
    undefine reading.link[k].fresh;
    undefine reading.link[k].hit;
    undefine reading.link[k].late;
  end;

  cover "read at the highest lag" lag = MAX_LAG;
  cover "read owed after the disable" !started;
  cover "owed read after a LATENCY write" !started & latency != LATENCY;
  cover "owed read after a LAG_LIMIT write" !started & lag_limit != LAG_LIMIT;
  cover "read after an enable at a raised LATENCY" started & read_latency() > LATENCY;
  due := ahead(id, 1);

  -- Return owed until the last bunch read before it is read again
  if owed then
    if id.bunch = last_read.bunch then
      owed := false;
    end;
  else
    last_read := id;
  end;
  if no_skip > 0 then
    no_skip := no_skip - 1;
    if no_skip = 0 then
      owed := false;
    end;
  end;

  if CANCELS & lag < read_lag_limit() then
    in_flight[0].valid := true;
    in_flight[0].id    := id;
    in_flight[0].lag   := lag;
  end;
end;

-- The read of CANCEL_AGE crossings ago is cancelled with the reads behind
-- it. This boundary reads nothing and the next one reads its bunch again.
procedure cancel_read(oldest : flight_t);
begin
  cover "cancel" true;
  cover "cancel after the disable" !started;
  lag := oldest.lag + RETURN_LAG;
  for a : age_t do
    undefine in_flight[a];
    in_flight[a].valid := false;
  end;
  no_skip := NO_SKIP_READS;
  owed    := true;
  drain   := DRAIN;
  quiet   := 0;
  due     := oldest.id;
  close_before(oldest.id);
end;

-- Bunches ahead of the oldest read that can still be cancelled stay open
procedure close_open(limit : bunch_id);
var bound : bunch_id;
begin
  bound := limit;
  for a : age_t do
    if in_flight[a].valid then
      bound := in_flight[a].id;
    end;
  end;
  close_before(bound);
end;

-- Words ahead of the frontier that neither an owed read nor the first
-- read after an enable can reach take the power-up form, to merge states
-- and to let the next lap write their slots.
procedure release_unreachable();
var bound : bunch_id;
begin
  bound := back(now(), 1 + LATENCY_HIGH);
  for k : link_t do
    for s : slot_t do
      for h : half_t do
        alias word : bank[k][s][h] do
          if word.owner.live then
            if distance(frontier[1], word.owner.id) < ORBIT
               & distance(word.owner.id, bound) > 0
               & distance(word.owner.id, bound) < ORBIT then
              release_word(word);
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- A bunch passed without a read while reading was stopped. A later lap
-- may already hold its slot, so only its own words are released.
procedure pass_bunch(id : bunch_id);
var s : slot_t;
begin
  s := slot_of(id);
  for k : link_t do
    for h : half_t do
      alias word : bank[k][s][h] do
        if word.owner.live then
          if same(word.owner.id, id) then
            release_word(word);
          end;
        end;
      end;
    end;
    if !cleared(k, next_lap(id)) then
      written[k][s] := true;
    end;
  end;
end;

-- An enable takes the held values from the registers and reads at lag 0
-- from b - L. Bunches between the last read and the first are never read.
procedure restart_reading();
var first : bunch_id;
begin
  assert held_latency = latency & held_limit = lag_limit
    "reading restarted before the held values followed the registers";
  started      := true;
  enable_reads := 1;
  held_latency := latency;
  held_limit   := lag_limit;
  cover "reading restarted by an enable" true;
  if !(owed & no_skip > 0) then
    lag   := 0;
    first := back(now(), 1 + read_latency());
    while !same(frontier[1], first) do
      if same(oldest_open, frontier[1]) then
        pass_bunch(oldest_open);
        oldest_open := ahead(oldest_open, 1);
      end;
      frontier[1] := ahead(frontier[1], 1);
    end;
    frontier[0] := first;
    due         := first;
  end;
end;

-- An enable starts reading once the held values have followed the
-- registers for the pipeline of the read bunch
function enable_ready() : boolean;
begin
  return enabled & drain = 0 & !owed & quiet = ENABLE_WAIT;
end;

procedure decide(room : boolean; cancel : boolean);
var r : bunch_id;
    oldest : flight_t;
    limit : bunch_id;
begin
  oldest := in_flight[CANCEL_AGE - 1];
  for step := 1 to CANCEL_AGE - 1 do
    in_flight[CANCEL_AGE - step] := in_flight[CANCEL_AGE - step - 1];
  end;
  undefine in_flight[0];
  in_flight[0].valid := false;

  if cancel then
    cancel_read(oldest);
    return;
  end;

  if !started & enable_ready() then
    restart_reading();
  end;

  -- Reading stopped by the disable
  if !started & !(owed & no_skip > 0) then
    lag     := 0;
    no_skip := 0;
    owed    := false;
    if drain > 0 then
      drain := drain - 1;
    elsif quiet < ENABLE_WAIT then
      quiet := quiet + 1;
    end;
    close_open(due);
    return;
  end;

  drain := DRAIN;
  quiet := 0;
  r     := back(now(), 1 + read_latency() + lag);
  assert same(r, due) "read misses the crossing due";
  if !started then
    assert distance(r, frontier[0]) > 0 & distance(r, frontier[0]) < ORBIT
      "read after the disable past the last crossing read before it";
  end;

  if !room & lag < read_lag_limit() then
    cover "pause" true;
    lag   := lag + 1;
    limit := r;

  elsif lag > 0 & no_skip = 0 & !slot_map[slot_of(r)] then
    cover "skip" true;
    cover "skip next to a marked slot" slot_map[slot_of(ahead(r, 1))];
    skip_check(r);
    check_spare(r);
    visit(0, r);
    visit(1, r);
    slot_map[slot_of(r)] := false;
    lag   := lag - 1;
    limit := ahead(r, 1);
    start_read(limit);

  else
    cover "read without room at the lag limit" !room;
    cover "read at lag 0 across the wrap" lag = 0 & r.bunch = ORBIT - 1;
    cover "skip held back after a return" lag > 0 & no_skip > 0 & !slot_map[slot_of(r)];
    limit := r;
    start_read(r);
  end;
  close_open(limit);
end;

-- ============================================================================
-- Link results, written at t(X, 0) + 6 and t(X, 0) + 7
-- ============================================================================

-- Link 0 sends a frame with a hit, on time or late, or a bad frame. Link 1
-- sends good frames without hits, on time, since its window is 0.
function allowed(late : lateness_t; kind : kind_t) : boolean;
begin
  switch kind
  case HIT:   return late <= window(0);
  case BAD:   return late = 0;
  case EMPTY: return false;
  end;
end;

procedure write_result(k : link_t; late : lateness_t; kind : kind_t);
var expected : bunch_id;
    own : bunch_id;
    hit : boolean;
    bad : boolean;
begin
  hit := kind = HIT;
  bad := kind = BAD;

  expected := back(now(), WRITE_DELAY + delay(k));
  own      := back(expected, late);
  cover "late write at the window" late = window(k) & late > 0;

  -- Set wins at the expected slot
  clear_expected(k, expected);
  set_written(k, own);

  write_word(k, 0, own, hit, bad);
  pending[k].valid := true;
  pending[k].slot  := slot_of(own);
  pending[k].id    := own;
  pending[k].bad   := bad;
  pending[k].mark  := hit & !bad;
end;

-- ============================================================================
-- Cycles
-- ============================================================================

procedure count_start();
begin
  bunch   := 0;
  phase   := 0;
  parity  := false;
  elapsed := 0;
  lag     := 0;

  -- Event builder enabled with the model's values, nothing owed
  enabled        := true;
  started        := true;
  enable_follows := false;
  latency        := LATENCY;
  lag_limit      := LAG_LIMIT;
  held_latency   := LATENCY;
  held_limit     := LAG_LIMIT;
  owed           := false;
  drain          := 0;
  quiet          := 0;
  enable_reads   := 0;
  undefine last_read;

  -- Power-up content, then the reset's disable
  for k : link_t do
    warm[k] := 0;
    for s : slot_t do
      written[k][s] := true;
      for h : half_t do
        release_word(bank[k][s][h]);
      end;
    end;
    disable_link(k);
    undefine pending[k];
    pending[k].valid := false;
  end;
  for s : slot_t do
    slot_map[s] := false;
  end;
  undefine reading;
  reading.valid := false;
  for a : age_t do
    undefine in_flight[a];
    in_flight[a].valid := false;
  end;
  no_skip       := 0;
  frontier[0]   := back(now(), 1 + read_latency());
  frontier[1]   := frontier[0];
  oldest_open   := frontier[0];
  due           := frontier[0];
  settled       := false;
  settled_count := 0;
  port1.live := false;
  undefine port1.id;
end;

startstate "count starts at bc0"
begin
  count_start();
end;

procedure cycle_phase0(late0 : lateness_t; kind0 : kind_t; room : boolean; cancel : boolean);
begin
  -- Port 1, half 1 of the crossing read last cycle
  if reading.valid then
    read_half1();
  end;

  -- Port 0, half 0
  if elapsed = WRITE_DELAY then
    write_result(0, late0, kind0);
    write_result(1, 0, EMPTY);
  end;

  -- Read decision at edge -1
  decide(room, cancel);

  -- Warm counts
  for k : link_t do
    if warm[k] < WARM_CROSSINGS then
      warm[k] := warm[k] + 1;
    end;
  end;

  port1.live := false;
  undefine port1.id;
  phase := 1;
end;

procedure cycle_phase1();
begin
  -- Port 1, half 0
  if reading.valid then
    read_half0();
  end;

  -- Port 0, half 1, then the slot marks
  for k : link_t do
    if pending[k].valid then
      write_word(k, 1, pending[k].id, false, pending[k].bad);
      -- Owed reads are never skipped, so marks after a disable that no
      -- enable follows are dropped
      if pending[k].mark then
        assert distance(frontier[0], pending[k].id) < ORBIT
          "slot mark set after the read of its bunch";
        if started | enable_follows then
          slot_map[pending[k].slot] := true;
        end;
      end;
    end;
    undefine pending[k];
    pending[k].valid := false;
  end;

  -- Next crossing
  port1.live := false;
  undefine port1.id;
  phase := 0;
  if elapsed < WRITE_DELAY then
    elapsed := elapsed + 1;
  end;
  if bunch = ORBIT - 1 then
    bunch  := 0;
    parity := !parity;
  else
    bunch := bunch + 1;
  end;
end;

-- One rule runs both cycles of a crossing, so states are kept per crossing.
-- The environment chooses the result of link 0, the queue room, the cancel
-- of a non-empty read and whether pauses, cancels and hits stop for good. A
-- cancel comes from a full queue, so it is taken only without room. After
-- a disable that an enable follows, link 0 sends only hits late by its
-- window, which land last.
ruleset late0 : lateness_t; kind0 : kind_t; room : boolean; cancel : boolean; settle : boolean do
  rule "crossing"
    ((elapsed = WRITE_DELAY & allowed(late0, kind0))
     | (elapsed < WRITE_DELAY & late0 = 0 & kind0 = EMPTY))
    & (!cancel | (!room & in_flight[CANCEL_AGE - 1].valid
                  & in_flight[CANCEL_AGE - 1].nonempty))
    & (!settle | (!settled & started))
    & (!enable_follows | elapsed < WRITE_DELAY | (kind0 = HIT & late0 = window(0)))
    & (!(settled | settle) | (room & kind0 != HIT))
  ==>
  begin
    if settle then
      settled := true;
    end;

    cycle_phase0(late0, kind0, room, cancel);
    cycle_phase1();

    -- The block's held LATENCY and LAG_LIMIT follow the registers once the
    -- drain has run out with no return owed. No read may come after that.
    if !started & drain = 0 & !owed then
      assert !exists a : age_t do in_flight[a].valid endexists
        "held latency follows while a read can still be cancelled";
      held_latency := latency;
      held_limit   := lag_limit;
    end;
    if !started & enable_follows then
      release_unreachable();
    end;

    -- With no read left to come, a run that is not enabled again starts
    -- over. One that is waits for the enable until the held values follow.
    if !started & !owed & !reading.valid
       & !exists a : age_t do in_flight[a].valid endexists then
      assert same(due, frontier[0])
        "reading stopped before a cancelled crossing was read again";
      if !enable_follows | (drain = 0 & !enabled) then
        count_start();
      end;

    -- After an enable the run starts over once the bunches written before
    -- reading restarted have been read.
    elsif enable_reads = ENABLE_READS then
      count_start();
    elsif enable_reads > 0 then
      enable_reads := enable_reads + 1;

    -- Once settled, the environment makes choices that it can also make
    -- unsettled, so a settled run that reaches lag 0 starts over.
    elsif settled then
      if lag = 0 then
        count_start();
      elsif settled_count < SETTLE_LIMIT then
        settled_count := settled_count + 1;
      end;
    end;
  end;
end;

-- ============================================================================
-- Event builder disable, LATENCY write and enable
-- ============================================================================

-- Reading stops at the next boundary. Only a disable that a return can
-- follow is taken, and it chooses whether an enable follows. Without one,
-- words of the bunches not yet read take the power-up form, since no read
-- reaches them before the run starts over.
ruleset again : boolean do
  rule "event builder disable"
    started & !settled
    & exists a : age_t do
        in_flight[a].valid & (a = 0 | in_flight[a].nonempty)
      endexists
  ==>
  begin
    enabled        := false;
    started        := false;
    enable_follows := again;
    quiet          := 0;
    if !again then
      for k : link_t do
        for s : slot_t do
          for h : half_t do
            alias word : bank[k][s][h] do
              if word.owner.live then
                if distance(frontier[0], word.owner.id) < ORBIT then
                  release_word(word);
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- One write sets LATENCY and LAG_LIMIT together. A LATENCY above the
-- model's value comes with a LAG_LIMIT at which owed reads could be
-- cancelled again, and any other value with the model's LAG_LIMIT. In a
-- run that is enabled again the write raises LATENCY and lowers LAG_LIMIT
-- to keep L + LAG_LIMIT at the model's reach.
ruleset value : latency_t; limit : limit_t do
  rule "LATENCY write"
    !enabled
    & (enable_follows -> (value > LATENCY & limit = REACH_LIMIT - value))
    & (!enable_follows & value > LATENCY -> limit = LAG_LIMIT_HIGH)
    & (!enable_follows & value <= LATENCY -> limit = LAG_LIMIT)
  ==>
  begin
    latency   := value;
    lag_limit := limit;
  end;
end;

-- The register block refuses an enable outside the bounds of the write
-- rules, with the model's reach in place of 228. Reading starts only once
-- the held values follow the registers.
rule "event builder enable"
  !enabled & enable_follows & latency != held_latency
  & latency >= delay(LINKS - 1) + 4
  & latency + lag_limit <= REACH_LIMIT
==>
begin
  cover "enable during owed reads" owed & no_skip > 0;
  cover "enable while reading drains" !owed & drain > 0;
  enabled := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "lag returns to 0 once pauses and hits stop"
  settled_count < SETTLE_LIMIT | lag = 0;
