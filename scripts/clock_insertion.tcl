set clock_table [open $clock_report w]
puts $clock_table "insertion delay from the clock port, midway between early and late arrival, times in ps"
puts $clock_table ""
puts $clock_table [format "%-6s %-10s %7s %9s %9s %9s %9s" clock sinks count minimum mean maximum skew]

# register and macro clock pins of each clock
set sinks {}
foreach pin [all_registers -clock_pins] {
  set kind register
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set kind macro
  }
  foreach clock [get_property $pin clocks] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {abs($late) > 1e20 || abs($early) > 1e20} {
      error "[get_full_name $pin] has no arrival of [get_name $clock]"
    }
    dict lappend sinks [list [get_name $clock] $kind] [expr {($early + $late) / 2.0}]
  }
}

foreach clock {clk pclk} {
  foreach kind {register macro} {
    if {![dict exists $sinks [list $clock $kind]]} {
      if {$kind eq "register"} {
        error "$clock reaches no register"
      }
      continue
    }
    set times [dict get $sinks [list $clock $kind]]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $clock_table [format "%-6s %-10s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $times] \
      $least $mean $most [expr {$most - $least}]]
  }
}
close $clock_table
