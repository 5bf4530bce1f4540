Routing demand, placement density and the first route of the present RTL
========================================================================

The route of ``runs/signoff-1.rst`` took 47, 61 and 42 minutes for its
first three detailed router passes at 12 threads and fell only from 40,731
to 6,662 markers, so sign-off ran on two passes. Its global route used M2
at 48.6% and M7 at 0.2% of their tracks::

  Layer         Resource        Demand        Usage (%)
  M2              768129        373063           48.57%
  M5             1035562        108566           10.48%
  M6              754799        160579           21.27%
  M7              810861          1875            0.23%

Cause
-----

The router's markers of that route, binned by 26 x 20 um, lie in the south
half, most of all in the dependency matrix (``u_depcheck``) along the south
edge, where one bin held 1,000 markers. Two thirds of them are end-of-line
rules on M2 (3,871 ``Lef58EolKeepOut``, 915 ``Lef58SpacingEndOfLine``),
then spacing on M3 and M4. The flow's global-route adjustments held back
only 0.30, 0.25 and 0.20 of M2, M3 and M4 (the platform's default is
0.50), so the global router kept nets on the lower layers while M5 to M7
stood nearly empty, and the placer packed the matrix to about 0.72 (the
lowest density plus 0.20).

Fix
---

``flow/route.tcl`` holds back 0.55, 0.45 and 0.40 of M2, M3 and M4 and
0.15 of M5 to M7. ``PLACE_DENSITY_LB_ADDON`` is 0.08. The grid's M5
stripes are 10.8 um apart, which halves the M2 to M5 via stacks that cut
M3 and M4 tracks at every rail (``runs/ir-1.rst``). The detailed router
runs its normal pass count and repairs antennas after it.

Judged at global route, with the frozen RTL through the present synthesis
(``q1``, ``q2``, both at 3 threads) and with the present RTL (``w1``, at 8
threads, grid rebuilt on the tree's database by ``make regrid``):

.. list-table::
   :header-rows: 1

   * - Variant
     - Density addon
     - Extra rounds to remove overflow
     - M2 / M3 / M4 demand
     - M5 / M6 / M7 usage
     - Overflow
   * - ``p1`` (signoff-1)
     - 0.20, old adjustments
     - none
     - 373,063 / 424,192 / 352,822
     - 10.5 / 21.3 / 0.2%
     - 0
   * - ``q1``
     - 0.20
     - more than ten, stopped
     - not reached
     - not reached
     - not reached
   * - ``q2``
     - 0.08
     - 6
     - 276,142 / 374,797 / 365,577
     - 24.2 / 34.0 / 4.4%
     - 0
   * - ``w1``
     - 0.08
     - 7
     - 274,575 / 374,215 / 370,753
     - 22.8 / 33.7 / 4.6%
     - 0
   * - ``base`` (closing run, c58c145 flow)
     - 0.08
     - 7
     - 278,091 / 372,883 / 373,639
     - 22.9 / 34.3 / 4.7%
     - 0

M2 demand falls by a quarter and M5 to M7 take it. The lower density costs
timing at placement (-106.3 ps against -90.6 ps for the same netlist, and
the ``disp_ready`` port paths appear among the worst), which is recorded in
``runs/wakeup-e4.rst``.

Timing of ``w1`` at global route, without repair, on the global route's
parasitics (``estimate_parasitics -global_routing``)::

  worst slack max -87.3
  worst slack min -111.1
  tns max -6427.8

This is the first estimate of the tree of ``runs/cts-3.rst`` with routed
clock wires; on the placement estimate the same database read -193.6 ps and
-118.6 ns after the tree.

.. image:: route-2.png

Cells of the closing run's ``5_1_grt.odb`` by unit
(``scripts/placement_map.tcl`` and ``scripts/placement_map.py``).

The closing run was ``make signoff`` in a clean clone at 95e158c. It was
stopped three times after placement, and the stages after it were run
again one by one with the same commands as the fixes landed: the tree at
366c320, its repair at f1304cf, and global and detailed route at 0aa4e2e
(``runs/cts-4.rst``). Synthesis, floorplan and placement were not rerun.

The closing run's global route (``base``, tree of ``runs/cts-4.rst``) took
252 s at 12 threads after 370 s of pin access. On its parasitics, before
repair, setup read -259.2 ps and -171.9 ns, against -127.7 ps and
-107.4 ns on the placement estimate of the same database, and repair (40 iterations on the worst path, then
threshold-voltage swaps) ended at::

  final | 0 | 1825 | 17 | 0 | 8 | +0.0% | -186.384 | -119798.3 | -124827.0 | 2229 | u_depcheck.ready[8]
  [INFO RSZ-0046] Found 9151 endpoints with hold violations.

Hold started at -126.3 ps and -66.1 ns, against -68.2 ps and -13.8 ns after
the repair on the placement estimate, so the clock arrivals on routed clock
wires differ from the M7 estimate by tens of picoseconds between
registers.

Port buffers
------------

On the global route every input port that switches has a buffer, while
``scan_out[4]`` to ``[7]`` were driven straight from their chain's last
flop, whose output also feeds logic. Global placement removes every buffer
before it buffers the ports, the scan_out ports were still tied then, and
the stitch after it joined them to the flops; repair later buffered the
long wires of chains 0 to 3 only. The stitch now places a buffer
(``SCAN_OUT_BUFFER``) beside a port left bare. Tried on the closing run's
database before global placement, after the same buffer removal: all eight
ports are buffered. It has not been through a layout and sign-off.

Detailed route
--------------

The closing run's detailed route started from that global route at 12
threads with the normal pass count. Its first pass took 32 minutes (peak
35.8 GB) against 47 for route-1, and left 30,988 markers against 40,731::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    407      0    392      0    128      0     30      0
  EOL                  0   1566      0    151      0    172      0     26      0      5      0      2
  Metal Spacing      210    611      0    446      0    645      0    344      0    108      0     16
  Recheck             21   4672      0   3064      0   1129      0    366      0    134      0     19
  Rect Only            0      0      0      0      0    284      0    177      0      3      0      3
  Short                0   1657     50    363     18    368     38    366     32    261     10     15
  eolKeepOut           0  10926      0    563      0    923      0    203      0     56      0      7

  Total wire length = 889314 um: M2 150799, M3 227932, M4 224430, M5 124416, M6 141737, M7 19998

M2 to M4 carry 68% of the wire against 81% in route-1, but the end-of-line
keep-out markers on M2 (10,926) are still the largest class, so the cause lies in
pin access on M1 and M2 inside dense cell rows rather than in the global
route's layer use alone.

The second pass took 64 minutes (peak 38.8 GB) and left 4,058 markers,
against 7,903 after two passes of route-1::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    113      0     46      0     24      0      7      0
  EOL                  0    327      0     22      0     46      0      3      0      0      0      1
  Metal Spacing       76     83      0    159      0    122      0     22      0      5      0      1
  Recheck             13    391      0    262      0     32      0      1      0      0      0      0
  Rect Only            0      0      0      0      0    161      0     54      0      0      0      0
  Short                0    107      4     84      0     39      0     12      0      0      0      0
  eolKeepOut           0   1527      0     93      0    202      0     15      0      0      0      3

.. list-table::
   :header-rows: 1

   * - Route
     - After the first pass
     - After the second pass
     - Minutes for the two passes
   * - route-1 (``p1``, old adjustments, density addon 0.20)
     - 40,731
     - 7,903
     - 108
   * - closing run (``base``)
     - 30,988
     - 4,058
     - 96

The third pass had worked through 80% of the die with 2,844 markers left
when the run was stopped, so the route, the ECO
stage, GDS, DRC, LVS and the sign-off of the present RTL were not reached.
The global route (``5_1_grt.odb``) is the point to restart from. Cell
padding in detailed placement (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``),
which would give the M2 end-of-line rules room between abutting cells, has
not been tried.
