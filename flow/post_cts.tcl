source [file join [file dirname [info script]] report.tcl]

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ungated clk nets, from the port down through the tree's buffers
set block [ord::get_db_block]
set ungated {}
set pending [list [$block findNet clk]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend ungated $net
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

# register clock pins on those nets
set register_pins {}
foreach net $ungated {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
      lappend register_pins $load
    }
  }
}
if {![llength $register_pins]} {
  utl::error FLW 921 "no ungated register leaf found on clk"
}

# each SRAM joins the leaf net of its nearest register
foreach sram_pin $::sram_clock_pins {
  lassign [pin_centre $sram_pin] x y
  set best ""
  set best_distance inf
  foreach register_pin $register_pins {
    lassign [pin_centre $register_pin] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $register_pin
    }
  }
  set leaf [$best getNet]
  $sram_pin connect $leaf
  utl::info FLW 922 "[[$sram_pin getInst] getName] clocked from [$leaf getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from [[$best getInst] getName]"
}

# Port budgets count from the registers' mean clock arrival, which exists only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The flow copy of the constraints times the scan ports against the bare clock. Once the tree is built the chain
# heads would then need the whole insertion delay in hold buffers, so the ports are moved onto the mean arrival as in
# the shift mode.
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]
set_input_delay 0 {*}$core_arrival [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay 0 {*}$core_arrival [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay 0 {*}$apb_arrival [get_ports {scan_in[8]}]
set_output_delay 0 {*}$apb_arrival [get_ports {scan_out[8]}]

# Through the free reset bypass the raw resets reach every register, and their input delay now carries the reference
# register's arrival. The bound is raised by that arrival so that the bypass keeps one core period from the clock edge.
set core_period [get_property [get_clocks clk] period]
set_max_delay [expr {$core_period + [mean_clock_arrival clk slow]}] -ignore_clock_latency -from [get_ports {rst_n presetn}]
stage_report 4_cts_built

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
stage_report 4_cts
