# port buffers and repair buffers join the supply nets
global_connect

# worst setup path of each unit at the slow corner
set worst [dict create]
set path_ends [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set parts [split $endpoint /]
  if {[llength $parts] > 2} {
    set unit [lindex $parts 0]
  } elseif {[llength $parts] == 2} {
    set unit top
  } else {
    set unit ports
  }
  if {![dict exists $worst $unit]} {
    set slack [get_property $path_end slack]
    dict set worst $unit [list $slack [get_full_name [get_property $path_end startpoint]] $endpoint]
  }
}

set report [open $::env(REPORTS_DIR)/3_place_units.rpt w]
puts $report [format "%-24s %10s  %s" unit "slack ps" "startpoint -> endpoint"]
dict for {unit path} $worst {
  lassign $path slack startpoint endpoint
  puts $report [format "%-24s %10.1f  %s -> %s" $unit $slack $startpoint $endpoint]
}

set total 0.0
foreach path_end $path_ends {
  set total [expr {$total + min(0.0, [get_property $path_end slack])}]
}
puts $report ""
puts $report "slow corner: worst slack [format %.1f [get_property [lindex $path_ends 0] slack]] ps, total negative slack [format %.1f $total] ps over [llength $path_ends] endpoints"
close $report
