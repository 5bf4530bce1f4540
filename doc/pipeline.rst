Siltstone-TSU core pipeline
===========================

The core is the part of ``tsu`` on ``core_clk``. It takes descriptors from the
north port into four carrier queues, admits one task a cycle into a window of
``WINDOW_ENTRIES`` entries, records each task's dependencies on the tasks in
flight, and sends each task that is ready to an idle PE of its type with the
slots that it uses and, where needed, a DMA command. This manual gives the
state that each unit holds, what each stage reads and writes, and the rules
that apply when two events meet in one cycle. What is seen at the ports is in
``doc/interface.rst``. Cycle numbers count edges of ``core_clk``, and "the
edge" of a stage is the rising edge that ends it.

.. list-table::
   :header-rows: 1

   * - Module
     - Holds
   * - ``intake``
     - north input register, staging register, queue pair and two head
       places of each carrier, ``desc_ready``, carrier round-robin
   * - ``depcheck``
     - admission register and its range copies, window entries with their
       ranges, state, dependency matrix and age order, selection, E2 register
   * - ``retire``
     - east input register, task running on each PE, completion check, stale
       completion count
   * - ``dispatcher``
     - stage registers E3 and E4, payload files, PE choice, credits, link
       and DMA FIFOs
   * - ``pe_table``
     - busy flag and output record of each PE
   * - ``allocator``
     - free-mask file, ring pointers, pending frees, run placement
   * - ``directory``
     - four residency ways, waiting inserts
   * - ``core_regs``
     - enable mask, memory sweep, ``CORE_READY``, mask and count handshakes
   * - ``link_fifo``
     - one output FIFO, used for each link and for the DMA output

Window entries
--------------

An entry holds one task from the edge that admits it to the edge that takes
its completion. Its index is the task's tag. Each entry has the following
registers.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Written
   * - ``in0``, ``in1``, ``out`` start
     - 20 each
     - A1
   * - ``in0``, ``in1``, ``out`` end (start + length)
     - 21 each
     - A1
   * - ``in1`` used, PE type
     - 1, 2
     - A1
   * - ``in0`` length less one
     - 7
     - A1
   * - slots of ``in1`` (0 when unused), of ``out``, and of both
     - 5, 5, 6
     - A1
   * - state
     - 5 flags
     - A1, E1, E3, dispatch handshake
   * - dependency row
     - ``WINDOW_ENTRIES``
     - A1, cleared by column in E1
   * - woken, woken last cycle
     - 1, 1
     - A1 (0), E1
   * - passes by woken tasks
     - 4
     - A1 (0), E1
   * - waker PE valid, waker PE within the type
     - 1, 3
     - A1 (0), E1
   * - output overwritten
     - 1
     - A1 (0), A1 of a later task

The range registers of an entry share one clock gate, which is enabled only
at the entry's admission. The age order is a triangular matrix of
``WINDOW_ENTRIES`` x (``WINDOW_ENTRIES`` - 1) / 2 flops, in which bit (a, b)
for a < b is 1 when entry a was admitted before entry b. An admission sets
its entry younger than every other entry, and a wake-up sets a woken task
younger than every task not woken in its cycle (Wake-up).

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left at
   * - Free
     - no task
     - A1 edge that writes the entry
   * - Waiting
     - dependency row not zero
     - E1 edge at which the last bit of the row clears
   * - Ready
     - row zero, not selected
     - E1 edge that selects the task
   * - Issued
     - selected, in E2 to E4 or in a link FIFO
     - edge that hands its message to the PE (to Running), or E3 cancel
       (to Ready)
   * - Running
     - message taken by the PE
     - edge that takes its completion (to Free)

A task that leaves Waiting is marked woken and keeps that mark until the entry
is freed, so a woken task that is cancelled in E3 returns to the woken tasks.
The dependency row is cleared by column only, so a Ready task always has a
row of zeros.

Admission
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - I1
     - ``desc_valid``, ``desc_carrier``, ``desc_data``, ``desc_ready``
     - north input register
   * - I2
     - north input register, staging register, queue read data
     - queue pair, staging register, head places
   * - A0
     - head places, free entries, completions taken by E1 in the same cycle
     - admission register (descriptor, three range ends, slot counts)
   * - A1
     - admission register, ranges and state of every entry, E1 column clear
     - entry ranges, state, row, age order, payload files, output overwritten
       flags, PE records

The north input register takes every cycle with no enable and records
whether a transfer took place. The descriptor that it holds goes, at the
next edge, to exactly one of three places: a head place, the queue pair or
the carrier's staging register. The carrier's descriptors are ordered head
places, queue, staging register, input register, oldest first.

Each carrier has two head places, used as a ring, and the older valid one is
the carrier's head. Each carrier's queue pair (two ``queue_ram``, low and high
64 bits) has one port and makes one access a cycle. A read is issued when the
queue holds a descriptor, at most one head place is valid, and no read is
already in flight. The read data is written into the next head place at the
next edge. A place that A0 takes in the same cycle is not counted as free, so
neither the read nor the queue address depends on admission. A write is made
when there is no read. It takes the oldest descriptor not yet in the queue
(staging register first, then the input register). When the queue is empty,
no read is in flight and a head place is free, that descriptor goes straight
into the head place instead. A descriptor that can be neither written nor
moved waits in the staging register.

A head place is filled at the edge after the read, and A0 can take it in the
cycle after that. Reads are never issued in two cycles in a row for one
carrier, so one carrier admits a task every two cycles while its queue holds
descriptors, and one a cycle when its descriptors reach the head places
directly. Two or more carriers with work admit one task a cycle.

``desc_ready[c]`` is a register reset by ``port_rst``. A carrier holds at
most 259 descriptors (256 in the queue, two in the head places or in flight
from the queue, one in the staging register), and the descriptor in the north
input register must always have a place at the next edge. The register is
loaded from registers only, so that neither admission nor a completion in the
same cycle reaches it:

``CORE_READY & (held <= 258) & !(staging_next & desc_ready[c])``

where ``held`` is the sum of the queue count, the read in flight, the head
places, the staging register, the north input register when it holds a
descriptor of the carrier, and ``desc_ready[c]`` itself, which stands for a
descriptor that may be taken in the current cycle. Admission can only lower
the count at the edge, so ``held`` bounds the count after it, and
``desc_ready[c]`` falls at most one cycle earlier than an exact count would
make it. The second term lowers ``desc_ready[c]`` for one cycle when the
staging register is full after the edge and a descriptor may have arrived,
because a read in the next cycle could leave both without a place. Reads are
never issued in two cycles in a row for one carrier, so the staging register
drains in the cycle after a read and the term lasts one cycle.
``desc_ready[c]`` does not depend on ``desc_valid``.

A0 chooses the carrier by round-robin among valid heads, starting after the
carrier admitted last. It admits while ``CORE_READY`` is 1 and an entry is
free: an entry is Free other than the one that A1 is writing, or a completion
is taken by E1 in the same cycle. A1 writes the lowest-numbered Free entry,
which includes the entries freed at the A0 edge, so the choice is made from
registers in A1. The admission register loads whenever a head is offered,
and its valid bit alone says whether the task was admitted. A0
computes the three range ends in 21 bits and the slot counts of ``in1``,
``out`` and both. The slot count less one of a range is bits 6 to 3 of its
length less one. A range end adds the length to the low seven bits of the
start, and their carry chooses between the upper bits and the upper bits plus
one, which are formed beside the sum.

A1 compares the task N in the admission register with every entry E in
flight (not Free), with the ranges half-open.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Condition
   * - read after write
     - ``N.in0`` overlaps ``E.out``, or ``N.in1`` (if used) overlaps ``E.out``
   * - write after read
     - ``N.out`` overlaps ``E.in0``, or ``N.out`` overlaps ``E.in1`` (if used)
   * - write after write
     - ``N.out`` overlaps ``E.out``

Two ranges overlap when each start is below the other's end. Row bit E is
the OR of the five conditions, AND E in flight, AND NOT the column clear of E
in the same cycle. Whether the row is zero is formed with the raw clear, and a
column that only a stale completion names is added back last, so that the
completion check ends the path. The admission register holds the three ranges of N four
times, one copy for each quarter of the window, and each copy has its own
clock gate, so that synthesis cannot merge the copies and each drives the
comparators of one quarter. The row, the ranges, the state and both payload files are
written at the A1 edge. A row of zeros puts the entry in Ready at that edge,
so E1 can select it in the next cycle. The payload files (two
``payload_rf``, address = entry index) hold the whole descriptor, bits 63 to
0 in one file and 127 to 64 in the other. An assertion in ``depcheck`` checks
that the row written is the hazard result at the admitting edge.

Write-after-write results also set the output overwritten flag of each entry
E that N's output overlaps, and N's output range is compared with the output
record of every PE (PE records). A completion in the same cycle reads the
flag as registered, and the record compare covers a task admitted at that
edge.

Wake-up
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - E0
     - ``cmpl_valid``, ``cmpl_data``
     - east input register
   * - E1
     - east input register, task running on each PE, state of every entry,
       rows, age order, credit registers
     - state, rows (column clear), woken, passes, waker PE, PE busy flags,
       running tasks, pending frees, PE record valid bits, waiting inserts,
       E2 register, credit registers
   * - E2
     - selected entry's ranges, slot counts and waker PE, PE records and ring
       pointers of the task's type, directory ways (read at the E2 edge)
     - E3 register
   * - E3
     - directory read data, busy flags, enable mask, record valid bits
     - E4 register, PE busy flag, free-mask read and payload read (at the E3
       edge), or a cancel
   * - E4
     - free-mask read data, payload read data, E4 register
     - free-mask write-back, ring pointer, link FIFO, DMA FIFO, PE record

A completion on link ``t`` with tag ``i`` and PE ``pe`` is taken in E1 if
entry ``i`` is Running on PE ``8t + pe``. ``retire`` keeps, for each PE, the
tag of the task that it runs and a running bit, both set by the dispatch
handshake and the bit cleared by the completion, so the check is a 6-bit
compare for each PE of the link, of which the PE field selects one. Entry
``i`` is Running on PE ``p`` exactly when the bit of ``p`` is set and its tag
is ``i``. The handshake is written into the table one cycle after it, from a
register. A PE raises its completion no earlier than the cycle after the
handshake, and E0 adds a cycle, so the table is always written before E1
checks the completion. E3 and E4 do not write the table. A repeated
completion of a tag that has since been given to a new task on the same PE
therefore finds the running bit clear until that task's message is taken,
and it is stale. The E1 edge
then clears column ``i`` in every row, frees the entry, marks the PE idle,
sets the PE's pending free, sets or clears its record valid bit, and offers
the PE's output range to the directory. Any other completion is stale. Stale
completions are counted one cycle later into a 16-bit count that saturates at
0xFFFF.

The check is kept off the selection. The tags of the valid completions are
decoded as they are into a raw clear, which drives the wake-up and the
selection, while the checked clear drives every other state update (rows,
entry free, admission, PE tables). The two are equal unless a completion is
stale. A stale tag names a column that the raw clear removes but the checked
clear keeps, and a task whose row still holds such a column must not leave
Waiting. Beside the selection, each row is reduced against the stale columns
(the raw tags of the stale completions that no valid completion of the cycle
shares), which gives a stale mark for each entry. A task leaves Waiting when
its row with the raw clear is zero and its stale mark is clear, which is
exactly its row with the checked clear. The selection is made with the raw
rows, and the stale mark cancels it only when it chose a task that the raw
tags woke through a stale column. A Ready task has a row of zeros, so its
selection is never cancelled. The stale check thus meets the selection only
at its last gate, and a stale completion costs the selection of its cycle
only when the task that E1 would select, with every tag of that cycle taken
as a completion, is ready only through a stale tag.

The selection in E1 uses the rows with that cycle's raw clear applied. A task
is eligible when it is Ready, or Waiting with its row cleared in this cycle,
and its type has credit. Eligible tasks fall into five classes, taken in this
order:

1. urgent: while any starved task is eligible with 13 passes, every starved
   task, oldest first;
2. earlier woken: Ready and woken, in wake order;
3. newly woken: Waiting and woken in this cycle, oldest first;
4. starved: Ready, not woken, passed over 8 to 13 times, oldest first;
5. plain: Ready, not woken, passed over fewer than 8 times, oldest first.

Classes 1 and 4 are the same tasks in the same order, so one find-first
serves both, and only the flag that some eligible task has 13 passes moves
them ahead of the woken tasks. When the choice is a woken task (class 2 or
3), every eligible starved task below 13 passes and every eligible plain
task counts one pass. The pass is counted even when a stale mark
cancels that choice, which can only bring the bound nearer. The pass is held
in a pending bit and added to the count in the next cycle, and the classes
use the count plus the pending bit, which is the same value, so that the
selection drives one flop per entry. One task is selected a cycle, so five
tasks woken in one cycle leave in cycles 5 to 9 after the completion at the
port, and a sixth in cycle 10.

Wake order is kept in the age order itself. The age order is used only
within a class, and a task never leaves the woken classes once it is in
them, so the order between a woken task and one that is not woken is never
read. One edge after a task is woken, which a flop per entry records
(woken last cycle), every pair of a task woken last cycle and a task not woken
last cycle is set so that the task woken last cycle is the younger. In the
cycle between, the selection reads the same order from the age matrix and
the woken-last-cycle flags. Tasks woken in one cycle keep their age order
among themselves. An admission at the same edge wins, since a new entry is
not woken.

Only the newly woken tasks depend on the completions. The oldest urgent,
earlier woken, starved and plain tasks come from registers. The path that
follows the raw clear is the row test (the row AND NOT the clear, reduced by
NOR), the find-first of the newly woken tasks over the age order, and the
final choice, which takes the newly woken choice only when no urgent or
earlier woken task is eligible, the same depth as the woken choice of the
earlier rule. E1 registers the selection as a one-hot vector, and E2 forms the
index and type from it and reads the entry with AND-OR trees.

Credit for type ``t`` is the AND of ``CORE_READY`` and three conditions.

.. list-table::
   :header-rows: 1

   * - Credit
     - Condition
   * - PE
     - idle enabled PEs of type ``t`` > tasks of type ``t`` in E2 and E3
   * - link
     - link ``t`` FIFO count + tasks of type ``t`` in E2 to E4 < 5
   * - DMA
     - DMA FIFO count + tasks of any type in E2 to E4 < 6

A task in E4 already holds its PE, since E3 marks it busy. Every task counts
against the DMA FIFO, because E1 cannot know whether it will hit. The task in
E4 is written into the FIFOs at the edge, so for the next cycle it counts as
a FIFO place, and against the DMA FIFO only if it pushes a command.

Credits come from registers. Each edge loads three versions of the next
cycle's credits, from the counts, FIFO pushes and pops, busy flags and
completions of the cycle: for no selection, for a selection of the type and
for a selection of another type. In the next cycle the task in E2, which is
that selection, chooses the version. The credits equal the conditions above,
except that they see a change of the enable mask one cycle late. A task
selected in that cycle for a PE just fenced is cancelled in E3, as for any
fence after E1.

PE choice
---------

E3 chooses among the eight PEs of the task's type that are idle and enabled,
in this order:

1. the waker PE, if it is fresh for the task;
2. the PE named by the first directory way that hits and is fresh for the
   task;
3. the lowest-numbered idle enabled PE, with ``in0`` by DMA.

The waker PE is the PE of the task's own type whose completion was taken at
the E1 edge at which the task left Waiting. It is recorded in the entry at
that edge, so it serves also when the task is selected in a later cycle. A
directory way hits when it is valid, its PE is of the task's type, its tag
and length equal ``in0`` and no insert to that set was waiting at the lookup.
A PE is fresh for a task when its output record is valid, the record's start
and length equal the task's ``in0``, and the runs that E4 will place for
``in1`` and ``out`` from the PE's ring pointer do not overlap the record's
slots. E2 compares the range and the runs for all 32 PEs and registers one
bit for each, so that the task's type only selects among the results in E3.
A PE's pointer, record and slots change only between the E3 that chooses it
and its completion, so the results taken at E2 still hold at E3 for every PE
that is idle there. E3 adds the busy flag, the enable bit and the record
valid bit. The runs test compares the task's slot counts with the PE's room below
slot 64, the distance from the pointer to the buffer and the buffer's first
and last slots, so no adder follows the entry read. The directory read data
feeds only the tag compare and a one-hot way and PE choice before the busy
flags and the free-mask read address.

The chosen PE is marked busy at the E3 edge and its record valid bit is
cleared. E3 hands the chosen PE's ring pointer to E4, with the slot to name
for ``in0`` (the record slot on a hit, else the pointer) and the run lengths
and their sums for both outcomes of the hit. If no PE of the type is idle and
enabled (a fence removed it after E1), the task returns to Ready and its
credit is released, since credits count stage registers.

PE records
----------

Each PE has an output record in flops: start (20 bits), length less one (7),
end (21), first slot (6) and a valid bit. The range and slot are loaded at the
E4 edge with the output of the task given to the PE, and the end one cycle
later from a register, since the adder would follow the payload read. The
record is not valid before its task completes, so the end is never used in
that cycle. The valid bit follows these rules.

.. list-table::
   :header-rows: 1

   * - Event
     - Valid bit
   * - PE chosen in E3
     - cleared
   * - completion taken in E1
     - set, unless the task's output overwritten flag is set or a task
       admitted at the same edge writes over the task's output
   * - admission of a task whose output overlaps the record's range
     - cleared
   * - core reset
     - cleared

A task that writes over an output and is admitted while that output's task
is in flight depends on it by write after write, so it completes later, and
the flag makes the record invalid at birth. A task admitted after the
completion is caught by the comparison with the records in A1. A record that
is valid therefore names a range whose data in shared memory has not changed
since the PE wrote it, and the PE has not run another task since, so its
slots still hold it. A hit is never needed for correctness, and every case
that cannot be shown fresh is a miss.

The shortcut and the freshness check read the PE record and the task's own
entry, never the entry of the completed task, which is freed at the E1 edge
and can be written by A1 at the next edge. The record's valid bit is set at
the E1 edge that marks the PE idle and cleared at the E3 edge that marks it
busy, and the range and slot are loaded only at the E4 edge after that. A PE
that E3 sees idle with a valid record has therefore run no task since the one
whose output the record names.

Residency directory
-------------------

The directory has four ways (``residency_ram``), 256 sets each, indexed by
``start[7:0]`` of the range.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 33
     - valid
   * - 32:28
     - PE index
   * - 27:19
     - spare, written 0
   * - 18:7
     - tag, ``start[19:8]``
   * - 6:0
     - length less one

A way only names the PE. The slot comes from the PE's record, and freshness
from the record's valid bit, so no way needs to be invalidated when its data
goes stale.

The lookup reads all four ways at the E2 edge with the set of the selected
task's ``in0``. A completion whose record stays valid enters its link's
insert place, one place a link, and is dropped while that place is taken.
The place's fields are loaded for every completion that finds the place
free, checked or not, and only its valid bit waits for the check and the
record valid bit.
An insert reads its set in a cycle with no lookup and writes one way in the
next cycle if it also has no lookup. A lookup in the second cycle makes the
insert start again. The insert replaces a way with the same tag and length,
else an invalid way, else the way named by a two-bit rotating victim counter.
A lookup of a set for which an insert is waiting is a miss. The sweep after
reset writes all four ways of every set invalid.

Slot placement
--------------

Each PE has a 6-bit ring pointer, reset to 0. E4 places the runs of the task
in the order ``in0`` (only on a miss), ``in1`` (only when used) and ``out``.
A range of ``n`` granules takes ``ceil(n / 8)`` slots. A run starts at the
pointer if it ends at or below slot 64, else at slot 0, and the pointer moves
to the slot after the run, modulo 64. The three possible starts of each run
are computed in parallel from the pointer and the sums of the run lengths.
E3 registers the pointer and the sums for E4, so the placement starts from
flops.

E4 runs from the free-mask read data through the run search into the FIFO
heads and the PE record, and nothing is selected after the run search but
the FIFO's own write. A hit places no ``in0`` run, so the ``in0`` run always
fits at the pointer, and the slot that E3 registered for ``in0`` passes
through unchanged. The message therefore takes all three slots straight from
the run search.

The free-mask file (``freemask_rf``, row = PE index, bit = slot, 1 = free)
is read at the E3 edge for the chosen PE and written back at the E4 edge
with the placed bits cleared. The write-back writes the whole row (bit mask
all ones) from the row read in E3, because that row already carries any
pending free. A PE runs one task at a time, so a completion frees the whole
row. The free waits in a pending flag for its PE. E3 takes it into the read
as a row of ones and clears the flag, so it merges into that PE's next
write-back. In a cycle with no write-back and no sweep, the lowest-numbered
pending PE has its row written as all ones and its flag cleared. The only
write that can meet the E3 read on the same row is such a pending free, so
the bypass is a row of ones. The bypass bit is registered at the read edge
from the flag as it was before that edge. A pending free written at that
edge clears the flag, and the file returns the old row, but E4 still sees a
row of ones. Assertions check that such a read gives a row of ones in E4 and
that every placed slot is free in the row.

Memory accesses per cycle
-------------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Port
     - Users, in priority order
   * - Queue pair of carrier ``c``
     - one
     - head refill read, descriptor write
   * - Payload files
     - write
     - A1
   * - Payload files
     - read
     - E3, at the entry index of the task in E3 (the data meets the placed
       slots in E4, so it is not carried through the stage registers)
   * - Free-mask file
     - read
     - E3
   * - Free-mask file
     - write
     - sweep, E4 write-back, one pending free
   * - Residency ways
     - one
     - sweep, lookup (E2), insert read or insert write

The payload row written by A1 is a Free entry, and the row read at the E3
edge is an Issued one, so they never meet. A task that E3 cancels returns to
Ready at that edge, not to Free, so its read is no exception. The entry is
written at least three edges before its first read, since E1 selects it no
earlier than the edge after A1.

Output FIFOs
------------

Each link has a five-place FIFO and the DMA output a six-place one. The head
of each FIFO is the port register, and the other places form a ring behind
it. A message is written at the E4 edge into the head when the ring is empty
and the head is free or taken, else into the ring, so ``disp_valid`` rises in
cycle 5 after ``cmpl_valid`` in cycle 0. The port's ready only enables the
head load. The head register drives the port alone, and an inverted copy of
its tag and PE serves the dispatch handshake and the fence.

A task holds a place from the cycle after its selection until the edge that
hands its message over, that is four cycles (E2, E3, E4 and the head) when
the port takes it at once. Credits are counted at the start of the cycle and
do not see that cycle's handshake, so one selection a cycle needs five
places. A link has five, so that tasks of one type can be selected one a
cycle. The DMA FIFO has six because every task counts against it, and two
carriers admit a task a cycle. The sixth place lets the DMA port miss one
handshake without stopping selection. Credits make a push into a full FIFO
impossible, which an assertion checks.

The table follows five tasks of one type woken by one completion in cycle 0,
with idle PEs of the type and both ports ready. Every task misses, so each
pushes a DMA command, and the link and DMA sums are equal. Counts are taken
at the start of the cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Selected
     - In the FIFO
     - In E2 to E4
     - Sum (link limit 5, DMA limit 6)
   * - 1
     - W1
     - none
     - none
     - 0
   * - 2
     - W2
     - none
     - W1
     - 1
   * - 3
     - W3
     - none
     - W1, W2
     - 2
   * - 4
     - W4
     - none
     - W1 to W3
     - 3
   * - 5
     - W5
     - W1 (handed over at the end of the cycle)
     - W2 to W4
     - 4

W1 to W5 leave in cycles 5 to 9. A link limit of 4 would hold W5 until
cycle 6, when W1 has left the head, and it would leave in cycle 10.

Fences
------

``core_regs`` synchronizes ``mask_req``. When it is seen high in the idle
state, ``mask_data`` is copied into the enable mask at that edge. The
handshake then waits until no task is in E4 or a link FIFO for a PE that the
mask disables, raises ``mask_ack``, and lowers it after ``mask_req`` falls. E3
choices after the copying edge use the new mask, so a task for a disabled PE
can only be one that was given the PE before, which is sent to it. A task
given the PE in the cycle of the copying edge is in E4 in the next cycle and
in its link FIFO from the cycle after, so the wait sees it in every cycle
until the PE takes it. The DMA FIFO is not waited for, since the PE needs
those commands to finish the task.

A type whose PEs are all disabled gets no credit. Its tasks stay in the
window, and if they fill it, admission stops until a PE of that type is
enabled again.

Reset and the memory sweep
--------------------------

The core takes ``rst`` from ``reset_sync`` or from a synchronized
``CORE_RUN`` of 0, and the port registers (``desc_ready``, ``disp_valid``,
``dma_valid``, ``disp_rst_n``) take ``port_rst`` one edge earlier. Reset
empties the queues, the window, the stage registers and the FIFOs, clears the
PE busy flags, records, pending frees and ring pointers, and clears the stale
count. Macro contents are kept and are never read before they are written.

After reset a 9-bit counter writes one directory set (all four ways invalid)
and, for the first 64 counts, one free-mask row (all free) a cycle, 256 cycles
in all. ``mask_fetch`` is 1 from the first cycle after reset until a mask is
taken. The stale count is sent once after reset and then after each change,
so the register domain's copy is cleared by a core reset. ``CORE_READY`` rises
when the sweep is over, a mask is held and the first count has been
acknowledged. Until then ``desc_ready`` is 0 and no type has credit.

Checks in the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Module
     - Assertion
   * - ``depcheck``
     - the row and state written at admission equal the hazard result at that
       edge; the zero-row flag and the free-entry flag equal their direct
       forms; admission only when an entry is Free; at most one selection, of
       a task that is ready; raw and checked clears equal with no stale
       completion; completion only of a Running entry; dispatch or cancel
       only of an Issued entry
   * - ``retire``
     - no task sent to a PE that still runs one
   * - ``intake``
     - the staging register never overflows; read data never meets two full
       head places
   * - ``allocator``
     - the placed slots equal the three runs; every placed slot is free; no
       second free of a PE before its row is
       written; no read of a row written at the same edge except a pending
       free; a read whose free is pending gives a row of ones in E4; no
       placement during the sweep
   * - ``dispatcher``
     - no payload row written and read at one edge; the runs of a hit task do
       not overlap its input buffer; the ring pointer handed to E4 equals the
       PE's own, and the ``in0`` slot equals the PE's record slot on a hit
       and its pointer on a miss
   * - ``pe_table``
     - no PE chosen while busy; no completion of an idle PE
   * - ``directory``
     - no lookup during the sweep
   * - ``link_fifo``
     - no push into a full FIFO
