-- Baliem-L1D messages between two store-through L1s and a directory L2

const
  LineCount: 2;
  StoreLimit: 2;
  NoStore: LineCount + StoreLimit;
  ResetLimit: 1;

  -- An L2 that trusts the exclusive hint and skips the invalidations of a
  -- store sent with excl set. To keep its grants true it recalls every other
  -- copy when it serves a miss. The interface forbids this L2, and setting
  -- the switch true gives the counterexample recorded in README.rst.
  TrustExclHint: false;

type
  Cache: scalarset(2);
  Line: 0..LineCount-1;
  Value: 0..LineCount+StoreLimit-1;
  OwnValue: 0..LineCount+StoreLimit;
  Position: 0..StoreLimit;
  Beat: 0..1;
  Generation: 0..1;

  FillState: enum { FillIdle, FillWait, FillStopped };
  RequestKind: enum { Miss, Store, Evict };
  Presented: enum { PresentNone, PresentStore, PresentEvict, PresentMiss };

  Request: record
    kind: RequestKind;
    addr: Line;
    value: Value;
    excl: boolean;
    gen: Generation;
  end;

  -- A generation has at most one miss in flight, so a beat in flight is
  -- named by its generation and beat number.
  FillBeat: record
    valid: boolean;
    addr: Line;
    value: Value;
    excl: boolean;
  end;

  -- Only beat 0 carries data, because the model keeps one doubleword per line.
  FillEntry: record
    state: FillState;
    addr: Line;
    gen: Generation;
    got: array [Beat] of boolean;
    value: Value;
    excl: boolean;
    merged: boolean;
    mergedValue: Value;
    missPending: boolean;
  end;

  StoreEntry: record
    valid: boolean;
    probed: boolean;
    addr: Line;
    value: Value;
    excl: boolean;
  end;

  ParkedLoad: record
    valid: boolean;
    addr: Line;
    floor: Position;
    own: OwnValue;
  end;

  Invalidation: record
    valid: boolean;
    addr: Line;
    floor: Position;
  end;

  L1: record
    lineValid: boolean;
    lineAddr: Line;
    lineValue: Value;
    lineExcl: boolean;
    gen: Generation;
    fill: FillEntry;
    store: StoreEntry;
    evictPending: boolean;
    evictAddr: Line;
    present: Presented;
    parked: ParkedLoad;
    beats: array [Generation] of array [Beat] of FillBeat;
    inv: Invalidation;
  end;

var
  cache: array [Cache] of L1;
  memory: array [Line] of Value;
  sharer: array [Line] of array [Cache] of boolean;

  -- checking state, not hardware
  storesMade: Position;
  resetsMade: 0..ResetLimit;
  performed: Position;
  performedAt: array [Value] of Position;
  valueLine: array [Value] of Line;
  valueOwner: array [Value] of Cache;
  ownLast: array [Cache] of array [Line] of OwnValue;
  ackFloor: array [Cache] of array [Line] of Position;

-- Checks

function IsPerformed(v: Value): boolean;
begin
  return !isundefined(performedAt[v]);
end;

function LastPosition(x: Line): Position;
begin
  return performedAt[memory[x]];
end;

-- A load must see its own latest store and every store whose invalidation
-- was acknowledged before the load was accepted.
function LoadValueOk(i: Cache; x: Line; v: Value; floor: Position; own: OwnValue): boolean;
begin
  if valueLine[v] != x then
    return false;
  end;
  if IsPerformed(v) then
    if performedAt[v] < floor then
      return false;
    end;
    if own != NoStore then
      return IsPerformed(own) & performedAt[v] >= performedAt[own];
    end;
    return true;
  end;
  return valueOwner[v] = i & (own = NoStore | v >= own);
end;

procedure CompleteParked(i: Cache; v: Value);
begin
  alias p: cache[i].parked do
    if p.valid then
      assert LoadValueOk(i, p.addr, v, p.floor, p.own) "parked load returned a stale value";
    end;
    undefine p;
    p.valid := false;
  end;
end;

procedure ClearFill(i: Cache);
begin
  undefine cache[i].fill;
  cache[i].fill.state := FillIdle;
  cache[i].fill.missPending := false;
end;

procedure ClearStore(i: Cache);
begin
  undefine cache[i].store;
  cache[i].store.valid := false;
end;

procedure ClearBeat(i: Cache; g: Generation; b: Beat);
begin
  undefine cache[i].beats[g][b];
  cache[i].beats[g][b].valid := false;
end;

procedure ClearInvalidation(i: Cache);
begin
  undefine cache[i].inv;
  cache[i].inv.valid := false;
end;

function BeatsFree(i: Cache; g: Generation): boolean;
begin
  return !cache[i].beats[g][0].valid & !cache[i].beats[g][1].valid;
end;

procedure SendBeat(i: Cache; g: Generation; x: Line; b: Beat; v: Value; e: boolean);
begin
  cache[i].beats[g][b].valid := true;
  cache[i].beats[g][b].addr := x;
  if b = 0 then
    cache[i].beats[g][b].value := v;
    if TrustExclHint & x = 0 then
      cache[i].beats[g][b].excl := e;
    end;
  end;
end;

-- The L2 keeps one invalidation in flight per cache.
function InvalidationsFree(i: Cache; x: Line): boolean;
begin
  return forall j: Cache do
           j = i | !sharer[x][j] | !cache[j].inv.valid | cache[j].inv.addr = x
         end;
end;

procedure SendInvalidations(i: Cache; x: Line);
begin
  for j: Cache do
    if j != i & sharer[x][j] then
      cache[j].inv.valid := true;
      cache[j].inv.addr := x;
      cache[j].inv.floor := LastPosition(x);
    end;
  end;
end;

function OldMissesInFlight(i: Cache): boolean;
begin
  for b: Beat do
    if cache[i].beats[1 - cache[i].gen][b].valid then
      return true;
    end;
  end;
  return false;
end;

-- Start state

startstate "reset"
  for i: Cache do
    undefine cache[i];
    cache[i].lineValid := false;
    cache[i].gen := 0;
    ClearFill(i);
    ClearStore(i);
    cache[i].evictPending := false;
    cache[i].present := PresentNone;
    cache[i].parked.valid := false;
    for g: Generation do
      for b: Beat do
        ClearBeat(i, g, b);
      end;
    end;
    ClearInvalidation(i);
    for x: Line do
      ownLast[i][x] := NoStore;
      ackFloor[i][x] := 0;
    end;
  end;
  for x: Line do
    memory[x] := x;
    for i: Cache do
      sharer[x][i] := false;
    end;
  end;
  undefine performedAt;
  undefine valueLine;
  undefine valueOwner;
  for x: Line do
    performedAt[x] := 0;
    valueLine[x] := x;
  end;
  storesMade := 0;
  resetsMade := 0;
  performed := 0;
endstartstate;

ruleset i: Cache do

  -- Core side

  ruleset x: Line do

    rule "load"
      !cache[i].parked.valid
      & !(cache[i].lineValid & cache[i].lineAddr = x)
      & !(cache[i].store.valid & cache[i].store.addr = x)
      & (cache[i].fill.state = FillIdle
         | (cache[i].fill.state = FillWait & cache[i].fill.addr = x))
    ==>
      alias c: cache[i] do
        c.parked.valid := true;
        c.parked.addr := x;
        c.parked.floor := ackFloor[i][x];
        c.parked.own := ownLast[i][x];
        if c.fill.state = FillIdle then
          c.fill.state := FillWait;
          c.fill.addr := x;
          c.fill.gen := c.gen;
          c.fill.got[0] := false;
          c.fill.got[1] := false;
          c.fill.merged := false;
          c.fill.missPending := true;
        end;
      end;
    endrule;

    -- A hit or a forward leaves no trace, so it is only checked here.
    rule "load hit or forward"
      (cache[i].lineValid & cache[i].lineAddr = x)
      | (cache[i].store.valid & cache[i].store.addr = x)
    ==>
    var
      v: Value;
    begin
      if cache[i].store.valid & cache[i].store.addr = x then
        v := cache[i].store.value;
      else
        v := cache[i].lineValue;
      end;
      assert LoadValueOk(i, x, v, ackFloor[i][x], ownLast[i][x]) "load hit returned a stale value";
    endrule;

    -- Stores go to line 0 only. Line 1 is there to displace line 0.
    rule "store commit"
      x = 0 & !cache[i].store.valid & storesMade < StoreLimit
    ==>
    var
      v: Value;
    begin
      v := LineCount + storesMade;
      storesMade := storesMade + 1;
      valueLine[v] := x;
      valueOwner[v] := i;
      ownLast[i][x] := v;
      cache[i].store.valid := true;
      cache[i].store.probed := false;
      cache[i].store.addr := x;
      cache[i].store.value := v;
    endrule;

  endruleset;

  -- A stopped entry takes no store, so that its parked loads keep the
  -- value they were accepted against.
  rule "store probe"
    cache[i].store.valid & !cache[i].store.probed
  ==>
    alias c: cache[i] do
      if c.lineValid & c.lineAddr = c.store.addr then
        c.lineValue := c.store.value;
      end;
      -- The grant and the hint are kept only for an L2 that reads them.
      if TrustExclHint then
        c.store.excl := c.lineValid & c.lineAddr = c.store.addr & c.lineExcl;
      end;
      if c.fill.state = FillWait & c.fill.addr = c.store.addr then
        c.fill.merged := true;
        c.fill.mergedValue := c.store.value;
      end;
      c.store.probed := true;
    end;
  endrule;

  -- Request arbitration

  -- Probed stores go first and eviction notices before misses, and a miss
  -- also waits for a store to its line that has not probed yet, so that a
  -- miss never overtakes a store or a notice for its own line. Every store
  -- merged into the entry so far is then ahead of the miss and in its fill
  -- data, so its bytes stop winning over the beats. Only stores merged
  -- after this point are newer than the fill.
  rule "present request"
    cache[i].present = PresentNone
    & ((cache[i].store.valid & cache[i].store.probed)
       | cache[i].evictPending
       | (cache[i].fill.missPending
          & !(cache[i].store.valid & cache[i].store.addr = cache[i].fill.addr)))
  ==>
    alias c: cache[i] do
      if c.store.valid & c.store.probed then
        c.present := PresentStore;
      elsif c.evictPending then
        c.present := PresentEvict;
      else
        c.present := PresentMiss;
        c.fill.merged := false;
        undefine c.fill.mergedValue;
      end;
    end;
  endrule;

  -- L2 side

  -- The L2 performs a request when it accepts it, which is the strongest
  -- form of performing in acceptance order.
  rule "L2 performs request"
    cache[i].present != PresentNone
    & (cache[i].present != PresentMiss
       | (BeatsFree(i, cache[i].fill.gen)
          & (!TrustExclHint | InvalidationsFree(i, cache[i].fill.addr))))
    & (cache[i].present != PresentStore | InvalidationsFree(i, cache[i].store.addr))
  ==>
  var
    r: Request;
  begin
    r.excl := false;
    alias c: cache[i] do
      switch c.present
      case PresentStore:
        r.kind := Store;
        r.addr := c.store.addr;
        r.value := c.store.value;
        if TrustExclHint then
          r.excl := c.store.excl;
        end;
        ClearStore(i);
      case PresentEvict:
        r.kind := Evict;
        r.addr := c.evictAddr;
        c.evictPending := false;
        undefine c.evictAddr;
      case PresentMiss:
        r.kind := Miss;
        r.addr := c.fill.addr;
        r.gen := c.fill.gen;
        c.fill.missPending := false;
      end;
      c.present := PresentNone;
    end;

    switch r.kind
    case Miss:
      -- An L2 that trusts the hint recalls every other copy, so that each
      -- grant is exclusive.
      if TrustExclHint then
        SendInvalidations(i, r.addr);
        r.excl := true;
      end;
      sharer[r.addr][i] := true;
      SendBeat(i, r.gen, r.addr, 0, memory[r.addr], r.excl);
      SendBeat(i, r.gen, r.addr, 1, memory[r.addr], r.excl);
    case Store:
      memory[r.addr] := r.value;
      performed := performed + 1;
      performedAt[r.value] := performed;
      if !(TrustExclHint & r.excl) then
        SendInvalidations(i, r.addr);
      end;
    case Evict:
      -- A notice can be overtaken by an invalidation of the same line, so a
      -- notice for a line that the directory no longer lists is legal.
      sharer[r.addr][i] := false;
    end;
  endrule;

  -- Fill beats

  ruleset g: Generation; b: Beat do
    rule "fill beat"
      cache[i].beats[g][b].valid
    ==>
      alias c: cache[i] do
        if c.fill.state != FillIdle & c.fill.gen = g
           & c.fill.addr = c.beats[g][b].addr & !c.fill.got[b] then
          c.fill.got[b] := true;
          if b = 0 then
            c.fill.value := c.beats[g][b].value;
            if TrustExclHint & c.fill.addr = 0 then
              c.fill.excl := c.beats[g][b].excl;
            end;
          end;
        else
          assert g != c.gen "beat of the current generation dropped";
        end;
        ClearBeat(i, g, b);
      end;
    endrule;
  endruleset;

  rule "fill complete"
    cache[i].fill.state != FillIdle & cache[i].fill.got[0] & cache[i].fill.got[1]
    & (cache[i].fill.state = FillStopped | !cache[i].lineValid | !cache[i].evictPending)
  ==>
  var
    v: Value;
  begin
    alias c: cache[i] do
      if c.fill.merged then
        v := c.fill.mergedValue;
      else
        v := c.fill.value;
      end;
      if c.fill.state = FillWait then
        if c.lineValid then
          c.evictPending := true;
          c.evictAddr := c.lineAddr;
        end;
        assert !IsPerformed(v) | performedAt[v] >= LastPosition(c.fill.addr)
               | (c.inv.valid & c.inv.addr = c.fill.addr)
               "line installed stale with no invalidation on its way";
        c.lineValid := true;
        c.lineAddr := c.fill.addr;
        c.lineValue := v;
        if TrustExclHint & c.fill.addr = 0 then
          c.lineExcl := c.fill.excl;
        else
          undefine c.lineExcl;
        end;
      end;
      CompleteParked(i, v);
      ClearFill(i);
    end;
  endrule;

  -- Invalidation

  -- The handshake is the acknowledgement, so the line and any open entry for
  -- it are dealt with in the same step.
  rule "invalidation"
    cache[i].inv.valid
  ==>
    alias c: cache[i] do
      if c.lineValid & c.lineAddr = c.inv.addr then
        c.lineValid := false;
        undefine c.lineAddr;
        undefine c.lineValue;
        undefine c.lineExcl;
      end;
      if c.fill.state = FillWait & c.fill.addr = c.inv.addr then
        c.fill.state := FillStopped;
      end;
      if ackFloor[i][c.inv.addr] < c.inv.floor then
        ackFloor[i][c.inv.addr] := c.inv.floor;
      end;
      sharer[c.inv.addr][i] := false;
      ClearInvalidation(i);
    end;
  endrule;

  -- Core reset

  -- A miss may outlive one reset but not two, because the id keeps a single
  -- generation bit. The L2 must deliver every beat of a generation before
  -- the second reset after it is released.
  rule "core reset"
    resetsMade < ResetLimit & !OldMissesInFlight(i)
  ==>
    alias c: cache[i] do
      resetsMade := resetsMade + 1;
      c.lineValid := false;
      undefine c.lineAddr;
      undefine c.lineValue;
      undefine c.lineExcl;
      c.gen := 1 - c.gen;
      ClearFill(i);
      ClearStore(i);
      c.evictPending := false;
      undefine c.evictAddr;
      c.present := PresentNone;
      undefine c.parked;
      c.parked.valid := false;
      for x: Line do
        ownLast[i][x] := NoStore;
      end;
    end;
  endrule;

endruleset;

-- Properties

invariant "every valid line is listed by the directory"
  forall i: Cache do
    !cache[i].lineValid | sharer[cache[i].lineAddr][i]
  end;

invariant "miss presented behind its line's store and notice"
  forall i: Cache do
    cache[i].present != PresentMiss | cache[i].fill.state = FillStopped
    | (!(cache[i].evictPending & cache[i].evictAddr = cache[i].fill.addr)
       & !(cache[i].store.valid & cache[i].store.probed
           & cache[i].store.addr = cache[i].fill.addr & !cache[i].fill.merged))
  end;

invariant "open entry never holds the line it fills"
  forall i: Cache do
    cache[i].fill.state = FillIdle | !cache[i].lineValid
    | cache[i].lineAddr != cache[i].fill.addr
  end;

-- A store sent with excl set must still invalidate every other copy, because
-- the line may have left this cache for another while the store waited.
invariant "no valid copy stays older than the L2's"
  forall i: Cache do
    !cache[i].lineValid | !IsPerformed(cache[i].lineValue)
    | performedAt[cache[i].lineValue] >= LastPosition(cache[i].lineAddr)
    | (cache[i].inv.valid & cache[i].inv.addr = cache[i].lineAddr)
  end;
