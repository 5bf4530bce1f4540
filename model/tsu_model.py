#!/usr/bin/env python3
"""Transaction-level reference model of the Siltstone-TSU scheduler, and the bench's case generator."""

import argparse
import os
import random
import sys

WINDOW_ENTRIES = 32
SLOTS = 64
GRANULES_PER_SLOT = 8
PE_PER_TYPE = 8
TYPES = 4
WAKEUP_BASE = 5
WAKEUP_LIMIT = 9
STARVED_PASSES = 8
URGENT_PASSES = 13
LOOP_OVERHEAD = 7
ADDRESS_TOP = 1 << 20

ORDER = 1
EXCLUSIVE = 2

RAW = 1
WAR = 2
WAW = 4

HELD = 0
FENCE_STEPS = 24
ENABLE_STEPS = 10
SWEEP_BURST = 6
QUIET_GROUPS = range(8, 12)
QUIET_GROUPS_END = 12


def range_end(start, length):
    return start + length


def overlap(a, b):
    """Half-open ranges (start, length) overlap when each starts before the other ends."""
    return a[0] < range_end(*b) and b[0] < range_end(*a)


def slot_count(length):
    return (length + GRANULES_PER_SLOT - 1) // GRANULES_PER_SLOT


class Task:
    def __init__(self, ident, carrier, pe_type, in0, in1, out, kernel, params, duration, group, reserved):
        self.ident = ident
        self.carrier = carrier
        self.pe_type = pe_type
        self.in0 = in0
        self.in1 = in1
        self.out = out
        self.kernel = kernel
        self.params = params
        self.duration = duration
        self.group = group
        self.reserved = reserved
        self.in1_fields = in1 if in1 else (0, 1)

    def inputs(self):
        return [self.in0] + ([self.in1] if self.in1 else [])

    def descriptor(self):
        in1_start, in1_length = self.in1_fields
        word = self.in0[0]
        word |= (self.in0[1] - 1) << 20
        word |= in1_start << 27
        word |= (in1_length - 1) << 47
        word |= self.out[0] << 54
        word |= (self.out[1] - 1) << 74
        word |= (1 if self.in1 else 0) << 81
        word |= self.pe_type << 82
        word |= self.kernel << 84
        word |= self.params << 92
        word |= self.reserved << 124
        return word

    def message(self, tag, pe, in0_slot, in1_slot, out_slot, in0_dma, in1_dma):
        """The dispatch message that this task must produce for a given placement."""
        word = tag
        word |= pe << 6
        word |= self.kernel << 9
        word |= self.params << 17
        word |= in0_slot << 49
        word |= (self.in0[1] - 1) << 55
        word |= (in1_slot if self.in1 else 0) << 62
        word |= (self.in1_fields[1] - 1) << 68
        word |= out_slot << 75
        word |= (self.out[1] - 1) << 81
        word |= self.out[0] << 88
        word |= (1 if self.in1 else 0) << 108
        word |= in0_dma << 109
        word |= (in1_dma if self.in1 else 0) << 110
        return word


def decode_descriptor(word):
    field = lambda low, width: (word >> low) & ((1 << width) - 1)
    in1_used = field(81, 1)
    return {
        "in0": (field(0, 20), field(20, 7) + 1),
        "in1": (field(27, 20), field(47, 7) + 1) if in1_used else None,
        "out": (field(54, 20), field(74, 7) + 1),
        "pe_type": field(82, 2),
        "kernel": field(84, 8),
        "params": field(92, 32),
    }


def hazards(new, old):
    """Hazard kinds by which task new depends on task old, as a RAW/WAR/WAW mask."""
    kinds = 0
    if any(overlap(source, old.out) for source in new.inputs()):
        kinds |= RAW
    if any(overlap(new.out, source) for source in old.inputs()):
        kinds |= WAR
    if overlap(new.out, old.out):
        kinds |= WAW
    return kinds


def hazard_relation(tasks):
    """Pairs (later, earlier, kind, hazards) over the file order.

    Tasks of one carrier are admitted in order, so a later task that conflicts
    with an earlier one of its carrier is dispatched only after that one
    completes (ORDER).  Between carriers the admission order is free: either
    may depend on the other, so the two never run at the same time (EXCLUSIVE).
    The rules are symmetric, so one pair per conflict covers both orders.
    """
    pairs = []
    for later in tasks:
        for earlier in tasks[:later.ident]:
            kinds = hazards(later, earlier)
            if kinds:
                kind = ORDER if later.carrier == earlier.carrier else EXCLUSIVE
                pairs.append((later.ident, earlier.ident, kind, kinds))
    return pairs


def expected_rate(window, length):
    return window / (length + LOOP_OVERHEAD)


def selection_departures(woken, ready=(), start=1, lost=()):
    """Cycles in which disp_valid rises under the E1 selection rule, one selection a cycle.

    woken holds (completion cycle, age) for tasks that wait only on that
    completion, with an optional third field, the first cycle in which the
    task's type has credit. ready holds (age, passes) for ready tasks that are
    not woken and are eligible from the selection of cycle start. A lower age
    is an older task. Other types are taken to have credit, the selections of
    the cycles in lost are cancelled, and the task selected at the edge that
    ends cycle k leaves in cycle k + WAKEUP_BASE - 1.
    """
    credit = [task[2] if len(task) > 2 else task[0] + 1 for task in woken]
    woken = [list(task[:2]) for task in woken]
    ready = [list(task) for task in ready]
    woken_out = [None] * len(woken)
    ready_out = [None] * len(ready)
    cycle = min([c + 1 for c, _ in woken] + ([start] if ready else []))
    while None in woken_out or None in ready_out:
        if cycle in lost:
            cycle += 1
            continue
        present = [i for i, (c, _) in enumerate(woken)
                   if woken_out[i] is None and c + 1 <= cycle and credit[i] <= cycle]
        waiting = [i for i, _ in enumerate(ready) if ready_out[i] is None and cycle >= start]
        urgent = [i for i in waiting if ready[i][1] >= URGENT_PASSES]
        earlier = [i for i in present if woken[i][0] + 1 < cycle]
        newly = [i for i in present if woken[i][0] + 1 == cycle]
        starved = [i for i in waiting if STARVED_PASSES <= ready[i][1] < URGENT_PASSES]
        plain = [i for i in waiting if ready[i][1] < STARVED_PASSES]
        if urgent:
            ready_out[min(urgent + starved, key=lambda i: ready[i][0])] = cycle + WAKEUP_BASE - 1
        elif earlier or newly:
            pick = min(earlier, key=lambda i: tuple(woken[i])) if earlier else min(newly, key=lambda i: woken[i][1])
            woken_out[pick] = cycle + WAKEUP_BASE - 1
            for i in starved + plain:
                ready[i][1] += 1
        elif starved or plain:
            ready_out[min(starved or plain, key=lambda i: ready[i][0])] = cycle + WAKEUP_BASE - 1
        cycle += 1
    return woken_out, ready_out


def wakeup_departures(woken, starved=0):
    """Departures of woken tasks from one completion in cycle 0, behind ready tasks at their starvation bound."""
    departures, _ = selection_departures([(0, age) for age in range(starved, starved + woken)],
                                         [(age, STARVED_PASSES) for age in range(starved)])
    return departures


class Schedule:
    """Cycle model of the steady loop, for independent tasks of equal length.

    A task admitted at the end of cycle a is selected at a + 1 and its message
    is valid at a + 5.  Its completion in cycle c frees the entry at c + 1, the
    next task of the carriers is admitted at c + 2, and so on round the loop.
    """

    def __init__(self, tasks, window=WINDOW_ENTRIES):
        self.tasks = tasks
        self.window = window

    def run(self):
        queues = [[t for t in self.tasks if t.carrier == c] for c in range(4)]
        heads = [0] * 4
        entries_free = [0] * self.window
        pe_free = [0] * (TYPES * PE_PER_TYPE)
        turn = 0
        last_admit = -1
        carrier_last = [-2] * 4
        dispatches = []
        pending = sum(len(q) for q in queues)
        while pending:
            order = [(turn + k) % 4 for k in range(4)]
            candidates = [c for c in order if heads[c] < len(queues[c])]
            choice = None
            best = None
            for c in candidates:
                start = max(last_admit + 1, carrier_last[c] + 2 if self._backlog(c, heads, queues) else 0)
                if best is None or start < best:
                    best, choice = start, c
            task = queues[choice][heads[choice]]
            heads[choice] += 1
            pending -= 1
            entry = min(range(self.window), key=lambda e: entries_free[e])
            admit = max(best, entries_free[entry] + 1)
            pes = range(task.pe_type * PE_PER_TYPE, (task.pe_type + 1) * PE_PER_TYPE)
            pe = min(pes, key=lambda p: pe_free[p])
            valid = max(admit + WAKEUP_BASE, pe_free[pe] + WAKEUP_BASE)
            done = valid + task.duration
            pe_free[pe] = done
            entries_free[entry] = done + 1
            last_admit = admit
            carrier_last[choice] = admit
            turn = (choice + 1) % 4
            dispatches.append(valid)
        return sorted(dispatches)

    @staticmethod
    def _backlog(carrier, heads, queues):
        return len([c for c in range(4) if heads[c] < len(queues[c])]) == 1

    def steady_rate(self, skip=100, span=WINDOW_ENTRIES):
        """Tasks a cycle as span over the mean time between dispatches span apart.

        Dispatches come in bursts, one a loop for every entry, so a plain count
        over a window depends on where the window falls.  The mean over every
        start does not.
        """
        times = self.run()
        starts = range(skip, len(times) - skip - span)
        if not starts:
            return 0.0
        mean = sum(times[i + span] - times[i] for i in starts) / len(starts)
        return span / mean


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.tasks = []
        self.next_region = 0x00400
        self.scattered_regions = set()
        self.groups = {}

    def region(self):
        """A fresh 128-granule region that no other range of the case uses."""
        while self.next_region in self.scattered_regions:
            self.next_region += 128
        base = self.next_region
        self.next_region += 128
        if self.next_region >= ADDRESS_TOP - 256:
            raise ValueError(f"{self.name}: address space used up")
        return base

    def scattered_region(self, low=0x00400):
        """A fresh region at a random place at or above low, so that the high address bits vary."""
        for _ in range(1000):
            base = self.random.randrange(low, ADDRESS_TOP - 256, 128)
            if base >= self.next_region and base not in self.scattered_regions:
                self.scattered_regions.add(base)
                return base
        raise ValueError(f"{self.name}: no free region above {low:05x}")

    def fresh(self, length=None):
        length = length or self.random.randint(1, 128)
        base = self.region()
        return (base + self.random.randint(0, 128 - length), length)

    def scattered(self, length=None, low=0x00400):
        length = length or self.random.randint(1, 128)
        base = self.scattered_region(low)
        return (base + self.random.randint(0, 128 - length), length)

    def add(self, carrier, pe_type, in0=None, in1=False, out=None, duration=64, group=0, kernel=None):
        ident = len(self.tasks)
        in0 = in0 or self.fresh()
        if in1 is True:
            in1 = self.fresh()
        out = out or self.fresh()
        kernel = self.random.randint(0, 255) if kernel is None else kernel
        params = (self.random.randint(0, 0xFFFF) << 16) | ident
        task = Task(ident, carrier, pe_type, in0, in1 or None, out, kernel, params, duration, group,
                    self.random.randint(0, 15))
        if not task.in1:
            task.in1_fields = (self.random.randint(0, ADDRESS_TOP - 1), self.random.randint(1, 128))
        self.tasks.append(task)
        self.groups.setdefault(group, []).append(ident)
        return task

    def write(self, folder):
        pairs = hazard_relation(self.tasks)
        listed = {}
        for later, earlier, kind, kinds in pairs:
            listed.setdefault(later, []).append((earlier, kind, kinds))
            if kind == EXCLUSIVE:
                listed.setdefault(earlier, []).append((later, kind, kinds))
        flat = []
        lines = []
        for task in self.tasks:
            own = listed.get(task.ident, [])
            if len(own) > 255:
                raise ValueError(f"{self.name}: task {task.ident} has over 255 hazards")
            base = len(flat)
            flat.extend(own)
            only_order = bool(own) and all(kind == ORDER for _, kind, _ in own)
            word = task.descriptor()
            word |= task.carrier << 128
            word |= task.duration << 144
            word |= task.group << 160
            word |= (1 if only_order else 0) << 168
            word |= base << 176
            word |= len(own) << 192
            word |= slot_count(task.in0[1]) << 200
            word |= (slot_count(task.in1[1]) if task.in1 else 0) << 205
            word |= slot_count(task.out[1]) << 210
            lines.append(f"{word:064x}")
        pair_lines = [f"{(kinds << 18) | (kind << 16) | other:08x}" for other, kind, kinds in flat]
        message_lines = [f"{task.message(0, 0, 0, 0, 0, 0, 0):028x}" for task in self.tasks]
        header = f"// generated by model/tsu_model.py --cases from the case {self.name}; do not edit\n"
        with open(os.path.join(folder, f"{self.name}.tasks.hex"), "w") as stream:
            stream.write(header + "\n".join(lines) + "\n")
        with open(os.path.join(folder, f"{self.name}.messages.hex"), "w") as stream:
            stream.write(header + "\n".join(message_lines) + "\n")
        with open(os.path.join(folder, f"{self.name}.hazards.hex"), "w") as stream:
            stream.write(header + "\n".join(pair_lines or ["00000000"]) + "\n")
        info = [len(self.tasks), len(flat), WINDOW_ENTRIES, 64 + LOOP_OVERHEAD,
                int(1000 * expected_rate(WINDOW_ENTRIES, 64)), WAKEUP_LIMIT, WAKEUP_BASE,
                max(self.groups) + 1]
        with open(os.path.join(folder, f"{self.name}.info.hex"), "w") as stream:
            stream.write(header + "\n".join(f"{value:08x}" for value in info) + "\n")
        return len(self.tasks), len(flat)


def build_workload():
    case = Case("workload", 1)

    # steady phase, independent tasks of rotating types
    for index in range(240):
        for carrier in range(4):
            case.add(carrier, (index + carrier) % 4, in1=case.random.random() < 0.5, group=0)

    # chains within a carrier, light load
    for chain in range(16):
        carrier = chain % 4
        first_type = chain % 4
        previous = case.add(carrier, first_type, in1=case.random.random() < 0.5, group=1)
        for step in range(1, 5):
            pe_type = first_type if step % 2 else (first_type + step) % 4
            if step == 3:
                reader = previous.in0
                previous = case.add(carrier, pe_type, in0=previous.out, out=reader, group=1)
            else:
                previous = case.add(carrier, pe_type, in0=previous.out, in1=case.random.random() < 0.3, group=1)
        case.add(carrier, (first_type + 2) % 4, in0=previous.out, group=1)

    # mixed phase: hazards between carriers, inputs read by several tasks, ranges at the ends
    common_input = case.fresh(128)
    for index in range(48):
        carrier = index % 4
        pe_type = case.random.randrange(4)
        pick = index % 6
        if pick == 0:
            case.add(carrier, pe_type, in0=common_input, group=2, duration=40)
        elif pick == 1:
            target = case.tasks[-1]
            case.add((carrier + 1) % 4, pe_type, out=(target.out[0] + 3, 20), group=2, duration=40)
        elif pick == 2:
            target = case.tasks[-2]
            case.add((carrier + 2) % 4, pe_type, out=target.in0, group=2, duration=40)
        elif pick == 3:
            case.add(carrier, pe_type, in0=(ADDRESS_TOP - case.random.randint(1, 64), 128),
                     out=(index * 2, case.random.randint(1, 8)), group=2, duration=40)
        elif pick == 4:
            target = case.tasks[-1]
            case.add((carrier + 3) % 4, pe_type, in0=target.out, in1=True, group=2, duration=40)
        elif index % 12 == 5:
            case.add(carrier, pe_type, in0=(0, 1), out=(ADDRESS_TOP - 4, 16), group=2, duration=40)
        else:
            case.add(carrier, pe_type, in0=(0, 1), out=case.fresh(128), group=2, duration=40)

    # each hazard kind on each input, a long task and then a short one that must wait for it
    for carrier in range(4):
        for kind in range(5):
            first = case.add(carrier, kind % 4, in1=True, duration=60, group=2)
            part = lambda start_length, offset=0: (start_length[0] + offset, 4)
            if kind == 0:
                case.add(carrier, (kind + 1) % 4, in0=part(first.out, 2), duration=10, group=2)
            elif kind == 1:
                case.add(carrier, (kind + 1) % 4, in1=part(first.out), duration=10, group=2)
            elif kind == 2:
                case.add(carrier, (kind + 1) % 4, out=part(first.in0), duration=10, group=2)
            elif kind == 3:
                case.add(carrier, (kind + 1) % 4, out=part(first.in1), duration=10, group=2)
            else:
                case.add((carrier + 1) % 4, (kind + 1) % 4, out=part(first.out, 1), duration=10, group=2)
    return case


def build_loop():
    case = Case("loop", 2)

    # 31 held tasks and one of 64 cycles fill every PE and entry
    for index in range(31):
        case.add(index % 4, index % 4 if index < 28 else index - 28, duration=HELD, group=0)
    case.add(3, 3, duration=64, group=0)
    case.add(0, 3, duration=64, group=1)

    # one idle FFT engine for several ready FFT tasks
    for index in range(7):
        case.add(index % 4, 1, duration=HELD, group=2)
    for index in range(6):
        case.add(index % 4, 1, duration=20, in1=index % 2 == 0, group=3)
    return case


def build_backlog():
    case = Case("backlog", 3)

    # held tasks fill every PE and entry while a backlog builds behind them
    for group, carriers in ((0, [0]), (2, [1, 2])):
        for index in range(32):
            case.add(index % 4, index % 4, duration=HELD, group=group)
        for index in range(120 * len(carriers)):
            case.add(carriers[index % len(carriers)], (index // len(carriers) + index) % 4, duration=12,
                     group=group + 1)

    # largest tasks, for completions meeting allocations on every link
    for index in range(96):
        case.add(index % 4, index % 4, in0=case.fresh(128), in1=case.fresh(128), out=case.fresh(128),
                 duration=24, group=4)

    # each carrier streams alone while its backlog drains, so arrivals meet queue
    # reads and go through the staging register. The ranges are spread over the
    # whole address space.
    for carrier in range(4):
        group = 5 + 2 * carrier
        for index in range(32):
            case.add(index % 4, index % 4, duration=HELD, group=group)
        for index in range(48):
            case.add(carrier, (index + carrier) % 4, in0=case.scattered(), in1=case.scattered() if index % 2 else False,
                     out=case.scattered(), duration=12, group=group + 1)
    return case


def sweep_fillers():
    """Fillers of each type for the steps of the locality sweep.

    A step with n fillers of a type sends that type's producer to PE n of the
    type, and a step with f fillers in all admits its consumers into entries
    f + 1, f + 4, f + 7 and f + 10. The steps put a consumer into every entry
    from 1 to 30 and a producer onto every PE.
    """
    steps = [[len(range(pe_type, total, 4)) for pe_type in range(4)] for total in range(21)]
    return steps + [[7, 6, 0, 0], [6, 7, 0, 0], [0, 0, 7, 6], [0, 0, 6, 7]]


def build_locality():
    case = Case("locality", 4)

    # woken consumer takes the completing PE, one completion at a time and four in one cycle
    for group in (0, 7):
        for pe_type in range(4):
            producer = case.add(0, pe_type, duration=HELD, group=group)
            case.add(0, pe_type, in0=producer.out, in1=pe_type % 2 == 0, duration=24, group=group)

    # consumer sent after its producer completed: a directory hit
    producers = [case.add(1, pe_type, duration=24, group=1) for pe_type in range(4)]
    for producer in producers:
        case.add(1, producer.pe_type, in0=producer.out, in1=True, duration=24, group=2)

    # the producer's copy goes stale when another PE writes over it
    producer = case.add(2, 2, duration=24, group=3)
    case.add(2, 3, out=(producer.out[0], producer.out[1]), duration=24, group=4)
    case.add(2, 2, in0=producer.out, duration=24, group=5)

    # consumer runs that wrap round the scratchpad next to the buffer
    for index in range(12):
        pe_type = index % 4
        length = 64 + 8 * (index % 9)
        producer = case.add(3, pe_type, in0=case.fresh(128), in1=case.fresh(128),
                            out=case.fresh(length), duration=HELD, group=6)
        case.add(3, pe_type, in0=producer.out, in1=case.fresh(128), out=case.fresh(128 - 8 * (index % 5)),
                 duration=16, group=6)

    # sweep over entries and PEs
    # Fillers move each step's tasks to other entries and PEs. Per type, a held
    # producer wakes its consumer, and a later task writes the consumer's in1.
    # A task of another type then writes over the consumer's output, which lies
    # high in the address space, and a reader of that output must not be sent
    # to the stale copy.
    for step, counts in enumerate(sweep_fillers()):
        group = QUIET_GROUPS_END + 2 * step
        for pe_type, count in enumerate(counts):
            for _ in range(count):
                case.add(0, pe_type, duration=60, group=group)
        consumers = []
        for pe_type in range(4):
            producer = case.add(0, pe_type, in1=pe_type % 2 == 0, out=case.fresh(case.random.randint(1, 64)),
                                duration=HELD, group=group)
            high = case.scattered_region(0xF8000)
            consumer = case.add(0, pe_type, in0=producer.out, in1=case.fresh(case.random.randint(4, 32)),
                                out=(high + case.random.randint(0, 32), case.random.randint(1, 64)),
                                duration=16, group=group)
            case.add(0, (pe_type + 2) % 4, out=(consumer.in1[0], 4), duration=8, group=group)
            consumers.append(consumer)
        for consumer in consumers:
            case.add(0, (consumer.pe_type + 1) % 4, out=(consumer.out[0] + 1, consumer.out[1]), duration=16,
                     group=group + 1)
            case.add(0, consumer.pe_type, in0=consumer.out, out=case.fresh(8), duration=16, group=group + 1)

        # tasks admitted around each producer's completion, writing just above its output
        # The first writes the granule at the output's end where that granule lies
        # in the producer's own region. None overlaps the output, so the record
        # must stay fresh and the consumer must still take the producer's PE.
        for consumer in consumers:
            end = consumer.in0[0] + consumer.in0[1]
            for index in range(SWEEP_BURST):
                out = (end, 1) if index == 0 and end % 128 else case.fresh(8)
                case.add(1 + index % 2, (consumer.pe_type + 1) % 4, out=out, duration=8, group=group + 1)

    # quiet directory cases, run first after bring-up so that their sets are empty
    # Group 8 completes four producers in one cycle into one set, so four inserts
    # wait at once and fill ways 0 to 3. Group 10 fills another set one quiet
    # completion at a time, in the type order 2, 0, 3, 1. Groups 9 and 11 read
    # each output as in0 and must hit.
    for group, quiet_set, order, base in ((8, 0x5A, range(4), 0xC0000), (10, 0xA5, (2, 0, 3, 1), 0xC2000)):
        producers = []
        for way, pe_type in enumerate(order):
            length = (8, 20, 33, 64)[way] if group == 8 else 4 + 9 * way
            out = (base + 0x100 * (way + 1) + quiet_set, length)
            producers.append(case.add(pe_type, pe_type, in0=case.fresh(case.random.randint(1, 64)), out=out,
                                      duration=HELD if group == 8 else 24, group=group))
        for producer in producers:
            case.add(producer.pe_type, producer.pe_type, in0=producer.out,
                     in1=case.fresh(case.random.randint(1, 16)) if producer.pe_type % 2 == 0 else False,
                     out=case.fresh(case.random.randint(1, 16)), duration=16, group=group + 1)
    quiet = [task for task in case.tasks if task.group in QUIET_GROUPS]
    for task in case.tasks:
        if task.group not in QUIET_GROUPS and any(overlap(mine, theirs) for mine in [t.out for t in quiet]
                                                  for theirs in task.inputs() + [task.out]):
            raise ValueError(f"{case.name}: task {task.ident} touches a range of the quiet directory cases")
    return case


def build_wakeup():
    case = Case("wakeup", 5)

    # one completion wakes four tasks of four types
    producer = case.add(0, 0, duration=HELD, group=0)
    for pe_type in range(4):
        case.add(pe_type, pe_type, in0=(producer.out[0], producer.out[1]), duration=16, group=1)

    # four completions in one cycle, each waking one task
    producers = [case.add(pe_type, pe_type, duration=HELD, group=2) for pe_type in range(4)]
    for producer in producers:
        case.add(producer.carrier, (producer.pe_type + 1) % 4, in0=producer.out, duration=16, group=3)

    # one completion wakes five: two DSP, FFT, LDPC, channel estimator
    producer = case.add(1, 1, duration=HELD, group=4)
    for index, pe_type in enumerate([0, 0, 1, 2, 3]):
        case.add(index % 4, pe_type, in1=(producer.out[0], 8), duration=16, group=5)

    # woken LDPC chain against one independent ready LDPC task
    for index in range(7):
        case.add(index % 4, 2, duration=HELD, group=6)
    previous = case.add(0, 2, duration=8, group=7)
    for step in range(15):
        previous = case.add(0, 2, in0=previous.out, duration=8, group=7)
    case.add(1, 2, duration=8, group=8)

    # selection order over the whole window, on an empty window and one carrier
    # A held DSP task and eight held FFT tasks take entries 0 to 8. FFT tasks in
    # entries 9 to 31 either read the DSP task's output (woken by its completion)
    # or depend on nothing (plain). All are ready before an FFT engine frees.
    # Seven woken tasks leave the plain ones below the starvation bound, twelve
    # take them past it, and sixteen make them urgent after the thirteenth.
    selection_groups = ((9, {10, 12, 14, 17, 21, 26, 30}), (11, {9, 11, 13, 14, 16, 18, 20, 22, 25, 27, 29, 31}),
                        (31, {9, 10, 11, 13, 14, 15, 17, 18, 19, 21, 22, 24, 25, 27, 28, 30}))
    for group, woken in selection_groups:
        producer = case.add(0, 0, duration=HELD, group=group)
        for _ in range(PE_PER_TYPE):
            case.add(0, 1, duration=HELD, group=group)
        for entry in range(1 + PE_PER_TYPE, WINDOW_ENTRIES):
            case.add(0, 1, in0=producer.out if entry in woken else None, duration=8, group=group + 1)

    # one completion wakes six, one more than the selections that leave by cycle 9
    producer = case.add(2, 2, duration=HELD, group=13)
    for index, pe_type in enumerate([0, 0, 1, 1, 2, 3]):
        case.add(index % 4, pe_type, in0=producer.out, duration=16, group=14)

    # a ready channel estimator task at its starvation bound ahead of four woken tasks, then five
    # Every channel estimator runs a held task, so the plain task has no credit
    # until the first blocker completes, which the bench times so that the task
    # is eligible from the selection at the end of cycle -7. Eight producers
    # (DSP, FFT and LDPC) complete in cycles -8 to -1 and each wake one task.
    # Those eight selections pass the plain task over, so it takes the selection
    # after the completion in cycle 0, ahead of the tasks that this one wakes.
    for group, woken_types in ((15, [0, 1, 2, 3]), (17, [0, 0, 1, 2, 3])):
        starved_wakeup_groups(case, group, woken_types)

    # a plain channel estimator task waits for a PE while all eight run held tasks
    for index in range(PE_PER_TYPE):
        case.add(index % 4, 3, duration=HELD, group=19)
    case.add(0, 3, duration=16, group=20)

    # as groups 15 and 16, with the plain task eligible from cycle -6, so seven passes before cycle 1
    starved_wakeup_groups(case, 21, [0, 1, 2, 3])

    # one completion wakes five DSP tasks, which share one link
    producer = case.add(1, 1, duration=HELD, group=23)
    for index in range(5):
        case.add(index % 4, 0, in0=producer.out, duration=16, group=24)

    # two plain tasks at their starvation bound, a channel estimator and an LDPC task, ahead of four woken tasks
    # Two producers wake four tasks each, so that every group fits the window.
    starved_wakeup_groups(case, 25, [0, 1, 0, 3], plain_types=(3, 2), producer_count=2)

    # a completion wakes five tasks, and one in the next cycle wakes an older task
    # All are admitted on one carrier, the older task first.
    first = case.add(1, 1, duration=HELD, group=27)
    second = case.add(2, 2, duration=HELD, group=27)
    case.add(0, 2, in0=second.out, duration=16, group=28)
    for pe_type in [0, 0, 1, 2, 3]:
        case.add(0, pe_type, in0=first.out, duration=16, group=28)

    # a completion that wakes five tasks meets a stale completion in its cycle
    producer = case.add(1, 1, duration=HELD, group=29)
    for index, pe_type in enumerate([0, 0, 1, 2, 3]):
        case.add(index % 4, pe_type, in0=producer.out, duration=16, group=30)

    # bursts of five woken tasks back to back against one ready channel estimator task
    # Every channel estimator runs a held task until the first completes, so
    # that the ready task is eligible from the first burst's selections. Three
    # producers complete five cycles apart and each wake five tasks of the
    # other types, so woken tasks take every selection until the ready task
    # reaches 13 passes inside the third burst.
    for index in range(PE_PER_TYPE):
        case.add(index % 4, 3, duration=HELD, group=33)
    producers = [case.add(pe_type, pe_type, duration=HELD, group=33) for pe_type in range(3)]
    case.add(0, 3, duration=16, group=34)
    for producer in producers:
        for index, pe_type in enumerate([0, 1, 2, 0, 1]):
            case.add((index + 1) % 4, pe_type, in0=producer.out, duration=16, group=34)

    # A stale completion names a running task that the oldest of five woken
    # tasks also waits on, so the raw tags wake that task and its selection is
    # lost, and it leaves only after its second producer completes. All are
    # admitted on one carrier, the task with two producers first.
    producer = case.add(1, 1, duration=HELD, group=35)
    other = case.add(2, 2, duration=HELD, group=35)
    case.add(0, 0, in0=producer.out, in1=other.out, duration=16, group=36)
    for pe_type in [0, 1, 2, 3]:
        case.add(0, pe_type, in0=producer.out, duration=16, group=36)

    # as groups 27 and 28, with the older task in a higher entry than the five
    # Five short tasks hold the low entries while the older task is admitted,
    # and complete before the five are admitted into those entries.
    first = case.add(1, 1, duration=HELD, group=37)
    second = case.add(2, 2, duration=HELD, group=37)
    for index in range(5):
        case.add(0, index % 4, duration=4, group=38)
    case.add(0, 2, in0=second.out, duration=16, group=38)
    for pe_type in [0, 0, 1, 2, 3]:
        case.add(0, pe_type, in0=first.out, duration=16, group=39)

    # wake order over the whole window, with the tasks woken later older and in higher entries
    # Two held DSP tasks and eight held FFT tasks take entries 0 to 9. Tasks
    # of other types that run 96 cycles hold entries 10 to 20 while eleven FFT tasks that
    # read the second DSP task's output take entries 21 to 31. Those tasks
    # complete, and eleven FFT tasks that read the first DSP task's output
    # take entries 10 to 20. The first DSP task completes a cycle before the
    # second, so the younger tasks in the lower entries go first.
    first = case.add(0, 0, duration=HELD, group=40)
    second = case.add(0, 0, duration=HELD, group=40)
    for _ in range(PE_PER_TYPE):
        case.add(0, 1, duration=HELD, group=40)
    for index in range(11):
        case.add(0, (0, 2, 3)[index % 3], duration=96, group=41)
    for index in range(11):
        case.add(0, 1, in0=second.out, duration=8, group=41)
    for index in range(11):
        case.add(0, 1, in0=first.out, duration=8, group=42)

    # a DSP task woken 20 cycles before waits for a PE when a completion on DSP PE 0 wakes five channel estimator tasks
    # The DSP task has credit only from the cycle after the completion's E1,
    # and then goes ahead of four of the five as the task woken earlier.
    first_dsp = case.add(0, 0, duration=HELD, group=43)
    for _ in range(PE_PER_TYPE - 1):
        case.add(0, 0, duration=HELD, group=43)
    early = case.add(0, 1, duration=HELD, group=43)
    case.add(0, 0, in0=early.out, duration=16, group=44)
    for index in range(5):
        case.add(index % 4, 3, in0=first_dsp.out, duration=16, group=44)

    # an urgent DSP task pulls an older starved FFT task ahead of five woken LDPC tasks
    # Only DSP PE 0 and FFT PE 8 are enabled, and they run the first two
    # producers, so the FFT task and the younger DSP task wait for credit.
    # Woken channel estimator and LDPC tasks take every selection from the
    # DSP producer's completion on, so the DSP task counts 12 passes and the
    # FFT task, whose PE frees four cycles later, 8, when the LDPC producer
    # completes and wakes the five.
    producers = [case.add(pe_type, pe_type, duration=HELD, group=45) for pe_type in (0, 1, 3, 2)]
    case.add(0, 1, duration=16, group=46)
    case.add(0, 0, duration=16, group=46)
    for producer, count in zip(producers[:3], (4, 4, 5)):
        for index in range(count):
            case.add(index % 4, (3, 2)[index % 2], in0=producer.out, duration=4, group=46)
    for index in range(5):
        case.add(index % 4, 2, in0=producers[3].out, duration=16, group=46)

    # a stale completion names the entry on which the oldest raw-woken task waits, beside a valid one that wakes five
    # Ten held tasks take entries 0 to 9 on one carrier: the task in entry 7
    # runs on DSP PE 2 and the one in entry 9 on FFT PE 9. The oldest task
    # waits on entry 7 only, the five younger ones on entry 9 only.
    holders = [case.add(0, pe_type, duration=HELD, group=47) for pe_type in (0, 0, 2, 2, 3, 3, 3, 0, 1, 1)]
    case.add(0, 2, in0=holders[7].out, duration=16, group=48)
    for pe_type in [0, 0, 1, 2, 3]:
        case.add(0, pe_type, in0=holders[9].out, duration=16, group=48)

    # a task that reads a running FFT task's output is admitted at the edge that takes that task's completion
    # The FFT task also wakes five tasks of other types. The late task is of
    # the producer's type, so that only as a woken task would it take the
    # producer's PE.
    producer = case.add(0, 1, duration=HELD, group=49)
    for index, pe_type in enumerate([0, 0, 2, 3, 3]):
        case.add(index % 4, pe_type, in0=producer.out, duration=16, group=50)
    case.add(0, 1, in0=producer.out, duration=16, group=51)
    return case


def review_departures():
    """Departures of the wake-up cases 43 to 51 under the selection rule, from the completion in cycle 0.

    Each entry gives the woken tasks and the other tasks of the case, in the
    order of their ids in the case.
    """
    late_woken, _ = selection_departures([(-20, 0, 2)] + [(0, age) for age in range(1, 6)])
    urgent_woken, urgent_ready = selection_departures([(0, age) for age in range(2, 7)],
                                                      [(0, STARVED_PASSES), (1, URGENT_PASSES - 1)])
    stale_woken, _ = selection_departures([(0, age) for age in range(1, 6)], lost=(1,))
    admitted_woken, admitted_plain = selection_departures([(0, age) for age in range(5)], [(5, 0)], start=2)
    return {
        "wakeup_late_woken_cycles": (late_woken[1:], late_woken[:1]),
        "wakeup_urgent_older_cycles": (urgent_woken, urgent_ready),
        "wakeup_stale_oldest_cycles": (stale_woken, []),
        "wakeup_admitted_plain_cycles": (admitted_woken, admitted_plain),
    }


def starved_wakeup_groups(case, group, woken_types, plain_types=(3,), producer_count=8):
    """Blockers: one to free for each plain type, the producers, the last producer and fillers.

    Dependants: the plain tasks, the eight tasks that the producers wake (as
    many for each), and the tasks that the last producer wakes. Every PE of a
    plain type runs a held task, and the last producer is a channel estimator.
    """
    for pe_type in plain_types:
        case.add(pe_type, pe_type, duration=HELD, group=group)
    producer_types = [pe_type for pe_type in range(3) if pe_type not in plain_types]
    producers = [case.add(step % 4, producer_types[step % len(producer_types)], duration=HELD, group=group)
                 for step in range(producer_count)]
    last = case.add(3, 3, duration=HELD, group=group)
    for pe_type in plain_types:
        for index in range(PE_PER_TYPE - 1 - (pe_type == 3)):
            case.add(index % 4, pe_type, duration=HELD, group=group)
    for pe_type in plain_types:
        case.add(0, pe_type, duration=16, group=group + 1)
    for step in range(8):
        producer = producers[step * producer_count // 8]
        case.add((step + 1) % 4, producer_types[step % len(producer_types)], in0=producer.out, duration=16,
                 group=group + 1)
    for index, pe_type in enumerate(woken_types):
        case.add(index % 4, pe_type, in0=last.out, duration=16, group=group + 1)


def build_fence():
    case = Case("fence", 6)

    # fence sweep, one producer and one woken FFT task a step
    for step in range(FENCE_STEPS):
        producer = case.add(step % 4, 0, duration=HELD, group=2 * step)
        case.add(step % 4, 1, in0=producer.out, duration=16, group=2 * step + 1)

    # message waiting in a stalled link when its PE is fenced
    case.add(0, 1, duration=16, group=2 * FENCE_STEPS)

    # woken task whose input sits on a fenced PE
    producer = case.add(1, 1, duration=HELD, group=2 * FENCE_STEPS + 1)
    case.add(1, 1, in0=producer.out, duration=16, group=2 * FENCE_STEPS + 2)

    # FFT tasks that wait while the one enabled FFT engine runs a held task
    case.add(2, 1, duration=HELD, group=2 * FENCE_STEPS + 3)
    for step in range(ENABLE_STEPS):
        case.add(step % 4, 1, duration=16, group=2 * FENCE_STEPS + 4)
    return case


def build_stall():
    case = Case("stall", 7)
    for index in range(48):
        case.add(index % 4, index % 4 if index % 3 else 0, in1=index % 2 == 0, duration=24, group=0)
    for index in range(32):
        case.add(index % 4, (index * 3) % 4, in1=True, duration=24, group=1)
    for index in range(64):
        case.add(index % 4, case.random.randrange(4), in1=case.random.random() < 0.5, duration=20, group=2)

    # every link held not ready until its fifo is full
    for index in range(32):
        case.add(index % 4, (index // 4) % 4, in1=index % 3 == 0, duration=16, group=3)
    return case


def build_reset(name, seed, clock_stop=False):
    case = Case(name, seed)
    for index in range(80):
        case.add(index % 4, case.random.randrange(4), in1=index % 3 == 0, duration=32, group=0)

    # after the reset: a held task, its dependant, then more traffic
    held = case.add(0, 1, duration=HELD, group=1)
    case.add(1, 2, in0=held.out, duration=16, group=2)
    for index in range(40):
        case.add(index % 4, case.random.randrange(4), in1=index % 2 == 0, duration=24, group=3)
    for index in range(60):
        case.add(index % 4, case.random.randrange(4), in1=index % 2 == 1, duration=32, group=4)

    # two held producers and a task woken by each, completed on either side of the core clock stop
    if clock_stop:
        early = case.add(0, 0, duration=HELD, group=5)
        late = case.add(1, 2, duration=HELD, group=5)
        case.add(2, 1, in0=early.out, duration=16, group=6)
        case.add(3, 3, in0=late.out, duration=16, group=6)
    return case


def build_cases():
    return [build_workload(), build_loop(), build_backlog(), build_locality(), build_wakeup(),
            build_fence(), build_stall(), build_reset("core_reset", 8), build_reset("reg_reset", 9),
            build_reset("ref_reset", 10, clock_stop=True)]


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    for case in build_cases():
        count, pairs = case.write(folder)
        print(f"{case.name}: {count} tasks, {pairs} hazard entries")


def figures():
    workload = build_workload()
    steady = [t for t in workload.tasks if t.group == 0]
    rate = Schedule(steady).steady_rate()
    print(f"tasks_per_cycle bound {expected_rate(WINDOW_ENTRIES, 64):.3f} (entries / (L + {LOOP_OVERHEAD}))")
    print(f"tasks_per_cycle from the loop schedule {rate:.3f}")
    print(f"loop_cycles {64 + LOOP_OVERHEAD}")
    print(f"wakeup_cycles {max(wakeup_departures(1))} for one task, {max(wakeup_departures(5))} for five, "
          f"{max(wakeup_departures(4, starved=1))} for four behind a starved task")
    print(f"wakeup_six_woken_cycles {max(wakeup_departures(6))}")
    print(f"wakeup_starved_five_cycles {max(wakeup_departures(5, starved=1))}")
    print(f"wakeup_two_starved_cycles {max(wakeup_departures(4, starved=2))}")
    woken, _ = selection_departures([(0, age) for age in range(1, 6)] + [(1, 0)])
    print(f"wakeup_older_woken_cycles {max(woken[:5])} for the first five, {woken[5] - 1} for the older task")
    woken, ready = selection_departures([(start, start + age) for start in (0, 5, 10) for age in range(1, 6)],
                                        [(0, 0)])
    print(f"wakeup_urgent_burst_cycles {max(woken[10:]) - 10}, the ready task in cycle {ready[0]}")
    for name, (woken, others) in review_departures().items():
        print(f"{name} {max(woken + others)}, woken tasks {woken}, others {others}")
    print("backlog rates 0.5 (one carrier) and 1.0 (two carriers)")


def parse_range(text):
    if text == "-":
        return None
    start, length = text.split("+")
    return (int(start, 0), int(length, 0))


def selftest(path):
    """Each line of the file: new task ranges, old task ranges, expected hazards.

    Fields: in0 in1 out for each task as start+length (in1 may be '-'), then
    the expected mask as a list of RAW, WAR, WAW or 'none'.
    """
    failures = 0
    checked = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 7:
                print(f"{path}:{number}: expected 7 fields, found {len(fields)}")
                failures += 1
                continue
            new = Task(1, 0, 0, parse_range(fields[0]), parse_range(fields[1]), parse_range(fields[2]), 0, 0, 0, 0, 0)
            old = Task(0, 1, 0, parse_range(fields[3]), parse_range(fields[4]), parse_range(fields[5]), 0, 0, 0, 0, 0)
            names = {"RAW": RAW, "WAR": WAR, "WAW": WAW, "none": 0}
            expected = 0
            for name in fields[6].split(","):
                if name not in names:
                    print(f"{path}:{number}: unknown hazard {name}")
                    failures += 1
                expected |= names.get(name, 0)
            found = hazards(new, old)
            checked += 1
            if found != expected:
                print(f"{path}:{number}: hazards {found:03b}, expected {expected:03b}")
                failures += 1
    if not checked:
        print(f"{path}: no cases")
        failures += 1
    return failures, checked


def selftest_builtin():
    failures = 0

    # descriptor fields survive packing
    case = build_wakeup()
    for task in case.tasks:
        fields = decode_descriptor(task.descriptor())
        if (fields["in0"], fields["in1"], fields["out"], fields["pe_type"], fields["kernel"], fields["params"]) != \
                (task.in0, task.in1, task.out, task.pe_type, task.kernel, task.params):
            print(f"descriptor of task {task.ident} does not decode to its fields")
            failures += 1

    # message fields that come from the descriptor
    for task in case.tasks:
        fields = decode_descriptor(task.descriptor())
        word = task.message(63, 7, 0, 0, 0, 1, 1)
        field = lambda low, width: (word >> low) & ((1 << width) - 1)
        if (field(9, 8), field(17, 32), field(55, 7) + 1, field(81, 7) + 1, field(88, 20), field(108, 1)) != \
                (fields["kernel"], fields["params"], fields["in0"][1], fields["out"][1], fields["out"][0],
                 1 if fields["in1"] else 0):
            print(f"message of task {task.ident} does not carry its descriptor's fields")
            failures += 1
        if not task.in1 and (field(62, 6) or field(110, 1)):
            print(f"message of task {task.ident} names in1 slots or DMA without in1")
            failures += 1

    # dependency is symmetric, so one pair covers either admission order
    tasks = build_workload().tasks
    sample = random.Random(11)
    for _ in range(2000):
        a, b = sample.sample(tasks, 2)
        if bool(hazards(a, b)) != bool(hazards(b, a)):
            print(f"hazards of tasks {a.ident} and {b.ident} are not symmetric")
            failures += 1

    # slot counts and the 48-slot bound
    for length, slots in [(1, 1), (8, 1), (9, 2), (64, 8), (127, 16), (128, 16)]:
        if slot_count(length) != slots:
            print(f"slot count of {length} granules is {slot_count(length)}, expected {slots}")
            failures += 1

    # steady loop of 64-cycle tasks meets the throughput goal
    steady = [t for t in build_workload().tasks if t.group == 0]
    rate = Schedule(steady).steady_rate()
    if rate < 0.43:
        print(f"loop schedule gives {rate:.3f} tasks a cycle, expected at least 0.43")
        failures += 1
    if abs(rate - expected_rate(WINDOW_ENTRIES, 64)) > 0.002:
        print(f"loop schedule gives {rate:.3f} tasks a cycle, the loop of {64 + LOOP_OVERHEAD} cycles "
              f"{expected_rate(WINDOW_ENTRIES, 64):.3f}")
        failures += 1

    # wake-up counts within the limit and the first one beyond it
    for woken, starved, last in [(1, 0, WAKEUP_BASE), (5, 0, WAKEUP_LIMIT), (4, 1, WAKEUP_LIMIT - 1),
                                 (5, 1, WAKEUP_LIMIT), (4, 2, WAKEUP_LIMIT - 1), (6, 0, WAKEUP_LIMIT + 1)]:
        found = max(wakeup_departures(woken, starved))
        if found != last:
            print(f"{woken} woken tasks behind {starved} starved: last leaves in cycle {found}, expected {last}")
            failures += 1

    # wake order, and the starvation bound against bursts back to back
    woken, _ = selection_departures([(0, age) for age in range(1, 6)] + [(1, 0)])
    if woken != [5, 6, 7, 8, 9, 10]:
        print(f"five woken, then an older task: departures {woken}, expected 5 to 10")
        failures += 1
    woken, ready = selection_departures([(start, start + age) for start in (0, 5, 10) for age in range(1, 6)],
                                        [(0, 0)])
    if ready != [18] or woken[10:] != [15, 16, 17, 19, 20]:
        print(f"bursts back to back: ready task in cycle {ready}, last burst {woken[10:]}")
        failures += 1

    # cases in which a task woken earlier, urgent tasks, a stale tag or a late admission go ahead of woken tasks
    expected = {
        "wakeup_late_woken_cycles": ([5, 7, 8, 9, 10], [6]),
        "wakeup_urgent_older_cycles": ([5, 8, 9, 10, 11], [6, 7]),
        "wakeup_stale_oldest_cycles": ([6, 7, 8, 9, 10], []),
        "wakeup_admitted_plain_cycles": ([5, 6, 7, 8, 9], [10]),
    }
    for name, departures in review_departures().items():
        if departures != expected[name]:
            print(f"{name}: departures {departures}, expected {expected[name]}")
            failures += 1

    # wake-up cases of the bench: producers, woken tasks and the starved task
    case = build_wakeup()
    groups = {group: [case.tasks[i] for i in ids] for group, ids in case.groups.items()}
    for group, count in ((1, 4), (3, 4), (5, 5), (14, 6), (16, 13), (18, 14), (19, 8), (20, 1), (22, 13),
                         (24, 5), (26, 14), (28, 6), (30, 5), (32, 23), (33, 11), (34, 16), (35, 2), (36, 5), (37, 2), (38, 6),
                         (39, 5), (40, 10), (41, 22), (42, 11), (43, 9), (44, 6), (45, 4), (46, 20),
                         (47, 10), (48, 6), (49, 1), (50, 5), (51, 1)):
        if len(groups[group]) != count:
            print(f"wake-up group {group} has {len(groups[group])} tasks, expected {count}")
            failures += 1
    for group, plain_types, count in ((15, (3,), 8), (17, (3,), 8), (21, (3,), 8), (25, (3, 2), 2)):
        blockers = groups[group]
        dependants = groups[group + 1]
        plain = len(plain_types)
        if len(blockers) + len(dependants) > WINDOW_ENTRIES:
            print(f"groups {group} and {group + 1} do not fit the window")
            failures += 1
        for index, pe_type in enumerate(plain_types):
            if [t.pe_type for t in blockers].count(pe_type) != PE_PER_TYPE or dependants[index].pe_type != pe_type \
                    or any(hazards(dependants[index], t) for t in case.tasks if t is not dependants[index]):
                print(f"group {group} does not hold every PE of type {pe_type} or its plain task has a hazard")
                failures += 1
        for step, woken in enumerate(dependants[plain:plain + 8]):
            producer = blockers[plain + step * count // 8]
            if producer.pe_type in plain_types or woken.pe_type in plain_types or woken.in0 != producer.out:
                print(f"group {group}: task {woken.ident} is not woken by producer {producer.ident} of another type")
                failures += 1
        if blockers[plain + count].pe_type != 3 or any(t.in0 != blockers[plain + count].out
                                                       for t in dependants[plain + 8:]):
            print(f"group {group}: the last producer is not a channel estimator that wakes the last tasks")
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", metavar="FOLDER", help="write the bench's cases into FOLDER")
    parser.add_argument("--figures", action="store_true", help="print the figures that the plan predicts")
    parser.add_argument("--selftest", nargs="?", const="tests/cases/model_hazards.txt", metavar="FILE",
                        help="check the model on a table of hazard cases")
    arguments = parser.parse_args()
    if arguments.cases:
        write_cases(arguments.cases)
    if arguments.figures:
        figures()
    if arguments.selftest:
        if not os.path.exists(arguments.selftest):
            print(f"MODEL SELFTEST FAIL: {arguments.selftest} not found")
            return 1
        failures = selftest_builtin()
        table_failures, checked = selftest(arguments.selftest)
        failures += table_failures
        if failures:
            print(f"MODEL SELFTEST FAIL: {failures} of {checked} table cases and built-in checks")
            return 1
        print(f"MODEL SELFTEST PASS: {checked} table cases and built-in checks")
    if not (arguments.cases or arguments.figures or arguments.selftest):
        parser.print_help()
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
