Siltstone-TSU interface
=======================

This manual gives what a user of ``tsu`` sees at its ports and registers: the
port list, the message formats on the four interfaces, the register map, what
each reset does, and the outcome wherever two requests meet on one entry, PE,
slot, directory set or register. It is the reference for the testbench and the
reference model. Internal pipeline detail is in the specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``WINDOW_ENTRIES``
     - 32 (24 to 48 allowed)
     - tasks in flight, from admission to completion
   * - ``TAG_BITS``
     - 6
     - width of a window index in every message

Ports
-----

All ports of the north and east edges are synchronous to ``core_clk``, which
is the PLL output. Port timing counts from the mean clock arrival at the
registers. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
drives 4 fF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Budget
   * - North
     - ``desc_valid``
     - in
     - 1
     - ``core_clk``
     - 460 ps input delay
   * - North
     - ``desc_carrier``
     - in
     - 2
     - ``core_clk``
     - 460 ps input delay
   * - North
     - ``desc_data``
     - in
     - 128
     - ``core_clk``
     - 460 ps input delay
   * - North
     - ``desc_ready``
     - out
     - 4
     - ``core_clk``
     - 410 ps output delay
   * - North
     - ``dma_valid``
     - out
     - 1
     - ``core_clk``
     - 410 ps output delay
   * - North
     - ``dma_cmd``
     - out
     - 96
     - ``core_clk``
     - 410 ps output delay
   * - North
     - ``dma_ready``
     - in
     - 1
     - ``core_clk``
     - 460 ps input delay
   * - East
     - ``disp_valid``
     - out
     - 4
     - ``core_clk``
     - 660 ps output delay
   * - East
     - ``disp_data``
     - out
     - 448
     - ``core_clk``
     - 660 ps output delay
   * - East
     - ``disp_ready``
     - in
     - 4
     - ``core_clk``
     - 660 ps input delay
   * - East
     - ``disp_rst_n``
     - out
     - 1
     - ``core_clk``
     - 660 ps output delay
   * - East
     - ``cmpl_valid``
     - in
     - 4
     - ``core_clk``
     - 660 ps input delay
   * - East
     - ``cmpl_data``
     - in
     - 48
     - ``core_clk``
     - 660 ps input delay
   * - South
     - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - ``reg_clk``
     - 3.5 ns input delay
   * - South
     - ``reg_addr``, ``reg_wdata``
     - in
     - 10, 32
     - ``reg_clk``
     - 3.5 ns input delay
   * - South
     - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``reg_clk``
     - 3.5 ns output delay
   * - South
     - ``reg_clk``
     - in
     - 1
     - clock
     - 100 MHz, asynchronous to the others
   * - South
     - ``core_rst_n``, ``reg_rst_n``, ``ref_rst_n``
     - in
     - 1 each
     - none
     - asynchronous, active low
   * - South
     - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - ``scan_clk``
     - 3.5 ns in shift mode, static in functional mode
   * - South
     - ``scan_clk``
     - in
     - 1
     - clock
     - 100 MHz, shift mode only
   * - South
     - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - 3.5 ns in shift mode
   * - South
     - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - 3.5 ns in shift mode
   * - West
     - ``ref_clk``
     - in
     - 1
     - clock
     - 122.88 MHz, within 20 um of the PLL's ``REFCLK`` pin

Link ``t`` of the east edge serves PE type ``t``: bits ``112t+111`` to
``112t`` of ``disp_data``, bit ``t`` of ``disp_valid`` and ``disp_ready``,
bits ``12t+11`` to ``12t`` of ``cmpl_data`` and bit ``t`` of ``cmpl_valid``.

.. list-table::
   :header-rows: 1

   * - PE type
     - Code
     - PE indices
     - Link
   * - DSP core
     - 0
     - 0 to 7
     - 0
   * - FFT engine
     - 1
     - 8 to 15
     - 1
   * - LDPC decoder
     - 2
     - 16 to 23
     - 2
   * - Channel estimator
     - 3
     - 24 to 31
     - 3

Handshakes
----------

A descriptor is taken at a rising edge of ``core_clk`` where ``desc_valid``
is 1 and bit ``desc_carrier`` of ``desc_ready`` is 1. A dispatch message on
link ``t`` is taken where ``disp_valid[t]`` and ``disp_ready[t]`` are both 1,
and a DMA command where ``dma_valid`` and ``dma_ready`` are both 1. A valid
output holds its data until it is taken. The block selects a task only while
the commands waiting in its six-place DMA FIFO and the tasks selected but not
yet written into the output FIFOs (stages E2 to E4, ``doc/pipeline.rst``)
number fewer than six; a task whose message waits in a link FIFO counts only
by its command, if it pushed one. So with ``dma_ready`` held at 0 dispatch
stops once six commands wait, also for tasks that need no transfer. ``desc_ready[c]`` is 1 while queue
``c`` has room, and does not depend on ``desc_valid`` in the same cycle. It is
computed from registers a cycle ahead, so it may fall a cycle before the queue
is full, and a sender must not count on a fixed number of free places.

Completion links have no ready. A completion on link ``t`` is taken at every
edge where ``cmpl_valid[t]`` is 1, on all four links in one cycle if need be.

Descriptor
----------

``desc_data`` carries one task. A range is a start granule of 256 bytes and a
length of 1 to 128 granules, coded as the length less one. Ranges are
half-open and do not wrap: the end of a range is ``start + length`` in 21
bits, so a range that runs past granule ``0xFFFFF`` ends above it.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - ``in0_start``
     - first input, start granule
   * - 26:20
     - ``in0_len``
     - first input, length less one
   * - 46:27
     - ``in1_start``
     - second input, start granule
   * - 53:47
     - ``in1_len``
     - second input, length less one
   * - 73:54
     - ``out_start``
     - output, start granule
   * - 80:74
     - ``out_len``
     - output, length less one
   * - 81
     - ``in1_used``
     - 1 if the task reads ``in1``; when 0 the ``in1`` fields are ignored
   * - 83:82
     - ``pe_type``
     - PE type code
   * - 91:84
     - ``kernel``
     - kernel number, passed to the PE
   * - 123:92
     - ``params``
     - parameters, passed to the PE
   * - 127:124
     - reserved
     - ignored

``desc_carrier`` selects one of four queues of 256 descriptors. Tasks of one
carrier are admitted in the order in which they arrived. Between carriers the
block takes turns, so the admission order of tasks of different carriers is
free.

Dependencies
------------

A task is in flight from its admission until the edge that takes its
completion. A new task N depends on a task E in flight when

* N reads what E writes (read after write): ``N.in0`` or, if used,
  ``N.in1`` overlaps ``E.out``;
* N writes what E reads (write after read): ``N.out`` overlaps ``E.in0`` or,
  if used, ``E.in1``;
* N writes what E writes (write after write): ``N.out`` overlaps ``E.out``.

Two ranges overlap when each starts before the other ends. These are the
rules of runtime data dependency analysis in *CoreManager: a dynamic task
scheduler for heterogeneous MPSoCs* (Abstract, and section 1.2).
A task is dispatched only once every task that it depends on has completed. A
task that depends on nothing in flight may be dispatched in any order against
other such tasks.

Dispatch message
----------------

One message of 112 bits a link. The tag is the window index of the task, which
the PE returns in its completion.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``tag``
     - window index of the task
   * - 8:6
     - ``pe``
     - PE within the type: the PE index is ``8t + pe``
   * - 16:9
     - ``kernel``
     - from the descriptor
   * - 48:17
     - ``params``
     - from the descriptor
   * - 54:49
     - ``in0_slot``
     - first 2 KB slot of ``in0`` in the PE's scratchpad
   * - 61:55
     - ``in0_len``
     - from the descriptor
   * - 67:62
     - ``in1_slot``
     - first slot of ``in1``; 0 when ``in1`` is not used
   * - 74:68
     - ``in1_len``
     - from the descriptor
   * - 80:75
     - ``out_slot``
     - first slot of the output
   * - 87:81
     - ``out_len``
     - from the descriptor
   * - 107:88
     - ``out_start``
     - where the PE writes its output in shared memory
   * - 108
     - ``in1_used``
     - from the descriptor
   * - 109
     - ``in0_dma``
     - ``in0`` arrives by the DMA command of this tag
   * - 110
     - ``in1_dma``
     - ``in1`` arrives by the DMA command of this tag
   * - 111
     - reserved
     - 0

A range of ``n`` granules takes ``ceil(n / 8)`` slots, so a task takes at most
48 of a PE's 64 slots. A PE must not start a task before every input that the
message marks as coming by DMA has arrived: the DMA engine tells it so, by the
tag that the command carries. An input not so marked is already in the slots
that the message names, left there by an earlier task of that PE. A PE writes
its whole output range to shared memory before it raises its completion.

Completion
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``tag``
     - the tag of the dispatch message
   * - 8:6
     - ``pe``
     - the PE within the type that ran the task
   * - 11:9
     - reserved
     - ignored

A completion on link ``t`` is used only if its tag names an entry that is
running on PE ``8t + pe``. Any other completion (a stale one from before a
core reset, a repeated one, or one from the wrong PE) is dropped and counted
in ``STALE_COMPLETIONS``. A task counts as running on a PE from the cycle
after its dispatch handshake. The check cannot tell a completion from before a
core reset, or a repeat that arrives after the handshake of a new task with
the same tag on the same PE, from that new task's own completion, so a PE must
send each completion once, and the PE array must send none after
``disp_rst_n`` has fallen: it is held in reset from that output until the core
is ready again.

DMA command
-----------

A task that needs an input moved into its PE's scratchpad gets one command
of 96 bits, which carries both of its inputs.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``pe``
     - destination PE index, 0 to 31
   * - 10:5
     - ``tag``
     - window index of the task
   * - 11
     - ``in0_valid``
     - move ``in0``
   * - 31:12
     - ``in0_start``
     - source start granule
   * - 38:32
     - ``in0_len``
     - length less one
   * - 44:39
     - ``in0_slot``
     - destination slot
   * - 45
     - ``in1_valid``
     - move ``in1``
   * - 65:46
     - ``in1_start``
     - source start granule
   * - 72:66
     - ``in1_len``
     - length less one
   * - 78:73
     - ``in1_slot``
     - destination slot
   * - 95:79
     - reserved
     - 0

Every task whose dispatch message has ``in0_dma`` or ``in1_dma`` set has
exactly one command, and a task with neither has none. A dispatch message and
its command leave through separate FIFOs, in either order.

Locality
--------

When a PE completes a task, the output range of that task stays in the PE's
slots and is entered in the residency directory. A later task whose ``in0``
equals such a range (same start and length) is sent to that PE, with
``in0_dma`` clear and ``in0_slot`` naming the slots that hold it, when all of
these hold at the choice:

* the PE is of the task's type, enabled and idle;
* the range is the output of the last task that the PE completed, and no task
  whose output overlaps it has been admitted since;
* the slots that this task places for its other ranges do not overlap it.

A task woken by a completion, whose ``in0`` equals the output of the task that
completed, takes the completing PE under the same conditions without waiting
for the directory. Any other task finds the range by a directory lookup, which
is certain to hit when, besides the conditions above, the completion that left
the range was quiet:

* no dispatch message and no other completion were taken in the 12 cycles
  before it (completions on other links in its own cycle are allowed);
* every task whose descriptor was taken before it has completed by then;
* no descriptor is taken in the 12 cycles after it;
* since the last core reset at most four different output ranges whose starts
  agree with it in bits 7 to 0 have completed, and none of them after it.

The directory holds four ranges for each value of start bits 7 to 0. Every
task makes one lookup when it is chosen, and the insert of a completed range
waits for two cycles without a lookup. A lookup misses only when the insert of
its range was dropped because the previous insert of the same link was still
waiting, when the insert of its range or of another range of its set has not
yet been written, or when a later range of its set has replaced it. A task
that misses goes, as in every case that the rules above do not cover, to the
lowest-numbered idle enabled PE of its type, and its inputs are moved by DMA.
A miss costs performance only, never correctness.

Slots are placed from the PE's ring pointer, in the order ``in0`` (on a miss),
``in1`` (when used) and ``out``. A run starts at the pointer if it fits below
slot 64, else at slot 0, and the pointer moves to the slot after the run.

Register map
------------

The register port uses word addresses. A request is taken while ``reg_req``
is 1 with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held stable. The
block raises ``reg_ack`` once the access is done, with read data on
``reg_rdata``. The requester then lowers ``reg_req``, and the block lowers
``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is 1. An address that
the map does not name reads as 0 and ignores writes. Bits that the map does
not name read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ``ID``
     - 31:0
     - RO
     - 0x5453_0001
     - block identity and version
   * - 0x001
     - ``CONTROL``
     - 0 ``CORE_RUN``
     - RW
     - 0
     - the core domain runs only while this is 1
   * - 0x002
     - ``STATUS``
     - 0 ``LOCK``
     - RO
     - 0
     - PLL lock, synchronized into the register domain
   * -
     -
     - 1 ``CORE_READY``
     - RO
     - 0
     - the core is out of reset, its memories are cleared and it holds the
       enable mask. It can still read 1 for up to 3 ``reg_clk`` cycles after
       ``core_rst_n`` falls (in a read acknowledged at one of the first
       three ``reg_clk`` edges after the fall).
   * -
     -
     - 2 ``PLL_WRITE_ERROR``
     - W1C
     - 0
     - a write to ``PLL_CTRL`` was refused because ``CORE_RUN`` was 1
   * - 0x003
     - ``PLL_CTRL``
     - 0 ``EN``
     - RW
     - 0
     - PLL enable, held in the reference domain
   * -
     -
     - 6:1 ``FBDIV``
     - RW
     - 8
     - feedback divider, the output frequency is ``FBDIV`` times ``ref_clk``
   * - 0x004
     - ``PE_ENABLE``
     - 31:0
     - RW
     - 0xFFFF_FFFF
     - bit ``p`` enables PE ``p``; a cleared bit fences the PE off
   * - 0x005
     - ``STALE_COMPLETIONS``
     - 15:0
     - RO
     - 0
     - completions dropped since the last core reset, saturating

``PLL_CTRL`` lives in the reference domain: a read or write of it is carried
there by a four-phase handshake, and ``reg_ack`` follows the reference
domain's answer. A write while ``CORE_RUN`` is 1 changes nothing, sets
``PLL_WRITE_ERROR`` and is acknowledged at once. ``reg_ack`` then rises at the
first ``reg_clk`` edge that sees ``reg_req`` at 1, as for every access other
than a ``PLL_CTRL`` read, a ``PLL_CTRL`` write while ``CORE_RUN`` is 0 and a
``PE_ENABLE`` write while ``CORE_READY`` is 1.

A write to ``PE_ENABLE`` is carried to the core by a four-phase handshake.
While ``CORE_READY`` is 1 it is acknowledged only once the core holds the new
mask and no task for a PE that the write disables is in the dispatch pipeline
or in a link FIFO. A task that such a PE is running completes normally. While
``CORE_READY`` is 0 the write is acknowledged at once, and the core fetches
the mask when it leaves reset.

While ``CORE_READY`` is 1 the core applies the new mask at the third rising
edge of ``core_clk`` after the ``reg_clk`` edge that follows the first one to
see ``reg_req`` at 1, or at the fourth when the first of them comes too close
to that edge for the synchronizer. On an empty link, a PE that the write
disables is sent no task whose ``disp_valid`` rises after the edge that
follows, and a task waiting only for a PE that the write enables has
``disp_valid`` rise at the fifth edge after it.

``STALE_COMPLETIONS`` is a copy that the core sends to the register domain
after each change, and once when a core reset ends, before ``CORE_READY``
rises. It lags the core by at most 10 ``reg_clk`` cycles.

Bring-up
--------

1. Write ``PLL_CTRL`` with ``EN`` = 1 and ``FBDIV`` = 8.
2. Read ``STATUS`` until ``LOCK`` is 1.
3. Write ``CONTROL`` with ``CORE_RUN`` = 1.
4. Read ``STATUS`` until ``CORE_READY`` is 1. The core then writes all 32
   free-mask rows and all 256 directory sets, fetches the enable mask, and
   raises ``desc_ready``.

Resets
------

Each of the three reset pins sets its synchronizer at once. The domain's
reset is asserted and released at edges of that domain's clock. The registers
that drive ``desc_ready``, ``disp_valid``, ``dma_valid`` and ``reg_ack`` take
the reset one cycle before the logic behind them and leave it no earlier, so a
transfer is either taken whole before a reset or not offered. In test mode
the synchronized resets are held inactive.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``core_rst_n``
     - Resets the core domain: queues, window, pipeline and output FIFOs are
       emptied, the counter of stale completions is cleared, and
       ``disp_rst_n`` falls, so the PE array and DMA engine reset too.
       Descriptors not yet admitted are lost. Registers of the register and
       reference domains keep their values. When it ends the core clears its
       memories and fetches the enable mask as at bring-up.
   * - ``reg_rst_n``
     - Resets the register domain: ``CORE_RUN`` returns to 0, which holds the
       core domain in reset as ``core_rst_n`` would, ``PE_ENABLE`` returns to
       all ones and ``PLL_WRITE_ERROR`` to 0. A register access in progress is
       abandoned without ``reg_ack``. The PLL settings are kept. A
       ``PLL_CTRL`` write that the reset abandons is applied whole or not at
       all.
   * - ``ref_rst_n``
     - Resets the reference domain: ``EN`` returns to 0 and ``FBDIV`` to 8, so
       the PLL stops and ``LOCK`` falls. The core keeps its state but has no
       clock. Software must clear ``CORE_RUN`` before such a reset, and start
       again with the bring-up sequence after it.

The core domain is also held in reset while ``CORE_RUN`` is 0. ``disp_rst_n``
is 0 whenever the core domain is in reset, whatever the cause.
``disp_rst_n`` rises at the fourth ``core_clk`` edge after ``core_rst_n``
rises, or at the fourth after the ``reg_clk`` edge that sets ``CORE_RUN`` if
that comes later. Either count is one more when the change comes too close
to a ``core_clk`` edge for its synchronizer. Since the core resets are synchronous and ``core_clk``
runs only once the PLL has locked, the core's outputs hold their power-up
values until the first ``core_clk`` edge: the top must keep the PE array and
DMA engine in reset until ``LOCK`` has been read high. No port takes a transfer while the logic behind it is
in reset: ``desc_ready``, ``disp_valid`` and ``dma_valid`` stay 0 until
``CORE_READY`` could be 1, completions are ignored, and ``reg_ack`` stays 0
while ``reg_rst_n`` is asserted. A read or write of ``PLL_CTRL`` waits while
the reference domain is in reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Admission and completion on one entry
     - An entry freed by a completion at an edge can be chosen for a new task
       at that edge and written at the next. A task admitted in the cycle in
       which a completion clears a column does not depend on the completing
       task.
   * - Completion and dispatch on one PE
     - With ``cmpl_valid`` in cycle ``c``, the PE is idle from the edge that
       ends cycle ``c + 1``. From the edge that ends cycle ``c + 2``, E1 can
       select a task on its credit and E3 can give it a task.
   * - Completions on several links in one cycle
     - All are taken. Their order against each other is free.
   * - A stale completion
     - It is dropped and counted. If the task that E1 would select, with
       every tag of that cycle taken as a completion, is ready only through
       a stale tag, no task is selected in that cycle.
   * - Several ready tasks of one type
     - Tasks woken by a completion go first, in the order of the cycles that
       took their completions, and oldest first within one cycle. Other
       ready tasks follow, oldest first. A ready task that has been passed
       over eight times by woken tasks goes ahead of other ready tasks. Once
       any such task has been passed over 13 times, they go ahead of woken
       tasks too, oldest first.
   * - Fence and dispatch on one PE
     - A task that has not yet been given a PE is never given a fenced one.
       The credits see a new mask a cycle after the core takes it, so a task
       may still be selected for the type in that cycle and is then handled
       as below. A
       task already given the PE is sent to it, and the fence is acknowledged
       after that message has been taken. If a fence leaves a selected task
       with no idle enabled PE, the task returns to the ready tasks with its
       age, class and passes unchanged.
   * - Insert and lookup on one directory set
     - An insert is written after two cycles in a row with no lookup. A
       lookup never sees a half-written set, and misses where an insert is
       still waiting.
   * - Slot free and slot allocation on one PE
     - A PE's slots are freed at the edge that takes its completion, and an
       allocation for the next task on that PE sees them free.
   * - ``PLL_CTRL`` write and ``CORE_RUN``
     - A write while ``CORE_RUN`` is 1 is refused with ``PLL_WRITE_ERROR``.
       A write while ``CORE_RUN`` is 0 is applied.
   * - ``PE_ENABLE`` write and core reset
     - The register domain keeps the mask, and the core fetches it when its
       reset ends.
   * - ``PE_ENABLE`` that disables every PE of one type
     - Not allowed: tasks of that type wait in the window, and once they fill
       it admission stops for every carrier. Software must keep at least one
       PE of each type enabled.

Throughput and latency
----------------------

The block admits at most one task a cycle. One carrier that drains a backlog
admits one task every two cycles, and two or more carriers with work admit one
a cycle. With ``WINDOW_ENTRIES`` entries and PEs that take ``L`` cycles from
their dispatch handshake to their completion, the sustained rate is
``WINDOW_ENTRIES / (L + 7)`` tasks a cycle when each task finds an idle PE of
its type once it is ready, as when the four types take turns in the admission
order. That is two cycles a task better than the specification's
``WINDOW_ENTRIES / (L + 9)``, and at least 0.43 for 32 entries and ``L`` = 64.
Where more tasks of one type than its eight PEs are in the window, the tasks
beyond them hold entries while they wait, and the rate is lower and can fall
below 0.43. Above 32 entries the 32 PEs bound the rate instead, since a PE
is busy for about ``L + 6`` cycles a task.

The wake-up latency is counted at the ports: cycle 0 is the cycle in which
``cmpl_valid`` is 1, and the latency is the first cycle in which the task's
message is offered on its link (``disp_valid`` 1 with its tag), for a task
that waited only on that completion, whose type has an idle enabled PE other
than the completing one in cycle 1, and whose link takes every message in the
cycle it is offered (``disp_ready`` held at 1), so that no earlier message
waits ahead of it. On a link that
stays valid from one message to the next, ``disp_valid`` does not rise for
the second one, so the latency is not read from a rising edge. It is 5 for one task and at most 9
for up to five tasks woken in one cycle, one of which leaves each cycle, and
for every task woken when completions in any ``n`` consecutive cycles wake at
most ``n + 4``. A sixth task woken in one cycle leaves in cycle 10. A ready
task that woken tasks have passed over 13 times can delay the rest of a burst
of woken tasks by one cycle.
