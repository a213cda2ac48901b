Runs
====

One row for each run that decided something. Each has a short record beside this page. Slack figures are at the slow corner (SS) unless the row says otherwise, and hold is at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Cell area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - both
     - synthesis
     -
     -
     -
     -
     -
     - 8,566 (seg), 4,724 (top)
   * - `r02 <r02_top_sram_position.rst>`_
     - top
     - trial global route
     - +9.5
     - 0
     -
     - 3,017 then 20 edges
     -
     -
   * - `r03 <r03_first_placement.rst>`_
     - both
     - placement
     - +13.7 (seg), +9.5 (top)
     - 0
     - not run
     - 0 (seg)
     -
     -
