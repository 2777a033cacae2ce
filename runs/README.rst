Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow
corner, hold at the fast corner, from the flow's own timer unless the record
says sign-off. Areas are the standard cells without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `001 <001-first-synthesis.rst>`_
     - 7d9564f
     - synthesis
     - -60 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,535
   * - `002 <002-first-routed.rst>`_
     - b03244a
     - GDS
     - +14 (flow)
     - 0
     - +8 (flow)
     - 2,189 congested gcells at global route
     - 0
     - not recorded
   * - `003 <003-power-grid.rst>`_
     - 8bd501a
     - GDS
     - +15 (flow)
     - 0
     - +7 (flow)
     - 1,194 gcell edges over capacity at global route
     - 0
     - 16,187
   * - `004 <004-register-copies.rst>`_
     - a68e85b
     - GDS
     - +14 (flow)
     - 0
     - +7 (flow)
     - 601 gcell edges over capacity at global route
     - 0
     - not recorded
