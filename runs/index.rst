Run records
===========

Each run that decided something has a record here. Figures are from the
slow corner (SS, 0.63 V, 100 C) unless a record says otherwise. Timing at
placement uses ideal clocks and placement parasitics; it is an estimate of
what the routed design will show.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - `place-1 <place-1.rst>`_
     - f19c906
     - placement, repair stopped
     - -735 (-467 after partial repair)
     - -447
     - not run
     - not run
     - not run
     - 71,171 at synthesis, 79,179 placed
     - 9,087 at synthesis
