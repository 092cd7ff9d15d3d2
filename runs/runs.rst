Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - first synthesis (``first_synthesis.rst``)
     - ``27a579e``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,525 cells, 6,476 macros
   * - first floorplan
     - ``27a579e``
     - floorplan
     - -41,678 (false test-pin paths)
     - n/a
     - not run
     - n/a
     - n/a
     - 41,435 core
   * - placement (``placement.rst``)
     - ``fc9cd84``
     - detailed placement
     - +39.7
     - 0
     - not run
     - 0.194 (placer)
     - not run
     - 12,389 cells, 6,476 macros

Bench and mutant runs are recorded in ``mutant_baseline.rst``.
