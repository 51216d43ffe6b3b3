-- Commit protocol messages
--
-- Each rule is one message or one step of a unit, in any order that the
-- units allow. Responses to different slots return in any order, and every
-- log, marker and home write can fail.
--
-- Left out:
--   Sizes are cut down to 2 slots, 2 partitions and 2 keys (key k goes to
--   partition k), transactions of 1 or 2 records, rings of 2 records and 2
--   records a partition waiting for home responses.
--   Timing is left out. The scoreboard is a count of held tags by key, and
--   its pipeline is the subject of the scoreboard model.
--   Beats, lengths, CRC values, addresses and the tag are left out. A record
--   is appended with a good or a bad CRC, and a home write is one or two
--   bursts.
--   The log master's arbitration (markers first, round robin) is left out, so
--   records of different partitions and markers are issued in any order.
--   Error bits, counters and the transport's tag are left out.
--   A slot's transaction number is one bit, enough to catch a message of the
--   transaction before in the same slot.
--   Core reset is a rule only when RESETS is 1. Deadlock detection is then
--   turned off, because a reset can always fire, and home writes are single
--   bursts (MAX_BURSTS 1) to keep the run under five minutes.
--
-- Decisions taken by the writer:
--   A transaction that fails a check and has a record write with an error
--   response completes with status 1. The status names the first fault.
--   A record whose second CRC check fails counts as skipped for its slot.
--   Otherwise its slot could never be freed.
--   A failed check closes the transaction at once. Ingest's discard up to
--   ing_tlast is not a message.
--   Software writes the recovery-done command only after it has repaired the
--   log, so that command ends the installs owed from before a core reset.

const
  SLOTS: 2;
  PARTS: 2;
  KEYS: 2;
  MAX_RECORDS: 2;
  RING: 2;
  HOME_QUEUE: 2;
  MAX_BURSTS: 2;
  RESETS: 0;

type
  slot_t: 0..SLOTS-1;
  part_t: 0..PARTS-1;
  key_t: 0..KEYS-1;
  records_t: 0..MAX_RECORDS;
  state_t: enum { Free, Open, Closed, Marker, Resolved };
  entry_state_t: enum { Appended, Writing, Written };

  slot_rec: record
    state: state_t;
    number: boolean;
    appended: records_t;
    responses: records_t;
    done: records_t;
    failed: boolean;
    log_error: boolean;
    marker_ok: boolean;
    status: 0..3;
    accepted: boolean;
  end;

  entry_rec: record
    slot: slot_t;
    number: boolean;
    key: key_t;
    crc_ok: boolean;
    bursts: 1..2;
    state: entry_state_t;
  end;

  home_rec: record
    slot: slot_t;
    number: boolean;
    key: key_t;
    bursts: 1..2;
    failed_burst: boolean;
  end;

var
  -- ingest
  ing_open: boolean;
  ing_slot: slot_t;

  -- barrier
  slot: array [slot_t] of slot_rec;
  marker_number: array [slot_t] of boolean;
  cpl_count: 0..SLOTS;
  cpl_queue: array [0..SLOTS-1] of slot_t;

  -- rings, oldest first
  ring_count: array [part_t] of 0..RING;
  ring: array [part_t] of array [0..RING-1] of entry_rec;

  -- records waiting for home responses, oldest first
  home_count: array [part_t] of 0..HOME_QUEUE;
  home: array [part_t] of array [0..HOME_QUEUE-1] of home_rec;

  -- scoreboard
  held: array [key_t] of 0..SLOTS*MAX_RECORDS;
  kept: array [key_t] of boolean;
  recovery: boolean;

  -- installs that software must repair (checks only)
  doubt: array [key_t] of boolean;
  lost: array [key_t] of boolean;

function blocked(k: key_t): boolean;
begin
  return recovery | held[k] > 0 | kept[k];
end;

function owed(k: key_t): boolean;
begin
  if doubt[k] | lost[k] then
    return true;
  endif;
  for p: part_t do
    for i := 0 to RING - 1 do
      if i < ring_count[p] then
        if ring[p][i].key = k & ring[p][i].crc_ok then
          return true;
        endif;
      endif;
    end;
    for i := 0 to HOME_QUEUE - 1 do
      if i < home_count[p] then
        if home[p][i].key = k then
          return true;
        endif;
      endif;
    end;
  end;
  return false;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := Free;
  slot[s].appended := 0;
  slot[s].responses := 0;
  slot[s].done := 0;
  undefine slot[s].failed;
  undefine slot[s].log_error;
  undefine slot[s].marker_ok;
  undefine slot[s].status;
  undefine slot[s].accepted;
end;

procedure reset_engine();
begin
  ing_open := false;
  undefine ing_slot;
  for s: slot_t do
    clear_slot(s);
  end;
  undefine marker_number;
  cpl_count := 0;
  undefine cpl_queue;
  for p: part_t do
    ring_count[p] := 0;
    home_count[p] := 0;
  end;
  undefine ring;
  undefine home;
  for k: key_t do
    held[k] := 0;
    kept[k] := false;
  end;
  recovery := true;
end;

procedure finish_record(s: slot_t; n: boolean);
begin
  assert slot[s].state = Resolved "install or skip for a slot that has not resolved";
  assert slot[s].number = n "install or skip counted for the next transaction of its slot";
  assert slot[s].done < slot[s].appended "more installs than records";
  slot[s].done := slot[s].done + 1;
end;

procedure keep_tag(k: key_t);
begin
  held[k] := held[k] - 1;
  kept[k] := true;
  recovery := true;
end;

startstate "core reset"
begin
  for s: slot_t do
    slot[s].number := false;
  end;
  reset_engine();
  for k: key_t do
    doubt[k] := false;
    lost[k] := false;
  end;
end;

-- ingest

ruleset s: slot_t do
rule "ingest takes a slot at a first beat"
  !ing_open & slot[s].state = Free
==>
begin
  ing_open := true;
  ing_slot := s;
  slot[s].state := Open;
  slot[s].failed := false;
  slot[s].log_error := false;
  slot[s].marker_ok := false;
  slot[s].accepted := false;
end;
endruleset;

ruleset k: key_t; crc_ok: boolean; bursts: 1..MAX_BURSTS; last: boolean do
rule "ingest appends a record"
  ing_open & slot[ing_slot].appended < MAX_RECORDS & ring_count[k] < RING &
  (crc_ok | !last)
==>
var n: 0..RING;
begin
  n := ring_count[k];
  ring[k][n].slot := ing_slot;
  ring[k][n].number := slot[ing_slot].number;
  ring[k][n].key := k;
  ring[k][n].crc_ok := crc_ok;
  ring[k][n].bursts := bursts;
  ring[k][n].state := Appended;
  ring_count[k] := n + 1;
  slot[ing_slot].appended := slot[ing_slot].appended + 1;

  -- insert a good record; close on the last record or a failed CRC
  if crc_ok then
    held[k] := held[k] + 1;
  endif;
  if !crc_ok then
    slot[ing_slot].failed := true;
  endif;
  if last | !crc_ok | slot[ing_slot].appended = MAX_RECORDS then
    slot[ing_slot].state := Closed;
    ing_open := false;
    undefine ing_slot;
  endif;
end;
endruleset;

rule "ingest fails a header check and discards to tlast"
  ing_open
==>
begin
  slot[ing_slot].failed := true;
  slot[ing_slot].state := Closed;
  ing_open := false;
  undefine ing_slot;
end;

-- flush and the log master

ruleset p: part_t; i: 0..RING-1 do
rule "log master issues a record write"
  i < ring_count[p] & ring[p][i].state = Appended &
  (i = 0 | ring[p][i - 1].state != Appended)
==>
begin
  ring[p][i].state := Writing;
end;
endruleset;

ruleset p: part_t; i: 0..RING-1; ok: boolean do
rule "log record response"
  i < ring_count[p] & ring[p][i].state = Writing
==>
var s: slot_t;
begin
  s := ring[p][i].slot;
  assert slot[s].state = Open | slot[s].state = Closed "record response in an unexpected slot state";
  assert slot[s].number = ring[p][i].number "record response counted for the next transaction of its slot";
  assert slot[s].responses < slot[s].appended "more record responses than records";
  ring[p][i].state := Written;
  slot[s].responses := slot[s].responses + 1;
  if !ok then
    slot[s].log_error := true;
  endif;
end;
endruleset;

-- commit barrier

ruleset s: slot_t do
rule "barrier resolves a closed slot"
  slot[s].state = Closed & slot[s].responses = slot[s].appended
==>
begin
  if slot[s].failed then
    slot[s].status := 1;
    slot[s].state := Resolved;
  elsif slot[s].log_error then
    slot[s].status := 2;
    slot[s].state := Resolved;
  else
    slot[s].state := Marker;
    marker_number[s] := slot[s].number;
  endif;
  if slot[s].state = Resolved then
    cpl_queue[cpl_count] := s;
    cpl_count := cpl_count + 1;
  endif;
end;
endruleset;

ruleset s: slot_t; ok: boolean do
rule "marker response"
  slot[s].state = Marker
==>
begin
  assert marker_number[s] = slot[s].number "marker response for the transaction before";
  assert slot[s].responses = slot[s].appended & !slot[s].log_error & !slot[s].failed "marker written before its records were durable";
  undefine marker_number[s];
  slot[s].state := Resolved;
  if ok then
    slot[s].marker_ok := true;
    slot[s].status := 0;
  else
    slot[s].status := 3;
    recovery := true;
  endif;
  cpl_queue[cpl_count] := s;
  cpl_count := cpl_count + 1;
end;
endruleset;

rule "transport accepts a completion"
  cpl_count > 0
==>
var s: slot_t;
begin
  s := cpl_queue[0];
  assert slot[s].state = Resolved & !slot[s].accepted "completion offered twice or before its slot resolved";
  if slot[s].status = 0 then
    assert slot[s].marker_ok & slot[s].responses = slot[s].appended & !slot[s].log_error & !slot[s].failed "committed without every record and marker response OK";
  endif;
  slot[s].accepted := true;
  for i := 0 to SLOTS - 2 do
    if i + 1 < cpl_count then
      cpl_queue[i] := cpl_queue[i + 1];
    endif;
  end;
  undefine cpl_queue[cpl_count - 1];
  cpl_count := cpl_count - 1;
end;

ruleset s: slot_t do
rule "barrier frees a slot"
  slot[s].state = Resolved & slot[s].accepted & slot[s].done = slot[s].appended
==>
begin
  assert slot[s].responses = slot[s].appended "slot freed with log responses outstanding";
  clear_slot(s);
  slot[s].number := !slot[s].number;
end;
endruleset;

-- applier

ruleset p: part_t; crc_again: boolean do
rule "applier takes the head record of a ring"
  ring_count[p] > 0 & slot[ring[p][0].slot].state = Resolved &
  (crc_again | (ring[p][0].crc_ok & slot[ring[p][0].slot].status = 0)) &
  !(crc_again & ring[p][0].crc_ok & home_count[p] = HOME_QUEUE & slot[ring[p][0].slot].status = 0)
==>
var e: entry_rec; s: slot_t; n: 0..HOME_QUEUE;
begin
  e := ring[p][0];
  s := e.slot;
  assert e.state = Written "record applied or skipped before its log response";
  assert slot[s].number = e.number "record applied for the next transaction of its slot";
  for i := 0 to RING - 2 do
    if i + 1 < ring_count[p] then
      ring[p][i] := ring[p][i + 1];
    endif;
  end;
  undefine ring[p][ring_count[p] - 1];
  ring_count[p] := ring_count[p] - 1;

  -- note an install that software must repair
  if e.crc_ok & (slot[s].status = 3 | (slot[s].status = 0 & !crc_again)) then
    doubt[e.key] := true;
  endif;

  if !e.crc_ok then
    -- skip a record that was never inserted
    finish_record(s, e.number);
  elsif slot[s].status = 0 & crc_again then
    -- write a committed record home
    n := home_count[p];
    home[p][n].slot := s;
    home[p][n].number := e.number;
    home[p][n].key := e.key;
    home[p][n].bursts := e.bursts;
    home[p][n].failed_burst := false;
    home_count[p] := n + 1;
  elsif slot[s].status = 0 then
    -- second CRC check failed
    finish_record(s, e.number);
    keep_tag(e.key);
  elsif slot[s].status = 3 then
    finish_record(s, e.number);
    keep_tag(e.key);
  else
    finish_record(s, e.number);
    held[e.key] := held[e.key] - 1;
  endif;
end;
endruleset;

ruleset p: part_t; ok: boolean do
rule "home write response"
  home_count[p] > 0
==>
var h: home_rec;
begin
  h := home[p][0];
  if !ok then
    home[p][0].failed_burst := true;
  endif;
  if h.bursts = 2 then
    home[p][0].bursts := 1;
  else
    -- count the record installed after its last burst
    finish_record(h.slot, h.number);
    if home[p][0].failed_burst then
      doubt[h.key] := true;
    endif;
    if home[p][0].failed_burst then
      keep_tag(h.key);
    else
      held[h.key] := held[h.key] - 1;
    endif;
    for i := 0 to HOME_QUEUE - 2 do
      if i + 1 < home_count[p] then
        home[p][i] := home[p][i + 1];
      endif;
    end;
    undefine home[p][home_count[p] - 1];
    home_count[p] := home_count[p] - 1;
  endif;
end;
endruleset;

-- software and reset

rule "software writes recovery done"
  recovery
==>
begin
  recovery := false;
  for k: key_t do
    lost[k] := false;
  end;
end;

rule "core reset"
  RESETS = 1
==>
begin
  for k: key_t do
    lost[k] := owed(k);
    doubt[k] := false;
  end;
  reset_engine();
end;

invariant "lookup never answers clear while an install of its key is owed"
  forall k: key_t do owed(k) -> blocked(k) end;

invariant "completion queue holds resolved slots only"
  forall i: 0..SLOTS-1 do i < cpl_count -> slot[cpl_queue[i]].state = Resolved end;

cover "transaction committed" exists s: slot_t do slot[s].state = Resolved & slot[s].status = 0 end;
cover "status 2" exists s: slot_t do slot[s].state = Resolved & slot[s].status = 2 end;
cover "status 3" exists s: slot_t do slot[s].state = Resolved & slot[s].status = 3 end;
cover "slot reused while the other slot waits for responses" exists s: slot_t do slot[s].number & slot[s].state != Free end;
