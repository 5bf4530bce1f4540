place-1: first placement of the full RTL, and the window size
=============================================================

The RTL at commit f19c906 (32 window entries) was synthesized and placed on
the designed floorplan with scan flops and eight stitched chains. It decided
the window size and showed that the core pipeline must be restructured for
timing.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
     - Flip-flops
     - Cell area (um2)
   * - synthesis (``synth_stat.txt``)
     - 71,171
     - 12,817
     - 9,087 (17,627 with the macros)
   * - after global placement (``3_3_place_gp.odb``)
     - 79,179, besides 6,819 tap cells and 15 macros
     - 12,817
     - not measured

::

     12817 3.74E+03   DFFHQNx1_ASAP7_75t_L
        73   19.158   ICGx1_ASAP7_75t_L
     71171 1.76E+04 cells

The plan sized the block at about 50,000 cells. At 32 entries the synthesis
count is already 71,171, and placement adds about 8,000 buffers before hold
repair. The throughput goal needs at least 32 entries (32 / 72 = 0.444 against
0.43), so the window stays at 32 and the planned size is corrected to the
measured count. The cell area (9,087 um2) agrees with the plan's estimate of
9,000 um2, so the outline stands: die 247.5 x 154.7 um (1.600 : 1), 51.9% of
the core taken by cells and macros on the scan netlist.

This synthesis still lacked the free-mask file: its read data only fed its
own write-back, and synthesis removed it (14 SRAMs). Commit cd259c3 made the
slot placement read the mask, which keeps the macro.

Timing
------

Setup at placement missed by 735 ps before repair and 467 ps when repair was
stopped, with 4,088 failing endpoints. Every worst path starts at the
completion register of E0 and ends in the E1 selection or in the intake::

    Startpoint: u_retire.completion_pe[0][0]$_DFF_P_
    Endpoint: u_intake.desc_ready[0]$_SDFF_PP0_
         2   127   127 ^ u_retire.completion_pe[0][0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        18   110   328 ^ place28147/Y (BUFx6f_ASAP7_75t_R)
    ...
              1670   data arrival time
               933   data required time
              -736   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Levels
     - Slack (ps)
   * - ``u_retire.completion_pe``
     - ``u_intake.desc_ready``
     - 27
     - -735
   * - ``u_retire.completion_pe``
     - ``u_dispatcher.e2_type``
     - 29
     - -691
   * - ``u_retire.completion_pe``
     - ``read_index``, ``lookup_valid``, ``depcheck.ready``, queue RAM ``addr_in``
     - 23 to 29
     - -661 to -598
   * - ``u_dispatcher.e3_type``
     - ``u_pe_table.busy``, ``record_valid``, ``u_depcheck.pe_of``
     - 27 to 29
     - -543

The cause is logic depth, not placement: E1 validates each completion against
the entry and PE it names, clears the columns, applies the clear to every row,
and selects among the woken and ready tasks in one cycle, and the intake's
``desc_ready`` was computed from the same cycle's admission. The fix is in the
RTL (records ``rtl-timing-*``).

Not run: clock tree, routing, hold, and any sign-off check beyond the early
one.
