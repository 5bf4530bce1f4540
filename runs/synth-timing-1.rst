Synthesis and timing at placement
=================================

The synthesis that keeps register names (``flow/synth_names.tcl``) was
held to cost 35 to 50 ps at placement, because ``p1`` placed at -55.1 ps
and ``q1``, the same RTL through the present synthesis, at -90.6 ps, both
at a density addon of 0.20 (``runs/wakeup-e4.rst``). The worst path family
is the E1 path from the east completion registers to the selection (R25).
The present RTL (d96219c) was synthesized with each part of the script
left out in turn, and every netlist was placed with ideal clocks at the
committed addon of 0.08, the synthesis of ``p1`` also at 0.20.
Synthesis, floorplan and placement ran on the flow of 95e158c, placement
at 3 threads and one run at a time.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - Synthesis
     - Names kept
   * - ``sy1``
     - committed (``flow/synth_names.tcl``)
     - all
   * - ``sy2``
     - no script after ``hierarchy``, as for ``p1``
     - no (1,380 of the 14,941 flip-flop names of ``sy1`` missing)
   * - ``sy3``
     - the script without the word-by-word array map (``memory_collect``,
       ``memory_map`` and ``setundef`` removed), so that only the message
       FIFO flip-flops, the head key's power-up value and the state
       encoding remain
     - no (1,366 missing)
   * - ``sy4``
     - ``proc`` alone
     - no
   * - ``sy5``
     - committed script with ``ABC_AREA = 1``
     - all (the same 14,941 names as ``sy1``)
   * - ``sy6``
     - the netlist of ``sy2``, placed at addon 0.20
     - no

Logic before mapping
--------------------

The script hardly changes the logic that ABC is given. Synthesized without
flattening and without ABC (``synth -noabc -run :check``), ``depcheck``
has 60,007 cells and ``retire`` 2,357 in both ``sy1`` and ``sy2``. The
modules that differ are the link and DMA FIFOs, the register port, the
core registers and the directory, by about 650 cells in all, 589 of them
in the DMA FIFO's store. Flattened, ``sy1`` has
101,661 cells before ABC and ``sy2`` 101,567, and the fan-in cone of the
32 ``ready`` registers holds 49,365 and 49,303 cells. ``read_slang``
leaves no processes, so ``proc`` alone changes nothing, and the netlist of
``sy4`` is byte for byte that of ``sy2``. It was not placed.

ABC maps the same logic differently in each netlist. The fan-in cone of
``e2_entry`` holds 12,794 Yosys gates in ``sy1`` and 12,762 in ``sy2``
before mapping, and 6,823 and 6,102 cells after. Timed on the synthesized
database without wires, the R25 path of the netlist that keeps the names
is within 3 ps of that of ``sy2``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells at synthesis
     - Area at synthesis (um2)
     - R25 slack without wires (ps)
     - Stages
   * - ``sy1``
     - 84,417
     - 19,618
     - 140.1
     - 20
   * - ``sy2``
     - 83,250
     - 19,530
     - 137.7
     - 18
   * - ``sy3``
     - 83,169
     - 19,529
     - 168.0
     - 18
   * - ``sy5``
     - 98,525
     - 20,631
     - 201.9
     - 24

Placement
---------

.. list-table::
   :header-rows: 1

   * - Variant
     - Density addon
     - Cells placed
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS, FF (ps)
     - R25, ``completion_tag`` to ``ready`` (ps)
   * - ``sy1``
     - 0.08
     - 87,791
     - -82.6
     - -44.2
     - -15.5
     - -61.9
   * - ``sy2``
     - 0.08
     - 87,220
     - -129.4
     - -132.9
     - -12.1
     - -129.4
   * - ``sy3``
     - 0.08
     - 87,295
     - -118.3
     - -51.2
     - -13.3
     - -107.5
   * - ``sy5``
     - 0.08
     - 105,464
     - -123.7 (a scan link), -114.2 functional
     - -71.4
     - -17.1
     - -114.2
   * - ``sy6``
     - 0.20
     - 86,438
     - -87.2
     - -27.3
     - -15.0
     - -84.6

The netlist that keeps the names placed best, 47 ps ahead of the
synthesis of ``p1`` at the same density. At addon 0.20 the synthesis of
``p1`` gives -87.2 ps on the present RTL and flow (``sy6``), not the
-55.1 ps of ``p1``, so that figure does not come back by leaving the
script out. The R25 path of ``sy1`` spends
253 ps in the completion register and four buffers before the first gate
of the tag decode, and that of ``sy2`` 291 ps in the register and three
buffers::

  -61.9  26  u_retire.completion_tag[1][2]$_DFF_P_/QN -> u_depcheck.ready[10]$_SDFF_PP0_/D   (sy1)
  -129.4 21  u_retire.completion_tag[1][2]$_DFF_P_/QN -> u_depcheck.ready[13]$_SDFF_PP0_/D   (sy2)

Cause
-----

Before the repair in ``flow/place.tcl`` the four netlists start within
42 ps of each other. That repair works on the worst endpoint only and
stops when it can no longer improve it, and it ended between -84 and
-129 ps::

  sy1
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -330.444 |   -97873.1 |  -178155.0 |   2751 | u_depcheck.e2_entry\[22\]$_SDFF_PP0_/D
    final |       8 |    3699 |      116 |      4 |    76 |    +0.1% |  -83.655 |   -51576.8 |   -54873.7 |   1959 | u_intake.g_carrier\[3\].place_first$_SDFFE_PP0P_/D
  sy2
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -310.914 |   -89328.1 |  -379533.9 |   2958 | u_depcheck.ready\[14\]$_SDFF_PP0_/D
    final |       3 |    2705 |       52 |      1 |    33 |    +0.1% | -128.662 |   -55200.9 |  -143373.3 |   2561 | u_dispatcher.g_link\[1\].u_fifo.out_data\[41\]$_DFFE_PP_/D

Each path family moves by 40 to 100 ps from one netlist to another, and
the family that sets the worst slack changes with it (worst slack of each
family in ps, placed):

.. list-table::
   :header-rows: 1

   * - From, to
     - ``sy1``
     - ``sy2``
     - ``sy3``
     - ``sy5``
     - ``sy6`` (0.20)
   * - ``completion_tag``, ``ready``
     - -61.9
     - -129.4
     - -107.5
     - -114.2
     - -84.6
   * - ``completion_tag``, any register
     - -76.9
     - -129.4
     - -108.5
     - -114.2
     - -84.6
   * - ``e2_entry``, ``e3_match``
     - -82.6
     - -77.2
     - -118.3
     - -67.6
     - -79.5
   * - range copies, entry state
     - -71.2
     - -105.7
     - -104.7
     - -110.1
     - -87.2
   * - ``disp_ready``, link FIFO
     - -62.4
     - -126.2
     - -66.0
     - -101.8
     - -79.2
   * - dispatcher, link FIFO
     - -51.9
     - -108.2
     - -114.3
     - -53.5
     - -44.2
   * - directory, dispatcher
     - -12.7
     - -50.0
     - -110.6
     - -45.3
     - -4.8

The same RTL and synthesis as ``sy1`` (84,417 cells) placed at -107.9 ps
as ``w1``, on the flow of f993294, whose placement stage differed only in
the power grid (``flow/pdn.tcl``), and at -82.6 ps here. The 35 ps
between ``p1`` and ``q1`` lies within this spread. No part of the script
costs timing on the R25 path: the logic it feeds to ABC is the same, and
the netlist with every part placed best.

``ABC_AREA = 1`` maps that logic 50 to 100 ps faster without wires on
every internal family (201.9 ps on R25), but the ``disp_ready`` paths then
start at -70.3 ps, the netlist grows by 14,108 cells, placed cell area by
10% to 14,149 um2 and utilization to 56.6%, and it placed no better. It is
not taken.

Decision
--------

``flow/synth_names.tcl`` stays as committed. No synthesis variant reached
the bound of -51 ps, which stays an open timing item. A single placement
cannot judge a synthesis change smaller than about 50 ps on this design,
so such a change needs several netlists to be judged.

Not checked
-----------

``signoff --only rtl`` was not run on these netlists, since it reads the
variant's routed database. The flip-flop names of ``sy5`` equal those of
``sy1`` and its canonical RTLIL is the same file. The spread between two
placements of one netlist on one flow, the committed synthesis at addon
0.20, and timing after the clock tree and routing were not run.
