Closing run of the RTL of wake-up attempt 2
===========================================

``make signoff NUM_CORES=12`` ran once, in one go, from a clean clone at
46e2368 with an empty build folder: synthesis, placement, clock tree,
global and detailed route, the ECO stage (one round, as eco-9: parasitics
for every corner, scan-input padding first, the slow clock gates resized to
ICGx8DC, the whole block routed again in detail), the final stage, GDS, the
layout checks, the scan shift, and ``signoff run signoff/tsu.toml
--record`` with every group. Nothing was run by hand in between. It is the
first layout of the RTL of 42aa813 (wake-up attempt 2) and the first
closing run with eco-9's ECO. It took 5 h 2 min on this machine.

The locked limits were compared with the clone's
``signoff/tsu.limits.toml`` before the record was written and were equal;
sign-off's lock group is not applicable in a clone outside the project's
workspace.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Synthesis
     - 7
     - not timed
     - not timed
     - 85,226 cells (84,417 for route-7)
   * - Floorplan and placement
     - 30
     - -35.5
     - -13.0 at FF
     - ideal clocks, 91,328 cells, 54.4%; route-7 -80.0
   * - Clock tree and repair
     - 23
     - -70.1
     - -68.7
     - route-7 -100.4 and -82.5
   * - Global route and repair
     - 20
     - -204.8
     - not repaired
     - no overflow; from -310.5 before repair; route-7 -134.5
   * - Detailed route
     - 78
     - (see ECO)
     - (see ECO)
     - 0 violations after eight passes, 40.4 GB at its peak
   * - ECO
     - 121
     - -188.5
     - -55.5
     - its own extraction after the stage
   * - Final, GDS, checks, sign-off
     - 20
     -
     -
     -

The placement of the new RTL reads 44.5 ps better than route-7's, as
``runs/wakeup-2.rst`` found at four threads (the same -35.5 ps at twelve),
and the tree stage 30 ps better. The global route then reads 70 ps worse
than route-7's, and the loss is kept to the end: the worst paths at the
global route and at sign-off run from the completion tags of ``u_retire``
into the selection (``u_depcheck.e2_entry`` and ``ready``), the R25 family.
The cause of the drop between the tree and the global route was not traced
in this run. The estimate after the tree uses placement wires for the
signal nets, and the selection's wires cross the dependency matrix, so
their detours at the global route count more than elsewhere. Wire length
rose from 891,410 um (route-7) to 985,738 um.

ECO
---

The ECO's setup repair took its extracted parasitics from -242.5 to
-181.1 ps (978 threshold swaps, 8 buffers). Scan-input padding added 5,831
buffers on 2,012 SI pins, and hold repair took -49.7 ps to -2.25 ps with
4,326 buffers before it stopped at its buffer count (RSZ-0060), on an input
register (``u_retire.completion_tag[0][2]``). Legalization held 95,496
cells; 19,035 nets changed, 123 of them clock nets. The detailed route of
the whole block converged::

  34,622  4,231  2,951  ...  7  7  0   markers, 0 after its last pass

Sign-off
--------

``signoff run signoff/tsu.toml --record --out build/signoff/full`` (1.6d,
every group)::

  PASS  placement, size, structure, design, bench, crossings, coverage, equiv, grid, macros,
        parasitics, corners, lvs, rtl, gatesim, mutants, power, drc, ir, routing, constrained,
        exceptions, sdc
  OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 17 pins over; worst _136938_/A1 0.3292 ns (at most 0.32)
          fail slew/func/FF: 9 pins over; worst _127320_/A 0.3276 ns (at most 0.32)
  OPEN  slack        35 of 42 items passed
          fail setup/func/SS: -0.1885 ns (at least 0), u_retire.completion_tag[3][5]$_DFF_P_/QN to u_depcheck.ready[22]$_SDFF_PP0_/D; 1912 of 31357 endpoints miss, by 96.75 ns in all
          fail hold/func/SS: -0.014988 ns (at least 0), u_pe_table.g_record[21].end_q[3]$_DFF_P_/QN to u_pe_table.g_record[16].end_q[1]$_DFF_P_/SI; 6 of 31335 endpoints miss
          fail hold/func/TT: -0.03118 ns (at least 0), u_pe_table.g_record[5].end_q[17]$_DFF_P_/QN to u_pe_table.g_record[0].end_q[16]$_DFF_P_/SI; 21 of 31335 endpoints miss
          fail hold/func/FF: -0.055456 ns (at least 0), u_depcheck.admit_out_end[3]$_DFF_P_/QN to u_pe_table.g_record[16].end_q[7]$_DFF_P_/SI; 156 of 31335 endpoints miss, by 1.258 ns in all
  OPEN  clocks       11 of 13 items passed
          fail slew/func/TT: 149.47 ps (at most 60), u_intake.g_carrier[2].stage_data[15]$_DFF_P_/CLK; 38 of 14973 pins over
  OPEN  goals        4 of 5 items passed
          fail bench_max_wakeup_cycles: 11 (at most 9)
  SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, goals

(the shift-mode items read as the func ones). DRC ran on 89 of 442
windows with no violation. The worst setup path launches at 342.0 ps and
is captured at 285.5 ps, 56.5 ps earlier, across 1.114 ns of logic from
the completion tag to the ready bit.

Project checks
--------------

* ``scripts/check_clock.tcl`` on ``6_final.spef``: **failed** at SS::

    FAIL insertion/slow: 794 port registers, latest 355.7 ps at u_dispatcher.g_link[1].u_fifo.out_data[40]$_DFFE_PP_/CLK (at most 350)
    PASS insertion/fast: 794 port registers, latest 235.5 ps at u_dispatcher.g_link[1].u_fifo.out_data[40]$_DFFE_PP_/CLK (at most 350)

  The tree stage's estimate read 346.1 ps; the routed clock added 9.6 ps
  at the east link FIFOs.
* ``scripts/check_vt.py``: SLVT 9.1% of 107,946 cells (at most 35%).
* ``scripts/check_floorplan.py --routed``: PASS (utilization 52.5%,
  outline, PLL keep-out, ``ref_clk`` 11.3 um from REFCLK, 694 port
  registers within 15 um, eight scan chains of 1,868).
* ``scripts/scan_shift.sh``: ``SCAN PASS: 8 chains shifted`` (1,868
  flops each, 96 bits compared, 0 wrong).

Against route-7
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 (d96219c)
     - route-8 (42aa813)
   * - Setup, func SS / TT / FF (ps)
     - -128.7 / +15.8 / +87.9
     - -188.5 / +29.8 / +86.0
   * - Setup endpoints missing at SS, total
     - 1,643, -59.1 ns
     - 1,912, -96.8 ns
   * - Output setup at SS (ps)
     - -17.7
     - +26.3
   * - Hold, func SS / TT / FF (ps)
     - +2.1 / -24.0 / -39.5
     - -15.0 / -31.2 / -55.5
   * - Hold endpoints missing at FF
     - 194
     - 156
   * - Data slew over 320 ps, SS / FF (pins)
     - 9 / 0
     - 17 / 9
   * - Insertion to port registers, SS / FF (ps)
     - 346.3 / 228.5
     - 355.7 / 235.5
   * - Port skew of core_clk, SS / TT / FF (ps, band 50.9)
     - 21.9 / 18.4 / 18.9
     - 27.4 / 21.5 / 21.2
   * - Clock pin slew, TT (ps, pins over 60)
     - 102.7 (745)
     - 149.5 (38)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - IR drop, VDD / VSS / VDDA / VSSA
     - 1.12% / 1.15% / 0.016% / 0.45%
     - 1.32% / 1.37% / 0.016% / 0.45%
   * - Power at the bench's workload, TT
     - 88.2 mW
     - 89.1 mW, of which macros 69.6 mW and clock 7.5 mW
   * - Cells, cell area, wire length
     - 104,343, 14,244 um2, 891,410 um
     - 107,946, 14,751 um2, 985,738 um
   * - SLVT share
     - 8.4%
     - 9.1%

The resized clock gates of the ECO took the TT clock pin slew from 745
pins over to 38, as on eco-9. The 38 left are on gates whose wire to far
registers sets the slew (worst 149.5 ps at an intake staging register).
Setup, hold, data slew and insertion are worse than route-7's. Route-7
stays the release layout.

.. image:: route-8.png

Cells of the final database by unit (``scripts/placement_map.tcl`` and
``scripts/placement_map.py``): dependency matrix red, dispatcher blue,
intake green, PE table brown, macros dark grey.

What failed or went unchecked
-----------------------------

* Sign-off is OPEN: setup at SS, hold at SS, TT and FF, data slew at SS
  and FF, clock pin slew at TT and the wake-up goal. The project's
  insertion check failed at SS (355.7 ps), so ``make signoff`` ended with
  an error, and ``signoff run --release`` was not run.
* The hold repair stopped at its buffer count with -2.25 ps left on its
  estimate; sign-off reads -55.5 ps at FF on SI pins inside ``u_pe_table``.
* Why the global route reads 70 ps worse than route-7's for a netlist that
  places 44.5 ps better was not traced. ``make handoff`` was not run on this
  database.
