Wake-up pipeline of five stages, judged at placement
====================================================

The bench measured 10 cycles for five tasks woken by one completion, and
the starvation case R17 pushed four woken tasks to 10, against the
specification's 9. The wake-up pipeline had six stages (E0 to E5) and one
selection a cycle, so the fifth selection left in cycle 10. E5 only
registered the message, because the payload was read at the E4 edge.

Change
------

The payload files are read at the E3 edge, beside the free-mask row, and
E4 forms the message and the DMA command from the payload read data and the
placed slots and writes them into the output FIFOs. One woken task leaves
in cycle 5, the k-th selection after a completion in cycle k + 4, and the
steady loop is 71 cycles. A reading of the new stages by cases found that
the link credit held a task for four cycles (E2, E3, E4 and the FIFO head)
against a limit of four, so five tasks of one type still reached cycle 10;
the link FIFOs have five places and the limit is five (R27). The run-search
result feeds the FIFO heads with no select after it: the in0 slot of a
directory hit is chosen in E3 and passed through the allocator.

Function (``signoff run --only lock,design,bench,coverage,mutants -j 3``)::

  figures: bench_tasks_per_cycle=0.451 bench_window_entries=32 bench_wakeup_cycles=5 bench_loop_cycles=71
    bench_pe_reuse_cycles=6 bench_wakeup_six_woken_cycles=10 bench_wakeup_starved_five_cycles=10
    bench_wakeup_two_starved_cycles=10 bench_wakeup_older_woken_cycles=10 bench_wakeup_stale_cycles=10
  SIGNOFF PARTIAL tsu (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Case (bench ``+test=wakeup``)
     - Before (E0 to E5)
     - After (E0 to E4)
   * - One woken task
     - 6
     - 5
   * - Five woken, two DSP and one of each other type
     - 10
     - 9
   * - Five DSP tasks woken at once (R27)
     - 12
     - 9
   * - Starved task, then four woken (R17)
     - 10
     - 9
   * - Six woken at once (R13)
     - not run
     - 10
   * - Starved task, then five woken
     - not run
     - 10
   * - Two starved tasks, then four woken (R29)
     - not run
     - 10
   * - Five woken, then an older task woken a cycle later (R28)
     - not run
     - 10
   * - Stale and valid completion in one cycle, five woken (R30)
     - not run
     - 10
   * - Loop, 64-cycle tasks
     - 72
     - 71

The wake-up run prints ``wakeup_cycles`` as the worst over every case,
so the goal of 9 stays open at 10. One selection a cycle through one-port
macros serves one task a cycle, and the cases above need either a second
selection or wake order in E1 (R28). This is the first of the attempts on
that goal. Murphi: both models pass and all ten planted faults fail,
including a new one that sets the link limit above the FIFO depth.

Placement
---------

Both netlists were synthesized by the committed flow (register names kept,
``flow/synth_names.tcl``) and placed with ideal clocks at the same
density. The new RTL adds 4,011 cells at synthesis, of which 444 are the
fifth link FIFO places.

.. list-table::
   :header-rows: 1

   * - Variant
     - RTL
     - Density addon
     - Cells (synthesis / placed)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS, FF (ps)
   * - ``q1``
     - b3029c2
     - 0.20
     - 80,406 / 84,623
     - -90.6
     - -26.8
     - -13.6
   * - ``q2``
     - b3029c2
     - 0.08
     - 80,406 / 85,477
     - -106.3
     - -42.0
     - -13.8
   * - ``w1``
     - this change
     - 0.08
     - 84,417 / 87,886
     - -107.9
     - -40.8
     - -13.5

At equal density the change costs 1.6 ps of worst slack and saves 1.2 ns of
total. The worst path is the same in both, the E2 compare of the selected
entry's input range against the 32 PE records::

  -107.9  23  u_depcheck.e2_entry[26]$_SDFF_PP0_/QN -> u_dispatcher.e3_match[3]$_DFF_P_/D
   -93.7   6  disp_ready[0] -> u_dispatcher.g_link[0].u_fifo.out_data[74]$_DFFE_PP_/D
   -91.3  24  u_retire.completion_tag[0][2]$_DFF_P_/QN -> u_depcheck.e2_entry[21]$_SDFF_PP0_/D

The ``disp_ready`` paths appear at the lower density in both netlists
(-90.0 ps in ``q2``), not through the fifth place. The freed cycle is
spent on the five-task case, so the completion-to-ready path (R25) cannot
take a register without bringing it back to 10.

Neither netlist meets the placement bound of about 5% of the period
(-51 ps) that ``p1`` nearly met (-55.1 ps, runs/placement-5). That netlist
came from synthesis before register names were kept; the same RTL through
the present synthesis gives -90.6 ps at the same density. The bound is
carried as an open timing item. The loss was first put down to the
synthesis that keeps the names, which ``runs/synth-timing-1.rst`` did not
confirm: leaving each part of that script out placed no better, and one
placement of a netlist varies by 40 to 100 ps on a path family.

Not checked
-----------

Timing after the clock tree and routing of the new netlist, gate-level
simulation, ``rtl`` and ``equiv`` on it, and the density addon of 0.20 with
the new RTL.
