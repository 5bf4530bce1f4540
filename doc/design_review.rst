Siltstone-TSU design review
===========================

The architecture was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. Only faults
shown with a failing case are listed. R1 to R10 are the findings of that
review, R11 to R16 come from a second reading of the plan against the
requirements, R17 to R20 were found while the specification was derived, R21 to R26
while the design was built and checked, R27 to R35 in a reading of the
four-stage wake-up pipeline (E0 to E4) against the requirements and the
specification alone, by working cases cycle by cycle, R36 to R38 from
the selection rule that answered R28 to R30, R39 to R45 in a reading of
that rule against the requirements and the specification alone, by working
cases cycle by cycle, and R46 to R51 in a reading of attempt 3 against the
requirements and the specification alone.
A test named ``+test=NAME`` is a run of the testbench ``tsu_tb``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Finding and failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The throughput loop left out the completion capture and the entry
       choice. Tasks took 74 cycles, giving 32 / 74 = 0.432, or 0.427 with the
       bench's registered completion. Above 32 entries a goal of
       entries / 73 could not be met at all, because 32 PEs with a 72-cycle
       loop give at most 0.444.
     - high
     - A0 may choose an entry freed at the same edge, so the loop was 72
       cycles, and 71 since the wake-up pipeline lost a stage (R13). The
       goal is 0.43 at any window size.
     - ``+test=workload`` (``tasks_per_cycle``), ``+test=loop``
   * - R2
     - The one-port memories were overbooked. Four completions and an E4
       write-back in one cycle meet the free-mask file's single write port,
       and a lost free of a 48-slot run leaves that PE unable to place a
       large task. Directory inserts collide with lookups in any set. A
       carrier draining a backlog needs a write and a read on its queue pair
       in every cycle.
     - high
     - A slot free waits in a flop per PE, merged into that PE's next
       write-back or written in an idle cycle, and bypassed into the read.
       Inserts are queued, written in cycles with no lookup, and dropped when
       the queue is full. Queue reads go first and a head bypass serves a
       short queue. A backlog on one carrier admits one task every two
       cycles, as stated in the specification.
     - ``+test=backlog``
   * - R3
     - Tasks were selected with no PE or output place. With one idle FFT
       engine and two ready FFT tasks, both were selected and the second had
       no PE. A link held not ready left tasks with nowhere to go. A fence
       written after the PE choice still sent the task.
     - high
     - Per-type credits count idle enabled PEs and FIFO places less the
       tasks in flight. Each link and the DMA output have a FIFO that the
       credits keep from overflowing. A fence completes only when the
       pipeline holds nothing for that PE.
     - ``+test=loop``, ``+test=fence``
   * - R4
     - A directory hit was overwritten by its own task. On PE 0 a buffer in
       slots 16 to 31 counted as fresh, the consumer's ``in1`` and ``out`` runs
       were then placed from the ring pointer at 16, and the DMA for ``in1``
       wrote over ``in0``.
     - high
     - A hit is accepted only if the runs that E4 will place from the ring
       pointer do not overlap it. Otherwise it is a miss and ``in0`` comes by
       DMA.
     - ``+test=locality``, ``make model``
   * - R5
     - Coinciding wake-ups exceeded 9 cycles. One wake-up took 8 cycles and
       the selection took one task a cycle, so a completion that woke four
       tasks, or four completions in one cycle, sent the last after 10 or 11
       cycles.
     - high
     - Selection happens in the cycle that applies the clear, the free-mask
       row is addressed from the PE choice, woken tasks go first, and a task
       whose ``in0`` is the completed output takes the completing PE. One
       wake-up took 6 cycles and four coinciding ones 6 to 9; since R13 one
       takes 5 and five coinciding ones 5 to 9. The latency is defined at the
       ports.
     - ``+test=wakeup``, worst ``wakeup_cycles`` over all runs
   * - R6
     - Ports took transfers in reset. A ready output driven by a register was
       still high at the edge where the logic behind it entered reset, so the
       sender saw a transfer that the block dropped. After a core reset alone,
       a completion of a task dispatched before it freed an entry that a new
       task held, and a dependent task left too early.
     - high
     - Port handshake registers take the reset one cycle before the logic
       behind them. A completion whose tag does not name an entry running on
       that PE is dropped and counted in ``STALE_COMPLETIONS``.
     - ``+test=core_reset``, ``+test=reg_reset``, ``+test=ref_reset``
   * - R7
     - The free masks and the directory keep their contents through a core
       reset and start at random in gate simulation, so an old way could hit
       and a random mask could block large tasks. The enable mask lived only in
       the core and was lost at each core reset.
     - high
     - After every core reset the core writes all free-mask rows and
       directory sets and fetches the enable mask before ``CORE_READY``.
     - ``signoff`` gatesim from random and all-ones starts, ``+test=core_reset``, ``+test=reg_reset``, ``+test=ref_reset``
       with PEs fenced before the reset
   * - R8
     - ``LOCK`` was synchronized on ``CLKOUT``, the clock it judges, and held
       the core in reset through that synchronizer, so the core could stay
       in reset or leave it during lock. Clearing ``EN`` stopped the core clock
       with no reset, and a new ``FBDIV`` changed the period in mid-traffic.
     - medium
     - ``LOCK`` is status in the register domain. The core runs only while
       ``CORE_RUN`` is 1, and ``PLL_CTRL`` writes are refused while it is.
     - ``+test=reg_reset``, bring-up at the start of each run
   * - R9
     - The north row of 42 um macros on the edge put 131 descriptor and 98 DMA
       port registers 42 um from their pins, against a 15 um rule.
     - medium
     - A 15 um register strip runs along the north edge with the macros
       behind it.
     - ``scripts/check_floorplan.py`` in CI
   * - R10
     - The cell count that sizes the window was taken at synthesis. The SRAMs'
       1,194 signal inputs need about five hold buffers each, some 6,000
       cells that synthesis does not see.
     - medium
     - Cells are counted at synthesis and again after placement, and the
       window is set from both.
     - sizing run record in ``runs/``
   * - R11
     - A core reset through ``CORE_RUN`` or ``reg_rst_n`` did not reach the
       PEs. A PE still running a task from before the reset could complete it
       after a new task with the same tag had been sent to that PE, and the old
       completion retired the new task.
     - high
     - The registered output ``disp_rst_n`` is 0 whenever the core domain is
       in reset, and the PE array and the DMA engine reset from it.
     - ``+test=core_reset``, ``+test=reg_reset``
   * - R12
     - A fence could remove the only PE that a task between E1 and E3 had been
       selected for. With one idle FFT engine, a selected FFT task reached E3
       after ``PE_ENABLE`` had cleared that engine's bit and found no PE.
     - high
     - E3 returns the task to the ready tasks and releases its credit.
     - ``+test=fence``
   * - R13
     - One completion that wakes five tasks (two DSP, one FFT, one LDPC, one
       channel estimator) sent the fifth in cycle 10, with one selection a
       cycle and six stages.
     - medium
     - Fixed in part. The payload is read at the E3 edge and E4 writes the
       message into the output FIFO, so the pipeline is E0 to E4, one task
       leaves in cycle 5 and five woken tasks in cycles 5 to 9. A sixth task
       woken in the same cycle leaves in cycle 10, one more cycle for each
       further task. That part stays open on any design with these ports and
       macros. One link a type carries one message a cycle, and the payload
       and free-mask files serve one task a cycle, so of ``k`` tasks woken at
       once the last leaves no earlier than cycle ``k + 4`` whatever the
       selection width (the specification, Limits of the ports and macros).
     - ``+test=wakeup``
   * - R14
     - A fenced PE could still receive work. A message for PE 9 waited in the
       FFT link FIFO with ``disp_ready`` low while ``PE_ENABLE`` cleared bit 9,
       and it left after the fence had been acknowledged. A task whose ``in0``
       was the output of PE 9's last task could take PE 9 by the
       completing-PE rule after the fence.
     - high
     - The fence completes only when the link FIFO holds nothing for that PE,
       and the completing PE is used only if it is idle and enabled at E3.
     - ``+test=fence``
   * - R15
     - Nothing made a PE wait for its DMA. With ``dma_ready`` held low, a PE
       given a task with ``in0`` by DMA started on the old contents of its
       slots.
     - high
     - Fixed in the interface. The dispatch message flags the inputs that
       come by DMA, the DMA command carries the tag, and a PE must not start
       before its flagged inputs have arrived.
     - ``+test=stall`` (``dma_ready`` held low)
   * - R16
     - Woken-first selection could starve an older ready task. Chains of
       woken DSP tasks took the DSP PEs cycle after cycle, and an independent
       ready DSP task was never selected.
     - medium
     - A ready task passed over eight times by woken tasks goes ahead of
       other ready tasks. Once one has 13 passes, those tasks go ahead of
       woken tasks, oldest first, so woken tasks pass a ready task over at
       most 13 times.
     - ``+test=wakeup`` (woken chain against a ready task, 13 ahead of it;
       bursts back to back; sixteen woken tasks over the window)
   * - R17
     - The starvation bound can push a four-task wake-up past 9. Eight
       completions in cycles -8 to -1 each wake one task, and each selection
       passes over a ready task R. A completion in cycle 0 then wakes four
       tasks of four types. R takes the selection at the end of cycle 1, and
       the woken tasks leave in cycles 7, 8, 9 and 10.
     - medium
     - Fixed. The shorter pipeline of R13 took four woken tasks to cycles 6
       to 9. A starved task now yields to woken tasks until its thirteenth
       pass, so R goes after them, four woken tasks leave in cycles 5 to 8
       and five in cycles 5 to 9.
     - ``+test=wakeup`` (four and five woken behind R, and R passed seven
       times)
   * - R18
     - A fully fenced type fills the window. With ``PE_ENABLE`` =
       0xFFFF_FF00, carrier 0 sends 32 DSP tasks and carrier 1 FFT tasks. The
       DSP tasks are admitted, never selected, and fill all 32 entries, so
       admission stops and the FFT tasks wait while the FFT engines are idle.
     - medium
     - Software must keep at least one PE of each type enabled, which the
       interface states (Requests that meet). The block does not enforce it.
     - none; a rule for software
   * - R19
     - The plan balanced port registers only within each edge, but sign-off
       holds each port register near the mean arrival of all the clock's
       registers. With north port registers at 240 ps, east ones at 350 ps
       and the mean near 300 ps, the north registers are 60 ps early, outside
       the band, and an early register loses that time from its input budget.
     - medium
     - All ``core_clk`` port registers, north and east, are balanced to one
       latency near the mean, and the port budgets allow 15 ps of offset.
     - ``signoff`` timing (clocks, slack)
   * - R20
     - ``STALE_COMPLETIONS`` can keep a count from before a core reset. After
       three stale completions the register reads 3. ``CORE_RUN`` is then
       cleared and set, which clears the core's counter, but the core sends
       the count only when a completion is dropped, so the register still
       reads 3 instead of the count since the last core reset.
     - low
     - The core sends its count once when its reset ends, before
       ``CORE_READY`` rises, and the register domain takes a count only while
       ``CORE_RUN`` is 1 (the interface, Register map).
     - ``+test=core_reset``, reading the register after each core reset

   * - R21
     - The register port acted on the core's handshake outputs before the
       core had a clock to reset them. In the synthesized netlist, from an
       unknown start, ``mask_req`` and ``STALE_COMPLETIONS`` became unknown
       after ``reg_rst_n``, and ``CORE_READY`` never rose.
     - high
     - The register domain starts a mask transfer and takes a stale count
       only while ``CORE_RUN`` is 1.
     - ``scripts/xcheck.sh`` on the netlist; gate simulation from all ones
   * - R22
     - The free-mask file did not serve the function. A PE runs one task at a
       time and a completion frees its whole row, so the mask read in E3 was
       always all free, its data fed only its own write-back, and synthesis
       removed the macro.
     - medium
     - Slot runs are placed from the mask row read in E3, which keeps the
       macro. The mask still never holds a used slot when it is read, so a
       fault in its write data cannot be seen at the ports (mutant survivor
       7 of the mutant check). A read that never takes place (mutant 19, the
       read clock tied off) is caught since the macro model's read register
       powers up undefined.
     - ``+test=workload`` and every run with slot checks
   * - R23
     - The directory is nearly redundant. A hit is accepted only if the PE's
       own record of its last output matches, and those records alone could
       find every hit.
     - low
     - Kept as the plan states: the directory names the candidate PE, which
       saves a compare of ``in0`` against all 32 records. Hits in quiet cases
       are required by the interface and tested.
     - ``+test=locality``
   * - R24
     - Directory inserts can starve. An insert needs two cycles without a
       lookup, and a carrier draining a backlog looks up every other cycle,
       so its lookups of those sets miss. Performance only.
     - low
     - Open.
     - none
   * - R25
     - The E1 path from the east completion registers to the selection, and
       the admission paths, miss the period by hundreds of picoseconds at
       placement. The completion registers sit at the east edge and the
       matrix about 170 um away.
     - high
     - Mostly fixed. With SLVT available to repair and the cells sized, the
       placed design misses by 55 ps (bound -51 ps). A transfer register
       after the east input register gained 14 ps more but adds a cycle to
       every wake-up, so that four tasks woken at once take 10 cycles, and
       it was not kept.
     - ``runs/rtl-timing-1.rst`` to ``runs/placement-5.rst``
   * - R26
     - The clock tree spreads ``core_clk`` over 150 to 410 ps. Clock gates
       sit on the main tree with their subtrees below, the SRAM pins load
       the leaves, and in shift mode the three domain trees meet on
       ``scan_clk`` with no balance between them. Setup after the tree is
       -178 ps against -55 ps placed, hold -226 ps at 10,938 endpoints, and
       insertion to the north port registers 462 ps against 350 ps.
     - high
     - Open. Each SRAM has its own buffer, the core is fed by regions with
       spines of their own from beside the PLL, the regions are balanced
       after the tree, and the domain trees are balanced for shift. On the
       placement estimate this gives -142.9 ps of setup and -115.1 ps of
       hold after the tree, and 508.4 ps of insertion at the slow corner.
       The gated intake subtrees in the north strip still set the latency,
       and this tree has not been routed yet.
     - ``runs/route-1.rst``, ``runs/cts-2.rst``
   * - R27
     - The link credit let only four tasks of one type leave in five cycles.
       One completion wakes five DSP tasks with eight DSP PEs idle. In cycle
       5 the first message is still at the FIFO head and three tasks are in
       E2 to E4, so 1 + 3 = 4 is not below 4, and the fifth task leaves in
       cycle 10. A task holds its credit for four cycles.
     - high
     - Fixed. The link FIFOs have five places and the credit limit is five,
       which costs 444 flops. The DMA credit (six) never stops a selection
       in this case.
     - ``+test=wakeup`` (five woken tasks of one type)
   * - R28
     - Woken tasks go oldest first, not in wake order. A completion in cycle
       0 wakes five tasks and one in cycle 1 wakes a task older than all of
       them, which takes the selection of cycle 2, so the fifth of the first
       group leaves in cycle 10.
     - medium
     - Fixed. Woken tasks go in wake order. Tasks woken in an earlier cycle
       go before those woken in this cycle, chosen from registers. One edge
       after a wake-up the age order sets the woken tasks younger than every
       task not woken with them, so no second order is kept and the
       find-first of the newly woken tasks is no longer than before. The
       five leave in cycles 5 to 9 and the older task 9 cycles after its own
       completion.
     - ``+test=wakeup`` (two completions)
   * - R29
     - Two ready tasks at their starvation bound take two selections ahead
       of four woken tasks, and the fourth leaves in cycle 10.
     - medium
     - Fixed with R17. Both starved tasks yield to the woken tasks and
       leave in cycles 9 and 10, the woken tasks in cycles 5 to 8.
     - ``+test=wakeup`` (two starved tasks)
   * - R30
     - A stale completion in the cycle of a valid one cancels that cycle's
       selection, so five tasks woken by the valid one leave the fifth in
       cycle 10.
     - low
     - Fixed. Beside the find-first each row is reduced against the columns
       that only stale tags name. A task leaves Waiting only when that
       reduction is clear, which equals its row with the checked clear, and
       the choice is dropped only when it is such a task. The check meets
       the selection at its last gate, as the cancel did. The five leave in
       cycles 5 to 9.
     - ``+test=wakeup`` (stale and valid completion), RTL assertion (wake-up
       against the checked row)
   * - R31
     - The DMA credit gates every selection, so with ``dma_ready`` held low
       and the DMA FIFO full a woken task that needs no transfer also waits.
     - low
     - Kept. E1 cannot know whether a task will hit, and the DMA engine
       must take commands for the PEs to run. The interface states that
       ``dma_ready`` low stalls dispatch once six commands wait.
     - ``+test=stall``
   * - R32
     - The specification did not say at which edge a chosen PE becomes busy,
       and a PE marked busy only at the FIFO push could be given twice.
     - medium
     - Fixed in the specification: the PE is marked busy at the E3 edge, as
       the RTL does.
     - RTL assertion (PE given twice)
   * - R33
     - A pending slot free written to the free-mask file at the edge of a
       woken task's E3 read could be lost to that read.
     - medium
     - No fault. The bypass bit is loaded at that same edge from the
       pending flag, so E4 sees the row free, and the E4 write-back carries
       the free into the file. An RTL assertion now checks it.
     - RTL assertion (pending free bypass)
   * - R34
     - The shortcut to the completing PE and the freshness check need the
       completed output after its entry is freed and reused.
     - medium
     - No fault. Both read the per-PE output record, whose valid bit and the
       PE's busy flag change at the same edge. The specification says so.
     - ``+test=locality``
   * - R35
     - A repeated completion for a tag that was reused on the same PE could
       be taken as the new task's.
     - low
     - No fault before the new task's dispatch handshake, which sets the
       running bit a cycle later. A repeat that arrives after that cannot be
       told from the new task's completion; the interface states the window.
     - ``+test=core_reset`` (stale completion), RTL assertion (running PE sent again)

   * - R36
     - The new starvation bound still costs a burst a cycle. Three
       completions five cycles apart each wake five tasks, and a ready task
       is eligible from cycle 1. Woken tasks take every selection, the ready
       task reaches 13 passes in the third burst and takes its fourth
       selection, and the burst's fifth task leaves in cycle 10.
     - low
     - None. When woken tasks fill every selection, any bound on the wait of
       a ready task must take a selection from one of them. The
       specification lists the case.
     - ``+test=wakeup`` (bursts back to back)
   * - R37
     - A stale completion can still cost a selection. Its tag names a
       running task T, and beside it a valid completion wakes five tasks, of
       which the oldest also waits on T. The raw tags wake that task, the
       find-first chooses it, and the choice is dropped, so the other four
       leave in cycles 6 to 9.
     - low
     - Kept. Removing the stale columns before the find-first would put the
       completion check on the selection path (R25). The dropped choice
       still counts as a woken selection for the passes. The task itself
       leaves only after T completes.
     - ``+test=wakeup`` (stale completion of a task in flight)
   * - R38
     - The selection rules of R16 and R28 to R30 could cost timing in the
       block's most critical stage. The first form added 2,764 cells at
       synthesis, and placed with ideal clocks beside the earlier RTL at the
       same settings it read -131.6 ps against -80.0 ps, with paths of
       unchanged logic as much slower as the selection.
     - medium
     - No fault shown. Urgent and starved tasks share one find-first, which
       leaves 809 added cells, and that netlist places at -35.5 ps. The
       selection path is no deeper in logic and the stale check stays ahead
       of it. The spread between the placements is that of one placement,
       not of the rule.
     - ``runs/wakeup-2.rst``
   * - R39
     - A task woken long ago keeps its place in wake order while it waits
       for a PE, so it goes ahead of a burst woken later. DSP PEs 0 to 7 are
       busy and X, a DSP task woken in cycle -20, waits in the woken class.
       In cycle 0 PE 0 completes task A, which wakes five CE tasks W1 to W5
       with idle CE PEs. W1 is selected in cycle 1, X in cycle 2 (PE 0 is
       idle by then), W2 to W5 in cycles 3 to 6, and W5 leaves in cycle 10.
       With three completions that each free the only PE for such a task,
       three woken tasks suffice, and with four over four cycles W5 leaves
       in cycle 13. The same holds for a woken task that waited for link
       room or was cancelled in E3 by a fence.
     - high
     - Open. Attempt 3 kept wake order for four cycles after a wake-up and ranked older woken tasks behind later bursts (9 cycles); it was not kept, for its placement (``runs/wakeup-3.rst``). Wake order should rank only tasks woken within the last five
       cycles ahead of the tasks woken now, for example with a small age
       count per entry, and older woken tasks behind them. The rule of
       attempt 1 (woken first, oldest first) gives the same result.
     - ``+test=wakeup``, figure ``wakeup_late_woken_cycles`` (10, listed miss)
   * - R40
     - An urgent task brings every older starved task ahead of woken tasks,
       not only itself. S, an older FFT task at 8 passes, and U, a younger
       DSP task at 12, wait while an LDPC completion in cycle 0 wakes five
       LDPC tasks. W1 goes in cycle 1, S in cycle 2 (U is urgent and the
       urgent and starved tasks share one find-first), U in cycle 3 and W2
       to W5 in cycles 4 to 7, so W5 leaves in cycle 11, where the
       specification and the interface give one cycle of delay. Four older
       starved tasks of a type with credit take W5 to cycle 14.
     - medium
     - Open. Attempt 3 gave the urgent class its own find-first over tasks at 13 passes (10 cycles); not kept (``runs/wakeup-3.rst``). Either the class that goes ahead of woken tasks holds only the
       tasks at 13 passes (its mask comes from registers), which costs the
       find-first that R38 saved, or the specification states the delay as
       one cycle for each older starved task with credit.
     - ``+test=wakeup``, figure ``wakeup_urgent_older_cycles`` (11, listed miss)
   * - R41
     - The interface and the pipeline give different rules for a stale
       completion beside a valid one. T, the oldest task, waits only on
       entry 7, and W1 to W5 wait only on entry 9. In cycle 0 a valid
       completion of entry 9 arrives with a stale one naming entry 7. T is
       the oldest task that the raw tags wake, so the pipeline drops the
       selection of cycle 1 and W5 leaves in cycle 10, where the interface
       loses the selection only if the oldest task woken by the valid
       completion waits on the stale entry (cycle 9). With an earlier-woken
       task ahead, nothing is lost by the pipeline but the interface says a
       selection is lost. A stale completion alone also drops a plain
       task's selection and counts a pass for every eligible task, so a PE
       that repeats one every cycle makes every ready task urgent within 13
       cycles.
     - medium
     - Open for the lost selection. Attempt 3 kept stale tags of entries that are not running out of the selection; not kept (``runs/wakeup-3.rst``). The interface now states the
       pipeline's rule, which the RTL follows.
     - ``+test=wakeup``, figure ``wakeup_stale_oldest_cycles`` (10, listed miss)
   * - R42
     - A task admitted in the E1 cycle of its producer's completion is
       written Ready but not woken. Descriptor N, whose ``in0`` is the output
       of running task E, is taken two cycles before E's completion reaches
       the port, so that its admission (A1) meets E's completion in E1. The
       clear of that cycle masks N's bit for E, N becomes a plain task, and
       if E also wakes five tasks N is selected in cycle 6 and leaves in
       cycle 10, or after 13 passes against a stream of woken tasks. At the
       ports N waits only on E's completion.
     - medium
     - Open. Attempt 3 wrote such a task woken (8 cycles in a new case); not kept (``runs/wakeup-3.rst``). An entry whose hazard row is non-zero only in columns cleared in
       its admitting cycle should be written woken, with the waker PE. The
       rule was the same before attempt 2.
     - ``+test=wakeup``, figure ``wakeup_admitted_plain_cycles`` (10, listed miss)
   * - R43
     - The interface's wake-up latency conditions are incomplete. A task
       whose only idle PE of its type is the completing PE gets credit in
       cycle 2 and leaves in cycle 6, where the interface gives 5 for one
       task. With two commands in the DMA FIFO and ``dma_ready`` low through
       cycle 5, five woken tasks that all miss the directory fill the DMA
       credit and W5 leaves in cycle 10 or later. The idle-PE condition is
       not tied to a cycle, so a plain task selected in cycle 0 can take the
       last idle PE.
     - low
     - Open. Attempt 3 stated the conditions in its documents; not kept with it. The conditions are to name the DMA credit and the cycle at
       which a PE must be idle.
     - none
   * - R44
     - The list of cases over 9 in the specification claims too much. A
       stale completion or an urgent task adds one cycle, which exceeds 9
       only when the burst already uses its allowance of ``n + 4`` tasks in
       ``n`` cycles; a stale completion beside a valid one that wakes one
       task gives cycle 6.
     - low
     - Open. Attempt 3 listed the cases by condition; not kept with it. The list is to give the condition, not the case alone.
     - none
   * - R45
     - The documents disagree in four places: residency inserts (a
       four-place queue in the specification, one place per link in the
       pipeline and the interface), a payload read of the row written at
       the same edge (a bypass in the specification, never met and asserted
       in the pipeline), the waker PE (the pipeline also requires its record
       to be fresh), and whether an E3 cancel clears the pending free of the
       row it read, which for an idle fenced PE would leave its slots
       allocated once it is enabled again.
     - low
     - Open. Attempt 3 settled the documents on the pipeline; not kept with it. The specification is to follow the pipeline, which the RTL
       implements; the E3 cancel is to be checked against the RTL.
     - none
   * - R46
     - A woken task that misses its last recent cycle falls into the late
       class, behind every task woken after it, and waits for 13 passes. One
       completion in cycle 0 wakes six DSP tasks W1 to W6, and completions in
       cycles 5, 10 and 15 wake five, five and three tasks of other types,
       each with an idle PE. W1 to W5 go in cycles 1 to 5, the bursts take
       cycles 6 to 18, and W6, urgent in cycle 19, leaves in cycle 23. The
       specification and the interface gave 10 for the sixth task.
     - high
     - Applies to attempt 3 only, whose late class it concerns. Attempt 3 answered it with an overdue class (the sixth task 10, a task displaced twice 23, bench ``wakeup_displaced_cycles`` and ``wakeup_displaced_twice_cycles`` on adeabbd) and was not kept. Under attempt 2 a displaced task keeps its place in wake order.
     - bench cases on adeabbd only, not on main
   * - R47
     - A task admitted woken at the E1 edge of its producer's completion can
       be selected only from the next cycle, so it has four selections
       before its deadline, not five. Task N waits on A, whose completion in
       cycle 0 meets N's admission, and a completion of B in cycle 1 wakes
       W1 to W5. N goes in cycle 2, W1 to W4 in cycles 3 to 6 and W5 in
       cycle 7, 10 cycles after B. The ``n + 4`` rule counted six tasks in
       two cycles and claimed 9.
     - medium
     - Applies to attempt 3 only, in which a task can be admitted woken (R42 stays open under attempt 2). Answered in attempt 3's documents, not kept.
     - bench case ``wakeup_admitted_next_cycles`` on adeabbd only
   * - R48
     - The DMA credit was stated three ways: the DMA FIFO count plus tasks in
       E2 to E4 (pipeline and specification), commands waiting plus tasks
       between selection and dispatch (interface), and not at all in the
       specification's wake-up text. With link 1 stalled behind three FFT
       messages whose commands were taken, five woken DSP tasks leave in
       cycles 5 to 9 by the pipeline and W4 and W5 in 10 and 11 by the
       interface.
     - medium
     - Answered for attempt 2. Its documents stated the credit as the review found; the RTL (``rtl/dispatcher.sv``) counts the DMA FIFO, the task in E4 and the tasks in E2 and E3, as the pipeline does. The interface (Handshakes) now names those stages and says that a task waiting in a link FIFO counts only by its command, and the specification's wake-up text names the DMA credit. The review's case (five DSP tasks behind three held FFT messages) is not on the bench.
     - none
   * - R49
     - The specification held six tasks of any types woken at once over 9 on
       any design with these macros. The entry flops hold every field of the
       message and the DMA command but ``kernel`` and ``params``, which both
       payload files could hold. The free-mask row of a PE that E3 can
       choose is all ones, and a second task could go without a lookup. Two
       selections a cycle of different types would leave two DSP, two FFT,
       one LDPC and one channel estimator task in cycles 5 to 7.
     - medium
     - Answered in the specification of attempt 2 (Limits of the ports and macros), as attempt 3 had it: the bound across types is put on one selection a cycle in E1, kept for timing (R25), and the macros are no longer given as its reason. The case of two selections a cycle was not built.
     - none
   * - R50
     - The latency was measured at the cycle in which ``disp_valid`` rises,
       which a second message on a link that stays valid never has, and its
       conditions left out the earlier messages on the link. A DSP task
       written behind a message that waits for ``disp_ready`` until cycle 10
       was first offered in cycle 11 where the interface gave 5.
     - low
     - Answered for attempt 2: the interface (Throughput and latency) and the specification now define the latency as the first cycle in which the task's message is offered, on a link that takes every message when offered, as attempt 3 had it; the bench already measures so. The bench case of a task behind a held message is on adeabbd only.
     - bench case of a task behind a held message on adeabbd only
   * - R51
     - The specification took an urgent task after older urgent tasks of its
       own type only, while the pipeline, the interface and the RTL take
       urgent tasks oldest first over all types. An urgent channel estimator
       task beside an older urgent DSP task leaves in ``t + 5``, not
       ``t + 4``, and the stated worst wait left out the older urgent tasks.
     - low
     - Answered for attempt 2. Its pipeline (classes 1 and 4, one find-first) and its specification's class table take urgent and starved tasks oldest first over all types; the specification's worst-wait text said "of its type" and now says of any type, with one selection for each older starved task. The case of an urgent channel estimator task beside an older urgent DSP task is not on the bench.
     - none

The review also named points that it suspected but could not show. Each is
handled as follows.

.. list-table::
   :header-rows: 1

   * - Point
     - Where it stands
   * - Clock insertion near 350 ps from the corner PLL
     - Estimated at 300 ps in the specification (Clock tree). The clock tree
       run measures it.
   * - Port register arrivals against sign-off's band
     - Shown, R19.
   * - IR drop at the east macro group
     - Not shown. The power run measures it with 1.5 mW a macro.
   * - Core straps on M8 and M9 over the PLL's bumps
     - Not shown. The specification leaves the PLL area on M8 and M9 to VDDA
       and VSSA, and ``signoff`` grid and routing check it.
   * - Ranges that wrap the address space
     - Ranges do not wrap. Their ends are computed in 21 bits
       (``doc/interface.rst``, Descriptor).
   * - A fully fenced type filling the window
     - Shown, R18.
   * - Shift-mode hold between domain trees
     - Not shown. Each domain shifts on ``scan_clk`` through its tree, and
       ``signoff`` timing checks hold in the shift mode at the fast corner.
