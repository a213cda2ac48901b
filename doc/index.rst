Beryl-CXD documents
===================

Beryl-CXD is the coexistence and radar detector of a Wi-Fi 7 access point, built in ASAP7 at 1.44 GHz as a top level and four segment partitions.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - `Beryl-CXD interface <interface.rst>`__
     - ports, protocols, arithmetic and registers, as seen from outside
   * - `Beryl-CXD plan <plan.rst>`__
     - units, clocking, memories, floorplan, power, timing plan and verification
   * - `Beryl-CXD design review <design_review.rst>`__
     - failing cases found in the plan, their fixes and the tests that cover them
   * - `Beryl-CXD integration notes <integration.rst>`__
     - clocks, resets, port budgets, scan, hand-off views and pin order for the chip
