-- Baliem-L1D load pipes, store buffer, fill buffer and write scheduler, cycle by cycle

const
  -- Parked loads lay their P1 capture over the fill data. Only the
  -- counterexample run sets this, to show why a parked load drops it.
  KeepParkedCapture: false;

  StoreLimit: 2;
  SbDepth: 2;
  RemoteValue: StoreLimit + 1;
  Newest: StoreLimit + 2;

type
  Pipe: 0..1;
  Stage: 1..5;
  Line: 0..1;
  Lane: 0..1;
  Byte: 0..RemoteValue;
  Position: 0..Newest;
  Count: 0..StoreLimit;
  SbIndex: 0..SbDepth-1;
  SbCount: 0..SbDepth;
  StoreId: 1..StoreLimit;

  Word: array [Lane] of Byte;
  Mask: array [Lane] of boolean;

  OpKind: enum { OpNone, OpLoad, OpStore, OpInstall, OpInv };

  -- One pipe stage. A load carries the store-buffer bytes it captured in P1,
  -- the number of stores committed at its request, and from its data read
  -- the L2 position that the line's fill was taken at.
  Slot: record
    kind: OpKind;
    line: Line;
    store: StoreId;
    start: Count;
    forwardMask: Mask;
    forwardData: Word;
    tagCaptured: boolean;
    exact: boolean;
    afterRemote: boolean;
    hit: boolean;
    data: Word;
    floor: Position;
  end;

  ProbeState: enum { NeedProbe, Probing, WriteWait, Written, Merged, Missed };

  StoreEntry: record
    valid: boolean;
    id: StoreId;
    last: StoreId;
    line: Line;
    mask: Mask;
    data: Word;
    probe: ProbeState;
    probedOnce: boolean;
    merged: Word;
    probeFinished: boolean;
    sent: boolean;
  end;

  FillState: enum { FillIdle, FillOpen, FillStopped,
                    FillInstallProbe, FillFirstWrite, FillLastWrite };

  ParkedLoad: record
    valid: boolean;
    start: Count;
    forwardMask: Mask;
    forwardData: Word;
  end;

  FillEntry: record
    state: FillState;
    line: Line;
    asked: boolean;
    requested: boolean;
    acceptedAt: Position;
    arrived: boolean;
    data: Word;
    fillData: Word;
    storeMask: Mask;
    parked: array [Pipe] of ParkedLoad;
    staleAfterInv: boolean;
  end;

  WriteKind: enum { WriteNone, WriteStore, WriteInstallFirst, WriteInstallLast, WriteInv };

  InvState: enum { InvIdle, InvPending, InvProbing, InvWriteWait };

  Presented: enum { PresentNone, PresentStore, PresentMiss };

var
  -- arrays, both copies (one set, one way)
  tagValid: boolean;
  tagLine: Line;
  arrayData: Word;
  installedAt: Position;

  pipe: array [Pipe] of array [Stage] of Slot;
  replay: array [Pipe] of Slot;

  commit: record valid: boolean; id: StoreId; line: Line; mask: Mask; end;
  sb: array [SbIndex] of StoreEntry;
  sbCount: SbCount;
  fill: FillEntry;
  inv: record state: InvState; line: Line; end;

  writeNext: WriteKind;
  writeStore: StoreId;
  present: Presented;
  presentStore: StoreId;

  l2Data: array [Line] of Word;

  -- reference memory: the doubleword of each line after each committed store
  committed: Count;
  history: array [Count] of array [Line] of Word;

  -- one remote write to lane 0 of line 0, and the L2's order of values
  remote: record done: boolean; at: Count; end;
  sharer: boolean;
  l2Position: array [Byte] of Position;
  l2Count: Position;

-- Helpers

procedure ClearSlot(var s: Slot);
begin
  undefine s;
  s.kind := OpNone;
end;

procedure ClearParked(var p: ParkedLoad);
begin
  undefine p;
  p.valid := false;
end;

procedure ClearFill();
begin
  undefine fill;
  fill.state := FillIdle;
  for p: Pipe do
    ClearParked(fill.parked[p]);
  end;
end;

procedure ClearStoreEntry(k: SbIndex);
begin
  undefine sb[k];
  sb[k].valid := false;
end;

function FindStore(id: StoreId): SbIndex;
begin
  for k: SbIndex do
    if sb[k].valid & sb[k].id = id then
      return k;
    end;
  end;
  error "store entry not found";
end;

function StoreIsValid(id: StoreId): boolean;
begin
  for k: SbIndex do
    if sb[k].valid & sb[k].id = id then
      return true;
    end;
  end;
  return false;
end;

function Overlay(base: Word; mask: Mask; data: Word): Word;
var
  result: Word;
begin
  for b: Lane do
    if mask[b] then
      result[b] := data[b];
    else
      result[b] := base[b];
    end;
  end;
  return result;
end;

-- The remote value may be seen once it is performed, unless a store of
-- this cache to the same byte was transferred after it and before the load.
function RemoteOk(start: Count): boolean;
begin
  return remote.done
         & (remote.at >= start | history[start][0][0] = history[remote.at][0][0]);
end;

function OrderOf(v: Byte): Position;
begin
  if isundefined(l2Position[v]) then
    return Newest;
  end;
  return l2Position[v];
end;

-- One byte after the own stores up to the prefix n, and after the remote
-- write if the L2 had performed it by position at and after the last of
-- those stores. Own stores reach the L2 in commit order.
function ByteAt(n: Count; at: Position; line: Line; b: Lane): Byte;
var
  own: Byte;
begin
  own := history[n][line][b];
  if line = 0 & b = 0 & remote.done
     & OrderOf(RemoteValue) <= at & OrderOf(RemoteValue) > OrderOf(own) then
    return RemoteValue;
  end;
  return own;
end;

-- A load may see stores committed while it is in flight, never fewer than
-- those committed at its request. They are combined in the L2's order with
-- the remote write, which the load must see if the L2 performed it before
-- accepting the miss whose fill gave the data (floor).
function LoadValueOk(line: Line; start: Count; floor: Position; value: Word): boolean;
var
  same: boolean;
begin
  for n: Count do
    for at: Position do
      if n >= start & n <= committed & at >= floor & at <= l2Count then
        same := true;
        for b: Lane do
          if ByteAt(n, at, line, b) != value[b] then
            same := false;
          end;
        end;
        if same then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function ExactOk(line: Line; start: Count; afterRemote: boolean; value: Word): boolean;
begin
  if line = 0 & value[0] = RemoteValue then
    return afterRemote & RemoteOk(start) & history[start][0][1] = value[1];
  end;
  return history[start][line] = value;
end;

-- The array may lag the L2 only by this cache's own stores still in the
-- buffer, or while an invalidation of the line is on its way.
function ArrayCurrent(): boolean;
var
  best: Position;
begin
  if !tagValid | tagLine != 0 | (inv.state != InvIdle & inv.line = 0) then
    return true;
  end;
  for b: Lane do
    best := OrderOf(arrayData[b]);
    if commit.valid & commit.line = 0 & commit.mask[b] & best < Newest then
      best := Newest;
    end;
    for j: SbIndex do
      if sb[j].valid & sb[j].line = 0 & sb[j].mask[b] & OrderOf(sb[j].data[b]) > best then
        best := OrderOf(sb[j].data[b]);
      end;
    end;
    if best < OrderOf(l2Data[0][b]) then
      return false;
    end;
  end;
  return true;
end;

function FillOpenFor(line: Line): boolean;
begin
  return fill.state = FillOpen & fill.line = line;
end;

function FillInstallingFor(line: Line): boolean;
begin
  return (fill.state = FillInstallProbe | fill.state = FillFirstWrite | fill.state = FillLastWrite)
         & fill.line = line;
end;

-- Tag write replay


-- A tag write replays the loads that have read their tags but not their
-- data (P2 and P3) and sends an install or invalidation probe round again.
-- Store probes that have not left P3 probe again, oldest first. A probe in
-- P4 or P5 has taken its outcome and is never repeated, because the store
-- may already be in the L2 and a repeat could cover newer fill data. With
-- one way, every tag write clears the way that such a probe or an entry
-- waiting to write had hit, so the store counts as missed.
procedure ReplayAll();
var
  k: SbIndex;
begin
  for p: Pipe do
    for s: Stage do
      alias slot: pipe[p][s] do
        switch slot.kind
        case OpLoad:
          if s = 2 | s = 3 then
            assert replay[p].kind = OpNone "two loads replayed on one pipe";
            replay[p] := slot;
            replay[p].tagCaptured := false;
            replay[p].exact := false;
            undefine replay[p].forwardMask;
            undefine replay[p].forwardData;
            undefine replay[p].hit;
            undefine replay[p].data;
            ClearSlot(slot);
          end;
        case OpStore:
          if s <= 3 then
            k := FindStore(slot.store);
            sb[k].probe := NeedProbe;
            ClearSlot(slot);
          else
            slot.hit := false;
          end;
        case OpInstall:
          if fill.state = FillInstallProbe then
            fill.state := FillOpen;
          end;
          ClearSlot(slot);
        case OpInv:
          inv.state := InvPending;
          ClearSlot(slot);
        else
        end;
      end;
    end;
  end;
  for k: SbIndex do
    if sb[k].valid & sb[k].probe = WriteWait then
      sb[k].probe := Missed;
      undefine sb[k].merged;
    end;
  end;
  if inv.state = InvWriteWait then
    inv.state := InvPending;
  end;
end;

procedure CompleteParked();
var
  word: Word;
begin
  for p: Pipe do
    alias parked: fill.parked[p] do
      if parked.valid then
        word := fill.data;
        if KeepParkedCapture then
          word := Overlay(word, parked.forwardMask, parked.forwardData);
        end;
        assert LoadValueOk(fill.line, parked.start, fill.acceptedAt, word)
               "parked load returned a wrong value";
      end;
      ClearParked(parked);
    end;
  end;
end;

-- Start state

startstate "reset"
  tagValid := false;
  undefine tagLine;
  undefine installedAt;
  for b: Lane do
    arrayData[b] := 0;
  end;
  for p: Pipe do
    for s: Stage do
      ClearSlot(pipe[p][s]);
    end;
    ClearSlot(replay[p]);
  end;
  for k: SbIndex do
    ClearStoreEntry(k);
  end;
  sbCount := 0;
  undefine commit;
  commit.valid := false;
  ClearFill();
  undefine inv;
  inv.state := InvIdle;
  writeNext := WriteNone;
  undefine writeStore;
  present := PresentNone;
  undefine presentStore;
  undefine history;
  for x: Line do
    for b: Lane do
      l2Data[x][b] := 0;
      history[0][x][b] := 0;
    end;
  end;
  committed := 0;
  remote.done := false;
  undefine remote.at;
  sharer := false;
  undefine l2Position;
  l2Position[0] := 0;
  l2Count := 0;
endstartstate;

-- One clock cycle, with the inputs of the cycle as choices: a load on each
-- pipe (0 none, 1 line 0, 2 line 1), a store (0 none, 1 and 2 a lane of
-- line 0, 3 lane 0 of line 1), the L2 accepting the presented request, fill
-- data arriving, and the remote write. The L2 invalidates line 0 only for
-- that write and only while its directory lists this cache.
ruleset load0: 0..2; load1: 0..1; storeIn: 0..3; accept: boolean; beats: boolean;
        remoteIn: boolean do
rule "cycle"
  (load0 = 0 | (replay[0].kind = OpNone & !(exists s: Stage do pipe[0][s].kind = OpLoad end)
               & !fill.parked[0].valid))
  & (load1 = 0 | (replay[1].kind = OpNone & !(exists s: Stage do pipe[1][s].kind = OpLoad end)
               & !fill.parked[1].valid))
  & (storeIn = 0 | committed < StoreLimit)
  & (!accept | present != PresentNone)
  & (!beats | ((fill.state = FillOpen | fill.state = FillStopped) & fill.requested & !fill.arrived))
  & (!remoteIn | (!remote.done & (!sharer | inv.state = InvIdle)))
==>
var
  isWrite: boolean;
  tagWrite: boolean;
  k: SbIndex;
  word: Word;
  newWrite: WriteKind;
  newStore: StoreId;
  slot: Slot;
  storeLine: Line;
  storeMask: Mask;
begin
  -- Store-buffer capture in the first P1 cycle, held through any stall.
  -- Entries that have written or missed are left out.
  for p: Pipe do
    alias slot: pipe[p][1] do
      if (slot.kind = OpLoad | slot.kind = OpStore) & isundefined(slot.forwardMask[0]) then
        for b: Lane do
          slot.forwardMask[b] := false;
          for j: SbIndex do
            if sb[j].valid & sb[j].line = slot.line & sb[j].mask[b]
               & (sb[j].probe = NeedProbe | sb[j].probe = Probing | sb[j].probe = WriteWait)
               & (slot.kind = OpLoad | sb[j].id < slot.store) then
              slot.forwardMask[b] := true;
              slot.forwardData[b] := sb[j].data[b];
            end;
          end;
        end;
      end;
    end;
  end;

  -- Write cycle chosen one cycle ahead
  isWrite := writeNext != WriteNone;
  tagWrite := false;
  switch writeNext
  case WriteStore:
    if StoreIsValid(writeStore) then
      k := FindStore(writeStore);
      if sb[k].probe = WriteWait then
        assert tagValid & tagLine = sb[k].line "store written without its line";
        arrayData := sb[k].merged;
        sb[k].probe := Written;
        undefine sb[k].merged;
      end;
    end;
  case WriteInstallFirst:
    tagValid := false;
    undefine tagLine;
    undefine installedAt;
    arrayData := fill.data;
    tagWrite := true;
    fill.state := FillLastWrite;
  case WriteInstallLast:
    assert !fill.staleAfterInv "line installed after its invalidation was acknowledged";
    tagValid := true;
    tagLine := fill.line;
    installedAt := fill.acceptedAt;
    tagWrite := true;
  case WriteInv:
    tagValid := false;
    undefine tagLine;
    undefine installedAt;
    tagWrite := true;
  else
  end;

  if tagWrite then
    ReplayAll();
  end;

  if writeNext = WriteInstallLast then
    CompleteParked();
    ClearFill();
  end;
  if writeNext = WriteInv then
    if inv.line = 0 then
      sharer := false;
    end;
    inv.state := InvIdle;
    undefine inv.line;
    assert !tagValid "invalidation written with the line still valid";
  end;
  writeNext := WriteNone;
  undefine writeStore;

  -- P5: results and probe merges
  for p: Pipe do
    alias slot: pipe[p][5] do
      switch slot.kind
      case OpLoad:
        assert LoadValueOk(slot.line, slot.start, slot.floor,
                           Overlay(slot.data, slot.forwardMask, slot.forwardData))
               "load returned a wrong value";
        assert !slot.exact
               | ExactOk(slot.line, slot.start, slot.afterRemote,
                         Overlay(slot.data, slot.forwardMask, slot.forwardData))
               "load that hit without replay saw a store after its request";
      case OpStore:
        k := FindStore(slot.store);
        if slot.hit then
          word := Overlay(slot.data, slot.forwardMask, slot.forwardData);
          sb[k].merged := Overlay(word, sb[k].mask, sb[k].data);
          sb[k].probe := WriteWait;
        else
          sb[k].probe := Missed;
        end;
      else
      end;
      ClearSlot(slot);
    end;
  end;

  -- P4: corrected words are registered whatever the front does
  for p: Pipe do
    pipe[p][5] := pipe[p][4];
    ClearSlot(pipe[p][4]);
  end;

  if !isWrite then
    -- P3: data read
    for p: Pipe do
      alias slot: pipe[p][3] do
        if slot.kind = OpLoad | slot.kind = OpStore then
          slot.data := arrayData;
        end;
        if slot.kind = OpLoad then
          slot.floor := installedAt;
        end;
        -- a store hit takes its outcome here and may go to the L2
        if slot.kind = OpStore then
          sb[FindStore(slot.store)].probeFinished := true;
        end;
      end;
      pipe[p][4] := pipe[p][3];
      ClearSlot(pipe[p][3]);
    end;

    -- P2: tag compare, fill-buffer match
    for p: Pipe do
      alias slot: pipe[p][2] do
        if slot.kind != OpNone then
          assert slot.tagCaptured "P2 used a tag output that was not captured";
        end;
        switch slot.kind
        case OpLoad:
          if !slot.hit then
            -- A load with a capture may hold stores that reach the L2 after
            -- a presented miss, so it goes round again and compares anew.
            if (FillOpenFor(slot.line) | FillInstallingFor(slot.line))
               & !(fill.asked & (slot.forwardMask[0] | slot.forwardMask[1])) then
              fill.parked[p].valid := true;
              fill.parked[p].start := slot.start;
              if KeepParkedCapture then
                fill.parked[p].forwardMask := slot.forwardMask;
                fill.parked[p].forwardData := slot.forwardData;
              end;
              ClearSlot(slot);
            elsif fill.state = FillIdle then
              fill.state := FillOpen;
              fill.line := slot.line;
              fill.asked := false;
              fill.requested := false;
              fill.arrived := false;
              fill.storeMask[0] := false;
              fill.storeMask[1] := false;
              fill.staleAfterInv := false;
              fill.parked[p].valid := true;
              fill.parked[p].start := slot.start;
              if KeepParkedCapture then
                fill.parked[p].forwardMask := slot.forwardMask;
                fill.parked[p].forwardData := slot.forwardData;
              end;
              ClearSlot(slot);
            else
              -- stopped or busy entry: the load goes round again
              replay[p] := slot;
              replay[p].tagCaptured := false;
              replay[p].exact := false;
              undefine replay[p].forwardMask;
              undefine replay[p].forwardData;
              undefine replay[p].hit;
              ClearSlot(slot);
            end;
          end;
        case OpStore:
          k := FindStore(slot.store);
          if !slot.hit then
            if FillOpenFor(sb[k].line) then
              for b: Lane do
                if sb[k].mask[b] then
                  fill.data[b] := sb[k].data[b];
                  fill.storeMask[b] := true;
                end;
              end;
              sb[k].probe := Merged;
              sb[k].probeFinished := true;
            elsif FillInstallingFor(sb[k].line) then
              -- The entry is closed to stores once its install probe has
              -- issued, so the store probes again after the last tag write.
              sb[k].probe := NeedProbe;
            else
              sb[k].probe := Missed;
              sb[k].probeFinished := true;
            end;
            ClearSlot(slot);
          end;
        case OpInstall:
          -- gone if an invalidation stopped the entry meanwhile
          if fill.state = FillInstallProbe then
            fill.state := FillFirstWrite;
          end;
          ClearSlot(slot);
        case OpInv:
          -- Only an install whose first write is granted makes the
          -- invalidation wait. One still probing is abandoned.
          if slot.hit then
            inv.state := InvWriteWait;
          elsif (fill.state = FillFirstWrite | fill.state = FillLastWrite)
                & fill.line = slot.line then
            inv.state := InvPending;
          else
            if FillOpenFor(slot.line)
               | (fill.state = FillInstallProbe & fill.line = slot.line) then
              fill.state := FillStopped;
            end;
            if fill.state != FillIdle & fill.state != FillStopped & fill.line = slot.line then
              fill.staleAfterInv := true;
            end;
            assert !(tagValid & tagLine = slot.line) "invalidation acknowledged with the line valid";
            if slot.line = 0 then
              sharer := false;
            end;
            inv.state := InvIdle;
            undefine inv.line;
          end;
          ClearSlot(slot);
        else
        end;
      end;
      pipe[p][3] := pipe[p][2];
      ClearSlot(pipe[p][2]);
    end;

    -- P1: tag read and store-buffer capture
    for p: Pipe do
      alias slot: pipe[p][1] do
        if slot.kind != OpNone then
          slot.hit := tagValid & tagLine = slot.line;
          slot.tagCaptured := true;
        end;
      end;
      pipe[p][2] := pipe[p][1];
      ClearSlot(pipe[p][1]);
    end;

    -- P0: issue, replays first, probes only in pipe 0
    for p: Pipe do
      if replay[p].kind != OpNone then
        pipe[p][1] := replay[p];
        ClearSlot(replay[p]);
      end;
    end;
    if pipe[0][1].kind = OpNone then
      if fill.state = FillOpen & fill.arrived then
        pipe[0][1].kind := OpInstall;
        pipe[0][1].line := fill.line;
        fill.state := FillInstallProbe;
      elsif inv.state = InvPending then
        pipe[0][1].kind := OpInv;
        pipe[0][1].line := inv.line;
        inv.state := InvProbing;
      else
        for j: SbIndex do
          if pipe[0][1].kind = OpNone & sb[j].valid & sb[j].probe = NeedProbe then
            pipe[0][1].kind := OpStore;
            pipe[0][1].line := sb[j].line;
            pipe[0][1].store := sb[j].id;
            sb[j].probe := Probing;
            sb[j].probedOnce := true;
          end;
        end;
      end;
    end;
    if load0 != 0 & pipe[0][1].kind = OpNone then
      pipe[0][1].kind := OpLoad;
      pipe[0][1].line := load0 - 1;
      pipe[0][1].start := committed;
      pipe[0][1].exact := true;
      pipe[0][1].afterRemote := remote.done;
    end;
    if load1 != 0 & pipe[1][1].kind = OpNone then
      pipe[1][1].kind := OpLoad;
      pipe[1][1].line := load1 - 1;
      pipe[1][1].start := committed;
      pipe[1][1].exact := true;
      pipe[1][1].afterRemote := remote.done;
    end;
  end;

  -- Write scheduler, one cycle ahead
  newWrite := WriteNone;
  if fill.state = FillFirstWrite then
    newWrite := WriteInstallFirst;
  elsif fill.state = FillLastWrite then
    newWrite := WriteInstallLast;
  elsif inv.state = InvWriteWait then
    newWrite := WriteInv;
  else
    for j: SbIndex do
      if newWrite = WriteNone & sb[j].valid & sb[j].probe = WriteWait then
        newWrite := WriteStore;
        newStore := sb[j].id;
      end;
    end;
  end;
  writeNext := newWrite;
  if newWrite = WriteStore then
    writeStore := newStore;
  end;

  -- L2 requests, one presented at a time
  if accept then
    switch present
    case PresentStore:
      k := FindStore(presentStore);
      l2Data[sb[k].line] := Overlay(l2Data[sb[k].line], sb[k].mask, sb[k].data);
      sb[k].sent := true;
      l2Count := l2Count + 1;
      for s: StoreId do
        if s >= sb[k].id & s <= sb[k].last then
          l2Position[s] := l2Count;
        end;
      end;
    case PresentMiss:
      fill.fillData := l2Data[fill.line];
      fill.requested := true;
      fill.acceptedAt := l2Count;
      if fill.line = 0 then
        sharer := true;
      end;
    else
    end;
    present := PresentNone;
    undefine presentStore;
  end;
  if present = PresentNone then
    for j: SbIndex do
      if present = PresentNone & sb[j].valid & sb[j].probeFinished & !sb[j].sent then
        if j = 0 | sb[j - 1].sent then
          present := PresentStore;
          presentStore := sb[j].id;
        end;
      end;
    end;
    -- A miss waits for every store to its line in the buffer, probed or not
    if present = PresentNone & (fill.state = FillOpen | fill.state = FillStopped) & !fill.asked
       & !(exists j: SbIndex do
             sb[j].valid & sb[j].line = fill.line & !sb[j].sent
           end) then
      present := PresentMiss;
      fill.asked := true;
      fill.storeMask[0] := false;
      fill.storeMask[1] := false;
    end;
  end;

  -- Fill data; stores merged after the miss was presented win
  if beats then
    for b: Lane do
      if !fill.storeMask[b] then
        fill.data[b] := fill.fillData[b];
      end;
    end;
    undefine fill.fillData;
    fill.arrived := true;
  end;

  -- A stopped entry installs nothing, but its parked loads take its data
  if fill.state = FillStopped & fill.arrived then
    CompleteParked();
    ClearFill();
  end;

  -- Free finished store-buffer entries, oldest first
  while sbCount > 0 & sb[0].sent
        & (sb[0].probe = Written | sb[0].probe = Missed | sb[0].probe = Merged) do
    for j: SbIndex do
      if j < SbDepth - 1 then
        sb[j] := sb[j + 1];
      end;
    end;
    ClearStoreEntry(SbDepth - 1);
    sbCount := sbCount - 1;
  end;

  -- Remote write, with an invalidation when the directory lists this cache
  if remoteIn then
    l2Data[0][0] := RemoteValue;
    l2Count := l2Count + 1;
    l2Position[RemoteValue] := l2Count;
    remote.done := true;
    remote.at := committed;
    if sharer then
      inv.state := InvPending;
      inv.line := 0;
    end;
  end;

  -- Registered store enters the buffer, merging into the youngest entry
  -- when that entry holds the same doubleword and has not started its probe
  if commit.valid then
    if sbCount > 0 & sb[sbCount - 1].line = commit.line & !sb[sbCount - 1].probedOnce then
      for b: Lane do
        if commit.mask[b] then
          sb[sbCount - 1].mask[b] := true;
          sb[sbCount - 1].data[b] := commit.id;
        end;
      end;
      sb[sbCount - 1].last := commit.id;
    else
      assert sbCount < SbDepth "store buffer overflow";
      alias e: sb[sbCount] do
        e.valid := true;
        e.id := commit.id;
        e.last := commit.id;
        e.line := commit.line;
        e.mask := commit.mask;
        for b: Lane do
          if commit.mask[b] then
            e.data[b] := commit.id;
          end;
        end;
        e.probe := NeedProbe;
        e.probedOnce := false;
        e.probeFinished := false;
        e.sent := false;
      end;
      sbCount := sbCount + 1;
    end;
    undefine commit;
    commit.valid := false;
  end;

  -- Store transfer at the port
  if storeIn != 0 then
    storeLine := storeIn / 3;
    storeMask[0] := storeIn != 2;
    storeMask[1] := storeIn = 2;
    committed := committed + 1;
    history[committed] := history[committed - 1];
    for b: Lane do
      if storeMask[b] then
        history[committed][storeLine][b] := committed;
      end;
    end;
    commit.valid := true;
    commit.id := committed;
    commit.line := storeLine;
    commit.mask := storeMask;
  end;
endrule;
endruleset;

-- Properties

invariant "array never older than the L2 without an invalidation on its way"
  ArrayCurrent();

invariant "one install at a time"
  (fill.state != FillFirstWrite & fill.state != FillLastWrite)
  | !(exists p: Pipe do exists s: Stage do pipe[p][s].kind = OpInstall end end);

invariant "store buffer in order and within depth"
  forall j: SbIndex do
    !sb[j].valid | j < sbCount
  end;
