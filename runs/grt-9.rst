Global route of route-8's tree: where the 70 ps went
=====================================================

Route-8 (``runs/route-8.rst``) placed 44.5 ps better than route-7 and read
70 ps worse at its global route (-204.8 against -134.5 ps after repair,
-310.5 ps before). This record traces that loss on route-8's own databases
and tries three global-route settings on its tree-stage database
(``4_cts.odb``, RTL of 42aa813, flow of 46e2368). Each variant ran the
global-route stage alone (``do-grt-stage``) at four threads, with its
pin access, global route, design repair and the stage's setup repair of 40
iterations. Figures are at SS.

Where the loss is
-----------------

On route-8's ``5_1_grt.odb`` the same netlist was timed twice: with the
estimate of the tree stage (placement parasitics for signals, clock wires
at ``CLOCK_WIRE_LAYER``) and with the global route's parasitics. The
tree stage itself read -69.7 ps on ``4_cts.odb`` with that estimate; the
global route's netlist reads -104.1 ps with it and -204.8 ps with its
routes. The core_clk paths were split into launch clock, capture clock
and data (endpoints in both reports, sorted by the global-route slack):

.. list-table::
   :header-rows: 1

   * - Worst endpoints
     - Slack (ps), estimate / routes
     - Launch clock (ps)
     - Capture clock (ps)
     - Data (ps)
   * - 20
     - -57.5 / -186.8
     - 337.3 / 358.8
     - 282.2 / 297.6
     - 979.8 / 1,104.9
   * - 100
     - -44.3 / -164.5
     - 335.7 / 365.2
     - 281.9 / 297.6
     - 965.8 / 1,073.0
   * - 524
     - -42.3 / -95.9
     - 330.1 / 353.3
     - 275.8 / 290.6
     - 960.3 / 1,006.8

The clocks lose 6 to 14 ps between launch and capture; the data paths lose
125 ps on the worst twenty. On the two worst paths
(``u_retire.completion_tag[0][5]`` to ``u_depcheck.ready[22]`` and
``u_depcheck.e2_entry[15]`` to ``e2_entry[19]``) the 54 nets have 968 um of
half perimeter and 1,530 um of global route (1.58 times). Two-pin and
three-pin nets went furthest::

  net             half perimeter   global route   layers
  _058740_         46.1 um         131.7 um       M4 7.4, M5 49.6, M6 32.5, M7 42.2
  _060638_         21.3 um          50.2 um       M4 1.1, M5 30.2, M6 18.8
  _037456_         21.8 um          75.2 um
  net24745         71.0 um         191.5 um

On the first of them the driver (``_123487_``, AO21x2) went from 9.5 fF
and 65.8 ps to 20.8 fF and 98.5 ps. The router had taken these nets up
through M5 to M7 and back, around M2 to M4, whose capacity the flow holds
back by 55, 45 and 40% (``flow/route.tcl``); route-8's global route needed
16 extra rounds to remove overflow and routed 1,192,599 um against
793,677 um of half perimeter for the whole block. Route-7's global route
was not traced, since its databases are not on this machine.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Global route
     - WNS before / after repair (ps)
     - TNS after (ns)
     - Wire (um)
     - Usage M2 / M3 / M4 / M5 / M6 / M7
   * - route-8 (flow of 46e2368)
     - 599 s, 16 extra rounds
     - -310.5 / -204.8
     - -110.9
     - 1,192,599
     - 62.8 / 49.4 / 58.3 / 28.8 / 39.3 / 8.0%
   * - g1: ``-critical_nets_percentage 10``
     - as route-8
     - -310.5 / (stopped)
     -
     - 1,192,599
     - as route-8
   * - g3: ``-resistance_aware``
     - 929 s, 16 extra rounds
     - -128.4 / -74.3
     - -34.7
     - 1,173,411
     - 59.0 / 43.1 / 53.4 / 23.2 / 46.3 / 17.3%
   * - g4: adjustments M2 0.40, M3 0.30, M4 0.25, M5-M7 0.10
     - 83 s, none
     - -143.0 / -91.3
     - -62.3
     - 1,103,367
     - 56.1 / 41.3 / 45.9 / 15.4 / 26.0 / 1.9% (of larger resources)

g1 gave the same route to the micron and the same slack, so the option
has no effect in this stage; a variant with both options (g2) matched g3
exactly and was stopped. g3's resistance-aware layer assignment moved wire
from M2 to M5 onto M6 and M7 and took 180 ps off the worst path before
repair; its repair then ended 130 ps better than route-8's, with 1,397
endpoints failing against 2,120. g4 shows that the held-back capacity
causes the detours too: with less held back the router needed no extra
round and routed 89,000 um less.

Decision
--------

``-resistance_aware`` is the flow's global-route option from 6d289e0
(``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk``, also used by the ECO's
global route). The layer adjustments stay: they were set so that the
detailed router converges in the dependency matrix (``runs/route-2.rst``,
``runs/signoff-1.rst``), and g4 has not been routed in detail. g3's
database is taken on through detailed route, ECO and sign-off as route-9.

What was not checked
--------------------

* The clock on g3's global route (insertion, skew) was not measured on its
  own; route-9 measures it on extracted parasitics.
* g3 and g4 together were not tried.
* No layout picture: placement and tree are route-8's (``route-8.png``).
