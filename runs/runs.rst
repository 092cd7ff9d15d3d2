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
   * - clock tree (``clock_tree_and_global_route.rst``)
     - ``8981b27``
     - clock tree and repair
     - +13.2
     - 0
     - -8.4 (fast)
     - n/a
     - not run
     - 20,771 with macros
   * - global route (same record)
     - ``8981b27``
     - global route and repair
     - +0.5
     - 0
     - +14.9 (fast)
     - 0
     - not run
     - 20,812 with macros
   * - detailed route (``detailed_route.rst``)
     - ``8981b27``
     - detailed route, stopped in its second iteration
     - n/a
     - n/a
     - n/a
     - 0 (global route)
     - 33,859 after the first iteration
     - n/a

Bench and mutant runs are recorded in ``mutant_baseline.rst``.
