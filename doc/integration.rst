Siltstone-TSU integration notes
===============================

``tsu`` is delivered as one flat hard block that contains its PLL. Its north
edge faces the descriptor source and the DMA engine, its east edge the PE
array, and its south edge the control bus, the reset controller and the test
controller. The PLL sits in the south-west corner, with ``ref_clk`` entering
on the west edge next to it. Port widths, message formats, registers and the
outcome of every reset are given in ``doc/interface.rst``. These notes give
what the chip around the block must provide.

Connections
-----------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Connects to
     - Notes
   * - North
     - ``desc_valid``, ``desc_carrier``, ``desc_data``, ``desc_ready``
     - descriptor source of the control processors
     - one ready per carrier queue, registered on both sides
   * - North
     - ``dma_valid``, ``dma_cmd``, ``dma_ready``
     - command input of the DMA engine
     - one command per task that needs a transfer
   * - East
     - ``disp_valid``, ``disp_data``, ``disp_ready``
     - PE array, link ``t`` to the PEs of type ``t``
     - no retiming stage between the block and the PE clusters
   * - East
     - ``cmpl_valid``, ``cmpl_data``
     - PE array, link ``t`` from the PEs of type ``t``
     - no ready, one completion a link a cycle
   * - East
     - ``disp_rst_n``
     - reset of the PE array and the DMA engine
     - 0 whenever the core domain is in reset
   * - South
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``reg_clk``
     - control bus bridge
     - four-phase, 100 MHz, asynchronous to the core
   * - South
     - ``core_rst_n``, ``reg_rst_n``, ``ref_rst_n``
     - reset controller
     - asynchronous, active low
   * - South
     - ``test_mode``, ``scan_en``, ``scan_clk``, ``scan_in``, ``scan_out``
     - test controller
     - 0 on ``test_mode`` and ``scan_en`` in functional mode
   * - West
     - ``ref_clk``
     - 122.88 MHz radio reference
     - pin within 20 um of the PLL's ``REFCLK``

The PE array must put at most one completion a cycle on each link. When two
PEs of one type complete in the same cycle, the PE array sends one and holds
the other for a later cycle.

Clocks
------

The block has no clock output. ``core_clk`` is made inside it by ``u_pll`` at
eight times ``ref_clk``, and every rising edge of ``REFCLK`` is also a rising
edge of ``CLKOUT``. Insertion from ``u_pll/CLKOUT`` to the port
registers is at most 350 ps at the slow corner. The north and east ports are
synchronous to ``core_clk``, so the PE clusters, the DMA engine and the
descriptor source must run on clocks derived from the same 122.88 MHz
reference by the same phase rule, with the same insertion to their port
registers. The skew of the reference between the block's ``ref_clk`` pin and
the other PLLs' reference inputs, and any difference in insertion, count
against the budgets of the north and east ports.

``reg_clk`` is 100 MHz and asynchronous to the other clocks. ``scan_clk`` is
100 MHz and toggles only in shift mode. In shift mode ``test_mode`` selects
``scan_clk`` in all domains of the block, and the PLL output is not used.

PLL supplies and bumps
----------------------

The PLL has a separate supply, VDDA and VSSA, and no connection to VDD or VSS.
Two dedicated bumps directly over the PLL feed its M8 pins. The PLL draws 3 mW
from VDDA (4.3 mA at 0.7 V). The chip must place these two bumps, and the VDD
and VSS bumps over the rest of the block, at the positions that
``signoff/tsu.toml`` gives as the sources of the IR analysis. The chip routes
nothing on M1 to M7 over the PLL and its 6 um halo. VDDA must be up before
``PLL_CTRL.EN`` is set.

Bring-up
--------

1. Bring up VDD, VSS, VDDA and VSSA, and start ``ref_clk`` and ``reg_clk``.
2. Release ``ref_rst_n``, ``reg_rst_n`` and ``core_rst_n``, in any order. The
   core stays in reset because ``CORE_RUN`` is 0, and ``disp_rst_n`` holds the
   PE array and the DMA engine in reset.
3. Fence any PE known to have failed by writing ``PE_ENABLE``. The write is
   acknowledged at once, and the core fetches the mask when it leaves reset.
4. Run the register sequence of ``doc/interface.rst`` (Bring-up). It enables
   the PLL, waits for ``LOCK``, sets ``CORE_RUN`` and waits for
   ``CORE_READY``.

``disp_rst_n`` rises when the core's reset ends, before ``CORE_READY``. The PE
array and the DMA engine must be out of reset by the time ``desc_ready`` first
rises.

Resets and duties of the chip
-----------------------------

The PE array and the DMA engine reset from ``disp_rst_n``. It comes from a
``core_clk`` register and meets the east output budget, so logic on a clock of
the same phase can use it as a synchronous reset. Logic on another clock must
synchronize its release. After ``disp_rst_n`` falls, the PE array drops every
task. A completion of a task from before the reset that still arrives is
dropped and counted in ``STALE_COMPLETIONS``.

The PEs and the DMA engine must keep these rules.

* A PE does not start a task before every input that the dispatch message
  flags with ``in0_dma`` or ``in1_dma`` has arrived. The DMA engine tells the
  PE by the tag that the command carries.
* A PE writes its whole output range to system memory before it raises its
  completion.
* A completion returns the tag and the PE number of its dispatch message.
* An input not flagged for DMA is already in the slots that the message names,
  so the PE must not overwrite its scratchpad outside the slots that its
  messages name.

Software must clear ``CORE_RUN`` before it resets the reference domain or
changes ``PLL_CTRL``, and run the bring-up sequence again after a reset of the
reference domain. A fence is a write to ``PE_ENABLE``. Its acknowledge means
that no new task will go to the fenced PEs. A task that a fenced PE is running
completes normally. Software must not fence every PE of a type while tasks of
that type are queued (``doc/design_review.rst``, R18).

Port timing
-----------

The budgets at each port are those of ``doc/interface.rst`` (Ports). They
count from the mean clock arrival at the block's registers, and the chip's
side of each path must fit within them, including its clock offset from
that mean. The block's timing assumes a ``BUFx4_ASAP7_75t_L`` driving each
input and a 4 fF load on each output. A heavier net on the chip needs a
buffer next to the pin. The east links have no retiming stage, because each
stage would lengthen the wake-up.

Views delivered
---------------

The block's own views are built from the checkout by ``make handoff`` and
none is committed (Hand-off views, below). The PLL's abstract and timing are
``views/clock_pll.lef`` and ``views/clock_pll.lib`` (typical only). The IR
drop maps, one voltage and current map a supply, are written by the sign-off
run into ``build/signoff/full/ir/``.

Hand-off views
--------------

``make handoff`` writes the views of one routed variant of the flow
(``FLOW_VARIANT``, ``base`` by default) into ``build/handoff/<variant>/``,
or into ``HANDOFF_DIR``. They are taken from that variant's
``6_final.odb``, ``6_final.gds`` and ``6_final.spef``, and
``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_SPEF`` can name other inputs.
The logs and the constraints from which the timing models were written are
kept in ``run/`` beside the views.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``tsu.gds``
     - layout
     - copy of ``6_final.gds``
   * - ``tsu.lef``
     - abstract with size, pins and an obstruction on every layer that the
       block uses
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``tsu_slow.lib``
     - timing model at SS, 0.63 V, 100 C
     - ``write_timing_model``, slow Liberty alone
   * - ``tsu_fast.lib``
     - timing model at FF, 0.77 V, 0 C
     - ``write_timing_model``, fast Liberty alone
   * - ``tsu.v``
     - gate-level netlist with scan, without taps, fillers and other
       physical-only cells
     - ``write_verilog``
   * - ``tsu_pg.v``
     - the same netlist with the ``VDD``, ``VSS``, ``VDDA`` and ``VSSA``
       ports and connections
     - ``write_verilog -include_pwr_gnd``
   * - ``tsu.spef``
     - parasitics of the routed block
     - ``6_final.spef`` of the flow, or ``extract_parasitics`` with the
       platform's rules where the flow wrote none
   * - ``func.sdc``, ``shift.sdc``, ``common.tcl``
     - constraints of both modes as shipped
     - copy of ``constraints/``

Both SDC files source ``common.tcl`` from their own folder and the
``sdc.tcl`` of the sign-off command, which provides ``at_mean_arrival``.

Corners
~~~~~~~

The slow model is written with the SS views of the LVT, RVT and SLVT cells
and the fast model with their FF views. Both use the typical-only views of
the SRAMs and of the PLL (``views/clock_pll.lib``), as the flow's two
corners do. Each model is written in an OpenROAD session of its own with
only its corner loaded, because with both corners loaded the fast model
takes the slow corner's delays and hides hold misses at the top. Setup is
timed with the slow model and hold with both.

Clock of the arcs
~~~~~~~~~~~~~~~~~

``core_clk`` starts at ``u_pll/CLKOUT`` and has no port, while a Liberty arc
can only refer to a pin of the cell. The arcs of the north and east ports
therefore refer to ``ref_clk``. This rests on the PLL's phase rule (see
Clocks): every rising edge of ``REFCLK`` is a rising edge of ``CLKOUT``, so
a ``core_clk`` edge at a register is a ``ref_clk`` edge at the pin plus the
insertion of the tree. For the models, ``core_clk`` is created on the
``ref_clk`` port as well as on ``u_pll/CLKOUT`` and stopped at the loads of
the ``ref_clk`` net, so it still reaches the registers through the PLL
alone. The net from the ``ref_clk`` pin to ``REFCLK`` (at most 20 um) is
left out. At the chip, the block's ``ref_clk`` pin carries the 122.88 MHz
reference, and the clocks of the neighbours must be created in phase with
it at eight times its frequency. Setup on a north or east path is then timed
over one ``core_clk`` period and hold at the same edge, as inside the
block. The arcs of the register port refer to ``reg_clk``.

Contents of the models
~~~~~~~~~~~~~~~~~~~~~~

Each model describes the functional mode (``test_mode`` and ``scan_en`` at
0). It holds the setup and hold time of every input, the clock-to-output
delay and transition of every output against its load, the pin
capacitances, and the clock tree delay of ``reg_clk``. The insertion of the
block's clock trees is inside every arc. A port bit that is constant or
unused has no arc.

The models leave out the following.

* The driving cell of ``common.tcl``. ``write_timing_model`` counts the
  driving cell of the clock port into every arc, so the models are written
  from a copy of the constraints without ``set_driving_cell``. Input
  transitions are ideal in the model, and the chip's own drivers apply.
* Derates and uncertainty. Every arc is nominal at its corner, so the chip
  applies its own on-chip variation and uncertainty to the block.
* The port budgets. The input and output delays of ``func.sdc`` are not in
  the model, and the budgets of ``doc/interface.rst`` stay the contract.
* The shift mode. The chip times the scan ports flat, with ``shift.sdc``
  and the netlist.
* A clock tree delay for ``ref_clk``, since ``core_clk`` shares its pin in
  the models.
* Supply pins. ``VDD``, ``VSS``, ``VDDA`` and ``VSSA`` appear as input
  pins with no arcs.

Parasitics and checks
~~~~~~~~~~~~~~~~~~~~~

On a database before routing, the views step estimates parasitics from
placement (``estimate_parasitics -placement``) and says so in
``run/views.log`` and ``run/parasitics.txt``. Views made that way serve
trials of the scripts only.

``scripts/check_handoff.py`` ends ``make handoff``, and the target fails if
any of its rules fails.

.. list-table::
   :header-rows: 1

   * - Rule
     - Passes when
   * - ``files``
     - every view exists and is not empty
   * - ``gds``
     - ``tsu.gds`` equals the flow's layout
   * - ``lef_ports``, ``lef_size``
     - macro ``tsu`` has a pin for every port of the database and no
       other, and the die's size
   * - ``liberty_ports``
     - each model has a pin for every port and no other
   * - ``liberty_clocks``
     - each model has an arc on ``ref_clk`` for every north and east port
       and on ``reg_clk`` for every port of the register port
   * - ``corners``
     - the fast model has the higher nominal voltage and the shorter delay
       on every clock-to-output arc
   * - ``netlist_ports``
     - both netlists declare every port
   * - ``spef``
     - the SPEF names design ``tsu`` and every signal port
   * - ``sdc``
     - the three constraint files equal those of ``constraints/``
   * - ``model_sdc``
     - the models' constraints have no ``set_driving_cell`` and create
       ``core_clk`` on ``ref_clk``

``make handoff-bad`` breaks every rule once in a copy of the views
(``tests/cases/handoff_bad.tcl``) and fails unless each is reported. It also
shows that the models' constraints are not written from a ``func.sdc`` that
no longer creates ``core_clk`` on ``u_pll/CLKOUT``.

Known limits
------------

Every target not yet met stands in ``signoff/pending`` with its figure and
cause. The block is signed off only when ``signoff run signoff/tsu.toml`` ends
in SIGNOFF PASS. These limits concern integration.

.. list-table::
   :header-rows: 1

   * - Limit
     - Effect
   * - Five tasks woken by one completion (R13), or a starved task ahead of a
       four-task wake-up (R17)
     - The last task leaves in cycle 10, one cycle over the specification's 9.
   * - Every PE of a type fenced (R18)
     - Tasks of that type fill the window and admission stops for all
       carriers.
   * - ``STALE_COMPLETIONS`` after a core reset (R20)
     - The register may keep the count from before the reset until the next
       stale completion.
   * - Fenced PE still busy
     - No register shows whether a fenced PE still runs its last task. The PE
       array must tell before the PE is powered down.
   * - PLL and SRAM views
     - They are typical only and carry a 10% derate, so timing through them is
       an estimate.
   * - Reference reset with ``CORE_RUN`` at 1
     - The core clock stops without a core reset. The state is kept and the
       software sequence above is needed.
   * - SRAM test
     - The SRAMs are outside the scan chains and have no built-in self-test.
   * - LVS
     - The flow's ``make lvs`` does not run on this installation, so LVS
       rests on the ``signoff`` lvs check alone.
