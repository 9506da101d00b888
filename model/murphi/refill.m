-- Refill protocol: engine tags, miss slots, the refill arbiter and the in-order fabric

const
  ENGINES: 2;
  SEARCHES: 3;
  SLOTS: 2;
  WAYS: 2;
  TILES: 3;
  BEATS: 2;
  OUTSTANDING: 3;
  FABRIC_DEPTH: 2;

type
  Engine: scalarset(ENGINES);
  Search: scalarset(SEARCHES);
  Way: scalarset(WAYS);
  Tile: scalarset(TILES);
  Beat: 0..BEATS-1;
  PinCount: 0..SEARCHES;
  OutstandingCount: 0..OUTSTANDING;
  FabricCount: 0..FABRIC_DEPTH;

  WayState: enum { Invalid, Pending, Valid };
  SearchState: enum { Idle, Parked, Waiting, Running };

  WayRecord: record
    state: WayState;
    tile: Tile;
    requested: boolean;
    pins: PinCount;
    data: array[Beat] of Tile;
  end;

  SearchRecord: record
    state: SearchState;
    tile: Tile;
    way: Way;
  end;

  EngineRecord: record
    ways: array[Way] of WayRecord;
    searches: array[Search] of SearchRecord;
  end;

  -- The fabric sees only the tile. It also carries the engine and way of the
  -- request as model-only fields, so that the route can be checked against them.
  Request: record
    tile: Tile;
    engine: Engine;
    way: Way;
  end;

  Route: record
    engine: Engine;
    way: Way;
  end;

var
  engines: array[Engine] of EngineRecord;

  -- refill arbiter
  outstanding: array[0..OUTSTANDING-1] of Route;
  outstanding_count: OutstandingCount;
  request_port_valid: boolean;
  request_port: Request;

  -- fabric stop
  fabric: array[0..FABRIC_DEPTH-1] of Request;
  fabric_count: FabricCount;
  fabric_beat: Beat;

  resets_left: 0..1;

-- Helpers

procedure ClearWay(var way: WayRecord);
begin
  way.state := Invalid;
  undefine way.tile;
  undefine way.requested;
  way.pins := 0;
  undefine way.data;
end;

procedure ClearSearch(var search: SearchRecord);
begin
  search.state := Idle;
  undefine search.tile;
  undefine search.way;
end;

procedure ClearCluster();
begin
  for e: Engine do
    for w: Way do
      ClearWay(engines[e].ways[w]);
    end;
    for s: Search do
      ClearSearch(engines[e].searches[s]);
    end;
  end;
  undefine outstanding;
  outstanding_count := 0;
  request_port_valid := false;
  undefine request_port;
  undefine fabric;
  fabric_count := 0;
  fabric_beat := 0;
end;

function FreeSlots(e: Engine): 0..SLOTS;
var used: 0..SEARCHES;
begin
  used := 0;
  for s: Search do
    if engines[e].searches[s].state = Parked then
      used := used + 1;
    endif;
  end;
  if used >= SLOTS then
    return 0;
  endif;
  return SLOTS - used;
end;

function Holds(e: Engine; w: Way; t: Tile): boolean;
begin
  return engines[e].ways[w].state != Invalid & engines[e].ways[w].tile = t;
end;

function Resident(e: Engine; t: Tile): boolean;
begin
  return exists w: Way do Holds(e, w, t) end;
end;

function Victim(e: Engine; w: Way): boolean;
begin
  return engines[e].ways[w].state != Pending & engines[e].ways[w].pins = 0;
end;

function DataReady(e: Engine; w: Way; t: Tile): boolean;
begin
  return engines[e].ways[w].state = Valid
       & engines[e].ways[w].tile = t
       & forall b: Beat do
           !isundefined(engines[e].ways[w].data[b]) & engines[e].ways[w].data[b] = t
         end;
end;

function Holders(e: Engine; w: Way): PinCount;
var count: PinCount;
begin
  count := 0;
  for s: Search do
    if (engines[e].searches[s].state = Parked | engines[e].searches[s].state = Running)
       & engines[e].searches[s].way = w then
      count := count + 1;
    endif;
  end;
  return count;
end;

procedure Pin(e: Engine; w: Way);
begin
  assert engines[e].ways[w].pins < SEARCHES "pin count overflow";
  engines[e].ways[w].pins := engines[e].ways[w].pins + 1;
end;

procedure Unpin(e: Engine; w: Way);
begin
  assert engines[e].ways[w].pins > 0 "unpin of a way with no pins";
  engines[e].ways[w].pins := engines[e].ways[w].pins - 1;
end;

-- A miss slot freeing or a row retiring sends every waiting search back to
-- the queue, where it looks its tile up again.
procedure ReleaseWaiting(e: Engine);
begin
  for s: Search do
    if engines[e].searches[s].state = Waiting then
      ClearSearch(engines[e].searches[s]);
    endif;
  end;
end;

procedure Wait(e: Engine; s: Search);
begin
  engines[e].searches[s].state := Waiting;
  undefine engines[e].searches[s].tile;
  undefine engines[e].searches[s].way;
end;

startstate "reset"
begin
  ClearCluster();
  resets_left := 1;
end;

-- Tag lookup

ruleset e: Engine; s: Search; t: Tile; w: Way do

  rule "lookup hit"
    engines[e].searches[s].state = Idle
    & engines[e].ways[w].state = Valid
    & engines[e].ways[w].tile = t
  ==>
  begin
    assert DataReady(e, w, t) "row issued on a way whose data is not the tile";
    Pin(e, w);
    engines[e].searches[s].state := Running;
    engines[e].searches[s].tile := t;
    engines[e].searches[s].way := w;
  end;

  rule "lookup pending"
    engines[e].searches[s].state = Idle
    & engines[e].ways[w].state = Pending
    & engines[e].ways[w].tile = t
  ==>
  begin
    if FreeSlots(e) > 0 then
      Pin(e, w);
      engines[e].searches[s].state := Parked;
      engines[e].searches[s].tile := t;
      engines[e].searches[s].way := w;
    else
      Wait(e, s);
    endif;
  end;

  rule "lookup miss, allocate"
    engines[e].searches[s].state = Idle
    & !Resident(e, t)
    & Victim(e, w)
    & FreeSlots(e) > 0
  ==>
  begin
    engines[e].ways[w].state := Pending;
    engines[e].ways[w].tile := t;
    engines[e].ways[w].requested := false;
    undefine engines[e].ways[w].data;
    Pin(e, w);
    engines[e].searches[s].state := Parked;
    engines[e].searches[s].tile := t;
    engines[e].searches[s].way := w;
  end;

end;

ruleset e: Engine; s: Search; t: Tile do

  rule "lookup miss, wait"
    engines[e].searches[s].state = Idle
    & !Resident(e, t)
    & (FreeSlots(e) = 0 | !exists w: Way do Victim(e, w) end)
  ==>
  begin
    Wait(e, s);
  end;

end;

-- Parked rows and row retire

ruleset e: Engine; s: Search do

  rule "unpark"
    engines[e].searches[s].state = Parked
    & engines[e].ways[engines[e].searches[s].way].state = Valid
  ==>
  begin
    assert DataReady(e, engines[e].searches[s].way, engines[e].searches[s].tile)
      "parked row issued on a way whose data is not the tile";
    engines[e].searches[s].state := Running;
    ReleaseWaiting(e);
  end;

  rule "row retire"
    engines[e].searches[s].state = Running
  ==>
  begin
    assert DataReady(e, engines[e].searches[s].way, engines[e].searches[s].tile)
      "way changed under a row in flight";
    Unpin(e, engines[e].searches[s].way);
    ClearSearch(engines[e].searches[s]);
    ReleaseWaiting(e);
  end;

end;

-- Refill arbiter and fabric

-- The grant order is left free, which covers every weighting of the round robin.
ruleset e: Engine; w: Way do

  rule "arbiter grant"
    engines[e].ways[w].state = Pending
    & !engines[e].ways[w].requested
    & outstanding_count < OUTSTANDING
    & !request_port_valid
  ==>
  begin
    engines[e].ways[w].requested := true;
    outstanding[outstanding_count].engine := e;
    outstanding[outstanding_count].way := w;
    outstanding_count := outstanding_count + 1;
    request_port_valid := true;
    request_port.tile := engines[e].ways[w].tile;
    request_port.engine := e;
    request_port.way := w;
  end;

end;

rule "fabric takes request"
  request_port_valid & fabric_count < FABRIC_DEPTH
==>
begin
  fabric[fabric_count] := request_port;
  fabric_count := fabric_count + 1;
  request_port_valid := false;
  undefine request_port;
end;

rule "fill beat"
  fabric_count > 0
==>
var
  route: Route;
  beat: Request;
begin
  assert outstanding_count > 0 "fill beat with no request outstanding";
  route := outstanding[0];
  beat := fabric[0];

  assert route.engine = beat.engine & route.way = beat.way
    "fill routed to another engine or way than its request";
  assert engines[route.engine].ways[route.way].state = Pending
    & engines[route.engine].ways[route.way].tile = beat.tile
    "fill written into a way that is not pending for its tile";
  assert engines[route.engine].ways[route.way].requested
    "fill for a way that was never requested";

  engines[route.engine].ways[route.way].data[fabric_beat] := beat.tile;

  if fabric_beat = BEATS-1 then
    engines[route.engine].ways[route.way].state := Valid;
    undefine engines[route.engine].ways[route.way].requested;

    for i: 0..OUTSTANDING-2 do
      outstanding[i] := outstanding[i+1];
    end;
    undefine outstanding[OUTSTANDING-1];
    outstanding_count := outstanding_count - 1;

    for i: 0..FABRIC_DEPTH-2 do
      fabric[i] := fabric[i+1];
    end;
    undefine fabric[FABRIC_DEPTH-1];
    fabric_count := fabric_count - 1;
    fabric_beat := 0;
  else
    fabric_beat := fabric_beat + 1;
  endif;
end;

-- Core reset and invalidate

-- The fabric stop's read channel is reset with the core, so owed fills are
-- dropped with the outstanding-request FIFO. One reset is enough: the state
-- after it is the start state, and liveness is checked from there on.
rule "core reset"
  resets_left > 0
==>
begin
  ClearCluster();
  resets_left := 0;
end;

ruleset e: Engine do

  rule "invalidate"
    (forall s: Search do engines[e].searches[s].state = Idle end)
    & (forall w: Way do engines[e].ways[w].state != Pending end)
    & (exists w: Way do engines[e].ways[w].state = Valid end)
  ==>
  begin
    for w: Way do
      ClearWay(engines[e].ways[w]);
    end;
  end;

end;

-- Properties

invariant "pins count the rows that hold a way"
  forall e: Engine do forall w: Way do
    engines[e].ways[w].pins = Holders(e, w)
  end end;

invariant "a tile is held by one way of an engine at most"
  forall e: Engine do forall v: Way do forall w: Way do
    v != w & engines[e].ways[v].state != Invalid & engines[e].ways[w].state != Invalid
      -> engines[e].ways[v].tile != engines[e].ways[w].tile
  end end end;

invariant "a pending way is held by a parked row"
  forall e: Engine do forall w: Way do
    engines[e].ways[w].state = Pending
      -> exists s: Search do
           engines[e].searches[s].state = Parked & engines[e].searches[s].way = w
         end
  end end;

invariant "a waiting search has a release ahead of it"
  forall e: Engine do
    (exists s: Search do engines[e].searches[s].state = Waiting end)
      -> exists s: Search do
           engines[e].searches[s].state = Parked | engines[e].searches[s].state = Running
         end
  end;

invariant "every owed fill has a request outstanding"
  fabric_count + (request_port_valid ? 1 : 0) <= outstanding_count;

-- Liveness is stated for the whole cluster, because the checker's symmetry
-- reduction does not carry a property indexed by engine or search.
liveness "every parked or waiting search is released"
  resets_left > 0
  | forall e: Engine do forall s: Search do
      engines[e].searches[s].state != Parked & engines[e].searches[s].state != Waiting
    end end;

liveness "every owed fill arrives"
  resets_left > 0 | outstanding_count = 0;

-- Cases that the state space must reach

cover "two engines owed one tile"
  exists t: Tile do forall e: Engine do exists w: Way do
    engines[e].ways[w].state = Pending & engines[e].ways[w].tile = t
  end end end;

cover "search waits for a miss slot"
  exists e: Engine do
    FreeSlots(e) = 0 & exists s: Search do engines[e].searches[s].state = Waiting end
  end;

cover "search waits for a victim"
  exists e: Engine do
    FreeSlots(e) > 0 & exists s: Search do engines[e].searches[s].state = Waiting end
  end;

cover "fabric full with a request at the port"
  fabric_count = FABRIC_DEPTH & request_port_valid;

cover "fill beat owed to a way pinned by a second search"
  exists e: Engine do exists w: Way do
    engines[e].ways[w].state = Pending & engines[e].ways[w].pins > 1
  end end;
