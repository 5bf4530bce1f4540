-- window entries, PEs, slots and address ranges at the smallest colliding size
const
  ENTRY_COUNT: 3;
  SLOT_COUNT: 4;
  RANGE_COUNT: 2;

  -- a negative case in tests/cases switches this off
  STALE_BEFORE_READY: true;

type
  Entry: scalarset(ENTRY_COUNT);
  Range: scalarset(RANGE_COUNT);
  Pe: 0..2;
  PeType: 0..1;
  Slot: 0..SLOT_COUNT-1;

  Task: record
    pe_type: PeType;
    in0: Range;
    out: Range;
  end;

  EntryState: enum { Free, Waiting, Sent, Running };

  EntryRecord: record
    state: EntryState;
    task: Task;
    depend: array[Entry] of boolean;
    pe: Pe;
    in0_dma: boolean;
    in0_slot: Slot;
    out_slot: Slot;
  end;

  Buffer: record
    range: Range;
    slot: Slot;
  end;

  PeRecord: record
    enabled: boolean;
    ring: Slot;
    free: array[Slot] of boolean;
    last_out: Buffer;
    dma_pending: boolean;
    task: Entry;
    started: boolean;
    completion: Entry;
  end;

var
  entry: array[Entry] of EntryRecord;
  pe: array[Pe] of PeRecord;
  fence: Pe;
  sweeping: boolean;

  -- checker state, not design state
  wait: array[Entry] of array[Entry] of boolean;
  held: array[Pe] of Buffer;
  held_current: array[Pe] of boolean;
  stale: array[Pe] of boolean;
  resets_left: 0..1;

function pe_type(p: Pe): PeType;
begin
  return p = 2 ? 1 : 0;
end;

function conflict(n: Task; e: Task): boolean;
begin
  -- read after write
  if n.in0 = e.out then
    return true;
  end;

  -- write after read
  if n.out = e.in0 then
    return true;
  end;

  -- write after write
  return n.out = e.out;
end;

-- the ordering rule as specified, kept apart from the design's comparators
function hazard(n: Task; e: Task): boolean;
begin
  return n.in0 = e.out | n.out = e.in0 | n.out = e.out;
end;

function assigned(i: Entry): boolean;
begin
  return entry[i].state = Sent | entry[i].state = Running;
end;

function idle(p: Pe): boolean;
begin
  return !exists i: Entry do assigned(i) & entry[i].pe = p end;
end;

function usable(p: Pe; t: PeType): boolean;
begin
  return pe_type(p) = t & pe[p].enabled & idle(p);
end;

function ready(i: Entry): boolean;
begin
  return entry[i].state = Waiting & forall j: Entry do !entry[i].depend[j] end;
end;

function finished(j: Entry): boolean;
var p: Pe;
begin
  if entry[j].state != Running then
    return false;
  end;
  p := entry[j].pe;
  return isundefined(pe[p].task) | pe[p].task != j;
end;

function next_slot(s: Slot): Slot;
begin
  return s = SLOT_COUNT - 1 ? 0 : s + 1;
end;

-- a hit is used only if the run placed for the output stays clear of it
function hit_allowed(i: Entry; p: Pe): boolean;
var in0: Range;
begin
  in0 := entry[i].task.in0;
  if !usable(p, entry[i].task.pe_type) then
    return false;
  end;
  if isundefined(pe[p].last_out.range) then
    return false;
  end;
  if pe[p].last_out.range != in0 then
    return false;
  end;
  return pe[p].ring != pe[p].last_out.slot;
end;

procedure take_slot(p: Pe; s: Slot);
begin
  assert pe[p].free[s] "slot owned twice";
  pe[p].free[s] := false;
end;

procedure overwrite(p: Pe; s: Slot);
begin
  if !isundefined(held[p].slot) then
    if held[p].slot = s then
      undefine held[p];
      undefine held_current[p];
    end;
  end;
end;

-- an idle PE is rotated so that its last output sits in slot 0, since only
-- slot distances matter; this keeps the state count small
procedure normalise(p: Pe);
var shift: Slot;
begin
  if !idle(p) then
    return;
  end;
  if isundefined(pe[p].last_out.range) then
    pe[p].ring := 0;
    undefine held[p];
    undefine held_current[p];
    return;
  end;

  shift := pe[p].last_out.slot;
  pe[p].ring := (pe[p].ring + SLOT_COUNT - shift) % SLOT_COUNT;
  pe[p].last_out.slot := 0;
  if !isundefined(held[p].slot) then
    assert held[p].slot = shift & held[p].range = pe[p].last_out.range "idle PE holds another buffer";
    held[p].slot := 0;
  end;
end;

procedure free_entry(i: Entry);
begin
  undefine entry[i];
  entry[i].state := Free;
  for j: Entry do
    entry[i].depend[j] := false;
    entry[j].depend[i] := false;
    wait[i][j] := false;
    wait[j][i] := false;
  end;
end;

-- a PE reads its inputs once it holds the message and every DMA transfer
procedure start(p: Pe);
var i: Entry;
begin
  if isundefined(pe[p].task) | pe[p].dma_pending then
    return;
  end;
  i := pe[p].task;
  assert forall j: Entry do !wait[i][j] end "task started before a task it depends on completed";

  if !entry[i].in0_dma then
    assert !isundefined(held[p].slot) "in0 overwritten before use";
    assert held[p].range = entry[i].task.in0 & held[p].slot = entry[i].in0_slot "in0 not in the named slot";
    assert held_current[p] "in0 not current";
  end;

  overwrite(p, entry[i].out_slot);
  pe[p].started := true;
end;

startstate "reset"
begin
  for i: Entry do
    free_entry(i);
  end;
  for p: Pe do
    undefine pe[p];
    pe[p].enabled := true;
    pe[p].ring := 0;
    for s: Slot do
      pe[p].free[s] := true;
    end;
    pe[p].dma_pending := false;
    pe[p].started := false;
    undefine held[p];
    undefine held_current[p];
    stale[p] := false;
  end;
  undefine fence;
  sweeping := false;
  resets_left := 1;
end;

-- admission
ruleset i: Entry; t: PeType; in0: Range; out: Range do
  rule "admit"
    entry[i].state = Free & !sweeping
  ==>
  begin
    entry[i].state := Waiting;
    entry[i].task.pe_type := t;
    entry[i].task.in0 := in0;
    entry[i].task.out := out;

    for j: Entry do
      if j != i & entry[j].state != Free then
        entry[i].depend[j] := conflict(entry[i].task, entry[j].task);
        wait[i][j] := hazard(entry[i].task, entry[j].task) & !finished(j);
      end;
    end;
  end;
end;

-- dispatch; the directory is a hint, so its answer may name any PE or none
ruleset i: Entry; hint: Pe; lookup: boolean do
  rule "dispatch"
    ready(i) & !sweeping &
    exists p: Pe do usable(p, entry[i].task.pe_type) end
  ==>
  var p: Pe; hit: boolean; ptr: Slot;
  begin
    hit := lookup & hit_allowed(i, hint);
    if hit then
      p := hint;
    else
      for q: Pe do
        if isundefined(p) & usable(q, entry[i].task.pe_type) then
          p := q;
        end;
      end;
    end;

    -- slots from the ring pointer
    ptr := pe[p].ring;
    if hit then
      entry[i].in0_slot := pe[p].last_out.slot;
      take_slot(p, entry[i].in0_slot);
    else
      entry[i].in0_slot := ptr;
      take_slot(p, ptr);
      ptr := next_slot(ptr);
    end;
    entry[i].out_slot := ptr;
    take_slot(p, ptr);
    pe[p].ring := next_slot(ptr);

    entry[i].state := Sent;
    entry[i].pe := p;
    entry[i].in0_dma := !hit;
    pe[p].dma_pending := !hit;
  end;
end;

-- link handshake
ruleset p: Pe do
  rule "dispatch taken"
    exists i: Entry do entry[i].state = Sent & entry[i].pe = p end
  ==>
  begin
    assert isundefined(pe[p].task) "dispatch to a busy PE";
    for i: Entry do
      if entry[i].state = Sent & entry[i].pe = p then
        entry[i].state := Running;
        pe[p].task := i;
        pe[p].started := false;
      end;
    end;
    start(p);
  end;
end;

-- DMA delivery, in either order against the dispatch message
ruleset p: Pe do
  rule "dma delivered"
    pe[p].dma_pending
  ==>
  var found: boolean;
  begin
    found := false;
    for i: Entry do
      if assigned(i) & entry[i].pe = p then
        found := true;
        overwrite(p, entry[i].in0_slot);
      end;
    end;
    assert found "DMA for a PE with no task";
    pe[p].dma_pending := false;
    start(p);
  end;
end;

-- PE writes its output, then completes
ruleset p: Pe do
  rule "pe complete"
    pe[p].started & isundefined(pe[p].completion)
  ==>
  var i: Entry; out: Range;
  begin
    i := pe[p].task;
    out := entry[i].task.out;
    for j: Entry do
      wait[j][i] := false;
    end;

    for q: Pe do
      if !isundefined(held[q].range) then
        if held[q].range = out then
          held_current[q] := false;
        end;
      end;
    end;
    held[p].range := out;
    held[p].slot := entry[i].out_slot;
    held_current[p] := true;

    pe[p].completion := i;
    stale[p] := false;
    undefine pe[p].task;
    pe[p].started := false;
  end;
end;

-- completion taken, or dropped when it names no entry running on that PE
ruleset p: Pe do
  rule "completion"
    !isundefined(pe[p].completion)
  ==>
  var i: Entry; out: Range;
  begin
    i := pe[p].completion;
    if entry[i].state = Running & entry[i].pe = p then
      assert !stale[p] "stale completion taken";
      out := entry[i].task.out;

      -- slot free
      pe[p].free[entry[i].in0_slot] := true;
      pe[p].free[entry[i].out_slot] := true;

      -- last output of every PE
      for q: Pe do
        if q != p & !isundefined(pe[q].last_out.range) then
          if pe[q].last_out.range = out then
            undefine pe[q].last_out;
          end;
        end;
      end;
      pe[p].last_out.range := out;
      pe[p].last_out.slot := entry[i].out_slot;

      free_entry(i);
      for q: Pe do
        normalise(q);
      end;
    end;
    undefine pe[p].completion;
    stale[p] := false;
  end;
end;

-- register port writes to PE_ENABLE, one type-0 PE at a time
ruleset p: Pe do
  rule "fence"
    isundefined(fence) & pe[p].enabled &
    exists q: Pe do q != p & pe_type(q) = pe_type(p) & pe[q].enabled end
  ==>
  begin
    pe[p].enabled := false;
    if !sweeping then
      fence := p;
    end;
  end;

  rule "enable"
    isundefined(fence) & !pe[p].enabled
  ==>
  begin
    pe[p].enabled := true;
  end;
end;

rule "fence acknowledge"
  !isundefined(fence) &
  !exists i: Entry do entry[i].state = Sent & entry[i].pe = fence end
==>
begin
  undefine fence;
end;

-- core reset alone, with completions still on the links
rule "core reset"
  resets_left > 0
==>
begin
  for i: Entry do
    free_entry(i);
  end;
  for p: Pe do
    pe[p].ring := 0;
    undefine pe[p].last_out;
    pe[p].dma_pending := false;
    undefine pe[p].task;
    pe[p].started := false;
    stale[p] := !isundefined(pe[p].completion);
    undefine held[p];
    undefine held_current[p];
  end;
  undefine fence;
  sweeping := true;
  resets_left := 0;
end;

-- memory sweep after reset; old completions must be gone before it ends
rule "sweep done"
  sweeping &
  (!STALE_BEFORE_READY | forall p: Pe do isundefined(pe[p].completion) end)
==>
begin
  for p: Pe do
    for s: Slot do
      pe[p].free[s] := true;
    end;
  end;
  sweeping := false;
end;

invariant "one task per PE"
  forall i: Entry do forall j: Entry do
    (i != j & assigned(i) & assigned(j)) -> entry[i].pe != entry[j].pe
  end end;

invariant "free mask matches the running tasks"
  sweeping |
  forall p: Pe do forall s: Slot do
    !pe[p].free[s] ->
      exists i: Entry do
        assigned(i) & entry[i].pe = p &
        (entry[i].in0_slot = s | entry[i].out_slot = s)
      end
  end end;

invariant "dependency only on live entries"
  forall i: Entry do forall j: Entry do
    entry[i].depend[j] -> (entry[i].state != Free & entry[j].state != Free)
  end end;

invariant "no message for a fenced PE after the acknowledge"
  forall p: Pe do
    (!pe[p].enabled & (isundefined(fence) | fence != p)) ->
      !exists i: Entry do entry[i].state = Sent & entry[i].pe = p end
  end;

liveness "fence completes"
  isundefined(fence);

liveness "window drains"
  forall i: Entry do entry[i].state = Free end;
