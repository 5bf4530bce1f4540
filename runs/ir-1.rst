ir-1: bump array and grid for the 2% static drop
================================================

The first sign-off (``runs/signoff-1.rst``) measured 7.88% on VDD and 6.01%
on VSS, worst at the free-mask register file in the east macro group. Three
causes added up. The bumps stood in irregular columns with none east of
x = 208 um, and each was one feed point, so the current from a bump spread
from a single strap node. The M8 and M9 straps stood 21.6 um apart for each
net, so a pad covered at most one of them. And the SRAMs, which draw 66.6 of
the 86.2 mW on VDD, reached M8 only through core stripes at 5.4 um and M7
straps at 21.6 um, so a 9 mA register file fed its M4 pins through a few
V5 and V6 crossings.

The grid of ``flow/pdn.tcl`` now stands under a checkerboard of bumps at 24 um
pitch with 16 um pads, with three M8 and three M9 straps of a pad's net under
every pad, and each SRAM has a grid of its own from M7 down to its pins. Rings
on M5 and M6 feed the row ends beside the SRAMs and at the core edge. The
sizes and the budget are derived in the specification (power grid and IR
drop). ``scripts/power_sources.tcl`` writes the 623 feed points of
``signoff/tsu.toml`` from the database.

How it was measured
-------------------

The routed database of ``p1`` (the one of ``runs/signoff-1.rst``) had its
supply wires removed and its grid rebuilt by ``flow/pdn.tcl`` (variant
``ir2``), and was judged by
``signoff run signoff/tsu.toml --only ir -D variant=ir2 -j 3 --out build/signoff/ir-1``.
Its signal wires are those of the old grid, so the database serves the drop
alone. The flow's own PDN step on the floorplan of ``q1`` (variant ``ir1``)
gave the same 623 points, and the flow's floorplan check passed. The layer
shares below come from ``analyze_power_grid`` runs with the sign-off's
instance powers and resistances and one group of layers set to nearly zero
ohm. That estimate gave the sign-off's 55.2 mV before and 3.97 mV after to
the 0.01 mV.

Results
-------

.. list-table::
   :header-rows: 1

   * - Net
     - signoff-1 (old grid)
     - ir-1
     - Limit
   * - VDD
     - 55.2 mV, 7.88%
     - 3.97 mV, 0.57%
     - 2%
   * - VSS
     - 42.1 mV, 6.01%
     - 3.77 mV, 0.54%
     - 2%
   * - VDDA
     - 2.5 mV, 0.36%
     - 0.12 mV, 0.02%
     - 2%
   * - VSSA
     - 2.3 mV, 0.33%
     - 3.19 mV, 0.46%
     - 2%

::

  pass drop/VDD 0.56757 % (at most 2), 3.97 mV at u_dispatcher.u_payload_low.u_rf (159.348, 76.512)
  pass drop/VSS 0.53843 % (at most 2), 3.77 mV at u_allocator.u_freemask.u_rf (235.428, 76.512)
  pass drop/VDDA 0.016429 % (at most 2), 0.115 mV at u_pll (17.16, 12.76)
  pass drop/VSSA 0.45543 % (at most 2), 3.19 mV at u_pll (17.16, 15.56)
  note: static, with ideal supplies: VDD at the 312 points of power.sources; VSS at the 306 points of power.sources; VDDA at the 3 points of power.sources; VSSA at the 2 points of power.sources

The check itself failed on one item only: the row ``tsu:ir`` of
``signoff/pending`` now covers nothing that fails.

Each PLL supply now has a strap at the side of its pad nearest the middle of
the PLL, where the solver draws the PLL's current. VSSA still rose, since its
pad covers two of the PLL's four VSSA pins, where the old single point stood
on a strap across all four.

.. image:: ir-1.png

Drop on VDD (top) and VSS (bottom) by ``scripts/drop_map.py`` from the
sign-off's voltage files, 2 um bins, from blue at 0 to red at 5 mV with a
tick each 0.5 mV. White dots are the feed points, and the squares at the
SRAM centres their drop. The register files are the warmest spots at 3.5 to
4 mV, then the east edge next to the free-mask file and the clock buffers in
the west, about 3 mV.

Where the drop builds up
------------------------

Drop at the worst instances on VDD, by layers set to nearly zero ohm from the
top down. The old grid's figures are at the free-mask file, the new grid's at
the worst register file and at the worst logic cell.

.. list-table::
   :header-rows: 1

   * - Part
     - Old grid, free-mask file
     - New grid, payload file
     - New grid, ``clkbuf_6_63__f_core_clk_regs``
   * - Bump to M8 (M9, V8, M8, V7)
     - 32.1
     - 1.40
     - 0.15
   * - M7 to M5 (M7, V6, M6, V5)
     - 18.7
     - 1.12
     - 0.95
   * - SRAM pins (M5, V4, M4)
     - 4.4
     - 1.45
     -
   * - Rails and via stacks (M5, V4 and below)
     - 0
     - 0
     - 1.66
   * - Total (mV)
     - 55.2
     - 3.97
     - 2.76

In the old grid V7 was counted with M7. Each part is within its share of the
budget (2.8, 1.4, 2.1 and 3.5 mV). The three register files drop 3.9 to 4.0
mV on VDD, the four residency ways 1.1 to 1.3 mV and the queue SRAMs 0.9 to
1.1 mV. With all M9 straps as sources, as the
block would be fed under a chip grid, VDD drops 2.79 mV (0.40%), within the
1% that the block keeps in a hierarchy. With the placement and clock tree of
``q1`` (its ``4_cts.odb`` legalized, instance powers taken from ``p1`` by name
or by cell), VDD drops 3.98 mV and VSS 3.75 mV, since the SRAMs set the drop.

Before the rings, two kinds of row end set the drop: a clock buffer pair at
the far end of the rows in the 6 um channel between the payload files, 4.2
um from the only M5 stripe (7.8 mV), and the top row under each queue SRAM,
whose M2 to M5 stacks the SRAM grid's halo had cut away (8.9 mV). The SRAM
ring at 2.1 um beside each macro and a halo of zero for the SRAM grid removed
both, and the core ring serves the core edge.

M5 pitch and routing
--------------------

The same grid with M5 at 10.8 um, estimated on the same database:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD (mV)
     - VSS (mV)
     - Rails share on VDD (mV)
     - M2 to M5 stacks
     - M3 and M4 tracks in global routing
   * - Old grid, M5 at 5.4 um
     - 55.2
     - 42.1
     -
     - 19,308
     - 1,523,356 and 1,169,869
   * - New grid, M5 at 5.4 um (kept)
     - 3.97
     - 3.77
     - 1.38
     - 22,543
     - 1,513,986 and 1,167,924
   * - New grid, M5 at 10.8 um
     - 4.47
     - 4.36
     - 3.02
     - 13,825
     - 1,539,683 and 1,177,231

A stack is the three V2, two V3 and two V4 cuts where an M5 stripe crosses a
rail of its net, with landings on M3 and M4. Track counts are the global
router's resources at zero adjustment on ``p1``'s clock tree database. At
10.8 um the worst drop moves to clock buffers in the open rows at
(87.7, 24.0) um and stays within the rails' 3.5 mV, so the budget allows it.
The new grid at 5.4 um has 17% more stacks than the old one, from the rings
and the rows beside the SRAMs.

Rule checks
-----------

``pdngen`` warned twice, on the floorplan and on both rebuilt databases::

  [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (70.7600 um, 99.3580 um) for VSS
  [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (76.1600 um, 99.3580 um) for VSS

These are two VSS stacks in the channel between the queue SRAMs of carrier 1,
under the M6 sides of their rings. The floorplan of ``ir1`` was streamed to
GDS and checked with the kit deck's rules for M4 to M9 and V4 to V8. It
showed no V6.S, V7.S, V8.S, width or spacing marker on M5 to M9. The
floorplan of ``q1`` with the old grid, checked the same way, showed the same
six classes.

.. list-table::
   :header-rows: 1

   * - Rule
     - Old grid
     - New grid
     - Cause
   * - V4.M5.AUX.2, V5.M6.AUX.2
     - 2, 2
     - 2, 2
     - via arrays under wide stripes, as in stock blocks
   * - V6.M7.AUX.2, V7.M8.AUX.2
     - 6, 147
     - 27, 1,358
     - the same, on more M7 straps
   * - M8.W.2, M8.A.1
     - 6,272, 1,568
     - 8,064, 2,016
     - M8 landings of the VDDA and VSSA vias, whose PLL pins the GDS lacks
       because the PLL has no layout

Not checked
-----------

The grid was not routed. The SRAM grids take more of M5 to M7 over the
macros, and the router's figures, DRC and LVS of a routed database with this
grid are still open. The drop was judged at the typical corner only, as
sign-off does, and current density was not checked, since the kit states no
limits. The sign-off configuration adds the 1.5 mW for each SRAM to the
SRAM's own Liberty power (2.5 to 4.8 mW), so the SRAMs count 4.0 to 6.3 mW
each, and the grid was sized for that.
