Restarted closing run: first detailed route without violations
================================================================

``make signoff NUM_CORES=12`` from a clean clone at d72fc26 (the tree of
``runs/cts-5.rst`` with the spine rule at twice the spacing and the minimum
width, ``runs/route-3.rst``) reached its global route in the last session,
whose end stopped it in the detailed router. Its build folder was kept, and
the route was started again from its ``5_1_grt.odb`` with
``make route NUM_CORES=12`` (the flow of d72fc26; the normal pass count, no
pass bound). The run is ``base`` in that clone. The change of
``runs/cts-6.rst`` came after its global route, so its trunk, hub and spine
nets lie on M4 and M5.

Global route
------------

No overflow, 34.8% of resources (M2 60.2%, M3 47.8%, M4 54.6%, M5 22.8%,
M6 34.5%, M7 4.5%), 1,075,852 um. Setup after the repair of the stage
(458 s, 1,559 cells resized, 15 buffers)::

    final |       0 |    1559 |       15 |      0 |     7 |    +0.0% | -182.366 |   -91385.8 |  -155406.5 |   2595 | u_depcheck.ready\[2\]$_SDFF_PP0_/D

Detailed route
--------------

Pin access took 5.7 minutes. The router converged in five passes and a
final check, 1 h 52 min 45 s in all at 12 threads, 38.4 GB at its peak:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Minutes
   * - 0
     - 28,491
     - 36.8
   * - 1
     - 3,775
     - 42.6
   * - 2
     - 2,305
     - 21.4
   * - 3
     - 67
     - 9.9
   * - 4
     - 1 (M3 spacing)
     - 1.1
   * - 5
     - 0
     - 0.8

After the first pass::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      0
  CutSpcTbl            0      0      0      0    311      0    297      0    120      0     24      0
  EOL                  0   1564      0    123      0    149      0     22      0     10      0      4
  Metal Spacing      203    596      0    392      0    272      0    116      0     78      0     11
  Recheck             32   4471      0   3001      0   1166      0    330      0    108      0     15
  Short                0   1688     53    401     19    265     46    292     24    222     10      9
  eolKeepOut           0  10554      0    508      0    754      0    157      0     61      0     12

Wire length 884,620 um (M2 147,367, M3 225,822, M4 225,830, M5 123,856,
M6 142,332, M7 19,410) with 1,094,737 vias. Against route-3, whose router
was left with 100 rect-only and spacing markers on the hub and spine nets
after eleven passes, the rule at twice the spacing routed clean; that
closes the cause of route-3.

.. image:: route-4.png

Cells of the routed database by unit (``scripts/placement_map.py``).

ECO
---

``make eco NUM_CORES=12`` (``flow/eco.tcl``, two rounds; the flow of
d7bac4d, with the DRT-1231 retry) was started on the routed database. Its
first extraction read::

  eco before round 1
  worst slack max -200.5
  worst slack min -133.7
  tns max -87454.2

Design repair inserted 39 buffers on 23 nets with slew misses. Setup
repair (40 iterations) brought setup to -150.0 ps::

    final |       0 |    1131 |        9 |      0 |    12 |    +0.0% | -149.994 |   -70212.1 |   -66271.8 |   1734 | u_depcheck.ready\[10\]$_SDFF_PP0_/D

Hold repair then found 10,221 endpoints with hold misses (the flow's
constraints, both modes in one view) and took the worst from -133.7 ps to
-82.8 ps and the total from -35.7 ns to -4.88 ns within about 3,400
iterations; for the next 4,300 iterations (about 40 minutes) the total
stayed at -4,880.043 ps and the worst at -82.8 ps
(``u_allocator.pointer[102]``, a scan input), while cells were still
added, to +2.8% of area::

        0 |       0 |       0 |            0 |    +0.0% | -133.673 | -35676.934 | u_allocator.pointer[102]$_SDFFE_PP0P_/SI
     3390 |       1 |      13 |            0 |    +1.6% | -82.816 | -4880.043 | u_allocator.pointer[102]$_SDFFE_PP0P_/SI
     7680 |       1 |     104 |            0 |    +2.8% | -82.816 | -4880.043 | u_allocator.pointer[102]$_SDFFE_PP0P_/SI

The stage was stopped there, after 80 minutes, before its detailed route,
so that the session could finish the route and sign it off. Nothing of it
was written. Open for the ECO stage: a bound on the hold repair (its
``-max_iterations`` bounded setup only), the stalled scan-input paths, and
its detailed route, which has still not run on this block.

Finished without the ECO
------------------------

The routed, filled database was finished as variant ``noeco`` of the same
clone (``5_route.odb`` from the detailed route,
``make final gds layout-checks scan-shift FLOW_VARIANT=noeco NUM_CORES=3``),
with no repair after the global route's. Project checks on it:

* ``scripts/check_clock.tcl`` on ``6_final.spef``::

    FAIL insertion/slow: 794 port registers, latest 391.8 ps at u_dispatcher.g_link[1].u_fifo.store_valid[0]$_SDFFE_PP0P_/CLK (at most 350)
    note spread/north/slow: 237 registers from 310.2 to 390.1 ps, spread 79.9 ps
    note spread/east/slow: 557 registers from 352.4 to 391.8 ps, spread 39.4 ps
    PASS insertion/fast: 794 port registers, latest 272.0 ps at u_dispatcher.g_link[1].u_fifo.store_valid[0]$_SDFFE_PP0P_/CLK (at most 350)

  On extracted wires the tree reads 57 ps less than on its global route
  (448.9 ps) and 50 ps more than on the placement estimate (341.8 ps).
* ``scripts/check_vt.py``: SLVT 7.9% of 93,355 cells (at most 35%).
* ``scripts/check_floorplan.py --routed``: PASS (utilization 52.1% of the
  core, outline, PLL keep-out for cells, routing, supply and wires,
  ``ref_clk`` 11.3 um from the PLL's REFCLK, 694 port registers within
  15 um, eight scan chains of 1,864).
* ``scripts/scan_shift.sh`` on the final netlist: ``SCAN PASS: 8 chains
  shifted``, 1,864 flops each, 96 bits compared on each, none wrong.
* The flow's own IR estimate in ``6_report.log``: 2.33% and 2.03% worst
  drop on its two reports (the flow's sources, not sign-off's bump map).

Sign-off
--------

``signoff run signoff/tsu.toml -D variant=noeco --out build/signoff/noeco``
(1.6d, every group, 26 minutes, flow and configuration of d7bac4d) on the
finished database::

  PASS  placement    4 of 4 items passed
  PASS  size         2 of 2 items passed
  PASS  structure    7 of 7 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  crossings    19 of 19 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  rtl          6 of 7 items passed
          fail pending/*: nothing fails under the pending row tsu:rtl: remove the row
  PASS  mutants      2 of 2 items passed
  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 131 pins over; worst _132521_/A1 0.3809 ns (at most 0.32), _132513_/B2 0.3809 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed
  PASS  corners      11 of 11 items passed
  OPEN  slack        34 of 42 items passed
          fail setup/func/SS: -0.2005 ns (at least 0), u_depcheck.g_ranges[24].type_q[1]$_DFF_P_/QN to u_depcheck.ready[10]$_SDFF_PP0_/D; 2264 of 31293 endpoints miss, by 101.3 ns in all
          fail output_setup/func/SS: -0.036884 ns (at least 0), u_dispatcher.g_link[0].u_fifo.out_valid$_SDFF_PP0_/QN to disp_valid[0]; 1 of 569 endpoints miss
          fail hold/func/SS: -0.099874 ns (at least 0), u_depcheck.g_ranges[1].type_q[1]$_DFF_P_/QN to u_depcheck.g_ranges[1].type_q[0]$_DFF_P_/SI; 372 of 31270 endpoints miss, by 8.185 ns in all
          fail hold/func/FF: -0.10786 ns (at least 0), u_depcheck.g_ranges[30].length12_q[2]$_DFF_P_/QN to u_depcheck.g_ranges[1].length12_q[2]$_DFF_P_/SI; 2170 of 31270 endpoints miss
          (hold at TT and the three hold items of shift alike)
  PASS  gatesim      20 of 20 items passed
  FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row tsu:lvs: remove the row
  PASS  power        4 of 4 items passed
  PASS  ir           4 of 4 items passed
  FAIL  drc          3 of 4 items passed
          fail pending/*: nothing fails under the pending row tsu:drc: remove the row
  FAIL  routing      6 of 7 items passed
          fail pending/*: nothing fails under the pending row tsu:routing: remove the row
  PASS  constrained  19 of 19 items passed
  OPEN  clocks       11 of 13 items passed
          fail slew/func/TT: 105.51 ps (at most 60), u_pe_table.g_record[24].end_q[6]$_DFF_P_/CLK; 741 of 14941 pins over
  PASS  exceptions   3 of 3 items passed
  PASS  sdc          22 of 22 items passed
  OPEN  goals        4 of 5 items passed
          fail bench_max_wakeup_cycles: 10 (at most 9)
  FAIL  record       17 of 21 items passed
  SIGNOFF FAIL tsu (not signed off): 19 passed; failed: rtl, routing, drc, lvs, record; open: slack, clocks, electrical, goals

Routing, DRC, LVS and the RTL-to-netlist comparison (``rtl``) pass on this
layout; their failures are only that ``signoff/pending`` still listed them,
and those rows were removed (892abd2). ``record`` failed on figures that
``runs/signoff.csv`` did not yet hold. With those rows removed, the run was
repeated on the same database with ``--record`` (flow and configuration of
394f23c), which wrote ``runs/signoff.csv``::

  SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every failure is now an item of ``signoff/pending``; the block is not
signed off. ``lock`` was not applicable in the clone, which has no copy of
the locked limits beside it.

Figures of the run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func SS / TT / FF
     - -200.5 / +27.4 / +97.1 ps
   * - Hold, func SS / TT / FF (shift alike)
     - -99.9 / -103.3 / -107.9 ps
   * - Port skew of core_clk, SS / TT / FF
     - 41.6 / 38.8 / 37.9 ps (band 50.9 ps), 794 port registers
   * - Mean clock arrival, core_clk func SS
     - 328.1 ps
   * - Clock pin slew, TT
     - 105.5 ps at 741 of 14,941 pins over 60 ps
   * - Router violations, DRC violations (judged rules)
     - 0, 0 (89 of 442 windows; 63,227 markers in 17 stock rules not judged)
   * - IR drop VDD / VSS / VDDA / VSSA
     - 1.17% (8.17 mV) / 1.16% / 0.016% / 0.454%
   * - Power at the bench's workload
     - 88.0 mW, of which 69.6 mW the SRAMs and PLL as their views state
   * - Cells, cell area, utilization
     - 93,355, 13,439 um2; utilization 55.3% as sign-off reads it, 52.1% in the project's floorplan check
   * - Wire length, vias
     - 884,620 um, 1,094,736

Hand-off views
--------------

``make handoff FLOW_VARIANT=noeco HANDOFF_POWER_REPORT=build/signoff/noeco/report.json``
wrote the views of the finished database (GDS, abstract LEF, slow and fast
Liberty each written in its own session, netlists with and without supply
pins, SPEF, the SDC of both modes and the PLL's views) and checked them
against it::

  PASS gds_macros: clock_pll x1, fakeram7_256x34 x4, fakeram_256x64 x8, fakeregfile_64x64 x3 referenced by their LEF names, with no layout of their own
  PASS lef_pins: 843 of 843 signal pins as placed, on their interface's edge
  PASS lef_supplies: VDD 312 bumps on M9, VSS 306 bumps on M9, VDDA 3 bumps on M9, VSSA 2 bumps on M9, the pll's supplies over the pll alone
  PASS liberty_arcs/slow: 784 of 784 port bits have their setup and hold or output arcs on the clock that the top sees, 38 reserved bits exempt
  PASS liberty_power/slow: 88.050 mW at the bench's workload (VDD 85.050 mW, VDDA 3.000 mW), as the sign-off run measured on this database
  PASS corners: all 569 clock-to-output arcs faster in the fast model, at 0.55 to 0.65 of the slow delay
  PASS spef_nets: 94217 of 94217 routed signal nets have parasitics
  PASS pll_figures: config setup [150.0] ps and hold [50.0] ps to REFCLK, LOCK asynchronous, output jitter 12.0 ps, power 3.0 mW
  PASS pin_map: the pin map of doc/integration.rst matches tsu.lef
  42 passed, 0 failed

``make handoff-bad`` with the same settings broke each rule once in a copy
of these views; the check failed on every one of them, and the SDC and
read steps stopped on their bad cases (``hand-off checks failed on the bad
cases as expected``).

What failed or went unchecked
-----------------------------

* Setup, hold, data slew at SS and clock pin slew at TT fail; no repair
  ran after the global route's, since the ECO stage was stopped.
* The clock insertion (391.8 ps at SS) is over the 350 ps limit; this route
  has its trunk, hub and spine nets on M4 and M5 (``runs/cts-6.rst``).
* DRC judged 89 of the die's 442 windows, as sign-off draws them.
* LVS traced metal and vias to the cells' pins; the kit has no LVS deck and
  no device was extracted.
* The ECO stage's detailed route has not run on this block.
* Read from the worst hold path at FF (``timing/func/FF/hold.rpt``), not
  yet traced further: the scan link from ``u_depcheck.g_ranges[30]``
  (region ``0_2``) to ``g_ranges[1]`` (region ``0_3``) sees 140 ps of clock
  skew, most of it in one clock gate copy (``u_icg_copy7``, ``ICGx4``, 24
  loads, 32.7 fF) that took 110.8 ps at FF against 20.0 ps for a copy with
  8 loads. Gated groups of 24 registers may also be behind the clock pin
  slew at TT.
