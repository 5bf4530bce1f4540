ECO on route-7's routed database: slow clock gates resized in place
===================================================================

Run eco-9 repeats the ECO of route-7 on the same routed, filled database
(route-7's ``5_3_fillcell.odb``, copied into the variant ``eco9``) with the
ECO of b006017, then the final stage, GDS and the layout checks::

    make eco final gds layout-checks FLOW_VARIANT=eco9 NUM_CORES=12
    signoff run signoff/tsu.toml -D variant=eco9 --only slack,clocks,electrical \
        --out build/signoff/eco9-timing

As for eco-8, only the sign-off groups slack, clocks and electrical were
run (SIGNOFF PARTIAL); DRC, LVS, routing, power, IR and the scan shift were
not run on it.

Against route-7's ECO it keeps the order (every wire stays until after
repair, so the global route before repair routes no net), reads the
extracted parasitics for every corner, pads each scan input once and ahead
of hold repair, and resizes the 110 clock gates whose registers saw over 70
ps of slew at SS to ICGx8DC, in place of eco-8's split. Two starts failed
before it: with useful skew on, ``insert_buffer -location`` stopped the
tool (floating-point exception in the detailed placer); with the gates
resized after the global route's estimate, design repair stopped with
EST-0104 (inconsistent parasitics state). The gates are now resized before
the global route.

The tool's lines
----------------

::

    eco before round 1: worst slack max -155.1, worst slack min -93.4
    [INFO FLW-0974] eco: 110 clock gates resized to ICGx8DC_ASAP7_75t_L, limit 70 ps at the slow corner
    [INFO GRT-0014] Routed nets: 0
    [INFO RSZ-0038] Inserted 38 buffers in 24 nets.
        final | ... | -106.305 | -60385.8 | -71214.9 | 2085 | u_depcheck.ready\[10\]$_SDFF_PP0_/D
    [INFO FLW-0972] eco: 7679 hold buffers on 2322 scan inputs
    [INFO RSZ-0046] Found 7424 endpoints with hold violations.
        final |       0 |    4268 |            0 |    +2.0% | -14.946 | -189.561 | u_retire.completion_tag[2][2]$_DFF_P_/D
    [INFO FLW-0960] eco: 32342 nets changed by repair
    [INFO DRT-0199]   Number of violations = 31293 / 4751 / ... / 57 / 7 / 7 / 0
    eco after: worst slack max -136.8, worst slack min -33.8, tns max -73904.6

The ECO took 81 minutes (12:48 to 14:09), its detailed route about 48 of
them at up to 44 GB. The ECO's estimate after extraction now equals
sign-off's figures (setup -136.8 ps, hold -33.8 ps at FF), where route-7's
read hold 20 ps kinder.

Result against route-7 and eco-8
--------------------------------

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - route-7
     - eco-8
     - eco-9
   * - Setup at SS, func
     - -128.7 ps, 1,643 endpoints, -59.1 ns
     - -188.8 ps, 1,640, -71.5 ns
     - -136.8 ps, 2,204, -87.2 ns
   * - Output setup at SS
     - -17.7 ps
     - -9.5 ps
     - -7.3 ps
   * - Hold SS / TT / FF
     - +2.1 / -24.0 / -39.5 ps
     - -71.8 / -91.6 / -112.5 ps
     - -7.6 / -14.6 / -33.8 ps (7, 32, 180 endpoints)
   * - Clock pin slew at TT
     - 102.7 ps, 745 pins
     - 78.3 ps, 41 pins
     - 87.6 ps, 51 pins
   * - Data slew at SS
     - 9 pins, 324.9 ps
     - 93 pins, 415 ps
     - 14 pins, 326.4 ps, on the SE pins of resized gates
   * - Insertion to port registers, SS
     - 346.3 ps
     - 347.6 ps
     - 346.8 ps
   * - Port skew, core_clk at SS
     - 21.9 ps
     - 28.5 ps
     - 24.5 ps
   * - SLVT share
     - 8.4%
     - 8.6%
     - 8.3%

What it shows
-------------

- The clock pin slew at TT fell from 745 pins to 51 (worst 87.6 ps, under
  ``u_depcheck.g_copy[1]``): the resize is the third attempt at that
  target and the best so far by pins, not by the worst pin. The gates left
  over 60 ps are those whose wire, not whose drive, sets the slew, as the
  timing session before eco-8 showed.
- Hold at TT and FF is better than route-7's with parasitics read for every
  corner, but hold repair still ends with 180 endpoints at FF, and the
  padding grew to 7,679 buffers on 2,322 scan inputs: the faster gates
  launch earlier into the scan chains that leave them.
- Setup is 8.1 ps worse than route-7's and misses at 561 more endpoints.
  The resized gates clock their registers earlier (by 12 to 20 ps at TT
  in the timing session before eco-8), which moves the dependency matrix's skew; the worst path now runs from
  ``u_depcheck.g_ranges[18].type_q[0]`` to ``u_depcheck.ready[10]``.
- The resized gates' SE pins are a heavier load on the scan-enable tree:
  14 of them read up to 326.4 ps of slew at SS.

Neither eco-8 nor eco-9 beats route-7 on the setup target, so route-7 stays
the release layout. The ECO of b006017 is what ``make signoff`` now runs;
its next closing run will show it from a placement of its own.

.. image:: eco-9.png

Cells of eco-9's final database by unit, coloured as in route-7.

Every sign-off group, later
---------------------------

The same database was later judged with every group and the project's scan
shift, from the checkout of 1f7a989::

    signoff run signoff/tsu.toml -D variant=eco9 -j 4 --out build/signoff/eco9-full
    make scan-shift FLOW_VARIANT=eco9

Sign-off read SIGNOFF FAIL, 24 groups passed, open slack, clocks, electrical
and goals with eco-9's figures above, and failed drc on one marker::

    FAIL  drc          3 of 4 items passed, 1584 s
            fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1
            instances—both with a 5 nm M2 end-cap : 23nm' at (62.70, 67.67) in tsu
            note: the deck ran on 89 of the die's 442 windows; --seed draws others

The two vias are a V1 of the clock net ``clknet_0_core_clk_region_1_1`` at
(62.685, 67.689) and one of ``net31556`` at (62.613, 67.815), read from
the final DEF. The detailed router reported no violation there: its rules
do not hold this corner-to-corner spacing. route-7 passed in the same 89
windows. A second draw of windows (``--only drc --seed 2``) passed, so the
marker count over the whole die is not known. LVS, routing, IR (VDD, VSS,
VDDA, VSSA), power, gate simulation and equivalence passed. The scan shift
passed on all eight chains (1,864 flops each, no wrong or unknown bit).
