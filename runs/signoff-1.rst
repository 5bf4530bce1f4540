First full sign-off
===================

The globally routed database of ``runs/route-1.rst`` (variant ``p1``, RTL of
b3029c2, the tree of route-1) was routed in detail, finished, streamed to
GDS and judged by ``signoff run signoff/tsu.toml -D variant=p1 --record``
with every group, both modes and all corners. The flow was that of
commit 67b7b67 (detailed routing bounded to two passes, no antenna repair
after it). The run wrote ``runs/signoff.csv``. Its verdict, once the rows of
``signoff/pending`` for the checks that now pass were removed, is that every
failure is an open item.

.. image:: signoff-1.png

Cells of ``6_final.odb`` by unit (``scripts/placement_map.tcl``).

Routing
-------

A first attempt ran three router passes (47, 61 and 42 minutes at 12
threads) and fell from 40,731 to 7,903 and 6,662 violations, about 15% a
pass, so it would not have converged in a session and was stopped in its
fourth pass. The route was then run again from ``5_1_grt.odb`` with
``DETAILED_ROUTE_END_ITERATION = 1``, which the router takes as its last
pass number, so it ran two passes (1 h 50 min, 37.9 GB at its peak) and
stopped with 7,903 violations::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  CutSpcTbl            0      0      0      0    178      0     71      0     14      0
  EOL                  0    687      0    111      0    113      0      3      0      1
  Metal Spacing       92    193      0    876      0    170      0     15      0      1
  Short                0    400     14    194      3    145      0      6      0      0
  eolKeepOut           0   2970      0    378      0    502      0     18      0      3

Wire length is 828,374 um with 1,144,030 vias; M2 to M4 carry 81% of it.
Most markers lie in the south half of the core, and many of those on M3 and
M4 are against the power stripes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Checks that pass
     - Open, with the tool's figure
   * - project
     - lock, record (figures written)
     - goals: five tasks woken at once take 10 cycles (at most 9)
   * - function
     - design, bench, coverage, mutants, gatesim
     -
   * - logic
     - size, equiv, structure, crossings
     - rtl: 1,247 of 13,576 next states differ, 1,124 RTL registers without
       a partner (``runs/synth-names.rst``)
   * - layout
     - placement, macros, grid, antenna, power (89.2 mW)
     - routing: 7,903 violations, 707 shorts; ir: 7.88% on VDD (55.2 mV)
       and 6.01% on VSS at ``u_allocator.u_freemask.u_rf``, VDDA 0.36%
   * - decks
     -
     - drc: eight rules that stock blocks keep, on 89 of 442 windows; lvs:
       424 shorts, one joining VDD and VSS
   * - timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, clocks (slew), electrical (slew, port buffers)

Timing on extracted parasitics::

  fail setup/func/SS: -0.19414 ns (at least 0), u_retire.completion_tag[1][3]$_DFF_P_/QN to u_depcheck.ready[7]$_SDFF_PP0_/D; 2330 of 30895 endpoints miss, by 95.21 ns in all
  fail hold/func/SS: -0.08423 ns (at least 0), desc_data[79] to u_intake.input_data[79]$_DFF_P_/D; 1062 of 30872 endpoints miss, by 22.71 ns in all
  fail hold/func/FF: -0.079501 ns (at least 0), u_depcheck.payload_data[8]$_DFF_P_/QN to u_dispatcher.u_payload_low.u_rf/wdata_in[8]; 3158 of 30872 endpoints miss, by 38.6 ns in all
  fail hold/shift/SS: -0.19234 ns (at least 0), u_regport.stat_ack$_SDFF_PP0_/QN to u_core_regs.u_stat_ack_sync.meta$_DFF_P_/D; 1105 of 30886 endpoints miss, by 26.78 ns in all
  fail output_hold/shift/SS: -0.10409 ns (at least 0), u_pll_ctrl.pll_fbdiv[0]$_SDFFE_PP0P_/QN to scan_out[4]; 36 of 569 endpoints miss, by 2.807 ns in all
  pass port_skew/func/SS/core_clk 0.034169 ns (at most 0.050863), u_intake.input_data[78]$_DFF_P_/CLK at 0.3762, mean 0.342; 0 of 793 port registers over

The worst setup path is the wake-up logic from a completion tag to a ready
bit, 1.12 ns of logic between registers whose clocks are 63 ps apart. The
north input registers miss hold because their clock arrives up to 89 ps
after the mean arrival that the port budgets count from. In shift mode the
synchronizer inputs from the register domain miss hold against the later
core tree, as ``runs/route-1.rst`` found. The region tree of
``runs/cts-2.rst`` brings the north spread from 117 to 23 ps and lines up
the shift domains, but it has not been routed.

Project checks
--------------

``make final`` ran the layout checks on ``6_final.odb`` with its SPEF::

  FAIL insertion/slow: 793 port registers, latest 404.5 ps at u_intake.input_data[78]$_DFF_P_/CLK (at most 350)
  PASS insertion/fast: 793 port registers, latest 268.0 ps at u_intake.input_data[78]$_DFF_P_/CLK (at most 350)
  PASS slvt_share: 4.9% of 91502 cells and 16 macros (at most 35%)
  PASS utilization: 52.0% of 40053 um2 core (target 52% +-2)
  PASS pll_keepout_wires: 91345 routed nets, 0 other than the PLL's own on M1-M7 in the keep-out
  PASS ref_clk_distance: 11.3 um from ref_clk to REFCLK (at most 20)
  PASS scan_chains: 8 chains of [1861, 1862, 1862, 1862, 1861, 1862, 1862, 1862]

Extracted wires give 404.5 ps of insertion where the placement estimate of
the same tree gave 462.1 ps, since the estimate charges every clock wire at
51 ohm/um. ``make scan-shift`` on the final netlist first reported chains 4
to 7 broken after their full length: the netlist writes their
``scan_out`` ports as assigns, which the tracer did not follow. With that
fixed (971bc09)::

  SCAN chain 0: 1861 flops, inverted, 96 bits compared, 0 wrong, 0 unknown
  SCAN PASS: 8 chains shifted

``make handoff`` wrote the GDS, abstract LEF, slow and fast Liberty, the
netlists, SPEF and SDC of ``p1`` and its check passed (29 passed, 0
failed).

Static IR drop
--------------

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Limit
   * - VDD
     - 55.2 mV, 7.88%
     - 2%
   * - VSS
     - 42.1 mV, 6.01%
     - 2%
   * - VDDA
     - 2.5 mV, 0.36%
     - 2%
   * - VSSA
     - 2.3 mV, 0.33%
     - 2%

The worst point on VDD and VSS is the free-mask register file at
(235.4, 76.5) um in the east macro group, 28 um east of the last VDD bump
column, with 1.5 mW for each SRAM and 89.2 mW in all. The flow's own
analysis at the slow corner, with its default supply points, reported
13.7 mV.

Not done
--------

Antenna repair after detailed routing was skipped for time; the sign-off
antenna check passes, with the note that the kit has no antenna rules. No
ECO was run. The DRC deck ran on 89 of the die's 442 windows, as the
command does by default.
