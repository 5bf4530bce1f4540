Protocol models
===============

The admission, completion, dispatch, fence and DMA protocol of ``tsu`` and
its hazard-ordering rules are model-checked with two Murphi models in
``murphi/``. ``messages.m`` treats each message as one atomic step and checks
the protocol. ``pipeline.m`` follows the admission stages A0 and A1 and the
wake-up stages E0 to E4 cycle by cycle, with the tables that they read and
write. Both are checked with Rumur, the checker of the Debian package
``rumur``.

Running
-------

.. code-block:: sh

   apt-get install rumur
   make -C murphi model
   make -C murphi negative

``make -C murphi model`` generates each verifier, compiles it with
``cc -O2 -mcx16`` and runs it on four threads with a limit of 300 s. A model
passes only if its verifier finishes and reports no error. A time-out, a
crash or a missing result line is a failure. Build outputs go to
``build/murphi/``, one log per model.

``make -C murphi negative`` applies each ``tests/cases/murphi_*.sed`` to its
model, runs the verifier and passes only if the error named in the case is
reported. A case that changes nothing in its model fails.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - ``messages.m``
     - ``pipeline.m``
   * - No PE holds two tasks, no slot is placed twice
     - yes
     - yes
   * - Free mask matches the placed tasks
     - yes
     - yes
   * - A task without DMA finds its ``in0`` in the named slot, current, when
       the PE starts
     - yes
     - yes
   * - Read after write, write after read and write after write order
     - yes
     - yes
   * - A stale completion is never taken
     - yes
     - yes
   * - No message for a fenced PE after the fence is acknowledged
     - yes
     - yes
   * - Credits never overdrawn (link and DMA FIFOs never overflow, E3 finds
       a PE unless a fence removed it)
     - no
     - yes
   * - Wake-up latency at most 9 cycles
     - no
     - yes
   * - Window drains and fence completes from every reachable state
     - yes
     - no

Data is checked against a record of what each PE's slots hold. When a PE
completes, its output becomes the current copy of that range, and every other
copy of the range becomes stale. A slot written by a DMA transfer or by a
task's output no longer holds the buffer that was there. Order is checked
against the hazard rule of the interface, evaluated apart from the
comparators of the design: a task may not start while a task that it
depended on at admission has not written its output.

The liveness properties are of the form "from every reachable state, a state
is reachable where the property holds", which is what Rumur checks. They show
that no state is stuck, and assume no fairness.

Size and results
----------------

Both models use two PEs of type 0 and one of type 1, two address ranges of
one slot each, and tasks with one input ``in0`` and one output ``out``. The
table gives the results of the ``make -C murphi model THREADS=3`` run of this
revision (Rumur 2025.02.02, three threads).

.. list-table::
   :header-rows: 1

   * - Model
     - Entries
     - Slots a PE
     - Link and DMA FIFO depth
     - States
     - Run time
     - Result
   * - ``messages.m``
     - 3
     - 4
     - one message a PE
     - 621,787
     - 46 s
     - no error
   * - ``pipeline.m``
     - 2
     - 3
     - 1 and 1
     - 871,256
     - 119 s
     - no error

The wake-up latency of ``pipeline.m`` is exactly 5 cycles at its size. The
model passes with a limit of 5 and fails with a limit of 4.

What the models leave out
-------------------------

Both models leave out ``in1``, the intake queues and the payload file, which
carries no protocol state. The directory is represented by its answer. A
lookup may name any PE or none, which covers every content the directory can
hold, including contents from before a reset and inserts that were dropped.
Correctness therefore never rests on the directory, and its same-cycle rules
(a lookup misses while an insert to its set waits) are performance rules that
only the testbench covers. Only one core reset is explored, since the state
after the sweep is the start state again. A fence keeps at least one PE of
each type enabled, and only type 0 has two PEs, so only PE 0 or PE 1 is
fenced.

``messages.m`` places slots atomically at dispatch and frees them when the
completion is taken. An idle PE is rotated so that its last output sits in
slot 0, which is exact for one-slot runs.

``pipeline.m`` was cut to stay under five minutes. With three entries it had
not finished after five minutes and more than 14 million states. It leaves
out:

* a third window entry, so no completion wakes two tasks and no passed-over
  task meets a woken one;
* tasks whose output range differs from their input range (the four shapes
  left rewrite their own range, which still gives every hazard and pairs of
  independent tasks of either type);
* PEs that run longer than one cycle (a PE raises its completion in the
  cycle after it starts);
* the liveness property, whose check took more than five minutes at this
  size;
* link and DMA FIFOs deeper than one, and pass bounds above 1 for a starved
  task and 2 for an urgent one (the design uses 8 and 13).

The DMA transfer is delivered at the DMA handshake in both models. Idle PEs
are rotated to ring position 0 as in ``messages.m``. A task that E3 returns
after a fence comes back in ``pipeline.m`` as the youngest plain task with no
passes, where the design keeps its age, class and passes.

Findings
--------

**Credits must count DMA places.** Whether a task needs a DMA command is
known only in E3, two cycles after E1 spent the credit. With credits that
count only PEs and link places, ``dma_ready`` held low for two cycles
overflows the DMA FIFO. Each type's credit must therefore include the DMA
FIFO places less every task in E2 to E4, whatever its type
(``murphi_no_dma_credit``).

**The pending slot free must be bypassed into the E3 read.** A PE whose
completion was taken at one edge can be chosen in E3 at the next. If its
pending free is still waiting for the write port, the read without the
bypass shows its slots taken and E4 places a run over them
(``murphi_no_free_bypass``).

**The admitted row must take the clears of its own edge.** A task written in
A1 at the edge that frees an entry it conflicts with keeps a bit for a free
entry, and no later completion clears it (``murphi_row_ignores_clear``).

**Stale completions are safe only before** ``CORE_READY``. The check that a
tag runs on the completing PE cannot tell a completion from before a core
reset from the completion of a new task that has the same tag on the same
PE. Such a completion must arrive before the sweep ends
(``murphi_stale_completion_late``).

**Every completion that writes a range invalidates other copies.** Without
it, a task on one PE rewrites a range while another PE's copy still counts as
fresh, and a later reader takes that copy (``murphi_last_output_kept``).

**The ring check of a directory hit cannot fail at the design's sizes.** The
hit buffer is the last output of its PE, so it ends at the ring pointer, and
the runs placed after it (``in1`` and ``out``) are at most 16 slots each. A
run wraps to slot 0 only when the pointer is above slot 48. If ``in1`` wraps,
the buffer starts above slot 32 and the wrapped runs stay below it. If only
``out`` wraps, the buffer starts above slot 16 and ``out`` covers slots 0 to
15 at most. The check is kept, because it costs one compare in E3, and the
models keep it too.

**A passed-over task can push a woken task past 9 cycles.** Five woken tasks
leave at 5 to 9. If a task that has been passed over eight times is taken
between them, the last woken task leaves at 10. This follows from the
plan and the interface and is outside the size that ``pipeline.m`` explores.
The specification now lets a starved task yield to woken tasks for five
more selections before it goes first, and keeps woken tasks in wake order.
``pipeline.m`` selects by the same five classes, with the bounds cut to 1
and 2, and keeps wake order in its age order as the design does.

Decisions for the specification
-------------------------------

The models had to settle the following points, which the specification and
``doc/interface.rst`` should state:

#. The credit of type ``t`` is positive when every one of these is positive:
   idle enabled PEs of type ``t`` less the tasks of type ``t`` in E2 and E3,
   link FIFO places less the tasks of type ``t`` in E2 to E4, and DMA FIFO
   places less every task in E2 to E4.
#. A PE is busy from its choice in E3 until the E1 edge of its completion,
   which ends the cycle after ``cmpl_valid``.
#. A completion from before a core reset must reach the port before
   ``CORE_READY`` rises. The PE array drops its completions when
   ``disp_rst_n`` falls, and the sweep (32 free-mask rows and 256 directory
   sets) is longer than any completion path.
#. The freshness check uses per-PE flops that hold the range and first slot
   of the PE's last output. They are cleared when a completion on another PE
   writes an overlapping range. The directory need only name the PE.
#. A task that reads ``in0`` from a hit reserves the buffer's slots in the
   free mask until its completion.
#. A task that E3 returns to the ready tasks after a fence keeps its age,
   class and passes.
#. Software must keep at least one PE of every type enabled. A fully fenced
   type holds its tasks in the window, and once they fill it admission stops
   for every type.
#. The wake-up bound of 9 cycles holds for up to five tasks woken in one
   cycle, and for four when a passed-over task is taken between them. The
   specification takes a passed-over task between woken tasks only after 13
   passes, five more than the starvation bound of 8.

Directed tests
--------------

Each counterexample becomes a testbench case. The inputs are at the ports,
and every case runs after the bring-up sequence.

.. list-table::
   :header-rows: 1

   * - Case
     - Inputs
     - Expected outcome
   * - DMA credit
     - Hold ``dma_ready`` low. Admit independent tasks of types 0, 1 and 2,
       each with ``in0`` not held by any PE.
     - No DMA command is lost or repeated. Every dispatch message with
       ``in0_dma`` or ``in1_dma`` set has exactly one command, and the
       commands flow once ``dma_ready`` rises.
   * - Slot free bypass
     - On one PE, run tasks whose runs take more than half of the 64 slots
       back to back, so that the ring pointer wraps onto the slots of the task
       just completed. Keep the free-mask write port busy with completions on
       the other links in the same cycles.
     - Every dispatch message names slots from the ring pointer as the
       interface places them, and no two tasks on the PE share a slot while
       both are in flight.
   * - Row and clear on one edge
     - Task A runs and writes range R. Present task B, which reads R, so
       that B is written in A1 in the cycle after A's ``cmpl_valid``.
     - B does not wait for any further completion. Its ``disp_valid`` rises
       at most 9 cycles after its admission edge.
   * - Stale completion after a core reset
     - Dispatch a task with tag ``t`` to PE ``p``. Pulse ``core_rst_n``
       while it runs. In the first cycle after the reset ends, drive
       ``cmpl_valid`` with tag ``t`` and PE ``p``.
     - The completion is dropped and ``STALE_COMPLETIONS`` reads 1. A task
       later given tag ``t`` on PE ``p`` is retired only by its own
       completion.
   * - Copy invalidated by another writer
     - Task A (type 0, ``out`` = R) completes on PE 0. Fence PE 0, run task B
       (type 0, ``out`` = R) on PE 1, enable PE 0 again. Then admit task C
       (type 0, ``in0`` = R).
     - C is never sent to PE 0 with ``in0_dma`` clear. If it goes to PE 0,
       ``in0`` comes by DMA.
   * - Write after read
     - Task A (``in0`` = R) runs. Admit task B (``out`` = R), then task C
       (``in0`` = R).
     - B's ``disp_valid`` rises only after A's completion is taken, and C is
       dispatched only after B's.
   * - Write after write
     - Task A (``out`` = R) runs. Admit task B (``out`` = R, ``in0``
       elsewhere).
     - B is dispatched only after A's completion is taken.
   * - Fence with a message waiting
     - Hold ``disp_ready[0]`` low with a message for PE 0 in the link. Write
       ``PE_ENABLE`` with bit 0 clear.
     - ``reg_ack`` rises only after the message is taken. No later message
       names PE 0 until the bit is set again.
   * - Base wake-up latency
     - One task waits only on a task running on a PE of another type. That
       PE raises ``cmpl_valid`` in cycle 0.
     - ``disp_valid`` of the waiting task rises in cycle 5.
   * - Passed-over task among woken tasks
     - One ready task is passed over by woken tasks seven times. Then one
       completion wakes four tasks of four types.
     - The woken tasks leave in cycles 5 to 8 and the passed-over task in
       cycle 9. After eight passes the same holds, since a starved task
       yields to woken tasks until its thirteenth pass.

Negative cases
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Error reported
   * - ``murphi_no_dma_credit``
     - credits without DMA places
     - DMA FIFO overflow
   * - ``murphi_link_limit_over_depth``
     - link credit limit one above the FIFO depth
     - link FIFO overflow
   * - ``murphi_no_free_bypass``
     - E3 read without the pending free
     - slot owned twice
   * - ``murphi_row_ignores_clear``
     - A1 row keeps a bit cleared at its edge
     - dependency only on live entries
   * - ``murphi_wakeup_four``
     - wake-up limit 4
     - wake-up over the limit
   * - ``murphi_stale_completion_late``
     - old completion after the sweep
     - stale completion taken
   * - ``murphi_last_output_kept``
     - no invalidation of other copies
     - in0 not current
   * - ``murphi_no_war``
     - no write after read
     - task started before a task it depends on completed
   * - ``murphi_no_waw``
     - no write after write, every input by DMA
     - task started before a task it depends on completed
   * - ``murphi_fence_early_ack``
     - fence acknowledged at once
     - no message for a fenced PE after the acknowledge
