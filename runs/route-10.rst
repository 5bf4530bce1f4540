Closing run of the mended register port
=======================================

Route-10 lays out the RTL of 4260f77: the RTL of 42aa813 (wake-up attempt
2) with the register port mended so that it accepts no access and raises
neither ``pll_req`` nor ``mask_req`` while ``port_rst`` holds it, and
takes the ``PLL_CTRL`` write data at the edge that accepts the access.
``make signoff NUM_CORES=12`` ran once, in one go, from a clean clone at
4260f77 with an empty build folder, ECO included, with the flow of 6d289e0
(resistance-aware global route). The locked limits were compared with the
clone's ``signoff/tsu.limits.toml`` by hand and were equal; sign-off's lock
group is not applicable in a clone outside the project's workspace. The
commits after 4260f77 change the bench, the documents and the run records
only.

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
     - 8
     -
     -
     - 84,331 cells (85,226 for 42aa813)
   * - Floorplan and placement
     - 17
     - -115.1
     - -10.0 (FF)
     - route-8 placed the RTL of 42aa813 at -35.5
   * - Tree and its repair
     - 24
     - -157.7
     - -62.5
     - route-8 -70.1
   * - Global route and repair
     - 24
     - -46.6 after repair
     - not repaired
     - -186.6 before repair; 16 rounds against overflow, 0 left; insertion 346.9 ps on the estimate
   * - Detailed route
     - 71
     - (see ECO)
     - (see ECO)
     - 33,888, 4,781, 3,644, 94, 3, 2, 2, 0 markers; 41.4 GB at its peak
   * - ECO
     - 128
     - -222.2 before, -174.6 after repair; -166.8 after its route
     - -76.4 before, -42.9 after
     - on its own extractions
   * - Final, GDS, checks, sign-off
     - 35
     -
     -
     -

The run took 5 h 6 min: 2 h 24 min to the routed database, 2 h 8 min for
the ECO and 35 min for the final stage, the checks and the sign-off run.

Placement
---------

This synthesis of the RTL placed 80 ps worse than route-8's synthesis of
42aa813, with the same worst family (R25)::

   -115.1  25  u_retire.completion_tag[1][4]$_DFF_P_/QN -> u_depcheck.ready[10]$_SDFF_PP0_/D
   -111.7  22  u_depcheck.e2_entry[5]$_SDFF_PP0_/QN -> u_dispatcher.e3_match[7]$_DFF_P_/D

The mend adds a few gates to the register port, which has no path near
these, so the difference is the spread of one placement on this family
(40 to 100 ps, ``runs/placement-5.rst``), not the change. The global
route's repair read -46.6 ps on its estimate, but the ECO's extraction of
the routed block read -222.2 ps, a gap of 176 ps against route-9's 56 ps;
the cause was not traced in this run.

ECO
---

On the extracted parasitics the setup repair took -223.7 to -174.6 ps
(1,441 cells resized, 1,430 of them by threshold voltage, 14 buffers). 116
clock gates went to ICGx8DC, design repair put 73 buffers on 47 nets, and
scan-input padding put 7,365 buffers on 2,167 SI pins. Hold repair took
-54.9 to -1.2 ps (against its 15 ps margin) within about 800 iterations
and then ran about 6,900 more, as in route-9, with no change, on the input
register ``u_retire.completion_tag[3][2]``; its area column rose from
+0.3% to +2.3%. Legalization held 94,055 cells; 24,342 nets changed, 139
of them clock nets. The detailed route of the whole block converged::

  35,895  5,200  3,953  72  3  1  1  0   markers

The ECO's own extraction afterwards read setup -166.8 ps and hold -42.9 ps.

Sign-off
--------

``signoff run signoff/tsu.toml --record --out build/signoff/full`` (every
group, the bench of 4260f77)::

  PASS  size, placement, structure, design, bench, crossings, equiv, coverage, grid,
        mutants, rtl, lvs, macros, parasitics, corners, gatesim, power, drc, ir, routing,
        constrained, exceptions, sdc
  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 12 pins over; worst _084688_/A2 0.3418 ns (at most 0.32)
  OPEN  slack        35 of 42 items passed
          fail setup/func/SS: -0.16676 ns (at least 0), u_depcheck.g_copy[1].in1_end_q[15]$_DFF_P_/QN to u_depcheck.ready[20]$_SDFF_PP0_/D; 2190 of 31357 endpoints miss, by 130.4 ns in all
          fail hold/func/SS: -0.04288 ns (at least 0), u_pe_table.g_record[23].end_q[17]$_DFF_P_/QN to u_pe_table.g_record[21].end_q[14]$_DFF_P_/SI; 12 of 31334 endpoints miss
          fail hold/func/TT: -0.034701 ns; 44 of 31334 endpoints miss
          fail hold/func/FF: -0.033452 ns; 163 of 31334 endpoints miss, by 1.384 ns in all
  OPEN  clocks       11 of 13 items passed
          fail slew/func/TT: 109.23 ps (at most 60), u_intake.g_carrier[1].g_place[1].place_q[118]$_DFF_P_/CLK; 68 of 14973 pins over
  OPEN  goals        4 of 5 items passed
          fail bench_max_wakeup_cycles: 11 (at most 9)
  SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, goals

(the shift-mode items read as the func ones). Setup passes at TT (+3.0 ps)
and FF (+75.7 ps). DRC ran on 89 of 442 windows with no violation. IR drop
1.26% on VDD and 1.29% on VSS, at a clock buffer of region 1_2. Power
89.0 mW at TT on the workload. The new bench case of ef6b947 is not in
this sign-off's bench; it passed in the bench of the commits after it.

Project checks
--------------

* ``scripts/check_clock.tcl`` on ``6_final.spef``: **failed** at SS::

    FAIL insertion/slow: 794 port registers, latest 358.7 ps at u_dispatcher.g_link[1].u_fifo.head_key_n[6]$_DFFE_PP_/CLK (at most 350)
    note spread/east/slow: 557 registers from 297.1 to 358.7 ps, spread 61.6 ps
    PASS insertion/fast: 794 port registers, latest 232.6 ps at u_dispatcher.g_link[1].u_fifo.head_key_n[6]$_DFFE_PP_/CLK (at most 350)

  The tree read 346.9 ps on the global route's estimate.
* ``scripts/check_vt.py``: SLVT 7.5% of 110,355 cells (at most 35%).
* ``scripts/check_floorplan.py --routed``: PASS (utilization 52.3%,
  outline, PLL keep-out, ``ref_clk`` 11.3 um from REFCLK, 694 port
  registers within 15 um, eight scan chains of 1,868).
* ``scripts/scan_shift.sh``: ``SCAN PASS: 8 chains shifted`` (1,868 flops each, 96 bits compared, 0 wrong).

Against route-7 and route-9
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7 (release)
     - route-9
     - route-10
   * - Setup, func SS / TT / FF (ps)
     - -128.7 / +15.8 / +87.9
     - -105.2 / +45.6 / +97.8
     - -166.8 / +3.0 / +75.7
   * - Setup endpoints missing at SS, total
     - 1,643, -59.1 ns
     - 1,427, -43.2 ns
     - 2,190, -130.4 ns
   * - Hold, func SS / TT / FF (ps)
     - +2.1 / -24.0 / -39.5
     - -1.2 / -20.6 / -35.5
     - -42.9 / -34.7 / -33.5
   * - Hold endpoints missing at FF
     - 194
     - 284
     - 163
   * - Data slew over 320 ps, SS (pins)
     - 9
     - 26
     - 12
   * - Insertion to port registers, SS / FF (ps)
     - 346.3 / 228.5
     - 360.5 / 238.3
     - 358.7 / 232.6
   * - Port skew of core_clk (ps, band 50.9)
     - 21.9
     - 28.9
     - 38.3
   * - Clock pin slew, TT (ps, pins over 60)
     - 102.7 (745)
     - 149.8 (26)
     - 109.2 (68)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - IR drop, worst supply
     - 1.15%
     - 1.43%
     - 1.29%
   * - Power at the bench's workload, TT
     - 88.2 mW
     - 89.1 mW
     - 89.0 mW
   * - Cells, wire length
     - 104,343, 891,410 um
     - 109,695, 973,415 um
     - 110,355, 960,778 um

Route-10 is the layout of the present RTL. It is worse than route-9 and
route-7 on setup and on hold at SS; its placement started 80 ps behind
route-8's, and the gap between the global route's estimate and the
extracted block was three times route-9's. Route-7 stays release 1.0.

.. image:: route-10.png

Cells of the final database by unit (``scripts/placement_map.tcl`` and
``scripts/placement_map.py``): dependency matrix red, dispatcher blue,
intake green, PE table brown, macros dark grey.

What failed or went unchecked
-----------------------------

* Sign-off is OPEN (above). The project's insertion check failed at SS
  (358.7 ps), so ``make layout-checks`` failed; its other checks passed.
* The ECO's hold repair again spent about 6,900 iterations and 2% of cell
  area after it had stopped improving.
* The 176 ps between the global route's estimate and the ECO's extraction
  were not traced.
* ``make handoff`` was not run on this database.
