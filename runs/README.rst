Runs
====

Each row is a run that decided something. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps uncertainty, on placement
parasitics and ideal clocks, so every figure here is an estimate. Hold,
global-route overflow and DRC are judged after the tree and routing, which
no run has reached yet. Areas are standard cells without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - :doc:`001 <001_first_synthesis>`
     - cqe_slice
     - synthesis
     -
     -
     -
     -
     -
     - 10,711
   * - :doc:`001 <001_first_synthesis>`
     - cqe_seq
     - synthesis
     -
     -
     -
     -
     -
     - 2,697
