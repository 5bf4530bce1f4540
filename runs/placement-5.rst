Placement timing, attempts 4 to 6
=================================

Attempt 3 (``runs/rtl-timing-3.rst``) missed setup by 493 ps at global
placement, measured on unsized x1 scan flops before any repair, and the
floorplan attempt (``runs/floorplan-4.rst``) moved it by no more than the
spread between placements. Three variants of the flow were then run through
placement and its setup repair (``flow/place.tcl``, worst path only), each
from its own synthesis, with the power grid vias of M6 to M7 at a
0.34 um by 0.08 um pitch.

Variants
--------

``s1``
   RTL of b3029c2, synthesis with LVT, RVT and SLVT cells (16.7% SLVT).

``e1``
   As ``s1``, with a transfer register added after the east completion
   register, so that the completion crosses the macro row in a cycle of its
   own (13.1% SLVT).

``p1``
   RTL of b3029c2, synthesis with LVT and RVT only, and SLVT left to repair,
   as the plan states (0% SLVT after synthesis).

Results
-------

Slow corner, ideal clocks, ``estimate_parasitics -placement`` on each
database (``build/judge``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells after synthesis
     - Core (um)
     - WNS at global placement (ps)
     - TNS at global placement (ns)
     - WNS placed (ps)
     - TNS placed (ns)
   * - attempt 3
     - 83,810
     - 243.2 x 150.4
     - -493
     - -423
     - not run
     - not run
   * - ``s1``
     - 83,790
     - 254.4 x 157.4
     - -213
     - -170
     - -59
     - -18.2
   * - ``e1``
     - 83,669
     - 254.9 x 157.7
     - -153
     - -75
     - -41
     - -2.8
   * - ``p1``
     - 83,810
     - 254.4 x 157.4
     - -387
     - -282
     - -55
     - -5.7

Worst endpoints of ``p1`` once placed::

  -55    42 u_depcheck.g_copy[*].out_end_q[*]
  -51     9 u_depcheck.admit_out_end[*]
  -48    22 u_dispatcher.e3_match[*]
  -45    32 u_depcheck.ready[*]
  -43     4 u_dispatcher.credit_none_q[*]
  -38    21 u_depcheck.e2_entry[*]

Most of the gain over attempt 3 comes from sizing and the repair that the
earlier measurement left out, and from faster cells on the completion path.
The transfer register of ``e1`` gained a further 14 to 18 ps and cut TNS by
half or more, but it adds a cycle to every wake-up: the bench measured 7
cycles for one task, a loop of 73 cycles and 0.438 tasks a cycle, and four
tasks woken at once took 10 cycles, which fails ``+test=wakeup`` against
the specification's 9. It was not kept. ``p1`` follows the plan's use of
SLVT and reached the same worst slack as ``s1`` with a third of its total
negative slack, so it was taken on to the clock tree. All three variants
pass the placement checks, and all are within 8 ps of the -51 ps bound at
placement, which ``p1`` misses by 4 ps.

Placement picture
-----------------

.. image:: placement-5.png

Registers by unit of ``p1`` (``scripts/placement_map.tcl`` and
``scripts/placement_map.py`` on ``3_place.odb``), coloured as in
``runs/rtl-timing-3.rst``.
