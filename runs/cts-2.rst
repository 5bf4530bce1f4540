Clock tree by regions and spines
================================

The tree of ``runs/route-1.rst`` (variant ``p1``) spread ``core_clk`` over
154 to 407 ps and gave -178 ps of setup and -226.5 ps of hold after it. Its
reports showed three causes. The tree builder moved the clock mux from
beside the PLL to the tree's root at the die centre, so ``CLKOUT`` drove
about 160 um of wire on its own, which the placement estimate does not see.
The H-tree hung leaf buffers up to 100 um from their parents where sinks are
sparse or pressed against the SRAM rows, above all in the strip of north
port registers above the intake queue SRAMs. And balancing put two or three
buffers in series above the register tree to match the gated subtrees.

Seven trees were built on the placement of ``p1`` (``make cts``, 3
threads). Each was judged by the tree step's latency report, the setup and
hold after the tree from ``flow/cts_repair.tcl`` and
``scripts/check_clock.tcl``, all with the flow's placement parasitics.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change, from what the run before showed
     - Latency (ps)
     - Setup / hold after the tree (ps)
     - Insertion, slow (fast) (ps)
     - Spread north / east (ps)
   * - ``p1``
     - route-1 tree, mux moved by the builder
     - 154-407
     - -178.0 / -226.5
     - 462.1 (325.4)
     - 122.1 / 50.4
   * - ``c1``
     - mux held beside ``CLKOUT``, trunk of four BUFx16f to the centre
     - 224-530
     - -190.9 / -383.8
     - not run
     -
   * - ``c2``
     - trunk of two BUFx24, builder's unbalance ratio 0.8
     - 206-483
     - -227.5 / -367.0
     - not run
     -
   * - ``c3``
     - the north strip on a subtree of its own, clusters of 40 within 60 um
     - 223-513
     - -213.0 / -354.8
     - 612.5 (438.9)
     - 117.2 / 89.6
   * - ``c5``
     - trunk of three BUFx12f every 55 um, clusters of 30 within 40 um,
       clock gates in fours within 30 um
     - 210-511
     - -224.2 / -366.2
     - 572.4 (400.2)
     - 94.5 / 105.1
   * - ``c6``
     - 19 regions, each fed by a spine of repeaters from hubs beside the mux,
       the builder making only each region's tree; regions balanced after
       the tree; delay on the scan_clk inputs of the register and reference
       muxes
     - 245-549
     - -142.9 / -115.1
     - 508.4 (342.7)
     - 23.3 / 51.7
   * - ``c7``
     - ``c6`` with clusters of 40 within 50 um
     - 229-549
     - -148.4 / -110.8
     - 516.1 (366.3)
     - 24.0 / 105.3

The trunk alone cost more than the unbuffered wire it replaced, because the
gated subtrees still set the target and the deepest of them lie west of the
centre. ``c6`` splits the core into columns of 42 um and rows between the
SRAM rows, so that the north strip forms regions of its own, and runs one
spine from hubs beside the mux to each region's root, east and then north.
The builder balances each region's gated and ungated registers, and
``flow/clock.tcl`` then puts delay buffers in front of the early regions'
roots until their mean arrival meets the latest (region means within
11 ps). In shift mode the register and reference trees were 370 ps ahead
of the core tree; 20 and 21 BUFx2 on their muxes' scan_clk inputs bring
them to within 3 ps of it. ``c6`` is the flow's tree from this run on, and
``c8``, built from the committed files, repeats its figures::

  FAIL insertion/slow: 793 port registers, latest 508.4 ps at u_dispatcher.g_link[0].u_fifo.out_valid$_SDFF_PP0_/CLK (at most 350)
  note spread/north/slow: 240 registers from 473.4 to 496.7 ps, spread 23.3 ps
  note spread/east/slow: 553 registers from 456.7 to 508.4 ps, spread 51.7 ps
  PASS insertion/fast: 793 port registers, latest 342.7 ps at u_dispatcher.g_link[0].u_fifo.out_valid$_SDFF_PP0_/CLK (at most 350)

Setup after the tree improved by 35 ps and hold by 111 ps over ``p1``, but
the total negative setup slack grew from -73.4 to -101.5 ns. The
plan's single trunk to the die centre is replaced by the spines, since the
clock gates lie west of the centre.

What limits the insertion
-------------------------

The latest region is in the north strip, where the gated place registers
of the intake sit behind their clock gates, 283 ps below the region root::

  clock_region_3_2 259.1 -> clkbuf_0 296.3 -> clkbuf_1_1__f 325.5 -> g_place[0].u_icg 376.6
  -> clkbuf_0_place_clk 436.5 -> clkbuf_2_0_0 480.9 -> clkbuf_4_1__f 532.9

The clock gates' own pins arrive 215 ps before the registers that feed
their enables (setup skew: 490.4 ps at ``u_intake.input_carrier[0]``,
275.8 ps at ``g_place[0].u_icg/CLK``). All these figures charge every clock
wire at the platform's 51 ohm/um, while M5 to M7 have 12 to 19 ohm/um, so
the insertion on extracted parasitics is expected to be lower; it has not
been measured on a routed database of this tree.

Not checked
-----------

Global and detailed routing of this tree, timing on extracted parasitics,
and the clock check's bad case on this tree. The region balancing uses the
placement estimate, which can differ from the routed clock wires.
