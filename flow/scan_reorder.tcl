proc scan_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a net left with a driver and no load, and the buffers that only it kept, are removed
proc scan_sweep_buffers {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  scan_sweep_buffers $input
}

# Chains are reordered once the clock tree is built, so that each shift step joins two registers on the same clock
# leaf wherever it can. Stitched by place alone, neighbours sat on different gated branches whose fast-corner arrivals
# spread over 66 ps, and hold repair put about 7,000 buffer strings on the scan inputs (runs/detailed_route.rst).
# Each chain keeps its first register (behind scan_in) and its last one (ahead of the scan_out gate, never a
# synchronizer's first stage); the ones between are taken leaf by leaf, nearest leaf first.
proc scan_reorder {report_path} {
  set block [ord::get_db_block]
  set stream [open $report_path]
  set chains {}
  set chain ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) flops$} $line -> chain scan_in scan_out count]} {
      dict set chains $chain [list $scan_in $scan_out $count {}]
    } elseif {$chain ne "" && [string trim $line] ne ""} {
      set inst [$block findInst [string trim $line]]
      if {$inst eq "NULL"} {
        utl::error FLW 941 "chain $chain: register [string trim $line] is not in the design"
      }
      dict set chains $chain [list $scan_in $scan_out $count [concat [lindex [dict get $chains $chain] 3] [list $inst]]]
    }
  }
  close $stream
  if {![dict size $chains]} {
    utl::error FLW 942 "$report_path lists no chains"
  }

  file rename -force $report_path [file rootname $report_path]_stitched.txt
  set out [open $report_path w]
  set total_before 0
  set total_after 0
  dict for {chain entry} $chains {
    lassign $entry scan_in scan_out count flops
    if {[llength $flops] != $count} {
      utl::error FLW 943 "chain $chain: report lists [llength $flops] registers, its heading $count"
    }
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set middle [lrange $flops 1 end-1]

    # register places and clock leaves
    set leaves [dict create]
    foreach inst $middle {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres [dict create]
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach inst $members {
        lassign [scan_place $inst] px py
        incr x $px
        incr y $py
      }
      dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }

    # leaf order: nearest leaf centre to the last register placed
    set order [list $first]
    set here [scan_place $first]
    while {[dict size $leaves]} {
      set best ""
      set best_distance inf
      dict for {leaf centre} $centres {
        set distance [scan_distance $here $centre]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set members [dict get $leaves $best]
      dict unset leaves $best
      dict unset centres $best
      while {[llength $members]} {
        set pick 0
        set pick_distance inf
        for {set index 0} {$index < [llength $members]} {incr index} {
          set distance [scan_distance $here [scan_place [lindex $members $index]]]
          if {$distance < $pick_distance} {
            set pick $index
            set pick_distance $distance
          }
        }
        set inst [lindex $members $pick]
        set members [lreplace $members $pick $pick]
        lappend order $inst
        set here [scan_place $inst]
      }
    }
    lappend order $last

    # wire length of the shift steps, before and after
    set before 0
    set after 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      incr before [scan_distance [scan_place [lindex $flops [expr {$index - 1}]]] [scan_place [lindex $flops $index]]]
      incr after [scan_distance [scan_place [lindex $order [expr {$index - 1}]]] [scan_place [lindex $order $index]]]
    }
    incr total_before $before
    incr total_after $after

    # restitch: each register between the ends takes its scan input from its predecessor's QN net
    set old_nets {}
    foreach inst [lrange $order 1 end-1] {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
      set previous [lindex $order [expr {$index - 1}]]
      set net [[$previous findITerm QN] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 944 "[$previous getName] has no QN net"
      }
      [[lindex $order $index] findITerm SI] connect $net
    }
    set previous [lindex $order end-1]
    set last_si [$last findITerm SI]
    lappend old_nets [$last_si getNet]
    $last_si disconnect
    $last_si connect [[$previous findITerm QN] getNet]
    foreach net [lsort -unique $old_nets] {
      scan_sweep_buffers $net
    }

    set leaf_changes 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
        incr leaf_changes
      }
    }
    puts $out "chain $chain $scan_in $scan_out [llength $order] flops"
    foreach inst $order {
      puts $out "  [$inst getName]"
    }
    set microns [expr {double([$block getDbUnitsPerMicron])}]
    utl::info FLW 945 [format "scan chain %s: %d registers, %d leaf changes, shift wiring %.0f um (was %.0f um)" \
      $chain [llength $order] $leaf_changes [expr {$after / $microns}] [expr {$before / $microns}]]
  }
  close $out
}
