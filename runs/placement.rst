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

Worst setup path of each unit at the slow corner (from
``3_place_units.rpt``, written by ``flow/placed.tcl``)::

  unit                       slack ps  startpoint -> endpoint
  ports                          39.7  u_rst_clk/second_stage -> res_valid
  u_config                       44.7  u_config/check_step[0] -> u_config/reg_read_data[6]
  u_gather                       49.7  u_config/current_select[4] -> u_gather/reader_vector[91]
  u_pilot                        77.0  u_config/current_select[1] -> u_pilot/pilot_read_address[6]
  u_tone_bank[0].u_sram         101.6  u_config/current_select[1] -> u_tone_bank[0].u_sram/u_macro/addr_in[3]
  u_decoder                     120.3  test_mode -> u_decoder/u_softbit_rf/g_row[2].g_column[30].u_gate/u_icg/ENA
  u_tone_in                     200.9  test_mode -> u_tone_in/tone_write_data[102]
  u_apb                         338.7  scan_en -> u_apb/response_data[12]

The current-carrier select of ``config_regs`` starts three of the worst
paths, because the current table is a five-way selection of the active
tables that fans out to every unit. It is static during a search, but it
is timed as a single-cycle path and has no exception. The add-compare-select
and accumulate loops are not among the worst paths of their unit.

``signoff run --early`` on this database passed lock, placement, sdc,
constrained and exceptions. Not run here: clock tree, routing, hold at
the fast corner, IR drop and DRC.
