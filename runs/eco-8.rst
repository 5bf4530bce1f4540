ECO on route-7's routed database: parasitics for every corner, split clock gates
================================================================================

Run eco-8 repeats the ECO stage of the release run route-7 on the same
routed, filled database (route-7's ``5_3_fillcell.odb``, copied into the
variant ``eco8``) with the ECO of ca7a5fc, then the final stage, GDS and
the layout checks::

    make eco final gds layout-checks FLOW_VARIANT=eco8 NUM_CORES=12
    signoff run signoff/tsu.toml -D variant=eco8 --only slack,clocks,electrical \
        --out build/signoff/eco8-timing

Only the sign-off groups slack, clocks and electrical were run on it
(SIGNOFF PARTIAL). DRC, LVS, routing, power, IR and the scan shift were
not run, since its timing came out worse than route-7's and the database
is not kept.

What was found before the run
-----------------------------

All of it on route-7's final database with sign-off's libraries, SPEF and
``constraints/func.sdc``, in sessions of one corner unless said otherwise.

1. The ECO read the extracted SPEF once, without ``-corner``, in a session
   with the corners slow and fast. The fast corner then kept the global
   route's estimate. With the flow's SDC and both corners loaded, the worst
   FF hold path of sign-off (``u_depcheck.g_ranges[6].length2_q[0]`` to
   ``g_ranges[24].length2_q[0]/SI``) read -3.0 ps with the SPEF read once
   and -39.5 ps, sign-off's figure to the tenth, with ``read_spef -corner``
   for each corner. This is the ECO's "20 ps kinder" hold of route-7: its
   hold repair at FF worked on the wrong parasitics. The ECO now reads the
   SPEF for every corner (``read_eco_parasitics`` in ``flow/eco.tcl``).
2. Clock pin slew at TT: all 745 pins over 60 ps hang on 48 clock gates
   (ICGx4), 22 of them PE-table end gates of 21 registers. Resizing the 74
   gates whose registers see over 55 ps to ICGx8DC, in a timing session on
   the same parasitics, took the worst pin from 103.2 to 83.9 ps and left 6
   gates over 60 ps: on the worst, the gate's output reads 64.8 ps and its
   farthest register 102.7, so the wire sets most of it. The same pins read
   1.41 times their TT slew at SS.
3. Setup at SS, in a session that read the worst path at -120.7 ps where
   sign-off reads -128.7 (its SPEF was read after the SDC, not before and
   after as sign-off does): every one of the 1,510 failing
   register-to-register paths
   has its capture clock earlier than its launch clock, by 43 ps on average
   (10 to 95 ps), with the derates; the worst, ``u_depcheck.e2_entry[1]``
   to ``e2_entry[10]``, launches at 349.2 ps under three delay buffers of
   region 0_2 and captures at 262.1 ps in region 0_3, across 23 cells. Per
   leaf clock net, register arrivals spread from 178 to 374 ps (median 332
   ps). Delaying the early leaves to the median gained 2 ps of worst slack
   on a projection; useful skew (``skew_clock_leaves``, delay buffers ahead
   of leaves that capture failing paths and launch paths with more room,
   at most 60 ps, hold into the leaf kept above -30 ps at FF) took setup
   from -120.7 to -108.8 ps and its total from -48.7 to -30.1 ns on the
   ECO's estimate of route-7's database. Larger bounds (100 ps) made the
   worst path worse. It was not run in an ECO: in the ECO's own session,
   ``insert_buffer -location`` stopped the tool with a floating-point
   exception in the detailed placer (eco-9's first start). It was taken
   out of the flow again (b006017); ca7a5fc holds it, off by default.

Changes in the run
------------------

- extracted parasitics read for every corner (item 1);
- each SI pin padded once, at its worst slack; route-7 padded 119 of 124
  pins twice because the paths are listed once per path group;
- the padding before hold repair, which on route-7 spent about 9,000
  iterations on one SI pin (``u_allocator.pointer[102]``) without moving it;
- the 107 clock gates whose registers saw over 70 ps at SS split in two,
  each half on a new net with a copy of the gate at its registers' centre;
- every signal wire destroyed before the ECO's global route, which routes
  only nets without wires, so that the split gates' input nets and the
  nets that design repair builds trees from were routed anew: with the
  wires kept, design repair stopped on a net routed to one of its two pins
  (RSZ-0074, ``net18108``);
- design repair with a 5% margin on slew and capacitance.

The tool's lines
----------------

::

    eco before round 1: worst slack max -155.1, worst slack min -93.4, tns max -82760.6
    [INFO FLW-0974] eco: 107 clock gates split, limit 70 ps at the slow corner
    [INFO GRT-0014] Routed nets: 94322            (no overflow)
    [INFO RSZ-0038] Inserted 41 buffers in 33 nets.
        final | ... | -116.946 | -56140.0 | -46023.1 | 1667 | u_depcheck.ready\[10\]$_SDFF_PP0_/D
    [INFO FLW-0972] eco: 3138 hold buffers on 1128 scan inputs
    [INFO RSZ-0046] Found 6570 endpoints with hold violations.
        final |       0 |    2335 |            0 |    +2.3% | -10.893 | -276.224 | u_retire.completion_tag[3][4]$_DFF_P_/D
    [INFO FLW-0960] eco: 29472 nets changed by repair
    [INFO DRT-0199]   Number of violations = 31445 / 4167 / 2969 / 74 / 6 / 5 / 5 / 0
    eco after: worst slack max -188.8, worst slack min -112.5, tns max -64240.2

The ECO took 78 minutes (route-7's: 1 h 42 min); its hold repair 6,570
iterations and 2,335 buffers, where route-7's ran about 9,450 and added
10,990.

Result against route-7
----------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-7
     - eco-8
   * - Setup at SS, func
     - -128.7 ps, 1,643 endpoints, -59.1 ns
     - -188.8 ps, 1,640 endpoints, -71.5 ns
   * - Output setup at SS
     - -17.7 ps
     - -9.5 ps
   * - Hold SS / TT / FF
     - +2.1 / -24.0 / -39.5 ps
     - -71.8 / -91.6 / -112.5 ps (199, 596, 1,629 endpoints)
   * - Clock pin slew at TT
     - 102.7 ps, 745 pins
     - 78.3 ps, 41 pins
   * - Data slew at SS
     - 9 pins, 324.9 ps
     - 93 pins, 415 ps, many on clock gates' CLK pins
   * - Insertion to port registers, SS (``scripts/check_clock.tcl``)
     - 346.3 ps
     - 347.6 ps
   * - Port skew, core_clk at SS
     - 21.9 ps
     - 28.5 ps
   * - SLVT share
     - 8.4%
     - 8.6% of 103,751 cells

Cause
-----

The clock nets came out of the ECO's global route from scratch much slower
than the route stage had routed them. On the root net of region 1_1
(``clknet_0_core_clk_region_1_1``, a BUFx24 with 71 loads, most of them
clock gates of the dependency matrix), the gates' clock pins read up to
405 ps of slew at SS against 158 ps on route-7, with the driver's output at
110 ps, a wire of about the same total resistance (9.8 against 8.4
kohm) and 18% more capacitance (10 more gate pins). The wire's topology,
not its length, is the difference; why the global route from scratch
builds it so was not traced. Those slews put the gated registers of the
dependency matrix late and far apart, which gives both the worse setup
(``u_retire.completion_tag[2][3]`` to ``u_depcheck.ready[2]``) and the
worse hold (scan links inside ``u_depcheck``).

The split itself did what it was for: 41 register clock pins over 60 ps
at TT against 745. The next run (eco-9) keeps the route-7 order of the
ECO, which leaves every wire in place until after repair, and resizes the
slow gates to ICGx8DC in place of splitting them, so that no net changes
its pins.

.. image:: eco-8.png

Cells of eco-8's final database by unit (``scripts/placement_map.tcl`` and
``scripts/placement_map.py``), coloured as in route-7.
