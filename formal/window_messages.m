-- Anti-replay window messages

const
  SLOTS: 2;
  SEQ_MAX: 3;
  WINDOW: 2;
  BITMAP_MAX: 3;
  DESCRIPTORS: 3;
  SERIAL_MAX: 4;
  WRITE_DEPTH: 4;

  -- Set to 1 for a bypass that only compares pending writes (expected to fail)
  PENDING_ONLY: 0;

  -- Set to 1 for a register write that takes its own path to the SRAM (expected to fail)
  DIRECT_REGISTER: 0;

  -- Set to 1 to capture committed writes only once the word reaches the check stage (expected to fail)
  LATE_CAPTURE: 0;

type
  Slot: scalarset(SLOTS);
  Seq: 0..SEQ_MAX;
  Bitmap: 0..BITMAP_MAX;
  Ticket: 0..DESCRIPTORS-1;
  Count: 0..DESCRIPTORS;
  Source: 0..DESCRIPTORS;
  Serial: 0..SERIAL_MAX;
  Verdict: enum { FRESH, REPLAYED, STALE };
  Step: enum { ABSENT, QUEUED, READING, RESPONDING, HELD, WRITING, DONE };
  Agent: enum { IDLE, SENT, ACKED };

  Word: record
    high: Seq;
    map: array [0..WINDOW-1] of boolean;
  end;

  Descriptor: record
    step: Step;
    slot: Slot;
    seq: Seq;
    word: Word;
    snooped: boolean;
    snoop: Word;
  end;

  Response: record
    ticket: Ticket;
    word: Word;
  end;

  WriteMessage: record
    source: Source;
    slot: Slot;
    word: Word;
    serial: Serial;
  end;

var
  window: array [Slot] of Word;
  written: array [Slot] of Serial;

  desc: array [Ticket] of Descriptor;
  reads: array [Ticket] of Ticket;
  read_count: Count;
  responses: array [Ticket] of Response;
  response_count: Count;
  writes: array [0..WRITE_DEPTH-1] of WriteMessage;
  write_count: 0..WRITE_DEPTH;
  dones: array [0..WRITE_DEPTH-1] of Source;
  done_count: 0..WRITE_DEPTH;
  direct: WriteMessage;
  direct_valid: boolean;
  agent: Agent;

  injected: Count;
  next_read: Count;
  next_check: Count;
  reference: array [Slot] of Word;
  issued: array [Slot] of Serial;
  accepted: array [Slot] of array [Seq] of boolean;

-- Window rule, scaled to WINDOW bits
function judge(w: Word; q: Seq): Verdict;
begin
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

procedure push_write(source: Source; s: Slot; w: Word);
begin
  assert write_count < WRITE_DEPTH "write channel overflow";
  assert issued[s] < SERIAL_MAX "serial range";
  issued[s] := issued[s] + 1;
  writes[write_count].source := source;
  writes[write_count].slot := s;
  writes[write_count].word := w;
  writes[write_count].serial := issued[s];
  write_count := write_count + 1;
end;

procedure push_done(source: Source);
begin
  assert done_count < WRITE_DEPTH "done channel overflow";
  dones[done_count] := source;
  done_count := done_count + 1;
end;

-- Commit a write and show it to every descriptor already past its read
procedure commit(m: WriteMessage);
begin
  assert m.serial > written[m.slot] "an older window write overwrote a newer one";
  window[m.slot] := m.word;
  written[m.slot] := m.serial;
  if PENDING_ONLY = 0 then
    for t: Ticket do
      if (desc[t].step = RESPONDING & LATE_CAPTURE = 0) | desc[t].step = HELD then
        if desc[t].slot = m.slot then
          desc[t].snooped := true;
          desc[t].snoop := m.word;
        end;
      end;
    end;
  end;
  push_done(m.source);
end;

-- Accept a descriptor at ingress
ruleset slot: Slot; seq: Seq do
rule "accept"
  injected < DESCRIPTORS
==>
begin
  desc[injected].step := QUEUED;
  desc[injected].slot := slot;
  desc[injected].seq := seq;
  desc[injected].snooped := false;
  injected := injected + 1;
end;
end;

-- Send the next window read
rule "send read"
  next_read < injected
==>
begin
  assert desc[next_read].step = QUEUED "read request from a descriptor not queued";
  desc[next_read].step := READING;
  reads[read_count] := next_read;
  read_count := read_count + 1;
  next_read := next_read + 1;
end;

-- Serve the oldest read at the window port
rule "port read"
  read_count > 0
==>
var
  t: Ticket;
begin
  t := reads[0];
  assert desc[t].step = READING "read served for a descriptor not reading";
  desc[t].step := RESPONDING;
  responses[response_count].ticket := t;
  responses[response_count].word := window[desc[t].slot];
  response_count := response_count + 1;
  for i: 0..DESCRIPTORS-2 do
    if i + 1 < read_count then
      reads[i] := reads[i + 1];
    end;
  end;
  read_count := read_count - 1;
  undefine reads[read_count];
end;

-- Serve the oldest write at the window port
rule "port write"
  write_count > 0
==>
var
  m: WriteMessage;
begin
  m := writes[0];
  for i: 0..WRITE_DEPTH-2 do
    if i + 1 < write_count then
      writes[i] := writes[i + 1];
    end;
  end;
  write_count := write_count - 1;
  undefine writes[write_count];
  commit(m);
end;

-- Serve a register write that bypasses the write channel
rule "port direct write"
  direct_valid
==>
begin
  reference[direct.slot] := direct.word;
  for q: Seq do
    accepted[direct.slot][q] := false;
  end;
  commit(direct);
  direct_valid := false;
  undefine direct;
end;

-- Deliver the oldest read response to the check stage
rule "deliver response"
  response_count > 0
==>
var
  t: Ticket;
begin
  t := responses[0].ticket;
  assert desc[t].step = RESPONDING "read response not expected";
  desc[t].step := HELD;
  desc[t].word := responses[0].word;
  for i: 0..DESCRIPTORS-2 do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- Check the oldest descriptor against the newest word of its slot
rule "check"
  next_check < injected & desc[next_check].step = HELD
==>
var
  t: Ticket;
  w: Word;
  verdict: Verdict;
begin
  t := next_check;
  w := desc[t].word;
  if desc[t].snooped then
    w := desc[t].snoop;
  end;
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if writes[i].slot = desc[t].slot then
        w := writes[i].word;
      end;
    end;
  end;
  verdict := judge(w, desc[t].seq);

  if verdict = FRESH then
    assert !accepted[desc[t].slot][desc[t].seq] "duplicate accepted";
  end;
  assert verdict = judge(reference[desc[t].slot], desc[t].seq)
    "verdict differs from the serial reference";

  if verdict = FRESH then
    accepted[desc[t].slot][desc[t].seq] := true;
    w := advance(w, desc[t].seq);
    assert w = advance(reference[desc[t].slot], desc[t].seq)
      "window update differs from the serial reference";
    reference[desc[t].slot] := w;
    push_write(t, desc[t].slot, w);
    desc[t].step := WRITING;
  else
    desc[t].step := DONE;
  end;
  undefine desc[t].word;
  undefine desc[t].snoop;
  next_check := next_check + 1;
end;

-- Deliver the oldest write completion
rule "deliver done"
  done_count > 0
==>
var
  source: Source;
begin
  source := dones[0];
  if source = DESCRIPTORS then
    assert agent = SENT "register write completion not expected";
    agent := ACKED;
  else
    assert desc[source].step = WRITING "window write completion not expected";
    desc[source].step := DONE;
  end;
  for i: 0..WRITE_DEPTH-2 do
    if i + 1 < done_count then
      dones[i] := dones[i + 1];
    end;
  end;
  done_count := done_count - 1;
  undefine dones[done_count];
end;

-- Write a window entry from the register port
ruleset slot: Slot; high: Seq; map: Bitmap do
rule "register write"
  agent = IDLE
==>
begin
  agent := SENT;
  if DIRECT_REGISTER = 1 then
    assert issued[slot] < SERIAL_MAX "serial range";
    issued[slot] := issued[slot] + 1;
    direct.source := DESCRIPTORS;
    direct.slot := slot;
    direct.word := make_word(high, map);
    direct.serial := issued[slot];
    direct_valid := true;
  else
    reference[slot] := make_word(high, map);
    for q: Seq do
      accepted[slot][q] := false;
    end;
    push_write(DESCRIPTORS, slot, make_word(high, map));
  end;
end;
end;

-- Stay idle once all work is done
rule "idle"
  injected = DESCRIPTORS & next_check = DESCRIPTORS & write_count = 0 & done_count = 0
  & !direct_valid & agent != SENT
==>
begin
end;

startstate "idle"
begin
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
  undefine desc;
  for t: Ticket do
    desc[t].step := ABSENT;
  end;
  undefine reads;
  read_count := 0;
  undefine responses;
  response_count := 0;
  undefine writes;
  write_count := 0;
  undefine dones;
  done_count := 0;
  undefine direct;
  direct_valid := false;
  agent := IDLE;
  injected := 0;
  next_read := 0;
  next_check := 0;
end;

-- Table matches the serial reference once no write is in flight
invariant "window data"
  write_count = 0 & !direct_valid -> forall s: Slot do window[s] = reference[s] end;

-- Every descriptor finishes
liveness "drains"
  injected = DESCRIPTORS & forall t: Ticket do desc[t].step = DONE end & agent != SENT;
