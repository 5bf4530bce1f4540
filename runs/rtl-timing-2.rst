Core RTL timing, attempt 2
==========================

Attempt 1 (``runs/rtl-timing-1.rst``) left the paths from the east input
registers to the queue reads, the admission register and the selection. Its
E2 path spent 500 ps buffering the task type to the multiplexers of the PE
records, and the credits added the completing PE into an adder chain.

Changes
-------

* Each carrier of ``intake`` has two head places used as a ring. A read is
  issued when at most one place is valid, from registers only, so admission
  no longer reaches the queue macros, the queue pointers or the staging
  register. One carrier still admits one task every two cycles.
* A1 writes the lowest-numbered Free entry, chosen from the valid bits in A1.
  It is the same entry that A0 chose before. A0 only checks that an entry
  will be free, and the admission register loads whenever a head is offered.
* E2 checks the record and the runs of all 32 PEs, and E3 selects by type.
* ``retire`` compares the tag with the task of each PE of the link and the PE
  field selects the result. The zero-row flag of A1 applies the checked clear
  last.
* The credits take the PE freed by the completion last. The E4 placement
  forms the slot masks of its four outcomes from registers.

Results
-------

Run: ``build/timing`` (ORFS ``3_3_place_gp``, slow corner, ideal clocks).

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

Worst endpoints by group::

  -454    32 u_depcheck.ready[*]
  -433    32 u_depcheck.e2_entry[*]
  -410   128 u_depcheck.passes[*][*]
  -323    48 u_directory.insert_tag[*][*]
  -303    78 u_depcheck.g_copy[*].in1_end_q[*]
  -274   120 u_retire.pe_task[*][*]
  -267     4 u_intake.g_carrier[*].place_first
  -222    32 u_dispatcher.e3_match[*]

The intake macros, the queue pointers and ``desc_ready`` of attempt 1 are no
longer among the worst paths, and E2 improved from -360 to -222 ps. The
worst path still starts at ``completion_tag`` on the east edge and reaches
the first gate of the decode after 495 ps of flop and buffers. The 32-PE
check in E2 costs about 7,500 cells.

What remained
-------------

The E1 selection and state (-454 ps), the directory inserts and the retire
table written from the completion and the dispatch handshake (-323 and
-274 ps), the A0 range ends from the head places to the range copies
(-303 ps), admission in ``intake`` (-267 ps), the credits (-253 ps) and E3 and
E4 (-250 to -200 ps). The bench passed with the same figures, and so did the
assertions and the four-state reset check.
