Run records
===========

Each run that decided something has a record here. Figures are from the
slow corner (SS, 0.63 V, 100 C) unless a record says otherwise. Timing at
placement uses ideal clocks and placement parasitics; it is an estimate of
what the routed design will show.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `place-1 <place-1.rst>`_
     - f19c906
     - placement, repair stopped
     - -735 (-467 after partial repair)
     - -447
     - not run
     - not run
     - not run
     - 71,171 at synthesis, 79,179 placed
     - 9,087 at synthesis
   * - `rtl-timing-1 <rtl-timing-1.rst>`_
     - working tree after b3029c2's first change set
     - global placement
     - -650
     - -859
     - not run
     - not run
     - not run
     - 76,505 at synthesis
     - not measured
   * - `rtl-timing-2 <rtl-timing-2.rst>`_
     - working tree, second change set
     - global placement
     - -454
     - -514
     - not run
     - not run
     - not run
     - 84,005 at synthesis
     - not measured
   * - `rtl-timing-3 <rtl-timing-3.rst>`_
     - b3029c2
     - global placement
     - -493
     - -423
     - not run
     - not run
     - not run
     - 83,810 at synthesis
     - not measured
   * - `floorplan-4 <floorplan-4.rst>`_
     - b3029c2, floorplan of 2677501 (reverted)
     - global placement
     - -476
     - -389
     - not run
     - not run
     - not run
     - 83,810 at synthesis
     - not measured
   * - `placement-5 <placement-5.rst>`_
     - b3029c2, three flow variants
     - placement with worst-path repair
     - -55 (``p1``, kept), -59 (``s1``), -41 (``e1``, not kept)
     - -5.7, -18.2, -2.8
     - not run
     - not run
     - not run
     - 83,810, 83,790, 83,669 at synthesis
     - not measured
   * - `route-1 <route-1.rst>`_
     - b3029c2, variant ``p1``
     - global route; detailed route stopped in its third pass
     - -178 after the tree, -180.7 at global route
     - -73.4, -105.8
     - -226.5 after the tree, -206.9 at global route
     - 0
     - 7,903 after the second router pass
     - 91,484 instances after the tree, taps included
     - not measured
   * - `cts-2 <cts-2.rst>`_
     - b3029c2, placement of ``p1``
     - clock tree, seven trees
     - -142.9 after the tree (``c6``, kept)
     - -101.5
     - -115.1 after the tree
     - not run
     - not run
     - placement of ``p1``
     - not measured
   * - `synth-names <synth-names.rst>`_
     - b3029c2
     - synthesis, ``rtl`` and ``equiv`` checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 80,406 at synthesis (``n4``)
     - 19,225 at synthesis
   * - `signoff-1 <signoff-1.rst>`_
     - b3029c2, variant ``p1``
     - detailed route (two passes), final, GDS, full sign-off
     - -194.1
     - -95.2
     - -84.2 func, -192.3 shift
     - 0
     - 7,903 router violations, 707 shorts
     - 91,502 at final
     - 13,454
   * - `ir-1 <ir-1.rst>`_
     - b3029c2, variant ``ir2`` (route of ``p1``, grid rebuilt)
     - static IR drop only
     - not run
     - not run
     - not run
     - not run
     - not run
     - 91,502
     - 13,454
   * - `wakeup-e4 <wakeup-e4.rst>`_
     - d96219c, variant ``w1``
     - placement
     - -107.9
     - -40.8
     - -13.5
     - not run
     - not run
     - 84,417 at synthesis, 87,886 placed
     - 19,618 at synthesis
   * - `cts-4 <cts-4.rst>`_
     - d96219c, closing run ``base``
     - clock tree and its repair
     - -127.7
     - -107.4
     - -68.2
     - not run
     - not run
     - 84,417 at synthesis, 87,791 placed
     - 19,618 at synthesis
   * - `cts-5 <cts-5.rst>`_
     - d96219c, variant ``clk1`` on the closing run's placement
     - clock tree and setup repair (insertion 342.7 ps on the estimate)
     - -115.9
     - -119.8
     - -103.4 before hold repair
     - not run
     - not run
     - not read
     - not read
   * - `route-2 <route-2.rst>`_
     - d96219c, closing run ``base``
     - global route, two detailed passes
     - -186.4
     - -124.8
     - -126.3 before hold repair
     - 0
     - 4,058 router markers
     - 92,731 at global route
     - not read
   * - `route-3 <route-3.rst>`_
     - d96219c, closing run ``base``
     - eleven detailed passes, stopped
     - not read
     - not read
     - not read
     - 0
     - 100 router markers, all on clock spine nets
     - not read
     - not read
   * - `route-4 <route-4.rst>`_
     - d96219c, closing run ``base`` (flow of d72fc26), finished as ``noeco``
     - detailed route, GDS and sign-off with every group; ECO stopped
     - -200.5
     - -101.3
     - -99.9 (SS), -107.9 (FF)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 93,355
     - 13,439
   * - `route-5 <route-5.rst>`_
     - d96219c, closing run ``base`` (flow of 1e824b7), finished without its ECO
     - detailed route, GDS and sign-off with every group; ECO stopped in its detailed route
     - -155.1
     - -93.7
     - -65.8 (SS), -70.1 (FF)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 93,353
     - 13,439
   * - `route-6 <route-6.rst>`_
     - d96219c, closing run ``base`` (flow of 3d6e966, ECO of e41f1f1 and f6b6f9c), finished without its ECO; release 1.0 until route-7
     - detailed route, GDS and sign-off with every group; both ECO detailed routes stalled near 500 markers
     - -155.1
     - -93.7
     - -65.8 (SS), -70.1 (FF)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 93,353
     - 13,439
   * - `route-7 <route-7.rst>`_
     - d96219c, closing run ``base``, ``make signoff`` in one go at ee85a6e; release 1.0
     - detailed route, ECO with the whole block routed again (0 markers), GDS and sign-off with every group
     - -128.7
     - -59.1
     - +2.1 (SS), -39.5 (FF)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 104,343
     - 14,244
   * - `eco-8 <eco-8.rst>`_
     - d96219c, variant ``eco8``: route-7's routed database with the ECO of ca7a5fc (parasitics for every corner, padding first, 107 clock gates split, global route from scratch)
     - ECO (0 markers), GDS; sign-off groups slack, clocks and electrical only
     - -188.8
     - -71.5
     - -71.8 (SS), -112.5 (FF)
     - 0
     - 0 router markers; DRC and LVS not run
     - 103,751 (layout check)
     - not read
   * - `eco-9 <eco-9.rst>`_
     - d96219c, variant ``eco9``: route-7's routed database with the ECO of b006017 (parasitics for every corner, padding first, 110 clock gates resized to ICGx8DC)
     - ECO (0 markers), GDS; sign-off groups slack, clocks and electrical only (TT clock pin slew 87.6 ps at 51 pins)
     - -136.8
     - -87.2
     - -7.6 (SS), -33.8 (FF)
     - 0
     - 0 router markers; DRC 1 marker (V1.S.2) on sign-off's windows, LVS clean, in a later run with every group
     - 107,173 (layout check)
     - not read
   * - `eco-10 <eco-10.rst>`_
     - d96219c, variant ``eco10``: eco-9's ECO database, a second round that keeps every wire and routes only changed nets (flow of 100d5cd and after)
     - ECO repair; start a routed (0 markers), b stopped (DRT-1231), a2 and c stopped by hand; no final stage, no sign-off
     - -202.9 (start a, ECO's extraction)
     - -36.6
     - -63.2 (start a)
     - 0
     - not run
     - not read
     - not read
   * - `wakeup-2 <wakeup-2.rst>`_
     - 42aa813 (``w2b``), e13a977 (``w2``) and 1f7a989 (``base0``), selection rules of wake-up attempt 2
     - placement
     - -35.5 (``w2b``), -131.6 (``w2``), -80.0 (``base0``)
     - -7.0, -91.5, -43.8
     - -13.0, -17.2, -15.5 (FF)
     - not run
     - not run
     - 85,226, 87,181, 84,417 at synthesis
     - not read
   * - `route-8 <route-8.rst>`_
     - 42aa813, closing run ``base``, ``make signoff`` in one go at 46e2368, ECO of eco-9
     - detailed route, ECO with the whole block routed again (0 markers), GDS and sign-off with every group (TT clock pin slew 149.5 ps at 38 pins; insertion 355.7 ps, project check failed)
     - -188.5
     - -96.8
     - -15.0 (SS), -55.5 (FF)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 107,946
     - 14,751
   * - `grt-9 <grt-9.rst>`_
     - 42aa813, route-8's tree-stage database, global-route stage alone at 4 threads
     - global route and its repair; variants g1 (critical nets), g3 (resistance-aware layer assignment, kept), g4 (less capacity held back)
     - -74.3 (g3; route-8 -204.8)
     - -34.7 (g3)
     - not run
     - 0
     - not run
     - as route-8 at the tree stage
     - as route-8 at the tree stage
   * - `route-9 <route-9.rst>`_
     - 42aa813, route-8's tree-stage database with grt-9's global route (g3), then make route, eco, final, gds at 6d289e0
     - detailed route, ECO with the whole block routed again (0 markers), GDS and sign-off with every group (TT clock pin slew 149.8 ps at 26 pins; insertion 360.5 ps, project check failed)
     - -105.2
     - -43.2
     - -1.2 (SS), -35.5 (FF)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 109,695
     - 14,876
   * - `route-10 <route-10.rst>`_
     - 4260f77 (42aa813 with the register port mended), closing run ``base``, ``make signoff`` in one go at 4260f77
     - detailed route, ECO with the whole block routed again (0 markers), GDS and sign-off with every group (TT clock pin slew 109.2 ps at 68 pins; insertion 358.7 ps, project check failed)
     - -166.8
     - -130.4
     - -42.9 (SS), -33.5 (FF)
     - 0
     - 0 router markers, 0 DRC, LVS clean
     - 110,355
     - not read
   * - `wakeup-3 <wakeup-3.rst>`_
     - 9444ab1 to adeabbd, selection rules of wake-up attempt 3 and its overdue class, not kept
     - function (bench, coverage, mutants); 3ada449 synthesized and placed with ideal clocks
     - -146.4 at placement
     - -99.8
     - -15.7 at FF
     - not run
     - not run
     - 89,882 at synthesis, 99,081 placed
     - 20,262.7 at synthesis
   * - `cts-6 <cts-6.rst>`_
     - d96219c, variants ``grtx1`` to ``grtx4`` on the tree of route-3
     - global route with the clock's long nets on M6-M7 (insertion 358.0 ps)
     - -134.5 after repair at global route
     - -117.0
     - not read
     - 0
     - not run
     - not read
     - not read
   * - `cts-7 <cts-7.rst>`_
     - d96219c, variants ``ctsA`` to ``ctsF`` on the placement of route-6
     - tree stage, and a global route of the tree for ``ctsF`` (TT clock pin slew 55.0 ps, insertion 356.5 ps); the bound in a closing run to its global route (-203.3 ps after repair); ``ctsG`` with gates per net bounded
     - -119.9 after the tree's repair (``ctsF``)
     - -89.7
     - -68.4 (``ctsF``)
     - not run
     - not run
     - not read
     - not read
   * - `synth-timing-1 <synth-timing-1.rst>`_
     - d96219c, variants ``sy1`` to ``sy6``
     - placement
     - -82.6 (``sy1``) to -129.4
     - -27.3 to -132.9
     - -12.1 to -17.1 (FF)
     - not run
     - not run
     - 83,169 to 98,525 at synthesis
     - 19,529 to 20,631 at synthesis

Timing of ``place-1`` as measured the same way as the ``rtl-timing`` runs
(``estimate_parasitics -placement`` on ``3_3_place_gp.odb``) is -736 ps and
-1115 ns.

The flow after placement was proven on the CI placement of commit 869259c,
which was not timing driven and had no setup repair (variant ``proof``):
the clock tree built in 4.8 minutes with 120 to 426 ps of latency at the
slow corner, global route took 19 minutes with no overflow (M2 50%, M4 50%,
M7 3% of tracks), and detailed route was stopped after 30 minutes at 20% of
its first pass and 15.7 GB.
