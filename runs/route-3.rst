Detailed route of the closing run and the clock spine rule
==========================================================

The closing run's detailed route (``base``, flow of 0aa4e2e, tree of
``runs/cts-4.rst``) was started again from its ``5_1_grt.odb`` with the
normal pass count at 12 threads (``make route NUM_CORES=12``). Pin access
took 8.4 minutes. The first pass took 45.7 minutes, against 32.4 minutes
for the same pass in ``runs/route-2.rst``, with a three-thread tree build
beside it for most of that time; its markers were the same (30,988).

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers after it
     - Minutes
   * - 0
     - 30,988
     - 45.7
   * - 1
     - 4,058
     - 67.0
   * - 2
     - 2,877
     - 30.3
   * - 3
     - 272
     - 14.3
   * - 4 to 10
     - 160, 143, 139, 125, 120, 103, 100
     - about 4 to 5 each

The end-of-line class on M2, which held 10,926 markers after the first
pass, was gone after the fourth. After the second pass::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  CutSpcTbl            0      0      0      0     85      0     42      0     19      0      3
  EOL                  0    233      0      9      0     30      0      3      0      2      0
  Metal Spacing       65     45      0     87      0     77      0      9      0      5      0
  Recheck              9    220      0    157      0     16      0      0      0      0      0
  Rect Only            0      0      0      0      0    153      0    107      0      0      0
  Short                0     98      1     63      0     29      0      4      0      2      0
  eolKeepOut           0   1107      0     31      0    145      0     12      0      9      0

and after the eleventh (pass 10)::

  Viol/Layer          M4     M5
  Metal Spacing        3      1
  Rect Only           48     48

Wire length was then 886,742 um with 1,099,254 vias (M2 148,433 um, M3
226,916, M4 225,980, M5 124,084, M6 141,422, M7 19,903).

.. image:: route-3.png

Cells of the closing run's global route by unit, with the 100 markers left
after pass 10 drawn as black squares (``scripts/placement_map.py``).

Cause of the last markers
-------------------------

Every one of the 100 markers lies on a hub or spine net of the clock
(``clock_hub_*_out``, ``clock_spine_*_out``), in groups of three rect-only
markers at a jog of the net. Those nets had a non-default rule of twice the
width and twice the spacing on M4 to M7. The technology LEF gives M4 to M7
width tables (0.024, 0.12, 0.216 um and up on M4 and M5; 0.032, 0.16 um and
up on M6 and M7) and a rect-only rule, so a wire of 0.048 um on M4 or M5 is
not a legal width, and where it turns or meets a via the router draws a
shape that is not a rectangle. The rect-only markers fell by about five a
pass, from 132 after pass 4 to 96 after pass 10, at four to five minutes a
pass, so the run was stopped in pass 11, after 3 h 20 min.

On the ORFS ``gcd`` block with the same rule on its six clock nets the
router left three rect-only markers from the first pass to the 49th and
was clean only after it; with twice the spacing at the minimum width it
was clean after the third pass. The clock spine rule is now twice the
spacing at the minimum width (d72fc26). The route of ``runs/signoff-1.rst``
carried the same rule and failed DRC on M4 bends, which may share this
cause; that was not traced.

Clock on the global route
-------------------------

``make tree-clock-check`` routes a tree stage's database globally with the
flow's layers and adjustments and runs ``scripts/check_clock.tcl`` on the
parasitics of that global route. Both corners read one SPEF, since the
platform gives one resistance and capacitance a layer. On the closing run's
tree and on the tree of ``runs/cts-5.rst``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion at SS, placement estimate (M7)
     - Insertion at SS, global route
     - Spread north / east on the global route
     - Insertion at FF, global route
   * - closing run (``runs/cts-4.rst``)
     - 376.1
     - 416.2
     - 61.5 / 28.7
     - 267.5
   * - ``clk1`` (``runs/cts-5.rst``)
     - 342.7
     - 390.5
     - 57.6 / 45.6
     - 257.4

The global route adds 40 to 48 ps. On the latest path of ``clk1`` (the
capture clock of ``u_dispatcher.g_link[1].u_fifo.head_key_n[4]``, early
derate) the stages match the estimate to within 3 ps each except the hub::

  estimate:     3   19.6   21.1   28.6 1092.6 ^ clock_hub_1/Y (BUFx24_ASAP7_75t_L)
                1   16.3   20.7   40.5 1133.1 ^ clock_spine_2_5_1/Y (BUFx16f_ASAP7_75t_L)
  global route: 3   39.1   30.2   28.8 1093.6 ^ clock_hub_1/Y (BUFx24_ASAP7_75t_L)
                1   22.0   31.5   70.2 1163.8 ^ clock_spine_2_5_1/Y (BUFx16f_ASAP7_75t_L)

The hub net carries twice the capacitance of its estimate (39.1 fF against
19.6 fF), and the stage after it takes 30 ps more. The closing run's guides
show why: ``clock_hub_1_out`` runs on M4 and M5 only, in a staircase of
short steps, and its branch from the hub at (64, 20) um to the first
repeater at (115, 14) um climbs to y = 37 um before it comes back down, so
that branch is about twice the straight distance. M6 and M7 were open to it
but not used. The global route's
estimate takes the layer's resistance a micron at the minimum width, so it
was pessimistic for these nets while they were drawn at twice the width;
which of the two estimates the extracted route follows has not been
measured, since no route of the present RTL has been extracted. The north
spread on the global route (61.5 and 57.6 ps) is over sign-off's band of
50.9 ps for either tree.

The restarted closing run
-------------------------

``make signoff`` was started again from a clean checkout at d72fc26, with
the tree of ``runs/cts-5.rst`` and the spacing-only rule (``base`` of a
new build folder). Its placement gave -80.0 ps and -43.8 ns with 87,805
cells. After the tree and its repair, setup read -100.4 ps and hold
-82.5 ps, where hold repair stopped at its bound of 4% of the cells
(``RSZ-0060``). On the placement estimate the insertion was 341.8 ps at SS
(``PASS``), with north and east spreads of 42.2 and 39.7 ps.

``make tree-clock-check`` on the same tree (``4_1_cts.odb``) read::

  FAIL insertion/slow: 794 port registers, latest 448.9 ps at u_dispatcher.g_link[1].u_fifo.head_key_n[4]$_DFFE_PP_/CLK (at most 350)
  note spread/north/slow: 237 registers from 327.8 to 447.1 ps, spread 119.4 ps
  PASS insertion/fast: 794 port registers, latest 315.9 ps at u_dispatcher.g_link[1].u_fifo.store_valid[0]$_SDFFE_PP0P_/CLK (at most 350)

On the same capture path the hub and the two spine stages took 94.9, 62.8
and 42.6 ps, against 70.2, 43.5 and 32.3 ps with the rule of twice the
width, so at the minimum width the spine wires cost about 54 ps more on
the global route. The legal wide widths (0.12 um on M4 and M5, 0.16 um on
M6 and M7, with twice the spacing) routed the ``gcd`` clock nets clean in
four passes, but set on this tree's database they stopped the global
router at once::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (406, 118) usage=65446 limit=3300

so the flow keeps the spacing-only rule, and the spines need another
answer (shorter segments at the minimum width, or the wide rule once the
router accepts it). The run was ended by the end of the session in its
global route stage.

Not reached
-----------

Detailed route convergence, the ECO stage, the final stage, GDS and the
sign-off run of the present RTL.
