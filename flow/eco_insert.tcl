# Delay cells at hold endpoints that the threshold-voltage swaps left short, placed and routed incrementally. Sourced
# by eco.tcl in the routing step, after the swaps; it uses eco.tcl's procedures and margins.

# An endpoint is mended to 5 ps on this session's timing, where the new nets have no wires yet, to leave room for
# the wire that each new net gets.
set eco_insert_target 5
source [file join [file dirname [info script]] hold_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# register and macro inputs short of the margin at either corner; an output port cannot take a cell in front of it
# here, so one of those is reported and left
proc eco_hold_endpoints {margin} {
  set found [dict create]
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {$margin + $::env(FLOW_PORT_HOLD_MARGIN)}]]
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    set slack [expr {[get_property $path_end slack] + [eco_port_offset $path_end]}]
    if {$slack >= $margin} {
      continue
    }
    if {[$pin is_top_level_port]} {
      utl::warn FLW 956 "hold at output port [get_full_name $pin] is [format %.1f $slack] ps; no cell can go in front of a port here"
      continue
    }
    dict set found [get_full_name $pin] [list $pin [eco_port_offset $path_end]]
  }
  return [dict values $found]
}


# Only endpoints that miss take a cell, since the detailed route after an insertion revisits the whole block: on the
# routed database of run clean2 it ran slower than the first route (runs/closure.rst, Hold at the tone inputs).
set eco_insert_trigger 0
set ends [eco_hold_endpoints $eco_insert_trigger]
if {![llength $ends]} {
  utl::info FLW 955 "no hold endpoint below $eco_insert_trigger ps after the swaps: no cell inserted, routing unchanged"
  return
}

# The router is told of every change from here on, so that the incremental global route below routes only the nets
# whose pins changed (the recipe of 'signoff help closing', ECOs).
global_route -start_incremental

set inserted {}
set touched {}
set index 0
foreach end $ends {
  lassign $end pin offset
  lassign [hold_cell_insert $pin $offset $eco_insert_target $eco_setup_margin eco_$index] inst old_net
  lappend inserted $inst
  lappend touched $old_net [[sta::sta_to_db_pin $pin] getNet]
  incr index
}

# Only the new cells move: every other placed cell is locked while the legaliser finds the new ones a site, so that
# no routed cell leaves its wires.
set new_cells [dict create]
foreach inst $inserted {
  dict set new_cells [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# The wires of each net whose pins changed are removed, so that the detailed router routes those nets again and
# nothing else.
proc eco_unroute {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
eco_unroute $touched
global_route -end_incremental

# An ECO's detailed route can stop with DRT-1231 (a pin without an access point) on a net next to the change
# ('signoff help closing'). Once, the nets on every cell within 5 um of a new cell lose their wires too, and the
# route runs again.
proc eco_neighbour_nets {insts radius} {
  set block [ord::get_db_block]
  set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach inst $insts {
    set box [$inst getBBox]
    foreach near [$block getInsts] {
      set other [$near getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach ||
          [$other yMax] < [$box yMin] - $reach || [$other yMin] > [$box yMax] + $reach} {
        continue
      }
      foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

set drc_report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
  utl::warn FLW 959 "incremental detailed route stopped ($message); the nets around the new cells are routed again"
  eco_unroute [eco_neighbour_nets $inserted 5]
  detailed_route -output_drc $drc_report -verbose 1
}
# markers are left to sign-off's drc check rather than stopping the flow without a layout
if {[file exists $drc_report] && [regexp -all {violation type} [exec cat $drc_report]] > 0} {
  utl::warn FLW 960 "the incremental detailed route left [regexp -all {violation type} [exec cat $drc_report]] markers ($drc_report)"
}

# the new wires are extracted and the inserted cells' endpoints read again
eco_extract
set short 0
foreach end $ends {
  lassign $end pin offset
  set slack [expr {[eco_slack $pin slack_min] + $offset}]
  if {$slack < 0} {
    incr short
  }
  utl::info FLW 961 "[get_full_name $pin]: hold [format %.1f $slack] ps after the incremental route"
}
utl::info FLW 962 "[llength $inserted] delay cells inserted and routed; $short of their endpoints still below 0 ps"
