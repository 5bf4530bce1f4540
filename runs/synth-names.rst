Register names through synthesis
================================

The sign-off ``rtl`` check pairs the final netlist's registers with the
RTL's by name. A trial of the logic group on the globally routed database
of ``p1`` (``signoff run --only logic,gatesim``) passed ``size``, ``equiv``,
``crossings`` and ``gatesim``, but ``rtl`` found 1,124 RTL registers and
1,517 netlist registers without a partner, and 1,247 next states that then
differed::

  fail registers: 1247 of 13576 registers' next states differ from the RTL: u_depcheck.dependency[1][0], ...
  note: 1124 registers of the RTL have no partner: u_dispatcher.g_link[0].u_fifo.store_data[2][110], ...

Causes
------

* Yosys merged the constant-address write ports of the register arrays
  (``dependency``, ``waker_pe``, ``passes``, ``pe_task``) and packed their
  words into wide ones, so ``dependency[3][4]`` became
  ``dependency[0][100]``.
* It folded the read address register of each message FIFO's store into the
  array, which grew from three words to four, and recreated 13 flip-flops of
  the directory insert queue and the DMA FIFO without names.
* Tag bit 5 is always 0 (tags run from 0 to 31), so the inverted head key
  copy in each message FIFO always loads a 1 there. With its power-up value
  free, Yosys took that bit for a constant and removed it, and with it
  ``sent_seen_tag[*][5]`` and ``pe_task[*][5]``.
* Message bits 108 and 110 carry the same signal, and their stored copies
  were merged.
* The two state machines were recoded one-hot, with state bits that have no
  RTL partner.

Fix
---

``flow/synth_names.tcl``, sourced by the flow after ``hierarchy``
(``SYNTH_CANONICALIZE_TCL``), maps the register arrays to flip-flops word
by word before synthesis can widen or fold them, keeps the message FIFO's
flip-flops apart, gives bit 5 of the head key copy a power-up value of 0
(which the RTL leaves open), and keeps both state machines in their RTL
encoding. It adds no cell. A first version put a buffer on the head key's
input instead, which served no function, and was dropped.

Results
-------

``signoff run --only rtl,equiv`` on the synthesized database of each
variant (``1_synth.odb``; no scan chains yet):

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Area (um2)
     - Flip-flops
     - ``rtl``
   * - ``p1`` (before)
     - 83,810
     - 19,561.0
     - 14,923
     - 1,247 registers differ (layout of ``p1``)
   * - ``n4`` (``flow/synth_names.tcl``)
     - 80,406
     - 19,224.9
     - 14,528
     - all 14,679 next states proved equal

::

  registers: 14679 of 14679 registers' next states proved equal to the RTL

``equiv`` passes on ``n4`` too (14,528 registers, 587 outputs, 1,220 macro
inputs). The flip-flops removed are the 449 of the widened FIFO stores and
their read multiplexers. The routed layout of ``runs/signoff-1.rst`` still
comes from the synthesis of ``p1``; no layout of the new netlist has been
built or timed yet.
