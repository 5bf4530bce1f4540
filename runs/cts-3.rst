Clock gates, spines and the insertion budget
============================================

The region tree of ``runs/cts-2.rst`` put the latest region at 508.4 ps on
the placement estimate, with the gated intake registers 283 ps below their
region root. Its estimate charged every clock wire at the platform's
51 ohm/um. This record follows the tree through five builds on the
placement of ``q1`` (the frozen RTL through the present synthesis) and one
on ``w1`` (the five-stage wake-up pipeline), each judged by the region
arrivals on the tree's own database (``estimate_parasitics -placement``
with clock wires as M5, 19.3 ohm/um), the clock path of the latest register
of each region, and the slack after the tree (``flow/cts_repair.tcl``
before repair).

What the first build showed
---------------------------

A clock gate of the RTL drove up to 207 registers over as much as
130 x 100 um (``u_depcheck.u_admit_gate``, the 32 range gates with 149
registers each over about 110 x 65 um, the intake place and stage gates
with 128). The builder hung a root and a leaf level below each gate, and
then put up to three delay buffers in series in front of the ungated
registers beside it to match::

  clock_region_3_2(BUFx12f) 263.6 -> delaybuf_0 287.2 -> delaybuf_1 310.8 -> delaybuf_2 334.4
    -> clkbuf_regs_1 357.9 -> clkbuf_0 394.1 -> clkbuf_3_7__f 435.3
  clock_region_0_3(BUFx12f) 260.4 -> clkbuf_0 287.4 -> clkbuf_1_0__f 318.3 -> clkbuf_leaf_0 352.3
    -> u_record_gate.u_icg_copy1(ICGx4) 377.5 -> clkbuf_0 402.4 -> clkbuf_1_0__f 431.8

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Change, from what the build before showed
     - Region means (ps)
     - Setup / hold after the tree (ps)
     - Setup TNS (ns)
   * - ``q1``
     - gates split into copies of at most 24 registers, clock wires
       estimated as M5, hub and spine nets at twice the width and spacing
     - 253 to 417
     - -162.4 / -97.2
     - -101.5
   * - ``q1b``
     - every gate ``ICGx4``, hubs drive the first spine segment, repeaters
       ``BUFx16f`` every 100 um in place of ``BUFx12f`` every 60 um
     - 271 to 417
     - -154.1 / -109.8
     - -93.1
   * - ``q1c``
     - the gates' nets left out of the builder's nets
       (``set_cts_config -skip_nets``), which the builder ignored
     - 271 to 416
     - -154.1 / -98.5
     - -101.7
   * - ``q1d``
     - the builder's buffers below every gate and its delay chains removed
       after the tree
     - 245 to 400
     - -169.2 / -107.0
     - -86.2
   * - ``w1``
     - the gates' registers taken off the tree while it is built, so that
       the builder takes each gate for a register, and each gate moved one
       level above its leaf afterwards
     - 258 to 399 before balancing, 388 to 408 after
     - -193.6 / -102.6
     - -118.6

``w1`` is a different netlist placed at a lower density (-107.9 ps and
-40.8 ns with ideal clocks, against -90.6 ps and -26.8 ns for ``q1``), so
its slack is not comparable with the ``q1`` builds. ``q1d`` gave the
lowest total negative slack of those, but with the delay chains
gone the ungated registers of a region arrived up to 130 ps ahead of the
gated ones (``u_dispatcher.e3_in1_used`` at 309 ps against
``u_depcheck.g_ranges[3].in1_used_q`` at 439 ps), which the balancing of
region means cannot see. ``w1`` keeps every gate with its own group and
arrives within 20 ps between region means. Its gates are still slow:
an ``ICGx4`` driving 24 registers over up to 40 um takes about 100 ps at
the slow corner, against 35 ps for the leaf buffer that it stands in for,
so within a region the gated registers arrive up to 65 ps after the ungated
ones (region ``1_2``: 289 to 416 ps).

The split gates add 362 cells. The insertion is now set by the east
column, whose spine runs up to 310 um from the hubs::

  u_core_clk_mux.u_mux 60.6 -> clock_hub_1 111.0 -> clock_spine_2_5_1 160.0 -> clock_spine_2_5_2 202.7
    -> clock_spine_2_5_3 245.1 -> clock_region_2_5 ... 399

Against the budget of the specification (clock tree), the mux takes 61 ps
against 45, because it drives eight hubs, and the spine's three repeaters
134 ps against 90 on the M5 estimate. The hub and spine nets are routed at
twice the width and spacing on M5 to M7, which the placement estimate does
not model.

Not checked
-----------

The tree on a routed clock: global routing of ``w1`` measures it next. The
insertion on extracted parasitics (``scripts/check_clock.tcl``) waits on a
route. Smaller groups or a stronger gate for the gated registers, a second
hub beside the east spines, and fewer hubs on the mux were not tried.
