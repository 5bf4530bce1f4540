Siltstone-TSU release 1.0
=========================

Release 1.0 of ``tsu`` is the routed database of run route-7
(``runs/route-7.rst``): RTL of d96219c, built by one ``make signoff
NUM_CORES=12`` from a clean checkout at ee85a6e with an empty build folder,
ECO stage included, in 3 h 38 min. It is not signed off. ``signoff run
signoff/tsu.toml`` ends in SIGNOFF OPEN, so ``signoff run --release`` was
not run. Each open item stands in ``signoff/pending`` with its figure and
cause. An earlier build of this release, route-6, was finished without its
ECO, whose detailed route stalled; route-7 replaces it.

Building the release
--------------------

From a clean checkout of ee85a6e, or of any later commit that changes no
stage's result (the commits after it change the documents, the run
records, the scan-shift script's tracing bound and a clock-tree option
that is off by default):

.. code-block:: sh

   make signoff NUM_CORES=12
   make handoff

The flow repeats exactly at a fixed thread count: route-7's stages up to
the detailed route gave route-6's figures and router markers. The
``scripts/scan_shift.sh`` of ee85a6e fails this layout (it traced at most
eight buffers a chain link, and the ECO left nine on three links); the
script of e9ca57f passes it.

Views
-----

``make handoff`` builds the views from the release database into
``build/handoff/base/`` and checks each against it (``doc/integration.rst``,
Hand-off views). None of them is committed. On the release database,
``make handoff`` passed 42 checks with none failed, and ``make
handoff-bad`` was caught on every rule (``runs/route-7.rst``).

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
     - Release 1.0 (route-7)
   * - Setup, SS / TT / FF (ps)
     - 0
     - **-128.7** / +15.8 / +87.9
   * - Hold, SS / TT / FF (ps)
     - 0
     - +2.1 / **-24.0** / **-39.5**
   * - Insertion to port registers, SS / FF (ps)
     - 350
     - 346.3 / 228.5
   * - Port skew of ``core_clk``, SS (ps)
     - 50.9
     - 21.9
   * - Clock pin slew, TT (ps)
     - 60
     - **102.7** (745 pins)
   * - Data slew, SS (ps)
     - 320
     - **324.9** (9 pins; none at FF)
   * - Router, DRC, LVS
     - clean
     - 0, 0, clean
   * - Static IR drop, worst supply
     - 2%
     - 1.15% (VSS)
   * - Power at the bench's workload, TT
     - reported
     - 88.2 mW
   * - Cells, cell area
     - about 50,000 planned
     - 104,343 placed (84,401 at synthesis), 14,244 um2
   * - SLVT share
     - 35%
     - 8.4%
   * - Scan shift, eight chains of 1,864
     - no wrong bit
     - 0 wrong (script of e9ca57f)
   * - Wake-up, worst listed case (cycles)
     - 9
     - **10**
   * - Mutants caught, all / control
     - 85% / 70%
     - 28 of 30 / 19 of 20

Closed since the first sign-off
-------------------------------

Against ``runs/signoff-1.rst``: routing went from 7,903 violations to 0,
DRC and LVS from dirty to clean, static IR drop from 7.88% to 1.15%, and
insertion from 404.5 to 346.3 ps, inside its limit. Setup went from -194.1
to -128.7 ps and hold from -192.3 to -39.5 ps, hold at SS now passing. The
ECO stage, scripted in ``flow/eco.tcl`` and run by ``make signoff``, now
converges. The wake-up of five tasks and the starvation case R17 came from
10 cycles to 9. The bench catches mutant 90 since the interface gives the
``PE_ENABLE`` latency.

Open
----

* Setup (-128.7 ps at SS) and hold (-24.0 ps at TT, -39.5 ps at FF on scan
  inputs inside ``u_depcheck``), ``runs/route-7.rst``.
* Clock pin slew at TT (102.7 ps): a bound on the clock-gate copies cleared
  it on a global route of the tree but cost 68.8 ps of setup at a closing
  run's global route (``runs/cts-7.rst``).
* Data slew at SS, 9 pins at up to 324.9 ps.
* Wake-up: five listed cases take 10 cycles (R13, R17, R28 to R30 in
  ``doc/design_review.rst``).
* Placement setup bound (-51 ps): -80.0 ps.
* Three surviving mutants (7, 19 and 93), listed in the README.
* The register port of this release can write ``PLL_CTRL`` with the idle
  bus when ``reg_rst_n`` falls between the ``reg_clk`` edge that accepts a
  ``PLL_CTRL`` access and the next. The RTL from 4260f77 accepts no access
  and raises no request to another domain while the port is held in reset,
  and takes the write data at the accepting edge; route-10
  (``runs/route-10.rst``) is its layout.
