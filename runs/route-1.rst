First pass through the clock tree and routing
=============================================

The placed design of ``runs/placement-5.rst`` (variant ``p1``, RTL of
b3029c2) was taken through the clock tree and global routing, and detailed
routing was started with setup and hold known to fail after the tree, to
reach a first sign-off of the whole layout. Detailed routing did not finish
within the session, so no final database, GDS or full ``signoff`` run exists
yet. Thread counts: placement 5, clock tree 12, global route 13, detailed
route 12.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - Clock tree (``4_1_cts``)
     - balanced over the gated subtrees (23 delay buffers), 18 SRAM clock
       buffers, latency 154 to 407 ps at SS
     - 4 min
   * - Repair after the tree (``4_2_cts_repair``)
     - setup repair at 5% of the 2,101 failing endpoints went from -178 to
       -92 ps in 20 minutes and was stopped. The route went on from the tree
       as built, legalized in a session with ``REPAIR_TIMING = none``
     - 3 min
   * - Global route (``5_1_grt``)
     - no overflow, 996,171 um of wire, no antenna violation
     - 12 min
   * - Detailed route (``5_2_route``)
     - first pass 47 min with 40,731 violations, second pass 61 min with
       7,903; peak 36.8 GB. Stopped with the session in its third pass
     - over 110 min

Global route use by layer::

  M2   48.57%     M5   10.48%
  M3   37.48%     M6   21.27%
  M4   40.11%     M7    0.23%

Timing at global route (``estimate_parasitics -global_routing``, both
corners loaded)::

  tns max -105809.9
  worst slack max -180.7
  worst slack min -206.9

and 54 slew violations of up to 14 ps over the 320 ps limit.

Clock tree
----------

``scripts/check_clock.tcl`` on ``4_cts.odb``::

  FAIL insertion/slow: 793 port registers, latest 462.1 ps at u_intake.input_data[85]$_DFF_P_/CLK (at most 350)
  note spread/north/slow: 240 registers from 340.0 to 462.1 ps, spread 122.1 ps
  note spread/east/slow: 553 registers from 338.6 to 389.1 ps, spread 50.4 ps
  PASS insertion/fast: 793 port registers, latest 325.4 ps at u_intake.input_data[85]$_DFF_P_/CLK (at most 350)

Setup skew after the tree, from the repair session::

  Clock core_clk
    438.5 source latency u_intake.input_carrier[0]$_DFF_P_/CLK ^
   -179.2 target latency u_intake.g_carrier[2].g_place[1].u_place_gate.u_icg/CLK ^
  Clock scan_clk
    516.4 source latency u_core_regs.stat_data[12]$_SDFFE_PP0P_/CLK ^
   -222.0 target latency u_regport.stale_completions[12]$_SDFFE_PP0P_/CLK ^

Balancing the gated subtrees moves the clock gates' own pins early, so
paths into their enables lose up to 260 ps. In shift mode the core, register
and reference trees meet on ``scan_clk`` about 300 ps apart. Hold fails at
10,938 endpoints (-226.5 ps), the worst at the input of a synchronizer in
the core domain fed from the register domain. A trial hold repair on a copy
of the tree (variant ``p1h``) inserted 4,384 buffers in 30 minutes and
halved the total hold slack (-102.5 to -47.7 ns) without moving the worst
path, and was stopped.

Without balancing (``-no_insertion_delay``, variant ``s1``) the tree gave
408.7 ps of insertion, -243 ps of setup and -180 ps of hold, with 260 ps
between the two registers of its worst setup pair. Before this pass the timer in
the tree builder's session found no ``core_clk`` path after the constraints
were read again, so that repair reported no setup violation. Repair now runs
in a session of its own (``flow/cts_repair.tcl``).

Next pass
---------

* A trunk of its own from the clock mux to the die centre on M6 and M7,
  which the router leaves empty, and a tree whose gated subtrees are
  balanced at the gates' outputs rather than by moving the gates early.
* Balance the core, register and reference trees against each other for
  shift, or repair hold on the shift paths between them.
* Detailed routing took 47 and 61 minutes for its first two passes
  (40,731 and 7,903 violations) with M2 to M4 carrying most of the wire. Larger global-route adjustments on M2 and
  M3 move wire to M5 to M7, and a bounded number of router passes keeps a
  run inside a session.
* Restart from ``5_1_grt.odb`` only once timing at global route is near
  the bound.

Layout picture
--------------

.. image:: route-1.png

Cells of ``5_1_grt.odb`` by unit (``scripts/placement_map.tcl`` and
``scripts/placement_map.py``), coloured as in ``runs/rtl-timing-3.rst``.
