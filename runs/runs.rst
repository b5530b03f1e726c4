Runs
====

Each row is a run that decided something. Slacks are at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps setup uncertainty, from the project's own
placed report, and rest on the typical-only SRAM timing view with a 10% derate,
so they are estimates. Hold, overflow and DRC are not measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (µm²)
     - Record
   * - P1
     - ``fiord_subnet``
     - placement
     - −35.3
     - −5.4
     - not run
     - not run
     - not run
     - 93,721
     - 11,408
     - :doc:`partition-first-placement`
   * - P2
     - ``fiord_subnet``
     - placement
     - −48.7
     - −7.9
     - not run
     - not run
     - not run
     - 93,486
     - 11,395
     - :doc:`partition-first-placement`
   * - T1
     - ``fiord_slv``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 71,385
     -
     - :doc:`first-synthesis`
