Closing run with scan-input hold buffers in the ECO
===================================================

``make signoff NUM_CORES=12`` was started from a clean clone at 3d6e966,
with an empty build folder, on a new machine of the same kind. The flow is
that of route-5 with the ECO's hold repair bounded at 700 passes. Before
the ECO stage began, the clone was advanced to e41f1f1, whose ECO pads the
scan inputs that still miss hold after repair. That ECO's detailed route
stalled and was stopped, and ``make eco`` was run again at f6b6f9c, then
``make final``, ``make gds``, ``make layout-checks``, ``make scan-shift``
and ``signoff run signoff/tsu.toml --record`` one after another in the same
build folder. None of the commits after 3d6e966 changes a stage before the
ECO: the clock-gate span bound of e41f1f1 is off by default, so the stages
up to the detailed route are those of 3d6e966. The run is therefore not one
``make signoff`` in one go.

Stages to the detailed route
----------------------------

Every figure up to the detailed route equals route-5's, and the router's
passes left the same markers (29,341, 3,913, 2,468, 96, 18, 18, 0), so the
flow repeats at a fixed thread count. This machine took 1 h 41 min from
synthesis to the routed database, against about 4 h 20 min for route-5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Synthesis
     - 6
     - not timed
     - not timed
     - 84,417 cells, 19,618 um2
   * - Placement
     - 11
     - -80.0 reported
     - not read
     - ideal clocks
   * - Clock tree and repair
     - 21
     - -100.4
     - -82.5
     - insertion 341.8 ps SS, 222.7 ps FF on the estimate
   * - Global route and repair
     - 8
     - -134.5
     - not repaired
     - no overflow
   * - Detailed route
     - 56
     - (see ECO)
     - (see ECO)
     - 0 violations after six passes, 39.7 GB at its peak

ECO
---

The extraction of the routed, filled database read as on route-5::

  eco before round 1
  worst slack max -155.1
  worst slack min -93.4
  tns max -82760.6

Design repair inserted 37 buffers on 23 nets. Setup repair (40 iterations,
1,034 threshold swaps) reached -110.2 ps, as on route-5. Hold repair took
the worst from -93.4 to -47.3 ps and the total from -17.7 to -1.30 ns in
its first 2,000 iterations, then ran to about 8,800 (first attempt, bound
700 passes) and 9,200 (second attempt, bound 150 passes) without gain,
with the area up 3.4%. Neither bound ended it. Its last worst endpoint,
``u_allocator.pointer[102]/SI``, is the first flop of chain 7, fed from
``scan_in[7]`` with no minimum input delay in shift mode.

The new step then padded the scan inputs that still missed hold:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Hold cell
     - Buffers on SI pins
     - Nets rerouted
     - Detailed route
   * - First, e41f1f1
     - ``HB4xp67_ASAP7_75t_R`` (34 ps a cell at FF)
     - 273 on 243 pins
     - 34,911
     - 44,729, 2,974, 1,838, 574, 509, 495, 490 markers; stopped in its
       eighth pass, 209 of them M1 spacing and 130 M2 shorts
   * - Second, f6b6f9c
     - ``BUFx2_ASAP7_75t_R`` (12 ps a cell at FF)
     - 603 on 243 pins
     - 32,559
     - 44,891, 3,067, 1,796, 573, 516 markers; stopped in its sixth
       pass, 209 of them M1 spacing and 143 M2 shorts

Both routes stalled near 500 markers at about 3 minutes a pass and 44.4 GB,
with the same mix: 209 M1 spacing markers, about 140 M2 spacing and 140 M2
shorts. The full route of the same database had gone from 2,468 to 0 in
three more passes. The stall is therefore not the hold cell's, as first
supposed when the first attempt was stopped (``HB4xp67`` is one of the
platform's ``*xp*`` cells, which the flow leaves out). The second attempt
also counts a cell swapped only in threshold as unchanged, which took the
rerouted nets from 34,911 to 32,559. The rest are nets that the hold
repair's 9,000 iterations reconnected, since each buffer it inserts and
removes renames a net.

What both attempts share is the ECO's handling of the other 62,000 nets:
they keep their wires and lose their guides, so that the router leaves
them alone. The markers left are where rerouted nets meet those kept
wires, which the router may not move. This is the likely cause; it was
not confirmed, since neither stopped route wrote a marker report. The
closing guide's alternative, every wire destroyed and every guide kept,
was not tried here. Neither ECO wrote a database, so the run was finished
from the routed, filled database of the detailed route, as route-5 was.

Finished without the ECO
------------------------

``make final``, ``make gds``, ``make layout-checks`` and ``make scan-shift``
ran on the routed, filled database at 12 threads in 12 minutes. Project
checks on the final layout:

* ``scripts/check_clock.tcl`` on ``6_final.spef``::

    PASS insertion/slow: 794 port registers, latest 346.7 ps at u_dispatcher.g_link[2].u_fifo.store_valid[0]$_SDFFE_PP0P_/CLK (at most 350)
    PASS insertion/fast: 794 port registers, latest 229.9 ps at u_dispatcher.u_dma_fifo.out_data[47]$_DFFE_PP_/CLK (at most 350)

* ``scripts/check_vt.py``: SLVT 8.3% of 93,353 cells (at most 35%).
* ``scripts/check_floorplan.py --routed``: PASS (utilization 52.1%,
  outline, PLL keep-out, ``ref_clk`` 11.3 um from REFCLK, 694 port
  registers within 15 um, eight scan chains of 1,864).
* ``scripts/scan_shift.sh``: 8 chains shifted, 96 bits compared on each,
  none wrong or unknown.

Sign-off (1.6d, every group, 10 minutes), from
``signoff run signoff/tsu.toml --record --out build/signoff/full``::

  PASS  placement, size, structure, design, bench, coverage, equiv, grid, rtl, crossings, parasitics,
        corners, lvs, macros, gatesim, power, mutants, drc, ir, constrained, exceptions, sdc, routing
  OPEN  electrical   9 of 13 items passed
          fail slew/func/SS: 119 pins over; worst _132521_/A1 0.3898 ns (at most 0.32)
          fail slew/func/FF: 17 pins over; worst _084440_/A 0.3295 ns (at most 0.32)
  OPEN  slack        34 of 42 items passed
          fail setup/func/SS: -0.15509 ns (at least 0), u_depcheck.e2_entry[16]$_SDFF_PP0_/QN to u_depcheck.e2_entry[10]$_SDFF_PP0_/D; 2341 of 31293 endpoints miss, by 93.67 ns in all
          fail output_setup/func/SS: -0.017106 ns (at least 0), u_dispatcher.g_link[0].u_fifo.out_valid$_SDFF_PP0_/QN to disp_valid[0]
          fail hold/func/FF: -0.070074 ns (at least 0), u_depcheck.g_ranges[1].type_q[1]$_DFF_P_/QN to u_depcheck.g_ranges[1].type_q[0]$_DFF_P_/SI; 1375 of 31270 endpoints miss
  OPEN  clocks       11 of 13 items passed
          fail slew/func/TT: 105.87 ps (at most 60), u_pe_table.g_record[24].end_q[6]$_DFF_P_/CLK; 744 of 14941 pins over
  OPEN  goals        4 of 5 items passed
          fail bench_max_wakeup_cycles: 10 (at most 9)
  SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every layout figure equals route-5's, as the database does; ``runs/route-5.png``
is this layout's picture too (``scripts/placement_map.py`` drew the same
file). The bench now includes the ``PE_ENABLE`` latency check, so mutant 90
is caught: 28 of 30 mutants and 19 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
   * - Setup, func SS / TT / FF (ps)
     - -155.1 / +18.2 / +84.6
   * - Hold, func SS / TT / FF (ps)
     - -65.8 / -68.3 / -70.1
   * - Insertion to port registers, SS / FF (ps)
     - 346.7 / 229.9
   * - Port skew of core_clk, SS / TT / FF (ps, band 50.9)
     - 21.6 / 19.6 / 20.2, about means of 302.1 / 232.3 / 193.4
   * - Clock pin slew, TT (ps, pins over 60)
     - 105.9 (744)
   * - Data slew over 320 ps, SS / FF (pins)
     - 119 / 17
   * - Router and DRC violations
     - 0, 0 (DRC on 89 of 442 windows)
   * - IR drop, VDD / VSS / VDDA / VSSA
     - 1.17% / 1.14% / 0.016% / 0.45%
   * - Power at the bench's workload, TT
     - 88.0 mW, of which macros 69.6 mW and clock 6.8 mW
   * - Cells, cell area, wire length
     - 93,353, 13,439 um2, 884,173 um
   * - Mutants, all / control
     - 28 of 30 / 19 of 20

.. image:: route-6-ir.png

Drop on VDD (top) and VSS (bottom) by ``scripts/drop_map.py`` from the
sign-off's voltage files, 2 um bins, from blue at 0 to red at 10 mV. White
dots are the bumps (24 um pitch), and the squares at the SRAM centres their
drop. The worst point of both rails is the region clock buffer
``clkbuf_0_core_clk_region_1_1`` at (66.8, 70.5) um, 8.16 mV on VDD.

What failed or went unchecked
-----------------------------

* The run is not one ``make signoff`` in one go: its ECO stage ran from
  later commits, was stopped twice in its detailed route, and the steps
  after it were run one by one.
* The ECO's detailed route did not converge in either attempt, so no
  repair after the global route reached the layout. Setup, hold, data slew
  and the clock pin slew at TT fail as on route-5. The repair's own
  estimate was -110.2 ps of setup and -47.3 ps of hold before the scan
  inputs were padded; what the padding gained was not measured on a
  routed database.
* The cause of the stall (kept wires of untouched nets without guides) is
  a supposition. Neither stopped route wrote its marker report.
* The hold repair's pass bound has no effect on this block: 700 and 150
  passes both ran about 9,000 iterations.
* DRC judged sign-off's windows only (89 of 442); LVS traced metal and
  vias, with no device deck in the kit.

Hand-off views
--------------

``make handoff`` wrote the views of the final database (release 1.0) and
checked them against it::

  PASS gds_macros: clock_pll x1, fakeram7_256x34 x4, fakeram_256x64 x8, fakeregfile_64x64 x3 referenced by their LEF names, with no layout of their own
  PASS lef_supplies: VDD 312 bumps on M9, VSS 306 bumps on M9, VDDA 3 bumps on M9, VSSA 2 bumps on M9, the pll's supplies over the pll alone
  PASS liberty_arcs/slow: 784 of 784 port bits have their setup and hold or output arcs on the clock that the top sees, 38 reserved bits exempt
  PASS liberty_power/slow: 88.002 mW at the bench's workload (VDD 85.002 mW, VDDA 3.000 mW), as the sign-off run measured on this database
  PASS corners: all 569 clock-to-output arcs faster in the fast model, at 0.56 to 0.62 of the slow delay
  PASS spef_nets: 94215 of 94215 routed signal nets have parasitics
  PASS pin_map: the pin map of doc/integration.rst matches tsu.lef
  42 passed, 0 failed

``make handoff-bad`` then broke every rule of the check once in a copy of
these views; each was reported (23 FAIL lines, "hand-off checks failed on
the bad cases as expected").
