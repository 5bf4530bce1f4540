Siltstone-TSU release 1.0
=========================

Release 1.0 of ``tsu`` is the routed database of run route-6
(``runs/route-6.rst``): RTL of d96219c, taken to the detailed route by the
flow of 3d6e966 and finished without its ECO. It is not signed off.
``signoff run signoff/tsu.toml`` ends in SIGNOFF OPEN, so
``signoff run --release`` was not run. Each open item stands in
``signoff/pending`` with its figure and cause.

Building the release
--------------------

The stages up to the detailed route are the same at every commit from
3d6e966 to the release commit, because the later flow changes are in the
ECO or switched off by default, and the flow repeats exactly at a fixed
thread count (route-5 and route-6 made the same database). From a clean
checkout of the release commit:

.. code-block:: sh

   make place NUM_CORES=12
   make cts grt route NUM_CORES=12
   make final gds layout-checks scan-shift NUM_CORES=12
   signoff run signoff/tsu.toml --record --out build/signoff/full
   make handoff

This is ``make signoff`` without its ECO stage, whose detailed route stalls
on this block. The release was not rebuilt this way from the release
commit.

Views
-----

``make handoff`` builds the views from the release database into
``build/handoff/base/`` and checks each against it (``doc/integration.rst``,
Hand-off views). None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, SRAMs and PLL as references to merge
     - ``tsu.gds``
   * - Abstract
     - ``tsu.lef``
   * - Timing and power, slow and fast
     - ``tsu_slow.lib``, ``tsu_fast.lib``
   * - Netlists without and with supplies
     - ``tsu.v``, ``tsu_pg.v``
   * - Parasitics
     - ``tsu.spef``
   * - Constraints of each mode
     - ``func.sdc``, ``shift.sdc``, ``common.tcl``
   * - PLL as delivered
     - ``clock_pll.lef``, ``clock_pll.lib``, ``clock_pll.sv``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.0
   * - Setup, SS / TT / FF (ps)
     - 0
     - **-155.1** / +18.2 / +84.6
   * - Hold, SS / TT / FF (ps)
     - 0
     - **-65.8** / **-68.3** / **-70.1**
   * - Insertion to port registers, SS / FF (ps)
     - 350
     - 346.7 / 229.9
   * - Port skew of ``core_clk``, SS (ps)
     - 50.9
     - 21.6
   * - Clock pin slew, TT (ps)
     - 60
     - **105.9** (744 pins)
   * - Data slew, SS (ps)
     - 320
     - **389.8** (119 pins; 17 at FF)
   * - Router, DRC, LVS
     - clean
     - 0, 0, clean
   * - Static IR drop, worst supply
     - 2%
     - 1.17% (VDD)
   * - Power at the bench's workload, TT
     - reported
     - 88.0 mW
   * - Cells, cell area
     - about 50,000 planned
     - 93,353, 13,439 um2
   * - SLVT share
     - 35%
     - 8.3%
   * - Wake-up, worst listed case (cycles)
     - 9
     - **10**
   * - Mutants caught, all / control
     - 85% / 70%
     - 28 of 30 / 19 of 20

Closed since the first sign-off
-------------------------------

Against ``runs/signoff-1.rst``: routing went from 7,903 violations to 0,
DRC and LVS from dirty to clean, static IR drop from 7.88% to 1.17%, and
insertion from 404.5 to 346.7 ps, inside its limit. The wake-up of five
tasks and the starvation case R17 came from 10 cycles to 9. The bench
catches mutant 90 since the interface gives the ``PE_ENABLE`` latency.

Open
----

* Setup (-155.1 ps) and hold (-70.1 ps): the ECO's repair reached
  -110.2 ps and -47.3 ps on its estimate but was not routed
  (``runs/route-6.rst``).
* Clock pin slew at TT (105.9 ps): a bound on the clock-gate copies cleared
  it on a global route of the tree, not yet on a layout
  (``runs/cts-7.rst``).
* Data slew at SS and FF.
* Wake-up: five listed cases take 10 cycles (R13, R17, R28 to R30 in
  ``doc/design_review.rst``).
* Placement setup bound (-51 ps): -80.0 ps.
* Three surviving mutants (7, 19 and 93), listed in the README.
