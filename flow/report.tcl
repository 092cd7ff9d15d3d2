source [file join [file dirname [info script]] trace.tcl]

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Worst slew at the slow corner over every pin of the clock trees below their root buffers, gate outputs and the pins
# below them included. The root buffer's input is left out: the constraints' driving cell at the port sets its slew.
proc clock_slew_worst {} {
  set worst 0.0
  set where ""
  foreach net [clock_tree_nets {clk pclk}] {
    if {[llength [$net getBTerms]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
        set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $worst $where]
}

# largest distance of a port register's clock arrival from the mean arrival of its clock, as the port budgets count it
proc port_skew_worst {corner} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
  }
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set worst 0.0
  set where ""
  foreach {clock ports} {clk {tone_* res_*} pclk {apb_*}} {
    if {![dict exists $latencies $clock]} {
      continue
    }
    set pins [dict get $latencies $clock]
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set registers {}
    foreach path_end [find_timing_paths -path_delay max -from [get_ports -filter "direction == input" $ports] \
        -group_path_count 100000 -endpoint_path_count 1] {
      lappend registers [[$path_end target_clk_path] pin]
    }
    lappend registers {*}[get_fanin -to [get_ports -filter "direction == output" $ports] -flat -startpoints_only]
    foreach pin $registers {
      if {[dict exists $pins $pin]} {
        set offset [expr {abs([dict get $pins $pin $corner] - $mean)}]
        if {$offset > $worst} {
          set worst $offset
          set where [get_full_name $pin]
        }
      }
    }
  }
  return [list [expr {$worst * 1e12}] $where]
}

# worst hold slack at the SRAM input pins
proc macro_hold_worst {scene} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
          lappend pins [sta_pin $iterm]
        }
      }
    }
  }
  set path_ends [find_timing_paths -path_delay min -to $pins -scenes $scene -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return [list inf none]
  }
  set path_end [lindex $path_ends 0]
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}

proc stage_report {stage} {
  set path $::env(REPORTS_DIR)/${stage}_summary.rpt
  set report [open $path w]
  puts $report [format "setup wns slow   %9.1f ps" [sta::worst_slack -max -scene slow]]
  puts $report [format "setup tns slow   %9.1f ps" [sta::total_negative_slack -max -scene slow]]
  puts $report [format "hold wns fast    %9.1f ps" [sta::worst_slack -min -scene fast]]
  puts $report [format "hold tns fast    %9.1f ps" [sta::total_negative_slack -min -scene fast]]
  puts $report [format "hold wns slow    %9.1f ps" [sta::worst_slack -min -scene slow]]
  foreach scene {fast slow} {
    lassign [macro_hold_worst $scene] slack pin
    puts $report [format "macro hold %-5s %9.1f ps  %s" $scene $slack $pin]
  }
  lassign [clock_slew_worst] slew pin
  puts $report [format "clock slew slow  %9.1f ps  %s" $slew $pin]
  foreach corner {slow fast} {
    lassign [port_skew_worst $corner] skew pin
    puts $report [format "port skew %-6s %9.1f ps  %s" $corner $skew $pin]
  }
  puts $report [format "cell area        %9.1f um2" [expr {[rsz::design_area] * 1e12}]]
  puts $report [format "instances        %9d" [llength [[ord::get_db_block] getInsts]]]
  close $report
  report_clock_skew -setup -scenes slow >> $path
  report_clock_skew -hold -scenes fast >> $path
  utl::info FLW 930 "[string trim [exec cat $path]]"
}
