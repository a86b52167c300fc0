-- ----------------------------------------------------------------------------
-- link_lock.m  Link lock and resynchronization, message level
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  ORBIT          : 6;
  DELAY          : 1;
  LATENCY        : 7;
  WINDOW         : LATENCY - DELAY - 4;
  OTHER          : WINDOW + 1;
  LOCK_LOSS_MAX  : 3;
  COUNT_WRAP     : 4;

  -- Checked variants
  LOSS_AT_OR_ABOVE : true;

type
  bunch_t    : 0 .. ORBIT - 1;
  lateness_t : 0 .. OTHER;
  loss_t     : 1 .. LOCK_LOSS_MAX;
  count_t    : 0 .. COUNT_WRAP - 1;
  errors_t   : 0 .. LOCK_LOSS_MAX + 1;

  front_t : enum { OFF, WAITING, UNLOCKED, LOCKED };

  message_kind : enum { CROSSING, ENABLE_WRITE, COUNT_START, BC0_RELOAD, LOSS_WRITE };

  -- A crossing carries at most one completed frame. A framing error with no
  -- frame completed is the same message as an idle crossing.
  message_t : record
    kind          : message_kind;
    frame         : boolean;
    crc_ok        : boolean;
    capid_ok      : boolean;
    marker        : boolean;
    lateness      : lateness_t;
    enable        : boolean;
    loss          : loss_t;
  end;

  place_t  : enum { EXPECTED, OWN };
  status_t : enum { GOOD, BAD, DROPPED };

  write_t : record
    place    : place_t;
    slot     : bunch_t;
    status   : status_t;
    lateness : lateness_t;
    crossing : bunch_t;
  end;

var
  -- Local count
  running   : boolean;
  expected  : bunch_t;

  -- Front end
  front     : front_t;
  count     : count_t;
  lock_loss : loss_t;
  restart   : boolean;

  -- Channels
  link_busy  : boolean;
  link_msg   : message_t;
  write_busy : boolean;
  write_msg  : write_t;

  -- Observer
  errors       : errors_t;
  loss_written : boolean;
  last_slot    : bunch_t;

-- ============================================================================
-- Functions
-- ============================================================================

function before(b : bunch_t; n : 0 .. ORBIT) : bunch_t;
begin
  return (b + ORBIT - n) % ORBIT;
end;

function enabled() : boolean;
begin
  return front = UNLOCKED | front = LOCKED;
end;

procedure emit(place : place_t; status : status_t; late : lateness_t);
begin
  assert !write_busy "two writes in one crossing";
  write_busy         := true;
  write_msg.place    := place;
  write_msg.status   := status;
  write_msg.lateness := late;
  write_msg.crossing := expected;
  if place = OWN then
    write_msg.slot := before(expected, late);
  else
    write_msg.slot := expected;
  end;
end;

procedure restart_link();
begin
  count     := 0;
  restart   := true;
end;

-- ============================================================================
-- Front end
-- ============================================================================

procedure count_error();
begin
  if count = COUNT_WRAP - 1 then count := 0; else count := count + 1; end;

  if (LOSS_AT_OR_ABOVE & count >= lock_loss) | (!LOSS_AT_OR_ABOVE & count = lock_loss) then
    front := UNLOCKED;
    count := 0;
  end;
end;

procedure classify_locked(m : message_t);
begin
  if !m.frame then
    emit(EXPECTED, DROPPED, 0);
    count_error();
  elsif !m.crc_ok then
    emit(EXPECTED, BAD, 0);
    count_error();
  elsif !m.capid_ok then
    emit(EXPECTED, BAD, 0);
    count_error();
  elsif m.lateness = 0 then
    emit(EXPECTED, GOOD, 0);
    count := 0;
  elsif m.lateness <= WINDOW then
    emit(OWN, GOOD, m.lateness);
    count_error();
  else
    emit(EXPECTED, BAD, 0);
    count_error();
  end;
end;

procedure classify_unlocked(m : message_t);
begin
  if m.frame & m.crc_ok & m.marker & m.lateness = 0 & expected = 0 then
    emit(EXPECTED, GOOD, 0);
    front := LOCKED;
    count := 0;
  else
    emit(EXPECTED, DROPPED, 0);
  end;
end;

procedure handle(m : message_t);
begin
  switch front

  case OFF:
    switch m.kind
    case CROSSING, COUNT_START, BC0_RELOAD, LOSS_WRITE:
    case ENABLE_WRITE:
      if m.enable then
        restart_link();
        if running then front := UNLOCKED; else front := WAITING; end;
      end;
    else
      error "unexpected message while disabled";
    end;

  case WAITING:
    switch m.kind
    case CROSSING, LOSS_WRITE:
    case ENABLE_WRITE:
      if !m.enable then front := OFF; end;
    case COUNT_START:
      restart_link();
      front := UNLOCKED;
    else
      error "unexpected message before the count runs";
    end;

  case UNLOCKED:
    switch m.kind
    case CROSSING:
      classify_unlocked(m);
    case ENABLE_WRITE:
      if !m.enable then front := OFF; end;
    case BC0_RELOAD:
      restart := true;
    case LOSS_WRITE:
    else
      error "unexpected message while unlocked";
    end;

  case LOCKED:
    switch m.kind
    case CROSSING:
      classify_locked(m);
    case ENABLE_WRITE:
      if !m.enable then front := OFF; end;
    case BC0_RELOAD:
      restart := true;
    case LOSS_WRITE:
    else
      error "unexpected message while locked";
    end;

  end;
end;

-- ============================================================================
-- Registers and local count
-- ============================================================================

procedure registers(m : message_t);
begin
  switch m.kind
  case CROSSING:
    if running then expected := (expected + 1) % ORBIT; end;
  case COUNT_START:
    running  := true;
    expected := before(0, DELAY);
  case BC0_RELOAD:
    expected := before(0, DELAY);
  case LOSS_WRITE:
    lock_loss := m.loss;
  case ENABLE_WRITE:
  end;
end;

-- ============================================================================
-- Observer
-- ============================================================================

procedure observe(m : message_t; was : front_t; was_enabled : boolean);
begin
  -- Lock
  if front = LOCKED & was != LOCKED then
    assert m.kind = CROSSING & m.frame & m.crc_ok & m.marker & m.lateness = 0
      & expected = 0 "lock gained without a good BC0 frame at bunch 0";
    cover "lock gained" true;
    errors       := 0;
    loss_written := false;
  end;

  -- Consecutive errors while locked
  if m.kind = CROSSING & was = LOCKED then
    if m.frame & m.crc_ok & m.capid_ok & m.lateness = 0 then
      errors       := 0;
      loss_written := false;
    elsif errors <= LOCK_LOSS_MAX then
      errors := errors + 1;
    end;

    if front = UNLOCKED then
      cover "lock lost" true;
      if !loss_written then
        assert errors = lock_loss "lock lost after other than LOCK_LOSS errors";
      end;
      errors       := 0;
      loss_written := false;
    end;
  end;

  if m.kind = LOSS_WRITE & front = LOCKED then
    cover "LOCK_LOSS lowered below the count" m.loss <= count;
    loss_written := true;
  end;

  -- One write per crossing of an enabled link, none otherwise
  if m.kind = CROSSING then
    if was_enabled then
      assert write_busy "crossing of an enabled link without a write";
    else
      assert !write_busy "write from a link that is disabled or waiting";
    end;
  end;
end;

-- ============================================================================
-- Link, front end and writer
-- ============================================================================

startstate "after reset"
begin
  running   := false;
  undefine expected;
  front     := OFF;
  count     := 0;
  lock_loss := 2;
  restart   := false;
  link_busy := false;
  undefine link_msg;
  write_busy := false;
  undefine write_msg;
  errors       := 0;
  loss_written := false;
  undefine last_slot;
end;

-- Link and register side: one message at a time
ruleset frame : boolean; crc : boolean; capid : boolean; marker : boolean;
        late : lateness_t do
  rule "link sends a crossing"
    !link_busy & !write_busy
    & (frame | (!crc & !capid & !marker & late = 0))
    & (!frame | crc | (capid & !marker & late = 0))
  ==>
  begin
    undefine link_msg;
    link_msg.kind          := CROSSING;
    link_msg.frame         := frame;
    link_msg.crc_ok        := crc;
    link_msg.capid_ok      := capid;
    link_msg.marker        := marker;
    link_msg.lateness      := late;
    link_busy := true;
  end;
end;

ruleset value : boolean do
  rule "CTRL write"
    !link_busy & !write_busy
  ==>
  begin
    undefine link_msg;
    link_msg.kind   := ENABLE_WRITE;
    link_msg.enable := value;
    link_busy := true;
  end;
end;

ruleset value : loss_t do
  rule "LOCK_LOSS write"
    !link_busy & !write_busy & value != lock_loss
  ==>
  begin
    undefine link_msg;
    link_msg.kind := LOSS_WRITE;
    link_msg.loss := value;
    link_busy := true;
  end;
end;

rule "first bc0"
  !link_busy & !write_busy & !running
==>
begin
  undefine link_msg;
  link_msg.kind := COUNT_START;
  link_busy := true;
end;

rule "bc0 error"
  !link_busy & !write_busy & running
==>
begin
  undefine link_msg;
  link_msg.kind := BC0_RELOAD;
  link_busy := true;
end;

rule "front end"
  link_busy
==>
var was : front_t;
    was_enabled : boolean;
begin
  was         := front;
  was_enabled := running & enabled();

  handle(link_msg);
  observe(link_msg, was, was_enabled);
  registers(link_msg);

  undefine link_msg;
  link_busy := false;
end;

rule "bank writer"
  write_busy
==>
begin
  alias w : write_msg do
    if w.place = OWN then
      assert w.status = GOOD & w.lateness >= 1 & w.lateness <= WINDOW
        "own-slot write outside the window";
      cover "late frame at the window edge" w.lateness = WINDOW;
    else
      assert w.slot = w.crossing "expected-slot write elsewhere";
    end;

    if !isundefined(last_slot) then
      if (w.slot + ORBIT - last_slot) % ORBIT >= 2
         & (w.slot + ORBIT - last_slot) % ORBIT < ORBIT - WINDOW then
        cover "slot left behind" true;
      end;
    end;
    last_slot := w.slot;
  end;

  undefine write_msg;
  write_busy := false;
  restart    := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "locked link has fewer than LOCK_LOSS errors"
  front != LOCKED | errors < lock_loss | loss_written;

invariant "consecutive errors stay bounded"
  front != LOCKED | errors < LOCK_LOSS_MAX;

liveness "link can regain lock"
  front = LOCKED;
