-- two entries keep the run under five minutes; three pass 15 million states
const
  ENTRY_COUNT: 2;
  PE_COUNT: 3;
  SLOT_COUNT: 3;
  RANGE_COUNT: 2;
  -- FIFO places, 5 a link and 6 for DMA in the design; each credit limit
  -- equals its depth, and with two entries only one place makes it bind
  LINK_DEPTH: 1;
  DMA_DEPTH: 1;

  -- a ready task passed over this often by woken tasks goes ahead of other
  -- ready tasks (8 in the design), and at URGENT_LIMIT ahead of woken tasks (13)
  PASS_LIMIT: 1;
  URGENT_LIMIT: 2;

  -- cycle in which disp_valid may rise at the latest, counted from cmpl_valid
  WAKEUP_LIMIT: 9;

  -- descriptor shapes: 8 for every type, in0 and out, or 4 for tasks that
  -- rewrite their input range, which still give every hazard and two
  -- independent tasks
  SHAPES: 4;

  -- a PE that has started raises cmpl_valid in the next cycle unless this is set
  PE_DELAY: false;

  -- the east links and the DMA port may hold ready low when these are set
  LINK_STALL: true;
  DMA_STALL: true;

  -- negative cases in tests/cases switch these off
  CREDIT_DMA: true;
  BYPASS_PENDING_FREE: true;
  CLEAR_ADMITTED_ROW: true;

type
  Entry: 0..ENTRY_COUNT-1;
  Pe: 0..PE_COUNT-1;
  PeType: 0..1;
  Slot: 0..SLOT_COUNT-1;
  Range: 0..RANGE_COUNT-1;
  Count: 0..ENTRY_COUNT+LINK_DEPTH+DMA_DEPTH;
  Cycle: 0..15;

  Task: record
    pe_type: PeType;
    in0: Range;
    out: Range;
  end;

  EntryState: enum { Free, Reserved, Valid, Selected, Queued, Running };

  EntryRecord: record
    state: EntryState;
    task: Task;
    depend: array[Entry] of boolean;
    older: array[Entry] of boolean;
    woken: boolean;
    passed: 0..URGENT_LIMIT;
    shortcut: Pe;
    pe: Pe;
    in0_dma: boolean;
    in0_slot: Slot;
    out_slot: Slot;
  end;

  Admit: record
    task: Task;
    entry: Entry;
  end;

  Completion: record
    tag: Entry;
    pe: Pe;
  end;

  Lookup: record
    entry: Entry;
    candidate: Pe;
  end;

  Place: record
    entry: Entry;
    pe: Pe;
    hit: boolean;
    slot: Slot;
    free: array[Slot] of boolean;
  end;

  Buffer: record
    range: Range;
    slot: Slot;
  end;

var
  -- admission
  a0: Task;
  a1: Admit;

  -- window
  entry: array[Entry] of EntryRecord;

  -- wake-up pipeline
  e0: array[PeType] of Completion;
  e2: Entry;
  e3: Lookup;
  e4: Place;

  -- output FIFOs, head first
  link: array[PeType] of array[0..LINK_DEPTH-1] of Entry;
  dma: array[0..DMA_DEPTH-1] of Entry;

  -- allocator and residency
  free_mask: array[Pe] of array[Slot] of boolean;
  pending_free: array[Pe] of array[Slot] of boolean;
  ring: array[Pe] of Slot;
  last_out: array[Pe] of Buffer;

  -- register port
  enabled: array[Pe] of boolean;
  fence: Pe;
  sweeping: boolean;

  -- PE array
  pe_task: array[Pe] of Entry;
  pe_dma: array[Pe] of boolean;
  pe_started: array[Pe] of boolean;

  -- checker state, not design state
  wait: array[Entry] of array[Entry] of boolean;
  finished: array[Entry] of boolean;
  held: array[Pe] of Buffer;
  held_current: array[Pe] of boolean;
  wake_cycle: array[Entry] of Cycle;
  stale: array[PeType] of boolean;
  resets_left: 0..1;

function pe_type(p: Pe): PeType;
begin
  return p = 2 ? 1 : 0;
end;

function conflict(n: Task; e: Task): boolean;
begin
  return n.in0 = e.out | n.out = e.in0 | n.out = e.out;
end;

-- the ordering rule as specified, kept apart from the design's comparators
function hazard(n: Task; e: Task): boolean;
begin
  return n.in0 = e.out | n.out = e.in0 | n.out = e.out;
end;

-- selection class: at the starvation bound while any task is urgent, woken
-- earlier, woken now, at the starvation bound, plain
function rank(i: Entry; woken_now: boolean; urgent: boolean): 0..4;
begin
  if entry[i].woken then
    return 1;
  elsif woken_now then
    return 2;
  elsif entry[i].passed >= PASS_LIMIT then
    return urgent ? 0 : 3;
  end;
  return 4;
end;

function live(i: Entry): boolean;
begin
  return entry[i].state != Free & entry[i].state != Reserved;
end;

function next_slot(s: Slot): Slot;
begin
  return s = SLOT_COUNT - 1 ? 0 : s + 1;
end;

function assigned(i: Entry): boolean;
begin
  return (entry[i].state = Selected | entry[i].state = Queued | entry[i].state = Running) &
         !isundefined(entry[i].pe);
end;

-- a PE is busy from its choice in E3 until E1 takes its completion
function busy(p: Pe): boolean;
begin
  return exists i: Entry do assigned(i) & entry[i].pe = p end;
end;

function usable(p: Pe; t: PeType): boolean;
begin
  return pe_type(p) = t & enabled[p] & !busy(p);
end;

function link_count(t: PeType): Count;
var n: Count;
begin
  n := 0;
  for k: 0..LINK_DEPTH-1 do
    if !isundefined(link[t][k]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function dma_count(): Count;
var n: Count;
begin
  n := 0;
  for k: 0..DMA_DEPTH-1 do
    if !isundefined(dma[k]) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- credits: free enabled PEs, link places and DMA places less the tasks in E2 to E4
function credit(t: PeType): boolean;
var pes: Count; unplaced: Count; flight: Count; all_flight: Count;
begin
  pes := 0;
  for p: Pe do
    if usable(p, t) then
      pes := pes + 1;
    end;
  end;

  unplaced := 0;
  flight := 0;
  all_flight := 0;
  for i: Entry do
    if entry[i].state = Selected then
      all_flight := all_flight + 1;
      if entry[i].task.pe_type = t then
        flight := flight + 1;
        if isundefined(entry[i].pe) then
          unplaced := unplaced + 1;
        end;
      end;
    end;
  end;

  if pes <= unplaced then
    return false;
  end;
  if link_count(t) + flight >= LINK_DEPTH then
    return false;
  end;
  return !CREDIT_DMA | DMA_DEPTH - dma_count() > all_flight;
end;

-- placed for the PE but not yet taken by it
function busy_sent(p: Pe): boolean;
begin
  return exists i: Entry do
    assigned(i) & entry[i].pe = p & entry[i].state != Running
  end;
end;

function ready_now(k: Entry; cleared: array[Entry] of boolean): boolean;
begin
  return entry[k].state = Valid &
         forall m: Entry do !entry[k].depend[m] | cleared[m] end;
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

-- runs are one slot long, so placement looks the same from every ring
-- position; an idle PE is rotated to ring position 0 to keep the state count small
procedure normalise(p: Pe);
var shift: Slot; mask: array[Slot] of boolean; pending: array[Slot] of boolean;
begin
  if busy(p) | ring[p] = 0 then
    return;
  end;
  shift := ring[p];
  for s: Slot do
    mask[s] := free_mask[p][s];
    pending[s] := pending_free[p][s];
  end;
  for s: Slot do
    free_mask[p][s] := mask[(s + shift) % SLOT_COUNT];
    pending_free[p][s] := pending[(s + shift) % SLOT_COUNT];
  end;
  ring[p] := 0;
  if !isundefined(last_out[p].slot) then
    last_out[p].slot := (last_out[p].slot + SLOT_COUNT - shift) % SLOT_COUNT;
  end;
  if !isundefined(held[p].slot) then
    held[p].slot := (held[p].slot + SLOT_COUNT - shift) % SLOT_COUNT;
  end;
end;

procedure free_entry(i: Entry);
begin
  undefine entry[i];
  entry[i].state := Free;
  undefine wake_cycle[i];
  finished[i] := false;
  for j: Entry do
    entry[i].depend[j] := false;
    entry[j].depend[i] := false;
    entry[i].older[j] := false;
    entry[j].older[i] := false;
    wait[i][j] := false;
    wait[j][i] := false;
  end;
end;

-- a PE reads its inputs once it holds the message and its DMA data
procedure start(p: Pe);
var i: Entry;
begin
  if isundefined(pe_task[p]) | pe_started[p] | !pe_dma[p] then
    return;
  end;
  i := pe_task[p];
  assert forall j: Entry do !wait[i][j] end "task started before a task it depends on completed";

  if !entry[i].in0_dma then
    assert !isundefined(held[p].slot) "in0 overwritten before use";
    assert held[p].range = entry[i].task.in0 & held[p].slot = entry[i].in0_slot "in0 not in the named slot";
    assert held_current[p] "in0 not current";
  end;

  assert entry[i].in0_slot != entry[i].out_slot "in0 and out share a slot";
  overwrite(p, entry[i].out_slot);
  pe_started[p] := true;
end;

procedure reset_core();
begin
  undefine a0;
  undefine a1;
  for i: Entry do
    free_entry(i);
  end;
  undefine e0;
  undefine e2;
  undefine e3;
  undefine e4;
  undefine link;
  undefine dma;
  for p: Pe do
    ring[p] := 0;
    for s: Slot do
      pending_free[p][s] := false;
    end;
    undefine pe_task[p];
    pe_dma[p] := false;
    pe_started[p] := false;
    undefine held[p];
    undefine held_current[p];
  end;
  undefine last_out;
  undefine fence;
  for t: PeType do
    stale[t] := false;
  end;
end;

startstate "reset"
begin
  reset_core();
  for p: Pe do
    enabled[p] := true;
    for s: Slot do
      free_mask[p][s] := true;
    end;
  end;
  sweeping := false;
  resets_left := 1;
end;

-- one rising edge of core_clk, with the port inputs of the cycle that it ends
--   shape: descriptor offered, 0 for none
--   done0: PE raising cmpl_valid on link 0, 2 for none
--   done1: PE 2 raising cmpl_valid on link 1
--   ready0, ready1, dma_ready: output handshakes
--   hint: the PE that the directory names for the task in E2, PE_COUNT for a miss
ruleset shape: 0..SHAPES; done0: 0..2; done1: boolean; ready0: boolean; ready1: boolean;
        dma_ready: boolean; hint: 0..PE_COUNT do
  rule "clock"
    !sweeping &
    (shape = 0 | isundefined(a0.pe_type)) &
    (done0 = 2 ? PE_DELAY | !(pe_started[0] | pe_started[1]) : pe_started[done0]) &
    (done1 ? pe_started[2] : PE_DELAY | !pe_started[2]) &
    (ready0 ? !isundefined(link[0][0]) : LINK_STALL | isundefined(link[0][0])) &
    (ready1 ? !isundefined(link[1][0]) : LINK_STALL | isundefined(link[1][0])) &
    (dma_ready ? !isundefined(dma[0]) : DMA_STALL | isundefined(dma[0])) &
    (hint = PE_COUNT | (!isundefined(e2) & isundefined(entry[e2].shortcut)))
  ==>
  var
    accepted: array[PeType] of boolean;
    cleared: array[Entry] of boolean;
    woken_now: array[Entry] of boolean;
    shortcut_now: array[Entry] of Pe;
    blocked: array[Entry] of boolean;
    passed_over: array[Entry] of boolean;
    select: Entry;
    next_e3: Lookup;
    next_e4: Place;
    returned: Entry;
    idle_write: Pe;
    row: array[Entry] of boolean;
    row_wait: array[Entry] of boolean;
    chosen: Entry;
    p: Pe;
    q: Pe;
    i: Entry;
    t: PeType;
    ptr: Slot;
    fresh: boolean;
    placed: boolean;
    rank_i: 0..4;
    rank_best: 0..4;
    urgent: boolean;
    done: 0..PE_COUNT;
  begin
    -- wake-up cycle count
    for k: Entry do
      if !isundefined(wake_cycle[k]) then
        if wake_cycle[k] < 15 then
          wake_cycle[k] := wake_cycle[k] + 1;
        end;
      end;
    end;

    -- E1: a completion is used only if its tag runs on its PE
    for l: PeType do
      accepted[l] := false;
      if !isundefined(e0[l].tag) then
        if entry[e0[l].tag].state = Running & entry[e0[l].tag].pe = e0[l].pe then
          assert !stale[l] "stale completion taken";
          accepted[l] := true;
        end;
      end;
    end;
    for k: Entry do
      cleared[k] := false;
      for l: PeType do
        if accepted[l] then
          if e0[l].tag = k then
            cleared[k] := true;
          end;
        end;
      end;
    end;

    -- E1: woken tasks, and the completing PE for a woken task that reads its output
    for k: Entry do
      woken_now[k] := false;
      if ready_now(k, cleared) & exists m: Entry do entry[k].depend[m] end then
        woken_now[k] := true;
        for l: PeType do
          if accepted[l] then
            if entry[k].depend[e0[l].tag] & entry[k].task.in0 = entry[e0[l].tag].task.out then
              shortcut_now[k] := e0[l].pe;
            end;
          end;
        end;
      end;
    end;

    -- E1: select one task with credit, by class and then by the age order,
    -- which holds wake order among woken tasks
    urgent := exists k: Entry do
                ready_now(k, cleared) & credit(entry[k].task.pe_type) & !entry[k].woken & !woken_now[k] &
                entry[k].passed = URGENT_LIMIT
              end;
    for k: Entry do
      blocked[k] := false;
      passed_over[k] := false;
      if ready_now(k, cleared) then
        if credit(entry[k].task.pe_type) then
          if isundefined(select) then
            select := k;
          else
            rank_i := rank(k, woken_now[k], urgent);
            rank_best := rank(select, woken_now[select], urgent);
            if rank_i < rank_best | (rank_i = rank_best & entry[k].older[select]) then
              select := k;
            end;
          end;
        else
          blocked[k] := true;
        end;
      end;
    end;
    if !isundefined(select) then
      if entry[select].woken | woken_now[select] then
        for k: Entry do
          if k != select & ready_now(k, cleared) & !blocked[k] &
             !entry[k].woken & !woken_now[k] then
            passed_over[k] := true;
          end;
        end;
      end;
    end;

    -- E2: directory lookup, or the completing PE for a woken task
    if !isundefined(e2) then
      next_e3.entry := e2;
      if !isundefined(entry[e2].shortcut) then
        next_e3.candidate := entry[e2].shortcut;
        undefine entry[e2].shortcut;
      elsif hint != PE_COUNT then
        next_e3.candidate := hint;
      end;
    end;

    -- E3: freshness check and PE choice, free-mask row read with bypass
    if !isundefined(e3.entry) then
      i := e3.entry;
      fresh := false;
      if !isundefined(e3.candidate) then
        q := e3.candidate;
        if usable(q, entry[i].task.pe_type) & !isundefined(last_out[q].range) then
          fresh := last_out[q].range = entry[i].task.in0 & ring[q] != last_out[q].slot;
        end;
      end;
      if fresh then
        p := q;
      else
        for r: Pe do
          if isundefined(p) & usable(r, entry[i].task.pe_type) then
            p := r;
          end;
        end;
      end;

      if isundefined(p) then
        assert exists r: Pe do pe_type(r) = entry[i].task.pe_type & !enabled[r] end "PE credit overdrawn";
        returned := i;
      else
        next_e4.entry := i;
        next_e4.pe := p;
        next_e4.hit := fresh;
        for s: Slot do
          next_e4.free[s] := free_mask[p][s] | (BYPASS_PENDING_FREE & pending_free[p][s]);
        end;
        if fresh then
          next_e4.slot := last_out[p].slot;
        end;
      end;
    end;

    -- free-mask write port: E4 write-back, else one waiting slot free
    if isundefined(e4.entry) then
      for r: Pe do
        if isundefined(idle_write) & exists s: Slot do pending_free[r][s] end then
          idle_write := r;
        end;
      end;
    end;

    -- A1: compare with every live entry, the row takes this edge's clears
    if !isundefined(a1.entry) then
      for j: Entry do
        row[j] := false;
        row_wait[j] := false;
        if j != a1.entry & live(j) then
          row[j] := conflict(a1.task, entry[j].task) & (!CLEAR_ADMITTED_ROW | !cleared[j]);
          row_wait[j] := hazard(a1.task, entry[j].task) & !finished[j];
        end;
      end;
    end;

    -- A0: free entry, one freed at this edge included
    if !isundefined(a0.pe_type) then
      for j: Entry do
        if isundefined(chosen) & (entry[j].state = Free | cleared[j]) then
          chosen := j;
        end;
      end;
    end;

    -- E4: run search from the ring pointer, masked write-back, FIFO room
    if !isundefined(e4.entry) then
      i := e4.entry;
      p := e4.pe;
      ptr := ring[p];
      if e4.hit then
        entry[i].in0_slot := e4.slot;
      else
        entry[i].in0_slot := ptr;
        ptr := next_slot(ptr);
      end;
      entry[i].out_slot := ptr;
      ring[p] := next_slot(ptr);
      entry[i].in0_dma := !e4.hit;
      assert e4.free[entry[i].in0_slot] & e4.free[entry[i].out_slot] "slot owned twice";
      for s: Slot do
        free_mask[p][s] := e4.free[s];
        pending_free[p][s] := false;
      end;
      free_mask[p][entry[i].in0_slot] := false;
      free_mask[p][entry[i].out_slot] := false;

      t := entry[i].task.pe_type;
      assert isundefined(link[t][LINK_DEPTH-1]) "link FIFO overflow";
      if entry[i].in0_dma then
        assert isundefined(dma[DMA_DEPTH-1]) "DMA FIFO overflow";
      end;
    end;
    if !isundefined(idle_write) then
      for s: Slot do
        free_mask[idle_write][s] := free_mask[idle_write][s] | pending_free[idle_write][s];
        pending_free[idle_write][s] := false;
      end;
    end;

    -- output handshakes
    for l: PeType do
      if (l = 0 & ready0) | (l = 1 & ready1) then
        i := link[l][0];
        p := entry[i].pe;
        assert isundefined(pe_task[p]) "dispatch to a busy PE";
        entry[i].state := Running;
        pe_task[p] := i;
        pe_started[p] := false;
        for k: 0..LINK_DEPTH-1 do
          if k = LINK_DEPTH-1 then
            undefine link[l][k];
          elsif isundefined(link[l][k+1]) then
            undefine link[l][k];
          else
            link[l][k] := link[l][k+1];
          end;
        end;
        start(p);
      end;
    end;
    if dma_ready then
      i := dma[0];
      p := entry[i].pe;
      overwrite(p, entry[i].in0_slot);
      pe_dma[p] := true;
      for k: 0..DMA_DEPTH-1 do
        if k = DMA_DEPTH-1 then
          undefine dma[k];
        elsif isundefined(dma[k+1]) then
          undefine dma[k];
        else
          dma[k] := dma[k+1];
        end;
      end;
      start(p);
    end;

    -- E4 edge: message and DMA command into their FIFOs
    -- the wake-up is measured for a message that reaches the port register,
    -- since one queued behind another waits only for the link
    if !isundefined(e4.entry) then
      i := e4.entry;
      t := entry[i].task.pe_type;
      placed := false;
      for k: 0..LINK_DEPTH-1 do
        if !placed & isundefined(link[t][k]) then
          link[t][k] := i;
          placed := true;
          if !isundefined(wake_cycle[i]) & k = 0 then
            assert wake_cycle[i] + 1 <= WAKEUP_LIMIT "wake-up over the limit";
          end;
        end;
      end;
      undefine wake_cycle[i];
      entry[i].state := Queued;
      pe_dma[entry[i].pe] := !entry[i].in0_dma;
      if entry[i].in0_dma then
        placed := false;
        for k: 0..DMA_DEPTH-1 do
          if !placed & isundefined(dma[k]) then
            dma[k] := i;
            placed := true;
          end;
        end;
      end;
    end;

    -- stage registers
    undefine e4;
    if !isundefined(next_e4.entry) then
      e4 := next_e4;
      entry[next_e4.entry].pe := next_e4.pe;
    end;
    if !isundefined(returned) then
      entry[returned].state := Valid;
      entry[returned].woken := false;
      entry[returned].passed := 0;
      undefine entry[returned].shortcut;
      undefine entry[returned].pe;
      undefine wake_cycle[returned];
      for k: Entry do
        if entry[k].state = Valid & k != returned then
          entry[k].older[returned] := true;
        end;
      end;
    end;
    undefine e3;
    if !isundefined(next_e3.entry) then
      e3.entry := next_e3.entry;
      if !isundefined(next_e3.candidate) then
        e3.candidate := next_e3.candidate;
      end;
    end;

    -- E1 edge: completions retire
    for l: PeType do
      if accepted[l] then
        i := e0[l].tag;
        p := e0[l].pe;
        for s: Slot do
          assert !pending_free[p][s] "second slot free before the first was written";
        end;
        pending_free[p][entry[i].in0_slot] := true;
        pending_free[p][entry[i].out_slot] := true;

        for r: Pe do
          if r != p & !isundefined(last_out[r].range) then
            if last_out[r].range = entry[i].task.out then
              if !isundefined(held[r].range) then
                if held[r].range = last_out[r].range & held[r].slot = last_out[r].slot then
                  undefine held[r];
                  undefine held_current[r];
                end;
              end;
              undefine last_out[r];
            end;
          end;
        end;
        last_out[p].range := entry[i].task.out;
        last_out[p].slot := entry[i].out_slot;

      end;
    end;
    for k: Entry do
      if cleared[k] then
        free_entry(k);
      end;
    end;

    -- E1 edge: woken flags and the selected task
    for k: Entry do
      if woken_now[k] then
        entry[k].woken := true;
        wake_cycle[k] := 1;
        if !isundefined(shortcut_now[k]) then
          entry[k].shortcut := shortcut_now[k];
        end;
      end;
      if blocked[k] then
        undefine wake_cycle[k];
      end;
      if passed_over[k] & entry[k].passed < URGENT_LIMIT then
        entry[k].passed := entry[k].passed + 1;
      end;
    end;

    -- E1 edge: a woken task becomes younger than every task not woken with it
    for k: Entry do
      if woken_now[k] then
        for j: Entry do
          if j != k & entry[j].state = Valid & !woken_now[j] then
            entry[k].older[j] := false;
            entry[j].older[k] := true;
          end;
        end;
      end;
    end;
    undefine e2;
    -- age and priority matter only among waiting tasks, so a selected
    -- task leaves the age order and comes back as the youngest
    if !isundefined(select) then
      entry[select].state := Selected;
      undefine entry[select].woken;
      undefine entry[select].passed;
      for k: Entry do
        entry[select].older[k] := false;
        entry[k].older[select] := false;
      end;
      e2 := select;
    end;

    -- A1 edge: row, state and age written
    if !isundefined(a1.entry) then
      i := a1.entry;
      entry[i].task := a1.task;
      for j: Entry do
        if row[j] then
          entry[i].depend[j] := true;
        end;
        wait[i][j] := row_wait[j];
        if j != i & entry[j].state = Valid then
          entry[j].older[i] := true;
        end;
      end;
      entry[i].state := Valid;
      entry[i].woken := false;
      entry[i].passed := 0;
      undefine a1;
    end;

    -- A0 edge
    if !isundefined(chosen) then
      a1.task := a0;
      a1.entry := chosen;
      entry[chosen].state := Reserved;
      undefine a0;
    end;
    if shape != 0 then
      a0.pe_type := (shape - 1) / (SHAPES / 2);
      a0.in0 := SHAPES = 8 ? ((shape - 1) / 2) % 2 : (shape - 1) % 2;
      a0.out := SHAPES = 8 ? (shape - 1) % 2 : a0.in0;
    end;

    -- PEs write their outputs and raise completions, E0 captures them
    undefine e0;
    for l: PeType do
      stale[l] := false;
      if l = 0 then
        done := done0 = 2 ? PE_COUNT : done0;
      else
        done := done1 ? 2 : PE_COUNT;
      end;
      if done != PE_COUNT then
        p := done;
        i := pe_task[p];
        finished[i] := true;
        for j: Entry do
          wait[j][i] := false;
        end;
        for r: Pe do
          if !isundefined(held[r].range) then
            if held[r].range = entry[i].task.out then
              held_current[r] := false;
            end;
          end;
        end;
        held[p].range := entry[i].task.out;
        held[p].slot := entry[i].out_slot;
        held_current[p] := true;
        e0[l].tag := i;
        e0[l].pe := p;
        undefine pe_task[p];
        pe_started[p] := false;
        pe_dma[p] := false;
      end;
    end;

    -- fence handshake
    if !isundefined(fence) then
      if !busy_sent(fence) then
        undefine fence;
      end;
    end;

    for r: Pe do
      normalise(r);
    end;
  end;
end;

-- PE_ENABLE writes reach the core between two edges, one type-0 PE fenced at a time
ruleset p: 0..1 do
  rule "fence"
    !sweeping & isundefined(fence) & enabled[0] & enabled[1]
  ==>
  begin
    enabled[p] := false;
    fence := p;
  end;
end;

rule "enable"
  !sweeping & isundefined(fence) & !(enabled[0] & enabled[1])
==>
begin
  enabled[0] := true;
  enabled[1] := true;
end;

-- core reset alone; a completion from before it may reach E0 in the first cycle after it
ruleset stale_tag: Entry; stale_pe: 0..PE_COUNT do
  rule "core reset"
    resets_left > 0 & (stale_pe != PE_COUNT | stale_tag = 0)
  ==>
  begin
    reset_core();
    if stale_pe != PE_COUNT then
      e0[pe_type(stale_pe)].tag := stale_tag;
      e0[pe_type(stale_pe)].pe := stale_pe;
      stale[pe_type(stale_pe)] := true;
    end;
    sweeping := true;
    resets_left := 0;
  end;
end;

-- free-mask and directory sweep; E1 drops the old completion meanwhile
rule "sweep done"
  sweeping
==>
begin
  for l: PeType do
    if !isundefined(e0[l].tag) then
      assert entry[e0[l].tag].state != Running "stale completion taken";
    end;
  end;
  undefine e0;
  for p: Pe do
    for s: Slot do
      free_mask[p][s] := true;
    end;
  end;
  sweeping := false;
end;

invariant "one task per PE"
  forall i: Entry do forall j: Entry do
    (i != j & assigned(i) & assigned(j)) -> entry[i].pe != entry[j].pe
  end end;

invariant "free mask matches the placed tasks"
  sweeping |
  forall p: Pe do forall s: Slot do
    (!free_mask[p][s] & !pending_free[p][s]) ->
      exists i: Entry do
        assigned(i) & entry[i].pe = p & !isundefined(entry[i].out_slot) &
        (entry[i].in0_slot = s | entry[i].out_slot = s)
      end
  end end;

invariant "dependency only on live entries"
  forall i: Entry do forall j: Entry do
    entry[i].depend[j] -> (live(i) & live(j))
  end end;

invariant "no message for a fenced PE after the acknowledge"
  forall p: Pe do
    (!enabled[p] & (isundefined(fence) | fence != p)) -> !busy_sent(p)
  end;
