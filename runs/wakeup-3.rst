Wake-up selection rules, attempt 3, not kept
============================================

The review of attempt 2 (``runs/wakeup-2.rst``) found four faults in its
selection rules, each with a bench case over 9 cycles. A task woken long
before that waited for a PE kept its place in wake order and went ahead of a
new burst (R39, 10). An urgent task brought every older starved task ahead
of the woken tasks with it (R40, 11). The documents gave two rules for a
stale completion beside a valid one, and a stale completion alone could
still take a plain task's selection (R41, 10). A task admitted at the E1 edge
of its producer's completion was written plain and not woken (R42, 10). This
attempt changes the selection in E1 and the admission write in A1
(``rtl/depcheck.sv``, 9444ab1). The ports, the macros and the pipeline stages are as
before.

Change
------

Wake order now lasts four cycles. Three flags per entry shift the
woken-last-cycle flag on, and a task is recent while any of the four is set,
which covers the selections of cycles ``k + 1`` to ``k + 4`` after a wake-up
at the edge of cycle ``k``, the last in which it can leave within 9. After
that the task is late. Late tasks go behind the tasks woken now and ahead of
starved and plain tasks, oldest first, and they count passes when a recent
or newly woken task is chosen, so a stream of later bursts holds them back
for at most 13 selections. The classes are urgent, woken earlier, woken now,
late, starved and plain.

Only tasks at 13 passes go ahead of woken tasks. The urgent class has its own
find-first again, over Ready tasks that are not recent and have 13 passes,
so the oldest starved task no longer comes with it. Both new find-firsts (urgent
and late) read registers only. The path from the completion tags is still
the row test, the find-first of the newly woken tasks and the final mux.

A completion that names an entry which is not Running is always stale, and
the Running flags are registers. The row test now also requires that every
column left in the row is Running, a reduction of registers that joins the
raw test at its last AND, so such a tag never wakes a task in the selection.
A repeated completion therefore costs nothing while its entry is free or
holds a task that is not yet running. A tag of a Running entry sent
from another link or PE still takes part in the selection, since checking it
there would lengthen the worst path (R25), and costs the selection when the
oldest task woken now waits on it and no urgent or earlier woken task has
credit. That choice still counts passes, so a PE repeating such a completion
makes every ready task urgent within 13 cycles and cannot hold it back
longer. The specification (Stale completions), the pipeline and the interface
now give this one rule.

A task whose row at admission holds only columns cleared at that edge is
written woken, with the waker PE, and its first wake flag is set, so it joins
the tasks woken at that edge as the youngest. The test is the OR of the row
before the clear against the raw clear, beside the admission's zero test,
and feeds only the woken flags and the waker PE. An RTL assertion compares
the flag with the row.

The specification, the pipeline, the interface, the reference model and
``murphi/pipeline.m`` were brought to these rules first (cfe5cfb, 0d091d8).
The documents also now give the DMA credit and the idle-PE cycle in the
latency conditions (R43), list the cases over 9 by their condition (R44),
and follow the pipeline on residency inserts, the payload read and the
waker PE (R45). An E3 cancel reads no free-mask row, so it leaves every
pending free in place (R45).

Function
--------

``signoff run signoff/tsu.toml --only design,bench,coverage,mutants -j 3``
on the first form of the bench::

  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        15 of 15 items passed, 146 s
  PASS  coverage     3 of 3 items passed, 156 s
  PASS  mutants      2 of 2 items passed, 496 s
        note: survivor 0 (all): rtl/depcheck.sv:437: '~recent[i]' inverted in 'ready[i] & woken[i] & ~recent[i]', in the logic of u_depcheck.eligible_late
        note: survivor 7 (all): rtl/allocator.sv:225: bit 6 of '~placed' stuck at 1, in the logic of u_allocator.u_freemask.wdata (Yosys's $not, pin Y, bit 6 of 64)
        note: survivor 28 (all): rtl/depcheck.sv:435: u_depcheck.recent[3] stuck at 1 in 'ready[i] & recent[i]', in the logic of u_depcheck.eligible_earlier
        note: survivor 93 (control): rtl/intake.sv:123: 'stage_valid ? drain : ~drain' stuck at 1, in the logic of u_intake.g_carrier[2].stage_load

Survivors 0 and 28 are new and both act on entry 3 alone. Mutant 0 leaves a
late task in entry 3 in no class, and mutant 28 puts a plain task in entry 3
in the earlier woken class. No case held a late or plain task in the entries
below 9 while the selection order was checked, since the blockers of those
checks take entries 0 to 8. Two selection-order checks were added (groups 56
to 61 of ``tests/cases/wakeup``), in which held fillers keep entries 0 to 22
while the DSP producer and the FFT engines' tasks take entries 23 to 31. The
tasks under test then take entries 0 to 22, woken in the even entries in one
check and in the odd ones in the other, so every low entry holds a late task
once and a plain task once. The run on the committed bench::

  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        15 of 15 items passed, 125 s
  PASS  coverage     3 of 3 items passed, 137 s
  PASS  mutants      2 of 2 items passed, 469 s
        note: survivor 7 (all): rtl/allocator.sv:225: bit 6 of '~placed' stuck at 1, in the logic of u_allocator.u_freemask.wdata (Yosys's $not, pin Y, bit 6 of 64)
        note: survivor 93 (control): rtl/intake.sv:123: 'stage_valid ? drain : ~drain' stuck at 1, in the logic of u_intake.g_carrier[2].stage_load
  figures: bench_max_wakeup_cycles=10 bench_wakeup_six_woken_cycles=10
    bench_wakeup_urgent_burst_cycles=10 bench_wakeup_urgent_older_cycles=10
    bench_wakeup_stale_oldest_cycles=10 bench_wakeup_admitted_plain_cycles=10
    bench_wakeup_late_woken_cycles=9 bench_wakeup_admitted_woken_cycles=8

Mutants 0 and 28 are now caught by the wake-up run, which leaves 29 of 30
over all modules and 19 of 20 in control, with the known survivors 7 and 93.

The reference model's self-test passes, and so does the four-state reset
check (``make xcheck``: ``XCHECK PASS: 2840 core and 386 register samples,
128 descriptors, 88 dispatches, 73 completions, 89 dma commands``). ``make -C murphi model`` passes
(``pipeline.m`` 893,368 states in 120 s at two threads, ``messages.m``
621,787 states in 62 s at one), and all ten planted faults of ``make -C
murphi negative`` fail as expected.

Cases
-----

Last woken task of each case, in cycles from its completion (bench
``+test=wakeup``). Before is the RTL of 46e2368 (attempt 2) with the bench
of that commit, and for the new case with this bench, its stop on a failed
check turned off in a copy outside the repository.

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Before
     - After
   * - Every DSP PE busy, a DSP task woken 20 cycles earlier waits for a PE,
       a completion on DSP PE 0 wakes five channel estimator tasks (R39)
     - ``wakeup_late_woken_cycles``
     - 10 (DSP task 6)
     - 9 (the five 5 to 9, the DSP task 10)
   * - Older FFT task at 8 passes, younger DSP task at 12, five woken LDPC
       tasks (R40)
     - ``wakeup_urgent_older_cycles``
     - 11 (FFT task 6, DSP task 7)
     - 10 (DSP task 6, FFT task 11)
   * - Stale tag 7 from PE 5 beside the valid completion of entry 9, the
       oldest waiting task on entry 7 only (R41)
     - ``wakeup_stale_oldest_cycles``
     - 10
     - 10
   * - Five woken, a task reading the producer's output admitted at its E1
       edge (R42)
     - ``wakeup_admitted_plain_cycles``
     - 10 (the late task plain, 10)
     - 10 (the late task woken, the sixth, 10)
   * - Three woken and a task admitted at the producer's E1 edge, two more
       woken by a completion a cycle later (new, R42)
     - ``wakeup_admitted_woken_cycles``
     - 10 (the late task plain, 10)
     - 8 (the late task 8, the two 8 and 9 from their own completion)
   * - Six woken at once (R13)
     - ``wakeup_six_woken_cycles``
     - 10
     - 10
   * - Three bursts of five, five cycles apart, against a ready task (R36)
     - ``wakeup_urgent_burst_cycles``
     - 10
     - 10
   * - Starved task, then five woken
     - ``wakeup_starved_five_cycles``
     - 9
     - 9
   * - Two starved tasks, then four woken (R29)
     - ``wakeup_two_starved_cycles``
     - 8
     - 8
   * - Five woken, then an older task woken a cycle later (R28)
     - ``wakeup_older_woken_cycles``
     - 9
     - 9
   * - Stale and valid completion, five woken (R30)
     - ``wakeup_stale_cycles``
     - 9
     - 9
   * - Worst of the run
     - ``wakeup_cycles``
     - 11
     - 10

Five cases stay at 10 and are listed misses, each with the cause that the
specification gives. Six tasks woken by one completion, the admitted task of
R42 being the sixth in its case, need six selections and the links and
one-port macros serve one a cycle. An urgent task inside a full burst (R36,
R40) takes one of its selections, as any bound on a ready task's wait must.
The stale completion of R41 names a Running entry from another PE, which the
selection cannot tell from a valid one without the completion check on its
path. The bench checks every case selection by selection against the
schedule that the rule gives, and the five at exactly 10.

Timing and size
---------------

The new RTL has not been synthesized or placed. The path from the
completion tags to the selection is the same in logic: the row test gained
one input from registers at its last AND, and the final mux reads the same
three choices. The registered choices gained one level of mux (late, starved
or plain) ahead of that final mux, and the late and urgent find-firsts, each
about the size of the one that R38 saved (1,955 cells between ``w2`` and
``w2b``), with 96 flops for the wake flags. The woken flag written at
admission is one gate beside the admission's hazard flag, which ends the
A1 path, the block's hardest, on flops of its own. The selection is the
worst setup path of the block and a placement of attempt 2 spread by 40 to
100 ps on one path family, so only a synthesis and placement of this RTL
can show its cost.

Not checked
-----------

Synthesis, placement and any timing of this RTL, gate-level simulation,
``rtl`` and ``equiv``. ``pipeline.m`` keeps a task woken earlier for one
selection (four in the design) and wakes tasks with the checked clear only,
so the stale rule rests on the RTL assertion that compares woken tasks with
the checked rows and on the bench. The goals group was not run, so
``bench_max_wakeup_cycles`` (10 against 9) was not judged by ``signoff``.
The integration notes and the release notes still describe the selection of
release 1.0, whose layout they document.

Second step: overdue tasks and the documents (R46 to R51)
---------------------------------------------------------

A later reading of attempt 3 against the requirements and the specification
alone found six faults (``doc/design_review.rst``, R46 to R51). The one of
weight was R46. A woken task that missed its last recent cycle went into the
late class, behind every later burst, and waited for 13 passes. Six DSP tasks
woken in cycle 0, followed by bursts of five, five and three in cycles 5, 10
and 15, left the sixth in cycle 23 where the documents gave 10. The other
five were faults of the documents. A task admitted woken has one selection
fewer than the tasks woken with it (R47). The DMA credit was stated three
ways (R48). The cross-type bound was put on the macros, which do not set it
(R49). The latency had no cycle for a message behind another (R50). The
order among urgent tasks differed between documents (R51).

The specification, the pipeline and the interface were settled first
(e46eb4d). A task in the fifth cycle after its wake-up is now overdue, a
class of its own after urgent tasks and ahead of the other woken tasks,
oldest first. It leaves one cycle over the limit, and when it takes a
selection from a later full burst, the last task of that burst is overdue in
turn and also leaves at 10. A task displaced by two or more selections is
still late, and the specification bounds it at 23 cycles plus one for each
urgent selection from its sixth cycle on. A task admitted woken counts, in
the ``n + 4`` rule and at the ports, as woken one cycle after its producer's
completion. The interface states the PE, link and DMA credits once, under
Handshakes, in port terms. The cross-type bound is put on one selection a
cycle in E1, kept for timing, and on one link a type. The latency is the
first cycle in which the task's tag is offered with ``disp_valid``, on a link
that takes every message when offered. Urgent tasks go oldest first over all
types, and the worst wait adds one selection per older urgent task.

The reference model and ``murphi/pipeline.m`` follow (94bec6f). In the RTL
(``rtl/depcheck.sv``) the wake flags shift one edge further, and the fifth
flag feeds an overdue find-first over the age order. It is merged with the
urgent and earlier woken choices ahead of the final mux, whose select gains
one OR input from registers. The path from the completion tags is still the
row test, the find-first of the newly woken tasks and the final mux. An
overdue task stays eligible as late, since the late choice is read only when
no overdue task is eligible, and the overdue task chosen takes no late pass.
The RTL has not been synthesized or placed. It adds 32 flops and one
find-first of about the size of the urgent one.

Function
~~~~~~~~

``signoff run signoff/tsu.toml --only design,bench,coverage,mutants -j 3
--out build/signoff/fn4``::

  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        15 of 15 items passed, 130 s
  PASS  coverage     3 of 3 items passed, 140 s
  PASS  mutants      2 of 2 items passed, 568 s
        note: survivor 7 (all): rtl/allocator.sv:225: bit 6 of '~placed' stuck at 1, in the logic of u_allocator.u_freemask.wdata (Yosys's $not, pin Y, bit 6 of 64)
        note: survivor 93 (control): rtl/intake.sv:123: 'stage_valid ? drain : ~drain' stuck at 1, in the logic of u_intake.g_carrier[2].stage_load
        note: survivor 104 (control): rtl/depcheck.sv:629: 'woken_earlier[i] <= {woken_earlier[i][2:0], woken_last[i]}' inverted, in the logic of u_depcheck.woken_earlier

Survivor 104 is new. It holds the wake flags of entry 3 except at its
admission, so a task in entry 3 is recent for one cycle only and then late.
In the burst cases that task was the third or fourth of its burst, and the
burst left in a new order but in the same set of cycles, which is all that
the wake-up check compared. The bench now also checks that tasks woken by
one completion leave oldest first, taking the order in which their
descriptors were taken on idle queues as their age. A build of the mutated
netlist with that bench fails the mutant in its first case::

  BENCH FAIL one completion, four types: task 1 in entry 4 leaves in cycle 1002, not after the older task 4 in entry 3

The run on the committed RTL and bench (b6b821a), ``--out
build/signoff/fn5``::

  PASS  design       14 of 14 items passed, 6 s
  PASS  bench        15 of 15 items passed, 133 s
  PASS  coverage     3 of 3 items passed, 147 s
  PASS  mutants      2 of 2 items passed, 462 s
        note: survivor 7 (all): rtl/allocator.sv:225: bit 6 of '~placed' stuck at 1, in the logic of u_allocator.u_freemask.wdata (Yosys's $not, pin Y, bit 6 of 64)
        note: survivor 93 (control): rtl/intake.sv:123: 'stage_valid ? drain : ~drain' stuck at 1, in the logic of u_intake.g_carrier[2].stage_load
  figures: bench_tasks_per_cycle=0.451 bench_window_entries=32 bench_wakeup_cycles=5 bench_loop_cycles=71 ...
    bench_wakeup_six_woken_cycles=10 bench_wakeup_urgent_burst_cycles=10 bench_wakeup_urgent_older_cycles=10
    bench_wakeup_stale_oldest_cycles=10 bench_wakeup_admitted_plain_cycles=10 bench_wakeup_starved_five_cycles=9
    bench_wakeup_two_starved_cycles=8 bench_wakeup_older_woken_cycles=9 bench_wakeup_stale_cycles=9
    bench_wakeup_late_woken_cycles=9 bench_wakeup_admitted_woken_cycles=8

``report.json`` gives ``bench_max_wakeup_cycles`` 10, as before (the
workload run's ``bench_wakeup_cycles`` is 5). Mutants stand at 29 of 30 over all modules and 19 of 20 in control, with
the known survivors 7 and 93. No existing case reaches the overdue class with
a competitor, so every figure of the wake-up run is as before and no
expected schedule was changed. The reference model's self-test passes with
the two new model cases. ``pipeline.m`` passes with 893,368 states in 125 s
at two threads, the same count as before, because at two entries no
unselected task reaches its overdue selection (an invariant that says so
held over every state in a copy of the model). All ten planted faults of
``make -C murphi negative`` still fail as expected (``10 passed, 0 failed``),
and the four-state reset check passes on the new RTL (``XCHECK PASS: 2840
core and 386 register samples, 128 descriptors, 88 dispatches, 73
completions, 89 dma commands``). ``make cases`` writes the same
``tests/cases`` files as before.

Cases
~~~~~

Last task of each case in cycles from its completion. Before is 3ada449 and
after is b6b821a. The first two rows come from the reference model only,
since the bench cases for R46 and R47 are written separately from the
specification commit.

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Before
     - After
   * - Six DSP tasks woken in cycle 0, then bursts of five, five and three
       in cycles 5, 10 and 15 (R46)
     - model
     - 23 (the sixth)
     - 10 (the sixth, and the last of the first two bursts)
   * - As above with a seventh task woken in cycle 0 (R46)
     - model
     - 24 (the seventh, the sixth 23)
     - 23 (the seventh, the sixth 10)
   * - A task admitted at its producer's E1 edge beside five woken a cycle
       later (R47)
     - model
     - 10 (W5, from its completion)
     - 10, now listed
   * - Six woken at once
     - ``wakeup_six_woken_cycles``
     - 10
     - 10
   * - Five woken and a task admitted at their completion's E1
     - ``wakeup_admitted_plain_cycles``
     - 10
     - 10
   * - Bursts of five back to back against a ready task
     - ``wakeup_urgent_burst_cycles``
     - 10
     - 10
   * - Urgent task beside an older starved task
     - ``wakeup_urgent_older_cycles``
     - 10
     - 10
   * - Stale completion of the oldest task's producer
     - ``wakeup_stale_oldest_cycles``
     - 10
     - 10
   * - Task woken long before waits for a PE
     - ``wakeup_late_woken_cycles``
     - 9
     - 9
   * - Starved task, five woken; two starved, four woken
     - ``wakeup_starved_five_cycles``, ``wakeup_two_starved_cycles``
     - 9, 8
     - 9, 8
   * - Older task woken a cycle later; stale completion beside five woken
     - ``wakeup_older_woken_cycles``, ``wakeup_stale_cycles``
     - 9, 9
     - 9, 9
   * - Three woken and a task admitted at E1, two more a cycle later
     - ``wakeup_admitted_woken_cycles``
     - 8
     - 8

Open
~~~~

The RTL has not been synthesized or placed, so the cost of the overdue
find-first and the wider select of the first choice on the selection, the
block's worst setup path, is not known. The bench has no case in which an
overdue task meets a competitor, so the class rests on the reference model
until the review cases for R46 and R47 are merged. A task displaced by two or
more selections still waits for up to 23 cycles. R47 to R51 changed only the
documents, since the RTL already behaved as they now state. ``bench_max_wakeup_cycles``
stays at 10 against 9 in ``signoff/pending``, and the goals group was not
run.

Review cases and the worst figure
---------------------------------

The bench cases for R46, R47 and R50 were written from the specification
commit (e46eb4d) and merged with the RTL of the second step (adeabbd). On
the RTL of 9444ab1, which has no overdue class, the first of them failed
as it must::

  woken tasks leave in cycles 5 6 7 8 9 23, ... gives 5 6 7 8 9 10

``signoff run signoff/tsu.toml --only design,bench,coverage,mutants -j 3``
on adeabbd::

  PASS  design, bench (15 of 15), coverage, mutants (survivors 7 and 93)
  figures: ... bench_wakeup_displaced_cycles=10 bench_wakeup_displaced_burst_cycles=10
    bench_wakeup_displaced_twice_cycles=23 bench_wakeup_admitted_next_cycles=10

A task displaced by two selections (seven DSP tasks woken at once, then
the three bursts) leaves in cycle 23, the specification's bound, so the
worst wake-up of attempt 3 is 23 cycles. Under attempt 2's rule such a task
keeps its place in wake order ahead of later bursts, so its figure there
would be about 11; that case was not run on attempt 2's RTL. A rule that
makes a woken task late only after a cycle in which it had no credit, and
keeps a displaced task in wake order, would give the R39 case 9 without
the overdue class and without the bound of 23. It was not tried.

Placement
---------

The RTL of 3ada449 (attempt 3 without the overdue class) was synthesized by
the committed flow and placed with ideal clocks (``make place
NUM_CORES=4``), as attempt 2 was. Attempt 2's figures are those of the
closing run route-8, whose placement of the same RTL at 12 threads
repeated the -35.5 ps of ``runs/wakeup-2.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 2 (42aa813)
     - Attempt 3 (3ada449)
   * - Cells at synthesis, area
     - 85,226, 19,773.6 um2
     - 89,882, 20,262.7 um2
   * - Cells placed, utilization
     - 91,328, 54.4%
     - 99,081, 56.2%
   * - Setup WNS at SS (bound -51 ps)
     - -35.5 ps
     - -146.4 ps
   * - Setup TNS at SS
     - -7.0 ns
     - -99.8 ns
   * - Hold WNS at FF
     - -13.0 ps
     - -15.7 ps

Worst paths of attempt 3::

   -146.4  22  u_depcheck.e2_entry[30]$_SDFF_PP0_/QN -> u_dispatcher.e3_match[17]$_DFF_P_/D
   -144.0  21  u_intake.g_carrier[0].place_valid[1]$_SDFFE_PP0P_/QN -> u_depcheck.g_copy[3].out_end_q[14]$_DFF_P_/D
   -143.2  25  u_retire.completion_tag[0][2]$_DFF_P_/QN -> u_depcheck.e2_entry[22]$_SDFF_PP0_/D
   -141.7  10  disp_ready[0] -> u_depcheck.running[1]$_SDFF_PP0_/D
   -139.6  26  u_retire.completion_tag[1][1]$_DFF_P_/QN -> u_depcheck.ready[21]$_SDFF_PP0_/D

Families whose logic did not change (the E2 compare in the dispatcher,
the admission copies) moved as far as the selection, so part of the loss
is the spread of one placement. The rest is size: 4,656 cells more at
synthesis (5.5%), 1.8 points of utilization, and the urgent, late and
overdue find-firsts beside the selection. The placement of b6b821a (with
the overdue find-first) was started and stopped in detailed placement to
keep memory for the detailed route of route-8's ECO beside it; it was not
run again.

Decision
--------

Attempt 3 misses the placement bound of -51 ps by 95 ps where attempt 2
meets it, and its worst wake-up case (23, a task displaced twice) is worse
than attempt 2's 11. The RTL, the specification, the reference model, the
Murphi models and the bench were returned to attempt 2 (46e2368), which is
the RTL of route-8. Attempt 3 stays in the history (9444ab1 to adeabbd)
with this record, and review rows R39 to R51 say what each finding means
for attempt 2. The wake-up goal has had its three attempts and stays open.
