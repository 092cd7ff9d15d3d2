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
   * - second pass, clock tree (``second_pass.rst``)
     - ``4b54fcd``
     - clock tree and repair, chains reordered by leaf
     - +1.0
     - 0
     - +4.9 (fast)
     - n/a
     - not run
     - 19,931 with macros, 96,775 instances
   * - second pass, global route (same record)
     - ``4b54fcd``
     - global route and repair
     - +0.4
     - 0
     - +5.0 (fast)
     - 0
     - not run
     - 19,939 with macros, 96,851 instances
   * - second pass, detailed route (same record)
     - ``4b54fcd``
     - detailed route, extracted
     - -35.7
     - -45.3
     - -5.3 (fast)
     - 0
     - 0 markers
     - 590,668 um of wire, 981,097 vias
   * - second pass, ECO and final (same record)
     - ``ccd067a``
     - threshold-voltage ECO, fill, final report, GDS
     - +10.0
     - 0
     - +3.1 (fast), +14.4 (slow)
     - 0
     - 0 markers
     - 19,939 with macros
   * - grid trials on the ``full3`` database (``second_pass.rst``, Static drop)
     - ``b590f77``
     - power grid rebuilt, drop analysis only
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - drop 0.87% VDD, 1.04% VSS (was 2.87%, 2.63%)
   * - rtl trials, synthesis only (``second_pass.rst``, Comparison with the RTL)
     - ``c70f377``
     - synthesis, ``rtl`` check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 next states unproved (was 1,359)
   * - clean checkout ``clean2``, first routing step
     - ``c70f377``
     - detailed route, stopped in the ECO hook
     - n/a
     - n/a
     - n/a
     - 0
     - 0 markers
     - 592,733 um of wire; database lost
   * - clean checkout ``clean2`` (``second_pass.rst``, Clean-checkout run)
     - ``1ba67c3``
     - GDS and whole sign-off (FAIL: slack, clocks, electrical)
     - +16.5
     - 0
     - -7.0 (fast), +13.8 (slow)
     - 0
     - drc, lvs, routing pass
     - 13,319 cells, 43,128 die
   * - trial ``tree1``, density 0.55, port margin 20 ps (``closure.rst``, Placement density)
     - working tree on ``fca691d``
     - global route
     - +0.3
     - 0
     - -20.8 (flow's constraints, with the 20 ps port margin; -27.8 at the tree step, RSZ-0064)
     - 0
     - n/a
     - 19,925
   * - trial ``tree2``, density 0.45, port margin 20 ps (same record)
     - working tree on ``fca691d``
     - global route
     - +4.8
     - 0
     - -13.6 (flow's constraints)
     - 0
     - n/a
     - 19,987
   * - trial ``tree3``, density 0.45, port margin 10 ps and port delay cells (same record)
     - working tree equal to ``304db36``
     - global route
     - +3.0
     - 0
     - -4.7 (flow's constraints, 10 ps port margin; tone_data[101], +5.4 against the budget)
     - 0
     - n/a
     - 19,990
   * - trial ``tree4``, global-route step of ``6bb0bb4`` on ``tree3``'s tree (same record)
     - working tree equal to ``6bb0bb4``
     - global route
     - +3.0
     - 0
     - +5.0 (flow's constraints, 10 ps port margin); 7 tone inputs took a delay cell
     - 0
     - n/a
     - 19,991
   * - ECO trial on ``clean2``'s routed database (``closure.rst``, Hold at the tone inputs)
     - working tree on ``fca691d``
     - incremental detailed route, stopped at 40% of its first pass
     - +16.5 before
     - 0
     - four tone inputs -7.2 to +2.6, each given an HB2xp67
     - n/a
     - 1,015 markers open when stopped
     - n/a
   * - clean checkout ``clean3`` (``closure.rst``, Clean-checkout run)
     - ``eb57116`` (cloned at ``6bb0bb4``)
     - GDS and whole sign-off: SIGNOFF PASS
     - +7.3
     - 0
     - +3.0 (fast), +16.9 (slow)
     - 0
     - drc, lvs, routing pass
     - 13,377 cells, 43,128 die
   * - hand-off views of ``clean3`` (``closure.rst``, Hand-off views and release run)
     - ``eb57116``
     - ``make handoff``: both checks pass
     - +7.3 (standalone constraints, equal)
     - 0
     - +3.0 (standalone constraints, equal)
     - n/a
     - LEF agrees with the GDS
     - n/a
   * - release run on ``clean3`` (same record)
     - ``eb57116``
     - ``signoff run --release``: SIGNOFF PASS, 29 checks
     - +7.3
     - 0
     - +3.0 (fast)
     - 0
     - drc, lvs, routing pass
     - 13,377 cells, 43,128 die
   * - clean checkout ``clean4``, one make (``closure.rst``, Repeat clean-checkout run)
     - ``43fcd3c``
     - GDS and whole sign-off: SIGNOFF PASS
     - +9.5
     - 0
     - +3.0 (fast), +17.0 (slow)
     - 0
     - drc, lvs, routing pass
     - 13,377 cells, 43,128 die
   * - ECO trial 1 on ``clean4``'s database (``eco.rst``)
     - working tree after ``5257dee``
     - ECO to GDS and whole sign-off of ``epdcch_bd-eco``: FAIL (lvs, routing, drc, electrical, goals, frozen, record)
     - +9.3
     - 0
     - +3.0 (fast)
     - 0
     - 32 shorts (lvs), 51 M2 shorts (routing)
     - 13,404 cells, 43,128 die
   * - ECO trial 3 on ``clean4``'s database (``eco.rst``)
     - working tree after ``cf0d674``
     - ``make eco_layout`` to GDS and whole sign-off of ``epdcch_bd-eco``: FAIL (electrical only)
     - +9.5
     - 0
     - +3.0 (fast), +16.3 (slow)
     - 0
     - drc, lvs, routing pass
     - 13,404 cells, 43,128 die
   * - ECO trial 5 on ``clean4``'s database (``eco.rst``)
     - scripts of ``a1cca56``, working tree
     - ``make eco_layout`` to GDS and whole sign-off of ``epdcch_bd-eco``: SIGNOFF PASS
     - +7.8
     - 0
     - +3.0 (fast), +16.4 (slow)
     - 0
     - drc, lvs, routing pass
     - 13,404 cells, 43,128 die
   * - clean checkout ``clean5``, one make: release 1.0 (``eco.rst``, Release run ``clean5``)
     - ``ac4ec1d``
     - GDS and whole sign-off of ``epdcch_bd``: SIGNOFF PASS
     - +5.2
     - 0
     - +3.0 (fast), +17.3 (slow)
     - 0
     - drc, lvs, routing pass; 0 router markers
     - 13,377 cells, 43,128 die
   * - the same make: ECO, release 1.1 (``eco.rst``, Release run ``clean5``)
     - ``ac4ec1d``
     - ECO to GDS and whole sign-off of ``epdcch_bd-eco``: SIGNOFF PASS; ``--release`` SIGNOFF PASS; ``make handoff_eco`` passes
     - +9.7
     - 0
     - +3.1 (fast), +16.6 (slow)
     - 0
     - drc, lvs, routing pass
     - 13,404 cells, 43,128 die
   * - trial ``gates0``, tree scripts of release 1.0 on the RTL of ``8edb376`` (``macro_gates_and_spares.rst``)
     - tree scripts of ``8edb376``, placement of the next row
     - clock tree and repair; SRAM gates left driving nothing
     - +2.4
     - 0
     - +3.8 (fast), +9.8 (slow)
     - n/a
     - not run
     - 20,139 with macros, 98,959 instances
   * - trial ``gates1``, SRAM gates kept, spare cells (same record)
     - working tree, flow inputs of ``4d8646d`` but comments
     - clock tree and repair
     - -1.6
     - -1.6
     - +4.5 (fast), +18.3 (slow); SRAM inputs +5.2 (fast)
     - n/a
     - not run
     - 20,156 with macros, 99,135 instances
   * - trial ``gates1``, global route (same record)
     - working tree, flow inputs of ``4d8646d`` but comments
     - global route and repair
     - -12.5
     - -21.5
     - +5.0 (fast), +16.7 (slow); SRAM inputs +5.8 (fast)
     - 0
     - not run
     - 20,167 with macros, 99,244 instances
   * - baseline of release 2.0, release 1.1 rolled in, no measure (``power.rst``)
     - ``3509feb``
     - GDS (``make gds FLOW_CORES=10``) and whole sign-off of ``epdcch_bd`` and ``epdcch_bd-idle``: SIGNOFF FAIL on goals (59.452 and 53.386 mW), clocks (61.5 ps at TT), electrical (0.3254 ns at FF) and record
     - +15.5
     - 0
     - +3.1 (fast), +16 (slow)
     - 0
     - drc, lvs, routing pass; 0 router markers
     - 13,405 cells, 43,128 die
   * - trial ``trial20``, all measures, SRAM gates kept, spare cells (``power.rst``)
     - ``8283fbf``
     - clock tree and global route; stopped in the first detailed-route pass (60%, 11,073 markers), since it could not end within the session and its timing could not close
     - -65.0 (GRT), -429.1 (tree, before repair)
     - -528.7
     - -24.0 (fast), -28.2 (slow)
     - 0
     - not run
     - n/a
   * - trial ``trial21``, registered unit gate enables (``power.rst``)
     - ``64d2097``
     - clock tree and repair (``make cts FLOW_CORES=10``)
     - -49.6 (-333.1 before repair)
     - -455.4
     - -20.7 (fast), +4.8 (slow)
     - n/a
     - not run
     - 20,475 um2 cells, 101,761 instances
   * - trial ``trial21``, global route (``power.rst``)
     - ``64d2097``
     - global route and repair
     - -36.6
     - -2,123.3
     - -23.1 (fast), +2.4 (slow)
     - 0
     - not run
     - 20,500 um2 cells, 102,037 instances
   * - tree step from ``trial21``'s placement, unit gates ICGx5 (``power.rst``)
     - ``64d2097`` with a copy of ``flow/cts.tcl`` in the build folder
     - clock tree and repair
     - -26.3
     - n/a
     - -12.6 (fast)
     - n/a
     - not run
     - n/a
   * - clean checkout ``clean6``, global route (``power.rst``, One gate level); stopped in detailed route
     - ``4803649``
     - global route and repair
     - -0.1
     - -0.1
     - +4.9 (fast), +11.3 (slow)
     - 0
     - not run
     - 19,920 um2 cells, 96,811 instances
   * - tree step trial B from ``clean6``'s placement (``power.rst``, One gate level)
     - ``9eb51d2``'s tap and leaf split, working tree
     - clock tree and repair
     - -0.6
     - -0.6
     - +4.7 (fast)
     - n/a
     - not run
     - 20,129 um2 cells
   * - tree step trial J from ``clean6``'s placement (``power.rst``, Release run ``clean9``)
     - ``33dc630``, working tree
     - clock tree and repair
     - -0.6
     - -0.6
     - +4.3 (fast)
     - n/a
     - not run
     - 20,131 um2 cells
   * - clean checkout ``clean9``, one make (``power.rst``, Release run ``clean9``)
     - ``4bb2e0f``
     - sign-off of both configurations
     - +5.9 (sign-off, func SS)
     - 0
     - +3.0 (FF)
     - 0
     - 0 router markers, ``drc`` pass
     - 13,539 um2 cells, 94,110 placed cells, 48.70%
   * - clean checkout ``clean10``, one make (``power.rst``, Release run ``clean10``)
     - ``04f6062``
     - sign-off of the search configuration; the idle one killed for memory
     - +22.0 (sign-off, func SS)
     - 0
     - -3.751 (FF, 4 endpoints)
     - 0
     - 0 router markers, ``drc`` pass
     - 13,520 um2 cells, 94,256 standard cells, 48.65%
   * - hold stage on ``clean10``'s routed database (``power.rst``, Hold repair of ``clean10``)
     - ``cf24d4a``, started by hand on ``clean10``'s build
     - sign-off of both configurations, release run, hand-off
     - +22.0 (sign-off, func SS)
     - 0
     - +0.096 (FF)
     - 0
     - 0 router markers, ``drc`` pass
     - 13,520 um2 cells, 94,260 standard cells, 48.65%

Bench and mutant runs are recorded in ``mutant_baseline.rst``.
