Clock-gate copies bounded by span
=================================

Sign-off of route-4 and route-5 read 105.5 and 105.9 ps of clock pin slew at
TT against the limit of 60 ps, at about 740 of the 14,941 register clock
pins. This record finds the nets that carry it and tries a bound on the
registers that one clock-gate copy may clock. Every variant starts from the
placement of the closing run route-6 (``3_place.odb``, flow of 3d6e966,
identical to route-5's) and builds only the tree stage, at 3 threads
(variants ``ctsA`` to ``ctsF``, built with ``make do-4_1_cts`` and the
settings below). None of them was taken further than a global route of the
tree.

Where the slew is
-----------------

The TT libraries were read over each tree with the placement estimate of
the flow (clock wires as M7), and the slew at every register clock pin was
grouped by the net that drives it, with an ad-hoc script. On the tree of
route-6, 662 pins read over 60 ps. Every one of them hangs on a copy of a
clock gate (``ICGx4``), and the worst nets are those of the PE records,
whose registers sit beside their readers::

   96.5 ps  over  21  terms  22  hpwl   99.4 um  u_pe_table.g_record[23].end_clk  <- ICGx4
   90.3 ps  over  21  terms  22  hpwl   89.1 um  u_pe_table.g_record[16].end_clk  <- ICGx4
   75.2 ps  over  16  terms  17  hpwl   66.6 um  u_depcheck.g_copy[1].copy_clk_copy5  <- ICGx4
   74.5 ps  over  24  terms  25  hpwl   62.4 um  u_depcheck.g_ranges[24].range_clk_copy7  <- ICGx4

A gate with up to 24 registers is not split at all (``CLOCK_GATE_FANOUT``),
however far apart they lie, so one ``ICGx4`` drives 22 clock pins over up
to 99 um of wire. The same nets cause the worst hold: the range registers
under ``g_ranges[1].u_range_gate.u_icg_copy7`` are clocked 66.6 ps after
the gate's input at FF, about 80 ps after their neighbours in the scan
chain on another copy, which set the -52.8 ps hold miss at the tree stage.

The bound
---------

``flow/clock.tcl`` now adds copies to a gate until no group's pin box is
wider than ``CLOCK_GATE_SPAN_UM`` (half perimeter), on top of the fanout
bound. The default is 0 (no bound), so the flow runs as in route-6 until a
routed run has taken the bound.

.. list-table:: Tree stage (``4_1_cts.odb``), placement estimate, before repair
   :header-rows: 1

   * - Variant
     - Fanout, span (um)
     - Gate copies
     - Latency target (ps)
     - TT clock pin slew, worst (ps)
     - Pins over 60 ps
     - FF hold WNS (ps)
   * - route-6 tree
     - 24, none
     - 362
     - 333.7
     - 96.5
     - 662
     - -78.4
   * - ``ctsA``
     - 12, none
     - 865
     - 346.0
     - 81.8
     - 12
     - -61.9
   * - ``ctsB``
     - 16, none
     - 608
     - 345.3
     - 66.5
     - 13
     - -62.1
   * - ``ctsC``
     - 24, 40
     - 534
     - 335.2
     - 67.1
     - 44
     - -65.2
   * - ``ctsD``
     - 16, 40
     - 699
     - 345.3
     - 64.5
     - 10
     - -62.1
   * - ``ctsE``
     - 24, 30
     - 904
     - 334.5
     - 64.4
     - 15
     - -72.5
   * - ``ctsF``
     - 20, 35
     - 713
     - 333.5
     - 51.2
     - 0
     - -67.8

A lower fanout alone (``ctsA``, ``ctsB``, ``ctsD``) raised the latency of
the north region 3_4 by about 12 ps, which the 350 ps insertion limit cannot
afford. ``ctsF`` kept the target of the route-6 tree and cleared every pin.

``ctsF`` on a routed tree
-------------------------

``ctsF`` and the route-6 tree were repaired (``make cts-repair``) and
measured on a global route of the tree (``make tree-clock-check``), whose
parasitics read the same worst pin as sign-off did on route-5 (105.9 ps on
``u_pe_table.g_record[24].end_clk``):

.. list-table:: After the tree's repair, global route of the tree
   :header-rows: 1

   * - Figure
     - route-6 tree
     - ``ctsF``
   * - TT clock pin slew, worst (ps)
     - 106.8
     - 55.0
   * - Register clock pins over 60 ps
     - 956
     - 0
   * - Insertion to port registers, SS (ps, ``scripts/check_clock.tcl``)
     - 358.0
     - 356.5
   * - Insertion, FF (ps)
     - 237.0
     - 233.4
   * - East port-register spread, SS (ps)
     - 42.9
     - 49.2
   * - Setup WNS after repair, SS (ps)
     - -100.4
     - -119.9
   * - Hold WNS after repair (ps)
     - -82.5
     - -68.4

The tree's global route reads about 11 ps over the extracted insertion of a
finished layout (358.0 here against 346.7 ps on route-5), so ``ctsF`` is
expected near 345 ps. Its setup after repair is 19.5 ps worse, on the same
path family in ``u_depcheck``, which varies by that much between placements
of one RTL (``runs/placement-5.rst``). The clock gate inputs still see
slew over 60 ps (685 pins), where the tree builder hangs up to 56 gates on
one net, but those are not register pins.

The bound in a closing run
--------------------------

``make signoff NUM_CORES=12`` was started from a clean clone at a99267c,
which made the bound the default, and stopped after its global route,
since setup there was far worse than route-6's at the same stage. The two
global-routed databases (``5_1_grt.odb``) were read again with
``estimate_parasitics -global_routing``:

.. list-table:: After the global route's repair, SS
   :header-rows: 1

   * - Figure
     - route-6
     - bound (a99267c)
   * - Setup WNS before the stage's repair (ps)
     - -203.8
     - -270.9
   * - Setup WNS after it (ps)
     - -134.5
     - -203.3
   * - Setup TNS after it (ns)
     - -117.0
     - -141.4
   * - Clock gates
     - 362
     - 826
   * - Most gate clock inputs on one net
     - 56
     - 105 (``clknet_0_core_clk_region_1_1``, 82.5 um wide)

The cause is in how the gates go back on the tree. The tree builder takes
each gate for a register, and the flow then raises each gate one level
above its leaf. With 826 gates, the builder's tree for the dependency
matrix's regions is shallow over the gates, so one level up is the
region's first net: 105 gates on one net in region 1_1 and 93 in region
1_0. Their clock inputs see slow edges. On the worst path, 272.5 ps lie
between the output of the region's first buffer, a ``BUFx24`` with 113
loads over 82.5 um, and the output of the gate
``u_depcheck.g_copy[0].u_copy_gate.u_icg_copy13`` (9 registers within
10 um of it), which launches its registers at 490 ps against about 350 ps
for their neighbours. The report prints no input pins, so the split
between the net and the gate is not in it; on the same tree before repair
no gate took over 85 ps from CLK to GCLK, while the latest gate clock
input arrived at 409.5 ps (next section), so most of it is the net::

  Startpoint: u_depcheck.g_copy[0].out_end_q[6]$_DFF_P_
  Endpoint: u_depcheck.ready[25]$_SDFF_PP0_
       1   20.4  160.7 ^ clock_region_1_1/Y (BUFx12f_ASAP7_75t_L)
     113   55.7  216.4 ^ clkbuf_0_core_clk_region_1_1/Y (BUFx24_ASAP7_75t_L)
       9  272.5  488.8 ^ u_depcheck.g_copy[0].u_copy_gate.u_icg_copy13/GCLK (ICGx4_ASAP7_75t_L)
               -203.5   slack (VIOLATED)

So the bound trades the register pins' slew for the gates' own input slew,
which the tree stage's estimate did not show (19.5 ps of setup there,
68.8 ps on the global route). The bound stays off by default.

Gates on one net bounded too (``ctsG``)
---------------------------------------

``flow/clock.tcl`` now takes ``CLOCK_GATE_NET_GATES``: a gate is not
raised onto a net that has that many raised gates already, and stays on
its leaf (0, the default, is no bound). ``ctsG`` is the bound of ``ctsF``
with 24 gates a net, built on route-6's placement at 3 and 4 threads
(``make -C $FLOW_HOME ... do-4_1_cts``, then ``make cts-repair`` and
``make grt`` with ``FLOW_VARIANT=ctsG``). Of its 826 gates, 565 were raised
and 261 held on their leaves::

  [INFO FLW-0957] 826 clock gates back on their registers, raised by 565 tree levels in all, 261 held below a net with 24 raised gates

On a global route of each tree before any repair (``4_1_cts.odb``, an
ad-hoc script), the latest gate clock input came from 409.5 ps down to
325.2 ps and the slowest gate from 84.9 to 60.9 ps CLK to GCLK. Through the
flow's own stages:

.. list-table:: Setup at SS on the estimate of each stage
   :header-rows: 1

   * - Stage
     - route-6 tree
     - bound (a99267c)
     - ``ctsG``
   * - After the tree's repair (ps)
     - -100.4
     - not read
     - -117.8
   * - Global route, before its repair (ps)
     - -203.8
     - -270.9
     - -228.3
   * - Global route, after its repair (ps)
     - -134.5
     - -203.3
     - -170.6
   * - TNS after it (ns)
     - -117.0
     - -141.4
     - -127.6

Bounding the gates on one net wins back about half of what the copies'
bound cost (32.7 of 68.8 ps), so the crowded nets are one cause and not
the only one. The held gates stay on their leaves, where their registers
arrive one gate delay later than their neighbours. The TT clock pin slew
of ``ctsG`` was not measured, and it was not routed.

What is open
------------

The clock pin slew at TT stays open after two attempts. The next attempt
must bound the gates hung on one net as well as the registers on one gate:
gates raised onto a net that already holds more than a few of them need a
buffer level of their own, or stay on their leaf with that leaf's delay
balanced. Both are changes to ``flow/clock.tcl``, to be judged at the
global route, where this one failed.
