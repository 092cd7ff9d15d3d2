# Setup and hold after the ECO's route, on extracted parasitics, by the routing step's own means: threshold-voltage
# swaps of any cell, then a delay cell at each register input still below 0 ps. The procedures are those of the
# routing step's ECO (flow/eco.tcl), read without its own steps. A run that inserts cells writes the DEF for another
# route of the touched nets (eco/route.tcl); one that does not leaves the routing as it is.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/report.tcl
source $::env(PROJECT_DIR)/flow/hold_cells.tcl
load_design $::env(ECO_REPAIR_INPUT).odb $::env(ECO_REPAIR_INPUT).sdc
set_propagated_clock [all_clocks]

set command ""
foreach line [split [exec cat $::env(PROJECT_DIR)/flow/eco.tcl] "\n"] {
  append command $line "\n"
  if {[info complete $command]} {
    if {[string match "proc *" [string trim $command]]} {
      eval $command
    }
    set command ""
  }
}

set block [ord::get_db_block]
set ::db [ord::get_db]
set eco_setup_margin 5
set ::eco_hold_margin 3
set eco_hold_margin $::eco_hold_margin
set eco_hold_setup_guard 30

eco_extract
stage_report $::env(ECO_REPAIR_OUTPUT)_extracted

# buffers and delay cells that only carry a port input are held to the budget, as in the routing step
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

# setup: cells on paths short of the margin at SS step to a faster flavour
set swaps_setup 0
for {set round 0} {$round < 12} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin]
  if {![llength $ends]} {
    break
  }
  set paths [lmap path_end $ends {eco_path_cells $path_end}]
  set changed 0
  set done {}
  foreach cells $paths {
    foreach cell $cells {
      set dbinst [lindex $cell 0]
      set flavour [eco_flavour_of [$dbinst getMaster]]
      set faster [dict get {R L L SL SL "" "" ""} $flavour]
      if {[lsearch -exact $done $dbinst] >= 0 || $faster eq "" || [eco_flavour [$dbinst getMaster] $faster] eq ""} {
        continue
      }
      if {[eco_try_swap $dbinst [lindex $cell 2] [eco_flavour [$dbinst getMaster] $faster] -1e9]} {
        lappend done $dbinst
        incr changed
      }
    }
  }
  incr swaps_setup $changed
  utl::info FLW 990 "setup round $round: [llength $ends] endpoints short of $eco_setup_margin ps, $changed cells faster"
  if {!$changed} {
    break
  }
}

# hold: on each path short of the margin, the cell nearest the endpoint that can take it steps to a slower flavour
set swaps_hold 0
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
    foreach cell $cells {
      lassign $cell dbinst pin stainst
      set flavour [eco_flavour_of [$dbinst getMaster]]
      set slower [dict get {SL L L R R "" "" ""} $flavour]
      if {[lsearch -exact $done $dbinst] >= 0 || $slower eq "" || [eco_flavour [$dbinst getMaster] $slower] eq ""
          || [eco_slack $pin slack_max] < $eco_setup_margin + $eco_hold_setup_guard} {
        continue
      }
      if {[eco_try_swap $dbinst $stainst [eco_flavour [$dbinst getMaster] $slower] $eco_setup_margin]} {
        lappend done $dbinst
        incr changed
        break
      }
    }
  }
  incr swaps_hold $changed
  utl::info FLW 991 "hold round $round: [llength $ends] endpoints short of $eco_hold_margin ps, $changed cells slower"
  if {!$changed} {
    break
  }
}
utl::info FLW 992 "threshold-voltage swaps: $swaps_setup cells faster, $swaps_hold slower"

# delay cells at register inputs still below 0 ps, placed with every other cell locked. The endpoints are listed
# before the first insertion, since an insertion invalidates the path ends that find_timing_paths returned.
set inserted {}
set touched {}
set index 0
set short_ends {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(FLOW_PORT_HOLD_MARGIN)] {
  set pin [get_property $path_end endpoint]
  set offset [eco_port_offset $path_end]
  if {[get_property $path_end slack] + $offset >= 0} {
    continue
  }
  if {[$pin is_top_level_port]} {
    utl::warn FLW 993 "hold at output port [get_full_name $pin] is [format %.1f [expr {[get_property $path_end slack] + $offset}]] ps"
    continue
  }
  lappend short_ends [list $pin $offset]
}
foreach end $short_ends {
  lassign $end pin offset
  lassign [hold_cell_insert $pin $offset 5 $eco_setup_margin eco_hold_$index] inst old_net
  lappend inserted $inst
  lappend touched [$old_net getName] [[[sta::sta_to_db_pin $pin] getNet] getName]
  incr index
}
utl::info FLW 994 "[llength $inserted] delay cells inserted"
if {[llength $inserted]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
stage_report $::env(ECO_REPAIR_OUTPUT)

set stream [open $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_keepout.txt w]
foreach cell $inserted {
  set box [$cell getBBox]
  puts $stream "[$cell getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
set stream [open $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT)_touched.txt w]
puts -nonewline $stream [join [lsort -unique $touched] "\n"]
close $stream
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).odb
write_sdc $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).sdc
write_def $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUTPUT).def
