Route-8's tree with the resistance-aware global route
=====================================================

Route-9 takes route-8's tree-stage database (RTL of 42aa813, placement and
tree of the flow of 46e2368, ``runs/route-8.rst``) through the global route
of ``runs/grt-9.rst`` (variant g3, ``-resistance_aware``) and then, in a
clone at 6d289e0 whose flow differs from 46e2368 only in that option, through
``make route``, ``make eco``, ``make final``, ``make gds``, the layout
checks, the scan shift and ``signoff run signoff/tsu.toml --record`` with
every group, at 12 threads. It is not a closing run: synthesis, placement
and tree were not run again, and the global route ran at four threads.
The locked limits were compared with the clone's ``signoff/tsu.limits.toml``
by hand and were equal; sign-off's lock group is not applicable in a clone
outside the project's workspace.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Placement and tree
     - (route-8)
     - -70.1 after the tree
     - -68.7
     - route-8's databases
   * - Global route and repair
     - 31 at 4 threads
     - -74.3
     - not repaired
     - -128.4 before repair; route-8 -310.5 and -204.8
   * - Detailed route
     - 66
     - (see ECO)
     - (see ECO)
     - 33,465, 4,412, 3,357, 46, 3, 3, 0 markers; 40.6 GB at its peak
   * - ECO
     - 152
     - -130.4 before, -105.1 after
     - -69.5 before, -35.5 after
     - on its own extractions; route-8 -242.5 and -188.5
   * - Final, GDS, checks, sign-off
     - 34
     -
     -
     -

ECO
---

On the extracted parasitics of the routed block the setup repair took
-130.4 to -83.9 ps (1,201 threshold swaps, 13 cells up, 6 buffers). The 111
clock gates whose registers saw more than 70 ps of slew went to ICGx8DC,
design repair put 65 buffers on 39 nets, and scan-input padding put 5,588
buffers on 1,925 SI pins. Hold repair took -54.9 ps to -15.6 ps (against
its 15 ps margin) within about 600 iterations and then ran 6,800 more in
about 35 minutes with neither its worst slack nor its total changing, on an
input register (``u_retire.completion_tag[0][0]``); its area column rose
from +0.3% to +2.3% over them, so the buffers it placed in that time were
kept without gain. Legalization held 95,267 cells; 22,725 nets changed, 130
of them clock nets. The detailed route of the whole block converged::

  34,959  4,794  3,647  79  9  9  0   markers

The ECO's own extraction afterwards read setup -105.1 ps, hold -35.5 ps and
a total of -46.5 ns (-40.5 ns before it).

Sign-off
--------

``signoff run signoff/tsu.toml --record --out build/signoff/full`` (1.6d,
every group)::

  PASS  placement, size, structure, design, bench, crossings, equiv, coverage, grid, rtl,
        mutants, lvs, parasitics, corners, macros, gatesim, power, drc, ir, routing,
        constrained, exceptions, sdc
  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 26 pins over; worst _102467_/B 0.338 ns (at most 0.32)
  OPEN  slack        35 of 42 items passed
          fail setup/func/SS: -0.10515 ns (at least 0), u_retire.completion_tag[0][0]$_DFF_P_/QN to u_depcheck.ready[22]$_SDFF_PP0_/D; 1427 of 31357 endpoints miss, by 43.24 ns in all
          fail hold/func/SS: -0.001198 ns (at least 0), u_pe_table.g_record[17].end_q[15]$_DFF_P_/QN to u_pe_table.g_record[16].end_q[16]$_DFF_P_/SI; 4 of 31335 endpoints miss
          fail hold/func/TT: -0.020643 ns (at least 0), u_depcheck.g_ranges[8].out_start_q[17]$_DFF_P_/QN to u_depcheck.g_ranges[14].out_start_q[18]$_DFF_P_/SI; 26 of 31335 endpoints miss
          fail hold/func/FF: -0.035512 ns (at least 0), u_depcheck.g_ranges[8].out_start_q[17]$_DFF_P_/QN to u_depcheck.g_ranges[14].out_start_q[18]$_DFF_P_/SI; 284 of 31335 endpoints miss, by 2.672 ns in all
  OPEN  clocks       11 of 13 items passed
          fail slew/func/TT: 149.83 ps (at most 60), u_intake.g_carrier[2].stage_data[15]$_DFF_P_/CLK; 26 of 14973 pins over
  OPEN  goals        4 of 5 items passed
          fail bench_max_wakeup_cycles: 11 (at most 9)
  SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, goals

(the shift-mode items read as the func ones). Setup passes at TT (+45.6 ps)
and FF (+97.8 ps), output setup at SS (+28.1 ps). DRC ran on 89 of 442
windows with no violation. IR drop 1.35% on VDD and 1.43% on VSS, at a
clock buffer of region 1_2. Power 89.1 mW at TT on the workload. The worst
setup path is the R25 family, as in route-8, now 83 ps less negative; the
hold misses have moved from ``u_pe_table`` to SI pins in ``u_depcheck``.

Project checks
--------------

* ``scripts/check_clock.tcl`` on ``6_final.spef``: **failed** at SS::

    FAIL insertion/slow: 794 port registers, latest 360.5 ps at u_dispatcher.g_link[1].u_fifo.head_key_n[0]$_DFFE_PP_/CLK (at most 350)
    note spread/east/slow: 557 registers from 313.2 to 360.5 ps, spread 47.3 ps
    PASS insertion/fast: 794 port registers, latest 238.3 ps at u_dispatcher.g_link[1].u_fifo.out_data[40]$_DFFE_PP_/CLK (at most 350)

  Route-8 read 355.7 ps on the same tree; the tree's region roots and
  spines are route-8's, and the 4.8 ps more are in the routed clock.
* ``scripts/check_vt.py``: SLVT 9.5% of 109,695 cells (at most 35%).
* ``scripts/check_floorplan.py --routed``: PASS (utilization 52.5%,
  outline, PLL keep-out, ``ref_clk`` 11.3 um from REFCLK, 694 port
  registers within 15 um, eight scan chains of 1,868).
* ``scripts/scan_shift.sh``: ``SCAN PASS: 8 chains shifted`` (1,868 flops each, 96 bits compared, 0 wrong).

Against route-8
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-9
   * - Setup, func SS / TT / FF (ps)
     - -188.5 / +29.8 / +86.0
     - -105.2 / +45.6 / +97.8
   * - Setup endpoints missing at SS, total
     - 1,912, -96.8 ns
     - 1,427, -43.2 ns
   * - Hold, func SS / TT / FF (ps)
     - -15.0 / -31.2 / -55.5
     - -1.2 / -20.6 / -35.5
   * - Hold endpoints missing at FF
     - 156
     - 284
   * - Data slew over 320 ps, SS / FF (pins)
     - 17 / 9
     - 26 / 0
   * - Insertion to port registers, SS / FF (ps)
     - 355.7 / 235.5
     - 360.5 / 238.3
   * - Port skew of core_clk (ps, band 50.9)
     - 27.4
     - 28.9
   * - Clock pin slew, TT (ps, pins over 60)
     - 149.5 (38)
     - 149.8 (26)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - IR drop, VDD / VSS
     - 1.32% / 1.37%
     - 1.35% / 1.43%
   * - Power at the bench's workload, TT
     - 89.1 mW
     - 89.1 mW
   * - Cells (VT check), wire length
     - 107,946, 985,738 um
     - 109,695, 973,415 um
   * - SLVT share
     - 9.1%
     - 9.5%

The resistance-aware global route took 83 ps off setup at sign-off and
halved the total, and its layer use stays in the detailed route (M6
174,649 um and M7 62,588 um of 973,415 um). Hold at FF is 20 ps better
with more endpoints missing; data slew at SS and insertion are worse, and
the TT clock pin slew is unchanged at its worst pin.

.. image:: route-9.png

Cells of the final database by unit (``scripts/placement_map.tcl`` and
``scripts/placement_map.py``): dependency matrix red, dispatcher blue,
intake green, PE table brown, macros dark grey.

What failed or went unchecked
-----------------------------

* Sign-off is OPEN (above). The project's insertion check failed at SS
  (360.5 ps).
* The ECO's hold repair spent about 35 minutes and 2% of cell area after
  it had stopped improving; a bound on its passes has not been tried.
* The run is not a closing run: ``make signoff`` in one go from a clean
  checkout with the option has not been run.
