-- Scoreboard pipeline
--
-- One rule fires per core_clk edge. Its ruleset picks what ingest, the
-- applier and the lookup port offer at that edge, and its body computes the
-- registers after the edge from the registers before it.
--
-- Left out:
--   Sizes are cut down. Each bank has one set of two ways (the design has 256
--   sets of four), the in-flight insert buffer and the release queue hold two
--   entries (four and eight), and at most three records hold a tag or wait to
--   release it at a time. Three keys give two tags in bank 0 and one in bank
--   1, so a set fills and overflows and a lookup can hit either bank.
--   The starvation limit is 2 cycles instead of 16. With 3 the checks also
--   pass (bounds of 9 and 12 edges) but take about five and a half minutes.
--   The wait bounds are counted for one insert or release at a time, picked
--   when it is accepted, to keep the state count down.
--   The recovery state is left out, because it only forces blocked answers.
--   Set and tag hashing and aliases of different keys are left out. An alias
--   behaves like a second record of the same key.
--   The output register that moves the answer from edge n + 2 to n + 3 is
--   left out. The answer is checked where it is formed.
--   Ingest's credit rule (insert accepted by edge m + 4) is not modelled. The
--   insert's acceptance is the event that lookups are checked against.
--   Records are not named. The checks count held records by key, and an
--   in-flight insert whose release has been accepted is marked, so that the
--   release can be checked against it.
--
-- Decisions taken by the writer:
--   A lookup accepted at edge n reads its bank at n + 1. It compares the ways
--   and valid bits as they stand after edge n + 1, the in-flight buffer as it
--   stands after edge n + 1, and the overflow count, and its answer is formed
--   at edge n + 2.
--   One operation uses a bank at an edge: the lookup accepted at the previous
--   edge, one insert write, or one release read. When an insert and a release
--   both wait for a free cycle of one bank, the insert goes first unless the
--   release queue is full or the release has waited the starvation limit. If
--   the insert has waited the limit too, they alternate. Inserts of one bank
--   land oldest first.
--   The release queue is one FIFO, and only its head is issued. The head waits
--   for the in-flight inserts of its bank and tag that were in the buffer when
--   it was queued, and not for younger ones (YOUNGER_BLOCKS = 0). Set
--   YOUNGER_BLOCKS to 1 for the rule as first written, where every in-flight
--   insert of the same bank and tag holds it.
--   An insert takes the first way that is not valid before its write edge. A
--   release clears its way, or decrements the overflow count, at the edge
--   after its read.
--   lkp_ready is a register. It goes low for one cycle when, in the cycle
--   before, lkp_ready was high and some insert or release had waited the
--   starvation limit, so it is never low two cycles in a row.
--   ins_ready and rel_ready are registered from the buffer counts.

const
  WAYS: 2;
  INF_DEPTH: 2;
  REL_DEPTH: 2;
  RECORDS: 3;
  STARVE: 2;
  INSERT_LIMIT: 8;
  RELEASE_LIMIT: 11;
  NONE_KEY: 3;
  YOUNGER_BLOCKS: 0;

type
  key_t: 0..2;
  key_choice_t: 0..NONE_KEY;
  bank_t: 0..1;
  tag_t: 0..1;
  way_t: 0..WAYS-1;
  count_t: 0..RECORDS;
  wait_t: 0..STARVE;

  insert_t: record
    key: key_t;
    wait: wait_t;
    claimed: boolean;
    watched: boolean;
  end;

  release_t: record
    key: key_t;
    wait: wait_t;
    ahead: 0..INF_DEPTH;
    own_pending: boolean;
    watched: boolean;
  end;

var
  -- tag ways and overflow count
  way_valid: array [bank_t] of array [way_t] of boolean;
  way_tag: array [bank_t] of array [way_t] of tag_t;
  overflow: count_t;

  -- in-flight inserts, oldest first
  inf_count: 0..INF_DEPTH;
  inf: array [0..INF_DEPTH-1] of insert_t;

  -- release queue, and the release in its compare cycle
  rel_count: 0..REL_DEPTH;
  rel: array [0..REL_DEPTH-1] of release_t;
  cmp_valid: boolean;
  cmp_key: key_t;

  -- insert or release next, one bit a bank
  release_turn: array [bank_t] of boolean;

  -- lookup port and pipeline
  lkp_ready: boolean;
  look1_valid: boolean;
  look1_key: key_t;
  look1_must: boolean;
  look2_valid: boolean;
  look2_key: key_t;
  look2_must: boolean;

  -- records inserted and not yet offered for release, by key (checks only)
  held: array [key_t] of count_t;

  -- wait of the one watched insert or release (checks only)
  watch_wait: 0..RELEASE_LIMIT;

function bank_of(k: key_t): bank_t;
begin
  if k = 2 then
    return 1;
  endif;
  return 0;
end;

function tag_of(k: key_t): tag_t;
begin
  if k = 1 then
    return 1;
  endif;
  return 0;
end;

function same_place(a: key_t; b: key_t): boolean;
begin
  return bank_of(a) = bank_of(b) & tag_of(a) = tag_of(b);
end;

function way_hit(k: key_t): boolean;
begin
  for w: way_t do
    if way_valid[bank_of(k)][w] then
      if way_tag[bank_of(k)][w] = tag_of(k) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function inflight_hit(k: key_t): boolean;
begin
  for i := 0 to INF_DEPTH - 1 do
    if i < inf_count then
      if same_place(inf[i].key, k) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function live_records(): 0..9;
var n: 0..9;
begin
  n := rel_count;
  if cmp_valid then
    n := n + 1;
  endif;
  for k: key_t do
    n := n + held[k];
  end;
  return n;
end;

function valid_count(): 0..4;
var n: 0..4;
begin
  n := 0;
  for b: bank_t do
    for w: way_t do
      if way_valid[b][w] then
        n := n + 1;
      endif;
    end;
  end;
  return n;
end;

function any_starved(): boolean;
begin
  for i := 0 to INF_DEPTH - 1 do
    if i < inf_count then
      if inf[i].wait = STARVE then
        return true;
      endif;
    endif;
  end;
  if rel_count > 0 then
    if rel[0].wait = STARVE then
      return true;
    endif;
  endif;
  return false;
end;

function watching(): boolean;
begin
  for i := 0 to INF_DEPTH - 1 do
    if i < inf_count then
      if inf[i].watched then
        return true;
      endif;
    endif;
  end;
  for i := 0 to REL_DEPTH - 1 do
    if i < rel_count then
      if rel[i].watched then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function unclaimed_inflight(k: key_t): boolean;
begin
  for i := 0 to INF_DEPTH - 1 do
    if i < inf_count then
      if inf[i].key = k & !inf[i].claimed then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function unclaimed_count(k: key_t): 0..INF_DEPTH;
var n: 0..INF_DEPTH;
begin
  n := 0;
  for i := 0 to INF_DEPTH - 1 do
    if i < inf_count then
      if inf[i].key = k & !inf[i].claimed then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

startstate "reset"
begin
  for b: bank_t do
    for w: way_t do
      way_valid[b][w] := false;
      undefine way_tag[b][w];
    end;
    release_turn[b] := false;
  end;
  overflow := 0;
  inf_count := 0;
  undefine inf;
  rel_count := 0;
  undefine rel;
  cmp_valid := false;
  undefine cmp_key;
  lkp_ready := true;
  look1_valid := false;
  undefine look1_key;
  undefine look1_must;
  look2_valid := false;
  undefine look2_key;
  undefine look2_must;
  for k: key_t do
    held[k] := 0;
  end;
  watch_wait := 0;
end;

-- rel_key offers the release of a record of that key. rel_inflight picks a
-- record whose insert is still in flight, which the applier cannot do in the
-- design but which checks the release's ordering rule. pick watches the
-- insert (1) or the release (2) accepted at this edge.
ruleset ins_key: key_choice_t; lkp_key: key_choice_t; rel_key: key_choice_t;
        rel_inflight: boolean; pick: 0..2 do
rule "edge"
  (rel_key != NONE_KEY | !rel_inflight) &
  (lkp_key = NONE_KEY | lkp_ready) &
  (pick = 0 | (pick = 1 & ins_key != NONE_KEY) | (pick = 2 & rel_key != NONE_KEY)) &
  (ins_key = NONE_KEY | inf_count < INF_DEPTH) &
  (rel_key = NONE_KEY | (rel_count < REL_DEPTH & held[rel_key] > 0)) &
  (ins_key = NONE_KEY | live_records() < RECORDS) &
  (!rel_inflight | unclaimed_inflight(rel_key)) &
  (rel_inflight | rel_key = NONE_KEY | held[rel_key] > unclaimed_count(rel_key)) &
  (pick = 0 | !watching())
==>
var
  blocked: boolean;
  busy: array [bank_t] of boolean;
  ins_pick: array [bank_t] of 0..INF_DEPTH;
  taken: array [0..INF_DEPTH-1] of boolean;
  rel_go: boolean;
  rel_ok: boolean;
  free_way: 0..WAYS;
  clear_way: 0..WAYS;
  must: boolean;
  starved: boolean;
  matched: boolean;
  n: 0..INF_DEPTH;
  b: bank_t;
  k: key_t;
begin
  -- check the answer of the lookup that read its bank at the last edge
  if look2_valid then
    blocked := overflow > 0 | way_hit(look2_key) | inflight_hit(look2_key);
    assert !(look2_must & !blocked) "lookup answered clear while its key is held";
  endif;

  -- mark the bank taken by the lookup accepted at the last edge
  for bb: bank_t do
    busy[bb] := false;
    ins_pick[bb] := INF_DEPTH;
  end;
  if look1_valid then
    busy[bank_of(look1_key)] := true;
  endif;

  -- pick the oldest insert of each free bank
  for i := 0 to INF_DEPTH - 1 do
    taken[i] := false;
    if i < inf_count then
      b := bank_of(inf[i].key);
      if !busy[b] & ins_pick[b] = INF_DEPTH then
        ins_pick[b] := i;
      endif;
    endif;
  end;

  -- let the release head take its bank, after a waiting insert unless the
  -- queue is full or the head has waited the limit
  rel_go := false;
  if rel_count > 0 then
    b := bank_of(rel[0].key);
    if YOUNGER_BLOCKS = 1 then
      rel_ok := !busy[b] & !inflight_hit(rel[0].key);
    else
      rel_ok := !busy[b] & rel[0].ahead = 0;
    endif;
    if rel_ok & ins_pick[b] != INF_DEPTH then
      if rel_count = REL_DEPTH | rel[0].wait = STARVE then
        if inf[ins_pick[b]].wait = STARVE then
          if release_turn[b] then
            rel_go := true;
            ins_pick[b] := INF_DEPTH;
          endif;
          release_turn[b] := !release_turn[b];
        else
          rel_go := true;
          ins_pick[b] := INF_DEPTH;
        endif;
      endif;
    elsif rel_ok then
      rel_go := true;
    endif;
  endif;

  -- find the way that the release read at the last edge clears
  starved := any_starved();
  clear_way := WAYS;
  if cmp_valid then
    b := bank_of(cmp_key);
    for w: way_t do
      if clear_way = WAYS & way_valid[b][w] then
        if way_tag[b][w] = tag_of(cmp_key) then
          clear_way := w;
        endif;
      endif;
    end;
  endif;

  -- write the inserts into ways that were free before this edge
  for bb: bank_t do
    if ins_pick[bb] != INF_DEPTH then
      k := inf[ins_pick[bb]].key;
      free_way := WAYS;
      for w: way_t do
        if free_way = WAYS & !way_valid[bb][w] then
          free_way := w;
        endif;
      end;
      if free_way = WAYS then
        overflow := overflow + 1;
      else
        way_valid[bb][free_way] := true;
        way_tag[bb][free_way] := tag_of(k);
      endif;
      taken[ins_pick[bb]] := true;
      if inf[ins_pick[bb]].watched then
        watch_wait := 0;
      endif;

      -- tell the queued releases that an insert of their place has landed
      matched := inf[ins_pick[bb]].claimed;
      for i := 0 to REL_DEPTH - 1 do
        if i < rel_count then
          if same_place(rel[i].key, k) & rel[i].ahead > 0 then
            rel[i].ahead := rel[i].ahead - 1;
          endif;
          if matched & rel[i].key = k & rel[i].own_pending then
            rel[i].own_pending := false;
            matched := false;
          endif;
        endif;
      end;
      if matched & cmp_valid then
        assert cmp_key != k "release read its set before its own insert landed";
      endif;
    endif;
  end;

  -- apply the release
  if cmp_valid then
    if clear_way = WAYS then
      assert overflow > 0 "release found no way and the overflow count is zero";
      overflow := overflow - 1;
    else
      way_valid[bank_of(cmp_key)][clear_way] := false;
      undefine way_tag[bank_of(cmp_key)][clear_way];
    endif;
    cmp_valid := false;
    undefine cmp_key;
  endif;

  -- issue the release head to its bank
  if rel_go then
    assert !rel[0].own_pending "release passed its own insert";
    if rel[0].watched then
      watch_wait := 0;
    endif;
    cmp_valid := true;
    cmp_key := rel[0].key;
    for i := 0 to REL_DEPTH - 2 do
      if i + 1 < rel_count then
        rel[i] := rel[i + 1];
      endif;
    end;
    undefine rel[rel_count - 1];
    rel_count := rel_count - 1;
  endif;

  -- close up the in-flight buffer and age what still waits
  n := 0;
  for i := 0 to INF_DEPTH - 1 do
    if i < inf_count & !taken[i] then
      inf[n] := inf[i];
      if inf[n].wait < STARVE then
        inf[n].wait := inf[n].wait + 1;
      endif;
      if inf[n].watched then
        assert watch_wait + 1 < INSERT_LIMIT "insert waited past its bound";
        watch_wait := watch_wait + 1;
      endif;
      n := n + 1;
    endif;
  end;
  for i := 0 to INF_DEPTH - 1 do
    if i >= n & i < inf_count then
      undefine inf[i];
    endif;
  end;
  inf_count := n;
  for i := 0 to REL_DEPTH - 1 do
    if i < rel_count then
      if rel[i].wait < STARVE then
        rel[i].wait := rel[i].wait + 1;
      endif;
      if rel[i].watched then
        assert watch_wait + 1 < RELEASE_LIMIT "release waited past its bound";
        watch_wait := watch_wait + 1;
      endif;
    endif;
  end;

  -- work out whether the looked-up key is held at this edge
  must := false;
  if lkp_key != NONE_KEY then
    must := held[lkp_key] > 0 | ins_key = lkp_key;
  endif;

  -- accept the release, counting the inserts of its place already in flight
  if rel_key != NONE_KEY then
    rel[rel_count].key := rel_key;
    rel[rel_count].wait := 0;
    rel[rel_count].ahead := 0;
    rel[rel_count].watched := pick = 2;
    for i := 0 to INF_DEPTH - 1 do
      if i < inf_count then
        if same_place(inf[i].key, rel_key) then
          rel[rel_count].ahead := rel[rel_count].ahead + 1;
        endif;
      endif;
    end;
    if rel_inflight then
      matched := false;
      for i := INF_DEPTH - 1 to 0 by -1 do
        if i < inf_count & !matched then
          if inf[i].key = rel_key & !inf[i].claimed then
            inf[i].claimed := true;
            matched := true;
          endif;
        endif;
      end;

      -- the insert may have landed at this very edge
      rel[rel_count].own_pending := matched;
    else
      rel[rel_count].own_pending := false;
    endif;
    rel_count := rel_count + 1;
    held[rel_key] := held[rel_key] - 1;
  endif;

  -- accept the insert
  if ins_key != NONE_KEY then
    inf[inf_count].key := ins_key;
    inf[inf_count].wait := 0;
    inf[inf_count].claimed := false;
    inf[inf_count].watched := pick = 1;
    inf_count := inf_count + 1;
    held[ins_key] := held[ins_key] + 1;
  endif;

  -- move the lookup pipeline
  look2_valid := look1_valid;
  if look1_valid then
    look2_key := look1_key;
    look2_must := look1_must;
  else
    undefine look2_key;
    undefine look2_must;
  endif;
  if lkp_key != NONE_KEY then
    look1_valid := true;
    look1_key := lkp_key;
    look1_must := must;
  else
    look1_valid := false;
    undefine look1_key;
    undefine look1_must;
  endif;

  -- drop lkp_ready for one cycle after a wait reaches the limit
  lkp_ready := !(lkp_ready & starved);
end;
endruleset;

invariant "records held match ways, in-flight inserts and overflow"
  live_records() = inf_count + valid_count() + overflow;

invariant "overflow count returns to zero when nothing is held"
  live_records() = 0 -> (overflow = 0 & valid_count() = 0 & inf_count = 0);

cover "lookup answers clear" look2_valid & !look2_must & overflow = 0 & !way_hit(look2_key) & !inflight_hit(look2_key);
cover "overflow count in use" overflow > 0;
cover "lkp_ready low" !lkp_ready;
cover "release waits behind an in-flight insert of its place" rel_count > 0 & inflight_hit(rel[0].key);
