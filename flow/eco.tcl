# Routed ECO, run by the routing step as POST_DETAIL_ROUTE_TCL (after the router, before fill), on parasitics
# extracted from the routed wires. Each step below carries its own reason.
source [file join [file dirname [info script]] report.tcl]

# Setup is mended down to 5 ps of slack and hold to 3 ps. A hold swap must leave the cell's setup slack 30 ps above
# the setup margin, so that a slower flavour cannot turn a hold repair into a setup miss.
set eco_setup_margin 5
set ::eco_hold_margin 3
set eco_hold_margin $::eco_hold_margin
set eco_hold_setup_guard 30
set block [ord::get_db_block]
set ::db [ord::get_db]

# extract_parasitics drops the router's patches from the database it runs on (a first try lost 12 M2 patches from
# the GDS), so the routed database is extracted in a child session and only its SPEF is read here
proc eco_extract {} {
  set odb $::env(RESULTS_DIR)/5_2_route_eco_input.odb
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  set script $::env(RESULTS_DIR)/5_2_route_eco_extract.tcl
  write_db $odb
  set stream [open $script w]
  puts $stream "read_db $odb"
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $stream "write_spef $spef"
  close $stream
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  file delete -force $odb $spef $script
}

# the master of the same cell in another flavour, or "" if there is none
proc eco_flavour {master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base]} {
    return ""
  }
  set other [$::db findMaster ${base}_ASAP7_75t_$flavour]
  return [expr {$other eq "NULL" ? "" : $other}]
}

proc eco_flavour_of {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    return $flavour
  }
  return ""
}

# data-path cells of a path end, nearest the endpoint first, each with its output pin on the path; the capturing
# and launching registers, clock gates and macros are left out
proc eco_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![$iterm isOutputSignal]} {
      continue
    }
    set dbinst [$iterm getInst]
    set master [$dbinst getMaster]
    # a path from a port timed against a reference register runs through the clock tree: its cells stay as built
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$iterm getNet] eq "NULL"
        || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lappend cells [list $dbinst $pin [$pin instance]]
  }
  return $cells
}

# hold slack that the flow's port margin takes from a path starting at a port input
proc eco_port_offset {path_end} {
  set start [get_property $path_end startpoint]
  if {[$start is_top_level_port] && [regexp {^(tone_|res_ready|apb_|scan_in)} [get_full_name $start]]} {
    return $::env(FLOW_PORT_HOLD_MARGIN)
  }
  return 0
}

proc eco_slack {pin property} {
  set slack [get_property $pin $property]
  return [expr {[string is double -strict $slack] ? $slack : 1e9}]
}

# Swaps a cell to another flavour and keeps the swap only if no pin of the cell ends up below the margins where it was
# not already: a register's own setup and hold times change with its flavour, and a faster gate shortens the short
# paths through it as well as the long ones.
proc eco_try_swap {dbinst stainst master setup_floor} {
  set pins [get_pins -of_objects $stainst]
  set offset [expr {[dict exists $::eco_port_cells [$dbinst getName]] ? $::env(FLOW_PORT_HOLD_MARGIN) : 0}]
  set before {}
  foreach pin $pins {
    lappend before [list [eco_slack $pin slack_max] [expr {[eco_slack $pin slack_min] + $offset}]]
  }
  set old [$dbinst getMaster]
  $dbinst swapMaster $master
  foreach pin $pins old_slacks $before {
    lassign $old_slacks old_setup old_hold
    if {[eco_slack $pin slack_max] < min($old_setup, $setup_floor) ||
        [eco_slack $pin slack_min] + $offset < min($old_hold, $::eco_hold_margin)} {
      $dbinst swapMaster $old
      return 0
    }
  }
  return 1
}

eco_extract
stage_report 5_2_route_extracted

# The flow's constraints start each port input FLOW_PORT_HOLD_MARGIN early. On extracted parasitics the buffers and
# delay cells that only carry a port input to its register are held to the specification's budget instead, so that a
# setup swap on a tone path is not refused for hold slack that exists only in the flow's copy.
set ::eco_port_cells [dict create]
set port_inputs [get_ports {tone_* res_ready apb_* scan_in*} -filter "direction == input"]
foreach path_end [find_timing_paths -path_delay min -from $port_inputs -group_path_count 2000 -endpoint_path_count 1] {
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set dbinst [sta::sta_to_db_inst [$pin instance]]
    if {![regexp {^(BUF|HB)} [[$dbinst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [[[$dbinst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1} {
      dict set ::eco_port_cells [$dbinst getName] 1
    }
  }
}
utl::info FLW 953 "[dict size $::eco_port_cells] buffers and delay cells carry port inputs alone"

# Threshold-voltage swaps come first. The repairs up to global route work on estimated parasitics; on the first routed
# database the extracted ones left four setup endpoints in u_config down to -35.7 ps and fifteen hold endpoints at the
# SRAM inputs down to -5.3 ps, all shown met by the estimates. The L, R and SL flavours of an ASAP7 cell have the same
# pins and differ only in their implant layers, so a swap leaves the routing as it is.

set swaps_setup 0
set swaps_hold 0

# Setup: cells on paths short of the margin at the slow corner step to a faster flavour (R to L, L to SL).
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {![llength $ends]} {
    break
  }
  # the paths are read before any swap, which invalidates them
  set paths [lmap path_end $ends {eco_path_cells $path_end}]
  set changed 0
  set done {}
  foreach cells $paths {
    foreach cell $cells {
      set dbinst [lindex $cell 0]
      if {[lsearch -exact $done $dbinst] >= 0} {
        continue
      }
      set faster [dict get {R L L SL SL ""} [expr {[eco_flavour_of [$dbinst getMaster]] eq "" ? "SL" : [eco_flavour_of [$dbinst getMaster]]}]]
      if {$faster eq ""} {
        continue
      }
      set master [eco_flavour [$dbinst getMaster] $faster]
      if {$master eq ""} {
        continue
      }
      if {[eco_try_swap $dbinst [lindex $cell 2] $master -1e9]} {
        lappend done $dbinst
        incr changed
      }
    }
  }
  incr swaps_setup $changed
  utl::info FLW 950 "setup round $round: [llength $ends] endpoints short of $eco_setup_margin ps, $changed cells faster"
  if {!$changed} {
    break
  }
}

# Hold: on each path short of the margin at either corner, the cell nearest the endpoint that can take it steps to a
# slower flavour (SL to L, L to R), one cell a path a round.
for {set round 0} {$round < 12} {incr round} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    if {[get_property $path_end slack] + [eco_port_offset $path_end] < $eco_hold_margin} {
      lappend ends $path_end
    }
  }
  if {![llength $ends]} {
    break
  }
  set paths [lmap path_end $ends {eco_path_cells $path_end}]
  set changed 0
  set done {}
  foreach cells $paths {
    # the cell nearest the endpoint that can take it
    foreach cell $cells {
      lassign $cell dbinst pin stainst
      if {[lsearch -exact $done $dbinst] >= 0} {
        continue
      }
      set slower [dict get {SL L L R R ""} [expr {[eco_flavour_of [$dbinst getMaster]] eq "" ? "R" : [eco_flavour_of [$dbinst getMaster]]}]]
      if {$slower eq ""} {
        continue
      }
      set master [eco_flavour [$dbinst getMaster] $slower]
      if {$master eq "" || [eco_slack $pin slack_max] < $eco_setup_margin + $eco_hold_setup_guard} {
        continue
      }
      if {![eco_try_swap $dbinst $stainst $master $eco_setup_margin]} {
        continue
      }
      lappend done $dbinst
      incr changed
      break
    }
  }
  incr swaps_hold $changed
  utl::info FLW 951 "hold round $round: [llength $ends] endpoints short of $eco_hold_margin ps, $changed cells slower"
  if {!$changed} {
    break
  }
}

utl::info FLW 952 "threshold-voltage ECO: $swaps_setup cells made faster, $swaps_hold slower; routing unchanged"

source [file join [file dirname [info script]] eco_insert.tcl]
# No summary here: after the swaps this session's worst slack read -494.7 ps where report_checks and the final step's
# fresh extraction read +10.0 ps, so the figures of record are the final step's (6_final_summary.rpt).
