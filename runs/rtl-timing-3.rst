Core RTL timing, attempt 3
==========================

Attempt 2 (``runs/rtl-timing-2.rst``) left the directory inserts and the
retire table, both written from late signals, and the E1 counter of passes.
The record end of ``pe_table`` was a 21-bit ripple sum after the payload
read, with -35 ps before placement.

Changes
-------

* The directory insert place loads its fields for every completion that finds
  it free, and only its valid bit waits for the completion check.
* ``retire`` writes the dispatch handshake into its table one cycle later,
  from a register.
* A pass by a woken task is held in a pending bit and added in the next
  cycle, so the selection drives one flop per entry.
* The record end is written one cycle after the record, from registers.

Results
-------

Run: ``build/timing`` (ORFS ``3_3_place_gp``, slow corner, ideal clocks).
Before placement the synthesized netlist met setup with 40 ps to spare.

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Cells after synthesis
   * - first placement
     - -736
     - -1115
     - 4097
     - 71,171
   * - attempt 1
     - -650
     - -859
     - 3155
     - 76,505
   * - attempt 2
     - -454
     - -514
     - 3197
     - 84,005
   * - attempt 3
     - -493
     - -423
     - 2688
     - 83,810

Worst endpoints by group::

  -493    32 u_depcheck.ready[*]
  -489    32 u_depcheck.e2_entry[*]
  -484    32 u_depcheck.pass_pending[*]
  -291     4 u_intake.g_carrier[*].place_first
  -276    32 u_dispatcher.e3_match[*]
  -263    32 u_depcheck.waiting[*]
  -259  1024 u_depcheck.dependency[*][*]
  -223    72 u_depcheck.g_copy[*].out_end_q[*]

The directory inserts and the retire table no longer fail. The worst path
again starts at ``completion_tag`` and reaches the decode after 411 ps::

  u_retire.completion_tag[0][1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)    128   128
  place28187/Y (BUFx6f_ASAP7_75t_R)                                  84   212
  place28184/Y (BUFx2_ASAP7_75t_R)                                  147   411

WNS moved by 39 ps against attempt 2 with no change on that path, which is
the spread between two placements.

What remained
-------------

Setup misses the -51 ps target by about 440 ps. The logic meets the period
before placement, and what fails is the wire from the east input registers
(x = 248 um) to the dependency matrix and the selection (x = 40 to 150 um),
carried by unsized x1 scan flops at this stage. Every remaining class
starts there: the E1 selection and state, admission (A0 takes an entry freed
by the same completion, so the completion reaches the intake head places and
the admission register in one cycle), and the E2 check after the one-hot
read. The bench passed with the same figures (``tasks_per_cycle`` 0.444,
wake-up 6, loop 72), and so did the assertions (every test, two seeds) and
the four-state reset check. Later flow stages, which size the flops, were
not run.

Placement picture
-----------------

.. image:: rtl-timing-3.png

Registers by unit (made by ``scripts/placement_map.tcl`` and
``scripts/placement_map.py`` from this run's ``3_3_place_gp.odb``): depcheck
red, dispatcher blue, intake green, retire orange, allocator purple, PE
table brown, other logic grey, macros dark grey. The dependency matrix fills
the west half below the queue row, while the completion registers sit on the
east edge and the directory, free-mask and payload files form a row across
the middle. The next attempt moves that macro row into a block against the
east register strip, so that the matrix can be placed next to the east
ports.
