Siltstone-TSU specification
===========================

Siltstone-TSU (top ``tsu``) is the task scheduler of the baseband SoC. It
queues task descriptors from four carriers, checks each admitted task against
all tasks in flight for memory hazards, and dispatches each task whose
predecessors have completed to one of 32 processing elements (PEs) of four
types. It reserves the slots that a task uses in its PE's scratchpad, prefers
a PE that already holds the task's first input, and issues a DMA command for
any input that must be moved. The block is one flat level in ASAP7 at
983.04 MHz, with 15 SRAM macros and a clock PLL as a black box.

What is seen at the ports and registers is specified in ``doc/interface.rst``,
and the core pipeline in ``doc/pipeline.rst``. The Murphi models of the
protocol and the pipeline, what they found, and the decisions they forced are
in ``doc/models.rst``. Those decisions are part of this specification.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``tsu``
     - all
     - top level, PLL ``u_pll``, clock muxes, reset synchronizers, ``CORE_RUN``
       synchronization, ``disp_rst_n``
   * - ``intake``
     - ``core_clk``
     - north input register, four queue pairs of 256 descriptors, head
       registers with read-ahead, carrier round-robin
   * - ``depcheck``
     - ``core_clk``
     - window entry state, ranges, range comparators, dependency matrix, age
       order, ready vectors
   * - ``dispatcher``
     - ``core_clk``
     - per-type selection with credits, residency lookup, freshness check, PE
       choice, dispatch and DMA output FIFOs
   * - ``allocator``
     - ``core_clk``
     - slot free masks, per-PE ring pointer, contiguous run placement
   * - ``retire``
     - ``core_clk``
     - completion links, stale completion count, column clear, entry free, slot
       free, residency insert
   * - ``regport``
     - ``reg_clk``
     - four-phase register port, ``CONTROL``, ``STATUS``, ``PE_ENABLE``, copy of
       ``STALE_COMPLETIONS``
   * - ``pll_ctrl``
     - ``ref_clk``
     - PLL enable and feedback divider

Each SRAM macro sits behind a wrapper (``queue_ram``, ``payload_rf``,
``freemask_rf``, ``residency_ram``), and so do clock gates (``clock_gate``),
clock muxes (``clock_mux``) and synchronizers (``sync_2ff``, ``reset_sync``).

Scheduling rules and their sources
----------------------------------

The block follows the scheduling model of *CoreManager: a dynamic task
scheduler for heterogeneous MPSoCs*. Its Abstract sets out the three functions
taken here: a runtime analysis of the data dependencies between tasks, a
schedule that allocates PEs and explicitly reserves their local memories, and
the reuse of the dependency results to keep required data in the local
memories. Section 1.1 gives the reason for the last (data locality raises
performance without a change to the application or the hardware), and
section 1.2 lists the analysis of the scheduler's main components and the
isolation of faulty processors among the goals. The hazard rules (read after
write, write after read, write after write on half-open granule ranges) are
stated in ``doc/interface.rst`` under Dependencies.

The handling of typed and failed PEs follows *Ein organisches
Taskverarbeitungssystem für zuverlässige Multi-Core SoC-Architekturen*
(Betting, 2016). Section 2.1 types tasks and cores so that a task runs only on
a core of its type, and defines task and core failure. Section 2.2 requires
that operation go on as long as enough cores remain, the rule that the PE
enable mask serves here. Section 3.1.1 places related tasks on neighbouring
cores to limit communication. Here the same idea sends a task to
the PE that already holds its first input. Section 4.4 moves the work of a
failed core to the remaining ones. Here a fenced PE receives no new task, the
task that it runs completes normally, and later tasks of its type go to the
other enabled PEs.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Registers
   * - ``core_clk``
     - ``u_pll/CLKOUT``, 8 x ``ref_clk``
     - 1017.25 ps (983.04 MHz)
     - scheduler core
   * - ``ref_clk``
     - port ``ref_clk``
     - 8138.02 ps (122.88 MHz)
     - ``pll_ctrl``
   * - ``reg_clk``
     - port ``reg_clk``
     - 10000 ps
     - ``regport``
   * - ``scan_clk``
     - port ``scan_clk``
     - 10000 ps
     - all scan registers, shift mode only

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``ref_clk`` and ``reg_clk``, asynchronous to each other
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on all domains through the clock muxes, PLL bypassed

Every clock carries 30 ps of setup and 10 ps of hold uncertainty. For
``core_clk`` the 30 ps include the PLL's 12 ps of output jitter. Timing uses
5% early and late derates on cells and nets, and 10% on the SRAMs and the PLL,
whose views are typical only.

Each domain has an active-low reset pin (``core_rst_n``, ``reg_rst_n``,
``ref_rst_n``) and a ``reset_sync``. Its two flops with asynchronous set take
the pin at once and release two edges after it rises. They give ``port_rst``,
which the registers driving a port's valid, ready or acknowledge use, and
``rst`` one edge later for the logic behind them. Every register outside
``reset_sync`` takes its domain's reset synchronously, because the ASAP7 scan
flop has no asynchronous reset. In test mode both outputs are held inactive.

The core domain is also held in reset while ``CORE_RUN`` is 0. The
synchronized ``core_run`` asserts ``port_rst`` and, one edge later, ``rst``,
in the same order as the pin. ``disp_rst_n`` is a core-domain register that
is 0 whenever the core's ``port_rst`` is asserted, so the PE array and the DMA
engine reset with the core whatever the cause. What each reset does alone is
given in ``doc/interface.rst`` under Resets.

After every core reset the core writes all 32 free-mask rows as free and all
256 directory sets as invalid, and fetches the enable mask from the register
domain. The sweep writes one set a cycle with the four ways together, so it
takes 256 cycles (260 ns), and the mask fetch overlaps it. ``CORE_READY``
rises after both. Nothing depends on a macro's contents before the sweep,
because macros keep their contents through a reset and start at random in
simulation.

Clock-domain crossings
----------------------

Each crossing is a level or a four-phase handshake, and the receiver
synchronizes it with ``sync_2ff`` in its domain. Data travels with a request
and is held stable until the acknowledge.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
     - Meaning
   * - ``core_run``
     - reg, core
     - synchronizer
     - ``CONTROL.CORE_RUN``
   * - ``mask_req``, ``mask_data[31:0]``
     - reg, core
     - request and held data
     - ``PE_ENABLE`` transfer
   * - ``mask_ack``
     - core, reg
     - synchronizer
     - mask applied and, for a fence, drained
   * - ``mask_fetch``
     - core, reg
     - synchronizer
     - core has no mask since its last reset
   * - ``core_ready``
     - core, reg
     - synchronizer
     - ``STATUS.CORE_READY``
   * - ``stat_req``, ``stat_data[15:0]``
     - core, reg
     - request and held data
     - ``STALE_COMPLETIONS`` after each change
   * - ``stat_ack``
     - reg, core
     - synchronizer
     - count taken
   * - ``pll_req``, ``pll_write``, ``pll_wdata[6:0]``
     - reg, ref
     - request and held data
     - ``PLL_CTRL`` read or write
   * - ``pll_ack``, ``pll_rdata[6:0]``
     - ref, reg
     - acknowledge and held data
     - ``PLL_CTRL`` value
   * - ``LOCK``
     - PLL, reg
     - synchronizer
     - PLL lock, status only
   * - ``core_rst_n``, ``reg_rst_n``, ``ref_rst_n``
     - pins
     - reset synchronizer
     - domain resets

``regport`` accepts no access and raises neither ``pll_req`` nor
``mask_req`` while its ``port_rst`` is asserted. ``pll_write`` and
``pll_wdata`` have no reset and are loaded at the ``reg_clk`` edge that
accepts a ``PLL_CTRL`` access. ``pll_ctrl`` applies a write at the first
``ref_clk`` edge at which its synchronized request is 1, at most three
``ref_clk`` periods (24.4 ns) after ``pll_req`` rises. After a register reset the port takes
its next access no earlier than the fourth ``reg_clk`` edge (40 ns) after the
one that raised ``pll_req``. A write that a register reset abandons therefore
lands whole if ``pll_req`` rose before the reset and not at all otherwise.

``LOCK`` is synchronized in the register domain and never gates the core
clock, since a synchronizer clocked by ``CLKOUT`` cannot judge ``CLKOUT``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Count
     - Macro
     - Size (um)
     - Ports
     - Wrapper
   * - Descriptor queues, low and high half per carrier
     - 8
     - ``fakeram_256x64``
     - 16.72 x 42.00
     - one
     - ``queue_ram``
   * - Window payload, address = window index
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - one read, one write
     - ``payload_rf``
   * - Slot free masks, row = PE index
     - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - one read, one write with bit mask
     - ``freemask_rf``
   * - Residency directory, one way each
     - 4
     - ``fakeram7_256x34``
     - 8.93 x 42.00
     - one
     - ``residency_ram``

Both clocks of each register file are ``core_clk``. Clock to output is 218 ps
and setup 50 ps before the 10% derate, so a macro's read data is registered or
feeds little logic, and its address comes nearly straight from a register. The
project writes a simulation model of each macro type from the macro's
LEF and Liberty pins (``models/``), because the shipped register file model
has other ports.

Each macro serves a fixed set of accesses a cycle.

.. list-table::
   :header-rows: 1

   * - Memory
     - Accesses
     - Rule when they meet
   * - Queue pair of a carrier
     - a write of an arriving descriptor (I1), a read of the next head (I2)
     - One access a cycle, and the read goes first. A descriptor that arrives
       while the queue holds nothing beyond the head goes straight to the head
       register. One carrier draining a backlog therefore admits one task
       every two cycles.
   * - Payload files
     - a write at admission (A1), a read for the selected task (E2)
     - Separate ports, at most one of each a cycle. A read of the row written
       at the same edge is served by a bypass.
   * - Free-mask file
     - a read for the chosen PE (E3), a write-back of the placed runs (E4), slot
       frees of up to four completions a cycle
     - A slot free waits in a flop for its PE and is merged into that PE's next
       write-back, or written in a cycle with no write-back. The E3 read sees
       it by a bypass. A PE has one task at a time, so one flop a PE is enough
       and no free is lost.
   * - Residency ways
     - a lookup of all four ways (E2), inserts of up to four completed outputs
       a cycle
     - Inserts wait in a four-place queue and are written in cycles with no
       lookup. An insert that finds the queue full is dropped, and a lookup of
       a set with an insert still waiting is a miss.

At the sustained rate of 0.451 tasks a cycle, lookups take 45% of the cycles
and inserts arrive at the same average rate, so the insert queue drains in the
other 55% and overflows only in bursts. A dropped insert costs a DMA transfer,
not correctness, because the directory is a hint.

Admission
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I1
     - north input register, write to the carrier's queue pair or its head
       register
   * - I2
     - head register per carrier, next descriptor read ahead
   * - A0
     - carrier round-robin among valid heads, range ends precomputed, free
       entry chosen
   * - A1
     - three ranges compared with every valid entry, dependency row, ranges,
       state and payload written

The dependency row is written in the admitting cycle, and a row of zeros
makes the task ready at that edge. The comparator fan-out and the row write in
A1 form the block's hardest path. It stays one cycle because a second stage
would stall admission. Admission stalls only when the window is full. The
stage contents, the entry states and the same-cycle rules are in
``doc/pipeline.rst``, and the outcomes seen at the ports are in
``doc/interface.rst`` under Requests that meet.

Wake-up
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - completion captured in the east input register
   * - E1
     - matrix column cleared, entry freed, one task selected from the rows
       with the clear applied
   * - E2
     - residency ways read for the selected entry
   * - E3
     - tag compare, freshness check, PE choice, free-mask row and payload
       read for that PE and entry
   * - E4
     - runs placed from the PE's ring pointer, masked write-back, dispatch
       message and DMA command written into the output FIFOs

E1 selects for a type only while it has credit, that is an idle enabled PE and
a place in its link FIFO that no task of that type in E2 to E4 has already
claimed, and a place in the DMA FIFO that no task of any type in E2 to E4
has claimed (the DMA credits below). Woken tasks go first, in the order in which they were woken, and
tasks woken in the same cycle oldest first. Other ready tasks follow, oldest
first. A ready task that woken tasks keep passing over is taken ahead of them
after a bounded number of passes (Starvation, below). A woken task whose
``in0`` equals the completed task's output takes the completing PE when that
PE is of its type, idle and enabled at E3. Otherwise E3 takes a directory hit
that passes the freshness check, or else the lowest-numbered idle enabled PE
with DMA. The chosen PE is marked busy at the E3 edge. If E3 finds no idle
enabled PE of the type, because a fence has removed one since E1, it returns
the task to the ready tasks and releases its credit. The freshness rule, the
credit counts and the FIFO depths are in ``doc/pipeline.rst``.

The wake-up latency is defined at the ports in ``doc/interface.rst``. With
``cmpl_valid`` in cycle 0, E0 to E4 end cycles 0 to 4 and the message is
first offered with ``disp_valid`` in cycle 5. In general the task selected at the E1 edge that ends cycle
``k`` leaves in cycle ``k + 4``, when its link FIFO is empty and the PE array
takes each message in the cycle it is offered. A task woken by a completion
in cycle ``c`` is therefore within the specification's 9 if it is selected by
the end of cycle ``c + 5``. Every task woken in one cycle has the same such
deadline, and tasks woken later have later deadlines, so wake order is the
order of the deadlines. With one selection a cycle it meets every deadline
whenever any order could: all tasks woken by completions in any ``n``
consecutive cycles leave within 9 when they number at most ``n + 4``, their
types have credit and no task at its starvation bound is taken among them.
Five tasks woken by one completion, or by completions taken in one cycle,
leave in cycles 5 to 9 in any mix of types, as in a completion that wakes
two DSP tasks and one task of each other type. A task holds its link credit
for four cycles (E2, E3, E4 and the FIFO head), so five tasks of one type in
five cycles need a limit of five. A completion that wakes five tasks followed
by one in the next cycle that wakes a sixth leaves the first five in cycles 5
to 9 and the sixth 9 cycles after its own completion, even when the sixth is
older, since age orders only the tasks woken in one cycle.

Starvation
~~~~~~~~~~

Woken-first selection alone could starve a ready task. Chains of woken tasks
of one type can take its PEs cycle after cycle, so that an independent ready
task of that type is never selected (``doc/design_review.rst``, R16). Each
ready task that is not woken therefore counts passes. A selection of a woken
task adds one pass to every other ready task that is not woken, has credit
and is below 13 passes. Passes are never cleared while the task waits.

.. list-table::
   :header-rows: 1

   * - Class
     - Ready task that is not woken, with
     - Order of selection
   * - starved
     - 8 to 13 passes
     - after woken tasks, ahead of plain tasks, and ahead of woken tasks
       while any starved task with credit has 13 passes (is urgent)
   * - plain
     - 0 to 7 passes
     - last

Each class goes oldest first. While a task is urgent, the oldest starved
task with credit goes first, which may be an older starved task that is not
yet urgent. Urgent and starved tasks thus share one find-first. A starved
task yields to woken tasks for at
most five further selections, which is the number of selections that one
wake-up can use within 9. A task at its starvation bound of 8 passes thus
never delays a burst of up to five tasks woken at once, nor do two or more
such tasks. Five woken tasks behind a starved task leave in cycles 5 to 9, and
the starved task in cycle 10.

The worst wait of a ready task follows from the classes. Woken tasks pass it
over at most 13 times. It is then urgent and takes the next selection for
which its type has credit, after every older starved task of any type that
has credit then, since urgent and starved tasks share one find-first, oldest
first over all types; each such older task takes one selection. Before
that, tasks of a higher class and older tasks of its own class can go ahead
of it, each held to the same bound, so woken tasks alone can never hold a
ready task back for more than 13 of their selections. The price is
paid by long runs of woken tasks. An urgent task takes its selection wherever
it falls, and inside a burst it delays the rest of the burst by one cycle.
That needs 13 woken selections at which the task had credit, without a
selection free of woken tasks in which it was the oldest starved task.

Limits of the ports and macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each type has one dispatch link, which carries one message a cycle. Of ``k``
tasks of one type woken at once the first leaves no earlier than the base of
5 and each further task at least a cycle after the one before, so the last
leaves no earlier than cycle ``k + 4``, whatever the number of selections a
cycle. Across types this design sets the same bound with its one selection a
cycle in E1, which is kept for timing (R25): each selected task then takes
one payload read of each file and one free-mask read and write-back in the
cycles after, so ``k`` tasks of any types woken at once leave in cycles 5 to
``k + 4``. The macros alone do not set that bound (``doc/design_review.rst``,
R49): the entry flops hold every field of the message and the DMA command
but ``kernel`` and ``params``, which both payload files could hold, and the
free-mask row of a PE that E3 can choose is all ones, so a design with two
selections a cycle of different types could send six tasks of four types in
cycles 5 to 7 with these macros.

The limit of 9 is exceeded in the following cases (``doc/design_review.rst``,
R13, R16, R17 and R28 to R30). The first two stay over 9 for tasks of one
type on any design with these ports and a base of 5, and for tasks of mixed
types with one selection a cycle. The others follow from the selection rule.

.. list-table::
   :header-rows: 1

   * - Case
     - Last task leaves in cycle
   * - Six or more tasks woken by one completion, or in one cycle (six or
       more of one type on any design with these ports, of any types with
       one selection a cycle)
     - 10 for the sixth, one more for each further task
   * - More than ``n + 4`` tasks woken by completions in ``n`` consecutive
       cycles
     - one more for each task beyond ``n + 4``
   * - A burst of woken tasks during which a ready task reaches 13 passes
     - one more for each such task taken inside the burst
   * - A stale completion, when the task that E1 would select, with every
       tag of that cycle taken as a completion, is ready only through a stale
       tag (no task is selected in that cycle)
     - one more

Each stage holds at most one task, and each memory port serves at most one
access a cycle, as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Per cycle
   * - Selection (E1)
     - one task, for a type with credit
   * - Residency ways (one port each)
     - one lookup (E2), else one waiting insert read or write, else the sweep
   * - Payload files (one read and one write port)
     - one read (E3 edge) and one write (A1)
   * - Free-mask file (one read and one write port)
     - one read (E3 edge), one write (E4 write-back, else one pending free,
       else the sweep)
   * - Link credits, type ``t``
     - link ``t`` FIFO count + tasks of type ``t`` in E2 to E4 < 5, and an
       idle enabled PE of type ``t`` not taken by a task in E2 or E3
   * - DMA credits
     - DMA FIFO count + tasks of any type in E2 to E4 < 6
   * - Link FIFO ``t`` (five places), DMA FIFO (six places)
     - one push (E4 edge) and one pop (handshake)

The payload is read at the E3 edge, in the same cycle as the free-mask row,
so that the message is complete in E4. E4 places the runs, forms the message
from the payload read data and the placed slots, and writes it into the link
FIFO at its edge. E5 of the earlier pipeline, which only registered the
message, is gone.

Throughput
----------

A window entry is held from admission to the edge that takes its
completion. With the bench's PEs, which complete 64 cycles after the
dispatch handshake, the entry's loop is as follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - dispatch handshake of task A
   * - 64
     - ``cmpl_valid`` for A, E0 captures it at the end of the cycle
   * - 65
     - E1 frees A's entry, and A0 chooses it at the same edge
   * - 66
     - A1 writes task B into the entry
   * - 67
     - E1 selects B if it depends on nothing in flight
   * - 71
     - ``disp_valid`` for B rises, dispatch handshake of B

The loop is 71 cycles, that is task length plus 7, so the sustained rate is
``WINDOW_ENTRIES / 71``, which is 32 / 71 = 0.451 tasks a cycle for 32
entries, when each task finds an idle PE of its type once it is ready, as
when the four types take turns in the admission order. The specification's
formula, entries / (task length + 9), gives 32 / 73 = 0.438, and both meet
the 0.43 goal, so the loop has two cycles in hand. Where more tasks of one
type than its eight PEs are in the window, the tasks beyond them hold entries
while they wait, and the rate is lower. A PE becomes idle at the E1 edge that
takes its completion (the end of cycle 65), its credit is seen from the next
cycle, and the next task selected for it reaches it in cycle 70, so the 32
PEs bound the rate at 32 / 70 = 0.457 at any window size. Admission is not
the limit, since two carriers admit one task a cycle and one carrier one
every two cycles.

Sizing
------

The plan is about 50,000 cells. At an average of 0.18 um2 a cell in ASAP7
that is about 9,000 um2 after repair. The SRAMs have 1,194 signal inputs, each
needing about five hold buffers, so about 6,000 cells appear only after
placement. The first synthesis replaces this estimate, and the count is
recorded with its run in ``runs/``.

``WINDOW_ENTRIES`` is the sizing parameter (24 to 48). Throughput needs 32,
and more entries gain little because the PEs bound the rate at 0.457. An entry
costs about 150 flops of ranges and state, ten 21-bit comparators and a row
and a column of the matrix, which grows with the square of the size. The
window is set within 32 to 48 to come nearest 50,000 cells, counted after
synthesis and again after placement. If 32 entries already exceed that count,
the planned size is corrected and the window stays at 32.

At 32 entries the first synthesis gave 71,171 cells (9,087 um2 of cells, close
to the estimate) and the first placement 79,179 (run ``place-1``). The window
therefore stays at 32 and the planned size is corrected to the count. The
restructuring for timing raised the synthesis count to 83,810 (run
``rtl-timing-3``), within the 1.5 times of 100,000 cells that the limits allow.

Floorplan
---------

The core area follows from the cells and macros at 52% utilization.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 8 x ``fakeram_256x64`` at 16.72 x 42.00
     - 5,618
   * - 4 x ``fakeram7_256x34`` at 8.93 x 42.00
     - 1,500
   * - 3 x ``fakeregfile_64x64`` at 8.36 x 28.00
     - 702
   * - ``clock_pll`` at 30 x 24
     - 720
   * - Standard cells, plan estimate
     - 9,000
   * - Total
     - 17,540
   * - Core at 52%
     - 33,730

At 1.6 : 1 the core is 232 x 145 um. The cells then fill 36% of the area
that the macros leave, before halos and channels, which leaves room for
repair. The outline is fixed at RTL freeze from the counted cells.
``flow/floorplan.tcl`` derives it from queried areas.

The macros are placed along the data flow.

.. list-table::
   :header-rows: 1

   * - Group
     - Place
     - Orientation
   * - Descriptor queues
     - along the north edge behind a 15 um register strip, a carrier's low and
       high macros as a mirrored pair with their pins facing a common channel
     - R0 and MY
   * - Residency ways
     - north-east, between the window logic and the east edge, in two mirrored
       pairs
     - R0 and MY
   * - Free-mask and payload files
     - east, in the same row as the residency ways, the payload halves as a
       mirrored pair
     - R0 and MY
   * - PLL
     - south-west corner, 6 um halo
     - R0

Every fakeram has its pins on its left edge on M4, so only R0 and MY are used,
and each macro faces the logic that it serves. A queue pair is 33.4 um wide
and its channel carries 278 nets, about 9 um at half the M3, M5 and M7
tracks. Four pairs take about 170 um of the north row. The residency ways,
the free-mask and the payload files form one row under the queues,
right-aligned against the east register strip, between the window logic and
the east edge. A block of two rows against the east strip was tried (run
``floorplan-4``) and gained little, so the single row stands. Macros that
back onto each other are set two halos apart, so that no piece of row is left
between them without a stripe. Channels between macros carry soft placement
blockages.

A 15 um register strip runs along the north edge and another along the east
edge. Every north and east port register is placed within 15 um of its pin,
because the east budget leaves little time inside (Port timing budgets).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - ``desc_*`` (west part), ``dma_*`` (east part)
     - 233
   * - East
     - ``disp_*``, ``cmpl_*``, ``disp_rst_n``
     - 509
   * - South
     - ``reg_*``, ``scan_*``, ``test_mode``, the three reset pins
     - 100
   * - West
     - ``ref_clk``
     - 1

The 509 east pins take one M4 track in six over 145 um. The PLL sits in the
south-west corner. No cell enters its 6 um halo, and nothing but the PLL's own
nets is routed on M1 to M7 over the PLL or its halo (42 x 36 um), and those
enter straight to its pins. ``REFCLK`` is at the west end of the PLL's north
edge, within 20 um of the ``ref_clk`` port on the west edge. ``CLKOUT``,
``LOCK``, ``EN`` and ``FBDIV[5:0]`` are on its east edge, facing the core.
Signals use M2 to M7.

Port timing budgets
-------------------

Port delays count from the mean clock arrival at the registers. The time left
inside the block follows from the period, the outside budget, the
uncertainty, the port register and the clock. The register figures come from
``SDFHx1_ASAP7_75t_L`` in the kit's LVT SS Liberty at 20 ps clock slew and a
light load (setup 25 ps, clock to output 75 ps, 79 ps derated). The clock term
allows 17.5 ps for the 5% early and late derates on the 175 ps or so of tree
that a port register does not share with the reference register, and 15 ps for
the port register's offset from that reference.

.. list-table::
   :header-rows: 1

   * - Path
     - Outside (ps)
     - Uncertainty
     - Register
     - Clock
     - Left, derated
     - Left, nominal
   * - East input
     - 660
     - 30
     - 25
     - 32.5
     - 269.75
     - 257
   * - East output
     - 660
     - 30
     - 79
     - 32.5
     - 216
     - 206
   * - North input
     - 460
     - 30
     - 25
     - 32.5
     - 469.75
     - 447
   * - North output
     - 410
     - 30
     - 79
     - 32.5
     - 466
     - 444

"Left, nominal" divides the derated time by 1.05 and covers the input or output
buffer, the wire to the pin and any logic. Outputs are therefore driven straight
from registers through a buffer, and inputs feed a register directly. Where a
ready input steers a FIFO (``disp_ready``, ``dma_ready``), the logic between
the pin and the register fits in about 250 ps, some ten simple gates at SS.
The register port has 6.4 ns inside a 10 ns period and is not critical. The
signoff timing run gives the measured slack of each port.

Clock tree
----------

The PLL output passes the functional clock mux next to the PLL and runs on a
trunk on the upper signal layers to the middle of the die, where a balanced
tree begins. Insertion from ``u_pll/CLKOUT`` to any port register must be
at most 350 ps at the slow corner, to match the PE clusters. The estimate
below uses the kit's SS LVT Liberty for ``BUFx12f_ASAP7_75t_L`` and the
platform's M5 figures (19.3 ohm/um, 0.17 fF/um).

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (um)
     - Stages
     - Estimate (ps)
   * - Clock mux
     - 
     - 1
     - 35
   * - Trunk, PLL to middle
     - 140
     - 2
     - 90
   * - Balanced tree, middle to farthest corner
     - 188
     - 3
     - 135
   * - Leaf clusters
     - 
     - 1
     - 40
   * - Total
     - 
     - 
     - 300

This leaves about 50 ps of margin. Each 70 um wire segment on M5 adds about 8
ps, and each stage about 35 ps at a load near 15 fF. The tree is built with
the clock wire estimate set to M5, since the platform default has nearly three
times its resistance. Port registers sit on ungated branches. All ``core_clk``
port registers, north and east, are balanced to one latency, because sign-off
holds each near the clock's mean arrival at every corner (for ASAP7, within 5%
of the period or 30 ps). The SRAM clock pins are taken off the macro tree
before the tree is built. Each is then driven by a buffer of its own from the
net that feeds the nearest leaf buffer, since one SRAM clock pin (25 fF)
loads a leaf as much as 50 flops. Clock gates are ICG cells behind
``clock_gate`` with ``SE`` on ``scan_en``.

As built, the single trunk is replaced by spines. The clock gates and most
of the registers behind them lie west of the middle, and a tree that began
in the middle reached them only by a detour, so its gated subtrees set the
latency of the whole tree (``runs/cts-2.rst``). The core is cut into
columns of 42 um and into rows between the SRAM rows, so that the north port
registers above the queue SRAMs form regions of their own. Hubs beside the
clock mux each drive the first segment of three spines, and a spine has a
repeater every 140 um on its way to its region's root. The mux drives one
trunk buffer beside the hubs, and the trunk drives the hubs, since the mux
cell is too weak to drive every hub input at a sharp slew. Hub and spine wires
are routed at minimum width and twice the spacing, since M4 to M7 allow
only the widths of their width tables. The tree builder makes only the
region trees, from the ungated registers. Delay buffers in front of the
early regions' roots then bring every region's mean arrival to the latest
one's.

A clock gate drives at most 24 registers (``CLOCK_GATE_FANOUT``). Each
gate of the RTL whose registers exceed that is copied, one copy for each
group of nearby registers, with the same enable and test enable. The gates
are ``ICGx4``, strong enough to drive a group of 24 within about 40 um
without a buffer. They are kept off the tree while it is built and then hung
on the net above their nearest leaf buffer, so that the gate's own delay
stands in for the leaf buffer's and its registers arrive with the ungated
ones. Left to the builder, each gate got a root and a leaf buffer of its
own, and the ungated registers beside it up to three delay buffers in
series, which put 60 to 100 ps on every region (``runs/cts-3.rst``).

The insertion is budgeted as follows at the slow corner. A stage of a
buffer and its wire takes 25 to 60 ps. The segments are sized so that the
farthest region, the east column at up to 335 um from the hubs, stays
inside the limit. A leaf or builder buffer that a raised clock gate leaves
with more than 30 loads is a ``BUFx24``.

.. list-table::
   :header-rows: 1

   * - Segment
     - Stages
     - Budget (ps)
   * - Clock mux, beside ``CLKOUT``
     - 1
     - 25
   * - Trunk buffer, ``BUFx24``
     - 1
     - 40
   * - Hub, ``BUFx24``, and the first 140 um of spine
     - 1
     - 50
   * - Spine repeaters, ``BUFx16f``, every 140 um up to 335 um
     - 2
     - 90
   * - Region root and the builder's root
     - 2
     - 60
   * - Region tree, one level and the leaf (or the clock gate)
     - 2
     - 80
   * - Total
     -
     - 345

This leaves 5 ps of the 350 ps limit for the extracted wires and the
region balancing, so the balancing target is the latest region as built
and delay buffers are only added below it. While the tree is built, clock
wires are estimated with the M7 layer's resistance and capacitance
(``CLOCK_WIRE_LAYER``). That suits the long spines, and is optimistic for
the region trees on M4 and M5. The global router gives all clock nets one
layer range and left the trunk, hub and spine nets on M4 and M5, where the
hub nets took two to four times their estimated wire delay
(``runs/route-3.rst``, ``runs/cts-6.rst``), so after each full global route
these nets are routed again alone on M6 and M7 (``CLOCK_UPPER_LAYERS``,
``flow/route.tcl``).
In shift mode the
register and reference domain trees are far shorter than the core tree, so
delay on their muxes' ``scan_clk`` inputs lines them up with it, to keep
hold between the domains. While the tree is built, ``core_clk`` is defined
at the region roots, because the builder's balancing stops with a crash on
a clock whose source is the PLL pin. The constraints are read again
afterwards, and the timing repair against the built tree runs in a session
of its own on the written database. The measured insertion and skew are in
the run records.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails along the rows, stripes on M5 and M6, and straps
on M7, M8 and M9 fed from VDD and VSS bumps on M9. The bumps are the sources of
the IR analysis and stand in ``signoff/tsu.toml``. VDDA and VSSA come from two
dedicated bumps over the PLL down to its M8 pins. The core grid below M8 is
cut out over the PLL and its halo, and the VDD and VSS straps on M8 and M9
leave that area to the VDDA and VSSA bumps.

The limit is 2% of the supply on each of VDD, VSS, VDDA and VSSA. Sign-off
computes power and drop at the typical corner, so the supply is the kit's
nominal 0.7 V and the limit is 14 mV. At the slow corner's 0.63 V the same 2%
would be 12.6 mV. The loads are the power of the workload run, 3 mW for the
PLL on VDDA (4.3 mA), and 1.5 mW for each of the 15 SRAMs at full rate, which
the sign-off configuration adds to the SRAM's own Liberty power.

Bumps, straps and the drop budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bump sites lie on a square array of 24 um pitch with 16 um pads, 11 columns by
7 rows, centred on the die to the 80 nm track grid. The site in column ``i``
and row ``j`` is at (9.36 + 24 ``i``, 8.88 + 24 ``j``) um. VDD and VSS
alternate as on a checkerboard, VDD where ``i + j`` is even and VSS where it is
odd, except that sites (0, 0) and (1, 0) over the PLL carry VDDA and VSSA.
This gives 38 VDD, 37 VSS, one VDDA and one VSSA bump. ``flow/pdn.tcl``
records the array in the database, and ``scripts/power_sources.tcl`` writes
the sign-off sources from it. A bump is given as every crossing of its net's
M8 and M9 straps whose centre lies under its pad, nine for a full pad, because
sign-off feeds a square of strap width around each point and its solver has
nodes only at vias. The VDDA and VSSA bumps are the crossings of their M9 strap
with the PLL's M8 pins under the pad.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of one net (um)
     - Placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails, out to the core ring
   * - M5
     - vertical
     - 0.12
     - 5.4, over SRAMs 1.08
     - first pair at the east edge of the PLL keep-out
   * - M6
     - horizontal
     - 0.288
     - 5.4, over SRAMs 2.16
     -
   * - M7
     - vertical
     - 0.544
     - 24, over SRAMs 4.8
     -
   * - M8
     - horizontal
     - 2.0
     - 6
     - VDD 1.5 um below and VSS 1.5 um above each bump row
   * - M9
     - vertical
     - 2.0
     - 6
     - VDD 1.5 um left and VSS 1.5 um right of each bump column, block pins
   * - VDDA, VSSA on M9
     - vertical
     - 2.0
     -
     - one strap under each PLL bump, at the side of its pad nearest the
       middle of the PLL
   * - Rings on M5 and M6
     -
     - 0.12, 0.288
     -
     - 0.5 um outside the core, and around each SRAM 2.1 um beside it and
       0.5 um above and below it

The 2% is shared along the path from a bump to a cell as follows. Each part
is sized for its share at the load of sign-off.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Share
     - mV
     - Set by
   * - Bump to M8 (M9, V8 and M8 spreading)
     - 0.4%
     - 2.8
     - bump pitch, M8 and M9 straps
   * - M7 to M5 (straps, stripes and V5 to V7)
     - 0.2%
     - 1.4
     - M7 pitch, M5 and M6 stripes
   * - SRAM supply pins (M5 over the macro and V4)
     - 0.3%
     - 2.1
     - SRAM grid
   * - Rails and M2 to M5 via stacks
     - 0.5%
     - 3.5
     - M5 pitch, rings
   * - Margin for placement and power
     - 0.6%
     - 4.2
     -

The workload draws 86.2 mW from VDD (123 mA), 2.9 A/mm2 over the die. The
SRAMs draw 66.6 mW of it, so the current gathers at the macros. The east group
of three register files and four residency ways draws about 53 mA in 103 by
42 um, about 12 A/mm2, and one register file 9.0 mA through its M4 pins.

A bump of one net on a checkerboard of pitch ``p`` feeds an area of ``2p^2``
and carries ``I = 2p^2 J``. Spreading from a pad of radius ``r0`` through a
sheet of ``Rs`` ohm a square to the edge of that area, a circle of radius
``R = p sqrt(2/pi)``, drops ``I Rs / (2 pi) (ln(R / r0) - 1/2)``. With
``r0`` = 8 um, ``Rs`` = 1.2 ohm a square and the east group's 12 A/mm2, the
drop stays within its 2.8 mV up to ``p`` = 31 um, and 24 um gives 1.0 mV
(0.24 mV at the average density). Two neighbouring sites over the 30 um wide
PLL, each with a 2 um strap inside its pad and over the PLL's pins, bound the
pitch to 30 um. At 24 um four strap pitches fit in one bump pitch, and 11
columns and 7 rows fit on the die.

M8 and M9 straps have the kit's greatest width, 2.0 um (M8.W.5 and M9.W.5),
with the 1.0 um spacing that this width needs. At 6 um per net each layer
gives 0.401 x 6 / 2 = 1.2 ohm a square for each net in its direction, and
every pad covers three straps of its net on each layer. M8 to M9 vias use a
0.114 um cut pitch and M6 to M7 vias 0.34 by 0.08 um (V6.S.1-2-3). M7 straps
have the widest M7 width, 0.544 um, one pair to a bump pitch in the core.

Over each SRAM a grid of its own carries the current from M8 down to the M4
pins. A register file's 9.0 mA enter 19 VDD pin strips, and the M5 stripes at
1.08 um give each strip seven or eight two-cut V4 vias. M6 at 2.16 um and M7
at 4.8 um over the macro keep the path to M8 within its outline.

An M2 to M5 via stack has 20 ohm (three V2 cuts, two V3 and two V4 at the
kit's 17.2, 17.2 and 11.8 ohm a cut), and the M1 and M2 rails together 28
ohm/um. A load midway between stacks ``L`` um apart therefore sees
``7 L + 10`` ohm, so two clock buffers (50 uA) drop 2.4 mV at ``L`` = 5.4 um
and 4.3 mV at 10.8 um. A row end with no stack is worse, so the rows that end
at an SRAM's row halo and at the core edge end on a ring, and those that end
at the PLL keep-out on the first M5 pair. The M5 pitch also sets the number
of via stacks, which block M3 tracks under the stripes and cut the M4 track
at each rail. The grid keeps 5.4 um. The budget also allows 10.8 um, which
removes 39% of the stacks and keeps the rails within their 3.5 mV share
(``runs/ir-1.rst``).

If the block is placed in a hierarchy under a chip grid, the chip's drop from
its bumps to the block's M9 straps takes the place of the first line of the
budget, and the two levels' drops add. The block then keeps 1% (7 mV)
measured from its M9 pins, the second to fourth lines, and the chip level gets
the other 1% for its bumps, its own grid down to the block's pins and the
margin.
The drop figures are recorded in the run records.

Threshold voltage
-----------------

LVT is the base flavour, for flops and clock buffers. RVT serves for power
recovery on paths with slack. SLVT is used only by timing repair on critical
paths and stays at or below 35% of the cells.

Test
----

Full scan uses eight chains, balanced by length and stitched by placement.
An odb script of the flow replaces flops with scan flops, because
``scan_replace`` fails on ASAP7. ``SDFHx1_ASAP7_75t_L`` has only a QN output,
so chains invert. The ``reset_sync`` and ``sync_2ff`` flops stay out of the
chains, since a synchronizer's first stage may feed only its second stage.
Shift runs at 100 MHz on ``scan_clk``. ``test_mode`` selects ``scan_clk`` in
each domain through its clock mux and holds the synchronized resets
inactive, and ``scan_en`` drives the ``SE`` pin of each clock gate. One clock
serves all domains, so no lockup latch is needed. The chains enter at
``scan_in[7:0]`` and leave at ``scan_out[7:0]``, which the RTL ties to 0 until
the flow rewires them. The SRAMs are not in the chains. A shift simulation
flushes all eight chains.

Targets and where they are checked
----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Checked by
   * - Setup at SS, hold at SS and FF, both modes
     - 5% OCV, 30 ps and 10 ps uncertainty
     - ``signoff`` timing
   * - Port budgets
     - as ``doc/interface.rst``
     - ``signoff`` timing (sdc, slack), limits file
   * - Port register arrival
     - mean arrival within sign-off's band
     - ``signoff`` timing (clocks)
   * - Static IR drop on each supply
     - 2% (14 mV at 0.7 V)
     - ``signoff`` ir
   * - Routing layers
     - signals up to M7 (M2 to M7 used), supplies up to M9
     - ``signoff`` routing, ``scripts/check_floorplan.py``
   * - Throughput with 64-cycle tasks
     - at least 0.43 tasks a cycle
     - bench figure ``tasks_per_cycle`` (workload run), goal in the limits file
   * - Window size
     - 24 to 48
     - bench figure ``window_entries``, goal in the limits file
   * - Completion to dispatch
     - at most 9 cycles
     - bench figure ``wakeup_cycles``, worst over the runs, goal in the
       limits file
   * - Completion to dispatch in the cases beyond the limit under Wake-up
     - cycle 10, exactly
     - bench figures ``wakeup_six_woken_cycles`` and
       ``wakeup_urgent_burst_cycles`` of the wake-up run, each checked by
       the bench
   * - Completion to dispatch in the cases that the selection rule keeps
       within the limit (starved tasks, wake order, stale completion)
     - at most 9, in the cycles that the rule gives
     - bench figures ``wakeup_starved_five_cycles``,
       ``wakeup_two_starved_cycles``, ``wakeup_older_woken_cycles`` and
       ``wakeup_stale_cycles`` of the wake-up run, each checked by the bench
   * - Starvation bound
     - 13 passes
     - wake-up run (woken chain against a ready task, bursts back to back
       against a ready task, selection order over the window)
   * - Dependency row in the admitting cycle
     - 
     - assertion in ``depcheck``, hazard checks of the bench
   * - Protocol ownership, data, order and deadlock
     - 
     - ``make model``, ``doc/models.rst``
   * - Cell count
     - about 50,000
     - ``signoff`` size, sizing run record
   * - Utilization
     - near 52% at the floorplan
     - ``scripts/check_floorplan.py``
   * - PLL keep-out, ``ref_clk`` within 20 um, pin sides, macro orientation,
       port registers within 15 um, eight scan chains
     - 
     - ``scripts/check_floorplan.py``
   * - PLL views agree on pins
     - 
     - ``scripts/check_pll_views.py``
   * - Insertion to port registers
     - at most 350 ps
     - ``scripts/check_clock.tcl`` at each corner
   * - SLVT share
     - at most 35%
     - ``scripts/check_vt.py``
   * - Shift through all chains
     - 
     - ``scripts/scan_shift.sh``
   * - No unknown control output after reset (four-state)
     - 
     - ``scripts/xcheck.sh`` on the RTL and the synthesized netlist

Until each check passes on the final database, the target stands in
``signoff/pending``.
