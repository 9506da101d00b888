-- Engine pipeline from tag lookup to bank read, one rule firing per core clock cycle

const
  SEARCHES: 3;
  SLOTS: 2;
  WAYS: 2;
  TILES: 3;
  BEATS: 2;
  READS: 2;
  FILL_QUEUE: 2;
  PINS: SLOTS + 2;

type
  Search: scalarset(SEARCHES);
  Slot: scalarset(SLOTS);
  Way: scalarset(WAYS);
  Tile: scalarset(TILES);
  Beat: 0..BEATS-1;
  ReadIndex: 0..READS-1;
  PinCount: 0..PINS;
  FillCount: 0..FILL_QUEUE;

  SearchState: enum { Queued, Lookup, Parked, Waiting };
  TagWord: array[Way] of Tile;

  SearchRecord: record
    state: SearchState;
    progress: boolean;
  end;

  WayRecord: record
    valid: boolean;
    pending: boolean;
    pins: PinCount;
    tag: Tile;
    data: array[Beat] of Tile;
  end;

  SlotRecord: record
    busy: boolean;
    search: Search;
    way: Way;
    tile: Tile;
  end;

  RowRecord: record
    valid: boolean;
    way: Way;
    tile: Tile;
  end;

  ArrayRecord: record
    valid: boolean;
    way: Way;
    tile: Tile;
    read: ReadIndex;
  end;

  DecisionRecord: record
    valid: boolean;
    search: Search;
    tile: Tile;
  end;

  WriteRecord: record
    valid: boolean;
    word: TagWord;
  end;

  FillRecord: record
    way: Way;
    tile: Tile;
  end;

  EngineState: record
    searches: array[Search] of SearchRecord;
    ways: array[Way] of WayRecord;
    slots: array[Slot] of SlotRecord;
    decision: DecisionRecord;
    tag_out: TagWord;
    write: WriteRecord;
    tag_sram: TagWord;
    row_register: RowRecord;
    array_row: ArrayRecord;
    fills: array[0..FILL_QUEUE-1] of FillRecord;
    fill_count: FillCount;
    fill_beat: Beat;
  end;

var
  now: EngineState;

-- Helpers

function Eligible(state: EngineState; w: Way): boolean;
begin
  return state.ways[w].pins = 0 & !state.ways[w].pending;
end;

function ParkReady(state: EngineState; m: Slot): boolean;
begin
  return state.slots[m].busy & state.ways[state.slots[m].way].valid;
end;

function Holders(state: EngineState; w: Way): PinCount;
var count: PinCount;
begin
  count := 0;
  for m: Slot do
    if state.slots[m].busy & state.slots[m].way = w then
      count := count + 1;
    endif;
  end;
  if state.row_register.valid & state.row_register.way = w then
    count := count + 1;
  endif;
  if state.array_row.valid & state.array_row.way = w then
    count := count + 1;
  endif;
  return count;
end;

procedure Pin(var way: WayRecord);
begin
  assert way.pins < PINS "pin count overflow";
  way.pins := way.pins + 1;
end;

procedure Unpin(var way: WayRecord);
begin
  assert way.pins > 0 "unpin of a way with no pins";
  way.pins := way.pins - 1;
end;

procedure ClearRow(var row: RowRecord);
begin
  row.valid := false;
  undefine row.way;
  undefine row.tile;
end;

procedure ClearSlot(var slot: SlotRecord);
begin
  slot.busy := false;
  undefine slot.search;
  undefine slot.way;
  undefine slot.tile;
end;

-- Choices that the state does not allow are ruled out here. The others
-- stand for the queue order, the tile that a row needs, the replacement
-- order and the fabric's timing.
function ChoiceLegal(state: EngineState; start: boolean; head: Search; victim: Way;
                     free: Slot; ready: Slot; fill: boolean): boolean;
begin
  return (fill -> state.fill_count > 0)
       & (start -> !state.write.valid & state.searches[head].state = Queued)
       & ((exists w: Way do Eligible(state, w) end) -> Eligible(state, victim))
       & ((exists m: Slot do !state.slots[m].busy end) -> !state.slots[free].busy)
       & ((exists m: Slot do ParkReady(state, m) end) -> ParkReady(state, ready));
end;

startstate "reset"
begin
  for s: Search do
    now.searches[s].state := Queued;
    now.searches[s].progress := false;
  end;
  for w: Way do
    now.ways[w].valid := false;
    now.ways[w].pending := false;
    now.ways[w].pins := 0;
    undefine now.ways[w].tag;
    undefine now.ways[w].data;
  end;
  for m: Slot do
    ClearSlot(now.slots[m]);
  end;
  now.decision.valid := false;
  undefine now.decision.search;
  undefine now.decision.tile;
  undefine now.tag_out;
  now.write.valid := false;
  undefine now.write.word;
  undefine now.tag_sram;
  ClearRow(now.row_register);
  now.array_row.valid := false;
  undefine now.array_row.way;
  undefine now.array_row.tile;
  undefine now.array_row.read;
  undefine now.fills;
  now.fill_count := 0;
  now.fill_beat := 0;
end;

-- One clock cycle. Every stage reads the registers as they were at the start
-- of the cycle (old) and writes the values that they take at its end (now).

ruleset start: boolean; head: Search; tile: Tile; victim: Way; free: Slot; ready: Slot;
        fill: boolean do
rule "cycle"
  ChoiceLegal(now, start, head, victim, free, ready, fill)
==>
var
  old: EngineState;
  word: TagWord;
  merged: TagWord;
  s: Search;
  t: Tile;
  w: Way;
  r: ReadIndex;
  hit: boolean;
  hit_way: Way;
  unparked: boolean;
  retire: boolean;
  waiter: boolean;
begin
  old := now;
  now.decision.valid := false;
  undefine now.decision.search;
  undefine now.decision.tile;
  undefine now.tag_out;
  now.write.valid := false;
  undefine now.write.word;
  unparked := false;
  retire := false;
  waiter := false;

  -- Fill beat into the banks

  if fill then
    w := old.fills[0].way;
    t := old.fills[0].tile;
    assert old.ways[w].pending & old.ways[w].tag = t
      "fill written into a way that is not pending for its tile";
    now.ways[w].data[old.fill_beat] := t;

    if old.fill_beat = BEATS-1 then
      now.ways[w].valid := true;
      now.ways[w].pending := false;
      for i: 0..FILL_QUEUE-2 do
        now.fills[i] := old.fills[i+1];
      end;
      undefine now.fills[FILL_QUEUE-1];
      now.fill_count := old.fill_count - 1;
      now.fill_beat := 0;
    else
      now.fill_beat := old.fill_beat + 1;
    endif;
  endif;

  -- Array read, repeated in the next cycle when a fill takes the banks

  if old.array_row.valid & !fill then
    w := old.array_row.way;
    t := old.array_row.tile;
    r := old.array_row.read;
    assert old.ways[w].valid & !old.ways[w].pending
      "row reads a way that is not valid";
    assert old.ways[w].tag = t
      "row reads a way that holds another tile";
    assert !isundefined(old.ways[w].data[r]) & old.ways[w].data[r] = t
      "row reads data of another tile";

    if r = READS-1 then
      retire := true;
      Unpin(now.ways[w]);
      now.array_row.valid := false;
      undefine now.array_row.way;
      undefine now.array_row.tile;
      undefine now.array_row.read;
    else
      now.array_row.read := r + 1;
    endif;
  endif;

  -- Row register into the array path, straight after the row it holds

  if old.row_register.valid & (!old.array_row.valid | retire) then
    now.array_row.valid := true;
    now.array_row.way := old.row_register.way;
    now.array_row.tile := old.row_register.tile;
    now.array_row.read := 0;
    ClearRow(now.row_register);
  endif;

  -- Decision on the tag word read in the previous cycle

  if old.decision.valid then
    s := old.decision.search;
    t := old.decision.tile;

    -- The word being written in this cycle is newer than the SRAM output.
    if old.write.valid then
      word := old.write.word;
    else
      word := old.tag_out;
    endif;

    for v: Way do
      if old.ways[v].valid | old.ways[v].pending then
        assert !isundefined(word[v]) & word[v] = old.ways[v].tag
          "decision sees a stale tag word";
      endif;
    end;

    hit := false;
    for v: Way do
      if (old.ways[v].valid | old.ways[v].pending) & word[v] = t then
        hit := true;
        hit_way := v;
      endif;
    end;

    if hit & old.ways[hit_way].valid then
      assert !now.row_register.valid "hit with the row register busy";
      now.row_register.valid := true;
      now.row_register.way := hit_way;
      now.row_register.tile := t;
      Pin(now.ways[hit_way]);
      now.searches[s].state := Queued;
      now.searches[s].progress := true;

    elsif hit then
      if !old.slots[free].busy then
        now.slots[free].busy := true;
        now.slots[free].search := s;
        now.slots[free].way := hit_way;
        now.slots[free].tile := t;
        Pin(now.ways[hit_way]);
        now.searches[s].state := Parked;
      else
        waiter := true;
      endif;

    else
      if Eligible(old, victim) & !old.slots[free].busy then
        for v: Way do
          if v = victim then
            merged[v] := t;
          elsif !isundefined(word[v]) then
            merged[v] := word[v];
          else
            undefine merged[v];
          endif;
        end;
        now.write.valid := true;
        now.write.word := merged;

        now.ways[victim].valid := false;
        now.ways[victim].pending := true;
        now.ways[victim].tag := t;
        undefine now.ways[victim].data;
        Pin(now.ways[victim]);

        assert now.fill_count < FILL_QUEUE "fill queue overflow";
        now.fills[now.fill_count].way := victim;
        now.fills[now.fill_count].tile := t;
        now.fill_count := now.fill_count + 1;

        now.slots[free].busy := true;
        now.slots[free].search := s;
        now.slots[free].way := victim;
        now.slots[free].tile := t;
        now.searches[s].state := Parked;
      else
        waiter := true;
      endif;
    endif;
  endif;

  -- Parked row issued from its miss slot once its way is valid. A hit in the
  -- decision stage has the row register first.

  if !now.row_register.valid & ParkReady(old, ready) then
    s := old.slots[ready].search;
    now.row_register.valid := true;
    now.row_register.way := old.slots[ready].way;
    now.row_register.tile := old.slots[ready].tile;
    ClearSlot(now.slots[ready]);
    now.searches[s].state := Queued;
    now.searches[s].progress := true;
    unparked := true;
  endif;

  -- Wait list. A search that takes the list in the cycle of a release stays
  -- on it. That is safe because it waits only while every way or every miss
  -- slot is held, and one event frees one of them at most.

  if retire | unparked then
    for q: Search do
      if old.searches[q].state = Waiting then
        now.searches[q].state := Queued;
      endif;
    end;
  endif;

  if waiter then
    now.searches[old.decision.search].state := Waiting;
  endif;

  -- Tag write

  if old.write.valid then
    for v: Way do
      if old.ways[v].valid | old.ways[v].pending then
        assert !isundefined(old.write.word[v]) & old.write.word[v] = old.ways[v].tag
          "tag write drops the tag of a live way";
      endif;
    end;
    now.tag_sram := old.write.word;
  endif;

  -- Dequeue and tag read, in any cycle that allows one. The read needs the
  -- tag port, which a write holds, and the row register must be free for a
  -- hit in the next cycle.

  if start & !now.row_register.valid then
    now.decision.valid := true;
    now.decision.search := head;
    now.decision.tile := tile;
    now.tag_out := old.tag_sram;
    now.searches[head].state := Lookup;
    now.searches[head].progress := false;
  endif;
end;
end;

-- Properties

invariant "pins count the rows that hold a way"
  forall w: Way do now.ways[w].pins = Holders(now, w) end;

invariant "a tile is held by one way at most"
  forall v: Way do forall w: Way do
    v != w & (now.ways[v].valid | now.ways[v].pending)
           & (now.ways[w].valid | now.ways[w].pending)
      -> now.ways[v].tag != now.ways[w].tag
  end end;

invariant "a way is never both valid and pending"
  forall w: Way do !(now.ways[w].valid & now.ways[w].pending) end;

invariant "a pending way is held by a miss slot and owed a fill"
  forall w: Way do
    now.ways[w].pending
      -> (exists m: Slot do now.slots[m].busy & now.slots[m].way = w end)
       & (exists i: 0..FILL_QUEUE-1 do i < now.fill_count & now.fills[i].way = w end)
  end;

invariant "a waiting search has a release ahead of it"
  (exists s: Search do now.searches[s].state = Waiting end)
    -> (exists m: Slot do now.slots[m].busy end)
     | now.row_register.valid
     | now.array_row.valid;

ruleset s: Search do
  liveness "every search issues rows" now.searches[s].progress;
end;

-- Cases that the state space must reach

cover "second allocation to the word takes the first one's word from the bypass"
  now.decision.valid & now.write.valid
  & forall w: Way do !(now.ways[w].valid | now.ways[w].pending) | now.ways[w].tag != now.decision.tile end;

cover "allocation decided in the cycle of the other way's last fill beat"
  now.decision.valid & now.fill_count > 0 & now.fill_beat = BEATS-1
  & forall w: Way do !(now.ways[w].valid | now.ways[w].pending) | now.ways[w].tag != now.decision.tile end;

cover "two searches parked on one pending way"
  exists m: Slot do exists n: Slot do
    m != n & now.slots[m].busy & now.slots[n].busy & now.slots[m].way = now.slots[n].way
  end end;

cover "search waits with a free miss slot"
  (exists s: Search do now.searches[s].state = Waiting end)
  & (exists m: Slot do !now.slots[m].busy end);

cover "search waits with every miss slot busy"
  (exists s: Search do now.searches[s].state = Waiting end)
  & (forall m: Slot do now.slots[m].busy end);

cover "fill beat due while a row reads the other way"
  now.array_row.valid & now.fill_count > 0 & now.fills[0].way != now.array_row.way;
