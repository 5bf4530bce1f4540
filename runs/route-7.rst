Closing run with the whole layout routed again in the ECO
=========================================================

``make signoff NUM_CORES=12`` ran once, in one go, from a clean clone at
ee85a6e with an empty build folder: synthesis, placement, clock tree,
global and detailed route, the ECO stage, the final stage, GDS, the
project's layout checks, the scan shift, and ``signoff run
signoff/tsu.toml --record`` with every group. Nothing was run by hand in
between. The flow up to the detailed route is that of route-6. The ECO
stage is new: after its repair it destroys the wires of every signal net
and routes the whole block again in detail on the guides of its
incremental global route, where route-6's ECO kept the wires of the nets
that repair left alone, without their guides, and stalled near 500
markers.

An earlier start at a99267c, which also bounded the clock-gate copies to
20 registers and 35 um, was stopped after its global route, where setup
read -203.3 ps against -134.5 ps (``runs/cts-7.rst``). The bound was
switched off again (ee85a6e) and the run started anew.

Stages to the detailed route
----------------------------

Every figure up to the detailed route equals route-6's, and the router's
passes left the same markers (29,341, 3,913, 2,468, 96, 18, 18, 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - Synthesis
     - 5
     - not timed
     - not timed
     - 84,417 cells
   * - Floorplan and placement
     - 14
     - -80.0 reported
     - not read
     - ideal clocks
   * - Clock tree and repair
     - 13
     - -100.4
     - -82.5
     - as route-6
   * - Global route and repair
     - 9
     - -134.5
     - not repaired
     - no overflow
   * - Detailed route
     - 56
     - (see ECO)
     - (see ECO)
     - 0 violations after six passes, 39.2 GB at its peak

ECO
---

The stage took 1 h 42 min: extraction, repair on the extracted parasitics
(as route-6's, about 45 minutes, most of it hold repair), and the detailed
route of the whole block (53 minutes at 12 threads, 42.9 GB at its peak).
Its repair did what route-6's did, on the same database:

* design repair: 37 buffers on 23 nets with slew misses;
* setup repair, 40 iterations and 1,034 threshold swaps: -155.1 to
  -110.2 ps on its estimate;
* hold repair: -93.4 to -47.3 ps and -17.7 to -1.30 ns, stuck from about
  2,000 iterations on ``u_allocator.pointer[102]/SI`` and ended near 9,450;
  counted in the final layout, the ECO added 10,990 buffers (16,371 to
  27,361) and 6% of cell area (13,438.8 to 14,243.7 um2);
* scan-input padding: 603 ``BUFx2`` on 243 paddings. The path list named
  some SI pins twice (once a path group), so of 124 pins, 119 were padded twice
  and 5 once, up to nine buffers on one chain link. This is a fault of
  the padding step, found after the run and not yet changed; halving it
  blindly would lose hold that sign-off still misses (below).

Legalization held 92,264 unchanged cells; 32,559 nets had changed. The
detailed route, on the guides of the incremental global route for every
net, converged as the route stage does::

  30,798  4,374  2,749  91  4  1  1  0   markers after passes 0 to 7

against 29,341, 3,913, 2,468, 96, 18, 18, 0 for the route stage. Antenna
checks found no violation. The extraction after the stage read::

  eco after
  worst slack max -120.7
  worst slack min -19.2
  tns max -48681.0
  max slew: 9 pins over, worst _132469_/A1 324.90 ps (at most 320)

Final stage and project checks
------------------------------

``make final``, ``make gds``, the layout checks and the scan shift ran on
the ECO's database in about 10 minutes:

* ``scripts/check_clock.tcl`` on ``6_final.spef``::

    PASS insertion/slow: 794 port registers, latest 346.3 ps at u_dispatcher.g_link[2].u_fifo.store_valid[0]$_SDFFE_PP0P_/CLK (at most 350)
    PASS insertion/fast: 794 port registers, latest 228.5 ps at u_dispatcher.u_dma_fifo.out_data[47]$_DFFE_PP_/CLK (at most 350)

* ``scripts/check_vt.py``: SLVT 8.4% of 104,343 cells (at most 35%).
* ``scripts/check_floorplan.py --routed``: PASS (utilization 52.1%,
  outline, PLL keep-out, ``ref_clk`` 11.3 um from REFCLK, 694 port
  registers within 15 um, eight scan chains of 1,864).
* ``scripts/scan_shift.sh``: **failed** in the run::

    SCAN FAIL: chain 0 breaks after 1670 flops at net _002476_
    SCAN FAIL: chain 2 breaks after 310 flops at net _008663_
    SCAN FAIL: chain 3 breaks after 176 flops at net _013612_

  The chains are whole: the script traced at most eight buffers from a QN
  to the next SI pin, and these three links have nine (three of hold
  repair and six of the twice-padded SI pin). The bound is now 32
  (a later commit than the run). The script of that commit, run on the
  same final netlist, shifted every chain::

    SCAN chain 0: 1864 flops, not inverted, 96 bits compared, 0 wrong, 0 unknown
    (and so for chains 1 to 7)
    SCAN PASS: 8 chains shifted

  and on its bad case (one link cut) it failed as it must
  (``SCAN FAIL: 1 of 8 chains``).

Sign-off
--------

``signoff run signoff/tsu.toml --record --out build/signoff/full`` (1.6d,
every group, 13 minutes)::

  PASS  placement, size, structure, design, bench, crossings, equiv, coverage, grid, macros, rtl,
        lvs, mutants, gatesim, parasitics, corners, power, drc, ir, routing, constrained, exceptions, sdc
  OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 9 pins over; worst _132469_/A1 0.3249 ns (at most 0.32)
  OPEN  slack        36 of 42 items passed
          fail setup/func/SS: -0.12871 ns (at least 0), disp_ready[3] to u_dispatcher.g_link[3].u_fifo.out_data[56]$_DFFE_PP_/D; 1643 of 31293 endpoints miss, by 59.05 ns in all
          fail output_setup/func/SS: -0.017689 ns (at least 0), u_dispatcher.g_link[0].u_fifo.out_valid$_SDFF_PP0_/QN to disp_valid[0]
          fail hold/func/TT: -0.024045 ns (at least 0), u_depcheck.g_ranges[6].length2_q[0]$_DFF_P_/QN to u_depcheck.g_ranges[24].length2_q[0]$_DFF_P_/SI; 44 of 31270 endpoints miss
          fail hold/func/FF: -0.03952 ns (at least 0), (same path); 194 of 31270 endpoints miss, by 1.882 ns in all
  OPEN  clocks       11 of 13 items passed
          fail slew/func/TT: 102.74 ps (at most 60), u_pe_table.g_record[24].end_q[6]$_DFF_P_/CLK; 745 of 14941 pins over
  OPEN  goals        4 of 5 items passed
          fail bench_max_wakeup_cycles: 10 (at most 9)
  SIGNOFF OPEN tsu (not signed off): 23 passed; open: slack, clocks, electrical, goals

(the shift-mode items read as the func ones). Hold at SS now passes
(+2.1 ps). The lock group is not applicable in a clone outside the
project's workspace, as for route-6; the locked limits were compared with
the clone's ``signoff/tsu.limits.toml`` before the start and were equal.

The worst setup path is no longer inside ``u_depcheck``. It enters at
``disp_ready[3]``, whose east budget leaves 357 ps of the period, and
crosses a hold buffer of the ECO (``hold33795``, 44.6 ps) and 382 ps of
logic in all to a link FIFO of the dispatcher::

       1    0.9742    0.0134    0.0017    0.9879 v disp_ready[3] (in)
       2    4.3760    0.0252    0.0316    1.0195 v input452/Y (BUFx2_ASAP7_75t_L)
       4    5.0635    0.0353    0.0446    1.0958 v hold33795/Y (BUFx2_ASAP7_75t_R)
      26   19.0393    0.0881    0.0637    1.2531 ^ place22896/Y (BUFx3_ASAP7_75t_L)
                      0.1333    0.0058    1.3686 ^ u_dispatcher.g_link[3].u_fifo.out_data[56]$_DFFE_PP_/D
                                         -0.1287   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - route-6
     - route-7
   * - Setup, func SS / TT / FF (ps)
     - -155.1 / +18.2 / +84.6
     - -128.7 / +15.8 / +87.9
   * - Setup endpoints missing at SS, total
     - 2,341, -93.7 ns
     - 1,643, -59.1 ns
   * - Hold, func SS / TT / FF (ps)
     - -65.8 / -68.3 / -70.1
     - +2.1 / -24.0 / -39.5
   * - Hold endpoints missing at FF
     - 1,375
     - 194
   * - Data slew over 320 ps, SS / FF (pins)
     - 119 / 17
     - 9 (worst 324.9 ps) / 0
   * - Insertion to port registers, SS / FF (ps)
     - 346.7 / 229.9
     - 346.3 / 228.5
   * - Port skew of core_clk, SS / TT / FF (ps, band 50.9)
     - 21.6 / 19.6 / 20.2
     - 21.9 / 18.4 / 18.9
   * - Clock pin slew, TT (ps, pins over 60)
     - 105.9 (744)
     - 102.7 (745)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - IR drop, VDD / VSS / VDDA / VSSA
     - 1.17% / 1.14% / 0.016% / 0.45%
     - 1.12% / 1.15% / 0.016% / 0.45%
   * - Power at the bench's workload, TT
     - 88.0 mW
     - 88.2 mW, of which macros 69.6 mW and clock 6.8 mW
   * - Cells, cell area, wire length
     - 93,353, 13,439 um2, 884,173 um
     - 104,343, 14,244 um2, 891,410 um
   * - SLVT share
     - 8.3%
     - 8.4%

.. image:: route-7.png

Cells of the final database by unit (``scripts/placement_map.tcl`` and
``scripts/placement_map.py``): dependency matrix red, dispatcher blue,
intake green, PE table brown, macros dark grey.

.. image:: route-7-ir.png

Drop on VDD (top) and VSS (bottom) by ``scripts/drop_map.py`` from the
sign-off's voltage files, 2 um bins, from blue at 0 to red at 10 mV. The
worst point of both rails is again the region clock buffer
``clkbuf_0_core_clk_region_1_1`` at (66.8, 70.5) um: 7.86 mV on VDD,
8.04 mV on VSS.

Hand-off views
--------------

``make handoff`` and ``make handoff-bad`` on this database, in the clone::

  note design: build/flow/results/asap7/tsu/base/6_final.odb, 843 signal and 4 supply ports
  42 passed, 0 failed
  hand-off checks failed on the bad cases as expected

What failed or went unchecked
-----------------------------

* Sign-off is OPEN: setup at SS, hold at TT and FF, data slew at SS
  (9 pins), clock pin slew at TT and the wake-up goal. ``signoff run
  --release`` was therefore not run.
* The run's scan shift failed on the script's own bound (above); the pass
  is from the later script on the same netlist, not from the run.
* The ECO padded 119 scan inputs twice. Sign-off's hold at FF is still
  -39.5 ps on SI pins the ECO's estimate took as met (its own figure after
  the stage, -19.2 ps, is 20 ps kinder than sign-off's at FF); the cause
  of that gap was not traced.
* The hold repair added 10,990 buffers. Whether a smaller hold margin or a
  bounded repair would keep setup (one of its buffers is on the worst
  setup path) was not tried.
* ``make signoff`` took 3 h 38 min, of which the ECO 1 h 42 min.
