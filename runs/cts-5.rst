Trunk buffer, longer spine segments and crowded gate drivers
============================================================

The tree of ``runs/cts-4.rst`` reached the port registers at 376.1 ps on the
placement estimate, against the 350 ps limit. This record takes the clock
path of the latest port register apart stage by stage, removes the excess
where it arises, and builds the tree again in variant ``clk1`` on the
placement of the closing run (``base`` at 0aa4e2e, whose clock flow was
unchanged up to this record). All figures are at the slow corner unless
marked, with placement parasitics and clock wires estimated as M7, as
``scripts/check_clock.tcl`` sets them up. None is from extracted wires.

Where the time went
-------------------

On the closing run's ``4_1_cts.odb`` the latest port register
(``u_dispatcher.g_link[1].u_fifo.head_key_n[4]``, region ``2_5``) was
reached at 375.5 ps::

  driver                          cell        loads  wire (um)  stage (ps)  at load (ps)  slew (ps)
  u_core_clk_mux.u_mux/Y          AO22x2_SL       8        3.4        63.1          63.1      109.6
  clock_hub_1/Y                   BUFx24          3       83.6        59.1         122.2       39.0
  clock_spine_2_5_1/Y             BUFx16f         1       75.2        38.4         160.6       29.6
  clock_spine_2_5_2/Y             BUFx16f         1       74.6        35.8         196.4       29.1
  clock_spine_2_5_3/Y             BUFx16f         1       76.4        36.0         232.3       29.8
  clock_region_2_5/Y              BUFx12f         1        5.6        22.0         254.4        9.0
  clkbuf_0_core_clk_region_2_5/Y  BUFx12          4       38.3        30.1         284.5       21.5
  clkbuf_2_0__f_..._region_2_5/Y  BUFx12         10       55.4        46.6         331.0       44.8
  clkbuf_leaf_30_..._region_2_5/Y BUFx12         30       13.7        44.5         375.5       29.3

Three segments exceed the budget of the specification (clock tree). The
mux drives the inputs of all eight hubs (18.6 fF), so it takes 63 ps and
hands the hubs 110 ps of slew, which costs the hub another 14 ps over its
own budget. The spine from the hubs to the root of region ``2_5`` is
302 um long, and a repeater for every started 100 um gave it three
repeaters where the budget counts two. The region tree below its root is
within 4 ps of its budget.

The east regions were not the only late ones. Before balancing, region
``1_2`` (the dependency matrix) read 362.2 ps, ``2_4`` 358.0 ps and ``0_5``
357.8 ps, so a faster east spine alone would have left the target near
362 ps. In the gated regions a clock gate raised one level shares the
builder's level net with the leaf buffers there, and a ``BUFx12`` there
drove 38 to 69 loads in 77 to 119 ps::

  clkbuf_1_0__f_core_clk_region_1_2/Y  BUFx12  55 loads  95.1 ps
  u_depcheck.g_ranges[21].u_range_gate.u_icg_copy6/GCLK  ICGx4  20 loads  83.7 ps  (389.3)

Changes
-------

``flow/clock.tcl`` and the clock variables of ``flow/config.mk``:

* The mux drives one trunk buffer (``CLOCK_TRUNK_CELL``, ``BUFx24``)
  beside the hubs, and the trunk drives the hubs.
* ``CLOCK_SPINE_STEP_UM`` is 140, so the spines of 300 to 335 um (regions
  ``2_5`` and ``3_5``) have two repeaters and those of 215 to 290 um one or
  two, with 18 repeaters in all instead of 30.
* After the gates are raised, a builder buffer with more than
  ``CLOCK_CROWDED_LOADS`` (30) loads becomes ``CLOCK_CROWDED_CELL``
  (``BUFx24``). Ten buffers were changed.
* Region balancing counts delay buffers at each region's own delay per
  buffer from the pass before, and at 30 ps for a region without a chain,
  and rounds down. In a trial with the earlier rounding on the closing
  run's tree, region ``2_5``, 13.8 ps short of the target, got one buffer
  and ended 9.1 ps above it.

A first build also took out every builder buffer that drove only one other
buffer (the ``clkbuf_regs_*`` buffers in front of the register trees of
regions with gates). It reached 340.7 ps, but the ungated port registers of
the north regions lost that buffer's 23 to 25 ps against the gated
registers that set their region means, and the north spread grew from 28.3
to 55.6 ps. That step was dropped.

Results
-------

Built with ``make cts FLOW_VARIANT=clk1 NUM_CORES=3 REPAIR_TIMING=none``
(tree, design repair and legalization, clock check), then
``make cts-repair FLOW_VARIANT=clk1 NUM_CORES=3 REPAIR_TIMING=setup``::

  [INFO FLW-0948] 18 spine repeaters of BUFx16f_ASAP7_75t_L every 140 um
  [INFO FLW-0959] 10 tree buffers with more than 30 loads made BUFx24_ASAP7_75t_L
  [INFO FLW-0949] region balance pass 1: target 334.2 ps, regions from 224.5 ps, 25 delay buffers added
  [INFO FLW-0949] region balance pass 2: target 334.2 ps, regions from 286.5 ps, 13 delay buffers added
  [INFO FLW-0949] region balance pass 3: target 334.2 ps, regions from 315.0 ps, 0 delay buffers added

  PASS insertion/slow: 794 port registers, latest 342.7 ps at u_retire.arrive_valid[0]$_SDFF_PP0_/CLK (at most 350)
  note spread/north/slow: 237 registers from 300.1 to 336.8 ps, spread 36.7 ps
  note spread/east/slow: 557 registers from 305.5 to 342.7 ps, spread 37.3 ps
  PASS insertion/fast: 794 port registers, latest 223.1 ps at u_retire.arrive_valid[0]$_SDFF_PP0_/CLK (at most 350)
  note spread/north/fast: 237 registers from 188.2 to 218.9 ps, spread 30.7 ps
  note spread/east/fast: 557 registers from 193.0 to 223.1 ps, spread 30.1 ps

The latest port register is now in region ``2_4``, whose spine of 272 um
has one repeater over a 135 um segment (58 ps), behind a hub that drives
205 um of first segments (59 ps). Segments against the budget, in ps, on
the tree's own database before repair:

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget
     - Before, ``head_key_n[4]`` (``2_5``)
     - After, ``head_key_n[4]`` (``2_5``)
     - After, ``arrive_valid[0]`` (``2_4``)
   * - Clock mux
     - 45
     - 63.1
     - 24.2
     - 24.2
   * - Trunk buffer
     -
     -
     - 36.9
     - 36.9
   * - Hub and first segment
     - 45
     - 59.1
     - 45.2
     - 58.8
   * - Spine repeaters
     - 90
     - 110.2 (three)
     - 88.0 (two)
     - 58.2 (one)
   * - Balancing delay
     -
     - 0
     - 0
     - 0
   * - Region root and builder root
     - 60
     - 52.1
     - 54.8
     - 83.2 (with ``clkbuf_regs_4``)
   * - Builder level and leaf
     - 80
     - 91.1
     - 91.1
     - 81.8
   * - Total
     - 320
     - 375.5
     - 340.2
     - 343.2

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base`` (``runs/cts-4.rst``)
     - ``clk1``
   * - Region means before balancing (ps)
     - 241.3 to 368.7
     - 224.5 to 334.2
   * - Balancing target (ps), latest region
     - 368.7, ``2_5``
     - 334.2, ``3_5``
   * - Delay buffers in front of region roots
     - 47
     - 38
   * - Region means after balancing (ps)
     - 357.2 to 371.6
     - 314.0 to 333.1
   * - Insertion to port registers, slow (fast) (ps)
     - 376.1 (234.7)
     - 342.7 (223.1)
   * - Port register spread north / east, slow (ps)
     - 28.3 / 32.0
     - 36.7 / 37.3
   * - Core registers in shift mode (ps)
     - 474.1
     - 438.0
   * - Setup / hold after the tree (ps)
     - -167.9 / -96.3
     - -162.1 / -103.4
   * - Setup TNS after the tree (ns)
     - -183.4
     - -145.5
   * - Setup after setup repair (ps), TNS (ns)
     - -127.7, -107.7
     - -115.9, -119.8
   * - Hold after hold repair (ps)
     - -68.2
     - not run
   * - Setup skew, ``report_clock_skew`` (ps)
     - 176.5
     - 150.9
   * - Worst register clock pin slew (ps)
     - 123.8
     - 123.5

The slack figures are from ``flow/cts_repair.tcl``. The region means of
``base`` after balancing and the clock pin slew were measured on the tree
databases with the functional constraints. The worst clock pin slew is at
``u_pe_table.g_record[23].end_q[0]``, a register behind one of the
``u_pe_table`` clock gates, and is the same in both trees.

The port register spread grew because balancing now stops short of the
target rather than above it. Region ``3_3`` ended 20 ps under the target
with no delay buffer, since the first buffer would have taken about 30 ps,
and its port registers arrive from 302 ps. The setup repair ran 40
iterations as before and then resized 1,949 cells, 1,940 of them by
threshold voltage (1,499 and 1,494 in ``base``). Its worst slack ended
11.8 ps better, and its total 12.1 ns worse.

Not checked
-----------

Hold repair after the tree (bounded at 4% buffers, about two hours in
``base``) was not run, so hold stands at -103.4 ps before repair. The tree
was neither routed nor extracted, and the spines are now routed over
longer segments, so the margin of 7.3 ps on the placement estimate is not
a sign-off figure. The port register spread was not checked against
sign-off's band, nor the clock pin slew at the typical corner, where
sign-off allows 60 ps. The shift-mode trees were lined up again by the
flow (reference tree at 428.2 ps against 438.0 ps for the core) but not
timed after routing.
