Wake-up selection rules, attempt 2, judged at placement
=======================================================

After the four-stage pipeline of ``runs/wakeup-e4.rst`` the bench measured
10 cycles in five wake-up cases: six tasks woken at once (R13), five woken
behind a task at its starvation bound (R17), two starved tasks ahead of four
woken (R29), a completion that wakes five followed by one that wakes an older
task (R28), and a stale completion beside a valid one (R30). This attempt
changes only the selection rules in E1 (``rtl/depcheck.sv``). The macros, the
ports and the pipeline stages are as before.

Change
------

Woken tasks go in wake order. Tasks woken in an earlier cycle go before the
tasks woken in this cycle, and their choice comes from registers. Wake order
is kept in the age order itself: one edge after a wake-up, every pair of a
task woken in that cycle and a task not woken with it is turned so that the
woken task is the younger. The order between a woken task and one that is
not woken is never read, because the age order is used only within a class
and a task stays woken until its entry is freed. In the cycle between, a flag
per entry (woken last cycle) corrects the order read from the matrix. The
find-first of the newly woken tasks reads the age order as before and sits
behind the same choice mux, so the path from the completion tags is no
deeper in logic.

A ready task at its starvation bound of 8 passes now yields to woken tasks
for five further selections, the most that one wake-up can use within 9. At
13 passes it is urgent, and while a task is urgent the starved tasks go ahead
of woken tasks, oldest first. The classes are urgent, woken earlier, woken
now, starved and plain, and the urgent and starved classes share one
find-first. Woken tasks pass a ready task over at most 13 times (8 before),
and a burst of up to five woken tasks is never delayed by a task that is at
its bound when the burst starts.

A stale completion no longer cancels every selection of its cycle. Beside the
find-first, each row is reduced against the columns that only stale tags
name. A task leaves Waiting only when that reduction is clear, which is its
row with the checked clear (an RTL assertion compares the two), and the
choice is dropped only when it is such a task. The check meets the
selection at its last gate, as the cancel did. A stale tag that names an
entry on which the oldest newly woken task waits still costs that selection
(R37).

The specification now derives the bound that the ports and macros set. One
link a type carries one message a cycle, and the payload and free-mask files
serve one task a cycle, so of ``k`` tasks woken at once the last leaves no
earlier than cycle ``k + 4``, whatever the selection width. Six or more tasks
woken at once therefore stay over 9 on any design with these ports, these
macros and a base of 5. So does any run of more than ``n + 4`` tasks woken by
completions in ``n`` consecutive cycles, and, by the new rule, a burst during
which a ready task reaches 13 passes (R36).

Function
--------

``signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants -j 3``
on the committed RTL::

  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  N/A   lock         (run in a clone outside the workspace; the locked limits were not compared)
  PASS  mutants      2 of 2 items passed (28 of 30 over all modules, 19 of 20 in control)
  figures: bench_tasks_per_cycle=0.451 bench_window_entries=32 bench_loop_cycles=71
    bench_wakeup_six_woken_cycles=10 bench_wakeup_urgent_burst_cycles=10
    bench_wakeup_starved_five_cycles=9 bench_wakeup_two_starved_cycles=8
    bench_wakeup_older_woken_cycles=9 bench_wakeup_stale_cycles=9

The first mutant run of the new RTL left survivor 27, one pair of the age
order (entries 17 and 24) that was never turned for a task woken later in the
higher entry (``depcheck.sv``, the pair update from the woken-last flags). In
the case of R28 the older task has the lower entry. A case with the older
task in a higher entry (groups 37 to 39) catches the same fault made on every
pair at once, but not the drawn one. A check of the selection order over the whole window
(groups 40 to 42), in which eleven tasks woken a cycle later are older and
sit in entries 21 to 31 above eleven tasks woken first, turns every pair
across the two halves and kills it. Survivors 7, 19 and 93 are the three
known ones. The reference model's self-test passes, both Murphi models pass
(``pipeline.m`` with the new classes at bounds 1 and 2 explores 871,256
states in about a minute) and all ten planted faults fail as expected.

Cases
-----

Last woken task of each case, in cycles from its completion (bench
``+test=wakeup``). Before is the RTL of 1f7a989 run with this bench's cases;
the cases added here did not exist in the bench of that commit.

.. list-table::
   :header-rows: 1

   * - Case
     - Before
     - After
   * - One completion, four types
     - 8
     - 8
   * - Five woken, two DSP and one of each other type
     - 9
     - 9
   * - Five DSP tasks woken at once (R27)
     - 9
     - 9
   * - Starved task, then four woken (R17)
     - 9 (starved task 5)
     - 8 (starved task 9)
   * - Task passed over seven times, then four woken
     - 9 (that task 6)
     - 8 (that task 9)
   * - Starved task, then five woken
     - 10 (starved task 5)
     - 9 (starved task 10)
   * - Two starved tasks, then four woken (R29)
     - 10 (starved tasks 5, 6)
     - 8 (starved tasks 9, 10)
   * - Five woken, then an older task woken a cycle later (R28)
     - 10 (older task 5 from its own completion)
     - 9 (older task 9)
   * - As R28, the older task in a higher entry (new)
     - 10 (older task 5)
     - 9 (older task 9)
   * - Stale and valid completion, five woken (R30)
     - 10
     - 9
   * - Stale completion of a task in flight, four woken (new, R37)
     - 9
     - 9 (the selection of cycle 1 is lost in both)
   * - Six woken at once (R13)
     - 10
     - 10
   * - Three bursts of five, five cycles apart, against a ready task (new, R36)
     - 10 in the third burst, 13 in the second (ready task at 8 passes)
     - 10 in the third burst, 9 in the first two (ready task at 13 passes)
   * - Wake order over the window, eleven woken a cycle after eleven others
       and older, in higher entries (new)
     - not run
     - the first eleven leave first, oldest first, then the other eleven
   * - Woken chain ahead of an independent ready task (R16)
     - 8 chain tasks ahead
     - 13 chain tasks ahead
   * - Loop, 64-cycle tasks
     - 71
     - 71

``bench_max_wakeup_cycles`` stays at 10, from the six woken tasks and the
bursts back to back, both beyond any selection rule with these ports and
macros. The selection order over the whole window is checked against the
rule for seven, twelve and sixteen woken tasks. With sixteen the plain tasks
become urgent after the thirteenth woken selection and leave ahead of the
last three woken tasks.

Placement
---------

The netlists were synthesized by the committed flow (register names kept)
and placed with ideal clocks at the same settings (``make place
NUM_CORES=4``). ``base0`` is the RTL of 1f7a989. ``w2`` is the first form of
the rule, with its own find-first for urgent tasks (e13a977). ``w2b`` shares
one find-first between urgent and starved tasks, and is the RTL committed
(42aa813). Slack is at the slow corner with placement parasitics
(``flow/report_place.tcl``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells (synthesis / placed)
     - Utilization
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS, FF (ps)
     - Routing demand
   * - ``base0``
     - 84,417 / 87,805
     - 53.3%
     - -80.0
     - -43.8
     - -15.5
     - 28.1%
   * - ``w2``
     - 87,181 / 92,762
     - 54.8%
     - -131.6
     - -91.5
     - -17.2
     - 31.2%
   * - ``w2b``
     - 85,226 / 91,328
     - 54.4%
     - -35.5
     - -7.0
     - -13.0
     - 30.0%

``base0`` repeats the -80.0 ps of the closing run's placement. Worst paths::

  base0
   -80.0  22  u_depcheck.e2_entry[2]$_SDFF_PP0_/QN -> u_dispatcher.e3_match[28]$_DFF_P_/D
   -76.1  21  u_retire.completion_tag[1][0]$_DFF_P_/QN -> u_intake.g_carrier[3].place_first$_SDFFE_PP0P_/D
   -70.1  23  u_depcheck.g_copy[1].out_start_q[14]$_DFF_P_/QN -> u_depcheck.waiting[28]$_SDFF_PP0_/D
  w2
  -131.6  23  u_depcheck.e2_entry[17]$_SDFF_PP0_/QN -> u_dispatcher.e3_match[26]$_DFF_P_/D
  -129.6  22  u_depcheck.g_copy[3].out_start_q[19]$_DFF_P_/QN -> u_depcheck.waiting[3]$_SDFF_PP0_/D
  -128.9  22  u_retire.completion_tag[0][1]$_DFF_P_/QN -> u_depcheck.e2_entry[19]$_SDFF_PP0_/D
  w2b
   -35.5  24  u_depcheck.e2_entry[5]$_SDFF_PP0_/QN -> u_dispatcher.e3_match[16]$_DFF_P_/D
   -34.1  25  u_depcheck.e2_entry[28]$_SDFF_PP0_/QN -> u_depcheck.ready[17]$_SDFF_PP0_/D
   -33.5  18  u_directory.g_way[0].u_way.u_ram/rd_out[13] -> u_dispatcher.place_in0_first[1]$_DFF_P_/D
   -33.4  26  u_retire.completion_tag[0][3]$_DFF_P_/QN -> u_depcheck.e2_entry[17]$_SDFF_PP0_/D

Worst slack by endpoint family, among the 3,000 worst endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``base0`` (ps)
     - ``w2`` (ps)
     - ``w2b`` (ps)
   * - ``u_dispatcher.e3_match`` (E2 compare, logic unchanged)
     - -80.0
     - -131.6
     - -35.5
   * - ``u_depcheck.waiting``
     - -70.1
     - -129.6
     - -29.1
   * - ``u_depcheck.e2_entry`` (selection)
     - -64.3
     - -128.9
     - -33.4
   * - ``u_depcheck.ready``
     - -63.5
     - -123.8
     - -34.1
   * - ``u_depcheck.pass_pending``
     - -60.8
     - -117.5
     - -9.9
   * - ``u_dispatcher.g_link[*].u_fifo.out_data`` (logic unchanged)
     - -64.1
     - -109.9
     - -28.2
   * - ``u_depcheck.dependency``
     - -55.8
     - -99.3
     - better than -9.9
   * - ``u_depcheck.woken_last`` (new)
     -
     - -75.1
     - -7.2

The stale check into the selection, from the PE task registers of
``retire``, reads +138.6 ps in ``base0``, -32.6 ps in ``w2`` and +27.6 ps in
``w2b``. It now runs through the row reduction, and it stays 96 and 61 ps
ahead of the worst selection path, so it does not set the selection. On the
worst selection path of ``w2`` the tag decode ends at 382 ps against 388 ps
in ``base0``, and 16 and 17 cells follow it.

The three placements do not order as their logic does. ``w2b`` differs from
``w2`` by one find-first in ``depcheck`` and 1,955 cells, yet every family,
including those whose logic is the same in all three (the E2 compare in the
dispatcher, the link FIFO data), moved by 50 to 100 ps between them, and
``w2b`` places 44.5 ps better than the RTL without the new rules. This is
the spread of one placement of a netlist that ``runs/synth-timing-1.rst``
reported (40 to 100 ps on a path family), and it is larger than any effect
of the change. What the runs do show is that the new selection does not
lengthen the selection path in logic, that the stale check stays off it,
and that a placement of the committed RTL meets the bound of -51 ps, which
``base0`` misses. The change costs 809 cells at synthesis (1.0%) and 3,523
after placement.

Not checked
-----------

Timing after the clock tree and routing, gate-level simulation, ``rtl`` and
``equiv`` on the new netlist, and a second placement of any of the three
netlists (for example at another density) to measure the spread, which the
comparison above rests on. ``w2b`` was placed from a copy of the RTL that
equals the committed ``rtl/depcheck.sv`` but for one comment. The
integration notes and the release notes describe the selection of release
1.0, whose layout they document.

Cases from the review of the new rules
--------------------------------------

Four cases were added to the wake-up run (groups 43 to 51 of
``tests/cases/wakeup``). The reference model gives each schedule from the
selection rule (``review_departures`` in ``model/tsu_model.py``), and the
bench checks the RTL against that schedule selection by selection. The RTL
follows the model in all four. Every figure is the cycle, counted from the
completion, in which the last task of the case leaves.

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Cycles measured
   * - Every DSP PE busy, a DSP task woken 20 cycles earlier waits for a PE;
       a completion on DSP PE 0 wakes five channel estimator tasks
     - ``bench_wakeup_late_woken_cycles``
     - 10 (DSP task 6, the five 5, 7, 8, 9, 10)
   * - Older FFT task at 8 passes, younger DSP task at 12, five woken LDPC
       tasks
     - ``bench_wakeup_urgent_older_cycles``
     - 11 (FFT task 6, DSP task 7, the five 5, 8, 9, 10, 11)
   * - Valid completion of entry 9 (FFT PE 9) beside a stale tag 7 from PE 5;
       the oldest waiting task waits on entry 7 (DSP PE 2) only
     - ``bench_wakeup_stale_oldest_cycles``
     - 10 (the five 6 to 10)
   * - Task reading the output of the completing task, admitted at its E1
       edge, beside five woken tasks
     - ``bench_wakeup_admitted_plain_cycles``
     - 10 (the five 5 to 9, the late task 10)

In the first case the completion's E1 frees DSP PE 0, and the credit that
follows from it is seen one cycle later, so the first woken channel
estimator task goes in cycle 1 and the DSP task, woken earlier, in cycle 2
ahead of the other four. The last leaves in cycle 10.

In the second case only DSP PE 0 and FFT PE 8 are enabled, and both run
producers. The DSP producer completes in cycle -13 and the FFT producer in
cycle -9. Their woken tasks and those of a channel estimator producer
(cycle -5) take every selection up to cycle 0, so the DSP task has 12 passes
and the FFT task 8 when the LDPC producer completes. The first woken LDPC task
takes the DSP task to 13 passes, and the urgent class then takes the older
FFT task in cycle 2 and the DSP task in cycle 3. The DMA delay is set to one
cycle in this case so that the short woken tasks free their PEs in time.

In the third case the raw tags wake the oldest task through the stale
column, its selection in cycle 1 is cancelled, and the five leave in cycles 6
to 10. This is what the selection rules of ``doc/specification.rst`` (the
oldest task that the raw tags wake) and ``doc/pipeline.rst`` give. The
outcome table of ``doc/interface.rst`` loses the selection only if the
oldest of the tasks woken by the valid completion waits on the stale entry,
which predicts 9 here. The interface text is the one that differs from the
RTL and the specification.

In the fourth case the late task's descriptor is at the port two cycles
before the completion, so A1 writes it at the E1 edge that takes the
completion. Its row leaves the completing task out, so it is written Ready
and not woken, and is selected in cycle 6 after the five woken tasks.

The worst wake-up of the run, ``wakeup_cycles`` in the wake-up run, goes from
10 to 11. The first and fourth cases are not among the cases over 9 that the
specification lists, and in the second an older starved task is taken with
the urgent task, so the burst is two cycles longer and not one.

``signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants -j 3``
with the four cases::

  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  N/A   lock         (run in a clone outside the workspace; the locked limits were not compared)
  PASS  mutants      2 of 2 items passed (29 of 30 over all modules, 19 of 20 in control)
  figures: bench_max_wakeup_cycles=11 bench_wakeup_late_woken_cycles=10
    bench_wakeup_urgent_older_cycles=11 bench_wakeup_stale_oldest_cycles=10
    bench_wakeup_admitted_plain_cycles=10 bench_wakeup_six_woken_cycles=10
    bench_wakeup_urgent_burst_cycles=10

The survivors are 7 and 93. The goal ``bench_max_wakeup_cycles`` (at most 9)
was not judged, since the goals group was not run.
