Clock wire estimate, gate height and bounded repair on the closing tree
======================================================================

The tree of ``runs/cts-3.rst`` was balanced on clock wires estimated as
M5. On the global route of ``w1`` the spines, which are routed on M5 to M7
at twice the width, read about 85 ps faster than that estimate, so the
balancing delayed the near regions by too much. Two changes followed, and
both were built on the placement of the closing run (``base`` at 95e158c,
the present RTL, setup -82.6 ps and TNS -44.2 ns at placement):

* ``CLOCK_WIRE_LAYER`` sets the layer whose resistance and capacitance the
  tree, its balancing, the repair after it and ``scripts/check_clock.tcl``
  give clock wires before routing. It is M7.
* ``CLOCK_GATE_LEVELS`` sets how many builder levels a clock gate is hung
  above its leaf after the tree, so that the gate's own delay (about
  100 ps at SS with 24 registers) stands in for buffers that the ungated
  registers beside it pass through.

Two levels
----------

With two levels the gates of the dependency matrix ended on their region's
first buffer. Region 1_2 became the latest region and set the target of the
balancing for all others::

  clock_region_1_2/Y (BUFx12f)                 29.7   697.4
  clkbuf_0_core_clk_region_1_2/Y (BUFx12)  78  208.2 fF  189.2 ps slew  87.9  785.3
  u_depcheck.g_ranges[21].u_range_gate.u_icg_copy6/GCLK (ICGx4)  20  119.6  904.9

  region balance pass 1: target 385.4 ps, regions from 229.4 ps, 63 delay buffers added

Inside region 1_2 the registers arrived from 254 to 409 ps, since an
ungated register there passed three buffers of fanout one. The gates went
back to one level (``CLOCK_GATE_LEVELS = 1``).

One level
---------

.. list-table::
   :header-rows: 1

   * - Build
     - Region means before balancing (ps)
     - Balancing target (ps)
     - Setup / hold after the tree (ps)
     - Setup TNS (ns)
   * - two levels
     - 229.4 to 385.4
     - 385.4
     - -179.3 / -124.8
     - -211.2
   * - one level
     - 241.3 to 368.7
     - 368.7
     - -167.9 / -96.3
     - -183.4

The latest regions are now the east ones (2_5 at 368.7 ps and 3_5 at
367.7 ps), at the end of the longest spines, and the matrix region 1_2
reads 362.2 ps. The shift-mode trees were lined up to the core registers
at 474 ps by 27 delay buffers.

Repair after the tree
---------------------

Setup repair on 25% of 2,922 failing endpoints had not ended after 35
minutes (555 iterations, the worst slack settled at -146 ps after the first
60), and on 5% of 2,779 after 20 minutes. The iteration bound
(``-max_iterations``) holds for each endpoint and not for the whole repair,
so ``TNS_END_PERCENT`` is now 0: repair works on the worst path and then
swaps threshold voltages. It took 436 s::

  final |  0 | 1499 | 13 | 0 | 5 | +0.0% | -127.673 | -74856.9 | -107673.5 | 2537 | u_depcheck.ready[8]
  [INFO RSZ-0051] Resized 1499 instances: 5 up, 0 up match, 0 down, 1494 VT

Hold repair found 9,948 endpoints under the 15 ps margin. Its total fell
from -35.8 ns to -13.8 ns in the first 3,262 buffers and then stayed there
while repair went on adding about 200 buffers a minute::

    iteration   buffers   hold TNS (ns)
         190       322       -34.02
        1190      1512       -19.59
        2190      2625       -14.01
        2790      3262       -13.78
        3790      4272       -13.78

Its worst endpoint did not move from -68 ps: ``scan_in[7]`` into the first
flip-flop of chain 7 (``u_allocator.pointer[102]``, region 0_5), whose
input delay is taken from a register clock in region 1_3, 83 ps earlier.
Hold repair is now bounded to 4% of the cells in buffers
(``HOLD_MAX_BUFFER_PERCENT``). At that bound it stops with an error
(``RSZ-0060``), which ended the first bounded run, so the flow now goes on
from it with the buffers placed.

Within the regions, ungated registers still run ahead of gated ones. The
worst hold path on the core clock after the tree links two scan flops of
the matrix (``g_ranges[29].length1_q[4]`` at 260.9 ps to
``g_ranges[1].length1_q[4]`` at 398.2 ps).

The second bounded run reached the bound at 3,783 buffers and went on. After
the repair and legalization (``4_cts.odb``, placement estimate, clock wires
as M7)::

  tns max -107407.0
  worst slack max -127.7
  worst slack min -68.2

Clock check on the same estimate (``scripts/check_clock.tcl``)::

  FAIL insertion/slow: 794 port registers, latest 376.1 ps at u_dispatcher.g_link[1].u_fifo.head_key_n[4]$_DFFE_PP_/CLK (at most 350)
  note spread/north/slow: 237 registers from 339.4 to 367.7 ps, spread 28.3 ps
  note spread/east/slow: 557 registers from 344.1 to 376.1 ps, spread 32.0 ps
  PASS insertion/fast: 794 port registers, latest 234.7 ps at u_dispatcher.g_link[1].u_fifo.head_key_n[4]$_DFFE_PP_/CLK (at most 350)

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS to the port registers (ps)
     - Estimate
   * - route-1 (``runs/signoff-1.rst``)
     - 404.5
     - extracted
   * - regions, ``runs/cts-2.rst``
     - 508.4
     - placement, 51 ohm/um
   * - gates split, ``runs/cts-3.rst``
     - 399
     - placement, M5
   * - this record, one gate level
     - 376.1
     - placement, M7

The east port registers set the insertion. They hang on the regions at the
end of the longest spines (five repeaters of 100 um from hubs beside the
PLL in the south-west corner), which the balancing makes the target of all
other regions. The north port registers arrive 8 ps earlier.

On the global route of the same database the slack fell to -259.2 ps
(setup) and -126.3 ps (hold) before repair, from -127.7 ps and -68.2 ps on
the placement estimate (``runs/route-2.rst``). The M7 figures suit the
spines, which are routed on M5 to M7 at twice the width, but the region
trees run on M4 and M5 at the normal width, so the estimate is optimistic
there and the balancing was done on arrivals that the routed clock does not
keep. Estimating the region nets and the spine nets on their own layers is
the next step for the tree; it has not been tried.

Not checked
-----------

The tree on extracted parasitics of a detailed route, the shift-mode trees
after routing, and the clock pin slew at TT.
