Trunk, hub and spine nets routed on M6 and M7
==============================================

On a global route the tree of the restarted closing run (``runs/route-3.rst``,
flow of d72fc26) reached the port registers at 448.9 ps at SS against
341.8 ps on the placement estimate, with a north spread of 119.4 ps. This
record finds where the difference arises, changes the global route so that
the long clock nets lie on the layers that the tree was built for, and
measures the same tree again. The tree itself is unchanged: every figure
here is from that run's ``4_1_cts.odb`` (variants ``grtx1`` to ``grtx3``,
before the tree's repair) or ``4_cts.odb`` (variant ``grtx4``, after it).
All are at the slow corner unless marked. None is from extracted wires or
a detailed route.

Where the time went
-------------------

``scripts/check_clock.tcl`` on a global route of ``4_1_cts.odb`` without
pin access (variant ``grtx1``, as in ``make tree-clock-check`` but without
the pin access step, which takes 19 minutes) read 468.6 ps. The global
route had put the 27 nets driven by the trunk, hub and spine buffers on M1
to M5 only: every guide of ``clock_hub_0_out`` to ``clock_hub_7_out`` lay
on M5 or below. The router gives all 1,062 clock nets one layer range
(``set_routing_layers -clock M4-M7``), and its layer assignment kept these
nets, which run 80 to 200 um, on M4 and M5, whose resistance is 20.3 and
19.3 ohm/um against 12.5 on M7 (the platform's layer RC). Their wire
delays, from the driver pin to the latest load pin:

.. list-table::
   :header-rows: 1

   * - Net
     - Bounding box (um)
     - Placement estimate (ps)
     - Global route (ps)
     - Global route, nets on M6-M7 (ps)
   * - ``clock_hub_0_out``
     - 204
     - 26.9
     - 106.4
     - 37.9
   * - ``clock_hub_3_out``
     - 189
     - 25.2
     - 63.3
     - 28.3
   * - ``clock_hub_6_out``
     - 171
     - 14.6
     - 74.2
     - 16.7
   * - ``clock_hub_1_out`` .. ``_7_out`` (other five)
     - 109 to 200
     - 14.1 to 24.7
     - 50.7 to 64.6
     - 16.2 to 27.4
   * - ``clock_spine_1_5_1_out``
     - 129
     - 17.6
     - 42.5
     - 19.0
   * - ``clock_spine_2_4_1_out``
     - 135
     - 18.9
     - 32.7
     - 20.4
   * - other 16 spine nets
     - 73 to 129
     - 6.0 to 17.7
     - 10.4 to 30.2
     - 6.7 to 21.2

Measured with an ad-hoc script on the arrivals of the timer; the last column
is variant ``grtx3`` below.

Two trials that did not serve
-----------------------------

* Marking every clock net but these 27 as signal nets and routing the
  clock on M6-M7: the router still found 1,062 clock nets (GRT-0019), so it
  takes its clock nets from the timer, not from the nets' signal type. With
  all 1,062 on M6-M7 it was still removing overflow after 27 of its 30
  extra iterations and was stopped (variant ``grtx2``). Leaf nets on M6
  and M7 would also need a via stack to every register's clock pin.
* The router has no layer range for single nets (its commands are
  ``set_routing_layers`` for all signal or all clock nets).

Change
------

``flow/route.tcl``, which the global route stage, the ECO stage and
``make tree-clock-check`` source before they route: after each full global
route, the nets driven by ``clock_trunk``, ``clock_hub_*`` and
``clock_spine_*`` are routed once more, alone, on ``CLOCK_UPPER_LAYERS``
(``M6-M7``, ``flow/config.mk``), and their routes replace the first ones:
the router's segments of every net are written, those of the 27 nets
replaced by their new ones and read back
(``write_global_route_segments``, ``read_global_route_segments``), so that
the timer, the repair and the incremental routes after it see them; the
guides that the second route stores with each of the 27 nets are what the
detailed router follows. The other nets keep the guides of the first route.
Incremental routes (``-start_incremental``, ``-end_incremental``) are left
as they are. The stage reports::

  [INFO FLW-0966] 27 trunk, hub and spine nets of the clock routed on M6-M7, guides on M1 M2 M3 M4 M5 M6 M7

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree and route
     - Insertion SS (ps)
     - North spread (ps)
     - East spread (ps)
     - Insertion FF (ps)
   * - Placement estimate (``runs/route-3.rst``)
     - 341.8
     - 42.2
     - 39.7
     - 222.7
   * - Global route with pin access, flow of d72fc26 (``runs/route-3.rst``)
     - 448.9
     - 119.4
     - not recorded
     - 315.9
   * - Global route without pin access (``grtx1``)
     - 468.6
     - 137.9
     - 86.5
     - 334.3
   * - Same, the 27 nets on M6-M7 (``grtx3``, trial script)
     - 368.8
     - 56.0
     - 52.0
     - 245.1
   * - ``make tree-clock-check`` with the change (``grtx4``, pin access,
       on ``4_cts.odb``)
     - **358.0**
     - 43.5
     - 42.9
     - 237.0

The north and east spreads are within sign-off's band (50.9 ps); insertion
is 8 ps over the limit. On ``grtx3`` the latest port register
(``u_dispatcher.u_dma_fifo.store_valid[0]``) is reached at 368.8 ps against
341.1 ps on the estimate; of the 27.7 ps, 13.5 are the hub net
``clock_hub_0_out`` (three spines from one hub, 204 um across, still 11 ps
over its estimate on M6-M7), 6.5 the leaf net to the register's pin
(7.5 ps of wire on the global route against 1.0 ps on the M7 estimate) and
the rest 1 to 2 ps a stage on the region tree.

The global route stage with the change on the closing run's ``4_cts.odb``
(``make grt FLOW_VARIANT=grtx4 NUM_CORES=3``, 40 minutes) kept the guides
on M6 or M7 for all 27 nets through its repair and incremental routes
(against 3 of 27 in the closing run's ``5_1_grt.odb``), without overflow.
Setup at global route, both on the same tree:

.. list-table::
   :header-rows: 1

   * - Global route
     - Worst setup before repair (ps)
     - After repair (ps)
     - Endpoints failing after repair
   * - Flow of d72fc26 (closing run, ``runs/route-4.rst``)
     - -239.1
     - -182.4
     - 2,595
   * - With the change (``grtx4``)
     - -203.8
     - -134.5
     - 2,574

A trial that did not serve: hubs by direction
---------------------------------------------

The hubs took the spines in region order, so that one hub's three spines
could leave in different directions. A trial gave each hub three spines
in the order of the angle at which they leave the hubs (variant ``clk6``,
the tree built again on the closing run's ``3_place.odb`` with
``make cts FLOW_VARIANT=clk6 NUM_CORES=2 REPAIR_TIMING=none``, then
``make tree-clock-check``, the change above included)::

  placement estimate:  latest 350.1 ps (341.8 in region order), north spread 50.4, east 53.4 ps
  global route:        latest 367.4 ps (358.0 in region order), north spread 57.2, east 56.6 ps

Balancing rose to a target of 343.8 ps against 333.7 ps in region order,
so the latest region came later, and both spreads left the band. The
change was not kept.

Open
----

* Insertion is 8 ps over at SS on the global route and has not been
  measured on a detailed route or extracted wires with this change; the
  closing run of ``runs/route-4.rst`` was routed before it.
* The detailed router's handling of these guides (M6 and M7 over the
  SRAMs, via stacks at the buffers) has not been seen.
* Next for the remaining 8 ps: the hub net of ``clock_hub_0`` (three
  spines, 204 um across; hubs grouped by direction did not help, above),
  for instance one hub for each of the latest regions' spines, and the leaf
  nets' wires, which the M7 estimate of the tree builder does not see.
