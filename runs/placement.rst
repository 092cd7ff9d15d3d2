Placement at 983.04 MHz
=======================

Run: ``make place`` at commit ``fc9cd84``, four threads.

The floorplan comes out at 249.4 x 166.1 um of core (41,435 um2) for
46.1% utilization, against the plan's first estimate of 210 x 140 um,
because synthesis gave 11,525 um2 of standard cells instead of 7,000.
The macros sit along the south edge in the order of the data flow, tone
banks in two facing pairs at the west end and survivor banks at the east
end (``runs/placed.png``).

The first floorplan report was dominated by paths that do not exist in
operation::

  floorplan final report_wns
  wns max -41677.75

Its worst paths ran from ``scan_en`` and ``test_mode``, which the flow's
constraints leave free for hold repair, through the reset bypass and the
scan muxes to outputs of the other clock. The flow's copy of the
constraints now cuts those setup paths from the test pins only (each with
its reason, behind ``FLOW_TEST_PINS_FREE``), while keeping their hold
checks, and the sign-off constraints hold the pins by case analysis.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (without taps)
     - 86,309, of which 12,863 flops and 3,712 buffers
   * - cell area, macro area
     - 12,389 um2, 6,476 um2
   * - utilization after placement
     - 45.5%
   * - SLVT share
     - 24.1%
   * - WNS, TNS at the slow corner (ideal clocks)
     - +39.7 ps, 0
   * - worst unit path
     - ``u_rst_clk`` second stage to ``res_valid`` (ports, +39.7 ps)
   * - global placement overflow at the end
     - 0.194 (routability mode, weighted congestion 0.94)

``signoff run --early`` on this database passed lock, placement, sdc,
constrained and exceptions. Not run here: clock tree, routing, hold at
the fast corner, IR drop and DRC.
