floorplan-4: directory, free-mask and payload files as a block at the east edge
===============================================================================

After three RTL attempts (``rtl-timing-1`` to ``-3``) every failing class
still started at the east completion registers, with the dependency matrix
placed in the west half behind a row of seven macros that crossed the middle
of the die. This run keeps the RTL of commit b3029c2 and its synthesis, and
changes only the floorplan: the four residency ways now form the upper row
and the payload halves and the free-mask file the lower row of one block
against the east register strip, under the queues, so that the area between
the queues and that block is free for the matrix.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ``rtl-timing-3`` (macro row across the middle)
     - -493
     - -423
     - 2688
   * - ``floorplan-4`` (macro block at the east edge)
     - -476
     - -389
     - 2613

Both were measured the same way (``3_3_place_gp.odb``, slow corner, ideal
clocks, ``estimate_parasitics -placement``). The worst endpoints are still
the E1 selection registers::

  u_depcheck.e2_entry[27]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)   958  1434  -476 (VIOLATED)
  u_depcheck.ready[27]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)   964  1436  -473 (VIOLATED)

.. image:: floorplan-4.png

The gain is small, and within the spread of 39 ps seen between two
placements of one netlist. The picture shows why: the placer still puts the
matrix (red) in the west half, pulled by its own size and by the intake
along the north, so the completion still crosses the die.

The floorplan was not kept. This run went straight to global placement, and
the flow's floorplan check, run afterwards in CI on the same floorplan,
failed::

  [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_163_3_Right_2779/VSS at location (229.176um, 46.440um).
  [ERROR PSM-0069] Check connectivity failed on VSS.
  FAIL supply VSS is not connected

The same failure then appeared in CI with the macro row across the middle,
once the restructured RTL had widened the die: with 2 um halos, the 5 um back
gap between two macros left a 1 um piece of row that the macro grid's halo
cut off from every M5 stripe (236 edge cells between way 3 and the free-mask
file). Commit b6b8185 makes the back gap exactly the two halos, so that no row
remains there, and the floorplan check passes again. The block was not
retried after that fix: its gain was within the spread between placements,
so the macro row across the middle stands. Placing the matrix next to the east ports needs a placement
region for the depcheck cells, which flat synthesis does not name, so it
needs hierarchical synthesis first. That is the next step, and it is not run
here.
