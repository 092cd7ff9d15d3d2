lassign [split $::env(HANDOFF_SESSION) _] mode corner role
set ::env(HANDOFF_CORNERS) $corner
source [file join [file dirname [info script]] handoff_load.tcl]
set report_dir $::env(HANDOFF_REPORTS)/$mode/$corner
file mkdir $report_dir

# port budgets as the constraints set them
set budgets {}
foreach command {set_input_delay set_output_delay} {
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command] {
    set words $args
    sta::parse_key_args COMMAND words keys {-clock -reference_pin} \
      flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included -network_latency_included}
    lassign $words delay objects
    set sides [expr {[info exists flags(-min)] ? "min" : [info exists flags(-max)] ? "max" : "min max"}]
    foreach port [get_ports $objects] {
      foreach side $sides {
        dict set ::budgets [get_full_name $port] $side $delay
        dict set ::budgets [get_full_name $port] clock [get_name [sta::get_clock_error clock $keys(-clock)]]
      }
    }
    uplevel 1 [list ::sta::COMMAND {*}$args]
  }]
}

# constraints: the committed SDC with its helper, written out standalone, or that standalone copy
# The register nearest the mean arrival differs by corner, and one register for all three corners moved port slack
# by up to 1.4 ps at SS in run clean2, so each corner gets a file of its own.
set standalone $::env(DESIGN_NAME)_${mode}_$corner.sdc
if {$role eq "reference"} {
  unset -nocomplain ::env(FLOW_TEST_PINS_FREE)
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PROJECT_DIR)
  source constraints/$mode.sdc
  cd $here
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 3 $::env(HANDOFF_DIR)/$standalone
  set file [open $::env(HANDOFF_DIR)/$standalone]
  set text [read $file]
  close $file
  if {![regexp -- {-reference_pin} $text] || [regexp {mean_arrival|/opt/signoff} $text]} {
    error "$standalone has no frozen reference pins"
  }
} else {
  read_sdc $::env(HANDOFF_CONSTRAINTS)/$standalone
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slack, overall and at each port
proc picoseconds {value} {
  if {abs($value) > 1e20} {
    return none
  }
  format %.3f $value
}
# A port that drives nothing still gets a slack from the timer's property, so each port's paths are searched instead.
proc port_slack {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst 1e30
  foreach end [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  picoseconds $worst
}
set clock_ports [lmap clock [all_clocks] { lmap pin [get_property $clock sources] { get_full_name $pin } }]
set slacks [open $report_dir/slack.tsv w]
puts $slacks "worst\tsetup\t[picoseconds [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $slacks "worst\thold\t[picoseconds [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set port_slacks {}
set ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]
foreach port $ports {
  set object [get_ports $port]
  if {[get_property $object direction] ni {input output} || $port in [join $clock_ports]} continue
  dict set port_slacks $port [list [port_slack $object max] [port_slack $object min]]
  puts $slacks "port\t$port\t[join [dict get $port_slacks $port] \t]"
}
close $slacks
if {$role eq "reference"} {
  exit
}

# summary by clock group
set summary [open $report_dir/summary.rpt w]
puts $summary "$::env(DESIGN_NAME) $mode $corner, extracted parasitics, times in ps"
puts $summary ""
puts $summary [format "%-6s %-8s %-8s %-24s %10s %12s %10s %8s" side launch capture check worst total endpoints failing]
foreach side {max min} {
  set groups {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set launch [get_property $end startpoint_clock]
    set launch [expr {$launch in {NULL {}} ? "-" : [get_name $launch]}]
    set capture [$end target_clk]
    set capture [expr {$capture in {NULL {}} ? "-" : [get_name $capture]}]
    set check [$end check_role]
    if {[$end is_path_delay]} {
      set check "$check (max delay)"
    }
    set key [list $launch $capture $check]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $groups $key]} {
      dict set groups $key {worst 1e30 total 0 count 0 failing 0}
    }
    dict with groups $key {
      set worst [expr {min($worst, $slack)}]
      incr count
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  foreach key [lsort [dict keys $groups]] {
    dict with groups $key {
      puts $summary [format "%-6s %-8s %-8s %-24s %10.1f %12.1f %10d %8d" [dict get {max setup min hold} $side] \
        {*}$key $worst $total $count $failing]
    }
  }
}
close $summary

# worst paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $report_dir/hold.rpt

# ports against their budgets
set table [open $report_dir/ports.rpt w]
puts $table "$::env(DESIGN_NAME) $mode $corner, budgets from the mean clock arrival, times in ps"
puts $table ""
puts $table [format "%-20s %-6s %-6s %10s %10s %10s %10s" port dir clock max min setup hold]
foreach port $ports {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} continue
  set clock -
  set most -
  set least -
  if {[dict exists $budgets $port]} {
    set clock [dict get $budgets $port clock]
    if {[dict exists $budgets $port max]} { set most [format %.1f [dict get $budgets $port max]] }
    if {[dict exists $budgets $port min]} { set least [format %.1f [dict get $budgets $port min]] }
  }
  if {[dict exists $port_slacks $port]} {
    lassign [dict get $port_slacks $port] setup hold
  } else {
    lassign {clock clock} setup hold
  }
  puts $table [format "%-20s %-6s %-6s %10s %10s %10s %10s" $port [string range $direction 0 2] $clock $most $least \
    $setup $hold]
}
close $table

# clock insertion delay
set clock_report $report_dir/clocks.rpt
source $::env(PROJECT_DIR)/scripts/clock_insertion.tcl
