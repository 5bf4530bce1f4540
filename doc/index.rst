Siltstone-TSU documents
=======================

Siltstone-TSU is the hardware task scheduler of the baseband SoC, one flat
ASAP7 block at 983.04 MHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Specification <specification.rst>`__
     - units, clocks and resets, memories, admission and wake-up, throughput,
       sizing, floorplan, port budgets, clock tree, power grid, Vt plan, scan,
       and where each target is checked
   * - `Interface <interface.rst>`__
     - ports, messages, register map, resets and the outcome where requests
       meet
   * - `Pipeline <pipeline.rst>`__
     - core internals, stage by stage
   * - `Models <models.rst>`__
     - Murphi models of the protocol and the pipeline, and what they found
   * - `Design review <design_review.rst>`__
     - findings with their failing cases, fixes and tests
   * - `Integration notes <integration.rst>`__
     - connections, clocks, PLL supplies, bring-up, duties of the chip, views
       delivered and known limits
   * - `Release 1.0 <release-1.0.rst>`__
     - the release database, how it is built, its figures and open items
