Closing run with the clock's long nets on M6-M7
===============================================

``make signoff NUM_CORES=12`` was started from a clean clone at 1e824b7,
with an empty build folder. It is the flow of ``runs/cts-6.rst``: the
trunk, hub and spine nets of ``core_clk`` are routed again alone on M6 and
M7 after each full global route. Its ECO stage repairs setup and hold in
calls of their own, the hold repair bounded at 3,000 passes, in one round.

Stages to the detailed route
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Synthesis
     - 9
     - not timed
     - not timed
     - 84,417 cells, 19,618 um2
   * - Placement
     - 29
     - -83.7 after repair, -80.0 reported
     - -15.5 (FF)
     - ideal clocks
   * - Clock tree and repair
     - 41
     - -100.4
     - -82.5
     - 3,782 hold buffers (+1.5%); insertion 341.8 ps SS, 222.7 ps FF on the estimate
   * - Global route and repair
     - 21
     - -134.5
     - not repaired
     - no overflow, 34.8% of resources
   * - Detailed route
     - 158
     - (see ECO)
     - (see ECO)
     - 0 violations after six passes

Every figure up to the global route equals the corresponding one of the
``grtx4`` variant of ``runs/cts-6.rst``, and the detailed router's first
pass left the same 29,341 markers, so the flow repeats at a fixed thread
count.

Detailed route
--------------

Pin access took 6.3 minutes. The router needed six passes and a final
check, 2 h 28 min 38 s at 12 threads (2 h 37 min for the stage), 40.7 GB at
its peak:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Minutes
   * - 0
     - 29,341
     - 38.2
   * - 1
     - 3,913
     - 62.2
   * - 2
     - 2,468
     - 22.9
   * - 3
     - 96
     - 12.0
   * - 4
     - 18
     - 3.5
   * - 5
     - 18
     - 0.9
   * - 6
     - 0
     - 8.9

After the first pass the markers had the same kinds as in route-4, with
more on M6 and M7, where the clock's long nets now lie (shorts 409 on M6
and 31 on M7 against 222 and 9)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    314      0    276      0    214      0     50      0
  EOL                  0   1577      0    142      0    134      0     57      0     21      0      3
  Metal Spacing      188    593      0    398      0    211      0    121      0    277      0     17
  Short                0   1700     55    409     21    244     40    273     27    409     10     31
  eolKeepOut           0  10572      0    543      0    682      0    313      0    136      0     12

Wire length 884,173 um (M2 148,585, M3 226,477, M4 224,460, M5 121,235,
M6 142,512, M7 20,901) with 1,096,238 vias.

ECO
---

The extraction of the routed, filled database read, against route-4's
first extraction::

  eco before round 1
  worst slack max -155.1      (route-4: -200.5)
  worst slack min -93.4       (route-4: -133.7)
  tns max -82760.6            (route-4: -87454.2)

The clock's long nets on M6-M7 gained 45 ps of setup on extracted wires.
Design repair inserted 37 buffers on 23 nets with slew misses. Setup
repair (40 iterations) brought setup to -110.2 ps, mostly by swapping
cells to a faster threshold::

    final |       0 |    1043 |       10 |      0 |    12 |    +0.0% | -110.199 |   -60608.3 |   -54525.4 |   1848 | u_depcheck.ready\[10\]$_SDFF_PP0_/D

Hold repair found 9,456 endpoints with hold misses (both modes in one
view), took the worst from -93.4 to -47.3 ps and the total from -17.7 to
-1.30 ns within its first 2,000 iterations, and then ran on without gain
until it ended at its pass bound, about 8,800 iterations and 75 minutes in
all, with the area up 3.4%::

        0 |       0 |       0 |            0 |    +0.0% | -93.394 | -17709.686 | u_allocator.pointer[102]$_SDFFE_PP0P_/SI
     2000 |       0 |     106 |            0 |    +1.1% | -47.299 | -1303.862 | u_allocator.pointer[102]$_SDFFE_PP0P_/SI
    final |       0 |      52 |            0 |    +3.4% | -47.299 | -1303.862 | u_allocator.pointer[102]$_SDFFE_PP0P_/SI
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The pass bound ends the hold repair, but iterations are not passes, and at
about 115 iterations a minute it allowed 75 minutes. The stage had begun
its detailed route (pin access on 6,019 pins) when it was stopped, 17:19
into the session's clock, because the log's last repair lines were misread
as a repair still running. The ECO's detailed route has therefore still
not run on this block, and nothing of the repair was written.

.. list-table:: Extracted slack before and after the ECO's repair (estimated, not routed)
   :header-rows: 1

   * - Figure
     - route-4, before
     - route-4, repair stopped
     - This run, before
     - This run, after repair
   * - Setup WNS (ps)
     - -200.5
     - -150.0
     - -155.1
     - -110.2
   * - Hold WNS (ps)
     - -133.7
     - -82.8
     - -93.4
     - -47.3
   * - Hold TNS (ns)
     - -35.7
     - -4.88
     - -17.7
     - -1.30

Finished without the ECO
------------------------

The routed, filled database (``5_route.odb`` of the detailed route, which
the stopped ECO had not replaced) was finished in the same build folder
with ``make final``, ``make gds``, ``make layout-checks`` and
``make scan-shift`` at 12 threads, and judged with
``signoff run signoff/tsu.toml --record --out build/signoff/full``.
Project checks on the final layout:

* ``scripts/check_clock.tcl`` on ``6_final.spef``::

    PASS insertion/slow: 794 port registers, latest 346.7 ps at u_dispatcher.g_link[2].u_fifo.store_valid[0]$_SDFFE_PP0P_/CLK (at most 350)
    note spread/north/slow: 237 registers from 302.8 to 344.3 ps, spread 41.6 ps
    note spread/east/slow: 557 registers from 306.2 to 346.7 ps, spread 40.5 ps
    PASS insertion/fast: 794 port registers, latest 229.9 ps at u_dispatcher.u_dma_fifo.out_data[47]$_DFFE_PP_/CLK (at most 350)

  The tree of route-4 read 391.8 ps here. With its long nets on M6-M7 it
  reads 346.7 ps, which meets the insertion limit on extracted wires for
  the first time.
* ``scripts/check_vt.py``: SLVT 8.3% of 93,353 cells (at most 35%).
* ``scripts/check_floorplan.py --routed``: PASS (utilization 52.1%,
  outline, PLL keep-out, ``ref_clk`` 11.3 um from REFCLK, 694 port
  registers within 15 um, eight scan chains of 1,864).
* ``scripts/scan_shift.sh``: ``SCAN PASS: 8 chains shifted``, 96 bits
  compared on each chain, none wrong or unknown.

Sign-off (1.6d, every group, 25 minutes)::

  PASS  placement, size, structure, design, bench, coverage, equiv, grid, crossings, macros, mutants, gatesim, parasitics
  OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 119 pins over; worst _132521_/A1 0.3898 ns (at most 0.32), _132475_/A1 0.3898 ns (at most 0.32)
          fail slew/func/FF: 17 pins over; worst _084440_/A 0.3295 ns (at most 0.32), _084441_/A1 0.3294 ns (at most 0.32)
  OPEN  slack        34 of 42 items passed
          fail setup/func/SS: -0.15509 ns (at least 0), u_depcheck.e2_entry[16]$_SDFF_PP0_/QN to u_depcheck.e2_entry[10]$_SDFF_PP0_/D; 2341 of 31293 endpoints miss, by 93.67 ns in all
          fail output_setup/func/SS: -0.017106 ns (at least 0), u_dispatcher.g_link[0].u_fifo.out_valid$_SDFF_PP0_/QN to disp_valid[0]; 1 of 569 endpoints miss
          fail hold/func/FF: -0.070074 ns (at least 0), u_depcheck.g_ranges[1].type_q[1]$_DFF_P_/QN to u_depcheck.g_ranges[1].type_q[0]$_DFF_P_/SI; 1375 of 31270 endpoints miss
          (hold at SS and TT, and the shift items, alike)
  PASS  corners, lvs, rtl, power, drc, ir, routing, constrained
  OPEN  clocks       11 of 13 items passed
          fail slew/func/TT: 105.87 ps (at most 60), u_pe_table.g_record[24].end_q[6]$_DFF_P_/CLK; 744 of 14941 pins over
  PASS  exceptions, sdc
  OPEN  goals        4 of 5 items passed
          fail bench_max_wakeup_cycles: 10 (at most 9)
  SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote ``runs/signoff.csv``. The block is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-4
     - route-5
   * - Setup, func SS / TT / FF (ps)
     - -200.5 / +27.4 / +97.1
     - -155.1 / +18.2 / +84.6
   * - Hold, func SS / TT / FF (ps)
     - -99.9 / -103.3 / -107.9
     - -65.8 / -68.3 / -70.1
   * - Insertion to port registers, SS / FF, project check (ps)
     - 391.8 / 272.0
     - 346.7 / 229.9
   * - Port skew of core_clk (ps, band 50.9)
     - 41.6
     - 24.9
   * - Mean clock arrival, core_clk func SS (ps)
     - 328.1
     - 302.1
   * - Clock pin slew, TT (ps, pins over 60)
     - 105.5 (741)
     - 105.9 (744)
   * - Data slew over 320 ps, SS / FF (pins)
     - 131 / 0
     - 119 / 17
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - IR drop, worst supply
     - 1.17%
     - 1.17% (8.16 mV)
   * - Power at the bench's workload
     - 88.0 mW
     - 88.0 mW (macros 69.6 mW)
   * - Cells, cell area, wire length
     - 93,355, 13,439 um2, 884,620 um
     - 93,353, 13,439 um2, 884,173 um

.. image:: route-5.png

Cells of the final database by unit (``scripts/placement_map.tcl`` and
``scripts/placement_map.py``).

Hand-off views
--------------

``make handoff`` (``HANDOFF_POWER_REPORT=build/signoff/full/report.json``)
wrote the views of the final database and checked them against it::

  PASS gds_macros: clock_pll x1, fakeram7_256x34 x4, fakeram_256x64 x8, fakeregfile_64x64 x3 referenced by their LEF names, with no layout of their own
  PASS lef_supplies: VDD 312 bumps on M9, VSS 306 bumps on M9, VDDA 3 bumps on M9, VSSA 2 bumps on M9, the pll's supplies over the pll alone
  PASS liberty_power/slow: 88.002 mW at the bench's workload (VDD 85.002 mW, VDDA 3.000 mW), as the sign-off run measured on this database
  PASS corners: all 569 clock-to-output arcs faster in the fast model, at 0.56 to 0.62 of the slow delay
  PASS spef_nets: 94215 of 94215 routed signal nets have parasitics
  PASS pin_map: the pin map of doc/integration.rst matches tsu.lef
  42 passed, 0 failed

``make handoff-bad`` was not repeated on these views.

What failed or went unchecked
-----------------------------

* ``make signoff`` did not run in one go: its ECO stage was stopped by
  hand in its detailed route, and the rest was run stage by stage on the
  unrepaired route. The run is therefore not the closing run that the
  release needs.
* Setup, hold, data slew at SS and FF, and the clock pin slew at TT fail,
  with no repair after the global route's. The ECO's repair, on its
  estimate, would have left -110.2 ps of setup and -47.3 ps of hold.
* The hold repair's last 6,800 iterations gained nothing on the scan
  input ``u_allocator.pointer[102]``; the cause (clock skew between gated
  and ungated registers on a scan link) was not traced in this run.
* The clock pin slew at TT has had no attempt at its cause.
* ``doc/integration.rst`` still gives route-4's timing, insertion and
  skew figures.
* DRC judged sign-off's windows only; LVS traced metal and vias, with no
  device deck in the kit.
