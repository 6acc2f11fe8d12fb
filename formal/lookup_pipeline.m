-- Slice lookup pipeline, cycle by cycle

const
  SLOTS: 2;
  SEQ_MAX: 3;
  WINDOW: 2;
  BITMAP_MAX: 3;
  DESCRIPTORS: 3;
  QUEUE_DEPTH: 4;
  PENDING_DEPTH: 4;
  SERIAL_MAX: 4;
  ACCESS_WAIT: 8;

  -- Set to 1 to drop the probe stage's capture of the check stage's update (expected to fail)
  NO_UPDATE_BYPASS: 0;

  -- Set to 1 to drop the probe stage's capture of a register commit (expected to fail)
  NO_REGISTER_BYPASS: 0;

type
  Slot: scalarset(SLOTS);
  Seq: 0..SEQ_MAX;
  Bitmap: 0..BITMAP_MAX;
  Ticket: 0..DESCRIPTORS-1;
  Count: 0..DESCRIPTORS;
  Serial: 0..SERIAL_MAX;
  Verdict: enum { FRESH, REPLAYED, STALE, DISABLED };
  Request: enum { NONE, WINDOW_WRITE, GROUP_WRITE };

  Word: record
    high: Seq;
    map: array [0..WINDOW-1] of boolean;
  end;

  Descriptor: record
    ticket: Ticket;
    slot: Slot;
    seq: Seq;
    after_group_write: boolean;
  end;

  Stage: record
    valid: boolean;
    desc: Descriptor;
    word: Word;
    enable: boolean;
    bypass: boolean;
  end;

var
  write_slot: boolean;
  window: array [Slot] of Word;
  written: array [Slot] of Serial;
  group_enable: boolean;

  offer: record
    valid: boolean;
    slot: Slot;
    seq: Seq;
  end;
  queue: array [0..QUEUE_DEPTH-1] of Descriptor;
  queue_count: 0..QUEUE_DEPTH;
  probe: Stage;
  check: Stage;
  verdict: record
    valid: boolean;
    update: boolean;
    slot: Slot;
    word: Word;
    serial: Serial;
  end;
  pending: 0..PENDING_DEPTH;

  request: Request;
  request_slot: Slot;
  request_word: Word;
  request_wait: 0..ACCESS_WAIT;

  reference: array [Slot] of Word;
  issued: array [Slot] of Serial;
  accepted: array [Slot] of array [Seq] of boolean;
  injected: Count;
  next_check: Count;
  window_write_done: boolean;
  group_write_done: boolean;

-- Window rule, scaled to WINDOW bits
function judge(w: Word; q: Seq; enable: boolean): Verdict;
begin
  if !enable then
    return DISABLED;
  end;
  if q > w.high then
    return FRESH;
  end;
  if w.high - q >= WINDOW then
    return STALE;
  end;
  if w.map[w.high - q] then
    return REPLAYED;
  end;
  return FRESH;
end;

function advance(w: Word; q: Seq): Word;
var
  result: Word;
  shift: 0..SEQ_MAX;
begin
  result := w;
  if q > w.high then
    shift := q - w.high;
    for k: 0..WINDOW-1 do
      if k >= shift then
        result.map[k] := w.map[k - shift];
      else
        result.map[k] := false;
      end;
    end;
    result.map[0] := true;
    result.high := q;
  else
    result.map[w.high - q] := true;
  end;
  return result;
end;

function make_word(h: Seq; b: Bitmap): Word;
var
  result: Word;
  rest: 0..BITMAP_MAX;
begin
  result.high := h;
  rest := b;
  for k: 0..WINDOW-1 do
    result.map[k] := rest % 2 = 1;
    rest := rest / 2;
  end;
  return result;
end;

procedure commit(s: Slot; w: Word; serial: Serial);
begin
  assert serial > written[s] "an older window write overwrote a newer one";
  window[s] := w;
  written[s] := serial;
end;

procedure pop_queue();
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Offer a descriptor at the slice ingress
ruleset slot: Slot; seq: Seq do
rule "offer"
  !offer.valid & injected < DESCRIPTORS
==>
begin
  offer.valid := true;
  offer.slot := slot;
  offer.seq := seq;
end;
end;

-- Request a register write of a window entry
ruleset slot: Slot; high: Seq; map: Bitmap do
rule "window register write"
  request = NONE & !window_write_done
==>
begin
  request := WINDOW_WRITE;
  request_slot := slot;
  request_word := make_word(high, map);
end;
end;

-- Request a register write of the group entry
rule "group register write"
  request = NONE & !group_write_done
==>
begin
  request := GROUP_WRITE;
end;

-- One clock cycle, with a list context taken or not
ruleset context_frees: boolean do
rule "cycle"
  !context_frees | pending > 0
==>
var
  in_flight: 0..3;
  room: boolean;
  outcome: Verdict;
  update_now: boolean;
  update_slot: Slot;
  update_word: Word;
  update_serial: Serial;
  issue_blocked: boolean;
  issue: boolean;
  lookup_empty: boolean;
  group_grant: boolean;
  window_grant: boolean;
  read_desc: Descriptor;
  read_word: Word;
  checked: boolean;
begin
  -- Decide this cycle's issue and grants
  checked := check.valid;
  in_flight := 0;
  if probe.valid then in_flight := in_flight + 1; end;
  if check.valid then in_flight := in_flight + 1; end;
  if verdict.valid then in_flight := in_flight + 1; end;
  room := pending + in_flight < PENDING_DEPTH;
  issue_blocked := (request = WINDOW_WRITE & check.valid) | request = GROUP_WRITE;
  issue := queue_count > 0 & !write_slot & room & !issue_blocked;
  lookup_empty := !probe.valid & !check.valid & !verdict.valid;
  group_grant := request = GROUP_WRITE & lookup_empty;
  window_grant := request = WINDOW_WRITE & write_slot & !verdict.update;

  -- Check against the serial reference
  update_now := false;
  if check.valid then
    outcome := judge(check.word, check.desc.seq, check.enable);
    assert check.desc.ticket = next_check "descriptors checked out of order";
    assert !check.desc.after_group_write | check.enable = group_enable
      "descriptor accepted after a group write saw the old entry";
    if outcome = FRESH then
      assert !accepted[check.desc.slot][check.desc.seq] "duplicate accepted";
    end;
    assert outcome = judge(reference[check.desc.slot], check.desc.seq, check.enable)
      "verdict differs from the serial reference";
    next_check := next_check + 1;
    if outcome = FRESH then
      update_now := true;
      update_slot := check.desc.slot;
      update_word := advance(check.word, check.desc.seq);
      assert update_word = advance(reference[update_slot], check.desc.seq)
        "window update differs from the serial reference";
      accepted[update_slot][check.desc.seq] := true;
      reference[update_slot] := update_word;
      assert issued[update_slot] < SERIAL_MAX "serial range";
      issued[update_slot] := issued[update_slot] + 1;
      update_serial := issued[update_slot];
    end;
  end;

  -- Read the window and group entry for the issued descriptor
  if issue then
    read_desc := queue[0];
    read_word := window[read_desc.slot];
    pop_queue();
  end;

  -- Write the verdict stage's update, or the register's entry in a free write slot
  if verdict.update then
    commit(verdict.slot, verdict.word, verdict.serial);
  elsif window_grant then
    reference[request_slot] := request_word;
    for q: Seq do
      accepted[request_slot][q] := false;
    end;
    assert issued[request_slot] < SERIAL_MAX "serial range";
    issued[request_slot] := issued[request_slot] + 1;
    commit(request_slot, request_word, issued[request_slot]);
  end;

  -- Register the probe stage's word, taking a write of its slot in this cycle
  if probe.valid then
    check := probe;
    if window_grant & NO_REGISTER_BYPASS = 0 then
      if request_slot = probe.desc.slot then
        check.word := request_word;
      end;
    elsif probe.bypass & NO_UPDATE_BYPASS = 0 then
      check.word := verdict.word;
    end;
    undefine check.bypass;
  else
    undefine check;
    check.valid := false;
  end;

  -- Pass a fresh descriptor's list to the walker
  if verdict.update then
    pending := pending + 1;
  end;
  if context_frees then
    pending := pending - 1;
  end;

  -- Move the verdict stage
  undefine verdict;
  verdict.valid := checked;
  verdict.update := update_now;
  if update_now then
    verdict.slot := update_slot;
    verdict.word := update_word;
    verdict.serial := update_serial;
  end;

  -- Move the issued descriptor into the probe stage
  undefine probe;
  probe.valid := issue;
  if issue then
    probe.desc := read_desc;
    probe.word := read_word;
    probe.enable := group_enable;
    probe.bypass := update_now & update_slot = read_desc.slot;
  end;

  -- Count the cycles that a register access waits for its SRAM
  if request != NONE & !group_grant & !window_grant then
    assert request_wait + 1 < ACCESS_WAIT "register access waited too long for its SRAM";
    request_wait := request_wait + 1;
  end;

  -- Perform the register write of the group entry
  if group_grant then
    group_enable := !group_enable;
    group_write_done := true;
  end;
  if group_grant | window_grant then
    if window_grant then
      window_write_done := true;
    end;
    request := NONE;
    undefine request_slot;
    undefine request_word;
    request_wait := 0;
  end;

  -- Take the offered descriptor into the queue
  if offer.valid then
    queue[queue_count].ticket := injected;
    queue[queue_count].slot := offer.slot;
    queue[queue_count].seq := offer.seq;
    queue[queue_count].after_group_write := group_write_done;
    queue_count := queue_count + 1;
    injected := injected + 1;
    undefine offer;
    offer.valid := false;
  end;

  write_slot := !write_slot;
end;
end;

startstate "idle"
begin
  write_slot := false;
  for s: Slot do
    window[s].high := 0;
    for k: 0..WINDOW-1 do
      window[s].map[k] := false;
    end;
    written[s] := 0;
    reference[s] := window[s];
    issued[s] := 0;
    for q: Seq do
      accepted[s][q] := false;
    end;
  end;
  group_enable := true;
  undefine offer;
  offer.valid := false;
  undefine queue;
  queue_count := 0;
  undefine probe;
  probe.valid := false;
  undefine check;
  check.valid := false;
  undefine verdict;
  verdict.valid := false;
  verdict.update := false;
  pending := 0;
  request := NONE;
  undefine request_slot;
  undefine request_word;
  request_wait := 0;
  injected := 0;
  next_check := 0;
  window_write_done := false;
  group_write_done := false;
end;

-- Table matches the serial reference when no update waits for its write slot
invariant "window data"
  !verdict.update -> forall s: Slot do window[s] = reference[s] end;

-- Every state can drain
liveness "drains"
  injected = DESCRIPTORS & !offer.valid & request = NONE & queue_count = 0
  & !probe.valid & !check.valid & !verdict.valid;
