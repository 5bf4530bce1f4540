Core RTL timing, attempt 1
==========================

The first placement of the full RTL missed setup by 736 ps. Nearly every
failing path started at the east input registers (``completion_tag``,
``completion_pe``) and went through the per-entry tag and PE compare in
``retire`` before it reached the selection, the free-entry choice, the queue
read of ``intake`` or ``desc_ready``. Other classes were the E2 entry read by
a binary index, the E3 PE choice encoded and decoded again before the busy
flags and ``pe_of``, the E4 pointer multiplexer, the directory inserts (the
A1 write-after-write result fed ``done_keep``), and the link FIFOs, whose
shifting data registers were enabled from ``disp_ready``.

Changes
-------

* ``retire`` keeps the task running on each PE. The completion check is a
  compare against that table, and the raw tag decode drives the wake-up and
  the selection. A stale completion cancels the cycle's selection.
* ``depcheck`` splits the selection into the registered classes and the tasks
  woken in the cycle, registers the selection one-hot (E2 forms the index and
  type), keeps four copies of the admitted ranges behind their own clock
  gates, and stores slot counts instead of slots. ``record_keep`` no longer
  carries the A1 result.
* Credits are registered in three versions and chosen by the task in E2.
* E2 does the PE freshness compares, E3 chooses the PE one-hot, and E3 hands
  the ring pointer and the run sums to E4.
* The link FIFO head is the port register alone, loaded from a ring.
* ``desc_ready`` is computed from registers only.

Results
-------

Run: ``build/timing`` (ORFS ``3_3_place_gp``, slow corner, ideal clocks),
reported with ``estimate_parasitics -placement``.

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

Before placement the synthesized netlist of attempt 1 had a worst slack of
-14 ps (the E4 free-mask write data), so the logic depth was nearly met, and
placement added about 600 ps. The report lines of the worst path show why::

  u_retire.completion_tag[0][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   39 fF   224   224
  place24646/Y (BUFx2_ASAP7_75t_R)                                 13 fF   295   519
  ...
  u_depcheck.passes[0][54]$_SDFFCE_PN0P_/D                                 1609
  -650   slack (VIOLATED)

The east input registers sit on the east edge (x = 248 um), while the
dependency matrix is placed at x = 39 to 111 um and the selection at about
x = 130 um. The tag takes 519 ps from the clock to the first gate of the
decode, on an unsized x1 scan flop. Every E1 path carries this crossing.

What remained
-------------

The E1 selection (``passes``, ``ready``, ``e2_entry``, -650 ps), the A0 path
from the completion to the queue reads of ``intake`` (-585 ps), the A1 row
and admission register (-500 ps), E2 (``e3_match``, -360 ps, the type
multiplexer of the PE records after the one-hot read), the credits
(-332 ps) and the directory inserts (-306 ps). The bench passed with the same
figures (``tasks_per_cycle`` 0.444, wake-up 6, loop 72), and the assertions
passed in a run of every test with assertions compiled in.
